// Decoder tests against hand-written and liblzo2 streams
#include <cstdint>
#include <cstdio>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "reach_lzo/decoder.hpp"
#include "test_support.hpp"

using test_support::Bytes;
using test_support::Outcome;
using test_support::Tally;

namespace {

// Builds a stream by hand from the LZO1X instruction layouts, keeping the
// output it must decode to and the literal state that selects the meaning of
// codes 0 to 15.
class StreamBuilder {
 public:
  explicit StreamBuilder(std::uint32_t seed) : random_(seed) {}

  StreamBuilder& first_literals(std::size_t count) {
    require(stream.empty() && count >= 1 && count <= 238, "first_literals");
    stream.push_back(std::uint8_t(17 + count));
    add_literals(count);
    state_ = count < 4 ? unsigned(count) : 4;
    return *this;
  }

  StreamBuilder& literals(std::size_t count) {
    require(state_ == 0 && count >= 4, "literals");
    if (count <= 18) {
      stream.push_back(std::uint8_t(count - 3));
    } else {
      stream.push_back(0);
      extension(count - 18);
    }
    add_literals(count);
    state_ = 4;
    return *this;
  }

  StreamBuilder& m1_short(std::size_t distance, unsigned trailing) {
    require(state_ >= 1 && state_ <= 3 && distance >= 1 && distance <= 1024, "m1_short");
    std::size_t d = distance - 1;
    stream.push_back(std::uint8_t(((d & 3) << 2) | trailing));
    stream.push_back(std::uint8_t(d >> 2));
    return finish_match(2, distance, trailing);
  }

  StreamBuilder& m1_long(std::size_t distance, unsigned trailing) {
    require(state_ == 4 && distance >= 2049 && distance <= 3072, "m1_long");
    std::size_t d = distance - 2049;
    stream.push_back(std::uint8_t(((d & 3) << 2) | trailing));
    stream.push_back(std::uint8_t(d >> 2));
    return finish_match(3, distance, trailing);
  }

  StreamBuilder& m2(std::size_t length, std::size_t distance, unsigned trailing) {
    require(length >= 3 && length <= 8 && distance >= 1 && distance <= 2048, "m2");
    std::size_t d = distance - 1;
    stream.push_back(std::uint8_t(((length - 1) << 5) | ((d & 7) << 2) | trailing));
    stream.push_back(std::uint8_t(d >> 3));
    return finish_match(length, distance, trailing);
  }

  StreamBuilder& m3(std::size_t length, std::size_t distance, unsigned trailing) {
    require(length >= 3 && distance >= 1 && distance <= 16384, "m3");
    if (length <= 33) {
      stream.push_back(std::uint8_t(32 | (length - 2)));
    } else {
      stream.push_back(32);
      extension(length - 33);
    }
    le16(((distance - 1) << 2) | trailing);
    return finish_match(length, distance, trailing);
  }

  StreamBuilder& m4(std::size_t length, std::size_t distance, unsigned trailing) {
    require(length >= 3 && distance >= 16385 && distance <= 49151, "m4");
    std::size_t d = distance - 16384;
    unsigned high = unsigned((d >> 14) & 1) << 3;
    if (length <= 9) {
      stream.push_back(std::uint8_t(16 | high | (length - 2)));
    } else {
      stream.push_back(std::uint8_t(16 | high));
      extension(length - 9);
    }
    le16(((d & 0x3FFF) << 2) | trailing);
    return finish_match(length, distance, trailing);
  }

  StreamBuilder& end() {
    stream.insert(stream.end(), {17, 0, 0});
    return *this;
  }

  Bytes stream;
  Bytes output;

 private:
  static void require(bool condition, const char* what) {
    if (!condition) throw std::logic_error(std::string("stream builder misuse: ") + what);
  }

  void extension(std::size_t rest) {
    while (rest > 255) {
      stream.push_back(0);
      rest -= 255;
    }
    stream.push_back(std::uint8_t(rest));
  }

  void le16(std::size_t value) {
    stream.push_back(std::uint8_t(value & 0xFF));
    stream.push_back(std::uint8_t(value >> 8));
  }

  void add_literals(std::size_t count) {
    for (std::size_t i = 0; i < count; ++i) {
      std::uint8_t value = std::uint8_t(random_());
      stream.push_back(value);
      output.push_back(value);
    }
  }

  StreamBuilder& finish_match(std::size_t length, std::size_t distance, unsigned trailing) {
    // Encode the bad match too, so that the decoder's lookbehind check is reached.
    for (std::size_t i = 0; i < length; ++i) {
      output.push_back(distance <= output.size() ? output[output.size() - distance] : 0);
    }
    add_literals(trailing);
    state_ = trailing;
    return *this;
  }

  std::mt19937 random_;
  unsigned state_ = 0;
};

struct Case {
  std::string name;
  StreamBuilder builder;
};

std::vector<Case> valid_cases() {
  std::vector<Case> cases;
  auto add = [&](const std::string& name, std::uint32_t seed) -> StreamBuilder& {
    cases.push_back({name, StreamBuilder(seed)});
    return cases.back().builder;
  };

  add("empty stream", 1).end();
  for (std::size_t count : {1, 2, 3, 4, 5, 237, 238}) {
    add("first byte " + std::to_string(17 + count), 2 + std::uint32_t(count))
        .first_literals(count)
        .m2(3, 1, 0)
        .end();
  }
  add("first run 1, M1 short, trailing 1 to 3", 10)
      .first_literals(1)
      .m1_short(1, 1)
      .m1_short(3, 2)
      .m1_short(4, 3)
      .m1_short(7, 0)
      .literals(4)
      .end();
  add("M1 short at distance 1024", 11)
      .literals(1030)
      .m2(4, 1000, 3)
      .m1_short(1024, 0)
      .end();
  add("first instruction is a long run, codes 1, 15 and 0", 12)
      .literals(4)
      .m2(5, 4, 0)
      .literals(18)
      .m2(5, 20, 0)
      .literals(19)
      .m2(8, 30, 0)
      .end();
  add("literal run lengths across the zero-byte extension", 13)
      .literals(273)
      .m3(3, 100, 0)
      .literals(274)
      .m3(4, 200, 0)
      .literals(18 + 3 * 255 + 7)
      .end();
  add("M1 long after a literal run", 14)
      .literals(3100)
      .m1_long(2049, 1)
      .m1_short(10, 0)
      .literals(5)
      .m1_long(3072, 0)
      .end();
  {
    StreamBuilder& m2_all = add("M2 lengths 3 to 8, distances 1 to 2048", 15).literals(2100);
    for (std::size_t length = 3; length <= 8; ++length) {
      m2_all.m2(length, 1, 1).m2(length, 2048, 2).m2(length, 9, 3).m2(length, 8, 0).literals(4);
    }
    m2_all.end();
  }
  add("M3 lengths across the zero-byte extension", 16)
      .literals(300)
      .m3(3, 1, 0)
      .literals(4)
      .m3(33, 50, 1)
      .m3(34, 60, 2)
      .m3(288, 70, 3)
      .m3(289, 80, 0)
      .literals(6)
      .m3(33 + 255 * 2 + 1, 300, 0)
      .literals(4)
      .m3(3, 1, 0)
      .end();
  add("M3 at distance 16384", 17).literals(16400).m3(40, 16384, 2).end();
  add("M4 lengths and both distance ranges", 18)
      .literals(50000)
      .m4(3, 16385, 0)
      .literals(4)
      .m4(9, 32767, 1)
      .m4(10, 32768, 2)
      .m4(264, 49151, 3)
      .m4(265, 20000, 0)
      .literals(4)
      .m4(9 + 255 * 3 + 9, 40000, 0)
      .end();
  add("overlapping copy at distance 1 and 2", 19)
      .first_literals(2)
      .m1_short(1, 0)
      .literals(4)
      .m3(1000, 1, 0)
      .literals(4)
      .m3(999, 2, 1)
      .end();
  return cases;
}

void check_agreement(Tally& tally, const std::string& name, const Bytes& stream,
                     const Bytes& expected) {
  Outcome ours = test_support::decode_ours(stream, expected.size() + 64);
  Outcome exact = test_support::decode_ours(stream, expected.size());
  Outcome reference = test_support::decode_liblzo2(stream, expected.size() + 64);
  tally.check(ours.ok && ours.data == expected, name + " (decoder)",
              ours.ok ? test_support::first_difference(ours.data, expected) : ours.message);
  tally.check(exact.ok && exact.data == expected, name + " (decoder, exact capacity)",
              exact.message);
  tally.check(reference.ok && reference.data == expected, name + " (liblzo2)",
              reference.ok ? test_support::first_difference(reference.data, expected)
                           : reference.message);
}

void check_rejected(Tally& tally, const std::string& name, const Bytes& stream,
                    std::size_t capacity, reach_lzo::DecodeError want, bool liblzo2_rejects) {
  Bytes output(capacity);
  reach_lzo::DecodeResult result =
      reach_lzo::decode(stream.data(), stream.size(), output.data(), capacity);
  tally.check(result.error == want, name,
              std::string("expected ") + reach_lzo::error_name(want) + ", got " +
                  (result.ok() ? "success" : result.message));
  if (result.error == want) std::printf("   %s: %s\n", name.c_str(), result.message.c_str());
  Outcome reference = test_support::decode_liblzo2(stream, capacity);
  tally.check(reference.ok != liblzo2_rejects, name + " (liblzo2 agrees)",
              reference.ok ? "liblzo2 accepted it" : reference.message);
}

void hand_written(Tally& tally) {
  tally.group("hand-written streams, every instruction type");
  for (Case& entry : valid_cases()) {
    check_agreement(tally, entry.name, entry.builder.stream, entry.builder.output);
    std::printf("   %-55s %7zu bytes in, %6zu out\n", entry.name.c_str(),
                entry.builder.stream.size(), entry.builder.output.size());
  }
  tally.progress("hand-written");
}

void malformed(Tally& tally) {
  using reach_lzo::DecodeError;
  tally.group("malformed streams");

  // cut every valid stream at every byte
  int cuts = 0;
  for (Case& entry : valid_cases()) {
    const Bytes& stream = entry.builder.stream;
    if (stream.size() > 4000) continue;
    for (std::size_t length = 0; length < stream.size(); ++length) {
      Bytes cut(stream.begin(), stream.begin() + std::ptrdiff_t(length));
      Outcome ours = test_support::decode_ours(cut, entry.builder.output.size() + 64);
      Outcome reference = test_support::decode_liblzo2(cut, entry.builder.output.size() + 64);
      tally.check(!ours.ok, entry.name + " cut to " + std::to_string(length) + " bytes",
                  "decoder accepted a truncated stream");
      tally.check(!reference.ok, entry.name + " cut to " + std::to_string(length) + " (liblzo2)",
                  "liblzo2 accepted a truncated stream");
      ++cuts;
    }
  }
  std::printf("   %d truncated streams\n", cuts);

  StreamBuilder good(100);
  good.first_literals(5).m2(4, 3, 0).literals(6).m3(20, 8, 1).end();

  Bytes no_end(good.stream.begin(), good.stream.end() - 3);
  check_rejected(tally, "missing end marker", no_end, 4096, DecodeError::missing_end_marker,
                 true);

  Bytes trailing = good.stream;
  trailing.push_back(0);
  check_rejected(tally, "byte after the end marker", trailing, 4096,
                 DecodeError::trailing_bytes, true);

  check_rejected(tally, "output one byte short", good.stream, good.output.size() - 1,
                 DecodeError::output_overrun, true);

  StreamBuilder before_start(101);
  before_start.first_literals(3).m2(4, 4, 0).end();
  check_rejected(tally, "M2 distance before the start", before_start.stream, 4096,
                 DecodeError::lookbehind_overrun, true);

  StreamBuilder m1_before(102);
  m1_before.literals(2000).m1_long(2049, 0).end();
  check_rejected(tally, "M1 long distance before the start", m1_before.stream, 4096,
                 DecodeError::lookbehind_overrun, true);

  StreamBuilder m1_short_before(103);
  m1_short_before.first_literals(2).m1_short(3, 0).end();
  check_rejected(tally, "M1 short distance before the start", m1_short_before.stream, 4096,
                 DecodeError::lookbehind_overrun, true);

  StreamBuilder m3_before(104);
  m3_before.literals(100).m3(10, 101, 0).end();
  check_rejected(tally, "M3 distance before the start", m3_before.stream, 4096,
                 DecodeError::lookbehind_overrun, true);

  StreamBuilder m4_before(105);
  m4_before.literals(1000).m4(5, 20000, 0).end();
  check_rejected(tally, "M4 distance before the start", m4_before.stream, 65536,
                 DecodeError::lookbehind_overrun, true);

  Bytes long_zeros = {0};
  long_zeros.insert(long_zeros.end(), 100, 0);
  long_zeros.push_back(1);
  check_rejected(tally, "literal length extension past the page", long_zeros, 4096,
                 DecodeError::output_overrun, true);

  check_rejected(tally, "empty input", Bytes(), 4096, DecodeError::missing_end_marker, true);

  Bytes version = {17, 1, 0, 0, 0};
  check_rejected(tally, "leading 17 that is not the end marker", version, 4096,
                 DecodeError::version_marker, true);

  // liblzo2 takes any M4 with distance 16384 as the end, so these two pass there.
  Bytes long_marker = good.stream;
  long_marker[long_marker.size() - 3] = 18;
  check_rejected(tally, "end marker with length 4", long_marker, 4096,
                 DecodeError::bad_end_marker, false);
  Bytes marker_state = good.stream;
  marker_state[marker_state.size() - 2] = 1;
  check_rejected(tally, "end marker with trailing-literal bits", marker_state, 4096,
                 DecodeError::bad_end_marker, false);

  tally.progress("malformed");
}

Bytes make_page(std::mt19937& random, int kind) {
  static const char* const words[] = {"the ", "page ", "swap ", "memory ", "kernel ", "of ",
                                      "and ", "gateway ", "0x", "\n", "compress ", "a "};
  Bytes page(4096, 0);
  switch (kind) {
    case 0:
      break;
    case 1: {
      std::size_t at = 0;
      while (at < page.size()) {
        const char* word = words[random() % 12];
        for (const char* c = word; *c && at < page.size(); ++c) page[at++] = std::uint8_t(*c);
      }
      break;
    }
    case 2: {
      std::uint64_t base = 0xFFFF888000000000ull + (random() & 0xFFFFF000u);
      for (std::size_t at = 0; at < page.size(); at += 8) {
        std::uint64_t value = random() % 4 == 0 ? 0 : base + (random() % 64) * 64;
        for (int b = 0; b < 8; ++b) page[at + b] = std::uint8_t(value >> (8 * b));
      }
      break;
    }
    case 3:
      for (auto& value : page) value = std::uint8_t(random());
      break;
    default:
      for (std::size_t at = 0; at < page.size(); ++at) {
        page[at] = (at / 512) % 2 ? std::uint8_t(random() % 4) : 0;
      }
      break;
  }
  return page;
}

void liblzo2_pages(Tally& tally) {
  tally.group("liblzo2 lzo1x_1_compress pages, decoded by both");
  static const char* const kinds[] = {"zero", "text", "pointer", "random", "sparse"};
  std::mt19937 random(2026);
  for (int kind = 0; kind < 5; ++kind) {
    for (int index = 0; index < 200; ++index) {
      Bytes page = make_page(random, kind);
      Bytes stream = test_support::compress_liblzo2(page);
      std::string name = std::string(kinds[kind]) + " page " + std::to_string(index);
      tally.check(!stream.empty(), name + " compressed");
      Outcome ours = test_support::decode_ours(stream, 4096);
      Outcome reference = test_support::decode_liblzo2(stream, 4096);
      tally.check(ours.ok && ours.data == page, name + " (decoder)",
                  ours.ok ? test_support::first_difference(ours.data, page) : ours.message);
      tally.check(reference.ok && reference.data == page, name + " (liblzo2)",
                  reference.ok ? test_support::first_difference(reference.data, page)
                               : reference.message);
    }
    tally.progress(kinds[kind]);
  }

  // Long buffers reach the M4 distances and long M3 lengths.
  for (int index = 0; index < 8; ++index) {
    Bytes buffer;
    for (int part = 0; part < 12; ++part) {
      Bytes page = make_page(random, (index + part) % 5);
      buffer.insert(buffer.end(), page.begin(), page.end());
    }
    buffer.insert(buffer.end(), buffer.begin(), buffer.begin() + 20000);
    Bytes stream = test_support::compress_liblzo2(buffer);
    Outcome ours = test_support::decode_ours(stream, buffer.size());
    tally.check(ours.ok && ours.data == buffer, "long buffer " + std::to_string(index),
                ours.ok ? test_support::first_difference(ours.data, buffer) : ours.message);
  }
  tally.progress("long buffers");
}

// Mutated streams must never crash the decoder, and whenever both decoders
// accept one they must agree on the output.
void mutations(Tally& tally) {
  tally.group("mutated streams");
  std::mt19937 random(7);
  int accepted = 0;
  int trials = 0;
  for (Case& entry : valid_cases()) {
    if (entry.builder.stream.size() > 4000) continue;
    for (int trial = 0; trial < 2000; ++trial) {
      Bytes stream = entry.builder.stream;
      int edits = 1 + int(random() % 3);
      for (int edit = 0; edit < edits && !stream.empty(); ++edit) {
        stream[random() % stream.size()] = std::uint8_t(random());
      }
      std::size_t capacity = entry.builder.output.size() + 256;
      Outcome ours = test_support::decode_ours(stream, capacity);
      Outcome reference = test_support::decode_liblzo2(stream, capacity);
      std::string name = entry.name + " mutation " + std::to_string(trial);
      if (ours.ok) {
        ++accepted;
        tally.check(reference.ok && reference.data == ours.data, name,
                    "accepted by the decoder but not by liblzo2 or with other output");
      } else {
        tally.check(!reference.ok || ours.error == reach_lzo::DecodeError::bad_end_marker ||
                        ours.error == reach_lzo::DecodeError::version_marker,
                    name, "rejected only by the decoder: " + ours.message);
      }
      ++trials;
    }
  }
  std::printf("   %d mutated streams, %d still valid\n", trials, accepted);
  tally.progress("mutations");
}

}  // namespace

int main() {
  Tally tally;
  try {
    hand_written(tally);
    malformed(tally);
    liblzo2_pages(tally);
    mutations(tally);
  } catch (const std::exception& error) {
    tally.check(false, "test harness", error.what());
  }
  return tally.finish();
}
