// Injection through the pins
#include <algorithm>
#include <array>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "oracle.h"
#include "runner.h"

namespace tb {

namespace {

constexpr int kControl = 0x0002, kStatus = 0x0004, kSeed = 0x0008, kMix = 0x0010, kLines = 0x0018;
constexpr int kViolations = 0x0030, kLogCount = 0x0040, kLogLost = 0x0041, kLogPop = 0x0042;

// pass kinds in the bank's pass record
constexpr unsigned kPassVictim = 6, kPassRead = 7, kPassWrite = 8, kPassFlip = 9, kPassTimeout = 10;

// Each class is armed 110 times so that a few injections without an opportunity still leave the
// 100 that the run needs. The log holds 256 entries and is popped every 20 us, well before it fills.
constexpr unsigned kArmed = 110, kNeeded = 100;
constexpr double kInjectionSpan = 5000000;   // ns of traffic
constexpr double kCleanSpan = 2000000;
constexpr unsigned kCleanSeeds = 5;
constexpr double kPollInterval = 20000;
constexpr double kReportInterval = 250000;

// The host keeps a line in A for up to 10,000 flit times instead of 600. Classes 2 and 3 and the
// GO S of class 8 need a device request on a held line, and with the default hold class 3 found only
// 10 of them in 3 ms.
constexpr unsigned kHoldFlits = 10000;

// A withheld device request times out 4,096 flit times after its pass, about 55 us
constexpr double kTimeoutWait = 80000;

// the whole card with its threads and host memory traffic, read through the USB port
class PinCard {
 public:
  TestContext& context;
  std::unique_ptr<Bench> bench;
  AgentCheck agent;
  std::vector<mantelet::LogEntry> read_log;
  std::array<uint64_t, 16> passes = {};
  uint64_t log_misses = 0;

  PinCard(TestContext& owner, uint32_t seed) : context(owner) {
    BenchOptions options;
    options.seed = seed;
    options.host = snoop_only_host(seed * 7 + 3);
    options.host.line_count = 2048;
    options.host.start_percent = 40;
    options.host.hold_flits = kHoldFlits;
    bench = owner.bench(options);

    // hook the bit-exact model to the bridge and to the card's ports
    HostBridge& bridge = bench->host;
    bridge.on_accepted = [this](const mantelet::RxFlit& rx) { agent.accepted(rx); };
    bridge.on_message = [this](const mantelet::Message& message) { agent.message(message); };
    bridge.on_chunk = [this](mantelet::u128 body) { agent.chunk(body); };
    Probes probes;
    bench->device->probe(probes);
    agent.arrivals_watched = probes.valid;
    agent.bank_passes = probes.passes;
    bench->monitor.on_log = [this](const std::array<uint32_t, 3>& words) { agent.arrival(words); };
    bench->monitor.on_new_flit = [this](Time when, unsigned sequence, unsigned) {
      bench->host.card_new_flit(when, sequence);
    };
    bench->monitor.on_flit_chosen = [this](Time when, unsigned kind, bool window_full) {
      if (kind == 0 && window_full) bench->host.card_window_full(when);
    };
    if (probes.passes) {
      bench->monitor.on_accepted = [this](const uint32_t* words) { agent.port_flit(words); };
      bench->monitor.on_pass = [this](unsigned bank, const uint32_t* words) {
        ++passes[pass_record_kind(words)];
        agent.bank_pass(bank, words);
      };
    }

    // keep the model's own entries per source, whose order the log keeps
    agent.model().on_log = [this](const mantelet::LogEntry& entry) {
      expected_[mantelet::AgentModel::source_of(entry)].push_back(entry);
      ++expected_total_;
    };
  }

  HostBridge& bridge() { return bench->host; }
  mantelet::HostModel& host() { return bench->host.host(); }
  uint64_t expected_total() const { return expected_total_; }

  uint32_t read(int address, const char* name) { return bench->read_or_fail(address, name); }
  void write(int address, uint32_t value, const char* name) {
    int status = bench->write_register(address, value);
    context.check(status == 0, "write of %s (%04x) gave status %d", name, address, status);
  }

  // wait for training, then for STATUS to show the engine neither quiescing nor sweeping
  bool bring_up() {
    bridge().set_traffic(false);
    if (!bench->wait_link_up(400000)) {
      context.fail("link not up after 400 us");
      return false;
    }
    uint32_t status = 0;
    bool ready = bench->run_until_true(
        [&] {
          bench->run_for_ns(2000);
          return bench->read_register(kStatus, status) == 0 && (status & 6) == 0;
        },
        400000, 10);
    if (!ready) {
      context.fail("engine still quiescing or sweeping (STATUS %08x)", status);
      return false;
    }
    context.progress("link up and engine ready at %.1f us", bench->now_ns() / 1000);
    return true;
  }

  // Start every thread over the host's 2,048 lines through the registers. The model gets the same
  // settings before CONTROL bit 0 rises, so that it holds the generators when the first operation
  // reaches a bank.
  void start_threads(uint32_t seed) {
    std::array<mantelet::ThreadSettings, mantelet::THREADS> plan;
    std::mt19937 random(seed * 17 + 9);
    for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
      mantelet::ThreadSettings& settings = plan[thread];
      settings.seed = uint32_t(random());
      settings.read_limit = 0x60;
      settings.write_limit = 0xB0;
      settings.line_base = 0;
      settings.line_mask = 2047;
      write(kSeed + int(thread), settings.seed, "SEED");
      write(kMix + int(thread), (settings.write_limit << 8) | settings.read_limit, "MIX");
      write(kLines + int(thread), (uint32_t(settings.line_mask) << 16) | settings.line_base, "LINES");
    }
    agent.set_threads(plan);
    agent.start_threads();
    write(kControl, 1, "CONTROL");
    context.progress("threads started at %.1f us", bench->now_ns() / 1000);
  }

  void stop_threads() {
    write(kControl, 0, "CONTROL");
    agent.stop_threads();
    context.progress("threads stopped at %.1f us", bench->now_ns() / 1000);
  }

  // pop every entry waiting, three LOG_POP reads each, and match it with the model's entry
  unsigned pop_log() {
    uint32_t count = read(kLogCount, "LOG_COUNT");
    for (uint32_t taken = 0; taken < count; ++taken) {
      uint32_t words[3];
      for (int word = 0; word < 3; ++word) words[word] = read(kLogPop, "LOG_POP");
      agent.popped(words[0], words[1], words[2]);
      mantelet::LogEntry entry = mantelet::LogEntry::from_words({words[0], words[1], words[2]});
      read_log.push_back(entry);
      match(entry);
    }
    return count;
  }

  // report the model's entries that the card never gave, once the log has been read empty
  void unmatched_model_entries() {
    for (auto& queue : expected_)
      for (auto& entry : queue) miss("the model logged " + entry.text() + ", which was never read from the card");
    for (auto& queue : expected_) queue.clear();
  }

  // Stop the host and wait for every transaction to end, then for the withheld requests to time out
  void drain() {
    bridge().set_traffic(false);
    bench->run_for_ns(20000);
    bool drained = bench->run_until_true([this] { return bridge().drained(); }, 300000, 200);
    if (!drained)
      context.fail("%zu snoops never answered, %zu inbound flits unacknowledged, host %s", bridge().unanswered().size(),
                   bridge().unacknowledged(), host().idle() ? "idle" : "not idle");
    bench->run_for_ns(kTimeoutWait);
  }

  // read the counters and check them against the entries read and the model
  std::array<uint32_t, 9> check_counters() {
    std::array<uint32_t, 9> counted = {};
    std::array<uint32_t, 9> read_per_class = {};
    for (auto& entry : read_log)
      if (entry.class_code <= 8) ++read_per_class[entry.class_code];
    for (int code = 1; code <= 8; ++code) {
      counted[code] = read(kViolations + code, "VIOLATIONS");
      agent.check_register(unsigned(kViolations + code), counted[code]);
      context.check(counted[code] == read_per_class[code], "VIOLATIONS[%d] is %u, %u entries of the class read", code,
                    counted[code], read_per_class[code]);
    }
    uint32_t lost = read(kLogLost, "LOG_LOST");
    uint32_t waiting = read(kLogCount, "LOG_COUNT");
    agent.check_register(kLogLost, lost);
    agent.check_register(kLogCount, waiting);
    context.check(lost == 0, "LOG_LOST %u: the log filled between two reads", lost);
    context.check(waiting == 0, "LOG_COUNT %u after the last read", waiting);
    return counted;
  }

  void finish() {
    LatencySummary summary = bridge().summarize();
    context.progress("snoops: %llu clean, worst %.1f ns; %llu marked, worst %.1f ns with replay time removed",
                     (unsigned long long)summary.clean, summary.clean_worst, (unsigned long long)summary.marked,
                     summary.marked_worst);
    context.check(summary.over_bound == 0, "%llu snoops over the %.0f ns bound", (unsigned long long)summary.over_bound,
                  kLatencyBound);
    context.absorb(*bench);
    auto reports = agent.finish();
    context.progress("agent model: %llu inbound flits, %llu outbound slots, %llu log arrivals, %zu reports",
                     (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                     (unsigned long long)bench->monitor.log_arrivals, reports.size());
    for (auto& report : reports) context.fail("agent model: %s", report.c_str());
    context.check(bridge().stats.replay_mismatches == 0, "%llu outbound numbers came again with other contents",
                  (unsigned long long)bridge().stats.replay_mismatches);
    context.check(bench->monitor.engine.transfers_in_reset == 0, "%llu flits taken by the engine in reset",
                  (unsigned long long)bench->monitor.engine.transfers_in_reset);
    context.check(bench->usb.stats.contentions == 0, "USB data bus driven by both sides on %llu edges",
                  (unsigned long long)bench->usb.stats.contentions);
    context.check(bench->sampler.coincidences() == 0, "outbound data changed on a forwarded clock edge %llu times",
                  (unsigned long long)bench->sampler.coincidences());
    int sdram = bench->device->sdram_failures();
    if (sdram >= 0) context.check(sdram == 0, "the SDRAM device models counted %d protocol violations", sdram);
    context.check(log_misses == 0, "%llu entries differ between the log read from the card and the model's log",
                  (unsigned long long)log_misses);
  }

  // check that the threads, the cache and the host all carried traffic
  void activity(const char* label) {
    uint64_t operations = passes[kPassRead] + passes[kPassWrite] + passes[kPassFlip];
    const mantelet::HostStats& stats = host().stats();
    context.progress("%s: %llu thread operations, %llu time-outs, %llu victim passes; host %llu snoops, %llu reads, "
                     "%llu writes, %llu device requests served, %llu lines received",
                     label, (unsigned long long)operations, (unsigned long long)passes[kPassTimeout],
                     (unsigned long long)passes[kPassVictim], (unsigned long long)stats.snoops,
                     (unsigned long long)stats.reads, (unsigned long long)stats.writes,
                     (unsigned long long)stats.device_requests, (unsigned long long)stats.lines_received);
    context.check(operations > 0 && passes[kPassVictim] > 0 && stats.reads + stats.writes > 0 &&
                      stats.lines_received > 0 && stats.device_requests > 0,
                  "%s: not every unit carried traffic", label);
  }

 private:
  std::array<std::deque<mantelet::LogEntry>, mantelet::BANKS + 2> expected_;
  uint64_t expected_total_ = 0;

  void miss(const std::string& text) {
    ++log_misses;
    context.progress("log miss: %s", text.c_str());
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

// at least 100 violations of every class from the host model, scored against the log read over USB
Register injection_pins("injection_pins", {"full"}, "top link engine sdram cache threads", [](TestContext& context) {
  PinCard card(context, context.seed);
  if (!card.bring_up()) return;
  card.start_threads(context.seed);

  // arm each class evenly over the first nine tenths of the traffic
  context.progress("traffic for %.0f us, %u injections of each class armed", kInjectionSpan / 1000, kArmed);
  card.bridge().set_traffic(true);
  Time start = card.bench->kernel.now;
  Time last_poll = start, last_report = start;
  std::array<unsigned, 9> armed = {};
  double arming_span = kInjectionSpan * 0.9;
  while (true) {
    double elapsed = (card.bench->kernel.now - start) / 1000.0;
    if (elapsed >= kInjectionSpan) break;
    for (unsigned code = 1; code <= 8; ++code) {
      unsigned due = unsigned(kArmed * std::min(elapsed, arming_span) / arming_span);
      for (; armed[code] < due; ++armed[code]) card.host().inject(code);
    }
    card.bench->run_for_ns(1000);
    if (card.bench->kernel.now - last_poll >= Time(kPollInterval * 1000)) {
      card.pop_log();
      last_poll = card.bench->kernel.now;
    }
    if (card.bench->kernel.now - last_report >= Time(kReportInterval * 1000)) {
      std::array<unsigned, 9> made = {};
      for (auto& injection : card.bridge().injections()) ++made[injection.class_code];
      context.progress("  %.0f us: injected %u %u %u %u %u %u %u %u, %zu entries read, %llu log misses",
                       card.bench->now_ns() / 1000, made[1], made[2], made[3], made[4], made[5], made[6], made[7],
                       made[8], card.read_log.size(), (unsigned long long)card.log_misses);
      last_report = card.bench->kernel.now;
    }
  }
  card.stop_threads();
  card.drain();

  // read the log empty, twice to catch entries on their way
  card.pop_log();
  card.bench->run_for_ns(5000);
  card.pop_log();
  card.unmatched_model_entries();
  context.progress("%zu entries read through LOG_POP, %llu logged by the model, %llu log misses",
                   card.read_log.size(), (unsigned long long)card.expected_total(),
                   (unsigned long long)card.log_misses);
  context.figure("log entries read", double(card.read_log.size()), "");
  context.figure("log misses against the model", double(card.log_misses), "");
  std::array<uint32_t, 9> counted = card.check_counters();

  // score the injections against the log as read
  auto injections = card.bridge().injections();
  mantelet::Score result = mantelet::score(injections, card.read_log, card.host().consequences());
  for (unsigned code = 1; code <= 8; ++code) {
    const mantelet::ClassScore& entry = result.classes[code];
    double percent = entry.injected ? 100.0 * entry.flagged / entry.injected : 0;
    bool enough = entry.injected >= kNeeded;
    bool flagged = entry.flagged * 100 >= entry.injected * 99;
    context.progress("class %u %-15s injected %4u flagged %4u missed %3zu (%.1f%%), VIOLATIONS %u, %u left armed%s",
                     code, mantelet::class_name(code), entry.injected, entry.flagged, entry.missed.size(), percent,
                     counted[code], card.host().armed(code), enough && flagged ? "" : "  FAIL");
    for (const mantelet::Injection& missed : entry.missed)
      context.progress("  miss: class %u line 0x%04x flit %u tag %u thread %u: %s", missed.class_code, missed.line,
                       missed.index, missed.tag, missed.thread, missed.method.c_str());
    context.figure(std::string("class ") + std::to_string(code) + " injected", entry.injected, "");
    context.figure(std::string("class ") + std::to_string(code) + " flagged", entry.flagged, "");
    context.check(enough, "class %u: only %u injections found an opportunity, %u needed", code, entry.injected,
                  kNeeded);
    context.check(flagged, "class %u: %u of %u flagged (%.1f%%), 99%% needed", code, entry.flagged, entry.injected,
                  percent);
  }
  for (const mantelet::LogEntry& entry : result.false_reports)
    context.progress("  entry that matches no injection: %s", entry.text().c_str());
  context.check(result.false_reports.empty(), "%zu log entries match no injection", result.false_reports.size());
  card.activity("whole run");
  card.finish();
});

// clean traffic on five seeds, with the log read every 20 us: nothing may be logged
Register clean_pins("clean_pins", {"full"}, "top link engine sdram cache threads", [](TestContext& context) {
  for (unsigned run = 0; run < kCleanSeeds; ++run) {
    uint32_t seed = context.seed + run;
    context.progress("seed %u: clean traffic for %.0f us", seed, kCleanSpan / 1000);
    PinCard card(context, seed);
    if (!card.bring_up()) return;
    card.start_threads(seed);
    card.bridge().set_traffic(true);
    Time end = card.bench->kernel.now + Time(kCleanSpan * 1000);
    while (card.bench->kernel.now < end) {
      card.bench->run_for_ns(kPollInterval);
      card.pop_log();
    }
    card.stop_threads();
    card.drain();
    card.pop_log();
    card.unmatched_model_entries();
    for (const mantelet::LogEntry& entry : card.read_log)
      context.progress("  report on clean traffic: %s", entry.text().c_str());
    context.check(card.read_log.empty(), "seed %u: %zu log entries on clean traffic", seed, card.read_log.size());
    context.check(card.expected_total() == 0, "seed %u: the model logged %llu entries on clean traffic", seed,
                  (unsigned long long)card.expected_total());
    std::array<uint32_t, 9> counted = card.check_counters();
    for (unsigned code = 1; code <= 8; ++code)
      context.check(counted[code] == 0, "seed %u: VIOLATIONS[%u] = %u on clean traffic", seed, code, counted[code]);
    card.activity((std::string("seed ") + std::to_string(seed)).c_str());
    card.finish();
    context.figure("seed " + std::to_string(seed) + " log entries", double(card.read_log.size()), "");
  }
});

}  // namespace

}  // namespace tb
