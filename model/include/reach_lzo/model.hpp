// reach-lzo bit-exact model
#pragma once

// Usage: link build/model/libreach_lzo_model.a and add model/include to the
// include path. compress_page() gives the LZO1X stream of one 4,096-byte page,
// parse_page() the command stream that the engine hands to the output unit,
// and complete_page() the completion (header and payload) that the device
// returns for a page at a given threshold.
//
//   #include "reach_lzo/model.hpp"
//   std::vector<uint8_t> stream = reach_lzo::compress_page(page);
//   reach_lzo::Completion done = reach_lzo::complete_page(7, page, 3584, 0);

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace reach_lzo {

// page and table geometry
constexpr unsigned PAGE_BYTES = 4096;
constexpr unsigned LAST_POSITION = PAGE_BYTES - 4;
constexpr unsigned HASH_BITS = 11;
constexpr unsigned TABLE_ENTRIES = 1u << HASH_BITS;
constexpr unsigned MIN_MATCH = 4;
constexpr unsigned MAX_DISTANCE = 4095;
constexpr unsigned THRESHOLD_RESET = 3584;
constexpr unsigned HEADER_BYTES = 16;

// completion status
constexpr uint8_t STATUS_COMPRESSED = 0x00;
constexpr uint8_t STATUS_RAW = 0x01;
constexpr uint8_t STATUS_PARITY = 0x10;
constexpr uint8_t STATUS_LINK_CRC = 0x11;
constexpr uint8_t STATUS_LINK_LOST = 0x12;
constexpr uint8_t STATUS_BAD_OPCODE = 0x13;

// control word codes and frame types
constexpr uint8_t CODE_IDLE = 0x5C;
constexpr uint8_t CODE_START = 0xFB;
constexpr uint8_t CODE_END_OK = 0xE0;
constexpr uint8_t CODE_END_ERROR = 0xE1;
constexpr uint8_t CODE_LINKUP = 0x3C;
constexpr uint8_t CODE_ENTRY = 0x7C;
constexpr uint8_t FRAME_REQUEST = 0x01;
constexpr uint8_t FRAME_COMPLETION = 0x02;
constexpr uint8_t FRAME_RESYNC = 0x03;
constexpr uint8_t OPCODE_COMPRESS = 0x01;

// checks
uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc = 0);
uint16_t crc16_ccitt(const uint8_t* data, size_t size);
uint8_t crc8(const uint8_t* data, size_t size);

// engine
uint32_t page_hash(const uint8_t* page, unsigned position);

// One literal run and the match after it. The final command of a page has
// last set, its literal run reaching the end of the page and no match.
struct Command {
  uint16_t literal_start = 0;
  uint16_t literal_length = 0;
  uint16_t match_length = 0;
  uint16_t match_distance = 0;
  bool last = false;
};

bool operator==(const Command& a, const Command& b);

struct PageStats {
  unsigned lookups = 0;
  unsigned inserts = 0;
  unsigned matches = 0;
  unsigned match_bytes = 0;
  unsigned zero_runs = 0;
  unsigned zero_bytes = 0;
  unsigned literal_runs = 0;
  unsigned literal_bytes = 0;
  unsigned stream_length = 0;
};

std::vector<Command> parse_page(const uint8_t* page, PageStats* stats = nullptr);

// Throws std::invalid_argument on a command list that no page can give, such
// as a first command without literals or a match reaching before the page.
std::vector<uint8_t> encode_commands(const uint8_t* page, const std::vector<Command>& commands);

std::vector<uint8_t> compress_page(const uint8_t* page, PageStats* stats = nullptr);

// completion
struct Completion {
  uint32_t page_id = 0;
  uint8_t status = 0;
  uint8_t engine = 0;
  uint16_t length = 0;
  uint32_t crc = 0;
  std::array<uint8_t, HEADER_BYTES> header{};
  std::vector<uint8_t> payload;
};

// A threshold above 4,096 is taken as 4,096, as the register stores it. A
// nonzero receive_status gives that status and no payload. The header CRC-32
// is always that of the page bytes given.
Completion complete_page(uint32_t page_id, const uint8_t* page, unsigned threshold,
                         uint8_t engine, uint8_t receive_status = 0);

std::array<uint8_t, HEADER_BYTES> completion_header(uint32_t page_id, uint8_t status,
                                                    uint8_t engine, uint16_t length,
                                                    uint32_t crc);

// link words (40 bits, in the low bits of a uint64_t)
std::array<uint8_t, HEADER_BYTES> request_header(uint32_t page_id);
uint64_t control_word(uint8_t code, uint32_t payload24);
bool control_word_ok(uint64_t word);
uint64_t end_word(bool good, uint32_t payload_crc);
std::vector<uint64_t> pack_words(const uint8_t* data, size_t size);
std::vector<uint64_t> request_frame(uint32_t page_id, const uint8_t* page);
std::vector<uint64_t> completion_frame(const Completion& completion);

}  // namespace reach_lzo
