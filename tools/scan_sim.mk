# Scan shift simulation

# Run the shift bench on a netlist from unknown registers, without the cells' timing
# $(1) file list, $(2) log
scan_sim = $(POPPY) sim -f $(1) --top tb_scan_shift --seed 1 -nospecify > $(2) 2>&1
