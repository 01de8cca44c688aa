include = "signoff/hpt_top_1g_eco2.limits.toml"
design = "$design_file"

# The bench's coverage build is one C++ unit that took 59 of the default
# 60 minutes in CI with the other benches compiling beside it, so every
# time-out is doubled.
patience = 2

# Release 1.4: release 1.3's function (release 1.2 with ECO 2) with the
# BIST status mended, laid out from synthesis on the grade's outline and pins
# with one bump array at the 50 um pitch. make release14 applies
# eco/eco1.patch, eco/eco2.patch and the release's patches to a copy of the
# RTL and bench, and lays it out in build/r14.
[vars]
build = "build"
design_file = "eco/hpt_top_1g_eco2.json"

[files]
synth = "$build/r14/flow/synth/hpt_top.synth.v"
def = "$build/r14/flow/final/hpt_top.def"
gds = "$build/r14/flow/final/hpt_top.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hpt_top_1g_eco2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_top_1g_eco2.shift.sdc"]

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
reason = "raw resets reach only two-flop synchronizers: the link domain's reset synchronizer, which takes both edges of ing_rst_n, and those of the reset sequence"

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
