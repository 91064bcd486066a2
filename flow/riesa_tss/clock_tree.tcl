# Top clock balancing

# Delay each partition's clock pin so that its registers, by the insertion
# delay of its timing view, come the set lag after the top registers' mean.
# The lag is judged at the fast corner, where the commit ready pins' hold
# binds, since that path may carry no hold cell.
set fast_scene [lsearch -inline -glob [scene_names] "[lindex $modes 0]_fast"]
balance_blocks clk $fast_scene [file join $::env(PARTITION_VIEWS) ${partition_master}_fast.lib] \
  $partition_clock_lag $partition_lag_window

# Delay the control clock's tree to the mean arrival of the core clock, so
# that the paths between the two edge-aligned domains see no tree skew
set scene [lindex [scene_names] 0]
balance_clock ctl_clk clk $scene
