# Hand-off timing view check

source [file join [file dirname [info script]] session.tcl]
set lib $::env(LIB)

set unexplained [warnings [capture {read_liberty $lib}]]
if {[llength $unexplained]} {
  fail "reading $lib warned:\n[join [lrange $unexplained 0 9] \n]"
}
set cell [get_lib_cells -quiet */$level]
if {$cell eq ""} {
  fail "$lib has no cell $level"
}
set arcs [llength [$cell timing_arc_sets]]
if {$arcs == 0} {
  fail "$lib has no timing arc"
}

# One pin for each port bit of the netlist
set pins 0
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  if {![$pin is_bus]} {
    incr pins
  }
}
set ports [port_bit_count $::env(NETLIST)]
if {$pins != $ports} {
  fail "$lib has $pins pins, the netlist $ports ports"
}
say "$lib: cell [get_full_name $cell], $pins pins, $arcs timing arc sets"
