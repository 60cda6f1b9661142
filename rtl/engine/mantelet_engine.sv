// Coherence engine

module mantelet_engine
  import mantelet_pkg::*;
  import engine_pkg::*;
(
  input  logic                        eng_clk,
  input  logic                        eng_reset,
  input  logic                        engine_sweep,
  output logic                        sweeping,
  output logic                        cache_sweep_request,
  input  logic                        cache_flushing,

  input  logic                        flit_valid,
  output logic                        flit_ready,
  input  rx_flit_t                    flit,

  output logic                        answer_valid,
  input  logic                        answer_ready,
  output answer_t                     answer,

  output logic                        message_valid,
  input  logic                        message_ready,
  output message_t                    message,

  output logic                        rsp_credit_free,
  output logic                        req_credit_free,
  input  logic                        write_credit_free,
  input  logic                        dev_req_credit,

  output logic                        log_valid,
  input  logic                        log_ready,
  output log_entry_t                  log_entry,
  output logic [8:1][4:0]             log_dropped,
  output logic [4:0]                  log_dropped_total,

  input  logic                        snp_cur_enable,
  output logic [31:0]                 current_switch,
  output logic [31:0]                 current_forwards,
  input  logic [31:0]                 inbound_time,
  input  logic                        memory_open,

  // threads
  input  logic [BANKS-1:0]            thread_valid,
  output logic [BANKS-1:0]            thread_ready,
  input  thread_op_t [BANKS-1:0]      thread_op,
  output logic [BANKS-1:0]            result_valid,
  output thread_result_t [BANKS-1:0]  thread_result,
  output logic                        request_sent_valid,
  output logic [7:0]                  request_sent_tag,
  output logic [15:0]                 request_sent_time,
  output logic [15:0]                 deadline_time,

  // device cache
  output logic [BANKS-1:0]            cache_valid,
  output cache_action_t [BANKS-1:0]   cache_action,
  input  logic [BANKS-1:0]            cache_free,
  input  logic [BANKS-1:0]            check_valid,
  output logic [BANKS-1:0]            check_ready,
  input  write_check_t [BANKS-1:0]    check,
  output logic                        chunk_in_valid,
  output logic [2:0]                  chunk_in_index,
  output logic [15:0]                 chunk_in_line,
  output logic [95:0]                 chunk_in
);

  engine_core core (
    .clock               (eng_clk),
    .reset               (eng_reset),
    .engine_sweep        (engine_sweep),
    .sweeping            (sweeping),
    .cache_sweep_request (cache_sweep_request),
    .cache_flushing      (cache_flushing),
    .flit_valid          (flit_valid),
    .flit_ready          (flit_ready),
    .flit                (flit),
    .answer_valid        (answer_valid),
    .answer_ready        (answer_ready),
    .answer              (answer),
    .message_valid       (message_valid),
    .message_ready       (message_ready),
    .message             (message),
    .rsp_credit_free     (rsp_credit_free),
    .req_credit_free     (req_credit_free),
    .write_credit_free   (write_credit_free),
    .dev_req_credit      (dev_req_credit),
    .log_valid           (log_valid),
    .log_ready           (log_ready),
    .log_entry           (log_entry),
    .log_dropped         (log_dropped),
    .log_dropped_total   (log_dropped_total),
    .snp_cur_enable      (snp_cur_enable),
    .current_switch      (current_switch),
    .current_forwards    (current_forwards),
    .inbound_time        (inbound_time),
    .memory_open         (memory_open),
    .thread_valid        (thread_valid),
    .thread_ready        (thread_ready),
    .thread_op           (thread_op),
    .cache_free          (cache_free),
    .check_valid         (check_valid),
    .check_ready         (check_ready),
    .check               (check),
    .cache_valid         (cache_valid),
    .cache_action        (cache_action),
    .result_valid        (result_valid),
    .thread_result       (thread_result),
    .request_sent_valid  (request_sent_valid),
    .request_sent_tag    (request_sent_tag),
    .request_sent_time   (request_sent_time),
    .deadline_time       (deadline_time),
    .chunk_in_valid      (chunk_in_valid),
    .chunk_in_index      (chunk_in_index),
    .chunk_in_line       (chunk_in_line),
    .chunk_in            (chunk_in)
  );

endmodule
