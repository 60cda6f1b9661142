// Event kernel and pin bundle
#pragma once
#include <cmath>
#include <cstdint>
#include <functional>
#include <queue>
#include <random>
#include <vector>

namespace tb {

using Time = uint64_t;  // picoseconds
constexpr Time kNever = ~Time(0);
constexpr double kUnitInterval = 1e6 / 600.0;  // ps at 600 Mb/s
constexpr double kFlitTime = 8 * kUnitInterval;

// every port of the top level, seen from the board
struct Pins {
  // driven by the bench
  uint16_t rx_lane = 0;
  uint8_t rx_fclk = 0;
  uint8_t usb_clkout = 0;
  uint8_t usb_d_in = 0;
  uint8_t usb_rxf_n = 1;
  uint8_t usb_txe_n = 1;
  uint32_t sd0_dq_in = 0;
  uint32_t sd1_dq_in = 0;

  // driven by the card
  uint16_t tx_lane = 0;
  uint8_t tx_fclk = 0;
  uint8_t usb_rd_n = 1;
  uint8_t usb_wr_n = 1;
  uint8_t usb_oe_n = 1;
  uint8_t usb_d_out = 0;
  uint8_t usb_d_enable = 0;
  uint16_t sd_a = 0;
  uint8_t sd_ba = 0;
  uint8_t sd_ras_n = 1, sd_cas_n = 1, sd_we_n = 1, sd_cke = 0;
  uint8_t sd0_cs_n = 1, sd1_cs_n = 1, sd0_dqm = 0, sd1_dqm = 0, sd0_clk = 0, sd1_clk = 0;
  uint32_t sd0_dq_enable = 0, sd1_dq_enable = 0;
};

// internal signals of the card that the bench watches
struct Probes {
  bool valid = false;
  uint8_t usb_clk = 0, eng_clk = 0, usb_reset = 0, engine_reset = 0, card_reset = 0, card_reset_eng = 0;
  uint8_t sdram_reset = 0, flit_valid = 0, flit_ready = 0, answer_valid = 0, answer_ready = 0;
  uint8_t log_valid = 0, log_ready = 0;
  uint32_t log_words[3] = {0, 0, 0};   // the entry at the log's write port, word 0 first
  uint32_t flit_words[6] = {0, 0, 0, 0, 0, 0};   // the accepted-flit word, least significant first
  uint8_t sent_valid = 0;                     // a device request leaves with its credit
  uint8_t sent_tag = 0;
  uint16_t sent_time = 0;                     // deadline time as it leaves, low 16 bits
  uint32_t inbound_time = 0;                  // TIME as the engine sees it
  uint8_t deadline_stopped = 0;               // the deadline time base is stopped
  uint16_t deadline_start = 0, deadline_finish = 0;   // its latest stop and restart, low 16 bits of TIME
  bool passes = false;                        // the bank pipelines can be read
  uint8_t pass_valid[8] = {};                 // each bank's stage M
  uint32_t pass_words[8][4] = {};             // the pass record in stage M, least significant first
  bool transmit = false;                      // the transmit link's sequence state can be read
  uint8_t tx_clk = 0, tx_boundary = 0, tx_new_sent = 0, tx_window_full = 0, tx_decided = 0;
  uint8_t tx_next_sequence = 0, tx_acknowledged = 0;
  bool composer = false;                      // the composer's choices and answer arrivals can be read
  struct Composer {
    uint8_t reset = 0, arrival_valid = 0, arrival_ready = 0, pop = 0;
    uint16_t arrival_line = 0;
    uint8_t answer_one = 0, answer_two = 0, chunk_one = 0, ready_one = 0;
    uint8_t turn_armed = 0, turn_data_last = 0, messages_data_last = 0;
    uint8_t rule = 0, data = 0, slot0 = 0, slot1 = 0;
  } composer_state;
  bool queues = false;                        // the queues behind the flit port can be read
  uint8_t queues_have_room = 0, decode = 0, conflict = 0, sweep_phase = 0, log_held = 0;
  uint8_t snoop_room[8] = {}, response_room[8] = {};   // as the decoder counts them
  uint8_t host_room[8] = {};   // free entries of each bank's host queue
  struct BankQueues {
    uint8_t snoop_fifo = 0, snoop_head = 0, snoop_second = 0, response_read = 0, response_write = 0;
    uint8_t host_fifo = 0, host_valid = 0, host_ready = 0, host_write = 0, cache_free = 0, check_valid = 0;
    uint8_t answer_credit = 0, log_credit = 0, cache_others = 0, cache_reserved = 0, cache_queue = 0;
    uint16_t host_line = 0, check_line = 0;
  } bank[8];
  bool cache_queues = false;                  // host reads at the cache queues can be read
  uint8_t host_read_queued = 0, host_read_left = 0;   // one bit a bank
};

// the card under test, a verilated model or a stand-in
class Device {
 public:
  virtual ~Device() {}
  virtual void put(const Pins& pins) = 0;
  virtual void eval() = 0;
  virtual void get(Pins& pins) = 0;
  virtual Time next_event() = 0;  // kNever when nothing is scheduled
  virtual void set_time(Time now) = 0;
  virtual void finish() {}
  virtual void probe(Probes& probes) { probes.valid = false; }
  virtual bool probes_expected() { return false; }   // the verilated RTL, whose probes every run must see
  virtual int rtl_errors() { return 0; }         // RTL $error calls, which no longer stop the run
  virtual int sdram_failures() { return -1; }   // -1 when no SDRAM device is modelled
  virtual int sdram_refreshes() { return -1; }
};

class Kernel {
 public:
  Time now = 0;

  void at(Time when, std::function<void()> action) {
    queue_.push(Entry{when < now ? now : when, order_++, std::move(action)});
  }
  Time next() const { return queue_.empty() ? kNever : queue_.top().when; }
  bool run_due(Time when) {
    bool any = false;
    while (!queue_.empty() && queue_.top().when <= when) {
      auto action = queue_.top().action;
      queue_.pop();
      action();
      any = true;
    }
    return any;
  }
  void clear() { queue_ = {}; }

 private:
  struct Entry {
    Time when;
    uint64_t order;
    std::function<void()> action;
    bool operator<(const Entry& other) const {
      return when != other.when ? when > other.when : order > other.order;
    }
  };
  std::priority_queue<Entry> queue_;
  uint64_t order_ = 0;
};

// oscillator with a fixed offset and a wander, both in ppm
class DriftingClock {
 public:
  DriftingClock(double nominal_period, double offset_ppm, double wander_ppm,
                double wander_period, uint32_t seed)
      : nominal_(nominal_period), offset_(offset_ppm), wander_(wander_ppm),
        wander_period_(wander_period), random_(seed) {
    phase_ = std::uniform_real_distribution<double>(0, 2 * M_PI)(random_);
  }

  double ppm_at(double time) {
    // walk slowly inside the wander amplitude so the drift is not a pure sine
    walk_ += std::normal_distribution<double>(0, wander_ * 0.002)(random_);
    if (std::fabs(walk_) > wander_ * 0.5) walk_ *= 0.95;
    double sine = wander_period_ > 0 ? std::sin(2 * M_PI * time / wander_period_ + phase_) : 0;
    return offset_ + wander_ * 0.5 * sine + walk_;
  }
  double period_at(double time) {
    last_ppm_ = ppm_at(time);
    return nominal_ * (1 + last_ppm_ * 1e-6);
  }
  double nominal() const { return nominal_; }
  double last_ppm() const { return last_ppm_; }

 private:
  double nominal_, offset_, wander_, wander_period_;
  std::mt19937 random_;
  double phase_ = 0;
  double walk_ = 0;
  double last_ppm_ = 0;
};

}  // namespace tb
