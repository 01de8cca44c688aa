# Suilven-HPT two-slice derivative: the statement of work's limits (sections 2 and 3) at two slices, on its own L outline
kind = "block"
kit = "asap7"

# Two slices: about 27,200 cells at the first synthesis (ingress at two
# slices 6,032, two slices of 8,295, merge, registers and BIST), so the
# ceiling is twice that, rounded up.
cells = 55000

[limits]
# 3% per rail at 1.25 times virus power; static drop is linear in current.
# Until this level's own ratio r of window power to composed virus power is
# measured, release 1.0's r = 0.952 stands: 3 / 1.25 * 0.952 = 2.28%. The
# limit is set again from the measured r when the outline is frozen.
ir_drop_pct = 2.28

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM counts 2.0 mW for IR analysis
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

# records counted per 1,000 core cycles at the link's full rate (workload
# run). The link offers 889, more than two slices take (slices/4, so 500),
# and 99% of 500 is the bar.
[[goal]]
figure = "bench_records_per_kcycle"
min = 495

# updates per 1,000 core cycles with the link faster than the slices: slices/4
[[goal]]
figure = "bench_capacity_per_kcycle"
min = 495
