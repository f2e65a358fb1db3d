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

.PHONY: equiv-b1-b0 check-equiv-b1-b0-bad
equiv-b1-b0: b1-sources
	@echo "equivalence of B1 ($(EQUIV_B1)) with B0 ($(EQUIV_B0))"
	@start=$$(date +%s); status=0; \
	$(equiv_revision) $(EQUIV_B0) $(EQUIV_B1) $(EQUIV_B1_CUTS) $(EQUIV_B1_OUT) || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s, in $(EQUIV_B1_OUT)"; exit $$status

# BAD INPUT
# B1's patch and a change of write_accepted beside it. The target passes only
# if the check finds that one register to differ.
EQUIV_B1_BAD = $(BUILD)/equiv/b1-b0-bad

check-equiv-b1-b0-bad: eco/b1/rtl.patch tests/cases/b1_write_accepted.patch
	@rm -rf $(EQUIV_B1_BAD)
	@mkdir -p $(EQUIV_B1_BAD)/src
	@cp -r rtl $(EQUIV_B1_BAD)/src/
	@patch -s -d $(EQUIV_B1_BAD)/src -p1 < eco/b1/rtl.patch
	@patch -s -d $(EQUIV_B1_BAD)/src -p1 < tests/cases/b1_write_accepted.patch
	@status=0; $(equiv_revision) rtl $(EQUIV_B1_BAD)/src/rtl $(EQUIV_B1_CUTS) $(EQUIV_B1_BAD)/check \
		> $(EQUIV_B1_BAD)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
		echo "the check ended with exit $$status on the bad revision, not with a difference"; \
		tail -n 5 $(EQUIV_B1_BAD)/check.log; exit 1; fi
	@grep -E 'Verdict: NOT-EQUIVALENT \(exit 1\)' $(EQUIV_B1_BAD)/check.log
	@grep -E 'points that differ, .* \(1\): u_ingress\.write_accepted_reg\[0\]:data$$' $(EQUIV_B1_BAD)/check.log \
		|| { echo "the check failed elsewhere than at write_accepted alone"; exit 1; }
	@echo "the check failed the bad revision at write_accepted, as it should"
