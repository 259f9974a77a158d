# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# Every clock shifts at 100 MHz from the tester. The crossings keep their
# functional bound below, since their paths are the same wires.

set shift_period 10000
set core_period  888.9

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]
create_clock -name fclk_a   -period $shift_period [get_ports fclk_a]
create_clock -name fclk_b   -period $shift_period [get_ports fclk_b]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
# The coefficient and snapshot macros have only a typical view, so they take
# 10% in place of the 5% on-chip variation.

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Drivers and loads
# ============================================================================
# The east outputs drive the first repeater of the 1 mm route to the
# neighbor.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set east_outputs [get_ports {east_iq[*] east_iq_valid}]
set axi_outputs  [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                             s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

set_load 10 $east_outputs
set_load 5  $axi_outputs
set_load 5  [get_ports {scan_out[*]}]

# ============================================================================
# West lanes (fclk_a, fclk_b)
# ============================================================================
# The functional window at the pins is kept, so the capture column is
# checked in this mode too.

set lane_hold  190
set lane_setup [expr {$core_period - $lane_hold}]

set_input_delay -clock fclk_a -min $lane_hold  [get_ports {adc_a_data[*] adc_a_frame}]
set_input_delay -clock fclk_a -max $lane_setup [get_ports {adc_a_data[*] adc_a_frame}]
set_input_delay -clock fclk_b -min $lane_hold  [get_ports {adc_b_data[*] adc_b_frame}]
set_input_delay -clock fclk_b -max $lane_setup [get_ports {adc_b_data[*] adc_b_frame}]

# ============================================================================
# East port (clk_core)
# ============================================================================
# 65% of the shift period each way, counted from the clock pin

set east_delay [expr {0.65 * $shift_period}]

set_input_delay  -clock clk_core -min 0           [get_ports {east_frame_strobe east_lms_freeze}]
set_input_delay  -clock clk_core -max $east_delay [get_ports {east_frame_strobe east_lms_freeze}]
set_output_delay -clock clk_core -min 0           $east_outputs
set_output_delay -clock clk_core -max $east_delay $east_outputs

# ============================================================================
# North AXI4-Lite (clk_cfg)
# ============================================================================

set axi_delay  [expr {0.45 * $shift_period}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]

set outside [at_mean_arrival clk_cfg]
set_input_delay  {*}$outside -min 0          $axi_inputs
set_input_delay  {*}$outside -max $axi_delay $axi_inputs
set_output_delay {*}$outside -min 0          $axi_outputs
set_output_delay {*}$outside -max $axi_delay $axi_outputs

# ============================================================================
# Resets
# ============================================================================
# Each reset is synchronous to its own clock at the port, half a period.

foreach {port clock} {
  rst_core_n    clk_core
  rst_cfg_n     clk_cfg
  rst_fclk_a_n  fclk_a
  rst_fclk_b_n  fclk_b
} {
  set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0     [get_ports $port]
  set_input_delay {*}$outside -max $half [get_ports $port]
}

# ============================================================================
# Scan ports
# ============================================================================
# The enable reaches flops and clock gates of all four clocks, so it is timed
# against each of them. Each chain stays in one clock domain, numbered from
# scan_in[0] in this order.

foreach clock {clk_core clk_cfg fclk_a fclk_b} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -add_delay -min 0                              [get_ports scan_en]
  set_input_delay {*}$outside -add_delay -max [expr {0.5 * $shift_period}] [get_ports scan_en]
}

foreach {clock chains} {
  clk_core  {0 1 2 3 4 5 6 7 8 9 10 11}
  clk_cfg   {12 13}
  fclk_a    {14}
  fclk_b    {15}
} {
  set scan_inputs  {}
  set scan_outputs {}
  foreach chain $chains {
    lappend scan_inputs  "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -min 0     [get_ports $scan_inputs]
  set_input_delay  {*}$outside -max $half [get_ports $scan_inputs]
  set_output_delay {*}$outside -min 0     [get_ports $scan_outputs]
  set_output_delay {*}$outside -max $half [get_ports $scan_outputs]
}

# ============================================================================
# Lane crossings
# ============================================================================
# Every crossing between a forwarded clock and clk_core is bounded to one
# core period without clock latency, and has no hold check since the clocks
# have no fixed phase. A synchronizer's first stage takes nothing but the
# foreign signal at D, so its paths are named by the launching clock and end
# at D, which holds where synthesis merges a Gray bit with its binary twin.
# Bounds that end on whole cells also took in scan_en at the SE pins in
# shift mode, since scan_en is timed from clk_core (run R09, -6.62 ns).

foreach {lane clock} {a fclk_a b fclk_b} {
  set capture u_lane_capture_$lane
  set align   u_lane_align

  # Gray write pointer into its clk_core synchronizer
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $clock] -to [get_pins $align/pointer_sync_$lane/stage1*/D]
  set_false_path -hold -from [get_clocks $clock] -to [get_pins $align/pointer_sync_$lane/stage1*/D]

  # Reset port level, write side idle flag and overflow flag into clk_core
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $clock] -to [get_pins $align/flag_sync_$lane/stage1*/D]
  set_false_path -hold -from [get_clocks $clock] -to [get_pins $align/flag_sync_$lane/stage1*/D]

  # The reset port's shift input delay of half a period counts into that
  # bound, so the port's own bound is longer by the same half period.
  set reset_bound [expr {0.5 * $shift_period + $core_period}]
  set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_fclk_${lane}_n] -to [get_pins $align/flag_sync_$lane/stage1*/D]

  # FIFO words, read under the synchronized write pointer
  set_max_delay -ignore_clock_latency $core_period -from [get_cells $capture/storage*] -to [get_clocks clk_core]
  set_false_path -hold -from [get_cells $capture/storage*] -to [get_clocks clk_core]

  # Gray read pointer back into the forwarded clock
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_pins $capture/read_pointer_sync/stage1*/D]
  set_false_path -hold -from [get_clocks clk_core] -to [get_pins $capture/read_pointer_sync/stage1*/D]

  # Core reset state into the write side
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_pins $capture/core_reset_sync/stage1*/D]
  set_false_path -hold -from [get_clocks clk_core] -to [get_pins $capture/core_reset_sync/stage1*/D]
}
