// LZO1X decoder command line
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <string>
#include <vector>

#include "reach_lzo/decoder.hpp"

namespace {

int usage() {
  std::fprintf(stderr,
               "usage: lzo_decode [--limit BYTES] [--expect BYTES] IN OUT\n"
               "  --limit   largest output accepted\n"
               "  --expect  exact output length required (4096 for a page)\n");
  return 2;
}

bool parse_size(const char* text, std::size_t& value) {
  char* end = nullptr;
  unsigned long long parsed = std::strtoull(text, &end, 0);
  if (end == text || *end != '\0') return false;
  value = std::size_t(parsed);
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  std::size_t limit = 0;
  std::size_t expect = 0;
  bool have_limit = false;
  bool have_expect = false;
  std::vector<const char*> paths;

  // parse arguments
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--limit") == 0 && i + 1 < argc) {
      if (!parse_size(argv[++i], limit)) return usage();
      have_limit = true;
    } else if (std::strcmp(argv[i], "--expect") == 0 && i + 1 < argc) {
      if (!parse_size(argv[++i], expect)) return usage();
      have_expect = true;
    } else if (argv[i][0] == '-' && argv[i][1] != '\0') {
      return usage();
    } else {
      paths.push_back(argv[i]);
    }
  }
  if (paths.size() != 2) return usage();

  // read the stream
  std::ifstream in_file(paths[0], std::ios::binary);
  if (!in_file) {
    std::fprintf(stderr, "lzo_decode: cannot read %s\n", paths[0]);
    return 1;
  }
  std::vector<std::uint8_t> input((std::istreambuf_iterator<char>(in_file)),
                                  std::istreambuf_iterator<char>());

  // One input byte yields at most 255 output bytes, so this bound never
  // truncates a valid stream when no limit is given.
  std::size_t capacity = 256 * input.size() + 256;
  if (have_limit && limit < capacity) capacity = limit;

  // decode
  std::vector<std::uint8_t> output(capacity);
  reach_lzo::DecodeResult result =
      reach_lzo::decode(input.data(), input.size(), output.data(), output.size());
  if (!result.ok()) {
    std::fprintf(stderr, "lzo_decode: %s: %s\n", paths[0], result.message.c_str());
    return 1;
  }
  if (have_expect && result.output_length != expect) {
    std::fprintf(stderr, "lzo_decode: %s: decoded %zu bytes, expected %zu\n", paths[0],
                 result.output_length, expect);
    return 1;
  }

  // write the data
  std::ofstream out_file(paths[1], std::ios::binary);
  out_file.write(reinterpret_cast<const char*>(output.data()),
                 std::streamsize(result.output_length));
  if (!out_file) {
    std::fprintf(stderr, "lzo_decode: cannot write %s\n", paths[1]);
    return 1;
  }
  return 0;
}
