# Scheduler and bank control: the counterexamples of the upload models

.PHONY: unit-ws_upload

# The scheduler's testbench with the upload model cases alone. Each run ends on its verdict
# line, and a run without one counts as failed.
unit-ws_upload:
	$(call ws_sched_unit,upload,+define+TB_UPLOAD_ONLY)

