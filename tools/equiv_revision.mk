# REVISION EQUIVALENCE
# make equiv-b1-b0 proves B1's top equal to B0's on every output and register
# but those of eco/b1/equiv_cuts.txt. Each side is an RTL folder or a netlist
# of the top, both of one kind:
#   make equiv-b1-b0 EQUIV_B0=build/b0/pwc/final/final.v EQUIV_B1=build/b1/pwc/final/final.v
EQUIV_B0 ?= rtl
EQUIV_B1 ?= $(BUILD)/b1/src/rtl
EQUIV_B1_CUTS ?= eco/b1/equiv_cuts.txt
EQUIV_B1_OUT ?= $(BUILD)/equiv/b1-b0
EQUIV_REVISION_WALL ?= 1800
EQUIV_REVISION_CPUS ?= 4-7
EQUIV_REVISION_THREADS ?= 4

equiv_revision = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_LIBS="$(SYNTH_LIBS)" \
	EQUIV_WALL=$(EQUIV_REVISION_WALL) EQUIV_CPUS=$(EQUIV_REVISION_CPUS) EQUIV_THREADS=$(EQUIV_REVISION_THREADS) \
	tools/equiv_revision.sh

.PHONY: equiv-b1-b0 equiv-b1-b0-netlists check-equiv-b1-b0-bad
equiv-b1-b0: b1-sources
	@echo "equivalence of B1 ($(EQUIV_B1)) with B0 ($(EQUIV_B0))"
	@start=$$(date +%s); status=0; \
	$(equiv_revision) $(EQUIV_B0) $(EQUIV_B1) $(EQUIV_B1_CUTS) $(EQUIV_B1_OUT) || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s, in $(EQUIV_B1_OUT)"; exit $$status

# SYNTHESIZED TOPS
# The netlist path of the check on both tops as synthesis leaves them, before
# the routed netlists are there.
equiv-b1-b0-netlists: $(BUILD)/pwc/1_synth/synth.v $(B1_BUILD)/pwc/synth/synth.v
	@$(MAKE) --no-print-directory equiv-b1-b0 EQUIV_B0=$(BUILD)/pwc/1_synth/synth.v \
		EQUIV_B1=$(B1_BUILD)/pwc/synth/synth.v EQUIV_B1_OUT=$(BUILD)/equiv/b1-b0-netlists

# BAD INPUTS
# B1's patch with a slip beside it, each case of tests/cases applied after it.
# The target passes only if the check finds a difference at that one point:
# write_accepted on the RTL and on the synthesized netlists, and the output
# flush_ack_error on the RTL.
EQUIV_B1_BAD = $(BUILD)/equiv/b1-b0-bad

# Arguments: case, golden, revised, the point that has to differ
define equiv_bad_case
	@echo "bad case $(1), with $(3)"
	@status=0; $(equiv_revision) $(2) $(3) $(EQUIV_B1_CUTS) $(EQUIV_B1_BAD)/$(1)/check \
		> $(EQUIV_B1_BAD)/$(1)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
		echo "the check ended with exit $$status on the bad revision $(1), not with a difference"; \
		tail -n 5 $(EQUIV_B1_BAD)/$(1)/check.log; exit 1; fi
	@grep -E 'Verdict: NOT-EQUIVALENT \(exit 1\)' $(EQUIV_B1_BAD)/$(1)/check.log
	@grep -E 'points that differ, .* \(1\): $(4)$$' $(EQUIV_B1_BAD)/$(1)/check.log \
		|| { echo "$(1): the check failed elsewhere than at that point alone"; exit 1; }
endef

# Arguments: case
define equiv_bad_sources
	@rm -rf $(EQUIV_B1_BAD)/$(1)
	@mkdir -p $(EQUIV_B1_BAD)/$(1)/src
	@cp -r rtl $(EQUIV_B1_BAD)/$(1)/src/
	@patch -s -d $(EQUIV_B1_BAD)/$(1)/src -p1 < eco/b1/rtl.patch
	@patch -s -d $(EQUIV_B1_BAD)/$(1)/src -p1 < tests/cases/b1_$(1).patch
endef

check-equiv-b1-b0-bad: eco/b1/rtl.patch tests/cases/b1_write_accepted.patch tests/cases/b1_flush_ack_error.patch \
		$(BUILD)/pwc/1_synth/synth.v
	$(call equiv_bad_sources,write_accepted)
	$(call equiv_bad_sources,flush_ack_error)
	$(call equiv_bad_case,write_accepted,rtl,$(EQUIV_B1_BAD)/write_accepted/src/rtl,u_ingress\.write_accepted_reg\[0\]:data)
	$(call equiv_bad_case,flush_ack_error,rtl,$(EQUIV_B1_BAD)/flush_ack_error/src/rtl,flush_ack_error)
	@mkdir -p $(EQUIV_B1_BAD)/write_accepted-netlist
	@echo "synthesis of the bad revision write_accepted"
	@PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=constraints/pwc_func.sdc \
		RTL_DIR=$(EQUIV_B1_BAD)/write_accepted/src/rtl taskset -c $(EQUIV_REVISION_CPUS) \
		$(SYNTH_TOOL) tools/synth.tcl pwc $(EQUIV_B1_BAD)/write_accepted/synth $(SYNTH_THREADS) $(SLVT_LIMIT) \
		> $(EQUIV_B1_BAD)/write_accepted/synth.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(EQUIV_B1_BAD)/write_accepted/synth.log | tail -20; exit 1; }
	$(call equiv_bad_case,write_accepted-netlist,$(BUILD)/pwc/1_synth/synth.v,$(EQUIV_B1_BAD)/write_accepted/synth/synth.v,u_ingress\.write_accepted\$$_[A-Z0-9_]+:data)
	@echo "the check failed the three bad revisions at their slips, as it should"
