# hpt_top_1g: release 1.1 with core_clk at 1.0 ns, on release 1.1's outline
# The release's settings and hooks are shared. make passes DESIGN_DIR as
# flow/, where the hooks are found.

export GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DESIGN_DIR)/config.mk

# constraints
export SDC_FILE = $(abspath $(DESIGN_DIR)/../constraints/hpt_top_1g.flow.sdc)

# floorplan: release 1.1's pins
export FOOTPRINT_TCL = $(GRADE_DIR)/footprint.tcl
