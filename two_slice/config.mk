# hpt_top_2s: release 1.3's function at two slices, on its own L outline
# Release 1.0's settings and hooks are shared, and the derivative's own
# replace those that follow the outline. make passes DESIGN_DIR as flow/,
# where the shared hooks are found.

export TWO_SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DESIGN_DIR)/config.mk

# constraints
export SDC_FILE = $(abspath $(DESIGN_DIR)/../constraints/hpt_top_2s.flow.sdc)

# floorplan: the outline frozen at the RTL freeze (run 24), as run 19's
# synthesized scan netlist gave it at 52% over the L
override export DIE_AREA = 0 0 174.96 0 174.96 43.74 87.48 43.74 87.48 87.48 0 87.48
override export CORE_AREA = 0.54 0.54 174.42 0.54 174.42 43.2 86.94 43.2 86.94 86.94 0.54 86.94
export MACRO_PLACEMENT_TCL = $(TWO_SLICE_DIR)/macros.tcl

# Bump pads: the arms are too low for release 1.0's diagonal of 25 um, so
# VSS sits 18 um up and right of VDD, which gives each rail two pads over the
# north arm. The local straps follow release 1.0's rule (hot_spots.tcl).
export BUMP_VDD_ANCHOR = 9.7 9.7
export BUMP_VSS_ANCHOR = 27.7 27.7
