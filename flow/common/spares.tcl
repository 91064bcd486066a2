# Spare cells

# Every spare instance and net carries this prefix
set spare_prefix spare_

# Most frequent key of a count dictionary
proc most_common {counts what} {
  if {[dict size $counts] == 0} {
    error "no cell to take the $what from"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Scan master that most of the level's registers take
proc spare_register_master {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $name]} {
      dict incr counts $name
    } elseif {[set twin [scan_twin $name]] ne ""} {
      dict incr counts $twin
    }
  }
  return [most_common $counts "spare flops' master"]
}

# Threshold flavour that most of the level's logic takes
proc spare_logic_flavour {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || \
        ![regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
      continue
    }
    dict incr counts $flavour
  }
  return [most_common $counts "spare logic's flavour"]
}

# Kind and master of each cell of one cluster: the tie cell, the logic, the flop
proc spare_cluster_masters {} {
  set flavour [spare_logic_flavour]
  set masters [list tie ${::spare_tie}_ASAP7_75t_$flavour]
  foreach {base count} $::spare_logic {
    regexp {^([A-Z]+\d*)} $base -> kind
    for {set index 0} {$index < $count} {incr index} {
      lappend masters "[string tolower $kind]_$index" ${base}_ASAP7_75t_$flavour
    }
  }
  lappend masters flop [spare_register_master]
  return $masters
}

proc spare_cluster_area {} {
  set area 0
  foreach {kind name} [spare_cluster_masters] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spare master $name is not loaded"
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Clusters in each region: the spread in the core, the named ones in theirs
proc spare_region_counts {} {
  set counts [dict create]
  if {[llength $::spare_spread] == 2} {
    dict incr counts core [expr {[lindex $::spare_spread 0] * [lindex $::spare_spread 1]}]
  }
  foreach {name region patterns} $::spare_clusters {
    dict incr counts $region
  }
  return $counts
}

proc spare_cluster_count {} {
  return [tcl::mathop::+ 0 {*}[dict values [spare_region_counts]]]
}

proc spare_cells_per_cluster {} {
  return [expr {[llength [spare_cluster_masters]] / 2}]
}

# Boxes in um where clusters may sit: the core, and beside hardened blocks
# the columns west and east of them and the bands above and below each
proc spare_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    left bottom right top
  set regions [dict create core [list $left $bottom $right $top]]
  if {![info exists ::partition_master]} {
    return $regions
  }
  set west $right
  set east $left
  foreach inst [insts_of $::partition_master] {
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
      x1 y1 x2 y2
    dict set regions north$index [list $x1 $y2 $x2 $top]
    dict set regions south$index [list $x1 $bottom $x2 $y1]
    set west [expr {min($west, $x1)}]
    set east [expr {max($east, $x2)}]
  }
  dict set regions west [list $left $bottom $west $top]
  dict set regions east [list $east $bottom $right $top]
  return $regions
}

# Row spans inside a box, {y x1 x2} in um, y at the row's middle
proc row_spans {box} {
  lassign $box left bottom right top
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set y [microns [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]
    set x1 [expr {max($left, [microns [$row_box xMin]])}]
    set x2 [expr {min($right, [microns [$row_box xMax]])}]
    if {$y >= $bottom && $y <= $top && $x2 > $x1} {
      lappend spans [list $y $x1 $x2]
    }
  }
  return [lsort -real -index 0 $spans]
}

# Length of row spans west of x
proc span_length_before {spans x} {
  set length 0.0
  foreach span $spans {
    lassign $span y x1 x2
    set length [expr {$length + max(0.0, min($x, $x2) - $x1)}]
  }
  return $length
}

# A spread over the rows of a box: bands of equal row area from south to
# north, each cut into pieces of equal row area from west to east. Each
# piece is {x y box}, the middle of its rows and its box.
proc spread_pieces {box bands pieces} {
  set spans [row_spans $box]
  set total [span_length_before $spans 1e9]
  if {$total <= 0} {
    error "no rows in the box $box"
  }
  set result {}
  set filled 0.0
  set band {}
  set band_index 1
  foreach span $spans {
    lassign $span y x1 x2
    if {[llength $band] > 0 && $y > [lindex $band end 0] + 1e-6 && $band_index < $bands && \
        $filled >= $total * $band_index / $bands} {
      lappend result {*}[band_pieces $band $pieces [lindex $box 0] [lindex $box 2]]
      set band {}
      incr band_index
    }
    lappend band $span
    set filled [expr {$filled + $x2 - $x1}]
  }
  lappend result {*}[band_pieces $band $pieces [lindex $box 0] [lindex $box 2]]
  return $result
}

proc band_pieces {spans pieces left right} {
  set total [span_length_before $spans 1e9]
  set half_row [expr {$::row_height / 2}]
  set bottom [expr {[lindex $spans 0 0] - $half_row}]
  set top [expr {[lindex $spans end 0] + $half_row}]

  # Cut where the row length to the west reaches each share
  set cuts [list $left]
  for {set index 1} {$index < $pieces} {incr index} {
    set low $left
    set high $right
    for {set step 0} {$step < 40} {incr step} {
      set middle [expr {($low + $high) / 2}]
      if {[span_length_before $spans $middle] < $total * $index / $pieces} {
        set low $middle
      } else {
        set high $middle
      }
    }
    lappend cuts $high
  }
  lappend cuts $right

  # Take the middle of the rows between each pair of cuts
  set result {}
  foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
    set length 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach span $spans {
      lassign $span y x1 x2
      set a [expr {max($x1, $from)}]
      set b [expr {min($x2, $to)}]
      if {$b > $a} {
        set length [expr {$length + $b - $a}]
        set sum_x [expr {$sum_x + ($b - $a) * ($a + $b) / 2}]
        set sum_y [expr {$sum_y + ($b - $a) * $y}]
      }
    }
    lappend result [list [expr {$sum_x / $length}] [expr {$sum_y / $length}] [list $from $bottom $to $top]]
  }
  return $result
}

# Spans of fixed cells on each row line, {x1 x2} in dbu keyed by the row's bottom
proc fixed_spans {} {
  set spans [dict create]
  set height [dbu $::row_height]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# Legal place nearest a point (dbu) for a master, on a row inside a box (um)
# and clear of fixed cells: {distance x y orient}, or {} where none fits
proc nearest_free_site {spans master x y box} {
  lassign [lmap value $box {dbu $value}] left bottom right top
  set width [$master getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {$middle < $bottom || $middle > $top} {
      continue
    }
    set gaps [list [list [expr {max($left, [$row_box xMin])}] [expr {min($right, [$row_box xMax])}]]]
    if {[dict exists $spans [$row_box yMin]]} {
      foreach span [dict get $spans [$row_box yMin]] {
        lassign $span start end
        set cut {}
        foreach gap $gaps {
          lassign $gap a b
          if {$end <= $a || $start >= $b} {
            lappend cut $gap
            continue
          }
          if {$start > $a} {
            lappend cut [list $a $start]
          }
          if {$end < $b} {
            lappend cut [list $end $b]
          }
        }
        set gaps $cut
      }
    }
    set origin [$row_box xMin]
    set site [$row getSpacing]
    foreach gap $gaps {
      lassign $gap a b
      set first [expr {int(ceil(double($a - $origin) / $site))}]
      set last [expr {int(floor(double($b - $width - $origin) / $site))}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {int(round(double($x - $width / 2 - $origin) / $site))}]
      set cell_x [expr {$origin + min($last, max($first, $wanted)) * $site}]
      set distance [expr {abs($cell_x + $width / 2 - $x) + abs($middle - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cell_x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  return $best
}

# Clock domain that most of some scan cells take, rising edge only
proc majority_domain {cells} {
  set counts [dict create]
  foreach inst $cells {
    set domain [scan_domain $inst]
    if {[lindex $domain 1] eq "rise"} {
      dict incr counts $domain
    }
  }
  if {[dict size $counts] == 0} {
    return {}
  }
  return [most_common $counts "spare flop's clock"]
}

# Scan cells nearest a point (dbu)
proc nearest_scan_cells {cells x y count} {
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] cell_x cell_y
    lappend keyed [list [expr {abs($cell_x - $x) + abs($cell_y - $y)}] $inst]
  }
  return [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Place one cluster as near a point (dbu) as the rows of its box allow. Its
# logic inputs and its flop's D are tied low through the cluster's tie cell,
# its logic outputs stay open, and the flop takes the scan enable and the
# clock of the scan cells around it; stitching joins it to a chain.
proc place_spare_cluster {name x y box spans scan_cells anchor_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix "$::spare_prefix$name"

  # Clock of the registers beside the cluster
  set beside {}
  foreach inst $anchor_cells {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend beside $inst
    }
  }
  set domain [majority_domain $beside]
  if {$domain eq ""} {
    set domain [majority_domain [nearest_scan_cells $scan_cells $x $y 16]]
  }
  if {$domain eq ""} {
    error "no rising-edge scan cell near spare cluster $name"
  }

  # Put the tie cell nearest the point, then the flop, then the logic
  set low [odb::dbNet_create $block "${prefix}_low"]
  set flop ""
  foreach {kind master_name} [spare_cluster_masters] {
    set master [$db findMaster $master_name]
    set site [nearest_free_site $spans $master $x $y $box]
    if {$site eq ""} {
      error "no room for spare $kind of cluster $name in its box $box"
    }
    lassign $site distance cell_x cell_y orient
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    dict lappend spans $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]

    # Tie the inputs; keep the logic and its tie from repair
    if {$kind eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    } elseif {$kind eq "flop"} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect [port_net scan_en]
      [$inst findITerm CLK] connect [port_net [lindex $domain 0]]
      set flop $inst
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts [format "Spare cluster %s: %d cells at %.2f %.2f, flop on %s" $name \
          [spare_cells_per_cluster] [microns $x] [microns $y] [lindex $domain 0]]
  return $spans
}

# Place every spare cluster of the level, fixed, before the chains are stitched
proc place_spare_cells {} {
  set block [ord::get_db_block]
  set regions [spare_regions]
  set spans [fixed_spans]
  set scan_cells [scan_cells]
  set count 0

  # Spread the first clusters over the core's rows
  if {[llength $::spare_spread] == 2} {
    lassign $::spare_spread bands pieces
    set index 0
    foreach piece [spread_pieces [dict get $regions core] $bands $pieces] {
      lassign $piece x y box
      set spans [place_spare_cluster "spread$index" [dbu $x] [dbu $y] $box $spans $scan_cells {}]
      incr index
      incr count
    }
  }

  # Put each named cluster beside the cells that its patterns name, or in
  # the middle of its region's rows where none of them lies in the region
  foreach {name region patterns} $::spare_clusters {
    if {![dict exists $regions $region]} {
      error "spare cluster $name names no region $region"
    }
    set box [dict get $regions $region]
    lassign [lmap value $box {dbu $value}] left bottom right top
    set anchors {}
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          set wanted 1
          break
        }
      }
      if {!$wanted || [[$inst getMaster] isBlock]} {
        continue
      }
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend anchors $inst
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $anchors] > 0} {
      set x [expr {$sum_x / [llength $anchors]}]
      set y [expr {$sum_y / [llength $anchors]}]
    } else {
      puts "Spare cluster $name: none of $patterns lies in $region, so it takes the middle of its rows"
      lassign [lindex [spread_pieces $box 1 1] 0] x y
      set x [dbu $x]
      set y [dbu $y]
    }
    set spans [place_spare_cluster $name $x $y $box $spans $scan_cells $anchors]
    incr count
  }
  global_connect
  set cells [expr {$count * [spare_cells_per_cluster]}]
  puts [format "Spare cells: %d in %d clusters, %.2f um2" $cells $count [expr {$count * [spare_cluster_area]}]]
  return $cells
}

# Chain of a scan cell and its place in it, counted from the scan input: {port place}
proc chain_place {inst} {
  set place 1
  set net [[$inst findITerm SI] getNet]
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        return [list $port $place]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      incr place
      set net [[$cell findITerm SI] getNet]
    } elseif {[regexp {^D[HL]Lx} $master]} {
      set net [[$cell findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# Check that every spare is still in place and wired as it was placed, and
# write the list of them, one line a cell
proc write_spare_list {file} {
  set block [ord::get_db_block]
  set prefix $::spare_prefix
  set blocks {}
  set spares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    } elseif {[string match "$prefix*" [$inst getName]]} {
      lappend spares $inst
    }
  }
  set faults {}
  # A settings file may ask for each spare's dont_touch mark as read from
  # the database (the compact derivative's), in a column of its own
  set marks [expr {[info exists ::spare_list_dont_touch] && $::spare_list_dont_touch}]
  set lines [list "name,master,cluster,x_um,y_um,orientation,clock,chain,place[expr {$marks ? ",dont_touch" : ""}]"]
  set clusters [dict create]
  foreach inst [lsort -command compare_names $spares] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp "^$prefix\(.+\)_\(tie|flop|\[a-z\]+\\d*_\\d+\)\$" $name -> cluster kind]} {
      lappend faults "$name is no spare cell's name"
      continue
    }
    dict incr clusters $cluster
    set low [$block findNet "$prefix${cluster}_low"]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    foreach other $blocks {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name lies over [$other getName]"
      }
    }

    # Logic and tie cells: untouched, inputs on the tie net, outputs open
    set clock ""
    set chain ""
    set place ""
    if {$kind eq "flop"} {
      if {![regexp {^SDF[HL]x} $master]} {
        lappend faults "$name is a $master, no scan flop"
      } elseif {$low eq "NULL" || [[$inst findITerm D] getNet] ne $low} {
        lappend faults "$name has its D off its cluster's tie net"
      } elseif {[[$inst findITerm SE] getNet] eq "NULL"} {
        lappend faults "$name has no scan enable"
      } else {
        set clock [lindex [clock_root [$inst findITerm CLK]] 0]
        lassign [chain_place $inst] chain place
        if {$clock eq ""} {
          lappend faults "$name has a clock from no port"
        }
        if {$chain eq ""} {
          lappend faults "$name is on no chain from a scan input"
        }
      }
    } else {
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not kept from repair"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $low)} {
          lappend faults "$name/[[$iterm getMTerm] getName] is off its cluster's tie net"
        }
        if {$kind ne "tie" && [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
        }
        if {$kind eq "tie" && [$iterm isOutputSignal] && $net ne $low} {
          lappend faults "$name drives no tie net of its cluster"
        }
      }
    }
    set line [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name $master $cluster \
                [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $clock $chain $place]
    if {$marks} {
      append line [expr {[$inst isDoNotTouch] ? ",yes" : ",no"}]
    }
    lappend lines $line
  }

  # Every cluster whole
  set expected [expr {[spare_cluster_count] * [spare_cells_per_cluster]}]
  if {[llength $spares] != $expected} {
    lappend faults "[llength $spares] spare cells, the settings give $expected"
  }
  dict for {cluster count} $clusters {
    if {$count != [spare_cells_per_cluster]} {
      lappend faults "spare cluster $cluster has $count cells of [spare_cells_per_cluster]"
    }
  }
  foreach fault $faults {
    puts "Spare fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] spare faults"
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "Spare list: [llength $spares] cells in [dict size $clusters] clusters, written to $file"
}
