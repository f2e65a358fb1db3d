# REVISION B2
# B1 with two faults mended: the handshake outputs fall in the first cycle
# of a reset, and a flush that finds every pending entry taken is still
# checked. The RTL and the bench change by the patches in eco/b2, applied to
# copies of B1's patched sources under $(B2_SRC).
B2_PATCHES = eco/b2/rtl.patch eco/b2/tb.patch

$(B2_SRC)/design.json: $(B1_SRC)/design.json $(B2_PATCHES) eco/b1/design.py designs/pwc_epoch.json
	rm -rf $(B2_SRC)
	mkdir -p $(B2_SRC)
	cp -r $(B1_SRC)/rtl $(B1_SRC)/tb $(B2_SRC)/
	patch -s -d $(B2_SRC) -p1 < eco/b2/rtl.patch
	patch -s -d $(B2_SRC) -p1 < eco/b2/tb.patch
	python3 eco/b1/design.py designs/pwc_epoch.json $(B2_SRC) > $(B2_SRC)/pwc_epoch.json
	python3 eco/b1/design.py design.json $(B2_SRC) > $@.tmp
	mv $@.tmp $@

.PHONY: b2-sources b2-bench b2-synth
b2-sources: $(B2_SRC)/design.json
b2-synth: $(B2_BUILD)/pwc/synth/synth.v

# The twelve bench runs on B2's RTL
b2-bench: $(B2_SRC)/design.json
	$(MAKE) --no-print-directory bench TB_BUILD=$(B2_BUILD)/tb \
		'TB_RTL=$(B2_SRC)/rtl/pwc_pkg.sv $$(sort $$(wildcard $(B2_SRC)/rtl/macros/*.sv)) $$(filter-out $(B2_SRC)/rtl/pwc_pkg.sv,$$(sort $$(wildcard $(B2_SRC)/rtl/*.sv)))' \
		'TB_FILES=$(addprefix $(B2_SRC)/tb/,pwc_ref_model.sv pwc_tb_axi.sv pwc_tb_ring.sv pwc_tb.sv)'

# The same bench on B1's RTL: the two runs with the new cases must fail.
b2-bench-b1: $(B2_SRC)/design.json $(B1_SRC)/design.json
	@! $(MAKE) --no-print-directory bench TB_BUILD=$(B2_BUILD)/tb-b1 BENCH_RUNS='resets:1 flush_latency:1' \
		'TB_RTL=$(B1_SRC)/rtl/pwc_pkg.sv $$(sort $$(wildcard $(B1_SRC)/rtl/macros/*.sv)) $$(filter-out $(B1_SRC)/rtl/pwc_pkg.sv,$$(sort $$(wildcard $(B1_SRC)/rtl/*.sv)))' \
		'TB_FILES=$(addprefix $(B2_SRC)/tb/,pwc_ref_model.sv pwc_tb_axi.sv pwc_tb_ring.sv pwc_tb.sv)' \
		|| { echo "B2's bench passed on B1's RTL"; exit 1; }
	@for run in resets.1 flush_latency.1; do \
	  grep -q '^BENCH FAIL' $(B2_BUILD)/tb-b1/$$run.log || { echo "$$run did not fail on B1's RTL"; exit 1; }; \
	done
	@echo "B2's bench fails resets and flush_latency on B1's RTL"

# EPOCH PARTITION
# Laid out again from B2's RTL with C0's settings at B0's figures
# (flow/b2.tcl), with B0's pins, in its own folder.
B2_EPOCH_ARGS = BUILD=$(B2_BUILD) STEPPING=b2 SDC_SUFFIX=_b0 SYNTH_RTL_DIR=$(B2_SRC)/rtl \
	PIN_PLACES=$(ECO_BUILD)/pwc_epoch/final/final.def

.PHONY: b2-epoch
b2-epoch: $(B2_SRC)/design.json $(ECO_BUILD)/pwc_epoch/final/final.gds
	$(MAKE) --no-print-directory gds-pwc_epoch views-pwc_epoch $(B2_EPOCH_ARGS)

# ECO OF B1'S TOP
# B0's round of the top, from B1's routed top, with the port gates of
# eco/b2/patch.tcl. The bank is B0's, linked beside B2's top, and the epoch
# partition is B2's own.
REVISION_BUILD_b2 = $(B2_BUILD)
REVISION_START_b2 = b1
REVISION_FROM_b2 = $(B1_BUILD)
REVISION_TARGET_b2 = b2-eco
REVISION_INPUTS_b2 = eco/pwc.tcl eco/b2/patch.tcl
REVISION_PARTITION_b2_pwc_epoch = $(B2_BUILD)

$(B2_BUILD)/pwc_bank:
	@mkdir -p $(@D)
	ln -sfn ../b0/pwc_bank $@

$(eval $(call eco_rules,pwc,b2,eco/b2/pwc_b2.tcl))
$(B2_BUILD)/pwc/stamps/eco: | $(B2_BUILD)/pwc_bank

# SIGN-OFF OF B2
# The project's own checks on B2's top and epoch partition, beside B0's
# bank: scan shift and reset simulations, targets with the summed drop, and
# flat timing across the hierarchy.
B2_CHECK_ARGS = BUILD=$(B2_BUILD) CHECK_OUT=$(B2_BUILD)/checks 'FLAT_SDC=$(SDC_DIR)/$$(FLAT_TOP)_$$(1)_b0.sdc' \
	IR_REPORT_pwc=$(CI_OUT)/pwc_b2/report.json IR_REPORT_pwc_bank=$(CI_OUT)/pwc_bank_b0/report.json \
	IR_REPORT_pwc_epoch=$(CI_OUT)/pwc_epoch_b2/report.json

.PHONY: own-checks-b2
own-checks-b2:
	@failed=""; \
	for check in scan-sim-pwc_epoch reset-sim-pwc_epoch check-targets-pwc_epoch scan-sim-pwc reset-sim-pwc check-targets-pwc flat-timing; do \
	  $(MAKE) --no-print-directory $$check $(B2_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PICTURES
# B2's routed top with the cells that its round added marked, and its epoch
# partition as routed (make routed-picture-pwc_epoch in B2's folder).
$(B2_BUILD)/pwc/final/layout_eco.png: $(B2_BUILD)/pwc/final/final.gds eco/b1/picture.py
	@echo "picture of B2's top"
	@klayout -zz -r eco/b1/picture.py -rd start=$(B1_BUILD)/pwc/final/final.def -rd final=$(B2_BUILD)/pwc/final/final.def \
		-rd lefs="$(foreach partition,$(PARTITIONS_pwc),$(call revision_partition,b2,$(partition))/views/$(partition).lef)" -rd image=$@ \
		> $(B2_BUILD)/pwc/logs/picture.log 2>&1 || { tail -5 $(B2_BUILD)/pwc/logs/picture.log; exit 1; }

.PHONY: b2-picture
b2-picture: $(B2_BUILD)/pwc/final/layout_eco.png
	$(MAKE) --no-print-directory routed-picture-pwc_epoch $(B2_EPOCH_ARGS)
