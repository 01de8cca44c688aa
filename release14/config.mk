# hpt_top_1g_eco2 laid out from synthesis: the 1 GHz grade's outline, pins
# and settings, with ECO 2 synthesized and the BIST status mended
# make passes DESIGN_DIR as flow/, where the shared hooks are found.

include $(DESIGN_DIR)/../grade/config.mk

# constraints, with ECO 2's bounds on the link reset
export SDC_FILE = $(abspath $(DESIGN_DIR)/../constraints/hpt_top_1g_eco2.flow.sdc)
