# Flat timing of the routed top with its lanes

.PHONY: flat-timing flat-timing-bad

FLAT := $(TOP)/flat
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_REPORTS := $(addprefix $(FLAT)/,$(addsuffix .txt,$(FLAT_SESSIONS)))
FLAT_JOBS ?= 2

# Routed files of both levels
FLAT_ROUTED := $(TOP)/results/6_final.v $(LANE)/results/6_final.v \
  $(foreach corner,slow fast,$(TOP)/results/6_final_$(corner).spef $(LANE)/results/6_final_$(corner).spef)

# Lay out missing routed files
# Follow the routed files' own dates, not the top's final DEF, since the stages' stamps hash the Makefile
# and would redo the whole layout after any edit there.
$(FLAT_ROUTED) &:
	@echo "flat-timing: a routed file is missing, laying out both levels"
	@$(MAKE) --no-print-directory -j1 layout

# Time one mode at one corner
# $(1) mode, $(2) corner, $(3) SDC, $(4) lane parasitics, $(5) report
flat_session = SIGNOFF_MODE=$(1) CORNER_NAME=$(2) CORNER_LIBS='$(call corner_libs,$(call corner_of,$(2))) $(TOP_MACRO_LIBS)' \
  LANE_NETLIST=$(LANE)/results/6_final.v TOP_NETLIST=$(TOP)/results/6_final.v \
  TOP_SPEF=$(TOP)/results/6_final_$(2).spef LANE_SPEF=$(4) SDC_FILE=$(3) \
  $(LAYOUT_CMD) $(CURDIR)/scripts/flat_timing.tcl > $(5) 2>&1

# Run one session
# Keep a failed report under another name, so that the next call runs the session again.
$(FLAT)/%.txt: $(FLAT_ROUTED) scripts/flat_timing.tcl constraints/grassquit_eis.sdc
	@mkdir -p $(FLAT)
	@rm -f $@ $(FLAT)/$*.failed.txt
	@echo "flat-timing: $(subst _, mode at the ,$*) corner"
	@if $(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CURDIR)/constraints/grassquit_eis.sdc,$(LANE)/results/6_final_$(word 2,$(subst _, ,$*)).spef,$@.tmp) \
	  && grep -q "^flat timing .* PASS:" $@.tmp; then \
	  mv $@.tmp $@; \
	else \
	  mv $@.tmp $(FLAT)/$*.failed.txt; \
	  grep -h "^Failed\|^Error\|ERROR" $(FLAT)/$*.failed.txt | head -10; \
	  exit 1; \
	fi

# Run and summarize the sessions
flat-timing:
	@status=0; \
	$(MAKE) --no-print-directory -s -k -j$(FLAT_JOBS) $(FLAT_REPORTS) || status=1; \
	for session in $(FLAT_SESSIONS); do \
	  if [ -f $(FLAT)/$$session.txt ]; then \
	    grep -h "^flat timing" $(FLAT)/$$session.txt; \
	  else \
	    grep -h "^flat timing" $(FLAT)/$$session.failed.txt 2>/dev/null \
	      || echo "flat timing $$session: no result, see $(FLAT)/$$session.failed.txt"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Show the check failing on bad inputs
FLAT_BAD := $(FLAT)/bad

flat-timing-bad: $(FLAT_ROUTED)
	@echo "flat-timing-bad: func mode at the slow corner, 300 ps less setup margin and lane parasitics of one net"
	@mkdir -p $(FLAT_BAD)
	@if $(call flat_session,func,slow,$(CURDIR)/tests/cases/flat_bad/grassquit_eis.sdc,$(CURDIR)/tests/cases/flat_bad/eis_lane.spef,$(FLAT_BAD)/func_slow.txt); then \
	  echo "flat-timing-bad: the check passed a bad input"; exit 1; \
	fi
	@grep -h "^Failed\|^flat timing" $(FLAT_BAD)/func_slow.txt | cut -c1-160
	@for kind in "setup slack -" "drivers with loads lack parasitics" "lane inputs have no wires"; do \
	  grep -q "^Failed: .*$$kind" $(FLAT_BAD)/func_slow.txt || { echo "flat-timing-bad: no failure for '$$kind'"; exit 1; }; \
	done
	@echo "flat-timing-bad: the check failed on each fault, as it must"

# Threshold share of each routed level
.PHONY: vt-share vt-share-bad

vt-share: $(TOP)/results/6_final.v $(LANE)/results/6_final.v
	@python3 scripts/vt_share.py eis_lane $(LANE)/results/6_final.v
	@python3 scripts/vt_share.py grassquit_eis $(TOP)/results/6_final.v

# Show the share check failing on a netlist mostly in SLVT
vt-share-bad:
	@echo "vt-share-bad: a netlist with three of four cells in SLVT"
	@if python3 scripts/vt_share.py vt_bad tests/cases/vt_bad/netlist.v; then \
	  echo "vt-share-bad: the check passed a bad netlist"; exit 1; \
	fi
	@echo "vt-share-bad: the check failed, as it must"
