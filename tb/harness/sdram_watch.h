// SDRAM commands at the pins
#pragma once
#include <array>
#include <cstdint>
#include <functional>

#include "kernel.h"

namespace tb {

// {RAS#, CAS#, WE#} with CS# low
enum SdramCommand : unsigned {
  kSdramModeLoad = 0,
  kSdramRefresh = 1,
  kSdramPrecharge = 2,
  kSdramActivate = 3,
  kSdramWrite = 4,
  kSdramRead = 5,
  kSdramBurstStop = 6,
  kSdramNop = 7
};

struct SdramCounts {
  uint64_t cycles = 0;
  std::array<uint64_t, 8> commands = {};

  uint64_t columns() const { return commands[kSdramRead] + commands[kSdramWrite]; }
  SdramCounts since(const SdramCounts& earlier) const {
    SdramCounts difference;
    difference.cycles = cycles - earlier.cycles;
    for (unsigned command = 0; command < 8; ++command)
      difference.commands[command] = commands[command] - earlier.commands[command];
    return difference;
  }
};

// Each device takes its command at the rising edge of its own clock pin. The command is read from
// the pins as they stood at the previous time step, because the card may change them in the same
// evaluation that raises the clock.
class SdramWatch {
 public:
  static constexpr unsigned kBeatsPerColumn = 8;
  static constexpr unsigned kBytesPerColumn = kBeatsPerColumn * 4;

  std::array<SdramCounts, 2> count;
  std::function<void(unsigned, unsigned, Time)> on_command;   // device, command, time

  // Longest run of cycles without a refresh once the device has loaded its mode register, and
  // whether a line has sent its first column and not yet its second
  std::array<uint64_t, 2> longest_refresh_gap = {0, 0};
  std::array<bool, 2> pair_open = {false, false};

  void observe(const Pins& pins, Time now) {
    if (now != time_) {
      held_ = last_;
      time_ = now;
    }
    last_ = pins;
    edge(0, pins.sd0_clk, held_.sd0_cs_n, now);
    edge(1, pins.sd1_clk, held_.sd1_cs_n, now);
  }

 private:
  void edge(unsigned device, uint8_t clock, uint8_t select_n, Time now) {
    bool rising = clock && !clock_[device];
    clock_[device] = clock;
    if (!rising) return;
    ++count[device].cycles;
    if (select_n || !held_.sd_cke) return;
    unsigned command = unsigned(held_.sd_ras_n & 1) << 2 | unsigned(held_.sd_cas_n & 1) << 1 | (held_.sd_we_n & 1);
    ++count[device].commands[command];

    // track the refresh gap and the column pairs
    uint64_t cycle = count[device].cycles;
    if (command == kSdramModeLoad) configured_[device] = true;
    if (command == kSdramRefresh) {
      if (configured_[device] && cycle - last_refresh_[device] > longest_refresh_gap[device])
        longest_refresh_gap[device] = cycle - last_refresh_[device];
      last_refresh_[device] = cycle;
    }
    if (command == kSdramRead || command == kSdramWrite) pair_open[device] = !(held_.sd_a & 0x400);
    if (command != kSdramNop && on_command) on_command(device, command, now);
  }

  Pins held_, last_;
  Time time_ = kNever;
  std::array<uint8_t, 2> clock_ = {0, 0};
  std::array<bool, 2> configured_ = {false, false};
  std::array<uint64_t, 2> last_refresh_ = {0, 0};
};

}  // namespace tb
