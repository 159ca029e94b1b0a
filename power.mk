# Power breakdown of the signed-off levels

.PHONY: power-breakdown power-breakdown-bad

SIGNOFF_OUT ?= build/signoff
POWER_LAYOUTS ?= build
POWER_OUT ?= build/power
POWER_THREADS ?= 4
OPENROAD ?= openroad

# Arguments of each level
# The top reads the lane's layout and sign-off run for the lane's pins and power.
power_block_eis_lane =
power_block_grassquit_eis = --block $(POWER_LAYOUTS)/eis_lane/final/eis_lane.def,$(SIGNOFF_OUT)/eis_lane

# Break down one level
# $(1) level
power_level = \
  echo "power-breakdown: $(1), flop power with only the clock toggling"; \
  POWER_SIGNOFF=$(abspath $(SIGNOFF_OUT)/$(1)) POWER_OUTPUT=$(abspath $(POWER_OUT)/$(1).clock_pins.tsv) \
    $(OPENROAD) -no_splash -no_init -threads $(POWER_THREADS) -exit $(CURDIR)/scripts/power_clock_pins.tcl \
    > $(POWER_OUT)/$(1).clock_pins.log 2>&1 \
    || { grep -h "^Failed\|^Error\|ERROR" $(POWER_OUT)/$(1).clock_pins.log | head -10; exit 1; }; \
  grep "^power_clock_pins: .* mW" $(POWER_OUT)/$(1).clock_pins.log; \
  echo "power-breakdown: $(1), groups"; \
  python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$(1) --def $(POWER_LAYOUTS)/$(1)/final/$(1).def \
    --limits signoff/$(1).limits.toml --clock-pins $(POWER_OUT)/$(1).clock_pins.tsv $(power_block_$(1)) \
    --text $(POWER_OUT)/$(1).txt --json $(POWER_OUT)/$(1).json > $(POWER_OUT)/$(1).log 2>&1 \
    || { tail -5 $(POWER_OUT)/$(1).log; exit 1; }; \
  tail -1 $(POWER_OUT)/$(1).log

power-breakdown:
	@mkdir -p $(POWER_OUT)
	@$(call power_level,eis_lane)
	@$(call power_level,grassquit_eis)

# Show the check failing on a power table cut short
# The copy of the lane's sign-off folder links every file but the table, which loses its last 1000 lines.
POWER_BAD := $(POWER_OUT)/bad

power-breakdown-bad:
	@echo "power-breakdown-bad: the lane with its instances.tsv cut short"
	@test -f $(POWER_OUT)/eis_lane.clock_pins.tsv || { echo "power-breakdown-bad: run make power-breakdown first"; exit 1; }
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/eis_lane/power
	@for entry in $(abspath $(SIGNOFF_OUT)/eis_lane)/*; do \
	  test "$$(basename $$entry)" = power || ln -s $$entry $(POWER_BAD)/eis_lane/; done
	@head -n -1000 $(SIGNOFF_OUT)/eis_lane/power/instances.tsv > $(POWER_BAD)/eis_lane/power/instances.tsv
	@cp $(SIGNOFF_OUT)/eis_lane/power/macro*.lib $(POWER_BAD)/eis_lane/power/
	@if python3 scripts/power_breakdown.py $(POWER_BAD)/eis_lane --def $(POWER_LAYOUTS)/eis_lane/final/eis_lane.def \
	  --limits signoff/eis_lane.limits.toml --clock-pins $(POWER_OUT)/eis_lane.clock_pins.tsv \
	  > $(POWER_BAD)/eis_lane.log 2>&1; then \
	  echo "power-breakdown-bad: the check passed a table cut short"; exit 1; fi
	@grep -h "FAILED" $(POWER_BAD)/eis_lane.log
	@echo "power-breakdown-bad: the check failed on a table cut short, as it must"
