#include "bench.h"
#include "traffic.h"

#include "Vtb_top.h"
#include "verilated.h"
#include "verilated_save.h"
#include "verilated_syms.h"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int64_t US = 1'000'000;
constexpr int64_t MS = 1'000'000'000;
constexpr int64_t CORE_PS = 11111;

// Every pin of tb_top, which are the pins of hr_io. The shadow model gets the golden model's inputs and
// must drive exactly its outputs.
#define UPSET_INPUTS(X)                                                                                            \
    X(clk_core) X(clk_emmc) X(clk_tx) X(clk_tx90) X(clk_emmc_capture) X(clk_sdram) X(pll_a_locked) X(pll_b_locked) \
    X(rst_board_n) X(rx_a_clk) X(rx_a_data) X(rx_b_clk) X(rx_b_data) X(sdram_dq_pad_in) X(emmc_cmd_pad_in)         \
    X(emmc_dat_pad_in) X(cfg_miso)
#define UPSET_OUTPUTS(X)                                                                                            \
    X(tx_a_clk) X(tx_a_data) X(tx_b_clk) X(tx_b_data) X(sdram_cke) X(sdram_cs_n) X(sdram_ras_n) X(sdram_cas_n)       \
    X(sdram_we_n) X(sdram_ba) X(sdram_a) X(sdram_dqm) X(sdram_dq_pad_out) X(sdram_dq_pad_oe) X(emmc_clk)              \
    X(emmc_rst_n) X(emmc_cmd_pad_out) X(emmc_cmd_pad_oe) X(emmc_dat_pad_out) X(emmc_dat_pad_oe) X(cfg_sck)           \
    X(cfg_cs_n) X(cfg_mosi) X(cfg_wp_n) X(cfg_hold_n)

// SAVE AND RESTORE IN MEMORY
class MemorySave : public VerilatedSerialize {
public:
    std::vector<uint8_t> data;
    MemorySave() { header(); }
    void finish()
    {
        trailer();
        flush();
    }
    void flush() override
    {
        data.insert(data.end(), m_bufp, m_cp);
        m_cp = m_bufp;
    }
};

class MemoryRestore : public VerilatedDeserialize {
public:
    explicit MemoryRestore(const std::vector<uint8_t>& source) : source_(source)
    {
        m_cp = m_bufp;
        m_endp = m_bufp;
        header();
    }
    void finish() { trailer(); }

protected:
    void fill() override
    {
        uint8_t* rp = m_bufp;
        for (const uint8_t* sp = m_cp; sp < m_endp; *rp++ = *sp++) {
        }
        m_endp = m_bufp + (m_endp - m_cp);
        m_cp = m_bufp;
        size_t room = size_t(m_bufp + bufferSize() - m_endp);
        size_t take = std::min(room, source_.size() - position_);
        std::memcpy(m_endp, source_.data() + position_, take);
        position_ += take;
        m_endp += take;
        while (m_endp < m_bufp + bufferSize())
            *m_endp++ = 0;
    }

private:
    const std::vector<uint8_t>& source_;
    size_t position_ = 0;
};

std::vector<uint8_t> snapshot(Vtb_top& model)
{
    MemorySave save;
    save << model;
    save.finish();
    return std::move(save.data);
}

void restore(Vtb_top& model, const std::vector<uint8_t>& state)
{
    MemoryRestore load(state);
    load >> model;
    load.finish();
}

// PUBLIC VARIABLES
// Upset sites are the variables that tb/upset/public.vlt makes public, found by scope and name in each
// model's own symbol table.
struct Variable {
    std::string scope, name;
    uint8_t* golden = nullptr;
    uint8_t* shadow = nullptr;
    unsigned bits = 0;       // packed width of one entry
    unsigned bytes = 0;      // storage of one entry
    unsigned depth = 1;      // entries of an unpacked array
    std::string kind;
    std::string group;       // scope of the held_reg of a three-register field
    std::string path() const { return scope + "." + name; }
};

std::string kind_of(const Variable& variable);

// Scope names carry the model's own prefix, which the netlist does not have.
std::string site_scope(const char* scope)
{
    std::string name = scope;
    const std::string prefix = "TOP.tb_top.";
    return name.rfind(prefix, 0) == 0 ? name.substr(prefix.size()) : name;
}

std::vector<Variable> public_variables(VerilatedContext& golden, VerilatedContext* shadow)
{
    std::vector<Variable> list;
    for (const auto& scope : *golden.scopeNameMap()) {
        const VerilatedVarNameMap* vars = scope.second->varsp();
        if (!vars)
            continue;
        for (const auto& var : *vars) {
            Variable variable;
            variable.scope = site_scope(scope.first);
            variable.name = var.first;
            variable.golden = static_cast<uint8_t*>(var.second.datap());
            variable.bits = var.second.entBits();
            variable.bytes = var.second.entSize();
            if (var.second.udims() == 1)
                variable.depth = unsigned(var.second.unpackedRanges()[0].elements());
            else if (var.second.udims() > 1)
                continue;
            if (shadow) {
                auto found = shadow->scopeNameMap()->find(scope.first);
                if (found == shadow->scopeNameMap()->end() || !found->second->varsp())
                    continue;
                auto other = found->second->varsp()->find(var.first);
                if (other == found->second->varsp()->end())
                    continue;
                variable.shadow = static_cast<uint8_t*>(other->second.datap());
            }
            list.push_back(variable);
        }
    }
    std::sort(list.begin(), list.end(), [](const Variable& a, const Variable& b) { return a.path() < b.path(); });

    // THREE-REGISTER FIELDS
    // Outside the copies a field is held by a held_reg, whose three held_copy instances reg_a, reg_b and
    // reg_c each keep it in a variable named value. The field is the held_reg's scope.
    std::map<std::string, std::vector<size_t>> groups;
    for (size_t n = 0; n < list.size(); ++n) {
        list[n].kind = kind_of(list[n]);
        size_t cut = list[n].scope.rfind('.');
        static const std::set<std::string> members = {"reg_a", "reg_b", "reg_c"};
        if (list[n].name == "value" && list[n].depth == 1 && cut != std::string::npos
            && members.count(list[n].scope.substr(cut + 1)))
            groups[list[n].scope.substr(0, cut)].push_back(n);
    }
    for (const auto& group : groups) {
        if (group.second.size() < 3)
            continue;
        bool same = true;
        for (size_t n : group.second)
            same = same && list[n].bits == list[group.second[0]].bits;
        if (same)
            for (size_t n : group.second) {
                list[n].kind = "triple";
                list[n].group = group.first;
            }
    }
    return list;
}

void flip(uint8_t* entry, unsigned bit) { entry[bit / 8] ^= uint8_t(1u << bit % 8); }
bool bit_of(const uint8_t* entry, unsigned bit) { return entry[bit / 8] >> bit % 8 & 1; }

uint64_t read_value(const uint8_t* entry, unsigned bytes)
{
    uint64_t value = 0;
    std::memcpy(&value, entry, std::min(bytes, 8u));
    return value;
}

bool ends_with(const std::string& text, const std::string& tail)
{
    return text.size() >= tail.size() && text.compare(text.size() - tail.size(), tail.size(), tail) == 0;
}

// Kinds of site: a copy's state register, a copy's derived register, a synchronizer copy, a RAM array.
std::string kind_of(const Variable& variable)
{
    if (variable.name == "state_q" && variable.depth == 1)
        return "copy";
    if (variable.name == "derived" && variable.depth == 1)
        return "derived";
    if ((variable.name == "meta" || variable.name == "q" || variable.name == "chain") && variable.depth == 1
        && (ends_with(variable.scope, "copy_a") || ends_with(variable.scope, "copy_b") || ends_with(variable.scope, "copy_c")))
        return "sync";
    if ((variable.name == "mem" || variable.name == "header_mem") && variable.depth > 1)
        return "ram";
    return "other";
}

// OPTIONS
struct Options {
    std::string mode;
    uint64_t seed = 1;
    unsigned part = 0, parts = 1;
    unsigned rounds = 1;
    unsigned limit = 0;                 // sites per part, 0 for all
    unsigned bound = 8;                 // core clocks in which a copy must be rewritten
    int64_t spacing_ps = 4 * US;        // traffic between two injections
    std::string filter;                 // only sites whose path contains this
    std::string target, trigger, also;  // detached cases
    unsigned bit = 0, skip = 0;
    int64_t equals = -1;                // trigger on this value instead of any nonzero one
    int64_t at_ps = 0;
    bool lost_sectors = false;          // detached run with planted uncorrectable sectors
    std::string label;
};

// TRAFFIC
// Writes from both links (full stripes 0 to 5 on A, scattered sectors of stripes 6 to 9 on B, a share
// of READs on both), and a FLUSH on each link every flush_every of simulated time once the devices are
// ready and the link's previous FLUSH is done.
class Traffic {
public:
    explicit Traffic(const Options& options) : options_(options), bench(settings(options)), random(options.seed * 31 + 7)
    {
        unsigned per_stripe = bench.geometry.sectors_per_stripe();
        streams[0] = Stream::sequential(0, 6 * per_stripe);
        streams[0].read_share = 0.02;
        // A READ of a flushed sector holds its link for up to a few milliseconds, so reads are few. Every
        // stripe in use lies below REBUILD_END, which keeps the rebuild short.
        std::vector<uint32_t> stripes = {6, 7, 8, 9};
        for (unsigned n = 0; n < 200; ++n) {
            uint32_t stripe = stripes[random() % stripes.size()];
            pool.push_back(stripe * per_stripe + uint32_t(random() % per_stripe));
        }
        streams[1] = Stream::pool(random, pool, uint64_t(1) << 40, 0.05);
    }

    static Bench::Settings settings(const Options& options)
    {
        return Bench::standard_settings(options.seed);
    }

    const Options& options_;
    Bench bench;
    std::mt19937_64 random;
    Stream streams[2];
    std::vector<uint32_t> pool;
    std::map<uint32_t, std::vector<uint8_t>> last_written;
    std::set<uint32_t> lost_planted;    // each must be reported once on each link by SECTOR_LOST
    uint64_t serial = 1;
    int64_t flush_every = 1 * MS;
    int64_t next_flush = 0;
    uint64_t last_flush[2] = {0, 0};
    bool feeding = true;
    // Writes are paced so the flush keeps up over a long campaign: link A at about 20 MB/s of full
    // stripes, link B at about 5 MB/s of scattered sectors, which are flushed as partial stripes.
    int64_t interval[2] = {25 * US, 100 * US};
    int64_t next_write[2] = {0, 0};

    // DEVICE LOSS AND REBUILD
    // In the lockstep runs device 6 rejects every write from the warm-up on, so a flush declares it lost.
    // It is replaced once its bus has been quiet for quiet_ps and rebuilt over the first rebuild_end
    // stripes while the upsets go on. A device fitted while a command to the lost one is still on its
    // bus sees that command at the fast clock, which the device model rejects. One fitted in the middle
    // of a multi-block read leaves the channel waiting for a start bit until its 100 ms read timeout.
    static constexpr unsigned lost_device = 6;
    static constexpr uint32_t rebuild_end = 10;
    static constexpr uint16_t REG_DEVICE_REPLACE = 0x0014;
    static constexpr uint16_t REG_REBUILD_END = 0x0024;
    static constexpr uint32_t EVENT_REBUILD_DONE = 6;
    static constexpr uint32_t REBUILD_INCOMPLETE = 1u << 31;
    enum class Array { whole, rejecting, rebuilding, rebuilt };
    Array array = Array::whole;
    int64_t lost_at = -1, rebuilt_at = -1;
    static constexpr int64_t quiet_ps = 200 * US;
    int64_t quiet_since = -1;

    void lose_device()
    {
        bench.emmc[lost_device]->reject_writes();
        array = Array::rejecting;
    }

    bool event_seen(unsigned link, uint32_t code) const
    {
        for (const auto& event : bench.hosts[link]->events)
            if (event.arg0 == code)
                return true;
        return false;
    }

    // REPLAY CAUSES
    // Each go-back-N replay is put down to the READ or FLUSH that the host still waits to have
    // acknowledged, or to a WRITE when there is none.
    uint64_t replays_seen[2] = {0, 0};
    std::map<std::string, unsigned> replay_causes[2];

    void note_replays()
    {
        for (unsigned link = 0; link < 2; ++link) {
            const HostLink& host = *bench.hosts[link];
            if (host.replays == replays_seen[link])
                continue;
            replays_seen[link] = host.replays;
            std::string cause = "WRITE";
            for (const auto& text : host.unanswered(bench.now, 0))
                if (text.find("acknowledged") == std::string::npos) {
                    cause = text.substr(0, text.find(' '));
                    break;
                }
            ++replay_causes[link][cause];
        }
    }

    void advance_array()
    {
        bool lost_seen = array == Array::rejecting && event_seen(0, hr::EVENT_DEVICE_LOST) &&
                         event_seen(1, hr::EVENT_DEVICE_LOST);
        const EmmcDevice& device = *bench.emmc[lost_device];
        if (lost_seen && (device.writing() || device.reading() || device.command_in_progress()))
            quiet_since = -1;
        else if (lost_seen && quiet_since < 0)
            quiet_since = bench.now;
        if (lost_seen && quiet_since >= 0 && bench.now - quiet_since >= quiet_ps) {
            bench.replace_device(lost_device);
            bench.hosts[0]->reg_write(REG_REBUILD_END, rebuild_end);
            bench.hosts[0]->reg_write(REG_DEVICE_REPLACE, 1u << lost_device);
            lost_at = bench.now;
            array = Array::rebuilding;
            std::printf("device %u lost and replaced at %.1f us, rebuild of %u stripes requested\n", lost_device,
                        bench.now * 1e-6, rebuild_end);
        } else if (array == Array::rebuilding && event_seen(0, EVENT_REBUILD_DONE) && event_seen(1, EVENT_REBUILD_DONE)) {
            rebuilt_at = bench.now;
            array = Array::rebuilt;
            std::printf("rebuild done at %.1f us\n", bench.now * 1e-6);
        }
    }

    bool start()
    {
        if (!bench.run_until([&] { return bench.links_up(); }, 3 * MS, "both links trained and synchronized"))
            return false;
        std::printf("links up at %.1f us\n", bench.now * 1e-6);
        next_flush = bench.now + flush_every;
        return true;
    }

    // Upsets are made only once the devices are initialized, so the flushes run between them, and the
    // device loss starts with them.
    bool warm_up()
    {
        int64_t end = bench.now + 20 * MS;
        while (!bench.flash_ready() && bench.now < end)
            step();
        if (!bench.flash_ready()) {
            bench.checker.fail(bench.now, "bench", "eMMC devices not ready within 20 ms");
            return false;
        }
        std::printf("devices ready at %.1f us\n", bench.now * 1e-6);
        lose_device();
        run_for(200 * US);
        return true;
    }

    void feed(unsigned link)
    {
        HostLink& host = *bench.hosts[link];
        Stream& stream = streams[link];
        while (feeding && stream.writes_left && host.queued() < 24 && bench.now >= next_write[link]) {
            if (!stream.written.empty() && std::uniform_real_distribution<double>(0, 1)(random) < stream.read_share) {
                host.read(stream.written[random() % stream.written.size()]);
                continue;
            }
            uint32_t lba = stream.next();
            last_written[lba] = make_sector(random, link, serial++);
            host.write(lba, last_written[lba]);
            stream.written.push_back(lba);
            --stream.writes_left;
            if (interval[link])
                next_write[link] = std::max(next_write[link], bench.now - interval[link]) + interval[link];
        }
    }

    // One bench step with the hosts fed and the periodic FLUSH sent.
    void step()
    {
        if ((bench.evaluations & 255) == 0) {
            advance_array();
            note_replays();
            feed(0);
            feed(1);
            // A FLUSH sent while the link's previous one still waits for its sweep would hold back every
            // frame behind it, so the periodic FLUSH waits for the devices and for the previous FLUSH_DONE.
            if (feeding && bench.now >= next_flush && bench.flash_ready()) {
                for (unsigned link = 0; link < 2; ++link)
                    if (!last_flush[link] || bench.hosts[link]->flush_done(last_flush[link]))
                        last_flush[link] = bench.hosts[link]->flush();
                next_flush = bench.now + flush_every;
            }
        }
        bench.step();
    }

    void run_for(int64_t duration_ps)
    {
        int64_t end = bench.now + duration_ps;
        while (bench.now < end)
            step();
    }

    // Stops the streams, waits for every frame to be answered and for a rebuild to end, flushes both
    // links and checks flash.
    bool finish(int64_t timeout_ps = 60 * MS)
    {
        feeding = false;
        bool answered = bench.run_until([&] {
            note_replays();
            return bench.hosts[0]->quiet() && bench.hosts[1]->quiet();
        }, 20 * MS, "every frame answered");
        for (unsigned link = 0; link < 2; ++link) {
            const HostLink& host = *bench.hosts[link];
            std::string causes;
            for (const auto& [cause, count] : replay_causes[link])
                causes += strprintf(" %s:%u", cause.c_str(), count);
            std::printf("%s: frames %llu, replays %llu (behind%s), syncs %llu, writes acknowledged %zu\n",
                        host.name().c_str(), (unsigned long long)host.frames_sent, (unsigned long long)host.replays,
                        causes.empty() ? " none" : causes.c_str(), (unsigned long long)host.syncs,
                        host.write_ack_times.size());
        }
        if (array != Array::whole) {
            bool ended = bench.run_until([&] { advance_array(); return array == Array::rebuilt; }, 40 * MS,
                                         "REBUILD_DONE on both links");
            std::printf("lockstep array: device %u %s\n", lost_device,
                        array == Array::rejecting ? "never declared lost"
                        : !ended                  ? strprintf("lost at %.1f us, rebuild not done", lost_at * 1e-6).c_str()
                                                  : strprintf("lost at %.1f us, rebuilt at %.1f us", lost_at * 1e-6,
                                                              rebuilt_at * 1e-6).c_str());
            if (!ended) {
                bench.checker.fail(bench.now, "rebuild", array == Array::rejecting ? "device never declared lost"
                                                                                    : "REBUILD_DONE not seen on both links");
                return false;
            }
            for (uint32_t stripe = 0; stripe < rebuild_end; ++stripe)
                bench.scoreboard.cover(stripe);
        }
        if (!answered) {
            for (unsigned link = 0; link < 2; ++link) {
                std::printf("%s: %zu queued, frames %llu, replays %llu\n", bench.hosts[link]->name().c_str(),
                            bench.hosts[link]->queued(), (unsigned long long)bench.hosts[link]->frames_sent,
                            (unsigned long long)bench.hosts[link]->replays);
                for (const auto& text : bench.hosts[link]->unanswered(bench.now, 0))
                    std::printf("  %s\n", text.c_str());
            }
            return false;
        }
        uint64_t flush_a = bench.hosts[0]->flush(), flush_b = bench.hosts[1]->flush();
        bool flushed = bench.run_until([&] { return bench.hosts[0]->flush_done(flush_a) && bench.hosts[1]->flush_done(flush_b); },
                                       timeout_ps, "FLUSH_DONE on both links");
        std::printf("flush %s at %.1f us\n", flushed ? "done" : "not done", bench.now * 1e-6);
        for (unsigned link = 0; link < 2; ++link) {
            for (const auto& text : bench.hosts[link]->unanswered(bench.now, 0))
                bench.checker.fail(bench.now, bench.hosts[link]->name(), text);
            unsigned lost_events = 0, rebuild_events = 0;
            std::set<uint32_t> sectors_reported;
            for (const auto& event : bench.hosts[link]->events) {
                bool expected = false;
                if (array != Array::whole && event.arg0 == hr::EVENT_DEVICE_LOST && event.arg1 == lost_device)
                    expected = ++lost_events == 1;
                if (array != Array::whole && event.arg0 == EVENT_REBUILD_DONE && !(event.arg1 & REBUILD_INCOMPLETE))
                    expected = ++rebuild_events == 1;
                if (event.arg0 == hr::EVENT_SECTOR_LOST && lost_planted.count(event.arg1))
                    expected = sectors_reported.insert(event.arg1).second;
                if (!expected)
                    bench.checker.fail(bench.now, bench.hosts[link]->name(),
                                       strprintf("unexpected EVENT code %u argument 0x%08x", event.arg0, event.arg1));
            }
            for (uint32_t lba : lost_planted)
                if (!sectors_reported.count(lba))
                    bench.checker.fail(bench.now, bench.hosts[link]->name(),
                                       strprintf("no SECTOR_LOST for the planted LBA 0x%08x", lba));
        }
        if (!flushed)
            return false;

        // The replaced device is solved from the others in every stripe, and its rebuilt chunks are also
        // compared with the reference model's solve.
        std::set<unsigned> lost;
        if (array != Array::whole)
            lost.insert(lost_device);
        unsigned failures = bench.scoreboard.check_flash(bench.devices(), bench.now, lost);
        if (array != Array::whole)
            failures += bench.scoreboard.check_rebuilt(bench.devices(), lost, rebuild_end, bench.now);
        std::printf("flash: %llu acknowledged writes, %zu stripes checked, %u failures\n",
                    (unsigned long long)bench.scoreboard.acked_writes, bench.scoreboard.touched_stripes().size(), failures);
        return true;
    }

    // Counters read over link A (address 0x400 + 4n).
    std::map<unsigned, uint32_t> counters(const std::vector<unsigned>& numbers)
    {
        std::map<unsigned, uint32_t> values;
        std::vector<std::pair<unsigned, uint64_t>> reads;
        for (unsigned n : numbers)
            reads.push_back({n, bench.hosts[0]->reg_read(uint16_t(0x400 + 4 * n))});
        bench.run_until([&] { return bench.hosts[0]->done(reads.back().second); }, 2 * MS, "counter reads");
        for (const auto& read : reads) {
            uint32_t value = 0;
            if (bench.hosts[0]->reg_result(read.second, value))
                values[read.first] = value;
        }
        return values;
    }
};

// LOCKSTEP
// A second model takes the golden model's inputs at every evaluation and is compared at every pin.
class Lockstep {
public:
    explicit Lockstep(Bench& bench) : bench_(bench), golden_(bench.model())
    {
        context_.randReset(0);
        shadow_ = std::make_unique<Vtb_top>(&context_);
    }

    VerilatedContext& context() { return context_; }
    Vtb_top& shadow() { return *shadow_; }

    std::string difference;           // first pin that differed since attach
    int64_t difference_ps = -1;
    uint64_t core_edges = 0;          // rising clk_core edges since attach
    std::function<void()> each;       // after every shadow evaluation

    void attach()
    {
        restore(*shadow_, snapshot(golden_));
        difference.clear();
        difference_ps = -1;
        core_edges = 0;
        last_core_ = golden_.clk_core;
        bench_.after_evaluate = [this] { mirror(); };
    }

    void detach()
    {
        bench_.after_evaluate = nullptr;
        each = nullptr;
    }

    // The bench sets some inputs after an evaluation, for the next one, so they are copied before the
    // two states are compared.
    bool same_state()
    {
        copy_inputs();
        return snapshot(golden_) == snapshot(*shadow_);
    }

private:
    void copy_inputs()
    {
#define UPSET_COPY(name) shadow_->name = golden_.name;
        UPSET_INPUTS(UPSET_COPY)
#undef UPSET_COPY
    }

    void mirror()
    {
        copy_inputs();
        shadow_->eval();
        if (difference.empty()) {
#define UPSET_COMPARE(name)                                                                  \
    if (difference.empty() && std::memcmp(&shadow_->name, &golden_.name, sizeof golden_.name) != 0) \
        difference = #name;
            UPSET_OUTPUTS(UPSET_COMPARE)
#undef UPSET_COMPARE
            if (!difference.empty())
                difference_ps = bench_.now;
        }
        if (golden_.clk_core && !last_core_)
            ++core_edges;
        last_core_ = golden_.clk_core;
        if (each)
            each();
    }

    Bench& bench_;
    Vtb_top& golden_;
    VerilatedContext context_;
    std::unique_ptr<Vtb_top> shadow_;
    bool last_core_ = false;
};

std::string where(int64_t time_ps) { return strprintf("%.3f us", time_ps * 1e-6); }

// SITE LIST
int list_sites(const Options& options)
{
    Traffic traffic(options);
    auto variables = public_variables(*traffic.bench.model().contextp(), nullptr);
    for (const auto& variable : variables)
        std::printf("%s %s %u %u\n", variable.kind.c_str(), variable.path().c_str(), variable.bits, variable.depth);
    return 0;
}

// Any copy or synchronizer that differs between the two models, for the report.
std::string differing(const std::vector<Variable>& variables)
{
    std::string text;
    unsigned count = 0;
    for (const auto& variable : variables) {
        if (!variable.shadow || std::memcmp(variable.golden, variable.shadow, size_t(variable.bytes) * variable.depth) == 0)
            continue;
        if (count++ < 3)
            text += (text.empty() ? "" : ", ") + variable.path();
    }
    if (count > 3)
        text += strprintf(" and %u more", count - 3);
    return text.empty() ? "state outside the public registers" : text;
}

// TMR COPIES AND SYNCHRONIZERS
// Every bit of every copy's state and derived registers is flipped in the shadow alone. The pins must
// stay equal, and the whole model state must be equal to the golden one within the bound, which shows
// the copy was outvoted and rewritten.
int lockstep_bits(const Options& options)
{
    // Both models are left allocated at the end, because deleting the second model's scopes waits
    // forever on a context lock in this Verilator release.
    Traffic& traffic = *new Traffic(options);
    Lockstep& lockstep = *new Lockstep(traffic.bench);
    auto variables = public_variables(*traffic.bench.model().contextp(), &lockstep.context());
    std::vector<Variable> registers;
    for (const auto& variable : variables)
        if (variable.kind == "copy" || variable.kind == "derived" || variable.kind == "sync" || variable.kind == "triple")
            registers.push_back(variable);

    struct Site {
        size_t variable;
        unsigned bit;
    };
    std::vector<Site> all;
    for (size_t n = 0; n < registers.size(); ++n) {
        const Variable& variable = registers[n];
        bool wanted = options.mode == "copies" ? variable.kind == "copy" || variable.kind == "derived"
                                               : variable.kind == (options.mode == "syncs" ? "sync" : "triple");
        if (!wanted)
            continue;
        if (!options.filter.empty() && variable.path().find(options.filter) == std::string::npos)
            continue;
        for (unsigned bit = 0; bit < variable.bits; ++bit)
            all.push_back({n, bit});
    }
    std::vector<Site> sites;
    for (size_t n = 0; n < all.size(); ++n)
        if (n % options.parts == options.part)
            sites.push_back(all[n]);
    if (options.limit && sites.size() > options.limit) {
        std::mt19937_64 pick(options.seed);
        std::shuffle(sites.begin(), sites.end(), pick);
        sites.resize(options.limit);
    }
    std::mt19937_64 order(options.seed * 7 + options.part);
    std::shuffle(sites.begin(), sites.end(), order);
    std::printf("part %u of %u: %zu of %zu sites, %u rounds\n", options.part, options.parts, sites.size(), all.size(),
                options.rounds);
    if (all.empty()) {
        std::printf("FAIL %s: no sites found\n", options.label.c_str());
        return 1;
    }
    if (!traffic.start() || !traffic.warm_up()) {
        traffic.bench.checker.print(stdout, 10);
        std::printf("FAIL %s: links or devices did not come up\n", options.label.c_str());
        return 1;
    }

    unsigned unmasked = 0, hit = 0;
    std::map<uint64_t, unsigned> rewritten_after;
    for (unsigned round = 0; round < options.rounds; ++round)
        for (const Site& site : sites) {
            traffic.run_for(options.spacing_ps);
            const Variable& variable = registers[site.variable];
            lockstep.attach();
            flip(variable.shadow, site.bit);
            int64_t flipped_at = traffic.bench.now;
            std::string name = strprintf("%s[%u]", variable.path().c_str(), site.bit);
            bool equal = false;
            uint64_t checked = 0;

            // A field bit that its three registers hold differently, because it was not loaded since the
            // reset, is decided by one register alone.
            std::string trio;
            std::set<bool> held_values;
            if (variable.kind == "triple") {
                for (const auto& other : registers)
                    if (other.group == variable.group) {
                        bool value = bit_of(other.golden, site.bit);
                        trio += strprintf("%s%s=%d", trio.empty() ? "" : " ", other.path().c_str(), int(value));
                        held_values.insert(value);
                    }
            }
            std::string unloaded = held_values.size() > 1 ? ", a bit its registers hold differently (" + trio + ")" : "";
            while (lockstep.core_edges < options.bound && lockstep.difference.empty()) {
                traffic.step();
                if (lockstep.core_edges == checked)
                    continue;
                checked = lockstep.core_edges;
                bool registers_equal = true;
                for (const auto& other : registers)
                    if (std::memcmp(other.golden, other.shadow, other.bytes) != 0) {
                        registers_equal = false;
                        break;
                    }
                if (registers_equal && lockstep.same_state()) {
                    equal = true;
                    break;
                }
            }

            // A field register that keeps its own value between loads may still hold the upset, outvoted,
            // but nothing else may differ.
            bool held = false;
            if (!equal && lockstep.difference.empty() && variable.kind == "triple") {
                std::vector<uint8_t> saved(variable.shadow, variable.shadow + variable.bytes);
                std::memcpy(variable.shadow, variable.golden, variable.bytes);
                held = lockstep.same_state();
                std::memcpy(variable.shadow, saved.data(), variable.bytes);
            }
            ++hit;
            if (!lockstep.difference.empty()) {
                ++unmasked;
                std::printf("UNMASKED %s flipped at %s%s: pin %s differs at %s\n", name.c_str(), where(flipped_at).c_str(),
                            unloaded.c_str(), lockstep.difference.c_str(), where(lockstep.difference_ps).c_str());
            } else if (held) {
                std::printf("masked %s, held and outvoted after %u core clocks\n", name.c_str(), options.bound);
            } else if (!equal) {
                ++unmasked;
                std::printf("UNMASKED %s flipped at %s%s: not rewritten within %u core clocks (%s)\n", name.c_str(),
                            where(flipped_at).c_str(), unloaded.c_str(), options.bound, differing(variables).c_str());
            } else {
                ++rewritten_after[lockstep.core_edges];
                std::printf("masked %s after %llu core clocks\n", name.c_str(), (unsigned long long)lockstep.core_edges);
            }
            lockstep.detach();
            std::fflush(stdout);
        }

    std::string spread;
    for (const auto& entry : rewritten_after)
        spread += strprintf(" %llu:%u", (unsigned long long)entry.first, entry.second);
    std::printf("rewritten after core clocks (clocks:count):%s\n", spread.c_str());
    bool traffic_ok = traffic.finish();
    if (traffic.bench.checker.count())
        traffic.bench.checker.print(stdout, 10);
    std::printf("SITES %s part %u: %zu in the part, %u injections, %u unmasked\n", options.mode.c_str(), options.part,
                sites.size(), hit, unmasked);
    bool passed = traffic_ok && !traffic.bench.checker.count() && !unmasked && hit == sites.size() * options.rounds;
    std::printf("%s %s: %u injections, %u unmasked, golden run %s\n", passed ? "PASS" : "FAIL", options.label.c_str(), hit,
                unmasked, traffic_ok && !traffic.bench.checker.count() ? "checked against the reference model" : "failed");
    return passed ? 0 : 1;
}

// RAM WORDS
// One bit of every word of one RAM is flipped in the shadow, a different bit position per word, and
// the pins are compared until the RAM's sweep has passed twice. A failing batch is split and its halves
// are flipped again later, until the failing word is found.
struct RamInfo {
    bool rewritten;     // every word must be rewritten by the end of the window
    const char* scrub;  // variable in the same scope that marks a completed sweep
};

RamInfo ram_info(const Variable& variable)
{
    // The directory writes corrected words back, and the lock sequencer writes the voted entry to all
    // three copies in its own sweep, which keeps the wrappers' own sweep off the port. The other RAMs
    // are swept read-only and corrected by their readers.
    if (ends_with(variable.scope, ".tag_ram") || ends_with(variable.scope, ".map_ram"))
        return {true, "scrub_pass"};
    if (variable.scope.find("locks.table_copy") != std::string::npos)
        return {true, nullptr};
    if (variable.name == "header_mem")
        return {false, nullptr};
    return {false, "scrub_pass"};
}

int lockstep_rams(const Options& options)
{
    Traffic& traffic = *new Traffic(options);
    Lockstep& lockstep = *new Lockstep(traffic.bench);
    auto variables = public_variables(*traffic.bench.model().contextp(), &lockstep.context());
    std::map<std::string, const Variable*> by_path;
    for (const auto& variable : variables)
        by_path[variable.path()] = &variable;

    std::vector<const Variable*> rams;
    for (const auto& variable : variables)
        if (variable.kind == "ram" && (options.filter.empty() || variable.path().find(options.filter) != std::string::npos))
            rams.push_back(&variable);
    std::vector<const Variable*> mine;
    for (size_t n = 0; n < rams.size(); ++n)
        if (n % options.parts == options.part)
            mine.push_back(rams[n]);
    std::printf("part %u of %u: %zu of %zu RAMs\n", options.part, options.parts, mine.size(), rams.size());
    if (rams.empty()) {
        std::printf("FAIL %s: no RAMs found\n", options.label.c_str());
        return 1;
    }
    if (!traffic.start() || !traffic.warm_up()) {
        traffic.bench.checker.print(stdout, 10);
        std::printf("FAIL %s: links or devices did not come up\n", options.label.c_str());
        return 1;
    }

    struct Batch {
        const Variable* ram;
        std::vector<unsigned> words;
        unsigned round;
    };
    std::vector<Batch> queue;
    for (unsigned round = 0; round < options.rounds; ++round)
        for (const Variable* ram : mine) {
            Batch batch{ram, {}, round};
            for (unsigned word = 0; word < ram->depth; ++word)
                batch.words.push_back(word);
            queue.push_back(batch);
        }

    unsigned unmasked = 0;
    uint64_t words_hit = 0;
    for (size_t index = 0; index < queue.size(); ++index) {
        Batch batch = queue[index];
        const Variable& ram = *batch.ram;
        RamInfo info = ram_info(ram);
        const Variable* pass = info.scrub ? by_path[ram.scope + "." + info.scrub] : nullptr;
        const Variable* single = info.scrub ? by_path[ram.scope + ".scrub_single"] : nullptr;
        if (info.scrub && (!pass || !single)) {
            ++unmasked;
            std::printf("UNMASKED %s: sweep status of the RAM not found, so it cannot be judged\n", ram.path().c_str());
            continue;
        }
        traffic.run_for(options.spacing_ps);
        lockstep.attach();
        std::map<unsigned, unsigned> flipped;
        for (unsigned word : batch.words) {
            unsigned bit = (word * 37 + batch.round * 29 + unsigned(options.seed)) % ram.bits;
            flip(ram.shadow + size_t(word) * ram.bytes, bit);
            flipped[word] = bit;
        }
        int64_t flipped_at = traffic.bench.now;

        // Sweep pulses and corrections of both models, counted on their rising edges. A link RAM's sweep
        // reads a word on every free clock, so its flag stays set over a run of upset words and is
        // counted on every edge of its read clock instead.
        unsigned passes = 0, golden_singles = 0, shadow_singles = 0;
        bool pass_last = false, golden_single_last = false, shadow_single_last = false;
        const Variable* scrub_clock = info.scrub ? by_path[ram.scope + ".clk_r"] : nullptr;
        bool scrub_clock_last = false;
        if (info.scrub)
            lockstep.each = [&] {
                bool level = read_value(pass->shadow, pass->bytes) & 1;
                passes += level && !pass_last;
                pass_last = level;
                bool golden_single = read_value(single->golden, single->bytes) & 1;
                bool shadow_single = read_value(single->shadow, single->bytes) & 1;
                if (scrub_clock) {
                    bool clock = read_value(scrub_clock->golden, scrub_clock->bytes) & 1;
                    bool edge = clock && !scrub_clock_last;
                    scrub_clock_last = clock;
                    golden_singles += edge && golden_single;
                    shadow_singles += edge && shadow_single;
                } else {
                    golden_singles += golden_single && !golden_single_last;
                    shadow_singles += shadow_single && !shadow_single_last;
                }
                golden_single_last = golden_single;
                shadow_single_last = shadow_single;
            };
        int64_t limit = traffic.bench.now + (info.scrub || info.rewritten ? 2 * MS : 40 * US);
        auto all_rewritten = [&] {
            for (const auto& entry : flipped)
                if (std::memcmp(ram.golden + size_t(entry.first) * ram.bytes, ram.shadow + size_t(entry.first) * ram.bytes,
                                ram.bytes) != 0)
                    return false;
            return true;
        };
        uint64_t steps = 0;
        while (traffic.bench.now < limit && lockstep.difference.empty() && (!info.scrub || passes < 3)) {
            traffic.step();
            if (!info.scrub && info.rewritten && (++steps & 1023) == 0 && all_rewritten())
                break;
        }
        words_hit += batch.words.size();

        std::string name = ram.path();
        if (!lockstep.difference.empty()) {
            if (batch.words.size() == 1) {
                ++unmasked;
                std::printf("UNMASKED %s word %u bit %u flipped at %s: pin %s differs at %s\n", name.c_str(),
                            batch.words[0], flipped[batch.words[0]], where(flipped_at).c_str(),
                            lockstep.difference.c_str(), where(lockstep.difference_ps).c_str());
            } else {
                std::printf("batch %s of %zu words: pin %s differs at %s, split\n", name.c_str(), batch.words.size(),
                            lockstep.difference.c_str(), where(lockstep.difference_ps).c_str());
                size_t half = batch.words.size() / 2;
                queue.push_back({batch.ram, std::vector<unsigned>(batch.words.begin(), batch.words.begin() + long(half)), batch.round});
                queue.push_back({batch.ram, std::vector<unsigned>(batch.words.begin() + long(half), batch.words.end()), batch.round});
            }
            lockstep.detach();
            continue;
        }

        // WORDS AT THE END OF THE WINDOW
        unsigned rewritten = 0, held = 0, damaged = 0;
        for (const auto& entry : flipped) {
            const uint8_t* golden = ram.golden + size_t(entry.first) * ram.bytes;
            const uint8_t* shadow = ram.shadow + size_t(entry.first) * ram.bytes;
            std::vector<uint8_t> expected(golden, golden + ram.bytes);
            if (std::memcmp(golden, shadow, ram.bytes) == 0) {
                ++rewritten;
                continue;
            }
            flip(expected.data(), entry.second);
            if (std::memcmp(expected.data(), shadow, ram.bytes) == 0 && !info.rewritten) {
                ++held;
                continue;
            }
            ++damaged;
            if (damaged <= 8)
                std::printf("UNMASKED %s word %u bit %u flipped at %s: %s at %s\n", name.c_str(), entry.first, entry.second,
                            where(flipped_at).c_str(),
                            info.rewritten ? "not rewritten by the end of the window" : "holds a different word",
                            where(traffic.bench.now).c_str());
        }
        unmasked += damaged;
        std::string sweep;
        if (info.scrub) {
            sweep = strprintf(", %u sweeps, %u corrections counted (golden %u)", passes, shadow_singles, golden_singles);
            if (passes < 2) {
                ++unmasked;
                std::printf("UNMASKED %s: the sweep passed %u times in the window, so held words were not checked\n",
                            name.c_str(), passes);
            } else if (shadow_singles < golden_singles + held) {
                ++unmasked;
                std::printf("UNMASKED %s: %u words still hold their upset but the sweep counted %u corrections\n",
                            name.c_str(), held, shadow_singles - std::min(shadow_singles, golden_singles));
            }
        }
        std::printf("ram %s round %u: %zu words flipped at %s, %u rewritten, %u held correctable, %u damaged%s, window %.1f us\n",
                    name.c_str(), batch.round, batch.words.size(), where(flipped_at).c_str(), rewritten, held, damaged,
                    sweep.c_str(), (traffic.bench.now - flipped_at) * 1e-6);
        lockstep.detach();
        std::fflush(stdout);
    }

    bool traffic_ok = traffic.finish();
    if (traffic.bench.checker.count())
        traffic.bench.checker.print(stdout, 10);
    uint64_t depth_total = 0;
    for (const Variable* ram : mine)
        depth_total += ram->depth;
    std::printf("SITES rams part %u: %zu RAMs, %llu words, %llu word upsets, %u unmasked\n", options.part, mine.size(),
                (unsigned long long)depth_total, (unsigned long long)words_hit, unmasked);
    bool passed = traffic_ok && !traffic.bench.checker.count() && !unmasked;
    std::printf("%s %s: %llu word upsets in %zu RAMs, %u unmasked, golden run %s\n", passed ? "PASS" : "FAIL",
                options.label.c_str(), (unsigned long long)words_hit, mine.size(), unmasked,
                traffic_ok && !traffic.bench.checker.count() ? "checked against the reference model" : "failed");
    return passed ? 0 : 1;
}

// DETACHED RUNS
// One model with its own devices. The upset is made in the running model when its trigger is seen, the
// traffic is finished, and flash and every READ are checked against the reference model. The counters
// tell a detected and retried upset from one that had no effect.
const std::vector<unsigned> COUNTERS = {30, 31, 33, 34, 35, 36, 37, 38, 42, 43, 44, 46, 47, 49, 50};

// Link A writes two full stripes, link B one full stripe with a sector of a partial stripe (stripe 2)
// after every eighth, then both read back sectors that are on flash by then.
void detached_streams(Traffic& traffic)
{
    unsigned per_stripe = traffic.bench.geometry.sectors_per_stripe();
    traffic.streams[0] = Stream::sequential(0, 2 * per_stripe);
    auto list = std::make_shared<std::vector<uint32_t>>();
    for (unsigned n = 0; n < per_stripe; ++n) {
        list->push_back(700 * per_stripe + n);
        if (n % 8 == 7)
            list->push_back(2 * per_stripe + (n * 5) % per_stripe);
    }
    auto position = std::make_shared<size_t>(0);
    traffic.streams[1].next = [list, position] { return (*list)[(*position)++]; };
    traffic.streams[1].writes_left = list->size();
    traffic.streams[1].read_share = 0;
}

// Two data bits of word 21 are flipped in three of link B's sectors of stripe 2, which no FLUSH has
// reached yet. Its flush then drops them after its retries and reports each with SECTOR_LOST. The
// way is not known here, so every way of the set is compared with the written word.
bool plant_lost_sectors(Traffic& traffic)
{
    Bench& bench = traffic.bench;
    const hr::Geometry& geometry = bench.geometry;
    const uint32_t stripe = 2;
    const unsigned word = 21;
    std::vector<uint32_t> candidates;
    for (uint32_t lba : traffic.streams[1].written)
        if (geometry.locate(lba).stripe == stripe)
            candidates.push_back(lba);
    std::sort(candidates.begin(), candidates.end());
    candidates.erase(std::unique(candidates.begin(), candidates.end()), candidates.end());
    if (candidates.size() < 13) {
        bench.checker.fail(bench.now, "bench", strprintf("%zu sectors of stripe 2 written, 13 needed", candidates.size()));
        return false;
    }
    for (size_t index : {size_t(0), size_t(5), size_t(12)}) {
        uint32_t lba = candidates[index];
        hr::Location where = geometry.locate(lba);
        const std::vector<uint8_t>& data = traffic.last_written.at(lba);
        uint64_t expected = 0;
        for (unsigned n = 0; n < 8; ++n)
            expected |= uint64_t(data[8 * word + n]) << 8 * n;
        for (unsigned way = 0; way < hr::WAYS; ++way) {
            uint32_t address = geometry.sdram_address(geometry.set(stripe) * hr::WAYS + way, where.chunk, where.sector, word);
            if (bench.sdram.peek(address).data == expected) {
                bench.sdram.flip(address, 5);
                bench.sdram.flip(address, 40);
                traffic.lost_planted.insert(lba);
            }
        }
        bench.scoreboard.sector_lost(lba);
    }
    std::string text;
    for (uint32_t lba : traffic.lost_planted)
        text += strprintf(" 0x%08x", lba);
    std::printf("lost sectors planted at %.1f us:%s\n", bench.now * 1e-6, text.c_str());
    if (traffic.lost_planted.size() != 3) {
        bench.checker.fail(bench.now, "bench", strprintf("%zu of 3 sectors found in SDRAM", traffic.lost_planted.size()));
        return false;
    }
    return true;
}

int detached(const Options& options)
{
    Traffic traffic(options);
    traffic.flush_every = options.mode == "sdram" || options.lost_sectors ? 1000 * MS : 600 * US;
    traffic.interval[0] = traffic.interval[1] = 0;
    detached_streams(traffic);
    auto variables = public_variables(*traffic.bench.model().contextp(), nullptr);
    auto find = [&](const std::string& path) -> const Variable* {
        for (const auto& variable : variables)
            if (variable.path() == path)
                return &variable;
        return nullptr;
    };
    const Variable* target = options.target.empty() ? nullptr : find(options.target);
    const Variable* trigger = options.trigger.empty() ? nullptr : find(options.trigger);
    // An "also" variable named with a leading "!" must be clear instead of set.
    bool also_clear = !options.also.empty() && options.also[0] == '!';
    std::string also_name = also_clear ? options.also.substr(1) : options.also;
    const Variable* also = also_name.empty() ? nullptr : find(also_name);
    for (const auto& [name, variable] : {std::pair{options.target, target}, {options.trigger, trigger}, {also_name, also}})
        if (!name.empty() && !variable) {
            std::printf("FAIL %s: %s not found in the model\n", options.label.c_str(), name.c_str());
            return 1;
        }
    if (!traffic.start()) {
        traffic.bench.checker.print(stdout, 10);
        std::printf("FAIL %s: links did not come up\n", options.label.c_str());
        return 1;
    }

    // INJECTION
    // A ring word is taken a few words ahead of the port that the trigger watches, so that port writes
    // or reads it shortly after the upset.
    bool injected = false;
    int64_t injected_at = -1;
    unsigned seen = 0;
    bool last_core = false;
    std::string injection;
    Vtb_top& model = traffic.bench.model();
    if (target)
        traffic.bench.after_evaluate = [&] {
            bool edge = model.clk_core && !last_core;
            last_core = model.clk_core;
            if (injected || !edge || traffic.bench.now < options.at_ps)
                return;
            uint64_t value = trigger ? read_value(trigger->golden, trigger->bytes) & ((uint64_t(1) << std::min(trigger->bits, 63u)) - 1) : 1;
            if (options.equals >= 0 ? value != uint64_t(options.equals) : !value)
                return;
            if (also && bool(read_value(also->golden, also->bytes) & 1) == also_clear)
                return;
            if (seen++ < options.skip)
                return;
            injected = true;
            injected_at = traffic.bench.now;
            unsigned word = 0;
            if (target->depth > 1 && trigger) {
                std::string scope = options.trigger.substr(0, options.trigger.rfind('.'));
                std::string port = options.trigger.substr(options.trigger.rfind('.') + 1, 2);
                const Variable* address = find(scope + "." + port + "addr");
                word = address ? unsigned(read_value(address->golden, address->bytes) + 8) % target->depth : 0;
            }
            flip(target->golden + size_t(word) * target->bytes, options.bit % target->bits);
            injection = strprintf("%s%s bit %u", target->path().c_str(),
                                  target->depth > 1 ? strprintf(" word %u", word).c_str() : "", options.bit % target->bits);
        };

    // SDRAM WORDS
    // Once every write is acknowledged and before any flush, every word of the SDRAM gets one flipped
    // bit, data or check, chosen per address. The flush and the READs of cached sectors then read the
    // written rows, and the scrub sweeps the rest.
    std::unique_ptr<SdramModel> before;
    auto sdram_bit = [&](uint32_t address) { return (address * 37 + unsigned(options.seed)) % 72; };
    const uint32_t sdram_words = 1u << 24;

    // WRITES
    auto feed_and_flush = [&] {
        traffic.feed(0);
        traffic.feed(1);
        if (traffic.bench.now >= traffic.next_flush) {
            traffic.bench.hosts[0]->flush();
            traffic.bench.hosts[1]->flush();
            traffic.next_flush += traffic.flush_every;
        }
    };
    bool ok = traffic.bench.run_until([&] {
        feed_and_flush();
        return !traffic.streams[0].writes_left && !traffic.streams[1].writes_left && traffic.bench.hosts[0]->quiet()
               && traffic.bench.hosts[1]->quiet();
    }, 40 * MS, "every write acknowledged");

    // READS AND FLUSH
    auto read_back = [&](unsigned count, const char* what) {
        std::vector<std::pair<unsigned, uint64_t>> reads;
        for (unsigned link = 0; link < 2; ++link)
            for (unsigned n = 0; n < count; ++n)
                reads.push_back({link, traffic.bench.hosts[link]->read(
                                           traffic.streams[link].written[traffic.random() % traffic.streams[link].written.size()])});
        return traffic.bench.run_until([&] {
            for (const auto& read : reads)
                if (!traffic.bench.hosts[read.first]->done(read.second))
                    return false;
            return true;
        }, 10 * MS, what);
    };
    if (ok && options.lost_sectors)
        ok = plant_lost_sectors(traffic);
    if (ok && options.mode == "sdram") {
        before = std::make_unique<SdramModel>(traffic.bench.sdram);
        for (uint32_t address = 0; address < sdram_words; ++address)
            traffic.bench.sdram.flip(address, sdram_bit(address));
        injected = true;
        injected_at = traffic.bench.now;
        injection = strprintf("%u SDRAM words, one bit each", sdram_words);
        ok = read_back(8, "READ_DATA of cached sectors");
    }
    if (ok) {
        uint64_t flush_a = traffic.bench.hosts[0]->flush(), flush_b = traffic.bench.hosts[1]->flush();
        ok = traffic.bench.run_until([&] {
            return traffic.bench.hosts[0]->flush_done(flush_a) && traffic.bench.hosts[1]->flush_done(flush_b);
        }, 40 * MS, "FLUSH_DONE before the READs");
    }
    if (ok)
        ok = read_back(8, "READ_DATA of flushed sectors");
    bool traffic_ok = ok && traffic.finish();

    // A register written over link A must read back, and the register beside it must keep its value.
    if (traffic_ok) {
        const uint32_t written = 0x00ABCDE4;
        traffic.bench.hosts[0]->reg_write(0x204, written);
        uint64_t back = traffic.bench.hosts[0]->reg_read(0x204);
        traffic.bench.run_until([&] { return traffic.bench.hosts[0]->done(back); }, 2 * MS, "CFG_ADDR read back");
        uint32_t value = 0;
        if (!traffic.bench.hosts[0]->reg_result(back, value) || value != written)
            traffic.bench.checker.fail(traffic.bench.now, "regs", strprintf("CFG_ADDR reads 0x%08x after 0x%08x was written",
                                                                            value, written));
    }
    traffic.bench.after_evaluate = nullptr;
    auto counters = traffic.counters(COUNTERS);

    std::printf("injection: %s at %s\n", injected ? injection.c_str() : "none", injected ? where(injected_at).c_str() : "-");
    std::string text;
    for (unsigned n : COUNTERS)
        text += strprintf(" %u:%u", n, counters.count(n) ? counters[n] : 0xFFFFFFFFu);
    std::printf("counters:%s\n", text.c_str());

    // Every SDRAM word must hold its written value, or that value with its one upset if nothing read it.
    if (options.mode == "sdram" && before) {
        uint64_t restored = 0, held = 0, changed = 0, damaged = 0;
        for (uint32_t address = 0; address < sdram_words; ++address) {
            hr::Word72 now = traffic.bench.sdram.peek(address), old = before->peek(address);
            hr::Word72 upset = hr::flip_bit(old, sdram_bit(address));
            if (now.data == old.data && now.check == old.check)
                ++restored;
            else if (now.data == upset.data && now.check == upset.check)
                ++held;
            else if (hr::secded_decode(now).status == hr::Decode::good)
                ++changed;
            else if (++damaged <= 8)
                std::printf("UNMASKED SDRAM word 0x%06x bit %u: holds a word that is neither written nor correctable\n",
                            address, sdram_bit(address));
        }
        std::printf("sdram: %u words flipped, %llu back to their value, %llu rewritten with new data, %llu still "
                    "holding a correctable upset, %llu damaged\n", sdram_words, (unsigned long long)restored,
                    (unsigned long long)changed, (unsigned long long)held, (unsigned long long)damaged);
        if (damaged)
            traffic.bench.checker.fail(traffic.bench.now, "sdram", strprintf("%llu damaged words", (unsigned long long)damaged));
    }
    if (traffic.bench.checker.count())
        traffic.bench.checker.print(stdout, 12);
    bool passed = traffic_ok && !traffic.bench.checker.count() && (injected || (options.target.empty() && options.mode != "sdram"));
    std::string reason = !injected && (target || options.mode == "sdram") ? "trigger never seen, no upset made"
                         : !traffic_ok                                  ? "traffic did not finish"
                         : traffic.bench.checker.count()                ? traffic.bench.checker.messages().front()
                                                                        : "flash and reads match the reference model";
    std::printf("%s %s: %s\n", passed ? "PASS" : "FAIL", options.label.c_str(), reason.c_str());
    return passed ? 0 : 1;
}

int usage()
{
    std::printf("usage: upset sites | copies | syncs | triples | rams | detached | sdram [options]\n");
    return 2;
}

int run(const Options& options)
{
    if (options.mode == "sites")
        return list_sites(options);
    if (options.mode == "copies" || options.mode == "syncs" || options.mode == "triples")
        return lockstep_bits(options);
    if (options.mode == "rams")
        return lockstep_rams(options);
    if (options.mode == "detached" || options.mode == "sdram")
        return detached(options);
    return usage();
}

}  // namespace

int main(int argc, char** argv)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Options options;
    if (argc < 2)
        return usage();
    options.mode = argv[1];
    for (int n = 2; n < argc; ++n) {
        std::string argument = argv[n];
        auto value = [&] { return n + 1 < argc ? std::string(argv[++n]) : std::string(); };
        if (argument == "--seed")
            options.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (argument == "--part")
            options.part = unsigned(std::atoi(value().c_str()));
        else if (argument == "--parts")
            options.parts = unsigned(std::max(1, std::atoi(value().c_str())));
        else if (argument == "--rounds")
            options.rounds = unsigned(std::max(1, std::atoi(value().c_str())));
        else if (argument == "--limit")
            options.limit = unsigned(std::atoi(value().c_str()));
        else if (argument == "--bound")
            options.bound = unsigned(std::atoi(value().c_str()));
        else if (argument == "--spacing-us")
            options.spacing_ps = int64_t(std::atof(value().c_str()) * US);
        else if (argument == "--filter")
            options.filter = value();
        else if (argument == "--target")
            options.target = value();
        else if (argument == "--trigger")
            options.trigger = value();
        else if (argument == "--bit")
            options.bit = unsigned(std::atoi(value().c_str()));
        else if (argument == "--also")
            options.also = value();
        else if (argument == "--equals")
            options.equals = std::strtoll(value().c_str(), nullptr, 0);
        else if (argument == "--skip")
            options.skip = unsigned(std::atoi(value().c_str()));
        else if (argument == "--at-us")
            options.at_ps = int64_t(std::atof(value().c_str()) * US);
        else if (argument == "--label")
            options.label = value();
        else if (argument == "--lost-sectors")
            options.lost_sectors = true;
        else
            return usage();
    }
    if (options.label.empty())
        options.label = options.mode;

    int status = run(options);
    std::fflush(stdout);
    std::_Exit(status);
}
