# CLOCKS
# Both clocks shift at 10 ns. csr_clk keeps its own port and its rising edges stay aligned
# with those of clk, so the two remain related.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk csr_clk}]

# MODE
# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers during shift.
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set csr_reference [at_mean_arrival csr_clk]

# SCAN
set_input_delay {*}$core_reference -max 100 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 100 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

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

# RESETS
# rst_n and csr_rst_n are asserted asynchronously. With test_mode at 1 they drive the
# domains straight through the bypass, and a bound of 2 ns holds them to that.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
# Asynchronous inputs have no launch edge, so a hold check from them means nothing.
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
