// Output unit testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Voutput_unit.h"
#include "Voutput_unit___024root.h"
#include "reach_lzo/corpus.hpp"
#include "reach_lzo/model.hpp"
#include "verilated.h"

using reach_lzo::Command;

namespace {

constexpr unsigned PAGE = reach_lzo::PAGE_BYTES;

// One page as the engine hands it over, with what must come back
struct Page {
  std::string name;
  std::vector<uint8_t> bytes;
  uint32_t id = 0;
  unsigned threshold = 4096;
  uint8_t status = 0;
  int literal_parity_byte = -1;
  int engine_error_at = -1;
  int output_flip_word = -1;

  std::vector<Command> commands;
  uint8_t expect_status = 0;
  std::vector<uint8_t> expect_payload;
  uint32_t crc = 0;

  // observed
  bool completed = false;
  bool counted = false;
  bool lost = false;
  bool read_back = false;
  bool failed = false;
  bool aborted = false;
  bool read_parity_seen = false;
  uint64_t start_cycle = 0;
  uint64_t completion_cycle = 0;
  std::string why;
};

struct Options {
  uint64_t seed = 1;
  bool long_run = false;
  std::string cases_dir;
  std::string only;
};

struct GroupResult {
  std::string name;
  unsigned passed = 0;
  unsigned failed = 0;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : rng_(seed) {
    dut_ = std::make_unique<Voutput_unit>();
    root_ = dut_->rootp;
  }
#ifdef OUTPUT_LOCKSTEP
  // run the final blocks, where the lock-step reference reports
  ~Bench() { dut_->final(); }
#endif

  std::mt19937_64& rng() { return rng_; }

  // Behaviour knobs, set per group
  double command_gap_chance = 0.3;
  unsigned command_gap_max = 4;
  double grant_chance = 0.7;
  double completion_ready_chance = 0.7;
  unsigned free_delay_max = 60;
  double tx_gap_chance = 0.2;
  bool paced_engine = false;
  size_t event_outstanding = 1;

  // Reset both domains, then let them settle
  void reset() {
    dut_->core_reset = 1;
    dut_->tx_reset = 1;
    clear_inputs();
    for (int i = 0; i < 8; i++) {
      step_core_raw();
      step_tx_raw();
    }
    dut_->core_reset = 0;
    dut_->tx_reset = 0;
    for (int i = 0; i < 4; i++) {
      step_core_raw();
      step_tx_raw();
    }
    engine_ = EngineState();
    read_pipe_.clear();
    read_pipe_.resize(1);
    slot_busy_[0] = slot_busy_[1] = false;
    slot_page_[0] = slot_page_[1] = nullptr;
    output_held_[0] = output_held_[1] = false;
    frees_.clear();
    tx_queue_.clear();
    tx_ = TxState();
    queue_ = QueueState();
  }

  // Run a list of pages through the unit until every one is read back. The
  // event, if any, runs once after its cycle, with enough pages outstanding.
  void run(std::vector<Page>& pages, uint64_t cycle_limit, uint64_t event_cycle = 0,
           std::function<void()> event = nullptr) {
    pages_ = &pages;
    next_page_ = 0;
    next_completion_ = 0;
    pages_done_ = 0;
    outstanding_.clear();
    uint64_t start = core_cycle_;
    bool event_done = !event;
    while (pages_done_ < pages.size()) {
      advance();
      if (!event_done && core_cycle_ - start >= event_cycle && outstanding_.size() >= event_outstanding) {
        event_done = true;
        event();
      }
      if (core_cycle_ - start > cycle_limit) {
        for (Page& page : pages)
          if (!page.read_back && !page.lost) fail(page, "stuck: no completion within the cycle limit");
        break;
      }
    }
    pages_ = nullptr;
  }

  // A transmit reset empties the completion queue, so the unit posts every
  // page it still holds again.
  void transmit_reset() {
    std::printf("  transmit reset at core cycle %llu with %zu pages outstanding\n",
                static_cast<unsigned long long>(core_cycle_), outstanding_.size());
    dut_->tx_reset = 1;
    dut_->completion_repost = 1;
    dut_->output_read_enable = 0;
    dut_->eval();
    transmit_reset_cycles_ = 6;
    repost_cycles_ = 3;
    // a post in its register now reaches a queue that was just emptied
    if (dut_->completion_post) drop_post_ = true;
    for (size_t index : outstanding_) {
      Page& page = (*pages_)[index];
      if (page.read_back) pages_done_--;
      page.completed = false;
      page.read_back = false;
      page.read_parity_seen = false;
    }
    if (!outstanding_.empty()) next_completion_ = outstanding_.front();
    outstanding_.clear();
    tx_queue_.clear();
    tx_ = TxState();
    flag_page_ = nullptr;
    read_taken_ = false;
    frees_.clear();
    output_held_[0] = output_held_[1] = false;
  }

  // A core reset loses every page in the unit. Pages not yet read back are
  // dropped, and the engine starts the next page at once.
  void core_reset() {
    std::printf("  core reset at core cycle %llu\n", static_cast<unsigned long long>(core_cycle_));
    dut_->core_reset = 1;
    dut_->tx_reset = 1;
    clear_inputs();
    for (int i = 0; i < 4; i++) {
      step_core_raw();
      step_tx_raw();
    }
    dut_->core_reset = 0;
    dut_->tx_reset = 0;
    dut_->eval();
    for (size_t index = 0; index < next_page_; index++) {
      Page& page = (*pages_)[index];
      if (!page.read_back) {
        page.lost = true;
        pages_done_++;
      }
    }
    // a counter pulse still in its register is lost with the reset
    expect_page_out = count_page_out;
    expect_raw = count_raw;
    expect_parity = count_parity;
    expect_bytes = count_bytes;
    next_completion_ = next_page_;
    outstanding_.clear();
    engine_ = EngineState();
    read_pipe_.assign(1, Read());
    slot_busy_[0] = slot_busy_[1] = false;
    slot_page_[0] = slot_page_[1] = nullptr;
    output_held_[0] = output_held_[1] = false;
    frees_.clear();
    tx_queue_.clear();
    tx_ = TxState();
    queue_ = QueueState();
    flag_page_ = nullptr;
    read_taken_ = false;
  }

  uint64_t core_cycle() const { return core_cycle_; }

  // counter pulses seen since construction
  uint64_t count_page_out = 0, count_raw = 0, count_parity = 0, count_bytes = 0;
  uint64_t expect_page_out = 0, expect_raw = 0, expect_parity = 0, expect_bytes = 0;
  unsigned bench_errors = 0;
  // commands taken on consecutive cycles
  uint64_t longest_take_run = 0;

 private:
  // The engine stand-in sends from its output register against eight
  // credits, and each take lands in its arrival register and is counted a
  // cycle later, as in the engine.
  static constexpr unsigned COMMAND_CREDITS = 8;

  struct EngineState {
    int page = -1;             // index of the page the engine works on
    bool open = false;         // page started and not ended
    size_t command = 0;        // next command to send
    size_t taken = 0;          // commands of the page taken by the unit
    unsigned gap = 0;          // idle cycles before the next action
    unsigned credits = COMMAND_CREDITS;
    bool taken_arrived = false;
    unsigned sends_after_abort = 0;
  };

  // The completion queue stand-in answers every post with one taken pulse,
  // no sooner than the queue itself does.
  struct QueueState {
    bool owed = false;          // a post waits for its taken pulse
    unsigned wait = 0;          // cycles before the pulse may be sent
    uint32_t id = 0;            // the word of the post, held until the pulse
    uint8_t status = 0;
    unsigned length = 0;
    uint32_t crc = 0;
    int slot = 0;
  };

  struct TxState {
    Page* page = nullptr;
    int slot = 0;
    unsigned words = 0;
    unsigned next_word = 0;
    unsigned draining = 0;
    std::vector<uint8_t> received;
  };

  struct Read {
    bool valid = false;
    int slot = 0;
    unsigned word = 0;
  };

  void clear_inputs() {
    dut_->page_start = 0;
    dut_->page_error = 0;
    dut_->command_valid = 0;
    dut_->literal_read_ready = 0;
    dut_->literal_read_data = 0;
    dut_->literal_read_parity_error = 0;
    dut_->completion_taken = 0;
    dut_->output_slot_free = 0;
    dut_->output_read_enable = 0;
    dut_->completion_repost = 0;
  }

  void step_core_raw() {
    dut_->core_clk = 1;
    dut_->eval();
    dut_->core_clk = 0;
    dut_->eval();
  }

  void step_tx_raw() {
    dut_->tx_clk = 1;
    dut_->eval();
    dut_->tx_clk = 0;
    dut_->eval();
  }

  bool chance(double probability) {
    return std::uniform_real_distribution<double>(0.0, 1.0)(rng_) < probability;
  }
  unsigned below(unsigned bound) { return bound ? static_cast<unsigned>(rng_() % bound) : 0; }

  void fail(Page& page, const std::string& why) {
    if (!page.failed) page.why = why;
    page.failed = true;
  }

  void bench_error(const std::string& why) {
    if (bench_errors < 20) std::printf("    bench check: %s (core cycle %llu)\n", why.c_str(),
                                       static_cast<unsigned long long>(core_cycle_));
    bench_errors++;
  }

  // Core clock at 75 MHz, transmit clock at 125 MHz with a slow drift
  void advance() {
    uint64_t core_next = core_time_ + 13333;
    uint64_t tx_next = tx_time_ + 8000 + (tx_count_ % 97 == 0 ? 7 : 0);
    if (core_next <= tx_next) {
      core_time_ = core_next;
      core_edge();
    } else {
      tx_time_ = tx_next;
      tx_edge();
    }
  }

  //--------------------------------------------------------------------------
  // core clock edge

  void core_edge() {
    // sample what the cycle ending now carried
    bool command_taken = dut_->command_taken;
    take_run_ = command_taken ? take_run_ + 1 : 0;
    longest_take_run = std::max(longest_take_run, take_run_);
    bool abort = dut_->__SYM__abort;
    int abort_slot = dut_->abort_slot;
    bool read_taken = dut_->literal_read_request && (dut_->literal_read_ready >> dut_->literal_read_slot & 1u);
    Read read{read_taken, dut_->literal_read_slot, dut_->literal_read_address};
    bool completion = dut_->completion_post && !drop_post_;
    bool post = dut_->completion_post;
    drop_post_ = false;
    uint32_t completion_id = dut_->completion_page_id;
    uint8_t completion_status = dut_->completion_status;
    unsigned completion_length = dut_->completion_length;
    uint32_t completion_crc = dut_->completion_crc;
    int completion_slot = dut_->completion_slot;
    unsigned release = dut_->slot_release;
    unsigned occupied = dut_->output_slot_occupied;
    uint32_t occupied_id[2] = {static_cast<uint32_t>(dut_->output_slot_page_id & 0xFFFFFFFFu),
                               static_cast<uint32_t>(dut_->output_slot_page_id >> 32)};
    if (dut_->count_page_out) {
      count_page_out++;
      count_bytes += dut_->count_bytes_out;
    }
    count_raw += dut_->count_raw_fallback;
    count_parity += dut_->count_parity_error;

#ifndef OUTPUT_NETLIST
    // check the unit's own grant against the one the engine forms
    if (bool(root_->output_unit__DOT__literal_read_grant) != read_taken)
      bench_error("literal read grant differs from request and ready bit");

    // no write may land in a slot the transmitter still owns
    unsigned writes = root_->output_unit__DOT__buffer_write_enable;
    for (int slot = 0; slot < 2; slot++)
      if ((writes >> slot & 1) && output_held_[slot])
        bench_error("write into output slot " + std::to_string(slot) + " before it was freed");
#endif

    dut_->core_clk = 1;
    dut_->eval();
    core_cycle_++;

    // drop the one-cycle pulses
    dut_->page_start = 0;
    dut_->page_error = 0;
    dut_->output_slot_free = 0;

    dut_->command_valid = 0;
    dut_->completion_taken = 0;
    if (pages_) {
      engine_after_edge(command_taken, abort, abort_slot);
      reads_after_edge(read);
      completion_after_edge(completion, completion_id, completion_status, completion_length,
                            completion_crc, completion_slot);
      release_after_edge(release, occupied, occupied_id);
      frees_after_edge();
    }
    queue_after_edge(post, completion_id, completion_status, completion_length, completion_crc,
                     completion_slot);
    if (repost_cycles_ && --repost_cycles_ == 0) dut_->completion_repost = 0;
    dut_->eval();

    // Offer ready bits for the read the unit now asks for. The asked slot
    // draws from the main generator exactly as a grant did before, so the
    // traffic of a seed is unchanged, and the other bits are noise.
    {
      unsigned ready = static_cast<unsigned>(ready_noise_() & 3u);
      if (dut_->literal_read_request) {
        unsigned asked = 1u << dut_->literal_read_slot;
        ready = chance(grant_chance) ? ready | asked : ready & ~asked;
      }
      dut_->literal_read_ready = ready;
    }
    dut_->eval();

    dut_->core_clk = 0;
    dut_->eval();
  }

  void engine_after_edge(bool command_taken, bool abort, int abort_slot) {
    std::vector<Page>& pages = *pages_;
    EngineState& engine = engine_;

    // count the credit that landed last cycle, and land this one
    if (engine.taken_arrived) engine.credits++;
    engine.taken_arrived = command_taken;
    if (engine.credits > COMMAND_CREDITS) bench_error("more commands taken than sent");
    if (command_taken && engine.page >= 0) engine.taken++;

    // An abort must name the engine's page and come before its last
    // command is taken, so the next page can never be hit by it.
    if (abort) {
      if (engine.page < 0) {
        bench_error("abort with no page");
      } else {
        Page& page = pages[engine.page];
        if (abort_slot != static_cast<int>(engine.page & 1))
          bench_error("abort names slot " + std::to_string(abort_slot) + ", the page is in slot " +
                      std::to_string(engine.page & 1));
        if (engine.taken >= page.commands.size() && page.status == 0)
          bench_error("abort after the page's last command was taken");
        page.aborted = true;
        if (engine.open) {
          // the engine acts on it two cycles later and may still send meanwhile
          engine.sends_after_abort = 2;
          engine.open = false;
        }
      }
    }

    if (engine.gap) {
      engine.gap--;
      return;
    }

    // Start the next page once its input slot is free again and every
    // command of the page before has come back as a credit.
    if (!engine.open && !engine.sends_after_abort && next_page_ < pages.size()) {
      if (engine.credits != COMMAND_CREDITS || engine.taken_arrived) return;
      Page& page = pages[next_page_];
      int slot = static_cast<int>(next_page_ & 1);
      if (slot_busy_[slot]) return;
      slot_busy_[slot] = true;
      slot_page_[slot] = &page;
      page.start_cycle = core_cycle_;
      dut_->page_start = 1;
      dut_->page_start_slot = slot;
      dut_->page_start_id = page.id;
      dut_->page_start_crc = page.crc;
      dut_->page_start_threshold = page.threshold & 0x1FFF;
      dut_->page_start_status = page.status;
      engine.page = static_cast<int>(next_page_);
      engine.command = 0;
      engine.taken = 0;
      engine.open = page.status == 0;
      engine.gap = 1 + below(3);
      next_page_++;
      return;
    }

    // send the next command, or report a parity error in its place
    bool sending = engine.open || engine.sends_after_abort;
    if (engine.sends_after_abort) engine.sends_after_abort--;
    if (sending && engine.page >= 0 && engine.credits > 0) {
      Page& page = pages[engine.page];
      if (engine.command >= page.commands.size()) return;
      if (engine.open && page.engine_error_at >= 0 &&
          engine.command == static_cast<size_t>(page.engine_error_at)) {
        dut_->page_error = 1;
        engine.open = false;
        return;
      }
      const Command& command = page.commands[engine.command];
      dut_->command_valid = 1;
      dut_->command_last = command.last;
      dut_->command_literal_start = command.literal_start;
      dut_->command_literal_length = command.literal_length;
      dut_->command_match_length = command.match_length;
      dut_->command_match_distance = command.match_distance;
      engine.credits--;
      engine.command++;
      if (command.last) engine.open = false;
      engine.gap = gap_after(page);
    }
  }

  unsigned gap_after(const Page& page) {
    if (paced_engine) {
      // about one byte a cycle, as the engine scans
      const Command& command = page.commands[engine_.command - 1];
      return (command.literal_length + command.match_length) * 9 / 10;
    }
    return chance(command_gap_chance) ? 1 + below(command_gap_max) : 0;
  }

  void reads_after_edge(const Read& read) {
    // The grant was seen at the edge that ended cycle t, and the data must be
    // there in cycle t + 2, so it is driven after the next edge.
    if (read.valid) {
      if (!slot_busy_[read.slot] || !slot_page_[read.slot])
        bench_error("literal read of input slot " + std::to_string(read.slot) + " after its release");
    }
    Read due = read_pipe_[0];
    read_pipe_[0] = read;
    dut_->literal_read_parity_error = 0;
    if (due.valid) {
      Page* page = slot_page_[due.slot];
      uint64_t data = 0;
      bool parity = false;
      for (unsigned i = 0; i < 8; i++) {
        unsigned at = (due.word * 4 + i) % PAGE;
        uint8_t value = page ? page->bytes[at] : 0xEE;
        data |= static_cast<uint64_t>(value) << (8 * i);
        if (page && page->literal_parity_byte == static_cast<int>(at)) parity = true;
      }
      dut_->literal_read_data = data;
      dut_->literal_read_parity_error = parity;
    } else {
      dut_->literal_read_data = 0xDEADBEEFDEADBEEFull;
    }
  }

  // Answer each post with a taken pulse after the queue's own delay or more,
  // and check that the unit neither posts again nor changes its word before
  // the pulse.
  void queue_after_edge(bool post, uint32_t id, uint8_t status, unsigned length, uint32_t crc, int slot) {
    QueueState& queue = queue_;
    if (queue.owed && (id != queue.id || status != queue.status || length != queue.length ||
                       crc != queue.crc || slot != queue.slot))
      bench_error("completion word changed before its taken pulse");
    if (post) {
      if (queue.owed) bench_error("second post before the taken pulse of the first");
      queue = QueueState{true, 3, id, status, length, crc, slot};
      return;
    }
    if (!queue.owed) return;
    if (queue.wait) {
      queue.wait--;
      return;
    }
    if (chance(completion_ready_chance)) {
      dut_->completion_taken = 1;
      queue.owed = false;
    }
  }

  void completion_after_edge(bool completion, uint32_t id, uint8_t status, unsigned length,
                             uint32_t crc, int slot) {
    if (!completion) return;
    std::vector<Page>& pages = *pages_;
    if (next_completion_ >= pages.size()) {
      bench_error("completion with no page outstanding");
      return;
    }
    size_t index = next_completion_++;
    Page& page = pages[index];
    page.completed = true;
    outstanding_.push_back(index);
    page.completion_cycle = core_cycle_;
    if (id != page.id) fail(page, "completion out of order");
    if (page.aborted && page.expect_status == reach_lzo::STATUS_COMPRESSED)
      fail(page, "aborted although the model sends it compressed");
    if (status != page.expect_status)
      fail(page, "status " + std::to_string(status) + ", expected " +
                     std::to_string(page.expect_status));
    if (length != page.expect_payload.size())
      fail(page, "length " + std::to_string(length) + ", expected " +
                     std::to_string(page.expect_payload.size()));
    if (crc != page.crc) fail(page, "completion CRC differs from the page's");
    if (output_held_[slot]) fail(page, "completion in an output slot not yet freed");
    output_held_[slot] = true;
    if (!page.counted) {
      page.counted = true;
      expect_page_out++;
      expect_bytes += length;
      expect_raw += status == reach_lzo::STATUS_RAW;
      expect_parity += status == reach_lzo::STATUS_PARITY;
    }
    tx_queue_.push_back({&page, slot, length});
  }

  void release_after_edge(unsigned release, unsigned occupied, const uint32_t* occupied_id) {
    for (int slot = 0; slot < 2; slot++) {
      if (!(release >> slot & 1)) continue;
      Page* page = slot_page_[slot];
      if (!slot_busy_[slot] || !page) {
        bench_error("release of input slot " + std::to_string(slot) + " that holds no page");
        continue;
      }
      // the page must already be listed in an output slot
      bool listed = false;
      for (int output = 0; output < 2; output++)
        if ((occupied >> output & 1) && occupied_id[output] == page->id) listed = true;
      if (!listed) fail(*page, "input slot released before the page was listed in an output slot");
      slot_busy_[slot] = false;
      slot_page_[slot] = nullptr;
    }
  }

  void frees_after_edge() {
    for (auto it = frees_.begin(); it != frees_.end();) {
      if (it->first <= core_cycle_) {
        dut_->output_slot_free = dut_->output_slot_free | (1u << it->second);
        output_held_[it->second] = false;
        if (!outstanding_.empty()) outstanding_.pop_front();
        it = frees_.erase(it);
      } else {
        ++it;
      }
    }
  }

  //--------------------------------------------------------------------------
  // transmit clock edge

  struct TxItem {
    Page* page;
    int slot;
    unsigned length;
  };

  void tx_edge() {
    bool was_reading = dut_->output_read_enable;
    dut_->tx_clk = 1;
    dut_->eval();
    tx_count_++;

    if (transmit_reset_cycles_) {
      if (--transmit_reset_cycles_ == 0) dut_->tx_reset = 0;
      dut_->eval();
      dut_->tx_clk = 0;
      dut_->eval();
      return;
    }

    // the parity flag belongs to the word whose data came a cycle earlier
    if (dut_->output_read_parity_error) {
      if (!flag_page_) bench_error("parity error flagged with no read");
      else if (static_cast<int>(flag_word_) != flag_page_->output_flip_word)
        fail(*flag_page_, "parity error flagged on word " + std::to_string(flag_word_));
      else flag_page_->read_parity_seen = true;
    }
    flag_page_ = nullptr;

    // the data comes two cycles after the enable
    bool data_ready = read_taken_;
    read_taken_ = was_reading;

    if (tx_.page && tx_.draining) {
      if (--tx_.draining == 0) finish_tx();
    } else if (data_ready && tx_.page) {
      uint64_t data = dut_->output_read_data;
      for (unsigned i = 0; i < 8; i++) tx_.received.push_back(static_cast<uint8_t>(data >> (8 * i)));
      flag_page_ = tx_.page;
      flag_word_ = static_cast<unsigned>(tx_.received.size() / 8 - 1);
      if (tx_.received.size() >= tx_.words * 8) tx_.draining = 1;
    } else if (tx_.page && tx_.words == 0) {
      finish_tx();
    }

    dut_->output_read_enable = 0;
    if (!tx_.page && !tx_queue_.empty()) {
      TxItem item = tx_queue_.front();
      tx_queue_.pop_front();
      tx_ = TxState();
      tx_.page = item.page;
      tx_.slot = item.slot;
      tx_.words = (item.length + 7) / 8;
      if (item.page->output_flip_word >= 0 && item.page->output_flip_word < static_cast<int>(tx_.words))
        flip_output_bit(item.slot, static_cast<unsigned>(item.page->output_flip_word));
    }
    if (tx_.page && tx_.next_word < tx_.words && !chance(tx_gap_chance)) {
      dut_->output_read_enable = 1;
      dut_->output_read_slot = tx_.slot;
      dut_->output_read_address = tx_.next_word++;
    }
    dut_->eval();

    dut_->tx_clk = 0;
    dut_->eval();
  }

  void finish_tx() {
    Page& page = *tx_.page;
    page.read_back = true;
    if (page.completed && tx_.received.size() >= page.expect_payload.size()) {
      size_t flipped = page.output_flip_word >= 0 ? static_cast<size_t>(page.output_flip_word) * 8 : ~size_t(0);
      for (size_t i = 0; i < page.expect_payload.size(); i++) {
        uint8_t expected = page.expect_payload[i] ^ (i == flipped ? 8 : 0);
        if (tx_.received[i] != expected) {
          fail(page, "payload byte " + std::to_string(i) + " is " + std::to_string(tx_.received[i]) +
                         ", expected " + std::to_string(expected));
          break;
        }
      }
    }
    bool flip_expected = page.output_flip_word >= 0 &&
                         page.output_flip_word < static_cast<int>(tx_.words);
    if (flip_expected && !page.read_parity_seen) fail(page, "flipped output bit not flagged");
    if (!flip_expected && page.read_parity_seen) fail(page, "parity error flagged on a clean read");
    frees_.push_back({core_cycle_ + below(free_delay_max + 1), tx_.slot});
    pages_done_++;
    tx_ = TxState();
  }

  void flip_output_bit(int slot, unsigned word) {
    // flip bit 3 of the even word's first byte
#ifndef OUTPUT_NETLIST
    if (slot == 0)
      root_->output_unit__DOT__buffer__DOT__gen_slot__BRA__0__KET____DOT__even_memory[word] ^= 8;
    else
      root_->output_unit__DOT__buffer__DOT__gen_slot__BRA__1__KET____DOT__even_memory[word] ^= 8;
#ifdef OUTPUT_LOCKSTEP
    // flip the same bit in the lock-step reference
    if (slot == 0)
      root_->output_unit__DOT__lockstep__DOT__reference__DOT__buffer__DOT__gen_slot__BRA__0__KET____DOT__even_memory[word] ^= 8;
    else
      root_->output_unit__DOT__lockstep__DOT__reference__DOT__buffer__DOT__gen_slot__BRA__1__KET____DOT__even_memory[word] ^= 8;
#endif
#else
    (void)slot;
    (void)word;
#endif
  }

  std::mt19937_64 rng_;
  std::mt19937_64 ready_noise_{0x5EADull};
  std::unique_ptr<Voutput_unit> dut_;
  [[maybe_unused]] Voutput_unit___024root* root_;
  uint64_t core_time_ = 0, tx_time_ = 4000, tx_count_ = 0, core_cycle_ = 0;

  std::vector<Page>* pages_ = nullptr;
  size_t next_page_ = 0, next_completion_ = 0, pages_done_ = 0;
  std::deque<size_t> outstanding_;
  unsigned transmit_reset_cycles_ = 0, repost_cycles_ = 0;
  EngineState engine_;
  QueueState queue_;
  bool drop_post_ = false;
  uint64_t take_run_ = 0;
  std::vector<Read> read_pipe_ = std::vector<Read>(1);
  bool slot_busy_[2] = {false, false};
  Page* slot_page_[2] = {nullptr, nullptr};
  bool output_held_[2] = {false, false};
  std::vector<std::pair<uint64_t, int>> frees_;
  std::deque<TxItem> tx_queue_;
  TxState tx_;
  bool read_taken_ = false;
  Page* flag_page_ = nullptr;
  unsigned flag_word_ = 0;
};

//----------------------------------------------------------------------------
// pages and expectations

uint32_t next_id = 0x1000;

Page make(const std::string& name, std::vector<uint8_t> bytes, unsigned threshold) {
  Page page;
  page.name = name;
  page.bytes = std::move(bytes);
  page.bytes.resize(PAGE);
  page.id = next_id++;
  page.threshold = threshold;
  return page;
}

// Work out the expected completion from the model
void prepare(Page& page) {
  page.crc = reach_lzo::crc32(page.bytes.data(), PAGE);
  page.commands = reach_lzo::parse_page(page.bytes.data());
  reach_lzo::Completion done =
      reach_lzo::complete_page(page.id, page.bytes.data(), page.threshold, 0, page.status);
  page.expect_status = done.status;
  page.expect_payload = done.payload;
  bool parity = page.literal_parity_byte >= 0 ||
                (page.engine_error_at >= 0 && done.status == reach_lzo::STATUS_COMPRESSED);
  if (page.status == 0 && parity) {
    page.expect_status = reach_lzo::STATUS_PARITY;
    page.expect_payload.clear();
  }
  if (page.engine_error_at >= 0 && done.status != reach_lzo::STATUS_COMPRESSED) page.engine_error_at = -1;
}

std::vector<uint8_t> random_bytes(std::mt19937_64& rng, size_t size) {
  std::vector<uint8_t> bytes(size);
  for (auto& value : bytes) value = static_cast<uint8_t>(rng());
  return bytes;
}

// A random first run of the given length, then zeros
std::vector<uint8_t> first_run_page(std::mt19937_64& rng, unsigned first) {
  std::vector<uint8_t> bytes = random_bytes(rng, PAGE);
  std::fill(bytes.begin() + first, bytes.end(), 0);
  return bytes;
}

// A byte that the model copies as a literal
unsigned literal_byte(const std::vector<uint8_t>& bytes, std::mt19937_64& rng) {
  std::vector<Command> commands = reach_lzo::parse_page(bytes.data());
  std::vector<const Command*> runs;
  for (const Command& command : commands)
    if (command.literal_length) runs.push_back(&command);
  const Command* run = runs[rng() % runs.size()];
  return run->literal_start + static_cast<unsigned>(rng() % run->literal_length);
}

// A page of random bytes with copies placed to hit one encoding branch
std::vector<uint8_t> branch_page(std::mt19937_64& rng, unsigned literal_gap, unsigned match_length,
                                 unsigned distance) {
  std::vector<uint8_t> bytes = random_bytes(rng, PAGE);
  unsigned position = literal_gap + distance;
  while (position + match_length + literal_gap < PAGE - 8) {
    for (unsigned i = 0; i < match_length; i++) bytes[position + i] = bytes[position + i - distance];
    position += match_length + literal_gap;
  }
  return bytes;
}

// Literal run of each length class after a match, both match kinds, long codes
std::vector<Page> branch_pages(std::mt19937_64& rng) {
  std::vector<Page> pages;
  struct Shape {
    unsigned gap, length, distance;
  };
  const Shape shapes[] = {
      {1, 5, 100},   {2, 6, 700},   {3, 8, 2048},  {4, 4, 8},      {18, 9, 2049},
      {19, 12, 300}, {40, 33, 1500}, {273, 34, 4095}, {274, 40, 64}, {600, 300, 1},
      {3, 7, 2049},  {2, 290, 1000}, {1, 4, 1},     {300, 600, 2000}};
  for (const Shape& shape : shapes)
    pages.push_back(make("branch-gap" + std::to_string(shape.gap) + "-len" + std::to_string(shape.length) +
                             "-dist" + std::to_string(shape.distance),
                         branch_page(rng, shape.gap, shape.length, shape.distance), 4096));

  // first runs around 238 and long runs with zero bytes
  for (unsigned first : {1u, 3u, 4u, 18u, 19u, 238u, 239u, 273u, 274u, 528u, 529u, 2000u, 2059u, 4000u})
    pages.push_back(make("first-run-" + std::to_string(first), first_run_page(rng, first), 4096));
  pages.push_back(make("zero", std::vector<uint8_t>(PAGE, 0), 4096));

  // The farthest match the parser can take is from position 4092 back to 0.
  std::vector<uint8_t> far(PAGE, 0);
  for (unsigned i = 0; i < 8; i++) far[i] = static_cast<uint8_t>(0x41 + 3 * i);
  for (unsigned i = 4088; i < 4092; i++) far[i] = static_cast<uint8_t>(0x61 + 5 * i);
  for (unsigned i = 0; i < 4; i++) far[4092 + i] = far[i];
  pages.push_back(make("distance-4092", far, 4096));
  std::vector<uint8_t> tail = random_bytes(rng, PAGE);
  for (unsigned i = PAGE - 5; i < PAGE; i++) tail[i] = tail[i - 1000];
  pages.push_back(make("match-to-end", tail, 4096));
  for (unsigned end : {4095u, 4094u, 4093u, 4092u, 4091u}) {
    std::vector<uint8_t> bytes(PAGE, 0);
    for (unsigned i = 0; i < 8; i++) bytes[i] = static_cast<uint8_t>(rng() | 1);
    for (unsigned i = end; i < PAGE; i++) bytes[i] = static_cast<uint8_t>(rng() | 1);
    pages.push_back(make("final-run-from-" + std::to_string(end), bytes, 4096));
  }
  return pages;
}

std::vector<uint8_t> class_page(const std::string& page_class, uint64_t seed, uint64_t index) {
  return reach_lzo::make_page(page_class, seed, index);
}

std::vector<Page> load_cases(const std::string& directory) {
  std::vector<Page> pages;
  DIR* dir = opendir(directory.c_str());
  if (!dir) return pages;
  std::vector<std::string> names;
  while (dirent* entry = readdir(dir)) {
    std::string name = entry->d_name;
    if (name.size() > 4 && name.substr(name.size() - 4) == ".bin") names.push_back(name);
  }
  closedir(dir);
  std::sort(names.begin(), names.end());
  for (const std::string& name : names) {
    std::ifstream file(directory + "/" + name, std::ios::binary);
    std::vector<uint8_t> data((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());

    // name each page from the class list beside the file
    std::vector<std::string> labels;
    std::ifstream classes(directory + "/" + name.substr(0, name.size() - 4) + ".classes");
    for (std::string line; std::getline(classes, line);)
      if (!line.empty() && line[0] != '#') labels.push_back(line.substr(line.find(' ') + 1));

    for (size_t offset = 0; offset + PAGE <= data.size(); offset += PAGE) {
      size_t index = offset / PAGE;
      std::string label = index < labels.size() ? labels[index] : std::to_string(index);
      std::vector<uint8_t> bytes(data.begin() + offset, data.begin() + offset + PAGE);
      pages.push_back(make(name + ":" + label, bytes, 4096));
      pages.push_back(make(name + ":" + label, bytes, 3584));

      // a stream-N page goes out compressed at N and raw at N - 1
      if (label.rfind("stream-", 0) == 0) {
        unsigned length = static_cast<unsigned>(std::stoul(label.substr(7)));
        pages.push_back(make(name + ":" + label, bytes, length - 1));
        pages.push_back(make(name + ":" + label, bytes, length));
      }
    }
  }
  return pages;
}

//----------------------------------------------------------------------------
// groups

// Encoding branches seen in the streams that went out compressed
struct Coverage {
  std::vector<std::pair<std::string, unsigned>> counts;
  void hit(const std::string& name) {
    for (auto& entry : counts)
      if (entry.first == name) {
        entry.second++;
        return;
      }
    counts.push_back({name, 1});
  }
};

Coverage coverage;

const char* const BRANCHES[] = {
    "first run 1-3",       "first run 4-238",     "first run over 238",  "run 1-3 after M2",
    "run 1-3 after M3",    "run 1-3 after long M3", "run 4-18",          "run 19-273",
    "run over 273",        "no run between matches", "M2",               "M2 length 8 distance 2048",
    "M3 length 9",         "M3 distance 2049",    "M3 up to 33",         "long M3",
    "long M3 over 288",    "distance 1",          "distance over 4000",  "page ends in a match",
    "final run 1-3",       "final run over 3",    "run over 2058",       "long M3 over 1818"};

void tally(const Page& page) {
  if (page.expect_status != reach_lzo::STATUS_COMPRESSED || page.failed) return;
  bool first = true;
  const Command* previous = nullptr;
  for (const Command& command : page.commands) {
    unsigned run = command.literal_length;
    if (run > 2058) coverage.hit("run over 2058");
    if (first) coverage.hit(run <= 3 ? "first run 1-3" : run <= 238 ? "first run 4-238" : "first run over 238");
    else if (run == 0 && !command.last) coverage.hit("no run between matches");
    else if (run >= 1 && run <= 3) {
      bool m2 = previous->match_length <= 8 && previous->match_distance <= 2048;
      coverage.hit(m2 ? "run 1-3 after M2" : previous->match_length <= 33 ? "run 1-3 after M3" : "run 1-3 after long M3");
    } else if (run >= 4) coverage.hit(run <= 18 ? "run 4-18" : run <= 273 ? "run 19-273" : "run over 273");
    if (command.last) {
      coverage.hit(run == 0 ? "page ends in a match" : run <= 3 ? "final run 1-3" : "final run over 3");
    } else {
      unsigned length = command.match_length, distance = command.match_distance;
      if (length <= 8 && distance <= 2048) coverage.hit("M2");
      else if (length <= 33) coverage.hit("M3 up to 33");
      else coverage.hit(length - 33 > 255 ? "long M3 over 288" : "long M3");
      if (length == 8 && distance == 2048) coverage.hit("M2 length 8 distance 2048");
      if (length == 9) coverage.hit("M3 length 9");
      if (length > 1818) coverage.hit("long M3 over 1818");
      if (distance == 2049 && length <= 8) coverage.hit("M3 distance 2049");
      if (distance == 1) coverage.hit("distance 1");
      if (distance > 4000) coverage.hit("distance over 4000");
    }
    first = false;
    previous = &command;
  }
  coverage.hit("stream length mod 8 = " + std::to_string(page.expect_payload.size() % 8));
}

GroupResult run_group(Bench& bench, const std::string& name, std::vector<Page>& pages,
                      bool print_pages, uint64_t cycle_limit = 0, uint64_t event_cycle = 0,
                      std::function<void()> event = nullptr) {
  std::printf("group %s: %zu pages\n", name.c_str(), pages.size());
  std::fflush(stdout);
  for (Page& page : pages) prepare(page);
  unsigned errors_before = bench.bench_errors;
  bench.run(pages, cycle_limit ? cycle_limit : 20000 + 12000 * pages.size(), event_cycle, event);
  GroupResult result{name};
  for (Page& page : pages) {
    if (page.lost) {
      std::printf("  lost %s in the reset\n", page.name.c_str());
      continue;
    }
    tally(page);
    if (!page.read_back && !page.failed) {
      page.failed = true;
      page.why = "not read back";
    }
    if (page.failed) {
      result.failed++;
      std::printf("  FAIL %s (id %u, threshold %u): %s\n", page.name.c_str(), page.id, page.threshold,
                  page.why.c_str());
    } else {
      result.passed++;
      if (print_pages)
        std::printf("  ok   %-34s threshold %4u status 0x%02x length %4zu cycles %llu\n",
                    page.name.c_str(), page.threshold, page.expect_status, page.expect_payload.size(),
                    static_cast<unsigned long long>(page.completion_cycle - page.start_cycle));
    }
  }
  if (bench.bench_errors != errors_before) {
    result.failed++;
    std::printf("  FAIL %u bench checks in this group\n", bench.bench_errors - errors_before);
  }
  std::printf("group %s: %u passed, %u failed\n", name.c_str(), result.passed, result.failed);
  std::fflush(stdout);
  return result;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) options.seed = std::strtoull(argv[++i], nullptr, 0);
    else if (arg == "--long") options.long_run = true;
    else if (arg == "--cases" && i + 1 < argc) options.cases_dir = argv[++i];
    else if (arg == "--only" && i + 1 < argc) options.only = argv[++i];
  }
  std::printf("output unit testbench, seed %llu%s\n", static_cast<unsigned long long>(options.seed),
              options.long_run ? ", long run" : "");

  Bench bench(options.seed);
  std::mt19937_64& rng = bench.rng();
  std::vector<GroupResult> results;
  // select groups by a list such as --only branches,parity
  auto wanted = [&](const std::string& name) {
    return options.only.empty() || ("," + options.only + ",").find("," + name + ",") != std::string::npos;
  };
  unsigned scale = options.long_run ? 8 : 1;

  bench.reset();

  // every encoding branch
  if (wanted("branches")) {
    std::vector<Page> pages = branch_pages(rng);
    results.push_back(run_group(bench, "branches", pages, true));
  }

  // committed boundary pages and generated classes
  if (wanted("boundary")) {
    std::vector<Page> pages;
    try {
      for (auto& corpus_page : reach_lzo::make_boundary(options.seed))
        pages.push_back(make("boundary-" + corpus_page.name, corpus_page.bytes, 4096));
    } catch (const std::exception& error) {
      std::printf("  FAIL boundary pages could not be made: %s\n", error.what());
      results.push_back({"boundary", 0, 1});
    }
    if (!pages.empty()) results.push_back(run_group(bench, "boundary", pages, false));
  }
  if (wanted("cases") && !options.cases_dir.empty()) {
    std::vector<Page> pages = load_cases(options.cases_dir);
    std::printf("cases: %zu pages from %s\n", pages.size(), options.cases_dir.c_str());
    if (!pages.empty()) results.push_back(run_group(bench, "cases", pages, false));
  }
  if (wanted("classes")) {
    std::vector<Page> pages;
    for (unsigned index = 0; index < 6 * scale; index++)
      for (const char* page_class : {"text", "pointer", "zero", "random"})
        pages.push_back(make(std::string(page_class) + "-" + std::to_string(index),
                             class_page(page_class, options.seed, index), 3584));
    results.push_back(run_group(bench, "classes", pages, false));
  }

  // threshold sweep on random, text and boundary pages
  if (wanted("thresholds")) {
    std::vector<Page> pages;
    std::vector<std::pair<std::string, std::vector<uint8_t>>> sources = {
        {"random", class_page("random", options.seed, 100)},
        {"text", class_page("text", options.seed, 101)},
        {"pointer", class_page("pointer", options.seed, 102)},
        {"first-run-239", first_run_page(rng, 239)},
    };
    try {
      for (auto& corpus_page : reach_lzo::make_boundary(options.seed))
        if (corpus_page.name.rfind("stream-", 0) == 0) sources.push_back({corpus_page.name, corpus_page.bytes});
    } catch (const std::exception& error) {
      std::printf("  FAIL boundary pages could not be made: %s\n", error.what());
      results.push_back({"thresholds", 0, 1});
    }
    for (auto& source : sources)
      for (unsigned threshold : {0u, 1u, 2u, 3u, 2048u, 4077u, 4095u, 4096u, 8191u})
        pages.push_back(make(source.first, source.second, threshold));
    results.push_back(run_group(bench, "thresholds", pages, true));
  }

  // streams within a few bytes of the threshold
  if (wanted("near")) {
    std::vector<Page> pages;
    for (unsigned index = 0; index < 4 * scale; index++) {
      for (const char* page_class : {"text", "pointer"}) {
        std::vector<uint8_t> bytes = class_page(page_class, options.seed, 200 + index);
        unsigned length = static_cast<unsigned>(reach_lzo::compress_page(bytes.data()).size());
        for (int delta = -3; delta <= 3; delta++)
          pages.push_back(make(std::string(page_class) + "-near" + std::to_string(delta), bytes,
                               static_cast<unsigned>(std::max(0, static_cast<int>(length) + delta))));
      }
    }
    results.push_back(run_group(bench, "near", pages, false));
  }

  // parity errors on literal reads, in the engine and on the read side
  if (wanted("parity")) {
    std::vector<Page> pages;
    for (unsigned index = 0; index < 4; index++) {
      Page literal = make("literal-parity-text", class_page("text", options.seed, 300 + index), 3584);
      literal.literal_parity_byte = static_cast<int>(literal_byte(literal.bytes, rng));
      pages.push_back(literal);
      Page raw = make("literal-parity-random", class_page("random", options.seed, 310 + index), 3584);
      raw.literal_parity_byte = static_cast<int>(rng() % PAGE);
      pages.push_back(raw);
      Page engine = make("engine-page-error", class_page("text", options.seed, 320 + index), 4096);
      engine.engine_error_at = static_cast<int>(rng() % 4);
      pages.push_back(engine);
      pages.push_back(make("clean-after-error", class_page("pointer", options.seed, 330 + index), 3584));
#ifndef OUTPUT_NETLIST
      Page flipped = make("output-flip-text", class_page("text", options.seed, 340 + index), 4096);
      flipped.output_flip_word = static_cast<int>(rng() % 64);
      pages.push_back(flipped);
      Page flipped_raw = make("output-flip-raw", class_page("random", options.seed, 350 + index), 4096);
      flipped_raw.output_flip_word = static_cast<int>(rng() % 512);
      pages.push_back(flipped_raw);
#endif
    }
    results.push_back(run_group(bench, "parity", pages, true));
  }

  // pages that arrive with a receive error
  if (wanted("status")) {
    std::vector<Page> pages;
    const uint8_t statuses[] = {reach_lzo::STATUS_LINK_CRC, reach_lzo::STATUS_LINK_LOST,
                                reach_lzo::STATUS_BAD_OPCODE};
    for (unsigned index = 0; index < 9; index++) {
      Page page = make("receive-error", class_page("text", options.seed, 400 + index), 3584);
      if (index % 3 != 2) page.status = statuses[index % 3];
      pages.push_back(page);
      if (index % 2) {
        Page error_page = make("receive-error-back-to-back", class_page("random", options.seed, 410 + index), 3584);
        error_page.status = statuses[(index + 1) % 3];
        pages.push_back(error_page);
      }
    }
    results.push_back(run_group(bench, "status", pages, true));
  }

  // late fallbacks back to back, the raw copy overlapping the next page
  if (wanted("overlap")) {
    bench.paced_engine = true;
    bench.grant_chance = 0.9;
    bench.completion_ready_chance = 1.0;
    bench.free_delay_max = 0;
    std::vector<Page> pages;
    for (unsigned index = 0; index < 6; index++) {
      std::vector<uint8_t> bytes = class_page("text", options.seed, 500 + index);
      unsigned length = static_cast<unsigned>(reach_lzo::compress_page(bytes.data()).size());
      pages.push_back(make("late-fallback", bytes, length - 1));
      pages.push_back(make("text", class_page("text", options.seed, 510 + index), 3584));
    }
    GroupResult result = run_group(bench, "overlap", pages, true);
    uint64_t worst = 0;
    unsigned overlapped = 0;
    for (size_t i = 1; i < pages.size(); i++) {
      worst = std::max<uint64_t>(worst, pages[i].completion_cycle - pages[i - 1].completion_cycle);
      if (pages[i - 1].expect_status == reach_lzo::STATUS_RAW && pages[i].start_cycle < pages[i - 1].completion_cycle)
        overlapped++;
    }
    uint64_t period = (pages.back().completion_cycle - pages.front().completion_cycle) / (pages.size() - 1);
    std::printf("  %llu cycles a page on average, longest gap between completions %llu cycles, "
                "%u raw copies overlapped by the next page\n",
                static_cast<unsigned long long>(period), static_cast<unsigned long long>(worst), overlapped);
    if (!overlapped) {
      std::printf("  FAIL no raw copy overlapped the next page\n");
      result.failed++;
    }
    results.push_back(result);
    bench.paced_engine = false;
    bench.grant_chance = 0.7;
    bench.completion_ready_chance = 0.7;
    bench.free_delay_max = 60;
  }

  // the unit's own rate with a fast engine and no back-pressure
  if (wanted("rate")) {
    bench.command_gap_chance = 0.0;
    bench.grant_chance = 1.0;
    bench.completion_ready_chance = 1.0;
    bench.free_delay_max = 0;
    bench.tx_gap_chance = 0.0;
    std::vector<Page> pages;
    const char* classes[] = {"text", "pointer", "zero", "random"};
    for (unsigned index = 0; index < 4; index++)
      for (const char* page_class : classes)
        pages.push_back(make(std::string("rate-") + page_class, class_page(page_class, options.seed, 900 + index), 4096));
    GroupResult result = run_group(bench, "rate", pages, false);
    for (const char* page_class : classes) {
      uint64_t cycles = 0, commands = 0, count = 0;
      for (const Page& page : pages)
        if (page.name == std::string("rate-") + page_class) {
          cycles += page.completion_cycle - page.start_cycle;
          commands += page.commands.size();
          count++;
        }
      std::printf("  %-8s %5llu cycles a page, %5llu commands a page\n", page_class,
                  static_cast<unsigned long long>(cycles / count), static_cast<unsigned long long>(commands / count));
    }
    results.push_back(result);
    bench.command_gap_chance = 0.3;
    bench.grant_chance = 0.7;
    bench.completion_ready_chance = 0.7;
    bench.free_delay_max = 60;
    bench.tx_gap_chance = 0.2;
  }

  // the transmitter frees slots late, so the unit must wait
  if (wanted("reuse")) {
    bench.free_delay_max = 3000;
    bench.completion_ready_chance = 0.3;
    std::vector<Page> pages;
    for (unsigned index = 0; index < 8; index++)
      for (const char* page_class : {"zero", "random", "text"})
        pages.push_back(make(std::string("reuse-") + page_class, class_page(page_class, options.seed, 600 + index),
                             index % 2 ? 3584 : 0));
    results.push_back(run_group(bench, "reuse", pages, false, 3000000));
    bench.free_delay_max = 60;
    bench.completion_ready_chance = 0.7;
  }

  // a transmit reset, then a core reset, each in mid-traffic
  if (wanted("resets")) {
    std::vector<Page> pages;
    for (unsigned index = 0; index < 10; index++)
      for (const char* page_class : {"text", "random", "pointer"})
        pages.push_back(make(std::string("transmit-reset-") + page_class,
                             class_page(page_class, options.seed, 700 + index), 3584));
    bench.free_delay_max = 2500;
    bench.event_outstanding = 2;
    results.push_back(run_group(bench, "transmit-reset", pages, false, 0, 9000,
                                [&] { bench.transmit_reset(); }));
    bench.free_delay_max = 60;
    bench.event_outstanding = 1;
    std::vector<Page> more;
    for (unsigned index = 0; index < 10; index++)
      for (const char* page_class : {"text", "random", "pointer"})
        more.push_back(make(std::string("core-reset-") + page_class,
                            class_page(page_class, options.seed, 800 + index), 3584));
    results.push_back(run_group(bench, "core-reset", more, false, 0, 7000, [&] { bench.core_reset(); }));
  }

  // every encoding branch must have gone through the unit
  if (options.only.empty()) {
    GroupResult branches{"coverage"};
    std::printf("coverage of encoding branches in compressed streams:\n");
    std::vector<std::string> wanted_names(std::begin(BRANCHES), std::end(BRANCHES));
    for (int remainder = 0; remainder < 8; remainder++)
      wanted_names.push_back("stream length mod 8 = " + std::to_string(remainder));
    for (const std::string& branch : wanted_names) {
      unsigned count = 0;
      for (auto& entry : coverage.counts)
        if (entry.first == branch) count = entry.second;
      std::printf("  %-28s %6u%s\n", branch.c_str(), count, count ? "" : "  MISSING");
      (count ? branches.passed : branches.failed)++;
    }
    results.push_back(branches);
  }

  // counters over everything above
  GroupResult counters{"counters"};
  bool counters_ok = bench.count_page_out == bench.expect_page_out && bench.count_raw == bench.expect_raw &&
                     bench.count_parity == bench.expect_parity && bench.count_bytes == bench.expect_bytes;
  std::printf("counters: pages %llu/%llu, raw %llu/%llu, parity %llu/%llu, bytes %llu/%llu\n",
              (unsigned long long)bench.count_page_out, (unsigned long long)bench.expect_page_out,
              (unsigned long long)bench.count_raw, (unsigned long long)bench.expect_raw,
              (unsigned long long)bench.count_parity, (unsigned long long)bench.expect_parity,
              (unsigned long long)bench.count_bytes, (unsigned long long)bench.expect_bytes);
  (counters_ok ? counters.passed : counters.failed)++;
  results.push_back(counters);

  unsigned passed = 0, failed = 0;
  for (const GroupResult& result : results) {
    passed += result.passed;
    failed += result.failed;
  }
  std::printf("longest run of commands taken in consecutive cycles: %llu\n",
              static_cast<unsigned long long>(bench.longest_take_run));
  std::printf("%llu core cycles simulated\n", static_cast<unsigned long long>(bench.core_cycle()));
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed ? 1 : 0;
}
