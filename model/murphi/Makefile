# Tile cache protocol models

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/murphi
THREADS ?= 4
LIMIT ?= 300
MODELS := tile_messages lane_pipeline

# Each replay turns one rule of a model back to an earlier wording and must find an error.
REPLAYS := tile_messages:STALE_LINES_MISS tile_messages:FRAME_END_DROPS_HINTS \
           lane_pipeline:LOCK_AT_MATCH lane_pipeline:HINT_GIVES_UP

.PHONY: all check replay clean

all: check

check:
	@mkdir -p $(BUILD)
	@for model in $(MODELS); do \
	  echo "checking $$model"; \
	  rumur --threads $(THREADS) --deadlock-detection off $$model.m --output $(BUILD)/$$model.c || exit 1; \
	  cc -O2 -mcx16 -o $(BUILD)/$$model $(BUILD)/$$model.c -lpthread || exit 1; \
	  start=$$(date +%s); status=0; \
	  timeout $(LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1 || status=$$?; \
	  grep "states, .* rules fired" $(BUILD)/$$model.log | tail -n 1; \
	  echo "$$model took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$model.log; then \
	    echo "FAIL $$model (exit $$status, log in $(BUILD)/$$model.log)"; exit 1; \
	  fi; \
	  echo "PASS $$model"; \
	done

replay:
	@mkdir -p $(BUILD)
	@for replay in $(REPLAYS); do \
	  model=$${replay%%:*}; rule=$${replay##*:}; name=$$model.$$rule; \
	  echo "replaying $$model with $$rule false"; \
	  sed "s/$$rule : true/$$rule : false/" $$model.m > $(BUILD)/$$name.m; \
	  grep -q "$$rule : false" $(BUILD)/$$name.m || { echo "FAIL $$rule not found"; exit 1; }; \
	  rumur --threads $(THREADS) --deadlock-detection off $(BUILD)/$$name.m --output $(BUILD)/$$name.c || exit 1; \
	  cc -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  status=0; timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -A2 "error trace for\|property .* violated" $(BUILD)/$$name.log | grep -v "^$$" | head -n 2; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/$$name.log; then \
	    echo "FAIL $$name found no error (exit $$status)"; exit 1; \
	  fi; \
	  echo "PASS $$name fails as expected, trace in $(BUILD)/$$name.log"; \
	done

clean:
	rm -rf $(BUILD)
