# Every result is rebuilt from the committed files: see README.rst.

BUILD ?= build
THREADS ?= 8
# Sign-off runs write here; the hand-off takes their extraction.
CI_OUT = $(BUILD)/signoff

.PHONY: all
all: bench

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
include eco/eco.mk
include tests/tests.mk

# CONTINUOUS INTEGRATION
# The function checks of every level, the bench's tests beyond the locked
# testbench on the RTL and their failures on the RTL before the mend and on
# revision B2's, the bank through global placement with its floorplan check
# and the proof of its placed netlist, and the early constraint checks of
# every level. Mutants are drawn at the top, whose RTL holds every module;
# the partitions' own draws run with make signoff.
SIGNOFF_LEVELS = pwc_bank pwc_epoch pwc
CI_CHECKS ?= lock,design,bench,coverage
CI_TOP_CHECKS ?= $(CI_CHECKS),mutants

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early

ci-function:
	signoff run signoff/pwc_bank.toml --only $(CI_CHECKS) --out $(CI_OUT)/ci-pwc_bank
	signoff run signoff/pwc_epoch.toml --only $(CI_CHECKS) --out $(CI_OUT)/ci-pwc_epoch
	signoff run signoff/pwc.toml --only $(CI_TOP_CHECKS) --out $(CI_OUT)/ci-pwc
	$(MAKE) --no-print-directory bench-extra
	$(MAKE) --no-print-directory bench-extra-unmended
	$(MAKE) --no-print-directory bench-extra-b2
	$(MAKE) --no-print-directory bench-extra-full-hold

ci-layout: gpl-pwc_bank check-floorplan-pwc_bank check-floorplan-bad
	$(MAKE) equiv-pwc_bank EQUIV_NETLIST=$(BUILD)/pwc_bank/3_1_gpl/netlist.v

ci-early: gpl-pwc_bank synth-pwc_epoch synth-pwc
	signoff run signoff/pwc_bank.toml --early $(BUILD)/pwc_bank/gpl.def --out $(CI_OUT)/early-pwc_bank
	signoff run signoff/pwc_epoch.toml --early $(BUILD)/pwc_epoch/1_synth/synth.v --out $(CI_OUT)/early-pwc_epoch
	signoff run signoff/pwc.toml --early $(BUILD)/pwc/1_synth/synth.v --out $(CI_OUT)/early-pwc

# SIGN-OFF
# Every level of A0 from a clean checkout to GDS, the partitions first, and
# the B0 ECO of every level from A0's routed databases; the whole sign-off
# of each level of both steppings, in two lanes side by side;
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
