// Mantelet shared formats

#pragma once

#include <array>
#include <cstdint>
#include <string>

namespace mantelet {

using u128 = unsigned __int128;

// flit types
constexpr unsigned FLIT_IDLE = 0;
constexpr unsigned FLIT_MSG = 1;
constexpr unsigned FLIT_DATA = 2;
constexpr unsigned FLIT_CTRL = 3;

// control codes
constexpr unsigned CTRL_REPLAY = 1;
constexpr unsigned CTRL_RESUME = 2;

// inbound opcodes
constexpr unsigned OP_SNP_DATA = 1;
constexpr unsigned OP_SNP_INV = 2;
constexpr unsigned OP_SNP_CUR = 3;
constexpr unsigned OP_GO = 4;
constexpr unsigned OP_GO_FLIP = 5;
constexpr unsigned OP_MEM_RD = 6;
constexpr unsigned OP_MEM_WR = 7;

// outbound opcodes
constexpr unsigned OP_RSP_I = 1;
constexpr unsigned OP_RSP_S = 2;
constexpr unsigned OP_RSP_I_FWD_M = 3;
constexpr unsigned OP_RSP_S_FWD_M = 4;
constexpr unsigned OP_RSP_CUR = 5;
constexpr unsigned OP_RD_SHARED = 6;
constexpr unsigned OP_RD_OWN = 7;
constexpr unsigned OP_FLIP_REQ = 8;
constexpr unsigned OP_BIAS_HOST = 9;
constexpr unsigned OP_MEM_DATA = 10;
constexpr unsigned OP_CMP = 11;
constexpr unsigned OP_RSP_CUR_FWD_M = 12;
constexpr unsigned OP_RD_CUR = 13;

// state codes of message bits 19:18
constexpr unsigned ST_I = 0;
constexpr unsigned ST_S = 1;
constexpr unsigned ST_E = 2;
constexpr unsigned ST_A = 2;

// state word fields
constexpr unsigned DEV_I = 0, DEV_S = 1, DEV_E = 2, DEV_M = 3;
constexpr unsigned HOST_I = 0, HOST_S = 1, HOST_A = 2, HOST_U = 3;

// violation classes
constexpr unsigned V_SNOOP_STATE = 1;
constexpr unsigned V_BOTH_MODIFIED = 2;
constexpr unsigned V_BIAS_CACHED = 3;
constexpr unsigned V_STALE_DATA = 4;
constexpr unsigned V_CORRUPT_DATA = 5;
constexpr unsigned V_STRAY_RESPONSE = 6;
constexpr unsigned V_TIMEOUT = 7;
constexpr unsigned V_HOST_PROTOCOL = 8;

// link and engine parameters
constexpr unsigned SEQ_BITS = 6;
constexpr unsigned SEQ_MODULO = 1u << SEQ_BITS;
constexpr unsigned REPLAY_WINDOW = 63;
constexpr unsigned REPLAY_RESEND = 128;
constexpr unsigned SNOOP_BUDGET = 56;
constexpr unsigned ANSWER_DEPTH = 64;
constexpr unsigned RSP_CREDITS = 16;
constexpr unsigned REQ_CREDITS = 8;
constexpr unsigned DEV_REQ_CREDITS = 16;
constexpr unsigned TIMEOUT_FLITS = 4096;
constexpr unsigned LOG_DEPTH = 256;
// Log allowances: entries that a source can keep in a row, and the indexes that give back one
constexpr unsigned MESSAGE_BURST = 8, MESSAGE_RATE = 128;
constexpr unsigned TIMEOUT_BURST = 2, TIMEOUT_RATE = 512;
constexpr unsigned CHECKER_BURST = 4, CHECKER_RATE = 256;
constexpr unsigned TRACKER_SLOTS = 32;
constexpr unsigned THREADS = 8;
constexpr unsigned BANKS = 8;
constexpr unsigned CACHE_SETS = 1024;
constexpr unsigned WRITER_HOST = 8;
constexpr unsigned RX_FIFO_DEPTH = 32;
constexpr unsigned RX_FIFO_MARGIN = 8;

constexpr uint8_t TRAIN_MARKER = 0x1E;
constexpr uint8_t TRAIN_FILL_UNTRAINED = 0x5A;
constexpr uint8_t TRAIN_FILL_TRAINED = 0x66;

constexpr uint32_t PATTERN_SALT = 0x9E3779B9u;
constexpr uint32_t SEED_ZERO = 0x2545F491u;

const char* inbound_name(unsigned opcode);
const char* outbound_name(unsigned opcode);
const char* class_name(unsigned class_code);
int inbound_opcode(const std::string& name);
int outbound_opcode(const std::string& name);

inline unsigned bank_of(uint16_t line) { return line & 7u; }
inline unsigned set_of(uint16_t line) { return line & (CACHE_SETS - 1); }
inline bool is_answer(unsigned opcode) { return (opcode >= 1 && opcode <= 5) || opcode == 12; }
inline bool is_device_request(unsigned opcode) { return (opcode >= 6 && opcode <= 9) || opcode == 13; }
inline bool is_forwarding(unsigned opcode) { return opcode == 3 || opcode == 4 || opcode == 12; }

// CRC-16/CCITT over flit bits 127:16
uint16_t crc16(const uint8_t* bytes, size_t count);
uint16_t flit_crc(u128 flit);

// xorshift step shared by pattern and threads
inline uint32_t xorshift32(uint32_t s)
{
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    return s;
}

// 128-bit helpers
inline uint64_t bits(u128 value, unsigned high, unsigned low)
{
    unsigned width = high - low + 1;
    u128 mask = width >= 128 ? ~(u128)0 : (((u128)1 << width) - 1);
    return (uint64_t)((value >> low) & mask);
}
std::string hex128(u128 value, unsigned digits = 32);
bool parse_hex128(const std::string& text, u128& value);

// Message slot
struct Message {
    unsigned opcode = 0;
    unsigned tag = 0;
    uint16_t line = 0;
    unsigned state = 0;

    uint64_t pack() const;
    static Message unpack(uint64_t slot);
    bool operator==(const Message& other) const
    {
        return opcode == other.opcode && tag == other.tag && line == other.line && state == other.state;
    }
    std::string text(bool inbound) const;
};

// Flit header and body
struct Flit {
    unsigned type = FLIT_IDLE;
    unsigned seq = 0;
    unsigned ack = 0;
    bool cr_rsp = false;
    bool cr_req = false;
    u128 body = 0;   // flit bits 111:16

    u128 pack() const;   // CRC filled in
    static Flit unpack(u128 bits);
    static bool crc_good(u128 bits);

    Message slot(unsigned index) const;
    void set_slot(unsigned index, const Message& message);
    unsigned control_code() const { return (unsigned)bits(body, 95, 92); }
    static Flit control(unsigned code, unsigned seq, unsigned ack);
};

// Training flits carry one byte on every lane
u128 training_flit(uint8_t byte);
int training_byte(u128 bits);   // -1 unless every lane carries one training byte

// Line data and chunks
struct Line {
    std::array<uint32_t, 16> words{};
    bool operator==(const Line& other) const { return words == other.words; }
};

uint32_t pattern_header(unsigned version, unsigned writer, uint16_t line);
Line pattern_line(unsigned version, unsigned writer, uint16_t line);
inline unsigned header_version(uint32_t header) { return header >> 20; }
inline unsigned header_writer(uint32_t header) { return (header >> 16) & 0xF; }
inline uint16_t header_line(uint32_t header) { return header & 0xFFFF; }

// Pattern check of a returned line
struct LineCheck {
    bool corrupt = false;
    bool stale = false;
};
LineCheck check_line(const Line& data, uint16_t line, unsigned expected_version);

u128 chunk_body(const Line& data, uint16_t line, unsigned chunk);
unsigned chunk_index(u128 body);
uint16_t chunk_address(u128 body);
void chunk_store(Line& data, u128 body);   // place one chunk's bits in the line

// Thread generator
struct ThreadSettings {
    uint32_t seed = 0;
    unsigned read_limit = 0;
    unsigned write_limit = 0;
    uint16_t line_base = 0;
    uint16_t line_mask = 0;
    unsigned current_limit = 0;   // MIX bits 23:16, current reads from WRITE_LIMIT up to it
};

enum class OpKind { read, write, flip, current };
const char* op_name(OpKind kind);

struct Operation {
    OpKind kind = OpKind::read;
    uint16_t line = 0;
};

class ThreadGenerator {
public:
    void load(const ThreadSettings& settings);
    Operation next();

private:
    ThreadSettings settings_;
    uint32_t state_ = SEED_ZERO;
};

// State word
struct StateWord {
    unsigned dev = DEV_I;
    unsigned host = HOST_U;
    bool bias = false;   // device bias
    bool busy = false;
    unsigned ver = 0;

    uint32_t encode() const;
    static StateWord decode(uint32_t word);
    bool operator==(const StateWord& other) const { return encode() == other.encode(); }
    std::string text() const;
};

// Log entry
struct LogEntry {
    unsigned class_code = 0;
    unsigned thread = 0;
    unsigned opcode = 0;
    uint32_t state_before = 0;
    uint16_t line = 0;
    uint16_t detail = 0;
    uint32_t index = 0;

    std::array<uint32_t, 3> words() const;
    static LogEntry from_words(const std::array<uint32_t, 3>& words);
    bool operator==(const LogEntry& other) const { return words() == other.words(); }
    std::string text() const;
};

// Accepted flit stream word
struct RxFlit {
    unsigned type = FLIT_MSG;
    u128 body = 0;
    uint32_t index = 0;
    uint32_t time = 0;   // TIME when the flit arrived: the good flits received before it
};

}  // namespace mantelet
