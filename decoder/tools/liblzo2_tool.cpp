// liblzo2 reference compressor and decompressor
#include <lzo/lzo1x.h>

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <vector>

namespace {

int usage() {
  std::fprintf(stderr,
               "usage: liblzo2_tool compress IN OUT\n"
               "       liblzo2_tool decompress [--limit BYTES] IN OUT\n");
  return 2;
}

bool read_file(const char* path, std::vector<unsigned char>& data) {
  std::ifstream file(path, std::ios::binary);
  if (!file) return false;
  data.assign(std::istreambuf_iterator<char>(file), std::istreambuf_iterator<char>());
  return true;
}

bool write_file(const char* path, const unsigned char* data, std::size_t length) {
  std::ofstream file(path, std::ios::binary);
  file.write(reinterpret_cast<const char*>(data), std::streamsize(length));
  return bool(file);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 4) return usage();
  if (lzo_init() != LZO_E_OK) {
    std::fprintf(stderr, "liblzo2_tool: lzo_init failed\n");
    return 1;
  }

  bool compress = std::strcmp(argv[1], "compress") == 0;
  bool decompress = std::strcmp(argv[1], "decompress") == 0;
  int next = 2;
  std::size_t limit = 0;
  if (decompress && std::strcmp(argv[next], "--limit") == 0 && argc >= 6) {
    limit = std::strtoull(argv[next + 1], nullptr, 0);
    next += 2;
  }
  if ((!compress && !decompress) || argc != next + 2) return usage();
  const char* in_path = argv[next];
  const char* out_path = argv[next + 1];

  std::vector<unsigned char> input;
  if (!read_file(in_path, input)) {
    std::fprintf(stderr, "liblzo2_tool: cannot read %s\n", in_path);
    return 1;
  }

  // compress with LZO1X-1
  if (compress) {
    std::vector<unsigned char> work(LZO1X_1_MEM_COMPRESS);
    std::vector<unsigned char> output(input.size() + input.size() / 16 + 64 + 3);
    lzo_uint out_length = output.size();
    int status = lzo1x_1_compress(input.data(), input.size(), output.data(), &out_length,
                                  work.data());
    if (status != LZO_E_OK) {
      std::fprintf(stderr, "liblzo2_tool: lzo1x_1_compress returned %d\n", status);
      return 1;
    }
    return write_file(out_path, output.data(), out_length) ? 0 : 1;
  }

  // decompress with the bounds-checked decoder
  if (limit == 0) limit = 256 * input.size() + 256;
  std::vector<unsigned char> output(limit);
  lzo_uint out_length = output.size();
  int status = lzo1x_decompress_safe(input.data(), input.size(), output.data(), &out_length,
                                     nullptr);
  if (status != LZO_E_OK) {
    std::fprintf(stderr, "liblzo2_tool: %s: lzo1x_decompress_safe returned %d\n", in_path,
                 status);
    return 1;
  }
  return write_file(out_path, output.data(), out_length) ? 0 : 1;
}
