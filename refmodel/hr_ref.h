#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#ifndef HR_GF_POLY
#define HR_GF_POLY 0x11D
#endif

namespace hr {

// SIZES
constexpr unsigned SECTOR_BYTES = 512;
constexpr unsigned SECTOR_WORDS = 64;
constexpr unsigned CHUNK_SECTORS = 16;
constexpr unsigned CHUNK_BYTES = CHUNK_SECTORS * SECTOR_BYTES;
constexpr unsigned WAYS = 4;
constexpr unsigned SDRAM_ROWS = 16384;   // 4 banks of 4096 rows

// GEOMETRY
// A member is a chunk of a stripe: 0..ndata-1 data, ndata P, ndata+1 Q.
struct Location {
    uint32_t stripe;
    unsigned chunk;
    unsigned sector;
};

struct Geometry {
    unsigned ndata;

    explicit Geometry(unsigned data_devices);

    unsigned devices() const { return ndata + 2; }
    unsigned sectors_per_stripe() const { return CHUNK_SECTORS * ndata; }
    unsigned sets() const { return SDRAM_ROWS / ndata / WAYS; }
    unsigned slots() const { return sets() * WAYS; }
    unsigned tag_bits() const;

    Location locate(uint32_t lba) const;
    uint32_t lba(uint32_t stripe, unsigned chunk, unsigned sector) const;
    unsigned set(uint32_t stripe) const { return stripe % sets(); }
    uint32_t tag(uint32_t stripe) const { return stripe / sets(); }

    unsigned p_device(uint32_t stripe) const { return device(stripe, ndata); }
    unsigned q_device(uint32_t stripe) const { return device(stripe, ndata + 1); }
    unsigned data_device(uint32_t stripe, unsigned chunk) const { return device(stripe, chunk); }
    unsigned device(uint32_t stripe, unsigned member) const;
    unsigned member(uint32_t stripe, unsigned device) const;
    uint32_t device_sector(uint32_t stripe, unsigned sector) const { return CHUNK_SECTORS * stripe + sector; }

    // slot = set * 4 + way
    uint32_t sdram_address(unsigned slot, unsigned chunk, unsigned sector, unsigned word = 0) const;
};

// GF(2^8)
uint8_t gf_mul(uint8_t a, uint8_t b);
uint8_t gf_inv(uint8_t a);   // gf_inv(0) is 0
uint8_t gf_pow2(unsigned exponent);
const uint8_t* gf_pow2_table();   // 255 entries, 2^0 .. 2^254

// PARITY AND REBUILD
using Chunk = std::vector<uint8_t>;

void compute_pq(const std::vector<Chunk>& data, Chunk& p, Chunk& q);

// Members holds ndata+2 chunks of one length. The lost members are overwritten,
// their contents are never read. second < 0 means one loss.
void rebuild(std::vector<Chunk>& members, int first, int second = -1);

// SECDED
struct Word72 {
    uint64_t data;
    uint8_t check;
    bool operator==(const Word72& other) const { return data == other.data && check == other.check; }
};

enum class Decode { good, corrected, uncorrectable };

struct Decoded {
    Decode status;
    Word72 word;   // check bits always recomputed
};

uint8_t secded_column(unsigned bit);
uint8_t secded_check(uint64_t data);
Word72 secded_encode(uint64_t data);
Decoded secded_decode(Word72 word);
Word72 flip_bit(Word72 word, unsigned bit);   // bit 0..71, 64..71 check

uint64_t load_word(const uint8_t* bytes);
void store_word(uint64_t word, uint8_t* bytes);

// CRC
uint16_t crc16_ccitt(const uint8_t* bytes, size_t length);
uint32_t crc32(const uint8_t* bytes, size_t length);

// FRAMES
enum FrameType : uint8_t {
    FRAME_WRITE = 0x01,
    FRAME_READ = 0x02,
    FRAME_FLUSH = 0x03,
    FRAME_REG_WRITE = 0x04,
    FRAME_REG_READ = 0x05,
    FRAME_SYNC = 0x10,
    FRAME_ACK = 0x81,
    FRAME_READ_DATA = 0x82,
    FRAME_REG_DATA = 0x83,
    FRAME_EVENT = 0x84,
};

enum EventCode : uint32_t {
    EVENT_FLUSH_DONE = 1,
    EVENT_SECTOR_LOST = 2,
    EVENT_DEVICE_LOST = 3,
    EVENT_SEQ_GAP = 4,
    EVENT_CORE_RESET = 5,
};

constexpr uint8_t SOF[4] = {0xFB, 0x47, 0x3A, 0xD5};
constexpr unsigned HEADER_BYTES = 12;
constexpr unsigned IDLE_GAP = 4;

struct Frame {
    uint8_t type = 0;
    uint8_t flags = 0;
    uint16_t seq = 0;
    uint32_t arg0 = 0;
    uint32_t arg1 = 0;
    std::vector<uint8_t> payload;   // SECTOR_BYTES for WRITE and READ_DATA, else empty
};

bool has_payload(uint8_t type);
std::vector<uint8_t> build_frame(const Frame& frame);   // SOF to pcrc, no idle bytes

enum class ParseResult { none, frame, header_error, payload_error };

class FrameParser {
public:
    ParseResult push(uint8_t byte);
    const Frame& frame() const { return frame_; }
    unsigned header_errors = 0;
    unsigned payload_errors = 0;

private:
    enum class State { hunt, header, payload };
    State state_ = State::hunt;
    uint32_t shift_ = 0;
    std::vector<uint8_t> bytes_;
    Frame frame_;
};

}  // namespace hr
