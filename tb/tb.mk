# TESTBENCH
# Each run is TEST:SEED, and the same list goes into the bench block of design.json.
BENCH_RUNS = workload:1 resets:1 flush_latency:1 handshake:1 ordering:1 hammer:1 \
             errors:1 epochs:1 short_epochs:1 registers:1 random:2 random:3
BENCH_PERIOD_NS = 1

TB_RTL = rtl/pwc_pkg.sv $(sort $(wildcard rtl/macros/*.sv)) \
         $(filter-out rtl/pwc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES = tb/pwc_ref_model.sv tb/pwc_tb_axi.sv tb/pwc_tb_ring.sv tb/pwc_tb.sv

# The kit's clock gate takes a behavioural model in Verilator, which leaves
# the delayed pins of the kit's cell model undriven, and the kit's cell model
# in the four-state simulator.
TB_CELLS = tb/kit_cells.sv

TB_BUILD = $(BUILD)/tb
TB_THREADS = 2

TB_BINARY = $(TB_BUILD)/obj/pwc_tb

$(TB_BINARY): $(TB_CELLS) $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module pwc_tb -Mdir $(TB_BUILD)/obj -o pwc_tb $(TB_CELLS) $(TB_RTL) $(TB_FILES) \
	  > $(TB_BUILD)/build.log 2>&1 || (tail -n 30 $(TB_BUILD)/build.log; exit 1)

# A run passes when the last line the bench prints is BENCH PASS and no line
# reports a failure. Lines that begin with "- " are the simulator's own summary.
TB_VERDICT = grep -v '^- ' $$log | tail -n 1
TB_FAILURES = grep -c -E 'BENCH FAIL|%Error|Assertion failed' $$log

.PHONY: bench
bench: $(TB_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(TB_BUILD)/$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$($(TB_VERDICT))" = "BENCH PASS" ] && [ "$$($(TB_FAILURES))" = 0 ]; then \
	    printf 'PASS  %-14s seed %s  %6.2f s\n' $$test $$seed $$seconds; \
	  else \
	    printf 'FAIL  %-14s seed %s  %6.2f s  %s\n' $$test $$seed $$seconds $$log; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	exit $$failed

# The same runs in the four-state simulator.
TB_SIM_LIST = $(TB_BUILD)/sim.f

.PHONY: bench-sim
bench-sim:
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(SIM_CELLS) $(TB_RTL) $(TB_FILES) > $(TB_SIM_LIST)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(TB_BUILD)/sim.$$test.$$seed.log; \
	  $(SIM_RUN) -f $(TB_SIM_LIST) --top pwc_tb --seed $$seed --timescale 1ns/1ps --threads $(TB_THREADS) \
	    +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$($(TB_VERDICT))" = "BENCH PASS" ] && [ "$$($(TB_FAILURES))" = 0 ]; then \
	    echo "PASS  $$test seed $$seed"; \
	  else \
	    echo "FAIL  $$test seed $$seed  $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
