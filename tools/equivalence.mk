# Equivalence of netlists with the RTL

empty :=
space := $(empty) $(empty)
comma := ,

# Write the RTL reference, without the scan outputs that the layout adds
# $(1) top module, $(2) check folder, $(3) libraries, $(4) black boxes, $(5) RTL
equivalence_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(5) > $(2)/ref.log 2>&1 \
  || { tail -20 $(2)/ref.log; echo "failed: see $(2)/ref.log"; exit 1; }

# Prove a netlist equal to the RTL
# The checker refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real check folder with every input one folder below.
# $(1) top module, $(2) check folder, $(3) netlist, $(4) stages of its synthesis, $(5) libraries,
# $(6) black boxes, $(7) RTL, $(8) the exit status that passes
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  $(call equivalence_reference,$(1),$(2),$(5),$(6),$(7)) && \
  python3 scripts/hide_outputs.py $(3) --top $(1) --port scan_out -o $(2)/in/net.v && \
  cp -r $(4) $(2)/in/stages && \
  sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))|" -e "s|@THREADS@|$(THREADS)|" \
    tools/eqcheck_$(1).yaml > $(2)/job.yaml && \
  cd $(2) && start=$$(date +%s) && \
  { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -h "Verdict" eqcheck.out | sed 's/^.*\[eqcheck\] //' | cut -c1-200; \
    echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(2)/eqcheck.out"; \
    test $$status -eq $(8); }

# Equivalence targets and the steps of continuous integration
.PHONY: eqcheck-lane eqcheck-lane-bad
EQUIVALENCE_LANE := eqcheck-lane eqcheck-lane-bad

# The checker refuses a path through a symbolic link
REAL_BUILD = $(shell realpath -m $(BUILD))

# Prove the placed lane, scan stitched, equal to its RTL
eqcheck-lane: $(LANE)/results/3_place.def
	@echo "eqcheck-lane: placed lane netlist against the RTL"
	@$(call equivalence,eis_lane,$(REAL_BUILD)/eis_lane/eqcheck,$(LANE)/results/3_place.v,$(LANE)/synth/stages,$(SLOW_LIBS) $(LANE_MACRO_LIBS),,$(LANE_RTL),0)

# Show that the proof fails on the placed lane with one gate swapped
eqcheck-lane-bad: $(LANE)/results/3_place.def
	@echo "eqcheck-lane-bad: placed lane netlist with one gate swapped, against the RTL"
	@mkdir -p $(REAL_BUILD)/eis_lane/equiv_bad
	@set -- $$(grep -v "^#" tests/cases/equiv_bad/swap.txt) && \
	  python3 scripts/swap_gate.py $(LANE)/results/3_place.v --net $$1 --cell $$2 -o $(REAL_BUILD)/eis_lane/equiv_bad/eis_lane.v
	@$(call equivalence,eis_lane,$(REAL_BUILD)/eis_lane/eqcheck_bad,$(REAL_BUILD)/eis_lane/equiv_bad/eis_lane.v,$(LANE)/synth/stages,$(SLOW_LIBS) $(LANE_MACRO_LIBS),,$(LANE_RTL),1) \
	  || { echo "eqcheck-lane-bad: the check did not find the swapped gate"; exit 1; }
	@net=$$(grep -v "^#" tests/cases/equiv_bad/swap.txt | cut -d" " -f1); \
	  grep -q "Found difference for PO: $$net " $(REAL_BUILD)/eis_lane/eqcheck_bad/eqcheck.out \
	  || { echo "eqcheck-lane-bad: the difference is not at $$net"; exit 1; }
	@echo "eqcheck-lane-bad: the check found the difference, as it must"
