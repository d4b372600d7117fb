// Replay driver that records the netlist's activity over one time window
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vport_replay.h"
#include "verilated.h"
#if VM_TRACE_SAIF
#include "verilated_saif_c.h"
using ActivityTrace = VerilatedSaifC;
#else
#include "verilated_vcd_c.h"
using ActivityTrace = VerilatedVcdC;
#endif

static double plusarg_ns(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context->commandArgsPlusMatch((std::string{name} + "=").c_str());
    if (match.rfind(prefix, 0) != 0) {
        std::fprintf(stderr, "error: +%s=NS is required\n", name);
        std::exit(2);
    }
    return std::atof(match.c_str() + prefix.size());
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vport_replay> top{new Vport_replay{context.get(), "TOP"}};

    // Window in simulator time units
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(plusarg_ns(context.get(), "activity_from_ns") * units_per_ns);
    const uint64_t to = std::llround(plusarg_ns(context.get(), "activity_to_ns") * units_per_ns);
    const std::string path = context->commandArgsPlusMatch("activity_file=");
    if (path.size() <= 15 || to <= from) {
        std::fprintf(stderr, "error: +activity_file=PATH and a window with to above from are required\n");
        return 2;
    }

    // The dump starts at time zero so that the reader's span is the window alone
    std::unique_ptr<ActivityTrace> trace;
    bool closed = false;
    uint64_t first = 0;
    uint64_t last = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!trace && !closed && now >= from) {
            trace.reset(new ActivityTrace);
            top->trace(trace.get(), 99);
            trace->open(path.c_str() + 15);
            first = now;
        }
        if (trace) {
            const uint64_t end = now < to ? now : to;
            trace->dump(end - first);
            last = end;
            if (now >= to) {
                trace->close();
                trace.reset();
                closed = true;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (trace) {
        trace->close();
    }
    std::printf("ACTIVITY window %.3f to %.3f ns, %s\n", first / units_per_ns, last / units_per_ns,
                closed ? "complete" : "cut short");
    return 0;
}
