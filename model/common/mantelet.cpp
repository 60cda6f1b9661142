// Mantelet shared formats

#include "mantelet.hpp"

#include <cstdio>

namespace mantelet {

// Names
static const char* const inbound_names[16] = {
    "EMPTY", "SNP_DATA", "SNP_INV", "SNP_CUR", "GO", "GO_FLIP", "MEM_RD", "MEM_WR",
    "IN_8", "IN_9", "IN_10", "IN_11", "IN_12", "IN_13", "IN_14", "IN_15"};
static const char* const outbound_names[16] = {
    "EMPTY", "RSP_I", "RSP_S", "RSP_I_FWD_M", "RSP_S_FWD_M", "RSP_CUR", "RD_SHARED", "RD_OWN",
    "FLIP_REQ", "BIAS_HOST", "MEM_DATA", "CMP", "RSP_CUR_FWD_M", "RD_CUR", "OUT_14", "OUT_15"};
static const char* const class_names[9] = {
    "NONE", "SNOOP_STATE", "BOTH_MODIFIED", "BIAS_CACHED", "STALE_DATA",
    "CORRUPT_DATA", "STRAY_RESPONSE", "TIMEOUT", "HOST_PROTOCOL"};

const char* inbound_name(unsigned opcode) { return inbound_names[opcode & 15]; }
const char* outbound_name(unsigned opcode) { return outbound_names[opcode & 15]; }
const char* class_name(unsigned class_code) { return class_code <= 8 ? class_names[class_code] : "CLASS_INVALID"; }

int inbound_opcode(const std::string& name)
{
    for (int i = 1; i < 16; i++)
        if (name == inbound_names[i]) return i;
    return -1;
}

int outbound_opcode(const std::string& name)
{
    for (int i = 1; i < 16; i++)
        if (name == outbound_names[i]) return i;
    return -1;
}

const char* op_name(OpKind kind)
{
    switch (kind) {
    case OpKind::read: return "read";
    case OpKind::write: return "write";
    case OpKind::current: return "current";
    default: return "flip";
    }
}

// CRC
uint16_t crc16(const uint8_t* bytes, size_t count)
{
    uint16_t crc = 0xFFFF;
    for (size_t i = 0; i < count; i++) {
        for (int b = 7; b >= 0; b--) {
            unsigned feedback = ((crc >> 15) ^ (bytes[i] >> b)) & 1;
            crc = (uint16_t)((crc << 1) ^ (feedback ? 0x1021 : 0));
        }
    }
    return crc;
}

uint16_t flit_crc(u128 flit)
{
    uint8_t bytes[14];
    for (int i = 0; i < 14; i++) bytes[i] = (uint8_t)bits(flit, 127 - 8 * i, 120 - 8 * i);
    return crc16(bytes, 14);
}

// Hex text
std::string hex128(u128 value, unsigned digits)
{
    std::string text(digits, '0');
    for (unsigned i = 0; i < digits; i++) {
        unsigned nibble = (unsigned)(value & 15);
        text[digits - 1 - i] = "0123456789abcdef"[nibble];
        value >>= 4;
    }
    return text;
}

bool parse_hex128(const std::string& text, u128& value)
{
    size_t start = (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) ? 2 : 0;
    if (start >= text.size() || text.size() - start > 32) return false;
    value = 0;
    for (size_t i = start; i < text.size(); i++) {
        char c = text[i];
        unsigned nibble;
        if (c >= '0' && c <= '9') nibble = c - '0';
        else if (c >= 'a' && c <= 'f') nibble = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F') nibble = c - 'A' + 10;
        else return false;
        value = (value << 4) | nibble;
    }
    return true;
}

// Message slot
uint64_t Message::pack() const
{
    return ((uint64_t)(opcode & 15) << 44) | ((uint64_t)(tag & 255) << 36) | ((uint64_t)line << 20) |
           ((uint64_t)(state & 3) << 18);
}

Message Message::unpack(uint64_t slot)
{
    Message message;
    message.opcode = (slot >> 44) & 15;
    message.tag = (slot >> 36) & 255;
    message.line = (uint16_t)(slot >> 20);
    message.state = (slot >> 18) & 3;
    return message;
}

std::string Message::text(bool inbound) const
{
    char buffer[96];
    std::snprintf(buffer, sizeof buffer, "%s tag=%u line=0x%04x state=%u",
                  inbound ? inbound_name(opcode) : outbound_name(opcode), tag, line, state);
    return buffer;
}

// Flit
u128 Flit::pack() const
{
    u128 value = ((u128)(type & 3) << 126) | ((u128)(seq & 63) << 120) | ((u128)(ack & 63) << 114) |
                 ((u128)cr_rsp << 113) | ((u128)cr_req << 112) |
                 ((body & ((((u128)1) << 96) - 1)) << 16);
    return value | flit_crc(value);
}

Flit Flit::unpack(u128 value)
{
    Flit flit;
    flit.type = (unsigned)bits(value, 127, 126);
    flit.seq = (unsigned)bits(value, 125, 120);
    flit.ack = (unsigned)bits(value, 119, 114);
    flit.cr_rsp = bits(value, 113, 113);
    flit.cr_req = bits(value, 112, 112);
    flit.body = (value >> 16) & ((((u128)1) << 96) - 1);
    return flit;
}

bool Flit::crc_good(u128 value) { return flit_crc(value) == (uint16_t)value; }

Message Flit::slot(unsigned index) const
{
    return Message::unpack(index == 0 ? (uint64_t)bits(body, 95, 48) : (uint64_t)bits(body, 47, 0));
}

void Flit::set_slot(unsigned index, const Message& message)
{
    u128 mask = ((((u128)1) << 48) - 1) << (index == 0 ? 48 : 0);
    body = (body & ~mask) | ((u128)message.pack() << (index == 0 ? 48 : 0));
}

Flit Flit::control(unsigned code, unsigned seq, unsigned ack)
{
    Flit flit;
    flit.type = FLIT_CTRL;
    flit.seq = seq & 63;
    flit.ack = ack & 63;
    flit.body = (u128)(code & 15) << 92;
    return flit;
}

u128 training_flit(uint8_t byte)
{
    u128 value = 0;
    for (int i = 0; i < 16; i++) value = (value << 8) | byte;
    return value;
}

int training_byte(u128 value)
{
    uint8_t byte = (uint8_t)value;
    if (byte != TRAIN_MARKER && byte != TRAIN_FILL_UNTRAINED && byte != TRAIN_FILL_TRAINED) return -1;
    return value == training_flit(byte) ? byte : -1;
}

// Pattern
uint32_t pattern_header(unsigned version, unsigned writer, uint16_t line)
{
    return ((uint32_t)(version & 0xFFF) << 20) | ((uint32_t)(writer & 15) << 16) | line;
}

static Line pattern_from_header(uint32_t header)
{
    Line data;
    data.words[0] = header;
    uint32_t state = header ^ PATTERN_SALT;
    for (int i = 1; i < 16; i++) {
        state = xorshift32(state);
        data.words[i] = state;
    }
    return data;
}

Line pattern_line(unsigned version, unsigned writer, uint16_t line)
{
    return pattern_from_header(pattern_header(version, writer, line));
}

LineCheck check_line(const Line& data, uint16_t line, unsigned expected_version)
{
    LineCheck result;
    uint32_t header = data.words[0];
    if (header_line(header) != line || header_writer(header) > WRITER_HOST ||
        !(pattern_from_header(header) == data)) {
        result.corrupt = true;
        return result;
    }
    result.stale = header_version(header) != (expected_version & 0xFFF);
    return result;
}

// Line bit access
static unsigned line_bit(const Line& data, unsigned index) { return (data.words[index / 32] >> (index % 32)) & 1; }

static void set_line_bit(Line& data, unsigned index, unsigned value)
{
    uint32_t mask = 1u << (index % 32);
    data.words[index / 32] = (data.words[index / 32] & ~mask) | (value ? mask : 0);
}

// Chunk 0 holds line bits 71:0, chunk k holds bits 88k+71 down to 88k-16.
static void chunk_range(unsigned chunk, unsigned& low, unsigned& width)
{
    if (chunk == 0) {
        low = 0;
        width = 72;
    } else {
        low = 88 * chunk - 16;
        width = 88;
    }
}

u128 chunk_body(const Line& data, uint16_t line, unsigned chunk)
{
    unsigned low, width;
    chunk_range(chunk, low, width);
    u128 payload = 0;
    for (int i = (int)width - 1; i >= 0; i--) payload = (payload << 1) | line_bit(data, low + i);
    u128 body = (u128)(chunk & 7) << 93;
    if (chunk == 0) body |= ((u128)line << 72);
    return body | payload;
}

unsigned chunk_index(u128 body) { return (unsigned)bits(body, 95, 93); }
uint16_t chunk_address(u128 body) { return (uint16_t)bits(body, 87, 72); }

void chunk_store(Line& data, u128 body)
{
    unsigned chunk = chunk_index(body);
    if (chunk > 5) return;
    unsigned low, width;
    chunk_range(chunk, low, width);
    for (unsigned i = 0; i < width; i++) set_line_bit(data, low + i, (unsigned)bits(body, i, i));
}

// Thread generator
void ThreadGenerator::load(const ThreadSettings& settings)
{
    settings_ = settings;
    state_ = settings.seed ? settings.seed : SEED_ZERO;
}

Operation ThreadGenerator::next()
{
    state_ = xorshift32(state_);
    Operation op;
    unsigned draw = state_ & 0xFF;
    if (draw < settings_.read_limit) op.kind = OpKind::read;
    else if (draw < settings_.write_limit) op.kind = OpKind::write;
    else if (draw < settings_.current_limit) op.kind = OpKind::current;
    else op.kind = OpKind::flip;
    op.line = (uint16_t)(((state_ >> 16) & settings_.line_mask) + settings_.line_base);
    return op;
}

// State word
uint32_t StateWord::encode() const
{
    return ((dev & 3) << 16) | ((host & 3) << 14) | ((uint32_t)bias << 13) | ((uint32_t)busy << 12) | (ver & 0xFFF);
}

StateWord StateWord::decode(uint32_t word)
{
    StateWord state;
    state.dev = (word >> 16) & 3;
    state.host = (word >> 14) & 3;
    state.bias = (word >> 13) & 1;
    state.busy = (word >> 12) & 1;
    state.ver = word & 0xFFF;
    return state;
}

std::string StateWord::text() const
{
    char buffer[80];
    std::snprintf(buffer, sizeof buffer, "dev=%c host=%c bias=%s busy=%u ver=%u", "ISEM"[dev & 3],
                  "ISAU"[host & 3], bias ? "device" : "host", (unsigned)busy, ver);
    return buffer;
}

// Log entry
std::array<uint32_t, 3> LogEntry::words() const
{
    std::array<uint32_t, 3> result;
    result[0] = ((class_code & 15) << 28) | ((thread & 15) << 24) | ((opcode & 15) << 20) | (state_before & 0x3FFFF);
    result[1] = ((uint32_t)line << 16) | detail;
    result[2] = index;
    return result;
}

LogEntry LogEntry::from_words(const std::array<uint32_t, 3>& words)
{
    LogEntry entry;
    entry.class_code = words[0] >> 28;
    entry.thread = (words[0] >> 24) & 15;
    entry.opcode = (words[0] >> 20) & 15;
    entry.state_before = words[0] & 0x3FFFF;
    entry.line = (uint16_t)(words[1] >> 16);
    entry.detail = (uint16_t)words[1];
    entry.index = words[2];
    return entry;
}

std::string LogEntry::text() const
{
    char buffer[160];
    std::snprintf(buffer, sizeof buffer, "class=%u(%s) line=0x%04x thread=%u opcode=%u word=[%s] detail=0x%04x index=%u",
                  class_code, class_name(class_code), line, thread, opcode,
                  StateWord::decode(state_before).text().c_str(), detail, index);
    return buffer;
}

}  // namespace mantelet
