// Mantelet closed-loop model run

#include "../agent/agent_device.hpp"
#include "../host/host_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <set>
#include <string>

using namespace mantelet;

namespace {

struct Options {
    uint64_t seed = 1;
    uint64_t flits = 200000;
    std::array<unsigned, 9> inject{};
    unsigned link_faults = 0;
    unsigned wire_delay = 4;
    unsigned start_percent = 40;
    unsigned snoop_percent = 0;
    bool every_flit = false;
    bool host_writes = true;
    double snoop_share = 0;
    unsigned forward_limit = 0;
    unsigned current_percent = 0;
    unsigned current_limit = 0;
    unsigned inject_current = 0;
    uint64_t thread_ops = ~0ull;
    uint16_t line_count = 2048;
    bool check = true;
    std::string mutate;
    std::string events;
    uint64_t drain_limit = 400000;
    bool keep = true;
    WaitingRule waiting_rule = WaitingRule::every_pass;
    uint64_t grant_limit = TIMEOUT_FLITS / 2;
};

uint64_t splitmix(uint64_t& state)
{
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

void usage()
{
    std::fprintf(stderr,
                 "usage: model-loop [--seed N] [--flits N] [--inject CLASS:COUNT]... [--link-faults N]\n"
                 "                  [--lines N] [--start PERCENT] [--snoop PERCENT] [--every-flit] [--no-host-writes]\n"
                 "                  [--snoop-share PERCENT] [--forward-limit N] [--thread-ops N] [--no-check] [--mutate answer|order|log|miss]\n"
                 "                  [--events FILE] [--no-kept-bit] [--waiting-rule every|requests|other-lines]\n"
                 "                  [--grant-limit TIME] [--current PERCENT] [--current-limit N] [--inject-current N]\n");
    std::exit(2);
}

Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage();
            return argv[++i];
        };
        if (arg == "--seed") options.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--flits") options.flits = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--link-faults") options.link_faults = (unsigned)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--lines") options.line_count = (uint16_t)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--start") options.start_percent = (unsigned)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--thread-ops") options.thread_ops = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--snoop") options.snoop_percent = (unsigned)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--every-flit") options.every_flit = true;
        else if (arg == "--no-host-writes") options.host_writes = false;
        else if (arg == "--snoop-share") options.snoop_share = std::strtod(value().c_str(), nullptr);
        else if (arg == "--forward-limit") options.forward_limit = (unsigned)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--current") options.current_percent = (unsigned)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--current-limit") options.current_limit = (unsigned)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--inject-current") options.inject_current = (unsigned)std::strtoul(value().c_str(), nullptr, 0);
        else if (arg == "--no-check") options.check = false;
        else if (arg == "--no-kept-bit") options.keep = false;
        else if (arg == "--grant-limit") options.grant_limit = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--waiting-rule") {
            std::string rule = value();
            if (rule == "every") options.waiting_rule = WaitingRule::every_pass;
            else if (rule == "requests") options.waiting_rule = WaitingRule::requests;
            else if (rule == "other-lines") options.waiting_rule = WaitingRule::other_lines;
            else usage();
        }
        else if (arg == "--mutate") options.mutate = value();
        else if (arg == "--events") options.events = value();
        else if (arg == "--inject") {
            std::string text = value();
            unsigned class_code = 0, count = 0;
            if (std::sscanf(text.c_str(), "%u:%u", &class_code, &count) != 2 || class_code < 1 || class_code > 8)
                usage();
            options.inject[class_code] += count;
        } else {
            usage();
        }
    }
    return options;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options = parse(argc, argv);
    if (options.line_count == 0 || (options.line_count & (options.line_count - 1))) {
        std::fprintf(stderr, "model-loop: --lines must be a power of two\n");
        return 2;
    }

    // Seeds and thread settings
    uint64_t state = options.seed;
    std::array<ThreadSettings, THREADS> settings;
    for (unsigned t = 0; t < THREADS; t++) {
        settings[t].seed = (uint32_t)splitmix(state);
        settings[t].read_limit = 0x60;
        settings[t].write_limit = 0xB0;
        settings[t].line_base = 0;
        settings[t].line_mask = (uint16_t)(options.line_count - 1);
        settings[t].current_limit = options.current_limit;
    }
    HostSettings host_settings;
    host_settings.seed = splitmix(state);
    host_settings.line_count = options.line_count;
    host_settings.start_percent = options.start_percent;
    host_settings.snoop_percent = options.snoop_percent;
    host_settings.snoop_every_flit = options.every_flit;
    host_settings.writes = options.host_writes;
    host_settings.forward_limit = options.forward_limit;
    host_settings.current_percent = options.current_percent;

    std::printf("model-loop: seed %llu, %llu flits, %u lines, %u link faults, snoop %u%%%s%s\n",
                (unsigned long long)options.seed, (unsigned long long)options.flits, options.line_count,
                options.link_faults, options.snoop_percent, options.every_flit ? ", a snoop every flit" : "",
                options.host_writes ? "" : ", no host writes");
    if (options.forward_limit)
        std::printf("model-loop: at most %u snoops open on lines that the device may hold modified\n",
                    options.forward_limit);
    if (options.current_percent || options.current_limit || options.inject_current)
        std::printf("model-loop: SNP_CUR %u%%, CURRENT_LIMIT 0x%02x, %u injections of each snoop-current violation\n",
                    options.current_percent, options.current_limit, options.inject_current);
    for (unsigned t = 0; t < THREADS; t++)
        std::printf("model-loop: thread %u seed 0x%08x mix 0x%02x 0x%02x lines 0x%04x 0x%04x\n", t, settings[t].seed,
                    settings[t].read_limit, settings[t].write_limit, settings[t].line_base, settings[t].line_mask);

    // Event file for agent-check
    FILE* events = nullptr;
    if (!options.events.empty()) {
        events = std::fopen(options.events.c_str(), "w");
        if (!events) {
            std::fprintf(stderr, "model-loop: cannot write %s\n", options.events.c_str());
            return 2;
        }
        std::fprintf(events, "# Generated by model-loop --seed %llu --flits %llu\n", (unsigned long long)options.seed,
                     (unsigned long long)options.flits);
        for (unsigned t = 0; t < THREADS; t++) {
            std::string mix = std::to_string(settings[t].read_limit) + "," + std::to_string(settings[t].write_limit);
            if (settings[t].current_limit) mix += "," + std::to_string(settings[t].current_limit);
            std::fprintf(events, "thread %u seed=0x%08x mix=%s lines=%u,%u\n", t, settings[t].seed, mix.c_str(),
                         settings[t].line_base, settings[t].line_mask);
        }
        std::fprintf(events, "start\n");
    }
    uint32_t last_time = 0;

    HostModel host(host_settings);
    AgentDevice device;
    device.model().set_victim_keeps_set(options.keep);
    device.model().set_waiting_rule(options.waiting_rule);
    device.start(settings, options.thread_ops);

    // Second model checks the device through the testbench calls
    AgentModel checker;
    checker.set_victim_keeps_set(options.keep);
    checker.set_waiting_rule(options.waiting_rule);
    checker.set_request_times(true);
    checker.set_threads(settings);
    checker.start_threads();
    // CONTROL bit 2 as the host switches it, at the same flit for both models
    auto current_switch = [&](uint32_t index, bool enable) {
        device.model().snoop_current_switch(index, enable);
        checker.snoop_current_switch(index, enable);
        if (events) std::fprintf(events, "snp_cur_switch %u %u\n", index, enable ? 1 : 0);
    };
    if (host.current_enabled()) current_switch(0, true);
    host.on_switch = current_switch;

    // Forwarded SNP_CUR lines per 1,200 flit times, against the ceiling of 100 and the host's 8 in flight
    std::deque<uint64_t> forward_times;
    size_t forward_window_max = 0;
    uint64_t answers_seen = 0, passes_seen = 0, log_seen = 0;
    std::deque<Pass> held_passes;
    std::set<uint64_t> snoop_keys;
    bool order_done = false;
    std::vector<LogEntry> device_log;
    if (options.check) {
        device.taps.flit = [&](const RxFlit& rx) {
            checker.flit(rx);
            if (events)
                std::fprintf(events, "flit %u %s %s\n", rx.index, rx.type == FLIT_DATA ? "DATA" : "MSG",
                             hex128(rx.body, 24).c_str());
            for (unsigned slot = 0; slot < 2 && rx.type == FLIT_MSG; slot++) {
                unsigned opcode = Flit::unpack(rx.body << 16).slot(slot).opcode;
                if (opcode >= OP_SNP_DATA && opcode <= OP_SNP_CUR) snoop_keys.insert(rx.index * 2ull + slot);
            }
        };
        device.taps.request_sent = [&](unsigned tag, uint32_t time) { checker.request_sent(tag, time); };
        device.taps.time = [&](uint32_t time) {
            checker.inbound_time(time);
            if (events && time != last_time) std::fprintf(events, "time %u\n", time);
            last_time = time;
        };
        device.taps.pass = [&](const Pass& pass) {
            passes_seen++;
            bool snoop = pass.kind == PassKind::message && snoop_keys.count(pass.index * 2ull + pass.slot);

            // Hold one snoop back until the next snoop of its bank has passed
            if (options.mutate == "order" && snoop && passes_seen > 20000 && !order_done) {
                if (held_passes.empty()) {
                    held_passes.push_back(pass);
                    return;
                }
                if (held_passes.front().bank == pass.bank) {
                    checker.pass(pass);
                    checker.pass(held_passes.front());
                    held_passes.clear();
                    order_done = true;
                    return;
                }
            }
            checker.pass(pass);
            if (events) {
                if (pass.kind == PassKind::message) std::fprintf(events, "pass %u message %u %u\n", pass.bank, pass.index, pass.slot);
                else if (pass.kind == PassKind::data) std::fprintf(events, "pass %u data %u\n", pass.bank, pass.index);
                else if (pass.kind == PassKind::victim) std::fprintf(events, "pass %u victim %u\n", pass.bank, pass.line);
                else
                    std::fprintf(events, "pass %u %s %u %u %u\n", pass.bank,
                                 pass.kind == PassKind::operation ? "op" : "timeout", pass.thread, pass.slot, pass.index);
            }
        };
        device.taps.log = [&](const LogEntry& entry) {
            LogEntry fed = entry;
            if (options.mutate == "log" && ++log_seen == 3) fed.index++;
            checker.log_arrival(fed);
            checker.log_popped(fed);
            if (events) {
                auto words = fed.words();
                std::fprintf(events, "log %08x %08x %08x\npop %08x %08x %08x\n", words[0], words[1], words[2],
                             words[0], words[1], words[2]);
            }
        };
        host.on_message = [&](const Message& message) {
            if (message.opcode == OP_RSP_CUR_FWD_M) {
                forward_times.push_back(host.flit_time());
                while (forward_times.front() + 1200 <= host.flit_time()) forward_times.pop_front();
                forward_window_max = std::max(forward_window_max, forward_times.size());
            }
            Message fed = message;
            if (is_answer(message.opcode) && ++answers_seen == 500)
                fed.opcode = fed.opcode == OP_RSP_I ? OP_RSP_S : OP_RSP_I;
            if (options.mutate != "answer") fed = message;
            checker.message(fed);
            if (events) std::fprintf(events, "slot %s\n", hex128(fed.pack(), 12).c_str());
        };
        host.on_chunk = [&](u128 body) {
            checker.chunk(body);
            if (events) std::fprintf(events, "chunk %s\n", hex128(body, 24).c_str());
        };
    }

    // Injection schedule
    uint64_t requested = 0;
    for (unsigned c = 1; c <= 8; c++) requested += options.inject[c];
    std::array<unsigned, 9> armed_so_far{};
    unsigned current_armed_so_far = 0;
    std::array<unsigned, 9> requested_class = options.inject;
    for (unsigned m = 0; m < CURRENT_METHODS; m++)
        requested_class[current_method_class((CurrentMethod)m)] += options.inject_current;
    uint64_t fault_interval = options.link_faults ? options.flits / (options.link_faults + 1) : 0;
    unsigned faults_done = 0;
    std::mt19937_64 fault_random(splitmix(state));

    // Wires
    std::deque<WireFlit> inbound(options.wire_delay), outbound(options.wire_delay);
    uint64_t flit_time = 0;
    bool draining = false;
    uint64_t quiet_flits = 0;
    uint64_t drain_start = 0;
    bool drained = false;

    // Snoops in the flit times of the last nine tenths of the traffic
    uint64_t share_from = options.flits / 10;
    HostStats share_start, share_end;

    while (true) {
        // Arm injections evenly over the first nine tenths
        if (!draining && requested) {
            for (unsigned c = 1; c <= 8; c++) {
                uint64_t due = options.inject[c] * std::min<uint64_t>(flit_time, options.flits * 9 / 10) /
                               (options.flits * 9 / 10);
                while (armed_so_far[c] < due) {
                    host.inject(c);
                    armed_so_far[c]++;
                }
            }
        }
        if (!draining && options.inject_current) {
            uint64_t due = options.inject_current * std::min<uint64_t>(flit_time, options.flits * 9 / 10) /
                           (options.flits * 9 / 10);
            for (; current_armed_so_far < due; current_armed_so_far++)
                for (unsigned m = 0; m < CURRENT_METHODS; m++) host.inject_current((CurrentMethod)m);
        }

        // Link faults
        if (!draining && fault_interval && flit_time == fault_interval * (faults_done + 1)) {
            LinkFault fault = (LinkFault)(faults_done % 4);
            unsigned flits = fault == LinkFault::lost_lane ? 64 : fault == LinkFault::lost_clock ? 40 : 1;
            host.inject_link(fault, flits, (unsigned)(fault_random() % 16));
            faults_done++;
        }

        // One flit time each way
        WireFlit from_host = host.transmit();
        WireFlit from_device;
        from_device.bits = device.transmit();
        inbound.push_back(from_host);
        outbound.push_back(from_device);
        device.receive(inbound.front());
        host.receive(outbound.front());
        inbound.pop_front();
        outbound.pop_front();
        flit_time++;
        if (flit_time == share_from) share_start = host.stats();

        // Drain once the traffic time is over
        if (!draining && flit_time >= options.flits) {
            share_end = host.stats();
            draining = true;
            drain_start = flit_time;
            host.set_traffic(false);
            device.model().set_thread_limit(0);
        }
        if (draining) {
            bool idle = host.idle() && device.quiet() && device.link().drained() && host.armed(V_TIMEOUT) == 0;
            quiet_flits = idle ? quiet_flits + 1 : 0;
            if (quiet_flits > 200) {
                drained = true;
                break;
            }
            if (flit_time - drain_start > options.drain_limit) break;
        }
    }

    // Figures
    const HostStats& hs = host.stats();
    const ModelCounters& mc = device.model().counters();
    std::printf("model-loop: %llu flit times, drained after %llu\n", (unsigned long long)flit_time,
                (unsigned long long)(flit_time - drain_start));
    std::printf("model-loop: host snoops %llu reads %llu writes %llu grants %llu flips %llu device requests %llu "
                "lines established %llu\n",
                (unsigned long long)hs.snoops, (unsigned long long)hs.reads, (unsigned long long)hs.writes,
                (unsigned long long)hs.grants, (unsigned long long)hs.flips, (unsigned long long)hs.device_requests,
                (unsigned long long)hs.established);
    std::printf("model-loop: agent passes %llu operations %llu retries %llu requests %llu misses %llu victims %llu "
                "timeouts %llu snoops %llu\n",
                (unsigned long long)mc.passes, (unsigned long long)mc.operations, (unsigned long long)mc.retries,
                (unsigned long long)mc.requests, (unsigned long long)mc.misses, (unsigned long long)mc.victims,
                (unsigned long long)mc.timeouts, (unsigned long long)mc.snoops);
    std::printf("model-loop: held-line passes turned back by a waiting set %llu, other-line passes turned back by a "
                "kept set %llu\n",
                (unsigned long long)mc.waiting_turned_back, (unsigned long long)mc.kept_turned_back);
    std::printf("model-loop: grants %llu, worst TIME from request pass to grant pass %llu\n",
                (unsigned long long)mc.grants, (unsigned long long)mc.grant_time_max);
    std::printf("model-loop: SNP_CUR sent %llu, forwarded %llu (agent %llu), worst %zu forwarded lines in 1,200 flit "
                "times; RD_CUR %llu, current reads %llu, %llu from the cache and %llu from the SDRAM\n",
                (unsigned long long)hs.current_snoops, (unsigned long long)hs.current_forwards,
                (unsigned long long)mc.current_forwards, forward_window_max,
                (unsigned long long)mc.current_requests, (unsigned long long)mc.current_reads,
                (unsigned long long)mc.current_from_cache, (unsigned long long)mc.current_from_memory);
    std::printf("model-loop: worst forwarded line %llu flit times from its answer to its last chunk\n",
                (unsigned long long)hs.forward_wait_max);
    const LinkStats& hl = host.link().stats();
    const LinkStats& dl = device.link().stats();
    std::printf("model-loop: inbound link sent %llu new %llu resent %llu, device crc errors %llu refused %llu "
                "resets %llu\n",
                (unsigned long long)hl.sent, (unsigned long long)hl.sent_new, (unsigned long long)hl.resent,
                (unsigned long long)dl.crc_errors, (unsigned long long)dl.refused, (unsigned long long)dl.link_resets);
    std::printf("model-loop: outbound link sent %llu new %llu resent %llu, bridge crc errors %llu resets %llu\n",
                (unsigned long long)dl.sent, (unsigned long long)dl.sent_new, (unsigned long long)dl.resent,
                (unsigned long long)hl.crc_errors, (unsigned long long)hl.link_resets);
    std::printf("model-loop: %.1f snoops per 100 flit times, worst turnaround %llu flit times inside the model\n",
                100.0 * mc.snoops / flit_time, (unsigned long long)device.snoop_latency_max());
    uint64_t span = options.flits - share_from;
    uint64_t snooped = share_end.snoop_flits - share_start.snoop_flits;
    double share = span ? 100.0 * snooped / span : 0.0;
    std::printf("model-loop: %llu of the last %llu traffic flit times carried a snoop (%.2f%%), %llu data flits, "
                "%llu message flits without one\n",
                (unsigned long long)snooped, (unsigned long long)span, share,
                (unsigned long long)(share_end.data_flits - share_start.data_flits),
                (unsigned long long)(share_end.message_flits - share_start.message_flits - snooped));
    for (const LinkFaultRecord& fault : host.link_faults())
        std::printf("link fault: %s at flit time %llu for %u flits, lane %u\n", fault_name(fault.fault),
                    (unsigned long long)fault.flit_time, fault.flits, fault.lane);

    bool pass = true;
    if (share < options.snoop_share) {
        std::printf("model-loop: FAIL snoops in %.2f%% of the flit times, %.2f%% needed\n", share, options.snoop_share);
        pass = false;
    }
    if (hs.current_forwards != mc.current_forwards) {
        std::printf("model-loop: FAIL the host received %llu forwarding SNP_CUR answers, the agent sent %llu\n",
                    (unsigned long long)hs.current_forwards, (unsigned long long)mc.current_forwards);
        pass = false;
    }
    if (forward_window_max > 108) {
        std::printf("model-loop: FAIL %zu forwarded lines in 1,200 flit times, above the ceiling of 100 and 8 in flight\n",
                    forward_window_max);
        pass = false;
    }
    if (mc.grant_time_max >= options.grant_limit) {
        std::printf("model-loop: FAIL a grant took %llu TIME, the limit is %llu (time-out at %u)\n",
                    (unsigned long long)mc.grant_time_max, (unsigned long long)options.grant_limit, TIMEOUT_FLITS);
        pass = false;
    }
    if (!drained) {
        std::printf("model-loop: FAIL the run did not drain within %llu flit times\n",
                    (unsigned long long)options.drain_limit);
        pass = false;
    }

    // Injections against the log
    device_log = device.log();
    if (options.mutate == "miss" && !device_log.empty()) device_log.erase(device_log.begin());
    Score result = score(host.injections(), device_log, host.consequences());
    for (unsigned c = 1; c <= 8; c++) {
        const ClassScore& entry = result.classes[c];
        if (!requested_class[c] && !entry.injected) continue;
        unsigned missed = (unsigned)entry.missed.size();
        double percent = entry.injected ? 100.0 * entry.flagged / entry.injected : 0.0;
        bool ok = entry.injected >= requested_class[c] && entry.flagged * 100 >= entry.injected * 99 && entry.injected;
        std::printf("class %u %-15s injected %4u flagged %4u missed %3u (%.1f%%)%s\n", c, class_name(c),
                    entry.injected, entry.flagged, missed, percent, ok ? "" : "  FAIL");
        if (entry.injected < requested_class[c])
            std::printf("class %u: only %u of %u requested injections found an opportunity\n", c, entry.injected,
                        requested_class[c]);
        for (const Injection& miss : entry.missed)
            std::printf("miss: class %u line 0x%04x flit %u tag %u thread %u: %s\n", miss.class_code, miss.line,
                        miss.index, miss.tag, miss.thread, miss.method.c_str());
        if (!ok) pass = false;
    }

    // Snoop-current violations by method
    for (unsigned m = 0; options.inject_current && m < CURRENT_METHODS; m++) {
        std::string name = current_method_name((CurrentMethod)m);
        unsigned class_code = current_method_class((CurrentMethod)m);
        unsigned injected = 0, missed = 0, voided = 0;
        for (const Injection& injection : host.injections()) {
            injected += injection.method == name && !injection.voided;
            voided += injection.method == name && injection.voided;
        }
        for (const Injection& miss : result.classes[class_code].missed) missed += miss.method == name;
        bool ok = injected >= options.inject_current && (injected - missed) * 100 >= injected * 99;
        std::printf("current method class %u %-50s injected %4u flagged %4u missed %3u%s\n", class_code, name.c_str(),
                    injected, injected - missed, missed, ok ? "" : "  FAIL");
        if (voided)
            std::printf("current method class %u: %u more voided by a BIAS_HOST that crossed the snoop\n", class_code,
                        voided);
        if (!ok) pass = false;
    }
    for (const LogEntry& entry : result.false_reports) std::printf("false report: %s\n", entry.text().c_str());
    if (!result.false_reports.empty()) pass = false;
    std::printf("model-loop: %zu log entries, %zu false reports\n", device.log().size(), result.false_reports.size());

    // Host checks
    for (const std::string& error : host.errors()) std::printf("host error: %s\n", error.c_str());
    if (!host.errors().empty()) pass = false;
    device.model().finish();
    for (const Report& report : device.model().reports()) std::printf("device model: %s\n", report.text.c_str());
    if (!device.model().clean()) pass = false;

    // Checker verdict
    if (events) {
        std::fprintf(events, "finish\n");
        std::fclose(events);
    }
    if (options.check) {
        checker.finish();
        for (const Report& report : checker.reports())
            std::printf("checker: event %llu: %s\n", (unsigned long long)report.event, report.text.c_str());
        std::printf("model-loop: checker %llu events, %zu reports\n", (unsigned long long)checker.events(),
                    checker.report_count());
        if (!checker.clean()) pass = false;
    } else {
        std::printf("model-loop: checker not run\n");
    }
    std::printf("model-loop: %s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}
