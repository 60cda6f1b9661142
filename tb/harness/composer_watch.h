// Composer turns of each answer
#pragma once
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "kernel.h"
#include "runner.h"
#include "traffic.h"

namespace tb {

// the transmit link's send choices and the composer rules, as the RTL numbers them
constexpr unsigned kSendTraining = 1, kSendNew = 5;
constexpr unsigned kRuleTurn = 1, kRuleAnswers = 2, kRuleMessages = 3, kRuleCredits = 4, kRuleDrain = 5;
constexpr unsigned kDrainRun = 32;   // drain flits in a row before a turn is due again

// one flit that the transmit link sent while an answer waited at the composer
struct ComposerFlit {
  Time when = 0;                 // the boundary at which it was sent
  unsigned send = 0, rule = 0;
  unsigned answers = 0, messages = 0;
  bool data = false;
  unsigned waiting = 0;          // answers at the composer when the flit was chosen
  bool chunk_waiting = false, message_waiting = false, after_answer = false, armed = false;
  bool turn_data_last = false, messages_data_last = false;
  bool before_arrival = false;   // chosen before the answer that lists it arrived

  std::string text() const {
    static const char* sends[] = {"IDLE", "training", "RESUME", "REPLAY request", "replayed", "new", "?", "?"};
    static const char* rules[] = {"none", "turn", "answers", "messages", "credits", "drain", "?", "?"};
    char buffer[300];
    if (send != kSendNew) {
      std::snprintf(buffer, sizeof buffer, "%.2f ns: %s flit, %u answers waiting", when / 1000.0, sends[send & 7],
                    waiting);
      return buffer;
    }
    std::snprintf(buffer, sizeof buffer,
                  "%.2f ns: new flit by rule %s carrying %u answers, %u messages%s; chosen %swith %u answers waiting, "
                  "chunk %s, message %s, previous new flit %s an answer, turn %sarmed, last turn %s, "
                  "last data-or-message choice %s",
                  when / 1000.0, rules[rule & 7], answers, messages, data ? ", one chunk" : "",
                  before_arrival ? "before the answer arrived " : "", waiting,
                  chunk_waiting ? "waiting" : "not waiting", message_waiting ? "ready" : "not ready",
                  after_answer ? "carried" : "did not carry", armed ? "" : "not ", turn_data_last ? "data" : "messages",
                  messages_data_last ? "data" : "messages");
    return buffer;
  }
};

// one answer from the composer's head queue taking it to the flit that carried it
struct ComposedAnswer {
  uint16_t line = 0;
  uint64_t number = 0;           // order at the composer
  Time arrived = 0, departed = 0;
  int turns = 0;                 // new flits without it that carried fewer than two answers
  int behind = 0;                // new flits that carried two earlier answers
  int other = 0;                 // replayed, control, training and IDLE flits
  std::vector<ComposerFlit> flits;
  std::vector<ComposerFlit> before;   // the last flits sent before it arrived
};

// Follows every answer through the composer from the probes at each rising tx_clk. An answer
// arrives when the composer's head queue takes it from the crossing, and from the next choice on
// the composer's flags count it. It waits a turn in every new flit that leaves it behind while
// carrying fewer than two answers, because such a flit went to a chunk, messages or credits.
class ComposerWatch {
 public:
  static constexpr size_t kFlitsKept = 16;
  std::vector<ComposedAnswer> done;
  std::vector<std::string> errors;
  std::array<uint64_t, 8> turn_counts = {};   // answers by turns waited, the last bin for 7 or more
  uint64_t new_flits = 0, chunk_flits = 0, message_flits = 0;
  uint64_t backlog_flits = 0;     // new flits chosen with more than two answers waiting
  uint64_t backlog_short = 0;     // ... that carried fewer than two answers, a turn after a full drain run aside
  uint64_t backlog_cut = 0;       // ... turns after a full drain run, which the drain rule allows
  Time first_backlog_short = 0;
  std::vector<Time> chunk_times, message_times;   // boundaries of new flits with a chunk or messages
  bool keep_times = false;

  // The answers that the engine handed over before the first new flit after a retrain, and the
  // new flits that carried them out. The engine's answer port is counted by the bench.
  struct Drain {
    Time resumed = 0, drained = 0;
    uint64_t backlog = 0, flits = 0, carried = 0;
    bool done = false;
    std::vector<ComposerFlit> sent;   // the new flits of the drain, up to 32
  };
  std::vector<Drain> drains;
  uint64_t engine_answers = 0;
  void engine_answer() { ++engine_answers; }

  void observe(const Probes& before, Time when) {
    if (!before.composer) return;
    const Probes::Composer& composer = before.composer_state;
    if (composer.reset) {
      queue_.clear();
      drain_run_ = 0;
      last_carried_ = false;
      return;
    }

    // the flags and the answers that the choice in this cycle sees
    if (!before.tx_boundary) {
      choice_ = ComposerFlit();
      choice_.waiting = unsigned(queue_.size());
      choice_.chunk_waiting = composer.chunk_one;
      choice_.message_waiting = composer.ready_one;
      choice_.after_answer = last_carried_;
      choice_.armed = composer.turn_armed;
      choice_.turn_data_last = composer.turn_data_last;
      choice_.messages_data_last = composer.messages_data_last;
      if ((choice_.waiting > 0 && !composer.answer_one) || (choice_.waiting > 1 && !composer.answer_two))
        error(when, "%u answers at the composer by the watch, flags show %u", choice_.waiting,
              unsigned(composer.answer_one) + unsigned(composer.answer_two));
      chosen_ = true;
    } else if (chosen_) {
      sent(before, when);
      chosen_ = false;
    }

    // an answer taken from the crossing at this edge
    if (composer.arrival_valid && composer.arrival_ready) {
      ComposedAnswer answer;
      answer.line = composer.arrival_line;
      answer.number = arrived_++;
      answer.arrived = when;
      answer.before.assign(recent_.begin(), recent_.end());
      queue_.push_back(answer);
    }
  }

  // the answer that carried a snoop of this line out between the two times
  const ComposedAnswer* find(int line, Time from, Time to) const {
    auto found = by_line_.find(uint16_t(line));
    if (found == by_line_.end()) return nullptr;
    const ComposedAnswer* best = nullptr;
    for (size_t index : found->second) {
      const ComposedAnswer& answer = done[index];
      if (answer.departed >= from && answer.departed <= to) best = &answer;
    }
    return best;
  }

  int most_turns() const {
    int most = 0;
    for (auto& answer : done) most = std::max(most, answer.turns);
    return most;
  }
  size_t waiting() const { return queue_.size(); }

  uint64_t count_between(const std::vector<Time>& times, Time from, Time to) const {
    return uint64_t(std::lower_bound(times.begin(), times.end(), to) - std::lower_bound(times.begin(), times.end(), from));
  }

 private:
  std::deque<ComposedAnswer> queue_;
  std::deque<ComposerFlit> recent_;
  std::map<uint16_t, std::vector<size_t>> by_line_;
  uint64_t arrived_ = 0, popped_ = 0;
  bool chosen_ = false, retraining_ = false, last_carried_ = false;
  unsigned drain_run_ = 0;        // new flits in a row by the drain rule
  ComposerFlit choice_;

  void sent(const Probes& before, Time when) {
    const Probes::Composer& composer = before.composer_state;
    ComposerFlit flit = choice_;
    flit.when = when;
    flit.send = before.tx_decided;
    bool fresh = before.tx_new_sent && flit.send == kSendNew;
    unsigned taken = fresh ? composer.pop : 0;
    if (fresh) {
      flit.rule = composer.rule;
      flit.answers = taken;
      flit.data = composer.data;
      flit.messages = unsigned((composer.slot0 >> 1) & 1) + unsigned((composer.slot0 >> 2) & 1);
      for (unsigned bit = 1; bit <= 4; ++bit) flit.messages += (composer.slot1 >> bit) & 1;
    }
    if (flit.send == kSendTraining) retraining_ = true;
    if (fresh && retraining_) {
      retraining_ = false;
      Drain drain;
      drain.resumed = when;
      drain.backlog = engine_answers > popped_ ? engine_answers - popped_ : 0;
      drain.done = drain.backlog == 0;
      drain.drained = when;
      drains.push_back(drain);
    }
    if (fresh && !drains.empty() && !drains.back().done) {
      Drain& drain = drains.back();
      ++drain.flits;
      if (drain.sent.size() < 32) drain.sent.push_back(flit);
      drain.carried += std::min<uint64_t>(taken, drain.backlog - drain.carried);
      if (drain.carried == drain.backlog) {
        drain.done = true;
        drain.drained = when;
      }
    }
    popped_ += taken;
    if (fresh) {
      ++new_flits;
      if (flit.data) ++chunk_flits;
      if (flit.messages) ++message_flits;
      if (keep_times && flit.data) chunk_times.push_back(when);
      if (keep_times && flit.messages) message_times.push_back(when);
      if (flit.waiting > 2) {
        ++backlog_flits;
        if (taken < 2 && drain_run_ >= kDrainRun) {
          ++backlog_cut;
        } else if (taken < 2) {
          if (!backlog_short) first_backlog_short = when;
          ++backlog_short;
        }
      }
      drain_run_ = flit.rule == kRuleDrain ? drain_run_ + 1 : 0;
      last_carried_ = taken > 0;
    }
    recent_.push_back(flit);
    if (recent_.size() > 2) recent_.pop_front();
    if (taken > flit.waiting) {
      error(when, "composer popped %u answers with %u at the composer by the watch", taken, flit.waiting);
      taken = flit.waiting;
    }

    // every answer left behind waits this flit
    for (size_t position = taken; position < flit.waiting; ++position) {
      ComposedAnswer& answer = queue_[position];
      if (!fresh) ++answer.other;
      else if (taken == 2) ++answer.behind;
      else ++answer.turns;
      if (answer.flits.size() < kFlitsKept) answer.flits.push_back(flit);
    }

    // answers that arrived in the choice's own cycle or after it, for their record only
    ComposerFlit unseen = flit;
    unseen.before_arrival = true;
    for (size_t position = flit.waiting; position < queue_.size(); ++position)
      if (queue_[position].flits.size() < kFlitsKept) queue_[position].flits.push_back(unseen);
    for (unsigned i = 0; i < taken; ++i) {
      ComposedAnswer answer = queue_.front();
      queue_.pop_front();
      answer.departed = when;
      answer.flits.push_back(flit);
      ++turn_counts[std::min<size_t>(size_t(answer.turns), turn_counts.size() - 1)];
      by_line_[answer.line].push_back(done.size());
      done.push_back(answer);
    }
  }

  void error(Time when, const char* format, ...) __attribute__((format(printf, 3, 4))) {
    if (errors.size() >= 10) return;
    char text[300];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    char stamped[340];
    std::snprintf(stamped, sizeof stamped, "%.2f ns: %s", when / 1000.0, text);
    errors.push_back(stamped);
  }
};

// Print one answer's way through the composer
inline void show_answer(TestContext& context, const char* label, const SnoopRecord& record,
                        const ComposedAnswer* answer) {
  double value = record.marked ? record.adjusted : record.raw;
  if (!answer) {
    context.progress("%s: line %04x %.2f ns, no composer record", label, record.line, value);
    return;
  }
  context.progress("%s: line %04x %s %.2f ns (raw %.2f), sent %.2f ns, at the composer from %.2f ns to %.2f ns "
                   "(%.2f ns), %d turns, %d flits behind two earlier answers, %d other flits",
                   label, record.line, record.marked ? "marked" : "clean", value, record.raw,
                   record.first_start / 1000.0, answer->arrived / 1000.0, answer->departed / 1000.0,
                   (answer->departed - answer->arrived) / 1000.0, answer->turns, answer->behind, answer->other);
  for (const ComposerFlit& flit : answer->before) context.progress("    before it: %s", flit.text().c_str());
  for (const ComposerFlit& flit : answer->flits) context.progress("    %s", flit.text().c_str());
}

// Count the composer turns that every answer waited, print the worst clean and marked snoops with
// their flits, and fail when an answer waited more than the allowed turns (a negative limit
// only prints)
struct TurnFigures {
  int most = 0;
  uint64_t over = 0;
  double clean_worst = 0, marked_worst = 0;
};

inline TurnFigures answer_turns(TestContext& context, const ComposerWatch& watch, const std::vector<SnoopRecord>& done,
                                const char* label, int limit = 1) {
  TurnFigures figures;
  for (auto& text : watch.errors) context.fail("composer watch: %s", text.c_str());
  if (watch.waiting()) context.fail("%zu answers still at the composer at the end of the run", watch.waiting());
  context.check(watch.done.size() == done.size(), "%zu answers left the composer, the bridge took %zu",
                watch.done.size(), done.size());
  std::string bins;
  for (size_t turns = 0; turns < watch.turn_counts.size(); ++turns)
    if (watch.turn_counts[turns])
      bins += std::to_string(watch.turn_counts[turns]) + " with " + std::to_string(turns) +
              (turns + 1 == watch.turn_counts.size() ? " or more, " : ", ");
  context.progress("answers by composer turns waited %s: %s%zu in all", label, bins.c_str(), watch.done.size());

  // join each snoop to its answer, and find the worst of each kind and the most turns
  const SnoopRecord* worst[2] = {nullptr, nullptr};
  const SnoopRecord* most = nullptr;
  const ComposedAnswer* most_answer = nullptr;
  uint64_t unmatched = 0;
  for (const SnoopRecord& record : done) {
    const ComposedAnswer* answer = watch.find(record.line, record.first_start, record.answer_end);
    if (!answer) {
      ++unmatched;
      continue;
    }
    double value = record.marked ? record.adjusted : record.raw;
    const SnoopRecord*& kind = worst[record.marked];
    if (!kind || value > (record.marked ? kind->adjusted : kind->raw)) kind = &record;
    if (answer->turns > figures.most || !most) {
      figures.most = std::max(figures.most, answer->turns);
      most = &record;
      most_answer = answer;
    }
    if (limit >= 0 && answer->turns > limit) ++figures.over;
  }
  context.check(unmatched == 0, "%llu answered snoops have no composer record", (unsigned long long)unmatched);
  if (worst[0]) {
    figures.clean_worst = worst[0]->raw;
    show_answer(context, "worst clean snoop", *worst[0], watch.find(worst[0]->line, worst[0]->first_start,
                                                                    worst[0]->answer_end));
  }
  if (worst[1]) {
    figures.marked_worst = worst[1]->adjusted;
    show_answer(context, "worst marked snoop", *worst[1], watch.find(worst[1]->line, worst[1]->first_start,
                                                                     worst[1]->answer_end));
  }
  if (most && most_answer && most_answer->turns > 0) show_answer(context, "most turns", *most, most_answer);
  context.figure(std::string("composer turns waited at most, ") + label, figures.most, "");
  if (limit >= 0)
    context.check(figures.over == 0, "%llu answers waited more than %d composer turn%s %s (most %d)",
                  (unsigned long long)figures.over, limit, limit == 1 ? "" : "s", label, figures.most);
  return figures;
}

// The answer backlog that each retrain after a given time left at the composer. The composer drains
// it at two answers a flit (Mantelet specification, Outbound flit composer), so while more answers
// wait than one flit can take every new flit must carry two, except the turn after 32 drain flits
// in a row, and the backlog must leave within half as many new flits plus one. Chunks and messages must still leave, in the drain and the 64 flit times after
// it, and in the 20 us after that, after every retrain. Each part is checked only when asked, and
// printed always.
struct DrainChecks {
  bool rate = false, movement = false;
};

inline void check_drains(TestContext& context, const ComposerWatch& watch, Time after, const char* label,
                         DrainChecks checks) {
  const Time tail = Time(64 * kFlitTime), later = Time(20000000);
  unsigned retrains = 0, backlogs = 0;
  for (const ComposerWatch::Drain& drain : watch.drains) {
    if (drain.resumed < after) continue;
    uint64_t during_chunks = watch.count_between(watch.chunk_times, drain.resumed, drain.drained + tail);
    uint64_t during_messages = watch.count_between(watch.message_times, drain.resumed, drain.drained + tail);
    uint64_t after_chunks = watch.count_between(watch.chunk_times, drain.drained + tail, drain.drained + tail + later);
    uint64_t after_messages =
        watch.count_between(watch.message_times, drain.drained + tail, drain.drained + tail + later);
    context.progress("%s: first new flit after the retrain at %.2f us with %llu answers waiting, %s in %llu new flits "
                     "(%.1f ns); %llu chunks and %llu message flits in the drain and 64 flit times after it, %llu "
                     "and %llu in the 20 us after that",
                     label, drain.resumed / 1e6, (unsigned long long)drain.backlog, drain.done ? "carried" : "not all carried",
                     (unsigned long long)drain.flits, (drain.drained - drain.resumed) / 1000.0,
                     (unsigned long long)during_chunks, (unsigned long long)during_messages,
                     (unsigned long long)after_chunks, (unsigned long long)after_messages);
    ++retrains;
    if (checks.movement)
      context.check(during_chunks && during_messages && after_chunks && after_messages,
                    "%s: chunks or messages stood still around the drain (%llu and %llu in it, %llu and %llu after)",
                    label, (unsigned long long)during_chunks, (unsigned long long)during_messages,
                    (unsigned long long)after_chunks, (unsigned long long)after_messages);
    if (drain.backlog <= 2) continue;
    ++backlogs;
    if (checks.rate)
      for (const ComposerFlit& flit : drain.sent) context.progress("    %s", flit.text().c_str());
    context.figure(std::string("answers waiting after the retrain, ") + label, double(drain.backlog), "");
    context.figure(std::string("new flits to carry them, ") + label, double(drain.flits), "");
    if (checks.rate)
      context.check(drain.done && drain.flits <= (drain.backlog + 1) / 2 + 1,
                    "%s: %llu answers waiting after the retrain took %llu new flits, %llu allowed", label,
                    (unsigned long long)drain.backlog, (unsigned long long)drain.flits,
                    (unsigned long long)((drain.backlog + 1) / 2 + 1));
  }
  context.progress("%s: %llu new flits chosen with more than two answers waiting, %llu of them with fewer than two "
                   "and %llu turns after a full drain run",
                   label, (unsigned long long)watch.backlog_flits, (unsigned long long)watch.backlog_short,
                   (unsigned long long)watch.backlog_cut);
  context.figure(std::string("new flits with fewer than two answers in a backlog, ") + label,
                 double(watch.backlog_short), "");
  if (checks.rate)
    context.check(watch.backlog_short == 0,
                  "%s: %llu new flits carried fewer than two answers while more than two waited, the first at %.2f us",
                  label, (unsigned long long)watch.backlog_short, watch.first_backlog_short / 1e6);
  if (checks.movement) context.check(retrains > 0, "%s: no retrain seen, so no drain was tested", label);
  if (checks.rate)
    context.check(backlogs > 0, "%s: no retrain left more than two answers waiting, so no drain was tested", label);
}

}  // namespace tb
