# SYNTHESIS
# One slow-corner run per level: each partition alone, and the top with both partitions as black boxes.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4
SLVT_LIMIT ?= 25
SYNTH_LEVELS = pwc pwc_bank pwc_epoch

# Register files last: the first library sets the units.
SYNTH_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(SYNTH_LIB_DIR)/fakeregfile_128x64.lib $(SYNTH_LIB_DIR)/fakeregfile_32x46.lib

.PHONY: $(addprefix synth-,$(SYNTH_LEVELS))
$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: $(BUILD)/%/1_synth/synth.v

# A later stepping synthesizes under its own constraints (SDC_SUFFIX), and a
# later revision from its own copy of the RTL (SYNTH_RTL_DIR).
SYNTH_RTL_DIR ?= rtl
$(BUILD)/%/1_synth/synth.v: tools/synth.tcl constraints/%_func$(SDC_SUFFIX).sdc $(wildcard $(SYNTH_RTL_DIR)/*.sv)
	@echo "synthesis of $* into $(@D)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=constraints/$*_func$(SDC_SUFFIX).sdc RTL_DIR=$(SYNTH_RTL_DIR) \
		$(SYNTH_TOOL) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT) > $(@D)/synth.log 2>&1 \
		|| { rm -f $@; grep -E '^(ERROR|Warning)' $(@D)/synth.log | tail -20; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log || true
	@cat $(@D)/vt_mix.txt

# EQUIVALENCE
# make equiv-LEVEL proves the synthesis netlist; EQUIV_NETLIST names another one, such as the placed netlist.
EQUIV_NETLIST ?=

.PHONY: $(addprefix equiv-,$(SYNTH_LEVELS))
$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: $(or $(EQUIV_NETLIST),$(BUILD)/%/1_synth/synth.v)
	@echo "equivalence of $* with $(or $(EQUIV_NETLIST),$(BUILD)/$*/1_synth/synth.v)"
	@BUILD=$(BUILD) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_LIBS="$(SYNTH_LIBS)" \
		tools/equiv.sh $* $(or $(EQUIV_NETLIST),$(BUILD)/$*/1_synth/synth.v)
