// Thread generator reference for the testbench

#include "model/common/mantelet.hpp"

#include <cstdint>

using namespace mantelet;

static ThreadGenerator generators[THREADS];

// Load one generator from the SEED, MIX and LINES registers
extern "C" void generator_load(int thread, uint32_t seed, uint32_t mix, uint32_t lines)
{
    ThreadSettings settings;
    settings.seed = seed;
    settings.read_limit = mix & 0xFF;
    settings.write_limit = (mix >> 8) & 0xFF;
    settings.current_limit = (mix >> 16) & 0xFF;
    settings.line_base = (uint16_t)(lines & 0xFFFF);
    settings.line_mask = (uint16_t)(lines >> 16);
    generators[thread & 7].load(settings);
}

// Return the next operation as {current, kind[1:0], line[15:0]}, read 0, write 1, flip 2, and a
// current read as a read with bit 18 set
extern "C" uint32_t generator_next(int thread)
{
    Operation op = generators[thread & 7].next();
    uint32_t kind = op.kind == OpKind::write ? 1 : op.kind == OpKind::flip ? 2 : 0;
    uint32_t current = op.kind == OpKind::current ? 1 : 0;
    return (current << 18) | (kind << 16) | op.line;
}
