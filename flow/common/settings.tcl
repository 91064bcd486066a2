# Settings common to both levels

# Rows and grids
set site_name     asap7sc7p5t
set site_width    0.054
set row_height    0.27
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set min_row_width 2.16

# Macros sit on whole sites, and at a height that puts their M4 pins on tracks
set macro_x_grid 0.108
set macro_y_grid 0.048

# Outlines are whole multiples of both the site and the M5 pitch
set outline_x_grid 0.432
set outline_y_grid 0.27

# Utilization target over the row area, and the top of the band that the
# floorplan check allows around it
set target_utilization 0.54
set utilization_ceiling 0.56

# Scan cells
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set lockup_masters {rise DLLx1 fall DHLx1}
set scan_out_master BUFx2

# Cells that repair may not use
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# Placement
set place_density_margin 0.04

# Spare cells of one cluster, placed after the first global placement: the
# logic by master and count, in the level's main flavour, a tie cell that
# holds every input low, and one scan flop of the level's register type
set spare_logic {NAND2x1 2 NOR2x1 1 AOI21x1 1 OAI21x1 1 XOR2xp5 1 INVx1 1 BUFx2 1}
set spare_tie   TIELOx1

# Synchronizer stages by register name, with their order along a chain
set sync_stage_patterns {
  first_stage                              0
  second_stage                             1
  {sync_stages\W*(?:reg\W*)?0(?!\d)}       0
  {sync_stages\W*(?:reg\W*)?1(?!\d)}       1
  logic_stage                              2
}

# Timing corners of the layout and the kit corner of each
set corner_tags     {slow SS fast FF typical TT}
set timing_corners  {slow fast}

# Clock tree: strong LVT buffers, with wires estimated on M5, where the
# trunks run. With BUFx4 in the list the top's registers arrived at 660 ps
# at the slow corner, against 510 ps without.
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer  M5
set clock_delay_cell  BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_candidates 20
set clock_balance_tolerance 10

# Hold buffers, which the bar on weak cells would take away; each gives
# several times the delay of a BUFx2 in less area
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Hold repair after the tree mends only real misses, since the clock wires'
# estimates before global routing are some 10 ps off. Each level sets its
# own setup and hold margins.
set cts_hold_margin 0
set cts_repair_hold 1

# Routing starts only from a global route without overflow and with timing
# within these misses, in ps
set route_setup_limit -15
set route_hold_limit  -5

# Fill: decap first, then filler cells; only filler cells once routed
set fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set routed_fill_masters {FILLER FILLERxp5}
