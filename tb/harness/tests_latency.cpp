// Snoop latency across link faults
#include <algorithm>
#include <array>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "composer_watch.h"
#include "oracle.h"
#include "port_watch.h"
#include "runner.h"

namespace tb {

namespace {

constexpr int kControl = 0x0002, kStatus = 0x0004, kSeed = 0x0008, kMix = 0x0010, kLines = 0x0018;
constexpr int kRxCrcErrors = 0x0022, kLinkResets = 0x0025, kSnoops = 0x0026, kSnoopLatencyMax = 0x0027;
constexpr int kViolations = 0x0030, kLogCount = 0x0040, kLogLost = 0x0041, kLogPop = 0x0042;
constexpr unsigned kPassVictim = 6, kPassRead = 7, kPassWrite = 8, kPassFlip = 9;

// one CRC error each way every 50 us, and two forwarded-clock losses of 1.5 us between them
constexpr double kCrcInterval = 50000;
constexpr double kClockLoss = 1500.7;
constexpr double kSpan = 5000000;

// The host keeps a line in S or A for up to 10,000 flit times rather than 600, so that more device
// requests meet a held line
constexpr unsigned kHoldFlits = 10000;

uint64_t field(const uint32_t* words, unsigned high, unsigned low) {
  uint64_t value = 0;
  for (unsigned bit = high + 1; bit-- > low;) value = (value << 1) | ((words[bit / 32] >> (bit % 32)) & 1);
  return value;
}

// a snoop's time from its accepted copy to the engine's flit port, from there to stage M of its
// bank, and from there to the end of its answer at the pins
struct Split {
  double to_port = -1, to_pass = -1, to_pins = -1;   // ns, -1 where not seen
};

// the whole card with its threads and host memory traffic
class LatencyCard {
 public:
  TestContext& context;
  std::unique_ptr<Bench> bench;
  AgentCheck agent;
  std::array<uint64_t, 16> passes = {};
  std::vector<Split> splits;   // one for each answered snoop, in the bridge's order
  PortWatch port_watch;        // why the decoder held its flit port, cycle by cycle
  ComposerWatch composer;      // every answer's turns at the composer, where it can be read

  LatencyCard(TestContext& owner, uint32_t seed, bool busy = true) : context(owner) {
    BenchOptions options;
    options.seed = seed;
    options.host = snoop_only_host(seed * 7 + 3);
    if (busy) {
      options.host.line_count = 2048;
      options.host.start_percent = 40;
      options.host.hold_flits = kHoldFlits;
    }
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
      bench->monitor.on_accepted = [this](const uint32_t* words) {
        port_watch.flit(words, bench->kernel.now);
        note_port(words);
        agent.port_flit(words);
      };
      bench->monitor.on_pass = [this](unsigned bank, const uint32_t* words) {
        unsigned kind = pass_record_kind(words);
        ++passes[kind];
        port_watch.pass(bank, kind);
        if (kind <= 2) at_pass_[uint16_t((field(words, 112, 100) << 3) | bank)].push_back(bench->kernel.now);
        agent.bank_pass(bank, words);
      };
    }
    if (probes.composer) {
      composer.keep_times = true;
      bench->monitor.on_tx_edge = [this](const Probes& before, Time when) { composer.observe(before, when); };
      bench->monitor.on_answer = [this](Time) { composer.engine_answer(); };
    }
    bench->on_pins = [this](const Pins&, Time when) {
      const Probes& now = bench->monitor.now;
      if (now.valid && now.eng_clk && !engine_clock_) port_watch.observe(now, when);
      engine_clock_ = now.valid && now.eng_clk;
    };
  }

  // split every snoop answered since the last call at the engine's ports
  void split_answers() {
    const std::vector<SnoopRecord>& done = bench->host.done;
    for (; splits.size() < done.size();) {
      const SnoopRecord& record = done[splits.size()];
      Split split;
      Time port = take(at_port_[uint16_t(record.line)], record.last_start, record.answer_end);
      Time pass = take(at_pass_[uint16_t(record.line)], port, record.answer_end);
      if (port) split.to_port = double(port - record.last_start) / 1000.0;
      if (port && pass) split.to_pass = double(pass - port) / 1000.0;
      if (pass) split.to_pins = double(record.answer_end - pass) / 1000.0;
      splits.push_back(split);
    }
  }

  HostBridge& bridge() { return bench->host; }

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

  // every thread over the host's 2,048 lines, the model started before CONTROL bit 0 rises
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

  bool drain() {
    bridge().set_traffic(false);
    bench->run_for_ns(20000);
    bool drained = bench->run_until_true([this] { return bridge().drained(); }, 300000, 200);
    if (!drained)
      context.fail("%zu snoops never answered, %zu inbound flits unacknowledged", bridge().unanswered().size(),
                   bridge().unacknowledged());
    bench->run_for_ns(2000);
    return drained;
  }

  // nothing may be logged on clean traffic, and the card's counters must agree with the bridge
  void check_clean(uint64_t crc_injected) {
    uint32_t waiting = read(kLogCount, "LOG_COUNT");
    context.check(waiting == 0, "LOG_COUNT %u on clean traffic", waiting);
    for (int code = 1; code <= 8; ++code) {
      uint32_t value = read(kViolations + code, "VIOLATIONS");
      agent.check_register(unsigned(kViolations + code), value);
      context.check(value == 0, "VIOLATIONS[%d] = %u on clean traffic", code, value);
    }
    agent.check_register(kLogCount, waiting);
    agent.check_register(kLogLost, read(kLogLost, "LOG_LOST"));
    uint32_t crc = read(kRxCrcErrors, "RX_CRC_ERRORS");
    uint32_t snoops = read(kSnoops, "SNOOPS");
    uint32_t latency = read(kSnoopLatencyMax, "SNOOP_LATENCY_MAX");
    context.progress("registers: RX_CRC_ERRORS %u, SNOOPS %u, SNOOP_LATENCY_MAX %.1f ns", crc, snoops,
                     latency * 1e3 / 150.0);
    context.figure("SNOOP_LATENCY_MAX", latency * 1e3 / 150.0, "ns");
    context.check(snoops == bridge().done.size(), "SNOOPS %u, bridge took %zu answers", snoops, bridge().done.size());
    context.check(crc >= crc_injected, "RX_CRC_ERRORS %u, %llu corrupted", crc, (unsigned long long)crc_injected);
  }

  void finish() {
    split_answers();
    context.absorb(*bench);
    auto reports = agent.finish();
    context.progress("agent model: %llu inbound flits, %llu outbound slots, %llu log arrivals, %zu reports",
                     (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                     (unsigned long long)bench->monitor.log_arrivals, reports.size());
    for (size_t i = 0; i < std::min<size_t>(reports.size(), 10); ++i) context.fail("agent model: %s", reports[i].c_str());
    context.check(bridge().stats.replay_mismatches == 0, "%llu outbound numbers came again with other contents",
                  (unsigned long long)bridge().stats.replay_mismatches);
    context.check(bench->monitor.engine.transfers_in_reset == 0, "%llu flits taken by the engine in reset",
                  (unsigned long long)bench->monitor.engine.transfers_in_reset);
    int sdram = bench->device->sdram_failures();
    if (sdram >= 0) context.check(sdram == 0, "the SDRAM device models counted %d protocol violations", sdram);
  }

 private:
  std::map<uint16_t, std::deque<Time>> at_port_, at_pass_;
  bool engine_clock_ = false;

  void note_port(const uint32_t* words) {
    if (field(words, 145, 144) != mantelet::FLIT_MSG) return;
    mantelet::Flit flit;
    flit.body = (mantelet::u128(field(words, 143, 112)) << 64) | (mantelet::u128(field(words, 111, 80)) << 32) |
                field(words, 79, 48);
    for (unsigned slot = 0; slot < 2; ++slot) {
      mantelet::Message message = flit.slot(slot);
      if (message.opcode >= mantelet::OP_SNP_DATA && message.opcode <= mantelet::OP_SNP_CUR)
        at_port_[message.line].push_back(bench->kernel.now);
    }
  }

  // the last time in the span, dropping every time up to its end
  static Time take(std::deque<Time>& times, Time from, Time to) {
    Time found = 0;
    while (!times.empty() && times.front() <= to) {
      if (times.front() >= from) found = times.front();
      times.pop_front();
    }
    return found;
  }
};

// Print the latency figures: the clean and marked worst, the spread of each, and every snoop over
// the bound with its copies, the time removed and its distance from the last link event.
void latency_figures(TestContext& context, LatencyCard& card) {
  HostBridge& bridge = card.bridge();
  card.split_answers();
  LatencySummary summary = bridge.summarize();
  context.progress("%llu clean snoops, worst %.1f ns, mean %.1f ns; %llu marked, worst %.1f ns with replay time "
                   "removed (%.1f ns raw)",
                   (unsigned long long)summary.clean, summary.clean_worst, summary.clean_mean,
                   (unsigned long long)summary.marked, summary.marked_worst, summary.marked_raw_worst);
  context.figure("snoops answered", double(bridge.done.size()), "");
  context.figure("clean worst", summary.clean_worst, "ns");
  context.figure("marked", double(summary.marked), "");
  context.figure("marked worst, replay removed", summary.marked_worst, "ns");

  // count the snoops by 10 ns above 360 ns
  std::array<uint64_t, 2> over = {};
  std::map<int, std::array<uint64_t, 2>> bins;
  for (const SnoopRecord& record : bridge.done) {
    double value = record.marked ? record.adjusted : record.raw;
    if (value >= 360) ++bins[int(value / 10) * 10][record.marked];
    if (value > kLatencyBound) ++over[record.marked];
  }
  for (auto& bin : bins)
    context.progress("  %d to %d ns: %llu clean, %llu marked", bin.first, bin.first + 10,
                     (unsigned long long)bin.second[0], (unsigned long long)bin.second[1]);
  context.figure("clean over the bound", double(over[0]), "");
  context.figure("marked over the bound", double(over[1]), "");

  // the most that a clean snoop spent in each part, and every snoop over the bound
  Split most;
  for (size_t i = 0; i < bridge.done.size(); ++i) {
    if (bridge.done[i].marked) continue;
    most.to_port = std::max(most.to_port, card.splits[i].to_port);
    most.to_pass = std::max(most.to_pass, card.splits[i].to_pass);
    most.to_pins = std::max(most.to_pins, card.splits[i].to_pins);
  }
  context.progress("clean snoops at most %.1f ns from the pins to the flit port, %.1f ns from there to stage M, "
                   "%.1f ns from stage M to the end of the answer",
                   most.to_port, most.to_pass, most.to_pins);
  int shown = 0;
  for (size_t i = 0; i < bridge.done.size(); ++i) {
    const SnoopRecord& record = bridge.done[i];
    const Split& split = card.splits[i];
    double value = record.marked ? record.adjusted : record.raw;
    if (value <= kLatencyBound || shown++ >= 40) continue;
    context.progress("  line %04x %s %.1f ns: sent %.1f us, raw %.1f, removed %.1f, copies %d, %d open when sent, "
                     "%.1f ns after the last link event; to the port %.1f, to stage M %.1f, to the pins %.1f",
                     record.line, record.marked ? "marked" : "clean", value, record.first_start / 1e6, record.raw,
                     record.removed, record.copies, record.open_at_send, record.after_event, split.to_port,
                     split.to_pass, split.to_pins);
  }
  context.check(summary.over_bound == 0, "%llu snoops over the %.0f ns bound (%llu clean, %llu marked)",
                (unsigned long long)summary.over_bound, kLatencyBound, (unsigned long long)over[0],
                (unsigned long long)over[1]);
}

// CRC errors each way and lost forwarded clocks beside the threads, the cache and host traffic
Register latency_faults("latency_faults", {"full"}, "top link engine sdram cache threads", [](TestContext& context) {
  LatencyCard card(context, context.seed);
  if (!card.bring_up()) return;
  card.start_threads(context.seed);
  uint32_t resets_before = card.read(kLinkResets, "LINK_RESETS");

  // one error each way every 50 us, the clock losses 25 us after the errors of two rounds
  int rounds = int(kSpan / kCrcInterval);
  std::vector<int> clock_rounds = {rounds / 3, 2 * rounds / 3};
  HostBridge& bridge = card.bridge();
  bridge.set_traffic(true);
  Time traffic_started = card.bench->kernel.now;
  for (int round = 0; round < rounds; ++round) {
    bridge.corrupt_inbound(1);
    bridge.corrupt_outbound(1);
    if (std::find(clock_rounds.begin(), clock_rounds.end(), round) != clock_rounds.end()) {
      card.bench->run_for_ns(kCrcInterval / 2);
      card.bench->driver.enable_clock(false);
      context.progress("  forwarded clock removed at %.1f us", card.bench->now_ns() / 1000);
      card.bench->run_for_ns(kClockLoss);
      card.bench->driver.enable_clock(true);
      card.bench->run_for_ns(kCrcInterval / 2 - kClockLoss);
    } else {
      card.bench->run_for_ns(kCrcInterval);
    }
    card.split_answers();
    if (round % 4 == 3)
      context.progress("  %.0f us: %llu inbound and %llu outbound corrupted, %llu card retrains, %zu snoops answered",
                       card.bench->now_ns() / 1000, (unsigned long long)bridge.stats.inbound_corrupted,
                       (unsigned long long)bridge.stats.outbound_corrupted, (unsigned long long)bridge.stats.retrains,
                       bridge.done.size());
  }
  card.stop_threads();
  card.drain();

  uint64_t operations = card.passes[kPassRead] + card.passes[kPassWrite] + card.passes[kPassFlip];
  const mantelet::HostStats& host = bridge.host().stats();
  context.progress("%llu thread operations, %llu victim passes; host %llu snoops, %llu reads, %llu writes",
                   (unsigned long long)operations, (unsigned long long)card.passes[kPassVictim],
                   (unsigned long long)host.snoops, (unsigned long long)host.reads, (unsigned long long)host.writes);
  context.check(operations > 0 && card.passes[kPassVictim] > 0 && host.reads + host.writes > 0,
                "not every unit carried traffic");
  uint32_t resets = card.read(kLinkResets, "LINK_RESETS");
  context.progress("LINK_RESETS %08x (before %08x), %llu replays asked by the bridge, %llu by the card",
                   resets, resets_before, (unsigned long long)bridge.stats.replay_requests_sent,
                   (unsigned long long)bridge.stats.replay_requests_received);
  context.check((resets & 0x0FFFFFFF) >= (resets_before & 0x0FFFFFFF) + 2, "LINK_RESETS rose by %u, 2 clock losses",
                (resets - resets_before) & 0x0FFFFFFF);
  latency_figures(context, card);
  answer_turns(context, card.composer, bridge.done, "across the link faults");
  check_drains(context, card.composer, traffic_started, "link faults", DrainChecks{false, true});
  card.port_watch.report(context);
  card.check_clean(bridge.stats.inbound_corrupted);
  card.finish();
});

// Reserved opcodes in a run of flits beside the snoop stream. The decoder logs each one itself, the
// log takes an entry every fourth cycle, and the decoder closes its flit port while more than ten of
// its own entries wait, so the snoops behind a long run wait at the port.
Register latency_log_burst("latency_log_burst", {"full"}, "top link engine", [](TestContext& context) {
  LatencyCard card(context, context.seed, false);
  if (!card.bring_up()) return;
  HostBridge& bridge = card.bridge();
  bridge.set_traffic(true);
  card.bench->run_for_ns(10000);
  uint16_t line = 0x8000;
  unsigned sent = 0;
  for (unsigned burst : {4u, 8u, 12u, 16u, 24u, 32u}) {
    size_t from = bridge.done.size();
    for (unsigned flit = 0; flit < burst / 2; ++flit) {
      mantelet::Flit reserved;
      reserved.type = mantelet::FLIT_MSG;
      for (unsigned slot = 0; slot < 2; ++slot) {
        mantelet::Message message;
        message.opcode = 15;
        message.line = line++;
        reserved.set_slot(slot, message);
      }
      bridge.script(reserved);
    }
    sent += burst;
    card.bench->run_until_true([&] { return bridge.script_done(); }, 20000, 50);
    card.bench->run_for_ns(10000);

    // the worst clean snoop answered since the burst began
    double worst = 0;
    unsigned over = 0;
    for (size_t i = from; i < bridge.done.size(); ++i) {
      const SnoopRecord& record = bridge.done[i];
      if (record.marked) continue;
      worst = std::max(worst, record.raw);
      over += record.raw > kLatencyBound;
    }
    context.progress("  %u reserved opcodes in %u flits: clean worst %.1f ns, %u snoops over the bound", burst,
                     burst / 2, worst, over);
    context.figure("clean worst after " + std::to_string(burst) + " reserved opcodes", worst, "ns");
  }
  card.drain();
  latency_figures(context, card);
  card.port_watch.report(context);
  uint32_t logged = card.read(kViolations + 8, "VIOLATIONS");
  card.agent.check_register(unsigned(kViolations + 8), logged);
  context.check(logged == sent, "VIOLATIONS[8] = %u, %u reserved opcodes sent", logged, sent);
  card.finish();
});

// The entries that the log keeps and those that it counts as lost, as the agent model keeps
// them. The keep rule lives in the model alone, so the test follows any change to it.
struct LogExpectation {
  uint64_t waiting = 0, lost = 0;
};
LogExpectation expected_log(AgentCheck& agent) {
  LogExpectation expected;
  expected.waiting = agent.model().log_waiting();
  expected.lost = agent.model().log_lost();
  return expected;
}

// A sustained burst of host violations beside snoops at one a flit: for 1,200 inbound flits every
// free message slot carries a reserved opcode, which the decoder logs itself. No clean snoop may
// wait for the log, every violation is counted in its class, and the log keeps and loses exactly
// the entries that the model keeps and loses.
constexpr unsigned kSustainedFlits = 1200;

Register log_burst_sustained("log_burst_sustained", {"full"}, "top link engine", [](TestContext& context) {
  LatencyCard card(context, context.seed, false);
  if (!card.bring_up()) return;
  HostBridge& bridge = card.bridge();
  bridge.set_traffic(true);
  card.bench->run_for_ns(10000);

  // fill the free slots of every flit that the host model composes
  unsigned flits = 0, with_snoop = 0;
  uint64_t injected = 0;
  bridge.fill_slots = [&](mantelet::Flit& flit, bool filled) {
    if (flits >= kSustainedFlits || (filled && flit.type != mantelet::FLIT_MSG)) return false;
    if (!filled) {
      flit = mantelet::Flit();
      flit.type = mantelet::FLIT_MSG;
    }
    bool snoop = false;
    for (unsigned slot = 0; slot < 2; ++slot) {
      mantelet::Message message = flit.slot(slot);
      if (message.opcode) {
        snoop = snoop || (message.opcode >= mantelet::OP_SNP_DATA && message.opcode <= mantelet::OP_SNP_CUR);
        continue;
      }
      message.opcode = 8 + unsigned(injected % 8);
      message.line = uint16_t(0x8000 | (injected & 0x3FFF));
      flit.set_slot(slot, message);
      ++injected;
    }
    ++flits;
    with_snoop += snoop;
    return true;
  };
  size_t from = bridge.done.size();
  Time started = card.bench->kernel.now;
  context.progress("burst of %u flits with a reserved opcode in every free slot from %.1f us", kSustainedFlits,
                   card.bench->now_ns() / 1000);
  bool sent = card.bench->run_until_true([&] { return flits >= kSustainedFlits; }, 100000, 1000);
  bridge.fill_slots = nullptr;
  context.check(sent, "only %u burst flits composed in 100 us", flits);
  Time ended = card.bench->kernel.now;
  context.progress("burst ended at %.1f us: %u flits, %u with a snoop, %llu reserved opcodes", ended / 1e6, flits,
                   with_snoop, (unsigned long long)injected);
  context.figure("burst flits", flits, "");
  context.figure("burst flits with a snoop", with_snoop, "");
  context.figure("reserved opcodes injected", double(injected), "");
  context.check(with_snoop >= kSustainedFlits * 95 / 100, "only %u of %u burst flits carried a snoop", with_snoop,
                flits);
  card.bench->run_for_ns(10000);
  card.drain();
  card.bench->run_for_ns(20000);

  // every clean snoop sent during the burst or in the 10 us after it
  double worst = 0;
  unsigned over = 0, clean = 0;
  for (size_t i = from; i < bridge.done.size(); ++i) {
    const SnoopRecord& record = bridge.done[i];
    if (record.marked || record.first_start < started || record.first_start > ended + 10000000) continue;
    ++clean;
    worst = std::max(worst, record.raw);
    over += record.raw > kLatencyBound;
  }
  context.progress("%u clean snoops during the burst and 10 us after it: worst %.1f ns, %u over the bound", clean,
                   worst, over);
  context.figure("clean worst during the burst", worst, "ns");
  latency_figures(context, card);
  card.port_watch.report(context);

  // class counters, and the entries kept and lost, against the model
  uint64_t counted = 0;
  for (int code = 1; code <= 8; ++code) {
    uint32_t value = card.read(kViolations + code, "VIOLATIONS");
    card.agent.check_register(unsigned(kViolations + code), value);
    counted += value;
    if (code == 8) context.check(value == injected, "VIOLATIONS[8] = %u, %llu reserved opcodes sent", value,
                                 (unsigned long long)injected);
    else context.check(value == 0, "VIOLATIONS[%d] = %u, none injected", code, value);
  }
  uint32_t waiting = card.read(kLogCount, "LOG_COUNT");
  uint32_t lost = card.read(kLogLost, "LOG_LOST");
  LogExpectation expected = expected_log(card.agent);
  context.progress("LOG_COUNT %u and LOG_LOST %u, the model keeps %llu and loses %llu, %llu violations counted", waiting,
                   lost, (unsigned long long)expected.waiting, (unsigned long long)expected.lost,
                   (unsigned long long)counted);
  context.figure("LOG_COUNT", waiting, "");
  context.figure("LOG_LOST", lost, "");
  context.check(waiting == expected.waiting && lost == expected.lost,
                "LOG_COUNT %u and LOG_LOST %u, the model keeps %llu and loses %llu", waiting, lost,
                (unsigned long long)expected.waiting, (unsigned long long)expected.lost);
  context.check(uint64_t(waiting) + lost == injected, "LOG_COUNT %u plus LOG_LOST %u, %llu violations sent", waiting,
                lost, (unsigned long long)injected);

  // pop every kept entry, each compared with the model's
  context.progress("popping %u entries", waiting);
  for (uint32_t entry = 0; entry < waiting; ++entry) {
    uint32_t words[3];
    for (int word = 0; word < 3; ++word) words[word] = card.read(kLogPop, "LOG_POP");
    card.agent.popped(words[0], words[1], words[2]);
    if (entry == 0 || entry + 1 == waiting)
      context.progress("  entry %u: class %u opcode %u line %04x index %u", entry, words[0] >> 28,
                       (words[0] >> 20) & 15, words[1] >> 16, words[2]);
  }
  uint32_t left = card.read(kLogCount, "LOG_COUNT");
  context.check(left == 0, "LOG_COUNT %u after every entry was popped", left);
  card.finish();
});

}  // namespace

}  // namespace tb
