# Ethernet MAC, upload request path, replies and reports

ETH_BUILD := $(BUILD)/eth
ETH_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
ETH_SOURCES := rtl/bfw_pkg.sv rtl/eth/eth_pkg.sv \
  rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv rtl/cdc/cdc_pair_reset.sv rtl/cdc/reset_copy.sv rtl/cdc/cdc_fifo.sv \
  rtl/reg/event_counter.sv \
  rtl/eth/eth_rx.sv rtl/eth/eth_tx.sv rtl/eth/eth_mac.sv \
  rtl/eth/eth_rgmii_rx.sv rtl/eth/eth_rgmii_tx.sv rtl/eth/eth_top.sv
ETH_MODELS := sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v
ETH_FREQ ?= 165

.PHONY: lint-eth unit-eth ooc-eth

lint-eth:
	mkdir -p $(ETH_BUILD)
	verilator --lint-only -Wall tb/unit/eth/lint.vlt $(ETH_SOURCES) $(ETH_CELLS) --top-module eth_top
	iverilog -g2012 -o $(ETH_BUILD)/lint.vvp $(ETH_SOURCES) $(ETH_MODELS)
	yosys -q -p "read_slang -v $(ETH_CELLS) --empty-blackboxes $(ETH_SOURCES) --top eth_top; hierarchy; proc; check -assert"

# The simulation must end on its summary line with no failure, so a crash, a time-out or a
# missing line fails the target.
unit-eth:
	rm -rf $(ETH_BUILD)/vectors
	PYTHONPATH=$(CURDIR)/model $(PYTHON) tb/unit/eth/make_vectors.py --out $(ETH_BUILD)/vectors
	iverilog -g2012 -I $(ETH_BUILD)/vectors -o $(ETH_BUILD)/tb_eth.vvp \
	  $(ETH_SOURCES) $(ETH_MODELS) tb/unit/eth/tb_eth.sv
	cd $(ETH_BUILD)/vectors && vvp -n $(abspath $(ETH_BUILD))/tb_eth.vvp > $(abspath $(ETH_BUILD))/unit.log
	tail -n 1 $(ETH_BUILD)/unit.log
	tail -n 1 $(ETH_BUILD)/unit.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# The pin registers cannot be placed out of context, so the MAC is timed without them, and
# the whole unit is only synthesized.
ooc-eth:
	mkdir -p $(ETH_BUILD)
	yosys -q -l $(ETH_BUILD)/synth_top.log \
	  -p "read_slang -v $(ETH_CELLS) --empty-blackboxes $(ETH_SOURCES) --top eth_top" \
	  -p "synth_ecp5 -nowidelut -top eth_top" \
	  -p "tee -q -o $(ETH_BUILD)/eth_top_stat.txt stat"
	yosys -q -l $(ETH_BUILD)/synth.log \
	  -p "read_slang $(filter-out %rgmii_rx.sv %rgmii_tx.sv %eth_top.sv,$(ETH_SOURCES)) --top eth_mac" \
	  -p "synth_ecp5 -nowidelut -top eth_mac -json $(ETH_BUILD)/eth_mac.json" \
	  -p "tee -q -o $(ETH_BUILD)/eth_mac_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $(ETH_BUILD)/eth_mac.json --freq $(ETH_FREQ) --placer static --seed 1 \
	  --report $(ETH_BUILD)/eth_mac_report.json -l $(ETH_BUILD)/eth_mac_pnr.log --timing-allow-fail
	grep -E "Max frequency for clock" $(ETH_BUILD)/eth_mac_pnr.log | tail -n 2
