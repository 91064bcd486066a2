# Top power grid

source [file join $flow_dir riesa_tss pdn_procs.tcl]

# Partitions on VDD_SHD, everything else on VDD_AON
set names {}
foreach inst $partitions {
  lappend names [regsub -all {[\[\].\\$()*+?^{}|]} [$inst getName] {\\&}]
}
add_global_connection -net VDD_SHD -inst_pattern "^([join $names |])$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -inst_pattern "^(?!([join $names |])$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SHD

# Mesh pitch and strap widths on M7 to M9. No signal routes above M7, so the
# M8 and M9 meshes take the widest strap that the kit allows (2.0 um) at the
# least pitch that keeps the 1.0 um spacing of wide metal with margin: each
# net then covers 31% of the layer, and the mesh's sheet resistance for one
# net is 0.40 ohm x 6.4 / 2.0 = 1.28 ohm a square in each direction (doc/plan.rst,
# Power grid and bumps).
set mesh_pitch 6.4
# Offsets of the first strap from the core's edge, {M8 M9}. M8's puts a whole
# VDD_AON strap in the north strip, which is 6.21 um tall: at 1.6 um its only
# VDD_AON strap was cut to 0.25 um at the core's top edge, and the strip's far
# end dropped 11 mV. (At 3.1 um the grid generator could not join the
# partitions' grids.)
set mesh_offsets {M8 4.6 M9 1.6}
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m7_pitch 10.8

# Rails, M5 to M7 straps and the M8 and M9 mesh on VDD_AON; the M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35 -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35 -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.7 -nets {VDD_AON VSS}
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [dict get $mesh_offsets $layer] -nets {VDD_AON VSS}
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# VDD_SHD and VSS over each partition, down to its M6 pins through M7. VSS
# keeps the core grid's pitch and continues its VSS straps. VDD_SHD takes
# every other one of the core grid's VDD_AON tracks, and leaves the rest free
# for VDD_AON, which crosses the partitions as a mesh of its own below. The
# halo covers half of each channel so that no core straps are left there.
set core_box [$block getCoreArea]
set vss_x [expr {[microns [$core_box xMin]] + [dict get $mesh_offsets M9] + $mesh_pitch / 2}]
set vss_y [expr {[microns [$core_box yMin]] + [dict get $mesh_offsets M8] + $mesh_pitch / 2}]
set halo [expr {$channel_width / 2}]
set shared_pitch [expr {2 * $mesh_pitch}]
foreach inst $partitions name $names {
  lassign [$inst getLocation] x y
  set offsets [dict create \
    M8 [expr {fmod(fmod($vss_y - [microns $y], $mesh_pitch) + $mesh_pitch, $mesh_pitch)}] \
    M9 [expr {fmod(fmod($vss_x - [microns $x], $mesh_pitch) + $mesh_pitch, $mesh_pitch)}]]
  # A first strap that would cross the partition's edge starts a pitch later
  dict for {layer offset} $offsets {
    if {$offset < $mesh_width} {
      dict set offsets $layer [expr {$offset + $mesh_pitch}]
    }
  }
  set grid "partition_[incr grid_index]"
  define_pdn_grid -name $grid -macro -instances [list "^$name$"] -voltage_domains CORE \
    -halo [list $halo 0 $halo 0]
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$m7_dense_pitch / 2 - $m7_width}] \
    -pitch $m7_dense_pitch -offset [expr {$m7_dense_pitch / 4}]
  dict for {layer offset} $offsets {
    add_pdn_stripe -grid $grid -layer $layer -width $mesh_width -spacing $mesh_spacing \
      -pitch $shared_pitch -offset $offset -starts_with GROUND
    add_pdn_stripe -grid $grid -layer $layer -width $mesh_width -pitch $shared_pitch \
      -offset [expr {$offset + $mesh_pitch}] -nets {VSS}
  }
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Join the SRAMs' M4 rails to the M5 straps above them
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# VDD_AON over the partitions, on the tracks that VDD_SHD leaves free: M8
# straps from the west column to the control column, and over each partition
# the two outermost free M9 tracks from the south strip to the north strip,
# joined at every crossing. They feed the strips and the control column from
# the west column's bumps, whose only other path is the strips' own few
# straps (doc/plan.rst, Power grid and bumps). VDD_AON has no pin inside a
# partition, so no via goes below M8. The other free M9 tracks take VDD_SHD,
# so that each VDD_SHD bump lands on two or three straps.
set wide_spacing 1.0
set partition_boxes {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend partition_boxes [list [expr {[microns [$box xMin]] - $halo}] [microns [$box yMin]] \
                             [expr {[microns [$box xMax]] + $halo}] [microns [$box yMax]]]
}
set row_box [list [lindex [lindex $partition_boxes 0] 0] [lindex [lindex $partition_boxes 0] 1] \
               [lindex [lindex $partition_boxes end] 2] [lindex [lindex $partition_boxes end] 3]]
add_straps_beside VDD_AON VDD_SHD M8 $row_box $mesh_pitch $mesh_width $wide_spacing
foreach box $partition_boxes {
  set tracks [free_tracks VDD_SHD M9 $box $mesh_pitch $mesh_width $wide_spacing]
  add_straps_on VDD_AON M9 $box [list [lindex $tracks 0] [lindex $tracks end]] $mesh_width
  add_straps_on VDD_SHD M9 $box [lrange $tracks 1 end-1] $mesh_width
}

# Where the grade asks for it, fill the mesh tracks over the partitions that
# the grid generator leaves empty: the partitions' grids draw VSS on every
# other one of its tracks only, so one track in four stays empty on M8 and on
# M9. M9's take VSS, which reaches a partition's middle from the bump rows
# at its edges; M8's take VDD_AON, which crosses the row from the west
# column's bumps to the strips and the control column.
if {$empty_tracks_filled} {
  foreach box $partition_boxes {
    add_straps_beside VSS VSS M9 $box $mesh_pitch $mesh_width $wide_spacing
  }
  add_straps_beside VDD_AON VSS M8 $row_box $mesh_pitch $mesh_width $wide_spacing
}

# Where the grade asks for it, carry the columns' M8 straps that fall in the
# strips across the partition row, on tracks that the partitions' grids
# leave free: the strips' east-west supply then has two straps where it had
# one, the south strip's VDD_AON and the north strip's VSS.
if {$strip_tracks_completed} {
  set core_y0 [microns [$core_box yMin]]
  set core_y1 [microns [$core_box yMax]]
  set row_y0 [lindex $row_box 1]
  set row_y1 [lindex $row_box 3]
  set strip_bands [list [list $core_y0 [expr {$row_y0 + $mesh_width}]] \
                        [list [expr {$row_y1 - $mesh_width}] $core_y1]]
  set strip_x0 [expr {[lindex $row_box 0] - $halo}]
  set strip_x1 [expr {[lindex $row_box 2] + $halo}]
  add_strip_straps M8 {VDD_AON VSS} $strip_x0 $strip_x1 $strip_bands $wide_spacing
}

# Join each net across the grids' edges and the channels, which pdngen leaves
# open because each grid ends at its own boundary and trims a strap to its
# last crossing: VDD_AON from the columns and strips into the partitions'
# mesh, VDD_SHD and VSS from partition to partition. A VDD_SHD strap ends up
# to a pitch of its own inside the partition's edge, so the widest gap is the
# channel and two such pitches.
foreach net {VSS VDD_SHD VDD_AON} {
  foreach layer {M8 M9} {
    bridge_straps $net $layer [expr {$channel_width + 2 * $shared_pitch}]
  }
}

# Where the settings ask for it (the compact derivative, whose partition row
# ends where the control column's VSS straps begin 0.884 um beyond the
# VDD_AON straps on the same M8 tracks), pull the straps drawn here back to
# the wide-metal spacing from other nets' strap ends
if {[info exists trim_strap_ends] && $trim_strap_ends} {
  trim_strap_ends VDD_AON M8 $wide_spacing
}

# Vias at every crossing of the straps drawn here, bridges included
add_crossing_vias VDD_AON M8 M9 $row_box
add_crossing_vias VDD_SHD M8 M9 $row_box
if {$empty_tracks_filled} {
  add_crossing_vias VSS M8 M9 $row_box
}
if {$strip_tracks_completed} {
  set die_box [list 0 0 [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]]
  foreach net {VDD_AON VSS} {
    add_crossing_vias $net M8 M9 $die_box
    add_crossing_vias $net M7 M8 $die_box
  }
}
add_supply_pins VDD_SHD $power_pin_layer
check_supply_nets {VDD_AON VDD_SHD VSS}
