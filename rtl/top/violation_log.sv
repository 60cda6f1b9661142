// Violation log and class counters

module violation_log
  import mantelet_pkg::*;
(
  input  logic            eng_clk,
  input  logic            card_reset,

  input  logic            log_valid,
  output logic            log_ready,
  input  log_entry_t      log_entry,
  input  logic [8:1][4:0] dropped,
  input  logic [4:0]      dropped_total,

  input  logic            pop,
  output logic [31:0]     pop_word,
  input  logic            clear,
  output logic [8:0]      entry_count,
  output logic [31:0]     lost_count,
  output logic [31:0]     class_count [1:8]
);

  // Store each entry whole, so that the log takes one every cycle
  logic [95:0] memory [0:255];
  logic [7:0]  write_entry;
  logic        write_enable;
  logic [95:0] read_data;
  logic [7:0]  read_entry;
  logic [1:0]  read_index;
  logic [31:0] read_word;

  always_ff @(posedge eng_clk) begin
    if (write_enable)
      memory[write_entry] <= log_entry;
    read_data <= memory[read_entry];
  end

  // Give word 0 first. The word is registered so that a register read starts at a flip-flop
  // rather than at the RAM's 4.1 ns clock-to-output, and it settles two cycles after a pop.
  always_ff @(posedge eng_clk)
    case (read_index)
      2'd0:    read_word <= read_data[95:64];
      2'd1:    read_word <= read_data[63:32];
      default: read_word <= read_data[31:0];
    endcase

  // Take an entry every cycle, or count it as lost when the log is full. An entry is counted in
  // LOG_COUNT two cycles after its write, once the word register can hold it. A clear empties the
  // log of every entry that has arrived, the one arriving with it too.
  logic       accept;
  logic       stored;
  logic       stored_late;
  logic [8:0] held;
  logic       leaving;
  logic       full;

  // Mark the log full from bit 8 of the entries held, counted from their write, because the log
  // never holds more than 256. This keeps the adders of the count off the write enable.
  assign log_ready    = !card_reset;
  assign accept       = log_valid && log_ready;
  assign leaving      = pop && entry_count != 0 && read_index == 2'd2;
  assign full         = !clear && held[8];
  assign write_enable = accept && !full;

  always_ff @(posedge eng_clk) begin
    if (card_reset) begin
      stored      <= 1'b0;
      stored_late <= 1'b0;
      held        <= '0;
      write_entry <= '0;
      entry_count <= '0;
      lost_count  <= '0;
      read_entry  <= '0;
      read_index  <= '0;
    end else begin
      stored      <= write_enable && !clear;
      stored_late <= stored && !clear;
      held        <= clear ? 9'd0 : held + {8'd0, write_enable} - {8'd0, leaving};
      write_entry <= write_entry + {7'd0, write_enable};

      // Count the entries that their sources did not keep, and those that found the log full
      lost_count <= lost_count + {27'd0, dropped_total} + {31'd0, accept && full};

      // Pop one word, the entry leaving with its third
      if (clear) begin
        read_entry <= write_entry + {7'd0, write_enable};
        read_index <= '0;
      end else if (pop && entry_count != 0) begin
        if (read_index == 2'd2) begin
          read_index <= '0;
          read_entry <= read_entry + 8'd1;
        end else
          read_index <= read_index + 2'd1;
      end

      // Track the entries waiting
      if (clear)
        entry_count <= '0;
      else
        entry_count <= entry_count + {8'd0, stored_late} - {8'd0, leaving};
    end
  end

  // Read zero from an empty log
  assign pop_word = entry_count != 0 ? read_word : 32'd0;

`ifndef SYNTHESIS
  // Stop when a pop finds the word register unsettled. The access handshake puts many more than
  // two cycles between the reads that it serves, and a clear leaves the log empty for longer.
  logic [1:0] popped;

  always_ff @(posedge eng_clk) begin
    if (card_reset)
      popped <= '0;
    else
      popped <= {popped[0], pop && entry_count != 0};
    if (!card_reset && pop && entry_count != 0 && popped != 0)
      $fatal(1, "%m: pop within two cycles of the last");
  end
`endif

  // Count every violation by class, kept or not
  always_ff @(posedge eng_clk) begin
    for (int c = 1; c <= 8; c++) begin
      if (card_reset)
        class_count[c] <= '0;
      else
        class_count[c] <= class_count[c] + {27'd0, dropped[c]} +
                          {31'd0, accept && log_entry.class_code == c[3:0]};
    end
  end

endmodule
