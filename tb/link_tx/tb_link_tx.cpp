// Transmit path testbench
#include "Vtb_link_tx.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdlib>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

Vtb_link_tx* top = nullptr;
std::mt19937_64 rng(1);
int passed = 0;
int failed = 0;
int errors_in_test = 0;

void error(const char* format, const std::string& detail) {
  if (errors_in_test < 8) std::printf(format, detail.c_str());
  errors_in_test++;
}

std::string fmt(const char* format, uint64_t a = 0, uint64_t b = 0, uint64_t c = 0) {
  char text[256];
  std::snprintf(text, sizeof text, format, (unsigned long long)a, (unsigned long long)b,
                (unsigned long long)c);
  return text;
}

// reference checks
uint32_t crc32_bytes(const std::vector<uint8_t>& data) {
  uint32_t state = 0xFFFFFFFFu;
  for (uint8_t byte : data) {
    state ^= byte;
    for (int step = 0; step < 8; step++) state = (state & 1) ? (state >> 1) ^ 0xEDB88320u : state >> 1;
  }
  return ~state;
}

uint16_t crc16_bytes(const uint8_t* data, int count) {
  uint16_t state = 0xFFFF;
  for (int index = 0; index < count; index++) {
    state ^= uint16_t(data[index]) << 8;
    for (int step = 0; step < 8; step++)
      state = (state & 0x8000) ? uint16_t((state << 1) ^ 0x1021) : uint16_t(state << 1);
  }
  return state;
}

uint8_t crc8_control(uint32_t data) {
  uint8_t state = 0;
  for (int bit = 31; bit >= 0; bit--) {
    bool feedback = ((state >> 7) ^ (data >> bit)) & 1;
    state = uint8_t(state << 1) ^ (feedback ? 0x07 : 0);
  }
  return state;
}

// wide port helpers
template <std::size_t N>
void put_bits(VlWide<N>& wide, int lsb, int width, uint64_t value) {
  for (int bit = 0; bit < width; bit++) {
    int position = lsb + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1) wide[position / 32] |= mask;
    else wide[position / 32] &= ~mask;
  }
}

void put_bits(QData& narrow, int lsb, int width, uint64_t value) {
  uint64_t mask = (width == 64 ? ~0ull : ((1ull << width) - 1)) << lsb;
  narrow = (narrow & ~mask) | ((value << lsb) & mask);
}

// engine and output buffer model
struct Page {
  uint32_t id = 0;
  uint8_t status = 0;
  uint16_t length = 0;
  uint32_t crc = 0;
  std::vector<uint8_t> payload;
  int parity_word = -1;
};

enum SlotState { SLOT_FREE, SLOT_POSTING, SLOT_POSTED };

struct OutputSlot {
  SlotState state = SLOT_FREE;
  Page page;
};

// The output unit's side of the completion hop: a post pulse from its
// register with the word held until the taken pulse has landed in its
// arrival register, and no further post before that.
struct Engine {
  OutputSlot slot[2];
  int post_slot = 0;
  int fill_slot = 0;
  bool waiting = false;
  bool taken_arrived = false;
  bool post = false;
  Page word;
  int word_slot = 0;
  unsigned posts = 0;
  unsigned takens = 0;
};

Engine engines[8];
uint32_t next_page_id = 0x1000;
std::deque<uint32_t> posted_order;
std::map<uint32_t, Page> pages_by_id;
std::map<uint32_t, int> delivered;
std::vector<uint32_t> delivered_order;
std::vector<int> post_engines;

// traffic controls
double post_rate = 0.0;
int length_mode = 0;
bool all_engines_busy = false;
uint8_t busy_engines = 0;
bool hold_posts = false;
bool ready_seen_in_reset = false;
bool check_ready_in_reset = false;
bool crossing_reset_seen = false;
int corrupt_parity_next = 0;
// Hold the post high until the taken pulse lands, as a held valid would,
// to show that the queue's checks catch a page posted twice.
bool held_valid = false;

uint16_t pick_length() {
  switch (length_mode) {
    case 1: return uint16_t(rng() % 48);
    case 2: return 4096;
    case 3: return uint16_t(rng() % 300);
    case 4: {
      // every length near both ends of the range
      static int sweep = 0;
      int value = sweep < 120 ? sweep : 4096 - (sweep - 120);
      sweep = (sweep + 1) % 240;
      return uint16_t(value);
    }
    default: {
      int kind = rng() % 4;
      if (kind == 0) return uint16_t(rng() % 20);
      if (kind == 1) return 4096;
      return uint16_t(rng() % 4097);
    }
  }
}

void make_page(Engine& engine, int slot_index) {
  Page page;
  page.id = next_page_id++;
  page.length = pick_length();
  page.status = page.length == 4096 ? 1 : 0;
  page.crc = uint32_t(rng());
  page.payload.resize(page.length);
  for (auto& byte : page.payload) byte = uint8_t(rng());
  if (corrupt_parity_next > 0 && page.length > 0) {
    page.parity_word = int(rng() % ((page.length + 7) / 8));
    corrupt_parity_next--;
  }
  engine.slot[slot_index].page = page;
  engine.slot[slot_index].state = SLOT_POSTING;
  pages_by_id[page.id] = page;
}

void drive_completions() {
  uint8_t post = 0;
  uint8_t slot_bits = 0;
  for (int e = 0; e < 8; e++) {
    Engine& engine = engines[e];
    if (engine.post || (held_valid && engine.waiting)) post |= 1 << e;
    if (engine.word_slot) slot_bits |= 1 << e;
    put_bits(top->completion_page_id, 32 * e, 32, engine.word.id);
    put_bits(top->completion_status, 8 * e, 8, engine.word.status);
    put_bits(top->completion_length, 13 * e, 13, engine.word.length);
    put_bits(top->completion_crc, 32 * e, 32, engine.word.crc);
  }
  top->completion_post = post;
  top->completion_slot = slot_bits;

  uint16_t occupied = 0;
  for (int e = 0; e < 8; e++)
    for (int s = 0; s < 2; s++)
      if (engines[e].slot[s].state != SLOT_FREE) {
        occupied |= 1 << (2 * e + s);
        put_bits(top->output_page_id, 32 * (2 * e + s), 32, engines[e].slot[s].page.id);
      }
  top->output_occupied = occupied;
}

void core_edge() {
  // sample the taken pulses and the frees before the edge
  top->eval();
  uint8_t taken = top->completion_taken;
  uint16_t frees = top->output_slot_free;
  // a post that lands in reset must not be taken in the cycle after it
  if (check_ready_in_reset && crossing_reset_seen && taken) ready_seen_in_reset = true;
  crossing_reset_seen = top->core_crossing_reset;
  if (taken & (taken - 1)) error("  error: taken pulses for two engines in one cycle %s\n", fmt("%02llx", taken));
  top->core_clk = 1;
  top->eval();

  for (int e = 0; e < 8; e++) {
    Engine& engine = engines[e];

    // the queue's taken pulse lands a cycle before the next post may go, and
    // the output units share the core reset
    if (top->core_reset) {
      engine.waiting = engine.taken_arrived = engine.post = false;
      continue;
    }
    bool can_post = !engine.waiting && !hold_posts;
    if (engine.taken_arrived) engine.waiting = false;
    engine.taken_arrived = taken & (1 << e);
    if (engine.taken_arrived) {
      engine.takens++;
      if (!engine.waiting) error("  error: taken pulse with no post waiting %s\n", fmt("engine %llu", e));
      posted_order.push_back(engine.word.id);
      post_engines.push_back(e);
    }

    // post the next finished page, its slot counted as posted from here
    engine.post = false;
    OutputSlot& posting = engine.slot[engine.post_slot];
    if (can_post && posting.state == SLOT_POSTING) {
      posting.state = SLOT_POSTED;
      engine.post = true;
      engine.waiting = true;
      engine.word = posting.page;
      engine.word_slot = engine.post_slot;
      engine.post_slot ^= 1;
      engine.posts++;
    }
    for (int s = 0; s < 2; s++)
      if (frees & (1 << (2 * e + s))) {
        if (engine.slot[s].state != SLOT_POSTED)
          error("  error: free of slot that was not posted: %s\n", fmt("engine %llu slot %llu", e, s));
        engine.slot[s].state = SLOT_FREE;
      }
    // fill free slots in strict alternation
    OutputSlot& next = engine.slot[engine.fill_slot];
    bool want = all_engines_busy || (busy_engines >> e & 1) ||
                std::uniform_real_distribution<double>(0, 1)(rng) < post_rate;
    if (next.state == SLOT_FREE && want) {
      make_page(engine, engine.fill_slot);
      engine.fill_slot ^= 1;
    }
  }
  drive_completions();
  top->eval();
}

// output buffer read port, data two cycles after the enable
struct PortRead {
  bool pending = false;
  int engine = 0;
  int slot = 0;
  int address = 0;
};
PortRead read_taken;
PortRead read_copied;

// the output buffer's parity flag follows its data by a cycle
uint8_t parity_flag = 0;

void tx_read_port() {
  for (int word = 0; word < 16; word++) top->output_read_data[word] = 0;
  top->output_read_parity_error = parity_flag;
  parity_flag = 0;
  if (!read_copied.pending) return;
  const Page& page = engines[read_copied.engine].slot[read_copied.slot].page;
  uint64_t data = 0;
  for (int byte = 0; byte < 8; byte++) {
    size_t position = size_t(read_copied.address) * 8 + byte;
    uint64_t value = position < page.payload.size() ? page.payload[position] : uint8_t(rng());
    data |= value << (8 * byte);
  }
  top->output_read_data[2 * read_copied.engine] = uint32_t(data);
  top->output_read_data[2 * read_copied.engine + 1] = uint32_t(data >> 32);
  if (page.parity_word == read_copied.address) parity_flag = uint8_t(1 << read_copied.engine);
}

// link word decoder
enum DecodeState { OUTSIDE, IN_COMPLETION, IN_RESYNC };
DecodeState decode_state = OUTSIDE;
std::vector<uint8_t> frame_bytes;
int frame_words = 0;
int frame_words_expected = 0;
std::vector<uint32_t> resync_entries;
std::vector<std::vector<uint32_t>> resync_frames;
int training_words = 0;
int locked_training_words = 0;
int last_sequence = -1;
int sequence_errors = 0;
int linkup_words = 0;
uint32_t last_linkup_payload = 0;
int idle_words = 0;
int last_idle_credit = -1;
int frames_started = 0;
int frames_cut = 0;
int frames_good = 0;
int frames_parity = 0;
int bad_words = 0;
bool expect_cut = false;
uint64_t tx_cycle = 0;
uint64_t last_start_cycle = 0;

bool is_training(uint64_t word) {
  int nibble = word & 15;
  for (int lane = 1; lane < 10; lane++)
    if (int((word >> (4 * lane)) & 15) != nibble) return false;
  return true;
}

void finish_completion(uint64_t word) {
  int code = int(word >> 32);
  uint32_t crc = uint32_t(word);
  const uint8_t* header = frame_bytes.data();
  uint32_t id = header[0] | header[1] << 8 | header[2] << 16 | uint32_t(header[3]) << 24;
  uint16_t length = uint16_t(header[6] | header[7] << 8);
  uint16_t header_crc = uint16_t(header[14] | header[15] << 8);
  if (crc16_bytes(header, 14) != header_crc) error("  error: header CRC-16 mismatch %s\n", fmt("page %llx", id));
  auto found = pages_by_id.find(id);
  if (found == pages_by_id.end()) {
    error("  error: completion for unknown page %s\n", fmt("%llx", id));
    return;
  }
  const Page& page = found->second;
  uint32_t page_crc = header[8] | header[9] << 8 | header[10] << 16 | uint32_t(header[11]) << 24;
  if (length != page.length || header[4] != page.status || page_crc != page.crc)
    error("  error: header fields differ %s\n", fmt("page %llx length %llu expected %llu", id, length, page.length));
  std::vector<uint8_t> payload(frame_bytes.begin() + 16, frame_bytes.begin() + 16 + length);
  for (size_t index = 16 + length; index < frame_bytes.size(); index++)
    if (frame_bytes[index] != 0) error("  error: padding not zero %s\n", fmt("page %llx", id));
  if (page.parity_word >= 0) {
    frames_parity++;
    if (code != 0xE1) error("  error: parity error not reported %s\n", fmt("page %llx code %llx", id, code));
  } else {
    if (code != 0xE0) error("  error: bad end code %s\n", fmt("page %llx code %llx", id, code));
    if (payload != page.payload) error("  error: payload differs %s\n", fmt("page %llx", id));
    if (crc != crc32_bytes(payload))
      error("  error: payload CRC-32 differs %s\n", fmt("page %llx got %llx want %llx", id, crc, crc32_bytes(payload)));
  }
  delivered[id]++;
  delivered_order.push_back(id);
  frames_good++;
}

void decode(uint64_t word) {
  int code = int(word >> 32);
  switch (decode_state) {
    case OUTSIDE: {
      if (is_training(word)) {
        int sequence = word & 7;
        if (last_sequence >= 0 && sequence != ((last_sequence + 1) & 7)) {
          sequence_errors++;
          if (getenv("TB_DEBUG")) std::printf("sequence %d after %d at %llu\n", sequence, last_sequence, (unsigned long long)tx_cycle);
        }
        last_sequence = sequence;
        training_words++;
        if (word & 8) locked_training_words++;
        return;
      }
      last_sequence = -1;
      uint32_t code_and_payload = uint32_t(word >> 8);
      if (crc8_control(code_and_payload) != uint8_t(word)) {
        bad_words++;
        error("  error: word outside a frame is neither training nor control %s\n", fmt("%010llx", word));
        return;
      }
      uint32_t payload = code_and_payload & 0xFFFFFF;
      if (code == 0x5C) {
        idle_words++;
        last_idle_credit = int(payload & 0xFFF);
      } else if (code == 0x3C) {
        linkup_words++;
        last_linkup_payload = payload;
      } else if (code == 0xFB && payload == 0x02) {
        decode_state = IN_COMPLETION;
        frame_bytes.clear();
        frame_words = 0;
        frame_words_expected = -1;
        frames_started++;
        if (getenv("TB_DEBUG")) std::printf("start gap %llu\n", (unsigned long long)(tx_cycle - last_start_cycle));
        last_start_cycle = tx_cycle;
      } else if (code == 0xFB && payload == 0x03) {
        decode_state = IN_RESYNC;
        resync_entries.clear();
        frame_bytes.clear();
      } else {
        bad_words++;
        error("  error: unexpected control word %s\n", fmt("%010llx", word));
      }
      return;
    }
    case IN_COMPLETION: {
      if (expect_cut && is_training(word)) {
        frames_cut++;
        decode_state = OUTSIDE;
        last_sequence = int(word & 7);
        return;
      }
      if (frame_words_expected >= 0 && frame_words == frame_words_expected) {
        finish_completion(word);
        decode_state = OUTSIDE;
        return;
      }
      for (int byte = 0; byte < 5; byte++) frame_bytes.push_back(uint8_t(word >> (8 * byte)));
      frame_words++;
      if (frame_bytes.size() >= 16 && frame_words_expected < 0) {
        int length = frame_bytes[6] | frame_bytes[7] << 8;
        if (length > 4096) {
          error("  error: length out of range %s\n", fmt("%llu", length));
          length = 0;
        }
        frame_words_expected = (16 + length + 4) / 5;
      }
      return;
    }
    case IN_RESYNC: {
      if (expect_cut && is_training(word)) {
        decode_state = OUTSIDE;
        return;
      }
      if (code == 0x7C) {
        resync_entries.push_back(uint32_t(word));
        for (int byte = 0; byte < 5; byte++) frame_bytes.push_back(uint8_t(word >> (8 * byte)));
        return;
      }
      if (code != 0xE0) error("  error: resync frame ends with %s\n", fmt("%010llx", word));
      if (uint32_t(word) != crc32_bytes(frame_bytes))
        error("  error: resync CRC-32 differs %s\n", fmt("got %llx want %llx", uint32_t(word), crc32_bytes(frame_bytes)));
      resync_frames.push_back(resync_entries);
      decode_state = OUTSIDE;
      return;
    }
  }
}

void tx_edge() {
  top->eval();
  bool enable = top->output_read_enable != 0;
  int engine = 0;
  for (int e = 0; e < 8; e++)
    if (top->output_read_enable & (1 << e)) engine = e;
  int slot = top->output_read_slot;
  int address = top->output_read_address;
  top->tx_clk = 1;
  top->eval();
  tx_cycle++;
  read_copied = read_taken;
  read_taken = PortRead{enable, engine, slot, address};
  tx_read_port();
  top->eval();
  // words sent in reset carry no sequence
  if (top->tx_crossing_reset) last_sequence = -1;
  else decode(top->tx_word);
}

// clocks with jitter and drift
struct Clock {
  uint64_t next_edge = 0;
  uint32_t half_period = 0;
  uint32_t jitter = 0;
  bool high = false;
};
Clock core_clock;
Clock tx_clock;
uint64_t now_ps = 0;

void step() {
  Clock* clock = core_clock.next_edge <= tx_clock.next_edge ? &core_clock : &tx_clock;
  now_ps = clock->next_edge;
  bool rising = !clock->high;
  if (clock == &core_clock) {
    if (rising) core_edge();
    else { top->core_clk = 0; top->eval(); }
  } else {
    if (rising) tx_edge();
    else { top->tx_clk = 0; top->eval(); }
  }
  clock->high = rising;
  clock->next_edge += clock->half_period + (clock->jitter ? rng() % clock->jitter : 0);
}

void run_tx_cycles(uint64_t count) {
  uint64_t target = tx_cycle + count;
  while (tx_cycle < target) step();
}

bool run_until(const std::function<bool()>& condition, uint64_t limit) {
  uint64_t target = tx_cycle + limit;
  while (tx_cycle < target) {
    step();
    if (condition()) return true;
  }
  return false;
}

// Drive the resets as the top level does. Both are asserted together and
// each is released on its own clock.
void reset_assert(bool core, bool transmit) {
  top->core_crossing_reset = 1;
  top->tx_crossing_reset = 1;
  if (core) {
    top->core_reset = 1;
    top->tx_core_reset = 1;
  }
  (void)transmit;
  top->eval();
}

void reset_release() {
  // release each side on a falling edge of its own clock
  bool core_done = false;
  bool tx_done = false;
  while (!core_done || !tx_done) {
    Clock* clock = core_clock.next_edge <= tx_clock.next_edge ? &core_clock : &tx_clock;
    bool falling = clock->high;
    step();
    if (falling && clock == &core_clock && !core_done) {
      top->core_reset = 0;
      top->core_crossing_reset = 0;
      top->eval();
      core_done = true;
    }
    if (falling && clock == &tx_clock && !tx_done) {
      top->tx_crossing_reset = 0;
      top->tx_core_reset = 0;
      top->eval();
      tx_done = true;
    }
  }
}

void model_core_reset() {
  for (auto& engine : engines) engine = Engine();
  posted_order.clear();
  drive_completions();
}

void link_up_levels(bool up) {
  top->rx_trained = up;
  top->host_trained = up;
}

bool wait_link_up(uint64_t limit) {
  return run_until([] { return top->link_up != 0; }, limit);
}

bool drained() {
  for (auto& engine : engines) {
    if (engine.waiting) return false;
    for (auto& slot : engine.slot)
      if (slot.state != SLOT_FREE) return false;
  }
  return decode_state == OUTSIDE;
}

void begin_test(const char* name) {
  std::printf("test: %s\n", name);
  errors_in_test = 0;
}

void end_test(const char* name, bool condition) {
  if (!condition && errors_in_test == 0) errors_in_test = 1;
  if (errors_in_test == 0) {
    passed++;
    std::printf("  pass: %s\n", name);
  } else {
    failed++;
    std::printf("  FAIL: %s (%d errors)\n", name, errors_in_test);
  }
}

void check(bool condition, const std::string& what) {
  if (!condition) error("  error: %s\n", what);
}

// tests
void test_training_and_resync() {
  begin_test("training, LINKUP and the resync frame");
  top->credit_count = 16;
  top->header_count = 0x2A5;
  top->rx_trained = 0;
  top->host_trained = 0;
  run_tx_cycles(40);
  check(training_words >= 35 && locked_training_words == 0, fmt("unlocked training words, %llu seen", training_words));
  check(sequence_errors == 0, "training sequence advances by one");

  top->rx_trained = 1;
  run_tx_cycles(40);
  check(locked_training_words >= 30, fmt("locked training words once the receiver is trained, %llu", locked_training_words));
  check(linkup_words == 0, "no LINKUP while the host is untrained");

  uint16_t occupied = 0;
  std::vector<uint32_t> expected;
  for (int index = 0; index < 16; index++)
    if (rng() % 2) {
      occupied |= 1 << index;
      uint32_t id = uint32_t(rng());
      put_bits(top->input_page_id, 32 * index, 32, id);
      expected.push_back(id);
    }
  top->input_occupied = occupied;
  top->eval();
  top->host_trained = 1;
  check(wait_link_up(2000), "link comes up");
  run_tx_cycles(20);
  check(linkup_words == 1, fmt("one LINKUP word, %llu seen", linkup_words));
  check(last_linkup_payload == ((0x2A5u << 12) | 16), fmt("LINKUP payload %llx", last_linkup_payload));
  check(resync_frames.size() == 1 && resync_frames.back() == expected,
        fmt("resync frame lists the %llu occupied slots", expected.size()));
  check(idle_words > 5 && last_idle_credit == 16, "IDLE words carry the credit count");

  // an empty snapshot still gives a resync frame
  top->input_occupied = 0;
  link_up_levels(false);
  run_tx_cycles(30);
  link_up_levels(true);
  check(wait_link_up(2000), "link comes up again");
  run_tx_cycles(10);
  check(resync_frames.size() == 2 && resync_frames.back().empty(), "empty resync frame");
  end_test("training, LINKUP and the resync frame", true);
}

void test_frames(const char* name, int mode, int count) {
  begin_test(name);
  length_mode = mode;
  post_rate = 0.05;
  size_t start = delivered_order.size();
  size_t posted_start = posted_order.size();
  uint32_t first_id = next_page_id;
  while (next_page_id < first_id + uint32_t(count)) run_tx_cycles(100);
  post_rate = 0;
  check(run_until(drained, 400000), "all frames delivered");
  std::vector<uint32_t> expected(posted_order.begin() + posted_start, posted_order.end());
  std::vector<uint32_t> got(delivered_order.begin() + start, delivered_order.end());
  check(got == expected, fmt("frames in posting order, %llu sent, %llu posted", got.size(), expected.size()));
  for (uint32_t id = first_id; id < next_page_id; id++)
    if (delivered[id] != 1) error("  error: page delivered %s\n", fmt("%llx %llu times", id, delivered[id]));
  std::printf("  %zu frames checked\n", got.size());
  end_test(name, true);
}

void test_fairness() {
  begin_test("fair arbitration with eight posters");
  length_mode = 1;
  size_t start = post_engines.size();
  all_engines_busy = true;
  run_tx_cycles(6000);
  all_engines_busy = false;
  check(run_until(drained, 200000), "queue drains");
  // every window of eight posts while all were busy holds each engine once
  int windows = 0;
  int unfair = 0;
  for (size_t index = start + 16; index + 8 < post_engines.size() - 16; index += 8) {
    std::set<int> seen(post_engines.begin() + index, post_engines.begin() + index + 8);
    windows++;
    if (seen.size() != 8) unfair++;
  }
  check(windows > 10, fmt("enough posts, %llu windows", windows));
  check(unfair == 0, fmt("rotating grants, %llu unfair windows", unfair));
  std::printf("  %d windows of eight posts checked\n", windows);
  end_test("fair arbitration with eight posters", true);
}

// Every page of the test delivered exactly once, and every post answered by
// exactly one taken pulse
void check_outcomes(uint32_t first_id, const unsigned* posts_before, const unsigned* takens_before) {
  int missing = 0;
  int doubled = 0;
  for (uint32_t id = first_id; id < next_page_id; id++) {
    if (delivered[id] == 0) missing++;
    if (delivered[id] > 1) doubled++;
  }
  check(missing == 0, fmt("every page delivered, %llu missing", missing));
  check(doubled == 0, fmt("no page delivered twice, %llu doubled", doubled));
  for (int e = 0; e < 8; e++) {
    unsigned posts = engines[e].posts - posts_before[e];
    unsigned takens = engines[e].takens - takens_before[e];
    if (posts != takens) error("  error: posts and taken pulses differ %s\n", fmt("engine %llu: %llu posts, %llu taken", e, posts, takens));
  }
}

void test_back_to_back() {
  begin_test("one engine posting back to back");
  length_mode = 1;
  uint32_t first_id = next_page_id;
  unsigned posts_before[8], takens_before[8];
  for (int e = 0; e < 8; e++) posts_before[e] = engines[e].posts, takens_before[e] = engines[e].takens;
  size_t start = delivered_order.size();
  size_t posted_start = posted_order.size();
  busy_engines = 1 << 2;
  run_tx_cycles(20000);
  busy_engines = 0;
  check(run_until(drained, 200000), "queue drains");
  unsigned posts = engines[2].posts - posts_before[2];
  check(posts > 50, fmt("engine 2 posted %llu pages", posts));
  std::vector<uint32_t> expected(posted_order.begin() + posted_start, posted_order.end());
  std::vector<uint32_t> got(delivered_order.begin() + start, delivered_order.end());
  check(got == expected, fmt("frames in posting order, %llu sent, %llu posted", got.size(), expected.size()));
  check_outcomes(first_id, posts_before, takens_before);
  std::printf("  %u pages posted by one engine\n", posts);
  end_test("one engine posting back to back", true);
}

void test_all_at_once() {
  begin_test("eight engines posting in one cycle");
  length_mode = 1;
  uint32_t first_id = next_page_id;
  unsigned posts_before[8], takens_before[8];
  for (int e = 0; e < 8; e++) posts_before[e] = engines[e].posts, takens_before[e] = engines[e].takens;
  int rounds = 0;
  int together = 0;
  for (int round = 0; round < 20; round++) {
    // fill both slots of every engine with the posts held, then let them go
    check(run_until(drained, 200000), "drained before the round");
    hold_posts = true;
    all_engines_busy = true;
    run_until([] {
      for (auto& engine : engines)
        if (engine.slot[0].state != SLOT_POSTING || engine.slot[1].state != SLOT_POSTING) return false;
      return true;
    }, 2000);
    all_engines_busy = false;
    hold_posts = false;
    run_until([] { return top->completion_post != 0; }, 100);
    if (top->completion_post == 0xFF) together++;
    rounds++;
  }
  check(run_until(drained, 400000), "queue drains");
  check(together == rounds, fmt("all eight posted in one cycle in %llu of %llu rounds", together, rounds));
  check_outcomes(first_id, posts_before, takens_before);
  std::printf("  %d rounds of eight posts in one cycle, %u pages\n", together, next_page_id - first_id);
  end_test("eight engines posting in one cycle", true);
}

// the completion frame spacing that the specification's page cap is derived from
constexpr double FRAME_SPACING = 839.0;

void test_throughput() {
  begin_test("back-to-back full-size frames");
  length_mode = 2;
  all_engines_busy = true;
  run_until([] { return decode_state == IN_COMPLETION; }, 20000);
  run_until([] { return decode_state == OUTSIDE; }, 2000);
  int frames_before = frames_started;
  run_until([] { return decode_state == IN_COMPLETION; }, 2000);
  uint64_t cycle_before = last_start_cycle;
  run_tx_cycles(20000);
  int frames = frames_started - frames_before - 1;
  all_engines_busy = false;
  double per_frame = double(last_start_cycle - cycle_before) / frames;
  std::printf("  %d frames, %.1f cycles from start to start against 825 words\n", frames, per_frame);
  check(per_frame <= FRAME_SPACING, fmt("full-size frames at most %llu cycles apart, the spacing of the latency cap",
                                        uint64_t(FRAME_SPACING)));
  check(run_until(drained, 400000), "drained");
  end_test("back-to-back full-size frames", true);
}

void test_parity() {
  begin_test("end word 0xE1 on a parity error");
  int parity_before = frames_parity;
  length_mode = 3;
  corrupt_parity_next = 3;
  post_rate = 0.02;
  run_until([] { return corrupt_parity_next == 0; }, 100000);
  post_rate = 0;
  check(run_until(drained, 100000), "drained");
  check(frames_parity - parity_before == 3, fmt("three parity frames seen, %llu", frames_parity - parity_before));
  end_test("end word 0xE1 on a parity error", true);
}

void test_xon() {
  begin_test("XON back-pressure");
  length_mode = 1;
  top->host_xon = 0;
  int started = frames_started;
  post_rate = 0.2;
  run_tx_cycles(3000);
  post_rate = 0;
  check(frames_started == started, "no frame starts while XON is clear");
  check(top->link_up, "link stays up");
  int idles = idle_words;
  run_tx_cycles(100);
  check(idle_words - idles >= 95, "IDLE words continue");
  top->host_xon = 1;
  check(run_until(drained, 100000), "frames resume with XON");
  check(frames_started > started, "frames sent after XON");
  end_test("XON back-pressure", true);
}

void test_credits() {
  begin_test("credit count in IDLE words");
  bool good = true;
  for (int round = 0; round < 5; round++) {
    int value = int(rng() % 4096);
    top->credit_count = value;
    run_tx_cycles(20);
    if (last_idle_credit != value) good = false;
  }
  check(good, "IDLE credit follows the count");
  end_test("credit count in IDLE words", true);
}

void test_cut_frame() {
  begin_test("cut frame resent after resync");
  length_mode = 2;
  post_rate = 0;
  size_t start = delivered_order.size();
  make_page(engines[3], engines[3].fill_slot);
  engines[3].fill_slot ^= 1;
  uint32_t id = next_page_id - 1;
  drive_completions();
  check(run_until([] { return decode_state == IN_COMPLETION && frame_bytes.size() > 400; }, 20000),
        "frame under way");
  int cut_before = frames_cut;
  expect_cut = true;
  top->host_trained = 0;
  run_tx_cycles(50);
  check(frames_cut == cut_before + 1, "frame cut by the link event");
  check(engines[3].slot[0].state == SLOT_POSTED || engines[3].slot[1].state == SLOT_POSTED, "slot still held");
  size_t resyncs = resync_frames.size();
  top->host_trained = 1;
  check(wait_link_up(2000), "link back up");
  expect_cut = false;
  check(run_until(drained, 50000), "page completes after resync");
  check(resync_frames.size() == resyncs + 1, "resync frame sent");
  if (resync_frames.size() == resyncs + 1) {
    auto& entries = resync_frames.back();
    check(std::find(entries.begin(), entries.end(), id) != entries.end(), "cut page listed in the resync frame");
  }
  check(delivered_order.size() == start + 1 && delivered[id] == 1, "page sent again in full, once");
  end_test("cut frame resent after resync", true);
}

void traffic_reset(const char* name, bool core) {
  begin_test(name);
  length_mode = 0;
  post_rate = 0.05;
  uint32_t first_id = next_page_id;
  run_tx_cycles(3000 + rng() % 1000);
  // reset in mid-frame
  run_until([] { return decode_state == IN_COMPLETION; }, 20000);
  run_tx_cycles(rng() % 300);
  expect_cut = true;
  check_ready_in_reset = true;
  ready_seen_in_reset = false;
  reset_assert(core, !core);
  std::set<uint32_t> lost;
  if (core) {
    for (auto& engine : engines)
      for (auto& slot : engine.slot)
        if (slot.state != SLOT_FREE) lost.insert(slot.page.id);
    model_core_reset();
  }
  run_tx_cycles(20);
  // keep a completion waiting across the release
  reset_release();
  check(!ready_seen_in_reset, "no completion accepted in reset");
  check(wait_link_up(5000), "link comes back after the reset");
  expect_cut = false;
  run_tx_cycles(3000);
  post_rate = 0;
  check(run_until(drained, 400000), "traffic drains");
  check_ready_in_reset = false;
  int missing = 0;
  int doubled = 0;
  for (uint32_t id = first_id; id < next_page_id; id++) {
    if (lost.count(id)) {
      if (delivered[id] > 1) doubled++;
      continue;
    }
    if (delivered[id] == 0) missing++;
    if (delivered[id] > 1) doubled++;
  }
  check(missing == 0, fmt("every kept page delivered, %llu missing", missing));
  check(doubled == 0, fmt("no page delivered twice, %llu doubled", doubled));
  std::printf("  %zu pages lost with the core, %u pages checked\n", lost.size(), next_page_id - first_id);
  end_test(name, true);
}

void test_first_cycle_after_reset() {
  begin_test("access in the first cycle after a reset ends");
  post_rate = 0;
  length_mode = 1;
  reset_assert(false, true);
  check_ready_in_reset = true;
  ready_seen_in_reset = false;
  // a completion is already waiting when the reset ends
  make_page(engines[5], engines[5].fill_slot);
  engines[5].fill_slot ^= 1;
  uint32_t id = next_page_id - 1;
  drive_completions();
  run_tx_cycles(10);
  expect_cut = true;
  reset_release();
  check(!ready_seen_in_reset, "not accepted during reset");
  check(wait_link_up(5000), "link up");
  expect_cut = false;
  check(run_until(drained, 50000), "completion accepted and sent");
  check(delivered[id] == 1, "page delivered once");
  check_ready_in_reset = false;
  end_test("access in the first cycle after a reset ends", true);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  for (int index = 1; index < argc; index++) {
    if (std::string(argv[index]).rfind("+seed=", 0) == 0) seed = std::stoull(argv[index] + 6);
    if (std::string(argv[index]) == "+held_valid") held_valid = true;
  }
  rng.seed(seed);
  std::printf("link_tx testbench, seed %llu%s\n", (unsigned long long)seed,
              held_valid ? ", posts held until taken" : "");

  top = new Vtb_link_tx;
  core_clock = {0, 6667, 400, false};
  tx_clock = {1234, 4000, 150, false};
  top->core_reset = 1;
  top->core_crossing_reset = 1;
  top->tx_crossing_reset = 1;
  top->tx_core_reset = 1;
  top->host_xon = 1;
  top->eval();
  drive_completions();
  run_tx_cycles(10);
  reset_release();

  test_training_and_resync();
  test_frames("frame format, short payloads", 1, 300);
  test_frames("frame format, mixed payloads", 0, 120);
  test_frames("frame format, lengths 0 to 119 and 3977 to 4096", 4, 240);
  test_credits();
  test_fairness();
  test_back_to_back();
  test_all_at_once();
  test_throughput();
  test_parity();
  test_xon();
  test_cut_frame();

  // a slower core clock against the same transmit clock
  core_clock.half_period = 5000;
  core_clock.jitter = 900;
  test_frames("Gray FIFO crossing, core at 100 MHz with jitter", 3, 200);
  core_clock.half_period = 6667;
  core_clock.jitter = 400;

  traffic_reset("transmit reset alone in mid-traffic", false);
  traffic_reset("core reset alone in mid-traffic", true);
  test_first_cycle_after_reset();

  check(bad_words == 0, "no illegal words outside frames");
  std::printf("%d passed, %d failed\n", passed, failed);
  delete top;
  return failed == 0 ? 0 : 1;
}
