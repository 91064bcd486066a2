# Synthesis of one level

# Arguments: top module, output folder, file list, SDC, threads, then lists
# of the reset pins, the hardened blocks and those blocks' slow Liberty, and
# the speed grade's settings file
lassign $argv top out_dir file_list sdc threads resets boxes box_libs grade_settings
set_thread_count $threads
source $grade_settings
file mkdir $out_dir

# Read the slow corner in all three threshold flavours
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Read the SRAMs last, since the first library sets the units (ps, fF)
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
    read_liberty $kit/$macro.lib
}
foreach lib $box_libs {
    read_liberty $lib
}

# Bar every flop but DFFHQN, which the scan swap replaces by SDFH of the
# same size. DFFHQx4 has no scan twin, and the falling-edge, set-reset and
# scan flops and the latches have no place in the RTL. The weak cells are
# barred as in the platform's own list.
set_dont_use {DFFHQx4* DFFL* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Bar the grade's barred logic flavours, and every register flavour but its own
foreach flavour $synth_barred_logic_flavours {
    set_dont_use *_ASAP7_75t_$flavour
}
if {$synth_register_flavour ne ""} {
    foreach flavour {R L SL} {
        if {$flavour eq $synth_register_flavour} {
            unset_dont_use DFFHQN*_ASAP7_75t_$flavour
        } else {
            set_dont_use DFFHQN*_ASAP7_75t_$flavour
        }
    }
}

# Keep every register of the RTL by name, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the reset pins, which hold the registers for their first cycles
set_reset_inputs $resets

# Price SLVT by the grade's figure, to hold it under a quarter of the cells,
# and lengthen paths by 5% more than the SDC's derate, as room for layout
set_layout_estimate -figures [list leak_price $synth_leak_price derate 0.05]

# Keep the modules, so that cell names carry them in the flat netlist
set_keep_hierarchy -all -across

# Read the RTL, the hardened blocks as boxes
set files [split [string trim [read [open $file_list]]] "\n"]
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Count port delays from the registers' clock edge, as sign-off counts its
# budgets from the mean clock arrival at the registers. Left to itself,
# synthesis counts them from the clock's source, which takes the tree's
# depth off every output and gives it to every input.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

# Report cells, paths and registers
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v

# Count the threshold flavours
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set summary [format "flavours: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_share]
puts $summary
set channel [open $out_dir/flavours.txt w]
puts $channel $summary
close $channel

# Fail above the SLVT limit of 25% of cells
if {$slvt_share > 25.0} {
    puts "Error: SLVT is $slvt_share% of the cells, over the limit of 25%"
    exit 1
}
