// Pattern and chunk helpers under test

module pattern_harness
  import engine_pkg::*;
  import cache_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,

  // package functions
  input  logic [31:0]           fn_header,
  input  logic [1:0]            fn_beat,
  output logic [127:0]          fn_pattern_beat,
  input  logic [11:0]           fn_version,
  input  logic [3:0]            fn_writer,
  input  logic [15:0]           fn_line,
  output logic [31:0]           fn_pattern_header,
  input  logic [31:0]           fn_word,
  output logic [127:0]          fn_pattern_follow,
  input  logic [511:0]          fn_line_bits,
  input  logic [2:0]            fn_chunk_index,
  output logic [95:0]           fn_chunk,
  input  logic [95:0]           fn_body,
  output logic [511:0]          fn_line_from_chunk,

  // line_checker
  input  logic                  lc_beat_valid,
  input  logic [1:0]            lc_beat,
  input  logic [127:0]          lc_data,
  input  logic [15:0]           lc_expected_line,
  input  logic [11:0]           lc_expected_version,
  input  logic                  lc_host_write,
  output logic                  lc_result_valid,
  output logic                  lc_corrupt,
  output logic                  lc_stale,
  output logic [31:0]           lc_header,

  // chunk_sender
  input  logic                  cs_line_valid,
  output logic                  cs_line_ready,
  input  logic [15:0]           cs_line_address,
  input  logic [1:0]            cs_beat,
  input  logic [127:0]          cs_data,
  output logic                  cs_chunk_valid,
  input  logic                  cs_chunk_ready,
  output logic [95:0]           cs_chunk,

  // write_buffer
  input  logic                  wb_chunk_in_valid,
  input  logic [2:0]            wb_chunk_in_index,
  input  logic [15:0]           wb_chunk_in_line,
  input  logic [95:0]           wb_chunk_in,
  output logic [7:0]            wb_check_valid,
  input  logic [7:0]            wb_check_ready,
  output logic [8*33-1:0]       wb_check,
  input  logic                  wb_find_valid,
  input  logic [15:0]           wb_find_line,
  input  logic                  wb_take_valid,
  input  logic [15:0]           wb_take_line,
  input  logic [1:0]            wb_take_beat,
  output logic [127:0]          wb_take_data,
  input  logic                  wb_release_valid,
  input  logic [15:0]           wb_release_line
);

  // Evaluate the functions
  assign fn_pattern_beat    = pattern_beat(fn_header, fn_beat);
  assign fn_pattern_header  = pattern_header(fn_version, fn_writer, fn_line);
  assign fn_pattern_follow  = pattern_follow(fn_word);
  assign fn_chunk           = chunk_from_line(fn_line_bits, fn_line, fn_chunk_index);
  assign fn_line_from_chunk = line_bits_from_chunk(fn_line_bits, fn_body);

  line_checker checker_unit (
    .clock            (clock),
    .reset            (reset),
    .beat_valid       (lc_beat_valid),
    .beat             (lc_beat),
    .data             (lc_data),
    .expected_line    (lc_expected_line),
    .expected_version (lc_expected_version),
    .host_write       (lc_host_write),
    .result_valid     (lc_result_valid),
    .corrupt          (lc_corrupt),
    .stale            (lc_stale),
    .header           (lc_header)
  );

  chunk_sender sender_unit (
    .clock        (clock),
    .reset        (reset),
    .line_valid   (cs_line_valid),
    .line_ready   (cs_line_ready),
    .line_address (cs_line_address),
    .beat         (cs_beat),
    .data         (cs_data),
    .chunk_valid  (cs_chunk_valid),
    .chunk_ready  (cs_chunk_ready),
    .chunk        (cs_chunk)
  );

  write_check_t [7:0] check;
  logic [2:0]         found_slot;

  write_buffer buffer_unit (
    .clock          (clock),
    .reset          (reset),
    .chunk_in_valid (wb_chunk_in_valid),
    .chunk_in_index (wb_chunk_in_index),
    .chunk_in_line  (wb_chunk_in_line),
    .chunk_in       (wb_chunk_in),
    .check_valid    (wb_check_valid),
    .check_ready    (wb_check_ready),
    .check          (check),
    .find_valid     (wb_find_valid),
    .find_line      (wb_find_line),
    .found_slot     (found_slot),
    .take_valid     (wb_take_valid),
    .take_slot      (found_slot),
    .take_line      (wb_take_line),
    .take_beat      (wb_take_beat),
    .take_data      (wb_take_data),
    .release_valid  (wb_release_valid),
    .release_line   (wb_release_line)
  );

  assign wb_check = check;

endmodule
