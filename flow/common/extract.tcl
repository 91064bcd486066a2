# Extraction of a routed level, run by the open timing tool on a DEF that the
# layout session writes (report.tcl, extract_wires). The router's own
# extraction gave the partition's nets 12 to 15% more capacitance and 2%
# less resistance than sign-off's, and its hold 0.5 ps kinder at the median
# and up to 8 ps kinder at the input ports (runs/hold_correlation.rst).
# Here the rules are the kit's one set, which serves every corner, and each
# cut layer has the platform's resistance a cut, which the technology LEF
# leaves out.

source [file join $::env(FLOW_DIR) common setup.tcl]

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
read_def $::env(EXTRACT_DEF)

# Cut resistances from the platform's wire settings, in kilohms there
set tech [ord::get_db_tech]
set cuts 0
set handle [open [file join $platform_dir setRC.tcl]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no cut layer $name in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "Cut layer %s: %.1f ohm a cut" $name [expr {$kilohms * 1000.0}]]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "the platform's wire settings give no cut resistance"
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"
