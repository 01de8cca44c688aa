# Suilven-HPT 1 GHz grade with ECO 2, constraints for layout, in ps and fF
# Both modes are timed at once, with scan_en and scan_mode left free, so that
# shift paths between the two trees get their hold repaired as well.

# functional clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ing_clk -period 1250 [get_ports ing_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks ing_clk]

# shift clock on both pins
create_clock -name scan_clk -period 10000 -add [get_ports {core_clk ing_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]
# The tester's clock replaces both functional clocks, so they never meet it.
set_clock_groups -physically_exclusive -group {core_clk ing_clk} -group {scan_clk}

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

# test ports on the shift clock
set shift_clock [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$shift_clock -max 5000 $test_inputs
set_input_delay {*}$shift_clock -min 0 $test_inputs
set_output_delay {*}$shift_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -min 0 [get_ports {scan_out[*]}]
