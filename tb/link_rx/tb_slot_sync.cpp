// Slot handshake testbench
#include "Vslot_sync.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace {

constexpr uint64_t RX_HALF = 4000;    // ps, 125 MHz
constexpr uint64_t CORE_HALF = 6667;  // ps, 75 MHz

struct Record {
  int claims = 0;
  int completions = 0;
  uint8_t status = 0xFF;
  uint32_t crc = 0;
};

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : top_(context) {}

  void step() {
    uint64_t next = std::min(next_rx_, next_core_);
    now_ = next;
    bool rx_rise = false, core_rise = false;
    if (next_rx_ == next) {
      top_.rx_clk = !top_.rx_clk;
      rx_rise = top_.rx_clk;
      next_rx_ += RX_HALF;
    }
    if (next_core_ == next) {
      top_.core_clk = !top_.core_clk;
      core_rise = top_.core_clk;
      next_core_ += CORE_HALF;
    }
    top_.eval();
    if (rx_rise) rx_cycle();
    if (core_rise) core_cycle();
    top_.eval();
  }

  bool run_until(const std::function<bool()>& condition, int rx_cycles) {
    for (int cycle = 0; cycle < 2 * rx_cycles * 3; cycle++) {
      if (condition()) return true;
      step();
    }
    return condition();
  }

  void run_rx_cycles(int count) {
    uint64_t target = rx_cycles_ + count;
    while (rx_cycles_ < target) step();
  }

  // strobes last one rx_clk cycle
  void rx_cycle() {
    rx_cycles_++;
    top_.rx_claim = 0;
    top_.rx_complete = 0;
    if (claim_due_) {
      top_.rx_claim = 1;
      top_.rx_claim_page_id = claim_id_;
      top_.rx_claim_opcode = 0x01;
      claim_slot_ = top_.rx_next_slot;
      claim_due_ = false;
    }
    if (complete_due_) {
      top_.rx_complete = 1;
      top_.rx_complete_slot = complete_slot_;
      top_.rx_complete_crc = complete_crc_;
      top_.rx_complete_status = complete_status_;
      complete_due_ = false;
    }
  }

  void core_cycle() {
    top_.resync = resync_due_;
    resync_due_ = false;
    top_.slot_release = 0;
    for (int slot = 0; slot < 2; slot++) {
      bool occupied = (top_.slot_occupied >> slot) & 1;
      bool complete = (top_.slot_complete >> slot) & 1;
      uint32_t page_id = static_cast<uint32_t>(top_.slot_page_id >> (32 * slot));
      if (occupied && !occupied_[slot]) {
        Record& record = records_[page_id];
        record.claims++;
        if (requested_.count(page_id) == 0) error("slot %d claimed page %u that was never requested", slot, page_id);
      }
      if (complete && !complete_[slot]) {
        Record& record = records_[page_id];
        record.completions++;
        record.status = (top_.slot_status >> (8 * slot)) & 0xFF;
        record.crc = static_cast<uint32_t>(top_.slot_crc >> (32 * slot));
      }
      if (release_all_ && complete) top_.slot_release |= 1u << slot;
      occupied_[slot] = occupied;
      complete_[slot] = complete;
    }
  }

  // A receive reset is asserted between clock edges and released after one.
  // It is kept short, so that a new request can start while the core still
  // answers the cut one, and receive_down is held long enough for core_clk.
  void receive_reset() {
    top_.rx_reset = 1;
    top_.receive_down = 1;
    top_.eval();
    run_rx_cycles(2);
    top_.rx_reset = 0;
    run_rx_cycles(8);
    top_.receive_down = 0;
  }

  // A core reset is asserted between clock edges and held for a few core
  // cycles, while the receive side keeps running.
  void core_reset() {
    top_.core_reset = 1;
    top_.eval();
    run_rx_cycles(4);
    top_.core_reset = 0;
    for (int slot = 0; slot < 2; slot++) occupied_[slot] = complete_[slot] = false;
  }

  // The snapshot that goes with LINKUP lasts one core cycle. The host sends
  // no header until LINKUP has reached it, far later than the claims that
  // the core drops after a snapshot.
  void resync() {
    resync_due_ = true;
    run_until([&] { return !resync_due_ && top_.resync; }, 10);
    run_until([&] { return !top_.resync; }, 10);
    run_rx_cycles(40);
  }

  void claim(uint32_t page_id) {
    requested_[page_id] = true;
    claim_id_ = page_id;
    claim_due_ = true;
  }

  void complete(int slot, uint32_t crc, uint8_t status) {
    complete_slot_ = slot;
    complete_crc_ = crc;
    complete_status_ = status;
    complete_due_ = true;
  }

  bool empty_slots() {
    release_all_ = true;
    bool done = run_until([&] { return top_.slot_occupied == 0; }, 200);
    release_all_ = false;
    return done;
  }

  template <typename... Args>
  void error(const char* format, Args... args) {
    errors_++;
    std::printf("    error: ");
    std::printf(format, args...);
    std::printf("\n");
  }

  Vslot_sync top_;
  uint64_t now_ = 0;
  uint64_t next_rx_ = RX_HALF, next_core_ = CORE_HALF;
  uint64_t rx_cycles_ = 0;
  bool claim_due_ = false;
  uint32_t claim_id_ = 0;
  int claim_slot_ = 0;
  bool complete_due_ = false;
  int complete_slot_ = 0;
  uint32_t complete_crc_ = 0;
  uint8_t complete_status_ = 0;
  bool occupied_[2] = {false, false};
  bool complete_[2] = {false, false};
  bool release_all_ = false;
  bool resync_due_ = false;
  std::map<uint32_t, bool> requested_;
  std::map<uint32_t, Record> records_;
  int errors_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  Bench bench(context.get());
  auto& top = bench.top_;
  int passed = 0, failed = 0;

  top.threshold = 100;
  top.rx_complete_owed = 0;
  top.rx_reset = 1;
  top.core_reset = 1;
  top.receive_down = 1;
  bench.run_rx_cycles(4);
  top.rx_reset = 0;
  top.core_reset = 0;
  top.receive_down = 0;
  bench.resync();
  std::printf("slot_sync: receive reset at every cycle of a claim and of a complete event\n");

  // cut claim A at every cycle, then claim B as soon as the slot looks free
  for (int offset = 0; offset < 24; offset++) {
    int errors = bench.errors_;
    uint32_t first = 1000 + 2 * offset, second = first + 1;
    bool ready = bench.run_until([&] { return top.rx_claim_ready; }, 100);
    bench.claim(first);
    bench.run_rx_cycles(1 + offset);
    bench.top_.rx_reset = 1;
    bench.top_.receive_down = 1;
    top.eval();
    bench.run_rx_cycles(2);
    top.rx_reset = 0;
    bool reopened = bench.run_until([&] { return top.rx_claim_ready; }, 100);
    int second_slot = top.rx_next_slot;
    bench.claim(second);
    bench.run_rx_cycles(8);
    top.receive_down = 0;
    bool claimed = bench.run_until([&] { return bench.records_[second].claims == 1; }, 100);
    bench.run_until([&] { return top.rx_complete_ready; }, 100);
    bench.complete(second_slot, 0xC0FFEE00u + offset, 0x00);
    bool completed = bench.run_until([&] { return bench.records_[second].completions == 1; }, 100);
    bench.run_rx_cycles(10);
    const Record& cut = bench.records_[first];
    bool cut_ok = (cut.claims == 0 && cut.completions == 0) ||
                  (cut.claims == 1 && cut.completions == 1 && cut.status == 0x12 && cut.crc == 0);
    const Record& next = bench.records_[second];
    bool second_ok = next.claims == 1 && ((next.status == 0x00 && next.crc == 0xC0FFEE00u + offset) ||
                                          (next.status == 0x12 && next.crc == 0));
    if (!cut_ok) bench.error("cut claim %u: %d claims, %d completions, status %02x", first, cut.claims,
                             cut.completions, cut.status);
    if (!(ready && reopened && claimed && completed && second_ok))
      bench.error("claim after the reset was lost or completed wrongly");
    bool emptied = bench.empty_slots();
    bool ok = bench.errors_ == errors && emptied;
    (ok ? passed : failed)++;
    std::printf("%s: claim cut %d cycles after its strobe, cut page %s\n", ok ? "PASS" : "FAIL", 1 + offset,
                cut.claims ? "claimed and ended with 0x12" : "never claimed");
  }

  // cut the complete event of C at every cycle, then claim D at once
  for (int offset = 0; offset < 24; offset++) {
    int errors = bench.errors_;
    uint32_t first = 2000 + 2 * offset, second = first + 1;
    bench.run_until([&] { return top.rx_claim_ready; }, 100);
    int first_slot = top.rx_next_slot;
    bench.claim(first);
    bool claimed = bench.run_until([&] { return bench.records_[first].claims == 1; }, 100);
    bench.run_until([&] { return top.rx_complete_ready; }, 100);
    bench.complete(first_slot, 0xABC00000u + offset, 0x11);
    bench.run_rx_cycles(1 + offset);
    bench.receive_reset();
    bench.run_until([&] { return top.rx_claim_ready; }, 100);
    int second_slot = top.rx_next_slot;
    bench.claim(second);
    bool second_claimed = bench.run_until([&] { return bench.records_[second].claims == 1; }, 100);
    bench.run_until([&] { return top.rx_complete_ready; }, 100);
    bench.complete(second_slot, 0x5EC0D000u + offset, 0x00);
    bool second_completed = bench.run_until([&] { return bench.records_[second].completions == 1; }, 100);
    bench.run_rx_cycles(10);
    const Record& cut = bench.records_[first];
    bool normal = cut.status == 0x11 && cut.crc == 0xABC00000u + offset;
    bool lost = cut.status == 0x12 && cut.crc == 0;
    if (!(claimed && cut.completions == 1 && (normal || lost)))
      bench.error("cut complete event of %u: %d completions, status %02x", first, cut.completions, cut.status);
    if (!second_claimed || !second_completed || bench.records_[second].status != 0x00)
      bench.error("claim after the reset was lost or completed wrongly");
    bool emptied = bench.empty_slots();
    bool ok = bench.errors_ == errors && emptied;
    (ok ? passed : failed)++;
    std::printf("%s: complete event cut %d cycles after its strobe, page ended with %02x\n", ok ? "PASS" : "FAIL",
                1 + offset, cut.status);
  }

  // Raise each complete event as early as complete_ready allows after its
  // claim, at every phase of the two clocks. The core must never see the
  // complete event ahead of the claim, or together with it.
  std::printf("slot_sync: complete event right behind its claim\n");
  for (int phase = 0; phase < 10; phase++) {
    int errors = bench.errors_;
    uint32_t page = 3000 + phase;
    bench.run_until([&] { return top.rx_claim_ready; }, 100);
    bench.run_rx_cycles(phase);
    int slot = top.rx_next_slot;
    bench.claim(page);
    bench.run_rx_cycles(1);
    bench.run_until([&] { return top.rx_complete_ready; }, 100);
    bench.complete(slot, 0xFACE0000u + phase, 0x00);
    bool completed = bench.run_until([&] { return bench.records_[page].completions == 1; }, 100);
    const Record& record = bench.records_[page];
    if (!completed)
      bench.error("page %u left claimed: its complete event was lost behind the claim", page);
    else if (record.status != 0x00 || record.crc != 0xFACE0000u + phase)
      bench.error("page %u completed with status %02x and CRC %08x", page, record.status, record.crc);
    bool emptied = bench.empty_slots();
    bool ok = bench.errors_ == errors && emptied;
    (ok ? passed : failed)++;
    std::printf("%s: complete strobed behind its claim after %d idle cycles, page %s\n", ok ? "PASS" : "FAIL",
                phase, completed ? "completed" : "left claimed");
  }

  // A core reset leaves the receive side running, so a request raised before
  // the reset is still there after it. The core must drop it until the next
  // resync, and then take new events as usual.
  std::printf("slot_sync: core reset at every cycle of a claim and of a complete event\n");
  for (int kind = 0; kind < 2; kind++) {
    for (int offset = 0; offset < 16; offset++) {
      int errors = bench.errors_;
      uint32_t page = 4000 + 100 * kind + 2 * offset, after = page + 1;
      bench.core_reset();
      bench.run_rx_cycles(20);
      bench.resync();
      bench.run_until([&] { return top.rx_claim_ready; }, 100);
      int slot = top.rx_next_slot;
      bench.claim(page);
      if (kind == 1) {
        bench.run_until([&] { return bench.records_[page].claims == 1; }, 100);
        bench.run_until([&] { return top.rx_complete_ready; }, 100);
        bench.complete(slot, 0xDEAD0000u + offset, 0x00);
      }
      bench.run_rx_cycles(1 + offset);
      int claims = bench.records_[page].claims, completions = bench.records_[page].completions;
      bench.core_reset();
      bench.run_rx_cycles(60);
      const Record& stale = bench.records_[page];
      if (stale.claims != claims)
        bench.error("page %u claimed after the core reset by a request raised before it", page);
      if (stale.completions != completions)
        bench.error("page %u completed after the core reset by a request raised before it", page);
      if (top.slot_occupied != 0) bench.error("slot occupied after the core reset");
      bench.empty_slots();
      bench.resync();
      bool ready = bench.run_until([&] { return top.rx_claim_ready; }, 100);
      int after_slot = top.rx_next_slot;
      bench.claim(after);
      bool claimed = bench.run_until([&] { return bench.records_[after].claims == 1; }, 100);
      bench.run_until([&] { return top.rx_complete_ready; }, 100);
      bench.complete(after_slot, 0xBEEF0000u + offset, 0x00);
      bool completed = bench.run_until([&] { return bench.records_[after].completions == 1; }, 100);
      const Record& next = bench.records_[after];
      if (!(ready && claimed && completed && after_slot == 0 && next.crc == 0xBEEF0000u + offset))
        bench.error("page %u after the resync was not claimed in slot 0 and completed", after);
      bool emptied = bench.empty_slots();
      bool ok = bench.errors_ == errors && emptied;
      (ok ? passed : failed)++;
      std::printf("%s: core reset %d cycles after the %s strobe, stale event %s\n", ok ? "PASS" : "FAIL",
                  1 + offset, kind == 0 ? "claim" : "complete",
                  stale.claims == claims && stale.completions == completions ? "dropped" : "taken");
    }
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
