# Tool commands for the timed gate-level runs (check-gls-timed)
# These sit apart from tools.mk, whose content is an input of the ECO stage,
# so that adding them leaves the layout up to date.

# The writer's own option fills in the arcs that timing leaves out (reset to
# output, and arcs behind a held scan pin), which would otherwise hold 0.
export GLS_SDF_ARGS = -compute_unused_arcs

# $(call CHECK_SIM_TIMED,DELAYS,SCOPE,SDF,VIOLATIONS) -f FILES.f --top TOP [+PLUSARGS]
# runs with the SDF's min or max values (DELAYS) at SCOPE, the wires to the
# block's ports included. Every timing check violation is listed in
# VIOLATIONS and turns the flop's output X. The run stops at the 100th row,
# so a broken layout ends early.
GLS_TIMEOUT = 1200
GLS_THREADS ?= 4
CHECK_SIM_TIMED = timeout $(GLS_TIMEOUT) poppy sim --threads $(GLS_THREADS) --seed 1 \
  -sdf $(1):$(2)=$(3) -sdf_port_wires -tchk_xgen -tchk_report $(4) -tchk_report_limit 100

# SDF values that each corner's runs take, in the simulator's words
GLS_DELAYS_SS = max
GLS_DELAYS_FF = min

# $(call GLS_VERDICT,LABEL,LOG,VIOLATIONS,PASS_PATTERN,DELAYS) reads one
# run's log, with its exit status in $$status and its wall time in
# $$seconds, and prints one PASS or FAIL line.
GLS_VERDICT = python3 tools/gls_summary.py '$(1)' $(2) $(3) $$status '$(4)' \
  $(if $(filter max,$(5)),Max,Min) $$seconds
