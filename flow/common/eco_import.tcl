# Routed DEF of a metal-only change, as a database

source [file join $::env(FLOW_DIR) common setup.tcl]
set eco_dir $::env(ECO_DIR)

# Read the routed DEF into a database of its own
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef [cell_lefs {R L SL}] {
  read_lef $lef
}
foreach macro $sram_masters {
  read_lef [file join $platform_dir lef $macro.lef]
}
if {$level eq "riesa_tss"} {
  read_lef $::env(PARTITION_LEF)
}
read_def [file join $eco_dir 2_route.def]
write_db [file join $eco_dir 2_route.odb]
