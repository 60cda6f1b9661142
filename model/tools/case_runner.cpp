// Mantelet directed case runner

#include "../agent/agent_model.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <vector>

using namespace mantelet;

namespace {

struct CaseError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

uint32_t number(const std::string& text)
{
    if (text.empty()) throw CaseError("missing number");
    char* end = nullptr;
    unsigned long value = std::strtoul(text.c_str(), &end, 0);
    if (*end) throw CaseError("bad number '" + text + "'");
    return (uint32_t)value;
}

// Split key=value fields
std::map<std::string, std::string> fields(const std::vector<std::string>& words, size_t first)
{
    std::map<std::string, std::string> result;
    for (size_t i = first; i < words.size(); i++) {
        size_t equal = words[i].find('=');
        if (equal == std::string::npos) throw CaseError("expected key=value, found '" + words[i] + "'");
        result[words[i].substr(0, equal)] = words[i].substr(equal + 1);
    }
    return result;
}

unsigned state_code(const std::string& text)
{
    if (text == "I") return ST_I;
    if (text == "S") return ST_S;
    if (text == "E" || text == "A") return ST_E;
    if (text == "3") return 3;
    throw CaseError("bad state '" + text + "'");
}

unsigned letter(const std::string& text, const char* letters)
{
    for (unsigned i = 0; letters[i]; i++)
        if (text.size() == 1 && text[0] == letters[i]) return i;
    throw CaseError("bad state letter '" + text + "'");
}

unsigned opcode_of(const std::string& text, bool inbound)
{
    int code = inbound ? inbound_opcode(text) : outbound_opcode(text);
    if (code < 0) code = (int)number(text);
    if (code < 0 || code > 15) throw CaseError("bad opcode '" + text + "'");
    return (unsigned)code;
}

// State word as DEV/HOST/BIAS/BUSY/VER, or a number
uint32_t state_word(const std::string& text)
{
    if (text.find('/') == std::string::npos) return number(text);
    std::vector<std::string> parts;
    std::istringstream split(text);
    for (std::string part; std::getline(split, part, '/');) parts.push_back(part);
    if (parts.size() != 5) throw CaseError("state is DEV/HOST/BIAS/BUSY/VER");
    StateWord word;
    word.dev = letter(parts[0], "ISEM");
    word.host = letter(parts[1], "ISAU");
    if (parts[2] != "host" && parts[2] != "device") throw CaseError("bias is host or device");
    word.bias = parts[2] == "device";
    word.busy = number(parts[3]) != 0;
    word.ver = number(parts[4]);
    return word.encode();
}

OpKind kind_of(const std::string& text)
{
    if (text == "read") return OpKind::read;
    if (text == "write") return OpKind::write;
    if (text == "flip") return OpKind::flip;
    if (text == "current") return OpKind::current;
    throw CaseError("bad operation '" + text + "'");
}

struct Expectation {
    int line = 0;
    std::string kind;
    std::vector<std::string> words;
};

struct Pending {
    uint32_t index;
    unsigned slot;
    uint16_t line;
    bool write;
    bool request;
};

class CaseRun {
public:
    CaseRun(const std::string& path, CurrentSource source) : path_(path) { model_.set_current_source(source); }
    bool run();

private:
    void event(const std::vector<std::string>& words);
    void feed_flit(unsigned type, u128 body);
    void drain_pending();
    void do_pass(const Pass& pass);
    void run_victims(unsigned bank);
    void collect();
    bool check(std::string& failure);
    std::string where(int line) const { return path_ + ":" + std::to_string(line); }

    std::string path_;
    std::string name_;
    AgentModel model_;
    std::array<ThreadSettings, THREADS> settings_{};
    uint8_t seeded_ = 0;
    bool started_ = false;
    int line_ = 0;
    std::vector<Pending> pending_;
    std::map<uint16_t, int> announced_;
    std::array<uint32_t, THREADS> issued_{};
    std::vector<Message> answers_;
    std::vector<Message> messages_;
    std::vector<OutLine> lines_;
    std::vector<LogEntry> log_;
    std::vector<CurrentRead> current_reads_;
    std::array<bool, BANKS> stalled_{};
    std::vector<Expectation> expectations_;
    std::map<uint64_t, int> event_lines_;
    bool victims_named_ = false;

    // Device requests leave in pass order while the card holds a device-request credit
    void send_requests();
    unsigned credits_ = DEV_REQ_CREDITS;
    size_t requests_seen_ = 0;
    std::deque<Message> unsent_;
};

void CaseRun::collect()
{
    PassOutput out = model_.take_output();
    answers_.insert(answers_.end(), out.answers.begin(), out.answers.end());
    messages_.insert(messages_.end(), out.messages.begin(), out.messages.end());
    send_requests();
    lines_.insert(lines_.end(), out.lines.begin(), out.lines.end());
    current_reads_.insert(current_reads_.end(), out.current_reads.begin(), out.current_reads.end());
    log_.insert(log_.end(), out.log.begin(), out.log.end());
    log_.insert(log_.end(), out.checker_log.begin(), out.checker_log.end());
    log_.insert(log_.end(), out.decoder_log.begin(), out.decoder_log.end());
}

void CaseRun::send_requests()
{
    for (; requests_seen_ < messages_.size(); requests_seen_++) {
        const Message& message = messages_[requests_seen_];
        if (is_device_request(message.opcode)) unsent_.push_back(message);
    }
    while (credits_ > 0 && !unsent_.empty()) {
        credits_--;
        if (unsent_.front().opcode != OP_BIAS_HOST) model_.request_sent(unsent_.front().tag, model_.flits_fed());
        unsent_.pop_front();
    }
}

void CaseRun::do_pass(const Pass& pass)
{
    event_lines_[model_.events() + 1] = line_;
    model_.inbound_time(model_.flits_fed());
    model_.pass(pass);
    collect();
}

void CaseRun::run_victims(unsigned bank)
{
    if (victims_named_) return;
    while (!model_.pending_victims(bank).empty()) {
        Pass pass;
        pass.kind = PassKind::victim;
        pass.bank = bank;
        pass.line = model_.pending_victims(bank).front();
        do_pass(pass);
    }
}

void CaseRun::feed_flit(unsigned type, u128 body)
{
    RxFlit rx;
    rx.type = type;
    rx.body = body;
    rx.index = model_.flits_fed();
    rx.time = rx.index;
    event_lines_[model_.events() + 1] = line_;
    model_.flit(rx);
    collect();
}

// Pass every waiting message whose turn has come
void CaseRun::drain_pending()
{
    std::array<bool, BANKS> request_blocked{};
    for (auto item = pending_.begin(); item != pending_.end();) {
        unsigned bank = bank_of(item->line);
        if (stalled_[bank]) {
            ++item;
            continue;
        }
        if (item->request) {
            if (request_blocked[bank] || (item->write && announced_[item->line] > 0)) {
                request_blocked[bank] = true;
                ++item;
                continue;
            }
        }
        Pass pass;
        pass.kind = PassKind::message;
        pass.bank = bank;
        pass.index = item->index;
        pass.slot = item->slot;
        do_pass(pass);
        item = pending_.erase(item);
    }
}

void CaseRun::event(const std::vector<std::string>& words)
{
    const std::string& verb = words[0];

    // Configuration
    if (verb == "thread") {
        if (words.size() != 11 || words[2] != "seed" || words[4] != "mix" || words[7] != "lines")
            throw CaseError("thread line needs: thread <t> seed <n> mix <read> <write> lines <base> <mask>");
        unsigned t = number(words[1]);
        if (t >= THREADS) throw CaseError("no thread " + words[1]);
        settings_[t] = {number(words[3]), number(words[5]), number(words[6]), (uint16_t)number(words[8]),
                        (uint16_t)number(words[9])};
        seeded_ |= 1u << t;
        return;
    }
    if (verb == "word") {
        if (words.size() < 2) throw CaseError("word needs a line");
        auto given = fields(words, 2);
        StateWord word;
        word.dev = letter(given.at("dev"), "ISEM");
        word.host = letter(given.at("host"), "ISAU");
        word.bias = given.at("bias") == "device";
        if (!word.bias && given.at("bias") != "host") throw CaseError("bias is host or device");
        word.busy = number(given.at("busy"));
        word.ver = number(given.at("ver"));
        model_.preload_word((uint16_t)number(words[1]), word);
        return;
    }
    if (verb == "expect") {
        if (words.size() < 2) throw CaseError("expect needs a kind");
        expectations_.push_back({line_, words[1], words});
        return;
    }
    if (verb == "contents") {
        if (words.size() < 4) throw CaseError("contents needs: contents <line> version=<n> writer=<n> [corrupt=<word>]");
        auto given = fields(words, 2);
        uint16_t line = (uint16_t)number(words[1]);
        Line data = pattern_line(number(given.at("version")), number(given.at("writer")), line);
        if (given.count("corrupt")) {
            unsigned word = number(given["corrupt"]);
            if (word > 15) throw CaseError("corrupt names a word 0 to 15");
            data.words[word] ^= 1;
        }
        model_.preload_line(line, data);
        return;
    }

    if (!started_) {
        model_.set_threads(settings_, (uint8_t)~seeded_);
        model_.start_threads();
        started_ = true;
    }

    // Inbound flits
    if (verb == "flit" && words.size() >= 2 && words[1] == "msg") {
        Flit flit;
        flit.type = FLIT_MSG;
        std::vector<std::vector<std::string>> slots(1);
        for (size_t i = 2; i < words.size(); i++) {
            if (words[i] == "|") slots.emplace_back();
            else slots.back().push_back(words[i]);
        }
        if (slots.size() > 2) throw CaseError("a flit has two slots");
        uint32_t index = model_.flits_fed();
        for (unsigned s = 0; s < slots.size(); s++) {
            if (slots[s].empty()) throw CaseError("empty slot");
            Message message;
            message.opcode = opcode_of(slots[s][0], true);
            auto given = fields(slots[s], 1);
            if (given.count("tag")) message.tag = number(given["tag"]);
            if (given.count("line")) message.line = (uint16_t)number(given["line"]);
            if (given.count("state")) message.state = state_code(given["state"]);
            flit.set_slot(s, message);
            if (message.opcode == OP_MEM_WR) announced_[message.line]++;
            if (message.opcode >= 8 || message.opcode == 0) continue;
            pending_.push_back({index, s, message.line, message.opcode == OP_MEM_WR,
                                message.opcode == OP_MEM_RD || message.opcode == OP_MEM_WR});
        }
        feed_flit(FLIT_MSG, flit.body);
        drain_pending();
        return;
    }
    if (verb == "flit" && words.size() >= 2 && words[1] == "data") {
        auto given = fields(words, 2);
        uint16_t line = (uint16_t)number(given.at("line"));
        Line data = pattern_line(number(given.at("version")), number(given.at("writer")), line);
        if (given.count("corrupt")) {
            unsigned word = number(given["corrupt"]);
            if (word > 15) throw CaseError("corrupt names a word 0 to 15");
            data.words[word] ^= 1;
        }
        uint16_t address = given.count("address") ? (uint16_t)number(given["address"]) : line;
        for (unsigned chunk = 0; chunk < 6; chunk++) feed_flit(FLIT_DATA, chunk_body(data, address, chunk));
        if (announced_[address] > 0) announced_[address]--;
        drain_pending();
        return;
    }
    if (verb == "flit" && words.size() == 3 && words[1] == "idle") {
        for (uint32_t i = number(words[2]); i > 0; i--) feed_flit(FLIT_MSG, 0);
        return;
    }

    // CONTROL bit 2, switched at the next flit or at the flit index given
    if (verb == "snp_cur") {
        if ((words.size() != 2 && words.size() != 3) || (words[1] != "enable" && words[1] != "disable"))
            throw CaseError("snp_cur needs: snp_cur <enable|disable> [at=<flit index>]");
        uint32_t index = words.size() == 3 ? number(fields(words, 2).at("at")) : model_.flits_fed();
        event_lines_[model_.events() + 1] = line_;
        model_.snoop_current_switch(index, words[1] == "enable");
        return;
    }

    // Hold the message passes of a bank, as behind passes already in its pipeline
    if (verb == "stall" || verb == "resume") {
        if (words.size() != 2) throw CaseError(verb + " needs: " + verb + " bank=<b>");
        unsigned bank = number(fields(words, 1).at("bank"));
        if (bank >= BANKS) throw CaseError("no bank " + std::to_string(bank));
        stalled_[bank] = verb == "stall";
        if (verb == "resume") drain_pending();
        return;
    }

    // A device-request credit returned by the host
    if (verb == "credit") {
        if (words.size() != 1) throw CaseError("credit takes no arguments");
        event_lines_[model_.events() + 1] = line_;
        credits_++;
        send_requests();
        return;
    }

    // Victim passes where the case places them
    if (verb == "victim") {
        if (words.size() != 2) throw CaseError("victim needs: victim line=<n>");
        Pass pass;
        pass.kind = PassKind::victim;
        pass.line = (uint16_t)number(fields(words, 1).at("line"));
        pass.bank = bank_of(pass.line);
        do_pass(pass);
        return;
    }

    // Thread operations and time-outs
    if (verb == "op") {
        if (words.size() != 4) throw CaseError("op needs: op <t> <read|write|flip|current> line=<n>");
        unsigned t = number(words[1]);
        if (t >= THREADS) throw CaseError("no thread " + words[1]);
        OpKind kind = kind_of(words[2]);
        uint16_t line = (uint16_t)number(fields(words, 3).at("line"));
        int64_t waiting = model_.waiting_operation(t, kind, line);
        uint32_t op_number = waiting >= 0 ? (uint32_t)waiting : issued_[t]++;
        Pass pass;
        pass.kind = PassKind::operation;
        pass.bank = bank_of(line);
        pass.thread = t;
        pass.slot = op_number % TRACKER_SLOTS;
        pass.index = model_.flits_fed();
        pass.op = kind;
        pass.line = line;
        pass.check_operation = true;
        run_victims(pass.bank);
        do_pass(pass);
        return;
    }
    if (verb == "timeout") {
        if (words.size() != 3) throw CaseError("timeout needs: timeout <t> slot=<n>");
        unsigned t = number(words[1]);
        unsigned slot = number(fields(words, 2).at("slot"));
        if (t >= THREADS || slot >= TRACKER_SLOTS) throw CaseError("no such tracker slot");
        // The bank is that of the slot's request; try each bank's line by asking the model.
        Pass pass;
        pass.kind = PassKind::timeout;
        pass.thread = t;
        pass.slot = slot;
        pass.index = model_.flits_fed();
        pass.bank = 8;
        for (const Message& message : messages_)
            if (message.tag == ((t << 5) | slot) &&
                (message.opcode == OP_RD_SHARED || message.opcode == OP_RD_OWN || message.opcode == OP_FLIP_REQ ||
                 message.opcode == OP_RD_CUR))
                pass.bank = bank_of(message.line);
        if (pass.bank == 8) throw CaseError("timeout names a slot that sent no request");
        run_victims(pass.bank);
        do_pass(pass);
        return;
    }
    throw CaseError("unknown event '" + verb + "'");
}

// Compare expectations, first failure wins
bool CaseRun::check(std::string& failure)
{
    size_t answer = 0, message = 0, log = 0, current = 0;
    int last_answer = 0, last_message = 0, last_log = 0;
    std::vector<bool> line_used(lines_.size(), false);
    for (const Expectation& expect : expectations_) {
        const auto& words = expect.words;
        std::string at = where(expect.line) + ": ";
        if (expect.kind == "answer") {
            last_answer = expect.line;
            if (words.size() != 4 && words.size() != 6)
                throw CaseError(at + "expect answer <RSP_*> line=<n> [version=<n> writer=<n>]");
            unsigned opcode = opcode_of(words[2], false);
            auto given = fields(words, 3);
            uint16_t line = (uint16_t)number(given.at("line"));
            if (answer >= answers_.size()) {
                failure = at + "no answer left for " + words[2];
                return false;
            }
            const Message& got = answers_[answer++];
            if (got.opcode != opcode || got.line != line) {
                failure = at + "answer is " + got.text(false);
                return false;
            }

            // Compare the forwarded line with the pattern named
            if (given.count("version")) {
                if (!is_forwarding(opcode)) throw CaseError(at + "version= only on a forwarding answer");
                Line expected = pattern_line(number(given.at("version")), number(given.at("writer")), line);
                size_t i = 0;
                while (i < lines_.size() && (line_used[i] || lines_[i].opcode != opcode || lines_[i].line != line)) i++;
                if (i == lines_.size()) {
                    failure = at + "no forwarded line left for this answer";
                    return false;
                }
                line_used[i] = true;
                if (!lines_[i].known || !(lines_[i].data == expected)) {
                    char header[16];
                    std::snprintf(header, sizeof header, "0x%08x", lines_[i].data.words[0]);
                    failure = at + "forwarded line has header " + header;
                    return false;
                }
            }
        } else if (expect.kind == "message") {
            last_message = expect.line;
            if (words.size() < 3) throw CaseError(at + "expect message <OP> tag=<n> line=<n>");
            auto given = fields(words, 3);
            if (message >= messages_.size()) {
                failure = at + "no message left for " + words[2];
                return false;
            }
            const Message& got = messages_[message++];
            if (got.opcode != opcode_of(words[2], false) || (given.count("tag") && got.tag != number(given["tag"])) ||
                (given.count("line") && got.line != number(given["line"]))) {
                failure = at + "message is " + got.text(false);
                return false;
            }
        } else if (expect.kind == "log") {
            last_log = expect.line;
            auto given = fields(words, 2);
            if (log >= log_.size()) {
                failure = at + "no log entry left";
                return false;
            }
            const LogEntry& got = log_[log++];
            bool ok = got.class_code == number(given.at("class")) && got.line == number(given.at("line"));
            if (given.count("thread")) ok = ok && got.thread == number(given["thread"]);
            if (given.count("opcode")) {
                int code = inbound_opcode(given["opcode"]);
                ok = ok && got.opcode == (code >= 0 ? (unsigned)code : number(given["opcode"]));
            }
            if (given.count("state")) ok = ok && got.state_before == state_word(given["state"]);
            if (given.count("detail")) ok = ok && got.detail == number(given["detail"]);
            if (given.count("index")) ok = ok && got.index == number(given["index"]);
            if (!ok) {
                failure = at + "log entry is " + got.text();
                return false;
            }
        } else if (expect.kind == "current") {
            // Current reads in the order in which they took effect
            auto given = fields(words, 2);
            if (current >= current_reads_.size()) {
                failure = at + "no current read left";
                return false;
            }
            const CurrentRead& got = current_reads_[current++];
            const std::string& source = given.at("source");
            if (source != "cache" && source != "memory") throw CaseError(at + "source is cache or memory");
            bool ok = got.line == number(given.at("line")) && got.from_cache == (source == "cache");
            if (given.count("thread")) ok = ok && got.thread == number(given["thread"]);
            if (given.count("hit")) ok = ok && got.hit == (bool)number(given["hit"]);
            if (given.count("version")) ok = ok && got.version == number(given["version"]);
            if (!ok) {
                char text[128];
                std::snprintf(text, sizeof text, "current read of thread %u line 0x%04x %s from the %s at version %u",
                              got.thread, got.line, got.hit ? "hits" : "allocates nothing",
                              got.from_cache ? "cache" : "memory", got.version);
                failure = at + text;
                return false;
            }
        } else if (expect.kind == "register") {
            if (words.size() != 4) throw CaseError(at + "expect register <address> value=<n>");
            size_t before = model_.report_count();
            model_.check_register(number(words[2]), number(fields(words, 3).at("value")));
            if (model_.report_count() != before) {
                failure = at + model_.reports().back().text;
                return false;
            }
        } else if (expect.kind == "nolog") {
            if (!log_.empty()) {
                failure = at + "log holds " + log_[0].text();
                return false;
            }
        } else if (expect.kind == "word") {
            if (words.size() < 3) throw CaseError(at + "expect word <line> dev=... host=... bias=... busy=... ver=...");
            StateWord got = model_.word((uint16_t)number(words[2]));
            auto given = fields(words, 3);
            bool ok = true;
            if (given.count("dev")) ok = ok && got.dev == letter(given["dev"], "ISEM");
            if (given.count("host")) ok = ok && got.host == letter(given["host"], "ISAU");
            if (given.count("bias")) ok = ok && got.bias == (given["bias"] == "device");
            if (given.count("busy")) ok = ok && got.busy == (bool)number(given["busy"]);
            if (given.count("ver")) ok = ok && got.ver == number(given["ver"]);
            if (!ok) {
                failure = at + "word is [" + got.text() + "]";
                return false;
            }
        } else {
            throw CaseError(at + "unknown expectation '" + expect.kind + "'");
        }
    }

    // Nothing beyond what was listed
    if (last_answer && answer < answers_.size()) {
        failure = where(last_answer) + ": extra answer " + answers_[answer].text(false);
        return false;
    }
    if (last_message && message < messages_.size()) {
        failure = where(last_message) + ": extra message " + messages_[message].text(false);
        return false;
    }
    if (current < current_reads_.size() && std::any_of(expectations_.begin(), expectations_.end(),
                                                      [](const Expectation& e) { return e.kind == "current"; })) {
        failure = path_ + ": extra current read of line " + std::to_string(current_reads_[current].line);
        return false;
    }
    if (last_log && log < log_.size()) {
        failure = where(last_log) + ": extra log entry " + log_[log].text();
        return false;
    }
    return true;
}

bool CaseRun::run()
{
    std::ifstream input(path_);
    if (!input) {
        std::printf("FAIL %s: cannot open\n", path_.c_str());
        return false;
    }
    model_.set_generate(true);
    model_.set_request_times(true);
    std::string text;

    // A case that places any victim pass places all of them
    for (std::string scan; std::getline(input, scan);) {
        std::istringstream split(scan.substr(0, scan.find('#')));
        std::string verb;
        if (split >> verb && verb == "victim") victims_named_ = true;
    }
    input.clear();
    input.seekg(0);
    try {
        while (std::getline(input, text)) {
            line_++;
            size_t hash = text.find('#');
            if (hash != std::string::npos) text.resize(hash);
            std::istringstream split(text);
            std::vector<std::string> words;
            for (std::string word; split >> word;) words.push_back(word);
            if (words.empty()) continue;
            if (name_.empty()) {
                if (words[0] != "name") throw CaseError("the first line must be 'name <text>'");
                name_ = text.substr(text.find("name") + 4);
                name_.erase(0, name_.find_first_not_of(' '));
                continue;
            }
            event(words);
        }
        if (name_.empty()) throw CaseError("no name line");
        if (expectations_.empty()) throw CaseError("no expectation");
        line_++;
        victims_named_ = false;
        for (unsigned bank = 0; bank < BANKS; bank++) run_victims(bank);
        if (!pending_.empty()) throw CaseError("messages still wait for their data at the end");
    } catch (const std::exception& error) {
        std::printf("FAIL %s: %s: %s\n", name_.empty() ? path_.c_str() : name_.c_str(), where(line_).c_str(),
                    error.what());
        return false;
    }

    // Model reports fail the case at their line
    if (!model_.clean()) {
        const Report& first = model_.reports().front();
        auto found = event_lines_.upper_bound(first.event);
        int line = found == event_lines_.begin() ? 0 : std::prev(found)->second;
        std::printf("FAIL %s: %s: model reports %s\n", name_.c_str(), where(line).c_str(), first.text.c_str());
        return false;
    }
    std::string failure;
    try {
        if (!check(failure)) {
            std::printf("FAIL %s: %s\n", name_.c_str(), failure.c_str());
            return false;
        }
    } catch (const std::exception& error) {
        std::printf("FAIL %s: %s\n", name_.c_str(), error.what());
        return false;
    }
    std::printf("PASS %s (%zu expectations)\n", name_.c_str(), expectations_.size());
    return true;
}

}  // namespace

int main(int argc, char** argv)
{
    // Planted faults: every current read of DEV I goes to the SDRAM, or reads the set in device bias
    int first = 1;
    CurrentSource source = CurrentSource::tag;
    if (argc > 1 && std::string(argv[1]) == "--current-from-memory") source = CurrentSource::memory;
    if (argc > 1 && std::string(argv[1]) == "--current-device-hit") source = CurrentSource::device_hit;
    if (source != CurrentSource::tag) first = 2;
    if (argc <= first) {
        std::fprintf(stderr, "usage: run-cases [--current-from-memory|--current-device-hit] CASE.scn...\n");
        return 2;
    }
    int passed = 0, failed = 0;
    for (int i = first; i < argc; i++) {
        CaseRun run(argv[i], source);
        if (run.run()) passed++;
        else failed++;
    }
    std::printf("cases: %d passed, %d failed\n", passed, failed);
    return failed || passed == 0 ? 1 : 0;
}
