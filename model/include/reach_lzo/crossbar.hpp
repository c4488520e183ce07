// reach-lzo eight-stream crossbar cycle model
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#include "reach_lzo/cycles.hpp"

namespace reach_lzo {

// One entry presented to the banks, or one result handed to an engine
struct CrossbarEvent {
  bool result = false;
  unsigned cycle = 0;
  unsigned stream = 0;
  bool second = false;
  bool zero = false;
  unsigned position = 0;
  unsigned epoch = 0;
};

struct CrossbarParams {
  CycleParams engine = crossbar_engine();
  bool hand_back = false;
  bool skip_drop = false;
  bool sweep = true;

  // Paired requests on a two-cycle grant loop: even streams present in even
  // cycles and odd streams in odd cycles, each its head and the entry behind
  // it, and a queue learns its grants a cycle later.
  bool paired = false;

  // Request register beside the arbiters, on top of the paired requests: a
  // pair presented in cycle P is granted in P + 1 and the queue learns its
  // grants in P + 2. Each bank keeps one round-robin order per phase, and an
  // insert lands only with the keep decision named for its own booking.
  bool registered = false;

  // In the registered variant each bank serves the heads of every stream in
  // its order before any second, so a second never takes the port a head of
  // another stream needs. Off, a stream's head and its second take one turn
  // together, the order the banks used before (--pair-order).
  bool heads_first = true;

  // send every lookup of these streams to one bank, for arbiter tests
  unsigned shared_bank_streams = 0;
  unsigned shared_bank = 0;

  // stop after this many cycles, 0 to run every page
  unsigned cycle_limit = 0;

  // Start page k of stream s no earlier than cycle (k x streams + s) x
  // page_interval, as pages arriving at a fixed rate. 0 feeds every stream
  // back to back.
  unsigned page_interval = 0;

  // record presentations and results
  std::vector<CrossbarEvent>* events = nullptr;

  // Sweep of the registered variant, cycle by cycle as the hash bank runs
  // it. A slot takes a row, watches it for INSERT_DELAY cycles without a
  // grant, reads it and erases it INSERT_DELAY cycles after the read. A read
  // that finds nothing stale frees its slot once the entry is judged, unless
  // sweep_hold keeps it to the erase cycle as before. Tags are 16 behind the
  // request register and 8 otherwise, unless tags says otherwise. The other
  // options are alternatives compared in runs/sweep-tags.md: with pairs a
  // slot takes two adjacent rows and reads them on both ports at once, with
  // overlap a slot watches its next row while the last one is in flight, and
  // with quick a slot watches one cycle less and takes its next row in its
  // erase cycle.
  unsigned sweep_slots = 2;
  unsigned tags = 0;
  bool sweep_hold = false;
  bool sweep_pairs = false;
  bool sweep_overlap = false;
  bool sweep_quick = false;

  // Clear the rows of a stream that has no clean tag left: every bank stops
  // granting for flush_drain cycles, so that the bookings already made are
  // written, then clears the stream's 128 rows on both ports, and the
  // stream's tags are all clean after it.
  bool flush = false;
  unsigned flush_drain = 12;
  unsigned flush_rows = 64;

  // Hand the pages to the engines as the link receiver does, see
  // run_crossbar_dispatched.

  unsigned streams = 8;
  unsigned banks = 16;
  unsigned ports = 2;
  unsigned settle = 3;
  unsigned starve_limit = 16;
  uint64_t seed = 1;

  // engine timing behind the registered crossbar
  static CycleParams crossbar_engine() {
    CycleParams params;
    params.hop = true;
    params.result_latency = 4;
    params.decision = 7;
    params.insert_delay = 10;
    params.restart_latency = 3;
    params.credits = 6;
    return params;
  }

  // The second of a pair reaches its engine a cycle after the grant, so its
  // insert decision needs one more cycle before the booked port.
  static CycleParams paired_engine(unsigned depth) {
    CycleParams params = crossbar_engine();
    params.insert_delay = 11;
    params.credits = depth;
    return params;
  }

  // Behind the request register and the block RAM's output register a credit
  // is back at the engine 3 cycles after the grant, a head's result 5 cycles
  // and a second's 6, so the store of issued positions holds the credits plus
  // the pairs granted in the cycles between.
  static CycleParams registered_engine(unsigned depth = 8) {
    CycleParams params = paired_engine(depth);
    params.result_latency = 5;
    params.decision = 8;
    params.insert_delay = 12;
    params.kind_window = true;
    params.store = depth + 2;
    return params;
  }
};

struct CrossbarPage {
  unsigned stream = 0;
  size_t page = 0;
  unsigned ready = 0;
  unsigned start = 0;
  unsigned end = 0;
  CycleStats stats;
  unsigned head_cycles = 0;
  unsigned lookup_head_cycles = 0;
  unsigned lookup_requests = 0;
  unsigned lookup_grants = 0;
  unsigned discarded_grants = 0;
  unsigned skip_dropped = 0;
  unsigned epoch_dropped = 0;
  unsigned stale_grants = 0;
  unsigned table_wait = 0;
};

struct CrossbarTotals {
  unsigned cycles = 0;
  uint64_t lookup_grants = 0;
  uint64_t zero_grants = 0;
  uint64_t refusals = 0;
  uint64_t discarded = 0;
  uint64_t inserts = 0;
  uint64_t idle_bookings = 0;
  uint64_t handed_back = 0;
  uint64_t handed_back_used = 0;
  uint64_t sweep_reads = 0;
  uint64_t erases = 0;
  uint64_t reserved_ports = 0;
  unsigned passes = 0;
  unsigned longest_pass = 0;

  // passes of the registered sweep, from pass_start to each bank's end
  uint64_t pass_cycles = 0;
  uint64_t bank_pass_cycles = 0;
  uint64_t bank_passes = 0;
  unsigned longest_bank_pass = 0;
  unsigned shortest_pass = 0;
  unsigned flushes = 0;
  uint64_t flush_stall = 0;

  // named insert decisions behind the request register
  uint64_t kept_decisions = 0;
  uint64_t misnamed_keeps = 0;
  uint64_t lost_keeps = 0;
  uint64_t same_row_pairs = 0;
  uint64_t suppressed_writes = 0;
  uint64_t double_writes = 0;
  unsigned store_peak = 0;
};

struct CrossbarRun {
  // with dispatch, page is the index in the list handed to run_crossbar_dispatched
  std::vector<CrossbarPage> pages;
  CrossbarTotals totals;
  bool finished = true;
};

// Run every stream through its own list of pages against the shared banks.
// A stream that reaches the end of its list starts it again, unrecorded,
// until every stream has finished its list, so the load stays on to the end.
CrossbarRun run_crossbar(const std::vector<std::vector<const uint8_t*>>& stream_pages,
                         const CrossbarParams& params);

// Hand the pages to the engines as the link receiver does. Page i is claimed
// no earlier than cycle i x page_interval and frame_cycles after the claim
// before it, by an engine with both slots free, the next in turn after the
// last one chosen, or else by one with a free slot, and is ready to start
// frame_cycles after its claim. The run ends when every page has finished.
CrossbarRun run_crossbar_dispatched(const std::vector<const uint8_t*>& pages, const CrossbarParams& params,
                                    unsigned frame_cycles = 500);

}  // namespace reach_lzo
