# Partition timing view of one corner

source [file join $::env(FLOW_DIR) common setup.tcl]
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# Load one corner alone, since with several the view of each would take the
# slow corner's clock-to-output times
read_db [file join $layout_dir $::env(VIEW_STAGE).odb]
foreach lib [scene_libraries [database_flavours] $corner] {
  read_liberty $lib
}

# Time the view without input drivers, since the top's own cells drive these
# pins and the driver's delay would count into every arc
set ::clock_tree_built 1
set ::no_port_drivers 1
read_sdc [file join $constraint_dir func.sdc]
read_spef $::env(VIEW_SPEF)

file mkdir $view_dir
set lib [file join $view_dir ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner $lib.new
replace_if_changed $lib.new $lib
puts "Timing view of $corner written"
