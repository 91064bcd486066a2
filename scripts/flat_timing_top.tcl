# The top's constraints of one mode and corner as the top alone reads them,
# written out with every port budget's reference register named, for flat
# timing to read. At the top the partitions and SRAMs are blocks, so a
# budget counts from the top register nearest the mean arrival of the top's
# own registers at this corner, as sign-off counts it in its session of the
# corner. Read on the flat netlist, the same constraints would count from
# the mean over the partitions' registers too (5.7 ps earlier at the fast
# corner in run release_1_1, runs/hold_correlation.rst).

set platform_dir $::env(PLATFORM_DIR)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(PARTITION_LIBERTY)
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef [file join $platform_dir lef $macro.lef]
}
read_lef $::env(PARTITION_LEF)
read_def $::env(TOP_DEF)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
set count 0
set handle [open $::env(SDC_OUT)]
foreach line [split [read $handle] "\n"] {
  if {[string match "set_input_delay*-reference_pin*" $line] || [string match "set_output_delay*-reference_pin*" $line]} {
    incr count
  }
}
close $handle
puts "REFERENCED $count port delays"
exit 0
