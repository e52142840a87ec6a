// Windowed activity dump of the bench

#include "Vkickapoo_rti_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

namespace {

// Return the value of +name=value, or an empty string
std::string plusarg(int argc, char** argv, const char* name) {
    const std::string prefix = std::string("+") + name + "=";
    for (int index = 1; index < argc; ++index) {
        if (std::strncmp(argv[index], prefix.c_str(), prefix.size()) == 0)
            return argv[index] + prefix.size();
    }
    return "";
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vkickapoo_rti_tb>(context.get());

    // Read the window
    const std::string saif_path = plusarg(argc, argv, "saif");
    const std::string from_text = plusarg(argc, argv, "saif_from_ns");
    const std::string to_text = plusarg(argc, argv, "saif_to_ns");
    const bool windowed = !saif_path.empty();
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    uint64_t from = 0;
    uint64_t to = 0;
    if (windowed) {
        if (from_text.empty() || to_text.empty()) {
            std::fprintf(stderr, "power_sim: +saif needs +saif_from_ns and +saif_to_ns\n");
            return 2;
        }
        from = static_cast<uint64_t>(std::llround(std::atof(from_text.c_str()) * units_per_ns));
        to = static_cast<uint64_t>(std::llround(std::atof(to_text.c_str()) * units_per_ns));
        if (to <= from) {
            std::fprintf(stderr, "power_sim: empty window from %s to %s ns\n",
                         from_text.c_str(), to_text.c_str());
            return 2;
        }
    }

    // Run the bench and trace the window only. The SAIF writer counts the
    // first dump of every bit at 1 as a toggle, so a probe file is written
    // with that one dump, and the caller subtracts its counts. The main
    // file's times count from the window's start, because the writer gives
    // the last dump time as the duration.
    VerilatedSaifC probe;
    VerilatedSaifC saif;
    bool tracing = false;
    bool traced = false;
    uint64_t last_dump = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (windowed && !tracing && !traced && now >= from) {
            bench->trace(&probe, 99);
            probe.open((saif_path + ".probe").c_str());
            probe.dump(0);
            probe.close();
            bench->trace(&saif, 99);
            saif.open(saif_path.c_str());
            tracing = true;
            std::printf("power_sim: tracing from %.3f ns\n", now / units_per_ns);
            std::fflush(stdout);
        }
        if (tracing) {
            saif.dump(now - from);
            last_dump = now;
        }
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (tracing && next > to) {
            if (to > last_dump) saif.dump(to - from);
            saif.close();
            tracing = false;
            traced = true;
            std::printf("power_sim: tracing to %.3f ns\n", to / units_per_ns);
            std::fflush(stdout);
        }
        context->time(next);
    }
    bench->final();

    // Check that the window was traced whole and the bench finished
    if (tracing) {
        saif.close();
        std::fprintf(stderr, "power_sim: the bench ended inside the window\n");
        return 3;
    }
    if (windowed && !traced) {
        std::fprintf(stderr, "power_sim: the bench ended before the window\n");
        return 3;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "power_sim: the bench ran out of events without $finish\n");
        return 3;
    }
    return 0;
}
