# Coefficient path: lint, unit test and out-of-context timing

COEF_BUILD := $(BUILD)/coef
COEF_RTL := rtl/bfw_pkg.sv rtl/gen/bfw_tables_pkg.sv rtl/coef/coef_pkg.sv \
	rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset.sv rtl/cdc/cdc_pair_reset.sv rtl/cdc/reset_copy.sv rtl/cdc/cdc_bus.sv \
	rtl/cdc/cdc_fifo.sv rtl/coef/coef_mul.sv rtl/coef/coef_isqrt.sv rtl/coef/coef_eigen.sv \
	rtl/coef/coef_unit.sv rtl/coef/coef_quant.sv rtl/coef/coef_store.sv rtl/coef/coef_top.sv
COEF_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
COEF_WAIVERS := tb/unit/coef/lint.vlt
COEF_TB := tb/unit/coef/tb_coef.sv
COEF_SUBBANDS ?= 4
COEF_MODEL := PYTHONPATH=$(CURDIR)/model $(PYTHON) -m bfw.cases

.PHONY: lint-coef unit-coef unit-coef-full unit-coef-icarus ooc-coef

lint-coef:
	mkdir -p $(COEF_BUILD)
	for subbands in 4 24 26; do \
	  verilator --lint-only -Wall --timescale 1ns/1ps -GNUM_SUBBANDS=$$subbands $(COEF_WAIVERS) \
	    $(COEF_RTL) --top-module coef_top || exit 1; \
	done
	for module in coef_isqrt coef_eigen coef_unit coef_quant coef_store; do \
	  verilator --lint-only -Wall --timescale 1ns/1ps $(COEF_WAIVERS) $(COEF_RTL) \
	    --top-module $$module || exit 1; \
	done
	iverilog -g2012 -s coef_top -o $(COEF_BUILD)/lint.vvp $(COEF_RTL)
	yosys -q -l $(COEF_BUILD)/lint_yosys.log \
	  -p "read_slang -v $(COEF_CELLS) --empty-blackboxes $(COEF_RTL) --top coef_top; hierarchy; proc; check -assert"

# The model writes the unit_coef vectors for the subband count asked for, from
# the committed case definition with only the subband count changed.
$(COEF_BUILD)/cases/$(COEF_SUBBANDS)/unit_coef/case.txt: tests/cases/unit_coef.json $(wildcard model/bfw/*.py)
	mkdir -p $(COEF_BUILD)/cases/$(COEF_SUBBANDS)/definitions
	$(PYTHON) -c "import json; d=json.load(open('$<')); d['num_subbands']=$(COEF_SUBBANDS); \
	  json.dump(d, open('$(COEF_BUILD)/cases/$(COEF_SUBBANDS)/definitions/unit_coef.json','w'))"
	$(COEF_MODEL) --definitions $(COEF_BUILD)/cases/$(COEF_SUBBANDS)/definitions \
	  --out $(COEF_BUILD)/cases/$(COEF_SUBBANDS) unit_coef

COEF_UNIT := $(COEF_BUILD)/unit/$(COEF_SUBBANDS)
COEF_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 +incdir+tb/unit/coef \
	-GNUM_SUBBANDS=$(COEF_SUBBANDS)

$(COEF_UNIT)/path/Vtb_coef: $(COEF_RTL) $(COEF_TB) tb/unit/coef/tb_common.svh
	mkdir -p $(COEF_UNIT)/path
	$(COEF_VERILATOR) --top-module tb_coef -Mdir $(COEF_UNIT)/path $(COEF_RTL) $(COEF_TB) \
	  > $(COEF_UNIT)/path/build.log

$(COEF_UNIT)/parts/Vtb_coef_parts: $(COEF_RTL) tb/unit/coef/tb_coef_parts.sv tb/unit/coef/tb_common.svh
	mkdir -p $(COEF_UNIT)/parts
	$(COEF_VERILATOR) --top-module tb_coef_parts -Mdir $(COEF_UNIT)/parts $(COEF_RTL) \
	  tb/unit/coef/tb_coef_parts.sv > $(COEF_UNIT)/parts/build.log

$(COEF_UNIT)/parts/vectors/case.txt: tb/unit/coef/parts_vectors.py $(wildcard model/bfw/*.py)
	$(PYTHON) tb/unit/coef/parts_vectors.py --subbands $(COEF_SUBBANDS) --out $(COEF_UNIT)/parts/vectors

# Two testbenches: the whole path on the model's unit_coef frames, and the
# quantizer and square root alone on our own corner vectors, whose expected
# codes also come from the model. The last line of each log is the verdict,
# so a run that stops early fails too.
unit-coef: $(COEF_BUILD)/cases/$(COEF_SUBBANDS)/unit_coef/case.txt $(COEF_UNIT)/path/Vtb_coef \
	   $(COEF_UNIT)/parts/vectors/case.txt $(COEF_UNIT)/parts/Vtb_coef_parts
	$(COEF_UNIT)/path/Vtb_coef +vectors=$(COEF_BUILD)/cases/$(COEF_SUBBANDS)/unit_coef \
	  | grep -v '^- ' | tee $(COEF_UNIT)/path/run.log
	$(COEF_UNIT)/parts/Vtb_coef_parts +vectors=$(COEF_UNIT)/parts/vectors \
	  | grep -v '^- ' | tee $(COEF_UNIT)/parts/run.log
	tail -n 1 $(COEF_UNIT)/path/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
	tail -n 1 $(COEF_UNIT)/parts/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

unit-coef-full:
	$(MAKE) unit-coef COEF_SUBBANDS=24
	$(MAKE) unit-coef COEF_SUBBANDS=26

# Out of context at 120 MHz for coef and 160 MHz for ws, a third above each
# clock, with the targets set per clock by the pre-pack script. The target
# fails unless both clocks reach them.
COEF_SEED ?= 1
COEF_OOC := $(COEF_BUILD)/ooc/$(NUM_SUBBANDS)_seed$(COEF_SEED)

ooc-coef:
	mkdir -p $(COEF_OOC)
	yosys -q -l $(COEF_OOC)/synth.log \
	  -p "read_slang -v $(COEF_CELLS) --empty-blackboxes -G NUM_SUBBANDS=$(NUM_SUBBANDS) $(COEF_RTL) --top coef_top" \
	  -p "synth_ecp5 -nowidelut -top coef_top -json $(COEF_OOC)/coef_top.json" \
	  -p "tee -q -o $(COEF_OOC)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $(COEF_OOC)/coef_top.json --pre-pack tb/unit/coef/ooc_clocks.py \
	  --placer static --seed $(COEF_SEED) --report $(COEF_OOC)/report.json \
	  -l $(COEF_OOC)/pnr.log --timing-allow-fail > /dev/null 2>&1
	$(PYTHON) tb/unit/coef/ooc_summary.py $(COEF_OOC)/report.json

# The same two testbenches in Icarus, four-state, at the subband count of CI,
# so an unknown reaching a code, a rank or a handshake shows as a mismatch.
unit-coef-icarus:
	$(MAKE) $(COEF_BUILD)/cases/4/unit_coef/case.txt $(COEF_BUILD)/unit/4/parts/vectors/case.txt COEF_SUBBANDS=4
	mkdir -p $(COEF_BUILD)/icarus
	iverilog -g2012 -I tb/unit/coef -s tb_coef -P tb_coef.NUM_SUBBANDS=4 \
	  -o $(COEF_BUILD)/icarus/tb_coef.vvp $(COEF_RTL) $(COEF_TB)
	iverilog -g2012 -I tb/unit/coef -s tb_coef_parts -P tb_coef_parts.NUM_SUBBANDS=4 \
	  -o $(COEF_BUILD)/icarus/tb_coef_parts.vvp $(COEF_RTL) tb/unit/coef/tb_coef_parts.sv
	vvp -n $(COEF_BUILD)/icarus/tb_coef.vvp +vectors=$(COEF_BUILD)/cases/4/unit_coef \
	  | tee $(COEF_BUILD)/icarus/path.log
	vvp -n $(COEF_BUILD)/icarus/tb_coef_parts.vvp +vectors=$(COEF_BUILD)/unit/4/parts/vectors \
	  | tee $(COEF_BUILD)/icarus/parts.log
	grep -v ' \$$finish called' $(COEF_BUILD)/icarus/path.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
	grep -v ' \$$finish called' $(COEF_BUILD)/icarus/parts.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
