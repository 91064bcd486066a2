# Slack of a routed level before or after a metal-only change

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
set stage $::env(STAGE)
set report $::env(TIMING_REPORT)
load_layout_stage $layout_dir $stage
time_with $::env(TIMING_SPEF)
set mode [lindex $modes 0]
set lines {}

# Worst setup and hold of each scene
foreach scene [scene_names] {
  lappend lines [format "scene %-18s setup %+8.1f ps  hold %+8.1f ps" $scene \
                   [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Worst path to an end: setup at the slow corner, hold at the fast one
proc end_slack {pin kind corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $kind -scene ${::mode}_$corner] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %+.1f [get_property $path slack]]
}

# Clamp-enable registers, which the run state's next value reaches
foreach pin [lsort [lmap item [get_pins -quiet u_clamp_*/D] {get_full_name $item}]] {
  lappend lines [format "run_state %-44s setup %8s ps  hold %8s ps" $pin [end_slack $pin max slow] [end_slack $pin min fast]]
}

# Commit ready from each top port to its partition's pin
foreach port [lsort [lmap item [get_ports -quiet {commit?_ready}] {get_full_name $item}]] {
  regexp {commit(\d+)_ready} $port -> index
  set pin [get_pins u_partition$index/commit_ready]
  set values {}
  foreach {kind corner} {min fast max slow} {
    set path [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay $kind -scene ${mode}_$corner] 0]
    lappend values [expr {$path eq "" ? "none" : [format %+.1f [get_property $path slack]]}]
  }
  lappend lines [format "ready %-14s hold %8s ps  setup %8s ps" $port {*}$values]
}

# Paths through each net that the change names
if {[info exists ::env(TIMING_NETS)]} {
  set handle [open $::env(TIMING_NETS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend lines [format "net %-36s not in this layout" $name]
      continue
    }
    set values {}
    foreach {kind corner} {max slow min fast} {
      set path [lindex [find_timing_paths -through $net -path_delay $kind -scene ${mode}_$corner] 0]
      lappend values [expr {$path eq "" ? "none" : [format %+.1f [get_property $path slack]]}]
    }
    lappend lines [format "net %-36s setup %8s ps  hold %8s ps" $name {*}$values]
  }
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
