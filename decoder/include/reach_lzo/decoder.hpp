// LZO1X stream decoder
#pragma once

#include <cstddef>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace reach_lzo {

enum class DecodeError {
  none,
  input_overrun,
  output_overrun,
  lookbehind_overrun,
  missing_end_marker,
  bad_end_marker,
  trailing_bytes,
  version_marker,
};

struct DecodeResult {
  DecodeError error = DecodeError::none;
  std::size_t output_length = 0;
  std::size_t input_position = 0;
  std::string message;

  bool ok() const { return error == DecodeError::none; }
};

class DecodeFailure : public std::runtime_error {
 public:
  explicit DecodeFailure(const DecodeResult& result)
      : std::runtime_error(result.message), error(result.error) {}

  DecodeError error;
};

const char* error_name(DecodeError error);

// Output never grows past output_capacity, and a stream that would need more
// fails with output_overrun. input_position is where decoding stopped.
DecodeResult decode(const std::uint8_t* input, std::size_t input_length,
                    std::uint8_t* output, std::size_t output_capacity);

// Throws DecodeFailure on a malformed stream.
std::vector<std::uint8_t> decode(const std::vector<std::uint8_t>& input,
                                 std::size_t output_limit);

}  // namespace reach_lzo
