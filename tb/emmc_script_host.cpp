#include "emmc_script_host.h"

void EmmcScriptHost::tick()
{
    now_ps += period_ps;

    // Lines as both ends left them after the previous edge, with pull-ups.
    if (cmd_oe_ && device_.cmd_oe)
        checker_.fail(now_ps, "bus", "CMD driven by host and device");
    if (dat_oe_ & device_.dat_oe)
        checker_.fail(now_ps, "bus", "DAT driven by host and device");
    line_cmd = cmd_oe_ ? cmd_out_ : device_.cmd_oe ? device_.cmd_out : true;
    line_dat = uint8_t((dat_oe_ & dat_out_) | (device_.dat_oe & ~dat_oe_ & device_.dat_out)
                       | (~dat_oe_ & ~device_.dat_oe));
    device_.clock_rise(now_ps, line_cmd, line_dat);
}

void EmmcScriptHost::idle(unsigned clocks)
{
    for (unsigned n = 0; n < clocks; ++n)
        tick();
}

void EmmcScriptHost::send_command(unsigned index, uint32_t argument, bool bad_crc)
{
    std::vector<bool> bits;
    uint64_t head = uint64_t(0x40 | index) << 32 | argument;
    for (int n = 39; n >= 0; --n)
        bits.push_back(head >> n & 1);
    uint8_t crc = crc7_bits(bits) ^ (bad_crc ? 1 : 0);
    for (int n = 6; n >= 0; --n)
        bits.push_back(crc >> n & 1);
    bits.push_back(true);
    cmd_oe_ = true;
    for (bool bit : bits) {
        cmd_out_ = bit;
        tick();
    }
    cmd_oe_ = false;
}

std::optional<std::vector<bool>> EmmcScriptHost::response(unsigned length, unsigned timeout_clocks)
{
    for (unsigned n = 0; n < timeout_clocks; ++n) {
        tick();
        if (line_cmd)
            continue;
        std::vector<bool> bits{false};
        while (bits.size() < length) {
            tick();
            bits.push_back(line_cmd);
        }
        return bits;
    }
    return std::nullopt;
}

std::optional<uint32_t> EmmcScriptHost::command(unsigned index, uint32_t argument, unsigned length)
{
    send_command(index, argument);
    auto bits = response(length);
    if (!bits)
        return std::nullopt;
    uint32_t value = 0;
    for (unsigned n = 8; n < 40; ++n)
        value = value << 1 | (*bits)[n];
    if (length == 48 && index != 1) {
        std::vector<bool> head(bits->begin(), bits->begin() + 40);
        uint8_t crc = 0;
        for (unsigned n = 40; n < 47; ++n)
            crc = uint8_t(crc << 1 | (*bits)[n]);
        if (crc != crc7_bits(head))
            checker_.fail(now_ps, "script host", strprintf("CMD%u response CRC7 wrong", index));
    }
    return value;
}

bool EmmcScriptHost::wait_busy(unsigned timeout_clocks)
{
    idle(2);
    for (unsigned n = 0; n < timeout_clocks; ++n) {
        tick();
        if (line_dat & 1)
            return true;
    }
    return false;
}

int EmmcScriptHost::write_block(const Sector& data, bool bad_crc)
{
    std::array<uint16_t, 8> crc{};
    dat_oe_ = 0xFF;
    dat_out_ = 0x00;
    tick();
    for (uint8_t byte : data) {
        dat_out_ = byte;
        for (unsigned line = 0; line < 8; ++line)
            crc[line] = crc16_step(crc[line], byte >> line & 1);
        tick();
    }
    if (bad_crc)
        crc[3] ^= 0x100;
    for (int bit = 15; bit >= 0; --bit) {
        uint8_t value = 0;
        for (unsigned line = 0; line < 8; ++line)
            value |= uint8_t((crc[line] >> bit & 1) << line);
        dat_out_ = value;
        tick();
    }
    dat_out_ = 0xFF;
    tick();
    dat_oe_ = 0;

    // CRC status token on DAT0
    for (unsigned n = 0; n < 8; ++n) {
        tick();
        if (line_dat & 1)
            continue;
        int status = 0;
        for (int bit = 0; bit < 3; ++bit) {
            tick();
            status = status << 1 | (line_dat & 1);
        }
        tick();
        if (!(line_dat & 1))
            checker_.fail(now_ps, "script host", "CRC status token without end bit");
        return status;
    }
    return -1;
}

std::optional<Sector> EmmcScriptHost::read_block(bool& crc_good, unsigned timeout_clocks)
{
    for (unsigned n = 0; n < timeout_clocks; ++n) {
        tick();
        if (line_dat != 0x00)
            continue;
        Sector data{};
        std::array<uint16_t, 8> crc{}, received{};
        for (auto& byte : data) {
            tick();
            byte = line_dat;
            for (unsigned line = 0; line < 8; ++line)
                crc[line] = crc16_step(crc[line], byte >> line & 1);
        }
        for (int bit = 0; bit < 16; ++bit) {
            tick();
            for (unsigned line = 0; line < 8; ++line)
                received[line] = uint16_t(received[line] << 1 | (line_dat >> line & 1));
        }
        tick();
        crc_good = crc == received && line_dat == 0xFF;
        return data;
    }
    return std::nullopt;
}

bool EmmcScriptHost::initialize()
{
    period_ps = 2'500'000;
    idle(80);
    send_command(0, 0);
    idle(8);
    for (int attempt = 0; attempt < 10; ++attempt) {
        auto ocr = command(1, 0x40FF8080);
        if (!ocr)
            return false;
        if (*ocr >> 31)
            break;
        idle(8);
    }
    send_command(2, 0);
    if (!response(136))
        return false;
    if (!command(3, 1u << 16) || !command(7, 1u << 16) || !wait_busy(1000))
        return false;
    if (!command(6, 0x03B70200) || !wait_busy(1000))
        return false;
    if (!command(6, 0x03B90100) || !wait_busy(1000))
        return false;
    period_ps = 20'000;
    idle(8);
    return true;
}
