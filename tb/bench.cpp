#include "bench.h"

#include "Vtb_top.h"
// The netlist run leaves out the sweep monitors, and Verilator then writes no DPI header.
#if __has_include("Vtb_top__Dpi.h")
#include "Vtb_top__Dpi.h"
#endif
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"

#include <unistd.h>
#endif

#include <algorithm>
#include <cstdlib>

namespace {

// Field of at most 64 bits from a Verilator wide signal (32-bit words, bit 0 first).
uint64_t wide_bits(const uint32_t* words, unsigned lsb, unsigned width)
{
    unsigned index = lsb / 32, shift = lsb % 32;
    uint64_t value = words[index] >> shift;
    unsigned have = 32 - shift;
    while (have < width) {
        value |= uint64_t(words[++index]) << have;
        have += 32;
    }
    return width == 64 ? value : value & ((uint64_t(1) << width) - 1);
}

void set_wide_bits(uint32_t* words, unsigned lsb, unsigned width, uint64_t value)
{
    while (width) {
        unsigned index = lsb / 32, shift = lsb % 32;
        unsigned take = std::min(width, 32 - shift);
        uint32_t mask = (take == 32 ? 0xFFFFFFFFu : ((1u << take) - 1)) << shift;
        words[index] = (words[index] & ~mask) | (uint32_t(value << shift) & mask);
        value >>= take;
        lsb += take;
        width -= take;
    }
}

// Every test runs in its own process with one bench, whose time the sweep monitors read.
const int64_t* sweep_clock = nullptr;

}  // namespace

// SWEEP MONITOR
std::vector<Bench::Sweep>& Bench::sweeps()
{
    static std::vector<Sweep> list;
    return list;
}

int tb_sweep_register(const char* name)
{
    Bench::sweeps().push_back({name});
    return int(Bench::sweeps().size() - 1);
}

// TB_SLOW_SWEEP names part of one sequencer's path, whose sweep the monitor then slows.
int tb_sweep_slow(int id)
{
    const char* part = std::getenv("TB_SLOW_SWEEP");
    Bench::Sweep& sweep = Bench::sweeps().at(size_t(id));
    sweep.slowed = part && *part && sweep.name.find(part) != std::string::npos;
    return sweep.slowed;
}

void tb_sweep_pass(int id)
{
    Bench::Sweep& sweep = Bench::sweeps().at(size_t(id));
    int64_t now = sweep_clock ? *sweep_clock : 0;
    if (sweep.last_ps >= 0)
        sweep.longest_ps = std::max(sweep.longest_ps, now - sweep.last_ps);
    sweep.last_ps = now;
    ++sweep.passes;
}

unsigned Bench::dirty_slots() const { return top_->mon_dirty_slots; }

Bench::Settings Bench::standard_settings(uint64_t seed)
{
    Settings settings;
    settings.seed = seed;
    settings.hosts[0].ppm = 80;
    settings.hosts[0].jitter_ps = 30;
    settings.hosts[1].ppm = -120;
    settings.hosts[1].jitter_ps = 30;
    settings.hosts[1].half_slip = true;
    settings.hosts[1].start_ps = 3217;
    return settings;
}

Bench::Bench(const Settings& settings)
    : geometry(TB_NDATA), scoreboard(checker, geometry), sdram(checker), config_flash(checker, "config flash", settings.seed),
      settings_(settings),
      context_(std::make_unique<VerilatedContext>()), core_(90e6, 0.0), emmc_clock_(50e6, 0.0),
      tx_(125e6, 0.0), tx90_(125e6, 2000.0), sdram_clock_(90e6, double(settings.sdram_phase_ps)),
      emmc_capture_(50e6, 15000.0)
{
    sweep_clock = &now;
    context_->randReset(0);
    sdram.timing.flight_ps = settings.sdram_flight_ps;
    top_ = std::make_unique<Vtb_top>(context_.get());
    for (unsigned link = 0; link < 2; ++link)
        hosts[link] = std::make_unique<HostLink>(checker, scoreboard, link, settings.hosts[link], settings.seed);
    for (unsigned device = 0; device < geometry.devices(); ++device)
        emmc.push_back(std::make_unique<EmmcDevice>(checker, strprintf("emmc %u", device)));
    line_cmd_.assign(geometry.devices(), true);
    line_dat_.assign(geometry.devices(), 0xFF);
    pad_clock_.assign(geometry.devices(), false);
    pad_reset_.assign(geometry.devices(), true);
    emmc_seen_.assign(geometry.devices(), EmmcDrive{});
    emmc_next_.assign(geometry.devices(), EmmcDrive{});
    emmc_next_time_.assign(geometry.devices(), -1);

#if VM_TRACE
    if (!settings.trace.empty()) {
        context_->traceEverOn(true);
        trace_ = std::make_unique<VerilatedFstC>();
        top_->trace(trace_.get(), 99);
        trace_->open(settings.trace.c_str());
    }
#endif

    top_->rst_board_n = 0;
    top_->pll_a_locked = 0;
    top_->pll_b_locked = 0;
    top_->cfg_miso = 1;
    top_->emmc_cmd_pad_in = uint16_t((1u << geometry.devices()) - 1);
    for (unsigned device = 0; device < geometry.devices(); ++device)
        set_wide_bits(top_->emmc_dat_pad_in.data(), 8 * device, 8, 0xFF);
    evaluate(true, true, true);
}

Bench::~Bench()
{
#if VM_TRACE
    if (trace_)
        trace_->close();
#endif
    top_->final();
#if VM_COVERAGE
    // One file per process id, because every case runs in its own child process
    if (const char* directory = std::getenv("TB_COVERAGE_DIR"))
        context_->coveragep()->write(strprintf("%s/tb_%d.dat", directory, int(getpid())));
#endif
}

bool Bench::flash_ready() const
{
    for (const auto& device : emmc)
        if (!device->ready() && !device->dead())
            return false;
    return true;
}

std::vector<const EmmcDevice*> Bench::devices() const
{
    std::vector<const EmmcDevice*> list;
    for (const auto& device : emmc)
        list.push_back(device.get());
    return list;
}

void Bench::replace_device(unsigned device)
{
    emmc[device]->replace();
    emmc_seen_[device] = EmmcDrive{};
    emmc_next_[device] = EmmcDrive{};
    emmc_next_time_[device] = -1;
}

void Bench::board_reset(int64_t duration_ps)
{
    top_->rst_board_n = 0;
    top_->pll_a_locked = 0;
    top_->pll_b_locked = 0;
    pll_locked_ = false;
    reset_release_ps_ = now + duration_ps;
    scoreboard.board_reset(now);
    sdram.power_cycle(now);
    evaluate(true, true, true);
}

SdramPins Bench::sdram_pins() const
{
    SdramPins pins;
    pins.cke = top_->sdram_cke;
    pins.cs_n = top_->sdram_cs_n;
    pins.ras_n = top_->sdram_ras_n;
    pins.cas_n = top_->sdram_cas_n;
    pins.we_n = top_->sdram_we_n;
    pins.ba = top_->sdram_ba;
    pins.a = top_->sdram_a;
    pins.dqm = top_->sdram_dqm;
    pins.dq_oe = top_->sdram_dq_pad_oe;
    const uint32_t* words = top_->sdram_dq_pad_out.data();
    pins.dq = {wide_bits(words, 0, 64), uint8_t(wide_bits(words, 64, 8))};
    return pins;
}

void Bench::apply_sdram_drives(int64_t until_ps)
{
    bool changed = false;
    while (!sdram.drives.empty() && sdram.drives.front().time_ps <= until_ps) {
        sdram.apply_drive(sdram.drives.front());
        if (sdram.drives.front().enable)
            dq_line_ = sdram.drives.front().value;
        sdram.drives.pop_front();
        changed = true;
    }
    if (changed)
        resolve_sdram();
}

// The FPGA and the SDRAM must never drive DQ together. An undriven bus keeps its last value.
void Bench::resolve_sdram()
{
    bool fpga = top_->sdram_dq_pad_oe;
    if (fpga && sdram.driving() && !contention_reported_) {
        contention_reported_ = true;
        checker.fail(now, "sdram bus", "DQ driven by the FPGA and the SDRAM at once");
    }
    if (fpga && !sdram.driving()) {
        const uint32_t* words = top_->sdram_dq_pad_out.data();
        dq_line_ = {wide_bits(words, 0, 64), uint8_t(wide_bits(words, 64, 8))};
    }
    uint32_t* in = top_->sdram_dq_pad_in.data();
    set_wide_bits(in, 0, 64, dq_line_.data);
    set_wide_bits(in, 64, 8, dq_line_.check);
}

// Every CMD and DAT line has a pull-up. A device samples the lines as they were before the clock edge
// that reached it, then drives its own answer.
void Bench::resolve_emmc(bool clock_rose[])
{
    const uint32_t* dat_out = top_->emmc_dat_pad_out.data();
    uint32_t* dat_in = top_->emmc_dat_pad_in.data();
    uint16_t cmd_in = 0;
    for (unsigned ch = 0; ch < geometry.devices(); ++ch) {
        EmmcDevice& device = *emmc[ch];
        bool reset = top_->emmc_rst_n >> ch & 1;
        if (reset != pad_reset_[ch]) {
            pad_reset_[ch] = reset;
            device.set_reset(now, reset);
        }
        // An answer that is due goes onto the lines before the next edge is taken, so an answer is never
        // overwritten by the one that follows it 20 ns later.
        if (emmc_next_time_[ch] >= 0 && now >= emmc_next_time_[ch]) {
            emmc_seen_[ch] = emmc_next_[ch];
            emmc_next_time_[ch] = -1;
        }
        if (clock_rose[ch]) {
            device.clock_rise(now, line_cmd_[ch], line_dat_[ch]);
            emmc_next_[ch] = EmmcDrive{device.cmd_oe, device.cmd_out, device.dat_oe, device.dat_out};
            emmc_next_time_[ch] = now + emmc_answer_ps;
        }
        const EmmcDrive& seen = emmc_seen_[ch];

        bool host_cmd_oe = top_->emmc_cmd_pad_oe >> ch & 1;
        bool host_cmd = top_->emmc_cmd_pad_out >> ch & 1;
        bool host_dat_oe = top_->emmc_dat_pad_oe >> ch & 1;
        uint8_t host_dat = uint8_t(wide_bits(dat_out, 8 * ch, 8));
        if (host_cmd_oe && seen.cmd_oe)
            checker.fail(now, device.name(), "CMD driven by the FPGA and the device at once");
        if (host_dat_oe && seen.dat_oe)
            checker.fail(now, device.name(), strprintf("DAT driven by the FPGA and the device at once (device lines 0x%02x)",
                                                       seen.dat_oe));
        // The device samples the lines with its own drive as it is now; the FPGA sees the device's drive
        // as it arrives at its pads.
        line_cmd_[ch] = host_cmd_oe ? host_cmd : device.cmd_oe ? device.cmd_out : true;
        uint8_t device_now = uint8_t(device.dat_oe & device.dat_out) | uint8_t(~device.dat_oe);
        line_dat_[ch] = host_dat_oe ? host_dat : device_now;
        bool pad_cmd = host_cmd_oe ? host_cmd : seen.cmd_oe ? seen.cmd_out : true;
        uint8_t device_seen = uint8_t(seen.dat_oe & seen.dat_out) | uint8_t(~seen.dat_oe);
        uint8_t pad_dat = host_dat_oe ? host_dat : device_seen;
        cmd_in |= uint16_t(pad_cmd) << ch;
        set_wide_bits(dat_in, 8 * ch, 8, pad_dat);
    }
    top_->emmc_cmd_pad_in = cmd_in;
}

// Pads only change on their own domain's clock, so each side is looked at only when that clock moved.
void Bench::evaluate(bool emmc_moved, bool core_moved, bool tx_moved)
{
    top_->eval();
    ++evaluations;

    uint8_t resets = top_->reset_probe;
    if (resets != resets_seen_) {
        uint8_t changed = resets ^ resets_seen_;
        resets_seen_ = resets;
        for (unsigned domain = 0; domain < 5; ++domain)
            if ((changed >> domain & 1) && on_reset)
                on_reset(domain, resets >> domain & 1);
    }
    if (after_evaluate)
        after_evaluate();
#if VM_TRACE
    if (trace_)
        trace_->dump(uint64_t(now));
#endif

    if (emmc_moved) {
        bool clock_rose[16] = {};
        for (unsigned ch = 0; ch < geometry.devices(); ++ch) {
            bool level = top_->emmc_clk >> ch & 1;
            clock_rose[ch] = level && !pad_clock_[ch];
            pad_clock_[ch] = level;
        }
        resolve_emmc(clock_rose);
    }
    if (core_moved) {
        resolve_sdram();
        config_flash.pins(now, top_->cfg_cs_n, top_->cfg_sck, top_->cfg_mosi, top_->cfg_wp_n, top_->cfg_hold_n);
        top_->cfg_miso = config_flash.miso();
    }
    if (tx_moved) {
        hosts[0]->return_pins(now, top_->tx_a_clk, top_->tx_a_data);
        hosts[1]->return_pins(now, top_->tx_b_clk, top_->tx_b_data);
    }
}

void Bench::step()
{
    // Progress, so a run stopped by its wall-clock limit still shows how far it got
    if (now >= next_progress_ps) {
        std::printf("progress %.1f ms: host A sent %llu acks %llu, host B sent %llu acks %llu\n", now / 1e9,
                    (unsigned long long)hosts[0]->frames_sent, (unsigned long long)hosts[0]->acks_received,
                    (unsigned long long)hosts[1]->frames_sent, (unsigned long long)hosts[1]->acks_received);
        std::fflush(stdout);
        next_progress_ps += 1000000000;
    }
    int64_t time = std::min({core_.next_edge(), emmc_clock_.next_edge(), emmc_capture_.next_edge(), tx_.next_edge(),
                             tx90_.next_edge(), sdram_clock_.next_edge(), hosts[0]->next_edge(),
                             hosts[1]->next_edge()});
    if (!sdram.drives.empty())
        time = std::min(time, sdram.drives.front().time_ps);
    if (top_->rst_board_n == 0)
        time = std::min(time, reset_release_ps_);
    if (!pll_locked_ && top_->rst_board_n)
        time = std::min(time, pll_lock_at_ps_);
    for (const Action& action : actions_)
        time = std::min(time, action.time_ps);
    now = time;

    // SCHEDULED ACTIONS
    for (size_t n = 0; n < actions_.size();) {
        if (actions_[n].time_ps <= now) {
            auto run = std::move(actions_[n].run);
            actions_.erase(actions_.begin() + long(n));
            run();
        } else {
            ++n;
        }
    }

    // BOARD RESET AND PLL LOCK
    bool pins_changed = false;
    if (!top_->rst_board_n && now >= reset_release_ps_) {
        top_->rst_board_n = 1;
        pll_lock_at_ps_ = now + settings_.pll_lock_ps;
        pins_changed = true;
    }
    if (top_->rst_board_n && !pll_locked_ && now >= pll_lock_at_ps_) {
        pll_locked_ = true;
        top_->pll_a_locked = 1;
        top_->pll_b_locked = 1;
        pins_changed = true;
    }

    // SDRAM: bus events, then the clock edge sampling the registered pins
    apply_sdram_drives(now);
    bool sdram_moved = false;
    if (sdram_clock_.next_edge() == now) {
        bool rising = sdram_clock_.advance();
        top_->clk_sdram = rising;
        sdram_moved = true;
        if (rising)
            sdram.clock(now, sdram_pins());
    }

    // HOST LINKS
    bool host_moved = false;
    for (unsigned link = 0; link < 2; ++link)
        if (hosts[link]->next_edge() == now) {
            hosts[link]->edge(now);
            host_moved = true;
        }
    top_->rx_a_clk = hosts[0]->rx_clk();
    top_->rx_a_data = hosts[0]->rx_data();
    top_->rx_b_clk = hosts[1]->rx_clk();
    top_->rx_b_data = hosts[1]->rx_data();

    // DEVICE CLOCKS
    bool core_moved = false, emmc_moved = false, tx_moved = false;
    if (core_.next_edge() == now) {
        top_->clk_core = core_.advance();
        core_moved = true;
    }
    if (emmc_clock_.next_edge() == now) {
        top_->clk_emmc = emmc_clock_.advance();
        emmc_moved = true;
    }
    if (emmc_capture_.next_edge() == now) {
        top_->clk_emmc_capture = emmc_capture_.advance();
        emmc_moved = true;
    }
    if (tx_.next_edge() == now) {
        top_->clk_tx = tx_.advance();
        tx_moved = true;
    }
    if (tx90_.next_edge() == now) {
        top_->clk_tx90 = tx90_.advance();
        tx_moved = true;
    }
    if (pins_changed || host_moved || core_moved || emmc_moved || tx_moved || sdram_moved)
        evaluate(emmc_moved || pins_changed, core_moved || pins_changed || sdram_moved, tx_moved || pins_changed);

    // SDRAM TRAFFIC
    if (core_moved && top_->clk_core) {
        ++traffic.core_cycles;
        for (unsigned port = 0; port < 4; ++port) {
            traffic.write_words[port] += top_->mon_sd_wr_pull >> port & 1;
            traffic.read_words[port] += top_->mon_sd_rd_valid >> port & 1;
        }
        traffic.scrub_bursts += top_->mon_scrub_beat && top_->mon_scrub_index == 7;
        traffic.engine_commands += top_->mon_engine_command;
        traffic.engine_results += top_->mon_engine_done;
        traffic.engine_flushes += top_->mon_engine_flush;
        traffic.rebuild_lock_waits += top_->mon_rebuild_lock_wait;
        traffic.loader_busy_half += top_->mon_loader_busy_half;
        if (top_->mon_loader_overrun)
            checker.fail(now, "stripe engine", "a chunk is loaded into a ring half that its device still writes");
        uint64_t busy = traffic.engine_commands - traffic.engine_results;
        ++traffic.engine_cycles[std::min<uint64_t>(busy, 2)];
    }
}

void Bench::run_for(int64_t duration_ps)
{
    int64_t end = now + duration_ps;
    while (now < end)
        step();
}

bool Bench::run_until(const std::function<bool()>& done, int64_t timeout_ps, const std::string& what)
{
    int64_t end = now + timeout_ps;
    unsigned count = 0;
    while (true) {
        if ((++count & 63) == 1 && done())
            return true;
        if (now > end) {
            if (done())
                return true;
            checker.fail(now, "bench", "timeout waiting for " + what);
            return false;
        }
        step();
    }
}
