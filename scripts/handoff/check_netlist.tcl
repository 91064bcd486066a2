# Hand-off netlist check

source [file join [file dirname [info script]] session.tcl]
set netlist $::env(NETLIST)

# Link at the slow corner, where every cell has its view
link_netlist $netlist slow

# A netlist with supplies has each supply as a port
set supplies $::env(SUPPLIES)
foreach supply $supplies {
  if {[get_ports -quiet $supply] eq ""} {
    fail "$netlist has no supply port $supply"
  }
}
set ports [llength [get_ports *]]
if {[llength $supplies]} {
  say "$netlist: $ports ports, supplies [join $supplies {, }]"
} else {
  say "$netlist: $ports ports"
}
