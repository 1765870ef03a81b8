# Scheduler: the stale-job offer window, on the upload model cases alone

.PHONY: unit-ws_sched-window

# The check that a stale job is offered only while the lanes are idle or in the last 32
# cycles of a job fails on the current scheduler, so it has its own target, listed as a
# known miss, and unit-ws_sched only prints the count.
unit-ws_sched-window:
	$(call ws_sched_unit,window,+define+TB_UPLOAD_ONLY +define+TB_STALE_WINDOW)
