# Test top level of the 1 GHz grade in scan shift, in ps

# one tester clock on both pins
create_clock -name scan_clk -period 10000 [get_ports {core_clk ing_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins held high
set_case_analysis 1 [get_pins {launch_scan_en/QN launch_scan_mode/QN}]

# The tester holds the functional inputs and ignores the functional outputs
# while it shifts.
set_false_path -from [get_cells {launch_link_* launch_rpt_tready launch_core_rst_n launch_ing_rst_n}]
set_false_path -to [get_cells {capture_link_ready capture_rpt_*}]

# Each launching register toggles through its own QN, a loop that is no
# port path.
set_false_path -from [get_cells launch_*] -to [get_cells launch_*]
