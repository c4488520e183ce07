// Page engine testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <algorithm>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vpage_engine.h"
#include "Vpage_engine___024root.h"
#include "reach_lzo/corpus.hpp"
#include "reach_lzo/model.hpp"
#include "verilated.h"

using reach_lzo::Command;

namespace {

constexpr unsigned PAGE = 4096;
constexpr unsigned HASH_RESULT_LATENCY = 4;  // grant to a head's result in the output register, a second's a cycle later
constexpr unsigned INSERT_DELAY = 12;        // grant to the booked port, for a head and a second alike
constexpr unsigned QUEUE_DEPTH = 8;
constexpr unsigned GRANT_HISTORY = 16;
constexpr uint64_t PAGE_TIMEOUT = 40000;

// splitmix64, seeded per run
struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed) {}
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  unsigned below(unsigned bound) { return static_cast<unsigned>(next() % bound); }
  bool chance(double p) { return (next() >> 11) * (1.0 / 9007199254740992.0) < p; }
};

// Bank stalls applied to one page
struct StallPlan {
  double grant = 1.0;     // chance of a grant when no burst is active
  double burst = 0.0;     // chance per cycle of starting a burst of refusals
  unsigned burst_length = 0;
  const char* name = "no stalls";
  double ready = 0.75;    // chance that the output unit takes a command
  double literal = 0.3;   // chance of a literal read request
  unsigned zero_refusals = 0;  // refusals of each lookup just before a zero-run position
  bool unrefused = false;      // issue must never wait for a credit
  unsigned refuse_from = PAGE; // lookups at or above this position are always refused
};

// abort_last holds the page's last command in the output unit until the next
// page waits, then aborts on it
enum class Fault { none, abort, parity_a, parity_b, bad_status, abort_last };

struct TestPage {
  std::string group;
  std::string name;
  std::vector<uint8_t> bytes;
  StallPlan stalls;
  Fault fault = Fault::none;
  unsigned fault_word = 0;      // word whose stored bit is flipped
  unsigned abort_after = 0;     // commands accepted before the abort
};

// The sequential parse again, kept here only for the list of looked-up positions.
std::vector<unsigned> lookup_positions(const uint8_t* page) {
  std::vector<int> table(2048, -1);
  std::vector<unsigned> positions;
  unsigned literal_start = 0, p = 0;
  while (p <= PAGE - 4) {
    bool zero = p >= 1;
    for (unsigned i = p - 1; zero && i <= p + 3; ++i) zero = page[i] == 0;
    if (zero) {
      unsigned length = 0;
      while (p + length < PAGE && page[p + length] == 0) ++length;
      p += length;
      literal_start = p;
      continue;
    }
    unsigned h = reach_lzo::page_hash(page, p);
    int candidate = table[h];
    table[h] = static_cast<int>(p);
    positions.push_back(p);
    bool hit = candidate >= 0 && std::memcmp(page + candidate, page + p, 4) == 0;
    if (hit) {
      unsigned length = 4;
      while (p + length < PAGE && page[candidate + length] == page[p + length]) ++length;
      p += length;
      literal_start = p;
    } else {
      p += 1 + ((p - literal_start) >> 5);
    }
  }
  return positions;
}

// a zero-run position follows within the next eight positions
bool before_zero_run(const uint8_t* page, unsigned position) {
  for (unsigned p = position + 1; p <= position + 8 && p + 3 < PAGE; ++p) {
    bool zero = true;
    for (unsigned i = p - 1; zero && i <= p + 3; ++i) zero = page[i] == 0;
    if (zero) return true;
  }
  return false;
}

// one element of a packed [1:0] port
template <typename T>
void set_field(T& port, unsigned index, unsigned width, uint64_t value) {
  uint64_t mask = ((1ull << width) - 1) << (index * width);
  port = static_cast<T>((static_cast<uint64_t>(port) & ~mask) | ((value << (index * width)) & mask));
}

std::string describe(const Command& c) {
  char text[96];
  std::snprintf(text, sizeof text, "{start %u, literals %u, match %u, distance %u%s}", c.literal_start,
                c.literal_length, c.match_length, c.match_distance, c.last ? ", last" : "");
  return text;
}

// Stand-in for one stream of the hash unit: hop registers, request queue
// presenting a head and a second on its own phase, request and grant
// registers, credits, bank table and named insert bookings
class HashUnit {
 public:
  struct Entry {
    bool valid = false;
    unsigned tag = 0;
    unsigned position = 0;
  };
  struct Request {
    bool valid = false;
    bool zero = false;
    unsigned position = 0;
    unsigned hash = 0;
    unsigned epoch = 0;
    uint64_t id = 0;
    unsigned refusals = 0;
  };
  // a head or a second of one grant
  struct Lookup {
    bool granted = false;  // its bank granted it, or a zero-run entry was taken
    bool leaves = false;   // it leaves the queue and returns a result (not discarded)
    bool zero = false;
    unsigned position = 0;
    unsigned hash = 0;
    unsigned epoch = 0;
    unsigned tag = 0;
    int page = -1;
    bool hit = false;
    unsigned candidate = 0;
    uint64_t id = 0;
    bool booked() const { return granted && !zero; }
  };
  struct Grant {
    bool valid = false;
    uint64_t cycle = 0;
    Lookup head, second;
  };
  struct Decision {
    bool keep = false;
    bool second = false;
    unsigned position = 0;
  };
  struct Arrival {
    Request request;
    bool skip = false;
    unsigned skip_position = 0;
    Decision decision;
    bool page_end = false;
  };
  struct Write {
    unsigned hash = 0;
    Entry entry;
  };

  Entry table[2048];
  Arrival arrival;
  Decision held[2];                 // decisions held one and two cycles, the first for the head's booking
  std::deque<Request> queue;
  std::vector<Request> presented;   // request register beside the arbiters
  unsigned queue_epoch = 0;
  unsigned credit_count = 0;
  unsigned credit_epoch = 0;
  unsigned stream = 0;
  uint64_t phase_origin = 0;        // first cycle out of core_reset, phase 0
  uint64_t next_id = 1;
  Grant grants[GRANT_HISTORY];
  std::vector<Write> write_now;
  unsigned tag = 0;
  bool ready = true;
  bool ready_out = true;
  uint64_t ready_at = 0;
  std::string error;

  bool presents(uint64_t cycle) const { return ((cycle - phase_origin) & 1) == (stream & 1); }
  Grant& grant_at(uint64_t cycle) { return grants[cycle % GRANT_HISTORY]; }
  Grant* granted(uint64_t age, uint64_t now) {
    if (now < age) return nullptr;
    Grant& g = grant_at(now - age);
    return g.valid && g.cycle == now - age ? &g : nullptr;
  }
  void fail(const std::string& text) {
    if (error.empty()) error = text;
  }
};

// Cycle profile of one page, counted from page_start to page_end
struct Profile {
  unsigned issues = 0;
  unsigned zero_issues = 0;
  unsigned grants = 0;
  unsigned refusals = 0;
  unsigned kept = 0;
  unsigned restarts = 0;
  unsigned restart_source = 0;      // the forwarded position was squashed
  unsigned restart_blind = 0;       // the candidate read was taken by an extension
  unsigned restart_late_short = 0;  // a short match decided while an extension completes
  unsigned restart_position = 0;    // the decided position is not the next sequential one
  unsigned restart_short = 0;       // issue has not reached the end of a short match
  unsigned restart_literal = 0;     // issue has not reached the next position after a literal
  unsigned restart_extension = 0;   // issue has not reached the end of an extended match
  unsigned extensions = 0;
  unsigned streams = 0;
  unsigned idle_cycles = 0;         // issue stopped by a flush or restart
  unsigned window_cycles = 0;       // issue waits for the scan window
  unsigned stream_cycles = 0;       // issue stops for a streaming extension
  unsigned queue_cycles = 0;        // issue stops for the command queue
  unsigned credit_cycles = 0;       // issue waits for a credit
  unsigned issue_run = 0;           // consecutive cycles with an issue
  unsigned longest_run = 0;
  unsigned jumps = 0;
  unsigned window_reads = 0;
  unsigned literal_wins = 0;        // a literal read took copy A from the window
  uint64_t last_issue = 0;
  uint64_t finish = 0;
  uint64_t page_end = 0;
};

struct RestartRecord {
  uint64_t cycle;
  const char* cause;
  unsigned position;
  unsigned target;
  unsigned youngest;
};

struct PageRecord {
  size_t index = 0;
  bool started = false;
  bool scanning = false;
  bool finished = false;
  bool aborted = false;
  bool errored = false;
  bool ended = false;
  bool flipped = false;
  uint64_t start_cycle = 0;
  uint64_t end_cycle = 0;
  size_t accepted = 0;
  std::vector<Command> expected;
  std::vector<unsigned> expected_lookups;
  std::vector<unsigned> kept;
  std::string error;
  Profile profile;
  std::vector<RestartRecord> restarts;
};

class Bench {
 public:
  Bench(uint64_t seed) : rng(seed) {
    top = std::make_unique<Vpage_engine>();
    top->core_reset = 1;
    top->core_clk = 0;
    top->rx_clk = 0;
    top->eval();
    for (int i = 0; i < 4; ++i) tick();
    top->core_reset = 0;
    top->eval();
    hash.phase_origin = cycle;
    hash.stream = rng.below(8);
  }

  unsigned stream() const { return hash.stream; }

  // run the final blocks, which report the lock-step comparison
  ~Bench() { top->final(); }

  // Runs a batch of pages through the engine, both slots in turn.
  void run(std::vector<TestPage>& pages, std::vector<PageRecord>& records);

  uint64_t cycle = 0;
  std::vector<std::string> global_errors;
  bool trace = false;

  // pipeline events seen in the current batch
  struct Events {
    unsigned restarts = 0;
    unsigned reissued = 0;        // restart at or below the youngest issued position
    unsigned squashed_source = 0; // restart because the forwarded position was squashed
    unsigned zero_entries = 0;
    unsigned extensions = 0;
    unsigned skip_drops = 0;       // a skip dropped queued positions
    unsigned skip_in_flight = 0;   // ... while a position inside the match was granted and in flight
    unsigned epoch_drops = 0;      // a new epoch dropped queued positions
    unsigned refused_restarts = 0; // a restart's epoch arrived the cycle after a refusal
    unsigned finish_queued = 0;    // the scan finished with positions queued or arriving
    unsigned abort_queued = 0;     // ... aborted
    unsigned parity_queued = 0;    // ... stopped by a parity error
    unsigned credit_waits = 0;     // issue waited for a credit on a page that is never refused
    unsigned longest_run = 0;      // consecutive issue cycles
    unsigned zero_refusals = 0;    // refusals of a lookup just before a zero run
    unsigned abort_on_last = 0;    // aborts on a held last command with the next page waiting
    unsigned grants = 0;           // grants with the head taken
    unsigned pairs = 0;            // ... and the second as well
    unsigned discards = 0;         // a second granted while its head was refused
    unsigned same_address_keeps = 0;  // a head and its second both kept on one address
    unsigned restart_request[8] = {};  // cycles from a restart decision to its request, 7 meaning more
    unsigned restart_grant[8] = {};    // ... to its grant
  } events;

  // the restart whose request and grant are being timed
  struct RestartWatch {
    bool request = false;
    bool grant = false;
    uint64_t cycle = 0;
    unsigned target = 0;
    unsigned epoch = 0;
  } watch;

 private:
  void tick();
  void profile_cycle(PageRecord& record, bool grant, bool refused);
  void write_pair(unsigned slot, unsigned address, const uint8_t* bytes);
  void flip_bit(unsigned slot, bool copy_b, unsigned word, unsigned bit);
  uint64_t& stored_word(unsigned slot, bool copy_b, unsigned word);

  std::unique_ptr<Vpage_engine> top;
  Random rng;
  HashUnit hash;
};

void Bench::tick() {
  top->core_clk = 1;
  top->rx_clk = 1;
  top->eval();
  top->core_clk = 0;
  top->rx_clk = 0;
  top->eval();
  ++cycle;
}

void Bench::profile_cycle(PageRecord& record, bool grant, bool refused) {
  auto* r = top->rootp;
  Profile& p = record.profile;
  uint64_t now = cycle - record.start_cycle;
  bool scan = r->page_engine__DOT__scan_active && !r->page_engine__DOT__final_pending;

  // issue and grants
  if (r->page_engine__DOT__issue) {
    ++p.issues;
    if (r->page_engine__DOT__zero_entry) ++p.zero_issues;
    p.last_issue = now;
    p.longest_run = std::max(p.longest_run, ++p.issue_run);
  } else {
    p.issue_run = 0;
  }
  if (grant) ++p.grants;
  if (refused) ++p.refusals;
  if (top->insert_keep) ++p.kept;

  // why issue waits
  if (scan && !r->page_engine__DOT__issue) {
    bool live = r->page_engine__DOT__issue_live;
    if (!r->page_engine__DOT__issue_active) {
      if (r->page_engine__DOT__issue_position <= 4092 || r->page_engine__DOT__restart_pending) ++p.idle_cycles;
    } else if (live && !r->page_engine__DOT__covered) {
      ++p.window_cycles;
    } else if (live && r->page_engine__DOT__extend_streaming) {
      ++p.stream_cycles;
    } else if (live && !r->page_engine__DOT__issue_room) {
      ++p.queue_cycles;
    } else if (live && !r->page_engine__DOT__credit_ready) {
      ++p.credit_cycles;
    }
  }
  if (r->page_engine__DOT__jump_now && r->page_engine__DOT__scan_active) ++p.jumps;
  if (r->page_engine__DOT__window_read_grant) ++p.window_reads;
  if (r->page_engine__DOT__window_wants_read && !r->page_engine__DOT__window_read_grant &&
      r->page_engine__DOT__literal_read_grant && r->page_engine__DOT__literal_here)
    ++p.literal_wins;

  // extensions
  if (r->page_engine__DOT__extend_start) ++p.extensions;
  if (r->page_engine__DOT__extend_compare_valid && r->page_engine__DOT__extend_probe && r->page_engine__DOT__extend_busy &&
      r->page_engine__DOT__extend_compare_generation == r->page_engine__DOT__extend_generation &&
      r->page_engine__DOT__extend_compare_lead >= r->page_engine__DOT__extend_compare_usable &&
      !r->page_engine__DOT__extend_compare_page_end)
    ++p.streams;

  // restarts and their causes
  if (r->page_engine__DOT__finish && !p.finish) p.finish = now;
  if (r->page_engine__DOT__restart && r->page_engine__DOT__scan_active && !r->page_engine__DOT__stop_page) {
    const char* cause = "other";
    unsigned* counter = nullptr;
    if (r->page_engine__DOT__decide__DOT__entry_restart) {
      if (!r->page_engine__DOT__decide__DOT__equal) cause = "position", counter = &p.restart_position;
      else if (r->page_engine__DOT__decide_forward_valid && !r->page_engine__DOT__source_kept)
        cause = "source", counter = &p.restart_source;
      else if (r->page_engine__DOT__decide_blind) cause = "blind", counter = &p.restart_blind;
      else cause = "late-short", counter = &p.restart_late_short;
    } else if (r->page_engine__DOT__keep_short) {
      cause = "short", counter = &p.restart_short;
    } else if (r->page_engine__DOT__keep_literal) {
      cause = "literal", counter = &p.restart_literal;
    } else if (r->page_engine__DOT__completing) {
      cause = "extension", counter = &p.restart_extension;
    }
    ++p.restarts;
    if (counter) ++*counter;
    record.restarts.push_back({now, cause, r->page_engine__DOT__decide_position, r->page_engine__DOT__restart_target,
                               r->page_engine__DOT__youngest_valid ? r->page_engine__DOT__youngest : 0u});
  }
}

void Bench::write_pair(unsigned slot, unsigned address, const uint8_t* bytes) {
  uint64_t data = 0;
  for (int i = 7; i >= 0; --i) data = (data << 8) | bytes[i];
  top->page_write_enable = 1;
  top->page_write_slot = slot;
  top->page_write_address = address;
  top->page_write_data = data;
}

uint64_t& Bench::stored_word(unsigned slot, bool copy_b, unsigned word) {
  auto* root = top->rootp;
  bool odd = word & 1;
  unsigned row = word >> 1;
  // copy B holds both slots, the slot in the top row bit
  if (copy_b)
    return odd ? root->page_engine__DOT__buffer__DOT__copy_b_odd__DOT__memory[slot << 9 | row]
               : root->page_engine__DOT__buffer__DOT__copy_b_even__DOT__memory[slot << 9 | row];
  if (slot == 0)
    return odd ? root->page_engine__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_a_odd__DOT__memory[row]
               : root->page_engine__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_a_even__DOT__memory[row];
  return odd ? root->page_engine__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_a_odd__DOT__memory[row]
             : root->page_engine__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_a_even__DOT__memory[row];
}

void Bench::flip_bit(unsigned slot, bool copy_b, unsigned word, unsigned bit) {
  stored_word(slot, copy_b, word) ^= (1ull << bit);
#ifdef ENGINE_LOCKSTEP
  // flip the same bit in the lock-step reference
  auto* root = top->rootp;
  bool odd = word & 1;
  unsigned row = word >> 1;
  auto& memory = slot == 0
      ? (copy_b ? (odd ? root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_b_odd__DOT__memory
                       : root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_b_even__DOT__memory)
                : (odd ? root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_a_odd__DOT__memory
                       : root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_a_even__DOT__memory))
      : (copy_b ? (odd ? root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_b_odd__DOT__memory
                       : root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_b_even__DOT__memory)
                : (odd ? root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_a_odd__DOT__memory
                       : root->page_engine__DOT__lockstep__DOT__reference__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_a_even__DOT__memory));
  memory[row] ^= (1ull << bit);
#endif
}

void Bench::run(std::vector<TestPage>& pages, std::vector<PageRecord>& records) {
  records.assign(pages.size(), PageRecord{});
  std::vector<uint32_t> page_crc(pages.size());
  for (size_t i = 0; i < pages.size(); ++i) {
    page_crc[i] = reach_lzo::crc32(pages[i].bytes.data(), PAGE);
    records[i].index = i;
    records[i].expected = reach_lzo::parse_page(pages[i].bytes.data());
    records[i].expected_lookups = lookup_positions(pages[i].bytes.data());
  }

  // slot state seen by the engine
  struct Slot {
    int page = -1;          // page held
    bool complete = false;
    uint64_t complete_at = 0;
    unsigned write_address = 0;
    uint64_t release_at = 0;
    bool releasing = false;
  } slots[2];

  size_t next_write = 0;     // next page to load
  size_t engine_page = 0;    // page the engine starts next
  int current = -1;          // page being scanned
  int command_page = -1;     // page whose commands are being accepted
  size_t abort_pending = 0;
  // output unit stand-in: its arrival register, receive queue and take register
  struct Arrival {
    bool valid = false;
    Command command;
  } command_arrival;
  std::deque<Command> receive_queue;
  bool take_register = false;
  int held_page = -1;           // page whose last command the unit holds back
  uint64_t held_since = 0;
  int issue_page = -1;       // page whose positions the hash unit holds
  unsigned burst_left = 0;
  uint64_t hash_refused_at = ~0ull;
  bool abort_armed = false;
  bool discarding = false;   // an abort was sent, so commands are dropped until the next page starts
  uint64_t page_deadline = 0;
  struct LiteralCheck {
    uint64_t cycle;
    int page;
    unsigned word;
    bool flipped;
  };
  std::deque<LiteralCheck> literal_checks;

  auto finish_page = [&](int index) {
    PageRecord& r = records[index];
    if (r.scanning && !r.aborted && !r.errored && r.accepted != r.expected.size() && r.error.empty())
      r.error = "page ended after " + std::to_string(r.accepted) + " of " + std::to_string(r.expected.size()) +
                " commands";
    r.finished = true;
    r.end_cycle = cycle;
    int slot = static_cast<int>(index % 2);
    slots[slot].releasing = true;
    slots[slot].release_at = cycle + 4 + rng.below(40);
  };

  size_t done = 0;
  uint64_t batch_start = cycle;
  // run on after the last page so that its last inserts land
  unsigned tail = 24;
  while (done < pages.size() || tail-- > 0) {
    if (cycle - batch_start > PAGE_TIMEOUT * (pages.size() + 2)) {
      global_errors.push_back("batch timed out");
      break;
    }

    // load the next page into its slot (strict alternation)
    top->page_write_enable = 0;
    if (next_write < pages.size()) {
      Slot& s = slots[next_write % 2];
      if (s.page < 0) {
        const uint8_t* bytes = pages[next_write].bytes.data();
        write_pair(next_write % 2, s.write_address, bytes + 8 * s.write_address);
        if (++s.write_address == 512) {
          // the page is complete once its last write has landed
          s.page = static_cast<int>(next_write);
          s.complete_at = cycle + 2;
          s.write_address = 0;
          ++next_write;
        }
      }
    }
    for (int slot = 0; slot < 2; ++slot) {
      Slot& s = slots[slot];
      if (s.page >= 0 && !s.complete && !s.releasing && cycle >= s.complete_at) s.complete = true;
      if (s.releasing && cycle >= s.release_at) {
        bool reads_outstanding = false;
        for (auto& check : literal_checks)
          if (check.page == s.page) reads_outstanding = true;
        if (!reads_outstanding) {
          s = Slot{};
        }
      }
      top->slot_complete = (top->slot_complete & ~(1u << slot)) | ((s.complete ? 1u : 0u) << slot);
      if (s.page >= 0) {
        const TestPage& page = pages[s.page];
        set_field(top->slot_page_id, slot, 32, 0x1000 + s.page);
        set_field(top->slot_crc, slot, 32, page_crc[s.page]);
        set_field(top->slot_threshold, slot, 13, 3584);
        set_field(top->slot_status, slot, 8, page.fault == Fault::bad_status ? 0x12 : 0x00);
      }
    }

    // hash unit stand-in: its output registers in this cycle
    const TestPage* active = current >= 0 ? &pages[current] : nullptr;
    StallPlan stalls = active ? active->stalls : StallPlan{};
    top->credit_count = hash.credit_count;
    top->credit_epoch = hash.credit_epoch;
    // a head's result three cycles after its grant, a second's four
    const HashUnit::Lookup* returning = nullptr;
    bool returning_second = false;
    if (HashUnit::Grant* g = hash.granted(HASH_RESULT_LATENCY, cycle); g && g->head.leaves) returning = &g->head;
    if (HashUnit::Grant* g = hash.granted(HASH_RESULT_LATENCY + 1, cycle); g && g->second.leaves) {
      if (returning) hash.fail("a head's and a second's result in one cycle at cycle " + std::to_string(cycle));
      returning = &g->second;
      returning_second = true;
    }
    top->result_valid = returning != nullptr;
    top->result_second = returning ? returning_second : rng.below(2);
    if (returning) {
      top->result_zero = returning->zero;
      top->result_hit = returning->hit;
      top->result_position = returning->position;
      top->result_candidate = returning->candidate;
      top->result_epoch = returning->epoch;
    } else {
      // the engine must ignore the fields of an empty result
      top->result_zero = rng.below(2);
      top->result_hit = rng.below(2);
      top->result_position = rng.below(PAGE);
      top->result_candidate = rng.below(PAGE);
      top->result_epoch = rng.below(4);
    }
    if (hash.ready_at && cycle >= hash.ready_at) {
      // sweep: drop every entry of an older page
      for (auto& e : hash.table)
        if (e.tag != hash.tag) e.valid = false;
      hash.ready = true;
      hash.ready_at = 0;
    }
    top->table_ready = hash.ready_out;

    // output unit stand-in: takes from its receive queue, each take credited
    // from its take register a cycle later, and aborts name the page's slot
    StallPlan output = command_page >= 0 ? pages[command_page].stalls : StallPlan{};
    top->command_taken = take_register;
    bool take = !receive_queue.empty() && rng.chance(output.ready);
    bool open_page = command_page >= 0 && !records[command_page].aborted && !records[command_page].errored;
    top->__SYM__abort = 0;
    top->abort_slot = command_page >= 0 ? command_page % 2 : rng.below(2);
    if (abort_armed && open_page && records[command_page].accepted >= abort_pending && rng.chance(0.3)) {
      top->__SYM__abort = 1;
      abort_armed = false;
    }
    if (held_page < 0 && open_page && pages[command_page].fault == Fault::abort_last && !receive_queue.empty() &&
        receive_queue.front().last) {
      held_page = command_page;
      held_since = cycle;
    }
    bool abort_held = false;
    if (held_page >= 0) {
      size_t next = static_cast<size_t>(held_page) + 1;
      bool next_waiting = next < pages.size() && slots[next % 2].page == static_cast<int>(next) &&
                          slots[next % 2].complete;
      uint64_t held = cycle - held_since;
      if (held >= 40 && (next_waiting || held > 3000)) {
        // abort and drop the last command in one cycle, as the unit may
        top->__SYM__abort = 1;
        top->abort_slot = held_page % 2;
        records[held_page].aborted = true;
        abort_held = true;
        take = true;
        if (next_waiting) ++events.abort_on_last;
        held_page = -1;
      } else {
        take = false;
      }
    }
    int literal_page = -1;
    unsigned literal_slot = rng.below(2);
    if (slots[literal_slot].complete && rng.chance(output.literal)) literal_page = slots[literal_slot].page;
    unsigned literal_word = rng.below(1024);
    top->literal_read_request = literal_page >= 0;
    top->literal_read_slot = literal_slot;
    top->literal_read_address = literal_word;
    top->eval();

    // sample the combinational outputs
    bool literal_granted = top->literal_read_request && (top->literal_read_ready >> literal_slot & 1u);
    if (bool(top->rootp->page_engine__DOT__literal_read_grant) != literal_granted && global_errors.size() < 10)
      global_errors.push_back("engine's literal read grant differs from request and ready bit at cycle " +
                              std::to_string(cycle));
    if (literal_granted) literal_checks.push_back({cycle + 2, literal_page, literal_word, records[literal_page].flipped});

    // hash unit stand-in: this cycle's bank accesses, queue, presentation and grant
    bool grant = false;
    bool refused = false;
    {
      HashUnit::Arrival& a = hash.arrival;

      // the lookups granted last cycle read their bank at the end of this cycle
      if (HashUnit::Grant* reading = hash.granted(1, cycle))
        for (HashUnit::Lookup* lookup : {&reading->head, &reading->second}) {
          if (!lookup->leaves || lookup->zero) continue;
          const HashUnit::Entry& e = hash.table[lookup->hash];
          lookup->hit = e.valid && e.tag == lookup->tag;
          lookup->candidate = e.position;
          for (const auto& w : hash.write_now)
            if (w.hash == lookup->hash) {
              // a read and a write of one address in one cycle return undefined data
              lookup->hit = rng.chance(0.5);
              lookup->candidate = rng.below(PAGE - 4);
            }
        }

      // write the inserts booked last cycle
      for (const auto& w : hash.write_now) hash.table[w.hash] = w.entry;
      hash.write_now.clear();

      // Book the head and the second granted INSERT_DELAY cycles ago. The
      // head's decision has been held a cycle and the second's is in the
      // arrival register, and each keep must name a booking of its own kind
      // and position.
      {
        HashUnit::Grant* booked = hash.granted(INSERT_DELAY, cycle);
        std::vector<std::pair<HashUnit::Write, int>> writes;
        auto take = [&](const HashUnit::Decision& decision, const HashUnit::Lookup* lookup, const char* kind) {
          if (!decision.keep) return;
          std::string where = std::string("keep for a ") + kind + " at position " + std::to_string(decision.position) +
                              " in cycle " + std::to_string(cycle);
          if (!lookup || !lookup->booked())
            hash.fail(where + " with no " + kind + " booked");
          else if (!lookup->leaves)
            hash.fail(where + " for a discarded second");
          else if (lookup->position != decision.position)
            hash.fail(where + " names the booking of position " + std::to_string(lookup->position));
          else
            writes.push_back({HashUnit::Write{lookup->hash, {true, lookup->tag, decision.position}}, lookup->page});
        };
        if (hash.held[0].keep && !hash.held[0].second) take(hash.held[0], booked ? &booked->head : nullptr, "head");
        if (a.decision.keep && a.decision.second) take(a.decision, booked ? &booked->second : nullptr, "second");
        for (const auto& [write, page] : writes)
          if (page >= 0) records[page].kept.push_back(write.entry.position);
        // both ports of one address: write the second only
        if (writes.size() == 2 && writes[0].first.hash == writes[1].first.hash) {
          writes.erase(writes.begin());
          ++events.same_address_keeps;
        }
        for (const auto& [write, page] : writes) hash.write_now.push_back(write);
      }

      // a new epoch drops every queued position without a credit
      unsigned left = 0;
      if (a.request.epoch != hash.queue_epoch) {
        if (!hash.queue.empty()) ++events.epoch_drops;
        if (hash_refused_at + 1 == cycle) ++events.refused_restarts;
        hash.queue.clear();
        hash.queue_epoch = a.request.epoch;
      }

      // the grant register: the positions granted last cycle leave the queue
      if (HashUnit::Grant* last = hash.granted(1, cycle))
        for (const HashUnit::Lookup* lookup : {&last->head, &last->second}) {
          if (!lookup->leaves) continue;
          auto it = std::find_if(hash.queue.begin(), hash.queue.end(),
                                 [&](const HashUnit::Request& r) { return r.id == lookup->id; });
          if (it != hash.queue.end()) {
            hash.queue.erase(it);
            ++left;
          }
        }

      // a skip drops the positions below its own, the arriving one included
      HashUnit::Request arriving = a.request;
      if (arriving.valid) arriving.id = hash.next_id++;
      if (a.skip) {
        unsigned dropped = 0;
        for (auto it = hash.queue.begin(); it != hash.queue.end();) {
          if (it->position < a.skip_position) {
            it = hash.queue.erase(it);
            ++dropped;
          } else {
            ++it;
          }
        }
        if (arriving.valid && arriving.position < a.skip_position) {
          arriving.valid = false;
          ++dropped;
        }
        left += dropped;
        if (dropped) {
          ++events.skip_drops;
          bool flying_below = false;
          for (unsigned age = 1; age <= 4; ++age)
            if (const HashUnit::Grant* flying = hash.granted(age, cycle))
              for (const HashUnit::Lookup* lookup : {&flying->head, &flying->second})
                if (lookup->leaves && lookup->epoch == hash.queue_epoch && lookup->position < a.skip_position)
                  flying_below = true;
          if (flying_below) ++events.skip_in_flight;
        }
      }
      if (arriving.valid) {
        hash.queue.push_back(arriving);
        if (hash.queue.size() > QUEUE_DEPTH)
          hash.fail("request without a credit at cycle " + std::to_string(cycle) + ": the queue holds " +
                    std::to_string(hash.queue.size()));
      }

      if (burst_left == 0 && stalls.burst > 0 && rng.chance(stalls.burst)) burst_left = stalls.burst_length;
      hash.grant_at(cycle) = HashUnit::Grant{};
      if (hash.presents(cycle)) {
        // present the first two entries to their banks through the request register
        hash.presented.assign(hash.queue.begin(), hash.queue.begin() + std::min<size_t>(2, hash.queue.size()));
      } else if (!hash.presented.empty()) {
        // grant from the request register: a zero-run head is always taken,
        // a zero-run second exactly with its head, and a lookup second granted
        // while its head is refused is discarded and stays queued
        auto refuse = [&](const HashUnit::Request& r) {
          bool no = burst_left > 0 || !rng.chance(stalls.grant) || r.position >= stalls.refuse_from;
          if (stalls.zero_refusals && issue_page >= 0 && !no && r.refusals < 1 + r.position % stalls.zero_refusals &&
              before_zero_run(pages[issue_page].bytes.data(), r.position)) {
            no = true;
            ++events.zero_refusals;
          }
          if (no) {
            refused = true;
            hash_refused_at = cycle;
            for (auto& queued : hash.queue)
              if (queued.id == r.id) ++queued.refusals;
          }
          return no;
        };
        auto lookup_of = [&](const HashUnit::Request& r, bool granted, bool leaves) {
          HashUnit::Lookup lookup;
          lookup.granted = granted;
          lookup.leaves = leaves;
          lookup.zero = r.zero;
          lookup.position = r.position;
          lookup.hash = r.hash;
          lookup.epoch = r.epoch;
          lookup.tag = hash.tag;
          lookup.page = issue_page;
          lookup.id = r.id;
          return lookup;
        };
        HashUnit::Grant& now = hash.grant_at(cycle);
        now.valid = true;
        now.cycle = cycle;
        const HashUnit::Request& head = hash.presented[0];
        bool head_taken = head.zero || !refuse(head);
        now.head = lookup_of(head, head_taken, head_taken);
        if (hash.presented.size() == 2) {
          const HashUnit::Request& second = hash.presented[1];
          bool second_granted = second.zero ? head_taken : !refuse(second);
          now.second = lookup_of(second, second_granted, second_granted && head_taken);
          if (second_granted && !head_taken) ++events.discards;
        }
        if (head_taken) ++events.grants;
        if (now.second.leaves) ++events.pairs;

        // check each hash against its position, except where a corrupted word may be hashed before its parity error
        bool corrupted = issue_page >= 0 && (pages[issue_page].fault == Fault::parity_a ||
                                             pages[issue_page].fault == Fault::parity_b);
        for (const HashUnit::Lookup* lookup : {&now.head, &now.second}) {
          if (!lookup->leaves) continue;
          grant = true;
          if (!lookup->zero && issue_page >= 0 && !corrupted) {
            const auto& page = pages[issue_page].bytes;
            if (lookup->position > PAGE - 4 || reach_lzo::page_hash(page.data(), lookup->position) != lookup->hash)
              records[issue_page].error = "lookup hash does not belong to position " + std::to_string(lookup->position);
          }
          if (watch.grant && lookup->position == watch.target && lookup->epoch == watch.epoch) {
            ++events.restart_grant[std::min<uint64_t>(cycle - watch.cycle, 7)];
            watch.grant = false;
          }
        }
        hash.presented.clear();
      }
      if (burst_left) --burst_left;
      hash.credit_count = left;
      hash.credit_epoch = hash.queue_epoch;

      // page end: the tag advances and table_ready falls in the next cycle
      if (a.page_end) {
        hash.tag = (hash.tag + 1) % 8;
        hash.ready = false;
        hash.ready_at = cycle + 12 + rng.below(20);
      }
      hash.ready_out = hash.ready;

      // the held and arrival registers take the engine's output registers
      hash.held[1] = hash.held[0];
      hash.held[0] = a.decision;
      a.request = HashUnit::Request{static_cast<bool>(top->request_valid), static_cast<bool>(top->request_zero),
                                    top->request_position, top->request_hash, top->request_epoch};
      a.skip = top->skip_valid;
      a.skip_position = top->skip_position;
      a.decision = HashUnit::Decision{static_cast<bool>(top->insert_keep), static_cast<bool>(top->insert_second),
                                      top->insert_position};
      a.page_end = top->page_end;
    }

    // page start
    if (top->page_start) {
      discarding = false;
      if (engine_page >= pages.size()) {
        global_errors.push_back("page_start with no page waiting");
      } else {
        PageRecord& r = records[engine_page];
        const TestPage& page = pages[engine_page];
        r.started = true;
        r.start_cycle = cycle;
        if (top->page_start_slot != engine_page % 2 || top->page_start_id != 0x1000 + engine_page ||
            top->page_start_crc != page_crc[engine_page] || top->page_start_threshold != 3584)
          r.error = "page_start fields wrong";
        if (page.fault == Fault::bad_status) {
          if (top->page_start_status != 0x12) r.error = "page_start status wrong";
          finish_page(static_cast<int>(engine_page));
          ++done;
        } else {
          if (top->page_start_status != 0) r.error = "page_start status wrong";
          r.scanning = true;
          if (command_page >= 0 && !records[command_page].aborted && !records[command_page].errored)
            global_errors.push_back("page_start before the last page's commands were taken");
          current = static_cast<int>(engine_page);
          issue_page = current;
          command_page = current;
          page_deadline = cycle + PAGE_TIMEOUT;
          if (page.fault == Fault::abort) {
            abort_armed = true;
            abort_pending = page.abort_after;
          }
        }
        ++engine_page;
      }
      // every command of the page before must have been taken by now
      if (!receive_queue.empty() || command_arrival.valid)
        global_errors.push_back("page_start with " + std::to_string(receive_queue.size() + command_arrival.valid) +
                                " commands of the page before still on their way");
    }

    // an abort drops every command the unit takes from this cycle on
    if (top->__SYM__abort && !abort_held && command_page >= 0) {
      records[command_page].aborted = true;
    }

    // commands taken from the receive queue
    if (take) {
      Command got = receive_queue.front();
      receive_queue.pop_front();
      if (command_page < 0) {
        // An abort that arrives after the scan has ended leaves the page's
        // last command queued, and the output unit drops it.
        if (!discarding) global_errors.push_back("command outside a page: " + describe(got));
      } else {
        PageRecord& r = records[command_page];
        if (r.aborted || r.errored) {
          // dropped, as the output unit does after an abort or a page error
        } else if (r.accepted >= r.expected.size()) {
          r.error = "extra command " + describe(got);
        } else if (!(got == r.expected[r.accepted])) {
          if (r.error.empty())
            r.error = "command " + std::to_string(r.accepted) + " is " + describe(got) + ", model has " +
                      describe(r.expected[r.accepted]);
        } else {
          ++r.accepted;
        }
        if (got.last) {
          abort_armed = false;
          if (r.ended && !r.finished) finish_page(command_page), ++done;
          command_page = -1;
        }
      }
    }
    take_register = take;

    // the arrival register writes the queue, and takes the engine's command register
    if (command_arrival.valid) receive_queue.push_back(command_arrival.command);
    if (receive_queue.size() > 8) global_errors.push_back("command sent without a credit");
    command_arrival.valid = top->command_valid;
    command_arrival.command.literal_start = top->command_literal_start;
    command_arrival.command.literal_length = top->command_literal_length;
    command_arrival.command.match_length = top->command_match_length;
    command_arrival.command.match_distance = top->command_match_distance;
    command_arrival.command.last = top->command_last;
    if (top->__SYM__abort && command_page >= 0) {
      records[command_page].aborted = true;
      discarding = true;
    }

    if (top->page_error) {
      if (current < 0) {
        global_errors.push_back("page_error outside a page");
      } else {
        records[current].errored = true;
      }
    }

    // page end: tag advances, the table is swept before the next page
    if (top->page_end && current >= 0) records[current].profile.page_end = cycle - records[current].start_cycle;
    if (top->page_end) {
      if (current < 0) {
        global_errors.push_back("page_end outside a page");
      } else {
        PageRecord& r = records[current];
        const TestPage& page = pages[current];
        if (page.fault == Fault::parity_a && !r.errored && r.error.empty())
          r.error = "flipped bit in copy A word " + std::to_string(page.fault_word) + " gave no page_error";
        if (page.fault == Fault::none && r.errored) r.error = "page_error without a fault";
        r.ended = true;
        // commands of a stopped page still on their way are dropped until the next page_start
        if (command_page != current || r.aborted || r.errored) {
          finish_page(current);
          ++done;
        }
        current = -1;
      }
    }
    if (current >= 0 && cycle > page_deadline) {
      records[current].error = "page timed out";
      global_errors.push_back("engine hung on page " + pages[current].name);
      break;
    }

    {
      auto* r = top->rootp;
      if (watch.request && top->request_valid && top->request_epoch == watch.epoch) {
        if (top->request_position == watch.target)
          ++events.restart_request[std::min<uint64_t>(cycle - watch.cycle, 7)];
        watch.request = false;
      }
      if (r->page_engine__DOT__restart && r->page_engine__DOT__scan_active && !r->page_engine__DOT__stop_page)
        watch = {true, true, cycle, r->page_engine__DOT__restart_target, (r->page_engine__DOT__request_epoch + 1u) % 4};
      if (r->page_engine__DOT__restart && r->page_engine__DOT__scan_active) {
        ++events.restarts;
        if (r->page_engine__DOT__youngest_valid &&
            r->page_engine__DOT__restart_target <= r->page_engine__DOT__youngest)
          ++events.reissued;
        if (r->page_engine__DOT__decide_forward_valid && !r->page_engine__DOT__source_kept &&
            r->page_engine__DOT__decide_any)
          ++events.squashed_source;
      }
      if (r->page_engine__DOT__issue && r->page_engine__DOT__zero_entry) ++events.zero_entries;
      if (r->page_engine__DOT__queue_count > 16 && global_errors.empty())
        global_errors.push_back("command queue overflow");
      if (r->page_engine__DOT__extend_start) ++events.extensions;

      // a result of the current epoch must belong to the oldest stored position or to a removed one
      if (r->page_engine__DOT__arrived_valid && r->page_engine__DOT__arrived_epoch == r->page_engine__DOT__request_epoch &&
          r->page_engine__DOT__head_valid && r->page_engine__DOT__head_position < r->page_engine__DOT__arrived_position &&
          global_errors.empty())
        global_errors.push_back("result for position " + std::to_string(r->page_engine__DOT__arrived_position) +
                                " passed stored position " + std::to_string(r->page_engine__DOT__head_position));

      // page stops with positions still queued in the hash unit
      if (r->page_engine__DOT__epoch_advance && r->page_engine__DOT__scan_active &&
          (!hash.queue.empty() || hash.arrival.request.valid || top->request_valid)) {
        if (!r->page_engine__DOT__stop_page) {
          if (r->page_engine__DOT__finish) ++events.finish_queued;
        } else if (r->page_engine__DOT__parity_fault) {
          ++events.parity_queued;
        } else {
          ++events.abort_queued;
        }
      }

      // with no refusals the credits must always keep up with issue
      if (stalls.unrefused && r->page_engine__DOT__covered && r->page_engine__DOT__scan_active &&
          !r->page_engine__DOT__final_pending && !r->page_engine__DOT__extend_streaming &&
          r->page_engine__DOT__issue_room && !r->page_engine__DOT__credit_ready) {
        ++events.credit_waits;
        if (current >= 0 && records[current].error.empty())
          records[current].error = "issue waited for a credit at cycle " + std::to_string(cycle) + " with no refusals";
      }
    }
    if (current >= 0 && records[current].scanning) {
      profile_cycle(records[current], grant, refused);
      events.longest_run = std::max(events.longest_run, records[current].profile.longest_run);
    }
    if (trace && current >= 0) {
      auto* r = top->rootp;
      std::printf("%6llu fe %d p %4u off %3u | R %d p %4u e %u g %d q %zu | s7 v%d sq%d p %4u exp %4u ls %4u | m%d x%d L%d c%4u f%d b%d | keep %d fl %d rs %d push %d ext %d/%d end %u | ik %d\n",
                  (unsigned long long)cycle, r->page_engine__DOT__issue_active, r->page_engine__DOT__issue_position,
                  r->page_engine__DOT__window_offset, r->page_engine__DOT__request_valid, r->page_engine__DOT__request_position,
                  r->page_engine__DOT__request_epoch, grant, hash.queue.size(),
                  (r->page_engine__DOT__flight_valid >> 2) & 1, (r->page_engine__DOT__flight_squashed >> 2) & 1,
                  r->page_engine__DOT__decide_position, r->page_engine__DOT__expected, r->page_engine__DOT__literal_start,
                  r->page_engine__DOT__decide_match, r->page_engine__DOT__decide_extend,
                  r->page_engine__DOT__decide_length,
                  (r->page_engine__DOT__decide_position - r->page_engine__DOT__decide_distance) & 0xFFFu,
                  r->page_engine__DOT__decide_forward_valid, r->page_engine__DOT__decide_blind,
                  r->page_engine__DOT__decide_keep, r->page_engine__DOT__flush, r->page_engine__DOT__restart,
                  r->page_engine__DOT__push, r->page_engine__DOT__extend_busy, r->page_engine__DOT__extend_done,
                  r->page_engine__DOT__extend_end, top->insert_keep);
    }
    tick();

    // literal data two cycles after the grant
    while (!literal_checks.empty() && literal_checks.front().cycle == cycle) {
      auto check = literal_checks.front();
      literal_checks.pop_front();
      int page_index = check.page;
      unsigned word = check.word;
      const auto& bytes = pages[page_index].bytes;
      uint64_t expected = 0;
      for (int i = 7; i >= 0; --i) expected = (expected << 8) | bytes[(4 * word + i) % PAGE];
      bool flipped = check.flipped && pages[page_index].fault == Fault::parity_a &&
                     (pages[page_index].fault_word == word || pages[page_index].fault_word == (word + 1) % 1024);
      if (!flipped && (top->literal_read_data != expected || top->literal_read_parity_error)) {
        char text[128];
        std::snprintf(text, sizeof text, "literal read of word %u returned %016llx, page has %016llx", word,
                      static_cast<unsigned long long>(top->literal_read_data),
                      static_cast<unsigned long long>(expected));
        records[page_index].error = text;
      }
      if (flipped && !top->literal_read_parity_error)
        records[page_index].error = "literal read of flipped word " + std::to_string(word) + " gave no parity error";
    }

    // flip a stored bit once the slot is loaded and before the scan starts
    for (int slot = 0; slot < 2; ++slot) {
      Slot& s = slots[slot];
      if (s.complete && s.page >= 0 && !records[s.page].started && !records[s.page].flipped) {
        TestPage& page = pages[s.page];
        if (page.fault == Fault::parity_a || page.fault == Fault::parity_b) {
          flip_bit(slot, page.fault == Fault::parity_b, page.fault_word, rng.below(36));
          records[s.page].flipped = true;
        }
      }
    }
  }

  // compare every page's inserts with the sequential lookups
  if (!hash.error.empty()) global_errors.push_back(hash.error);
  hash.error.clear();
  for (size_t i = 0; i < pages.size(); ++i) {
    PageRecord& r = records[i];
    if (pages[i].fault != Fault::none || !r.error.empty() || !r.finished) continue;
    if (r.kept != r.expected_lookups) {
      size_t k = 0;
      while (k < r.kept.size() && k < r.expected_lookups.size() && r.kept[k] == r.expected_lookups[k]) ++k;
      r.error = "inserts differ from the sequential lookups at insert " + std::to_string(k) + " (" +
                std::to_string(r.kept.size()) + " kept, " + std::to_string(r.expected_lookups.size()) + " expected)";
    }
  }
}

}  // namespace

// Page sets

static std::vector<TestPage> load_cases(const std::string& directory) {
  std::vector<TestPage> pages;
  DIR* dir = opendir(directory.c_str());
  if (!dir) return pages;
  std::vector<std::string> names;
  while (dirent* entry = readdir(dir)) {
    std::string name = entry->d_name;
    if (name.size() > 4 && name.substr(name.size() - 4) == ".bin") names.push_back(name);
  }
  closedir(dir);
  std::sort(names.begin(), names.end());
  for (const auto& name : names) {
    std::ifstream data(directory + "/" + name, std::ios::binary);
    std::ifstream classes(directory + "/" + name.substr(0, name.size() - 4) + ".classes");
    std::vector<std::string> labels;
    std::string line;
    while (std::getline(classes, line))
      if (!line.empty() && line[0] != '#') labels.push_back(line);
    std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(data)), std::istreambuf_iterator<char>());
    for (size_t offset = 0, index = 0; offset + PAGE <= bytes.size(); offset += PAGE, ++index) {
      TestPage page;
      page.group = "cases";
      page.name = name + ":" + std::to_string(index) + (index < labels.size() ? " " + labels[index] : "");
      page.bytes.assign(bytes.begin() + offset, bytes.begin() + offset + PAGE);
      pages.push_back(page);
    }
  }
  return pages;
}

// Four fresh bytes and then the four fresh bytes of the block before, so
// every match is 4 bytes long and settled by its candidate read, and issue
// never has to restart.
constexpr unsigned STEADY_RUN = PAGE - 3;

static std::vector<uint8_t> steady_page(Random& rng) {
  std::vector<uint8_t> page(PAGE);
  for (unsigned block = 0; block < PAGE / 8; ++block)
    for (unsigned i = 0; i < 4; ++i) {
      page[8 * block + i] = static_cast<uint8_t>(1 + rng.below(255));
      page[8 * block + 4 + i] = block ? page[8 * block - 8 + i] : static_cast<uint8_t>(1 + rng.below(255));
    }
  return page;
}

// The same, ending in a 6-byte match at 4090, which finishes the scan while
// the two positions after it are still issued.
static std::vector<uint8_t> short_end_page(Random& rng) {
  std::vector<uint8_t> page = steady_page(rng);
  std::copy(page.begin() + PAGE - 14, page.begin() + PAGE - 8, page.begin() + PAGE - 6);
  return page;
}

// literal runs of 1 to 4 bytes, each followed by a copy of 4 to 8 bytes
static std::vector<uint8_t> dense_match_page(Random& rng) {
  std::vector<uint8_t> page;
  for (int i = 0; i < 16; ++i) page.push_back(static_cast<uint8_t>(rng.next()));
  while (page.size() < PAGE) {
    unsigned literals = 1 + rng.below(4);
    for (unsigned i = 0; i < literals && page.size() < PAGE; ++i) page.push_back(static_cast<uint8_t>(rng.next()));
    unsigned length = 4 + rng.below(5);
    unsigned distance = 1 + rng.below(std::min<unsigned>(page.size(), 4095));
    if (rng.chance(0.5)) distance = 8 * (1 + rng.below(std::min<unsigned>(page.size() / 8, 16)));
    if (distance > page.size()) distance = page.size();
    size_t from = page.size() - distance;
    for (unsigned i = 0; i < length && page.size() < PAGE; ++i) page.push_back(page[from + i]);
  }
  page.resize(PAGE);
  return page;
}

// xyabQababcR early in the page and xyabababcS later, around random bytes
static std::vector<uint8_t> squash_page(Random& rng, unsigned variant) {
  variant %= 16;
  std::vector<uint8_t> page(PAGE);
  for (auto& b : page) b = static_cast<uint8_t>(0x80 + rng.below(128));
  const char* first = "xyabQababcR";
  const char* second = "xyabababcS";
  unsigned spacing = 40 + 7 * variant;
  for (unsigned base = 16 + variant; base + spacing + 16 < PAGE; base += 2 * spacing + rng.below(64)) {
    std::memcpy(&page[base], first, std::strlen(first));
    std::memcpy(&page[base + spacing], second, std::strlen(second));
  }
  return page;
}

// zero runs of 3 to 40 bytes at every alignment
static std::vector<uint8_t> zero_run_page(Random& rng, unsigned variant) {
  variant %= 32;
  std::vector<uint8_t> page(PAGE);
  for (auto& b : page) b = static_cast<uint8_t>(1 + rng.below(255));
  unsigned position = variant % 8;
  unsigned length = 3;
  while (position + 64 < PAGE) {
    for (unsigned i = 0; i < length; ++i) page[position + i] = 0;
    position += length + 5 + rng.below(24);
    length = 3 + (length + 1 + variant) % 38;
  }
  if (variant & 1) std::fill(page.begin(), page.begin() + 8 + variant, 0);
  if (variant & 2) std::fill(page.end() - (1 + variant * 3), page.end(), 0);
  return page;
}

// the page ends inside a match or a zero run
static std::vector<uint8_t> page_end_match(Random& rng, unsigned variant) {
  // Zero anchors keep the skip step short, and the lookup right after an
  // anchor finds the earlier copy of the tail.
  std::vector<uint8_t> page(PAGE);
  for (auto& b : page) b = static_cast<uint8_t>(1 + rng.below(255));
  for (unsigned anchor = 100; anchor + 16 < PAGE; anchor += 150 + rng.below(40))
    std::fill(page.begin() + anchor, page.begin() + anchor + 16, 0);
  unsigned tail = 4 + (variant * 37) % 600;
  if (variant % 3 == 2) {
    std::fill(page.end() - tail, page.end(), 0);
  } else {
    unsigned from = 200 + rng.below(1200);
    std::fill(page.begin() + from - 16, page.begin() + from, 0);
    std::fill(page.end() - tail - 16, page.end() - tail, 0);
    page[from] = page[PAGE - tail] = 0x5A;
    std::memcpy(&page[PAGE - tail], &page[from], tail);
  }
  return page;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bool long_mode = false;
  bool trace = false;
  std::string only;
  uint64_t seed = 1;
  std::string cases_dir = "tests/cases";
  std::string profile_path;
  double literal_load = -1.0;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--long") long_mode = true;
    else if (arg == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (arg == "--cases" && i + 1 < argc) cases_dir = argv[++i];
    else if (arg == "--only" && i + 1 < argc) only = argv[++i];
    else if (arg == "--trace") trace = true;
    else if (arg == "--profile" && i + 1 < argc) profile_path = argv[++i];
    else if (arg == "--literal-load" && i + 1 < argc) literal_load = std::strtod(argv[++i], nullptr);
  }
  unsigned scale = long_mode ? 50 : 4;
  Random rng(seed);
  std::printf("engine: seed %llu, %s run\n", static_cast<unsigned long long>(seed), long_mode ? "long" : "short");

  StallPlan none{1.0, 0.0, 0, "no stalls"};
  none.unrefused = true;
  StallPlan light{0.9, 0.0, 0, "grant 0.90"};
  StallPlan heavy{0.6, 0.02, 12, "grant 0.60 + bursts"};
  StallPlan bursty{0.86, 0.05, 6, "grant 0.86 + bursts"};
  StallPlan plans[] = {none, light, heavy, bursty};

  std::vector<std::pair<std::string, std::vector<TestPage>>> groups;

  // committed cases under each stall plan
  {
    std::vector<TestPage> pages;
    auto cases = load_cases(cases_dir);
    if (cases.empty()) {
      std::printf("engine: FAIL: no committed pages found in %s\n", cases_dir.c_str());
      return 1;
    }
    for (unsigned plan = 0; plan < 4; ++plan)
      for (auto page : cases) {
        page.stalls = plans[plan];
        page.name += " plan " + std::to_string(plan);
        pages.push_back(page);
      }
    groups.push_back({"committed cases", pages});
  }

  // generated pages of each class
  for (const char* page_class : {"zero", "text", "pointer", "random"}) {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 12 * scale; ++index) {
      TestPage page;
      page.group = page_class;
      page.name = std::string(page_class) + " " + std::to_string(index);
      page.bytes = reach_lzo::make_page(page_class, seed + 100, index);
      page.stalls = plans[index % 4];
      if (literal_load >= 0) page.stalls.literal = literal_load;
      pages.push_back(page);
    }
    groups.push_back({std::string("class ") + page_class, pages});
  }

  // matches every 5 to 8 bytes under forced stalls
  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 16 * scale; ++index) {
      TestPage page;
      page.name = "dense " + std::to_string(index);
      page.bytes = dense_match_page(rng);
      page.stalls = plans[1 + index % 3];
      pages.push_back(page);
    }
    groups.push_back({"dense matches", pages});
  }

  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 8 * scale; ++index) {
      TestPage page;
      page.name = "squash " + std::to_string(index);
      page.bytes = squash_page(rng, index);
      page.stalls = plans[index % 4];
      pages.push_back(page);
    }
    groups.push_back({"squash case", pages});
  }

  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 16 * scale; ++index) {
      TestPage page;
      page.name = "zero runs " + std::to_string(index);
      page.bytes = zero_run_page(rng, index);
      page.stalls = plans[index % 4];
      pages.push_back(page);
    }
    groups.push_back({"zero runs", pages});
  }

  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 12 * scale; ++index) {
      TestPage page;
      page.name = "page end " + std::to_string(index);
      page.bytes = page_end_match(rng, index);
      page.stalls = plans[index % 4];
      pages.push_back(page);
    }
    groups.push_back({"matches to the page end", pages});
  }

  // a slow output unit and a busy literal port
  {
    StallPlan slow{0.9, 0.0, 0, "grant 0.90, slow output"};
    slow.ready = 0.05;
    slow.literal = 0.9;
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 8 * scale; ++index) {
      TestPage page;
      const char* classes[] = {"text", "pointer", "zero", "random"};
      page.bytes = reach_lzo::make_page(classes[index % 4], seed + 300, index);
      page.stalls = slow;
      page.name = std::string("back-pressure ") + std::to_string(index) + " " + classes[index % 4];
      pages.push_back(page);
    }
    groups.push_back({"output back-pressure", pages});
  }

  // Events each of these groups must show, so that a test cannot pass
  // without reaching the case it was written for.
  std::map<std::string, std::function<std::string(const Bench::Events&)>> group_checks;

  // a head and its second on one address, both kept
  group_checks["class text"] = [](const Bench::Events& e) {
    return e.same_address_keeps == 0 ? std::string("no head and second were both kept on one address")
                                     : std::string();
  };

  // refusals of the lookup just before each zero-run position
  {
    StallPlan zero_plan{1.0, 0.0, 0, "refusals before zero runs"};
    zero_plan.zero_refusals = 3;
    StallPlan zero_light = zero_plan;
    zero_light.grant = 0.9;
    zero_light.name = "grant 0.90 + refusals before zero runs";
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 6 * scale; ++index) {
      const char* classes[] = {"zero", "pointer", "zero runs"};
      const char* page_class = classes[index % 3];
      TestPage page;
      page.bytes = index % 3 == 2 ? zero_run_page(rng, index) : reach_lzo::make_page(page_class, seed + 400, index);
      page.stalls = index % 2 ? zero_light : zero_plan;
      page.name = std::string("zero refusals ") + std::to_string(index) + " " + page_class;
      pages.push_back(page);
    }
    groups.push_back({"refusals before zero runs", pages});
    group_checks["refusals before zero runs"] = [](const Bench::Events& e) {
      return e.zero_refusals == 0 ? std::string("no lookup before a zero run was refused") : std::string();
    };
  }

  // a stream that is never refused issues a position every cycle
  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 2 * scale; ++index) {
      TestPage page;
      page.bytes = steady_page(rng);
      page.stalls = none;
      page.name = "steady " + std::to_string(index);
      pages.push_back(page);
      for (const char* page_class : {"text", "pointer"}) {
        page.bytes = reach_lzo::make_page(page_class, seed + 500, index);
        page.name = std::string("unrefused ") + std::to_string(index) + " " + page_class;
        pages.push_back(page);
      }
    }
    groups.push_back({"unrefused stream", pages});
    group_checks["unrefused stream"] = [](const Bench::Events& e) {
      if (e.credit_waits) return std::string("issue waited for a credit");
      if (e.longest_run < STEADY_RUN)
        return "longest run of issue cycles is " + std::to_string(e.longest_run) + ", below " +
               std::to_string(STEADY_RUN);
      return std::string();
    };
  }

  // skips that drop queued positions while others inside the match are in flight
  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 8 * scale; ++index) {
      TestPage page;
      page.bytes = index % 2 ? dense_match_page(rng) : reach_lzo::make_page("text", seed + 600, index);
      page.stalls = plans[2 + index % 2];
      page.name = std::string("drops ") + std::to_string(index) + (index % 2 ? " dense" : " text");
      pages.push_back(page);
    }
    groups.push_back({"drops across grants", pages});
    group_checks["drops across grants"] = [](const Bench::Events& e) {
      if (e.skip_in_flight == 0) return std::string("no skip dropped positions while others were in flight");
      if (e.refused_restarts == 0) return std::string("no restart arrived just after a refusal");
      if (e.discards == 0) return std::string("no second was granted while its head was refused");
      return std::string();
    };
  }

  // page ends, aborts and parity errors with positions queued
  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 12 * scale; ++index) {
      TestPage page;
      const char* classes[] = {"text", "pointer", "random"};
      page.bytes = index % 4 == 0 ? short_end_page(rng) : reach_lzo::make_page(classes[index % 3], seed + 700, index);
      page.stalls = plans[2 + index % 2];
      // the positions after the last match stay queued until the page ends
      if (index % 4 == 0) page.stalls.refuse_from = PAGE - 5;
      switch (index % 4) {
        case 1: page.fault = Fault::abort; page.abort_after = rng.below(20); break;
        case 2: page.fault = Fault::parity_b; page.fault_word = rng.below(1024); break;
        case 3: page.fault = Fault::parity_a; page.fault_word = rng.below(2); break;
        default: break;
      }
      page.name = std::string("queued stop ") + std::to_string(index) + " " + classes[index % 3];
      pages.push_back(page);
    }
    groups.push_back({"stops with queued positions", pages});
    group_checks["stops with queued positions"] = [](const Bench::Events& e) {
      if (e.finish_queued == 0) return std::string("no page finished with positions queued");
      if (e.abort_queued == 0) return std::string("no page was aborted with positions queued");
      if (e.parity_queued == 0) return std::string("no parity error stopped a page with positions queued");
      return std::string();
    };
  }

  // An abort raised while the unit holds a page's last command and the next
  // page waits must not reach that next page.
  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 4 * scale; ++index) {
      TestPage page;
      const char* classes[] = {"text", "pointer", "zero"};
      page.bytes = reach_lzo::make_page(classes[index % 3], seed + 800, index);
      page.stalls = plans[index % 4];
      if (index % 2 == 0) page.fault = Fault::abort_last;
      page.name = std::string("abort on last ") + std::to_string(index) + " " + classes[index % 3];
      pages.push_back(page);
    }
    groups.push_back({"abort on the last command", pages});
    group_checks["abort on the last command"] = [](const Bench::Events& e) {
      return e.abort_on_last == 0 ? std::string("no abort met a held last command with the next page waiting")
                                  : std::string();
    };
  }

  // faults: parity in either copy, aborts, error status
  {
    std::vector<TestPage> pages;
    for (unsigned index = 0; index < 16 * scale; ++index) {
      TestPage page;
      const char* classes[] = {"text", "pointer", "zero", "random"};
      page.bytes = reach_lzo::make_page(classes[index % 4], seed + 200, index);
      page.stalls = plans[index % 4];
      switch (index % 5) {
        case 0: page.fault = Fault::parity_a; page.fault_word = rng.below(2); break;
        case 1: page.fault = Fault::parity_b; page.fault_word = rng.below(1024); break;
        case 2: page.fault = Fault::abort; page.abort_after = rng.below(20); break;
        case 3: page.fault = Fault::bad_status; break;
        default: break;
      }
      page.name = std::string("fault ") + std::to_string(index) + " " + classes[index % 4];
      pages.push_back(page);
    }
    groups.push_back({"faults", pages});
  }

  Bench bench(seed);
  bench.trace = trace;
  std::printf("engine: the hash unit presents stream %u's requests in %s cycles\n", bench.stream(),
              bench.stream() % 2 ? "odd" : "even");
  if (!only.empty()) {
    // one page of one group, for debugging
    size_t colon = only.find(':');
    std::string group_name = only.substr(0, colon);
    size_t index = colon == std::string::npos ? 0 : std::stoul(only.substr(colon + 1));
    for (auto& group : groups)
      if (group.first == group_name) group.second = {group.second.at(index)};
    groups.erase(std::remove_if(groups.begin(), groups.end(), [&](auto& g) { return g.first != group_name; }),
                 groups.end());
  }
  // per-page cycle profile and restart list, on request
  FILE* profile = nullptr;
  FILE* restart_list = nullptr;
  if (!profile_path.empty()) {
    profile = std::fopen(profile_path.c_str(), "w");
    restart_list = std::fopen((profile_path + ".restarts").c_str(), "w");
    if (!profile || !restart_list) {
      std::printf("engine: FAIL: cannot write %s\n", profile_path.c_str());
      return 1;
    }
    std::fprintf(profile, "group\tpage\tplan\tcycles\tpage_end\tfinish\tlast_issue\tissues\tzero_issues\tgrants"
                          "\trefusals\tkept\trestarts\tsource\tblind\tlate_short\tposition\tshort\tliteral"
                          "\textension\textensions\tstreams\tidle\twindow\tstream\tqueue\tcredit\tjumps"
                          "\twindow_reads\tliteral_wins\tlongest_run\n");
    std::fprintf(restart_list, "group\tpage\tplan\tcycle\tcause\tposition\ttarget\tyoungest\n");
  }

  unsigned passed = 0, failed = 0;
  unsigned restart_request_total[8] = {}, restart_grant_total[8] = {};
  std::map<std::string, std::pair<uint64_t, unsigned>> cycles_by_class;
  std::map<std::string, uint64_t> worst_by_class;
  for (auto& group : groups) {
    std::vector<PageRecord> records;
    bench.events = {};
    bench.run(group.second, records);
    unsigned group_failed = 0;
    for (size_t i = 0; i < records.size(); ++i) {
      const PageRecord& r = records[i];
      const TestPage& page = group.second[i];
      std::string error = r.error;
      if (error.empty() && !r.finished) error = "page never finished";
      if (!error.empty()) {
        ++group_failed;
        if (group_failed <= 5) std::printf("engine: FAIL %s: %s\n", page.name.c_str(), error.c_str());
      }
      if (page.fault == Fault::none && r.finished && r.scanning) {
        std::string page_class = page.group.empty() ? group.first : page.group;
        if (page.group == "cases") {
          size_t space = page.name.find(' ');
          page_class = "case " + page.name.substr(space + 1, page.name.find(' ', space + 1) - space - 1);
        }
        page_class += ", " + std::string(page.stalls.name);
        auto& sum = cycles_by_class[page_class];
        uint64_t cycles = r.end_cycle - r.start_cycle;
        sum.first += cycles;
        sum.second += 1;
        worst_by_class[page_class] = std::max(worst_by_class[page_class], cycles);
      }
    }
    if (profile)
      for (size_t i = 0; i < records.size(); ++i) {
        const PageRecord& r = records[i];
        const TestPage& page = group.second[i];
        if (page.fault != Fault::none || !r.finished || !r.scanning) continue;
        const Profile& p = r.profile;
        std::fprintf(profile,
                     "%s\t%s\t%s\t%llu\t%llu\t%llu\t%llu\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u"
                     "\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\n",
                     group.first.c_str(), page.name.c_str(), page.stalls.name,
                     static_cast<unsigned long long>(r.end_cycle - r.start_cycle),
                     static_cast<unsigned long long>(p.page_end), static_cast<unsigned long long>(p.finish),
                     static_cast<unsigned long long>(p.last_issue), p.issues, p.zero_issues, p.grants,
                     p.refusals, p.kept, p.restarts, p.restart_source, p.restart_blind, p.restart_late_short,
                     p.restart_position, p.restart_short, p.restart_literal, p.restart_extension, p.extensions,
                     p.streams, p.idle_cycles, p.window_cycles, p.stream_cycles, p.queue_cycles,
                     p.credit_cycles, p.jumps, p.window_reads, p.literal_wins, p.longest_run);
        for (const RestartRecord& restart : r.restarts)
          std::fprintf(restart_list, "%s\t%s\t%s\t%llu\t%s\t%u\t%u\t%u\n", group.first.c_str(), page.name.c_str(),
                       page.stalls.name, static_cast<unsigned long long>(restart.cycle), restart.cause,
                       restart.position, restart.target, restart.youngest);
      }
    unsigned ending_in_match = 0;
    for (const auto& r : records)
      if (!r.expected.empty() && r.expected.back().literal_length == 0) ++ending_in_match;
    if (group_checks.count(group.first)) {
      std::string missing = group_checks[group.first](bench.events);
      if (!missing.empty()) {
        std::printf("engine: FAIL %s: %s\n", group.first.c_str(), missing.c_str());
        ++group_failed;
      }
    }
    for (unsigned latency = 0; latency < 8; ++latency) {
      restart_request_total[latency] += bench.events.restart_request[latency];
      restart_grant_total[latency] += bench.events.restart_grant[latency];
    }
    passed += records.size() - std::min<unsigned>(group_failed, records.size());
    failed += group_failed;
    std::printf("engine: %-26s skip drops %u (%u with a grant in flight), epoch drops %u, restarts after a "
                "refusal %u, stops with positions queued %u/%u/%u (end/abort/parity), refusals before zero runs %u, "
                "longest issue run %u\n",
                "", bench.events.skip_drops, bench.events.skip_in_flight, bench.events.epoch_drops,
                bench.events.refused_restarts, bench.events.finish_queued, bench.events.abort_queued,
                bench.events.parity_queued, bench.events.zero_refusals, bench.events.longest_run);
    std::printf("engine: %-26s grants %u, with the second %u, discarded seconds %u, head and second kept on one "
                "address %u\n",
                "", bench.events.grants, bench.events.pairs, bench.events.discards, bench.events.same_address_keeps);
    std::printf("engine: %-26s %4zu pages, %u failed (restarts %u, older position reissued %u, "
                "squashed source %u, zero entries %u, extensions %u, pages ending in a match %u)\n",
                group.first.c_str(), records.size(), group_failed, bench.events.restarts, bench.events.reissued,
                bench.events.squashed_source, bench.events.zero_entries, bench.events.extensions, ending_in_match);
    std::fflush(stdout);
  }
  for (const auto& error : bench.global_errors) {
    std::printf("engine: FAIL: %s\n", error.c_str());
    ++failed;
  }

  if (profile) {
    std::fclose(profile);
    std::fclose(restart_list);
    std::printf("engine: wrote the cycle profile to %s and %s.restarts\n", profile_path.c_str(), profile_path.c_str());
  }

  std::printf("engine: restarts by cycles from the decision to the request register and to the grant\n");
  for (unsigned latency = 1; latency < 8; ++latency)
    if (restart_request_total[latency] || restart_grant_total[latency])
      std::printf("engine:   %u%s cycles: %u requests, %u grants\n", latency, latency == 7 ? " or more" : "",
                  restart_request_total[latency], restart_grant_total[latency]);
  std::printf("engine: cycles per page from page_start to page_end\n");
  for (const auto& entry : cycles_by_class)
    std::printf("engine:   %-42s mean %6.0f  worst %6llu  (%u pages)\n", entry.first.c_str(),
                double(entry.second.first) / entry.second.second,
                static_cast<unsigned long long>(worst_by_class[entry.first]), entry.second.second);
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed ? 1 : 0;
}
