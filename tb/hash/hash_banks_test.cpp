// Hash unit testbench
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vhash_banks_tb.h"
#include "verilated.h"

namespace {

constexpr int kStreams = 8;
constexpr int kPairs = kStreams / 2;
constexpr int kBanks = 16;
constexpr int kRows = 1024;
constexpr int kHashes = 2048;
constexpr int kResultLatency = 4;
constexpr int kInsertDelay = 12;
constexpr int kCredits = 8;
constexpr int kEpochs = 4;
constexpr int kClearCycles = 512;
constexpr int kHistory = 32;
constexpr int kSettleCycles = 3;
constexpr int kEpochWait = 7;
#ifndef HAND_BACK
#define HAND_BACK 1
#endif
constexpr bool kHandBack = HAND_BACK != 0;

constexpr int kSlotIdle = 0;
constexpr int kSlotWatch = 1;
constexpr int kSlotFlight = 2;
constexpr int kTagInPass = 2;
constexpr int kTags = 16;

// Read and write bit fields of Verilator signals
template <typename T>
uint32_t get_bits(const T& signal, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t word;
    if constexpr (std::is_integral_v<T>)
      word = static_cast<uint32_t>(static_cast<uint64_t>(signal) >> (bit & ~31));
    else
      word = signal[bit / 32];
    value |= static_cast<uint64_t>((word >> (bit % 32)) & 1u) << i;
  }
  return static_cast<uint32_t>(value);
}

template <typename T>
void set_bits(T& signal, int lsb, int width, uint32_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t one = (value >> i) & 1u;
    if constexpr (std::is_integral_v<T>) {
      signal = static_cast<T>((signal & ~(static_cast<T>(1) << bit)) | (static_cast<T>(one) << bit));
    } else {
      signal[bit / 32] = (signal[bit / 32] & ~(1u << (bit % 32))) | (one << (bit % 32));
    }
  }
}

int bank_of(int stream, int hash) { return (hash & 15) ^ (2 * stream); }
int row_of(int stream, int hash) { return (stream << 7) | (hash >> 4); }
int hash_of(int stream, int bank, int row) { return ((row & 127) << 4) | (bank ^ (2 * stream)); }

// One queue entry as the engine issued it
struct Entry {
  bool zero = false;
  int position = 0;
  int hash = 0;
  int epoch = 0;
  int page = 0;
  int keep = -1;  // -1 random, 0 squash, 1 keep
  bool directed = false;
};

struct Expected {
  uint64_t due = 0;
  uint64_t grant = 0;
  bool zero = false;
  bool second = false;
  int position = 0;
  int epoch = 0;
  bool defined = true;
  bool hit = false;
  int candidate = 0;
};

// A lookup granted by a bank, head (kind 0) or second (kind 1), with its booked insert
struct GrantRecord {
  bool granted = false;
  int bank = 0;
  int hash = 0;
  int position = 0;
  int page = 0;
  bool keep = false;
  bool sent_keep = false;
  bool hit = false;
  int candidate = 0;
  bool defined = true;
  Entry entry;
};

// An insert decision the engine sends, naming its grant
struct Decision {
  uint64_t cycle = 0;
  uint64_t grant = 0;
  int kind = 0;
  int position = 0;
};

// Reference of one stream's queue: the arrival registers, the entries and
// what the last presentation is waiting for
struct QueueModel {
  bool arrival_valid = false;
  Entry arrival;
  int arrival_epoch = 0;
  bool skip = false;
  int skip_position = 0;
  std::deque<Entry> entries;
  int epoch = 0;
  int bound = 0;
  int in_flight = 0;
  bool outcome_void = false;
  bool grant_head = false;
  bool grant_second = false;

  // the last presentation
  bool head_valid = false;
  bool second_valid = false;
  Entry head;
  Entry second;
  int presented_epoch = 0;
  bool presented_lookup = false;
  bool zero_head_taken = false;
  bool zero_second = false;
  bool clear_seen = false;

  // registered outputs expected in the next cycle
  int credit = 0;
  int credit_epoch = 0;
  bool conflict = false;

  // the engine registers of this cycle, taken at the clock edge
  bool next_valid = false;
  Entry next_entry;
  int next_epoch = 0;
  bool next_skip = false;
  int next_skip_position = 0;
};

// Engine stand-in: issues pages of positions against its credits
struct Engine {
  enum State { kIdle, kRun, kDrain, kOff, kDirected };
  State state = kOff;
  int epoch = 0;
  int credits = kCredits;
  int page = 0;
  int pages = 0;
  int next_position = 0;
  int lookups_left = 0;
  uint64_t last_grant = 0;
  uint64_t page_end_cycle = 0;
  uint64_t epoch_change_cycle = 0;
  std::vector<int> pool;
  std::deque<Entry> script;  // directed requests, one a cycle

  // traffic shape
  double issue_probability = 1.0;
  double keep_probability = 0.7;
  double zero_probability = 0.1;
  double skip_probability = 0.03;
  double restart_probability = 0.01;
  double abort_probability = 0.0005;
  int min_lookups = 20;
  int max_lookups = 300;
  int min_pool = 4;
  int max_pool = 300;
  int page_limit = -1;
  std::vector<int> target_banks;  // empty means any bank
  bool alternate_banks = false;   // never the bank of the position before
  int last_bank = -1;
  std::vector<int> fixed_pool;    // used on every page when set

  // statistics, counted per presentation
  uint64_t lookup_cycles = 0;
  uint64_t lookup_grants = 0;
  uint64_t second_lookups = 0;
  uint64_t second_grants = 0;
  uint64_t discards = 0;
  uint64_t wait = 0;
  uint64_t longest_wait = 0;
  uint64_t credit_stalls = 0;
  uint64_t refusals = 0;
  uint64_t own_refusals = 0;
  uint64_t issued = 0;
  uint64_t run_cycles = 0;
  uint64_t ready_wait = 0;
};

// Event counts that show the queue rules were exercised
struct Coverage {
  uint64_t flushed = 0;
  uint64_t flushes_with_entries = 0;
  uint64_t skip_dropped = 0;
  uint64_t skip_dropped_arriving = 0;
  uint64_t held_heads = 0;
  uint64_t zero_grants = 0;
  uint64_t zero_between = 0;
  uint64_t old_epoch_results = 0;
  uint64_t hand_backs = 0;
  uint64_t squashed_bookings = 0;
  uint64_t arrival_grants = 0;
  uint64_t pairs_taken = 0;
  uint64_t discards = 0;
  uint64_t voided = 0;
  uint64_t same_row_pairs = 0;
  uint64_t misnamed_keeps = 0;
  uint64_t colliding_reads = 0;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : rng_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vhash_banks_tb>(context_.get());
    for (auto& table : table_) table.assign(kHashes, -1);
  }

  ~Bench() { top_->final(); }

  int errors = 0;
  uint64_t cycle = 0;

  // results counted by their distance from the grant
  struct Timing {
    std::array<uint64_t, 2> on_time{};
    uint64_t early = 0;
    uint64_t late = 0;
    uint64_t wrong = 0;
  } timing;
  std::array<Engine, kStreams> engines;
  Coverage coverage;

  // observations of the last cycle
  std::array<bool, kStreams> granted{};
  bool clear_done = false;
  std::array<bool, kStreams> ready{};
  uint64_t pass_finishes = 0;
  uint64_t stale_erases_checked = 0;
  int watch_bank = -1;
  int watch_row = -1;
  int watch_writes = 0;

  // the grant cycle of each stream's first head taken since the array was cleared
  std::array<uint64_t, kStreams> first_take{};

  // the last directed grant, for the sweep tests
  bool directed_granted = false;
  uint64_t directed_grant_cycle = 0;
  int phase_bank = -1;
  int phase_slot = -1;
  int phase_at_grant = -99;

  Vhash_banks_tb& top() { return *top_; }
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }
  int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }

  // phase of the current cycle: stream s presents when it equals s % 2
  int phase() const { return static_cast<int>((cycle - reset_release_) & 1u); }

  void error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    errors++;
    if (errors <= 20) {
      va_list args;
      va_start(args, format);
      std::printf("    ERROR at cycle %llu: ", static_cast<unsigned long long>(cycle));
      std::vprintf(format, args);
      std::printf("\n");
      va_end(args);
    }
  }

  // Hold reset for a few cycles, optionally with requests still arriving
  void reset(int cycles, bool keep_requests) {
    top_->core_reset = 1;

    // Clear the engines' arrival registers with the reset. A credit left in
    // them would be counted in epoch 0 after the reset and leave the stream
    // holding more than 8.
    for (int s = 0; s < kStreams; s++) {
      credit_pipe_[s].fill(0);
      credit_epoch_pipe_[s].fill(0);
      seen_pipe_[s].fill(Seen{});
    }

    for (int i = 0; i < cycles; i++) {
      drive(keep_requests);
      top_->core_clk = 0;
      top_->eval();
      for (int k = 0; k < kBanks; k++)
        if (get_bits(top_->debug_bank_grant, 8 * k, 8) != 0) error("grant during reset");
      if (top_->table_ready != 0 || top_->clear_done) error("ready during reset");
      if (top_->result_valid != 0) error("result during reset");
      if (get_bits(top_->credit_count, 0, 32) != 0) error("credit during reset");
      top_->core_clk = 1;
      top_->eval();
      cycle++;
    }
    top_->core_clk = 0;
    top_->eval();
    top_->core_reset = 0;
    top_->eval();
    for (auto& table : table_) table.assign(kHashes, -1);
    for (auto& queue : expected_) queue.clear();
    missed_.fill(false);
    for (auto& row : history_)
      for (auto& stream : row) stream.fill(GrantRecord{});
    for (auto& model : model_) model = QueueModel{};
    for (auto& list : decisions_) list.clear();
    for (auto& engine : engines) {
      if (engine.state != Engine::kOff) engine.state = Engine::kIdle;
      engine.epoch = 0;
      engine.credits = kCredits;
      engine.script.clear();
      engine.page_end_cycle = cycle;
      engine.epoch_change_cycle = cycle;
    }
    for (auto& seen : seen_) seen = Seen{};
    pending_page_end_.fill(false);
    clear_done = false;
    ready.fill(false);
    last_result_zero_.fill(false);
    for (auto& bank : last_pair_) bank.fill(kPairs - 1);
    for (auto& bank : expected_request_) bank = 0;
    reset_release_ = cycle;
  }

  // Run one clock cycle with all checks
  void step() {
    drive(false);
    top_->core_clk = 0;
    top_->eval();
    observe();
    top_->core_clk = 1;
    top_->eval();
    cycle++;
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) step();
  }

  // Wait for the post-reset clear and check its length
  void wait_clear() {
    uint64_t start = cycle;
    while (!top_->clear_done && cycle - start < 2000) step();
    if (!top_->clear_done) error("clear never finished");
    uint64_t length = cycle - reset_release_;
    if (length != kClearCycles)
      error("clear_done rose %llu cycles after reset, expected %d", static_cast<unsigned long long>(length),
            kClearCycles);
  }

  // Stop every engine and let queues, results and inserts drain
  void quiesce() {
    for (auto& engine : engines) {
      engine.state = Engine::kOff;
      engine.script.clear();
    }
    run(kInsertDelay + kResultLatency + 12);
    for (int i = 0; i < 2000 && !drained(); i++) step();
    for (int s = 0; s < kStreams; s++) {
      if (!model_[s].entries.empty()) error("stream %d queue not empty after drain", s);
      if (!expected_[s].empty()) error("stream %d results still expected after drain", s);
    }
  }

  // Queue a directed request of one stream for the next cycle
  void issue(int stream, int hash, int position, int keep, bool zero = false) {
    Engine& engine = engines[stream];
    engine.state = Engine::kDirected;
    Entry entry;
    entry.zero = zero;
    entry.hash = hash;
    entry.position = position;
    entry.keep = keep;
    entry.directed = true;
    engine.script.push_back(entry);
    directed_granted = false;
  }

  // Issue one directed lookup and wait for its grant
  bool issue_and_wait(int stream, int hash, int position, int keep, int limit = 200) {
    issue(stream, hash, position, keep);
    for (int i = 0; i < limit && !directed_granted; i++) step();
    return directed_granted;
  }

  // Begin a directed page: the model table starts empty
  void begin_page(int stream) {
    engines[stream].page++;
    table_[stream].assign(kHashes, -1);
  }

  // End a directed page and wait until the stream may start the next one
  void end_page(int stream) {
    Engine& engine = engines[stream];
    engine.script.clear();
    run(kInsertDelay + 3);
    pending_page_end_[stream] = true;
    change_epoch(stream);
    uint64_t end = cycle;
    step();
    while (cycle < end + kEpochWait + kSettleCycles || !seen_[stream].ready || !engine_credits_back(stream)) step();
  }

  bool engine_credits_back(int stream) const { return engines[stream].credits == kCredits; }

  bool drained() const {
    for (int s = 0; s < kStreams; s++)
      if (!queue_empty(s) || !expected_[s].empty()) return false;
    return true;
  }

  bool queue_empty(int stream) const {
    return model_[stream].entries.empty() && !model_[stream].arrival_valid && !model_[stream].next_valid;
  }

  // the model table entry of a stream's hash, -1 when empty
  int table_entry(int stream, int hash) const { return table_[stream][hash]; }

  std::array<int, kBanks> read_row(int row) {
    top_->debug_row = row;
    top_->eval();
    std::array<int, kBanks> entries{};
    for (int k = 0; k < kBanks; k++) entries[k] = get_bits(top_->debug_entry, 18 * k, 18);
    return entries;
  }

  int slot_state(int bank, int slot) { return get_bits(top_->debug_slot_state, 4 * bank + 2 * slot, 2); }
  int slot_row(int bank, int slot) { return get_bits(top_->debug_slot_row, 20 * bank + 10 * slot, 10); }
  int slot_count(int bank, int slot) { return get_bits(top_->debug_slot_count, 8 * bank + 4 * slot, 4); }
  int slot_age(int bank, int slot) { return get_bits(top_->debug_slot_age, 8 * bank + 4 * slot, 4); }
  bool slot_stale(int bank, int slot) { return get_bits(top_->debug_slot_stale, 2 * bank + slot, 1); }
  bool ram_write(int bank, int port) { return get_bits(top_->debug_ram_write, 2 * bank + port, 1); }
  int ram_address(int bank, int port) { return get_bits(top_->debug_ram_address, 20 * bank + 10 * port, 10); }
  int tag_state(int stream, int tag) { return get_bits(top_->debug_tag_state, 2 * kTags * stream + 2 * tag, 2); }

  // the phase of a watched sweep slot: its flight count, 0 about to read, -1 early in its watch
  int slot_phase(int bank, int slot) {
    int state = slot_state(bank, slot);
    if (state == kSlotFlight) return slot_count(bank, slot);
    if (state == kSlotWatch) return slot_age(bank, slot) >= kInsertDelay - 1 ? 0 : -1;
    return -99;
  }

 private:
  // What an engine's arrival registers saw two cycles before the request register
  struct Seen {
    bool ready = false;
    bool clear_done = false;
  };

  std::mt19937_64 rng_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vhash_banks_tb> top_;
  std::array<std::vector<int>, kStreams> table_;
  std::array<std::deque<Expected>, kStreams> expected_;
  std::array<std::array<std::array<GrantRecord, 2>, kStreams>, kHistory> history_;
  std::array<QueueModel, kStreams> model_;
  std::array<std::deque<Decision>, kStreams> decisions_;
  std::array<bool, kStreams> pending_page_end_{};
  std::array<std::array<int, 2>, kStreams> credit_pipe_{};
  std::array<std::array<int, 2>, kStreams> credit_epoch_pipe_{};
  std::array<std::array<Seen, 2>, kStreams> seen_pipe_{};
  std::array<Seen, kStreams> seen_{};
  std::array<bool, kStreams> last_result_zero_{};
  std::array<bool, kStreams> missed_{};
  std::array<uint64_t, kStreams> missed_grant_{};
  std::array<std::array<int, 2>, kBanks> last_pair_{};
  std::array<uint32_t, kBanks> expected_request_{};
  uint64_t reset_release_ = 0;

  GrantRecord& record(uint64_t grant, int stream, int kind) { return history_[grant % kHistory][stream][kind]; }

  void change_epoch(int s) {
    Engine& engine = engines[s];
    engine.epoch = (engine.epoch + 1) % kEpochs;
    engine.credits = kCredits;
    engine.epoch_change_cycle = cycle;
  }

  int draw_hash(Engine& engine, int stream) {
    int hash = engine.pool[pick(0, static_cast<int>(engine.pool.size()) - 1)];
    std::vector<int> banks = engine.target_banks;
    if (engine.alternate_banks) {
      if (banks.empty())
        for (int k = 0; k < kBanks; k++) banks.push_back(k);
      banks.erase(std::remove(banks.begin(), banks.end(), engine.last_bank), banks.end());
    }
    if (!banks.empty()) {
      int bank = banks[pick(0, static_cast<int>(banks.size()) - 1)];
      hash = (hash & ~15) | (bank ^ (2 * stream));
    }
    engine.last_bank = bank_of(stream, hash);
    return hash;
  }

  // Form the engine's output registers for this cycle
  void drive(bool keep_requests) {
    uint32_t valid = 0, zero = 0, skip = 0, keep = 0, second = 0, page_end = 0;
    for (int s = 0; s < kStreams; s++) {
      Engine& engine = engines[s];

      // take the credits and table_ready that reached the engine's arrival registers
      int slot = static_cast<int>(cycle % 2);
      if (credit_epoch_pipe_[s][slot] == engine.epoch) engine.credits += credit_pipe_[s][slot];
      credit_pipe_[s][slot] = 0;
      seen_[s] = seen_pipe_[s][slot];
      if (engine.credits > kCredits) error("stream %d holds %d credits", s, engine.credits);

      Entry request;
      bool issue = false;
      bool skip_now = false;
      int skip_at = 0;
      plan(s, keep_requests, request, issue, skip_now, skip_at);

      if (issue) {
        if (engine.credits <= 0) error("stream %d issued without a credit", s);
        engine.credits--;
        engine.issued++;
        request.epoch = engine.epoch;
        request.page = engine.page;
        valid |= 1u << s;
        if (request.zero) zero |= 1u << s;
      }
      set_bits(top_->request_position, 12 * s, 12, request.position);
      set_bits(top_->request_hash, 11 * s, 11, request.hash);
      set_bits(top_->request_epoch, 2 * s, 2, engine.epoch);
      if (skip_now) skip |= 1u << s;
      set_bits(top_->skip_position, 12 * s, 12, skip_at);

      // the registers reach the arrival registers at the clock edge
      QueueModel& model = model_[s];
      model.next_valid = issue;
      model.next_entry = request;
      model.next_epoch = engine.epoch;
      model.next_skip = skip_now;
      model.next_skip_position = skip_at;

      // Send the insert decision due now. Heads and seconds are sent in
      // alternate phases, so a cycle without a decision sends a random keep
      // named as the other kind, which must never land.
      bool value = uniform() < 0.5;
      int head_phase = (1 - s % 2) ^ ((kInsertDelay - 2) & 1);
      bool named_second = phase() == head_phase;
      int position = pick(0, 4095);
      while (!decisions_[s].empty() && decisions_[s].front().cycle < cycle) decisions_[s].pop_front();
      if (!decisions_[s].empty() && decisions_[s].front().cycle == cycle) {
        const Decision& decision = decisions_[s].front();
        GrantRecord& booked = record(decision.grant, s, decision.kind);
        value = booked.keep;
        booked.sent_keep = value;
        named_second = decision.kind == 1;
        position = decision.position;
        decisions_[s].pop_front();
      } else if (value) {
        coverage.misnamed_keeps++;
      }
      if (value) keep |= 1u << s;
      if (named_second) second |= 1u << s;
      set_bits(top_->insert_position, 12 * s, 12, position);
      if (pending_page_end_[s]) page_end |= 1u << s;
      pending_page_end_[s] = false;
    }
    top_->request_valid = valid;
    top_->request_zero = zero;
    top_->skip_valid = skip;
    top_->insert_keep = keep;
    top_->insert_second = second;
    top_->page_end = page_end;
  }

  // Decide one engine's request, skip and page end for this cycle
  void plan(int s, bool keep_requests, Entry& request, bool& issue, bool& skip_now, int& skip_at) {
    Engine& engine = engines[s];
    request.hash = pick(0, kHashes - 1);
    request.position = pick(0, 4095);
    skip_at = pick(0, 4095);
    switch (engine.state) {
      case Engine::kOff:
        break;

      case Engine::kDirected:
        if (!engine.script.empty()) {
          request = engine.script.front();
          engine.script.pop_front();
          issue = true;
        }
        break;

      case Engine::kIdle:
        if (keep_requests && engine.credits > 0) {
          request.hash = engine.pool.empty() ? request.hash : draw_hash(engine, s);
          request.position = 0;
          issue = true;
          break;
        }
        if (engine.page_limit >= 0 && engine.pages >= engine.page_limit) break;
        if (!seen_[s].clear_done || cycle < engine.page_end_cycle + kSettleCycles + 1 ||
            cycle < engine.epoch_change_cycle + kEpochWait || engine.credits != kCredits)
          break;
        if (!seen_[s].ready) {
          engine.ready_wait++;
          break;
        }
        begin_page(s);
        engine.state = Engine::kRun;
        engine.lookups_left = pick(engine.min_lookups, engine.max_lookups);
        engine.pool.resize(pick(engine.min_pool, engine.max_pool));
        for (int& hash : engine.pool) hash = pick(0, kHashes - 1);
        if (!engine.fixed_pool.empty()) engine.pool = engine.fixed_pool;
        engine.next_position = pick(0, 20);
        [[fallthrough]];

      case Engine::kRun: {
        engine.run_cycles++;

        // restart below the last position, or when the page runs out of positions
        bool restart = engine.issued > 0 && uniform() < engine.restart_probability;
        if (engine.next_position > 4000) {
          restart = true;
          engine.next_position = pick(0, 100);
        } else if (restart) {
          engine.next_position = std::max(0, engine.next_position - pick(1, 8));
        }
        if (restart) change_epoch(s);

        // abort: the stream stops its page with entries still queued
        if (!restart && uniform() < engine.abort_probability) {
          abort_page(s);
          break;
        }

        if (engine.credits <= 0) {
          engine.credit_stalls++;
        } else if (restart || uniform() < engine.issue_probability) {
          issue = true;
          request.position = engine.next_position;
          request.zero = uniform() < engine.zero_probability;
          request.hash = draw_hash(engine, s);
          engine.next_position += pick(1, 3);
          if (--engine.lookups_left == 0) engine.state = Engine::kDrain;
        }

        // skip a match, which may drop the request issued with it
        if (!restart && uniform() < engine.skip_probability) {
          skip_now = true;
          skip_at = std::max(0, engine.next_position - pick(0, 8));
          if (uniform() < 0.3) skip_at = engine.next_position + pick(0, 3);
          engine.next_position = std::max(engine.next_position, skip_at);
        }
        break;
      }

      case Engine::kDrain:
        if (engine.credits == kCredits && cycle >= engine.last_grant + kInsertDelay + 1) {
          pending_page_end_[s] = true;
          engine.page_end_cycle = cycle;
          engine.pages++;
          change_epoch(s);
          engine.state = Engine::kIdle;
        }
        break;
    }
  }

  // Stop the page at once: undecided positions are squashed
  void abort_page(int s) {
    Engine& engine = engines[s];
    for (int age = 0; age <= kInsertDelay; age++)
      for (int kind = 0; kind < 2; kind++) record(cycle - age, s, kind).keep = false;
    pending_page_end_[s] = true;
    engine.page_end_cycle = cycle;
    engine.pages++;
    change_epoch(s);
    engine.state = Engine::kIdle;
  }

  void observe() {
    clear_done = top_->clear_done;
    uint32_t hand_back = get_bits(top_->debug_hand_back, 0, 32);
    int now_phase = phase();
    if (static_cast<int>(top_->debug_phase) != now_phase) error("phase %d, expected %d", top_->debug_phase, now_phase);

    for (int s = 0; s < kStreams; s++) {
      QueueModel& model = model_[s];

      // credits and conflict registered from the cycle before
      int credit = get_bits(top_->credit_count, 4 * s, 4);
      int credit_epoch = get_bits(top_->credit_epoch, 2 * s, 2);
      if (credit != model.credit || (credit != 0 && credit_epoch != model.credit_epoch))
        error("stream %d credit %d epoch %d, expected %d epoch %d", s, credit, credit_epoch, model.credit,
              model.credit_epoch);
      bool conflict = (top_->conflict >> s) & 1u;
      if (conflict != model.conflict) error("stream %d conflict %d, expected %d", s, conflict, model.conflict);
      int slot = static_cast<int>(cycle % 2);
      credit_pipe_[s][slot] = credit;
      credit_epoch_pipe_[s][slot] = credit_epoch;
      seen_pipe_[s][slot] = Seen{((top_->table_ready >> s) & 1u) != 0, clear_done};

      check_result(s);
    }

    if (watch_bank >= 0)
      for (int p = 0; p < 2; p++)
        if (ram_write(watch_bank, p) && ram_address(watch_bank, p) == watch_row) watch_writes++;

    // sweep pass: no entry of a tag that becomes clean may remain
    if (top_->debug_pass_finish) {
      pass_finishes++;
      check_pass();
    }

    // bookings due now, for the hand-back check: every granted lookup books
    // its port, and only those with a named keep are written
    std::array<int, kBanks> squashed{};
    for (int s = 0; s < kStreams; s++)
      for (int kind = 0; kind < 2; kind++) {
        const GrantRecord& booked = record(cycle - kInsertDelay, s, kind);
        if (booked.granted && !booked.keep) squashed[booked.bank]++;
      }
    for (int k = 0; k < kBanks; k++) {
      int used = ((hand_back >> (2 * k)) & 1u) + ((hand_back >> (2 * k + 1)) & 1u);
      coverage.squashed_bookings += squashed[k];
      coverage.hand_backs += used;
      if (used > squashed[k])
        error("bank %d handed back %d ports with %d squashed bookings due", k, used, squashed[k]);
    }

    // the queues hold the entries the model holds
    for (int s = 0; s < kStreams; s++) {
      int stored = get_bits(top_->debug_stored, 4 * s, 4);
      if (stored != static_cast<int>(model_[s].entries.size()))
        error("stream %d queue holds %d entries, expected %zu", s, stored, model_[s].entries.size());
    }

    // the queues act on the grants of the cycle before and present
    std::array<uint32_t, kBanks> requests{};
    for (int s = 0; s < kStreams; s++) step_queue(s, now_phase == s % 2, requests);

    // every bank arbitrates the requests registered in the cycle before
    arbitrate(now_phase);
    expected_request_ = requests;

    // inserts booked now are written after the reads of this cycle's grants,
    // a second after its head, and only on their own page
    for (int s = 0; s < kStreams; s++)
      for (int kind = 0; kind < 2; kind++) {
        const GrantRecord& booked = record(cycle - kInsertDelay, s, kind);
        if (booked.granted && booked.keep && booked.page == engines[s].page) table_[s][booked.hash] = booked.position;
      }
    for (int s = 0; s < kStreams; s++)
      for (int kind = 0; kind < 2; kind++) record(cycle - kInsertDelay, s, kind) = GrantRecord{};

    for (int s = 0; s < kStreams; s++) ready[s] = (top_->table_ready >> s) & 1u;
  }

  // Check each bank's grants against a reference round-robin arbiter, one
  // order per phase and every head before any second, on the ports the bank
  // reports free
  void arbitrate(int now_phase) {
    int presented_phase = 1 - now_phase;
    std::array<bool, kPairs> head_granted{};
    std::array<bool, kPairs> second_granted{};
    granted.fill(false);
    for (int k = 0; k < kBanks; k++) {
      uint32_t request = get_bits(top_->debug_request, 8 * k, 8);
      uint32_t grant = get_bits(top_->debug_bank_grant, 8 * k, 8);
      uint32_t free_ports = get_bits(top_->debug_port_free, 2 * k, 2);
      if (request != expected_request_[k])
        error("bank %d request register 0x%02x, expected 0x%02x", k, request, expected_request_[k]);
      int free = static_cast<int>((free_ports & 1u) + ((free_ports >> 1) & 1u));
      uint32_t want = 0;
      int last = -1;
      for (int kind = 0; kind < 2; kind++)
        for (int turn = 1; turn <= kPairs; turn++) {
          int pair = (last_pair_[k][now_phase] + turn) % kPairs;
          int requester = 2 * pair + kind;
          if (!((request >> requester) & 1u) || free == 0) continue;
          want |= 1u << requester;
          free--;
          last = pair;
        }
      if (last >= 0) last_pair_[k][now_phase] = last;
      if (grant != want) error("bank %d grants 0x%02x, expected 0x%02x (requests 0x%02x, ports 0x%x)", k, grant, want,
                               request, free_ports);

      // read the table for each granted lookup, a cycle before its bank read
      for (int pair = 0; pair < kPairs; pair++)
        for (int kind = 0; kind < 2; kind++) {
          if (!((grant >> (2 * pair + kind)) & 1u)) continue;
          int s = 2 * pair + presented_phase;
          QueueModel& model = model_[s];
          const Entry& entry = kind == 0 ? model.head : model.second;
          bool was_presented = kind == 0 ? model.head_valid : model.second_valid;
          if (!was_presented || entry.zero || bank_of(s, entry.hash) != k) {
            error("bank %d granted stream %d %s, which did not ask it", k, s, kind ? "second" : "head");
            continue;
          }
          (kind == 0 ? head_granted : second_granted)[pair] = true;
          GrantRecord& booked = record(cycle, s, kind);
          booked = GrantRecord{};
          booked.granted = true;
          booked.bank = k;
          booked.hash = entry.hash;
          booked.position = entry.position;
          booked.page = entry.page;
          booked.entry = entry;
          int stored = table_[s][entry.hash];
          booked.hit = stored >= 0;
          booked.candidate = stored;

          // A kept insert of the same row booked now is written on the other
          // port as this lookup reads, so its result is undefined and the
          // engine forwards the position instead. The keep as sent counts,
          // because an abort squashes the bench's record after it was sent.
          for (int written = 0; written < 2; written++) {
            const GrantRecord& insert = record(cycle - kInsertDelay, s, written);
            if (insert.granted && insert.sent_keep && insert.hash == entry.hash) booked.defined = false;
          }
          if (!booked.defined) coverage.colliding_reads++;
          if (kind == 0) granted[s] = true;
          if (entry.directed) {
            directed_granted = true;
            directed_grant_cycle = cycle;
            if (phase_bank >= 0) phase_at_grant = slot_phase(phase_bank, phase_slot);
          }
        }
    }
    // Count each refused head, and whether both ports of its bank were
    // booked by the stream's own grants INSERT_DELAY cycles before
    for (int pair = 0; pair < kPairs; pair++) {
      int s = 2 * pair + presented_phase;
      const QueueModel& model = model_[s];
      if (!model.head_valid || model.head.zero || !model.clear_seen || head_granted[pair]) continue;
      int own = 0;
      for (int kind = 0; kind < 2; kind++) {
        const GrantRecord& booked = record(cycle - kInsertDelay, s, kind);
        if (booked.granted && booked.bank == bank_of(s, model.head.hash)) own++;
      }
      engines[s].refusals++;
      if (own == 2) engines[s].own_refusals++;
    }

    for (int pair = 0; pair < kPairs; pair++) {
      QueueModel& model = model_[2 * pair + presented_phase];
      model.grant_head = head_granted[pair];
      model.grant_second = second_granted[pair];
    }
  }

  // One cycle of a stream's queue, as the grant register, the arrival
  // registers and the queue contents give it
  void step_queue(int s, bool present, std::array<uint32_t, kBanks>& requests) {
    QueueModel& model = model_[s];
    Engine& engine = engines[s];
    bool flush = model.arrival_epoch != model.epoch;
    int bound = model.skip ? model.skip_position : flush ? 0 : model.bound;
    auto below = [&](const Entry& entry) { return entry.position < bound; };

    // take the entries granted at the last presentation
    int taken = 0;
    bool conflict = false;
    if (present) {
      conflict = model.presented_lookup && !model.grant_head && model.clear_seen;
      if (model.presented_lookup && model.clear_seen) {
        engine.lookup_cycles++;
        if (model.grant_head) {
          engine.lookup_grants++;
          engine.longest_wait = std::max(engine.longest_wait, engine.wait);
          engine.wait = 0;
        } else {
          engine.wait += 2;
        }
      }
      if (model.second_valid && !model.second.zero && model.clear_seen) {
        engine.second_lookups++;
        if (model.grant_second) engine.second_grants++;
      }
    }
    if (present && model.outcome_void && (model.grant_head || model.grant_second)) coverage.voided++;
    if (present && !model.outcome_void) {
      bool take_head = model.grant_head || model.zero_head_taken;
      bool take_second = take_head && (model.grant_second || model.zero_second);
      if (take_head && first_take[s] == 0) first_take[s] = cycle - 1;
      if (model.grant_second && !take_head) {
        coverage.discards++;
        engine.discards++;
      }
      for (int kind = 0; kind < 2; kind++) {
        if (!(kind == 0 ? take_head : take_second)) continue;
        const Entry& entry = kind == 0 ? model.head : model.second;
        if (model.entries.empty() || model.entries.front().position != entry.position)
          error("stream %d took an entry that is not at its head", s);
        if (!model.entries.empty()) model.entries.pop_front();
        taken++;
        engine.last_grant = cycle;
        Expected want;
        want.due = cycle + kResultLatency - 1 + kind;
        want.grant = cycle - 1;
        want.zero = entry.zero;
        want.second = kind == 1;
        want.position = entry.position;
        want.epoch = model.presented_epoch;
        if (entry.zero) {
          coverage.zero_grants++;
        } else {
          const GrantRecord& booked = record(cycle - 1, s, kind);
          want.hit = booked.hit;
          want.candidate = booked.candidate;
          want.defined = booked.defined;

          // decide the insert and send it when the engine would, a cycle
          // apart for a head and its second
          GrantRecord& keep = record(cycle - 1, s, kind);
          bool choice = entry.keep >= 0 ? entry.keep == 1 : uniform() < engine.keep_probability;
          if (entry.epoch != engine.epoch) choice = false;
          keep.keep = choice;
          decisions_[s].push_back({cycle - 1 + kInsertDelay - 2 + kind, cycle - 1, kind, entry.position});
        }
        expected_[s].push_back(want);
      }
      if (take_second) {
        coverage.pairs_taken++;
        const GrantRecord& head = record(cycle - 1, s, 0);
        const GrantRecord& second = record(cycle - 1, s, 1);
        if (head.granted && second.granted && head.bank == second.bank && head.hash == second.hash)
          coverage.same_row_pairs++;
      }
    }

    if (flush && !model.entries.empty()) {
      coverage.flushes_with_entries++;
      coverage.flushed += model.entries.size();
      model.entries.clear();
    }

    // drops below the skip bound: the whole queue when its newest entry
    // goes, otherwise the head, never one waiting for its grant
    const std::deque<Entry>& remaining = model.entries;
    bool all_dropped = !remaining.empty() && below(remaining.back());
    bool head_below = !remaining.empty() && below(remaining.front());
    bool head_dropped = !all_dropped && head_below && (present || model.in_flight == 0);
    bool void_next = !present && model.in_flight > 0 && (flush || all_dropped);
    bool arrival_dropped = model.arrival_valid && below(model.arrival);
    bool arrival_stored = model.arrival_valid && !arrival_dropped;
    int credit = (flush ? 0 : taken) + (all_dropped ? static_cast<int>(remaining.size()) : head_dropped ? 1 : 0) +
                 (arrival_dropped ? 1 : 0);
    if (all_dropped) coverage.skip_dropped += remaining.size();
    if (head_dropped) coverage.skip_dropped++;
    if (arrival_dropped) {
      coverage.skip_dropped++;
      coverage.skip_dropped_arriving++;
    }
    if (head_below && !all_dropped && !head_dropped) coverage.held_heads++;

    // present the first two live entries
    if (present) {
      bool from_queue = !remaining.empty();
      model.head = from_queue ? remaining[0] : model.arrival;
      model.head_valid = from_queue ? !head_below && !all_dropped : arrival_stored;
      model.second_valid = model.head_valid && (remaining.size() >= 2 || (remaining.size() == 1 && arrival_stored));
      model.second = remaining.size() >= 2 ? remaining[1] : model.arrival;
      model.presented_epoch = model.arrival_epoch;
      model.presented_lookup = model.head_valid && !model.head.zero;
      model.zero_head_taken = model.head_valid && model.head.zero && clear_done;
      model.zero_second = model.second_valid && model.second.zero;
      model.in_flight = (model.head_valid ? 1 : 0) + (model.second_valid ? 1 : 0);
      if (model.head_valid && !from_queue) coverage.arrival_grants++;
      int pair = s / 2;
      if (model.head_valid && !model.head.zero) requests[bank_of(s, model.head.hash)] |= 1u << (2 * pair);
      if (model.second_valid && !model.second.zero)
        requests[bank_of(s, model.second.hash)] |= 1u << (2 * pair + 1);
    } else if (void_next) {
      model.in_flight = 0;
    }
    model.outcome_void = void_next;
    model.grant_head = false;
    model.grant_second = false;

    if (all_dropped) model.entries.clear();
    else if (head_dropped) model.entries.pop_front();
    if (arrival_stored) model.entries.push_back(model.arrival);
    if (static_cast<int>(model.entries.size()) > kCredits)
      error("stream %d queue holds %zu entries", s, model.entries.size());

    model.credit = credit;
    model.credit_epoch = model.arrival_epoch;
    model.conflict = conflict;
    model.clear_seen = clear_done;
    model.epoch = model.arrival_epoch;
    model.bound = bound;

    // the arrival registers take this cycle's engine registers
    model.arrival_valid = model.next_valid;
    model.arrival = model.next_entry;
    model.arrival_epoch = model.next_epoch;
    model.skip = model.next_skip;
    model.skip_position = model.next_skip_position;
  }

  // Results one cycle off their due cycle are named as early or late
  void check_result(int s) {
    bool result = (top_->result_valid >> s) & 1u;
    bool due = !expected_[s].empty() && expected_[s].front().due == cycle;
    bool missed = missed_[s];
    missed_[s] = false;
    if (result && !due && missed) {
      timing.late++;
      error("stream %d result one cycle late, %llu cycles after its grant", s,
            static_cast<unsigned long long>(cycle - missed_grant_[s]));
      return;
    }
    if (result && !due && !expected_[s].empty() && expected_[s].front().due == cycle + 1) {
      timing.early++;
      error("stream %d result one cycle early, %llu cycles after its grant", s,
            static_cast<unsigned long long>(cycle - expected_[s].front().grant));
      expected_[s].pop_front();
      return;
    }
    if (result != due) {
      error("stream %d result_valid %d, expected %d", s, result, due);
      if (due) {
        missed_[s] = true;
        missed_grant_[s] = expected_[s].front().grant;
        expected_[s].pop_front();
      }
      return;
    }
    if (!due) return;
    Expected want = expected_[s].front();
    expected_[s].pop_front();
    timing.on_time[want.second ? 1 : 0]++;
    if (cycle - want.grant != static_cast<uint64_t>(kResultLatency + (want.second ? 1 : 0))) timing.wrong++;
    bool zero = (top_->result_zero >> s) & 1u;
    bool second = (top_->result_second >> s) & 1u;
    int position = get_bits(top_->result_position, 12 * s, 12);
    int epoch = get_bits(top_->result_epoch, 2 * s, 2);
    if (zero != want.zero || second != want.second || position != want.position || epoch != want.epoch) {
      error("stream %d result zero %d second %d position %d epoch %d, expected %d %d %d %d", s, zero, second,
            position, epoch, want.zero, want.second, want.position, want.epoch);
      return;
    }
    if (epoch != engines[s].epoch) coverage.old_epoch_results++;
    if (!zero && last_result_zero_[s]) coverage.zero_between++;
    last_result_zero_[s] = zero;
    bool hit = (top_->result_hit >> s) & 1u;
    if (zero) {
      if (hit) error("stream %d zero result with a hit", s);
      return;
    }
    if (!want.defined) return;
    int candidate = get_bits(top_->result_candidate, 12 * s, 12);
    if (hit != want.hit)
      error("stream %d hit %d, expected %d (candidate %d)", s, hit, want.hit, want.candidate);
    else if (hit && candidate != want.candidate)
      error("stream %d candidate %d, expected %d", s, candidate, want.candidate);
  }

  void check_pass() {
    std::array<std::array<bool, kTags>, kStreams> cleaning{};
    bool any = false;
    for (int s = 0; s < kStreams; s++)
      for (int t = 0; t < kTags; t++) {
        cleaning[s][t] = tag_state(s, t) == kTagInPass;
        any = any || cleaning[s][t];
      }
    if (!any) return;
    uint16_t saved = top_->debug_row;
    for (int row = 0; row < kRows; row++) {
      auto entries = read_row(row);
      for (int k = 0; k < kBanks; k++) {
        int stream = row >> 7;
        int tag = (entries[k] >> 12) & (kTags - 1);
        if (!(entries[k] >> 16)) continue;
        stale_erases_checked++;
        if (cleaning[stream][tag])
          error("pass finished with stale entry bank %d row %d stream %d tag %d", k, row, stream, tag);
      }
    }
    top_->debug_row = saved;
    top_->eval();
  }
};

// Test bookkeeping
int passed = 0;
int failed = 0;

void report(const char* name, bool ok, const std::string& detail = "") {
  std::printf("%s: %s%s%s\n", ok ? "PASS" : "FAIL", name, detail.empty() ? "" : " ", detail.c_str());
  std::fflush(stdout);
  (ok ? passed : failed)++;
}

void start(Bench& bench, bool all_engines) {
  bench.reset(4, false);
  bench.wait_clear();
  for (auto& engine : bench.engines) {
    engine = Engine{};
    engine.state = all_engines ? Engine::kIdle : Engine::kOff;
    engine.epoch_change_cycle = bench.cycle;
    engine.page_end_cycle = bench.cycle;
  }
}

std::string count(const char* name, uint64_t value) { return std::string(name) + " " + std::to_string(value); }

// Random traffic from all eight streams against the model
void test_random(Bench& bench, uint64_t cycles) {
  std::printf("test: random traffic, 8 streams, %llu cycles\n", static_cast<unsigned long long>(cycles));
  start(bench, true);
  int before = bench.errors;
  Coverage at_start = bench.coverage;
  uint64_t passes = bench.pass_finishes;
  for (auto& engine : bench.engines) engine.issue_probability = 0.8;
  for (uint64_t done = 0; done < cycles; done += 10000) {
    bench.run(10000);
    std::printf("  cycle %llu, pages %d %d %d %d %d %d %d %d\n", static_cast<unsigned long long>(done + 10000),
                bench.engines[0].pages, bench.engines[1].pages, bench.engines[2].pages, bench.engines[3].pages,
                bench.engines[4].pages, bench.engines[5].pages, bench.engines[6].pages, bench.engines[7].pages);
  }
  bench.quiesce();
  int pages = 0;
  for (auto& engine : bench.engines) pages += engine.pages;
  const Coverage& c = bench.coverage;
  std::printf("  %s, %s, %s, %s, %s, %s\n", count("flushes with entries", c.flushes_with_entries - at_start.flushes_with_entries).c_str(),
              count("entries flushed", c.flushed - at_start.flushed).c_str(),
              count("skip drops", c.skip_dropped - at_start.skip_dropped).c_str(),
              count("of them arriving", c.skip_dropped_arriving - at_start.skip_dropped_arriving).c_str(),
              count("heads held behind a drop", c.held_heads - at_start.held_heads).c_str(),
              count("old-epoch results", c.old_epoch_results - at_start.old_epoch_results).c_str());
  std::printf("  %s, %s, %s, %s of %llu squashed bookings\n",
              count("zero grants", c.zero_grants - at_start.zero_grants).c_str(),
              count("lookups after a zero entry", c.zero_between - at_start.zero_between).c_str(),
              count("grants on arrival", c.arrival_grants - at_start.arrival_grants).c_str(),
              count("hand-backs", c.hand_backs - at_start.hand_backs).c_str(),
              static_cast<unsigned long long>(c.squashed_bookings - at_start.squashed_bookings));
  std::printf("  %s\n", count("reads colliding with their own row's insert, left to forwarding",
                              c.colliding_reads - at_start.colliding_reads).c_str());
  char detail[128];
  std::snprintf(detail, sizeof detail, "(%d pages, %llu passes)", pages,
                static_cast<unsigned long long>(bench.pass_finishes - passes));
  report("random traffic against the table and queue model", bench.errors == before && pages > 0, detail);
  report("epoch flushes drop queued entries with no credit and old-epoch results still return",
         bench.errors == before && c.flushes_with_entries > at_start.flushes_with_entries &&
             c.old_epoch_results > at_start.old_epoch_results);
  report("skips drop queued and arriving entries below the skip position with credits",
         bench.errors == before && c.skip_dropped_arriving > at_start.skip_dropped_arriving &&
             c.skip_dropped > c.skip_dropped_arriving);
  report("zero entries are granted at the head in order between lookups",
         bench.errors == before && c.zero_between > at_start.zero_between);
}

// All streams aimed at the same one or two banks
void test_hammer(Bench& bench, uint64_t cycles) {
  std::printf("test: bank hammer, %llu cycles\n", static_cast<unsigned long long>(cycles));
  start(bench, true);
  int before = bench.errors;
  for (auto& engine : bench.engines) {
    engine.target_banks = {5};
    engine.min_pool = 16;
    engine.max_pool = 64;
  }
  bench.run(cycles / 2);
  std::printf("  one bank done, %d errors\n", bench.errors - before);
  for (auto& engine : bench.engines) engine.target_banks = {5, 12};
  bench.run(cycles / 2);
  bench.quiesce();
  int pages = 0;
  for (auto& engine : bench.engines) pages += engine.pages;
  report("bank hammer against the model", bench.errors == before && pages > 0,
         "(" + std::to_string(pages) + " pages)");
}

// Full load: grant rate of the queue heads and the longest wait of every stream
double fairness_keep = 0.7;

void test_fairness(Bench& bench, bool same_bank, uint64_t cycles) {
  std::printf("test: grant rate under full load, %s, %.0f%% of inserts kept\n",
              same_bank ? "all streams on one bank" : "random banks", 100.0 * fairness_keep);
  start(bench, true);
  int before = bench.errors;
  for (auto& engine : bench.engines) {
    engine.min_lookups = engine.max_lookups = 1000000;
    engine.min_pool = engine.max_pool = 2048;
    engine.zero_probability = 0.0;
    engine.skip_probability = 0.0;
    engine.restart_probability = 0.0;
    engine.abort_probability = 0.0;
    engine.keep_probability = fairness_keep;
    if (same_bank) engine.target_banks = {9};
  }
  bench.run(50);
  for (auto& engine : bench.engines) {
    engine.lookup_cycles = engine.lookup_grants = engine.longest_wait = 0;
    engine.second_lookups = engine.second_grants = engine.discards = 0;
    engine.wait = 0;
  }
  uint64_t hand_backs = bench.coverage.hand_backs;

  // check every 1,000-cycle window for a starved stream
  bool starved = false;
  std::array<uint64_t, kStreams> last{};
  for (uint64_t window = 0; window < cycles / 1000; window++) {
    bench.run(1000);
    for (int s = 0; s < kStreams; s++) {
      if (bench.engines[s].lookup_grants == last[s]) starved = true;
      last[s] = bench.engines[s].lookup_grants;
    }
  }
  double lowest = 1.0;
  double highest = 0.0;
  for (int s = 0; s < kStreams; s++) {
    const Engine& engine = bench.engines[s];
    double rate = static_cast<double>(engine.lookup_grants) / static_cast<double>(engine.lookup_cycles);
    lowest = std::min(lowest, rate);
    highest = std::max(highest, rate);
    double second_rate = engine.second_lookups == 0 ? 0.0
                         : static_cast<double>(engine.second_grants) / static_cast<double>(engine.second_lookups);
    std::printf("  stream %d: %llu head grants in %llu presentations, rate %.1f%%, seconds %.1f%%, "
                "%llu discarded, longest wait %llu cycles\n", s,
                static_cast<unsigned long long>(engine.lookup_grants),
                static_cast<unsigned long long>(engine.lookup_cycles), 100.0 * rate, 100.0 * second_rate,
                static_cast<unsigned long long>(engine.discards), static_cast<unsigned long long>(engine.longest_wait));
  }
  std::printf("  %llu ports handed back\n", static_cast<unsigned long long>(bench.coverage.hand_backs - hand_backs));
  bench.quiesce();
  char detail[160];
  std::snprintf(detail, sizeof detail, "(grant rate %.1f%% to %.1f%%)", 100.0 * lowest, 100.0 * highest);
  report(same_bank ? "no stream starved on one bank over 1,000-cycle windows"
                   : "no stream starved under random full load over 1,000-cycle windows",
         !starved && bench.errors == before, detail);
}

// DR-26: four streams of one phase and one of the other on one bank, every
// insert kept. With one round-robin order for both phases the order would
// nearly always restart after the odd stream and starve two even ones.
void test_phase_order(Bench& bench, uint64_t cycles) {
  std::printf("test: four even streams and one odd stream on one bank (DR-26)\n");
  start(bench, false);
  int before = bench.errors;
  const std::vector<int> streams = {0, 2, 4, 6, 7};
  for (int s : streams) {
    Engine& engine = bench.engines[s];
    engine.state = Engine::kIdle;
    engine.min_lookups = engine.max_lookups = 1000000;
    engine.min_pool = engine.max_pool = 2048;
    engine.zero_probability = 0.0;
    engine.skip_probability = 0.0;
    engine.restart_probability = 0.0;
    engine.abort_probability = 0.0;
    engine.keep_probability = 1.0;
    engine.target_banks = {9};
  }
  bench.run(50);
  for (int s : streams) {
    Engine& engine = bench.engines[s];
    engine.lookup_cycles = engine.lookup_grants = engine.longest_wait = engine.wait = 0;
  }
  bench.run(cycles);
  uint64_t longest = 0;
  uint64_t fewest = cycles;
  for (int s : streams) {
    const Engine& engine = bench.engines[s];
    longest = std::max(longest, std::max(engine.longest_wait, engine.wait));
    fewest = std::min(fewest, engine.lookup_grants);
    std::printf("  stream %d: %llu head grants in %llu presentations, longest wait %llu cycles\n", s,
                static_cast<unsigned long long>(engine.lookup_grants),
                static_cast<unsigned long long>(engine.lookup_cycles),
                static_cast<unsigned long long>(std::max(engine.longest_wait, engine.wait)));
  }
  bench.quiesce();

  // Four even streams share the odd cycles of the bank. Each grant books a
  // port 11 cycles on, in the other phase, so the even streams lose at most
  // the ports the odd stream's bookings take, and each waits for at most
  // the other three in turn, twice over.
  const uint64_t bound = 48;
  report("no stream of either phase starves on one bank, longest wait within 48 cycles",
         bench.errors == before && fewest > 0 && longest <= bound,
         "(longest wait " + std::to_string(longest) + " cycles)");
}

// DR-24: a head and its second on one row are booked on both ports of one
// address in one cycle, and the second's insert wins when it is kept
void test_same_row(Bench& bench) {
  std::printf("test: a head and its second on one row under every keep combination (DR-24)\n");
  start(bench, false);
  int before = bench.errors;
  int checked = 0;
  int position = 200;
  for (int round = 0; round < 8; round++) {
    for (int combination = 0; combination < 4; combination++) {
      int head_keep = combination & 1;
      int second_keep = (combination >> 1) & 1;
      int hash = hash_of(0, (2 * combination + round) % kBanks, 17 + 4 * round + combination);
      bench.begin_page(0);
      int earlier = bench.table_entry(0, hash);

      // present both together: issue them back to back while the other phase runs
      while (bench.phase() != 0) bench.step();
      int head_position = position++;
      int second_position = position++;
      bench.issue(0, hash, head_position, head_keep);
      bench.issue(0, hash, second_position, second_keep);
      for (int i = 0; i < 40; i++) bench.step();

      // look the row up again once both inserts are written
      int want = second_keep ? second_position : head_keep ? head_position : earlier;
      if (bench.table_entry(0, hash) != want)
        bench.error("model table holds %d for keeps %d %d, expected %d", bench.table_entry(0, hash), head_keep,
                    second_keep, want);
      bench.issue_and_wait(0, hash, position++, 0);
      for (int i = 0; i < 10; i++) bench.step();
      checked++;
      bench.end_page(0);
    }
  }
  bench.quiesce();
  std::printf("  %d pairs on one row, %llu taken together on both ports\n", checked,
              static_cast<unsigned long long>(bench.coverage.same_row_pairs));
  report("a head and its second booked on one row write the second's insert when kept, else the head's",
         bench.errors == before && bench.coverage.same_row_pairs >= 32);
}

// DR-22: a stream that is never refused issues a position in every cycle.
// Each stream's consecutive positions go to different banks, so a head and
// its second never share a bank and the stream's own bookings hold at most
// one port of a bank in any of its grant cycles. No lookup can then be
// refused, kept or squashed, with or without hand-back.
void test_full_rate(Bench& bench, uint64_t cycles) {
  std::printf("test: never-refused streams issue every cycle (DR-22)\n");
  for (int streams : {1, 8}) {
    start(bench, false);
    int before = bench.errors;
    for (int s = 0; s < streams; s++) {
      Engine& engine = bench.engines[s];
      engine.state = Engine::kIdle;
      engine.min_lookups = engine.max_lookups = 1000000;
      engine.min_pool = engine.max_pool = 2048;
      engine.skip_probability = 0.0;
      engine.restart_probability = 0.0;
      engine.abort_probability = 0.0;
      engine.zero_probability = 0.2;
      engine.keep_probability = 0.5;
      engine.alternate_banks = true;
      // each stream owns two banks, and the sweep reads in the other phase
      if (streams > 1) engine.target_banks = {2 * s, 2 * s + 1};
    }
    bench.run(100);
    uint64_t stalls = 0, issued = 0, refusals = 0;
    for (int s = 0; s < streams; s++) {
      Engine& engine = bench.engines[s];
      engine.credit_stalls = engine.issued = 0;
      engine.lookup_cycles = engine.lookup_grants = engine.second_lookups = engine.second_grants = 0;
    }
    bench.run(cycles);
    for (int s = 0; s < streams; s++) {
      const Engine& engine = bench.engines[s];
      stalls += engine.credit_stalls;
      issued += engine.issued;
      refusals += engine.lookup_cycles - engine.lookup_grants + engine.second_lookups - engine.second_grants;
    }
    bench.quiesce();
    std::printf("  %d stream%s: %llu positions in %llu cycles, %llu credit stalls, %llu refused heads and seconds\n",
                streams, streams > 1 ? "s" : "", static_cast<unsigned long long>(issued),
                static_cast<unsigned long long>(cycles), static_cast<unsigned long long>(stalls),
                static_cast<unsigned long long>(refusals));
    std::string name = std::to_string(streams) + (streams > 1 ? " streams" : " stream") +
                       " never refused issue one position every cycle";
    report(name.c_str(), bench.errors == before && refusals == 0 && stalls == 0 && issued == cycles * streams);
  }

  // A lone stream on any bank, its head and second free to share one, with
  // every insert squashed. Only its own bookings can refuse it: with
  // hand-back none do, and without, a head is refused only when both ports
  // of its bank are booked by its own head and second of INSERT_DELAY
  // cycles before.
  start(bench, false);
  int before = bench.errors;
  Engine& engine = bench.engines[0];
  engine.state = Engine::kIdle;
  engine.min_lookups = engine.max_lookups = 1000000;
  engine.min_pool = engine.max_pool = 2048;
  engine.skip_probability = 0.0;
  engine.restart_probability = 0.0;
  engine.abort_probability = 0.0;
  engine.zero_probability = 0.2;
  engine.keep_probability = 0.0;
  bench.run(100);
  engine.credit_stalls = engine.issued = engine.refusals = engine.own_refusals = 0;
  bench.run(cycles);
  bench.quiesce();
  std::printf("  lone stream on any bank: %llu positions in %llu cycles, %llu refused heads, %llu of them on "
              "ports its own bookings hold\n",
              static_cast<unsigned long long>(engine.issued), static_cast<unsigned long long>(cycles),
              static_cast<unsigned long long>(engine.refusals), static_cast<unsigned long long>(engine.own_refusals));
  bool expected = kHandBack ? engine.refusals == 0 && engine.issued == cycles : engine.own_refusals == engine.refusals;
  report("a lone stream is refused only where its own bookings hold both ports of its bank",
         bench.errors == before && expected);
}

// Find a sweep slot of stream 0 on a row holding a stale entry that will be
// at the wanted phase when a lookup issued now is granted, delay cycles on
struct Target {
  int bank = -1;
  int slot = -1;
  int row = -1;
};

Target find_slot(Bench& bench, int phase, int delay, const std::vector<std::vector<bool>>& stale_rows) {
  for (int k = 0; k < kBanks; k++)
    for (int i = 0; i < 2; i++) {
      int state = bench.slot_state(k, i);
      int row = bench.slot_row(k, i);
      if ((row >> 7) != 0 || !stale_rows[k][row]) continue;
      int entry = bench.read_row(row)[k];
      if ((entry >> 12) != kTags) continue;  // only valid tag 0 entries are stale here
      bool match = false;
      if (phase > delay && phase <= kInsertDelay)
        match = state == kSlotFlight && bench.slot_count(k, i) == phase - delay;
      else if (phase >= 1)
        match = state == kSlotWatch && bench.slot_age(k, i) == kInsertDelay + phase - delay;
      else if (phase == 0)
        match = state == kSlotWatch && bench.slot_age(k, i) == kInsertDelay - 1 - delay;
      else
        match = state == kSlotWatch && bench.slot_age(k, i) < kInsertDelay - 2 - delay;
      if (match) return {k, i, row};
    }
  return {};
}

// DR-02: inserts racing the sweep at every phase between its read and its erase
void test_sweep_race(Bench& bench) {
  std::printf("test: sweep against inserts at every phase (DR-02)\n");
  start(bench, false);
  int before = bench.errors;

  // fill stream 0's rows with entries of its first page
  std::vector<std::vector<bool>> stale_rows(kBanks, std::vector<bool>(kRows, false));
  bench.begin_page(0);
  for (int hash = 0; hash < kHashes; hash++) {
    if (!bench.issue_and_wait(0, hash, (hash * 7 + 1) & 4095, 1)) bench.error("fill lookup %d not granted", hash);
    stale_rows[bank_of(0, hash)][row_of(0, hash)] = true;
  }
  bench.end_page(0);
  bench.begin_page(0);
  std::printf("  page 1 ended, stream 0 ready for page 2 at cycle %llu\n",
              static_cast<unsigned long long>(bench.cycle));

  // cover each phase with a kept and a squashed insert, counted at the phase seen at the grant
  std::vector<int> kept_hits(kInsertDelay + 2, 0);
  std::vector<int> squashed_hits(kInsertDelay + 2, 0);
  auto index = [](int phase) { return phase + 1; };
  std::vector<int> recheck_hash;
  std::vector<uint64_t> recheck_at;
  int erase_cycle_cancels = 0;
  int erase_cycle_lookups = 0;
  int position = 100;
  uint64_t limit = bench.cycle + 600000;
  int wanted = -1;
  bool keep = true;
  auto covered = [&]() {
    for (int phase = -1; phase <= kInsertDelay; phase++)
      if (kept_hits[index(phase)] < 2 || squashed_hits[index(phase)] < 2) return false;
    return true;
  };
  while (bench.cycle < limit && !covered()) {
    // re-look up earlier kept rows once their erase window is over
    if (!recheck_at.empty() && bench.cycle >= recheck_at.front()) {
      bench.issue_and_wait(0, recheck_hash.front(), position++ & 4095, 0);
      recheck_hash.erase(recheck_hash.begin());
      recheck_at.erase(recheck_at.begin());
      continue;
    }
    // a request issued now arrives next cycle and is granted in the cycle
    // after stream 0 presents it
    int delay = bench.phase() == 1 ? 2 : 3;
    Target target = find_slot(bench, wanted, delay, stale_rows);
    if (target.bank < 0) {
      bench.step();
      continue;
    }
    int hash = hash_of(0, target.bank, target.row);
    bench.phase_bank = target.bank;
    bench.phase_slot = target.slot;
    bench.phase_at_grant = -99;
    uint64_t issued = bench.cycle;
    bench.issue(0, hash, position++ & 4095, keep ? 1 : 0);
    for (int i = 0; i < delay + 1 && !bench.directed_granted; i++) bench.step();
    bench.phase_bank = -1;
    if (!bench.directed_granted || bench.directed_grant_cycle != issued + static_cast<uint64_t>(delay)) {
      while (!bench.queue_empty(0)) bench.step();
      continue;
    }
    int phase = bench.phase_at_grant;
    if (phase < -1 || phase > kInsertDelay) continue;
    (keep ? kept_hits : squashed_hits)[index(phase)]++;
    stale_rows[target.bank][target.row] = false;

    // a lookup in the erase cycle cancels the erase and sends the row round again
    if (phase == kInsertDelay) {
      erase_cycle_lookups++;
      bench.top().eval();
      if (bench.slot_state(target.bank, target.slot) == kSlotWatch &&
          bench.slot_row(target.bank, target.slot) == target.row)
        erase_cycle_cancels++;
      else
        bench.error("erase in the lookup's cycle was not cancelled and revisited (bank %d row %d)", target.bank,
                    target.row);
    }
    if (keep) {
      recheck_hash.push_back(hash);
      recheck_at.push_back(bench.cycle + 2 * kInsertDelay + 4);
    }
    keep = !keep;
    if (keep) wanted = wanted == kInsertDelay ? -1 : wanted + 1;
  }
  while (!recheck_at.empty()) {
    if (bench.cycle >= recheck_at.front()) {
      bench.issue_and_wait(0, recheck_hash.front(), position++ & 4095, 0);
      recheck_hash.erase(recheck_hash.begin());
      recheck_at.erase(recheck_at.begin());
    } else {
      bench.step();
    }
  }

  // let passes finish so that cancelled stale rows must be erased
  uint64_t passes = bench.pass_finishes;
  while (bench.pass_finishes < passes + 2 && bench.cycle < limit + 100000) bench.step();
  bench.quiesce();

  std::string text;
  for (int phase = -1; phase <= kInsertDelay; phase++)
    text += " " + std::to_string(phase) + "k=" + std::to_string(kept_hits[index(phase)]) + "/s=" +
            std::to_string(squashed_hits[index(phase)]);
  std::printf("  phase coverage (k kept, s squashed):%s\n", text.c_str());
  report("inserts racing the sweep at every phase keep their entries", covered() && bench.errors == before);
  report("a lookup in the erase cycle cancels the erase and the row is revisited",
         erase_cycle_lookups > 0 && erase_cycle_cancels == erase_cycle_lookups,
         "(" + std::to_string(erase_cycle_cancels) + " of " + std::to_string(erase_cycle_lookups) + ")");
}

// A stale entry whose erase a squashed insert cancelled must still go before the pass ends
void test_squashed_cancel(Bench& bench) {
  std::printf("test: erase cancelled by a squashed insert\n");
  start(bench, false);
  int before = bench.errors;

  // one entry of stream 0 page 1 at a row the sweep reaches late in its pass
  int bank = 6;
  int row = 100;
  int hash = hash_of(0, bank, row);
  bench.begin_page(0);
  bench.issue_and_wait(0, hash, 77, 1);
  bench.end_page(0);
  bench.begin_page(0);

  // wait for the sweep to read that row and find it stale, shown from flight count 5
  uint64_t limit = bench.cycle + 200000;
  bool cancelled = false;
  int slot = -1;
  while (bench.cycle < limit) {
    for (int i = 0; i < 2; i++)
      if (bench.slot_state(bank, i) == kSlotFlight && bench.slot_row(bank, i) == row &&
          bench.slot_count(bank, i) == 5 && bench.slot_stale(bank, i))
        slot = i;
    if (slot >= 0) break;
    bench.step();
  }

  // book an insert to the row, squash it, and watch the row's writes until the pass ends
  uint64_t passes = bench.pass_finishes;
  bench.watch_bank = bank;
  bench.watch_row = row;
  bench.watch_writes = 0;
  if (slot >= 0) {
    bench.issue(0, hash, 78, 0);
    for (int i = 0; i < 4 && !bench.directed_granted; i++) bench.step();
    if (!bench.directed_granted) bench.error("directed lookup was not granted");
    for (int i = 0; i < 20 && bench.slot_state(bank, slot) == kSlotFlight; i++) bench.step();
    bench.top().eval();
    cancelled = bench.slot_state(bank, slot) == kSlotWatch && bench.slot_row(bank, slot) == row &&
                bench.watch_writes == 0;
  }
  while (bench.cycle < limit && bench.pass_finishes == passes) bench.step();
  bool erased_before_finish = bench.watch_writes == 1;
  bench.watch_bank = -1;
  auto entries = bench.read_row(row);
  bool gone = (entries[bank] >> 16) == 0;
  bench.quiesce();
  std::printf("  slot found %d, cancelled %d, erased before the pass ended %d, entry gone %d\n", slot >= 0,
              cancelled, erased_before_finish, gone);
  report("a squashed insert cancels the erase, the row is revisited and erased before the pass ends",
         slot >= 0 && cancelled && erased_before_finish && gone && bench.errors == before);
}

// Eight and more short pages on one stream reuse every tag without aliasing
void test_tag_reuse(Bench& bench) {
  std::printf("test: tag reuse over 24 short pages\n");
  start(bench, false);
  int before = bench.errors;
  for (int s = 0; s < 2; s++) {
    Engine& engine = bench.engines[s];
    engine.state = Engine::kIdle;
    engine.page_limit = 24;
    engine.min_lookups = 1;
    engine.max_lookups = 40;
    engine.min_pool = engine.max_pool = 6;
    engine.keep_probability = 1.0;
    engine.restart_probability = 0.0;
    engine.abort_probability = 0.0;
    engine.fixed_pool = {3, 77, 500, 1024, 1500, 2047};
  }
  uint64_t limit = bench.cycle + 600000;
  while (bench.cycle < limit && (bench.engines[0].pages < 24 || bench.engines[1].pages < 24)) bench.step();
  bench.quiesce();
  uint64_t waits = bench.engines[0].ready_wait + bench.engines[1].ready_wait;
  report("24 pages per stream reuse tags with no alias hit",
         bench.errors == before && bench.engines[0].pages >= 24 && bench.engines[1].pages >= 24,
         "(" + std::to_string(waits) + " cycles waiting for table_ready)");
}

// A pass over an idle table. Each slot takes a row, watches it for
// INSERT_DELAY cycles, reads it, and is free again 6 cycles after the read
// when nothing is stale, 19 cycles a row. The two slots take turns, and the
// pass ends 5 cycles after the last take of its last row.
void test_idle_pass(Bench& bench) {
  std::printf("test: sweep pass over an idle table\n");
  start(bench, false);
  int before = bench.errors;
  constexpr uint64_t kIdlePass = kRows / 2 * (1 + kInsertDelay + 6) + 5;
  uint64_t limit = bench.cycle + 4 * kIdlePass;
  uint64_t passes = bench.pass_finishes;
  while (bench.pass_finishes == passes && bench.cycle < limit) bench.step();
  uint64_t first = bench.cycle;
  while (bench.pass_finishes == passes + 1 && bench.cycle < limit) bench.step();
  uint64_t length = bench.cycle - first;
  report("a sweep pass over an idle table frees each slot 6 cycles after its read",
         bench.errors == before && length == kIdlePass,
         "(" + std::to_string(length) + " cycles, " + std::to_string(kIdlePass) + " expected)");
}

// Core reset in mid-traffic, requests in the last clear cycle and the first cycle after it
void test_reset(Bench& bench) {
  std::printf("test: core reset in mid-traffic (DR-09)\n");
  start(bench, true);
  int before = bench.errors;
  std::vector<int> fixed = {10, 20, 30, 40, 50, 60, 70, 80};
  for (auto& engine : bench.engines) {
    engine.min_pool = engine.max_pool = 8;
    engine.keep_probability = 1.0;
    engine.fixed_pool = fixed;
  }
  int first_cycle_grants = 0;
  for (int round = 0; round < 3; round++) {
    bench.run(3000 + bench.pick(0, 2000));
    std::printf("  reset %d at cycle %llu\n", round, static_cast<unsigned long long>(bench.cycle));

    // requests keep arriving through the reset and into the clear
    bench.reset(bench.pick(1, 5), true);
    uint64_t release = bench.cycle;
    for (int s = 4; s < kStreams; s++) bench.issue(s, hash_of(s, 2 * s - 8, 9), 5, 0, s >= 6);
    bench.run(kClearCycles - 3);
    for (auto& engine : bench.engines) engine.state = Engine::kOff;
    bench.run(1);

    // Lookups and zero entries arriving in the last clear cycle and in the
    // first cycle after it. A lookup presented in the last clear cycle is
    // granted in the first one, and a zero entry is taken from its first
    // presentation after the clear.
    bench.first_take.fill(0);
    std::array<uint64_t, kStreams> arrival{};
    for (int s = 4; s < kStreams; s++) arrival[s] = release;
    bench.issue(0, hash_of(0, 1, 5), 10, 0);
    bench.issue(3, hash_of(3, 4, 5), 10, 0, true);
    arrival[0] = arrival[3] = bench.cycle + 1;
    bench.step();
    bench.issue(1, hash_of(1, 2, 5), 10, 0);
    bench.issue(2, hash_of(2, 3, 5), 10, 0, true);
    arrival[1] = arrival[2] = bench.cycle + 1;
    bench.step();
    if (bench.top().clear_done != 1 || bench.clear_done) bench.error("clear_done not first seen %d cycles after reset", kClearCycles);
    uint64_t done = bench.cycle;
    bench.run(6);
    int on_time = 0;
    for (int s = 0; s < kStreams; s++) {
      bool zero = s == 2 || s == 3 || s >= 6;
      uint64_t presented = std::max(arrival[s], zero ? done : done - 1);
      if (((presented - release) & 1u) != static_cast<uint64_t>(s % 2)) presented++;
      if (bench.first_take[s] == presented + 1) on_time++;
      else bench.error("stream %d taken at cycle %llu, expected %llu", s,
                       static_cast<unsigned long long>(bench.first_take[s]),
                       static_cast<unsigned long long>(presented + 1));
    }
    first_cycle_grants += on_time;
    std::printf("  clear_done at cycle %llu, %d of 8 waiting requests granted at their first presentation\n",
                static_cast<unsigned long long>(done), on_time);
    bench.run(20);
    for (auto& engine : bench.engines) {
      engine.state = Engine::kIdle;
      engine.fixed_pool = fixed;
    }
  }
  bench.run(5000);
  bench.quiesce();
  report("core reset in mid-traffic clears the table and queues and grants nothing until clear_done",
         bench.errors == before);
  report("requests arriving at the end of the clear are granted at their first presentation after it",
         bench.errors == before && first_cycle_grants == 3 * kStreams);
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  bool long_run = false;
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], "--seed=", 7) == 0) seed = std::strtoull(argv[i] + 7, nullptr, 10);
    if (std::strcmp(argv[i], "--long") == 0) long_run = true;
    if (std::strncmp(argv[i], "--keep=", 7) == 0) fairness_keep = std::strtod(argv[i] + 7, nullptr);
  }
  Bench bench(seed);
  std::printf("hash_unit testbench, seed %llu%s, hand-back %s\n", static_cast<unsigned long long>(seed),
              long_run ? ", long run" : "", kHandBack ? "on" : "off");
  uint64_t scale = long_run ? 10 : 1;

  // Check that the bench times results and bookings by the package
  bench.top().eval();
  int package_latency = static_cast<int>(bench.top().debug_result_latency);
  int package_delay = static_cast<int>(bench.top().debug_insert_delay);
  report("the bench's result latency and insert delay are the package's", package_latency == kResultLatency &&
         package_delay == kInsertDelay, count("HASH_RESULT_LATENCY", package_latency) + ", " +
         count("INSERT_DELAY", package_delay));

  test_random(bench, 60000 * scale);
  test_hammer(bench, 30000 * scale);
  test_fairness(bench, false, 10000 * scale);
  test_fairness(bench, true, 10000 * scale);
  test_phase_order(bench, 20000 * scale);
  test_same_row(bench);
  test_full_rate(bench, 20000 * scale);
  test_sweep_race(bench);
  test_squashed_cancel(bench);
  test_tag_reuse(bench);
  test_idle_pass(bench);
  test_reset(bench);

  std::printf("%llu sweep passes checked, %llu entries inspected at pass ends\n",
              static_cast<unsigned long long>(bench.pass_finishes),
              static_cast<unsigned long long>(bench.stale_erases_checked));
  std::printf("%llu ports handed back to lookups, %llu squashed bookings\n",
              static_cast<unsigned long long>(bench.coverage.hand_backs),
              static_cast<unsigned long long>(bench.coverage.squashed_bookings));
  const Bench::Timing& timing = bench.timing;
  std::printf("%llu head results %d cycles after their grant, %llu second results %d cycles after\n",
              static_cast<unsigned long long>(timing.on_time[0]), kResultLatency,
              static_cast<unsigned long long>(timing.on_time[1]), kResultLatency + 1);
  report("every result arrives exactly in its cycle, none early or late",
         timing.early == 0 && timing.late == 0 && timing.wrong == 0 && timing.on_time[0] > 0 && timing.on_time[1] > 0,
         count("early", timing.early) + ", " + count("late", timing.late));
  report(kHandBack ? "booked ports are handed back to lookups only when the insert is squashed"
                   : "no booked port is handed back with hand-back off",
         kHandBack ? bench.coverage.hand_backs > 0 : bench.coverage.hand_backs == 0);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
