// reach-lzo corpus generator
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace reach_lzo {

// Small seeded generator (splitmix64), the same sequence on every host.
class Rng {
 public:
  explicit Rng(uint64_t seed) : state_(seed) {}
  uint64_t next();
  unsigned below(unsigned bound);
  double unit();
  bool chance(double probability) { return unit() < probability; }

 private:
  uint64_t state_;
};

uint64_t mix_seed(uint64_t a, uint64_t b);

struct CorpusPage {
  std::string page_class;
  std::string name;
  std::vector<uint8_t> bytes;
};

// Page classes: zero, text, pointer, random. Page index and seed fix a page.
std::vector<uint8_t> make_page(const std::string& page_class, uint64_t seed, uint64_t index);
bool known_class(const std::string& page_class);

// Mixes: fullrate (40% text, 25% pointer, 15% zero, 20% random) and hammer
// (text and pointer, half each, every page different).
std::vector<CorpusPage> make_mix(const std::string& mix, uint64_t seed, unsigned count);
bool known_mix(const std::string& mix);

// Boundary pages, each checked against the model as it is made, and pages
// whose streams are one byte below, at and above each threshold. Throws
// std::runtime_error when a page cannot be found with the seed.
std::vector<CorpusPage> make_boundary(uint64_t seed, const std::vector<unsigned>& thresholds = {
                                                         2048, 3584, 4077, 4095, 4096});

// Corpus files: the pages back to back in one binary file, and beside it a
// text file with the same name ending in .classes, one line per page (class,
// then the page's name if it has one). Lines starting with # are comments.
std::string classes_path(const std::string& corpus_path);
void write_corpus(const std::string& path, const std::vector<CorpusPage>& pages,
                  const std::string& comment);
std::vector<CorpusPage> read_corpus(const std::string& path);

}  // namespace reach_lzo
