# Long links of the top

.PHONY: link-table link-table-bad

LINK_DISTANCE ?= 150
LINK_TIMEOUT ?= 1200
LINK_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(LANE)/views/eis_lane_slow.lib

# Read the routed top with its slow extraction where the final stage has run, else the placed top
link_odb = $(if $(wildcard $(TOP)/results/6_final.odb),$(TOP)/results/6_final.odb,$(TOP)/results/3_place.odb)
link_spef = $(if $(wildcard $(TOP)/results/6_final.odb),$(wildcard $(TOP)/results/6_final_slow.spef))

# Find the links of one database in the slow corner's func mode
# $(1) database, $(2) parasitics or nothing for placement estimates, $(3) SDC, $(4) links file, $(5) log
link_search = SIGNOFF_MODE=func DESIGN_ODB=$(1) SPEF_FILE=$(2) SDC_FILE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  CORNER_LIBS='$(LINK_LIBS)' LINKS_FILE=$(4) LINK_DISTANCE=$(LINK_DISTANCE) \
  timeout $(LINK_TIMEOUT) $(LAYOUT_CMD) $(CURDIR)/flow/link_table.tcl > $(5) 2>&1

link-table:
	@test -f $(link_odb) || { echo "link-table: no placed or routed top in $(TOP)/results"; exit 1; }
	@mkdir -p $(TOP)/reports $(TOP)/logs
	@echo "link-table: $(link_odb) $(if $(link_spef),with $(notdir $(link_spef)),with placement estimates)"
	@rm -f $(TOP)/reports/link_table.links $(TOP)/reports/link_table.rst $(TOP)/reports/link_table.csv
	@$(call link_search,$(link_odb),$(link_spef),$(CURDIR)/constraints/grassquit_eis.sdc,$(TOP)/reports/link_table.links,$(TOP)/logs/link_table.log) \
	  || { grep -h "^Failed\|ERROR\|Error" $(TOP)/logs/link_table.log | head -10; tail -5 $(TOP)/logs/link_table.log; \
	       echo "link-table: the timing search failed, see $(TOP)/logs/link_table.log"; exit 1; }
	@grep -h "^Links: .* in .* s$$" $(TOP)/logs/link_table.log
	@python3 scripts/link_table.py $(TOP)/reports/link_table.links --rst $(TOP)/reports/link_table.rst \
	  --csv $(TOP)/reports/link_table.csv

# Show the table failing on a missing database, a design without clocks and a damaged links file
LINK_BAD := $(TOP)/reports/link_table.bad

link-table-bad:
	@test -f $(TOP)/results/3_place.odb || { echo "link-table-bad: no placed top in $(TOP)/results"; exit 1; }
	@rm -rf $(LINK_BAD) && mkdir -p $(LINK_BAD)
	@echo "link-table-bad: a missing database"
	@if $(call link_search,$(LINK_BAD)/missing.odb,,$(CURDIR)/constraints/grassquit_eis.sdc,$(LINK_BAD)/missing.links,$(LINK_BAD)/missing.log); then \
	  echo "link-table-bad: the search passed a missing database"; exit 1; fi
	@grep -h "^Failed" $(LINK_BAD)/missing.log
	@echo "link-table-bad: the placed top without clocks"
	@echo "# No clocks" > $(LINK_BAD)/no_clocks.sdc
	@if $(call link_search,$(TOP)/results/3_place.odb,,$(LINK_BAD)/no_clocks.sdc,$(LINK_BAD)/no_clocks.links,$(LINK_BAD)/no_clocks.log); then \
	  echo "link-table-bad: the search passed a design without paths"; exit 1; fi
	@grep -h "^Failed" $(LINK_BAD)/no_clocks.log
	@echo "link-table-bad: a links file with an unparsed line"
	@printf '# stage 3_place.odb\n# parasitics placement estimates\n# distance manhattan 150\n%s\n%s\nend 2\n' \
	  "$$(printf 'link\tu_fill_relay.out_valid[1]$$_SDFF_PP0_/QN\tu_lane3/fill_valid\t434.2\t30.6\t626.5\t32.7\t194.4\t380.4\tclk')" \
	  "$$(printf 'link\tu_fill_relay.out_last$$_DFF_P_/QN\tu_lane3/fill_last\t434.2\t30.6\t626.5\t32.7\t194.4\tslow\tclk')" \
	  > $(LINK_BAD)/damaged.links
	@if python3 scripts/link_table.py $(LINK_BAD)/damaged.links --rst $(LINK_BAD)/damaged.rst --csv $(LINK_BAD)/damaged.csv; then \
	  echo "link-table-bad: the table passed a damaged links file"; exit 1; fi
	@echo "link-table-bad: each bad input failed, as it must"
