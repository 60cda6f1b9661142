// Verilated card
#include <cstdio>
#include <memory>
#include <string>

#include "kernel.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

// The RTL runs take the card with its SDRAM devices, the netlist runs the card alone
#ifdef TB_NETLIST
#include "Vmantelet_top.h"
#include "Vmantelet_top___024root.h"
using Model = Vmantelet_top;
#else
#include "Vmantelet_board.h"
#include "Vmantelet_board___024root.h"
#include "Vmantelet_board_cache_bank_queue.h"
using Model = Vmantelet_board;
#define CARD(name) root->mantelet_board__DOT__card__DOT__##name
#endif

namespace tb {

namespace {
int coverage_runs = 0;

// The SDRAM data buses are pins of the card alone, and have no enable when nothing drives them
template <typename Top> auto enable_zero(Top* top, int) -> decltype(uint32_t(top->sd0_dq__en)) { return top->sd0_dq__en; }
template <typename Top> uint32_t enable_zero(Top*, long) { return 0; }
template <typename Top> auto enable_one(Top* top, int) -> decltype(uint32_t(top->sd1_dq__en)) { return top->sd1_dq__en; }
template <typename Top> uint32_t enable_one(Top*, long) { return 0; }
template <typename Top> auto drive_buses(Top* top, const Pins& pins, int) -> decltype(top->sd0_dq = 0, void()) {
  top->sd0_dq = pins.sd0_dq_in;
  top->sd1_dq = pins.sd1_dq_in;
}
template <typename Top> void drive_buses(Top*, const Pins&, long) {}
}

class VerilatedCard : public Device {
 public:
  VerilatedCard() {
    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(0);
    // the SDRAM device models read their options from plusargs
    static const char* arguments[] = {"mantelet_tb"};
    context_->commandArgs(1, arguments);
    // Count every RTL $error against its test instead of stopping the suite there
    context_->errorLimit(1 << 30);
    top_ = std::make_unique<Model>(context_.get(), "card");
    int precision = context_->timeprecision();
    if (precision != -12) {
      std::printf("error: model time precision 1e%d s, the bench needs 1 ps\n", precision);
      std::exit(2);
    }
  }

  void put(const Pins& pins) override {
    top_->rx_lane = pins.rx_lane;
    top_->rx_fclk = pins.rx_fclk;
    top_->usb_clkout = pins.usb_clkout;
    top_->usb_rxf_n = pins.usb_rxf_n;
    top_->usb_txe_n = pins.usb_txe_n;
    top_->usb_d = pins.usb_d_in;
    drive_buses(top_.get(), pins, 0);
  }

  void eval() override { top_->eval(); }

  void get(Pins& pins) override {
    pins.tx_lane = top_->tx_lane;
    pins.tx_fclk = top_->tx_fclk;
    pins.usb_rd_n = top_->usb_rd_n;
    pins.usb_wr_n = top_->usb_wr_n;
    pins.usb_oe_n = top_->usb_oe_n;
    pins.usb_d_out = top_->usb_d__out;
    pins.usb_d_enable = top_->usb_d__en;
    pins.sd_a = top_->sd_a;
    pins.sd_ba = top_->sd_ba;
    pins.sd_ras_n = top_->sd_ras_n;
    pins.sd_cas_n = top_->sd_cas_n;
    pins.sd_we_n = top_->sd_we_n;
    pins.sd_cke = top_->sd_cke;
    pins.sd0_cs_n = top_->sd0_cs_n;
    pins.sd1_cs_n = top_->sd1_cs_n;
    pins.sd0_dqm = top_->sd0_dqm;
    pins.sd1_dqm = top_->sd1_dqm;
    pins.sd0_clk = top_->sd0_clk;
    pins.sd1_clk = top_->sd1_clk;
    pins.sd0_dq_enable = enable_zero(top_.get(), 0);
    pins.sd1_dq_enable = enable_one(top_.get(), 0);
  }

  Time next_event() override { return top_->eventsPending() ? Time(top_->nextTimeSlot()) : kNever; }
  void set_time(Time now) override { context_->time(now); }

  void finish() override {
    top_->final();
#if VM_COVERAGE
    const char* folder = std::getenv("TB_COVERAGE_DIR");
    std::string path = std::string(folder ? folder : ".") + "/coverage-" + std::to_string(coverage_runs++) + ".dat";
    context_->coveragep()->write(path.c_str());
#endif
  }

#ifndef TB_NETLIST
  // internal signals named in public.vlt
  // entries of a FIFO from its pointers, the pointers being equal when it is full
  static uint8_t occupancy(unsigned write, unsigned read, bool valid, unsigned depth) {
    unsigned count = (write - read) & (depth - 1);
    return uint8_t(valid && count == 0 ? depth : count);
  }

  void probe(Probes& probes) override {
    auto* root = top_->rootp;
    probes.valid = true;
    probes.usb_clk = CARD(usb_clk);
    probes.eng_clk = CARD(eng_clk);
    probes.usb_reset = CARD(usb_reset);
    probes.engine_reset = CARD(engine_reset);
    probes.card_reset = CARD(card_reset);
    probes.card_reset_eng = CARD(card_reset_eng);
    probes.sdram_reset = CARD(sdram_reset);
    probes.flit_valid = CARD(flit_valid);
    probes.flit_ready = CARD(flit_ready);
    probes.answer_valid = CARD(answer_valid);
    probes.answer_ready = CARD(answer_ready);
    probes.log_valid = CARD(log_valid);
    probes.log_ready = CARD(log_ready);
    for (int word = 0; word < 3; ++word) probes.log_words[word] = CARD(log_entry)[2 - word];
    for (int word = 0; word < 6; ++word) probes.flit_words[word] = CARD(flit)[word];
    probes.sent_valid = CARD(request_sent_valid);
    probes.sent_tag = CARD(request_sent_tag);
    probes.sent_time = CARD(request_sent_time);
    probes.inbound_time = CARD(inbound_time);
    {
      // the stop record of the deadline time base: valid, stopped, start, finish and three lags
      const auto& stop = CARD(engine__DOT__core__DOT__deadline__DOT__stop);
      auto bits = [&](int high, int low) {
        uint32_t value = 0;
        for (int bit = high; bit >= low; --bit) value = (value << 1) | ((stop[bit / 32] >> (bit % 32)) & 1);
        return value;
      };
      probes.deadline_stopped = uint8_t(bits(81, 81) && bits(80, 80));
      probes.deadline_start = uint16_t(bits(79, 64));
      probes.deadline_finish = uint16_t(bits(63, 48));
    }
    probes.passes = true;
#define BANK_PASS(b)                                                                              \
    probes.pass_valid[b] = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__m_valid); \
    for (int word = 0; word < 4; ++word)                                                          \
      probes.pass_words[b][word] = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__m_pass)[word];
    BANK_PASS(0) BANK_PASS(1) BANK_PASS(2) BANK_PASS(3) BANK_PASS(4) BANK_PASS(5) BANK_PASS(6) BANK_PASS(7)
#undef BANK_PASS
    probes.transmit = true;
    probes.tx_clk = CARD(link__DOT__transmit__DOT__tx_clk);
    probes.tx_boundary = CARD(link__DOT__transmit__DOT__boundary);
    probes.tx_new_sent = CARD(link__DOT__transmit__DOT__new_sent);
    probes.tx_window_full = CARD(link__DOT__transmit__DOT__window_full);
    probes.tx_decided = CARD(link__DOT__transmit__DOT__decided);
    probes.tx_next_sequence = CARD(link__DOT__transmit__DOT__next_sequence);
    probes.tx_acknowledged = CARD(link__DOT__transmit__DOT__acknowledged);

    // composer choices and the answers that its head queue takes from the crossing
    probes.composer = true;
    Probes::Composer& composer = probes.composer_state;
    composer.reset = CARD(link__DOT__transmit__DOT__answer_reset);
    composer.arrival_valid = CARD(link__DOT__transmit__DOT__answer_fifo_valid);
    composer.arrival_ready = CARD(link__DOT__transmit__DOT__answer_fifo_ready);
    composer.arrival_line = uint16_t(uint64_t(CARD(link__DOT__transmit__DOT__answer_fifo_data)) >> 16);
    composer.pop = CARD(link__DOT__transmit__DOT__answer_pop);
    composer.answer_one = CARD(link__DOT__transmit__DOT__answer_one);
    composer.answer_two = CARD(link__DOT__transmit__DOT__answer_two);
    composer.chunk_one = CARD(link__DOT__transmit__DOT__chunk_one);
    composer.ready_one = CARD(link__DOT__transmit__DOT__ready_one);
    composer.turn_armed = CARD(link__DOT__transmit__DOT__turn_armed);
    composer.turn_data_last = CARD(link__DOT__transmit__DOT__turn_data_last);
    composer.messages_data_last = CARD(link__DOT__transmit__DOT__messages_data_last);
    composer.rule = CARD(link__DOT__transmit__DOT__decided_rule);
    composer.data = CARD(link__DOT__transmit__DOT__decided_data);
    composer.slot0 = CARD(link__DOT__transmit__DOT__decided_slot0);
    composer.slot1 = CARD(link__DOT__transmit__DOT__decided_slot1);

    // queues behind the flit port
    probes.queues = true;
    probes.queues_have_room = CARD(engine__DOT__core__DOT__decoder__DOT__queues_have_room);
    probes.decode = CARD(engine__DOT__core__DOT__decoder__DOT__decode);
    probes.conflict = CARD(engine__DOT__core__DOT__decoder__DOT__conflict);
    probes.sweep_phase = CARD(engine__DOT__core__DOT__decoder__DOT__sweep_phase);
    probes.log_held = CARD(engine__DOT__core__DOT__decoder__DOT__log_held);
    for (int b = 0; b < 8; ++b) {
      probes.snoop_room[b] = CARD(engine__DOT__core__DOT__decoder__DOT__snoop_room)[b];
      probes.response_room[b] = CARD(engine__DOT__core__DOT__decoder__DOT__response_room)[b];
    }
#define BANK_QUEUES(b)                                                                            \
    {                                                                                             \
      Probes::BankQueues& q = probes.bank[b];                                                     \
      q.snoop_fifo = occupancy(CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__snoop_fifo__DOT__write_pointer), \
                               CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__snoop_fifo__DOT__read_pointer), \
                               CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__snoop_fifo_valid), 16); \
      q.snoop_head = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__snoop_head_valid); \
      q.snoop_second = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__snoop_second_valid); \
      q.response_read = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__response_read); \
      q.response_write = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__response_write); \
      q.host_fifo = occupancy(CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__host_fifo__DOT__write_pointer), \
                              CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__host_fifo__DOT__read_pointer), \
                              CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__host_fifo_valid), 8); \
      probes.host_room[b] = uint8_t(8 - q.host_fifo);                                              \
      q.host_valid = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__host_fifo_valid); \
      q.host_ready = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__host_head_ready); \
      uint64_t head = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__host_head); \
      q.host_write = (head >> 35) & 1;                                                            \
      q.host_line = uint16_t((((head >> 12) & 0x1FFF) << 3) | b);                                 \
      q.cache_free = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__cache_free); \
      q.check_valid = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__check_valid); \
      uint64_t check = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__check); \
      q.check_line = uint16_t((check >> 17) & 0xFFFF);                                            \
      q.answer_credit = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__answer_credit); \
      q.log_credit = CARD(engine__DOT__core__DOT__bank__BRA__##b##__KET____DOT__bank__DOT__log_credit); \
      auto* cache_queue = root->__PVT__mantelet_board__DOT__card__DOT__cache__DOT__bank__BRA__##b##__KET____DOT__queue; \
      q.cache_others = cache_queue->others;                                                       \
      q.cache_reserved = cache_queue->reserved;                                                   \
      q.cache_queue = cache_queue->queue__DOT__count;                                            \
    }
    BANK_QUEUES(0) BANK_QUEUES(1) BANK_QUEUES(2) BANK_QUEUES(3) BANK_QUEUES(4) BANK_QUEUES(5) BANK_QUEUES(6)
    BANK_QUEUES(7)
#undef BANK_QUEUES

    // host reads at the cache queues, decoded on the board
    probes.cache_queues = true;
    probes.host_read_queued = root->mantelet_board__DOT__host_read_queued;
    probes.host_read_left = root->mantelet_board__DOT__host_read_left;
  }

  bool probes_expected() override { return true; }
  int rtl_errors() override { return context_->errorCount(); }

  // protocol violations and refreshes that the SDRAM device models counted
  int sdram_failures() override {
    auto* root = top_->rootp;
    return int(root->mantelet_board__DOT__device_0__DOT__failed + root->mantelet_board__DOT__device_1__DOT__failed);
  }
  int sdram_refreshes() override {
    auto* root = top_->rootp;
    return int(root->mantelet_board__DOT__device_0__DOT__refreshes + root->mantelet_board__DOT__device_1__DOT__refreshes);
  }
#endif

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Model> top_;
};

std::unique_ptr<Device> make_card() { return std::make_unique<VerilatedCard>(); }

}  // namespace tb
