# Straps and vias that the top grid draws beside the grid generator's own

# Boxes of every special wire on a layer: {net xMin yMin xMax yMax} each
proc strap_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Centres, in database units, of the tracks one pitch away from a guide
# net's straps inside a box {xMin yMin xMax yMax} in um, where a strap of the
# given width would be free of every other shape on the layer by the spacing
proc free_tracks {guide_name layer_name box pitch width spacing} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  set half [expr {[dbu $width] / 2}]
  set clear [expr {$half + [dbu $spacing]}]
  set boxes [strap_boxes $layer]

  set centres {}
  foreach shape $boxes {
    lassign $shape name bx0 by0 bx1 by1
    if {$name eq $guide_name} {
      set centre [expr {$vertical ? ($bx0 + $bx1) / 2 : ($by0 + $by1) / 2}]
      lappend centres [expr {$centre + [dbu $pitch]}] [expr {$centre - [dbu $pitch]}]
    }
  }
  set low [expr {$vertical ? $x0 : $y0}]
  set high [expr {$vertical ? $x1 : $y1}]
  set from [expr {$vertical ? $y0 : $x0}]
  set to [expr {$vertical ? $y1 : $x1}]
  set free {}
  foreach centre [lsort -integer -unique $centres] {
    if {$centre - $half < $low || $centre + $half > $high} {
      continue
    }
    set taken 0
    foreach shape $boxes {
      lassign $shape name bx0 by0 bx1 by1
      set across_low [expr {$vertical ? $bx0 : $by0}]
      set across_high [expr {$vertical ? $bx1 : $by1}]
      set along_low [expr {$vertical ? $by0 : $bx0}]
      set along_high [expr {$vertical ? $by1 : $bx1}]
      if {$across_high > $centre - $clear && $across_low < $centre + $clear && \
          $along_high > $from && $along_low < $to} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend free $centre
    }
  }
  return $free
}

# Draw straps of a net on a layer at the given track centres (database
# units), across a box {xMin yMin xMax yMax} in um
proc add_straps_on {net_name layer_name box centres width} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  set half [expr {[dbu $width] / 2}]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach centre $centres {
    if {$vertical} {
      odb::dbSBox_create $swire $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1 STRIPE
    } else {
      odb::dbSBox_create $swire $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}] STRIPE
    }
  }
  puts "Straps of $net_name on $layer_name: [llength $centres]"
}

# Draw straps of a net on every free track one pitch away from a guide net's
# straps inside a box in um
proc add_straps_beside {net_name guide_name layer_name box pitch width spacing} {
  add_straps_on $net_name $layer_name $box [free_tracks $guide_name $layer_name $box $pitch $width $spacing] $width
}

# Place a via of a net at every crossing of its straps on two layers inside a
# box in um, copying the via that the grid generator placed at one of the
# net's own crossings of the same strap widths
proc add_crossing_vias {net_name lower_name upper_name box} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set lower [$tech findLayer $lower_name]
  set upper [$tech findLayer $upper_name]
  set net [$block findNet $net_name]
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1

  # The template: a via of this net between the two layers
  set template ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] ne "NULL"} {
        set via [$shape getBlockVia]
        if {[$via getBottomLayer] eq $lower && [$via getTopLayer] eq $upper} {
          set template $via
          break
        }
      }
    }
    if {$template ne ""} {
      break
    }
  }
  if {$template eq ""} {
    error "no $lower_name to $upper_name via of $net_name to copy"
  }
  set template_box [$template getBBox]
  set template_width [$template_box getDX]
  set template_height [$template_box getDY]

  # Crossings of the net's straps inside the box, and the vias already there
  # between the two layers, as boxes
  set lows {}
  set highs {}
  set placed {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $lower && [$via getTopLayer] eq $upper} {
          lappend placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } elseif {[$shape getTechLayer] eq $lower} {
        lappend lows [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {[$shape getTechLayer] eq $upper} {
        lappend highs [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach low $lows {
    foreach high $highs {
      set cx0 [expr {max([lindex $low 0], [lindex $high 0])}]
      set cy0 [expr {max([lindex $low 1], [lindex $high 1])}]
      set cx1 [expr {min([lindex $low 2], [lindex $high 2])}]
      set cy1 [expr {min([lindex $low 3], [lindex $high 3])}]
      if {$cx1 <= $cx0 || $cy1 <= $cy0} {
        continue
      }
      set vx [expr {($cx0 + $cx1) / 2}]
      set vy [expr {($cy0 + $cy1) / 2}]
      if {$vx < $x0 || $vx > $x1 || $vy < $y0 || $vy > $y1} {
        continue
      }
      # Only a crossing as large as the template's, and none that a via
      # already touches: a strap and the bridge that overlaps its end cross
      # the same strap twice, and two arrays there break the cut spacing
      if {$cx1 - $cx0 < $template_width || $cy1 - $cy0 < $template_height} {
        continue
      }
      set touched 0
      foreach box $placed {
        if {[lindex $box 0] <= $cx1 && [lindex $box 2] >= $cx0 && [lindex $box 1] <= $cy1 && [lindex $box 3] >= $cy0} {
          set touched 1
          break
        }
      }
      if {$touched} {
        continue
      }
      set new_via [odb::dbSBox_create $swire $template $vx $vy STRIPE]
      lappend placed [list [$new_via xMin] [$new_via yMin] [$new_via xMax] [$new_via yMax]]
      incr count
    }
  }
  puts "Vias of $net_name from $lower_name to $upper_name: $count"
  return $count
}

# Carry each strap of the named nets that crosses a strip's band in the west
# column across the span x0 to x1, where no other shape on the layer comes
# within the spacing over that span
proc add_strip_straps {layer_name nets x0 x1 bands spacing} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set boxes [strap_boxes $layer]
  set clear [dbu $spacing]
  set span0 [dbu $x0]
  set span1 [dbu $x1]
  foreach net_name $nets {
    set tracks {}
    foreach shape $boxes {
      lassign $shape name bx0 by0 bx1 by1
      if {$name ne $net_name || $bx0 >= $span0} {
        continue
      }
      foreach band $bands {
        lassign $band low high
        if {$by0 >= [dbu $low] && $by1 <= [dbu $high]} {
          lappend tracks [list $by0 $by1]
        }
      }
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach track [lsort -unique $tracks] {
      lassign $track y0 y1
      set taken 0
      foreach shape $boxes {
        lassign $shape name bx0 by0 bx1 by1
        if {$bx1 <= $span0 || $bx0 >= $span1} {
          continue
        }
        if {$name eq $net_name && $by0 == $y0 && $by1 == $y1} {
          if {$bx0 <= $span0 && $bx1 >= $span1} {
            set taken 1
            break
          }
          continue
        }
        if {$by1 > $y0 - $clear && $by0 < $y1 + $clear} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      odb::dbSBox_create $swire $layer $span0 $y0 $span1 $y1 STRIPE
      puts [format "Strip strap of %s on %s at y %.3f to %.3f, x %.3f to %.3f" $net_name $layer_name \
              [microns $y0] [microns $y1] $x0 $x1]
    }
  }
}

# Pull back each end of a net's straps on a layer that stands closer than the
# spacing to another net's shape on the same track, so that a strap drawn
# here keeps the wide-metal spacing where it meets the end of another grid's
# strap. Returns the number of ends pulled back.
proc trim_strap_ends {net_name layer_name spacing} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set gap [dbu $spacing]
  set others {}
  foreach shape [strap_boxes $layer] {
    if {[lindex $shape 0] ne $net_name} {
      lappend others [lrange $shape 1 end]
    }
  }
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    set changes {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      lassign [expr {$horizontal ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] from to low high
      set new_from $from
      set new_to $to
      foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        lassign [expr {$horizontal ? [list $ox0 $ox1 $oy0 $oy1] : [list $oy0 $oy1 $ox0 $ox1]}] ofrom oto olow ohigh
        if {$ohigh <= $low || $olow >= $high} {
          continue
        }
        if {$ofrom >= $to && $ofrom - $to < $gap} {
          set new_to [expr {min($new_to, $ofrom - $gap)}]
        }
        if {$oto <= $from && $from - $oto < $gap} {
          set new_from [expr {max($new_from, $oto + $gap)}]
        }
      }
      if {$new_from != $from || $new_to != $to} {
        lappend changes [list $box $new_from $new_to $low $high $horizontal]
      }
    }
    foreach change $changes {
      lassign $change box new_from new_to low high horizontal
      odb::dbSBox_destroy $box
      if {$horizontal} {
        odb::dbSBox_create $swire $layer $new_from $low $new_to $high STRIPE
      } else {
        odb::dbSBox_create $swire $layer $low $new_from $high $new_to STRIPE
      }
      incr count
    }
  }
  puts "Strap ends of $net_name on $layer_name pulled back to $spacing um from another net: $count"
  return $count
}
