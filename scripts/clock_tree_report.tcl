# Clock tree report

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common clocks.tcl]
set stage $::env(STAGE)
set ::clock_tree_built 1
load_layout_stage $layout_dir $stage
set block [ord::get_db_block]

# Time on extracted wires once the stage is routed, else on estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join $layout_dir $stage.spef]
  if {![file exists $spef]} {
    error "no parasitics $spef of the routed stage"
  }
  time_with $spef
  set wires extracted
} elseif {[string match 6_1_* $stage]} {
  time_with global_routing
  set wires "globally routed"
} else {
  time_with placement
  set wires estimated
}
puts "Clock tree of $stage, $wires wires"

# Count the tree's cells
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    incr buffers
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Find the macros' clock pins
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Report insertion delay and skew at the registers, then the macros' clock
# pins against the registers' mean, for every clock in every scene
set lines {}
lappend lines [format "%-18s %-8s %6s %8s %8s %8s %8s" scene clock sinks min_ps mean_ps max_ps skew_ps]
set csv {}
set macro_lines {}
set lag_csv {}
foreach scene [scene_names] {
  set_scene $scene
  set means [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals [register_arrivals $clock_name $scene]
    if {[llength $arrivals] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set middle [mean $arrivals]
    dict set means $clock_name $middle
    lappend lines [format "%-18s %-8s %6d %8.1f %8.1f %8.1f %8.1f" \
                     $scene $clock_name [llength $arrivals] $low $middle $high [expr {$high - $low}]]
    lappend csv [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" \
                   $level $stage $scene $clock_name [llength $arrivals] $low $middle $high [expr {$high - $low}]]
  }
  foreach name $macro_pins {
    set pin [get_pins $name]
    set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
    set clock_name [lindex $clock_names 0]
    if {$clock_name eq "" || ![dict exists $means $clock_name]} {
      continue
    }
    set arrival [clock_arrival $pin $clock_name $scene]
    set line [format "%-18s %-8s %-36s %7.1f ps, %+6.1f ps from the registers' mean" \
                $scene $clock_name $name $arrival [expr {$arrival - [dict get $means $clock_name]}]]

    # Add a partition's lag, with the insertion delay of its view at the scene's corner
    set master [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
    set corner [lindex [split $scene _] end]
    if {[info exists ::partition_master] && $master eq $::partition_master} {
      set lib_file [file join $::env(PARTITION_VIEWS) "${master}_$corner.lib"]
      set insertion [view_insertion $lib_file [lindex [split $name /] end] [get_property $pin slew_max_rise]]
      set lag [expr {$arrival + $insertion - [dict get $means $clock_name]}]
      append line [format ", lag %+6.1f ps with %.1f ps inside" $lag $insertion]
      lappend lag_csv [format "%s,%s,%s,%s,%.1f,%.1f" $level $stage $scene $name $insertion $lag]
    }
    lappend macro_lines $line
  }
}

set report [file join $report_dir $stage.clock_tree.rpt]
set handle [open $report w]
puts $handle "Clock tree of $stage on $wires wires: $buffers buffers and inverters, [format %.2f $area] um2"
puts $handle "Arrivals at register clock pins, midway between early and late, derates included"
puts $handle ""
puts $handle [join $lines "\n"]
puts $handle ""
puts $handle [join $macro_lines "\n"]
close $handle
set handle [open [file join $report_dir clock_tree.csv] a]
puts $handle [join $csv "\n"]
close $handle
if {[llength $lag_csv]} {
  set handle [open [file join $report_dir partition_lag.csv] a]
  puts $handle [join $lag_csv "\n"]
  close $handle
}
puts [join $lines "\n"]
puts [join $macro_lines "\n"]
puts "Wrote $report"
