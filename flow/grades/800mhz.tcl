# 800 MHz grade settings

# Synthesis flavours: every flavour is open to the logic and the registers,
# and SLVT is priced well above its area, which holds it near 2% of the cells
set synth_barred_logic_flavours {}
set synth_register_flavour      {}
set synth_leak_price            0.3

# Hold repair may pad every net, and every input takes the level's own margin
set hold_free_ports    {}
set hold_free_pin      {}
set input_hold_margins {}

# Repair holds slew and load to the kit's limits
set repair_slew_margin 0

# Registers that placement leaves where it puts them
set registers_at_loads {}

# Nets that the test pins hold constant keep the slew that repair gave them
set repair_test_nets 0
