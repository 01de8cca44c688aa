# Suilven-HPT two-slice derivative, shift mode, in ps and fF

# clocks
# The tester drives one clock into both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ing_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins are held high while shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have only a typical view, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

set shift_clock [at_mean_arrival scan_clk]

# chains
set_input_delay {*}$shift_clock -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
set held_inputs [get_ports {link_valid link_data[*] rpt_tready core_rst_n ing_rst_n}]
set held_outputs [get_ports {link_ready rpt_tvalid rpt_tdata[*] rpt_tlast}]
set_input_delay {*}$shift_clock -max 5000 $held_inputs
set_input_delay {*}$shift_clock -min 0 $held_inputs
set_output_delay {*}$shift_clock -max 5000 $held_outputs
set_output_delay {*}$shift_clock -min 0 $held_outputs
# The tester holds the link, the stream and both resets still while it
# shifts, and ignores link_ready and the stream outputs, so none of their
# paths is timed in this mode. ing_rst_n reaches the link side's synchronous
# resets directly here, through its synchronizer's bypass.
set_false_path -from $held_inputs
set_false_path -to $held_outputs
