// Workload run of the gate netlist with toggle counts written as SAIF
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_bench.h"

int main(int argc, char** argv) {
    const char* saif_path = std::getenv("POWER_SAIF");
    if (!saif_path) {
        std::fprintf(stderr, "POWER_SAIF is not set\n");
        return 2;
    }

    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_bench> top{new Vpower_bench{context.get(), ""}};
    VerilatedSaifC saif;
    top->trace(&saif, 99);
    saif.open(saif_path);

    // Event loop of a timed bench
    while (!context->gotFinish()) {
        top->eval();
        saif.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    saif.close();
    std::printf("POWER SIM END %llu ps\n", static_cast<unsigned long long>(context->time()));
    return context->gotFinish() ? 0 : 3;
}
