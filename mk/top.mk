# Top level, clocks and resets, and the weight transmitter: lint, unit test, out-of-context runs

TOP_BUILD := $(BUILD)/top
TX_SOURCES := rtl/bfw_pkg.sv rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv rtl/cdc/cdc_pair_reset.sv rtl/cdc/reset_copy.sv \
  rtl/tx/wt_tx_buffer.sv rtl/tx/wt_tx.sv
TX_UNIT_SUBBANDS ?= 4
TX_UNIT_FRAMES := 32
TOP_PY := PYTHONPATH=$(CURDIR)/model $(PYTHON)

.PHONY: lint-top unit-top unit-tx ooc-top

# The top level with every unit that has landed, as make synth reads it.
lint-top: $(ECP5_CELLS)
	mkdir -p $(TOP_BUILD)
	verilator --lint-only -Wall --top-module bfw_top flow/lint.vlt $(RTL_SOURCES) -v $(ECP5_CELLS)
	iverilog -g2012 -s bfw_top -o $(TOP_BUILD)/lint.vvp $(RTL_SOURCES) $(ECP5_CELLS)
	yosys -q -l $(TOP_BUILD)/lint_yosys.log \
	  -p "read_slang -v $(ECP5_CELLS) --empty-blackboxes $(RTL_SOURCES) --top bfw_top" \
	  -p "hierarchy -check; proc; check -assert"

unit-top: unit-tx

unit-tx:
	mkdir -p $(TOP_BUILD)/tx
	$(TOP_PY) tb/unit/tx/make_vectors.py --subbands $(TX_UNIT_SUBBANDS) --frames $(TX_UNIT_FRAMES) \
	  --out $(TOP_BUILD)/tx/frames_$(TX_UNIT_SUBBANDS).hex
	iverilog -g2012 -s tb_wt_tx -P tb_wt_tx.NUM_SUBBANDS=$(TX_UNIT_SUBBANDS) \
	  -P tb_wt_tx.NUM_FRAMES=$(TX_UNIT_FRAMES) -o $(TOP_BUILD)/tx/tb_wt_tx.vvp \
	  $(TX_SOURCES) rtl/tx/wt_tx_lanes.sv sim/ecp5/ODDRX2F.v sim/ecp5/DP16KD.v tb/unit/tx/tb_wt_tx.sv
	vvp -n $(TOP_BUILD)/tx/tb_wt_tx.vvp +vectors=$(TOP_BUILD)/tx/frames_$(TX_UNIT_SUBBANDS).hex

# The transmitter alone, ws at 160 MHz and tx at 200 MHz.
ooc-top: $(ECP5_CELLS)
	mkdir -p $(TOP_BUILD)/ooc
	yosys -q -l $(TOP_BUILD)/ooc/wt_tx_synth.log \
	  -p "read_slang -v $(ECP5_CELLS) --empty-blackboxes -G NUM_SUBBANDS=$(NUM_SUBBANDS) $(TX_SOURCES) --top wt_tx" \
	  -p "synth_ecp5 -nowidelut -top wt_tx -json $(TOP_BUILD)/ooc/wt_tx.json" \
	  -p "tee -q -o $(TOP_BUILD)/ooc/wt_tx_stat.txt stat"
	printf 'create_clock -period 6.25 -name ws_clk [get_ports ws_clk]\ncreate_clock -period 5.0 -name tx_clk [get_ports tx_clk]\n' \
	  > $(TOP_BUILD)/ooc/wt_tx.sdc
	nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --json $(TOP_BUILD)/ooc/wt_tx.json \
	  --sdc $(TOP_BUILD)/ooc/wt_tx.sdc --placer static --seed 1 \
	  --report $(TOP_BUILD)/ooc/wt_tx_report.json -l $(TOP_BUILD)/ooc/wt_tx_pnr.log --timing-allow-fail
	grep -E "LUT4|DP16KD|MULT18X18D|TRELLIS_FF" $(TOP_BUILD)/ooc/wt_tx_stat.txt
	grep "Max frequency" $(TOP_BUILD)/ooc/wt_tx_pnr.log | tail -2
