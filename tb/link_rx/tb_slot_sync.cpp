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
  int slot = -1;
  uint8_t status = 0xFF;
  uint32_t crc = 0;
  uint64_t claimed_at = 0;
  uint64_t completed_at = 0;
};

// ports in one rx_clk cycle, sampled after its opening edge
struct RxSample {
  uint64_t time;
  bool claim, claim_ready, complete, complete_ready;
  int next_slot;
};

// ports in one core_clk cycle, sampled after its opening edge
struct CoreSample {
  uint64_t time;
  bool claim_pulse, events_busy;
  unsigned occupied, complete;
  uint32_t page_id[2], crc[2];
  uint8_t status[2];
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
    if (tracing_ && rx_rise) trace_rx();
    if (tracing_ && core_rise) trace_core();
  }

  void trace_rx() {
    rx_trace_.push_back({now_, top_.rx_claim != 0, top_.rx_claim_ready != 0, top_.rx_complete != 0,
                         top_.rx_complete_ready != 0, top_.rx_next_slot});
  }

  void trace_core() {
    CoreSample sample{now_, top_.claim_pulse != 0, top_.events_busy != 0, top_.slot_occupied, top_.slot_complete};
    for (int slot = 0; slot < 2; slot++) {
      sample.page_id[slot] = static_cast<uint32_t>(top_.slot_page_id >> (32 * slot));
      sample.crc[slot] = static_cast<uint32_t>(top_.slot_crc >> (32 * slot));
      sample.status[slot] = (top_.slot_status >> (8 * slot)) & 0xFF;
    }
    core_trace_.push_back(sample);
  }

  void start_trace() {
    rx_trace_.clear();
    core_trace_.clear();
    tracing_ = true;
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

  // Strobes last one rx_clk cycle. The claim data stays until the next claim,
  // as the dispatcher's does, because slot_sync may load it a cycle late.
  void rx_cycle() {
    rx_cycles_++;
    top_.rx_claim = 0;
    top_.rx_complete = 0;
    if (claim_due_) {
      top_.rx_claim = 1;
      top_.rx_claim_page_id = claim_id_;
      top_.rx_claim_opcode = claim_opcode_;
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
    core_cycles_++;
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
        record.slot = slot;
        record.claimed_at = core_cycles_;
        if (requested_.count(page_id) == 0) error("slot %d claimed page %u that was never requested", slot, page_id);
      }
      if (complete && !complete_[slot]) {
        Record& record = records_[page_id];
        record.completions++;
        record.completed_at = core_cycles_;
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

  void claim(uint32_t page_id, uint8_t opcode = 0x01) {
    requested_[page_id] = true;
    claim_id_ = page_id;
    claim_opcode_ = opcode;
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
  uint64_t core_cycles_ = 0;
  bool claim_due_ = false;
  uint32_t claim_id_ = 0;
  uint8_t claim_opcode_ = 0x01;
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
  bool tracing_ = false;
  std::vector<RxSample> rx_trace_;
  std::vector<CoreSample> core_trace_;
  int errors_ = 0;
};

double ns(uint64_t time) { return time / 1000.0; }

// What one traced claim showed
struct ClaimView {
  bool taken = false;
  bool resolved = false;
  size_t claim_cycle = 0;
  int slot = 0;
};

// Check a traced claim and its complete event against the registered claim
// decision. The request itself is internal, so its edge is bounded from the
// core side. It passes two flops and the core takes the claim (claim_pulse)
// at the next edge, so it rose between the core edges three and two before
// the pulse. Only a phase with a core edge between the claim edge and the
// next rx_clk edge tells the two edges apart, and it counts as resolved.
ClaimView check_registered_claim(Bench& bench, uint32_t page, uint8_t opcode, uint32_t crc) {
  const std::vector<RxSample>& rx = bench.rx_trace_;
  const std::vector<CoreSample>& core = bench.core_trace_;
  ClaimView view;

  // find the claim cycle
  size_t claim_cycle = 0;
  while (claim_cycle < rx.size() && !(rx[claim_cycle].claim && rx[claim_cycle].claim_ready)) claim_cycle++;
  if (claim_cycle + 2 >= rx.size()) {
    bench.error("page %u: no claim met claim_ready", page);
    return view;
  }
  view.claim_cycle = claim_cycle;
  view.slot = rx[claim_cycle].next_slot;
  uint64_t claim_edge = rx[claim_cycle + 1].time;
  uint64_t request_edge = rx[claim_cycle + 2].time;

  // find the core cycle that takes the claim
  size_t taken = 0;
  while (taken < core.size() && !(core[taken].time > claim_edge && core[taken].claim_pulse)) taken++;
  if (taken >= core.size() || taken < 3) {
    bench.error("page %u: the core never took the claim", page);
    return view;
  }
  view.taken = true;

  // expect the request one rx_clk cycle after the claim
  uint64_t after = core[taken - 3].time, before = core[taken - 2].time;
  for (const CoreSample& sample : core) view.resolved |= claim_edge < sample.time && sample.time < request_edge;
  if (!(after < request_edge && request_edge < before))
    bench.error("page %u: claim request rose between %.3f and %.3f ns, not at %.3f ns one cycle after the claim "
                "edge at %.3f ns", page, ns(after), ns(before), ns(request_edge), ns(claim_edge));

  // expect claim_ready low with no gap
  if (rx[claim_cycle + 1].claim_ready)
    bench.error("page %u: claim_ready high in the cycle after the claim (%.3f ns)", page,
                ns(rx[claim_cycle + 1].time));
  for (size_t cycle = claim_cycle + 1; cycle < rx.size(); cycle++) {
    if (!rx[cycle].claim_ready) continue;
    if (rx[cycle].time <= core[taken].time)
      bench.error("page %u: claim_ready high again at %.3f ns, before the core took the claim at %.3f ns", page,
                  ns(rx[cycle].time), ns(core[taken].time));
    if (rx[cycle].next_slot == view.slot)
      bench.error("page %u: claim_ready high again at %.3f ns with the claimed slot %d still next", page,
                  ns(rx[cycle].time), view.slot);
    break;
  }

  // check the held page identifier and slot
  unsigned bit = 1u << view.slot;
  if (!(core[taken].occupied & bit) || (core[taken - 1].occupied & bit))
    bench.error("page %u: slot %d was not claimed in the cycle of claim_pulse", page, view.slot);
  if (core[taken].page_id[view.slot] != page)
    bench.error("page %u: slot %d claimed with page %u", page, view.slot, core[taken].page_id[view.slot]);

  // expect events_busy up from the crossing to the claim taken
  size_t crossing = 0;
  while (crossing < core.size() && core[crossing].time <= claim_edge) crossing++;
  for (size_t cycle = crossing + 1; cycle <= taken; cycle++) {
    if (core[cycle].events_busy) continue;
    bench.error("page %u: events_busy low at %.3f ns, after the claim edge at %.3f ns and before the claim was "
                "taken at %.3f ns", page, ns(core[cycle].time), ns(claim_edge), ns(core[taken].time));
    break;
  }

  // expect the slot complete only after its claim
  size_t completed = 0;
  while (completed < core.size() &&
         !(core[completed].time > claim_edge && (core[completed].complete & bit))) completed++;
  if (completed >= core.size()) {
    bench.error("page %u: slot %d left claimed, its complete event was lost", page, view.slot);
    return view;
  }
  if (completed <= taken)
    bench.error("page %u: slot %d complete at %.3f ns, not after its claim at %.3f ns", page, view.slot,
                ns(core[completed].time), ns(core[taken].time));
  uint8_t status = opcode == 0x01 ? 0x00 : 0x13;
  const CoreSample& end = core[completed];
  if (end.page_id[view.slot] != page || end.status[view.slot] != status || end.crc[view.slot] != crc)
    bench.error("page %u: slot %d completed as page %u, status %02x, CRC %08x", page, view.slot,
                end.page_id[view.slot], end.status[view.slot], end.crc[view.slot]);
  return view;
}

// A slot left claimed by a lost complete event is never released. Clear it
// with a receive reset, which completes it with 0x12, so that the next case
// starts from free slots.
bool release_or_recover(Bench& bench, uint32_t page) {
  if (bench.empty_slots()) return true;
  bench.error("slots still occupied after page %u, cleared with a receive reset", page);
  bench.receive_reset();
  bench.empty_slots();
  return false;
}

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

  // A claim is recorded for one cycle before its request rises. claim_ready
  // must stay low from the cycle after the strobe until the core holds the
  // slot, and a complete event strobed with the claim or after it must reach
  // the core later than the claim, even for the other slot.
  std::printf("slot_sync: recorded claim\n");
  for (int phase = 0; phase < 12; phase++) {
    int errors = bench.errors_;
    int lag = phase % 3, idle = phase / 3;
    uint32_t first = 5000 + 2 * phase, second = first + 1;
    uint32_t crc = 0x0DD00000u + phase;
    uint8_t opcode = (phase & 1) ? 0x01 : 0x07;

    // leave the first page claimed
    bench.run_until([&] { return top.rx_claim_ready; }, 100);
    int first_slot = top.rx_next_slot;
    bench.claim(first);
    bench.run_until([&] { return bench.records_[first].claims == 1; }, 100);

    // claim the second page and strobe the first one's complete lag cycles later
    bench.run_until([&] { return top.rx_claim_ready; }, 100);
    bench.run_rx_cycles(idle);
    int second_slot = top.rx_next_slot;
    bench.claim(second, opcode);
    if (lag == 0) bench.complete(first_slot, crc, 0x00);
    bench.run_rx_cycles(1);
    int cycles = 0;
    bool gap = false;
    while (bench.records_[second].claims == 0 && cycles < 100) {
      if (lag != 0 && cycles == lag - 1) bench.complete(first_slot, crc, 0x00);
      bench.run_rx_cycles(1);
      cycles++;
      if (top.rx_claim_ready) gap = true;
    }
    bool completed = bench.run_until([&] { return bench.records_[first].completions == 1; }, 100);

    // finish the second page, whose opcode decides its status
    bench.run_until([&] { return top.rx_complete_ready; }, 100);
    bench.complete(second_slot, crc ^ 0xFFFFu, 0x00);
    bool second_completed = bench.run_until([&] { return bench.records_[second].completions == 1; }, 100);

    const Record& old_page = bench.records_[first];
    const Record& new_page = bench.records_[second];
    if (gap) bench.error("claim_ready rose before the core held the claim of page %u", second);
    if (new_page.claims != 1 || new_page.slot != second_slot)
      bench.error("page %u claimed %d times in slot %d, expected once in slot %d", second, new_page.claims,
                  new_page.slot, second_slot);
    if (!completed || old_page.status != 0x00 || old_page.crc != crc)
      bench.error("page %u completed %d times with status %02x and CRC %08x", first, old_page.completions,
                  old_page.status, old_page.crc);
    else if (new_page.claims == 1 && old_page.completed_at <= new_page.claimed_at)
      bench.error("complete event strobed %d cycles after a claim reached the core %s it", lag,
                  old_page.completed_at == new_page.claimed_at ? "together with" : "ahead of");
    uint8_t expected = opcode == 0x01 ? 0x00 : 0x13;
    if (!second_completed || new_page.status != expected || new_page.crc != (crc ^ 0xFFFFu))
      bench.error("page %u with opcode %02x completed with status %02x, expected %02x", second, opcode,
                  new_page.status, expected);
    bool emptied = bench.empty_slots();
    bool ok = bench.errors_ == errors && emptied;
    (ok ? passed : failed)++;
    std::printf("%s: claim after %d idle cycles, complete of the other slot %d cycles behind it, core held it after %d "
                "cycles\n",
                ok ? "PASS" : "FAIL", idle, lag, cycles);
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

  // The claim is recorded in one flop, and the held data and the request follow
  // a cycle later. Sweep the claim over the phases of the two clocks, and
  // alternate the slot and the opcode so that stale held values show.
  std::printf("slot_sync: registered claim decision\n");
  int resolved = 0;
  for (int phase = 0; phase < 10; phase++) {
    int errors = bench.errors_;
    uint32_t page = 7000 + phase, crc = 0x0DEC0000u + phase;
    uint8_t opcode = phase % 3 == 1 ? 0x5A : 0x01;
    bool ready = bench.run_until([&] { return top.rx_claim_ready; }, 100);
    bench.run_rx_cycles(phase);
    bench.start_trace();
    bench.claim(page, opcode);
    bench.run_until([&] { return bench.records_[page].claims == 1; }, 100);
    bench.run_until([&] { return top.rx_complete_ready; }, 100);
    bench.complete(bench.claim_slot_, crc, 0x00);
    bench.run_until([&] { return bench.records_[page].completions == 1; }, 100);
    bench.run_rx_cycles(4);
    bench.tracing_ = false;
    ClaimView view = check_registered_claim(bench, page, opcode, crc);
    if (!ready) bench.error("claim_ready never rose before page %u", page);
    resolved += view.resolved;
    bool emptied = release_or_recover(bench, page);
    bool ok = bench.errors_ == errors && emptied;
    (ok ? passed : failed)++;
    std::printf("%s: registered claim at phase %d, page %u opcode %02x in slot %d, request edge %s\n",
                ok ? "PASS" : "FAIL", phase, page, opcode, view.slot, view.resolved ? "resolved" : "not resolved");
  }

  // Report the sweep itself, because a phase whose window holds both edges
  // cannot tell a late request from an early one.
  bool swept = resolved >= 3;
  (swept ? passed : failed)++;
  std::printf("%s: registered claim request edge resolved at %d of 10 phases\n", swept ? "PASS" : "FAIL", resolved);

  // A complete strobe right beside the claim must wait while the claim is
  // recorded and while its handshake is open.
  std::printf("slot_sync: complete strobe beside a registered claim\n");
  for (int offset = 0; offset < 3; offset++) {
    for (int phase = 0; phase < 5; phase++) {
      int errors = bench.errors_;
      uint32_t page = 6000 + 10 * offset + phase, crc = 0xC1A10000u + 16 * offset + phase;
      bool ready = bench.run_until([&] { return top.rx_claim_ready && top.rx_complete_ready; }, 100);
      bench.run_rx_cycles(phase);
      int slot = top.rx_next_slot;
      bench.start_trace();
      bench.claim(page);
      if (offset > 0) bench.run_rx_cycles(offset);
      bench.complete(slot, crc, 0x00);
      bench.run_until([&] { return bench.records_[page].completions == 1; }, 200);
      bench.run_rx_cycles(4);
      bench.tracing_ = false;
      ClaimView view = check_registered_claim(bench, page, 0x01, crc);
      size_t strobe = view.claim_cycle + offset;
      if (view.taken && !(bench.rx_trace_[strobe].complete && bench.rx_trace_[strobe].complete_ready))
        bench.error("page %u: complete strobe did not meet complete_ready %d cycles after the claim", page, offset);
      if (!ready) bench.error("claim_ready and complete_ready never rose together before page %u", page);
      bool completed = bench.records_[page].completions == 1;
      bool emptied = release_or_recover(bench, page);
      bool ok = bench.errors_ == errors && emptied;
      (ok ? passed : failed)++;
      std::printf("%s: complete strobed %d cycles after a registered claim at phase %d, page %s\n",
                  ok ? "PASS" : "FAIL", offset, phase, completed ? "completed" : "left claimed");
    }
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
