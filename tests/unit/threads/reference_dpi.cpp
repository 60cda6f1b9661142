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
    settings.line_base = (uint16_t)(lines & 0xFFFF);
    settings.line_mask = (uint16_t)(lines >> 16);
    generators[thread & 7].load(settings);
}

// Return the next operation as {kind[1:0], line[15:0]}, read 0, write 1, flip 2
extern "C" uint32_t generator_next(int thread)
{
    Operation op = generators[thread & 7].next();
    uint32_t kind = op.kind == OpKind::read ? 0 : op.kind == OpKind::write ? 1 : 2;
    return (kind << 16) | op.line;
}
