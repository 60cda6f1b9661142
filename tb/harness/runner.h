// Test registry and context
#pragma once
#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "bench.h"

namespace tb {

std::unique_ptr<Device> make_card();

struct Figure {
  std::string name;
  double value;
  std::string unit;
};

class TestContext {
 public:
  std::string suite;
  uint32_t seed = 1;
  bool verbose = false;
  std::vector<std::string> failures;
  std::vector<Figure> figures;
  std::vector<std::string> notes;
  std::string not_run;   // set when nothing in the test could run, with the reason

  bool full() const { return suite == "full"; }

  std::unique_ptr<Bench> bench(BenchOptions options) {
    options.verbose = options.verbose || verbose;
    auto made = std::make_unique<Bench>(make_card(), options);
    // Check the host reads held again as the bench closes, for a test that ends without absorb
    made->on_close = [this](Bench& closing) {
      check_host_reads(closing, false);
      check_rtl_errors(closing);
    };
    made->start();
    return made;
  }

  void progress(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    va_list args;
    va_start(args, format);
    std::printf("    ");
    std::vprintf(format, args);
    std::printf("\n");
    std::fflush(stdout);
    va_end(args);
  }
  void fail(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    failures.push_back(text);
    std::printf("    FAIL: %s\n", text);
    std::fflush(stdout);
  }
  void check(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4))) {
    if (condition) return;
    char text[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    fail("%s", text);
  }
  void figure(const std::string& name, double value, const std::string& unit) {
    figures.push_back({name, value, unit});
    std::printf("    figure: %s = %.2f %s\n", name.c_str(), value, unit.c_str());
  }
  void note(const std::string& text) { notes.push_back(text); }

  // carry a bench's own failures into the test
  void absorb(Bench& bench) {
    for (auto& text : bench.failures) failures.push_back(text);
    bench.failures.clear();
    for (auto& text : bench.link.errors) fail("link: %s", text.c_str());
    bench.link.errors.clear();
    for (auto& text : bench.traffic.errors) fail("host: %s", text.c_str());
    bench.traffic.errors.clear();
    bench.host.absorb_host_errors();
    for (auto& text : bench.host.errors) fail("bridge: %s", text.c_str());
    bench.host.errors.clear();
    check_host_reads(bench, true);
    check_rtl_errors(bench);
  }

  // Fail a bench whose RTL reported an error, which the log shows above
  void check_rtl_errors(Bench& bench) {
    int errors = bench.device->rtl_errors();
    if (errors > bench.rtl_errors_reported) {
      fail("%d RTL assertions reported an error, the first shown as %%Error in the log",
           errors - bench.rtl_errors_reported);
      bench.rtl_errors_reported = errors;
    }
  }

  // Report the most host reads that the cache held for the banks of one SDRAM device, and fail a
  // bench that checks the limit of two and went over it. Only line_rate_host_reads checks it,
  // because the RTL goes over the limit on ordinary host traffic (README, Known issues). A
  // stand-in card has no queues to count, but the verilated RTL must show them.
  void check_host_reads(Bench& bench, bool show) {
    HostReadWatch& watch = bench.monitor.host_reads;
    if (!watch.edges) {
      if (bench.device->probes_expected() && !watch.reported_unread) {
        fail("host reads held: the cache queues could not be read on this card, so the count did not run");
        watch.reported_unread = true;
      }
      return;
    }
    if (show)
      progress("host reads held in the cache queues: at most %d (device 0) and %d (device 1)", watch.largest[0],
               watch.largest[1]);
    for (unsigned device = 0; device < 2; ++device) {
      if (!bench.options.host_reads_held_checked) continue;
      if (watch.largest[device] <= kHostReadsHeld || watch.largest[device] <= watch.reported_largest[device]) continue;
      fail("device %u: %d host reads held in its banks' cache queues at %.3f us, at most %d allowed (%llu eng_clk "
           "cycles over %d)",
           device, watch.largest[device], double(watch.largest_at[device]) / 1e6, kHostReadsHeld,
           (unsigned long long)watch.cycles_over[device], kHostReadsHeld);
      watch.reported_largest[device] = watch.largest[device];
    }
    if (watch.empty_pops > watch.reported_empty_pops) {
      fail("%llu host reads left a cache queue that held none by the bench's count, the first from bank %u (device "
           "%u) at %.3f us",
           (unsigned long long)watch.empty_pops, watch.empty_pop_bank, watch.empty_pop_bank % 2,
           double(watch.empty_pop_at) / 1e6);
      watch.reported_empty_pops = watch.empty_pops;
    }
  }
};

struct TestCase {
  std::string name;
  std::set<std::string> suites;
  std::string needs;   // units that must be built, space separated
  std::function<void(TestContext&)> body;
};

inline std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

struct Register {
  Register(const char* name, std::set<std::string> suites, const char* needs, std::function<void(TestContext&)> body) {
    registry().push_back({name, suites, needs, body});
  }
};

}  // namespace tb
