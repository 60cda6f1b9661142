// Register access, reset and retraining at the pins
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "oracle.h"
#include "runner.h"

namespace tb {

namespace {

constexpr int kReset = 0x0003, kStatus = 0x0004, kSeed = 0x0008, kSnoops = 0x0026, kSnoopLatencyMax = 0x0027;

// lines outside the host model's window, for snoops that the bench makes itself
constexpr uint16_t kScriptBase = 0x8000;

// usb_clk cycles that a USB reset holds the interface after its answer
constexpr int kUsbResetHold = 15;

// marker flits that a receiver must see before it is trained, one in each of four blocks
constexpr int kTrainingBlocks = 4;

// one card on the bench, with the agent model fed from the engine's ports
class Session {
 public:
  TestContext& context;
  std::unique_ptr<Bench> bench;
  AgentCheck agent;

  Session(TestContext& owner, BenchOptions options) : context(owner) {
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
      bench->monitor.on_pass = [this](unsigned bank, const uint32_t* words) { agent.bank_pass(bank, words); };
    }
  }

  HostBridge& host() { return bench->host; }

  // wait for the link, then for STATUS to show the engine ready
  bool bring_up(double timeout_ns = 400000) {
    host().set_traffic(false);
    if (!bench->wait_link_up(timeout_ns)) {
      context.fail("link not up by %.1f us", bench->now_ns() / 1000);
      return false;
    }
    uint32_t status = 0;
    bool ready = bench->run_until_true(
        [&] {
          bench->run_for_ns(2000);
          return bench->read_register(kStatus, status) == 0 && (status & 7) == 1;
        },
        timeout_ns, 10);
    if (!ready) {
      context.fail("engine not ready (STATUS %08x) at %.1f us", status, bench->now_ns() / 1000);
      return false;
    }
    context.progress("link up and engine ready at %.1f us (STATUS %08x)", bench->now_ns() / 1000, status);
    return true;
  }

  uint32_t read(int address, const char* name) { return bench->read_or_fail(address, name); }

  void finish() {
    context.absorb(*bench);
    auto reports = agent.finish();
    context.progress("agent model: %llu inbound flits, %llu outbound slots, %zu reports",
                     (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                     reports.size());
    for (size_t i = 0; i < reports.size() && i < 10; ++i) context.fail("agent model: %s", reports[i].c_str());
    if (reports.size() > 10) context.fail("agent model: %zu more reports", reports.size() - 10);
    context.check(host().stats.replay_mismatches == 0, "%llu outbound numbers came again with other contents",
                  (unsigned long long)host().stats.replay_mismatches);
    const UsbStatistics& usb = bench->usb.stats;
    context.check(usb.contentions == 0, "USB data bus driven by both sides on %llu edges",
                  (unsigned long long)usb.contentions);
    context.check(usb.reads_without_enable == 0, "USB RD# without OE# on %llu edges",
                  (unsigned long long)usb.reads_without_enable);
    context.check(usb.reads_during_reset == 0 && usb.writes_during_reset == 0,
                  "USB bytes moved while the USB logic was in reset (%llu read, %llu written)",
                  (unsigned long long)usb.reads_during_reset, (unsigned long long)usb.writes_during_reset);
    context.check(bench->sampler.coincidences() == 0, "outbound data changed on a forwarded clock edge %llu times",
                  (unsigned long long)bench->sampler.coincidences());
  }
};

std::string hex_bytes(const std::vector<uint8_t>& bytes) {
  std::string text;
  char byte[4];
  for (uint8_t value : bytes) {
    std::snprintf(byte, sizeof byte, "%s%02X", text.empty() ? "" : " ", value);
    text += byte;
  }
  return text.empty() ? "nothing" : text;
}

// Send requests that the bridge holds at once, record every edge until the answers are in, and
// check each answer and that RD# stayed high from each request's last byte to its answer's last
std::vector<UsbRequest> exchange(TestContext& context, Bench& bench, const std::vector<std::vector<uint8_t>>& requests,
                                 const std::vector<std::vector<uint8_t>>& answers, const char* label) {
  UsbBridge& usb = bench.usb;
  usb.recorded.clear();
  usb.recording = true;
  usb.from_card.clear();
  size_t owed = 0;
  for (auto& request : requests) usb.send(request);
  for (auto& answer : answers) owed += answer.size();
  bool done = bench.run_until_true([&] { return usb.from_card.size() >= owed; }, 40000, 20);
  bench.run_for_ns(2000);
  usb.recording = false;
  usb.from_card.clear();
  context.check(done && usb.to_card.empty(), "%s: %zu bytes left in the bridge, answers %s", label, usb.to_card.size(),
                done ? "complete" : "incomplete after 40 us");

  std::vector<UsbRequest> taken = usb_requests(usb.recorded);
  context.check(taken.size() == requests.size(), "%s: card read %zu requests, %zu sent", label, taken.size(),
                requests.size());
  for (size_t i = 0; i < taken.size() && i < requests.size(); ++i) {
    const UsbRequest& request = taken[i];
    context.progress("  %s: request %s read at edges %llu to %llu, answered %s", label, hex_bytes(request.bytes).c_str(),
                     (unsigned long long)usb.recorded[request.first_edge].edge,
                     (unsigned long long)usb.recorded[request.last_edge].edge, hex_bytes(request.answer).c_str());
    context.check(request.bytes == requests[i], "%s: request %zu read as %s, %s sent", label, i,
                  hex_bytes(request.bytes).c_str(), hex_bytes(requests[i]).c_str());
    context.check(request.answer == answers[i], "%s: request %s answered %s, %s expected", label,
                  hex_bytes(requests[i]).c_str(), hex_bytes(request.answer).c_str(), hex_bytes(answers[i]).c_str());

    // RD# high from the last byte of the request until its answer has been written
    size_t end = std::min(request.answered_edge, usb.recorded.size() - 1);
    for (size_t edge = request.last_edge + 1; edge <= end; ++edge) {
      if (usb.recorded[edge].rd_n) continue;
      unsigned written = 0;
      for (size_t before = request.last_edge + 1; before < edge; ++before) written += usb.recorded[before].written >= 0;
      context.fail("%s: RD# low %llu cycles after the last byte of %s, with %u of its %u answer bytes written", label,
                   (unsigned long long)(edge - request.last_edge), hex_bytes(request.bytes).c_str(), written,
                   request.owed);
      break;
    }
  }
  return taken;
}

// Four requests at once, and a USB reset with a write and a read queued behind it
//
// The card must read one request, answer it, and only then read the next command byte, so a
// USB reset never loses a request that the bridge still held. After the answer to the reset,
// RD#, WR# and OE# stay high for 15 usb_clk cycles.
Register usb_queued("usb_queued_requests", {"short", "full"}, "top link engine", [](TestContext& context) {
  BenchOptions options;
  options.seed = context.seed;
  options.host = snoop_only_host(context.seed * 7 + 3);
  Session session(context, options);
  if (!session.bring_up()) return;
  Bench& bench = *session.bench;
  UsbBridge& usb = bench.usb;

  for (int round = 0; round < 2; ++round) {
    // round 0 with explicit TXE# holds alone, round 1 with random stalls on both sides as well
    double stall = round == 0 ? 0 : 0.3;
    usb.receive_stall = stall;
    usb.transmit_stall = stall;
    context.progress("round %d: random stalls %.0f%%", round, stall * 100);
    uint32_t seed = 0xAAAA5555u ^ uint32_t(round);
    int status = bench.write_register(kSeed + 5, seed);
    context.check(status == 0, "write of SEED[5] gave status %d", status);

    // four requests in the bridge at once, TXE# high for a few cycles inside the first, second and fourth answers
    uint64_t written = usb.stats.bytes_from_card;
    usb.hold_transmit(written + 1, 3);
    usb.hold_transmit(written + 7, 5);
    usb.hold_transmit(written + 13, 4);
    auto taken = exchange(context, bench,
                          {{0x52, 0x00, 0x00}, {0x52, 0x00, 0x01}, {0x57, 0x00, 0x09, 0x11, 0x22, 0x33, 0x44},
                           {0x52, 0x00, 0x09}},
                          {{0x00, 0x4D, 0x4E, 0x54, 0x4C}, {0x00, 0x00, 0x00, 0x00, 0x03}, {0x00},
                           {0x00, 0x11, 0x22, 0x33, 0x44}},
                          "four requests");
    unsigned held = 0;
    for (auto& edge : usb.recorded) held += edge.txe_n;
    context.progress("  TXE# high on %u edges of the answers, %llu strobes refused by TXE# so far", held,
                     (unsigned long long)usb.stats.writes_ignored);
    context.check(held >= 12, "TXE# high on only %u edges of the answers, 12 held", held);

    // a USB reset with a write and a read of SEED[5] queued behind it
    uint64_t resets = bench.monitor.usb.assertions;
    taken = exchange(context, bench,
                     {{0x57, 0x00, uint8_t(kReset), 0x00, 0x00, 0x00, 0x10},
                      {0x57, 0x00, uint8_t(kSeed + 5), 0x0B, 0xAD, 0xF0, 0x0D},
                      {0x52, 0x00, uint8_t(kSeed + 5)}},
                     {{0x00}, {0x00}, {0x00, 0x0B, 0xAD, 0xF0, 0x0D}}, "behind a USB reset");
    if (bench.monitor.now.valid)
      context.check(bench.monitor.usb.assertions > resets, "USB reset not seen inside the card");

    // RD#, WR# and OE# high for 15 cycles after the edge that took the reset's answer
    if (!taken.empty() && taken[0].answered_edge != SIZE_MAX) {
      size_t answered = taken[0].answered_edge;
      int quiet = 0;
      for (size_t edge = answered + 1; edge < usb.recorded.size() && quiet < kUsbResetHold; ++edge, ++quiet) {
        const UsbEdge& seen = usb.recorded[edge];
        if (seen.rd_n && seen.wr_n && seen.oe_n) continue;
        context.fail("USB reset: %s low %d cycles after its answer, %d cycles high expected",
                     !seen.oe_n ? "OE#" : !seen.rd_n ? "RD#" : "WR#", quiet + 1, kUsbResetHold);
        break;
      }
      context.progress("  strobes high for %d cycles after the reset's answer", quiet);
    } else {
      context.fail("USB reset: its answer never left the card");
    }

    // the queued write took effect
    uint32_t value = 0;
    status = bench.read_register(kSeed + 5, value);
    context.progress("  SEED[5] reads %08x (status %d) after the reset", value, status);
    context.check(status == 0 && value == 0x0BADF00D, "SEED[5] reads %08x (status %d), 0BADF00D written behind the reset",
                  value, status);
  }
  context.figure("USB bytes to the card", double(usb.stats.bytes_to_card), "");
  context.figure("USB strobes refused by TXE#", double(usb.stats.writes_ignored), "");
  session.finish();
});

// SNOOPS and SNOOP_LATENCY_MAX after a card reset taken while snoop answers were leaving
//
// After RESET bit 0 the card is as after configuration, so both registers read 0 until a snoop
// is answered. The reset is repeated, each time after a snoop stream of its own length. The
// stream is the host model's SNP_DATA over 96 lines, or SNP_INV at one a flit on lines outside
// its window.
void reset_card_latency_case(TestContext& context, bool invalidate) {
  BenchOptions options;
  options.seed = context.seed + (invalidate ? 50 : 0);
  options.host = snoop_only_host(options.seed * 7 + 3);
  options.host.line_count = 96;
  Session session(context, options);
  if (!session.bring_up()) return;
  Bench& bench = *session.bench;
  HostBridge& host = session.host();
  std::mt19937 random(options.seed * 31 + 7);

  // SNP_INV in every flit that the host model leaves empty
  bool snooping = false;
  unsigned next_line = 0;
  auto snoop = [&](bool on) {
    if (invalidate) snooping = on;
    else host.set_traffic(on);
  };
  if (invalidate) {
    host.fill_slots = [&](mantelet::Flit& flit, bool filled) {
      if (!snooping || filled) return false;
      mantelet::Message message;
      message.opcode = mantelet::OP_SNP_INV;
      message.line = uint16_t(kScriptBase | (next_line++ & 0x7FF));
      host.mark_scripted(message.line);
      flit = mantelet::Flit();
      flit.type = mantelet::FLIT_MSG;
      flit.set_slot(0, message);
      return true;
    };
  }

  // after configuration, before any snoop
  uint32_t snoops = session.read(kSnoops, "SNOOPS");
  uint32_t latency = session.read(kSnoopLatencyMax, "SNOOP_LATENCY_MAX");
  context.progress("after configuration: SNOOPS %u, SNOOP_LATENCY_MAX %u", snoops, latency);
  context.check(snoops == 0 && latency == 0, "after configuration: SNOOPS %u and SNOOP_LATENCY_MAX %u, 0 expected",
                snoops, latency);

  int repeats = context.full() ? 12 : 6;
  int nonzero = 0;
  for (int repeat = 0; repeat < repeats; ++repeat) {
    double length = 4000 + double(random() % 4001);
    snoop(true);
    bench.run_for_ns(length / 2);
    uint32_t running = session.read(kSnoopLatencyMax, "SNOOP_LATENCY_MAX");
    context.check(running > 0 && running * 1e3 / 150.0 <= kLatencyBound,
                  "SNOOP_LATENCY_MAX %u cycles with snoops running", running);
    bench.run_for_ns(length / 2);

    // reset the card with the snoops still running, and stop them once the write is answered
    UsbBridge& usb = bench.usb;
    usb.from_card.clear();
    usb.send({0x57, 0x00, uint8_t(kReset), 0x00, 0x00, 0x00, 0x01});
    bool answered = bench.run_until_true([&] { return !usb.from_card.empty(); }, 20000, 10);
    snoop(false);
    uint64_t answers = host.done.size();
    context.progress("reset %d after %.1f us of snoops (worst %u cycles so far): write %s at %.1f us, %llu answers taken",
                     repeat + 1, length / 1000, running, answered ? "answered" : "not answered", bench.now_ns() / 1000,
                     (unsigned long long)answers);
    usb.from_card.clear();

    // a card reset starts a new session on both sides
    bool seen = bench.run_until_true([&] { return bench.monitor.now.card_reset_eng; }, 20000, 20);
    context.check(seen, "card reset %d never seen", repeat + 1);
    host.card_reset();
    host.set_traffic(false);
    bench.sampler.reset_alignment(bench.kernel.now);
    session.agent.card_reset();
    if (!session.bring_up()) return;

    // both registers before any new snoop
    snoops = session.read(kSnoops, "SNOOPS");
    latency = session.read(kSnoopLatencyMax, "SNOOP_LATENCY_MAX");
    context.progress("  after reset %d: SNOOPS %u, SNOOP_LATENCY_MAX %u", repeat + 1, snoops, latency);
    context.check(snoops == 0 && latency == 0, "after card reset %d: SNOOPS %u and SNOOP_LATENCY_MAX %u (%.1f ns), 0 expected",
                  repeat + 1, snoops, latency, latency * 1e3 / 150.0);
    nonzero += latency != 0;
  }

  // the counters run again in the new session
  uint64_t answers = host.done.size();
  snoop(true);
  bench.run_for_ns(3000);
  snoop(false);
  bool drained = bench.run_until_true([&] { return host.drained(); }, 40000, 200);
  context.check(drained, "snoops after the last reset not all answered");
  snoops = session.read(kSnoops, "SNOOPS");
  latency = session.read(kSnoopLatencyMax, "SNOOP_LATENCY_MAX");
  context.progress("after %.0f ns of snoops: SNOOPS %u, bridge took %llu answers, SNOOP_LATENCY_MAX %u", 3000.0, snoops,
                   (unsigned long long)(host.done.size() - answers), latency);
  context.check(snoops == host.done.size() - answers, "SNOOPS %u, bridge took %llu answers since the reset", snoops,
                (unsigned long long)(host.done.size() - answers));
  context.check(latency > 0 && latency * 1e3 / 150.0 <= kLatencyBound, "SNOOP_LATENCY_MAX %u cycles after new snoops",
                latency);
  context.figure("resets", repeats, "");
  context.figure("resets leaving SNOOP_LATENCY_MAX above 0", nonzero, "");
  host.fill_slots = nullptr;
  session.finish();
}

Register reset_card_latency_data("reset_card_latency_data", {"short", "full"}, "top link engine",
                                 [](TestContext& c) { reset_card_latency_case(c, false); });
Register reset_card_latency_invalidate("reset_card_latency_invalidate", {"short", "full"}, "top link engine",
                                       [](TestContext& c) { reset_card_latency_case(c, true); });

// training blocks on the outbound lanes, found on each lane at any bit position
class OutboundBlocks {
 public:
  struct Block {
    Time start;
    int lane;
    uint8_t fill;
  };
  std::vector<Block> blocks;

  void observe(const Pins& pins, Time now) {
    if (pins.tx_fclk == clock_) return;
    clock_ = pins.tx_fclk;
    times_.push_back(now);
    if (times_.size() > 64) times_.pop_front();
    for (int lane = 0; lane < 16; ++lane) {
      shift_[lane] = (shift_[lane] << 1) | ((pins.tx_lane >> lane) & 1);
      if (times_.size() < 64 || uint8_t(shift_[lane] >> 56) != kTrainMarker) continue;
      uint8_t fill = uint8_t(shift_[lane] >> 48);
      if (fill != kTrainFillUntrained && fill != kTrainFillTrained) continue;
      bool block = true;
      for (int byte = 0; byte < 7; ++byte) block = block && uint8_t(shift_[lane] >> (8 * byte)) == fill;
      if (block) blocks.push_back({times_.front() - Time(kUnitInterval / 2), lane, fill});
    }
  }

 private:
  uint8_t clock_ = 0;
  uint64_t shift_[16] = {};
  std::deque<Time> times_;
};

// Outbound fillers after a lost forwarded clock
//
// The forwarded clock stops for 0.3 to 1.3 us, longer than the 16 eng_clk cycles that start a
// link reset, and runs again. The card's receiver then trains on the bridge's marker blocks, so
// no 0x66 filler may leave before four of the bridge's markers have reached every lane since the
// clock returned, and once the card sends 0x66 it never goes back to 0x5A in that retrain.
Register clock_loss_fillers("clock_loss_fillers", {"short", "full"}, "top link engine", [](TestContext& context) {
  BenchOptions options;
  options.seed = context.seed;
  options.host = snoop_only_host(context.seed * 7 + 3);
  Session session(context, options);
  Bench& bench = *session.bench;
  HostBridge& host = session.host();

  // the inbound marker flits that lay on the pins with the forwarded clock running
  std::vector<Time> markers;
  bool wire_clock = true;
  auto set_clock = host.set_clock;
  host.set_clock = [&, set_clock](bool running) {
    wire_clock = running;
    set_clock(running);
  };
  auto next_flit = bench.driver.next_flit;
  bench.driver.next_flit = [&, next_flit](Time first_bit) {
    Flit flit = next_flit(first_bit);
    if (training_byte(flit) == kTrainMarker && wire_clock && bench.driver.clock_enabled()) markers.push_back(first_bit);
    return flit;
  };
  double spread = 0;
  for (int lane = 0; lane < 16; ++lane)
    spread = std::max(spread, (bench.driver.delay(lane) + bench.fractions[lane]) * kUnitInterval);

  OutboundBlocks outbound;
  bench.on_pins = [&](const Pins& pins, Time now) { outbound.observe(pins, now); };
  if (!session.bring_up()) return;

  struct Loss {
    Time stopped, returned;
    uint64_t retrains_before;
  };
  std::vector<Loss> losses;
  std::mt19937 random(context.seed * 41 + 3);
  // Draw most stops from 0.9 to 1.3 us. A stop longer than the restart of the transmitter (about
  // 0.75 us) leaves the receiver without a clock while the card already sends training flits.
  const double lengths[] = {300, 600, 900, 1050, 1200, 1260};
  int count = context.full() ? 12 : 6;
  host.set_traffic(true);
  bench.run_for_ns(3000);
  for (int loss = 0; loss < count; ++loss) {
    double length = lengths[loss % 6] + double(random() % 40);
    Loss record{bench.kernel.now, 0, host.stats.retrains};
    bench.driver.enable_clock(false);
    bench.run_for_ns(length);
    bench.driver.enable_clock(true);
    record.returned = bench.kernel.now;
    losses.push_back(record);
    context.progress("forwarded clock stopped at %.1f us for %.0f ns", record.stopped / 1e6, length);
    bench.run_for_ns(2000);
    bool back = bench.run_until_true([&] { return bench.link_up(); }, 60000, 200);
    bench.run_for_ns(5000);
    back = back && bench.run_until_true([&] { return bench.link_up(); }, 60000, 200);
    context.check(back, "link not back after clock loss %d", loss + 1);
    context.progress("  link up again at %.1f us", bench.now_ns() / 1000);
  }
  host.set_traffic(false);
  bench.run_until_true([&] { return host.drained(); }, 40000, 200);
  bench.run_for_ns(2000);

  // judge each loss on the blocks that left up to the next
  int early = 0, relapses = 0;
  double closest = 1e12;
  for (size_t loss = 0; loss < losses.size(); ++loss) {
    Time from = losses[loss].stopped;
    Time to = loss + 1 < losses.size() ? losses[loss + 1].stopped : bench.kernel.now;
    Time first_trained = kNever, first_untrained = kNever, relapse = kNever;
    Time lane_trained[16];
    std::fill(lane_trained, lane_trained + 16, kNever);
    for (auto& block : outbound.blocks) {
      if (block.start < from || block.start >= to) continue;
      if (block.fill == kTrainFillTrained) {
        first_trained = std::min(first_trained, block.start);
        lane_trained[block.lane] = std::min(lane_trained[block.lane], block.start);
      } else {
        first_untrained = std::min(first_untrained, block.start);
        if (lane_trained[block.lane] != kNever && relapse == kNever) relapse = block.start;
      }
    }
    uint64_t retrains = (loss + 1 < losses.size() ? losses[loss + 1].retrains_before : host.stats.retrains) -
                        losses[loss].retrains_before;
    double returned = losses[loss].returned / 1000.0;
    if (first_trained == kNever) {
      context.fail("clock loss %zu: no 0x66 block left the card before the next loss", loss + 1);
      continue;
    }

    // markers whole on every inbound lane since the clock returned, before the first 0x66 block
    int whole = 0;
    for (Time marker : markers)
      whole += marker >= losses[loss].returned && double(marker) + kFlitTime + spread <= double(first_trained);
    double after = (double(first_trained) - double(losses[loss].returned)) / 1000.0;
    context.progress("clock loss %zu: first 0x5A block %.1f ns after the stop, first 0x66 block %.1f ns after the "
                     "clock returned with %d bridge markers in, bridge saw %llu retrains",
                     loss + 1, first_untrained == kNever ? -1.0 : (first_untrained - from) / 1000.0, after, whole,
                     (unsigned long long)retrains);
    closest = std::min(closest, after);
    if (whole < kTrainingBlocks) {
      ++early;
      context.fail("clock loss %zu: 0x66 fillers left %.1f ns after the clock returned at %.1f ns, with %d of the "
                   "bridge's markers in and %d needed to train",
                   loss + 1, after, returned, whole, kTrainingBlocks);
    }
    if (relapse != kNever) {
      ++relapses;
      context.fail("clock loss %zu: 0x5A fillers again %.1f ns after the first 0x66 block", loss + 1,
                   (double(relapse) - double(first_trained)) / 1000.0);
    }
  }
  context.figure("clock losses", double(losses.size()), "");
  context.figure("0x66 before four markers", early, "");
  context.figure("0x5A after 0x66", relapses, "");
  context.figure("earliest 0x66 after the clock returned", closest, "ns");
  session.finish();
});

}  // namespace

}  // namespace tb
