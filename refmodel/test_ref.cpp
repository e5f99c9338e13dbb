#include "hr_ref.h"

#include <cstdio>
#include <cstring>
#include <random>
#include <set>
#include <stdexcept>
#include <string>

using namespace hr;

namespace {

unsigned passed = 0;
unsigned failed = 0;

void check(bool condition, const std::string& name)
{
    if (condition) {
        ++passed;
        return;
    }
    ++failed;
    if (failed <= 40)
        std::printf("FAIL %s\n", name.c_str());
}

template <typename Function>
bool throws(Function function)
{
    try {
        function();
    } catch (const std::exception&) {
        return true;
    }
    return false;
}

// INDEPENDENT REFERENCE
// The test keeps its own polynomial so that a library built with another one is caught.
constexpr unsigned SPEC_POLY = 0x11D;

uint8_t slow_mul(uint8_t a, uint8_t b)
{
    unsigned product = 0;
    for (int i = 0; i < 8; ++i)
        if (b >> i & 1)
            product ^= unsigned(a) << i;
    for (int i = 14; i >= 8; --i)
        if (product >> i & 1)
            product ^= SPEC_POLY << (i - 8);
    return uint8_t(product);
}

uint8_t slow_pow2(unsigned exponent)
{
    uint8_t value = 1;
    while (exponent--)
        value = slow_mul(value, 2);
    return value;
}

std::vector<Chunk> random_chunks(std::mt19937& random, unsigned count, size_t length)
{
    std::vector<Chunk> chunks(count, Chunk(length));
    for (auto& chunk : chunks)
        for (auto& byte : chunk)
            byte = uint8_t(random());
    return chunks;
}

// Data, then P and Q by direct sums
std::vector<Chunk> slow_stripe(const std::vector<Chunk>& data)
{
    size_t length = data.front().size();
    std::vector<Chunk> members = data;
    Chunk p(length, 0), q(length, 0);
    for (size_t i = 0; i < data.size(); ++i)
        for (size_t b = 0; b < length; ++b) {
            p[b] ^= data[i][b];
            q[b] ^= slow_mul(slow_pow2(unsigned(i)), data[i][b]);
        }
    members.push_back(p);
    members.push_back(q);
    return members;
}

// CRC
void test_crc()
{
    const char* digits = "123456789";
    auto text = reinterpret_cast<const uint8_t*>(digits);
    check(crc32(text, 9) == 0xCBF43926, "crc32 of 123456789");
    check(crc16_ccitt(text, 9) == 0x29B1, "crc16 of 123456789");
    check(crc32(text, 0) == 0 && crc16_ccitt(text, 0) == 0xFFFF, "crc of empty input");

    uint8_t sector[SECTOR_BYTES];
    for (unsigned i = 0; i < SECTOR_BYTES; ++i)
        sector[i] = uint8_t(i * 7 + 3);
    check(crc32(sector, SECTOR_BYTES) == 0x0F498B0E, "crc32 of sector pattern");
}

// GF(2^8)
void test_gf()
{
    check(gf_pow2(8) == 0x1D, "2^8 = 0x1D");
    check(gf_pow2(255) == 1 && gf_pow2(0) == 1, "2^255 = 1");
    check(gf_mul(0x53, 0xCA) == 0x8F, "0x53 * 0xCA = 0x8F");
    check(gf_inv(2) == 0x8E, "inverse of 2 = 0x8E");

    for (unsigned a = 1; a < 256; ++a)
        check(gf_mul(uint8_t(a), gf_inv(uint8_t(a))) == 1, "inverse of " + std::to_string(a));

    bool all_match = true;
    for (unsigned a = 0; a < 256; ++a)
        for (unsigned b = 0; b < 256; ++b)
            all_match &= gf_mul(uint8_t(a), uint8_t(b)) == slow_mul(uint8_t(a), uint8_t(b));
    check(all_match, "gf_mul matches slow product for every pair");

    std::set<uint8_t> powers;
    bool table_match = true;
    for (unsigned n = 0; n < 255; ++n) {
        table_match &= gf_pow2_table()[n] == slow_pow2(n);
        powers.insert(gf_pow2(n));
    }
    check(table_match, "pow2 table matches slow powers");
    check(powers.size() == 255 && !powers.count(0), "2 generates every nonzero element");
}

// P AND Q
void test_parity()
{
    std::vector<Chunk> known(8);
    for (unsigned i = 0; i < 8; ++i)
        for (unsigned b = 0; b < 4; ++b)
            known[i].push_back(uint8_t(0x11 * (i + 1) + b * 0x3C));
    Chunk p, q;
    compute_pq(known, p, q);
    check(p == Chunk{0x88, 0xB8, 0xF8, 0x08}, "known stripe P");
    check(q == Chunk{0x0D, 0x4D, 0x74, 0xD2}, "known stripe Q");

    for (unsigned ndata : {8u, 9u})
        for (unsigned seed : {1u, 2u, 3u}) {
            std::mt19937 random(seed * 100 + ndata);
            auto data = random_chunks(random, ndata, CHUNK_BYTES);
            auto members = slow_stripe(data);
            compute_pq(data, p, q);
            std::string name = " ndata " + std::to_string(ndata) + " seed " + std::to_string(seed);
            check(p == members[ndata], "P" + name);
            check(q == members[ndata + 1], "Q" + name);
        }
}

// REBUILD
void test_rebuild()
{
    for (unsigned ndata : {8u, 9u}) {
        unsigned singles = 0;
        unsigned doubles = 0;
        for (unsigned seed : {1u, 2u, 3u}) {
            std::mt19937 random(seed * 1000 + ndata);
            auto members = slow_stripe(random_chunks(random, ndata, CHUNK_BYTES));
            int count = int(ndata) + 2;
            std::string name = " ndata " + std::to_string(ndata) + " seed " + std::to_string(seed);

            for (int first = 0; first < count; ++first)
                for (int second = first; second < count; ++second) {
                    auto damaged = members;
                    damaged[first] = random_chunks(random, 1, CHUNK_BYTES)[0];
                    damaged[second] = random_chunks(random, 1, CHUNK_BYTES)[0];
                    rebuild(damaged, first, second == first ? -1 : second);
                    check(damaged == members,
                          "rebuild of " + std::to_string(first) + "," + std::to_string(second) + name);
                    ++(second == first ? singles : doubles);
                }

            auto damaged = members;
            damaged[ndata + 1].clear();
            damaged[1].clear();
            rebuild(damaged, int(ndata) + 1, 1);
            check(damaged == members, "rebuild with emptied chunks in reverse order" + name);
        }
        check(singles == 3 * (ndata + 2) && doubles == 3 * (ndata + 2) * (ndata + 1) / 2,
              "loss case count ndata " + std::to_string(ndata));
    }

    std::vector<Chunk> members(10, Chunk(8));
    check(throws([&] { rebuild(members, 10); }), "rebuild rejects a bad member");
}

// SECDED
void test_secded()
{
    std::set<uint8_t> columns;
    bool odd = true;
    bool ordered = secded_column(56) == 0x1F && secded_column(63) == 0x57;
    for (unsigned bit = 0; bit < 72; ++bit) {
        uint8_t column = secded_column(bit);
        columns.insert(column);
        odd &= __builtin_popcount(column) % 2 == 1;
        if (bit < 64)
            ordered &= __builtin_popcount(column) == (bit < 56 ? 3 : 5);
        if (bit > 0 && bit != 56 && bit < 64)
            ordered &= column > secded_column(bit - 1);
    }
    check(columns.size() == 72, "H columns distinct");
    check(odd, "H columns odd weight");
    check(ordered, "H data columns in the defined order");

    check(secded_check(0x1) == 0x07, "check bits of 0x1");
    check(secded_check(~uint64_t(0)) == 0xD8, "check bits of all ones");
    check(secded_check(0x0123456789ABCDEF) == 0x42, "check bits of 0x0123456789ABCDEF");
    check(secded_check(0x8000000000000000) == 0x57, "check bits of bit 63");

    std::mt19937_64 random(7);
    std::vector<uint64_t> words = {0, ~uint64_t(0)};
    for (int n = 0; n < 8; ++n)
        words.push_back(random());

    bool linear = true;
    bool good = true;
    for (uint64_t a : words)
        for (uint64_t b : words) {
            linear &= secded_check(a ^ b) == (secded_check(a) ^ secded_check(b));
            Decoded decoded = secded_decode(secded_encode(a));
            good &= decoded.status == Decode::good && decoded.word == secded_encode(a);
        }
    check(linear, "code is linear");
    check(good, "clean words decode good");

    for (unsigned bit = 0; bit < 72; ++bit) {
        bool corrected = true;
        for (uint64_t data : words) {
            Decoded decoded = secded_decode(flip_bit(secded_encode(data), bit));
            corrected &= decoded.status == Decode::corrected && decoded.word == secded_encode(data);
        }
        check(corrected, "single error at bit " + std::to_string(bit));
    }

    unsigned pairs = 0;
    for (unsigned first = 0; first < 72; ++first)
        for (unsigned second = first + 1; second < 72; ++second) {
            bool flagged = true;
            for (uint64_t data : words) {
                Word72 word = flip_bit(flip_bit(secded_encode(data), first), second);
                flagged &= secded_decode(word).status == Decode::uncorrectable;
            }
            check(flagged, "double error at bits " + std::to_string(first) + "," + std::to_string(second));
            ++pairs;
        }
    check(pairs == 2556, "double error pair count");

    uint8_t bytes[8] = {0, 1, 2, 3, 4, 5, 6, 7};
    check(load_word(bytes) == 0x0706050403020100, "sector byte 0 in word bits 7:0");
    uint8_t stored[8];
    store_word(0x0706050403020100, stored);
    check(std::memcmp(bytes, stored, 8) == 0, "store_word inverts load_word");
}

// MAPPING
void test_mapping()
{
    Geometry eight(8);
    Geometry nine(9);
    check(eight.sets() == 512 && eight.slots() == 2048 && eight.tag_bits() == 16, "sizes ndata 8");
    check(nine.sets() == 455 && nine.slots() == 1820 && nine.tag_bits() == 17, "sizes ndata 9");
    check(nine.tag(nine.locate(UINT32_MAX).stripe) == 65552 && nine.set(nine.locate(UINT32_MAX).stripe) == 1,
          "set and tag of the last LBA ndata 9");
    check(eight.device_sector(5, 3) == 83, "device sector of stripe 5 sector 3");
    check(eight.sdram_address(1, 2, 3) == 0x28C0, "SDRAM address of slot 1 chunk 2 sector 3");
    check(throws([&] { eight.sdram_address(2048, 0, 0); }), "SDRAM address rejects slot 2048");
    check(throws([] { Geometry(0); }), "geometry rejects ndata 0");

    for (const Geometry& geometry : {eight, nine}) {
        unsigned devices = geometry.devices();
        std::string name = " ndata " + std::to_string(geometry.ndata);

        std::vector<uint32_t> stripes;
        for (uint32_t s = 0; s < 10 * devices; ++s)
            stripes.push_back(s);
        for (uint32_t s : {1u << 24, (1u << 24) + 7, UINT32_MAX / geometry.sectors_per_stripe()})
            stripes.push_back(s);

        bool covered = true;
        bool rotation = true;
        bool inverse = true;
        for (uint32_t s : stripes) {
            std::set<unsigned> used;
            for (unsigned m = 0; m < devices; ++m)
                used.insert(geometry.device(s, m));
            covered &= used.size() == devices && *used.rbegin() == devices - 1;
            rotation &= geometry.p_device(s) == s % devices && geometry.q_device(s) == (s + 1) % devices;
            for (unsigned i = 0; i < geometry.ndata; ++i)
                rotation &= geometry.data_device(s, i) == (s + 2 + i) % devices;
            for (unsigned d = 0; d < devices; ++d)
                inverse &= geometry.device(s, geometry.member(s, d)) == d;
        }
        check(covered, "each device once per stripe" + name);
        check(rotation, "P, Q and data rotation" + name);
        check(inverse, "member inverts device" + name);

        std::mt19937 random(geometry.ndata);
        std::vector<uint32_t> lbas = {0, 1, 15, 16, geometry.sectors_per_stripe() - 1, geometry.sectors_per_stripe(),
                                      UINT32_MAX};
        for (int n = 0; n < 10000; ++n)
            lbas.push_back(uint32_t(random()));
        bool round_trip = true;
        bool fields = true;
        bool set_tag = true;
        for (uint32_t lba : lbas) {
            Location location = geometry.locate(lba);
            round_trip &= geometry.lba(location.stripe, location.chunk, location.sector) == lba;
            fields &= location.stripe == lba / (16 * geometry.ndata) &&
                      location.chunk == lba % (16 * geometry.ndata) / 16 && location.sector == lba % 16;
            if (geometry.ndata == 8)
                fields &= location.stripe == lba >> 7 && location.chunk == (lba >> 4 & 7);
            uint32_t s = location.stripe;
            set_tag &= geometry.set(s) < geometry.sets() && geometry.tag(s) < (1u << geometry.tag_bits()) &&
                       geometry.tag(s) * geometry.sets() + geometry.set(s) == s;
        }
        check(round_trip, "LBA round trip" + name);
        check(fields, "stripe, chunk and sector fields" + name);
        check(set_tag, "set and tag" + name);

        std::vector<bool> row_used(SDRAM_ROWS, false);
        bool distinct = true;
        bool columns = true;
        for (unsigned slot = 0; slot < geometry.slots(); ++slot)
            for (unsigned chunk = 0; chunk < geometry.ndata; ++chunk) {
                uint32_t row = geometry.sdram_address(slot, chunk, 0) >> 10;
                distinct &= row < SDRAM_ROWS && !row_used[row] && row == slot * geometry.ndata + chunk;
                row_used[row] = true;
                uint32_t last = geometry.sdram_address(slot, chunk, 15, 63);
                columns &= last >> 10 == row && (last & 0x3FF) == 1023 && last < (1u << 24);
            }
        check(distinct, "SDRAM slot rows distinct" + name);
        check(columns, "SDRAM sector columns" + name);
    }
}

// FRAMES
void test_frames()
{
    Frame read;
    read.type = FRAME_READ;
    read.seq = 0x1234;
    read.arg0 = 0x00ABCDEF;
    std::vector<uint8_t> expected = {0xFB, 0x47, 0x3A, 0xD5, 0x02, 0x00, 0x34, 0x12, 0xEF,
                                     0xCD, 0xAB, 0x00, 0x00, 0x00, 0x00, 0x00, 0x4A, 0x00};
    check(build_frame(read) == expected, "known READ frame bytes");

    Frame write;
    write.type = FRAME_WRITE;
    write.seq = 0xFFFF;
    write.arg0 = 0x89ABCDEF;
    for (unsigned i = 0; i < SECTOR_BYTES; ++i)
        write.payload.push_back(uint8_t(i * 7 + 3));
    std::vector<uint8_t> write_bytes = build_frame(write);
    check(write_bytes.size() == 534, "WRITE frame length");
    check(std::vector<uint8_t>(write_bytes.end() - 4, write_bytes.end()) == std::vector<uint8_t>{0x0E, 0x8B, 0x49, 0x0F},
          "WRITE frame pcrc");
    check(throws([&] {
              Frame bad = write;
              bad.payload.clear();
              build_frame(bad);
          }),
          "WRITE without payload rejected");
    check(throws([&] {
              Frame bad = write;
              bad.type = FRAME_SYNC;
              build_frame(bad);
          }),
          "SYNC with payload rejected");

    // Frames of every type, with payloads that contain SOF
    std::vector<Frame> frames;
    std::mt19937 random(11);
    for (uint8_t type : {FRAME_WRITE, FRAME_READ, FRAME_FLUSH, FRAME_REG_WRITE, FRAME_REG_READ, FRAME_SYNC, FRAME_ACK,
                         FRAME_READ_DATA, FRAME_REG_DATA, FRAME_EVENT}) {
        Frame frame;
        frame.type = type;
        frame.flags = uint8_t(random() & 1);
        frame.seq = uint16_t(random());
        frame.arg0 = uint32_t(random());
        frame.arg1 = uint32_t(random());
        if (has_payload(type)) {
            frame.payload = random_chunks(random, 1, SECTOR_BYTES)[0];
            std::memcpy(&frame.payload[100], SOF, 4);
        }
        frames.push_back(frame);
    }

    // A header after a broken SOF must be ignored
    std::vector<uint8_t> stream = {0xD5, 0x3A, 0x47, 0xFB, 0x12, 0x00, 0x47, 0x3A, 0xD5};
    stream.insert(stream.end(), expected.begin() + 4, expected.end());
    stream.insert(stream.end(), IDLE_GAP, 0x00);
    for (const Frame& frame : frames) {
        auto bytes = build_frame(frame);
        stream.insert(stream.end(), bytes.begin(), bytes.end());
        stream.insert(stream.end(), IDLE_GAP, 0x00);
    }
    FrameParser parser;
    std::vector<Frame> received;
    for (uint8_t byte : stream)
        if (parser.push(byte) == ParseResult::frame)
            received.push_back(parser.frame());
    bool same = received.size() == frames.size();
    for (size_t n = 0; same && n < frames.size(); ++n)
        same = received[n].type == frames[n].type && received[n].flags == frames[n].flags &&
               received[n].seq == frames[n].seq && received[n].arg0 == frames[n].arg0 &&
               received[n].arg1 == frames[n].arg1 && received[n].payload == frames[n].payload;
    check(same, "parser recovers every frame type");
    check(parser.header_errors == 0 && parser.payload_errors == 0, "no errors on a clean stream");

    // Bad header, bad payload, then a good frame
    std::vector<uint8_t> bad_header = build_frame(read);
    bad_header[9] ^= 0x10;
    std::vector<uint8_t> bad_payload = write_bytes;
    bad_payload[300] ^= 0x01;
    stream = bad_header;
    stream.insert(stream.end(), IDLE_GAP, 0x00);
    stream.insert(stream.end(), bad_payload.begin(), bad_payload.end());
    stream.insert(stream.end(), IDLE_GAP, 0x00);
    stream.insert(stream.end(), write_bytes.begin(), write_bytes.end());
    std::vector<ParseResult> results;
    for (uint8_t byte : stream) {
        ParseResult result = parser.push(byte);
        if (result != ParseResult::none)
            results.push_back(result);
    }
    check(results == std::vector<ParseResult>{ParseResult::header_error, ParseResult::payload_error, ParseResult::frame},
          "header and payload CRC errors detected");
    check(parser.header_errors == 1 && parser.payload_errors == 1, "error counters");
    check(parser.frame().payload == write.payload && parser.frame().arg0 == write.arg0, "frame after errors");
}

}  // namespace

int main()
{
    for (auto test : {test_crc, test_gf, test_parity, test_rebuild, test_secded, test_mapping, test_frames}) {
        try {
            test();
        } catch (const std::exception& error) {
            check(false, std::string("exception ") + error.what());
        }
    }

    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
