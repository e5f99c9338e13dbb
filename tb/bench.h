#pragma once

#include "checker.h"
#include "clock_source.h"
#include "emmc_device.h"
#include "host_link.h"
#include "hr_ref.h"
#include "scoreboard.h"
#include "sdram_model.h"
#include "spi_flash.h"

#include <functional>
#include <memory>
#include <string>
#include <vector>

#ifndef TB_NDATA
#define TB_NDATA 8
#endif

class Vtb_top;
class VerilatedContext;
class VerilatedFstC;

// The verilated tb_top with its clocks and every device model on its pins. Time runs in picoseconds
// from one clock edge (or bus event) to the next, and the RTL is evaluated at every clock edge.
class Bench {
public:
    struct Settings {
        uint64_t seed = 1;
        HostLink::Settings hosts[2];
        int64_t sdram_phase_ps = 7500;       // clk_sdram 243 degrees behind clk_core, as on the device top
        int64_t sdram_flight_ps = 5300;      // SDRAM clock out and read word back, pads and board
        int64_t pll_lock_ps = 5'000'000;     // after the reset pin is released
        std::string trace;                   // FST file name, empty for none
    };

    // Two drifting host clocks, link B slipping half a bit, and the device top's SDRAM clock phase
    static Settings standard_settings(uint64_t seed);

    explicit Bench(const Settings& settings);
    ~Bench();

    Checker checker;
    hr::Geometry geometry;
    Scoreboard scoreboard;
    SdramModel sdram;
    SpiFlash config_flash;
    std::unique_ptr<HostLink> hosts[2];
    std::vector<std::unique_ptr<EmmcDevice>> emmc;
    int64_t now = 0;
    int64_t next_progress_ps = 1000000000;   // a progress line each simulated millisecond

    void step();
    void run_for(int64_t duration_ps);
    bool run_until(const std::function<bool()>& done, int64_t timeout_ps, const std::string& what);
    void board_reset(int64_t duration_ps);
    void at(int64_t time_ps, std::function<void()> action) { actions_.push_back({time_ps, std::move(action)}); }

    void replace_device(unsigned device);   // a blank device on that channel, answers in flight dropped

    // Called in the evaluation in which a domain reset (bit of reset_probe) is asserted or released.
    std::function<void(unsigned domain, bool released)> on_reset;
    // The upset campaign mirrors every evaluation into a second model.
    Vtb_top& model() { return *top_; }
    std::function<void()> after_evaluate;

    // MONITORS
    // SDRAM words per port, counted at every rising clk_core edge, and the completed sweeps of every
    // RAM scrub sequencer, which report themselves through the sweep monitor bound into them.
    struct Traffic {
        uint64_t write_words[4] = {}, read_words[4] = {};
        uint64_t scrub_bursts = 0, core_cycles = 0;
        uint64_t engine_commands = 0, engine_results = 0, engine_flushes = 0;
        uint64_t rebuild_lock_waits = 0;     // a rebuild stripe refused its lock
        uint64_t loader_busy_half = 0;       // clocks a full-stripe chunk waits for its ring half
        uint64_t engine_cycles[3] = {};   // core cycles with 0, 1 and 2 or more commands in the stripe engine
    };
    struct Sweep {
        std::string name;
        uint64_t passes = 0;
        int64_t last_ps = -1;
        int64_t longest_ps = 0;   // between two passes
        bool slowed = false;      // planted slow sweep
    };
    Traffic traffic;
    static std::vector<Sweep>& sweeps();
    unsigned dirty_slots() const;

    bool links_up() const { return hosts[0]->up() && hosts[1]->up(); }
    bool flash_ready() const;
    std::vector<const EmmcDevice*> devices() const;
    uint64_t evaluations = 0;

private:
    struct Action {
        int64_t time_ps;
        std::function<void()> run;
    };

    void evaluate(bool emmc_moved, bool core_moved, bool tx_moved);
    void resolve_emmc(bool clock_rose[]);
    void resolve_sdram();
    void apply_sdram_drives(int64_t until_ps);
    SdramPins sdram_pins() const;

    Settings settings_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
#if VM_TRACE
    std::unique_ptr<VerilatedFstC> trace_;
#endif
    ClockSource core_, emmc_clock_, tx_, tx90_, sdram_clock_, emmc_capture_;
    int64_t reset_release_ps_ = 1'000'000;
    int64_t pll_lock_at_ps_ = 0;
    bool pll_locked_ = false;
    std::vector<Action> actions_;
    uint8_t resets_seen_ = 0;

    // Board-side state of the shared lines
    std::vector<bool> line_cmd_;
    std::vector<uint8_t> line_dat_;
    std::vector<bool> pad_clock_, pad_reset_;

    // Device outputs as seen at the FPGA's input pads: a device's answer to a pad clock edge arrives
    // emmc_answer_ps later (FPGA output delay, board both ways, device output delay).
    struct EmmcDrive {
        bool cmd_oe = false, cmd_out = true;
        uint8_t dat_oe = 0, dat_out = 0xFF;
    };
    static constexpr int64_t emmc_answer_ps = 16000;
    std::vector<EmmcDrive> emmc_seen_, emmc_next_;
    std::vector<int64_t> emmc_next_time_;
    hr::Word72 dq_line_{};
    bool contention_reported_ = false;
};
