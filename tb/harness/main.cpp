// Testbench entry point
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>

#include "runner.h"

using namespace tb;

namespace {

std::set<std::string> split(const std::string& text) {
  std::set<std::string> words;
  std::istringstream stream(text);
  std::string word;
  while (stream >> word) words.insert(word);
  return words;
}

std::map<std::string, std::string> read_known(const std::string& path) {
  std::map<std::string, std::string> known;
  if (path.empty()) return known;
  std::ifstream file(path);
  if (!file) {
    std::printf("error: cannot read the known-miss list %s\n", path.c_str());
    std::exit(2);
  }
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream stream(line);
    std::string name, reason;
    stream >> name;
    std::getline(stream, reason);
    known[name] = reason;
  }
  return known;
}

}  // namespace

int main(int argc, char** argv) {
  std::string suite = "short", only, known_path, report_path, units = "top link engine sdram cache threads trace";
  uint32_t seed = 1;
  bool verbose = false, list = false;
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) { std::printf("error: %s needs a value\n", argument.c_str()); std::exit(2); }
      return argv[++i];
    };
    if (argument == "--suite") suite = value();
    else if (argument == "--only") only = value();
    else if (argument == "--seed") seed = uint32_t(std::strtoul(value().c_str(), nullptr, 0));
    else if (argument == "--known") known_path = value();
    else if (argument == "--report") report_path = value();
    else if (argument == "--units") units = value();
    else if (argument == "--verbose") verbose = true;
    else if (argument == "--list") list = true;
    else if (argument.rfind("+verilator", 0) == 0) continue;
    else { std::printf("error: unknown argument %s\n", argument.c_str()); return 2; }
  }

  std::set<std::string> built = split(units);
  std::set<std::string> selected = split(only);
  auto known = read_known(known_path);
  if (list) {
    for (auto& test : registry()) {
      std::string suites;
      for (auto& name : test.suites) suites += name + " ";
      std::printf("%-28s %-24s needs: %s\n", test.name.c_str(), suites.c_str(), test.needs.c_str());
    }
    return 0;
  }

  int passed = 0, failed = 0, skipped = 0, unexpected = 0;
  std::ostringstream report;
  report << "| Test | Result | Seconds | Figures or reason |\n|---|---|---|---|\n";
  auto started = std::chrono::steady_clock::now();
  std::printf("testbench: suite %s, seed %u, units built: %s\n", suite.c_str(), seed, units.c_str());

  for (auto& test : registry()) {
    if (!selected.empty() ? !selected.count(test.name) : !test.suites.count(suite)) continue;

    // name the units that are missing
    std::string missing;
    for (auto& unit : split(test.needs))
      if (!built.count(unit)) missing += (missing.empty() ? "" : ", ") + unit;
    if (!missing.empty()) {
      ++skipped;
      std::printf("[%s] SKIP: needs %s, not built\n", test.name.c_str(), missing.c_str());
      report << "| " << test.name << " | not run | | needs " << missing << ", not built |\n";
      continue;
    }

    std::printf("[%s] start\n", test.name.c_str());
    std::fflush(stdout);
    TestContext context;
    context.suite = suite;
    context.seed = seed;
    context.verbose = verbose;
    auto begin = std::chrono::steady_clock::now();
    try {
      test.body(context);
    } catch (const std::exception& exception) {
      context.fail("exception: %s", exception.what());
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

    std::ostringstream figures;
    for (auto& figure : context.figures) {
      char text[200];
      std::snprintf(text, sizeof text, "%s %.1f %s; ", figure.name.c_str(), figure.value, figure.unit.c_str());
      figures << text;
    }
    if (!context.not_run.empty() && context.failures.empty()) {
      ++skipped;
      std::printf("[%s] NOT RUN: %s\n", test.name.c_str(), context.not_run.c_str());
      report << "| " << test.name << " | not run | | " << context.not_run << " |\n";
      continue;
    }
    bool ok = context.failures.empty();
    // An entry named test@suite lists the test in that suite alone
    bool listed = known.count(test.name) > 0 || known.count(test.name + "@" + suite) > 0;
    if (ok) {
      ++passed;
      std::printf("[%s] PASS in %.1f s\n", test.name.c_str(), seconds);
      if (listed) {
        ++unexpected;
        std::printf("[%s] listed as a known miss but passed: update the list\n", test.name.c_str());
      }
    } else {
      ++failed;
      std::printf("[%s] FAIL in %.1f s (%zu problems, first: %s)%s\n", test.name.c_str(), seconds,
                  context.failures.size(), context.failures[0].c_str(), listed ? " [known miss]" : "");
      if (!listed) ++unexpected;
    }
    char line[64];
    std::snprintf(line, sizeof line, "%.1f", seconds);
    report << "| " << test.name << " | " << (ok ? "pass" : (listed ? "miss (known)" : "FAIL")) << " | " << line
           << " | " << figures.str() << (ok ? "" : context.failures[0]) << " |\n";
    std::fflush(stdout);
  }

  double total = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  std::printf("testbench: %.1f s, %d not run for units not built or cases that cannot run\n", total, skipped);
  if (!report_path.empty()) {
    std::ofstream file(report_path);
    file << report.str();
  }
  std::printf("%d passed, %d failed, %d skipped\n", passed, failed, skipped);
  if (passed + failed == 0) {
    std::printf("error: no test ran\n");
    return 1;
  }
  return unexpected ? 1 : 0;
}
