# Power of a routed stage at the typical corner

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]
set stage $::env(STAGE)

# Load the main mode at the typical corner, the corner of sign-off's power
# check, on the stage's own extraction
set ::clock_tree_built 1
set modes [lrange $modes 0 0]
load_layout_stage $layout_dir $stage {typical}
set spef [file join $layout_dir $stage.spef]
if {![file exists $spef]} {
  error "no parasitics $spef of stage $stage"
}
time_with $spef
set scene [lindex [sta::scenes] 0]

# Set the inputs' activity, in transitions a cycle, to the timer's own
# default; the clocks toggle at their periods, and the mode's constants stay
# still. Sign-off's power check takes each pin's activity from the
# workload's simulation instead, so internal and switching power here are
# estimates beside it, while leakage hardly depends on activity.
set power_input_activity 0.1
set_power_activity -input -activity $power_input_activity -duty 0.5

# Report the groups, then the leakage of each flavour and of the macros
with_output_to_variable groups {report_power}
set rows [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
  } else {
    set kind $master
  }
  if {![dict exists $rows $kind]} {
    dict set rows $kind {cells 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  }
  set row [dict get $rows $kind]
  foreach figure {internal switching leakage total} value [sta::instance_power $inst $scene] {
    dict set row $figure [expr {[dict get $row $figure] + $value}]
  }
  dict incr row cells
  dict set rows $kind $row
}
lassign [sta::design_power $scene] internal switching leakage total

set report [file join $report_dir $stage.power.rpt]
set handle [open $report w]
puts $handle "Power of $level at stage $stage, mode [lindex $modes 0], typical corner"
puts $handle "Input activity $power_input_activity a cycle, duty 0.5, propagated through the logic\n"
puts $handle $groups
puts $handle [format "%-24s %7s %12s %12s %12s %12s" kind cells internal_mW switching_mW leakage_mW total_mW]
foreach kind [lsort [dict keys $rows]] {
  set row [dict get $rows $kind]
  puts $handle [format "%-24s %7d %12.4f %12.4f %12.6f %12.4f" $kind [dict get $row cells] \
                  [expr {1e3 * [dict get $row internal]}] [expr {1e3 * [dict get $row switching]}] \
                  [expr {1e3 * [dict get $row leakage]}] [expr {1e3 * [dict get $row total]}]]
}
close $handle

# Add a line for the runs table
set flavour_leakage {}
foreach kind {R L SL} {
  lappend flavour_leakage [expr {[dict exists $rows $kind] ? 1e3 * [dict get $rows $kind leakage] : 0.0}]
}
set handle [open [file join $report_dir power.csv] a]
puts $handle [format "%s,%s,%.4f,%.4f,%.6f,%.4f,%.6f,%.6f,%.6f" $level $stage [expr {1e3 * $internal}] \
                [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] {*}$flavour_leakage]
close $handle
puts [format "%s power at the typical corner: internal %.3f mW, switching %.3f mW, leakage %.4f mW, total %.3f mW" \
        $stage [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
puts [format "%s leakage by flavour: RVT %.4f mW, LVT %.4f mW, SLVT %.4f mW" $stage {*}$flavour_leakage]
puts "Wrote $report"
