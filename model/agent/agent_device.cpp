// Mantelet self-scheduling agent device

#include "agent_device.hpp"

#include <algorithm>
#include <stdexcept>

namespace mantelet {

// Pipeline latencies in engine cycles
constexpr uint64_t DECODE_CYCLES = 3;
constexpr uint64_t ANSWER_CYCLES = 6;
constexpr uint64_t MESSAGE_CYCLES = 6;
constexpr uint64_t LINE_CYCLES = 12;
constexpr uint64_t CREDIT_CYCLES = 4;

AgentDevice::AgentDevice() : link_(true)
{
    model_.set_generate(true);
    model_.set_request_times(true);
    link_.set_credits(DEV_REQ_CREDITS, 0);
    link_.refuse = [this] {
        return snoops_accepted_ - answers_sent_ >= SNOOP_BUDGET || RX_FIFO_DEPTH - fifo_.size() < RX_FIFO_MARGIN;
    };
    link_.deliver = [this](const Flit& flit, uint32_t index) {
        RxFlit rx;
        rx.type = flit.type;
        rx.body = flit.body;
        rx.index = index;
        rx.time = (uint32_t)link_.stats().good - 1;
        fifo_.push_back(rx);
        if (flit.type == FLIT_MSG)
            for (unsigned slot = 0; slot < 2; slot++) {
                unsigned opcode = flit.slot(slot).opcode;
                if (opcode >= OP_SNP_DATA && opcode <= OP_SNP_CUR) {
                    snoops_accepted_++;
                    snoop_times_.push_back({index * 2ull + slot, flit_time_});
                }
            }
    };
    link_.compose = [this](Flit& flit) { return compose(flit); };
}

void AgentDevice::start(const std::array<ThreadSettings, THREADS>& settings, uint64_t operations_per_thread)
{
    model_.set_threads(settings);
    model_.set_thread_limit(operations_per_thread);
    model_.start_threads();
}

bool AgentDevice::quiet() const
{
    return fifo_.empty() && decode_.empty() && answer_wait_.empty() && message_wait_.empty() && line_wait_.empty() &&
           answers_.empty() && completions_.empty() && requests_.empty() && chunks_.empty() && credit_wait_.empty() && model_.quiet();
}

void AgentDevice::receive(const WireFlit& wire) { link_.receive(wire); }

u128 AgentDevice::transmit()
{
    // Run six engine cycles every five flit times
    uint64_t cycles = (flit_time_ + 1) * 6 / 5 - flit_time_ * 6 / 5;
    for (uint64_t i = 0; i < cycles; i++) engine_cycle();
    flit_time_++;
    return link_.transmit();
}

void AgentDevice::engine_cycle()
{
    cycle_++;

    // Decode one flit a cycle
    if (!fifo_.empty()) {
        decode_.push_back({cycle_ + DECODE_CYCLES, fifo_.front()});
        fifo_.pop_front();
    }
    if (!decode_.empty() && decode_.front().first <= cycle_) {
        model_.flit(decode_.front().second);
        if (taps.flit) taps.flit(decode_.front().second);
        decode_.pop_front();

        // Forward the decoder's own entries
        for (const LogEntry& entry : model_.take_output().decoder_log) {
            log_.push_back(entry);
            if (taps.log) taps.log(entry);
            model_.log_pop();
        }
    }

    // One pass per bank. A time-out waits until every flit that arrived before its deadline has
    // left the decoder.
    uint32_t time = (uint32_t)link_.stats().good;
    uint32_t handed = time < 4 ? 0 : time - 4;
    if (!decode_.empty()) handed = std::min(handed, decode_.front().second.time);
    else if (!fifo_.empty()) handed = std::min(handed, fifo_.front().time);
    model_.cycle(cycle_);
    model_.inbound_time(time);
    model_.set_deadline_time(handed);
    if (taps.time) taps.time(time);
    for (unsigned bank = 0; bank < BANKS; bank++) {
        Pass pass;
        if (!model_.schedule(bank, time, pass)) continue;
        model_.pass(pass);
        if (taps.pass) taps.pass(pass);
        PassOutput out = model_.take_output();

        uint64_t stamp = flit_time_;
        if (!out.answers.empty()) {
            uint64_t key = pass.index * 2ull + pass.slot;
            while (!snoop_times_.empty() && snoop_times_.front().first < key) snoop_times_.pop_front();
            if (!snoop_times_.empty() && snoop_times_.front().first == key) stamp = snoop_times_.front().second;
        }
        for (const Message& answer : out.answers) {
            Message stamped = answer;
            answer_wait_.push_back({cycle_ + ANSWER_CYCLES, stamped});
            answer_wait_.back().message.tag = 0;
            snoop_latency_stamp_.push_back(stamp);
        }
        for (const Message& message : out.messages) message_wait_.push_back({cycle_ + MESSAGE_CYCLES, message});
        for (const OutLine& line : out.lines) line_wait_.push_back({cycle_ + LINE_CYCLES, line});
        for (const LogEntry& entry : out.log) log_.push_back(entry);
        for (const LogEntry& entry : out.checker_log) log_.push_back(entry);
        for (size_t i = log_.size() - out.log.size() - out.checker_log.size(); i < log_.size(); i++) {
            if (taps.log) taps.log(log_[i]);
            model_.log_pop();
        }
        for (unsigned i = 0; i < out.response_credits; i++)
            credit_wait_.push_back({cycle_ + CREDIT_CYCLES, LinkEndpoint::credit_rsp});
        for (unsigned i = 0; i < out.request_credits; i++)
            credit_wait_.push_back({cycle_ + CREDIT_CYCLES, LinkEndpoint::credit_req});
    }

    // Move finished work to the composer queues
    while (!answer_wait_.empty() && answer_wait_.front().ready <= cycle_) {
        answers_.push_back({answer_wait_.front().message, snoop_latency_stamp_.front()});
        snoop_latency_stamp_.pop_front();
        answer_wait_.pop_front();
        if (answers_.size() > ANSWER_DEPTH) throw std::runtime_error("answer queue overflow");
    }
    while (!message_wait_.empty() && message_wait_.front().ready <= cycle_) {
        const Message& message = message_wait_.front().message;
        (message.opcode == OP_MEM_DATA || message.opcode == OP_CMP ? completions_ : requests_).push_back(message);
        message_wait_.pop_front();
    }
    while (!line_wait_.empty() && line_wait_.front().ready <= cycle_) {
        const OutLine& out = line_wait_.front().line;
        for (unsigned chunk = 0; chunk < 6; chunk++) chunks_.push_back(chunk_body(out.data, out.line, chunk));
        line_wait_.pop_front();
    }
    while (!credit_wait_.empty() && credit_wait_.front().first <= cycle_) {
        link_.owe((LinkEndpoint::Credit)credit_wait_.front().second);
        credit_wait_.pop_front();
    }
}

// Outbound composer
bool AgentDevice::compose(Flit& flit)
{
    bool credit = link_.credits(LinkEndpoint::credit_rsp) > 0;
    auto ready = [&]() { return !completions_.empty() || (!requests_.empty() && credit); };
    auto take_message = [&]() {
        Message message;
        if (!completions_.empty()) {
            message = completions_.front();
            completions_.pop_front();
        } else {
            message = requests_.front();
            requests_.pop_front();
            link_.take_credit(LinkEndpoint::credit_rsp);
            if (message.opcode != OP_BIAS_HOST) {
                model_.request_sent(message.tag, (uint32_t)link_.stats().good);
                if (taps.request_sent) taps.request_sent(message.tag, (uint32_t)link_.stats().good);
            }
            credit = link_.credits(LinkEndpoint::credit_rsp) > 0;
        }
        return message;
    };
    auto take_answer = [&]() {
        auto [answer, stamp] = answers_.front();
        answers_.pop_front();
        answers_sent_++;
        latency_max_ = std::max(latency_max_, flit_time_ - stamp);
        return answer;
    };

    flit = Flit();
    bool turn = previous_answer_ && (!chunks_.empty() || ready());
    if (turn) {
        bool data = !chunks_.empty() && (!ready() || !data_turn_);
        data_turn_ = data;
        if (data) {
            flit.type = FLIT_DATA;
            flit.body = chunks_.front();
            chunks_.pop_front();
        } else {
            flit.type = FLIT_MSG;
            unsigned slot = 0;
            if (!answers_.empty()) flit.set_slot(slot++, take_answer());
            for (; slot < 2 && ready(); slot++) flit.set_slot(slot, take_message());
        }
    } else if (!answers_.empty()) {
        flit.type = FLIT_MSG;
        flit.set_slot(0, take_answer());
        if (!answers_.empty()) flit.set_slot(1, take_answer());
        else if (ready()) flit.set_slot(1, take_message());
    } else if (ready() && (chunks_.empty() || !previous_message_)) {
        // Alternate with waiting data, which rule 3 alone would starve under a
        // steady stream of device requests.
        flit.type = FLIT_MSG;
        flit.set_slot(0, take_message());
        if (ready()) flit.set_slot(1, take_message());
    } else if (!chunks_.empty()) {
        flit.type = FLIT_DATA;
        flit.body = chunks_.front();
        chunks_.pop_front();
    } else {
        previous_answer_ = false;
        return false;
    }
    previous_answer_ = false;
    previous_message_ = flit.type == FLIT_MSG;
    if (flit.type == FLIT_MSG)
        for (unsigned slot = 0; slot < 2; slot++) {
            unsigned opcode = flit.slot(slot).opcode;
            if (is_answer(opcode)) previous_answer_ = true;
        }
    return true;
}

}  // namespace mantelet
