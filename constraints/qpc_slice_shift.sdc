# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high for the whole scan session.
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set input_budget 250
set input_hold 20
set output_budget 250
set output_hold 0

# LOOKUP
set lookup_inputs [get_ports lkp_* -filter "direction == input"]
set_input_delay {*}$core_reference -max $input_budget $lookup_inputs
set_input_delay {*}$core_reference -min $input_hold $lookup_inputs
set_output_delay {*}$core_reference -max $output_budget [get_ports lkp_ready]
set_output_delay {*}$core_reference -min $output_hold [get_ports lkp_ready]

# WRITE STREAM
set write_inputs [get_ports wr_* -filter "direction == input"]
set_input_delay {*}$core_reference -max $input_budget $write_inputs
set_input_delay {*}$core_reference -min $input_hold $write_inputs
set_output_delay {*}$core_reference -max $output_budget [get_ports wr_ready]
set_output_delay {*}$core_reference -min $output_hold [get_ports wr_ready]

# SNOOP
set snoop_inputs [get_ports snp_* -filter "direction == input"]
set_input_delay {*}$core_reference -max $input_budget $snoop_inputs
set_input_delay {*}$core_reference -min $input_hold $snoop_inputs
set_output_delay {*}$core_reference -max $output_budget [get_ports snp_ready]
set_output_delay {*}$core_reference -min $output_hold [get_ports snp_ready]

# AGENT REQUEST AND SNOOP RESPONSE
set agent_outputs [get_ports {req_* srsp_*} -filter "direction == output"]
set agent_inputs [get_ports {req_ready srsp_ready}]
set_output_delay {*}$core_reference -max $output_budget $agent_outputs
set_output_delay {*}$core_reference -min $output_hold $agent_outputs
set_input_delay {*}$core_reference -max $input_budget $agent_inputs
set_input_delay {*}$core_reference -min $input_hold $agent_inputs

# OUTPUT STREAM
set stream_outputs [get_ports {ret_* wb_*} -filter "direction == output"]
set line_outputs [get_ports out_* -filter "direction == output"]
set line_budget 650
set stream_grants [get_ports {ret_grant wb_grant wb_done wb_open}]
set_output_delay {*}$core_reference -max $output_budget $stream_outputs
set_output_delay {*}$core_reference -min $output_hold $stream_outputs
set_output_delay {*}$core_reference -max $line_budget $line_outputs
set_output_delay {*}$core_reference -min $output_hold $line_outputs
set_input_delay {*}$core_reference -max $input_budget $stream_grants
set_input_delay {*}$core_reference -min $input_hold $stream_grants

# CONTROL, STATUS AND EVENTS
set control_inputs [get_ports cfg_* -filter "direction == input"]
set status_outputs [get_ports {sts_* evt_* err_*} -filter "direction == output"]
set_input_delay {*}$core_reference -max $input_budget $control_inputs
set_input_delay {*}$core_reference -min $input_hold $control_inputs
set_output_delay {*}$core_reference -max $output_budget $status_outputs
set_output_delay {*}$core_reference -min $output_hold $status_outputs

# RESET AND SCAN
set test_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$core_reference -max $input_budget $test_inputs
set_input_delay {*}$core_reference -min $input_hold $test_inputs
set_output_delay {*}$core_reference -max $output_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min $output_hold [get_ports scan_out*]
