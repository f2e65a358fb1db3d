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
HOLD_SHARE_LIMIT ?= 0.10

# At the top the static drop of both levels is added up as well; the layout
# targets and the drop both run, so that every line shows.
.PHONY: $(addprefix check-targets-,$(CHECK_LEVELS))
$(addprefix check-targets-,$(CHECK_LEVELS)): check-targets-%:
	@mkdir -p $(CHECK_OUT)
	@echo "targets of $*"
	@LEVEL=$* DATABASE=$(BUILD)/$*/$(CHECK_STAGE).odb HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) \
		$(CHECK_TOOL) -exit scripts/check_targets.tcl \
		> $(CHECK_OUT)/targets_$*.log 2>&1; layout=$$?; \
	grep -E '^(PASS|FAIL|Error)' $(CHECK_OUT)/targets_$*.log; \
	ir=0; if [ $* = pwc ]; then \
		python3 scripts/check_ir.py $(IR_REPORT_pwc) $(IR_REPORT_pwc_bank) $(IR_REPORT_pwc_epoch); ir=$$?; fi; \
	test $$layout -eq 0 -a $$ir -eq 0

# FLAT TIMING
# The top's netlist and parasitics come first, then each partition's. Each
# mode and corner is timed in a session of its own.
FLAT_LEVELS ?= pwc pwc_bank pwc_epoch
FLAT_TOP = $(firstword $(FLAT_LEVELS))
FLAT_NETLISTS ?= $(foreach level,$(FLAT_LEVELS),$(BUILD)/$(level)/final/final.v)
FLAT_SPEFS ?= $(foreach level,$(FLAT_LEVELS),$(BUILD)/$(level)/final/final.spef)
FLAT_SDC ?= $(SDC_DIR)/$(FLAT_TOP)_$(1).sdc
FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))

flat_env = PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(CHECK_THREADS) FLAT_TOP=$(FLAT_TOP) \
	FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(FLAT_SPEFS)" FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_SDC=$(call FLAT_SDC,$(1)) FLAT_REPORT=$(CHECK_OUT)/flat_$(FLAT_TOP)_$(1)_$(2).rpt

.PHONY: flat-timing $(FLAT_RUNS)
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	@mkdir -p $(CHECK_OUT)
	@echo "flat timing of $(FLAT_TOP), $(subst -, at ,$*)"
	@$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) $(CHECK_TOOL) -exit scripts/flat_timing.tcl \
		> $(CHECK_OUT)/flat_$(FLAT_TOP)_$(subst -,_,$*).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)' $(CHECK_OUT)/flat_$(FLAT_TOP)_$(subst -,_,$*).log; exit $$status

# CHECKS ON BAD INPUTS
# Each case spoils a copy of the epoch partition's or the top's database in
# memory, or stands in for a sign-off report or the constraints; the check
# must fail it and name the target. The top's channels need only its placement.
CHECK_BAD_OUT = $(CHECK_OUT)/bad
CHECK_BAD_TOP_STAGE ?= place
TARGET_CASES = targets_outline:outline targets_sparse:utilization targets_slvt:slvt targets_hold:hold-buffers

define expect_failure
	$(1) > $(CHECK_BAD_OUT)/$(2).log 2>&1 && { echo "$(2): the check passed a bad input"; exit 1; }; \
	grep -q "$(3)" $(CHECK_BAD_OUT)/$(2).log || { echo "$(2): no '$(3)' in $(CHECK_BAD_OUT)/$(2).log"; exit 1; }; \
	echo "$(2): failed as it should ($(3))"
endef

.PHONY: check-targets-bad
check-targets-bad:
	@mkdir -p $(CHECK_BAD_OUT)
	@for entry in $(TARGET_CASES); do \
		case=$${entry%%:*}; target=$${entry##*:}; \
		$(call expect_failure,LEVEL=pwc_epoch DATABASE=$(BUILD)/pwc_epoch/$(CHECK_STAGE).odb CASE=tests/cases/$$case.tcl \
			$(CHECK_TOOL) -exit scripts/check_targets.tcl,$$case,FAIL $$target); \
	done
	@$(call expect_failure,LEVEL=pwc DATABASE=$(BUILD)/pwc/$(CHECK_BAD_TOP_STAGE).odb CASE=tests/cases/targets_channels.tcl \
		$(CHECK_TOOL) -exit scripts/check_targets.tcl,targets_channels,FAIL channels)
	@$(call expect_failure,LEVEL=pwc_epoch DATABASE=$(CHECK_BAD_OUT)/absent.odb \
		$(CHECK_TOOL) -exit scripts/check_targets.tcl,targets_absent,missing database)
	@$(call expect_failure,python3 scripts/check_ir.py tests/cases/ir_over_share.json tests/cases/ir_over_share.json,ir_over_share,FAIL ir VDD)
	@$(call expect_failure,python3 scripts/check_ir.py tests/cases/ir_over_share.json tests/cases/ir_not_run.json,ir_not_run,FAIL ir)
	@$(call expect_failure,python3 scripts/check_ir.py tests/cases/ir_stale.json tests/cases/ir_stale.json,ir_stale,FAIL ir layout)
	@$(call expect_failure,$(call flat_env,func,SS) FLAT_TOP=pwc_epoch FLAT_NETLISTS=$(BUILD)/pwc_epoch/final/final.v \
		FLAT_SPEFS=$(BUILD)/pwc_epoch/final/final.spef FLAT_SDC=tests/cases/flat_margins.sdc \
		FLAT_REPORT=$(CHECK_BAD_OUT)/flat_margins.rpt $(CHECK_TOOL) -exit scripts/flat_timing.tcl,flat_margins,FAIL hold func SS pwc_epoch)
	@$(call expect_failure,$(call flat_env,func,SS) FLAT_TOP=pwc_epoch FLAT_NETLISTS=$(BUILD)/pwc_epoch/final/final.v \
		FLAT_SPEFS= FLAT_SDC=$(SDC_DIR)/pwc_epoch_func.sdc \
		FLAT_REPORT=$(CHECK_BAD_OUT)/flat_unextracted.rpt $(CHECK_TOOL) -exit scripts/flat_timing.tcl,flat_unextracted,FAIL parasitics)
	@sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $(SDC_DIR)/pwc_func.sdc > $(CHECK_BAD_OUT)/flat_no_reference.sdc
	@$(call expect_failure,$(call flat_env,func,SS) FLAT_SDC=$(CHECK_BAD_OUT)/flat_no_reference.sdc \
		FLAT_REPORT=$(CHECK_BAD_OUT)/flat_no_reference.rpt $(CHECK_TOOL) -exit scripts/flat_timing.tcl,flat_no_reference,sets no port budget from at_mean_arrival)

# INTEGRATION FIGURES
# The clock arrivals at the partitions' clock pins and the top's registers,
# and the top's part of the epoch partition's flush and B paths, that the
# integration notes quote: make integration-figures for A0, with
# BUILD=build/b0 and SDC_SUFFIX=_b0 for B0. The top's final database and
# the router's extraction are read with the functional constraints and the
# partitions' views, one corner to a session. Like the checks, it builds
# nothing.
.PHONY: integration-figures
integration-figures:
	@mkdir -p $(CHECK_OUT)/integration
	@for corner in slow fast; do \
	  $(call layout_env,pwc) FIGURES_CORNER=$$corner FIGURES_SPEF=$(BUILD)/pwc/final/final.spef \
	    FIGURES_REPORT=$(CHECK_OUT)/integration/pwc_$$corner.txt $(CHECK_TOOL) -exit scripts/integration_figures.tcl \
	    > $(CHECK_OUT)/integration/pwc_$$corner.log 2>&1 \
	    || { grep -E 'Error' $(CHECK_OUT)/integration/pwc_$$corner.log | tail -5; exit 1; }; \
	  echo "integration figures of pwc at $$corner: $(CHECK_OUT)/integration/pwc_$$corner.txt"; \
	done
