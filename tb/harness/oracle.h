// Agent model as the checker
#pragma once
#include <array>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "../../model/agent/agent_model.hpp"
#include "flit.h"

namespace tb {

// feeds the bit-exact model what the bridge saw, in a legal order
// kind of one bank's pass record in stage M
inline unsigned pass_record_kind(const uint32_t* words) { return (words[3] >> 18) & 15; }

class AgentCheck {
 public:
  AgentCheck() { model_ = std::make_unique<mantelet::AgentModel>(); }

  // a new session after a card reset
  // With the engine's port watched, the card's own flit index shows the new session: it starts
  // again at 0 with the first flit after the reset, so the reset is applied there.
  void card_reset() {
    if (bank_passes) return;
    reset_model();
  }
  void reset_model() {
    model_->card_reset();
    index_ = 0;
    slots_.clear();
    writes_.clear();
    chunk_active_ = false;
  }

  // Passes are read from the banks' stage M when the bench can see it. Otherwise every message
  // takes one pass in its bank in arrival order.
  bool bank_passes = false;

  // an accepted-flit word at the engine's port: {TYPE[1:0], BODY[95:0], INDEX[31:0], STAMP[15:0]}
  void port_flit(const uint32_t* words) {
    mantelet::RxFlit rx;
    rx.type = unsigned(field(words, 145, 144));
    rx.body = (mantelet::u128(field(words, 143, 112)) << 64) | (mantelet::u128(field(words, 111, 80)) << 32) |
              field(words, 79, 48);
    rx.index = uint32_t(field(words, 47, 16));
    rx.time = uint32_t(field(words, 161, 146));
    if (rx.index == 0 && index_ != 0) reset_model();
    model_->flit(rx);
    ++inbound_count_;
    index_ = rx.index + 1;

    // Reserved opcodes and stray chunks are logged by the decoder, so they pass here
    if (rx.type == mantelet::FLIT_MSG) {
      mantelet::Flit flit;
      flit.body = rx.body;
      auto& slots = slots_[rx.index];
      for (unsigned slot = 0; slot < 2; ++slot) {
        mantelet::Message message = flit.slot(slot);
        slots[slot] = {message.opcode, mantelet::bank_of(message.line), false};
        if (message.opcode == mantelet::OP_MEM_WR) writes_[message.line].push_back({rx.index, slot});
        if (message.opcode >= 8) message_pass(mantelet::bank_of(message.line), rx.index, slot);
      }
    } else if (rx.type == mantelet::FLIT_DATA) {
      uint32_t saved = index_;
      index_ = rx.index;
      data_flit(rx.body);
      index_ = saved;
    }
  }

  // one bank's pass record in stage M
  void bank_pass(unsigned bank, const uint32_t* words) {
    unsigned kind = unsigned(field(words, 117, 114));
    bool attached = field(words, 113, 113);
    uint16_t line = uint16_t((field(words, 112, 100) << 3) | bank);
    unsigned tag = unsigned(field(words, 99, 92));
    uint32_t pass_time = uint32_t(field(words, 31, 0));
    if ((kind >= 7 && kind <= 10) || kind == 12) latest_time_ = pass_time;

    // Give the model TIME at every pass, because a read that a GO completes is checked, and its
    // entry stamped, with the TIME of the GO pass
    model_->inbound_time(pass_time);

    // The pass carries the low 12 bits of its flit indexes, and its flit is the newest one taken
    // with those bits
    uint32_t newest = index_ - 1;
    auto flit_of = [&](uint32_t low) { return newest - ((newest - low) & 0xFFFu); };
    uint32_t index = flit_of(uint32_t(field(words, 88, 77)));
    uint32_t response_index = flit_of(uint32_t(field(words, 76, 65)));
    auto channel_pass = [&](uint32_t flit, unsigned low, unsigned high) {
      auto found = slots_.find(flit);
      if (found != slots_.end())
        for (unsigned slot = 0; slot < 2; ++slot) {
          Slot& entry = found->second[slot];
          if (entry.used || entry.bank != bank || entry.opcode < low || entry.opcode > high) continue;
          entry.used = true;
          message_pass(bank, flit, slot);
          return;
        }
      unmatched_.push_back("bank " + std::to_string(bank) + " pass of kind " + std::to_string(kind) +
                           " names flit " + std::to_string(flit) + " with no such message");
    };
    mantelet::Pass pass;
    pass.bank = bank;
    switch (kind) {
    case 0: case 1: case 2:
      if (attached) channel_pass(response_index, mantelet::OP_GO, mantelet::OP_GO_FLIP);
      channel_pass(index, mantelet::OP_SNP_DATA, mantelet::OP_SNP_CUR);
      break;
    case 3: channel_pass(response_index, mantelet::OP_GO, mantelet::OP_GO_FLIP); break;
    case 4: case 5: channel_pass(index, mantelet::OP_MEM_RD, mantelet::OP_MEM_WR); break;
    case 6:
      pass.kind = mantelet::PassKind::victim;
      pass.line = line;
      model_->pass(pass);
      break;
    case 7: case 8: case 9: case 10: case 12:
      pass.kind = kind == 10 ? mantelet::PassKind::timeout : mantelet::PassKind::operation;
      pass.thread = tag >> 5;
      pass.slot = tag & 31;
      pass.index = pass_time;
      model_->pass(pass);
      break;
    default: break;   // the sweep writes every word and is fed as one call
    }
  }

  // A device request leaving with its credit. The card gives the low 16 bits of the deadline time
  // base, which are placed beside its value at the TIME of the latest thread pass.
  void request_sent(unsigned tag, unsigned time) {
    uint32_t latest = model_->deadline(latest_time_);
    uint32_t full = latest + uint32_t(int32_t(int16_t(uint16_t(time) - uint16_t(latest))));
    model_->request_sent(tag, full);
  }

  // The deadline time base stops or restarts at a TIME value
  void deadline_change(bool stopped, uint32_t time) {
    if (stopped) model_->deadline_stop(time);
    else model_->deadline_restart(time);
  }
  void request_times(bool known) { model_->set_request_times(known); }

  // an inbound flit that the card accepted, as the host bridge saw it acknowledged
  void accepted(const mantelet::RxFlit& rx) {
    if (bank_passes) return;
    mantelet::RxFlit fed = rx;
    fed.index = index_;
    model_->flit(fed);

    // Each message takes one pass in its bank, in arrival order, and a MEM_WR once its sixth chunk
    // is in. The streams that the built units serve keep arrival order per bank except across
    // lines, where the order changes nothing that the model predicts.
    if (rx.type == mantelet::FLIT_MSG) {
      mantelet::Flit flit;
      flit.body = rx.body;
      for (unsigned slot = 0; slot < 2; ++slot) {
        mantelet::Message message = flit.slot(slot);
        if (message.opcode == 0) continue;
        if (message.opcode == mantelet::OP_MEM_WR) {
          writes_[message.line].push_back({index_, slot});
          continue;
        }
        message_pass(mantelet::bank_of(message.line), index_, slot);
      }
    } else if (rx.type == mantelet::FLIT_DATA) {
      data_flit(rx.body);
    }
    ++index_;
    ++inbound_count_;
  }

  void message(const mantelet::Message& message) {
    model_->message(message);
    ++outbound_count_;
  }
  void chunk(mantelet::u128 body) { model_->chunk(body); }

  // an entry at the log's write port, kept or discarded
  void arrival(const std::array<uint32_t, 3>& words) {
    model_->log_arrival(mantelet::LogEntry::from_words(words));
    arrivals_seen_ = true;
  }
  void popped(uint32_t word0, uint32_t word1, uint32_t word2) {
    mantelet::LogEntry entry = mantelet::LogEntry::from_words({word0, word1, word2});
    if (!arrivals_seen_ && !arrivals_watched) model_->log_arrival(entry);
    model_->log_popped(entry);
  }
  void clear() { model_->log_clear(); }
  void snp_cur_enable(bool enable) { model_->set_snp_cur_enable(enable); }
  void set_threads(const std::array<mantelet::ThreadSettings, mantelet::THREADS>& plan) { model_->set_threads(plan); }
  void start_threads() { model_->start_threads(); }
  void stop_threads() { model_->stop_threads(); }
  bool arrivals_watched = false;   // the bench taps the log's write port

  // an inbound sequenced flit that the card accepted, in acceptance order
  void inbound(const Flit& flit) {
    mantelet::RxFlit rx;
    rx.type = unsigned(flit.type());
    rx.body = body_of(flit);
    rx.index = index_;
    model_->flit(rx);

    // snoops and responses take one pass each in their bank, in arrival order
    if (flit.type() == kMsg) {
      for (unsigned slot = 0; slot < 2; ++slot) {
        Message message = unpack_message(flit.slot(int(slot)));
        if (message.opcode == 0) continue;
        mantelet::Pass pass;
        pass.kind = mantelet::PassKind::message;
        pass.bank = unsigned(message.line & 7);
        pass.index = index_;
        pass.slot = slot;
        model_->pass(pass);
      }
    } else if (flit.type() == kData) {
      mantelet::Pass pass;
      pass.kind = mantelet::PassKind::data;
      pass.bank = unsigned(flit.field(103, 88) & 7);
      pass.index = index_;
      model_->pass(pass);
    }
    ++index_;
    ++inbound_count_;
  }

  void outbound_slot(uint64_t slot) {
    model_->message(mantelet::Message::unpack(slot));
    ++outbound_count_;
  }
  void outbound_chunk(const Flit& flit) { model_->chunk(body_of(flit)); }

  // entries popped through LOG_POP arrive in log order, so each is fed as its own arrival
  void log_entry(uint32_t word0, uint32_t word1, uint32_t word2) {
    mantelet::LogEntry entry = mantelet::LogEntry::from_words({word0, word1, word2});
    model_->log_arrival(entry);
    model_->log_popped(entry);
  }
  void log_pop() { model_->log_pop(); }
  void sweep() { model_->engine_sweep(); }
  void check_register(unsigned address, uint32_t value) { model_->check_register(address, value); }

  std::vector<std::string> finish() {
    model_->finish();
    std::vector<std::string> reports = unmatched_;
    for (auto& report : model_->reports()) reports.push_back(report.text);
    return reports;
  }
  uint32_t index() const { return index_; }
  mantelet::AgentModel& model() { return *model_; }
  uint64_t inbound_count() const { return inbound_count_; }
  uint64_t outbound_count() const { return outbound_count_; }

 private:
  struct Slot {
    unsigned opcode = 0;
    unsigned bank = 0;
    bool used = false;
  };
  static uint64_t field(const uint32_t* words, unsigned high, unsigned low) {
    uint64_t value = 0;
    for (unsigned bit = high + 1; bit-- > low;) value = (value << 1) | ((words[bit / 32] >> (bit % 32)) & 1);
    return value;
  }
  std::map<uint32_t, std::array<Slot, 2>> slots_;
  std::vector<std::string> unmatched_;

  void message_pass(unsigned bank, uint32_t index, unsigned slot) {
    mantelet::Pass pass;
    pass.kind = mantelet::PassKind::message;
    pass.bank = bank;
    pass.index = index;
    pass.slot = slot;
    model_->pass(pass);
  }

  // follow the chunks as the decoder does: a line that no MEM_WR announced, or a chunk out of
  // sequence, is one stray-data pass in the bank of its line
  void data_flit(mantelet::u128 body) {
    unsigned chunk = mantelet::chunk_index(body);
    auto stray = [&](uint16_t line) {
      mantelet::Pass pass;
      pass.kind = mantelet::PassKind::data;
      pass.bank = mantelet::bank_of(line);
      pass.index = index_;
      model_->pass(pass);
    };
    if (!chunk_active_) {
      if (chunk != 0) {
        stray(0);
        return;
      }
      chunk_line_ = mantelet::chunk_address(body);
      chunk_active_ = true;
      chunk_next_ = 1;
      auto found = writes_.find(chunk_line_);
      chunk_target_ = found != writes_.end() && !found->second.empty();
      if (chunk_target_) {
        chunk_write_ = found->second.front();
        found->second.pop_front();
      } else {
        stray(chunk_line_);
      }
      return;
    }
    if (chunk != chunk_next_) {
      stray(chunk_line_);
      return;
    }
    if (++chunk_next_ < 6) return;
    chunk_active_ = false;
    if (chunk_target_ && !bank_passes)
      message_pass(mantelet::bank_of(chunk_line_), chunk_write_.first, chunk_write_.second);
  }

  std::map<uint16_t, std::deque<std::pair<uint32_t, unsigned>>> writes_;
  bool chunk_active_ = false, chunk_target_ = false;
  uint16_t chunk_line_ = 0;
  unsigned chunk_next_ = 0;
  std::pair<uint32_t, unsigned> chunk_write_;

  static mantelet::u128 body_of(const Flit& flit) {
    mantelet::u128 whole = (mantelet::u128(flit.high) << 64) | flit.low;
    return (whole >> 16) & ((mantelet::u128(1) << 96) - 1);
  }
  std::unique_ptr<mantelet::AgentModel> model_;
  uint32_t index_ = 0;
  uint32_t latest_time_ = 0;
  uint64_t inbound_count_ = 0, outbound_count_ = 0;
  bool arrivals_seen_ = false;
};

}  // namespace tb
