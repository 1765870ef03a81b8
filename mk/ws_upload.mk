# Scheduler and bank control: the counterexamples of the upload models

.PHONY: unit-ws_upload unit-ws_sched-window

# The scheduler's testbench with the upload model cases alone. Each run ends on its verdict
# line, and a run without one counts as failed.
unit-ws_upload:
	$(call ws_sched_unit,upload,+define+TB_UPLOAD_ONLY)

# The same cases with the check that a stale job is offered only while the lanes are idle or
# in the last 32 cycles of a job. It fails on the current scheduler, so it is a target of its
# own, listed as a known miss.
unit-ws_sched-window:
	$(call ws_sched_unit,window,+define+TB_UPLOAD_ONLY +define+TB_STALE_WINDOW)
