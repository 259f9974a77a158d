# ----------------------------------------------------------------------------
# alvinella_lnc.limits.toml
# Sign-off limits taken from the specification
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 50,000 placed cells, since synthesis settings alone move
# the count by half. The tap count sets the planned size.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64  = 3.0

# ---------------------------------------------------------------- clocks
# clk_cfg is clk_core divided by 2 at the chip PLL, and fclk_a and fclk_b are
# forwarded by the ADCs at the core frequency.

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["clk_core", "fclk_a", "fclk_b"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- ports
# The west ADC lanes are center-aligned SDR, with data valid 190 ps either
# side of the forwarded clock's rising edge at the pins.

[[timing.port]]
name     = ["adc_a_*", "adc_b_*"]
modes    = ["func", "shift"]
input_ns = [0.19, 0.69889]
against  = "pin"

# The east port has 65% of the core period each way, counted from the clock
# pin, so insertion at the port registers is inside the block's share.

[[timing.port]]
name       = ["east_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
against    = "pin"
load_ff    = 10.0

# The north AXI4-Lite port has 45% of the clk_cfg period each way.

[[timing.port]]
name       = ["s_axi_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# resets and scan ports

[[timing.port]]
name      = ["rst_*"]
modes     = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------- throughput
# Two samples per photodiode per core cycle in, one complex sample out.

[[goal]]
figure = "bench_in_samples_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_out_samples_per_cycle"
min    = 1.0

# ---------------------------------------------------------------- outline
# Fixed at RTL freeze: a 3:2 core at 53% utilization of the frozen netlist,
# die 223.884 x 150.93 um.

[[goal]]
figure = "die_area_um2"
max    = 33791.0
