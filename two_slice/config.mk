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

# bump array: first site and the rail of each used site, south row then
# north row, west to east (bumps.tcl). Four columns fit over the south arm
# and two of them under the north arm. VSS takes the south row's first and
# third sites and the north row's east one, which gave the lowest worst drop
# of the arrays that we compared at the placed layout (run 30's record).
export BUMP_ANCHOR = 16.5 19
export BUMP_RAILS = VSS VDD VSS VDD VDD VSS
