// Model unit tests
#include <lzo/lzo1x.h>

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstring>
#include <dirent.h>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/cycles.hpp"
#include "reach_lzo/model.hpp"

using namespace reach_lzo;
using Bytes = std::vector<uint8_t>;

static unsigned passed = 0;
static unsigned failed = 0;

static bool check(bool ok, const std::string& what) {
  if (ok) {
    ++passed;
  } else {
    ++failed;
    std::printf("  FAIL %s\n", what.c_str());
  }
  return ok;
}

static void group(const char* name) { std::printf("model_tests: %s\n", name); }

static Bytes text_bytes(const char* text) { return Bytes(text, text + std::strlen(text)); }

static Bytes page_of(const Bytes& head, uint8_t fill = 0) {
  Bytes page(PAGE_BYTES, fill);
  std::copy(head.begin(), head.end(), page.begin());
  return page;
}

static std::string hex(const Bytes& bytes) {
  std::string text;
  char item[4];
  for (uint8_t b : bytes) {
    std::snprintf(item, sizeof item, "%02X ", b);
    text += item;
  }
  return text;
}

// Expected streams are written as token bytes and literal spans of the page.
struct Expect {
  Bytes bytes;
  Expect& t(std::initializer_list<int> tokens) {
    for (int b : tokens) bytes.push_back(static_cast<uint8_t>(b));
    return *this;
  }
  Expect& zeros(unsigned count) {
    bytes.insert(bytes.end(), count, 0);
    return *this;
  }
  Expect& lit(const Bytes& page, unsigned start, unsigned count) {
    bytes.insert(bytes.end(), page.begin() + start, page.begin() + start + count);
    return *this;
  }
};

static bool round_trip(const Bytes& stream, const uint8_t* page) {
  Bytes out(PAGE_BYTES + 64);
  lzo_uint out_length = out.size();
  int result = lzo1x_decompress_safe(stream.data(), stream.size(), out.data(), &out_length, nullptr);
  return result == LZO_E_OK && out_length == PAGE_BYTES && std::memcmp(out.data(), page, PAGE_BYTES) == 0;
}

static bool legal_first_byte(const Bytes& stream) { return stream[0] == 0 || stream[0] >= 18; }

// Page that a command list describes, literals drawn at random.
static Bytes page_from(const std::vector<Command>& commands, Rng& rng) {
  Bytes page;
  for (const Command& c : commands) {
    for (unsigned i = 0; i < c.literal_length; ++i) page.push_back(static_cast<uint8_t>(1 + rng.below(255)));
    for (unsigned i = 0; i < c.match_length; ++i) page.push_back(page[page.size() - c.match_distance]);
  }
  return page;
}

static std::vector<Command> commands_of(std::initializer_list<std::array<unsigned, 3>> items,
                                        unsigned final_run) {
  std::vector<Command> commands;
  unsigned position = 0;
  for (const auto& item : items) {
    Command c;
    c.literal_start = static_cast<uint16_t>(position);
    c.literal_length = static_cast<uint16_t>(item[0]);
    c.match_length = static_cast<uint16_t>(item[1]);
    c.match_distance = static_cast<uint16_t>(item[2]);
    position += item[0] + item[1];
    commands.push_back(c);
  }
  Command last;
  last.literal_start = static_cast<uint16_t>(position);
  last.literal_length = static_cast<uint16_t>(final_run);
  last.last = true;
  commands.push_back(last);
  return commands;
}

static void test_checks() {
  group("checks");
  const Bytes digits = text_bytes("123456789");
  check(crc32(digits.data(), digits.size()) == 0xCBF43926u, "crc32 check value");
  check(crc16_ccitt(digits.data(), digits.size()) == 0x29B1, "crc16 check value");
  check(crc8(digits.data(), digits.size()) == 0xF4, "crc8 check value");
  check(crc32(digits.data() + 4, 5, crc32(digits.data(), 4)) == 0xCBF43926u, "crc32 chaining");
  Bytes zero(PAGE_BYTES, 0);
  check(crc32(zero.data(), zero.size()) == 0xC71C0011u, "crc32 of a zero page");
}

static void test_hash() {
  group("hash");
  Bytes page = page_of({1, 2, 3, 4, 0x61, 0x62, 0x63, 0x64, 0xFF, 0xFF, 0xFF, 0xFF});
  check(page_hash(page.data(), 0) == 0x241, "hash of 01 02 03 04");
  check(page_hash(page.data(), 4) == 0x52E, "hash of abcd");
  check(page_hash(page.data(), 8) == 0x7FF, "hash of FF FF FF FF");
  check(page_hash(page.data(), 12) == 0, "hash of zeros");
  page[4092] = 0x78;
  page[4093] = 0x56;
  page[4094] = 0x34;
  page[4095] = 0x12;
  check(page_hash(page.data(), LAST_POSITION) == 0x063, "hash at the last position");
}

static void test_fixed_vectors() {
  group("fixed vectors");
  struct Vector {
    const char* name;
    Bytes page;
    Bytes expected;
  };
  std::vector<Vector> vectors;

  Bytes zero = page_of({});
  vectors.push_back({"zero page", zero, Expect().t({0x12, 0x00, 0x20}).zeros(15).t({0xED, 0, 0, 0x11, 0, 0}).bytes});

  Bytes same(PAGE_BYTES, 0xAB);
  vectors.push_back({"one byte value", same, Expect().t({0x12, 0xAB, 0x20}).zeros(15).t({0xED, 0, 0, 0x11, 0, 0}).bytes});

  Bytes letters = page_of(text_bytes("abcdefgh"));
  vectors.push_back({"letters then zeros", letters,
                     Expect().t({0x1A}).lit(letters, 0, 9).t({0x20}).zeros(15).t({0xE5, 0, 0, 0x11, 0, 0}).bytes});

  Bytes m2 = page_of(text_bytes("abcdXabcdY"));
  vectors.push_back({"M2 with two trailing literals", m2,
                     Expect().t({0x16}).lit(m2, 0, 5).t({0x72, 0x00}).lit(m2, 9, 2).t({0x20}).zeros(15)
                         .t({0xE3, 0, 0, 0x11, 0, 0}).bytes});

  Bytes m3 = page_of(text_bytes("abcdefghiXabcdefghiY"));
  vectors.push_back({"M3 of length 9", m3,
                     Expect().t({0x1B}).lit(m3, 0, 10).t({0x27, 0x26, 0x00}).lit(m3, 19, 2).t({0x20}).zeros(15)
                         .t({0xD9, 0, 0, 0x11, 0, 0}).bytes});

  Bytes run6 = page_of(text_bytes("abcdXabcdQRSTU"));
  vectors.push_back({"literal run of 6 after a match", run6,
                     Expect().t({0x16}).lit(run6, 0, 5).t({0x70, 0x00, 0x03}).lit(run6, 9, 6).t({0x20}).zeros(15)
                         .t({0xDF, 0, 0, 0x11, 0, 0}).bytes});

  Bytes far = page_of(text_bytes("abcdefghijklmnopqrstuvwxabcdZ"));
  vectors.push_back({"M2 at distance 24", far,
                     Expect().t({0x29}).lit(far, 0, 24).t({0x7E, 0x02}).lit(far, 28, 2).t({0x20}).zeros(15)
                         .t({0xD0, 0, 0, 0x11, 0, 0}).bytes});

  // 16-bit counter page with no repeated window on the scan's path
  Bytes counter(PAGE_BYTES);
  for (unsigned i = 0; i < PAGE_BYTES / 2; ++i) {
    unsigned value = (i * 40503u + 12345u) & 0xFFFF;
    counter[2 * i] = static_cast<uint8_t>(value);
    counter[2 * i + 1] = static_cast<uint8_t>(value >> 8);
  }
  vectors.push_back({"one literal run", counter,
                     Expect().zeros(16).t({0xFD}).lit(counter, 0, PAGE_BYTES).t({0x11, 0, 0}).bytes});

  for (const Vector& v : vectors) {
    Bytes stream = compress_page(v.page.data());
    if (!check(stream == v.expected, std::string("fixed vector: ") + v.name)) {
      std::printf("    expected %s\n    got      %s\n", hex(Bytes(v.expected.begin(), v.expected.begin() + std::min<size_t>(40, v.expected.size()))).c_str(),
                  hex(Bytes(stream.begin(), stream.begin() + std::min<size_t>(40, stream.size()))).c_str());
    }
    check(round_trip(stream, v.page.data()), std::string("liblzo2 reads fixed vector: ") + v.name);
  }
}

static void test_encoding_branches() {
  group("encoding branches");
  Rng rng(11);
  struct Case {
    const char* name;
    std::vector<Command> commands;
    std::function<Bytes(const Bytes&)> expected;
  };
  std::vector<Case> cases;

  cases.push_back({"first run 238, M2, run of 1, distance 1",
                   commands_of({{238, 4, 238}, {1, PAGE_BYTES - 243, 1}}, 0), [](const Bytes& p) {
                     return Expect().t({0xFF}).lit(p, 0, 238).t({0x75, 0x1D}).lit(p, 242, 1).t({0x20}).zeros(14)
                         .t({0xFA, 0x00, 0x00, 0x11, 0, 0}).bytes;
                   }});

  cases.push_back({"first run 239, M3 of 9, run of 3",
                   commands_of({{239, 9, 100}, {3, PAGE_BYTES - 251, 251}}, 0), [](const Bytes& p) {
                     return Expect().t({0x00, 0xDD}).lit(p, 0, 239).t({0x27, 0x8F, 0x01}).lit(p, 248, 3)
                         .t({0x20}).zeros(14).t({0xF2, 0xE8, 0x03, 0x11, 0, 0}).bytes;
                   }});

  cases.push_back({"runs 4 to 274, M2 and M3 limits, long M3 lengths, distance 4092",
                   commands_of({{2100, 8, 2048},
                                {4, 8, 2049},
                                {18, 9, 2048},
                                {19, 34, 2000},
                                {273, 288, 1},
                                {274, 289, 3000},
                                {1, 33, 8},
                                {734, 4, 4092}},
                               0),
                   [](const Bytes& p) {
                     return Expect()
                         .t({0x00}).zeros(8).t({0x2A}).lit(p, 0, 2100)
                         .t({0xFC, 0xFF, 0x01}).lit(p, 2108, 4)
                         .t({0x26, 0x00, 0x20, 0x0F}).lit(p, 2120, 18)
                         .t({0x27, 0xFC, 0x1F, 0x00, 0x01}).lit(p, 2147, 19)
                         .t({0x20, 0x01, 0x3C, 0x1F, 0x00, 0xFF}).lit(p, 2200, 273)
                         .t({0x20, 0xFF, 0x00, 0x00, 0x00, 0x00, 0x01}).lit(p, 2761, 274)
                         .t({0x20, 0x00, 0x01, 0xDD, 0x2E}).lit(p, 3324, 1)
                         .t({0x3F, 0x1C, 0x00, 0x00, 0x00, 0x00, 0xCE}).lit(p, 3358, 734)
                         .t({0x22, 0xEC, 0x3F, 0x11, 0, 0})
                         .bytes;
                   }});

  cases.push_back({"runs of 2 and 0, trailing run of 3",
                   commands_of({{5, 4, 5}, {2, 5, 3}, {0, 6, 7}, {0, 4071, 1}}, 3), [](const Bytes& p) {
                     return Expect().t({0x16}).lit(p, 0, 5).t({0x72, 0x00}).lit(p, 9, 2).t({0x88, 0x00, 0xB8, 0x00, 0x20})
                         .zeros(15).t({0xD5, 0x03, 0x00}).lit(p, 4093, 3).t({0x11, 0, 0}).bytes;
                   }});

  cases.push_back({"M2 of 8 and M3 of 9 at distance 16",
                   commands_of({{16, 8, 16}, {0, 9, 16}}, PAGE_BYTES - 33), [](const Bytes& p) {
                     return Expect().t({0x21}).lit(p, 0, 16).t({0xFC, 0x01, 0x27, 0x3C, 0x00, 0x00}).zeros(15)
                         .t({0xDC}).lit(p, 33, PAGE_BYTES - 33).t({0x11, 0, 0}).bytes;
                   }});

  for (const Case& c : cases) {
    Bytes page = page_from(c.commands, rng);
    if (!check(page.size() == PAGE_BYTES, std::string("case covers the page: ") + c.name)) continue;
    Bytes stream = encode_commands(page.data(), c.commands);
    Bytes expected = c.expected(page);
    if (!check(stream == expected, std::string("encoding: ") + c.name)) {
      for (size_t i = 0; i < std::min(stream.size(), expected.size()); ++i)
        if (stream[i] != expected[i]) {
          std::printf("    first difference at byte %zu: expected %02X, got %02X\n", i, expected[i], stream[i]);
          break;
        }
      std::printf("    expected %zu bytes, got %zu\n", expected.size(), stream.size());
    }
    check(round_trip(stream, page.data()), std::string("liblzo2 reads: ") + c.name);
  }

  // reject command lists that no page gives
  Bytes page(PAGE_BYTES, 1);
  auto rejects = [&](const std::vector<Command>& commands) {
    try {
      encode_commands(page.data(), commands);
    } catch (const std::invalid_argument&) {
      return true;
    }
    return false;
  };
  check(rejects(commands_of({{0, 4, 1}}, PAGE_BYTES - 4)), "rejects a first command without literals");
  check(rejects(commands_of({{4, 4, 5}}, PAGE_BYTES - 8)), "rejects a match before the page");
  check(rejects(commands_of({{4, 3, 1}}, PAGE_BYTES - 7)), "rejects a match of 3");
  check(rejects(commands_of({{4, 4, 1}}, PAGE_BYTES)), "rejects commands past the page end");
}

static void test_completion() {
  group("completion and link words");
  Bytes zero(PAGE_BYTES, 0);
  Completion done = complete_page(1, zero.data(), 3584, 3);
  Bytes expected_header = {0x01, 0x00, 0x00, 0x00, 0x00, 0x03, 0x18, 0x00, 0x11, 0x00, 0x1C, 0xC7, 0x00, 0x00, 0xF7, 0x74};
  check(Bytes(done.header.begin(), done.header.end()) == expected_header, "completion header of a zero page");
  check(done.status == STATUS_COMPRESSED && done.length == 24 && done.payload.size() == 24, "zero page is compressed");

  Bytes request = {0x78, 0x56, 0x34, 0x12, 0x01, 0x00, 0x00, 0x10, 0, 0, 0, 0, 0, 0, 0x1D, 0x08};
  std::array<uint8_t, HEADER_BYTES> header = request_header(0x12345678);
  check(Bytes(header.begin(), header.end()) == request, "request header");

  Completion lost = complete_page(9, zero.data(), 4096, 5, STATUS_LINK_LOST);
  check(lost.status == STATUS_LINK_LOST && lost.length == 0 && lost.payload.empty(), "error completion has no payload");
  check(lost.header[4] == STATUS_LINK_LOST && lost.header[6] == 0 && lost.header[7] == 0, "error completion header");

  check(control_word(CODE_IDLE, 1) == 0x5C00000113ull, "IDLE control word");
  check(control_word(CODE_LINKUP, 0x123010) == 0x3C123010BCull, "LINKUP control word");
  uint64_t word = control_word(CODE_LINKUP, 0x123010);
  bool all_caught = control_word_ok(word);
  for (int bit = 0; bit < 40; ++bit) all_caught = all_caught && !control_word_ok(word ^ (1ull << bit));
  check(all_caught, "control word CRC-8 catches every single-bit error");
  check(!control_word_ok(word | (1ull << 40)), "control word wider than 40 bits is refused");

  std::vector<uint64_t> frame = request_frame(0x12345678, zero.data());
  check(frame.size() == 825, "request frame is 825 words");
  check(frame.front() == control_word(CODE_START, FRAME_REQUEST), "request frame starts with START");
  check(frame.back() == (0xE0ull << 32 | 0xC71C0011ull), "request frame ends with the page CRC-32");
  check(frame[1] == 0x0112345678ull && frame[2] == 0x0000100000ull, "header packed five bytes a word");
}

static void test_thresholds(const std::vector<CorpusPage>& cases) {
  group("threshold decisions");
  std::vector<Bytes> pages;
  Bytes zero(PAGE_BYTES, 0);
  pages.push_back(zero);
  Rng rng(5);
  Bytes random(PAGE_BYTES);
  for (uint8_t& b : random) b = static_cast<uint8_t>(rng.next());
  pages.push_back(random);
  for (const CorpusPage& page : cases) pages.push_back(page.bytes);
  pages.push_back(make_page("text", 3, 0));

  unsigned exact = 0;
  for (const Bytes& page : pages) {
    unsigned length = static_cast<unsigned>(compress_page(page.data()).size());
    for (unsigned threshold : {0u, 1u, 2048u, 3584u, 4077u, 4095u, 4096u, 5000u, length - 1, length, length + 1}) {
      Completion done = complete_page(2, page.data(), threshold, 1);
      bool compressed = length <= std::min(threshold, PAGE_BYTES);
      bool ok = done.status == (compressed ? STATUS_COMPRESSED : STATUS_RAW) &&
                done.length == (compressed ? length : PAGE_BYTES) && done.payload.size() == done.length &&
                (compressed || std::memcmp(done.payload.data(), page.data(), PAGE_BYTES) == 0) &&
                done.header[6] == (done.length & 0xFF) && done.header[7] == (done.length >> 8) &&
                crc16_ccitt(done.header.data(), 14) == (done.header[14] | done.header[15] << 8);
      check(ok, "threshold " + std::to_string(threshold) + " on a page of stream length " + std::to_string(length));
      if (threshold == length && (threshold == 2048 || threshold == 4077 || threshold == 4095 || threshold == 4096)) ++exact;

      // the abort bound must give the same decision as the finished stream
      if (threshold == 0 || threshold == 2048 || threshold == 4096 || threshold + 1 >= length) {
        CycleParams params;
        params.threshold = threshold;
        check(estimate_cycles(page.data(), params, 1).raw == !compressed,
              "early abort decision at threshold " + std::to_string(threshold));
      }
    }
  }
  check(exact >= 4 || cases.empty(), "pages of stream length exactly 2048, 4077, 4095 and 4096 were tried");
  check(compress_page(random.data()).size() == 4116, "a random page gives a 4116-byte stream");
}

static void test_round_trips(const std::vector<CorpusPage>& cases) {
  group("liblzo2 round trip");
  std::vector<CorpusPage> pages = cases;
  std::vector<CorpusPage> generated = make_mix("fullrate", 7, 2000);
  pages.insert(pages.end(), generated.begin(), generated.end());

  unsigned good = 0;
  unsigned bad = 0;
  for (size_t i = 0; i < pages.size(); ++i) {
    const Bytes& page = pages[i].bytes;
    PageStats stats;
    std::vector<Command> commands = parse_page(page.data(), &stats);
    Bytes stream = encode_commands(page.data(), commands);

    // commands cover the page with legal matches
    unsigned position = 0;
    bool legal = true;
    for (const Command& c : commands) {
      legal = legal && c.literal_start == position;
      position += c.literal_length;
      if (!c.last) {
        legal = legal && c.match_length >= 4 && c.match_distance >= 1 && c.match_distance <= position;
        for (unsigned k = 0; legal && k < c.match_length; ++k)
          legal = page[position + k] == page[position + k - c.match_distance];
        position += c.match_length;
      }
    }
    legal = legal && position == PAGE_BYTES && commands.back().last &&
            stats.literal_bytes + stats.match_bytes + stats.zero_bytes == PAGE_BYTES;

    bool ok = legal && legal_first_byte(stream) && round_trip(stream, page.data());
    if (ok) {
      ++good;
    } else {
      ++bad;
      if (bad <= 5)
        std::printf("  page %zu (%s %s) failed\n", i, pages[i].page_class.c_str(), pages[i].name.c_str());
    }
    if ((i + 1) % 500 == 0) std::printf("  %zu of %zu pages\n", i + 1, pages.size());
  }
  check(bad == 0, std::to_string(bad) + " of " + std::to_string(pages.size()) + " pages failed the round trip");
  check(good == pages.size() && pages.size() >= 2000, "round trip covered the committed and generated pages");
}

static void test_corpus() {
  group("corpus generator");
  check(make_page("text", 9, 4) == make_page("text", 9, 4), "text pages repeat with the seed");
  check(make_page("pointer", 9, 4) != make_page("pointer", 9, 5), "pointer pages differ by index");
  std::vector<CorpusPage> hammer = make_mix("hammer", 3, 200);
  bool distinct = true;
  for (size_t i = 0; i < hammer.size(); ++i)
    for (size_t j = i + 1; j < hammer.size(); ++j) distinct = distinct && hammer[i].bytes != hammer[j].bytes;
  check(distinct, "hammer pages all differ");
  bool only = true;
  for (const CorpusPage& page : hammer) only = only && (page.page_class == "text" || page.page_class == "pointer");
  check(only, "hammer mix holds text and pointer pages only");
}

static void test_cycles() {
  group("cycle estimate");
  // Zero page: window reads in cycles 0 and 1, position 0 granted in cycle 4,
  // the zero run from position 1 decided in cycle 11 and probed in cycle 12.
  // The run then streams from cycle 16 at 5 and 7 bytes a read, and its last
  // read in cycle 695 ends the page 6 cycles later. Positions 2 to 12 are
  // issued behind the run before the stream stops issue, and are squashed.
  Bytes zero(PAGE_BYTES, 0);
  CycleStats z = estimate_cycles(zero.data(), CycleParams(), 1);
  check(z.cycles == 701 && z.issued == 13 && z.kept == 2 && z.zero_runs == 1 && z.restarts == 0,
        "zero page takes 701 cycles (" + std::to_string(z.cycles) + ")");

  // Records of 3 random and 5 common bytes: each 5-byte match fills its
  // candidate read and is settled by the probe, with issue already past it.
  Rng rng(3);
  Bytes records(PAGE_BYTES);
  for (unsigned i = 0; i < PAGE_BYTES; ++i)
    records[i] = static_cast<uint8_t>(i % 8 < 3 ? 1 + rng.below(255) : 0x40 + i % 8);
  CycleStats r = estimate_cycles(records.data(), CycleParams(), 1);
  check(r.cycles >= 4100 && r.cycles <= 4130 && r.matches == 511 && r.restart_extension == 0 &&
            r.restart_short == 0,
        "5-byte match every 8 bytes takes 8 cycles per 8 bytes (" + std::to_string(r.cycles) + ")");

  // Records of 2 random and 6 common bytes: the candidate read settles each
  // 6-byte match, and issue has reached its end by the decision.
  Rng six_rng(5);
  Bytes six(PAGE_BYTES);
  for (unsigned i = 0; i < PAGE_BYTES; ++i)
    six[i] = static_cast<uint8_t>(i % 8 == 0 || i % 8 == 7 ? 1 + six_rng.below(255) : 0x40 + i % 8);
  CycleStats settled = estimate_cycles(six.data(), CycleParams(), 1);
  check(settled.restarts == 0 && settled.cycles <= 4110 && settled.matches == 511,
        "6-byte matches settled by the candidate read cost no restart (" + std::to_string(settled.cycles) + ")");

  bool consistent = true;
  bool deterministic = true;
  for (unsigned i = 0; i < 40; ++i) {
    Bytes page = make_page(i % 2 ? "pointer" : "text", 4, i);
    PageStats stats;
    parse_page(page.data(), &stats);
    CycleParams params;
    params.grant = 0.86;
    params.threshold = PAGE_BYTES;
    CycleStats s = estimate_cycles(page.data(), params, i);
    CycleStats again = estimate_cycles(page.data(), params, i);
    deterministic = deterministic && s.cycles == again.cycles;
    consistent = consistent && (s.raw || (s.inserts == stats.lookups && s.matches == stats.matches &&
                                          s.zero_runs == stats.zero_runs && s.kept + s.squashed == s.issued));
  }
  check(consistent, "kept positions repeat the sequential parse");
  check(deterministic, "grant draws repeat with the seed");
}

static std::vector<CorpusPage> read_cases(const char* directory) {
  std::vector<CorpusPage> pages;
  DIR* dir = opendir(directory);
  if (!dir) return pages;
  std::vector<std::string> names;
  while (dirent* entry = readdir(dir)) {
    std::string name = entry->d_name;
    if (name.size() > 4 && name.compare(name.size() - 4, 4, ".bin") == 0) names.push_back(name);
  }
  closedir(dir);
  std::sort(names.begin(), names.end());
  for (const std::string& name : names) {
    std::vector<CorpusPage> more = read_corpus(std::string(directory) + "/" + name);
    std::printf("model_tests: read %zu pages from %s\n", more.size(), name.c_str());
    pages.insert(pages.end(), more.begin(), more.end());
  }
  return pages;
}

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: model_tests CASES_DIRECTORY\n");
    return 2;
  }
  if (lzo_init() != LZO_E_OK) {
    std::printf("model_tests: liblzo2 failed to start\n0 passed, 1 failed\n");
    return 1;
  }

  std::vector<CorpusPage> cases;
  try {
    cases = read_cases(argv[1]);
  } catch (const std::exception& error) {
    std::printf("  FAIL reading the committed cases: %s\n", error.what());
    ++failed;
  }
  check(!cases.empty(), std::string("committed cases found in ") + argv[1]);

  try {
    test_checks();
    test_hash();
    test_fixed_vectors();
    test_encoding_branches();
    test_completion();
    test_thresholds(cases);
    test_round_trips(cases);
    test_corpus();
    test_cycles();
  } catch (const std::exception& error) {
    std::printf("  FAIL unexpected exception: %s\n", error.what());
    ++failed;
  }

  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
