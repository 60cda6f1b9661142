// Engine flit port watch
#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "kernel.h"

namespace tb {

// Why the decoder holds its flit port closed, and what the queues behind it hold meanwhile
class PortWatch {
 public:
  // The decoder closes the port while a bank's queue shows fewer free entries than this
  static constexpr unsigned kRoom = 4;
  static constexpr unsigned kLogRoom = 10;
  static constexpr unsigned kReportFrom = 10;   // stall runs of at least this many cycles are described

  struct BankFigures {
    uint64_t snoops = 0, responses = 0, host_reads = 0, host_writes = 0, chunks = 0;   // arrivals at the port
    uint64_t host_passes = 0, victim_passes = 0, thread_passes = 0;
    uint64_t cache_full_cycles = 0;    // host and victim passes refused by the cache queue
    uint64_t host_over_room = 0;       // cycles with more host entries in view than the decoder allows
    unsigned host_most = 0, snoop_most = 0, response_most = 0, others_most = 0;
  };

  std::map<std::string, uint64_t> reasons;   // stall cycles by the queue short of room
  std::array<uint64_t, 7> runs = {};         // stall runs of 1, 2, 3, 4-7, 8-15, 16-31, 32 and more cycles
  std::array<BankFigures, 8> banks;
  uint64_t cycles = 0, stall_cycles = 0;

  void observe(const Probes& now, Time when) {
    if (!now.queues) return;
    ++cycles;
    last_ = when;
    for (unsigned b = 0; b < 8; ++b) figures(b, now.bank[b], now);

    // The port's ready is registered, so the reason lies in the cycle before
    bool stalled = now.flit_valid && !now.flit_ready && !now.engine_reset;
    if (stalled) {
      ++stall_cycles;
      std::string reason = reason_of(previous_);
      ++reasons[reason];
      if (!run_) {
        run_from_ = when;
        run_start_ = previous_;
        run_reasons_.clear();
        worst_ = previous_;
      }
      ++run_;
      ++run_reasons_[reason];
      if (held(previous_) > held(worst_)) worst_ = previous_;
    } else if (run_) {
      finish_run(when);
    }
    previous_ = now;
  }

  // Keep the recent messages and chunks that reached the port
  void flit(const uint32_t* words, Time when) {
    Arrival arrival;
    arrival.when = when;
    arrival.type = unsigned(field(words, 145, 144));
    arrival.index = uint32_t(field(words, 47, 16));
    if (arrival.type == 1) {
      for (unsigned slot = 0; slot < 2; ++slot) {
        unsigned top = slot == 0 ? 143 : 95;
        arrival.opcode[slot] = unsigned(field(words, top, top - 3));
        arrival.line[slot] = uint16_t(field(words, top - 12, top - 27));
        count(arrival.opcode[slot], arrival.line[slot]);
      }
    } else if (arrival.type == 2) {
      arrival.chunk = unsigned(field(words, 143, 141));
      arrival.line[0] = uint16_t(field(words, 135, 120));
      if (arrival.chunk == 0) chunk_line_ = arrival.line[0];
      arrival.line[1] = chunk_line_;
      ++banks[chunk_line_ & 7].chunks;
    }
    recent_.push_back(arrival);
    if (recent_.size() > 160) recent_.pop_front();
  }

  void pass(unsigned bank, unsigned kind) {
    if (kind == 4 || kind == 5) ++banks[bank].host_passes;
    else if (kind == 6) ++banks[bank].victim_passes;
    else if ((kind >= 7 && kind <= 10) || kind == 12) ++banks[bank].thread_passes;
  }

  // Print the stall counts, the longest runs and the rates of each bank
  template <typename Context> void report(Context& context) {
    if (!cycles) {
      context.fail("port watch saw no eng_clk cycle with the queues probed");
      return;
    }
    if (run_) finish_run(last_);
    context.progress("port watch: %llu of %llu eng_clk cycles with a flit held at the port",
                     (unsigned long long)stall_cycles, (unsigned long long)cycles);
    for (auto& [reason, count] : reasons)
      context.progress("  held for %s: %llu cycles", reason.c_str(), (unsigned long long)count);
    context.progress("  stall runs of 1, 2, 3, 4-7, 8-15, 16-31, 32+ cycles: %llu %llu %llu %llu %llu %llu %llu",
                     (unsigned long long)runs[0], (unsigned long long)runs[1], (unsigned long long)runs[2],
                     (unsigned long long)runs[3], (unsigned long long)runs[4], (unsigned long long)runs[5],
                     (unsigned long long)runs[6]);
    for (unsigned b = 0; b < 8; ++b) {
      const BankFigures& f = banks[b];
      context.progress("  bank %u: in %llu snoops, %llu responses, %llu MEM_RD, %llu MEM_WR, %llu chunks; passes "
                       "%llu host, %llu victim, %llu thread; cache queue refused %llu cycles; most held: host %u, "
                       "snoop %u, response %u, cache others %u; host over room %llu cycles",
                       b, (unsigned long long)f.snoops, (unsigned long long)f.responses,
                       (unsigned long long)f.host_reads, (unsigned long long)f.host_writes,
                       (unsigned long long)f.chunks, (unsigned long long)f.host_passes,
                       (unsigned long long)f.victim_passes, (unsigned long long)f.thread_passes,
                       (unsigned long long)f.cache_full_cycles, f.host_most, f.snoop_most, f.response_most,
                       f.others_most, (unsigned long long)f.host_over_room);
    }
    std::sort(described_.begin(), described_.end(),
              [](const Described& a, const Described& b) { return a.length > b.length; });
    size_t shown = std::min<size_t>(described_.size(), 6);
    context.progress("  %zu stall runs of %u cycles or more, the %zu longest:", described_.size(), kReportFrom, shown);
    for (size_t i = 0; i < shown; ++i) std::fputs(described_[i].text.c_str(), stdout);
  }

 private:
  struct Arrival {
    Time when = 0;
    unsigned type = 0, chunk = 0;
    uint32_t index = 0;
    unsigned opcode[2] = {0, 0};
    uint16_t line[2] = {0, 0};
  };
  struct Described {
    uint64_t length = 0;
    std::string text;
  };

  Probes previous_;
  uint64_t run_ = 0;
  Time run_from_ = 0, last_ = 0;
  Probes run_start_, worst_;
  std::map<std::string, uint64_t> run_reasons_;
  std::deque<Arrival> recent_;
  std::vector<Described> described_;
  uint16_t chunk_line_ = 0;

  static uint64_t field(const uint32_t* words, unsigned high, unsigned low) {
    uint64_t value = 0;
    for (unsigned bit = high + 1; bit-- > low;) value = (value << 1) | ((words[bit / 32] >> (bit % 32)) & 1);
    return value;
  }

  static unsigned snoops_held(const Probes::BankQueues& q) { return q.snoop_fifo + q.snoop_head + q.snoop_second; }
  static unsigned responses_held(const Probes::BankQueues& q) { return unsigned(q.response_write - q.response_read) & 31; }

  // most entries in view of the decoder in any queue of any bank
  static unsigned held(const Probes& p) {
    unsigned most = 0;
    for (unsigned b = 0; b < 8; ++b)
      most = std::max({most, 16u - p.snoop_room[b], 16u - p.response_room[b], 8u - p.host_room[b]});
    return most;
  }

  void count(unsigned opcode, uint16_t line) {
    BankFigures& f = banks[line & 7];
    if (opcode >= 1 && opcode <= 3) ++f.snoops;
    else if (opcode == 4 || opcode == 5) ++f.responses;
    else if (opcode == 6) ++f.host_reads;
    else if (opcode == 7) ++f.host_writes;
  }

  void figures(unsigned b, const Probes::BankQueues& q, const Probes& p) {
    BankFigures& f = banks[b];
    if (!q.cache_free && (q.host_ready || q.host_valid)) ++f.cache_full_cycles;
    if (p.host_room[b] < kRoom) ++f.host_over_room;
    f.host_most = std::max<unsigned>(f.host_most, q.host_fifo);
    f.snoop_most = std::max(f.snoop_most, snoops_held(q));
    f.response_most = std::max(f.response_most, responses_held(q));
    f.others_most = std::max<unsigned>(f.others_most, q.cache_others);
  }

  static std::string reason_of(const Probes& p) {
    std::string reason;
    auto add = [&](const std::string& part) { reason += (reason.empty() ? "" : ", ") + part; };
    if (p.sweep_phase) add("a sweep");
    for (unsigned b = 0; b < 8; ++b) {
      if (p.snoop_room[b] < kRoom) add("snoop queue of bank " + std::to_string(b));
      if (p.response_room[b] < kRoom) add("response queue of bank " + std::to_string(b));
    }
    if (p.log_held > kLogRoom) add("the decoder's log FIFO");
    if (p.decode && p.conflict) add("a split flit");
    return reason.empty() ? "no queue short of room" : reason;
  }

  static const char* opcode_name(unsigned opcode) {
    static const char* names[] = {"-", "SNP_DATA", "SNP_INV", "SNP_CUR", "GO", "GO_FLIP", "MEM_RD", "MEM_WR"};
    return opcode < 8 ? names[opcode] : "reserved";
  }

  std::string bank_line(const char* when, unsigned b, const Probes& p) {
    const Probes::BankQueues& q = p.bank[b];
    char text[400];
    std::snprintf(text, sizeof text,
                  "        bank %u %s: decoder room snoop %u, response %u, host %u; held snoop %u, response %u, "
                  "host %u (head %s 0x%04x, ready %u, check %s 0x%04x); cache free %u, others %u, queued %u, "
                  "reserved %u; output credits answer %u, log %u\n",
                  b, when, p.snoop_room[b], p.response_room[b], p.host_room[b], snoops_held(q), responses_held(q),
                  q.host_fifo, q.host_valid ? (q.host_write ? "MEM_WR" : "MEM_RD") : "none", q.host_line,
                  q.host_ready, q.check_valid ? "for" : "none", q.check_line, q.cache_free, q.cache_others,
                  q.cache_queue, q.cache_reserved, q.answer_credit, q.log_credit);
    return text;
  }

  void finish_run(Time when) {
    uint64_t length = run_;
    run_ = 0;
    unsigned slot = length == 1 ? 0 : length == 2 ? 1 : length == 3 ? 2 : length < 8 ? 3 : length < 16 ? 4
                    : length < 32 ? 5 : 6;
    ++runs[slot];
    if (length < kReportFrom) return;

    // Describe the run: its reasons, the short banks at its start and worst, and their recent arrivals
    std::string text;
    char line[300];
    std::snprintf(line, sizeof line, "      port held %llu cycles from %.3f us to %.3f us:",
                  (unsigned long long)length, run_from_ / 1e6, when / 1e6);
    text += line;
    for (auto& [reason, count] : run_reasons_) {
      std::snprintf(line, sizeof line, " %s (%llu)", reason.c_str(), (unsigned long long)count);
      text += line;
    }
    text += "\n";
    unsigned short_banks = 0;
    for (unsigned b = 0; b < 8; ++b)
      if (run_start_.snoop_room[b] < kRoom || run_start_.response_room[b] < kRoom || run_start_.host_room[b] < kRoom ||
          worst_.snoop_room[b] < kRoom || worst_.response_room[b] < kRoom || worst_.host_room[b] < kRoom)
        short_banks |= 1u << b;
    for (unsigned b = 0; b < 8; ++b) {
      if (!(short_banks >> b & 1)) continue;
      text += bank_line("at the start", b, run_start_);
      text += bank_line("at the worst", b, worst_);
      text += bank_line("at the end", b, previous_);
      std::snprintf(line, sizeof line, "        arrivals for bank %u in the last %zu port flits:", b, recent_.size());
      text += line;
      unsigned shown = 0;
      for (const Arrival& a : recent_) {
        if (a.type == 1) {
          for (unsigned s = 0; s < 2; ++s)
            if (a.opcode[s] && (a.line[s] & 7) == b && a.opcode[s] >= 4) {
              std::snprintf(line, sizeof line, " %.3f %s 0x%04x;", a.when / 1e6, opcode_name(a.opcode[s]), a.line[s]);
              text += line;
              ++shown;
            }
        } else if (a.type == 2 && (a.line[1] & 7) == b) {
          std::snprintf(line, sizeof line, " %.3f chunk %u 0x%04x;", a.when / 1e6, a.chunk, a.line[1]);
          text += line;
          ++shown;
        }
      }
      if (!shown) text += " none";
      text += "\n";
    }
    described_.push_back({length, text});
  }
};

}  // namespace tb
