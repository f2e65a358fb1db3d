# REVISION B1
# B0's top with the epoch protocol error registers. The RTL and the bench
# change only by the patches in eco/b1, which make applies to copies under
# $(B1_SRC); rtl/ and tb/ stay as A0, B0 and C0 build them.
B1_PATCHES = eco/b1/rtl.patch eco/b1/tb.patch

$(B1_SRC)/design.json: design.json $(B1_PATCHES) eco/b1/design.py $(wildcard rtl/*.sv rtl/macros/*.sv tb/*)
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)
	cp -r rtl tb $(B1_SRC)/
	patch -s -d $(B1_SRC) -p1 < eco/b1/rtl.patch
	patch -s -d $(B1_SRC) -p1 < eco/b1/tb.patch
	python3 eco/b1/design.py design.json $(B1_SRC) > $@.tmp
	mv $@.tmp $@

.PHONY: b1-sources b1-bench b1-synth
b1-sources: $(B1_SRC)/design.json
b1-synth: $(B1_BUILD)/pwc/synth/synth.v

# The twelve bench runs on B1's RTL
b1-bench: $(B1_SRC)/design.json
	$(MAKE) --no-print-directory bench TB_BUILD=$(B1_BUILD)/tb \
		'TB_RTL=$(B1_SRC)/rtl/pwc_pkg.sv $$(sort $$(wildcard $(B1_SRC)/rtl/macros/*.sv)) $$(filter-out $(B1_SRC)/rtl/pwc_pkg.sv,$$(sort $$(wildcard $(B1_SRC)/rtl/*.sv)))' \
		'TB_FILES=$(addprefix $(B1_SRC)/tb/,pwc_ref_model.sv pwc_tb_axi.sv pwc_tb_ring.sv pwc_tb.sv)'

# ECO OF B0'S TOP
# The round of B0's top, from B0's routed top, with the patch of
# eco/b1/patch.tcl. The cones come from B1's synthesized top against A0's,
# whose netlist B0's top was laid out from. The partitions are B0's, linked
# beside B1's top.
REVISION_BUILD_b1 = $(B1_BUILD)
REVISION_START_b1 = b0
REVISION_FROM_b1 = $(ECO_BUILD)
REVISION_TARGET_b1 = b1-eco
REVISION_ENV_b1 = ECO_CONES=$(B1_BUILD)/pwc/cones.tcl FIGURES_CLOCK_SINKS=$(B1_BUILD)/pwc/reports/eco_clock_sinks.txt
REVISION_INPUTS_b1 = eco/pwc.tcl eco/b1/patch.tcl $(B1_BUILD)/pwc/cones.tcl
# Registers of the read path, whose cones the patch changes
B1_CHANGED = 'u_regs.reg_rdata[' 'u_regs.reg_status['

$(B1_BUILD)/pwc/cones.tcl: $(BUILD)/pwc/1_synth/synth.v $(B1_BUILD)/pwc/synth/synth.v eco/b1/cones.py
	@mkdir -p $(@D)/reports
	python3 eco/b1/cones.py $(BUILD)/pwc/1_synth/synth.v $(B1_BUILD)/pwc/synth/synth.v $@ \
		$(@D)/reports/eco_cones.rpt $(B1_CHANGED)
	@head -3 $(@D)/reports/eco_cones.rpt

$(foreach partition,$(PARTITIONS_pwc),$(B1_BUILD)/$(partition)):
	@mkdir -p $(@D)
	ln -sfn ../b0/$(notdir $@) $@

$(eval $(call eco_rules,pwc,b1,eco/b1/pwc_b1.tcl))
$(B1_BUILD)/pwc/stamps/eco: | $(foreach partition,$(PARTITIONS_pwc),$(B1_BUILD)/$(partition))

# SIGN-OFF OF B1
# The project's own checks on B1's top and B0's partitions: scan shift and
# reset simulations, targets with the summed drop, flat timing, and the
# equivalence with B0's routed top outside the read path and the new
# registers.
B1_CHECK_ARGS = BUILD=$(B1_BUILD) CHECK_OUT=$(B1_BUILD)/checks 'FLAT_SDC=$(SDC_DIR)/$$(FLAT_TOP)_$$(1)_b0.sdc' \
	IR_REPORT_pwc=$(CI_OUT)/pwc_b1/report.json \
	$(foreach level,pwc_bank pwc_epoch,IR_REPORT_$(level)=$(CI_OUT)/$(level)_b0/report.json)

.PHONY: own-checks-b1
own-checks-b1:
	@failed=""; \
	for check in scan-sim-pwc reset-sim-pwc check-targets-pwc flat-timing; do \
	  $(MAKE) --no-print-directory $$check $(B1_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory equiv-b1-b0 EQUIV_B0=$(ECO_BUILD)/pwc/final/final.v EQUIV_B1=$(B1_BUILD)/pwc/final/final.v \
		EQUIV_B1_OUT=$(BUILD)/equiv/b1-b0-routed || failed="$$failed equiv-b1-b0"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# B1's routed top with the cells that the round added marked
$(B1_BUILD)/pwc/final/layout_eco.png: $(B1_BUILD)/pwc/final/final.gds eco/b1/picture.py
	@echo "picture of B1's top"
	@klayout -zz -r eco/b1/picture.py -rd start=$(ECO_BUILD)/pwc/final/final.def -rd final=$(B1_BUILD)/pwc/final/final.def \
		-rd lefs="$(foreach partition,$(PARTITIONS_pwc),$(ECO_BUILD)/$(partition)/views/$(partition).lef)" -rd image=$@ \
		> $(B1_BUILD)/pwc/logs/picture.log 2>&1 || { tail -5 $(B1_BUILD)/pwc/logs/picture.log; exit 1; }

.PHONY: b1-picture
b1-picture: $(B1_BUILD)/pwc/final/layout_eco.png
