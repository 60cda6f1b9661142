`verilator_config
// Signals the bench watches inside the top level
public_flat_rd -module "mantelet_top" -var "usb_clk"
public_flat_rd -module "mantelet_top" -var "eng_clk"
public_flat_rd -module "mantelet_top" -var "usb_reset"
public_flat_rd -module "mantelet_top" -var "engine_reset"
public_flat_rd -module "mantelet_top" -var "card_reset"
public_flat_rd -module "mantelet_top" -var "card_reset_eng"
public_flat_rd -module "mantelet_top" -var "sdram_reset"
public_flat_rd -module "mantelet_top" -var "flit_valid"
public_flat_rd -module "mantelet_top" -var "flit_ready"
public_flat_rd -module "mantelet_top" -var "answer_valid"
public_flat_rd -module "mantelet_top" -var "answer_ready"
public_flat_rd -module "mantelet_top" -var "log_valid"
public_flat_rd -module "mantelet_top" -var "log_ready"
public_flat_rd -module "mantelet_top" -var "log_entry"
public_flat_rd -module "sdram_model" -var "failed"
public_flat_rd -module "sdram_model" -var "refreshes"
public_flat_rd -module "mantelet_top" -var "flit"
public_flat_rd -module "mantelet_top" -var "request_sent_valid"
public_flat_rd -module "mantelet_top" -var "request_sent_tag"
public_flat_rd -module "mantelet_top" -var "request_sent_time"
public_flat_rd -module "mantelet_top" -var "inbound_time"
public_flat_rd -module "deadline_base" -var "stop"
public_flat_rd -module "state_bank" -var "m_valid"
public_flat_rd -module "state_bank" -var "m_pass"
public_flat_rd -module "link_transmit" -var "tx_clk"
public_flat_rd -module "link_transmit" -var "new_sent"
public_flat_rd -module "link_transmit" -var "next_sequence"
public_flat_rd -module "link_transmit" -var "acknowledged"
public_flat_rd -module "link_transmit" -var "window_full"
public_flat_rd -module "link_transmit" -var "decided"
public_flat_rd -module "link_transmit" -var "boundary"
// Queue state behind the engine's flit port, for the line-rate test's port watch
public_flat_rd -module "engine_decoder" -var "snoop_room"
public_flat_rd -module "engine_decoder" -var "response_room"
public_flat_rd -module "engine_decoder" -var "log_held"
public_flat_rd -module "engine_decoder" -var "queues_have_room"
public_flat_rd -module "engine_decoder" -var "decode"
public_flat_rd -module "engine_decoder" -var "conflict"
public_flat_rd -module "engine_decoder" -var "sweep_phase"
public_flat_rd -module "engine_fifo" -var "write_pointer"
public_flat_rd -module "engine_fifo" -var "read_pointer"
public_flat_rd -module "engine_fifo" -var "read_valid"
public_flat_rd -module "state_bank" -var "snoop_head_valid"
public_flat_rd -module "state_bank" -var "snoop_second_valid"
public_flat_rd -module "state_bank" -var "response_read"
public_flat_rd -module "state_bank" -var "response_write"
public_flat_rd -module "state_bank" -var "host_head"
public_flat_rd -module "state_bank" -var "host_fifo_valid"
public_flat_rd -module "state_bank" -var "host_head_ready"
public_flat_rd -module "state_bank" -var "cache_free"
public_flat_rd -module "state_bank" -var "check_valid"
public_flat_rd -module "state_bank" -var "check"
public_flat_rd -module "state_bank" -var "answer_credit"
public_flat_rd -module "state_bank" -var "log_credit"
public_flat_rd -module "cache_bank_queue" -var "others"
public_flat_rd -module "cache_bank_queue" -var "reserved"
public_flat_rd -module "cache_fifo" -var "count"
// Composer choices and the answers that reach it, for the answer turn count
public_flat_rd -module "link_transmit" -var "answer_reset"
public_flat_rd -module "link_transmit" -var "answer_fifo_valid"
public_flat_rd -module "link_transmit" -var "answer_fifo_ready"
public_flat_rd -module "link_transmit" -var "answer_fifo_data"
public_flat_rd -module "link_transmit" -var "answer_pop"
public_flat_rd -module "link_transmit" -var "answer_one"
public_flat_rd -module "link_transmit" -var "answer_two"
public_flat_rd -module "link_transmit" -var "chunk_one"
public_flat_rd -module "link_transmit" -var "ready_one"
public_flat_rd -module "link_transmit" -var "turn_armed"
public_flat_rd -module "link_transmit" -var "turn_data_last"
public_flat_rd -module "link_transmit" -var "messages_data_last"
public_flat_rd -module "link_transmit" -var "decided_rule"
public_flat_rd -module "link_transmit" -var "decided_data"
public_flat_rd -module "link_transmit" -var "decided_slot0"
public_flat_rd -module "link_transmit" -var "decided_slot1"
// Host reads entering and leaving the cache queues, for the bench's own count
public_flat_rd -module "mantelet_board" -var "host_read_queued"
public_flat_rd -module "mantelet_board" -var "host_read_left"
