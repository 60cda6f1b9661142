// Host model obligation tests

#include "model/agent/agent_device.hpp"
#include "model/host/host_model.hpp"
#include "reference.hpp"

#include <deque>
#include <functional>
#include <map>
#include <set>
#include <vector>

using namespace reference;
namespace m = mantelet;

namespace {

Tally tally;

constexpr unsigned TIMEOUT = 4096;

// One broken rule seen on the wire
struct Breach {
    std::string rule;     // obligation or link rule
    unsigned class_code;  // class the agent must log, 0 when no class applies
    unsigned line;
    uint32_t index;
    unsigned tag;
    std::string text;
};

struct Served {
    unsigned line;
    unsigned kind;
    uint64_t since;   // inbound time when the host saw the request
};

struct LineView {
    bool device_bias = false;
    unsigned held = 0;   // 0 I, 1 S, 2 A
    bool version_known = false;
    unsigned version = 0;
    bool awaiting_read = false;   // snooped without forwarded data, the read of obligation 2 not yet sent
    int snoop = 0;       // opcode of the open snoop
    int reads = 0;
    int writes = 0;
    int served = 0;
    bool forwarding = false;   // RSP_CUR_FWD_M seen, its last chunk not yet
    bool current_line = false;   // a line arrived while a SNP_CUR was open
};

struct Assembly {
    bool active = false;
    unsigned address = 0;
    unsigned next = 0;
    Line words{};
    uint32_t index = 0;
};

struct Write {
    uint32_t index;
    unsigned tag;
    bool was_held;
    bool version_known;
    unsigned version;
};

class Observer {
public:
    std::vector<Breach> breaches;
    uint64_t inbound_new = 0, outbound_new = 0, snoops = 0, grants = 0, reads = 0, writes = 0, requests = 0;
    uint64_t snoop_flits = 0, data_flits = 0;
    uint64_t current_snoops = 0, current_forwards = 0, current_grants = 0;
    bool current_enabled = false;   // CONTROL bit 2 set for the whole run

    void inbound(u128 bits);
    void outbound(u128 bits);
    void finish();

private:
    void breach(const std::string& rule, unsigned class_code, unsigned line, uint32_t index, unsigned tag,
                const std::string& text)
    {
        breaches.push_back({rule, class_code, line, index, tag, text});
    }
    void host_message(uint64_t slot, uint32_t index);
    void host_chunk(u128 body, uint32_t index);
    void device_message(uint64_t slot);
    void device_chunk(u128 body);
    void check_timeouts();
    void expire(unsigned tag);

    unsigned next_seq_ = 0;
    uint32_t index_ = 0;
    uint64_t time_ = 0;
    unsigned out_expected_ = 0;
    int rsp_credits_ = 16;
    int req_credits_ = 8;
    std::map<unsigned, LineView> lines_;
    std::map<unsigned, Served> served_;
    std::map<unsigned, std::deque<Write>> announced_;
    Assembly in_, out_;
};

bool training(u128 bits)
{
    uint8_t byte = (uint8_t)field(bits, 7, 0);
    for (unsigned lane = 1; lane < 16; lane++)
        if (field(bits, 8 * lane + 7, 8 * lane) != byte) return false;
    return byte == 0x1E || byte == 0x5A || byte == 0x66;
}

void Observer::inbound(u128 bits)
{
    if (training(bits) || crc_flit(bits) != field(bits, 15, 0)) return;
    time_++;
    check_timeouts();
    unsigned type = (unsigned)field(bits, 127, 126);
    unsigned seq = (unsigned)field(bits, 125, 120);
    u128 body = (bits >> 16) & ((((u128)1) << 96) - 1);

    // Check unsequenced flits
    if (type == 0 || type == 3) {
        if (field(bits, 113, 112)) breach("credits ride only in sequenced flits", 0, 0, index_, 0, "");
        if (type == 0 && body) breach("IDLE body is zero", 0, 0, index_, 0, "");
        return;
    }

    // Take only the first sending of each sequenced flit
    if (seq != next_seq_) return;
    next_seq_ = (seq + 1) % 64;
    inbound_new++;
    if (field(bits, 112, 112)) breach("inbound CR_REQ is zero", 0, 0, index_, 0, "");

    if (type == 1) {
        uint64_t slots[2] = {(uint64_t)field(bits, 111, 64), (uint64_t)field(bits, 63, 16)};
        unsigned snoop_count = 0;
        for (uint64_t one : slots) {
            unsigned opcode = (unsigned)(one >> 44);
            if (opcode >= 1 && opcode <= 3) snoop_count++;
        }
        if (snoop_count > 1) breach("one snoop per flit", 0, (unsigned)((slots[0] >> 20) & 0xFFFF), index_, 0, "");
        if (snoop_count) snoop_flits++;
        for (uint64_t one : slots)
            if (one >> 44) host_message(one, index_);
    } else {
        data_flits++;
        host_chunk(body, index_);
    }
    index_++;
}

void Observer::host_message(uint64_t slot_bits, uint32_t index)
{
    unsigned opcode = (unsigned)(slot_bits >> 44) & 0xF;
    unsigned tag = (unsigned)(slot_bits >> 36) & 0xFF;
    unsigned line = (unsigned)(slot_bits >> 20) & 0xFFFF;
    unsigned state = (unsigned)(slot_bits >> 18) & 3;
    LineView& view = lines_[line];
    bool other_open = view.snoop || view.reads || view.writes || view.served || view.forwarding;
    std::string open = "open: snoop " + std::to_string(view.snoop) + " reads " + std::to_string(view.reads) +
                       " writes " + std::to_string(view.writes) + " served " + std::to_string(view.served) + " held " +
                       std::to_string(view.held) + " forwarding " + std::to_string(view.forwarding);

    // Snoops
    if (opcode == 1 || opcode == 2) {
        snoops++;
        if (view.device_bias) breach("5: snoop of a device-bias line", 3, line, index, 0, "");
        else if (view.held == 2) breach("3: snoop while holding A", 1, line, index, 0, "");
        if (other_open) breach("1: snoop with a transaction open on the line", 0, line, index, 0, open);
        view.snoop = (int)opcode;
        return;
    }
    if (opcode == 3 && !current_enabled) {
        breach("SNP_CUR while disabled", 8, line, index, 0, "");
        view.snoop = 3;
        return;
    }

    // An enabled SNP_CUR is checked like any snoop, and a forwarded copy keeps its line open
    if (opcode == 3) {
        snoops++;
        current_snoops++;
        if (view.device_bias) breach("5: snoop of a device-bias line", 3, line, index, 0, "");
        else if (view.held == 2) breach("3: snoop while holding A", 1, line, index, 0, "");
        if (other_open) breach("1: snoop with a transaction open on the line", 0, line, index, 0, open);
        view.snoop = 3;
        view.current_line = false;
        return;
    }

    // Responses to device requests
    if (opcode == 4 || opcode == 5) {
        grants++;
        if (--rsp_credits_ < 0) breach("response credit overdrawn", 0, line, index, tag, "");
        auto found = served_.find(tag);
        bool matches = found != served_.end() && found->second.line == line;
        if (matches) {
            unsigned kind = found->second.kind;
            if (opcode == 5) matches = kind == 8;
            else if (state == 1) matches = kind == 6;
            else if (state == 2) matches = kind == 6 || kind == 7;
            else if (state == 0) matches = kind == 13;
            else matches = false;
        }

        // First class that applies
        unsigned class_code = 0;
        if (opcode == 4 && state == 2 && view.held == 2) class_code = 2;
        else if (opcode == 5 && view.held == 2) class_code = 3;
        else if (!matches) class_code = 6;
        else if (opcode == 4 && (state == 1 || state == 0) && view.held == 2) class_code = 8;
        if (!matches) {
            breach(class_code == 6 ? "response names no request being served" : "4: grant while holding A",
                   class_code, line, index, tag, "");
            return;
        }
        if (class_code) breach("4: grant while holding A", class_code, line, index, tag, "");
        // Close the request
        served_.erase(found);
        view.served--;
        if (opcode == 4 && state == 0) {
            current_grants++;
        } else if (opcode == 5) {
            view.device_bias = true;
            view.held = 0;
        } else if (state == 2 || view.held != 1) {
            view.held = 0;
        }
        return;
    }

    // Host requests
    if (opcode == 6 || opcode == 7) {
        if (--req_credits_ < 0) breach("host-request credit overdrawn", 0, line, index, tag, "");
    }
    if (opcode == 6) {
        reads++;
        if (state == 2 || state == 3) breach("MEM_RD intent is I or S", 8, line, index, tag, "");
        else if (state == 1 && view.device_bias) breach("5: caching a device-bias line", 3, line, index, tag, "");
        else if (state == 1 && view.held == 0) breach("2: MEM_RD S without a snoop", 0, line, index, tag, "");
        // The read that completes a snoop may follow a device request that crossed it
        bool completes_snoop = view.awaiting_read && !view.snoop && !view.reads && !view.writes;
        if (other_open && !completes_snoop)
            breach("1: MEM_RD with a transaction open on the line", 0, line, index, tag, open);
        view.awaiting_read = false;
        view.reads++;
        return;
    }
    if (opcode == 7) {
        writes++;
        bool held = view.held == 2;
        if (view.device_bias) breach("5: MEM_WR of a device-bias line", 3, line, index, tag, "");
        else if (!held) breach("3: MEM_WR without holding A", 0, line, index, tag, "");
        if (view.snoop || view.reads || view.writes || (view.served && !held))
            breach("1: MEM_WR with a transaction open on the line", 0, line, index, tag, open);
        if (state > 1) breach("3: MEM_WR gives A up to I or S", 8, line, index, tag, "");
        announced_[line].push_back({index, tag, held, view.version_known, view.version});
        view.writes++;
        view.held = state == 1 ? 1 : 0;
        return;
    }
    breach("reserved opcode", 8, line, index, tag, std::to_string(opcode));
}

void Observer::host_chunk(u128 body, uint32_t index)
{
    unsigned chunk_index = (unsigned)field(body, 95, 93);

    // Start a line at chunk 0
    if (chunk_index == 0) {
        if (in_.active) breach("chunks of two lines interleaved", 8, in_.address, in_.index, 0, "");
        in_ = Assembly();
        in_.active = true;
        in_.address = (unsigned)field(body, 87, 72);
        in_.index = index;
        if (announced_[in_.address].empty())
            breach("data chunks that no MEM_WR announced", 8, in_.address, index, 0, "");
    } else if (!in_.active || chunk_index != in_.next) {
        breach("chunk out of sequence", 8, in_.address, index, 0, "");
        in_.active = false;
        return;
    }

    // Place the chunk's bits
    unsigned low = chunk_low(chunk_index);
    for (unsigned i = 0; i < chunk_width(chunk_index); i++) set_line_bit(in_.words, low + i, (unsigned)field(body, i, i));
    in_.next = chunk_index + 1;
    if (in_.next < 6) return;
    in_.active = false;

    // Judge the data of the announced MEM_WR
    auto& queue = announced_[in_.address];
    if (queue.empty()) return;
    Write write = queue.front();
    queue.pop_front();
    Verdict verdict = judge(in_.words, in_.address, write.version + 1);
    unsigned writer = (in_.words[0] >> 16) & 0xF;
    if (verdict.corrupt) breach("3: MEM_WR with the new data", 5, in_.address, write.index, write.tag, "corrupt");
    else if (write.was_held && write.version_known && verdict.stale)
        breach("3: MEM_WR one version above the version received", 4, in_.address, write.index, write.tag,
               "version " + std::to_string(in_.words[0] >> 20) + " after " + std::to_string(write.version));
    else if (writer != 8)
        breach("3: MEM_WR with writer 8", 0, in_.address, write.index, write.tag, "writer " + std::to_string(writer));
    LineView& view = lines_[in_.address];
    view.version_known = !verdict.corrupt;
    view.version = in_.words[0] >> 20;
}

void Observer::outbound(u128 bits)
{
    if (training(bits) || crc_flit(bits) != field(bits, 15, 0)) return;
    unsigned type = (unsigned)field(bits, 127, 126);
    if (type == 0 || type == 3) return;
    if (field(bits, 125, 120) != out_expected_) return;
    out_expected_ = (out_expected_ + 1) % 64;
    outbound_new++;

    // Take credits back
    if (field(bits, 113, 113)) rsp_credits_++;
    if (field(bits, 112, 112)) req_credits_++;
    if (rsp_credits_ > 16 || req_credits_ > 8) breach("device returned more credits than it holds", 0, 0, index_, 0, "");

    if (type == 1) {
        for (uint64_t one : {(uint64_t)field(bits, 111, 64), (uint64_t)field(bits, 63, 16)})
            if (one >> 44) device_message(one);
    } else {
        device_chunk((bits >> 16) & ((((u128)1) << 96) - 1));
    }
}

void Observer::device_message(uint64_t slot_bits)
{
    unsigned opcode = (unsigned)(slot_bits >> 44) & 0xF;
    unsigned tag = (unsigned)(slot_bits >> 36) & 0xFF;
    unsigned line = (unsigned)(slot_bits >> 20) & 0xFFFF;
    LineView& view = lines_[line];

    // Answers close the snoop, except that a forwarded current copy keeps the line open
    if (opcode == 12) {
        current_forwards++;
        view.forwarding = !view.current_line;
        view.current_line = false;
        view.snoop = 0;
        return;
    }
    if (opcode >= 1 && opcode <= 5) {
        if (view.snoop == 1) view.held = 1;
        if (view.snoop == 2) view.held = 2;
        view.awaiting_read = view.snoop && (opcode == 1 || opcode == 2);
        view.snoop = 0;
        return;
    }

    // A reused tag means the device timed the old request out
    if ((opcode >= 6 && opcode <= 8) || opcode == 13) {
        requests++;
        if (served_.count(tag)) expire(tag);
        served_[tag] = {line, opcode, time_};
        view.served++;
        return;
    }
    if (opcode == 9) {
        view.device_bias = false;
        return;
    }
    if (opcode == 10 && view.reads) view.reads--;
    if (opcode == 11 && view.writes) view.writes--;
}

void Observer::device_chunk(u128 body)
{
    unsigned chunk_index = (unsigned)field(body, 95, 93);
    if (chunk_index == 0) {
        out_ = Assembly();
        out_.active = true;
        out_.address = (unsigned)field(body, 87, 72);
    } else if (!out_.active || chunk_index != out_.next) {
        out_.active = false;
        return;
    }
    unsigned low = chunk_low(chunk_index);
    for (unsigned i = 0; i < chunk_width(chunk_index); i++) set_line_bit(out_.words, low + i, (unsigned)field(body, i, i));
    out_.next = chunk_index + 1;
    if (out_.next < 6) return;
    out_.active = false;

    // Record the version the host received. A current copy changes nothing the host holds.
    LineView& view = lines_[out_.address];
    if (view.snoop == 3) {
        view.current_line = true;
        return;
    }
    if (view.forwarding) {
        view.forwarding = false;
        return;
    }
    view.version_known = !judge(out_.words, out_.address, 0).corrupt;
    view.version = out_.words[0] >> 20;
}

void Observer::expire(unsigned tag)
{
    const Served& served = served_[tag];
    breach("6: device request not answered within the time-out", 7, served.line, index_, tag, "");
    lines_[served.line].served--;
    served_.erase(tag);
}

void Observer::check_timeouts()
{
    std::vector<unsigned> expired;
    for (auto& [tag, served] : served_)
        if (time_ - served.since > TIMEOUT) expired.push_back(tag);
    for (unsigned tag : expired) expire(tag);
}

void Observer::finish()
{
    time_ += TIMEOUT + 1;
    check_timeouts();
}

// Closed loop of the host model and the self-scheduling agent
struct Run {
    uint64_t seed = 1;
    uint64_t flits = 30000;
    unsigned inject_class = 0;
    unsigned inject_count = 0;
    unsigned lines = 1024;
    bool every_flit = false;   // a snoop in every flit, no host writes after the first tenth
    bool current = false;

    Observer observer;
    std::vector<m::Injection> injections;
    std::vector<m::LogEntry> log;
    std::vector<std::string> host_errors;
    bool drained = false;
    uint64_t flit_times = 0;
    uint64_t window_flits = 0, window_snooped = 0, window_data = 0;   // last nine tenths of the traffic
};

void play(Run& run)
{
    uint64_t state = run.seed * 0x9E3779B97F4A7C15ull + 1;
    auto draw = [&state]() {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    };

    // Threads and host over the same lines
    std::array<m::ThreadSettings, m::THREADS> settings;
    for (unsigned t = 0; t < m::THREADS; t++) {
        settings[t].seed = (uint32_t)draw();
        settings[t].read_limit = 0x60;
        settings[t].write_limit = 0xB0;
        settings[t].line_base = 0;
        settings[t].line_mask = (uint16_t)(run.lines - 1);
    }
    m::HostSettings host_settings;
    host_settings.seed = draw();
    host_settings.line_count = run.lines;
    if (run.every_flit) {
        host_settings.snoop_percent = 100;
        host_settings.snoop_every_flit = true;
        host_settings.forward_limit = 8;
    }
    if (run.current) {
        host_settings.current_percent = 30;
        for (auto& thread : settings) thread.current_limit = 0xD8;
        run.observer.current_enabled = true;
    }
    m::HostModel host(host_settings);
    m::AgentDevice device;
    if (run.current) device.model().snoop_current_switch(0, true);
    device.start(settings, ~0ull);

    // Spread the injections over the first half
    std::deque<m::WireFlit> inbound(4), outbound(4);
    unsigned armed = 0;
    bool draining = false;
    uint64_t quiet = 0, drain_start = 0;
    for (uint64_t time = 0;; time++) {
        if (run.inject_count && armed < run.inject_count &&
            time >= (armed + 1) * run.flits / (2 * run.inject_count + 2)) {
            host.inject(run.inject_class);
            armed++;
        }

        // One flit time each way
        m::WireFlit from_host = host.transmit();
        m::WireFlit from_device;
        from_device.bits = device.transmit();
        run.observer.inbound(from_host.bits);
        inbound.push_back(from_host);
        outbound.push_back(from_device);
        device.receive(inbound.front());
        run.observer.outbound(outbound.front().bits);
        host.receive(outbound.front());
        inbound.pop_front();
        outbound.pop_front();

        // Stop host writes after the first tenth, and count the snoops from the first write-free flit
        if (run.every_flit && time == run.flits / 10) host.set_writes(false);
        if (run.every_flit && !run.window_flits && time > run.flits / 10 && !host.writing()) {
            run.window_flits = time;
            run.window_snooped = run.observer.snoop_flits;
            run.window_data = run.observer.data_flits;
        }
        if (run.every_flit && time == run.flits && run.window_flits) {
            run.window_flits = time - run.window_flits;
            run.window_snooped = run.observer.snoop_flits - run.window_snooped;
            run.window_data = run.observer.data_flits - run.window_data;
        }

        // Drain after the traffic time. An injection that needs a line held in A without forwarded
        // data can wait long for its chance, so traffic runs on while one is armed, up to four times
        // the traffic time.
        bool armed_left = run.inject_count && host.armed(run.inject_class) != 0;
        if (!draining && time >= run.flits && (!armed_left || time >= 4 * run.flits)) {
            draining = true;
            drain_start = time;
            host.set_traffic(false);
            device.model().set_thread_limit(0);
        }
        if (draining) {
            bool idle = host.idle() && device.quiet() && device.link().drained() && host.armed(run.inject_class) == 0;
            quiet = idle ? quiet + 1 : 0;
            if (quiet > 200) {
                run.drained = true;
                run.flit_times = time;
                break;
            }
            if (time - drain_start > 200000) {
                run.flit_times = time;
                break;
            }
        }
    }
    run.observer.finish();
    run.injections = host.injections();
    run.log = device.log();
    run.host_errors = host.errors();
}

std::string breach_text(const Breach& breach)
{
    char text[200];
    std::snprintf(text, sizeof text, "%s (class %u) line 0x%04x flit %u tag %u %s", breach.rule.c_str(),
                  breach.class_code, breach.line, breach.index, breach.tag, breach.text.c_str());
    return text;
}

std::string list(const std::vector<std::string>& items)
{
    std::string text;
    for (size_t i = 0; i < items.size() && i < 4; i++) text += (i ? "; " : "") + items[i];
    if (items.size() > 4) text += "; and " + std::to_string(items.size() - 4) + " more";
    return text;
}

void clean_run(uint64_t seed, bool current = false)
{
    Run run;
    run.seed = seed;
    run.current = current;
    play(run);
    const Observer& seen = run.observer;
    std::printf("clean traffic, seed %llu: %llu flit times, %llu new flits in, %llu out, %llu snoops, %llu reads, "
                "%llu writes, %llu grants for %llu device requests\n",
                (unsigned long long)seed, (unsigned long long)run.flit_times, (unsigned long long)seen.inbound_new,
                (unsigned long long)seen.outbound_new, (unsigned long long)seen.snoops, (unsigned long long)seen.reads,
                (unsigned long long)seen.writes, (unsigned long long)seen.grants, (unsigned long long)seen.requests);
    if (current)
        std::printf("  SNP_CUR %llu, forwarded %llu, GO I %llu\n", (unsigned long long)seen.current_snoops,
                    (unsigned long long)seen.current_forwards, (unsigned long long)seen.current_grants);
    std::fflush(stdout);
    std::string name = std::string(current ? "snoop-current seed " : "seed ") + std::to_string(seed) + ": ";

    tally.check(run.drained, name + "run drains");
    if (current)
        tally.check(seen.current_snoops > 100 && seen.current_forwards > 10 && seen.current_grants > 10,
                    name + "traffic exercises SNP_CUR, its forwards and GO I");
    tally.check(seen.snoops > 100 && seen.grants > 100 && seen.writes > 10, name + "traffic exercises snoops, grants and writes");

    // Sort breaches by rule
    std::vector<std::string> snoop_rule, credit_rule, other;
    for (const Breach& breach : seen.breaches) {
        if (breach.rule == "one snoop per flit") snoop_rule.push_back(breach_text(breach));
        else if (breach.rule.find("credit") != std::string::npos) credit_rule.push_back(breach_text(breach));
        else other.push_back(breach_text(breach));
    }
    tally.check(snoop_rule.empty(), name + "at most one snoop in a flit", list(snoop_rule));
    tally.check(credit_rule.empty(), name + "credits never overdrawn", list(credit_rule));
    tally.check(other.empty(), name + "every host obligation kept (" + std::to_string(other.size()) + " breaches)",
                list(other));
    tally.check(run.injections.empty(), name + "no injection listed");
    tally.check(run.host_errors.empty(), name + "host model reports no error", list(run.host_errors));
    std::vector<std::string> entries;
    for (const m::LogEntry& entry : run.log) entries.push_back(entry.text());
    tally.check(run.log.empty(), name + "agent logs nothing on clean traffic (" + std::to_string(run.log.size()) + ")",
                list(entries));
}

// One snoop in every flit beside reads and grants, after host writes have stopped
void full_rate_run(uint64_t seed)
{
    Run run;
    run.seed = seed;
    run.every_flit = true;

    // Over 1,024 lines the threads' flips keep most lines in device bias, where no snoop may go
    run.lines = 2048;
    play(run);
    const Observer& seen = run.observer;
    std::printf("snoop every flit, seed %llu: %llu flit times, %llu snoops, %llu reads, %llu writes, %llu grants; "
                "%llu of the last %llu traffic flit times carried a snoop, %llu data flits\n",
                (unsigned long long)seed, (unsigned long long)run.flit_times, (unsigned long long)seen.snoops,
                (unsigned long long)seen.reads, (unsigned long long)seen.writes, (unsigned long long)seen.grants,
                (unsigned long long)run.window_snooped, (unsigned long long)run.window_flits,
                (unsigned long long)run.window_data);
    std::fflush(stdout);
    std::string name = "snoop every flit, seed " + std::to_string(seed) + ": ";

    tally.check(run.drained, name + "run drains");
    tally.check(run.window_flits > run.flits / 2, name + "host writes end within four tenths of the traffic");
    tally.check(run.window_snooped == run.window_flits && run.window_data == 0,
                name + "every flit time after the writes carries a snoop");
    tally.check(seen.grants > 100 && seen.reads > 100, name + "traffic exercises grants and reads beside the snoops");
    std::vector<std::string> breaches;
    for (const Breach& breach : seen.breaches) breaches.push_back(breach_text(breach));
    tally.check(breaches.empty(), name + "every host obligation kept (" + std::to_string(breaches.size()) + " breaches)",
                list(breaches));
    tally.check(run.host_errors.empty(), name + "host model reports no error", list(run.host_errors));
    std::vector<std::string> entries;
    for (const m::LogEntry& entry : run.log) entries.push_back(entry.text());
    tally.check(run.log.empty(), name + "agent logs nothing on clean traffic (" + std::to_string(run.log.size()) + ")",
                list(entries));
}

void injection_run(unsigned class_code, uint64_t seed)
{
    Run run;
    run.seed = seed;
    run.inject_class = class_code;
    run.inject_count = 6;
    run.flits = 40000;
    play(run);
    const Observer& seen = run.observer;
    std::printf("injection of class %u (%s), seed %llu: %zu injected, %zu breaches seen, %zu log entries\n", class_code,
                m::class_name(class_code), (unsigned long long)seed, run.injections.size(), seen.breaches.size(),
                run.log.size());
    std::fflush(stdout);
    std::string name = "class " + std::to_string(class_code) + ": ";

    tally.check(run.drained, name + "run drains");
    tally.check(run.injections.size() == run.inject_count,
                name + "host injected " + std::to_string(run.inject_count),
                std::to_string(run.injections.size()) + " listed");

    // Match each injection to a breach of its class on its line and flit
    std::vector<bool> used(seen.breaches.size(), false);
    std::vector<std::string> unmatched, wrong_class;
    for (const m::Injection& injection : run.injections) {
        if (injection.class_code != class_code) wrong_class.push_back(injection.method);
        bool found = false;
        for (size_t i = 0; i < seen.breaches.size() && !found; i++) {
            const Breach& breach = seen.breaches[i];
            if (used[i] || breach.class_code != injection.class_code || breach.line != injection.line) continue;
            if (class_code == 7 ? breach.tag != injection.tag : breach.index != injection.index) continue;
            used[i] = found = true;
        }
        if (!found) {
            char text[160];
            std::snprintf(text, sizeof text, "%s on 0x%04x at flit %u tag %u", injection.method.c_str(), injection.line,
                          injection.index, injection.tag);
            unmatched.push_back(text);
        }
    }
    tally.check(wrong_class.empty(), name + "every listed injection has the class asked for", list(wrong_class));
    tally.check(unmatched.empty(), name + "each injection breaks a host rule whose class is " + std::to_string(class_code),
                list(unmatched));

    // Nothing else broken. A request left unanswered on purpose is not being served, so the
    // host's later use of its line before the time-out follows from the injection.
    std::vector<std::string> extra;
    unsigned attributed = 0;
    for (size_t i = 0; i < seen.breaches.size(); i++) {
        if (used[i]) continue;
        const Breach& breach = seen.breaches[i];
        bool follows = false;
        for (size_t j = 0; j < seen.breaches.size() && class_code == 7; j++) {
            const Breach& timeout = seen.breaches[j];
            if (used[j] && timeout.line == breach.line && breach.rule.rfind("1:", 0) == 0 &&
                breach.index <= timeout.index && breach.index + TIMEOUT >= timeout.index)
                follows = true;
        }
        if (follows) attributed++;
        else extra.push_back(breach_text(breach));
    }
    if (attributed) std::printf("  %u breaches of obligation 1 follow on lines of unanswered requests\n", attributed);
    tally.check(extra.empty(), name + "no breach beyond the injections", list(extra));

    // Agent flags every injection
    std::vector<bool> taken(run.log.size(), false);
    std::vector<std::string> missed;
    for (const m::Injection& injection : run.injections) {
        bool found = false;
        for (size_t i = 0; i < run.log.size() && !found; i++) {
            const m::LogEntry& entry = run.log[i];
            if (taken[i] || entry.class_code != injection.class_code || entry.line != injection.line) continue;
            if (class_code == 7 ? entry.thread != injection.thread : entry.index != injection.index) continue;
            taken[i] = found = true;
        }
        if (!found) missed.push_back(injection.method + " on " + hex(injection.line));
    }
    tally.check(missed.empty(), name + "agent logs each injection", list(missed));
}

// Synthetic wire for the checker's own tests
struct Wire {
    Observer observer;
    unsigned in_seq = 0, out_seq = 0;

    void host(uint64_t slot0, uint64_t slot1 = 0)
    {
        observer.inbound(flit(1, in_seq++ % 64, 0, false, false, message_body(slot0, slot1)));
    }
    void host_line(unsigned version, unsigned writer, unsigned line, bool corrupt = false)
    {
        Line words = pattern(version, writer, line);
        if (corrupt) words[9] ^= 4;
        for (unsigned k = 0; k < 6; k++) observer.inbound(flit(2, in_seq++ % 64, 0, false, false, chunk(words, line, k)));
    }
    void device(uint64_t slot0, uint64_t slot1 = 0, bool cr_rsp = false, bool cr_req = false)
    {
        observer.outbound(flit(1, out_seq++ % 64, 0, cr_rsp, cr_req, message_body(slot0, slot1)));
    }
    void device_line(unsigned version, unsigned writer, unsigned line)
    {
        Line words = pattern(version, writer, line);
        for (unsigned k = 0; k < 6; k++) observer.outbound(flit(2, out_seq++ % 64, 0, false, false, chunk(words, line, k)));
    }
    void idle(unsigned count)
    {
        for (unsigned i = 0; i < count; i++) observer.inbound(flit(0, in_seq % 64, 0, false, false, 0));
    }

    // Take A of a line and read its version
    void own(unsigned line, unsigned version)
    {
        host(slot(2, 0, line, 0));
        device(slot(1, 0, line, 0));
        host(slot(6, 1, line, 1));
        device(slot(10, 1, line, 0), 0, false, true);
        device_line(version, 8, line);
    }

    bool caught(unsigned class_code, const std::string& rule) const
    {
        for (const Breach& breach : observer.breaches)
            if (breach.class_code == class_code && breach.rule.find(rule) != std::string::npos) return true;
        return false;
    }
    std::string seen() const
    {
        std::vector<std::string> texts;
        for (const Breach& breach : observer.breaches) texts.push_back(breach_text(breach));
        return texts.empty() ? "no breach" : list(texts);
    }
};

void checker_self_test()
{
    std::printf("obligation checker on synthetic streams\n");
    constexpr unsigned X = 0x0040;

    // Clean sequence: own, write back, grant a device write
    {
        Wire wire;
        wire.own(X, 7);
        wire.device(slot(7, 33, X, 0));
        wire.host(slot(7, 2, X, 0));
        wire.host_line(8, 8, X);
        wire.device(slot(11, 2, X, 0), 0, false, true);
        wire.host(slot(4, 33, X, 2));
        wire.device(0, 0, true, false);
        wire.observer.finish();
        tally.check(wire.observer.breaches.empty(), "clean snoop, read, write-back and grant pass", wire.seen());
    }

    // Break one rule at a time
    auto expect = [](const char* name, unsigned class_code, const char* rule, const std::function<void(Wire&)>& play) {
        Wire wire;
        play(wire);
        wire.observer.finish();
        tally.check(wire.caught(class_code, rule), std::string("catches ") + name, wire.seen());
    };
    expect("two snoops in one flit", 0, "one snoop per flit", [](Wire& w) { w.host(slot(1, 0, X, 0), slot(2, 0, X + 1, 0)); });
    expect("MEM_RD S without a snoop", 0, "2:", [](Wire& w) { w.host(slot(6, 1, X, 1)); });
    expect("MEM_WR without A", 0, "3: MEM_WR without", [](Wire& w) {
        w.host(slot(7, 1, X, 0));
        w.host_line(1, 8, X);
    });
    expect("snoop while holding A", 1, "3: snoop", [](Wire& w) {
        w.own(X, 3);
        w.host(slot(1, 0, X, 0));
    });
    expect("GO E while holding A", 2, "4:", [](Wire& w) {
        w.own(X, 3);
        w.device(slot(7, 5, X, 0));
        w.host(slot(4, 5, X, 2));
    });
    expect("GO_FLIP while holding A", 3, "4:", [](Wire& w) {
        w.own(X, 3);
        w.device(slot(8, 5, X, 0));
        w.host(slot(5, 5, X, 0));
    });
    expect("snoop of a device-bias line", 3, "5:", [](Wire& w) {
        w.device(slot(8, 5, X, 0));
        w.host(slot(5, 5, X, 0));
        w.host(slot(1, 0, X, 0));
    });
    expect("MEM_WR two versions ahead", 4, "one version above", [](Wire& w) {
        w.own(X, 3);
        w.host(slot(7, 2, X, 0));
        w.host_line(5, 8, X);
    });
    expect("MEM_WR with a corrupt payload", 5, "new data", [](Wire& w) {
        w.own(X, 3);
        w.host(slot(7, 2, X, 0));
        w.host_line(4, 8, X, true);
    });
    expect("GO with a tag nobody asked for", 6, "no request", [](Wire& w) { w.host(slot(4, 9, X, 1)); });
    expect("GO S for RD_OWN", 6, "no request", [](Wire& w) {
        w.device(slot(7, 9, X, 0));
        w.host(slot(4, 9, X, 1));
    });
    expect("request left unanswered", 7, "time-out", [](Wire& w) {
        w.device(slot(6, 9, X, 0));
        w.idle(TIMEOUT + 2);
    });
    expect("reserved opcode", 8, "reserved", [](Wire& w) { w.host(slot(13, 0, X, 0)); });
    expect("data chunks that no MEM_WR announced", 8, "no MEM_WR", [](Wire& w) { w.host_line(1, 8, X); });
    expect("MEM_RD with intent A", 8, "intent", [](Wire& w) { w.host(slot(6, 1, X, 2)); });
    expect("snoop while serving a request on the line", 0, "1: snoop", [](Wire& w) {
        w.device(slot(6, 9, X, 0));
        w.host(slot(2, 0, X, 0));
    });
    expect("SNP_CUR before the last chunk of its line's forwarded copy", 0, "1: snoop", [](Wire& w) {
        w.observer.current_enabled = true;
        w.host(slot(3, 0, X, 0));
        w.device(slot(12, 0, X, 0));
        w.host(slot(3, 0, X, 0));
    });
    expect("GO I while holding A", 8, "4:", [](Wire& w) {
        w.own(X, 3);
        w.device(slot(13, 5, X, 0));
        w.host(slot(4, 5, X, 0));
    });
    expect("GO S for RD_CUR", 6, "no request", [](Wire& w) {
        w.device(slot(13, 9, X, 0));
        w.host(slot(4, 9, X, 1));
    });
    expect("17 grants on 16 response credits", 0, "credit", [](Wire& w) {
        for (unsigned i = 0; i < 17; i++) {
            w.device(slot(6, i, X + i, 0));
            w.host(slot(4, i, X + i, 1));
        }
    });
}

}  // namespace

int main(int argc, char** argv)
{
    // Run one class alone when asked
    int only = argc > 1 ? std::atoi(argv[1]) : -1;
    if (only < 0) checker_self_test();
    if (only <= 0) {
        std::printf("host model on clean traffic\n");
        for (uint64_t seed : {1, 2, 3, 4}) clean_run(seed);
        for (uint64_t seed : {5, 6}) full_rate_run(seed);
        for (uint64_t seed : {5, 6}) clean_run(seed, true);
    }
    if (only != 0) {
        std::printf("host model injections\n");
        for (unsigned c = 1; c <= 8; c++)
            if (only < 0 || (unsigned)only == c) injection_run(c, 10 + c);
    }
    return tally.finish("host");
}
