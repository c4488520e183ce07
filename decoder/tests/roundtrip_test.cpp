// Model round trip through both decoders
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <exception>
#include <filesystem>
#include <fstream>
#include <iterator>
#include <string>
#include <vector>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/decoder.hpp"
#include "reach_lzo/model.hpp"
#include "test_support.hpp"

using test_support::Bytes;
using test_support::Outcome;
using test_support::Tally;

namespace {

constexpr std::uint64_t kCorpusSeed = 1;
constexpr unsigned kCorpusPages = 2000;

void round_trip(Tally& tally, const std::string& name, const Bytes& page) {
  Bytes stream = reach_lzo::compress_page(page.data());
  tally.check(!stream.empty() && stream[0] != 17, name + " first byte",
              stream.empty() ? "empty stream" : "stream starts with 17");
  Outcome ours = test_support::decode_ours(stream, reach_lzo::PAGE_BYTES);
  Outcome reference = test_support::decode_liblzo2(stream, reach_lzo::PAGE_BYTES);
  tally.check(ours.ok && ours.data == page, name + " (decoder)",
              ours.ok ? test_support::first_difference(ours.data, page) : ours.message);
  tally.check(reference.ok && reference.data == page, name + " (liblzo2)",
              reference.ok ? test_support::first_difference(reference.data, page)
                           : reference.message);
}

// Every .bin file under the folder holds 4,096-byte pages back to back, and
// its .classes file names one page a line after its comment lines.
int case_pages(Tally& tally, const std::string& folder) {
  namespace fs = std::filesystem;
  std::vector<fs::path> paths;
  std::error_code error;
  for (fs::recursive_directory_iterator it(folder, error), end; !error && it != end;
       it.increment(error)) {
    if (it->is_regular_file() && it->path().extension() == ".bin") paths.push_back(it->path());
  }
  tally.check(!error, "read " + folder, error.message());
  std::sort(paths.begin(), paths.end());

  int pages = 0;
  for (const fs::path& path : paths) {
    std::ifstream file(path, std::ios::binary);
    Bytes data((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    tally.check(!data.empty() && data.size() % reach_lzo::PAGE_BYTES == 0,
                path.string() + " size", std::to_string(data.size()) + " bytes is not whole pages");

    // read the page names
    std::vector<std::string> names;
    fs::path classes = path;
    classes.replace_extension(".classes");
    std::ifstream class_file(classes);
    for (std::string line; std::getline(class_file, line);) {
      if (!line.empty() && line[0] != '#') names.push_back(line);
    }

    for (std::size_t at = 0; at + reach_lzo::PAGE_BYTES <= data.size();
         at += reach_lzo::PAGE_BYTES) {
      std::size_t index = at / reach_lzo::PAGE_BYTES;
      std::string name = path.filename().string() + " page " + std::to_string(index);
      if (index < names.size()) name += " (" + names[index] + ")";
      Bytes page(data.begin() + std::ptrdiff_t(at),
                 data.begin() + std::ptrdiff_t(at + reach_lzo::PAGE_BYTES));
      round_trip(tally, name, page);
      ++pages;
    }
  }
  return pages;
}

}  // namespace

int main(int argc, char** argv) {
  Tally tally;
  std::string folder = argc > 1 ? argv[1] : "tests/cases";

  try {
    // project test pages
    tally.group("model streams of the pages in the test cases");
    int cases = case_pages(tally, folder);
    std::printf("   %d pages in %s\n", cases, folder.c_str());
    tally.check(cases > 0, "test case pages found", "no page in a .bin file under " + folder);
    tally.progress("test cases");

    // generated corpus
    tally.group("model streams of the generated corpus");
    std::vector<reach_lzo::CorpusPage> corpus =
        reach_lzo::make_mix("fullrate", kCorpusSeed, kCorpusPages);
    tally.check(corpus.size() == kCorpusPages, "corpus size",
                std::to_string(corpus.size()) + " pages");
    for (std::size_t index = 0; index < corpus.size(); ++index) {
      round_trip(tally, corpus[index].name, corpus[index].bytes);
      if ((index + 1) % 500 == 0) tally.progress(std::to_string(index + 1).c_str());
    }

    // boundary pages
    tally.group("model streams of the boundary pages");
    for (const reach_lzo::CorpusPage& page : reach_lzo::make_boundary(kCorpusSeed)) {
      round_trip(tally, page.name, page.bytes);
    }
    tally.progress("boundary");
  } catch (const std::exception& error) {
    tally.check(false, "model", error.what());
  }
  return tally.finish();
}
