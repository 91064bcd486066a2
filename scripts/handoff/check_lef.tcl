# Hand-off abstract check

source [file join [file dirname [info script]] session.tcl]
set lef $::env(LEF)
set netlist $::env(NETLIST)

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
read_lef $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $level] ne "NULL"} {
    set master [$lib findMaster $level]
  }
}
if {$master eq ""} {
  fail "$lef has no macro $level"
}

# Every signal port has a pin with a shape
set signal_pins 0
set supply_layers [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName]
    }
  }
  if {[llength $shapes] == 0} {
    fail "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers [$mterm getName] [lsort -unique $shapes]
  } else {
    incr signal_pins
  }
}
set ports [port_bit_count $netlist]
if {$signal_pins != $ports} {
  fail "$lef has $signal_pins signal pins, $netlist has $ports ports"
}

# Supply pins on the level's power pin layer alone
foreach supply $::env(SUPPLIES) {
  if {![dict exists $supply_layers $supply]} {
    fail "$lef has no supply pin $supply"
  }
  if {[dict get $supply_layers $supply] ne $power_pin_layer} {
    fail "supply pin $supply is on [dict get $supply_layers $supply], not on $power_pin_layer alone"
  }
}
set size [format "%.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
say "$lef: $level $size, $signal_pins signal pins as the netlist's ports, supplies [dict keys $supply_layers] on $power_pin_layer"
