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
constexpr unsigned TAGS = 8;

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
};

}  // namespace

CrossbarRun run_crossbar(const std::vector<std::vector<const uint8_t*>>& stream_pages,
                         const CrossbarParams& params) {
  const CycleParams& engine_params = params.engine;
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
    if (list.empty()) throw std::invalid_argument("run_crossbar: a stream has no pages");

  CrossbarRun run;
  CrossbarTotals& totals = run.totals;
  std::vector<Stream> streams(params.streams);
  std::vector<Bank> banks(params.banks);
  unsigned pass_start = 0;
  bool pass_running = true;
  unsigned pass_next = 0;
  unsigned unfinished = params.streams;

  auto bank_of = [&](unsigned stream, unsigned hash) {
    if (params.shared_bank_streams >> stream & 1) return params.shared_bank;
    return (hash & 15u) ^ ((2 * stream) & 15u);
  };
  auto row_of = [&](unsigned stream, unsigned hash) { return (stream << 7) | (hash >> 4); };
  auto table_ready = [&](const Stream& s) { return s.dirty_ends.size() < TAGS; };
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
      unsigned arrival = (stream.started_pages * params.streams + s) * params.page_interval;
      if (now < arrival) continue;
      if (!table_ready(stream)) {
        ++stream.table_wait;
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
          bank.tag[booking.row] = static_cast<uint8_t>(booking.tag);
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

    // grant round-robin from the stream after the one granted last, head before second
    std::vector<bool> requested(params.banks, false);
    std::vector<unsigned> lookups_granted(params.banks, 0);
    for (unsigned b = 0; b < params.banks; ++b) {
      Bank& bank = banks[b];
      unsigned used = booked[b] + bank.reserved;
      unsigned free = used >= params.ports ? 0 : params.ports - used;
      unsigned phase = params.registered ? (now + 1) % 2 : 0;
      unsigned& pointer = params.registered ? bank.phase_pointer[phase] : bank.pointer;
      bool& priority_valid = params.registered ? bank.phase_valid[phase] : bank.priority_valid;
      unsigned first = priority_valid ? (pointer + 1) % params.streams : 0;
      int last = -1;
      for (unsigned k = 0; k < params.streams && bank_streams[b]; ++k) {
        unsigned s = (first + k) % params.streams;
        if (!(bank_streams[b] >> s & 1)) continue;
        for (int index : {head_request[s], second_request[s]}) {
          if (index < 0 || requests[index].bank != b) continue;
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
    if (params.sweep) {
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

}  // namespace reach_lzo
