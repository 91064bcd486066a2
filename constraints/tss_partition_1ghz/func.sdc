# Partition, 1 GHz grade, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test pins off, since the functional mode has no scan shift and no forced clamps
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode off with scan_en
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. tss_partition boundary.tcl]

# Port budgets
#
# The top's budgets are shares of the 1000 ps cycle at its own ports, and
# 650 ps on the commit ports. The allowances between the top's ports and the
# partition's pins are those of the 800 MHz grade (70 ps in, 60 ps out).
#
#   commit_ready          755 ps: the top's commit budget of 650 ps, then its
#                         input buffer, the clamp and the wire, with no hold
#                         cell on the net. At the grade's first global route
#                         the top's ready reached the pin 64 ps after the
#                         budget, and the top read 40 ps more against the
#                         partition's view than the partition read alone (the
#                         derate on the top's 615 ps tree): 744 ps, and 11 ps
#                         of margin on that
#   commit data, valid    650 + 60 = 710 ps
#   shader inputs         500 + 70 = 570 ps (shader budget 50%)
#   shader outputs        500 + 60 = 560 ps
#   quad input            400 ps: the relay register below the partition,
#                         clock to output and strip wiring, 40%
#   quad_ready            500 ps: clamp and the south strip to the relay
#                         register's hold and the distributor, 50%
#   idle, error           500 ps: clamp and the north strip to the control
#                         column, 50%
#   rst_n                 120 ps: the clamp-enable register in the strip
#                         below, clock to output (60 ps) and its wire
#   scan_in, scan_out     500 ps, 50%, as in shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Commit port
set_input_delay {*}$core -max 755 [get_ports commit_ready]
set_input_delay {*}$core -min 0 [get_ports commit_ready]
set commit_outputs [get_ports {commit_valid commit_data[*] commit_byte_en[*] commit_row[*] commit_tile}]
set_output_delay {*}$core -max 710 $commit_outputs
set_output_delay {*}$core -min 0 $commit_outputs

# Shader request and response
set shader_inputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$core -max 570 $shader_inputs
set_input_delay {*}$core -min 0 $shader_inputs
set shader_outputs [get_ports {req_valid req_data[*] rsp_ready}]
set_output_delay {*}$core -max 560 $shader_outputs
set_output_delay {*}$core -min 0 $shader_outputs

# Quad input from the relay register
set quad_inputs [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core -max 400 $quad_inputs
set_input_delay {*}$core -min 0 $quad_inputs
set_output_delay {*}$core -max 500 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# Status
set_output_delay {*}$core -max 500 [get_ports {idle error}]
set_output_delay {*}$core -min 0 [get_ports {idle error}]

# Run-state reset
set_input_delay {*}$core -max 120 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
