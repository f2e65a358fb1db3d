# MODEL CHECKING

MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_FAULT_THREADS ?= 1
MODEL_SECONDS ?= 300

MODEL_RUNS := messages pipeline_bank pipeline_counts

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

# MODELS

$(MODEL_BUILD)/messages.m: model/pwc_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_bank.m: model/pwc_pipeline.m
	mkdir -p $(@D)
	cp $< $@
	grep -q '^  PART: BANK;' $@

$(MODEL_BUILD)/pipeline_counts.m: model/pwc_pipeline.m
	mkdir -p $(@D)
	sed 's/^  PART: BANK;/  PART: COUNTS;/' $< > $@
	grep -q '^  PART: COUNTS;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits with 1 when it finds an error; a time-out ends it with 124.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 80 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log
	touch $@

# FAULTS
# Each run turns one design rule off and must end in the named error. One
# thread keeps the search order, and so the counterexample, the same each run.

define model_fault
$(MODEL_BUILD)/faults/$(1)-$(2).m: $(MODEL_BUILD)/$(1).m
	mkdir -p $$(@D)
	sed 's/^  $(2): true;/  $(2): false;/' $$< > $$@
	grep -q '^  $(2): false;' $$@

$(MODEL_BUILD)/faults/$(1)-$(2).c: $(MODEL_BUILD)/faults/$(1)-$(2).m
	$(RUMUR) --threads $(MODEL_FAULT_THREADS) --deadlock-detection stuttering --output $$@ $$<

$(MODEL_BUILD)/faults/$(1)-$(2).found: $(MODEL_BUILD)/faults/$(1)-$(2).verifier
	timeout $(MODEL_SECONDS) $$< > $(MODEL_BUILD)/faults/$(1)-$(2).log 2>&1; test $$$$? -eq 1
	grep -qF '$(3)' $(MODEL_BUILD)/faults/$(1)-$(2).log
	grep -m 1 -A 2 'error trace' $(MODEL_BUILD)/faults/$(1)-$(2).log
	touch $$@

MODEL_FAULT_RESULTS += $(MODEL_BUILD)/faults/$(1)-$(2).found
endef

$(eval $(call model_fault,messages,COMBINE_YOUNGEST_ONLY,write combined into a line that another line waits behind))
$(eval $(call model_fault,messages,COUNT_HELD_WRITES,flush acknowledged before a covered write is durable))
$(eval $(call model_fault,messages,RX_EPOCH_NEWEST_ONLY,write counted in another epoch than the order of rx gives))
$(eval $(call model_fault,messages,GRANT_AFTER_OLDER_B,line made durable before an older epoch))
$(eval $(call model_fault,messages,CLOSED_EPOCH_ERROR,flush acknowledgement reports the wrong error flag))
$(eval $(call model_fault,messages,FLUSH_OPEN_EPOCHS_ONLY,a pending flush waits only on the epochs it covers))
$(eval $(call model_fault,messages,COPY_FOLLOWS_INCREMENTS,flush acknowledged before a covered write is durable))
$(eval $(call model_fault,messages,CANDIDATE_TAKES_NO_WRITES,host memory holds the newest write of an idle address))
$(eval $(call model_fault,messages,INFLIGHT_COMPARED,same-address writes reach host memory out of order))
$(eval $(call model_fault,messages,PREFETCH_AFTER_DRAIN_EPOCH,deadlock))
$(eval $(call model_fault,messages,AXI_RESET_WITH_CORE,B for an ID that is not outstanding))
$(eval $(call model_fault,messages,FLUSH_WAITS_FOR_OPENING_WRITE,flush acknowledged before a covered write is durable))
$(eval $(call model_fault,messages,FLUSH_HELD_ONLY_BY_EARLIER_WRITES,a pending flush waits only on the epochs it covers))
$(eval $(call model_fault,pipeline_bank,PICK_SKIPS_W3_TARGET,write lands in a line after its candidate read))
$(eval $(call model_fault,pipeline_bank,PICK_FORWARDED_TO_W2,write lands in a line after its candidate read))
$(eval $(call model_fault,pipeline_bank,RELEASE_FORWARDED,a line waits only behind an older write of its address))
$(eval $(call model_fault,pipeline_bank,LAST_TAG_WRITE_FORWARDED,two youngest lines for one address))
$(eval $(call model_fault,pipeline_bank,COMBINE_YOUNGEST_ONLY,a line waits only behind an older write of its address))
$(eval $(call model_fault,pipeline_bank,INFLIGHT_COMPARED,a line that waits on nothing holds the oldest write of its address))
$(eval $(call model_fault,pipeline_bank,WAITED_DRAIN_TAKES_PORT,drain lost the tag port two cycles running))
$(eval $(call model_fault,pipeline_bank,QUEUE_HEAD_RESERVES_WAY,write reached W2 with its set full))
$(eval $(call model_fault,pipeline_counts,A_COUNT_FORWARDED,stale A count used))
$(eval $(call model_fault,pipeline_counts,D_COUNT_FORWARDED,stale D count used))
$(eval $(call model_fault,pipeline_counts,QUEUED_INCREMENTS_FORWARDED,stale A count in the flush check))
$(eval $(call model_fault,pipeline_counts,HELD_WRITES_OUTSTANDING,flush acknowledged before a write it covers was counted))
$(eval $(call model_fault,pipeline_counts,COPY_FOLLOWS_INCREMENTS,flush acknowledged before a covered write is durable))
$(eval $(call model_fault,pipeline_counts,ARRIVAL_BLOCKS_RELEASE,flush acknowledged before a write it covers was counted))
$(eval $(call model_fault,pipeline_counts,RELEASE_CHECKED_EVERY_CYCLE,a pending flush is released once D equals A))

model-faults: $(MODEL_FAULT_RESULTS)
