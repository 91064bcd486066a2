# Commit ready at the partitions' pins

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
set stage $::env(STAGE)
load_layout_stage $layout_dir $stage
time_with [file join $layout_dir $stage.spef]

# Report hold and setup from each commit ready port to its partition's pin
set lines {}
foreach port [lsort [lmap item [get_ports {commit?_ready}] {get_full_name $item}]] {
  regexp {commit(\d+)_ready} $port -> index
  set pin [get_pins u_partition$index/commit_ready]
  set values {}
  foreach kind {min max} {
    foreach corner {fast slow} {
      set scene [lindex $modes 0]_$corner
      set path [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay $kind -scene $scene] 0]
      if {$path eq ""} {
        error "no $kind path from $port to u_partition$index/commit_ready in $scene"
      }
      lappend values [get_property $path slack]
    }
  }
  lappend lines [format "%-16s u_partition%s/commit_ready  hold %+7.1f ps fast %+7.1f ps slow  setup %+7.1f ps fast %+7.1f ps slow" \
                   $port $index {*}$values]
}
set report [file join $report_dir $stage.ready_pins.rpt]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
