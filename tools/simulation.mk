# Four-state simulation

# Run a bench from all-unknown registers and fail on an error
# $(1) file list, $(2) bench top, $(3) log
four_state_sim = $(POPPY) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
