# Worst slack of every timing end of a routed stage, for the correlation of
# the layout's own timing with sign-off's (runs/hold_correlation.rst).
#
# Environment, besides a layout stage's: STAGE (database in LAYOUT_DIR),
# SESSION, SPEF and OUT (a TSV file: scene, side, end, start, slack in ps).
# SESSION is one of
#   flow       every mode and corner in one session, and the SPEF read once
#              for them all, as the layout's stages time a routed database
#   scenes     every mode and corner in one session, the SPEF read for each
#              of them by read_spef -corner
#   CORNER     one corner alone (slow, fast or typical) with every mode, as
#              sign-off times each corner in a session of its own

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
set session $::env(SESSION)
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "no parasitics $spef"
}

if {$session in {flow scenes}} {
  load_layout_stage $layout_dir $::env(STAGE)
} elseif {[dict exists $corner_tags $session]} {
  load_layout_stage $layout_dir $::env(STAGE) [list $session]
} else {
  error "unknown session $session"
}
set scenes [lmap scene [sta::scenes] {$scene name}]
if {$session eq "scenes"} {
  set wires {}
  foreach scene $scenes {
    lappend wires $scene $spef
  }
  time_with $wires
} else {
  time_with $spef
}

set handle [open $::env(OUT) w]
set count 0
foreach scene $scenes {
  foreach side {min max} {
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack eq "INF" || $slack eq "-INF"} {
        continue
      }
      puts $handle [join [list $scene $side [get_full_name [get_property $path_end endpoint]] \
                            [get_full_name [get_property $path_end startpoint]] [format %.2f $slack]] \t]
      incr count
    }
  }
}
close $handle
if {$count == 0} {
  error "no timing ends written"
}
puts "ENDS $count written to $::env(OUT)"
