# Clock tree procedures

# Driver instance of a net, or NULL
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Port that a clock net reaches through buffers and inverters alone, or ""
# behind a clock gate or other logic
proc ungated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Ports that clocks are created on
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_name $source]
    }
  }
  return [lsort -unique $ports]
}

# Take the SRAMs' clock pins off their nets: {instance pin port}
proc detach_sram_clocks {} {
  set ports [clock_ports]
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set port [ungated_root $net]
      if {[lsearch -exact $ports $port] < 0} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] $port]
      $iterm disconnect
    }
  }
  puts "Detached [llength $detached] SRAM clock pins"
  return $detached
}

# Nets of the register tree of a port: nets that a tree buffer drives and
# that pass no clock gate on the way from the port
proc register_tree_nets {port} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[ungated_root $net] eq $port} {
      lappend nets $net
    }
  }
  return $nets
}

# Whether a timing pin belongs to a macro of the database
proc on_block {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Hang each detached SRAM clock pin on the register tree of its port through
# a buffer of its own, placed at the tap, since the SRAM's clock pin loads as
# much as fifty registers. Of the tree nets nearest the pin, the one whose
# arrival at the pin comes closest to the registers' mean, less the advance
# of the first pattern that matches the SRAM, feeds the buffer.
proc hang_sram_clocks {detached scene} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_clock_buffer]
  estimate_parasitics -placement
  foreach item $detached {
    lassign $item inst_name pin_name port
    set clock_name [clock_of_port $port]
    set target [mean [register_arrivals $clock_name $scene]]
    foreach {pattern advance} $::sram_clock_advance {
      if {[string match $pattern $inst_name]} {
        set target [expr {$target - $advance}]
        break
      }
    }

    # Make the SRAM's buffer
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name [regsub -all {[^A-Za-z0-9_]} "${inst_name}_$pin_name" _]
    set buffer [odb::dbInst_create $block $master "clock_buffer_$name"]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_$name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Try the nearest tree nets as the buffer's input
    set candidates {}
    foreach tree_net [register_tree_nets $port] {
      lassign [[driver_inst $tree_net] getLocation] x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $tree_net]
    }
    set best ""
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$::sram_clock_candidates - 1}]] {
      lassign $candidate distance tree_net
      $buffer setLocation {*}[[driver_inst $tree_net] getLocation]
      [$buffer findITerm A] connect $tree_net
      estimate_parasitics -placement
      set arrival [clock_arrival [get_pins "$inst_name/$pin_name"] $clock_name $scene]
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $tree_net $arrival $distance]
      }
      [$buffer findITerm A] disconnect
    }
    lassign $best miss tree_net arrival distance
    $buffer setLocation {*}[[driver_inst $tree_net] getLocation]
    [$buffer findITerm A] connect $tree_net
    puts [format "SRAM clock %s/%s from %s %.1f um away: %.1f ps against %.1f ps" \
            $inst_name $pin_name [$tree_net getName] [microns $distance] $arrival $target]
  }
  global_connect
  estimate_parasitics -placement
}

# Arrival of a clock's rising edge at a pin in one scene, midway between
# early and late as port budgets count them
proc clock_arrival {pin clock_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Arrivals at the registers that a clock reaches, macros left out
proc register_arrivals {clock_name scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock_name]] {
    if {[on_block $pin]} {
      continue
    }
    set arrival [clock_arrival $pin $clock_name $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay a clock's whole tree at its root by a chain of buffers, so that its
# registers' mean arrival meets that of another clock
proc balance_clock {clock_name reference_name scene} {
  set block [ord::get_db_block]
  set port [lindex [clock_ports_of $clock_name] 0]
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set count 0
  set last ""
  while {1} {
    estimate_parasitics -placement
    set target [mean [register_arrivals $reference_name $scene]]
    set own [mean [register_arrivals $clock_name $scene]]
    puts [format "Clock %s: mean arrival %.1f ps, %s %.1f ps" $clock_name $own $reference_name $target]

    # Stop within the tolerance, or where one more buffer would overshoot by
    # more than it leaves short
    set gap [expr {$target - $own}]
    if {$gap < $::clock_balance_tolerance || ($last ne "" && $gap < ($own - $last) / 2)} {
      break
    }
    if {$last ne "" && $own <= $last} {
      error "a balance buffer did not delay clock $clock_name"
    }
    set last $own
    insert_buffer -buffer_cell $::clock_delay_cell -net [[$bterm getNet] getName] \
      -buffer_name "${clock_name}_balance_$count" -net_name "${clock_name}_balance_$count" \
      -location $location
    incr count
  }
  puts "Clock $clock_name: $count balance buffers"
  return $count
}

# Clock created on a port, and the ports of a clock
proc clock_of_port {port} {
  foreach clock [all_clocks] {
    if {[lsearch -exact [clock_ports_of [get_name $clock]] $port] >= 0} {
      return [get_name $clock]
    }
  }
  error "no clock on port $port"
}

proc clock_ports_of {clock_name} {
  return [lmap source [get_property [get_clocks $clock_name] sources] {get_name $source}]
}

# Clock insertion delay of a block from its timing view, midway between the
# early and late clock tree paths of its rising edge, at an input slew
proc view_insertion {lib_file pin_name slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delays {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" \
            $group -> template values]} {
      error "no ${kind}_clock_tree_path on $pin_name in $lib_file"
    }
    if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "no template $template in $lib_file"
    }
    lappend delays [interpolate [split $index ,] [split $values ,] $slew]
  }
  return [mean $delays]
}

# Value of a table at a point, linear between its entries, held at its ends
proc interpolate {points values x} {
  if {$x <= [lindex $points 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $points]} {incr i} {
    set x1 [lindex $points $i]
    if {$x <= $x1} {
      set x0 [lindex $points [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Lag of a block's registers behind the level's own registers' mean in one
# scene: the arrival at its clock pin plus the insertion delay of its view
proc block_lag {pin_name clock_name scene lib_file} {
  estimate_parasitics -placement
  set pin [get_pins $pin_name]
  set mean_arrival [mean [register_arrivals $clock_name $scene]]
  set mterm [lindex [split $pin_name /] end]
  set insertion [view_insertion $lib_file $mterm [get_property $pin slew_max_rise]]
  set arrival [clock_arrival $pin $clock_name $scene]
  return [list [expr {$arrival + $insertion - $mean_arrival}] $arrival $insertion]
}

# Net of a timing pin in the database
proc pin_net {pin_name} {
  return [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
}

# Bring one block's clock pin into the lag window through delay buffers,
# the last of which takes whichever trim cell lands nearest the lag. A
# buffer can only delay, so a block that comes late is left as it is.
proc balance_block_pin {inst_name mterm_name clock_name scene lib_file lag window tag} {
  set block [ord::get_db_block]
  set pin_name "$inst_name/$mterm_name"
  set stem [regsub -all {[^A-Za-z0-9_]} $inst_name _]
  lassign [block_lag $pin_name $clock_name $scene $lib_file] own arrival insertion
  puts [format "Block clock %s in %s: lag %.1f ps (pin %.1f ps, %.1f ps inside), target %.1f ps" \
          $pin_name $scene $own $arrival $insertion $lag]

  # Add delay buffers while the block comes earlier than the window
  set count 0
  while {$lag - $own > $window} {
    set last $own
    lassign [[[$block findInst $inst_name] findITerm $mterm_name] getAvgXY] found x y
    set name "${stem}_balance_${tag}_$count"
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list [get_pins $pin_name]] \
      -buffer_name $name -net_name $name -location [list [microns $x] [microns $y]]
    incr count
    lassign [block_lag $pin_name $clock_name $scene $lib_file] own arrival insertion
    puts [format "Block clock %s: lag %.1f ps with %d buffers" $pin_name $own $count]
    if {$own <= $last} {
      error "a balance buffer did not delay $pin_name"
    }
  }

  # Trim the last buffer to the cell that lands nearest the target
  if {$count > 0} {
    set buffer [driver_inst [pin_net $pin_name]]
    set best [list [expr {abs($own - $lag)}] [[$buffer getMaster] getName] $own]
    foreach master_name $::clock_trim_cells {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      set trial [lindex [block_lag $pin_name $clock_name $scene $lib_file] 0]
      if {abs($trial - $lag) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $lag)}] $master_name $trial]
      }
    }
    lassign $best miss master_name own
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    puts [format "Block clock %s: last buffer %s, lag %.1f ps" $pin_name $master_name $own]
  }
  return $count
}

# Bring the clock pin of each block into a window around a lag after the
# mean arrival at the level's own registers, judged by the insertion delay
# of the block's view. A buffer changes the tree's loads, so every block is
# judged again after each pass, and one that stays outside the window stops
# the stage.
proc balance_blocks {clock_name scene lib_file lag window} {
  set block [ord::get_db_block]
  set port [lindex [clock_ports_of $clock_name] 0]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [ungated_root [$iterm getNet]] eq $port} {
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }

  # Balance in passes until every block lands inside the window
  set cells 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach item $pins {
      incr cells [balance_block_pin {*}$item $clock_name $scene $lib_file $lag $window $pass]
    }
    set misses {}
    foreach item $pins {
      set own [lindex [block_lag [join $item /] $clock_name $scene $lib_file] 0]
      puts [format "Block clock %s: lag %.1f ps in %s after pass %d, window %.1f to %.1f ps" \
              [join $item /] $own $scene $pass [expr {$lag - $window}] [expr {$lag + $window}]]
      if {abs($own - $lag) > $window} {
        lappend misses [format "%s at %.1f ps" [join $item /] $own]
      }
    }
    if {[llength $misses] == 0} {
      break
    }
  }
  puts "Clock $clock_name: $cells block balance buffers"
  if {[llength $misses]} {
    error "block clocks outside the lag window of [format %.1f $lag] ps within [format %.1f $window] ps\
           in $scene: [join $misses {, }]"
  }
  return $cells
}
