# Top port budgets, 1 GHz grade, functional modes

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Set one interface's budget on clock words, inputs and outputs alike
proc budget {clock_words max_delay names} {
    set inputs [get_ports -quiet -filter "direction == input" $names]
    set outputs [get_ports -quiet -filter "direction == output" $names]
    if {[llength $inputs]} {
        set_input_delay {*}$clock_words -max $max_delay $inputs
        set_input_delay {*}$clock_words -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock_words -max $max_delay $outputs
        set_output_delay {*}$clock_words -min 0 $outputs
    }
}

# Commit ports and tile handshake, north
budget $core 650 {commit*}

# Shader ports, south
budget $core 500 {shader*}

# Rasterizer commands and quads, west
budget $core 450 {rast_*}

# Bin stream, west
budget $core 400 {bin_*}

# Register port, east
budget $control 1000 {axi_*}

# Scan ports, east
budget $core 500 {scan_in[*] scan_out[*]}

# Bound the asynchronous pins to their synchronizers' first stage. Each of
# rst_n, ctl_rst_n and shd_power_good may change at any time and enters a
# two-flop synchronizer on its own clock, so the path keeps a bound of one
# cycle of that clock and loses its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n shd_power_good}]
set_max_delay 2000 -ignore_clock_latency -from [get_ports ctl_rst_n]
# Drop hold on the same asynchronous pins
set_false_path -hold -from [get_ports {rst_n ctl_rst_n shd_power_good}]
