// Register block testbench
#include "Vcontrol.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace {

Vcontrol* top = nullptr;
std::mt19937_64 rng(1);
int passed = 0;
int failed = 0;
int errors_in_test = 0;

std::string fmt(const char* format, uint64_t a = 0, uint64_t b = 0, uint64_t c = 0) {
  char text[256];
  std::snprintf(text, sizeof text, format, (unsigned long long)a, (unsigned long long)b,
                (unsigned long long)c);
  return text;
}

void check(bool condition, const std::string& what) {
  if (condition) return;
  if (errors_in_test < 8) std::printf("  error: %s\n", what.c_str());
  errors_in_test++;
}

void begin_test(const char* name) {
  std::printf("test: %s\n", name);
  errors_in_test = 0;
}

void end_test(const char* name) {
  if (errors_in_test == 0) {
    passed++;
    std::printf("  pass: %s\n", name);
  } else {
    failed++;
    std::printf("  FAIL: %s (%d errors)\n", name, errors_in_test);
  }
}

// clocks
struct Clock {
  uint64_t next_edge;
  uint32_t half_period;
  bool high;
  bool running;
  CData* pin;
};

uint64_t now_ps = 0;
Clock osc_clock;
Clock core_clock;
Clock tx_clock;
Clock rx_clock;
Clock* clocks[4] = {&osc_clock, &core_clock, &tx_clock, &rx_clock};

// event sources and their expected counts
int rx_pending[4] = {0, 0, 0, 0};
int rx_spacing = 0;
uint64_t expected_rx[4] = {0, 0, 0, 0};
struct TxFrame {
  int length;
  bool raw;
  bool error;
};
std::vector<TxFrame> tx_pending;
int tx_spacing = 0;
uint64_t expected_pages_out = 0;
uint64_t expected_raw = 0;
uint64_t expected_parity = 0;
uint64_t expected_bytes_out = 0;
bool conflicts_on = false;
uint64_t expected_conflicts = 0;
int clock_loss_pending = 0;
uint64_t expected_clock_losses = 0;
int osc_spacing = 0;
bool close_events = false;

// Count any crossing reset that is released in one domain before it was
// seen asserted in the other.
bool crossing_core_seen = false;
bool crossing_tx_seen = false;
int crossing_violations = 0;
CData previous_crossing_core = 0;
CData previous_tx = 0;

void monitor_resets() {
  if (top->core_crossing_reset && !previous_crossing_core) crossing_tx_seen = top->tx_reset;
  if (top->tx_reset && !previous_tx) crossing_core_seen = top->core_crossing_reset;
  if (top->tx_reset) crossing_tx_seen = true;
  if (top->core_crossing_reset) crossing_core_seen = true;
  if (!top->core_crossing_reset && previous_crossing_core && !crossing_tx_seen) { crossing_violations++; if (getenv("TB_DEBUG")) std::printf("core side released first at %llu\n", (unsigned long long)now_ps); }
  if (!top->tx_reset && previous_tx && !crossing_core_seen) { crossing_violations++; if (getenv("TB_DEBUG")) std::printf("tx side released first at %llu\n", (unsigned long long)now_ps); }
  previous_crossing_core = top->core_crossing_reset;
  previous_tx = top->tx_reset;
}

// MISO timing seen by the host
uint64_t last_miso_change = 0;
uint64_t last_sck_rise = 0;
CData previous_miso = 0;
int miso_hold_violations = 0;

void settle() {
  top->eval();
  if (top->spi_miso != previous_miso) {
    if (now_ps - last_sck_rise < 10000 && !top->spi_cs_n) miso_hold_violations++;
    last_miso_change = now_ps;
    previous_miso = top->spi_miso;
  }
  monitor_resets();
}

void clock_edge(Clock& clock) {
  bool rising = !clock.high;
  *clock.pin = rising;
  clock.high = rising;
  settle();
  if (!rising) return;

  // drive each domain's inputs just after its rising edge
  if (&clock == &rx_clock) {
    top->rx_page_accepted = 0;
    top->rx_link_crc_error = 0;
    top->rx_framing_loss = 0;
    top->rx_control_crc_error = 0;
    if (rx_spacing > 0) {
      rx_spacing--;
    } else {
      for (int kind = 0; kind < 4; kind++)
        if (rx_pending[kind] > 0) {
          rx_pending[kind]--;
          expected_rx[kind]++;
          if (kind == 0) top->rx_page_accepted = 1;
          if (kind == 1) top->rx_link_crc_error = 1;
          if (kind == 2) top->rx_framing_loss = 1;
          if (kind == 3) top->rx_control_crc_error = 1;
          rx_spacing = close_events ? rng() % 2 : 20 + rng() % 10;
          break;
        }
    }
  } else if (&clock == &tx_clock) {
    top->frame_sent = 0;
    if (tx_spacing > 0) {
      tx_spacing--;
    } else if (!tx_pending.empty()) {
      TxFrame frame = tx_pending.back();
      tx_pending.pop_back();
      top->frame_sent = 1;
      top->frame_sent_length = frame.length;
      top->frame_sent_raw = frame.raw;
      top->frame_sent_error = frame.error;
      expected_pages_out++;
      expected_raw += frame.raw;
      expected_parity += frame.error;
      expected_bytes_out += frame.length;
      tx_spacing = close_events ? rng() % 2 : 20 + rng() % 10;
    }
  } else if (&clock == &core_clock) {
    top->core_conflict = conflicts_on && (rng() % 3 == 0);
    if (top->core_conflict) expected_conflicts++;
  } else if (&clock == &osc_clock) {
    top->clock_loss = 0;
    if (osc_spacing > 0) {
      osc_spacing--;
    } else if (clock_loss_pending > 0) {
      clock_loss_pending--;
      expected_clock_losses++;
      top->clock_loss = 1;
      osc_spacing = 3;
    }
  }
  settle();
}

// advance to the next clock edge or to a time limit
void advance_to(uint64_t time) {
  while (true) {
    Clock* next = nullptr;
    for (Clock* clock : clocks)
      if (clock->running && (!next || clock->next_edge < next->next_edge)) next = clock;
    if (!next || next->next_edge > time) break;
    now_ps = next->next_edge;
    clock_edge(*next);
    next->next_edge += next->half_period;
  }
  now_ps = time;
}

void run_ns(uint64_t nanoseconds) { advance_to(now_ps + nanoseconds * 1000); }

bool run_until(const std::function<bool()>& condition, uint64_t limit_ns) {
  for (uint64_t elapsed = 0; elapsed < limit_ns; elapsed += 10) {
    run_ns(10);
    if (condition()) return true;
  }
  return false;
}

// SPI host at 5 MHz, mode 0
const uint64_t SCK_HALF_PS = 100000;
int miso_setup_violations = 0;
int miso_disabled_reads = 0;

uint32_t spi_transfer(bool write, int address, uint32_t data, int cut_after_bits = 40, int release_at_bit = -1) {
  uint64_t frame = (uint64_t(write ? 0x80 | address : address & 0x7F) << 32) | data;
  uint32_t read_value = 0;
  top->spi_cs_n = 0;
  top->spi_mosi = (frame >> 39) & 1;
  settle();
  for (int bit = 0; bit < cut_after_bits; bit++) {
    if (bit == release_at_bit) {
      top->rst_n = 1;
      settle();
    }
    run_ns(SCK_HALF_PS / 1000);
    // sample MISO on the rising edge
    if (bit >= 8) {
      if (now_ps - last_miso_change < 20000) miso_setup_violations++;
      if (!top->spi_miso_enable) miso_disabled_reads++;
      read_value = (read_value << 1) | top->spi_miso;
    }
    top->spi_sck = 1;
    last_sck_rise = now_ps;
    settle();
    run_ns(SCK_HALF_PS / 1000);
    top->spi_sck = 0;
    if (bit + 1 < 40) top->spi_mosi = (frame >> (38 - bit)) & 1;
    settle();
  }
  run_ns(100);
  top->spi_cs_n = 1;
  settle();
  run_ns(200);
  return read_value;
}

uint32_t read_register(int address) { return spi_transfer(false, address, 0); }
void write_register(int address, uint32_t value) { spi_transfer(true, address, value); }

// tests
void test_identification() {
  begin_test("identification register");
  check(read_register(0x00) == 0x4C5A4F31, fmt("identification reads %llx", read_register(0x00)));
  write_register(0x00, 0x12345678);
  check(read_register(0x00) == 0x4C5A4F31, "identification is read-only");
  end_test("identification register");
}

void test_read_write() {
  begin_test("read and write of every register");
  check(read_register(0x01) == 0x1, fmt("control resets to 1, reads %llx", read_register(0x01)));
  check(read_register(0x02) == 3584, "threshold resets to 3584");
  check(read_register(0x05) == 0x1F, "interrupt mask resets to all masked");
  write_register(0x01, 0xFFFFFFF0);
  check(read_register(0x01) == 0x0, fmt("control keeps bits 3:0 only, reads %llx", read_register(0x01)));
  write_register(0x01, 0x1);
  write_register(0x05, 0x0A);
  check(read_register(0x05) == 0x0A, "interrupt mask write");
  write_register(0x05, 0x1F);
  // read-only registers ignore writes
  for (int address : {0x03, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F, 0x10, 0x11, 0x12, 0x20, 0x29}) {
    uint32_t before = read_register(address);
    write_register(address, ~before);
    check(read_register(address) == before, fmt("register %llx is read-only", address));
  }
  for (int address : {0x06, 0x07, 0x13, 0x1F, 0x2A, 0x7F})
    check(read_register(address) == 0, fmt("unused address %llx reads zero", address));
  check(miso_setup_violations == 0, fmt("MISO stable 20 ns before each rising edge, %llu violations", miso_setup_violations));
  check(miso_hold_violations == 0, fmt("MISO held 10 ns after each rising edge, %llu violations", miso_hold_violations));
  check(miso_disabled_reads == 0, "MISO driven during reads");
  end_test("read and write of every register");
}

void test_threshold() {
  begin_test("threshold clamp and crossing to core_clk");
  struct Case { uint32_t written; uint32_t stored; };
  for (Case item : {Case{0, 0}, Case{1, 1}, Case{2048, 2048}, Case{4095, 4095}, Case{4096, 4096},
                    Case{4097, 4096}, Case{5000, 4096}, Case{8192, 4096}, Case{0xFFFFFFFF, 4096}}) {
    write_register(0x02, item.written);
    uint32_t value = read_register(0x02);
    check(value == item.stored, fmt("threshold write %llu reads %llu, want %llu", item.written, value, item.stored));
    run_ns(500);
    check(top->core_threshold == item.stored, fmt("core_threshold %llu, want %llu", top->core_threshold, item.stored));
  }
  write_register(0x02, 3584);
  end_test("threshold clamp and crossing to core_clk");
}

void test_interrupts() {
  begin_test("interrupt set, clear and mask");
  write_register(0x04, 0x1F);
  check(read_register(0x04) == 0, "interrupt status clear");
  write_register(0x05, 0x00);
  run_ns(200);
  check(top->irq_n == 1, "irq_n high with nothing pending");

  // clock loss
  clock_loss_pending = 1;
  run_ns(500);
  check(read_register(0x04) == 0x10, fmt("clock loss sets bit 4, status %llx", read_register(0x04)));
  check(top->irq_n == 0, "irq_n low on an unmasked event");
  write_register(0x04, 0x10);
  run_ns(200);
  check(read_register(0x04) == 0, "write one clears");
  check(top->irq_n == 1, "irq_n released after clear");

  // framing loss and parity from their own domains
  rx_pending[2] = 1;
  tx_pending.push_back({100, false, true});
  run_ns(2000);
  check(read_register(0x04) == 0x0C, fmt("framing and parity bits, status %llx", read_register(0x04)));
  write_register(0x04, 0x04);
  check(read_register(0x04) == 0x08, "clear one bit leaves the other");

  // link up and down edges
  top->link_up = 1;
  run_ns(500);
  top->link_up = 0;
  run_ns(500);
  check(read_register(0x04) == 0x0B, fmt("link up and down bits, status %llx", read_register(0x04)));

  // masked bits hold status but not the pin
  write_register(0x05, 0x1F);
  run_ns(200);
  check(top->irq_n == 1, "irq_n high when every pending bit is masked");
  write_register(0x05, 0x1D);
  run_ns(200);
  check(top->irq_n == 0, "unmasking a pending bit asserts irq_n");
  write_register(0x04, 0x1F);
  write_register(0x05, 0x1F);
  run_ns(200);
  check(top->irq_n == 1 && read_register(0x04) == 0, "all clear");
  end_test("interrupt set, clear and mask");
}

void read_counters(uint32_t values[11]) {
  for (int index = 0; index < 11; index++) values[index] = read_register(0x08 + index);
}

bool counters_match(const char* when) {
  uint32_t values[11];
  read_counters(values);
  uint64_t expected[11] = {expected_rx[0], expected_pages_out, expected_raw, expected_parity,
                           expected_rx[1], expected_rx[2], expected_clock_losses, expected_conflicts,
                           expected_rx[0] * 4096, expected_bytes_out, expected_rx[3]};
  bool good = true;
  for (int index = 0; index < 11; index++)
    if (values[index] != uint32_t(expected[index])) {
      check(false, std::string(when) + fmt(": counter %llx reads %llu, want %llu", 0x08 + index, values[index],
                                            expected[index]));
      good = false;
    }
  return good;
}

void test_counters() {
  begin_test("event counters");
  for (int kind = 0; kind < 4; kind++) rx_pending[kind] = 5 + rng() % 20;
  for (int frame = 0; frame < 40; frame++)
    tx_pending.push_back({int(rng() % 4097), rng() % 3 == 0, rng() % 7 == 0});
  clock_loss_pending = 7;
  conflicts_on = true;
  run_ns(20000);
  conflicts_on = false;
  run_until([] { return tx_pending.empty() && !rx_pending[0] && !rx_pending[1] && !rx_pending[2] &&
                        !rx_pending[3] && !clock_loss_pending; }, 100000);
  run_ns(1000);
  counters_match("after traffic");
  std::printf("  %llu conflict cycles, %llu pages out, %llu bytes out\n", (unsigned long long)expected_conflicts,
              (unsigned long long)expected_pages_out, (unsigned long long)expected_bytes_out);
  write_register(0x04, 0x1F);
  end_test("event counters");
}

// Only control CRC errors come this close on the link, but every kind must count them.
void test_close_events() {
  begin_test("events one or two source cycles apart");
  close_events = true;
  for (int kind = 0; kind < 4; kind++) rx_pending[kind] = 16 + rng() % 8;
  for (int frame = 0; frame < 24; frame++)
    tx_pending.push_back({int(rng() % 4097), frame % 2 == 0, frame % 3 == 0});
  run_until([] { return tx_pending.empty() && !rx_pending[0] && !rx_pending[1] && !rx_pending[2] &&
                        !rx_pending[3]; }, 100000);
  close_events = false;
  run_ns(1000);
  counters_match("after events in consecutive cycles");
  write_register(0x04, 0x1F);
  end_test("events one or two source cycles apart");
}

void test_delay_taps() {
  begin_test("per-lane delay taps");
  uint32_t taps[10];
  for (int lane = 0; lane < 10; lane++) {
    taps[lane] = rng() % 128;
    for (int bit = 0; bit < 7; bit++) {
      int position = 7 * lane + bit;
      if ((taps[lane] >> bit) & 1) top->rx_lane_delay[position / 32] |= 1u << (position % 32);
      else top->rx_lane_delay[position / 32] &= ~(1u << (position % 32));
    }
  }
  run_ns(1000);
  for (int lane = 0; lane < 10; lane++)
    check(read_register(0x20 + lane) == taps[lane], fmt("lane %llu tap %llu", lane, taps[lane]));
  end_test("per-lane delay taps");
}

void test_status() {
  begin_test("status register");
  top->rx_clock_present = 1;
  top->rx_trained = 1;
  top->host_trained = 0;
  top->clear_done = 1;
  run_ns(500);
  uint32_t status = read_register(0x03);
  check(status == 0x313, fmt("status %llx, want 313", status));
  top->host_trained = 1;
  top->link_up = 1;
  run_ns(500);
  status = read_register(0x03);
  check((status & 0xF) == 0xF, fmt("status %llx with the link up", status));
  top->link_up = 0;
  run_ns(500);
  write_register(0x04, 0x1F);
  end_test("status register");
}

void test_soft_resets() {
  begin_test("soft core and transmit resets, reads during each");
  // counters and crossings hold across domain resets
  uint32_t threshold = 1000;
  write_register(0x02, threshold);
  write_register(0x01, 0x5);
  run_ns(300);
  check(top->core_reset && top->core_crossing_reset && top->tx_reset && top->tx_core_reset,
        "a core reset asserts the core, crossing and transmit resets");
  uint32_t status = read_register(0x03);
  check((status & 0xE0) == 0xC0, fmt("status shows core and transmit in reset, %llx", status));
  counters_match("during core reset");
  check(read_register(0x02) == threshold, "threshold readable during core reset");
  write_register(0x02, 2000);
  write_register(0x01, 0x1);
  check(run_until([] { return !top->core_reset && !top->tx_reset; }, 2000), "core reset releases");
  // check the threshold written during the reset reaches core_clk
  run_ns(300);
  check(top->core_threshold == 2000, fmt("threshold written in reset reaches core_clk, %llu", top->core_threshold));

  write_register(0x01, 0x9);
  run_ns(300);
  check(top->tx_reset && top->core_crossing_reset, "a transmit reset asserts both crossing ends");
  check(!top->core_reset && !top->tx_core_reset, "a transmit reset leaves the core alone");
  status = read_register(0x03);
  check((status & 0xE0) == 0x80, fmt("status shows transmit in reset, %llx", status));
  counters_match("during transmit reset");
  write_register(0x01, 0x1);
  check(run_until([] { return !top->tx_reset && !top->core_crossing_reset; }, 2000), "transmit reset releases");

  write_register(0x01, 0x3);
  run_ns(100);
  check(top->soft_rx_reset && top->link_enable, "soft receive reset goes to the link supervisor");
  write_register(0x01, 0x1);
  run_ns(100);
  check(!top->soft_rx_reset, "soft receive reset released");
  check(crossing_violations == 0, fmt("crossing resets asserted in both domains first, %llu violations", crossing_violations));
  write_register(0x02, 3584);
  end_test("soft core and transmit resets, reads during each");
}

void test_receive_reset() {
  begin_test("read during a receive reset with rx_clk stopped");
  rx_pending[0] = 3;
  run_until([] { return rx_pending[0] == 0; }, 10000);
  run_ns(1000);
  top->rx_reset = 1;
  rx_clock.running = false;
  run_ns(500);
  uint32_t status = read_register(0x03);
  check(status & 0x20, fmt("status shows receive in reset, %llx", status));
  counters_match("during receive reset");
  check(read_register(0x20) == read_register(0x20), "taps readable");
  rx_clock.running = true;
  rx_clock.next_edge = now_ps + 1000;
  run_ns(200);
  top->rx_reset = 0;
  rx_pending[1] = 2;
  run_ns(2000);
  counters_match("after receive reset");
  end_test("read during a receive reset with rx_clk stopped");
}

void test_pll_and_phy() {
  begin_test("PLL loss and transmit clock start");
  top->tx_pll_lock = 0;
  run_ns(400);
  check(top->tx_divider_reset && !top->tx_eclk_stop && top->tx_reset, "divider held while the PLL is unlocked");
  top->tx_pll_lock = 1;
  bool stop_seen = false;
  bool order_good = true;
  bool divider_released = false;
  for (int step = 0; step < 400; step++) {
    run_ns(10);
    if (top->tx_eclk_stop) stop_seen = true;
    if (!top->tx_divider_reset && !divider_released) {
      divider_released = true;
      if (!top->tx_eclk_stop) order_good = false;
    }
    if (!top->tx_reset && !divider_released) order_good = false;
  }
  check(stop_seen && divider_released && order_good, "edge clock stopped while the divider is released");
  check(run_until([] { return !top->tx_reset; }, 5000), "transmit domain released after the start sequence");
  check(!top->tx_eclk_stop, "edge clock running");

  top->core_pll_lock = 0;
  run_ns(300);
  check(top->core_reset && top->tx_reset, "core PLL loss resets the core and the transmitter");
  check(!(read_register(0x03) & 0x100), "core PLL lock shown clear");
  top->core_pll_lock = 1;
  check(run_until([] { return !top->core_reset && !top->tx_reset; }, 2000), "core PLL lock releases");
  check(crossing_violations == 0, "crossing resets asserted in both domains first");
  end_test("PLL loss and transmit clock start");
}

void test_board_reset() {
  begin_test("board reset, access during it and in the first cycle after");
  write_register(0x05, 0x03);
  top->rst_n = 0;
  settle();
  check(top->osc_reset && top->core_reset && top->tx_reset, "rst_n resets every domain at once");
  int enabled = 0;
  top->spi_cs_n = 0;
  settle();
  enabled += top->spi_miso_enable;
  top->spi_cs_n = 1;
  settle();
  int disabled_before = miso_disabled_reads;
  spi_transfer(false, 0x05, 0x00);
  spi_transfer(true, 0x05, 0x00);
  check(enabled == 0 && miso_disabled_reads - disabled_before == 64, "MISO not driven in reset");
  miso_disabled_reads = disabled_before;
  // release rst_n and start a transfer on the next oscillator cycle
  run_ns(100);
  top->rst_n = 1;
  settle();
  run_until([] { return !top->osc_reset; }, 1000);
  uint32_t mask = read_register(0x05);
  check(mask == 0x1F, fmt("write during reset ignored, mask reads %llx", mask));
  write_register(0x05, 0x1F);
  expected_rx[0] = expected_rx[1] = expected_rx[2] = expected_rx[3] = 0;
  expected_pages_out = expected_raw = expected_parity = expected_bytes_out = 0;
  expected_conflicts = 0;
  expected_clock_losses = 0;
  check(run_until([] { return !top->core_reset && !top->tx_reset; }, 5000), "domains released");
  counters_match("after board reset");
  end_test("board reset, access during it and in the first cycle after");
}

// A transfer already under way when rst_n rises must be ignored to its end.
void test_transfer_across_reset() {
  begin_test("transfers in progress when rst_n releases");
  write_register(0x05, 0x15);
  top->rst_n = 0;
  settle();
  run_ns(200);
  int disabled_before = miso_disabled_reads;
  uint32_t value = spi_transfer(false, 0x00, 0, 40, 12);
  check(value == 0, fmt("a read released at bit 12 returns %llx, want 0", value));
  miso_disabled_reads = disabled_before;

  // selected before the release, all 40 bits after it
  top->rst_n = 0;
  settle();
  run_ns(200);
  top->spi_cs_n = 0;
  settle();
  run_ns(100);
  top->rst_n = 1;
  settle();
  run_ns(400);
  spi_transfer(true, 0x05, 0x0A);
  uint32_t mask = read_register(0x05);
  check(mask == 0x1F, fmt("a write selected before the release is ignored, mask reads %llx", mask));
  check(read_register(0x00) == 0x4C5A4F31, "the next transfer is served");
  write_register(0x05, 0x1F);
  check(read_register(0x05) == 0x1F, "the next write is served");
  expected_rx[0] = expected_rx[1] = expected_rx[2] = expected_rx[3] = 0;
  expected_pages_out = expected_raw = expected_parity = expected_bytes_out = 0;
  expected_conflicts = 0;
  expected_clock_losses = 0;
  check(run_until([] { return !top->core_reset && !top->tx_reset; }, 5000), "domains released");
  end_test("transfers in progress when rst_n releases");
}

void test_cut_transfer() {
  begin_test("transfer cut short writes nothing");
  write_register(0x05, 0x15);
  spi_transfer(true, 0x05, 0x0A, 30);
  check(read_register(0x05) == 0x15, "mask unchanged after a cut write");
  write_register(0x05, 0x1F);
  end_test("transfer cut short writes nothing");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  for (int index = 1; index < argc; index++)
    if (std::string(argv[index]).rfind("+seed=", 0) == 0) seed = std::stoull(argv[index] + 6);
  rng.seed(seed);
  std::printf("control testbench, seed %llu\n", (unsigned long long)seed);

  top = new Vcontrol;
  osc_clock = {0, 20000, false, true, &top->osc_clk};
  core_clock = {3100, 6667, false, true, &top->core_clk};
  tx_clock = {1700, 4000, false, true, &top->tx_clk};
  rx_clock = {900, 4000 + uint32_t(rng() % 50), false, true, &top->rx_clk};
  top->rst_n = 0;
  top->spi_cs_n = 1;
  top->core_pll_lock = 1;
  top->tx_pll_lock = 1;
  top->rx_reset = 0;
  settle();
  run_ns(200);
  top->rst_n = 1;
  settle();
  run_until([] { return !top->core_reset && !top->tx_reset; }, 10000);

  test_identification();
  test_read_write();
  test_threshold();
  test_interrupts();
  test_counters();
  test_close_events();
  test_delay_taps();
  test_status();
  test_soft_resets();
  test_receive_reset();
  test_pll_and_phy();
  test_cut_transfer();
  test_board_reset();
  test_transfer_across_reset();

  std::printf("%d passed, %d failed\n", passed, failed);
  delete top;
  return failed == 0 ? 0 : 1;
}
