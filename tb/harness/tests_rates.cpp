// Line rate beside host reads, and the SDRAM reset under host traffic
#include <algorithm>
#include <array>
#include <cstdlib>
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

constexpr int kControl = 0x0002, kReset = 0x0003, kStatus = 0x0004, kSeed = 0x0008, kMix = 0x0010, kLines = 0x0018;
constexpr int kRxRefused = 0x0023, kTxReplays = 0x0024, kLinkResets = 0x0025, kSnoops = 0x0026;
constexpr int kViolations = 0x0030, kLogCount = 0x0040, kLogLost = 0x0041, kLogPop = 0x0042;

// pass kinds in the bank's pass record
constexpr unsigned kPassVictim = 6, kPassRead = 7, kPassWrite = 8, kPassFlip = 9, kPassTimeout = 10;

constexpr const char* kEveryUnit = "top link engine sdram cache threads";
constexpr double kRateTarget = 600;          // MB/s
constexpr double kSnoopRateTarget = 74.95;   // million/s, the specification's 75.0 to its last digit
constexpr double kTimeoutWait = 80000;       // ns, past the 4,096 flit times of a withheld request
constexpr unsigned kStatusSdramInitialising = 8;
constexpr double kReadSettle = 5000;         // ns from the first MEM_RD to the first step
constexpr double kRateStep = 5000;           // ns
constexpr int kRateSteps = 18;               // 90 us
constexpr int kWindowSteps = 8;              // 40 us

using ThreadPlan = std::array<mantelet::ThreadSettings, mantelet::THREADS>;

// what the card has moved up to one moment
struct Moment {
  Time when = 0;
  std::array<uint64_t, 16> passes = {};
  std::array<SdramCounts, 2> sdram;
  mantelet::HostStats host;
  uint64_t inbound = 0, answers = 0;

  uint64_t bursts() const { return sdram[0].columns() + sdram[1].columns(); }
  uint64_t thread_operations() const { return passes[kPassRead] + passes[kPassWrite] + passes[kPassFlip]; }
};

// the whole card with the agent model fed from the engine's flit port and every bank's stage M
class RateCard {
 public:
  TestContext& context;
  std::unique_ptr<Bench> bench;
  AgentCheck agent;
  SdramWatch sdram;
  std::array<uint64_t, 16> passes = {};
  Time sdram_closed_at = kNever, sdram_reopened_at = kNever;
  uint64_t entries_read = 0;

  RateCard(TestContext& owner, const BenchOptions& options) : context(owner) {
    bench = owner.bench(options);
    HostBridge& host = bench->host;
    Probes probes;
    bench->device->probe(probes);
    passes_seen_ = probes.passes;
    agent.arrivals_watched = probes.valid;
    agent.bank_passes = probes.passes;
    agent.request_times(probes.passes);
    host.on_accepted = [this](const mantelet::RxFlit& rx) { agent.accepted(rx); };
    host.on_message = [this](const mantelet::Message& message) { agent.message(message); };
    host.on_chunk = [this](mantelet::u128 body) { agent.chunk(body); };
    bench->monitor.on_log = [this](const std::array<uint32_t, 3>& words) { agent.arrival(words); };
    bench->monitor.on_new_flit = [this](Time when, unsigned sequence, unsigned) {
      bench->host.card_new_flit(when, sequence);
    };
    bench->monitor.on_flit_chosen = [this](Time when, unsigned kind, bool window_full) {
      if (kind == 0 && window_full) bench->host.card_window_full(when);
    };
    if (probes.passes) {
      bench->monitor.on_deadline = [this](bool stopped, uint32_t time) { agent.deadline_change(stopped, time); };
      bench->monitor.on_accepted = [this](const uint32_t* words) { agent.port_flit(words); };
      bench->monitor.on_request_sent = [this](unsigned tag, unsigned time) { agent.request_sent(tag, time); };
      bench->monitor.on_pass = [this](unsigned bank, const uint32_t* words) {
        ++passes[pass_record_kind(words)];
        agent.bank_pass(bank, words);
      };
    }

    // SDRAM commands at the pins, and when the ports closed and reopened
    bench->on_pins = [this](const Pins& pins, Time when) {
      sdram.observe(pins, when);
      bool initialising = bench->monitor.now.valid && bench->monitor.now.sdram_reset;
      if (initialising && !initialising_) sdram_closed_at = when;
      if (!initialising && initialising_) sdram_reopened_at = when;
      initialising_ = initialising;
    };
  }

  HostBridge& bridge() { return bench->host; }
  mantelet::HostModel& host() { return bench->host.host(); }
  double now_us() const { return bench->now_ns() / 1000; }

  uint32_t read(int address, const char* name) { return bench->read_or_fail(address, name); }
  void write(int address, uint32_t value, const char* name) {
    int status = bench->write_register(address, value);
    context.check(status == 0, "write of %s (%04x) gave status %d", name, address, status);
  }

  // wait for training, the end of the sweep and the SDRAM initialisation
  bool bring_up(double timeout_ns = 400000) {
    bridge().set_traffic(false);
    if (!bench->wait_link_up(timeout_ns)) {
      context.fail("link not up after %.0f us", timeout_ns / 1000);
      return false;
    }
    context.progress("link up at %.1f us", now_us());
    uint32_t status = 0;
    bool ready = bench->run_until_true(
        [&] {
          bench->run_for_ns(2000);
          return bench->read_register(kStatus, status) == 0 && (status & 0xE) == 0;
        },
        timeout_ns, 10);
    if (!ready) {
      context.fail("engine or SDRAM not ready (STATUS %08x) at %.1f us", status, now_us());
      return false;
    }
    if (!passes_seen_) {
      context.fail("the bank passes cannot be read on this card, so the threads cannot be followed");
      return false;
    }
    context.progress("engine and SDRAM ready at %.1f us (STATUS %08x)", now_us(), status);
    return true;
  }

  // Start the threads. The model takes the settings before CONTROL bit 0 rises, and CONTROL bit 2
  // before any SNP_CUR is sent.
  void start_threads(const ThreadPlan& plan, uint32_t control) {
    for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
      const mantelet::ThreadSettings& settings = plan[thread];
      write(kSeed + int(thread), settings.seed, "SEED");
      write(kMix + int(thread), (settings.current_limit << 16) | (settings.write_limit << 8) | settings.read_limit,
            "MIX");
      write(kLines + int(thread), (uint32_t(settings.line_mask) << 16) | settings.line_base, "LINES");
    }
    agent.snp_cur_enable(control & 4);
    agent.set_threads(plan);
    agent.start_threads();
    control_ = control | 1;
    write(kControl, control_, "CONTROL");
    context.progress("threads started at %.1f us, CONTROL %08x", now_us(), control_);
  }
  void stop_threads() {
    control_ &= ~1u;
    write(kControl, control_, "CONTROL");
    agent.stop_threads();
    context.progress("threads stopped at %.1f us", now_us());
  }

  Moment moment() {
    Moment now;
    now.when = bench->kernel.now;
    now.passes = passes;
    now.sdram = sdram.count;
    now.host = host().stats();
    now.inbound = bridge().accepted_by_card();
    now.answers = bridge().done.size();
    return now;
  }

  // fail unless the threads, both SDRAMs, the host's reads and writes and the snoops all moved, and
  // victim passes where the threads' lines outnumber the cache's
  void check_running(const Moment& from, const Moment& to, const char* when, bool victims_needed = true) {
    uint64_t operations = to.thread_operations() - from.thread_operations();
    uint64_t victims = to.passes[kPassVictim] - from.passes[kPassVictim];
    uint64_t first = to.sdram[0].columns() - from.sdram[0].columns();
    uint64_t second = to.sdram[1].columns() - from.sdram[1].columns();
    uint64_t host_reads = to.host.reads - from.host.reads, host_writes = to.host.writes - from.host.writes;
    uint64_t answers = to.answers - from.answers;
    context.progress("%s: %llu thread operations, %llu victim passes, %llu and %llu SDRAM bursts, %llu host reads, "
                     "%llu host writes, %llu snoops answered",
                     when, (unsigned long long)operations, (unsigned long long)victims, (unsigned long long)first,
                     (unsigned long long)second, (unsigned long long)host_reads, (unsigned long long)host_writes,
                     (unsigned long long)answers);
    context.check(operations > 0 && (victims > 0 || !victims_needed) && first > 0 && second > 0 && host_reads > 0 &&
                      host_writes > 0 && answers > 0,
                  "%s: not every unit carried traffic", when);
  }

  // VIOLATIONS[1] to [8] as the card counts them now
  std::array<uint32_t, 9> violations() {
    std::array<uint32_t, 9> counted = {};
    for (int code = 1; code <= 8; ++code) counted[code] = read(kViolations + code, "VIOLATIONS");
    return counted;
  }
  static std::string list(const std::array<uint32_t, 9>& counted) {
    std::string text;
    for (int code = 1; code <= 8; ++code) text += (code > 1 ? " " : "") + std::to_string(counted[code]);
    return text;
  }

  // pop every entry waiting into the model, showing each
  void pop_log() {
    uint32_t count = read(kLogCount, "LOG_COUNT");
    for (uint32_t taken = 0; taken < count; ++taken) {
      uint32_t words[3];
      for (int word = 0; word < 3; ++word) words[word] = read(kLogPop, "LOG_POP");
      agent.popped(words[0], words[1], words[2]);
      ++entries_read;
      if (entries_read <= 12)
        context.progress("  log entry class %u line %04x opcode %u thread %u index %u", words[0] >> 28,
                         words[1] >> 16, (words[0] >> 20) & 15, (words[0] >> 24) & 15, words[2]);
    }
  }

  // read the log empty and require every counter at zero, the model agreeing
  void check_clean_log(const char* when) {
    pop_log();
    std::array<uint32_t, 9> counted = violations();
    for (int code = 1; code <= 8; ++code) agent.check_register(unsigned(kViolations + code), counted[code]);
    uint32_t lost = read(kLogLost, "LOG_LOST");
    uint32_t waiting = read(kLogCount, "LOG_COUNT");
    agent.check_register(kLogLost, lost);
    agent.check_register(kLogCount, waiting);
    context.progress("%s: VIOLATIONS %s, LOG_LOST %u, %llu entries read", when, list(counted).c_str(), lost,
                     (unsigned long long)entries_read);
    for (int code = 1; code <= 8; ++code)
      context.check(counted[code] == 0, "%s: VIOLATIONS[%d] = %u on clean traffic", when, code, counted[code]);
    context.check(entries_read == 0 && lost == 0, "%s: %llu log entries read and LOG_LOST %u on clean traffic", when,
                  (unsigned long long)entries_read, lost);
  }

  // stop the host and wait for every transaction to end, then for any withheld request's time-out
  bool drain(double timeout_ns) {
    bridge().set_traffic(false);
    bench->run_for_ns(5000);
    bool drained = bench->run_until_true([this] { return bridge().drained(); }, timeout_ns, 200);
    if (!drained) {
      auto open = bridge().unanswered();
      context.fail("%zu snoops never answered, %zu inbound flits unacknowledged, host %s", open.size(),
                   bridge().unacknowledged(), host().idle() ? "idle" : "not idle");
    }
    bench->run_for_ns(kTimeoutWait);
    context.progress("host drained and time-outs waited for at %.1f us", now_us());
    return drained;
  }

  LatencySummary latency(const char* label) {
    LatencySummary summary = bridge().summarize();
    context.progress("%s: %llu clean snoops, worst %.1f ns, mean %.1f ns; %llu marked, worst %.1f ns with replay time "
                     "removed",
                     label, (unsigned long long)summary.clean, summary.clean_worst, summary.clean_mean,
                     (unsigned long long)summary.marked, summary.marked_worst);
    context.check(summary.over_bound == 0, "%s: %llu snoops over the %.0f ns bound", label,
                  (unsigned long long)summary.over_bound, kLatencyBound);
    context.figure(std::string("latency worst, ") + label, std::max(summary.clean_worst, summary.marked_worst), "ns");
    return summary;
  }

  void finish() {
    context.absorb(*bench);
    auto reports = agent.finish();
    context.progress("agent model: %llu inbound flits, %llu outbound slots, %llu log arrivals, %zu reports",
                     (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                     (unsigned long long)bench->monitor.log_arrivals, reports.size());
    for (size_t i = 0; i < reports.size() && i < 10; ++i) context.fail("agent model: %s", reports[i].c_str());
    if (reports.size() > 10) context.fail("agent model: %zu more reports", reports.size() - 10);
    const HostLinkStatistics& link = bridge().stats;
    context.check(link.replay_mismatches == 0, "%llu outbound numbers came again with other contents",
                  (unsigned long long)link.replay_mismatches);
    context.check(link.max_outbound_window <= 63, "card kept at least %d flits unacknowledged",
                  link.max_outbound_window);
    context.check(bench->monitor.engine.transfers_in_reset == 0, "%llu flits taken by the engine in reset",
                  (unsigned long long)bench->monitor.engine.transfers_in_reset);
    context.check(bench->usb.stats.contentions == 0, "USB data bus driven by both sides on %llu edges",
                  (unsigned long long)bench->usb.stats.contentions);
    context.check(bench->sampler.coincidences() == 0, "outbound data changed on a forwarded clock edge %llu times",
                  (unsigned long long)bench->sampler.coincidences());
    int failures = bench->device->sdram_failures();
    if (failures >= 0) context.check(failures == 0, "the SDRAM device models counted %d protocol violations", failures);
  }

 private:
  bool passes_seen_ = false;
  bool initialising_ = false;
  uint32_t control_ = 0;
};

// Fills the slots that the host model leaves with a SNP_CUR in every inbound flit over one set of
// lines, and a MEM_RD I over another set whenever a host-request credit is free
//
// The host keeps its obligations for these lines itself: a line is snooped again only after the
// answer and the last chunk of a forwarded copy, read again only after its MEM_DATA and sixth
// chunk, and neither while the host serves a device request on it. A device-bias line is never
// snooped, counted from the host's GO_FLIP until the card's BIAS_HOST arrives. A flit in which the
// host model put two messages keeps the snoop, and its second message waits for the next flit.
class SnoopsAndReads {
 public:
  std::vector<uint16_t> snoop_lines, read_lines;
  bool snooping = false, reading = false;
  unsigned gap = 0;   // leave one flit in every gap without a snoop, a planted shortfall
  uint64_t flits = 0, without_snoop = 0, snoops = 0, reads = 0, reads_done = 0, deferred = 0;
  Time first_read = kNever;

  void attach(HostBridge& bridge, const Kernel& kernel) {
    bridge_ = &bridge;
    kernel_ = &kernel;
    for (uint16_t line : snoop_lines) bridge.mark_scripted(line);
    for (uint16_t line : read_lines) bridge.mark_scripted(line);
    auto previous = bridge.fill_slots;
    bridge.fill_slots = [this, previous](mantelet::Flit& flit, bool filled) {
      if (previous) filled = previous(flit, filled) || filled;
      return fill(flit, filled) || filled;
    };
    auto message = bridge.on_message;
    bridge.on_message = [this, message](const mantelet::Message& taken) {
      outbound(taken);
      if (message) message(taken);
    };
    auto chunk = bridge.on_chunk;
    bridge.on_chunk = [this, chunk](mantelet::u128 body) {
      ledger_.chunk(body);
      read_chunk(body);
      if (chunk) chunk(body);
    };
  }

  size_t reads_open() const { return open_reads_.size(); }
  bool idle() const { return held_.empty() && open_reads_.empty() && ledger_.open() == 0; }

 private:
  HostBridge* bridge_ = nullptr;
  const Kernel* kernel_ = nullptr;
  SnoopLedger ledger_;
  std::set<uint16_t> serving_, device_bias_;
  struct OpenRead {
    uint16_t line;
    bool message = false;
    unsigned chunks = 0;
  };
  std::map<unsigned, OpenRead> open_reads_;   // by host tag
  std::set<uint16_t> lines_reading_;
  std::vector<mantelet::Message> held_;
  size_t next_snoop_ = 0, next_read_ = 0;
  unsigned next_tag_ = 0;
  uint16_t chunk_line_ = 0;
  unsigned chunk_next_ = 6;

  static bool is_snoop(unsigned opcode) { return opcode >= mantelet::OP_SNP_DATA && opcode <= mantelet::OP_SNP_CUR; }

  bool fill(mantelet::Flit& flit, bool filled) {
    if (!snooping && !reading && held_.empty()) return false;
    if (snooping) ++flits;
    if (filled && flit.type != mantelet::FLIT_MSG) {
      if (snooping) ++without_snoop;
      return true;
    }

    // the host model's own messages, behind any held back from the flit before
    std::vector<mantelet::Message> messages = held_;
    held_.clear();
    bool snooped = false;
    if (filled)
      for (unsigned slot = 0; slot < 2; ++slot) {
        mantelet::Message message = flit.slot(slot);
        if (message.opcode == 0) continue;
        snooped = snooped || is_snoop(message.opcode);
        messages.push_back(message);
      }
    for (auto& message : messages) {
      if (message.opcode == mantelet::OP_GO_FLIP) device_bias_.insert(message.line);
    }

    // a snoop first, then the host's messages, then a read
    std::vector<mantelet::Message> slots;
    if (snooping && !snooped) {
      int line = gap && flits % gap == 0 ? -1 : pick_snoop_line();
      if (line >= 0) {
        mantelet::Message snoop;
        snoop.opcode = mantelet::OP_SNP_CUR;
        snoop.line = uint16_t(line);
        ledger_.sent(snoop.line);
        slots.push_back(snoop);
        ++snoops;
      } else {
        ++without_snoop;
      }
    }
    for (auto& message : messages) {
      if (slots.size() < 2) slots.push_back(message);
      else {
        held_.push_back(message);
        ++deferred;
      }
    }
    if (reading && slots.size() < 2) {
      mantelet::Message read;
      if (pick_read(read)) slots.push_back(read);
    }

    // grants free their lines once they have left
    for (auto& message : slots)
      if (message.opcode == mantelet::OP_GO || message.opcode == mantelet::OP_GO_FLIP) serving_.erase(message.line);
    if (slots.empty()) return filled;
    if (!filled) flit = mantelet::Flit{mantelet::FLIT_MSG};
    for (unsigned slot = 0; slot < 2; ++slot)
      flit.set_slot(slot, slot < slots.size() ? slots[slot] : mantelet::Message());
    return true;
  }

  int pick_snoop_line() {
    for (size_t tried = 0; tried < snoop_lines.size(); ++tried) {
      uint16_t line = snoop_lines[next_snoop_++ % snoop_lines.size()];
      if (ledger_.ready(line) && !serving_.count(line) && !device_bias_.count(line)) return line;
    }
    return -1;
  }

  bool pick_read(mantelet::Message& read) {
    mantelet::LinkEndpoint& link = bridge_->host().link();
    if (link.credits(mantelet::LinkEndpoint::credit_req) == 0 || open_reads_.size() >= 128) return false;
    for (size_t tried = 0; tried < read_lines.size(); ++tried) {
      uint16_t line = read_lines[next_read_++ % read_lines.size()];
      if (serving_.count(line) || lines_reading_.count(line)) continue;
      while (open_reads_.count(next_tag_ & 255)) ++next_tag_;
      read.opcode = mantelet::OP_MEM_RD;
      read.tag = next_tag_++ & 255;
      read.line = line;
      read.state = mantelet::ST_I;
      link.take_credit(mantelet::LinkEndpoint::credit_req);
      open_reads_[read.tag] = OpenRead{line};
      lines_reading_.insert(line);
      if (!reads) first_read = kernel_->now;
      ++reads;
      return true;
    }
    return false;
  }

  void outbound(const mantelet::Message& message) {
    ledger_.answer(message.line, message.opcode);
    switch (message.opcode) {
    case mantelet::OP_RD_SHARED:
    case mantelet::OP_RD_OWN:
    case mantelet::OP_FLIP_REQ:
    case mantelet::OP_RD_CUR: serving_.insert(message.line); break;
    case mantelet::OP_BIAS_HOST: device_bias_.erase(message.line); break;
    case mantelet::OP_MEM_DATA: {
      auto found = open_reads_.find(message.tag);
      if (found != open_reads_.end() && found->second.line == message.line) {
        found->second.message = true;
        end_read(found);
      }
      break;
    }
    default: break;
    }
  }

  // The chunks of one line leave in order, and a read ends with its sixth
  void read_chunk(mantelet::u128 body) {
    unsigned index = mantelet::chunk_index(body);
    if (index == 0) {
      chunk_line_ = mantelet::chunk_address(body);
      chunk_next_ = 0;
    }
    if (index != chunk_next_++ || index != 5) return;
    for (auto found = open_reads_.begin(); found != open_reads_.end(); ++found)
      if (found->second.line == chunk_line_ && found->second.chunks == 0) {
        found->second.chunks = 6;
        end_read(found);
        return;
      }
  }
  void end_read(std::map<unsigned, OpenRead>::iterator found) {
    if (!found->second.message || found->second.chunks != 6) return;
    lines_reading_.erase(found->second.line);
    open_reads_.erase(found);
    ++reads_done;
  }
};

// Host reads at the rate their credits allow, beside a snoop in every inbound flit
//
// The threads run over the whole window with writes and current reads in the mix, so nearly
// every operation misses the cache and the SDRAMs carry fills and write-backs. The outbound
// chunks carry the host's MEM_DATA lines and the forwarded SNP_CUR copies, at most 6.25 million
// lines a second (budgets, line traffic beside one snoop a flit). The rest of the 600 MB/s are the
// thread fills and write-backs, which must go on whatever the chunks allow.
//
// Check every 40 us window rather than one mean, because a short stall of the fills can hide in
// a longer span.
Register line_rate_host_reads("line_rate_host_reads", {"full"}, kEveryUnit, [](TestContext& context) {
  BenchOptions options;
  options.seed = context.seed;
  options.host = snoop_only_host(context.seed * 7 + 3);
  options.host_reads_held_checked = true;
  options.host.line_base = 0x8000;
  options.host.line_count = 256;
  options.host.start_percent = 0;
  options.host.snoop_percent = 0;
  RateCard card(context, options);
  if (!card.bring_up()) return;

  // every thread over a quarter of the window, two threads a quarter
  ThreadPlan plan;
  std::mt19937 random(context.seed * 17 + 9);
  for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
    plan[thread].seed = uint32_t(random());
    plan[thread].read_limit = 0x70;
    plan[thread].write_limit = 0xF8;
    plan[thread].current_limit = 0xFC;
    plan[thread].line_base = uint16_t(0x4000 * (thread % 4));
    plan[thread].line_mask = 0x3FFF;
  }
  std::string seeds;
  for (auto& settings : plan) {
    char text[16];
    std::snprintf(text, sizeof text, " %08X", settings.seed);
    seeds += text;
  }
  context.progress("thread seeds%s", seeds.c_str());
  SnoopsAndReads slots;
  for (unsigned line = 0xF000; line <= 0xF0FF; ++line) slots.snoop_lines.push_back(uint16_t(line));
  for (unsigned line = 0xE000; line <= 0xE1FF; ++line) slots.read_lines.push_back(uint16_t(line));
  slots.attach(card.bridge(), card.bench->kernel);
  const char* gap = std::getenv("TB_SNOOP_GAP");
  slots.gap = gap ? unsigned(std::strtoul(gap, nullptr, 0)) : 0;
  if (slots.gap) context.progress("planted: one inbound flit in %u without a snoop", slots.gap);
  card.bridge().set_traffic(true);
  card.start_threads(plan, 5);

  // the threads alone, then the snoops, then the host reads
  card.bench->run_for_ns(20000);
  slots.snooping = true;
  context.progress("a SNP_CUR in every inbound flit on lines f000 to f0ff from %.1f us", card.now_us());
  card.bench->run_for_ns(10000);
  slots.reading = true;
  context.progress("MEM_RD I of lines e000 to e1ff at every free host-request credit from %.1f us", card.now_us());
  if (!card.bench->run_until_true([&] { return slots.first_read != kNever; }, 10000, 10)) {
    context.fail("no MEM_RD sent within 10 us of the start of the reads");
    return;
  }
  Time first_read = slots.first_read;
  context.progress("first MEM_RD at %.3f us", double(first_read) / 1e6);
  card.bench->run_until(first_read + Time(kReadSettle * 1000));

  // measure in steps
  struct Counts {
    Moment card;
    uint64_t flits, without_snoop, snoops, reads, reads_done;
  };
  auto counts = [&] { return Counts{card.moment(), slots.flits, slots.without_snoop, slots.snoops, slots.reads,
                                    slots.reads_done}; };
  auto since_read = [&](const Counts& at) { return double(at.card.when - first_read) / 1e6; };
  auto line_rate = [](const Counts& from, const Counts& to) {
    double seconds = double(to.card.when - from.card.when) / 1e12;
    return double(to.card.bursts() - from.card.bursts()) * SdramWatch::kBytesPerColumn / seconds / 1e6;
  };
  auto reads_rate = [](const Counts& from, const Counts& to) {
    return double(to.reads_done - from.reads_done) / (double(to.card.when - from.card.when) / 1e12) / 1e6;
  };
  std::vector<Counts> steps{counts()};
  for (int step = 0; step < kRateSteps; ++step) {
    card.bench->run_for_ns(kRateStep);
    steps.push_back(counts());
    const Counts& before = steps[steps.size() - 2];
    const Counts& after = steps.back();
    double seconds = double(after.card.when - before.card.when) / 1e12;
    context.progress("  %.0f us after the first MEM_RD: %.1f MB/s at the SDRAM pins, %.2f million snoops and %.2f "
                     "million host reads a second",
                     since_read(after), line_rate(before, after),
                     double(after.card.answers - before.card.answers) / seconds / 1e6, reads_rate(before, after));
  }
  const Counts& from = steps.front();
  const Counts& to = steps.back();
  double seconds = double(to.card.when - from.card.when) / 1e12;
  auto per_second = [&](uint64_t count) { return double(count) / seconds / 1e6; };

  // report the traffic mix
  uint64_t reads = to.card.passes[kPassRead] - from.card.passes[kPassRead];
  uint64_t writes = to.card.passes[kPassWrite] - from.card.passes[kPassWrite];
  uint64_t flips = to.card.passes[kPassFlip] - from.card.passes[kPassFlip];
  uint64_t timeouts = to.card.passes[kPassTimeout] - from.card.passes[kPassTimeout];
  uint64_t victims = to.card.passes[kPassVictim] - from.card.passes[kPassVictim];
  context.progress("threads: %llu reads, %llu writes, %llu flips, %llu time-outs, %llu victim passes (%.2f million "
                   "operations a second)",
                   (unsigned long long)reads, (unsigned long long)writes, (unsigned long long)flips,
                   (unsigned long long)timeouts, (unsigned long long)victims, per_second(reads + writes + flips));
  context.progress("bench: %llu SNP_CUR and %llu MEM_RD I sent, %llu reads ended, %llu host messages held a flit, "
                   "%llu of %llu new inbound flits without a snoop",
                   (unsigned long long)(to.snoops - from.snoops), (unsigned long long)(to.reads - from.reads),
                   (unsigned long long)(to.reads_done - from.reads_done), (unsigned long long)slots.deferred,
                   (unsigned long long)(to.without_snoop - from.without_snoop),
                   (unsigned long long)(to.flits - from.flits));
  double host_reads = per_second(to.reads_done - from.reads_done);
  double snoop_rate = per_second(to.card.answers - from.card.answers);
  context.figure("thread operations", per_second(reads + writes + flips), "million/s");
  context.figure("host reads", host_reads, "million/s");
  context.figure("snoops answered", snoop_rate, "million/s");
  context.figure("inbound flits accepted", per_second(to.card.inbound - from.card.inbound), "million/s");

  // report each SDRAM's data cycles over the whole span
  for (unsigned device = 0; device < 2; ++device) {
    SdramCounts used = to.card.sdram[device].since(from.card.sdram[device]);
    double bytes = double(used.columns()) * SdramWatch::kBytesPerColumn;
    double efficiency = used.cycles ? 100.0 * double(used.columns() * SdramWatch::kBeatsPerColumn) / double(used.cycles)
                                    : 0;
    context.progress("device %u: %llu line reads, %llu line writes, %llu refreshes over %llu cycles, %.1f MB/s, data "
                     "on %.1f%% of the cycles",
                     device, (unsigned long long)(used.commands[kSdramRead] / 2),
                     (unsigned long long)(used.commands[kSdramWrite] / 2),
                     (unsigned long long)used.commands[kSdramRefresh], (unsigned long long)used.cycles,
                     bytes / seconds / 1e6, efficiency);
    context.figure("device " + std::to_string(device) + " efficiency", efficiency, "%");
  }
  context.figure("line traffic at the SDRAM ports", line_rate(from, to), "MB/s");

  // every window of eight steps, sliding by one step
  double lowest = 1e12;
  size_t lowest_first = 0;
  for (size_t first = 0; first + kWindowSteps < steps.size(); ++first) {
    const Counts& start = steps[first];
    const Counts& end = steps[first + kWindowSteps];
    double rate = line_rate(start, end);
    char name[64];
    std::snprintf(name, sizeof name, "40 us window from %.0f us", since_read(start));
    context.figure(name, rate, "MB/s");
    if (rate < lowest) {
      lowest = rate;
      lowest_first = first;
    }
    context.check(rate >= kRateTarget,
                  "40 us window from %.0f to %.0f us after the first MEM_RD (%.1f to %.1f us): %.1f MB/s at the "
                  "SDRAM ports beside %.2f million host reads a second, %.0f MB/s needed",
                  since_read(start), since_read(end), double(start.card.when) / 1e6, double(end.card.when) / 1e6, rate,
                  reads_rate(start, end), kRateTarget);
  }
  context.figure("lowest 40 us window", lowest, "MB/s");
  context.progress("lowest 40 us window: %.1f MB/s from %.0f us after the first MEM_RD", lowest,
                   since_read(steps[lowest_first]));

  // the host reads that the bench counted in each device's cache queues
  const HostReadWatch& held = card.bench->monitor.host_reads;
  for (unsigned device = 0; device < 2; ++device) {
    context.progress("device %u: at most %d host reads held in its banks' cache queues, first at %.3f us, %llu eng_clk "
                     "cycles over %d",
                     device, held.largest[device], double(held.largest_at[device]) / 1e6,
                     (unsigned long long)held.cycles_over[device], kHostReadsHeld);
    context.figure("host reads held, device " + std::to_string(device), held.largest[device], "reads");
  }

  context.check(snoop_rate >= kSnoopRateTarget, "%.3f million snoops answered a second, 75.0 million needed",
                snoop_rate);
  context.check(to.without_snoop == from.without_snoop, "%llu of %llu new inbound flits without a snoop",
                (unsigned long long)(to.without_snoop - from.without_snoop),
                (unsigned long long)(to.flits - from.flits));
  context.check(to.reads_done > from.reads_done, "no host read ended in the measured span");
  context.progress("RX_REFUSED %u, TX_REPLAYS %u, LINK_RESETS %08x", card.read(kRxRefused, "RX_REFUSED"),
                   card.read(kTxReplays, "TX_REPLAYS"), card.read(kLinkResets, "LINK_RESETS"));

  // stop, drain and read the log
  slots.reading = false;
  slots.snooping = false;
  card.stop_threads();
  bool quiet = card.bench->run_until_true([&] { return slots.idle(); }, 200000, 500);
  context.check(quiet, "%zu host reads still open 200 us after the reads stopped", slots.reads_open());
  card.drain(300000);
  card.check_clean_log("after the traffic");
  card.latency("host reads");
  card.finish();
});

// Each device request at the host, from its arrival to the grant that the host sends, with the
// host's write-back of the line between them
class GrantWatch {
 public:
  struct Request {
    uint16_t line = 0;
    Time asked = 0, written = kNever, completed = kNever, granted = kNever;
  };
  std::vector<Request> granted;

  void attach(HostBridge& bridge, Kernel& kernel) {
    kernel_ = &kernel;
    auto message = bridge.on_message;
    bridge.on_message = [this, message](const mantelet::Message& taken) {
      outbound(taken);
      if (message) message(taken);
    };
    bridge.fill_slots = [this](mantelet::Flit& flit, bool filled) {
      if (filled && flit.type == mantelet::FLIT_MSG)
        for (unsigned slot = 0; slot < 2; ++slot) inbound(flit.slot(slot));
      return filled;
    };
  }

  // the longest that an open request has waited so far
  Time oldest() const {
    Time age = 0;
    for (auto& entry : open_) age = std::max(age, kernel_->now - entry.second.asked);
    return age;
  }
  size_t open() const { return open_.size(); }

  // the oldest open request whose line's write-back has left the host and not completed
  Time oldest_held() const {
    Time age = 0;
    for (auto& entry : open_) {
      auto written = written_.find(entry.second.line);
      if (written == written_.end() || written->second < entry.second.asked) continue;
      auto completed = completed_.find(entry.second.line);
      if (completed != completed_.end() && completed->second >= written->second) continue;
      age = std::max(age, kernel_->now - entry.second.asked);
    }
    return age;
  }

 private:
  Kernel* kernel_ = nullptr;
  std::map<unsigned, Request> open_;   // by device tag
  std::map<uint16_t, Time> written_, completed_;

  void outbound(const mantelet::Message& message) {
    switch (message.opcode) {
    case mantelet::OP_RD_SHARED:
    case mantelet::OP_RD_OWN:
    case mantelet::OP_FLIP_REQ:
    case mantelet::OP_RD_CUR: {
      Request request;
      request.line = message.line;
      request.asked = kernel_->now;
      open_[message.tag] = request;
      break;
    }
    case mantelet::OP_CMP: completed_[message.line] = kernel_->now; break;
    default: break;
    }
  }
  void inbound(const mantelet::Message& message) {
    if (message.opcode == mantelet::OP_MEM_WR) written_[message.line] = kernel_->now;
    if (message.opcode != mantelet::OP_GO && message.opcode != mantelet::OP_GO_FLIP) return;
    auto found = open_.find(message.tag);
    if (found == open_.end() || found->second.line != message.line) return;
    Request request = found->second;
    request.granted = kernel_->now;
    auto written = written_.find(message.line);
    if (written != written_.end() && written->second >= request.asked) request.written = written->second;
    auto completed = completed_.find(message.line);
    if (completed != completed_.end() && completed->second >= request.asked) request.completed = completed->second;
    granted.push_back(request);
    open_.erase(found);
  }
};

// SDRAM resets in mid-traffic, with the host taking lines in A and writing them back before it
// grants them (host obligation 4)
//
// The threads work on 32 lines each, which the cache holds, so the bench also reads 64 lines that
// no thread touches with MEM_RD I at every free host-request credit, which keeps both SDRAMs busy
// and the credits scarce. A write-back's CMP can then wait for the SDRAM. Each round resets the
// SDRAMs between 20 and 40 us into the traffic, as soon as a device request has waited kResetAge
// for a write-back that has left the host and not completed. One reset holds the SDRAMs for about
// 33 us on this bench, against the 70 us given for RESET bit 3, so a second reset follows as soon
// as STATUS shows the first ended. The threads and the host run on throughout, every
// device request must be granted within its time-out, and clean traffic must log nothing across
// the resets and after them.
constexpr double kResetAge = 10000;   // ns
constexpr int kResetRounds = 3, kResetsPerRound = 2;
constexpr unsigned kReadBase = 0x9000;

Register reset_sdram_host_writes("reset_sdram_host_writes", {"short", "full"}, kEveryUnit, [](TestContext& context) {
  BenchOptions options;
  options.seed = context.seed;
  options.host = snoop_only_host(context.seed * 7 + 3);
  options.host.line_base = 0;
  options.host.line_count = 256;
  options.host.start_percent = 33;
  options.host.snoop_percent = 0;
  RateCard card(context, options);
  if (!card.bring_up()) return;

  // eight threads on 32 lines each, the host over all 256, and the bench's reads beside them
  ThreadPlan plan;
  std::mt19937 random(context.seed * 17 + 9);
  for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
    plan[thread].seed = uint32_t(random());
    plan[thread].read_limit = 0x60;
    plan[thread].write_limit = 0xB0;
    plan[thread].line_base = uint16_t(32 * thread);
    plan[thread].line_mask = 0x1F;
  }
  GrantWatch grants;
  grants.attach(card.bridge(), card.bench->kernel);
  SnoopsAndReads reads;
  for (unsigned line = kReadBase; line < kReadBase + 64; ++line) reads.read_lines.push_back(uint16_t(line));
  reads.attach(card.bridge(), card.bench->kernel);
  reads.reading = true;
  card.start_threads(plan, 1);
  card.bridge().set_traffic(true);
  Time first_reset = kNever;
  double closed = 0;

  for (int round = 1; round <= kResetRounds; ++round) {
    // run 20 us, then wait up to 20 us more for a held write-back
    Moment started = card.moment();
    card.bench->run_for_ns(20000);
    std::array<uint32_t, 9> counted = card.violations();
    context.progress("round %d: VIOLATIONS %s before the resets", round, RateCard::list(counted).c_str());
    for (int code = 1; code <= 8; ++code)
      context.check(round > 1 || counted[code] == 0, "VIOLATIONS[%d] = %u before the first SDRAM reset", code,
                    counted[code]);
    Time latest = started.when + Time(40000 * 1000.0);
    while (card.bench->kernel.now < latest && grants.oldest_held() < Time(kResetAge * 1000))
      card.bench->run_for_ns(100);
    card.check_running(started, card.moment(), "before the resets", false);
    double held = double(grants.oldest_held()) / 1e6;
    context.progress("at %.1f us a device request has waited %.1f us for a held write-back, %zu requests open",
                     card.now_us(), held, grants.open());

    // reset the SDRAMs with the traffic running on, the second reset as soon as STATUS shows the first
    // ended
    for (int reset = 1; reset <= kResetsPerRound; ++reset) {
      Time asked = card.bench->kernel.now;
      if (first_reset == kNever) first_reset = asked;
      card.write(kReset, 1u << 3, "RESET");
      uint32_t status = 0;
      bool ended = card.bench->run_until_true(
          [&] {
            return card.sdram_reopened_at != kNever && card.sdram_reopened_at > asked &&
                   card.bench->read_register(kStatus, status) == 0 && !(status & kStatusSdramInitialising);
          },
          200000, 100);
      context.check(ended, "STATUS %08x: the SDRAM reset not ended 200 us after it was written", status);
      if (!ended) return;
      context.check(card.sdram_closed_at >= asked, "the SDRAM reset was never seen to start");
      closed += double(card.sdram_reopened_at - card.sdram_closed_at) / 1e6;
      context.progress("  SDRAM reset written at %.1f us, held from %.1f us to %.1f us after it, STATUS %08x at "
                       "%.1f us",
                       double(asked) / 1e6, double(card.sdram_closed_at - asked) / 1e6,
                       double(card.sdram_reopened_at - asked) / 1e6, status, card.now_us());
    }
  }
  context.figure("SDRAM reset held, mean", closed / (kResetRounds * kResetsPerRound), "us");

  // the traffic after them, with the counters read as it runs
  Moment resumed = card.moment();
  uint64_t after_reads = reads.reads_done;
  double after_ns = 100000, step = 20000;
  for (double done = 0; done < after_ns; done += step) {
    card.bench->run_for_ns(step);
    std::array<uint32_t, 9> counted = card.violations();
    context.progress("  %.0f us: %llu thread operations and %llu host writes since the last reset, longest "
                     "grant %llu flit times, VIOLATIONS %s",
                     card.now_us(),
                     (unsigned long long)(card.moment().thread_operations() - resumed.thread_operations()),
                     (unsigned long long)(card.host().stats().writes - resumed.host.writes),
                     (unsigned long long)card.agent.model().counters().grant_time_max, RateCard::list(counted).c_str());
  }
  card.check_running(resumed, card.moment(), "after the resets", false);
  reads.reading = false;
  context.progress("%llu host reads of lines %04x to %04x ended after the resets",
                   (unsigned long long)(reads.reads_done - after_reads), kReadBase, kReadBase + 63);
  context.check(reads.reads_done > after_reads, "no host read of an uncached line ended after the resets");
  bool quiet = card.bench->run_until_true([&] { return reads.idle(); }, 100000, 500);
  context.check(quiet, "%zu host reads still open 100 us after the reads stopped", reads.reads_open());

  // stop and wait out every time-out
  card.stop_threads();
  card.drain(300000);
  uint32_t snoops = card.read(kSnoops, "SNOOPS");
  context.check(snoops == card.bridge().done.size(), "SNOOPS %u, bridge took %zu answers", snoops,
                card.bridge().done.size());

  // report the longest waits for a grant, with the write-back between
  auto& waits = grants.granted;
  std::sort(waits.begin(), waits.end(), [](const GrantWatch::Request& a, const GrantWatch::Request& b) {
    return a.granted - a.asked > b.granted - b.asked;
  });
  auto since = [&](Time when) { return when == kNever ? -1.0 : (double(when) - double(first_reset)) / 1e6; };
  for (size_t i = 0; i < std::min<size_t>(3, waits.size()); ++i)
    context.progress("grant of line %04x after %.1f us: asked at %.1f us, MEM_WR %.1f us, CMP %.1f us, GO %.1f us "
                     "from the first reset",
                     waits[i].line, double(waits[i].granted - waits[i].asked) / 1e6, since(waits[i].asked),
                     since(waits[i].written), since(waits[i].completed), since(waits[i].granted));
  context.progress("%zu device requests granted, in time or late, %zu never granted", waits.size(), grants.open());
  if (!waits.empty())
    context.figure("longest grant at the host", double(waits.front().granted - waits.front().asked) / 1e6, "us");

  // require an empty log
  card.check_clean_log("across the SDRAM resets and after them");
  card.latency("SDRAM resets");
  card.finish();
});

}  // namespace
}  // namespace tb
