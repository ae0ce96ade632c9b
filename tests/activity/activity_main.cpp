// ============================================================================
// activity_main.cpp
// Simulation loop with a windowed VCD dump
// ============================================================================

#include <cstdio>
#include <memory>
#include <sstream>
#include <string>

#include "Vlbs_tb.h"
#include "svdpi.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {

enum class Request { none, open, close };

Request request = Request::none;

std::string plusarg(VerilatedContext& context, const std::string& name) {
  const std::string match = context.commandArgsPlusMatch(name.c_str());
  const std::string prefix = "+" + name + "=";
  return match.compare(0, prefix.size(), prefix) == 0 ? match.substr(prefix.size()) : "";
}

}  // namespace

extern "C" void activity_dump(svBit enable) { request = enable ? Request::open : Request::close; }

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vlbs_tb>(context.get(), "");

  const std::string path = plusarg(*context, "activity_vcd");
  const std::string scopes = plusarg(*context, "activity_scopes");
  std::unique_ptr<VerilatedVcdC> vcd;
  uint64_t start = 0;
  int windows = 0;

  while (!context->gotFinish()) {
    top->eval();

    if (request == Request::open && !vcd && !path.empty()) {
      // Two levels below each scope are the pins of its cells
      vcd = std::make_unique<VerilatedVcdC>();
      std::stringstream list(scopes);
      std::string scope;
      while (std::getline(list, scope, ',')) vcd->dumpvars(2, scope);
      top->trace(vcd.get(), 99);
      vcd->open(path.c_str());
      start = context->time();
      windows++;
    }

    // Times are written from the opening of the window
    if (vcd) vcd->dump(context->time() - start);

    if (request == Request::close && vcd) {
      vcd->close();
      vcd.reset();
    }
    request = Request::none;

    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (vcd) vcd->close();
  top->final();
  std::printf("ACTIVITY %d dump windows, simulation ended at %llu ps\n", windows,
              static_cast<unsigned long long>(context->time()));
  return 0;
}
