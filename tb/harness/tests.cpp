// Top-level tests
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "composer_watch.h"
#include "oracle.h"
#include "port_watch.h"
#include "runner.h"
#include "scenario.h"
#include "sdram_watch.h"

namespace tb {

namespace {

// register addresses
constexpr int kId = 0x0000, kBuild = 0x0001, kControl = 0x0002, kReset = 0x0003, kStatus = 0x0004;
constexpr int kSeed = 0x0008, kMix = 0x0010, kLines = 0x0018, kLinkStatus = 0x0020, kRxFlits = 0x0021;
constexpr int kRxCrcErrors = 0x0022, kRxRefused = 0x0023, kTxReplays = 0x0024, kLinkResets = 0x0025;
constexpr int kSnoops = 0x0026, kSnoopLatencyMax = 0x0027, kViolations = 0x0030, kLogCount = 0x0040;
constexpr int kLogLost = 0x0041, kLogPop = 0x0042, kLogClear = 0x0043, kTraceStatus = 0x0050;
constexpr int kTraceSelect = 0x0051, kTraceData = 0x0052;

// the transmit link's IDLE choice
constexpr unsigned kSendIdle = 0;

// lines that only scripted messages use, outside the host model's window
constexpr uint16_t kScriptBase = 0x8000;

// pass kinds in the bank's pass record
constexpr unsigned kPassVictim = 6, kPassRead = 7, kPassWrite = 8, kPassFlip = 9, kPassTimeout = 10;
constexpr unsigned kPassSweep = 11;
constexpr unsigned kLinesPerBank = 8192;

// SDRAM clock period and a line of 64 bytes in two bursts
constexpr double kSdramCycle = 1e6 / 120.0;
constexpr double kLineBytes = 64;

// what every unit has moved up to one moment
struct Activity {
  Time when = 0;
  std::array<uint64_t, 16> passes = {};
  std::array<SdramCounts, 2> sdram;
  mantelet::HostStats host;
  uint64_t inbound = 0, outbound = 0, answers = 0, host_flit_time = 0;

  uint64_t thread_operations() const { return passes[kPassRead] + passes[kPassWrite] + passes[kPassFlip]; }
  uint64_t bursts() const { return sdram[0].columns() + sdram[1].columns(); }
};

mantelet::Flit message_flit(unsigned opcode, uint16_t line, unsigned tag = 0, unsigned state = 0) {
  mantelet::Flit flit;
  flit.type = mantelet::FLIT_MSG;
  mantelet::Message message;
  message.opcode = opcode;
  message.line = line;
  message.tag = tag;
  message.state = state;
  flit.set_slot(0, message);
  return flit;
}

// one card on the bench, with the agent model beside it
class Card {
 public:
  TestContext& context;
  std::unique_ptr<Bench> bench;
  AgentCheck agent;

  Card(TestContext& owner, BenchOptions options) : context(owner) {
    options.seed = options.seed ? options.seed : owner.seed;
    bench = owner.bench(options);
    HostBridge& host = bench->host;
    host.on_accepted = [this](const mantelet::RxFlit& rx) { agent.accepted(rx); };
    host.on_message = [this](const mantelet::Message& message) { agent.message(message); };
    host.on_chunk = [this](mantelet::u128 body) { agent.chunk(body); };
    Probes probes;
    bench->device->probe(probes);
    agent.arrivals_watched = probes.valid;
    agent.bank_passes = probes.passes;
    agent.request_times(probes.passes);
    bench->monitor.on_log = [this](const std::array<uint32_t, 3>& words) { agent.arrival(words); };

    // The transmit link's choices show the bench which outbound flits were held by a full window
    bool verbose = owner.verbose;
    bench->monitor.on_new_flit = [this, verbose](Time when, unsigned sequence, unsigned acknowledged) {
      bench->host.card_new_flit(when, sequence);
      if (verbose)
        std::printf("    [card %10.1f ns] new flit %u numbered with acknowledge %u held\n", when / 1000.0, sequence,
                    acknowledged);
    };
    bench->monitor.on_flit_chosen = [this, verbose](Time when, unsigned kind, bool window_full) {
      static const char* names[] = {"IDLE", "training", "RESUME", "REPLAY", "replayed", "new", "?", "?"};
      if (kind == kSendIdle && window_full) bench->host.card_window_full(when);
      if (!verbose) return;
      if (kind != chosen_kind_ && chosen_run_)
        std::printf("    [card %10.1f ns] %u %s flits from %.1f ns\n", when / 1000.0, chosen_run_,
                    names[chosen_kind_ & 7], chosen_from_ / 1000.0);
      if (kind != chosen_kind_ || !chosen_run_) {
        chosen_kind_ = kind;
        chosen_run_ = 0;
        chosen_from_ = when;
      }
      ++chosen_run_;
    };
    if (probes.passes) {
      bench->monitor.on_accepted = [this](const uint32_t* words) {
        if (watching_port) port_watch.flit(words, bench->kernel.now);
        agent.port_flit(words);
      };
      bench->monitor.on_request_sent = [this](unsigned tag, unsigned time) { agent.request_sent(tag, time); };
      bench->monitor.on_deadline = [this](bool stopped, uint32_t time) { agent.deadline_change(stopped, time); };
      bench->monitor.on_pass = [this](unsigned bank, const uint32_t* words) {
        if (watching_port) port_watch.pass(bank, pass_record_kind(words));
        count_pass(bank, words);
        agent.bank_pass(bank, words);
      };
    }

    // The SDRAM commands are read at the pins, and the end of the SDRAM reset from its probe
    bench->on_pins = [this](const Pins& pins, Time when) {
      sdram.observe(pins, when);
      bool initialising = bench->monitor.now.valid && bench->monitor.now.sdram_reset;
      if (sdram_initialising_ && !initialising) {
        sdram_reopened_at = when;
        sdram_first_activate = kNever;
      }
      sdram_initialising_ = initialising;

      // count eng_clk cycles in which the engine's flit port holds a flit without taking it
      const Probes& probes = bench->monitor.now;
      if (probes.valid && probes.eng_clk && !engine_clock_) {
        if (probes.flit_valid && !probes.flit_ready && !probes.engine_reset) {
          ++port_stall_;
        } else if (port_stall_) {
          if (port_stall_ > port_stall_longest) {
            port_stall_longest = port_stall_;
            port_stall_longest_at = when;
          }
          port_stall_ = 0;
        }
        if (watching_port) port_watch.observe(probes, when);
      }
      engine_clock_ = probes.eng_clk;
    };
    sdram.on_command = [this](unsigned, unsigned command, Time when) {
      if (command == kSdramActivate && sdram_reopened_at != kNever && sdram_first_activate == kNever)
        sdram_first_activate = when;
    };
  }

  HostBridge& host() { return bench->host; }

  // follow every answer through the composer from now on
  ComposerWatch composer;
  void watch_composer() {
    bench->monitor.on_tx_edge = [this](const Probes& before, Time when) { composer.observe(before, when); };
    bench->monitor.on_answer = [this](Time) { composer.engine_answer(); };
  }

  // wait for lock, reset release and training, then for STATUS to show the engine ready
  double settle_ns = 0;
  uint32_t status_seen = 0;   // every STATUS bit seen set during the wait

  bool bring_up(double timeout_ns = 400000) {
    host().set_traffic(false);
    bool up = bench->wait_link_up(timeout_ns);
    if (!up) {
      Probes& probes = bench->monitor.now;
      const mantelet::LinkStats& link = host().host().link().stats();
      context.fail("link not up after %.0f ns (outbound clock edges %llu, card reset %d, outbound flits seen %llu, "
                   "training %llu, control %llu, idle %llu, crc errors %llu, bridge %s, bridge resets %llu, "
                   "usb phase samples %llu)",
                   timeout_ns, (unsigned long long)bench->sampler.samples(), probes.card_reset,
                   (unsigned long long)host().stats.received, (unsigned long long)host().stats.received_training,
                   (unsigned long long)host().stats.received_control, (unsigned long long)host().stats.received_idle,
                   (unsigned long long)host().stats.received_crc_errors,
                   host().host().link().trained() ? "trained" : "not trained", (unsigned long long)link.link_resets,
                   (unsigned long long)bench->monitor.usb_phase_samples);
      return false;
    }
    context.progress("link up at %.1f us", bench->now_ns() / 1000);

    // the engine sweeps its state after a card reset and takes no flit until it ends
    uint32_t status = 0;
    bool ready = bench->run_until_true(
        [&] {
          bench->run_for_ns(2000);
          bool read = bench->read_register(kStatus, status) == 0;
          if (read) status_seen |= status;
          return read && (status & 6) == 0;
        },
        timeout_ns, 10);
    if (!ready) {
      context.fail("engine still quiescing or sweeping (STATUS %08x) at %.1f us", status, bench->now_ns() / 1000);
      return false;
    }
    context.progress("engine ready at %.1f us (STATUS %08x)", bench->now_ns() / 1000, status);
    if (settle_ns > 0) {
      bench->run_for_ns(settle_ns);
      context.progress("traffic starts at %.1f us", bench->now_ns() / 1000);
    }
    return true;
  }

  void snoop_for(double ns) {
    host().set_traffic(true);
    double step = std::min(ns, 20000.0);
    for (double done = 0; done < ns; done += step) {
      bench->run_for_ns(std::min(step, ns - done));
      if (ns > step)
        context.progress("  %.0f us: %llu snoops sent, %zu answered, %zu open", bench->now_ns() / 1000,
                         (unsigned long long)host().snoops_sent(), host().done.size(), host().outstanding());
    }
    host().set_traffic(false);
  }

  // scripted snoops at one a flit, every one to one bank
  void snoop_bank(unsigned bank, double ns) {
    host().set_traffic(false);
    Time end = bench->kernel.now + Time(ns * 1000);
    while (bench->kernel.now < end) {
      while (!host().script_done() && bench->kernel.now < end) bench->run_for_ns(kFlitTime / 1000);
      for (int i = 0; i < 4; ++i) {
        uint16_t line = uint16_t(kScriptBase | ((next_script_line_++ * 8) & 0x7FF8) | bank);
        host().script(message_flit(next_script_line_ % 3 ? mantelet::OP_SNP_DATA : mantelet::OP_SNP_INV, line));
      }
    }
  }

  // a scripted flit, sent once the host model's own queue allows
  void send(const mantelet::Flit& flit) { host().script(flit); }
  bool wait_script(double timeout_ns = 40000) {
    return bench->run_until_true([&] { return host().script_done(); }, timeout_ns, 100);
  }

  bool drain(double timeout_ns = 40000) {
    host().set_traffic(false);
    bool drained = bench->run_until_true([this] { return host().drained(); }, timeout_ns, 200);
    if (!drained) {
      auto open = host().unanswered();
      context.fail("%zu snoops never answered, %zu inbound flits unacknowledged, host %s", open.size(),
                   host().unacknowledged(), host().host().idle() ? "idle" : "not idle");
      for (size_t i = 0; i < std::min<size_t>(open.size(), 4); ++i)
        context.progress("  unanswered %s line %04x sent %.1f ns, %d copies", mantelet::inbound_name(open[i].opcode),
                         open[i].line, open[i].first_start / 1000.0, open[i].copies);
    }
    bench->run_for_ns(2000);
    return drained;
  }

  LatencySummary latency(const char* label) {
    LatencySummary summary = host().summarize();
    context.progress("%s: %llu clean snoops, worst %.1f ns, mean %.1f ns; %llu marked, worst %.1f ns with replay "
                     "time removed (%.1f ns raw)",
                     label, (unsigned long long)summary.clean, summary.clean_worst, summary.clean_mean,
                     (unsigned long long)summary.marked, summary.marked_worst, summary.marked_raw_worst);
    if (summary.over_bound) {
      context.fail("%s: %llu snoops over the %.0f ns bound", label, (unsigned long long)summary.over_bound,
                   kLatencyBound);
      int shown = 0;
      for (auto& record : host().done) {
        double value = record.marked ? record.adjusted : record.raw;
        if (value > kLatencyBound && shown++ < 3)
          context.progress("  line %04x %s %.1f ns (raw %.1f, copies %d)", record.line,
                           record.marked ? "marked" : "clean", value, record.raw, record.copies);
      }
    }
    return summary;
  }

  uint32_t read(int address, const char* name) { return bench->read_or_fail(address, name); }
  void write(int address, uint32_t value, const char* name) {
    int status = bench->write_register(address, value);
    context.check(status == 0, "write of %s (%04x) gave status %d", name, address, status);
    if (address == kControl) {
      agent.snp_cur_enable(value & 4);
      control_ = value;
    }
    if (address == kLogClear && (value & 1)) agent.clear();
  }

  // Start the threads through the registers. The model is started before CONTROL bit 0 rises,
  // so that it holds the new generators when the first operation reaches a bank.
  using ThreadPlan = std::array<mantelet::ThreadSettings, mantelet::THREADS>;
  void start_threads(const ThreadPlan& plan) {
    for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
      const mantelet::ThreadSettings& settings = plan[thread];
      write(kSeed + int(thread), settings.seed, "SEED");
      write(kMix + int(thread), (settings.write_limit << 8) | settings.read_limit, "MIX");
      write(kLines + int(thread), (uint32_t(settings.line_mask) << 16) | settings.line_base, "LINES");
    }
    agent.set_threads(plan);
    agent.start_threads();
    write(kControl, control_ | 1, "CONTROL");
    context.progress("threads started at %.1f us", bench->now_ns() / 1000);
  }
  void stop_threads() {
    write(kControl, control_ & ~1u, "CONTROL");
    agent.stop_threads();
    context.progress("threads stopped at %.1f us", bench->now_ns() / 1000);
  }

  // pop up to a number of entries into the model
  uint32_t pop_log(uint32_t limit, bool show) {
    uint32_t count = read(kLogCount, "LOG_COUNT");
    uint32_t taken = 0;
    for (; taken < std::min(count, limit); ++taken) {
      uint32_t words[3];
      for (int word = 0; word < 3; ++word) words[word] = read(kLogPop, "LOG_POP");
      agent.popped(words[0], words[1], words[2]);
      if (show && taken < 4)
        context.progress("  log entry class %u line %04x opcode %u index %u", words[0] >> 28, words[1] >> 16,
                         (words[0] >> 20) & 15, words[2]);
    }
    return taken;
  }

  // pop the log into the model and compare the counters
  void check_log_and_counters(bool expect_clean) {
    uint32_t count = read(kLogCount, "LOG_COUNT");
    if (expect_clean && count) context.fail("LOG_COUNT %u on clean traffic", count);
    pop_log(300, true);
    for (int code = 1; code <= 8; ++code) {
      uint32_t value = read(kViolations + code, "VIOLATIONS");
      agent.check_register(unsigned(kViolations + code), value);
      if (expect_clean && value) context.fail("VIOLATIONS[%d] = %u on clean traffic", code, value);
    }
    agent.check_register(kLogCount, read(kLogCount, "LOG_COUNT"));
    agent.check_register(kLogLost, read(kLogLost, "LOG_LOST"));
  }

  // the card's own counters against what the bridge saw
  void check_link_counters(uint64_t crc_injected) {
    uint32_t flits = read(kRxFlits, "RX_FLITS");
    uint32_t crc = read(kRxCrcErrors, "RX_CRC_ERRORS");
    uint32_t snoops = read(kSnoops, "SNOOPS");
    uint32_t latency = read(kSnoopLatencyMax, "SNOOP_LATENCY_MAX");
    context.progress("registers: RX_FLITS %u, RX_CRC_ERRORS %u, SNOOPS %u, SNOOP_LATENCY_MAX %u cycles (%.1f ns)",
                     flits, crc, snoops, latency, latency * 1e3 / 150.0);
    context.check(flits == host().accepted_by_card(), "RX_FLITS %u, bridge saw %llu acknowledged", flits,
                  (unsigned long long)host().accepted_by_card());
    context.check(crc == crc_injected, "RX_CRC_ERRORS %u, %llu corrupted", crc, (unsigned long long)crc_injected);
    context.check(snoops == host().done.size(), "SNOOPS %u, bridge took %zu answers", snoops, host().done.size());
    context.figure("SNOOP_LATENCY_MAX", latency * 1e3 / 150.0, "ns");
  }

  void finish() {
    context.absorb(*bench);
    auto reports = agent.finish();
    context.progress("agent model: %llu inbound flits, %llu outbound slots, %llu log arrivals, %zu reports",
                     (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                     (unsigned long long)bench->monitor.log_arrivals, reports.size());
    for (size_t i = 0; i < reports.size(); ++i) {
      if (i < 10) context.fail("agent model: %s", reports[i].c_str());
      else if (context.verbose) context.progress("agent model: %s", reports[i].c_str());
    }
    if (reports.size() > 10) context.fail("agent model: %zu more reports", reports.size() - 10);
    const HostLinkStatistics& link = host().stats;
    context.check(link.replay_mismatches == 0, "%llu outbound numbers came again with other contents",
                  (unsigned long long)link.replay_mismatches);
    context.check(link.max_outbound_window <= 63, "card kept at least %d flits unacknowledged",
                  link.max_outbound_window);
    const WindowWatch& window = bench->monitor.window;
    if (bench->monitor.now.transmit)
      context.check(window.largest <= 63, "card numbered flit %u at %.1f ns with %d flits unacknowledged",
                    window.largest_sequence, window.largest_at / 1000.0, window.largest);
    if (bench->monitor.now.valid) {
      context.check(bench->monitor.engine.transfers_in_reset == 0, "%llu flits taken by the engine in reset",
                    (unsigned long long)bench->monitor.engine.transfers_in_reset);
      context.check(bench->usb.stats.reads_during_reset == 0 && bench->usb.stats.writes_during_reset == 0,
                    "USB bytes moved while the USB logic was in reset (%llu read, %llu written)",
                    (unsigned long long)bench->usb.stats.reads_during_reset,
                    (unsigned long long)bench->usb.stats.writes_during_reset);
    }
    const UsbStatistics& usb = bench->usb.stats;
    context.check(usb.contentions == 0, "USB data bus driven by both sides on %llu edges",
                  (unsigned long long)usb.contentions);
    context.check(usb.reads_without_enable == 0, "USB RD# without OE# on %llu edges",
                  (unsigned long long)usb.reads_without_enable);
    context.check(bench->sampler.coincidences() == 0, "outbound data changed on a forwarded clock edge %llu times",
                  (unsigned long long)bench->sampler.coincidences());
    int sdram = bench->device->sdram_failures();
    if (sdram >= 0) context.check(sdram == 0, "the SDRAM device models counted %d protocol violations", sdram);
  }

  // the window inside the card, where the transmit link can be read
  void window_figure(const std::string& label) {
    if (!bench->monitor.now.transmit) return;
    context.figure("window inside the card" + (label.empty() ? "" : ", " + label), bench->monitor.window.largest,
                   "flits");
  }

  void summary_figures(const LatencySummary& summary) {
    context.figure("snoops answered", double(host().done.size()), "");
    context.figure("latency worst", summary.clean_worst, "ns");
    context.figure("latency mean", summary.clean_mean, "ns");
    if (summary.marked) context.figure("marked worst, replay removed", summary.marked_worst, "ns");
  }

  // SDRAM commands at the pins, and the first activate after the ports last reopened
  SdramWatch sdram;
  Time sdram_reopened_at = kNever, sdram_first_activate = kNever;

  // bank passes by kind, from stage M
  std::array<uint64_t, 16> passes = {};

  // the longest wait of a flit at the engine's flit port, in eng_clk cycles, outside engine resets
  uint64_t port_stall_longest = 0;
  Time port_stall_longest_at = 0;

  // the queues behind the flit port in every cycle that it holds a flit
  PortWatch port_watch;
  bool watching_port = false;

  // The engine sweep is applied to the model once every bank has begun its own, because each
  // bank finishes its queued passes first and none passes again until the sweep ends.
  void arm_engine_sweep() {
    sweep_armed_ = true;
    sweep_banks_ = 0;
  }
  bool sweep_applied() const { return sweep_done_; }

  Activity activity() {
    Activity now;
    now.when = bench->kernel.now;
    now.passes = passes;
    now.sdram = sdram.count;
    now.host = host().host().stats();
    now.inbound = host().accepted_by_card();
    now.outbound = host().stats.received_accepted;
    now.answers = host().done.size();
    now.host_flit_time = host().host().flit_time();
    return now;
  }

  // fail unless the threads, the cache, both SDRAMs, host reads and writes and snoops all moved
  void check_running(const Activity& from, const Activity& to, const char* when) {
    uint64_t operations = to.thread_operations() - from.thread_operations();
    uint64_t victims = to.passes[kPassVictim] - from.passes[kPassVictim];
    uint64_t first = to.sdram[0].columns() - from.sdram[0].columns();
    uint64_t second = to.sdram[1].columns() - from.sdram[1].columns();
    uint64_t host_lines = to.host.reads + to.host.writes - from.host.reads - from.host.writes;
    uint64_t answers = to.answers - from.answers;
    context.progress("%s: %llu thread operations, %llu victim passes, %llu and %llu SDRAM bursts, %llu host reads "
                     "and writes, %llu snoops answered",
                     when, (unsigned long long)operations, (unsigned long long)victims, (unsigned long long)first,
                     (unsigned long long)second, (unsigned long long)host_lines, (unsigned long long)answers);
    context.check(operations > 0 && victims > 0 && first > 0 && second > 0 && host_lines > 0 && answers > 0,
                  "%s: not every unit carried traffic", when);
  }

  // Sample the host-request credits that the host model holds at every flit time
  uint64_t credit_samples = 0, credits_in_use = 0, credits_exhausted = 0;
  void watch_credits(bool on) {
    bool was = watching_credits_;
    watching_credits_ = on;
    if (on && !was) schedule_credit_sample();
  }

  void forget_control(uint32_t cleared) { control_ &= ~cleared; }

 private:
  bool sweep_armed_ = false, sweep_done_ = false;
  unsigned sweep_banks_ = 0;
  bool sdram_initialising_ = false;
  uint8_t engine_clock_ = 0;
  uint64_t port_stall_ = 0;
  bool watching_credits_ = false;

  void count_pass(unsigned bank, const uint32_t* words) {
    unsigned kind = pass_record_kind(words);
    ++passes[kind];
    if (!sweep_armed_) return;
    if (kind == kPassSweep) {
      sweep_banks_ |= 1u << bank;
      if (sweep_banks_ == 0xFF) {
        agent.sweep();
        sweep_armed_ = false;
        sweep_done_ = true;
        context.progress("  every bank sweeping at %.1f us, sweep applied to the agent model", bench->now_ns() / 1000);
      }
    } else if (sweep_banks_ & (1u << bank)) {
      context.fail("bank %u took a pass of kind %u during its sweep", bank, kind);
    }
  }

  void schedule_credit_sample() {
    bench->kernel.at(bench->kernel.now + Time(kFlitTime), [this] {
      if (!watching_credits_) return;
      unsigned free = host().host().link().credits(mantelet::LinkEndpoint::credit_req);
      ++credit_samples;
      credits_in_use += mantelet::REQ_CREDITS - std::min(free, mantelet::REQ_CREDITS);
      if (free == 0) ++credits_exhausted;
      schedule_credit_sample();
    });
  }

  unsigned next_script_line_ = 0;
  uint32_t control_ = 0;
  unsigned chosen_kind_ = 0, chosen_run_ = 0;
  Time chosen_from_ = 0;
};

// usb_clk must stay on CLKOUT, which the USB budget assumes to within a fraction of a nanosecond
void check_usb_phase(TestContext& context, Monitor& monitor) {
  if (!monitor.usb_phase_samples) {
    context.fail("usb_clk phase not measured");
    return;
  }
  context.figure("usb_clk minus CLKOUT, least", monitor.usb_phase_min, "ps");
  context.figure("usb_clk minus CLKOUT, most", monitor.usb_phase_max, "ps");
  context.check(monitor.usb_phase_min > -1000 && monitor.usb_phase_max < 1000,
                "usb_clk moved %.0f to %.0f ps from CLKOUT", monitor.usb_phase_min, monitor.usb_phase_max);
}

// every thread over the host model's lines: reads below 0x60, writes below 0xB0, flips above
Card::ThreadPlan thread_plan(uint32_t seed, uint16_t line_mask) {
  Card::ThreadPlan plan;
  std::mt19937 random(seed * 17 + 9);
  for (auto& settings : plan) {
    settings.seed = uint32_t(random());
    settings.read_limit = 0x60;
    settings.write_limit = 0xB0;
    settings.line_base = 0;
    settings.line_mask = line_mask;
  }
  return plan;
}

// host memory traffic and device requests over a window that the threads share
BenchOptions thread_options(TestContext& context, unsigned start_percent) {
  BenchOptions options;
  options.seed = context.seed;
  options.host = snoop_only_host(context.seed * 7 + 3);
  options.host.line_count = 2048;
  options.host.start_percent = start_percent;
  return options;
}

BenchOptions default_options(TestContext& context) {
  BenchOptions options;
  options.seed = context.seed;
  options.host = snoop_only_host(context.seed * 7 + 3);
  return options;
}

// training from reset with lane skew
Register training("training_skew", {"short", "full", "netlist"}, "top link", [](TestContext& context) {
  for (int draw = 0; draw < (context.suite == "netlist" ? 1 : 2); ++draw) {
    BenchOptions options = default_options(context);
    options.seed = context.seed + 100 * draw;
    options.fractional_skew = draw == 1;
    Card card(context, options);
    card.settle_ns = 0;
    std::string skew;
    for (int lane = 0; lane < 16; ++lane) skew += std::to_string(card.bench->skew[lane]) + " ";
    context.progress("draw %d: lane skew in bits %s%s", draw, skew.c_str(),
                     options.fractional_skew ? "with fractions of a bit" : "");
    if (!card.bring_up()) return;
    context.figure("time to link up, draw " + std::to_string(draw), card.bench->now_ns() / 1000, "us");
    uint32_t status = card.read(kLinkStatus, "LINK_STATUS");
    context.progress("LINK_STATUS %08x, STATUS %08x, LINK_RESETS %08x", status, card.read(kStatus, "STATUS"),
                     card.read(kLinkResets, "LINK_RESETS"));
    context.check((status & 3) == 3, "LINK_STATUS %08x: receive trained and link up expected", status);
    card.snoop_for(context.suite == "netlist" ? 5000 : 3000);
    card.drain();
    LatencySummary summary = card.latency("after training");
    context.figure("snoops answered, draw " + std::to_string(draw), double(card.host().done.size()), "");
    context.figure("outbound eye margin", card.bench->sampler.eye_margin(), "ps");
    if (context.suite == "netlist") {
      context.check(card.host().done.size() >= 200, "only %zu snoops answered", card.host().done.size());
      context.figure("latency worst", summary.clean_worst, "ns");
      uint32_t id = card.read(kId, "ID");
      context.check(id == 0x4D4E544C, "ID reads %08x", id);
    }
    card.check_log_and_counters(true);
    card.finish();
  }
});

// the trained filler goes out before RESUME, at power-up and after a retrain
Register training_fillers("training_fillers", {"short", "full"}, "top link", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  card.host().set_traffic(true);
  card.bench->run_for_ns(2000);
  card.bench->driver.enable_clock(false);
  card.bench->run_for_ns(1500);
  card.bench->driver.enable_clock(true);
  card.bench->run_for_ns(2000);
  bool back = card.bench->run_until_true([&] { return card.bench->link_up(); }, 60000, 200);
  context.check(back, "link not back after the clock returned");
  card.drain();
  const HostLinkStatistics& stats = card.host().stats;
  context.progress("card sent %llu trained fillers and %llu RESUME, %llu of them before any trained filler",
                   (unsigned long long)stats.trained_fillers, (unsigned long long)stats.resumes_received,
                   (unsigned long long)stats.resumes_without_fillers);
  context.figure("RESUME without a trained filler", double(stats.resumes_without_fillers), "");
  context.check(stats.resumes_without_fillers == 0,
                "%llu RESUME flits came before any 0x66 filler, so a bridge that waits for the filler never resumes",
                (unsigned long long)stats.resumes_without_fillers);
  card.finish();
});

// snoops at one a flit, all banks and then one bank
Register snoop_stream("snoop_stream", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;

  // split the latency at the engine's ports: pins to the accepted-flit port, answer port to pins
  std::deque<Time> flits_in, answers_out;
  card.bench->monitor.on_flit = [&](Time when) { flits_in.push_back(when); };
  card.bench->monitor.on_answer = [&](Time when) { answers_out.push_back(when); };
  card.host().fresh_times.clear();
  card.host().answer_times.clear();
  double length = context.full() ? 1000000 : 40000;
  context.progress("host model snoops at one a flit over its window for %.0f us", length / 1000);
  card.snoop_for(length);
  context.progress("snoops at one a flit, every one to bank 3, for %.0f us", length / 4000);
  card.snoop_bank(3, length / 4);
  card.drain();
  LatencySummary summary = card.latency("snoop stream");
  card.summary_figures(summary);
  auto& done = card.host().done;
  double seconds = done.size() > 1 ? double(done.back().answer_end - done.front().answer_end) / 1e12 : 0;
  if (seconds > 0) context.figure("answer rate", double(done.size()) / seconds / 1e6, "million/s");
  if (context.full()) {
    context.check(seconds > 0 && double(done.size()) / seconds / 1e6 >= 74.5, "answer rate %.2f million/s",
                  seconds > 0 ? double(done.size()) / seconds / 1e6 : 0.0);

    // latency distribution in 10 ns bins
    std::map<int, uint64_t> bins;
    for (auto& record : done)
      if (!record.marked) ++bins[int(record.raw / 10) * 10];
    for (auto& bin : bins)
      context.progress("  latency %d to %d ns: %llu snoops", bin.first, bin.first + 10, (unsigned long long)bin.second);
  }
  auto& fresh = card.host().fresh_times;
  auto& answered = card.host().answer_times;
  size_t inbound = std::min(flits_in.size(), fresh.size()), outbound = std::min(answers_out.size(), answered.size());
  double in_total = 0, out_total = 0;
  for (size_t i = 0; i < inbound; ++i) in_total += double(flits_in[i] - fresh[i]) / 1000;
  for (size_t i = 0; i < outbound; ++i) out_total += double(answered[i] - answers_out[i]) / 1000;
  if (inbound && outbound) {
    context.figure("pins to engine flit port, mean", in_total / double(inbound), "ns");
    context.figure("engine answer port to pins, mean", out_total / double(outbound), "ns");
    context.figure("inside the engine, mean", summary.clean_mean - in_total / double(inbound) - out_total / double(outbound),
                   "ns");
  }
  card.bench->monitor.on_flit = nullptr;
  card.bench->monitor.on_answer = nullptr;
  card.check_link_counters(0);
  card.check_log_and_counters(true);
  card.finish();
});

// answers never wait behind data or other messages
//
// Snoops run at one a flit twice: alone, and beside host reads and writes and the eight threads,
// so that the composer's completion, chunk and device-request queues are never empty. The second
// run counts for every answer the composer turns that it waited, and a turn lets an answer wait
// one flit at most. The worst latency of each run is printed beside it for the run records, but
// not judged, because the two runs differ in lane phase by more than the check could allow.
Register answers_first("dr1_answers_first", {"short", "full"}, "top link engine cache threads", [](TestContext& context) {
  double length = context.full() ? 200000 : 20000;
  double alone = 0;
  {
    Card card(context, default_options(context));
    if (!card.bring_up()) return;
    context.progress("phase 1: snoops alone for %.0f us", length / 1000);
    card.snoop_for(length);
    card.drain();
    alone = card.latency("snoops alone").clean_worst;
    card.finish();
  }

  Card card(context, thread_options(context, 40));
  if (!card.bring_up()) return;
  if (!card.bench->monitor.now.composer) {
    context.fail("the composer's choices cannot be read on this card, so no turn was counted");
    return;
  }
  card.watch_composer();
  context.progress("phase 2: snoops beside host memory traffic and the threads for %.0f us", length / 1000);
  card.start_threads(thread_plan(context.seed, 2047));
  card.snoop_for(length);
  card.stop_threads();
  card.bench->run_for_ns(20000);
  card.drain(200000);
  LatencySummary summary = card.latency("with the other queues busy");
  card.summary_figures(summary);
  answer_turns(context, card.composer, card.host().done, "beside the other queues");

  // the comparison of the two runs, for the record only
  context.figure("latency worst, snoops alone", alone, "ns");
  context.progress("worst %.2f ns beside the traffic against %.2f ns alone: %.2f ns apart, one flit is %.2f ns "
                   "(printed, not judged)",
                   summary.clean_worst, alone, summary.clean_worst - alone, kFlitTime / 1000);
  const mantelet::HostStats& host = card.host().host().stats();
  context.progress("host: %llu reads, %llu writes, %llu device requests served, %llu lines received",
                   (unsigned long long)host.reads, (unsigned long long)host.writes,
                   (unsigned long long)host.device_requests, (unsigned long long)host.lines_received);
  context.progress("composer: %llu new flits, %llu with a chunk, %llu with messages",
                   (unsigned long long)card.composer.new_flits, (unsigned long long)card.composer.chunk_flits,
                   (unsigned long long)card.composer.message_flits);
  context.check(host.lines_received > 0, "no line left the card");
  context.check(host.device_requests > 0, "no device request left the card");
  context.check(card.composer.chunk_flits > 0 && card.composer.message_flits > 0,
                "the composer sent no chunk or no message, so no turn was tested");
  card.check_log_and_counters(true);
  card.finish();
});

// crc errors each way and both within one round trip
Register crc_errors("crc_errors", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  HostBridge& host = card.host();
  host.set_traffic(true);
  int rounds = context.full() ? 60 : 12;
  for (int round = 0; round < rounds; ++round) {
    int kind = round % 3;
    if (kind == 0 || kind == 2) host.corrupt_inbound(1);
    if (kind == 2) card.bench->run_for_ns(3 * kFlitTime / 1000);
    if (kind == 1 || kind == 2) host.corrupt_outbound(1);
    card.bench->run_for_ns(2000);
    if (round % 3 == 2)
      context.progress("  round %d: %llu inbound and %llu outbound corrupted, %llu REPLAY from the card, %llu from "
                       "the bridge",
                       round + 1, (unsigned long long)host.stats.inbound_corrupted,
                       (unsigned long long)host.stats.outbound_corrupted,
                       (unsigned long long)host.stats.replay_requests_received,
                       (unsigned long long)host.stats.replay_requests_sent);
  }
  card.drain();
  LatencySummary summary = card.latency("with crc errors");
  card.summary_figures(summary);
  context.check(summary.marked > 0, "no snoop was marked by a replay");
  uint32_t replays = card.read(kTxReplays, "TX_REPLAYS");
  context.progress("TX_REPLAYS %u, bridge asked %llu times", replays,
                   (unsigned long long)host.stats.replay_requests_sent);
  context.check(replays >= 1 && replays <= host.stats.replay_requests_sent, "TX_REPLAYS %u for %llu requests",
                replays, (unsigned long long)host.stats.replay_requests_sent);
  card.check_link_counters(host.stats.inbound_corrupted);
  card.check_log_and_counters(true);
  card.finish();
});

// a full window of answers kept across replays
void replay_window_phase(TestContext& context, int delay, bool check_latency) {
  Card card(context, default_options(context));
  HostBridge& host = card.host();
  host.set_wire_delay(delay);
  if (!card.bring_up()) return;
  context.progress("the bridge's share of the round trip is %d flits each way (%.0f ns in all)", delay,
                   2 * delay * kFlitTime / 1000);
  host.set_traffic(true);
  int rounds = context.full() ? 40 : 8;
  for (int round = 0; round < rounds; ++round) {
    card.bench->run_for_ns(3000);
    host.corrupt_outbound(1);
  }
  card.drain(80000);
  uint32_t refused = card.read(kRxRefused, "RX_REFUSED");
  context.progress("replays asked of the card %llu, outbound window at least %d flits, refused flits %u, "
                   "%llu IDLE flits held by a full window",
                   (unsigned long long)host.stats.replay_requests_sent, host.stats.max_outbound_window, refused,
                   (unsigned long long)host.stats.window_held);
  context.figure("outbound window, delay " + std::to_string(delay), host.stats.max_outbound_window, "flits");
  card.window_figure("delay " + std::to_string(delay));
  context.figure("refused flits, delay " + std::to_string(delay), refused, "");
  LatencySummary summary = host.summarize();
  if (check_latency) {
    summary = card.latency("across replays");
    card.summary_figures(summary);
  } else {
    context.progress("latency not checked: the card must hold answers while its window is full (worst %.1f ns)",
                     std::max(summary.clean_worst, summary.marked_raw_worst));
  }
  card.check_log_and_counters(true);
  card.finish();
}

Register replay_window("dr11_replay_window", {"short", "full"}, "top link engine", [](TestContext& context) {
  context.progress("phase 1: the bridge's assumed 700 ns share of the round trip, latency checked");
  replay_window_phase(context, 26, true);
  context.progress("phase 2: a late bridge, so every replay covers a full window of 63 flits");
  replay_window_phase(context, 34, false);
});

// sequence numbers wrap with a full window
Register sequence_wrap("dr12_sequence_wrap", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  card.host().set_wire_delay(34);
  if (!card.bring_up()) return;
  card.snoop_for(context.full() ? 200000 : 30000);
  card.drain(60000);
  HostLinkStatistics& stats = card.host().stats;
  uint64_t wraps = stats.received_accepted / 64;
  context.progress("%llu outbound flits taken (%llu wraps), outbound window at least %d flits, mismatches %llu",
                   (unsigned long long)stats.received_accepted, (unsigned long long)wraps, stats.max_outbound_window,
                   (unsigned long long)stats.replay_mismatches);
  context.figure("outbound window", stats.max_outbound_window, "flits");
  card.window_figure("");
  context.check(wraps >= 10, "only %llu wraps", (unsigned long long)wraps);
  LatencySummary summary = card.host().summarize();
  context.progress("latency not checked: with a 907 ns round trip the window limits the answer rate (worst %.1f ns)",
                   summary.clean_worst);
  card.check_log_and_counters(true);
  card.finish();
});

// the snoop budget refuses flits while replays hold the answers back
Register refusal("refusal", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  HostBridge& host = card.host();
  host.set_wire_delay(26);
  if (!card.bring_up()) return;
  context.progress("outbound flits damaged three at a time, so the card replays while snoops keep arriving");
  host.set_traffic(true);
  int rounds = context.full() ? 40 : 10;
  for (int round = 0; round < rounds; ++round) {
    host.corrupt_outbound(3);
    card.bench->run_for_ns(2000);
  }
  card.drain(80000);
  uint32_t refused = card.read(kRxRefused, "RX_REFUSED");
  context.progress("RX_REFUSED %u, REPLAY from the bridge %llu, from the card %llu", refused,
                   (unsigned long long)host.stats.replay_requests_sent,
                   (unsigned long long)host.stats.replay_requests_received);
  context.figure("refused flits", refused, "");
  context.figure("outbound window", host.stats.max_outbound_window, "flits");
  card.window_figure("");
  context.check(refused > 0, "the card never refused a flit");
  LatencySummary summary = host.summarize();
  context.progress("latency not checked: answers wait for the replays (worst %.1f ns marked, %.1f ns clean)",
                   summary.marked_worst, summary.clean_worst);
  card.check_link_counters(0);
  card.check_log_and_counters(true);
  card.finish();
});

// forwarded clock removed in mid-traffic
Register clock_loss("clock_loss_retrain", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  uint32_t resets_before = card.read(kLinkResets, "LINK_RESETS");
  int repeats = context.full() ? 5 : 2;
  for (int repeat = 0; repeat < repeats; ++repeat) {
    card.host().set_traffic(true);
    card.bench->run_for_ns(4000);
    card.bench->driver.enable_clock(false);
    context.progress("forwarded clock removed at %.1f us", card.bench->now_ns() / 1000);
    card.bench->run_for_ns(1500.7);
    card.bench->driver.enable_clock(true);
    context.progress("forwarded clock back at %.1f us", card.bench->now_ns() / 1000);
    card.bench->run_for_ns(2000);
    bool back = card.bench->run_until_true([&] { return card.bench->link_up(); }, 60000, 200);
    context.check(back, "link not back after the clock returned");
    context.progress("link up again at %.1f us", card.bench->now_ns() / 1000);
    card.bench->run_for_ns(4000);
  }
  card.drain();
  uint32_t resets = card.read(kLinkResets, "LINK_RESETS");
  context.progress("LINK_RESETS %08x (before %08x), card retrains seen %llu", resets, resets_before,
                   (unsigned long long)card.host().stats.retrains);
  context.check((resets & 0x0FFFFFFF) >= (resets_before & 0x0FFFFFFF) + uint32_t(repeats),
                "LINK_RESETS rose by %u, %d clock losses", (resets - resets_before) & 0x0FFFFFFF, repeats);
  context.check((resets >> 28) == 1, "last link reset cause %u, 1 (clock) expected", resets >> 28);
  LatencySummary summary = card.latency("across retrains");
  card.summary_figures(summary);
  card.check_log_and_counters(true);
  card.finish();
});

// one lane stuck high until the link resets on its error rate
Register lane_loss("lane_loss_retrain", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  card.host().set_traffic(true);
  card.bench->run_for_ns(3000);
  card.bench->driver.hold_lane(5, true);
  context.progress("lane 5 stuck high at %.1f us", card.bench->now_ns() / 1000);
  card.bench->run_for_ns(3000);
  card.bench->driver.hold_lane(5, false);
  context.progress("lane 5 released at %.1f us", card.bench->now_ns() / 1000);
  card.bench->run_for_ns(2000);
  bool back = card.bench->run_until_true([&] { return card.bench->link_up(); }, 60000, 200);
  context.check(back, "link not back after the lane returned");
  card.bench->run_for_ns(3000);
  card.drain();
  uint32_t resets = card.read(kLinkResets, "LINK_RESETS");
  context.progress("LINK_RESETS %08x", resets);
  context.check((resets & 0x0FFFFFFF) >= 1, "no link reset counted");
  context.check((resets >> 28) == 2 || (resets >> 28) == 3, "last link reset cause %u, 2 (error rate) or 3 (bridge training) expected",
                resets >> 28);
  LatencySummary summary = card.latency("across a lost lane");
  card.summary_figures(summary);
  card.check_log_and_counters(true);
  card.finish();
});

// register reads, writes and error statuses
Register registers("registers", {"short", "full", "netlist"}, "top", [](TestContext& context) {
  BenchOptions options = default_options(context);
  options.usb_stall = 0.3;
  Card card(context, options);
  bool up = card.bring_up();
  uint32_t value = 0;
  int status = card.bench->read_register(kId, value);
  context.progress("ID status %d value %08x", status, value);
  context.check(status == 0 && value == 0x4D4E544C, "ID read gave status %d value %08x", status, value);
  status = card.bench->read_register(kBuild, value);
  context.check(status == 0 && value == 3, "BUILD read gave status %d value %08x", status, value);
  uint32_t card_status = card.read(kStatus, "STATUS");
  context.progress("STATUS %08x", card_status);
  context.check(!up || (card_status & 1), "STATUS %08x without link up", card_status);

  // every read-write register holds what was written
  if (context.suite != "netlist") {
    int written = 0;
    for (int thread = 0; thread < 8; ++thread) {
      uint32_t seed = 0x9E3779B9u * uint32_t(thread + 1);
      uint32_t mix = uint32_t(0x40 + thread) | uint32_t(0x80 + thread) << 8;
      uint32_t lines = uint32_t(0x100 * thread) | 0x03FFu << 16;
      card.write(kSeed + thread, seed, "SEED");
      card.write(kMix + thread, mix, "MIX");
      card.write(kLines + thread, lines, "LINES");
      context.check(card.read(kSeed + thread, "SEED") == seed, "SEED[%d] does not hold %08x", thread, seed);
      context.check((card.read(kMix + thread, "MIX") & 0xFFFF) == mix, "MIX[%d] does not hold %04x", thread, mix);
      context.check(card.read(kLines + thread, "LINES") == lines, "LINES[%d] does not hold %08x", thread, lines);
      written += 3;
    }
    card.write(kControl, 0x6, "CONTROL");
    uint32_t control = card.read(kControl, "CONTROL");
    context.check((control & 7) == 6, "CONTROL reads %08x after 6 was written", control);
    card.write(kControl, 0x0, "CONTROL");
    control = card.read(kControl, "CONTROL");
    context.check((control & 7) == 0, "CONTROL reads %08x after 0 was written", control);
    context.progress("%d thread registers and CONTROL written and read back", written);

    // read-only and pop registers
    for (int address : {kLinkStatus, kRxFlits, kRxCrcErrors, kRxRefused, kTxReplays, kLinkResets, kSnoops,
                        kSnoopLatencyMax, kLogCount, kLogLost})
      (void)card.read(address, "register");
    for (int code = 1; code <= 8; ++code) (void)card.read(kViolations + code, "VIOLATIONS");
    status = card.bench->read_register(kLogPop, value);
    context.progress("LOG_POP on an empty log: status %d value %08x", status, value);
    card.write(kLogClear, 1, "LOG_CLEAR");
    status = card.bench->write_register(kId, 0x12345678);
    context.progress("write to ID: status %d", status);
    status = card.bench->read_register(kId, value);
    context.check(status == 0 && value == 0x4D4E544C, "ID changed by a write: %08x", value);
  }

  // an address with no register, then an unknown command
  for (int address : {0x0ABC, 0x0005, 0x002B, 0x0044, 0x0069, 0xFFFF}) {
    status = card.bench->read_register(address, value);
    context.check(status == 2, "read of %04x gave status %d, 2 expected", address, status);
  }
  status = card.bench->write_register(0x0ABC, 1);
  context.check(status == 2, "write of 0abc gave status %d, 2 expected", status);
  card.bench->usb.from_card.clear();
  card.bench->usb.send({0x13, 0x00, 0x00});
  card.bench->run_for_ns(3000);
  context.check(!card.bench->usb.from_card.empty() && card.bench->usb.from_card[0] == 3,
                "unknown command answered %s", card.bench->usb.from_card.empty() ? "nothing" : "with another status");
  card.bench->usb.from_card.clear();
  status = card.bench->read_register(kId, value);
  context.check(status == 0 && value == 0x4D4E544C, "ID after an unknown command: status %d value %08x", status, value);

  // counters after a little traffic
  if (up) {
    card.snoop_for(2000);
    card.drain();
    card.check_link_counters(0);
    uint32_t link_status = card.read(kLinkStatus, "LINK_STATUS");
    int expected = card.read(kRxFlits, "RX_FLITS") & 63;
    context.progress("LINK_STATUS %08x", link_status);
    context.check(int((link_status >> 8) & 63) == expected, "LINK_STATUS expected number %u, RX_FLITS gives %d",
                  (link_status >> 8) & 63, expected);
    card.check_log_and_counters(true);
  }

  if (card.bench->monitor.now.valid) check_usb_phase(context, card.bench->monitor);
  else context.progress("usb_clk phase not measured: the netlist has no internal probes");
  context.figure("USB bytes to the card", double(card.bench->usb.stats.bytes_to_card), "");
  context.figure("USB strobes refused by TXE#", double(card.bench->usb.stats.writes_ignored), "");
  card.finish();
});

// trace registers, frozen by the first log entry and read back
Register trace("trace", {"short", "full"}, "top link engine trace", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  card.send(message_flit(13, kScriptBase));
  card.wait_script();
  card.bench->run_for_ns(5000);
  uint32_t status = card.read(kTraceStatus, "TRACE_STATUS");
  context.check(status & 1, "TRACE_STATUS %08x: not frozen after a log entry", status);

  // Look for the flit that caused the entry among the last 64 accepted receive entries
  uint32_t position = (status >> 16) & 0x3FF;
  int found_back = 0;
  for (int back = 1; back <= 64 && !found_back; ++back) {
    card.write(kTraceSelect, (position - back) & 0x3FF, "TRACE_SELECT");
    uint32_t high = card.read(kTraceData, "TRACE_DATA");
    uint32_t entry_status = card.read(kTraceData + 4, "TRACE_DATA");
    if ((entry_status & 0x8000) && ((high >> 12) & 0xF) == 13) found_back = back;
  }
  context.check(found_back > 0, "the frozen receive trace holds no accepted flit with opcode 13 in its last 64 entries");
  context.progress("receive trace frozen at %u, the logged flit %d entries back", position, found_back);

  // Read one transmit entry, which must hold a sent flit
  card.write(kTraceSelect, (1u << 12) | ((((status >> 4) & 0x3FF) - 1) & 0x3FF), "TRACE_SELECT");
  uint32_t sent = 0;
  for (int word = 0; word < 4; ++word) sent |= card.read(kTraceData + word, "TRACE_DATA");
  context.check(sent != 0, "the newest transmit entry is empty");
  card.drain();
  card.check_log_and_counters(false);
  card.finish();
});

// a wandering USB reference, which the PLL must follow in phase
Register reference_wander("usb_reference_wander", {"short", "full"}, "top", [](TestContext& context) {
  BenchOptions options = default_options(context);
  options.usb_ppm = -120;
  options.usb_wander = 60;
  Card card(context, options);
  context.progress("reference %+.0f ppm with %.0f ppm of wander", options.usb_ppm, options.usb_wander);
  card.bench->run_for_ns(150000);
  int failed = 0;
  for (int read = 0; read < 20; ++read) {
    uint32_t value = 0;
    int status = card.bench->read_register(kId, value);
    if (!(status == 0 && value == 0x4D4E544C)) ++failed;
    context.check(status == 0 && value == 0x4D4E544C, "ID read %d: status %d value %08x", read, status, value);
    card.bench->run_for_ns(10000);
  }
  context.figure("ID reads failed of 20", failed, "");
  check_usb_phase(context, card.bench->monitor);
  card.finish();
});

// a lost USB reference holds the card in reset and leaves a sticky cause bit
Register reference_loss("reference_loss", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  card.host().set_traffic(true);
  card.bench->run_for_ns(3000);
  card.bench->usb.running = false;
  context.progress("USB reference stopped at %.1f us", card.bench->now_ns() / 1000);
  bool held = card.bench->run_until_true([&] { return card.bench->monitor.now.card_reset; }, 20000, 20);
  context.check(held, "the card did not enter reset without its reference");
  context.progress("card reset at %.1f us", card.bench->now_ns() / 1000);
  card.bench->run_for_ns(10000);
  card.bench->usb.running = true;
  context.progress("USB reference back at %.1f us", card.bench->now_ns() / 1000);

  // a card reset starts a new session on both sides
  card.host().card_reset();
  card.bench->sampler.reset_alignment(card.bench->kernel.now);
  card.agent.card_reset();
  bool released = card.bench->run_until_true([&] { return !card.bench->monitor.now.card_reset; }, 400000, 200);
  context.check(released, "the card stayed in reset after the reference returned");
  context.progress("card reset released at %.1f us", card.bench->now_ns() / 1000);
  card.status_seen = 0;
  if (!card.bring_up()) return;

  // the cause is sticky until the first read after the loss, which clears it
  uint32_t status = card.status_seen;
  context.progress("STATUS bits %08x seen after the loss", status);
  context.check(status & 0x100, "STATUS %08x: reference lost not set", status);
  card.bench->run_for_ns(2000);
  uint32_t again = card.read(kStatus, "STATUS");
  context.progress("STATUS %08x on the next read", again);
  context.check(!(again & 0x100), "STATUS %08x: reference lost not cleared by the read", again);

  card.snoop_for(3000);
  card.drain();
  LatencySummary summary = card.latency("after the reference returned");
  card.summary_figures(summary);
  card.check_log_and_counters(true);
  card.finish();
});

// violations that the pins can make on untracked lines, each checked by the model
Register protocol_classes("protocol_classes", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  card.host().set_traffic(true);

  // reserved opcodes 8 to 15, in either slot and two in one flit
  uint16_t line = kScriptBase + 0x100;
  for (unsigned opcode = 8; opcode < 16; ++opcode) card.send(message_flit(opcode, line++));
  mantelet::Flit pair = message_flit(9, line++);
  mantelet::Message second;
  second.opcode = 14;
  second.line = line++;
  pair.set_slot(1, second);
  card.send(pair);
  mantelet::Flit late;
  late.type = mantelet::FLIT_MSG;
  second.opcode = 12;
  second.line = line++;
  late.set_slot(1, second);
  card.send(late);

  // SNP_CUR while disabled
  card.send(message_flit(mantelet::OP_SNP_CUR, line++));
  card.send(message_flit(mantelet::OP_SNP_DATA, line++));
  card.send(message_flit(mantelet::OP_SNP_INV, line++));
  card.wait_script();
  card.bench->run_for_ns(3000);
  context.progress("reserved opcodes and SNP_CUR sent with CONTROL bit 2 clear");

  // stray responses: no request is open, with every state code
  for (unsigned state = 0; state < 4; ++state) card.send(message_flit(mantelet::OP_GO, line++, 0x20 + state, state));
  card.send(message_flit(mantelet::OP_GO_FLIP, line++, 0x41));
  mantelet::Flit grants = message_flit(mantelet::OP_GO, uint16_t(line + 8), 0x07, mantelet::ST_E);
  mantelet::Message grant;
  grant.opcode = mantelet::OP_GO_FLIP;
  grant.line = uint16_t(line + 16);
  grant.tag = 0x09;
  grants.set_slot(1, grant);
  card.send(grants);
  line = uint16_t(line + 24);

  // a grant and a snoop of one line in one flit and in the next
  mantelet::Flit both = message_flit(mantelet::OP_GO, line, 0x11, mantelet::ST_S);
  mantelet::Message snoop;
  snoop.opcode = mantelet::OP_SNP_DATA;
  snoop.line = line++;
  both.set_slot(1, snoop);
  card.send(both);
  card.send(message_flit(mantelet::OP_GO, line, 0x12, mantelet::ST_E));
  card.send(message_flit(mantelet::OP_SNP_INV, line++));

  // data chunks that no MEM_WR announced, and a chunk out of sequence
  mantelet::Line data = mantelet::pattern_line(3, mantelet::WRITER_HOST, line);
  for (unsigned chunk = 0; chunk < 6; ++chunk) {
    mantelet::Flit flit;
    flit.type = mantelet::FLIT_DATA;
    flit.body = mantelet::chunk_body(data, line, chunk);
    card.send(flit);
  }
  ++line;
  mantelet::Flit orphan;
  orphan.type = mantelet::FLIT_DATA;
  orphan.body = mantelet::chunk_body(data, line, 3);
  card.send(orphan);
  card.wait_script();
  card.bench->run_for_ns(3000);
  context.progress("stray responses and stray data sent");

  // SNP_CUR enabled
  card.write(kControl, 4, "CONTROL");
  for (int i = 0; i < 4; ++i) card.send(message_flit(mantelet::OP_SNP_CUR, uint16_t(kScriptBase + 0x400 + i)));
  card.wait_script();
  card.bench->run_for_ns(3000);
  card.write(kControl, 0, "CONTROL");
  card.send(message_flit(mantelet::OP_SNP_CUR, kScriptBase + 0x404));
  card.wait_script();
  context.progress("SNP_CUR sent with CONTROL bit 2 set, then clear again");

  card.drain();
  uint32_t classes[9] = {};
  for (int code = 1; code <= 8; ++code) classes[code] = card.read(kViolations + code, "VIOLATIONS");
  context.progress("VIOLATIONS: class 6 %u, class 8 %u, LOG_COUNT %u", classes[6], classes[8],
                   card.read(kLogCount, "LOG_COUNT"));
  context.figure("class 6 entries", classes[6], "");
  context.figure("class 8 entries", classes[8], "");
  context.check(classes[8] >= 13, "only %u class 8 violations counted", classes[8]);
  context.check(classes[6] >= 5, "only %u class 6 violations counted", classes[6]);
  LatencySummary summary = card.latency("with violations");
  card.summary_figures(summary);
  card.check_log_and_counters(false);
  card.finish();
});

// more entries than the log holds, then pops and a clear
Register log_overflow("log_overflow_clear", {"short", "full"}, "top link engine", [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;
  int sent = 300;
  for (int i = 0; i < sent; ++i) card.send(message_flit(8 + unsigned(i % 8), uint16_t(kScriptBase + i)));
  bool done = card.wait_script(80000);
  context.check(done, "scripted flits not all sent");
  card.bench->run_for_ns(5000);
  uint32_t count = card.read(kLogCount, "LOG_COUNT");
  uint32_t lost = card.read(kLogLost, "LOG_LOST");
  uint32_t counted = card.read(kViolations + 8, "VIOLATIONS[8]");
  context.progress("%d reserved opcodes: LOG_COUNT %u, LOG_LOST %u, VIOLATIONS[8] %u", sent, count, lost, counted);
  context.figure("log entries kept", count, "");
  context.figure("log entries lost", lost, "");
  context.check(count == 256, "LOG_COUNT %u with the log full, 256 expected", count);
  context.check(lost == uint32_t(sent) - 256, "LOG_LOST %u, %d expected", lost, sent - 256);
  context.check(counted == uint32_t(sent), "VIOLATIONS[8] %u, %d expected", counted, sent);
  card.agent.check_register(kLogCount, count);
  card.agent.check_register(kLogLost, lost);

  // pop a few, then clear, then log again into the empty log
  uint32_t popped = card.pop_log(10, true);
  count = card.read(kLogCount, "LOG_COUNT");
  context.check(count == 256 - popped, "LOG_COUNT %u after %u pops", count, popped);
  card.write(kLogClear, 1, "LOG_CLEAR");
  count = card.read(kLogCount, "LOG_COUNT");
  context.check(count == 0, "LOG_COUNT %u after LOG_CLEAR", count);
  context.progress("after LOG_CLEAR: LOG_COUNT %u", count);
  for (int i = 0; i < 5; ++i) card.send(message_flit(15, uint16_t(kScriptBase + 0x200 + i)));
  card.wait_script();
  card.bench->run_for_ns(5000);
  count = card.read(kLogCount, "LOG_COUNT");
  context.check(count == 5, "LOG_COUNT %u after 5 more, 5 expected", count);
  card.drain();
  card.check_log_and_counters(false);
  card.finish();
});

// one reset alone in mid-traffic, then an access in its first cycle
//
// With busy set, the eight threads, host reads and writes over the threads' lines, the device cache
// and both SDRAMs carry traffic beside the snoops up to the reset and again after it.
void reset_case(TestContext& context, int bit, const char* name, bool busy = false, DrainChecks drain = {}) {
  Card card(context, busy ? thread_options(context, 40) : default_options(context));
  if (!card.bring_up()) return;

  // follow the answers through the composer across a link reset
  bool retrain = busy && bit == 1;
  if (retrain) {
    card.watch_composer();
    card.composer.keep_times = true;
  }
  HostBridge& host = card.host();
  Card::ThreadPlan plan = thread_plan(context.seed, 2047);
  double busy_ns = context.full() ? 100000 : 40000;

  // run every unit before the reset
  if (busy) {
    card.start_threads(plan);
    host.set_traffic(true);
    Activity started = card.activity();
    card.bench->run_for_ns(busy_ns);
    card.check_running(started, card.activity(), "before the reset");
  }
  host.set_traffic(true);
  card.bench->run_for_ns(3000);
  uint32_t resets_before = card.read(kLinkResets, "LINK_RESETS");
  uint32_t snoops_before = card.read(kSnoops, "SNOOPS");
  host.set_traffic(true);
  std::array<SdramCounts, 2> sdram_before = card.sdram.count;
  uint64_t sweep_passes_before = card.passes[kPassSweep];
  Time requested = card.bench->kernel.now;
  if (busy && bit == 2) card.arm_engine_sweep();

  // queue the next request behind the reset so it waits at the port
  context.progress("%s reset requested at %.1f us", name, card.bench->now_ns() / 1000);
  UsbBridge& usb = card.bench->usb;
  usb.from_card.clear();
  usb.send({0x57, 0x00, uint8_t(kReset), 0, 0, 0, uint8_t(1u << bit)});
  bool answered = card.bench->run_until_true([&] { return !usb.from_card.empty(); }, 20000, 50);
  if (bit == 0 || bit == 4) {
    context.progress("  reset write %s", answered ? "answered" : "not answered, the interface was reset");
  } else {
    context.check(answered && usb.from_card[0] == 0, "RESET write status %s",
                  answered ? std::to_string(usb.from_card[0]).c_str() : "missing");
  }
  usb.from_card.clear();

  // a request sent before the reset takes hold is in flight and may be abandoned, so the
  // access waits for the reset and is then offered at the port throughout it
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
    // note whether the card reset found a line between its two columns on either device
    std::array<bool, 2> cut = card.sdram.pair_open;
    context.progress("  column pair open when the card reset took hold: device 0 %s, device 1 %s", cut[0] ? "yes" : "no",
                     cut[1] ? "yes" : "no");

    // a card reset starts a new session on both sides
    card.bench->run_until_true([&] { return card.bench->monitor.now.card_reset_eng; }, 20000, 20);
    host.card_reset();
    host.set_traffic(true);
    card.bench->sampler.reset_alignment(card.bench->kernel.now);
    card.agent.card_reset();
    card.forget_control(~0u);
    context.progress("  card reset seen at %.1f us, bridge session restarted", card.bench->now_ns() / 1000);
  }

  // the queued read must be answered once the interface is out of reset, after the
  // reference monitor's release time when the whole card was reset
  bool read_back = card.bench->run_until_true([&] { return usb.from_card.size() >= 5; }, bit == 0 ? 400000 : 60000, 50);
  usb.receive_stall = stall;
  context.check(read_back, "ID read queued behind the reset not answered");
  if (read_back) {
    uint32_t id = uint32_t(usb.from_card[1]) << 24 | uint32_t(usb.from_card[2]) << 16 | uint32_t(usb.from_card[3]) << 8 |
                  usb.from_card[4];
    context.check(usb.from_card[0] == 0 && id == 0x4D4E544C, "ID after the reset: status %u value %08x",
                  usb.from_card[0], id);
  }
  usb.from_card.clear();

  // SDRAM reset: the devices initialise again without the power-up wait, and refresh goes on
  if (bit == 3) {
    int refreshes = card.bench->device->sdram_refreshes();
    double start = card.bench->now_ns();
    uint32_t status = 0;
    bool ready = card.bench->run_until_true(
        [&] {
          card.bench->run_for_ns(1000);
          return card.bench->read_register(kStatus, status) == 0 && (status & 8) == 0;
        },
        200000, 10);
    context.check(ready, "STATUS %08x: SDRAM still initialising %.0f us after its reset", status,
                  (card.bench->now_ns() - start) / 1000);
    context.progress("  SDRAM ready %.1f us after the reset, %d refreshes during it", (card.bench->now_ns() - start) / 1000,
                     card.bench->device->sdram_refreshes() - refreshes);
    context.figure("SDRAM reset to ready", (card.bench->now_ns() - start) / 1000, "us");

    // each device is initialised once more, and the first activate after the reopen is timed
    if (busy) {
      for (unsigned device = 0; device < 2; ++device) {
        SdramCounts during = card.sdram.count[device].since(sdram_before[device]);
        context.progress("  device %u during the reset: %llu mode register loads, %llu refreshes, %llu precharges",
                         device, (unsigned long long)during.commands[kSdramModeLoad],
                         (unsigned long long)during.commands[kSdramRefresh],
                         (unsigned long long)during.commands[kSdramPrecharge]);
        context.check(during.commands[kSdramModeLoad] == 1, "device %u loaded its mode register %llu times", device,
                      (unsigned long long)during.commands[kSdramModeLoad]);
        context.check(during.commands[kSdramRefresh] >= 2, "device %u refreshed %llu times", device,
                      (unsigned long long)during.commands[kSdramRefresh]);
      }
      bool reopened = card.sdram_reopened_at != kNever && card.sdram_reopened_at > requested;
      context.check(reopened, "the SDRAM ports were never seen to reopen");
      bool accessed = reopened && card.bench->run_until_true(
                                      [&] { return card.sdram_first_activate != kNever; }, 20000, 20);
      context.check(accessed, "no SDRAM activate after the ports reopened");
      if (accessed) {
        double cycles = double(card.sdram_first_activate - card.sdram_reopened_at) / kSdramCycle;
        context.progress("  first activate %.1f sdram_clk cycles after the ports reopened", cycles);
        context.figure("first activate after the SDRAM ports reopen", cycles, "cycles");
      }
    }
  }

  // engine reset: watch the status bits until the sweep ends
  if (bit == 2) {
    bool quiescing = card.bench->run_until_true([&] { return card.bench->monitor.now.engine_reset; }, 40000, 50);
    context.check(quiescing, "engine reset never asserted");
    bool ended = card.bench->run_until_true([&] { return !card.bench->monitor.now.engine_reset; }, 400000, 500);
    context.check(ended, "engine reset never ended");
    context.progress("  engine reset ended at %.1f us", card.bench->now_ns() / 1000);

    // one sweep, one pass a line in every bank, and the registers kept
    if (busy) {
      uint64_t swept = card.passes[kPassSweep] - sweep_passes_before;
      context.progress("  %llu sweep passes", (unsigned long long)swept);
      context.check(card.sweep_applied(), "no bank sweep seen in the pass records");
      context.check(swept == 8ull * kLinesPerBank, "%llu sweep passes, one sweep of %u lines a bank expected",
                    (unsigned long long)swept, kLinesPerBank);
      for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
        uint32_t seed = card.read(kSeed + int(thread), "SEED");
        context.check(seed == plan[thread].seed, "SEED[%u] reads %08x after the engine reset, %08x written", thread,
                      seed, plan[thread].seed);
      }
    }
  }
  card.bench->run_until_true([&] { return card.bench->link_up(); }, bit == 0 ? 400000 : 60000, 200);
  card.bench->run_for_ns(4000);

  // The card and engine resets stop the threads, the others leave them running. Every unit must
  // then carry traffic again.
  if (busy) {
    bool kept = bit == 1 || bit == 3 || bit == 4;

    // wait for the sweep and the SDRAM initialisation that follow a card reset
    if (!kept) {
      uint32_t status = 0;
      bool ready = card.bench->run_until_true(
          [&] {
            card.bench->run_for_ns(2000);
            return card.bench->read_register(kStatus, status) == 0 && (status & 0xE) == 0;
          },
          300000, 10);
      context.check(ready, "STATUS %08x: engine or SDRAM not ready after the %s reset", status, name);
    }

    // the card reset holds the SDRAM controllers, so refresh goes on and each device is initialised once more
    if (bit == 0) {
      for (unsigned device = 0; device < 2; ++device) {
        SdramCounts during = card.sdram.count[device].since(sdram_before[device]);
        uint64_t gap = card.sdram.longest_refresh_gap[device];
        context.progress("  device %u across the card reset: %llu mode register loads, %llu refreshes in %.1f us, "
                         "longest refresh gap %llu cycles",
                         device, (unsigned long long)during.commands[kSdramModeLoad],
                         (unsigned long long)during.commands[kSdramRefresh], double(during.cycles) * kSdramCycle / 1e6,
                         (unsigned long long)gap);
        context.check(during.commands[kSdramModeLoad] == 1, "device %u loaded its mode register %llu times", device,
                      (unsigned long long)during.commands[kSdramModeLoad]);
        context.check(gap <= 1875, "device %u went %llu cycles without a refresh", device, (unsigned long long)gap);
      }
    }
    uint32_t control = card.read(kControl, "CONTROL");
    context.progress("  CONTROL %08x after the reset", control);
    if (kept) {
      context.check(control & 1, "CONTROL %08x: the threads stopped across the %s reset", control, name);
    } else {
      context.check(!(control & 1), "CONTROL %08x: bit 0 still set after the %s reset", control, name);
      card.forget_control(1);
      card.start_threads(plan);
    }
    host.set_traffic(true);
    Activity resumed = card.activity();
    card.bench->run_for_ns(busy_ns);
    card.check_running(resumed, card.activity(), "after the reset");
    card.stop_threads();
    card.bench->run_for_ns(20000);
  }
  card.drain(bit == 2 || bit == 0 || busy ? 300000 : 60000);

  // first access after the release
  Monitor& monitor = card.bench->monitor;
  if (bit == 2) {
    context.progress("  engine port: ready in the first cycle after release %s, first flit %lld cycles after",
                     monitor.engine.ready_at_release ? "yes" : "no", (long long)monitor.engine.first_transfer_cycle);
    context.check(monitor.engine.ready_at_release, "engine flit port not ready in the first cycle after reset");
    if (!busy) card.agent.sweep();
  }
  if (bit == 4 || bit == 0) {
    context.progress("  USB port: first access %lld cycles after release", (long long)monitor.usb.first_transfer_cycle);
    // OE# is a registered pin, so the first edge after release drives it and the bridge sees it one cycle on
    context.check(monitor.usb.first_transfer_cycle >= 0 && monitor.usb.first_transfer_cycle <= 1,
                  "USB port first access %lld cycles after release, 1 expected", (long long)monitor.usb.first_transfer_cycle);
  }

  uint32_t resets = card.read(kLinkResets, "LINK_RESETS");
  uint32_t snoops = card.read(kSnoops, "SNOOPS");
  context.progress("  LINK_RESETS %08x (before %08x), SNOOPS %u (before %u)", resets, resets_before, snoops, snoops_before);
  if (bit == 1) {
    context.check((resets & 0x0FFFFFFF) == (resets_before & 0x0FFFFFFF) + 1, "LINK_RESETS rose by %u",
                  (resets - resets_before) & 0x0FFFFFFF);
    context.check((resets >> 28) == 4, "last link reset cause %u, 4 (register) expected", resets >> 28);
  } else if (bit != 0) {
    context.check((resets & 0x0FFFFFFF) == (resets_before & 0x0FFFFFFF), "link reset counted for a %s reset", name);
  }
  LatencySummary summary = card.latency(name);
  card.summary_figures(summary);
  if (retrain) {
    answer_turns(context, card.composer, host.done, "across the link reset", drain.rate ? 1 : -1);
    check_drains(context, card.composer, requested, "link reset", drain);
  }
  card.check_log_and_counters(true);
  card.finish();
}

Register reset_card("reset_card", {"short", "full"}, "top link engine", [](TestContext& c) { reset_case(c, 0, "card"); });
Register reset_link("reset_link", {"short", "full"}, "top link engine", [](TestContext& c) { reset_case(c, 1, "link"); });
Register reset_engine("reset_engine", {"short", "full"}, "top link engine", [](TestContext& c) { reset_case(c, 2, "engine"); });
Register reset_sdram("reset_sdram", {"short", "full"}, "top link engine sdram", [](TestContext& c) { reset_case(c, 3, "SDRAM"); });
Register reset_usb("reset_usb", {"short", "full"}, "top link engine", [](TestContext& c) { reset_case(c, 4, "USB"); });

// each reset again with every unit running
const char* kEveryUnit = "top link engine sdram cache threads";
Register reset_card_busy("reset_card_busy", {"short", "full"}, kEveryUnit, [](TestContext& c) { reset_case(c, 0, "card", true); });
Register reset_link_busy("reset_link_busy", {"short", "full"}, kEveryUnit,
                         [](TestContext& c) { reset_case(c, 1, "link", true, DrainChecks{false, true}); });

// the link reset again, with the answer backlog drained at two answers a flit
Register retrain_drain("retrain_drain", {"short", "full"}, kEveryUnit,
                       [](TestContext& c) { reset_case(c, 1, "link", true, DrainChecks{true, true}); });
Register reset_engine_busy("reset_engine_busy", {"short", "full"}, kEveryUnit,
                           [](TestContext& c) { reset_case(c, 2, "engine", true); });
Register reset_sdram_busy("reset_sdram_busy", {"short", "full"}, kEveryUnit,
                          [](TestContext& c) { reset_case(c, 3, "SDRAM", true); });
Register reset_usb_busy("reset_usb_busy", {"short", "full"}, kEveryUnit, [](TestContext& c) { reset_case(c, 4, "USB", true); });

// injected violations of every class, scored against the log
Register injection("injection", {"short", "full"}, "top link engine cache threads", [](TestContext& context) {
  Card card(context, thread_options(context, 40));
  if (!card.bring_up()) return;
  card.start_threads(thread_plan(context.seed, 2047));
  for (unsigned code = 1; code <= 8; ++code) card.host().host().inject(code, context.full() ? 100 : 4);
  card.snoop_for(context.full() ? 2000000 : 100000);
  card.stop_threads();
  card.bench->run_for_ns(20000);
  card.drain(200000);
  card.check_log_and_counters(false);
  card.finish();
});

// Line traffic at the SDRAM ports while snoops run at one a flit
//
// The threads work over eight times the lines that the cache holds, so most operations fill a line
// and many write a dirty victim back. The host model searches its window for a snoop for every
// message flit, over the threads' lower 2,048 lines as in the other thread tests, and over 4,096 and
// 16,384 lines of its own above them. In the first three phases it also writes lines, and each
// MEM_WR takes six data flits that carry no snoop. In the last three it stops writing after the
// warm-up, so that every inbound flit carries a snoop beside its reads and grants, and the snoops
// answered must reach the specification's 75.0 million a second. The rate counts every burst at
// the SDRAM pins over the measured span.
constexpr uint16_t kRateLineMask = 0x1FFF;
constexpr double kRateTarget = 600;           // MB/s
constexpr double kSnoopRateTarget = 74.95;    // million/s, the specification's 75.0 to its last digit
constexpr unsigned kRateForwardLimit = 8;

void line_rate_phase(TestContext& context, uint16_t host_base, unsigned host_lines, bool every_flit) {
  BenchOptions options = thread_options(context, 40);
  options.host.line_base = host_base;
  options.host.line_count = host_lines;
  options.host.snoop_every_flit = true;
  options.host.forward_limit = kRateForwardLimit;
  Card card(context, options);
  if (!card.bring_up()) return;
  std::string label = std::to_string(host_lines) + " host lines from " + std::to_string(host_base) +
                      (every_flit ? ", a snoop every flit" : "");
  mantelet::HostModel& host = card.host().host();

  // Plant a shortfall when asked: one new inbound flit in every TB_SNOOP_GAP goes out without a snoop
  const char* gap_text = std::getenv("TB_SNOOP_GAP");
  unsigned gap = gap_text ? unsigned(std::strtoul(gap_text, nullptr, 0)) : 0;
  if (gap) {
    context.progress("planted: one inbound flit in %u without a snoop", gap);
    auto compose = host.link().compose;
    auto count = std::make_shared<uint64_t>(0);
    host.link().compose = [compose, count, gap](mantelet::Flit& flit) {
      if (++*count % gap == 0) return false;
      return compose(flit);
    };
  }

  // Time each flit from the pins to the engine's flit port, and each answer from its port to the
  // pins. Both pairs are matched in order from the first flit, while nothing is in flight.
  std::deque<Time> flits_in, answers_out;
  card.bench->monitor.on_flit = [&](Time when) { flits_in.push_back(when); };
  card.bench->monitor.on_answer = [&](Time when) { answers_out.push_back(when); };
  card.host().fresh_times.clear();
  card.host().answer_times.clear();

  // warm the cache
  card.start_threads(thread_plan(context.seed, kRateLineMask));
  card.host().set_traffic(true);
  double warm_ns = 50000, span_ns = 1000000, step_ns = 100000;
  card.bench->run_for_ns(warm_ns);
  context.progress("cache warmed for %.0f us, measuring for %.0f us", warm_ns / 1000, span_ns / 1000);

  // stop host writes and let the last ones leave
  if (every_flit) {
    host.set_writes(false);
    double stopped = card.bench->now_ns();
    bool quiet = card.bench->run_until_true([&] { return !host.writing(); }, 200000, 500);
    context.progress("host writes stopped, the last left after %.1f us", (card.bench->now_ns() - stopped) / 1000);
    context.check(quiet, "%s: host writes still open 200 us after they were stopped", label.c_str());
  }

  // measure in steps
  Activity from = card.activity();
  card.watch_credits(true);
  card.watching_port = true;
  for (double done = 0; done < span_ns; done += step_ns) {
    Activity before = card.activity();
    card.bench->run_for_ns(step_ns);
    Activity after = card.activity();
    double rate = double(after.bursts() - before.bursts()) * SdramWatch::kBytesPerColumn /
                  (double(after.when - before.when) / 1e12) / 1e6;
    context.progress("  %.0f us: %.1f MB/s at the SDRAM pins, %llu snoops answered", card.bench->now_ns() / 1000, rate,
                     (unsigned long long)(after.answers - before.answers));
  }
  Activity to = card.activity();
  card.watch_credits(false);
  card.watching_port = false;
  card.port_watch.report(context);
  card.bench->monitor.on_flit = nullptr;
  card.bench->monitor.on_answer = nullptr;
  double seconds = double(to.when - from.when) / 1e12;
  auto per_second = [&](uint64_t count) { return double(count) / seconds / 1e6; };

  // report the traffic mix
  uint64_t reads = to.passes[kPassRead] - from.passes[kPassRead];
  uint64_t writes = to.passes[kPassWrite] - from.passes[kPassWrite];
  uint64_t flips = to.passes[kPassFlip] - from.passes[kPassFlip];
  uint64_t timeouts = to.passes[kPassTimeout] - from.passes[kPassTimeout];
  uint64_t victims = to.passes[kPassVictim] - from.passes[kPassVictim];
  context.progress("threads: %llu reads, %llu writes, %llu flips, %llu time-outs, %llu victim passes "
                   "(%.2f million operations a second)",
                   (unsigned long long)reads, (unsigned long long)writes, (unsigned long long)flips,
                   (unsigned long long)timeouts, (unsigned long long)victims, per_second(reads + writes + flips));
  const mantelet::HostStats& host_from = from.host;
  const mantelet::HostStats& host_to = to.host;
  context.progress("host: %llu snoops, %llu reads, %llu writes, %llu flips, %llu device requests served, "
                   "%llu lines received",
                   (unsigned long long)(host_to.snoops - host_from.snoops),
                   (unsigned long long)(host_to.reads - host_from.reads),
                   (unsigned long long)(host_to.writes - host_from.writes),
                   (unsigned long long)(host_to.flips - host_from.flips),
                   (unsigned long long)(host_to.device_requests - host_from.device_requests),
                   (unsigned long long)(host_to.lines_received - host_from.lines_received));
  context.figure("thread operations, " + label, per_second(reads + writes + flips), "million/s");
  context.figure("host reads and writes, " + label,
                 per_second(host_to.reads + host_to.writes - host_from.reads - host_from.writes), "million/s");

  // report the link rates each way
  context.figure("inbound flits accepted, " + label, per_second(to.inbound - from.inbound), "million/s");
  context.figure("outbound flits accepted, " + label, per_second(to.outbound - from.outbound), "million/s");
  double snoop_rate = per_second(to.answers - from.answers);
  context.figure("snoops answered, " + label, snoop_rate, "million/s");

  // report the inbound flit times that carried no snoop
  uint64_t flit_times = to.host_flit_time - from.host_flit_time;
  uint64_t snooped = host_to.snoop_flits - host_from.snoop_flits;
  uint64_t data_flits = host_to.data_flits - host_from.data_flits;
  uint64_t bare = host_to.message_flits - host_from.message_flits - snooped;
  context.progress("inbound: %llu flit times, %llu with a snoop, %llu data flits, %llu message flits without a "
                   "snoop, %llu others (idle, replayed or control)",
                   (unsigned long long)flit_times, (unsigned long long)snooped, (unsigned long long)data_flits,
                   (unsigned long long)bare, (unsigned long long)(flit_times - snooped - data_flits - bare));
  context.figure("inbound flit times without a snoop, " + label, double(flit_times - snooped), "");
  context.check(bare == 0, "%s: %llu inbound message flits without a snoop", label.c_str(), (unsigned long long)bare);
  if (every_flit) {
    context.check(data_flits == 0, "%s: %llu inbound data flits after host writes stopped", label.c_str(),
                  (unsigned long long)data_flits);
    context.check(snoop_rate >= kSnoopRateTarget, "%s: %.3f million snoops answered a second, 75.0 million needed",
                  label.c_str(), snoop_rate);
  }

  // report each SDRAM's data cycles and the line rate at the pins
  double total = 0;
  for (unsigned device = 0; device < 2; ++device) {
    SdramCounts used = to.sdram[device].since(from.sdram[device]);
    double bytes = double(used.columns()) * SdramWatch::kBytesPerColumn;
    double efficiency = used.cycles ? 100.0 * double(used.columns() * SdramWatch::kBeatsPerColumn) / double(used.cycles) : 0;
    total += bytes;
    context.progress("device %u: %llu line reads, %llu line writes, %llu refreshes over %llu cycles, %.1f MB/s, "
                     "data on %.1f%% of the cycles",
                     device, (unsigned long long)(used.commands[kSdramRead] / 2),
                     (unsigned long long)(used.commands[kSdramWrite] / 2),
                     (unsigned long long)used.commands[kSdramRefresh], (unsigned long long)used.cycles,
                     bytes / seconds / 1e6, efficiency);
    context.figure("device " + std::to_string(device) + " efficiency, " + label, efficiency, "%");
  }
  double rate = total / seconds / 1e6;
  context.figure("lines at the SDRAM ports, " + label, total / kLineBytes / seconds / 1e6, "million/s");
  context.figure("line traffic at the SDRAM ports, " + label, rate, "MB/s");

  // report the host-request credits
  if (card.credit_samples) {
    double share = 100.0 * double(card.credits_in_use) / double(card.credit_samples * mantelet::REQ_CREDITS);
    double exhausted = 100.0 * double(card.credits_exhausted) / double(card.credit_samples);
    context.progress("host-request credits: %.1f%% in use on average, all %u in use in %.1f%% of flit times",
                     share, mantelet::REQ_CREDITS, exhausted);
    context.figure("host-request credits in use, " + label, share, "%");
    context.figure("flit times with every host-request credit in use, " + label, exhausted, "%");
  }
  context.check(rate >= kRateTarget, "%s: %.1f MB/s of line traffic at the SDRAM ports, %.0f MB/s needed",
                label.c_str(), rate, kRateTarget);

  // report the worst of each part of the snoop path
  auto& fresh = card.host().fresh_times;
  auto& answered = card.host().answer_times;
  double in_worst = 0, out_worst = 0, in_total = 0, out_total = 0;
  bool in_step = true;
  size_t inbound = std::min(flits_in.size(), fresh.size()), outbound = std::min(answers_out.size(), answered.size());
  for (size_t i = 0; i < inbound; ++i) {
    double part = (double(flits_in[i]) - double(fresh[i])) / 1000;
    in_step = in_step && part > 0;
    in_total += part;
    in_worst = std::max(in_worst, part);
  }
  for (size_t i = 0; i < outbound; ++i) {
    double part = (double(answered[i]) - double(answers_out[i])) / 1000;
    in_step = in_step && part > 0;
    out_total += part;
    out_worst = std::max(out_worst, part);
  }
  if (card.port_stall_longest)
    context.progress("longest wait of a flit at the engine's flit port: %llu eng_clk cycles, ending at %.1f us",
                     (unsigned long long)card.port_stall_longest, card.port_stall_longest_at / 1e6);
  if (inbound && outbound && in_step)
    context.progress("pins to the engine flit port: mean %.1f ns, worst %.1f ns; answer port to pins: mean %.1f ns, "
                     "worst %.1f ns",
                     in_total / double(inbound), in_worst, out_total / double(outbound), out_worst);
  else
    context.progress("latency not split at the engine's ports: a refused or repeated flit put the port and pin "
                     "sequences out of step");

  // report the link events, which mark snoops
  const HostLinkStatistics& link = card.host().stats;
  context.progress("RX_REFUSED %u, TX_REPLAYS %u, LINK_RESETS %08x; REPLAY from the bridge %llu, from the card %llu, "
                   "%llu IDLE flits held by a full window, outbound window at least %d flits",
                   card.read(kRxRefused, "RX_REFUSED"), card.read(kTxReplays, "TX_REPLAYS"),
                   card.read(kLinkResets, "LINK_RESETS"), (unsigned long long)link.replay_requests_sent,
                   (unsigned long long)link.replay_requests_received, (unsigned long long)link.window_held,
                   link.max_outbound_window);

  card.stop_threads();
  card.bench->run_for_ns(20000);
  card.drain(400000);
  LatencySummary summary = card.latency(label.c_str());
  context.figure("latency worst, " + label, summary.clean_worst, "ns");
  if (summary.marked) context.figure("marked worst, replay removed, " + label, summary.marked_worst, "ns");
  card.check_log_and_counters(true);
  card.finish();
}

Register line_rate("line_rate", {"full"}, kEveryUnit, [](TestContext& context) {
  context.progress("phase 1: host over the threads' lower 2,048 lines, with host writes");
  line_rate_phase(context, 0, 2048, false);
  context.progress("phase 2: host over 4,096 lines of its own, with host writes");
  line_rate_phase(context, 0x4000, 4096, false);
  context.progress("phase 3: host over 16,384 lines of its own, with host writes");
  line_rate_phase(context, 0x4000, 16384, false);
  context.progress("phase 4: host over the threads' lower 2,048 lines, a snoop every flit");
  line_rate_phase(context, 0, 2048, true);
  context.progress("phase 5: host over 4,096 lines of its own, a snoop every flit");
  line_rate_phase(context, 0x4000, 4096, true);
  context.progress("phase 6: host over 16,384 lines of its own, a snoop every flit");
  line_rate_phase(context, 0x4000, 16384, true);
});

// Five MEM_WR messages to one bank ahead of their chunks
//
// The host may spend its eight host-request credits on writes to one bank and send every chunk
// after the messages, as long as the chunks keep the order of their messages. Every write must
// complete, which needs the flit port to keep taking the chunks of the write at the head of the
// bank's host queue.
constexpr unsigned kHeldWrites = 5;

Register host_writes_one_bank("host_writes_one_bank", {"short", "full"}, "top link engine sdram cache",
                              [](TestContext& context) {
  Card card(context, default_options(context));
  if (!card.bring_up()) return;

  // wait for the SDRAM initialisation, so that every write can complete
  uint32_t status = 0;
  bool ready = card.bench->run_until_true(
      [&] {
        card.bench->run_for_ns(2000);
        return card.bench->read_register(kStatus, status) == 0 && (status & 0xE) == 0;
      },
      300000, 10);
  context.check(ready, "STATUS %08x: SDRAM not ready", status);
  context.progress("SDRAM ready at %.1f us (STATUS %08x)", card.bench->now_ns() / 1000, status);

  // count the completions of the scripted writes
  unsigned completions = 0;
  auto forward = card.host().on_message;
  card.host().on_message = [&, forward](const mantelet::Message& message) {
    if (message.opcode == mantelet::OP_CMP && message.line >= kScriptBase) ++completions;
    if (forward) forward(message);
  };

  // send the messages first, one a flit, then their chunks in the same order
  std::vector<uint16_t> lines;
  for (unsigned i = 0; i < kHeldWrites; ++i) lines.push_back(uint16_t(kScriptBase + 8 * i));
  for (unsigned i = 0; i < kHeldWrites; ++i)
    card.send(message_flit(mantelet::OP_MEM_WR, lines[i], 0x40 + i, mantelet::ST_I));
  for (uint16_t line : lines) {
    mantelet::Line data = mantelet::pattern_line(1, 8, line);
    for (unsigned chunk = 0; chunk < 6; ++chunk) {
      mantelet::Flit flit;
      flit.type = mantelet::FLIT_DATA;
      flit.body = mantelet::chunk_body(data, line, chunk);
      card.send(flit);
    }
  }
  context.progress("%u MEM_WR messages to bank 0 scripted ahead of their %u chunks", kHeldWrites, kHeldWrites * 6);

  // watch the flit port until every write has completed
  card.watching_port = true;
  bool done = card.bench->run_until_true([&] { return completions == kHeldWrites; }, 40000, 100);
  card.watching_port = false;
  context.progress("%u of %u writes completed by %.1f us; %s; RX_REFUSED %u", completions, kHeldWrites,
                   card.bench->now_ns() / 1000,
                   card.host().script_done() ? "every scripted flit sent" : "scripted flits still waiting",
                   card.read(kRxRefused, "RX_REFUSED"));
  card.port_watch.report(context);
  context.check(done, "%u of %u MEM_WR to one bank completed within 40 us of their messages", completions,
                kHeldWrites);
  if (!done) {
    card.host().on_message = forward;
    return;
  }
  card.drain(60000);
  card.check_log_and_counters(true);
  card.host().on_message = forward;
  card.finish();
});

// directed cases from tests/cases
Register scenarios("scenarios", {"short", "full"}, "top link engine", [](TestContext& context) {
  auto cases = load_scenarios(context);
  int run = 0, passed = 0;
  for (auto& scenario : cases) {
    if (!scenario.runnable) {
      context.progress("case %s: not run, %s", scenario.name.c_str(), scenario.reason.c_str());
      context.note(scenario.name + ": not run, " + scenario.reason);
      continue;
    }
    ++run;
    size_t before = context.failures.size();
    Card card(context, default_options(context));
    if (!card.bring_up()) continue;
    run_scenario(context, *card.bench, card.agent, scenario);
    card.check_log_and_counters(false);
    card.finish();
    bool ok = context.failures.size() == before;
    passed += ok;
    context.progress("case %s: %s", scenario.name.c_str(), ok ? "pass" : "FAIL");
  }
  context.figure("cases run", run, "");
  context.figure("cases passed", passed, "");
  context.check(!cases.empty(), "no directed case found in tests/cases");
  if (!cases.empty() && run == 0)
    context.not_run = "none of the " + std::to_string(cases.size()) + " cases can run on the built units";
});

}  // namespace
}  // namespace tb
