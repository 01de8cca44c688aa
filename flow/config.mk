# hpt_top on ASAP7

export DESIGN_NAME = hpt_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/hpt_top.synth.v
export SDC_FILE = $(abspath $(DESIGN_DIR)/../constraints/hpt_top.flow.sdc)

# libraries: RVT flops and clock buffers, LVT and SLVT where paths need them
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# DFFHQx4 has no scan twin, and flops stay RVT. The platform sets this list,
# so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL

# layer parasitics for every step
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl

# floorplan
# The outline was frozen with the RTL, from the synthesized netlist at 52%
# over the L (the arithmetic is in the run record of the freeze). The core is
# the L inset by two rows.
export DIE_AREA = 0 0 231.12 0 231.12 57.78 115.56 57.78 115.56 115.56 0 115.56
export CORE_AREA = 0.54 0.54 230.58 0.54 230.58 57.24 115.02 57.24 115.02 115.02 0.54 115.02
# bump array: first site and the rail of each used site, south row then
# north row, west to east (bumps.tcl). The rails alternate, with VSS at the
# five columns' ends and middle and VDD at the north row's west end, which
# gave the lowest worst drop of the arrays that we compared at the placed
# layout (run 30's record).
export BUMP_ANCHOR = 23 47
export BUMP_RAILS = VSS VDD VSS VDD VSS VDD VSS
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/hot_spots.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl
export HOLD_SLACK_MARGIN = 10

# clock tree
# The flow SDC is read again once the tree stands, when SDC_FILE is no longer
# set, so its path is kept under a name of our own.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# global and detailed route
# The kit has no antenna rules, so one round of repair after each route is
# only a check.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pin_access.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
