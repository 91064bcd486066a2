# Routing of an ECO's edited nets

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]

# Read the kit's views and the edited layout. The session starts from the
# edited DEF itself, so that the wiring it holds is exactly what the splice keeps.
set eco_def $::env(ECO_DEF)
set flavours [netlist_flavours $eco_def]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef [cell_lefs $flavours] {
  read_lef $lef
}
foreach macro $sram_masters {
  read_lef [file join $platform_dir lef $macro.lef]
}
if {$level eq "riesa_tss"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $eco_def
set block [ord::get_db_block]

# Read the edit list
set edited [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] \n] {
  set name [string trim $name]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "edited net $name is not in $eco_def"
  }
  if {[$net isSpecial]} {
    error "edited net $name is a special net"
  }
  dict set edited $name $net
}
close $handle
if {[dict size $edited] == 0} {
  error "the edit list $::env(ECO_NETS) names no net"
}
puts "ECO: [dict size $edited] edited nets"

# Remove whatever wiring the edited nets still carry
dict for {name net} $edited {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Hold every other net as special wiring. A regular net, fixed or not, can
# be moved by the router to make way, so its shapes become special boxes,
# which the router keeps as obstructions. Walking a wire's shapes takes the
# router's own iterator, so the copy is a hook.
proc hold_net {net} {
  if {[$net getWire] ne "NULL"} {
    if {[hook hold_wire $net] ne "held"} {
      error "the router gives no way to hold the wiring of [$net getName]"
    }
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $edited [$net getName]]} {
    continue
  }
  hold_net $net
  incr held
}
puts "ECO: $held nets held as special wiring"

# Note the special shapes, cells and edited pins, to show that routing kept them
proc special_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend boxes "[$via getName] [$box xMin] [$box yMin]"
        } else {
          lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $places]
}

proc edited_pins {edited} {
  set pins [dict create]
  dict for {name net} $edited {
    set items {}
    foreach iterm [$net getITerms] {
      lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins $name [lsort $items]
  }
  return $pins
}

set shapes_before [special_shapes]
set cells_before [cell_places]
set pins_before [edited_pins $edited]

# Route the edited nets on the level's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set congestion_report [file join $report_dir eco_route.congestion.rpt]
tee -variable route_log {global_route -congestion_report_file $congestion_report -verbose}
report_overflow eco_route $route_log

set drc_report [file join $report_dir eco_route.drc.rpt]
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_route_layer \
  -verbose 1 {*}[hook route_options]
hook after_route
set violations [report_route_drc eco_route $drc_report]

# Check that routing touched nothing but the edited nets
set moved {}
set shapes_after [special_shapes]
dict for {name boxes} $shapes_before {
  if {![dict exists $shapes_after $name] || [dict get $shapes_after $name] ne $boxes} {
    lappend moved $name
  }
}
foreach name [dict keys $shapes_after] {
  if {![dict exists $shapes_before $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "routing changed the held wiring of [llength $moved] nets: [lrange $moved 0 9]"
}
if {[cell_places] ne $cells_before} {
  error "routing added, removed or moved cells"
}
if {[edited_pins $edited] ne $pins_before} {
  error "routing changed the pins of the edited nets"
}
puts "ECO: held wiring, cells and edited pins unchanged"

# Report each edited net's wire and layers
set unrouted {}
dict for {name net} $edited {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  puts [format "ECO: %-24s %8.3f um  %s" $name [microns [$wire getLength]] [lsort -unique $layers]]
}

write_def $::env(ECO_ROUTED_DEF)

if {[llength $unrouted] > 0} {
  error "the router left [llength $unrouted] edited nets without wire: $unrouted"
}
if {$violations > 0} {
  error "the edited nets' routing has $violations violations; see $drc_report"
}
