# Murphi protocol models (outside CI)

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/murphi
MODEL_RUN := sh $(MODEL_DIR)/run_model.sh

# name | source | expected verdict | constant changes
MODEL_CASES := \
  "messages|messages.m|pass" \
  "replay|replay.m|pass" \
  "bank_pipeline|bank_pipeline.m|pass" \
  "bank_pipeline_current|bank_pipeline.m|pass|s/CURRENT_OPS: false/CURRENT_OPS: true/" \
  "bank_pipeline_warm_one_victim_entry|bank_pipeline.m|pass|s/LINE_COUNT: 3;/LINE_COUNT: 4;/|s/START_HELD: false/START_HELD: true/|s/ARRIVAL_LIMIT: 3;/ARRIVAL_LIMIT: 2;/|s/VICTIM_DEPTH: 2;/VICTIM_DEPTH: 1;/" \
  "messages_no_ordering_rule|messages.m|no violation logged on clean host traffic|s/ORDERING_RULE: true/ORDERING_RULE: false/" \
  "messages_read_lowers_ownership|messages.m|tracked host state covers what the host holds|s/READ_KEEPS_OWNERSHIP: true/READ_KEEPS_OWNERSHIP: false/" \
  "messages_no_dirty_bit|messages.m|uncached host read returned an old version|s/DIRTY_BIT: true/DIRTY_BIT: false/" \
  "messages_current_from_dev|messages.m|current read returned an old version|s/CURRENT_READ_FROM_TAG: true/CURRENT_READ_FROM_TAG: false/" \
  "messages_current_no_write_back|messages.m|no violation logged on clean host traffic|s/CURRENT_WRITE_BACK: true/CURRENT_WRITE_BACK: false/" \
  "replay_duplicate_starts_episode|replay.m|each loss or refusal causes at most one needless replay|s/DUPLICATE_STARTS_EPISODE: false/DUPLICATE_STARTS_EPISODE: true/" \
  "replay_idle_keeps_episode|replay.m|a resent request never restarts a replay under way|s/IDLE_ENDS_EPISODE: true/IDLE_ENDS_EPISODE: false/" \
  "replay_short_resend|replay.m|a resent request never restarts a replay under way|s/RESEND_INTERVAL: 8;/RESEND_INTERVAL: 3;/" \
  "replay_request_ignored_while_dropping|replay.m|every flit is delivered and acknowledged|s/ACT_WHILE_DROPPING: true/ACT_WHILE_DROPPING: false/" \
  "replay_no_refusal|replay.m|answer queue overflow|s/REFUSE_RULE: true/REFUSE_RULE: false/" \
  "replay_full_window|replay.m|every flit is delivered and acknowledged|s/  WINDOW: SEQUENCE_COUNT - 1;/  WINDOW: SEQUENCE_COUNT;/|s/LOSS_LIMIT: 2;/LOSS_LIMIT: 3;/|s/AGENT_TRAFFIC: 1;/AGENT_TRAFFIC: 0;/" \
  "bank_pipeline_no_far_forward|bank_pipeline.m|pass saw a word other than the one earlier passes left|s/FORWARD_FAR: true/FORWARD_FAR: false/" \
  "bank_pipeline_no_ordering_rule|bank_pipeline.m|snoop overtook a grant of the same line|s/ORDERING_RULE: true/ORDERING_RULE: false/" \
  "bank_pipeline_thread_before_snoop|bank_pipeline.m|snoop waited behind another operation|s/SNOOP_PRIORITY: true/SNOOP_PRIORITY: false/" \
  "bank_pipeline_miss_takes_effect|bank_pipeline.m|open request is held by its pinned set|s/MISS_RETRIES: true/MISS_RETRIES: false/" \
  "bank_pipeline_tag_at_miss|bank_pipeline.m|modified line is held by its set|s/TAG_AT_VICTIM: true/TAG_AT_VICTIM: false/" \
  "bank_pipeline_fill_at_miss|bank_pipeline.m|owed data is not the version of the snoop|s/FILL_AT_VICTIM: true/FILL_AT_VICTIM: false/" \
  "bank_pipeline_victim_on_pinned|bank_pipeline.m|victim pass on a pinned set|s/PIN_BLOCKS_VICTIM: true/PIN_BLOCKS_VICTIM: false/" \
  "bank_pipeline_requests_only_waiting_rule|bank_pipeline.m|pass|s/WAITING_TURNS_BACK_ALL: true/WAITING_TURNS_BACK_ALL: false/" \
  "bank_pipeline_held_write_on_waiting_set|bank_pipeline.m|victim pass on a pinned set|s/HELD_WRITE_PASSES_WAITING: false/HELD_WRITE_PASSES_WAITING: true/" \
  "bank_pipeline_request_on_waiting_set|bank_pipeline.m|victim pass on a pinned set|s/WAITING_TURNS_BACK_ALL: true/WAITING_TURNS_BACK_ALL: false/|s/WAITING_BLOCKS_REQUEST: true/WAITING_BLOCKS_REQUEST: false/" \
  "bank_pipeline_no_victim_reservation|bank_pipeline.m|victim queue overflow|s/LINE_COUNT: 3;/LINE_COUNT: 4;/|s/START_HELD: false/START_HELD: true/|s/ARRIVAL_LIMIT: 3;/ARRIVAL_LIMIT: 2;/|s/VICTIM_DEPTH: 2;/VICTIM_DEPTH: 1;/|s/RESERVE_VICTIMS: true/RESERVE_VICTIMS: false/" \
  "bank_pipeline_current_from_dev|bank_pipeline.m|memory read returned another version|s/CURRENT_OPS: false/CURRENT_OPS: true/|s/CURRENT_FROM_TAG: true/CURRENT_FROM_TAG: false/" \
  "bank_pipeline_current_device_hit|bank_pipeline.m|read returned another version than its pass saw|s/CURRENT_OPS: false/CURRENT_OPS: true/|s/DEVICE_BIAS_HIT: false/DEVICE_BIAS_HIT: true/" \
  "bank_pipeline_current_owed_early|bank_pipeline.m|owed data is not the version of the snoop|s/CURRENT_OPS: false/CURRENT_OPS: true/|s/CURRENT_OWED_IN_ORDER: true/CURRENT_OWED_IN_ORDER: false/" \
  "bank_pipeline_current_no_host_wait|bank_pipeline.m|two owed reads of one set with no write between|s/CURRENT_OPS: false/CURRENT_OPS: true/|s/HOST_WAITS_FOR_DATA: true/HOST_WAITS_FOR_DATA: false/"

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: FAIL (rumur not installed)"; exit 1; }
	@failed=0; \
	for entry in $(MODEL_CASES); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; \
	  source=$${rest%%|*}; rest=$${rest#*|}; \
	  expect=$${rest%%|*}; change=$${rest#"$$expect"}; change=$${change#|}; \
	  set -- ; \
	  while [ -n "$$change" ]; do \
	    set -- "$$@" "$${change%%|*}"; \
	    case "$$change" in *"|"*) change=$${change#*|} ;; *) change= ;; esac; \
	  done; \
	  $(MODEL_RUN) "$$name" $(MODEL_DIR)/$$source $(MODEL_BUILD) "$$expect" "$$@" || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "model: $$failed of the runs failed"; exit 1; fi; \
	echo "model: every model passed and every planted fault was caught"
