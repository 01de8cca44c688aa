# ing_rst_n fall sweep on the final netlist with SDF delays
# make check-reset-sweep runs tests/reset_sweep/hpt_reset_sweep_tb.sv once a
# corner, on the level's netlist and SDFs (those of check-gls-timed), with the
# synchronizers' first stages taken off the timing checks.
# make check-reset-sweep-fault runs it on release 1.2, which must be refused.

.PHONY: check-reset-sweep check-reset-sweep-fault

# netlist and SDFs, cell models and run folder
SWEEP_GLS ?= $(GLS)
SWEEP_CELLS ?= $(CHECKS)/cells/cells.f
SWEEP_DIR ?= $(GLS)/sweep
# the link reset synchronizer's cells, by the names in the netlist
SWEEP_CELL_NAMES ?= tests/reset_sweep/cells_patched.sv
SWEEP_INPUTS = $(SWEEP_CELLS) $(SWEEP_GLS)/hpt_top_routed.v $(SWEEP_CELL_NAMES) \
  $(foreach corner,$(GLS_CORNERS),$(SWEEP_GLS)/hpt_top.$(corner).sdf)

# release 1.2, whose synchronizer clears the link domain at any phase
SWEEP_FAULT_GLS ?= build/1g/gls
SWEEP_FAULT_CELLS ?= build/1g/checks/cells/cells.f
SWEEP_FAULT_LOG = $(GLS)/sweep_fault/check.log
SWEEP_FAULT_RUN = SWEEP_GLS=$(SWEEP_FAULT_GLS) SWEEP_CELLS=$(SWEEP_FAULT_CELLS) SWEEP_DIR=$(GLS)/sweep_fault/run \
  SWEEP_CELL_NAMES=tests/reset_sweep/cells_patched.sv \
  $(addprefix -o ,$(SWEEP_FAULT_CELLS) $(SWEEP_FAULT_GLS)/hpt_top_routed.v \
    $(foreach corner,$(GLS_CORNERS),$(SWEEP_FAULT_GLS)/hpt_top.$(corner).sdf))

# A refusal counts only with the bench's own FAIL line and a timing
# violation, an X or a late reset in it. An early reset alone does not.
SWEEP_REFUSAL = sweep: FAIL, FAIL reset sweep.*\(timing violations\|X [0-9]\|late reset\)

# This file may be read before GLS and GLS_CORNERS are set, so the inputs
# are expanded a second time, once every makefile has been read.
.SECONDEXPANSION:

check-reset-sweep: $$(SWEEP_INPUTS)
	@$(foreach file,$(SWEEP_INPUTS),$(call need_file,$@,$(file));)
	@rm -rf $(SWEEP_DIR) && mkdir -p $(SWEEP_DIR)
	@$(foreach corner,$(GLS_CORNERS),python3 tests/gls/sdf_edit.py $(SWEEP_GLS)/hpt_top.$(corner).sdf $(SWEEP_DIR)/hpt_top.$(corner).sdf \
	  --no-checks $(GLS_NO_CHECKS) > $(SWEEP_DIR)/sdf_edit.$(corner).txt 2>&1 || \
	  { cat $(SWEEP_DIR)/sdf_edit.$(corner).txt; echo "$@ FAIL: the $(corner) SDF could not be edited"; exit 1; };)
	@{ cat $(SWEEP_CELLS); printf '%s\n' $(MACRO_MODEL) $(SWEEP_GLS)/hpt_top_routed.v \
	  $(SWEEP_CELL_NAMES) tests/reset_sweep/hpt_reset_sweep_tb.sv; } > $(SWEEP_DIR)/sweep.f
	@$(MAKE) --no-print-directory -j $(GLS_JOBS) -f $(firstword $(MAKEFILE_LIST)) SWEEP_DIR=$(SWEEP_DIR) \
	  $(addprefix reset-sweep-corner-,$(GLS_CORNERS))
	@failed=0; \
	for corner in $(GLS_CORNERS); do \
	  if [ -f $(SWEEP_DIR)/$$corner.verdict ]; then cat $(SWEEP_DIR)/$$corner.verdict; else echo "  $$corner sweep: FAIL, no verdict"; fi; \
	  grep -q ': PASS, ' $(SWEEP_DIR)/$$corner.verdict 2>/dev/null || failed=1; \
	done; \
	$(call verdict,$@)

# One corner, from the files that check-reset-sweep prepares in SWEEP_DIR.
# The recipe always succeeds and leaves its verdict line in CORNER.verdict.
reset-sweep-corner-%:
	@start=$$(date +%s); \
	$(call CHECK_SIM_TIMED,$(GLS_DELAYS_$*),hpt_reset_sweep_tb.block,$(SWEEP_DIR)/hpt_top.$*.sdf,$(SWEEP_DIR)/$*.violations) \
	  -f $(SWEEP_DIR)/sweep.f --top hpt_reset_sweep_tb $(GLS_PERIOD) > $(SWEEP_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	$(call GLS_VERDICT,$* sweep,$(SWEEP_DIR)/$*.log,$(SWEEP_DIR)/$*.violations,^PASS reset sweep,$(GLS_DELAYS_$*)) \
	  > $(SWEEP_DIR)/$*.verdict 2>&1 || true

# Every corner must refuse release 1.2.
check-reset-sweep-fault:
	@mkdir -p $(dir $(SWEEP_FAULT_LOG))
	@$(call expect_refusal,$@,$(SWEEP_FAULT_LOG),$(firstword $(GLS_CORNERS)) $(SWEEP_REFUSAL),check-reset-sweep $(SWEEP_FAULT_RUN))
	@$(foreach corner,$(wordlist 2,$(words $(GLS_CORNERS)),$(GLS_CORNERS)),grep -h "$(corner) $(SWEEP_REFUSAL)" $(SWEEP_FAULT_LOG) || \
	  { echo "$@ FAIL: no refusal at $(corner), see $(SWEEP_FAULT_LOG)"; exit 1; };)
	@echo "$@ PASS: the check refused it"
