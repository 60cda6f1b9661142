// Snoop-current bookkeeping at the pins
#pragma once
#include <cstdarg>
#include <cstdio>
#include <iterator>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "../../model/common/mantelet.hpp"

namespace tb {

// CONTROL bit 2 by accepted flit index, from the values that SNOOP_CURRENT_SWITCH gave
class SwitchRecord {
 public:
  void clear() { switches_.clear(); }
  void add(uint32_t index, bool enable) { switches_[index] = enable; }
  bool enabled_at(uint32_t index) const {
    auto after = switches_.upper_bound(index);
    return after != switches_.begin() && std::prev(after)->second;
  }
  size_t changes() const { return switches_.size(); }

 private:
  std::map<uint32_t, bool> switches_;
};

class WatchProblems {
 public:
  std::vector<std::string> problems;

 protected:
  void problem(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[300];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    if (problems.size() < 40) problems.push_back(text);
    ++problem_count;
  }

 public:
  uint64_t problem_count = 0;
};

// Every SNP_CUR from its accepted flit to its answer and the last chunk of a forwarded copy. The
// answer must follow from the word that its pass left and the bit 2 of its flit, and the chunks
// must carry the version that the pass saw.
class ForwardWatch : public WatchProblems {
 public:
  const SwitchRecord* switches = nullptr;
  bool passes_seen = true;   // false where the bank passes cannot be read

  uint64_t sent = 0, sent_disabled = 0, answered = 0, forwards = 0, versions_checked = 0, raced = 0;
  uint64_t written_after_pass = 0;
  std::map<unsigned, uint64_t> by_state;   // enabled SNP_CURs by DEV at their pass

  void snoop_sent(uint16_t line, uint32_t index) {
    if (open_.count(line)) problem("second SNP_CUR of line %04x at flit %u while one is open", line, index);
    Snoop snoop;
    snoop.index = index;
    snoop.enabled = switches && switches->enabled_at(index);
    open_[line] = snoop;
    ++sent;
    if (!snoop.enabled) {
      ++sent_disabled;
      disabled.push_back({line, index});
    }
  }
  std::vector<std::pair<uint16_t, uint32_t>> disabled;   // line and flit of each SNP_CUR sent with bit 2 clear

  // the SNP_CUR pass of the line, with the word that it left
  void snoop_pass(uint16_t line, unsigned dev, unsigned version) {
    auto found = open_.find(line);
    if (found == open_.end() || found->second.passed) return;
    found->second.passed = true;
    found->second.dev = dev;
    found->second.version = version;
    if (found->second.enabled) ++by_state[dev];
  }

  // a later pass of the line that changed VER, ahead of the forwarded chunks
  void version_changed(uint16_t line) {
    auto found = open_.find(line);
    if (found == open_.end() || !found->second.passed || found->second.chunks) return;
    if (!found->second.written) ++written_after_pass;
    found->second.written = true;
  }

  void answer(uint16_t line, unsigned opcode) {
    auto found = open_.find(line);
    if (found == open_.end()) {
      problem("%s for line %04x with no SNP_CUR open", mantelet::outbound_name(opcode), line);
      return;
    }
    Snoop& snoop = found->second;
    ++answered;
    if (snoop.answer) problem("second answer for the SNP_CUR of line %04x", line);
    snoop.answer = opcode;
    if (passes_seen && !snoop.passed) {
      problem("answer %s for line %04x before its pass was seen", mantelet::outbound_name(opcode), line);
    } else if (passes_seen) {
      unsigned expected = snoop.enabled && snoop.dev == mantelet::DEV_M ? mantelet::OP_RSP_CUR_FWD_M : mantelet::OP_RSP_CUR;
      if (opcode != expected)
        problem("SNP_CUR of line %04x at flit %u (bit 2 %s, DEV %u at its pass) answered %s, %s expected", line,
                snoop.index, snoop.enabled ? "set" : "clear", snoop.dev, mantelet::outbound_name(opcode),
                mantelet::outbound_name(expected));
    }
    if (opcode == mantelet::OP_RSP_CUR_FWD_M) ++forwards;
    if (opcode != mantelet::OP_RSP_CUR_FWD_M || snoop.chunks == 6) open_.erase(found);
  }

  void chunk(mantelet::u128 body) {
    unsigned index = mantelet::chunk_index(body);
    if (index == 0) {
      chunk_line_ = mantelet::chunk_address(body);
      chunk_next_ = 0;
    }
    if (index != chunk_next_++) return;
    auto found = open_.find(chunk_line_);
    if (found == open_.end()) return;
    Snoop& snoop = found->second;
    if (index == 0) {
      mantelet::Line data;
      mantelet::chunk_store(data, body);
      unsigned version = mantelet::header_version(data.words[0]);
      if (passes_seen) {
        ++versions_checked;
        if (snoop.written) ++raced;
        if (version != snoop.version)
          problem("line %04x forwarded with version %u, its SNP_CUR pass saw %u%s", chunk_line_, version, snoop.version,
                  snoop.written ? " (a write passed after the snoop)" : "");
      }
    }
    snoop.chunks = index + 1;
    if (snoop.chunks == 6 && snoop.answer) open_.erase(found);
  }

  size_t open() const { return open_.size(); }
  size_t owed() const {
    size_t count = 0;
    for (auto& entry : open_) count += entry.second.answer == mantelet::OP_RSP_CUR_FWD_M;
    return count;
  }

  void finish() {
    for (auto& entry : open_)
      problem("SNP_CUR of line %04x at flit %u still open: answer %s, %u chunks", entry.first, entry.second.index,
              entry.second.answer ? mantelet::outbound_name(entry.second.answer) : "none", entry.second.chunks);
    open_.clear();
  }
  void forget() { open_.clear(); }

 private:
  struct Snoop {
    uint32_t index = 0;
    bool enabled = false, passed = false, written = false;
    unsigned dev = 0, version = 0, answer = 0, chunks = 0;
  };
  std::map<uint16_t, Snoop> open_;
  uint16_t chunk_line_ = 0;
  unsigned chunk_next_ = 6;
};

// The bench's own snoops from the flit that it composed to their end at the host, for host
// obligation 1. The pass records and the card's port lag the bridge by the wire and the receive
// pipeline, and the card's calls to the model are held across a change of CONTROL bit 2, so a
// line snooped again on their word can still have its snoop in flight.
class SnoopLedger {
 public:
  bool answer_ends = false;   // a planted host that snoops again once the answer is in

  void sent(uint16_t line) { open_[line] = Open(); }

  // A forwarding answer ends the snoop with the last chunk of its line, and the chunks may
  // arrive before the answer because they leave on a queue of their own.
  void answer(uint16_t line, unsigned opcode) {
    bool snoop_answer = (opcode >= mantelet::OP_RSP_I && opcode <= mantelet::OP_RSP_CUR) ||
                        opcode == mantelet::OP_RSP_CUR_FWD_M;
    auto found = open_.find(line);
    if (!snoop_answer || found == open_.end()) return;
    if (!forwards(opcode) || found->second.chunks == 6 || answer_ends) open_.erase(found);
    else found->second.forwarded = true;
  }
  void chunk(mantelet::u128 body) {
    unsigned index = mantelet::chunk_index(body);
    if (index == 0) {
      line_ = mantelet::chunk_address(body);
      next_ = 0;
    }
    if (index != next_++) return;
    auto found = open_.find(line_);
    if (found == open_.end()) return;
    found->second.chunks = index + 1;
    if (found->second.chunks == 6 && found->second.forwarded) open_.erase(found);
  }

  bool ready(uint16_t line) const { return !open_.count(line); }
  size_t open() const { return open_.size(); }

 private:
  static bool forwards(unsigned opcode) {
    return opcode == mantelet::OP_RSP_CUR_FWD_M || opcode == mantelet::OP_RSP_I_FWD_M ||
           opcode == mantelet::OP_RSP_S_FWD_M;
  }
  struct Open {
    bool forwarded = false;
    unsigned chunks = 0;
  };
  std::map<uint16_t, Open> open_;
  uint16_t line_ = 0;
  unsigned next_ = 6;
};

// Each RD_CUR from its departure to its GO I, and the host's write-back between them
class ReadCurrentWatch : public WatchProblems {
 public:
  uint64_t requests = 0, granted = 0, after_write_back = 0, wrong_grants = 0;

  void request(unsigned tag, uint16_t line) {
    ++requests;
    open_[tag & 0xFF] = {line, false};
  }
  void host_write(uint16_t line) {
    for (auto& entry : open_)
      if (entry.second.line == line) entry.second.written = true;
  }
  void grant(unsigned tag, uint16_t line, unsigned state) {
    auto found = open_.find(tag & 0xFF);
    if (found == open_.end() || found->second.line != line) return;
    if (state != mantelet::ST_I) {
      ++wrong_grants;
      return;
    }
    ++granted;
    if (found->second.written) ++after_write_back;
    open_.erase(found);
  }
  void forget() { open_.clear(); }
  size_t open() const { return open_.size(); }

 private:
  struct Open {
    uint16_t line = 0;
    bool written = false;
  };
  std::map<unsigned, Open> open_;
};

// The two cases of design review DR-85: a current read of a dirty device-bias line that a victim
// pass has just written back, and one of a host-bias line after a forwarding SNP_INV and the host's
// write-back. The source that the model chose must be the one that holds the line.
class CurrentSourceWatch : public WatchProblems {
 public:
  uint64_t reads = 0, from_cache = 0, from_memory = 0, after_victim = 0, after_write_back = 0;

  // A victim pass between the forwarding SNP_INV and the write-back moves the tag to another
  // line, so the write-back goes to the SDRAM
  void victim(uint16_t line, bool dirty) {
    forwarded_.erase(line);
    written_back_.erase(line);
    if (dirty) evicted_.insert(line);
  }
  void forwarded_on_invalidate(uint16_t line) {
    forwarded_.insert(line);
    evicted_.erase(line);
    written_back_.erase(line);
  }
  void host_write(uint16_t line) {
    if (forwarded_.erase(line)) written_back_.insert(line);
  }
  void line_taken(uint16_t line) {
    evicted_.erase(line);
    written_back_.erase(line);
  }
  void current_read(uint16_t line, bool device_bias, unsigned dev_before, bool cache) {
    ++reads;
    ++(cache ? from_cache : from_memory);
    if (dev_before != mantelet::DEV_I) return;
    if (device_bias && evicted_.count(line)) {
      ++after_victim;
      if (cache) problem("current read of device-bias line %04x after its victim pass taken from the cache", line);
    }
    if (!device_bias && written_back_.count(line)) {
      ++after_write_back;
      if (!cache)
        problem("current read of host-bias line %04x after a forwarding SNP_INV and the write-back taken from the "
                "SDRAM", line);
    }
  }
  void forget() {
    evicted_.clear();
    forwarded_.clear();
    written_back_.clear();
  }

 private:
  std::set<uint16_t> evicted_, forwarded_, written_back_;
};

}  // namespace tb
