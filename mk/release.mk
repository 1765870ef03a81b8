# Release checks: crossing list, netlist smoke test, four-state run, and the whole release

RELEASE_BUILD := $(BUILD)/release

.PHONY: crossing-check crossing-selftest crossing-delays clock-check clock-selftest sim-netlist sim-netlist-build \
  sim-netlist-lint sim-netlist-26 release release-run \
  release-outside release-outside-run

# ---------------------------------------------------------------- crossing list

# Every crossing of the synthesized netlist must be a row of the crossing document.
crossing-check: $(FLOW_BUILD)/bfw_top.json
	$(PYTHON) tools/crossings.py check $< constraints/bfw.lpf doc/crossings.rst --out $(FLOW_BUILD)/crossings.txt

# The check on a small design with planted crossings, listed and unlisted.
crossing-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tools/test_crossings.py

# The routed delay of every listed crossing of one run, from the SDF that
# nextpnr writes when it reloads its own routed design. The netlist must be the
# one that was routed, so a synthesis newer than the routing stops the target.
crossing_delays = \
	test ! $(FLOW_BUILD)/bfw_top.json -nt $(1)/bfw_top_routed.json \
	  || { echo "crossing delays: $(FLOW_BUILD)/bfw_top.json is newer than $(1)/bfw_top_routed.json"; exit 1; }; \
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(1)/bfw_top_routed.json --lpf constraints/bfw.lpf \
	  --no-pack --no-place --no-route --sdf $(1)/bfw_top_routed.sdf -l $(1)/sdf.log > $(1)/sdf.out 2>&1 \
	  || { tail -n 20 $(1)/sdf.out; exit 1; }; \
	$(PYTHON) tools/crossings.py routed $(FLOW_BUILD)/bfw_top.json $(1)/bfw_top_routed.json \
	  $(1)/bfw_top_routed.sdf constraints/bfw.lpf doc/crossings.rst --out $(1)/crossing_delays.txt

crossing-delays:
	$(call crossing_delays,$(FLOW_BUILD))

crossing-delays-seed-%:
	$(call crossing_delays,$(FLOW_BUILD)/seed-$*)

# ---------------------------------------------------------------- clock networks

# Every register clock pin of one run on the global or edge clock network, and
# the run's smallest hold margin within one clock from the SDF that its
# crossing delays wrote. nextpnr gives the global nets no delay, so that
# margin has no clock skew in it.
clock_check = \
	test ! $(1)/bfw_top_routed.json -nt $(1)/bfw_top_routed.sdf \
	  || { echo "clock check: $(1)/bfw_top_routed.sdf is older than the routing, run its crossing delays"; exit 1; }; \
	status=0; \
	$(PYTHON) tools/clock_nets.py check $(1)/bfw_top_routed.json --out $(1)/clock_nets.txt || status=1; \
	$(PYTHON) tools/clock_nets.py hold $(1)/bfw_top_routed.json $(1)/bfw_top_routed.sdf \
	  --out $(1)/hold_margin.txt || status=1; \
	exit $$status

clock-check:
	$(call clock_check,$(FLOW_BUILD))

clock-check-seed-%:
	$(call clock_check,$(FLOW_BUILD)/seed-$*)

# The check on small routed designs of its own, good and bad.
clock-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tools/test_clock_nets.py

# ---------------------------------------------------------------- netlist smoke test

# The CI case against the synthesized netlist of the whole design, with the
# passes of make synth at 4 subbands, so its memories map to block RAM and LUT
# RAM as the product's do. The clock modules keep their hierarchy, because the
# testbench reaches the tx PLL model by name. Yosys's own models of the cells it
# maps to come from the installed library, and the primitives from sim/ecp5,
# DP16KD among them. primitives.txt lists every primitive and mode in use.
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_SUBBANDS := 4
NETLIST_PERIOD := 2400
NETLIST_CELLS := $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh $(YOSYS_ECP5:/ecp5=/simcells.v)

$(NETLIST_BUILD)/bfw_top_synth.v: $(RTL_SOURCES) $(wildcard rtl/gen/*.mem) $(ECP5_CELLS)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log \
	  -p "read_slang -v $(ECP5_CELLS) --empty-blackboxes --keep-hierarchy -G NUM_SUBBANDS=$(NETLIST_SUBBANDS) -G PERIOD_CYCLES=$(NETLIST_PERIOD) $(RTL_SOURCES) --top bfw_top" \
	  -p "hierarchy -top bfw_top; setattr -mod -set keep_hierarchy 1 bfw_clocks* bfw_pll*" \
	  -p "$(SYNTH_PASSES)" \
	  -p "delete t:\$$scopeinfo" \
	  -p "tee -q -o $(@D)/stat.txt stat" \
	  -p "write_verilog -noattr $@"

$(NETLIST_BUILD)/bfw_top.v: $(NETLIST_BUILD)/bfw_top_synth.v tools/netlist_top.py
	$(PYTHON) tools/netlist_top.py $< $@ --inventory $(@D)/primitives.txt \
	  --parameter NUM_SUBBANDS=$(NETLIST_SUBBANDS) --parameter PERIOD_CYCLES=$(NETLIST_PERIOD)

# TB_NETLIST leaves out the testbench's watchers of nets inside the card,
# which the flattened netlist does not keep.
NETLIST_TB := -DTB_NETLIST -I$(YOSYS_ECP5) $(call tb_parameters,$(NETLIST_SUBBANDS)-$(NETLIST_PERIOD)) \
  $(NETLIST_BUILD)/bfw_top.v $(TB_ECP5) $(NETLIST_CELLS) $(TB_SOURCES)

# The model is compiled without optimization: at -Os the compiler ran over 40
# minutes on the 216 MB of fast-path code of a netlist with its wide memories
# in flip-flops, at -O0 it took about 13.
netlist_testbench = rm -rf $(@D); \
	$(TB_VERILATOR) -MAKEFLAGS OPT_FAST=-O0 --Mdir $(@D) -o tb_top $(1) \
	  > $(@D).build.log 2>&1 || { tail -40 $(@D).build.log; exit 1; }

$(NETLIST_BUILD)/vl/tb_top: $(NETLIST_BUILD)/bfw_top.v $(TB_SOURCES) $(TB_HEADERS) $(TB_SNAPSHOT)/.done
	$(call netlist_testbench,$(NETLIST_TB))

sim-netlist-build: $(NETLIST_BUILD)/vl/tb_top

# The netlist testbench elaborated without the C++ build, for CI, so that a
# testbench change cannot break make sim-netlist unseen.
sim-netlist-lint: $(NETLIST_BUILD)/bfw_top.v $(TB_SOURCES) $(TB_HEADERS) $(TB_SNAPSHOT)/.done
	verilator --lint-only $(TB_VERILATOR_FLAGS) $(NETLIST_TB) > $(NETLIST_BUILD)/lint.log 2>&1 \
	  || { grep '^%Error' $(NETLIST_BUILD)/lint.log | head -40 | cut -c 1-300; exit 1; }
	@echo "sim-netlist-lint: the netlist testbench elaborates ($(NETLIST_BUILD)/lint.log)"

NETLIST_WALL_SECONDS ?= 21600

sim-netlist: $(NETLIST_BUILD)/vl/tb_top $(TB_CASES)/ci_short/case.txt
	$(TB_RUN) --command $< --case $(TB_CASES)/ci_short --actions tb/top/cases/ci_short.actions \
	  --log $(TB_BUILD)/logs/ci_short_netlist.log --wall-seconds $(NETLIST_WALL_SECONDS)

# One short case on the product's own netlist, the bfw_top.json of make synth at
# 26 subbands, with the real 60,000-cycle period. That netlist is flat, so
# netlist_top.py puts the tx PLL back under the name the testbench reaches it by.
PRODUCT_NETLIST := $(BUILD)/netlist-26
PRODUCT_SUBBANDS := 26
PRODUCT_PERIOD := 60000

$(PRODUCT_NETLIST)/bfw_top.v: $(FLOW_BUILD)/bfw_top.json tools/netlist_top.py $(TB_SNAPSHOT)/.done
	grep -qx 'NUM_SUBBANDS=$(PRODUCT_SUBBANDS)' $(FLOW_BUILD)/synth_settings \
	  || { echo "sim-netlist-26: $< is not synthesized at $(PRODUCT_SUBBANDS) subbands"; exit 1; }
	mkdir -p $(@D)
	yosys -q -l $(@D)/convert.log -p "read_json $<; hierarchy -top bfw_top; write_verilog -noattr $(@D)/bfw_top_synth.v"
	$(PYTHON) tools/netlist_top.py $(@D)/bfw_top_synth.v $@ --inventory $(@D)/primitives.txt \
	  --nest clocks.tx_pll.pll $(TB_SNAPSHOT)/sim/ecp5/EHXPLLL.v \
	  --parameter NUM_SUBBANDS=$(PRODUCT_SUBBANDS) --parameter PERIOD_CYCLES=$(PRODUCT_PERIOD)

PRODUCT_TB := -DTB_NETLIST -I$(YOSYS_ECP5) $(call tb_parameters,$(PRODUCT_SUBBANDS)-$(PRODUCT_PERIOD)) \
  $(PRODUCT_NETLIST)/bfw_top.v $(TB_ECP5) $(NETLIST_CELLS) $(TB_SOURCES)

$(PRODUCT_NETLIST)/vl/tb_top: $(PRODUCT_NETLIST)/bfw_top.v $(TB_SOURCES) $(TB_HEADERS) $(TB_SNAPSHOT)/.done
	$(call netlist_testbench,$(PRODUCT_TB))

sim-netlist-26: $(PRODUCT_NETLIST)/vl/tb_top $(TB_CASES)/netlist_26/case.txt
	$(TB_RUN) --command $< --case $(TB_CASES)/netlist_26 \
	  --log $(TB_BUILD)/logs/netlist_26.log --wall-seconds $(NETLIST_WALL_SECONDS)

# ---------------------------------------------------------------- release

# make release rebuilds every release result in $(RELEASE_BUILD) from a clone
# of the committed HEAD, so files being edited beside it cannot reach it. The
# groups run side by side, the targets of a group in order, and the summary
# ends with one "N passed, M failed" line.
RELEASE_OTHER_SEEDS ?= $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4 5 6 7 8))
RELEASE_SOURCE := $(RELEASE_BUILD)/source
RELEASE_OUT := $(abspath $(RELEASE_BUILD))/build
RELEASE_COMMIT = $(shell git rev-parse HEAD)

release:
	@test ! -e $(RELEASE_BUILD) || { echo "release: $(RELEASE_BUILD) exists, the release starts from an empty folder"; exit 1; }
	mkdir -p $(RELEASE_BUILD)
	git clone -q --no-hardlinks . $(RELEASE_SOURCE)
	git -C $(RELEASE_SOURCE) checkout -q --detach $(RELEASE_COMMIT)
	$(MAKE) -C $(RELEASE_SOURCE) release-run BUILD=$(RELEASE_OUT) PYTHON=$(PYTHON) SEED=$(SEED) \
	  NUM_SUBBANDS=$(NUM_SUBBANDS)

# Every group starts at once, and each target waits until its memory budget
# (tools/memory_budgets.tsv) fits beside those of the targets running, within
# RELEASE_MEMORY_GB. make ci's own targets and make release-outside on the same
# build folder draw on the same pool, and a target's time limits count from its
# own start. Synthesis runs first and alone. The netlist smoke test follows
# make ci in its group, because ci's sim-netlist-lint writes the same netlist. The heavy builds are targets of
# their own ahead of their cases, so that the cases' hours hold only the cases'
# memory.
RELEASE_MEMORY_GB ?= 40
RELEASE_BUDGETS := tools/memory_budgets.tsv
RELEASE_POOL = $(BUILD)/memory-pool
RELEASE_SCHEDULE = --memory-limit $(RELEASE_MEMORY_GB) --budgets $(RELEASE_BUDGETS) --memory-pool $(RELEASE_POOL)

# the builds that coverage's cases name, as its rules in mk/tb.mk give them
RELEASE_COVERAGE_BUILDS = $(sort 4-2400 24-60000 \
  $(foreach name,$(filter-out ci_short,$(TB_DIRECTED_NAMES)),$(call tb_build_of,$(name))))

# the builds of the directed cases and the full-size outages, from their actions files
RELEASE_DIRECTED_BUILDS = $(sort $(foreach name,$(TB_DIRECTED_NAMES) $(TB_OUTAGE_NAMES),$(call tb_build_of,$(name))))

.PHONY: release-coverage-builds release-full-build release-directed-builds

# One make job per build. Under make's job server Verilator leaves out its own
# -j, so each build runs one compile job at a time.
release-coverage-builds: tb-cases
	$(MAKE) --no-print-directory -j $(words $(RELEASE_COVERAGE_BUILDS)) \
	  $(foreach build,$(RELEASE_COVERAGE_BUILDS),$(TB_BUILD)/cov-$(build)/tb_top)

release-directed-builds: tb-cases
	$(MAKE) --no-print-directory -j $(words $(RELEASE_DIRECTED_BUILDS)) \
	  $(foreach build,$(RELEASE_DIRECTED_BUILDS),$(TB_BUILD)/vl-$(build)/tb_top)

release-full-build: $(TB_BUILD)/$(TB_FULL)/tb_top

release-run:
	mkdir -p $(BUILD)
	$(PYTHON) tools/run_checks.py --log-dir $(BUILD)/release-logs $(RELEASE_SCHEDULE) \
	  --memory-log $(BUILD)/release-memory.log \
	  --first synth \
	  --group model-test,ci,sim-netlist-build,sim-netlist \
	  --group release-coverage-builds,coverage \
	  --group pnr,crossing-delays,clock-check \
	  $(foreach seed,$(RELEASE_OTHER_SEEDS),--group pnr-seed-$(seed),crossing-delays-seed-$(seed),clock-check-seed-$(seed)) \
	  --group release-full-build,sim-full,sim-periods \
	  --group sim-netlist-26 \
	  --group sim-short-4state \
	  -- BUILD=$(BUILD) PYTHON=$(PYTHON) > $(BUILD)/release-logs.txt 2>&1; \
	status=$$?; \
	$(PYTHON) tools/release_summary.py --commit $$(git rev-parse HEAD) --subbands $(NUM_SUBBANDS) --checks $(BUILD)/release-logs.txt \
	  --logs $(BUILD)/release-logs --memory-log $(BUILD)/release-memory.log \
	  --seed $(SEED):$(FLOW_BUILD) $(foreach seed,$(RELEASE_OTHER_SEEDS),--seed $(seed):$(FLOW_BUILD)/seed-$(seed)) \
	  --out $(BUILD)/release_summary.txt || status=1; \
	exit $$status

# The cases outside the release run, in the release's clone and build folder
# after make release: the directed cases, the full-size outages, the arrival
# contract, resynchronization, the densest traffic, counter drift and the
# scheduler at full size. The cases are written first, once; sim-directed,
# sim-outages and sim-arrival share builds and run one after another, after
# their builds. The targets take their budgets as in release-run. The summary
# ends with one "N passed, M failed" line.
release-outside:
	@test -d $(RELEASE_SOURCE) || { echo "release-outside: no release clone in $(RELEASE_SOURCE), run make release first"; exit 1; }
	$(MAKE) -C $(RELEASE_SOURCE) release-outside-run BUILD=$(RELEASE_OUT) PYTHON=$(PYTHON) NUM_SUBBANDS=$(NUM_SUBBANDS)

# The 24-subband image: its synthesis first, then each seed's place and route
# and checks one after another, and its full-size cases.
RELEASE_24_BUILD = $(BUILD)/build-24
RELEASE_24_FLOW = $(RELEASE_24_BUILD)/flow
RELEASE_24_MAKE = $(MAKE) --no-print-directory -j1 NUM_SUBBANDS=24

.PHONY: release-24-synth release-24-sims

release-24-synth:
	$(RELEASE_24_MAKE) synth crossing-check BUILD=$(RELEASE_24_BUILD)

release-24-seed-%:
	$(RELEASE_24_MAKE) BUILD=$(RELEASE_24_BUILD) \
	  $(if $(filter $*,$(SEED)),pnr crossing-delays clock-check,pnr-seed-$* crossing-delays-seed-$* clock-check-seed-$*)

release-24-sims:
	$(RELEASE_24_MAKE) sim-full sim-periods

release-outside-run:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory tb-cases > $(BUILD)/outside-cases.log 2>&1 || { tail -n 20 $(BUILD)/outside-cases.log; exit 1; }
	$(PYTHON) tools/run_checks.py --log-dir $(BUILD)/outside-logs $(RELEASE_SCHEDULE) \
	  --memory-log $(BUILD)/outside-memory.log \
	  --first release-24-synth \
	  --group release-directed-builds,sim-directed,sim-outages,sim-arrival --group sim-resync --group sim-dense --group sim-drift \
	  --group unit-ws_sched-full \
	  $(foreach seed,$(SEED) $(RELEASE_OTHER_SEEDS),--group release-24-seed-$(seed)) \
	  --group release-24-sims \
	  -- BUILD=$(BUILD) PYTHON=$(PYTHON) NUM_SUBBANDS=$(NUM_SUBBANDS) SEED=$(SEED) > $(BUILD)/outside-logs.txt 2>&1; \
	status=$$?; \
	$(PYTHON) tools/release_summary.py --title "Outside cases and the 24-subband image" --figures outside --commit $$(git rev-parse HEAD) \
	  --subbands 24 --checks $(BUILD)/outside-logs.txt --logs $(BUILD)/outside-logs --memory-log $(BUILD)/outside-memory.log \
	  --seed $(SEED):$(RELEASE_24_FLOW) $(foreach seed,$(RELEASE_OTHER_SEEDS),--seed $(seed):$(RELEASE_24_FLOW)/seed-$(seed)) \
	  --out $(BUILD)/outside_summary.txt || status=1; \
	cat $(BUILD)/outside-logs.txt; exit $$status
