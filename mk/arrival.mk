# Top-level cases at the limits of the arrival contract, outside CI

.PHONY: sim-arrival sim-burst-24 sim-burst-26 sim-period-wrap sim-full-26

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

# Every case runs, and the target fails if any failed.
sim-arrival:
	@failed=0; \
	for target in sim-burst-24 sim-burst-26 sim-period-wrap sim-full-26; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	test $$failed = 0
