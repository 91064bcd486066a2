# Flat timing of both levels in one mode and corner

set mode   $::env(MODE)
set corner $::env(CORNER)

# Read the corner's cells and SRAMs, but no partition Liberty, so that the partition links as its netlist
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design riesa_tss

# Each level's parasitics, the partition's once for every instance
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(PARTITIONS) {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
}

# Read the top's constraints of the mode. Once the clocks are built, these
# are the top's own, written from a session of the top alone at this corner
# with each port budget's reference register named (flat_timing_top.tcl), so
# that no budget needs the parasitics first.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Derate the typical-only SRAMs inside the partitions too, since the top's constraints name only its own
foreach macro $::env(TYPICAL_ONLY) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  puts "Extra constraints: $::env(EXTRA_SDC)"
  source $::env(EXTRA_SDC)
}

# Read the parasitics once, after the constraints' loads: read a second time
# without a timing update between, the same files added up (a partition's
# clock net read 15.16 fF of wire against 7.58 fF)
read_parasitics

# Count the drivers whose nets lack parasitics, leaving out nets with no
# other pin (unread SRAM bits) and nets held constant in this mode
proc parasitic_gaps {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set gaps {}
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend gaps $name
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    lappend gaps $name
  }
  return $gaps
}
set gaps [parasitic_gaps]
puts "PARASITIC GAPS [llength $gaps] [lrange $gaps 0 4]"

# Report the worst paths and the figures of both checks
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# Report the commit ready paths from each port through its partition's pin,
# the hardest of the block, with every cell on them
set ready_report [file rootname $report].commit_ready.rpt
file delete $ready_report
foreach instance $::env(PARTITIONS) {
  regexp {(\d+)$} $instance -> index
  set port [get_ports -quiet commit${index}_ready]
  set pin [get_pins -quiet $instance/commit_ready]
  if {$port eq "" || $pin eq ""} {
    continue
  }
  foreach side {max min} {
    report_checks -from $port -through $pin -path_delay $side -fields {cap fanout} -digits 1 >> $ready_report
  }
}

set figures {}
foreach side {max min} {
  lappend figures [format %.1f [worst_slack -$side]] [format %.1f [total_negative_slack -$side]]
}
puts "RESULT $mode $corner [join $figures]"
exit 0
