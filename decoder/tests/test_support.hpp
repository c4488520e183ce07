// Decoder test support
#pragma once

#include <lzo/lzo1x.h>

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "reach_lzo/decoder.hpp"

namespace test_support {

using Bytes = std::vector<std::uint8_t>;

class Tally {
 public:
  void check(bool good, const std::string& name, const std::string& detail = "") {
    if (good) {
      ++passed_;
      return;
    }
    ++failed_;
    std::printf("FAIL %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
    std::fflush(stdout);
  }

  void group(const char* name) {
    std::printf("== %s\n", name);
    std::fflush(stdout);
  }

  void progress(const char* what) {
    std::printf("   %s: %d passed, %d failed so far\n", what, passed_, failed_);
    std::fflush(stdout);
  }

  int finish() {
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return failed_ == 0 && passed_ > 0 ? 0 : 1;
  }

 private:
  int passed_ = 0;
  int failed_ = 0;
};

struct Outcome {
  bool ok = false;
  reach_lzo::DecodeError error = reach_lzo::DecodeError::none;
  Bytes data;
  std::string message;
};

inline Outcome decode_ours(const Bytes& stream, std::size_t capacity) {
  Outcome outcome;
  outcome.data.resize(capacity);
  reach_lzo::DecodeResult result =
      reach_lzo::decode(stream.data(), stream.size(), outcome.data.data(), capacity);
  outcome.ok = result.ok();
  outcome.error = result.error;
  outcome.message = result.message;
  outcome.data.resize(result.ok() ? result.output_length : 0);
  return outcome;
}

// liblzo2 reads a null pointer as an empty stream, so give it a real buffer.
inline Outcome decode_liblzo2(const Bytes& stream, std::size_t capacity) {
  Outcome outcome;
  Bytes input = stream;
  input.push_back(0);
  outcome.data.resize(capacity + 1);
  lzo_uint length = capacity;
  int status = lzo1x_decompress_safe(input.data(), stream.size(), outcome.data.data(), &length,
                                     nullptr);
  outcome.ok = status == LZO_E_OK;
  outcome.message = "lzo1x_decompress_safe returned " + std::to_string(status);
  outcome.data.resize(outcome.ok ? length : 0);
  return outcome;
}

inline Bytes compress_liblzo2(const Bytes& data) {
  static Bytes work(LZO1X_1_MEM_COMPRESS);
  Bytes output(data.size() + data.size() / 16 + 64 + 3);
  lzo_uint length = output.size();
  if (lzo1x_1_compress(data.data(), data.size(), output.data(), &length, work.data()) !=
      LZO_E_OK) {
    return Bytes();
  }
  output.resize(length);
  return output;
}

inline std::string first_difference(const Bytes& got, const Bytes& want) {
  std::size_t i = 0;
  while (i < got.size() && i < want.size() && got[i] == want[i]) ++i;
  return "lengths " + std::to_string(got.size()) + " and " + std::to_string(want.size()) +
         ", first difference at byte " + std::to_string(i);
}

}  // namespace test_support
