# rau_top functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test inputs low. Both open the eight slice clock gates, and scan_en also opens
# every gate that synthesis inserts and selects the scan path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Host channels
set host_inputs [get_ports {host_req_valid host_req_data[*] host_wb_valid host_wb_data[*] host_snp_valid host_snp_data[*] host_rsp_credit host_snprsp_credit}]
set host_outputs [get_ports {host_req_credit host_wb_credit host_snp_credit host_rsp_valid host_rsp_data[*] host_snprsp_valid host_snprsp_data[*]}]
set_input_delay {*}$outside -max 350 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 350 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Scale-up channels
set scale_up_inputs [get_ports {su_req_credit su_rsp_valid su_rsp_data[*]}]
set scale_up_outputs [get_ports {su_req_valid su_req_data[*] su_rsp_credit}]
set_input_delay {*}$outside -max 500 $scale_up_inputs
set_input_delay {*}$outside -min 0 $scale_up_inputs
set_output_delay {*}$outside -max 500 $scale_up_outputs
set_output_delay {*}$outside -min 0 $scale_up_outputs

# Scan ports in the functional mode
# Each scan port reaches one scan flop straight, so a one-cycle budget of
# 500 ps holds easily and no multicycle path is needed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Reset
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through the two-stage synchronizer, so it
# is not timed against clk. The bound keeps its wire to both stages within one cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
