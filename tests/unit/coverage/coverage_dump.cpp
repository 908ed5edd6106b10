// ============================================================================
// coverage_dump.cpp - coverage file of one harness run
// ============================================================================
#include <string>

#include "svdpi.h"
#include "verilated.h"
#include "verilated_cov.h"
#include "verilated_vpi.h"

// The harness takes the run folder as its first argument, and the coverage
// file goes there so that parallel runs never share one file.
extern "C" void coverage_dump_write() {
    std::string path = "coverage.dat";
    s_vpi_vlog_info info;
    if (vpi_get_vlog_info(&info) && info.argc > 1 && info.argv[1][0] != '+')
        path = std::string(info.argv[1]) + "/coverage.dat";
    Verilated::threadContextp()->coveragep()->write(path);
}
