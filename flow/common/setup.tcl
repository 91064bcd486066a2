# Layout session setup

set level        $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set place_dir    $::env(PLACE_DIR)
set layout_dir   [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $place_dir}]
set report_dir   [file join $layout_dir reports]
set constraint_dir [file dirname $::env(SDC)]
file mkdir $report_dir

# Pin the thread count so that runs repeat
set_thread_count $::env(PNR_THREADS)

source [file join $flow_dir common procs.tcl]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir $level settings.tcl]
source $::env(GRADE_SETTINGS)

# Load the router's own additions, where the tools provide them
proc hook {name args} {
  if {[info commands ::hook_$name] eq ""} {
    return {}
  }
  return [::hook_$name {*}$args]
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Read the kit's views and the synthesized netlist
proc load_netlist {} {
  set flavours [netlist_flavours $::env(NETLIST)]
  puts "Cell flavours in the netlist: $flavours"
  read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
  foreach lef [cell_lefs $flavours] {
    read_lef $lef
  }
  foreach macro $::sram_masters {
    read_lef [file join $::platform_dir lef $macro.lef]
  }
  if {$::level eq "riesa_tss"} {
    read_lef $::env(PARTITION_LEF)
  }
  read_slow_libraries $flavours
  read_verilog $::env(NETLIST)
  link_design $::level
  read_sdc $::env(SDC)
  source [file join $::platform_dir setRC.tcl]
}
