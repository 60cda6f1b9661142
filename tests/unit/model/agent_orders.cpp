// Agent model order and observation tests

#include "model/agent/agent_model.hpp"
#include "reference.hpp"

#include <vector>

using namespace reference;
namespace m = mantelet;

namespace {

Tally tally;

// Agent model driven pass by pass
class Bench {
public:
    m::AgentModel model;
    std::vector<m::Message> answers, messages;
    std::vector<m::OutLine> lines;
    std::vector<m::LogEntry> log;

    explicit Bench(bool generate = true)
    {
        model.set_generate(generate);
        std::array<m::ThreadSettings, m::THREADS> none{};
        model.set_threads(none, 0xFF);
        model.start_threads();
    }

    void word(unsigned line, unsigned dev, unsigned host, bool device_bias, unsigned version)
    {
        model.preload_word((uint16_t)line, m::StateWord::decode(state_word(dev, host, device_bias, false, version)));
    }

    // Feed one message flit, return its index
    uint32_t flit(uint64_t slot0, uint64_t slot1 = 0)
    {
        m::RxFlit rx;
        rx.type = m::FLIT_MSG;
        rx.body = message_body(slot0, slot1);
        rx.index = model.flits_fed();
        model.flit(rx);
        return rx.index;
    }

    void idle(unsigned count)
    {
        for (unsigned i = 0; i < count; i++) flit(0);
    }

    void message(uint32_t index, unsigned slot_number, unsigned line)
    {
        m::Pass pass;
        pass.kind = m::PassKind::message;
        pass.bank = line & 7u;
        pass.index = index;
        pass.slot = slot_number;
        run(pass);
    }

    void operation(unsigned thread, unsigned number, m::OpKind kind, unsigned line)
    {
        m::Pass pass;
        pass.kind = m::PassKind::operation;
        pass.bank = line & 7u;
        pass.thread = thread;
        pass.slot = number % m::TRACKER_SLOTS;
        pass.index = model.flits_fed();
        pass.op = kind;
        pass.line = (uint16_t)line;
        pass.check_operation = true;
        run(pass);
    }

    void timeout(unsigned thread, unsigned slot_number, unsigned line)
    {
        m::Pass pass;
        pass.kind = m::PassKind::timeout;
        pass.bank = line & 7u;
        pass.thread = thread;
        pass.slot = slot_number;
        pass.index = model.flits_fed();
        run(pass);
    }

    void contents(unsigned line, unsigned version, unsigned writer, int corrupt_word = -1)
    {
        Line data = pattern(version, writer, line);
        if (corrupt_word >= 0) data[corrupt_word] ^= 1u;
        m::Line held;
        for (unsigned w = 0; w < 16; w++) held.words[w] = data[w];
        model.preload_line((uint16_t)line, held);
    }

    void victim(unsigned line)
    {
        m::Pass pass;
        pass.kind = m::PassKind::victim;
        pass.bank = line & 7u;
        pass.line = (uint16_t)line;
        run(pass);
    }

    void run(const m::Pass& pass)
    {
        model.pass(pass);
        m::PassOutput out = model.take_output();
        answers.insert(answers.end(), out.answers.begin(), out.answers.end());
        messages.insert(messages.end(), out.messages.begin(), out.messages.end());
        lines.insert(lines.end(), out.lines.begin(), out.lines.end());
        log.insert(log.end(), out.log.begin(), out.log.end());
        log.insert(log.end(), out.checker_log.begin(), out.checker_log.end());
    }

    std::string reports() const
    {
        std::string text;
        for (const m::Report& report : model.reports()) text += report.text + "; ";
        return text;
    }

    bool said(const std::string& word) const
    {
        for (const m::Report& report : model.reports())
            if (report.text.find(word) != std::string::npos) return true;
        return false;
    }

    uint32_t state(unsigned line) const { return model.word((uint16_t)line).encode(); }
};

bool line_is(const m::OutLine& out, unsigned line, unsigned version, unsigned writer)
{
    Line expected = pattern(version, writer, line);
    for (unsigned i = 0; i < 16; i++)
        if (out.data.words[i] != expected[i]) return false;
    return out.known && out.line == line;
}

std::string out_text(const std::vector<m::OutLine>& lines)
{
    std::string text;
    for (const m::OutLine& out : lines)
        text += hex(out.line) + " op " + std::to_string(out.opcode) + " header " + hex(out.data.words[0]) + "; ";
    return text;
}

constexpr unsigned K = 0x0300, L = 0x0308;

// Arbiter rule 1: a snoop's own-line response jumps an older response of the bank
void combined_pass()
{
    std::printf("combined pass\n");
    Bench bench;
    bench.word(K, 0, 0, false, 1);
    bench.word(L, 0, 0, false, 2);
    bench.operation(0, 0, m::OpKind::read, K);
    bench.operation(0, 1, m::OpKind::read, L);
    uint32_t first = bench.flit(slot(4, 0, K, 1));
    uint32_t second = bench.flit(slot(4, 1, L, 1), slot(2, 0, L, 0));

    // Pass GO L and SNP_INV L together, then the older GO K
    bench.message(second, 0, L);
    bench.message(second, 1, L);
    bench.message(first, 0, K);
    bench.model.finish();
    tally.check(bench.model.clean(), "GO of the snooped line passes ahead of an older GO", bench.reports());
    tally.check(bench.answers.size() == 1 && bench.answers[0].opcode == m::OP_RSP_I && bench.answers[0].line == L,
                "snoop answered RSP_I after its GO S");
    tally.check(bench.state(L) == state_word(0, 2, false, false, 2) && bench.state(K) == state_word(1, 0, false, false, 1),
                "L ends DEV I, HOST A; K ends DEV S, HOST I");
}

void illegal_orders()
{
    std::printf("illegal orders\n");

    // Snoop ahead of an earlier GO of its line
    {
        Bench bench;
        bench.word(L, 0, 0, false, 2);
        bench.operation(0, 0, m::OpKind::read, L);
        uint32_t index = bench.flit(slot(4, 0, L, 1), slot(2, 0, L, 0));
        bench.message(index, 1, L);
        bench.message(index, 0, L);
        bench.model.finish();
        tally.check(!bench.model.clean(), "snoop that overtakes the GO of its line is reported", bench.reports());
    }

    // Responses out of arrival order with no snoop waiting
    {
        Bench bench;
        bench.word(K, 0, 0, false, 1);
        bench.word(L, 0, 0, false, 2);
        bench.operation(0, 0, m::OpKind::read, K);
        bench.operation(0, 1, m::OpKind::read, L);
        uint32_t first = bench.flit(slot(4, 0, K, 1));
        uint32_t second = bench.flit(slot(4, 1, L, 1));
        bench.message(second, 0, L);
        bench.message(first, 0, K);
        bench.model.finish();
        tally.check(!bench.model.clean(), "responses of one bank out of arrival order are reported", bench.reports());
    }

    // Snoops of one bank out of arrival order
    {
        Bench bench;
        bench.word(K, 2, 0, false, 1);
        bench.word(L, 2, 0, false, 2);
        uint32_t first = bench.flit(slot(1, 0, K, 0));
        uint32_t second = bench.flit(slot(1, 0, L, 0));
        bench.message(second, 0, L);
        bench.message(first, 0, K);
        bench.model.finish();
        tally.check(!bench.model.clean(), "snoops of one bank out of arrival order are reported", bench.reports());
    }
}

// A request times out 4,096 accepted flits after its pass
void timeouts()
{
    std::printf("time-out boundary\n");
    for (unsigned wait : {4095u, 4096u}) {
        Bench bench;
        bench.word(K, 0, 0, false, 1);
        bench.idle(3);
        bench.operation(0, 0, m::OpKind::read, K);
        bench.idle(wait);
        bench.timeout(0, 0, K);
        bench.model.finish();
        if (wait == 4095) {
            tally.check(!bench.model.clean(), "time-out 4,095 flits after the request is reported", bench.reports());
        } else {
            auto expected = log_words(7, 0, 0, state_word(0, 0, false, true, 1), K, 0, 4099);
            tally.check(bench.model.clean() && bench.log.size() == 1 && bench.log[0].words() == expected,
                        "time-out 4,096 flits after the request logs class 7 at TIME 4,099",
                        bench.reports() + (bench.log.empty() ? "no entry" : bench.log[0].text()));
        }
    }
}

constexpr unsigned A = 0x0013, B = 0x0413;

// The snoop passes ahead of the victim pass that a miss scheduled
void snoop_before_victim()
{
    std::printf("snoop and eviction\n");
    Bench bench;
    bench.word(A, 2, 0, false, 9);
    bench.word(B, 0, 0, false, 1);
    bench.operation(0, 0, m::OpKind::write, A);
    bench.operation(1, 0, m::OpKind::read, B);
    tally.check(!bench.model.pending_victims(3).empty() && bench.model.pending_victims(3).front() == A,
                "miss on B schedules a victim pass on A");

    // Snoop first: DEV M answers with the line of version 10 by thread 0
    uint32_t index = bench.flit(slot(1, 0, A, 0));
    bench.message(index, 0, A);
    tally.check(bench.answers.size() == 1 && bench.answers[0].opcode == m::OP_RSP_S_FWD_M,
                "snoop before the victim answers RSP_S_FWD_M");
    tally.check(bench.lines.size() == 1 && line_is(bench.lines[0], A, 10, 0), "forwarded line is version 10 of thread 0",
                out_text(bench.lines));

    // Victim pass then sets DEV I; the host's read returns version 10; the read of B then hits
    bench.victim(A);
    uint32_t read = bench.flit(slot(6, 5, A, 1));
    bench.message(read, 0, A);
    bench.operation(1, 0, m::OpKind::read, B);
    bench.model.finish();
    tally.check(bench.model.clean(), "snoop-then-victim order is legal", bench.reports());
    tally.check(bench.state(A) == state_word(0, 1, false, false, 10), "victim leaves DEV I, HOST S, version 10");
    tally.check(bench.lines.size() == 2 && line_is(bench.lines[1], A, 10, 0), "MEM_DATA after the victim is version 10",
                out_text(bench.lines));
    tally.check(bench.log.empty(), "nothing logged", bench.log.empty() ? "" : bench.log[0].text());
    tally.check(bench.messages.size() == 2 && bench.messages[1].opcode == m::OP_RD_SHARED && bench.messages[1].line == B,
                "read of B presented again after the victim pass sends RD_SHARED");
}

// Owed reads follow earlier accesses of the set and precede later ones
void owed_order()
{
    std::printf("owed data order\n");
    Bench bench;
    bench.word(A, 2, 0, false, 4);
    bench.operation(0, 0, m::OpKind::write, A);

    // SNP_DATA owes version 5; the later write (after RD_OWN and GO E) makes version 6
    uint32_t first = bench.flit(slot(1, 0, A, 0));
    bench.message(first, 0, A);
    bench.operation(0, 1, m::OpKind::write, A);
    uint32_t grant = bench.flit(slot(4, 1, A, 2));
    bench.message(grant, 0, A);

    // SNP_INV owes version 6; a write of B in the same set after it must not reach the owed line
    uint32_t second = bench.flit(slot(2, 0, A, 0));
    bench.message(second, 0, A);
    bench.word(B, 2, 0, true, 30);
    bench.operation(1, 0, m::OpKind::write, B);
    while (!bench.model.pending_victims(3).empty()) bench.victim(bench.model.pending_victims(3).front());
    bench.operation(1, 0, m::OpKind::write, B);
    bench.model.finish();

    tally.check(bench.model.clean(), "passes are legal", bench.reports());
    tally.check(bench.answers.size() == 2 && bench.answers[0].opcode == m::OP_RSP_S_FWD_M &&
                    bench.answers[1].opcode == m::OP_RSP_I_FWD_M,
                "answers RSP_S_FWD_M then RSP_I_FWD_M");
    tally.check(bench.lines.size() == 2 && line_is(bench.lines[0], A, 5, 0),
                "first owed line is version 5, ahead of the later write", out_text(bench.lines));
    tally.check(bench.lines.size() == 2 && line_is(bench.lines[1], A, 6, 0),
                "second owed line is version 6, after the write and ahead of the write of B", out_text(bench.lines));
}

// Tag rules: pinned, waiting and kept sets schedule no victim pass
void tag_rules()
{
    std::printf("cache tag rules\n");
    constexpr unsigned C = 0x0813;

    // A miss on a set pinned by RD_SHARED retries without a victim pass until the GO
    {
        Bench bench;
        bench.word(A, 0, 0, false, 3);
        bench.word(B, 2, 0, false, 8);
        bench.operation(0, 0, m::OpKind::read, A);
        bench.operation(1, 0, m::OpKind::write, B);
        tally.check(bench.model.pending_victims(3).empty(), "miss on a pinned set schedules no victim pass");
        uint32_t grant = bench.flit(slot(4, 0, A, 1));
        bench.message(grant, 0, A);
        bench.operation(1, 0, m::OpKind::write, B);
        tally.check(bench.model.pending_victims(3).size() == 1, "miss after the GO schedules the victim pass");
        bench.victim(A);
        bench.operation(1, 0, m::OpKind::write, B);
        bench.model.finish();
        tally.check(bench.model.clean() && bench.state(A) == state_word(0, 0, false, false, 3) &&
                        bench.state(B) == state_word(3, 0, false, false, 9),
                    "GO S read, then the victim pass, then the write of B", bench.reports());
    }

    // A miss on a waiting set retries without a second victim pass
    {
        Bench bench;
        bench.word(A, 2, 0, false, 3);
        bench.word(B, 2, 0, false, 8);
        bench.word(C, 2, 0, false, 20);
        bench.operation(0, 0, m::OpKind::write, A);
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, C);
        tally.check(bench.model.pending_victims(3).size() == 1 && bench.model.pending_victims(3).front() == A,
                    "miss on a waiting set schedules no second victim pass");

        // The victim pass gives the set to B, and C misses on the set kept for B without a victim pass
        bench.victim(A);
        bench.operation(2, 0, m::OpKind::write, C);
        tally.check(bench.model.pending_victims(3).empty(), "miss on a set kept for B schedules nothing");
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, C);
        tally.check(bench.model.pending_victims(3).size() == 1 && bench.model.pending_victims(3).front() == B,
                    "once B has taken effect, C schedules the victim pass on B");
        bench.victim(B);
        bench.operation(2, 0, m::OpKind::write, C);
        bench.model.finish();
        tally.check(bench.model.clean() && bench.state(B) == state_word(0, 0, false, false, 9) &&
                        bench.state(C) == state_word(3, 0, false, false, 21),
                    "B and C written in turn", bench.reports());
    }

    // A waiting set turns back the held line even where no request would be sent
    {
        Bench bench;
        bench.word(A, 2, 0, false, 3);
        bench.word(B, 2, 0, false, 8);
        bench.operation(0, 0, m::OpKind::write, A);
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, A);
        bench.operation(3, 0, m::OpKind::read, A);
        tally.check(bench.state(A) == state_word(3, 0, false, false, 4) && bench.lines.empty() &&
                        bench.model.counters().waiting_turned_back == 2,
                    "write and read of the held line DEV M on a waiting set are turned back");

        // After the victim pass the set is kept for B, so A is turned back again and schedules nothing
        bench.victim(A);
        bench.operation(2, 0, m::OpKind::write, A);
        tally.check(bench.model.pending_victims(3).empty() && bench.model.counters().kept_turned_back == 1,
                    "write of A on the set kept for B is turned back and schedules nothing");

        // B takes effect and clears the kept bit, then A misses and schedules the victim pass on B
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, A);
        tally.check(bench.model.pending_victims(3).size() == 1 && bench.model.pending_victims(3).front() == B,
                    "once B has taken effect, A schedules the victim pass on B");
        bench.victim(B);
        bench.operation(2, 0, m::OpKind::write, A);
        tally.check(bench.state(A) == state_word(0, 0, false, true, 4) && bench.messages.size() == 1 &&
                        bench.messages[0].opcode == m::OP_RD_OWN,
                    "A from DEV I sends RD_OWN after the victim pass on B");

        // GO E completes the write, and the read of A then hits DEV M
        uint32_t grant = bench.flit(slot(4, 2 << 5, A, 2));
        bench.message(grant, 0, A);
        bench.operation(3, 0, m::OpKind::read, A);
        bench.model.finish();
        tally.check(bench.model.clean() && bench.state(A) == state_word(3, 0, false, false, 5) &&
                        bench.state(B) == state_word(0, 0, false, false, 9),
                    "write of A at version 5, then its read, B left at version 9", bench.reports());
    }

    // The narrower rule, which turns back only requests, lets the held line's write take effect
    {
        Bench bench;
        bench.model.set_waiting_rule(m::WaitingRule::requests);
        bench.word(A, 2, 0, false, 3);
        bench.word(B, 2, 0, false, 8);
        bench.operation(0, 0, m::OpKind::write, A);
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, A);
        tally.check(bench.state(A) == state_word(3, 0, false, false, 5) &&
                        bench.model.counters().waiting_turned_back == 0,
                    "requests-only rule: write of the held line DEV M takes effect on a waiting set");
    }

    // A request on the held line of a waiting set waits for the victim pass
    {
        Bench bench;
        bench.word(A, 1, 1, false, 3);
        bench.word(B, 2, 0, false, 8);
        bench.operation(0, 0, m::OpKind::read, A);
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, A);
        tally.check(bench.messages.empty(), "write of the held line that needs RD_OWN waits while the set waits");
        bench.victim(A);
        tally.check(bench.model.clean(), "victim pass finds the set unpinned", bench.reports());
    }

    // A testbench that shows RD_OWN on a waiting set is told
    {
        Bench bench(false);
        bench.word(A, 1, 1, false, 3);
        bench.word(B, 2, 0, false, 8);
        bench.operation(0, 0, m::OpKind::read, A);
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, A);
        m::Message request;
        request.opcode = m::OP_RD_OWN;
        request.tag = 2 << 5;
        request.line = A;
        bench.model.message(request);
        bench.model.finish();
        tally.check(bench.said("never sent"), "RD_OWN sent on a waiting set is reported", bench.reports());
    }

    // With the held line let through a waiting set, the victim pass finds the set pinned
    {
        Bench bench;
        bench.model.set_waiting_rule(m::WaitingRule::other_lines);
        bench.word(A, 1, 1, false, 3);
        bench.word(B, 2, 0, false, 8);
        bench.operation(0, 0, m::OpKind::read, A);
        bench.operation(1, 0, m::OpKind::write, B);
        bench.operation(2, 0, m::OpKind::write, A);
        bench.victim(A);
        tally.check(bench.said("pins its set"), "victim pass on a pinned set is reported", bench.reports());
    }
}

// Thread read data: the checker logs, the word stays
void read_data_check()
{
    std::printf("thread read data check\n");

    // Stale at an operation pass, logged at TIME of the pass
    {
        Bench bench;
        bench.word(A, 1, 1, false, 7);
        bench.contents(A, 6, 3);
        bench.idle(5);
        bench.operation(2, 0, m::OpKind::read, A);
        auto expected = log_words(4, 2, 0, state_word(1, 1, false, false, 7), A, 0x0063, 5);
        tally.check(bench.log.size() == 1 && bench.log[0].words() == expected,
                    "stale read logs class 4 with the header's version and writer at TIME 5",
                    bench.log.empty() ? "no entry" : bench.log[0].text());
        tally.check(bench.state(A) == state_word(1, 1, false, false, 7), "stale read leaves VER 7");
        bench.operation(2, 1, m::OpKind::read, A);
        tally.check(bench.log.size() == 2, "second read of the same data logs again");
    }

    // Corrupt at a GO pass, logged at TIME of the GO pass
    {
        Bench bench;
        bench.word(A, 0, 0, false, 7);
        bench.contents(A, 7, 8, 9);
        bench.operation(2, 0, m::OpKind::read, A);
        uint32_t grant = bench.flit(slot(4, 64, A, 1));
        bench.idle(2);
        bench.model.inbound_time(bench.model.flits_fed());
        bench.message(grant, 0, A);
        auto expected = log_words(5, 2, 0, state_word(0, 0, false, true, 7), A, 0x0078, 3);
        tally.check(bench.log.size() == 1 && bench.log[0].words() == expected,
                    "corrupt read at GO S logs class 5 with the word before the GO at TIME 3",
                    bench.log.empty() ? "no entry" : bench.log[0].text());
        tally.check(bench.state(A) == state_word(1, 0, false, false, 7), "corrupt read leaves HOST I");
    }
}

// Check mode: a forwarded line carries the version of its snoop pass
void owed_version()
{
    std::printf("owed data version\n");
    auto play = [](unsigned version) {
        Bench bench(false);
        bench.word(A, 3, 0, false, 4);
        uint32_t snoop = bench.flit(slot(1, 0, A, 0));
        bench.message(snoop, 0, A);
        Line data = pattern(version, 8, A);
        for (unsigned k = 0; k < 6; k++) bench.model.chunk(chunk(data, A, k));
        bench.model.answer(m::OP_RSP_S_FWD_M, A);
        bench.model.finish();
        return bench;
    };
    tally.check(play(4).model.clean(), "forwarded line of version 4 after a snoop at version 4: clean",
                play(4).reports());
    Bench later = play(5);
    tally.check(later.said("version 5") && later.said("version 4"),
                "forwarded line of version 5 after a snoop at version 4 is reported", later.reports());
}

// Check mode: a grant joined to its snoop forwards the line that its waiting write made
void combined_write_forward()
{
    std::printf("combined pass with a waiting write\n");
    auto play = [](unsigned version) {
        Bench bench(false);
        bench.word(L, 0, 0, false, 2);
        bench.operation(0, 0, m::OpKind::write, L);
        m::Message request;
        request.opcode = m::OP_RD_OWN;
        request.line = L;
        bench.model.message(request);
        uint32_t index = bench.flit(slot(4, 0, L, 2), slot(2, 0, L, 0));
        bench.message(index, 0, L);
        bench.message(index, 1, L);
        Line data = pattern(version, 0, L);
        for (unsigned k = 0; k < 6; k++) bench.model.chunk(chunk(data, L, k));
        bench.model.answer(m::OP_RSP_I_FWD_M, L);
        bench.model.finish();
        return bench;
    };
    Bench fresh = play(3);
    tally.check(fresh.model.clean() && fresh.state(L) == state_word(0, 2, false, false, 3),
                "GO E and SNP_INV in one flit forward version 3 of the waiting write: clean", fresh.reports());
    Bench old = play(2);
    tally.check(old.said("version 2") && old.said("version 3"),
                "the same pass forwarding the version before the write is reported", old.reports());
}

// Check mode compares what a testbench saw
void observations()
{
    std::printf("observation checks\n");
    auto play = [](bool wrong_log, bool wrong_answer) {
        Bench bench(false);
        bench.word(0x0201, 0, 2, false, 4);
        uint32_t index = bench.flit(slot(2, 0, 0x0201, 0));
        bench.message(index, 0, 0x0201);
        m::LogEntry entry = m::LogEntry::from_words(
            log_words(1, 8, 2, state_word(0, 2, false, false, 4), 0x0201, 0, wrong_log ? 1 : 0));
        bench.model.log_arrival(entry);
        bench.model.answer(wrong_answer ? m::OP_RSP_S : m::OP_RSP_I, 0x0201);
        bench.model.finish();
        return bench.model.clean();
    };
    tally.check(play(false, false), "class 1 entry and RSP_I as predicted: clean");
    tally.check(!play(true, false), "class 1 entry with a wrong flit index is reported");
    tally.check(!play(false, true), "RSP_S instead of RSP_I is reported");
}

}  // namespace

int main()
{
    combined_pass();
    illegal_orders();
    timeouts();
    snoop_before_victim();
    owed_order();
    tag_rules();
    read_data_check();
    owed_version();
    combined_write_forward();
    observations();
    return tally.finish("agent");
}
