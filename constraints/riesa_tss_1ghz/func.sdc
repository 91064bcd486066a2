# Top, 1 GHz grade, functional mode with every rail on

# Core and control clocks. The control clock is the core clock divided by
# two outside the block and edge-aligned with it, so both are timed together.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ctl_clk -period 2000 [get_ports ctl_clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks ctl_clk]
set_clock_uncertainty -setup 75 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 75 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# Hold the test pins off, since the functional modes have no scan shift and no forced clamps
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode off with scan_en
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. riesa_tss boundary.tcl]
source [file join [file dirname [info script]] ports.tcl]
