# clocks
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# functional mode keeps every flop on its data input
set_case_analysis 0 [get_ports scan_en]
# test_mode holds the clock gates' test pin low
set_case_analysis 0 [get_ports test_mode]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl

# frame distributor
set core_clock [at_mean_arrival clk]
set frame_inputs [get_ports {in_valid in_sof in_frame* in_data*}]
set_input_delay {*}$core_clock -max 445 $frame_inputs
set_input_delay {*}$core_clock -min 0 $frame_inputs
set_output_delay {*}$core_clock -max 445 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# sub-DAC serializer
set dac_outputs [get_ports {out_even_valid out_odd_valid out_even_data* out_odd_data*}]
set_output_delay {*}$core_clock -max 355 $dac_outputs
set_output_delay {*}$core_clock -min 0 $dac_outputs

# core scan ports, beside the data ports of their edge
set core_test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_clock -max 445 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 355 [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out*}]

# APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# APB scan chain
set_input_delay {*}$apb_clock -max 445 [get_ports scan_apb_in]
set_input_delay {*}$apb_clock -min 0 [get_ports scan_apb_in]
set_output_delay {*}$apb_clock -max 355 [get_ports scan_apb_out]
set_output_delay {*}$apb_clock -min 0 [get_ports scan_apb_out]

# The resets assert asynchronously and release through their own two-flop synchronisers, so only the bound to
# those flops matters. One core period keeps the release inside one synchroniser cycle, and hold has no meaning.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB bridge hands requests and acknowledges over through two-flop synchronisers, and the held request and
# response words are sampled only after the handshake has passed them. One core period bounds every path
# between the clocks, which keeps the held words settled two synchroniser cycles ahead of their use.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the acknowledge and the held response words back to the APB side take the same bound
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clocks are unrelated, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists from the core clock to pclk either
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
