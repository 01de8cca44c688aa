# Suilven-HPT with ECO 1, from the statement of work (sections 2 and 3): the block's own limits, unchanged
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times virus power; static drop is linear in current.
# The workload window draws 0.952 of the composed virus power (run 07), so
# the drop at the window's power may be at most 3 / 1.25 * 0.952 = 2.28%.
ir_drop_pct = 2.28

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM counts 2.0 mW for IR analysis. Sign-off adds this to the register
# file's own Liberty power, about 4.9 mW at 900 MHz, so its IR check counts
# each macro at about 6.9 mW and is the stricter of the two figures.
macro_mw.fakeregfile_128x64 = 2.0

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "ing_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingress link, 560 ps at the block's edge both ways
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# report stream, 445 ps both ways
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# records counted per 1,000 core cycles at the link's full rate (workload run)
[[goal]]
figure = "bench_records_per_kcycle"
min = 880

# updates per 1,000 core cycles with the link faster than the slices: slices/4
[[goal]]
figure = "bench_capacity_per_kcycle"
min = 990

# outline frozen with the RTL: W = 231.12 um, H = 115.56 um, 52% over the L
# (the bounding box, notch included, is 26,708.2 um2)
[[goal]]
figure = "die_area_um2"
min = 26707
max = 26709
