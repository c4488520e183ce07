// Page engine testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <algorithm>
#include <dirent.h>
#include <fstream>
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
constexpr unsigned RESULT_LATENCY = 3;
constexpr unsigned INSERT_DELAY = 8;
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
};

enum class Fault { none, abort, parity_a, parity_b, bad_status };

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

// Stand-in for the shared hash banks, one stream
class Banks {
 public:
  struct Entry {
    bool valid = false;
    unsigned tag = 0;
    unsigned position = 0;
  };
  struct Booking {
    bool booked = false;
    unsigned hash = 0;
    unsigned position = 0;
    unsigned tag = 0;
    int page = -1;
  };
  struct Result {
    bool valid = false;
    bool hit = false;
    unsigned position = 0;
  };

  Entry table[2048];
  Booking booking[INSERT_DELAY];
  Result result[RESULT_LATENCY];
  unsigned tag = 0;
  bool ready = true;
  uint64_t ready_at = 0;
  std::string error;

  void clear() {
    for (auto& e : table) e = Entry{};
    tag = 0;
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
  unsigned refusal_cycles = 0;      // issue waits for a refused lookup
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
  }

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
  } events;

 private:
  void tick();
  void profile_cycle(PageRecord& record, bool grant);
  void write_pair(unsigned slot, unsigned address, const uint8_t* bytes);
  void flip_bit(unsigned slot, bool copy_b, unsigned word, unsigned bit);
  uint64_t& stored_word(unsigned slot, bool copy_b, unsigned word);

  std::unique_ptr<Vpage_engine> top;
  Random rng;
  Banks banks;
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

void Bench::profile_cycle(PageRecord& record, bool grant) {
  auto* r = top->rootp;
  Profile& p = record.profile;
  uint64_t now = cycle - record.start_cycle;
  bool scan = r->page_engine__DOT__scan_active && !r->page_engine__DOT__final_pending;

  // issue and grants
  if (r->page_engine__DOT__issue) {
    ++p.issues;
    if (r->page_engine__DOT__zero_entry) ++p.zero_issues;
    p.last_issue = now;
  }
  if (grant) ++p.grants;
  if (top->lookup_valid && !grant) ++p.refusals;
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
    } else if (live) {
      ++p.refusal_cycles;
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
    } else if (r->page_engine__DOT__decide__DOT__keep_short) {
      cause = "short", counter = &p.restart_short;
    } else if (r->page_engine__DOT__decide__DOT__keep_literal) {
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
  if (slot == 0) {
    if (!copy_b)
      return odd ? root->page_engine__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_a_odd__DOT__memory[row]
                 : root->page_engine__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_a_even__DOT__memory[row];
    return odd ? root->page_engine__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_b_odd__DOT__memory[row]
               : root->page_engine__DOT__buffer__DOT__slots__BRA__0__KET____DOT__copy_b_even__DOT__memory[row];
  }
  if (!copy_b)
    return odd ? root->page_engine__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_a_odd__DOT__memory[row]
               : root->page_engine__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_a_even__DOT__memory[row];
  return odd ? root->page_engine__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_b_odd__DOT__memory[row]
             : root->page_engine__DOT__buffer__DOT__slots__BRA__1__KET____DOT__copy_b_even__DOT__memory[row];
}

void Bench::flip_bit(unsigned slot, bool copy_b, unsigned word, unsigned bit) {
  stored_word(slot, copy_b, word) ^= (1ull << bit);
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
  bool abort_armed = false;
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
  while (done < pages.size()) {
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

    // bank stand-in: grants and results for this cycle
    const TestPage* active = current >= 0 ? &pages[current] : nullptr;
    StallPlan stalls = active ? active->stalls : StallPlan{};
    static unsigned burst_left = 0;
    if (burst_left == 0 && stalls.burst > 0 && rng.chance(stalls.burst)) burst_left = stalls.burst_length;
    bool grant = top->lookup_valid && burst_left == 0 && rng.chance(stalls.grant);
    if (burst_left) --burst_left;
    top->lookup_grant = grant;
    // a lookup granted in cycle t returns in cycle t + 3
    const Banks::Result& returning = banks.result[RESULT_LATENCY - 1];
    top->result_valid = returning.valid;
    top->result_hit = returning.hit;
    top->result_position = returning.position;
    if (banks.ready_at && cycle >= banks.ready_at) {
      // sweep: drop every entry of an older page
      for (auto& e : banks.table)
        if (e.tag != banks.tag) e.valid = false;
      banks.ready = true;
      banks.ready_at = 0;
    }
    top->table_ready = banks.ready;

    // output unit stand-in
    StallPlan output = command_page >= 0 ? pages[command_page].stalls : StallPlan{};
    top->command_ready = rng.chance(output.ready);
    top->__SYM__abort = 0;
    if (abort_armed && command_page >= 0 && records[command_page].accepted >= abort_pending && rng.chance(0.3)) {
      top->__SYM__abort = 1;
      abort_armed = false;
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
    bool literal_granted = top->literal_read_request && top->literal_read_grant;
    if (literal_granted) literal_checks.push_back({cycle + 2, literal_page, literal_word, records[literal_page].flipped});

    // lookups: a read at the end of this cycle sees writes of earlier cycles
    Banks::Result fresh;
    Banks::Booking due = banks.booking[INSERT_DELAY - 1];
    bool keep = top->insert_keep;
    if (grant) {
      unsigned h = top->lookup_hash;
      const Banks::Entry& e = banks.table[h];
      fresh.valid = true;
      fresh.hit = e.valid && e.tag == banks.tag;
      fresh.position = e.position;
      if (due.booked && keep && due.hash == h) {
        // a read and a write of one address in one cycle return undefined data
        fresh.hit = rng.chance(0.5);
        fresh.position = rng.below(PAGE - 4);
      }
    }
    if (keep && !due.booked) banks.error = "insert_keep without a granted lookup 8 cycles earlier";
    if (due.booked && keep) {
      banks.table[due.hash] = Banks::Entry{true, due.tag, due.position};
      if (due.page >= 0) records[due.page].kept.push_back(due.position);
    }
    for (int i = INSERT_DELAY - 1; i > 0; --i) banks.booking[i] = banks.booking[i - 1];
    banks.booking[0] = grant ? Banks::Booking{true, top->lookup_hash, top->lookup_position, banks.tag, current}
                             : Banks::Booking{};
    // lookup_position must be the position hashed
    for (int i = RESULT_LATENCY - 1; i > 0; --i) banks.result[i] = banks.result[i - 1];
    banks.result[0] = fresh;
    // a corrupted word may be hashed before its parity error stops the page
    bool corrupted = current >= 0 && (pages[current].fault == Fault::parity_a || pages[current].fault == Fault::parity_b);
    if (grant && current >= 0 && !corrupted) {
      const auto& page = pages[current].bytes;
      unsigned position = top->lookup_position;
      if (position > PAGE - 4 || reach_lzo::page_hash(page.data(), position) != top->lookup_hash)
        records[current].error = "lookup hash does not belong to position " + std::to_string(position);
    }

    // page start
    if (top->page_start) {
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
          if (command_page >= 0) global_errors.push_back("page_start before the last page's commands were taken");
          current = static_cast<int>(engine_page);
          command_page = current;
          page_deadline = cycle + PAGE_TIMEOUT;
          if (page.fault == Fault::abort) {
            abort_armed = true;
            abort_pending = page.abort_after;
          }
        }
        ++engine_page;
      }
    }

    // commands
    if (top->command_valid && top->command_ready) {
      Command got;
      got.literal_start = top->command_literal_start;
      got.literal_length = top->command_literal_length;
      got.match_length = top->command_match_length;
      got.match_distance = top->command_match_distance;
      got.last = top->command_last;
      if (command_page < 0) {
        global_errors.push_back("command outside a page: " + describe(got));
      } else {
        PageRecord& r = records[command_page];
        if (r.aborted) {
          // dropped, as the output unit does after an abort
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
          if (r.ended) finish_page(command_page), ++done;
          command_page = -1;
        }
      }
    }
    if (top->__SYM__abort && command_page >= 0) {
      records[command_page].aborted = true;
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
        if (command_page != current || r.aborted || r.errored) {
          finish_page(current);
          ++done;
          if (command_page == current) command_page = -1;
        }
        current = -1;
        banks.tag = (banks.tag + 1) % 8;
        banks.ready = false;
        banks.ready_at = cycle + 12 + rng.below(20);
      }
    }
    if (current >= 0 && cycle > page_deadline) {
      records[current].error = "page timed out";
      global_errors.push_back("engine hung on page " + pages[current].name);
      break;
    }

    {
      auto* r = top->rootp;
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
    }
    if (current >= 0 && records[current].scanning) profile_cycle(records[current], grant);
    if (trace && current >= 0) {
      auto* r = top->rootp;
      std::printf("%6llu fe %d p %4u off %3u | R %d p %4u g %d | s6 v%d sq%d p %4u exp %4u ls %4u | m%d x%d L%d c%4u f%d b%d | keep %d fl %d rs %d push %d ext %d/%d end %u | ik %d\n",
                  (unsigned long long)cycle, r->page_engine__DOT__issue_active, r->page_engine__DOT__issue_position,
                  r->page_engine__DOT__window_offset, r->page_engine__DOT__request_valid, r->page_engine__DOT__request_position,
                  grant, (r->page_engine__DOT__flight_valid >> 5) & 1, (r->page_engine__DOT__flight_squashed >> 5) & 1,
                  r->page_engine__DOT__decide_position, r->page_engine__DOT__expected, r->page_engine__DOT__literal_start,
                  r->page_engine__DOT__decide_match, r->page_engine__DOT__decide_extend,
                  r->page_engine__DOT__decide_length, r->page_engine__DOT__decide_candidate,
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

  // let the last inserts land, then compare every page's inserts with the sequential lookups
  for (int i = 0; i < 16; ++i) tick();
  if (!banks.error.empty()) global_errors.push_back(banks.error);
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
                          "\textension\textensions\tstreams\tidle\twindow\tstream\tqueue\trefused\tjumps"
                          "\twindow_reads\tliteral_wins\n");
    std::fprintf(restart_list, "group\tpage\tplan\tcycle\tcause\tposition\ttarget\tyoungest\n");
  }

  unsigned passed = 0, failed = 0;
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
                     "\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\n",
                     group.first.c_str(), page.name.c_str(), page.stalls.name,
                     static_cast<unsigned long long>(r.end_cycle - r.start_cycle),
                     static_cast<unsigned long long>(p.page_end), static_cast<unsigned long long>(p.finish),
                     static_cast<unsigned long long>(p.last_issue), p.issues, p.zero_issues, p.grants,
                     p.refusals, p.kept, p.restarts, p.restart_source, p.restart_blind, p.restart_late_short,
                     p.restart_position, p.restart_short, p.restart_literal, p.restart_extension, p.extensions,
                     p.streams, p.idle_cycles, p.window_cycles, p.stream_cycles, p.queue_cycles,
                     p.refusal_cycles, p.jumps, p.window_reads, p.literal_wins);
        for (const RestartRecord& restart : r.restarts)
          std::fprintf(restart_list, "%s\t%s\t%s\t%llu\t%s\t%u\t%u\t%u\n", group.first.c_str(), page.name.c_str(),
                       page.stalls.name, static_cast<unsigned long long>(restart.cycle), restart.cause,
                       restart.position, restart.target, restart.youngest);
      }
    unsigned ending_in_match = 0;
    for (const auto& r : records)
      if (!r.expected.empty() && r.expected.back().literal_length == 0) ++ending_in_match;
    passed += records.size() - group_failed;
    failed += group_failed;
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

  std::printf("engine: cycles per page from page_start to page_end\n");
  for (const auto& entry : cycles_by_class)
    std::printf("engine:   %-42s mean %6.0f  worst %6llu  (%u pages)\n", entry.first.c_str(),
                double(entry.second.first) / entry.second.second,
                static_cast<unsigned long long>(worst_by_class[entry.first]), entry.second.second);
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed ? 1 : 0;
}
