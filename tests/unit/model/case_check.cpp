// Strict directed case checker

#include "model/agent/agent_model.hpp"
#include "reference.hpp"

#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <vector>

namespace m = mantelet;

namespace {

struct CaseError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

using Words = std::vector<std::string>;

uint32_t number(const std::string& text)
{
    if (text.empty()) throw CaseError("missing number");
    char* end = nullptr;
    unsigned long value = std::strtoul(text.c_str(), &end, 0);
    if (*end) throw CaseError("bad number '" + text + "'");
    return (uint32_t)value;
}

std::map<std::string, std::string> keys(const Words& words, size_t first)
{
    std::map<std::string, std::string> result;
    for (size_t i = first; i < words.size(); i++) {
        size_t equal = words[i].find('=');
        if (equal == std::string::npos) throw CaseError("expected key=value, found '" + words[i] + "'");
        result[words[i].substr(0, equal)] = words[i].substr(equal + 1);
    }
    return result;
}

const std::string& need(const std::map<std::string, std::string>& given, const char* key)
{
    auto found = given.find(key);
    if (found == given.end()) throw CaseError(std::string("missing ") + key + "=");
    return found->second;
}

unsigned letter(const std::string& text, const char* letters)
{
    for (unsigned i = 0; letters[i]; i++)
        if (text.size() == 1 && text[0] == letters[i]) return i;
    throw CaseError("bad state letter '" + text + "'");
}

unsigned message_state(const std::string& text)
{
    if (text == "I") return 0;
    if (text == "S") return 1;
    if (text == "E" || text == "A") return 2;
    unsigned value = number(text);
    if (value > 3) throw CaseError("state code above 3");
    return value;
}

unsigned opcode(const std::string& text, bool inbound)
{
    int code = inbound ? m::inbound_opcode(text) : m::outbound_opcode(text);
    if (code >= 0) return (unsigned)code;
    unsigned value = number(text);
    if (value > 15) throw CaseError("bad opcode '" + text + "'");
    return value;
}

bool parse_bias(const std::string& text)
{
    if (text == "device") return true;
    if (text != "host") throw CaseError("bias is host or device");
    return false;
}

// State word from dev=... host=... bias=... busy=... ver=...
uint32_t word_of(const std::map<std::string, std::string>& given)
{
    return reference::state_word(letter(need(given, "dev"), "ISEM"), letter(need(given, "host"), "ISAU"),
                                 parse_bias(need(given, "bias")), number(need(given, "busy")) != 0,
                                 number(need(given, "ver")));
}

// State word from a number or DEV/HOST/BIAS/BUSY/VER, as in M/I/host/0/5
uint32_t state_text(const std::string& text)
{
    if (text.find('/') == std::string::npos) return number(text);
    std::vector<std::string> parts;
    std::stringstream split(text);
    for (std::string part; std::getline(split, part, '/');) parts.push_back(part);
    if (parts.size() != 5) throw CaseError("state is DEV/HOST/BIAS/BUSY/VER");
    return reference::state_word(letter(parts[0], "ISEM"), letter(parts[1], "ISAU"), parse_bias(parts[2]),
                                 number(parts[3]) != 0, number(parts[4]));
}

std::string word_text(uint32_t word)
{
    static const char* dev = "ISEM";
    static const char* host = "ISAU";
    char text[64];
    std::snprintf(text, sizeof text, "%c/%c/%s/%u/%u", dev[(word >> 16) & 3], host[(word >> 14) & 3],
                  (word >> 13 & 1) ? "device" : "host", (word >> 12) & 1, word & 0xFFF);
    return text;
}

std::string entry_text(const m::LogEntry& entry)
{
    char text[160];
    std::snprintf(text, sizeof text, "class=%u thread=%u opcode=%u state=%s line=0x%04x detail=0x%04x index=%u",
                  entry.class_code, entry.thread, entry.opcode, word_text(entry.state_before).c_str(), entry.line,
                  entry.detail, entry.index);
    return text;
}

struct Waiting {
    uint32_t index;
    unsigned slot;
    uint16_t line;
    bool request;
    bool write;
};

struct Expect {
    int line;
    Words words;
};

class Case {
public:
    explicit Case(const std::string& path) : path_(path) {}
    bool run();

private:
    void event(const Words& words);
    void feed(unsigned type, reference::u128 body);
    void pass(const m::Pass& pass);
    void victims(unsigned bank);
    void release();
    std::string check();
    std::string at(int line) const { return path_ + ":" + std::to_string(line); }

    std::string path_;
    std::string name_;
    m::AgentModel model_;
    std::array<m::ThreadSettings, m::THREADS> settings_{};
    uint8_t seeded_ = 0;
    bool started_ = false;
    int line_ = 0;
    std::vector<Waiting> waiting_;
    std::map<uint16_t, int> announced_;
    std::array<uint32_t, m::THREADS> issued_{};
    std::map<unsigned, uint16_t> request_line_;
    std::vector<m::Message> answers_, messages_;
    std::vector<m::OutLine> lines_;
    std::vector<m::LogEntry> log_;
    std::vector<Expect> expects_;
    std::map<uint64_t, int> event_lines_;
    bool victims_named_ = false;

    // Device requests leave in pass order against the card's device-request credits
    void send_requests();
    unsigned credits_ = m::DEV_REQ_CREDITS;
    std::deque<m::Message> unsent_;
};

void Case::pass(const m::Pass& pass)
{
    event_lines_[model_.events() + 1] = line_;
    model_.inbound_time(model_.flits_fed());
    model_.pass(pass);

    // Collect the outputs of this pass
    m::PassOutput out = model_.take_output();
    answers_.insert(answers_.end(), out.answers.begin(), out.answers.end());
    for (const m::Message& message : out.messages) {
        messages_.push_back(message);
        if (message.opcode == m::OP_RD_SHARED || message.opcode == m::OP_RD_OWN || message.opcode == m::OP_FLIP_REQ)
            request_line_[message.tag] = message.line;
        if (message.opcode >= m::OP_RD_SHARED && message.opcode <= m::OP_BIAS_HOST) unsent_.push_back(message);
    }
    send_requests();
    lines_.insert(lines_.end(), out.lines.begin(), out.lines.end());
    log_.insert(log_.end(), out.log.begin(), out.log.end());
    log_.insert(log_.end(), out.checker_log.begin(), out.checker_log.end());
    log_.insert(log_.end(), out.decoder_log.begin(), out.decoder_log.end());
}

void Case::send_requests()
{
    for (; credits_ > 0 && !unsent_.empty(); unsent_.pop_front()) {
        credits_--;
        if (unsent_.front().opcode != m::OP_BIAS_HOST) model_.request_sent(unsent_.front().tag, model_.flits_fed());
    }
}

void Case::victims(unsigned bank)
{
    if (victims_named_) return;
    while (!model_.pending_victims(bank).empty()) {
        m::Pass victim;
        victim.kind = m::PassKind::victim;
        victim.bank = bank;
        victim.line = model_.pending_victims(bank).front();
        pass(victim);
    }
}

void Case::feed(unsigned type, reference::u128 body)
{
    m::RxFlit rx;
    rx.type = type;
    rx.body = body;
    rx.index = model_.flits_fed();
    rx.time = rx.index;
    event_lines_[model_.events() + 1] = line_;
    model_.flit(rx);
    m::PassOutput out = model_.take_output();
    log_.insert(log_.end(), out.decoder_log.begin(), out.decoder_log.end());
}

// Pass every message whose turn has come, host requests in order per bank
void Case::release()
{
    std::array<bool, m::BANKS> blocked{};
    for (auto item = waiting_.begin(); item != waiting_.end();) {
        unsigned bank = item->line & 7u;
        if (item->request && (blocked[bank] || (item->write && announced_[item->line] > 0))) {
            blocked[bank] = true;
            ++item;
            continue;
        }
        m::Pass next;
        next.kind = m::PassKind::message;
        next.bank = bank;
        next.index = item->index;
        next.slot = item->slot;
        pass(next);
        item = waiting_.erase(item);
    }
}

void Case::event(const Words& words)
{
    const std::string& verb = words[0];

    // Configuration and expectations
    if (verb == "thread") {
        if (words.size() != 11 || words[2] != "seed" || words[4] != "mix" || words[7] != "lines")
            throw CaseError("thread <t> seed <n> mix <read> <write> lines <base> <mask>");
        unsigned t = number(words[1]);
        if (t >= m::THREADS) throw CaseError("no thread " + words[1]);
        settings_[t] = {number(words[3]), number(words[5]), number(words[6]), (uint16_t)number(words[8]),
                        (uint16_t)number(words[9])};
        seeded_ |= 1u << t;
        return;
    }
    if (verb == "word") {
        if (words.size() != 7) throw CaseError("word <line> dev= host= bias= busy= ver=");
        model_.preload_word((uint16_t)number(words[1]), m::StateWord::decode(word_of(keys(words, 2))));
        return;
    }
    if (verb == "expect") {
        if (words.size() < 2) throw CaseError("expect needs a kind");
        expects_.push_back({line_, words});
        return;
    }
    if (verb == "contents") {
        if (words.size() < 4 || words.size() > 5) throw CaseError("contents <line> version= writer= [corrupt=]");
        auto given = keys(words, 2);
        unsigned line = number(words[1]);
        reference::Line data = reference::pattern(number(need(given, "version")), number(need(given, "writer")), line);
        if (given.count("corrupt")) {
            unsigned word = number(given["corrupt"]);
            if (word > 15) throw CaseError("corrupt names a word 0 to 15");
            data[word] ^= 1u;
        }
        m::Line contents;
        for (unsigned w = 0; w < 16; w++) contents.words[w] = data[w];
        model_.preload_line((uint16_t)line, contents);
        return;
    }

    if (!started_) {
        model_.set_threads(settings_, (uint8_t)~seeded_);
        model_.start_threads();
        started_ = true;
    }

    // Inbound message flit
    if (verb == "flit" && words.size() >= 3 && words[1] == "msg") {
        std::vector<Words> slots(1);
        for (size_t i = 2; i < words.size(); i++) {
            if (words[i] == "|") slots.emplace_back();
            else slots.back().push_back(words[i]);
        }
        if (slots.size() > 2) throw CaseError("a flit has two slots");
        uint64_t packed[2] = {0, 0};
        uint32_t index = model_.flits_fed();
        for (unsigned s = 0; s < slots.size(); s++) {
            if (slots[s].empty()) throw CaseError("empty slot");
            unsigned code = opcode(slots[s][0], true);
            auto given = keys(slots[s], 1);
            unsigned line = given.count("line") ? number(given["line"]) : 0;
            packed[s] = reference::slot(code, given.count("tag") ? number(given["tag"]) : 0, line,
                                        given.count("state") ? message_state(given["state"]) : 0);
            if (code == m::OP_MEM_WR) announced_[(uint16_t)line]++;
            if (code >= 8 || code == 0) continue;
            waiting_.push_back({index, s, (uint16_t)line, code == m::OP_MEM_RD || code == m::OP_MEM_WR,
                                code == m::OP_MEM_WR});
        }
        feed(m::FLIT_MSG, reference::message_body(packed[0], packed[1]));
        release();
        return;
    }

    // Six data chunks of one line
    if (verb == "flit" && words.size() >= 3 && words[1] == "data") {
        auto given = keys(words, 2);
        unsigned line = number(need(given, "line"));
        reference::Line data = reference::pattern(number(need(given, "version")), number(need(given, "writer")), line);
        if (given.count("corrupt")) {
            unsigned word = number(given["corrupt"]);
            if (word > 15) throw CaseError("corrupt names a word 0 to 15");
            data[word] ^= 1u;
        }
        uint16_t address = given.count("address") ? (uint16_t)number(given["address"]) : (uint16_t)line;
        for (unsigned k = 0; k < 6; k++) feed(m::FLIT_DATA, reference::chunk(data, address, k));
        if (announced_[address] > 0) announced_[address]--;
        release();
        return;
    }

    // CONTROL bit 2
    if (verb == "snp_cur" && words.size() == 2 && (words[1] == "enable" || words[1] == "disable")) {
        model_.set_snp_cur_enable(words[1] == "enable");
        return;
    }

    // Empty message flits
    if (verb == "flit" && words.size() == 3 && words[1] == "idle") {
        for (uint32_t i = number(words[2]); i > 0; i--) feed(m::FLIT_MSG, 0);
        return;
    }

    // Victim pass where the case places it
    if (verb == "victim") {
        if (words.size() != 2) throw CaseError("victim line=<n>");
        m::Pass victim;
        victim.kind = m::PassKind::victim;
        victim.line = (uint16_t)number(need(keys(words, 1), "line"));
        victim.bank = victim.line & 7u;
        pass(victim);
        return;
    }

    // Thread operation
    if (verb == "op") {
        if (words.size() != 4) throw CaseError("op <t> <read|write|flip> line=<n>");
        unsigned t = number(words[1]);
        if (t >= m::THREADS) throw CaseError("no thread " + words[1]);
        m::OpKind kind = words[2] == "read" ? m::OpKind::read : words[2] == "write" ? m::OpKind::write
                       : words[2] == "flip" ? m::OpKind::flip : throw CaseError("bad operation " + words[2]);
        uint16_t line = (uint16_t)number(need(keys(words, 3), "line"));
        int64_t again = model_.waiting_operation(t, kind, line);
        uint32_t op_number = again >= 0 ? (uint32_t)again : issued_[t]++;
        m::Pass op;
        op.kind = m::PassKind::operation;
        op.bank = line & 7u;
        op.thread = t;
        op.slot = op_number % m::TRACKER_SLOTS;
        op.index = model_.flits_fed();
        op.op = kind;
        op.line = line;
        op.check_operation = true;
        victims(op.bank);
        pass(op);
        return;
    }

    // Device-request credit from the host
    if (verb == "credit" && words.size() == 1) {
        event_lines_[model_.events() + 1] = line_;
        credits_++;
        send_requests();
        return;
    }

    // Tracker time-out
    if (verb == "timeout") {
        if (words.size() != 3) throw CaseError("timeout <t> slot=<n>");
        unsigned t = number(words[1]);
        unsigned slot = number(need(keys(words, 2), "slot"));
        if (t >= m::THREADS || slot >= m::TRACKER_SLOTS) throw CaseError("no such tracker slot");
        auto found = request_line_.find((t << 5) | slot);
        if (found == request_line_.end()) throw CaseError("the slot sent no request");
        m::Pass timeout;
        timeout.kind = m::PassKind::timeout;
        timeout.bank = found->second & 7u;
        timeout.thread = t;
        timeout.slot = slot;
        timeout.index = model_.flits_fed();
        victims(timeout.bank);
        pass(timeout);
        return;
    }
    throw CaseError("unknown event '" + verb + "'");
}

// Compare every expectation; every output must be listed
std::string Case::check()
{
    size_t answer = 0, message = 0, entry = 0, data_line = 0;
    std::vector<bool> line_used(lines_.size(), false);
    for (const Expect& expect : expects_) {
        const Words& words = expect.words;
        std::string where = at(expect.line) + ": ";
        const std::string& kind = words[1];

        if (kind == "answer") {
            if (words.size() != 4 && words.size() != 6)
                throw CaseError(where + "expect answer <RSP_*> line=<n> [version=<n> writer=<n>]");
            unsigned code = opcode(words[2], false);
            auto given = keys(words, 3);
            unsigned line = number(need(given, "line"));
            if (answer >= answers_.size()) return where + "no answer left for " + words[2];
            const m::Message& got = answers_[answer++];
            if (got.opcode != code || got.line != line) return where + "answer is " + got.text(false);
            if (got.tag != 0 || got.state != 0) return where + "answer carries a tag or state";

            // Compare the forwarded line
            if (given.count("version")) {
                if (code != m::OP_RSP_I_FWD_M && code != m::OP_RSP_S_FWD_M)
                    throw CaseError(where + "version= only on a forwarding answer");
                reference::Line expected =
                    reference::pattern(number(given["version"]), number(need(given, "writer")), line);
                bool found = false;
                for (size_t i = 0; i < lines_.size() && !found; i++) {
                    if (line_used[i] || lines_[i].opcode != code || lines_[i].line != line) continue;
                    line_used[i] = true;
                    found = true;
                    reference::Line got_data{};
                    for (unsigned w = 0; w < 16; w++) got_data[w] = lines_[i].data.words[w];
                    if (!lines_[i].known || got_data != expected)
                        return where + "forwarded line has header " + reference::hex(got_data[0]);
                }
                if (!found) return where + "no forwarded line left for this answer";
            }
        } else if (kind == "message") {
            if (words.size() < 5) throw CaseError(where + "expect message <OP> tag=<n> line=<n>");
            unsigned code = opcode(words[2], false);
            auto given = keys(words, 3);
            unsigned tag = number(need(given, "tag"));
            unsigned line = number(need(given, "line"));
            if (message >= messages_.size()) return where + "no message left for " + words[2];
            const m::Message& got = messages_[message++];
            if (got.opcode != code || got.tag != tag || got.line != line) return where + "message is " + got.text(false);

            // Compare the data of a MEM_DATA
            if (given.count("version")) {
                if (code != m::OP_MEM_DATA) throw CaseError(where + "version= only on MEM_DATA");
                reference::Line expected =
                    reference::pattern(number(given["version"]), number(need(given, "writer")), line);
                bool found = false;
                for (size_t i = 0; i < lines_.size() && !found; i++) {
                    if (line_used[i] || lines_[i].opcode != m::OP_MEM_DATA || lines_[i].line != line) continue;
                    line_used[i] = true;
                    found = true;
                    reference::Line got_data{};
                    for (unsigned w = 0; w < 16; w++) got_data[w] = lines_[i].data.words[w];
                    if (!lines_[i].known || got_data != expected)
                        return where + "MEM_DATA line has header " + reference::hex(got_data[0]);
                }
                if (!found) return where + "no MEM_DATA line left for this message";
                data_line++;
            }
        } else if (kind == "log") {
            auto given = keys(words, 2);
            auto expected = reference::log_words(
                number(need(given, "class")), number(need(given, "thread")), opcode(need(given, "opcode"), true),
                state_text(need(given, "state")), number(need(given, "line")), number(need(given, "detail")),
                number(need(given, "index")));
            if (entry >= log_.size()) return where + "no log entry left";
            const m::LogEntry& got = log_[entry++];
            if (got.words() != expected) return where + "log entry is " + entry_text(got);
        } else if (kind == "nolog") {
            if (!log_.empty()) return where + "log holds " + entry_text(log_[0]);
        } else if (kind == "word") {
            if (words.size() != 8) throw CaseError(where + "expect word <line> dev= host= bias= busy= ver=");
            uint32_t expected = word_of(keys(words, 3));
            uint32_t got = model_.word((uint16_t)number(words[2])).encode();
            if (got != expected) return where + "word is " + word_text(got) + ", expected " + word_text(expected);
        } else {
            throw CaseError(where + "unknown expectation '" + kind + "'");
        }
    }

    // Reject outputs that no expectation listed
    if (answer < answers_.size()) return at(line_) + ": unlisted answer " + answers_[answer].text(false);
    if (message < messages_.size()) return at(line_) + ": unlisted message " + messages_[message].text(false);
    if (entry < log_.size()) return at(line_) + ": unlisted log entry " + entry_text(log_[entry]);

    // Pair every outbound line with its message or answer
    size_t owed = 0, read_data = 0;
    for (const m::Message& got : answers_)
        if (got.opcode == m::OP_RSP_I_FWD_M || got.opcode == m::OP_RSP_S_FWD_M) owed++;
    for (const m::Message& got : messages_)
        if (got.opcode == m::OP_MEM_DATA) read_data++;
    if (lines_.size() != owed + read_data)
        return at(line_) + ": " + std::to_string(lines_.size()) + " outbound lines for " + std::to_string(owed) +
               " forwarding answers and " + std::to_string(read_data) + " MEM_DATA";
    return "";
}

bool Case::run()
{
    std::ifstream input(path_);
    if (!input) {
        std::printf("FAIL %s: cannot open\n", path_.c_str());
        return false;
    }
    model_.set_generate(true);
    model_.set_request_times(true);
    std::string failure;

    // A case that places any victim pass places all of them
    for (std::string scan; std::getline(input, scan);) {
        std::istringstream split(scan.substr(0, scan.find('#')));
        std::string verb;
        if (split >> verb && verb == "victim") victims_named_ = true;
    }
    input.clear();
    input.seekg(0);
    try {
        std::string text;
        while (std::getline(input, text)) {
            line_++;
            size_t hash = text.find('#');
            if (hash != std::string::npos) text.resize(hash);
            std::istringstream split(text);
            Words words;
            for (std::string word; split >> word;) words.push_back(word);
            if (words.empty()) continue;
            if (name_.empty()) {
                if (words[0] != "name") throw CaseError("the first line must be 'name <text>'");
                name_ = text.substr(text.find("name") + 4);
                name_.erase(0, name_.find_first_not_of(' '));
                name_.erase(name_.find_last_not_of(' ') + 1);
                continue;
            }
            event(words);
        }
        if (expects_.empty()) throw CaseError("no expectation");
        line_++;
        victims_named_ = false;
        for (unsigned bank = 0; bank < m::BANKS; bank++) victims(bank);
        if (!waiting_.empty()) throw CaseError("messages still wait for their data at the end");
        model_.finish();
        if (!model_.clean()) {
            const m::Report& first = model_.reports().front();
            auto found = event_lines_.upper_bound(first.event);
            int line = found == event_lines_.begin() ? 0 : std::prev(found)->second;
            failure = at(line) + ": model reports " + first.text;
        } else {
            failure = check();
        }
    } catch (const std::exception& error) {
        failure = at(line_) + ": " + error.what();
    }
    const std::string& title = name_.empty() ? path_ : name_;
    if (!failure.empty()) std::printf("FAIL %s: %s\n", title.c_str(), failure.c_str());
    else std::printf("PASS %s (%zu expectations)\n", title.c_str(), expects_.size());
    std::fflush(stdout);
    return failure.empty();
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 2) {
        std::fprintf(stderr, "usage: case-check CASE.scn...\n");
        return 2;
    }
    int passed = 0, failed = 0;
    for (int i = 1; i < argc; i++) {
        Case one(argv[i]);
        if (one.run()) passed++;
        else failed++;
    }
    std::printf("strict cases: %d passed, %d failed\n", passed, failed);
    return failed || !passed ? 1 : 0;
}
