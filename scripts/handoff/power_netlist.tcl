# Netlist with supply connections

source [file join [file dirname [info script]] session.tcl]

# Read the final layout and connect every supply pin as the power grid does
read_abstracts
read_def $::env(DEF)
connect_supplies

write_verilog -include_pwr_gnd -remove_cells [physical_masters] $::env(NETLIST_OUT)
say "wrote $::env(NETLIST_OUT)"
