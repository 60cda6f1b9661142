// Card resets with stopped clocks
#include <algorithm>
#include <array>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <vector>

#include "oracle.h"
#include "runner.h"

namespace tb {

namespace {

constexpr int kControl = 0x0002, kReset = 0x0003, kStatus = 0x0004, kSeed = 0x0008, kMix = 0x0010;
constexpr int kLines = 0x0018, kLinkStatus = 0x0020, kLinkResets = 0x0025, kViolations = 0x0030;
constexpr int kLogCount = 0x0040, kLogLost = 0x0041, kLogPop = 0x0042;

// the device-request credits that the card holds after a card reset, and a request's time-out
constexpr unsigned kDeviceCredits = 16;
constexpr double kTimeoutNs = 4096 * kFlitTime / 1000;

// device requests served before the card reset, so that the credit counts stand far from zero
constexpr uint64_t kRequestsBefore = 250;

bool device_request(unsigned opcode) {
  return opcode == mantelet::OP_RD_SHARED || opcode == mantelet::OP_RD_OWN || opcode == mantelet::OP_FLIP_REQ ||
         opcode == mantelet::OP_BIAS_HOST || opcode == mantelet::OP_RD_CUR;
}

using ThreadPlan = std::array<mantelet::ThreadSettings, mantelet::THREADS>;

// reads below 0x60, writes below 0xB0, flips above
ThreadPlan thread_plan(uint32_t seed, uint16_t line_mask) {
  ThreadPlan plan;
  std::mt19937 random(seed * 29 + 5);
  for (auto& settings : plan) {
    settings.seed = uint32_t(random());
    settings.read_limit = 0x60;
    settings.write_limit = 0xB0;
    settings.line_base = 0;
    settings.line_mask = line_mask;
  }
  return plan;
}

BenchOptions host_options(uint32_t seed, unsigned start_percent, unsigned snoop_percent) {
  BenchOptions options;
  options.seed = seed;
  options.host = snoop_only_host(seed * 7 + 3);
  options.host.line_count = 2048;
  options.host.start_percent = start_percent;
  options.host.snoop_percent = snoop_percent;
  return options;
}

// the card with the agent model beside it
class ResetCard {
 public:
  TestContext& context;
  std::unique_ptr<Bench> bench;
  AgentCheck agent;

  // extra watchers of the requests at the pins, the requests leaving the engine and the log's write port
  std::function<void(const mantelet::Message&)> on_message;
  std::function<void(unsigned, unsigned)> on_request_sent;
  std::function<void(const std::array<uint32_t, 3>&)> on_log;
  bool clkout_stopped = false;

  ResetCard(TestContext& owner, const BenchOptions& options) : context(owner) {
    bench = owner.bench(options);
    HostBridge& host = bench->host;
    Probes probes;
    bench->device->probe(probes);
    agent.arrivals_watched = probes.valid;
    agent.bank_passes = probes.passes;
    agent.request_times(probes.passes);
    host.on_accepted = [this](const mantelet::RxFlit& rx) { agent.accepted(rx); };
    host.on_message = [this](const mantelet::Message& message) {
      agent.message(message);
      if (on_message) on_message(message);
    };
    host.on_chunk = [this](mantelet::u128 body) { agent.chunk(body); };
    bench->monitor.on_log = [this](const std::array<uint32_t, 3>& words) {
      agent.arrival(words);
      if (on_log) on_log(words);
    };
    bench->monitor.on_new_flit = [this](Time when, unsigned sequence, unsigned) {
      bench->host.card_new_flit(when, sequence);
    };
    bench->monitor.on_flit_chosen = [this](Time when, unsigned kind, bool window_full) {
      if (kind == 0 && window_full) bench->host.card_window_full(when);
    };
    if (probes.passes) {
      bench->monitor.on_deadline = [this](bool stopped, uint32_t time) { agent.deadline_change(stopped, time); };
      bench->monitor.on_accepted = [this](const uint32_t* words) { agent.port_flit(words); };
      bench->monitor.on_pass = [this](unsigned bank, const uint32_t* words) { agent.bank_pass(bank, words); };
      bench->monitor.on_request_sent = [this](unsigned tag, unsigned time) {
        agent.request_sent(tag, time);
        if (on_request_sent) on_request_sent(tag, time);
      };
    }
  }

  HostBridge& host() { return bench->host; }
  Probes& probes() { return bench->monitor.now; }
  double now_us() const { return bench->now_ns() / 1000; }

  uint32_t read(int address, const char* name) { return bench->read_or_fail(address, name); }
  void write(int address, uint32_t value, const char* name) {
    int status = bench->write_register(address, value);
    context.check(status == 0, "write of %s (%04x) gave status %d", name, address, status);
  }

  // wait until STATUS shows the engine neither quiescing nor sweeping
  bool engine_ready(double timeout_ns) {
    uint32_t status = 0;
    bool ready = bench->run_until_true(
        [&] {
          bench->run_for_ns(2000);
          return bench->read_register(kStatus, status) == 0 && (status & 6) == 0;
        },
        timeout_ns, 10);
    if (!ready) context.fail("engine still quiescing or sweeping (STATUS %08x) at %.1f us", status, now_us());
    else context.progress("engine ready at %.1f us (STATUS %08x)", now_us(), status);
    return ready;
  }

  bool bring_up(double timeout_ns = 400000) {
    host().set_traffic(false);
    if (!bench->wait_link_up(timeout_ns)) {
      context.fail("link not up at %.1f us", now_us());
      return false;
    }
    context.progress("link up at %.1f us", now_us());
    return engine_ready(timeout_ns);
  }

  void start_threads(const ThreadPlan& plan) {
    for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
      const mantelet::ThreadSettings& settings = plan[thread];
      write(kSeed + int(thread), settings.seed, "SEED");
      write(kMix + int(thread), (settings.write_limit << 8) | settings.read_limit, "MIX");
      write(kLines + int(thread), (uint32_t(settings.line_mask) << 16) | settings.line_base, "LINES");
    }
    agent.set_threads(plan);
    agent.start_threads();
    write(kControl, 1, "CONTROL");
    context.progress("threads started at %.1f us on %u lines", now_us(), unsigned(plan[0].line_mask) + 1);
  }
  void stop_threads() {
    write(kControl, 0, "CONTROL");
    agent.stop_threads();
    context.progress("threads stopped at %.1f us", now_us());
  }

  bool drain(double timeout_ns) {
    host().set_traffic(false);
    bool drained = bench->run_until_true([this] { return host().drained(); }, timeout_ns, 200);
    if (!drained)
      context.fail("%zu snoops never answered, %zu inbound flits unacknowledged, host %s", host().outstanding(),
                   host().unacknowledged(), host().host().idle() ? "idle" : "not idle");
    bench->run_for_ns(2000);
    return drained;
  }

  // Send RESET bit 0 and start a new session on both sides once the engine is in reset. The write
  // may go unanswered, because the reset takes the USB interface too.
  bool card_reset() {
    UsbBridge& usb = bench->usb;
    usb.from_card.clear();
    usb.send({0x57, 0x00, uint8_t(kReset), 0, 0, 0, 1});
    bool held = bench->run_until_true([&] { return probes().card_reset_eng; }, 20000, 20);
    context.check(held, "card reset never seen");
    if (!held) return false;
    context.progress("card reset at %.1f us", now_us());
    new_session();
    usb.from_card.clear();
    return true;
  }
  void new_session() {
    host().card_reset();
    bench->sampler.reset_alignment(bench->kernel.now);
    agent.reset_model();
  }

  // pop the log into the model, and every counter must read zero on clean traffic
  void check_log_clean() {
    uint32_t count = read(kLogCount, "LOG_COUNT");
    for (uint32_t taken = 0; taken < std::min<uint32_t>(count, 300); ++taken) {
      uint32_t words[3];
      for (int word = 0; word < 3; ++word) words[word] = read(kLogPop, "LOG_POP");
      agent.popped(words[0], words[1], words[2]);
      if (taken < 4)
        context.progress("  log entry class %u thread %u line %04x index %u", words[0] >> 28, (words[0] >> 24) & 15,
                         words[1] >> 16, words[2]);
    }
    context.check(count == 0, "LOG_COUNT %u on clean traffic", count);
    for (int code = 1; code <= 8; ++code) {
      uint32_t value = read(kViolations + code, "VIOLATIONS");
      agent.check_register(unsigned(kViolations + code), value);
      context.check(value == 0, "VIOLATIONS[%d] = %u on clean traffic", code, value);
    }
    agent.check_register(kLogCount, read(kLogCount, "LOG_COUNT"));
    agent.check_register(kLogLost, read(kLogLost, "LOG_LOST"));
  }

  void finish() {
    context.absorb(*bench);
    auto reports = agent.finish();
    context.progress("agent model: %llu inbound flits, %llu outbound slots, %zu reports",
                     (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                     reports.size());
    for (size_t i = 0; i < reports.size() && i < 10; ++i) context.fail("agent model: %s", reports[i].c_str());
    if (reports.size() > 10) context.fail("agent model: %zu more reports", reports.size() - 10);
    const HostLinkStatistics& link = host().stats;
    context.check(link.replay_mismatches == 0, "%llu outbound numbers came again with other contents",
                  (unsigned long long)link.replay_mismatches);
    context.check(bench->monitor.engine.transfers_in_reset == 0, "%llu flits taken by the engine in reset",
                  (unsigned long long)bench->monitor.engine.transfers_in_reset);
    // The bridge's own count of bytes moved in reset is left out once CLKOUT has stopped, because
    // its edges go on without the pin. That test checks the strobes at the CLKOUT pin instead.
    const UsbStatistics& usb = bench->usb.stats;
    if (!clkout_stopped)
      context.check(usb.reads_during_reset == 0 && usb.writes_during_reset == 0,
                    "USB bytes moved while the USB logic was in reset (%llu read, %llu written)",
                    (unsigned long long)usb.reads_during_reset, (unsigned long long)usb.writes_during_reset);
    context.check(usb.contentions == 0, "USB data bus driven by both sides on %llu edges",
                  (unsigned long long)usb.contentions);
    context.check(bench->sampler.coincidences() == 0, "outbound data changed on a forwarded clock edge %llu times",
                  (unsigned long long)bench->sampler.coincidences());
    int sdram = bench->device->sdram_failures();
    if (sdram >= 0) context.check(sdram == 0, "the SDRAM device models counted %d protocol violations", sdram);
  }
};

// LINK_STATUS and LINK_RESETS read zero from a card reset until the first training
void check_link_registers_zero(TestContext& context, ResetCard& card, const char* when) {
  uint32_t status = card.read(kLinkStatus, "LINK_STATUS");
  uint32_t resets = card.read(kLinkResets, "LINK_RESETS");
  context.progress("%s: LINK_STATUS %08x, LINK_RESETS %08x", when, status, resets);
  context.check(status == 0, "%s: LINK_STATUS %08x, 0 expected before the first training", when, status);
  context.check(resets == 0, "%s: LINK_RESETS %08x, 0 expected before the first training", when, resets);
}

// A lost USB reference stops every PLL clock, and the card reset follows. Once CLKOUT runs again,
// nothing of the old link may leave the card, and the USB strobes stay high while the card is in
// reset. The bench keeps the outbound alignment of the old link across the stop, so that any flit
// that continues it is read whole, and it keeps register reads queued in the USB bridge.
Register reference_loss_silence("reference_loss_silence", {"short", "full"}, "top link engine", [](TestContext& context) {
  ResetCard card(context, host_options(context.seed, 0, 100));
  if (!card.bring_up()) return;
  Bench& bench = *card.bench;
  UsbBridge& usb = bench.usb;

  // Watch every CLKOUT rise while the card is in reset, with the strobes as they stood before it
  Time returned = kNever, released = kNever;
  uint8_t strobes = 7, strobes_before = 7, clkout = 0;
  Time strobes_at = 0;
  uint64_t rises_in_reset = 0, read_low = 0, write_low = 0, enable_low = 0;
  Time first_low = kNever, last_low = kNever, usb_clock_back = kNever;
  uint8_t usb_clock = 0;
  uint64_t clock_edges = 0, lane_changes = 0;
  uint8_t tx_clock = 0;
  uint16_t lanes_sampled = 0;
  bool lanes_known = false;
  bench.on_pins = [&](const Pins& pins, Time when) {
    if (when != strobes_at) {
      strobes_before = strobes;
      strobes_at = when;
    }
    strobes = uint8_t(pins.usb_rd_n | pins.usb_wr_n << 1 | pins.usb_oe_n << 2);
    bool in_reset = card.probes().valid && card.probes().card_reset;
    if (pins.usb_clkout && !clkout && in_reset) {
      ++rises_in_reset;
      read_low += !(strobes_before & 1);
      write_low += !(strobes_before & 2);
      enable_low += !(strobes_before & 4);
      if (strobes_before != 7) {
        if (first_low == kNever) first_low = when;
        last_low = when;
      }
    }
    clkout = pins.usb_clkout;
    if (card.probes().usb_clk && !usb_clock && returned != kNever && usb_clock_back == kNever) usb_clock_back = when;
    usb_clock = card.probes().usb_clk;

    // count the outbound clock edges and lane changes from the return to the release
    if (pins.tx_fclk != tx_clock && returned != kNever && released == kNever) {
      ++clock_edges;
      if (lanes_known && pins.tx_lane != lanes_sampled) ++lane_changes;
      lanes_sampled = pins.tx_lane;
      lanes_known = true;
    }
    tx_clock = pins.tx_fclk;
  };

  // Take every outbound flit from the return of CLKOUT up to the card's first training flit
  bool watching = false;
  uint64_t old_sequenced = 0, old_other = 0, unreadable = 0, training_seen = 0;
  Time first_old = kNever;
  bench.sampler.deliver = [&](const ReceivedFlit& received) {
    if (!watching) {
      card.host().receive(received);
      return;
    }
    mantelet::u128 bits = to_bits(received.flit);
    if (mantelet::training_byte(bits) >= 0) {
      ++training_seen;
      watching = false;
      context.progress("first training flit from the card at %.1f us", received.first_bit / 1e6);
      card.host().receive(received);
      return;
    }
    if (!mantelet::Flit::crc_good(bits)) {
      ++unreadable;
      return;
    }
    mantelet::Flit flit = mantelet::Flit::unpack(bits);
    bool sequenced = flit.type == mantelet::FLIT_MSG || flit.type == mantelet::FLIT_DATA;
    if (sequenced) ++old_sequenced;
    else ++old_other;
    if (first_old == kNever) first_old = received.first_bit;
    if (old_sequenced + old_other <= 8)
      context.progress("  %s flit %u of the old link, acknowledge %u, at %.3f us", sequenced ? "sequenced" : "unsequenced",
                       flit.seq, flit.ack, received.first_bit / 1e6);
  };

  // snoops at one a flit and register reads queued in the bridge
  card.host().set_traffic(true);
  bench.run_for_ns(3000);
  for (int request = 0; request < 64; ++request) usb.send({0x52, 0x00, 0x00});
  bool reading = bench.run_until_true([&] { return !bench.pins.usb_rd_n; }, 5000, 2);
  context.check(reading, "the card never read a queued request");
  usb.running = false;
  card.clkout_stopped = true;
  Time stopped = bench.kernel.now;
  context.progress("CLKOUT stopped at %.3f us while the card reads a request, %llu snoops answered", card.now_us(),
                   (unsigned long long)card.host().done.size());

  // stop CLKOUT for 2 to 3 us
  bool held = bench.run_until_true([&] { return card.probes().card_reset; }, 2000, 10);
  context.check(held, "the card did not enter reset without its reference");
  context.progress("card reset at %.3f us, strobes RD# %u WR# %u OE# %u", card.now_us(), bench.pins.usb_rd_n,
                   bench.pins.usb_wr_n, bench.pins.usb_oe_n);
  double stop_ns = 2000 + double((context.seed * 379) % 1000);
  bench.run_until(stopped + Time(stop_ns * 1000));
  usb.running = true;
  returned = bench.kernel.now;
  watching = true;
  card.host().card_reset();
  card.agent.card_reset();
  context.progress("CLKOUT back at %.3f us after %.0f ns", card.now_us(), stop_ns);
  context.figure("CLKOUT stop", stop_ns, "ns");

  // The bridge is flushed once the PLLs have locked, so that no request is left half read
  bench.run_for_ns(10000);
  usb.to_card.clear();
  bool out_of_reset = bench.run_until_true([&] { return !card.probes().card_reset; }, 400000, 200);
  context.check(out_of_reset, "the card stayed in reset after CLKOUT returned");
  released = bench.kernel.now;
  context.progress("card reset released at %.1f us", card.now_us());
  usb.from_card.clear();
  bool trained = bench.run_until_true([&] { return !watching; }, 60000, 200);
  context.check(trained, "no training flit from the card after its release");
  watching = false;

  // what left the card between the return of CLKOUT and its training
  context.progress("from CLKOUT back to the release: %llu outbound clock edges, %llu lane changes",
                   (unsigned long long)clock_edges, (unsigned long long)lane_changes);
  context.progress("up to the first training flit: %llu sequenced and %llu other flits of the old link, "
                   "%llu flits without a good CRC",
                   (unsigned long long)old_sequenced, (unsigned long long)old_other, (unsigned long long)unreadable);
  context.figure("outbound clock edges in reset", double(clock_edges), "");
  context.figure("old-link flits after the return", double(old_sequenced + old_other), "");
  if (first_old != kNever)
    context.progress("  first of them %.3f us after CLKOUT returned", double(first_old - returned) / 1e6);
  context.check(old_sequenced == 0, "%llu sequenced flits of the old link left the card after CLKOUT returned",
                (unsigned long long)old_sequenced);
  context.check(old_other == 0, "%llu control or idle flits of the old link left the card after CLKOUT returned",
                (unsigned long long)old_other);

  // the USB strobes at every CLKOUT rise in reset
  context.progress("CLKOUT rises in reset: %llu, with RD# low %llu, WR# low %llu, OE# low %llu",
                   (unsigned long long)rises_in_reset, (unsigned long long)read_low, (unsigned long long)write_low,
                   (unsigned long long)enable_low);
  if (usb_clock_back != kNever)
    context.progress("  usb_clk runs again %.3f us after CLKOUT returned", double(usb_clock_back - returned) / 1e6);
  if (first_low != kNever)
    context.progress("  strobes low at CLKOUT rises from %.3f to %.3f us after CLKOUT returned",
                     double(first_low - returned) / 1e6, double(last_low - returned) / 1e6);
  context.check(rises_in_reset > 0, "no CLKOUT rise seen while the card was in reset");
  context.check(read_low + write_low + enable_low == 0,
                "USB strobes low at CLKOUT rises in reset (RD# %llu, WR# %llu, OE# %llu)", (unsigned long long)read_low,
                (unsigned long long)write_low, (unsigned long long)enable_low);

  // the new session carries snoops
  if (!card.bring_up()) return;
  card.host().set_traffic(true);
  bench.run_for_ns(3000);
  card.drain(60000);
  context.progress("%zu snoops answered after the release", card.host().done.size());
  context.check(!card.host().done.empty(), "no snoop answered after the release");
  card.check_log_clean();
  card.finish();
});

// Device-request credits across a card reset taken without the forwarded clock
//
// The card serves a few hundred device requests, then loses the forwarded clock and is reset
// while it is gone. It must come up with 16 device-request credits and its link registers at zero.
// The bridge then holds back every device-request credit for longer than the time-out. A request
// that waits for a credit does not count the wait, so nothing may time out, the card may send no
// more than its 16 requests during the hold, and it may send no request of an abandoned operation.
// The same registers are read first with the forwarded clock idle from configuration.
Register card_reset_without_clock("card_reset_without_clock", {"short", "full"}, "top link engine sdram cache threads",
                                  [](TestContext& context) {
  ResetCard card(context, host_options(context.seed, 40, 0));
  Bench& bench = *card.bench;
  HostBridge& host = card.host();
  Probes probes;
  bench.device->probe(probes);
  if (!probes.passes) {
    context.fail("the requests leaving the engine cannot be read on this card");
    return;
  }

  // Follow each request from the engine to the pins, and each time-out that the log takes
  std::map<unsigned, std::deque<Time>> departures;
  struct Abandoned {
    unsigned thread;
    uint16_t line;
    Time when;
  };
  std::vector<Abandoned> abandoned;
  uint64_t requests = 0, abandoned_sent = 0, unmatched = 0;
  card.on_request_sent = [&](unsigned tag, unsigned) { departures[tag].push_back(bench.kernel.now); };
  card.on_log = [&](const std::array<uint32_t, 3>& words) {
    if ((words[0] >> 28) == mantelet::V_TIMEOUT)
      abandoned.push_back({(words[0] >> 24) & 15, uint16_t(words[1] >> 16), bench.kernel.now});
  };
  card.on_message = [&](const mantelet::Message& message) {
    if (!device_request(message.opcode)) return;
    ++requests;
    if (message.opcode == mantelet::OP_BIAS_HOST) return;
    auto& queue = departures[message.tag];
    if (queue.empty()) {
      ++unmatched;
      return;
    }
    Time left = queue.front();
    queue.pop_front();
    for (const Abandoned& entry : abandoned)
      if (entry.thread == (message.tag >> 5u) && entry.line == message.line && entry.when > left) {
        ++abandoned_sent;
        context.progress("  %s tag %02x line %04x at the pins, its operation abandoned at %.1f us",
                         mantelet::outbound_name(message.opcode), message.tag, message.line, entry.when / 1e6);
      }
  };

  // the forwarded clock idle from configuration
  bench.driver.enable_clock(false);
  bench.run_until_true([&] { return card.probes().valid && card.probes().card_reset; }, 10000, 100);
  bool configured = bench.run_until_true([&] { return !card.probes().card_reset; }, 400000, 500);
  context.check(configured, "the card stayed in reset after configuration");
  if (!configured || !card.engine_ready(400000)) return;
  check_link_registers_zero(context, card, "forwarded clock idle from configuration");
  bench.driver.enable_clock(true);
  context.progress("forwarded clock starts at %.1f us", card.now_us());
  if (!card.bring_up()) return;

  // serve a few hundred device requests, then let everything go quiet
  card.start_threads(thread_plan(context.seed, 2047));
  host.set_traffic(true);
  Time busy_start = bench.kernel.now;
  bool served = bench.run_until_true([&] { return host.host().stats().device_requests >= kRequestsBefore; }, 60000, 2000);
  double busy_ns = double(bench.kernel.now - busy_start) / 1000;
  context.check(served, "only %llu device requests served in %.0f us",
                (unsigned long long)host.host().stats().device_requests, busy_ns / 1000);
  card.stop_threads();
  card.drain(100000);
  bench.run_for_ns(5000);
  context.progress("%llu device requests served and their credits returned after %.1f us of traffic",
                   (unsigned long long)host.host().stats().device_requests, busy_ns / 1000);
  context.figure("device requests before the reset", double(host.host().stats().device_requests), "");

  // stop the forwarded clock and reset the card 3 us later
  bench.driver.enable_clock(false);
  context.progress("forwarded clock stopped at %.1f us", card.now_us());
  bench.run_for_ns(3000);
  if (!card.card_reset()) return;
  uint64_t fillers_before = host.stats.trained_fillers, training_before = host.stats.received_training;
  departures.clear();
  abandoned.clear();
  requests = 0;
  bool released = bench.run_until_true([&] { return !card.probes().card_reset; }, 400000, 500);
  context.check(released, "the card stayed in reset");
  if (!released || !card.engine_ready(400000)) return;
  check_link_registers_zero(context, card, "forwarded clock still stopped after the card reset");

  // a receiver without its clock cannot be trained, so the card sends 0x5A fillers alone
  uint64_t trained_fillers = host.stats.trained_fillers - fillers_before;
  context.progress("%llu training flits from the card since its reset, %llu of them with 0x66 fillers",
                   (unsigned long long)(host.stats.received_training - training_before),
                   (unsigned long long)trained_fillers);
  context.check(trained_fillers == 0, "%llu training flits with 0x66 fillers while the forwarded clock was stopped",
                (unsigned long long)trained_fillers);

  // the clock returns and the link trains
  bench.driver.enable_clock(true);
  context.progress("forwarded clock back at %.1f us", card.now_us());
  if (!card.bring_up()) return;
  context.progress("LINK_RESETS %08x after the training", card.read(kLinkResets, "LINK_RESETS"));

  // hold every device-request credit for 70 us while the threads run on 256 lines
  host.set_traffic(false);
  host.hold_credits(true);
  card.start_threads(thread_plan(context.seed + 1, 255));
  Time hold_start = bench.kernel.now;
  double hold_ns = 70000;
  for (double done = 0; done < hold_ns; done += 10000) {
    bench.run_for_ns(10000);
    context.progress("  %.0f us into the hold: %llu device requests at the pins, %u credits held",
                     (bench.kernel.now - hold_start) / 1e6, (unsigned long long)requests, host.credits_held());
  }
  uint64_t during_hold = requests;
  uint32_t timeouts = card.read(kViolations + mantelet::V_TIMEOUT, "VIOLATIONS[7]");
  context.progress("end of the hold at %.1f us (%.1f us past the %.1f us time-out): %llu device requests, "
                   "VIOLATIONS[7] %u, %u credits held",
                   card.now_us(), hold_ns / 1000 - kTimeoutNs / 1000, kTimeoutNs / 1000, (unsigned long long)during_hold,
                   timeouts, host.credits_held());
  context.figure("device requests during the hold", double(during_hold), "");
  context.check(during_hold <= kDeviceCredits, "%llu device requests during the hold, the card holds %u credits",
                (unsigned long long)during_hold, kDeviceCredits);
  context.check(during_hold == kDeviceCredits && host.credits_held() == kDeviceCredits,
                "%llu device requests and %u credits held, so the card never waited for a credit",
                (unsigned long long)during_hold, host.credits_held());
  context.check(timeouts == 0, "VIOLATIONS[7] %u at the end of the hold", timeouts);

  // return every credit and let the waiting requests go
  host.hold_credits(false);
  context.progress("credits returned at %.1f us", card.now_us());
  bench.run_for_ns(20000);
  context.progress("%llu device requests since the hold began", (unsigned long long)requests);
  context.check(requests > during_hold, "no device request after the credits returned");
  card.stop_threads();
  card.drain(100000);
  bench.run_for_ns(kTimeoutNs + 5000);
  context.progress("%llu requests of abandoned operations, %llu requests not seen leaving the engine",
                   (unsigned long long)abandoned_sent, (unsigned long long)unmatched);
  context.check(abandoned_sent == 0, "%llu device requests of abandoned operations left the card",
                (unsigned long long)abandoned_sent);
  context.check(unmatched == 0, "%llu device requests at the pins never left the engine", (unsigned long long)unmatched);
  card.check_log_clean();
  card.finish();
});

}  // namespace

}  // namespace tb
