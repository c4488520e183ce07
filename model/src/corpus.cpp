// Seeded corpus generator
#include "reach_lzo/corpus.hpp"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdlib>
#include <functional>
#include <memory>
#include <stdexcept>
#include <unordered_set>

#include "reach_lzo/model.hpp"

namespace reach_lzo {

uint64_t Rng::next() {
  uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

unsigned Rng::below(unsigned bound) {
  return static_cast<unsigned>(((next() >> 32) * bound) >> 32);
}

double Rng::unit() { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0); }

uint64_t mix_seed(uint64_t a, uint64_t b) {
  Rng rng(a * 0x9E3779B97F4A7C15ull ^ (b + 0x632BE59BD9B4E019ull));
  return rng.next();
}

static uint64_t name_key(const std::string& name) {
  uint64_t key = 1469598103934665603ull;
  for (char c : name) key = (key ^ static_cast<uint8_t>(c)) * 1099511628211ull;
  return key;
}

// Text pages

class Vocabulary {
 public:
  explicit Vocabulary(uint64_t seed) {
    static const char* onsets[] = {"b", "c", "d", "f", "g", "h", "k", "l", "m", "n", "p", "r",
                                   "s", "t", "v", "w", "th", "st", "ch", "sh", "pr", "tr", "gr",
                                   "bl", "cl", "fr", "sp", "wh", ""};
    static const char* vowels[] = {"a", "e", "i", "o", "u", "ea", "ou", "ai", "ee", "io"};
    static const char* codas[] = {"", "", "", "n", "r", "s", "t", "l", "nd", "ng", "st", "ck",
                                  "rd", "m", "ll", "x"};
    Rng rng(mix_seed(seed, 0x766F6361ull));
    std::unordered_set<std::string> seen;

    // build words, short ones more often
    while (words_.size() < 3000) {
      unsigned syllables = 1 + rng.below(3);
      std::string word;
      for (unsigned s = 0; s < syllables; ++s) {
        word += onsets[rng.below(sizeof onsets / sizeof *onsets)];
        word += vowels[rng.below(sizeof vowels / sizeof *vowels)];
        if (s + 1 == syllables || rng.chance(0.3)) word += codas[rng.below(sizeof codas / sizeof *codas)];
      }
      if (word.size() < 2 || word.size() > 12 || !seen.insert(word).second) continue;
      words_.push_back(word);
    }

    // rank short words first, with some spread
    std::vector<std::pair<double, std::string>> ranked;
    for (const std::string& word : words_) ranked.emplace_back(word.size() + 6.0 * rng.unit(), word);
    std::sort(ranked.begin(), ranked.end());
    double total = 0;
    for (size_t rank = 0; rank < ranked.size(); ++rank) {
      words_[rank] = ranked[rank].second;
      total += std::pow(static_cast<double>(rank + 1), -1.1);
      cumulative_.push_back(total);
    }
    for (double& value : cumulative_) value /= total;
  }

  const std::string& draw(Rng& rng) const {
    double u = rng.unit();
    size_t rank = std::lower_bound(cumulative_.begin(), cumulative_.end(), u) - cumulative_.begin();
    return words_[std::min(rank, words_.size() - 1)];
  }

 private:
  std::vector<std::string> words_;
  std::vector<double> cumulative_;
};

static std::string make_text(const Vocabulary& vocabulary, Rng& rng, size_t size) {
  std::string text;
  unsigned width = 60 + 4 * rng.below(6);
  size_t line_start = 0;
  unsigned sentences_left = 3 + rng.below(6);

  static const char* suffixes[] = {"s", "s", "ed", "ing", "er", "ly", "tion", "ment", "ness", "al"};
  std::vector<std::string> recent;

  while (text.size() < size) {
    unsigned words = 4 + rng.below(16);
    std::vector<std::string> sentence;

    // draw words, some with suffixes, some as phrases seen before
    while (sentence.size() < words) {
      if (recent.size() > 8 && rng.chance(0.18)) {
        size_t length = 2 + rng.below(3);
        size_t start = recent.size() - length - rng.below(static_cast<unsigned>(recent.size() - length));
        for (size_t k = 0; k < length; ++k) sentence.push_back(recent[start + k]);
        continue;
      }
      std::string word;
      if (rng.chance(0.02))
        word = std::to_string(rng.below(rng.chance(0.5) ? 100 : 100000));
      else
        word = vocabulary.draw(rng);
      if (word.size() > 3 && std::isalpha(static_cast<unsigned char>(word[0])) && rng.chance(0.25)) word += suffixes[rng.below(sizeof suffixes / sizeof *suffixes)];
      sentence.push_back(word);
    }
    recent.insert(recent.end(), sentence.begin(), sentence.end());
    if (recent.size() > 80) recent.erase(recent.begin(), recent.end() - 80);

    words = static_cast<unsigned>(sentence.size());
    for (unsigned w = 0; w < words; ++w) {
      std::string word = sentence[w];
      if (w == 0) word[0] = static_cast<char>(std::toupper(static_cast<unsigned char>(word[0])));
      if (w + 1 == words) {
        double u = rng.unit();
        word += u < 0.85 ? "." : u < 0.93 ? "?" : u < 0.97 ? "!" : ":";
      } else if (rng.chance(0.08)) {
        word += ",";
      }

      // wrap lines at the page's width
      if (text.size() > line_start && text.size() - line_start + 1 + word.size() > width) {
        text += '\n';
        line_start = text.size();
      } else if (text.size() > line_start) {
        text += ' ';
      }
      text += word;
    }

    // end paragraphs now and then
    if (--sentences_left == 0) {
      text += "\n\n";
      line_start = text.size();
      sentences_left = 3 + rng.below(6);
    }
  }
  return text;
}

static std::vector<uint8_t> text_page(uint64_t seed, uint64_t index) {
  static uint64_t cached_seed = 0;
  static std::unique_ptr<Vocabulary> cached;
  if (!cached || cached_seed != seed) {
    cached = std::make_unique<Vocabulary>(seed);
    cached_seed = seed;
  }
  Rng rng(mix_seed(mix_seed(seed, index), 0x74657874ull));
  unsigned skip = rng.below(200);
  std::string text = make_text(*cached, rng, PAGE_BYTES + skip);
  return std::vector<uint8_t>(text.begin() + skip, text.begin() + skip + PAGE_BYTES);
}

// Pointer pages

static std::vector<uint8_t> pointer_page(uint64_t seed, uint64_t index) {
  Rng rng(mix_seed(mix_seed(seed, index), 0x706F696Eull));
  std::vector<uint8_t> page(PAGE_BYTES);

  // pick a heap region and a layout
  uint64_t base = 0x00007F0000000000ull | (rng.next() & 0xFFFFF000000ull);
  double mode = rng.unit();
  unsigned span_bits = mode < 0.45 ? 20 + rng.below(4) : mode < 0.8 ? 25 + rng.below(5) : 16;
  unsigned stride = 8u << rng.below(5);
  uint64_t sequential = base + (rng.next() & ((1ull << 20) - 1) & ~7ull);
  double null_share = 0.1 * rng.unit();

  for (unsigned slot = 0; slot < PAGE_BYTES / 8; ++slot) {
    uint64_t value;
    if (rng.chance(null_share)) {
      value = 0;
    } else if (mode >= 0.8) {
      // allocate in order with small strides and the odd gap
      sequential += stride + (rng.chance(0.1) ? 8 * rng.below(4096) : 0);
      value = sequential;
    } else {
      // scatter objects over one region
      value = base + ((rng.next() & ((1ull << span_bits) - 1)) & ~7ull);
    }
    for (unsigned b = 0; b < 8; ++b) page[8 * slot + b] = static_cast<uint8_t>(value >> (8 * b));
  }
  return page;
}

// Zero and random pages

static std::vector<uint8_t> zero_page(uint64_t seed, uint64_t index) {
  Rng rng(mix_seed(mix_seed(seed, index), 0x7A65726Full));
  std::vector<uint8_t> page(PAGE_BYTES, 0);

  // leave most pages entirely zero, give the rest a few small fields
  if (rng.chance(0.7)) return page;
  unsigned islands = 1 + rng.below(6);
  for (unsigned i = 0; i < islands; ++i) {
    unsigned length = 1 + rng.below(64);
    unsigned start = rng.below(PAGE_BYTES - length);
    for (unsigned b = 0; b < length; ++b) page[start + b] = static_cast<uint8_t>(rng.next());
  }
  return page;
}

static std::vector<uint8_t> random_page(uint64_t seed, uint64_t index) {
  Rng rng(mix_seed(mix_seed(seed, index), 0x72616E64ull));
  std::vector<uint8_t> page(PAGE_BYTES);
  for (uint8_t& byte : page) byte = static_cast<uint8_t>(rng.next());
  return page;
}

bool known_class(const std::string& page_class) {
  return page_class == "zero" || page_class == "text" || page_class == "pointer" ||
         page_class == "random";
}

std::vector<uint8_t> make_page(const std::string& page_class, uint64_t seed, uint64_t index) {
  if (page_class == "zero") return zero_page(seed, index);
  if (page_class == "text") return text_page(seed, index);
  if (page_class == "pointer") return pointer_page(seed, index);
  if (page_class == "random") return random_page(seed, index);
  throw std::invalid_argument("unknown page class " + page_class);
}

// Mixes

bool known_mix(const std::string& mix) { return mix == "fullrate" || mix == "hammer"; }

std::vector<CorpusPage> make_mix(const std::string& mix, uint64_t seed, unsigned count) {
  if (!known_mix(mix)) throw std::invalid_argument("unknown mix " + mix);
  Rng rng(mix_seed(seed, name_key(mix)));
  std::vector<CorpusPage> pages;
  std::unordered_set<uint64_t> seen;

  for (unsigned index = 0; index < count; ++index) {
    CorpusPage page;
    double u = rng.unit();
    if (mix == "fullrate")
      page.page_class = u < 0.40 ? "text" : u < 0.65 ? "pointer" : u < 0.80 ? "zero" : "random";
    else
      page.page_class = u < 0.5 ? "text" : "pointer";

    // draw again until a hammer page differs from every earlier one
    for (uint64_t salt = 0;; ++salt) {
      page.bytes = make_page(page.page_class, seed, mix_seed(index, salt));
      if (mix != "hammer" || seen.insert(name_key(std::string(page.bytes.begin(), page.bytes.end()))).second)
        break;
    }
    pages.push_back(std::move(page));
  }
  return pages;
}

// Boundary pages

class PageBuilder {
 public:
  explicit PageBuilder(Rng& rng) : rng_(rng) {}

  size_t size() const { return bytes_.size(); }
  const std::vector<uint8_t>& bytes() const { return bytes_; }

  void random(size_t count) {
    for (size_t i = 0; i < count; ++i) bytes_.push_back(static_cast<uint8_t>(1 + rng_.below(255)));
  }

  void fill(uint8_t value, size_t count) { bytes_.insert(bytes_.end(), count, value); }

  // Append 16 zero bytes. The scan takes them as a zero run when its step is
  // at most 12, so the literal start moves to the byte after them.
  void anchor() { fill(0, 16); }

  // Fill with random bytes up to end, with an anchor at least every 160 bytes.
  void random_to(size_t end) {
    while (size() + 160 + 16 + 1 < end) {
      random(160);
      anchor();
    }
    random(end - size());
  }

  // Copy count bytes from distance back, then a byte that ends the match.
  void copy(size_t distance, size_t count) {
    size_t source = size() - distance;
    for (size_t i = 0; i < count; ++i) bytes_.push_back(bytes_[source + i]);
    if (size() < PAGE_BYTES) breaker(bytes_[source + count]);
  }

  void breaker(uint8_t avoid) {
    uint8_t value;
    do value = static_cast<uint8_t>(1 + rng_.below(255));
    while (value == avoid);
    bytes_.push_back(value);
  }

  void append(const std::vector<uint8_t>& more) { bytes_.insert(bytes_.end(), more.begin(), more.end()); }

  std::vector<uint8_t> finish() {
    if (size() < PAGE_BYTES) random(PAGE_BYTES - size());
    bytes_.resize(PAGE_BYTES);
    return bytes_;
  }

 private:
  Rng& rng_;
  std::vector<uint8_t> bytes_;
};

// Smallest offset from a fresh literal start, at least offset, that the scan
// looks up when every position before it misses.
static unsigned visited_offset(unsigned offset) {
  unsigned v = 0;
  while (v < offset) v += 1 + (v >> 5);
  return v;
}

// Largest offset, at most limit, that the scan looks up.
static unsigned visited_below(unsigned limit) {
  unsigned v = 0;
  while (v + 1 + (v >> 5) <= limit) v += 1 + (v >> 5);
  return v;
}

using Commands = std::vector<Command>;

static bool has_match(const Commands& commands, unsigned length, unsigned distance) {
  for (const Command& c : commands)
    if (!c.last && c.match_length == length && (distance == 0 || c.match_distance == distance)) return true;
  return false;
}

static bool has_run_after_match(const Commands& commands, unsigned length) {
  for (size_t i = 1; i < commands.size(); ++i)
    if (commands[i].literal_length == length) return true;
  return false;
}

struct BoundarySpec {
  std::string name;
  std::function<std::vector<uint8_t>(Rng&)> build;
  std::function<bool(const std::vector<uint8_t>&, const Commands&)> check;
};

static std::vector<BoundarySpec> boundary_specs(uint64_t seed) {
  std::vector<BoundarySpec> specs;

  specs.push_back({"long-literal",
                   [](Rng& rng) {
                     PageBuilder b(rng);
                     b.random(PAGE_BYTES);
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) { return c.size() == 1; }});

  specs.push_back({"long-match",
                   [](Rng& rng) {
                     PageBuilder b(rng);
                     b.anchor();
                     b.random_to(2048);
                     b.anchor();
                     b.copy(2048, PAGE_BYTES - 2064);
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) {
                     return has_match(c, PAGE_BYTES - 2064, 2048);
                   }});

  specs.push_back({"period-16",
                   [](Rng& rng) {
                     PageBuilder b(rng);
                     b.random(16);
                     b.copy(16, PAGE_BYTES - 16);
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) {
                     return has_match(c, PAGE_BYTES - 16, 16);
                   }});

  specs.push_back({"distance-1",
                   [](Rng& rng) {
                     PageBuilder b(rng);
                     b.random_to(1000);
                     b.anchor();
                     b.fill(static_cast<uint8_t>(1 + rng.below(255)), 300);
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) { return has_match(c, 299, 1); }});

  specs.push_back({"distance-max",
                   [](Rng& rng) {
                     PageBuilder b(rng);
                     b.random(4);
                     b.random_to(PAGE_BYTES - 20);
                     b.anchor();
                     b.copy(PAGE_BYTES - 4, 4);
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) {
                     return has_match(c, 4, LAST_POSITION);
                   }});

  specs.push_back({"distance-2048-2049",
                   [](Rng& rng) {
                     PageBuilder b(rng);
                     b.anchor();
                     b.random_to(2048);
                     b.anchor();
                     b.copy(2048, 8);
                     b.random(4);
                     b.copy(2049, 8);
                     b.random(4);
                     b.copy(2049, 9);
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) {
                     return has_match(c, 8, 2048) && has_match(c, 8, 2049) && has_match(c, 9, 2049);
                   }});

  specs.push_back({"match-lengths",
                   [](Rng& rng) {
                     PageBuilder b(rng);
                     b.anchor();
                     size_t last = b.size();
                     b.random(visited_offset(300));
                     for (unsigned length : {289u, 288u, 34u, 33u, 9u, 8u, 5u, 4u}) {
                       size_t start = b.size();
                       b.copy(start - last, length);
                       b.random(2);
                       last = start;
                     }
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) {
                     for (unsigned length : {289u, 288u, 34u, 33u, 9u, 8u, 5u, 4u})
                       if (!has_match(c, length, 0)) return false;
                     return true;
                   }});

  std::vector<unsigned> runs = {1, 2, 3, 4, 5, 17, 18, 19, 20, 32, visited_offset(64),
                                visited_offset(200), visited_offset(270),
                                visited_offset(274), visited_offset(600)};
  specs.push_back({"literal-runs",
                   [runs](Rng& rng) {
                     PageBuilder b(rng);
                     b.anchor();
                     size_t last = b.size();
                     b.random(6);
                     b.copy(6, 6);
                     last += 6;
                     for (unsigned run : runs) {
                       b.random(run - 1);
                       size_t start = b.size();
                       b.copy(start - last, 6);
                       last = start;
                     }
                     b.random_to(PAGE_BYTES - 273 - 16);
                     b.anchor();
                     return b.finish();
                   },
                   [runs](const std::vector<uint8_t>&, const Commands& c) {
                     for (unsigned run : runs)
                       if (!has_run_after_match(c, run)) return false;
                     return c.back().literal_length == 273;
                   }});

  for (unsigned final_run : {1u, 2u, 3u, 274u}) {
    specs.push_back({"final-run-" + std::to_string(final_run),
                     [final_run](Rng& rng) {
                       PageBuilder b(rng);
                       b.random(16);
                       b.copy(16, PAGE_BYTES - 16 - final_run);
                       return b.finish();
                     },
                     [final_run](const std::vector<uint8_t>&, const Commands& c) {
                       return c.size() == 2 && c.back().literal_length == final_run;
                     }});
  }

  for (unsigned first_run : {1u, visited_below(238), visited_offset(239)}) {
    specs.push_back({"first-run-" + std::to_string(first_run),
                     [first_run](Rng& rng) {
                       PageBuilder b(rng);
                       b.random(first_run);
                       b.copy(first_run, 12);
                       return b.finish();
                     },
                     [first_run](const std::vector<uint8_t>&, const Commands& c) {
                       return c.front().literal_length == first_run && c.front().match_length == 12;
                     }});
  }

  specs.push_back({"zero-prefix",
                   [seed](Rng& rng) {
                     PageBuilder b(rng);
                     b.fill(0, 1000);
                     std::vector<uint8_t> text = text_page(seed, rng.next());
                     text.resize(PAGE_BYTES - 1000);
                     b.append(text);
                     return b.finish();
                   },
                   [](const std::vector<uint8_t>&, const Commands& c) {
                     return c.size() > 2 && c[0].literal_length == 1 && c[0].match_length == 999;
                   }});

  return specs;
}

// Pages whose stream lands next to a threshold, found by moving the border
// between a head and a random tail. Text, pointer and zero heads give
// lengths that one head alone cannot reach.
static std::vector<CorpusPage> threshold_pages(uint64_t seed, const std::vector<unsigned>& thresholds) {
  std::vector<CorpusPage> pages;
  Rng rng(mix_seed(seed, name_key("threshold")));
  std::vector<std::vector<uint8_t>> heads = {text_page(seed, rng.next()), pointer_page(seed, rng.next()),
                                             text_page(seed, rng.next()), std::vector<uint8_t>(PAGE_BYTES, 0)};
  std::vector<uint8_t> tail = random_page(seed, rng.next());
  auto page_at = [&](size_t head, unsigned border) {
    std::vector<uint8_t> page(heads[head].begin(), heads[head].begin() + border);
    page.insert(page.end(), tail.begin() + border, tail.end());
    return page;
  };
  std::vector<std::vector<int>> lengths(heads.size(), std::vector<int>(PAGE_BYTES + 1));
  for (size_t head = 0; head < heads.size(); ++head)
    for (unsigned border = 0; border <= PAGE_BYTES; ++border)
      lengths[head][border] = static_cast<int>(compress_page(page_at(head, border).data()).size());

  std::vector<std::pair<size_t, unsigned>> chosen;
  for (unsigned threshold : thresholds) {
    for (int target : {int(threshold) - 1, int(threshold), int(threshold) + 1}) {
      size_t best_head = 0;
      unsigned best = 0;
      for (size_t head = 0; head < heads.size(); ++head)
        for (unsigned border = 0; border <= PAGE_BYTES; ++border)
          if (std::abs(lengths[head][border] - target) < std::abs(lengths[best_head][best] - target)) {
            best_head = head;
            best = border;
          }
      int length = lengths[best_head][best];
      if (std::abs(length - target) > 3)
        throw std::runtime_error("no page within 3 bytes of stream length " + std::to_string(target));
      if (std::find(chosen.begin(), chosen.end(), std::make_pair(best_head, best)) != chosen.end()) continue;
      chosen.emplace_back(best_head, best);
      pages.push_back({"boundary", "stream-" + std::to_string(length), page_at(best_head, best)});
    }
  }
  return pages;
}

std::vector<CorpusPage> make_boundary(uint64_t seed, const std::vector<unsigned>& thresholds) {
  std::vector<CorpusPage> pages;
  for (const BoundarySpec& spec : boundary_specs(seed)) {
    bool found = false;
    for (uint64_t attempt = 0; attempt < 1000 && !found; ++attempt) {
      Rng rng(mix_seed(mix_seed(seed, name_key(spec.name)), attempt));
      std::vector<uint8_t> page = spec.build(rng);
      if (spec.check(page, parse_page(page.data()))) {
        pages.push_back({"boundary", spec.name, page});
        found = true;
      }
    }
    if (!found) throw std::runtime_error("no page found for boundary case " + spec.name);
  }
  for (CorpusPage& page : threshold_pages(seed, thresholds)) pages.push_back(std::move(page));
  return pages;
}

}  // namespace reach_lzo
