# written by make handoff from constraints/doha_lkp_shift.sdc
# doha_lkp scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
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
# Hold the block in shift: the reset synchronizers are bypassed, every clock gate is open and the flip-flops load from their scan inputs.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Core pins and scan chains 0 to 14
set core_inputs [get_ports {s_axis_* m_axis_* term_*} -filter "direction == input"]
set core_outputs [get_ports {s_axis_* m_axis_* term_*} -filter "direction == output"]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# APB pins and scan chain 15
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_outside -max 4000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb_outside -min 0 [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Resets and test inputs
# In test mode rst_n and presetn bypass their synchronizers and act on registers of both clocks, so the tester drives them like any other pin.
set_input_delay {*}$core_outside -max 4000 [get_ports {rst_n presetn test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n presetn test_mode scan_en}]
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports {rst_n presetn test_mode scan_en}]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports {rst_n presetn test_mode scan_en}]

# Clock-domain crossings
# Bound clk registers to pclk to one core period, as in functional mode, because no chain crosses a domain and every functional crossing ends in a synchronizer or a qualified word.
# Start from registers only, because the tester drives rst_n and presetn against both clocks at 4 ns of 10 ns.
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# Drop hold from clk to pclk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk registers to clk to one core period, for the same reasons.
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# Drop hold from pclk to clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
