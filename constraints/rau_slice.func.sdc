# rau_slice functional mode

set_units -time ps -capacitance fF

# Create the core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Hold scan_en low in sign-off's functional mode.
# The flow reads this file with scan_en free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drive ports like the top's registers
# Timing views are written with this block left out, because write_timing_model
# counts the clock port's driving cell into every arc.
if {![info exists ::env(SLICE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell DFFHQNx2_ASAP7_75t_R -pin QN [get_ports {rst_n scan_en scan_in[*] dn_valid dn_class[*] dn_data[*] up_credit[*]}]
    set_load 5 [all_outputs]
}

# Budget the link from the mean clock arrival.
# A leg is register to register in one cycle over up to 300 um of the top's wire. At SS
# the slice's own part is about 150 ps out (clock to output 80, port buffer 45, wire) and
# 70 ps in (port buffer 45, wire, setup), and the slice keeps 250 ps. The top keeps
# 1000 - 30 - 250 = 720 ps for its register and buffer (125), the wire (250) and up to
# 30 ps between its registers and the slice's.
# For hold at FF the top's output changes at least 55 - 30 = 25 ps after the edge, and
# its input needs 7 + 30 - 19 = 18 ps after the edge, rounded to 20.
# The scan ports run register to register with the top as well.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_inputs [get_ports {rst_n scan_en scan_in[*] dn_valid dn_class[*] dn_data[*] up_credit[*]}]
set link_outputs [get_ports {scan_out[*] dn_credit[*] up_valid up_class[*] up_data[*] idle_req}]
set_input_delay {*}$outside -max 720 $link_inputs
set_input_delay {*}$outside -min 25 $link_inputs
set_output_delay {*}$outside -max 720 $link_outputs
set_output_delay {*}$outside -min -20 $link_outputs
