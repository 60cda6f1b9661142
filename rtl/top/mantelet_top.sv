// Mantelet top level

module mantelet_top
  import mantelet_pkg::*;
(
  // link pins
  input  logic [15:0] rx_lane,
  input  logic        rx_fclk,
  output logic [15:0] tx_lane,
  output logic        tx_fclk,

  // SDRAM pins
  output logic [11:0] sd_a,
  output logic [1:0]  sd_ba,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic        sd_cke,
  inout  wire  [31:0] sd0_dq,
  inout  wire  [31:0] sd1_dq,
  output logic        sd0_dqm,
  output logic        sd1_dqm,
  output logic        sd0_cs_n,
  output logic        sd1_cs_n,
  output logic        sd0_clk,
  output logic        sd1_clk,

  // USB bridge pins
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  input  logic        usb_clkout
);

  // PLL A: 60 MHz reference, VCO 720 MHz
  logic usb_clk;
  logic eng_clk;
  logic sdram_clk;
  logic sdram_clk_shift;
  logic pll_a_lock;
  logic pll_reset;

  (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "60", FREQUENCY_PIN_CLKOP = "60",
     FREQUENCY_PIN_CLKOS = "90", FREQUENCY_PIN_CLKOS2 = "120", FREQUENCY_PIN_CLKOS3 = "120",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(12),
    .CLKOP_CPHASE(11),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(7),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(5),
    .CLKOS2_FPHASE(0),
    // Delay the SDRAM pin clock by two and a half VCO cycles (3.472 ns), which moves the read
    // window early enough that the trained input delay can centre it at the slow corner
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(6),
    .CLKOS3_CPHASE(7),
    .CLKOS3_FPHASE(4)
  ) pll_a (
    .CLKI(usb_clkout),
    .CLKFB(usb_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(pll_reset),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(usb_clk),
    .CLKOS(eng_clk),
    .CLKOS2(sdram_clk),
    .CLKOS3(sdram_clk_shift),
    .LOCK(pll_a_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // PLL B: 60 MHz reference, VCO 600 MHz
  logic tx_pll_clk;
  logic pll_b_lock;

  (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "60", FREQUENCY_PIN_CLKOP = "300",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("DISABLED"),
    .CLKOS_DIV(1),
    .CLKOS_CPHASE(0),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS2_DIV(1),
    .CLKOS2_CPHASE(0),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED"),
    .CLKOS3_DIV(1),
    .CLKOS3_CPHASE(0),
    .CLKOS3_FPHASE(0)
  ) pll_b (
    .CLKI(usb_clkout),
    .CLKFB(tx_pll_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(pll_reset),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(pll_b_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // Internal oscillator, 310 MHz divided by 8
  logic osc_clk;

  OSCG #(.DIV(8)) oscillator (.OSC(osc_clk));

  // Reference monitor and card reset
  logic card_reset;
  logic reference_lost;
  logic lock_lost;
  logic card_request;
  logic clear_request;
  logic [1:0] clear_mask;
  logic clear_acknowledge;

  reference_monitor monitor (
    .osc_clk(osc_clk),
    .reference_clk(usb_clkout),
    .pll_lock({pll_b_lock, pll_a_lock}),
    .card_request(card_request),
    .clear_request(clear_request),
    .clear_mask(clear_mask),
    .clear_acknowledge(clear_acknowledge),
    .pll_reset(pll_reset),
    .card_reset(card_reset),
    .reference_lost(reference_lost),
    .lock_lost(lock_lost)
  );

  // Bring the card reset into each domain, asserted from configuration and at once whenever it
  // rises, released through two flip-flops of the domain
  logic card_reset_usb;
  logic card_reset_eng_root;
  logic card_reset_sdram;

  reset_synchronizer card_to_usb (.clock(usb_clk), .in(card_reset), .out(card_reset_usb));
  reset_synchronizer card_to_eng (.clock(eng_clk), .in(card_reset), .out(card_reset_eng_root));
  reset_synchronizer card_to_sdram (.clock(sdram_clk), .in(card_reset), .out(card_reset_sdram));

  // Copy the eng_clk card reset for each large unit
  //
  // Every unit on eng_clk leaves the card reset two stages after the synchronizer: one copy per
  // unit here, then a copy beside its logic. The engine and the thread array make their second
  // copies inside, and the others take theirs here. Each copy keeps its own register, because
  // synthesis would otherwise merge registers that share one input back into a single net.
  // Each copy is set at once by the stage before it, so the card reset reaches every unit while
  // eng_clk is stopped.
  localparam int ENG_ENGINE    = 0;
  localparam int ENG_THREADS   = 1;
  localparam int ENG_CACHE     = 2;
  localparam int ENG_LINK      = 3;
  localparam int ENG_CLOCKING  = 4;
  localparam int ENG_MEMORY    = 5;
  localparam int ENG_TRACE     = 6;
  localparam int ENG_LOG       = 7;
  localparam int ENG_REGISTERS = 8;
  localparam int ENG_UNITS     = 9;

  logic [ENG_UNITS-1:0]         eng_unit_reset;
  logic [ENG_UNITS-1:ENG_CACHE] eng_near_reset;

  for (genvar u = 0; u < ENG_UNITS; u++) begin : eng_unit_copy
    /* verilator lint_off PROCASSINIT */
    logic copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge eng_clk or posedge card_reset_eng_root)
      if (card_reset_eng_root) copy <= 1'b1;
      else copy <= 1'b0;

    assign eng_unit_reset[u] = copy;
  end

  for (genvar u = ENG_CACHE; u < ENG_UNITS; u++) begin : eng_near_copy
    /* verilator lint_off PROCASSINIT */
    logic copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge eng_clk or posedge eng_unit_reset[u])
      if (eng_unit_reset[u]) copy <= 1'b1;
      else copy <= 1'b0;

    assign eng_near_reset[u] = copy;
  end

  // Name the register copy as the card reset that the testbench watches on eng_clk
  logic card_reset_eng;

  assign card_reset_eng = eng_near_reset[ENG_REGISTERS];

  // USB reset, held for 15 cycles from the edge after its answer has left. The request is the
  // first of them, and it resets the FIFO interface at once, so no strobe can fall before the hold.
  logic       usb_request;
  logic [3:0] usb_hold = '0;
  logic       usb_reset;

  always_ff @(posedge usb_clk) begin
    if (card_reset_usb)
      usb_hold <= '0;
    else if (usb_request)
      usb_hold <= 4'd14;
    else if (usb_hold != 0)
      usb_hold <= usb_hold - 4'd1;
  end

  assign usb_reset = card_reset_usb || usb_request || usb_hold != 0;

  // Carry the register reset requests to their domains
  logic link_request;
  logic engine_request;
  logic sdram_request;
  logic link_reset_request;
  logic engine_start;
  logic sdram_start;

  cdc_pulse_sync link_crossing (
    .source_clock(usb_clk), .source_pulse(link_request),
    .destination_clock(eng_clk), .destination_reset(card_reset_eng), .destination_pulse(link_reset_request));

  cdc_pulse_sync engine_crossing (
    .source_clock(usb_clk), .source_pulse(engine_request),
    .destination_clock(eng_clk), .destination_reset(card_reset_eng), .destination_pulse(engine_start));

  cdc_pulse_sync sdram_crossing (
    .source_clock(usb_clk), .source_pulse(sdram_request),
    .destination_clock(sdram_clk), .destination_reset(card_reset_sdram), .destination_pulse(sdram_start));

  // Device memory
  logic              sdram_initialising;
  logic              memory_open;
  logic [1:0]        training_failed;
  logic [1:0][6:0]   delay_tap;
  logic [1:0]        memory_request_valid;
  logic [1:0]        memory_request_ready;
  logic [1:0]        memory_request_write;
  logic [1:0][15:0]  memory_request_line;
  logic [1:0]        memory_write_valid;
  logic [1:0]        memory_write_ready;
  logic [1:0][127:0] memory_write_data;
  logic [1:0]        memory_read_valid;
  logic [1:0]        memory_read_ready;
  logic [1:0][15:0]  memory_read_line;
  logic [1:0][127:0] memory_read_data;

  sdram_memory memory (
    .sdram_clk(sdram_clk),
    .sdram_clk_shift(sdram_clk_shift),
    .sdram_card_reset(card_reset_sdram),
    .sdram_reset_request(sdram_start),
    .sdram_initialising(sdram_initialising),
    .training_failed(training_failed),
    .delay_tap(delay_tap),
    .eng_clk(eng_clk),
    .eng_card_reset(eng_near_reset[ENG_MEMORY]),
    .memory_open(memory_open),
    .request_valid(memory_request_valid),
    .request_ready(memory_request_ready),
    .request_write(memory_request_write),
    .request_line(memory_request_line),
    .write_valid(memory_write_valid),
    .write_ready(memory_write_ready),
    .write_data(memory_write_data),
    .read_valid(memory_read_valid),
    .read_ready(memory_read_ready),
    .read_line(memory_read_line),
    .read_data(memory_read_data),
    .sd_a(sd_a),
    .sd_ba(sd_ba),
    .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n),
    .sd_cke(sd_cke),
    .sd0_dq(sd0_dq),
    .sd1_dq(sd1_dq),
    .sd0_dqm(sd0_dqm),
    .sd1_dqm(sd1_dqm),
    .sd0_cs_n(sd0_cs_n),
    .sd1_cs_n(sd1_cs_n),
    .sd0_clk(sd0_clk),
    .sd1_clk(sd1_clk)
  );

  // Name the closed memory as the SDRAM reset that the testbench watches
  logic sdram_reset;

  assign sdram_reset = sdram_initialising;

  // Link clocks
  logic rx_eclk;
  logic rx_clk;
  logic rx_gear_reset;
  logic tx_eclk;
  logic tx_clk;
  logic tx_gear_reset;
  logic rx_restart;
  logic tx_restart;

  link_clocking link_clocks (
    .rx_fclk_pad_clk(rx_fclk),
    .tx_pll_clk(tx_pll_clk),
    .eng_clk(eng_clk),
    .eng_reset(eng_near_reset[ENG_CLOCKING]),
    .rx_restart(rx_restart),
    .tx_restart(tx_restart),
    .rx_eclk(rx_eclk),
    .rx_clk(rx_clk),
    .rx_gear_reset(rx_gear_reset),
    .tx_eclk(tx_eclk),
    .tx_clk(tx_clk),
    .tx_gear_reset(tx_gear_reset)
  );

  // Streams between the link and the engine
  logic       flit_valid;
  logic       flit_ready;
  rx_flit_t   flit;
  logic       answer_valid;
  logic       answer_ready;
  answer_t    answer;
  logic       message_valid;
  logic       message_ready;
  message_t   message;
  logic       rsp_credit_free;
  logic       req_credit_free;
  logic       dev_req_credit;
  logic       completion_valid;
  logic       completion_ready;
  message_t   completion;
  logic       chunk_valid;
  logic       chunk_ready;
  logic [95:0] chunk;
  logic [31:0] inbound_time;
  logic       hold_off;

  logic         rx_trace_valid;
  logic [127:0] rx_trace_flit;
  logic [15:0]  rx_trace_status;
  logic         tx_trace_valid;
  logic [127:0] tx_trace_flit;
  logic [15:0]  tx_trace_status;

  logic [31:0] link_status;
  logic [31:0] rx_flits;
  logic [31:0] rx_crc_errors;
  logic [31:0] rx_refused;
  logic [31:0] tx_replays;
  logic [31:0] link_resets;
  logic [31:0] snoops_answered;
  logic [15:0] snoop_latency_max;

  mantelet_link link (
    .rx_lane(rx_lane),
    .tx_lane(tx_lane),
    .tx_fclk(tx_fclk),
    .rx_eclk(rx_eclk),
    .rx_clk(rx_clk),
    .rx_gear_reset(rx_gear_reset),
    .tx_eclk(tx_eclk),
    .tx_clk(tx_clk),
    .tx_gear_reset(tx_gear_reset),
    .eng_clk(eng_clk),
    .eng_reset(eng_near_reset[ENG_LINK]),
    .flit_valid(flit_valid),
    .flit_ready(flit_ready),
    .flit(flit),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer(answer),
    .message_valid(message_valid),
    .message_ready(message_ready),
    .message(message),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk(chunk),
    .rsp_credit_free(rsp_credit_free),
    .req_credit_free(req_credit_free),
    .dev_req_credit(dev_req_credit),
    .link_reset_request(link_reset_request),
    .hold_off(hold_off),
    .rx_restart(rx_restart),
    .tx_restart(tx_restart),
    .inbound_time(inbound_time),
    .rx_trace_valid(rx_trace_valid),
    .rx_trace_flit(rx_trace_flit),
    .rx_trace_status(rx_trace_status),
    .tx_trace_valid(tx_trace_valid),
    .tx_trace_flit(tx_trace_flit),
    .tx_trace_status(tx_trace_status),
    .link_status(link_status),
    .rx_flits(rx_flits),
    .rx_crc_errors(rx_crc_errors),
    .rx_refused(rx_refused),
    .tx_replays(tx_replays),
    .link_resets(link_resets),
    .snoops_answered(snoops_answered),
    .snoop_latency_max(snoop_latency_max)
  );

  // Engine reset sequencing
  logic engine_sweep;
  logic engine_sweeping;
  logic engine_reset;
  logic threads_stop;
  logic threads_idle;
  logic quiescing;
  logic sweeping;
  logic engine_log_valid;
  logic engine_log_ready;
  log_entry_t engine_log_entry;
  logic [8:1][4:0] engine_log_dropped;
  logic [4:0] engine_log_dropped_total;
  logic cache_log_valid;
  logic cache_log_ready;
  log_entry_t cache_log_entry;

  engine_quiesce quiesce (
    .eng_clk(eng_clk),
    .card_reset(card_reset_eng),
    .start(engine_start),
    .trackers_empty(threads_idle),
    .streams_idle(!flit_valid && !answer_valid && !message_valid && !completion_valid && !chunk_valid &&
                  !engine_log_valid && !cache_log_valid),
    .engine_sweeping(engine_sweeping),
    .threads_stop(threads_stop),
    .hold_off(hold_off),
    .engine_sweep(engine_sweep),
    .engine_reset(engine_reset),
    .quiescing(quiescing),
    .sweeping(sweeping)
  );

  // Coherence engine
  logic [2:0]                  control;
  logic [7:0]                  thread_valid;
  logic [7:0]                  thread_ready;
  engine_pkg::thread_op_t [7:0] thread_op;
  logic [7:0]                  result_valid;
  engine_pkg::thread_result_t [7:0] thread_result;
  logic [7:0]                  cache_valid;
  engine_pkg::cache_action_t [7:0] cache_action;
  logic [7:0]                  cache_free;
  logic [7:0]                  check_valid;
  logic [7:0]                  check_ready;
  engine_pkg::write_check_t [7:0] check;
  logic                        chunk_in_valid;
  logic [2:0]                  chunk_in_index;
  logic [15:0]                 chunk_in_line;
  logic [95:0]                 chunk_in;
  logic                        cache_sweep_request;
  logic                        cache_flushing;
  logic                        write_credit_free;
  logic [31:0]                 current_switch;
  logic [31:0]                 current_forwards;

  // Return a MEM_WR's host-request credit with its CMP, which leaves only after the cache has
  // written the line and released its buffer
  assign write_credit_free = completion_valid && completion_ready && completion.opcode == OP_CMP;

  // Device requests as they leave with their deadline starts, and the reference that the
  // trackers' time-outs wait for
  logic        request_sent_valid;
  logic [7:0]  request_sent_tag;
  logic [15:0] request_sent_time;
  logic [15:0] deadline_time;

  mantelet_engine engine (
    .eng_clk(eng_clk),
    .eng_reset(eng_unit_reset[ENG_ENGINE]),
    .engine_sweep(engine_sweep),
    .sweeping(engine_sweeping),
    .flit_valid(flit_valid),
    .flit_ready(flit_ready),
    .flit(flit),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer(answer),
    .message_valid(message_valid),
    .message_ready(message_ready),
    .message(message),
    .rsp_credit_free(rsp_credit_free),
    .req_credit_free(req_credit_free),
    .dev_req_credit(dev_req_credit),
    .log_valid(engine_log_valid),
    .log_ready(engine_log_ready),
    .log_entry(engine_log_entry),
    .log_dropped(engine_log_dropped),
    .log_dropped_total(engine_log_dropped_total),
    .snp_cur_enable(control[2]),
    .current_switch(current_switch),
    .current_forwards(current_forwards),
    .inbound_time(inbound_time),
    .memory_open(memory_open),
    .thread_valid(thread_valid),
    .thread_ready(thread_ready),
    .thread_op(thread_op),
    .result_valid(result_valid),
    .thread_result(thread_result),
    .request_sent_valid(request_sent_valid),
    .request_sent_tag(request_sent_tag),
    .request_sent_time(request_sent_time),
    .deadline_time(deadline_time),
    .cache_valid(cache_valid),
    .cache_action(cache_action),
    .cache_free(cache_free),
    .check_valid(check_valid),
    .check_ready(check_ready),
    .check(check),
    .chunk_in_valid(chunk_in_valid),
    .chunk_in_index(chunk_in_index),
    .chunk_in_line(chunk_in_line),
    .chunk_in(chunk_in),
    .cache_sweep_request(cache_sweep_request),
    .cache_flushing(cache_flushing),
    .write_credit_free(write_credit_free)
  );

  // Stimulus threads
  logic [31:0]       seed [8];
  logic [23:0]       mix [8];
  logic [31:0]       lines [8];
  logic [7:0][31:0]  seed_word;
  logic [7:0][23:0]  mix_word;
  logic [7:0][31:0]  lines_word;
  logic [7:0]        thread_room;
  logic [7:0][3:0]   reserve_count;
  logic [7:0][3:0]   unreserve_count;
  logic [7:0][31:0]  operations_done;
  logic [31:0]       current_reads;

  always_comb
    for (int t = 0; t < 8; t++) begin
      seed_word[t]  = seed[t];
      mix_word[t]   = mix[t];
      lines_word[t] = lines[t];
    end

  thread_array threads (
    .clock(eng_clk),
    .reset(eng_unit_reset[ENG_THREADS]),
    .run(control[0]),
    .seed(seed_word),
    .mix(mix_word),
    .lines(lines_word),
    .deadline_time(deadline_time),
    .request_sent_valid(request_sent_valid),
    .request_sent_tag(request_sent_tag),
    .request_sent_time(request_sent_time),
    .threads_idle(threads_idle),
    .thread_valid(thread_valid),
    .thread_ready(thread_ready),
    .thread_op(thread_op),
    .result_valid(result_valid),
    .thread_result(thread_result),
    .thread_room(thread_room),
    .reserve_count(reserve_count),
    .unreserve_count(unreserve_count),
    .operations_done(operations_done),
    .current_reads(current_reads)
  );

  // Device cache
  device_cache cache (
    .clock(eng_clk),
    .reset(eng_near_reset[ENG_CACHE]),
    .sweep_request(cache_sweep_request),
    .flushing(cache_flushing),
    .cache_valid(cache_valid),
    .cache_action(cache_action),
    .cache_free(cache_free),
    .thread_room(thread_room),
    .reserve_count(reserve_count),
    .unreserve_count(unreserve_count),
    .chunk_in_valid(chunk_in_valid),
    .chunk_in_index(chunk_in_index),
    .chunk_in_line(chunk_in_line),
    .chunk_in(chunk_in),
    .check_valid(check_valid),
    .check_ready(check_ready),
    .check(check),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk(chunk),
    .log_valid(cache_log_valid),
    .log_ready(cache_log_ready),
    .log_entry(cache_log_entry),
    .request_valid(memory_request_valid),
    .request_ready(memory_request_ready),
    .request_write(memory_request_write),
    .request_line(memory_request_line),
    .write_valid(memory_write_valid),
    .write_ready(memory_write_ready),
    .write_data(memory_write_data),
    .read_valid(memory_read_valid),
    .read_ready(memory_read_ready),
    .read_line(memory_read_line),
    .read_data(memory_read_data)
  );

  // Keep the checker's entries by its allowance
  logic                   checker_log_valid;
  logic                   checker_log_ready;
  log_entry_t             checker_log_entry;
  engine_pkg::dropped_t   checker_dropped;

  checker_allowance checker_log (
    .clock(eng_clk),
    .reset(eng_near_reset[ENG_LOG]),
    .inbound_time(inbound_time[15:0]),
    .entry_valid(cache_log_valid),
    .entry_ready(cache_log_ready),
    .entry(cache_log_entry),
    .kept_valid(checker_log_valid),
    .kept_ready(checker_log_ready),
    .kept(checker_log_entry),
    .dropped(checker_dropped)
  );

  // Merge the engine and checker log sources into the log's write port
  logic       log_valid;
  logic       log_ready;
  log_entry_t log_entry;

  stream_merge #(.WIDTH($bits(log_entry_t)), .SOURCES(2)) log_sources (
    .clock(eng_clk),
    .reset(eng_near_reset[ENG_LOG]),
    .source_valid({checker_log_valid, engine_log_valid}),
    .source_ready({checker_log_ready, engine_log_ready}),
    .source_data({checker_log_entry, engine_log_entry}),
    .merged_valid(log_valid),
    .merged_ready(log_ready),
    .merged_data(log_entry)
  );

  // Add the checker's entry not kept to the engine's
  logic [8:1][4:0] log_dropped;
  logic [4:0]      log_dropped_total;

  always_comb begin
    for (int c = 1; c <= 8; c++)
      log_dropped[c] = engine_log_dropped[c] + 5'(checker_dropped.valid && checker_dropped.class_code == 4'(c));
    log_dropped_total = engine_log_dropped_total + 5'(checker_dropped.valid);
  end

  // The trace arms itself at each clear and freezes at the next entry written
  logic log_clear;
  logic first_entry;

  assign first_entry = log_valid && log_ready;

  // Violation log and counters
  logic        log_pop;
  logic [31:0] log_pop_word;
  logic [8:0]  log_entry_count;
  logic [31:0] log_lost_count;
  logic [31:0] class_count [1:8];

  violation_log log (
    .eng_clk(eng_clk),
    .card_reset(eng_near_reset[ENG_LOG]),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .log_entry(log_entry),
    .dropped(log_dropped),
    .dropped_total(log_dropped_total),
    .pop(log_pop),
    .pop_word(log_pop_word),
    .clear(log_clear),
    .entry_count(log_entry_count),
    .lost_count(log_lost_count),
    .class_count(class_count)
  );

  // Engine-side registers
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;

  engine_registers registers (
    .eng_clk(eng_clk),
    .card_reset(card_reset_eng),
    .responder_reset(engine_reset),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .threads_stop(threads_stop),
    .control(control),
    .seed(seed),
    .mix(mix),
    .lines(lines),
    .link_status(link_status),
    .rx_flits(rx_flits),
    .rx_crc_errors(rx_crc_errors),
    .rx_refused(rx_refused),
    .tx_replays(tx_replays),
    .link_resets(link_resets),
    .snoops_answered(snoops_answered),
    .snoop_latency_max(snoop_latency_max),
    .operations_done(operations_done),
    .current_switch(current_switch),
    .current_forwards(current_forwards),
    .current_reads(current_reads),
    .log_pop(log_pop),
    .log_pop_word(log_pop_word),
    .log_clear(log_clear),
    .log_entry_count(log_entry_count),
    .log_lost_count(log_lost_count),
    .class_count(class_count)
  );

  // Flit traces
  logic         trace_frozen;
  logic [9:0]   trace_rx_position;
  logic [9:0]   trace_tx_position;
  logic [12:0]  trace_select;
  logic [143:0] trace_data;

  flit_trace traces (
    .rx_clk(rx_clk),
    .rx_trace_valid(rx_trace_valid),
    .rx_trace_flit(rx_trace_flit),
    .rx_trace_status(rx_trace_status),
    .tx_clk(tx_clk),
    .tx_trace_valid(tx_trace_valid),
    .tx_trace_flit(tx_trace_flit),
    .tx_trace_status(tx_trace_status),
    .eng_clk(eng_clk),
    .eng_reset(eng_near_reset[ENG_TRACE]),
    .freeze_request(control[1]),
    .first_entry(first_entry),
    .unfreeze(log_clear),
    .usb_clk(usb_clk),
    .usb_reset(card_reset_usb),
    .trace_select(trace_select),
    .trace_data(trace_data),
    .frozen(trace_frozen),
    .rx_position(trace_rx_position),
    .tx_position(trace_tx_position)
  );

  // SDRAM training results into usb_clk
  logic [15:0] training_seen;

  cdc_snapshot #(.WIDTH(16)) training_sync (
    .source_clock(sdram_clk),
    .source_reset(card_reset_sdram),
    .source_value({training_failed, delay_tap[1], delay_tap[0]}),
    .destination_clock(usb_clk),
    .destination_reset(card_reset_usb),
    .destination_value(training_seen)
  );

  // Status bits into usb_clk
  logic [5:0] status_seen;

  cdc_bit_sync #(.WIDTH(6)) status_sync (
    .clock(usb_clk),
    .in({lock_lost, reference_lost, sdram_initialising, sweeping, quiescing, link_status[1]}),
    .out(status_seen)
  );

  // USB FIFO and register bus
  logic [2:0] receive_wanted;
  logic       receive_valid;
  logic       receive_ready;
  logic [7:0] receive_byte;
  logic       send_valid;
  logic       send_ready;
  logic [7:0] send_byte;

  usb_fifo usb (
    .usb_clk(usb_clk),
    .usb_reset(usb_reset),
    .card_reset(card_reset_usb),
    .usb_d(usb_d),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .receive_wanted(receive_wanted),
    .receive_valid(receive_valid),
    .receive_ready(receive_ready),
    .receive_byte(receive_byte),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_byte(send_byte)
  );

  register_bus bus (
    .usb_clk(usb_clk),
    .usb_reset(usb_reset),
    .card_reset(card_reset_usb),
    .receive_wanted(receive_wanted),
    .receive_valid(receive_valid),
    .receive_ready(receive_ready),
    .receive_byte(receive_byte),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_byte(send_byte),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .link_up(status_seen[0]),
    .quiescing(status_seen[1]),
    .sweeping(status_seen[2]),
    .sdram_initialising(status_seen[3]),
    .reference_lost(status_seen[4]),
    .lock_lost(status_seen[5]),
    .trace_frozen(trace_frozen),
    .trace_rx_position(trace_rx_position),
    .trace_tx_position(trace_tx_position),
    .trace_select(trace_select),
    .trace_data(trace_data),
    .sdram_training(training_seen),
    .clear_request(clear_request),
    .clear_mask(clear_mask),
    .clear_acknowledge(clear_acknowledge),
    .card_request(card_request),
    .link_request(link_request),
    .engine_request(engine_request),
    .sdram_request(sdram_request),
    .usb_request(usb_request)
  );

endmodule
