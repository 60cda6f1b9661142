// Time-out deadline through the pins
#include <algorithm>
#include <map>
#include <vector>

#include "oracle.h"
#include "runner.h"

namespace tb {

namespace {

constexpr int kControl = 0x0002, kStatus = 0x0004, kSeed = 0x0008, kMix = 0x0010, kLines = 0x0018;
constexpr int kViolations = 0x0030, kLogCount = 0x0040, kLogPop = 0x0042;
constexpr uint32_t kTimeout = 4096;

// Lines of the two requests, in banks 1 and 2, outside the host model's window. Thread 1 works
// on the late line alone and every other thread on the legal line, so each line sends exactly one
// request: the other threads find it busy until its GO.
constexpr uint16_t kLegalLine = 0x9001, kLateLine = 0x9002, kMarkerLine = 0x9103;
constexpr unsigned kLateThread = 1;

// snoops that crowd the decoder ahead of the legal GO, to lines of bank 5
constexpr unsigned kCrowd = 32;
constexpr uint16_t kCrowdBase = 0xA005;

struct Arrival {
  uint32_t index = 0;
  uint16_t time = 0;
  mantelet::u128 body = 0;
  unsigned type = 0;
};

struct Departure {
  unsigned tag = 0;
  uint16_t start = 0;
};

mantelet::Flit go_flit(unsigned tag, uint16_t line) {
  mantelet::Flit flit;
  flit.type = mantelet::FLIT_MSG;
  mantelet::Message go;
  go.opcode = mantelet::OP_GO;
  go.tag = uint8_t(tag);
  go.line = line;
  go.state = mantelet::ST_S;
  flit.set_slot(0, go);
  return flit;
}

// the accepted flit that carries a message of this opcode, tag and line, if any
const Arrival* find_message(const std::vector<Arrival>& arrivals, unsigned opcode, unsigned tag, uint16_t line) {
  for (const Arrival& arrival : arrivals) {
    if (arrival.type != mantelet::FLIT_MSG) continue;
    mantelet::Flit flit;
    flit.body = arrival.body;
    for (unsigned slot = 0; slot < 2; ++slot) {
      mantelet::Message message = flit.slot(slot);
      if (message.opcode == opcode && message.tag == tag && message.line == line) return &arrival;
    }
  }
  return nullptr;
}

// A GO S in the last flit before its request's deadline is served, and one in the first flit at
// the deadline of another request is stray and is followed by the time-out. Both requests are
// read RD_SHARED of threads, both GOs are timed to the flit from the card's own start of each
// count, and the agent model checks every pass and log entry.
Register deadline("deadline", {"short", "full"}, "top engine threads", [](TestContext& context) {
  BenchOptions options;
  options.seed = context.seed;
  options.host = snoop_only_host(context.seed);
  auto bench = context.bench(options);
  HostBridge& host = bench->host;
  AgentCheck agent;

  Probes probes;
  bench->device->probe(probes);
  if (!probes.passes) {
    context.fail("the card's bank passes and request departures cannot be read, so the deadline cannot be timed");
    return;
  }
  agent.arrivals_watched = true;
  agent.bank_passes = true;
  agent.request_times(true);

  std::vector<Arrival> arrivals;
  std::vector<Departure> departures;
  host.on_message = [&](const mantelet::Message& message) { agent.message(message); };
  host.on_chunk = [&](mantelet::u128 body) { agent.chunk(body); };
  bench->monitor.on_log = [&](const std::array<uint32_t, 3>& words) { agent.arrival(words); };
  bench->monitor.on_accepted = [&](const uint32_t* words) {
    Arrival arrival;
    arrival.index = words[0] >> 16 | words[1] << 16;
    arrival.time = uint16_t((words[4] >> 18) | (words[5] << 14));
    arrival.type = (words[4] >> 16) & 3;
    for (int bit = 143; bit >= 48; --bit)
      arrival.body = (arrival.body << 1) | ((words[bit / 32] >> (bit % 32)) & 1);
    arrivals.push_back(arrival);
    agent.port_flit(words);
  };
  bench->monitor.on_pass = [&](unsigned bank, const uint32_t* words) { agent.bank_pass(bank, words); };
  bench->monitor.on_request_sent = [&](unsigned tag, unsigned time) {
    departures.push_back({tag, uint16_t(time)});
    agent.request_sent(tag, time);
  };
  // The deadline time base stops while the SDRAM ports are closed, so after the card reset it
  // trails TIME by the flits that arrived before the ports opened
  uint32_t deadline_lag = 0, stopped_at = 0;
  bool deadline_stopped = false;
  bench->monitor.on_deadline = [&](bool stopped, uint32_t time) {
    if (stopped) stopped_at = time;
    else deadline_lag += time - stopped_at;
    deadline_stopped = stopped;
    context.progress("deadline time base %s at TIME %u", stopped ? "stops" : "runs again", time);
    agent.deadline_change(stopped, time);
  };

  // bring the link up and wait for the engine's sweep
  host.set_traffic(false);
  if (!bench->wait_link_up(400000)) {
    context.fail("link not up after 400 us");
    return;
  }
  uint32_t status = 0;
  bool ready = bench->run_until_true(
      [&] {
        bench->run_for_ns(2000);
        return bench->read_register(kStatus, status) == 0 && (status & 14) == 0;
      },
      400000, 10);
  if (!ready) {
    context.fail("engine still sweeping or SDRAM still initialising (STATUS %08x)", status);
    return;
  }
  context.progress("engine and SDRAM ready at %.1f us", bench->now_ns() / 1000);

  // Pick for each thread the first seed whose first operation is a read
  std::array<mantelet::ThreadSettings, mantelet::THREADS> plan;
  for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
    mantelet::ThreadSettings& settings = plan[thread];
    settings.read_limit = 0xFF;
    settings.write_limit = 0xFF;
    settings.line_base = thread == kLateThread ? kLateLine : kLegalLine;
    settings.line_mask = 0;
    for (settings.seed = 0x100 + thread * 0x10;; ++settings.seed) {
      mantelet::ThreadGenerator generator;
      generator.load(settings);
      if (generator.next().kind == mantelet::OpKind::read) break;
    }
  }

  // Leave both requests to the script, and start the threads
  host.host().inject(mantelet::V_TIMEOUT);
  host.host().inject(mantelet::V_TIMEOUT);
  for (unsigned thread = 0; thread < mantelet::THREADS; ++thread) {
    const mantelet::ThreadSettings& settings = plan[thread];
    bench->write_register(kSeed + int(thread), settings.seed);
    bench->write_register(kMix + int(thread), (settings.write_limit << 8) | settings.read_limit);
    bench->write_register(kLines + int(thread), (uint32_t(settings.line_mask) << 16) | settings.line_base);
  }
  agent.set_threads(plan);
  agent.start_threads();
  bench->write_register(kControl, 1);
  bool sent = bench->run_until_true([&] { return departures.size() >= 2; }, 40000, 50);
  bench->write_register(kControl, 0);
  agent.stop_threads();
  if (!sent || departures.size() != 2) {
    context.fail("%zu requests left the card where two were expected", departures.size());
    return;
  }
  Departure legal = departures[0], late = departures[1];
  if ((legal.tag >> 5) == kLateThread) std::swap(legal, late);
  if ((late.tag >> 5) != kLateThread || (legal.tag >> 5) == kLateThread) {
    context.fail("requests of tags %02x and %02x, one of thread %u expected", legal.tag, late.tag, kLateThread);
    return;
  }
  if (deadline_stopped) {
    context.fail("the deadline time base is stopped with the SDRAM ready");
    return;
  }
  context.progress("RD_SHARED tag %02x of line %04x leaves at deadline time %u, tag %02x of line %04x at %u, "
                   "%u behind TIME", legal.tag, kLegalLine, legal.start, late.tag, kLateLine, late.start,
                   deadline_lag);

  // Learn where TIME stands against the pins' flit count from a marker snoop. Every flit is good
  // on this bench, so TIME counts one a flit time from there.
  mantelet::Flit marker;
  marker.type = mantelet::FLIT_MSG;
  mantelet::Message snoop;
  snoop.opcode = mantelet::OP_SNP_DATA;
  snoop.line = kMarkerLine;
  marker.set_slot(0, snoop);
  host.script(marker);
  const Arrival* seen = nullptr;
  bench->run_until_true(
      [&] { return (seen = find_message(arrivals, mantelet::OP_SNP_DATA, 0, kMarkerLine)) != nullptr; }, 40000, 50);
  if (!seen || seen->index >= host.fresh_clocks.size()) {
    context.fail("the marker snoop was not seen at the engine's port");
    return;
  }
  Arrival marked = *seen;
  uint64_t marked_clock = host.fresh_clocks[marked.index];
  int skewed = 0;
  for (const Arrival& arrival : arrivals)
    if (arrival.index < host.fresh_clocks.size() && arrival.index + 8 > marked.index &&
        uint16_t(host.fresh_clocks[arrival.index] - marked_clock) != uint16_t(arrival.time - marked.time))
      ++skewed;
  context.check(skewed == 0, "%d recent flits arrived at another TIME than their place on the pins gives", skewed);
  context.progress("marker flit %u arrives at TIME %u, pin flit %llu", marked.index, marked.time,
                   (unsigned long long)marked_clock);

  // Time each GO to its flit: the last one below the deadline, and the first one at it
  uint16_t legal_arrival = uint16_t(legal.start + deadline_lag + kTimeout - 1);
  uint16_t late_arrival = uint16_t(late.start + deadline_lag + kTimeout);
  uint64_t legal_clock = marked_clock + uint16_t(legal_arrival - marked.time);
  uint64_t late_clock = marked_clock + uint16_t(late_arrival - marked.time);
  std::map<uint64_t, mantelet::Flit> timed;
  timed[legal_clock] = go_flit(legal.tag, kLegalLine);
  if (legal_clock == late_clock)
    timed[legal_clock].set_slot(1, go_flit(late.tag, kLateLine).slot(0));
  else
    timed[late_clock] = go_flit(late.tag, kLateLine);

  // Crowd the decoder just ahead of the legal GO. A flit with two snoops to one bank takes the
  // decoder two cycles, so the GO waits in the receive FIFO while TIME passes its deadline.
  unsigned crowded = 0;
  for (unsigned back = 1; back <= kCrowd; ++back) {
    if (timed.count(legal_clock - back)) continue;
    mantelet::Flit pair;
    pair.type = mantelet::FLIT_MSG;
    for (unsigned slot = 0; slot < 2; ++slot) {
      mantelet::Message snoop_message;
      snoop_message.opcode = mantelet::OP_SNP_DATA;
      snoop_message.line = uint16_t(kCrowdBase + 8 * (2 * back + slot));
      pair.set_slot(slot, snoop_message);
    }
    timed[legal_clock - back] = pair;
    ++crowded;
  }
  for (const auto& [clock, flit] : timed) host.script_at(clock, flit);
  context.progress("GO S of tag %02x timed for TIME %u behind %u flits of two snoops, of tag %02x for TIME %u",
                   legal.tag, legal_arrival, crowded, late.tag, late_arrival);

  // Wait for both GOs, then for the late request's time-out
  const Arrival* legal_go = nullptr;
  const Arrival* late_go = nullptr;
  bench->run_until_true(
      [&] {
        legal_go = find_message(arrivals, mantelet::OP_GO, legal.tag, kLegalLine);
        late_go = find_message(arrivals, mantelet::OP_GO, late.tag, kLateLine);
        return legal_go && late_go;
      },
      100000, 200);
  if (!legal_go || !late_go) {
    context.fail("the GOs did not reach the engine (%s, %s)", legal_go ? "legal seen" : "legal missing",
                 late_go ? "late seen" : "late missing");
    return;
  }
  Arrival legal_seen = *legal_go, late_seen = *late_go;
  context.check(legal_seen.time == legal_arrival, "the legal GO arrived at TIME %u, not %u", legal_seen.time,
                legal_arrival);
  context.check(late_seen.time == late_arrival, "the late GO arrived at TIME %u, not %u", late_seen.time,
                late_arrival);
  context.progress("GO of tag %02x in flit %u at TIME %u, of tag %02x in flit %u at TIME %u", legal.tag,
                   legal_seen.index, legal_seen.time, late.tag, late_seen.index, late_seen.time);
  uint32_t count = 0;
  bench->run_until_true(
      [&] {
        bench->run_for_ns(1000);
        return bench->read_register(kLogCount, count) == 0 && count >= 2;
      },
      20000, 10);
  bench->run_for_ns(5000);

  // Read the log: class 6 of the late GO and class 7 of its request, nothing for the legal one
  count = bench->read_or_fail(kLogCount, "LOG_COUNT");
  bool stray = false, timed_out = false;
  for (uint32_t entry = 0; entry < count; ++entry) {
    uint32_t words[3];
    for (int word = 0; word < 3; ++word) words[word] = bench->read_or_fail(kLogPop, "LOG_POP");
    agent.popped(words[0], words[1], words[2]);
    unsigned class_code = words[0] >> 28, thread = (words[0] >> 24) & 15;
    uint16_t line = uint16_t(words[1] >> 16), detail = uint16_t(words[1]);
    context.progress("log entry class %u thread %u line %04x detail %04x index %u", class_code, thread, line, detail,
                     words[2]);
    if (class_code == mantelet::V_STRAY_RESPONSE && thread == 8 && line == kLateLine && detail == late.tag &&
        words[2] == late_seen.index)
      stray = true;
    else if (class_code == mantelet::V_TIMEOUT && thread == kLateThread && line == kLateLine)
      timed_out = true;
    else
      context.fail("log entry that the deadline does not explain");
  }
  context.check(stray, "no class 6 entry for the GO at the deadline");
  context.check(timed_out, "no class 7 entry for the request answered at the deadline");
  for (int code = 1; code <= 8; ++code) {
    uint32_t value = bench->read_or_fail(kViolations + code, "VIOLATIONS");
    agent.check_register(unsigned(kViolations + code), value);
  }

  context.absorb(*bench);
  auto reports = agent.finish();
  context.progress("agent model: %llu inbound flits, %llu outbound slots, %zu reports",
                   (unsigned long long)agent.inbound_count(), (unsigned long long)agent.outbound_count(),
                   reports.size());
  for (size_t i = 0; i < reports.size() && i < 10; ++i) context.fail("agent model: %s", reports[i].c_str());
});

}  // namespace

}  // namespace tb
