// reach-lzo engine cycle estimate
#pragma once

#include <cstdint>

namespace reach_lzo {

struct CycleParams {
  double grant = 1.0;
  unsigned decision = 6;
  unsigned result_latency = 3;
  bool squash_all = false;
  unsigned restart_read = 2;
  unsigned extension_read = 2;
  unsigned threshold = 3584;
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
  unsigned grant_stalls = 0;
  unsigned literal_bytes = 0;
  unsigned literal_reads = 0;
  unsigned extension_reads = 0;
  unsigned zero_reads = 0;
  unsigned scan_reads = 0;
  bool raw = false;
};

// Cycles one engine spends on a page. The grant draws come from seed.
CycleStats estimate_cycles(const uint8_t* page, const CycleParams& params, uint64_t seed);

}  // namespace reach_lzo
