#include "hr_ref.h"

#include <array>
#include <stdexcept>
#include <utility>

namespace hr {

// GEOMETRY
Geometry::Geometry(unsigned data_devices) : ndata(data_devices)
{
    // Q needs a distinct power of 2 for every data chunk
    if (ndata < 1 || ndata > 255)
        throw std::invalid_argument("hr::Geometry: ndata out of range");
}

unsigned Geometry::tag_bits() const
{
    uint32_t largest = tag(UINT32_MAX / sectors_per_stripe());
    unsigned bits = 0;
    for (; largest; largest >>= 1)
        ++bits;
    return bits;
}

Location Geometry::locate(uint32_t lba) const
{
    uint32_t offset = lba % sectors_per_stripe();
    return {lba / sectors_per_stripe(), offset / CHUNK_SECTORS, offset % CHUNK_SECTORS};
}

uint32_t Geometry::lba(uint32_t stripe, unsigned chunk, unsigned sector) const
{
    return stripe * sectors_per_stripe() + chunk * CHUNK_SECTORS + sector;
}

unsigned Geometry::device(uint32_t stripe, unsigned member) const
{
    return (stripe % devices() + 2 + member) % devices();
}

unsigned Geometry::member(uint32_t stripe, unsigned device) const
{
    return (device + 2 * devices() - 2 - stripe % devices()) % devices();
}

uint32_t Geometry::sdram_address(unsigned slot, unsigned chunk, unsigned sector, unsigned word) const
{
    if (slot >= slots() || chunk >= ndata || sector >= CHUNK_SECTORS || word >= SECTOR_WORDS)
        throw std::out_of_range("hr::Geometry::sdram_address");
    uint32_t slot_row = slot * ndata + chunk;
    return (slot_row & 0x3FFF) << 10 | (sector * SECTOR_WORDS + word);
}

// GF(2^8)
uint8_t gf_mul(uint8_t a, uint8_t b)
{
    unsigned product = 0;
    unsigned multiplicand = a;
    for (; b; b >>= 1) {
        if (b & 1)
            product ^= multiplicand;
        multiplicand <<= 1;
        if (multiplicand & 0x100)
            multiplicand ^= HR_GF_POLY;
    }
    return uint8_t(product);
}

uint8_t gf_inv(uint8_t a)
{
    // a^254, so the inverse of 0 comes out as 0
    uint8_t result = 1;
    uint8_t square = a;
    for (unsigned exponent = 254; exponent; exponent >>= 1) {
        if (exponent & 1)
            result = gf_mul(result, square);
        square = gf_mul(square, square);
    }
    return result;
}

const uint8_t* gf_pow2_table()
{
    static const auto table = [] {
        std::array<uint8_t, 255> powers{};
        uint8_t value = 1;
        for (auto& entry : powers) {
            entry = value;
            value = gf_mul(value, 2);
        }
        return powers;
    }();
    return table.data();
}

uint8_t gf_pow2(unsigned exponent)
{
    return gf_pow2_table()[exponent % 255];
}

// PARITY AND REBUILD
void compute_pq(const std::vector<Chunk>& data, Chunk& p, Chunk& q)
{
    if (data.empty())
        throw std::invalid_argument("hr::compute_pq: no data chunks");
    size_t length = data.front().size();
    p.assign(length, 0);
    q.assign(length, 0);

    // Horner from the last chunk down
    for (size_t i = data.size(); i-- > 0;) {
        if (data[i].size() != length)
            throw std::invalid_argument("hr::compute_pq: chunk lengths differ");
        for (size_t b = 0; b < length; ++b) {
            p[b] ^= data[i][b];
            q[b] = gf_mul(q[b], 2) ^ data[i][b];
        }
    }
}

void rebuild(std::vector<Chunk>& members, int first, int second)
{
    int ndata = int(members.size()) - 2;
    if (second < 0)
        second = first;
    if (first > second)
        std::swap(first, second);
    if (ndata < 1 || first < 0 || second >= ndata + 2)
        throw std::invalid_argument("hr::rebuild: bad member index");
    int p_index = ndata;
    int q_index = ndata + 1;
    auto lost = [&](int member) { return member == first || member == second; };

    // Partial P and Q of the surviving data
    int survivor = 0;
    while (lost(survivor))
        ++survivor;
    size_t length = members[survivor].size();
    for (int m = 0; m < ndata + 2; ++m)
        if (!lost(m) && members[m].size() != length)
            throw std::invalid_argument("hr::rebuild: chunk lengths differ");
    std::vector<Chunk> data(ndata);
    for (int i = 0; i < ndata; ++i)
        data[i] = lost(i) ? Chunk(length, 0) : members[i];
    Chunk p_partial, q_partial;
    compute_pq(data, p_partial, q_partial);

    // Solve lost data
    if (second < ndata) {
        uint8_t coefficient = gf_inv(gf_pow2(first) ^ gf_pow2(second));
        for (size_t b = 0; b < length; ++b) {
            uint8_t p_syndrome = members[p_index][b] ^ p_partial[b];
            uint8_t q_syndrome = members[q_index][b] ^ q_partial[b];
            data[first][b] = gf_mul(q_syndrome ^ gf_mul(gf_pow2(second), p_syndrome), coefficient);
            data[second][b] = p_syndrome ^ data[first][b];
        }
    } else if (first < ndata && second == p_index) {
        uint8_t coefficient = gf_inv(gf_pow2(first));
        for (size_t b = 0; b < length; ++b)
            data[first][b] = gf_mul(members[q_index][b] ^ q_partial[b], coefficient);
    } else if (first < ndata) {
        for (size_t b = 0; b < length; ++b)
            data[first][b] = members[p_index][b] ^ p_partial[b];
    }

    // Write back data and parity
    for (int i = 0; i < ndata; ++i)
        if (lost(i))
            members[i] = data[i];
    if (lost(p_index) || lost(q_index))
        compute_pq(data, p_partial, q_partial);
    if (lost(p_index))
        members[p_index] = p_partial;
    if (lost(q_index))
        members[q_index] = q_partial;
}

// SECDED
static const std::array<uint8_t, 64>& secded_columns()
{
    static const auto table = [] {
        std::array<uint8_t, 64> columns{};
        unsigned count = 0;
        for (int weight : {3, 5})
            for (unsigned value = 0; value < 256 && count < 64; ++value)
                if (__builtin_popcount(value) == weight)
                    columns[count++] = uint8_t(value);
        return columns;
    }();
    return table;
}

uint8_t secded_column(unsigned bit)
{
    return bit < 64 ? secded_columns()[bit] : uint8_t(1u << (bit - 64));
}

uint8_t secded_check(uint64_t data)
{
    uint8_t check = 0;
    for (unsigned k = 0; k < 64; ++k)
        if (data >> k & 1)
            check ^= secded_columns()[k];
    return check;
}

Word72 secded_encode(uint64_t data)
{
    return {data, secded_check(data)};
}

Decoded secded_decode(Word72 word)
{
    uint8_t syndrome = secded_check(word.data) ^ word.check;
    Decode status = Decode::good;
    if (__builtin_popcount(syndrome) == 1) {
        status = Decode::corrected;
    } else if (syndrome) {
        status = Decode::uncorrectable;
        for (unsigned k = 0; k < 64; ++k)
            if (secded_columns()[k] == syndrome) {
                word.data ^= uint64_t(1) << k;
                status = Decode::corrected;
            }
    }
    return {status, secded_encode(word.data)};
}

Word72 flip_bit(Word72 word, unsigned bit)
{
    if (bit < 64)
        word.data ^= uint64_t(1) << bit;
    else
        word.check ^= uint8_t(1u << (bit - 64));
    return word;
}

uint64_t load_word(const uint8_t* bytes)
{
    uint64_t word = 0;
    for (unsigned b = 8; b-- > 0;)
        word = word << 8 | bytes[b];
    return word;
}

void store_word(uint64_t word, uint8_t* bytes)
{
    for (unsigned b = 0; b < 8; ++b)
        bytes[b] = uint8_t(word >> 8 * b);
}

// CRC
uint16_t crc16_ccitt(const uint8_t* bytes, size_t length)
{
    uint16_t crc = 0xFFFF;
    for (size_t n = 0; n < length; ++n) {
        crc ^= uint16_t(bytes[n] << 8);
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x8000) ? uint16_t(crc << 1 ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

uint32_t crc32(const uint8_t* bytes, size_t length)
{
    uint32_t crc = 0xFFFFFFFF;
    for (size_t n = 0; n < length; ++n) {
        crc ^= bytes[n];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 1) ? crc >> 1 ^ 0xEDB88320 : crc >> 1;
    }
    return ~crc;
}

// FRAMES
static void put_le(std::vector<uint8_t>& bytes, uint32_t value, unsigned count)
{
    for (unsigned n = 0; n < count; ++n)
        bytes.push_back(uint8_t(value >> 8 * n));
}

static uint32_t get_le(const uint8_t* bytes, unsigned count)
{
    uint32_t value = 0;
    for (unsigned n = count; n-- > 0;)
        value = value << 8 | bytes[n];
    return value;
}

bool has_payload(uint8_t type)
{
    return type == FRAME_WRITE || type == FRAME_READ_DATA;
}

std::vector<uint8_t> build_frame(const Frame& frame)
{
    if (frame.payload.size() != (has_payload(frame.type) ? SECTOR_BYTES : 0))
        throw std::invalid_argument("hr::build_frame: payload size does not match type");
    std::vector<uint8_t> bytes(SOF, SOF + 4);

    put_le(bytes, frame.type, 1);
    put_le(bytes, frame.flags, 1);
    put_le(bytes, frame.seq, 2);
    put_le(bytes, frame.arg0, 4);
    put_le(bytes, frame.arg1, 4);
    put_le(bytes, crc16_ccitt(&bytes[4], HEADER_BYTES), 2);

    if (has_payload(frame.type)) {
        bytes.insert(bytes.end(), frame.payload.begin(), frame.payload.end());
        put_le(bytes, crc32(frame.payload.data(), SECTOR_BYTES), 4);
    }
    return bytes;
}

ParseResult FrameParser::push(uint8_t byte)
{
    if (state_ == State::hunt) {
        shift_ = shift_ << 8 | byte;
        if (shift_ == uint32_t(SOF[0] << 24 | SOF[1] << 16 | SOF[2] << 8 | SOF[3])) {
            state_ = State::header;
            shift_ = 0;
            bytes_.clear();
        }
        return ParseResult::none;
    }

    bytes_.push_back(byte);
    if (state_ == State::header) {
        if (bytes_.size() < HEADER_BYTES + 2)
            return ParseResult::none;
        state_ = State::hunt;
        if (crc16_ccitt(bytes_.data(), HEADER_BYTES) != get_le(&bytes_[HEADER_BYTES], 2)) {
            ++header_errors;
            return ParseResult::header_error;
        }
        frame_.type = bytes_[0];
        frame_.flags = bytes_[1];
        frame_.seq = uint16_t(get_le(&bytes_[2], 2));
        frame_.arg0 = get_le(&bytes_[4], 4);
        frame_.arg1 = get_le(&bytes_[8], 4);
        frame_.payload.clear();
        bytes_.clear();
        if (!has_payload(frame_.type))
            return ParseResult::frame;
        state_ = State::payload;
        return ParseResult::none;
    }

    if (bytes_.size() < SECTOR_BYTES + 4)
        return ParseResult::none;
    state_ = State::hunt;
    if (crc32(bytes_.data(), SECTOR_BYTES) != get_le(&bytes_[SECTOR_BYTES], 4)) {
        ++payload_errors;
        return ParseResult::payload_error;
    }
    frame_.payload.assign(bytes_.begin(), bytes_.begin() + SECTOR_BYTES);
    return ParseResult::frame;
}

}  // namespace hr
