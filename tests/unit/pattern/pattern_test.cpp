// Pattern and chunk helpers against the C++ model

#include "Vpattern_harness.h"
#include "model/common/mantelet.hpp"
#include "verilated.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

using namespace mantelet;

namespace {

// Slots of the write buffer, as in the cache package
constexpr unsigned WRITE_BUFFER_LINES = 8;

// A raw pointer, so that an exit from $fatal does not destroy the model after its context
Vpattern_harness* top = nullptr;
std::mt19937_64 rng;
std::string plant;
int trace_line = -1;
uint64_t cycle = 0;
unsigned failures = 0;
unsigned checks = 0;
unsigned reported = 0;

unsigned random_below(unsigned limit) { return (unsigned)(rng() % limit); }
bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }
uint32_t random_word() { return (uint32_t)rng(); }

void fail(const char* section, const std::string& text)
{
    failures++;
    if (reported++ < 20) std::printf("FAIL %s: %s (cycle %llu)\n", section, text.c_str(), (unsigned long long)cycle);
}

void expect(bool good, const char* section, const std::string& text)
{
    checks++;
    if (!good) fail(section, text);
}

// Wide signals
template <std::size_t N> void set_words(VlWide<N>& wide, const uint32_t* words)
{
    for (std::size_t i = 0; i < N; i++) wide[i] = words[i];
}

template <std::size_t N> bool same_words(const VlWide<N>& wide, const uint32_t* words, std::size_t count)
{
    for (std::size_t i = 0; i < count; i++)
        if (wide[i] != words[i]) return false;
    return true;
}

uint64_t field(const uint32_t* words, unsigned low, unsigned width)
{
    uint64_t value = 0;
    for (unsigned i = 0; i < width; i++) value |= (uint64_t)((words[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
    return value;
}

void body_words(u128 body, uint32_t* words)
{
    for (int i = 0; i < 3; i++) words[i] = (uint32_t)(body >> (32 * i));
}

std::string hex_words(const uint32_t* words, int count)
{
    std::string text;
    char buffer[12];
    for (int i = count - 1; i >= 0; i--) {
        std::snprintf(buffer, sizeof buffer, "%08x", words[i]);
        text += buffer;
    }
    return text;
}

Line random_line()
{
    Line line;
    for (auto& word : line.words) word = random_word();
    return line;
}

void flip_bit(Line& line, unsigned bit) { line.words[bit / 32] ^= 1u << (bit % 32); }

// Clock
void tick()
{
    top->clock = 1;
    top->eval();
    top->clock = 0;
    top->eval();
    cycle++;
}

void idle_inputs()
{
    top->lc_beat_valid = 0;
    top->cs_line_valid = 0;
    top->cs_chunk_ready = 0;
    top->wb_chunk_in_valid = 0;
    top->wb_check_ready = 0;
    top->wb_find_valid = 0;
    top->wb_take_valid = 0;
    top->wb_release_valid = 0;
}

void reset_units()
{
    idle_inputs();
    top->reset = 1;
    for (int i = 0; i < 4; i++) tick();
    top->reset = 0;
    tick();
}

// ----------------------------------------------------------------------------------------------
// Package functions

void test_functions()
{
    const char* section = "functions";
    unsigned start = failures;

    // Headers: edges, every single bit, then random
    std::vector<uint32_t> headers = {0u, 0xFFFFFFFFu, PATTERN_SALT, ~PATTERN_SALT};
    for (int b = 0; b < 32; b++) headers.push_back(1u << b);
    while (headers.size() < 20000) headers.push_back(random_word());

    for (std::size_t n = 0; n < headers.size(); n++) {
        uint32_t header = headers[n];
        Line pattern = pattern_line(header_version(header), header_writer(header), header_line(header));
        top->fn_header = header ^ (plant == "pattern" && n == 77 ? 0x400u : 0u);
        top->fn_version = header_version(header);
        top->fn_writer = header_writer(header);
        top->fn_line = header_line(header);
        top->fn_word = header;
        for (unsigned beat = 0; beat < 4; beat++) {
            top->fn_beat = beat;
            top->eval();
            expect(same_words(top->fn_pattern_beat, &pattern.words[4 * beat], 4), section,
                   "pattern_beat header " + hex_words(&header, 1) + " beat " + std::to_string(beat));
        }
        uint32_t expected_header = pattern_header(header_version(header), header_writer(header), header_line(header));
        expect(top->fn_pattern_header == expected_header, section, "pattern_header " + hex_words(&header, 1));
        uint32_t follow[4];
        uint32_t state = header;
        for (auto& word : follow) word = state = xorshift32(state);
        expect(same_words(top->fn_pattern_follow, follow, 4), section, "pattern_follow " + hex_words(&header, 1));
    }
    std::printf("pattern-test: pattern_beat, pattern_header and pattern_follow over %zu headers\n", headers.size());

    // Chunks of random lines, both ways
    for (int n = 0; n < 4000; n++) {
        Line data = random_line();
        Line applied = data;
        uint16_t address = (uint16_t)random_word();
        if (plant == "chunk" && n == 1234) flip_bit(applied, 300);
        set_words(top->fn_line_bits, applied.words.data());
        top->fn_line = address;
        for (unsigned k = 0; k < 8; k++) {
            top->fn_chunk_index = k;
            top->eval();
            uint32_t expected[3] = {0, 0, k << 29};
            if (k < 6) body_words(chunk_body(data, address, k), expected);
            expect(same_words(top->fn_chunk, expected, 3), section,
                   "chunk_from_line chunk " + std::to_string(k) + " got " + hex_words(&top->fn_chunk[0], 3) +
                       " expected " + hex_words(expected, 3));
        }

        // Store a body of any index, with junk in the zero bits
        Line stored = data;
        unsigned k = random_below(8);
        u128 body = ((u128)random_word() << 64) | ((u128)random_word() << 32) | random_word();
        body = (body & ~((u128)7 << 93)) | ((u128)k << 93);
        chunk_store(stored, body);
        uint32_t words[3];
        body_words(body, words);
        set_words(top->fn_line_bits, data.words.data());
        if (plant == "chunk" && n == 2345) words[0] ^= 1;
        set_words(top->fn_body, words);
        top->eval();
        expect(same_words(top->fn_line_from_chunk, stored.words.data(), 16), section,
               "line_bits_from_chunk chunk " + std::to_string(k));
    }
    std::printf("pattern-test: chunk_from_line and line_bits_from_chunk over 4000 lines\n");
    std::printf("pattern-test: functions %s\n", failures == start ? "passed" : "FAILED");
}

// ----------------------------------------------------------------------------------------------
// Line checker

struct CheckCase {
    Line data;
    uint16_t line = 0;
    unsigned version = 0;
    bool host_write = false;
    bool in_order = true;
    bool corrupt = false;
    bool stale = false;
};

// The model's rule, with writer 8 required of a host write
CheckCase make_check_case(unsigned kind)
{
    CheckCase c;
    c.line = (uint16_t)random_word();
    c.host_write = chance(0.5);
    unsigned version = random_below(4096);
    unsigned writer = c.host_write ? WRITER_HOST : random_below(9);
    uint16_t header_address = c.line;
    c.version = version;
    switch (kind) {
    case 1: c.version = (version + 1 + random_below(4095)) & 0xFFF; break;
    case 3: header_address = (uint16_t)(c.line ^ (1 + random_below(0xFFFF))); break;
    case 4: writer = 9 + random_below(7); break;
    case 5: c.host_write = true; writer = random_below(8); break;
    default: break;
    }
    c.data = pattern_line(version, writer, header_address);
    switch (kind) {
    case 2: flip_bit(c.data, 32 + random_below(480)); break;
    case 6: flip_bit(c.data, random_below(32)); break;
    case 7: c.data = random_line(); break;
    case 8: for (int w = 0; w < 4; w++) c.data.words[4 * (1 + random_below(3)) + w] = 0; break;
    case 9: c.in_order = false; break;
    default: break;
    }
    LineCheck model = check_line(c.data, c.line, c.version);
    c.corrupt = model.corrupt || (c.host_write && header_writer(c.data.words[0]) != WRITER_HOST) || !c.in_order;
    c.stale = !c.corrupt && model.stale;
    return c;
}

void test_checker()
{
    const char* section = "line_checker";
    unsigned start = failures;
    unsigned counts[3] = {0, 0, 0};
    reset_units();
    const int lines = 30000;
    for (int n = 0; n < lines; n++) {
        unsigned kind = n < 10000 ? 0 : random_below(10);
        CheckCase c = make_check_case(kind);
        Line applied = c.data;
        if (plant == "checker" && n == 4321) flip_bit(applied, 200);
        counts[c.corrupt ? 2 : c.stale ? 1 : 0]++;
        // A line out of order has its beats moved, or only their numbers, so the data still chains
        std::vector<unsigned> order = {0, 1, 2, 3};
        bool numbers_only = false;
        if (!c.in_order) {
            order = chance(0.5) ? std::vector<unsigned>{0, 2, 1, 3} : std::vector<unsigned>{0, 1, 3};
            numbers_only = chance(0.5);
        }
        for (std::size_t i = 0; i < order.size(); i++) {
            while (chance(0.3)) {
                top->lc_beat_valid = 0;
                tick();
                expect(!top->lc_result_valid, section, "result without a beat 3");
            }
            unsigned beat = order[i];
            top->lc_beat_valid = 1;
            top->lc_beat = beat;
            set_words(top->lc_data, &applied.words[4 * (numbers_only ? i : beat)]);
            // Present the line's expectations with beat 0 only
            top->lc_expected_line = beat == 0 ? c.line : (uint16_t)random_word();
            top->lc_expected_version = beat == 0 ? c.version : random_below(4096);
            top->lc_host_write = beat == 0 ? c.host_write : chance(0.5);
            tick();
            if (beat != 3) {
                expect(!top->lc_result_valid, section, "result before beat 3");
                continue;
            }
            expect(top->lc_result_valid, section, "no result the cycle after beat 3");
            char text[160];
            std::snprintf(text, sizeof text, "line %d kind %u: corrupt %u stale %u header %08x, expected %u %u %08x", n,
                          kind, top->lc_corrupt, top->lc_stale, top->lc_header, c.corrupt, c.stale, c.data.words[0]);
            expect(top->lc_corrupt == c.corrupt && top->lc_stale == c.stale && top->lc_header == c.data.words[0],
                   section, text);
        }
    }
    top->lc_beat_valid = 0;
    tick();
    expect(!top->lc_result_valid, section, "result after the last line");
    std::printf("pattern-test: line_checker over %d lines (%u good, %u stale, %u corrupt)\n", lines, counts[0],
                counts[1], counts[2]);
    std::printf("pattern-test: line_checker %s\n", failures == start ? "passed" : "FAILED");
}

// ----------------------------------------------------------------------------------------------
// Chunk sender

struct SentLine {
    Line data;
    uint16_t line;
};

unsigned run_sender(int lines, double valid_rate, double ready_rate, const char* section)
{
    std::deque<SentLine> pending;
    std::deque<u128> expected;
    for (int n = 0; n < lines; n++) {
        SentLine s;
        s.line = (uint16_t)random_word();
        s.data = chance(0.5) ? random_line() : pattern_line(random_below(4096), random_below(9), s.line);
        for (unsigned k = 0; k < 6; k++) expected.push_back(chunk_body(s.data, s.line, k));
        if (plant == "sender" && n == 500) flip_bit(s.data, 128 * (n % 4) + 77);
        pending.push_back(s);
    }
    unsigned beat = 0;
    uint64_t start = cycle;
    uint64_t limit = cycle + (uint64_t)lines * 60 + 1000;
    while (!expected.empty() && cycle < limit) {
        bool offer = !pending.empty() && chance(valid_rate);
        top->cs_line_valid = offer;
        if (offer) {
            top->cs_beat = plant == "order" && pending.size() == 100 ? beat ^ 1 : beat;
            top->cs_line_address = pending.front().line;
            set_words(top->cs_data, &pending.front().data.words[4 * beat]);
        }
        top->cs_chunk_ready = chance(ready_rate);
        top->eval();
        bool beat_taken = offer && top->cs_line_ready;
        if (top->cs_chunk_valid && top->cs_chunk_ready) {
            uint32_t words[3];
            body_words(expected.front(), words);
            expect(same_words(top->cs_chunk, words, 3), section,
                   "chunk " + hex_words(&top->cs_chunk[0], 3) + " expected " + hex_words(words, 3));
            expected.pop_front();
        }
        tick();
        if (beat_taken && ++beat == 4) {
            beat = 0;
            pending.pop_front();
        }
    }
    expect(expected.empty(), section, std::to_string(expected.size()) + " chunks never left");
    top->cs_line_valid = 0;
    top->cs_chunk_ready = 1;
    for (int i = 0; i < 4; i++) {
        tick();
        expect(!top->cs_chunk_valid, section, "chunk after the last line");
    }
    top->cs_chunk_ready = 0;
    return (unsigned)(cycle - start);
}

void test_sender()
{
    const char* section = "chunk_sender";
    unsigned start = failures;
    reset_units();
    run_sender(3000, 0.7, 0.6, section);
    unsigned cycles = run_sender(300, 1.0, 1.0, section);
    std::printf("pattern-test: chunk_sender over 3,300 lines, 300 at full rate in %u cycles (%.2f a line)\n", cycles,
                (cycles - 4) / 300.0);
    expect(cycles <= 300 * 6 + 8, section, "full rate slower than six cycles a line");
    std::printf("pattern-test: chunk_sender %s\n", failures == start ? "passed" : "FAILED");
}

// ----------------------------------------------------------------------------------------------
// Write buffer

struct HeldCopy {
    Line data;
    bool checked = false;   // its check has left toward the bank
    unsigned taken = 0;
};

struct Check {
    uint16_t line;
    unsigned version;
    unsigned writer;
    bool corrupt;
};

struct Chunk {
    unsigned index;
    uint16_t line;
    u128 body;
};

void test_buffer()
{
    const char* section = "write_buffer";
    unsigned start = failures;
    reset_units();

    std::map<uint16_t, std::deque<HeldCopy>> held;   // copies of a line, oldest first
    std::deque<Check> expected_checks[8];
    std::deque<Chunk> stream;
    unsigned busy = 0;   // slots taken, counted as the buffer does
    unsigned most_busy = 0;
    unsigned lines_sent = 0, abandoned = 0, junk = 0, duplicates = 0, corrupt = 0, takes = 0, releases = 0;
    bool planted = false;
    bool next_take = false;
    uint16_t next_line = 0;

    // Lines to send: most good, some corrupt, some abandoned part way, some a second copy
    auto queue_line = [&]() {
        uint16_t line;
        bool duplicate = false;
        if (!held.empty() && chance(0.05)) {
            auto it = held.begin();
            std::advance(it, random_below((unsigned)held.size()));
            if (it->second.size() == 1) {
                line = it->first;
                duplicate = true;
            } else
                line = (uint16_t)random_word();
        } else
            line = (uint16_t)random_word();
        if (!duplicate && held.count(line)) line = (uint16_t)(line ^ 0x8000);
        if (!duplicate && held.count(line)) return;

        unsigned kind = random_below(20);
        unsigned version = random_below(4096);
        Line data = pattern_line(version, WRITER_HOST, line);
        if (kind == 1) flip_bit(data, 32 + random_below(480));
        if (kind == 2) data = pattern_line(version, WRITER_HOST, (uint16_t)(line + 1));
        if (kind == 3) data = pattern_line(version, random_below(8), line);
        if (kind == 4) data = random_line();

        // Abandon a line part way, so the next chunk 0 takes its slot
        if (kind == 5) {
            unsigned last = random_below(5);
            uint16_t gone = chance(0.5) ? line : (uint16_t)random_word();
            Line junk_line = random_line();
            for (unsigned k = 0; k <= last; k++) stream.push_back({k, gone, chunk_body(junk_line, gone, k)});
            abandoned++;
        }

        Line applied = data;
        if (plant == "buffer" && !planted && kind == 0 && lines_sent > 200) {
            flip_bit(applied, 260);
            planted = true;
        }
        for (unsigned k = 0; k < 6; k++) {
            // Chunks out of order, repeated or of another line, which must be ignored
            if (k > 0 && chance(0.04)) {
                unsigned wrong = 1 + random_below(7);
                if (wrong == k) wrong = wrong == 7 ? 1 : wrong + 1;
                u128 body = ((u128)random_word() << 64) | ((u128)random_word() << 32) | random_word();
                body = (body & (((u128)1 << 93) - 1)) | ((u128)wrong << 93);
                stream.push_back({wrong, line, body});
                junk++;
            }
            if (k > 0 && chance(0.02)) {
                Line junk_line = random_line();
                uint16_t other = (uint16_t)(line ^ 0x0100);
                stream.push_back({k, other, chunk_body(junk_line, other, k)});
                junk++;
            }
            stream.push_back({k, line, chunk_body(applied, line, k)});
        }

        LineCheck model = check_line(data, line, 0);
        uint32_t header = data.words[0];
        Check c{line, header_version(header), header_writer(header),
                model.corrupt || header_writer(header) != WRITER_HOST};
        if (c.corrupt) corrupt++;
        expected_checks[line & 7].push_back(c);
        HeldCopy copy;
        copy.data = data;
        held[line].push_back(copy);
        busy++;
        most_busy = std::max(most_busy, busy);
        lines_sent++;
        if (duplicate) duplicates++;
    };

    std::deque<uint16_t> arrived;   // lines whose chunk 5 has gone in, for the check order
    const unsigned target = 6000;
    uint64_t limit = cycle + 400000;
    while (cycle < limit) {
        // Chunk input, filling every slot at times
        unsigned room = plant == "overflow" ? WRITE_BUFFER_LINES + 1 : WRITE_BUFFER_LINES;
        if (stream.empty() && lines_sent < target && busy < room) queue_line();
        bool send = !stream.empty() && chance(0.75);
        top->wb_chunk_in_valid = send;
        if (send) {
            const Chunk& chunk = stream.front();
            uint32_t words[3];
            body_words(chunk.body, words);
            if (chunk.line == trace_line) std::printf("trace %llu: chunk %u line %u\n", (unsigned long long)cycle, chunk.index, chunk.line);
            top->wb_chunk_in_index = chunk.index;
            top->wb_chunk_in_line = chunk.line;
            set_words(top->wb_chunk_in, words);
            stream.pop_front();
        }

        // Checks toward the banks
        uint8_t ready = 0;
        for (int b = 0; b < 8; b++)
            if (chance(0.4)) ready |= 1 << b;
        top->wb_check_ready = ready;
        for (int b = 0; b < 8; b++) {
            if (!((top->wb_check_valid >> b) & 1) || !((ready >> b) & 1)) continue;
            const uint32_t* words = &top->wb_check[0];
            uint16_t line = (uint16_t)field(words, 33 * b + 17, 16);
            unsigned version = (unsigned)field(words, 33 * b + 5, 12);
            unsigned writer = (unsigned)field(words, 33 * b + 1, 4);
            bool bad = field(words, 33 * b, 1);
            if (expected_checks[b].empty()) {
                fail(section, "check for line " + std::to_string(line) + " that no line produced");
                continue;
            }
            if (line == trace_line) std::printf("trace %llu: check corrupt %u\n", (unsigned long long)cycle, bad);
            Check c = expected_checks[b].front();
            expected_checks[b].pop_front();
            char text[160];
            std::snprintf(text, sizeof text, "bank %d check line %04x ver %u writer %u corrupt %u, expected %04x %u %u %u",
                          b, line, version, writer, bad, c.line, c.version, c.writer, c.corrupt);
            expect(line == c.line && version == c.version && writer == c.writer && bad == c.corrupt, section, text);
            auto it = held.find(c.line);
            if (it != held.end())
                for (auto& copy : it->second)
                    if (!copy.checked) {
                        copy.checked = true;
                        break;
                    }
        }

        // Take a beat of the line found last cycle, and now and then release a line whose oldest
        // copy is checked
        std::vector<uint16_t> ready_lines;
        for (auto& entry : held)
            if (entry.second.front().checked) ready_lines.push_back(entry.first);
        bool take = next_take;
        uint16_t take_line = next_line;
        unsigned take_beat = random_below(4);
        top->wb_take_valid = take;
        top->wb_take_line = take_line;
        top->wb_take_beat = take_beat;
        Line take_expected;
        if (take) take_expected = held[take_line].front().data;

        bool release = false;
        uint16_t release_line = 0;
        if (!ready_lines.empty() && chance(0.12)) {
            release_line = chance(0.3) && take ? take_line : ready_lines[random_below((unsigned)ready_lines.size())];
            if (held[release_line].front().taken >= 2 || chance(0.2)) release = true;
        }
        top->wb_release_valid = release;
        top->wb_release_line = release_line;

        // Find the line of the next take, as the cache does when it decides a job, leaving out a
        // line released in this cycle
        std::vector<uint16_t> next_lines;
        for (uint16_t line : ready_lines)
            if (!release || line != release_line) next_lines.push_back(line);
        next_take = !next_lines.empty() && chance(0.6);
        next_line = next_take ? next_lines[random_below((unsigned)next_lines.size())] : 0;
        top->wb_find_valid = next_take;
        top->wb_find_line = next_line;
        tick();

        if (take_line == trace_line && take) std::printf("trace %llu: take beat %u copies %zu\n", (unsigned long long)cycle - 1, take_beat, held[take_line].size());
        if (release_line == trace_line && release) std::printf("trace %llu: release copies %zu\n", (unsigned long long)cycle - 1, held[release_line].size());
        if (take) {
            takes++;
            held[take_line].front().taken++;
            expect(same_words(top->wb_take_data, &take_expected.words[4 * take_beat], 4), section,
                   "take line " + std::to_string(take_line) + " beat " + std::to_string(take_beat) + " got " +
                       hex_words(&top->wb_take_data[0], 4) + " expected " +
                       hex_words(&take_expected.words[4 * take_beat], 4));
        }
        if (release) {
            releases++;
            auto& copies = held[release_line];
            copies.pop_front();
            if (copies.empty()) held.erase(release_line);
            busy--;
        }

        bool checks_left = false;
        for (auto& queue : expected_checks) checks_left |= !queue.empty();
        if (lines_sent >= target && stream.empty() && held.empty() && !checks_left) break;
    }

    // Nothing more may come out
    idle_inputs();
    top->wb_check_ready = 0xFF;
    for (int i = 0; i < 20; i++) {
        tick();
        expect(top->wb_check_valid == 0, section, "check after the last line");
    }
    expect(held.empty(), section, std::to_string(held.size()) + " lines never released");
    for (int b = 0; b < 8; b++)
        expect(expected_checks[b].empty(), section,
               std::to_string(expected_checks[b].size()) + " checks never offered to bank " + std::to_string(b));
    std::printf("pattern-test: write_buffer over %u lines (%u corrupt, %u second copies, %u abandoned, %u stray "
                "chunks), %u takes, %u releases, at most %u lines held, %llu cycles\n",
                lines_sent, corrupt, duplicates, abandoned, junk, takes, releases, most_busy, (unsigned long long)cycle);
    std::printf("pattern-test: write_buffer %s\n", failures == start ? "passed" : "FAILED");
}

}  // namespace

int main(int argc, char** argv)
{
    uint64_t seed = 1;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
        else if (!std::strcmp(argv[i], "--plant") && i + 1 < argc) plant = argv[++i];
        else if (!std::strcmp(argv[i], "--trace-line") && i + 1 < argc) trace_line = std::atoi(argv[++i]);
        else if (argv[i][0] != '+') {
            std::fprintf(stderr, "usage: %s [--seed N] [--plant pattern|chunk|checker|sender|buffer|order|overflow] [--trace-line N]\n", argv[0]);
            return 2;
        }
    }
    rng.seed(seed);
    Verilated::commandArgs(argc, argv);
    top = new Vpattern_harness;
    top->clock = 0;
    idle_inputs();
    top->eval();

    if (!plant.empty()) std::printf("pattern-test: planted fault in %s\n", plant.c_str());
    std::printf("pattern-test: seed %llu\n", (unsigned long long)seed);
    test_functions();
    test_checker();
    test_sender();
    test_buffer();
    top->final();
    delete top;

    std::printf("%u checks, %u failed\n", checks, failures);
    return failures == 0 && checks > 0 ? 0 : 1;
}
