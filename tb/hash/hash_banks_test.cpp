// Hash bank unit testbench
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vhash_banks_tb.h"
#include "verilated.h"

namespace {

constexpr int kStreams = 8;
constexpr int kBanks = 16;
constexpr int kRows = 1024;
constexpr int kHashes = 2048;
constexpr int kResultLatency = 3;
constexpr int kInsertDelay = 8;
constexpr int kClearCycles = 512;
constexpr int kHistory = 16;

constexpr int kSlotIdle = 0;
constexpr int kSlotWatch = 1;
constexpr int kSlotFlight = 2;
constexpr int kTagInPass = 2;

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

struct Expected {
  uint64_t due;
  bool defined;
  bool hit;
  int position;
};

struct GrantRecord {
  bool granted = false;
  int hash = 0;
  int position = 0;
  bool keep = false;
};

// Engine stand-in: issues one page of lookups at a time
struct Engine {
  enum State { kIdle, kRun, kDrain, kOff };
  State state = kOff;
  bool valid = false;
  int hash = 0;
  int position = 0;
  int lookups_left = 0;
  uint64_t last_grant = 0;
  uint64_t page_end_cycle = 0;
  uint64_t end_at = 0;
  std::vector<int> pool;
  int pages = 0;

  // traffic shape
  double issue_probability = 1.0;
  double keep_probability = 0.7;
  int min_lookups = 20;
  int max_lookups = 300;
  int min_pool = 4;
  int max_pool = 300;
  int page_limit = -1;
  std::vector<int> target_banks;  // empty means any bank
  std::vector<int> fixed_pool;    // used on every page when set

  // statistics
  uint64_t request_cycles = 0;
  uint64_t grants = 0;
  uint64_t wait = 0;
  uint64_t longest_wait = 0;
  uint64_t ready_wait = 0;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : rng_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vhash_banks_tb>(context_.get());
    for (auto& table : table_) table.assign(kHashes, -1);
    override_keep.fill(-1);
  }

  ~Bench() { top_->final(); }

  // mismatches found so far
  int errors = 0;
  uint64_t cycle = 0;
  bool quiet_errors = false;
  std::array<Engine, kStreams> engines;

  // directed requests override the engine stand-ins
  std::array<bool, kStreams> override_valid{};
  std::array<int, kStreams> override_hash{};
  std::array<int, kStreams> override_position{};
  std::array<int, kStreams> override_keep{};  // -1 random, 0 squash, 1 keep
  std::array<bool, kStreams> override_granted{};

  // observations of the last cycle
  std::array<bool, kStreams> granted{};
  bool clear_done = false;
  std::array<bool, kStreams> ready{};
  uint64_t pass_finishes = 0;

  // A directed page: the model table starts empty
  void begin_page(int stream) { table_[stream].assign(kHashes, -1); }

  // End a directed page and wait until the stream may start the next one
  void end_page(int stream) {
    Engine& engine = engines[stream];
    engine.state = Engine::kDrain;
    engine.end_at = cycle + 1;
    engine.page_limit = engine.pages + 1;
    step();
    step();
    step();
    while (!ready[stream]) step();
  }
  uint64_t stale_erases_checked = 0;
  int watch_bank = -1;
  int watch_row = -1;
  int watch_writes = 0;

  Vhash_banks_tb& top() { return *top_; }
  std::mt19937_64& rng() { return rng_; }

  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }
  int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }

  void error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    errors++;
    if (errors <= 20 && !quiet_errors) {
      va_list args;
      va_start(args, format);
      std::printf("    ERROR at cycle %llu: ", static_cast<unsigned long long>(cycle));
      std::vprintf(format, args);
      std::printf("\n");
      va_end(args);
    }
  }

  // Hold reset for a few cycles, optionally with requests still asserted
  void reset(int cycles, bool keep_requests) {
    top_->core_reset = 1;
    for (int i = 0; i < cycles; i++) {
      drive(keep_requests);
      top_->core_clk = 0;
      top_->eval();
      if (top_->lookup_grant != 0) error("grant during reset");
      if (top_->table_ready != 0 || top_->clear_done) error("ready during reset");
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
    for (auto& row : history_) row.fill(GrantRecord{});
    for (auto& engine : engines) {
      if (engine.state != Engine::kOff) engine.state = Engine::kIdle;
      engine.valid = false;
      engine.page_end_cycle = cycle;
    }
    override_valid.fill(false);
    override_keep.fill(-1);
    pending_page_end_.fill(false);
    clear_done = false;
    ready.fill(false);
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
      error("clear_done rose %llu cycles after reset, expected %d",
            static_cast<unsigned long long>(length), kClearCycles);
  }

  // Drain requests and in-flight results
  void quiesce() {
    for (auto& engine : engines) engine.state = Engine::kOff;
    override_valid.fill(false);
    run(kInsertDelay + kResultLatency + 4);
  }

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
  int tag_state(int stream, int tag) { return get_bits(top_->debug_tag_state, 16 * stream + 2 * tag, 2); }
  int table_entry(int stream, int hash) { return table_[stream][hash]; }

 private:
  std::mt19937_64 rng_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vhash_banks_tb> top_;
  std::array<std::vector<int>, kStreams> table_;
  std::array<std::deque<Expected>, kStreams> expected_;
  std::array<std::array<GrantRecord, kStreams>, kHistory> history_;
  std::array<bool, kStreams> pending_page_end_{};
  uint64_t reset_release_ = 0;

  // Set the registered request, insert decision and page end of this cycle
  void drive(bool keep_requests) {
    uint32_t valid = 0;
    uint32_t keep = 0;
    uint32_t page_end = 0;
    for (int s = 0; s < kStreams; s++) {
      Engine& engine = engines[s];
      bool request = override_valid[s] ? true : engine.valid;
      int hash = override_valid[s] ? override_hash[s] : engine.hash;
      int position = override_valid[s] ? override_position[s] : engine.position;
      if (keep_requests && engine.state != Engine::kOff) request = true;
      if (request) valid |= 1u << s;
      set_bits(top_->lookup_hash, 11 * s, 11, hash);
      set_bits(top_->lookup_position, 12 * s, 12, position);

      // decide the insert of the lookup granted INSERT_DELAY cycles ago
      const GrantRecord& record = history_[(cycle + kHistory - kInsertDelay) % kHistory][s];
      bool value = record.granted ? record.keep : uniform() < 0.5;
      if (value) keep |= 1u << s;
      if (pending_page_end_[s]) page_end |= 1u << s;
    }
    top_->lookup_valid = valid;
    top_->insert_keep = keep;
    top_->page_end = page_end;
  }

  void observe() {
    uint32_t valid = top_->lookup_valid;
    uint32_t grant = top_->lookup_grant;
    clear_done = top_->clear_done;

    // grants and conflicts
    if (!clear_done && grant) error("grant 0x%02x before clear_done", grant);
    uint32_t expected_conflict = clear_done ? (valid & ~grant) : 0;
    if ((grant & ~valid) != 0) error("grant 0x%02x without request 0x%02x", grant, valid);
    if (top_->conflict != expected_conflict)
      error("conflict 0x%02x, expected 0x%02x", top_->conflict, expected_conflict);

    // results due this cycle
    for (int s = 0; s < kStreams; s++) {
      bool result = (top_->result_valid >> s) & 1u;
      bool due = !expected_[s].empty() && expected_[s].front().due == cycle;
      if (result != due) {
        error("stream %d result_valid %d, expected %d", s, result, due);
        if (due) expected_[s].pop_front();
        continue;
      }
      if (!due) continue;
      Expected want = expected_[s].front();
      expected_[s].pop_front();
      if (!want.defined) continue;
      bool hit = (top_->result_hit >> s) & 1u;
      int position = get_bits(top_->result_position, 12 * s, 12);
      if (hit != want.hit)
        error("stream %d hit %d, expected %d (position %d)", s, hit, want.hit, want.position);
      else if (hit && position != want.position)
        error("stream %d position %d, expected %d", s, position, want.position);
    }

    if (watch_bank >= 0)
      for (int p = 0; p < 2; p++)
        if (ram_write(watch_bank, p) && ram_address(watch_bank, p) == watch_row) watch_writes++;

    // sweep pass: no entry of a tag that becomes clean may remain
    if (top_->debug_pass_finish) {
      pass_finishes++;
      check_pass();
    }

    // model reads before this cycle's writes
    auto& now = history_[cycle % kHistory];
    const auto& writing = history_[(cycle + kHistory - kInsertDelay) % kHistory];
    for (int s = 0; s < kStreams; s++) {
      now[s] = GrantRecord{};
      granted[s] = (grant >> s) & 1u;
      if (!granted[s]) continue;
      int hash = get_bits(top_->lookup_hash, 11 * s, 11);
      int position = get_bits(top_->lookup_position, 12 * s, 12);
      bool same_cycle_write = writing[s].granted && writing[s].keep && writing[s].hash == hash;
      int entry = table_[s][hash];
      expected_[s].push_back({cycle + kResultLatency, !same_cycle_write, entry >= 0, entry});
      bool keep_choice;
      if (override_valid[s] && override_keep[s] >= 0)
        keep_choice = override_keep[s] == 1;
      else
        keep_choice = uniform() < engines[s].keep_probability;
      now[s] = {true, hash, position, keep_choice};
    }
    for (int s = 0; s < kStreams; s++) {
      if (writing[s].granted && writing[s].keep) table_[s][writing[s].hash] = writing[s].position;
    }

    for (int s = 0; s < kStreams; s++) ready[s] = (top_->table_ready >> s) & 1u;
    for (int s = 0; s < kStreams; s++) {
      if (override_valid[s]) {
        override_granted[s] = granted[s];
        if (granted[s]) override_valid[s] = false;
      }
      advance(s);
    }
  }

  void check_pass() {
    std::array<std::array<bool, 8>, kStreams> cleaning{};
    bool any = false;
    for (int s = 0; s < kStreams; s++)
      for (int t = 0; t < 8; t++) {
        cleaning[s][t] = tag_state(s, t) == kTagInPass;
        any = any || cleaning[s][t];
      }
    if (!any) return;
    uint16_t saved = top_->debug_row;
    for (int row = 0; row < kRows; row++) {
      auto entries = read_row(row);
      for (int k = 0; k < kBanks; k++) {
        int stream = entries[k] >> 15;
        int tag = (entries[k] >> 12) & 7;
        if (stream != (row >> 7)) continue;
        stale_erases_checked++;
        if (cleaning[stream][tag])
          error("pass finished with stale entry bank %d row %d stream %d tag %d", k, row, stream, tag);
      }
    }
    top_->debug_row = saved;
    top_->eval();
  }

  int draw_hash(const Engine& engine, int stream) {
    int hash = engine.pool[pick(0, static_cast<int>(engine.pool.size()) - 1)];
    if (!engine.target_banks.empty()) {
      int bank = engine.target_banks[pick(0, static_cast<int>(engine.target_banks.size()) - 1)];
      hash = (hash & ~15) | (bank ^ (2 * stream));
    }
    return hash;
  }

  // Next registered request of one engine stand-in
  void advance(int s) {
    Engine& engine = engines[s];
    pending_page_end_[s] = false;
    if (engine.valid) {
      engine.request_cycles++;
      if (granted[s]) {
        engine.grants++;
        engine.longest_wait = std::max(engine.longest_wait, engine.wait);
        engine.wait = 0;
      } else {
        engine.wait++;
      }
    }
    switch (engine.state) {
      case Engine::kOff:
        engine.valid = false;
        break;

      case Engine::kIdle:
        engine.valid = false;
        if (engine.page_limit >= 0 && engine.pages >= engine.page_limit) break;
        if (cycle <= engine.page_end_cycle || !clear_done) break;
        if (!ready[s]) {
          engine.ready_wait++;
          break;
        }
        table_[s].assign(kHashes, -1);
        engine.state = Engine::kRun;
        engine.lookups_left = pick(engine.min_lookups, engine.max_lookups);
        engine.pool.resize(pick(engine.min_pool, engine.max_pool));
        for (int& hash : engine.pool) hash = pick(0, kHashes - 1);
        if (!engine.fixed_pool.empty()) engine.pool = engine.fixed_pool;
        engine.position = pick(0, 4095);
        [[fallthrough]];

      case Engine::kRun:
        if (granted[s] && engine.valid) {
          engine.last_grant = cycle;
          engine.valid = false;
          if (--engine.lookups_left == 0) {
            engine.state = Engine::kDrain;
            engine.end_at = cycle + kInsertDelay + pick(0, 2);
            break;
          }
        }
        if (!engine.valid && uniform() < engine.issue_probability) {
          engine.valid = true;
          engine.hash = draw_hash(engine, s);
          engine.position = (engine.position + pick(1, 3)) & 4095;
        }
        break;

      case Engine::kDrain:
        engine.valid = false;
        if (cycle + 1 >= engine.end_at) {
          pending_page_end_[s] = true;
          engine.page_end_cycle = cycle + 1;
          engine.pages++;
          engine.state = Engine::kIdle;
        }
        break;
    }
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
  }
}

// Random traffic from all eight streams against the model
void test_random(Bench& bench, uint64_t cycles) {
  std::printf("test: random traffic, 8 streams, %llu cycles\n", static_cast<unsigned long long>(cycles));
  start(bench, true);
  int before = bench.errors;
  uint64_t passes = bench.pass_finishes;
  for (uint64_t done = 0; done < cycles; done += 10000) {
    bench.run(10000);
    std::printf("  cycle %llu, pages %d %d %d %d %d %d %d %d\n", static_cast<unsigned long long>(done + 10000),
                bench.engines[0].pages, bench.engines[1].pages, bench.engines[2].pages, bench.engines[3].pages,
                bench.engines[4].pages, bench.engines[5].pages, bench.engines[6].pages, bench.engines[7].pages);
  }
  bench.quiesce();
  int pages = 0;
  for (auto& engine : bench.engines) pages += engine.pages;
  char detail[128];
  std::snprintf(detail, sizeof detail, "(%d pages, %llu passes)", pages,
                static_cast<unsigned long long>(bench.pass_finishes - passes));
  report("random traffic against the model", bench.errors == before && pages > 0, detail);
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

// Full load: grant rate and longest wait of every stream
void test_fairness(Bench& bench, bool same_bank, uint64_t cycles) {
  std::printf("test: grant rate under full load, %s\n", same_bank ? "all streams on one bank" : "random banks");
  start(bench, true);
  int before = bench.errors;
  for (auto& engine : bench.engines) {
    engine.min_lookups = engine.max_lookups = 1000000;
    engine.min_pool = engine.max_pool = 2048;
    if (same_bank) engine.target_banks = {9};
  }
  bench.run(50);
  for (auto& engine : bench.engines) {
    engine.request_cycles = engine.grants = engine.longest_wait = 0;
    engine.wait = 0;
  }

  // check every 1,000-cycle window for a starved stream
  bool starved = false;
  std::array<uint64_t, kStreams> last{};
  for (uint64_t window = 0; window < cycles / 1000; window++) {
    bench.run(1000);
    for (int s = 0; s < kStreams; s++) {
      if (bench.engines[s].grants == last[s]) starved = true;
      last[s] = bench.engines[s].grants;
    }
  }
  double lowest = 1.0;
  double highest = 0.0;
  for (int s = 0; s < kStreams; s++) {
    const Engine& engine = bench.engines[s];
    double rate = static_cast<double>(engine.grants) / static_cast<double>(engine.request_cycles);
    lowest = std::min(lowest, rate);
    highest = std::max(highest, rate);
    std::printf("  stream %d: %llu grants in %llu request cycles, rate %.1f%%, longest wait %llu cycles\n", s,
                static_cast<unsigned long long>(engine.grants),
                static_cast<unsigned long long>(engine.request_cycles), 100.0 * rate,
                static_cast<unsigned long long>(engine.longest_wait));
  }
  bench.quiesce();
  char detail[160];
  std::snprintf(detail, sizeof detail, "(grant rate %.1f%% to %.1f%%)", 100.0 * lowest, 100.0 * highest);
  report(same_bank ? "no stream starved on one bank over 1,000-cycle windows"
                   : "no stream starved under random full load over 1,000-cycle windows",
         !starved && bench.errors == before, detail);
}

// Find a sweep slot of stream 0 at the wanted phase on a row holding a stale entry
struct Target {
  int bank = -1;
  int slot = -1;
  int row = -1;
};

Target find_slot(Bench& bench, int phase, const std::vector<std::vector<bool>>& stale_rows) {
  for (int k = 0; k < kBanks; k++)
    for (int i = 0; i < 2; i++) {
      int state = bench.slot_state(k, i);
      int row = bench.slot_row(k, i);
      if ((row >> 7) != 0 || !stale_rows[k][row]) continue;
      int entry = bench.read_row(row)[k];
      if ((entry >> 12) != 0) continue;  // only stream 0, tag 0 entries are stale here
      bool match = false;
      if (phase >= 1 && phase <= kInsertDelay)
        match = state == kSlotFlight && bench.slot_count(k, i) == phase;
      else if (phase == 0)
        match = state == kSlotWatch && bench.slot_age(k, i) >= kInsertDelay - 1;
      else
        match = state == kSlotWatch && bench.slot_age(k, i) < kInsertDelay - 1;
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
  for (int hash = 0; hash < kHashes; hash++) {
    bench.override_valid[0] = true;
    bench.override_hash[0] = hash;
    bench.override_position[0] = (hash * 7 + 1) & 4095;
    bench.override_keep[0] = 1;
    while (bench.override_valid[0]) bench.step();
    stale_rows[bank_of(0, hash)][row_of(0, hash)] = true;
  }
  bench.run(kInsertDelay + 1);
  bench.override_keep[0] = -1;
  bench.end_page(0);
  bench.begin_page(0);
  std::printf("  page 1 ended, stream 0 ready for page 2 at cycle %llu\n",
              static_cast<unsigned long long>(bench.cycle));

  // cover each phase with a kept and a squashed insert
  // phase 1..8: granted that many cycles after the sweep read (8 = the erase cycle)
  // phase 0: the slot is about to read, phase -1: the slot has just started watching
  struct Race {
    int phase;
    bool keep;
    int hits = 0;
  };
  std::vector<Race> races;
  for (int phase = -1; phase <= kInsertDelay; phase++) {
    races.push_back({phase, true});
    races.push_back({phase, false});
  }
  std::vector<int> recheck_hash;
  std::vector<uint64_t> recheck_at;
  int erase_cycle_cancels = 0;
  int erase_cycle_lookups = 0;
  int position = 100;
  uint64_t limit = bench.cycle + 400000;
  size_t next = 0;
  int rounds = 0;
  while (bench.cycle < limit && rounds < 3 * static_cast<int>(races.size())) {
    Race& race = races[next];
    Target target = find_slot(bench, race.phase, stale_rows);
    if (target.bank < 0 || bench.override_valid[0]) {
      // re-look up earlier kept rows once their erase window is over
      if (!recheck_at.empty() && bench.cycle >= recheck_at.front() && !bench.override_valid[0]) {
        bench.override_valid[0] = true;
        bench.override_hash[0] = recheck_hash.front();
        bench.override_position[0] = position++ & 4095;
        bench.override_keep[0] = 0;
        recheck_hash.erase(recheck_hash.begin());
        recheck_at.erase(recheck_at.begin());
      }
      bench.step();
      continue;
    }
    int hash = hash_of(0, target.bank, target.row);
    bench.override_valid[0] = true;
    bench.override_hash[0] = hash;
    bench.override_position[0] = position++ & 4095;
    bench.override_keep[0] = race.keep ? 1 : 0;
    bench.step();
    if (!bench.override_granted[0]) {
      bench.override_valid[0] = false;
      continue;
    }
    race.hits++;
    stale_rows[target.bank][target.row] = false;

    // a lookup in the erase cycle cancels the erase and sends the row round again
    if (race.phase == kInsertDelay) {
      erase_cycle_lookups++;
      bench.top().eval();
      if (bench.slot_state(target.bank, target.slot) == kSlotWatch &&
          bench.slot_row(target.bank, target.slot) == target.row)
        erase_cycle_cancels++;
      else
        bench.error("erase in the lookup's cycle was not cancelled and revisited (bank %d row %d)", target.bank,
                    target.row);
    }
    if (race.keep) {
      recheck_hash.push_back(hash);
      recheck_at.push_back(bench.cycle + 2 * kInsertDelay + 4);
    }
    next = (next + 1) % races.size();
    if (next == 0) rounds++;
  }
  while (!recheck_at.empty()) {
    if (!bench.override_valid[0] && bench.cycle >= recheck_at.front()) {
      bench.override_valid[0] = true;
      bench.override_hash[0] = recheck_hash.front();
      bench.override_position[0] = position++ & 4095;
      bench.override_keep[0] = 0;
      recheck_hash.erase(recheck_hash.begin());
      recheck_at.erase(recheck_at.begin());
    }
    bench.step();
  }

  // let passes finish so that cancelled stale rows must be erased
  uint64_t passes = bench.pass_finishes;
  while (bench.pass_finishes < passes + 2 && bench.cycle < limit + 100000) bench.step();
  bench.quiesce();

  bool covered = true;
  std::string coverage;
  for (const Race& race : races) {
    if (race.hits == 0) covered = false;
    coverage += " " + std::to_string(race.phase) + (race.keep ? "k" : "s") + "=" + std::to_string(race.hits);
  }
  std::printf("  phase coverage (k kept, s squashed):%s\n", coverage.c_str());
  report("inserts racing the sweep at every phase keep their entries", covered && bench.errors == before);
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
  bench.override_valid[0] = true;
  bench.override_hash[0] = hash;
  bench.override_position[0] = 77;
  bench.override_keep[0] = 1;
  while (bench.override_valid[0]) bench.step();
  bench.run(kInsertDelay + 1);
  bench.end_page(0);
  bench.begin_page(0);

  // wait for the sweep to read that row and find it stale
  uint64_t limit = bench.cycle + 200000;
  bool cancelled = false;
  int slot = -1;
  while (bench.cycle < limit) {
    for (int i = 0; i < 2; i++)
      if (bench.slot_state(bank, i) == kSlotFlight && bench.slot_row(bank, i) == row &&
          bench.slot_count(bank, i) == 4 && bench.slot_stale(bank, i))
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
    bench.override_valid[0] = true;
    bench.override_hash[0] = hash;
    bench.override_position[0] = 78;
    bench.override_keep[0] = 0;
    bench.step();
    if (!bench.override_granted[0]) bench.error("directed lookup was not granted");
    for (int i = 0; i < kInsertDelay - 4; i++) bench.step();
    bench.top().eval();
    cancelled = bench.slot_state(bank, slot) == kSlotWatch && bench.slot_row(bank, slot) == row &&
                bench.watch_writes == 0;
  }
  while (bench.cycle < limit && bench.pass_finishes == passes) bench.step();
  bool erased_before_finish = bench.watch_writes == 1;
  bench.watch_bank = -1;
  auto entries = bench.read_row(row);
  bool gone = (entries[bank] >> 15) != 0;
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
  }
  // the same six hashes on every page, so an alias would show as a hit
  for (int s = 0; s < 2; s++) bench.engines[s].fixed_pool = {3, 77, 500, 1024, 1500, 2047};
  uint64_t limit = bench.cycle + 600000;
  while (bench.cycle < limit && (bench.engines[0].pages < 24 || bench.engines[1].pages < 24)) bench.step();
  bench.quiesce();
  uint64_t waits = bench.engines[0].ready_wait + bench.engines[1].ready_wait;
  report("24 pages per stream reuse tags with no alias hit",
         bench.errors == before && bench.engines[0].pages >= 24 && bench.engines[1].pages >= 24,
         "(" + std::to_string(waits) + " cycles waiting for table_ready)");
}

// Reset in mid-traffic, then pages that would hit entries from before the reset
void test_reset(Bench& bench) {
  std::printf("test: reset in mid-traffic (DR-09)\n");
  start(bench, true);
  int before = bench.errors;
  for (auto& engine : bench.engines) {
    engine.min_pool = engine.max_pool = 8;
    engine.keep_probability = 1.0;
  }
  std::vector<int> fixed = {10, 20, 30, 40, 50, 60, 70, 80};
  for (auto& engine : bench.engines) engine.fixed_pool = fixed;
  for (int round = 0; round < 3; round++) {
    bench.run(3000 + bench.pick(0, 2000));
    std::printf("  reset %d at cycle %llu\n", round, static_cast<unsigned long long>(bench.cycle));

    // keep requesting through the reset and the clear, squash whatever is granted after it
    bench.reset(bench.pick(1, 5), true);
    for (auto& engine : bench.engines) {
      engine.state = Engine::kIdle;
      engine.fixed_pool = fixed;
    }
    uint64_t release = bench.cycle;
    int early_grants = 0;
    while (!bench.clear_done && bench.cycle < release + 2000) {
      for (int s = 0; s < kStreams; s++) {
        bench.override_valid[s] = true;
        bench.override_hash[s] = fixed[s];
        bench.override_keep[s] = 0;
      }
      bench.step();
      for (int s = 0; s < kStreams; s++)
        if (bench.granted[s] && !bench.clear_done) early_grants++;
      if (!bench.top().clear_done && bench.top().table_ready) bench.error("table_ready during clear");
    }
    if (bench.cycle - release != kClearCycles + 1)
      bench.error("clear_done seen %llu cycles after reset", static_cast<unsigned long long>(bench.cycle - release));
    if (early_grants) bench.error("%d grants before clear_done", early_grants);
    bench.override_valid.fill(false);
    bench.override_keep.fill(-1);
  }
  bench.run(5000);
  bench.quiesce();
  report("reset in mid-traffic clears the table and grants nothing until clear_done", bench.errors == before);
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  bool long_run = false;
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], "--seed=", 7) == 0) seed = std::strtoull(argv[i] + 7, nullptr, 10);
    if (std::strcmp(argv[i], "--long") == 0) long_run = true;
  }
  std::printf("hash_banks testbench, seed %llu%s\n", static_cast<unsigned long long>(seed),
              long_run ? ", long run" : "");
  Bench bench(seed);
  uint64_t scale = long_run ? 10 : 1;

  test_random(bench, 60000 * scale);
  test_hammer(bench, 30000 * scale);
  test_fairness(bench, false, 10000 * scale);
  test_fairness(bench, true, 10000 * scale);
  test_sweep_race(bench);
  test_squashed_cancel(bench);
  test_tag_reuse(bench);
  test_reset(bench);

  std::printf("%llu sweep passes checked, %llu entries inspected at pass ends\n",
              static_cast<unsigned long long>(bench.pass_finishes),
              static_cast<unsigned long long>(bench.stale_erases_checked));
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
