// Snoop traffic, scoreboard and latency
#pragma once
#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "flit.h"
#include "link.h"

namespace tb {

constexpr double kLatencyBound = 400.0;                 // ns, pin to pin
constexpr double kRoundTrip = 63 * kFlitTime;            // ps, one replay window

struct SnoopRecord {
  int line = 0;
  int opcode = 0;
  uint64_t uid = 0;
  Time first_start = kNever, last_start = 0;
  int copies = 0;
  int answers = 0;
  int answer = 0;
  int expected = 0;
  Time answer_end = 0;
  bool marked = false;
  double raw = 0, adjusted = 0;   // ns
  double removed = 0;             // ns taken out of a marked snoop's span
  double after_event = -1;        // ns from the latest link event to the snoop's first bit, -1 for none kept
  int open_at_send = 0;           // snoops still unanswered when its first copy was sent
};

struct LatencySummary {
  uint64_t clean = 0, marked = 0;
  double clean_worst = 0, clean_mean = 0, marked_worst = 0, marked_raw_worst = 0;
  uint64_t over_bound = 0;
};

// one outbound message seen by the bridge, in arrival order
struct OutboundMessage {
  Message message;
  Time end;
};

// minimal flit-level host for bring-up: snoops, scripted slots, credits
class SnoopTraffic : public Traffic {
 public:
  // knobs
  double snoop_rate = 1.0;
  int bank = -1;                       // every snoop to this bank when >= 0
  bool snooping = false;
  int64_t snoop_budget = -1;           // stop after this many snoops when >= 0
  double invalidate_share = 0.5;
  int line_base = 0, line_mask = 0xFFFF;
  std::function<int(int opcode, int line)> expect = [](int, int) { return int(kRspI); };
  std::deque<Flit> scripted;           // bodies sent ahead of generated snoops
  bool scripted_mode = false;          // directed case: answers are compared in order only
  bool verbose = false;

  // results
  std::vector<SnoopRecord> done;
  std::vector<std::string> errors;
  std::vector<OutboundMessage> other_messages;
  std::vector<OutboundMessage> answers_in_order;
  uint64_t data_chunks = 0, empty_message_flits = 0, message_flits = 0;
  uint64_t snoops_sent = 0;
  int response_credits = 16, request_credits = 8;   // held by the bridge
  int device_credits_owed = 0;                       // to return to the card
  uint64_t credits_returned_rsp = 0, credits_returned_req = 0;
  uint64_t accepted_uids = 0;

  explicit SnoopTraffic(uint32_t seed) : random_(seed) { reset_lines(); }

  void reset_lines() {
    invalidated_.assign(65536, false);
    outstanding_.clear();
    records_.clear();
    by_uid_.clear();
  }

  size_t outstanding() const { return outstanding_.size(); }

  bool next_body(Flit& flit, Time first_bit, uint64_t uid) override {
    (void)first_bit;
    flit = make_header(kMsg, 0, 0);
    bool any = false;
    if (!scripted.empty()) {
      flit = scripted.front();
      scripted.pop_front();
      any = true;
      if (!scripted_mode) register_snoops(flit, uid);
    } else if (snooping && (snoop_budget < 0 || int64_t(snoops_sent) < snoop_budget) &&
               std::uniform_real_distribution<double>(0, 1)(random_) < snoop_rate) {
      int line = pick_line();
      if (line >= 0) {
        int opcode = kSnpData;
        if (!invalidated_[line] && std::uniform_real_distribution<double>(0, 1)(random_) < invalidate_share &&
            invalidate_pool_ > 0)
          opcode = kSnpInv;
        Message message{opcode, 0, line, 0};
        flit.set_slot(0, pack_message(message));
        if (slot_one) {
          uint64_t extra = 0;
          if (slot_one(extra)) flit.set_slot(1, extra);
        }
        register_snoops(flit, uid);
        any = true;
      }
    } else if (slot_one) {
      uint64_t extra = 0;
      if (slot_one(extra)) {
        flit.set_slot(1, extra);
        any = true;
      }
    }
    if (device_credits_owed > 0) {
      flit.set_bit(113, 1);
      --device_credits_owed;
      any = true;
    }
    if (any) bodies_[uid] = flit;
    return any;
  }

  // extra message for slot 1, for example a host request
  std::function<bool(uint64_t&)> slot_one;

  void transmitted(uint64_t uid, Time first_bit, bool repeat) override {
    auto found = by_uid_.find(uid);
    if (found == by_uid_.end()) return;
    for (int index : found->second) {
      SnoopRecord& record = records_[index];
      if (record.first_start == kNever) record.first_start = first_bit;
      record.last_start = first_bit;
      ++record.copies;
    }
    (void)repeat;
  }

  // hooks for the agent model
  std::function<void(const Flit&)> on_inbound_accepted;
  std::function<void(uint64_t)> on_outbound_slot;
  std::function<void(const Flit&)> on_outbound_chunk;

  void acknowledged(uint64_t uid) override {
    ++accepted_uids;
    auto found = bodies_.find(uid);
    if (found == bodies_.end()) return;
    if (on_inbound_accepted) on_inbound_accepted(found->second);
    bodies_.erase(found);
  }

  void accepted(const ReceivedFlit& received) override {
    const Flit& flit = received.flit;
    if (flit.credit_rsp()) { ++response_credits; ++credits_returned_rsp; }
    if (flit.credit_req()) { ++request_credits; ++credits_returned_req; }
    if (flit.type() == kData) {
      ++data_chunks;
      if (on_outbound_chunk) on_outbound_chunk(flit);
      return;
    }
    ++message_flits;
    bool empty = true;
    for (int slot = 0; slot < 2; ++slot) {
      uint64_t raw = flit.slot(slot);
      Message message = unpack_message(raw);
      if (message.opcode == 0) {
        if (raw != 0) error("empty slot %d carries bits %012llx", slot, (unsigned long long)raw);
        continue;
      }
      empty = false;
      if (on_outbound_slot) on_outbound_slot(raw);
      if (!message_padding_clean(raw)) error("slot %d padding not zero", slot);
      if (message.opcode >= kRspI && message.opcode <= kRspCur) {
        answers_in_order.push_back({message, received.last_bit_end});
        if (!scripted_mode) answer(message, received.last_bit_end, received.original_end);
      } else {
        other_messages.push_back({message, received.last_bit_end});
        if (message.opcode >= kRdShared && message.opcode <= kFlipReq) ++device_requests_seen;
      }
    }
    if (empty) ++empty_message_flits;
  }

  void link_event(Time when, const char* what) override {
    events_.push_back(when);
    if (verbose) std::printf("    [host %10.1f ns] %s\n", when / 1000.0, what);
  }
  void lost(Time from, Time to) override {
    if (!lost_.empty() && from <= lost_.back().second) {
      lost_.back().second = std::max(lost_.back().second, to);
      return;
    }
    lost_.push_back({from, to});
  }

  LatencySummary summarize() const {
    LatencySummary summary;
    double total = 0;
    for (const SnoopRecord& record : done) {
      if (record.answers != 1) continue;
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

  // answers still owed, and the snoops behind them
  std::vector<SnoopRecord> unanswered() const {
    std::vector<SnoopRecord> result;
    for (auto& entry : outstanding_) result.push_back(records_.at(entry.second));
    return result;
  }

  uint64_t device_requests_seen = 0;

 private:
  int pick_line() {
    for (int attempt = 0; attempt < 64; ++attempt) {
      int line = (line_base + int(random_() & uint32_t(line_mask))) & 0xFFFF;
      if (bank >= 0) line = (line & ~7) | bank;
      if (outstanding_.count(line) || invalidated_[line]) continue;
      return line;
    }
    return -1;
  }

  void register_snoops(const Flit& flit, uint64_t uid) {
    if (flit.type() != kMsg) return;
    for (int slot = 0; slot < 2; ++slot) {
      Message message = unpack_message(flit.slot(slot));
      if (message.opcode < kSnpData || message.opcode > kSnpCur) continue;
      SnoopRecord record;
      record.line = message.line;
      record.opcode = message.opcode;
      record.uid = uid;
      record.expected = expect(message.opcode, message.line);
      if (outstanding_.count(message.line))
        error("bench sent a second snoop of line %04x while one is open", message.line);
      int index = int(records_.size());
      records_.push_back(record);
      outstanding_[message.line] = index;
      by_uid_[uid].push_back(index);
      ++snoops_sent;
      if (message.opcode == kSnpInv) {
        invalidated_[message.line] = true;
        --invalidate_pool_;
      }
    }
  }

  void answer(const Message& message, Time end, Time original_end) {
    if (original_end == 0 || original_end > end) original_end = end;
    auto found_first = outstanding_.find(message.line);
    if (found_first != outstanding_.end() && original_end < records_[found_first->second].last_start) original_end = end;
    auto found = outstanding_.find(message.line);
    if (found == outstanding_.end()) {
      bool earlier = std::any_of(done.begin(), done.end(), [&](const SnoopRecord& r) { return r.line == message.line; });
      error("%s for line %04x %s", outbound_name(message.opcode), message.line,
            earlier ? "answered twice (duplicate)" : "with no snoop outstanding");
      return;
    }
    SnoopRecord record = records_[found->second];
    outstanding_.erase(found);
    record.answers = 1;
    record.answer = message.opcode;
    record.answer_end = end;
    if (record.answer != record.expected)
      error("%s of line %04x answered %s, expected %s", inbound_name(record.opcode), record.line,
            outbound_name(record.answer), outbound_name(record.expected));
    if (message.tag != 0) error("answer for line %04x carries tag %d", message.line, message.tag);

    // Mark snoops in flight across a replay or retrain. The adjusted figure ends with the first
    // copy of the answering flit and leaves out repeated, control, training and unaligned time.
    record.raw = double(end - record.first_start) / 1000.0;
    bool event = std::any_of(events_.begin(), events_.end(),
                             [&](Time t) { return t >= record.first_start && t <= end; });
    auto lost_between = [&](Time from_time, Time to_time) {
      double total = 0;
      for (auto& interval : lost_) {
        Time from = std::max(interval.first, from_time), to = std::min(interval.second, to_time);
        if (to > from) total += double(to - from);
      }
      return total;
    };
    double lost_window = lost_between(record.first_start, end);
    record.marked = record.copies > 1 || event || lost_window > 0 || original_end != end;
    record.adjusted = (double(original_end - record.last_start) - lost_between(record.last_start, original_end)) / 1000.0;
    if (verbose && record.marked)
      std::printf("    [host] marked snoop %04x raw %.1f ns adjusted %.1f ns copies %d\n", record.line, record.raw,
                  record.adjusted, record.copies);
    done.push_back(record);

    // forget history older than any open snoop
    Time oldest = end;
    for (auto& entry : outstanding_) oldest = std::min(oldest, records_[entry.second].first_start);
    while (!events_.empty() && events_.front() + Time(kRoundTrip) < oldest) events_.pop_front();
    while (!lost_.empty() && lost_.front().second < oldest) lost_.pop_front();
  }

  void error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[256];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    if (errors.size() < 50) errors.push_back(text);
    if (verbose) std::printf("    [host] error: %s\n", text);
  }

  std::mt19937 random_;
  std::vector<bool> invalidated_;
  int invalidate_pool_ = 30000;
  std::map<int, int> outstanding_;
  std::vector<SnoopRecord> records_;
  std::unordered_map<uint64_t, std::vector<int>> by_uid_;
  std::unordered_map<uint64_t, Flit> bodies_;
  std::deque<Time> events_;
  std::deque<std::pair<Time, Time>> lost_;
};

}  // namespace tb
