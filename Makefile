# Grassquit-EIS build

include tools/tools.mk

BUILD := $(CURDIR)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

.PHONY: all synth-lane floorplan-lane place-lane cts-lane lane-abstract synth-top floorplan-top place-top \
        report-paths check-floorplan check-floorplan-bad model cases FORCE
all: place-lane

# RTL file lists, the package first
RTL_COMMON := rtl/common/eis_pkg.sv $(filter-out rtl/common/eis_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Cell libraries of a corner (SS, FF or TT), every threshold
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Barred cells
# xp33: the kit update bans every such drive, and with it the gates of three inputs a branch.
# DFFHQx4: the only flop with Q, and it has no scan twin.
# DFFL, DLL, DHL: no falling-edge flops or latches in the design.
# SDF: scan flops come from the swap after the floorplan, never from synthesis.
SYNTH_DONT_USE := *xp33* DFFHQx4* DFFL* DLL* DHL* SDF*
LAYOUT_DONT_USE := *xp33* DFFHQx4* DFFL* DLL* DHL*

# Run a step of the stock flow for a level, with its output in a log
# $(1) level's settings folder, $(2) build folder, $(3) steps, $(4) log name
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
  REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_ARGS) $(3) > $(2)/logs/$(4).log 2>&1 \
  || (tail -30 $(2)/logs/$(4).log; echo "failed: see $(2)/logs/$(4).log"; exit 1)

# Synthesize a level and count its cells
# $(1) top module, $(2) build folder, $(3) RTL, $(4) macro libraries, $(5) macro LEFs, $(6) black boxes
synthesize = mkdir -p $(2)/results $(2)/reports $(2)/logs $(2)/synth && \
  cp constraints/$(1).sdc $(2)/results/1_2_yosys.sdc && \
  DESIGN_NAME=$(1) RESULTS_DIR=$(2)/results REPORTS_DIR=$(2)/reports NUM_CORES=$(THREADS) \
  SYNTH_LIB_FILES='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(4)' TECH_LEF=$(TECH_LEF) SYNTH_LEF_FILES='$(CELL_LEFS) $(5)' \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)' SYNTH_BLACKBOXES='$(6)' SYNTH_RTL_FILES='$(3)' \
  SDC_FILE=$(CURDIR)/constraints/$(1).sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS_$(1))' SYNTH_CLOCK_GATE_EXCEPT='$(SYNTH_CLOCK_GATE_EXCEPT_$(1))' \
  SYNTH_STAGES_DIR=$(2)/synth/stages $(SYNTH_CMD) > $(2)/logs/1_1_synth.log 2>&1 || { tail -20 $(2)/logs/1_1_synth.log; exit 1; }; \
  grep -h "FLOW-040" $(2)/logs/1_1_synth.log; \
  cp $(2)/results/1_2_yosys.v $(2)/synth/$(1).v

# Lane synthesis
LANE := $(BUILD)/eis_lane
LANE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
LANE_MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef

$(LANE)/stamps/synth: FORCE
	@scripts/stamp.sh $@ $(LANE_RTL) constraints/eis_lane.sdc tools/synth.tcl tools/tools.mk Makefile \
	  scripts/count_cells.py scripts/outline.py

$(LANE)/results/1_synth.odb: $(LANE)/stamps/synth
	@echo "synth-lane: synthesis of eis_lane"
	@$(call synthesize,eis_lane,$(LANE),$(LANE_RTL),$(LANE_MACRO_LIBS),$(LANE_MACRO_LEFS),)
	@python3 scripts/count_cells.py $(LANE)/results/1_2_yosys.v $(addprefix --lib ,$(SLOW_LIBS) $(LANE_MACRO_LIBS)) \
	  --macro fakeram_256x64 --json $(LANE)/reports/cells.json | tee $(LANE)/reports/cells.txt
	@python3 scripts/outline.py lane $(LANE)/reports/cells.json --lef $(LANE_MACRO_LEFS) -o $(LANE)/results/outline.mk
	@$(call orfs,lane,$(LANE),do-1_synth,make_synth)

synth-lane: $(LANE)/results/1_synth.odb

# Lane floorplan and placement
$(LANE)/stamps/floorplan: FORCE
	@scripts/stamp.sh $@ flow/lane/config.mk flow/lane/macros.tcl flow/lane/pdn.tcl flow/scan_swap.tcl flow/dont_use.tcl

$(LANE)/results/2_floorplan.odb: $(LANE)/results/1_synth.odb $(LANE)/stamps/floorplan
	@echo "floorplan-lane: outline, banks, taps, power grid and scan swap"
	@$(call orfs,lane,$(LANE),do-floorplan,make_floorplan)
	@grep -h "^Bank \|^Scan swap" $(LANE)/logs/2_*.log

floorplan-lane: $(LANE)/results/2_floorplan.odb

$(LANE)/stamps/place: FORCE
	@scripts/stamp.sh $@ flow/lane/config.mk flow/lane/pins.tcl flow/scan_stitch.tcl flow/dont_use.tcl flow/write_def.tcl

$(LANE)/results/3_place.def: $(LANE)/results/2_floorplan.odb $(LANE)/stamps/place
	@echo "place-lane: global placement, pins, scan stitch, repair and detailed placement"
	@$(call orfs,lane,$(LANE),do-place do-3_6_place_repair_timing,make_place)
	@grep -h "^Scan chain\|^Scan stitch\|FLW-0923" $(LANE)/logs/3_*.log
	@grep -A2 "report_worst_slack" $(LANE)/reports/3_place_repair_timing.rpt | grep "worst slack"
	@cp $(LANE)/results/3_6_place_repair_timing.odb $(LANE)/results/3_place.odb
	@DESIGN_ODB=$(LANE)/results/3_place.odb DEF_FILE=$@ $(LAYOUT_CMD) flow/write_def.tcl \
	  > $(LANE)/logs/3_7_write_def.log 2>&1

place-lane: $(LANE)/results/3_place.def

# Lane abstract, one corner a session
# With several corners loaded, every view would take the slow clock-to-output and hide hold at the top.
LANE_VIEWS := $(LANE)/views/eis_lane_slow.lib $(LANE)/views/eis_lane_typical.lib $(LANE)/views/eis_lane_fast.lib
corner_of = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

$(LANE)/views/eis_lane_%.lib: $(LANE)/final/eis_lane.def flow/abstract.tcl
	@echo "views-lane: $* corner, from the routed lane"
	@mkdir -p $(LANE)/views
	@DESIGN_NAME=eis_lane DESIGN_ODB=$(LANE)/results/6_final.odb SDC_NO_DRIVER=1 \
	  SDC_FILE=$(CURDIR)/constraints/eis_lane.sdc PLATFORM_DIR=$(PLATFORM_DIR) VIEW_NAME=eis_lane_$* LIB_FILE=$@ \
	  CORNER_LIBS='$(call corner_libs,$(call corner_of,$*)) $(LANE_MACRO_LIBS)' \
	  $(if $(filter slow,$*),LEF_FILE=$(LANE)/views/eis_lane.lef) \
	  $(LAYOUT_CMD) flow/abstract.tcl > $(LANE)/logs/4_abstract_$*.log 2>&1 || (tail -20 $(LANE)/logs/4_abstract_$*.log; exit 1)

$(LANE)/views/eis_lane.lef: $(LANE)/views/eis_lane_slow.lib

lane-abstract: $(LANE_VIEWS) $(LANE)/views/eis_lane.lef

views-lane: lane-abstract

# Top synthesis, with the lane as a black box from its slow view
TOP := $(BUILD)/grassquit_eis
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x256.lib
TOP_MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x256.lef

$(TOP)/stamps/synth: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) constraints/grassquit_eis.sdc tools/synth.tcl tools/tools.mk Makefile \
	  scripts/count_cells.py scripts/outline.py $(LANE)/views/eis_lane_slow.lib $(LANE)/views/eis_lane.lef

$(TOP)/results/1_synth.odb: $(TOP)/stamps/synth
	@echo "synth-top: synthesis of grassquit_eis"
	@$(call synthesize,grassquit_eis,$(TOP),$(TOP_RTL),$(TOP_MACRO_LIBS) $(LANE)/views/eis_lane_slow.lib,$(TOP_MACRO_LEFS) $(LANE)/views/eis_lane.lef,eis_lane)
	@python3 scripts/count_cells.py $(TOP)/results/1_2_yosys.v $(addprefix --lib ,$(SLOW_LIBS) $(TOP_MACRO_LIBS)) \
	  --macro fakeram_256x64 --macro fakeram7_256x256 --macro eis_lane --json $(TOP)/reports/cells.json \
	  | tee $(TOP)/reports/cells.txt
	@python3 scripts/outline.py top $(TOP)/reports/cells.json --lef $(LANE)/views/eis_lane.lef \
	  --store-lef $(LEF_DIR)/fakeram_256x64.lef --staging-lef $(LEF_DIR)/fakeram7_256x256.lef -o $(TOP)/results/outline.mk
	@$(call orfs,top,$(TOP),do-1_synth,make_synth)

synth-top: $(TOP)/results/1_synth.odb

# Top floorplan and placement
$(TOP)/stamps/floorplan: FORCE
	@scripts/stamp.sh $@ flow/top/config.mk flow/top/macros.tcl flow/top/pdn.tcl flow/scan_swap.tcl flow/dont_use.tcl

$(TOP)/results/2_floorplan.odb: $(TOP)/results/1_synth.odb $(TOP)/stamps/floorplan
	@echo "floorplan-top: outline, memories and lanes, taps, power grid and scan swap"
	@$(call orfs,top,$(TOP),do-floorplan,make_floorplan)
	@grep -h "^Lane \|^Staging\|^Store \|^Scan swap" $(TOP)/logs/2_*.log

floorplan-top: $(TOP)/results/2_floorplan.odb

$(TOP)/stamps/place: FORCE
	@scripts/stamp.sh $@ flow/top/config.mk flow/top/pins.tcl flow/top/place_anchors.tcl flow/top/place_release.tcl \
	  flow/top/place_hold.tcl flow/scan_stitch.tcl flow/dont_use.tcl flow/write_def.tcl

$(TOP)/results/3_place.def: $(TOP)/results/2_floorplan.odb $(TOP)/stamps/place
	@echo "place-top: global placement, pins, scan stitch, repair and detailed placement"
	@$(call orfs,top,$(TOP),do-place do-3_6_place_repair_timing,make_place)
	@grep -h "^Scan chain\|^Scan stitch\|FLW-0923\|^Place hold" $(TOP)/logs/3_*.log
	@grep -A2 "report_worst_slack" $(TOP)/reports/3_place_repair_timing.rpt | grep "worst slack"
	@cp $(TOP)/results/3_6_place_repair_timing.odb $(TOP)/results/3_place.odb
	@DESIGN_ODB=$(TOP)/results/3_place.odb DEF_FILE=$@ $(LAYOUT_CMD) flow/write_def.tcl \
	  > $(TOP)/logs/3_7_write_def.log 2>&1

place-top: $(TOP)/results/3_place.def

# Worst placed paths at the slow corner in func mode, with their logic depth
report-paths:
	@for level in eis_lane grassquit_eis; do \
	  odb=$(BUILD)/$$level/results/3_place.odb; \
	  [ -f $$odb ] || continue; \
	  echo "report-paths: $$level"; \
	  SIGNOFF_MODE=func DESIGN_ODB=$$odb SDC_FILE=$(CURDIR)/constraints/$$level.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    PATH_COUNT=10 CORNER_LIBS='$(SLOW_LIBS) $(TOP_MACRO_LIBS) $(LANE)/views/eis_lane_slow.lib' \
	    $(LAYOUT_CMD) flow/report_paths.tcl > $(BUILD)/$$level/reports/paths_func.txt 2>&1 || exit 1; \
	  grep -E "^(worst slack|tns)" $(BUILD)/$$level/reports/paths_func.txt; \
	  python3 scripts/path_depth.py $(BUILD)/$$level/reports/paths_func.txt; \
	done

# Floorplan and scan targets of the placed levels
check-floorplan:
	@test -f $(LANE)/results/3_place.def || (echo "check-floorplan: no placed lane; run make place-lane"; exit 1)
	python3 scripts/check_floorplan.py lane $(LANE)/results/3_place.def flow/lane/config.mk \
	  --cells $(LANE)/reports/cells.json
	@if [ -f $(TOP)/results/3_place.def ]; then \
	  echo python3 scripts/check_floorplan.py top $(TOP)/results/3_place.def flow/top/config.mk; \
	  python3 scripts/check_floorplan.py top $(TOP)/results/3_place.def flow/top/config.mk \
	    --lef $(LANE)/views/eis_lane.lef; \
	fi

# Show that the check fails on a floorplan that breaks every target, and on a relay beside lane 3
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py lane tests/cases/floorplan_bad/lane.def tests/cases/floorplan_bad/config.mk; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed, as it must"; \
	fi
	@test -f $(TOP)/results/3_place.def || (echo "check-floorplan-bad: no placed top; run make place-top"; exit 1)
	@python3 scripts/move_cells.py $(TOP)/results/3_place.def 'u_fill_relay\.' 600 $(TOP)/results/3_place_relay_moved.def
	@if python3 scripts/check_floorplan.py top $(TOP)/results/3_place_relay_moved.def flow/top/config.mk \
	    --lef $(LANE)/views/eis_lane.lef > $(TOP)/reports/floorplan_relay_moved.txt; then \
	  echo "check-floorplan-bad: the check passed a relay beside lane 3"; exit 1; \
	fi
	@grep "FAIL: fill relay" $(TOP)/reports/floorplan_relay_moved.txt
	@test "$$(grep -c '^FAIL' $(TOP)/reports/floorplan_relay_moved.txt)" = 1 || \
	  (echo "check-floorplan-bad: more than the relay failed"; grep '^FAIL' $(TOP)/reports/floorplan_relay_moved.txt; exit 1)
	@echo "check-floorplan-bad: the relay beside lane 3 failed the check, as it must"

# Models and cases of others
model:
	$(MAKE) -C model/murphi

cases:
	python3 model/generate_cases.py

# Equivalence, early sign-off and continuous integration
include ci.mk
include scan.mk
include handoff.mk
include links.mk
include xtalk.mk
include power.mk

FORCE:

# Clock trees, routing, views and GDS
# Each stage saves its database and a DEF under results/.
.PHONY: route-lane views-lane cts-top route-top pictures layout

# Macro libraries of a level at a corner
lane_macro_libs = $(LANE_MACRO_LIBS)
top_macro_libs = $(TOP_MACRO_LIBS) $(LANE)/views/eis_lane_$(1).lib

# Report the clock tree and slack of a saved stage at one corner
# $(1) level, $(2) its macro libraries' function, $(3) database, $(4) corner, $(5) report
clock_report = CORNER_NAME=$(4) CORNER_LIBS='$(call corner_libs,$(call corner_of,$(4))) $(call $(2),$(4))' DESIGN_ODB=$(3) \
  SDC_FILE=$(CURDIR)/constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYOUT_CMD) scripts/clock_tree.tcl > $(5) 2>&1 || (tail -20 $(5); exit 1); \
  grep -h "^clock tree\|^slack" $(5)

# Lane clock tree
$(LANE)/stamps/cts: FORCE
	@scripts/stamp.sh $@ flow/lane/config.mk flow/cts_setup.tcl flow/sram_clocks.tcl flow/scan_order.tcl flow/cts_repair.tcl

$(LANE)/results/4_cts.odb: $(LANE)/results/3_place.def $(LANE)/stamps/cts
	@echo "cts-lane: clock tree, memory clocks and repair at both corners"
	@$(call orfs,lane,$(LANE),do-cts,make_cts)
	@grep -h "^Memory clocks\|^Port buffers\|^Scan order\|^worst slack" $(LANE)/logs/4_1_cts.log
	@$(call clock_report,eis_lane,lane_macro_libs,$@,slow,$(LANE)/reports/4_clock_tree_slow.txt)
	@$(call clock_report,eis_lane,lane_macro_libs,$@,fast,$(LANE)/reports/4_clock_tree_fast.txt)
	@DESIGN_ODB=$@ DEF_FILE=$(LANE)/results/4_cts.def $(LAYOUT_CMD) flow/write_def.tcl > $(LANE)/logs/4_2_write_def.log 2>&1

cts-lane: $(LANE)/results/4_cts.odb

# Lane global route, judged before the detailed route
$(LANE)/stamps/route: FORCE
	@scripts/stamp.sh $@ flow/lane/config.mk flow/lane/global_route.tcl tools/route_repair.tcl

$(LANE)/results/5_1_grt.odb: $(LANE)/results/4_cts.odb $(LANE)/stamps/route
	@echo "route-lane: global route and repair"
	@$(call orfs,lane,$(LANE),do-5_1_grt,make_grt)
	@grep -h "^Total  \|FLW-0009" $(LANE)/logs/5_1_grt.log
	@DESIGN_ODB=$@ DEF_FILE=$(LANE)/results/5_1_grt.def $(LAYOUT_CMD) flow/write_def.tcl > $(LANE)/logs/5_1_write_def.log 2>&1

# Lane detailed route, repair on extracted wires and fill
$(LANE)/results/5_route.odb: $(LANE)/results/5_1_grt.odb
	@echo "route-lane: detailed route, repair and fill"
	@$(call orfs,lane,$(LANE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,make_route)
	@grep -h "Number of violations\|^worst slack" $(LANE)/logs/5_2_route.log | tail -3
	@DESIGN_ODB=$@ DEF_FILE=$(LANE)/results/5_route.def $(LAYOUT_CMD) flow/write_def.tcl > $(LANE)/logs/5_4_write_def.log 2>&1

# Lane final report, GDS merge and the files that sign-off reads
$(LANE)/final/eis_lane.def: $(LANE)/results/5_route.odb
	@echo "route-lane: final report and GDS"
	@$(call orfs,lane,$(LANE),do-finish do-gds,make_final)
	@$(call clock_report,eis_lane,lane_macro_libs,$(LANE)/results/6_final.odb,slow,$(LANE)/reports/6_clock_tree_slow.txt)
	@$(call clock_report,eis_lane,lane_macro_libs,$(LANE)/results/6_final.odb,fast,$(LANE)/reports/6_clock_tree_fast.txt)
	@mkdir -p $(LANE)/final
	@cp $(LANE)/results/6_final.gds $(LANE)/final/eis_lane.gds
	@cp $(LANE)/results/6_final.def $@

route-lane: $(LANE)/final/eis_lane.def

# Top clock tree: trunk, taps, register trees and balance
$(TOP)/stamps/cts: FORCE
	@scripts/stamp.sh $@ flow/top/config.mk flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/cts_setup.tcl \
	  flow/sram_clocks.tcl flow/scan_order.tcl flow/cts_repair.tcl flow/top/post_cts.tcl

$(TOP)/results/4_cts.odb: $(TOP)/results/3_place.def $(TOP)/stamps/cts
	@echo "cts-top: trunk, taps, register trees, balance and repair at both corners"
	@$(call orfs,top,$(TOP),do-cts,make_cts)
	@grep -h "^Memory clocks\|^Port buffers\|^Scan order\|^Clock trunk\|^Clock taps\|^Clock balance\|^Reset delay\|^worst slack" $(TOP)/logs/4_1_cts.log
	@$(call clock_report,grassquit_eis,top_macro_libs,$@,slow,$(TOP)/reports/4_clock_tree_slow.txt)
	@$(call clock_report,grassquit_eis,top_macro_libs,$@,fast,$(TOP)/reports/4_clock_tree_fast.txt)
	@DESIGN_ODB=$@ DEF_FILE=$(TOP)/results/4_cts.def $(LAYOUT_CMD) flow/write_def.tcl > $(TOP)/logs/4_2_write_def.log 2>&1

cts-top: $(TOP)/results/4_cts.odb

# Top global route, judged before the detailed route
$(TOP)/stamps/route: FORCE
	@scripts/stamp.sh $@ flow/top/config.mk tools/route_repair.tcl tools/top_global_route.tcl flow/top/layer_rc.tcl \
	  flow/top/global_route.tcl

$(TOP)/results/5_1_grt.odb: $(TOP)/results/4_cts.odb $(TOP)/stamps/route
	@echo "route-top: global route and repair"
	@$(call orfs,top,$(TOP),do-5_1_grt,make_grt)
	@grep -h "^Total  \|FLW-0009" $(TOP)/logs/5_1_grt.log
	@DESIGN_ODB=$@ DEF_FILE=$(TOP)/results/5_1_grt.def $(LAYOUT_CMD) flow/write_def.tcl > $(TOP)/logs/5_1_write_def.log 2>&1

# Top detailed route, repair on extracted wires and fill
$(TOP)/results/5_route.odb: $(TOP)/results/5_1_grt.odb scripts/coupling_rules.py
	@echo "route-top: detailed route, repair and fill"
	@mkdir -p $(TOP)/rules
	@python3 scripts/coupling_rules.py $(PLATFORM_DIR)/rcx_patterns.rules $(TOP)/rules/rcx_couplings_x2.rules --factor 2
	@python3 scripts/coupling_rules.py $(PLATFORM_DIR)/rcx_patterns.rules $(TOP)/rules/rcx_couplings_x0.rules --factor 0
	@$(call orfs,top,$(TOP),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,make_route)
	@grep -h "Number of violations\|^worst slack" $(TOP)/logs/5_2_route.log | tail -3
	@DESIGN_ODB=$@ DEF_FILE=$(TOP)/results/5_route.def $(LAYOUT_CMD) flow/write_def.tcl > $(TOP)/logs/5_4_write_def.log 2>&1

# Top final report, GDS merge with the lane and the files that sign-off reads
$(TOP)/final/grassquit_eis.def: $(TOP)/results/5_route.odb $(LANE)/final/eis_lane.def
	@echo "route-top: final report and GDS"
	@$(call orfs,top,$(TOP),do-finish do-gds,make_final)
	@$(call clock_report,grassquit_eis,top_macro_libs,$(TOP)/results/6_final.odb,slow,$(TOP)/reports/6_clock_tree_slow.txt)
	@$(call clock_report,grassquit_eis,top_macro_libs,$(TOP)/results/6_final.odb,fast,$(TOP)/reports/6_clock_tree_fast.txt)
	@mkdir -p $(TOP)/final
	@cp $(TOP)/results/6_final.gds $(TOP)/final/grassquit_eis.gds
	@cp $(TOP)/results/6_final.def $@

route-top: $(TOP)/final/grassquit_eis.def

# Both levels from the RTL to GDS, the lane first
# Run it without -j: the top's synthesis reads the lane's views, which no rule of its own names.
layout: route-lane views-lane route-top

# Pictures of the routed levels for the documents
# The picture is drawn without a display, and each must stay under 300 KB.
OPENROAD ?= openroad
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x256.lef
picture = mkdir -p doc/images && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD)/runtime \
  LEF_FILES='$(PICTURE_LEFS) $(3)' DEF_FILE=$(1) PICTURE_FILE=doc/images/$(2).png PICTURE_WIDTH=$(4) \
  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture_$(2).log 2>&1 \
  || (tail -20 $(BUILD)/picture_$(2).log; exit 1); \
  size=$$(stat -c %s doc/images/$(2).png); echo "pictures: doc/images/$(2).png, $$size bytes"; \
  test $$size -lt 300000 || (echo "pictures: doc/images/$(2).png is over 300 KB"; exit 1)

LANE_PICTURE_WIDTH ?= 480
TOP_PICTURE_WIDTH ?= 960

pictures: $(LANE)/final/eis_lane.def $(TOP)/final/grassquit_eis.def
	@mkdir -p -m 700 $(BUILD)/runtime
	@$(call picture,$(LANE)/final/eis_lane.def,eis_lane,,$(LANE_PICTURE_WIDTH))
	@$(call picture,$(TOP)/final/grassquit_eis.def,grassquit_eis,$(LANE)/views/eis_lane.lef,$(TOP_PICTURE_WIDTH))
