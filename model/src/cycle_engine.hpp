// Engine cycle stepper
#pragma once

#include <cstdint>
#include <deque>
#include <limits>
#include <vector>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/cycles.hpp"
#include "trace.hpp"

namespace reach_lzo {

constexpr unsigned CYCLE_NEVER = std::numeric_limits<unsigned>::max();

// Inputs from the hash unit's hop registers in one cycle
struct HopInput {
  bool granted = false;
  bool second = false;
  bool zero = false;
  unsigned position = 0;
  unsigned epoch = 0;
  unsigned credit_count = 0;
  unsigned credit_epoch = 0;
};

// Insert decision named by its position and entry kind
struct KeptInsert {
  unsigned position;
  bool second;
};

// Outputs towards the hash unit in one cycle. A request leaves the engine's
// request register in the next cycle and lands in the arrival register a
// cycle later. An epoch change reaches the arrival register after
// epoch_delay cycles, a skip after two.
struct HopOutput {
  bool request = false;
  bool zero = false;
  unsigned position = 0;
  unsigned hash = 0;
  unsigned epoch = 0;
  bool epoch_change = false;
  unsigned epoch_delay = 0;
  bool skip = false;
  unsigned skip_position = 0;
  std::vector<unsigned> kept_grants;
  std::vector<KeptInsert> kept_inserts;
};

class CycleEngine {
 public:
  CycleEngine(const uint8_t* page, const CycleParams& params, uint64_t seed, std::vector<StepTiming>* timings);

  // Step one cycle. Without the hop the engine draws its own grants. Returns
  // true in the cycle that ends the page.
  bool cycle(const HopInput* input = nullptr, HopOutput* output = nullptr);
  CycleStats finish();

  unsigned now() const { return now_; }
  unsigned epoch() const { return epoch_; }

 private:
  struct Entry {
    unsigned position;
    unsigned grant;
    unsigned hash;
    bool lookup;
    bool kept = false;
    unsigned squashed_from = CYCLE_NEVER;
    int source = -1;
    bool candidate = false;
    bool blind = false;
    bool second = false;
    unsigned epoch = 0;
  };

  struct ExtensionRead {
    unsigned compare_cycle;
    bool generation;
    unsigned lead;
    unsigned usable;
    bool page_end;
  };

  unsigned bound_after(const Step& step) const;
  unsigned candidate_of(const Step& step) const;

  const uint8_t* page;
  CycleParams params;
  std::vector<StepTiming>* timings;
  CycleStats stats;
  std::vector<Step> steps;
  std::vector<Command> commands;
  Rng rng;
  unsigned decision;
  unsigned forward_age;
  unsigned forward_reach;
  std::vector<unsigned> before;
  unsigned stream_length;
  unsigned threshold;

  // scan window of three pairs on copy A
  unsigned window_base = 0x3FE;
  bool window_valid[3] = {false, false, false};
  bool window_pending[3] = {false, false, false};
  bool fill_target[3] = {false, false, false};
  bool literal_turn = false;

  // issue and lookup request
  bool issue_active = true;
  unsigned issue_position = 0;
  unsigned window_offset = 7;
  unsigned issue_literal_start = 0;
  bool restart_pending = false;
  unsigned restart_target = 0;
  unsigned restart_literal_start = 0;
  bool request_valid = false;
  bool request_zero = false;
  unsigned request_position = 0;
  bool youngest_valid = false;
  unsigned youngest = 0;

  // credits, epoch and issued positions behind the hop
  unsigned credits;
  unsigned epoch_ = 0;
  std::deque<unsigned> store;

  // positions in flight and the bank contents
  std::vector<Entry> entries;
  std::vector<unsigned> first_insert;
  size_t forward_next = 0;
  size_t read_next = 0;
  size_t decide_next = 0;

  // in-order decision
  unsigned expected = 0;
  size_t next_step = 0;
  unsigned literal_start = 0;
  unsigned literal_start_before = 0;
  bool literal_start_moved = false;
  bool final_pending = false;
  unsigned decided_commands = 0;
  Retry retry = Retry::none;

  // match extension on both copies
  bool extend_busy = false;
  bool extend_probe = false;
  bool extend_reading = false;
  bool extend_streaming = false;
  bool extend_done = false;
  bool extend_generation = false;
  unsigned extend_current = 0;
  unsigned extend_source = 0;
  unsigned extend_end = 0;
  unsigned extend_match_end = 0;
  size_t extend_step = 0;
  size_t extend_timing = 0;
  bool extend_streamed = false;
  std::deque<ExtensionRead> extension_reads;

  unsigned now_ = 0;
  bool ended = false;
};

}  // namespace reach_lzo
