# BENCH TESTS BEYOND THE LOCKED TESTBENCH
# tests/bench/flush_reset.patch adds to a copy of tb/ the tests of the
# handshakes at a reset edge (run resets) and of flushes behind the pending
# entries (run flush_latency): a flush of a durable connection behind eight
# and behind ten writers' flushes, and the write and drain rates while ten
# writers' flushes wait and while flushes of idle connections wait for room.
#   make bench-extra           the patched bench's twelve runs on rtl/
#   make bench-extra-unmended  resets and flush_latency on the RTL before the
#                              mend (tests/cases/unmended.patch on a copy),
#                              where the reset-edge, eight-writer and
#                              ten-writer tests must each fail
#   make bench-extra-b2        flush_latency on revision B2's RTL (the RTL
#                              before the mend with eco/b1/rtl.patch and
#                              eco/b2/rtl.patch), where the ten-writer and
#                              rate tests must each fail
#   make bench-extra-full-hold flush_latency on the RTL whose write hold
#                              stops every write while a flush waits for
#                              room (tests/cases/full_hold.patch, commit
#                              dbfff04), where the rate test with flushes of
#                              idle connections must fail
EXTRA_BUILD = $(BUILD)/bench-extra
EXTRA_SRC = $(EXTRA_BUILD)/src
EXTRA_TB = $(addprefix $(EXTRA_SRC)/tb/,pwc_ref_model.sv pwc_tb_axi.sv pwc_tb_ring.sv pwc_tb.sv)
extra_rtl = $(1)/pwc_pkg.sv $$(sort $$(wildcard $(1)/macros/*.sv)) $$(filter-out $(1)/pwc_pkg.sv,$$(sort $$(wildcard $(1)/*.sv)))

$(EXTRA_SRC)/tb/pwc_tb.sv: $(wildcard tb/*.sv) tests/bench/flush_reset.patch
	rm -rf $(EXTRA_SRC)/tb
	mkdir -p $(EXTRA_SRC)
	cp -r tb $(EXTRA_SRC)/
	patch -s -d $(EXTRA_SRC) -p1 < tests/bench/flush_reset.patch

$(EXTRA_SRC)/unmended/rtl/pwc.sv: $(wildcard rtl/*.sv rtl/macros/*.sv) tests/cases/unmended.patch
	rm -rf $(EXTRA_SRC)/unmended
	mkdir -p $(EXTRA_SRC)/unmended
	cp -r rtl $(EXTRA_SRC)/unmended/
	patch -s -d $(EXTRA_SRC)/unmended -p1 < tests/cases/unmended.patch

$(EXTRA_SRC)/full_hold/rtl/pwc.sv: $(wildcard rtl/*.sv rtl/macros/*.sv) tests/cases/full_hold.patch
	rm -rf $(EXTRA_SRC)/full_hold
	mkdir -p $(EXTRA_SRC)/full_hold
	cp -r rtl $(EXTRA_SRC)/full_hold/
	patch -s -d $(EXTRA_SRC)/full_hold -p1 < tests/cases/full_hold.patch

$(EXTRA_SRC)/b2/rtl/pwc.sv: $(EXTRA_SRC)/unmended/rtl/pwc.sv eco/b1/rtl.patch eco/b2/rtl.patch
	rm -rf $(EXTRA_SRC)/b2
	mkdir -p $(EXTRA_SRC)/b2
	cp -r $(EXTRA_SRC)/unmended/rtl $(EXTRA_SRC)/b2/
	patch -s -d $(EXTRA_SRC)/b2 -p1 < eco/b1/rtl.patch
	patch -s -d $(EXTRA_SRC)/b2 -p1 < eco/b2/rtl.patch

.PHONY: bench-extra bench-extra-unmended bench-extra-b2 bench-extra-full-hold
bench-extra: $(EXTRA_SRC)/tb/pwc_tb.sv
	$(MAKE) --no-print-directory bench TB_BUILD=$(EXTRA_BUILD)/tb 'TB_FILES=$(EXTRA_TB)'

# Runs RUNS of the patched bench on the RTL in folder $(1), where each run
# must fail, and each message of $(3) must stand in the log of its run.
define extra_must_fail
	@! $(MAKE) --no-print-directory bench TB_BUILD=$(EXTRA_BUILD)/$(2) BENCH_RUNS='$(4)' \
		'TB_RTL=$(call extra_rtl,$(1))' 'TB_FILES=$(EXTRA_TB)' \
		|| { echo "the patched bench passed $(4) on the RTL of $(1)"; exit 1; }
	@for check in $(3); do \
	  run=$${check%%=*}; message=$$(echo "$${check#*=}" | tr '_' ' '); \
	  grep -q "^BENCH FAIL.*$$message" $(EXTRA_BUILD)/$(2)/$$run.log \
	    || { echo "$$run on the RTL of $(1): no failure '$$message'"; exit 1; }; \
	  echo "$$run on the RTL of $(1) fails: $$message"; \
	done
endef

bench-extra-unmended: $(EXTRA_SRC)/tb/pwc_tb.sv $(EXTRA_SRC)/unmended/rtl/pwc.sv
	$(call extra_must_fail,$(EXTRA_SRC)/unmended/rtl,tb-unmended,\
		resets.1=core_in_reset \
		flush_latency.1=behind_the_flushes_of_8_writers \
		flush_latency.1=behind_the_flushes_of_ten_writers,resets:1 flush_latency:1)

bench-extra-b2: $(EXTRA_SRC)/tb/pwc_tb.sv $(EXTRA_SRC)/b2/rtl/pwc.sv
	$(call extra_must_fail,$(EXTRA_SRC)/b2/rtl,tb-b2,\
		flush_latency.1=behind_the_flushes_of_ten_writers \
		flush_latency.1=flushes_wait_the_ingress_takes,flush_latency:1)

bench-extra-full-hold: $(EXTRA_SRC)/tb/pwc_tb.sv $(EXTRA_SRC)/full_hold/rtl/pwc.sv
	$(call extra_must_fail,$(EXTRA_SRC)/full_hold/rtl,tb-full-hold,\
		flush_latency.1=while_flushes_of_idle_connections_wait_for_room,flush_latency:1)
