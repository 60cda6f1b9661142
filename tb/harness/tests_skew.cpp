// Lane skew at the specification's figure and past it
#include <algorithm>
#include <string>

#include "runner.h"

namespace tb {

namespace {

constexpr int kStatus = 0x0004, kLinkStatus = 0x0020;

// LINK_STATUS once the engine answers, which it does whether or not the link trained
bool read_link_status(TestContext& context, Bench& bench, uint32_t& value) {
  bool read = bench.run_until_true(
      [&] {
        bench.run_for_ns(2000);
        uint32_t status = 0;
        return bench.read_register(kStatus, status) == 0 && (status & 6) == 0 &&
               bench.read_register(kLinkStatus, value) == 0;
      },
      400000, 10);
  if (!read) context.fail("LINK_STATUS not readable by %.1f us", bench.now_ns() / 1000);
  return read;
}

}  // namespace

// The card trains at 8 bits of lane skew and reports it, and refuses 9 and 24 bits
Register lane_skew_limit("lane_skew_limit", {"short", "full"}, "top link", [](TestContext& context) {
  const int skews[] = {kLaneSkewLimit, kLaneSkewLimit + 1, 24};
  for (int skew : skews) {
    BenchOptions options;
    options.seed = context.seed;
    options.host = snoop_only_host(context.seed * 7 + 3);
    options.max_skew = skew;
    options.fractional_skew = skew == kLaneSkewLimit;
    options.past_skew_limit = skew > kLaneSkewLimit;
    auto bench = context.bench(options);
    std::string drawn;
    for (int lane = 0; lane < 16; ++lane) drawn += std::to_string(bench->skew[lane]) + " ";
    context.progress("lane skew in bits %s%s", drawn.c_str(), options.fractional_skew ? "with fractions of a bit" : "");

    bool up = bench->wait_link_up(skew > kLaneSkewLimit ? 300000 : 400000);
    uint32_t status = 0;
    if (!read_link_status(context, *bench, status)) return;
    unsigned measured = (status >> 4) & 15;
    bool refused = (status >> 3) & 1;
    context.progress("%d bits: link %s at %.1f us, LINK_STATUS %08x, skew %u bits%s", skew, up ? "up" : "down",
                     bench->now_ns() / 1000, status, measured, refused ? ", refused" : "");
    context.figure("lane skew reported at " + std::to_string(skew) + " bits", measured, "bits");
    if (skew <= kLaneSkewLimit) {
      context.check(up && (status & 3) == 3 && !refused && measured == unsigned(skew),
                    "%d bits: link up, not refused and %d bits reported expected, LINK_STATUS %08x", skew, skew,
                    status);
    } else {
      context.check(!up && (status & 1) == 0 && refused && measured >= unsigned(std::min(skew, 15)),
                    "%d bits: receiver untrained, refused and at least %d bits reported expected, LINK_STATUS %08x",
                    skew, std::min(skew, 15), status);
    }
    context.absorb(*bench);
  }
});

}  // namespace tb
