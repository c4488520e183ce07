// Speculative engine cycle estimate
#include "reach_lzo/cycles.hpp"

#include <algorithm>
#include <deque>
#include <limits>
#include <stdexcept>
#include <vector>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/model.hpp"
#include "cycle_engine.hpp"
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

constexpr unsigned NEVER = CYCLE_NEVER;
constexpr unsigned WORD_MASK = 0x3FF;
constexpr unsigned BYTE_MASK = 0xFFF;

}  // namespace

CycleEngine::CycleEngine(const uint8_t* page_bytes, const CycleParams& cycle_params, uint64_t seed,
                         std::vector<StepTiming>* step_timings)
    : page(page_bytes), params(cycle_params), timings(step_timings), rng(seed) {
  commands = trace_page(page, nullptr, &steps);
  decision = params.decision;
  forward_age = params.result_latency - 1;
  forward_reach = params.insert_delay ? params.insert_delay : decision + 2;
  if (params.result_latency < 2 || decision <= params.result_latency)
    throw std::invalid_argument("estimate_cycles: needs 2 <= result latency < decision latency");
  if (params.hop && (params.restart_latency < 3 || params.restart_latency > 4))
    throw std::invalid_argument("estimate_cycles: the restart latency behind the hop is 3 or 4");
  if (params.hop && params.credits == 0) throw std::invalid_argument("estimate_cycles: needs a credit");
  credits = params.credits;
  first_insert.assign(TABLE_ENTRIES, NEVER);

  // count stream bytes before each command
  before.assign(commands.size() + 1, 0);
  for (size_t c = 0; c < commands.size(); ++c) {
    const Command& command = commands[c];
    unsigned bytes = literal_code_bytes(command.literal_length, c == 0) + command.literal_length;
    if (!command.last) bytes += match_token_bytes(command.match_length, command.match_distance);
    before[c + 1] = before[c] + bytes;
  }
  stream_length = before[commands.size()] + 3;
  threshold = std::min(params.threshold, PAGE_BYTES);
}

// bound the stream once a step is decided
unsigned CycleEngine::bound_after(const Step& step) const {
  if (step.kind != StepKind::miss) return before[step.command + 1] + 3;
  unsigned run = step.position + 1 - step.literal_start;
  return before[step.command] + literal_code_bytes(run, step.command == 0) + run + 3;
}

unsigned CycleEngine::candidate_of(const Step& step) const {
  return step.position - commands[step.command].match_distance;
}

bool CycleEngine::cycle(const HopInput* input, HopOutput* output) {
  if (ended) throw std::logic_error("estimate_cycles: page already ended");
  if (params.hop && (!input || !output)) throw std::logic_error("estimate_cycles: the hop needs its registers");
  const unsigned now = now_;
  if (now > 1000000) throw std::logic_error("estimate_cycles: page does not finish");
  if (output) *output = HopOutput();

  // take the credits of the current epoch
  if (params.hop && input->credit_count && input->credit_epoch == epoch_) credits += input->credit_count;
  if (credits > params.credits) throw std::logic_error("estimate_cycles: more credits than queue entries");

  // give copy A to the extension, then to the window and literal reads in turn
  bool extend_read = extend_busy && extend_reading && extend_current < PAGE_BYTES;
  bool offset_small = window_offset < 16;
  bool upper_half = window_offset & 8;
  bool issue_live = issue_active && issue_position <= LAST_POSITION;
  bool covered = issue_live && offset_small &&
                 (upper_half ? window_valid[1] && window_valid[2] : window_valid[0] && window_valid[1]);
  bool jump_now = issue_active && !offset_small;
  bool shift_now = issue_active && offset_small && upper_half && window_valid[1] && window_valid[2];
  bool fill_need[3];
  for (int i = 0; i < 3; ++i) fill_need[i] = !window_valid[i] && !window_pending[i];
  int fill_index = fill_need[0] ? 0 : fill_need[1] ? 1 : 2;
  bool window_wants = !final_pending && !shift_now && (jump_now || fill_need[0] || fill_need[1] || fill_need[2]);
  bool literal_request = params.literal_load > 0 && rng.unit() < params.literal_load;
  bool literal_grant = literal_request && !extend_read && (!window_wants || literal_turn);
  bool window_grant = window_wants && !extend_read && !literal_grant;
  if (window_grant) ++stats.scan_reads;
  if (extend_read) stats.extension_reads += 2;

  // grant the lookup request
  bool grant = false;
  if (!params.hop && request_valid && !request_zero) {
    grant = rng.unit() < params.grant;
    if (!grant) ++stats.grant_stalls;
  }
  bool request_advance = !params.hop && request_valid && (request_zero || grant);

  // forward from the youngest older position not yet squashed
  if (forward_next < entries.size() && entries[forward_next].grant + forward_age == now) {
    Entry& entry = entries[forward_next++];
    unsigned reach = forward_reach;
    // a stream is granted every second cycle, so an odd distance reaches one grant less
    if (params.kind_window) reach = (params.insert_delay & ~1u) + (entry.second ? 1 : 0);
    if (entry.lookup) {
      for (size_t i = forward_next - 1; i-- > 0;) {
        const Entry& older = entries[i];
        if (older.grant + reach < entry.grant) break;
        if (older.lookup && older.hash == entry.hash && older.squashed_from > now) {
          entry.source = static_cast<int>(i);
          break;
        }
      }
      unsigned inserted = first_insert[entry.hash];
      entry.candidate = entry.source >= 0 || (inserted != NEVER && inserted + reach < entry.grant);
    } else {
      entry.candidate = true;
    }
  }

  // read the candidate, blind while an extension holds copy B
  if (read_next < entries.size() && entries[read_next].grant + params.result_latency == now) {
    Entry& entry = entries[read_next++];
    entry.blind = entry.candidate && extend_read;
    if (params.hop && !store.empty() && store.front() == entry.position && entry.epoch == epoch_) store.pop_front();
  }

  // issue one position
  unsigned issue_position_at_cycle = issue_position;
  bool issue = covered && !final_pending && !extend_streaming &&
               (params.hop ? credits > 0 : !request_valid || request_advance);
  if (params.hop && covered && !final_pending && !extend_streaming && credits == 0) ++stats.credit_stalls;
  unsigned issue_step = 1 + (((issue_position - issue_literal_start) & BYTE_MASK) >> 5);
  bool zero_entry = issue && issue_position != 0 && zero_window(page, issue_position);

  // decide the oldest position
  bool completing = extend_done && !final_pending;
  bool completion_end = completing && extend_end > LAST_POSITION;
  bool pending = extend_busy && !extend_done;
  Entry* head = nullptr;
  if (decide_next < entries.size() && entries[decide_next].grant + decision == now) head = &entries[decide_next++];
  bool entry = head && head->squashed_from > now && !final_pending && !(completing && completion_end);

  const Step* step = nullptr;
  bool equal = false;
  bool below = false;
  bool bad = false;
  bool match = false;
  bool extend = false;
  unsigned length = 0;
  if (entry) {
    unsigned p = head->position;
    unsigned reference = (completing || pending) ? extend_end : expected;
    below = p < reference;
    equal = p == (completing ? extend_end : expected);
    if (equal) {
      if (next_step >= steps.size() || steps[next_step].position != p)
        throw std::logic_error("estimate_cycles: decision off the sequential path");
      step = &steps[next_step];
      if (step->kind != StepKind::miss && head->candidate && !head->blind) {
        unsigned candidate = candidate_of(*step);
        unsigned available = 8 - candidate % 4;
        length = std::min({step->length, available, PAGE_BYTES - p});
        match = length >= MIN_MATCH;
        extend = length == available && PAGE_BYTES - 1 - p >= available;
      }
    }
    bool forward_lost = head->source >= 0 && !entries[head->source].kept;
    bad = forward_lost || head->blind;
    if (equal && !bad && step->kind != StepKind::miss && !match)
      throw std::logic_error("estimate_cycles: a match of the parse has no candidate");
  }
  bool entry_restart = entry && !pending && !below && (!equal || bad);
  bool keep = entry && !pending && !below && equal && !bad;
  bool keep_short = keep && match && !extend;
  bool keep_literal = keep && !match;
  bool extend_start = keep && match && extend;
  bool step_one = literal_start_moved || extend_done;

  // find where the parse goes next
  unsigned expected_next = expected;
  unsigned literal_start_next = literal_start;
  bool finish = false;
  bool restart = entry_restart;
  bool redirect = false;
  bool raw = false;
  if (keep_short || keep_literal) {
    unsigned p = head->position;
    unsigned advance = keep_short ? length : step_one ? 1 : 1 + ((p - literal_start_before) >> 5);
    expected_next = p + advance;
    bool ahead = youngest_valid && youngest >= p &&
                 (keep_literal && step_one ? youngest != p : youngest - p >= advance);
    if (keep_short && !ahead && issue_active) {
      // carry issue on to the match end when it has not passed it
      ahead = issue_position <= expected_next;
      redirect = issue_position < expected_next;
    }
    if (params.squash_all && keep_short) ahead = redirect = false;
    finish = expected_next > LAST_POSITION;
    restart = !finish && !ahead;
    if (finish) redirect = false;
  } else if (completing) {
    expected_next = extend_end;
    if (!extend_start && !entry_restart) {
      bool ahead = youngest_valid && youngest >= extend_end && !params.squash_all;
      finish = completion_end;
      restart = !completion_end && !ahead;
    }
  }
  if (keep_short || completing) literal_start_next = keep_short ? expected_next : extend_end;
  bool flush = restart || (entry && pending && head->position >= extend_end);

  // keep the position and count the parse step
  if (entry && !keep) head->squashed_from = now + 1;
  if (keep) {
    head->kept = true;
    ++stats.kept;
    if (head->lookup) {
      ++stats.inserts;
      if (output) {
        output->kept_grants.push_back(head->grant);
        output->kept_inserts.push_back({head->position, head->second});
      }
      first_insert[head->hash] = std::min(first_insert[head->hash], head->grant);
    }
    if (step->kind == StepKind::match) ++stats.matches;
    if (step->kind == StepKind::zero) ++stats.zero_runs;
    if (extend_start) extend_step = next_step;
    if (!extend_start) raw = bound_after(*step) > threshold;
    if (step->kind != StepKind::miss) decided_commands = step->command + 1;
    if (timings) {
      StepEvent event = keep_literal ? StepEvent::literal : keep_short ? StepEvent::short_match : StepEvent::probe_match;
      if (extend_start) extend_timing = timings->size();
      timings->push_back({head->position, head->grant, step->kind == StepKind::zero, event, retry});
    }
    retry = Retry::none;
    ++next_step;
  }
  if (completing && bound_after(steps[extend_step]) > threshold) raw = true;
  if (entry_restart && retry == Retry::none) {
    if (!equal) retry = Retry::position;
    else if (head->source >= 0 && !entries[head->source].kept) retry = Retry::source;
    else if (head->blind) retry = Retry::blind;
    else retry = Retry::after_extension;
  }
  if (completing && timings && extend_timing < timings->size()) {
    bool restarted = restart && !entry_restart;
    StepEvent event = restarted ? StepEvent::probe_restart : StepEvent::probe_match;
    (*timings)[extend_timing].event = extend_streamed ? StepEvent::streamed_match : event;
  }
  if (restart) {
    ++stats.restarts;
    if (entry_restart && !equal) ++stats.restart_position;
    else if (entry_restart && head->source >= 0 && !entries[head->source].kept) ++stats.restart_source;
    else if (entry_restart && head->blind) ++stats.restart_blind;
    else if (entry_restart) ++stats.restart_after_extension;
    else if (keep_short) ++stats.restart_short;
    else if (keep_literal) ++stats.restart_literal;
    else ++stats.restart_extension;
  }

  // end the page at an abort or after the last decision
  if (raw && params.abort) {
    stats.raw = true;
    stats.scan_cycles = now;
    stats.tail_cycles = 1;
    ended = true;
    return true;
  }
  if (final_pending) {
    stats.scan_cycles = now - 1;
    stats.tail_cycles = 2;
    decided_commands = static_cast<unsigned>(commands.size());
    if (stream_length > threshold) stats.raw = true;
    ended = true;
    return true;
  }

  // Take the decided position before entering the grant, because the entry
  // may move the vector that head points into.
  const unsigned head_position = head ? head->position : 0;
  head = nullptr;

  // enter the granted position
  if (request_advance) {
    unsigned hash = request_zero ? 0u : page_hash(page, request_position);
    entries.push_back({request_position, now, hash, !request_zero});
    ++stats.issued;
    if (!request_zero) ++stats.lookups;
  }
  if (params.hop && input->granted) {
    unsigned hash = input->zero ? 0u : page_hash(page, input->position);
    entries.push_back({input->position, now, hash, !input->zero});
    entries.back().second = input->second;
    entries.back().epoch = input->epoch;
    // discard a grant of an older epoch as squashed
    if (input->epoch != epoch_) entries.back().squashed_from = now;
    ++stats.issued;
    if (!input->zero) ++stats.lookups;
  }

  // squash younger positions on a flush
  if (flush || finish)
    for (size_t i = decide_next; i < entries.size(); ++i)
      entries[i].squashed_from = std::min(entries[i].squashed_from, now + 1);

  // step the match extension
  bool done_next = false;
  if (extend_read) {
    unsigned current_offset = extend_current % 4;
    unsigned source_offset = extend_source % 4;
    unsigned chunk = 8 - std::max(current_offset, source_offset);
    unsigned left = std::min(8u, PAGE_BYTES - extend_current);
    unsigned usable = std::min(chunk, left);
    unsigned equal_bytes = extend_match_end > extend_current ? extend_match_end - extend_current : 0;
    extension_reads.push_back({now + 3, extend_generation, std::min(equal_bytes, usable), usable,
                               PAGE_BYTES - extend_current <= chunk});
    extend_current += chunk;
    extend_source += chunk;
    if (extend_probe) extend_reading = false;
  }
  while (!extension_reads.empty() && extension_reads.front().compare_cycle == now) {
    ExtensionRead read = extension_reads.front();
    extension_reads.pop_front();
    if (read.generation != extend_generation || !extend_busy) continue;
    extend_end += read.lead;
    if (read.lead < read.usable || read.page_end) {
      done_next = true;
      extend_busy = extend_reading = extend_streaming = false;
    } else if (extend_probe) {
      extend_probe = false;
      extend_reading = extend_streaming = true;
      extend_streamed = true;
    }
  }
  if (extend_start) {
    unsigned candidate = candidate_of(*step);
    extend_busy = extend_probe = extend_reading = true;
    extend_streaming = false;
    extend_streamed = false;
    extend_generation = !extend_generation;
    extend_current = head_position + length;
    extend_source = candidate + length;
    extend_end = head_position + length;
    extend_match_end = head_position + step->length;
  }
  extend_done = done_next;

  // move the issue position, from the restart target after a restart
  unsigned base_bytes = (window_base << 2) & BYTE_MASK;
  if (flush || finish) issue_active = false;
  else if (restart_pending) issue_active = true;
  if (restart_pending) {
    issue_position = restart_target;
    window_offset = (restart_target - 1 - base_bytes) & BYTE_MASK;
    issue_literal_start = restart_literal_start;
  } else {
    if (jump_now) window_offset = (issue_position_at_cycle - 1) & 7;
    else if (issue) window_offset = (window_offset + issue_step - (shift_now ? 8 : 0)) & BYTE_MASK;
    else if (shift_now) window_offset = (window_offset - 8) & BYTE_MASK;
    if (issue) issue_position += issue_step;
    if (redirect) {
      window_offset = (window_offset + expected_next - issue_position) & BYTE_MASK;
      issue_position = expected_next;
    }
    if (keep_short || completing) issue_literal_start = literal_start_next;
  }
  restart_pending = restart;
  restart_target = expected_next;
  restart_literal_start = literal_start_next;

  // move the window: jump, slide by a pair or fill the lowest missing pair
  if (jump_now) {
    unsigned before_position = (issue_position_at_cycle - 1) & BYTE_MASK;
    window_base = (before_position >> 3) << 1;
    for (int i = 0; i < 3; ++i) window_valid[i] = window_pending[i] = false;
    window_pending[0] = window_grant;
    for (int i = 0; i < 3; ++i) fill_target[i] = i == 0 && window_grant;
  } else if (shift_now) {
    window_base = (window_base + 2) & WORD_MASK;
    window_valid[0] = window_valid[1];
    window_valid[1] = window_valid[2];
    window_valid[2] = false;
    window_pending[0] = window_pending[1];
    window_pending[1] = window_pending[2];
    window_pending[2] = false;
    for (int i = 0; i < 3; ++i) fill_target[i] = false;
  } else {
    for (int i = 0; i < 3; ++i)
      if (fill_target[i]) window_valid[i] = true, window_pending[i] = false;
    for (int i = 0; i < 3; ++i) fill_target[i] = window_grant && i == fill_index;
    if (window_grant) window_pending[fill_index] = true;
  }
  if (literal_request && !literal_grant) literal_turn = true;
  else if (literal_grant) literal_turn = false;

  // Move issue to the restart target at once when the restart must reach its
  // grant 3 cycles after the decision, because the hop takes one of them.
  if (params.hop && params.restart_latency == 3 && restart) {
    restart_pending = false;
    issue_active = true;
    issue_position = expected_next;
    window_offset = (expected_next - 1 - ((window_base << 2) & BYTE_MASK)) & BYTE_MASK;
    issue_literal_start = literal_start_next;
  }

  // hold the request and the youngest issued position
  if (flush || finish) {
    request_valid = false;
    youngest_valid = false;
  } else if (issue) {
    request_valid = true;
    request_zero = zero_entry;
    request_position = issue_position_at_cycle;
    youngest_valid = true;
    youngest = issue_position_at_cycle;
  } else if (request_advance) {
    request_valid = false;
  }

  // send the request, the skip and the epoch through the hop
  if (params.hop) {
    if (issue && !flush && !finish) {
      --credits;
      output->request = true;
      output->zero = zero_entry;
      output->position = issue_position_at_cycle;
      output->hash = zero_entry ? 0u : page_hash(page, issue_position_at_cycle);
      output->epoch = epoch_;
      store.push_back(issue_position_at_cycle);
    }
    if (flush || finish) {
      ++epoch_;
      credits = params.credits;
      output->epoch_change = true;
      output->epoch_delay = finish ? 2 : params.restart_latency;
      store.clear();
    } else if (keep_short || extend_start || completing) {
      output->skip = true;
      output->skip_position = keep_short ? expected_next : extend_start ? head_position + length : extend_end;
      unsigned skip_position = output->skip_position;
      store.erase(std::remove_if(store.begin(), store.end(), [&](unsigned p) { return p < skip_position; }),
                  store.end());
    }

    // check the store of issued positions
    stats.store_peak = std::max(stats.store_peak, static_cast<unsigned>(store.size()));
    if (params.store && store.size() > params.store)
      throw std::logic_error("estimate_cycles: the store of issued positions overflowed");
  }

  // update the decision registers
  if (keep_short || keep_literal || completing) expected = expected_next;
  literal_start_before = literal_start;
  literal_start = literal_start_next;
  literal_start_moved = keep_short || completing;
  final_pending = finish;
  ++now_;
  return false;
}

CycleStats CycleEngine::finish() {
  if (!ended) throw std::logic_error("estimate_cycles: page has not ended");
  stats.cycles = now_ + (stats.raw && params.abort && !final_pending ? 2 : 1);

  // count literal copies of the decided commands
  for (unsigned c = 0; c < decided_commands && c < commands.size(); ++c) {
    const Command& command = commands[c];
    stats.literal_bytes += command.literal_length;
    if (command.literal_length) stats.literal_reads += 1 + eighths(command.literal_length);
  }
  stats.squashed = stats.issued - stats.kept;
  stats.copy_a_reads = stats.scan_reads + stats.literal_reads + stats.extension_reads / 2;
  return stats;
}

CycleStats estimate_cycles(const uint8_t* page, const CycleParams& params, uint64_t seed,
                           std::vector<StepTiming>* timings) {
  if (params.hop) throw std::invalid_argument("estimate_cycles: the hop needs the crossbar model");
  CycleEngine engine(page, params, seed, timings);
  while (!engine.cycle()) {
  }
  return engine.finish();
}

}  // namespace reach_lzo
