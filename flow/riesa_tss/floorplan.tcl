# Top floorplan

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common spares.tcl]
load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Find the partitions, numbered by their instance names
set partitions [insts_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set partition_by_index [dict create]
foreach inst $partitions {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "partition [$inst getName] has no number in its name"
  }
  dict set partition_by_index $index $inst
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

# Derive the outline from the partitions, columns, channels and strips
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_left $margin_left
set core_bottom $margin_bottom
set west_right [expr {$core_left + $west_width}]
set east_left [expr {$west_right + 5 * $channel_width + 4 * $partition_width}]
set core_right [expr {$east_left + $east_width}]
set partition_bottom [expr {$core_bottom + $south_strip}]
set partition_top [expr {$partition_bottom + $partition_height}]
set core_top [expr {$partition_top + $north_strip}]
set die_width [snap_up [expr {$core_right + $margin_right}] $outline_x_grid]
set die_height [snap_up [expr {$core_top + $margin_top}] $outline_y_grid]

# The outline was fixed at RTL freeze; a partition or column that grows it stops here
if {abs($die_width - [lindex $frozen_die 0]) > 1e-6 || abs($die_height - [lindex $frozen_die 1]) > 1e-6} {
  error [format "the outline comes to %.3f x %.3f um, not the frozen %.3f x %.3f um" \
           $die_width $die_height {*}$frozen_die]
}
puts [format "Outline: partitions %.3f x %.3f, die %.3f x %.3f" \
        $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the partitions in a row between the columns
set partition_x {}
dict for {index inst} [lsort -stride 2 -integer -index 0 $partition_by_index] {
  set x [snap_down [expr {$west_right + $channel_width + $index * ($partition_width + $channel_width)}] \
           $outline_x_grid]
  lappend partition_x $x
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $partition_bottom]
  $inst setPlacementStatus FIRM
  puts [format "Partition %s at %.3f %.3f" [$inst getName] $x $partition_bottom]
}

# Stack the SRAMs in the west column, their pin edges in line facing the column's logic
set draw_state [insts_of fakeram7_64x256]
set bin_banks [insts_of fakeram_256x64]
if {[llength $draw_state] != 1 || [llength $bin_banks] != 2} {
  error "expected one draw-state SRAM and two bin buffer banks"
}
set widest 0
foreach inst [concat $draw_state $bin_banks] {
  set widest [expr {max($widest, [microns [[$inst getMaster] getWidth]])}]
}
set stack_x [expr {$west_right - $widest}]
set stack_y [snap_up $core_bottom $macro_y_grid]
set stack_left $west_right
foreach inst [concat $draw_state $bin_banks] {
  place_sram $inst $stack_x $stack_y R0
  set stack_left [expr {min($stack_left, [microns [[$inst getBBox] xMin]])}]
  set stack_y [snap_up [expr {[microns [[$inst getBBox] yMax]] + [lindex $sram_halo 3] + \
                                [lindex $sram_halo 1]}] $macro_y_grid]
}
set stack_top [expr {$stack_y - [lindex $sram_halo 1]}]
set keepouts {}
foreach inst [concat $draw_state $bin_banks] {
  lappend keepouts [halo_box $inst $sram_halo]
}
set pin_keepout_left [expr {$stack_left - [lindex $sram_halo 0]}]

# Place the pins
source [file join $flow_dir riesa_tss pins.tcl]

# Offer rows in the columns and strips, not in the channels
set regions [dict create]
dict set regions west [list $core_left $core_bottom $west_right $core_top]
dict set regions east [list $east_left $core_bottom $core_right $core_top]
foreach x $partition_x index {0 1 2 3} {
  set right [expr {$x + $partition_width}]
  dict set regions north$index [list $x $partition_top $right $core_top]
  dict set regions south$index [list $x $core_bottom $right $partition_bottom]
}
build_rows [dict values $regions] $keepouts $min_row_width

# Place once to learn how much logic each region draws
global_placement -density [expr {$target_utilization + $place_density_margin}]
set logic [dict create]
dict for {name box} $regions {
  dict set logic $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  set area [master_area [expr {$twin eq "" ? $master : [$db findMaster $twin]}]]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      dict set logic $name [expr {[dict get $logic $name] + $area}]
      break
    }
  }
}

# Count a port buffer for each signal port in the region at its pin
set flavour [lindex [netlist_flavours $::env(NETLIST)] 0]
set port_buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_$flavour]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  set best 1e9
  dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    set distance [expr {hypot(max(0, $x1 - $x, $x - $x2), max(0, $y1 - $y, $y - $y2))}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  dict set logic $nearest [expr {[dict get $logic $nearest] + $port_buffer_area}]
}

# Count the spare clusters in their regions
set cluster_area [spare_cluster_area]
dict for {name count} [spare_region_counts] {
  if {![dict exists $logic $name]} {
    error "spare clusters in $name, which is no region of rows"
  }
  dict set logic $name [expr {[dict get $logic $name] + $count * $cluster_area}]
}
puts [format "Spare clusters: %d of %.2f um2" [spare_cluster_count] $cluster_area]

# Size each region's rows for the target utilization
proc need_of {area} {
  return [expr {$area * (1 + $::placement_growth) / $::target_utilization}]
}
set sized {}
foreach x $partition_x index {0 1 2 3} {
  set right [expr {$x + $partition_width}]
  set height [expr {max($min_band_height, \
    [snap_up [expr {[need_of [dict get $logic north$index]] / $partition_width}] $row_height])}]
  lappend sized [list $x [expr {$core_top - $height}] $right $core_top]
  puts [format "North band %d: %.1f um2 of logic, %.2f um of rows" $index [dict get $logic north$index] $height]
  set height [expr {max($min_band_height, \
    [snap_up [expr {[need_of [dict get $logic south$index]] / $partition_width}] $row_height])}]
  lappend sized [list $x $core_bottom $right [expr {$core_bottom + $height}]]
  puts [format "South band %d: %.1f um2 of logic, %.2f um of rows" $index [dict get $logic south$index] $height]
}
# Give the east column a band of rows against the east edge, centred on its pins
set core_height [expr {$core_top - $core_bottom}]
set need [need_of [dict get $logic east]]
set width [expr {min($east_width, max($min_row_width, \
  [snap_up [expr {$need / $core_height}] $site_width]))}]
set height [expr {min($core_height, max($min_band_height, [snap_up [expr {$need / $width}] $row_height]))}]
set pin_sum 0.0
set pin_count 0
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$bterm getSigType] eq "SIGNAL" && [microns [$box xMax]] > $core_right} {
    set pin_sum [expr {$pin_sum + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr pin_count
  }
}
set middle [expr {$pin_sum / $pin_count}]
set bottom [expr {max($core_bottom, min($core_top - $height, $middle - $height / 2))}]
set bottom [expr {$core_bottom + [snap_down [expr {$bottom - $core_bottom}] $row_height]}]
lappend sized [list [expr {$core_right - $width}] $bottom $core_right [expr {$bottom + $height}]]
puts [format "East column: %.1f um2 of logic, %.2f x %.2f um of rows" [dict get $logic east] $width $height]

# Fill the west column's logic strip first, then the room above the SRAM stack
set need [need_of [dict get $logic west]]
set strip_room [expr {$pin_keepout_left - $core_left}]
set width [expr {min($strip_room, [snap_up [expr {$need / $core_height}] $site_width])}]
lappend sized [list $core_left $core_bottom [expr {$core_left + $width}] $core_top]
set rest [expr {$need - $width * $core_height}]
if {$rest > 0} {
  set height [snap_up [expr {$rest / ($west_right - $core_left - $width)}] $row_height]
  lappend sized [list [expr {$core_left + $width}] $stack_top $west_right \
                      [expr {min($core_top, $stack_top + $height)}]]
}
puts [format "West column: %.1f um2 of logic, strip %.2f um wide" [dict get $logic west] $width]

# Remake the rows in the sized regions and start placement afresh
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
build_rows $sized $keepouts $min_row_width

# Insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

# Build the power grid, keeping a failed one for inspection
if {[catch {source [file join $flow_dir riesa_tss pdn.tcl]} message]} {
  save_stage 1_floorplan-failed
  error $message
}

puts [format "Rows %.1f um2, cells %.1f um2 before scan swap" [row_area] [cell_area]]
save_stage 1_floorplan
