// Completions, headers and link words
#include "reach_lzo/model.hpp"

#include <algorithm>

namespace reach_lzo {

static void put16(uint8_t* at, uint32_t value) {
  at[0] = static_cast<uint8_t>(value);
  at[1] = static_cast<uint8_t>(value >> 8);
}

static void put32(uint8_t* at, uint32_t value) {
  put16(at, value);
  put16(at + 2, value >> 16);
}

std::array<uint8_t, HEADER_BYTES> completion_header(uint32_t page_id, uint8_t status,
                                                    uint8_t engine, uint16_t length,
                                                    uint32_t crc) {
  std::array<uint8_t, HEADER_BYTES> header{};
  put32(&header[0], page_id);
  header[4] = status;
  header[5] = engine;
  put16(&header[6], length);
  put32(&header[8], crc);
  put16(&header[14], crc16_ccitt(header.data(), 14));
  return header;
}

Completion complete_page(uint32_t page_id, const uint8_t* page, unsigned threshold,
                         uint8_t engine, uint8_t receive_status) {
  Completion completion;
  completion.page_id = page_id;
  completion.engine = engine;
  completion.crc = crc32(page, PAGE_BYTES);

  // choose compressed, raw or error
  if (receive_status != STATUS_COMPRESSED) {
    completion.status = receive_status;
  } else {
    std::vector<uint8_t> stream = compress_page(page);
    if (stream.size() <= std::min(threshold, PAGE_BYTES)) {
      completion.status = STATUS_COMPRESSED;
      completion.payload = std::move(stream);
    } else {
      completion.status = STATUS_RAW;
      completion.payload.assign(page, page + PAGE_BYTES);
    }
  }

  completion.length = static_cast<uint16_t>(completion.payload.size());
  completion.header = completion_header(page_id, completion.status, engine, completion.length,
                                        completion.crc);
  return completion;
}

std::array<uint8_t, HEADER_BYTES> request_header(uint32_t page_id) {
  std::array<uint8_t, HEADER_BYTES> header{};
  put32(&header[0], page_id);
  header[4] = OPCODE_COMPRESS;
  put16(&header[6], PAGE_BYTES);
  put16(&header[14], crc16_ccitt(header.data(), 14));
  return header;
}

uint64_t control_word(uint8_t code, uint32_t payload24) {
  payload24 &= 0xFFFFFF;
  uint8_t bytes[4] = {code, static_cast<uint8_t>(payload24 >> 16),
                      static_cast<uint8_t>(payload24 >> 8), static_cast<uint8_t>(payload24)};
  return static_cast<uint64_t>(code) << 32 | static_cast<uint64_t>(payload24) << 8 |
         crc8(bytes, 4);
}

bool control_word_ok(uint64_t word) {
  if (word >> 40) return false;
  return control_word(static_cast<uint8_t>(word >> 32), static_cast<uint32_t>(word >> 8)) == word;
}

uint64_t end_word(bool good, uint32_t payload_crc) {
  return static_cast<uint64_t>(good ? CODE_END_OK : CODE_END_ERROR) << 32 | payload_crc;
}

std::vector<uint64_t> pack_words(const uint8_t* data, size_t size) {
  std::vector<uint64_t> words((size + 4) / 5, 0);
  for (size_t i = 0; i < size; ++i)
    words[i / 5] |= static_cast<uint64_t>(data[i]) << (8 * (i % 5));
  return words;
}

static std::vector<uint64_t> frame(uint8_t type, const uint8_t* header, const uint8_t* payload,
                                   size_t size) {
  std::vector<uint8_t> bytes(header, header + HEADER_BYTES);
  bytes.insert(bytes.end(), payload, payload + size);
  std::vector<uint64_t> words{control_word(CODE_START, type)};
  std::vector<uint64_t> body = pack_words(bytes.data(), bytes.size());
  words.insert(words.end(), body.begin(), body.end());
  words.push_back(end_word(true, crc32(payload, size)));
  return words;
}

std::vector<uint64_t> request_frame(uint32_t page_id, const uint8_t* page) {
  std::array<uint8_t, HEADER_BYTES> header = request_header(page_id);
  return frame(FRAME_REQUEST, header.data(), page, PAGE_BYTES);
}

std::vector<uint64_t> completion_frame(const Completion& completion) {
  return frame(FRAME_COMPLETION, completion.header.data(), completion.payload.data(),
               completion.payload.size());
}

}  // namespace reach_lzo
