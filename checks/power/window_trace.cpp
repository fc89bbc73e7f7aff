// ==============================================================================
// window_trace.cpp  Bench main that traces one time window
// ==============================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// plusarg value, or an empty string
static std::string plusarg(VerilatedContext& context, const std::string& name) {
  const std::string prefix = "+" + name + "=";
  const char* match = context.commandArgsPlusMatch((name + "=").c_str());
  std::string text = match ? match : "";
  return text.rfind(prefix, 0) == 0 ? text.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get(), "bench");

  // window in ns, time unit of the trace is 1 ps
  const std::string from_text = plusarg(*context, "window_from_ns");
  const std::string to_text = plusarg(*context, "window_to_ns");
  const std::string vcd_file = plusarg(*context, "window_vcd");
  const bool tracing = !vcd_file.empty();
  if (tracing && (from_text.empty() || to_text.empty())) {
    std::fprintf(stderr, "window_trace: +window_vcd needs +window_from_ns and +window_to_ns\n");
    return 2;
  }
  const uint64_t from_ps = tracing ? static_cast<uint64_t>(std::atof(from_text.c_str()) * 1000.0 + 0.5) : 0;
  const uint64_t to_ps = tracing ? static_cast<uint64_t>(std::atof(to_text.c_str()) * 1000.0 + 0.5) : 0;
  if (tracing && to_ps <= from_ps) {
    std::fprintf(stderr, "window_trace: empty window %s to %s ns\n", from_text.c_str(), to_text.c_str());
    return 2;
  }

  VerilatedVcdC trace;
  bool open = false;
  bool closed = false;
  while (!context->gotFinish()) {
    bench->eval();

    // open at the first time slot inside the window
    if (tracing && !open && !closed && context->time() >= from_ps) {
      bench->trace(&trace, 99);
      trace.open(vcd_file.c_str());
      open = true;
    }
    if (open) trace.dump(context->time());

    if (!bench->eventsPending()) break;
    const uint64_t next_ps = bench->nextTimeSlot();

    // close at the window end, with its time as the last stamp
    if (open && next_ps > to_ps) {
      if (to_ps > context->time()) trace.dump(to_ps);
      trace.close();
      open = false;
      closed = true;
    }
    context->time(next_ps);
  }
  bench->final();

  if (tracing && !closed) {
    if (open) trace.close();
    std::fprintf(stderr, "window_trace: the run ended before the window closed at %s ns\n", to_text.c_str());
    return 3;
  }
  if (tracing) std::printf("window_trace: %s traced from %s to %s ns\n", vcd_file.c_str(), from_text.c_str(), to_text.c_str());
  return 0;
}
