# Suilven-HPT 1 GHz grade with ECO 2, functional mode, in ps and fF

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ing_clk -period 1250 [get_ports ing_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks ing_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins are held low in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# link interface on ing_clk
set link_inputs [get_ports {link_valid link_data[*]}]
set link_clock [at_mean_arrival ing_clk]
set_input_delay {*}$link_clock -max 560 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 560 [get_ports link_ready]
set_output_delay {*}$link_clock -min 0 [get_ports link_ready]

# report stream on core_clk
set report_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set report_clock [at_mean_arrival core_clk]
set_input_delay {*}$report_clock -max 445 [get_ports rpt_tready]
set_input_delay {*}$report_clock -min 0 [get_ports rpt_tready]
set_output_delay {*}$report_clock -max 445 $report_outputs
set_output_delay {*}$report_clock -min 0 $report_outputs

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ing_clk 0 [get_ports ing_rst_n]
# The reset pins are asynchronous. Both are sampled by two-flop
# synchronizers and ing_rst_n also gates link_ready, so only a bound on
# their spread is kept.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ing_rst_n}] 1000
set_false_path -hold -from [get_ports {core_rst_n ing_rst_n}]
# The link reset synchronizer's first flop samples ing_rst_n at any phase
# of ing_clk, and u_ing_pin's first flop at any phase of core_clk. Both are
# bounded to 200 ps, so they see a fall within 200 ps of each other, which
# keeps the beats captured after the fall from being popped.
set_max_delay -ignore_clock_latency -from [get_ports ing_rst_n] \
  -to [get_pins {u_reset.u_ing_reset.meta$_DFF_P_/D u_reset.u_ing_pin.meta$_DFF_P_/D}] 200
# ing_rst_n gates link_ready through one AND gate, so link_ready falls at
# once. The bound less link_ready's 560 ps output delay leaves 440 ps from
# pin to pin.
set_max_delay -ignore_clock_latency -from [get_ports ing_rst_n] -to [get_ports link_ready] 1000

# clock-domain crossings
# The only paths between the clocks are the FIFO's Gray pointers and read word
# and the reset sequence's two flags, each into a synchronizer or behind one. The bound of
# one core period keeps a pointer's bits within one cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks ing_clk] -to [get_clocks core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ing_clk] 1000
# A synchronizer resolves the far clock's data, so no hold relation exists.
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ing_clk]

# scan ports
# Half the period, as in shift, on the clock of each chain: chain 0 holds the
# ing_clk flops.
set core_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$link_clock -max 625 [get_ports {scan_in[0]}]
set_input_delay {*}$link_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$link_clock -max 625 [get_ports {scan_out[0]}]
set_output_delay {*}$link_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$report_clock -max 500 $core_chain_inputs
set_input_delay {*}$report_clock -min 0 $core_chain_inputs
set_output_delay {*}$report_clock -max 500 $core_chain_outputs
set_output_delay {*}$report_clock -min 0 $core_chain_outputs
# The chains carry nothing in this mode: scan_en is 0, so scan_in is never
# selected, and scan_out only repeats a flop that is timed on its own paths.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
