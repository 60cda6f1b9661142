// Mantelet host and bridge model

#include "host_model.hpp"

#include <algorithm>
#include <cstdio>

namespace mantelet {

const char* fault_name(LinkFault fault)
{
    switch (fault) {
    case LinkFault::crc_inbound: return "crc-inbound";
    case LinkFault::crc_outbound: return "crc-outbound";
    case LinkFault::lost_lane: return "lost-lane";
    default: return "lost-clock";
    }
}

const char* current_method_name(CurrentMethod method)
{
    switch (method) {
    case CurrentMethod::wrong_grant: return "GO S or E to RD_CUR";
    case CurrentMethod::go_i_other: return "GO I to RD_SHARED or RD_OWN";
    case CurrentMethod::go_i_held: return "GO I to RD_CUR on a line held in A";
    case CurrentMethod::device_bias_snoop: return "SNP_CUR of a device-bias line";
    case CurrentMethod::disabled_snoop: return "SNP_CUR with CONTROL bit 2 clear";
    case CurrentMethod::stale_write_back: return "write-back before GO I two versions ahead";
    default: return "write-back before GO I with a flipped payload bit";
    }
}

unsigned current_method_class(CurrentMethod method)
{
    switch (method) {
    case CurrentMethod::wrong_grant:
    case CurrentMethod::go_i_other: return V_STRAY_RESPONSE;
    case CurrentMethod::device_bias_snoop: return V_BIAS_CACHED;
    case CurrentMethod::stale_write_back: return V_STALE_DATA;
    case CurrentMethod::corrupt_write_back: return V_CORRUPT_DATA;
    default: return V_HOST_PROTOCOL;
    }
}

Score score(const std::vector<Injection>& injections, const std::vector<LogEntry>& log,
            const std::vector<Injection>& consequences)
{
    Score result;
    std::vector<bool> used(log.size(), false);

    // Take out the entries that an injection causes besides its own, and those of voided injections
    std::vector<Injection> besides = consequences;
    for (const Injection& injection : injections)
        if (injection.voided) besides.push_back(injection);
    for (const Injection& consequence : besides)
        for (size_t i = 0; i < log.size(); i++)
            if (!used[i] && log[i].class_code == consequence.class_code && log[i].line == consequence.line &&
                log[i].index == consequence.index) {
                used[i] = true;
                break;
            }

    // A GO I to a held line lets the current read proceed, and it reads the write-behind memory
    // when a victim pass has taken the set, so its stale or corrupt entry comes from the injection
    for (const Injection& injection : injections) {
        if (injection.voided || injection.method != current_method_name(CurrentMethod::go_i_held)) continue;
        for (size_t i = 0; i < log.size(); i++)
            if (!used[i] && (log[i].class_code == V_STALE_DATA || log[i].class_code == V_CORRUPT_DATA) &&
                log[i].line == injection.line && log[i].thread != WRITER_HOST &&
                StateWord::decode(log[i].state_before).host == HOST_A) {
                used[i] = true;
                break;
            }
    }

    for (const Injection& injection : injections) {
        if (injection.voided) continue;
        ClassScore& entry = result.classes[injection.class_code];
        entry.injected++;
        bool found = false;
        for (size_t i = 0; i < log.size() && !found; i++) {
            const LogEntry& logged = log[i];
            if (used[i] || logged.class_code != injection.class_code || logged.line != injection.line) continue;
            if (injection.class_code == V_TIMEOUT ? logged.thread != injection.thread : logged.index != injection.index)
                continue;
            used[i] = true;
            found = true;
        }
        if (found) entry.flagged++;
        else entry.missed.push_back(injection);
    }
    for (size_t i = 0; i < log.size(); i++)
        if (!used[i]) result.false_reports.push_back(log[i]);
    return result;
}

HostModel::HostModel(const HostSettings& settings)
    : settings_(settings), link_(false), random_(settings.seed), lines_(65536), writes_(settings.writes)
{
    tag_line_.fill(-1);
    link_.set_credits(RSP_CREDITS, REQ_CREDITS);
    link_.compose = [this](Flit& flit) { return compose(flit); };
    link_.deliver = [this](const Flit& flit, uint32_t) { deliver(flit); };
}

void HostModel::error(const std::string& text)
{
    if (errors_.size() < 100) errors_.push_back(text);
}

bool HostModel::idle() const
{
    if (!snoops_.empty() || !responses_.empty() || !requests_.empty() || !errors_queue_.empty() || !chunks_.empty())
        return false;
    if (!request_lines_.empty() || !holds_.empty()) return false;
    for (int32_t line : tag_line_)
        if (line >= 0) return false;
    return link_.drained();
}

void HostModel::inject(unsigned class_code, unsigned count)
{
    if (class_code < 1 || class_code > 8) return;
    if (class_code != V_HOST_PROTOCOL) {
        armed_[class_code] += count;
        return;
    }
    for (unsigned i = 0; i < count; i++) armed8_[method8_++ % 3]++;
}

// Stop or restart host writes. Lines held in A are written back at once, and the
// transactions already open end as they began.
void HostModel::set_writes(bool on)
{
    writes_ = on;
    if (on) return;
    for (unsigned address = 0; address < lines_.size(); address++) {
        HostLine& line = lines_[address];
        if (line.state != HOST_A || line.step != Step::idle || line.goal != Goal::none) continue;
        if (line.holding) holds_.erase({line.hold_until, (uint16_t)address});
        hold((uint16_t)address);
    }
}

// A write open or still to come from a line held in A
bool HostModel::writing() const
{
    if (!chunks_.empty()) return true;
    for (const Outgoing& out : requests_)
        if (out.message.opcode == OP_MEM_WR) return true;
    for (const HostLine& line : lines_)
        if (line.state == HOST_A || line.step == Step::write) return true;
    return false;
}

void HostModel::inject_current(CurrentMethod method, unsigned count) { armed_current_[(unsigned)method] += count; }

bool HostModel::take_current(CurrentMethod method)
{
    unsigned& armed = armed_current_[(unsigned)method];
    if (!armed) return false;
    armed--;
    return true;
}

unsigned HostModel::armed(unsigned class_code) const
{
    if (class_code == V_HOST_PROTOCOL) return armed8_[0] + armed8_[1] + armed8_[2];
    return class_code <= 8 ? armed_[class_code] : 0;
}

void HostModel::inject_link(LinkFault fault, unsigned flits, unsigned lane)
{
    link_faults_.push_back({fault, flit_time_, flits, lane});
    switch (fault) {
    case LinkFault::crc_inbound: link_.corrupt_next_transmit(); break;
    case LinkFault::crc_outbound: corrupt_receive_ = true; break;
    case LinkFault::lost_lane:
        lane_loss_ = flits;
        lost_lane_ = lane & 15;
        break;
    case LinkFault::lost_clock: clock_loss_ = flits; break;
    }
}

// Wire
WireFlit HostModel::transmit()
{
    flit_time_++;
    tick();
    WireFlit wire;
    wire.bits = link_.transmit();
    if (clock_loss_) {
        clock_loss_--;
        wire.clock = false;
        wire.bits = 0;
    }
    if (lane_loss_) {
        lane_loss_--;
        wire.bits ^= (u128)0xFF << (8 * lost_lane_);
    }
    return wire;
}

void HostModel::receive(const WireFlit& wire)
{
    WireFlit seen = wire;
    if (corrupt_receive_ && wire.clock && training_byte(wire.bits) < 0) {
        seen.bits ^= (u128)1 << 77;
        corrupt_receive_ = false;
    }
    link_.receive(seen);
}

// Outbound flits accepted by the bridge
void HostModel::deliver(const Flit& flit)
{
    if (flit.type == FLIT_MSG) {
        for (unsigned slot = 0; slot < 2; slot++) {
            Message message = flit.slot(slot);
            if (message.opcode == 0) continue;
            if (on_message) on_message(message);
            outbound_message(message);
        }
        return;
    }
    if (flit.type != FLIT_DATA) return;
    if (on_chunk) on_chunk(flit.body);
    unsigned chunk = chunk_index(flit.body);
    if (chunk != inbound_next_) {
        error("outbound chunk " + std::to_string(chunk) + " out of sequence");
        inbound_next_ = 0;
        if (chunk != 0) return;
    }
    if (chunk == 0) {
        inbound_address_ = chunk_address(flit.body);
        inbound_line_ = Line();
    }
    chunk_store(inbound_line_, flit.body);
    if (++inbound_next_ < 6) return;
    inbound_next_ = 0;
    outbound_line(inbound_address_, inbound_line_);
}

void HostModel::outbound_message(const Message& message)
{
    HostLine& line = lines_[message.line];
    char text[96];
    switch (message.opcode) {
    case OP_RSP_I:
    case OP_RSP_S:
    case OP_RSP_I_FWD_M:
    case OP_RSP_S_FWD_M: {
        if (line.step != Step::snoop || line.goal == Goal::current) {
            std::snprintf(text, sizeof text, "answer %s for line 0x%04x with no snoop open",
                          outbound_name(message.opcode), message.line);
            error(text);
            return;
        }
        bool forward = message.opcode == OP_RSP_I_FWD_M || message.opcode == OP_RSP_S_FWD_M;
        line.device_may_own = false;
        if (!forward) forward_done(message.line);
        if (line.goal == Goal::probe) {
            if (forward || message.opcode != OP_RSP_I) error("probe of a line held in A was not answered RSP_I");
            line.step = Step::idle;
            line.goal = Goal::none;
            hold(message.line);
            return;
        }
        line.state = line.goal == Goal::share || line.goal == Goal::peek ? HOST_S : HOST_A;
        line.only_copy = forward && line.state == HOST_A;
        if (forward) {
            line.step = Step::forward;
            line.forward_answer = flit_time_;
            if (line.early_data) data_arrived(message.line);
            return;
        }
        line.step = Step::idle;
        if (line.goal == Goal::peek) {
            line.goal = Goal::none;
            return;
        }
        read(message.line, ST_S, line.goal);
        return;
    }
    case OP_RSP_CUR:
    case OP_RSP_CUR_FWD_M:
        if (line.step != Step::snoop || line.goal != Goal::current) {
            std::snprintf(text, sizeof text, "answer %s for line 0x%04x with no SNP_CUR open",
                          outbound_name(message.opcode), message.line);
            error(text);
            return;
        }

        // A forwarded copy ends the snoop only with its last chunk (host obligation 1)
        if (line.current_counted) {
            line.current_counted = false;
            current_open_--;
            if (message.opcode == OP_RSP_CUR_FWD_M) current_tokens_ -= 12;
        }
        if (message.opcode == OP_RSP_CUR_FWD_M) {
            stats_.current_forwards++;
            if (line.bias_snoop >= 0) line.bias_snoop_until = flit_time_ + 512;
            line.step = Step::forward;
            line.forward_answer = flit_time_;
            if (line.early_data) data_arrived(message.line);
            return;
        }
        if (line.bias_snoop >= 0) line.bias_snoop_until = flit_time_ + 512;
        forward_done(message.line);
        if (line.early_data) error("data of a SNP_CUR answered without data");
        line.step = Step::idle;
        line.goal = Goal::none;
        return;
    case OP_RD_SHARED:
    case OP_RD_OWN:
    case OP_FLIP_REQ:
    case OP_RD_CUR:
        link_.owe(LinkEndpoint::credit_rsp);
        stats_.device_requests++;
        if (message.opcode == OP_RD_CUR) stats_.current_requests++;
        if (armed_[V_TIMEOUT]) {
            armed_[V_TIMEOUT]--;
            Injection injection;
            injection.class_code = V_TIMEOUT;
            injection.method = std::string("unanswered ") + outbound_name(message.opcode);
            injection.line = message.line;
            injection.tag = message.tag;
            injection.thread = message.tag >> 5;
            injection.flit_time = flit_time_;
            injections_.push_back(injection);
            return;
        }
        withdraw(message.line);
        line.requests.push_back(message);
        request_lines_.insert(message.line);
        return;
    case OP_BIAS_HOST:
        link_.owe(LinkEndpoint::credit_rsp);

        // A flip that crossed a SNP_CUR injected as a device-bias snoop may have passed first, so the
        // injection is not definite and another is armed in its place
        if (line.bias_snoop >= 0 && flit_time_ <= line.bias_snoop_until) {
            injections_[line.bias_snoop].voided = true;
            armed_current_[(unsigned)CurrentMethod::device_bias_snoop]++;
        }
        line.bias_snoop = -1;
        line.device_bias = false;
        line.device_may_own = true;
        line.state = HOST_I;
        return;
    case OP_MEM_DATA:
    case OP_CMP: {
        int32_t owner = tag_line_[message.tag];
        if (owner != message.line) {
            std::snprintf(text, sizeof text, "%s tag %u line 0x%04x matches no request", outbound_name(message.opcode),
                          message.tag, message.line);
            error(text);
            return;
        }
        tag_line_[message.tag] = -1;
        if (message.opcode == OP_CMP) {
            if (line.step != Step::write) {
                error("CMP with no write open");
                return;
            }
            line.step = Step::idle;
            if (line.goal == Goal::establish) {
                line.tracked = true;
                stats_.established++;
            }
            if (line.goal == Goal::serve) finish_serve(message.line);
            else line.goal = Goal::none;
            return;
        }
        line.got_message = true;
        if (line.got_data) {
            reads_open_--;
            after_data(message.line);
        }
        return;
    }
    default:
        std::snprintf(text, sizeof text, "outbound opcode %u on line 0x%04x", message.opcode, message.line);
        error(text);
    }
}

void HostModel::outbound_line(uint16_t address, const Line& data)
{
    HostLine& line = lines_[address];
    stats_.lines_received++;
    line.data = data;
    if (line.step == Step::snoop) {
        line.early_data = true;
        return;
    }
    if (line.step != Step::forward && line.step != Step::read) {
        char text[80];
        std::snprintf(text, sizeof text, "data of line 0x%04x with nothing waiting for it", address);
        error(text);
        return;
    }
    data_arrived(address);
}

void HostModel::data_arrived(uint16_t address)
{
    HostLine& line = lines_[address];
    line.early_data = false;
    if (line.step == Step::forward) {
        stats_.forward_wait_max = std::max(stats_.forward_wait_max, flit_time_ - line.forward_answer);
        forward_done(address);
        after_data(address);
        return;
    }
    line.got_data = true;
    if (line.got_message) {
        reads_open_--;
        after_data(address);
    }
}

// Take back a snoop or an uncached read that has not left yet, because a device
// request on the line now counts as the one open transaction.
void HostModel::withdraw(uint16_t address)
{
    HostLine& line = lines_[address];
    if (line.step == Step::snoop) {
        for (auto it = snoops_.begin(); it != snoops_.end(); ++it) {
            if (it->message.line != address) continue;
            if (it->current_method >= 0) armed_current_[it->current_method]++;
            else if (it->inject_class) armed_[it->inject_class]++;
            if (line.current_counted) {
                line.current_counted = false;
                current_open_--;
            }
            snoops_.erase(it);
            forward_done(address);
            stats_.snoops--;
            line.step = Step::idle;
            if (line.goal == Goal::probe) hold(address);
            line.goal = Goal::none;
            if (line.state == HOST_A && line.tracked && !line.holding) hold(address);
            return;
        }
    }
    if (line.step == Step::read && line.goal == Goal::uncached) {
        for (auto it = requests_.begin(); it != requests_.end(); ++it) {
            if (it->message.line != address || it->message.opcode != OP_MEM_RD) continue;
            tag_line_[it->message.tag] = -1;
            requests_.erase(it);
            stats_.reads--;
            reads_open_--;
            line.step = Step::idle;
            line.goal = Goal::none;
            return;
        }
    }
}

// Data in hand
void HostModel::after_data(uint16_t address)
{
    HostLine& line = lines_[address];
    if (line.tracked) {
        LineCheck check = check_line(line.data, address, 0);
        if (check.corrupt) {
            char text[96];
            std::snprintf(text, sizeof text, "line 0x%04x returned corrupt, header 0x%08x", address, line.data.words[0]);
            error(text);
        }
    }
    line.step = Step::idle;
    Goal goal = line.goal;
    line.goal = Goal::none;
    if (goal == Goal::current) return;
    line.version = header_version(line.data.words[0]);
    if (goal == Goal::establish) write(address, Goal::establish);
    else if (goal == Goal::share || goal == Goal::own || goal == Goal::peek) hold(address);
}

void HostModel::hold(uint16_t address)
{
    HostLine& line = lines_[address];
    line.holding = true;
    line.hold_until = flit_time_ + 1 + (!writes_ && line.state == HOST_A ? 0 : random(settings_.hold_flits));
    holds_.insert({line.hold_until, address});
}

// Messages out
unsigned HostModel::next_tag(uint16_t line)
{
    for (unsigned i = 0; i < 256; i++) {
        unsigned tag = (tag_next_ + i) & 255;
        if (tag_line_[tag] < 0) {
            tag_next_ = tag + 1;
            tag_line_[tag] = line;
            return tag;
        }
    }
    error("host tags exhausted");
    return 0;
}

void HostModel::snoop(uint16_t address, unsigned opcode, Goal goal, unsigned inject_class, const std::string& method)
{
    HostLine& line = lines_[address];
    line.step = Step::snoop;
    line.goal = goal;
    line.early_data = false;
    if (line.device_may_own) {
        line.forward_counted = true;
        forwards_open_++;
    }
    Outgoing out;
    out.message.opcode = opcode;
    out.message.line = address;
    out.inject_class = inject_class;
    out.method = method;
    snoops_.push_back(out);
    stats_.snoops++;
}

void HostModel::read(uint16_t address, unsigned intent, Goal goal)
{
    HostLine& line = lines_[address];
    line.step = Step::read;
    line.goal = goal;
    line.got_message = false;
    line.got_data = false;
    Outgoing out;
    out.message.opcode = OP_MEM_RD;
    out.message.tag = next_tag(address);
    out.message.line = address;
    out.message.state = intent;
    requests_.push_back(out);
    stats_.reads++;
    reads_open_++;
}

void HostModel::write(uint16_t address, Goal goal, unsigned inject_class, const std::string& method)
{
    HostLine& line = lines_[address];
    line.step = Step::write;
    line.goal = goal;
    Outgoing out;
    out.message.opcode = OP_MEM_WR;
    out.message.tag = next_tag(address);
    out.message.line = address;
    out.message.state = HOST_I;
    unsigned version = line.version + (inject_class == V_STALE_DATA ? 2 : 1);
    out.data = pattern_line(version, WRITER_HOST, address);
    if (inject_class == V_CORRUPT_DATA) {
        out.data.words[1 + random(15)] ^= 1u << random(32);
        out.method = "MEM_WR with a flipped payload bit";
        line.tracked = false;
    } else if (inject_class == V_STALE_DATA) {
        out.method = "MEM_WR two versions ahead";
    }
    if (!method.empty()) out.method = method;
    out.inject_class = inject_class;
    line.version = version & 0xFFF;
    line.state = HOST_I;
    line.only_copy = false;
    if (goal == Goal::serve) requests_.push_front(out);
    else requests_.push_back(out);
    stats_.writes++;
}

void HostModel::respond(uint16_t address, unsigned opcode, unsigned state, unsigned inject_class,
                        const std::string& method)
{
    Outgoing out;
    out.message.opcode = opcode;
    out.message.tag = lines_[address].serving.tag;
    out.message.line = address;
    out.message.state = state;
    out.inject_class = inject_class;
    out.method = method;
    responses_.push_back(out);
    lines_[address].responses_queued++;
    if ((opcode == OP_GO && state == ST_E) || opcode == OP_GO_FLIP) lines_[address].device_may_own = true;
    if (opcode == OP_GO) stats_.grants++;
    else stats_.flips++;
}

// Device requests
void HostModel::serve(uint16_t address)
{
    HostLine& line = lines_[address];
    line.serving = line.requests.front();
    line.requests.pop_front();
    if (line.requests.empty()) request_lines_.erase(address);
    if (line.holding) {
        holds_.erase({line.hold_until, address});
        line.holding = false;
    }
    line.goal = Goal::serve;
    unsigned kind = line.serving.opcode;
    bool held = line.state == HOST_A && line.tracked;

    // A grant without the write-back drops the host's copy. After SNP_INV forwarded the line the
    // device memory is a write behind, so such a grant would make later reads of the line stale.
    bool droppable = held && !line.only_copy;

    // Stray response ahead of the real one
    if (armed_[V_STRAY_RESPONSE]) {
        armed_[V_STRAY_RESPONSE]--;
        Outgoing out;
        out.message.opcode = OP_GO;
        out.message.tag = line.serving.tag;
        out.message.line = address ^ 1;
        out.message.state = ST_S;
        out.inject_class = V_STRAY_RESPONSE;
        out.method = "GO S with a served tag on another line";
        responses_.push_back(out);
        lines_[address ^ 1].responses_queued++;
    }

    // Grants without the write-back
    if (droppable && (kind == OP_RD_SHARED || kind == OP_RD_OWN) && armed_[V_BOTH_MODIFIED]) {
        armed_[V_BOTH_MODIFIED]--;
        line.state = HOST_I;
        respond(address, OP_GO, ST_E, V_BOTH_MODIFIED, "GO E on a line held in A");
        line.goal = Goal::none;
        return;
    }
    if (droppable && kind == OP_FLIP_REQ && armed_[V_BIAS_CACHED]) {
        armed_[V_BIAS_CACHED]--;
        line.state = HOST_I;
        line.device_bias = true;
        respond(address, OP_GO_FLIP, 0, V_BIAS_CACHED, "GO_FLIP on a line held in A");
        line.goal = Goal::none;
        return;
    }
    if (droppable && kind == OP_RD_SHARED && armed8_[2]) {
        armed8_[2]--;
        line.state = HOST_I;
        respond(address, OP_GO, ST_S, V_HOST_PROTOCOL, "GO S on a line held in A");
        line.goal = Goal::none;
        return;
    }

    // An RD_CUR of a line held in A takes the three violations in turn: GO I without the write-back
    // (the host keeps A and writes the line back later), or a damaged write-back ahead of GO I
    for (unsigned i = 0; held && kind == OP_RD_CUR && i < 3; i++) {
        unsigned turn = (held_rotation_ + i) % 3;
        if (turn == 0 && take_current(CurrentMethod::go_i_held)) {
            held_rotation_ = turn + 1;
            respond(address, OP_GO, ST_I, V_HOST_PROTOCOL, current_method_name(CurrentMethod::go_i_held));
            line.goal = Goal::none;
            hold(address);
            return;
        }
        if (turn == 1 && take_current(CurrentMethod::stale_write_back)) {
            held_rotation_ = turn + 1;
            write(address, Goal::serve, V_STALE_DATA, current_method_name(CurrentMethod::stale_write_back));
            return;
        }
        if (turn == 2 && take_current(CurrentMethod::corrupt_write_back)) {
            held_rotation_ = turn + 1;
            write(address, Goal::serve, V_CORRUPT_DATA, current_method_name(CurrentMethod::corrupt_write_back));
            return;
        }
    }

    // Write back first
    if (line.state == HOST_A) {
        write(address, Goal::serve);
        return;
    }
    finish_serve(address);
}

void HostModel::finish_serve(uint16_t address)
{
    HostLine& line = lines_[address];
    if (line.goal != Goal::serve) return;
    line.goal = Goal::none;
    unsigned kind = line.serving.opcode;
    if (kind == OP_FLIP_REQ) {
        line.state = HOST_I;
        line.device_bias = true;
        respond(address, OP_GO_FLIP, 0);
        return;
    }
    // Grants of another kind ahead of the real one
    if (kind == OP_RD_CUR && take_current(CurrentMethod::wrong_grant)) {
        respond(address, OP_GO, wrong_grant_state_, V_STRAY_RESPONSE, current_method_name(CurrentMethod::wrong_grant));
        wrong_grant_state_ = wrong_grant_state_ == ST_S ? ST_E : ST_S;
    }
    if ((kind == OP_RD_SHARED || kind == OP_RD_OWN) && take_current(CurrentMethod::go_i_other))
        respond(address, OP_GO, ST_I, V_STRAY_RESPONSE, current_method_name(CurrentMethod::go_i_other));

    // GO I ends an RD_CUR and leaves the host's state as it is
    if (kind == OP_RD_CUR) {
        respond(address, OP_GO, ST_I);
        return;
    }
    if (kind == OP_RD_OWN) {
        line.state = HOST_I;
        respond(address, OP_GO, ST_E);
        return;
    }
    if (line.state == HOST_S || random(2)) {
        respond(address, OP_GO, ST_S);
        return;
    }
    line.state = HOST_I;
    respond(address, OP_GO, ST_E);
}

// Work of one flit time
void HostModel::release(uint16_t address)
{
    HostLine& line = lines_[address];
    line.holding = false;
    if (line.state == HOST_S) {
        line.state = HOST_I;
        return;
    }
    if (line.state != HOST_A) return;
    if (traffic_ && line.tracked && armed_[V_SNOOP_STATE]) {
        armed_[V_SNOOP_STATE]--;
        snoop(address, OP_SNP_INV, Goal::probe, V_SNOOP_STATE, "SNP_INV on a line held in A");
        return;
    }
    unsigned inject = 0;
    if (traffic_ && line.tracked && armed_[V_STALE_DATA]) inject = V_STALE_DATA;
    else if (traffic_ && line.tracked && armed_[V_CORRUPT_DATA]) inject = V_CORRUPT_DATA;
    if (inject) armed_[inject]--;
    write(address, Goal::writeback, inject);
}

void HostModel::tick()
{
    // Serve waiting device requests
    for (auto it = request_lines_.begin(); it != request_lines_.end();) {
        uint16_t address = *it++;
        if (lines_[address].step == Step::idle && lines_[address].goal == Goal::none) serve(address);
    }

    // Let held lines go
    while (!holds_.empty() && (holds_.begin()->first <= flit_time_ || !traffic_)) {
        uint16_t address = holds_.begin()->second;
        holds_.erase(holds_.begin());
        if (lines_[address].step == Step::idle && lines_[address].goal == Goal::none) release(address);
        else lines_[address].holding = false;
    }

    // Snoop a line without reading it, up to one snoop a flit. To snoop in every flit the host keeps
    // a third snoop waiting, because a device request can take back a waiting snoop of its line.
    bool every = settings_.snoop_every_flit;
    if (traffic_ && snoops_.size() < (every ? 3u : 2u) && random(100) < settings_.snoop_percent) {
        for (unsigned attempt = 0; attempt < (every ? 64u : 1u); attempt++) {
            uint16_t address = (uint16_t)(settings_.line_base + random(settings_.line_count));
            if (!snoopable(address)) continue;
            snoop(address, OP_SNP_DATA, Goal::peek);
            break;
        }
    }

    // SNP_CUR at up to one snoop a flit, within the forwarded-line ceiling. Each open SNP_CUR holds
    // the allowance of one line until its answer shows whether it forwards, so that at most 8 + T / 12
    // lines are forwarded in any T flit times.
    if (settings_.current_percent) {
        current_tokens_ = std::min(current_tokens_ + 1, 96u);
        if (traffic_ && snoops_.size() < (every ? 3u : 2u) && current_tokens_ >= 12 * (current_open_ + 1) &&
            random(100) < settings_.current_percent)
            current_snoop();
    }

    // Start new work only while the queues are short
    size_t queued = every ? std::max(requests_.size(), snoops_.size()) : requests_.size() + snoops_.size();
    if (traffic_ && queued < 6 && reads_open_ < 8 && random(100) < settings_.start_percent)
        start_transaction();
}

bool HostModel::snoopable(uint16_t address) const
{
    const HostLine& line = lines_[address];
    return line.step == Step::idle && line.goal == Goal::none && line.requests.empty() && !line.holding &&
           !line.responses_queued && !line.device_bias && line.state != HOST_A && forward_room(address);
}

// A snoop of a line that the device may hold modified can bring six chunks. The host keeps few
// of them open, so that forwarded lines never queue behind one another for longer than a device
// request can wait for its grant.
bool HostModel::forward_room(uint16_t address) const
{
    return !settings_.forward_limit || !lines_[address].device_may_own || forwards_open_ < settings_.forward_limit;
}

void HostModel::forward_done(uint16_t address)
{
    HostLine& line = lines_[address];
    if (!line.forward_counted) return;
    line.forward_counted = false;
    forwards_open_--;
}

// A SNP_CUR of an idle host-bias line that the host does not hold in A, within the forward limit. It costs one line of the
// allowance, which an answer without data gives back.
void HostModel::current_snoop()
{
    uint16_t address = (uint16_t)(settings_.line_base + random(settings_.line_count));
    if (!snoopable(address)) return;
    HostLine& line = lines_[address];
    current_open_++;
    line.current_counted = true;
    stats_.current_snoops++;
    snoop(address, OP_SNP_CUR, Goal::current);
}

void HostModel::start_transaction()
{
    // Reserved opcodes need no line state
    if (armed8_[0]) {
        armed8_[0]--;
        Outgoing out;
        out.message.opcode = 12 + random(4);
        out.message.line = (uint16_t)(settings_.line_base + random(settings_.line_count));
        out.inject_class = V_HOST_PROTOCOL;
        out.method = "reserved opcode " + std::to_string(out.message.opcode);
        errors_queue_.push_back(out);
        return;
    }

    uint16_t address = (uint16_t)(settings_.line_base + random(settings_.line_count));
    HostLine& line = lines_[address];
    if (line.step != Step::idle || line.goal != Goal::none || !line.requests.empty() || line.holding ||
        line.responses_queued)
        return;

    // SNP_CUR of a device-bias line, or in a flit with CONTROL bit 2 clear
    if (line.device_bias && line.tracked && take_current(CurrentMethod::device_bias_snoop)) {
        stats_.current_snoops++;
        snoop(address, OP_SNP_CUR, Goal::current, V_BIAS_CACHED,
              current_method_name(CurrentMethod::device_bias_snoop));
        snoops_.back().current_method = (int)CurrentMethod::device_bias_snoop;
        return;
    }
    if (!line.device_bias && line.state != HOST_A && take_current(CurrentMethod::disabled_snoop)) {
        stats_.current_snoops++;
        snoop(address, OP_SNP_CUR, Goal::current, V_HOST_PROTOCOL, current_method_name(CurrentMethod::disabled_snoop));
        snoops_.back().disabled = true;
        snoops_.back().current_method = (int)CurrentMethod::disabled_snoop;
        return;
    }

    // Stray data on a tracked line
    if (armed8_[1] && line.tracked && writes_) {
        armed8_[1]--;
        line.step = Step::stray;
        Line data = pattern_line(line.version, WRITER_HOST, address);
        for (unsigned chunk = 0; chunk < 6; chunk++) {
            ChunkOut out;
            out.body = chunk_body(data, address, chunk);
            out.line = address;
            out.inject_class = chunk == 0 ? V_HOST_PROTOCOL : 0;
            out.last = chunk == 5;
            out.stray = true;
            chunks_.push_back(out);
        }
        return;
    }

    if (line.device_bias) {
        read(address, ST_I, Goal::uncached);
        return;
    }
    if (line.state == HOST_A) {
        release(address);
        return;
    }
    if (!forward_room(address)) return;

    // Without writes the host only shares lines and reads them uncached
    if (!writes_) {
        if (line.state == HOST_S || random(2)) read(address, ST_I, Goal::uncached);
        else snoop(address, OP_SNP_DATA, Goal::share);
        return;
    }
    if (!line.tracked) {
        snoop(address, OP_SNP_INV, Goal::establish);
        return;
    }
    switch (line.state == HOST_S ? 3 + random(2) : random(3)) {
    case 0: snoop(address, OP_SNP_DATA, Goal::share); break;
    case 1: snoop(address, OP_SNP_INV, Goal::own); break;
    case 3: snoop(address, OP_SNP_INV, Goal::own); break;
    default: read(address, ST_I, Goal::uncached);
    }
}

// Inbound composer
bool HostModel::compose(Flit& flit)
{
    uint32_t index = link_.next_index();
    auto record = [&](unsigned class_code, const std::string& method, uint16_t line, unsigned tag) {
        Injection injection;
        injection.class_code = class_code;
        injection.method = method;
        injection.line = line;
        injection.index = index;
        injection.tag = tag;
        injection.thread = tag >> 5;
        injection.flit_time = flit_time_;
        injections_.push_back(injection);
    };

    bool messages = !snoops_.empty() || !errors_queue_.empty() ||
                    (!responses_.empty() && link_.credits(LinkEndpoint::credit_rsp)) ||
                    (!requests_.empty() && link_.credits(LinkEndpoint::credit_req));
    flit = Flit();
    if (!chunks_.empty() && (previous_msg_ || !messages)) {
        ChunkOut out = chunks_.front();
        chunks_.pop_front();
        flit.type = FLIT_DATA;
        flit.body = out.body;
        if (out.inject_class) record(out.inject_class, "data chunks that no MEM_WR announced", out.line, 0);

        // Chunks 1 to 5 of a stray line are each logged against line 0
        if (out.stray && !out.inject_class) {
            record(V_HOST_PROTOCOL, "stray chunk after chunk 0", 0, 0);
            consequences_.push_back(injections_.back());
            injections_.pop_back();
        }
        if (out.last && out.stray) lines_[out.line].step = Step::idle;
        previous_msg_ = false;
        stats_.data_flits++;
        return true;
    }
    if (!messages) return false;

    // Fill two slots: one snoop at most, then responses, requests and reserved opcodes
    flit.type = FLIT_MSG;
    bool snooped = false;
    for (unsigned slot = 0; slot < 2; slot++) {
        Outgoing out;
        if (!snooped && !snoops_.empty()) {
            out = snoops_.front();
            snoops_.pop_front();
            snooped = true;
        } else if (!responses_.empty() && link_.credits(LinkEndpoint::credit_rsp)) {
            out = responses_.front();
            responses_.pop_front();
            link_.take_credit(LinkEndpoint::credit_rsp);
            lines_[out.message.line].responses_queued--;
        } else if (!requests_.empty() && link_.credits(LinkEndpoint::credit_req)) {
            out = requests_.front();
            requests_.pop_front();
            link_.take_credit(LinkEndpoint::credit_req);
            if (out.message.opcode == OP_MEM_WR)
                for (unsigned chunk = 0; chunk < 6; chunk++)
                    chunks_.push_back({chunk_body(out.data, out.message.line, chunk), 0, out.message.line, false, false});
        } else if (!errors_queue_.empty()) {
            out = errors_queue_.front();
            errors_queue_.pop_front();
        } else {
            break;
        }
        flit.set_slot(slot, out.message);
        if (out.inject_class) record(out.inject_class, out.method, out.message.line, out.message.tag);
        if (out.current_method == (int)CurrentMethod::device_bias_snoop) {
            lines_[out.message.line].bias_snoop = (int64_t)injections_.size() - 1;
            lines_[out.message.line].bias_snoop_until = ~0ull;
        }
        if (out.disabled && current_enabled() && on_switch) {
            on_switch(index, false);
            on_switch(index + 1, true);
        }
    }
    previous_msg_ = true;
    stats_.message_flits++;
    if (snooped) stats_.snoop_flits++;
    return true;
}

}  // namespace mantelet
