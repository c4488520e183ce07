# Murphi models of the slot protocol and the lookup pipeline

FORMAL_BUILD := $(BUILD)/formal
FORMAL_RUN := FORMAL_BUILD=$(FORMAL_BUILD) sh formal/run_model.sh
SLOT_MODEL := formal/murphi/slot_protocol.m
PIPELINE_MODEL := formal/murphi/lookup_pipeline.m
PIPELINE_SHORT := RESULT_LATENCY=1 DECISION_LATENCY=2 KEEP_LATENCY=3 INSERT_DELAY=6 FORWARD_WINDOW=6 START_WAIT=4

.PHONY: model model-bad

model:
	@rumur --version
	$(FORMAL_RUN) slot_protocol $(SLOT_MODEL) pass
	$(FORMAL_RUN) lookup_pipeline $(PIPELINE_MODEL) pass
	$(FORMAL_RUN) lookup_pipeline_long_epoch $(PIPELINE_MODEL) pass SKIP_SHIFT=2
	$(FORMAL_RUN) lookup_pipeline_no_hand_back $(PIPELINE_MODEL) pass HAND_BACK=0
	$(FORMAL_RUN) lookup_pipeline_slow_sweep $(PIPELINE_MODEL) pass SWEEP_INTERVAL=8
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
	$(FORMAL_RUN) pipeline_erase_on_request $(PIPELINE_MODEL) fail VARIANT=4
	$(FORMAL_RUN) pipeline_start_before_ready $(PIPELINE_MODEL) fail VARIANT=5 SWEEP_INTERVAL=8
	$(FORMAL_RUN) pipeline_sweep_read_on_write $(PIPELINE_MODEL) fail VARIANT=7
	$(FORMAL_RUN) pipeline_waiting_tag_live $(PIPELINE_MODEL) fail VARIANT=8 SWEEP_INTERVAL=8
	$(FORMAL_RUN) pipeline_skip_drops_booking $(PIPELINE_MODEL) fail VARIANT=11
	$(FORMAL_RUN) pipeline_flush_drops_booking $(PIPELINE_MODEL) fail VARIANT=12
	$(FORMAL_RUN) pipeline_hand_back_kept $(PIPELINE_MODEL) fail VARIANT=13
	$(FORMAL_RUN) pipeline_shared_round_robin $(PIPELINE_MODEL) fail VARIANT=14
	$(FORMAL_RUN) pipeline_pair_both_written $(PIPELINE_MODEL) fail VARIANT=15
	$(FORMAL_RUN) pipeline_discarded_result $(PIPELINE_MODEL) fail VARIANT=16
	$(FORMAL_RUN) pipeline_discarded_booking_written $(PIPELINE_MODEL) fail VARIANT=17
	$(FORMAL_RUN) pipeline_second_misses_head $(PIPELINE_MODEL) fail VARIANT=18
	$(FORMAL_RUN) pipeline_sweep_ignores_second $(PIPELINE_MODEL) fail VARIANT=19
	$(FORMAL_RUN) pipeline_forward_window_short $(PIPELINE_MODEL) fail FORWARD_WINDOW=11
	$(FORMAL_RUN) pipeline_queue_below_loop $(PIPELINE_MODEL) fail QUEUE_DEPTH=4 CREDITS=4 SKIP_SHIFT=2
	$(FORMAL_RUN) pipeline_keep_after_booking $(PIPELINE_MODEL) fail INSERT_DELAY=10 FORWARD_WINDOW=10
	$(FORMAL_RUN) pipeline_odd_booking_distance $(PIPELINE_MODEL) fail INSERT_DELAY=11 FORWARD_WINDOW=11 KEEP_LATENCY=2
	@echo "model-bad: every broken variant gave a counterexample"
