// Mantelet bit-exact agent model

#pragma once

#include "../common/mantelet.hpp"

#include <deque>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

namespace mantelet {

enum class PassKind { message, data, operation, timeout, victim };

// Passes that a waiting set turns back: every read and write, or only other lines and held-line
// passes that would send a request, or only other lines (a planted fault)
enum class WaitingRule { every_pass, requests, other_lines };

// Where a current read of DEV I looks: the set's tag (the rule), or two planted faults, the SDRAM
// always, or the set in device bias as if the read were a hit
enum class CurrentSource { tag, memory, device_hit };
const char* pass_name(PassKind kind);

// One bank pass, in the order of the bank's M stage
struct Pass {
    PassKind kind = PassKind::message;
    unsigned bank = 0;
    uint32_t index = 0;   // message, data: the flit's index; operation, timeout: TIME at the pass
    unsigned slot = 0;    // message: slot of the flit; operation, timeout: tracker slot
    unsigned thread = 0;  // operation, timeout
    uint16_t line = 0;    // victim: the victim line; operation of a scripted thread: its line
    OpKind op = OpKind::read;   // operation of a scripted thread
    bool check_operation = false;   // compare op and line with the operation
    std::string text() const;
};

struct Report {
    uint64_t event = 0;
    std::string text;
};

// Line that leaves on the outbound data queue
struct OutLine {
    uint16_t line = 0;
    unsigned opcode = 0;   // MEM_DATA or the forwarding answer
    bool known = false;
    unsigned version = 0;   // VER at the pass
    Line data;
};

// A current read as it takes effect, and where the cache takes the line from
struct CurrentRead {
    unsigned thread = 0;
    uint16_t line = 0;
    bool hit = false;          // DEV S, E or M
    bool from_cache = false;   // else from the SDRAM
    unsigned version = 0;      // VER that the deciding pass saw
};

// Output of one pass, in generate mode
struct PassOutput {
    std::vector<Message> answers;    // answers as message slots (tag and state zero)
    std::vector<Message> messages;   // device requests and completions
    std::vector<OutLine> lines;
    std::vector<LogEntry> log;       // bank entries
    std::vector<LogEntry> checker_log;
    std::vector<LogEntry> decoder_log;
    std::vector<CurrentRead> current_reads;
    unsigned response_credits = 0;
    unsigned request_credits = 0;
};

struct ModelCounters {
    uint64_t passes = 0;
    uint64_t operations = 0;
    uint64_t retries = 0;
    uint64_t requests = 0;
    uint64_t timeouts = 0;
    uint64_t victims = 0;
    uint64_t misses = 0;
    uint64_t snoops = 0;
    uint64_t waiting_turned_back = 0;   // held-line reads and writes turned back by a waiting set
    uint64_t kept_turned_back = 0;      // other-line reads and writes turned back by a kept set
    uint64_t grants = 0;
    uint64_t grant_time_max = 0;        // TIME from a request pass to its GO or GO_FLIP pass
    uint64_t late_responses = 0;        // responses that arrived at or past their deadline
    uint64_t decoder_passes = 0;
    uint64_t log_entries = 0;   // entries kept by their sources' rules
    uint64_t log_dropped = 0;   // entries not kept
    uint64_t current_forwards = 0;      // SNP_CUR answered RSP_CUR_FWD_M
    uint64_t current_reads = 0;         // current reads that took effect
    uint64_t current_from_cache = 0;
    uint64_t current_from_memory = 0;
    uint64_t current_requests = 0;      // RD_CUR sent
    std::array<uint64_t, 9> violations{};
};

class AgentModel {
public:
    AgentModel();

    // Log sources: banks 0 to 7, the pattern checker and the decoder
    static constexpr unsigned CHECKER_SOURCE = BANKS;
    static constexpr unsigned DECODER_SOURCE = BANKS + 1;
    static unsigned source_of(const LogEntry& entry);

    // Configuration
    void card_reset();
    void set_threads(const std::array<ThreadSettings, THREADS>& settings, uint8_t scripted_mask = 0);
    void start_threads();
    void stop_threads();
    void preload_word(uint16_t line, const StateWord& word);
    void preload_line(uint16_t line, const Line& data);
    void engine_sweep();
    void set_snp_cur_enable(bool enable);
    void snoop_current_switch(uint32_t index, bool enable);
    void set_current_source(CurrentSource source) { current_source_ = source; }
    void set_generate(bool generate) { generate_ = generate; }
    void set_report_limit(size_t limit) { report_limit_ = limit; }
    void set_waiting_rule(WaitingRule rule) { waiting_rule_ = rule; }
    void set_victim_keeps_set(bool keep) { victim_keeps_set_ = keep; }

    // With request times on, the count of a device request starts when it leaves with its credit
    // (request_sent), and a response whose flit arrived 4,096 or more after that start is late.
    // Without them, the count starts at the pass and no response is late.
    void set_request_times(bool known) { request_times_ = known; }

    // The deadline time base counts with TIME except from a stop up to its restart, both given as
    // TIME values, and request starts are given in it
    void deadline_stop(uint32_t time);
    void deadline_restart(uint32_t time);
    uint32_t deadline(uint32_t time) const;
    uint32_t arrival_deadline(uint32_t arrival) const;

    // Inputs in time order
    void flit(const RxFlit& flit);
    void inbound_time(uint32_t time);
    void request_sent(unsigned tag, uint32_t time);
    void pass(const Pass& pass);

    // Observations
    void answer(unsigned opcode, uint16_t line);
    void message(const Message& message);
    void chunk(u128 body);
    void log_arrival(const LogEntry& entry);
    void log_pop();
    void log_popped(const LogEntry& entry);
    void log_clear();
    void check_word(uint16_t line, uint32_t word);
    void check_register(unsigned address, uint32_t value);

    // Every entry that the model logs and its source keeps, as it logs it
    std::function<void(const LogEntry&)> on_log;

    // Every entry that its source does not keep
    std::function<void(const LogEntry&)> on_drop;

    // Verdict
    void finish();
    const std::vector<Report>& reports() const { return reports_; }
    size_t report_count() const { return report_total_; }
    bool clean() const { return report_total_ == 0; }

    // Queries
    StateWord word(uint16_t line) const { return words_[line]; }
    uint32_t flits_fed() const { return fed_; }
    const ModelCounters& counters() const { return counters_; }
    size_t log_waiting() const { return log_kept_.size(); }
    uint64_t log_lost() const { return log_lost_; }
    uint64_t events() const { return event_; }

    // Generate mode
    void cycle(uint64_t number);
    bool schedule(unsigned bank, uint32_t accepted, Pass& pass);
    PassOutput take_output();
    void set_thread_limit(uint64_t operations) { thread_limit_ = operations; }
    void set_deadline_time(uint32_t time) { deadline_time_ = time; }
    bool threads_idle() const;
    bool quiet() const;
    int64_t waiting_operation(unsigned thread, OpKind kind, uint16_t line) const;
    const std::deque<uint16_t>& pending_victims(unsigned bank) const { return victims_[bank]; }

private:
    // Inbound message as decoded
    enum class Channel { snoop, response, request };
    struct Inbound {
        Message message;
        Channel channel = Channel::snoop;
        uint32_t index = 0;
        uint32_t time = 0;
        unsigned slot = 0;
        bool passed = false;
        bool data_ready = false;
        bool current_enabled = false;   // CONTROL bit 2 as sampled for the flit
        Line data;
    };
    using Key = uint64_t;
    static Key key_of(uint32_t index, unsigned slot) { return ((Key)index << 1) | (slot & 1); }

    // Thread operation
    enum class Status { unpresented, waiting, open, done };
    struct ThreadOp {
        Operation op;
        Status status = Status::unpresented;
        uint32_t request_index = 0;
        unsigned request_kind = 0;
        bool sent = false;          // the request has left with its credit
        uint32_t start = 0;         // TIME at which its count starts
        bool timed_out = false;
        uint64_t retry_cycle = 0;   // generate mode
    };
    struct ThreadState {
        ThreadSettings settings;
        bool scripted = false;
        bool running = false;
        ThreadGenerator generator;
        std::vector<ThreadOp> ops;
        uint32_t issue_checked = 0;   // ops below this are known issued
        std::array<uint32_t, TRACKER_SLOTS> slot_low{};   // lowest op number in the slot not done
        std::array<int64_t, TRACKER_SLOTS> last_request{};   // op number of the slot's last request
        std::array<int64_t, BANKS> last_first{};
        std::unordered_map<uint16_t, std::set<uint32_t>> waiting_by_line;
        std::unordered_map<uint16_t, unsigned> unfinished_by_line;
        uint32_t next_issue = 0;   // generate mode
        std::set<std::pair<uint64_t, uint32_t>> retries;   // generate mode: RETRY cycle, operation
        uint64_t offer_cycle = ~0ull;   // generate mode: the cycle of the offer below
        int64_t offer = -1;
        bool offer_taken = false;
    };

    struct OpenRequest {
        bool valid = false;
        unsigned kind = 0;
        uint16_t line = 0;
    };

    // Keep rule of a log source: a burst of entries, then one for every `rate` indexes
    struct Allowance {
        unsigned burst = 1, rate = 1;
        uint32_t highest = 0;
        int64_t allowance = 0;
        Allowance() = default;
        Allowance(unsigned burst_, unsigned rate_)
            : burst(burst_), rate(rate_), allowance(int64_t(burst_ - 1) * rate_) {}
        bool keep(uint32_t index);
    };

    struct Tag {
        bool valid = false;
        uint16_t line = 0;
        bool pinned = false;
        bool waiting = false;
        uint16_t waiting_line = 0;
        bool kept = false;
    };

    // The cache's own copy of a set, apart from the bank's tag. After a reset or a sweep it names
    // the line of its set with high bits zero, as the cleared set copy of the card does.
    struct CacheSet {
        bool loaded = false;
        bool dirty = false;
        bool known = false;   // the data is known to the model
        uint16_t line = 0;
        Line data;
    };

    // One copy of a line, as a read takes it
    struct Copy {
        const Line* data = nullptr;
        bool known = false;
    };

    // Pass handlers
    void report(const std::string& text);
    bool check_order(const Pass& pass, Inbound*& inbound);
    void pass_snoop(Inbound& inbound);
    void pass_response(Inbound& inbound);
    void pass_request(Inbound& inbound);
    void pass_operation(const Pass& pass);
    void pass_timeout(const Pass& pass);
    void pass_victim(const Pass& pass);
    ThreadOp& op_at(unsigned thread, uint32_t number);
    void op_effect(unsigned thread, uint32_t number, uint32_t index);
    void finish_read(unsigned thread, uint16_t line, const StateWord& before, uint32_t index, unsigned opcode,
                     const Copy& copy);
    void thread_read(unsigned thread, uint16_t line, const StateWord& before, uint32_t index);
    void current_read(unsigned thread, uint16_t line, const StateWord& before, uint32_t index);
    void write_line(unsigned thread, uint16_t line);

    // Line copies of the cache and the SDRAM
    void clear_sets();
    bool set_holds(uint16_t line) const;
    Copy cache_copy(uint16_t line) const;
    Copy memory_copy(uint16_t line) const;
    Copy fill(uint16_t line);
    Copy owed_read(uint16_t line, bool invalidate);
    void write_back(unsigned set);

    void stall(unsigned thread, uint32_t number);
    bool tag_allows(uint16_t line, bool sends_request);
    void unpin(uint16_t line, const char* pass_kind);
    int64_t thread_offer(unsigned thread);
    void complete_op(unsigned thread, uint32_t number);
    void send_request(unsigned thread, uint32_t number, unsigned kind, uint32_t index);
    void log(unsigned source, unsigned class_code, unsigned thread, unsigned opcode, const StateWord& before,
             uint16_t line, uint16_t detail, uint32_t index);
    void predict_answer(uint16_t line, unsigned opcode);
    void predict_message(unsigned bank, const Message& message);
    void predict_line(uint16_t line, unsigned opcode, const Copy& copy);
    void decode_chunk(const RxFlit& flit);
    void decoder_log(unsigned opcode, uint16_t line, uint32_t index);
    void decoder_pass(const Pass& pass);

    // Matching of observations
    void match_answers();
    void match_messages();
    void match_log();
    void match_all();

    // State
    std::vector<StateWord> words_;
    std::vector<Line> memory_;
    std::vector<uint8_t> memory_known_;
    std::vector<Tag> tags_;
    std::vector<CacheSet> sets_;
    std::array<std::deque<uint16_t>, BANKS> victims_;
    std::array<std::deque<uint64_t>, BANKS> victim_ready_;   // generate mode
    std::array<std::array<OpenRequest, 256>, BANKS> open_;
    std::array<ThreadState, THREADS> threads_;
    std::array<uint32_t, BANKS> bank_index_{};
    std::array<std::set<std::pair<uint32_t, unsigned>>, BANKS> due_;

    // Start of each tag's latest request to leave, and the last request of each tag that timed out
    struct Abandoned {
        bool valid = false;
        uint32_t start = 0;
        uint16_t line = 0;
    };
    std::array<uint32_t, 256> start_{};
    std::array<Abandoned, 256> abandoned_{};
    bool request_times_ = false;
    uint32_t deadline_time_ = 0;

    // Stops of the deadline time base as TIME ranges, the last one open while it lasts
    struct DeadlineStop {
        uint32_t start = 0;
        uint32_t finish = 0;
        bool open = true;
    };
    std::vector<DeadlineStop> deadline_stops_;

    std::map<Key, Inbound> inbound_;
    std::array<std::array<std::deque<Key>, 3>, BANKS> queues_;
    std::set<Key> reserved_;
    std::unordered_map<uint16_t, std::deque<Key>> announced_;
    bool chunk_active_ = false;
    uint16_t chunk_line_ = 0;
    unsigned chunk_next_ = 0;
    int64_t chunk_target_ = -1;
    Line chunk_data_;
    bool first_flit_ = true;
    uint32_t fed_ = 0;
    uint32_t time_ = 0;
    bool time_known_ = false;

    // Predictions and observations
    std::array<std::deque<Message>, BANKS> expected_answers_;
    std::array<std::deque<Message>, BANKS> expected_requests_;
    std::deque<Message> expected_completions_;
    std::deque<OutLine> expected_lines_;
    std::array<std::deque<LogEntry>, BANKS + 2> expected_log_;
    std::deque<Message> seen_answers_;
    std::deque<Message> seen_messages_;
    std::deque<OutLine> seen_lines_;
    std::deque<LogEntry> seen_log_;
    Line outbound_data_;
    unsigned outbound_next_ = 0;
    uint16_t outbound_line_ = 0;

    // Log
    bool keep_entry(unsigned source, const LogEntry& entry);
    std::array<Allowance, BANKS> message_allowance_;
    std::array<Allowance, BANKS> timeout_allowance_;
    Allowance checker_allowance_;
    bool decoder_flit_seen_ = false;
    uint32_t decoder_flit_ = 0;
    std::deque<LogEntry> log_kept_;
    uint64_t log_lost_ = 0;
    std::array<uint64_t, 9> class_count_{};

    PassOutput output_;
    ModelCounters counters_;
    std::vector<Report> reports_;
    size_t report_total_ = 0;
    size_t report_limit_ = 200;
    uint64_t event_ = 0;
    bool generate_ = false;
    bool snp_cur_enable_ = false;
    bool snp_cur_sampled_ = false;
    std::map<uint32_t, bool> snp_cur_switches_;
    uint32_t snp_cur_register_ = 0;   // SNOOP_CURRENT_SWITCH
    uint64_t current_forward_count_ = 0;   // CURRENT_FORWARDS
    uint64_t current_read_count_ = 0;      // CURRENT_READS
    CurrentSource current_source_ = CurrentSource::tag;
    uint64_t thread_limit_ = ~0ull;
    std::array<uint64_t, BANKS> thread_rotation_{};
    uint64_t cycle_ = 0;
    WaitingRule waiting_rule_ = WaitingRule::every_pass;
    bool victim_keeps_set_ = true;
};

}  // namespace mantelet
