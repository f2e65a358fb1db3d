# GATE-LEVEL SIMULATION
# Scan shift through every chain and a four-state run from reset, on the final
# netlist of a level. NETLIST names another netlist of the level, and the top
# takes its partitions from GLS_NETLIST_pwc_bank and GLS_NETLIST_pwc_epoch.
GLS_LEVELS = pwc_bank pwc_epoch pwc
GLS_OUT ?= $(BUILD)/gls
GLS_CPUS ?= 4-7
GLS_THREADS ?= 4
GLS_TIMEOUT ?= 600
GLS_NETLIST_pwc ?= $(BUILD)/pwc/final/final.v
GLS_NETLIST_pwc_bank ?= $(BUILD)/pwc_bank/final/final.v
GLS_NETLIST_pwc_epoch ?= $(BUILD)/pwc_epoch/final/final.v
GLS_PARTITIONS_pwc = $(GLS_NETLIST_pwc_bank) $(GLS_NETLIST_pwc_epoch)

gls_design = $(if $(filter pwc,$(1)),design.json,designs/$(1).json)
gls_netlist = $(or $(NETLIST),$(GLS_NETLIST_$(1)))
gls_inputs = --design $(call gls_design,$(1)) --netlist $(call gls_netlist,$(1)) \
	$(addprefix --partition ,$(GLS_PARTITIONS_$(1))) --kit-models $(dir $(SIM_CELLS)) \
	$(addprefix --macro ,$(sort $(wildcard rtl/macros/*.sv)))

# The kit's cell models run without their specify blocks, so every cell has
# zero delay and every register starts unknown.
GLS_SIM = timeout $(GLS_TIMEOUT) taskset -c $(GLS_CPUS) $(SIM_RUN) -nospecify --timescale 1ns/1ps \
	--threads $(GLS_THREADS)

# A run passes only when the simulator exits 0 and the bench prints its PASS
# verdict and no FAIL line, so a build error, a crash or a time-out fails it.
define gls_run
	@start=$$(date +%s.%N); \
	$(GLS_SIM) -f $(2)/files.f --top $(3) > $(2)/sim.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^$(4) (PASS|FAIL)' $(2)/sim.log; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^$(4) (PASS|FAIL)$$' $(2)/sim.log)" = "$(4) PASS" ] \
		&& ! grep -q '^$(4) FAIL' $(2)/sim.log; then \
		printf 'PASS  %s of %s  %.1f s\n' "$(5)" $(1) $$seconds; \
	else \
		grep -E 'ERROR|[Ee]rror' $(2)/sim.log | head -n 5; \
		printf 'FAIL  %s of %s  %.1f s  %s\n' "$(5)" $(1) $$seconds $(2)/sim.log; exit 1; \
	fi
endef

define gls_rules
.PHONY: scan-sim-$(1) reset-sim-$(1)
scan-sim-$(1):
	@echo "scan shift simulation of $(1) on $$(call gls_netlist,$(1))"
	@mkdir -p $(GLS_OUT)/$(1)/scan
	@python3 scripts/scan_sim.py $$(call gls_inputs,$(1)) --out $(GLS_OUT)/$(1)/scan
	$$(call gls_run,$(1),$(GLS_OUT)/$(1)/scan,scan_sim_tb,SCAN,scan shift)

reset-sim-$(1):
	@echo "reset simulation of $(1) on $$(call gls_netlist,$(1))"
	@mkdir -p $(GLS_OUT)/$(1)/reset
	@python3 scripts/reset_sim.py $$(call gls_inputs,$(1)) --out $(GLS_OUT)/$(1)/reset
	$$(call gls_run,$(1),$(GLS_OUT)/$(1)/reset,reset_sim_tb,RESET,reset)
endef

$(foreach level,$(GLS_LEVELS),$(eval $(call gls_rules,$(level))))

# CHECKS ON BAD INPUTS
# The cases spoil the bank's netlist. A chain cut or a clock gate left shut in
# shift must stop the trace, a flop with its scan enable tied low must fail the
# shift, and an output register without its reset must fail the reset run.
GLS_BAD = $(GLS_OUT)/bad
GLS_BAD_NETLIST ?= $(GLS_NETLIST_pwc_bank)

# A spoiled netlist passes only if the bank's check fails on it with the
# expected line in its log.
define gls_bad_case
	@if $(MAKE) --no-print-directory $(1)-pwc_bank NETLIST=$(GLS_BAD)/$(2).v GLS_OUT=$(GLS_BAD)/$(2) \
		> $(GLS_BAD)/$(2).log 2>&1; then echo "the check passed $(GLS_BAD)/$(2).v"; exit 1; fi
	@grep -E '$(3)' $(GLS_BAD)/$(2).log \
		|| { echo "$(2): the check failed without the line '$(3)'"; tail -n 5 $(GLS_BAD)/$(2).log; exit 1; }
endef

.PHONY: scan-sim-bad reset-sim-bad
scan-sim-bad: tests/cases/scan_faults.py
	@mkdir -p $(GLS_BAD)
	@python3 tests/cases/scan_faults.py $(GLS_BAD_NETLIST) $(GLS_BAD)
	$(call gls_bad_case,scan-sim,scan_cut,^FAIL chain .*broken)
	$(call gls_bad_case,scan-sim,scan_gate,^FAIL chain .*clock gate .* has SE not driven)
	$(call gls_bad_case,scan-sim,scan_enable,^SCAN FAIL chain)
	@echo "the scan check failed the three spoiled netlists, as it should"

reset-sim-bad: tests/cases/reset_faults.py
	@mkdir -p $(GLS_BAD)
	@python3 tests/cases/reset_faults.py $(GLS_BAD_NETLIST) $(GLS_BAD) cand_valid $(dir $(SIM_CELLS))
	$(call gls_bad_case,reset-sim,reset_hold,^RESET FAIL cand_valid)
	@echo "the reset check failed the spoiled netlist, as it should"
