// ============================================================================
// main.cpp
// Testbench driver with a time window for the VCD
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// value of +name=value, or an empty string
static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string prefix = "+" + name + "=";
    const std::string match = context.commandArgsPlusMatch(name.c_str());
    if (match.rfind(prefix, 0) != 0) {
        return "";
    }
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());

    // window in ps, the simulator's unit
    const std::string file = plusarg(*context, "vcd_file");
    uint64_t from = 0;
    uint64_t to = 0;
    if (!file.empty()) {
        from = static_cast<uint64_t>(std::strtod(plusarg(*context, "vcd_from_ns").c_str(), nullptr) * 1000.0);
        to = static_cast<uint64_t>(std::strtod(plusarg(*context, "vcd_to_ns").c_str(), nullptr) * 1000.0);
        if (to <= from) {
            std::fprintf(stderr, "main: +vcd_to_ns must follow +vcd_from_ns\n");
            return 2;
        }
    }

    VerilatedVcdC trace;
    bool tracing = false;
    bool traced = false;
    while (!context->gotFinish()) {
        top->eval();
        if (!file.empty() && !traced && !tracing && context->time() >= from) {
            top->trace(&trace, 99);
            trace.open(file.c_str());
            tracing = true;
        }
        if (tracing) {
            trace.dump(context->time());
            if (context->time() >= to) {
                trace.close();
                tracing = false;
                traced = true;
            }
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    top->final();

    // a window that the run did not reach is an error
    if (tracing) {
        trace.close();
    }
    if (!file.empty() && !traced) {
        std::fprintf(stderr, "main: the run ended before %.1f ns, the end of the VCD window\n", to / 1000.0);
        return 3;
    }
    return 0;
}
