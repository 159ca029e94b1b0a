# Hand-off views of both levels

.PHONY: handoff handoff-inputs handoff-frozen handoff-eco handoff-frozen-lane handoff-frozen-top \
        handoff-eco-lane handoff-eco-top handoff-bad handoff-readback-bad

HANDOFF ?= $(BUILD)/handoff
HANDOFF_ALLOW_OPEN ?= 0

# Largest gap between the read-back's setup slack and sign-off's, in ps
# Both read the same extraction, and differ only by the timer and by the register that the port budgets count from.
HANDOFF_SLACK_TOLERANCE_PS ?= 5

# Routed inputs of each configuration
HANDOFF_FROZEN_LANE_ODB ?= $(LANE)/results/6_final.odb
HANDOFF_FROZEN_LANE_DEF ?= $(LANE)/final/eis_lane.def
HANDOFF_FROZEN_LANE_GDS ?= $(LANE)/final/eis_lane.gds
HANDOFF_FROZEN_LANE_REPORT ?= $(BUILD)/signoff/eis_lane/report.json
HANDOFF_FROZEN_TOP_ODB ?= $(TOP)/results/6_final.odb
HANDOFF_FROZEN_TOP_DEF ?= $(TOP)/final/grassquit_eis.def
HANDOFF_FROZEN_TOP_GDS ?= $(TOP)/final/grassquit_eis.gds
HANDOFF_FROZEN_TOP_REPORT ?= $(BUILD)/signoff/grassquit_eis/report.json
HANDOFF_FROZEN_KIT ?= $(PLATFORM_DIR)
HANDOFF_ECO_LANE_ODB ?= $(ECO_LANE)/results/6_final.odb
HANDOFF_ECO_LANE_DEF ?= $(ECO_LANE)/final/eis_lane.def
HANDOFF_ECO_LANE_GDS ?= $(ECO_LANE)/final/eis_lane.gds
HANDOFF_ECO_LANE_REPORT ?= $(BUILD)/signoff/eis_lane_eco/report.json
HANDOFF_ECO_TOP_ODB ?= $(ECO_TOP)/results/6_final.odb
HANDOFF_ECO_TOP_DEF ?= $(ECO_TOP)/final/grassquit_eis.def
HANDOFF_ECO_TOP_GDS ?= $(ECO_TOP)/final/grassquit_eis.gds
HANDOFF_ECO_TOP_REPORT ?= $(BUILD)/signoff/grassquit_eis_eco/report.json
HANDOFF_ECO_KIT ?= $(ECO_KIT)

# Cell libraries of a configuration at a corner (slow, typical or fast)
# The ECO's sign-off also reads the banned cells' own Liberty, so that it can link any left in the layout.
handoff_frozen_libs = $(call corner_libs,$(call corner_of,$(1)))
handoff_eco_libs = $(call eco_libs,$(call corner_of,$(1))) $(wildcard $(HANDOFF_ECO_KIT)/banned/*_$(call corner_of,$(1))_*.lib.gz)

# Macro views of a level at a corner, with the lane's own hand-off views at the top
handoff_eis_lane_libs = $(LANE_MACRO_LIBS)
handoff_grassquit_eis_libs = $(TOP_MACRO_LIBS) $(HANDOFF)/$(handoff_config)/eis_lane/eis_lane_$(1).lib
handoff_eis_lane_lefs =
handoff_grassquit_eis_lefs = $(HANDOFF)/$(handoff_config)/eis_lane/eis_lane.lef

# Settings of the level in hand
handoff_dir = $(HANDOFF)/$(handoff_config)/$(handoff_level)
handoff_work = $(HANDOFF)/$(handoff_config)/work/$(handoff_level)
handoff_input = $(HANDOFF_$(handoff_key)_$(1))
handoff_kit = $(HANDOFF_$(word 1,$(subst _, ,$(handoff_key)))_KIT)
handoff_libs = $(call handoff_$(handoff_config)_libs,$(1)) $(call handoff_$(handoff_level)_libs,$(1))
handoff_lefs = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(handoff_$(handoff_level)_lefs)

handoff-frozen-lane: handoff_config := frozen
handoff-frozen-lane: handoff_level := eis_lane
handoff-frozen-lane: handoff_key := FROZEN_LANE
handoff-frozen-top: handoff_config := frozen
handoff-frozen-top: handoff_level := grassquit_eis
handoff-frozen-top: handoff_key := FROZEN_TOP
handoff-eco-lane: handoff_config := eco
handoff-eco-lane: handoff_level := eis_lane
handoff-eco-lane: handoff_key := ECO_LANE
handoff-eco-top: handoff_config := eco
handoff-eco-top: handoff_level := grassquit_eis
handoff-eco-top: handoff_key := ECO_TOP

# Run a session into its log and print its time
# $(1) step, $(2) log, $(3) command
handoff_step = start=$$(date +%s); \
  if $(3) > $(2) 2>&1; then \
    echo "handoff: $(handoff_config) $(handoff_level) $(1), $$(($$(date +%s) - start)) s"; \
  else \
    tail -20 $(2); echo "handoff: $(handoff_config) $(handoff_level) $(1) failed, see $(2)"; exit 1; \
  fi

# Write the timing view of one corner, and the abstract with the slow one
# Each corner takes a session of its own: with several loaded, the fast view would get the slow clock-to-output
# and hide hold at the next level.
handoff_view = $(call handoff_step,$(1) view,$(handoff_work)/view_$(1).log,env DESIGN_NAME=$(handoff_level) \
  DESIGN_ODB=$(call handoff_input,ODB) SDC_NO_DRIVER=1 SDC_FILE=$(handoff_work)/$(handoff_level)_no_driver.sdc \
  PLATFORM_DIR=$(handoff_kit) VIEW_NAME=$(handoff_level)_$(1) LIB_FILE=$(handoff_work)/$(handoff_level)_$(1).lib \
  CORNER_LIBS='$(call handoff_libs,$(1))' $(if $(filter slow,$(1)),LEF_FILE=$(handoff_dir)/$(handoff_level).lef) \
  $(LAYOUT_CMD) $(CURDIR)/flow/abstract.tcl) && \
  cp $(handoff_work)/$(handoff_level)_$(1).lib $(handoff_dir)/

# Write the constraints of one mode as plain SDC, as sign-off reads them at the slow corner
handoff_sdc = $(call handoff_step,$(1) constraints,$(handoff_work)/sdc_$(1).log,env SIGNOFF_MODE=$(1) \
  SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow CORNER_LIBS='$(call handoff_libs,slow)' DESIGN_ODB=$(call handoff_input,ODB) \
  SPEF_FILE=$(handoff_dir)/$(handoff_level)_slow.spef SDC_FILE=$(CURDIR)/constraints/$(handoff_level).sdc \
  OUT_FILE=$(handoff_dir)/$(handoff_level)_$(1).sdc $(LAYOUT_CMD) $(CURDIR)/scripts/handoff/write_sdc.tcl)

# Build the hand-off of one level
define handoff_recipe
	@echo "handoff: $(handoff_config) $(handoff_level) from $(call handoff_input,ODB)"
	@rm -rf $(handoff_dir) $(handoff_work) && mkdir -p $(handoff_dir) $(handoff_work)
	@date +%s > $(handoff_work)/started
	@python3 scripts/handoff/verdict.py $(call handoff_input,REPORT) --name HANDOFF_$(handoff_key)_REPORT \
	  --copy $(handoff_dir)/signoff $(if $(filter 1,$(HANDOFF_ALLOW_OPEN)),--allow-open)
	@sed '/set_driving_cell/d' constraints/$(handoff_level).sdc > $(handoff_work)/$(handoff_level)_no_driver.sdc
	@$(call handoff_view,slow)
	@$(call handoff_view,typical)
	@$(call handoff_view,fast)
	@$(call handoff_step,extraction,$(handoff_work)/extract.log,env LEF_FILES='$(handoff_lefs)' \
	  DEF_FILE=$(call handoff_input,DEF) KIT_DIR=$(handoff_kit) SPEF_FILE=$(handoff_dir)/$(handoff_level)_slow.spef \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit $(CURDIR)/scripts/handoff/extract.tcl)
	@cp $(handoff_dir)/$(handoff_level)_slow.spef $(handoff_dir)/$(handoff_level)_typical.spef
	@cp $(handoff_dir)/$(handoff_level)_slow.spef $(handoff_dir)/$(handoff_level)_fast.spef
	@$(call handoff_step,netlists,$(handoff_work)/netlist.log,env DESIGN_ODB=$(call handoff_input,ODB) \
	  NETLIST_FILE=$(handoff_dir)/$(handoff_level).v PG_NETLIST_FILE=$(handoff_dir)/$(handoff_level).pg.v \
	  $(LAYOUT_CMD) $(CURDIR)/scripts/handoff/netlist.tcl)
	@$(call handoff_sdc,func)
	@$(call handoff_sdc,shift)
	@python3 scripts/handoff/check_sdc.py $(handoff_dir)/$(handoff_level)_func.sdc $(handoff_dir)/$(handoff_level)_shift.sdc
	@cp $(call handoff_input,ODB) $(handoff_dir)/$(handoff_level).odb
	@cp $(call handoff_input,GDS) $(handoff_dir)/$(handoff_level).gds
	@$(call handoff_step,read-back,$(handoff_work)/read_back.log,env DESIGN_NAME=$(handoff_level) \
	  CORNER_LIBS='$(call handoff_libs,slow)' NETLIST_FILE=$(handoff_dir)/$(handoff_level).v \
	  SPEF_FILE=$(handoff_dir)/$(handoff_level)_slow.spef SDC_FILE=$(handoff_dir)/$(handoff_level)_func.sdc \
	  SIGNOFF_REPORT=$(handoff_dir)/signoff/report.json SLACK_TOLERANCE_PS=$(HANDOFF_SLACK_TOLERANCE_PS) \
	  $(LAYOUT_CMD) $(CURDIR)/scripts/handoff/read_back.tcl)
	@grep -h "^Parasitics\|^read-back" $(handoff_work)/read_back.log
	@$(if $(filter grassquit_eis,$(handoff_level)),$(call handoff_step,read-back on the lane's views,\
	  $(handoff_work)/read_top.log,env DESIGN_NAME=$(handoff_level) LANE_NAME=eis_lane \
	  LEF_FILES='$(handoff_lefs)' CORNER_LIBS='$(call handoff_libs,slow)' \
	  LANE_LIB=$(HANDOFF)/$(handoff_config)/eis_lane/eis_lane_slow.lib NETLIST_FILE=$(handoff_dir)/$(handoff_level).v \
	  SDC_FILE=$(handoff_dir)/$(handoff_level)_func.sdc $(LAYOUT_CMD) $(CURDIR)/scripts/handoff/read_top.tcl) && \
	  grep -h "^Instances\|^Lane \|^read-back" $(handoff_work)/read_top.log,true)
	@python3 scripts/handoff/manifest.py $(handoff_dir) --level $(handoff_level) --config $(handoff_config) \
	  --commit $$(git rev-parse --short HEAD) $$(test -z "$$(git status --porcelain)" || echo --dirty)
	@echo "handoff: $(handoff_config) $(handoff_level) done in $$(($$(date +%s) - $$(cat $(handoff_work)/started))) s"
endef

# Check every input before any session
# Report each missing or empty file and each verdict other than PASS, so that a run stops here and says why.
HANDOFF_FILES := $(foreach key,FROZEN_LANE FROZEN_TOP ECO_LANE ECO_TOP,$(foreach kind,ODB DEF GDS,HANDOFF_$(key)_$(kind)))
handoff_kit_files = $(1)/setRC.tcl $(1)/rcx_patterns.rules $(foreach corner,slow typical fast,$(call handoff_$(2)_libs,$(corner)))

handoff-inputs:
	@echo "handoff: checking the inputs of both configurations"
	@mkdir -p $(HANDOFF) && date +%s > $(HANDOFF)/started
	@status=0; \
	for input in $(foreach name,$(HANDOFF_FILES),$(name)=$($(name))) \
	  $(foreach file,$(call handoff_kit_files,$(HANDOFF_FROZEN_KIT),frozen),HANDOFF_FROZEN_KIT=$(file)) \
	  $(foreach file,$(call handoff_kit_files,$(HANDOFF_ECO_KIT),eco),HANDOFF_ECO_KIT=$(file)); do \
	  name=$${input%%=*}; file=$${input#*=}; \
	  if [ ! -f "$$file" ]; then echo "handoff: $$name is missing: $$file"; status=1; \
	  elif [ ! -s "$$file" ]; then echo "handoff: $$name is empty: $$file"; status=1; fi; \
	done; \
	for key in FROZEN_LANE FROZEN_TOP ECO_LANE ECO_TOP; do \
	  case $$key in \
	    FROZEN_LANE) report=$(HANDOFF_FROZEN_LANE_REPORT);; FROZEN_TOP) report=$(HANDOFF_FROZEN_TOP_REPORT);; \
	    ECO_LANE) report=$(HANDOFF_ECO_LANE_REPORT);; ECO_TOP) report=$(HANDOFF_ECO_TOP_REPORT);; \
	  esac; \
	  python3 scripts/handoff/verdict.py $$report --name HANDOFF_$${key}_REPORT \
	    $(if $(filter 1,$(HANDOFF_ALLOW_OPEN)),--allow-open) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: stopped on the inputs above, before any session"; exit 1; fi

# Both levels of each configuration, the lane first, since the top reads its views
handoff-frozen-lane handoff-eco-lane: handoff-inputs
	$(handoff_recipe)

handoff-frozen-top: handoff-frozen-lane
	$(handoff_recipe)

handoff-eco-top: handoff-eco-lane
	$(handoff_recipe)

handoff-frozen: handoff-frozen-top
handoff-eco: handoff-eco-top

handoff: handoff-frozen handoff-eco
	@echo "handoff: both configurations in $(HANDOFF), $$(($$(date +%s) - $$(cat $(HANDOFF)/started))) s in all"

# Show the hand-off stopping on bad inputs
# It needs no routed database, since the input check runs first and stops the run.
HANDOFF_BAD = $(HANDOFF)/bad

handoff_bad_case = echo "handoff-bad: $(1)"; \
  if $(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_BAD)/out $(2) > $(HANDOFF_BAD)/$(3).log 2>&1; then \
    tail -20 $(HANDOFF_BAD)/$(3).log; echo "handoff-bad: make handoff passed with $(1)"; exit 1; \
  fi; \
  grep -h "$(4)" $(HANDOFF_BAD)/$(3).log || { tail -20 $(HANDOFF_BAD)/$(3).log; \
    echo "handoff-bad: no message '$(4)' for $(1)"; exit 1; }; \
  grep -q "before any session" $(HANDOFF_BAD)/$(3).log || { echo "handoff-bad: $(1) was not stopped first"; exit 1; }

handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) && : > $(HANDOFF_BAD)/empty.odb
	@$(call handoff_bad_case,a missing lane database,HANDOFF_FROZEN_LANE_ODB=$(HANDOFF_BAD)/missing.odb,missing,HANDOFF_FROZEN_LANE_ODB is missing)
	@$(call handoff_bad_case,an empty lane database,HANDOFF_FROZEN_LANE_ODB=$(HANDOFF_BAD)/empty.odb,empty,HANDOFF_FROZEN_LANE_ODB is empty)
	@$(call handoff_bad_case,a failed sign-off,HANDOFF_FROZEN_TOP_REPORT=$(CURDIR)/tests/cases/handoff_bad/report.json,verdict,HANDOFF_FROZEN_TOP_REPORT gives SIGNOFF FAIL)
	@echo "handoff-bad: constraints that call a helper"
	@if python3 scripts/handoff/check_sdc.py tests/cases/handoff_bad/helper.sdc > $(HANDOFF_BAD)/sdc.log 2>&1; then \
	  cat $(HANDOFF_BAD)/sdc.log; echo "handoff-bad: the SDC check passed a helper call"; exit 1; \
	fi
	@grep -h "outside SDC: .*at_mean_arrival" $(HANDOFF_BAD)/sdc.log || { cat $(HANDOFF_BAD)/sdc.log; exit 1; }
	@echo "handoff-bad: the hand-off stopped on each bad input, as it must"

# Show the read-backs failing on a top without the lane's timing view and on lane parasitics cut short
# It reads the frozen hand-off, so run it after make handoff.
HANDOFF_FROZEN = $(HANDOFF)/frozen

handoff-readback-bad:
	@test -f $(HANDOFF_FROZEN)/grassquit_eis/grassquit_eis.v || { echo "handoff-readback-bad: no hand-off; run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	@echo "handoff-readback-bad: the lane with the parasitics of its first 2,000 nets alone"
	@awk '/^\*D_NET/ { nets++ } nets <= 2000' $(HANDOFF_FROZEN)/eis_lane/eis_lane_slow.spef > $(HANDOFF_BAD)/eis_lane_cut.spef
	@if env DESIGN_NAME=eis_lane CORNER_LIBS='$(call corner_libs,SS) $(LANE_MACRO_LIBS)' \
	  NETLIST_FILE=$(HANDOFF_FROZEN)/eis_lane/eis_lane.v SPEF_FILE=$(HANDOFF_BAD)/eis_lane_cut.spef \
	  SDC_FILE=$(HANDOFF_FROZEN)/eis_lane/eis_lane_func.sdc SIGNOFF_REPORT=$(HANDOFF_FROZEN)/eis_lane/signoff/report.json \
	  SLACK_TOLERANCE_PS=$(HANDOFF_SLACK_TOLERANCE_PS) $(LAYOUT_CMD) $(CURDIR)/scripts/handoff/read_back.tcl \
	  > $(HANDOFF_BAD)/read_back.log 2>&1; then \
	  echo "handoff-readback-bad: the read-back passed parasitics cut short"; exit 1; \
	fi
	@grep -h "^Failed" $(HANDOFF_BAD)/read_back.log | cut -c1-160
	@grep -q "^Failed: .*drivers with loads lack parasitics" $(HANDOFF_BAD)/read_back.log \
	  || { tail -20 $(HANDOFF_BAD)/read_back.log; echo "handoff-readback-bad: no failure for the missing parasitics"; exit 1; }
	@echo "handoff-readback-bad: the top without the lane's timing view"
	@if env DESIGN_NAME=grassquit_eis LANE_NAME=eis_lane \
	  LEF_FILES='$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(HANDOFF_FROZEN)/eis_lane/eis_lane.lef' \
	  CORNER_LIBS='$(call corner_libs,SS) $(TOP_MACRO_LIBS)' LANE_LIB=$(HANDOFF_FROZEN)/eis_lane/eis_lane_slow.lib \
	  NETLIST_FILE=$(HANDOFF_FROZEN)/grassquit_eis/grassquit_eis.v SDC_FILE=$(HANDOFF_FROZEN)/grassquit_eis/grassquit_eis_func.sdc \
	  $(LAYOUT_CMD) $(CURDIR)/scripts/handoff/read_top.tcl > $(HANDOFF_BAD)/read_top.log 2>&1; then \
	  echo "handoff-readback-bad: the read-back passed a top without the lane's timing view"; exit 1; \
	fi
	@grep -h "^Failed" $(HANDOFF_BAD)/read_top.log | cut -c1-160
	@for kind in "instances have no timing view" "have no arc"; do \
	  grep -q "^Failed: .*$$kind" $(HANDOFF_BAD)/read_top.log \
	    || { tail -20 $(HANDOFF_BAD)/read_top.log; echo "handoff-readback-bad: no failure for '$$kind'"; exit 1; }; \
	done
	@echo "handoff-readback-bad: the read-backs failed on each fault, as they must"
