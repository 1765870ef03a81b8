# Release checks: crossing list, netlist smoke test, four-state run, and the whole release

RELEASE_BUILD := $(BUILD)/release

.PHONY: crossing-check crossing-selftest crossing-delays sim-netlist sim-netlist-build release

# ---------------------------------------------------------------- crossing list

# Every crossing of the synthesized netlist must be a row of the crossing document.
crossing-check: $(FLOW_BUILD)/bfw_top.json
	$(PYTHON) tools/crossings.py check $< constraints/bfw.lpf doc/crossings.rst --out $(FLOW_BUILD)/crossings.txt

# The check on a small design with planted crossings, listed and unlisted.
crossing-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tools/test_crossings.py

# ---------------------------------------------------------------- netlist smoke test

# The CI case against the synthesized netlist of the whole design. The clock
# modules keep their hierarchy, because the testbench reaches the tx PLL
# model by name. Yosys's own models of the cells it maps to come from the
# installed library, and the primitives the design instantiates from sim/ecp5.
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_SUBBANDS := 4
NETLIST_PERIOD := 2400
NETLIST_CELLS := $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh

$(NETLIST_BUILD)/bfw_top.v: $(RTL_SOURCES) $(wildcard rtl/gen/*.mem) $(ECP5_CELLS) tools/netlist_top.py
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log \
	  -p "read_slang -v $(ECP5_CELLS) --empty-blackboxes --keep-hierarchy -G NUM_SUBBANDS=$(NETLIST_SUBBANDS) -G PERIOD_CYCLES=$(NETLIST_PERIOD) $(RTL_SOURCES) --top bfw_top" \
	  -p "hierarchy -top bfw_top; setattr -mod -set keep_hierarchy 1 bfw_clocks* bfw_pll*" \
	  -p "synth_ecp5 -nowidelut -top bfw_top" \
	  -p "tee -q -o $(@D)/stat.txt stat" \
	  -p "write_verilog -noattr $(@D)/bfw_top_synth.v"
	$(PYTHON) tools/netlist_top.py $(@D)/bfw_top_synth.v $@ \
	  --parameter NUM_SUBBANDS=$(NETLIST_SUBBANDS) --parameter PERIOD_CYCLES=$(NETLIST_PERIOD)

$(NETLIST_BUILD)/vl/tb_top: $(NETLIST_BUILD)/bfw_top.v $(TB_SOURCES) $(TB_HEADERS) $(TB_SNAPSHOT)/.done
	rm -rf $(@D)
	$(TB_VERILATOR) -I$(YOSYS_ECP5) $(call tb_parameters,$(NETLIST_SUBBANDS)-$(NETLIST_PERIOD)) --Mdir $(@D) -o tb_top \
	  $(NETLIST_BUILD)/bfw_top.v $(TB_ECP5) $(NETLIST_CELLS) $(TB_SOURCES) \
	  > $(@D).build.log 2>&1 || { tail -40 $(@D).build.log; exit 1; }

sim-netlist-build: $(NETLIST_BUILD)/vl/tb_top

NETLIST_WALL_SECONDS ?= 21600

sim-netlist: $(NETLIST_BUILD)/vl/tb_top $(TB_CASES)/ci_short/case.txt
	$(TB_RUN) --command $< --case $(TB_CASES)/ci_short --actions tb/top/cases/ci_short.actions \
	  --log $(TB_BUILD)/logs/ci_short_netlist.log --wall-seconds $(NETLIST_WALL_SECONDS)
