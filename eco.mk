# Kit-update ECO of both levels

.PHONY: eco eco-kit eco-lane eco-top check-eco check-eco-lane check-eco-top check-eco-bad

ECO := $(BUILD)/eco
ECO_KIT := $(ECO)/kit
ECO_LANE := $(ECO)/eis_lane
ECO_TOP := $(ECO)/grassquit_eis

# Updated cell libraries of a corner, every threshold
# The sequential libraries hold no banned cell, so the installed ones serve.
eco_libs = $(foreach vt,$(VTS),$(ECO_KIT)/lib/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_KIT)/lib/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ECO_KIT)/lib/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ECO_KIT)/lib/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Repair margins of the ECO, in ps
# The first repair judges setup on estimated wires, which read the top's corridor nets up to 39 ps
# better than the extraction after the reroute, so a second repair on extracted wires follows it.
ECO_SETUP_MARGIN ?= 30
ECO_ROUTED_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0

# Fill cells of every threshold
ECO_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Updated kit
$(ECO_KIT)/dont_use.txt: eco/kit_update.py
	@echo "eco-kit: bans and raised wire capacitance into $(ECO_KIT)"
	@mkdir -p $(ECO_KIT)
	@python3 eco/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_KIT) > $(ECO)/kit_update.log 2>&1 \
	  || { tail -5 $(ECO)/kit_update.log; exit 1; }
	@tail -2 $(ECO)/kit_update.log

eco-kit: $(ECO_KIT)/dont_use.txt

# Time a routed level in both modes at the slow and fast corners
# $(1) level, $(2) database, $(3) macro libraries' function, $(4) label, $(5) log folder, $(6) parasitics to keep
eco_timing = for corner in slow fast; do \
    for mode in func shift; do \
      log=$(5)/timing_$(4)_$${mode}_$${corner}.log; \
      env SIGNOFF_MODE=$$mode LABEL=$(4) CORNER_NAME=$$corner DESIGN_ODB=$(2) SDC_FILE=$(CURDIR)/constraints/$(1).sdc \
        RCX_RULES=$(ECO_KIT)/rcx_patterns.rules SPEF_FILE=$$([ $$mode$$corner = funcslow ] && echo $(6) || echo $(5)/timing.spef) \
        CORNER_LIBS="$$([ $$corner = slow ] && echo '$(call eco_libs,SS) $(call $(3),slow)' || echo '$(call eco_libs,FF) $(call $(3),fast)')" \
        $(LAYOUT_CMD) $(CURDIR)/eco/timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
      grep -h "^slack" $$log || { echo "eco: no slack in $$log"; exit 1; }; \
    done; \
  done; \
  rm -f $(5)/timing.spef

# Fail on a negative slack among the reports of a label
# $(1) log folder, $(2) label
eco_slack_check = awk '/^slack/ { for (i = 1; i <= NF; i++) if ($$i ~ /^-[0-9.]+$$/) bad = 1; seen = 1 } \
  END { if (!seen) { print "eco: no slack reported"; exit 1 } if (bad) { print "eco: negative slack after the ECO"; exit 1 } }' \
  $(1)/timing_$(2)_*.log

# Run the ECO script on a copy of a level's frozen database
# $(1) level, $(2) frozen build folder, $(3) ECO folder, $(4) macro libraries' function, $(5) routing layers
eco_level = rm -rf $(3)/results $(3)/start && mkdir -p $(3)/start $(3)/results $(3)/logs $(3)/reports $(3)/final && \
  cp $(2)/results/6_final.odb $(2)/results/6_final.def $(3)/start/ && cp $(2)/results/outline.mk $(3)/results/ && \
  echo "eco: $(1) frozen layout under the updated kit" && \
  $(call eco_timing,$(1),$(3)/start/6_final.odb,$(4),frozen,$(3)/logs,$(3)/start/6_final.spef) && \
  echo "eco: $(1) bans, repair and route" && \
  START_ODB=$(3)/start/6_final.odb START_SPEF=$(3)/start/6_final.spef KIT_DIR=$(ECO_KIT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    RESULTS_DIR=$(3)/results REPORTS_DIR=$(3)/reports SDC_FILE=$(CURDIR)/constraints/$(1).sdc \
    SLOW_LIBS='$(call eco_libs,SS) $(call $(4),slow)' FAST_LIBS='$(call eco_libs,FF) $(call $(4),fast)' \
    SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS='$(ECO_FILL_CELLS)' \
    ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) ECO_ROUTED_REPAIR_TCL=$(ECO_ROUTED_REPAIR_TCL) \
    MIN_ROUTING_LAYER=$(word 1,$(5)) MAX_ROUTING_LAYER=$(word 2,$(5)) \
    $(LAYOUT_CMD) $(CURDIR)/eco/eco.tcl > $(3)/logs/eco.log 2>&1 || { tail -30 $(3)/logs/eco.log; exit 1; }; \
  grep -h "^ECO" $(3)/logs/eco.log && \
  echo "eco: $(1) after the ECO" && \
  $(call eco_timing,$(1),$(3)/results/6_final.odb,$(4),eco,$(3)/logs,$(3)/results/6_final.spef) && \
  $(call eco_slack_check,$(3)/logs,eco) && \
  cp $(3)/results/6_final.spef $(3)/results/6_final_slow.spef && cp $(3)/results/6_final.spef $(3)/results/6_final_fast.spef

# Merge the GDS as the frozen flow does
# $(1) level's settings folder, $(2) ECO folder, $(3) design name
eco_gds = echo "eco: GDS of $(3)" && \
  $(call orfs,$(1),$(2),do-gds,eco_gds) && \
  cp $(2)/results/6_final.gds $(2)/final/$(3).gds && cp $(2)/results/6_final.def $(2)/final/$(3).def

# Lane macro libraries and the lane's views at a corner
eco_lane_macro_libs = $(LANE_MACRO_LIBS)
eco_top_macro_libs = $(TOP_MACRO_LIBS) $(ECO_LANE)/views/eis_lane_$(1).lib

# Lane ECO, its GDS and its views, one corner a session
eco-lane: $(ECO_KIT)/dont_use.txt
	@$(call eco_level,eis_lane,$(LANE),$(ECO_LANE),eco_lane_macro_libs,M2 M6)
	@$(call eco_gds,lane,$(ECO_LANE),eis_lane)
	@mkdir -p $(ECO_LANE)/views
	@for corner in slow typical fast; do \
	  echo "eco: lane views, $$corner corner"; \
	  libs=$$(case $$corner in slow) echo '$(call eco_libs,SS)';; fast) echo '$(call eco_libs,FF)';; *) echo '$(call eco_libs,TT)';; esac); \
	  env DESIGN_NAME=eis_lane DESIGN_ODB=$(ECO_LANE)/results/6_final.odb SDC_NO_DRIVER=1 \
	    SDC_FILE=$(CURDIR)/constraints/eis_lane.sdc PLATFORM_DIR=$(ECO_KIT) VIEW_NAME=eis_lane_$$corner \
	    LIB_FILE=$(ECO_LANE)/views/eis_lane_$$corner.lib CORNER_LIBS="$$libs $(LANE_MACRO_LIBS)" \
	    $$([ $$corner = slow ] && echo LEF_FILE=$(ECO_LANE)/views/eis_lane.lef) \
	    $(LAYOUT_CMD) flow/abstract.tcl > $(ECO_LANE)/logs/4_abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LANE)/logs/4_abstract_$$corner.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory check-eco-lane

# Top ECO on the lane's ECO views, its GDS with the ECO lane
eco-top: $(ECO_KIT)/dont_use.txt
	@test -f $(ECO_LANE)/views/eis_lane_fast.lib || { echo "eco-top: no ECO lane views; run make eco-lane"; exit 1; }
	@$(call eco_level,grassquit_eis,$(TOP),$(ECO_TOP),eco_top_macro_libs,M2 M7)
	@$(call eco_gds,top,$(ECO_TOP),grassquit_eis)
	@$(MAKE) --no-print-directory check-eco-top

eco: eco-lane eco-top

# Bans, macros, pins and moved cells of each ECO against its frozen layout
ECO_MACROS := fakeram_256x64 fakeram7_256x256 eis_lane

check_eco = python3 eco/check_eco.py $(1) $(2) --dont-use $(ECO_KIT)/dont_use.txt $(addprefix --macro ,$(ECO_MACROS)) --limit 5

check-eco-lane:
	@echo "check-eco-lane: bans, macros, pins and moved cells of the lane's ECO"
	@$(call check_eco,$(ECO_LANE)/start/6_final.def,$(ECO_LANE)/final/eis_lane.def)

check-eco-top:
	@echo "check-eco-top: bans, macros, pins and moved cells of the top's ECO"
	@$(call check_eco,$(ECO_TOP)/start/6_final.def,$(ECO_TOP)/final/grassquit_eis.def)

check-eco: check-eco-lane check-eco-top

# Show that the check fails on a lane with a moved bank, a banned cell and a moved pin
ECO_BAD := $(ECO)/eco_bad

check-eco-bad: $(ECO_KIT)/dont_use.txt
	@test -f $(ECO_LANE)/results/6_final.odb || { echo "check-eco-bad: no ECO lane; run make eco-lane"; exit 1; }
	@echo "check-eco-bad: a lane with a moved bank, a planted xp33 cell, a moved pin and too many moved cells"
	@mkdir -p $(ECO_BAD)
	@DESIGN_ODB=$(ECO_LANE)/results/6_final.odb BAD_DEF=$(ECO_BAD)/eis_lane_bad.def \
	  $(LAYOUT_CMD) tests/cases/eco_bad/spoil.tcl > $(ECO_BAD)/spoil.log 2>&1 || { tail -20 $(ECO_BAD)/spoil.log; exit 1; }
	@grep -h "^Spoil" $(ECO_BAD)/spoil.log
	@if $(call check_eco,$(ECO_LANE)/start/6_final.def,$(ECO_BAD)/eis_lane_bad.def) > $(ECO_BAD)/check.log 2>&1; then \
	  cat $(ECO_BAD)/check.log; echo "check-eco-bad: the check passed a spoiled lane"; exit 1; \
	fi
	@grep -h "^Failed" $(ECO_BAD)/check.log
	@for kind in "banned instances" "macro " "pin " "moved cells"; do \
	  grep -q "^Failed.*$$kind" $(ECO_BAD)/check.log || { echo "check-eco-bad: no failure for '$$kind'"; exit 1; }; \
	done
	@echo "check-eco-bad: the check failed on each fault, as it must"
