// Speculative engine cycle estimate
#include "reach_lzo/cycles.hpp"

#include <algorithm>
#include <deque>
#include <stdexcept>
#include <vector>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/model.hpp"
#include "trace.hpp"

namespace reach_lzo {

static unsigned literal_code_bytes(unsigned run, bool first) {
  if (run == 0) return 0;
  if (first && run <= 238) return 1;
  if (run <= 3) return 0;
  if (run <= 18) return 1;
  return 2 + (run - 18 - 1) / 255;
}

static unsigned match_token_bytes(unsigned length, unsigned distance) {
  if (length <= 8 && distance <= 2048) return 2;
  if (length <= 33) return 3;
  return 4 + (length - 33 - 1) / 255;
}

static unsigned eighths(unsigned bytes) { return (bytes + 7) / 8; }

namespace {

struct Entry {
  unsigned position;
  unsigned issue_cycle;
  unsigned ready_cycle;
  unsigned hash;
  bool lookup;
  bool extended;
};

}  // namespace

CycleStats estimate_cycles(const uint8_t* page, const CycleParams& params, uint64_t seed) {
  CycleStats stats;
  std::vector<Step> steps;
  std::vector<Command> commands = trace_page(page, nullptr, &steps);
  Rng rng(seed);

  // count stream bytes before each command
  std::vector<unsigned> before(commands.size() + 1, 0);
  for (size_t c = 0; c < commands.size(); ++c) {
    const Command& command = commands[c];
    unsigned bytes = literal_code_bytes(command.literal_length, c == 0) + command.literal_length;
    if (!command.last) bytes += match_token_bytes(command.match_length, command.match_distance);
    before[c + 1] = before[c] + bytes;
  }
  unsigned stream_length = before[commands.size()] + 3;
  unsigned threshold = std::min(params.threshold, PAGE_BYTES);

  // bound the stream once a step is decided
  auto bound_after = [&](const Step& step) {
    if (step.kind != StepKind::miss) return before[step.command + 1] + 3;
    unsigned run = step.position + 1 - step.literal_start;
    return before[step.command] + literal_code_bytes(run, step.command == 0) + run + 3;
  };

  std::deque<Entry> flight;
  size_t next_step = 0;
  unsigned next_position = 0;
  unsigned issue_literal_start = 0;
  unsigned issue_ready = params.restart_read;
  unsigned buffered_until = 0;
  unsigned last_decision = 0;
  unsigned decided_commands = 0;
  unsigned now = 0;
  bool finished = false;

  for (; !finished; ++now) {
    if (now > 1000000) throw std::logic_error("estimate_cycles: page does not finish");

    // decide the oldest position
    if (!flight.empty() && flight.front().ready_cycle <= now && now > last_decision) do {
      Entry head = flight.front();
      if (next_step >= steps.size() || steps[next_step].position != head.position)
        throw std::logic_error("estimate_cycles: decision off the sequential path");
      const Step& step = steps[next_step];
      last_decision = now;

      // extend a match past the decision window before it is decided
      if (step.kind == StepKind::match && step.length > 5 && !head.extended) {
        flight.front().extended = true;
        flight.front().ready_cycle = now + params.extension_read + eighths(step.length - 5);
        stats.extension_reads += 2 * (1 + eighths(step.length - 5));
        continue;
      }
      flight.pop_front();
      ++next_step;
      ++stats.kept;
      if (head.lookup) ++stats.inserts;
      if (step.kind != StepKind::miss) decided_commands = step.command + 1;

      if (bound_after(step) > threshold) {
        stats.raw = true;
        finished = true;
        break;
      }

      if (step.kind != StepKind::miss) {
        unsigned end = step.position + step.length;
        if (step.kind == StepKind::match) ++stats.matches;
        else ++stats.zero_runs;

        // Squash inside the match, and from the first position that the
        // restarted scan would not issue, everything younger. A position whose
        // result was formed while a squashed one of the same hash was still
        // undecided may have forwarded from it, so it is a stray too.
        std::deque<Entry> kept;
        std::vector<unsigned> squashed_hashes;
        unsigned resume = end;
        unsigned resume_literal_start = end;
        bool stray = false;
        for (const Entry& entry : flight) {
          bool keep = false;
          if (entry.position >= end && !stray) {
            keep = entry.position == resume;
            for (unsigned h : squashed_hashes)
              if (entry.lookup && h == entry.hash && entry.issue_cycle + params.result_latency <= now) keep = false;
            if (!keep) stray = true;
          }
          if (keep) {
            kept.push_back(entry);
            if (entry.lookup) {
              resume = entry.position + 1 + ((entry.position - resume_literal_start) >> 5);
            } else {
              unsigned length = 0;
              while (entry.position + length < PAGE_BYTES && page[entry.position + length] == 0) ++length;
              resume = entry.position + length;
              resume_literal_start = resume;
            }
          } else {
            ++stats.squashed;
            if (entry.lookup) squashed_hashes.push_back(entry.hash);
            if (params.squash_all) stray = true;
          }
        }
        flight.swap(kept);

        // resume issue after the youngest kept position
        if (resume != next_position) {
          ++stats.restarts;
          issue_ready = now + params.restart_read;
          buffered_until = 0;
        }
        next_position = resume;
        issue_literal_start = resume_literal_start;
      }
    } while (false);
    if (finished) break;

    // finish when the page is scanned
    if (next_step == steps.size() && flight.empty() && next_position > LAST_POSITION) {
      if (stream_length > threshold) stats.raw = true;
      decided_commands = static_cast<unsigned>(commands.size());
      finished = true;
      break;
    }

    // issue one position
    if (now >= issue_ready && next_position <= LAST_POSITION) {
      unsigned q = next_position;

      // read the scan window, sequentially when it follows the last read
      if (q + 5 > buffered_until) {
        if (buffered_until > 0 && q < buffered_until + 8) {
          unsigned reads = eighths(q + 5 - buffered_until);
          stats.scan_reads += reads;
          buffered_until += 8 * reads;
        } else {
          ++stats.scan_reads;
          buffered_until = (q & ~3u) + 8;
        }
      }

      if (zero_window(page, q)) {
        unsigned length = 0;
        while (q + length < PAGE_BYTES && page[q + length] == 0) ++length;
        unsigned extend = std::max(1u, eighths(length));
        flight.push_back({q, now, now + extend, 0, false, false});
        stats.zero_reads += eighths(length);
        next_position = q + length;
        issue_literal_start = next_position;
        issue_ready = now + extend;
        buffered_until = next_position + 8;
        ++stats.issued;
      } else if (rng.unit() < params.grant) {
        flight.push_back({q, now, now + params.decision, page_hash(page, q), true, false});
        next_position = q + 1 + ((q - issue_literal_start) >> 5);
        issue_ready = now + 1;
        ++stats.issued;
        ++stats.lookups;
      } else {
        ++stats.grant_stalls;
      }
    }
  }
  stats.scan_cycles = now;

  // count literal copies of the decided commands
  for (unsigned c = 0; c < decided_commands && c < commands.size(); ++c) {
    const Command& command = commands[c];
    stats.literal_bytes += command.literal_length;
    if (command.literal_length) stats.literal_reads += 1 + eighths(command.literal_length);
  }

  // add the final literal copy and end marker
  if (!stats.raw) {
    unsigned final_run = commands.back().literal_length;
    stats.tail_cycles = (final_run ? params.restart_read + eighths(final_run) : 0) + 1;
  }
  stats.copy_a_reads = stats.scan_reads + stats.literal_reads + stats.zero_reads + stats.extension_reads / 2;
  stats.cycles = std::max(stats.scan_cycles + stats.tail_cycles, stats.copy_a_reads);
  return stats;
}

}  // namespace reach_lzo
