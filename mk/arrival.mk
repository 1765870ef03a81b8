# Top-level cases at the limits of the arrival contract, outside CI

.PHONY: sim-arrival sim-burst-24 sim-burst-26 sim-period-wrap sim-full-26 sim-period-starts

# This file is read before mk/tb.mk, whose folder names are still empty when
# the prerequisites below are expanded, so they are spelled out from BUILD.
ARRIVAL_TB := $(BUILD)/tb
ARRIVAL_CASES := $(BUILD)/cases

sim-burst-24: $(ARRIVAL_TB)/vl-24-60000/tb_top $(ARRIVAL_CASES)/burst_24/case.txt
	$(TB_RUN) --command $< --case $(TB_CASES)/burst_24 --log $(TB_BUILD)/logs/burst_24.log \
	  --wall-seconds 10800 latency_all

sim-burst-26: $(ARRIVAL_TB)/vl-26-60000/tb_top $(ARRIVAL_CASES)/burst_26/case.txt
	$(TB_RUN) --command $< --case $(TB_CASES)/burst_26 --log $(TB_BUILD)/logs/burst_26.log \
	  --wall-seconds 10800 latency_all

sim-period-wrap: $(ARRIVAL_TB)/vl-24-60000/tb_top $(ARRIVAL_CASES)/period_wrap/case.txt
	$(TB_RUN) --command $< --case $(TB_CASES)/period_wrap --log $(TB_BUILD)/logs/period_wrap.log \
	  --wall-seconds 10800

sim-full-26: $(ARRIVAL_TB)/vl-26-60000/tb_top $(ARRIVAL_CASES)/full_period_26/case.txt
	$(TB_RUN) --command $< --case $(TB_CASES)/full_period_26 --log $(TB_BUILD)/logs/full_period_26.log \
	  --wall-seconds 10800

# ---------------------------------------------------------------- period starts

# Period starts 499 and 501 us apart, with frames at their slot ends and as early as
# the contract allows, and every start 501 us after the last for 24 periods. The build
# has the return probe, for the counter's phase at each load, and the period probe, for
# the completions taken after their period, the stale decisions and dropped stale jobs
# of the case's periods, and the counters just before the free-running counter's first
# deadline after the case. Every period start after the first must load the counter,
# correct it by no more than one start's jitter and one period's drift, 1.1 us (132
# cycles), and leave it within 20 cycles of the pins. With frames at their slot ends,
# user 31's completion of each period comes after the wrap and must come before the
# backstop.
PERIOD_STARTS_CHECK := $(PYTHON) tb/top/period_figures.py --step-cycles 132 --backstop-cycles 3000
PERIOD_STARTS_FIGURES_late := --loads 9 --wrapped 9
PERIOD_STARTS_FIGURES_early := --loads 9
PERIOD_STARTS_FIGURES_slow := --loads 23 --wrapped 23

$(ARRIVAL_TB)/periods-%/tb_top: $(wildcard tb/top/*.sv tb/top/*.svh)
	rm -rf $(@D); mkdir -p $(dir $(@D))
	$(TB_VERILATOR) $(call tb_parameters,$*) --Mdir $(@D) -o tb_top $(TB_RTL) $(TB_ECP5) $(TB_SOURCES) \
	  tb/top/tb_return_probe.sv tb/top/tb_period_probe.sv > $(@D).build.log 2>&1 \
	  || { tail -40 $(@D).build.log; exit 1; }

sim-period-starts-%: $(ARRIVAL_TB)/cases/period_starts_26_%/case.txt
	$(MAKE) --no-print-directory $(TB_SNAPSHOT)/.done
	$(MAKE) --no-print-directory $(ARRIVAL_TB)/periods-26-60000-$(TB_REVISION)/tb_top
	$(TB_RUN) --command $(ARRIVAL_TB)/periods-26-60000-$(TB_REVISION)/tb_top --case $(TB_DIRECTED)/period_starts_26_$* \
	  --log $(TB_BUILD)/logs/period_starts_26_$*.log --wall-seconds 10800 latency_all; \
	status=$$?; \
	$(PERIOD_STARTS_CHECK) $(PERIOD_STARTS_FIGURES_$*) $(TB_BUILD)/logs/period_starts_26_$*.log && test $$status = 0

# Every case runs, and the target fails if any failed.
sim-period-starts:
	@failed=0; \
	for name in late early slow; do \
	  echo "== period_starts_26_$$name"; \
	  $(MAKE) --no-print-directory sim-period-starts-$$name || failed=1; \
	done; \
	test $$failed = 0

# ---------------------------------------------------------------- all

# Every case runs, and the target fails if any failed.
sim-arrival:
	@failed=0; \
	for target in sim-burst-24 sim-burst-26 sim-period-wrap sim-full-26 sim-period-starts; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	test $$failed = 0
