// Receive link testbench
#include "Vtb_link_rx.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr uint64_t RX_HALF = 4000;    // ps, 125 MHz
constexpr uint64_t CORE_HALF = 6667;  // ps, 75 MHz
constexpr uint64_t OSC_HALF = 20000;  // ps, 25 MHz
constexpr uint64_t TX_HALF = 4000;    // ps, 125 MHz, offset from rx_clk
constexpr int LANES = 10;
constexpr int ENGINES = 8;
constexpr int UI_TAPS = 80;           // 2 ns unit interval at 25 ps a tap
constexpr int EDGE_TAPS = 6;          // unreliable taps either side of a transition
constexpr int FRAME_WORDS = 825;
constexpr int PAGE_BYTES = 4096;
// A write seen on the framer's port reaches the block RAM two rx_clk edges
// later, through the register beside each engine and the RAM's write edge.
constexpr uint64_t WRITE_EDGES = 2;

// checksums

uint8_t crc8_control(uint32_t bytes) {
  uint8_t crc = 0;
  for (int bit = 31; bit >= 0; bit--) {
    bool feedback = ((crc >> 7) & 1) ^ ((bytes >> bit) & 1);
    crc = static_cast<uint8_t>(crc << 1) ^ (feedback ? 0x07 : 0x00);
  }
  return crc;
}

uint16_t crc16_ccitt(const uint8_t* data, size_t length) {
  uint16_t crc = 0xFFFF;
  for (size_t index = 0; index < length; index++) {
    crc ^= static_cast<uint16_t>(data[index]) << 8;
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 0x8000) ? static_cast<uint16_t>((crc << 1) ^ 0x1021) : static_cast<uint16_t>(crc << 1);
  }
  return crc;
}

uint32_t crc32_ieee(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t index = 0; index < length; index++) {
    crc ^= data[index];
    for (int bit = 0; bit < 8; bit++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
  }
  return ~crc;
}

uint64_t control_word(uint8_t code, uint32_t payload, bool bad_crc = false) {
  uint32_t bytes = (static_cast<uint32_t>(code) << 24) | (payload & 0xFFFFFF);
  uint8_t crc = crc8_control(bytes) ^ (bad_crc ? 0x10 : 0x00);
  return (static_cast<uint64_t>(bytes) << 8) | crc;
}

template <typename Wide>
unsigned field(const Wide& value, int lsb, int width) {
  unsigned result = 0;
  for (int index = 0; index < width; index++)
    result |= ((value[(lsb + index) / 32] >> ((lsb + index) % 32)) & 1u) << index;
  return result;
}

uint64_t training_word(bool locked, unsigned sequence) {
  uint64_t nibble = (locked ? 8u : 0u) | (sequence & 7u);
  uint64_t word = 0;
  for (int lane = 0; lane < LANES; lane++) word |= nibble << (4 * lane);
  return word;
}

// pages

struct Request {
  uint32_t page_id = 0;
  std::vector<uint8_t> data;
  uint8_t opcode = 0x01;
  uint16_t length = PAGE_BYTES;
  bool bad_header_crc = false;
  bool corrupt_payload = false;
  bool flip_start_code = false;
  bool flip_start_crc = false;
  uint8_t end_code = 0xE0;
};

std::vector<uint64_t> frame_words(const Request& request) {
  std::vector<uint8_t> stream(823 * 5, 0);
  stream[0] = request.page_id & 0xFF;
  stream[1] = (request.page_id >> 8) & 0xFF;
  stream[2] = (request.page_id >> 16) & 0xFF;
  stream[3] = (request.page_id >> 24) & 0xFF;
  stream[4] = request.opcode;
  stream[6] = request.length & 0xFF;
  stream[7] = request.length >> 8;
  uint16_t header_crc = crc16_ccitt(stream.data(), 14) ^ (request.bad_header_crc ? 0x0100 : 0);
  stream[14] = header_crc & 0xFF;
  stream[15] = header_crc >> 8;
  std::copy(request.data.begin(), request.data.end(), stream.begin() + 16);
  uint32_t payload_crc = crc32_ieee(request.data.data(), request.data.size());
  if (request.corrupt_payload) stream[16 + 1234] ^= 0x40;

  std::vector<uint64_t> words;
  uint64_t start = control_word(0xFB, 0x01);
  if (request.flip_start_code) start ^= 1ull << 35;
  if (request.flip_start_crc) start ^= 1ull << 2;
  words.push_back(start);
  for (int index = 0; index < 823; index++) {
    uint64_t word = 0;
    for (int byte = 0; byte < 5; byte++)
      word |= static_cast<uint64_t>(stream[5 * index + byte]) << (8 * byte);
    words.push_back(word);
  }
  words.push_back((static_cast<uint64_t>(request.end_code) << 32) | payload_crc);
  return words;
}

struct PendingWrite {
  uint64_t due = 0;
  int engine = 0;
  int slot = 0;
  unsigned address = 0;
  uint64_t data = 0;
};

struct Expectation {
  std::vector<uint8_t> data;
  uint32_t crc = 0;
  std::vector<uint8_t> statuses;  // any of these is accepted
  bool may_be_unclaimed = false;
  bool must_be_unclaimed = false;
  bool claimed = false;
  bool completed = false;
  int engine = -1;
  int slot = -1;
  uint8_t status = 0xFF;
  uint16_t threshold = 0;
  bool lost_in_core_reset = false;
};

// bench

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : top_(context), random_(20261221) {
    for (auto& engine : memory_)
      for (auto& slot : engine) slot.assign(512, 0);
  }

  // lane timing: word skew against lane 0, bit offset and eye phase
  void configure_lanes() {
    std::uniform_int_distribution<int> skew(-3, 3), offset(0, 3), phase(0, UI_TAPS - 1);
    for (int lane = 0; lane < LANES; lane++) {
      int word_skew = skew(random_);
      int bit_offset = offset(random_);
      int eye_phase = phase(random_);
      if (lane == 0) { word_skew = 0; bit_offset = 0; eye_phase = 70; }
      if (lane == 1) word_skew = -3;
      if (lane == 2) word_skew = 3;
      if (word_skew == 3) bit_offset = std::min(bit_offset, 2);
      lane_base_[lane] = 4 * (3 + word_skew) + bit_offset;
      lane_phase_[lane] = eye_phase;
      std::printf("  lane %d: word skew %+d, bit offset %d, eye phase %d taps\n", lane, word_skew,
                  bit_offset, eye_phase);
    }
  }

  // clocks

  void step() {
    uint64_t next = std::min({next_rx_, next_core_, next_osc_, next_tx_});
    now_ = next;
    bool rx_rise = false, core_rise = false, osc_rise = false, host_tick = false;
    if (next_rx_ == next) {
      bool gated_on = host_clock_on_ && !top_.eclk_stop && !top_.divider_reset;
      if (top_.rx_clk) {
        top_.rx_clk = 0;
      } else {
        if (host_clock_on_) host_tick = true;
        if (gated_on) { top_.rx_clk = 1; rx_rise = true; }
      }
      next_rx_ += RX_HALF;
    }
    if (next_core_ == next) {
      if (core_clock_on_ || top_.core_clk) top_.core_clk = !top_.core_clk;
      core_rise = top_.core_clk;
      next_core_ += CORE_HALF;
    }
    if (next_tx_ == next) {
      top_.tx_clk = !top_.tx_clk;
      next_tx_ += TX_HALF;
    }
    if (next_osc_ == next) {
      top_.osc_clk = !top_.osc_clk;
      osc_rise = top_.osc_clk;
      next_osc_ += OSC_HALF;
    }
    top_.eval();

    // drop the writes still in flight when the receive reset clears the enables
    if (top_.rx_reset) pending_writes_.clear();

    if (host_tick) host_cycle();
    if (rx_rise) rx_cycle();
    if (core_rise) core_cycle();
    if (osc_rise) osc_cycle();
    top_.eval();
  }

  bool run_until(const std::function<bool()>& condition, double timeout_us) {
    uint64_t limit = now_ + static_cast<uint64_t>(timeout_us * 1e6);
    while (now_ < limit) {
      if (condition()) return true;
      step();
    }
    return condition();
  }

  void run_for(double microseconds) {
    uint64_t limit = now_ + static_cast<uint64_t>(microseconds * 1e6);
    while (now_ < limit) step();
  }

  double now_us() const { return now_ / 1e6; }

  // host side

  void host_cycle() {
    uint64_t word;
    if (host_training_) {
      bool locked = host_locked_budget_ != 0;
      if (locked && host_locked_budget_ > 0) host_locked_budget_--;
      word = training_word(locked, host_sequence_++);
    } else if (!queue_.empty()) {
      word = queue_.front().word;
      if (queue_.front().page_id != 0 && on_word_) on_word_(queue_.front().page_id, queue_.front().index);
      queue_.pop_front();
    } else {
      word = control_word(0x5C, host_xon_ ? 1 : 0);
    }
    for (int lane = 0; lane < LANES; lane++)
      for (int bit = 0; bit < 4; bit++)
        lane_bits_[lane][(host_bit_ + bit) % HISTORY] = (word >> (4 * lane + bit)) & 1;
    host_bit_ += 4;
  }

  // The host restarts training when it sees the device untrained, and drops
  // whatever it had queued.
  void host_react() {
    if (!host_training_ && !top_.rx_trained) {
      if (++host_down_cycles_ > 200) {
        host_training_ = true;
        queue_.clear();
      }
    } else {
      host_down_cycles_ = 0;
    }
    if (host_training_ && top_.rx_trained && !host_hold_training_) {
      if (++host_up_cycles_ > 100) host_training_ = false;
    } else {
      host_up_cycles_ = 0;
    }
  }

  // receive side

  void rx_cycle() {
    // delay cells
    for (int lane = 0; lane < LANES; lane++) {
      bool move = (top_.delay_move >> lane) & 1;
      bool direction = (top_.delay_direction >> lane) & 1;
      if (!((top_.delay_load_n >> lane) & 1)) tap_[lane] = 0;
      else if (move_previous_[lane] && !move) tap_[lane] = std::clamp(tap_[lane] + (direction ? -1 : 1), 0, 127);
      move_previous_[lane] = move;
    }

    // page writes, landing WRITE_EDGES edges after the port
    rx_edges_++;
    while (!pending_writes_.empty() && pending_writes_.front().due <= rx_edges_) {
      const PendingWrite& write = pending_writes_.front();
      memory_[write.engine][write.slot][write.address] = write.data;
      writes_[write.engine][write.slot]++;
      pending_writes_.pop_front();
    }
    for (int engine = 0; engine < ENGINES; engine++) {
      if ((top_.page_write_enable >> engine) & 1)
        pending_writes_.push_back({rx_edges_ + WRITE_EDGES, engine, top_.page_write_slot,
                                   top_.page_write_address, top_.page_write_data});
    }
    if (__builtin_popcount(top_.page_write_enable) > 1) error("page write to two engines at once");

    // lane bits as the cells deliver them
    uint64_t nibbles = 0;
    std::uniform_int_distribution<int> coin(0, 1);
    for (int lane = 0; lane < LANES; lane++) {
      int position = lane_phase_[lane] + tap_[lane];
      int delay = lane_base_[lane] + position / UI_TAPS;
      bool unreliable = (position % UI_TAPS) < EDGE_TAPS || (position % UI_TAPS) >= UI_TAPS - EDGE_TAPS;
      for (int bit = 0; bit < 4; bit++) {
        int64_t index = static_cast<int64_t>(host_bit_) - 4 + bit - delay;
        bool value = index >= 0 ? lane_bits_[lane][index % HISTORY] : 0;
        if (unreliable) value = coin(random_);
        nibbles |= static_cast<uint64_t>(value) << (4 * lane + bit);
      }
    }
    top_.rx_nibbles = nibbles;
    // Count a frame's writes from its own claim, because a page dropped after
    // a core reset or a snapshot leaves its writes in a slot that is not
    // released. The write port shows the frame's slot a cycle after the claim.
    if (top_.host_trained && !host_trained_previous_) host_trained_rises_++;
    if (top_.rx_trained && !rx_trained_previous_ && tail_after_training_ >= 0)
      host_locked_budget_ = tail_after_training_;
    rx_trained_previous_ = top_.rx_trained;
    host_trained_previous_ = top_.host_trained;
    if (claimed_engine_ >= 0) writes_[claimed_engine_][top_.page_write_slot] = 0;
    claimed_engine_ = -1;
    if (top_.claim_strobe) {
      claim_strobe_at_ = now_;
      claimed_engine_ = __builtin_ctz(top_.claim_strobe);
    }
    host_react();
  }

  // core side

  void core_cycle() {
    if (top_.snapshot_capture) {
      capture_at_ = now_;
      captured_complete_ = top_.slot_complete;
    }
    top_.slot_release = 0;
    top_.slot_start = 0;
    for (int engine = 0; engine < ENGINES; engine++) {
      for (int slot = 0; slot < 2; slot++) {
        int index = 2 * engine + slot;
        bool occupied = (top_.slot_occupied >> index) & 1;
        bool complete = (top_.slot_complete >> index) & 1;
        uint32_t page_id = top_.slot_page_id[index];
        if (occupied && !occupied_previous_[index]) on_claim(engine, slot, page_id);
        if (complete && !complete_previous_[index]) {
          on_complete(engine, slot, page_id);
          top_.slot_start |= 1u << index;
          release_at_[index] = hold_releases_ ? UINT64_MAX : now_ + 200000;
        }
        if (occupied && release_at_[index] <= now_) {
          top_.slot_release |= 1u << index;
          release_at_[index] = UINT64_MAX;
          writes_[engine][slot] = 0;
          released_++;
        }
        occupied_previous_[index] = occupied;
        complete_previous_[index] = complete;
      }
    }
  }

  void on_claim(int engine, int slot, uint32_t page_id) {
    claims_++;
    auto found = expected_.find(page_id);
    if (found == expected_.end()) { error("claim of page %08x that was never sent", page_id); return; }
    Expectation& page = found->second;
    if (page.claimed) error("page %08x claimed twice", page_id);
    if (page.must_be_unclaimed) error("page %08x claimed but its header must not be accepted", page_id);
    if (last_claim_slot_[engine] == slot) error("engine %d claimed slot %d twice in a row", engine, slot);
    last_claim_slot_[engine] = slot;
    page.claimed = true;
    page.engine = engine;
    page.slot = slot;
    page.threshold = static_cast<uint16_t>(slot_threshold(engine, slot));
    last_claim_engine_ = engine;
  }

  void on_complete(int engine, int slot, uint32_t page_id) {
    int index = 2 * engine + slot;
    auto found = expected_.find(page_id);
    if (found == expected_.end()) { error("completion of unknown page %08x", page_id); return; }
    Expectation& page = found->second;
    uint8_t status = (top_.slot_status[index / 4] >> (8 * (index % 4))) & 0xFF;
    uint32_t crc = top_.slot_crc[index];
    if (!page.claimed || page.engine != engine || page.slot != slot)
      error("page %08x completed in engine %d slot %d without its claim", page_id, engine, slot);
    if (page.completed) error("page %08x completed twice", page_id);
    if (page.lost_in_core_reset) error("page %08x completed after a core reset dropped it", page_id);
    page.completed = true;
    page.status = status;
    completions_++;
    if (std::find(page.statuses.begin(), page.statuses.end(), status) == page.statuses.end())
      error("page %08x completed with status %02x", page_id, status);
    if (slot_threshold(engine, slot) != page.threshold)
      error("page %08x threshold changed after the claim", page_id);
    if (status == 0x12 && crc != 0) error("page %08x cut by a link loss reports CRC %08x, expected 0", page_id, crc);
    if (status == 0x00 || status == 0x13) {
      if (crc != page.crc) error("page %08x CRC %08x, expected %08x", page_id, crc, page.crc);
      if (writes_[engine][slot] != 512)
        error("page %08x had %d pair writes, expected 512", page_id, writes_[engine][slot]);
      for (int pair = 0; pair < 512; pair++) {
        uint64_t expected = 0;
        for (int byte = 0; byte < 8; byte++)
          expected |= static_cast<uint64_t>(page.data[8 * pair + byte]) << (8 * byte);
        if (memory_[engine][slot][pair] != expected) {
          error("page %08x pair %d differs in engine %d slot %d", page_id, pair, engine, slot);
          break;
        }
      }
    }
  }

  unsigned slot_threshold(int engine, int slot) { return field(top_.slot_threshold, 26 * engine + 13 * slot, 13); }

  // supervisor

  void osc_cycle() {
    if (top_.receive_down && !receive_down_previous_) receive_down_at_ = now_;
    unsigned claimed = top_.slot_occupied & ~top_.slot_complete;
    if (!top_.receive_down && receive_down_previous_ && claimed)
      error("receive clock counted as back with slots %04x still claimed", claimed);
    receive_down_previous_ = top_.receive_down;
  }

  // scenario steps

  void reset_all() {
    top_.osc_reset = 1;
    top_.core_reset = 1;
    top_.soft_receive_reset = 0;
    top_.threshold = 3584;
    run_for(1.0);
    top_.osc_reset = 0;
    top_.core_reset = 0;
  }

  uint32_t queue_page(Request request, std::vector<uint8_t> statuses, bool may_be_unclaimed = false,
                      bool must_be_unclaimed = false) {
    if (request.page_id == 0) request.page_id = next_page_id_++;
    if (request.data.empty()) request.data = random_page();
    Expectation page;
    page.data = request.data;
    page.crc = crc32_ieee(request.data.data(), request.data.size());
    page.statuses = std::move(statuses);
    page.may_be_unclaimed = may_be_unclaimed || must_be_unclaimed;
    page.must_be_unclaimed = must_be_unclaimed;
    expected_[request.page_id] = page;
    auto words = frame_words(request);
    for (size_t index = 0; index < words.size(); index++)
      queue_.push_back({words[index], request.page_id, static_cast<int>(index)});
    return request.page_id;
  }

  void queue_word(uint64_t word) { queue_.push_back({word, 0, 0}); }

  std::vector<uint8_t> random_page() {
    std::vector<uint8_t> data(PAGE_BYTES);
    std::uniform_int_distribution<int> byte(0, 255);
    int kind = page_kind_++ % 3;
    for (int index = 0; index < PAGE_BYTES; index++)
      data[index] = kind == 0 ? byte(random_) : kind == 1 ? static_cast<uint8_t>(index * 7) : (index % 64 ? 0 : 0xA5);
    return data;
  }

  bool wait_link_up(double timeout_us) {
    return run_until([&] { return top_.link_up && queue_.empty(); }, timeout_us);
  }

  bool wait_idle(double timeout_us) {
    return run_until([&] {
      if (!queue_.empty()) return false;
      for (auto& entry : expected_) {
        const Expectation& page = entry.second;
        if (page.claimed && !page.completed) return false;
      }
      return true;
    }, timeout_us);
  }

  bool wait_page(uint32_t page_id, double timeout_us) {
    return run_until([&] { return expected_[page_id].completed; }, timeout_us);
  }

  void release_all() {
    hold_releases_ = false;
    for (int index = 0; index < 2 * ENGINES; index++)
      if (release_at_[index] == UINT64_MAX && ((top_.slot_complete >> index) & 1)) release_at_[index] = now_;
    run_until([&] { return top_.slot_occupied == 0; }, 50.0);
  }

  // Take a resync snapshot as the transmitter does before LINKUP.
  bool resync(double timeout_us) {
    top_.snapshot_request = 1;
    bool acknowledged = run_until([&] { return top_.snapshot_acknowledge; }, timeout_us);
    snapshot_occupied_ = top_.snapshot_occupied;
    snapshot_count_ = top_.snapshot_header_count;
    top_.snapshot_request = 0;
    bool closed = run_until([&] { return !top_.snapshot_acknowledge; }, 2.0);
    run_for(0.5);
    return acknowledged && closed;
  }

  // A core reset empties every slot, so pages in them are dropped.
  void core_reset_pulse() {
    top_.core_reset = 1;
    run_for(0.5);
    for (auto& entry : expected_)
      if (entry.second.claimed && !entry.second.completed) entry.second.lost_in_core_reset = true;
    occupied_previous_.fill(false);
    complete_previous_.fill(false);
    release_at_.fill(UINT64_MAX);
    last_claim_slot_.fill(1);
    for (auto& engine : writes_) engine.fill(0);
    top_.core_reset = 0;
  }

  template <typename... Args>
  void error(const char* format, Args... args) {
    errors_++;
    std::printf("    error at %.3f us: ", now_us());
    std::printf(format, args...);
    std::printf("\n");
  }

  struct QueuedWord {
    uint64_t word;
    uint32_t page_id;
    int index;
  };

  static constexpr size_t HISTORY = 4096;

  Vtb_link_rx top_;
  std::mt19937 random_;
  uint64_t now_ = 0;
  uint64_t next_rx_ = RX_HALF, next_core_ = CORE_HALF, next_osc_ = OSC_HALF, next_tx_ = 1700;
  bool host_clock_on_ = true;
  bool core_clock_on_ = true;
  int host_locked_budget_ = -1;
  bool host_hold_training_ = false;
  bool host_trained_previous_ = false;
  int host_trained_rises_ = 0;
  int tail_after_training_ = -1;
  bool rx_trained_previous_ = false;
  uint64_t claim_strobe_at_ = 0;
  int claimed_engine_ = -1;
  uint64_t capture_at_ = 0;
  unsigned captured_complete_ = 0;
  unsigned snapshot_occupied_ = 0;
  unsigned snapshot_count_ = 0;
  bool host_training_ = true;
  bool host_xon_ = true;
  unsigned host_sequence_ = 0;
  uint64_t host_bit_ = 64;
  int host_down_cycles_ = 0;
  int host_up_cycles_ = 0;
  std::array<std::array<uint8_t, HISTORY>, LANES> lane_bits_{};
  std::array<int, LANES> lane_base_{};
  std::array<int, LANES> lane_phase_{};
  std::array<int, LANES> tap_{};
  std::array<bool, LANES> move_previous_{};
  std::deque<QueuedWord> queue_;
  std::function<void(uint32_t, int)> on_word_;
  std::array<std::array<std::vector<uint64_t>, 2>, ENGINES> memory_;
  std::array<std::array<int, 2>, ENGINES> writes_{};
  std::deque<PendingWrite> pending_writes_;
  uint64_t rx_edges_ = 0;
  std::array<bool, 2 * ENGINES> occupied_previous_{};
  std::array<bool, 2 * ENGINES> complete_previous_{};
  std::array<uint64_t, 2 * ENGINES> release_at_ = [] {
    std::array<uint64_t, 2 * ENGINES> values;
    values.fill(UINT64_MAX);
    return values;
  }();
  std::array<int, ENGINES> last_claim_slot_ = {1, 1, 1, 1, 1, 1, 1, 1};
  int last_claim_engine_ = -1;
  bool hold_releases_ = false;
  std::map<uint32_t, Expectation> expected_;
  uint32_t next_page_id_ = 0x1000;
  int page_kind_ = 0;
  int errors_ = 0;
  int claims_ = 0;
  int completions_ = 0;
  int released_ = 0;
  bool receive_down_previous_ = false;
  uint64_t receive_down_at_ = 0;
};

// tests

struct Tally {
  int passed = 0;
  int failed = 0;
};

void report(Tally& tally, Bench& bench, const std::string& name, int errors_before, bool ok) {
  bool pass = ok && bench.errors_ == errors_before;
  (pass ? tally.passed : tally.failed)++;
  std::printf("%s: %s (%.1f us)\n", pass ? "PASS" : "FAIL", name.c_str(), bench.now_us());
  std::fflush(stdout);
}

bool check(Bench& bench, bool condition, const char* what) {
  if (!condition) bench.error("%s", what);
  return condition;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  Bench bench(context.get());
  Tally tally;
  auto& top = bench.top_;

  std::printf("link_rx: lane configuration\n");
  bench.configure_lanes();
  bench.reset_all();

  // training from reset
  {
    int errors = bench.errors_;
    bool released = bench.run_until([&] { return !top.rx_reset; }, 50.0);
    double start = bench.now_us();
    bool trained = bench.run_until([&] { return top.rx_trained; }, 1000.0);
    double training_time = bench.now_us() - start;
    std::printf("  receive reset released at %.1f us, trained after %.1f us\n", start, training_time);
    check(bench, released && trained, "receiver did not train");
    check(bench, training_time < 200.0, "training took longer than 200 us");
    for (int lane = 0; lane < LANES; lane++) {
      int tap = static_cast<int>(field(top.lane_tap, 7 * lane, 7));
      int position = (bench.lane_phase_[lane] + bench.tap_[lane]) % UI_TAPS;
      std::printf("  lane %d: tap %d, %d taps into the unit interval\n", lane, tap, position);
      if (tap != bench.tap_[lane]) bench.error("lane %d reports tap %d but the cell is at %d", lane, tap, bench.tap_[lane]);
      if (position < 30 || position > 50) bench.error("lane %d sampled %d taps into the unit interval", lane, position);
    }
    bool up = bench.wait_link_up(50.0);
    check(bench, up, "link did not come up");
    check(bench, bench.resync(5.0), "resync snapshot not taken");
    bench.run_for(2.0);
    check(bench, top.receive_trained && top.clock_present, "supervisor does not report a trained link");
    report(tally, bench, "training, eye centring and deskew", errors, trained && up);
  }

  // XON follows the host's idle words
  {
    int errors = bench.errors_;
    bench.host_xon_ = false;
    bench.run_for(1.0);
    bool off = !top.host_xon;
    bench.host_xon_ = true;
    bench.run_for(1.0);
    bool on = top.host_xon;
    report(tally, bench, "XON level from idle words", errors, check(bench, off && on, "XON did not follow"));
  }

  // bad control CRC is dropped and counted
  {
    int errors = bench.errors_;
    unsigned crc_errors = top.control_crc_errors, losses = top.framing_losses;
    for (int index = 0; index < 3; index++) bench.queue_word(control_word(0x5C, 1, true));
    bench.run_for(3.0);
    bool counted = top.control_crc_errors == crc_errors + 3;
    bool kept = top.framing_losses == losses && top.link_up;
    check(bench, counted, "bad control CRC not counted three times");
    check(bench, kept, "bad control CRC caused a framing loss");
    report(tally, bench, "bad control CRC dropped and counted", errors, counted && kept);
  }

  // eight pages go to eight idle engines
  {
    int errors = bench.errors_;
    bench.hold_releases_ = true;
    std::vector<uint32_t> ids;
    for (int index = 0; index < 8; index++) ids.push_back(bench.queue_page({}, {0x00}));
    bool done = bench.wait_idle(200.0);
    unsigned engines = 0;
    for (auto id : ids) engines |= 1u << bench.expected_[id].engine;
    check(bench, done, "pages did not complete");
    check(bench, engines == 0xFF, "eight pages did not use eight engines");
    report(tally, bench, "eight pages to eight idle engines, data and CRC", errors, done && engines == 0xFF);
  }

  // fill every slot, then one page beyond the credit
  {
    int errors = bench.errors_;
    std::vector<uint32_t> ids;
    for (int index = 0; index < 8; index++) ids.push_back(bench.queue_page({}, {0x00}));
    bool done = bench.wait_idle(200.0);
    bool full = top.slot_occupied == 0xFFFF;
    bool alternate = true;
    for (auto id : ids) alternate &= bench.expected_[id].slot == 1;
    check(bench, done && full, "sixteen slots are not occupied");
    check(bench, alternate, "second pages did not take slot 1");
    report(tally, bench, "all sixteen slots in 0,1 order", errors, done && full && alternate);

    errors = bench.errors_;
    unsigned dispatch = top.dispatch_errors, losses = top.framing_losses;
    uint32_t extra = bench.queue_page({}, {}, false, true);
    bench.run_until([&] { return !top.rx_trained; }, 20.0);
    bench.run_for(3.0);
    bool counted = top.dispatch_errors == dispatch + 1 && top.framing_losses == losses + 1;
    check(bench, counted, "page without a free slot not counted as a dispatch error and framing loss");
    check(bench, !bench.expected_[extra].claimed, "page without a free slot was claimed");
    bool up = bench.wait_link_up(400.0);
    check(bench, up, "link did not retrain");
    report(tally, bench, "page without credit is a counted framing loss", errors, counted && up);

    // a release reopens exactly that slot
    errors = bench.errors_;
    bench.release_at_[2 * 5 + 0] = bench.now_;
    bench.run_until([&] { return !((top.slot_occupied >> 10) & 1); }, 5.0);
    uint32_t reopened = bench.queue_page({}, {0x00});
    bool ok = bench.wait_page(reopened, 100.0);
    ok = ok && bench.expected_[reopened].engine == 5 && bench.expected_[reopened].slot == 0;
    check(bench, ok, "page did not go to the released slot");
    report(tally, bench, "core release reopens the slot", errors, ok);
    bench.release_all();
  }

  // an idle engine is preferred to the next one in turn
  {
    int errors = bench.errors_;
    bench.hold_releases_ = true;
    for (int index = 0; index < 9; index++) bench.queue_page({}, {0x00});
    bool done = bench.wait_idle(200.0);
    int turn = bench.last_claim_engine_;
    int idle = (turn + 4) % ENGINES;
    bench.release_at_[2 * idle] = bench.now_;
    bench.run_until([&] { return !((top.slot_occupied >> (2 * idle)) & 1); }, 5.0);
    uint32_t page = bench.queue_page({}, {0x00});
    bool ok = bench.wait_page(page, 100.0) && done;
    ok = ok && bench.expected_[page].engine == idle && bench.expected_[page].slot == 1;
    check(bench, ok, "page did not go to the idle engine");
    report(tally, bench, "idle engine preferred to round-robin order", errors, ok);
    bench.release_all();
  }

  // end word checks, opcode and back-to-back frames
  {
    int errors = bench.errors_;
    Request bad_crc;
    bad_crc.corrupt_payload = true;
    uint32_t crc_page = bench.queue_page(bad_crc, {0x11});
    Request bad_opcode;
    bad_opcode.opcode = 0x07;
    uint32_t opcode_page = bench.queue_page(bad_opcode, {0x13});
    Request sender_error;
    sender_error.end_code = 0xE1;
    uint32_t e1_page = bench.queue_page(sender_error, {0x11});
    uint32_t good_page = bench.queue_page({}, {0x00});
    bool done = bench.wait_idle(200.0);
    bool ok = done && bench.expected_[crc_page].status == 0x11 && bench.expected_[opcode_page].status == 0x13 &&
              bench.expected_[e1_page].status == 0x11 && bench.expected_[good_page].status == 0x00;
    check(bench, ok, "end word statuses wrong");
    report(tally, bench, "payload CRC error 0x11, opcode 0x13, sender error, back-to-back frames", errors, ok);
  }

  // unknown end code: framing loss, the page ends with 0x12
  {
    int errors = bench.errors_;
    unsigned losses = top.framing_losses;
    Request request;
    request.end_code = 0x55;
    uint32_t page = bench.queue_page(request, {0x12});
    bool completed = bench.wait_page(page, 100.0);
    bench.run_for(3.0);
    bool counted = top.framing_losses == losses + 1;
    bool up = bench.wait_link_up(400.0);
    bool ok = completed && counted && up;
    check(bench, ok, "unknown end code did not end the page with 0x12 and retrain");
    report(tally, bench, "unknown end code: framing loss, page 0x12", errors, ok);
  }

  // threshold latched at the claim
  {
    int errors = bench.errors_;
    top.threshold = 1000;
    bool seen_claim = false;
    uint32_t page = bench.queue_page({}, {0x00});
    bench.on_word_ = [&](uint32_t id, int index) {
      if (id == page && index == 400) { top.threshold = 2000; seen_claim = bench.expected_[page].claimed; }
    };
    bool done = bench.wait_page(page, 100.0);
    bench.on_word_ = nullptr;
    bool ok = done && seen_claim && bench.expected_[page].threshold == 1000;
    check(bench, ok, "threshold not latched at the claim");
    top.threshold = 3584;
    report(tally, bench, "threshold latched at the claim", errors, ok);
  }

  // framing losses that must not claim a slot
  struct LossCase {
    const char* name;
    std::function<void(Request&)> change;
  };
  std::vector<LossCase> loss_cases = {
    {"bad header CRC", [](Request& request) { request.bad_header_crc = true; }},
    {"bad payload length", [](Request& request) { request.length = 4095; }},
    {"start word with a flipped code bit", [](Request& request) { request.flip_start_code = true; }},
    {"start word with a flipped CRC bit", [](Request& request) { request.flip_start_crc = true; }},
  };
  for (auto& loss : loss_cases) {
    int errors = bench.errors_;
    unsigned losses = top.framing_losses;
    Request request;
    loss.change(request);
    uint32_t page = bench.queue_page(request, {}, false, true);
    bool dropped = bench.run_until([&] { return !top.rx_trained; }, 20.0);
    bench.run_for(3.0);
    check(bench, dropped && top.framing_losses == losses + 1, "no framing loss counted");
    bool up = bench.wait_link_up(400.0);
    uint32_t after = bench.queue_page({}, {0x00});
    bool next_ok = bench.wait_page(after, 100.0);
    check(bench, up && next_ok, "link did not recover");
    check(bench, !bench.expected_[page].claimed, "page was claimed");
    report(tally, bench, std::string(loss.name) + ": framing loss, no claim", errors, dropped && up && next_ok);
  }

  // training word while the link is up
  {
    int errors = bench.errors_;
    unsigned losses = top.framing_losses;
    bench.queue_word(training_word(true, 3));
    bool dropped = bench.run_until([&] { return !top.rx_trained; }, 5.0);
    bench.run_for(3.0);
    bool up = bench.wait_link_up(400.0);
    bool ok = dropped && up && top.framing_losses == losses + 1;
    check(bench, ok, "training word in normal operation not a framing loss");
    report(tally, bench, "training word in normal operation", errors, ok);
  }

  // The host's locked words still in flight when the receiver has trained
  // again, such as the tail of the host's previous training, must not count
  // the host as trained. The host stops its locked words a few words after
  // the receiver trains. A skipped sequence number then makes a framing loss,
  // so the receiver trains once more for the next case.
  {
    int errors = bench.errors_;
    bench.host_hold_training_ = true;
    bench.queue_word(training_word(true, 3));
    bool ok = true;
    for (int tail : {0, 3, -1}) {
      bool dropped = bench.run_until([&] { return !top.rx_trained; }, 5.0);
      bench.host_locked_budget_ = -1;
      bench.tail_after_training_ = tail;
      bench.host_trained_rises_ = 0;
      bool retrained = bench.run_until([&] { return top.rx_trained; }, 1000.0);
      bench.run_for(2.0);
      ok = ok && dropped && retrained;
      check(bench, dropped && retrained, "receiver did not retrain");
      if (tail < 0) {
        check(bench, top.host_trained && bench.host_trained_rises_ == 1,
              "host not counted as trained after a full run of locked words");
        std::printf("  locked words without a break: host counted as trained %d times\n", bench.host_trained_rises_);
      } else {
        if (bench.host_trained_rises_ != 0)
          bench.error("locked words in flight with %d more sent counted the host as trained", tail);
        std::printf("  locked words in flight and %d more, then unlocked: host counted as trained %d times\n", tail,
                    bench.host_trained_rises_);
        bench.host_sequence_++;
      }
    }
    bench.tail_after_training_ = -1;
    bench.host_hold_training_ = false;
    bool up = bench.wait_link_up(50.0);
    check(bench, up, "link did not come up after the host's locked words");
    report(tally, bench, "locked training words left in flight do not count the host as trained", errors, ok && up);
  }

  // clock stop at every phase of a frame while other slots are busy
  const std::vector<int> phases = {0, 2, 4, 8, 20, 40, 300, 822, 823, 824, 826, 850};
  for (int phase : phases) {
    int errors = bench.errors_;
    bench.hold_releases_ = true;
    uint32_t busy_a = bench.queue_page({}, {0x00});
    uint32_t busy_b = bench.queue_page({}, {0x00});
    bool busy = bench.wait_idle(100.0);
    unsigned losses = top.clock_losses;

    std::vector<uint8_t> statuses = {0x12};
    if (phase >= 824) statuses.push_back(0x00);
    bool unclaimed_allowed = phase <= 20;
    uint32_t page = bench.queue_page({}, statuses, unclaimed_allowed, phase <= 4);
    bool stopped = false;
    uint64_t stop_time = 0;
    bench.on_word_ = [&](uint32_t id, int index) {
      if (id == page && index == std::min(phase, FRAME_WORDS - 1) && !stopped && phase < FRAME_WORDS) {
        bench.host_clock_on_ = false;
        stopped = true;
        stop_time = bench.now_;
      }
    };
    if (phase >= FRAME_WORDS) {
      bench.run_until([&] { return bench.queue_.empty(); }, 20.0);
      bench.run_for((phase - FRAME_WORDS + 1) * 0.008);
      bench.host_clock_on_ = false;
      stopped = true;
      stop_time = bench.now_;
    } else {
      bench.run_until([&] { return stopped; }, 20.0);
    }
    bench.on_word_ = nullptr;
    bool detected = bench.run_until([&] { return top.receive_down; }, 5.0);
    double detect_us = (bench.receive_down_at_ - stop_time) / 1e6;
    bench.run_for(4.0);
    bench.host_clock_on_ = true;
    bench.host_training_ = true;
    bench.queue_.clear();
    double return_time = bench.now_us();
    bool retrained = bench.run_until([&] { return top.rx_trained; }, 1000.0);
    double retrain_us = bench.now_us() - return_time;
    check(bench, retrained && retrain_us < 1000.0, "receiver not trained within 1 ms of the clock's return");
    bool up = bench.wait_link_up(500.0);
    bench.run_for(3.0);

    const Expectation& cut = bench.expected_[page];
    bool settled = cut.claimed ? cut.completed : cut.may_be_unclaimed;
    bool held = bench.expected_[busy_a].status == 0x00 && bench.expected_[busy_b].status == 0x00 &&
                __builtin_popcount(top.slot_occupied) >= 2;
    check(bench, busy, "busy pages did not complete");
    check(bench, detected && detect_us < 2.0, "clock loss not seen within 2 us");
    check(bench, top.clock_losses == losses + 1, "clock loss not counted once");
    check(bench, up, "link did not retrain after the clock returned");
    check(bench, settled, "cut page neither completed nor legitimately unclaimed");
    check(bench, held, "busy slots changed by the clock loss");
    bench.release_all();
    uint32_t after = bench.queue_page({}, {0x00});
    bool next_ok = bench.wait_page(after, 100.0);
    check(bench, next_ok, "page after the clock loss failed");
    char name[160];
    std::snprintf(name, sizeof name,
                  "clock stop at frame word %d: loss seen in %.2f us, retrained in %.1f us, page %s", phase,
                  detect_us, retrain_us,
                  !cut.claimed ? "not claimed" : !cut.completed ? "claimed, never completed" :
                  cut.status == 0 ? "completed 0x00" : "completed 0x12");
    report(tally, bench, name, errors, busy && detected && up && settled && held && next_ok);
  }

  // core reset while a page arrives and other slots are busy
  {
    int errors = bench.errors_;
    bench.hold_releases_ = true;
    uint32_t busy = bench.queue_page({}, {0x00});
    bool done = bench.wait_page(busy, 100.0);
    uint32_t page = bench.queue_page({}, {0x00});
    bool hit = false;
    bench.on_word_ = [&](uint32_t id, int index) {
      if (id == page && index == 300) hit = true;
    };
    bench.run_until([&] { return hit; }, 20.0);
    bench.on_word_ = nullptr;
    bool claimed = bench.expected_[page].claimed;
    uint64_t end_sent = UINT64_MAX;
    bench.on_word_ = [&](uint32_t id, int index) {
      if (id == page && index == FRAME_WORDS - 1) end_sent = bench.now_;
    };
    bench.core_reset_pulse();
    bool emptied = bench.run_until([&] { return top.slot_occupied == 0; }, 1.0);
    bool resynced = bench.resync(20.0);
    check(bench, resynced, "resync snapshot not taken after the core reset");
    check(bench, bench.capture_at_ > end_sent,
          "snapshot taken while the cut frame still owed its complete event");
    bench.on_word_ = nullptr;
    bench.run_until([&] { return bench.queue_.empty(); }, 20.0);
    bench.run_for(5.0);
    bench.hold_releases_ = false;
    uint32_t after = bench.queue_page({}, {0x00});
    bool next_ok = bench.wait_page(after, 100.0);
    bool ok = done && claimed && emptied && resynced && next_ok && !bench.expected_[page].completed &&
              bench.expected_[after].slot == 0 && top.link_up;
    check(bench, ok, "core reset did not empty the slots or the next page failed");
    report(tally, bench, "core reset in mid-frame drops its pages, next page in slot 0", errors, ok);
  }

  // soft receive reset in mid-frame
  {
    int errors = bench.errors_;
    unsigned clock_losses = top.clock_losses;
    uint32_t page = bench.queue_page({}, {0x12});
    bool hit = false;
    bench.on_word_ = [&](uint32_t id, int index) {
      if (id == page && index == 500) { top.soft_receive_reset = 1; hit = true; }
    };
    bench.run_until([&] { return hit; }, 20.0);
    bench.on_word_ = nullptr;
    bench.run_for(2.0);
    top.soft_receive_reset = 0;
    bool completed = bench.wait_page(page, 10.0);
    bool up = bench.wait_link_up(500.0);
    uint32_t after = bench.queue_page({}, {0x00});
    bool next_ok = bench.wait_page(after, 100.0);
    bool ok = completed && up && next_ok && bench.expected_[page].status == 0x12 && top.clock_losses == clock_losses;
    check(bench, ok, "soft receive reset did not end the page with 0x12 and retrain");
    report(tally, bench, "soft receive reset in mid-frame", errors, ok);
  }

  // Request a resync snapshot at every cycle around a header's acceptance.
  // A page claimed from a header accepted before the snapshot must be listed
  // and counted, and complete before the snapshot is taken. A claim still
  // crossing when it is taken must be dropped, neither listed nor counted.
  std::printf("link_rx: resync snapshot around a header's acceptance\n");
  for (int index = 0; index <= 40; index++) {
    int errors = bench.errors_;
    bench.hold_releases_ = false;
    bench.run_until([&] { return bench.queue_.empty() && top.slot_occupied == 0; }, 20.0);
    unsigned count_before = top.header_count;
    bench.claim_strobe_at_ = 0;
    uint32_t page = bench.queue_page({}, {0x00}, true);
    bool requested = false;
    bench.on_word_ = [&](uint32_t id, int word) {
      if (id == page && word == index && !requested) { top.snapshot_request = 1; requested = true; }
    };
    bench.run_until([&] { return requested; }, 20.0);
    bench.on_word_ = nullptr;
    bool taken = bench.resync(20.0);
    bench.wait_page(page, 20.0);
    bench.run_until([&] { return bench.queue_.empty(); }, 20.0);
    bench.run_for(1.0);
    const Expectation& record = bench.expected_[page];
    int entry = 2 * record.engine + record.slot;
    bool before = bench.claim_strobe_at_ != 0 && bench.claim_strobe_at_ < bench.capture_at_;
    bool listed = record.claimed && ((bench.snapshot_occupied_ >> entry) & 1);
    bool counted = bench.snapshot_count_ == ((count_before + 1) & 0xFFF);
    bool settled = record.claimed ? record.completed : true;
    check(bench, taken && settled, "snapshot not acknowledged or claimed page not completed");
    if (listed != counted) bench.error("snapshot lists page %08x %s counting its header", page, listed ? "without" : "while");
    if (before && record.claimed && !listed)
      bench.error("page %08x accepted before the snapshot and claimed, but not listed", page);
    if (!before && listed) bench.error("page %08x accepted after the snapshot but listed", page);
    if (listed && !((bench.captured_complete_ >> entry) & 1))
      bench.error("snapshot taken while page %08x still owed its complete event", page);
    char name[160];
    std::snprintf(name, sizeof name, "snapshot requested at frame word %d: header %s the snapshot, page %s", index,
                  before ? "before" : "after", listed ? "listed" : record.claimed ? "claimed, not listed" : "dropped");
    report(tally, bench, name, errors, taken && settled);
  }

  // With the core clock held through the whole clock loss, the slot claimed
  // before the loss cannot yet complete with 0x12, so the supervisor must not
  // count the receive clock as back.
  {
    int errors = bench.errors_;
    bench.hold_releases_ = false;
    bench.run_until([&] { return bench.queue_.empty() && top.slot_occupied == 0; }, 20.0);
    uint32_t page = bench.queue_page({}, {0x12});
    bool stopped = false;
    bench.on_word_ = [&](uint32_t id, int index) {
      if (id == page && index == 300 && !stopped) {
        bench.host_clock_on_ = false;
        bench.core_clock_on_ = false;
        stopped = true;
      }
    };
    bench.run_until([&] { return stopped; }, 20.0);
    bench.on_word_ = nullptr;
    bool claimed = bench.expected_[page].claimed;
    bool detected = bench.run_until([&] { return top.receive_down; }, 5.0);
    bench.run_for(4.0);
    bench.host_clock_on_ = true;
    bench.host_training_ = true;
    bench.queue_.clear();
    bench.run_for(20.0);
    bool held = top.receive_down;
    bench.core_clock_on_ = true;
    bool completed = bench.wait_page(page, 10.0);
    bool released = bench.run_until([&] { return !top.receive_down; }, 10.0);
    bool up = bench.run_until([&] { return top.rx_trained; }, 1000.0) && bench.wait_link_up(500.0);
    bench.release_all();
    uint32_t after = bench.queue_page({}, {0x00});
    bool next_ok = bench.wait_page(after, 100.0);
    check(bench, claimed && detected, "page not claimed before the clock stop or loss not seen");
    check(bench, held, "receive clock counted as back while the core had not completed the claimed slot");
    check(bench, completed && bench.expected_[page].status == 0x12, "claimed page did not complete with 0x12");
    check(bench, released && up && next_ok, "link did not come back after the slot completed");
    report(tally, bench, "core clock held through a clock loss: receive clock back only after the slot completes",
           errors, claimed && held && completed && up && next_ok);
  }

  // every claim completed exactly once
  {
    int errors = bench.errors_;
    bench.release_all();
    int open = 0;
    for (auto& entry : bench.expected_)
      if (entry.second.claimed && !entry.second.completed && !entry.second.lost_in_core_reset) open++;
    check(bench, open == 0, "claimed pages left without completion");
    std::printf("  %d claims, %d completions, %d releases\n", bench.claims_, bench.completions_, bench.released_);
    report(tally, bench, "every accepted page completed exactly once", errors, open == 0);
  }

  std::printf("%d passed, %d failed\n", tally.passed, tally.failed);
  return tally.failed == 0 ? 0 : 1;
}
