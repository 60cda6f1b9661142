// Agent model and memory of the cache case testbench

#include "model/agent/agent_model.hpp"

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "svdpi.h"

using namespace mantelet;

namespace {

constexpr unsigned NONE = 0xFFFF;

struct Expected {
    char kind;   // A answer, M message, L log entry, C current read
    unsigned opcode = 0, tag = 0, line = 0, version = NONE, writer = 0;
    unsigned thread = NONE, hit = NONE;
    bool forwards = false;
    bool from_cache = false;
    std::array<uint32_t, 3> words{};
};

struct Sent {
    uint16_t line;
    Line data;
    bool used = false;
};

struct Slot {
    unsigned opcode = 0;
    unsigned bank = 0;
    bool used = false;
};

struct CaseState {
    std::string name;
    std::unique_ptr<AgentModel> model;
    std::map<uint16_t, Line> memory;
    std::vector<Expected> expected;
    bool expect_no_log = false;
    std::vector<Message> answers;
    std::vector<Message> requests;
    std::vector<Message> completions;
    std::vector<Sent> lines;
    std::vector<LogEntry> logs;
    std::vector<CurrentRead> current_reads;
    std::map<uint32_t, std::array<Slot, 2>> slots;
    std::vector<std::string> errors;
    uint32_t time = 0;
    uint32_t newest = 0;
    unsigned next_chunk = 0;
    Line assembling;
    uint16_t assembling_line = 0;
};

CaseState state;

void fail(const char* text, ...)
{
    char buffer[512];
    va_list arguments;
    va_start(arguments, text);
    std::vsnprintf(buffer, sizeof buffer, text, arguments);
    va_end(arguments);
    state.errors.push_back(buffer);
}

uint64_t field(const svBitVecVal* words, unsigned high, unsigned low)
{
    uint64_t value = 0;
    for (unsigned bit = high + 1; bit-- > low;) value = (value << 1) | ((words[bit / 32] >> (bit % 32)) & 1);
    return value;
}

u128 wide(const svBitVecVal* words, unsigned count)
{
    u128 value = 0;
    for (unsigned i = count; i-- > 0;) value = (value << 32) | words[i];
    return value;
}

Line contents(unsigned version, unsigned writer, uint16_t line, unsigned corrupt)
{
    Line data = pattern_line(version, writer, line);
    if (corrupt < 16) data.words[corrupt] ^= 1;
    return data;
}

void message_pass(unsigned bank, uint32_t index, unsigned slot)
{
    Pass pass;
    pass.kind = PassKind::message;
    pass.bank = bank;
    pass.index = index;
    pass.slot = slot;
    state.model->pass(pass);
}

// Find the message of a channel that a pass names and pass it
void channel_pass(unsigned bank, uint32_t index, unsigned low, unsigned high, unsigned kind)
{
    auto found = state.slots.find(index);
    if (found != state.slots.end())
        for (unsigned slot = 0; slot < 2; slot++) {
            Slot& entry = found->second[slot];
            if (entry.used || entry.bank != bank || entry.opcode < low || entry.opcode > high) continue;
            entry.used = true;
            message_pass(bank, index, slot);
            return;
        }
    fail("bank %u pass of kind %u names flit %u with no such message", bank, kind, index);
}

std::string line_text(const Line& data)
{
    char buffer[16];
    std::snprintf(buffer, sizeof buffer, "%08x", data.words[0]);
    return buffer;
}

// Compare one stream per bank in order, every item listed
void compare_stream(const char* what, const std::vector<Message>& seen, char kind, bool completions)
{
    for (unsigned bank = 0; bank < BANKS; bank++) {
        std::vector<Message> got;
        std::vector<const Expected*> want;
        for (const Message& message : seen)
            if (bank_of(message.line) == bank) got.push_back(message);
        for (const Expected& expect : state.expected)
            if (expect.kind == kind && bank_of(expect.line) == bank &&
                (kind == 'A' || (expect.opcode == OP_MEM_DATA || expect.opcode == OP_CMP) == completions))
                want.push_back(&expect);
        for (size_t i = 0; i < got.size() || i < want.size(); i++) {
            if (i >= got.size()) {
                fail("missing %s %s tag %u line %04x", what, outbound_name(want[i]->opcode), want[i]->tag,
                     want[i]->line);
            } else if (i >= want.size()) {
                fail("unlisted %s %s", what, got[i].text(false).c_str());
            } else if (got[i].opcode != want[i]->opcode || got[i].line != want[i]->line ||
                       (kind == 'M' && got[i].tag != want[i]->tag)) {
                fail("%s %s, expected %s tag %u line %04x", what, got[i].text(false).c_str(),
                     outbound_name(want[i]->opcode), want[i]->tag, want[i]->line);
            }
        }
    }
}

}  // namespace

extern "C" {

void case_begin(const char* name)
{
    state = CaseState();
    state.name = name;
    state.model = std::make_unique<AgentModel>();
    state.model->set_request_times(true);
    std::array<ThreadSettings, THREADS> settings{};
    state.model->set_threads(settings, 0xFF);
    state.model->start_threads();
}

// Preloads, into the model and the memory behind the cache alike
void case_preload_word(int line, int word)
{
    StateWord decoded = StateWord::decode((uint32_t)word);
    state.model->preload_word((uint16_t)line, decoded);
    state.memory[(uint16_t)line] = pattern_line(decoded.ver, WRITER_HOST, (uint16_t)line);
}

void case_preload_line(int line, int version, int writer, int corrupt)
{
    Line data = contents((unsigned)version, (unsigned)writer, (uint16_t)line, (unsigned)corrupt);
    state.model->preload_line((uint16_t)line, data);
    state.memory[(uint16_t)line] = data;
}

// Form one inbound chunk of a pattern line
void case_data_chunk(int line, int version, int writer, int corrupt, int address, int chunk, svBitVecVal* body)
{
    Line data = contents((unsigned)version, (unsigned)writer, (uint16_t)line, (unsigned)corrupt);
    u128 value = chunk_body(data, (uint16_t)address, (unsigned)chunk);
    for (unsigned i = 0; i < 3; i++) body[i] = (uint32_t)(value >> (32 * i));
}

// Memory beats: beat b holds words 4b to 4b+3, word 4b first
void case_memory_read(int line, int beat, svBitVecVal* data)
{
    auto found = state.memory.find((uint16_t)line);
    for (unsigned w = 0; w < 4; w++) data[w] = found == state.memory.end() ? 0 : found->second.words[4 * beat + w];
}

void case_memory_write(int line, int beat, const svBitVecVal* data)
{
    Line& stored = state.memory[(uint16_t)line];
    for (unsigned w = 0; w < 4; w++) stored.words[4 * beat + w] = data[w];
}

// A switch of CONTROL bit 2 as the decoder records it, given before the model sees its flit
void case_switch(int index, int enable) { state.model->snoop_current_switch((uint32_t)index, enable != 0); }

void case_time(int time)
{
    state.time = (uint32_t)time;
    state.model->inbound_time(state.time);
}

// An accepted flit at the engine's port
void case_flit(int kind, const svBitVecVal* body, int index)
{
    RxFlit rx;
    rx.type = (unsigned)kind;
    rx.body = wide(body, 3);
    rx.index = (uint32_t)index;
    rx.time = (uint32_t)index;
    state.model->flit(rx);
    state.newest = rx.index;
    if (rx.type != FLIT_MSG) return;
    Flit flit;
    flit.body = rx.body;
    auto& slots = state.slots[rx.index];
    for (unsigned s = 0; s < 2; s++) {
        Message message = flit.slot(s);
        slots[s] = {message.opcode, bank_of(message.line), false};
    }
}

// One bank's pass record in stage M
void case_pass(int bank, const svBitVecVal* record)
{
    unsigned kind = (unsigned)field(record, 117, 114);
    bool attached = field(record, 113, 113);
    uint16_t line = (uint16_t)((field(record, 112, 100) << 3) | (unsigned)bank);
    unsigned tag = (unsigned)field(record, 99, 92);
    uint32_t pass_time = (uint32_t)field(record, 31, 0);

    // The record carries the low 12 bits of its flit indexes
    auto flit_of = [](uint32_t low) { return state.newest - ((state.newest - low) & 0xFFFu); };
    uint32_t index = flit_of((uint32_t)field(record, 88, 77));
    uint32_t response_index = flit_of((uint32_t)field(record, 76, 65));
    Pass pass;
    pass.bank = (unsigned)bank;
    switch (kind) {
    case 0: case 1: case 2:
        if (attached) channel_pass(bank, response_index, OP_GO, OP_GO_FLIP, kind);
        channel_pass(bank, index, OP_SNP_DATA, OP_SNP_CUR, kind);
        break;
    case 3: channel_pass(bank, response_index, OP_GO, OP_GO_FLIP, kind); break;
    case 4: case 5: channel_pass(bank, index, OP_MEM_RD, OP_MEM_WR, kind); break;
    case 6:
        pass.kind = PassKind::victim;
        pass.line = line;
        state.model->pass(pass);
        break;
    case 7: case 8: case 9: case 10: case 12:
        pass.kind = kind == 10 ? PassKind::timeout : PassKind::operation;
        pass.thread = tag >> 5;
        pass.slot = tag & 31;
        pass.index = pass_time;
        if (kind != 10) {
            pass.op = kind == 7 ? OpKind::read : kind == 8 ? OpKind::write : kind == 9 ? OpKind::flip : OpKind::current;
            pass.line = line;
            pass.check_operation = true;
        }
        state.model->pass(pass);
        break;
    default: break;
    }
}

// A device request leaving with its credit, its 16-bit TIME placed beside the current TIME
void case_request_sent(int tag, int time)
{
    uint32_t full = state.time + (uint32_t)(int32_t)(int16_t)(uint16_t)((uint16_t)time - (uint16_t)state.time);
    state.model->request_sent((unsigned)tag, full);
}

void case_answer(int opcode, int line)
{
    state.model->answer((unsigned)opcode, (uint16_t)line);
    Message message;
    message.opcode = (unsigned)opcode;
    message.line = (uint16_t)line;
    state.answers.push_back(message);
}

void case_message(const svBitVecVal* slot, int completion)
{
    Message message = Message::unpack(field(slot, 47, 0));
    state.model->message(message);
    (completion ? state.completions : state.requests).push_back(message);
}

void case_chunk(const svBitVecVal* body)
{
    u128 value = wide(body, 3);
    state.model->chunk(value);
    unsigned index = chunk_index(value);
    if (index != state.next_chunk) {
        fail("outbound chunk %u where chunk %u was due", index, state.next_chunk);
        state.next_chunk = 0;
        if (index != 0) return;
    }
    if (index == 0) {
        state.assembling = Line();
        state.assembling_line = chunk_address(value);
    }
    chunk_store(state.assembling, value);
    if (++state.next_chunk < 6) return;
    state.next_chunk = 0;
    state.lines.push_back({state.assembling_line, state.assembling, false});
}

void case_log(const svBitVecVal* entry)
{
    LogEntry decoded = LogEntry::from_words({entry[2], entry[1], entry[0]});
    state.model->log_arrival(decoded);
    state.logs.push_back(decoded);
}

// Expectations of the case
void case_expect(int kind, int a, int b, int c, int d, int e)
{
    Expected expect;
    expect.kind = (char)kind;
    if (kind == 'A') {
        expect.opcode = (unsigned)a;
        expect.line = (unsigned)b;
        expect.forwards = c != 0;
        expect.version = (unsigned)d;
        expect.writer = (unsigned)e;
    } else if (kind == 'M') {
        expect.opcode = (unsigned)a;
        expect.tag = (unsigned)b;
        expect.line = (unsigned)c;
        expect.version = (unsigned)d;
        expect.writer = (unsigned)e;
    } else if (kind == 'L') {
        expect.words = {(uint32_t)a, (uint32_t)b, (uint32_t)c};
        expect.line = expect.words[1] >> 16;
    } else if (kind == 'C') {
        expect.line = (unsigned)a;
        expect.from_cache = b != 0;
        expect.hit = (unsigned)c;
        expect.version = (unsigned)d;
        expect.thread = (unsigned)e;
    } else if (kind == 'N') {
        state.expect_no_log = true;
        return;
    }
    state.expected.push_back(expect);
}

// A current read as the bank hands it to the cache, with the source that the cache chose
void case_current(int line, int thread, int hit, int version, int from_cache)
{
    CurrentRead read;
    read.line = (uint16_t)line;
    read.thread = (unsigned)thread;
    read.hit = hit != 0;
    read.version = (unsigned)version;
    read.from_cache = from_cache != 0;
    state.current_reads.push_back(read);
}

// A register value at the engine's ports: the model's check, and the case's own
void case_register(int address, int value, int expected)
{
    state.model->check_register((unsigned)address, (uint32_t)value);
    if (value != expected) fail("register %04x reads %08x, expected %08x", address, value, expected);
}

// A final state word: the model's check, and the case's own when it names one
void case_word(int line, int word, int expected, int named)
{
    state.model->check_word((uint16_t)line, (uint32_t)word);
    if (named && word != expected) fail("word of %04x is %05x, expected %05x", line, word, expected);
}

// Compare everything and print the case's failures, returning their number
int case_finish()
{
    compare_stream("answer", state.answers, 'A', false);
    compare_stream("device request", state.requests, 'M', false);
    compare_stream("completion", state.completions, 'M', true);

    // Each forwarded line and MEM_DATA line, in order per address, as the pattern named
    for (const Expected& expect : state.expected) {
        bool carries = (expect.kind == 'A' && expect.forwards) || (expect.kind == 'M' && expect.opcode == OP_MEM_DATA);
        if (!carries) continue;
        Sent* sent = nullptr;
        for (Sent& candidate : state.lines)
            if (!candidate.used && candidate.line == expect.line) {
                sent = &candidate;
                break;
            }
        if (!sent) {
            fail("no outbound line of %04x for %s", expect.line, outbound_name(expect.opcode));
            continue;
        }
        sent->used = true;
        if (expect.version == NONE) continue;
        Line want = pattern_line(expect.version, expect.writer, (uint16_t)expect.line);
        if (!(sent->data == want)) {
            unsigned differing = 0;
            for (unsigned w = 0; w < 16; w++) differing += sent->data.words[w] != want.words[w];
            fail("line %04x for %s has header %s and %u words off, expected version %u of writer %u", expect.line,
                 outbound_name(expect.opcode), line_text(sent->data).c_str(), differing, expect.version,
                 expect.writer);
        }
    }
    for (const Sent& sent : state.lines)
        if (!sent.used) fail("unlisted outbound line %04x with header %s", sent.line, line_text(sent.data).c_str());
    if (state.next_chunk != 0) fail("an outbound line ends after chunk %u", state.next_chunk - 1);

    // Current reads per bank in order, when the case names any
    bool names_current = false;
    for (const Expected& expect : state.expected) names_current = names_current || expect.kind == 'C';
    for (unsigned bank = 0; names_current && bank < BANKS; bank++) {
        std::vector<const CurrentRead*> got;
        std::vector<const Expected*> want;
        for (const CurrentRead& read : state.current_reads)
            if (bank_of(read.line) == bank) got.push_back(&read);
        for (const Expected& expect : state.expected)
            if (expect.kind == 'C' && bank_of(expect.line) == bank) want.push_back(&expect);
        for (size_t i = 0; i < got.size() || i < want.size(); i++) {
            if (i >= got.size()) {
                fail("missing current read of %04x", want[i]->line);
                continue;
            }
            const CurrentRead& read = *got[i];
            if (i >= want.size()) {
                fail("unlisted current read of %04x", read.line);
                continue;
            }
            const Expected& expect = *want[i];
            bool ok = read.line == expect.line && read.from_cache == expect.from_cache &&
                      (expect.hit == NONE || read.hit == (expect.hit != 0)) &&
                      (expect.version == NONE || read.version == expect.version) &&
                      (expect.thread == NONE || read.thread == expect.thread);
            if (!ok)
                fail("current read of thread %u line %04x %s from the %s at version %u, expected line %04x from the %s",
                     read.thread, read.line, read.hit ? "hits" : "allocates nothing",
                     read.from_cache ? "cache" : "memory", read.version, expect.line,
                     expect.from_cache ? "cache" : "memory");
        }
    }

    // Log entries per source in order
    for (unsigned source = 0; source <= AgentModel::DECODER_SOURCE; source++) {
        std::vector<LogEntry> got;
        std::vector<LogEntry> want;
        for (const LogEntry& entry : state.logs)
            if (AgentModel::source_of(entry) == source) got.push_back(entry);
        for (const Expected& expect : state.expected)
            if (expect.kind == 'L' && AgentModel::source_of(LogEntry::from_words(expect.words)) == source)
                want.push_back(LogEntry::from_words(expect.words));
        for (size_t i = 0; i < got.size() || i < want.size(); i++) {
            if (i >= got.size()) fail("missing log entry %s", want[i].text().c_str());
            else if (i >= want.size()) fail("unlisted log entry %s", got[i].text().c_str());
            else if (!(got[i] == want[i]))
                fail("log entry %s, expected %s", got[i].text().c_str(), want[i].text().c_str());
        }
    }
    if (state.expect_no_log && !state.logs.empty()) fail("%zu log entries where none is expected", state.logs.size());

    // The model's own verdict
    state.model->finish();
    for (const Report& report : state.model->reports()) fail("model: %s", report.text.c_str());

    for (size_t i = 0; i < state.errors.size() && i < 10; i++)
        std::printf("  %s: %s\n", state.name.c_str(), state.errors[i].c_str());
    if (state.errors.size() > 10) std::printf("  %s: %zu more\n", state.name.c_str(), state.errors.size() - 10);
    std::fflush(stdout);
    return (int)state.errors.size();
}

}  // extern "C"
