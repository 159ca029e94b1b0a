# Equivalence, early sign-off and continuous integration

include tools/equivalence.mk
include tools/simulation.mk
include timing.mk
include eco.mk

.PHONY: ci xcheck xcheck-bad bench-probes bench-probes-bad signoff-lane-function signoff-top-function check-place-lane check-place-top check-place-bad \
        early-lane early-top

SIGNOFF ?= signoff
TOP_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(LANE)/views/eis_lane_slow.lib

# Check a placed layout in one mode: macros, supply pins and constraints
# $(1) database, $(2) SDC, $(3) libraries, $(4) mode, $(5) log
check_place = SIGNOFF_MODE=$(4) DESIGN_ODB=$(1) SDC_FILE=$(2) CORNER_LIBS='$(3)' DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  $(LAYOUT_CMD) $(CURDIR)/flow/check_place.tcl > $(5) 2>&1

# Warnings of a constraint that matches nothing
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Check a placed level in every mode, and its flow's logs for constraints that match nothing
# $(1) level, $(2) build folder, $(3) libraries
check_level = for mode in func shift flow; do \
    $(call check_place,$(2)/results/3_place.odb,$(CURDIR)/constraints/$(1).sdc,$(3),$$mode,$(2)/logs/3_8_check_$$mode.log) \
      || { grep -h "^Failed\|ERROR\|Error" $(2)/logs/3_8_check_$$mode.log; echo "failed: see $(2)/logs/3_8_check_$$mode.log"; exit 1; }; \
    echo "$(1) $$mode mode: $$(grep -h '^Macros\|^Supply pins\|^Barred cells\|^Loads\|^Constraints\|^Placed layout check' $(2)/logs/3_8_check_$$mode.log | paste -sd ';' - | sed 's/;/; /g')"; \
  done; \
  if grep -E -h "$(UNMATCHED)" $(2)/logs/2_*.log $(2)/logs/3_*.log; then \
    echo "$(1): a constraint matches nothing"; exit 1; \
  fi

check-place-lane: $(LANE)/results/3_place.def
	@echo "check-place-lane: macros, supply pins, constraints and unconstrained endpoints of the placed lane"
	@$(call check_level,eis_lane,$(LANE),$(SLOW_LIBS) $(LANE_MACRO_LIBS))

check-place-top: $(TOP)/results/3_place.def
	@echo "check-place-top: macros, supply pins, constraints and unconstrained endpoints of the placed top"
	@$(call check_level,grassquit_eis,$(TOP),$(TOP_LIBS))

# Show that the placed check fails on a spoiled lane and a bad SDC
PLACE_BAD := $(BUILD)/eis_lane/place_bad

check-place-bad: $(LANE)/results/3_place.def
	@echo "check-place-bad: a lane with overlapping banks, a loose ground pin, a barred cell, an idle buffer and a bad SDC"
	@mkdir -p $(PLACE_BAD)
	@DESIGN_ODB=$(LANE)/results/3_place.odb BAD_ODB=$(PLACE_BAD)/3_place_bad.odb \
	  $(LAYOUT_CMD) tests/cases/place_bad/spoil.tcl > $(PLACE_BAD)/spoil.log 2>&1 \
	  || { tail -20 $(PLACE_BAD)/spoil.log; exit 1; }
	@grep -h "^Spoil" $(PLACE_BAD)/spoil.log
	@if $(call check_place,$(PLACE_BAD)/3_place_bad.odb,$(CURDIR)/tests/cases/place_bad/lane.sdc,$(SLOW_LIBS) $(LANE_MACRO_LIBS),func,$(PLACE_BAD)/check.log); then \
	  echo "check-place-bad: the check passed a spoiled lane"; exit 1; \
	fi
	@grep -h "^Failed" $(PLACE_BAD)/check.log | cut -c1-120
	@for kind in "overlaps" "is not on a supply net" "is a barred" "drives nothing" "unconstrained endpoints"; do \
	  grep -q "^Failed.*$$kind" $(PLACE_BAD)/check.log || { echo "check-place-bad: no failure for '$$kind'"; exit 1; }; \
	done
	@grep -E -q "$(UNMATCHED)" $(PLACE_BAD)/check.log || { echo "check-place-bad: no warning of the unmatched port"; exit 1; }
	@echo "check-place-bad: the check failed on each fault, as it must"

# Check each routed level, before and after the ECO, as the placed ones
# $(1) level, $(2) database, $(3) libraries, $(4) log folder
check_routed = test -f $(2) || { echo "check-routed: no routed database $(2)"; exit 1; }; \
  for mode in func shift; do \
    $(call check_place,$(2),$(CURDIR)/constraints/$(1).sdc,$(3),$$mode,$(4)/6_check_$$mode.log) \
      || { grep -h "^Failed\|ERROR\|Error" $(4)/6_check_$$mode.log; echo "failed: see $(4)/6_check_$$mode.log"; exit 1; }; \
    echo "$(1) $$mode mode: $$(grep -h '^Macros\|^Barred cells\|^Loads\|^Placed layout check' $(4)/6_check_$$mode.log | paste -sd ';' - | sed 's/;/; /g')"; \
  done

.PHONY: check-routed check-routed-eco
check-routed:
	@echo "check-routed: macros, supply pins, barred cells, loads and constraints of the routed levels"
	@$(call check_routed,eis_lane,$(LANE)/results/6_final.odb,$(SLOW_LIBS) $(LANE_MACRO_LIBS),$(LANE)/logs)
	@$(call check_routed,grassquit_eis,$(TOP)/results/6_final.odb,$(TOP_LIBS),$(TOP)/logs)

check-routed-eco:
	@echo "check-routed-eco: the same checks after the kit-update ECO"
	@$(call check_routed,eis_lane,$(ECO_LANE)/results/6_final.odb,$(SLOW_LIBS) $(LANE_MACRO_LIBS),$(ECO_LANE)/logs)
	@$(call check_routed,grassquit_eis,$(ECO_TOP)/results/6_final.odb,$(TOP_LIBS),$(ECO_TOP)/logs)

# Early sign-off of the constraints and taps of each placed level
early-lane: $(LANE)/results/3_place.def
	@echo "early-lane: constraints and taps of the placed lane"
	@$(SIGNOFF) run signoff/eis_lane.toml --early $(LANE)/results/3_place.def -j $(THREADS) \
	  --out $(BUILD)/signoff/eis_lane.early

early-top: $(TOP)/results/3_place.def
	@echo "early-top: constraints and taps of the placed top"
	@$(SIGNOFF) run signoff/grassquit_eis.toml --early $(TOP)/results/3_place.def -j $(THREADS) \
	  --out $(BUILD)/signoff/grassquit_eis.early

# Sign-off of the lock, the design description, the bench, its mutants and coverage
signoff-lane-function:
	@echo "signoff-lane-function: lock, design, bench, mutants and coverage of eis_lane"
	@$(SIGNOFF) run signoff/eis_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/eis_lane.function

signoff-top-function:
	@echo "signoff-top-function: lock, design, bench, mutants and coverage of grassquit_eis"
	@$(SIGNOFF) run signoff/grassquit_eis.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/grassquit_eis.function

# Four-state reset check of the top: no control output unknown after reset
XCHECK := $(BUILD)/xcheck
XCHECK_BENCH := tests/xcheck/tb_reset_xcheck.sv

$(XCHECK)/files.f: FORCE
	@mkdir -p $(XCHECK)
	@printf '%s\n' $(TOP_RTL) $(sort $(wildcard rtl/macros/*.sv)) $(XCHECK_BENCH) > $@

xcheck: $(XCHECK)/files.f
	@echo "xcheck: four-state run of grassquit_eis from unknown registers through both resets"
	@$(call four_state_sim,$(XCHECK)/files.f,tb_reset_xcheck,$(XCHECK)/xcheck.log) \
	  || { tail -5 $(XCHECK)/xcheck.log; echo "xcheck: failed, see $(XCHECK)/xcheck.log"; exit 1; }
	@grep -h "^xcheck" $(XCHECK)/xcheck.log | tail -1

# Show that the reset check fails where a sample port loses its reset
xcheck-bad: $(XCHECK)/files.f
	@echo "xcheck-bad: the same run with a sample port that keeps sample_valid through reset"
	@sed 's/sample_valid <= 1.b0;/sample_valid <= sample_valid;/' rtl/top/eis_sample_port.sv > $(XCHECK)/eis_sample_port.sv
	@grep -q "sample_valid <= sample_valid;" $(XCHECK)/eis_sample_port.sv || { echo "xcheck-bad: the fault was not planted"; exit 1; }
	@sed 's#^rtl/top/eis_sample_port.sv$$#$(XCHECK)/eis_sample_port.sv#' $(XCHECK)/files.f > $(XCHECK)/files_bad.f
	@if $(call four_state_sim,$(XCHECK)/files_bad.f,tb_reset_xcheck,$(XCHECK)/xcheck_bad.log); then \
	  echo "xcheck-bad: the check passed a port without reset"; exit 1; \
	fi
	@grep -q "unknown control output" $(XCHECK)/xcheck_bad.log || { echo "xcheck-bad: no unknown output reported"; exit 1; }
	@echo "xcheck-bad: the check failed, as it must"

# Bench checks that read nets inside the design, from an RTL build with probes
PROBES := $(BUILD)/probes
PROBE_RUNS := offsets workload

$(PROBES)/Vtb_grassquit_eis: $(TOP_RTL) $(wildcard rtl/macros/*.sv) $(wildcard tb/*.sv)
	@echo "bench-probes: building the top bench with its internal probes"
	@mkdir -p $(PROBES)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DEIS_PROBES --top-module tb_grassquit_eis \
	  --Mdir $(PROBES) -j $(THREADS) $(TOP_RTL) $(sort $(wildcard rtl/macros/*.sv)) \
	  tb/eis_axi_memory.sv tb/eis_ring_master.sv tb/eis_sample_sink.sv tb/tb_grassquit_eis.sv \
	  > $(PROBES)/build.log 2>&1 || { tail -20 $(PROBES)/build.log; exit 1; }

# Run one probed bench run and judge its last line
# $(1) run, $(2) plusargs, $(3) log
probe_run = $(PROBES)/Vtb_grassquit_eis +test=$(1) +period_ns=1 $(2) > $(3) 2>&1; \
  test "$$(grep -v '^- ' $(3) | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL\|not measured" $(3)

bench-probes: $(PROBES)/Vtb_grassquit_eis
	@for run in $(PROBE_RUNS); do \
	  if $(call probe_run,$$run,,$(PROBES)/$$run.log); then \
	    echo "bench-probes: $$run passed"; grep -h "^FIGURE" $(PROBES)/$$run.log | grep -v "window_\|samples_per" | sed 's/^/  /'; \
	  else \
	    grep -h "BENCH FAIL\|not measured" $(PROBES)/$$run.log | head -5; echo "bench-probes: $$run failed, see $(PROBES)/$$run.log"; exit 1; \
	  fi; \
	done

# Show the probed checks failing on a wrong expectation
bench-probes-bad: $(PROBES)/Vtb_grassquit_eis
	@echo "bench-probes-bad: offsets with 13 cycles expected at the port and a staging limit of 50%"
	@if $(call probe_run,offsets,+hit_latency=13 +staging_limit_pct=50,$(PROBES)/offsets_bad.log); then \
	  echo "bench-probes-bad: the checks passed a wrong expectation"; exit 1; \
	fi
	@grep -h "BENCH FAIL" $(PROBES)/offsets_bad.log | head -3 | cut -c1-140
	@for kind in "hit_latency\|latency" "staging"; do \
	  grep "BENCH FAIL" $(PROBES)/offsets_bad.log | grep -q -i "$$kind" || { echo "bench-probes-bad: no failure for '$$kind'"; exit 1; }; \
	done
	@echo "bench-probes-bad: the checks failed, as they must"

# Every check of a landing, in order
CI_STEPS := xcheck xcheck-bad bench-probes bench-probes-bad signoff-lane-function signoff-top-function place-lane check-place-lane check-place-bad \
  $(EQUIVALENCE_LANE) early-lane lane-abstract place-top check-place-top early-top check-floorplan check-floorplan-bad link-table link-table-bad handoff-bad

ci:
	@start=$$(date +%s); count=0; total=$(words $(CI_STEPS)); \
	for step in $(CI_STEPS); do \
	  count=$$((count + 1)); \
	  echo "ci: step $$count of $$total, $$step, at $$(( $$(date +%s) - start )) s"; \
	  $(MAKE) --no-print-directory $$step || { \
	    echo "ci: $$step failed after $$(( $$(date +%s) - start )) s"; \
	    echo "ci: $$((count - 1)) passed, 1 failed"; exit 1; }; \
	done; \
	echo "ci: all steps done in $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$total passed, 0 failed"

# Whole sign-off of every level from a clean checkout, lane first
# make release runs it with the release bars.
SIGNOFF_RELEASE ?=
.PHONY: signoff release
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=--release

signoff: layout
	@echo "signoff: eis_lane, every check"
	@$(SIGNOFF) run signoff/eis_lane.toml $(SIGNOFF_RELEASE) -j $(THREADS) --out $(BUILD)/signoff/eis_lane
	@echo "signoff: grassquit_eis, every check"
	@$(SIGNOFF) run signoff/grassquit_eis.toml $(SIGNOFF_RELEASE) -j $(THREADS) --out $(BUILD)/signoff/grassquit_eis
	@$(MAKE) --no-print-directory xcheck check-floorplan check-routed scan-shift-lane scan-shift-top flat-timing vt-share
	@$(MAKE) --no-print-directory link-table xtalk xtalk-bad
	@$(MAKE) --no-print-directory eco check-routed-eco
	@echo "signoff: eis_lane after the kit-update ECO, every check"
	@$(SIGNOFF) run signoff/eis_lane_eco.toml $(SIGNOFF_RELEASE) -j $(THREADS) --out $(BUILD)/signoff/eis_lane_eco
	@echo "signoff: grassquit_eis after the kit-update ECO, every check"
	@$(SIGNOFF) run signoff/grassquit_eis_eco.toml $(SIGNOFF_RELEASE) -j $(THREADS) --out $(BUILD)/signoff/grassquit_eis_eco
	@$(MAKE) --no-print-directory handoff
