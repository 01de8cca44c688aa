# Suilven-HPT

include tools/tools.mk

.DEFAULT_GOAL := final

NUM_CORES := 4
BUILD := build
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
WORK_HOME := $(CURDIR)/$(BUILD)/flow
RESULTS := $(WORK_HOME)/results/asap7/hpt_top/base
REPORTS := $(WORK_HOME)/reports/asap7/hpt_top/base
NETLIST := $(WORK_HOME)/synth/hpt_top.synth.v

# The checks and views read one level's layout: release 1.0's by default,
# ECO 1's when make passes the ECO1_LEVEL variables below.
LEVEL_ODB ?= $(BUILD)/final.odb
LEVEL_DIR ?= $(WORK_HOME)/final
TB_DIR ?= tb

# The flow settings, constraints (LEVEL_SDC.MODE.sdc) and core period of the
# level that the flow builds. The 1 GHz grade passes its own (GRADE_LEVEL).
FLOW_CONFIG ?= flow/config.mk
FLOW_SETTINGS ?= flow/config.mk
FLOW_HOOKS ?=
FLOW_ARGS ?=
LEVEL_SDC ?= constraints/hpt_top
LEVEL_CORE_NS ?= 1.111
export LEVEL_SDC

# constraints of the final layout by mode (MODE_SDC.MODE.sdc), for the views
# and the timed runs: the flow's own unless a level's change adds paths
MODE_SDC ?= $(LEVEL_SDC)
export SYNTH_SDC = $(CURDIR)/$(LEVEL_SDC).func.sdc

# The bump array's anchor also reaches the project's own grid and IR
# scripts, which run outside the flow. A level passes its own.
export BUMP_ANCHOR ?= $(shell sed -n 's/^export BUMP_ANCHOR *= *//p' flow/config.mk)
export BUMP_RAILS ?= $(shell sed -n 's/^export BUMP_RAILS *= *//p' flow/config.mk)

# benches other than the sign-off bench take the period from +period_ns
LEVEL_PERIOD = $(if $(filter-out 1.111,$(LEVEL_CORE_NS)),+period_ns=$(LEVEL_CORE_NS))

# ECO 1 builds in a folder of its own
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_NETLIST := $(ECO1)/synth/hpt_top.synth.v
ECO1_EDITS := $(ECO1)/edits.json

# The netlist comes from our own synthesis step, so the flow is told that
# its synthesis results are up to date. The flow's make takes one step at a
# time (-j1), here and in the ECOs: given several goals under make
# signoff's -j3, it started the final report before the fill step had
# written its database, and ECO 1 and ECO 2 stopped (ORD-0007).
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) $(FLOW_ARGS) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route eco final picture picture-routed doc-picture doc-picture-placed doc-pins reports timing check-floorplan check-floorplan-fault bumps-fault FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
picture: $(BUILD)/placed.png
picture-routed: $(BUILD)/routed.png
timing: $(BUILD)/placed.timing.txt

# content hashes
# A stage's stamp is rewritten only when the content of what it reads
# changes, so a new date, folder or checkout alone never redoes a stage.
# Each make writes its own temporary copy, since CI runs levels side by side.
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	  { echo '$(subst $(CURDIR)/,,$(2))'; for file in $(1); do sha256sum < $$file; done; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(BUILD)/stamps/synth: FORCE
	$(call hash_inputs,$(RTL_FILES) tools/synth.tcl $(LEVEL_SDC).func.sdc $(LEVEL_SDC).flow.sdc,$(SYNTHESIS) $(NUM_CORES))

$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(@D) $(RESULTS)
	NUM_CORES=$(NUM_CORES) $(SYNTHESIS) $@ $(RTL_DIR) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 flow/unit_cells.py $@ | tee $(@D)/units.txt
	cp $@ $(RESULTS)/1_2_yosys.v
	cp $(LEVEL_SDC).flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# floorplan: outline, pins, macros, taps, grid and bumps, scan flops
$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call hash_inputs,$< $(FLOW_SETTINGS) $(FLOW_HOOKS) flow/layer_rc.tcl flow/outline.tcl flow/footprint.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/bumps.tcl flow/hot_spots.tcl,$(NUM_CORES))

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(FLOW) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# placement: global, scan stitch, detailed with timing repair
$(BUILD)/stamps/place: $(BUILD)/floorplan.odb FORCE
	$(call hash_inputs,$< $(FLOW_SETTINGS) flow/layer_rc.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_repair.tcl,$(NUM_CORES))

$(BUILD)/placed.odb: $(BUILD)/stamps/place
	$(FLOW) do-place
	cp $(RESULTS)/3_place.odb $@

# clock tree: register file taps, repair against the built tree
$(BUILD)/stamps/cts: $(BUILD)/placed.odb FORCE
	$(call hash_inputs,$< $(FLOW_SETTINGS) flow/layer_rc.tcl flow/cts.tcl flow/cts_repair.tcl flow/clock_report.tcl $(LEVEL_SDC).flow.sdc,$(NUM_CORES))

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(FLOW) do-cts
	cp $(RESULTS)/4_cts.odb $@

# global route with repair on its parasitics
$(BUILD)/stamps/grt: $(BUILD)/cts.odb FORCE
	$(call hash_inputs,$< $(FLOW_SETTINGS) flow/layer_rc.tcl flow/pin_access.tcl,$(NUM_CORES))

$(BUILD)/grt.odb: $(BUILD)/stamps/grt
	$(FLOW) do-5_1_grt
	cp $(REPORTS)/congestion_post_recover_power.rpt $(BUILD)/grt.congestion.rpt
	cp $(RESULTS)/5_1_grt.odb $@

# detailed route and filler cells
$(BUILD)/stamps/route: $(BUILD)/grt.odb FORCE
	$(call hash_inputs,$< $(FLOW_SETTINGS) flow/layer_rc.tcl,$(NUM_CORES))

$(BUILD)/route.odb: $(BUILD)/stamps/route
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(REPORTS)/5_route_drc.rpt $(BUILD)/route.drc.rpt
	cp $(RESULTS)/5_route.odb $@

# timing ECO on the routed layout, whose result the final stage takes
$(BUILD)/stamps/eco: $(BUILD)/route.odb FORCE
	$(call hash_inputs,$< $(FLOW_SETTINGS) flow/layer_rc.tcl flow/eco.tcl tools/tools.mk,$(NUM_CORES))

$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	cp $(BUILD)/route.odb $(RESULTS)/5_route.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $@

# final database, DEF and GDS where sign-off reads them
FINAL_DIR := $(WORK_HOME)/final

$(BUILD)/stamps/final: $(BUILD)/eco.odb FORCE
	$(call hash_inputs,$< $(FLOW_SETTINGS) flow/layer_rc.tcl,$(NUM_CORES))

$(BUILD)/final.odb: $(BUILD)/stamps/final
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/hpt_top.def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/hpt_top.gds
	cp $(RESULTS)/6_final.odb $@

$(FINAL_DIR)/hpt_top.def $(FINAL_DIR)/hpt_top.gds: $(BUILD)/final.odb ;

# figures of each stage from cts on
reports: $(foreach stage,cts grt route final,$(BUILD)/$(stage).report.txt)

$(BUILD)/cts.report.txt: STAGE_PARASITICS = placement
$(BUILD)/grt.report.txt: STAGE_PARASITICS = global_routing
$(BUILD)/route.report.txt $(BUILD)/final.report.txt: STAGE_PARASITICS = extracted
$(BUILD)/%.report.txt: $(BUILD)/%.odb flow/stage_report.tcl flow/clock_report.tcl $(LEVEL_SDC).flow.sdc
	STAGE_ODB=$< STAGE_PARASITICS=$(STAGE_PARASITICS) $(PLACE_ROUTE) -exit flow/stage_report.tcl > $@ 2>&1

# DEF for sign-off and pictures
$(BUILD)/%.def: $(BUILD)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PLACE_ROUTE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1

$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) $(PICTURE) flow/picture.tcl > $@.log 2>&1

$(BUILD)/grt.png: $(BUILD)/grt.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_MARKERS=$(abspath $(BUILD)/grt.congestion.rpt) \
	  $(PICTURE) flow/picture.tcl > $@.log 2>&1

$(BUILD)/routed.png: $(FINAL_DIR)/hpt_top.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIRES=1 $(PICTURE) flow/picture.tcl > $@.log 2>&1

# The README's picture is generated from the final layout and committed.
DOC_PICTURE ?= doc/pictures/hpt_top.png

doc-picture: $(FINAL_DIR)/hpt_top.def flow/picture.tcl
	@mkdir -p doc/pictures
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(DOC_PICTURE)) PICTURE_WIDTH=640 \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/doc-picture.log 2>&1

# The run records' picture of the first placement, generated and committed
DOC_PICTURE_PLACED ?= doc/pictures/hpt_top_placed.png

doc-picture-placed: $(BUILD)/placed.def flow/picture.tcl
	@mkdir -p doc/pictures
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(DOC_PICTURE_PLACED)) PICTURE_WIDTH=640 \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/doc-picture-placed.log 2>&1

# The pin table of the integration notes is generated from the final layout
# and committed.
doc-pins: $(FINAL_DIR)/hpt_top.def flow/pin_table.py
	python3 flow/pin_table.py $< doc/pins.rst --pins 155

$(BUILD)/placed.timing.txt: $(BUILD)/placed.odb flow/timing.tcl $(LEVEL_SDC).func.sdc
	PLACED_ODB=$< $(PLACE_ROUTE) -exit flow/timing.tcl > $@ 2>&1

# crossbar under the inside corner
# Tracks of the global route and routed wire in the band under the corner,
# the crossbar's slack at SS with the sign-off run's parasitics, and its
# nets against the local supply meshes. The report reads the current build and
# fails when a figure cannot be read. A shortage is printed as a finding.
.PHONY: crossbar-report crossbar-report-fault

CROSSBAR ?= $(BUILD)/crossbar
CROSSBAR_GRT_ODB ?= $(BUILD)/grt.odb
CROSSBAR_FINAL_ODB ?= $(LEVEL_ODB)
CROSSBAR_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef

# $(call crossbar_run,STAGE,ODB) runs one session of the report
crossbar_run = CROSSBAR_STAGE=$(1) CROSSBAR_ODB=$(2) CROSSBAR_SPEF=$(CROSSBAR_SPEF) CROSSBAR_DIR=$(abspath $(CROSSBAR)) \
    $(PLACE_ROUTE) -exit flow/crossbar_report.tcl > $(CROSSBAR)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -qx 'crossbar-report done $(1)' $(CROSSBAR)/$(1).log; then \
    grep -q '^crossbar-report FAIL' $(CROSSBAR)/$(1).log || tail -3 $(CROSSBAR)/$(1).log; \
    echo "crossbar-report FAIL: the $(1) session stopped with exit $$status, see $(CROSSBAR)/$(1).log" >> $(CROSSBAR)/$(1).log; \
    failed=1; \
  fi

# Both sessions print the band and the nets, which are shown once.
crossbar-report:
	@rm -rf $(CROSSBAR) && mkdir -p $(CROSSBAR)
	@failed=0; \
	$(call crossbar_run,global,$(CROSSBAR_GRT_ODB)); \
	$(call crossbar_run,routed,$(CROSSBAR_FINAL_ODB)); \
	cat $(CROSSBAR)/global.log $(CROSSBAR)/routed.log | grep '^crossbar' | grep -v '^crossbar-report done' | awk '!seen[$$0]++'; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "crossbar-report: every figure read, $$(cat $(CROSSBAR)/*.log | grep -c '^crossbar finding') findings"

# The report must refuse the clock tree's database, which has no global
# route, and parasitics that stop after the block's first 2,000 nets.
# $(call crossbar_refused,NAME,VARIABLE,PATTERN)
crossbar_refused = log=$(BUILD)/fault/crossbar/$(1).log; \
  if $(MAKE) --no-print-directory crossbar-report CROSSBAR=$(BUILD)/fault/crossbar/$(1) $(2) > $$log 2>&1; then \
    echo "crossbar-report-fault FAIL: the report passed with $(2), see $$log"; exit 1; \
  elif ! grep -q '^crossbar-report FAIL: .*$(3)' $$log; then \
    echo "crossbar-report-fault FAIL: the report failed without '$(3)', see $$log"; exit 1; \
  fi; \
  grep -h '^crossbar-report FAIL: .*$(3)' $$log

crossbar-report-fault:
	@rm -rf $(BUILD)/fault/crossbar && mkdir -p $(BUILD)/fault/crossbar
	@test -f $(CROSSBAR_SPEF) || { echo "$@ FAIL: $(CROSSBAR_SPEF) is missing"; exit 1; }
	@awk '/^\*D_NET/ { nets++ } nets <= 2000' $(CROSSBAR_SPEF) > $(BUILD)/fault/crossbar/cut.spef
	@$(call crossbar_refused,no_route,CROSSBAR_GRT_ODB=$(BUILD)/cts.odb,no global route in)
	@$(call crossbar_refused,cut_spef,CROSSBAR_SPEF=$(BUILD)/fault/crossbar/cut.spef,crossbar nets have no parasitics)
	@echo "$@ PASS: the report refused both"

# floorplan and scan checks, on the placed layout unless told otherwise
# (make signoff runs them on the final one)
FLOORPLAN_CHECK_ODB ?= $(BUILD)/placed.odb

check-floorplan: $(FLOORPLAN_CHECK_ODB)
	FLOW_SETTINGS="$(FLOW_SETTINGS)" FLOORPLAN_ODB=$(BUILD)/floorplan.odb PLACED_ODB=$< $(PLACE_ROUTE) -exit flow/check_floorplan.tcl

# The bump check must fail with both north pads on one rail.
BUMPS_FAULT_RAILS ?= VSS VDD VSS VDD VSS VDD VDD

bumps-fault: $(BUILD)/floorplan.odb
	! BUMP_RAILS="$(BUMPS_FAULT_RAILS)" FLOORPLAN_ODB=$< $(PLACE_ROUTE) -exit flow/check_bumps.tcl > $(BUILD)/bumps-fault.log 2>&1
	@grep -m1 'has no whole pad over the north arm' $(BUILD)/bumps-fault.log

# The floorplan check must refuse a placement with a flipped macro.
check-floorplan-fault: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/fault
	PLACED_ODB=$< FAULT_ODB=$(BUILD)/fault/placed.odb $(PLACE_ROUTE) -exit tests/cases/flipped_macro.tcl > $(BUILD)/fault/flip.log 2>&1
	! FLOORPLAN_ODB=$(BUILD)/floorplan.odb PLACED_ODB=$(BUILD)/fault/placed.odb $(PLACE_ROUTE) -exit flow/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# make views writes what the controller's top level reads of the final block
# into build/views: layout, abstract and netlist, SPEF for each corner, a
# Liberty model for each mode and corner, and the constraints of each mode.

.PHONY: views views-eco1 views-1.0 views-level views-layout views-timing views-sdc views-check views-check-fault \
  views-timing-check views-timing-check-fault

VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hpt_top.$(corner).spef)
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode).,$(VIEW_CORNERS)))
VIEW_MODELS := $(foreach case,$(VIEW_CASES),$(VIEWS)/hpt_top.$(case).lib)

views-level: views-layout views-timing views-sdc
views-layout: $(addprefix $(VIEWS)/hpt_top.,gds def lef v)
views-timing: $(VIEW_MODELS) $(VIEW_SPEFS)
views-sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS)/hpt_top.$(mode).sdc)

# $(call view_log,LOG) shows the tail of a failed session's log
view_log = { tail -5 $(1); echo "see $(1)"; false; }

# layout, abstract and netlist
$(VIEWS)/hpt_top.gds $(VIEWS)/hpt_top.def: $(VIEWS)/hpt_top.%: $(LEVEL_DIR)/hpt_top.%
	@mkdir -p $(@D)
	cp $< $@

# VIEW_BLOAT sets how far the abstract's shapes grow before they merge, in
# spacings: 1 unless a level passes another. With VIEW_COVER=1 the routing
# layers M1 to M7 are covered by a few obstructions instead, cut back beside
# each pin.
VIEW_BLOAT ?=
VIEW_COVER ?=

$(VIEWS)/hpt_top.lef $(VIEWS)/hpt_top.v &: $(LEVEL_ODB) flow/views_layout.tcl flow/views_cover.py
	@mkdir -p $(VIEW_WORK)
	$(if $(VIEW_BLOAT),VIEW_BLOAT=$(VIEW_BLOAT)) $(if $(VIEW_COVER),VIEW_COVER=$(VIEW_COVER)) VIEW_ODB=$< VIEW_LEF=$(VIEWS)/hpt_top.lef VIEW_NETLIST=$(VIEWS)/hpt_top.v \
	  $(PLACE_ROUTE) -exit flow/views_layout.tcl > $(VIEW_WORK)/layout.log 2>&1 || $(call view_log,$(VIEW_WORK)/layout.log)

# a test top routed to every pin of the abstract
views-check: $(VIEWS)/hpt_top.lef flow/views_check.tcl
	@rm -rf $(VIEW_WORK)/check && mkdir -p $(VIEW_WORK)/check
	@VIEW_LEF=$(abspath $<) VIEW_CHECK_DIR=$(abspath $(VIEW_WORK)/check) \
	  $(PLACE_ROUTE) -exit flow/views_check.tcl > $(VIEW_WORK)/check/check.log 2>&1; status=$$?; \
	  grep -h "^views-check" $(VIEW_WORK)/check/check.log || tail -3 $(VIEW_WORK)/check/check.log; \
	  test $$status -eq 0 && grep -q "^views-check PASS" $(VIEW_WORK)/check/check.log

# The check must refuse an abstract written with the writer's default
# merging, whose obstructions crowd three pins on the south edge.
views-check-fault: $(BUILD)/final.odb flow/views_layout.tcl flow/views_check.tcl
	@rm -rf $(BUILD)/fault/views && mkdir -p $(BUILD)/fault/views/check
	@VIEW_ODB=$< VIEW_LEF=$(BUILD)/fault/views/hpt_top.lef VIEW_NETLIST=$(BUILD)/fault/views/hpt_top.v VIEW_BLOAT=10 VIEW_COVER=0 \
	  $(PLACE_ROUTE) -exit flow/views_layout.tcl > $(BUILD)/fault/views/layout.log 2>&1
	@if VIEW_LEF=$(abspath $(BUILD)/fault/views/hpt_top.lef) VIEW_CHECK_DIR=$(abspath $(BUILD)/fault/views/check) \
	  $(PLACE_ROUTE) -exit flow/views_check.tcl > $(BUILD)/fault/views/check.log 2>&1; then \
	  echo "$@ FAIL: the check passed"; exit 1; \
	elif ! grep -q "^views-check FAIL" $(BUILD)/fault/views/check.log; then \
	  echo "$@ FAIL: the check stopped without its verdict, see $(BUILD)/fault/views/check.log"; exit 1; \
	fi
	@grep -h "^views-check:" $(BUILD)/fault/views/check.log
	@echo "$@ PASS: the check refused it"

# Liberty and SPEF
# The model writer has known limits. With both corners loaded it can give
# the fast model the slow clock-to-output, so each model is written in a
# session of its own with one corner's Liberty. It can also count the ports'
# driving cell into every arc, so the models are written from each mode's
# constraints with set_driving_cell taken out, and the top level drives the
# ports itself. It relates the arcs of a clock to that clock's first pin,
# which flow/views_timing.tcl mends for the shift clock.
$(VIEW_WORK)/hpt_top.%.sdc: $(MODE_SDC).%.sdc
	@mkdir -p $(@D)
	sed -E '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@ || { rm $@; false; }

$(VIEWS)/hpt_top.%.spef: $(LEVEL_ODB) flow/views_parasitics.tcl
	@mkdir -p $(VIEW_WORK)
	VIEW_ODB=$< VIEW_SPEF=$@ \
	  $(PLACE_ROUTE) -exit flow/views_parasitics.tcl > $(VIEW_WORK)/$*.spef.log 2>&1 || $(call view_log,$(VIEW_WORK)/$*.spef.log)

# $* is MODE.CORNER
view_mode = $(word 1,$(subst ., ,$*))
view_corner = $(word 2,$(subst ., ,$*))

$(VIEWS)/hpt_top.%.lib: $(LEVEL_ODB) $(VIEW_SPEFS) $(addprefix $(VIEW_WORK)/hpt_top.,$(addsuffix .sdc,$(VIEW_MODES))) flow/views_timing.tcl
	VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) VIEW_ODB=$< VIEW_SPEF=$(VIEWS)/hpt_top.$(view_corner).spef \
	  VIEW_SDC=$(VIEW_WORK)/hpt_top.$(view_mode).sdc VIEW_LIBERTY=$@ \
	  $(PLACE_ROUTE) -exit flow/views_timing.tcl > $(VIEW_WORK)/$*.log 2>&1 || $(call view_log,$(VIEW_WORK)/$*.log)

# constraints of each mode, as read on the routed block
$(VIEWS)/hpt_top.%.sdc: $(MODE_SDC).%.sdc $(LEVEL_ODB) $(VIEWS)/hpt_top.slow.spef flow/views_sdc.tcl
	VIEW_MODE_SDC=$< VIEW_ODB=$(LEVEL_ODB) VIEW_SPEF=$(VIEWS)/hpt_top.slow.spef VIEW_SDC=$@ \
	  $(PLACE_ROUTE) -exit flow/views_sdc.tcl > $(VIEW_WORK)/$*.sdc.log 2>&1 || $(call view_log,$(VIEW_WORK)/$*.sdc.log)

# models against flat timing
# A test top level puts a register of the controller's side on every pin of
# the block, and is timed in each mode and corner twice: with the block's
# model, and flat from its netlist and SPEF. Each pin's worst setup and hold
# slack at the top registers must agree within VIEW_TOLERANCE (ps), and a pin
# timed on one side only fails. On the run 09 layout the largest difference
# was 3.3 ps, at core_rst_n. Its port net alone has 2.7 ps of wire delay at
# SS in the block's own timing, which the flat timing leaves out because the
# net's driver lies at the top.
VIEW_TOLERANCE := 5
VIEW_TIMEOUT := 600
VIEW_TOP := tests/cases/abstract_top
VIEW_TOP_SDC ?= $(VIEW_TOP)
VIEW_TIMING_FILES := $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEWS)/hpt_top.v $(VIEW_TOP).v $(VIEW_TOP_SDC).func.sdc $(VIEW_TOP_SDC).shift.sdc \
  flow/views_timing_check.tcl flow/views_timing_compare.py

# $(call view_timing,MODEL DIR,WORK DIR) prints one line for each fault and
# fails if it finds any.
view_timing = rm -rf $(2) && mkdir -p $(2); failed=0; \
  for case in $(VIEW_CASES); do \
    mode=$${case%.*}; corner=$${case\#*.}; \
    VIEW_CORNER=$$corner VIEW_TOP=$(VIEW_TOP).v VIEW_TOP_SDC=$(VIEW_TOP_SDC).$$mode.sdc \
      VIEW_MODEL=$(1)/hpt_top.$$case.lib VIEW_SLACKS=$(2)/$$case.abstract.txt \
      timeout $(VIEW_TIMEOUT) $(PLACE_ROUTE) -exit flow/views_timing_check.tcl > $(2)/$$case.abstract.log 2>&1 || \
      { echo "views-timing-check FAIL: $$mode $$corner: the timing with the model stopped, see $(2)/$$case.abstract.log"; \
        failed=1; continue; }; \
    VIEW_CORNER=$$corner VIEW_TOP=$(VIEW_TOP).v VIEW_TOP_SDC=$(VIEW_TOP_SDC).$$mode.sdc \
      VIEW_NETLIST=$(VIEWS)/hpt_top.v VIEW_SPEF=$(VIEWS)/hpt_top.$$corner.spef VIEW_SLACKS=$(2)/$$case.flat.txt \
      timeout $(VIEW_TIMEOUT) $(PLACE_ROUTE) -exit flow/views_timing_check.tcl > $(2)/$$case.flat.log 2>&1 || \
      { echo "views-timing-check FAIL: $$mode $$corner: the flat timing stopped, see $(2)/$$case.flat.log"; \
        failed=1; continue; }; \
    python3 flow/views_timing_compare.py "$$mode $$corner" $(VIEW_TOLERANCE) \
      $(2)/$$case.abstract.txt $(2)/$$case.flat.txt || failed=1; \
  done; \
  if [ $$failed -eq 0 ]; then \
    echo "views-timing-check PASS: every pin within $(VIEW_TOLERANCE) ps in $(words $(VIEW_CASES)) modes and corners"; \
  else \
    echo "views-timing-check FAIL: see $(2)"; false; \
  fi

views-timing-check: $(VIEW_TIMING_FILES)
	@$(call view_timing,$(VIEWS),$(VIEW_WORK)/timing)

# The check must refuse a fast functional model whose hold arc at link_valid
# is 20 ps short, and a slow shift model without the setup arc of scan_in[3].
VIEW_FAULT := $(BUILD)/fault/views-timing
views-timing-check-fault: $(VIEW_TIMING_FILES) flow/views_model_fault.py
	@rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT)/models
	@cp $(VIEW_MODELS) $(VIEW_FAULT)/models/
	@python3 flow/views_model_fault.py move link_valid hold_rising -20 \
	  $(VIEWS)/hpt_top.func.fast.lib $(VIEW_FAULT)/models/hpt_top.func.fast.lib
	@python3 flow/views_model_fault.py remove 'scan_in[3]' setup_rising \
	  $(VIEWS)/hpt_top.shift.slow.lib $(VIEW_FAULT)/models/hpt_top.shift.slow.lib
	@if ($(call view_timing,$(VIEW_FAULT)/models,$(VIEW_FAULT)/check)) > $(VIEW_FAULT)/check.log 2>&1; then \
	  echo "$@ FAIL: the check passed"; exit 1; \
	fi
	@grep -h "FAIL: func fast: link_valid hold slack" $(VIEW_FAULT)/check.log || \
	  { echo "$@ FAIL: the moved arc was not found, see $(VIEW_FAULT)/check.log"; exit 1; }
	@grep -h "FAIL: shift slow: scan_in\[3\] setup is timed flat" $(VIEW_FAULT)/check.log || \
	  { echo "$@ FAIL: the removed arc was not found, see $(VIEW_FAULT)/check.log"; exit 1; }
	@echo "$@ PASS: the check refused both models"

# ---------------------------------------------------------------------------
# Verification checks
# Each ends on one PASS or FAIL line, and anything but a PASS fails. The
# netlists are variables, so a check can be pointed at the routed one:
#   make check-bist BIST_NETLIST=path/to/hpt_top.v

.PHONY: check-reset-x check-scan check-bist check-reset-x-fault check-scan-fault check-bist-fault check-bist-idle check-bist-idle-fault

CHECKS := $(BUILD)/checks
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODEL := models/fakeregfile_128x64.sv

# $(call run_bench,LABEL,LOG,COMMAND) shows the bench's last PASS or FAIL
# line. Only that PASS with a zero exit counts.
run_bench = { $(3) > $(2) 2>&1; status=$$?; \
  line=$$(grep -E '^(PASS|FAIL)' $(2) | tail -1); \
  echo "  $(1): $${line:-no verdict} (exit $$status, $(2))"; \
  [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; }

# $(call verdict,CHECK) closes a recipe that counts failed runs in $$failed
verdict = if [ $$failed -eq 0 ]; then echo "$(1) PASS"; else echo "$(1) FAIL"; exit 1; fi

# $(call need_file,CHECK,FILE)
need_file = test -f $(2) || { echo "$(1) FAIL: $(2) is missing"; exit 1; }

# $(call expect_refusal,CHECK,LOG,PATTERN,TARGET AND VARIABLES) runs a check
# on a bad input, which must fail with PATTERN in its output. Make does not
# pass -o down, so the sub-make is told here to keep the netlists that the
# outer target has built.
expect_refusal = if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
    -o $(CHECKS)/placed.v -o $(NETLIST) $(4) > $(2) 2>&1; then \
    echo "$(1) FAIL: the check passed, see $(2)"; exit 1; \
  elif ! grep -q "$(3)" $(2); then \
    echo "$(1) FAIL: the check failed without '$(3)', see $(2)"; exit 1; \
  fi; \
  grep -h "$(3)" $(2) | head -1

# cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# logic, so renamed copies stand in for them. The kit files come first in
# the list, since the copies' primitives sit behind the same defines and are
# skipped.
$(CHECKS)/cells/cells.f: $(KIT_MODELS)
	@mkdir -p $(@D)
	@for vt in L SL; do for model in $(KIT_MODELS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	done; done
	@printf '%s\n' $(KIT_MODELS) $(KIT_VERILOG)/empty.v $(@D)/*_L.v $(@D)/*_SL.v > $@

$(CHECKS)/placed.v: $(BUILD)/placed.odb
	@mkdir -p $(@D)
	$(call CHECK_WRITE_NETLIST,$<,$@)

# reset from X: the RTL and a netlist
RESET_X_NETLIST ?= $(NETLIST)
RESET_X_DIR ?= $(CHECKS)/reset_x

# $(call reset_x_rtl,DIR,RTL_FILES)
reset_x_rtl = printf '%s\n' $(filter %_pkg.sv,$(2)) $(filter-out %_pkg.sv,$(2)) $(MACRO_MODEL) \
    $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_x/hpt_reset_x_tb.sv > $(1)/rtl.f; \
  $(call run_bench,rtl,$(1)/rtl.log,$(CHECK_SIM) -f $(1)/rtl.f --top hpt_reset_x_tb $(LEVEL_PERIOD))

check-reset-x: $(CHECKS)/cells/cells.f $(filter $(NETLIST),$(RESET_X_NETLIST))
	@mkdir -p $(RESET_X_DIR)
	@$(call need_file,$@,$(RESET_X_NETLIST))
	@{ cat $<; printf '%s\n' $(MACRO_MODEL) $(RESET_X_NETLIST) tests/reset_x/hpt_reset_x_tb.sv; } > $(RESET_X_DIR)/netlist.f
	@failed=0; \
	$(call reset_x_rtl,$(RESET_X_DIR),$(RTL_FILES)) || failed=1; \
	$(call run_bench,netlist,$(RESET_X_DIR)/netlist.log,$(CHECK_SIM_NETLIST) -f $(RESET_X_DIR)/netlist.f --top hpt_reset_x_tb $(LEVEL_PERIOD)) || failed=1; \
	$(call verdict,$@)

# The reset check must fail on the RTL with the reset of the stream's
# valid flop taken out.
check-reset-x-fault:
	@test $$(grep -c "out_valid <= 1'b0;" $(RTL_DIR)/hpt_merge.sv) -eq 1 || \
	  { echo "$@ FAIL: no single reset line to remove"; exit 1; }
	@rm -rf $(CHECKS)/reset_x_fault && mkdir -p $(CHECKS)/reset_x_fault/rtl
	@cp $(RTL_FILES) $(CHECKS)/reset_x_fault/rtl/
	@sed -i "/out_valid <= 1'b0;/d" $(CHECKS)/reset_x_fault/rtl/hpt_merge.sv
	@if $(call reset_x_rtl,$(CHECKS)/reset_x_fault,$(addprefix $(CHECKS)/reset_x_fault/rtl/,$(notdir $(RTL_FILES)))); then \
	  echo "$@ FAIL: the check passed"; exit 1; \
	elif ! grep -q "rpt_tvalid X or Z" $(CHECKS)/reset_x_fault/rtl.log; then \
	  echo "$@ FAIL: the check failed without an X on rpt_tvalid"; exit 1; \
	fi
	@echo "$@ PASS: the check refused it"

# scan shift through every chain of the placed netlist
SCAN_NETLIST ?= $(CHECKS)/placed.v
SCAN_DIR ?= $(CHECKS)/scan
SCAN_CHAINS ?= $(SCAN_DIR)/chains.f

check-scan: $(CHECKS)/cells/cells.f $(filter $(CHECKS)/placed.v,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@$(call need_file,$@,$(SCAN_NETLIST))
	@if [ "$(SCAN_CHAINS)" = "$(SCAN_DIR)/chains.f" ]; then \
	  python3 tests/scan/scan_chains.py list $(SCAN_NETLIST) $(SCAN_CHAINS) > $(SCAN_DIR)/chains.txt 2>&1; status=$$?; \
	  sed 's/^/  /' $(SCAN_DIR)/chains.txt; \
	  [ $$status -eq 0 ] || { echo "$@ FAIL: the chains could not be traced"; exit 1; }; \
	fi
	@$(call need_file,$@,$(SCAN_CHAINS))
	@{ cat $<; printf '%s\n' $(MACRO_MODEL) $(SCAN_NETLIST) tests/scan/hpt_scan_tb.sv; } > $(SCAN_DIR)/netlist.f
	@failed=0; \
	$(call run_bench,shift,$(SCAN_DIR)/shift.log,$(CHECK_SIM_NETLIST) -f $(SCAN_DIR)/netlist.f -f $(SCAN_CHAINS) --top hpt_scan_tb) || failed=1; \
	$(call verdict,$@)

# The scan check must refuse a netlist with chain 3 cut in the middle, by
# its trace and by shifting against the intact netlist's chain list.
check-scan-fault: $(CHECKS)/placed.v
	@rm -rf $(CHECKS)/scan_fault && mkdir -p $(CHECKS)/scan_fault
	@python3 tests/scan/scan_chains.py list $< $(CHECKS)/scan_fault/chains.f > /dev/null
	@python3 tests/scan/scan_chains.py cut $< 3 $(CHECKS)/scan_fault/cut.v
	@$(call expect_refusal,$@,$(CHECKS)/scan_fault/trace.log,chain 3 is cut,check-scan \
	  SCAN_NETLIST=$(CHECKS)/scan_fault/cut.v SCAN_DIR=$(CHECKS)/scan_fault/trace)
	@$(call expect_refusal,$@,$(CHECKS)/scan_fault/shift.log,shift: FAIL 1 of 8,check-scan \
	  SCAN_NETLIST=$(CHECKS)/scan_fault/cut.v SCAN_DIR=$(CHECKS)/scan_fault/shift SCAN_CHAINS=$(CHECKS)/scan_fault/chains.f)
	@grep "^chain 3:" $(CHECKS)/scan_fault/shift/shift.log
	@echo "$@ PASS: the check refused it"

# memory BIST through the link, clean and with a stuck-at bit
BIST_NETLIST ?= $(CHECKS)/placed.v
BIST_MODEL ?= $(MACRO_MODEL)
BIST_DIR ?= $(CHECKS)/bist
# SLICE,MACRO,ADDRESS,BIT,VALUE: the entry table of slice 2, BIST_FAIL bit 7
BIST_STUCK ?= 2,1,77,40,1

check-bist: $(CHECKS)/cells/cells.f $(filter $(CHECKS)/placed.v,$(BIST_NETLIST))
	@mkdir -p $(BIST_DIR)
	@$(call need_file,$@,$(BIST_NETLIST))
	@grep -q 'stuck=' $(BIST_MODEL) || { echo "$@ FAIL: $(BIST_MODEL) has no stuck-at option"; exit 1; }
	@{ cat $<; printf '%s\n' $(BIST_MODEL) $(BIST_NETLIST) tests/bist/hpt_bist_tb.sv; } > $(BIST_DIR)/netlist.f
	@failed=0; \
	$(call run_bench,clean,$(BIST_DIR)/clean.log,$(CHECK_SIM_NETLIST) -f $(BIST_DIR)/netlist.f --top hpt_bist_tb $(LEVEL_PERIOD)) || failed=1; \
	$(call run_bench,stuck $(BIST_STUCK),$(BIST_DIR)/stuck.log,$(CHECK_SIM_NETLIST) -f $(BIST_DIR)/netlist.f --top hpt_bist_tb +stuck=$(BIST_STUCK) $(LEVEL_PERIOD)) || failed=1; \
	$(call verdict,$@)

# The BIST check must refuse macros whose bit 0 always reads 1.
check-bist-fault: $(filter $(CHECKS)/placed.v,$(BIST_NETLIST))
	@rm -rf $(CHECKS)/bist_fault && mkdir -p $(CHECKS)/bist_fault
	@sed "s/read_word <= mem\[raddr_in\];/read_word <= mem[raddr_in] | 64'h1;/" $(BIST_MODEL) > $(CHECKS)/bist_fault/fakeregfile_128x64.sv
	@grep -q "64'h1;" $(CHECKS)/bist_fault/fakeregfile_128x64.sv || { echo "$@ FAIL: the model was not changed"; exit 1; }
	@$(call expect_refusal,$@,$(CHECKS)/bist_fault/check.log,clean: FAIL,check-bist \
	  BIST_MODEL=$(CHECKS)/bist_fault/fakeregfile_128x64.sv BIST_DIR=$(CHECKS)/bist_fault/run)
	@echo "$@ PASS: the check refused it"

# scan capture of the final netlist against the synthesized one
# Every chain is loaded with a random state, one capture edge is given with
# random inputs, and the chains are unloaded while the next state goes in.
# The synthesized netlist has no chains, so its flops are forced to the same
# state by name and it is clocked at the capture edge alone. The outputs,
# the register files' inputs and the clock gates' enables, which no flop
# sees in scan mode, are compared before the edge.
.PHONY: check-scan-capture check-scan-capture-fault

SCAN_CAPTURE_NETLIST ?= $(CHECKS)/final.v
SCAN_REFERENCE ?= $(NETLIST)
SCAN_CAPTURE_DIR ?= $(CHECKS)/scan_capture
SCAN_PATTERNS ?= 8

check-scan-capture: $(CHECKS)/cells/cells.f $(filter $(CHECKS)/placed.v $(CHECKS)/final.v,$(SCAN_CAPTURE_NETLIST)) \
    $(filter $(NETLIST),$(SCAN_REFERENCE))
	@mkdir -p $(SCAN_CAPTURE_DIR)
	@$(call need_file,$@,$(SCAN_CAPTURE_NETLIST))
	@$(call need_file,$@,$(SCAN_REFERENCE))
	@python3 tests/scan/scan_chains.py capture $(SCAN_CAPTURE_NETLIST) $(SCAN_REFERENCE) $(SCAN_CAPTURE_DIR) \
	  > $(SCAN_CAPTURE_DIR)/map.txt 2>&1; status=$$?; \
	  sed 's/^/  /' $(SCAN_CAPTURE_DIR)/map.txt; \
	  [ $$status -eq 0 ] || { echo "$@ FAIL: the flops could not be matched"; exit 1; }
	@{ cat $<; printf '%s\n' $(MACRO_MODEL) $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_DIR)/reference.v \
	  $(SCAN_CAPTURE_DIR)/capture_map.sv tests/scan/hpt_capture_tb.sv; } > $(SCAN_CAPTURE_DIR)/netlist.f
	@failed=0; \
	$(call run_bench,capture,$(SCAN_CAPTURE_DIR)/capture.log,$(CHECK_SIM_NETLIST) -f $(SCAN_CAPTURE_DIR)/netlist.f \
	  --top hpt_capture_tb +patterns=$(SCAN_PATTERNS)) || failed=1; \
	$(call verdict,$@)

# The capture check must refuse a netlist whose middle flop of chain 3 has
# its D tied high, and name that flop. Shifting alone cannot see this fault.
check-scan-capture-fault: $(filter $(CHECKS)/placed.v $(CHECKS)/final.v,$(SCAN_CAPTURE_NETLIST)) $(filter $(NETLIST),$(SCAN_REFERENCE))
	@rm -rf $(CHECKS)/scan_capture_fault && mkdir -p $(CHECKS)/scan_capture_fault
	@$(call need_file,$@,$(SCAN_CAPTURE_NETLIST))
	@python3 tests/scan/scan_chains.py stuck $(SCAN_CAPTURE_NETLIST) 3 1 $(CHECKS)/scan_capture_fault/stuck.v \
	  > $(CHECKS)/scan_capture_fault/stuck.txt || { echo "$@ FAIL: no flop to tie"; exit 1; }
	@cat $(CHECKS)/scan_capture_fault/stuck.txt
	@$(call expect_refusal,$@,$(CHECKS)/scan_capture_fault/check.log,capture: FAIL,check-scan-capture \
	  SCAN_CAPTURE_NETLIST=$(CHECKS)/scan_capture_fault/stuck.v SCAN_CAPTURE_DIR=$(CHECKS)/scan_capture_fault/run)
	@victim=$$(sed -n 's/^D of \(.*\) tied to .*/\1/p' $(CHECKS)/scan_capture_fault/stuck.txt); \
	  grep -F "unload: $$victim " $(CHECKS)/scan_capture_fault/run/capture.log | head -1; \
	  others=$$(grep ' unload: ' $(CHECKS)/scan_capture_fault/run/capture.log | grep -vcF "unload: $$victim "); \
	  grep -qF "unload: $$victim " $(CHECKS)/scan_capture_fault/run/capture.log && [ $$others -eq 0 ] || \
	    { echo "$@ FAIL: the check did not name the tied flop alone"; exit 1; }
	@echo "$@ PASS: the check refused it"

# ---------------------------------------------------------------------------
# Continuous integration
# make ci runs the steps below in order and stops at the first that fails.
# Each step prints its time. The derivative is the level in work, so its
# bench runs with coverage and mutants. Releases 1.0, 1.1 and 1.3 run their
# benches, and their coverage and mutants, like release 1.2's bench (release
# 1.1's sources at 1.0 ns), run in make signoff.

.PHONY: ci ci-release ci-placed ci-signoff ci-signoffs ci-eco1 ci-checks ci-checks-fault ci-equivalence ci-equivalence-fault ci-early

CI_SIGNOFF_ONLY ?= lock,design,bench
CI_FUNC_SDC ?= $(LEVEL_SDC).func.sdc
CI_SDC_FILES ?= $(sort $(wildcard $(LEVEL_SDC).*.sdc))
CI_FAULT := $(BUILD)/ci_fault
CI_EQUIV := $(BUILD)/equivalence

# $(call ci_step,TARGET)
ci_step = @start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1); then \
    echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
  else \
    echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
  fi

ci:
	@mkdir -p $(BUILD)
	$(call ci_step,check-tools)
	$(call ci_step,release14-src)
	$(call ci_step,two-slice-src)
	@$(MAKE) --no-print-directory -j4 --output-sync=target ci-r14-signoff ci-r14 ci-2s-signoff ci-2s
	@echo "ci: all steps passed"

# Every level's bench build is one long compile, and the layouts take a few
# minutes each, so all of them run side by side. Each sign-off run takes the
# command's own thread count unless CI_SIGNOFF_CORES gives one: at 3 threads
# release 1.0's mutants took 1,810 s, where they took 601 s with the default.
CI_SIGNOFF_CORES ?=

# the layout steps and own checks of the placed layout, with their fault
# cases, for the level that make's variables give
ci-release:
	$(call ci_step,place)
	$(call ci_step,ci-checks)
	$(call ci_step,ci-equivalence)
	$(call ci_step,ci-early)
	$(call ci_step,check-floorplan)
	$(call ci_step,ci-checks-fault)
	$(call ci_step,bumps-fault)
	$(call ci_step,check-floorplan-fault)
	$(call ci_step,check-reset-x)
	$(call ci_step,check-scan)
	$(call ci_step,check-bist)
	$(call ci_step,check-reset-x-fault)
	$(call ci_step,check-scan-fault)
	$(call ci_step,check-bist-fault)
	@echo "ci: layout steps passed"

# the placed-database steps, for the level that make's variables give
ci-placed:
	$(call ci_step,place)
	$(call ci_step,ci-checks)
	$(call ci_step,ci-early)
	$(call ci_step,ci-equivalence)

# sign-off runs
# $(call ci_signoff,OPTIONS,LOG,VERDICTS[,CONFIG]) passes only on one of
# VERDICTS (as PARTIAL|OPEN) on the last line, with exit 0.
ci_signoff = @mkdir -p $(BUILD); signoff run $(or $(4),signoff/hpt_top.toml) $(if $(CI_SIGNOFF_CORES),-j $(CI_SIGNOFF_CORES)) $(1) > $(2) 2>&1; status=$$?; \
  cat $(2); verdict=$$(tail -1 $(2) | grep -oE '^SIGNOFF [A-Z]+'); \
  echo "$$status $$verdict" | grep -qxE '0 SIGNOFF ($(3))' || \
    { echo "ci: $${verdict:-no verdict} with exit $$status, not SIGNOFF $(3)"; exit 1; }

ci-signoff:
	$(call ci_signoff,--only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff-ci,$(BUILD)/signoff-ci.txt,PARTIAL|OPEN)

ci-signoffs:
	@$(MAKE) --no-print-directory -j2 ci-signoff ci-eco1
	@echo "ci: release 1.0 and 1.1 benches passed"

# ECO 1's RTL and bench, on the patched copy
CI_ECO1_ONLY ?= lock,design,bench

ci-eco1: $(ECO1_SRC)/patched
	$(call ci_signoff,--only $(CI_ECO1_ONLY) --out $(BUILD)/signoff-ci-eco1,$(BUILD)/signoff-ci-eco1.txt,PARTIAL|OPEN,signoff/hpt_top_eco1.toml)

ci-early: $(BUILD)/placed.def
	$(call ci_signoff,--early $< --out $(BUILD)/signoff-early,$(BUILD)/signoff-early.txt,PARTIAL,$(SIGNOFF_CONFIG))

# ---------------------------------------------------------------------------
# The bench at another core_clk period
# make bench-period BENCH_CORE_NS=1.0 runs the design and bench checks of
# both levels from copies of their design files with that period, side by
# side. The bench keeps ing_clk at 1.25 ns (0.9 times the core period in the
# capacity run) and reaches every phase that it asks for at any ratio.

.PHONY: bench-period bench-period-1.0 bench-period-eco1 bench-phase-fault

BENCH_CORE_NS ?= 1.0
BENCH_PERIOD := $(BUILD)/bench-$(BENCH_CORE_NS)
BENCH_ONLY := design,bench

# $(call period_design,DESIGN FILE,COPY[,EXTRA PLUSARG FOR THE RESET RUNS])
period_design = @mkdir -p $(dir $(2)); python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); clock = design["clocks"][0]; \
  assert clock["port"] == "core_clk", clock; clock["period_ns"] = float(sys.argv[3]); \
  extra = sys.argv[4:]; \
  design["bench"]["plusargs"] = [entry + " " + extra[0] for entry in design["bench"]["plusargs"] \
    if entry.startswith("+test=reset,release")] if extra else design["bench"]["plusargs"]; \
  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $(2) $(BENCH_CORE_NS) $(3)

bench-period:
	@$(MAKE) --no-print-directory -j2 bench-period-1.0 bench-period-eco1

bench-period-1.0:
	$(call period_design,design.json,$(BENCH_PERIOD)/hpt_top.json)
	$(call ci_signoff,--only $(BENCH_ONLY) -D design_file=$(BENCH_PERIOD)/hpt_top.json --out $(BENCH_PERIOD)/hpt_top,$(BENCH_PERIOD)/hpt_top.txt,PARTIAL)

bench-period-eco1: $(ECO1_SRC)/patched
	$(call period_design,eco/hpt_top_eco1.json,$(BENCH_PERIOD)/hpt_top_eco1.json)
	$(call ci_signoff,--only $(BENCH_ONLY) -D design_file=$(BENCH_PERIOD)/hpt_top_eco1.json --out $(BENCH_PERIOD)/hpt_top_eco1,$(BENCH_PERIOD)/hpt_top_eco1.txt,PARTIAL,signoff/hpt_top_eco1.toml)

# With +fixed_phase the bench only searches the free-running pair of clocks,
# which at 1.0 and 1.25 ns meet in four phases. The reset sweeps must then
# fail and list the phases that they missed.
bench-phase-fault:
	$(call period_design,design.json,$(BUILD)/fault/bench-phase/hpt_top.json,+fixed_phase)
	@$(call expect_refusal,$@,$(BUILD)/fault/bench-phase/signoff.txt,FAIL  *bench,bench-phase-run)
	@grep -h "phases reached" $(BUILD)/fault/bench-phase/out/bench/run.*.log
	@grep -c "phase missed" $(BUILD)/fault/bench-phase/out/bench/run.*.log | sed 's/^/phases missed: /'
	@grep -q "phase missed" $(BUILD)/fault/bench-phase/out/bench/run.*.log || { echo "$@ FAIL: no phase was listed as missed"; exit 1; }
	@echo "$@ PASS: the bench refused it"

.PHONY: bench-phase-run
bench-phase-run:
	signoff run signoff/hpt_top.toml --only design,bench -D design_file=$(BUILD)/fault/bench-phase/hpt_top.json \
	  --out $(BUILD)/fault/bench-phase/out

# checks on the placed database
# $(call ci_placed_checks,ODB,FUNCTIONAL SDC FILES,SDC FILES,LOG)
ci_placed_checks = PLACED_ODB=$(1) FUNC_SDC="$(2)" SDC_FILES="$(3)" SETUP_REPORT=$(basename $(4)).setup.txt \
  $(PLACE_ROUTE) -exit flow/check_placed.tcl > $(4) 2>&1

ci-checks: $(BUILD)/placed.odb
	@$(call ci_placed_checks,$<,$(CI_FUNC_SDC),$(CI_SDC_FILES),$(BUILD)/check_placed.log); status=$$?; \
	  grep -E '^(ok  |FAIL|     )' $(BUILD)/check_placed.log; \
	  [ $$status -eq 0 ] || { tail -5 $(BUILD)/check_placed.log; exit 1; }

# Each bad input in tests/cases must make the checks fail with PATTERN.
# $(call ci_refused,CASE,ODB,FUNCTIONAL SDC FILES,SDC FILES,PATTERN)
ci_refused = log=$(CI_FAULT)/$(basename $(1)).log; \
  if $(call ci_placed_checks,$(2),$(3),$(4),$$log); then \
    echo "$(1): the checks passed, see $$log"; exit 1; \
  elif ! grep -q '^FAIL.*$(5)' $$log; then \
    echo "$(1): the checks failed without '$(5)', see $$log"; exit 1; \
  fi; \
  echo "$(1): $$(grep -m1 '^FAIL.*$(5)' $$log)"

ci-checks-fault: $(BUILD)/placed.odb
	@rm -rf $(CI_FAULT) && mkdir -p $(CI_FAULT)
	@for case in open_supply overlapping_macro; do \
	  PLACED_ODB=$< FAULT_ODB=$(CI_FAULT)/$$case.odb $(PLACE_ROUTE) -exit tests/cases/$$case.tcl \
	    > $(CI_FAULT)/$$case.odb.log 2>&1 || { tail -5 $(CI_FAULT)/$$case.odb.log; exit 1; }; \
	done
	@$(call ci_refused,unmatched_port.sdc,$<,$(CI_FUNC_SDC),$(CI_SDC_FILES) tests/cases/unmatched_port.sdc,matched nothing)
	@$(call ci_refused,untimed_output.sdc,$<,$(CI_FUNC_SDC) tests/cases/untimed_output.sdc,$(CI_SDC_FILES),rpt_tlast)
	@$(call ci_refused,open_supply.tcl,$(CI_FAULT)/open_supply.odb,$(CI_FUNC_SDC),$(CI_SDC_FILES),supply pins are off)
	@$(call ci_refused,overlapping_macro.tcl,$(CI_FAULT)/overlapping_macro.odb,$(CI_FUNC_SDC),$(CI_SDC_FILES),overlaps)
	@echo "$@ PASS: the checks refused every case"

# equivalence of the placed netlist, scan chains stitched, with the RTL
ci-equivalence: $(CI_EQUIV)/passed

$(CI_EQUIV)/passed: $(CHECKS)/placed.v $(RTL_FILES) $(EQUIV_FILES)
	$(call EQUIV_PREPARE,$<,$(CI_EQUIV))
	@$(call EQUIV_RUN,$(CI_EQUIV)); [ $$status -eq 0 ]
	@touch $@

# The proof must find one AND2 cell of the placed netlist turned into an OR2.
# It takes some three minutes, so CI leaves it out.
ci-equivalence-fault: $(CI_EQUIV)/passed
	@rm -rf $(CI_EQUIV)_fault && mkdir -p $(CI_EQUIV)_fault
	@cp -r $(CI_EQUIV)/in $(CI_EQUIV)/job.yaml $(CI_EQUIV)_fault/
	@sed -i '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(CI_EQUIV)_fault/in/net.v
	@! cmp -s $(CI_EQUIV)/in/net.v $(CI_EQUIV)_fault/in/net.v || { echo "$@ FAIL: no AND2 cell to change"; exit 1; }
	@$(call EQUIV_RUN,$(CI_EQUIV)_fault); [ $$status -eq 1 ] || { echo "$@ FAIL: the proof found no difference"; exit 1; }
	@echo "$@ PASS: the proof found the changed cell"

# ---------------------------------------------------------------------------
# Power virus, IR map and threshold flavors
# The figures come from the layout in POWER_DEF, the placed one until a
# routed layout exists, and are estimates there: parasitics from placement
# and no clock tree. A routed run takes its own DEF and SPEF:
#   make ir-map POWER_DEF=build/flow/final/hpt_top.def POWER_SPEF=path/to/typical.spef
# POWER_UPDATE can name another table of the update window, such as the
# sign-off run's power/instances.tsv. Units still come from our own table.

.PHONY: power-virus ir-map ir-map-one-bump ir-map-final ir-map-base ir-map-base-fault ir-hot-spots \
  ir-pictures ir-pictures-base ir-map-old ir-hot-spots-old ir-pictures-old oldgrid-fault check-vt check-vt-fault

POWER := $(BUILD)/power
POWER_DEF ?= $(BUILD)/placed.def
POWER_SPEF ?=
POWER_UPDATE ?= $(POWER)/update.tsv
POWER_REPORT ?= $(POWER)/report.tsv
IR_SCALE ?= 1.25
# virus composition: the link's share of the slices' rate, and each macro's mW
POWER_RATE_SCALE ?= 9/8
POWER_MACRO_MW ?= 2.0
POWER_ALSO_SCALED ?=
IR_LIMIT_PCT ?= 3.0
IR_HOT_PCT ?= 2.7
VT_DESIGN ?= $(POWER_DEF)
VT_LIMIT_PCT ?= 32

power_env = POWER_DEF=$(abspath $(POWER_DEF)) POWER_SPEF=$(POWER_SPEF)
power_tool = openroad -threads $(NUM_CORES) -exit

# $(call power_log,LOG) shows the tail of a failed step's log
power_log = { tail -5 $(1); echo "see $(1)"; false; }

power-virus: $(POWER)/virus.txt

# netlist, and the update and report windows of the workload run on it
$(POWER)/netlist.v: $(POWER_DEF) flow/power_setup.tcl flow/power_netlist.tcl
	@mkdir -p $(@D)
	$(power_env) POWER_NETLIST=$@ $(power_tool) flow/power_netlist.tcl > $@.log 2>&1 || $(call power_log,$@.log)

$(POWER)/update.vcd $(POWER)/report.vcd: $(POWER)/%.vcd: $(POWER)/netlist.v $(CHECKS)/cells/cells.f $(MACRO_MODEL) \
    $(TB_DIR)/hpt_model.sv $(TB_DIR)/hpt_tb.sv flow/power_window.sv
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODEL) $< $(TB_DIR)/hpt_model.sv $(TB_DIR)/hpt_tb.sv flow/power_window.sv; } > $(POWER)/$*.f
	$(CHECK_SIM_NETLIST) -f $(POWER)/$*.f --top hpt_tb +test=workload +window=$* +dump=$@ $(LEVEL_PERIOD) > $(POWER)/$*.sim.log 2>&1 || \
	  $(call power_log,$(POWER)/$*.sim.log)
	@! grep -m5 -E '^(ERROR|BENCH FAIL)' $(POWER)/$*.sim.log || { rm -f $@; false; }
	@grep "POWER WINDOW" $(POWER)/$*.sim.log

# per-instance power of each window
$(POWER)/update.tsv $(POWER)/report.tsv: $(POWER)/%.tsv: $(POWER)/%.vcd flow/power_setup.tcl flow/power_instances.tcl
	$(power_env) POWER_VCD=$(abspath $<) POWER_SCOPE=hpt_tb/dut POWER_TABLE=$(abspath $@) \
	  $(power_tool) flow/power_instances.tcl > $(POWER)/$*.power.log 2>&1 || $(call power_log,$(POWER)/$*.power.log)

$(POWER)/virus.txt: $(POWER_UPDATE) $(POWER_REPORT) $(POWER)/update.tsv flow/power_virus.py
	python3 flow/power_virus.py --update $(POWER_UPDATE) --report $(POWER_REPORT) --units $(POWER)/update.tsv \
	  --rate-scale $(POWER_RATE_SCALE) --macro-mw $(POWER_MACRO_MW) $(if $(POWER_ALSO_SCALED),--also-scale $(POWER_ALSO_SCALED)) --out $@ --instances $(POWER)/virus.tsv

# IR drop of both rails at IR_SCALE times the virus
# $(call ir_map,DIR,BUMPS,DEF,LABEL,OPTIONS) runs the analysis and the map, with
# BUMPS pads a rail if given, on DEF instead of POWER_DEF if given, and with
# further OPTIONS of the map script
ir_map = mkdir -p $(1) && \
  { $(power_env) $(if $(3),POWER_DEF=$(abspath $(3))) IR_DIR=$(abspath $(1)) IR_POWER=$(abspath $(POWER)/virus.tsv) \
    IR_COLUMN=virus_w IR_SCALE=$(IR_SCALE) IR_BUMPS=$(2) \
    $(power_tool) flow/ir_map.tcl > $(1)/ir_map.log 2>&1 || $(call power_log,$(1)/ir_map.log); } && \
  python3 flow/ir_map.py --dir $(1) --log $(1)/ir_map.log --limit $(IR_LIMIT_PCT) --hot $(IR_HOT_PCT) \
    --scale $(IR_SCALE) --virus $(POWER)/virus.txt --label "$(or $(4),$(IR_SCALE) X VIRUS WORST)" $(5)

ir-map: $(POWER)/virus.txt
	@$(call ir_map,$(POWER)/ir)

# The map must fail with a single bump pad on each rail.
ir-map-one-bump: $(POWER)/virus.txt
	@mkdir -p $(POWER)/ir_one_bump
	@if ($(call ir_map,$(POWER)/ir_one_bump,1)) > $(POWER)/ir_one_bump/map.txt 2>&1; then \
	  cat $(POWER)/ir_one_bump/map.txt; echo "$@ FAIL: the map passed with one bump a rail"; exit 1; \
	fi
	@grep -E "^  (VDD|VSS): worst|ir-map FAIL" $(POWER)/ir_one_bump/map.txt
	@echo "$@ PASS: the map refused one bump a rail"

# maps of the final layout, with its local fixes and on its base grid alone
# The base layout is the final one with its supply wiring rebuilt by pdn.tcl
# and bumps.tcl alone. The script refuses a rebuild that is not wholly part
# of the final layout, and lists the shapes that the rebuild leaves out.
# The rebuild runs in the flow's own tool, whose grid generator made the
# final grid. On the derivative's outline OpenROAD's ends the north arm's
# M8 straps 15 nm further east than the flow did, so its rebuild is refused.
ir_base_tool = $(PLACE_ROUTE) -exit
IR_DEF ?= $(LEVEL_DIR)/hpt_top.def
IR_BASE := $(POWER)/base
IR_PICTURES := doc/pictures

$(IR_BASE)/hpt_top.def: $(IR_DEF) flow/ir_base_grid.tcl flow/power_setup.tcl flow/pdn.tcl flow/bumps.tcl
	@mkdir -p $(@D)
	@POWER_DEF=$(abspath $<) IR_BASE_DEF=$(abspath $@) IR_BASE_REMOVED=$(abspath $(@D)/removed.csv) \
	  $(ir_base_tool) flow/ir_base_grid.tcl > $@.log 2>&1 || { grep "^Base grid" $@.log; $(call power_log,$@.log); }
	@grep "^Base grid" $@.log

# The power table is that of the layout mapped, unless POWER_DEF names another.
ir-map-final ir-map-base ir-hot-spots ir-pictures ir-pictures-base: POWER_DEF = $(IR_DEF)

$(POWER)/ir_final/map.txt: IR_MAP_DEF = $(IR_DEF)
$(POWER)/ir_final/map.txt: IR_MAP_LABEL = $(IR_SCALE) X VIRUS WORST
$(POWER)/ir_base/map.txt: IR_MAP_DEF = $(IR_BASE)/hpt_top.def
$(POWER)/ir_base/map.txt: IR_MAP_LABEL = BASE GRID WORST
$(POWER)/ir_final/map.txt: $(IR_DEF)
$(POWER)/ir_base/map.txt: $(IR_BASE)/hpt_top.def
$(POWER)/ir_final/map.txt $(POWER)/ir_base/map.txt: $(POWER)/virus.txt flow/ir_map.tcl flow/ir_map.py flow/power_setup.tcl
	@mkdir -p $(@D) && rm -f $@
	@($(call ir_map,$(@D),,$(IR_MAP_DEF),$(IR_MAP_LABEL))) > $(@D)/map.new; status=$$?; cat $(@D)/map.new; \
	  [ $$status -eq 0 ] && mv $(@D)/map.new $@

ir-map-final: $(POWER)/ir_final/map.txt
ir-map-base: $(POWER)/ir_base/map.txt

# every tile over IR_HOT_PCT before or after the fixes, or the worst ones
ir-hot-spots: $(POWER)/ir_final/map.txt $(POWER)/ir_base/map.txt
	@python3 flow/ir_map.py --dir $(POWER)/ir_final --log $(POWER)/ir_final/ir_map.log --limit $(IR_LIMIT_PCT) \
	  --hot $(IR_HOT_PCT) --scale $(IR_SCALE) --label "$(IR_SCALE) X VIRUS WORST" --units $(POWER)/virus.tsv \
	  --before $(POWER)/ir_base --fixes $(IR_BASE)/removed.csv --table $(POWER)/ir_hot_spots.csv \
	  > $(POWER)/ir_hot_spots.txt; status=$$?; sed -n '/^Hot spots/,$$p' $(POWER)/ir_hot_spots.txt; \
	  grep "ir-map FAIL" $(POWER)/ir_hot_spots.txt; exit $$status

# The pictures in doc/pictures are made here and committed.
ir-pictures: $(POWER)/ir_final/map.txt
	@mkdir -p $(IR_PICTURES)
	cp $(POWER)/ir_final/VDD.png $(IR_PICTURES)/ir_vdd.png
	cp $(POWER)/ir_final/VSS.png $(IR_PICTURES)/ir_vss.png

ir-pictures-base: $(POWER)/ir_base/map.txt
	@mkdir -p $(IR_PICTURES)
	cp $(POWER)/ir_base/VDD.png $(IR_PICTURES)/ir_vdd_base.png
	cp $(POWER)/ir_base/VSS.png $(IR_PICTURES)/ir_vss_base.png

# The base grid must be refused when the final layout lacks one of its M8
# straps, as it would after pdn.tcl changed without a new layout.
ir-map-base-fault: $(IR_DEF)
	@mkdir -p $(POWER)/base_fault
	@awk '/^SPECIALNETS/ { grid = 1 } grid && !done && / NEW M8 2000 \+ SHAPE STRIPE / { done = 1; next } { print }' \
	  $< > $(POWER)/base_fault/final.def
	@! cmp -s $< $(POWER)/base_fault/final.def || { echo "$@ FAIL: no M8 strap to take out"; exit 1; }
	@if POWER_DEF=$(abspath $(POWER)/base_fault/final.def) IR_BASE_DEF=$(abspath $(POWER)/base_fault/hpt_top.def) \
	  IR_BASE_REMOVED=$(abspath $(POWER)/base_fault/removed.csv) \
	  $(ir_base_tool) flow/ir_base_grid.tcl > $(POWER)/base_fault/log 2>&1; then \
	  echo "$@ FAIL: the base grid was taken from a layout that lacks one of its straps"; exit 1; \
	fi
	@grep -m1 "^Base grid: .* not in the final layout" $(POWER)/base_fault/log || \
	  { tail -3 $(POWER)/base_fault/log; echo "$@ FAIL: the script failed for another reason"; exit 1; }
	@echo "$@ PASS: the base grid refused a final layout without one of its straps"

# the final layout on the grid of before run 05
# The old grid is the "before" of the hot-spot table, so its map reports the
# limit without failing on it. It must still run and read, or the target
# fails. The second variant adds today's M7 straps over the register files
# to the old grid, to tell that change apart from the denser M8 and M9.
IR_OLD := $(POWER)/old
IR_OLD_M7 := $(POWER)/old_m7

ir-map-old ir-hot-spots-old ir-pictures-old: POWER_DEF = $(IR_DEF)

$(IR_OLD)/hpt_top.def: IR_OLD_MACRO_M7 = 0
$(IR_OLD_M7)/hpt_top.def: IR_OLD_MACRO_M7 = 1
$(IR_OLD)/hpt_top.def $(IR_OLD_M7)/hpt_top.def: $(IR_DEF) flow/ir_old_grid.tcl flow/power_setup.tcl flow/bumps.tcl
	@mkdir -p $(@D)
	@POWER_DEF=$(abspath $<) IR_OLD_DEF=$(abspath $@) IR_OLD_MACRO_M7=$(IR_OLD_MACRO_M7) \
	  $(power_tool) flow/ir_old_grid.tcl > $@.log 2>&1 || { grep "^Old grid" $@.log; $(call power_log,$@.log); }
	@grep "^Old grid" $@.log

$(POWER)/ir_old/map.txt: IR_MAP_DEF = $(IR_OLD)/hpt_top.def
$(POWER)/ir_old/map.txt: IR_MAP_LABEL = OLD GRID WORST
$(POWER)/ir_old_m7/map.txt: IR_MAP_DEF = $(IR_OLD_M7)/hpt_top.def
$(POWER)/ir_old_m7/map.txt: IR_MAP_LABEL = OLD GRID M7 WORST
$(POWER)/ir_old/map.txt: $(IR_OLD)/hpt_top.def
$(POWER)/ir_old_m7/map.txt: $(IR_OLD_M7)/hpt_top.def
$(POWER)/ir_old/map.txt $(POWER)/ir_old_m7/map.txt: $(POWER)/virus.txt flow/ir_map.tcl flow/ir_map.py flow/power_setup.tcl
	@mkdir -p $(@D) && rm -f $@
	@($(call ir_map,$(@D),,$(IR_MAP_DEF),$(IR_MAP_LABEL),--report-limit)) > $(@D)/map.new; status=$$?; cat $(@D)/map.new; \
	  [ $$status -eq 0 ] && mv $(@D)/map.new $@

ir-map-old: $(POWER)/ir_old/map.txt

# every tile over IR_HOT_PCT on the old grid, with its drop after each change
ir-hot-spots-old: $(POWER)/ir_old/map.txt $(POWER)/ir_old_m7/map.txt $(POWER)/ir_base/map.txt $(POWER)/ir_final/map.txt
	@python3 flow/ir_map.py --dir $(POWER)/ir_old --log $(POWER)/ir_old/ir_map.log --limit $(IR_LIMIT_PCT) \
	  --hot $(IR_HOT_PCT) --scale $(IR_SCALE) --label "OLD GRID WORST" --units $(POWER)/virus.tsv --report-limit \
	  --m7 $(POWER)/ir_old_m7 --before $(POWER)/ir_base --after $(POWER)/ir_final --fixes $(IR_BASE)/removed.csv \
	  --old-table $(POWER)/ir_hot_spots_old.csv > $(POWER)/ir_hot_spots_old.txt; status=$$?; \
	  sed -n '/^Old grid hot spots/,$$p' $(POWER)/ir_hot_spots_old.txt; grep "ir-map FAIL" $(POWER)/ir_hot_spots_old.txt; exit $$status

ir-pictures-old: $(POWER)/ir_old/map.txt
	@mkdir -p $(IR_PICTURES)
	cp $(POWER)/ir_old/VDD.png $(IR_PICTURES)/ir_vdd_old.png
	cp $(POWER)/ir_old/VSS.png $(IR_PICTURES)/ir_vss_old.png

# The old grid must be refused for a final layout that lacks one of the M5
# straps that the two grids share, since it would then add wiring that the
# layout does not have.
oldgrid-fault: $(IR_DEF)
	@mkdir -p $(POWER)/old_fault
	@awk '/^SPECIALNETS/ { grid = 1 } grid && !done && / NEW M5 120 \+ SHAPE STRIPE / { done = 1; next } { print }' \
	  $< > $(POWER)/old_fault/final.def
	@! cmp -s $< $(POWER)/old_fault/final.def || { echo "$@ FAIL: no M5 strap to take out"; exit 1; }
	@if POWER_DEF=$(abspath $(POWER)/old_fault/final.def) IR_OLD_DEF=$(abspath $(POWER)/old_fault/hpt_top.def) \
	  IR_OLD_MACRO_M7=0 $(power_tool) flow/ir_old_grid.tcl > $(POWER)/old_fault/log 2>&1; then \
	  echo "$@ FAIL: the old grid was drawn on a layout that lacks one of its straps"; exit 1; \
	fi
	@grep -m1 "^Old grid: shapes below M8 missing from the final layout" $(POWER)/old_fault/log || \
	  { tail -3 $(POWER)/old_fault/log; echo "$@ FAIL: the script failed for another reason"; exit 1; }
	@echo "$@ PASS: the old grid refused a final layout without one of its straps"

# SLVT share of the standard cells
check-vt: $(VT_DESIGN)
	python3 flow/vt_share.py --limit $(VT_LIMIT_PCT) $(VT_DESIGN)

# The share check must fail with a limit of 0%.
check-vt-fault: $(VT_DESIGN)
	@if python3 flow/vt_share.py --limit 0 $(VT_DESIGN); then echo "$@ FAIL: the check passed"; exit 1; fi
	@echo "$@ PASS: the check refused it"

# BIST clock stopped while the BIST is idle, read from the activity of the
# workload's update window on the netlist of POWER_DEF
BIST_GATE := u_mbist.u_gate.u_icg

check-bist-idle: $(POWER)/update.vcd $(POWER)/netlist.v flow/gated_clock_activity.py
	@python3 flow/gated_clock_activity.py --netlist $(POWER)/netlist.v --vcd $(POWER)/update.vcd \
	  --gate $(BIST_GATE) --label $@

# The check must refuse the same window simulated with the BIST clock gate's
# enable tied high.
check-bist-idle-fault: $(POWER)/netlist.v $(POWER)/update.f flow/gated_clock_activity.py
	@rm -rf $(CHECKS)/bist_idle_fault && mkdir -p $(CHECKS)/bist_idle_fault
	@sed -E 's/^( ICGx1_ASAP7_75t_R \\$(BIST_GATE)  \(\.ENA\()[^)]*\)/\11'"'"'b1)/' $(POWER)/netlist.v \
	  > $(CHECKS)/bist_idle_fault/netlist.v
	@! cmp -s $(POWER)/netlist.v $(CHECKS)/bist_idle_fault/netlist.v || { echo "$@ FAIL: the gate was not changed"; exit 1; }
	@sed 's|^$(POWER)/netlist.v$$|$(CHECKS)/bist_idle_fault/netlist.v|' $(POWER)/update.f > $(CHECKS)/bist_idle_fault/update.f
	@$(CHECK_SIM_NETLIST) -f $(CHECKS)/bist_idle_fault/update.f --top hpt_tb +test=workload +window=update $(LEVEL_PERIOD) \
	  +dump=$(CHECKS)/bist_idle_fault/update.vcd > $(CHECKS)/bist_idle_fault/sim.log 2>&1 || \
	  { echo "$@ FAIL: the window did not simulate, see $(CHECKS)/bist_idle_fault/sim.log"; exit 1; }
	@if python3 flow/gated_clock_activity.py --netlist $(CHECKS)/bist_idle_fault/netlist.v \
	    --vcd $(CHECKS)/bist_idle_fault/update.vcd --gate $(BIST_GATE) --label check-bist-idle > $(CHECKS)/bist_idle_fault/check.log; then \
	  echo "$@ FAIL: the check passed"; exit 1; \
	elif ! grep -q "^check-bist-idle FAIL: [1-9][0-9]* rising edges" $(CHECKS)/bist_idle_fault/check.log; then \
	  echo "$@ FAIL: the check failed without counting edges, see $(CHECKS)/bist_idle_fault/check.log"; exit 1; \
	fi
	@cat $(CHECKS)/bist_idle_fault/check.log
	@rm -f $(CHECKS)/bist_idle_fault/update.vcd
	@echo "$@ PASS: the check refused it"

# ---------------------------------------------------------------------------
# ECO 1: the report-length register
# Release 1.0's RTL, bench, constraints and layout scripts stay as they are,
# and make final still rebuilds its database. make eco1 applies
# eco/eco1.patch to a copy of rtl/ and tb/, synthesizes the copy with the
# project's synthesis script, compares the two synthesized netlists, and
# changes the routed release 1.0 database into build/eco1.

.PHONY: eco1 eco1-src eco1-synth eco1-edits doc-picture-eco1

RELEASE_NETLIST := $(BUILD)/checks/final.v
ECO1_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(ECO1_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_NETLIST)
eco1-edits: $(ECO1_EDITS)

# patched copy of the RTL and bench
$(ECO1)/stamps/src: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv tb/*.sv)) eco/eco1.patch,)

$(ECO1_SRC)/patched: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1.patch > $(ECO1)/patch.log 2>&1 || { cat $(ECO1)/patch.log; false; }
	@touch $@

# synthesis of the patched copy
$(ECO1)/stamps/synth: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv)) eco/eco1.patch tools/synth.tcl constraints/hpt_top.func.sdc,$(SYNTHESIS) $(NUM_CORES))

$(ECO1_NETLIST): $(ECO1)/stamps/synth $(ECO1_SRC)/patched
	@mkdir -p $(@D)
	NUM_CORES=$(NUM_CORES) $(SYNTHESIS) $@ $(ECO1_SRC)/rtl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 flow/unit_cells.py $@ | tee $(@D)/units.txt

# registers whose input function changed, and their new cones
$(ECO1_EDITS): $(ECO1_NETLIST) $(NETLIST) $(RELEASE_NETLIST) eco/cones.py
	python3 eco/cones.py --old $(NETLIST) --new $(ECO1_NETLIST) --routed $(RELEASE_NETLIST) \
	  --liberty $(ECO1_LIBERTY) --out $@ > $(ECO1)/edits.txt 2>&1 || { tail -5 $(ECO1)/edits.txt; false; }
	@tail -1 $(ECO1)/edits.txt

# the ECO on the routed release 1.0 database, then fill, DEF and GDS
ECO1_WORK := $(CURDIR)/$(ECO1)/flow
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/hpt_top/base
ECO1_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_WORK) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

$(ECO1)/stamps/layout: $(BUILD)/final.odb $(ECO1_EDITS) FORCE
	$(call hash_inputs,$(BUILD)/final.odb $(ECO1_EDITS) eco/eco1.tcl flow/config.mk flow/layer_rc.tcl tools/tools.mk,$(NUM_CORES))

$(ECO1)/final.odb: $(ECO1)/stamps/layout
	rm -rf $(ECO1_WORK) $(ECO1)/final && mkdir -p $(ECO1_RESULTS) $(ECO1)/final
	cp $(BUILD)/final.odb $(ECO1_RESULTS)/1_release.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/1_release.sdc
	ECO_EDITS=$(abspath $(ECO1)/edits.tcl) $(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1
	cp $(ECO1_RESULTS)/1_release.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1)/final/hpt_top.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final/hpt_top.gds
	cp $(ECO1_RESULTS)/6_final.odb $@

$(ECO1)/final/hpt_top.def $(ECO1)/final/hpt_top.gds: $(ECO1)/final.odb ;

eco1: $(ECO1)/final.odb

# The README's picture of the ECO's cells is generated and committed.
doc-picture-eco1: $(ECO1)/final/hpt_top.def eco/picture.tcl
	@mkdir -p doc/pictures
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath doc/pictures/hpt_top_eco1.png) \
	  $(PICTURE) eco/picture.tcl > $(ECO1)/doc-picture.log 2>&1
	@grep 'cells marked' $(ECO1)/doc-picture.log

# The checks, views and sign-off of ECO 1 run in a make of their own with
# these variables, so every target reads the ECO's layout, RTL and bench.
# The ECO routes only its own nets globally, so the crossbar report's
# global-route session reads release 1.0's global route, and its routed
# session the ECO's layout.
ECO1_LEVEL = LEVEL_ODB=$(ECO1)/final.odb LEVEL_DIR=$(ECO1)/final CHECKS=$(ECO1)/checks POWER=$(ECO1)/power \
  VIEWS=$(ECO1)/views GLS=$(ECO1)/gls CROSSBAR=$(ECO1)/crossbar CROSSBAR_GRT_ODB=$(BUILD)/grt.odb \
  SIGNOFF_CONFIG=signoff/hpt_top_eco1.toml SIGNOFF_OUT=$(BUILD)/signoff/hpt_top_eco1 SIGNOFF_LOG=$(BUILD)/signoff-eco1 \
  RTL_DIR=$(ECO1_SRC)/rtl TB_DIR=$(ECO1_SRC)/tb SCAN_REFERENCE=$(ECO1_NETLIST)

# hand-off views: ECO 1's by default, release 1.0's on request
# The hand-off views are release 1.4's (make views) and the derivative's
# (make two-slice-handoff). make views-eco1 writes release 1.1's record
# views.
views:
	@$(MAKE) --no-print-directory release14-views-level

views-eco1: eco1
	@$(MAKE) --no-print-directory $(ECO1_LEVEL) -o $(BUILD)/final.odb -o $(ECO1)/final.odb views-level

views-1.0: views-level

# ---------------------------------------------------------------------------
# The 1 GHz grade, hpt_top_1g
# Release 1.1's RTL (the patched copy of make eco1-src) built again from
# synthesis with core_clk at 1.0 ns, in build/1g. The flow, checks and views
# are release 1.0's targets, run in a make of their own with the grade's
# settings, constraints and period.

.PHONY: grade grade-pins signoff-1g ci-1g ci-1g-signoff

GRADE := $(BUILD)/1g
GRADE_LEVEL = BUILD=$(GRADE) NUM_CORES=$(GRADE_CORES) RTL_DIR=$(ECO1_SRC)/rtl TB_DIR=$(ECO1_SRC)/tb \
  FLOW_CONFIG=grade/config.mk FLOW_SETTINGS="flow/config.mk grade/config.mk" \
  FLOW_HOOKS="grade/footprint.tcl grade/pins.tcl" FLOW_ARGS=DESIGN_DIR=$(CURDIR)/flow \
  LEVEL_SDC=constraints/hpt_top_1g LEVEL_CORE_NS=1.0 \
  SIGNOFF_CONFIG=signoff/hpt_top_1g.toml SIGNOFF_OUT=$(BUILD)/signoff/hpt_top_1g SIGNOFF_LOG=$(BUILD)/signoff-1g \
  DOC_PICTURE=doc/pictures/hpt_top_1g.png \
  POWER_RATE_SCALE=10/8 POWER_MACRO_MW=2.22 POWER_ALSO_SCALED=ingress \
  VIEW_BLOAT=0 VIEW_TOP_SDC=tests/cases/abstract_top_1g \
  GLS_LAG_SS=$(GRADE_LAG_SS) GLS_LAG_FF=$(GRADE_LAG_FF) GLS_HOLD_FAULT=tests/gls/hold_fault_1g.txt

# The grade's flow runs on 8 threads, which its results depend on.
GRADE_CORES := 8

# clock lead of the grade's pins over the benches' edges in the timed runs, in ns
GRADE_LAG_SS := 0.7
GRADE_LAG_FF := 0.5

# make grade-TARGET runs any target of release 1.0 on the grade, such as
# make grade-place or make grade-check-vt.
grade-%: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory $(GRADE_LEVEL) $*

grade: grade-final

# The grade's pins are release 1.1's. grade/pins.tcl is generated from its
# final DEF and committed, so the grade builds without release 1.1.
grade-pins: $(ECO1)/final/hpt_top.def grade/pin_places.py
	python3 grade/pin_places.py $< grade/pins.tcl

signoff-1g: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory $(GRADE_LEVEL) final $(GRADE)/checks/final.v views-level
	@$(MAKE) --no-print-directory $(GRADE_LEVEL) -o $(GRADE)/final.odb signoff-level

# CI: the grade's RTL and bench, the flow through placement with the placed
# checks, its early sign-off and the equivalence of the placed netlist
ci-1g-signoff: $(ECO1_SRC)/patched
	$(call ci_signoff,--only $(CI_ECO1_ONLY) --out $(BUILD)/signoff-ci-1g,$(BUILD)/signoff-ci-1g.txt,PARTIAL|OPEN,signoff/hpt_top_1g.toml)

ci-1g: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory $(GRADE_LEVEL) ci-placed
	@echo "ci: 1 GHz grade steps passed"

# ---------------------------------------------------------------------------
# ECO 2 on the 1 GHz grade: the link reset through its synchronizer
# Release 1.2's RTL, scripts and layout stay as they are. make eco2 applies
# eco/eco2.patch after eco/eco1.patch to a copy of rtl/ and tb/,
# synthesizes the copy for the equivalence proof, and rewires the grade's
# routed database into build/eco2 without touching a cell.

.PHONY: eco2 eco2-src eco2-synth eco2-changes signoff-eco2 ci-eco2 ci-eco2-steps doc-picture-eco2

ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_NETLIST := $(ECO2)/synth/hpt_top.synth.v
GRADE_RESULTS := $(CURDIR)/$(GRADE)/flow/results/asap7/hpt_top/base

eco2-src: $(ECO2_SRC)/patched
eco2-synth: $(ECO2_NETLIST)

# patched copy of the RTL and bench
$(ECO2)/stamps/src: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv tb/*.sv)) eco/eco1.patch eco/eco2.patch,)

$(ECO2_SRC)/patched: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	{ patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco1.patch && \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco2.patch; } > $(ECO2)/patch.log 2>&1 || { cat $(ECO2)/patch.log; false; }
	@touch $@

# synthesis of the patched copy, as the grade's
$(ECO2)/stamps/synth: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv)) eco/eco1.patch eco/eco2.patch tools/synth.tcl constraints/hpt_top_1g.func.sdc,$(SYNTHESIS) $(GRADE_CORES))

$(ECO2_NETLIST): $(ECO2)/stamps/synth $(ECO2_SRC)/patched
	@mkdir -p $(@D)
	SYNTH_SDC=$(CURDIR)/constraints/hpt_top_1g.func.sdc NUM_CORES=$(GRADE_CORES) $(SYNTHESIS) $@ $(ECO2_SRC)/rtl \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 flow/unit_cells.py $@ | tee $(@D)/units.txt

# the rewiring on the grade's routed database, then DEF and GDS
ECO2_WORK := $(CURDIR)/$(ECO2)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/hpt_top/base
ECO2_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/grade/config.mk WORK_HOME=$(ECO2_WORK) DESIGN_DIR=$(CURDIR)/flow \
  NUM_CORES=$(GRADE_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

$(ECO2)/stamps/layout: FORCE
	@test -f $(GRADE)/final.odb || { echo "eco2: no release 1.2 database, run make grade first"; false; }
	$(call hash_inputs,$(GRADE)/final.odb eco/eco2.tcl flow/config.mk grade/config.mk flow/layer_rc.tcl tools/tools.mk,$(GRADE_CORES))

$(ECO2)/final.odb: $(ECO2)/stamps/layout
	rm -rf $(ECO2_WORK) $(ECO2)/final && mkdir -p $(ECO2_RESULTS) $(ECO2)/final
	cp $(GRADE)/final.odb $(ECO2_RESULTS)/1_release.odb
	cp $(GRADE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/1_release.sdc
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=5_4_eco2
	cp $(ECO2_RESULTS)/1_release.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2)/final/hpt_top.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2)/final/hpt_top.gds
	cp $(ECO2_RESULTS)/6_final.odb $@

$(ECO2)/final/hpt_top.def $(ECO2)/final/hpt_top.gds: $(ECO2)/final.odb ;

# what the ECO changed against release 1.2's final DEF
$(ECO2)/changes.txt: $(ECO2)/final/hpt_top.def eco/wire_changes.py
	python3 eco/wire_changes.py $(GRADE)/flow/final/hpt_top.def $< > $@.new || { cat $@.new; false; }
	@mv $@.new $@

eco2-changes: $(ECO2)/changes.txt
	@cat $<

eco2: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory grade-final
	@$(MAKE) --no-print-directory $(ECO2_NETLIST) $(ECO2)/final.odb $(ECO2)/changes.txt
	@cat $(ECO2)/changes.txt

# The README's picture of the rerouted nets is generated and committed.
doc-picture-eco2: $(ECO2)/changes.txt eco/picture_eco2.tcl
	@mkdir -p doc/pictures
	PICTURE_DEF=$(abspath $(ECO2)/final/hpt_top.def) PICTURE_PNG=$(abspath doc/pictures/hpt_top_1g_eco2.png) \
	  PICTURE_NETS="$$(sed -n 's/^nets rerouted: [0-9]* (\(.*\))$$/\1/p' $<)" \
	  $(PICTURE) eco/picture_eco2.tcl > $(ECO2)/doc-picture.log 2>&1
	@grep 'nets marked' $(ECO2)/doc-picture.log

# The checks, views and sign-off of ECO 2 run in a make of their own with
# the grade's settings and these variables, so every target reads the ECO's
# layout, RTL and bench. The ECO routes only its own nets globally, so the
# crossbar report's global-route session reads the grade's global route.
ECO2_LEVEL = $(GRADE_LEVEL) LEVEL_ODB=$(ECO2)/final.odb LEVEL_DIR=$(ECO2)/final CHECKS=$(ECO2)/checks POWER=$(ECO2)/power \
  VIEWS=$(ECO2)/views GLS=$(ECO2)/gls CROSSBAR=$(ECO2)/crossbar CROSSBAR_GRT_ODB=$(GRADE)/grt.odb \
  RTL_DIR=$(ECO2_SRC)/rtl TB_DIR=$(ECO2_SRC)/tb SCAN_REFERENCE=$(ECO2_NETLIST) MODE_SDC=constraints/hpt_top_1g_eco2 \
  SIGNOFF_CONFIG=signoff/hpt_top_1g_eco2.toml SIGNOFF_OUT=$(BUILD)/signoff/hpt_top_1g_eco2 SIGNOFF_LOG=$(BUILD)/signoff-1g-eco2 \
  OWN_CHECKS_MORE="check-reset-sweep check-reset-sweep-fault check-gls-timed-fault check-gls-timed-hold-fault" VIEW_COVER=1 LEVEL_KEEP="$(ECO2_KEEP)"
# The grade's stages are taken as up to date in the level's make. The level
# keeps the grade's LEVEL_SDC, which the grade's stamps hash, and passes its
# own constraints as MODE_SDC.
ECO2_KEEP = -o $(CURDIR)/$(GRADE)/flow/synth/hpt_top.synth.v \
  $(addprefix -o $(GRADE)/,floorplan.odb placed.odb cts.odb grt.odb route.odb eco.odb final.odb) -o $(ECO2)/final.odb

# make eco2-TARGET runs any check of the grade on the ECO's layout, such as
# make eco2-check-scan.
eco2-%: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory $(ECO2_LEVEL) $(ECO2_KEEP) $*

signoff-eco2: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory eco2
	@$(MAKE) --no-print-directory $(ECO2_LEVEL) $(ECO2_KEEP) $(ECO2)/checks/final.v views-level
	@$(MAKE) --no-print-directory $(ECO2_LEVEL) $(ECO2_KEEP) signoff-level

# CI: ECO 2's RTL and bench, on the patched copy
ci-eco2: $(ECO2_SRC)/patched
	$(call ci_signoff,--only $(CI_ECO1_ONLY) --out $(BUILD)/signoff-ci-eco2,$(BUILD)/signoff-ci-eco2.txt,PARTIAL|OPEN,signoff/hpt_top_1g_eco2.toml)

ci-eco2-steps:
	$(call ci_step,ci-eco2)
	@echo "ci: ECO 2 steps passed"

# ---------------------------------------------------------------------------
# Release 1.4, the level hpt_top_1g_eco2 laid out from synthesis
# Release 1.3's function with the BIST status mended, on one bump array at
# the 50 um pitch. eco/eco1.patch, eco/eco2.patch and the release's own
# patches go onto a copy of rtl/ and tb/, which the grade's flow settings and
# pins take from synthesis to GDS in build/r14. The checks, views and
# sign-off are release 1.0's targets, run in a make of their own with these
# variables.

.PHONY: release14 release14-src signoff-r14 ci-r14 ci-r14-signoff

R14 := $(BUILD)/r14
R14_SRC := $(R14)/src
R14_PATCHES := eco/eco1.patch eco/eco2.patch release14/rtl.patch release14/bench.patch

release14-src: $(R14_SRC)/patched

$(R14)/stamps/src: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(R14_PATCHES),)

$(R14_SRC)/patched: $(R14)/stamps/src
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r rtl tb $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(R14_SRC) < $$patch || exit 1; \
	done > $(R14)/patch.log 2>&1 || { cat $(R14)/patch.log; false; }
	@touch $@

# The flow runs on 8 threads, which its results depend on. The abstract
# covers M1 to M7 (VIEW_COVER), as the derivative's does. The reset sweep
# reads the link reset synchronizer's cells by the names that synthesis
# gives them.
R14_CORES := 8
R14_LEVEL = BUILD=$(R14) NUM_CORES=$(R14_CORES) RTL_DIR=$(R14_SRC)/rtl TB_DIR=$(R14_SRC)/tb \
  FLOW_CONFIG=release14/config.mk FLOW_SETTINGS="flow/config.mk grade/config.mk release14/config.mk" \
  FLOW_HOOKS="grade/footprint.tcl grade/pins.tcl" FLOW_ARGS=DESIGN_DIR=$(CURDIR)/flow \
  LEVEL_SDC=constraints/hpt_top_1g_eco2 LEVEL_CORE_NS=1.0 \
  SIGNOFF_CONFIG=signoff/hpt_top_1g_eco2.toml SIGNOFF_OUT=$(BUILD)/signoff/hpt_top_1g_eco2 SIGNOFF_LOG=$(BUILD)/signoff-1g-eco2 \
  DOC_PICTURE=doc/pictures/release14.png DOC_PICTURE_PLACED=doc/pictures/release14_placed.png IR_PICTURES=doc/pictures/release14 \
  POWER_RATE_SCALE=10/8 POWER_MACRO_MW=2.22 POWER_ALSO_SCALED=ingress \
  VIEW_BLOAT=0 VIEW_TOP_SDC=tests/cases/abstract_top_1g VIEW_COVER=1 \
  GLS_LAG_SS=$(GRADE_LAG_SS) GLS_LAG_FF=$(GRADE_LAG_FF) GLS_HOLD_FAULT=tests/gls/hold_fault_r14.txt \
  OWN_CHECKS_MORE="check-reset-sweep check-gls-timed-fault check-gls-timed-hold-fault check-scan-exit check-scan-exit-fault" \
  SWEEP_CELL_NAMES=tests/reset_sweep/cells_synthesized.sv

# make release14-TARGET runs any target of release 1.0 on release 1.4, such
# as make release14-place or make release14-check-bist.
release14-%: $(R14_SRC)/patched
	@$(MAKE) --no-print-directory $(R14_LEVEL) $*

release14: release14-final

signoff-r14: $(R14_SRC)/patched
	@$(MAKE) --no-print-directory $(R14_LEVEL) final $(R14)/checks/final.v views-level
	@$(MAKE) --no-print-directory $(R14_LEVEL) -o $(R14)/final.odb signoff-level

# CI: the release's RTL and bench, with coverage and mutants in a second
# sign-off run beside the bench, and its flow through placement with the
# placed checks, the early sign-off, the equivalence of the placed netlist,
# the own checks on the placed netlist and every fault case
.PHONY: ci-r14-bench ci-r14-tests

ci-r14-signoff: $(R14_SRC)/patched
	@$(MAKE) --no-print-directory -j2 ci-r14-bench ci-r14-tests
	@echo "ci: release 1.4's bench, coverage and mutants passed"

ci-r14-bench:
	$(call ci_signoff,--only $(CI_2S_ONLY) --out $(BUILD)/signoff-ci-r14,$(BUILD)/signoff-ci-r14.txt,PARTIAL|OPEN,signoff/hpt_top_1g_eco2.toml)

ci-r14-tests:
	$(call ci_signoff,--only $(CI_2S_TESTS) --out $(BUILD)/signoff-ci-r14-tests,$(BUILD)/signoff-ci-r14-tests.txt,PARTIAL|OPEN,signoff/hpt_top_1g_eco2.toml)

ci-r14: $(R14_SRC)/patched
	@$(MAKE) --no-print-directory $(R14_LEVEL) ci-release
	@echo "ci: release 1.4 layout steps passed"

# ---------------------------------------------------------------------------
# The two-slice derivative, hpt_top_2s
# Release 1.3's function at two slices on an L outline of its own, built from
# synthesis in build/2s. two_slice/rtl.patch and two_slice/bench.patch
# follow eco/eco1.patch and eco/eco2.patch on a copy of rtl/ and tb/. The
# flow, checks and views are release 1.0's targets, run in a make of their
# own with the derivative's settings, hooks and constraints.

.PHONY: two-slice two-slice-src two-slice-handoff signoff-2s ci-2s ci-2s-signoff

TWO := $(BUILD)/2s
TWO_SRC := $(TWO)/src
TWO_PATCHES := eco/eco1.patch eco/eco2.patch two_slice/rtl.patch two_slice/bench.patch release14/rtl.patch two_slice/bench_bist.patch

two-slice-src: $(TWO_SRC)/patched

$(TWO)/stamps/src: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(TWO_PATCHES),)

$(TWO_SRC)/patched: $(TWO)/stamps/src
	rm -rf $(TWO_SRC) && mkdir -p $(TWO_SRC)
	cp -r rtl tb $(TWO_SRC)/
	for patch in $(TWO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(TWO_SRC) < $$patch || exit 1; \
	done > $(TWO)/patch.log 2>&1 || { cat $(TWO)/patch.log; false; }
	@touch $@

# The bump anchors of two_slice/config.mk also reach the project's own grid
# and IR scripts, which run outside the flow.
TWO_BUMPS = BUMP_ANCHOR="$(shell sed -n 's/^export BUMP_ANCHOR *= *//p' two_slice/config.mk)" \
  BUMP_RAILS="$(shell sed -n 's/^export BUMP_RAILS *= *//p' two_slice/config.mk)"

# The derivative's abstract covers M1 to M7 (VIEW_COVER), as ECO 2's does:
# with shapes bloated by one spacing, a test top routed to rpt_tdata[1] and
# rpt_tdata[36] left two M5 spacing markers at the abstract's edge. The
# reset sweep reads the link reset synchronizer's cells by the names that
# synthesis gives them, since here ECO 2 is synthesized.
TWO_LEVEL = BUILD=$(TWO) NUM_CORES=$(TWO_CORES) $(TWO_BUMPS) BUMPS_FAULT_RAILS="VSS VDD VSS VDD VDD VDD" BIST_STUCK=1,1,77,40,1 RTL_DIR=$(TWO_SRC)/rtl TB_DIR=$(TWO_SRC)/tb \
  FLOW_CONFIG=two_slice/config.mk FLOW_SETTINGS="flow/config.mk two_slice/config.mk" \
  FLOW_HOOKS="$(sort $(wildcard two_slice/*.tcl))" FLOW_ARGS=DESIGN_DIR=$(CURDIR)/flow \
  LEVEL_SDC=constraints/hpt_top_2s LEVEL_CORE_NS=1.111 \
  SIGNOFF_CONFIG=signoff/hpt_top_2s.toml SIGNOFF_OUT=$(BUILD)/signoff/hpt_top_2s SIGNOFF_LOG=$(BUILD)/signoff-2s \
  DOC_PICTURE=doc/pictures/two_slice.png DOC_PICTURE_PLACED=doc/pictures/two_slice_placed.png IR_PICTURES=doc/pictures/two_slice POWER_RATE_SCALE=1 \
  GLS_LAG_SS=$(TWO_LAG_SS) GLS_HOLD_FAULT=tests/gls/hold_fault_2s.txt \
  OWN_CHECKS_MORE="check-reset-sweep check-gls-timed-fault check-gls-timed-hold-fault check-scan-exit check-scan-exit-fault" \
  VIEW_COVER=1 SWEEP_CELL_NAMES=tests/reset_sweep/cells_synthesized.sv

# The derivative's flow runs on 8 threads, which its results depend on.
TWO_CORES := 8

# The derivative's timed gate-level runs take a lead of 0.73 ns at SS, inside
# the bounds of its layout (tests/gls/README.rst).
TWO_LAG_SS := 0.73

# make two-slice-TARGET runs any target of release 1.0 on the derivative,
# such as make two-slice-place or make two-slice-check-vt.
two-slice-%: $(TWO_SRC)/patched
	@$(MAKE) --no-print-directory $(TWO_LEVEL) $*

two-slice: two-slice-final

# CI: the derivative's RTL and bench with coverage and mutants, and its flow
# through placement with the placed checks, its early sign-off and the
# equivalence of the placed netlist
# Coverage and mutants build benches of their own, and in one run they
# waited for the bench (run 24: bench done at 1,890 s, mutants at 3,410 s),
# so they run in a second sign-off run beside it.
CI_2S_ONLY ?= lock,design,bench
CI_2S_TESTS ?= coverage,mutants

.PHONY: ci-2s-bench ci-2s-tests

ci-2s-signoff: $(TWO_SRC)/patched
	@$(MAKE) --no-print-directory -j2 ci-2s-bench ci-2s-tests
	@echo "ci: the derivative's bench, coverage and mutants passed"

ci-2s-bench:
	$(call ci_signoff,--only $(CI_2S_ONLY) --out $(BUILD)/signoff-ci-2s,$(BUILD)/signoff-ci-2s.txt,PARTIAL|OPEN,signoff/hpt_top_2s.toml)

ci-2s-tests:
	$(call ci_signoff,--only $(CI_2S_TESTS) --out $(BUILD)/signoff-ci-2s-tests,$(BUILD)/signoff-ci-2s-tests.txt,PARTIAL|OPEN,signoff/hpt_top_2s.toml)

ci-2s: $(TWO_SRC)/patched
	@$(MAKE) --no-print-directory $(TWO_LEVEL) ci-placed
	@$(MAKE) --no-print-directory $(TWO_LEVEL) check-floorplan
	@$(MAKE) --no-print-directory $(TWO_LEVEL) bumps-fault
	@echo "ci: two-slice steps passed"

# hand-off views
# The views are written and checked under the block's own name in
# build/2s/views, and copied with the macro renamed hpt_top_2s into
# build/2s/handoff, so that the controller's library can hold both blocks.
TWO_HANDOFF := $(TWO)/handoff

two-slice-handoff:
	@$(MAKE) --no-print-directory $(TWO_LEVEL) views-level
	@rm -rf $(TWO_HANDOFF) && mkdir -p $(TWO_HANDOFF)
	@for view in $(sort $(wildcard $(TWO)/views/hpt_top.*)); do \
	  name=$$(basename $$view); \
	  $(or $(PYTHON_EXE),python3) flow/views_rename.py hpt_top hpt_top_2s $$view $(TWO_HANDOFF)/hpt_top_2s$${name#hpt_top} \
	    >> $(TWO_HANDOFF)/rename.log || exit 1; \
	done
	@ls $(TWO_HANDOFF)

signoff-2s: $(TWO_SRC)/patched
	@$(MAKE) --no-print-directory $(TWO_LEVEL) final $(TWO)/checks/final.v views-level
	@$(MAKE) --no-print-directory two-slice-handoff
	@$(MAKE) --no-print-directory $(TWO_LEVEL) -o $(TWO)/final.odb signoff-level

# ---------------------------------------------------------------------------
# Whole sign-off
# make signoff builds release 1.4 and the derivative from whatever build/
# holds (everything, in a clean checkout), and runs the sign-off
# command on each level and then the project's own checks on that level's
# final netlist and layout. Every check runs even when an earlier one fails, and the target
# fails if any did or if a verdict is SIGNOFF FAIL or ERROR. SIGNOFF OPEN
# means every miss is on the pending list.

.PHONY: signoff signoff-1.0 signoff-eco1 signoff-level

SIGNOFF_CORES ?= 6
# more options of the sign-off command, such as --record
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG := signoff/hpt_top.toml
SIGNOFF_OUT := $(BUILD)/signoff/hpt_top
SIGNOFF_LOG := $(BUILD)/signoff
FINAL_NETLIST := $(CHECKS)/final.v
FINAL_DEF := $(LEVEL_DIR)/hpt_top.def
OWN_CHECKS = "check-floorplan FLOORPLAN_CHECK_ODB=$(LEVEL_ODB)" \
  "check-reset-x RESET_X_NETLIST=$(FINAL_NETLIST)" \
  "check-scan SCAN_NETLIST=$(FINAL_NETLIST)" \
  "check-scan-capture SCAN_CAPTURE_NETLIST=$(FINAL_NETLIST)" \
  "check-bist BIST_NETLIST=$(FINAL_NETLIST)" \
  "check-vt VT_DESIGN=$(FINAL_DEF)" \
  "ir-map-final POWER_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/TT.spef" \
  "ir-map-base POWER_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/TT.spef" \
  "ir-hot-spots POWER_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/TT.spef" \
  "check-bist-idle POWER_DEF=$(FINAL_DEF)" \
  crossbar-report \
  views-check \
  views-timing-check \
  check-gls-timed $(OWN_CHECKS_MORE)
OWN_CHECKS_MORE ?=
# more files that the own checks take as up to date (-o FILE), since make
# passes no -o to the checks' own makes
LEVEL_KEEP ?=

$(FINAL_NETLIST): $(LEVEL_ODB)
	@mkdir -p $(@D)
	$(call CHECK_WRITE_NETLIST,$<,$@)

# one level: its layout, netlist and views must be built
signoff-level:
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG).txt 2>&1; \
	status=$$?; tail -3 $(SIGNOFF_LOG).txt; \
	verdict=$$(tail -1 $(SIGNOFF_LOG).txt | grep -oE '^SIGNOFF [A-Z]+'); \
	case "$$status $$verdict" in "0 SIGNOFF PASS"|"0 SIGNOFF OPEN") ;; *) failed=1 ;; esac; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -o $(LEVEL_ODB) $(LEVEL_KEEP) $$check > $(SIGNOFF_LOG).$${check%% *}.txt 2>&1; then \
	    echo "$${check%% *}: PASS"; \
	  else \
	    echo "$${check%% *}: FAIL, see $(SIGNOFF_LOG).$${check%% *}.txt"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "signoff: $$verdict and every own check passed"; \
	else echo "signoff: $${verdict:-no verdict}, or an own check failed"; exit 1; fi

signoff-1.0: final $(FINAL_NETLIST) views-level
	@$(MAKE) --no-print-directory -o $(BUILD)/final.odb signoff-level

signoff-eco1: eco1
	@$(MAKE) --no-print-directory $(ECO1_LEVEL) -o $(BUILD)/final.odb -o $(ECO1)/final.odb $(ECO1)/checks/final.v views-level
	@$(MAKE) --no-print-directory $(ECO1_LEVEL) -o $(BUILD)/final.odb -o $(ECO1)/final.odb signoff-level

# The two levels that are handed over build side by side: release 1.4
# (hpt_top_1g_eco2) and the derivative (hpt_top_2s). Each one's output is
# shown when it ends.
.PHONY: signoff-chain-r14 signoff-chain-2s

signoff-chain-r14:
	@echo "== hpt_top_1g_eco2 (release 1.4)"; $(MAKE) --no-print-directory signoff-r14

signoff-chain-2s:
	@echo "== hpt_top_2s (two-slice derivative)"; $(MAKE) --no-print-directory signoff-2s

signoff:
	@$(MAKE) --no-print-directory release14-src two-slice-src
	@failed=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-chain-r14 signoff-chain-2s || failed=1; \
	[ $$failed -eq 0 ] && echo "signoff: every level passed" || { echo "signoff: a level failed"; exit 1; }

# Releases 1.0 to 1.3 are records. Their final DEFs rebuilt byte for byte as
# recorded in RELEASE_DEF_SUMS up to commit 0fc68f7. From the single bump
# array on, release 1.0's scripts draw other pads, so make signoff no longer
# builds those releases or runs this check.
# The grade, ECO 2 and the derivative share release 1.0's scripts, whose new
# variables must leave the release 1.0 to 1.3 final DEFs byte for byte as
# recorded in RELEASE_DEF_SUMS (sha256 and path in the build folder).
.PHONY: check-release-defs check-release-defs-fault
RELEASE_DEF_SUMS ?= signoff/release_defs.sha256

check-release-defs:
	@failed=0; checked=0; \
	while read -r sum path; do \
	  case "$$sum" in ''|'#'*) continue ;; esac; checked=$$((checked + 1)); \
	  if [ ! -f $(BUILD)/$$path ]; then echo "  $$path: missing"; failed=1; \
	  elif [ "$$(sha256sum < $(BUILD)/$$path | cut -d' ' -f1)" = "$$sum" ]; then echo "  $$path: as recorded"; \
	  else echo "  $$path: differs from the recorded layout"; failed=1; fi; \
	done < $(RELEASE_DEF_SUMS); \
	[ $$checked -eq 4 ] || { echo "  $(RELEASE_DEF_SUMS) lists $$checked layouts, not 4"; failed=1; }; \
	$(call verdict,$@)

# The check must refuse a recorded sum that is one digit off.
check-release-defs-fault:
	@mkdir -p $(BUILD)/fault
	@awk '!/^#/ && !done { $$1 = substr($$1, 1, 63) (substr($$1, 64) == "0" ? "1" : "0"); done = 1 } { print }' \
	  $(RELEASE_DEF_SUMS) > $(BUILD)/fault/release_defs.sha256
	@$(call expect_refusal,$@,$(BUILD)/fault/release_defs.log,differs from the recorded layout,check-release-defs \
	  RELEASE_DEF_SUMS=$(BUILD)/fault/release_defs.sha256)
	@echo "$@ PASS: the check refused it"

# ---------------------------------------------------------------------------
# Timed gate-level simulation
# make check-gls-timed runs the workload, the memory BIST (clean and with a
# stuck bit) and the sign-off bench's reset and handshake tests on the final
# netlist at the slow corner (SS, max delays) and the fast one (FF, min
# delays), at the functional clock periods. Each corner's SDF is written from
# the final database and the sign-off run's parasitics of that corner, so the
# sign-off run must come first.

include tools/gls.mk
include tests/reset_sweep/sweep.mk
include tests/scan_exit/scan_exit.mk

.PHONY: check-gls-timed check-gls-timed-fault check-gls-timed-hold-fault

GLS := $(BUILD)/gls
GLS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
GLS_DIR ?= $(GLS)/run
GLS_CORE_NS ?=
GLS_NO_CHECKS := tests/gls/first_stages.txt
GLS_CORNERS := SS FF

# clock lead of the block's pins over the benches' edges, in ns
GLS_LAG_SS ?= 0.7
GLS_LAG_FF ?= 0.5

# more sdf_edit.py options for one corner, for the fault runs
GLS_EDIT_SS ?=
GLS_EDIT_FF ?=

# Runs are named CORNER.TEST. Up to GLS_JOBS go side by side, each with
# GLS_THREADS threads.
GLS_TESTS := workload bist bist-stuck reset release handshake
GLS_RUNS ?= $(foreach corner,$(GLS_CORNERS),$(addprefix $(corner).,$(GLS_TESTS)))
GLS_JOBS ?= 3

# The sign-off bench's runs take their +test entry from the level's design file.
GLS_ENTRY_workload := workload
GLS_ENTRY_reset := reset
GLS_ENTRY_release := reset,release
GLS_ENTRY_handshake := handshake
# every run takes the level's core period, or GLS_CORE_NS where given
GLS_PERIOD = $(if $(GLS_CORE_NS),+period_ns=$(GLS_CORE_NS),$(LEVEL_PERIOD))
GLS_ARGS_bist-stuck = +stuck=$(BIST_STUCK)
GLS_TOP_bist := hpt_bist_tb
GLS_TOP_bist-stuck := hpt_bist_tb
GLS_PASS_hpt_tb := ^BENCH PASS
GLS_PASS_hpt_bist_tb := ^PASS

GLS_SDFS := $(foreach corner,$(GLS_CORNERS),$(GLS)/hpt_top.$(corner).sdf)
GLS_RUN_CORNERS = $(sort $(foreach run,$(GLS_RUNS),$(firstword $(subst ., ,$(run)))))

# One session a corner, since with both corners loaded the fast SDF would
# take slow delays.
$(GLS)/hpt_top.%.sdf: $(LEVEL_ODB) $(wildcard $(GLS_PARASITICS)/SS.spef $(GLS_PARASITICS)/FF.spef) \
    $(MODE_SDC).func.sdc flow/gls_sdf.tcl
	@mkdir -p $(@D)
	@$(call need_file,check-gls-timed,$(GLS_PARASITICS)/$*.spef)
	GLS_CORNER=$* GLS_ODB=$< GLS_SPEF=$(GLS_PARASITICS)/$*.spef GLS_SDC=$(MODE_SDC).func.sdc GLS_SDF=$@ \
	  $(PLACE_ROUTE) -exit flow/gls_sdf.tcl > $(GLS)/sdf.$*.log 2>&1 || $(call view_log,$(GLS)/sdf.$*.log)

# The shell in tests/gls takes the name hpt_top, so the netlist's top is renamed.
$(GLS)/hpt_top_routed.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	sed 's/^module hpt_top (/module hpt_top_routed (/' $< > $@
	@test $$(grep -c '^module hpt_top_routed (' $@) -eq 1 || { rm $@; echo "check-gls-timed FAIL: no hpt_top in $<"; exit 1; }

# One run, from the files that check-gls-timed prepares in GLS_DIR. The
# recipe always succeeds and leaves its verdict line in the target.
gls_corner = $(firstword $(subst ., ,$*))
gls_test = $(word 2,$(subst ., ,$*))
gls_top = $(or $(GLS_TOP_$(gls_test)),hpt_tb)

$(GLS_DIR)/%.verdict:
	@start=$$(date +%s); \
	$(call CHECK_SIM_TIMED,$(GLS_DELAYS_$(gls_corner)),$(gls_top).dut.block,$(GLS_DIR)/hpt_top.$(gls_corner).sdf,$(GLS_DIR)/$*.violations) \
	  -f $(GLS_DIR)/$(gls_top).f --top $(gls_top) +clock_lead_ns=$(GLS_LAG_$(gls_corner)) $$(cat $(GLS_DIR)/$(gls_test).args) \
	  > $(GLS_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	$(call GLS_VERDICT,$(gls_corner) $(gls_test),$(GLS_DIR)/$*.log,$(GLS_DIR)/$*.violations,$(GLS_PASS_$(gls_top)),$(GLS_DELAYS_$(gls_corner))) \
	  > $@ 2>&1 || true

check-gls-timed: $(CHECKS)/cells/cells.f $(GLS_SDFS) $(GLS)/hpt_top_routed.v
	@rm -rf $(GLS_DIR) && mkdir -p $(GLS_DIR)
	@$(foreach corner,$(GLS_CORNERS),python3 tests/gls/lag_bounds.py $(GLS)/sdf.$(corner).log $(GLS_LAG_$(corner)) \
	  > $(GLS_DIR)/lag.$(corner).txt 2>&1 || { cat $(GLS_DIR)/lag.$(corner).txt; echo "$@ FAIL: the $(corner) lag of $(GLS_LAG_$(corner)) ns is not shown within its bounds"; exit 1; }; \
	  tail -1 $(GLS_DIR)/lag.$(corner).txt;)
	@$(foreach corner,$(GLS_RUN_CORNERS),python3 tests/gls/sdf_edit.py $(GLS)/hpt_top.$(corner).sdf $(GLS_DIR)/hpt_top.$(corner).sdf \
	  --no-checks $(GLS_NO_CHECKS) $(GLS_EDIT_$(corner)) > $(GLS_DIR)/sdf_edit.$(corner).txt 2>&1 || \
	  { cat $(GLS_DIR)/sdf_edit.$(corner).txt; echo "$@ FAIL: the $(corner) SDF could not be edited"; exit 1; }; \
	  echo "$(corner) SDF: $$(grep -h ' rows ' $(GLS_DIR)/sdf_edit.$(corner).txt | sed 's/^ *//' | paste -sd, -)";)
	@{ cat $<; printf '%s\n' $(MACRO_MODEL) $(GLS)/hpt_top_routed.v tests/gls/hpt_top_lagged.sv \
	  $(TB_DIR)/hpt_model.sv $(TB_DIR)/hpt_tb.sv; } > $(GLS_DIR)/hpt_tb.f
	@{ cat $<; printf '%s\n' $(MACRO_MODEL) $(GLS)/hpt_top_routed.v tests/gls/hpt_top_lagged.sv \
	  tests/bist/hpt_bist_tb.sv; } > $(GLS_DIR)/hpt_bist_tb.f
	@$(foreach test,$(GLS_TESTS),{ $(if $(GLS_ENTRY_$(test)),python3 tests/gls/plusargs.py $(SIGNOFF_CONFIG) $(GLS_ENTRY_$(test)) &&) \
	  echo '$(GLS_ARGS_$(test)) $(GLS_PERIOD)'; } > $(GLS_DIR)/$(test).args || { echo "$@ FAIL: no plusargs for $(test)"; exit 1; };)
	@$(MAKE) --no-print-directory -j $(GLS_JOBS) -f $(firstword $(MAKEFILE_LIST)) GLS_DIR=$(GLS_DIR) \
	  $(addprefix $(GLS_DIR)/,$(addsuffix .verdict,$(GLS_RUNS)))
	@failed=0; \
	for run in $(GLS_RUNS); do \
	  if [ -f $(GLS_DIR)/$$run.verdict ]; then cat $(GLS_DIR)/$$run.verdict; else echo "  $$run: FAIL, no verdict"; fi; \
	  grep -q ': PASS, ' $(GLS_DIR)/$$run.verdict 2>/dev/null || failed=1; \
	done; \
	$(call verdict,$@)

# Any failed run is enough for a refusal, so the fault targets run only the
# workload at their corner. The SDFs and netlist of the outer make are kept.
GLS_KEEP = -o $(LEVEL_ODB) $(addprefix -o ,$(GLS_SDFS)) -o $(GLS)/hpt_top_routed.v

# The check must refuse the workload with core_clk at 0.75 ns, well below
# the block's slow-corner paths. Without delays the netlist would pass.
check-gls-timed-fault: $(CHECKS)/cells/cells.f $(GLS_SDFS) $(GLS)/hpt_top_routed.v
	@$(call expect_refusal,$@,$(GLS)/fault.log,SS workload: FAIL.*timing violations,check-gls-timed \
	  $(GLS_KEEP) GLS_DIR=$(GLS)/fault GLS_RUNS=SS.workload GLS_CORE_NS=0.75)
	@echo "$@ PASS: the check refused it"

# At the fast corner the check must refuse a hold miss: bit 0 of the epoch
# timer and its feedback gates lose their delays (GLS_HOLD_FAULT names the
# cells of the level's netlist).
GLS_HOLD_FAULT ?= tests/gls/hold_fault.txt

check-gls-timed-hold-fault: $(CHECKS)/cells/cells.f $(GLS_SDFS) $(GLS)/hpt_top_routed.v
	@$(call expect_refusal,$@,$(GLS)/hold_fault.log,FF workload: FAIL.*hold [0-9],check-gls-timed \
	  $(GLS_KEEP) GLS_DIR=$(GLS)/hold_fault GLS_RUNS=FF.workload 'GLS_EDIT_FF=--shorten $(GLS_HOLD_FAULT)')
	@echo "$@ PASS: the check refused it"
