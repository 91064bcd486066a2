# Timing ECO on the routed database

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]
set ::clock_tree_built 1
load_layout_stage $layout_dir 6_route
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Extract the routed wires, as sign-off does
set wires [file join $layout_dir 8_eco_input.spef]
extract_wires $wires
time_with $wires
report_stage 8_eco_input

# Pass the database on unchanged where every end keeps its margin. The
# margins cover only the residual against sign-off, so an end under its
# margin once routed is repaired here, not only an end under zero.
set setup_misses [failing_paths max $setup_margin]
set hold_misses [failing_paths min [expr {min($hold_margin, $hold_input_margin)}]]
puts "Ends under the margins: [llength $setup_misses] setup, [llength $hold_misses] hold,\
      port-to-port paths left out"
if {[llength $setup_misses] + [llength $hold_misses] == 0} {
  puts "No repair needed"
  save_stage 8_eco
  route_timing 8_eco
  exit
}

# Note each net's pins and where they stand, to find the nets that change
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}
set pins_before [net_pins]

# Repair in place and legalize the cells that moved or came in
remove_fillers
global_route -start_incremental
repair_limits $wires
repair_timing -setup -setup_margin $setup_margin {*}[hook setup_options]
repair_hold $hold_margin $hold_input_margin $wires
detailed_placement
global_route -end_incremental

# Unroute each net whose pins changed or moved, so that the router routes it anew
set changed 0
dict for {name items} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets to route again"

# Route the changes and fill again
set drc_report [file join $report_dir 8_eco.drc.rpt]
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_route_layer \
  -verbose 1 {*}[hook route_options]
hook after_route
report_route_drc 8_eco $drc_report

# Fill the gaps again, without decap, which could meet a wire now
filler_placement [fill_cells $routed_fill_masters]
global_connect
check_placement -verbose

save_stage 8_eco
route_timing 8_eco
