// Paired lookup testbench
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <type_traits>
#include <vector>

#include "Vhash_pair_tb.h"
#include "verilated.h"

namespace {

constexpr int kStreams = 8;
constexpr int kHashes = 2048;
constexpr int kPositions = 4096;
constexpr int kHeadLatency = 4;
constexpr int kSecondLatency = 5;
constexpr int kResultLatency = 5;
constexpr int kDecisionLatency = 8;
constexpr int kInsertDelay = 12;
constexpr int kQueueDepth = 8;
constexpr int kCredits = 8;
constexpr int kCreditBits = 4;

// Result in the output register in c, decision in the engine's output
// register in c + 6: head g + 4 to g + 10, second g + 5 to g + 11.
constexpr int kDecisionDelay = 6;

// An insert granted in g' is written at the end of g' + 13 and a lookup
// granted in g reads at the end of g + 1, so the lookup sees the inserts
// granted up to g - 13. A kept insert of its own row granted in g - 12 is
// written in the cycle of the read, which returns undefined data, so that
// result is left to the engine's forwarding and not checked.
constexpr int kWriteDelay = kInsertDelay + 1;

// conflict is seen two cycles after the refusing grant
constexpr int kConflictDelay = 2;

// A skip or restart leaves entries a few cycles after it arrives, so an epoch
// change is held off this long after a skip to keep the credit count exact.
constexpr int kSkipQuiet = 24;
constexpr int kSkipCreditWindow = 14;

#ifndef HAND_BACK
#define HAND_BACK 1
#endif
constexpr bool kHandBack = HAND_BACK != 0;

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

int hash_for(int stream, int bank, int row) { return ((row & 127) << 4) | ((bank ^ (2 * stream)) & 15); }
int bank_of(int stream, int hash) { return (hash & 15) ^ (2 * stream); }

enum class Fault { kNone, kSwapNaming, kWrongPosition, kNeighbourBanks, kCompanion };

struct Options {
  std::vector<std::string> tests;
  uint32_t seed = 1;
  uint64_t cycles = 0;
  int credits = kCredits;
  Fault fault = Fault::kNone;
  int write_delay = kWriteDelay;
  int trace_stream = -1;
  uint64_t trace_from = 0;
  uint64_t trace_to = 0;
};

struct Request {
  bool zero = false;
  int position = 0;
  int hash = 0;
  int skip = -1;
  bool valid = true;
  bool end_page = false;
};

// One position as the engine issued it
struct Entry {
  int position = 0;
  int hash = 0;
  bool zero = false;
  int epoch = 0;
  int epoch_serial = 0;
  int page = 0;
  uint64_t issued = 0;
};

struct Write {
  uint64_t grant;
  int order;
  int page;
  int position;
};

struct Skip {
  uint64_t cycle;
  int position;
  int epoch_serial;
  bool whole = false;
};

struct EpochChange {
  uint64_t cycle;
  int serial;
  int value;
};

struct Decision {
  bool second;
  bool keep;
  int position;
  int hash;
  int page;
  uint64_t grant;
};

struct GrantCount {
  int count = 0;
  int epoch = 0;
};

struct CreditSeen {
  int count = 0;
  int epoch = 0;
};

struct ResultRecord {
  uint64_t cycle;
  uint64_t grant;
  bool second;
  int position;
  int epoch_serial;
  int hash;
  bool zero;
  bool keep;
  bool hit;
};

// Hash choice of a stream under random traffic
struct Profile {
  std::vector<int> banks;
  int bank_percent = 0;
  int repeat_percent = 0;
  int zero_percent = 0;
  int activity_percent = 100;
  int skip_per_mille = 0;
  int restart_per_mille = 0;
  int page_min = 400;
  int page_max = 2000;
  int keep_percent = 70;
  // never two consecutive positions on one bank, older hashes reused
  bool distinct_neighbours = false;
  int history_percent = 0;
};

struct Stream {
  int id = 0;

  // engine stand-in
  enum Mode { kOff, kRun, kDrain, kWaitReady, kScript };
  Mode mode = kOff;
  int epoch = 0;
  int epoch_serial = 0;
  int page = 0;
  int credits = kCredits;
  int next_position = 0;
  int page_last = kPositions - 1;
  int previous_hash = 0;
  std::deque<int> hash_history;
  int zero_left = 0;
  uint64_t page_end_cycle = 0;
  uint64_t last_skip = 0;
  int skip_bound = 0;
  uint64_t last_restart = 0;
  bool page_end_now = false;
  Profile profile;
  std::map<uint64_t, CreditSeen> credit_pipe;
  std::map<uint64_t, Request> script;
  std::map<int, int> keep_override;

  // DR-23 figures
  bool counting = false;
  uint64_t stall_cycles = 0;
  uint64_t counted_cycles = 0;
  uint64_t issued_count = 0;

  // checker
  std::deque<Entry> outstanding;
  std::vector<Skip> skips;
  std::vector<EpochChange> epochs;
  std::map<uint64_t, GrantCount> grants;
  std::map<uint64_t, CreditSeen> credits_seen;
  std::map<uint64_t, Decision> decisions;
  std::map<int, std::vector<Write>> table;
  std::vector<uint64_t> grant_cycles;
  std::vector<ResultRecord> results;
  std::map<int, int> expect_candidate;
  std::map<int, uint64_t> expect_grant;
  bool head_valid = false;
  uint64_t head_cycle = 0;
  uint64_t head_grant = 0;
  uint64_t last_result = 0;
  uint64_t result_count = 0;
  uint64_t second_count = 0;
  uint64_t hit_count = 0;
  uint64_t skip_dropped = 0;
  uint64_t flushed = 0;
  uint64_t skip_credits = 0;
  uint64_t flush_uncredited = 0;
  uint64_t epoch_skip_credits = 0;
  std::vector<Entry> epoch_entries;
  std::map<int, uint64_t> epoch_grant;
  uint64_t conflict_cycles = 0;
  std::vector<uint64_t> conflict_log;
  uint64_t unchecked_reads = 0;
  std::set<int> unchecked_positions;
};

class Bench {
 public:
  Bench(const Options& options, VerilatedContext* context)
      : options_(options), random_(options.seed) {
    top_ = std::make_unique<Vhash_pair_tb>(context);
  }

  ~Bench() { top_->final(); }

  int errors() const { return errors_; }

  void error(int stream, const char* format, ...) {
    errors_++;
    test_errors_++;
    if (test_errors_ > 25) return;
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof(text), format, args);
    va_end(args);
    if (stream >= 0)
      printf("    ERROR cycle %llu stream %d: %s\n", static_cast<unsigned long long>(now_), stream, text);
    else
      printf("    ERROR cycle %llu: %s\n", static_cast<unsigned long long>(now_), text);
  }

  bool run_test(const std::string& name);

 private:
  const Options& options_;
  std::mt19937 random_;
  std::unique_ptr<Vhash_pair_tb> top_;
  uint64_t now_ = 0;
  int errors_ = 0;
  int test_errors_ = 0;
  Stream streams_[kStreams];
  bool parity_known_ = false;
  int even_grant_parity_ = 0;
  uint64_t reset_release_ = 0;
  bool issuing_ = true;

  int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }
  bool chance(int percent) { return uniform(0, 99) < percent; }
  bool chance_per_mille(int per_mille) { return uniform(0, 999) < per_mille; }

  int grant_parity(int stream) const { return even_grant_parity_ ^ (stream & 1); }

  // first cycle at or after a given one in which the stream presents
  uint64_t presentation_at_or_after(int stream, uint64_t cycle) const {
    int parity = grant_parity(stream) ^ 1;
    return (static_cast<int>(cycle & 1) == parity) ? cycle : cycle + 1;
  }

  void reset();
  void tick();
  void step();
  void sample_outputs();
  void drive_inputs();
  void on_result(Stream& stream, bool second, bool zero, bool hit, int position, int candidate, int epoch);
  int drop_reason(const Stream& stream, const Entry& entry, uint64_t grant) const;
  enum Lookup { kMiss, kHit, kUndefined };
  Lookup lookup(const Stream& stream, int hash, uint64_t grant, int page, int& candidate) const;
  void check_credit(Stream& stream, uint64_t cycle);
  void issue(Stream& stream, const Request& request, bool restart);
  Request next_request(Stream& stream);
  void restart(Stream& stream, int position);
  void start_page(Stream& stream);
  void drive_stream(Stream& stream);
  void note_skip(Stream& stream);
  void drain(int cycles);
  void finish_checks();
  void run(uint64_t cycles);
  void check_constants();
  void calibrate();
  void print_summary();

  bool test_single_stream(int stream, uint64_t cycles);
  bool test_lone_stream(int stream, uint64_t cycles);
  bool test_visibility();
  void check_own_refusals(const Stream& stream);
  bool test_pair_keeps();
  bool test_shared_bank(int keep_percent, uint64_t cycles);
  bool test_discard(int flip);
  bool test_traffic(uint64_t cycles);
  bool test_skip_arrival();
  bool test_erase_lookup(int target);
};

void Bench::tick() {
  top_->core_clk = 1;
  top_->eval();
  top_->core_clk = 0;
  top_->eval();
  now_++;
}

void Bench::reset() {
  for (int s = 0; s < kStreams; s++) {
    Stream fresh;
    fresh.id = s;
    fresh.credits = options_.credits;
    streams_[s] = fresh;
  }
  parity_known_ = false;
  test_errors_ = 0;
  issuing_ = true;
  top_->request_valid = 0;
  top_->request_zero = 0;
  top_->skip_valid = 0;
  top_->insert_keep = 0;
  top_->insert_second = 0;
  top_->page_end = 0;
  top_->request_epoch = 0;
  top_->core_clk = 0;
  top_->core_reset = 0;
  top_->eval();

  // raise the asynchronous reset with the clock low
  top_->core_reset = 1;
  top_->eval();
  for (int i = 0; i < 8; i++) tick();
  top_->core_reset = 0;
  reset_release_ = now_;

  // wait for the post-reset clear
  int waited = 0;
  while (!top_->clear_done && waited < 4000) {
    tick();
    waited++;
  }
  if (!top_->clear_done) error(-1, "clear_done did not rise within 4000 cycles of reset");
  if (top_->table_ready != 0xff) error(-1, "table_ready 0x%02x at clear_done, expected 0xff", top_->table_ready);
  printf("  reset: clear_done after %d cycles\n", waited);
  check_constants();
}

void Bench::check_constants() {
  struct {
    const char* name;
    int got;
    int want;
  } constants[] = {
      {"HASH_RESULT_LATENCY", top_->constant_hash_result_latency, kHeadLatency},
      {"RESULT_LATENCY", top_->constant_result_latency, kResultLatency},
      {"DECISION_LATENCY", top_->constant_decision_latency, kDecisionLatency},
      {"INSERT_DELAY", top_->constant_insert_delay, kInsertDelay},
      {"QUEUE_DEPTH", top_->constant_queue_depth, kQueueDepth},
      {"CREDITS", top_->constant_credits, kCredits},
      {"CREDIT_BITS", top_->constant_credit_bits, kCreditBits},
  };
  for (const auto& constant : constants)
    if (constant.got != constant.want)
      error(-1, "package constant %s is %d, the bench expects %d", constant.name, constant.got, constant.want);
}

// Latest write seen by a read at the end of grant + 1. Write cycles are
// counted from the grant by the bench's write delay, the timing's unless a
// self-test moves it.
Bench::Lookup Bench::lookup(const Stream& stream, int hash, uint64_t grant, int page, int& candidate) const {
  auto found = stream.table.find(hash);
  if (found == stream.table.end()) return kMiss;
  const Write* best = nullptr;
  for (const Write& write : found->second) {
    uint64_t written = write.grant + static_cast<uint64_t>(options_.write_delay);
    if (written == grant + 1) return kUndefined;
    if (written > grant) continue;
    if (!best || write.grant > best->grant || (write.grant == best->grant && write.order > best->order))
      best = &write;
  }
  if (!best || best->page != page) return kMiss;
  candidate = best->position;
  return kHit;
}

// Why an entry may be gone without a result by the presentation before grant:
// 1 dropped by a skip, 2 flushed by a new epoch, 0 not allowed
int Bench::drop_reason(const Stream& stream, const Entry& entry, uint64_t grant) const {
  uint64_t skip_cycle = UINT64_MAX;
  for (const Skip& skip : stream.skips)
    if (skip.epoch_serial == entry.epoch_serial && skip.cycle >= entry.issued &&
        entry.position < skip.position && skip.cycle + 2 <= grant) {
      skip_cycle = skip.cycle;
      break;
    }
  uint64_t flush_cycle = UINT64_MAX;
  for (const EpochChange& change : stream.epochs)
    if (change.serial > entry.epoch_serial && change.cycle > entry.issued && change.cycle + 2 <= grant) {
      flush_cycle = change.cycle;
      break;
    }
  if (skip_cycle == UINT64_MAX && flush_cycle == UINT64_MAX) return 0;
  return skip_cycle < flush_cycle ? 1 : 2;
}

void Bench::on_result(Stream& stream, bool second, bool zero, bool hit, int position, int candidate, int epoch) {
  int s = stream.id;
  uint64_t grant = now_ - (second ? kSecondLatency : kHeadLatency);
  stream.result_count++;
  stream.last_result = now_;

  // check the grant phase
  if (!parity_known_) {
    parity_known_ = true;
    even_grant_parity_ = static_cast<int>(grant & 1) ^ (s & 1);
    printf("  phase: even streams granted in %s cycles (%llu cycles after reset release)\n",
           even_grant_parity_ ? "odd" : "even", static_cast<unsigned long long>(grant - reset_release_));
  } else if (static_cast<int>(grant & 1) != grant_parity(s)) {
    error(s, "%s result for position %d implies grant %llu in the other stream phase", second ? "second" : "head",
          position, static_cast<unsigned long long>(grant));
  }

  // a second follows its head by one cycle
  if (second) {
    stream.second_count++;
    if (!stream.head_valid || stream.head_cycle + 1 != now_ || stream.head_grant != grant)
      error(s, "second result for position %d without a head result in the cycle before", position);
  }
  stream.head_valid = !second;
  stream.head_cycle = now_;
  stream.head_grant = grant;

  // match the oldest live entry
  size_t index = 0;
  while (index < stream.outstanding.size()) {
    const Entry& entry = stream.outstanding[index];
    if (entry.position == position && entry.epoch == epoch && entry.zero == zero) break;
    index++;
  }
  if (index == stream.outstanding.size()) {
    error(s, "result position %d epoch %d zero %d matches no issued entry (oldest issued %d)", position, epoch, zero,
          stream.outstanding.empty() ? -1 : stream.outstanding.front().position);
    return;
  }
  for (size_t k = 0; k < index; k++) {
    const Entry& skipped = stream.outstanding[k];
    int reason = drop_reason(stream, skipped, grant);
    if (reason == 1) {
      stream.skip_dropped++;
    } else if (reason == 2) {
      stream.flushed++;
    } else {
      error(s, "result out of issue order: got position %d epoch %d, expected position %d epoch %d first", position,
            epoch, skipped.position, skipped.epoch);
    }
  }
  Entry entry = stream.outstanding[index];
  stream.outstanding.erase(stream.outstanding.begin(), stream.outstanding.begin() + static_cast<long>(index) + 1);

  // the entry must have been live at the presentation before its grant
  if (grant < entry.issued + 2)
    error(s, "position %d issued in %llu has a result implying grant %llu, before it arrived", position,
          static_cast<unsigned long long>(entry.issued), static_cast<unsigned long long>(grant));
  if (int reason = drop_reason(stream, entry, grant)) {
    uint64_t cause = 0;
    int bound = 0;
    if (reason == 1) {
      for (const Skip& skip : stream.skips)
        if (skip.epoch_serial == entry.epoch_serial && skip.cycle >= entry.issued && entry.position < skip.position &&
            skip.cycle + 2 <= grant) {
          cause = skip.cycle;
          bound = skip.position;
          break;
        }
    } else {
      for (const EpochChange& change : stream.epochs)
        if (change.serial > entry.epoch_serial && change.cycle > entry.issued && change.cycle + 2 <= grant) {
          cause = change.cycle;
          break;
        }
    }
    error(s, "position %d (issued %llu) granted in %llu after it was %s driven in %llu%s", position,
          static_cast<unsigned long long>(entry.issued), static_cast<unsigned long long>(grant),
          reason == 1 ? "dropped by a skip" : "flushed by a new epoch", static_cast<unsigned long long>(cause),
          reason == 1 ? (" to position " + std::to_string(bound)).c_str() : "");
  }

  // count the grant for the credit check
  GrantCount& count = stream.grants[grant];
  if (count.count > 0 && count.epoch != entry.epoch) error(s, "one grant mixes two epochs");
  count.count++;
  count.epoch = entry.epoch;
  if (!second) stream.grant_cycles.push_back(grant);
  stream.results.push_back({now_, grant, second, position, entry.epoch_serial, entry.hash, zero, false, hit});
  if (entry.epoch_serial == stream.epoch_serial) stream.epoch_grant[position] = grant;

  // check the lookup against the sequential table
  if (zero) {
    if (hit) error(s, "zero-run result for position %d reports a hit", position);
  } else {
    int expected = -1;
    Lookup expectation = lookup(stream, entry.hash, grant, entry.page, expected);
    bool expected_hit = expectation == kHit;
    if (hit) stream.hit_count++;
    if (expectation == kUndefined) {
      stream.unchecked_reads++;
      stream.unchecked_positions.insert(position);
    } else if (hit != expected_hit) {
      error(s, "position %d hash 0x%03x grant %llu: expected %s, got %s", position, entry.hash,
            static_cast<unsigned long long>(grant),
            expected_hit ? ("a hit on " + std::to_string(expected)).c_str() : "a miss",
            hit ? ("a hit on " + std::to_string(candidate)).c_str() : "a miss");
    } else if (hit && candidate != expected) {
      error(s, "position %d hash 0x%03x grant %llu: expected candidate %d, got %d", position, entry.hash,
            static_cast<unsigned long long>(grant), expected, candidate);
    }
  }

  // directed expectations
  auto wanted = stream.expect_candidate.find(position);
  if (wanted != stream.expect_candidate.end()) {
    int got = hit ? candidate : -1;
    if (got != wanted->second)
      error(s, "directed lookup %d: expected candidate %d, got %d (-1 a miss)", position, wanted->second, got);
  }
  auto wanted_grant = stream.expect_grant.find(position);
  if (wanted_grant != stream.expect_grant.end() && wanted_grant->second != grant)
    error(s, "directed position %d: expected grant %llu, got %llu", position,
          static_cast<unsigned long long>(wanted_grant->second), static_cast<unsigned long long>(grant));

  // decide the insert like an engine of this epoch
  if (zero || entry.epoch_serial != stream.epoch_serial) return;
  bool keep;
  auto forced = stream.keep_override.find(position);
  if (forced != stream.keep_override.end())
    keep = forced->second != 0;
  else
    keep = chance(stream.profile.keep_percent);
  uint64_t cycle = now_ + kDecisionDelay;
  if (stream.decisions.count(cycle)) error(s, "bench: two insert decisions for cycle %llu", (unsigned long long)cycle);
  stream.decisions[cycle] = {second, keep, position, entry.hash, entry.page, grant};
  stream.results.back().keep = keep;
}

// Credit returned in cycle c for the entries that left in c - 1
void Bench::check_credit(Stream& stream, uint64_t cycle) {
  int s = stream.id;
  CreditSeen seen;
  auto found = stream.credits_seen.find(cycle);
  if (found != stream.credits_seen.end()) seen = found->second;
  GrantCount granted;
  auto grant = stream.grants.find(cycle - 2);
  if (grant != stream.grants.end()) granted = grant->second;
  // A grant leaving in the cycle a new epoch arrives returns its result but no
  // credit, because the credit would carry the new epoch
  bool flushed_then = false;
  for (const EpochChange& change : stream.epochs)
    if (change.cycle + 2 == cycle) flushed_then = true;
  if (flushed_then && seen.count == 0 && granted.count > 0) {
    stream.flush_uncredited += static_cast<uint64_t>(granted.count);
  } else if (seen.count < granted.count) {
    error(s, "credit_count %d in %llu, expected %d for the grants of %llu", seen.count,
          static_cast<unsigned long long>(cycle), granted.count, static_cast<unsigned long long>(cycle - 2));
  }

  if (seen.count > granted.count) {
    bool in_window = false;
    for (const Skip& skip : stream.skips)
      if (cycle >= skip.cycle + 2 && cycle <= skip.cycle + kSkipCreditWindow) in_window = true;
    if (in_window) {
      stream.skip_credits += static_cast<uint64_t>(seen.count - granted.count);
      stream.epoch_skip_credits += static_cast<uint64_t>(seen.count - granted.count);
    } else
      error(s, "credit_count %d in %llu, expected %d: credit with no grant or skip drop", seen.count,
            static_cast<unsigned long long>(cycle), granted.count);
  }
  // A skip that comes with a request below it drops the whole queue, so every
  // entry of the epoch below it that was not granted is credited by then
  for (const Skip& skip : stream.skips) {
    if (!skip.whole || skip.cycle + 2 != cycle || skip.epoch_serial != stream.epoch_serial) continue;
    uint64_t dropped = 0;
    for (const Entry& entry : stream.epoch_entries) {
      if (entry.position >= skip.position || entry.issued > skip.cycle) continue;
      auto grant = stream.epoch_grant.find(entry.position);
      if (grant == stream.epoch_grant.end() || grant->second > skip.cycle + 1) dropped++;
    }
    if (stream.epoch_skip_credits != dropped)
      error(s, "skip to %d sent in %llu with the request below it: %llu entries of the epoch dropped, %llu credited "
            "for skips by %llu", skip.position, static_cast<unsigned long long>(skip.cycle),
            static_cast<unsigned long long>(dropped), static_cast<unsigned long long>(stream.epoch_skip_credits),
            static_cast<unsigned long long>(cycle));
  }

  if (granted.count > 0 && seen.count > 0 && seen.epoch != granted.epoch)
    error(s, "credit_epoch %d in %llu, the granted entries were of epoch %d", seen.epoch,
          static_cast<unsigned long long>(cycle), granted.epoch);
  stream.credits_seen.erase(stream.credits_seen.begin(), stream.credits_seen.upper_bound(cycle));
  stream.grants.erase(stream.grants.begin(), stream.grants.upper_bound(cycle - 2));
}

void Bench::sample_outputs() {
  for (int s = 0; s < kStreams; s++) {
    Stream& stream = streams_[s];
    int count = static_cast<int>(get_bits(top_->credit_count, kCreditBits * s, kCreditBits));
    int epoch = static_cast<int>(get_bits(top_->credit_epoch, 2 * s, 2));
    if (count) {
      stream.credits_seen[now_] = {count, epoch};
      stream.credit_pipe[now_ + 2] = {count, epoch};
    }
    if (get_bits(top_->conflict, s, 1)) {
      stream.conflict_cycles++;
      stream.conflict_log.push_back(now_);
    }
    if (get_bits(top_->result_valid, s, 1)) {
      on_result(stream, get_bits(top_->result_second, s, 1), get_bits(top_->result_zero, s, 1),
                get_bits(top_->result_hit, s, 1), static_cast<int>(get_bits(top_->result_position, 12 * s, 12)),
                static_cast<int>(get_bits(top_->result_candidate, 12 * s, 12)),
                static_cast<int>(get_bits(top_->result_epoch, 2 * s, 2)));
    }
    if (now_ >= 3) check_credit(stream, now_ - 3);
  }
}

void Bench::issue(Stream& stream, const Request& request, bool restart) {
  int s = stream.id;
  if (stream.credits <= 0) {
    error(s, "bench: issue without a credit");
    return;
  }
  stream.credits--;
  stream.issued_count++;
  Entry entry;
  entry.position = request.position;
  entry.hash = request.hash;
  entry.zero = request.zero;
  entry.epoch = stream.epoch;
  entry.epoch_serial = stream.epoch_serial;
  entry.page = stream.page;
  entry.issued = now_;
  stream.outstanding.push_back(entry);
  stream.epoch_entries.push_back(entry);
  set_bits(top_->request_valid, s, 1, 1);
  set_bits(top_->request_zero, s, 1, request.zero);
  set_bits(top_->request_position, 12 * s, 12, static_cast<uint32_t>(request.position));
  set_bits(top_->request_hash, 11 * s, 11, static_cast<uint32_t>(request.hash));
  (void)restart;
}

void Bench::restart(Stream& stream, int position) {
  stream.epoch = (stream.epoch + 1) & 3;
  stream.epoch_serial++;
  stream.credits = options_.credits;
  stream.next_position = position;
  stream.skip_bound = 0;
  stream.epoch_skip_credits = 0;
  stream.epoch_entries.clear();
  stream.epoch_grant.clear();
  stream.last_restart = now_;
  stream.epochs.push_back({now_, stream.epoch_serial, stream.epoch});
}

void Bench::start_page(Stream& stream) {
  stream.page++;
  restart(stream, 0);
  stream.page_last = uniform(stream.profile.page_min, stream.profile.page_max);
  stream.mode = Stream::kRun;
}

Request Bench::next_request(Stream& stream) {
  Request request;
  request.position = stream.next_position;
  const Profile& profile = stream.profile;
  if (stream.zero_left > 0) {
    stream.zero_left--;
    request.zero = true;
  } else if (chance(profile.zero_percent)) {
    stream.zero_left = uniform(2, 12);
    request.zero = true;
  }
  if (chance(profile.repeat_percent)) {
    request.hash = stream.previous_hash;
  } else if (!stream.hash_history.empty() && chance(profile.history_percent)) {
    request.hash = stream.hash_history[static_cast<size_t>(uniform(0, static_cast<int>(stream.hash_history.size()) - 1))];
  } else if (!profile.banks.empty() && chance(profile.bank_percent)) {
    int bank = profile.banks[static_cast<size_t>(uniform(0, static_cast<int>(profile.banks.size()) - 1))];
    request.hash = hash_for(stream.id, bank, uniform(0, 127));
  } else {
    request.hash = uniform(0, kHashes - 1);
  }
  if (request.zero) request.hash = uniform(0, kHashes - 1);

  // move a position off its predecessor's bank
  while (profile.distinct_neighbours && bank_of(stream.id, request.hash) == bank_of(stream.id, stream.previous_hash))
    request.hash = uniform(0, kHashes - 1);
  stream.previous_hash = request.hash;
  stream.hash_history.push_back(request.hash);
  if (stream.hash_history.size() > 40) stream.hash_history.pop_front();
  return request;
}

void Bench::drive_stream(Stream& stream) {
  int s = stream.id;

  // take the credits that reached the engine's arrival register
  auto arrived = stream.credit_pipe.find(now_);
  if (arrived != stream.credit_pipe.end()) {
    if (arrived->second.epoch == stream.epoch) stream.credits += arrived->second.count;
    stream.credit_pipe.erase(stream.credit_pipe.begin(), stream.credit_pipe.upper_bound(now_));
  }
  if (stream.credits > options_.credits)
    error(s, "%d credits held, more than the %d issued", stream.credits, options_.credits);

  // send the insert decision due in this cycle
  auto decision = stream.decisions.find(now_);
  if (decision != stream.decisions.end()) {
    const Decision& d = decision->second;
    bool named_second = d.second;
    int position = d.position;
    if (options_.fault == Fault::kSwapNaming) named_second = !named_second;
    if (options_.fault == Fault::kWrongPosition) position ^= 1;
    set_bits(top_->insert_keep, s, 1, d.keep);
    set_bits(top_->insert_second, s, 1, named_second);
    set_bits(top_->insert_position, 12 * s, 12, static_cast<uint32_t>(d.keep ? position : uniform(0, 4095)));
    if (d.keep) {
      auto& writes = stream.table[d.hash];
      writes.push_back({d.grant, d.second ? 1 : 0, d.page, d.position});
      if (writes.size() > 8) writes.erase(writes.begin());
    }
    stream.decisions.erase(decision);
  }

  if (!issuing_ && stream.mode != Stream::kScript) return;

  switch (stream.mode) {
    case Stream::kOff:
      return;

    case Stream::kScript: {
      auto scripted = stream.script.find(now_);
      if (scripted == stream.script.end()) return;
      const Request& request = scripted->second;
      if (request.end_page) {
        set_bits(top_->page_end, s, 1, 1);
        stream.page_end_cycle = now_;
        stream.page++;
      }
      if (request.skip >= 0) {
        set_bits(top_->skip_valid, s, 1, 1);
        set_bits(top_->skip_position, 12 * s, 12, static_cast<uint32_t>(request.skip));
        stream.skips.push_back({now_, request.skip, stream.epoch_serial, false});
        stream.last_skip = now_;
      }
      if (request.valid) {
        if (stream.credits == 0) error(s, "bench: scripted request at %llu has no credit", (unsigned long long)now_);
        issue(stream, request, false);
      }
      stream.script.erase(scripted);
      return;
    }

    case Stream::kWaitReady:
      if (now_ >= stream.page_end_cycle + 3 && get_bits(top_->table_ready, s, 1)) start_page(stream);
      return;

    case Stream::kDrain:
      if (stream.outstanding.empty() && stream.decisions.empty() && now_ > stream.last_result + kDecisionDelay + 2) {
        if (stream.credits != options_.credits)
          error(s, "%d credits back at the end of page %d, %d were issued", stream.credits, stream.page,
                options_.credits);
        set_bits(top_->page_end, s, 1, 1);
        stream.page_end_cycle = now_;
        stream.mode = Stream::kWaitReady;
      } else if (!stream.outstanding.empty() && now_ > stream.outstanding.back().issued + 40 &&
                 now_ > stream.last_result + 40) {
        // entries left without a result are classified at the end
        bool all_dropped = true;
        for (const Entry& entry : stream.outstanding)
          if (!drop_reason(stream, entry, now_)) all_dropped = false;
        if (all_dropped) {
          for (const Entry& entry : stream.outstanding) {
            if (drop_reason(stream, entry, now_) == 1)
              stream.skip_dropped++;
            else
              stream.flushed++;
          }
          stream.outstanding.clear();
        } else {
          error(s, "page drain: %zu entries still without a result, oldest position %d", stream.outstanding.size(),
                stream.outstanding.front().position);
          stream.outstanding.clear();
        }
      }
      return;

    case Stream::kRun:
      break;
  }

  const Profile& profile = stream.profile;

  // restart at an earlier position, as after a failed match
  if (profile.restart_per_mille && now_ > stream.last_skip + kSkipQuiet && now_ > stream.last_restart + kSkipQuiet &&
      chance_per_mille(profile.restart_per_mille)) {
    int back = std::max(0, stream.next_position - uniform(0, 12));
    restart(stream, back);
    issue(stream, next_request(stream), true);
    stream.next_position++;
    return;
  }

  // skip past a match
  bool want = chance(profile.activity_percent);
  if (profile.skip_per_mille && now_ > stream.last_restart + 2 && chance_per_mille(profile.skip_per_mille)) {
    // skip positions rise within an epoch, as the ends of matches do
    int position = std::clamp(stream.next_position + uniform(-6, 4), stream.skip_bound, stream.page_last);
    stream.skip_bound = position;
    set_bits(top_->skip_valid, s, 1, 1);
    set_bits(top_->skip_position, 12 * s, 12, static_cast<uint32_t>(position));
    stream.skips.push_back({now_, position, stream.epoch_serial, false});
    stream.last_skip = now_;
    if (want && stream.credits > 0) {
      // the request in the skip's cycle is dropped when below it
      issue(stream, next_request(stream), false);
      stream.next_position++;
      want = false;
    }
    stream.next_position = std::max(stream.next_position, position);
  }

  if (want && stream.next_position <= stream.page_last) {
    if (stream.counting) stream.counted_cycles++;
    if (stream.credits == 0) {
      if (stream.counting) stream.stall_cycles++;
    } else {
      issue(stream, next_request(stream), false);
      stream.next_position++;
    }
  }
  if (stream.next_position > stream.page_last) stream.mode = Stream::kDrain;
}

// A request arriving below the skip that comes with it is the newest entry,
// so every live entry below the skip leaves in the arrival cycle
void Bench::note_skip(Stream& stream) {
  Skip& skip = stream.skips.back();
  if (stream.outstanding.empty()) return;
  const Entry& newest = stream.outstanding.back();
  skip.whole = newest.issued == now_ && newest.epoch_serial == skip.epoch_serial && newest.position < skip.position;
}

void Bench::drive_inputs() {
  top_->request_valid = 0;
  top_->request_zero = 0;
  top_->skip_valid = 0;
  top_->insert_keep = 0;
  top_->insert_second = 0;
  top_->page_end = 0;
  for (int s = 0; s < kStreams; s++) {
    drive_stream(streams_[s]);
    if (!streams_[s].skips.empty() && streams_[s].skips.back().cycle == now_) note_skip(streams_[s]);
    set_bits(top_->request_epoch, 2 * s, 2, static_cast<uint32_t>(streams_[s].epoch));
  }
}

void Bench::step() {
  sample_outputs();
  drive_inputs();
  int s = options_.trace_stream;
  if (s >= 0 && now_ >= options_.trace_from && now_ <= options_.trace_to) {
    printf("    trace %llu stream %d:", (unsigned long long)now_, s);
    if (get_bits(top_->request_valid, s, 1))
      printf(" request %u%s hash 0x%03x epoch %u", get_bits(top_->request_position, 12 * s, 12),
             get_bits(top_->request_zero, s, 1) ? " zero" : "", get_bits(top_->request_hash, 11 * s, 11),
             get_bits(top_->request_epoch, 2 * s, 2));
    if (get_bits(top_->skip_valid, s, 1)) printf(" skip %u", get_bits(top_->skip_position, 12 * s, 12));
    if (get_bits(top_->insert_keep, s, 1) || get_bits(top_->insert_second, s, 1))
      printf(" keep %u second %u position %u", get_bits(top_->insert_keep, s, 1), get_bits(top_->insert_second, s, 1),
             get_bits(top_->insert_position, 12 * s, 12));
    if (get_bits(top_->result_valid, s, 1))
      printf(" | result %u%s%s hit %u candidate %u epoch %u", get_bits(top_->result_position, 12 * s, 12),
             get_bits(top_->result_second, s, 1) ? " second" : "", get_bits(top_->result_zero, s, 1) ? " zero" : "",
             get_bits(top_->result_hit, s, 1), get_bits(top_->result_candidate, 12 * s, 12),
             get_bits(top_->result_epoch, 2 * s, 2));
    if (get_bits(top_->credit_count, kCreditBits * s, kCreditBits))
      printf(" | credit %u epoch %u", get_bits(top_->credit_count, kCreditBits * s, kCreditBits),
             get_bits(top_->credit_epoch, 2 * s, 2));
    if (get_bits(top_->conflict, s, 1)) printf(" | conflict");
    printf(" | credits held %d\n", streams_[s].credits);
  }
  tick();
}

void Bench::run(uint64_t cycles) {
  for (uint64_t i = 0; i < cycles; i++) step();
}

void Bench::drain(int cycles) {
  issuing_ = false;
  for (int s = 0; s < kStreams; s++)
    if (streams_[s].mode == Stream::kRun || streams_[s].mode == Stream::kScript) streams_[s].mode = Stream::kOff;
  run(static_cast<uint64_t>(cycles));
}

// After the drain every issued entry has a result or was dropped, and every
// credit not lost to a flush is back
void Bench::finish_checks() {
  for (int s = 0; s < kStreams; s++) {
    Stream& stream = streams_[s];
    for (const Entry& entry : stream.outstanding) {
      int reason = drop_reason(stream, entry, now_);
      if (reason == 1)
        stream.skip_dropped++;
      else if (reason == 2)
        stream.flushed++;
      else
        error(s, "position %d issued in %llu never returned a result and was not dropped", entry.position,
              static_cast<unsigned long long>(entry.issued));
    }
    stream.outstanding.clear();
    if (stream.skip_credits != stream.skip_dropped)
      error(s, "%llu credits returned for skip drops, %llu entries were dropped by skips",
            static_cast<unsigned long long>(stream.skip_credits), static_cast<unsigned long long>(stream.skip_dropped));
    if (stream.issued_count > 0 && stream.credits != options_.credits)
      error(s, "%d credits held after the drain, %d were issued", stream.credits, options_.credits);
    if (!stream.decisions.empty()) error(s, "bench: insert decisions left unsent");
  }
}

void Bench::print_summary() {
  for (int s = 0; s < kStreams; s++) {
    const Stream& stream = streams_[s];
    if (!stream.issued_count) continue;
    printf("  stream %d: issued %llu, results %llu (seconds %llu, hits %llu), skip drops %llu, flushed %llu, "
           "granted in a flush cycle without credit %llu, conflicts %llu\n",
           s, (unsigned long long)stream.issued_count, (unsigned long long)stream.result_count,
           (unsigned long long)stream.second_count, (unsigned long long)stream.hit_count,
           (unsigned long long)stream.skip_dropped, (unsigned long long)stream.flushed,
           (unsigned long long)stream.flush_uncredited, (unsigned long long)stream.conflict_cycles);
  }
}

// Learn the phase from one lookup of stream 0
void Bench::calibrate() {
  Stream& stream = streams_[0];
  stream.mode = Stream::kScript;
  stream.script[now_ + 1] = {false, 0, 0x7f0};
  stream.keep_override[0] = 0;
  for (int i = 0; i < 20 && !parity_known_; i++) step();
  if (!parity_known_) error(0, "calibration lookup returned no result in 20 cycles");
  run(12);
  stream.page++;
}

// Refusals of a stream alone on the unit. Only its own grants of g - 12
// book ports in its grant cycle g, so a refused head must find both ports
// of its bank booked by them, and kept unless hand-back is off.
void Bench::check_own_refusals(const Stream& stream) {
  int s = stream.id;
  const std::vector<ResultRecord>& results = stream.results;
  for (uint64_t cycle : stream.conflict_log) {
    uint64_t grant = cycle - kConflictDelay;
    auto later = std::partition_point(results.begin(), results.end(),
                                      [&](const ResultRecord& result) { return result.grant <= grant; });
    if (later == results.end() || later->second) {
      error(s, "conflict in %llu: no head granted after the refusing grant %llu", (unsigned long long)cycle,
            (unsigned long long)grant);
      continue;
    }
    int bank = bank_of(s, later->hash);
    int booked = 0;
    std::string own;
    for (auto it = std::partition_point(results.begin(), results.end(),
                                        [&](const ResultRecord& result) { return result.grant < grant - kInsertDelay; });
         it != results.end() && it->grant == grant - kInsertDelay; ++it) {
      own += " " + std::to_string(it->position) + (it->zero ? " zero" : " bank " + std::to_string(bank_of(s, it->hash))) +
             (it->keep ? " kept" : " squashed");
      if (!it->zero && bank_of(s, it->hash) == bank && (it->keep || !kHandBack)) booked++;
    }
    if (later->zero)
      error(s, "zero-run head %d refused in grant cycle %llu", later->position, (unsigned long long)grant);
    else if (booked < 2)
      error(s, "head %d on bank %d refused in grant cycle %llu with %d of the bank's ports taken by its own grants of "
            "%llu (%s)", later->position, bank, (unsigned long long)grant, booked,
            (unsigned long long)(grant - kInsertDelay), own.empty() ? "none" : own.c_str() + 1);
  }
}

// DR-23: one stream alone issues one position every cycle. No two
// consecutive positions share a bank, so a grant books at most one port of
// any bank and no later lookup of the stream can be refused.
bool Bench::test_single_stream(int s, uint64_t cycles) {
  Stream& stream = streams_[s];
  if (options_.fault == Fault::kNeighbourBanks) {
    stream.profile.repeat_percent = 5;
  } else {
    stream.profile.distinct_neighbours = true;
    stream.profile.history_percent = 20;
  }
  stream.profile.keep_percent = 70;
  stream.credits = options_.credits;
  stream.page = 1;
  stream.page_last = static_cast<int>(std::min<uint64_t>(cycles, kPositions) - 1);
  stream.next_position = 0;
  stream.mode = Stream::kRun;
  stream.counting = true;
  uint64_t start = now_;
  uint64_t limit = start + 3 * static_cast<uint64_t>(stream.page_last + 1) + 100;
  while (stream.mode == Stream::kRun && now_ < limit) step();
  if (stream.mode == Stream::kRun) error(s, "issued only %llu positions by cycle %llu", (unsigned long long)stream.issued_count, (unsigned long long)now_);
  uint64_t span = now_ - start;
  stream.counting = false;
  drain(60);

  // every grant but the first and last carries a head and its second
  std::vector<uint64_t> lone_heads;
  std::set<uint64_t> with_second;
  for (const ResultRecord& result : stream.results) {
    if (result.second)
      with_second.insert(result.grant);
    else
      lone_heads.push_back(result.grant);
  }
  uint64_t refused_seconds = 0;
  for (size_t k = 1; k + 1 < lone_heads.size(); k++)
    if (!with_second.count(lone_heads[k])) {
      if (refused_seconds++ < 5) error(s, "grant %llu carried a head without its second", (unsigned long long)lone_heads[k]);
    }
  printf("  stream %d with %d credits: %llu positions in %llu cycles, %llu cycles without a credit, %llu conflicts, "
         "%llu grants without a second, %llu reads left to forwarding\n",
         s, options_.credits, (unsigned long long)stream.issued_count, (unsigned long long)span,
         (unsigned long long)stream.stall_cycles, (unsigned long long)stream.conflict_cycles,
         (unsigned long long)refused_seconds, (unsigned long long)stream.unchecked_reads);
  if (stream.stall_cycles != 0)
    error(s, "%llu of %llu cycles without a credit, expected none", (unsigned long long)stream.stall_cycles,
          (unsigned long long)stream.counted_cycles);
  if (stream.conflict_cycles != 0) error(s, "a lone stream was refused %llu times", (unsigned long long)stream.conflict_cycles);
  check_own_refusals(stream);
  return true;
}

// One stream alone on random hashes over several pages. Its own kept
// inserts can refuse it, and nothing else may.
bool Bench::test_lone_stream(int s, uint64_t cycles) {
  std::vector<int> members = {s};
  if (options_.fault == Fault::kCompanion) members.push_back((s + 2) % kStreams);
  for (int m : members) {
    Stream& stream = streams_[m];
    stream.profile.repeat_percent = 5;
    stream.profile.history_percent = 10;
    stream.profile.keep_percent = 70;
    stream.page = 1;
    stream.page_last = uniform(stream.profile.page_min, stream.profile.page_max);
    stream.mode = Stream::kRun;
  }
  run(cycles);
  drain(80);
  for (int m : members) {
    const Stream& stream = streams_[m];
    uint64_t heads = stream.result_count - stream.second_count;
    printf("  stream %d: %llu heads granted, %llu refused (%.2f%%), %d pages, %llu reads left to forwarding\n", m,
           (unsigned long long)heads, (unsigned long long)stream.conflict_cycles,
           heads ? 100.0 * static_cast<double>(stream.conflict_cycles) / static_cast<double>(heads) : 0.0,
           stream.page - 1, (unsigned long long)stream.unchecked_reads);
    check_own_refusals(stream);
  }
  return true;
}

// A read in the cycle of its own row's write is left to forwarding, and the
// write is seen two grants later, for a head and for a second
bool Bench::test_visibility() {
  for (int s : {2, 3}) {
    Stream& stream = streams_[s];
    stream.mode = Stream::kScript;
    stream.page = 4;
    uint64_t g = presentation_at_or_after(s, now_ + 10 + 3 * static_cast<uint64_t>(s)) + 1;
    int row = hash_for(s, 5, 33);
    int pair_row = hash_for(s, 7, 44);

    // heads alone: written, read in the write's cycle, read after it
    stream.script[g - 2] = {false, 10, row};
    stream.script[g + 10] = {false, 11, row};
    stream.script[g + 12] = {false, 12, row};
    stream.keep_override[10] = 1;
    stream.keep_override[11] = 0;
    stream.keep_override[12] = 0;
    stream.expect_grant[10] = g;
    stream.expect_grant[11] = g + 12;
    stream.expect_grant[12] = g + 14;
    stream.expect_candidate[12] = 10;

    // seconds: the same after a head written in g + 22
    stream.script[g + 20] = {false, 20, pair_row};
    stream.script[g + 31] = {false, 21, hash_for(s, 9, 1)};
    stream.script[g + 32] = {false, 22, pair_row};
    stream.script[g + 33] = {false, 23, hash_for(s, 11, 2)};
    stream.script[g + 34] = {false, 24, pair_row};
    stream.keep_override[20] = 1;
    for (int position : {21, 22, 23, 24}) stream.keep_override[position] = 0;
    stream.expect_grant[20] = g + 22;
    stream.expect_grant[21] = g + 34;
    stream.expect_grant[22] = g + 34;
    stream.expect_grant[23] = g + 36;
    stream.expect_grant[24] = g + 36;
    stream.expect_candidate[24] = 20;
  }
  run(120);
  drain(40);
  for (int s : {2, 3}) {
    const Stream& stream = streams_[s];
    for (int position : {11, 22})
      if (!stream.unchecked_positions.count(position))
        error(s, "position %d was read in its row's write cycle but its result was checked", position);
    for (const auto& wanted : stream.expect_grant) {
      bool seen = false;
      for (const ResultRecord& result : stream.results)
        if (result.position == wanted.first) seen = true;
      if (!seen) error(s, "directed position %d returned no result", wanted.first);
    }
  }
  return true;
}

// DR-24: a head and its second on one row under every keep combination
bool Bench::test_pair_keeps() {
  const int keep_head[4] = {1, 1, 0, 0};
  const int keep_second[4] = {1, 0, 1, 0};
  for (int s : {0, 5}) {
    Stream& stream = streams_[s];
    stream.mode = Stream::kScript;
    stream.page = 7;
    uint64_t base = now_ + 4;
    for (int combination = 0; combination < 4; combination++) {
      int hash = hash_for(s, 3 + 4 * combination, 17 + combination);
      int older = 100 * combination + 10;
      int head = older + 20;
      int lookup = older + 40;
      uint64_t start = base + 60 * static_cast<uint64_t>(combination);

      // older entry, kept
      stream.script[start] = {false, older, hash};
      stream.keep_override[older] = 1;

      // head queued off-phase, second arriving in the presentation
      uint64_t presentation = presentation_at_or_after(s, start + 20);
      stream.script[presentation - 2] = {false, head, hash};
      stream.script[presentation - 1] = {false, head + 1, hash};
      stream.keep_override[head] = keep_head[combination];
      stream.keep_override[head + 1] = keep_second[combination];
      stream.expect_grant[head] = presentation + 1;
      stream.expect_grant[head + 1] = presentation + 1;

      // later lookup of the row
      stream.script[presentation + 30] = {false, lookup, hash};
      stream.keep_override[lookup] = 0;
      stream.expect_candidate[lookup] = keep_second[combination] ? head + 1 : keep_head[combination] ? head : older;
      printf("  stream %d row 0x%03x: head %d keep %d, second %d keep %d, older %d, expect candidate %d\n", s, hash,
             head, keep_head[combination], head + 1, keep_second[combination], older,
             stream.expect_candidate[lookup]);
    }
  }
  run(300);
  drain(60);
  for (int s : {0, 5})
    for (const auto& wanted : streams_[s].expect_candidate) {
      bool seen = false;
      for (const ResultRecord& result : streams_[s].results)
        if (result.position == wanted.first) seen = true;
      if (!seen) error(s, "directed lookup %d returned no result", wanted.first);
    }
  return true;
}

// DR-26: four streams of one phase and one of the other on one bank
bool Bench::test_shared_bank(int keep_percent, uint64_t cycles) {
  const int bank = 9;
  const int members[5] = {0, 2, 4, 6, 7};
  for (int s : members) {
    Stream& stream = streams_[s];
    stream.profile.banks = {bank};
    stream.profile.bank_percent = 100;
    stream.profile.keep_percent = keep_percent;
    stream.page = 1;
    stream.page_last = kPositions - 1;
    stream.next_position = 0;
    stream.mode = Stream::kRun;
  }
  uint64_t start = now_;
  uint64_t end = now_ + cycles;
  while (now_ < end) {
    step();
    // restart at position 0 at the end of the page
    for (int s : members) {
      Stream& stream = streams_[s];
      if (stream.mode == Stream::kDrain) {
        stream.mode = Stream::kRun;
        stream.page_last = kPositions - 1;
        restart(stream, 0);
      }
    }
  }
  drain(80);

  // grants of the even phase on the bank, and each stream's own
  std::set<uint64_t> even_grants;
  for (int s : {0, 2, 4, 6})
    for (uint64_t grant : streams_[s].grant_cycles) even_grants.insert(grant);

  // An even stream with a head always queued waits at most for the other
  // three even streams to be granted once each, so at most 3 even-phase grant
  // cycles pass between its own grants.
  const int kOtherGrantBound = 3;
  printf("  bank %d, %d%% kept, %llu cycles:\n", bank, keep_percent, (unsigned long long)cycles);
  uint64_t worst_all = 0;
  for (int s : members) {
    const Stream& stream = streams_[s];
    std::vector<uint64_t> grants;
    for (uint64_t grant : stream.grant_cycles)
      if (grant >= start && grant < end) grants.push_back(grant);
    uint64_t worst = 0;
    uint64_t worst_at = 0;
    int worst_others = 0;
    uint64_t previous = start;
    for (uint64_t grant : grants) {
      if (grant - previous > worst) {
        worst = grant - previous;
        worst_at = grant;
      }
      bool restarted = false;
      for (const EpochChange& change : stream.epochs)
        if (change.cycle >= previous && change.cycle < grant) restarted = true;
      if ((s & 1) == 0 && previous != start && !restarted) {
        auto low = even_grants.upper_bound(previous);
        auto high = even_grants.lower_bound(grant);
        int others = static_cast<int>(std::distance(low, high));
        worst_others = std::max(worst_others, others);
        if (others > kOtherGrantBound)
          error(s, "%d even-phase grants of other streams between its grants %llu and %llu, bound %d", others,
                (unsigned long long)previous, (unsigned long long)grant, kOtherGrantBound);
      }
      previous = grant;
    }
    if (end - previous > worst) {
      worst = end - previous;
      worst_at = end;
    }
    worst_all = std::max(worst_all, worst);
    printf("    stream %d: %zu grants, longest wait %llu cycles (ending %llu)", s, grants.size(),
           (unsigned long long)worst, (unsigned long long)worst_at);
    if ((s & 1) == 0) printf(", most other even grants between its own %d", worst_others);
    printf("\n");
    if (grants.empty()) error(s, "never granted in %llu cycles", (unsigned long long)cycles);

    // Stream 7 is alone in its phase, so only its own grant of t - 12 can
    // take both ports in t. A run of refusals in t, t + 2, ... needs a run of
    // grants 12 cycles earlier, so it is at most 6 long and the stream waits
    // at most 14 cycles. Sweep reservations are left out here too.
    const uint64_t kLoneWaitBound = kInsertDelay + 2;
    if ((s & 1) == 1 && worst > kLoneWaitBound)
      error(s, "waited %llu cycles for a grant alone in its phase, bound %llu (ending %llu)", (unsigned long long)worst,
            (unsigned long long)kLoneWaitBound, (unsigned long long)worst_at);
  }
  // With every insert kept, the ports an even-phase cycle t loses are the
  // ones the even streams took in t - 12, which they could only take where
  // t - 24 had left them free. An even-phase cycle with no grant is
  // therefore followed by one with a grant 12 cycles later, so grants come
  // at least every 24 cycles and a stream granted after the other three
  // waits at most 4 * 24 cycles. Sweep reservations on the bank are left out
  // of this bound.
  const uint64_t kWaitBound = 4 * 2 * kInsertDelay;
  printf("    longest wait of any stream %llu cycles, bound %llu\n", (unsigned long long)worst_all,
         (unsigned long long)kWaitBound);
  if (worst_all > kWaitBound)
    error(-1, "a stream waited %llu cycles, bound %llu", (unsigned long long)worst_all,
          (unsigned long long)kWaitBound);
  return true;
}

// A second granted while its head is refused: no result, no credit, and its
// booking handed back
bool Bench::test_discard(int flip) {
  // every stream here is of one phase, because bookings land in their own
  // phase's grant cycles; e asks again later as c
  const int a = 0 + flip, d = 2 + flip, e = 4 + flip, f = 6 + flip, c = e;
  const int bank_b = 6, bank_head = 11;
  for (int s : {a, d, e, f}) {
    streams_[s].mode = Stream::kScript;
    streams_[s].page = 3;
  }

  // grant cycle of the discard, in the phase of stream a
  uint64_t g = presentation_at_or_after(a, now_ + 30) + 1;

  // e and f fill both ports of the head's bank for cycle g with kept inserts
  streams_[e].script[g - 14] = {false, 50, hash_for(e, bank_head, 5)};
  streams_[f].script[g - 14] = {false, 50, hash_for(f, bank_head, 6)};
  streams_[e].keep_override[50] = 1;
  streams_[f].keep_override[50] = 1;
  streams_[e].expect_grant[50] = g - kInsertDelay;
  streams_[f].expect_grant[50] = g - kInsertDelay;

  // a presents its head (refused) and second (granted, discarded); d takes
  // the other port of bank b with an insert it keeps
  streams_[a].script[g - 3] = {false, 60, hash_for(a, bank_head, 7)};
  streams_[a].script[g - 2] = {false, 61, hash_for(a, bank_b, 8)};
  streams_[a].keep_override[60] = 0;
  streams_[a].keep_override[61] = 1;
  streams_[a].expect_grant[60] = g + 2;
  streams_[a].expect_grant[61] = g + 2;
  streams_[d].script[g - 2] = {false, 70, hash_for(d, bank_b, 9)};
  streams_[d].keep_override[70] = 1;
  streams_[d].expect_grant[70] = g;

  // c asks bank b in the booking cycle of the discarded second. Without
  // hand-back it waits for g + 14, where a's second granted in g + 2 holds
  // one port.
  uint64_t booking = g + kInsertDelay;
  streams_[c].script[booking - 2] = {false, 80, hash_for(c, bank_b, 10)};
  streams_[c].keep_override[80] = 0;
  streams_[c].expect_grant[80] = kHandBack ? booking : booking + 2;
  printf("  discard in cycle %llu: stream %d head on bank %d refused, second on bank %d; stream %d asks bank %d "
         "in %llu, expected grant %llu\n",
         (unsigned long long)g, a, bank_head, bank_b, c, bank_b, (unsigned long long)booking,
         (unsigned long long)(kHandBack ? booking : booking + 2));

  uint64_t credits_at_refusal = 0;
  while (now_ < g + 40) {
    if (now_ == g + 2) {
      credits_at_refusal = get_bits(top_->credit_count, kCreditBits * a, kCreditBits);
      if (credits_at_refusal != 0)
        error(a, "credit_count %llu in the cycle after the refusal, expected 0 for a discarded second",
              (unsigned long long)credits_at_refusal);
    }
    step();
  }
  drain(40);

  // every directed position returned a result in its expected grant
  for (int s : {a, d, e, f})
    for (const auto& wanted : streams_[s].expect_grant) {
      bool seen = false;
      for (const ResultRecord& result : streams_[s].results)
        if (result.position == wanted.first) seen = true;
      if (!seen) error(s, "directed position %d returned no result", wanted.first);
    }
  int refusals = 0;
  for (uint64_t cycle : streams_[a].conflict_log)
    if (cycle >= g && cycle <= g + 4) refusals++;
  for (uint64_t cycle : streams_[a].conflict_log)
    if (cycle >= g && cycle <= g + 4 && cycle != g + kConflictDelay)
      error(a, "conflict in %llu for the head refused in %llu, expected in %llu", (unsigned long long)cycle,
            (unsigned long long)g, (unsigned long long)(g + kConflictDelay));
  if (refusals != 1) error(a, "%d conflict cycles after the refused head, expected 1", refusals);
  return true;
}

// A skip arriving with a request below it, into an empty queue and behind
// queued entries, in and out of the stream's presentation cycle
bool Bench::test_skip_arrival() {
  for (int s : {0, 1}) {
    Stream& stream = streams_[s];
    stream.mode = Stream::kScript;
    stream.page = 2;
    uint64_t base = now_ + 10 + 40 * static_cast<uint64_t>(s);
    for (int offset = 0; offset < 2; offset++) {
      int position = 100 + 40 * offset;
      uint64_t presentation = presentation_at_or_after(s, base + 40 * static_cast<uint64_t>(offset) * 2);
      uint64_t cycle = presentation - 1 + static_cast<uint64_t>(offset);

      // empty queue: the request arrives with a skip past it
      Request lone;
      lone.position = position;
      lone.hash = hash_for(s, 4, offset);
      lone.skip = position + 2;
      stream.script[cycle] = lone;

      // queued entries: two below the skip, the one arriving with it too
      stream.script[cycle + 20] = {false, position + 10, hash_for(s, 5, offset), -1, true};
      stream.script[cycle + 21] = {false, position + 11, hash_for(s, 5, offset + 1), -1, true};
      Request behind;
      behind.position = position + 12;
      behind.hash = hash_for(s, 5, offset + 2);
      behind.skip = position + 14;
      stream.script[cycle + 22] = behind;
      stream.script[cycle + 23] = {false, position + 14, hash_for(s, 5, offset + 3), -1, true};
    }
  }
  run(260);
  drain(60);
  for (int s : {0, 1})
    for (const ResultRecord& result : streams_[s].results)
      if (result.position == 100 || result.position == 140 || result.position == 112 || result.position == 152)
        error(s, "position %d arrived with a skip past it and still returned a result", result.position);
  return true;
}

// A lookup registered in the cycle of its row's sweep erase must cancel the
// erase and read the stale entry as a miss. The target stream writes one
// entry in each of four banks, ends its page and then looks the rows up
// every 28 cycles without keeping them. Four streams of the other phase ask
// the same banks in each of their presentations, so the sweep reads only in
// the target's phase. In this unit a read then comes 16 cycles after the
// last lookup of its row, and the erase 12 cycles later falls on the next
// lookup. A lookup between the read and the erase cancels the erase instead,
// and the next read then comes 2 cycles later against the lookups, so every
// row settles on lookups in its erase cycle within six reads.
bool Bench::test_erase_lookup(int target) {
  const int banks[4] = {1, 5, 9, 13};
  const int row = 64;
  const int period = 28;
  const uint64_t span = 3600;
  Stream& stream = streams_[target];
  stream.mode = Stream::kScript;

  // keep the other phase on the four banks
  for (int k = 0; k < 4; k++) {
    Stream& filler = streams_[2 * k + (1 - target)];
    filler.profile.banks = {banks[k]};
    filler.profile.bank_percent = 100;
    filler.profile.keep_percent = 0;
    filler.page = 1;
    filler.page_last = kPositions - 4;
    filler.mode = Stream::kRun;
  }

  // end seven empty pages, so the entries are written under tag 7
  Request end;
  end.valid = false;
  end.end_page = true;
  uint64_t cycle = now_ + 4;
  for (int k = 0; k < 7; k++) stream.script[cycle + 4 * static_cast<uint64_t>(k)] = end;

  // write one entry in each bank
  cycle += 40;
  int position = 1;
  for (int k = 0; k < 4; k++) {
    stream.script[cycle + 3 * static_cast<uint64_t>(k)] = {false, position, hash_for(target, banks[k], row)};
    stream.keep_override[position] = 1;
    position++;
  }

  // Make the entries stale under tag 8. The block RAM model returns a row
  // read in the cycle of its erase with tag and position inverted, so an
  // erase that goes ahead reads as a hit.
  cycle += 40;
  stream.script[cycle] = end;

  // look the rows up, one bank every 7 cycles
  const int first = 10;
  position = first;
  for (uint64_t round = cycle + 10; round + period < cycle + span; round += period)
    for (int k = 0; k < 4; k++) {
      stream.script[round + 7 * static_cast<uint64_t>(k)] = {false, position, hash_for(target, banks[k], row)};
      stream.keep_override[position] = 0;
      position++;
    }
  run(span + 100);
  drain(80);

  // require a miss from every lookup of the stale rows
  int looked = 0;
  for (const ResultRecord& result : stream.results) {
    if (result.position < first) continue;
    looked++;
    if (result.hit)
      error(target, "lookup %d of the stale row on bank %d, granted in %llu, hit, so the sweep erased the row "
            "under a request for it", result.position, bank_of(target, result.hash),
            static_cast<unsigned long long>(result.grant));
  }
  if (looked != position - first)
    error(target, "%d lookups of the stale rows returned a result, %d were issued", looked, position - first);
  printf("  stream %d: %d lookups of stale rows on banks 1, 5, 9 and 13\n", target, looked);
  return true;
}

// Random traffic on all eight streams
bool Bench::test_traffic(uint64_t cycles) {
  for (int s = 0; s < kStreams; s++) {
    Stream& stream = streams_[s];
    Profile& profile = stream.profile;
    profile.keep_percent = 70;
    profile.activity_percent = 85;
    profile.skip_per_mille = 8;
    profile.restart_per_mille = 4;
    profile.page_min = 300;
    profile.page_max = 1500;
    switch (s % 4) {
      case 0:
        break;
      case 1:
        profile.banks = {3, 7};
        profile.bank_percent = 70;
        break;
      case 2:
        profile.repeat_percent = 25;
        profile.banks = {3};
        profile.bank_percent = 30;
        break;
      case 3:
        profile.banks = {3, 5};
        profile.bank_percent = 60;
        profile.zero_percent = 4;
        break;
    }
    stream.page = 1;
    stream.page_last = uniform(profile.page_min, profile.page_max);
    stream.mode = Stream::kRun;
  }
  uint64_t report = now_ + 50000;
  uint64_t end = now_ + cycles;
  while (now_ < end) {
    step();
    if (now_ >= report) {
      uint64_t results = 0;
      for (const Stream& stream : streams_) results += stream.result_count;
      printf("  cycle %llu: %llu results, %d errors\n", (unsigned long long)now_, (unsigned long long)results,
             test_errors_);
      fflush(stdout);
      report += 50000;
    }
  }
  drain(80);
  int pages = 0;
  for (const Stream& stream : streams_) pages += stream.page - 1;
  printf("  %d pages finished\n", pages);
  return true;
}

bool Bench::run_test(const std::string& name) {
  printf("test %s\n", name.c_str());
  fflush(stdout);
  reset();
  uint64_t cycles = options_.cycles;
  if (name == "single-even" || name == "single-odd") {
    calibrate();
    test_single_stream(name == "single-even" ? 2 : 3, cycles ? cycles : 4096);
  } else if (name == "lone-even" || name == "lone-odd") {
    test_lone_stream(name == "lone-even" ? 4 : 5, cycles ? cycles : 60000);
  } else if (name == "visibility") {
    calibrate();
    test_visibility();
  } else if (name == "pair-keeps") {
    calibrate();
    test_pair_keeps();
  } else if (name == "shared-bank") {
    test_shared_bank(100, cycles ? cycles : 100000);
  } else if (name == "shared-bank-90") {
    test_shared_bank(90, cycles ? cycles : 100000);
  } else if (name == "discard-even" || name == "discard-odd") {
    calibrate();
    test_discard(name == "discard-even" ? 0 : 1);
  } else if (name == "skip-arrival") {
    calibrate();
    test_skip_arrival();
  } else if (name == "erase-even" || name == "erase-odd") {
    test_erase_lookup(name == "erase-even" ? 0 : 1);
  } else if (name == "traffic") {
    test_traffic(cycles ? cycles : 200000);
  } else {
    printf("FAIL: unknown test %s\n", name.c_str());
    errors_++;
    return false;
  }
  finish_checks();
  print_summary();
  if (test_errors_)
    printf("FAIL: %s (%d errors)\n", name.c_str(), test_errors_);
  else
    printf("PASS: %s\n", name.c_str());
  fflush(stdout);
  return test_errors_ == 0;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    auto value = [&](const char* prefix) -> const char* {
      size_t length = strlen(prefix);
      return argument.compare(0, length, prefix) == 0 ? argv[i] + length : nullptr;
    };
    if (const char* text = value("--seed=")) {
      options.seed = static_cast<uint32_t>(strtoul(text, nullptr, 10));
    } else if (const char* text = value("--cycles=")) {
      options.cycles = strtoull(text, nullptr, 10);
    } else if (const char* text = value("--write-delay=")) {
      options.write_delay = atoi(text);
    } else if (const char* text = value("--credits=")) {
      options.credits = atoi(text);
    } else if (const char* text = value("--test=")) {
      std::string list = text;
      size_t begin = 0;
      while (begin <= list.size()) {
        size_t comma = list.find(',', begin);
        if (comma == std::string::npos) comma = list.size();
        if (comma > begin) options.tests.push_back(list.substr(begin, comma - begin));
        begin = comma + 1;
      }
    } else if (const char* text = value("--fault=")) {
      std::string fault = text;
      if (fault == "swap-naming") {
        options.fault = Fault::kSwapNaming;
      } else if (fault == "wrong-position") {
        options.fault = Fault::kWrongPosition;
      } else if (fault == "neighbour-banks") {
        options.fault = Fault::kNeighbourBanks;
      } else if (fault == "companion") {
        options.fault = Fault::kCompanion;
      } else {
        fprintf(stderr, "unknown fault %s\n", text);
        return 2;
      }
    } else if (const char* text = value("--trace=")) {
      // stream:first:last
      options.trace_stream = atoi(text);
      const char* first = strchr(text, ':');
      if (first) options.trace_from = strtoull(first + 1, nullptr, 10);
      const char* last = first ? strchr(first + 1, ':') : nullptr;
      options.trace_to = last ? strtoull(last + 1, nullptr, 10) : UINT64_MAX;
    } else if (argument.compare(0, 2, "+v") == 0) {
      continue;
    } else {
      fprintf(stderr, "unknown argument %s\n", argv[i]);
      return 2;
    }
  }
  if (options.tests.empty())
    options.tests = {"single-even", "single-odd", "lone-even", "lone-odd", "visibility", "pair-keeps",
                     "discard-even", "discard-odd", "skip-arrival", "erase-even", "erase-odd", "shared-bank",
                     "shared-bank-90", "traffic"};
  printf("hash-pair-test: seed %u, %d credits, hand-back %d, inserts seen %d cycles after their grant\n", options.seed,
         options.credits, kHandBack ? 1 : 0, options.write_delay);

  Bench bench(options, context.get());
  int failed = 0;
  for (const std::string& test : options.tests)
    if (!bench.run_test(test)) failed++;
  if (failed) {
    printf("FAIL: %d of %zu tests failed, %d errors\n", failed, options.tests.size(), bench.errors());
    return 1;
  }
  printf("PASS: all %zu tests\n", options.tests.size());
  return 0;
}
