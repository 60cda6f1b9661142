// Host model at the pins
#pragma once
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "../../model/host/host_model.hpp"
#include "flit.h"
#include "kernel.h"
#include "phy.h"
#include "traffic.h"

namespace tb {

struct HostLinkStatistics {
  uint64_t sent_new = 0, sent_repeat = 0, sent_other = 0;
  uint64_t received = 0, received_accepted = 0, received_crc_errors = 0, received_training = 0;
  uint64_t received_idle = 0, received_control = 0, received_dropped = 0;
  uint64_t replay_requests_sent = 0, replay_requests_received = 0, resumes_received = 0;
  uint64_t inbound_corrupted = 0, outbound_corrupted = 0, host_link_resets = 0, retrains = 0;
  uint64_t replay_mismatches = 0, window_overruns = 0, acknowledged = 0;
  uint64_t trained_fillers = 0, resumes_without_fillers = 0;
  uint64_t window_held = 0;   // outbound IDLE flits that the card chose because its window was full
  int max_outbound_window = 0;
};

inline mantelet::u128 to_bits(const Flit& flit) { return (mantelet::u128(flit.high) << 64) | flit.low; }
inline Flit to_flit(mantelet::u128 bits) {
  Flit flit;
  flit.high = uint64_t(bits >> 64);
  flit.low = uint64_t(bits);
  return flit;
}

// The host model plays the bridge and the host: it sends each inbound flit at the driver's flit
// boundary and takes each outbound flit from the sampler. The bench adds the wire, the latency
// scoreboard and the checks of the card's link behaviour that the host model does not make.
class HostBridge {
 public:
  HostLinkStatistics stats;
  std::vector<std::string> errors;
  std::vector<SnoopRecord> done;
  bool verbose = false;
  bool snooping = false;
  std::deque<Time> fresh_times;    // first bit of each new sequenced flit on the pins, in order
  std::deque<uint64_t> fresh_clocks;   // the flit count on the pins of each new sequenced flit
  std::deque<Time> answer_times;   // last bit of each answer taken, in order

  // observers of what crossed the link
  std::function<void(const mantelet::RxFlit&)> on_accepted;   // inbound flits the card took, in order
  std::function<void(const mantelet::Message&)> on_message;   // outbound slots the host took
  std::function<void(mantelet::u128)> on_chunk;               // outbound chunk bodies the host took
  std::function<void(bool)> set_clock;                        // forwarded clock of the next flit time
  // may fill the free slots of each new flit that the host model composes, or make a message
  // flit where it has none, and returns true when the flit is to be sent
  std::function<bool(mantelet::Flit&, bool)> fill_slots;

  explicit HostBridge(const mantelet::HostSettings& settings) : settings_(settings) {
    card_reset();
  }

  // a card reset starts a new session on both sides of the link
  void card_reset() {
    if (host_) retired_injections_.insert(retired_injections_.end(), host_->injections().begin(),
                                          host_->injections().end());
    absorb_host_errors();
    host_ = std::make_unique<mantelet::HostModel>(settings_);
    host_->set_traffic(snooping);
    host_->on_message = [this](const mantelet::Message& message) { outbound_message(message); };
    host_->on_chunk = [this](mantelet::u128 body) {
      if (on_chunk) on_chunk(body);
    };
    auto original = host_->link().compose;
    host_->link().compose = [this, original](mantelet::Flit& flit) {
      if (!scripted_.empty() && script_credit(scripted_.front())) {
        flit = scripted_.front();
        scripted_.pop_front();
        return true;
      }
      bool filled = original(flit);
      if (fill_slots && fill_slots(flit, filled)) return true;
      return filled;
    };
    host_errors_seen_ = 0;
    sent_new_.clear();
    card_ack_ = 0;
    accepted_index_ = 0;
    open_.clear();
    records_.clear();
    pending_.assign(64, Pending());
    accepted_copy_.assign(64, Pending());
    first_end_.assign(64, 0);
    chosen_at_.assign(64, 0);
    resume_wait_ = false;
    held_by_window_.clear();
    choice_to_pins_ = 0;
    acks_sent_.clear();
    inbound_line_.clear();
    outbound_line_.clear();
    events_.clear();
    recent_events_.clear();
    lost_.clear();
    was_running_ = false;
    fillers_seen_ = false;
    holding_credits_ = false;
    credits_held_ = 0;
    credit_cleared_.fill(false);
  }

  mantelet::HostModel& host() { return *host_; }
  bool link_up() const { return host_->link().running(); }
  bool traffic_flowing() const { return stats.received_accepted > 0 || stats.received_idle > 4; }
  size_t outstanding() const { return open_.size(); }
  uint64_t snoops_sent() const { return records_.size(); }
  size_t unacknowledged() const { return sent_new_.size(); }
  uint64_t accepted_by_card() const { return accepted_index_; }
  bool drained() const { return open_.empty() && sent_new_.empty() && host_->idle() && scripted_.empty(); }
  void set_traffic(bool on) {
    snooping = on;
    host_->set_traffic(on);
  }

  // damage the next sequenced flits on the wire, after their CRC
  void corrupt_inbound(int count) { corrupt_in_ += count; }
  void corrupt_outbound(int count) { corrupt_out_ += count; }

  // flits of the bridge's own share of the round trip, each way
  void set_wire_delay(int flits) { wire_delay_ = flits; }

  // Keep back the device-request credits that the host model returns. Each credit bit that it sets
  // in a new sequenced flit is cleared on the wire, and every copy of that number is sent the same.
  // The release owes them all to the card again through the host model.
  void hold_credits(bool hold) {
    holding_credits_ = hold;
    if (hold || !credits_held_) return;
    host_->link().owe(mantelet::LinkEndpoint::credit_rsp, credits_held_);
    credits_held_ = 0;
  }
  unsigned credits_held() const { return credits_held_; }

  // The transmit link's choices, where the bench can read them: when each new number was chosen,
  // and each IDLE flit chosen because the window was full. The time from a choice to the flit's
  // first bit on the pins is learnt from the new flits.
  void card_new_flit(Time chosen, unsigned seq) { chosen_at_[seq & 63] = chosen; }
  void card_window_full(Time chosen) { held_by_window_.push_back(chosen); }

  // the skew of the latest inbound lane behind the earliest, ps
  void set_lane_spread(double ps) { lane_spread_ = ps; }

  // messages that the host model does not make itself, sent ahead of its own flits on lines
  // outside its window; their answers are expected by the agent model, not by the host model
  void script(const mantelet::Flit& flit) {
    scripted_.push_back(flit);
    for (unsigned slot = 0; slot < 2 && flit.type == mantelet::FLIT_MSG; ++slot) {
      mantelet::Message message = flit.slot(slot);
      if (message.opcode) scripted_lines_.insert(message.line);
    }
    if (flit.type == mantelet::FLIT_DATA) scripted_lines_.insert(mantelet::chunk_address(flit.body));
  }
  bool script_done() const { return scripted_.empty() && timed_.empty(); }

  // a line that messages made outside the host model use, as script() marks them
  void mark_scripted(uint16_t line) { scripted_lines_.insert(line); }

  // a scripted flit that must reach the pins in the flit time numbered pin_clock, counted as
  // flit_clock() counts them
  void script_at(uint64_t pin_clock, const mantelet::Flit& flit) {
    timed_.push_back({pin_clock, flit});
    for (unsigned slot = 0; slot < 2 && flit.type == mantelet::FLIT_MSG; ++slot)
      if (flit.slot(slot).opcode) scripted_lines_.insert(flit.slot(slot).line);
  }
  uint64_t flit_clock() const { return flit_clock_; }

  // every injection the host model made in this test, across card resets
  std::vector<mantelet::Injection> injections() const {
    auto all = retired_injections_;
    all.insert(all.end(), host_->injections().begin(), host_->injections().end());
    return all;
  }

  // host findings, less those on lines that only scripted messages touched
  void absorb_host_errors() {
    if (!host_) return;
    const auto& found = host_->errors();
    for (; host_errors_seen_ < found.size(); ++host_errors_seen_) {
      const std::string& text = found[host_errors_seen_];
      bool scripted = false;
      for (uint16_t line : scripted_lines_) {
        char name[16];
        std::snprintf(name, sizeof name, "0x%04x", line);
        if (text.find(name) != std::string::npos) scripted = true;
      }
      if (!scripted) error("host model: %s", text.c_str());
    }
  }

  // next flit on the inbound lanes
  Flit next_flit(Time first_bit) {
    ++flit_clock_;

    // The flit composed now leaves the bridge's wire after wire_delay_ more flit times
    while (!timed_.empty() && timed_.front().first <= flit_clock_ + uint64_t(wire_delay_)) {
      if (timed_.front().first < flit_clock_ + uint64_t(wire_delay_))
        error("timed flit for pin flit %llu composed at %llu", (unsigned long long)timed_.front().first,
              (unsigned long long)(flit_clock_ + uint64_t(wire_delay_)));
      scripted_.push_front(timed_.front().second);
      timed_.pop_front();
    }
    const mantelet::LinkStats before = host_->link().stats();
    mantelet::WireFlit wire = host_->transmit();
    const mantelet::LinkStats& after = host_->link().stats();
    Outgoing out;
    out.fresh = after.sent_new > before.sent_new;
    out.repeat = after.resent > before.resent;
    if (out.fresh || out.repeat) wire.bits = keep_credit(wire.bits, out.fresh);
    out.wire = wire;
    out.original = wire.bits;
    out.replay_request = after.replay_requests > before.replay_requests;
    if (after.link_resets > before.link_resets) {
      ++stats.host_link_resets;
      link_event(first_bit, "bridge reset its lanes");
    }

    // damage a sequenced flit after its crc
    if ((out.fresh || out.repeat) && corrupt_in_ > 0) {
      --corrupt_in_;
      out.wire.bits ^= mantelet::u128(1) << (16 + (flit_clock_ * 37) % 112);
      out.damaged = true;
      ++stats.inbound_corrupted;
    }
    if (out.fresh) sent_new_.push_back(mantelet::Flit::unpack(wire.bits));

    // the bridge's share of the round trip
    inbound_line_.push_back(out);
    if (int(inbound_line_.size()) <= wire_delay_) {
      Outgoing filler;
      filler.wire.bits = mantelet::training_flit(mantelet::TRAIN_FILL_UNTRAINED);
      if (link_up()) filler.wire.bits = idle_bits();
      return on_pins(filler, first_bit);
    }
    Outgoing next = inbound_line_.front();
    inbound_line_.pop_front();
    return on_pins(next, first_bit);
  }

  // one flit taken off the outbound lanes
  void receive(const ReceivedFlit& received) {
    outbound_line_.push_back(received);
    if (int(outbound_line_.size()) <= wire_delay_) return;
    ReceivedFlit next = outbound_line_.front();
    outbound_line_.pop_front();
    take(next);
  }

  void lane_event(Time when, const char* what) { link_event(when, what); }

  LatencySummary summarize() const {
    LatencySummary summary;
    double total = 0;
    for (const SnoopRecord& record : done) {
      if (record.marked) {
        ++summary.marked;
        summary.marked_worst = std::max(summary.marked_worst, record.adjusted);
        summary.marked_raw_worst = std::max(summary.marked_raw_worst, record.raw);
        if (record.adjusted > kLatencyBound) ++summary.over_bound;
      } else {
        ++summary.clean;
        total += record.raw;
        summary.clean_worst = std::max(summary.clean_worst, record.raw);
        if (record.raw > kLatencyBound) ++summary.over_bound;
      }
    }
    summary.clean_mean = summary.clean ? total / double(summary.clean) : 0;
    return summary;
  }

  std::vector<SnoopRecord> unanswered() const {
    std::vector<SnoopRecord> result;
    for (auto& entry : open_) result.push_back(records_.at(entry.second));
    return result;
  }

 private:
  struct Outgoing {
    mantelet::WireFlit wire;
    mantelet::u128 original = 0;   // the bits before any damage on the wire
    bool fresh = false, repeat = false, replay_request = false, damaged = false;
  };
  struct Pending {
    bool valid = false;
    mantelet::u128 content = 0;
  };

  mantelet::u128 idle_bits() const {
    mantelet::Flit idle;
    idle.type = mantelet::FLIT_IDLE;
    return idle.pack();
  }

  // a copy of a sequenced flit with its device-request credit cleared, while one is kept back
  mantelet::u128 keep_credit(mantelet::u128 bits, bool fresh) {
    unsigned seq = unsigned(mantelet::bits(bits, 125, 120));
    if (fresh) credit_cleared_[seq] = holding_credits_ && mantelet::bits(bits, 113, 113);
    if (!credit_cleared_[seq]) return bits;
    if (fresh) ++credits_held_;
    mantelet::Flit flit = mantelet::Flit::unpack(bits);
    flit.cr_rsp = false;
    return flit.pack();
  }

  bool script_credit(const mantelet::Flit& flit) {
    if (flit.type != mantelet::FLIT_MSG) return true;
    unsigned responses = 0, requests = 0;
    for (unsigned slot = 0; slot < 2; ++slot) {
      unsigned opcode = flit.slot(slot).opcode;
      responses += opcode == mantelet::OP_GO || opcode == mantelet::OP_GO_FLIP;
      requests += opcode == mantelet::OP_MEM_RD || opcode == mantelet::OP_MEM_WR;
    }
    auto& link = host_->link();
    if (link.credits(mantelet::LinkEndpoint::credit_rsp) < responses ||
        link.credits(mantelet::LinkEndpoint::credit_req) < requests)
      return false;
    for (unsigned i = 0; i < responses; ++i) link.take_credit(mantelet::LinkEndpoint::credit_rsp);
    for (unsigned i = 0; i < requests; ++i) link.take_credit(mantelet::LinkEndpoint::credit_req);
    return true;
  }

  // bookkeeping when a flit reaches the pins
  Flit on_pins(const Outgoing& out, Time first_bit) {
    if (set_clock) set_clock(out.wire.clock);
    mantelet::u128 bits = out.wire.bits;
    bool training = mantelet::training_byte(bits) >= 0;
    if (!training) {
      Time whole = first_bit + Time(kFlitTime + lane_spread_);
      acks_sent_.push_back({whole, unsigned(mantelet::bits(bits, 119, 114))});
      if (acks_sent_.size() > 512) acks_sent_.pop_front();
    }
    if (out.replay_request) {
      ++stats.replay_requests_sent;
      link_event(first_bit, "replay requested by the bridge");
    }
    if (out.fresh) {
      ++stats.sent_new;
      fresh_times.push_back(first_bit);
      fresh_clocks.push_back(flit_clock_);
    }
    else if (out.repeat) ++stats.sent_repeat;
    else ++stats.sent_other;

    // snoops in slot 0 or 1 of a sequenced message flit, first copy or repeat
    if ((out.fresh || out.repeat) && mantelet::bits(out.original, 127, 126) == mantelet::FLIT_MSG) {
      mantelet::Flit flit = mantelet::Flit::unpack(out.original);
      for (unsigned slot = 0; slot < 2; ++slot) {
        mantelet::Message message = flit.slot(slot);
        if (message.opcode < mantelet::OP_SNP_DATA || message.opcode > mantelet::OP_SNP_CUR) continue;
        if (out.fresh) {
          if (open_.count(message.line)) error("bench sent a second snoop of line %04x while one is open", message.line);
          SnoopRecord record;
          record.line = message.line;
          record.opcode = int(message.opcode);
          record.first_start = first_bit;
          record.last_start = first_bit;
          record.copies = 1;
          record.open_at_send = int(open_.size());
          open_[message.line] = records_.size();
          records_.push_back(record);
        } else {
          auto found = open_.find(message.line);
          if (found == open_.end()) continue;
          SnoopRecord& record = records_[found->second];
          record.last_start = first_bit;
          ++record.copies;
        }
      }
    }
    return to_flit(bits);
  }

  void take(const ReceivedFlit& received) {
    ++stats.received;
    mantelet::u128 bits = to_bits(received.flit);
    if (last_end_ && received.first_bit > last_end_ + Time(kFlitTime / 2)) lost(last_end_, received.first_bit);
    last_end_ = std::max(last_end_, received.last_bit_end);

    // training from the card
    if (mantelet::training_byte(bits) >= 0) {
      ++stats.received_training;
      if (verbose)
        std::printf("    [host %10.1f ns] training byte %02x from the card, bridge %s\n", received.first_bit / 1000.0,
                    mantelet::training_byte(bits), host_->link().trained() ? "trained" : "not trained");
      lost(received.first_bit, received.last_bit_end);
      resume_wait_ = false;
      if (mantelet::training_byte(bits) == mantelet::TRAIN_FILL_TRAINED) {
        ++stats.trained_fillers;
        fillers_seen_ = true;
      }
      if (was_running_) {
        fillers_seen_ = mantelet::training_byte(bits) == mantelet::TRAIN_FILL_TRAINED;
        ++stats.retrains;
        link_event(received.first_bit, "training flits from the card");
        was_running_ = false;
      }
      deliver_to_host(bits, received);
      return;
    }

    unsigned type = unsigned(mantelet::bits(bits, 127, 126));
    bool sequenced = type == mantelet::FLIT_MSG || type == mantelet::FLIT_DATA;
    if (sequenced && corrupt_out_ > 0 && mantelet::Flit::crc_good(bits)) {
      --corrupt_out_;
      bits ^= mantelet::u128(1) << 77;
      ++stats.outbound_corrupted;
    }
    if (!mantelet::Flit::crc_good(bits)) {
      ++stats.received_crc_errors;
      lost(received.first_bit, received.last_bit_end);
      unsigned expected = expected_seq();
      if (first_end_[expected] == 0) first_end_[expected] = received.last_bit_end;
      deliver_to_host(bits, received);
      return;
    }

    // acknowledge: the card has taken every inbound flit before it
    card_acknowledge(unsigned(mantelet::bits(bits, 119, 114)));
    mantelet::Flit flit = mantelet::Flit::unpack(bits);
    if (type == mantelet::FLIT_CTRL) {
      ++stats.received_control;
      lost(received.first_bit, received.last_bit_end);
      if (flit.control_code() == mantelet::CTRL_REPLAY) {
        ++stats.replay_requests_received;
        link_event(received.first_bit, "replay requested by the card");
      } else if (flit.control_code() == mantelet::CTRL_RESUME) {
        ++stats.resumes_received;
        begin_resume_wait();

        // A card that sends RESUME without a trained filler first leaves a bridge that waits for
        // the filler untrained. Count it, and show the host model the filler that the RESUME
        // implies, so that the rest of the run still tests the link.
        if (host_->link().trained() && !host_->link().running()) {
          if (!fillers_seen_) ++stats.resumes_without_fillers;
          mantelet::WireFlit filler;
          filler.bits = mantelet::training_flit(mantelet::TRAIN_FILL_TRAINED);
          host_->receive(filler);
        }
        fillers_seen_ = false;
        if (verbose)
          std::printf("    [host %10.1f ns] RESUME %u from the card, bridge %s\n", received.first_bit / 1000.0, flit.seq,
                      host_->link().trained() ? "trained" : "not trained");
      }
      deliver_to_host(bits, received);
      return;
    }
    if (type == mantelet::FLIT_IDLE) {
      ++stats.received_idle;
      resume_wait(received, false, 0);
      if (held_by_window(received.first_bit)) {
        ++stats.window_held;
        lost(received.first_bit, received.last_bit_end);
      }
      deliver_to_host(bits, received);
      return;
    }

    // sequenced: a second copy of a number is replay time, and it must carry the same contents
    unsigned seq = flit.seq;
    mantelet::u128 content = bits & ~((mantelet::u128(0x3F) << 114) | mantelet::u128(0xFFFF));
    bool fresh = chosen_fresh(seq, received.first_bit);
    if (!fresh) check_copy(seq, content);
    uint64_t accepted_before = host_->link().stats().accepted;
    resume_wait(received, true, seq);

    // Date the answers in this flit to the first copy of its number. The copy handed to the host
    // model carries that time, because the answers are taken while it is delivered.
    ReceivedFlit dated = received;
    dated.original_end = first_end_[seq] ? first_end_[seq] : received.last_bit_end;
    if (first_end_[seq] && dated.original_end < received.last_bit_end) lost(received.first_bit, received.last_bit_end);
    deliver_to_host(bits, dated);
    bool accepted = host_->link().stats().accepted != accepted_before;
    if (accepted && !first_end_[seq] && chosen_at_[seq] && chosen_at_[seq] < received.first_bit &&
        received.first_bit - chosen_at_[seq] < Time(8 * kFlitTime))
      choice_to_pins_ = received.first_bit - chosen_at_[seq];
    if (!accepted) {
      ++stats.received_dropped;
      if (!fresh && duplicate(seq, content)) {
        lost(received.first_bit, received.last_bit_end);
        return;
      }
      if (!first_end_[seq]) first_end_[seq] = received.last_bit_end;
      if (!pending_[seq].valid || fresh) pending_[seq] = {true, content};
      return;
    }
    ++stats.received_accepted;
    first_end_[seq] = 0;
    pending_[seq].valid = false;
    accepted_copy_[seq] = {true, content};

    // The window that the card kept open is at least its number less the newest acknowledge whose
    // flit lay whole on every inbound lane before this flit's first bit left the card.
    auto reach = std::find_if(acks_sent_.rbegin(), acks_sent_.rend(),
                              [&](const std::pair<Time, unsigned>& sent) { return sent.first <= received.first_bit; });
    if (reach != acks_sent_.rend()) {
      int window = ((int(seq) - int(reach->second)) & 63) + 1;
      if (verbose && window > 63)
        std::printf("    [host %10.1f ns] number %u left the card, newest acknowledge that could reach it %u\n",
                    received.first_bit / 1000.0, seq, reach->second);
      stats.max_outbound_window = std::max(stats.max_outbound_window, window);
    }
  }

  void deliver_to_host(mantelet::u128 bits, const ReceivedFlit& received) {
    current_ = received;
    if (!current_.original_end) current_.original_end = received.last_bit_end;
    mantelet::WireFlit wire;
    wire.bits = bits;
    host_->receive(wire);
    if (host_->link().running()) was_running_ = true;
  }

  // A copy is a new flit when the card chose it as one. Without the card's choices, a dropped
  // copy equal to the accepted flit of its number counts as a late duplicate, which a new flit
  // with the same contents as the flit 64 numbers before it would also match.
  bool chosen_fresh(unsigned seq, Time first_bit) const {
    if (!choice_to_pins_ || !chosen_at_[seq]) return false;
    Time chosen = chosen_at_[seq] + choice_to_pins_;
    Time apart = chosen > first_bit ? chosen - first_bit : first_bit - chosen;
    return apart < Time(kFlitTime / 2);
  }

  // After a retrain the card can replay only once the bridge's RESUME has reached it, so every
  // outbound flit from the card's RESUME to the first copy of the number that the bridge expects
  // is retrain time. The wait is given up after 128 flits.
  void begin_resume_wait() {
    resume_wait_ = true;
    resume_wait_flits_ = 0;
  }
  void resume_wait(const ReceivedFlit& received, bool sequenced, unsigned seq) {
    if (!resume_wait_) return;
    if ((sequenced && seq == expected_seq()) || ++resume_wait_flits_ > 128) {
      resume_wait_ = false;
      return;
    }
    lost(received.first_bit, received.last_bit_end);
  }

  // an IDLE flit whose choice the card made with its window full
  bool held_by_window(Time first_bit) {
    if (!choice_to_pins_ || first_bit < choice_to_pins_) return false;
    Time chosen = first_bit - choice_to_pins_;
    while (!held_by_window_.empty() && held_by_window_.front() + Time(kFlitTime / 2) < chosen) held_by_window_.pop_front();
    return !held_by_window_.empty() && held_by_window_.front() <= chosen + Time(kFlitTime / 2);
  }

  // The host model's receiver expects the number after its last accepted flit. The acknowledge
  // of the last flit it sent can lag that by the flits accepted since, so it would date a damaged
  // copy to the number before it.
  unsigned expected_seq() const { return unsigned(host_->link().stats().accepted & 63); }

  // Every copy of a number must carry what its other copies carried. A dropped copy equal to
  // the last accepted flit of its number is a late duplicate. Any other dropped copy is held and
  // must match the copy that is accepted next under that number.
  bool duplicate(unsigned seq, mantelet::u128 content) const {
    return accepted_copy_[seq].valid && accepted_copy_[seq].content == content;
  }
  void check_copy(unsigned seq, mantelet::u128 content) {
    if (duplicate(seq, content) || !pending_[seq].valid || pending_[seq].content == content) return;
    ++stats.replay_mismatches;
    error("outbound number %u came again with other contents (%s before, %s now)", seq,
          mantelet::hex128(pending_[seq].content).c_str(), mantelet::hex128(content).c_str());
  }

  void card_acknowledge(unsigned ack) {
    unsigned advance = (ack - card_ack_) & 63;
    if (advance > sent_new_.size()) return;
    for (unsigned i = 0; i < advance; ++i) {
      mantelet::Flit flit = sent_new_.front();
      sent_new_.pop_front();
      mantelet::RxFlit rx;
      rx.type = flit.type;
      rx.body = flit.body;
      rx.index = uint32_t(accepted_index_++);
      ++stats.acknowledged;
      if (on_accepted) on_accepted(rx);
    }
    card_ack_ = ack;
  }

  void outbound_message(const mantelet::Message& message) {
    if (on_message) on_message(message);
    bool answer = (message.opcode >= mantelet::OP_RSP_I && message.opcode <= mantelet::OP_RSP_CUR) ||
                  message.opcode == mantelet::OP_RSP_CUR_FWD_M;
    if (!answer) return;
    Time end = current_.last_bit_end, original_end = current_.original_end;
    answer_times.push_back(end);
    if (original_end == 0 || original_end > end) original_end = end;
    auto found = open_.find(message.line);
    if (found == open_.end()) {
      error("%s for line %04x with no snoop outstanding", mantelet::outbound_name(message.opcode), message.line);
      return;
    }
    SnoopRecord record = records_[found->second];
    open_.erase(found);
    if (original_end < record.last_start) original_end = end;
    record.answers = 1;
    record.answer = int(message.opcode);
    record.answer_end = end;
    if (message.tag != 0 || message.state != 0) error("answer for line %04x carries a tag or state", message.line);

    // mark snoops in flight across a replay or retrain, and take out the replay time
    record.raw = double(end - record.first_start) / 1000.0;
    bool event = std::any_of(events_.begin(), events_.end(),
                             [&](Time t) { return t >= record.first_start && t <= end; });
    double lost_window = lost_between(record.first_start, end);
    record.marked = record.copies > 1 || event || lost_window > 0 || original_end != end;
    // The answering flit's own time always counts, even where its first copy was damaged or sent
    // while the card waited for the bridge's RESUME.
    Time answer_start = original_end > Time(kFlitTime) ? original_end - Time(kFlitTime) : 0;
    double removed = lost_between(record.last_start, std::max(answer_start, record.last_start));
    record.adjusted = (double(original_end - record.last_start) - removed) / 1000.0;
    record.removed = removed / 1000.0;
    for (Time t : recent_events_)
      if (t <= record.first_start) record.after_event = double(record.first_start - t) / 1000.0;
    if (verbose && record.marked)
      std::printf("    [host] marked snoop %04x raw %.1f ns adjusted %.1f ns copies %d: sent %.1f, last copy %.1f, "
                  "answer %.1f, first copy of the answer %.1f, removed %.1f ns\n",
                  record.line, record.raw, record.adjusted, record.copies, record.first_start / 1000.0,
                  record.last_start / 1000.0, end / 1000.0, original_end / 1000.0,
                  removed / 1000.0);
    done.push_back(record);

    // forget history older than any open snoop
    Time oldest = end;
    for (auto& entry : open_) oldest = std::min(oldest, records_[entry.second].first_start);
    while (!events_.empty() && events_.front() + Time(kRoundTrip) < oldest) events_.pop_front();
    while (!lost_.empty() && lost_.front().second < oldest) lost_.pop_front();
  }

  double lost_between(Time from_time, Time to_time) const {
    double total = 0;
    for (auto& interval : lost_) {
      Time from = std::max(interval.first, from_time), to = std::min(interval.second, to_time);
      if (to > from) total += double(to - from);
    }
    return total;
  }

  void link_event(Time when, const char* what) {
    events_.push_back(when);
    recent_events_.push_back(when);
    if (recent_events_.size() > 32) recent_events_.pop_front();
    if (verbose) std::printf("    [host %10.1f ns] %s\n", when / 1000.0, what);
  }
  void lost(Time from, Time to) {
    if (!lost_.empty() && from <= lost_.back().second) {
      lost_.back().second = std::max(lost_.back().second, to);
      return;
    }
    lost_.push_back({from, to});
  }

  void error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[300];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    if (errors.size() < 50) errors.push_back(text);
    if (verbose) std::printf("    [host] error: %s\n", text);
  }

  mantelet::HostSettings settings_;
  std::unique_ptr<mantelet::HostModel> host_;
  std::vector<mantelet::Injection> retired_injections_;
  size_t host_errors_seen_ = 0;
  std::deque<mantelet::Flit> scripted_;
  std::deque<std::pair<uint64_t, mantelet::Flit>> timed_;
  std::set<uint16_t> scripted_lines_;
  std::deque<mantelet::Flit> sent_new_;
  unsigned card_ack_ = 0;
  uint64_t accepted_index_ = 0;
  std::map<int, size_t> open_;
  std::vector<SnoopRecord> records_;
  std::vector<Pending> pending_, accepted_copy_;
  std::vector<Time> first_end_;
  bool resume_wait_ = false;
  unsigned resume_wait_flits_ = 0;
  std::vector<Time> chosen_at_;
  std::deque<Time> held_by_window_;
  Time choice_to_pins_ = 0;
  std::deque<std::pair<Time, unsigned>> acks_sent_;   // when each acknowledge lay whole on the pins
  double lane_spread_ = 0;
  std::deque<Outgoing> inbound_line_;
  std::deque<ReceivedFlit> outbound_line_;
  std::deque<Time> events_;
  std::deque<Time> recent_events_;   // kept for the figures, whatever the open snoops
  std::deque<std::pair<Time, Time>> lost_;
  ReceivedFlit current_;
  Time last_end_ = 0;
  bool was_running_ = false;
  bool fillers_seen_ = false;
  uint64_t flit_clock_ = 0;
  int corrupt_in_ = 0, corrupt_out_ = 0;
  int wire_delay_ = 0;
  bool holding_credits_ = false;
  unsigned credits_held_ = 0;
  std::array<bool, 64> credit_cleared_{};
};

}  // namespace tb
