# Stage reports

# Timing, size and utilization of a stage, and a line for the runs table
proc report_stage {name} {
  set prefix [file join $::report_dir $name]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $prefix.setup.rpt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $prefix.setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

  set setup [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set cells 0
  set fastest 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![is_fill [$inst getMaster]]} {
      incr cells
      if {[string match *_SL $master_name]} {
        incr fastest
      }
    }
  }
  set area [cell_area]
  set utilization [expr {100 * $area / [row_area]}]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells (%.1f%% SLVT), %.1f um2, utilization %.1f%%" \
          $name $setup $total $hold $cells [expr {100.0 * $fastest / $cells}] $area $utilization]
  set handle [open [file join $::report_dir metrics.csv] a]
  puts $handle [format "%s,%s,%.1f,%.1f,%.1f,%d,%.1f,%.1f" \
                  $::level $name $setup $total $hold $cells $area $utilization]
  close $handle

  # Give each mode and corner its own line where there are several
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] > 1} {
    set handle [open [file join $::report_dir scenes.csv] a]
    foreach scene $scenes {
      set figures [list [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
                        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
      puts [format "  %-18s setup WNS %7.1f ps, TNS %9.1f ps; hold WNS %7.1f ps, TNS %9.1f ps" $scene {*}$figures]
      puts $handle [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f" $::level $name $scene {*}$figures]
    }
    close $handle
  }
}

# Overflow of a trial global route, from its congestion table
proc report_overflow {name route_log} {
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> \
          horizontal vertical total]} {
    error "no congestion table in the global route's report"
  }
  puts "$name: global route overflow $total (horizontal $horizontal, vertical $vertical)"
  set handle [open [file join $::report_dir overflow.csv] a]
  puts $handle "$::level,$name,$total"
  close $handle
  return $total
}

# Worst paths under a slack limit in any scene, {slack start end scene}, with
# paths from an input port straight to an output port left out: no layout
# can change what their port budgets leave them
proc failing_paths {path_delay limit} {
  set found {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $limit] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[get_property $start is_port] && [get_property $end is_port]} {
        continue
      }
      lappend found [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] $scene]
    }
  }
  return [lsort -real -index 0 $found]
}

# Count the port-to-port paths under a slack limit, which failing_paths leaves out
proc feedthrough_paths {path_delay limit} {
  set found {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $limit] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[get_property $start is_port] && [get_property $end is_port]} {
        lappend found [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] $scene]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

# Count the router's markers in its report, which an unrouted design lacks
proc report_route_drc {name drc_report} {
  if {![file exists $drc_report]} {
    error "the router wrote no violation report $drc_report"
  }
  set handle [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "$name: $count router violations"
  set handle [open [file join $::report_dir drc.csv] a]
  puts $handle "$::level,$name,$count"
  close $handle
  return $count
}

# Extract the routed wires of the database in this session to a SPEF file:
# the database goes out as DEF, and the open timing tool extracts it
# (extract.tcl), so that the layout times the wires as sign-off does
proc extract_wires {spef} {
  set base [file rootname $spef]
  set def $base.extract.def
  set log $base.extract.log
  file delete -force $spef $log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACTOR) -threads $::env(PNR_THREADS) \
                [file join $::flow_dir common extract.tcl] >& $log} message]} {
    error "extraction failed, see $log: $message"
  }
  if {![file exists $spef]} {
    error "extraction wrote no $spef, see $log"
  }
  file delete $def
  puts "Extracted to $spef"
}

# Extract the routed wires and report timing on them
proc route_timing {name} {
  set spef [file join $::layout_dir $name.spef]
  extract_wires $spef
  time_with $spef
  report_stage $name
}
