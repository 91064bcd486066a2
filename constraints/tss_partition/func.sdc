# Partition, functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test pins off, since the functional mode has no scan shift and no forced clamps
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode off with scan_en
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.tcl]

# Port budgets
#
# The top's budgets are shares of the 1250 ps cycle at its own ports. A
# partition input then arrives later by the BUFx2 that drives the port, the
# top's input buffer, the clamp that gates handshake inputs and the wire to
# the partition's edge (70 ps). A partition output must leave earlier by the
# wire, the isolation clamp and the top's output buffer (60 ps).
#
#   commit_ready          950 ps: the top's commit budget of 812 ps, then its
#                         input buffer, the clamp, a hold buffer and the wire
#                         reached the partition's pin 908 ps after the mean
#                         clock in flat timing at the first full pass; 950 ps
#                         leaves 42 ps of margin over that arrival
#   commit data, valid    812 + 60 = 872 ps
#   shader inputs         625 + 70 = 695 ps (shader budget 50%)
#   shader outputs        625 + 60 = 685 ps
#   quad input            500 ps: the relay register below the partition,
#                         clock to output and strip wiring, 40%
#   quad_ready            625 ps: clamp and the south strip to the relay
#                         register's hold and the distributor, 50%
#   idle, error           625 ps: clamp and the north strip to the control
#                         column, 50%
#   rst_n                 120 ps: the clamp-enable register in the strip
#                         below, clock to output (60 ps) and its wire
#   scan_in, scan_out     625 ps, 50%, as in shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Commit port
set_input_delay {*}$core -max 950 [get_ports commit_ready]
set_input_delay {*}$core -min 0 [get_ports commit_ready]
set commit_outputs [get_ports {commit_valid commit_data[*] commit_byte_en[*] commit_row[*] commit_tile}]
set_output_delay {*}$core -max 872 $commit_outputs
set_output_delay {*}$core -min 0 $commit_outputs

# Shader request and response
set shader_inputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$core -max 695 $shader_inputs
set_input_delay {*}$core -min 0 $shader_inputs
set shader_outputs [get_ports {req_valid req_data[*] rsp_ready}]
set_output_delay {*}$core -max 685 $shader_outputs
set_output_delay {*}$core -min 0 $shader_outputs

# Quad input from the relay register
set quad_inputs [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core -max 500 $quad_inputs
set_input_delay {*}$core -min 0 $quad_inputs
set_output_delay {*}$core -max 625 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# Status
set_output_delay {*}$core -max 625 [get_ports {idle error}]
set_output_delay {*}$core -min 0 [get_ports {idle error}]

# Run-state reset
set_input_delay {*}$core -max 120 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$core -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
