# Exit from scan mode with ing_rst_n low and with it high
# make check-scan-exit runs tests/scan_exit/hpt_scan_exit_tb.sv in both cases
# on the level's RTL and on a netlist, the level's final one by default.
# make check-scan-exit-fault runs the RTL cases on two broken synchronizers,
# which must be refused.

.PHONY: check-scan-exit check-scan-exit-fault

SCAN_EXIT_NETLIST ?= $(CHECKS)/final.v
SCAN_EXIT_DIR ?= $(CHECKS)/scan_exit
SCAN_EXIT_FAULT = $(CHECKS)/scan_exit_fault
SCAN_EXIT_CASES = low high

# $(call scan_exit_rtl,DIR,RTL_FILES) runs both cases on the RTL and sets
# $$failed when either fails
scan_exit_rtl = printf '%s\n' $(filter %_pkg.sv,$(2)) $(filter-out %_pkg.sv,$(2)) $(MACRO_MODEL) \
    $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/scan_exit/rtl_probes.sv tests/scan_exit/hpt_scan_exit_tb.sv > $(1)/rtl.f; \
  $(foreach case,$(SCAN_EXIT_CASES),$(call run_bench,rtl pin $(case),$(1)/rtl_$(case).log, \
    $(CHECK_SIM) -f $(1)/rtl.f --top hpt_scan_exit_tb +exit=$(case) $(LEVEL_PERIOD)) || failed=1;)

# This file may be read before CHECKS is set, so the prerequisites are
# expanded a second time, once every makefile has been read.
.SECONDEXPANSION:

# The netlist's probes are found by scan_exit/probes.py: the synchronizer's
# AO21 and the link flops, by their instance names.
check-scan-exit: $$(CHECKS)/cells/cells.f $$(filter $$(CHECKS)/final.v,$$(SCAN_EXIT_NETLIST))
	@mkdir -p $(SCAN_EXIT_DIR)
	@$(call need_file,$@,$(SCAN_EXIT_NETLIST))
	@python3 tests/scan_exit/probes.py $(SCAN_EXIT_NETLIST) $(SCAN_EXIT_DIR)/probes.sv > $(SCAN_EXIT_DIR)/probes.txt 2>&1; \
	  status=$$?; sed 's/^/  /' $(SCAN_EXIT_DIR)/probes.txt; \
	  [ $$status -eq 0 ] || { echo "$@ FAIL: the synchronizer was not found in $(SCAN_EXIT_NETLIST)"; exit 1; }
	@{ cat $<; printf '%s\n' $(MACRO_MODEL) $(SCAN_EXIT_NETLIST) $(SCAN_EXIT_DIR)/probes.sv \
	  tests/scan_exit/hpt_scan_exit_tb.sv; } > $(SCAN_EXIT_DIR)/netlist.f
	@failed=0; \
	$(call scan_exit_rtl,$(SCAN_EXIT_DIR),$(RTL_FILES)) \
	$(foreach case,$(SCAN_EXIT_CASES),$(call run_bench,netlist pin $(case),$(SCAN_EXIT_DIR)/netlist_$(case).log, \
	  $(CHECK_SIM_NETLIST) -f $(SCAN_EXIT_DIR)/netlist.f --top hpt_scan_exit_tb +exit=$(case) $(LEVEL_PERIOD)) || failed=1;) \
	$(call verdict,$@)

# broken synchronizers
# bypass: the pin no longer passes in scan mode, so the output is low in
# shift with the pin high. clear: the second flop has no scan clear, so no
# pulse follows the exit with the pin high. Each must fail the case with the
# pin high, with its own kind of error in the FAIL line.
SCAN_EXIT_SYNC = $(filter %/hpt_reset_sync.sv,$(RTL_FILES))
SCAN_EXIT_OUTPUT = assign rst_n = held | (scan_mode & arst_n);

# $(call scan_exit_refusal,FAULT,PATTERN)
scan_exit_refusal = failed=0; \
  $(call scan_exit_rtl,$(SCAN_EXIT_FAULT)/$(1),$(addprefix $(SCAN_EXIT_FAULT)/$(1)/rtl/,$(notdir $(RTL_FILES)))) \
  if [ $$failed -eq 0 ]; then \
    echo "$@ FAIL: the check passed the $(1) fault"; exit 1; \
  elif ! grep -q "$(2)" $(SCAN_EXIT_FAULT)/$(1)/rtl_high.log; then \
    echo "$@ FAIL: the $(1) fault failed without '$(2)', see $(SCAN_EXIT_FAULT)/$(1)/rtl_high.log"; exit 1; \
  fi

check-scan-exit-fault:
	@$(call need_file,$@,$(or $(SCAN_EXIT_SYNC),$(RTL_DIR)/hpt_reset_sync.sv))
	@test $$(grep -cF "$(SCAN_EXIT_OUTPUT)" $(SCAN_EXIT_SYNC)) -eq 1 && \
	  test $$(grep -cF "@(posedge clk or posedge scan_mode)" $(SCAN_EXIT_SYNC)) -eq 1 || \
	  { echo "$@ FAIL: $(SCAN_EXIT_SYNC) is not the synchronizer that this check breaks"; exit 1; }
	@rm -rf $(SCAN_EXIT_FAULT) && mkdir -p $(SCAN_EXIT_FAULT)/bypass/rtl $(SCAN_EXIT_FAULT)/clear/rtl
	@cp $(RTL_FILES) $(SCAN_EXIT_FAULT)/bypass/rtl/
	@cp $(RTL_FILES) $(SCAN_EXIT_FAULT)/clear/rtl/
	@sed -i "s/$(SCAN_EXIT_OUTPUT)/assign rst_n = held;/" $(SCAN_EXIT_FAULT)/bypass/rtl/hpt_reset_sync.sv
	@sed -i -e "s/@(posedge clk or posedge scan_mode)/@(posedge clk)/" -e "/if (scan_mode)/,/else$$/d" \
	  $(SCAN_EXIT_FAULT)/clear/rtl/hpt_reset_sync.sv
	@grep -q "assign rst_n = held;" $(SCAN_EXIT_FAULT)/bypass/rtl/hpt_reset_sync.sv && \
	  ! grep -q "posedge scan_mode\|held <= 1'b0" $(SCAN_EXIT_FAULT)/clear/rtl/hpt_reset_sync.sv || \
	  { echo "$@ FAIL: the synchronizer was not changed"; exit 1; }
	@echo "  bypass:"
	@$(call scan_exit_refusal,bypass,^FAIL pin high: .*bypass [0-9])
	@echo "  clear:"
	@$(call scan_exit_refusal,clear,^FAIL pin high: .*pulse [0-9])
	@echo "$@ PASS: the check refused both"
