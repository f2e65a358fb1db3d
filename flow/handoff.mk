# HAND-OFF
# What integration takes of each level and stepping: GDS, abstract, a Liberty
# view for each corner, netlist, parasitics and the constraints of both modes.
# A0 is built in $(BUILD)/LEVEL and a later stepping in $(BUILD)/STEPPING/LEVEL,
# and each is handed off to a folder of the same pattern under $(HANDOFF). The
# hand-off constraints are written from the routed and extracted level with
# every port budget resolved, so that they source nothing, one file for each
# mode and corner (LEVEL_MODE_CORNER.sdc), since the sign-off resolves the
# budgets at each corner on its own; their files end in _STEPPING after A0.
HANDOFF = $(BUILD)/handoff
HANDOFF_STEPPINGS ?= a0 b0
HANDOFF_LEVELS = pwc_bank pwc_epoch pwc
handoff_levels = $(HANDOFF_LEVELS)
# Arguments: stepping, partition
partition_stepping = $(1)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_CPUS ?= $(LAYOUT_CPUS)
HANDOFF_PNR = taskset -c $(HANDOFF_CPUS) $(PNR_TOOL)

# Build folder, hand-off folder, file suffix, suffix of the committed
# constraints and settings file of a stepping. B0's ECO runs at A0's
# settings.
step_build = $(if $(filter a0,$(1)),$(BUILD),$(BUILD)/$(1))
step_folder = $(if $(filter a0,$(1)),$(HANDOFF),$(HANDOFF)/$(1))
step_suffix = $(if $(filter a0,$(1)),,_$(1))
step_source = $(SDC_DIR)/$(2)_$(3)$(call step_suffix,$(1)).sdc
step_settings = a0
# The parasitics are the sign-off's own extraction, which serves every
# corner: the router's differs by 6 to 8% in wire load, and timed with it a
# bank's setup read 8.9 ps below the sign-off's.
step_spef = $(CI_OUT)/$(2)$(call step_suffix,$(1))/parasitics/SS.spef

# B0 also hands off the ECO scripts that made it
handoff_extras_b0 = eco/$(1).tcl eco/round.tcl

# Arguments: stepping, level, mode, corner
define handoff_sdc_rules
$(call step_folder,$(1))/$(2)/$(2)_$(3)_$(4)$(call step_suffix,$(1)).sdc: $(call step_build,$(1))/$(2)/final.odb \
		$(call step_spef,$(1),$(2)) $(call step_source,$(1),$(2),$(3)) \
		flow/handoff_sdc.tcl flow/setup.tcl flow/corners.tcl flow/$(2).tcl $(wildcard flow/$(call step_settings,$(1),$(2)).tcl) $(PNR_HOOKS) \
		$(foreach partition,$(PARTITIONS_$(2)),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call step_build,$(1))/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $$(@D) $(call step_build,$(1))/$(2)/logs
	@echo "$(1) hand-off constraints of $(2), $(3) mode at $(4)"
	@$(call layout_env,$(2)) RESULTS=$(call step_build,$(1))/$(2) STEPPING=$(call step_settings,$(1),$(2)) \
		HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_SOURCE=$(call step_source,$(1),$(2),$(3)) HANDOFF_SDC=$$@ \
		HANDOFF_SPEF=$(call step_spef,$(1),$(2)) \
		HANDOFF_WORK=$(call step_build,$(1))/$(2)/reports $(HANDOFF_PNR) -exit flow/handoff_sdc.tcl \
		> $(call step_build,$(1))/$(2)/logs/handoff_sdc_$(3)_$(4).log 2>&1 \
		|| { grep -E 'ERROR|Error' -A 5 $(call step_build,$(1))/$(2)/logs/handoff_sdc_$(3)_$(4).log | tail -20; rm -f $$@; exit 1; }
endef

# Arguments: stepping, level
define handoff_rules
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(call step_build,$(1))/$(2)/final/final.gds $(call step_build,$(1))/$(2)/views/$(2).lef \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call step_folder,$(1))/$(2)/$(2)_$(mode)_$(corner)$(call step_suffix,$(1)).sdc))
	@mkdir -p $(call step_folder,$(1))/$(2)
	cp $(call step_build,$(1))/$(2)/final/final.gds $(call step_folder,$(1))/$(2)/$(2).gds
	cp $(call step_build,$(1))/$(2)/views/$(2).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(call step_build,$(1))/$(2)/views/$(2)_$(corner).lib) \
		$(call step_folder,$(1))/$(2)/
	cp $(call step_build,$(1))/$(2)/final/final.v $(call step_folder,$(1))/$(2)/$(2).v
	cp $(call step_spef,$(1),$(2)) $(call step_folder,$(1))/$(2)/$(2).spef
	$(if $(call handoff_extras_$(1),$(2)),cp $(call handoff_extras_$(1),$(2)) $(call step_folder,$(1))/$(2)/)
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(call handoff_levels,$(stepping)),\
	$(eval $(call handoff_rules,$(stepping),$(level)))\
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(stepping),$(level),$(mode),$(corner)))))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_STEPPINGS) $(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_STEPPINGS))
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval handoff-$(stepping): $(addprefix handoff-$(stepping)-,$(call handoff_levels,$(stepping)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): handoff-a0-$(level)))

# HAND-OFF READ BACK
# Each level, mode and corner is timed by the standalone timer from the
# hand-off folder alone and the kit's cell and register-file Liberty, the top
# with its partitions as their hand-off views, and its worst setup and hold
# slack are compared with the sign-off's figures. Like the other checks these
# build nothing: they read what make handoff and the sign-off left.
HANDOFF_CHECKS = $(CHECK_OUT)/handoff
HANDOFF_TIMER = taskset -c $(CHECK_CPUS) sta -no_splash -no_init -threads $(CHECK_THREADS) -exit
# A figure matches within 2% of itself or 1 ps, whichever is larger.
HANDOFF_TOLERANCE_PCT ?= 2
HANDOFF_FLOOR_PS ?= 1

# Arguments: stepping, level, mode, corner, then the hand-off folder, sign-off
# report, constraints file and report name where a bad-input case replaces them
handoff_timing_env = PLATFORM_DIR=$(LAYOUT_PLATFORM) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	HANDOFF_DIR=$(or $(5),$(call step_folder,$(1))/$(2)) \
	HANDOFF_PARTITIONS="$(foreach partition,$(PARTITIONS_$(2)),$(call step_folder,$(call partition_stepping,$(1),$(partition)))/$(partition))" \
	HANDOFF_SDC=$(or $(7),$(2)_$(3)_$(4)$(call step_suffix,$(1)).sdc) \
	HANDOFF_SIGNOFF=$(or $(6),$(CI_OUT)/$(2)$(call step_suffix,$(1))/report.json) \
	HANDOFF_REPORT=$(or $(8),$(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_$(4).rpt) \
	HANDOFF_TOLERANCE_PCT=$(HANDOFF_TOLERANCE_PCT) HANDOFF_FLOOR_PS=$(HANDOFF_FLOOR_PS)

handoff_runs = $(foreach level,$(call handoff_levels,$(1)),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(1)-$(level)-$(mode)-$(corner))))

# Arguments: stepping, level, mode, corner. The output folders and the
# sign-off's are set after this file is read, so they are expanded when the
# run starts.
define handoff_timing_rules
.PHONY: handoff-timing-$(1)-$(2)-$(3)-$(4)
handoff-timing-$(1)-$(2)-$(3)-$(4):
	@mkdir -p $$(HANDOFF_CHECKS)/$(1)
	@echo "hand-off timing of $(2), $(1) $(3) mode at $(4)"
	@$$(call handoff_timing_env,$(1),$(2),$(3),$(4)) $$(HANDOFF_TIMER) scripts/handoff_timing.tcl \
		> $$(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_$(4).log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|Error|reference|note)' $$(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_$(4).log; exit $$$$status
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(call handoff_levels,$(stepping)),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_rules,$(stepping),$(level),$(mode),$(corner)))))))

# Every run goes; the target fails if any of them failed.
.PHONY: handoff-timing $(addprefix handoff-timing-,$(HANDOFF_STEPPINGS))
handoff-timing: $(addprefix handoff-timing-,$(HANDOFF_STEPPINGS))
$(addprefix handoff-timing-,$(HANDOFF_STEPPINGS)): handoff-timing-%:
	@failed=""; \
	for run in $(call handoff_runs,$*); do \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $${run#handoff-timing-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# READ BACK ON BAD INPUTS
# Each case replaces one file of A0's epoch hand-off in a folder of links:
# the committed constraints, which source the sign-off's procedures; the
# hand-off constraints without their clock trees; no parasitics; and a
# sign-off report whose hold figure lies 5 ps from the one read back.
HANDOFF_BAD = $(CHECK_BAD_OUT)/handoff
HANDOFF_BAD_LEVEL = $(HANDOFF)/pwc_epoch

.PHONY: handoff-timing-bad
handoff-timing-bad:
	@rm -rf $(HANDOFF_BAD)
	@for case in sourced ideal unextracted slack; do \
		mkdir -p $(HANDOFF_BAD)/$$case/pwc_epoch; \
		for file in $(HANDOFF_BAD_LEVEL)/*; do ln -s $$(realpath $$file) $(HANDOFF_BAD)/$$case/pwc_epoch/; done; \
	done
	@rm $(HANDOFF_BAD)/sourced/pwc_epoch/pwc_epoch_func_fast.sdc
	@cp $(SDC_DIR)/pwc_epoch_func.sdc $(HANDOFF_BAD)/sourced/pwc_epoch/pwc_epoch_func_fast.sdc
	@rm $(HANDOFF_BAD)/ideal/pwc_epoch/pwc_epoch_func_fast.sdc
	@grep -v '^set_propagated_clock' $(HANDOFF_BAD_LEVEL)/pwc_epoch_func_fast.sdc > $(HANDOFF_BAD)/ideal/pwc_epoch/pwc_epoch_func_fast.sdc
	@rm $(HANDOFF_BAD)/unextracted/pwc_epoch/pwc_epoch.spef
	@awk '/"hold_slack_func_FF_ns"/ {sub(/-?[0-9.]+(e-?[0-9]+)?/, sprintf("%.6f", $$2 + 0.005))} {print}' \
		$(CI_OUT)/pwc_epoch/report.json > $(HANDOFF_BAD)/slack/report.json
	@$(call expect_failure,$(call handoff_timing_env,a0,pwc_epoch,func,fast,$(HANDOFF_BAD)/sourced/pwc_epoch,,,$(HANDOFF_BAD)/sourced.rpt) \
		$(HANDOFF_TIMER) scripts/handoff_timing.tcl,handoff_sourced,FAIL standalone)
	@$(call expect_failure,$(call handoff_timing_env,a0,pwc_epoch,func,fast,$(HANDOFF_BAD)/ideal/pwc_epoch,,,$(HANDOFF_BAD)/ideal.rpt) \
		$(HANDOFF_TIMER) scripts/handoff_timing.tcl,handoff_ideal,FAIL clocks)
	@$(call expect_failure,$(call handoff_timing_env,a0,pwc_epoch,func,fast,$(HANDOFF_BAD)/unextracted/pwc_epoch,,,$(HANDOFF_BAD)/unextracted.rpt) \
		$(HANDOFF_TIMER) scripts/handoff_timing.tcl,handoff_unextracted,missing input)
	@$(call expect_failure,$(call handoff_timing_env,a0,pwc_epoch,func,fast,,$(HANDOFF_BAD)/slack/report.json,,$(HANDOFF_BAD)/slack.rpt) \
		$(HANDOFF_TIMER) scripts/handoff_timing.tcl,handoff_slack,FAIL hold func fast pwc_epoch)
