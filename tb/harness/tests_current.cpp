// Snoop-current request through the pins
#include <algorithm>
#include <array>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "current_watch.h"
#include "oracle.h"
#include "runner.h"
#include "sdram_watch.h"

namespace tb {

namespace {

constexpr int kId = 0x0000, kControl = 0x0002, kReset = 0x0003, kStatus = 0x0004, kSeed = 0x0008, kMix = 0x0010;
constexpr int kLines = 0x0018, kLinkResets = 0x0025, kSnoops = 0x0026, kCurrentSwitch = 0x0028;
constexpr int kCurrentForwards = 0x0029, kCurrentReads = 0x002A, kViolations = 0x0030, kLogCount = 0x0040;
constexpr int kLogLost = 0x0041, kLogPop = 0x0042;

// pass kinds in the bank's pass record
constexpr unsigned kPassVictim = 6, kPassRead = 7, kPassWrite = 8, kPassFlip = 9, kPassTimeout = 10;
constexpr unsigned kPassSweep = 11;
constexpr unsigned kLinesPerBank = 8192;

// lines that only the bench's own snoops use, outside every host window
constexpr uint16_t kScriptBase = 0x8000;

constexpr const char* kEveryUnit = "top link engine sdram cache threads";
constexpr double kRateTarget = 600;          // MB/s
constexpr double kFlitRateTarget = 74.95;    // million/s, the specification's 75.0 to its last digit
constexpr double kLineBytes = 64;
constexpr double kTimeoutWait = 80000;       // ns, past the 4,096 flit times of a withheld request

// Each bank's cache queue holds the owed reads of the 32 lines and at most 24 other actions
constexpr unsigned kOwedLines = 32, kOtherActions = 24, kQueueBound = 176;
static_assert(kOwedLines + kOtherActions <= kQueueBound, "the owed reads and other actions fit the queue");

// TB_CURRENT_PLANT names one bad input, so that the check that should see it can be shown to fail
bool planted(const char* name) {
  const char* text = std::getenv("TB_CURRENT_PLANT");
  return text && std::strcmp(text, name) == 0;
}

uint64_t record_field(const uint32_t* words, unsigned high, unsigned low) {
  uint64_t value = 0;
  for (unsigned bit = high + 1; bit-- > low;) value = (value << 1) | ((words[bit / 32] >> (bit % 32)) & 1);
  return value;
}

mantelet::Flit snoop_flit(uint16_t line, unsigned opcode = mantelet::OP_SNP_CUR) {
  mantelet::Flit flit;
  flit.type = mantelet::FLIT_MSG;
  mantelet::Message message;
  message.opcode = opcode;
  message.line = line;
  flit.set_slot(0, message);
  return flit;
}

// thread mix: reads below read, writes below write, current reads below current, flips above
struct Mix {
  unsigned read, write, current;
};

using ThreadPlan = std::array<mantelet::ThreadSettings, mantelet::THREADS>;

ThreadPlan thread_plan(uint32_t seed, uint16_t base, uint16_t mask, Mix mix) {
  ThreadPlan plan;
  std::mt19937 random(seed * 17 + 9);
  for (auto& settings : plan) {
    settings.seed = uint32_t(random());
    settings.read_limit = mix.read;
    settings.write_limit = mix.write;
    settings.current_limit = mix.current;
    settings.line_base = base;
    settings.line_mask = mask;
  }
  return plan;
}

// host memory traffic, device requests served and SNP_CUR of its own over a window
BenchOptions current_options(uint32_t seed, uint16_t base, unsigned lines, unsigned start, unsigned current) {
  BenchOptions options;
  options.seed = seed;
  options.host = snoop_only_host(seed * 7 + 3);
  options.host.line_base = base;
  options.host.line_count = lines;
  options.host.start_percent = start;
  options.host.snoop_percent = 0;
  options.host.current_percent = current;
  return options;
}

// the whole card with the agent model beside it, fed in time order
//
// Every call to the model goes through feed(). While a change of CONTROL bit 2 is on its way,
// the calls wait in order until SNOOP_CURRENT_SWITCH has given the flit at which the change took
// effect, because the model must learn that flit before the flit itself is fed.
class CurrentCard {
 public:
  TestContext& context;
  std::unique_ptr<Bench> bench;
  AgentCheck agent;
  ForwardWatch forward;
  ReadCurrentWatch reads;
  CurrentSourceWatch sources;
  SwitchRecord switches;
  SdramWatch sdram;
  std::array<uint64_t, 16> passes = {};
  std::vector<mantelet::LogEntry> read_log;
  uint64_t log_misses = 0;
  std::array<unsigned, 8> queue_most = {};
  Time sdram_reopened_at = kNever, sdram_first_activate = kNever;
  bool watching_queues = false;
  bool card_was_reset = false;

  CurrentCard(TestContext& owner, const BenchOptions& options) : context(owner) {
    bench = owner.bench(options);
    HostBridge& host = bench->host;
    Probes probes;
    bench->device->probe(probes);
    passes_seen_ = probes.passes;
    forward.switches = &switches;
    forward.passes_seen = probes.passes;
    agent.arrivals_watched = probes.valid;
    agent.bank_passes = probes.passes;
    agent.request_times(probes.passes);

    // outbound messages and chunks as the host took them
    host.on_accepted = [this](const mantelet::RxFlit& rx) { feed([this, rx] { agent.accepted(rx); }); };
    host.on_message = [this](const mantelet::Message& message) { feed([this, message] { outbound(message); }); };
    host.on_chunk = [this](mantelet::u128 body) {
      feed([this, body] {
        agent.chunk(body);
        forward.chunk(body);
      });
    };

    // the engine's ports and every bank's stage M
    bench->monitor.on_log = [this](const std::array<uint32_t, 3>& words) {
      feed([this, words] { agent.arrival(words); });
    };
    bench->monitor.on_accepted = [this](const uint32_t* words) {
      std::array<uint32_t, 6> copy;
      std::copy(words, words + 6, copy.begin());
      feed([this, copy] { port_flit(copy); }, int64_t(record_field(words, 47, 16)));
    };
    bench->monitor.on_pass = [this](unsigned bank, const uint32_t* words) {
      std::array<uint32_t, 4> copy;
      std::copy(words, words + 4, copy.begin());
      feed([this, bank, copy] { pass(bank, copy); });
    };
    bench->monitor.on_request_sent = [this](unsigned tag, unsigned time) {
      feed([this, tag, time] { agent.request_sent(tag, time); });
    };
    bench->monitor.on_deadline = [this](bool stopped, uint32_t time) {
      feed([this, stopped, time] { agent.deadline_change(stopped, time); });
    };
    bench->monitor.on_new_flit = [this](Time when, unsigned sequence, unsigned) {
      bench->host.card_new_flit(when, sequence);
    };
    bench->monitor.on_flit_chosen = [this](Time when, unsigned kind, bool window_full) {
      if (kind == 0 && window_full) bench->host.card_window_full(when);
    };

    // the model's own entries per source, whose order the log keeps
    agent.model().on_log = [this](const mantelet::LogEntry& entry) {
      expected_[mantelet::AgentModel::source_of(entry)].push_back(entry);
      ++expected_total_;
    };

    // SDRAM commands at the pins, and the depth of every bank's cache queue
    bench->on_pins = [this](const Pins& pins, Time when) {
      sdram.observe(pins, when);
      const Probes& now = bench->monitor.now;
      bool initialising = now.valid && now.sdram_reset;
      if (sdram_initialising_ && !initialising) {
        sdram_reopened_at = when;
        sdram_first_activate = kNever;
      }
      sdram_initialising_ = initialising;
      if (watching_queues && now.queues)
        for (unsigned bank = 0; bank < 8; ++bank)
          queue_most[bank] = std::max<unsigned>(queue_most[bank], now.bank[bank].cache_queue + queue_plant_);
    };
    sdram.on_command = [this](unsigned, unsigned command, Time when) {
      if (command == kSdramActivate && sdram_reopened_at != kNever && sdram_first_activate == kNever)
        sdram_first_activate = when;
    };
  }

  HostBridge& bridge() { return bench->host; }
  mantelet::HostModel& host() { return bench->host.host(); }
  bool passes_seen() const { return passes_seen_; }
  uint64_t expected_total() const { return expected_total_; }

  uint32_t read(int address, const char* name) { return bench->read_or_fail(address, name); }
  void write(int address, uint32_t value, const char* name) {
    int status = bench->write_register(address, value);
    context.check(status == 0, "write of %s (%04x) gave status %d", name, address, status);
  }

  // wait for training, then for STATUS to show the engine neither quiescing nor sweeping
  bool bring_up(double timeout_ns = 400000) {
    bridge().set_traffic(false);
    if (!bench->wait_link_up(timeout_ns)) {
      context.fail("link not up after %.0f us", timeout_ns / 1000);
      return false;
    }
    uint32_t status = 0;
    bool ready = bench->run_until_true(
        [&] {
          bench->run_for_ns(2000);
          return bench->read_register(kStatus, status) == 0 && (status & 6) == 0;
        },
        timeout_ns, 10);
    if (!ready) {
      context.fail("engine still quiescing or sweeping (STATUS %08x) at %.1f us", status, bench->now_ns() / 1000);
      return false;
    }
    if (!passes_seen_) {
      context.fail("the bank passes cannot be read on this card, so SNP_CUR passes cannot be followed");
      return false;
    }
    context.progress("link up and engine ready at %.1f us", bench->now_ns() / 1000);
    return true;
  }

  // Change CONTROL bit 2 and give the model the flit from which the change holds
  bool set_current(bool enable) {
    if (bool(control_ & 4) == enable) return true;
    holding_ = true;
    control_ = enable ? control_ | 4 : control_ & ~4u;
    write(kControl, control_, "CONTROL");
    uint32_t value = 0;
    int status = -1;
    bool shown = false;
    for (int attempt = 0; attempt < 40 && !shown; ++attempt) {
      status = bench->read_register(kCurrentSwitch, value);
      if (status != 0) break;
      shown = bool(value >> 31) == enable;

      // a change takes effect at the next accepted flit, so one is sent if the link is quiet
      if (!shown && attempt % 4 == 3) bridge().script(mantelet::Flit{mantelet::FLIT_MSG});
    }
    bool known = status == 0 && shown;
    if (known) {
      uint32_t index = value & 0x7FFFFFFFu;
      if (planted("switch")) ++index;
      switches.add(index, enable);
      feed_before(index, [this, index, enable] { agent.model().snoop_current_switch(index, enable); });
      context.progress("CONTROL bit 2 %s from flit %u (SNOOP_CURRENT_SWITCH %08x) at %.1f us", enable ? "set" : "clear",
                       index, value, bench->now_ns() / 1000);
    } else {
      if (status != 0) context.fail("SNOOP_CURRENT_SWITCH (%04x) gave status %d, so the switch flit is unknown",
                                    kCurrentSwitch, status);
      else context.fail("SNOOP_CURRENT_SWITCH %08x never showed bit 2 %s", value, enable ? "set" : "clear");

      // go on with the change applied to every flit that waits, to see what the card does
      uint32_t first = agent.model().flits_fed();
      for (auto& held : held_)
        if (held.flit >= 0) {
          first = uint32_t(held.flit);
          break;
        }
      switches.add(first, enable);
      feed_before(first, [this, enable] { agent.model().set_snp_cur_enable(enable); });
    }
    release();
    return known;
  }

  // Start the threads through the registers. The model gets the same settings before CONTROL bit 0
  // rises, so that it holds the generators when the first operation reaches a bank.
  void start_threads(const ThreadPlan& plan) {
    for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
      const mantelet::ThreadSettings& settings = plan[thread];
      write(kSeed + int(thread), settings.seed, "SEED");
      write(kMix + int(thread), (settings.current_limit << 16) | (settings.write_limit << 8) | settings.read_limit,
            "MIX");
      write(kLines + int(thread), (uint32_t(settings.line_mask) << 16) | settings.line_base, "LINES");
    }
    feed([this, plan] {
      agent.set_threads(plan);
      agent.start_threads();
    });
    control_ |= 1;
    write(kControl, control_, "CONTROL");
    context.progress("threads started at %.1f us", bench->now_ns() / 1000);
  }
  void stop_threads() {
    control_ &= ~1u;
    write(kControl, control_, "CONTROL");
    feed([this] { agent.stop_threads(); });
    context.progress("threads stopped at %.1f us", bench->now_ns() / 1000);
  }
  void forget_control(uint32_t bits) { control_ &= ~bits; }

  // traffic in steps, the log read at each
  void run(double ns, double step = 20000) {
    for (double done = 0; done < ns; done += step) {
      bench->run_for_ns(std::min(step, ns - done));
      pop_log();
      if (ns > 4 * step && int(done / step) % 5 == 4)
        context.progress("  %.0f us: %llu SNP_CUR, %llu forwards, %llu RD_CUR, %zu log entries read",
                         bench->now_ns() / 1000, (unsigned long long)forward.sent, (unsigned long long)forward.forwards,
                         (unsigned long long)reads.requests, read_log.size());
    }
  }

  // stop the host, wait for every transaction to end and, when asked, for withheld requests to time out
  bool drain(double timeout_ns = 300000, bool timeouts = false) {
    bridge().set_traffic(false);
    bench->run_for_ns(5000);
    bool drained = bench->run_until_true([this] { return bridge().drained(); }, timeout_ns, 200);
    if (!drained) {
      auto open = bridge().unanswered();
      context.fail("%zu snoops never answered, %zu inbound flits unacknowledged, host %s", open.size(),
                   bridge().unacknowledged(), host().idle() ? "idle" : "not idle");
      for (size_t i = 0; i < std::min<size_t>(open.size(), 4); ++i)
        context.progress("  unanswered %s line %04x sent %.1f ns", mantelet::inbound_name(open[i].opcode), open[i].line,
                         open[i].first_start / 1000.0);
    }
    bench->run_for_ns(timeouts ? kTimeoutWait : 3000);
    return drained;
  }

  // pop every entry waiting and match it with the model's entry of its source
  unsigned pop_log() {
    if (holding_) return 0;
    uint32_t count = read(kLogCount, "LOG_COUNT");
    for (uint32_t taken = 0; taken < count; ++taken) {
      uint32_t words[3];
      for (int word = 0; word < 3; ++word) words[word] = read(kLogPop, "LOG_POP");
      mantelet::LogEntry entry = mantelet::LogEntry::from_words({words[0], words[1], words[2]});
      if (planted("log") && read_log.empty()) {
        read_log.push_back(entry);
        continue;
      }
      agent.popped(words[0], words[1], words[2]);
      read_log.push_back(entry);
      match(entry);
    }
    return count;
  }

  // read the log empty twice, then report what the model logged and the card never gave
  void read_log_empty() {
    pop_log();
    bench->run_for_ns(5000);
    pop_log();
    for (auto& queue : expected_)
      for (auto& entry : queue) miss("the model logged " + entry.text() + ", which was never read from the card");
    for (auto& queue : expected_) queue.clear();
    context.progress("%zu entries read through LOG_POP, %llu logged by the model, %llu log misses", read_log.size(),
                     (unsigned long long)expected_total_, (unsigned long long)log_misses);
  }

  // the counters against the entries read and the model
  std::array<uint32_t, 9> check_counters(bool clean) {
    std::array<uint32_t, 9> counted = {}, per_class = {};
    for (auto& entry : read_log)
      if (entry.class_code <= 8) ++per_class[entry.class_code];
    for (int code = 1; code <= 8; ++code) {
      counted[code] = read(kViolations + code, "VIOLATIONS");
      agent.check_register(unsigned(kViolations + code), counted[code]);
      if (clean) context.check(counted[code] == 0, "VIOLATIONS[%d] = %u on clean traffic", code, counted[code]);
    }
    uint32_t lost = read(kLogLost, "LOG_LOST");
    uint32_t waiting = read(kLogCount, "LOG_COUNT");
    agent.check_register(kLogLost, lost);
    agent.check_register(kLogCount, waiting);
    context.check(waiting == 0, "LOG_COUNT %u after the last read", waiting);
    uint32_t kept_and_lost = 0;
    for (int code = 1; code <= 8; ++code) kept_and_lost += counted[code];
    context.check(uint32_t(read_log.size()) + lost == kept_and_lost,
                  "%zu entries read and LOG_LOST %u, the class counters sum to %u", read_log.size(), lost,
                  kept_and_lost);
    if (clean) context.check(read_log.empty(), "%zu log entries on clean traffic", read_log.size());

    // the registers of the snoop-current request
    for (int address : {kCurrentSwitch, kCurrentForwards, kCurrentReads}) {
      uint32_t value = 0;
      int status = bench->read_register(address, value);
      if (status != 0) {
        context.fail("read of %04x gave status %d", address, status);
        continue;
      }
      agent.check_register(unsigned(address), value);
      if (address == kCurrentForwards) {
        context.progress("CURRENT_FORWARDS %u, %llu RSP_CUR_FWD_M taken by the host", value,
                         (unsigned long long)forward.forwards);
        if (!card_was_reset)
          context.check(value == forward.forwards, "CURRENT_FORWARDS %u, the host took %llu RSP_CUR_FWD_M", value,
                        (unsigned long long)forward.forwards);
      }
      if (address == kCurrentReads) context.progress("CURRENT_READS %u", value);
    }
    return counted;
  }

  // every snoop under the bound, the worst SNP_CUR named
  LatencySummary latency(const char* label) {
    LatencySummary summary = bridge().summarize();
    double bound = planted("latency") ? kLatencyBound - 100 : kLatencyBound;
    double worst = 0;
    uint64_t current = 0, over = 0;
    for (auto& record : bridge().done) {
      double value = record.marked ? record.adjusted : record.raw;
      if (record.opcode == int(mantelet::OP_SNP_CUR)) {
        ++current;
        worst = std::max(worst, value);
      }
      if (value > bound && over++ < 3)
        context.progress("  %s line %04x %s %.1f ns (raw %.1f, copies %d)", mantelet::inbound_name(record.opcode),
                         record.line, record.marked ? "marked" : "clean", value, record.raw, record.copies);
    }
    context.progress("%s: %llu clean snoops, worst %.1f ns, mean %.1f ns; %llu marked, worst %.1f ns with replay time "
                     "removed; %llu SNP_CUR answered, worst %.1f ns",
                     label, (unsigned long long)summary.clean, summary.clean_worst, summary.clean_mean,
                     (unsigned long long)summary.marked, summary.marked_worst, (unsigned long long)current, worst);
    context.check(over == 0, "%s: %llu snoops over the %.0f ns bound", label, (unsigned long long)over, bound);
    context.figure(std::string("SNP_CUR latency worst, ") + label, worst, "ns");
    context.figure(std::string("latency worst, ") + label, std::max(summary.clean_worst, summary.marked_worst), "ns");
    return summary;
  }

  void finish() {
    context.absorb(*bench);
    forward.finish();
    for (auto& text : forward.problems) context.fail("SNP_CUR: %s", text.c_str());
    if (forward.problem_count > forward.problems.size())
      context.fail("SNP_CUR: %llu more problems", (unsigned long long)(forward.problem_count - forward.problems.size()));
    for (auto& text : sources.problems) context.fail("current read: %s", text.c_str());
    auto reports = agent.finish();
    context.progress("agent model: %llu inbound flits, %llu outbound slots, %llu log arrivals, %zu reports",
                     (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                     (unsigned long long)bench->monitor.log_arrivals, reports.size());
    for (size_t i = 0; i < reports.size(); ++i) {
      if (i < 12) context.fail("agent model: %s", reports[i].c_str());
      else if (context.verbose) context.progress("agent model: %s", reports[i].c_str());
    }
    if (reports.size() > 12) context.fail("agent model: %zu more reports", reports.size() - 12);
    context.check(log_misses == 0, "%llu entries differ between the log read from the card and the model's log",
                  (unsigned long long)log_misses);
    context.check(bridge().stats.replay_mismatches == 0, "%llu outbound numbers came again with other contents",
                  (unsigned long long)bridge().stats.replay_mismatches);
    context.check(bench->monitor.engine.transfers_in_reset == 0, "%llu flits taken by the engine in reset",
                  (unsigned long long)bench->monitor.engine.transfers_in_reset);
    context.check(bench->usb.stats.contentions == 0, "USB data bus driven by both sides on %llu edges",
                  (unsigned long long)bench->usb.stats.contentions);
    context.check(bench->sampler.coincidences() == 0, "outbound data changed on a forwarded clock edge %llu times",
                  (unsigned long long)bench->sampler.coincidences());
    int failures = bench->device->sdram_failures();
    if (failures >= 0) context.check(failures == 0, "the SDRAM device models counted %d protocol violations", failures);
    const mantelet::ModelCounters& counted = agent.model().counters();
    context.progress("SNP_CUR %llu sent (%llu with bit 2 clear), %llu forwards, %llu versions checked, %llu after a "
                     "write; RD_CUR %llu, GO I %llu, %llu after a write-back; current reads %llu (%llu from the cache, "
                     "%llu from the SDRAM)",
                     (unsigned long long)forward.sent, (unsigned long long)forward.sent_disabled,
                     (unsigned long long)forward.forwards, (unsigned long long)forward.versions_checked,
                     (unsigned long long)forward.raced, (unsigned long long)reads.requests,
                     (unsigned long long)reads.granted, (unsigned long long)reads.after_write_back,
                     (unsigned long long)counted.current_reads, (unsigned long long)counted.current_from_cache,
                     (unsigned long long)counted.current_from_memory);
  }

  // The engine sweep is applied to the model once every bank has begun its own
  void arm_engine_sweep() {
    sweep_armed_ = true;
    sweep_banks_ = 0;
  }
  bool sweep_applied() const { return sweep_done_; }

  // a card reset starts a new session on both sides
  void card_reset() {
    bridge().card_reset();
    bench->sampler.reset_alignment(bench->kernel.now);

    // Reset the model here rather than at flit 0, so that a switch given for flit 0 survives
    agent.reset_model();
    forward.forget();
    reads.forget();
    sources.forget();
    switches.clear();
    for (auto& queue : expected_) queue.clear();
    control_ = 0;
    card_was_reset = true;
  }

  // lines of a window in host bias, not held in A and with this DEV in the model
  std::vector<uint16_t> lines_in(unsigned dev, const std::vector<uint16_t>& window) {
    std::vector<uint16_t> found;
    for (uint16_t line : window) {
      mantelet::StateWord word = agent.model().word(line);
      if (word.dev == dev && !word.bias && word.host != mantelet::HOST_A && !word.busy) found.push_back(line);
    }
    return found;
  }

 private:
  bool passes_seen_ = false;
  unsigned queue_plant_ = planted("queue") ? kOwedLines + kOtherActions + 1 : 0;
  bool sdram_initialising_ = false;
  bool holding_ = false;
  struct Held {
    int64_t flit;   // the accepted flit that the call feeds, or -1
    std::function<void()> call;
  };
  std::deque<Held> held_;
  uint32_t control_ = 0;
  bool sweep_armed_ = false, sweep_done_ = false;
  unsigned sweep_banks_ = 0;
  std::array<std::deque<mantelet::LogEntry>, mantelet::BANKS + 2> expected_;
  uint64_t expected_total_ = 0;

  void feed(std::function<void()> call, int64_t flit = -1) {
    if (holding_) held_.push_back({flit, std::move(call)});
    else call();
  }

  // a call that must reach the model just ahead of an accepted flit that is held
  void feed_before(uint32_t flit, std::function<void()> call) {
    auto found = std::find_if(held_.begin(), held_.end(), [&](const Held& held) { return held.flit >= int64_t(flit); });
    held_.insert(found, {-1, std::move(call)});
  }
  void release() {
    holding_ = false;
    while (!held_.empty()) {
      auto call = std::move(held_.front().call);
      held_.pop_front();
      call();
    }
  }

  void outbound(const mantelet::Message& message) {
    agent.message(message);
    switch (message.opcode) {
    case mantelet::OP_RSP_CUR:
    case mantelet::OP_RSP_CUR_FWD_M: forward.answer(message.line, message.opcode); break;
    case mantelet::OP_RD_CUR: reads.request(message.tag, message.line); break;
    default: break;
    }
  }

  // an accepted flit at the engine's port, with its index as the card counts it
  void port_flit(const std::array<uint32_t, 6>& words) {
    unsigned type = unsigned(record_field(words.data(), 145, 144));
    uint32_t index = uint32_t(record_field(words.data(), 47, 16));
    if (index == 0 && agent.index() != 0) {
      forward.forget();
      reads.forget();
    }
    if (type == mantelet::FLIT_MSG) {
      mantelet::Flit flit;
      flit.body = (mantelet::u128(record_field(words.data(), 143, 112)) << 64) |
                  (mantelet::u128(record_field(words.data(), 111, 80)) << 32) | record_field(words.data(), 79, 48);
      for (unsigned slot = 0; slot < 2; ++slot) {
        mantelet::Message message = flit.slot(slot);
        if (message.opcode == mantelet::OP_SNP_CUR) forward.snoop_sent(message.line, index);
        if (message.opcode == mantelet::OP_MEM_WR) {
          reads.host_write(message.line);
          sources.host_write(message.line);
        }
        if (message.opcode == mantelet::OP_GO) reads.grant(message.tag, message.line, message.state);
      }
    }
    agent.port_flit(words.data());
  }

  // one bank's stage M, with what the model made of it
  void pass(unsigned bank, const std::array<uint32_t, 4>& words) {
    unsigned kind = pass_record_kind(words.data());
    uint16_t line = uint16_t((record_field(words.data(), 112, 100) << 3) | bank);
    mantelet::AgentModel& model = agent.model();
    mantelet::StateWord before = model.word(line);
    mantelet::ModelCounters counted = model.counters();
    agent.bank_pass(bank, words.data());
    mantelet::StateWord after = model.word(line);
    const mantelet::ModelCounters& now = model.counters();
    ++passes[kind];
    if (kind == kPassSweep) {
      sweep_pass(bank);
      return;
    }
    if (kind <= 2) forward.snoop_pass(line, after.dev, after.ver);
    else if (after.ver != before.ver) forward.version_changed(line);
    if (kind <= 2 && before.dev == mantelet::DEV_M && after.dev == mantelet::DEV_I) sources.forwarded_on_invalidate(line);
    if (now.current_reads > counted.current_reads)
      sources.current_read(line, after.bias, before.dev, now.current_from_cache > counted.current_from_cache);
    if (kind == kPassVictim) sources.victim(line, before.dev == mantelet::DEV_M);
    else if (after.dev != mantelet::DEV_I) sources.line_taken(line);
  }

  void sweep_pass(unsigned bank) {
    if (!sweep_armed_) return;
    sweep_banks_ |= 1u << bank;
    if (sweep_banks_ != 0xFF) return;
    agent.sweep();
    sweep_armed_ = false;
    sweep_done_ = true;
    context.progress("  every bank sweeping at %.1f us, sweep applied to the agent model", bench->now_ns() / 1000);
  }

  void miss(const std::string& text) {
    ++log_misses;
    if (log_misses <= 20) context.progress("log miss: %s", text.c_str());
  }

  // Entries of one source leave in the order of that source, and sources interleave freely
  void match(const mantelet::LogEntry& entry) {
    auto& queue = expected_[mantelet::AgentModel::source_of(entry)];
    auto found = std::find(queue.begin(), queue.end(), entry);
    if (found == queue.end()) {
      miss("the card logged " + entry.text() + ", which the model never logged");
      return;
    }
    for (auto skipped = queue.begin(); skipped != found; ++skipped)
      miss("the model logged " + skipped->text() + ", which the card skipped");
    queue.erase(queue.begin(), found + 1);
  }
};

// the injections of one method against the log, with the entries that match none
struct MethodScore {
  std::string method;
  unsigned class_code = 0, injected = 0, flagged = 0;
};

std::vector<MethodScore> score_methods(const std::vector<mantelet::Injection>& injections,
                                       const std::vector<mantelet::LogEntry>& log,
                                       const std::vector<mantelet::Injection>& consequences) {
  std::map<std::string, std::vector<mantelet::Injection>> by_method;
  for (auto& injection : injections)
    if (!injection.voided) by_method[injection.method].push_back(injection);
  std::vector<MethodScore> scores;
  for (auto& entry : by_method) {
    mantelet::Score score = mantelet::score(entry.second, log, consequences);
    MethodScore method;
    method.method = entry.first;
    method.class_code = entry.second.front().class_code;
    method.injected = score.classes[method.class_code].injected;
    method.flagged = score.classes[method.class_code].flagged;
    scores.push_back(method);
  }
  return scores;
}

// snoops that fill every flit time, SNP_CUR to the chosen lines in turn and to filler lines
// between, each line again only once the chunks of its last forwarded copy have arrived
class SnoopEveryFlit {
 public:
  std::vector<std::vector<uint16_t>> lines_by_bank;   // lines to snoop, per bank or in one list
  bool across_banks = false;
  bool on = false;
  uint64_t chosen = 0, fillers = 0, flits = 0, without_snoop = 0;

  // The ledger follows the host as it takes each slot and chunk, ahead of the model's held calls
  void attach(CurrentCard& card) {
    card_ = &card;
    HostBridge& bridge = card.bridge();
    ledger_.answer_ends = planted("answer_ends");
    bridge.fill_slots = [this](mantelet::Flit& flit, bool filled) { return fill(flit, filled); };
    auto message = bridge.on_message;
    bridge.on_message = [this, message](const mantelet::Message& taken) {
      ledger_.answer(taken.line, taken.opcode);
      if (message) message(taken);
    };
    auto chunk = bridge.on_chunk;
    bridge.on_chunk = [this, chunk](mantelet::u128 body) {
      ledger_.chunk(body);
      if (chunk) chunk(body);
    };
  }

 private:
  CurrentCard* card_ = nullptr;
  SnoopLedger ledger_;
  std::vector<size_t> next_;
  unsigned bank_turn_ = 0;
  unsigned filler_ = 0;

  bool fill(mantelet::Flit& flit, bool filled) {
    if (!on) return false;
    ++flits;
    if (filled && flit.type != mantelet::FLIT_MSG) {
      ++without_snoop;
      return true;
    }
    if (!filled) flit = mantelet::Flit{mantelet::FLIT_MSG};
    int free_slot = -1;
    for (unsigned slot = 0; slot < 2; ++slot) {
      unsigned opcode = flit.slot(slot).opcode;
      if (opcode >= mantelet::OP_SNP_DATA && opcode <= mantelet::OP_SNP_CUR) return filled;
      if (opcode == 0 && free_slot < 0) free_slot = int(slot);
    }
    if (free_slot < 0) {
      ++without_snoop;
      return filled;
    }
    mantelet::Message snoop;
    snoop.opcode = mantelet::OP_SNP_CUR;
    snoop.line = next_line();
    ledger_.sent(snoop.line);
    card_->bridge().mark_scripted(snoop.line);
    flit.set_slot(unsigned(free_slot), snoop);
    return true;
  }

  uint16_t next_line() {
    if (next_.size() != lines_by_bank.size()) next_.assign(lines_by_bank.size(), 0);
    unsigned bank = across_banks ? bank_turn_++ % 8 : 0;
    if (bank < lines_by_bank.size()) {
      auto& lines = lines_by_bank[bank];
      for (size_t tried = 0; tried < lines.size(); ++tried) {
        uint16_t line = lines[next_[bank]++ % lines.size()];
        if (ledger_.ready(line)) {
          ++chosen;
          return line;
        }
      }
    }

    // a filler of the same bank, untracked and never modified
    while (true) {
      unsigned number = filler_++;
      uint16_t line = uint16_t(kScriptBase + ((number * 8) & 0x3FF8) + (across_banks ? bank : 1 + number % 7));
      if (ledger_.ready(line)) {
        ++fillers;
        return line;
      }
    }
  }
};

// warm the state: the threads run alone over a window, then stop, and the host writes back
void warm(CurrentCard& card, const ThreadPlan& plan, double ns) {
  card.start_threads(plan);
  card.bridge().set_traffic(true);
  card.run(ns);
  card.stop_threads();
  card.host().set_writes(false);
  card.drain();
  card.host().set_writes(true);
}

// 1. SNP_CUR at one a flit on lines in every DEV state
Register states("current_states", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  CurrentCard card(context, current_options(context.seed, 0, 1024, 30, 0));
  if (!card.bring_up()) return;
  card.set_current(true);
  warm(card, thread_plan(context.seed, 0, 1023, {0x50, 0xC0, 0}), context.full() ? 200000 : 40000);

  // choose lines of each state from the model, which the card's passes have kept equal to the card
  std::vector<uint16_t> window;
  for (uint16_t line = 0; line < 1024; ++line) window.push_back(line);
  static const char* names[] = {"I", "S", "E", "M"};
  std::array<std::vector<uint16_t>, 4> chosen;
  size_t cap = context.full() ? 256 : 24;
  for (unsigned dev = 0; dev < 4; ++dev) {
    chosen[dev] = card.lines_in(dev, window);
    context.progress("DEV %s: %zu host-bias lines not held in A", names[dev], chosen[dev].size());
    if (chosen[dev].size() > cap) chosen[dev].resize(cap);
    context.check(chosen[dev].size() >= 4, "only %zu lines in DEV %s after the warm-up", chosen[dev].size(), names[dev]);
  }

  // one SNP_CUR a flit, the states in turn
  std::vector<uint16_t> order;
  for (size_t i = 0; i < cap; ++i)
    for (unsigned dev = 0; dev < 4; ++dev)
      if (i < chosen[dev].size()) order.push_back(chosen[dev][i]);
  size_t done_before = card.bridge().done.size();
  for (uint16_t line : order) {
    card.bridge().script(snoop_flit(line));
    if (planted("spacing")) card.bridge().script(mantelet::Flit{mantelet::FLIT_MSG});
  }
  context.progress("%zu SNP_CUR scripted, one a flit", order.size());
  bool sent = card.bench->run_until_true([&] { return card.bridge().script_done(); }, 40000, 100);
  context.check(sent, "scripted SNP_CUR not all sent");
  card.drain();

  // spacing of the scripted snoops and their answers
  auto& done = card.bridge().done;
  Time first = kNever, last = 0;
  size_t answered = 0;
  for (size_t i = done_before; i < done.size(); ++i) {
    if (done[i].opcode != int(mantelet::OP_SNP_CUR)) continue;
    ++answered;
    first = std::min(first, done[i].first_start);
    last = std::max(last, done[i].first_start);
  }
  double spacing = answered > 1 ? double(last - first) / double(answered - 1) / kFlitTime : 0;
  context.figure("flit times between scripted SNP_CUR", spacing, "");
  context.check(answered == order.size(), "%zu of %zu scripted SNP_CUR answered", answered, order.size());
  context.check(spacing > 0 && spacing < 1.1, "scripted SNP_CUR every %.2f flit times, one a flit expected", spacing);
  for (unsigned dev = 0; dev < 4; ++dev)
    context.figure(std::string("SNP_CUR at DEV ") + names[dev], double(card.forward.by_state[dev]), "");
  for (unsigned dev = 0; dev < 4; ++dev)
    context.check(card.forward.by_state[dev] >= chosen[dev].size(), "%llu SNP_CUR passes saw DEV %s, %zu sent",
                  (unsigned long long)card.forward.by_state[dev], names[dev], chosen[dev].size());
  context.figure("RSP_CUR_FWD_M", double(card.forward.forwards), "");
  card.latency("SNP_CUR in every state");
  card.read_log_empty();
  card.check_counters(true);
  card.finish();
});

// 2. forwarding answers with thread writes to the same line behind them
Register forward_write("current_forward_write", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  CurrentCard card(context, current_options(context.seed, 0, 64, 10, 60));
  if (!card.bring_up()) return;
  card.set_current(true);
  card.start_threads(thread_plan(context.seed, 0, 63, {0x10, 0xF0, 0xF8}));
  card.bridge().set_traffic(true);
  double span = context.full() ? 1000000 : 60000;
  context.progress("writes and SNP_CUR over 64 lines for %.0f us", span / 1000);
  card.run(span);
  card.stop_threads();
  card.drain();
  card.read_log_empty();
  card.check_counters(true);
  context.figure("SNP_CUR sent", double(card.forward.sent), "");
  context.figure("RSP_CUR_FWD_M", double(card.forward.forwards), "");
  context.figure("forwarded versions checked", double(card.forward.versions_checked), "");
  context.figure("forwards with a write after the pass", double(card.forward.raced), "");
  uint64_t needed = context.full() ? 20 : 1;
  context.check(card.forward.raced >= needed, "%llu forwarded lines had a write pass between the snoop and the chunks, "
                "%llu needed", (unsigned long long)card.forward.raced, (unsigned long long)needed);
  card.latency("forwards and writes");
  card.finish();
});

// 3. current reads against the host's write-backs, then against time-outs
Register read_write_back("current_read_write_back", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  BenchOptions options = current_options(context.seed, 0, 256, 40, 0);
  options.host.hold_flits = 3000;
  CurrentCard card(context, options);
  if (!card.bring_up()) return;
  double span = context.full() ? 1000000 : 60000;
  context.progress("phase 1: current reads over 256 lines that the host often holds in A, for %.0f us", span / 1000);
  card.start_threads(thread_plan(context.seed, 0, 255, {0x30, 0x70, 0xF0}));
  card.bridge().set_traffic(true);
  card.run(span);
  card.stop_threads();
  card.drain();
  card.pop_log();
  context.figure("RD_CUR sent", double(card.reads.requests), "");
  context.figure("GO I after a write-back", double(card.reads.after_write_back), "");
  uint64_t needed = context.full() ? 20 : 1;
  context.check(card.reads.after_write_back >= needed, "%llu RD_CUR served after a write-back, %llu needed",
                (unsigned long long)card.reads.after_write_back, (unsigned long long)needed);
  context.check(card.read_log.empty(), "%zu log entries on clean traffic", card.read_log.size());

  // every operation a current read, and some RD_CUR never answered
  unsigned withheld = context.full() ? 20 : 3;
  context.progress("phase 2: current reads alone, %u RD_CUR withheld", withheld);
  card.start_threads(thread_plan(context.seed + 1, 0, 255, {0, 0, 0xFF}));
  card.bridge().set_traffic(true);
  card.host().inject(mantelet::V_TIMEOUT, withheld);
  card.run(context.full() ? 400000 : 60000);
  card.stop_threads();
  card.drain(300000, true);
  card.read_log_empty();
  std::array<uint32_t, 9> counted = card.check_counters(false);
  auto injections = card.bridge().injections();
  mantelet::Score score = mantelet::score(injections, card.read_log, card.host().consequences());
  const mantelet::ClassScore& timeouts = score.classes[mantelet::V_TIMEOUT];
  unsigned on_current = 0;
  for (auto& injection : injections) on_current += injection.method == "unanswered RD_CUR";
  context.progress("time-outs: %u injected (%u of them RD_CUR), %u flagged, VIOLATIONS[7] %u, %u left armed",
                   timeouts.injected, on_current, timeouts.flagged, counted[7], card.host().armed(mantelet::V_TIMEOUT));
  for (auto& missed : timeouts.missed)
    context.progress("  miss: line %04x tag %u thread %u: %s", missed.line, missed.tag, missed.thread, missed.method.c_str());
  context.figure("RD_CUR time-outs flagged", timeouts.flagged, "");
  context.check(timeouts.injected == withheld && on_current > 0, "%u of %u withheld requests found, %u of them RD_CUR",
                timeouts.injected, withheld, on_current);
  context.check(timeouts.flagged == timeouts.injected, "%u of %u withheld RD_CUR logged as class 7", timeouts.flagged,
                timeouts.injected);
  context.check(score.false_reports.empty(), "%zu log entries match no injection", score.false_reports.size());
  card.latency("current reads");
  card.finish();
});

// 4. CONTROL bit 2 changed in mid-traffic
Register switch_traffic("current_switch_traffic", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  CurrentCard card(context, current_options(context.seed, 0, 2048, 30, 10));
  if (!card.bring_up()) return;
  card.set_current(true);
  card.start_threads(thread_plan(context.seed, 0, 2047, {0x50, 0xA0, 0xC0}));
  card.bridge().set_traffic(true);

  // Keep each clear span short, because every SNP_CUR in it is logged and the log is read over USB
  int cycles = context.full() ? 20 : 3;
  for (int cycle = 0; cycle < cycles; ++cycle) {
    card.run(8000, 8000);
    card.set_current(false);
    card.run(2000, 2000);
    card.set_current(true);
  }
  card.run(8000, 8000);
  card.stop_threads();
  card.drain();
  card.read_log_empty();
  std::array<uint32_t, 9> counted = card.check_counters(false);

  // every entry a SNP_CUR whose flit carried bit 2 clear, and one for each such SNP_CUR
  unsigned other = 0;
  for (auto& entry : card.read_log) {
    bool disabled_snoop = entry.class_code == mantelet::V_HOST_PROTOCOL && entry.opcode == mantelet::OP_SNP_CUR &&
                          !card.switches.enabled_at(entry.index);
    if (!disabled_snoop && other++ < 4) context.progress("  entry not from a disabled SNP_CUR: %s", entry.text().c_str());
  }
  context.progress("%zu changes recorded, %llu SNP_CUR with bit 2 clear, VIOLATIONS[8] %u, %zu entries kept",
                   card.switches.changes(), (unsigned long long)card.forward.sent_disabled, counted[8],
                   card.read_log.size());
  context.figure("SNP_CUR with bit 2 clear", double(card.forward.sent_disabled), "");
  context.figure("SNP_CUR with bit 2 set", double(card.forward.sent - card.forward.sent_disabled), "");
  context.check(other == 0, "%u log entries other than disabled SNP_CUR", other);
  context.check(counted[8] == card.forward.sent_disabled, "VIOLATIONS[8] %u, %llu SNP_CUR sent with bit 2 clear",
                counted[8], (unsigned long long)card.forward.sent_disabled);
  context.check(card.forward.sent_disabled > 0 && card.forward.sent > card.forward.sent_disabled,
                "SNP_CUR did not arrive on both sides of the changes");
  card.latency("bit 2 changing");
  card.finish();
});

// 5. a reset of one domain with SNP_CUR and current reads in flight, and an access in its first cycle
void reset_current(TestContext& context, int bit, const char* name) {
  CurrentCard card(context, current_options(context.seed, 0, 1024, 30, 30));
  if (!card.bring_up()) return;
  ThreadPlan plan = thread_plan(context.seed, 0, 1023, {0x40, 0x90, 0xC0});
  card.set_current(true);
  card.start_threads(plan);
  card.bridge().set_traffic(true);
  card.run(20000);

  // wait for a SNP_CUR and an RD_CUR to be open together
  bool both = card.bench->run_until_true([&] { return card.forward.open() && card.reads.open(); }, 20000, 5);
  context.progress("at the reset: %zu SNP_CUR open (%zu forwarded copies owed), %zu RD_CUR open", card.forward.open(),
                   card.forward.owed(), card.reads.open());
  context.check(both, "no SNP_CUR and RD_CUR open together within 20 us");
  uint32_t resets_before = card.read(kLinkResets, "LINK_RESETS");
  card.bench->run_until_true([&] { return card.forward.open() && card.reads.open(); }, 20000, 5);
  if (bit == 2) card.arm_engine_sweep();

  // the access waits at the port behind the reset
  Time requested = card.bench->kernel.now;
  context.progress("%s reset requested at %.1f us", name, card.bench->now_ns() / 1000);
  UsbBridge& usb = card.bench->usb;
  usb.from_card.clear();
  usb.send({0x57, 0x00, uint8_t(kReset), 0, 0, 0, uint8_t(1u << bit)});
  bool answered = card.bench->run_until_true([&] { return !usb.from_card.empty(); }, 20000, 20);
  if (bit == 0 || bit == 4)
    context.progress("  reset write %s", answered ? "answered" : "not answered, the interface was reset");
  else
    context.check(answered && usb.from_card[0] == 0, "RESET write status %s",
                  answered ? std::to_string(usb.from_card[0]).c_str() : "missing");
  usb.from_card.clear();
  if (bit == 0 || bit == 4) {
    bool held = card.bench->run_until_true(
        [&] { return bit == 0 ? card.bench->monitor.now.card_reset : card.bench->monitor.now.usb_reset; }, 20000, 5);
    context.check(held, "%s reset never seen", name);
  }

  // RXF# never stalls until the read is taken, so that the first cycle after the release can take it
  double stall = usb.receive_stall;
  usb.receive_stall = 0;
  usb.send({0x52, 0x00, uint8_t(kId)});
  if (bit == 0) {
    card.bench->run_until_true([&] { return card.bench->monitor.now.card_reset_eng; }, 20000, 20);
    card.card_reset();
    context.progress("  card reset seen at %.1f us, bridge session restarted", card.bench->now_ns() / 1000);
  }
  bool read_back = card.bench->run_until_true([&] { return usb.from_card.size() >= 5; }, bit == 0 ? 400000 : 60000, 20);
  usb.receive_stall = stall;
  context.check(read_back, "ID read queued behind the reset not answered");
  if (read_back) {
    uint32_t id = uint32_t(usb.from_card[1]) << 24 | uint32_t(usb.from_card[2]) << 16 | uint32_t(usb.from_card[3]) << 8 |
                  usb.from_card[4];
    context.check(usb.from_card[0] == 0 && id == 0x4D4E544C, "ID after the reset: status %u value %08x",
                  usb.from_card[0], id);
  }
  usb.from_card.clear();

  // wait for the domain to come back
  if (bit == 2) {
    bool started = card.bench->run_until_true([&] { return card.bench->monitor.now.engine_reset; }, 40000, 20);
    bool ended = started && card.bench->run_until_true([&] { return !card.bench->monitor.now.engine_reset; }, 400000, 200);
    context.check(ended, "engine reset never asserted or never ended");
    context.check(card.sweep_applied(), "no bank sweep seen in the pass records");
    card.forget_control(1);
  }
  if (bit == 0) {
    if (!card.bring_up()) return;
    card.set_current(true);
  }
  card.bench->run_until_true([&] { return card.bench->link_up(); }, 60000, 200);
  uint32_t status = 0;
  bool ready = card.bench->run_until_true(
      [&] {
        card.bench->run_for_ns(2000);
        return card.bench->read_register(kStatus, status) == 0 && (status & 0xE) == 0;
      },
      300000, 10);
  context.check(ready, "STATUS %08x: engine or SDRAM not ready after the %s reset", status, name);
  uint32_t control = card.read(kControl, "CONTROL");
  context.progress("  CONTROL %08x after the reset", control);
  context.check(control & 4, "CONTROL %08x: bit 2 clear after the %s reset", control, name);

  // the first SDRAM activate after the ports reopen
  if (bit == 3) {
    bool reopened = card.sdram_reopened_at != kNever && card.sdram_reopened_at > requested;
    bool accessed = reopened && card.bench->run_until_true([&] { return card.sdram_first_activate != kNever; }, 20000, 20);
    context.check(reopened && accessed, "no SDRAM activate seen after the ports reopened");
    if (accessed)
      context.figure("first activate after the SDRAM ports reopen",
                     double(card.sdram_first_activate - card.sdram_reopened_at) / (1e6 / 120.0), "cycles");
  }

  // traffic again, with the threads started again where the reset stopped them
  if (bit == 0 || bit == 2) card.start_threads(plan);
  uint64_t sent = card.forward.sent, asked = card.reads.requests;
  card.bridge().set_traffic(true);
  card.run(20000);
  context.progress("after the reset: %llu SNP_CUR, %llu RD_CUR", (unsigned long long)(card.forward.sent - sent),
                   (unsigned long long)(card.reads.requests - asked));
  context.check(card.forward.sent > sent && card.reads.requests > asked, "no SNP_CUR or no RD_CUR after the reset");
  card.stop_threads();
  card.drain();

  // the first access after the release
  Monitor& monitor = card.bench->monitor;
  if (bit == 2) {
    context.progress("  engine port ready in the first cycle after release: %s", monitor.engine.ready_at_release ? "yes" : "no");
    context.check(monitor.engine.ready_at_release, "engine flit port not ready in the first cycle after reset");
  }
  if (bit == 4 || bit == 0) {
    context.progress("  USB port: first access %lld cycles after release", (long long)monitor.usb.first_transfer_cycle);
    context.check(monitor.usb.first_transfer_cycle >= 0 && monitor.usb.first_transfer_cycle <= 1,
                  "USB port first access %lld cycles after release, 1 expected", (long long)monitor.usb.first_transfer_cycle);
  }
  uint32_t resets = card.read(kLinkResets, "LINK_RESETS");
  if (bit == 1) {
    context.check((resets & 0x0FFFFFFF) == (resets_before & 0x0FFFFFFF) + 1, "LINK_RESETS rose by %u",
                  (resets - resets_before) & 0x0FFFFFFF);
    context.check((resets >> 28) == 4, "last link reset cause %u, 4 (register) expected", resets >> 28);
  }
  card.read_log_empty();
  card.check_counters(true);
  card.latency(name);
  card.finish();
}

Register reset_link("current_reset_link", {"short", "full"}, kEveryUnit, [](TestContext& c) { reset_current(c, 1, "link"); });
Register reset_engine("current_reset_engine", {"short", "full"}, kEveryUnit,
                      [](TestContext& c) { reset_current(c, 2, "engine"); });
Register reset_sdram("current_reset_sdram", {"short", "full"}, kEveryUnit, [](TestContext& c) { reset_current(c, 3, "SDRAM"); });
Register reset_card("current_reset_card", {"short", "full"}, kEveryUnit, [](TestContext& c) { reset_current(c, 0, "card"); });
Register reset_usb("current_reset_usb", {"short", "full"}, kEveryUnit, [](TestContext& c) { reset_current(c, 4, "USB"); });

// 6. the snoop-current violations through the pins, each flagged in its class
//
// The host model clears CONTROL bit 2 for one flit to make its disabled SNP_CUR, which the
// register cannot do through the pins. The bench clears the bit for a few microseconds instead,
// and every SNP_CUR of the host in those flits is such an injection.
Register injection("current_injection", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  bool full = context.full();
  unsigned lines = full ? 2048 : 512;
  BenchOptions options = current_options(context.seed, 0, lines, 40, 20);
  options.host.hold_flits = 10000;
  CurrentCard card(context, options);
  if (!card.bring_up()) return;

  // Note the disabled SNP_CUR whose entries the keep rules drop, in the model as in the card
  std::set<std::pair<uint16_t, uint32_t>> dropped;
  card.agent.model().on_drop = [&dropped](const mantelet::LogEntry& entry) {
    if (entry.class_code == mantelet::V_HOST_PROTOCOL && entry.opcode == mantelet::OP_SNP_CUR)
      dropped.insert({entry.line, entry.index});
  };

  card.set_current(true);
  card.start_threads(thread_plan(context.seed, 0, uint16_t(lines - 1), {0x40, 0x90, 0xC0}));
  card.bridge().set_traffic(true);

  // arm each method evenly over the first nine tenths
  using mantelet::CurrentMethod;
  const std::vector<CurrentMethod> methods = {CurrentMethod::wrong_grant,       CurrentMethod::go_i_other,
                                              CurrentMethod::go_i_held,         CurrentMethod::device_bias_snoop,
                                              CurrentMethod::stale_write_back,  CurrentMethod::corrupt_write_back};
  unsigned armed_each = full ? 110 : 3, needed = full ? 100 : 1;
  double span = full ? 5000000 : 300000, arming = span * 0.9;
  unsigned windows = full ? 20 : 2;
  std::map<CurrentMethod, unsigned> armed;
  Time start = card.bench->kernel.now;
  unsigned windows_done = 0;
  while (card.bench->kernel.now - start < Time(span * 1000)) {
    double elapsed = (card.bench->kernel.now - start) / 1000.0;
    for (CurrentMethod method : methods) {
      unsigned due = unsigned(armed_each * std::min(elapsed, arming) / arming);
      for (; armed[method] < due; ++armed[method]) card.host().inject_current(method);
    }
    if (windows_done < windows && elapsed >= arming * (windows_done + 0.5) / windows) {
      card.set_current(false);
      card.bench->run_for_ns(3000);
      card.set_current(true);
      ++windows_done;
    }
    card.run(20000, 20000);
  }

  // The three methods on a line held in A share the rare RD_CUR of such a line and take it in
  // turn, so the traffic goes on, for at most two spans more, until every method has found enough
  auto found_fewest = [&] {
    std::map<std::string, unsigned> found;
    for (auto& injection : card.bridge().injections())
      if (!injection.voided) ++found[injection.method];
    unsigned fewest = ~0u;
    for (CurrentMethod method : methods) fewest = std::min(fewest, found[mantelet::current_method_name(method)]);
    return fewest;
  };
  Time extended = card.bench->kernel.now;
  while (found_fewest() < needed && card.bench->kernel.now - start < Time(3 * span * 1000)) card.run(20000, 20000);
  if (card.bench->kernel.now != extended)
    context.progress("traffic extended by %.0f us until each method found %u opportunities",
                     (card.bench->kernel.now - extended) / 1e6, needed);
  card.stop_threads();
  card.drain(300000, true);
  card.read_log_empty();
  card.check_counters(false);

  // the disabled SNP_CUR join the host's own injections
  auto injections = card.bridge().injections();
  std::set<std::pair<uint16_t, uint32_t>> injected_at;
  for (auto& injection : injections) injected_at.insert({injection.line, injection.index});
  unsigned kept_out = 0;
  for (auto& sent : card.forward.disabled) {
    if (injected_at.count(sent)) continue;
    if (dropped.count(sent)) {
      ++kept_out;
      continue;
    }
    mantelet::Injection injection;
    injection.class_code = mantelet::V_HOST_PROTOCOL;
    injection.method = "SNP_CUR in flits with CONTROL bit 2 cleared through the register";
    injection.line = sent.first;
    injection.index = sent.second;
    injections.push_back(injection);
  }
  context.progress("%u SNP_CUR with bit 2 clear left out, because the log's keep rules dropped their entries",
                   kept_out);
  context.figure("SNP_CUR with bit 2 clear dropped by the keep rules", kept_out, "");
  card.agent.model().on_drop = nullptr;
  uint64_t voided = 0;
  for (auto& injection : injections) voided += injection.voided;
  mantelet::Score score = mantelet::score(injections, card.read_log, card.host().consequences());
  for (auto& method : score_methods(injections, card.read_log, card.host().consequences())) {
    bool enough = method.injected >= needed;
    bool flagged = full ? method.flagged * 100 >= method.injected * 99 : method.flagged == method.injected;
    context.progress("class %u %-62s injected %4u flagged %4u%s", method.class_code, method.method.c_str(),
                     method.injected, method.flagged, enough && flagged ? "" : "  FAIL");
    context.figure("injected, " + method.method, method.injected, "");
    context.figure("flagged, " + method.method, method.flagged, "");
    context.check(enough, "%s: %u injections found an opportunity, %u needed", method.method.c_str(), method.injected,
                  needed);
    context.check(flagged, "%s: %u of %u flagged as class %u", method.method.c_str(), method.flagged, method.injected,
                  method.class_code);
  }
  for (CurrentMethod method : methods) {
    bool seen = false;
    for (auto& injection : injections) seen = seen || injection.method == mantelet::current_method_name(method);
    context.check(seen, "%s: never injected (%u left armed)", mantelet::current_method_name(method),
                  card.host().armed_current(method));
  }
  context.check(!card.forward.disabled.empty(), "no SNP_CUR arrived while bit 2 was clear");
  for (unsigned code = 1; code <= 8; ++code)
    for (auto& missed : score.classes[code].missed)
      context.progress("  miss: class %u line %04x flit %u tag %u: %s", code, missed.line, missed.index, missed.tag,
                       missed.method.c_str());
  for (auto& entry : score.false_reports) context.progress("  entry that matches no injection: %s", entry.text().c_str());
  context.progress("%llu device-bias SNP_CUR voided by a flip", (unsigned long long)voided);
  context.check(score.false_reports.empty(), "%zu log entries match no injection", score.false_reports.size());
  card.latency("injection");
  card.finish();
});

// 7. clean traffic with SNP_CUR and current reads on five seeds
Register clean("current_clean_seeds", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  for (unsigned run = 0; run < 5; ++run) {
    uint32_t seed = context.seed + run;
    double span = context.full() ? 2000000 : 30000;
    context.progress("seed %u: clean traffic for %.0f us", seed, span / 1000);
    CurrentCard card(context, current_options(seed, 0, 2048, 40, 20));
    if (!card.bring_up()) return;
    card.set_current(true);
    card.start_threads(thread_plan(seed, 0, 2047, {0x40, 0x90, 0xC0}));
    card.bridge().set_traffic(true);
    card.run(span);
    card.stop_threads();
    card.drain();
    card.read_log_empty();
    for (auto& entry : card.read_log) context.progress("  report on clean traffic: %s", entry.text().c_str());
    context.check(card.expected_total() == 0, "seed %u: the model logged %llu entries on clean traffic", seed,
                  (unsigned long long)card.expected_total());
    card.check_counters(true);
    context.check(card.forward.sent > 0 && card.reads.requests > 0, "seed %u: no SNP_CUR or no RD_CUR", seed);
    card.latency(("seed " + std::to_string(seed)).c_str());
    card.finish();
    context.figure("seed " + std::to_string(seed) + " SNP_CUR", double(card.forward.sent), "");
    context.figure("seed " + std::to_string(seed) + " current reads",
                   double(card.agent.model().counters().current_reads), "");
  }
});

// 8, SR-1: current reads of a device-bias line after its victim pass, and of a host-bias line
// after a forwarding SNP_INV and the host's write-back
Register sr1("current_sr1_sources", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  BenchOptions options = current_options(context.seed, 0, 256, 50, 0);
  options.host.hold_flits = 300;
  CurrentCard card(context, options);
  if (!card.bring_up()) return;
  card.set_current(true);

  // Half the threads work on the host's 256 lines, half on four lines for each of their sets
  ThreadPlan plan = thread_plan(context.seed, 0, 0xFF, {0x30, 0x80, 0xD0});
  for (unsigned thread = 4; thread < mantelet::THREADS; ++thread) plan[thread].line_mask = 0x0CFF;
  card.start_threads(plan);
  card.bridge().set_traffic(true);

  // Run on, for at most two spans more, until both sources have been read after their events
  const CurrentSourceWatch& sources = card.sources;
  uint64_t needed = context.full() ? 10 : 1;
  double span = context.full() ? 1000000 : 100000;
  card.run(span);
  double extended = 0;
  while ((sources.after_victim < needed || sources.after_write_back < needed) && extended < 2 * span) {
    card.run(span / 10);
    extended += span / 10;
  }
  if (extended > 0) context.progress("traffic extended by %.0f us until both sources were read", extended / 1000);
  card.stop_threads();
  card.drain();
  card.read_log_empty();
  card.check_counters(true);
  context.progress("current reads: %llu, %llu from the cache, %llu from the SDRAM; %llu of a device-bias line after its "
                   "victim pass, %llu of a host-bias line after a forwarding SNP_INV and the write-back",
                   (unsigned long long)sources.reads, (unsigned long long)sources.from_cache,
                   (unsigned long long)sources.from_memory, (unsigned long long)sources.after_victim,
                   (unsigned long long)sources.after_write_back);
  context.figure("current reads after a victim pass", double(sources.after_victim), "");
  context.figure("current reads after a forwarding SNP_INV and write-back", double(sources.after_write_back), "");
  context.check(sources.after_victim >= needed, "%llu current reads after a victim pass, %llu needed",
                (unsigned long long)sources.after_victim, (unsigned long long)needed);
  context.check(sources.after_write_back >= needed, "%llu current reads after a forwarding SNP_INV and write-back, "
                "%llu needed", (unsigned long long)sources.after_write_back, (unsigned long long)needed);
  card.latency("SR-1");
  card.finish();
});

// the modified host-bias lines of a window after the threads have written it
std::vector<uint16_t> written_lines(TestContext& context, CurrentCard& card, uint16_t mask, double ns) {
  card.set_current(true);
  warm(card, thread_plan(context.seed, 0, mask, {0, 0xFF, 0}), ns);
  std::vector<uint16_t> window;
  for (unsigned line = 0; line <= mask; ++line)
    if ((line & mask) == line) window.push_back(uint16_t(line));
  return card.lines_in(mantelet::DEV_M, window);
}

// 8, SR-2: SNP_CUR round robin at one a flit over 32 modified lines of one bank
Register sr2("current_sr2_round_robin", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  CurrentCard card(context, current_options(context.seed, 0x4000, 256, 0, 0));
  if (!card.bring_up()) return;
  std::vector<uint16_t> modified = written_lines(context, card, 0x00F8, 30000);
  context.progress("%zu of the 32 lines of bank 0 modified in host bias", modified.size());
  context.check(modified.size() == kOwedLines, "%zu of the 32 lines of bank 0 modified, 32 needed", modified.size());
  if (!card.bench->monitor.now.queues) {
    context.fail("the cache queues cannot be read on this card, so the owed reads cannot be counted");
    return;
  }

  // one SNP_CUR a flit, the 32 lines in turn, fillers in banks 1 to 7 while a line's copy is owed
  SnoopEveryFlit snoops;
  snoops.lines_by_bank = {modified};
  snoops.attach(card);
  size_t before = card.bridge().done.size();
  card.queue_most = {};
  card.watching_queues = true;
  size_t owed_most = 0;
  snoops.on = true;
  double span = context.full() ? 400000 : 40000;
  Time end = card.bench->kernel.now + Time(span * 1000);
  while (card.bench->kernel.now < end) {
    card.bench->run_for_ns(kFlitTime / 1000);
    owed_most = std::max(owed_most, card.forward.owed());
  }
  snoops.on = false;
  card.drain();
  card.watching_queues = false;

  // The threads are stopped and the fillers are untracked lines, so every entry is an owed read
  unsigned queue_bound = kOwedLines;
  context.progress("%llu SNP_CUR to the 32 lines and %llu fillers in %.0f us; %llu forwards (%.2f million lines a "
                   "second); at most %zu copies owed at the pins; bank 0 cache queue at most %u entries",
                   (unsigned long long)snoops.chosen, (unsigned long long)snoops.fillers, span / 1000,
                   (unsigned long long)card.forward.forwards, double(card.forward.forwards) / (span * 1e-9) / 1e6,
                   owed_most, card.queue_most[0]);
  context.figure("forwarded lines", double(card.forward.forwards) / (span * 1e-9) / 1e6, "million/s");
  context.figure("bank 0 cache queue, most", card.queue_most[0], "entries");
  context.figure("copies owed at the pins, most", double(owed_most), "");
  context.check(card.queue_most[0] <= queue_bound && card.queue_most[0] <= kQueueBound,
                "bank 0 cache queue held %u entries, the 32 owed reads allow %u",
                card.queue_most[0], queue_bound);
  context.check(card.forward.forwards >= kOwedLines, "only %llu forwards", (unsigned long long)card.forward.forwards);

  // every answer under the bound, the worst named
  double worst = 0;
  uint64_t over = 0;
  for (size_t i = before; i < card.bridge().done.size(); ++i) {
    const SnoopRecord& record = card.bridge().done[i];
    double value = record.marked ? record.adjusted : record.raw;
    worst = std::max(worst, value);
    if (value > kLatencyBound) ++over;
  }
  context.check(over == 0, "%llu of the round-robin answers over %.0f ns", (unsigned long long)over, kLatencyBound);
  card.latency("SR-2 round robin");
  card.read_log_empty();
  card.check_counters(true);
  card.finish();
});

// 8, SR-3: CONTROL bit 2 changed while SNP_CUR arrive one a flit across the banks
Register sr3("current_sr3_switch_across_banks", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  CurrentCard card(context, current_options(context.seed, 0x4000, 256, 0, 0));
  if (!card.bring_up()) return;
  std::vector<uint16_t> modified = written_lines(context, card, 0x00FF, 30000);
  SnoopEveryFlit snoops;
  snoops.across_banks = true;
  snoops.lines_by_bank.assign(8, {});
  for (uint16_t line : modified) snoops.lines_by_bank[mantelet::bank_of(line)].push_back(line);
  context.progress("%zu modified host-bias lines across the banks", modified.size());
  context.check(modified.size() >= 64, "only %zu modified lines after the warm-up", modified.size());
  snoops.attach(card);
  snoops.on = true;
  int changes = context.full() ? 40 : 6;
  bool enabled = true;
  for (int change = 0; change < changes; ++change) {
    card.bench->run_for_ns(4000);

    // Read the log empty while bit 2 is set, because the entries of one cleared stretch fit the
    // log's 256 entries and those of the whole run do not
    if (enabled) card.pop_log();
    enabled = !enabled;
    card.set_current(enabled);
  }
  card.bench->run_for_ns(4000);
  if (!enabled) card.set_current(true);
  card.bench->run_for_ns(2000);
  snoops.on = false;
  card.drain();
  card.read_log_empty();
  std::array<uint32_t, 9> counted = card.check_counters(false);
  unsigned other = 0;
  for (auto& entry : card.read_log)
    if (!(entry.class_code == mantelet::V_HOST_PROTOCOL && entry.opcode == mantelet::OP_SNP_CUR &&
          !card.switches.enabled_at(entry.index)) &&
        other++ < 4)
      context.progress("  entry not from a disabled SNP_CUR: %s", entry.text().c_str());
  context.progress("%llu SNP_CUR (%llu with bit 2 clear), %llu forwards, VIOLATIONS[8] %u",
                   (unsigned long long)card.forward.sent, (unsigned long long)card.forward.sent_disabled,
                   (unsigned long long)card.forward.forwards, counted[8]);
  context.figure("SNP_CUR with bit 2 clear", double(card.forward.sent_disabled), "");
  context.figure("forwards", double(card.forward.forwards), "");
  context.check(other == 0, "%u log entries other than disabled SNP_CUR", other);
  context.check(counted[8] == card.forward.sent_disabled, "VIOLATIONS[8] %u, %llu SNP_CUR sent with bit 2 clear",
                counted[8], (unsigned long long)card.forward.sent_disabled);
  context.check(card.forward.sent_disabled > 0, "no SNP_CUR arrived with bit 2 clear");
  card.latency("SR-3");
  card.finish();
});

// 8, SR-4: GO I while the host holds the line in A, without the write-back
Register sr4("current_sr4_go_i_held", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  BenchOptions options = current_options(context.seed, 0, 256, 40, 0);
  options.host.hold_flits = 10000;
  CurrentCard card(context, options);
  if (!card.bring_up()) return;

  // Note the class 8 entries that the keep rules drop, in the model as in the card
  std::set<std::pair<uint16_t, uint32_t>> dropped;
  card.agent.model().on_drop = [&dropped](const mantelet::LogEntry& entry) {
    if (entry.class_code == mantelet::V_HOST_PROTOCOL) dropped.insert({entry.line, entry.index});
  };

  card.set_current(true);
  card.start_threads(thread_plan(context.seed, 0, 255, {0x30, 0x60, 0xE0}));
  card.bridge().set_traffic(true);
  unsigned count = context.full() ? 100 : 3;
  card.host().inject_current(mantelet::CurrentMethod::go_i_held, count);
  double limit = context.full() ? 4000000 : 300000;
  Time start = card.bench->kernel.now;
  while (card.host().armed_current(mantelet::CurrentMethod::go_i_held) &&
         card.bench->kernel.now - start < Time(limit * 1000))
    card.run(20000, 20000);
  card.run(20000, 20000);
  card.stop_threads();
  card.drain(300000, true);
  card.read_log_empty();
  card.check_counters(false);
  auto injections = card.bridge().injections();
  mantelet::Score score = mantelet::score(injections, card.read_log, card.host().consequences());
  const mantelet::ClassScore& held = score.classes[mantelet::V_HOST_PROTOCOL];
  context.progress("GO I on a line held in A: %u injected, %u flagged as class 8, %u left armed", held.injected,
                   held.flagged, card.host().armed_current(mantelet::CurrentMethod::go_i_held));
  unsigned kept_out = 0;
  for (auto& missed : held.missed) {
    bool was_dropped = dropped.count({missed.line, missed.index}) != 0;
    kept_out += was_dropped;
    context.progress("  miss: line %04x flit %u tag %u: %s%s", missed.line, missed.index, missed.tag,
                     missed.method.c_str(), was_dropped ? ", entry dropped by the keep rules" : "");
  }
  card.agent.model().on_drop = nullptr;
  context.figure("GO I on a held line, injected", held.injected, "");
  context.figure("GO I on a held line, entries dropped by the keep rules", kept_out, "");
  context.figure("GO I on a held line, flagged", held.flagged, "");
  context.check(held.injected == count, "%u of %u injections found an RD_CUR on a held line", held.injected, count);
  context.check(held.flagged + kept_out == held.injected, "%u of %u flagged as class 8, %u more dropped by the keep rules",
                held.flagged, held.injected, kept_out);
  context.check(score.false_reports.empty(), "%zu log entries match no injection", score.false_reports.size());
  card.latency("SR-4");
  card.finish();
});

// 9. line traffic at the SDRAM ports with a snoop in every flit, SNP_CUR among them, and current
// reads in the thread mix
Register rate("current_rate", {"full"}, kEveryUnit, [](TestContext& context) {
  // The host keeps snoops waiting for every message flit, a SNP_DATA in nine flit times of ten and a
  // SNP_CUR whenever its forwarded-line allowance and the queue allow. A message flit that still goes
  // without a snoop gets a SNP_CUR of an untracked line from the bench, where a slot is free.
  BenchOptions options = current_options(context.seed, 0, 2048, 40, 100);
  options.host.snoop_every_flit = true;
  options.host.snoop_percent = 90;
  options.host.forward_limit = 8;
  CurrentCard card(context, options);
  if (!card.bring_up()) return;
  card.set_current(true);
  SnoopEveryFlit snoops;
  snoops.across_banks = true;
  snoops.attach(card);
  card.start_threads(thread_plan(context.seed, 0, 0x1FFF, {0x50, 0xA0, 0xC0}));
  card.bridge().set_traffic(true);
  card.run(50000);

  // stop host writes, so that every inbound flit carries a snoop
  card.host().set_writes(false);
  bool quiet = card.bench->run_until_true([&] { return !card.host().writing(); }, 200000, 500);
  context.check(quiet, "host writes still open 200 us after they were stopped");

  snoops.on = true;
  struct Moment {
    Time when;
    uint64_t bursts, inbound, outbound, answers, current, forwards, current_reads, flits, bare;
  };
  auto moment = [&] {
    Moment now;
    now.when = card.bench->kernel.now;
    now.bursts = card.sdram.count[0].columns() + card.sdram.count[1].columns();
    now.inbound = card.bridge().accepted_by_card();
    now.outbound = card.bridge().stats.received_accepted;
    now.answers = card.bridge().done.size();
    now.current = card.forward.sent;
    now.forwards = card.forward.forwards;
    now.current_reads = card.agent.model().counters().current_reads;
    now.flits = snoops.flits;
    now.bare = snoops.without_snoop;
    return now;
  };
  double span = 1000000, step = 100000;
  Moment from = moment();
  for (double done = 0; done < span; done += step) {
    Moment before = moment();
    card.run(step, step);
    Moment after = moment();
    double elapsed = double(after.when - before.when) / 1e12;
    context.progress("  %.0f us: %.1f MB/s at the SDRAM pins, %.2f million snoops a second",
                     card.bench->now_ns() / 1000,
                     double(after.bursts - before.bursts) * SdramWatch::kBytesPerColumn / elapsed / 1e6,
                     double(after.answers - before.answers) / elapsed / 1e6);
  }
  Moment to = moment();
  double seconds = double(to.when - from.when) / 1e12;
  auto per_second = [&](uint64_t count) { return double(count) / seconds / 1e6; };
  double megabytes = double(to.bursts - from.bursts) * SdramWatch::kBytesPerColumn / seconds / 1e6;
  if (planted("rate")) megabytes /= 10;
  context.figure("line traffic at the SDRAM ports", megabytes, "MB/s");
  context.figure("lines at the SDRAM ports", double(to.bursts - from.bursts) * SdramWatch::kBytesPerColumn / kLineBytes
                 / seconds / 1e6, "million/s");
  context.figure("snoops answered", per_second(to.answers - from.answers), "million/s");
  context.figure("SNP_CUR sent", per_second(to.current - from.current), "million/s");
  context.figure("SNP_CUR forwards", per_second(to.forwards - from.forwards), "million/s");
  context.figure("current reads", per_second(to.current_reads - from.current_reads), "million/s");
  context.figure("inbound flits accepted", per_second(to.inbound - from.inbound), "million/s");
  context.figure("outbound flits accepted", per_second(to.outbound - from.outbound), "million/s");
  context.check(megabytes >= kRateTarget, "%.1f MB/s of line traffic at the SDRAM ports, %.0f MB/s needed", megabytes,
                kRateTarget);
  context.check(per_second(to.answers - from.answers) >= kFlitRateTarget, "%.3f million snoops answered a second",
                per_second(to.answers - from.answers));
  context.check(per_second(to.inbound - from.inbound) >= kFlitRateTarget, "%.3f million inbound flits a second",
                per_second(to.inbound - from.inbound));
  context.check(to.bare == from.bare, "%llu of %llu new inbound flits without a snoop",
                (unsigned long long)(to.bare - from.bare), (unsigned long long)(to.flits - from.flits));
  context.check(to.current > from.current && to.current_reads > from.current_reads,
                "no SNP_CUR or no current read in the measured span");
  snoops.on = false;
  card.stop_threads();
  card.drain(400000);
  card.read_log_empty();
  card.check_counters(true);
  card.latency("rate");
  card.finish();
});

}  // namespace
}  // namespace tb
