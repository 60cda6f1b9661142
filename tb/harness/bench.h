// Board around the card
#pragma once
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "host.h"
#include "kernel.h"
#include "link.h"
#include "monitor.h"
#include "phy.h"
#include "traffic.h"
#include "usb.h"

namespace tb {

// the specification's lane skew at the receive pins, unit intervals
constexpr int kLaneSkewLimit = 8;

struct BenchOptions {
  uint32_t seed = 1;
  double bridge_ppm = 150, bridge_wander = 60;      // inbound lanes against nominal
  // The reference runs at exactly 16,668 ps without wander, because the PLL model follows the
  // reference period to the nearest picosecond and never locks its phase: any other period
  // walks usb_clk across CLKOUT. The bridge clock carries the drift and the wander instead.
  double usb_ppm = 80, usb_wander = 0;
  double wander_period = 20e6;                      // ps
  int max_skew = kLaneSkewLimit;                    // unit intervals
  bool fractional_skew = true;
  bool past_skew_limit = false;                     // true only where the card must refuse the skew
  double usb_stall = 0.1;
  bool verbose = false;
  bool host_model = true;                           // false: the loopback bridge of the self-test
  bool host_reads_held_checked = false;             // fail over two host reads in one device's cache queues
  mantelet::HostSettings host;
};

// host settings for the units built: no host transaction, because MEM_RD and MEM_WR wait for the
// device cache, and one SNP_DATA a flit over the host's window
inline mantelet::HostSettings snoop_only_host(uint32_t seed) {
  mantelet::HostSettings settings;
  settings.seed = seed;
  settings.line_base = 0;
  settings.line_count = 4096;
  settings.start_percent = 0;
  settings.snoop_percent = 100;
  return settings;
}

class Bench {
 public:
  Kernel kernel;
  Pins pins;
  BenchOptions options;
  std::unique_ptr<Device> device;
  DriftingClock bridge_clock, usb_clock;
  SnoopTraffic traffic;
  BridgeLink link;
  HostBridge host;
  LaneDriver driver;
  LaneSampler sampler;
  UsbBridge usb;
  Monitor monitor;
  std::vector<std::string> failures;
  int rtl_errors_reported = 0;                      // RTL $error calls already failed in a test
  std::function<void(const Pins&, Time)> on_pins;   // every settled pass, for watchers of other pins
  std::function<void(Bench&)> on_close;             // the last look at the bench, before the card finishes
  uint64_t evaluations = 0;
  int skew[16] = {};
  double fractions[16] = {};

  Bench(std::unique_ptr<Device> card, const BenchOptions& chosen)
      : options(chosen), device(std::move(card)),
        bridge_clock(kUnitInterval, chosen.bridge_ppm, chosen.bridge_wander, chosen.wander_period, chosen.seed * 3 + 1),
        usb_clock(1e6 / 60.0, chosen.usb_ppm, chosen.usb_wander, chosen.wander_period * 1.37, chosen.seed * 5 + 2),
        traffic(chosen.seed * 7 + 3), link(kernel, traffic), host(chosen.host), driver(kernel, pins, bridge_clock),
        usb(kernel, pins, usb_clock) {
    std::mt19937 random(chosen.seed);

    // refuse a skew past the specification's figure unless the test asks for one
    if (options.max_skew > kLaneSkewLimit && !options.past_skew_limit) {
      fail("lane skew of up to %d bits asked for, past the specification's %d", options.max_skew, kLaneSkewLimit);
      options.max_skew = kLaneSkewLimit;
    }

    // draw the lane skew
    for (int lane = 0; lane < 16; ++lane) {
      skew[lane] = options.max_skew > 0 ? int(random() % uint32_t(options.max_skew + 1)) : 0;
      fractions[lane] = options.fractional_skew ? 0.1 * double(random() % 4) : 0.0;
    }
    if (options.max_skew > 0) { skew[random() % 16] = 0; skew[random() % 16] = options.max_skew; }

    // Trim the fractions of the latest lanes, so that the fractions never carry the skew past the
    // whole bits drawn
    double earliest = 1e9;
    for (int lane = 0; lane < 16; ++lane) earliest = std::min(earliest, skew[lane] + fractions[lane]);
    for (int lane = 0; lane < 16; ++lane)
      if (skew[lane] + fractions[lane] > earliest + options.max_skew)
        fractions[lane] = std::max(0.0, std::round(10 * (earliest + options.max_skew - skew[lane])) / 10);
    driver.set_skew(skew, fractions);
    double spread = 0;
    for (int lane = 0; lane < 16; ++lane) spread = std::max(spread, (driver.delay(lane) + fractions[lane]) * kUnitInterval);
    host.set_lane_spread(spread);

    link.seed(chosen.seed * 11 + 5);
    link.verbose = options.verbose;
    traffic.verbose = options.verbose;
    usb.seed(chosen.seed * 13 + 7);
    usb.receive_stall = options.usb_stall;
    usb.transmit_stall = options.usb_stall;
    host.verbose = options.verbose;
    if (options.host_model) {
      driver.next_flit = [this](Time first_bit) { return host.next_flit(first_bit); };
      host.set_clock = [this](bool running) { driver.set_wire_clock(running); };
      sampler.deliver = [this](const ReceivedFlit& received) { host.receive(received); };
      sampler.alignment_lost = [this](Time now) { host.lane_event(now, "outbound lanes lost alignment"); };
    } else {
      driver.next_flit = [this](Time first_bit) { return link.next_flit(first_bit); };
      sampler.deliver = [this](const ReceivedFlit& received) { link.receive(received); };
      sampler.alignment_lost = [this](Time now) { link.alignment_lost(now); };
      sampler.alignment_found = [this](Time now) { link.alignment_found(now); };
      link.reset_lanes = [this](Time now) { sampler.reset_alignment(now); };
    }
  }

  ~Bench() {
    if (on_close) on_close(*this);
    device->finish();
  }

  void start() {
    settle();
    driver.start(1000);
    usb.start(2000);
  }

  double now_ns() const { return kernel.now / 1000.0; }

  // advance time, evaluating the card at every event
  void run_until(Time end) {
    while (true) {
      Time next = std::min(kernel.next(), device->next_event());
      if (next > end) break;
      kernel.now = next;
      device->set_time(next);
      kernel.run_due(next);
      settle();
    }
    kernel.now = std::max(kernel.now, end);
  }
  void run_for_ns(double ns) { run_until(kernel.now + Time(ns * 1000)); }

  // run until the condition holds, false on time-out
  bool run_until_true(const std::function<bool()>& condition, double timeout_ns, double step_ns = 50) {
    Time deadline = kernel.now + Time(timeout_ns * 1000);
    while (!condition()) {
      if (kernel.now >= deadline) return false;
      run_until(std::min(deadline, kernel.now + Time(step_ns * 1000)));
    }
    return true;
  }

  // register access over the USB FIFO: a read is answered with a status and four value bytes whatever
  // the status, a write with its status alone; returns the status or -1 on time-out
  int read_register(int address, uint32_t& value, double timeout_ns = 20000) {
    usb.from_card.clear();
    usb.send({0x52, uint8_t(address >> 8), uint8_t(address)});
    if (!run_until_true([this] { return usb.from_card.size() >= 5; }, timeout_ns, 50)) {
      fail("read of %04x answered with %zu bytes", address, usb.from_card.size());
      usb.from_card.clear();
      return -1;
    }
    int status = usb.from_card[0];
    value = 0;
    for (int i = 1; i <= 4; ++i) value = (value << 8) | usb.from_card[i];
    run_for_ns(200);
    if (usb.from_card.size() != 5) fail("read of %04x answered with %zu bytes", address, usb.from_card.size());
    usb.from_card.clear();
    return status;
  }
  int write_register(int address, uint32_t value, double timeout_ns = 20000) {
    usb.from_card.clear();
    usb.send({0x57, uint8_t(address >> 8), uint8_t(address), uint8_t(value >> 24), uint8_t(value >> 16),
              uint8_t(value >> 8), uint8_t(value)});
    if (!run_until_true([this] { return !usb.from_card.empty(); }, timeout_ns, 50)) return -1;
    int status = usb.from_card[0];
    run_for_ns(200);
    if (usb.from_card.size() != 1) fail("write of %04x answered with %zu bytes", address, usb.from_card.size());
    usb.from_card.clear();
    return status;
  }
  uint32_t read_or_fail(int address, const char* name) {
    uint32_t value = 0;
    int status = read_register(address, value);
    if (status != 0) fail("read of %s (%04x) gave status %d", name, address, status);
    return value;
  }

  bool wait_link_up(double timeout_ns) {
    return run_until_true([this] { return link_up() && traffic_flowing(); }, timeout_ns, 200);
  }
  bool link_up() const { return options.host_model ? host.link_up() : link.link_up(); }
  bool traffic_flowing() const {
    if (options.host_model) return host.traffic_flowing();
    return link.stats.received_accepted > 0 || link.stats.received_idle > 4;
  }

  void fail(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[300];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    failures.push_back(text);
    std::printf("    FAIL at %.1f ns: %s\n", now_ns(), text);
  }

 private:
  void settle() {
    for (int pass = 0; pass < 8; ++pass) {
      device->put(pins);
      device->eval();
      ++evaluations;
      device->get(pins);
      if (on_pins) on_pins(pins, kernel.now);
      sampler.observe(pins, kernel.now);
      monitor.observe(*device, pins, kernel.now, pins.usb_rd_n, pins.usb_oe_n);
      usb.card_in_reset = monitor.now.valid && monitor.now.usb_reset;
      if (!usb.observe(pins, kernel.now)) return;
    }
    fail("pins did not settle");
  }
};

}  // namespace tb
