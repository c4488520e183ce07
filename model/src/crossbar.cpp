// Eight-stream crossbar cycle model
#include "reach_lzo/crossbar.hpp"

#include <algorithm>
#include <deque>
#include <memory>
#include <stdexcept>
#include <vector>

#include "cycle_engine.hpp"
#include "reach_lzo/corpus.hpp"
#include "reach_lzo/model.hpp"

namespace reach_lzo {

namespace {

constexpr unsigned RING = 64;
constexpr unsigned ROWS = 1024;

struct QueueEntry {
  unsigned position;
  unsigned hash;
  bool zero;
  unsigned epoch;
  uint64_t id = 0;
};

struct Arrival {
  unsigned cycle;
  bool request;
  QueueEntry entry;
  bool epoch_change;
  unsigned epoch;
  bool skip;
  unsigned skip_position;
};

struct CreditReturn {
  unsigned cycle;
  unsigned count;
  unsigned epoch;
};

struct Booking {
  unsigned cycle;
  unsigned stream;
  unsigned grant;
  unsigned row;
  unsigned tag;
  bool erase;
  int slot;
  bool discarded = false;
  bool second = false;
  unsigned position = 0;
};

struct NamedKeep {
  unsigned cycle;
  unsigned position;
  bool second;
  bool used;
};

enum class SlotState { idle, watch, flight };

struct SweepSlot {
  SlotState state = SlotState::idle;
  unsigned row = 0;
  unsigned timer = 0;
  bool stale = false;
  bool cancel = false;
};

// A slot of the registered sweep. Unit A watches or has its rows in flight,
// and with overlap unit B watches the next row meanwhile.
struct ExactSlot {
  SlotState state = SlotState::idle;
  unsigned row = 0;
  unsigned timer = 0;
  unsigned read_cycle = 0;
  bool stale[2] = {false, false};
  bool cancel = false;
  bool next_valid = false;
  unsigned next_row = 0;
  unsigned next_timer = 0;
};

struct Bank {
  unsigned pointer = 0;
  bool priority_valid = false;
  unsigned phase_pointer[2] = {0, 0};
  bool phase_valid[2] = {false, false};
  std::vector<uint8_t> written = std::vector<uint8_t>(ROWS, 0);
  std::vector<uint8_t> tag = std::vector<uint8_t>(ROWS, 0);
  SweepSlot slots[2];
  unsigned walk_row = 0;
  unsigned starve = 0;
  unsigned reserved = 0;
  std::vector<Booking> bookings[RING];

  // registered sweep
  std::vector<ExactSlot> exact;
  std::vector<unsigned> granted_rows[3];
  bool done = false;
  bool done_seen = false;
};

struct Request {
  unsigned stream;
  bool second;
  unsigned bank;
  unsigned row;
  bool granted;
};

struct Stream {
  std::unique_ptr<CycleEngine> engine;
  size_t next_page = 0;
  bool recording = true;
  long record = -1;
  unsigned page_start = 0;
  unsigned epoch_base = 0;
  unsigned next_epoch = 0;
  unsigned queue_epoch = 0;
  unsigned table_wait = 0;
  std::deque<QueueEntry> queue;
  std::deque<Arrival> arrivals;
  std::deque<CreditReturn> credits;
  unsigned previous_end = 0;
  unsigned last_epoch_change = 0;
  bool finish_sent = false;
  bool started_once = false;
  unsigned last_grant = 0;
  bool granted_once = false;
  unsigned current_tag = 0;
  unsigned started_pages = 0;
  std::deque<unsigned> dirty_ends;
  bool kept[RING] = {};
  bool second_pending = false;
  QueueEntry second_entry{};

  // request register, grant register and insert decisions
  uint64_t next_id = 0;
  QueueEntry registered_entry[2] = {};
  bool grant_valid = false;
  unsigned grant_count = 0;
  uint64_t grant_id[2] = {0, 0};
  std::deque<NamedKeep> keeps;

  // tag counts of the hash unit, and table_ready as the engine sees it
  unsigned dirty = 0;
  unsigned waiting = 0;
  unsigned hold = 0;
  bool hash_ready = true;
  bool ready_history[2] = {true, true};
  bool end_arriving = false;

  // pages handed out by the receiver: index and the cycle the page is ready
  std::deque<std::pair<size_t, unsigned>> assigned;
};

}  // namespace

namespace {

CrossbarRun run_model(const std::vector<std::vector<const uint8_t*>>& stream_pages,
                      const std::vector<const uint8_t*>* dispatch_pages, unsigned frame_cycles,
                      const CrossbarParams& params) {
  const CycleParams& engine_params = params.engine;
  const bool dispatch = dispatch_pages != nullptr;
  const unsigned insert_delay = engine_params.insert_delay;
  const unsigned hold = insert_delay + 1;
  const unsigned keep_hold = insert_delay - (engine_params.decision + 3);
  if (!engine_params.hop) throw std::invalid_argument("run_crossbar: the engine must run behind the hop");
  if (stream_pages.size() != params.streams) throw std::invalid_argument("run_crossbar: one page list a stream");
  if (params.streams > 8 || params.banks != 16 || params.ports != 2)
    throw std::invalid_argument("run_crossbar: the bank mapping needs sixteen dual-port banks and up to eight streams");
  if (insert_delay < engine_params.decision + 1 || insert_delay + 2 >= RING)
    throw std::invalid_argument("run_crossbar: the insert must be decided before its booked port");
  if (params.paired && insert_delay < engine_params.decision + 2)
    throw std::invalid_argument("run_crossbar: the second of a pair must be decided before its booked port");
  for (const auto& list : stream_pages)
    if (list.empty() && !dispatch) throw std::invalid_argument("run_crossbar: a stream has no pages");
  const bool exact_sweep = params.registered && params.sweep;
  const unsigned watch = params.sweep_quick ? insert_delay - 1 : insert_delay;
  const bool release = exact_sweep && !params.sweep_hold;
  const unsigned rows_a_read = params.sweep_pairs ? 2 : 1;
  const unsigned TAGS = params.tags ? params.tags : exact_sweep ? 16 : 8;
  if (TAGS != 8 && !exact_sweep) throw std::invalid_argument("run_crossbar: other tag counts need the registered sweep");
  if (exact_sweep && (params.sweep_slots < 1 || params.sweep_slots > 8 || watch > 15))
    throw std::invalid_argument("run_crossbar: 1 to 8 sweep slots and a watch of at most 15 cycles");
  if (!exact_sweep && (params.flush || params.sweep_pairs || params.sweep_hold || params.sweep_overlap ||
                       params.sweep_quick || params.sweep_slots != 2))
    throw std::invalid_argument("run_crossbar: the sweep options need the request register");

  CrossbarRun run;
  CrossbarTotals& totals = run.totals;
  std::vector<Stream> streams(params.streams);
  std::vector<Bank> banks(params.banks);
  unsigned pass_start = 0;
  bool pass_running = true;
  unsigned pass_next = 0;
  unsigned unfinished = dispatch ? static_cast<unsigned>(dispatch_pages->size()) : params.streams;
  if (exact_sweep)
    for (Bank& bank : banks) bank.exact.resize(params.sweep_slots);

  // registered sweep passes, and the flush of a stream out of tags
  bool exact_pass_start = true;
  bool all_done = false;
  unsigned pass_guard = 0;
  unsigned exact_pass_begin = 0;
  int flush_stream = -1;
  unsigned flush_from = 0;
  unsigned flush_clear = 0;
  unsigned flush_end = 0;
  auto lookups_enabled = [&](unsigned cycle) {
    return flush_stream < 0 || cycle < flush_from || cycle > flush_end;
  };

  // receiver
  size_t next_claim = 0;
  bool claimed_once = false;
  unsigned last_claim = 0;
  unsigned turn = 0;

  auto bank_of = [&](unsigned stream, unsigned hash) {
    if (params.shared_bank_streams >> stream & 1) return params.shared_bank;
    return (hash & 15u) ^ ((2 * stream) & 15u);
  };
  auto row_of = [&](unsigned stream, unsigned hash) { return (stream << 7) | (hash >> 4); };
  auto table_ready = [&](const Stream& s) {
    return exact_sweep ? s.ready_history[1] : s.dirty_ends.size() < TAGS;
  };
  std::vector<Request> requests;
  std::vector<int> head_request, second_request;
  std::vector<uint8_t> head_zero, second_zero, presented, bank_streams;
  std::vector<Request> next_requests;
  std::vector<int> next_head_request, next_second_request;
  std::vector<uint8_t> next_head_zero, next_second_zero, next_presented, next_bank_streams;
  if (params.registered && !params.paired) throw std::invalid_argument("run_crossbar: the request register needs pairs");
  if (params.registered) {
    next_head_request.assign(params.streams, -1);
    next_second_request.assign(params.streams, -1);
    next_head_zero.assign(params.streams, 0);
    next_second_zero.assign(params.streams, 0);
    next_presented.assign(params.streams, 0);
    next_bank_streams.assign(params.banks, 0);
  }

  for (unsigned now = 0; unfinished; ++now) {
    if (now > 2000000000u) throw std::logic_error("run_crossbar: run does not finish");
    if (params.cycle_limit && now >= params.cycle_limit) {
      run.finished = false;
      break;
    }
    const unsigned slot_now = now % RING;

    // claim slots for arriving pages, an idle engine first
    while (dispatch && next_claim < dispatch_pages->size()) {
      unsigned claim_at = static_cast<unsigned>(next_claim) * params.page_interval;
      if (claimed_once) claim_at = std::max(claim_at, last_claim + frame_cycles);
      if (now < claim_at) break;
      int idle = -1, free = -1;
      for (unsigned k = 0; k < params.streams; ++k) {
        unsigned s = (turn + k) % params.streams;
        size_t held = streams[s].assigned.size() + (streams[s].engine ? 1 : 0);
        if (held == 0 && idle < 0) idle = static_cast<int>(s);
        if (held < 2 && free < 0) free = static_cast<int>(s);
      }
      int choice = idle >= 0 ? idle : free;
      if (choice < 0) break;
      streams[choice].assigned.push_back({next_claim, now + frame_cycles});
      turn = (static_cast<unsigned>(choice) + 1) % params.streams;
      last_claim = now;
      claimed_once = true;
      ++next_claim;
    }

    // start a page where the previous one has drained
    for (unsigned s = 0; s < params.streams; ++s) {
      Stream& stream = streams[s];
      if (stream.engine) continue;
      bool settled = !stream.started_once || now >= stream.previous_end + params.settle;
      // Wait out the epoch hop and the result latency after the last epoch
      // change, as the engine does, and check that nothing is left in flight.
      // The second of a pair takes one more cycle.
      unsigned last_result = 2 + engine_params.result_latency + (params.paired ? 1 : 0) + (params.registered ? 1 : 0);
      bool settled_epoch = !stream.started_once || now >= stream.last_epoch_change + last_result;
      bool drained = stream.queue.empty() && stream.arrivals.empty() && !stream.second_pending;
      if (settled && settled_epoch && !drained) throw std::logic_error("run_crossbar: a page starts with requests in flight");
      if (settled && settled_epoch && stream.granted_once && now <= stream.last_grant + engine_params.result_latency)
        throw std::logic_error("run_crossbar: a page starts with a result in flight");
      settled = settled && settled_epoch;
      if (!settled || !drained) continue;
      if (dispatch && (stream.assigned.empty() || now < stream.assigned.front().second)) continue;
      unsigned arrival = dispatch ? stream.assigned.front().second
                                  : (stream.started_pages * params.streams + s) * params.page_interval;
      if (now < arrival) continue;
      if (!table_ready(stream)) {
        ++stream.table_wait;
        continue;
      }
      if (dispatch) {
        size_t index = stream.assigned.front().first;
        stream.assigned.pop_front();
        stream.engine = std::make_unique<CycleEngine>((*dispatch_pages)[index], engine_params,
                                                      mix_seed(params.seed, index), nullptr);
        stream.page_start = now;
        stream.finish_sent = false;
        stream.epoch_base = stream.next_epoch;
        stream.queue_epoch = stream.epoch_base;
        stream.credits.clear();
        CrossbarPage page;
        page.stream = s;
        page.page = index;
        page.ready = std::max(arrival, stream.started_once ? stream.previous_end + 1 : 0);
        page.start = now;
        page.table_wait = stream.table_wait;
        stream.record = static_cast<long>(run.pages.size());
        run.pages.push_back(page);
        stream.started_once = true;
        ++stream.started_pages;
        stream.table_wait = 0;
        continue;
      }
      if (stream.next_page == stream_pages[s].size()) {
        if (stream.recording) --unfinished;
        stream.recording = false;
        stream.next_page = 0;
      }
      size_t index = stream.next_page++;
      stream.engine = std::make_unique<CycleEngine>(stream_pages[s][index], engine_params,
                                                    mix_seed(params.seed, (uint64_t(s) << 32) | index), nullptr);
      stream.page_start = now;
      stream.finish_sent = false;
      stream.epoch_base = stream.next_epoch;
      stream.queue_epoch = stream.epoch_base;
      stream.credits.clear();
      if (stream.recording) {
        CrossbarPage page;
        page.stream = s;
        page.page = index;
        page.ready = std::max(arrival, stream.started_once ? stream.previous_end + 1 : 0);
        page.start = now;
        page.table_wait = stream.table_wait;
        stream.record = static_cast<long>(run.pages.size());
        run.pages.push_back(page);
      } else {
        stream.record = -1;
      }
      stream.started_once = true;
      ++stream.started_pages;
      stream.table_wait = 0;
    }
    if (!unfinished) break;

    // land the hop registers: epoch, request, then skip
    for (unsigned s = 0; s < params.streams; ++s) {
      Stream& stream = streams[s];
      CrossbarPage* page = stream.record >= 0 ? &run.pages[stream.record] : nullptr;
      unsigned leaving = 0;
      while (!stream.arrivals.empty() && stream.arrivals.front().cycle == now) {
        Arrival arrival = stream.arrivals.front();
        stream.arrivals.pop_front();
        if (arrival.epoch_change && arrival.epoch != stream.queue_epoch) {
          if (page) page->epoch_dropped += static_cast<unsigned>(stream.queue.size());
          stream.queue.clear();
          stream.queue_epoch = arrival.epoch;
        }
        if (arrival.request) {
          if (arrival.entry.epoch != stream.queue_epoch)
            throw std::logic_error("run_crossbar: a request arrived apart from its epoch");
          stream.queue.push_back(arrival.entry);
          stream.queue.back().id = ++stream.next_id;
          if (stream.queue.size() > engine_params.credits)
            throw std::logic_error("run_crossbar: a queue holds more entries than its credits");
        }
        if (arrival.skip && params.skip_drop) {
          size_t before = stream.queue.size();
          stream.queue.erase(std::remove_if(stream.queue.begin(), stream.queue.end(),
                                            [&](const QueueEntry& entry) {
                                              return entry.epoch == stream.queue_epoch &&
                                                     entry.position < arrival.skip_position;
                                            }),
                             stream.queue.end());
          unsigned dropped = static_cast<unsigned>(before - stream.queue.size());
          leaving += dropped;
          if (page) page->skip_dropped += dropped;
        }
      }

      // take out the entries the grant register names, unless already dropped
      if (stream.grant_valid) {
        stream.grant_valid = false;
        for (unsigned i = 0; i < stream.grant_count; ++i) {
          auto found = std::find_if(stream.queue.begin(), stream.queue.end(),
                                    [&](const QueueEntry& entry) { return entry.id == stream.grant_id[i]; });
          if (found == stream.queue.end()) continue;
          if (found != stream.queue.begin()) throw std::logic_error("run_crossbar: a grant passed its head");
          stream.queue.pop_front();
          ++leaving;
        }
      }
      if (leaving) stream.credits.push_back({now + 2, leaving, stream.queue_epoch});
    }

    // count the ports booked for inserts and erases due now
    std::vector<unsigned> booked(params.banks, 0);
    std::vector<unsigned> handed(params.banks, 0);
    for (unsigned b = 0; b < params.banks && params.registered; ++b) {
      Bank& bank = banks[b];
      std::vector<Booking>& due = bank.bookings[slot_now];

      // A keep reaches the hash unit 3 cycles after its decision and waits in
      // the hold register until its booking, a second's one cycle less than
      // a head's. Each booking takes only the keep of its own kind.
      std::vector<NamedKeep*> named(due.size(), nullptr);
      for (size_t i = 0; i < due.size(); ++i) {
        const Booking& booking = due[i];
        if (booking.cycle != now) throw std::logic_error("run_crossbar: booking ring overrun");
        if (booking.erase) continue;
        for (NamedKeep& keep : streams[booking.stream].keeps)
          if (!keep.used && keep.second == booking.second && keep.cycle + (booking.second ? keep_hold - 1 : keep_hold) == now)
            named[i] = &keep;
      }

      // write only the second's insert when a head and its second share a row
      std::vector<uint8_t> suppressed(due.size(), 0);
      for (size_t i = 0; i < due.size(); ++i)
        for (size_t j = 0; j < due.size(); ++j) {
          const Booking& head = due[i];
          const Booking& second = due[j];
          if (head.erase || second.erase || head.second || !second.second || head.stream != second.stream ||
              head.row != second.row)
            continue;
          ++totals.same_row_pairs;
          if (named[i] && named[j]) suppressed[i] = 1;
          if (named[i] && named[j] && !suppressed[i]) ++totals.double_writes;
        }

      for (size_t i = 0; i < due.size(); ++i) {
        const Booking& booking = due[i];
        if (booking.erase) {
          ++booked[b];
          continue;
        }
        if (named[i]) {
          named[i]->used = true;
          if (named[i]->position != booking.position) ++totals.misnamed_keeps;
          ++booked[b];
          if (suppressed[i]) {
            ++totals.suppressed_writes;
            continue;
          }
          ++totals.inserts;
          bank.written[booking.row] = 1;
          bank.tag[booking.row] = static_cast<uint8_t>(booking.tag % TAGS);
        } else if (params.hand_back) {
          ++handed[b];
          ++totals.handed_back;
        } else {
          ++booked[b];
          ++totals.idle_bookings;
        }
      }
      due.clear();
      if (booked[b] > params.ports) throw std::logic_error("run_crossbar: a bank has more bookings than ports");
    }

    // count the keeps that found no booking of their own kind
    for (Stream& stream : streams) {
      if (!params.registered) break;
      for (const NamedKeep& keep : stream.keeps)
        if (!keep.used && keep.cycle + (keep.second ? keep_hold - 1 : keep_hold) == now) ++totals.lost_keeps;
      while (!stream.keeps.empty() && stream.keeps.front().cycle + keep_hold <= now) stream.keeps.pop_front();
    }

    for (unsigned b = 0; b < params.banks && !params.registered; ++b) {
      Bank& bank = banks[b];
      for (const Booking& booking : bank.bookings[slot_now]) {
        if (booking.cycle != now) throw std::logic_error("run_crossbar: booking ring overrun");
        if (booking.erase) {
          ++booked[b];
          continue;
        }
        Stream& owner = streams[booking.stream];
        bool keep = false;
        if (!booking.discarded) {
          keep = owner.kept[booking.grant % RING];
          owner.kept[booking.grant % RING] = false;
        }
        if (keep) {
          ++booked[b];
          ++totals.inserts;
          bank.written[booking.row] = 1;
          bank.tag[booking.row] = static_cast<uint8_t>(booking.tag);
        } else if (params.hand_back) {
          ++handed[b];
          ++totals.handed_back;
        } else {
          ++booked[b];
          ++totals.idle_bookings;
        }
      }
      bank.bookings[slot_now].clear();
      if (booked[b] > params.ports) throw std::logic_error("run_crossbar: a bank has more bookings than ports");
    }

    // Behind the request register the arbiters work on the last cycle's
    // presentation, and this cycle's presentation waits for the next.
    if (params.registered) {
      requests.swap(next_requests);
      head_request.swap(next_head_request);
      second_request.swap(next_second_request);
      head_zero.swap(next_head_zero);
      second_zero.swap(next_second_zero);
      presented.swap(next_presented);
      bank_streams.swap(next_bank_streams);
    }
    std::vector<Request>& present_requests = params.registered ? next_requests : requests;
    std::vector<int>& present_head = params.registered ? next_head_request : head_request;
    std::vector<int>& present_second = params.registered ? next_second_request : second_request;
    std::vector<uint8_t>& present_head_zero = params.registered ? next_head_zero : head_zero;
    std::vector<uint8_t>& present_second_zero = params.registered ? next_second_zero : second_zero;
    std::vector<uint8_t>& present_streams = params.registered ? next_presented : presented;
    std::vector<uint8_t>& present_banks = params.registered ? next_bank_streams : bank_streams;

    // present the queue heads, and with pairs the entry behind each head
    present_requests.clear();
    present_head.assign(params.streams, -1);
    present_second.assign(params.streams, -1);
    present_head_zero.assign(params.streams, 0);
    present_second_zero.assign(params.streams, 0);
    present_streams.assign(params.streams, 0);
    present_banks.assign(params.banks, 0);
    for (unsigned s = 0; s < params.streams; ++s) {
      Stream& stream = streams[s];
      if (stream.queue.empty()) continue;
      CrossbarPage* page = stream.record >= 0 ? &run.pages[stream.record] : nullptr;
      if (page) ++page->head_cycles;
      if (page && !stream.queue.front().zero) ++page->lookup_head_cycles;
      if (params.paired && now % 2 != s % 2) continue;
      present_streams[s] = true;
      size_t count = params.paired ? std::min<size_t>(2, stream.queue.size()) : 1;
      for (size_t i = 0; i < count; ++i) {
        const QueueEntry& entry = stream.queue[i];
        stream.registered_entry[i] = entry;
        if (params.events) params.events->push_back({false, now, s, i == 1, entry.zero, entry.position, entry.epoch});
        if (entry.zero) {
          (i ? present_second_zero : present_head_zero)[s] = true;
          continue;
        }
        if (page) ++page->lookup_requests;
        (i ? present_second : present_head)[s] = static_cast<int>(present_requests.size());
        present_requests.push_back({s, i == 1, bank_of(s, entry.hash), row_of(s, entry.hash), false});
        present_banks[present_requests.back().bank] |= uint8_t(1u << s);
      }
    }

    // grant round-robin from the stream after the one granted last, heads before seconds
    std::vector<bool> requested(params.banks, false);
    std::vector<unsigned> lookups_granted(params.banks, 0);
    for (unsigned b = 0; b < params.banks; ++b) {
      Bank& bank = banks[b];
      unsigned used = booked[b] + bank.reserved;
      unsigned free = used >= params.ports ? 0 : params.ports - used;
      if (!lookups_enabled(now)) free = 0;
      unsigned phase = params.registered ? (now + 1) % 2 : 0;
      unsigned& pointer = params.registered ? bank.phase_pointer[phase] : bank.pointer;
      bool& priority_valid = params.registered ? bank.phase_valid[phase] : bank.priority_valid;
      unsigned first = priority_valid ? (pointer + 1) % params.streams : 0;
      int last = -1;
      // serve every head of the order before any second
      bool heads_first = params.registered && params.heads_first;
      unsigned passes = heads_first ? 2 : 1;
      for (unsigned pass = 0; pass < passes; ++pass) {
        for (unsigned k = 0; k < params.streams && bank_streams[b]; ++k) {
          unsigned s = (first + k) % params.streams;
          if (!(bank_streams[b] >> s & 1)) continue;
          for (int index : {head_request[s], second_request[s]}) {
            if (index < 0 || requests[index].bank != b) continue;
            if (heads_first && requests[index].second != (pass == 1)) continue;
            requested[b] = true;
            if (lookups_granted[b] < free) {
              requests[index].granted = true;
              ++lookups_granted[b];
              last = static_cast<int>(s);
            } else {
              ++totals.refusals;
            }
          }
        }
      }
      if (last >= 0) {
        pointer = static_cast<unsigned>(last);
        priority_valid = true;
      }
      unsigned free_before_hand_back = params.ports - std::min(params.ports, booked[b] + handed[b] + bank.reserved);
      if (lookups_granted[b] > free_before_hand_back) totals.handed_back_used += lookups_granted[b] - free_before_hand_back;
    }

    // hand a granted entry to its engine
    std::vector<HopInput> inputs(params.streams);
    auto hand_over = [&](unsigned s, const QueueEntry& entry, bool second) {
      Stream& stream = streams[s];
      if (!stream.engine) return;
      HopInput& input = inputs[s];
      if (input.granted) throw std::logic_error("run_crossbar: two results for one engine in a cycle");
      input.granted = true;
      input.second = second;
      input.zero = entry.zero;
      input.position = entry.position;
      if (entry.epoch < stream.epoch_base) throw std::logic_error("run_crossbar: a grant outlived its page");
      input.epoch = entry.epoch - stream.epoch_base;
      if (params.events) params.events->push_back({true, now, s, second, entry.zero, entry.position, entry.epoch});
    };

    // take the granted entries out of their queues and book their inserts
    for (unsigned s = 0; s < params.streams; ++s) {
      Stream& stream = streams[s];
      CrossbarPage* page = stream.record >= 0 ? &run.pages[stream.record] : nullptr;
      if (stream.second_pending) {
        stream.second_pending = false;
        hand_over(s, stream.second_entry, true);
      }
      bool head_taken = head_zero[s] || (head_request[s] >= 0 && requests[head_request[s]].granted);
      bool second_granted = second_request[s] >= 0 && requests[second_request[s]].granted;
      bool second_taken = head_taken && (second_zero[s] || second_granted);

      // A second granted while its head is refused on another bank is lost.
      // Its booked port stays idle like a squashed insert, and the entry
      // stays queued.
      if (second_granted && !head_taken) {
        const Request& request = requests[second_request[s]];
        ++totals.discarded;
        if (page) ++page->discarded_grants;
        unsigned due = now + insert_delay;
        banks[request.bank].bookings[due % RING].push_back(
            {due, s, now, request.row, stream.current_tag, false, -1, true, true, stream.registered_entry[1].position});
      }

      // The second's result goes out a cycle after the head's, because an
      // engine takes one result a cycle.
      unsigned taken = presented[s] ? unsigned(head_taken) + unsigned(second_taken) : 0;
      unsigned epoch = taken && !params.registered ? stream.queue.front().epoch : 0;
      for (unsigned i = 0; i < taken; ++i) {
        QueueEntry entry;
        if (params.registered) {
          entry = stream.registered_entry[i];
          stream.grant_id[i] = entry.id;
        } else {
          entry = stream.queue.front();
          stream.queue.pop_front();
        }
        unsigned visible = now + i;
        stream.last_grant = visible;
        stream.granted_once = true;
        stream.kept[visible % RING] = false;
        if (!params.paired) stream.credits.push_back({now + 2, 1, entry.epoch});
        if (entry.zero) {
          ++totals.zero_grants;
        } else {
          ++totals.lookup_grants;
          if (page) ++page->lookup_grants;
          unsigned b = bank_of(s, entry.hash);
          unsigned due = now + insert_delay;
          banks[b].bookings[due % RING].push_back(
              {due, s, visible, row_of(s, entry.hash), stream.current_tag, false, -1, false, i == 1, entry.position});
        }
        bool current = stream.engine && entry.epoch == stream.queue_epoch;
        if (!current && page) ++page->stale_grants;
        if (i == 0) {
          hand_over(s, entry, false);
        } else {
          stream.second_pending = true;
          stream.second_entry = entry;
        }
      }

      // return the credits a cycle later, when the queue learns its grants
      if (params.registered && taken) {
        stream.grant_valid = true;
        stream.grant_count = taken;
      }
      if (params.paired && !params.registered && taken) stream.credits.push_back({now + 3, taken, epoch});
      while (!stream.credits.empty() && stream.credits.front().cycle < now) stream.credits.pop_front();
    }

    // walk the sweep on ports that lookups leave free
    if (exact_sweep) {
      // tag counts: a page end arrives a cycle after the engine sends it
      bool pass_finish = all_done && pass_guard == 0 && !exact_pass_start;
      if (pass_finish) {
        ++totals.passes;
        // from its pass_start to the next one, which follows a cycle later
        unsigned length = now + 1 - exact_pass_begin;
        totals.pass_cycles += length;
        totals.longest_pass = std::max(totals.longest_pass, length);
        totals.shortest_pass = totals.shortest_pass ? std::min(totals.shortest_pass, length) : length;
      }
      bool flush_done = flush_stream >= 0 && now == flush_end;
      for (unsigned s = 0; s < params.streams; ++s) {
        Stream& stream = streams[s];
        unsigned dirty = pass_finish ? stream.waiting : stream.dirty;
        unsigned waiting = exact_pass_start && stream.hold == 0 ? 0 : stream.waiting;
        if (stream.end_arriving) {
          if (dirty != TAGS) ++dirty;
          if (waiting != TAGS) ++waiting;
        }
        if (flush_done && static_cast<int>(s) == flush_stream) dirty = waiting = 0;
        stream.ready_history[1] = stream.ready_history[0];
        stream.ready_history[0] = dirty != TAGS;
        stream.dirty = dirty;
        stream.waiting = waiting;
        stream.hash_ready = dirty != TAGS;
        if (stream.end_arriving) stream.hold = hold;
        else if (stream.hold) --stream.hold;
        stream.end_arriving = false;
      }

      // flush a stream that has no clean tag left
      if (flush_done) {
        for (Bank& bank : banks)
          for (unsigned row = 0; row < 128; ++row) bank.written[(unsigned(flush_stream) << 7) | row] = 0;
        flush_stream = -1;
      }
      if (params.flush && flush_stream < 0)
        for (unsigned s = 0; s < params.streams; ++s)
          if (streams[s].dirty == TAGS) {
            flush_stream = static_cast<int>(s);
            flush_from = now + 2;
            flush_clear = flush_from + params.flush_drain;
            flush_end = flush_clear + params.flush_rows - 1;
            ++totals.flushes;
            totals.flush_stall += flush_end + 1 - flush_from;
            break;
          }
      bool enabled = lookups_enabled(now);
      bool clearing = flush_stream >= 0 && now >= flush_clear && now <= flush_end;

      bool every_bank_done = true;
      for (unsigned b = 0; b < params.banks; ++b) {
        Bank& bank = banks[b];
        std::vector<unsigned>& granted_now = bank.granted_rows[now % 3];
        const std::vector<unsigned>& granted_seen = bank.granted_rows[(now + 1) % 3];
        auto seen = [&](unsigned row) {
          for (unsigned granted : granted_seen)
            if ((params.sweep_pairs ? granted & ~1u : granted) == row) return true;
          return false;
        };
        auto asked = [&](unsigned row) {
          for (const Request& request : requests)
            if (request.bank == b && (params.sweep_pairs ? request.row & ~1u : request.row) == row) return true;
          return false;
        };
        unsigned due = booked[b] + handed[b];
        if (clearing && due) throw std::logic_error("run_crossbar: a booking met the flush");

        // the pass is done in a bank once every row is handed out and every slot is idle
        bool idle = bank.walk_row >= ROWS;
        for (const ExactSlot& slot : bank.exact) idle = idle && slot.state == SlotState::idle && !slot.next_valid;
        every_bank_done = every_bank_done && bank.done;
        if (bank.done && !bank.done_seen) {
          bank.done_seen = true;
          unsigned length = now - exact_pass_begin;
          totals.bank_pass_cycles += length;
          ++totals.bank_passes;
          totals.longest_bank_pass = std::max(totals.longest_bank_pass, length);
        }
        bank.done = idle && !exact_pass_start;

        // pick the slot to read, the lowest ready one
        int ready = -1;
        bool ready_next = false;
        for (unsigned i = 0; i < bank.exact.size() && ready < 0; ++i) {
          const ExactSlot& slot = bank.exact[i];
          if (!enabled) break;
          if (slot.state == SlotState::watch && slot.timer >= watch && !seen(slot.row)) ready = static_cast<int>(i);
          else if (slot.state == SlotState::idle && slot.next_valid && slot.next_timer >= watch && !seen(slot.next_row)) {
            ready = static_cast<int>(i);
            ready_next = true;
          }
        }
        bool port_ok = params.sweep_pairs ? bank.reserved == 2 || (!requested[b] && due == 0)
                                          : bank.reserved > 0 || (!requested[b] && due < params.ports);
        bool read = ready >= 0 && port_ok;

        // the slot that takes the next rows, an idle one first, decided before the slots step
        int take = -1;
        bool take_next = false;
        for (unsigned i = 0; i < bank.exact.size() && enabled && !exact_pass_start && bank.walk_row < ROWS; ++i) {
          const ExactSlot& slot = bank.exact[i];
          if (slot.state == SlotState::idle && !slot.next_valid) {
            take = static_cast<int>(i);
            break;
          }
          bool erased = !slot.cancel && !seen(slot.row) && !asked(slot.row);
          if (params.sweep_quick && slot.state == SlotState::flight && slot.timer == insert_delay &&
              !slot.next_valid && (erased || (!slot.stale[0] && !slot.stale[1]))) {
            take = static_cast<int>(i);
            break;
          }
          if (params.sweep_overlap && slot.state == SlotState::flight && !slot.next_valid && take < 0) {
            take = static_cast<int>(i);
            take_next = true;
          }
        }

        // step the slots
        for (unsigned i = 0; i < bank.exact.size(); ++i) {
          ExactSlot& slot = bank.exact[i];
          if (slot.next_valid) slot.next_timer = seen(slot.next_row) ? 0 : std::min(slot.next_timer + 1, 15u);
          if (slot.state == SlotState::watch) {
            slot.timer = seen(slot.row) ? 0 : std::min(slot.timer + 1, 15u);
          } else if (slot.state == SlotState::flight) {
            unsigned owner_stream = slot.row >> 7;
            const Stream& owner = streams[owner_stream];
            if (slot.timer == 4)
              for (unsigned k = 0; k < rows_a_read; ++k) {
                unsigned row = slot.row + k;
                slot.stale[k] = bank.written[row] && !(bank.tag[row] == owner.current_tag % TAGS && owner.hash_ready);
              }
            if (slot.timer == 5) {
              for (unsigned k = 0; k < rows_a_read; ++k) {
                if (slot.stale[k]) continue;
                std::vector<Booking>& ring = bank.bookings[(slot.read_cycle + insert_delay) % RING];
                for (size_t j = 0; j < ring.size(); ++j)
                  if (ring[j].erase && ring[j].slot == static_cast<int>(i) && ring[j].row == slot.row + k) {
                    ring.erase(ring.begin() + static_cast<long>(j));
                    break;
                  }
              }
              if (release && !slot.stale[0] && !slot.stale[1]) {
                slot.state = SlotState::idle;
                slot.timer = 0;
                continue;
              }
            }
            if (slot.timer == insert_delay) {
              bool erase = !slot.cancel && !seen(slot.row) && !asked(slot.row);
              bool left = false;
              for (unsigned k = 0; k < rows_a_read; ++k) {
                if (!slot.stale[k]) continue;
                if (erase) {
                  bank.written[slot.row + k] = 0;
                  ++totals.erases;
                } else {
                  left = true;
                }
              }
              slot.state = left ? SlotState::watch : SlotState::idle;
              slot.timer = 0;
              continue;
            }
            if (seen(slot.row)) slot.cancel = true;
            ++slot.timer;
          }
        }
        if (read) {
          ExactSlot& slot = bank.exact[ready];
          if (ready_next) {
            slot.row = slot.next_row;
            slot.next_valid = false;
          }
          slot.state = SlotState::flight;
          slot.timer = 1;
          slot.read_cycle = now;
          slot.cancel = false;
          slot.stale[0] = slot.stale[1] = false;
          ++totals.sweep_reads;
          unsigned erase_due = now + insert_delay;
          for (unsigned k = 0; k < rows_a_read; ++k)
            bank.bookings[erase_due % RING].push_back({erase_due, slot.row >> 7, now, slot.row + k, 0, true, ready});
        }
        totals.reserved_ports += bank.reserved;

        // reserve a port, or both for a pair read, after a long wait
        unsigned booked_next = 0;
        for (const Booking& booking : bank.bookings[(now + 1) % RING]) booked_next += booking.cycle == now + 1;
        unsigned wanted = params.sweep_pairs ? 2 : 1;
        bank.reserved = bank.starve == params.starve_limit - 1 && booked_next + wanted <= params.ports && enabled &&
                                lookups_enabled(now + 1)
                            ? wanted
                            : 0;
        bank.starve = ready >= 0 && !read ? std::min(bank.starve + 1, params.starve_limit - 1) : 0;

        // hand out the next rows of the pass
        if (take >= 0) {
          ExactSlot& slot = bank.exact[take];
          if (take_next) {
            slot.next_valid = true;
            slot.next_row = bank.walk_row;
            slot.next_timer = 0;
          } else {
            slot.state = SlotState::watch;
            slot.row = bank.walk_row;
            slot.timer = 0;
          }
          bank.walk_row += rows_a_read;
        }
        if (exact_pass_start) {
          bank.walk_row = 0;
          bank.done_seen = false;
        }

        // remember the rows granted this cycle, which the slots see two cycles later
        granted_now.clear();
        for (const Request& request : requests)
          if (request.bank == b && request.granted) granted_now.push_back(request.row);
      }

      // start the next pass two cycles after the last bank finishes
      if (exact_pass_start) exact_pass_begin = now;
      bool start_next = pass_finish;
      pass_guard = exact_pass_start ? 3 : pass_guard ? pass_guard - 1 : 0;
      exact_pass_start = start_next;
      all_done = every_bank_done;
    } else if (params.sweep) {
      bool all_done = true;
      for (unsigned b = 0; b < params.banks; ++b) {
        Bank& bank = banks[b];
        unsigned used = booked[b] + lookups_granted[b];
        bool port_free = used < params.ports;

        // watch rows and cancel erases on lookups of the row
        for (SweepSlot& slot : bank.slots) {
          bool touched = false;
          bool asked = false;
          for (const Request& request : requests) {
            if (request.bank != b || request.row != slot.row) continue;
            asked = true;
            touched = touched || request.granted;
          }
          if (slot.state == SlotState::watch) {
            slot.timer = touched ? 0 : std::min(slot.timer + 1, 15u);
          } else if (slot.state == SlotState::flight) {
            ++slot.timer;
            if (touched) slot.cancel = true;
            if (slot.timer == insert_delay) {
              bool erase = slot.stale && !slot.cancel && !asked;
              if (erase) {
                bank.written[slot.row] = 0;
                ++totals.erases;
              }
              slot.state = slot.stale && !erase ? SlotState::watch : SlotState::idle;
              slot.timer = 0;
            }
          }
        }

        // read a watched row on a reserved or idle port
        int ready = -1;
        for (int i = 1; i >= 0; --i)
          if (bank.slots[i].state == SlotState::watch && bank.slots[i].timer >= insert_delay) ready = i;
        bool read = ready >= 0 && (bank.reserved > 0 || (!requested[b] && port_free));
        if (read) {
          SweepSlot& slot = bank.slots[ready];
          unsigned stream = slot.row >> 7;
          const Stream& owner = streams[stream];
          slot.state = SlotState::flight;
          slot.timer = 0;
          slot.cancel = false;
          slot.stale = bank.written[slot.row] &&
                       !(bank.tag[slot.row] == owner.current_tag % TAGS && table_ready(owner));
          ++totals.sweep_reads;
          if (slot.stale) {
            unsigned due = now + insert_delay;
            bank.bookings[due % RING].push_back({due, stream, now, slot.row, 0, true, ready});
          }
        }
        totals.reserved_ports += bank.reserved;

        // reserve a port after a long wait
        unsigned next = (now + 1) % RING;
        unsigned booked_next = 0;
        for (const Booking& booking : bank.bookings[next]) booked_next += booking.cycle == now + 1;
        bank.reserved = bank.starve == params.starve_limit - 1 && booked_next < params.ports ? 1 : 0;
        bank.starve = ready >= 0 && !read ? std::min(bank.starve + 1, params.starve_limit - 1) : 0;

        // hand out the next row of the pass
        for (SweepSlot& slot : bank.slots)
          if (slot.state == SlotState::idle && bank.walk_row < ROWS && pass_running) {
            slot.state = SlotState::watch;
            slot.row = bank.walk_row++;
            slot.timer = 0;
            break;
          }
        bool done = bank.walk_row >= ROWS && bank.slots[0].state == SlotState::idle &&
                    bank.slots[1].state == SlotState::idle;
        all_done = all_done && done;
      }

      // finish the pass, clean the tags it covers and start the next
      if (pass_running && all_done) {
        pass_running = false;
        ++totals.passes;
        totals.longest_pass = std::max(totals.longest_pass, now - pass_start);
        for (Stream& stream : streams)
          while (!stream.dirty_ends.empty() && stream.dirty_ends.front() + hold <= pass_start)
            stream.dirty_ends.pop_front();
        pass_next = now + 3;
      }
      if (!pass_running && now >= pass_next) {
        pass_running = true;
        pass_start = now;
        for (Bank& bank : banks) bank.walk_row = 0;
      }
    } else {
      for (Stream& stream : streams) stream.dirty_ends.clear();
    }

    // step the engines
    for (unsigned s = 0; s < params.streams; ++s) {
      Stream& stream = streams[s];
      for (const CreditReturn& credit : stream.credits)
        if (credit.cycle == now && stream.engine && credit.epoch >= stream.epoch_base) {
          if (inputs[s].credit_count && inputs[s].credit_epoch != credit.epoch - stream.epoch_base)
            throw std::logic_error("run_crossbar: credits of two epochs in one cycle");
          inputs[s].credit_count += credit.count;
          inputs[s].credit_epoch = credit.epoch - stream.epoch_base;
        }
      if (!stream.engine) continue;
      HopOutput output;
      bool ended = stream.engine->cycle(&inputs[s], &output);
      for (unsigned grant : output.kept_grants) stream.kept[(stream.page_start + grant) % RING] = true;
      if (params.registered) {
        for (const KeptInsert& keep : output.kept_inserts)
          stream.keeps.push_back({now + 3, keep.position, keep.second, false});
        totals.kept_decisions += output.kept_inserts.size();
      }
      if (output.request) {
        Arrival arrival{};
        arrival.cycle = now + 2;
        arrival.request = true;
        arrival.entry = {output.position, output.hash, output.zero, output.epoch + stream.epoch_base};
        stream.arrivals.push_back(arrival);
      }
      if (output.epoch_change) {
        stream.last_epoch_change = now;
        stream.finish_sent = output.epoch_delay == 2;
        Arrival arrival{};
        arrival.cycle = now + output.epoch_delay;
        arrival.epoch_change = true;
        arrival.epoch = stream.engine->epoch() + stream.epoch_base;
        stream.arrivals.push_back(arrival);
      }
      if (output.skip) {
        Arrival arrival{};
        arrival.cycle = now + 2;
        arrival.skip = true;
        arrival.skip_position = output.skip_position;
        stream.arrivals.push_back(arrival);
      }
      if (ended) {
        // drop whatever the page left queued, and advance the tag at page_end
        if (!stream.finish_sent) stream.last_epoch_change = now;
        Arrival arrival{};
        arrival.cycle = now + 2;
        arrival.epoch_change = true;
        arrival.epoch = stream.epoch_base + stream.engine->epoch() + 1;
        stream.next_epoch = arrival.epoch + 1;
        stream.arrivals.push_back(arrival);
        CycleStats stats = stream.engine->finish();
        totals.store_peak = std::max(totals.store_peak, stats.store_peak);
        unsigned end = stream.page_start + stats.cycles - 1;
        stream.engine.reset();
        stream.previous_end = end;
        stream.dirty_ends.push_back(end);
        stream.end_arriving = true;
        if (dispatch) --unfinished;
        ++stream.current_tag;
        if (stream.record >= 0) {
          CrossbarPage& page = run.pages[stream.record];
          page.end = end;
          page.stats = stats;
        }
      }
      std::stable_sort(stream.arrivals.begin(), stream.arrivals.end(),
                       [](const Arrival& a, const Arrival& b) { return a.cycle < b.cycle; });
    }
    totals.cycles = now + 1;
  }

  // keep only pages that finished while every stream was loaded
  run.pages.erase(std::remove_if(run.pages.begin(), run.pages.end(),
                                 [](const CrossbarPage& page) { return page.end == 0; }),
                  run.pages.end());
  return run;
}

}  // namespace

CrossbarRun run_crossbar(const std::vector<std::vector<const uint8_t*>>& stream_pages,
                         const CrossbarParams& params) {
  return run_model(stream_pages, nullptr, 0, params);
}

CrossbarRun run_crossbar_dispatched(const std::vector<const uint8_t*>& pages, const CrossbarParams& params,
                                    unsigned frame_cycles) {
  if (pages.empty()) throw std::invalid_argument("run_crossbar: no pages to dispatch");
  std::vector<std::vector<const uint8_t*>> none(params.streams);
  return run_model(none, &pages, frame_cycles, params);
}

}  // namespace reach_lzo
