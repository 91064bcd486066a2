# Stand-alone constraints of one mode

source [file join [file dirname [info script]] session.tcl]
set mode $::env(MODE)

# Read the routed level at the slow corner, where sign-off times setup, so
# that the port budgets count from the same register as there
link_netlist $::env(NETLIST) slow
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join $constraint_dir $mode.sdc]

# Write every constraint out as plain commands with numbers
write_sdc -no_timestamp $::env(SDC_OUT)
say "wrote $::env(SDC_OUT)"
