// LZO1X stream decoder
#include "reach_lzo/decoder.hpp"

#include <sstream>

namespace reach_lzo {

namespace {

constexpr unsigned kEndMarkerFirst = 17;
constexpr std::size_t kM1LongBase = 2049;
constexpr std::size_t kM4Base = 16384;

class Decoder {
 public:
  Decoder(const std::uint8_t* input, std::size_t input_length, std::uint8_t* output,
          std::size_t output_capacity)
      : input_(input),
        input_length_(input_length),
        output_(output),
        output_capacity_(output_capacity) {}

  DecodeResult run();

 private:
  bool fail(DecodeError error, const std::string& what);
  bool read_byte(unsigned& value, const char* field);
  bool read_le16(unsigned& value, const char* field);
  bool read_extended(std::size_t base, std::size_t& length, const char* field);
  bool copy_literals(std::size_t count);
  bool copy_match(std::size_t length, std::size_t distance);
  bool first_instruction(bool& done);
  bool next_instruction(bool& done);

  const std::uint8_t* input_;
  std::size_t input_length_;
  std::uint8_t* output_;
  std::size_t output_capacity_;

  std::size_t in_ = 0;
  std::size_t out_ = 0;
  std::size_t instruction_start_ = 0;
  unsigned state_ = 0;
  DecodeResult result_;
};

bool Decoder::fail(DecodeError error, const std::string& what) {
  std::ostringstream text;
  text << error_name(error) << ": " << what << " (instruction at input offset "
       << instruction_start_ << ", output offset " << out_ << ")";
  result_.error = error;
  result_.message = text.str();
  return false;
}

bool Decoder::read_byte(unsigned& value, const char* field) {
  if (in_ >= input_length_) {
    return fail(DecodeError::input_overrun, std::string("stream ends inside ") + field);
  }
  value = input_[in_++];
  return true;
}

bool Decoder::read_le16(unsigned& value, const char* field) {
  if (input_length_ - in_ < 2) {
    in_ = input_length_;
    return fail(DecodeError::input_overrun, std::string("stream ends inside ") + field);
  }
  value = input_[in_] | (unsigned(input_[in_ + 1]) << 8);
  in_ += 2;
  return true;
}

// Each zero byte adds 255 and the first nonzero byte ends the count. The
// total stays below 256 times the input length, so it cannot overflow.
bool Decoder::read_extended(std::size_t base, std::size_t& length, const char* field) {
  std::size_t total = base;
  for (;;) {
    unsigned value;
    if (!read_byte(value, field)) return false;
    if (value != 0) {
      length = total + value;
      return true;
    }
    total += 255;
  }
}

bool Decoder::copy_literals(std::size_t count) {
  if (count > output_capacity_ - out_) {
    return fail(DecodeError::output_overrun,
                std::to_string(count) + " literal bytes pass the output limit of " +
                    std::to_string(output_capacity_));
  }
  if (count > input_length_ - in_) {
    in_ = input_length_;
    return fail(DecodeError::input_overrun,
                "stream ends inside a run of " + std::to_string(count) + " literal bytes");
  }
  for (std::size_t i = 0; i < count; ++i) output_[out_++] = input_[in_++];
  return true;
}

// Copy byte by byte because source and destination overlap when the distance
// is shorter than the length.
bool Decoder::copy_match(std::size_t length, std::size_t distance) {
  if (distance > out_) {
    return fail(DecodeError::lookbehind_overrun,
                "distance " + std::to_string(distance) + " reaches before the start of output");
  }
  if (length > output_capacity_ - out_) {
    return fail(DecodeError::output_overrun,
                "match of " + std::to_string(length) + " bytes passes the output limit of " +
                    std::to_string(output_capacity_));
  }
  std::size_t from = out_ - distance;
  for (std::size_t i = 0; i < length; ++i) output_[out_++] = output_[from++];
  return true;
}

// First byte above 17 is a literal run of byte - 17 bytes. A leading 17 is the
// LZO-RLE version marker in the Linux decompressor, so it is accepted only as
// the bare end marker of an empty stream.
bool Decoder::first_instruction(bool& done) {
  done = false;
  if (input_length_ == 0) {
    return fail(DecodeError::missing_end_marker, "empty input");
  }

  unsigned first = input_[0];
  if (first == kEndMarkerFirst) {
    bool bare_marker = input_length_ >= 3 && input_[1] == 0 && input_[2] == 0;
    if (!bare_marker) {
      return fail(DecodeError::version_marker,
                  "first byte 17 is the LZO-RLE version marker, not an LZO1X instruction");
    }
    return next_instruction(done);
  }
  if (first < 18) return true;

  in_ = 1;
  std::size_t count = first - 17;
  if (!copy_literals(count)) return false;
  state_ = count < 4 ? unsigned(count) : 4;
  return true;
}

bool Decoder::next_instruction(bool& done) {
  instruction_start_ = in_;
  if (in_ >= input_length_) {
    return fail(DecodeError::missing_end_marker, "stream ends without the end marker");
  }
  unsigned code = input_[in_++];
  std::size_t length = 0;
  std::size_t distance = 0;
  unsigned trailing = 0;

  if (code < 16) {
    // literal run after a match with no trailing literals
    if (state_ == 0) {
      if (code != 0) {
        length = code + 3;
      } else if (!read_extended(18, length, "literal run length")) {
        return false;
      }
      if (!copy_literals(length)) return false;
      state_ = 4;
      return true;
    }

    // short match whose form depends on the literals just copied
    unsigned high;
    if (!read_byte(high, "M1 distance")) return false;
    if (state_ < 4) {
      length = 2;
      distance = 1 + (code >> 2) + (std::size_t(high) << 2);
    } else {
      length = 3;
      distance = kM1LongBase + (code >> 2) + (std::size_t(high) << 2);
    }
    trailing = code & 3;
  } else if (code < 32) {
    // M4 and the end marker
    if ((code & 7) != 0) {
      length = 2 + (code & 7);
    } else if (!read_extended(9, length, "M4 length")) {
      return false;
    }
    unsigned field;
    if (!read_le16(field, "M4 distance")) return false;
    distance = kM4Base + (std::size_t(code & 8) << 11) + (field >> 2);
    if (distance == kM4Base) {
      if (code != kEndMarkerFirst || field != 0) {
        return fail(DecodeError::bad_end_marker,
                    "distance 16384 marks the end but the marker is not 17 0 0");
      }
      done = true;
      return true;
    }
    trailing = field & 3;
  } else if (code < 64) {
    // M3
    if ((code & 31) != 0) {
      length = 2 + (code & 31);
    } else if (!read_extended(33, length, "M3 length")) {
      return false;
    }
    unsigned field;
    if (!read_le16(field, "M3 distance")) return false;
    distance = 1 + (field >> 2);
    trailing = field & 3;
  } else {
    // M2
    unsigned high;
    if (!read_byte(high, "M2 distance")) return false;
    length = (code >> 5) + 1;
    distance = 1 + ((code >> 2) & 7) + (std::size_t(high) << 3);
    trailing = code & 3;
  }

  if (!copy_match(length, distance)) return false;
  if (!copy_literals(trailing)) return false;
  state_ = trailing;
  return true;
}

DecodeResult Decoder::run() {
  bool done = false;
  bool good = first_instruction(done);
  while (good && !done) good = next_instruction(done);

  if (good && in_ != input_length_) {
    instruction_start_ = in_;
    fail(DecodeError::trailing_bytes,
         std::to_string(input_length_ - in_) + " bytes follow the end marker");
  }
  result_.output_length = out_;
  result_.input_position = in_;
  return result_;
}

}  // namespace

const char* error_name(DecodeError error) {
  switch (error) {
    case DecodeError::none: return "ok";
    case DecodeError::input_overrun: return "input overrun";
    case DecodeError::output_overrun: return "output overrun";
    case DecodeError::lookbehind_overrun: return "lookbehind overrun";
    case DecodeError::missing_end_marker: return "missing end marker";
    case DecodeError::bad_end_marker: return "bad end marker";
    case DecodeError::trailing_bytes: return "trailing bytes";
    case DecodeError::version_marker: return "version marker";
  }
  return "unknown error";
}

DecodeResult decode(const std::uint8_t* input, std::size_t input_length, std::uint8_t* output,
                    std::size_t output_capacity) {
  return Decoder(input, input_length, output, output_capacity).run();
}

std::vector<std::uint8_t> decode(const std::vector<std::uint8_t>& input,
                                 std::size_t output_limit) {
  std::vector<std::uint8_t> output(output_limit);
  DecodeResult result = decode(input.data(), input.size(), output.data(), output.size());
  if (!result.ok()) throw DecodeFailure(result);
  output.resize(result.output_length);
  return output;
}

}  // namespace reach_lzo
