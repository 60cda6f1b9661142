// Mantelet agent model on an event file

#include "../agent/agent_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <vector>

using namespace mantelet;

namespace {

uint32_t number(const std::string& text)
{
    char* end = nullptr;
    unsigned long value = std::strtoul(text.c_str(), &end, 0);
    if (text.empty() || *end) throw std::runtime_error("bad number '" + text + "'");
    return (uint32_t)value;
}

uint32_t hex_word(const std::string& text)
{
    u128 value;
    if (!parse_hex128(text, value) || value >> 32) throw std::runtime_error("bad word '" + text + "'");
    return (uint32_t)value;
}

u128 hex_bits(const std::string& text, unsigned digits)
{
    u128 value;
    if (!parse_hex128(text, value) || text.size() > digits) throw std::runtime_error("bad hex '" + text + "'");
    return value;
}

// Parse 'key=a,b' fields of a thread line
std::pair<uint32_t, uint32_t> pair_field(const std::string& word, const std::string& key)
{
    if (word.compare(0, key.size() + 1, key + "=") != 0) throw std::runtime_error("expected " + key + "=");
    std::string rest = word.substr(key.size() + 1);
    size_t comma = rest.find(',');
    if (comma == std::string::npos) throw std::runtime_error(key + " needs two values");
    return {number(rest.substr(0, comma)), number(rest.substr(comma + 1))};
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: agent-check EVENTS\n");
        return 2;
    }
    std::ifstream input(argv[1]);
    if (!input) {
        std::printf("agent-check: FAIL cannot open %s\n", argv[1]);
        return 1;
    }

    AgentModel model;
    std::array<ThreadSettings, THREADS> settings{};
    std::map<uint64_t, int> event_lines;
    bool finished = false;
    int line_number = 0;
    std::string text;
    try {
        while (std::getline(input, text)) {
            line_number++;
            size_t hash = text.find('#');
            if (hash != std::string::npos) text.resize(hash);
            std::istringstream split(text);
            std::vector<std::string> w;
            for (std::string word; split >> word;) w.push_back(word);
            if (w.empty()) continue;
            event_lines[model.events() + 1] = line_number;
            const std::string& verb = w[0];
            auto need = [&](size_t count) {
                if (w.size() != count) throw std::runtime_error(verb + " takes " + std::to_string(count - 1) + " fields");
            };

            // Configuration
            if (verb == "thread") {
                need(5);
                unsigned t = number(w[1]);
                if (t >= THREADS) throw std::runtime_error("no thread " + w[1]);
                if (w[2].compare(0, 5, "seed=") != 0) throw std::runtime_error("expected seed=");
                settings[t].seed = number(w[2].substr(5));
                // A third MIX value is CURRENT_LIMIT
                std::string mix_text = w[3];
                size_t third = mix_text.find(',', mix_text.find(',') + 1);
                if (third != std::string::npos && mix_text.find(',') != std::string::npos) {
                    settings[t].current_limit = number(mix_text.substr(third + 1));
                    mix_text.resize(third);
                }
                auto mix = pair_field(mix_text, "mix");
                auto lines = pair_field(w[4], "lines");
                settings[t].read_limit = mix.first;
                settings[t].write_limit = mix.second;
                settings[t].line_base = (uint16_t)lines.first;
                settings[t].line_mask = (uint16_t)lines.second;
            } else if (verb == "start") {
                need(1);
                model.set_threads(settings);
                model.start_threads();
            } else if (verb == "stop") {
                need(1);
                model.stop_threads();
            } else if (verb == "sweep") {
                need(1);
                model.engine_sweep();
            } else if (verb == "reset") {
                need(1);
                model.card_reset();
            } else if (verb == "snp_cur") {
                need(2);
                if (w[1] != "0" && w[1] != "1") throw std::runtime_error("snp_cur takes 0 or 1");
                model.set_snp_cur_enable(w[1] == "1");
            } else if (verb == "snp_cur_switch") {
                need(3);
                if (w[2] != "0" && w[2] != "1") throw std::runtime_error("snp_cur_switch takes an index and 0 or 1");
                model.snoop_current_switch(number(w[1]), w[2] == "1");
            } else if (verb == "preload") {
                need(3);
                model.preload_word((uint16_t)number(w[1]), StateWord::decode(number(w[2])));

            // Inputs
            } else if (verb == "flit") {
                need(4);
                RxFlit rx;
                rx.index = number(w[1]);
                if (w[2] == "MSG") rx.type = FLIT_MSG;
                else if (w[2] == "DATA") rx.type = FLIT_DATA;
                else throw std::runtime_error("flit type is MSG or DATA");
                rx.body = hex_bits(w[3], 24);
                model.flit(rx);
            } else if (verb == "time") {
                need(2);
                model.inbound_time(number(w[1]));
            } else if (verb == "pass") {
                if (w.size() < 3) throw std::runtime_error("pass needs a bank and a kind");
                Pass pass;
                pass.bank = number(w[1]);
                const std::string& kind = w[2];
                if (kind == "message") {
                    need(5);
                    pass.kind = PassKind::message;
                    pass.index = number(w[3]);
                    pass.slot = number(w[4]);
                } else if (kind == "data") {
                    need(4);
                    pass.kind = PassKind::data;
                    pass.index = number(w[3]);
                } else if (kind == "op" || kind == "timeout") {
                    need(6);
                    pass.kind = kind == "op" ? PassKind::operation : PassKind::timeout;
                    pass.thread = number(w[3]);
                    pass.slot = number(w[4]);
                    pass.index = number(w[5]);
                } else if (kind == "victim") {
                    need(4);
                    pass.kind = PassKind::victim;
                    pass.line = (uint16_t)number(w[3]);
                } else {
                    throw std::runtime_error("unknown pass kind '" + kind + "'");
                }
                model.pass(pass);

            // Observations
            } else if (verb == "slot") {
                need(2);
                model.message(Message::unpack((uint64_t)hex_bits(w[1], 12)));
            } else if (verb == "answer") {
                need(3);
                model.answer(number(w[1]), (uint16_t)number(w[2]));
            } else if (verb == "chunk") {
                need(2);
                model.chunk(hex_bits(w[1], 24));
            } else if (verb == "log") {
                need(4);
                model.log_arrival(LogEntry::from_words({hex_word(w[1]), hex_word(w[2]), hex_word(w[3])}));
            } else if (verb == "pop") {
                if (w.size() == 1) model.log_pop();
                else {
                    need(4);
                    model.log_popped(LogEntry::from_words({hex_word(w[1]), hex_word(w[2]), hex_word(w[3])}));
                }
            } else if (verb == "clear") {
                need(1);
                model.log_clear();
            } else if (verb == "word") {
                need(3);
                model.check_word((uint16_t)number(w[1]), number(w[2]));
            } else if (verb == "register") {
                need(3);
                model.check_register(number(w[1]), number(w[2]));
            } else if (verb == "finish") {
                need(1);
                model.finish();
                finished = true;
            } else {
                throw std::runtime_error("unknown event '" + verb + "'");
            }
        }
    } catch (const std::exception& error) {
        std::printf("%s:%d: %s\nagent-check: FAIL (unparsed line)\n", argv[1], line_number, error.what());
        return 1;
    }
    if (!finished) {
        std::printf("%s: no finish event\nagent-check: FAIL (no finish)\n", argv[1]);
        return 1;
    }

    // Reports with the line that raised them
    for (const Report& report : model.reports()) {
        auto found = event_lines.upper_bound(report.event);
        int line = found == event_lines.begin() ? 0 : std::prev(found)->second;
        std::printf("%s:%d: %s\n", argv[1], line, report.text.c_str());
    }
    if (model.report_count() > model.reports().size())
        std::printf("agent-check: %zu more reports not shown\n", model.report_count() - model.reports().size());
    if (!model.clean()) {
        std::printf("agent-check: FAIL (%zu reports)\n", model.report_count());
        return 1;
    }
    std::printf("agent-check: PASS (%llu events)\n", (unsigned long long)model.events());
    return 0;
}
