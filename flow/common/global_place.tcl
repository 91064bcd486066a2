# Global placement and scan stitching

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common spares.tcl]
source [file join $flow_dir common report.tcl]
load_stage 2_scan_swap
set_dont_use $repair_dont_use
set density [expr {min(0.95, [cell_area] / [row_area] + $place_density_margin)}]

# Place once to learn where the scan cells sit
global_placement -density $density

# Fix the spare clusters in place, so that their flops join the chains
place_spare_cells

# Stitch the chains in placement order
stitch_scan_chains $scan_first_port $scan_chain_count

# Buffer the ports in the main flavour, then give scan enable its own tree
set flavour [lindex [database_flavours] 0]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$flavour
build_buffer_tree [port_load_net scan_en] $scan_enable_fanout BUFx4_ASAP7_75t_$flavour

# Place again with the chains, timing driven
global_placement -incremental -timing_driven -density $density
place_beside_loads $registers_at_loads
estimate_parasitics -placement
report_stage 3_global_place

save_stage 3_global_place
