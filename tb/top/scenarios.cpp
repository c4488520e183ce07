// Top-level scenarios
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "bench.hpp"
#include "reach_lzo/corpus.hpp"
#include "reach_lzo/model.hpp"
#include "registers.hpp"

using namespace tb;

namespace {

const char* const CLASSES[] = {"zero", "text", "pointer", "random"};

// committed test pages of one file in the cases folder
std::vector<reach_lzo::CorpusPage> case_pages(Bench& bench, const std::string& name) {
  try {
    return reach_lzo::read_corpus(bench.options.cases + "/" + name + ".bin");
  } catch (const std::exception& error) {
    report.fail(bench.now(), "cannot read test pages " + name + ": " + error.what());
    return {};
  }
}

std::vector<uint8_t> corpus_page(const std::string& kind, uint64_t seed, uint64_t index) {
  return reach_lzo::make_page(kind, seed, index);
}

void check(bool condition, Time now, const std::string& what) {
  if (condition) {
    report.pass();
    std::printf("t=%.3f us check: %s\n", to_us(now), what.c_str());
  } else {
    report.fail(now, what);
  }
}

// wait until every page queued so far has an outcome
void drain(Bench& bench, Time timeout) {
  bench.run_until([&] { return bench.host.queued() == 0 && bench.host.outstanding() == 0; }, timeout,
                  "every page to complete");
  bench.host.print_progress(bench.now());
}

// the specification allows 1 ms to retrain
void wait_link_up(Bench& bench, unsigned link_ups_before, const std::string& what) {
  Time from = bench.now();
  if (!bench.run_until([&] { return bench.host.link_ups() > link_ups_before; }, 1500 * US, what)) return;
  Time took = bench.now() - from;
  char text[160];
  std::snprintf(text, sizeof text, "%s after %.1f us, within 1 ms", what.c_str(), to_us(took));
  check(took <= 1000 * US, bench.now(), text);
}

void clear_interrupts(Bench& bench) {
  bench.spi_write(REG_INTERRUPT_STATUS, 0xFFFFFFFF);
  bench.run_for(1 * US);
}

void bring_up(Bench& bench) {
  bench.start();
  uint32_t identification = bench.spi_read(REG_IDENTIFICATION);
  char text[80];
  std::snprintf(text, sizeof text, "identification register reads 0x%08x", identification);
  check(identification == IDENTIFICATION_VALUE, bench.now(), text);
  bench.spi_write(REG_INTERRUPT_MASK, 0);
  bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE);
  Time from = bench.now();
  bench.run_until([&] { return bench.host.link_up(); }, 1500 * US, "first link up");
  std::printf("t=%.3f us bench: link up %.1f us after the link was enabled\n", to_us(bench.now()),
              to_us(bench.now() - from));
  clear_interrupts(bench);
}

// ---------------------------------------------------------------- CI scenarios

void scenario_classes(Bench& bench) {
  // one burst of eight pages per class, so each lands on an idle engine
  for (const char* kind : CLASSES) {
    for (unsigned index = 0; index < 8; ++index)
      bench.host.queue_page(corpus_page(kind, bench.options.seed, index), kind);
    drain(bench, 2000 * US);
  }

  for (const char* kind : CLASSES) {
    const auto& engines = bench.host.engines_by_class();
    auto found = engines.find(kind);
    unsigned count = found == engines.end() ? 0 : unsigned(found->second.size());
    check(count == 8, bench.now(), std::string("class ") + kind + " compressed on " + std::to_string(count) +
                                       " of 8 engines");
  }

  // committed test pages
  for (const char* name : {"boundary", "zero", "text", "pointer", "random", "hammer"})
    for (const auto& page : case_pages(bench, name)) bench.host.queue_page(page.bytes, page.page_class);
  drain(bench, 6000 * US);

  // counters against the host's totals
  unsigned completed = bench.host.completed();
  uint32_t pages_in = bench.spi_read(REG_PAGES_IN);
  uint32_t pages_out = bench.spi_read(REG_PAGES_OUT);
  uint32_t raw = bench.spi_read(REG_RAW_FALLBACKS);
  check(pages_in == bench.host.sent_pages(), bench.now(),
        "pages-in counter " + std::to_string(pages_in) + " equals pages sent " +
            std::to_string(bench.host.sent_pages()));
  check(pages_out == completed, bench.now(),
        "pages-out counter " + std::to_string(pages_out) + " equals completions " + std::to_string(completed));
  check(raw == bench.host.raw_completions(), bench.now(),
        "raw-fallback counter " + std::to_string(raw) + " equals raw completions " +
            std::to_string(bench.host.raw_completions()));
}

void scenario_smoke(Bench& bench) {
  // one page of each class alone, then one of each together
  for (const char* kind : CLASSES) {
    bench.host.queue_page(corpus_page(kind, bench.options.seed, 900), kind);
    drain(bench, 400 * US);
  }
  for (const char* kind : CLASSES) bench.host.queue_page(corpus_page(kind, bench.options.seed, 901), kind);
  drain(bench, 600 * US);
}

void scenario_threshold(Bench& bench) {
  const unsigned values[] = {0, 4096, reach_lzo::THRESHOLD_RESET};
  unsigned index = 0;
  for (unsigned value : values) {
    bench.write_threshold(value);
    uint32_t read_back = bench.spi_read(REG_THRESHOLD) & 0x1FFF;
    check(read_back == value, bench.now(), "threshold reads back " + std::to_string(read_back));
    for (const char* kind : CLASSES)
      for (unsigned copy = 0; copy < 2; ++copy)
        bench.host.queue_page(corpus_page(kind, bench.options.seed + 1, index++), kind);
    drain(bench, 2000 * US);
  }

  // threshold sweep on the pages whose streams end near it
  std::vector<reach_lzo::CorpusPage> near;
  for (const auto& page : case_pages(bench, "boundary"))
    if (page.name.rfind("stream-", 0) == 0) near.push_back(page);
  for (unsigned value : {1u, 2048u, 4077u, 4095u, 4096u}) {
    bench.write_threshold(value);
    for (const auto& page : near) bench.host.queue_page(page.bytes, "boundary");
    drain(bench, 3000 * US);
  }

  // a write above the range stores 4096
  bench.spi_write(REG_THRESHOLD, 5000);
  uint32_t clamped = bench.spi_read(REG_THRESHOLD) & 0x1FFF;
  check(clamped == 4096, bench.now(), "threshold write of 5000 reads back " + std::to_string(clamped));
  bench.write_threshold(reach_lzo::THRESHOLD_RESET);

  // Write in mid-traffic. Pages whose header went out within the write's
  // settling window are checked against both values.
  for (unsigned count = 0; count < 24; ++count) {
    const char* kind = CLASSES[1 + count % 3];
    bench.host.queue_page(corpus_page(kind, bench.options.seed + 2, count), kind);
  }
  unsigned sent_before = bench.host.sent_pages();
  bench.run_until([&] { return bench.host.sent_pages() >= sent_before + 8; }, 1000 * US, "eight pages sent");
  bench.write_threshold(1024);
  drain(bench, 3000 * US);
  bench.write_threshold(reach_lzo::THRESHOLD_RESET);
}

void scenario_flow(Bench& bench) {
  // credit starvation, every credit used 30 us late
  bench.host.set_credit_hold(30 * US);
  for (unsigned count = 0; count < 12; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, 100 + count), CLASSES[count % 4]);
  drain(bench, 3000 * US);
  bench.host.set_credit_hold(0);

  // transmit back-pressure
  for (unsigned count = 0; count < 20; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, 200 + count), CLASSES[count % 4]);
  unsigned completed_before = bench.host.completed();
  bench.run_until([&] { return bench.host.completed() >= completed_before + 4; }, 1000 * US,
                  "four completions");
  bench.host.set_xon(false);
  std::printf("t=%.3f us bench: host sends XOFF\n", to_us(bench.now()));
  bench.run_until([&] { return bench.host.xoff_sent(); }, 20 * US, "XOFF sent");
  bench.run_for(8 * US);
  unsigned completed_at_xoff = bench.host.completed();
  bench.run_for(150 * US);
  check(bench.host.completed() == completed_at_xoff, bench.now(),
        "no completion during 150 us of XOFF");
  bench.host.set_xon(true);
  std::printf("t=%.3f us bench: host sends XON\n", to_us(bench.now()));
  drain(bench, 3000 * US);
}

void scenario_errors(Bench& bench) {
  std::string kind = "text";
  unsigned index = 300;
  auto good_pages = [&](unsigned count) {
    for (unsigned page = 0; page < count; ++page)
      bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind);
  };

  // bad request header CRC
  good_pages(3);
  unsigned link_ups = bench.host.link_ups();
  bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind, Corruption::header_crc);
  good_pages(3);
  wait_link_up(bench, link_ups, "link up after a bad header CRC");
  drain(bench, 2000 * US);
  check(bench.irq_asserted(), bench.now(), "irq_n asserted after a framing loss");
  clear_interrupts(bench);
  check(!bench.irq_asserted(), bench.now(), "irq_n released after the interrupt status is cleared");

  // corrupted payload, completed with status 0x11 and no link event
  link_ups = bench.host.link_ups();
  good_pages(2);
  bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind, Corruption::payload);
  good_pages(2);
  drain(bench, 2000 * US);
  check(bench.host.link_ups() == link_ups, bench.now(), "a payload CRC error causes no link event");

  // flipped start word
  link_ups = bench.host.link_ups();
  good_pages(2);
  bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind, Corruption::start_word);
  good_pages(2);
  wait_link_up(bench, link_ups, "link up after a flipped start word");
  drain(bench, 2000 * US);

  uint32_t crc_errors = bench.spi_read(REG_LINK_CRC_ERRORS);
  uint32_t framing = bench.spi_read(REG_FRAMING_LOSSES);
  check(crc_errors == 1, bench.now(), "link CRC error counter reads " + std::to_string(crc_errors));
  check(framing >= 2, bench.now(), "framing loss counter reads " + std::to_string(framing));
}

void scenario_clock_stop(Bench& bench) {
  // stop in the header, in the payload and at the end word of a frame
  struct Stop {
    const char* where;
    size_t word;
  };
  const Stop stops[] = {{"header", 3}, {"payload", 400}, {"end word", 824}};
  unsigned index = 400;
  for (const Stop& stop : stops) {
    for (unsigned count = 0; count < 12; ++count)
      bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, index++), CLASSES[count % 4]);
    unsigned link_ups = bench.host.link_ups();
    unsigned sent = bench.host.sent_pages();
    bench.run_until([&] { return bench.host.sent_pages() >= sent + 5 && bench.host.frame_position() == stop.word; },
                    1000 * US, std::string("a frame at its ") + stop.where);
    std::printf("t=%.3f us bench: stop at word %zu of a frame\n", to_us(bench.now()), stop.word);
    bench.stop_host_clock(20 * US);
    bench.run_for(20 * US);
    wait_link_up(bench, link_ups, std::string("link up after the clock returned from a stop at the ") + stop.where);
    drain(bench, 3000 * US);
  }
  uint32_t losses = bench.spi_read(REG_CLOCK_LOSSES);
  check(losses == 3, bench.now(), "clock loss counter reads " + std::to_string(losses));
}

void scenario_resets(Bench& bench) {
  struct Domain {
    const char* name;
    uint32_t bit;
  };
  const Domain domains[] = {{"receive", CONTROL_RESET_RECEIVE},
                            {"core", CONTROL_RESET_CORE},
                            {"transmit", CONTROL_RESET_TRANSMIT}};
  unsigned index = 600;
  for (const Domain& domain : domains) {
    for (unsigned count = 0; count < 12; ++count)
      bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, index++), CLASSES[count % 4]);
    unsigned completed = bench.host.completed();
    bench.run_until([&] { return bench.host.completed() >= completed + 3; }, 1000 * US, "three completions");

    // Reset in mid-traffic. Pages whose last byte left the host before the
    // reset write ended must still complete normally, except after a core reset.
    unsigned link_ups = bench.host.link_ups();
    bool core = std::strcmp(domain.name, "core") == 0;
    std::printf("t=%.3f us bench: %s soft reset\n", to_us(bench.now()), domain.name);
    bench.host.expect_disturbance(bench.now() + 40 * US);
    bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE | domain.bit);
    if (core) bench.host.allow_loss_of_outstanding();
    else bench.host.allow_cut(bench.now() - 1 * US);
    bench.run_for(2 * US);
    if (core) bench.host.allow_loss_of_outstanding();

    // release, with a register read and a page queued right behind it
    bench.spi_queue(true, REG_CONTROL, CONTROL_LINK_ENABLE);
    auto read = bench.spi_queue(false, REG_IDENTIFICATION);
    bench.host.queue_page(corpus_page("text", bench.options.seed, index++), "text");

    // Send the pages from before the reset again, which would hit any table
    // entry that survived it.
    for (unsigned count = 0; count < 8; ++count)
      bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, index - 13 + count),
                            CLASSES[count % 4]);
    bench.run_until([&] { return read->done; }, 100 * US, "register read after the reset");
    char text[96];
    std::snprintf(text, sizeof text, "identification reads 0x%08x right after the %s reset", read->result,
                  domain.name);
    check(read->result == IDENTIFICATION_VALUE, bench.now(), text);
    wait_link_up(bench, link_ups, std::string("link up after the ") + domain.name + " reset");
    drain(bench, 3000 * US);
  }
}

// rst_n in mid-traffic, then a register read in the first cycle after the
// register block leaves reset and requests as soon as the link is up
void scenario_board_reset(Bench& bench) {
  unsigned index = 700;
  for (unsigned count = 0; count < 12; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, index++), CLASSES[count % 4]);
  unsigned completed = bench.host.completed();
  bench.run_until([&] { return bench.host.completed() >= completed + 3; }, 1000 * US, "three completions");

  // Every page not yet completed may be lost, since the device forgets it.
  unsigned link_ups = bench.host.link_ups();
  bench.host.expect_disturbance(bench.now() + 60 * US);
  bench.host.allow_loss_of_outstanding();
  bench.board_reset(1 * US);
  bench.run_until([&] { return !bench.reset_pin_low() && !bench.register_block_in_reset(); }, 10 * US,
                  "the register block to leave reset");
  unsigned completed_at_release = bench.host.completed();
  std::printf("t=%.3f us bench: register block out of reset, reads queued\n", to_us(bench.now()));
  auto identification = bench.spi_queue(false, REG_IDENTIFICATION);
  auto control = bench.spi_queue(false, REG_CONTROL);
  auto mask = bench.spi_queue(false, REG_INTERRUPT_MASK);
  auto pages_in = bench.spi_queue(false, REG_PAGES_IN);
  bench.run_until([&] { return pages_in->done; }, 100 * US, "register reads after rst_n");
  char text[120];
  std::snprintf(text, sizeof text, "identification reads 0x%08x in the first transfer after rst_n",
                identification->result);
  check(identification->result == IDENTIFICATION_VALUE, bench.now(), text);
  std::snprintf(text, sizeof text, "control 0x%x, interrupt mask 0x%x and pages in %u read their reset values",
                control->result, mask->result, pages_in->result);
  check(control->result == CONTROL_LINK_ENABLE && mask->result == 0x1F && pages_in->result == 0, bench.now(),
        text);

  // Pages sent until the host sees the link drop are lost too.
  bench.run_until([&] { return !bench.host.link_up(); }, 20 * US, "the host to see the link drop");
  bench.host.allow_loss_of_outstanding();
  bench.spi_write(REG_INTERRUPT_MASK, 0);

  // Send the earlier pages again, which would hit any table entry that survived.
  for (unsigned count = 0; count < 8; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, index - 12 + count),
                          CLASSES[count % 4]);
  wait_link_up(bench, link_ups, "link up after rst_n");
  drain(bench, 3000 * US);

  uint32_t pages_out = bench.spi_read(REG_PAGES_OUT);
  unsigned since = bench.host.completed() - completed_at_release;
  check(pages_out == since, bench.now(),
        "pages-out counter " + std::to_string(pages_out) + " counts the " + std::to_string(since) +
            " completions since rst_n");
}

// transmit reset while completions are posted and held back by XOFF
void scenario_transmit_repost(Bench& bench) {
  bench.host.set_xon(false);
  bench.run_until([&] { return bench.host.xoff_sent(); }, 20 * US, "XOFF sent");
  unsigned index = 800;
  unsigned completed = bench.host.completed();
  unsigned failed = bench.host.failed_pages();
  for (unsigned count = 0; count < 8; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, index++), CLASSES[count % 4]);
  bench.run_until([&] { return bench.host.queued() == 0 && bench.host.frame_position() == 0; }, 200 * US,
                  "eight pages sent");
  bench.run_for(150 * US);
  check(bench.host.completed() == completed, bench.now(), "no completion went out under XOFF");

  unsigned link_ups = bench.host.link_ups();
  std::printf("t=%.3f us bench: transmit soft reset with eight completions posted\n", to_us(bench.now()));
  bench.host.expect_disturbance(bench.now() + 40 * US);
  bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE | CONTROL_RESET_TRANSMIT);
  bench.run_for(2 * US);
  bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE);
  wait_link_up(bench, link_ups, "link up after the transmit reset");
  bench.run_for(20 * US);
  bench.host.set_xon(true);
  std::printf("t=%.3f us bench: host sends XON\n", to_us(bench.now()));
  drain(bench, 1000 * US);
  check(bench.host.completed() == completed + 8 && bench.host.failed_pages() == failed, bench.now(),
        "all eight posted completions were sent after the transmit reset");

  // the queue keeps working afterwards
  for (unsigned count = 0; count < 8; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, index++), CLASSES[count % 4]);
  drain(bench, 1000 * US);
}

// receive errors inside and outside frames, and their counters
void scenario_framing(Bench& bench) {
  std::string kind = "text";
  unsigned index = 900;
  auto good_pages = [&](unsigned count) {
    for (unsigned page = 0; page < count; ++page)
      bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind);
  };

  // Six corrupted IDLE words in a row, five of them within one osc_clk period.
  unsigned link_ups = bench.host.link_ups();
  bench.host.send_bad_idle(6);
  bench.run_until([&] { return bench.host.bad_idle_pending() == 0; }, 10 * US, "bad IDLE words sent");
  bench.run_for(2 * US);
  uint32_t control_crc = bench.spi_read(REG_CONTROL_CRC_ERRORS);
  check(control_crc == 6, bench.now(),
        "control CRC error counter reads " + std::to_string(control_crc) + " after six bad IDLE words in a row");
  check(bench.host.link_ups() == link_ups && bench.host.link_up(), bench.now(),
        "bad IDLE words cause no link event");

  // an unknown opcode completes with status 0x13 and no link event
  good_pages(2);
  uint32_t opcode_page = bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind,
                                               Corruption::opcode);
  good_pages(2);
  drain(bench, 1000 * US);
  const Page* page = bench.host.find_page(opcode_page);
  check(page && page->state == Page::State::completed && page->status == reach_lzo::STATUS_BAD_OPCODE,
        bench.now(), "a request with opcode 0x07 completes with status 0x13");
  check(bench.host.link_ups() == link_ups, bench.now(), "an unknown opcode causes no link event");

  // an unknown end code after an accepted header
  good_pages(2);
  uint32_t end_page = bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind,
                                            Corruption::end_code);
  good_pages(2);
  wait_link_up(bench, link_ups, "link up after an end word with code 0xe5");
  drain(bench, 2000 * US);
  page = bench.host.find_page(end_page);
  check(page && page->state == Page::State::completed && page->status == reach_lzo::STATUS_LINK_LOST,
        bench.now(), "a page whose end code is unknown completes with status 0x12");

  // a START word with a good CRC and the completion frame type
  link_ups = bench.host.link_ups();
  good_pages(2);
  bench.host.queue_page(corpus_page(kind, bench.options.seed, index++), kind, Corruption::start_type);
  good_pages(2);
  wait_link_up(bench, link_ups, "link up after a START word of frame type 0x02");
  drain(bench, 2000 * US);

  uint32_t framing = bench.spi_read(REG_FRAMING_LOSSES);
  check(framing == 2, bench.now(), "framing loss counter reads " + std::to_string(framing));
  uint32_t bytes_out = bench.spi_read(REG_BYTES_OUT);
  check(bytes_out == uint32_t(bench.host.payload_bytes()), bench.now(),
        "bytes-out counter " + std::to_string(bytes_out) + " equals the payload bytes received " +
            std::to_string(bench.host.payload_bytes()));

  // a write to a counter is ignored
  uint32_t pages_in = bench.spi_read(REG_PAGES_IN);
  bench.spi_write(REG_PAGES_IN, ~pages_in);
  uint32_t again = bench.spi_read(REG_PAGES_IN);
  check(again == pages_in, bench.now(), "a write to the pages-in counter is ignored");
}

// a parity error forced into a page buffer while its page compresses
void scenario_parity(Bench& bench) {
  const unsigned row = 480;
  std::vector<uint8_t> bytes = corpus_page("text", bench.options.seed, 1000);
  uint32_t id = bench.host.queue_page(bytes, "text", Corruption::buffer_parity);
  bench.run_until([&] {
    const Page* page = bench.host.find_page(id);
    return page && page->last_byte_time >= 0;
  }, 200 * US, "the page's last byte");
  bench.run_for(2 * US);
  unsigned copies = bench.flip_page_buffer_bit(bytes, row);
  check(copies == 1, bench.now(), "row " + std::to_string(row) + " of the page found in " +
                                      std::to_string(copies) + " page buffer copy");
  drain(bench, 400 * US);
  const Page* page = bench.host.find_page(id);
  check(page && page->state == Page::State::completed && page->status == reach_lzo::STATUS_PARITY &&
            page->length == 0,
        bench.now(), "the page with the flipped bit completes with status 0x10 and no payload");
  uint32_t parity = bench.spi_read(REG_PARITY_ERRORS);
  check(parity == 1, bench.now(), "parity error counter reads " + std::to_string(parity));
  uint32_t interrupts = bench.spi_read(REG_INTERRUPT_STATUS);
  check(interrupts & 0x4, bench.now(), "interrupt status shows the parity error");
  clear_interrupts(bench);

  // the slot is written afresh by the next page
  for (unsigned count = 0; count < 16; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, 1001 + count), CLASSES[count % 4]);
  drain(bench, 1000 * US);

  // Under XOFF the last of 24 pages waits behind two posted pages on its
  // engine, so the error is found while the output unit still holds the page
  // back. Row 4 is written long before the engine can read it.
  bench.host.set_xon(false);
  bench.run_until([&] { return bench.host.xoff_sent(); }, 20 * US, "XOFF sent");
  for (unsigned count = 0; count < 23; ++count)
    bench.host.queue_page(corpus_page("text", bench.options.seed, 1100 + count), "text");
  std::vector<uint8_t> last = corpus_page("text", bench.options.seed, 1123);
  uint32_t last_id = bench.host.queue_page(last, "text", Corruption::buffer_parity);
  bench.run_until([&] {
    const Page* page = bench.host.find_page(last_id);
    return page && page->state == Page::State::sending && bench.host.frame_position() >= 200;
  }, 2000 * US, "the last page half sent");
  copies = bench.flip_page_buffer_bit(last, 4);
  check(copies == 1, bench.now(), "row 4 of the waiting page found in " + std::to_string(copies) +
                                      " page buffer copy");
  bench.run_for(150 * US);
  bench.host.set_xon(true);
  drain(bench, 2000 * US);
  page = bench.host.find_page(last_id);
  check(page && page->state == Page::State::completed && page->status == reach_lzo::STATUS_PARITY &&
            page->length == 0,
        bench.now(), "the waiting page with the flipped bit completes with status 0x10 and no payload");
  parity = bench.spi_read(REG_PARITY_ERRORS);
  check(parity == 2, bench.now(), "parity error counter reads " + std::to_string(parity));
}

// Training steps of rx_training, in the order of its state type.
constexpr int TRAINING_WAIT = 0;
constexpr int TRAINING_CENTRE = 5;
constexpr int TRAINING_SLIP_TEST = 8;
constexpr int TRAINING_VERIFY = 12;
constexpr int TRAINING_TRAINED = 13;

// one failed training attempt per check, each retried from the wait
void scenario_training(Bench& bench) {
  const unsigned lane = 3;
  auto wait_step = [&](int step, const char* what) {
    return bench.run_until([&] { return bench.training_step() == step; }, 400 * US, what);
  };
  auto wait_retry = [&](const char* what) {
    bool back = wait_step(TRAINING_WAIT, what);
    check(back, bench.now(), std::string("training starts again after ") + what);
  };

  unsigned link_ups = bench.host.link_ups();
  bench.host.expect_disturbance(bench.now() + 600 * US);
  bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE | CONTROL_RESET_RECEIVE);
  bench.set_lane_noise(lane, 900 * PS);
  bench.run_for(2 * US);
  bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE);
  Time released = bench.now();

  // an eye of 200 ps, 8 taps, is too narrow
  wait_step(TRAINING_CENTRE, "the end of the tap scan");
  wait_retry("an eye narrower than 16 taps");
  bench.set_lane_noise(lane, 100 * PS);

  // a lane that breaks during the slip test
  wait_step(TRAINING_SLIP_TEST, "the slip test");
  bench.set_lane_noise(lane, 2 * NS);
  wait_retry("a failed slip test");
  bench.set_lane_noise(lane, 100 * PS);

  // words that never run clean for 16 in a row during verification
  wait_step(TRAINING_VERIFY, "verification");
  bench.set_lane_noise(lane, 2 * NS);
  wait_retry("a failed verification");
  bench.set_lane_noise(lane, 100 * PS);

  wait_link_up(bench, link_ups, "link up after three failed training attempts");
  char text[96];
  std::snprintf(text, sizeof text, "link up %.1f us after the receive reset ended, within 1 ms",
                to_us(bench.now() - released));
  check(bench.now() - released <= 1000 * US, bench.now(), text);
  for (unsigned count = 0; count < 8; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count % 4], bench.options.seed, 1100 + count), CLASSES[count % 4]);
  drain(bench, 1000 * US);
}

// The receive domain leaves reset after a clock start-up of up to 11.4 us, and
// one training attempt takes up to 99.3 us.
constexpr Time TRAINING_LIMIT = 110700 * NS;

// a receive soft reset, after which the receiver trains on the host's words again
Time reset_receiver(Bench& bench) {
  std::printf("t=%.3f us bench: receive soft reset\n", to_us(bench.now()));
  bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE | CONTROL_RESET_RECEIVE);
  bench.run_for(2 * US);
  bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE);
  check(bench.training_step() != TRAINING_TRAINED, bench.now(), "receiver untrained after the receive reset");
  return bench.now();
}

void check_no_framing_loss(Bench& bench, uint32_t losses_before) {
  uint32_t losses = bench.spi_read(REG_FRAMING_LOSSES);
  check(losses == losses_before, bench.now(),
        "framing loss counter reads " + std::to_string(losses) + ", " + std::to_string(losses_before) +
            " after the receive reset");
  uint32_t interrupts = bench.spi_read(REG_INTERRUPT_STATUS);
  check(!(interrupts & INTERRUPT_FRAMING_LOSS), bench.now(), "interrupt status shows no framing loss");
}

// host words locked only after the receiver has trained on unlocked ones
void scenario_late_lock(Bench& bench) {
  unsigned link_ups = bench.host.link_ups();
  bench.host.hold_unlocked(true);
  Time released = reset_receiver(bench);
  clear_interrupts(bench);
  uint32_t losses = bench.spi_read(REG_FRAMING_LOSSES);

  // poll the status register until the receiver is trained
  uint32_t status = 0;
  while (!(status & STATUS_RECEIVER_TRAINED) && bench.now() - released < 1000 * US)
    status = bench.spi_read(REG_STATUS);
  char text[160];
  std::snprintf(text, sizeof text, "receiver trained on unlocked host words, seen %.1f us after the receive reset",
                to_us(bench.now() - released));
  check(status & STATUS_RECEIVER_TRAINED, bench.now(), text);
  check(!(status & STATUS_HOST_TRAINED), bench.now(), "host not counted as trained while its words are unlocked");

  // Turn the words locked and read the status at once. The register port
  // takes the read value after the eight command bits, 1.6 us into the read.
  Time locked_from = bench.now();
  std::printf("t=%.3f us bench: host training words turn locked\n", to_us(locked_from));
  bench.host.hold_unlocked(false);
  status = bench.spi_read(REG_STATUS);
  check(status & STATUS_HOST_TRAINED, bench.now(),
        "host trained in the status read started as its words turned locked");

  // poll through link up and one page of each class
  unsigned reads = 1;
  unsigned untrained_reads = (status & STATUS_RECEIVER_TRAINED) ? 0 : 1;
  auto poll = [&] {
    status = bench.spi_read(REG_STATUS);
    ++reads;
    if (!(status & STATUS_RECEIVER_TRAINED)) ++untrained_reads;
  };
  while (bench.host.link_ups() == link_ups && bench.now() - locked_from < 1000 * US) poll();
  bool up = bench.host.link_ups() > link_ups;
  std::snprintf(text, sizeof text, "link up %.1f us after the host's words turned locked",
                to_us((up ? bench.host.last_link_up() : bench.now()) - locked_from));
  check(up, bench.now(), text);
  for (unsigned count = 0; count < 4; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count], bench.options.seed, 1200 + count), CLASSES[count]);
  while ((bench.host.queued() > 0 || bench.host.outstanding() > 0) && bench.now() - locked_from < 1500 * US) poll();
  drain(bench, 400 * US);
  poll();
  check(untrained_reads == 0, bench.now(),
        "receiver trained in all " + std::to_string(reads) + " status reads after the words turned locked (" +
            std::to_string(untrained_reads) + " untrained)");
  check(status & STATUS_LINK_UP, bench.now(), "status shows the link up");
  check_no_framing_loss(bench, losses);
}

// host words unlocked one in every 16 while their sequence runs on
void scenario_lock_gaps(Bench& bench) {
  unsigned link_ups = bench.host.link_ups();
  bench.host.set_unlocked_period(16);
  std::printf("t=%.3f us bench: host training words unlocked one in 16\n", to_us(bench.now()));
  Time released = reset_receiver(bench);
  clear_interrupts(bench);
  uint32_t losses = bench.spi_read(REG_FRAMING_LOSSES);

  auto trained = [&] { return bench.training_step() == TRAINING_TRAINED; };
  if (bench.run_until(trained, 1000 * US, "the receiver to train")) {
    char text[160];
    std::snprintf(text, sizeof text, "receiver trained %.1f us after the receive reset, within %.1f us",
                  to_us(bench.now() - released), to_us(TRAINING_LIMIT));
    check(bench.now() - released <= TRAINING_LIMIT, bench.now(), text);
  }

  // keep the gaps going with the receiver trained
  bench.run_for(40 * US);
  uint32_t status = bench.spi_read(REG_STATUS);
  check(status & STATUS_RECEIVER_TRAINED, bench.now(), "status shows the receiver trained");
  check(!(status & STATUS_HOST_TRAINED), bench.now(), "host not counted as trained on runs of 15 locked words");
  check_no_framing_loss(bench, losses);

  // lock every word and bring the link up
  bench.host.set_unlocked_period(0);
  std::printf("t=%.3f us bench: host training words locked throughout\n", to_us(bench.now()));
  wait_link_up(bench, link_ups, "link up once the host's words stay locked");
  for (unsigned count = 0; count < 4; ++count)
    bench.host.queue_page(corpus_page(CLASSES[count], bench.options.seed, 1300 + count), CLASSES[count]);
  drain(bench, 400 * US);
  check_no_framing_loss(bench, losses);
}

// ---------------------------------------------------------------- release scenarios

constexpr double DESIGN_AIM_CYCLES = 4700.0;

struct EngineClass {
  unsigned pages = 0;
  uint64_t cycles = 0;
  uint64_t slowest = 0;
  uint32_t slowest_id = 0;
  uint64_t own_cycles = 0;
  uint64_t own_slowest = 0;
  uint64_t grants = 0;
  uint64_t heads = 0;
};

// Print, per class and for the slowest pages, where the cycles of a page
// went: cycles that issued a position, and cycles held by spent credits, a
// full command queue, a match extension, a restart on its way, a flush
// waiting for its restart, the scan window, the tail after the last
// position and the final command.
void report_breakdown(const std::map<uint32_t, const EnginePage*>& by_id, const std::vector<uint32_t>& ids,
                      Bench& bench, const std::vector<std::pair<const EnginePage*, std::string>>& over_cap) {
  static const char* names[hold_kinds] = {"issued", "credits", "cmdq", "extend", "restart",
                                          "flushed", "window", "tail", "final", "other"};
  auto header = [&](const char* first) {
    std::printf("%-16s %6s %6s %6s", first, "cycles", "start", "own");
    for (unsigned kind = 0; kind < hold_kinds; ++kind) std::printf(" %7s", names[kind]);
    std::printf(" %8s %7s %7s %6s %7s %8s %6s\n", "restarts", "flushes", "skips", "grants", "refused", "discards",
                "alone");
  };
  auto row = [&](const std::string& label, double pages, double cycles, double own, const double* held,
                 double restarts, double flushes, double skips, double grants, double refusals, double discards,
                 double alone) {
    std::printf("%-16s %6.0f %6.1f %6.0f", label.c_str(), cycles / pages, (cycles - own) / pages, own / pages);
    for (unsigned kind = 0; kind < hold_kinds; ++kind) std::printf(" %7.1f", held[kind] / pages);
    std::printf(" %8.1f %7.1f %7.1f %6.0f %7.1f %8.1f %6.1f\n", restarts / pages, flushes / pages, skips / pages,
                grants / pages, refusals / pages, discards / pages, alone / pages);
  };
  auto page_row = [&](const EnginePage& page, const std::string& kind) {
    double held[hold_kinds];
    for (unsigned kind_index = 0; kind_index < hold_kinds; ++kind_index) held[kind_index] = double(page.held[kind_index]);
    row(std::to_string(page.id) + " " + kind + " e" + std::to_string(page.engine), 1.0, double(page.cycles),
        double(page.own_cycles), held, double(page.restarts), double(page.flushes), double(page.skips),
        double(page.grants), double(page.refusals), double(page.discards), double(page.lone_heads));
  };

  std::printf("breakdown of engine cycles a page, own cycles from page_start\n");
  header("class");
  std::map<std::string, std::vector<const EnginePage*>> pages_of;
  for (uint32_t id : ids) {
    const Page* host_page = bench.host.find_page(id);
    auto found = by_id.find(id);
    if (host_page && found != by_id.end() && found->second->ended) pages_of[host_page->kind].push_back(found->second);
  }
  for (auto& entry : pages_of) {
    double held[hold_kinds] = {};
    double cycles = 0, own = 0, restarts = 0, flushes = 0, skips = 0, grants = 0, refusals = 0, discards = 0;
    double alone = 0;
    for (const EnginePage* page : entry.second) {
      for (unsigned kind = 0; kind < hold_kinds; ++kind) held[kind] += double(page->held[kind]);
      cycles += double(page->cycles);
      own += double(page->own_cycles);
      restarts += double(page->restarts);
      flushes += double(page->flushes);
      skips += double(page->skips);
      grants += double(page->grants);
      refusals += double(page->refusals);
      discards += double(page->discards);
      alone += double(page->lone_heads);
    }
    row(entry.first + " mean", double(entry.second.size()), cycles, own, held, restarts, flushes, skips, grants,
        refusals, discards, alone);
  }

  // the five slowest of each class and every page over the cap
  for (auto& entry : pages_of) {
    std::vector<const EnginePage*> sorted = entry.second;
    std::sort(sorted.begin(), sorted.end(),
              [](const EnginePage* left, const EnginePage* right) { return left->cycles > right->cycles; });
    for (size_t index = 0; index < sorted.size() && index < 5; ++index) page_row(*sorted[index], entry.first);
  }
  for (const auto& entry : over_cap) page_row(*entry.first, entry.second + " over");

  // why the refused heads found no port, as the two ports' causes
  static const char* causes[port_causes] = {"head", "second", "discarded second", "own insert", "other insert", "erase", "reserved", "disabled"};
  auto cause_rows = [&](const std::string& label, const std::vector<const EnginePage*>& pages) {
    uint64_t total = 0;
    uint64_t counts[port_causes][port_causes] = {};
    for (const EnginePage* page : pages) {
      total += page->refused_heads;
      for (unsigned first = 0; first < port_causes; ++first)
        for (unsigned second = 0; second < port_causes; ++second) counts[first][second] += page->refused_by[first][second];
    }
    std::printf("refused heads of %s: %.1f a page", label.c_str(), double(total) / double(pages.size()));
    for (unsigned first = 0; first < port_causes; ++first)
      for (unsigned second = first; second < port_causes; ++second)
        if (counts[first][second])
          std::printf(", %s and %s %.1f", causes[first], causes[second],
                      double(counts[first][second]) / double(pages.size()));
    std::printf("\n");
  };
  for (auto& entry : pages_of) cause_rows(entry.first + " mean", entry.second);
  for (const auto& entry : over_cap) cause_rows("page " + std::to_string(entry.first->id), {entry.first});
}

// engine cycles, grant rates and the specification's per-page cap
void report_engine_pages(Bench& bench, const std::vector<uint32_t>& ids) {
  const Options& options = bench.options;
  if (!bench.engines_visible()) {
    report.fail(bench.now(), "the engines' page signals and the hash unit's grants are not visible to the bench");
    return;
  }

  // each page's own engine record
  std::map<uint32_t, const EnginePage*> by_id;
  unsigned repeated = 0;
  for (const EnginePage& page : bench.engine_pages()) {
    if (page.status != 0) continue;
    if (by_id.count(page.id)) ++repeated;
    by_id[page.id] = &page;
  }
  unsigned missing = 0;
  unsigned misplaced = 0;
  unsigned lookups_lost = 0;
  std::map<std::string, EngineClass> classes;
  std::vector<std::pair<const EnginePage*, std::string>> over_cap;
  for (uint32_t id : ids) {
    const Page* host_page = bench.host.find_page(id);
    auto found = by_id.find(id);
    if (!host_page || found == by_id.end() || !found->second->ended) {
      ++missing;
      continue;
    }
    const EnginePage& page = *found->second;
    if (host_page->engine != int(page.engine)) ++misplaced;
    if (page.grants > page.requests || page.refusals > page.requests) ++lookups_lost;
    EngineClass& totals = classes[host_page->kind];
    ++totals.pages;
    totals.cycles += page.cycles;
    totals.own_cycles += page.own_cycles;
    totals.own_slowest = std::max(totals.own_slowest, page.own_cycles);
    totals.grants += page.grants;
    totals.heads += page.requests;
    if (page.cycles > totals.slowest) {
      totals.slowest = page.cycles;
      totals.slowest_id = page.id;
    }
    if (page.cycles > options.page_cycle_cap) over_cap.push_back({&page, host_page->kind});
  }
  check(missing == 0 && repeated == 0 && misplaced == 0, bench.now(),
        std::to_string(ids.size()) + " pages each timed once on the engine that completed them (" +
            std::to_string(missing) + " missing, " + std::to_string(repeated) + " repeated, " +
            std::to_string(misplaced) + " on another engine)");
  check(lookups_lost == 0 && bench.unattributed_lookups() == 0, bench.now(),
        "no page has more lookup results or refused heads than lookups presented (" +
            std::to_string(lookups_lost) + " pages differ, " + std::to_string(bench.unattributed_lookups()) +
            " lookups outside a page)");

  // per class, beside the link figures
  std::printf("engine cycles run to page_end in core_clk from the later of the previous page_end of the engine\n"
              "and the cycle the page's slot became complete; own cycles run from its page_start; engine b/c is\n"
              "4096 over the class mean; grant rate is lookup grants over lookup requests presented\n");
  std::printf("%-8s %6s %6s %8s %8s %8s %9s %8s %8s %8s %8s %8s %10s %9s %10s %9s %6s\n", "class", "pages",
              "ratio", "mean(us)", "max(us)", "slowest", "link b/c", "mean cyc", "max cyc", "slowest", "own mean",
              "own max", "engine b/c", "grants", "requests", "grant", "aim");
  for (const auto& entry : classes) {
    const EngineClass& engine = entry.second;
    auto found = bench.host.totals().find(entry.first);
    ClassTotals link = found == bench.host.totals().end() ? ClassTotals() : found->second;
    double ratio = link.completed ? double(link.bytes_out) / (4096.0 * link.completed) : 0.0;
    double latency = link.service_pages ? link.latency_sum_us / link.service_pages : 0.0;
    double service = link.service_pages ? link.service_sum_cycles / link.service_pages : 0.0;
    double mean = engine.pages ? double(engine.cycles) / engine.pages : 0.0;
    double rate = engine.heads ? double(engine.grants) / double(engine.heads) : 0.0;
    double own_mean = engine.pages ? double(engine.own_cycles) / engine.pages : 0.0;
    std::printf("%-8s %6u %6.3f %8.1f %8.1f %8u %9.3f %8.0f %8llu %8u %8.0f %8llu %10.3f %9llu %10llu %8.1f%% %6s\n",
                entry.first.c_str(), engine.pages, ratio, latency, link.latency_max_us, link.slowest_id,
                service > 0 ? 4096.0 / service : 0.0, mean, (unsigned long long)engine.slowest, engine.slowest_id,
                own_mean, (unsigned long long)engine.own_slowest, mean > 0 ? 4096.0 / mean : 0.0,
                (unsigned long long)engine.grants,
                (unsigned long long)engine.heads, 100.0 * rate, mean <= DESIGN_AIM_CYCLES ? "within" : "above");
  }
  std::printf("design aim %.0f engine cycles a page on average (not a pass condition)\n", DESIGN_AIM_CYCLES);

  // the specification's cap on every page
  uint64_t slowest = 0;
  uint32_t slowest_id = 0;
  std::string slowest_class;
  for (const auto& entry : classes)
    if (entry.second.slowest > slowest) {
      slowest = entry.second.slowest;
      slowest_id = entry.second.slowest_id;
      slowest_class = entry.first;
    }
  for (size_t index = 0; index < over_cap.size() && index < 5; ++index)
    std::printf("page %u (%s) on engine %u took %llu engine cycles, over the %u-cycle cap, %llu from its page_start "
                "and %llu idle without table_ready before it\n",
                over_cap[index].first->id, over_cap[index].second.c_str(), over_cap[index].first->engine,
                (unsigned long long)over_cap[index].first->cycles, options.page_cycle_cap,
                (unsigned long long)over_cap[index].first->own_cycles,
                (unsigned long long)over_cap[index].first->table_wait);
  if (options.breakdown) report_breakdown(by_id, ids, bench, over_cap);

  char text[200];
  std::snprintf(text, sizeof text, "%zu of %zu pages over the %u-cycle cap, the slowest page %u (%s) at %llu cycles",
                over_cap.size(), ids.size(), options.page_cycle_cap, slowest_id, slowest_class.c_str(),
                (unsigned long long)slowest);
  check(over_cap.empty() && !classes.empty(), bench.now(), text);

  // the class means that set the rate
  for (const char* kind : {"text", "pointer"}) {
    auto found = classes.find(kind);
    if (found == classes.end() || found->second.pages == 0) {
      report.fail(bench.now(), std::string("no ") + kind + " pages were timed, so their mean is not checked");
      continue;
    }
    double mean = double(found->second.cycles) / found->second.pages;
    std::snprintf(text, sizeof text, "%s pages average %.0f engine cycles (%.3f bytes a cycle), %s the %.0f-cycle limit",
                  kind, mean, 4096.0 / mean, mean <= options.mean_cycle_cap ? "within" : "over",
                  options.mean_cycle_cap);
    check(mean <= options.mean_cycle_cap, bench.now(), text);
  }
}

void scenario_full_rate(Bench& bench, const std::string& mix) {
  unsigned count = bench.options.pages ? bench.options.pages : 2000;
  std::vector<reach_lzo::CorpusPage> pages = reach_lzo::make_mix(mix, bench.options.seed, count);
  double offered = bench.options.offered_rate;
  bench.host.set_pacing(Time(double(US) * 1e6 / offered));
  Time first = bench.now();
  std::vector<uint32_t> ids;
  for (const auto& page : pages) ids.push_back(bench.host.queue_page(page.bytes, page.page_class));
  drain(bench, Time(count) * 20 * US);
  double seconds = to_us(bench.now() - first) * 1e-6;
  std::printf("offered %.0f pages/s for %u pages, completions at %.0f pages/s between the first and "
              "the last, run %.3f ms\n", offered, count, bench.host.completion_rate(), seconds * 1e3);
  uint32_t conflicts = bench.spi_read(REG_BANK_CONFLICTS);
  std::printf("bank conflict cycles (register): %u\n", conflicts);

  // the specification's rate and latency limit
  double worst = 0.0;
  for (const auto& entry : bench.host.totals()) worst = std::max(worst, entry.second.latency_max_us);
  char text[96];
  std::snprintf(text, sizeof text, "largest latency %.1f us is within 200 us", worst);
  check(worst <= 200.0, bench.now(), text);
  // At exactly the target load the measured rate can only fall short by the
  // edges of its window, so 1% is allowed there. Above it the device must
  // complete at least 120,000 pages a second outright.
  if (offered > 120000.0) {
    std::snprintf(text, sizeof text, "completion rate %.0f pages/s under %.0f offered reaches 120000",
                  bench.host.completion_rate(), offered);
    check(bench.host.completion_rate() >= 120000.0, bench.now(), text);
  } else {
    std::snprintf(text, sizeof text, "completion rate %.0f pages/s holds 120000 within 1%%",
                  bench.host.completion_rate());
    check(bench.host.completion_rate() >= 118800.0, bench.now(), text);
  }
  report_engine_pages(bench, ids);
  if (bench.sweep_visible()) {
    const Bench::SweepPasses& sweep = bench.sweep_passes();
    std::printf("sweep passes %llu, %.0f cycles from one pass_start to the next on average, longest %llu; "
                "a bank's pass %.0f cycles on average, longest %llu\n",
                (unsigned long long)sweep.passes, sweep.passes ? double(sweep.cycles) / sweep.passes : 0.0,
                (unsigned long long)sweep.longest,
                sweep.bank_passes ? double(sweep.bank_cycles) / sweep.bank_passes : 0.0,
                (unsigned long long)sweep.bank_longest);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    auto value = [&]() -> std::string {
      if (index + 1 >= argc) {
        std::fprintf(stderr, "missing value after %s\n", argument.c_str());
        std::exit(2);
      }
      return argv[++index];
    };
    if (argument == "--scenario") options.scenario = value();
    else if (argument == "--seed") options.seed = std::stoull(value());
    else if (argument == "--pages") options.pages = unsigned(std::stoul(value()));
    else if (argument == "--offered-rate") options.offered_rate = std::stod(value());
    else if (argument == "--cases") options.cases = value();
    else if (argument == "--ppm") options.host_ppm = std::stod(value());
    else if (argument == "--drift-ppm") options.drift_ppm = std::stod(value());
    else if (argument == "--time-limit-us") options.time_limit_us = std::stod(value());
    else if (argument == "--corrupt-completion") options.corrupt_completion = true;
    else if (argument == "--page-cycle-cap") options.page_cycle_cap = unsigned(std::stoul(value()));
    else if (argument == "--mean-cycle-cap") options.mean_cycle_cap = std::stod(value());
    else if (argument == "--breakdown") options.breakdown = true;
    else if (argument == "--trace-page") {
      options.trace_page = uint32_t(std::stoul(value()));
      options.breakdown = true;
    }
    else if (argument.rfind("+verilator", 0) == 0) continue;
    else {
      std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
      return 2;
    }
  }
  static const std::set<std::string> known = {"smoke",     "classes",   "threshold", "flow",
                                              "errors",    "clockstop", "resets",    "boardreset",
                                              "txrepost",  "framing",   "parity",    "training",
                                              "latelock",  "lockgaps",
                                              "fullrate",  "hammer"};
  if (!known.count(options.scenario)) {
    std::fprintf(stderr, "unknown scenario %s\n", options.scenario.c_str());
    return 2;
  }

  // drifting clocks in the flow scenario
  if (options.scenario == "flow") {
    options.host_ppm = -250.0;
    options.drift_ppm = 200.0;
    options.drift_period_us = 60.0;
  }
  if (options.scenario == "fullrate" || options.scenario == "hammer")
    options.time_limit_us = std::max(options.time_limit_us, 100000.0);

  std::printf("scenario %s, seed %llu\n", options.scenario.c_str(), (unsigned long long)options.seed);
  Bench bench(options);
  if (options.corrupt_completion) bench.host.corrupt_completion = 3;
  bring_up(bench);

  if (options.scenario == "smoke") scenario_smoke(bench);
  else if (options.scenario == "classes") scenario_classes(bench);
  else if (options.scenario == "threshold") scenario_threshold(bench);
  else if (options.scenario == "flow") scenario_flow(bench);
  else if (options.scenario == "errors") scenario_errors(bench);
  else if (options.scenario == "clockstop") scenario_clock_stop(bench);
  else if (options.scenario == "resets") scenario_resets(bench);
  else if (options.scenario == "boardreset") scenario_board_reset(bench);
  else if (options.scenario == "txrepost") scenario_transmit_repost(bench);
  else if (options.scenario == "framing") scenario_framing(bench);
  else if (options.scenario == "parity") scenario_parity(bench);
  else if (options.scenario == "training") scenario_training(bench);
  else if (options.scenario == "latelock") scenario_late_lock(bench);
  else if (options.scenario == "lockgaps") scenario_lock_gaps(bench);
  else scenario_full_rate(bench, options.scenario == "fullrate" ? "fullrate" : "hammer");

  // every page accounted for
  check(bench.host.queued() == 0 && bench.host.outstanding() == 0, bench.now(),
        "every page has exactly one outcome");
  bench.host.print_summary(bench.now(), 75.0);

  // A run that compared no grant fails, since the check did not run. A pass
  // adds no count, so the figures match those of earlier runs.
#ifndef NETLIST_BENCH
  std::printf("literal read grants: %llu cycles compared, %llu grants, %llu cycles with a difference\n",
              (unsigned long long)bench.grant_cycles(), (unsigned long long)bench.grants(),
              (unsigned long long)bench.grant_mismatches());
  if (bench.grant_cycles() == 0) report.fail(bench.now(), "no literal read grant was compared");
  if (bench.grant_mismatches() != 0) report.fail(bench.now(), "literal read grants of an engine and its output unit differ");
#endif
  std::printf("%u passed, %u failed\n", report.passed, report.failed);
  return report.failed ? 1 : 0;
}
