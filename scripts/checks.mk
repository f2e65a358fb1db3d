# PROJECT TARGETS
# The targets that the sign-off does not measure, on each level's database
# and its sign-off report. The checks read what the layout and the sign-off
# left, and build nothing.
CHECK_LEVELS = pwc_bank pwc_epoch pwc
CHECK_STAGE ?= final
CHECK_OUT ?= $(BUILD)/checks
CHECK_CPUS ?= 12-14
CHECK_THREADS ?= 3
CHECK_TOOL = taskset -c $(CHECK_CPUS) $(PNR_TOOL)
IR_REPORT_pwc_bank ?= $(BUILD)/signoff/pwc_bank/report.json
IR_REPORT_pwc_epoch ?= $(BUILD)/signoff/pwc_epoch/report.json
IR_REPORT_pwc ?= $(BUILD)/signoff/pwc/report.json
IR_OPTIONS_pwc = --partition $(IR_REPORT_pwc_bank) --partition $(IR_REPORT_pwc_epoch)

# Database targets and the static drop both run, so that every line shows.
.PHONY: $(addprefix check-targets-,$(CHECK_LEVELS))
$(addprefix check-targets-,$(CHECK_LEVELS)): check-targets-%:
	@mkdir -p $(CHECK_OUT)
	@echo "targets of $*"
	@LEVEL=$* DATABASE=$(BUILD)/$*/$(CHECK_STAGE).odb $(CHECK_TOOL) -exit scripts/check_targets.tcl \
		> $(CHECK_OUT)/targets_$*.log 2>&1; layout=$$?; \
	grep -E '^(PASS|FAIL|Error)' $(CHECK_OUT)/targets_$*.log; \
	python3 scripts/check_ir.py $* $(IR_REPORT_$*) $(IR_OPTIONS_$*); ir=$$?; \
	test $$layout -eq 0 -a $$ir -eq 0
