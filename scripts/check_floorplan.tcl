# Floorplan and scan check

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set place_dir $::env(PLACE_DIR)
set flow_dir $::env(FLOW_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : \
                      [file join $place_dir 4_detail_place.def]}]
set mutation [expr {[info exists ::env(CHECK_MUTATION)] ? $::env(CHECK_MUTATION) : ""}]

# Targets of the specification
set utilization_target 54.0
set utilization_tolerance 2.0
set channel_limit 12.0
set chain_count 4
set chain_spread 3
set enable_fanout_limit 32
set route_limit [dict create tss_partition M6 riesa_tss M7]
set power_limit [dict create tss_partition M6 riesa_tss M9]
set edge_rules [dict create \
  tss_partition {
    {^commit_}                                  top
    {^(idle|error|clk|rst_n|scan_en|test_mode)$} top
    {^scan_(in|out)\[}                           top
    {^(quad|req|rsp)_}                           bottom
  } \
  riesa_tss {
    {^commit[0-3]_}                              top
    {^commit_done_}                              top
    {^shader[0-3]_}                              bottom
    {^(bin|rast)_}                               left
    {^axi_}                                      right
    {^(clk|ctl_clk|rst_n|ctl_rst_n|shd_power_good|scan_en|test_mode)$} right
    {^scan_(in|out)\[}                           right
  }]

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok:   $message"
}

# Read the placed design and the flow's settings
puts "Checking $def_file"
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_lef [file join $platform_dir lef $macro.lef]
}
if {$level eq "riesa_tss"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir $level settings.tcl]
source $::env(GRADE_SETTINGS)
# A settings file with a utilization target of its own (the compact
# derivative's) names the check's target too
if {[info exists floorplan_check_target]} {
  set utilization_target $floorplan_check_target
}
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
                  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

proc box_of {object} {
  set box [$object getBBox]
  return [list [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}] \
               [expr {[$box xMax] / double($::units)}] [expr {[$box yMax] / double($::units)}]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] - 1e-6 && [lindex $a 2] > [lindex $b 0] + 1e-6 && \
                [lindex $a 1] < [lindex $b 3] - 1e-6 && [lindex $a 3] > [lindex $b 1] + 1e-6}]
}

proc layer_number {name} {
  regexp {M(\d+)} $name -> number
  return $number
}

# Spoil one thing on purpose, to see the check fail
switch -- $mutation {
  "" {}
  pin {
    set name [expr {$level eq "riesa_tss" ? "commit0_valid" : "commit_valid"}]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {$x - 12}] [$die yMin] [expr {$x + 12}] [expr {[$die yMin] + 84}]
    puts "Mutation: $name moved to the south edge"
  }
  layer {
    set signal_layers "M2-M[expr {[layer_number [dict get $route_limit $level]] + 1}]"
    puts "Mutation: signal layers set to $signal_layers"
  }
  spare {
    set spare ""
    foreach inst [$block getInsts] {
      if {[string match spare_*_flop [$inst getName]]} {
        set spare $inst
        break
      }
    }
    if {$spare eq ""} {
      error "no spare flop to take off its chain"
    }
    set before [[$spare findITerm SI] getNet]
    set after [[$spare findITerm QN] getNet]
    foreach iterm [$after getITerms] {
      if {[$iterm getInst] ne $spare} {
        $iterm disconnect
        $iterm connect $before
      }
    }
    foreach bterm [$after getBTerms] {
      $bterm disconnect
      $bterm connect $before
    }
    [$spare findITerm SI] disconnect
    puts "Mutation: [$spare getName] taken off its chain"
  }
  default {
    error "unknown mutation $mutation"
  }
}

# Routing layers, in the settings and in the design
set limit [dict get $route_limit $level]
set top_signal [lindex [split $signal_layers -] 1]
if {$top_signal ne $limit || $top_route_layer ne $limit} {
  fail "signal routing reaches $top_signal, the level routes M1 to $limit"
} else {
  pass "signal routing M1 to $limit"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $limit]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins] > 0} {
  fail "[llength $high_pins] signal pins above $limit, such as [lindex $high_pins 0]"
} else {
  pass "no signal pin above $limit"
}
set power_top [dict get $power_limit $level]
set high_power 0
set power_pins 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[layer_number [$layer getName]] > [layer_number $power_top]} {
        incr high_power
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $power_top} {
          incr power_pins
        }
      }
    }
  }
}
if {$high_power > 0} {
  fail "$high_power supply shapes above $power_top"
} elseif {$power_pins == 0} {
  fail "no supply pins on $power_top"
} else {
  pass "supply grid up to $power_top with $power_pins pins there"
}

# Utilization over the rows
set cell_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($units * $units)}]
}
set utilization [expr {100 * $cell_area / $row_area}]
if {[info exists ::env(CHECK_DEF)]} {
  # A routed layout carries the repair cells of its later stages, so the
  # placement's target is not judged on it
  puts [format "skip: utilization %.1f%% of a routed layout, fill left out; the target of %.0f%% is judged at placement" \
          $utilization $utilization_target]
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, target %.0f%%" $utilization $utilization_target]
} else {
  pass [format "utilization %.1f%% (%.1f um2 of cells over %.1f um2 of rows)" $utilization $cell_area $row_area]
}

# Keep-outs around the SRAMs and partitions
set keepouts {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  set box [box_of $inst]
  if {$level eq "tss_partition"} {
    set halo [expr {$name eq "fakeram7_64x256" ? $staging_halo : $descriptor_halo}]
  } elseif {$name eq "tss_partition"} {
    set halo {0 0 0 0}
  } else {
    set halo $sram_halo
  }
  lassign $halo left bottom right top
  lappend keepouts [list [$inst getName] [list [expr {[lindex $box 0] - $left}] [expr {[lindex $box 1] - $bottom}] \
                                               [expr {[lindex $box 2] + $right}] [expr {[lindex $box 3] + $top}]]]
}

# Channels between the partitions and beside the columns
set channels {}
if {$level eq "riesa_tss"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tss_partition"} {
      lappend partitions [list [lindex [box_of $inst] 0] $inst]
    }
  }
  set partitions [lsort -real -index 0 $partitions]
  set west_edge [expr {[lindex $core_margin 2] + $west_width}]
  set east_edge [expr {[lindex $die_box 2] - [lindex $core_margin 3] - $east_width}]
  set previous $west_edge
  set index 0
  foreach item $partitions {
    lassign $item x inst
    set box [box_of $inst]
    lappend channels [list $previous [lindex $box 1] [lindex $box 0] [lindex $box 3]]
    set previous [lindex $box 2]
    if {![regexp "$index\$" [$inst getName]]} {
      fail "partition [$inst getName] is not number $index from the west"
    }
    if {[$inst getOrient] ne "R0"} {
      fail "partition [$inst getName] is turned [$inst getOrient]"
    }
    incr index
  }
  lappend channels [list $previous [lindex $box 1] $east_edge [lindex $box 3]]
  set widest 0
  foreach channel $channels {
    set widest [expr {max($widest, [lindex $channel 2] - [lindex $channel 0])}]
    lappend keepouts [list channel $channel]
  }
  if {$widest > $channel_limit} {
    fail [format "a channel is %.2f um wide, over %.0f um" $widest $channel_limit]
  } else {
    pass [format "%d channels, widest %.2f um" [llength $channels] $widest]
  }
}
set intruders {}
foreach inst $cells {
  set box [box_of $inst]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      lappend intruders "[$inst getName] in [lindex $keepout 0]"
      break
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells in keep-outs or channels, such as [lindex $intruders 0]"
} else {
  pass "no cell in [llength $keepouts] keep-outs and channels"
}

# Pin sides
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} [dict get $edge_rules $level] {
    if {[regexp $pattern $name]} {
      set edge $side
      break
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set near [dict create left [expr {$x - [lindex $die_box 0]}] right [expr {[lindex $die_box 2] - $x}] \
                        bottom [expr {$y - [lindex $die_box 1]}] top [expr {[lindex $die_box 3] - $y}]]
  set found [lindex [lsort -real -stride 2 -index 1 $near] 0]
  if {$edge eq "" || $found ne $edge} {
    lappend misplaced "$name on the $found edge"
    continue
  }

  # Commit and shader ports of partition p lie within its span
  if {$level eq "riesa_tss" && [regexp {^(commit|shader)([0-3])_} $name -> kind index]} {
    set box [box_of [lindex $partitions $index 1]]
    if {$x < [lindex $box 0] || $x > [lindex $box 2]} {
      lappend misplaced "$name outside the span of partition $index"
      continue
    }
  }
  incr checked
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins misplaced, such as [lindex $misplaced 0]"
} else {
  pass "$checked pins on their edges"
}

# SRAM orientation: pins on the west edge, facing rows of logic
set turned {}
set staging_boxes {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "tss_partition"} {
    continue
  }
  set box [box_of $inst]
  if {[$inst getOrient] ne "R0"} {
    lappend turned "[$inst getName] turned [$inst getOrient]"
    continue
  }
  set facing 0
  foreach row [$block getRows] {
    set row_box [box_of $row]
    if {[lindex $row_box 2] <= [lindex $box 0] + 1e-6 && [lindex $row_box 2] > [lindex $box 0] - 10 && \
        [lindex $row_box 1] < [lindex $box 3] && [lindex $row_box 3] > [lindex $box 1]} {
      set facing 1
      break
    }
  }
  if {!$facing} {
    lappend turned "[$inst getName] has no logic rows in front of its pins"
  }
  if {$level eq "tss_partition"} {
    if {$master eq "fakeram7_64x256"} {
      lappend staging_boxes $box
    }
    if {$master eq "fakeram7_128x64" && [lindex $box 1] - [lindex $die_box 1] > 2.0} {
      lappend turned "[$inst getName] is not at the south edge"
    }
  }
}

# Staging SRAMs stacked at the north, under the commit queue's rows
if {$level eq "tss_partition"} {
  set staging_boxes [lsort -real -index 1 $staging_boxes]
  lassign $staging_boxes lower upper
  if {[lindex $die_box 3] - [lindex $upper 3] > 8.0 || [lindex $upper 1] - [lindex $lower 3] > 2.0} {
    lappend turned "the staging SRAMs are not stacked at the north edge"
  }
}
if {[llength $turned] > 0} {
  fail "[llength $turned] SRAMs misplaced, such as [lindex $turned 0]"
} else {
  pass "SRAMs in R0 with pins facing the logic"
}

# Output driver and signal loads of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# Port that a clock pin traces back to, through repeaters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Port that drives a net through repeaters
proc enable_port {net} {
  set sources [cone_ports $net 1]
  return [expr {[llength $sources] == 1 ? [lindex $sources 0] : ""}]
}

# Ports in the fan-in cone of a net, through repeaters or through any gate
proc cone_ports {net repeaters_only} {
  set ports {}
  set pending [list $net]
  for {set depth 0} {$depth < 256 && [llength $pending] > 0} {incr depth} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      lappend ports ""
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend ports ""
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$repeaters_only && ![is_repeater $master] || [regexp {^(SDF|DFF|D[HL]L|ICG)} $master]} {
      lappend ports ""
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
  return [lsort -unique $ports]
}

# Scan inputs, lockup latches and output ports that a net reaches through repeaters
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 4096 && [llength $pending] > 0} {incr depth} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach load [loads_of $net] {
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [regexp {^D[HL]Lx} $master])} {
        lappend found $load
      } elseif {$pin eq "A" && [is_repeater $master]} {
        lappend pending [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Scan chains, traced from each scan input
set scan_total 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set lengths {}
set chain_failures {}
set traced 0
set hop_total 0.0
set hop_longest 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [expr {$scan_first_port + $index}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [$bterm getNet]
  set length 0
  set previous_clock ""
  set previous_edge ""
  set last ""
  set latched 0
  set end ""
  unset -nocomplain last_x last_y
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend chain_failures "chain $index forks or stops after $length cells, at net [$net getName] with [llength $next] successors"
      break
    }
    if {[string match *dbBTerm [lindex $next 0]]} {
      set end [[lindex $next 0] getName]
      break
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set clock [clock_port [$inst findITerm CLK]]
      set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
      if {$previous_edge ne "" && $edge ne $previous_edge} {
        lappend chain_failures "chain $index mixes edges at [$inst getName]"
      }
      if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} {
        lappend chain_failures "chain $index changes clock at [$inst getName] with no lockup latch"
      }
      set previous_clock $clock
      set previous_edge $edge
      set latched 0
      set last [$inst getName]
      lassign [$inst getLocation] x y
      if {[info exists last_x]} {
        set hop [expr {(abs($x - $last_x) + abs($y - $last_y)) / double($units)}]
        set hop_total [expr {$hop_total + $hop}]
        set hop_longest [expr {max($hop_longest, $hop)}]
      }
      set last_x $x
      set last_y $y
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$end ne "scan_out\[$port\]"} {
    lappend chain_failures "chain $index from scan_in\[$port\] ends at '$end'"
  }
  foreach {pattern rank} $sync_stage_patterns {
    if {$rank == 0 && [regexp $pattern $last]} {
      lappend chain_failures "chain $index ends on synchronizer stage $last"
    }
  }
  lappend lengths $length
  incr traced $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $chain_spread} {
  lappend chain_failures "chain lengths $lengths differ by $spread"
}
if {$traced != $scan_total} {
  lappend chain_failures "chains hold $traced of $scan_total scan cells"
}
if {[llength $chain_failures] > 0} {
  foreach message $chain_failures {
    fail $message
  }
} else {
  pass "$chain_count chains of $lengths cells, one edge each, lockup latches at clock changes"
  pass [format "chain wiring %.0f um between cells, longest hop %.1f um" $hop_total $hop_longest]
}

# Partition chains at the top pass from their scan inputs into the partitions and back out
if {$level eq "riesa_tss"} {
  set broken {}
  foreach item $partitions {
    set inst [lindex $item 1]
    regexp {(\d+)$} [$inst getName] -> partition
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {4 + 4 * $partition + $chain}]
      set source [enable_port [[$inst findITerm "scan_in\[$chain\]"] getNet]]
      if {$source ne "scan_in\[$port\]"} {
        lappend broken "[$inst getName]/scan_in\[$chain\] from '$source'"
      }
    }
  }
  if {[llength $broken] > 0} {
    fail "[llength $broken] partition scan inputs not fed from their ports, such as [lindex $broken 0]"
  } else {
    pass "partition scan inputs fed from scan_in\[4\] to scan_in\[19\]"
  }
}

# Clock gates take their test enable from scan_en or test_mode
set gates 0
set bad_gates {}
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set sources [cone_ports [[$inst findITerm SE] getNet] 0]
    if {[llength $sources] == 0 || [llength [lsearch -all -inline -not -regexp $sources {^(scan_en|test_mode)$}]] > 0} {
      lappend bad_gates "[$inst getName] from {$sources}"
    }
  }
}
if {[llength $bad_gates] > 0} {
  fail "[llength $bad_gates] clock gates without scan_en or test_mode, such as [lindex $bad_gates 0]"
} else {
  pass "$gates clock gates enabled by scan_en or test_mode in test"
}

# Scan enable reaches its loads through a buffer tree
set widest_net 0
set pending [list [[$block findBTerm scan_en] getNet]]
set tree_nets 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr tree_nets
  set loads [loads_of $net]
  if {[llength $loads] > $widest_net} {
    set widest_net [llength $loads]
    set widest_name [$net getName]
  }
  foreach load $loads {
    set inst [$load getInst]
    if {[is_repeater [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL"} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {$widest_net > $enable_fanout_limit} {
  fail "scan enable net $widest_name drives $widest_net loads, over $enable_fanout_limit"
} else {
  pass "scan enable tree of $tree_nets nets, at most $widest_net loads each"
}

if {$failures > 0} {
  puts "Floorplan check of $level: $failures failures"
  exit 1
}
puts "Floorplan check of $level: passed"
exit 0
