# Layout procedures

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round a length down or up to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Threshold flavours named in a netlist or a database
proc netlist_flavours {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set flavours {}
  foreach tag {R L SL} {
    if {[regexp "_ASAP7_75t_${tag}\[ \t\\\\\]" $text]} {
      lappend flavours $tag
    }
  }
  return $flavours
}

proc database_flavours {} {
  set flavours {}
  foreach tag {R L SL} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "*_ASAP7_75t_$tag" [[$inst getMaster] getName]]} {
        lappend flavours $tag
        break
      }
    }
  }
  return $flavours
}

# Kit files for the flavours and macros in use
proc cell_lefs {flavours} {
  set lefs {}
  foreach tag $flavours {
    lappend lefs [file join $::platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  return $lefs
}

proc corner_libraries {flavours corner} {
  set libs {}
  foreach tag $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain \
        [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*]]]
      if {[llength $found] == 0} {
        error "no $corner library for $group $tag"
      }
      lappend libs [lindex $found end]
    }
  }
  foreach macro $::sram_masters {
    lappend libs [file join $::platform_dir lib NLDM $macro.lib]
  }
  return $libs
}

proc slow_libraries {flavours} {
  return [corner_libraries $flavours SS]
}

proc read_slow_libraries {flavours} {
  foreach lib [slow_libraries $flavours] {
    read_liberty $lib
  }
  if {$::level eq "riesa_tss"} {
    read_liberty $::env(PARTITION_LIB)
  }
}

# Reopen a saved stage with its timing views
proc load_stage {name} {
  read_db [file join $::place_dir $name.odb]
  read_slow_libraries [database_flavours]
  read_sdc $::env(SDC)
  source [file join $::platform_dir setRC.tcl]
  set_routing_layers -signal $::signal_layers
}

# Kit and partition Liberty of one corner
proc scene_libraries {flavours corner} {
  set libs [corner_libraries $flavours [dict get $::corner_tags $corner]]
  if {$::level eq "riesa_tss"} {
    lappend libs [file join $::env(PARTITION_VIEWS) "${::partition_master}_$corner.lib"]
  }
  return $libs
}

# Reopen a stage of the layout with a scene for each mode and corner, each
# scene in a mode of its own, so that its port budgets count from its own
# corner as sign-off counts them (read_scene_constraints). The slow corner
# is read first, so that cells link to its pins and functions. The
# constraints are read with ideal clocks here; time_with reads them again
# on the tree once the wires are known.
proc load_layout_stage {folder name {corners ""}} {
  if {$corners eq ""} {
    set corners $::timing_corners
  }
  read_db [file join $folder $name.odb]
  set flavours [database_flavours]
  set read {}
  foreach corner $corners {
    foreach lib [scene_libraries $flavours $corner] {
      if {[lsearch -exact $read $lib] < 0} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set ::clock_tree_built 0
  set ::scene_modes {}
  foreach mode $::modes {
    foreach corner $corners {
      dict set ::scene_modes "${mode}_$corner" $mode
      read_scene_constraints "${mode}_$corner"
    }
  }
  set ::clock_tree_built $tree_built
  dict for {scene mode} $::scene_modes {
    define_scene $scene -mode $scene -liberty [scene_libraries $flavours [string range $scene [string length $mode]+1 end]]
  }
  set_mode [lindex [dict keys $::scene_modes] 0]
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Scenes of one of the constraints' modes
proc mode_scenes {mode} {
  return [dict keys [dict filter $::scene_modes value $mode]]
}

# Read a scene's constraints into its own mode
proc read_scene_constraints {scene} {
  set ::constraint_scene $scene
  set ::scene_references {}
  read_sdc -mode $scene [file join $::constraint_dir [dict get $::scene_modes $scene].sdc]
  set ::constraint_scene ""
}

# Time on wires from the placement, from the global routes or from a SPEF
# file. Behind a built tree the constraints are read again on these wires,
# so that port budgets count from the register nearest the mean arrival as
# the wires give it, and the wires once more after the constraints' loads.
proc time_with {wires} {
  set_wires $wires
  if {$::clock_tree_built} {
    foreach scene [dict keys $::scene_modes] {
      read_scene_constraints $scene
    }
    set_mode [lindex [dict keys $::scene_modes] 0]
    set_wires $wires
  }
}

# Latency of each register's clock pin in one scene, midway between early and
# late, at the pin's active edge, macros and clock gates left out, as
# sign-off's port budgets take them: {pin {latency rising}}, where rising is
# the midway latency of the rising edge at the pin, or ""
proc scene_latencies {clock_name scene} {
  set half [expr {[get_property [get_clocks $clock_name] period] / 2}]
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    if {1 in [lmap out [get_pins -quiet -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set rising ""
    set falling ""
    foreach line [split $text "\n"] {
      if {[regexp "^\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        set rising [expr {($early + $late) / 2}]
      }
      if {[regexp "^\\($clock_name v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        set falling [expr {($early + $late) / 2 - $half}]
      }
    }
    # Count a falling-edge register or a low latch at its falling edge
    set master [get_property $cell ref_name]
    set active [expr {[regexp {^(DLL|DFFL|SDFL)} $master] ? $falling : $rising}]
    if {$active ne ""} {
      dict set found [get_full_name $pin] [list $active $rising]
    }
  }
  return $found
}

# Register nearest the mean clock arrival of one scene, with its early and
# late arrival: {pin early late}
proc scene_reference {clock_name scene} {
  if {[dict exists $::scene_references $clock_name]} {
    return [dict get $::scene_references $clock_name]
  }
  set found [scene_latencies $clock_name $scene]
  if {[dict size $found] == 0} {
    error "no register latencies of $clock_name in scene $scene"
  }
  set total 0.0
  dict for {pin item} $found {
    set total [expr {$total + [lindex $item 0]}]
  }
  set mean [expr {$total / [dict size $found]}]
  set ranked {}
  dict for {pin item} $found {
    if {[lindex $item 1] ne ""} {
      lappend ranked [list [expr {abs([lindex $item 1] - $mean)}] $pin]
    }
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
  regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
  set reference [list $pin $early $late]
  dict set ::scene_references $clock_name $reference
  dict set ::port_references $scene $clock_name [list {*}$reference $mean]
  puts [format "Port budgets of %s in %s: %s, %.2f ps early, %.2f ps late, mean %.2f ps" \
          $clock_name $scene $pin $early $late $mean]
  return $reference
}

# Port delays against a register, as sign-off reads them: the register is
# the scene's own (scene_reference), and an output's delay counts from its
# late arrival at setup and its early one at hold, with no pessimism
# removal. The router would time an output's reference pin as a capturing
# clock pin instead, early at setup, late at hold and less the path that it
# shares with the launch, which read the paths to output ports 24 to 47 ps
# harsher than sign-off (runs/hold_correlation.rst). Outputs therefore get
# the reference's latency in their delay and no reference pin.
if {[info commands reference_input_delay] eq ""} {
  rename set_input_delay reference_input_delay
  rename set_output_delay reference_output_delay
}

proc set_input_delay {args} {
  return [port_delay input $args]
}

proc set_output_delay {args} {
  return [port_delay output $args]
}

proc port_delay {direction words} {
  set command reference_${direction}_delay
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0 || ![info exists ::constraint_scene] || $::constraint_scene eq ""} {
    return [$command {*}$words]
  }
  set clock_name [get_name [get_clocks [lindex $words [lsearch -exact $words -clock]+1]]]
  lassign [scene_reference $clock_name $::constraint_scene] pin early late
  if {$direction eq "input"} {
    return [$command {*}[lreplace $words $at+1 $at+1 [get_pins $pin]]]
  }

  # Split the words into flags and the delay and ports
  set words [lreplace $words $at $at+1]
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock}} {
      lappend flags $word [lindex $words [incr index]]
    } elseif {$word in {-rise -fall -max -min -clock_fall -add_delay}} {
      lappend flags $word
    } elseif {$word in {-source_latency_included -network_latency_included}} {
      continue
    } else {
      lappend values $word
    }
  }
  lassign $values delay ports
  set sides [lmap side {max min} {expr {"-$side" in $flags ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set plain [lmap flag $flags {expr {$flag in {-max -min} ? [continue] : $flag}}]
  foreach side $sides {
    set latency [expr {$side eq "max" ? $late : $early}]
    $command {*}$plain -$side [expr {$delay - $latency}] $ports
  }
}

# Wires are placement, global_routing, a SPEF file, or pairs of a scene and
# its SPEF file
proc set_wires {wires} {
  if {$wires in {placement global_routing}} {
    estimate_parasitics -$wires
  } elseif {[llength $wires] == 1} {
    read_spef $wires
  } else {
    foreach {scene spef} $wires {
      read_spef -corner $scene $spef
    }
  }
}

# Repair slew, load and fanout. The scan enable tree, which the placement
# keeps from timing repair, is opened for this repair alone, since its
# leaves can span a strip once routed.
proc repair_limits {wires} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match scan_enable_tree_* [$inst getName]]} {
      lappend held $inst [[$inst findITerm Y] getNet]
    }
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  repair_design {*}[repair_design_margins]
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {$::repair_test_nets} {
    repair_constant_nets $wires
  }
}

# Repair the slew of nets that the test pins hold constant in every mode,
# which the modes' timing passes by while sign-off reads their slew: free
# the test pins, give the driver of each net over its slew limit the
# four-times size of its inverter or buffer, and read the constraints again
proc repair_constant_nets {wires} {
  lift_test_constants
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> kind size flavour] || $size >= 4} {
      puts "Slew over its limit behind $name ($master), left to repair"
      continue
    }
    replace_cell $name ${kind}x4_ASAP7_75t_$flavour
    puts "Constant net's driver $name: $master to ${kind}x4_ASAP7_75t_$flavour"
  }
  time_with $wires
}

# Free the test pins of their constants in every mode
proc lift_test_constants {} {
  set ports [get_ports -quiet {scan_en test_mode}]
  if {[llength [sta::scenes]] > 1} {
    foreach scene [dict keys $::scene_modes] {
      set_mode $scene
      unset_case_analysis $ports
    }
    set_mode [lindex [dict keys $::scene_modes] 0]
  } else {
    unset_case_analysis $ports
  }
}

# Instances that an instance's outputs drive, scan inputs left out
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

# Move each instance whose name matches one of the patterns to the middle
# of the cells that it drives, for legalization to settle
proc place_beside_loads {patterns} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
        break
      }
    }
    if {!$wanted} {
      continue
    }
    # Loads, looking through a lone gate (the test-mode OR) to the cells it drives
    set loads [output_loads $inst]
    for {set step 0} {$step < 3 && [llength $loads] == 1} {incr step} {
      set next [output_loads [lindex $loads 0]]
      if {[llength $next] == 0} {
        break
      }
      set loads $next
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $x $y
    puts [format "Placed %s beside its %d loads at %.3f %.3f" $name [llength $xs] [microns $x] [microns $y]]
  }
}

# Slew and load margins of repair, where the grade asks for them
proc repair_design_margins {} {
  if {$::repair_slew_margin == 0} {
    return {}
  }
  return [list -slew_margin $::repair_slew_margin -cap_margin $::repair_slew_margin]
}

# Repair hold in every scene. Paths from the inputs take their own margin,
# since at a partition's edge the top's buffer, clamp or register comes first.
proc repair_hold {margin input_margin wires} {
  unset_dont_use $::hold_cells
  set held [hold_free_nets]
  foreach net $held {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin [expr {min($margin, $input_margin)}] -setup_margin $::setup_margin \
    {*}[hook hold_options]
  pad_input_hold $input_margin $wires
  if {$margin > $input_margin} {
    foreach scene [dict keys $::scene_modes] {
      set_mode $scene
      set_false_path -hold -from [all_inputs]
    }
    repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin {*}[hook hold_options]
    foreach scene [dict keys $::scene_modes] {
      set_mode $scene
      unset_path_exceptions -hold -from [all_inputs]
    }
    time_with $wires
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  set_dont_use $::repair_dont_use
}

# Give the paths from some inputs more hold margin than the others, as a
# negative minimum input delay in the functional mode for one repair
proc pad_input_hold {input_margin wires} {
  set ports {}
  foreach {pattern extra} $::input_hold_margins {
    foreach port [get_ports -quiet $pattern] {
      lappend ports $port $extra
    }
  }
  if {[llength $ports] == 0 || "func" ni $::modes} {
    return
  }
  foreach scene [mode_scenes func] {
    set_mode $scene
    set ::constraint_scene $scene
    set ::scene_references {}
    foreach {port extra} $ports {
      puts "Hold margin of [get_full_name $port] in $scene: $extra ps more than the other inputs"
      set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] $port
    }
    set ::constraint_scene ""
  }
  repair_timing -hold -hold_margin $input_margin -setup_margin $::setup_margin {*}[hook hold_options]
  time_with $wires
}

# Nets that hold repair must leave alone: at a level with hardened blocks,
# those on the paths from the listed ports to the blocks' listed pins; at a
# level without, each listed port's net and the net of its input buffer.
# Hold is then padded behind the first gates, on the short branches.
proc hold_free_nets {} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $::hold_free_pin] ne "NULL"} {
      lappend blocks $inst
    }
  }
  set depth [expr {[llength $blocks] ? 4 : 1}]
  set forward [dict create]
  foreach name $::hold_free_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$bterm getNet]]
    for {set step 0} {$step <= $depth && [llength $frontier]} {incr step} {
      set next {}
      foreach net $frontier {
        dict set forward [$net getName] $net
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  if {[llength $blocks] == 0} {
    set nets [dict values $forward]
  } else {
    set backward [dict create]
    foreach inst $blocks {
      set iterm [$inst findITerm $::hold_free_pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set frontier [list [$iterm getNet]]
      for {set step 0} {$step <= $depth && [llength $frontier]} {incr step} {
        set next {}
        foreach net $frontier {
          dict set backward [$net getName] $net
          foreach driver [$net getITerms] {
            set master [[$driver getInst] getMaster]
            if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]} {
              continue
            }
            foreach input [[$driver getInst] getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
        set frontier $next
      }
    }
    set nets {}
    dict for {name net} $forward {
      if {[dict exists $backward $name]} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets]} {
    puts "Nets kept free of hold cells: [lsort [lmap net $nets {$net getName}]]"
  }
  return $nets
}

# Scenes of the session
proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Move a newly written view into place only where its content changed, so
# that the stages built on it keep their dates
proc replace_if_changed {new_file file} {
  if {[file exists $file]} {
    set handle [open $file rb]
    set old [read $handle]
    close $handle
    set handle [open $new_file rb]
    set text [read $handle]
    close $handle
    if {$old eq $text} {
      file delete $new_file
      puts "Unchanged: $file"
      return
    }
  }
  file rename -force $new_file $file
  puts "Wrote $file"
}

# Save a stage as a database and a DEF
proc save_stage {name} {
  puts "Writing $name"
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
}

# Fill masters of every threshold flavour in use, since each gap takes fill
# of its neighbours' flavour
proc fill_cells {masters} {
  set cells {}
  foreach flavour [database_flavours] {
    foreach master $masters {
      lappend cells ${master}_ASAP7_75t_$flavour
    }
  }
  return $cells
}

# Fill and decap, which take rows but no logic
proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Standard-cell area, taps included, macros, pads and fill left out
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [is_fill $master]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc row_area {} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

# Remake the rows inside some boxes, leaving out blocked boxes
proc build_rows {row_boxes blocked_boxes min_width} {
  set block [ord::get_db_block]
  set site NULL
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::site_name] ne "NULL"} {
      set site [$lib findSite $::site_name]
    }
  }
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set core [$block getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  set count 0
  foreach box $row_boxes {
    lassign $box x1 y1 x2 y2
    set first [expr {int(ceil(($y1 - $core_y) / $row_height - 1e-6))}]
    set last [expr {int(floor(($y2 - $core_y) / $row_height + 1e-6)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set bottom [expr {$core_y + $index * $row_height}]
      set top [expr {$bottom + $row_height}]
      set pieces [list [list [snap_up [expr {$x1 - $core_x}] $site_width] \
                              [snap_down [expr {$x2 - $core_x}] $site_width]]]
      foreach blocked $blocked_boxes {
        lassign $blocked bx1 by1 bx2 by2
        if {$by2 <= $bottom + 1e-6 || $by1 >= $top - 1e-6} {
          continue
        }
        set cut {}
        foreach piece $pieces {
          lassign $piece left right
          set blocked_left [snap_down [expr {$bx1 - $core_x}] $site_width]
          set blocked_right [snap_up [expr {$bx2 - $core_x}] $site_width]
          if {$blocked_right <= $left || $blocked_left >= $right} {
            lappend cut $piece
            continue
          }
          if {$blocked_left > $left} {
            lappend cut [list $left $blocked_left]
          }
          if {$blocked_right < $right} {
            lappend cut [list $blocked_right $right]
          }
        }
        set pieces $cut
      }
      set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
      foreach piece $pieces {
        lassign $piece left right
        if {$right - $left < $min_width - 1e-6} {
          continue
        }
        set sites [expr {int(round(($right - $left) / $site_width))}]
        odb::dbRow_create $block "ROW_$count" $site \
          [dbu [expr {$core_x + $left}]] [dbu $bottom] $orient HORIZONTAL $sites [dbu $site_width]
        incr count
      }
    }
  }
  puts [format "Rows: %d pieces, %.1f um2" $count [row_area]]
}

# Macro box grown by a halo {left bottom right top}
proc halo_box {inst halo} {
  set box [$inst getBBox]
  lassign $halo left bottom right top
  return [list [expr {[microns [$box xMin]] - $left}] [expr {[microns [$box yMin]] - $bottom}] \
               [expr {[microns [$box xMax]] + $right}] [expr {[microns [$box yMax]] + $top}]]
}

# Place a macro on the grid, fixed
proc place_sram {inst x y orient} {
  set x [snap_down $x $::macro_x_grid]
  set y [snap_down $y $::macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# Instances of a master, sorted by name
proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Port names of a bus or a single port, in bit order
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Join collinear straps of one net that two grids left apart at their common edge
proc bridge_straps {net_name layer_name max_gap} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set own {}
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$net getName] eq $net_name} {
          lappend own $shape
        } else {
          lappend others $shape
        }
      }
    }
  }

  # Pair each strap with the next one along its own track
  set along [expr {$vertical ? 1 : 0}]
  set across [expr {$vertical ? 0 : 1}]
  set tracks [dict create]
  foreach shape $own {
    set key "[lindex $shape $across],[lindex $shape [expr {$across + 2}]]"
    dict lappend tracks $key $shape
  }
  set bridges 0
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  dict for {key shapes} $tracks {
    set shapes [lsort -integer -index $along $shapes]
    for {set index 1} {$index < [llength $shapes]} {incr index} {
      set first [lindex $shapes [expr {$index - 1}]]
      set second [lindex $shapes $index]
      set gap_start [lindex $first [expr {$along + 2}]]
      set gap_end [lindex $second $along]
      if {$gap_end <= $gap_start || $gap_end - $gap_start > [dbu $max_gap]} {
        continue
      }
      # Overlap both straps so that the joint is one shape
      set overlap [expr {[lindex $first [expr {$across + 2}]] - [lindex $first $across]}]
      set from [expr {$gap_start - $overlap}]
      set to [expr {$gap_end + $overlap}]
      if {$vertical} {
        set bridge [list [lindex $first 0] $from [lindex $first 2] $to]
      } else {
        set bridge [list $from [lindex $first 1] $to [lindex $first 3]]
      }

      # Leave the gap open where another net's strap crosses it
      set blocked 0
      foreach other $others {
        if {$vertical} {
          set gap_box [list [lindex $bridge 0] $gap_start [lindex $bridge 2] $gap_end]
        } else {
          set gap_box [list $gap_start [lindex $bridge 1] $gap_end [lindex $bridge 3]]
        }
        if {[lindex $other 0] < [lindex $gap_box 2] && [lindex $other 2] > [lindex $gap_box 0] && \
            [lindex $other 1] < [lindex $gap_box 3] && [lindex $other 3] > [lindex $gap_box 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        odb::dbSBox_create $swire $layer {*}$bridge STRIPE
        incr bridges
      }
    }
  }
  puts "Bridged $bridges gaps of $net_name on $layer_name"
  return $bridges
}

# Make the straps of a supply net on one layer its pins
proc add_supply_pins {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "Pins of $net_name on $layer_name: $count"
}

# Fail unless every supply net is one connected grid
proc check_supply_nets {net_names} {
  foreach net_name $net_names {
    if {[catch {check_power_grid -net $net_name} result] || $result != 1} {
      error "supply net $net_name fails its grid check: $result"
    }
  }
}

# Share an edge span out to pin groups by their pin count
proc edge_spans {start end groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set spans {}
  set position $start
  foreach group $groups {
    set width [expr {($end - $start) * [llength $group] / double($total)}]
    lappend spans [list $position [expr {$position + $width}]]
    set position [expr {$position + $width}]
  }
  return $spans
}

# Keep a group of pins together and in order within a span of one edge
proc constrain_group {edge span names} {
  lassign $span from to
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names -group -order
}
