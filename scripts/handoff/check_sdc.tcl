# Hand-off constraints check

source [file join [file dirname [info script]] session.tcl]
set sdc $::env(SDC)

# Stand alone: no file sourced, no helper named
set handle [open $sdc]
set text [read $handle]
close $handle
foreach pattern {{\msource\M} {/opt/} {\[expr}} {
  if {[regexp -line "^.*$pattern.*$" $text line]} {
    fail "$sdc does not stand alone: $line"
  }
}

# Every object that the constraints name is in the netlist
link_netlist $::env(NETLIST) slow
set unexplained [warnings [capture {read_sdc $sdc}]]
if {[llength $unexplained]} {
  fail "reading $sdc warned:\n[join [lrange $unexplained 0 9] \n]"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  fail "$sdc creates no clock"
}
say "$sdc: read with no warning, clocks [join $clocks {, }]"
