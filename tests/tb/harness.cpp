// ============================================================================
// harness.cpp - pin-level harness of the device images
// ============================================================================
#include <algorithm>
#include <cstdarg>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <limits>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vdevice.h"
#include "verilated.h"
#include "verilated_syms.h"
#include "usb_fifo.h"
#include "loopback.h"

// Every image is built with --prefix Vdevice, and TB_TOP names its top module.
#ifndef TB_TOP
#define TB_TOP passthrough_top
#endif
#define TB_QUOTE(name) #name
#define TB_NAME(name) TB_QUOTE(name)

static const int64_t NEVER = std::numeric_limits<int64_t>::max();
static const double BIT_PS = 2000.0;
static const int IO_BITS = 66;

// ----------------------------------------------------------------------------
// Run state
// ----------------------------------------------------------------------------

static std::vector<std::string> errors;

static void error(const std::string& text) {
    if (errors.size() < 200)
        errors.push_back(text);
}

static std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
static std::string format(const char* fmt, ...) {
    char buffer[1024];
    va_list args;
    va_start(args, fmt);
    vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    return buffer;
}

// ----------------------------------------------------------------------------
// Input direction: forwarded clock and eight lanes
// ----------------------------------------------------------------------------

struct Stop {
    int64_t t = 0;
    double duration_ps = 0;
};

struct InputDirection {
    std::string name;
    std::vector<uint8_t> bits;
    double start_ps = 0;
    double ppm_low = 0;
    double ppm_high = 0;
    double drift_bits = 1e6;
    std::vector<Stop> stops;

    std::vector<int64_t> boundary;
    std::vector<int64_t> center;
    std::vector<int64_t> stop_ps;      // when each stop begins
    std::vector<int64_t> start_ps_after;

    int64_t next_data = 0;
    int64_t next_edge = 0;
    uint8_t data = 0;
    uint8_t clock = 0;

    double ppm_at(int64_t t) const {
        double phase = std::fmod((double)t / drift_bits, 1.0);
        double tri = phase < 0.5 ? 2.0 * phase : 2.0 - 2.0 * phase;
        return ppm_low + (ppm_high - ppm_low) * tri;
    }

    void build_timing() {
        int64_t length = bits.size();
        boundary.resize(length);
        center.resize(length);
        double now = start_ps;
        size_t stop = 0;
        for (int64_t t = 0; t < length; t++) {
            if (stop < stops.size() && stops[stop].t == t) {
                stop_ps.push_back(llround(now));
                now += stops[stop].duration_ps;
                start_ps_after.push_back(llround(now));
                stop++;
            }
            double period = BIT_PS / (1.0 + ppm_at(t) * 1e-6);
            boundary[t] = llround(now);
            center[t] = llround(now + period / 2);
            now += period;
        }
    }

    int64_t next_time() const {
        int64_t when = NEVER;
        if (next_data < (int64_t)bits.size())
            when = boundary[next_data];
        if (next_edge < (int64_t)bits.size())
            when = std::min(when, center[next_edge]);
        return when;
    }

    void apply(int64_t now) {
        while (next_data < (int64_t)bits.size() && boundary[next_data] <= now)
            data = bits[next_data++];
        while (next_edge < (int64_t)bits.size() && center[next_edge] <= now)
            clock = (next_edge++ & 1) ? 0 : 1;
    }

    int64_t end_ps() const {
        return bits.empty() ? 0 : boundary.back() + (int64_t)BIT_PS;
    }
};

// Input bit index seen at a given time, interpolated between bit centers.
struct GridLookup {
    const InputDirection* input = nullptr;
    int64_t cursor = 0;

    enum Kind { Before, Mapped, Gap, After };

    Kind find(int64_t when, double& position) {
        const std::vector<int64_t>& c = input->center;
        int64_t length = c.size();
        if (length < 2)
            return Before;
        // half a bit either side of the driven bits still has a position
        if (when < c[0]) {
            if (c[0] - when > BIT_PS / 2)
                return Before;
            position = (double)(when - c[0]) / BIT_PS;
            cursor = 0;
            return Mapped;
        }
        while (cursor > 0 && c[cursor] > when)
            cursor--;
        while (cursor + 1 < length && c[cursor + 1] <= when)
            cursor++;
        if (cursor + 1 >= length) {
            if (when - c[cursor] > BIT_PS / 2)
                return After;
            position = cursor + (double)(when - c[cursor]) / BIT_PS;
            return Mapped;
        }
        double span = (double)(c[cursor + 1] - c[cursor]);
        if (span <= 1.5 * BIT_PS) {
            position = cursor + (when - c[cursor]) / span;
            return Mapped;
        }
        // beside a stopped clock only the half bit next to a driven bit has a position
        if (when - c[cursor] <= BIT_PS / 2) {
            position = cursor + (when - c[cursor]) / BIT_PS;
            return Mapped;
        }
        if (c[cursor + 1] - when <= BIT_PS / 2) {
            position = cursor + 1 - (c[cursor + 1] - when) / BIT_PS;
            return Mapped;
        }
        return Gap;
    }

    int64_t floor_t(int64_t when) {
        double position = 0;
        Kind kind = find(when, position);
        if (kind == Before)
            return -1;
        if (kind == After)
            return input->center.size() - 1;
        return cursor;
    }

    int64_t ceil_t(int64_t when) {
        double position = 0;
        Kind kind = find(when, position);
        if (kind == Before)
            return 0;
        if (kind == After)
            return input->center.size();
        return input->center[cursor] == when ? cursor : cursor + 1;
    }
};

// ----------------------------------------------------------------------------
// Output capture
// ----------------------------------------------------------------------------

struct GapBit {
    int64_t when;
    uint8_t data;
};

struct OutputDirection {
    std::string name;
    GridLookup grid;
    int64_t sample_offset_ps = 0;

    std::vector<uint8_t> data;
    std::vector<uint8_t> valid;
    std::vector<uint8_t> duplicate;
    std::vector<int8_t> phase;
    std::vector<GapBit> gap;

    uint8_t last_clock = 0;
    uint8_t last_data = 0;
    int64_t last_change = -NEVER / 2;
    int64_t last_sample = -NEVER / 2;
    int64_t min_setup = NEVER;
    int64_t min_hold = NEVER;
    int64_t edges = 0;
    int64_t before = 0;
    int64_t after = 0;
    std::vector<int64_t> pending;

    void note_data(int64_t now, uint8_t value) {
        if (value == last_data)
            return;
        last_data = value;
        last_change = now;
        if (now - last_sample < BIT_PS)
            min_hold = std::min(min_hold, now - last_sample);
    }

    void sample(int64_t now) {
        if (now - last_change < BIT_PS)
            min_setup = std::min(min_setup, now - last_change);
        last_sample = now;

        double position = 0;
        GridLookup::Kind kind = grid.find(now, position);
        if (kind == GridLookup::Before) {
            before++;
            return;
        }
        if (kind == GridLookup::After) {
            after++;
            return;
        }
        if (kind == GridLookup::Gap) {
            gap.push_back({now, last_data});
            return;
        }
        int64_t t = llround(position);
        int64_t n = t - IO_BITS;
        if (n < 0) {
            before++;
            return;
        }
        if ((int64_t)data.size() <= n) {
            data.resize(n + 1, 0);
            valid.resize(n + 1, 0);
            duplicate.resize(n + 1, 0);
            phase.resize(n + 1, 0);
        }
        if (valid[n]) {
            duplicate[n] = 0xFF;
            return;
        }
        data[n] = last_data;
        valid[n] = 0xFF;
        phase[n] = (int8_t)lround((position - t) * 100.0);
    }
};

// ----------------------------------------------------------------------------
// Boundary probe
// ----------------------------------------------------------------------------

// Counts core_clk cycles from the end of each core reset or direction restart
// to the first register request and the first receive record at the shell and
// core boundary. The signals are looked up by name at run time, so a renamed
// wire only switches the probe off.
struct BoundaryProbe {
    struct Release {
        std::string what;
        int64_t when_ps;
        int64_t first_request = -1;
        int64_t first_record = -1;
    };

    bool present = false;
    const uint8_t* clock = nullptr;
    const uint8_t* core_rst = nullptr;
    const uint8_t* reg_req = nullptr;
    const uint8_t* run[2] = {nullptr, nullptr};
    const uint8_t* rec_valid[2] = {nullptr, nullptr};

    uint8_t last_clock = 0;
    uint8_t last_rst = 1;
    uint8_t last_run[2] = {0, 0};
    std::vector<Release> releases;
    std::vector<int64_t> cycle;        // cycles since each open release
    static const int64_t WATCH = 64;

    static const uint8_t* find(const VerilatedScope* scope, const char* name) {
        VerilatedVar* var = scope ? scope->varFind(name) : nullptr;
        return var ? (const uint8_t*)var->datap() : nullptr;
    }

    void attach(VerilatedContext* context) {
        const VerilatedScope* scope = context->scopeFind("TOP." TB_NAME(TB_TOP));
        clock = find(scope, "core_clk");
        core_rst = find(scope, "core_rst");
        reg_req = find(scope, "reg_req");
        run[0] = find(scope, "ab_run");
        run[1] = find(scope, "ba_run");
        rec_valid[0] = find(scope, "ab_rec_valid");
        rec_valid[1] = find(scope, "ba_rec_valid");
        present = clock && core_rst && reg_req && run[0] && run[1] && rec_valid[0] && rec_valid[1];
    }

    void sample(int64_t now) {
        if (!present || *clock == last_clock)
            return;
        last_clock = *clock;
        if (!last_clock)
            return;

        // values after the edge hold for the cycle that starts here
        if (last_rst && !*core_rst) {
            releases.push_back({"core_rst", now});
            cycle.push_back(0);
        }
        last_rst = *core_rst;
        for (int d = 0; d < 2; d++) {
            if (!last_run[d] && *run[d]) {
                releases.push_back({d ? "ba_run" : "ab_run", now});
                cycle.push_back(0);
            }
            last_run[d] = *run[d];
        }
        for (size_t i = 0; i < releases.size(); i++) {
            if (cycle[i] > WATCH)
                continue;
            Release& r = releases[i];
            bool record = r.what == "core_rst" ? (*rec_valid[0] || *rec_valid[1])
                                               : *rec_valid[r.what == "ba_run" ? 1 : 0];
            if (r.first_request < 0 && *reg_req)
                r.first_request = cycle[i];
            if (r.first_record < 0 && record)
                r.first_record = cycle[i];
            cycle[i]++;
        }
    }
};

// ----------------------------------------------------------------------------
// Transmit restart probe
// ----------------------------------------------------------------------------

// Records, for every transmit reset of a direction, the CLKDIVF phase found
// and the txb_sclk/txa_sclk cycle of the first time-base strobe (strobe_seen
// rising) counted from the cycle in which phase_ready rises. A strobe in that
// same cycle in the other phase is the alignment that the restart scenarios
// must reach. The probe is switched off when a wire is missing.
struct RestartProbe {
    struct Restart {
        int64_t reset_end_ps = 0;
        int alt = -1;
        int fallback = 0;
        int64_t ready_cycle = -1;
        int64_t strobe_cycle = -1;
    };

    std::string name;
    bool present = false;
    const uint8_t* clock = nullptr;
    const uint8_t* reset = nullptr;
    const uint8_t* phase_ready = nullptr;
    const uint8_t* phase_alt = nullptr;
    const uint8_t* strobe_seen = nullptr;
    const uint8_t* fallback = nullptr;

    uint8_t last_clock = 0;
    uint8_t last_reset = 1;
    uint8_t last_ready = 0;
    uint8_t last_strobe = 0;
    int64_t cycle = 0;
    bool open = false;
    std::vector<Restart> restarts;

    void attach(VerilatedContext* context, const char* instance) {
        std::string path = std::string("TOP." TB_NAME(TB_TOP) ".shell.") + instance + ".timebase";
        const VerilatedScope* scope = context->scopeFind(path.c_str());
        clock = BoundaryProbe::find(scope, "tx_sclk");
        reset = BoundaryProbe::find(scope, "tx_rst");
        phase_ready = BoundaryProbe::find(scope, "phase_ready");
        phase_alt = BoundaryProbe::find(scope, "phase_alt");
        strobe_seen = BoundaryProbe::find(scope, "strobe_seen");
        fallback = BoundaryProbe::find(scope, "fallback");
        present = clock && reset && phase_ready && phase_alt && strobe_seen && fallback;
    }

    void sample(int64_t now) {
        if (!present || *clock == last_clock)
            return;
        last_clock = *clock;
        if (!last_clock)
            return;

        // register values after the rising edge
        if (*reset) {
            last_reset = 1;
            last_ready = 0;
            last_strobe = 0;
            return;
        }
        if (last_reset) {
            restarts.push_back({});
            restarts.back().reset_end_ps = now;
            cycle = 0;
            open = true;
        }
        last_reset = 0;
        cycle++;
        if (!open)
            return;
        Restart& r = restarts.back();
        if (*phase_ready && !last_ready) {
            r.ready_cycle = cycle;
            r.alt = *phase_alt;
            r.fallback = *fallback;
        }
        if (*strobe_seen && !last_strobe && r.strobe_cycle < 0)
            r.strobe_cycle = cycle;
        last_ready = *phase_ready;
        last_strobe = *strobe_seen;
        if (r.ready_cycle >= 0 && r.strobe_cycle >= 0)
            open = false;
    }
};

// ----------------------------------------------------------------------------
// Drive file
// ----------------------------------------------------------------------------

struct Drive {
    uint64_t seed = 1;
    double ref_ppm = 0;
    double usb_ppm = 0;
    double usb_tco_ps = 7000;
    double timeout_us = 200;
    double tail_us = 2;
    int64_t sample_offset_ps = 0;
    std::vector<Command> commands;
};

static uint32_t number(const std::string& text) {
    return (uint32_t)std::stoul(text, nullptr, 0);
}

static bool read_drive(const std::string& path, Drive& drive, InputDirection* inputs, UsbChip& chip) {
    std::ifstream file(path);
    if (!file) {
        error("cannot open " + path);
        return false;
    }
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream words(line);
        std::string key;
        if (!(words >> key) || key[0] == '#')
            continue;
        if (key == "seed") {
            words >> drive.seed;
        } else if (key == "ref_ppm") {
            words >> drive.ref_ppm;
        } else if (key == "usb_ppm") {
            words >> drive.usb_ppm;
        } else if (key == "usb_tco_ps") {
            words >> drive.usb_tco_ps;
        } else if (key == "timeout_us") {
            words >> drive.timeout_us;
        } else if (key == "tail_us") {
            words >> drive.tail_us;
        } else if (key == "sample_offset_ps") {
            words >> drive.sample_offset_ps;
        } else if (key == "usb_stall") {
            std::string which;
            double start;
            int max;
            words >> which >> start >> max;
            if (which == "rxf") {
                chip.rxf_stall_start = start;
                chip.rxf_stall_max = max;
            } else {
                chip.txe_stall_start = start;
                chip.txe_stall_max = max;
            }
        } else if (key == "input") {
            std::string dir;
            words >> dir;
            InputDirection& in = inputs[dir == "ba" ? 1 : 0];
            words >> in.start_ps >> in.ppm_low >> in.ppm_high >> in.drift_bits;
        } else if (key == "stop") {
            std::string dir;
            Stop stop;
            double duration_ns;
            words >> dir >> stop.t >> duration_ns;
            stop.duration_ps = duration_ns * 1000.0;
            inputs[dir == "ba" ? 1 : 0].stops.push_back(stop);
        } else if (key == "cmd") {
            Command command;
            std::string trigger;
            words >> command.index >> trigger;
            if (trigger == "at") {
                std::string dir;
                words >> dir >> command.trigger_t;
                command.trigger = Trigger::AtT;
                command.trigger_dir = dir == "ba" ? 1 : 0;
            } else if (trigger == "after" || trigger == "taken") {
                double ns;
                words >> ns;
                command.trigger = trigger == "after" ? Trigger::After : Trigger::Taken;
                command.after_ps = llround(ns * 1000.0);
            } else {
                command.trigger = Trigger::Next;
            }
            std::string word;
            words >> command.op;
            if (command.op == "write") {
                words >> word;
                command.addr = number(word);
                words >> word;
                command.data = number(word);
            } else if (command.op == "read") {
                words >> word;
                command.addr = number(word);
            } else if (command.op == "burst") {
                words >> word;
                command.addr = number(word);
                words >> command.count;
            } else if (command.op == "raw") {
                while (words >> word)
                    command.raw.push_back((uint8_t)number(word));
                command.no_response = true;
            } else {
                error("unknown command op " + command.op);
                return false;
            }
            while (words >> word)
                if (word == "noresponse")
                    command.no_response = true;
            drive.commands.push_back(command);
        } else if (loopback_line(key, words)) {
        } else {
            error("unknown drive key " + key);
            return false;
        }
    }
    return true;
}

static bool read_bits(const std::string& path, std::vector<uint8_t>& bits) {
    std::ifstream file(path, std::ios::binary);
    if (!file) {
        error("cannot open " + path);
        return false;
    }
    bits.assign(std::istreambuf_iterator<char>(file), std::istreambuf_iterator<char>());
    return true;
}

static void write_bytes(const std::string& path, const void* bytes, size_t size) {
    std::ofstream file(path, std::ios::binary);
    file.write((const char*)bytes, size);
    if (!file)
        error("cannot write " + path);
}

// ----------------------------------------------------------------------------
// Host side of the command protocol
// ----------------------------------------------------------------------------

struct Host {
    std::vector<Command>* commands = nullptr;
    size_t next_push = 0;
    size_t next_taken = 0;
    size_t next_response = 0;
    std::vector<uint8_t> response;
    int64_t last_done_ps = 0;
    uint32_t domain_reset = 0;

    static void encode(Command& c) {
        uint8_t tag = c.index & 0xFF;
        uint8_t lo = c.addr & 0xFF;
        uint8_t hi = (c.addr >> 8) & 0xFF;
        if (c.op == "write")
            c.bytes = {0x57, tag, lo, hi, (uint8_t)c.data, (uint8_t)(c.data >> 8),
                       (uint8_t)(c.data >> 16), (uint8_t)(c.data >> 24)};
        else if (c.op == "read")
            c.bytes = {0x52, tag, lo, hi};
        else if (c.op == "burst")
            c.bytes = {0x42, tag, lo, hi, (uint8_t)c.count};
        else
            c.bytes = c.raw;
    }

    bool all_answered() const {
        for (size_t i = 0; i < next_push; i++)
            if (!(*commands)[i].no_response && !(*commands)[i].done)
                return false;
        return true;
    }

    // push the commands whose trigger has come
    void push_due(int64_t now, GridLookup* grid, UsbChip& chip) {
        while (next_push < commands->size()) {
            Command& c = (*commands)[next_push];
            bool due = false;
            if (c.trigger == Trigger::Next) {
                due = true;
            } else if (c.trigger == Trigger::After) {
                due = all_answered() && now >= last_done_ps + c.after_ps;
            } else if (c.trigger == Trigger::Taken) {
                const Command& previous = (*commands)[next_push - 1];
                due = next_push == 0 ||
                      (previous.bytes_taken == previous.bytes.size() && now >= previous.last_in_ps + c.after_ps);
            } else {
                const std::vector<int64_t>& center = grid[c.trigger_dir].input->center;
                if (c.trigger_t >= (int64_t)center.size()) {
                    error(format("command %d triggers after the end of the input", c.index));
                    c.pushed = c.done = true;
                    next_push++;
                    continue;
                }
                due = now >= center[c.trigger_t];
            }
            if (!due)
                return;
            encode(c);
            for (uint8_t b : c.bytes)
                chip.to_device.push_back(b);
            c.pushed = true;
            c.push_ps = now;
            next_push++;
        }
    }

    void byte_taken(int64_t now) {
        while (next_taken < next_push && (*commands)[next_taken].bytes_taken == (*commands)[next_taken].bytes.size())
            next_taken++;
        if (next_taken >= next_push) {
            error("FIFO chip handed over a byte that no command owns");
            return;
        }
        Command& c = (*commands)[next_taken];
        c.bytes_taken++;
        if (c.bytes_taken == c.bytes.size())
            c.last_in_ps = now;
    }

    void byte_received(int64_t now, uint8_t value) {
        while (next_response < next_push && (*commands)[next_response].no_response)
            next_response++;
        if (next_response >= next_push) {
            error(format("unexpected response byte 0x%02x", value));
            return;
        }
        Command& c = (*commands)[next_response];
        if (response.empty())
            c.first_out_ps = now;
        response.push_back(value);

        size_t need = 4;
        if (c.op == "read")
            need = 8;
        else if (c.op == "burst")
            need = 4 + 4 * (c.count == 0 ? 256 : c.count);
        if (response.size() < need)
            return;

        uint8_t opcode = c.bytes[0];
        if (response[0] != opcode || response[1] != c.bytes[1])
            error(format("command %d: response 0x%02x tag %d, expected 0x%02x tag %d", c.index,
                         response[0], response[1], opcode, c.bytes[1]));
        c.status = response[2];
        for (size_t i = 4; i + 3 < response.size(); i += 4)
            c.words.push_back(response[i] | response[i + 1] << 8 | response[i + 2] << 16 |
                              (uint32_t)response[i + 3] << 24);
        c.done = true;
        c.done_ps = now;
        last_done_ps = now;
        response.clear();
        next_response++;
    }
};

// ----------------------------------------------------------------------------
// Events file
// ----------------------------------------------------------------------------

struct Event {
    int64_t order_ps;
    int sequence;
    std::string json;
};

static std::string window(GridLookup* grid, int64_t from_ps, int64_t to_ps, const std::string& dir,
                          int64_t fixed_t = -1) {
    int64_t lo[2], hi[2];
    for (int d = 0; d < 2; d++) {
        lo[d] = grid[d].floor_t(from_ps);
        hi[d] = grid[d].ceil_t(to_ps);
    }
    int main_dir = dir == "ba" ? 1 : 0;
    if (fixed_t >= 0)
        lo[main_dir] = hi[main_dir] = fixed_t;
    return format("\"dir\": \"%s\", \"t_min\": %" PRId64 ", \"t_max\": %" PRId64
                  ", \"window\": {\"ab\": [%" PRId64 ", %" PRId64 "], \"ba\": [%" PRId64 ", %" PRId64 "]}",
                  dir.c_str(), lo[main_dir], hi[main_dir], lo[0], hi[0], lo[1], hi[1]);
}

static std::string address_dir(uint32_t addr) {
    if (addr >= 0x1000 && addr < 0x2000)
        return "ab";
    if (addr >= 0x2000 && addr < 0x3000)
        return "ba";
    return "both";
}

// ----------------------------------------------------------------------------
// Main loop
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
    if (argc < 2) {
        fprintf(stderr, "usage: %s RUN_DIR\n", argv[0]);
        return 2;
    }
    std::string run = argv[1];
    auto wall_start = std::chrono::steady_clock::now();

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vdevice>(context.get());
    BoundaryProbe probe;
    probe.attach(context.get());
    RestartProbe restart_probes[2];
    restart_probes[0].name = "ab";
    restart_probes[0].attach(context.get(), "txb");
    restart_probes[1].name = "ba";
    restart_probes[1].attach(context.get(), "txa");

    // tick of the simulation in ps
    int precision = context->timeprecision();
    if (precision > -12) {
        fprintf(stderr, "harness: time precision 1e%d s is coarser than 1 ps\n", precision);
        return 2;
    }
    int64_t ticks_per_ps = 1;
    for (int p = precision; p < -12; p++)
        ticks_per_ps *= 10;

    InputDirection inputs[2];
    inputs[0].name = "ab";
    inputs[1].name = "ba";
    UsbChip chip;
    Drive drive;
    bool ok = read_drive(run + "/drive.txt", drive, inputs, chip) &&
              read_bits(run + "/rx_ab.bin", inputs[0].bits) && read_bits(run + "/rx_ba.bin", inputs[1].bits);
    if (!ok) {
        for (auto& e : errors)
            fprintf(stderr, "harness: %s\n", e.c_str());
        return 2;
    }
    chip.seed(drive.seed);
    for (auto& in : inputs)
        in.build_timing();

    GridLookup grid[2];
    OutputDirection outputs[2];
    for (int d = 0; d < 2; d++) {
        grid[d].input = &inputs[d];
        outputs[d].name = inputs[d].name;
        outputs[d].grid.input = &inputs[d];
        outputs[d].sample_offset_ps = drive.sample_offset_ps;
    }

    Host host;
    host.commands = &drive.commands;

    // free-running clocks
    double ref_half = 20000.0 / (1.0 + drive.ref_ppm * 1e-6);
    double usb_half = (1e6 / 60.0) / 2.0 / (1.0 + drive.usb_ppm * 1e-6);
    double ref_next = 5000.0;
    double usb_next = 3000.0;
    uint8_t ref_level = 0;
    uint8_t usb_level = 0;
    int64_t chip_update = NEVER;
    int64_t oe_reaction = NEVER;
    uint8_t oe_seen = 1;
    int64_t overlap_start = -1;
    bool overlap_reported = false;
    uint64_t usb_edges = 0;
    int64_t end_ps = std::max(inputs[0].end_ps(), inputs[1].end_ps()) + (int64_t)(drive.tail_us * 1e6);
    int64_t last_activity = 0;
    bool timed_out = false;

    std::vector<Event> events;
    int sequence = 0;
    for (int d = 0; d < 2; d++)
        for (size_t s = 0; s < inputs[d].stops.size(); s++) {
            int64_t t = inputs[d].stops[s].t;
            std::string dir = inputs[d].name;
            events.push_back({inputs[d].stop_ps[s], sequence++,
                              "{\"op\": \"clock_stop\", " + window(grid, inputs[d].stop_ps[s], inputs[d].stop_ps[s], dir, t) + "}"});
            events.push_back({inputs[d].start_ps_after[s], sequence++,
                              "{\"op\": \"clock_start\", " +
                                  window(grid, inputs[d].start_ps_after[s], inputs[d].start_ps_after[s], dir, t) + "}"});
        }

    top->rxa_clk = 0;
    top->rxb_clk = 0;
    top->rxa_data = 0;
    top->rxb_data = 0;
    top->ref_clk = 0;
    top->usb_clk = 0;
    top->usb_data = 0xFF;
    top->usb_rxf_n = 1;
    top->usb_txe_n = 1;

    int64_t now = 0;
    context->time(0);
    while (!context->gotFinish()) {
        // testbench inputs due now
        inputs[0].apply(now);
        inputs[1].apply(now);
        top->rxa_clk = inputs[0].clock;
        top->rxa_data = inputs[0].data;
        top->rxb_clk = inputs[1].clock;
        top->rxb_data = inputs[1].data;
        if (loopbacks[0].active)
            top->rxa_data = loopbacks[0].data(inputs[0].next_data - 1);
        if (loopbacks[1].active)
            top->rxb_data = loopbacks[1].data(inputs[1].next_data - 1);

        if (llround(ref_next) <= now) {
            ref_level ^= 1;
            top->ref_clk = ref_level;
            ref_next += ref_half;
        }

        if (oe_reaction <= now) {
            chip.drive = top->usb_oe_n == 0;
            oe_reaction = NEVER;
        }
        if (chip_update <= now) {
            chip.update_outputs();
            top->usb_rxf_n = chip.rxf_n;
            top->usb_txe_n = chip.txe_n;
            chip_update = NEVER;
        }

        if (llround(usb_next) <= now) {
            usb_level ^= 1;
            usb_next += usb_half;
            if (usb_level) {
                // FPGA outputs as they stood before the edge
                usb_edges++;
                uint8_t rd_n = top->usb_rd_n;
                uint8_t wr_n = top->usb_wr_n;
                uint8_t oe_n = top->usb_oe_n;
                if (top->usb_siwu_n == 0 && usb_edges > 4)
                    error(format("usb_siwu_n low at %.3f us", now / 1e6));
                if (rd_n == 0 && wr_n == 0 && usb_edges > 4)
                    error(format("RD# and WR# both asserted at %.3f us", now / 1e6));
                if (chip.rxf_n == 0 && rd_n == 0) {
                    if (oe_n != 0 || chip.oe_n_prev_edge != 0)
                        error(format("RD# without OE# asserted one clock earlier at %.3f us", now / 1e6));
                    if (!chip.drive)
                        error(format("read while the chip does not drive the bus at %.3f us", now / 1e6));
                    chip.to_device.pop_front();
                    chip.bytes_in++;
                    host.byte_taken(now);
                    last_activity = now;
                }
                if (chip.txe_n == 0 && wr_n == 0) {
                    if (top->usb_data__en != 0xFF)
                        error(format("WR# with the data bus not driven (enable 0x%02x) at %.3f us",
                                     top->usb_data__en, now / 1e6));
                    chip.bytes_out++;
                    host.byte_received(now, top->usb_data__out);
                    last_activity = now;
                }
                chip.oe_n_prev_edge = oe_n;
                chip_update = now + llround(drive.usb_tco_ps);
                host.push_due(now, grid, chip);
            }
            top->usb_clk = usb_level;
        }

        context->time(now * ticks_per_ps);
        top->eval();

        // bidirectional bus
        for (int pass = 0; pass < 4; pass++) {
            uint8_t enable = top->usb_data__en;
            uint8_t chip_value = chip.drive ? chip.drive_value : 0xFF;
            uint8_t bus = (top->usb_data__out & enable) | (chip_value & ~enable);
            if (bus == top->usb_data)
                break;
            top->usb_data = bus;
            top->eval();
        }
        if (chip.drive && top->usb_data__en) {
            if (overlap_start < 0) {
                overlap_start = now;
                overlap_reported = false;
            } else if (now - overlap_start > 2000 && !overlap_reported) {
                error(format("USB data bus driven from both sides at %.3f us", overlap_start / 1e6));
                overlap_reported = true;
            }
        } else {
            overlap_start = -1;
        }
        if (top->usb_oe_n != oe_seen) {
            oe_seen = top->usb_oe_n;
            oe_reaction = now + 1000;
        }

        probe.sample(now);
        restart_probes[0].sample(now);
        restart_probes[1].sample(now);

        // outputs
        uint8_t clocks[2] = {top->txb_clk, top->txa_clk};
        uint8_t lanes[2] = {top->txb_data, top->txa_data};
        loopbacks[0].sample(top->txa_clk, top->txa_data, inputs[0].next_data - 1);
        loopbacks[1].sample(top->txb_clk, top->txb_data, inputs[1].next_data - 1);
        for (int d = 0; d < 2; d++) {
            OutputDirection& out = outputs[d];
            out.note_data(now, lanes[d]);
            while (!out.pending.empty() && out.pending.front() <= now) {
                out.sample(out.pending.front());
                out.pending.erase(out.pending.begin());
            }
            if (clocks[d] != out.last_clock) {
                out.last_clock = clocks[d];
                out.edges++;
                if (out.sample_offset_ps == 0)
                    out.sample(now);
                else
                    out.pending.push_back(now + out.sample_offset_ps);
            }
        }

        // command timeout
        if (host.next_response < host.next_push) {
            Command& c = drive.commands[host.next_response];
            if (!c.no_response && now - std::max(c.push_ps, last_activity) > (int64_t)(drive.timeout_us * 1e6)) {
                error(format("command %d (%s 0x%04x) got no response within %.0f us", c.index, c.op.c_str(),
                             c.addr, drive.timeout_us));
                timed_out = true;
                break;
            }
        }

        if (now >= end_ps && (host.next_push == drive.commands.size() && host.all_answered()))
            break;
        if (now >= end_ps + (int64_t)(drive.timeout_us * 1e6))
            break;

        // next time step
        int64_t next = std::min(inputs[0].next_time(), inputs[1].next_time());
        next = std::min({next, (int64_t)llround(ref_next), (int64_t)llround(usb_next), chip_update, oe_reaction});
        for (auto& out : outputs)
            if (!out.pending.empty())
                next = std::min(next, out.pending.front());
        if (top->eventsPending())
            next = std::min(next, (int64_t)(top->nextTimeSlot() / ticks_per_ps));
        if (now < end_ps)
            next = std::min(next, end_ps);
        if (next <= now)
            next = now + 1;
        now = next;
    }
    top->final();

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    for (size_t i = 0; i < drive.commands.size(); i++) {
        Command& c = drive.commands[i];
        if (!c.pushed) {
            error(format("command %d was never sent", c.index));
            continue;
        }
        if (c.no_response && c.op != "write")
            continue;
        if (c.no_response) {
            // the end of the window is the first later response, which the
            // bridge can only send once the write has been carried out
            c.first_out_ps = c.last_in_ps + 10000000;
            for (size_t k = i + 1; k < drive.commands.size(); k++)
                if (drive.commands[k].done) {
                    c.first_out_ps = drive.commands[k].first_out_ps;
                    break;
                }
            if (c.last_in_ps < 0) {
                error(format("command %d was not taken by the FPGA", c.index));
                continue;
            }
        } else if (!c.done) {
            error(format("command %d (%s 0x%04x) has no response", c.index, c.op.c_str(), c.addr));
            continue;
        }
        std::string dir = address_dir(c.addr);
        std::string span = window(grid, c.last_in_ps, c.first_out_ps, dir);
        if (c.op == "write" && c.addr == 0x01C) {
            uint32_t changed = c.data ^ host.domain_reset;
            uint32_t set = changed & c.data;
            uint32_t cleared = changed & ~c.data;
            // the host FIFO bit clears itself
            host.domain_reset = c.data & ~0x20u;
            if (set)
                events.push_back({c.last_in_ps, sequence++,
                                  format("{\"op\": \"domain_reset\", \"mask\": %u, \"assert\": true, "
                                         "\"index\": %d, \"status\": %d, ",
                                         set, c.index, c.status) + span + "}"});
            if (cleared)
                events.push_back({c.last_in_ps, sequence++,
                                  format("{\"op\": \"domain_reset\", \"mask\": %u, \"assert\": false, "
                                         "\"index\": %d, \"status\": %d, ",
                                         cleared, c.index, c.status) + span + "}"});
        } else if (c.op == "write") {
            events.push_back({c.last_in_ps, sequence++,
                              format("{\"op\": \"write\", \"addr\": %u, \"data\": %u, \"index\": %d, \"status\": %d, ",
                                     c.addr, c.data, c.index, c.status) + span + "}"});
        } else {
            for (size_t w = 0; w < c.words.size(); w++)
                events.push_back({c.last_in_ps, sequence++,
                                  format("{\"op\": \"read\", \"addr\": %u, \"data\": %u, \"index\": %d, \"status\": %d, ",
                                         c.addr + 4 * (uint32_t)w, c.words[w], c.index, c.status) + span + "}"});
        }
    }
    std::stable_sort(events.begin(), events.end(), [](const Event& a, const Event& b) {
        return a.order_ps != b.order_ps ? a.order_ps < b.order_ps : a.sequence < b.sequence;
    });
    {
        std::ofstream file(run + "/events.json");
        file << "[\n";
        for (size_t i = 0; i < events.size(); i++)
            file << "  " << events[i].json << (i + 1 < events.size() ? ",\n" : "\n");
        file << "]\n";
    }

    for (int d = 0; d < 2; d++) {
        OutputDirection& out = outputs[d];
        std::string base = run + "/tx_" + out.name;
        write_bytes(base + ".bin", out.data.data(), out.data.size());
        write_bytes(base + ".valid", out.valid.data(), out.valid.size());
        write_bytes(base + ".dup", out.duplicate.data(), out.duplicate.size());
        write_bytes(base + ".phase", out.phase.data(), out.phase.size());
        std::ofstream gap(run + "/gap_" + out.name + ".txt");
        for (auto& bit : out.gap)
            gap << bit.when << " " << (int)bit.data << "\n";
    }

    loopback_report(run + "/loopback.json");

    // harness summary
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::ofstream summary(run + "/harness.json");
    summary << "{\n";
    summary << format("  \"sim_us\": %.3f,\n  \"wall_s\": %.1f,\n  \"timed_out\": %s,\n", now / 1e6, wall,
                      timed_out ? "true" : "false");
    summary << format("  \"input_end_us\": %.3f,\n",
                      std::min(inputs[0].end_ps(), inputs[1].end_ps()) / 1e6);
    summary << format("  \"usb\": {\"bytes_in\": %" PRIu64 ", \"bytes_out\": %" PRIu64 ", \"rxf_stall_cycles\": %" PRIu64
                      ", \"txe_stall_cycles\": %" PRIu64 "},\n",
                      chip.bytes_in, chip.bytes_out, chip.rxf_stall_cycles, chip.txe_stall_cycles);
    summary << format("  \"boundary_probe\": %s,\n  \"releases\": [\n", probe.present ? "true" : "false");
    for (size_t i = 0; i < probe.releases.size(); i++) {
        const BoundaryProbe::Release& r = probe.releases[i];
        summary << format("    {\"what\": \"%s\", \"us\": %.4f, \"first_request_cycle\": %" PRId64
                          ", \"first_record_cycle\": %" PRId64 "}%s\n",
                          r.what.c_str(), r.when_ps / 1e6, r.first_request, r.first_record,
                          i + 1 < probe.releases.size() ? "," : "");
    }
    summary << "  ],\n";
    summary << format("  \"restart_probe\": %s,\n  \"tx_restarts\": [\n",
                      restart_probes[0].present && restart_probes[1].present ? "true" : "false");
    bool first_restart = true;
    for (auto& p : restart_probes)
        for (auto& r : p.restarts) {
            summary << format("%s    {\"dir\": \"%s\", \"us\": %.4f, \"alt\": %d, \"fallback\": %d, \"ready_cycle\": %" PRId64
                              ", \"strobe_cycle\": %" PRId64 "}",
                              first_restart ? "" : ",\n", p.name.c_str(), r.reset_end_ps / 1e6, r.alt, r.fallback, r.ready_cycle,
                              r.strobe_cycle);
            first_restart = false;
        }
    summary << "\n  ],\n";
    summary << "  \"outputs\": {\n";
    for (int d = 0; d < 2; d++) {
        OutputDirection& out = outputs[d];
        summary << format("    \"%s\": {\"edges\": %" PRId64 ", \"positions\": %zu, \"gap_bits\": %zu, \"before\": %" PRId64
                          ", \"after\": %" PRId64 ", \"min_setup_ps\": %" PRId64 ", \"min_hold_ps\": %" PRId64 "}%s\n",
                          out.name.c_str(), out.edges, out.data.size(), out.gap.size(), out.before, out.after,
                          out.min_setup == NEVER ? -1 : out.min_setup, out.min_hold == NEVER ? -1 : out.min_hold,
                          d == 0 ? "," : "");
    }
    summary << "  },\n  \"commands\": [\n";
    for (size_t i = 0; i < drive.commands.size(); i++) {
        Command& c = drive.commands[i];
        summary << format("    {\"index\": %d, \"op\": \"%s\", \"addr\": %u, \"data\": %u, \"status\": %d, "
                          "\"push_us\": %.4f, \"in_us\": %.4f, \"out_us\": %.4f, \"done_us\": %.4f, \"words\": [",
                          c.index, c.op.c_str(), c.addr, c.data, c.status, c.push_ps / 1e6, c.last_in_ps / 1e6,
                          c.first_out_ps / 1e6, c.done_ps / 1e6);
        for (size_t w = 0; w < c.words.size(); w++)
            summary << (w ? ", " : "") << c.words[w];
        summary << "]}" << (i + 1 < drive.commands.size() ? ",\n" : "\n");
    }
    summary << "  ],\n  \"errors\": [\n";
    for (size_t i = 0; i < errors.size(); i++) {
        std::string text = errors[i];
        std::replace(text.begin(), text.end(), '"', '\'');
        summary << "    \"" << text << "\"" << (i + 1 < errors.size() ? ",\n" : "\n");
    }
    summary << "  ]\n}\n";
    summary.close();

    for (auto& e : errors)
        fprintf(stderr, "harness: %s\n", e.c_str());
    printf("harness: %.1f us simulated in %.1f s, %zu errors\n", now / 1e6, wall, errors.size());
    return errors.empty() ? 0 : 1;
}
