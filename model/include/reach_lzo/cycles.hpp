// reach-lzo engine cycle estimate
#pragma once

#include <cstdint>
#include <vector>

namespace reach_lzo {

struct CycleParams {
  double grant = 1.0;
  unsigned decision = 6;
  unsigned result_latency = 3;
  // grant to booked insert port, 0 for the decision latency plus 2
  unsigned insert_delay = 0;
  bool squash_all = false;
  double literal_load = 0.15;
  unsigned threshold = 3584;
  bool abort = true;

  // Registered crossbar: requests and credits cross a hop each way, and a
  // restart reaches its grant restart_latency cycles after the decision.
  bool hop = false;
  unsigned restart_latency = 3;
  unsigned credits = 6;

  // A head forwards from the insert_delay - 1 grant cycles before its own
  // and a second from insert_delay, as with the request register beside the
  // arbiters. Off, every entry forwards from insert_delay cycles.
  bool kind_window = false;

  // entries the store of issued positions holds, 0 for no check
  unsigned store = 0;
};

struct CycleStats {
  unsigned cycles = 0;
  unsigned scan_cycles = 0;
  unsigned tail_cycles = 0;
  unsigned copy_a_reads = 0;
  unsigned issued = 0;
  unsigned kept = 0;
  unsigned squashed = 0;
  unsigned lookups = 0;
  unsigned inserts = 0;
  unsigned matches = 0;
  unsigned zero_runs = 0;
  unsigned restarts = 0;
  unsigned restart_position = 0;
  unsigned restart_source = 0;
  unsigned restart_blind = 0;
  unsigned restart_after_extension = 0;
  unsigned restart_short = 0;
  unsigned restart_literal = 0;
  unsigned restart_extension = 0;
  unsigned grant_stalls = 0;
  unsigned credit_stalls = 0;
  unsigned literal_bytes = 0;
  unsigned literal_reads = 0;
  unsigned extension_reads = 0;
  unsigned zero_reads = 0;
  unsigned scan_reads = 0;
  unsigned store_peak = 0;
  bool raw = false;
};

// How a step of the sequential parse was settled
enum class StepEvent { literal, short_match, probe_match, probe_restart, streamed_match };

// A failed first decision of a step, before it was issued again
enum class Retry { none, position, source, blind, after_extension };

struct StepTiming {
  unsigned position;
  unsigned grant;
  bool zero;
  StepEvent event;
  Retry retry;
};

// Cycles one engine spends on a page. The grant draws come from seed. When
// timings is given, it receives the grant cycle of every kept step.
CycleStats estimate_cycles(const uint8_t* page, const CycleParams& params, uint64_t seed,
                           std::vector<StepTiming>* timings = nullptr);

}  // namespace reach_lzo
