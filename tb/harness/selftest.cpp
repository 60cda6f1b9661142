// Harness self-test on a loopback
#include <cstring>
#include <memory>

#include "composer_watch.h"
#include "current_watch.h"
#include "runner.h"

namespace tb {

std::unique_ptr<Device> make_loopback(Time delay);
std::unique_ptr<Device> make_card() { return make_loopback(100000); }

namespace {

// the loopback echoes snoops, and inbound opcodes 1 and 2 read back as RSP_I and RSP_S
int echo(int opcode, int) { return opcode; }

void report_latency(TestContext& context, Bench& bench) {
  LatencySummary summary = bench.traffic.summarize();
  context.figure("clean snoops", double(summary.clean), "");
  context.figure("clean worst", summary.clean_worst, "ns");
  context.figure("clean mean", summary.clean_mean, "ns");
  context.figure("marked snoops", double(summary.marked), "");
  context.figure("marked worst, replay removed", summary.marked_worst, "ns");
}

void drain_and_check(TestContext& context, Bench& bench, uint64_t minimum) {
  bench.traffic.snooping = false;
  bool drained = bench.run_until_true([&] { return bench.traffic.outstanding() == 0; }, 20000);
  context.check(drained, "%zu snoops never answered", bench.traffic.outstanding());
  context.check(bench.traffic.done.size() >= minimum, "only %zu snoops answered", bench.traffic.done.size());
  context.absorb(bench);
}

Register crc("selftest_crc", {"selftest"}, "", [](TestContext& context) {
  const char* text = "123456789";
  uint16_t value = crc16_bytes(reinterpret_cast<const uint8_t*>(text), std::strlen(text));
  context.progress("check value of 123456789: %04x", value);
  context.check(value == 0x29B1, "crc check value %04x, expected 29b1", value);

  // the bit-serial form over a flit must agree with the byte form
  Flit flit;
  for (int i = 0; i < 9; ++i) flit.set_field(127 - 8 * i, 120 - 8 * i, uint64_t(text[i]));
  uint16_t serial = crc16_bits(flit, 127, 56);
  context.check(serial == 0x29B1, "bit-serial crc %04x", serial);
  seal(flit);
  context.check(crc_good(flit), "sealed flit fails its crc");
  flit.set_bit(77, flit.bit(77) ^ 1);
  context.check(!crc_good(flit), "one flipped bit passes the crc");
});

Register training("selftest_training", {"selftest"}, "", [](TestContext& context) {
  BenchOptions options;
  options.host_model = false;
  options.seed = context.seed;
  auto bench = context.bench(options);
  context.progress("lane skew drawn: %d to %d bits", *std::min_element(bench->skew, bench->skew + 16),
                   *std::max_element(bench->skew, bench->skew + 16));
  bool up = bench->wait_link_up(20000);
  context.check(up, "loopback never came up");
  context.progress("link up at %.1f ns", bench->now_ns());
  int lowest = *std::min_element(bench->skew, bench->skew + 16);
  for (int lane = 0; lane < 16; ++lane)
    context.check(bench->sampler.lane_skew(lane) == bench->skew[lane] - lowest, "lane %d deskewed by %d, drawn %d",
                  lane, bench->sampler.lane_skew(lane), bench->skew[lane] - lowest);
  context.absorb(*bench);
});

Register snoops("selftest_snoops", {"selftest"}, "", [](TestContext& context) {
  BenchOptions options;
  options.host_model = false;
  options.seed = context.seed;
  auto bench = context.bench(options);
  bench->traffic.expect = echo;
  context.check(bench->wait_link_up(20000), "loopback never came up");
  bench->traffic.snooping = true;
  bench->run_for_ns(20000);
  drain_and_check(context, *bench, 1000);
  report_latency(context, *bench);
  LatencySummary summary = bench->traffic.summarize();
  double expected = 100 + kFlitTime / 1000 + bench->options.max_skew * kUnitInterval / 1000;
  context.check(std::fabs(summary.clean_worst - expected) < 3, "worst %.1f ns, loopback gives %.1f ns",
                summary.clean_worst, expected);
});

Register errors("selftest_errors", {"selftest"}, "", [](TestContext& context) {
  BenchOptions options;
  options.host_model = false;
  options.seed = context.seed;
  auto bench = context.bench(options);
  bench->traffic.expect = echo;
  context.check(bench->wait_link_up(20000), "loopback never came up");
  bench->traffic.snooping = true;
  for (int round = 0; round < 10; ++round) {
    bench->run_for_ns(2000);
    bench->link.corrupt_inbound(1);
    bench->run_for_ns(50);
    bench->link.corrupt_outbound(1);
  }
  drain_and_check(context, *bench, 1000);
  context.progress("corrupted %llu in, %llu out, %llu replays", (unsigned long long)bench->link.stats.inbound_corrupted,
                   (unsigned long long)bench->link.stats.outbound_corrupted,
                   (unsigned long long)bench->link.stats.replays_started);
  report_latency(context, *bench);
  LatencySummary summary = bench->traffic.summarize();
  context.check(summary.marked > 0, "no snoop was marked");
  context.check(summary.marked_worst < 160, "marked worst %.1f ns after removing replay time", summary.marked_worst);
});

Register clock_loss("selftest_clock_loss", {"selftest"}, "", [](TestContext& context) {
  BenchOptions options;
  options.host_model = false;
  options.seed = context.seed;
  auto bench = context.bench(options);
  bench->traffic.expect = echo;
  context.check(bench->wait_link_up(20000), "loopback never came up");
  bench->traffic.snooping = true;
  bench->run_for_ns(3000);
  bench->driver.enable_clock(false);
  context.progress("clock removed at %.1f ns", bench->now_ns());
  // stop for a part number of bits so the outbound framing slips
  bench->run_for_ns(1002.5);
  bench->driver.enable_clock(true);
  context.progress("clock restored at %.1f ns", bench->now_ns());
  bench->run_for_ns(20000);
  context.progress("retrains %llu, link %s", (unsigned long long)bench->link.stats.retrains,
                   bench->link.link_up() ? "up" : "down");
  drain_and_check(context, *bench, 1000);
  report_latency(context, *bench);
  context.check(bench->link.stats.retrains > 0, "no retrain seen");
});

// every check must fire on a bad input: wrong answers, a slow card, a changed replay
Register checks_fire("selftest_checks_fire", {"selftest"}, "", [](TestContext& context) {
  BenchOptions options;
  options.host_model = false;
  options.seed = context.seed;
  {
    auto bench = context.bench(options);
    bench->traffic.expect = [](int, int) { return int(kRspCur); };
    bench->wait_link_up(20000);
    bench->traffic.snooping = true;
    bench->run_for_ns(2000);
    bench->traffic.snooping = false;
    bench->run_for_ns(2000);
    context.progress("wrong expectation: %zu host errors", bench->traffic.errors.size());
    context.check(!bench->traffic.errors.empty(), "a wrong answer went unreported");
  }
  {
    auto bench = std::make_unique<Bench>(make_loopback(420000), options);
    bench->start();
    bench->traffic.expect = echo;
    bench->wait_link_up(40000);
    bench->traffic.snooping = true;
    bench->run_for_ns(3000);
    bench->traffic.snooping = false;
    bench->run_for_ns(4000);
    LatencySummary summary = bench->traffic.summarize();
    context.progress("slow loopback: worst %.1f ns, %llu over the bound", summary.clean_worst,
                     (unsigned long long)summary.over_bound);
    context.check(summary.over_bound > 0, "a slow answer passed the bound");
  }
  {
    // the same number with another body after a drop must be reported
    auto bench = context.bench(options);
    bench->traffic.expect = echo;
    bench->wait_link_up(20000);
    BridgeLink& link = bench->link;
    Flit first = make_header(kMsg, link.expected() + 1, 0);
    first.set_slot(0, pack_message(Message{kRspI, 0, 0x1234, 0}));
    seal(first);
    Flit again = make_header(kMsg, link.expected() + 1, 0);
    again.set_slot(0, pack_message(Message{kRspI, 0, 0x4321, 0}));
    seal(again);
    Flit expected = make_header(kMsg, link.expected(), 0);
    seal(expected);
    link.receive(ReceivedFlit{first, 0, 0, 0});
    link.receive(ReceivedFlit{expected, 0, 0, 0});
    link.receive(ReceivedFlit{again, 0, 0, 0});
    context.progress("changed replay: %zu link errors", link.errors.size());
    context.check(!link.errors.empty(), "a changed replay went unreported");
  }
});

}  // namespace
}  // namespace tb

namespace tb {
namespace {

// the host bridge's own checks fire: a number that comes back with other contents
Register bridge_checks("selftest_bridge_checks", {"selftest"}, "", [](TestContext& context) {
  mantelet::HostSettings settings;
  HostBridge bridge(settings);
  auto outbound = [](unsigned seq, uint16_t line) {
    mantelet::Flit flit;
    flit.type = mantelet::FLIT_MSG;
    flit.seq = seq;
    mantelet::Message answer;
    answer.opcode = mantelet::OP_RSP_I;
    answer.line = line;
    flit.set_slot(0, answer);
    ReceivedFlit received;
    received.flit = to_flit(flit.pack());
    return received;
  };
  bridge.receive(outbound(5, 0x1234));
  bridge.receive(outbound(5, 0x1234));
  context.check(bridge.errors.empty(), "an unchanged repeat was reported: %s",
                bridge.errors.empty() ? "" : bridge.errors[0].c_str());
  bridge.receive(outbound(5, 0x4321));
  context.progress("changed repeat: %zu bridge errors, %llu mismatches", bridge.errors.size(),
                   (unsigned long long)bridge.stats.replay_mismatches);
  context.check(bridge.stats.replay_mismatches == 1, "a changed repeat went unreported");
});

}  // namespace
}  // namespace tb

namespace tb {
namespace {

// The composer turn count on scripted composers. With only chunks waiting a turn carries no
// answer, so no answer waits two turns. With messages waiting as well, a message turn carries one
// answer, and under the old rule 1 it makes the next flit a turn again, so the second answer of a
// pair waits two. Under the current rule no turn is made while an answer that waited one still
// waits, and the count must show one turn at most.
int most_turns_scripted(bool messages, bool held_turns, size_t& answers, size_t& errors) {
  ComposerWatch watch;
  Probes probes;
  probes.valid = probes.transmit = probes.composer = true;
  Probes::Composer& state = probes.composer_state;
  unsigned waiting = 0, turned = 0;
  bool last_answer = false, turn_data_last = false;
  uint16_t line = 0;
  Time now = 0;
  auto edge = [&](bool boundary, bool arrival) {
    probes.tx_boundary = boundary;
    state.arrival_valid = state.arrival_ready = arrival;
    state.arrival_line = line;
    now += 6667;
    watch.observe(probes, now);
    if (arrival) {
      ++waiting;
      ++line;
    }
  };
  for (unsigned flit = 0; flit < 240; ++flit) {
    unsigned arriving = flit % 5 == 4 ? 0 : flit % 7 == 3 ? 2 : 1;

    // the choice, with the flags as they stand
    state.answer_one = waiting >= 1;
    state.answer_two = waiting >= 2;
    state.chunk_one = true;
    state.ready_one = messages;
    bool armed = last_answer && (!held_turns || turned == 0);
    state.turn_armed = armed;
    state.turn_data_last = turn_data_last;
    unsigned taken = 0;
    bool data = false;
    unsigned sent_messages = 0;
    unsigned rule = kRuleAnswers;
    if (armed) {
      rule = kRuleTurn;
      data = !messages || !turn_data_last;
      if (messages) turn_data_last = data;
      if (!data) {
        taken = std::min(waiting, 1u);
        sent_messages = 2 - taken;
      }
    } else if (waiting) {
      taken = std::min(waiting, 2u);
      sent_messages = taken == 1 && messages ? 1 : 0;
    } else {
      rule = kRuleMessages;
      data = !messages;
      sent_messages = messages ? 2 : 0;
    }
    edge(false, arriving == 2);

    // the flit at the boundary
    probes.tx_new_sent = 1;
    probes.tx_decided = uint8_t(kSendNew);
    state.pop = uint8_t(taken);
    state.rule = uint8_t(rule);
    state.data = data;
    state.slot0 = uint8_t(data ? 8 : taken ? 1 : sent_messages ? 2 : 0);
    state.slot1 = uint8_t(data ? 32 : taken == 2 ? 1 : sent_messages == 2 || (taken == 1 && sent_messages) ? 2 : 0);
    edge(true, arriving >= 1);
    turned = rule == kRuleTurn ? waiting - taken : turned > taken ? turned - taken : 0;
    waiting -= taken;
    last_answer = taken > 0;
    probes.tx_new_sent = 0;
  }
  answers = watch.done.size();
  errors = watch.errors.size();
  return watch.most_turns();
}

Register composer_turns("selftest_composer_turns", {"selftest"}, "", [](TestContext& context) {
  size_t answers = 0, errors = 0;
  int chunks_only = most_turns_scripted(false, false, answers, errors);
  context.progress("chunks waiting: %zu answers, at most %d turns, %zu watch errors", answers, chunks_only, errors);
  context.check(errors == 0 && answers > 200 && chunks_only == 1, "chunks alone: %d turns at most, one expected",
                chunks_only);
  int both = most_turns_scripted(true, false, answers, errors);
  context.progress("chunks and messages waiting, old rule 1: %zu answers, at most %d turns, %zu watch errors", answers,
                   both, errors);
  context.check(errors == 0 && answers > 200 && both == 2, "a message turn followed by a data turn counted %d turns, "
                "two expected", both);
  int held = most_turns_scripted(true, true, answers, errors);
  context.progress("chunks and messages waiting, no turn while a turned answer waits: %zu answers, at most %d turns, "
                   "%zu watch errors", answers, held, errors);
  context.check(errors == 0 && answers > 200 && held == 1, "the current rule 1 counted %d turns, one expected", held);
});


// the SNP_CUR and current-read bookkeeping on scripted good and bad sequences
void forward_line(ForwardWatch& watch, uint16_t line, unsigned version) {
  mantelet::Line data = mantelet::pattern_line(version, 2, line);
  for (unsigned chunk = 0; chunk < 6; ++chunk) watch.chunk(mantelet::chunk_body(data, line, chunk));
}

Register current_watch("selftest_current_watch", {"selftest"}, "", [](TestContext& context) {
  SwitchRecord switches;
  switches.add(4, true);
  switches.add(40, false);
  context.check(!switches.enabled_at(3) && switches.enabled_at(4) && switches.enabled_at(39) && !switches.enabled_at(40),
                "switch record gives the wrong bit 2 around flits 4 and 40");

  // good: a forward with a write after its pass, one without data, and a disabled snoop of M
  ForwardWatch good;
  good.switches = &switches;
  good.snoop_sent(0x0010, 5);
  good.snoop_pass(0x0010, mantelet::DEV_M, 7);
  good.version_changed(0x0010);
  forward_line(good, 0x0010, 7);
  good.answer(0x0010, mantelet::OP_RSP_CUR_FWD_M);
  good.snoop_sent(0x0011, 6);
  good.snoop_pass(0x0011, mantelet::DEV_E, 2);
  good.answer(0x0011, mantelet::OP_RSP_CUR);
  good.snoop_sent(0x0012, 41);
  good.snoop_pass(0x0012, mantelet::DEV_M, 3);
  good.answer(0x0012, mantelet::OP_RSP_CUR);
  good.finish();
  for (auto& text : good.problems) context.progress("  good sequence: %s", text.c_str());
  context.progress("good: %llu sent, %llu forwards, %llu versions checked, %llu after a write, %zu problems",
                   (unsigned long long)good.sent, (unsigned long long)good.forwards,
                   (unsigned long long)good.versions_checked, (unsigned long long)good.raced, good.problems.size());
  context.check(good.problems.empty() && good.forwards == 1 && good.raced == 1 && good.sent_disabled == 1,
                "the good SNP_CUR sequence gave %zu problems", good.problems.size());

  // each bad input alone must give exactly one problem
  struct Bad {
    const char* name;
    std::function<void(ForwardWatch&)> run;
  };
  std::vector<Bad> bad = {
      {"DEV M answered without data",
       [](ForwardWatch& watch) {
         watch.snoop_sent(0x0020, 6);
         watch.snoop_pass(0x0020, mantelet::DEV_M, 3);
         watch.answer(0x0020, mantelet::OP_RSP_CUR);
       }},
      {"forward of the version after the write",
       [](ForwardWatch& watch) {
         watch.snoop_sent(0x0030, 7);
         watch.snoop_pass(0x0030, mantelet::DEV_M, 4);
         watch.version_changed(0x0030);
         watch.answer(0x0030, mantelet::OP_RSP_CUR_FWD_M);
         forward_line(watch, 0x0030, 5);
       }},
      {"forward with bit 2 clear",
       [](ForwardWatch& watch) {
         watch.snoop_sent(0x0040, 45);
         watch.snoop_pass(0x0040, mantelet::DEV_M, 1);
         watch.answer(0x0040, mantelet::OP_RSP_CUR_FWD_M);
         forward_line(watch, 0x0040, 1);
       }},
      {"snoop never answered",
       [](ForwardWatch& watch) { watch.snoop_sent(0x0050, 8); }},
      {"forwarded copy never sent",
       [](ForwardWatch& watch) {
         watch.snoop_sent(0x0058, 8);
         watch.snoop_pass(0x0058, mantelet::DEV_M, 1);
         watch.answer(0x0058, mantelet::OP_RSP_CUR_FWD_M);
       }},
      {"second SNP_CUR while one is open",
       [](ForwardWatch& watch) {
         watch.snoop_sent(0x0060, 9);
         watch.snoop_sent(0x0060, 10);
         watch.forget();
       }},
      {"answer with no SNP_CUR", [](ForwardWatch& watch) { watch.answer(0x0070, mantelet::OP_RSP_CUR); }},
  };
  for (auto& fault : bad) {
    ForwardWatch watch;
    watch.switches = &switches;
    fault.run(watch);
    watch.finish();
    context.progress("%s: %s", fault.name, watch.problems.empty() ? "no problem" : watch.problems[0].c_str());
    context.check(watch.problems.size() == 1, "%s: %zu problems, one expected", fault.name, watch.problems.size());
  }

  // RD_CUR served after a write-back, and a grant of another state
  ReadCurrentWatch reads;
  reads.request(0x25, 0x0100);
  reads.host_write(0x0100);
  reads.grant(0x25, 0x0100, mantelet::ST_I);
  reads.request(0x26, 0x0108);
  reads.grant(0x26, 0x0108, mantelet::ST_S);
  reads.grant(0x26, 0x0108, mantelet::ST_I);
  context.check(reads.granted == 2 && reads.after_write_back == 1 && reads.wrong_grants == 1 && reads.open() == 0,
                "RD_CUR bookkeeping: %llu granted, %llu after a write-back, %llu wrong grants",
                (unsigned long long)reads.granted, (unsigned long long)reads.after_write_back,
                (unsigned long long)reads.wrong_grants);

  // the sources of the two review cases, right and wrong
  CurrentSourceWatch sources;
  sources.victim(0x0200, true);
  sources.current_read(0x0200, true, mantelet::DEV_I, false);
  sources.forwarded_on_invalidate(0x0300);
  sources.host_write(0x0300);
  sources.current_read(0x0300, false, mantelet::DEV_I, true);

  // a victim pass between the forwarding SNP_INV and the write-back sends it to the SDRAM
  sources.forwarded_on_invalidate(0x0500);
  sources.victim(0x0500, false);
  sources.host_write(0x0500);
  sources.current_read(0x0500, false, mantelet::DEV_I, false);
  context.check(sources.problems.empty() && sources.after_victim == 1 && sources.after_write_back == 1,
                "right sources gave %zu problems", sources.problems.size());
  sources.current_read(0x0200, true, mantelet::DEV_I, true);
  sources.current_read(0x0300, false, mantelet::DEV_I, false);
  for (auto& text : sources.problems) context.progress("wrong source: %s", text.c_str());
  context.check(sources.problems.size() == 2, "wrong sources gave %zu problems, two expected", sources.problems.size());
});

}  // namespace
}  // namespace tb
