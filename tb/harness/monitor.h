// Reset and clock monitors on internal signals
#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <functional>
#include <iterator>

#include "kernel.h"

namespace tb {

// one reset: transfers taken while it is held, and the first transfer after it ends
struct ResetWatch {
  uint64_t assertions = 0;
  uint64_t transfers_in_reset = 0;
  bool waiting_first = false;
  uint64_t cycles_since_release = 0;
  int64_t first_transfer_cycle = -1;    // cycles after release of the first transfer, last release
  bool ready_at_release = false;        // port ready in the first cycle after release
  Time released_at = 0;
};

// the transmit link's own window, read at each new sequenced flit
struct WindowWatch {
  uint64_t new_flits = 0;
  int largest = 0;          // flits unacknowledged once the new flit is counted
  Time largest_at = 0;
  unsigned largest_sequence = 0;
};

// host reads that the cache may hold for the banks of one SDRAM device
constexpr int kHostReadsHeld = 2;

// host reads held in the cache queues of each SDRAM device (banks d, d + 2, d + 4 and d + 6)
struct HostReadWatch {
  uint64_t edges = 0;                 // eng_clk edges at which the queues could be read
  int bank[8] = {};
  int held[2] = {};
  int largest[2] = {};
  Time largest_at[2] = {};            // first time the largest count was seen
  uint64_t cycles_over[2] = {};       // eng_clk cycles with more held than allowed
  uint64_t empty_pops = 0;            // host reads that left a bank that held none
  unsigned empty_pop_bank = 0;
  Time empty_pop_at = 0;

  // the failures already reported, so that absorb and the bench's close report each once
  int reported_largest[2] = {};
  uint64_t reported_empty_pops = 0;
  bool reported_unread = false;
};

class Monitor {
 public:
  Probes now, before;
  ResetWatch engine, usb;
  WindowWatch window;
  HostReadWatch host_reads;
  std::function<void(Time, unsigned, unsigned)> on_new_flit;     // number and acknowledge held
  std::function<void(Time, unsigned, bool)> on_flit_chosen;      // every flit choice, and a full window
  double usb_phase_min = 1e12, usb_phase_max = -1e12;   // usb_clk rise minus CLKOUT rise, ps
  uint64_t usb_phase_samples = 0;
  Time last_clkout_rise = kNever;
  std::function<void(const std::array<uint32_t, 3>&)> on_log;   // each entry taken by the log
  std::function<void(Time)> on_flit, on_answer;                  // transfers at the engine's ports
  std::function<void(const uint32_t*)> on_accepted;             // each accepted-flit word
  std::function<void(unsigned, const uint32_t*)> on_pass;        // each bank pass in stage M
  std::function<void(unsigned, unsigned)> on_request_sent;       // tag and deadline time of a request leaving
  std::function<void(bool, uint32_t)> on_deadline;               // the deadline time base stops or restarts at TIME
  std::function<void(const Probes&, Time)> on_tx_edge;           // each rising tx_clk, values before it
  uint64_t log_arrivals = 0;

  void observe(Device& device, const Pins& pins, Time time, uint8_t usb_rd_n, uint8_t usb_oe_n) {
    before = now;
    device.probe(now);
    if (!now.valid) return;

    // clkout edges come from the bench
    if (pins.usb_clkout && !clkout_) last_clkout_rise = time;
    clkout_ = pins.usb_clkout;

    // engine port, at each rising eng_clk, with the values before the edge
    if (now.eng_clk && !before.eng_clk) {
      bool transfer = before.flit_valid && before.flit_ready;
      edge(engine, before.engine_reset, transfer, before.flit_ready);
      if (transfer && on_flit) on_flit(time);
      if (transfer && on_accepted && !before.card_reset_eng) on_accepted(before.flit_words);
      if (before.passes && on_pass && !before.card_reset_eng && !now.card_reset_eng)
        for (unsigned bank = 0; bank < 8; ++bank)
          if (before.pass_valid[bank]) on_pass(bank, before.pass_words[bank]);
      if (before.passes && before.sent_valid && on_request_sent && !before.card_reset_eng)
        on_request_sent(before.sent_tag, before.sent_time);
      if (now.passes && on_deadline && now.deadline_stopped != before.deadline_stopped && !before.card_reset_eng &&
          !now.card_reset_eng) {
        uint16_t edge = now.deadline_stopped ? now.deadline_start : now.deadline_finish;
        on_deadline(now.deadline_stopped, now.inbound_time + uint32_t(int32_t(int16_t(uint16_t(edge - now.inbound_time)))));
      }
      if (before.answer_valid && before.answer_ready && on_answer) on_answer(time);
      if (before.log_valid && before.log_ready && !before.card_reset_eng) {
        ++log_arrivals;
        if (on_log) on_log({before.log_words[0], before.log_words[1], before.log_words[2]});
      }
      if (before.cache_queues) count_host_reads(time);
    }

    // transmit link, at each rising tx_clk: a new flit is numbered in the cycle that new_sent is high
    if (now.transmit && now.tx_clk && !before.tx_clk && before.tx_new_sent && !before.card_reset) {
      unsigned sequence = before.tx_next_sequence, acknowledged = before.tx_acknowledged;
      int held = int((sequence + 1 - acknowledged) & 63);
      if (held == 0) held = 64;
      ++window.new_flits;
      if (held > window.largest) {
        window.largest = held;
        window.largest_at = time;
        window.largest_sequence = sequence;
      }
      if (on_new_flit) on_new_flit(time, sequence, acknowledged);
    }

    if (now.transmit && now.tx_clk && !before.tx_clk && on_tx_edge && !before.card_reset) on_tx_edge(before, time);

    // The choice is made in the cycle before the boundary from the window flag of that cycle
    if (now.transmit && now.tx_clk && !before.tx_clk) {
      if (!before.tx_boundary) choice_window_full_ = before.tx_window_full;
      else if (on_flit_chosen) on_flit_chosen(time, before.tx_decided, choice_window_full_);
    }

    // usb interface, at each rising usb_clk
    if (now.usb_clk && !before.usb_clk) {
      bool access = !usb_rd_n || !usb_oe_n;
      edge(usb, before.usb_reset, access, true);
      if (last_clkout_rise != kNever && time - last_clkout_rise < 20000) {
        double period = 1e6 / 60.0;
        double phase = double(time) - double(last_clkout_rise);
        if (phase > period / 2) phase -= period;
        usb_phase_min = std::min(usb_phase_min, phase);
        usb_phase_max = std::max(usb_phase_max, phase);
        ++usb_phase_samples;
      }
    }
  }

 private:
  // Take the host reads that leave before those that arrive, because an entry shows at the head
  // only a cycle after its write
  void count_host_reads(Time time) {
    HostReadWatch& watch = host_reads;
    ++watch.edges;
    if (before.card_reset_eng) {
      std::fill(std::begin(watch.bank), std::end(watch.bank), 0);
      watch.held[0] = watch.held[1] = 0;
      return;
    }
    for (unsigned bank = 0; bank < 8; ++bank) {
      if ((before.host_read_left >> bank) & 1) {
        if (watch.bank[bank] > 0) {
          --watch.bank[bank];
        } else {
          if (!watch.empty_pops) {
            watch.empty_pop_bank = bank;
            watch.empty_pop_at = time;
          }
          ++watch.empty_pops;
        }
      }
      watch.bank[bank] += (before.host_read_queued >> bank) & 1;
    }
    for (unsigned device = 0; device < 2; ++device) {
      int held = 0;
      for (unsigned bank = device; bank < 8; bank += 2) held += watch.bank[bank];
      watch.held[device] = held;
      if (held > kHostReadsHeld) ++watch.cycles_over[device];
      if (held > watch.largest[device]) {
        watch.largest[device] = held;
        watch.largest_at[device] = time;
      }
    }
  }

  void edge(ResetWatch& watch, bool in_reset, bool transfer, bool ready) {
    if (in_reset) {
      if (!held_[&watch == &engine]) ++watch.assertions;
      held_[&watch == &engine] = true;
      if (transfer) ++watch.transfers_in_reset;
      watch.waiting_first = false;
      return;
    }
    if (held_[&watch == &engine]) {
      held_[&watch == &engine] = false;
      watch.waiting_first = true;
      watch.cycles_since_release = 0;
      watch.first_transfer_cycle = -1;
      watch.ready_at_release = ready;
    }
    if (watch.waiting_first) {
      if (transfer) {
        watch.first_transfer_cycle = int64_t(watch.cycles_since_release);
        watch.waiting_first = false;
      }
      ++watch.cycles_since_release;
    }
  }

  bool held_[2] = {false, false};
  bool choice_window_full_ = false;
  uint8_t clkout_ = 0;
};

}  // namespace tb
