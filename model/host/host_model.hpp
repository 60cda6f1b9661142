// Mantelet host and bridge model

#pragma once

#include "link.hpp"

#include <array>
#include <deque>
#include <functional>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace mantelet {

enum class LinkFault { crc_inbound, crc_outbound, lost_lane, lost_clock };

// Violations of the snoop-current request, each with the class that the agent must log
enum class CurrentMethod {
    wrong_grant,          // class 6: GO S or E to an RD_CUR
    go_i_other,           // class 6: GO I to an RD_SHARED or RD_OWN
    go_i_held,            // class 8: GO I to an RD_CUR on a line held in A, without the write-back
    device_bias_snoop,    // class 3: SNP_CUR of a device-bias line
    disabled_snoop,       // class 8: SNP_CUR in a flit that carries CONTROL bit 2 clear
    stale_write_back,     // class 4: the write-back ahead of GO I two versions ahead
    corrupt_write_back,   // class 5: the write-back ahead of GO I with a flipped payload bit
};
constexpr unsigned CURRENT_METHODS = 7;
const char* current_method_name(CurrentMethod method);
unsigned current_method_class(CurrentMethod method);
const char* fault_name(LinkFault fault);

struct Injection {
    unsigned class_code = 0;
    std::string method;
    uint16_t line = 0;
    uint32_t index = 0;     // index of the flit that carried it, unused for class 7
    unsigned tag = 0;
    unsigned thread = 0;    // class 7
    uint64_t flit_time = 0;
    bool voided = false;    // not definite after all: scored like a consequence
};

struct LinkFaultRecord {
    LinkFault fault;
    uint64_t flit_time;
    unsigned flits;
    unsigned lane;
};

struct HostSettings {
    uint64_t seed = 1;
    uint16_t line_base = 0;
    unsigned line_count = 1024;
    unsigned start_percent = 40;   // chance per flit time of starting a host transaction
    unsigned hold_flits = 600;     // longest time a line stays in S or A
    unsigned snoop_percent = 0;    // chance per flit time of an extra SNP_DATA that reads nothing
    bool snoop_every_flit = false; // search the window for that SNP_DATA until one waits for each message flit
    bool writes = true;            // MEM_WR and lines taken in A, whose chunks leave flits without a snoop
    unsigned forward_limit = 0;    // most snoops open on lines that the device may hold modified, 0 for any
    unsigned current_percent = 0;  // chance per flit time of a SNP_CUR, with CONTROL bit 2 set from the start
};

struct HostStats {
    uint64_t snoops = 0;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t grants = 0;
    uint64_t flips = 0;
    uint64_t device_requests = 0;
    uint64_t lines_received = 0;
    uint64_t established = 0;
    uint64_t message_flits = 0;
    uint64_t data_flits = 0;
    uint64_t snoop_flits = 0;
    uint64_t current_snoops = 0;
    uint64_t current_forwards = 0;    // RSP_CUR_FWD_M answers received
    uint64_t current_requests = 0;    // RD_CUR received
    uint64_t forward_wait_max = 0;    // flit times from a forwarding answer to the last chunk of its line
};

// Score of injections against a log
struct ClassScore {
    unsigned injected = 0;
    unsigned flagged = 0;
    std::vector<Injection> missed;
};
struct Score {
    std::array<ClassScore, 9> classes;
    std::vector<LogEntry> false_reports;
};
Score score(const std::vector<Injection>& injections, const std::vector<LogEntry>& log,
            const std::vector<Injection>& consequences = {});

class HostModel {
public:
    explicit HostModel(const HostSettings& settings);

    WireFlit transmit();
    void receive(const WireFlit& wire);

    void inject(unsigned class_code, unsigned count = 1);
    unsigned armed(unsigned class_code) const;
    void inject_current(CurrentMethod method, unsigned count = 1);
    unsigned armed_current(CurrentMethod method) const { return armed_current_[(unsigned)method]; }
    bool current_enabled() const { return settings_.current_percent > 0; }
    void inject_link(LinkFault fault, unsigned flits = 1, unsigned lane = 0);
    void set_traffic(bool on) { traffic_ = on; }
    void set_writes(bool on);
    bool writing() const;
    bool idle() const;

    const std::vector<Injection>& injections() const { return injections_; }
    const std::vector<Injection>& consequences() const { return consequences_; }
    const std::vector<LinkFaultRecord>& link_faults() const { return link_faults_; }
    const std::vector<std::string>& errors() const { return errors_; }
    const HostStats& stats() const { return stats_; }
    LinkEndpoint& link() { return link_; }
    uint64_t flit_time() const { return flit_time_; }

    std::function<void(const Message&)> on_message;
    std::function<void(u128)> on_chunk;

    // CONTROL bit 2 takes this value from the accepted flit index given, as SNOOP_CURRENT_SWITCH shows
    std::function<void(uint32_t, bool)> on_switch;

private:
    enum class Step { idle, snoop, forward, read, write, stray };
    enum class Goal { none, establish, share, own, uncached, writeback, serve, probe, peek, current };

    struct HostLine {
        unsigned state = HOST_I;
        bool device_bias = false;
        bool tracked = false;
        unsigned version = 0;
        Step step = Step::idle;
        Goal goal = Goal::none;
        bool got_message = false;
        bool got_data = false;
        bool early_data = false;
        Line data;
        uint64_t hold_until = 0;
        bool holding = false;
        bool only_copy = false;   // held in A with data forwarded by the device, which kept none
        bool device_may_own = false;   // granted E or returned from device bias, and not snooped since
        bool forward_counted = false;  // its open snoop counts against the forward limit
        unsigned responses_queued = 0;
        uint64_t forward_answer = 0;      // flit time of the forwarding answer
        bool current_counted = false;     // a SNP_CUR of the traffic is open and holds its allowance
        int64_t bias_snoop = -1;          // injection of a SNP_CUR of a device-bias line, still in doubt
        uint64_t bias_snoop_until = 0;
        std::deque<Message> requests;
        Message serving;
    };

    struct Outgoing {
        Message message;
        Line data;
        unsigned inject_class = 0;
        std::string method;
        bool disabled = false;   // send with CONTROL bit 2 clear for this flit
        int current_method = -1;
    };

    struct ChunkOut {
        u128 body;
        unsigned inject_class = 0;
        uint16_t line = 0;
        bool last = false;
        bool stray = false;
    };

    bool compose(Flit& flit);
    void deliver(const Flit& flit);
    void outbound_message(const Message& message);
    void outbound_line(uint16_t line, const Line& data);
    void tick();
    void start_transaction();
    void serve(uint16_t line);
    void withdraw(uint16_t line);
    void release(uint16_t line);
    void snoop(uint16_t line, unsigned opcode, Goal goal, unsigned inject_class = 0, const std::string& method = "");
    void read(uint16_t line, unsigned intent, Goal goal);
    void write(uint16_t line, Goal goal, unsigned inject_class = 0, const std::string& method = "");
    bool take_current(CurrentMethod method);
    void current_snoop();
    void respond(uint16_t line, unsigned opcode, unsigned state, unsigned inject_class = 0,
                 const std::string& method = "");
    void data_arrived(uint16_t line);
    void after_data(uint16_t line);
    void finish_serve(uint16_t line);
    void hold(uint16_t line);
    bool snoopable(uint16_t line) const;
    bool forward_room(uint16_t line) const;
    void forward_done(uint16_t line);
    unsigned next_tag(uint16_t line);
    unsigned random(unsigned range) { return (unsigned)(random_() % range); }
    void error(const std::string& text);

    HostSettings settings_;
    LinkEndpoint link_;
    std::mt19937_64 random_;
    std::vector<HostLine> lines_;
    std::array<int32_t, 256> tag_line_;
    unsigned tag_next_ = 0;
    std::set<uint16_t> request_lines_;
    std::set<std::pair<uint64_t, uint16_t>> holds_;

    std::deque<Outgoing> snoops_, responses_, requests_, errors_queue_;
    std::deque<ChunkOut> chunks_;
    bool previous_msg_ = false;

    Line inbound_line_;
    unsigned inbound_next_ = 0;
    uint16_t inbound_address_ = 0;

    std::array<unsigned, 9> armed_{};
    std::array<unsigned, 3> armed8_{};   // reserved opcode, stray data, GO S on a held line
    unsigned method8_ = 0;
    std::array<unsigned, CURRENT_METHODS> armed_current_{};
    unsigned current_tokens_ = 0;   // forwarded-line allowance, 12 a line, one a flit time
    unsigned current_open_ = 0;     // SNP_CURs of the traffic that may still forward, 12 reserved each
    unsigned wrong_grant_state_ = ST_S;
    unsigned held_rotation_ = 0;
    std::vector<Injection> injections_;
    std::vector<Injection> consequences_;
    std::vector<LinkFaultRecord> link_faults_;
    std::vector<std::string> errors_;
    HostStats stats_;
    bool traffic_ = true;
    bool writes_ = true;
    unsigned reads_open_ = 0;
    unsigned forwards_open_ = 0;
    uint64_t flit_time_ = 0;

    // Link faults in progress
    unsigned lane_loss_ = 0;
    unsigned lost_lane_ = 0;
    unsigned clock_loss_ = 0;
    bool corrupt_receive_ = false;
};

}  // namespace mantelet
