# Every result is rebuilt from the committed files: see README.rst.

BUILD ?= build
THREADS ?= 8
# Sign-off runs write here; the hand-off takes their extraction.
CI_OUT = $(BUILD)/signoff
# Revision B1 builds from patched copies of the RTL and bench.
B1_BUILD = $(BUILD)/b1
B1_SRC = $(B1_BUILD)/src
# Revision B2 patches B1's copies again.
B2_BUILD = $(BUILD)/b2
B2_SRC = $(B2_BUILD)/src

.PHONY: all
all: bench

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
include eco/eco.mk
include eco/b1.mk
include eco/b2.mk

# CONTINUOUS INTEGRATION
# The function checks of every level and of B1's and B2's tops and B2's
# epoch partition, B1's equivalence with B0 on the RTL and on its bad
# revisions, the failure of B2's bench on B1's RTL, the bank through global placement
# with its floorplan check and the proof of its placed netlist, and the early
# constraint checks of every level. Mutants are drawn at the tops, whose RTL
# holds every module; the partitions' own draws run with make signoff.
SIGNOFF_LEVELS = pwc_bank pwc_epoch pwc
CI_CHECKS ?= lock,design,bench,coverage
CI_TOP_CHECKS ?= $(CI_CHECKS),mutants

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early

ci-function:
	signoff run signoff/pwc_bank.toml --only $(CI_CHECKS) --out $(CI_OUT)/ci-pwc_bank
	signoff run signoff/pwc_epoch.toml --only $(CI_CHECKS) --out $(CI_OUT)/ci-pwc_epoch
	signoff run signoff/pwc.toml --only $(CI_TOP_CHECKS) --out $(CI_OUT)/ci-pwc
	$(MAKE) --no-print-directory b1-sources
	signoff run signoff/pwc_b1.toml --only $(CI_TOP_CHECKS) --out $(CI_OUT)/ci-pwc_b1
	$(MAKE) --no-print-directory equiv-b1-b0 check-equiv-b1-b0-bad
	$(MAKE) --no-print-directory b2-sources b2-bench-b1
	signoff run signoff/pwc_epoch_b2.toml --only $(CI_CHECKS) --out $(CI_OUT)/ci-pwc_epoch_b2
	signoff run signoff/pwc_b2.toml --only $(CI_TOP_CHECKS) --out $(CI_OUT)/ci-pwc_b2

ci-layout: gpl-pwc_bank check-floorplan-pwc_bank check-floorplan-bad
	$(MAKE) equiv-pwc_bank EQUIV_NETLIST=$(BUILD)/pwc_bank/3_1_gpl/netlist.v

ci-early: gpl-pwc_bank synth-pwc_epoch synth-pwc
	signoff run signoff/pwc_bank.toml --early $(BUILD)/pwc_bank/gpl.def --out $(CI_OUT)/early-pwc_bank
	signoff run signoff/pwc_epoch.toml --early $(BUILD)/pwc_epoch/1_synth/synth.v --out $(CI_OUT)/early-pwc_epoch
	signoff run signoff/pwc.toml --early $(BUILD)/pwc/1_synth/synth.v --out $(CI_OUT)/early-pwc

# SIGN-OFF
# Every level of A0 and C0 from a clean checkout to GDS, the partitions
# first, the B0 ECO of every level from A0's routed databases, and B1's ECO
# of B0's routed top; the whole sign-off of each level of the four
# steppings, in two lanes side by side;
# each stepping's hand-off and the read back of its timing; and the project's
# own checks: the scan shift and reset simulations of each level's final
# netlist, flat timing across the hierarchy and the targets that the
# sign-off does not measure. scripts/signoff.sh says which builds run beside
# which sign-off runs. Every step runs; the target fails if any of them
# failed.
# SIGNOFF_ARGS=--record writes the figures of every whole run to
# runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS = $(foreach level,$(SIGNOFF_LEVELS),scan-sim-$(level) reset-sim-$(level) check-targets-$(level)) flat-timing

SIDE_CPUS ?= 0-3

.PHONY: signoff own-checks
signoff:
	MAKE="$(MAKE)" BUILD=$(BUILD) CI_OUT=$(CI_OUT) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIDE_CPUS=$(SIDE_CPUS) \
		bash scripts/signoff.sh

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

include scripts/checks.mk
include scripts/cells.mk

# STEPPING C0
# The same RTL laid out again at B0's figures from synthesis on, in its own
# folder, with flow/c0.tcl and B0's constraint files: make c0-TARGET runs
# TARGET there, such as c0-gds-pwc_bank.
C0_BUILD = $(BUILD)/c0
# Its own checks read C0's sign-off reports and hold the hold buffers to 5%
# of cell area.
C0_ARGS = BUILD=$(C0_BUILD) STEPPING=c0 SDC_SUFFIX=_b0 CI_OUT=$(CI_OUT) HOLD_SHARE_LIMIT=0.05 \
	'FLAT_SDC=$(SDC_DIR)/$$(FLAT_TOP)_$$(1)_b0.sdc' \
	$(foreach level,$(SIGNOFF_LEVELS),IR_REPORT_$(level)=$(CI_OUT)/$(level)_c0/report.json)

c0-%:
	$(MAKE) --no-print-directory $* $(C0_ARGS)
