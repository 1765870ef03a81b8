# Estimate receiver and buffer: lint, unit test, out-of-context timing

RX_BUILD := $(BUILD)/rx
RX_RTL := rtl/bfw_pkg.sv $(sort $(wildcard rtl/cdc/*.sv)) $(sort $(wildcard rtl/rx/*.sv))
RX_MODELS := $(addprefix sim/ecp5/,DELAYF.v ECLKSYNCB.v CLKDIVF.v IDDRX2F.v MULT18X18D.v DP16KD.v)
RX_CASE := $(BUILD)/cases/unit_coef
UNIT_RX_SUBBANDS ?= 4

.PHONY: lint-rx unit-rx unit-rx-full ooc-rx

# The primitive declarations come from the flow (ECP5_CELLS in flow.mk).
lint-rx: $(ECP5_CELLS)
	mkdir -p $(RX_BUILD)
	verilator --lint-only -Wall flow/lint.vlt $(RX_RTL) -v $(ECP5_CELLS) --top-module est_rx
	verilator --lint-only -Wall flow/lint.vlt $(RX_RTL) -v $(ECP5_CELLS) --top-module est_buf
	iverilog -g2012 -o $(RX_BUILD)/lint.vvp $(RX_RTL) $(RX_MODELS)
	yosys -q -l $(RX_BUILD)/lint_yosys.log \
	  -p "read_slang -v $(ECP5_CELLS) $(RX_RTL) --top est_rx --top est_buf; hierarchy; proc; check -assert"

# The testbench reads the model's coefficient-path vectors from make cases.
$(RX_CASE)/case.txt:
	$(MAKE) cases

unit-rx: $(RX_CASE)/case.txt
	mkdir -p $(RX_BUILD)
	iverilog -g2012 -s tb_rx -o $(RX_BUILD)/tb_rx.vvp \
	  -P tb_rx.NUM_SUBBANDS=$(UNIT_RX_SUBBANDS) -P 'tb_rx.CASE_DIR="$(RX_CASE)"' \
	  $(RX_RTL) $(RX_MODELS) tb/unit/rx/tb_rx.sv
	vvp -n $(RX_BUILD)/tb_rx.vvp | tee $(RX_BUILD)/tb_rx.log
	grep -q '^[0-9]* passed, 0 failed$$' $(RX_BUILD)/tb_rx.log

# Lane skews at a clock return, outside CI. Each case of tb_rx.sv runs alone
# (+skew_case), training again on its skews from a clock return with the
# IDDRX2F model's sampling window at 0.394 ns. The window case shows random
# bits on a lane inside the window, and its planted runs must fail their own
# check: no window, one wide enough to reach the lane that lies outside it,
# and one reaching the next ECLK edge, which the model refuses. RX_SKEW_JOBS
# cases run at a time, each with its own log in a folder named by the
# model's seed (RX_SKEW_SEED).
RX_SKEW_BUILD := $(RX_BUILD)/skews
RX_SKEW_SEED ?= 1
RX_SKEW_LOGS := $(RX_SKEW_BUILD)/seed-$(RX_SKEW_SEED)
RX_SKEW_CASES := window \
  $(foreach skews,spread spread_shifted matched cluster_5_3 cluster_6_2 cluster_4_4 cluster_7_1,$(skews)_dense $(skews)_idle)
RX_SKEW_JOBS ?= 3

.PHONY: unit-rx-skews rx-skew-window_off rx-skew-window_wide rx-skew-window_edge

unit-rx-skews: $(RX_SKEW_BUILD)/tb_rx.vvp
	@$(MAKE) --no-print-directory -k -j $(RX_SKEW_JOBS) \
	  $(addprefix rx-skew-,$(RX_SKEW_CASES) window_off window_wide window_edge)

$(RX_SKEW_BUILD)/tb_rx.vvp: $(RX_CASE)/case.txt $(RX_RTL) $(RX_MODELS) tb/unit/rx/tb_rx.sv
	mkdir -p $(@D)
	iverilog -g2012 -s tb_rx -o $@ \
	  -P tb_rx.NUM_SUBBANDS=$(UNIT_RX_SUBBANDS) -P 'tb_rx.CASE_DIR="$(RX_CASE)"' \
	  $(RX_RTL) $(RX_MODELS) tb/unit/rx/tb_rx.sv

rx-skew-%: $(RX_SKEW_BUILD)/tb_rx.vvp
	@mkdir -p $(RX_SKEW_LOGS); vvp -n $< +skew_case=$* +iddr_seed=$(RX_SKEW_SEED) > $(RX_SKEW_LOGS)/$*.log 2>&1; \
	echo "== $*: $$(grep '^skew case' $(RX_SKEW_LOGS)/$*.log || echo 'no summary')"; \
	grep 'FAIL' $(RX_SKEW_LOGS)/$*.log; \
	grep -q '^[0-9]* passed, 0 failed$$' $(RX_SKEW_LOGS)/$*.log

# The sweep's idle test on a bit-level model of the lanes, outside CI: chance
# rates on random words, and a gap word, an idle word and every clean lane
# steady in every gap. Without the one-word hold the model must fail.
.PHONY: rx-idle-model

rx-idle-model:
	$(PYTHON) tb/unit/rx/idle_test_model.py
	! $(PYTHON) tb/unit/rx/idle_test_model.py --hold 0 > $(RX_BUILD)/idle_model_planted.log
	@echo "rx-idle-model: without the hold the model fails as it must"

# a planted run: its name, the window in ps and the failure it must show
define rx_skew_plant
rx-skew-$(1): $$(RX_SKEW_BUILD)/tb_rx.vvp
	@mkdir -p $$(RX_SKEW_LOGS); vvp -n $$< +skew_case=window +skew_window_ps=$(2) +iddr_seed=$$(RX_SKEW_SEED) \
	  > $$(RX_SKEW_LOGS)/$(1).log 2>&1; \
	grep 'FAIL' $$(RX_SKEW_LOGS)/$(1).log; \
	grep -q '$(3)' $$(RX_SKEW_LOGS)/$(1).log \
	  && ! grep -q '^[0-9]* passed, 0 failed$$$$' $$(RX_SKEW_LOGS)/$(1).log \
	  && echo "== $(1): planted, failed as it must"
endef

$(eval $(call rx_skew_plant,window_off,0,FAIL lane 0 within the window reads random bits))
$(eval $(call rx_skew_plant,window_wide,600,FAIL lane 1 outside the window reads its bits cleanly))
$(eval $(call rx_skew_plant,window_edge,1700,sampling window 1.700 ns reaches the next ECLK edge))

# Full size, outside CI: the same test at NUM_SUBBANDS, on vectors that the
# model writes from a definition made here.
RX_FULL := $(RX_BUILD)/full

unit-rx-full:
	mkdir -p $(RX_FULL)/definitions
	printf '{"kind": "unit_coef", "num_subbands": %d, "random_frames": 24, "seed": 31, "rank_threshold": 26}\n' \
	  $(NUM_SUBBANDS) > $(RX_FULL)/definitions/unit_coef_full.json
	$(MODEL_PY) -m bfw.cases --definitions $(RX_FULL)/definitions --out $(RX_FULL)/cases unit_coef_full
	iverilog -g2012 -s tb_rx -o $(RX_FULL)/tb_rx.vvp \
	  -P tb_rx.NUM_SUBBANDS=$(NUM_SUBBANDS) -P 'tb_rx.CASE_DIR="$(RX_FULL)/cases/unit_coef_full"' \
	  $(RX_RTL) $(RX_MODELS) tb/unit/rx/tb_rx.sv
	vvp -n $(RX_FULL)/tb_rx.vvp | tee $(RX_FULL)/tb_rx.log
	grep -q '^[0-9]* passed, 0 failed$$' $(RX_FULL)/tb_rx.log

# Out of context, each clock about a third above its own: rx 150 to 200,
# coef 90 to 120, ws 120 to 160, ref 25 to 33. The I/O primitives need real
# pins, so the receiver is timed behind them (est_rx_core). Compare seeds in
# separate build folders (BUILD=... RX_OOC_SEED=2).
RX_OOC_TOPS := est_rx_core est_buf
RX_OOC_SEED ?= 1

ooc-rx: $(foreach top,$(RX_OOC_TOPS),$(RX_BUILD)/$(top)_report.json)

.SECONDARY: $(foreach top,$(RX_OOC_TOPS),$(RX_BUILD)/$(top)_netlist.json)

$(RX_BUILD)/%_netlist.json: $(RX_RTL) $(ECP5_CELLS)
	mkdir -p $(RX_BUILD)
	yosys -q -l $(RX_BUILD)/$*_synth.log \
	  -p "read_slang -v $(ECP5_CELLS) -G NUM_SUBBANDS=$(NUM_SUBBANDS) $(RX_RTL) --top $*" \
	  -p "synth_ecp5 -nowidelut -top $* -json $@" \
	  -p "tee -q -o $(RX_BUILD)/$*_stat.txt stat"

$(RX_BUILD)/%_report.json: $(RX_BUILD)/%_netlist.json tb/unit/rx/ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $< \
	  --pre-pack tb/unit/rx/ooc_clocks.py --freq 200 --placer static --seed $(RX_OOC_SEED) \
	  --report $@ -l $(RX_BUILD)/$*_pnr.log --timing-allow-fail
	grep -E "Max frequency for clock|Total LUT4s|Total DFFs|DP16KD|MULT18X18D" $(RX_BUILD)/$*_pnr.log

# Resynchronization after a link return, outside CI. The resync cases run in
# a build of the top-level testbench with tb_resync_probe bound in, which
# holds the frame lane low at the return until the trained delays are
# dropped (at once after a clock stop), so every lane trains again, and
# prints each user's first fresh precoder. The lanes come back with the skews below (data lanes 0 to 7, then
# the frame lane), which a centring nearest the middle of the line would also
# set high. The target fails on a failed run, a missing figure or a worst
# user above RESYNC_LIMIT_US.
RESYNC_BUILD := $(RX_BUILD)/resync
RESYNC_PROBE := tb/unit/rx/tb_resync_probe.sv
RESYNC_SIZES ?= 24 26
RESYNC_LIMIT_US := 900
RESYNC_RETURN_SKEWS := 1.000,-0.550,1.100,-0.650,-0.600,1.050,-0.500,1.020,0.100

.PHONY: sim-resync

sim-resync: tb-cases
	$(MAKE) --no-print-directory $(TB_SNAPSHOT)/.done
	@failed=0; \
	for size in $(RESYNC_SIZES); do \
	  build=$(RESYNC_BUILD)/vl-$$size-60000-$(TB_REVISION); \
	  log=$(RESYNC_BUILD)/resync_$$size.log; \
	  echo "== resync_$$size"; \
	  mkdir -p $(RESYNC_BUILD); \
	  if [ ! -x $$build/tb_top ]; then \
	    rm -rf $$build; \
	    $(TB_VERILATOR) -GNUM_SUBBANDS=$$size -GPERIOD_CYCLES=60000 --Mdir $$build -o tb_top \
	      $(TB_RTL) $(TB_ECP5) $(TB_SOURCES) $(RESYNC_PROBE) > $$build.build.log 2>&1 \
	      || { tail -40 $$build.build.log; failed=1; continue; }; \
	  fi; \
	  $(TB_RUN) --command $$build/tb_top --case $(TB_DIRECTED)/resync_$$size \
	    --actions tb/top/cases/resync_$$size.actions --log $$log --wall-seconds 10800 \
	    return_skews=$(RESYNC_RETURN_SKEWS) || failed=1; \
	  grep '^resync' $$log; \
	  worst=$$(sed -n 's/^resync worst user [0-9]*: \([0-9.]*\) us$$/\1/p' $$log); \
	  if [ -z "$$worst" ]; then \
	    echo "resync_$$size: no worst-user figure"; failed=1; \
	  elif ! awk "BEGIN { exit !($$worst <= $(RESYNC_LIMIT_US)) }"; then \
	    echo "resync_$$size: worst user $$worst us, above $(RESYNC_LIMIT_US) us"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
