// Top-level bench: clocks, pins and the register port
#include "bench.hpp"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "Vreach_lzo_top.h"
#include "registers.hpp"
#include "verilated.h"
#include "verilated_syms.h"

namespace tb {

void (*bench_attach)(Bench&) = nullptr;

namespace {

constexpr Time OSC_HALF_PERIOD = 20 * NS;
constexpr Time OSC_PERIOD = 2 * OSC_HALF_PERIOD;
constexpr Time PLL_LOCK_DELAY = 10 * US;
constexpr Time TAP_STEP = 25 * PS;
constexpr Time TRANSITION_WINDOW = 100 * PS;
constexpr double HOST_HALF_PERIOD = 2.0 * NS;
constexpr Time SPI_HALF_PERIOD = 100 * NS;

const VerilatedVar* find_var(const VerilatedScope* scope, const char* name) {
  auto* vars = scope->varsp();
  if (!vars) return nullptr;
  auto found = vars->find(name);
  return found == vars->end() ? nullptr : &found->second;
}

uint8_t* var_byte(const VerilatedScope* scope, const char* name) {
  const VerilatedVar* var = find_var(scope, name);
  return var ? static_cast<uint8_t*>(var->datap()) : nullptr;
}

// a signal of exactly this storage type, or none
const void* var_typed(const VerilatedScope* scope, const char* name, VerilatedVarType type) {
  const VerilatedVar* var = find_var(scope, name);
  if (!var) return nullptr;
  if (var->vltype() != type) {
    report.fail(0, std::string("signal ") + name + " of " + scope->name() + " has an unexpected width");
    return nullptr;
  }
  return var->datap();
}

// generate index in a scope name such as engines[3] or engines__BRA__3__KET__
int generate_index(const std::string& name, const std::string& block) {
  for (const std::string& open : {std::string("["), std::string("__BRA__")}) {
    size_t at = name.find("." + block + open);
    if (at == std::string::npos) continue;
    const char* digits = name.c_str() + at + 1 + block.size() + open.size();
    if (*digits < '0' || *digits > '9') return -1;
    return std::atoi(digits);
  }
  return -1;
}

auto wall_start = std::chrono::steady_clock::now();

}  // namespace

Bench::Bench(const Options& bench_options)
    : host(bench_options.seed), options(bench_options), random(bench_options.seed * 7919 + 13) {
  context_ = std::make_unique<VerilatedContext>();
  const char* arguments[] = {"bench", "+verilator+rand+reset+2"};
  context_->commandArgs(2, arguments);
  context_->randReset(2);
  context_->randSeed(int(options.seed & 0x7FFFFFFF));
  top_ = std::make_unique<Vreach_lzo_top>(context_.get());

  // idle pins with the board reset held
  top_->osc_clk = 0;
  top_->rst_n = 0;
  top_->spi_sck = 0;
  top_->spi_cs_n = 1;
  top_->spi_mosi = 0;
  top_->rx_lane_clk = 0;
  top_->rx_lane = 0;
  top_->eval();
  find_primitives();

  // Skew each lane from lane 0 by whole words and a fraction of a bit, and
  // lane 0 from the forwarded clock by a fraction of a bit.
  std::uniform_real_distribution<double> fraction(0.0, 1.0);
  std::uniform_real_distribution<double> signed_fraction(-1.0, 1.0);
  int words = int(std::floor(options.max_skew_words));
  std::uniform_int_distribution<int> whole(-words, words);
  Time reference = Time(fraction(random) * HOST_HALF_PERIOD);
  lane_skew_.push_back(reference);
  for (unsigned lane = 1; lane < 10; ++lane) {
    Time skew = reference + Time(whole(random)) * 8 * NS + Time(signed_fraction(random) * HOST_HALF_PERIOD);
    lane_skew_.push_back(skew);
  }
  std::printf("bench: lane skew (ps):");
  for (Time skew : lane_skew_) std::printf(" %lld", (long long)(skew / PS));
  std::printf("\n");
  host_half_period_ = HOST_HALF_PERIOD;
  host_next_ = 3 * NS;
  lane_window_.assign(10, TRANSITION_WINDOW);
  if (bench_attach) bench_attach(*this);
}

Bench::~Bench() { top_->final(); }

// ---------------------------------------------------------------- primitives

void Bench::find_primitives() {
  std::vector<std::pair<std::string, const uint8_t*>> delays;
  std::vector<const uint8_t*> delay_taps;
  for (const auto& entry : *context_->scopeNameMap()) {
    const VerilatedScope* scope = entry.second;
    if (find_var(scope, "clkop_drive")) {
      Pll pll;
      pll.name = entry.first;
      pll.lock = var_byte(scope, "lock_drive");
      pll.reset = var_byte(scope, "reset_seen");
      pll.input = var_byte(scope, "input_seen");
      int64_t input_divider = *var_byte(scope, "clki_divider");
      int64_t feedback_divider = *var_byte(scope, "feedback_divider");
      int64_t dividers[4] = {*var_byte(scope, "op_divider"), *var_byte(scope, "os_divider"),
                             *var_byte(scope, "os2_divider"), *var_byte(scope, "os3_divider")};
      const char* drives[4] = {"clkop_drive", "clkos_drive", "clkos2_drive", "clkos3_drive"};
      unsigned enables = *var_byte(scope, "output_enables");
      unsigned feedback = *var_byte(scope, "feedback_output") & 3;
      std::printf("bench: PLL %s CLKI_DIV %lld CLKFB_DIV %lld feedback output %u:", pll.name.c_str(),
                  (long long)input_divider, (long long)feedback_divider, feedback);
      for (unsigned output = 0; output < 4; ++output) {
        if (!(enables & (1u << output))) continue;
        PllOutput clock;
        clock.drive = var_byte(scope, drives[output]);
        clock.numerator = OSC_PERIOD * input_divider * dividers[output];
        clock.denominator = 2 * feedback_divider * dividers[feedback];
        std::printf(" output %u %.3f MHz", output,
                    1e6 / (2.0 * double(clock.numerator) / double(clock.denominator) / double(PS)));
        pll.outputs.push_back(clock);
      }
      std::printf("\n");
      plls_.push_back(pll);
    }
    std::string name = entry.first;
    if (const VerilatedVar* memory = find_var(scope, "memory")) {
      if (name.find("copy_a_even") != std::string::npos) {
        if (memory->vltype() != VLVT_UINT64) report.fail(0, "page buffer memory of " + name + " is not 64-bit");
        else page_copies_.push_back({name, static_cast<uint64_t*>(memory->datap())});
      }
    }
    if (find_var(scope, "state") && name.find("training") != std::string::npos)
      training_state_ = var_byte(scope, "state");
    if (find_var(scope, "osc_reset") && name.find("registers") != std::string::npos)
      osc_reset_ = var_byte(scope, "osc_reset");
    if (find_var(scope, "page_start") && find_var(scope, "page_end") && find_var(scope, "page_start_id")) {
      int engine = generate_index(name, "engines");
      if (engine < 0 || engine >= 64) {
        report.fail(0, "no engine number in scope " + name);
      } else {
        if (unsigned(engine) >= engine_taps_.size()) engine_taps_.resize(engine + 1);
        EngineTap& tap = engine_taps_[engine];
        tap.page_start = static_cast<const uint8_t*>(var_typed(scope, "page_start", VLVT_UINT8));
        tap.page_start_id = static_cast<const uint32_t*>(var_typed(scope, "page_start_id", VLVT_UINT32));
        tap.page_start_status = static_cast<const uint8_t*>(var_typed(scope, "page_start_status", VLVT_UINT8));
        tap.page_end = static_cast<const uint8_t*>(var_typed(scope, "page_end", VLVT_UINT8));
        tap.page_start_slot = static_cast<const uint8_t*>(var_typed(scope, "page_start_slot", VLVT_UINT8));
        tap.slot_complete = static_cast<const uint8_t*>(var_typed(scope, "slot_complete", VLVT_UINT8));
        tap.table_ready = static_cast<const uint8_t*>(var_typed(scope, "table_ready", VLVT_UINT8));
        if (find_var(scope, "issue") && find_var(scope, "credit_ready")) {
          tap.issue = static_cast<const uint8_t*>(var_typed(scope, "issue", VLVT_UINT8));
          tap.covered = static_cast<const uint8_t*>(var_typed(scope, "covered", VLVT_UINT8));
          tap.scan_active = static_cast<const uint8_t*>(var_typed(scope, "scan_active", VLVT_UINT8));
          tap.final_pending = static_cast<const uint8_t*>(var_typed(scope, "final_pending", VLVT_UINT8));
          tap.extend_streaming = static_cast<const uint8_t*>(var_typed(scope, "extend_streaming", VLVT_UINT8));
          tap.issue_room = static_cast<const uint8_t*>(var_typed(scope, "issue_room", VLVT_UINT8));
          tap.credit_ready = static_cast<const uint8_t*>(var_typed(scope, "credit_ready", VLVT_UINT8));
          tap.restart_pending = static_cast<const uint8_t*>(var_typed(scope, "restart_pending", VLVT_UINT8));
          tap.issue_active = static_cast<const uint8_t*>(var_typed(scope, "issue_active", VLVT_UINT8));
          tap.issue_live = static_cast<const uint8_t*>(var_typed(scope, "issue_live", VLVT_UINT8));
          tap.restart = static_cast<const uint8_t*>(var_typed(scope, "restart", VLVT_UINT8));
          tap.flush = static_cast<const uint8_t*>(var_typed(scope, "flush", VLVT_UINT8));
          tap.skip_valid = static_cast<const uint8_t*>(var_typed(scope, "skip_valid", VLVT_UINT8));
          tap.queue_count = static_cast<const uint8_t*>(var_typed(scope, "queue_count", VLVT_UINT8));
          tap.credits = static_cast<const uint8_t*>(var_typed(scope, "credits", VLVT_UINT8));
          tap.window_wants_read = static_cast<const uint8_t*>(var_typed(scope, "window_wants_read", VLVT_UINT8));
          tap.window_read_grant = static_cast<const uint8_t*>(var_typed(scope, "window_read_grant", VLVT_UINT8));
          tap.command_credits = static_cast<const uint8_t*>(var_typed(scope, "command_credits", VLVT_UINT8));
          tap.issue_position = static_cast<const uint16_t*>(var_typed(scope, "issue_position", VLVT_UINT16));
        }
      }
    }
    if (find_var(scope, "literal_read_grant")) {
      int engine = generate_index(name, "engines");
      if (engine < 0 || engine >= 64) {
        report.fail(0, "no engine number in scope " + name);
      } else {
        if (unsigned(engine) >= grant_taps_.size()) grant_taps_.resize(engine + 1);
        const uint8_t* grant = static_cast<const uint8_t*>(var_typed(scope, "literal_read_grant", VLVT_UINT8));
        if (find_var(scope, "page_end")) grant_taps_[engine].engine = grant;
        else grant_taps_[engine].output = grant;
      }
    }
    if (find_var(scope, "booked_keep") && find_var(scope, "lookup_enable") && find_var(scope, "select")) {
      int bank = generate_index(name, "banks");
      if (bank >= 0 && bank < 64) {
        if (unsigned(bank) >= arbiter_taps_.size()) arbiter_taps_.resize(bank + 1);
        ArbiterTap& tap = arbiter_taps_[bank];
        tap.request = static_cast<const uint8_t*>(var_typed(scope, "request", VLVT_UINT8));
        tap.grant = static_cast<const uint8_t*>(var_typed(scope, "grant", VLVT_UINT8));
        tap.select = static_cast<const uint16_t*>(var_typed(scope, "select", VLVT_UINT16));
        tap.lookup_enable = static_cast<const uint8_t*>(var_typed(scope, "lookup_enable", VLVT_UINT8));
        tap.reserved = static_cast<const uint8_t*>(var_typed(scope, "reserved", VLVT_UINT8));
        tap.booked_valid = static_cast<const uint8_t*>(var_typed(scope, "booked_valid", VLVT_UINT8));
        tap.booked_sweep = static_cast<const uint8_t*>(var_typed(scope, "booked_sweep", VLVT_UINT8));
        tap.booked_keep = static_cast<const uint8_t*>(var_typed(scope, "booked_keep", VLVT_UINT8));
        for (auto& ports : tap.granted_stream) ports[0] = ports[1] = -1;
      }
    }
    if (find_var(scope, "phase") && find_var(scope, "pass_start")) phase_tap_ = var_byte(scope, "phase");
    if (find_var(scope, "grant_head_q") && find_var(scope, "outcome")) {
      int stream = generate_index(name, "queues");
      if (stream >= 0 && stream < 64) {
        if (unsigned(stream) >= engine_taps_.size()) engine_taps_.resize(stream + 1);
        EngineTap& tap = engine_taps_[stream];
        tap.outcome = static_cast<const uint8_t*>(var_typed(scope, "outcome", VLVT_UINT8));
        tap.grant_head = static_cast<const uint8_t*>(var_typed(scope, "grant_head_q", VLVT_UINT8));
        tap.grant_second = static_cast<const uint8_t*>(var_typed(scope, "grant_second_q", VLVT_UINT8));
      }
    }
    if (find_var(scope, "head_request") && find_var(scope, "second_request") && find_var(scope, "result_zero")) {
      core_clock_tap_ = static_cast<const uint8_t*>(var_typed(scope, "core_clk", VLVT_UINT8));
      result_valid_tap_ = static_cast<const uint8_t*>(var_typed(scope, "result_valid", VLVT_UINT8));
      result_zero_tap_ = static_cast<const uint8_t*>(var_typed(scope, "result_zero", VLVT_UINT8));
      refused_tap_ = static_cast<const uint8_t*>(var_typed(scope, "conflict", VLVT_UINT8));
      head_tap_ = static_cast<const uint8_t*>(var_typed(scope, "head_request", VLVT_UINT8));
      second_tap_ = static_cast<const uint8_t*>(var_typed(scope, "second_request", VLVT_UINT8));
      request_bits_ = find_var(scope, "head_request")->entBits();
    }
    if (find_var(scope, "pass_start") && find_var(scope, "pass_done")) {
      pass_start_tap_ = static_cast<const uint8_t*>(var_typed(scope, "pass_start", VLVT_UINT8));
      pass_done_tap_ = static_cast<const uint16_t*>(var_typed(scope, "pass_done", VLVT_UINT16));
      if (!pass_done_tap_) pass_start_tap_ = nullptr;
    }
    if (find_var(scope, "tap") && find_var(scope, "pin_seen")) {
      delays.push_back({entry.first, var_byte(scope, "pin_seen")});
      delay_taps.push_back(var_byte(scope, "tap"));
    }
  }

  // map each input delay to its pin by driving one pin at a time
  lane_tap_.assign(10, nullptr);
  for (unsigned lane = 0; lane <= 10; ++lane) {
    top_->rx_lane = lane < 10 ? (1u << lane) : 0;
    top_->rx_lane_clk = lane == 10;
    top_->eval();
    for (size_t index = 0; index < delays.size(); ++index) {
      if (!*delays[index].second) continue;
      if (lane < 10) lane_tap_[lane] = delay_taps[index];
      else clock_tap_ = delay_taps[index];
    }
  }
  top_->rx_lane = 0;
  top_->rx_lane_clk = 0;
  top_->eval();
  unsigned mapped = 0;
  for (auto* tap : lane_tap_) mapped += tap != nullptr;
  std::printf("bench: %zu PLLs, %zu input delays, %u on data lanes, %s on the forwarded clock\n",
              plls_.size(), delays.size(), mapped, clock_tap_ ? "one" : "none");
  std::printf("bench: %zu page buffer copies, register block reset %s\n", page_copies_.size(),
              osc_reset_ ? "visible" : "not visible");
  if (plls_.empty()) report.fail(0, "no EHXPLLL instance found in the design");

  // every engine and the hash unit must be complete, or none is used
  bool complete = core_clock_tap_ && result_valid_tap_ && result_zero_tap_ && refused_tap_ && head_tap_ &&
                  second_tap_ && !engine_taps_.empty() && request_bits_ % engine_taps_.size() == 0;
  for (const EngineTap& tap : engine_taps_)
    complete = complete && tap.page_start && tap.page_start_id && tap.page_start_status && tap.page_end &&
               tap.page_start_slot && tap.slot_complete && tap.table_ready;
  if (!complete) {
    if (!engine_taps_.empty() || result_valid_tap_)
      std::printf("bench: engine or hash unit signals incomplete, engine pages are not timed\n");
    engine_taps_.clear();
    result_valid_tap_ = nullptr;
  }
  // The grant check cannot be left out of the RTL bench. The flattened
  // netlist keeps neither unit's copy of the grant, so its bench says so.
#ifdef NETLIST_BENCH
  std::printf("bench: literal read grants not compared, the netlist keeps no unit's grant\n");
#else
  for (size_t engine = 0; engine < grant_taps_.size(); ++engine)
    if (!grant_taps_[engine].engine || !grant_taps_[engine].output)
      report.fail(0, "literal read grant of engine " + std::to_string(engine) + " not visible on both sides");
  if (grant_taps_.empty()) report.fail(0, "no literal read grant visible");
  std::printf("bench: literal read grants compared on %zu engines\n", grant_taps_.size());
#endif

  std::printf("bench: %zu engines timed, lookup grants %s, sweep passes %s\n", engine_taps_.size(),
              result_valid_tap_ ? "visible" : "not visible", pass_start_tap_ ? "visible" : "not visible");
}

void Bench::pll_update() {
  for (Pll& pll : plls_) {
    if (pll.input && *pll.input != uint8_t(osc_level_)) {
      report.fail(now_, "PLL " + pll.name + " is not fed from osc_clk, which the bench assumes");
      pll.input = nullptr;
    }
    if (pll.reset && *pll.reset) {
      pll.locked = false;
      pll.lock_at = -1;
      *pll.lock = 0;
      for (PllOutput& clock : pll.outputs) *clock.drive = 0;
      continue;
    }
    if (pll.locked) continue;
    if (pll.lock_at < 0) pll.lock_at = now_ + PLL_LOCK_DELAY;
    if (now_ < pll.lock_at) continue;
    pll.locked = true;
    *pll.lock = 1;
    for (PllOutput& clock : pll.outputs) {
      clock.start = now_;
      clock.edges = 0;
      clock.next = now_ + clock.numerator / clock.denominator;
    }
  }
}

// ---------------------------------------------------------------- forwarded clock and lanes

unsigned Bench::lane_bit(unsigned lane, int64_t bit) {
  if (bit < 0) return 0;
  int64_t word = bit >> 2;
  while (host_word_base_ + int64_t(host_words_.size()) <= word) host_words_.push_back(host.next_word(now_));
  while (host_words_.size() > 64 && host_word_base_ + 32 < word) {
    host_words_.pop_front();
    ++host_word_base_;
  }
  if (word < host_word_base_) return 0;
  return unsigned(host_words_[size_t(word - host_word_base_)] >> (4 * lane + (bit & 3))) & 1u;
}

void Bench::host_clock_edge() {
  int64_t edge = host_edges_++;
  top_->rx_lane_clk = (edge & 1) == 0;

  // Drive each lane with the bit its sampling point falls on, found from the
  // lane skew and the delay taps, and a random bit near a transition.
  Time clock_delay = clock_tap_ ? Time(*clock_tap_ & 0x7F) * TAP_STEP : 0;
  unsigned lanes = 0;
  for (unsigned lane = 0; lane < 10; ++lane) {
    Time data_delay = lane_tap_[lane] ? Time(*lane_tap_[lane] & 0x7F) * TAP_STEP : 0;
    double offset = double(clock_delay - data_delay - lane_skew_[lane]) / host_half_period_;
    double whole = std::floor(offset);
    double fraction = offset - whole;
    double distance = std::min(fraction, 1.0 - fraction) * host_half_period_;
    unsigned bit;
    if (distance < double(lane_window_[lane])) bit = unsigned(random() & 1);
    else bit = lane_bit(lane, edge + int64_t(whole));
    lanes |= bit << lane;
  }
  top_->rx_lane = lanes;

  // next edge with offset and slow drift
  double ppm = options.host_ppm +
               options.drift_ppm * std::sin(2.0 * M_PI * to_us(now_) / options.drift_period_us);
  host_half_period_ = HOST_HALF_PERIOD * (1.0 - ppm * 1e-6);
  host_next_ = now_ + Time(std::llround(host_half_period_));
}

// ---------------------------------------------------------------- forced faults

void Bench::board_reset(Time low) {
  std::printf("t=%.3f us bench: rst_n low for %.3f us\n", to_us(now_), to_us(low));
  top_->rst_n = 0;
  reset_release_ = now_ + low;
}

bool Bench::reset_pin_low() const { return top_->rst_n == 0; }

void Bench::set_lane_noise(unsigned lane, Time window) {
  std::printf("t=%.3f us bench: lane %u random within %lld ps of each transition\n", to_us(now_), lane,
              (long long)(window / PS));
  lane_window_[lane] = window;
}

int Bench::training_step() const {
  if (!training_state_) {
    report.fail(now_, "the receiver's training step is not visible to the bench");
    return -1;
  }
  return *training_state_ & 0xF;
}

bool Bench::register_block_in_reset() const {
  if (!osc_reset_) {
    report.fail(now_, "the register block's reset is not visible to the bench");
    return false;
  }
  return *osc_reset_ != 0;
}

unsigned Bench::flip_page_buffer_bit(const std::vector<uint8_t>& page, unsigned row) {
  // The even copy holds bytes 8r to 8r+3 of each row, each byte followed by its parity bit.
  uint64_t stored = 0;
  for (unsigned index = 0; index < 4; ++index) {
    uint8_t value = page[8 * row + index];
    unsigned parity = __builtin_popcount(value) & 1u;
    stored |= (uint64_t(value) | (uint64_t(parity) << 8)) << (9 * index);
  }
  unsigned found = 0;
  for (auto& copy : page_copies_) {
    if ((copy.second[row] & 0xFFFFFFFFFull) != stored) continue;
    copy.second[row] ^= 1u;
    ++found;
    std::printf("t=%.3f us bench: data bit 0 of row %u flipped in %s\n", to_us(now_), row, copy.first.c_str());
  }
  return found;
}

void Bench::stop_host_clock(Time duration) {
  std::printf("t=%.3f us bench: forwarded clock stopped for %.1f us\n", to_us(now_), to_us(duration));
  host.host_clock_stopped(now_);
  host_next_ = now_ + duration;
}

// ---------------------------------------------------------------- register port

std::shared_ptr<SpiTransfer> Bench::spi_queue(bool write, unsigned address, uint32_t data) {
  auto transfer = std::make_shared<SpiTransfer>();
  transfer->write = write;
  transfer->address = address;
  transfer->data = data;
  spi_queue_.push_back(transfer);
  if (spi_next_ < 0) spi_next_ = now_ + 1;
  return transfer;
}

void Bench::spi_event() {
  if (!spi_active_) {
    if (spi_queue_.empty()) {
      spi_next_ = -1;
      return;
    }
    spi_active_ = spi_queue_.front();
    spi_queue_.pop_front();
    spi_frame_ = (uint64_t((spi_active_->write ? 0x80u : 0u) | (spi_active_->address & 0x7F)) << 32) |
                 (spi_active_->write ? spi_active_->data : 0u);
    spi_step_ = 0;
  }

  // mode 0, MOSI set on the falling edge and MISO sampled on the rising edge
  int step = spi_step_++;
  if (step == 0) {
    top_->spi_cs_n = 0;
    top_->spi_sck = 0;
    top_->spi_mosi = unsigned(spi_frame_ >> 39) & 1u;
  } else if (step < 80 && (step & 1)) {
    int bit = (step - 1) / 2;
    if (bit >= 8) spi_active_->result = (spi_active_->result << 1) | (top_->spi_miso & 1u);
    top_->spi_sck = 1;
  } else if (step < 80) {
    top_->spi_sck = 0;
    top_->spi_mosi = unsigned(spi_frame_ >> (39 - step / 2)) & 1u;
  } else if (step == 80) {
    top_->spi_sck = 0;
    top_->spi_mosi = 0;
  } else {
    top_->spi_cs_n = 1;
    spi_active_->done = true;
    spi_active_->finished = now_;
    spi_active_.reset();
    spi_next_ = now_ + 2 * SPI_HALF_PERIOD;
    return;
  }
  spi_next_ = now_ + SPI_HALF_PERIOD;
}

uint32_t Bench::spi_read(unsigned address) {
  auto transfer = spi_queue(false, address);
  run_until([&] { return transfer->done; }, 100 * US, "register read");
  return transfer->result;
}

void Bench::spi_write(unsigned address, uint32_t data) {
  auto transfer = spi_queue(true, address, data);
  run_until([&] { return transfer->done; }, 100 * US, "register write");
}

void Bench::write_threshold(unsigned value) {
  Time start = now_;
  unsigned before = host.threshold_now();
  spi_write(REG_THRESHOLD, value);
  unsigned stored = value > 4096 ? 4096 : value;
  host.threshold_write(start, now_ + 2 * US, before, stored);
  std::printf("t=%.3f us bench: threshold %u written\n", to_us(now_), stored);
}

bool Bench::irq_asserted() const { return top_->irq_n == 0; }

// ---------------------------------------------------------------- scheduler

void Bench::sample_transmit() {
  bool clock = top_->tx_lane_clk & 1u;
  if (clock == tx_clock_last_) return;
  tx_clock_last_ = clock;
  host.receive_bits(top_->tx_lane & 0x3FFu, now_);
}

void Bench::sample_engines() {
  bool clock = *core_clock_tap_ & 1u;
  bool rising = clock && !core_clock_last_;
  core_clock_last_ = clock;
  if (!rising) return;
  ++core_cycles_;
  compare_grants();

  // time the sweep passes, ignoring the done flags of the pass before for
  // the cycles they take to clear
  if (pass_start_tap_) {
    if (*pass_start_tap_ & 1u) {
      if (pass_seen_) {
        uint64_t length = core_cycles_ - pass_begin_;
        ++sweep_passes_.passes;
        sweep_passes_.cycles += length;
        sweep_passes_.longest = std::max(sweep_passes_.longest, length);
      }
      pass_seen_ = true;
      pass_begin_ = core_cycles_;
      banks_finished_ = 0;
    } else if (pass_seen_ && core_cycles_ > pass_begin_ + 4) {
      uint16_t rising_done = *pass_done_tap_ & ~banks_finished_;
      for (unsigned bank = 0; bank < 16; ++bank)
        if ((rising_done >> bank) & 1u) {
          uint64_t length = core_cycles_ - pass_begin_;
          ++sweep_passes_.bank_passes;
          sweep_passes_.bank_cycles += length;
          sweep_passes_.bank_longest = std::max(sweep_passes_.bank_longest, length);
        }
      banks_finished_ |= *pass_done_tap_;
    }
  }

  if (options.breakdown && phase_tap_ && !arbiter_taps_.empty()) sample_arbiters();

  // The page registers hold their pulses for the cycle after this edge, and
  // the grants and refusals are the ones the next edge will take.
  unsigned bits = request_bits_ / unsigned(engine_taps_.size());
  for (unsigned engine = 0; engine < engine_taps_.size(); ++engine) {
    EngineTap& tap = engine_taps_[engine];

    // note when each slot became complete
    uint8_t complete_now = *tap.slot_complete & 3u;
    for (unsigned slot = 0; slot < 2; ++slot)
      if (((complete_now >> slot) & 1u) && !((tap.complete_last >> slot) & 1u)) tap.complete_rise[slot] = core_cycles_;
    tap.complete_last = complete_now;

    // count the cycles without table_ready while the engine has no open page
    if (tap.open < 0 && !(*tap.table_ready & 1u)) ++tap.table_low;

    if ((*tap.page_end & 1u) && tap.open >= 0) {
      EnginePage& page = engine_pages_[size_t(tap.open)];
      page.cycles = core_cycles_ - page.start;
      page.own_cycles = core_cycles_ - page.own_start;
      page.ended = true;
      tap.open = -1;
      tap.last_end = core_cycles_;
    }

    // count a waiting page from the end of the page before it
    if (*tap.page_start & 1u) {
      EnginePage page;
      page.id = *tap.page_start_id;
      page.engine = engine;
      page.status = *tap.page_start_status;
      page.own_start = core_cycles_;
      page.start = std::max(tap.last_end, tap.complete_rise[*tap.page_start_slot & 1u]);
      page.table_wait = tap.table_low;
      tap.table_low = 0;
      engine_pages_.push_back(page);
      int index = int(engine_pages_.size() - 1);
      if (page.status == 0) {
        tap.open = index;
        tap.current = index;
      }
    }

    // judge what held the issue in this cycle of the open page
    if (options.breakdown && tap.open >= 0 && tap.issue && tap.outcome) {
      EnginePage& page = engine_pages_[size_t(tap.open)];
      IssueHold hold = hold_other;
      if (*tap.issue & 1u) hold = hold_issued;
      else if (!(*tap.scan_active & 1u) || (*tap.final_pending & 1u)) hold = hold_final;
      else if (*tap.extend_streaming & 1u) hold = hold_extension;
      else if (!(*tap.covered & 1u)) {
        if (*tap.restart_pending & 1u) hold = hold_restart;
        else if (!(*tap.issue_active & 1u)) hold = hold_flushed;
        else if (!(*tap.issue_live & 1u)) hold = hold_tail;
        else hold = hold_window;
      } else if (!(*tap.issue_room & 1u)) hold = hold_command_queue;
      else if (!(*tap.credit_ready & 1u)) hold = hold_credits;
      ++page.held[hold];
      page.restarts += *tap.restart & *tap.scan_active & 1u;
      page.flushes += *tap.flush & *tap.scan_active & 1u;
      page.skips += *tap.skip_valid & 1u;
      bool discard = (*tap.outcome & 1u) && (*tap.grant_second & 1u) && !(*tap.grant_head & 1u);
      page.discards += discard;
      page.lone_heads += (*tap.outcome & 1u) && (*tap.grant_head & 1u) && !(*tap.grant_second & 1u);
      if (options.trace_page && page.id == options.trace_page) {
        static const char letters[hold_kinds + 1] = "icqxrfwtdo";
        std::printf("trace %u %llu %c pos %u credits %u queue %u command_credits %u restart %u flush %u skip %u "
                    "window %u/%u result %u refused %u granted %u/%u discard %u\n",
                    page.id, (unsigned long long)(core_cycles_ - page.own_start), letters[hold],
                    unsigned(*tap.issue_position), unsigned(*tap.credits), unsigned(*tap.queue_count),
                    unsigned(*tap.command_credits), unsigned(*tap.restart & 1u), unsigned(*tap.flush & 1u),
                    unsigned(*tap.skip_valid & 1u), unsigned(*tap.window_wants_read & 1u),
                    unsigned(*tap.window_read_grant & 1u),
                    unsigned((*result_valid_tap_ >> engine) & ~(*result_zero_tap_ >> engine) & 1u),
                    unsigned((*refused_tap_ >> engine) & 1u), unsigned(*tap.outcome & *tap.grant_head & 1u),
                    unsigned(*tap.outcome & *tap.grant_second & 1u), unsigned(discard));
      }
    }

    // a lookup result is a grant, and a presented head and second each ask once
    unsigned grant = (*result_valid_tap_ >> engine) & ~(*result_zero_tap_ >> engine) & 1u;
    unsigned refused = (*refused_tap_ >> engine) & 1u;
    unsigned first = engine * bits;
    bool head = false;
    bool second = false;
    for (unsigned bit = first; bit < first + bits; ++bit) {
      head = head || ((head_tap_[bit / 8] >> (bit % 8)) & 1u);
      second = second || ((second_tap_[bit / 8] >> (bit % 8)) & 1u);
    }
    unsigned request = unsigned(head) + unsigned(second);
    if (!grant && !refused && !request) continue;
    if (tap.current < 0) {
      ++unattributed_lookups_;
      continue;
    }
    EnginePage& page = engine_pages_[size_t(tap.current)];
    page.grants += grant;
    page.refusals += refused;
    page.requests += request;
  }
}

// Requester 2j of an arbiter is the head of pair j, whose stream presented
// in the cycle before. A port booked for an insert was granted INSERT_DELAY
// cycles before on the same port.
void Bench::sample_arbiters() {
  constexpr unsigned INSERT_DELAY = 12;
  unsigned slot = unsigned(core_cycles_ % 16);
  unsigned booked_slot = unsigned((core_cycles_ + 16 - INSERT_DELAY) % 16);
  unsigned presented_phase = phase_last_;
  phase_last_ = *phase_tap_ & 1u;
  // a second granted while its head, a lookup, is refused everywhere is discarded
  unsigned heads_asked = 0;
  unsigned heads_granted = 0;
  for (const ArbiterTap& tap : arbiter_taps_) {
    if (!tap.request) continue;
    heads_asked |= *tap.request & 0x55u;
    heads_granted |= *tap.grant & 0x55u;
  }
  unsigned heads_refused = heads_asked & ~heads_granted;

  for (ArbiterTap& tap : arbiter_taps_) {
    if (!tap.request) continue;
    unsigned request = *tap.request;
    unsigned grant = *tap.grant;
    unsigned select = *tap.select;
    for (unsigned port = 0; port < 2; ++port) {
      unsigned granted = (select >> (8 * port)) & 0xFFu;
      int stream = -1;
      for (unsigned requester = 0; requester < 8; ++requester)
        if ((granted >> requester) & 1u) stream = int(2 * (requester / 2) + presented_phase);
      tap.granted_stream[slot][port] = stream;
    }
    for (unsigned pair = 0; pair < 4; ++pair) {
      unsigned head = 2 * pair;
      if (!((request >> head) & 1u) || ((grant >> head) & 1u)) continue;
      unsigned stream = 2 * pair + presented_phase;
      if (stream >= engine_taps_.size() || engine_taps_[stream].open < 0) continue;
      PortCause cause[2];
      for (unsigned port = 0; port < 2; ++port) {
        int booked_by = tap.granted_stream[booked_slot][port];
        if (!(*tap.lookup_enable & 1u)) cause[port] = port_disabled;
        else if ((*tap.reserved >> port) & 1u) cause[port] = port_reserved;
        else if (((*tap.booked_valid >> port) & 1u) && ((*tap.booked_sweep >> port) & 1u)) cause[port] = port_erase;
        else if (((*tap.booked_valid >> port) & 1u) && ((*tap.booked_keep >> port) & 1u))
          cause[port] = booked_by == int(stream) ? port_own_insert : port_other_insert;
        else {
          unsigned granted = (select >> (8 * port)) & 0xFFu;
          cause[port] = (granted & (heads_refused << 1)) ? port_discarded
                        : (granted & 0xAAu)                ? port_second
                                                           : port_taken;
        }
      }
      EnginePage& page = engine_pages_[size_t(engine_taps_[stream].open)];
      ++page.refused_heads;
      ++page.refused_by[std::min(cause[0], cause[1])][std::max(cause[0], cause[1])];
    }
  }
}

// Each output unit grants its literal read from the engine's ready bits, and
// the engine grants its own copy. Both must agree in every cycle.
void Bench::compare_grants() {
  ++grant_cycles_;
  for (size_t engine = 0; engine < grant_taps_.size(); ++engine) {
    const GrantTap& tap = grant_taps_[engine];
    if (!tap.engine || !tap.output) continue;
    bool engine_grant = *tap.engine & 1u;
    bool output_grant = *tap.output & 1u;
    grants_ += engine_grant;
    if (engine_grant == output_grant) continue;
    if (++grant_mismatches_ <= 5)
      report.fail(now_, "engine " + std::to_string(engine) + " literal read grant " + std::to_string(engine_grant) +
                            " but its output unit's " + std::to_string(output_grant));
  }
}

void Bench::start() {
  reset_release_ = 1 * US;
  run_for(2 * US);
  std::printf("t=%.3f us bench: rst_n released\n", to_us(now_));
}

void Bench::step() {
  // earliest pending event
  Time next = osc_next_;
  for (const Pll& pll : plls_)
    if (pll.locked)
      for (const PllOutput& clock : pll.outputs) next = std::min(next, clock.next);
  next = std::min(next, host_next_);
  if (spi_next_ >= 0) next = std::min(next, spi_next_);
  if (reset_release_ > now_) next = std::min(next, reset_release_);
  now_ = next;

  // apply every event of this instant, then evaluate once
  bool osc_edge = false;
  if (osc_next_ == now_) {
    osc_level_ = !osc_level_;
    top_->osc_clk = osc_level_;
    osc_next_ += OSC_HALF_PERIOD;
    osc_edge = true;
  }
  for (Pll& pll : plls_) {
    if (!pll.locked) continue;
    for (PllOutput& clock : pll.outputs) {
      if (clock.next != now_) continue;
      *clock.drive ^= 1;
      ++clock.edges;
      clock.next = clock.start + (clock.edges + 1) * clock.numerator / clock.denominator;
    }
  }
  if (host_next_ == now_) host_clock_edge();
  if (spi_next_ == now_) spi_event();
  if (reset_release_ == now_) top_->rst_n = 1;
  context_->time(uint64_t(now_ / PS));
  top_->eval();

  if (osc_edge) pll_update();
  sample_transmit();
  if (result_valid_tap_) sample_engines();
  if (after_eval) after_eval(now_);

  // progress and time-outs
  if (now_ - last_progress_ >= 100 * US) {
    last_progress_ = now_;
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("[%.0f s] ", wall);
    host.print_progress(now_);
    host.check_timeouts(now_, 2000 * US);
  }
  if (to_us(now_) > options.time_limit_us) {
    report.fail(now_, "simulated time limit reached");
    std::printf("%u passed, %u failed\n", report.passed, report.failed);
    std::exit(1);
  }
}

void Bench::run_for(Time duration) {
  Time end = now_ + duration;
  while (now_ < end) step();
}

bool Bench::run_until(const std::function<bool()>& done, Time timeout, const std::string& what) {
  Time end = now_ + timeout;
  while (!done()) {
    if (now_ >= end) {
      report.fail(now_, "time-out after " + std::to_string(to_us(timeout)) + " us waiting for " + what);
      return false;
    }
    step();
  }
  return true;
}

}  // namespace tb
