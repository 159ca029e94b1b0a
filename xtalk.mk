# Crosstalk bound of the routed levels

.PHONY: xtalk xtalk-bad

XTALK_LANE := $(LANE)/xtalk
XTALK_TOP := $(TOP)/xtalk
XTALK_LINKS := $(TOP)/reports/link_table.links
XTALK_JOBS ?= 2
XTALK_THREADS = $(shell threads=$$(( $(THREADS) / $(XTALK_JOBS) )); echo $$(( threads > 0 ? threads : 1 )))

# Sessions of each level: setup at the slow corner with couplings doubled, hold at the fast corner
# without them, and both at factor 1 beside them
XTALK_CASES := $(foreach mode,func shift,$(addprefix $(mode)_,slow_x1 slow_x2 fast_x1 fast_x0))
XTALK_REPORTS := $(addprefix $(XTALK_LANE)/lane_,$(addsuffix .txt,$(XTALK_CASES))) \
  $(addprefix $(XTALK_TOP)/top_,$(addsuffix .txt,$(XTALK_CASES))) \
  $(addprefix $(XTALK_TOP)/flat_,$(addsuffix .txt,$(XTALK_CASES)))

# Macro libraries of a level at a corner
# $(1) level, $(2) corner
xtalk_macro_libs = $(if $(filter lane,$(1)),$(LANE_MACRO_LIBS),$(if $(filter top,$(1)),$(call top_macro_libs,$(2)),$(TOP_MACRO_LIBS)))

# Time one level in one mode at one corner and coupling factor
# $(1) level, $(2) mode, $(3) corner, $(4) factor, $(5) lane parasitics, $(6) report,
# $(7) file of the bound session's worst endpoints
xtalk_session = XTALK_LEVEL=$(1) SIGNOFF_MODE=$(2) CORNER_NAME=$(3) COUPLING_FACTOR=$(4) \
  CORNER_LIBS='$(call corner_libs,$(call corner_of,$(3))) $(call xtalk_macro_libs,$(1),$(3))' \
  SDC_FILE=$(CURDIR)/constraints/$(if $(filter lane,$(1)),eis_lane,grassquit_eis).sdc \
  LANE_NETLIST=$(LANE)/results/6_final.v TOP_NETLIST=$(TOP)/results/6_final.v \
  LANE_SPEF=$(5) TOP_SPEF=$(TOP)/results/6_final_$(3).spef LINKS_FILE=$(XTALK_LINKS) XTALK_LISTED=$(7) \
  $(LAYOUT_CMD) $(CURDIR)/scripts/xtalk_bound.tcl > $(6) 2>&1

# Run one session from its report's name, such as flat_func_slow_x2
# Keep a failed report under another name, so that the next call runs the session again.
# The bound session writes its worst endpoints beside its report, and the session at factor 1 times them too.
# $(1) level, $(2) mode, corner and factor, $(3) report
xtalk_words = $(word $(1),$(subst _, ,$(2)))
xtalk_bound_of = $(basename $(subst _slow_x1,_slow_x2,$(subst _fast_x1,_fast_x0,$(1)))).ends
xtalk_run = mkdir -p $(dir $(3)); rm -f $(3) $(basename $(3)).failed.txt; \
  echo "xtalk: $(1) in $(call xtalk_words,1,$(2)) mode at the $(call xtalk_words,2,$(2)) corner,\
  coupling factor $(patsubst x%,%,$(call xtalk_words,3,$(2)))"; \
  if $(call xtalk_session,$(1),$(call xtalk_words,1,$(2)),$(call xtalk_words,2,$(2)),$(patsubst x%,%,$(call xtalk_words,3,$(2))),$(LANE)/results/6_final_$(call xtalk_words,2,$(2)).spef,$(3).tmp,$(call xtalk_bound_of,$(3))) \
    && grep -q "^xtalk $(1) $(subst _, ,$(2)) .*: worst" $(3).tmp; then \
    mv $(3).tmp $(3); \
  else \
    mv $(3).tmp $(basename $(3)).failed.txt; \
    grep -h "^Failed\|^Error\|ERROR" $(basename $(3)).failed.txt | head -10; \
    exit 1; \
  fi

$(XTALK_LANE)/lane_%.txt: $(FLAT_ROUTED) scripts/xtalk_bound.tcl constraints/eis_lane.sdc
	@$(call xtalk_run,lane,$*,$@)

$(XTALK_TOP)/top_%.txt: $(FLAT_ROUTED) $(XTALK_LINKS) scripts/xtalk_bound.tcl constraints/grassquit_eis.sdc
	@$(call xtalk_run,top,$*,$@)

$(XTALK_TOP)/flat_%.txt: $(FLAT_ROUTED) $(XTALK_LINKS) scripts/xtalk_bound.tcl constraints/grassquit_eis.sdc
	@$(call xtalk_run,flat,$*,$@)

$(foreach report,$(filter %_x1.txt,$(XTALK_REPORTS)),$(eval $(report): $(basename $(call xtalk_bound_of,$(report))).txt))

$(XTALK_LINKS):
	@echo "xtalk: no link table in $(TOP)/reports; run make link-table"
	@exit 1

# Run the sessions, two at a time with half the threads each, and judge them
xtalk:
	@status=0; \
	$(MAKE) --no-print-directory -s -k -j$(XTALK_JOBS) THREADS=$(XTALK_THREADS) $(XTALK_REPORTS) || status=1; \
	python3 scripts/xtalk_summary.py --lane $(XTALK_LANE) --top $(XTALK_TOP) --links $(XTALK_LINKS) \
	  --out $(XTALK_TOP)/summary.txt || status=1; \
	exit $$status

# Show the check failing on parasitics without couplings
# The copy is made from the lane's own slow file at each call and is never kept in the repository.
XTALK_BAD := $(XTALK_LANE)/bad

xtalk-bad: $(FLAT_ROUTED)
	@echo "xtalk-bad: the lane in func mode at the slow corner, with its couplings stripped"
	@rm -rf $(XTALK_BAD) && mkdir -p $(XTALK_BAD)
	@awk '/^\*CAP/ { cap = 1; print; next } /^\*/ { cap = 0 } !(cap && NF == 4)' \
	  $(LANE)/results/6_final_slow.spef > $(XTALK_BAD)/eis_lane_slow.spef
	@removed=$$(( $$(wc -l < $(LANE)/results/6_final_slow.spef) - $$(wc -l < $(XTALK_BAD)/eis_lane_slow.spef) )); \
	echo "xtalk-bad: $$removed coupling lines removed"; \
	test $$removed -gt 0 || { echo "xtalk-bad: the lane's parasitics held no couplings to remove"; exit 1; }
	@if $(call xtalk_session,lane,func,slow,2,$(XTALK_BAD)/eis_lane_slow.spef,$(XTALK_BAD)/lane_func_slow_x2.txt); then \
	  echo "xtalk-bad: the check passed parasitics without couplings"; exit 1; \
	fi
	@grep -h "^Couplings\|^Failed" $(XTALK_BAD)/lane_func_slow_x2.txt
	@grep -q "^Failed: .*has no coupling capacitance" $(XTALK_BAD)/lane_func_slow_x2.txt \
	  || { echo "xtalk-bad: the check failed, but not for the missing couplings"; exit 1; }
	@echo "xtalk-bad: the check failed on parasitics without couplings, as it must"
