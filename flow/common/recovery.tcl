# Flavour recovery on the routed database

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]
set ::clock_tree_built 1
load_layout_stage $layout_dir 8_eco
set db [ord::get_db]
set block [ord::get_db_block]

# Time the routed ECO on its own extraction. The constraints are read twice,
# as the routed ECO reads them before its last report, since the port
# budgets' reference moves between the first reading on the tree and the
# second and then stays: at the 1 GHz top of release 1.2 the first gave 12.4
# ps of setup and 0.4 ps of hold, the second and a third 10.0 and 5.5 ps.
set wires [file join $layout_dir 9_recovery_input.spef]
extract_wires $wires
time_with $wires
time_with $wires
report_stage 9_recovery_input

# Note where the timing starts. Setup may fall to the margin, or stay where it
# was if it was below it; hold, slew, load and fanout may not get worse.
set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
set setup_floor [expr {min($setup_start, $setup_margin)}]
set slew_start [sta::max_slew_check_slack]
set slew_floor [expr {min($slew_start, [sta::max_slew_check_limit] * $repair_slew_margin / 100.0)}]
set limits_start [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                    [sta::max_fanout_violation_count]]
puts [format "Start: setup %.2f ps (floor %.2f), hold %.2f ps, slew slack %.1f ps (floor %.1f)" \
        $setup_start $setup_floor $hold_start $slew_start $slew_floor]

# Note every instance's place, which the stage must leave as it is
proc placements {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places "[$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return $places
}
set places_start [placements]

# Mark the nets whose cells keep their flavour: the clock nets, and the nets
# kept free of hold cells, whose delay the commit ready budget counts on
set kept_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    dict set kept_nets [$net getName] 1
  }
}
foreach net [hold_free_nets] {
  dict set kept_nets [$net getName] 1
}

# Nets between a level's ports and its registers and macros, forward from
# the inputs or back from the outputs
proc port_nets {direction} {
  set seen [dict create]
  set frontier {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getIoType] eq $direction} {
      lappend frontier $net
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || \
            ($direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $seen]
}

# Keep the port paths as they are, with every cell on their nets. The top is
# closed on the arcs of the partition's views, not on the partition's port
# budgets: a first recovery that spent those paths' slack in the partition
# down to the margin left the rebuilt 1 GHz top 26 to 31 ps short at global
# route on the request ready pins, where release 1.2's had 11 ps. With the
# partition's port paths kept, the views' arcs move by hundredths of a ps,
# through slews merged in from other inputs. At the top the ports' budgets
# count from a reference that the first and the second reading differ on: a
# recovery judged in the second took the 1 GHz top's shader request outputs
# to 10.0 ps, where a new session read them at 1.6 ps.
set port_cells [dict create]
foreach direction {INPUT OUTPUT} {
  foreach net [port_nets $direction] {
    foreach iterm [$net getITerms] {
      dict set port_cells [[$iterm getInst] getName] 1
    }
  }
}
puts "Cells on the port paths and their nets: [dict size $port_cells]"

# Same size, pins and pin shapes, so that a swap keeps every wire connected
proc same_footprint {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  set shapes {}
  foreach cell [list $master $other] {
    set pins {}
    foreach mterm [$cell getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
      lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# Slower masters of the same cell, slowest first, that share its footprint,
# in the flavours whose timing views this session has read
set flavour_order {SL L R}
set loaded_flavours [database_flavours]
set twins [dict create]
proc slower_twins {master} {
  global db flavour_order loaded_flavours twins
  set name [$master getName]
  if {[dict exists $twins $name]} {
    return [dict get $twins $name]
  }
  set found {}
  if {[regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    set faster [lsearch -exact $flavour_order $flavour]
    foreach tag [lreverse [lrange $flavour_order [expr {$faster + 1}] end]] {
      set other [$db findMaster ${base}_ASAP7_75t_$tag]
      if {$tag in $loaded_flavours && $other ne "NULL" && [same_footprint $master $other]} {
        lappend found $other
      }
    }
  }
  dict set twins $name $found
  return $found
}

# Find the candidates: logic cells in SLVT or LVT with a slower twin, outside
# the clock tree, the registers and clock gates, hold cells, tie cells and
# dont_touch cells (spares among them). A cell with no timed path through
# it, such as a driver of a net that the test pins hold constant, keeps its
# flavour too, since its slew is not seen here and is at sign-off.
set candidates {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SL|L)$} $name]} {
    continue
  }
  set reason ""
  if {[$master isBlock] || [is_fill $master] || [string match TAPCELL* $name]} {
    set reason physical
  } elseif {[$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} $name]} {
    set reason register
  } elseif {[llength [lmap pattern $hold_cells {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    set reason hold
  } elseif {[string match TIE* $name]} {
    set reason tie
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } elseif {[dict exists $port_cells [$inst getName]]} {
    set reason "port path"
  } elseif {[llength [slower_twins $master]] == 0} {
    set reason "no twin"
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $kept_nets [$net getName]]} {
        set reason "clock or kept net"
        break
      }
    }
  }
  if {$reason eq ""} {
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack > 1e20} {
      set reason untimed
    } elseif {$slack < $setup_margin} {
      set reason "setup under the margin"
    } else {
      lappend candidates [list $slack [$inst getName]]
    }
  }
  if {$reason ne ""} {
    dict incr kept $reason
  }
}
puts "Candidates: [llength $candidates]; kept: $kept"

# A bad input for the stage's own checks, RECOVERY_MUTATION: every swap
# taken unchecked (setup), or the driver of the worst hold end made faster
# after the recovery (hold)
set mutation [expr {[info exists ::env(RECOVERY_MUTATION)] ? $::env(RECOVERY_MUTATION) : ""}]
if {$mutation ni {"" setup hold}} {
  error "unknown mutation $mutation"
}

# Swap one instance to a slower master and keep it only where the paths
# through it keep the margin and every start figure holds. The drivers of
# its inputs see a smaller load, so their other branches get faster and may
# lose hold: each driver keeps its hold slack, or the hold margin.
proc try_swap {inst master} {
  global setup_margin setup_floor hold_start hold_margin slew_floor mutation
  if {$mutation eq "setup"} {
    $inst swapMaster $master
    return 1
  }
  set old [$inst getMaster]
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set pin [get_pins -quiet "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        if {$pin ne ""} {
          lappend drivers $pin [get_property $pin slack_min]
        }
      }
    }
  }
  $inst swapMaster $master
  set keep [expr {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_start && \
                  [sta::max_slew_check_slack] >= $slew_floor}]
  if {$keep} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin slack_max] < $setup_margin} {
        set keep 0
        break
      }
    }
  }
  if {$keep} {
    foreach {pin before} $drivers {
      if {[get_property $pin slack_min] < min($before, $hold_margin)} {
        set keep 0
        break
      }
    }
  }
  if {!$keep} {
    $inst swapMaster $old
  }
  return $keep
}

# Try the candidates from the most setup slack down, each to its slowest twin first
set swaps [dict create]
set swap_lines {}
set tried 0
foreach candidate [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
  lassign $candidate slack name
  set inst [$block findInst $name]
  set from [[$inst getMaster] getName]
  foreach master [slower_twins [$inst getMaster]] {
    if {[try_swap $inst $master]} {
      set to [$master getName]
      regexp {_ASAP7_75t_(\w+)$} $from -> from_tag
      regexp {_ASAP7_75t_(\w+)$} $to -> to_tag
      dict incr swaps "$from_tag to $to_tag"
      lappend swap_lines "$name,$from,$to,[format %.2f $slack]"
      break
    }
  }
  if {[incr tried] % 500 == 0} {
    puts [format "Tried %d of %d, swapped %d, setup %.2f ps, hold %.2f ps" $tried [llength $candidates] \
            [llength $swap_lines] [sta::worst_slack -max] [sta::worst_slack -min]]
  }
}
puts "Swapped [llength $swap_lines] of [llength $candidates] candidates: $swaps"

# List the swaps
set handle [open [file join $report_dir 9_recovery.swaps.csv] w]
puts $handle "instance,from,to,setup_slack_ps"
foreach line $swap_lines {
  puts $handle $line
}
close $handle

# Make the worst hold end's driver one flavour faster, for the hold mutation
if {$mutation eq "hold"} {
  set end [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] endpoint]
  set driver [get_pins -of_objects [get_nets -of_objects $end] -filter "direction == output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster
  puts "Mutation: [$inst getName] to $faster"
  $inst swapMaster [$db findMaster $faster]
}

# Fail where the recovery cost more setup than the margin allows, any hold,
# or a new slew, load or fanout violation, or where anything moved
proc judge {when} {
  global setup_start setup_floor hold_start limits_start places_start
  set setup_end [sta::worst_slack -max]
  set hold_end [sta::worst_slack -min]
  set limits_end [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                    [sta::max_fanout_violation_count]]
  puts [format "Recovery, %s: setup %.2f to %.2f ps, hold %.2f to %.2f ps, slew, load and fanout violations %s to %s" \
          $when $setup_start $setup_end $hold_start $hold_end $limits_start $limits_end]
  if {$setup_end < $setup_floor} {
    error [format "setup after the flavour recovery is %.2f ps, under %.2f ps" $setup_end $setup_floor]
  }
  if {$hold_end < $hold_start} {
    error [format "hold after the flavour recovery is %.2f ps, worse than %.2f ps before it" $hold_end $hold_start]
  }
  foreach before $limits_start after $limits_end kind {slew load fanout} {
    if {$after > $before} {
      error "the flavour recovery added $kind violations: $before before, $after after"
    }
  }
  if {[placements] ne $places_start} {
    error "the flavour recovery moved, added or removed an instance"
  }
}
judge "in this session"

# Save, extract the saved database again and judge it afresh
save_stage 9_recovery
route_timing 9_recovery
judge "extracted again"
