// Simulation main that writes switching activity for one window of the run.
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
  const char* prefix_arg = context->commandArgsPlusMatch("power_saif=");
  const char* from_arg = context->commandArgsPlusMatch("power_from_ns=");
  const char* to_arg = context->commandArgsPlusMatch("power_to_ns=");
  const bool tracing = prefix_arg[0] && from_arg[0] && to_arg[0];
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::string prefix;
  uint64_t from_ticks = 0;
  uint64_t to_ticks = 0;
  if (tracing) {
    prefix = std::string(prefix_arg).substr(std::string("+power_saif=").size());
    from_ticks = std::llround(std::atof(from_arg + std::string("+power_from_ns=").size()) * ticks_per_ns);
    to_ticks = std::llround(std::atof(to_arg + std::string("+power_to_ns=").size()) * ticks_per_ns);
    if (to_ticks <= from_ticks) {
      std::fprintf(stderr, "POWER ERROR window ends before it starts\n");
      return 2;
    }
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
