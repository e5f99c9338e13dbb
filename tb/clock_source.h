#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <limits>
#include <random>

constexpr int64_t NEVER = std::numeric_limits<int64_t>::max();

// Square clock on a picosecond grid. Edges follow an ideal time line scaled by the ppm offset, and
// each edge gets its own jitter sample, so jitter never accumulates into drift.
class ClockSource {
public:
    ClockSource(double frequency_hz, double start_ps = 0.0, double ppm = 0.0, double jitter_ps = 0.0,
                uint64_t seed = 1)
        : nominal_half_ps_(0.5e12 / frequency_hz), jitter_ps_(jitter_ps), random_(seed)
    {
        set_ppm(ppm);
        ideal_ps_ = start_ps;
        next_ps_ = int64_t(std::llround(start_ps));
    }

    void set_ppm(double ppm) { half_ps_ = nominal_half_ps_ / (1.0 + ppm * 1e-6); }
    void set_jitter(double jitter_ps) { jitter_ps_ = jitter_ps; }
    double period_ps() const { return 2.0 * half_ps_; }

    int64_t next_edge() const { return running_ || level_ ? next_ps_ : NEVER; }
    bool level() const { return level_; }
    bool running() const { return running_; }

    // Takes the pending edge and returns the new level.
    bool advance()
    {
        level_ = !level_;
        ideal_ps_ += half_ps_;
        int64_t jitter = 0;
        if (jitter_ps_ > 0.0) {
            std::uniform_real_distribution<double> spread(-jitter_ps_, jitter_ps_);
            jitter = int64_t(std::llround(spread(random_)));
        }
        next_ps_ = std::max(next_ps_ + 1, int64_t(std::llround(ideal_ps_)) + jitter);
        return level_;
    }

    // The clock stops low: a high phase in progress still ends with its falling edge.
    void stop() { running_ = false; }

    void start(int64_t now_ps)
    {
        if (running_)
            return;
        running_ = true;
        if (!level_) {
            ideal_ps_ = double(std::max(now_ps, next_ps_));
            next_ps_ = int64_t(std::llround(ideal_ps_));
        }
    }

private:
    double nominal_half_ps_;
    double half_ps_ = 0.0;
    double jitter_ps_;
    double ideal_ps_ = 0.0;
    int64_t next_ps_ = 0;
    bool level_ = false;
    bool running_ = true;
    std::mt19937_64 random_;
};
