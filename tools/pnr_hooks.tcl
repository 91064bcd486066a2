# laypnr additions to the layout scripts

# Bound the skew that the tree builder may spend on timing, since sign-off
# holds the port registers to 62.5 ps of the mean arrival
proc hook_tree_options {} {
  return {-max_skew 40}
}

# Pad only the ends that miss the hold margin. Left to itself, hold repair
# also pads ends that meet it narrowly, which took 1,036 buffers at the
# top's global route where 4 ends missed.
proc hook_hold_options {} {
  return {-hold_missed_only}
}

# Check the routed wiring for opens, dead ends and rings, which the router's
# own count of rule violations does not show
proc hook_after_route {} {
  set faults [check_wiring]
  if {$faults > 0} {
    error "the routed wiring has $faults faults"
  }
}

# Copy a net's routed wire into special boxes and remove the wire, so that
# an ECO's router session keeps it as it is. The shape iterator, which also
# gives the router's patches, is laypnr's.
proc hook_hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  return held
}
