#pragma once

#include "checker.h"
#include "emmc_device.h"

#include <cstdint>
#include <optional>
#include <vector>

// A scripted host for one eMMC device model: drives the bus one clock at a time, with its own CRC7 and
// CRC16, so the device model can be tested before any RTL exists.
class EmmcScriptHost {
public:
    EmmcScriptHost(Checker& checker, EmmcDevice& device) : checker_(checker), device_(device) {}

    int64_t now_ps = 0;
    int64_t period_ps = 2'500'000;   // 400 kHz until switched

    void tick();
    void idle(unsigned clocks);
    void send_command(unsigned index, uint32_t argument, bool bad_crc = false);
    std::optional<std::vector<bool>> response(unsigned length, unsigned timeout_clocks = 80);
    std::optional<uint32_t> command(unsigned index, uint32_t argument, unsigned length = 48);
    bool wait_busy(unsigned timeout_clocks);
    int write_block(const Sector& data, bool bad_crc = false);   // CRC status bits, -1 if no token
    std::optional<Sector> read_block(bool& crc_good, unsigned timeout_clocks = 1000);
    bool initialize();

    bool line_cmd = true;
    uint8_t line_dat = 0xFF;

private:
    Checker& checker_;
    EmmcDevice& device_;
    bool cmd_oe_ = false, cmd_out_ = true;
    uint8_t dat_oe_ = 0, dat_out_ = 0xFF;
};
