# Hold plus lag at the partitions' commit ready pins, before the top's tree
#
# Read from the top's placement (ideal clocks, wires estimated from the
# placement) and the partition's fast timing view. With ideal clocks the
# pin's hold slack is the top's wire and cell delay from the port less the
# hold that the view asks at the pin; adding the view's clock insertion
# delay gives the hold that the pin keeps when the partition's registers
# land with the top registers' mean, which is the hold plus lag that a
# routed top reads as the pin's hold with the lag added back. The lag window
# of the top's tree is set from its least value (doc/plan.rst, Compact
# derivative). Writes reports/<stage>.ready_lag_estimate.rpt under the top's
# layout folder, and fails when a path or a figure is missing.

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common clocks.tcl]
set stage 4_detail_place
load_layout_stage $place_dir $stage
estimate_parasitics -placement

set fast_scene [lsearch -inline -glob [scene_names] "[lindex $modes 0]_fast"]
if {$fast_scene eq ""} {
  error "no fast scene among [scene_names]"
}
set view [file join $::env(PARTITION_VIEWS) ${partition_master}_fast.lib]
if {![file exists $view]} {
  error "no fast view of the partition: $view"
}

set lines {}
set least ""
foreach port [lsort [lmap item [get_ports {commit?_ready}] {get_full_name $item}]] {
  regexp {commit(\d+)_ready} $port -> index
  set pin [get_pins u_partition$index/commit_ready]
  set path [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay min -scene $fast_scene] 0]
  if {$path eq ""} {
    error "no hold path from $port to u_partition$index/commit_ready in $fast_scene"
  }
  # The top's delay from the port to the pin, without the port's budget,
  # and the hold that the view asks at the pin, uncertainty included, from
  # the clock pin's own arrival
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set clock_pin [get_pins u_partition$index/clk]
  set pin_arrival [clock_arrival $clock_pin clk $fast_scene]
  set asked [expr {[get_property $path required] - $pin_arrival}]
  lassign [block_lag u_partition$index/clk clk $fast_scene $view] lag arrival insertion
  set sum [expr {$delay - $asked + $insertion}]
  if {$least eq "" || $sum < $least} {
    set least $sum
  }
  lappend lines [format "%-14s u_partition%s/commit_ready  port to pin %6.1f ps  hold asked %+6.1f ps  view insertion %6.1f ps  hold plus lag %+6.1f ps" \
                   $port $index $delay $asked $insertion $sum]
}
if {[llength $lines] != 4} {
  error "found [llength $lines] commit ready ports, not four"
}
lappend lines [format "least hold plus lag %+.1f ps, as estimated" $least]

# The estimate leaves out the tree's early and late derate and the clock's
# slew, and reads high by a near constant; a settings file that gives that
# offset (measured on a routed top) and the estimate-to-routed allowance of
# the lag has the window's latest edge derived here, and the stage fails
# when the settings' window reaches past it
if {[info exists ready_estimate_offset]} {
  set routed [expr {$least + $ready_estimate_offset}]
  set latest [expr {$routed - $hold_margin - $lag_allowance}]
  set edge [expr {$partition_clock_lag + $partition_lag_window}]
  lappend lines [format "least hold plus lag %+.1f ps with the offset of %+.1f ps" $routed $ready_estimate_offset]
  lappend lines [format "latest lag edge %+.1f ps: %+.1f ps less the hold margin of %.1f ps and the allowance of %.1f ps" \
                   $latest $routed $hold_margin $lag_allowance]
  lappend lines [format "window %+.1f to %+.1f ps" [expr {$partition_clock_lag - $partition_lag_window}] $edge]
  if {$edge > $latest + 1e-6} {
    puts [join $lines "\n"]
    error [format "the lag window's latest edge %+.1f ps lies past %+.1f ps" $edge $latest]
  }
}
set report [file join $layout_dir reports $stage.ready_lag_estimate.rpt]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
