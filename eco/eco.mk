# B0 ECO
# Each level's round starts from a copy of its A0 routed database and
# extraction in $(ECO_BUILD)/LEVEL and writes drt.odb there; the flow's own
# fill, final, GDS and view stages then run on that folder with the B0
# constraints. The top's round reads the partitions' B0 views, which lie
# beside it. The A0 files are only read. Revision B1 runs the same stages on
# its top from B0's routed top (eco/b1.mk).
ECO_BUILD = $(BUILD)/b0
ECO_LEVELS = pwc_bank pwc_epoch pwc
ECO_CPUS ?= $(LAYOUT_CPUS)
ECO_THREADS ?= $(LAYOUT_THREADS)
# Share of a level's cells, in percent, that the round may add, resize or move
ECO_CELL_LIMIT ?= 3.0
ECO_TOOL = taskset -c $(ECO_CPUS) $(PNR_TOOL)

# Each revision's folder, the stepping that its rounds start from, the
# folder of that stepping's routed levels and the prefix of its targets
REVISION_BUILD_b0 = $(ECO_BUILD)
REVISION_START_b0 = a0
REVISION_FROM_b0 = $(BUILD)
REVISION_TARGET_b0 = eco

# Arguments: level, revision
eco_env = $(call layout_env,$(1)) RESULTS=$(REVISION_BUILD_$(or $(2),b0))/$(1) THREADS=$(ECO_THREADS) \
	FUNC_SDC=$(SDC_DIR)/$(1)_func_b0.sdc $(REVISION_ENV_$(or $(2),b0))

# Arguments: level, step, script, database written, revision
define eco_stage
	@mkdir -p $(REVISION_BUILD_$(5))/$(1)/logs
	@echo "$(call upper,$(5)) $(2) of $(1)"
	@$(call eco_env,$(1),$(5)) $(ECO_TOOL) -exit $(3) > $(REVISION_BUILD_$(5))/$(1)/logs/$(2).log 2>&1 \
		|| { grep -E 'ERROR|Error' $(REVISION_BUILD_$(5))/$(1)/logs/$(2).log | tail -20; rm -f $(REVISION_BUILD_$(5))/$(1)/$(4).odb; exit 1; }
endef
upper = $(subst a,A,$(subst b,B,$(subst c,C,$(1))))

# B0's constraints are A0's with the two tighter figures, written by a script
# so that the revisions' budgets cannot drift apart. The files are committed,
# since the B0 sign-off configurations name them.
B0_SDCS = $(foreach level,$(ECO_LEVELS),$(foreach mode,func shift,$(SDC_DIR)/$(level)_$(mode)_b0.sdc))
$(SDC_DIR)/%_b0.sdc: $(SDC_DIR)/%.sdc eco/b0_sdc.py
	python3 eco/b0_sdc.py $< $@

.PHONY: b0-constraints check-b0-sdc-bad
b0-constraints: $(B0_SDCS)

# The script must refuse a file that lacks one of the two figures.
check-b0-sdc-bad:
	@mkdir -p $(ECO_BUILD)/bad
	@grep -v '^set_max_transition' $(SDC_DIR)/pwc_epoch_func.sdc > $(ECO_BUILD)/bad/no_transition.sdc
	@python3 eco/b0_sdc.py $(ECO_BUILD)/bad/no_transition.sdc $(ECO_BUILD)/bad/no_transition_b0.sdc \
		> $(ECO_BUILD)/bad/no_transition.log 2>&1 && { echo "b0_sdc: the script passed a bad input"; exit 1; }; \
	grep -q "expected one hold uncertainty and one maximum transition" $(ECO_BUILD)/bad/no_transition.log \
		&& echo "b0_sdc: failed as it should (no maximum transition)"

# A revision's top reads B0's partitions unless REVISION_PARTITION_revision_partition
# names the folder of another build of that partition.
revision_partition = $(or $(REVISION_PARTITION_$(1)_$(2)),$(ECO_BUILD))/$(2)

# Arguments: level, revision, the round's script
define eco_rules
ECO_INPUTS_$(2)_$(1) = flow/setup.tcl flow/$(1).tcl flow/corners.tcl $(SDC_DIR)/$(1)_func_b0.sdc $(PNR_HOOKS) \
	$(foreach partition,$(PARTITIONS_$(1)),$(call revision_partition,$(2),$(partition))/views/$(partition).lef \
	$(foreach corner,slow typical fast,$(call revision_partition,$(2),$(partition))/views/$(partition)_$(corner).lib))

$(REVISION_BUILD_$(2))/$(1)/$(REVISION_START_$(2)).odb: $(REVISION_FROM_$(2))/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(REVISION_FROM_$(2))/$(1)/final.odb $$@
	cp $(REVISION_FROM_$(2))/$(1)/final/final.spef $(REVISION_BUILD_$(2))/$(1)/$(REVISION_START_$(2)).spef

$(REVISION_BUILD_$(2))/$(1)/stamps/eco: $(REVISION_BUILD_$(2))/$(1)/$(REVISION_START_$(2)).odb $(3) eco/round.tcl \
		$$(ECO_INPUTS_$(2)_$(1)) $(REVISION_INPUTS_$(2)) FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(REVISION_BUILD_$(2))/$(1)/stamps/fill: $(REVISION_BUILD_$(2))/$(1)/drt.odb $$(ECO_INPUTS_$(2)_$(1)) flow/fill.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(REVISION_BUILD_$(2))/$(1)/stamps/final: $(REVISION_BUILD_$(2))/$(1)/fill.odb $$(ECO_INPUTS_$(2)_$(1)) flow/final.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(REVISION_BUILD_$(2))/$(1)/stamps/gds: $(REVISION_BUILD_$(2))/$(1)/final.odb flow/gds.py \
		$(foreach partition,$(PARTITIONS_$(1)),$(call revision_partition,$(2),$(partition))/final/final.gds) FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(REVISION_BUILD_$(2))/$(1)/stamps/views: $(REVISION_BUILD_$(2))/$(1)/final.odb flow/views.tcl $$(ECO_INPUTS_$(2)_$(1)) FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))

$(REVISION_BUILD_$(2))/$(1)/drt.odb: $(REVISION_BUILD_$(2))/$(1)/stamps/eco
	$$(call eco_stage,$(1),eco,$(3),drt,$(2))
	@grep -E '^(added|resized|moved|removed|touched):' $(REVISION_BUILD_$(2))/$(1)/reports/eco_cells.rpt
$(REVISION_BUILD_$(2))/$(1)/fill.odb: $(REVISION_BUILD_$(2))/$(1)/stamps/fill
	$$(call eco_stage,$(1),fill,flow/fill.tcl,fill,$(2))
$(REVISION_BUILD_$(2))/$(1)/final.odb: $(REVISION_BUILD_$(2))/$(1)/stamps/final
	$$(call eco_stage,$(1),final,flow/final.tcl,final,$(2))
	@head -7 $(REVISION_BUILD_$(2))/$(1)/reports/final_timing.rpt | grep -v '^$$$$'

$(REVISION_BUILD_$(2))/$(1)/final/final.gds: $(REVISION_BUILD_$(2))/$(1)/stamps/gds
	@echo "$(call upper,$(2)) GDS of $(1)"
	@$(call eco_env,$(1),$(2)) klayout -zz -r flow/gds.py > $(REVISION_BUILD_$(2))/$(1)/logs/gds.log 2>&1 \
		|| { tail -5 $(REVISION_BUILD_$(2))/$(1)/logs/gds.log; rm -f $$@; exit 1; }

# One session a corner, as for A0's views
$(REVISION_BUILD_$(2))/$(1)/views/$(1).lef $(foreach corner,slow typical fast,$(REVISION_BUILD_$(2))/$(1)/views/$(1)_$(corner).lib) &: \
		$(REVISION_BUILD_$(2))/$(1)/stamps/views
	@mkdir -p $(REVISION_BUILD_$(2))/$(1)/views
	@for corner in slow typical fast; do \
		echo "$(call upper,$(2)) $$$$corner view of $(1)"; \
		$(call eco_env,$(1),$(2)) VIEW_CORNER=$$$$corner VIEW_SOURCE=final $(ECO_TOOL) -exit flow/views.tcl \
			> $(REVISION_BUILD_$(2))/$(1)/logs/views_$$$$corner.log 2>&1 \
			|| { grep -E 'ERROR|Error' $(REVISION_BUILD_$(2))/$(1)/logs/views_$$$$corner.log | tail; exit 1; }; \
	done

# Timing, slew and hold buffers of the start and of the result, both under
# the B0 constraints
$(REVISION_BUILD_$(2))/$(1)/reports/eco_figures.rpt: $(REVISION_BUILD_$(2))/$(1)/final.odb eco/figures.tcl
	@echo "$(call upper,$(2)) figures of $(1)"
	@$(call eco_env,$(1),$(2)) FIGURES_STAGE=$(REVISION_START_$(2)) FIGURES_SPEF=$(REVISION_BUILD_$(2))/$(1)/$(REVISION_START_$(2)).spef \
		FIGURES_REPORT=$(REVISION_BUILD_$(2))/$(1)/reports/eco_figures_$(REVISION_START_$(2)).rpt $(ECO_TOOL) -exit eco/figures.tcl \
		> $(REVISION_BUILD_$(2))/$(1)/logs/figures_$(REVISION_START_$(2)).log 2>&1 || { tail -5 $(REVISION_BUILD_$(2))/$(1)/logs/figures_$(REVISION_START_$(2)).log; exit 1; }
	@$(call eco_env,$(1),$(2)) FIGURES_STAGE=final FIGURES_SPEF=$(REVISION_BUILD_$(2))/$(1)/final/final.spef \
		FIGURES_REPORT=$(REVISION_BUILD_$(2))/$(1)/reports/eco_figures_$(2).rpt $(ECO_TOOL) -exit eco/figures.tcl \
		> $(REVISION_BUILD_$(2))/$(1)/logs/figures_$(2).log 2>&1 || { tail -5 $(REVISION_BUILD_$(2))/$(1)/logs/figures_$(2).log; exit 1; }
	@paste $(REVISION_BUILD_$(2))/$(1)/reports/eco_figures_$(REVISION_START_$(2)).rpt $(REVISION_BUILD_$(2))/$(1)/reports/eco_figures_$(2).rpt \
		| awk -F'\t' 'BEGIN {print "figure\t$(call upper,$(REVISION_START_$(2)))\t$(call upper,$(2))"} $$$$1 ~ /^[a-z]/ {split($$$$1, a, ": "); split($$$$2, b, ": "); print a[1] "\t" a[2] "\t" b[2]}' > $$@
	@cat $$@

.PHONY: $(REVISION_TARGET_$(2))-$(1) $(REVISION_TARGET_$(2))-views-$(1) $(REVISION_TARGET_$(2))-figures-$(1) check-$(REVISION_TARGET_$(2))-cells-$(1)
$(REVISION_TARGET_$(2))-$(1): $(REVISION_BUILD_$(2))/$(1)/final/final.gds
$(REVISION_TARGET_$(2))-views-$(1): $(REVISION_BUILD_$(2))/$(1)/views/$(1).lef
$(REVISION_TARGET_$(2))-figures-$(1): $(REVISION_BUILD_$(2))/$(1)/reports/eco_figures.rpt

# The share of cells that the round added, resized or moved
check-$(REVISION_TARGET_$(2))-cells-$(1): $(REVISION_BUILD_$(2))/$(1)/drt.odb
	@awk -v limit=$(ECO_CELL_LIMIT) '/^touched:/ {found = 1; share = $$$$3 + 0; \
		printf "%s cells of $(1) touched by the ECO: %s of the start, limit %s%%\n", (share <= limit ? "PASS" : "FAIL"), $$$$3, limit; \
		exit (share <= limit ? 0 : 1)} END {if (!found) {print "FAIL no cell count in the ECO report"; exit 1}}' \
		$(REVISION_BUILD_$(2))/$(1)/reports/eco_cells.rpt
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level),b0,eco/$(level).tcl)))

# Every level's B0 layout and views, the partitions first, and the cell counts
.PHONY: eco
eco:
	$(MAKE) eco-pwc_bank eco-views-pwc_bank check-eco-cells-pwc_bank
	$(MAKE) eco-pwc_epoch eco-views-pwc_epoch check-eco-cells-pwc_epoch
	$(MAKE) eco-pwc eco-views-pwc check-eco-cells-pwc

# SIGN-OFF OF B0
# The whole sign-off of each level's B0 configuration, the partitions first,
# then the project's own scan and reset simulations, target checks and flat
# timing on the B0 layouts.
# Every step runs; the target fails if any of them failed.
ECO_CHECK_ARGS = BUILD=$(ECO_BUILD) CHECK_OUT=$(ECO_BUILD)/checks 'FLAT_SDC=$(SDC_DIR)/$$(FLAT_TOP)_$$(1)_b0.sdc' \
	$(foreach level,$(ECO_LEVELS),IR_REPORT_$(level)=$(CI_OUT)/$(level)_b0/report.json)

.PHONY: signoff-b0 own-checks-b0
signoff-b0: b0-constraints eco
	$(MAKE) handoff-b0
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	  signoff run signoff/$${level}_b0.toml --out $(CI_OUT)/$${level}_b0 $(SIGNOFF_ARGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks-b0 || failed="$$failed own-checks-b0"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

own-checks-b0:
	@failed=""; \
	for check in $(foreach level,$(ECO_LEVELS),scan-sim-$(level) reset-sim-$(level) check-targets-$(level)) flat-timing; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# AN ECO THAT CHANGED NOTHING
# Where B0's round finds nothing to mend, its final layout equals A0's, and
# the sign-off's frozen check stops on a start that is the final layout
# itself. This check stood in for it on the epoch partition's layouts of
# commits 4450cf4 to 3a43ed6, whose B0 round changed nothing; the layout of
# commit 9fb79e9's RTL takes B0 buffers and passes the frozen check, so the
# check is outside make signoff and CI and runs at commit 3a43ed6. B0's final
# DEF and netlist must equal A0's byte for byte, and its GDS must hold A0's
# cells, instances and shapes (eco/gds_same.py; the writer stamps each
# structure with its date). check-eco-unchanged-bad holds it to failing on
# A0's epoch partition before fill (its routed DEF) and on the bank's GDS.
.PHONY: $(addprefix check-eco-unchanged-,$(ECO_LEVELS)) check-eco-unchanged-bad
$(addprefix check-eco-unchanged-,$(ECO_LEVELS)): check-eco-unchanged-%:
	@for file in final.def final.v; do \
	  cmp -s $(BUILD)/$*/final/$$file $(ECO_BUILD)/$*/final/$$file \
	    || { echo "FAIL B0's $$file of $* differs from A0's"; exit 1; }; \
	done
	@GDS_FIRST=$(BUILD)/$*/final/final.gds GDS_SECOND=$(ECO_BUILD)/$*/final/final.gds klayout -zz -r eco/gds_same.py
	@echo "PASS B0's final DEF, GDS and netlist of $* equal A0's"

check-eco-unchanged-bad:
	@! cmp -s $(BUILD)/pwc_epoch/drt.def $(ECO_BUILD)/pwc_epoch/final/final.def \
	  || { echo "the comparison passed A0's epoch partition before fill"; exit 1; }
	@! GDS_FIRST=$(BUILD)/pwc_bank/final/final.gds GDS_SECOND=$(ECO_BUILD)/pwc_epoch/final/final.gds klayout -zz -r eco/gds_same.py > /dev/null \
	  || { echo "the GDS comparison passed the bank's GDS"; exit 1; }
	@echo "check-eco-unchanged: failed as it should (A0's epoch partition before fill, the bank's GDS)"
