#include "bench.h"
#include "runner.h"
#include "traffic.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <set>

namespace {

constexpr int64_t US = 1'000'000;
constexpr int64_t MS = 1'000'000'000;
constexpr double MEGA = 1e6;

// Each link offers one sector every 6.4 us, which is 80 MB/s.
constexpr int64_t WRITE_PERIOD_PS = 6'400'000;

// The worst ACK round trip of the link budget is 22.5 us after a 4.3 us frame, so a write acknowledged
// more than 100 us after it was due has waited for the cache.
constexpr int64_t LATE_PS = 100 * US;

constexpr int64_t PROGRESS_PS = 10 * MS;
constexpr int64_t FILL_PS = 2 * MS;

double setting(const char* name, double fallback)
{
    const char* text = std::getenv(name);
    return text && *text ? std::atof(text) : fallback;
}

double rate(double bytes, int64_t span_ps) { return span_ps > 0 ? bytes / (span_ps * 1e-12) / MEGA : 0.0; }

struct Plan {
    const char* title;
    uint32_t stripe_b;   // link B's first stripe, link A starts at stripe 0
    int64_t write_ps;    // how long the hosts write
    int64_t stall_ps;    // flash stall from the first write, 0 for none
};

class RateRun {
public:
    RateRun(const TestOptions& options, const Plan& plan);
    Outcome run();

private:
    struct Source {
        uint32_t next_lba = 0;
        int64_t next_due = 0;
        bool open = false;
        std::vector<int64_t> due;
        std::vector<uint32_t> lbas;
        size_t acks_seen = 0;
    };

    struct Counters {
        int64_t time_ps = 0;
        uint64_t acked_bytes = 0, data_blocks = 0, all_blocks = 0, sdram_bursts = 0, scrub_bursts = 0;
        std::vector<uint64_t> device_blocks;
    };

    struct BlockSeen {
        int64_t time_ps;
        uint16_t position;   // device * 16 + block of the chunk
    };

    static Bench::Settings settings(const TestOptions& options);
    void feed(unsigned link);
    void account();
    void check_batch();
    Counters snapshot();
    void progress(const Counters& last);
    bool run_phase(int64_t until_ps, const std::function<bool()>& done);
    void report_rates(const char* phase, const Counters& from, const Counters& to);
    void report_sweeps();
    std::string name(const std::string& path) const;

    Plan plan_;
    Bench bench_;
    std::mt19937_64 random_;
    uint64_t serial_ = 1;
    Source sources_[2];
    std::chrono::steady_clock::time_point wall_start_ = std::chrono::steady_clock::now();
    double wall_limit_s_;
    int64_t sweep_limit_ps_, sdram_sweep_limit_ps_;
    bool cut_ = false;
    std::vector<std::string> notes_;

    // ACCOUNTING
    uint64_t acked_bytes_ = 0;
    uint64_t late_writes_ = 0;
    int64_t longest_latency_ps_ = 0, first_late_due_ps_ = -1;
    uint64_t data_blocks_ = 0, all_blocks_ = 0;
    std::vector<uint64_t> device_blocks_;
    std::vector<size_t> written_seen_;
    std::map<uint32_t, unsigned> acked_in_stripe_;
    std::map<uint32_t, int64_t> last_ack_;
    std::map<uint32_t, std::vector<BlockSeen>> blocks_;
    std::set<uint32_t> complete_, checked_;
    unsigned batch_failures_ = 0;
    std::vector<std::pair<int64_t, unsigned>> fill_;   // dirty slots every 2 ms
    int64_t full_ps_ = -1;
    int64_t next_progress_ = 0, next_fill_ = 0;
    Counters last_progress_;
};

Bench::Settings RateRun::settings(const TestOptions& options)
{
    return Bench::standard_settings(options.seed);
}

RateRun::RateRun(const TestOptions& options, const Plan& plan)
    : plan_(plan), bench_(settings(options)), random_(options.seed * 31 + 11)
{
    // Shorter runs and planted limits, for trying the harness and its monitors
    int64_t write_ms = int64_t(setting("TB_RATE_MS", 0));
    int64_t stall_ms = int64_t(setting("TB_STALL_MS", 0));
    if (stall_ms && plan_.stall_ps)
        plan_.stall_ps = stall_ms * MS;
    if (write_ms)
        plan_.write_ps = write_ms * MS;
    else if (stall_ms && plan_.stall_ps)
        plan_.write_ps = plan_.stall_ps;
    wall_limit_s_ = setting("TB_RATE_WALL_S", 4 * 3600);
    sweep_limit_ps_ = int64_t(setting("TB_SWEEP_LIMIT_US", 100'000) * US);
    sdram_sweep_limit_ps_ = int64_t(setting("TB_SDRAM_SWEEP_LIMIT_S", 10) * 1e12);
    bench_.next_progress_ps = INT64_MAX;
    device_blocks_.assign(bench_.geometry.devices(), 0);
    written_seen_.assign(bench_.geometry.devices(), 0);
}

RateRun::Counters RateRun::snapshot()
{
    account();
    Counters counters;
    counters.time_ps = bench_.now;
    counters.acked_bytes = acked_bytes_;
    counters.data_blocks = data_blocks_;
    counters.all_blocks = all_blocks_;
    counters.sdram_bursts = bench_.sdram.reads + bench_.sdram.writes;
    counters.scrub_bursts = bench_.traffic.scrub_bursts;
    counters.device_blocks = device_blocks_;
    return counters;
}

std::string RateRun::name(const std::string& path) const
{
    std::string text = path;
    const std::string top = "TOP.tb_top.core.";
    if (text.rfind(top, 0) == 0)
        text = text.substr(top.size());
    if (text.size() > 6 && text.compare(text.size() - 6, 6, ".sweep") == 0)
        text.resize(text.size() - 6);
    return text;
}

void RateRun::feed(unsigned link)
{
    Source& source = sources_[link];
    while (source.open && bench_.now >= source.next_due) {
        bench_.hosts[link]->write(source.next_lba, make_sector(random_, link, serial_++));
        source.due.push_back(source.next_due);
        source.lbas.push_back(source.next_lba);
        ++source.next_lba;
        source.next_due += WRITE_PERIOD_PS;
    }
}

// Takes in the acknowledgements and programmed blocks since the last call.
void RateRun::account()
{
    const hr::Geometry& geometry = bench_.geometry;
    for (unsigned link = 0; link < 2; ++link) {
        Source& source = sources_[link];
        const auto& times = bench_.hosts[link]->write_ack_times;
        for (; source.acks_seen < times.size(); ++source.acks_seen) {
            size_t k = source.acks_seen;
            int64_t latency = times[k] - source.due[k];
            longest_latency_ps_ = std::max(longest_latency_ps_, latency);
            if (latency > LATE_PS) {
                ++late_writes_;
                if (first_late_due_ps_ < 0 || source.due[k] < first_late_due_ps_)
                    first_late_due_ps_ = source.due[k];
            }
            acked_bytes_ += hr::SECTOR_BYTES;
            uint32_t stripe = geometry.locate(source.lbas[k]).stripe;
            last_ack_[stripe] = std::max(last_ack_[stripe], times[k]);
            if (++acked_in_stripe_[stripe] == geometry.sectors_per_stripe())
                complete_.insert(stripe);
        }
    }
    for (unsigned device = 0; device < geometry.devices(); ++device) {
        const auto& written = bench_.emmc[device]->written;
        for (; written_seen_[device] < written.size(); ++written_seen_[device]) {
            const auto& block = written[written_seen_[device]];
            uint32_t stripe = block.sector / hr::CHUNK_SECTORS;
            ++all_blocks_;
            ++device_blocks_[device];
            if (geometry.member(stripe, device) < geometry.ndata)
                ++data_blocks_;
            if (!checked_.count(stripe))
                blocks_[stripe].push_back({block.time_ps, uint16_t(device * hr::CHUNK_SECTORS + block.sector % hr::CHUNK_SECTORS)});
        }
    }
}

// A stripe whose every sector has been acknowledged is checked once every block of all its members
// has been programmed after its last acknowledgement. The sequential streams write each LBA once, so
// no later write can change it.
void RateRun::check_batch()
{
    const unsigned positions = bench_.geometry.devices() * hr::CHUNK_SECTORS;
    std::set<uint32_t> ready;
    for (uint32_t stripe : complete_) {
        auto found = blocks_.find(stripe);
        if (found == blocks_.end())
            continue;
        std::vector<bool> seen(positions, false);
        unsigned count = 0;
        for (const BlockSeen& block : found->second)
            if (block.time_ps > last_ack_[stripe] && !seen[block.position]) {
                seen[block.position] = true;
                ++count;
            }
        if (count == positions)
            ready.insert(stripe);
    }
    if (ready.empty())
        return;
    batch_failures_ += bench_.scoreboard.check_stripes(bench_.devices(), ready, bench_.now);
    for (uint32_t stripe : ready) {
        complete_.erase(stripe);
        blocks_.erase(stripe);
        checked_.insert(stripe);
    }
}

void RateRun::progress(const Counters& last)
{
    Counters now = snapshot();
    int64_t span = now.time_ps - last.time_ps;
    unsigned fewest = UINT32_MAX;
    int64_t longest = 0;
    for (const auto& sweep : Bench::sweeps()) {
        fewest = std::min(fewest, unsigned(sweep.passes));
        longest = std::max({longest, sweep.longest_ps, bench_.now - std::max<int64_t>(sweep.last_ps, 0)});
    }
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    std::printf("progress %.1f ms: acked %.2f MB (A %zu B %zu writes, %.1f MB/s), flushed %.2f MB data %.2f MB in all "
                "(%.1f MB/s data), dirty %u slots, SDRAM %.1f MB/s, scrub %llu bursts, %zu RAM sweeps "
                "(fewest passes %u, longest %.3f ms), late writes %llu, queued A %zu B %zu, stripes checked %zu "
                "(%u failures), wall %.0f s\n",
                bench_.now * 1e-9, acked_bytes_ / MEGA, sources_[0].acks_seen, sources_[1].acks_seen,
                rate(double(now.acked_bytes - last.acked_bytes), span), data_blocks_ * 512.0 / MEGA,
                all_blocks_ * 512.0 / MEGA, rate((now.data_blocks - last.data_blocks) * 512.0, span),
                bench_.dirty_slots(), rate((now.sdram_bursts - last.sdram_bursts) * 64.0, span),
                (unsigned long long)bench_.traffic.scrub_bursts, Bench::sweeps().size(), fewest, longest * 1e-9,
                (unsigned long long)late_writes_, bench_.hosts[0]->queued(), bench_.hosts[1]->queued(),
                checked_.size(), batch_failures_, wall);
    std::fflush(stdout);
}

// Steps until until_ps or done(), with the hosts fed, the fill sampled and progress printed. Returns
// false when the run is cut by its wall-clock limit or stopped by a failure.
bool RateRun::run_phase(int64_t until_ps, const std::function<bool()>& done)
{
    unsigned count = 0;
    while (bench_.now < until_ps) {
        bench_.step();
        if (++count & 31)
            continue;
        feed(0);
        feed(1);
        if (bench_.now >= next_fill_) {
            unsigned dirty = bench_.dirty_slots();
            fill_.push_back({bench_.now, dirty});
            if (full_ps_ < 0 && dirty >= bench_.geometry.slots())
                full_ps_ = bench_.now;
            next_fill_ += FILL_PS;
        }
        if (bench_.now >= next_progress_) {
            account();
            check_batch();
            progress(last_progress_);
            last_progress_ = snapshot();
            next_progress_ += PROGRESS_PS;
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
            if (wall > wall_limit_s_) {
                std::printf("cut: wall-clock limit of %.0f s reached at %.1f ms simulated\n", wall_limit_s_,
                            bench_.now * 1e-9);
                cut_ = true;
                return false;
            }
            if (bench_.checker.count())
                return false;
        }
        if (done && done())
            return true;
    }
    return true;
}

void RateRun::report_rates(const char* phase, const Counters& from, const Counters& to)
{
    int64_t span = to.time_ps - from.time_ps;
    double host = rate(double(to.acked_bytes - from.acked_bytes), span);
    double data = rate((to.data_blocks - from.data_blocks) * 512.0, span);
    double all = rate((to.all_blocks - from.all_blocks) * 512.0, span);
    double lowest = 1e9, highest = 0;
    std::string devices;
    for (size_t device = 0; device < to.device_blocks.size(); ++device) {
        double value = rate((to.device_blocks[device] - from.device_blocks[device]) * 512.0, span);
        lowest = std::min(lowest, value);
        highest = std::max(highest, value);
        devices += strprintf("%s%.1f", device ? " " : "", value);
    }
    double sdram = rate((to.sdram_bursts - from.sdram_bursts) * 64.0, span);
    std::printf("rate: %s %.1f to %.1f ms: hosts acknowledged %.1f MB/s, flushed %.1f MB/s of data and %.1f MB/s "
                "to flash, per device %.1f to %.1f MB/s (%s), SDRAM %.1f MB/s (%.0f%% of 504)\n",
                phase, from.time_ps * 1e-9, to.time_ps * 1e-9, host, data, all, lowest, highest, devices.c_str(), sdram,
                sdram / 504.0 * 100);
    notes_.push_back(strprintf("%s: acknowledged %.1f MB/s, flushed %.1f MB/s data, SDRAM %.1f MB/s", phase, host, data,
                               sdram));
}

void RateRun::report_sweeps()
{
    // RAM SWEEPS
    auto& sweeps = Bench::sweeps();
    if (sweeps.empty())
        bench_.checker.fail(bench_.now, "sweeps", "no RAM scrub sequencer reported itself");
    int64_t worst = 0;
    std::string worst_name;
    unsigned planted = 0;
    for (const auto& sweep : sweeps) {
        int64_t open = bench_.now - std::max<int64_t>(sweep.last_ps, 0);
        int64_t longest = std::max(sweep.longest_ps, open);
        std::printf("sweep %-48s %8llu passes, longest %.3f ms%s\n", name(sweep.name).c_str(),
                    (unsigned long long)sweep.passes, longest * 1e-9, sweep.slowed ? " (planted slow sweep)" : "");
        planted += sweep.slowed;
        if (longest > worst) {
            worst = longest;
            worst_name = name(sweep.name);
        }
        if (longest > sweep_limit_ps_)
            bench_.checker.fail(bench_.now, "sweeps", strprintf("%s: %.3f ms between passes, limit %.3f ms",
                                                                name(sweep.name).c_str(), longest * 1e-9,
                                                                sweep_limit_ps_ * 1e-9));
    }
    const char* slow = std::getenv("TB_SLOW_SWEEP");
    if (slow && *slow && planted == 0)
        bench_.checker.fail(bench_.now, "sweeps", strprintf("TB_SLOW_SWEEP=%s names no scrub sequencer", slow));
    std::printf("rate: %zu RAM sweeps, the longest %.3f ms (%s) against %.3f ms\n", sweeps.size(), worst * 1e-9,
                worst_name.c_str(), sweep_limit_ps_ * 1e-9);

    // SDRAM SWEEP
    // The pace is taken from the first scrub burst, which waits for the controller's power-up.
    uint64_t bursts = bench_.traffic.scrub_bursts;
    double seconds = bench_.now * 1e-12;
    double per_second = seconds > 0 ? bursts / seconds : 0;
    double sweep_bursts = double(hr::SDRAM_ROWS) * 1024 / 8;
    double period = per_second > 0 ? sweep_bursts / per_second : 1e30;
    std::printf("rate: SDRAM scrub %llu bursts in %.1f ms, %.0f bursts/s, one sweep of %.0f bursts every %.2f s "
                "against %.1f s\n",
                (unsigned long long)bursts, bench_.now * 1e-9, per_second, sweep_bursts, period,
                sdram_sweep_limit_ps_ * 1e-12);
    if (period * 1e12 > double(sdram_sweep_limit_ps_))
        bench_.checker.fail(bench_.now, "sweeps", strprintf("SDRAM sweep every %.2f s, limit %.1f s", period,
                                                            sdram_sweep_limit_ps_ * 1e-12));
    notes_.push_back(strprintf("longest RAM sweep %.3f ms, SDRAM sweep %.2f s", worst * 1e-9, period));
}

Outcome RateRun::run()
{
    const hr::Geometry& geometry = bench_.geometry;
    std::printf("%s: link A from stripe 0, link B from stripe %u (set %u), %.0f ms of writes at 2 x 80 MB/s, "
                "stall %.0f ms\n",
                plan_.title, plan_.stripe_b, geometry.set(plan_.stripe_b), plan_.write_ps * 1e-9, plan_.stall_ps * 1e-9);
    if (!bench_.run_until([&] { return bench_.links_up(); }, 3 * MS, "both links trained and synchronized"))
        return {false, "links not up"};

    // HOST WRITES
    int64_t start = bench_.now;
    sources_[0] = {0, start, true};
    sources_[1] = {plan_.stripe_b * geometry.sectors_per_stripe(), start + WRITE_PERIOD_PS / 2, true};
    if (plan_.stall_ps)
        for (auto& device : bench_.emmc)
            device->settings.stall_until_ps = start + plan_.stall_ps;
    next_progress_ = start + PROGRESS_PS;
    next_fill_ = start;
    last_progress_ = snapshot();
    Counters begin = last_progress_;
    // The steady window leaves out the first 50 ms, in which the devices initialize and the first
    // stripes fill.
    int64_t settle = std::min<int64_t>(50 * MS, plan_.write_ps / 10);
    Counters steady;
    bool steady_taken = false;
    bool going = run_phase(start + settle, nullptr);
    if (going) {
        steady = snapshot();
        steady_taken = true;
        going = run_phase(start + plan_.write_ps, nullptr);
    }
    sources_[0].open = sources_[1].open = false;
    account();
    Counters written = snapshot();
    std::printf("hosts stop at %.1f ms with %u dirty slots\n", bench_.now * 1e-9, bench_.dirty_slots());

    // FLUSH
    bool flushed = false;
    int64_t drain_start = bench_.now;
    if (going) {
        uint64_t flush_a = bench_.hosts[0]->flush(), flush_b = bench_.hosts[1]->flush();
        int64_t quiet_since = bench_.now;
        uint64_t blocks = all_blocks_;
        going = run_phase(bench_.now + 4000 * MS, [&] {
            flushed = bench_.hosts[0]->flush_done(flush_a) && bench_.hosts[1]->flush_done(flush_b);
            if (bench_.now - quiet_since > 100 * MS) {
                account();
                if (all_blocks_ == blocks) {
                    bench_.checker.fail(bench_.now, "rate", "no block programmed for 100 ms while draining");
                    return true;
                }
                blocks = all_blocks_;
                quiet_since = bench_.now;
            }
            return flushed;
        });
        if (!flushed && going)
            bench_.checker.fail(bench_.now, "rate", "no FLUSH_DONE within 4 s of the end of the writes");
        std::printf("flush %s at %.1f ms\n", flushed ? "done" : "not done", bench_.now * 1e-9);
    }
    account();
    check_batch();
    Counters end = snapshot();

    // RATES
    if (steady_taken)
        report_rates("writing, steady", steady, written);
    else
        report_rates("writing", begin, written);
    if (plan_.stall_ps) {
        int64_t stall_end = start + plan_.stall_ps;
        std::printf("rate: stall from %.1f to %.1f ms\n", start * 1e-9, stall_end * 1e-9);
    }
    if (flushed)
        report_rates("draining", written, end);
    for (size_t n = 0; n < fill_.size(); n += 5) {
        std::string line;
        for (size_t k = n; k < std::min(fill_.size(), n + 5); ++k)
            line += strprintf("  %8.1f ms %4u", fill_[k].first * 1e-9, fill_[k].second);
        std::printf("fill%s\n", line.c_str());
    }

    // CACHE FILL
    // Slope of the dirty slots over the steady window, and how long the cache lasts at that slope.
    double slots = geometry.slots();
    if (steady_taken) {
        unsigned dirty_from = 0, dirty_to = 0;
        for (const auto& sample : fill_) {
            if (sample.first <= steady.time_ps)
                dirty_from = sample.second;
            if (sample.first <= written.time_ps)
                dirty_to = sample.second;
        }
        double span = (written.time_ps - steady.time_ps) * 1e-12;
        double slope = span > 0 ? (double(dirty_to) - dirty_from) / span : 0;
        double host = rate(double(written.acked_bytes - steady.acked_bytes), written.time_ps - steady.time_ps);
        double data = rate((written.data_blocks - steady.data_blocks) * 512.0, written.time_ps - steady.time_ps);
        std::printf("rate: dirty slots %u at %.1f ms and %u at %.1f ms, %.1f slots/s (%.2f MB/s)", dirty_from,
                    steady.time_ps * 1e-9, dirty_to, written.time_ps * 1e-9, slope, slope * hr::CHUNK_BYTES * geometry.ndata / MEGA);
        if (host > data)
            std::printf(", the cache would last 128 MiB / (%.1f - %.1f MB/s) = %.2f s\n", host, data,
                        134217728.0 / ((host - data) * MEGA));
        else
            std::printf(", the flush keeps up\n");
        if (!plan_.stall_ps && dirty_to > dirty_from + 4)
            bench_.checker.fail(bench_.now, "rate", strprintf("the cache fills: %u dirty slots at %.1f ms, %u at %.1f ms",
                                                              dirty_from, steady.time_ps * 1e-9, dirty_to,
                                                              written.time_ps * 1e-9));
    }

    // HOST STALLS
    std::printf("rate: %llu writes acknowledged more than %.0f us after they were due, the longest after %.1f us",
                (unsigned long long)late_writes_, LATE_PS * 1e-6, longest_latency_ps_ * 1e-6);
    if (first_late_due_ps_ >= 0) {
        uint64_t before = 0;
        for (unsigned link = 0; link < 2; ++link)
            before += uint64_t(std::lower_bound(sources_[link].due.begin(), sources_[link].due.end(), first_late_due_ps_)
                               - sources_[link].due.begin());
        unsigned dirty = 0;
        for (const auto& sample : fill_)
            if (sample.first <= first_late_due_ps_)
                dirty = sample.second;
        std::printf("; the first was due at %.1f ms after %.2f MiB of writes, with %u dirty slots", first_late_due_ps_ * 1e-9,
                    before * 512.0 / 1048576.0, dirty);
        // The cache is full once every slot but the one each stream is filling holds a whole stripe.
        double absorbed = before * 512.0;
        double capacity = (slots - 2) * hr::CHUNK_BYTES * geometry.ndata;
        if (absorbed < capacity)
            bench_.checker.fail(bench_.now, "rate", strprintf("host stall after %.2f MiB, before the cache was full (%.2f MiB)",
                                                              absorbed / 1048576.0, capacity / 1048576.0));
    }
    std::printf("\n");
    if (full_ps_ >= 0)
        std::printf("rate: cache full (%u dirty slots) at %.1f ms\n", geometry.slots(), full_ps_ * 1e-9);
    if (flushed)
        std::printf("rate: drain from %.1f to %.1f ms, %.1f ms\n", drain_start * 1e-9, end.time_ps * 1e-9,
                    (end.time_ps - drain_start) * 1e-9);

    // DEVICE TIMING
    // Blocks of one chunk follow each other at the device's program period when the channel keeps up,
    // so a long gap between the last block of a chunk and the first of the next is time the device
    // waited for its channel.
    for (unsigned device = 0; device < geometry.devices(); ++device) {
        const auto& written = bench_.emmc[device]->written;
        double inside = 0, between = 0;
        uint64_t inside_count = 0, between_count = 0;
        for (size_t n = 1; n < written.size(); ++n) {
            int64_t gap = written[n].time_ps - written[n - 1].time_ps;
            if (written[n].sector == written[n - 1].sector + 1 && written[n].sector % hr::CHUNK_SECTORS) {
                inside += gap;
                ++inside_count;
            } else if (written[n].sector % hr::CHUNK_SECTORS == 0) {
                between += gap;
                ++between_count;
            }
        }
        std::printf("device %u: %zu blocks, %.1f us between blocks of a chunk, %.1f us from the last block of a "
                    "chunk to the first of the next\n",
                    device, written.size(), inside_count ? inside / inside_count * 1e-6 : 0.0,
                    between_count ? between / between_count * 1e-6 : 0.0);
    }

    // STRIPE ENGINE
    const Bench::Traffic& traffic = bench_.traffic;
    double cycles = double(std::max<uint64_t>(traffic.core_cycles, 1));
    std::printf("rate: stripe engine %llu commands, %llu results, none in flight %.1f%%, one %.1f%%, two or more "
                "%.1f%% of the core cycles\n",
                (unsigned long long)traffic.engine_commands, (unsigned long long)traffic.engine_results,
                traffic.engine_cycles[0] / cycles * 100, traffic.engine_cycles[1] / cycles * 100,
                traffic.engine_cycles[2] / cycles * 100);

    // SDRAM
    double seconds = traffic.core_cycles / 90e6;
    auto port_rate = [&](uint64_t words) { return seconds > 0 ? words * 8.0 / seconds / MEGA : 0.0; };
    std::printf("rate: SDRAM over the run: link writes %.1f + %.1f MB/s, engine reads %.1f MB/s, host reads %.1f MB/s, "
                "scrub %.1f MB/s, %.1f MB/s of bursts in all (%.0f%% of 504), %llu activates, %llu refreshes\n",
                port_rate(traffic.write_words[0]), port_rate(traffic.write_words[1]), port_rate(traffic.read_words[2]),
                port_rate(traffic.read_words[3]), port_rate(traffic.scrub_bursts * 8),
                rate((bench_.sdram.reads + bench_.sdram.writes) * 64.0, bench_.now),
                rate((bench_.sdram.reads + bench_.sdram.writes) * 64.0, bench_.now) / 504.0 * 100,
                (unsigned long long)bench_.sdram.activates, (unsigned long long)bench_.sdram.refreshes);
    if (rate((bench_.sdram.reads + bench_.sdram.writes) * 64.0, bench_.now) > 504.0)
        bench_.checker.fail(bench_.now, "rate", "SDRAM traffic above 504 MB/s");
    report_sweeps();

    // FLASH CHECK
    if (flushed) {
        unsigned failures = bench_.scoreboard.check_flash(bench_.devices(), bench_.now);
        notes_.push_back(strprintf("%llu acknowledged writes, %zu stripes checked on flash with P and Q (%zu during the "
                                   "run), %u failures",
                                   (unsigned long long)bench_.scoreboard.acked_writes,
                                   bench_.scoreboard.touched_stripes().size(), checked_.size(), failures + batch_failures_));
    } else {
        notes_.push_back(strprintf("%llu acknowledged writes, %zu of %zu stripes checked on flash with P and Q, %u "
                                   "failures",
                                   (unsigned long long)bench_.scoreboard.acked_writes, checked_.size(),
                                   bench_.scoreboard.touched_stripes().size(), batch_failures_));
    }

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    std::printf("simulated %.3f ms in %.0f s wall, %.4f ms per s, %llu evaluations\n", bench_.now * 1e-9, wall,
                bench_.now * 1e-9 / wall, (unsigned long long)bench_.evaluations);
    std::string summary;
    for (const auto& note : notes_)
        summary += (summary.empty() ? "" : "; ") + note;
    if (bench_.checker.count()) {
        bench_.checker.print(stdout, 30);
        return {false, strprintf("%zu failures, first: %s", bench_.checker.count(),
                                 bench_.checker.messages().front().c_str())};
    }
    if (cut_)
        return {false, strprintf("cut short by the wall-clock limit at %.1f ms simulated; ", bench_.now * 1e-9) + summary};
    return {true, summary};
}

Outcome run_plan(const TestOptions& options, const Plan& plan)
{
    RateRun run(options, plan);
    return run.run();
}

// Link B starts 256 sets away from link A, or in link A's set (1 GiB, stripe 16384), so that every
// set holds a stripe of each stream.
constexpr uint32_t APART = 4352;
constexpr uint32_t ALIASED = 16384;

RegisterTest register_rates[] = {
    {"rate_sequential",
     [](const TestOptions& options) { return run_plan(options, {"rate_sequential", APART, 1000 * MS, 0}); }, false, true},
    {"rate_stall",
     [](const TestOptions& options) { return run_plan(options, {"rate_stall", APART, 840 * MS, 840 * MS}); }, false, true},
    {"rate_aliasing",
     [](const TestOptions& options) { return run_plan(options, {"rate_aliasing", ALIASED, 1000 * MS, 0}); }, false, true},
    {"rate_aliasing_stall",
     [](const TestOptions& options) { return run_plan(options, {"rate_aliasing_stall", ALIASED, 840 * MS, 840 * MS}); },
     false, true},
};


// REBUILD UNDER FULL HOST LOAD
// Each link writes sequentially through its own ring of stripes and wraps, as a recorder that reuses
// its space does. REBUILD_END then covers every stripe written before REBUILD_DONE. Fresh stripes above
// REBUILD_END would be flushed without the replaced device and never rebuilt.
constexpr uint16_t REG_DEVICE_REPLACE = 0x0014;
constexpr uint16_t REG_DEVICE_LOST = 0x0018;
constexpr uint16_t REG_REBUILD_END = 0x0024;
constexpr uint16_t REG_REBUILD_PROGRESS = 0x0028;
constexpr uint32_t EVENT_REBUILD_DONE = 6;
constexpr uint32_t REBUILD_RUNNING = 1u << 31;
constexpr uint32_t STRIPE_FIELD = (1u << 25) - 1;
constexpr int64_t POLL_PS = 1 * MS;
constexpr int64_t AFTER_PS = 10 * MS;   // writes go on this long after REBUILD_DONE

class RebuildRun {
public:
    RebuildRun(const TestOptions& options, uint32_t stripes, unsigned device);
    Outcome run();

private:
    struct Source {
        uint32_t first = 0, sectors = 0, offset = 0;   // the link's ring, in LBAs
        int64_t next_due = 0;
        bool open = false;
        std::vector<int64_t> due;
        std::vector<uint32_t> lbas;
        size_t acks_seen = 0;
    };

    struct Counters {
        int64_t time_ps = 0;
        uint64_t acked_bytes = 0, sdram_bursts = 0;
        unsigned dirty = 0;
        std::vector<uint64_t> device_blocks;
    };

    // The ring's current pass over one stripe
    struct Pass {
        unsigned acked = 0;
        int64_t last_ack = 0;
        bool complete = false;
        std::vector<std::pair<int64_t, uint16_t>> blocks;   // programmed, device * 16 + block
    };

    void feed(unsigned link);
    void start_pass(uint32_t stripe);
    void account();
    void check_batch();
    Counters snapshot();
    void poll();
    bool advance(int64_t until_ps, const std::function<bool()>& done);
    double flushed(const Counters& from, const Counters& to) const;
    void report(const char* phase, const Counters& from, const Counters& to);
    void progress();

    Bench bench_;
    const hr::Geometry& geometry_;
    uint32_t stripes_;   // REBUILD_END, both rings
    unsigned replaced_;
    std::mt19937_64 random_;
    uint64_t serial_ = 1;
    Source sources_[2];
    std::chrono::steady_clock::time_point wall_start_ = std::chrono::steady_clock::now();
    double wall_limit_s_;
    bool cut_ = false;
    std::vector<std::string> notes_;

    // ACCOUNTING
    uint64_t acked_bytes_ = 0, late_writes_ = 0;
    int64_t longest_latency_ps_ = 0, first_late_due_ps_ = -1;
    std::vector<uint64_t> device_blocks_;
    std::vector<size_t> written_seen_;
    std::map<uint32_t, Pass> passes_;
    std::set<uint32_t> pending_;   // acknowledged passes not yet seen on flash
    uint64_t passes_checked_ = 0;
    unsigned batch_failures_ = 0;
    struct Late {
        uint64_t count = 0, at_rebuild = 0;   // at_rebuild: within a stripe of REBUILD_PROGRESS
        int64_t first_due_ps = -1, longest_ps = 0;
    };
    Late late_[2];
    uint64_t early_rewrites_ = 0;   // a pass started before the last one was on flash
    int64_t first_early_rewrite_ps_ = -1;
    std::vector<std::pair<int64_t, unsigned>> fill_;
    int64_t next_fill_ = 0, next_check_ = 0, next_progress_ = 0;

    // REBUILD PROGRESS
    uint64_t poll_id_ = 0;
    int64_t next_poll_ = INT64_MAX, poll_sent_ = 0;
    std::vector<std::pair<int64_t, uint32_t>> polls_;   // time sent, REBUILD_PROGRESS
};

RebuildRun::RebuildRun(const TestOptions& options, uint32_t stripes, unsigned device)
    : bench_(Bench::standard_settings(options.seed)), geometry_(bench_.geometry), stripes_(stripes),
      replaced_(device), random_(options.seed * 31 + 17)
{
    uint32_t planted = uint32_t(setting("TB_REBUILD_STRIPES", 0));
    if (planted)
        stripes_ = planted & ~1u;
    wall_limit_s_ = setting("TB_RATE_WALL_S", 3600);
    bench_.next_progress_ps = INT64_MAX;
    device_blocks_.assign(geometry_.devices(), 0);
    written_seen_.assign(geometry_.devices(), 0);
}

void RebuildRun::start_pass(uint32_t stripe)
{
    auto found = passes_.find(stripe);
    if (found != passes_.end()) {
        if (pending_.count(stripe)) {
            account();
            check_batch();
        }
        if (pending_.count(stripe) || !found->second.complete) {
            ++early_rewrites_;
            if (first_early_rewrite_ps_ < 0)
                first_early_rewrite_ps_ = bench_.now;
            pending_.erase(stripe);
        }
    }
    passes_[stripe] = Pass{};
}

void RebuildRun::feed(unsigned link)
{
    Source& source = sources_[link];
    unsigned per_stripe = geometry_.sectors_per_stripe();
    while (source.open && bench_.now >= source.next_due) {
        uint32_t lba = source.first + source.offset;
        if (lba % per_stripe == 0)
            start_pass(lba / per_stripe);
        bench_.hosts[link]->write(lba, make_sector(random_, link, serial_++));
        source.due.push_back(source.next_due);
        source.lbas.push_back(lba);
        source.offset = (source.offset + 1) % source.sectors;
        source.next_due += WRITE_PERIOD_PS;
    }
}

void RebuildRun::account()
{
    for (unsigned link = 0; link < 2; ++link) {
        Source& source = sources_[link];
        const auto& times = bench_.hosts[link]->write_ack_times;
        for (; source.acks_seen < times.size(); ++source.acks_seen) {
            size_t k = source.acks_seen;
            int64_t latency = times[k] - source.due[k];
            longest_latency_ps_ = std::max(longest_latency_ps_, latency);
            uint32_t stripe = geometry_.locate(source.lbas[k]).stripe;
            if (latency > LATE_PS) {
                ++late_writes_;
                if (first_late_due_ps_ < 0 || source.due[k] < first_late_due_ps_)
                    first_late_due_ps_ = source.due[k];
                Late& late = late_[link];
                ++late.count;
                if (late.first_due_ps < 0)
                    late.first_due_ps = source.due[k];
                late.longest_ps = std::max(late.longest_ps, latency);
                // The last REBUILD_PROGRESS read before the write was due
                auto after = std::upper_bound(polls_.begin(), polls_.end(), std::make_pair(source.due[k], UINT32_MAX));
                if (after != polls_.begin()) {
                    uint32_t value = std::prev(after)->second;
                    uint32_t progress = value & STRIPE_FIELD;
                    if ((value & REBUILD_RUNNING) && stripe + 1 >= progress && stripe <= progress + 2)
                        ++late.at_rebuild;
                }
            }
            acked_bytes_ += hr::SECTOR_BYTES;
            Pass& pass = passes_[stripe];
            pass.last_ack = std::max(pass.last_ack, times[k]);
            if (++pass.acked == geometry_.sectors_per_stripe()) {
                pass.complete = true;
                pending_.insert(stripe);
            }
        }
    }
    for (unsigned device = 0; device < geometry_.devices(); ++device) {
        const auto& written = bench_.emmc[device]->written;
        for (; written_seen_[device] < written.size(); ++written_seen_[device]) {
            const auto& block = written[written_seen_[device]];
            ++device_blocks_[device];
            uint32_t stripe = block.sector / hr::CHUNK_SECTORS;
            if (pending_.count(stripe))
                passes_[stripe].blocks.push_back(
                    {block.time_ps, uint16_t(device * hr::CHUNK_SECTORS + block.sector % hr::CHUNK_SECTORS)});
        }
    }
}

// A pass is checked once every block of the nine other devices has been programmed after its last
// acknowledgement. The replaced device is solved by the reference model here, because it is lost,
// blank or rebuilt at different times, and its chunks are checked at the end.
void RebuildRun::check_batch()
{
    const unsigned positions = geometry_.devices() * hr::CHUNK_SECTORS;
    const unsigned needed = (geometry_.devices() - 1) * hr::CHUNK_SECTORS;
    std::set<uint32_t> ready;
    for (uint32_t stripe : pending_) {
        const Pass& pass = passes_[stripe];
        std::vector<bool> seen(positions, false);
        unsigned count = 0;
        for (const auto& block : pass.blocks)
            if (block.first > pass.last_ack && block.second / hr::CHUNK_SECTORS != replaced_ && !seen[block.second]) {
                seen[block.second] = true;
                ++count;
            }
        if (count == needed)
            ready.insert(stripe);
    }
    if (ready.empty())
        return;
    batch_failures_ += bench_.scoreboard.check_stripes(bench_.devices(), ready, bench_.now, {replaced_});
    for (uint32_t stripe : ready) {
        pending_.erase(stripe);
        passes_[stripe].blocks.clear();
        ++passes_checked_;
    }
}

RebuildRun::Counters RebuildRun::snapshot()
{
    account();
    Counters counters;
    counters.time_ps = bench_.now;
    counters.acked_bytes = acked_bytes_;
    counters.sdram_bursts = bench_.sdram.reads + bench_.sdram.writes;
    counters.dirty = bench_.dirty_slots();
    counters.device_blocks = device_blocks_;
    return counters;
}

// Every full flush writes one chunk to each device that is not lost, so the chunks written to the
// other nine devices count the stripes flushed. Rebuild writes go to the replaced device alone.
double RebuildRun::flushed(const Counters& from, const Counters& to) const
{
    double blocks = 0;
    for (unsigned device = 0; device < geometry_.devices(); ++device)
        if (device != replaced_)
            blocks += double(to.device_blocks[device] - from.device_blocks[device]);
    blocks /= geometry_.devices() - 1;
    return rate(blocks * hr::SECTOR_BYTES * geometry_.ndata, to.time_ps - from.time_ps);
}

void RebuildRun::report(const char* phase, const Counters& from, const Counters& to)
{
    int64_t span = to.time_ps - from.time_ps;
    double host = rate(double(to.acked_bytes - from.acked_bytes), span);
    double data = flushed(from, to);
    double replaced = rate((to.device_blocks[replaced_] - from.device_blocks[replaced_]) * 512.0, span);
    double sdram = rate((to.sdram_bursts - from.sdram_bursts) * 64.0, span);
    std::printf("rate: %s %.1f to %.1f ms: hosts acknowledged %.1f MB/s, flushed %.1f MB/s of data, device %u "
                "written at %.1f MB/s, SDRAM %.1f MB/s (%.0f%% of 504), dirty slots %u to %u\n",
                phase, from.time_ps * 1e-9, to.time_ps * 1e-9, host, data, replaced_, replaced, sdram,
                sdram / 504.0 * 100, from.dirty, to.dirty);
    notes_.push_back(strprintf("%s: acknowledged %.1f MB/s, flushed %.1f MB/s data", phase, host, data));
}

void RebuildRun::progress()
{
    uint32_t stripe = polls_.empty() ? 0 : polls_.back().second & STRIPE_FIELD;
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    std::printf("progress %.1f ms: acked %.2f MB, dirty %u slots, rebuild at stripe %u of %u, late writes %llu, "
                "early rewrites %llu, queued A %zu B %zu, passes checked %llu (%u failures), wall %.0f s\n",
                bench_.now * 1e-9, acked_bytes_ / MEGA, bench_.dirty_slots(), stripe, stripes_,
                (unsigned long long)late_writes_, (unsigned long long)early_rewrites_, bench_.hosts[0]->queued(),
                bench_.hosts[1]->queued(), (unsigned long long)passes_checked_, batch_failures_, wall);
    std::fflush(stdout);
}

// REBUILD_PROGRESS from link B once a millisecond while the rebuild runs
void RebuildRun::poll()
{
    HostLink& poller = *bench_.hosts[1];
    if (poll_id_ && poller.done(poll_id_)) {
        uint32_t value = 0;
        poller.reg_result(poll_id_, value);
        poll_id_ = 0;
        uint32_t stripe = value & STRIPE_FIELD;
        std::string at = strprintf("REBUILD_PROGRESS 0x%08x: ", value);
        if (stripe > stripes_)
            bench_.checker.fail(bench_.now, "rebuild", at + strprintf("beyond REBUILD_END %u", stripes_));
        if (!polls_.empty() && stripe < (polls_.back().second & STRIPE_FIELD))
            bench_.checker.fail(bench_.now, "rebuild", at + "went back");
        if (!(value & REBUILD_RUNNING) && stripe != stripes_)
            bench_.checker.fail(bench_.now, "rebuild", at + strprintf("not running before REBUILD_END %u", stripes_));
        polls_.push_back({poll_sent_, value});
        next_poll_ = (value & REBUILD_RUNNING) ? poll_sent_ + POLL_PS : INT64_MAX;
    }
    if (!poll_id_ && bench_.now >= next_poll_) {
        poll_id_ = poller.reg_read(REG_REBUILD_PROGRESS);
        poll_sent_ = bench_.now;
        next_poll_ = INT64_MAX;
    }
}

bool RebuildRun::advance(int64_t until_ps, const std::function<bool()>& done)
{
    unsigned count = 0;
    while (bench_.now < until_ps) {
        bench_.step();
        if (++count & 31)
            continue;
        feed(0);
        feed(1);
        poll();
        if (bench_.now >= next_fill_) {
            fill_.push_back({bench_.now, bench_.dirty_slots()});
            next_fill_ += FILL_PS;
        }
        if (bench_.now >= next_check_) {
            account();
            check_batch();
            next_check_ += POLL_PS;
        }
        if (bench_.now >= next_progress_) {
            progress();
            next_progress_ += PROGRESS_PS;
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
            if (wall > wall_limit_s_) {
                std::printf("cut: wall-clock limit of %.0f s reached at %.1f ms simulated\n", wall_limit_s_,
                            bench_.now * 1e-9);
                cut_ = true;
                return false;
            }
            if (bench_.checker.count())
                return false;
        }
        if (done && done())
            return true;
    }
    return true;
}

Outcome RebuildRun::run()
{
    unsigned per_stripe = geometry_.sectors_per_stripe();
    uint32_t ring = stripes_ / 2;
    uint32_t mask = 1u << replaced_;
    HostLink& link_a = *bench_.hosts[0];
    HostLink& link_b = *bench_.hosts[1];
    auto events = [&](const HostLink& host, uint32_t code) {
        std::multiset<uint32_t> arguments;
        for (const auto& event : host.events)
            if (event.arg0 == code)
                arguments.insert(event.arg1);
        return arguments;
    };
    std::printf("rate_rebuild: link A writes stripes 0 to %u and link B stripes %u to %u, each in a ring at 80 MB/s; "
                "device %u is lost halfway through the first pass and rebuilt over REBUILD_END = %u stripes\n",
                ring - 1, ring, stripes_ - 1, replaced_, stripes_);
    if (!bench_.run_until([&] { return bench_.links_up(); }, 3 * MS, "both links trained and synchronized"))
        return {false, "links not up"};

    // FIRST PASS AND DEVICE LOSS
    int64_t start = bench_.now;
    int64_t lap = int64_t(ring) * per_stripe * WRITE_PERIOD_PS;
    sources_[0] = {0, ring * per_stripe, 0, start, true};
    sources_[1] = {ring * per_stripe, ring * per_stripe, 0, start + WRITE_PERIOD_PS / 2, true};
    next_fill_ = next_check_ = start;
    next_progress_ = start + PROGRESS_PS;
    bool going = advance(start + lap / 2, nullptr);
    bench_.emmc[replaced_]->reject_writes();
    std::multiset<uint32_t> declared{replaced_};
    bool lost = going && advance(bench_.now + 20 * MS, [&] {
        return events(link_a, hr::EVENT_DEVICE_LOST) == declared && events(link_b, hr::EVENT_DEVICE_LOST) == declared;
    });
    lost = lost && events(link_a, hr::EVENT_DEVICE_LOST) == declared && events(link_b, hr::EVENT_DEVICE_LOST) == declared;
    if (going && !lost && !cut_)
        bench_.checker.fail(bench_.now, "rebuild", strprintf("no DEVICE_LOST of device %u on both links within 20 ms",
                                                             replaced_));
    Counters degraded_from = snapshot();
    if (lost) {
        bench_.emmc[replaced_]->kill();
        std::printf("device %u lost at %.1f ms\n", replaced_, bench_.now * 1e-9);
    }

    // REPLACEMENT
    // Both rings have been written once when the rebuild starts, the second half of each with the device lost.
    going = lost && advance(std::max(bench_.now, start + lap + 1 * MS), nullptr);
    Counters degraded_to = snapshot();
    bool rebuilt = false;
    int64_t replace_acked = -1, done_at = -1;
    Counters window_from, window_to, at_done, after;
    bool window_open = false, window_closed = false;
    if (going) {
        if (bench_.emmc[replaced_]->transfers_while_dead)
            bench_.checker.fail(bench_.now, bench_.emmc[replaced_]->name(),
                                strprintf("%llu reads or writes sent while the device was lost",
                                          (unsigned long long)bench_.emmc[replaced_]->transfers_while_dead));
        bench_.replace_device(replaced_);
        written_seen_[replaced_] = 0;
        link_a.reg_write(REG_REBUILD_END, stripes_);
        uint64_t replace = link_a.reg_write(REG_DEVICE_REPLACE, mask);
        int64_t replace_sent = bench_.now;
        std::printf("device %u replaced and DEVICE_REPLACE 0x%03x sent at %.1f ms\n", replaced_, mask,
                    replace_sent * 1e-9);

        // REBUILD
        // The window starts at the first poll that shows a stripe rebuilt, after the identification, and
        // ends at REBUILD_DONE or at the first write of a stripe whose last pass is not yet on flash.
        going = advance(bench_.now + 4000 * MS, [&] {
            if (replace_acked < 0 && link_a.acked(replace)) {
                replace_acked = bench_.now;
                next_poll_ = bench_.now;
            }
            if (!window_open && !polls_.empty() && (polls_.back().second & STRIPE_FIELD) >= 1) {
                window_from = snapshot();
                window_open = true;
            }
            if (window_open && !window_closed && first_early_rewrite_ps_ >= 0) {
                window_to = snapshot();
                window_closed = true;
            }
            rebuilt = !events(link_a, EVENT_REBUILD_DONE).empty() && !events(link_b, EVENT_REBUILD_DONE).empty();
            return rebuilt;
        });
        done_at = bench_.now;
        at_done = snapshot();
        if (rebuilt && window_open && !window_closed) {
            window_to = snapshot();
            window_closed = true;
        }
        if (!rebuilt && !cut_)
            bench_.checker.fail(bench_.now, "rebuild", "no REBUILD_DONE on both links within 4 s");
        std::printf("rebuild %s at %.1f ms, %.1f ms after DEVICE_REPLACE was acknowledged\n",
                    rebuilt ? "done" : "not done", bench_.now * 1e-9, (bench_.now - replace_acked) * 1e-9);
        if (going && rebuilt)
            going = advance(bench_.now + AFTER_PS, nullptr);
        after = snapshot();
    }

    // FLUSH
    sources_[0].open = sources_[1].open = false;
    bool drained = false;
    int64_t drain_start = bench_.now;
    if (going && rebuilt) {
        uint64_t flush_a = link_a.flush(), flush_b = link_b.flush();
        going = advance(bench_.now + 2000 * MS, [&] {
            drained = link_a.flush_done(flush_a) && link_b.flush_done(flush_b);
            return drained;
        });
        if (!drained && going)
            bench_.checker.fail(bench_.now, "rate", "no FLUSH_DONE within 2 s of the end of the writes");
        std::printf("flush %s at %.1f ms, %.1f ms after the writes stopped\n", drained ? "done" : "not done",
                    bench_.now * 1e-9, (bench_.now - drain_start) * 1e-9);
    }
    account();
    check_batch();

    // RATES
    report("first pass, all devices", Counters{start, 0, 0, 0, std::vector<uint64_t>(geometry_.devices(), 0)},
           degraded_from);
    if (lost)
        report("device lost", degraded_from, degraded_to);
    if (window_closed) {
        report("rebuild", window_from, window_to);
        double span = (window_to.time_ps - window_from.time_ps) * 1e-12;
        double host = rate(double(window_to.acked_bytes - window_from.acked_bytes), window_to.time_ps - window_from.time_ps);
        double data = flushed(window_from, window_to);
        double slope = span > 0 ? (double(window_to.dirty) - window_from.dirty) / span : 0;
        std::printf("rate: rebuild window %.1f ms%s, dirty slots %.0f per s", span * 1e3,
                    first_early_rewrite_ps_ >= 0 && first_early_rewrite_ps_ < done_at ? ", cut by an early rewrite" : "",
                    slope);
        if (host > data && slope > 0)
            std::printf(", the cache would fill %.2f s after the window started, 128 MiB / (%.1f - %.1f MB/s) = %.2f s\n",
                        (geometry_.slots() - window_from.dirty) / slope, host, data, 134217728.0 / ((host - data) * MEGA));
        else
            std::printf(", the flush keeps up\n");
    }
    if (rebuilt && after.time_ps > done_at)
        report("after the rebuild", at_done, after);

    // REBUILD RATE
    uint32_t first_stripe = 0;
    int64_t first_time = -1;
    for (const auto& sample : polls_)
        if (first_time < 0 && (sample.second & STRIPE_FIELD) >= 1) {
            first_time = sample.first;
            first_stripe = sample.second & STRIPE_FIELD;
        }
    if (rebuilt && first_time >= 0 && done_at > first_time) {
        double seconds = (done_at - first_time) * 1e-12;
        std::printf("rate: rebuild of %u stripes in %.1f ms from DEVICE_REPLACE acknowledged, identification %.1f ms "
                    "(first stripe seen done at %.1f ms), then %.0f stripes/s (%.1f MB/s to device %u)\n",
                    stripes_, (done_at - replace_acked) * 1e-9, (first_time - replace_acked) * 1e-9,
                    first_time * 1e-9, (stripes_ - first_stripe) / seconds,
                    (stripes_ - first_stripe) * double(hr::CHUNK_BYTES) / seconds / MEGA, replaced_);
        notes_.push_back(strprintf("%u stripes rebuilt in %.1f ms, %.0f stripes/s", stripes_,
                                   (done_at - replace_acked) * 1e-9, (stripes_ - first_stripe) / seconds));
        std::string line;
        for (size_t n = 0; n < polls_.size(); n += std::max<size_t>(1, polls_.size() / 20))
            line += strprintf(" %.0f:%u", polls_[n].first * 1e-9, polls_[n].second & STRIPE_FIELD);
        std::printf("rebuild progress (ms:stripe)%s\n", line.c_str());
    }
    for (size_t n = 0; n < fill_.size(); n += 25) {
        std::string line;
        for (size_t k = n; k < std::min(fill_.size(), n + 25); k += 5)
            line += strprintf("  %8.1f ms %4u", fill_[k].first * 1e-9, fill_[k].second);
        std::printf("fill%s\n", line.c_str());
    }

    // HOST STALLS
    // The cache never fills here, so every write acknowledged late is a stall.
    std::printf("rate: %llu writes acknowledged more than %.0f us after they were due, the longest after %.1f us; "
                "%llu passes started before the last pass of their stripe was on flash",
                (unsigned long long)late_writes_, LATE_PS * 1e-6, longest_latency_ps_ * 1e-6,
                (unsigned long long)early_rewrites_);
    if (first_early_rewrite_ps_ >= 0)
        std::printf(", the first at %.1f ms", first_early_rewrite_ps_ * 1e-9);
    std::printf("\n");
    for (unsigned link = 0; link < 2; ++link)
        if (late_[link].count)
            std::printf("rate: link %c: %llu late writes from %.1f ms, the longest %.1f us, %llu of them to a stripe "
                        "within one below or two above REBUILD_PROGRESS\n",
                        "AB"[link], (unsigned long long)late_[link].count, late_[link].first_due_ps * 1e-9,
                        late_[link].longest_ps * 1e-6, (unsigned long long)late_[link].at_rebuild);
    if (late_writes_)
        bench_.checker.fail(bench_.now, "rate", strprintf("%llu writes acknowledged more than 100 us late, the first due "
                                                          "at %.1f ms, before the cache was full",
                                                          (unsigned long long)late_writes_, first_late_due_ps_ * 1e-9));
    double sdram = rate((bench_.sdram.reads + bench_.sdram.writes) * 64.0, bench_.now);
    if (sdram > 504.0)
        bench_.checker.fail(bench_.now, "rate", strprintf("SDRAM traffic %.1f MB/s, above 504 MB/s", sdram));

    // EVENTS AND REGISTERS
    for (HostLink* host : {&link_a, &link_b}) {
        for (const auto& event : host->events)
            if (event.arg0 != hr::EVENT_DEVICE_LOST && event.arg0 != EVENT_REBUILD_DONE)
                bench_.checker.fail(bench_.now, host->name(), strprintf("unexpected EVENT code %u argument 0x%08x",
                                                                        event.arg0, event.arg1));
        if (lost && events(*host, hr::EVENT_DEVICE_LOST) != declared)
            bench_.checker.fail(bench_.now, host->name(), "more than one DEVICE_LOST");
        if (rebuilt && events(*host, EVENT_REBUILD_DONE) != std::multiset<uint32_t>{mask})
            bench_.checker.fail(bench_.now, host->name(),
                                strprintf("REBUILD_DONE arguments other than the one 0x%03x expected", mask));
    }
    if (drained) {
        uint64_t reads[3] = {link_a.reg_read(REG_REBUILD_PROGRESS), link_a.reg_read(REG_DEVICE_REPLACE),
                             link_a.reg_read(REG_DEVICE_LOST)};
        if (bench_.run_until([&] { return link_a.done(reads[0]) && link_a.done(reads[1]) && link_a.done(reads[2]); },
                             2 * MS, "registers after the rebuild")) {
            uint32_t values[3] = {};
            for (unsigned n = 0; n < 3; ++n)
                link_a.reg_result(reads[n], values[n]);
            if (values[0] != stripes_ || values[1] != 0 || values[2] != 0)
                bench_.checker.fail(bench_.now, "rebuild", strprintf("after the rebuild REBUILD_PROGRESS 0x%08x, "
                                                                     "DEVICE_REPLACE 0x%03x, DEVICE_LOST 0x%03x; %u, 0 "
                                                                     "and 0 expected", values[0], values[1], values[2],
                                                                     stripes_));
        }
    }

    // FLASH CHECK
    // TB_REBUILD_PLANT=corrupt changes one byte of a rebuilt chunk, which the closing check must report.
    const char* plant = std::getenv("TB_REBUILD_PLANT");
    if (drained && plant && std::string(plant) == "corrupt") {
        uint32_t address = geometry_.device_sector(1, 3);
        Sector sector = bench_.emmc[replaced_]->read_sector(address);
        sector[100] ^= 0x10;
        bench_.emmc[replaced_]->store(address, sector);
        std::printf("planted: device %u sector 0x%08x byte 100 changed\n", replaced_, address);
    }
    if (drained) {
        unsigned failures = bench_.scoreboard.check_flash(bench_.devices(), bench_.now);
        unsigned rebuilt_failures = bench_.scoreboard.check_rebuilt(bench_.devices(), {replaced_}, stripes_, bench_.now);
        notes_.push_back(strprintf("%llu acknowledged writes, %llu passes checked during the run, %zu stripes with P "
                                   "and Q and %u rebuilt chunks at the end, %u failures",
                                   (unsigned long long)bench_.scoreboard.acked_writes,
                                   (unsigned long long)passes_checked_, bench_.scoreboard.touched_stripes().size(),
                                   stripes_, failures + rebuilt_failures + batch_failures_));
    } else {
        notes_.push_back(strprintf("%llu passes checked during the run, %u failures, no closing check",
                                   (unsigned long long)passes_checked_, batch_failures_));
    }

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    std::printf("simulated %.3f ms in %.0f s wall, %.4f ms per s, %llu evaluations\n", bench_.now * 1e-9, wall,
                bench_.now * 1e-9 / wall, (unsigned long long)bench_.evaluations);
    std::string summary;
    for (const auto& note : notes_)
        summary += (summary.empty() ? "" : "; ") + note;
    if (bench_.checker.count()) {
        bench_.checker.print(stdout, 30);
        return {false, strprintf("%zu failures, first: %s", bench_.checker.count(),
                                 bench_.checker.messages().front().c_str())};
    }
    if (cut_)
        return {false, strprintf("cut short by the wall-clock limit at %.1f ms simulated; ", bench_.now * 1e-9) + summary};
    return {true, summary};
}

// Two rings of 96 stripes, 79 ms of writes each at 80 MB/s, and device 6 replaced
RegisterTest register_rebuild_rate[] = {
    {"rate_rebuild", [](const TestOptions& options) { return RebuildRun(options, 192, 6).run(); }, false, true},
};

}  // namespace
