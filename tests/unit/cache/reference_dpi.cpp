// Pattern, chunk and line check reference for the testbench

#include "model/common/mantelet.hpp"

#include <cstdint>

using namespace mantelet;

static Line checked;

// One word of the pattern line of a header
extern "C" uint32_t pattern_word(uint32_t version, uint32_t writer, uint32_t line, int index)
{
    return pattern_line(version, writer, (uint16_t)line).words[index & 15];
}

// Word 0, 1 or 2 (bits 31:0, 63:32, 95:64) of one chunk body of a pattern line
extern "C" uint32_t chunk_word(uint32_t version, uint32_t writer, uint32_t line, int chunk, int index)
{
    u128 body = chunk_body(pattern_line(version, writer, (uint16_t)line), (uint16_t)line, (unsigned)chunk);
    return (uint32_t)(body >> (32 * (index % 3)));
}

// Classify a line given word by word: 0 good, 1 stale, 2 corrupt
extern "C" void check_word_set(int index, uint32_t value) { checked.words[index & 15] = value; }

extern "C" int check_result(uint32_t line, uint32_t expected_version)
{
    LineCheck result = check_line(checked, (uint16_t)line, expected_version);
    return result.corrupt ? 2 : result.stale ? 1 : 0;
}
