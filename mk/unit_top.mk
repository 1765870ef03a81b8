# Reset block and clock monitors: unit test

UNIT_TOP_BUILD := $(BUILD)/unit_top
RESETS_SOURCES := rtl/top/bfw_top_pkg.sv rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv \
  rtl/cdc/cdc_pair_reset.sv rtl/cdc/reset_copy.sv rtl/cdc/cdc_pulse.sv rtl/top/bfw_clock_monitor.sv \
  rtl/top/bfw_resets.sv rtl/rx/est_rx_seq.sv sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v

.PHONY: unit-resets

# The simulation must end on its summary line with no failure, so a crash, a time-out or a
# missing line fails the target.
unit-resets:
	mkdir -p $(UNIT_TOP_BUILD)
	iverilog -g2012 -o $(UNIT_TOP_BUILD)/tb_resets.vvp $(RESETS_SOURCES) tb/unit/top/tb_resets.sv
	vvp -n $(UNIT_TOP_BUILD)/tb_resets.vvp > $(UNIT_TOP_BUILD)/resets.log
	cat $(UNIT_TOP_BUILD)/resets.log
	tail -n 1 $(UNIT_TOP_BUILD)/resets.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
