# Test top level of the 1 GHz grade in functional mode, in ps

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ing_clk -period 1250 [get_ports ing_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks ing_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group core_clk -group ing_clk
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins held low
set_case_analysis 0 [get_pins {launch_scan_en/QN launch_scan_mode/QN}]

# The resets are asynchronous and synchronized inside, so their hold is not
# timed, as in the block's own constraints.
set_false_path -hold -from [get_cells {launch_core_rst_n launch_ing_rst_n}]

# The chains carry nothing in this mode. scan_in reaches the chains' first
# flops whatever scan_en is, so it needs the false path as well.
set_false_path -from [get_cells launch_scan_in_*]
set_false_path -to [get_cells capture_scan_out_*]

# Each launching register toggles through its own QN, a loop that is no
# port path.
set_false_path -from [get_cells launch_*] -to [get_cells launch_*]
