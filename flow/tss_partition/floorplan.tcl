# Partition floorplan

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common spares.tcl]
load_netlist
set block [ord::get_db_block]

# Find the SRAMs
set staging [insts_of fakeram7_64x256]
set descriptor [insts_of fakeram7_128x64]
if {[llength $staging] != 2 || [llength $descriptor] != 1} {
  error "expected two staging SRAMs and one descriptor SRAM"
}
set staging_master [[lindex $staging 0] getMaster]
set staging_width [microns [$staging_master getWidth]]
set staging_height [microns [$staging_master getHeight]]
set descriptor_master [[lindex $descriptor 0] getMaster]
set descriptor_width [microns [$descriptor_master getWidth]]
set descriptor_height [microns [$descriptor_master getHeight]]

# Size the rows for the target utilization after scan swap, spares and growth
set spare_area [expr {[spare_cluster_count] * [spare_cluster_area]}]
set logic_area [expr {[cell_area] + [scan_swap_growth] + $spare_area}]
set row_need [expr {$logic_area * (1 + $placement_growth) / $target_utilization}]
lassign $core_margin margin_bottom margin_top margin_left margin_right

# Keep-out area of the SRAMs, with the staging pair against the east core edge
lassign $staging_halo left bottom right top
set staging_keepout [expr {($staging_width + $left) * \
                           (2 * $staging_height + $staging_gap + $bottom + $top)}]
lassign $descriptor_halo left bottom right top
set descriptor_keepout [expr {($descriptor_width + $left) * ($descriptor_height + $top)}]

# A settings file that fixes the height (the compact derivative's) derives
# the width from the rows and keep-outs at that height; otherwise the width
# is fixed and the height derived below. The derived width rounds up to the
# outline grid, or down where rounding up would pass the outline's area
# limit; the ceiling check below then holds the rows that this leaves.
if {[info exists fixed_die_height]} {
  set core_height [expr {$fixed_die_height - $margin_bottom - $margin_top}]
  set derived_width [expr {($row_need + $staging_keepout + $descriptor_keepout) / $core_height + \
                           $margin_left + $margin_right}]
  set die_width [snap_up $derived_width $outline_x_grid]
  if {$die_width * $fixed_die_height > $die_area_limit} {
    set die_width [snap_down [expr {$die_area_limit / $fixed_die_height}] $outline_x_grid]
  }
  puts [format "Outline: width %.3f um derived at the fixed height %.3f um, %.3f um taken, %.1f um2 of die (limit %.0f um2)" \
          $derived_width $fixed_die_height $die_width [expr {$die_width * $fixed_die_height}] $die_area_limit]
}
set core_width [expr {$die_width - $margin_left - $margin_right}]

# Size the commit queue rows between the staging SRAMs and the north edge
set commit_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match commit_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    incr commit_outputs
  }
}
set flavour [lindex [netlist_flavours $::env(NETLIST)] 0]
set queue_cell_area [expr {[master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]] + \
                           [master_area [[ord::get_db] findMaster AO22x1_ASAP7_75t_$flavour]]}]
set queue_area [expr {2 * $commit_outputs * $queue_cell_area + [spare_cluster_area]}]
set queue_height [snap_up [expr {$queue_area / $target_utilization / $core_width}] $row_height]

set core_height [snap_up [expr {($row_need + $staging_keepout + $descriptor_keepout) / $core_width}] \
                   $row_height]
set stack_height [expr {2 * $staging_height + $staging_gap + [lindex $staging_halo 1] + \
                        [lindex $staging_halo 3] + $queue_height + $descriptor_height + \
                        [lindex $descriptor_halo 3]}]
if {$core_height < $stack_height} {
  puts "Warning: the SRAM stack sets the core height, so utilization falls below target"
  set core_height [snap_up $stack_height $row_height]
}
set die_height [snap_up [expr {$core_height + $margin_bottom + $margin_top}] $outline_y_grid]

# The outline was fixed at RTL freeze, or at the compact's height. A netlist
# that would fill the outline's rows beyond the top of the utilization band
# stops here.
if {[info exists fixed_die_height]} {
  set frozen_die_height $fixed_die_height
}
set ceiling_height [expr {($logic_area * (1 + $placement_growth) / $utilization_ceiling + \
                           $staging_keepout + $descriptor_keepout) / $core_width + $margin_bottom + $margin_top}]
if {$ceiling_height > $frozen_die_height} {
  error [format "the netlist needs a die %.3f um tall at %.0f%%, over the frozen %.3f um" \
           $ceiling_height [expr {100 * $utilization_ceiling}] $frozen_die_height]
}
puts [format "Outline: %.3f um derived, %.3f um frozen" $die_height $frozen_die_height]
set die_height $frozen_die_height
puts [format "Outline: logic %.1f um2 with %.1f um2 of spares, rows needed %.1f um2, SRAM keep-outs %.1f um2, die %.3f x %.3f" \
        $logic_area $spare_area $row_need [expr {$staging_keepout + $descriptor_keepout}] $die_width $die_height]
puts [format "Commit queue: %d outputs, %.1f um2, %.2f um of rows" $commit_outputs $queue_area $queue_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
                   [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set core_left $margin_left
set core_right [expr {$die_width - $margin_right}]
set core_bottom $margin_bottom
set core_top [expr {$die_height - $margin_top}]

# Place the staging SRAMs stacked at the north-east, pins facing the logic
set staging_top [expr {$core_top - $queue_height - [lindex $staging_halo 3]}]
set staging_x [expr {$core_right - $staging_width}]
set staging_y $staging_top
foreach inst $staging {
  set staging_y [expr {$staging_y - $staging_height}]
  place_sram $inst $staging_x $staging_y R0
  set staging_y [expr {$staging_y - $staging_gap}]
}

# Place the descriptor SRAM at the south-east, near the quad input and the request register
place_sram [lindex $descriptor 0] [expr {$core_right - $descriptor_width}] \
  [snap_up $core_bottom $macro_y_grid] R0

# Make rows outside the keep-outs
set keepouts {}
foreach inst $staging {
  lappend keepouts [halo_box $inst $staging_halo]
}
lappend keepouts [halo_box [lindex $descriptor 0] $descriptor_halo]
set upper [halo_box [lindex $staging 0] $staging_halo]
set lower [halo_box [lindex $staging 1] $staging_halo]
lappend keepouts [list [lindex $lower 0] [lindex $lower 3] [lindex $upper 2] [lindex $upper 1]]
build_rows [list [list $core_left $core_bottom $core_right $core_top]] $keepouts $min_row_width

# Place the pins
source [file join $flow_dir tss_partition pins.tcl]

# Insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

# Build the power grid, keeping a failed one for inspection
if {[catch {source [file join $flow_dir tss_partition pdn.tcl]} message]} {
  save_stage 1_floorplan-failed
  error $message
}

puts [format "Rows %.1f um2, cells %.1f um2 before scan swap" [row_area] [cell_area]]
save_stage 1_floorplan
