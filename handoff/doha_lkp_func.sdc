# written by make handoff from constraints/doha_lkp_func.sdc
# doha_lkp functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Widen the SRAM macros to 10% each way, because their Liberty has one typical view for every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Test pins
if {!([info exists ::env(SCAN_PINS_FREE)] && $::env(SCAN_PINS_FREE))} {
  # Hold scan and test mode off in functional use. The layout flow sets SCAN_PINS_FREE=1 to leave them free, so that its repair also sees the shift paths.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports term_* -filter "direction == output"]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Input stream
set_input_delay {*}$core_outside -max 500 [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_* -filter "direction == output"]

# Output stream
set_input_delay {*}$core_outside -max 450 [get_ports m_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 450 [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_* -filter "direction == output"]

# Quotient-term port
set_input_delay {*}$core_outside -max 350 [get_ports term_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports term_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 350 [get_ports term_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports term_* -filter "direction == output"]

# APB
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_outside -max 4000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb_outside -min 0 [get_ports apb_* -filter "direction == output"]

# Scan chains
# Give chains 0 to 14 the input stream's 500 ps and chain 15 the APB figure. The scan pins have no functional budget, but they stay timed in this mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Static test pins
# Time test mode and scan enable from the core clock edge alone. They do not move in functional use, and a flow that leaves them free should build their trees without chasing paths that only shift mode has.
set_input_delay {*}$core_outside -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# Resets
# Bound rst_n and presetn to one core period, because they are asynchronous and enter only the reset synchronizers' first stages.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop hold on rst_n and presetn, because the synchronizers take them at any time.
set_false_path -hold -from [get_ports {rst_n presetn}]
# With the test pins free, leave out the path by which presetn reaches PREADY and PSLVERR in test mode, past its
# synchronizer. It exists only with test_mode at 1, where shift mode times it against pclk, and the core-period
# bounds on the reset pins and from clk to pclk would leave its 4 ns APB budget short.
if {[info exists ::env(SCAN_PINS_FREE)] && $::env(SCAN_PINS_FREE)} {
  set_false_path -from [get_ports {presetn test_mode}] -to [get_ports {apb_pready apb_pslverr}]
}

# Clock-domain crossings
# Bound clk to pclk to one core period, because every such path ends in a synchronizer or a word that a synchronized handshake qualifies.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from clk to pclk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk to clk to one core period, because every such path ends in a synchronizer or in setup that the core samples only after a synchronized start.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from pclk to clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
