#pragma once

#include "hr_ref.h"

#include <cstdint>
#include <functional>
#include <memory>
#include <random>
#include <vector>

// Sector contents: random bytes with the writer's link and serial in the first eight, so no two writes of
// a test carry the same data and a misplaced sector names its origin.
inline std::vector<uint8_t> make_sector(std::mt19937_64& random, unsigned link, uint64_t serial)
{
    std::vector<uint8_t> data(hr::SECTOR_BYTES);
    for (auto& byte : data)
        byte = uint8_t(random());
    for (unsigned n = 0; n < 8; ++n)
        data[n] = uint8_t((serial << 1 | link) >> 8 * n);
    return data;
}

// Source of LBAs for one host: writes left to issue and the share of READs mixed in.
struct Stream {
    std::function<uint32_t()> next;
    uint64_t writes_left = 0;
    double read_share = 0.0;
    std::vector<uint32_t> written;   // LBAs written so far, for READs

    static Stream sequential(uint32_t first, uint64_t count)
    {
        Stream stream;
        auto position = std::make_shared<uint32_t>(first);
        stream.next = [position] { return (*position)++; };
        stream.writes_left = count;
        return stream;
    }

    static Stream pool(std::mt19937_64& random, std::vector<uint32_t> lbas, uint64_t count, double read_share)
    {
        Stream stream;
        auto list = std::make_shared<std::vector<uint32_t>>(std::move(lbas));
        stream.next = [list, &random] { return (*list)[random() % list->size()]; };
        stream.writes_left = count;
        stream.read_share = read_share;
        return stream;
    }
};
