# SPI slave and register file

REG_BUILD := $(BUILD)/reg
REG_SOURCES := rtl/bfw_pkg.sv rtl/reg/reg_pkg.sv \
  rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv rtl/cdc/cdc_pair_reset.sv rtl/cdc/reset_copy.sv rtl/cdc/cdc_pulse.sv \
  rtl/cdc/cdc_bus.sv \
  rtl/reg/event_counter.sv rtl/reg/spi_slave.sv rtl/reg/reg_domain_port.sv \
  rtl/reg/reg_config_port.sv rtl/reg/reg_top.sv
REG_FREQ ?= 67

.PHONY: lint-reg unit-reg ooc-reg

lint-reg:
	mkdir -p $(REG_BUILD)
	verilator --lint-only -Wall tb/unit/reg/lint.vlt $(REG_SOURCES) --top-module reg_top
	iverilog -g2012 -o $(REG_BUILD)/lint.vvp $(REG_SOURCES)
	yosys -q -p "read_slang $(REG_SOURCES) --top reg_top; hierarchy; proc; check -assert"

# The simulation must end on its summary line with no failure, so a crash, a time-out or a
# missing line fails the target.
unit-reg:
	mkdir -p $(REG_BUILD)
	iverilog -g2012 -o $(REG_BUILD)/tb_reg.vvp $(REG_SOURCES) tb/unit/reg/tb_reg.sv
	vvp -n $(REG_BUILD)/tb_reg.vvp > $(REG_BUILD)/unit.log
	tail -n 3 $(REG_BUILD)/unit.log
	tail -n 1 $(REG_BUILD)/unit.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# Every clock of the unit is timed against REG_FREQ here; the log gives each its own Fmax,
# to be read against its domain's target.
ooc-reg:
	mkdir -p $(REG_BUILD)
	yosys -q -l $(REG_BUILD)/synth.log \
	  -p "read_slang $(REG_SOURCES) --top reg_top" \
	  -p "synth_ecp5 -nowidelut -top reg_top -json $(REG_BUILD)/reg_top.json" \
	  -p "tee -q -o $(REG_BUILD)/reg_top_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $(REG_BUILD)/reg_top.json --freq $(REG_FREQ) --placer static --seed 1 \
	  --report $(REG_BUILD)/reg_top_report.json -l $(REG_BUILD)/reg_top_pnr.log --timing-allow-fail
	grep -E "Max frequency for clock" $(REG_BUILD)/reg_top_pnr.log | tail -n 8
