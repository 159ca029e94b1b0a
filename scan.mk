# Scan shift through every chain of the routed levels

include tools/scan_sim.mk

.PHONY: scan-shift-lane scan-shift-bad scan-shift-top

SCAN ?= $(BUILD)/scan
SCAN_LANE_NETLIST ?= $(LANE)/results/6_final.v
SCAN_TOP_NETLIST ?= $(TOP)/results/6_final.v
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_BENCH := tests/scan/tb_scan_shift.sv

# Copy a netlist for simulation
# Every threshold maps onto the kit's RVT models, the only ones it has, since the function is the same.
# $(1) netlist, $(2) copy
sim_netlist = sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)

# Write a bench's file list, the cell models first
# $(1) bench folder, $(2) macro models and netlists
scan_files = printf '%s\n' $(CELL_MODELS) $(2) $(1)/scan_plan_pkg.sv $(1)/scan_harness.sv $(CURDIR)/$(SCAN_BENCH) > $(1)/files.f

# Shift a bench and show its result
# $(1) bench folder, $(2) name
scan_run = $(call scan_sim,$(1)/files.f,$(1)/shift.log) \
  || { grep -h "ERROR\|FATAL\|Error" $(1)/shift.log | head -10; echo "$(2): failed, see $(1)/shift.log"; exit 1; }; \
  grep -h "^scan_shift: PASS" $(1)/shift.log || { echo "$(2): no result in $(1)/shift.log"; exit 1; }

# Lane chains
$(SCAN)/lane/chains.json: $(SCAN_LANE_NETLIST) scripts/scan_chains.py FORCE
	@echo "scan-shift-lane: chains of $(SCAN_LANE_NETLIST)"
	@mkdir -p $(SCAN)/lane
	@python3 scripts/scan_chains.py $(SCAN_LANE_NETLIST) --top eis_lane --ports 0:7 --json $@ --bench-dir $(SCAN)/lane

scan-shift-lane: $(SCAN)/lane/chains.json
	@echo "scan-shift-lane: shifting every lane chain"
	@$(call sim_netlist,$(SCAN_LANE_NETLIST),$(SCAN)/lane/eis_lane.v)
	@$(call scan_files,$(SCAN)/lane,$(CURDIR)/rtl/macros/fakeram_256x64.sv $(SCAN)/lane/eis_lane.v)
	@$(call scan_run,$(SCAN)/lane,scan-shift-lane)

# Show that both the trace and the shift fail on a lane with one chain broken
# The shift runs the broken copy against the plan of the intact lane.
scan-shift-bad: scan-shift-lane
	@echo "scan-shift-bad: a lane with one scan input moved onto another chain"
	@mkdir -p $(SCAN)/bad
	@python3 tests/scan/break_chain.py $(SCAN_LANE_NETLIST) $(SCAN)/lane/chains.json $(SCAN)/bad/eis_lane_bad.v
	@if python3 scripts/scan_chains.py $(SCAN)/bad/eis_lane_bad.v --top eis_lane --ports 0:7 > $(SCAN)/bad/trace.log 2>&1; then \
	  echo "scan-shift-bad: the trace passed a broken chain"; exit 1; \
	fi
	@grep -h "^FAIL" $(SCAN)/bad/trace.log
	@cp $(SCAN)/lane/scan_plan_pkg.sv $(SCAN)/lane/scan_harness.sv $(SCAN)/bad/
	@$(call sim_netlist,$(SCAN)/bad/eis_lane_bad.v,$(SCAN)/bad/eis_lane.v)
	@$(call scan_files,$(SCAN)/bad,$(CURDIR)/rtl/macros/fakeram_256x64.sv $(SCAN)/bad/eis_lane.v)
	@if $(call scan_sim,$(SCAN)/bad/files.f,$(SCAN)/bad/shift.log); then \
	  echo "scan-shift-bad: the shift passed a broken chain"; exit 1; \
	fi
	@grep -h "^ERROR" $(SCAN)/bad/shift.log | head -3
	@grep -q "scan_shift: chain 3 (scan_out\[3\])" $(SCAN)/bad/shift.log || { echo "scan-shift-bad: chain 3 not named"; exit 1; }
	@echo "scan-shift-bad: the trace and the shift failed, as they must"

# Top chains, with the lanes as their own netlist
$(SCAN)/top/chains.json: $(SCAN_TOP_NETLIST) $(SCAN)/lane/chains.json FORCE
	@echo "scan-shift-top: chains of $(SCAN_TOP_NETLIST)"
	@mkdir -p $(SCAN)/top
	@python3 scripts/scan_chains.py $(SCAN_TOP_NETLIST) --top grassquit_eis --ports 32:47 --block-ports 0:31 \
	  --block eis_lane=$(SCAN)/lane/chains.json --json $@ --bench-dir $(SCAN)/top

scan-shift-top: $(SCAN)/top/chains.json
	@echo "scan-shift-top: shifting every top chain, through the lanes"
	@$(call sim_netlist,$(SCAN_LANE_NETLIST),$(SCAN)/top/eis_lane.v)
	@$(call sim_netlist,$(SCAN_TOP_NETLIST),$(SCAN)/top/grassquit_eis.v)
	@$(call scan_files,$(SCAN)/top,$(CURDIR)/rtl/macros/fakeram_256x64.sv $(CURDIR)/rtl/macros/fakeram7_256x256.sv \
	  $(SCAN)/top/eis_lane.v $(SCAN)/top/grassquit_eis.v)
	@$(call scan_run,$(SCAN)/top,scan-shift-top)
