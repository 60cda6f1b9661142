// Composer backlog watch
`timescale 1ps / 1ps

module composer_watch #(
  parameter int PRINT_FLITS = 8,
  parameter int AFTER_FLITS = 64
) (
  input logic       clock,
  input logic       composer_reset,
  input logic       boundary,
  input logic [2:0] decided,
  input logic [2:0] rule,
  input logic [1:0] answers,
  input logic       data,
  input logic [1:0] completions,
  input logic [1:0] requests,
  input logic [1:0] heads,
  input logic       staged,
  input logic       others_waiting
);

  localparam logic [2:0] SEND_NEW = 3'd5;
  localparam logic [2:0] RULE_TURN = 3'd1;

  // Follow the backlog as the composer rules define it: it starts when three answers wait at
  // the heads and lasts while two wait
  bit     backlog, reset_before, backlog_at_choice, others_at_choice;
  bit     in_episode;
  real    episode_start, episode_end;
  int     flits, answers_sent, turns, chunks, messages, waiting_flits, short_flits, run;
  int     after_left, after_flits, after_chunks, after_messages;
  int     episodes, episode_flits_longest, total_flits, total_short, total_turns, total_chunks, total_messages;

  task automatic print_episode();
    $display("    composer: backlog %.1f to %.1f ns: %0d flits (%0d with a chunk or message waiting), %0d answers, %0d turns, %0d chunks, %0d messages, %0d short of two answers; next %0d flits: %0d chunks, %0d messages",
             episode_start / 1000.0, episode_end / 1000.0, flits, waiting_flits, answers_sent, turns, chunks, messages, short_flits,
             after_flits, after_chunks, after_messages);
  endtask

  always @(posedge clock) begin
    int waiting;
    waiting = int'(heads) + int'(staged);
    backlog = !reset_before && (waiting >= 3 || (backlog && waiting >= 2));
    reset_before = composer_reset;

    if (!boundary) begin
      backlog_at_choice = backlog;
      others_at_choice  = others_waiting;
    end else if (decided == SEND_NEW) begin
      // Count the flits after an episode, and print it once they are in
      if (after_left > 0 && !backlog_at_choice) begin
        after_flits++;
        after_chunks += int'(data);
        after_messages += int'(completions) + int'(requests);
        after_left--;
        if (after_left == 0 && flits >= PRINT_FLITS) print_episode();
      end

      if (backlog_at_choice) begin
        if (!in_episode) begin
          if (after_left > 0 && flits >= PRINT_FLITS) print_episode();
          in_episode = 1'b1;
          episode_start = $realtime;
          flits = 0;
          answers_sent = 0;
          turns = 0;
          chunks = 0;
          messages = 0;
          waiting_flits = 0;
          short_flits = 0;
          after_left = 0;
        end
        episode_end = $realtime;
        flits++;
        answers_sent += int'(answers);
        chunks += int'(data);
        messages += int'(completions) + int'(requests);
        waiting_flits += int'(others_at_choice);
        if (rule == RULE_TURN) turns++;
        if (answers != 2'd2 && run < 32) short_flits++;
        run = answers == 2'd2 && run < 32 ? run + 1 : 0;
      end else begin
        run = 0;
        if (in_episode) begin
          in_episode = 1'b0;
          episodes++;
          total_flits += flits;
          total_short += short_flits;
          total_turns += turns;
          total_chunks += chunks;
          total_messages += messages;
          if (flits > episode_flits_longest) episode_flits_longest = flits;
          after_left = AFTER_FLITS - 1;
          after_flits = 1;
          after_chunks = int'(data);
          after_messages = int'(completions) + int'(requests);
        end
      end
    end
  end

  final
    $display("    composer: %0d backlogs, %0d flits in them (longest %0d), %0d turns, %0d chunks and %0d messages in them, %0d flits short of two answers",
             episodes, total_flits, episode_flits_longest, total_turns, total_chunks, total_messages, total_short);

endmodule

bind link_transmit composer_watch watch (
  .clock(tx_clk), .composer_reset, .boundary, .decided, .rule(decided_rule), .answers(decided_answers),
  .data(decided_data), .completions(completion_pop), .requests(request_pop), .heads(answer_heads.count),
  .staged(answer_heads.staged), .others_waiting(chunk_one || ready_one));
