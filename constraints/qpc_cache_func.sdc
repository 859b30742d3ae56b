# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# csr_clk is clk divided by two outside the block with rising edges aligned. The two clocks
# stay related, so every crossing between them is timed as a synchronous path.
create_clock -name csr_clk -period 2000 -waveform {0 1000} [get_ports csr_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk csr_clk}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set csr_reference [at_mean_arrival csr_clk]

# SCHEDULER
set scheduler_inputs [get_ports sch_* -filter "direction == input"]
set scheduler_outputs [get_ports sch_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 400 $scheduler_inputs
set_input_delay {*}$core_reference -min 0 $scheduler_inputs
set_output_delay {*}$core_reference -max 400 $scheduler_outputs
set_output_delay {*}$core_reference -min 0 $scheduler_outputs

# AGENT
set agent_inputs [get_ports agt_* -filter "direction == input"]
set agent_outputs [get_ports agt_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 350 $agent_inputs
set_input_delay {*}$core_reference -min 0 $agent_inputs
set_output_delay {*}$core_reference -max 350 $agent_outputs
set_output_delay {*}$core_reference -min 0 $agent_outputs

# AXI4-LITE
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$csr_reference -max 1000 $axi_inputs
set_input_delay {*}$csr_reference -min 0 $axi_inputs
set_output_delay {*}$csr_reference -max 1000 $axi_outputs
set_output_delay {*}$csr_reference -min 0 $axi_outputs

# TEST
# scan_en and the scan inputs run straight into the chains, so the outside gets 100 ps.
set test_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max 100 $test_ports
set_input_delay {*}$core_reference -min 0 $test_ports
# scan_en is held at 0 through functional operation and changes only between shift and
# capture, while both clocks run at the 10 ns shift rate. Its setup at 1.0 GHz is
# therefore never used, and its tree across the die missed the period at the far slices
# by 295 ps (run 108). It is bounded like test_mode instead, by two periods of clk, and
# hold from it stays timed. The bench asserts that scan_en never leaves 0 in functional
# runs.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en]

set_output_delay {*}$core_reference -max 100 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# test_mode stays at 0 through functional operation and only selects the reset bypass of
# the synchronizers. It is bounded like a reset rather than timed against a clock.
set_max_delay 2000 -ignore_clock_latency -from [get_ports test_mode]
# A static input has no launch edge, so a hold check from it means nothing.
set_false_path -hold -from [get_ports test_mode]

# RESETS
# rst_n and csr_rst_n are asserted asynchronously. Assertion clears the synchronizers and
# drops every ready and valid at the ports, so it is bounded by one period of csr_clk, the
# slower clock. Release is timed from the synchronizers on.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
# Asynchronous inputs have no launch edge, so a hold check from them means nothing.
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
