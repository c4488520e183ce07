# Murphi models of the slot protocol and the lookup pipeline

FORMAL_BUILD := $(BUILD)/formal
FORMAL_RUN := FORMAL_BUILD=$(FORMAL_BUILD) sh formal/run_model.sh
SLOT_MODEL := formal/murphi/slot_protocol.m
PIPELINE_MODEL := formal/murphi/lookup_pipeline.m
PIPELINE_SHORT := RESULT_LATENCY=2 INSERT_DELAY=3

.PHONY: model model-bad

model:
	@rumur --version
	$(FORMAL_RUN) slot_protocol $(SLOT_MODEL) pass
	$(FORMAL_RUN) lookup_pipeline $(PIPELINE_MODEL) pass
	$(FORMAL_RUN) lookup_pipeline_slow_sweep $(PIPELINE_MODEL) pass SWEEP_INTERVAL=4
	$(FORMAL_RUN) lookup_pipeline_short $(PIPELINE_MODEL) pass $(PIPELINE_SHORT)
	@echo "model: all runs passed"

# Each run breaks one rule and must end in a counterexample.
model-bad:
	@rumur --version
	$(FORMAL_RUN) slot_snapshot_busy $(SLOT_MODEL) fail VARIANT=1
	$(FORMAL_RUN) slot_events_after_core_reset $(SLOT_MODEL) fail VARIANT=2
	$(FORMAL_RUN) slot_sent_count_kept $(SLOT_MODEL) fail VARIANT=3
	$(FORMAL_RUN) slot_cut_claim_left $(SLOT_MODEL) fail VARIANT=4
	$(FORMAL_RUN) slot_release_before_output $(SLOT_MODEL) fail VARIANT=5
	$(FORMAL_RUN) pipeline_squashed_insert $(PIPELINE_MODEL) fail VARIANT=1
	$(FORMAL_RUN) pipeline_erase_after_insert $(PIPELINE_MODEL) fail VARIANT=2 $(PIPELINE_SHORT)
	$(FORMAL_RUN) pipeline_younger_kept $(PIPELINE_MODEL) fail VARIANT=3
	$(FORMAL_RUN) pipeline_erase_on_lookup $(PIPELINE_MODEL) fail VARIANT=4
	$(FORMAL_RUN) pipeline_tag_reuse $(PIPELINE_MODEL) fail VARIANT=5
	$(FORMAL_RUN) pipeline_forward_same_page $(PIPELINE_MODEL) fail VARIANT=6
	$(FORMAL_RUN) pipeline_sweep_read_on_write $(PIPELINE_MODEL) fail VARIANT=7
	$(FORMAL_RUN) pipeline_waiting_tag_live $(PIPELINE_MODEL) fail VARIANT=8
	$(FORMAL_RUN) pipeline_wait_before_last_insert $(PIPELINE_MODEL) fail VARIANT=9
	$(FORMAL_RUN) pipeline_insert_before_decision $(PIPELINE_MODEL) fail INSERT_DELAY=2
	@echo "model-bad: every broken variant gave a counterexample"
