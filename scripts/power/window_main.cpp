#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());

  // WINDOW
  // The plusarg lookup returns a buffer that the next lookup overwrites.
  auto plusarg = [&context](const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    return match.empty() ? match : match.substr(name.size() + 1);
  };
  const std::string prefix = plusarg("power_saif=");
  const std::string from_ns = plusarg("power_from_ns=");
  const std::string to_ns = plusarg("power_to_ns=");
  const bool tracing = !prefix.empty() && !from_ns.empty() && !to_ns.empty();
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from_ticks = tracing ? std::llround(std::stod(from_ns) * ticks_per_ns) : 0;
  const uint64_t to_ticks = tracing ? std::llround(std::stod(to_ns) * ticks_per_ns) : 0;
  if (tracing && to_ticks <= from_ticks) {
    std::fprintf(stderr, "POWER ERROR window ends before it starts\n");
    return 2;
  }

  // The SAIF writer counts a toggle for every bit that is 1 when it opens.
  // A second file, opened and closed at the window's first instant, holds
  // exactly those toggles, so that the window's own count can be corrected.
  std::unique_ptr<VerilatedSaifC> start;
  std::unique_ptr<VerilatedSaifC> window;
  bool closed = false;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (tracing && !window && now >= from_ticks) {
      start = std::make_unique<VerilatedSaifC>();
      bench->trace(start.get(), 99);
      start->open((prefix + ".start.saif").c_str());
      start->dump(now);
      start->close();
      window = std::make_unique<VerilatedSaifC>();
      bench->trace(window.get(), 99);
      window->open((prefix + ".saif").c_str());
      std::printf("POWER window open %.3f ns\n", now / ticks_per_ns);
    }
    if (window && !closed) {
      window->dump(now);
      if (now >= to_ticks) {
        window->close();
        closed = true;
        std::printf("POWER window closed %.3f ns\n", now / ticks_per_ns);
      }
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  if (tracing && !closed) {
    std::printf("POWER ERROR the run ended at %.3f ns, inside or before the window\n",
                context->time() / ticks_per_ns);
    return 1;
  }
  return 0;
}
