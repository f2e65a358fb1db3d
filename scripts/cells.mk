# CELL KINDS
# Placed cells of a level's database by the step that added them, the trees
# of the setup and slew repairs, and the drivers behind those trees. The
# synthesized netlist gives the names that synthesis chose; B0's databases
# take A0's netlist, with SYNTH_BUILD set to A0's build.
CELL_LEVELS = pwc_bank pwc_epoch pwc
SYNTH_BUILD ?= $(BUILD)
CELL_TIMEOUT ?= 900

# Arguments: level, database, synthesized netlist, table written
cell_kinds = LEVEL=$(1) DATABASE=$(2) SYNTH_NETLIST=$(3) PLATFORM_DIR=$(LAYOUT_PLATFORM) CELL_TABLE=$(4) \
	THREADS=$(CHECK_THREADS) timeout $(CELL_TIMEOUT) $(CHECK_TOOL) -exit scripts/cell_kinds.tcl

.PHONY: $(addprefix cell-kinds-,$(CELL_LEVELS))
$(addprefix cell-kinds-,$(CELL_LEVELS)): cell-kinds-%:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/cell_kinds_$*.tsv $(CHECK_OUT)/cell_kinds_$*.txt
	@$(call cell_kinds,$*,$(BUILD)/$*/$(CHECK_STAGE).odb,$(SYNTH_BUILD)/$*/1_synth/synth.v,$(CHECK_OUT)/cell_kinds_$*.tsv) \
		> $(CHECK_OUT)/cell_kinds_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then cat $(CHECK_OUT)/cell_kinds_$*.txt; \
	else echo "cell kinds of $* failed ($$status):"; grep -E '^(Error|ERROR)' $(CHECK_OUT)/cell_kinds_$*.log; fi; \
	exit $$status

# CELL KINDS ON BAD INPUTS
# A repair buffer renamed in memory is of no known kind; a netlist cut short,
# another level's netlist and a missing database must each stop the count.
CELL_BAD_LEVEL = pwc_epoch
CELL_BAD_DATABASE = $(BUILD)/$(CELL_BAD_LEVEL)/$(CHECK_STAGE).odb
CELL_BAD_NETLIST = $(SYNTH_BUILD)/$(CELL_BAD_LEVEL)/1_synth/synth.v
CELL_OTHER_NETLIST = $(SYNTH_BUILD)/pwc_bank/1_synth/synth.v
CELL_RENAME = $(CHECK_BAD_OUT)/cells_unknown_kind.tcl

.PHONY: cell-kinds-bad
cell-kinds-bad:
	@mkdir -p $(CHECK_BAD_OUT)
	@echo 'foreach inst [[ord::get_db_block] getInsts] {if {[string match rebuffer* [$$inst getName]]} {$$inst rename spare_cell; break}}' \
		> $(CELL_RENAME)
	@$(call expect_failure,CASE=$(CELL_RENAME) $(call cell_kinds,$(CELL_BAD_LEVEL),$(CELL_BAD_DATABASE),$(CELL_BAD_NETLIST),$(CHECK_BAD_OUT)/cells_unknown_kind.tsv),cells_unknown_kind,of no known kind)
	@head -n 2000 $(CELL_BAD_NETLIST) > $(CHECK_BAD_OUT)/cells_cut.v
	@$(call expect_failure,$(call cell_kinds,$(CELL_BAD_LEVEL),$(CELL_BAD_DATABASE),$(CHECK_BAD_OUT)/cells_cut.v,$(CHECK_BAD_OUT)/cells_cut.tsv),cells_cut,a cut or joined netlist)
	@$(call expect_failure,$(call cell_kinds,$(CELL_BAD_LEVEL),$(CELL_BAD_DATABASE),$(CELL_OTHER_NETLIST),$(CHECK_BAD_OUT)/cells_other_level.tsv),cells_other_level,not $(CELL_BAD_LEVEL) alone)
	@$(call expect_failure,$(call cell_kinds,$(CELL_BAD_LEVEL),$(CHECK_BAD_OUT)/absent.odb,$(CELL_BAD_NETLIST),$(CHECK_BAD_OUT)/cells_absent.tsv),cells_absent,missing input)
