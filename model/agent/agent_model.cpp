// Mantelet bit-exact agent model

#include "agent_model.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace mantelet {

// Generate mode: a victim entry reaches the arbiter one cycle after the miss leaves stage M, a
// RETRY reaches its thread at the end of stage W, and the thread waits 16 cycles more.
constexpr uint64_t VICTIM_DELAY = 4;
constexpr uint64_t RETRY_CYCLES = 4 + 16;
constexpr size_t VICTIM_QUEUE_DEPTH = 8;

const char* pass_name(PassKind kind)
{
    switch (kind) {
    case PassKind::message: return "message";
    case PassKind::data: return "data";
    case PassKind::operation: return "op";
    case PassKind::timeout: return "timeout";
    default: return "victim";
    }
}

std::string Pass::text() const
{
    char buffer[96];
    switch (kind) {
    case PassKind::message:
    case PassKind::data:
        std::snprintf(buffer, sizeof buffer, "pass bank %u %s index %u slot %u", bank, pass_name(kind), index, slot);
        break;
    case PassKind::victim:
        std::snprintf(buffer, sizeof buffer, "pass bank %u victim line 0x%04x", bank, line);
        break;
    default:
        std::snprintf(buffer, sizeof buffer, "pass bank %u %s thread %u slot %u index %u", bank, pass_name(kind),
                      thread, slot, index);
    }
    return buffer;
}

static std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
static std::string format(const char* pattern, ...)
{
    char buffer[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, args);
    va_end(args);
    return buffer;
}

AgentModel::AgentModel() { card_reset(); }

// Reset and configuration
void AgentModel::card_reset()
{
    words_.assign(65536, StateWord());
    memory_.assign(65536, Line());
    memory_known_.assign(65536, 0);
    tags_.assign(CACHE_SETS, Tag());
    clear_sets();
    for (auto& queue : victims_) queue.clear();
    for (auto& queue : victim_ready_) queue.clear();
    for (auto& table : open_) table.fill(OpenRequest());
    for (auto& due : due_) due.clear();
    start_.fill(0);
    abandoned_.fill(Abandoned());
    for (auto& thread : threads_) {
        thread.running = false;
        thread.ops.clear();
    }
    bank_index_.fill(0);
    inbound_.clear();
    for (auto& bank : queues_)
        for (auto& queue : bank) queue.clear();
    announced_.clear();
    reserved_.clear();
    chunk_active_ = false;
    first_flit_ = true;
    fed_ = 0;
    for (auto& queue : expected_answers_) queue.clear();
    for (auto& queue : expected_requests_) queue.clear();
    expected_completions_.clear();
    expected_lines_.clear();
    for (auto& queue : expected_log_) queue.clear();
    seen_answers_.clear();
    seen_messages_.clear();
    seen_lines_.clear();
    seen_log_.clear();
    outbound_next_ = 0;
    log_kept_.clear();
    log_lost_ = 0;
    class_count_.fill(0);
    time_ = 0;
    time_known_ = false;
    message_allowance_.fill(Allowance(MESSAGE_BURST, MESSAGE_RATE));
    timeout_allowance_.fill(Allowance(TIMEOUT_BURST, TIMEOUT_RATE));
    checker_allowance_ = Allowance(CHECKER_BURST, CHECKER_RATE);
    decoder_flit_seen_ = false;
    snp_cur_switches_.clear();
    snp_cur_enable_ = false;
    snp_cur_sampled_ = false;
    snp_cur_register_ = 0;
    current_forward_count_ = 0;
    current_read_count_ = 0;
}

void AgentModel::set_threads(const std::array<ThreadSettings, THREADS>& settings, uint8_t scripted_mask)
{
    for (unsigned t = 0; t < THREADS; t++) {
        threads_[t].settings = settings[t];
        threads_[t].scripted = (scripted_mask >> t) & 1;
    }
}

void AgentModel::start_threads()
{
    event_++;
    for (unsigned t = 0; t < THREADS; t++) {
        ThreadState& thread = threads_[t];
        for (auto& op : thread.ops)
            if (op.status == Status::open || op.status == Status::waiting)
                report(format("thread %u restarted with operations still open", t));
        thread.generator.load(thread.settings);
        thread.ops.clear();
        thread.issue_checked = 0;
        for (unsigned s = 0; s < TRACKER_SLOTS; s++) thread.slot_low[s] = s;
        thread.last_request.fill(-1);
        thread.last_first.fill(-1);
        thread.waiting_by_line.clear();
        thread.unfinished_by_line.clear();
        thread.next_issue = 0;
        thread.retries.clear();
        thread.offer_cycle = ~0ull;
        thread.running = true;
    }
    current_read_count_ = 0;
}

void AgentModel::stop_threads()
{
    for (auto& thread : threads_) thread.running = false;
}

void AgentModel::preload_word(uint16_t line, const StateWord& word)
{
    words_[line] = word;
    memory_[line] = pattern_line(word.ver, WRITER_HOST, line);
    memory_known_[line] = 1;
}

void AgentModel::preload_line(uint16_t line, const Line& data)
{
    memory_[line] = data;
    memory_known_[line] = 1;
}

void AgentModel::engine_sweep()
{
    event_++;
    for (auto& word : words_) {
        word.host = HOST_U;
        word.dev = DEV_I;
        word.busy = false;
    }
    for (unsigned set = 0; set < CACHE_SETS; set++) write_back(set);
    tags_.assign(CACHE_SETS, Tag());
    clear_sets();
    for (auto& queue : victims_) queue.clear();
    for (auto& queue : victim_ready_) queue.clear();
    for (unsigned b = 0; b < BANKS; b++)
        for (unsigned tag = 0; tag < 256; tag++)
            if (open_[b][tag].valid) {
                report(format("sweep with request tag %u open in bank %u", tag, b));
                open_[b][tag].valid = false;
            }
    for (auto& due : due_) due.clear();
    stop_threads();
}

// CONTROL bit 2 for the flits fed after this call
void AgentModel::set_snp_cur_enable(bool enable)
{
    event_++;
    snp_cur_enable_ = enable;
}

// The value that the decoder samples from flit index on, as SNOOP_CURRENT_SWITCH records it
void AgentModel::snoop_current_switch(uint32_t index, bool enable)
{
    event_++;
    if (!first_flit_ && index < fed_)
        report(format("SNP_CUR switch at flit %u given after flit %u was fed", index, fed_ - 1));
    snp_cur_switches_[index] = enable;
}

void AgentModel::report(const std::string& text)
{
    report_total_++;
    if (reports_.size() < report_limit_) reports_.push_back({event_, text});
}

// Inbound time base
void AgentModel::inbound_time(uint32_t time)
{
    event_++;
    if (time_known_ && time < time_) report(format("TIME went back from %u to %u", time_, time));
    time_ = time;
    time_known_ = true;
}

// Deadline time base
void AgentModel::deadline_stop(uint32_t time)
{
    event_++;
    // The card stops again only after a restart and never below it, so a stop behind the last
    // restart, or one while stopped, starts the session after a card reset. It can come before
    // the card reset reaches the model at the first flit.
    if (!deadline_stops_.empty() && (deadline_stops_.back().open || time < deadline_stops_.back().finish))
        deadline_stops_.clear();
    deadline_stops_.push_back({time, time, true});
}

void AgentModel::deadline_restart(uint32_t time)
{
    event_++;
    if (deadline_stops_.empty() || !deadline_stops_.back().open || time < deadline_stops_.back().start) {
        report(format("deadline time base restarts at TIME %u without a stop before it", time));
        return;
    }
    deadline_stops_.back().finish = time;
    deadline_stops_.back().open = false;
}

uint32_t AgentModel::deadline(uint32_t time) const
{
    uint32_t stopped = 0;
    for (const DeadlineStop& stop : deadline_stops_) {
        if (time <= stop.start) break;
        uint32_t end = stop.open ? time : std::min(time, stop.finish);
        stopped += end - stop.start;
    }
    return time - stopped;
}

// A flit's arrival carries the low 16 bits of TIME, which are placed beside the latest TIME
uint32_t AgentModel::arrival_deadline(uint32_t arrival) const
{
    uint32_t full = time_ + uint32_t(int32_t(int16_t(uint16_t(arrival) - uint16_t(time_))));
    return deadline(full);
}

// A device request leaves with its credit, and its count starts in the deadline time base
void AgentModel::request_sent(unsigned tag, uint32_t time)
{
    event_++;
    tag &= 0xFF;
    start_[tag] = time;
    ThreadState& state = threads_[tag >> 5];
    uint32_t number = state.slot_low[tag & 31];
    if (number >= state.ops.size() || state.ops[number].status != Status::open || state.ops[number].sent) {
        report(format("request of tag %u leaves with no request waiting for its credit", tag));
        return;
    }
    ThreadOp& op = state.ops[number];
    if (time < deadline(op.request_index))
        report(format("request of tag %u leaves at deadline time %u, before its pass at TIME %u", tag, time,
                      op.request_index));
    op.sent = true;
    op.start = time;
    if (request_times_) due_[bank_of(op.op.line)].insert({time + TIMEOUT_FLITS, tag});
}

// Accepted flits
void AgentModel::flit(const RxFlit& rx)
{
    event_++;
    if (first_flit_) {
        fed_ = rx.index;
        first_flit_ = false;
    }
    if (rx.index != fed_) report(format("flit index %u where %u was expected", rx.index, fed_));
    fed_ = rx.index + 1;
    Flit flit;
    flit.type = rx.type;
    flit.body = rx.body;

    // Sample CONTROL bit 2 for this flit
    while (!snp_cur_switches_.empty() && snp_cur_switches_.begin()->first <= rx.index) {
        snp_cur_enable_ = snp_cur_switches_.begin()->second;
        snp_cur_switches_.erase(snp_cur_switches_.begin());
    }
    if (snp_cur_enable_ != snp_cur_sampled_) {
        snp_cur_sampled_ = snp_cur_enable_;
        snp_cur_register_ = (rx.index & 0x7FFFFFFFu) | ((uint32_t)snp_cur_enable_ << 31);
    }

    if (rx.type == FLIT_DATA) {
        decode_chunk(rx);
        return;
    }
    if (rx.type != FLIT_MSG) {
        report(format("accepted flit %u has type %u", rx.index, rx.type));
        return;
    }
    for (unsigned slot = 0; slot < 2; slot++) {
        Message message = flit.slot(slot);
        if (message.opcode == 0) continue;
        if ((flit.body >> (slot == 0 ? 48 : 0) & 0x3FFFF) != 0)
            report(format("flit %u slot %u has nonzero bits 17:0", rx.index, slot));
        Inbound inbound;
        inbound.message = message;
        inbound.index = rx.index;
        inbound.time = rx.time;
        inbound.slot = slot;
        inbound.current_enabled = snp_cur_enable_;
        switch (message.opcode) {
        case OP_SNP_DATA:
        case OP_SNP_INV:
        case OP_SNP_CUR: inbound.channel = Channel::snoop; break;
        case OP_GO:
        case OP_GO_FLIP: inbound.channel = Channel::response; break;
        case OP_MEM_RD:
        case OP_MEM_WR: inbound.channel = Channel::request; break;
        default:
            decoder_log(message.opcode, message.line, rx.index);
            reserved_.insert(key_of(rx.index, slot));
            continue;
        }
        Key key = key_of(rx.index, slot);
        if (message.opcode == OP_MEM_WR) announced_[message.line].push_back(key);
        inbound_[key] = inbound;
        queues_[bank_of(message.line)][(int)inbound.channel].push_back(key);
    }
}

// Data chunks as the decoder takes them
void AgentModel::decode_chunk(const RxFlit& rx)
{
    unsigned chunk = chunk_index(rx.body);
    if (bits(rx.body, 92, 88) != 0) report(format("data flit %u has nonzero bits 108:104", rx.index));

    // Start an announced line, even over one in progress
    uint16_t address = chunk_address(rx.body);
    auto found = announced_.find(address);
    if (chunk == 0 && found != announced_.end() && !found->second.empty()) {
        chunk_line_ = address;
        chunk_active_ = true;
        chunk_next_ = 1;
        chunk_data_ = Line();
        chunk_store(chunk_data_, rx.body);
        chunk_target_ = (int64_t)found->second.front();
        found->second.pop_front();
        return;
    }

    // Log any other chunk out of sequence; the line in progress goes on
    if (!chunk_active_ || chunk == 0 || chunk != chunk_next_) {
        decoder_log(0, chunk == 0 ? address : 0, rx.index);
        return;
    }

    // Continue the line
    chunk_store(chunk_data_, rx.body);
    if (++chunk_next_ < 6) return;
    chunk_active_ = false;
    Inbound& inbound = inbound_[(Key)chunk_target_];
    inbound.data = chunk_data_;
    inbound.data_ready = true;
}

// Decoder entries: class 8, host thread, zero word, on every line
void AgentModel::decoder_log(unsigned opcode, uint16_t line, uint32_t index)
{
    log(DECODER_SOURCE, V_HOST_PROTOCOL, WRITER_HOST, opcode, StateWord::decode(0), line, 0, index);
}

unsigned AgentModel::source_of(const LogEntry& entry)
{
    if (entry.thread == WRITER_HOST && (entry.opcode == 0 || entry.opcode >= 8)) return DECODER_SOURCE;
    if ((entry.class_code == V_STALE_DATA || entry.class_code == V_CORRUPT_DATA) && entry.thread < THREADS)
        return CHECKER_SOURCE;
    return bank_of(entry.line);
}

// Keep rules of the log sources (specification, Log and trace)
bool AgentModel::Allowance::keep(uint32_t index)
{
    // Indexes wrap at 32 bits, so a later index is one up to 2^31 ahead
    int64_t full = int64_t(burst - 1) * rate;
    int32_t ahead = (int32_t)(index - highest);
    if (ahead > 0) {
        allowance = std::min(allowance + ahead, full);
        highest = index;
    }
    if (allowance < 0) return false;
    allowance -= rate;
    return true;
}

bool AgentModel::keep_entry(unsigned source, const LogEntry& entry)
{
    if (source == DECODER_SOURCE) {
        // The first entry of each flit
        bool first = !decoder_flit_seen_ || entry.index != decoder_flit_;
        decoder_flit_seen_ = true;
        decoder_flit_ = entry.index;
        return first;
    }
    if (source == CHECKER_SOURCE) return checker_allowance_.keep(entry.index);
    if (entry.thread == WRITER_HOST) return message_allowance_[source].keep(entry.index);
    return timeout_allowance_[source].keep(entry.index);
}

// Predictions
void AgentModel::log(unsigned source, unsigned class_code, unsigned thread, unsigned opcode, const StateWord& before,
                     uint16_t line, uint16_t detail, uint32_t index)
{
    LogEntry entry;
    entry.class_code = class_code;
    entry.thread = thread;
    entry.opcode = opcode;
    entry.state_before = before.encode();
    entry.line = line;
    entry.detail = detail;
    entry.index = index;
    counters_.violations[class_code]++;

    // Count an entry that its source does not keep, which never reaches the log
    if (!keep_entry(source, entry)) {
        counters_.log_dropped++;
        class_count_[class_code]++;
        log_lost_++;
        if (on_drop) on_drop(entry);
        return;
    }
    counters_.log_entries++;
    if (on_log) on_log(entry);
    if (generate_) {
        if (source == DECODER_SOURCE) output_.decoder_log.push_back(entry);
        else if (source == CHECKER_SOURCE) output_.checker_log.push_back(entry);
        else output_.log.push_back(entry);
        class_count_[class_code]++;
        if (log_kept_.size() < LOG_DEPTH) log_kept_.push_back(entry);
        else log_lost_++;
    } else {
        expected_log_[source].push_back(entry);
    }
}

void AgentModel::predict_answer(uint16_t line, unsigned opcode)
{
    Message message;
    message.opcode = opcode;
    message.line = line;
    if (generate_) output_.answers.push_back(message);
    else expected_answers_[bank_of(line)].push_back(message);
}

void AgentModel::predict_message(unsigned bank, const Message& message)
{
    if (generate_) {
        output_.messages.push_back(message);
        return;
    }
    if (message.opcode == OP_MEM_DATA || message.opcode == OP_CMP) expected_completions_.push_back(message);
    else expected_requests_[bank].push_back(message);
}

void AgentModel::predict_line(uint16_t line, unsigned opcode, const Copy& copy)
{
    OutLine out;
    out.line = line;
    out.opcode = opcode;
    out.known = copy.known;
    out.version = words_[line].ver;
    out.data = copy.known ? *copy.data : Line();
    if (generate_) output_.lines.push_back(out);
    else expected_lines_.push_back(out);
}

PassOutput AgentModel::take_output()
{
    PassOutput out;
    std::swap(out, output_);
    return out;
}

// Order checks of inbound passes
bool AgentModel::check_order(const Pass& pass, Inbound*& inbound)
{
    Key key = key_of(pass.index, pass.slot);
    auto found = inbound_.find(key);
    if (found == inbound_.end()) {
        report(format("illegal order: %s names no message that was fed", pass.text().c_str()));
        return false;
    }
    inbound = &found->second;
    if (inbound->passed) {
        report(format("illegal order: %s passes a message a second time", pass.text().c_str()));
        return false;
    }
    unsigned bank = bank_of(inbound->message.line);
    if (bank != pass.bank) {
        report(format("illegal order: %s for line 0x%04x of bank %u", pass.text().c_str(), inbound->message.line, bank));
        return false;
    }

    std::deque<Key>& queue = queues_[bank][(int)inbound->channel];
    auto position = std::find(queue.begin(), queue.end(), key);
    bool ok = position == queue.begin();

    // Pull a response ahead for the oldest snoop
    if (!ok && inbound->channel == Channel::response) {
        const std::deque<Key>& snoops = queues_[bank][(int)Channel::snoop];
        if (!snoops.empty() && inbound_[snoops.front()].message.line == inbound->message.line &&
            key < snoops.front()) {
            ok = true;
            for (auto earlier = queue.begin(); earlier != position; ++earlier)
                if (inbound_[*earlier].message.line == inbound->message.line) ok = false;
        }
    }
    if (!ok) {
        report(format("illegal order: %s (%s line 0x%04x) passes ahead of older messages of its channel",
                      pass.text().c_str(), inbound_name(inbound->message.opcode), inbound->message.line));
    }

    // Keep earlier responses ahead of a snoop on their line
    if (inbound->channel == Channel::snoop) {
        for (Key earlier : queues_[bank][(int)Channel::response]) {
            if (earlier >= key) break;
            if (inbound_[earlier].message.line == inbound->message.line) {
                report(format("illegal order: %s passes the snoop of line 0x%04x ahead of the %s that arrived in flit %u",
                              pass.text().c_str(), inbound->message.line,
                              inbound_name(inbound_[earlier].message.opcode), inbound_[earlier].index));
                break;
            }
        }
    }
    if (inbound->message.opcode == OP_MEM_WR && !inbound->data_ready)
        report(format("illegal order: %s passes MEM_WR of line 0x%04x before its data", pass.text().c_str(),
                      inbound->message.line));

    if (position != queue.end()) queue.erase(position);
    inbound->passed = true;
    return true;
}

void AgentModel::pass(const Pass& pass)
{
    event_++;
    counters_.passes++;
    if (pass.bank >= BANKS) {
        report(format("illegal order: %s names no bank", pass.text().c_str()));
        return;
    }
    Inbound* inbound = nullptr;
    switch (pass.kind) {
    case PassKind::message:
        if (reserved_.count(key_of(pass.index, pass.slot))) {
            decoder_pass(pass);
            break;
        }
        if (!check_order(pass, inbound)) break;
        if (inbound->channel == Channel::snoop) pass_snoop(*inbound);
        else if (inbound->channel == Channel::response) pass_response(*inbound);
        else pass_request(*inbound);
        inbound_.erase(key_of(pass.index, pass.slot));
        break;
    case PassKind::data: decoder_pass(pass); break;
    case PassKind::operation: pass_operation(pass); break;
    case PassKind::timeout: pass_timeout(pass); break;
    case PassKind::victim: pass_victim(pass); break;
    }
    if (!generate_) match_all();
}

// Reserved opcodes and stray chunks take no bank pass, because the decoder logs them. A pass that
// names one is accepted without effect, so that a testbench written for bank passes still runs.
void AgentModel::decoder_pass(const Pass& pass)
{
    counters_.decoder_passes++;
    if (pass.kind == PassKind::message) reserved_.erase(key_of(pass.index, pass.slot));
}

// Snoops
void AgentModel::pass_snoop(Inbound& inbound)
{
    counters_.snoops++;
    const Message& message = inbound.message;
    StateWord& word = words_[message.line];
    StateWord before = word;
    bool tracked = word.host != HOST_U;

    // Classify
    if (tracked && !word.bias && word.host == HOST_A)
        log(bank_of(message.line), V_SNOOP_STATE, WRITER_HOST, message.opcode, before, message.line, 0, inbound.index);
    else if (tracked && word.bias)
        log(bank_of(message.line), V_BIAS_CACHED, WRITER_HOST, message.opcode, before, message.line, 0, inbound.index);
    else if (message.opcode == OP_SNP_CUR && !inbound.current_enabled)
        log(bank_of(message.line), V_HOST_PROTOCOL, WRITER_HOST, message.opcode, before, message.line, 0, inbound.index);

    // Answer SNP_CUR, word unchanged. An enabled one forwards a modified line and keeps it M and
    // dirty; its owed read takes the version of this pass.
    if (message.opcode == OP_SNP_CUR) {
        if (inbound.current_enabled && word.dev == DEV_M) {
            predict_answer(message.line, OP_RSP_CUR_FWD_M);
            predict_line(message.line, OP_RSP_CUR_FWD_M, owed_read(message.line, false));
            counters_.current_forwards++;
            current_forward_count_++;
        } else {
            predict_answer(message.line, OP_RSP_CUR);
        }
        return;
    }

    // Answer from the word
    unsigned answer;
    if (message.opcode == OP_SNP_DATA) {
        if (word.dev == DEV_I) answer = OP_RSP_I;
        else if (word.dev == DEV_M) answer = OP_RSP_S_FWD_M;
        else answer = OP_RSP_S;
        if (word.dev != DEV_I) word.dev = DEV_S;
        if (tracked) word.host = HOST_S;
    } else {
        answer = word.dev == DEV_M ? OP_RSP_I_FWD_M : OP_RSP_I;
        word.dev = DEV_I;
        if (tracked) word.host = HOST_A;
    }
    predict_answer(message.line, answer);
    if (answer == OP_RSP_I_FWD_M || answer == OP_RSP_S_FWD_M)
        predict_line(message.line, answer, owed_read(message.line, answer == OP_RSP_I_FWD_M));
}

// Responses
void AgentModel::pass_response(Inbound& inbound)
{
    const Message& message = inbound.message;
    unsigned bank = bank_of(message.line);
    StateWord& word = words_[message.line];
    StateWord before = word;
    bool tracked = word.host != HOST_U;
    if (generate_) output_.response_credits++;
    OpenRequest& entry = open_[bank][message.tag];

    // Match the open request. The card compares the low 16 bits of the flit's arrival in the
    // deadline time base with the start of the tag's latest request to leave.
    bool match = entry.valid && entry.line == message.line;
    if (match) {
        if (message.opcode == OP_GO_FLIP) match = entry.kind == OP_FLIP_REQ;
        else if (message.state == ST_S) match = entry.kind == OP_RD_SHARED;
        else if (message.state == ST_E) match = entry.kind == OP_RD_SHARED || entry.kind == OP_RD_OWN;
        else if (message.state == ST_I) match = entry.kind == OP_RD_CUR;
        else match = false;
    }
    uint32_t arrival = arrival_deadline(inbound.time);
    bool late = request_times_ && (uint16_t)(arrival - start_[message.tag]) >= TIMEOUT_FLITS;
    if (match && late) {
        match = false;
        counters_.late_responses++;
    }

    // A response in time must pass ahead of its request's time-out
    const Abandoned& abandoned = abandoned_[message.tag];
    if (!entry.valid && request_times_ && abandoned.valid && abandoned.line == message.line &&
        (uint16_t)(arrival - abandoned.start) < TIMEOUT_FLITS)
        report(format("illegal order: the time-out of tag %u passed ahead of the %s of flit %u, which arrived at "
                      "deadline time %u before its deadline %u", message.tag, inbound_name(message.opcode),
                      inbound.index, arrival, abandoned.start + TIMEOUT_FLITS));

    // Classify
    unsigned class_code = 0;
    if (tracked && message.opcode == OP_GO && message.state == ST_E && word.host == HOST_A) class_code = V_BOTH_MODIFIED;
    else if (tracked && message.opcode == OP_GO_FLIP && word.host == HOST_A) class_code = V_BIAS_CACHED;
    else if (!match) class_code = V_STRAY_RESPONSE;
    else if (tracked && message.opcode == OP_GO && (message.state == ST_S || message.state == ST_I) &&
             word.host == HOST_A)
        class_code = V_HOST_PROTOCOL;
    if (class_code)
        log(bank, class_code, WRITER_HOST, message.opcode, before, message.line,
            class_code == V_STRAY_RESPONSE ? message.tag : 0, inbound.index);
    if (!match) return;

    // Apply
    entry.valid = false;
    if (entry.kind == OP_RD_SHARED || entry.kind == OP_RD_OWN) unpin(message.line, inbound_name(message.opcode));
    unsigned thread = message.tag >> 5;
    unsigned slot = message.tag & 31;
    ThreadState& state = threads_[thread];
    uint32_t number = state.slot_low[slot];
    bool has_op = number < state.ops.size() && state.ops[number].status == Status::open;
    if (!has_op) {
        report(format("open request tag %u has no open operation", message.tag));
    } else {
        if (state.ops[number].sent) due_[bank].erase({state.ops[number].start + TIMEOUT_FLITS, message.tag});
        counters_.grants++;
        counters_.grant_time_max = std::max<uint64_t>(counters_.grant_time_max, time_ - state.ops[number].request_index);
    }

    word.busy = false;
    if (message.opcode == OP_GO_FLIP) {
        word.bias = true;
        if (tracked) word.host = HOST_I;
        if (has_op) complete_op(thread, number);
        return;
    }

    // GO I ends an RD_CUR: DEV and HOST are kept, and the current read takes effect here
    if (entry.kind == OP_RD_CUR) {
        if (!has_op) return;
        current_read(thread, message.line, before, time_);
        complete_op(thread, number);
        return;
    }
    if (message.state == ST_S) {
        word.dev = DEV_S;
        if (tracked && word.host != HOST_S) word.host = HOST_I;
    } else {
        word.dev = DEV_E;
        if (tracked) word.host = HOST_I;
    }
    if (!has_op) return;
    const Operation& op = state.ops[number].op;
    if (op.kind == OpKind::write) {
        word.dev = DEV_M;
        word.ver = (word.ver + 1) & 0xFFF;
        if (word.host == HOST_U) word.host = HOST_I;
        write_line(thread, message.line);
    } else {
        thread_read(thread, message.line, before, time_);
    }
    complete_op(thread, number);
}

// Host requests
void AgentModel::pass_request(Inbound& inbound)
{
    const Message& message = inbound.message;
    unsigned bank = bank_of(message.line);
    StateWord& word = words_[message.line];
    StateWord before = word;
    bool tracked = word.host != HOST_U;

    if (generate_) output_.request_credits++;
    if (message.opcode == OP_MEM_RD) {
        bool shared = message.state == ST_S;
        unsigned class_code = 0;
        if (tracked && message.state == ST_S && word.bias) class_code = V_BIAS_CACHED;
        else if (tracked && message.state == ST_S && (word.dev == DEV_E || word.dev == DEV_M))
            class_code = V_HOST_PROTOCOL;
        else if (tracked && (message.state == ST_A || message.state == 3)) class_code = V_HOST_PROTOCOL;
        if (class_code) log(bank, class_code, WRITER_HOST, message.opcode, before, message.line, 0, inbound.index);
        Message reply;
        reply.opcode = OP_MEM_DATA;
        reply.tag = message.tag;
        reply.line = message.line;
        predict_message(bank, reply);

        // Read the set when its tag holds the line and its copy has the data, else the SDRAM,
        // and fill a set whose tag holds the line without its data
        const Tag& tag = tags_[set_of(message.line)];
        bool cached = tag.valid && tag.line == message.line;
        Copy copy = !cached ? memory_copy(message.line)
                  : set_holds(message.line) ? cache_copy(message.line) : fill(message.line);
        predict_line(message.line, OP_MEM_DATA, copy);
        if (shared && tracked && word.host != HOST_A) word.host = HOST_S;
        return;
    }

    // MEM_WR: classify with the data check, in which only the host's writer is clean
    LineCheck check = check_line(inbound.data, message.line, (word.ver + 1) & 0xFFF);
    if (header_writer(inbound.data.words[0]) != WRITER_HOST) check.corrupt = true;
    unsigned class_code = 0;
    if (tracked) {
        if (word.dev == DEV_M) class_code = V_BOTH_MODIFIED;
        else if (word.bias) class_code = V_BIAS_CACHED;
        else if (check.corrupt) class_code = V_CORRUPT_DATA;
        else if (check.stale) class_code = V_STALE_DATA;
        else if (word.host != HOST_A || message.state == 3) class_code = V_HOST_PROTOCOL;
    }
    uint16_t detail = (class_code == V_STALE_DATA || class_code == V_CORRUPT_DATA) ? inbound.data.words[0] >> 16 : 0;
    if (class_code) log(bank, class_code, WRITER_HOST, message.opcode, before, message.line, detail, inbound.index);

    // Apply the write. A set whose tag holds the line takes the whole line, and the SDRAM takes
    // it otherwise.
    const Tag& tag = tags_[set_of(message.line)];
    if (tag.valid && tag.line == message.line) {
        CacheSet& set = sets_[set_of(message.line)];
        set.loaded = set.dirty = set.known = true;
        set.line = message.line;
        set.data = inbound.data;
    } else {
        memory_[message.line] = inbound.data;
        memory_known_[message.line] = 1;
    }
    word.ver = header_version(inbound.data.words[0]);
    word.dev = DEV_I;
    unsigned after = message.state == 3 ? HOST_I : message.state;
    if (!check.corrupt) word.host = after;
    else if (tracked) word.host = HOST_U;
    Message reply;
    reply.opcode = OP_CMP;
    reply.tag = message.tag;
    reply.line = message.line;
    predict_message(bank, reply);
}

// Thread operations
AgentModel::ThreadOp& AgentModel::op_at(unsigned thread, uint32_t number)
{
    ThreadState& state = threads_[thread];
    while (state.ops.size() <= number) {
        ThreadOp op;
        if (!state.scripted) op.op = state.generator.next();
        state.ops.push_back(op);
    }
    return state.ops[number];
}

void AgentModel::complete_op(unsigned thread, uint32_t number)
{
    ThreadState& state = threads_[thread];
    ThreadOp& op = state.ops[number];
    op.status = Status::done;
    unsigned slot = number % TRACKER_SLOTS;
    if (state.slot_low[slot] == number) state.slot_low[slot] = number + TRACKER_SLOTS;
    auto unfinished = state.unfinished_by_line.find(op.op.line);
    if (unfinished != state.unfinished_by_line.end() && --unfinished->second == 0)
        state.unfinished_by_line.erase(unfinished);
}

void AgentModel::send_request(unsigned thread, uint32_t number, unsigned kind, uint32_t index)
{
    ThreadOp& op = threads_[thread].ops[number];
    unsigned slot = number % TRACKER_SLOTS;
    unsigned tag = (thread << 5) | slot;
    unsigned bank = bank_of(op.op.line);
    if (open_[bank][tag].valid) report(format("request tag %u sent while its entry is open", tag));
    open_[bank][tag] = {true, kind, op.op.line};
    op.status = Status::open;
    op.request_index = index;
    op.request_kind = kind;
    op.sent = !request_times_;
    op.start = index;
    if (!request_times_) due_[bank].insert({index + TIMEOUT_FLITS, tag});
    threads_[thread].last_request[slot] = number;
    words_[op.op.line].busy = true;
    if (kind == OP_RD_SHARED || kind == OP_RD_OWN) tags_[set_of(op.op.line)].pinned = true;
    if (kind == OP_RD_CUR) counters_.current_requests++;
    counters_.requests++;
    Message message;
    message.opcode = kind;
    message.tag = tag;
    message.line = op.op.line;
    predict_message(bank, message);
}

// A thread write replaces the whole line in its set, so it needs no fill
void AgentModel::write_line(unsigned thread, uint16_t line)
{
    CacheSet& set = sets_[set_of(line)];
    set.loaded = set.dirty = set.known = true;
    set.line = line;
    set.data = pattern_line(words_[line].ver, thread, line);
}

// Cache and SDRAM copies
void AgentModel::clear_sets()
{
    sets_.assign(CACHE_SETS, CacheSet());
    for (unsigned set = 0; set < CACHE_SETS; set++) sets_[set].line = (uint16_t)set;
}

bool AgentModel::set_holds(uint16_t line) const
{
    const CacheSet& set = sets_[set_of(line)];
    return set.loaded && set.line == line;
}

AgentModel::Copy AgentModel::cache_copy(uint16_t line) const
{
    const CacheSet& set = sets_[set_of(line)];
    return {&set.data, set.known};
}

AgentModel::Copy AgentModel::memory_copy(uint16_t line) const
{
    return {&memory_[line], memory_known_[line] != 0};
}

// Load the set from the SDRAM, clean
AgentModel::Copy AgentModel::fill(uint16_t line)
{
    CacheSet& set = sets_[set_of(line)];
    set.loaded = true;
    set.dirty = false;
    set.known = memory_known_[line];
    set.line = line;
    set.data = memory_[line];
    return cache_copy(line);
}

// The owed read of a forwarding snoop reads the set, filling it first if it was never loaded. A
// line forwarded on SNP_INV leaves the set clean, so no victim pass writes it back.
AgentModel::Copy AgentModel::owed_read(uint16_t line, bool invalidate)
{
    CacheSet& set = sets_[set_of(line)];
    if (set.loaded && set.line != line)
        report(format("owed read of line 0x%04x finds its set holding line 0x%04x", line, set.line));
    if (!set_holds(line)) fill(line);
    if (invalidate) set.dirty = false;
    return cache_copy(line);
}

void AgentModel::write_back(unsigned set_index)
{
    const CacheSet& set = sets_[set_index];
    if (!set.loaded || !set.dirty) return;
    memory_[set.line] = set.data;
    memory_known_[set.line] = set.known;
}

// Present an operation again later
void AgentModel::stall(unsigned thread, uint32_t number)
{
    ThreadState& state = threads_[thread];
    ThreadOp& op = state.ops[number];
    if (op.status == Status::waiting) {
        state.retries.erase({op.retry_cycle, number});
    } else {
        op.status = Status::waiting;
        state.waiting_by_line[op.op.line].insert(number);
    }
    op.retry_cycle = cycle_;
    state.retries.insert({cycle_, number});
    counters_.retries++;
}

// Tag test of a thread read or write, after the BUSY test
bool AgentModel::tag_allows(uint16_t line, bool sends_request)
{
    Tag& tag = tags_[set_of(line)];

    // A waiting set turns back the held line too, because a pass that pinned it would leave the
    // queued victim pass to take the line from under its GO
    if (tag.valid && tag.waiting) {
        if (tag.line != line) return false;
        bool allowed = waiting_rule_ == WaitingRule::other_lines ||
                       (waiting_rule_ == WaitingRule::requests && !sends_request);
        if (!allowed) {
            counters_.waiting_turned_back++;
            return false;
        }
        return true;
    }

    if (!tag.valid) {
        tag = Tag();
        tag.valid = true;
        tag.line = line;
        return true;
    }
    if (tag.line == line) {
        tag.kept = false;
        return true;
    }

    // A set kept for its line since the victim pass turns back every other line and schedules nothing
    if (tag.kept) {
        counters_.kept_turned_back++;
        return false;
    }
    if (tag.pinned) return false;

    // Miss: mark the set waiting and schedule the victim pass on the held line
    unsigned bank = bank_of(line);
    tag.waiting = true;
    tag.waiting_line = line;
    victims_[bank].push_back(tag.line);
    victim_ready_[bank].push_back(cycle_ + VICTIM_DELAY);
    if (victims_[bank].size() > VICTIM_QUEUE_DEPTH && generate_)
        report(format("victim queue of bank %u holds %zu entries", bank, victims_[bank].size()));
    counters_.misses++;
    return false;
}

void AgentModel::unpin(uint16_t line, const char* pass_kind)
{
    Tag& tag = tags_[set_of(line)];
    if (!tag.valid) {
        report(format("%s pass of line 0x%04x finds its set empty", pass_kind, line));
        return;
    }
    if (tag.line != line) {
        report(format("%s pass of line 0x%04x finds its set holding line 0x%04x", pass_kind, line, tag.line));
        return;
    }
    tag.pinned = false;
}

void AgentModel::finish_read(unsigned thread, uint16_t line, const StateWord& before, uint32_t index, unsigned opcode,
                             const Copy& copy)
{
    StateWord& word = words_[line];
    if (word.host == HOST_U) return;
    if (!copy.known) {
        report(format("tracked line 0x%04x read with unknown contents", line));
        return;
    }
    const Line& data = *copy.data;
    LineCheck check = check_line(data, line, word.ver);
    if (!check.corrupt && !check.stale) return;
    log(CHECKER_SOURCE, check.corrupt ? V_CORRUPT_DATA : V_STALE_DATA, thread, opcode, before, line,
        data.words[0] >> 16, index);
}

// A thread read takes the line from its set, which a miss fills from the SDRAM first
void AgentModel::thread_read(unsigned thread, uint16_t line, const StateWord& before, uint32_t index)
{
    Copy copy = set_holds(line) ? cache_copy(line) : fill(line);
    finish_read(thread, line, before, index, 0, copy);
}

// A current read caches nothing. DEV S, E or M is a hit on the held line. Otherwise the pass that
// takes effect reads the cache only when the set's tag holds the line with its data loaded.
void AgentModel::current_read(unsigned thread, uint16_t line, const StateWord& before, uint32_t index)
{
    const Tag& tag = tags_[set_of(line)];
    CurrentRead read;
    read.thread = thread;
    read.line = line;
    read.hit = words_[line].dev != DEV_I;
    read.from_cache = read.hit || (current_source_ != CurrentSource::memory && tag.valid && tag.line == line &&
                                   set_holds(line));
    if (current_source_ == CurrentSource::device_hit && words_[line].bias) read.from_cache = true;
    read.version = words_[line].ver;
    counters_.current_reads++;
    if (read.from_cache) counters_.current_from_cache++;
    else counters_.current_from_memory++;
    current_read_count_++;
    if (generate_) output_.current_reads.push_back(read);

    // A preloaded word has no set in the model, so a hit on it reads the SDRAM's copy, which is
    // what the card's set then holds
    bool cache = read.from_cache && set_holds(line);
    finish_read(thread, line, before, index, 0, cache ? cache_copy(line) : memory_copy(line));
}

void AgentModel::op_effect(unsigned thread, uint32_t number, uint32_t index)
{
    ThreadState& state = threads_[thread];
    ThreadOp& op = state.ops[number];
    uint16_t line = op.op.line;
    StateWord& word = words_[line];
    StateWord before = word;

    // Stall on a busy line, then on the cache tag
    if (word.busy) {
        stall(thread, number);
        return;
    }
    if (op.op.kind == OpKind::read || op.op.kind == OpKind::write) {
        bool sends_request =
            !word.bias && (word.dev == DEV_I || (op.op.kind == OpKind::write && word.dev == DEV_S));
        if (!tag_allows(line, sends_request)) {
            stall(thread, number);
            return;
        }
    }

    // Keep same-line order
    auto waiting = state.waiting_by_line.find(line);
    if (waiting != state.waiting_by_line.end()) {
        waiting->second.erase(number);
        if (!waiting->second.empty() && *waiting->second.begin() < number)
            report(format("illegal order: thread %u operation %u on line 0x%04x takes effect before operation %u",
                          thread, number, line, *waiting->second.begin()));
        if (waiting->second.empty()) state.waiting_by_line.erase(waiting);
    }
    if (op.status == Status::waiting) state.retries.erase({op.retry_cycle, number});
    counters_.operations++;

    switch (op.op.kind) {
    case OpKind::read:
        if (!word.bias && word.dev == DEV_I) {
            send_request(thread, number, OP_RD_SHARED, index);
            return;
        }
        if (word.bias && word.dev == DEV_I) word.dev = DEV_E;
        thread_read(thread, line, before, index);
        break;
    case OpKind::write:
        if (!word.bias && (word.dev == DEV_I || word.dev == DEV_S)) {
            send_request(thread, number, OP_RD_OWN, index);
            return;
        }
        word.dev = DEV_M;
        word.ver = (word.ver + 1) & 0xFFF;
        if (word.host == HOST_U) word.host = HOST_I;
        write_line(thread, line);
        break;
    case OpKind::current:
        if (!word.bias && word.dev == DEV_I) {
            send_request(thread, number, OP_RD_CUR, index);
            return;
        }
        current_read(thread, line, before, index);
        break;
    case OpKind::flip:
        if (!word.bias) {
            send_request(thread, number, OP_FLIP_REQ, index);
            return;
        }
        word.bias = false;
        {
            Message message;
            message.opcode = OP_BIAS_HOST;
            message.line = line;
            predict_message(bank_of(line), message);
        }
        break;
    }
    complete_op(thread, number);
}

void AgentModel::pass_operation(const Pass& pass)
{
    if (pass.thread >= THREADS || pass.slot >= TRACKER_SLOTS) {
        report(format("illegal order: %s names no tracker slot", pass.text().c_str()));
        return;
    }
    ThreadState& state = threads_[pass.thread];
    if ((time_known_ && pass.index > time_) || pass.index < bank_index_[pass.bank])
        report(format("illegal order: %s has TIME %u outside %u to %u", pass.text().c_str(), pass.index,
                      bank_index_[pass.bank], time_));
    bank_index_[pass.bank] = std::max(bank_index_[pass.bank], pass.index);

    uint32_t number = state.slot_low[pass.slot];
    ThreadOp& op = op_at(pass.thread, number);

    // First presentation
    if (op.status == Status::unpresented) {
        if (state.scripted) {
            op.op.kind = pass.op;
            op.op.line = pass.line;
        }
        for (uint32_t m = std::max<uint32_t>(state.issue_checked, TRACKER_SLOTS); m <= number; m++) {
            ThreadOp& earlier = op_at(pass.thread, m - TRACKER_SLOTS);
            if (earlier.status != Status::done) {
                report(format("illegal order: thread %u operation %u presented before operation %u completed",
                              pass.thread, number, m - TRACKER_SLOTS));
                break;
            }
        }
        state.issue_checked = std::max(state.issue_checked, number + 1);
        unsigned bank = bank_of(op.op.line);
        if (state.last_first[bank] > (int64_t)number)
            report(format("illegal order: thread %u operation %u presented at bank %u after operation %lld",
                          pass.thread, number, bank, (long long)state.last_first[bank]));
        state.last_first[bank] = std::max<int64_t>(state.last_first[bank], number);
        if (!state.running)
            report(format("illegal order: %s presents a new operation while the threads are stopped",
                          pass.text().c_str()));
        if (state.unfinished_by_line.count(op.op.line))
            report(format("illegal order: thread %u operation %u on line 0x%04x presented before the thread's "
                          "earlier operation on that line completed",
                          pass.thread, number, op.op.line));
        state.unfinished_by_line[op.op.line]++;
        if (number >= thread_limit_ && generate_) report("generate mode passed the operation limit");
    } else if (op.status == Status::open) {
        report(format("illegal order: %s presents operation %u whose request is open", pass.text().c_str(), number));
        return;
    }
    if (pass.check_operation && (op.op.kind != pass.op || op.op.line != pass.line))
        report(format("%s names %s of line 0x%04x, operation %u is %s of line 0x%04x", pass.text().c_str(),
                      op_name(pass.op), pass.line, number, op_name(op.op.kind), op.op.line));
    if (bank_of(op.op.line) != pass.bank) {
        report(format("illegal order: %s for operation %u on line 0x%04x of bank %u", pass.text().c_str(), number,
                      op.op.line, bank_of(op.op.line)));
        return;
    }
    op_effect(pass.thread, number, pass.index);
}

void AgentModel::pass_timeout(const Pass& pass)
{
    if (pass.thread >= THREADS || pass.slot >= TRACKER_SLOTS) {
        report(format("illegal order: %s names no tracker slot", pass.text().c_str()));
        return;
    }
    ThreadState& state = threads_[pass.thread];
    if ((time_known_ && pass.index > time_) || pass.index < bank_index_[pass.bank])
        report(format("illegal order: %s has TIME %u outside %u to %u", pass.text().c_str(), pass.index,
                      bank_index_[pass.bank], time_));
    bank_index_[pass.bank] = std::max(bank_index_[pass.bank], pass.index);

    uint32_t number = state.slot_low[pass.slot];
    bool open = number < state.ops.size() && state.ops[number].status == Status::open;
    if (!open) {
        // Late time-out of an answered request
        int64_t last = state.last_request[pass.slot];
        if (last < 0 || !state.ops[last].sent || deadline(pass.index) < state.ops[last].start + TIMEOUT_FLITS ||
            bank_of(state.ops[last].op.line) != pass.bank)
            report(format("illegal order: %s with no request due", pass.text().c_str()));
        return;
    }
    ThreadOp& op = state.ops[number];
    if (!op.sent)
        report(format("illegal order: %s for a request that has not left", pass.text().c_str()));
    else if (deadline(pass.index) < op.start + TIMEOUT_FLITS)
        report(format("illegal order: %s at index %u before the request of start %u is due", pass.text().c_str(),
                      pass.index, op.start));
    if (bank_of(op.op.line) != pass.bank) {
        report(format("illegal order: %s for a request of bank %u", pass.text().c_str(), bank_of(op.op.line)));
        return;
    }

    // Abandon the operation
    uint16_t line = op.op.line;
    unsigned tag = (pass.thread << 5) | pass.slot;
    StateWord before = words_[line];

    // Every response that arrived in time and has reached the bank passes first
    if (request_times_ && op.sent)
        for (Key key : queues_[pass.bank][(int)Channel::response]) {
            const Inbound& response = inbound_.at(key);
            if (response.message.tag == tag && response.message.line == line &&
                (uint16_t)(arrival_deadline(response.time) - op.start) < TIMEOUT_FLITS)
                report(format("illegal order: %s passes ahead of the %s of flit %u, which arrived before its deadline",
                              pass.text().c_str(), inbound_name(response.message.opcode), response.index));
        }

    log(pass.bank, V_TIMEOUT, pass.thread, 0, before, line, 0, pass.index);
    open_[pass.bank][tag].valid = false;
    due_[pass.bank].erase({op.start + TIMEOUT_FLITS, tag});
    abandoned_[tag] = {true, op.start, line};
    if (op.request_kind == OP_RD_SHARED || op.request_kind == OP_RD_OWN) unpin(line, "time-out");
    words_[line].busy = false;
    op.timed_out = true;
    counters_.timeouts++;
    complete_op(pass.thread, number);
}

void AgentModel::pass_victim(const Pass& pass)
{
    std::deque<uint16_t>& queue = victims_[pass.bank];
    auto found = std::find(queue.begin(), queue.end(), pass.line);
    if (found == queue.end()) {
        report(format("illegal order: %s with no victim pass scheduled", pass.text().c_str()));
        return;
    }
    size_t position = found - queue.begin();
    queue.erase(found);
    if (position < victim_ready_[pass.bank].size())
        victim_ready_[pass.bank].erase(victim_ready_[pass.bank].begin() + position);

    // Evict the held line and switch the tag to the waiting line
    Tag& tag = tags_[set_of(pass.line)];
    if (!tag.valid || tag.line != pass.line || !tag.waiting) {
        report(format("%s finds its set %s", pass.text().c_str(), tag.valid && tag.line == pass.line
                      ? "not waiting" : "holding another line"));
    } else {
        if (tag.pinned)
            report(format("%s while a request of line 0x%04x is open and pins its set", pass.text().c_str(),
                          pass.line));
        uint16_t next = tag.waiting_line;
        tag = Tag();
        tag.valid = true;
        tag.line = next;
        tag.kept = victim_keeps_set_;

        // Write the leaving line back when its set is dirty, and hand the set to the next line
        // without its data
        CacheSet& set = sets_[set_of(pass.line)];
        if (set.line == pass.line) write_back(set_of(pass.line));
        set = CacheSet();
        set.line = next;
    }
    words_[pass.line].dev = DEV_I;
    counters_.victims++;
}

// Observations
void AgentModel::answer(unsigned opcode, uint16_t line)
{
    event_++;
    Message message;
    message.opcode = opcode;
    message.line = line;
    seen_answers_.push_back(message);
    match_answers();
}

void AgentModel::message(const Message& message)
{
    if (is_answer(message.opcode)) {
        if (message.tag || message.state) {
            event_++;
            report(format("answer slot %s has a nonzero tag or state", message.text(false).c_str()));
        }
        answer(message.opcode, message.line);
        return;
    }
    event_++;
    seen_messages_.push_back(message);
    match_messages();
}

void AgentModel::chunk(u128 body)
{
    event_++;
    unsigned index = chunk_index(body);
    if (index != outbound_next_) {
        report(format("outbound chunk %u where chunk %u was expected", index, outbound_next_));
        outbound_next_ = 0;
        if (index != 0) return;
    }
    if (index == 0) {
        outbound_line_ = chunk_address(body);
        outbound_data_ = Line();
    }
    chunk_store(outbound_data_, body);
    if (++outbound_next_ < 6) return;
    outbound_next_ = 0;
    OutLine out;
    out.line = outbound_line_;
    out.known = true;
    out.data = outbound_data_;
    seen_lines_.push_back(out);
    match_messages();
}

void AgentModel::log_arrival(const LogEntry& entry)
{
    event_++;
    seen_log_.push_back(entry);
    match_log();
}

void AgentModel::log_pop()
{
    event_++;
    if (log_kept_.empty()) report("log popped while empty");
    else log_kept_.pop_front();
}

void AgentModel::log_popped(const LogEntry& entry)
{
    event_++;
    if (log_kept_.empty()) {
        report(format("log popped while empty: %s", entry.text().c_str()));
        return;
    }
    if (!(log_kept_.front() == entry))
        report(format("log pop gave %s where the log holds %s", entry.text().c_str(), log_kept_.front().text().c_str()));
    log_kept_.pop_front();
}

void AgentModel::log_clear()
{
    event_++;
    log_kept_.clear();
}

void AgentModel::check_word(uint16_t line, uint32_t value)
{
    event_++;
    if (words_[line].encode() != (value & 0x3FFFF))
        report(format("state word of line 0x%04x is [%s], model has [%s]", line,
                      StateWord::decode(value).text().c_str(), words_[line].text().c_str()));
}

void AgentModel::check_register(unsigned address, uint32_t value)
{
    event_++;
    uint64_t expected;
    if (address >= 0x31 && address <= 0x38) expected = class_count_[address - 0x30];
    else if (address == 0x40) expected = log_kept_.size();
    else if (address == 0x41) expected = log_lost_;
    else if (address == 0x28) expected = snp_cur_register_;
    else if (address == 0x29) expected = current_forward_count_;
    else if (address == 0x2A) expected = current_read_count_;
    else {
        report(format("register 0x%04x is not modelled", address));
        return;
    }
    if ((uint32_t)expected != value)
        report(format("register 0x%04x reads %u, model has %llu", address, value, (unsigned long long)expected));
}

// Matching
void AgentModel::match_answers()
{
    while (!seen_answers_.empty()) {
        Message seen = seen_answers_.front();
        std::deque<Message>& queue = expected_answers_[bank_of(seen.line)];
        if (queue.empty()) return;
        if (!(queue.front() == seen))
            report(format("answer %s, model answers %s", seen.text(false).c_str(), queue.front().text(false).c_str()));
        queue.pop_front();
        seen_answers_.pop_front();
    }
}

void AgentModel::match_messages()
{
    // Device requests in pass order, completions in any order
    for (auto seen = seen_messages_.begin(); seen != seen_messages_.end();) {
        bool completion = seen->opcode == OP_MEM_DATA || seen->opcode == OP_CMP;
        bool matched = false;
        if (completion) {
            auto found = std::find(expected_completions_.begin(), expected_completions_.end(), *seen);
            if (found != expected_completions_.end()) {
                expected_completions_.erase(found);
                matched = true;
            }
        } else if (is_device_request(seen->opcode)) {
            std::deque<Message>& queue = expected_requests_[bank_of(seen->line)];
            if (!queue.empty()) {
                if (!(queue.front() == *seen))
                    report(format("device message %s, model sends %s", seen->text(false).c_str(),
                                  queue.front().text(false).c_str()));
                queue.pop_front();
                matched = true;
            }
        } else {
            report(format("outbound slot %s has no outbound meaning", seen->text(false).c_str()));
            matched = true;
        }
        seen = matched ? seen_messages_.erase(seen) : seen + 1;
    }

    // Data lines by address
    for (auto seen = seen_lines_.begin(); seen != seen_lines_.end();) {
        auto found = std::find_if(expected_lines_.begin(), expected_lines_.end(),
                                  [&](const OutLine& out) { return out.line == seen->line; });
        if (found == expected_lines_.end()) {
            ++seen;
            continue;
        }
        bool forwarded = is_forwarding(found->opcode);
        unsigned version = header_version(seen->data.words[0]);
        if (forwarded && version != found->version)
            report(format("forwarded line 0x%04x carries version %u, the line had version %u at its snoop pass",
                          seen->line, version, found->version));
        else if (found->known && !(found->data == seen->data))
            report(format("outbound line 0x%04x carries header 0x%08x, model has 0x%08x", seen->line,
                          seen->data.words[0], found->data.words[0]));
        expected_lines_.erase(found);
        seen = seen_lines_.erase(seen);
    }
}

void AgentModel::match_log()
{
    while (!seen_log_.empty()) {
        const LogEntry& seen = seen_log_.front();
        std::deque<LogEntry>& queue = expected_log_[source_of(seen)];
        if (queue.empty()) return;
        if (!(queue.front() == seen)) {
            report(format("log entry %s, model logs %s", seen.text().c_str(), queue.front().text().c_str()));
        }
        queue.pop_front();
        if (seen.class_code <= 8) class_count_[seen.class_code]++;
        if (log_kept_.size() < LOG_DEPTH) log_kept_.push_back(seen);
        else log_lost_++;
        seen_log_.pop_front();
    }
}

void AgentModel::match_all()
{
    match_answers();
    match_messages();
    match_log();
}

// End of run
void AgentModel::finish()
{
    event_++;
    if (!generate_) match_all();
    for (auto& seen : seen_answers_) report(format("answer %s that the model never gave", seen.text(false).c_str()));
    for (auto& seen : seen_messages_) report(format("message %s that the model never sent", seen.text(false).c_str()));
    for (auto& seen : seen_lines_) report(format("outbound line 0x%04x that the model never sent", seen.line));
    for (auto& seen : seen_log_) report(format("log entry %s that the model never logged", seen.text().c_str()));
    for (auto& queue : expected_answers_)
        for (auto& expected : queue) report(format("model answer %s never seen", expected.text(false).c_str()));
    for (auto& queue : expected_requests_)
        for (auto& expected : queue) report(format("model message %s never seen", expected.text(false).c_str()));
    for (auto& expected : expected_completions_)
        report(format("model message %s never seen", expected.text(false).c_str()));
    for (auto& expected : expected_lines_) report(format("model outbound line 0x%04x never seen", expected.line));
    for (auto& queue : expected_log_)
        for (auto& expected : queue) report(format("model log entry %s never seen", expected.text().c_str()));
    seen_answers_.clear();
    seen_messages_.clear();
    seen_lines_.clear();
    seen_log_.clear();

    // Work left in the design
    for (auto& [key, inbound] : inbound_)
        if (!inbound.passed)
            report(format("%s of line 0x%04x in flit %u never passed", inbound_name(inbound.message.opcode),
                          inbound.message.line, inbound.index));
    for (auto& [line, keys] : announced_)
        for (Key key : keys)
            if (inbound_.count(key)) report(format("MEM_WR of line 0x%04x never got its data", line));
    for (unsigned b = 0; b < BANKS; b++)
        for (uint16_t line : victims_[b]) report(format("victim pass on line 0x%04x never ran", line));
    for (unsigned t = 0; t < THREADS; t++)
        for (size_t n = 0; n < threads_[t].ops.size(); n++) {
            const ThreadOp& op = threads_[t].ops[n];
            if (op.status == Status::open && op.sent && time_known_ && deadline(time_) >= op.start + TIMEOUT_FLITS + 512)
                report(format("thread %u operation %zu request of start %u never timed out", t, n, op.start));
            if (op.status == Status::waiting)
                report(format("thread %u operation %zu on line 0x%04x never took effect", t, n, op.op.line));
        }
}

// Generate mode
bool AgentModel::threads_idle() const
{
    for (auto& thread : threads_)
        for (auto& op : thread.ops)
            if (op.status == Status::open || op.status == Status::waiting) return false;
    return true;
}

int64_t AgentModel::waiting_operation(unsigned thread, OpKind kind, uint16_t line) const
{
    const ThreadState& state = threads_[thread];
    auto found = state.waiting_by_line.find(line);
    if (found == state.waiting_by_line.end()) return -1;
    for (uint32_t number : found->second)
        if (state.ops[number].op.kind == kind) return number;
    return -1;
}

bool AgentModel::quiet() const
{
    if (!inbound_.empty()) return false;
    for (auto& queue : victims_)
        if (!queue.empty()) return false;
    return threads_idle();
}

bool AgentModel::schedule(unsigned bank, uint32_t accepted, Pass& pass)
{
    pass = Pass();
    pass.bank = bank;
    const auto& queues = queues_[bank];

    // Responses for the oldest snoop, then the snoop
    if (!queues[(int)Channel::snoop].empty()) {
        const Inbound& snoop = inbound_[queues[(int)Channel::snoop].front()];
        for (Key key : queues[(int)Channel::response]) {
            const Inbound& response = inbound_[key];
            if (key > queues[(int)Channel::snoop].front()) break;
            if (response.message.line == snoop.message.line) {
                pass.index = response.index;
                pass.slot = response.slot;
                return true;
            }
        }
        pass.index = snoop.index;
        pass.slot = snoop.slot;
        return true;
    }

    // Responses, host requests
    if (!queues[(int)Channel::response].empty()) {
        const Inbound& response = inbound_[queues[(int)Channel::response].front()];
        pass.index = response.index;
        pass.slot = response.slot;
        return true;
    }
    if (!queues[(int)Channel::request].empty()) {
        const Inbound& request = inbound_[queues[(int)Channel::request].front()];
        if (request.message.opcode != OP_MEM_WR || request.data_ready) {
            pass.index = request.index;
            pass.slot = request.slot;
            return true;
        }
    }

    // Victims, once the miss has left stage M
    if (!victims_[bank].empty() && victim_ready_[bank].front() <= cycle_) {
        pass.kind = PassKind::victim;
        pass.line = victims_[bank].front();
        return true;
    }

    // Due time-outs
    pass.index = std::max(accepted, bank_index_[bank]);
    uint32_t reached = request_times_ ? std::min(pass.index, deadline_time_) : pass.index;
    if (!due_[bank].empty() && due_[bank].begin()->first <= reached) {
        pass.kind = PassKind::timeout;
        pass.thread = due_[bank].begin()->second >> 5;
        pass.slot = due_[bank].begin()->second & 31;
        return true;
    }

    // Thread operations while the victim queue has room for the miss, rotating between threads
    if (victims_[bank].size() >= VICTIM_QUEUE_DEPTH) return false;
    for (unsigned i = 0; i < THREADS; i++) {
        unsigned t = (unsigned)((thread_rotation_[bank] + i) % THREADS);
        int64_t number = thread_offer(t);
        if (number < 0) continue;
        ThreadState& state = threads_[t];
        ThreadOp& op = state.ops[number];
        if (bank_of(op.op.line) != bank) continue;
        if (op.status == Status::unpresented) state.next_issue++;
        state.offer_taken = true;
        pass.kind = PassKind::operation;
        pass.thread = t;
        pass.slot = (unsigned)(number % TRACKER_SLOTS);
        thread_rotation_[bank] = t + 1;
        return true;
    }
    return false;
}

void AgentModel::cycle(uint64_t number) { cycle_ = number; }

// The one operation that a thread offers this cycle: a retry whose wait is over, else its next new operation
int64_t AgentModel::thread_offer(unsigned thread)
{
    ThreadState& state = threads_[thread];
    if (state.scripted) return -1;
    if (state.offer_cycle == cycle_) return state.offer_taken ? -1 : state.offer;
    state.offer_cycle = cycle_;
    state.offer_taken = false;
    state.offer = -1;
    if (!state.retries.empty() && state.retries.begin()->first + RETRY_CYCLES <= cycle_) {
        state.offer = state.retries.begin()->second;
        return state.offer;
    }

    // New operations wait for a free slot and for the thread's earlier operations on their line
    uint32_t number = state.next_issue;
    if (!state.running || number >= thread_limit_) return -1;
    if (number >= TRACKER_SLOTS && op_at(thread, number - TRACKER_SLOTS).status != Status::done) return -1;
    if (state.unfinished_by_line.count(op_at(thread, number).op.line)) return -1;
    state.offer = number;
    return state.offer;
}

}  // namespace mantelet
