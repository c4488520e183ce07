// Transmit I/O cell testbench
#include "Vtx_phy.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

namespace {

Vtx_phy* top = nullptr;
std::mt19937_64 rng(1);

struct Sample {
  uint16_t lanes;
  bool clock;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  top = new Vtx_phy;
  int passed = 0;
  int failed = 0;

  // hold the divider in reset, then stop the edge clock while it is released
  top->tx_pll_clk = 0;
  top->divider_reset = 1;
  top->eclk_stop = 0;
  top->tx_word = 0;
  top->eval();
  std::vector<uint64_t> words;
  std::vector<Sample> samples;
  int previous_word_clock = 0;
  for (int half = 0; half < 8000; half++) {
    if (half == 40) top->eclk_stop = 1;
    if (half == 60) top->divider_reset = 0;
    if (half == 80) top->eclk_stop = 0;
    top->tx_pll_clk ^= 1;
    top->eval();
    // a new word after every rising edge of tx_clk
    if (top->tx_clk && !previous_word_clock && half > 100) {
      uint64_t word = rng() & 0xFFFFFFFFFFull;
      top->tx_word = word;
      top->eval();
      words.push_back(word);
    }
    previous_word_clock = top->tx_clk;
    if (half > 100) samples.push_back({uint16_t(top->tx_lane), bool(top->tx_lane_clk)});
  }
  std::printf("tx_phy: %zu words sent, %zu half-cycles sampled\n", words.size(), samples.size());

  // find the word boundary and latency, then compare every lane
  int best_errors = -1;
  int best_offset = 0;
  for (int offset = 0; offset < 40; offset++) {
    int errors = 0;
    for (size_t word = 0; word + 4 < words.size(); word++) {
      for (int bit = 0; bit < 4; bit++) {
        size_t index = size_t(offset) + 4 * word + bit;
        if (index >= samples.size()) break;
        for (int lane = 0; lane < 10; lane++) {
          int want = (words[word] >> (4 * lane + bit)) & 1;
          if (((samples[index].lanes >> lane) & 1) != want) errors++;
        }
      }
    }
    if (best_errors < 0 || errors < best_errors) {
      best_errors = errors;
      best_offset = offset;
    }
  }
  std::printf("tx_phy: best alignment at half-cycle %d, %d bit errors\n", best_offset, best_errors);
  if (best_errors == 0 && words.size() > 1000) {
    passed++;
    std::printf("  pass: every lane sends bits 4i to 4i+3, bit 4i first\n");
  } else {
    failed++;
    std::printf("  FAIL: lane bits out of order\n");
  }

  // check the forwarded clock is high on the first bit of every pair
  int clock_errors = 0;
  for (size_t index = best_offset; index + 1 < samples.size(); index++) {
    bool want = ((index - best_offset) % 2) == 0;
    if (samples[index].clock != want) clock_errors++;
  }
  if (clock_errors == 0) {
    passed++;
    std::printf("  pass: forwarded clock 1010, edges on the bit boundaries\n");
  } else {
    failed++;
    std::printf("  FAIL: forwarded clock pattern, %d errors\n", clock_errors);
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  delete top;
  return failed == 0 ? 0 : 1;
}
