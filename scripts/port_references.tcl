# Port budgets' reference registers of a routed stage

# Load a stage as the layout's routed stages do, with the corners of
# CORNERS (every corner of the flow by default), and print each scene's
# reference register and its latency. Two sessions on one database must
# print the same line for every scene that both hold.
source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "no parasitics $spef"
}
load_layout_stage $layout_dir $::env(STAGE) $corners
puts "port_references: timing $::env(STAGE) on $spef"
set ::port_references {}
time_with $spef

set count 0
dict for {scene clocks} $::port_references {
  dict for {clock_name reference} $clocks {
    lassign $reference pin early late mean
    puts [format "REFERENCE %-18s %-9s %-56s early %8.3f late %8.3f midway %8.3f mean %8.3f" \
            $scene $clock_name $pin $early $late [expr {($early + $late) / 2}] $mean]
    incr count
  }
}
if {$count == 0} {
  error "no port budget counted from a reference register"
}
puts "port_references: $count references"
