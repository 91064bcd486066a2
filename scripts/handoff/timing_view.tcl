# Timing view of the top at one corner

source [file join [file dirname [info script]] session.tcl]
set corner $::env(CORNER)

# Load one corner alone, since with several the view of each would take the
# slow corner's clock-to-output times
link_netlist $::env(NETLIST) $corner
read_spef $::env(SPEF)

# Time the view without input drivers, since the chip's own cells drive these
# pins and the driver's delay would count into every arc
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_timing_model -library_name ${level}_$corner $::env(LIB_OUT)
say "wrote $::env(LIB_OUT)"
