# LAYOUT
# Floorplan to detailed placement for each level. A stage runs again only when
# the content of its inputs changes: its stamp holds their hash and is rewritten
# only when the hash differs.
LAYOUT_LEVELS = pwc_bank pwc_epoch pwc
LAYOUT_THREADS ?= 4
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR ?= constraints
PARTITIONS_pwc = pwc_bank pwc_epoch
PNR_HOOKS = $(wildcard tools/pnr_hooks.tcl)
# A stepping after A0 builds in a folder of its own with its settings file,
# flow/STEPPING.tcl, and constraint files that end in SDC_SUFFIX (see C0 in
# the Makefile).
STEPPING ?= a0
SDC_SUFFIX ?=
STEPPING_SETTINGS = $(wildcard flow/$(STEPPING).tcl)

layout_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) \
	PARTITIONS="$(PARTITIONS_$(1))" NETLIST=$(BUILD)/$(1)/1_synth/synth.v \
	FUNC_SDC=$(SDC_DIR)/$(1)_func$(SDC_SUFFIX).sdc STEPPING=$(STEPPING)

# Writes the stamp only when the hash of the listed files differs from the one it holds.
# The new hash goes to a file of this shell's own, so that two make runs that
# check the same stamp at once (make signoff runs builds side by side) cannot
# meet on it.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; cat $(2) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@) of $(1): inputs changed"; fi
endef

define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) of $(1)"
	@$(call layout_env,$(1)) $(PNR_TOOL) -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { grep -E 'ERROR|Error' $(BUILD)/$(1)/logs/$(2).log | tail -20; rm -f $(BUILD)/$(1)/$(2).odb; exit 1; }
endef

define layout_rules
FLOW_INPUTS_$(1) = flow/setup.tcl flow/$(1).tcl $(STEPPING_SETTINGS) $(SDC_DIR)/$(1)_func$(SDC_SUFFIX).sdc $(PNR_HOOKS) \
	$(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/views/$(partition).lef \
	$(BUILD)/$(partition)/views/$(partition)_slow.lib)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth/synth.v $$(FLOW_INPUTS_$(1)) flow/floorplan.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/pdn: $(BUILD)/$(1)/floorplan.odb $$(FLOW_INPUTS_$(1)) flow/pdn.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/scan: $(BUILD)/$(1)/pdn.odb $$(FLOW_INPUTS_$(1)) flow/scan.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/gpl: $(BUILD)/$(1)/scan.odb $$(FLOW_INPUTS_$(1)) flow/gpl.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/gpl.odb $$(FLOW_INPUTS_$(1)) flow/place.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),floorplan)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$(call run_stage,$(1),pdn)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/stamps/scan
	$$(call run_stage,$(1),scan)
$(BUILD)/$(1)/gpl.odb: $(BUILD)/$(1)/stamps/gpl
	$$(call run_stage,$(1),gpl)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_stage,$(1),place)
	@head -2 $(BUILD)/$(1)/reports/place_timing.rpt
	@grep -h 'GRT-9041' $(BUILD)/$(1)/logs/place.log || true

# Pictures come from the DEF, drawn by OpenROAD without a display.
$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/place.odb flow/picture.tcl
	@echo "picture of $(1)"
	@$(call layout_env,$(1)) DEF=$(BUILD)/$(1)/place.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/$(1)/logs/picture.log; exit 1; }

.PHONY: floorplan-$(1) pdn-$(1) scan-$(1) gpl-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
scan-$(1): $(BUILD)/$(1)/scan.odb
gpl-$(1): $(BUILD)/$(1)/gpl.odb
place-$(1): $(BUILD)/$(1)/place.odb
picture-$(1): $(BUILD)/$(1)/layout.png

check-floorplan-$(1): $(BUILD)/$(1)/place.odb scripts/check_floorplan.tcl
	@echo "floorplan check of $(1)"
	@$(call layout_env,$(1)) DATABASE=$(BUILD)/$(1)/place.odb $(PNR_TOOL) -exit scripts/check_floorplan.tcl \
		> $(BUILD)/$(1)/reports/check_floorplan.log 2>&1; status=$$$$?; \
		grep -E '^(PASS|FAIL|Error)' $(BUILD)/$(1)/reports/check_floorplan.log; exit $$$$status
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# The partitions' views come from the routed database. VIEW_SOURCE=place lets
# the top be placed on the placed partitions' abstracts before they are routed.
VIEW_SOURCE ?= final

# CLOCK TREE TO GDS
# The stages after placement run pinned to LAYOUT_CPUS, with the same hash
# stamps. The GDS merges the cells' own layouts into the final DEF, and the
# top takes the partitions' GDS as they stand.
LAYOUT_CPUS ?= 8-11
ROUTE_STAGES = cts grt drt fill final

define route_rules
$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/place.odb $$(FLOW_INPUTS_$(1)) flow/corners.tcl flow/cts.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/grt: $(BUILD)/$(1)/cts.odb $$(FLOW_INPUTS_$(1)) flow/corners.tcl flow/grt.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/drt: $(BUILD)/$(1)/grt.odb $$(FLOW_INPUTS_$(1)) flow/corners.tcl flow/drt.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/fill: $(BUILD)/$(1)/drt.odb $$(FLOW_INPUTS_$(1)) flow/fill.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/fill.odb $$(FLOW_INPUTS_$(1)) flow/corners.tcl flow/final.tcl FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/final.odb flow/gds.py \
		$(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/final/final.gds) FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))

$(addprefix $(BUILD)/$(1)/,$(addsuffix .odb,$(ROUTE_STAGES))): PNR_TOOL := taskset -c $(LAYOUT_CPUS) $(PNR_TOOL)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call run_stage,$(1),cts)
	@head -4 $(BUILD)/$(1)/reports/cts_clock.rpt
$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/stamps/grt
	$$(call run_stage,$(1),grt)
	@grep -h 'GRT-9011' $(BUILD)/$(1)/logs/grt.log || true
	@head -7 $(BUILD)/$(1)/reports/grt_timing.rpt | grep -v '^$$$$'
$(BUILD)/$(1)/drt.odb: $(BUILD)/$(1)/stamps/drt
	$$(call run_stage,$(1),drt)
$(BUILD)/$(1)/fill.odb: $(BUILD)/$(1)/stamps/fill
	$$(call run_stage,$(1),fill)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/stamps/final
	$$(call run_stage,$(1),final)
	@head -7 $(BUILD)/$(1)/reports/final_timing.rpt | grep -v '^$$$$'

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/stamps/gds
	@echo "GDS of $(1)"
	@$(call layout_env,$(1)) klayout -zz -r flow/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
		|| { tail -5 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/final/layout.png: $(BUILD)/$(1)/final.odb flow/picture.tcl
	@echo "picture of the routed $(1)"
	@$(call layout_env,$(1)) DEF=$(BUILD)/$(1)/final/final.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(BUILD)/$(1)/logs/final_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/$(1)/logs/final_picture.log; exit 1; }

.PHONY: $(addsuffix -$(1),$(ROUTE_STAGES)) gds-$(1) routed-picture-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
grt-$(1): $(BUILD)/$(1)/grt.odb
drt-$(1): $(BUILD)/$(1)/drt.odb
fill-$(1): $(BUILD)/$(1)/fill.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final/final.gds
routed-picture-$(1): $(BUILD)/$(1)/final/layout.png
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call route_rules,$(level))))

# VIEWS
# An abstract LEF and one Liberty view per corner, each corner in a session of
# its own, from the routed level and its extracted parasitics. The top takes
# the partitions' views; integration takes the top's.
define view_rules
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/setup.tcl flow/$(1).tcl flow/views.tcl \
		$(STEPPING_SETTINGS) $(SDC_DIR)/$(1)_func$(SDC_SUFFIX).sdc $(PNR_HOOKS) FORCE
	$$(call stamp,$(1),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: $(BUILD)/$(1)/stamps/views
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@for corner in slow typical fast; do \
		echo "$$$$corner view of $(1)"; \
		$(call layout_env,$(1)) VIEW_CORNER=$$$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(PNR_TOOL) -exit flow/views.tcl \
			> $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 \
			|| { grep -E 'ERROR|Error' $(BUILD)/$(1)/logs/views_$$$$corner.log | tail; exit 1; }; \
	done

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/$(1).lef
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call view_rules,$(level))))

# HAND-OFF
# Every stepping's hand-off views and standalone constraints, and their read
# back against the sign-off
include flow/handoff.mk

# FLOORPLAN CHECK ON A BAD INPUT
# The case spoils a placed bank; the check must name each fault it brings.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(BUILD)/pwc_bank/place.odb scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl
	@mkdir -p $(BUILD)/tests
	@if $(call layout_env,pwc_bank) DATABASE=$(BUILD)/pwc_bank/place.odb CASE=tests/cases/floorplan_faults.tcl \
		$(PNR_TOOL) -exit scripts/check_floorplan.tcl > $(BUILD)/tests/check_floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a spoiled bank"; exit 1; fi
	@for fault in orientation keep-out pin-side routing-layers outline; do \
		grep -q "FAIL $$fault" $(BUILD)/tests/check_floorplan_bad.log \
			|| { echo "the floorplan check missed $$fault"; exit 1; }; \
	done
	@echo "the floorplan check failed the spoiled bank, as it should"

.PHONY: FORCE
FORCE:
