// Top-level bench: clocks, pins and the register port
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "host_link.hpp"

class VerilatedContext;
class Vreach_lzo_top;

namespace tb {

struct Options {
  std::string scenario = "classes";
  uint64_t seed = 1;
  double host_ppm = 100.0;
  double drift_ppm = 50.0;
  double drift_period_us = 200.0;
  double max_skew_words = 3.0;
  double time_limit_us = 20000.0;
  unsigned pages = 0;
  double offered_rate = 120000.0;
  std::string cases = "tests/cases";
  bool corrupt_completion = false;

  // The page cap is what 200 us leaves for the two pages of one engine after
  // eight frames ahead and the page's own frame, 838 tx_clk cycles (6.704 us)
  // each, so (200 - 9 x 6.704) / 2 us at 75 MHz. A class mean of 4,995
  // cycles is 0.82 bytes a cycle, the rate at 120,000 pages a second.
  unsigned page_cycle_cap = 5234;
  double mean_cycle_cap = 4995.0;

  // print what held each page's issue, and every cycle of one page
  bool breakdown = false;
  uint32_t trace_page = 0;
};

// What an engine did in a cycle of its page, judged from its issue condition
enum IssueHold : unsigned {
  hold_issued,
  hold_credits,
  hold_command_queue,
  hold_extension,
  hold_restart,
  hold_flushed,
  hold_window,
  hold_tail,
  hold_final,
  hold_other,
  hold_kinds
};

// Why a bank port was not there for a refused head: granted to another
// head, to a second, to a second that is discarded, or not free
enum PortCause : unsigned {
  port_taken,
  port_second,
  port_discarded,
  port_own_insert,
  port_other_insert,
  port_erase,
  port_reserved,
  port_disabled,
  port_causes
};

// One page as its engine saw it, in core_clk cycles
struct EnginePage {
  uint32_t id = 0;
  unsigned engine = 0;
  uint8_t status = 0;
  uint64_t start = 0;
  uint64_t own_start = 0;
  uint64_t cycles = 0;
  uint64_t own_cycles = 0;
  uint64_t table_wait = 0;
  bool ended = false;
  uint64_t grants = 0;
  uint64_t refusals = 0;
  uint64_t requests = 0;
  uint64_t discards = 0;
  uint64_t lone_heads = 0;
  uint64_t restarts = 0;
  uint64_t flushes = 0;
  uint64_t skips = 0;
  uint64_t held[hold_kinds] = {};
  uint64_t refused_by[port_causes][port_causes] = {};
  uint64_t refused_heads = 0;
};

struct SpiTransfer {
  bool write = false;
  unsigned address = 0;
  uint32_t data = 0;
  uint32_t result = 0;
  bool done = false;
  Time finished = -1;
};

class Bench;

// Optional model attached to a bench when it is built, for bring-up without the design.
extern void (*bench_attach)(Bench&);

class Bench {
 public:
  explicit Bench(const Options& options);
  ~Bench();

  // time
  Time now() const { return now_; }
  void step();
  void run_for(Time duration);
  bool run_until(const std::function<bool()>& done, Time timeout, const std::string& what);

  // board reset and the register port
  void start();
  std::shared_ptr<SpiTransfer> spi_queue(bool write, unsigned address, uint32_t data = 0);
  uint32_t spi_read(unsigned address);
  void spi_write(unsigned address, uint32_t data);
  void write_threshold(unsigned value);
  bool irq_asserted() const;

  // board reset in mid-run, and the register block's own reset behind it
  void board_reset(Time low);
  bool reset_pin_low() const;
  bool register_block_in_reset() const;

  // Flip one stored data bit of the page buffer word at this row in the
  // copy that holds these page bytes. Returns the copies found.
  unsigned flip_page_buffer_bit(const std::vector<uint8_t>& page, unsigned row);

  // Drive random bits on a lane within this distance of each transition,
  // and read the receiver's training step.
  void set_lane_noise(unsigned lane, Time window);
  int training_step() const;

  // forwarded clock
  void stop_host_clock(Time duration);

  // Pages timed inside the engines, with the lookup grants and refused
  // heads of each engine's stream until its next page starts.
  bool engines_visible() const { return !engine_taps_.empty() && result_valid_tap_ != nullptr; }
  unsigned engine_count() const { return unsigned(engine_taps_.size()); }
  const std::vector<EnginePage>& engine_pages() const { return engine_pages_; }
  uint64_t core_cycles() const { return core_cycles_; }
  uint64_t unattributed_lookups() const { return unattributed_lookups_; }

  // Literal read grants compared between each engine and its output unit
  uint64_t grant_cycles() const { return grant_cycles_; }
  uint64_t grants() const { return grants_; }
  uint64_t grant_mismatches() const { return grant_mismatches_; }

  // Sweep passes seen so far: each from one pass_start to the next, and each
  // bank's part from the pass_start to its own pass_done.
  struct SweepPasses {
    uint64_t passes = 0;
    uint64_t cycles = 0;
    uint64_t longest = 0;
    uint64_t bank_passes = 0;
    uint64_t bank_cycles = 0;
    uint64_t bank_longest = 0;
  };
  bool sweep_visible() const { return pass_start_tap_ != nullptr; }
  const SweepPasses& sweep_passes() const { return sweep_passes_; }

  HostLink host;
  Options options;
  std::mt19937_64 random;
  std::function<void(Time)> after_eval;
  VerilatedContext* context() { return context_.get(); }

 private:
  struct PllOutput {
    uint8_t* drive = nullptr;
    int64_t numerator = 0;
    int64_t denominator = 1;
    int64_t edges = 0;
    Time start = 0;
    Time next = 0;
  };
  struct Pll {
    std::string name;
    uint8_t* lock = nullptr;
    const uint8_t* reset = nullptr;
    const uint8_t* input = nullptr;
    bool locked = false;
    Time lock_at = -1;
    std::vector<PllOutput> outputs;
  };

  void find_primitives();
  void pll_update();
  void host_clock_edge();
  unsigned lane_bit(unsigned lane, int64_t bit);
  void spi_event();
  void sample_transmit();
  void sample_engines();

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vreach_lzo_top> top_;
  Time now_ = 0;
  Time last_progress_ = 0;

  // oscillator and PLLs
  Time osc_next_ = 0;
  bool osc_level_ = false;
  std::vector<Pll> plls_;
  Time reset_release_ = -1;

  // forwarded clock and lanes
  Time host_next_ = 0;
  int64_t host_edges_ = 0;
  double host_half_period_ = 0.0;
  Time host_stopped_until_ = -1;
  std::vector<Time> lane_skew_;
  const uint8_t* osc_reset_ = nullptr;
  const uint8_t* training_state_ = nullptr;
  std::vector<Time> lane_window_;
  std::vector<std::pair<std::string, uint64_t*>> page_copies_;
  std::vector<const uint8_t*> lane_tap_;
  const uint8_t* clock_tap_ = nullptr;
  std::deque<uint64_t> host_words_;
  int64_t host_word_base_ = 0;

  // transmit side
  bool tx_clock_last_ = false;

  // engine pages and lookup grants
  struct EngineTap {
    const uint8_t* page_start = nullptr;
    const uint32_t* page_start_id = nullptr;
    const uint8_t* page_start_status = nullptr;
    const uint8_t* page_end = nullptr;
    const uint8_t* page_start_slot = nullptr;
    const uint8_t* slot_complete = nullptr;
    const uint8_t* table_ready = nullptr;
    const uint8_t* issue = nullptr;
    const uint8_t* covered = nullptr;
    const uint8_t* scan_active = nullptr;
    const uint8_t* final_pending = nullptr;
    const uint8_t* extend_streaming = nullptr;
    const uint8_t* issue_room = nullptr;
    const uint8_t* credit_ready = nullptr;
    const uint8_t* restart_pending = nullptr;
    const uint8_t* issue_active = nullptr;
    const uint8_t* issue_live = nullptr;
    const uint8_t* restart = nullptr;
    const uint8_t* flush = nullptr;
    const uint8_t* skip_valid = nullptr;
    const uint8_t* queue_count = nullptr;
    const uint8_t* credits = nullptr;
    const uint8_t* window_wants_read = nullptr;
    const uint8_t* window_read_grant = nullptr;
    const uint8_t* command_credits = nullptr;
    const uint16_t* issue_position = nullptr;
    const uint8_t* outcome = nullptr;
    const uint8_t* grant_head = nullptr;
    const uint8_t* grant_second = nullptr;
    uint64_t table_low = 0;
    uint8_t complete_last = 0;
    uint64_t complete_rise[2] = {0, 0};
    uint64_t last_end = 0;
    int open = -1;
    int current = -1;
  };
  std::vector<EngineTap> engine_taps_;

  // literal read grant of each engine and of its output unit
  struct GrantTap {
    const uint8_t* engine = nullptr;
    const uint8_t* output = nullptr;
  };
  std::vector<GrantTap> grant_taps_;
  uint64_t grant_cycles_ = 0;
  uint64_t grants_ = 0;
  uint64_t grant_mismatches_ = 0;
  void compare_grants();

  // each bank's arbiter, and the stream granted on each port in the last 16 cycles
  struct ArbiterTap {
    const uint8_t* request = nullptr;
    const uint8_t* grant = nullptr;
    const uint16_t* select = nullptr;
    const uint8_t* lookup_enable = nullptr;
    const uint8_t* reserved = nullptr;
    const uint8_t* booked_valid = nullptr;
    const uint8_t* booked_sweep = nullptr;
    const uint8_t* booked_keep = nullptr;
    int granted_stream[16][2] = {};
  };
  std::vector<ArbiterTap> arbiter_taps_;
  const uint8_t* phase_tap_ = nullptr;
  uint8_t phase_last_ = 0;
  void sample_arbiters();
  const uint8_t* core_clock_tap_ = nullptr;
  const uint8_t* result_valid_tap_ = nullptr;
  const uint8_t* result_zero_tap_ = nullptr;
  const uint8_t* refused_tap_ = nullptr;
  const uint8_t* head_tap_ = nullptr;
  const uint8_t* second_tap_ = nullptr;
  unsigned request_bits_ = 0;
  bool core_clock_last_ = false;
  uint64_t core_cycles_ = 0;
  uint64_t unattributed_lookups_ = 0;
  std::vector<EnginePage> engine_pages_;
  const uint8_t* pass_start_tap_ = nullptr;
  const uint16_t* pass_done_tap_ = nullptr;
  uint64_t pass_begin_ = 0;
  bool pass_seen_ = false;
  uint16_t banks_finished_ = 0;
  SweepPasses sweep_passes_;

  // register port
  std::deque<std::shared_ptr<SpiTransfer>> spi_queue_;
  std::shared_ptr<SpiTransfer> spi_active_;
  int spi_step_ = 0;
  uint64_t spi_frame_ = 0;
  Time spi_next_ = -1;
};

}  // namespace tb
