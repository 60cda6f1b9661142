// USB synchronous FIFO bridge
#pragma once
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <utility>
#include <vector>

#include "kernel.h"

namespace tb {

struct UsbStatistics {
  uint64_t bytes_to_card = 0, bytes_from_card = 0, edges = 0;
  uint64_t contentions = 0, writes_ignored = 0, reads_without_enable = 0, writes_without_drive = 0;
  uint64_t reads_during_reset = 0, writes_during_reset = 0;
};

// one usb_clk edge as the bridge saw it, with the byte that moved
struct UsbEdge {
  uint64_t edge = 0;
  Time when = 0;
  uint8_t rd_n = 1, wr_n = 1, oe_n = 1, rxf_n = 1, txe_n = 1;
  int taken = -1;     // byte read by the card
  int written = -1;   // byte written by the card and kept by the bridge
};

// one request in the byte stream that the card read, and its answer
struct UsbRequest {
  std::vector<uint8_t> bytes;
  size_t first_edge = 0, last_edge = 0;   // indices into the recorded edges
  unsigned owed = 0;                      // answer bytes the interface document gives
  std::vector<uint8_t> answer;
  size_t answered_edge = SIZE_MAX;        // edge of the last answer byte, SIZE_MAX while owed
};

// Split the bytes that the card read into requests, as the interface document frames them, and
// give each request the answer bytes in order. A run of unknown bytes is answered once.
inline std::vector<UsbRequest> usb_requests(const std::vector<UsbEdge>& edges) {
  std::vector<UsbRequest> requests;
  size_t need = 0;
  bool unknown_run = false;
  for (size_t i = 0; i < edges.size(); ++i) {
    int byte = edges[i].taken;
    if (byte < 0) continue;
    if (need == 0) {
      bool command = byte == 0x52 || byte == 0x57;
      if (!command && unknown_run) continue;
      unknown_run = !command;
      requests.push_back(UsbRequest());
      requests.back().first_edge = i;
      need = byte == 0x52 ? 3 : byte == 0x57 ? 7 : 1;
      requests.back().owed = byte == 0x52 ? 5 : 1;
    }
    requests.back().bytes.push_back(uint8_t(byte));
    requests.back().last_edge = i;
    --need;
  }

  // answers leave in request order
  size_t next = 0;
  for (size_t i = 0; i < edges.size(); ++i) {
    if (edges[i].written < 0) continue;
    while (next < requests.size() && requests[next].answer.size() >= requests[next].owed) ++next;
    if (next == requests.size()) break;
    requests[next].answer.push_back(uint8_t(edges[i].written));
    if (requests[next].answer.size() == requests[next].owed) requests[next].answered_edge = i;
  }
  return requests;
}

class UsbBridge {
 public:
  UsbStatistics stats;
  std::deque<uint8_t> to_card;     // bytes the host has sent, not yet read by the card
  std::deque<uint8_t> from_card;   // bytes the card has written
  double receive_stall = 0;        // chance of RXF# high for a cycle with data queued
  double transmit_stall = 0;       // chance of TXE# high for a cycle
  double clock_to_output = 7000;   // ps after the rising edge
  double card_output_delay = 3000; // card output register to the bridge pin, ps
  bool card_in_reset = false;      // set by the bench while the USB logic is held in reset
  bool running = true;
  bool recording = false;          // keep every edge in recorded
  std::vector<UsbEdge> recorded;

  UsbBridge(Kernel& kernel, Pins& pins, DriftingClock& clock) : kernel_(kernel), pins_(pins), clock_(clock) {}

  void seed(uint32_t value) { random_.seed(value); }
  void start(Time when) {
    edge_ = double(when);
    kernel_.at(when, [this] { rising(); });
  }
  void send(const std::vector<uint8_t>& bytes) { to_card.insert(to_card.end(), bytes.begin(), bytes.end()); }
  uint64_t cycles() const { return stats.edges; }

  // hold TXE# high for a number of cycles once the card has written a number of bytes in all
  void hold_transmit(uint64_t after_bytes, int cycles) { holds_.push_back({after_bytes, cycles}); }

  // drive the data bus while the card holds OE# low, and keep the card's outputs for the delay
  bool observe(Pins& pins, Time now) {
    Seen seen{now, pins.usb_rd_n, pins.usb_wr_n, pins.usb_oe_n, pins.usb_d_out, pins.usb_d_enable};
    if (history_.empty() || !history_.back().same(seen)) history_.push_back(seen);
    uint8_t external = pins.usb_oe_n ? 0x00 : presented_;
    uint8_t value = uint8_t((pins.usb_d_enable & pins.usb_d_out) | (~pins.usb_d_enable & external));
    if (value == pins.usb_d_in) return false;
    pins.usb_d_in = value;
    return true;
  }

 private:
  void rising() {
    ++stats.edges;

    // the card's outputs reach the bridge after its output delay
    Time seen_at = Time(std::max(0.0, edge_ - card_output_delay));
    while (history_.size() > 1 && history_[1].when <= seen_at) history_.pop_front();
    Seen now = history_.empty() ? Seen{} : history_.front();

    // check the bus before the edge
    if (!now.oe_n && now.d_enable) ++stats.contentions;
    UsbEdge seen{stats.edges, Time(std::llround(edge_)), now.rd_n, now.wr_n, now.oe_n, rxf_n_, txe_n_};

    // take a read
    if (!now.rd_n && !rxf_n_) {
      if (now.oe_n) ++stats.reads_without_enable;
      if (card_in_reset) ++stats.reads_during_reset;
      if (!to_card.empty()) {
        seen.taken = to_card.front();
        to_card.pop_front();
        ++stats.bytes_to_card;
      }
    }

    // take a write
    if (!now.wr_n) {
      if (card_in_reset) ++stats.writes_during_reset;
      // a strobe while TXE# is high is ignored by the bridge, and the card must send again
      if (txe_n_) {
        ++stats.writes_ignored;
      } else {
        if (now.d_enable != 0xFF) ++stats.writes_without_drive;
        from_card.push_back(now.d_out);
        seen.written = now.d_out;
        ++stats.bytes_from_card;
      }
    }
    if (recording) recorded.push_back(seen);

    if (running) pins_.usb_clkout = 1;
    double period = clock_.period_at(edge_);
    kernel_.at(Time(std::llround(edge_ + clock_to_output)), [this] { update(); });
    kernel_.at(Time(std::llround(edge_ + period / 2)), [this] { pins_.usb_clkout = 0; });
    edge_ += period;
    kernel_.at(Time(std::llround(edge_)), [this] { rising(); });
  }

  void update() {
    std::uniform_real_distribution<double> chance(0, 1);
    rxf_n_ = to_card.empty() || (receive_stall > 0 && chance(random_) < receive_stall);
    txe_n_ = transmit_stall > 0 && chance(random_) < transmit_stall;
    if (!holding_ && !holds_.empty() && stats.bytes_from_card >= holds_.front().first) {
      holding_ = holds_.front().second;
      holds_.pop_front();
    }
    if (holding_ > 0) {
      txe_n_ = 1;
      --holding_;
    }
    presented_ = to_card.empty() ? 0 : to_card.front();
    pins_.usb_rxf_n = rxf_n_;
    pins_.usb_txe_n = txe_n_;
  }

  struct Seen {
    Time when = 0;
    uint8_t rd_n = 1, wr_n = 1, oe_n = 1, d_out = 0, d_enable = 0;
    bool same(const Seen& other) const {
      return rd_n == other.rd_n && wr_n == other.wr_n && oe_n == other.oe_n && d_out == other.d_out &&
             d_enable == other.d_enable;
    }
  };

  Kernel& kernel_;
  Pins& pins_;
  DriftingClock& clock_;
  std::deque<Seen> history_;
  std::mt19937 random_{7};
  double edge_ = 0;
  uint8_t rxf_n_ = 1, txe_n_ = 1;
  uint8_t presented_ = 0;
  std::deque<std::pair<uint64_t, int>> holds_;
  int holding_ = 0;
};

}  // namespace tb
