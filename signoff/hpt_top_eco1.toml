include = "signoff/hpt_top_eco1.limits.toml"
design = "$design_file"

# ECO 1 on the release 1.0 layout: make eco1 applies eco/eco1.patch to a
# copy of the RTL and bench, synthesizes it and changes the routed database.
[vars]
build = "build"
design_file = "eco/hpt_top_eco1.json"

[files]
synth = "$build/eco1/synth/hpt_top.synth.v"
def = "$build/eco1/final/hpt_top.def"
gds = "$build/eco1/final/hpt_top.gds"

# the release 1.0 layout, rebuilt by make final from the frozen scripts
[frozen]
start = "$build/flow/final/hpt_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The exceptions are the cells of the replaced cones that make eco1 removes
# (its log prints each as "ECO: removing"), among them two repair buffers
# that drove only those cones, and the seven REPORT_LEN registers, which
# join existing leaves of the core clock tree as new sinks.
except = [
  "rebuffer2400", "rebuffer2401", "u_merge._1759_", "u_merge._1761_", "u_merge._1766_",
  "u_merge._1770_", "u_merge._1771_", "u_merge._1772_", "u_merge._1773_", "u_merge._1774_",
  "u_merge._1775_", "u_merge._1776_", "u_merge._1777_", "u_merge._1778_", "u_merge._2173_",
  "u_merge._2174_", "u_merge._2175_", "u_merge._2176_", "u_merge._2177_", "u_merge._2178_",
  "u_merge._2179_", "u_merge._2180_", "u_merge._2181_", "u_merge._2182_", "u_merge._2183_",
  "u_merge._2184_", "u_merge._2185_", "u_merge._2186_", "u_merge._2187_", "u_merge._2188_",
  "u_merge._2189_", "u_merge._2190_", "u_merge._2191_", "u_merge._2192_", "u_merge._2193_",
  "u_merge._2194_", "u_merge._2195_", "u_merge._2196_", "u_merge._2270_", "u_merge._2271_",
  "u_merge._2272_", "u_merge._2273_", "u_merge._2274_", "u_merge._2275_", "u_merge._2276_",
  "u_merge._2277_", "u_merge._2297_", "u_merge._2299_", "u_merge._2300_", "u_merge._2303_",
  "u_merge._2304_", "u_merge._2306_", "u_merge._2309_", "u_merge._2310_", "u_merge._2312_",
  "u_merge._2314_", "u_merge._2315_", "u_merge._2319_", "u_merge._2320_", "u_merge._2323_",
  "u_merge._2326_", "u_merge._2331_", "u_merge._2332_", "u_merge._2333_", "u_merge._2334_",
  "u_regs._2529_", "u_regs._2535_", "u_regs._2549_", "u_regs._2551_", "u_regs._2552_",
  "u_regs._2553_", "u_regs._2554_", "u_regs._2555_", "u_regs._2556_", "u_regs._2557_",
  "u_regs._2558_", "u_regs._2559_", "u_regs._2560_", "u_regs._2561_", "u_regs._2564_",
  "u_regs._2568_", "u_regs._2569_", "u_regs._2570_", "u_regs._2571_", "u_regs._2572_",
  "u_regs._2573_", "u_regs._2574_", "u_regs._2575_", "u_regs._2576_", "u_regs._2577_",
  "u_regs._2578_", "u_regs._2579_", "u_regs._2580_", "u_regs._2581_", "u_regs._2583_",
  "u_regs._2586_", "u_regs._2587_", "u_regs._2589_", "u_regs._2592_", "u_regs._2593_",
  "u_regs._2595_", "u_regs._2597_", "u_regs._2598_", "u_regs.report_length[0]$_SDFFE_PP0P_",
  "u_regs.report_length[1]$_SDFFE_PP0P_", "u_regs.report_length[2]$_SDFFE_PP0P_",
  "u_regs.report_length[3]$_SDFFE_PP0P_", "u_regs.report_length[4]$_SDFFE_PP0P_",
  "u_regs.report_length[5]$_SDFFE_PP0P_", "u_regs.report_length[6]$_SDFFE_PP1P_",
]
reason = "ECO 1 changes only the cones of the registers that it adds or rewires, and keeps every placed cell, the pins, the outline and the clock tree of release 1.0. The exceptions are the removed cells of the replaced cones and the seven new REPORT_LEN registers as clock sinks"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hpt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_top.shift.sdc"]

# scan is stitched by placement, after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so only the layout has them"

# asynchronous inputs and the FIFO crossing
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ing_rst_n"]
modes = ["func"]
reason = "raw resets reach only the link domain's reset synchronizer and the two-flop synchronizers of the reset sequence"

# the workload's sustained update phase, between two figures that it prints;
# the freeze runs at REPORT_LEN 64 and 16 also carry "workload" in their name
[power]
workload = "test=workload"
from_ns = "update_start_ns"
to_ns = "update_end_ns"

# link bits that no packet type defines
[[allow]]
what = "unread_input"
names = ["link_data[32]", "link_data[33]", "link_data[34]", "link_data[35]", "link_data[36]", "link_data[37]", "link_data[38]", "link_data[39]", "link_data[48]", "link_data[49]", "link_data[50]", "link_data[51]", "link_data[52]", "link_data[53]", "link_data[54]", "link_data[55]", "link_data[56]", "link_data[57]", "link_data[58]", "link_data[59]"]
reason = "bits [59:48] and [39:32] of a link beat carry no field in any packet type, so nothing reads them"

# the FIFO crossing and the reset sequence
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.read_gray", "u_ingress.u_fifo.write_gray"]
gated_by = ["u_reset.read_hold", "u_reset.u_read_hold.q"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer that its own side's synchronous reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.link_closed"]
reason = "the link-closed flag of a core reset, a level through a two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.read_hold"]
reason = "the FIFO read side's reset, a level through a two-flop synchronizer into ing_clk, where it clears the write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_word[*].word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, two or more core cycles after its last change"

# ECO targets: no start cell moves, at most 1% of release 1.0's 48,225 cells
# added and removed, and the rerouted nets recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 480

[[goal]]
figure = "nets_rerouted"
