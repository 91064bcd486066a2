# Congestion of a placed partition west of its staging SRAM stack
#
# Routes the placed partition (4_detail_place) globally, in a session of
# its own for each pass (ROUTE_PASS): 'first' with no rip-up rounds, whose
# overflow shows where the first routes crowd, and 'full', as the flow's
# trial route does. The overflow edges are counted in the band west of the
# staging stack, from the core's west edge to the SRAMs' pin edge with
# their keep-out, over the stack's height, which every data pin of the two
# staging SRAMs faces, and over the whole die. Writes
# reports/4_detail_place.congestion_<pass>.txt in the layout folder; a
# congested route without its report, or a report line that does not parse,
# fails.

source [file join $::env(FLOW_DIR) common setup.tcl]
load_stage 4_detail_place
set block [ord::get_db_block]

# The band west of the staging stack: from the core's west edge to the
# stack's keep-out, over the stack's height
set staging [insts_of fakeram7_64x256]
if {[llength $staging] != 2} {
  error "expected two staging SRAMs"
}
set x0 [microns [[$block getCoreArea] xMin]]
set x1 1e9
set y0 1e9
set y1 -1e9
foreach inst $staging {
  set box [$inst getBBox]
  set x1 [expr {min($x1, [microns [$box xMin]])}]
  set y0 [expr {min($y0, [microns [$box yMin]])}]
  set y1 [expr {max($y1, [microns [$box yMax]])}]
}

proc count_overflow {file x0 y0 x1 y1} {
  if {![file exists $file]} {
    error "the global route wrote no congestion report $file"
  }
  set handle [open $file]
  set total_edges 0
  set total_tracks 0
  set band_edges 0
  set band_tracks 0
  set tracks ""
  while {[gets $handle line] >= 0} {
    if {[regexp {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
      set tracks $over
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx0 by0 bx1 by1]} {
      if {$tracks eq ""} {
        error "a congestion box without its usage line in $file"
      }
      incr total_edges
      incr total_tracks $tracks
      set cx [expr {($bx0 + $bx1) / 2}]
      set cy [expr {($by0 + $by1) / 2}]
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        incr band_edges
        incr band_tracks $tracks
      }
      set tracks ""
    } elseif {![regexp {^(violation type:|\s*srcs:)} $line] && [string trim $line] ne ""} {
      error "unparsed line in $file: $line"
    }
  }
  close $handle
  return [list $total_edges $total_tracks $band_edges $band_tracks]
}

set pass $::env(ROUTE_PASS)
set options [dict get {first {-congestion_iterations 0} full {}} $pass]
set lines [list [format "band west of the staging stack: x %.2f to %.2f um, y %.2f to %.2f um, %.0f um2 of %.0f um2 of core" \
                   $x0 $x1 $y0 $y1 [expr {($x1 - $x0) * ($y1 - $y0)}] \
                   [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]]]
set folder [file join $layout_dir reports]
file mkdir $folder
set file [file join $folder 4_detail_place.congestion_$pass.rpt]
file delete $file
tee -variable log [list global_route -allow_congestion -verbose {*}$options -congestion_report_file $file]
if {![regexp {Tightest area \(([-0-9.]+), ([-0-9.]+)\) \(([-0-9.]+), ([-0-9.]+)\) um: (\d+)% of what detailed routing can fill; ([0-9.]+)% of the die} \
        $log -> tx0 ty0 tx1 ty1 tight share]} {
  error "no tightest area in the $pass global route's log"
}
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical total]} {
  error "no congestion table in the $pass global route's log"
}
regexp {Overflow of the first routes: (\d+) tracks on (\d+) gcell edges} $log -> first_tracks first_edges
if {![info exists first_edges]} {
  error "no overflow of the first routes in the $pass global route's log"
}
if {$total == 0} {
  lassign {0 0 0 0} edges tracks band_edges band_tracks
} elseif {[file exists $file]} {
  lassign [count_overflow $file $x0 $y0 $x1 $y1] edges tracks band_edges band_tracks
  if {$tracks != $total} {
    error "the $pass route's report holds $tracks tracks of overflow where its table gives $total"
  }
} else {
  error "the $pass route ends with $total tracks of overflow but wrote no report"
}
lappend lines [format "%s route: first routes %d tracks on %d gcell edges; at its end %d tracks (%d horizontal, %d vertical)" \
                 $pass $first_tracks $first_edges $total $horizontal $vertical]
set inside [expr {$tx1 >= $x0 && $tx0 <= $x1 && $ty1 >= $y0 && $ty0 <= $y1 ? "in the band" : "outside the band"}]
lappend lines [format "%s route: the report holds overflow on %d gcell edges (%d tracks), of which %d edges (%d tracks) in the band; tightest area (%.1f, %.1f) um at %d%%, %s; %.1f%% of the die above 100%%" \
                 $pass $edges $tracks $band_edges $band_tracks $tx0 $ty0 $tight $inside $share]
set handle [open [file join $folder 4_detail_place.congestion_$pass.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
