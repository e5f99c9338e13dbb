#include "verilated.h"
#include "verilated_cov.h"

#include <cstdlib>
#include <memory>
#include <string>
#include <unistd.h>

#define STRINGIFY_TEXT(text) #text
#define STRINGIFY(text) STRINGIFY_TEXT(text)
#include STRINGIFY(COVERAGE_TOP.h)

int main(int argc, char** argv)
{
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<COVERAGE_TOP> top{new COVERAGE_TOP{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // One file per run, because a suite runs its builds one after another from the same folder
    std::string name = "coverage.dat";
    if (const char* directory = std::getenv("TB_COVERAGE_DIR"))
        name = std::string(directory) + "/" + STRINGIFY(COVERAGE_TOP) + "_" + std::to_string(getpid()) + ".dat";
    context->coveragep()->write(name);
    context->statsPrintSummary();
    return 0;
}
