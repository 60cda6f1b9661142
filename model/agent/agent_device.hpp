// Mantelet self-scheduling agent device

#pragma once

#include "../host/link.hpp"
#include "agent_model.hpp"

#include <functional>

namespace mantelet {

// Taps for a second model that checks this one through the testbench calls
struct DeviceTaps {
    std::function<void(uint32_t)> time;
    std::function<void(const RxFlit&)> flit;
    std::function<void(const Pass&)> pass;
    std::function<void(const LogEntry&)> log;
    std::function<void(unsigned, uint32_t)> request_sent;
};

class AgentDevice {
public:
    AgentDevice();

    void start(const std::array<ThreadSettings, THREADS>& settings, uint64_t operations_per_thread);
    u128 transmit();
    void receive(const WireFlit& wire);

    AgentModel& model() { return model_; }
    LinkEndpoint& link() { return link_; }
    DeviceTaps taps;
    const std::vector<LogEntry>& log() const { return log_; }
    bool quiet() const;
    uint64_t snoop_latency_max() const { return latency_max_; }

private:
    struct Timed {
        uint64_t ready;
        Message message;
    };
    struct TimedLine {
        uint64_t ready;
        OutLine line;
    };

    void engine_cycle();
    bool compose(Flit& flit);

    AgentModel model_;
    LinkEndpoint link_;
    std::deque<RxFlit> fifo_;
    std::deque<std::pair<uint64_t, RxFlit>> decode_;
    std::deque<std::pair<uint64_t, uint64_t>> snoop_times_;   // accepted flit time of each snoop
    std::deque<Timed> answer_wait_, message_wait_;
    std::deque<TimedLine> line_wait_;
    std::deque<uint64_t> snoop_latency_stamp_;
    std::deque<std::pair<Message, uint64_t>> answers_;
    std::deque<Message> completions_, requests_;
    std::deque<u128> chunks_;
    std::deque<std::pair<uint64_t, unsigned>> credit_wait_;
    std::vector<LogEntry> log_;
    uint64_t cycle_ = 0;
    uint64_t flit_time_ = 0;
    uint64_t snoops_accepted_ = 0;
    uint64_t answers_sent_ = 0;
    uint64_t latency_max_ = 0;
    bool previous_answer_ = false;
    bool previous_message_ = false;
    bool data_turn_ = false;
};

}  // namespace mantelet
