// Crossbar cycle model tests
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <map>
#include <string>
#include <vector>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/crossbar.hpp"
#include "reach_lzo/cycles.hpp"
#include "reach_lzo/model.hpp"

using namespace reach_lzo;
using Bytes = std::vector<uint8_t>;

static unsigned passed = 0;
static unsigned failed = 0;
static unsigned credits = 6;

static bool check(bool ok, const std::string& what) {
  if (ok) {
    ++passed;
    std::printf("  pass %s\n", what.c_str());
  } else {
    ++failed;
    std::printf("  FAIL %s\n", what.c_str());
  }
  return ok;
}

static void group(const char* name) { std::printf("crossbar_tests: %s\n", name); }

static CrossbarParams quiet(unsigned streams) {
  CrossbarParams params;
  params.streams = streams;
  params.sweep = false;
  params.engine.literal_load = 0;
  params.engine.credits = credits;
  return params;
}

static std::string figure(unsigned value) { return std::to_string(value); }

static void test_one_stream() {
  group("one stream, no other load");
  std::vector<Bytes> pages = {make_page("random", 11, 0), make_page("text", 11, 1), make_page("pointer", 11, 2),
                              make_page("zero", 11, 3)};
  std::vector<std::vector<const uint8_t*>> lists(1);
  for (const Bytes& page : pages) lists[0].push_back(page.data());
  CrossbarRun run = run_crossbar(lists, quiet(1));
  check(run.pages.size() == pages.size(), "every page is recorded");
  check(run.totals.refusals == 0, "no head is refused (" + std::to_string(run.totals.refusals) + ")");
  unsigned stalls = 0;
  unsigned waiting = 0;
  for (const CrossbarPage& page : run.pages) {
    stalls += page.stats.credit_stalls;
    waiting += page.lookup_head_cycles - page.lookup_grants;
  }
  check(stalls == 0, "issue never waits for a credit (" + figure(stalls) + " cycles)");
  check(waiting == 0, "every lookup head is granted in its first cycle (" + figure(waiting) + " cycles waited)");

  // The random page only misses, so after its start it issues every cycle
  // its scan window allows, exactly as the single-stream estimate does with
  // every grant given, plus one cycle for the request hop at the page start.
  CycleParams single = CrossbarParams::crossbar_engine();
  single.hop = false;
  single.literal_load = 0;
  single.grant = 1.0;
  CycleStats alone = estimate_cycles(pages[0].data(), single, 1);
  check(run.pages[0].stats.cycles == alone.cycles + 1,
        "random page takes the single-stream cycles plus the request hop (" + figure(run.pages[0].stats.cycles) +
            " against " + figure(alone.cycles) + ")");
}

static void test_lock_step() {
  group("eight streams on identical pages in lock step");
  Bytes text = make_page("text", 12, 0);
  Bytes pointer = make_page("pointer", 12, 1);
  std::vector<std::vector<const uint8_t*>> lists(8, std::vector<const uint8_t*>{text.data(), pointer.data()});
  CrossbarRun run = run_crossbar(lists, quiet(8));
  check(run.pages.size() == 16, "every page is recorded");
  check(run.totals.refusals == 0, "the bank mapping spreads the streams, no refusal (" +
                                      std::to_string(run.totals.refusals) + ")");
  bool same = true;
  uint64_t heads = 0;
  uint64_t grants = 0;
  const CrossbarPage* firsts[2] = {nullptr, nullptr};
  for (const CrossbarPage& page : run.pages)
    if (!firsts[page.page]) firsts[page.page] = &page;
  for (const CrossbarPage& page : run.pages) {
    const CrossbarPage& first = *firsts[page.page];
    same = same && page.stats.cycles == first.stats.cycles && page.start == first.start;
    heads += page.lookup_head_cycles;
    grants += page.lookup_grants;
  }
  check(same, "every stream takes the same cycles on the same page");
  check(heads == grants, "every stream is granted in every cycle it has a lookup head");
}

static void test_contention() {
  group("eight streams on different pages");
  std::vector<CorpusPage> corpus = make_mix("hammer", 13, 32);
  std::vector<std::vector<const uint8_t*>> lists(8);
  for (size_t i = 0; i < corpus.size(); ++i) lists[i % 8].push_back(corpus[i].bytes.data());
  for (bool hand_back : {false, true}) {
    CrossbarParams params;
    params.engine.credits = credits;
    params.hand_back = hand_back;
    params.skip_drop = hand_back;
    params.seed = 13;
    CrossbarRun run = run_crossbar(lists, params);
    std::string mode = hand_back ? "with hand-back and skip drops" : "baseline";
    check(run.pages.size() == corpus.size(), mode + ": every page is recorded");
    bool parse = true;
    for (const CrossbarPage& page : run.pages) {
      PageStats stats;
      parse_page(lists[page.stream][page.page], &stats);
      parse = parse && (page.stats.raw || (page.stats.inserts == stats.lookups &&
                                           page.stats.matches == stats.matches &&
                                           page.stats.zero_runs == stats.zero_runs));
    }
    check(parse, mode + ": kept positions repeat the sequential parse");
    check(run.totals.refusals > 0, mode + ": different pages meet on the banks");
    check(hand_back ? run.totals.idle_bookings == 0 : run.totals.handed_back == 0,
          mode + ": squashed bookings are " + (hand_back ? "handed back" : "left idle"));
  }
}

static CrossbarParams paired(CrossbarParams params) {
  params.paired = true;
  params.engine.insert_delay = CrossbarParams::paired_engine(credits).insert_delay;
  return params;
}

static void test_paired_alone() {
  group("paired requests, one stream, no other load");
  std::vector<Bytes> pages = {make_page("random", 11, 0), make_page("text", 11, 1), make_page("pointer", 11, 2),
                              make_page("zero", 11, 3)};
  std::vector<std::vector<const uint8_t*>> lists(1);
  for (const Bytes& page : pages) lists[0].push_back(page.data());
  CrossbarRun run = run_crossbar(lists, paired(quiet(1)));
  check(run.pages.size() == pages.size(), "every page is recorded");
  check(run.totals.refusals == 0 && run.totals.discarded == 0,
        "no request is refused or discarded (" + std::to_string(run.totals.refusals + run.totals.discarded) + ")");
  unsigned stalls = 0;
  for (const CrossbarPage& page : run.pages) stalls += page.stats.credit_stalls;
  check(stalls == 0, "issue never waits for a credit (" + figure(stalls) + " cycles)");

  // Text and pointer pages issue a lookup nearly every cycle. The random
  // page issues far less often, so its requests wait for their phase.
  unsigned grants = run.pages[1].lookup_grants + run.pages[2].lookup_grants;
  unsigned queued = run.pages[1].lookup_head_cycles + run.pages[2].lookup_head_cycles;
  check(grants >= 0.99 * queued, "one grant a cycle on average on text and pointer pages (" + figure(grants) +
                                     " grants in " + figure(queued) + " cycles with a lookup queued)");
  const CrossbarPage& random = run.pages[0];
  CycleParams single = CrossbarParams::crossbar_engine();
  single.hop = false;
  single.literal_load = 0;
  single.grant = 1.0;
  CycleStats alone = estimate_cycles(pages[0].data(), single, 1);
  check(random.stats.cycles <= alone.cycles + 2,
        "random page takes at most the single-stream cycles plus 2 (" + figure(random.stats.cycles) + " against " +
            figure(alone.cycles) + ")");
}

static void test_paired_contention() {
  group("paired requests, eight streams on different pages");
  std::vector<CorpusPage> corpus = make_mix("hammer", 13, 32);
  std::vector<std::vector<const uint8_t*>> lists(8);
  for (size_t i = 0; i < corpus.size(); ++i) lists[i % 8].push_back(corpus[i].bytes.data());
  for (bool hand_back : {false, true}) {
    std::vector<CrossbarEvent> events;
    CrossbarParams params;
    params.engine.credits = credits;
    params.hand_back = hand_back;
    params.skip_drop = hand_back;
    params.seed = 13;
    params = paired(params);
    params.events = &events;
    CrossbarRun run = run_crossbar(lists, params);
    std::string mode = hand_back ? "with hand-back and skip drops" : "baseline";
    check(run.pages.size() == corpus.size(), mode + ": every page is recorded");
    bool parse = true;
    for (const CrossbarPage& page : run.pages) {
      PageStats stats;
      parse_page(lists[page.stream][page.page], &stats);
      parse = parse && (page.stats.raw || (page.stats.inserts == stats.lookups &&
                                           page.stats.matches == stats.matches &&
                                           page.stats.zero_runs == stats.zero_runs));
    }
    check(parse, mode + ": kept positions repeat the sequential parse");
    check(run.totals.discarded > 0, mode + ": seconds are granted while their heads are refused (" +
                                         std::to_string(run.totals.discarded) + ")");

    // find the presentations and results of every stream
    std::map<unsigned, std::vector<const CrossbarEvent*>> presented, results;
    for (const CrossbarEvent& event : events) (event.result ? results : presented)[event.stream].push_back(&event);
    unsigned close = 0;
    unsigned crowded = 0;
    for (const auto& entry : presented) {
      unsigned previous = 0;
      unsigned entries = 0;
      bool first = true;
      for (const CrossbarEvent* event : entry.second) {
        if (!first && event->cycle == previous) {
          crowded += ++entries > 2;
          continue;
        }
        close += !first && event->cycle < previous + 2;
        previous = event->cycle;
        entries = 1;
        first = false;
      }
    }
    check(close == 0 && crowded == 0, mode + ": a stream presents at most two entries once every two cycles (" +
                                          figure(close) + " early, " + figure(crowded) + " crowded)");

    // A second's result follows its head's by a cycle, and within an epoch
    // results come in issue order.
    unsigned orphans = 0;
    unsigned reordered = 0;
    for (const auto& entry : results) {
      const CrossbarEvent* last = nullptr;
      for (const CrossbarEvent* event : entry.second) {
        if (event->second && !(last && !last->second && last->cycle + 1 == event->cycle)) ++orphans;
        if (last && last->epoch == event->epoch && last->position >= event->position) ++reordered;
        last = event;
      }
    }
    check(orphans == 0 && reordered == 0, mode + ": a second is never granted ahead of its head (" +
                                              figure(orphans) + " without their head, " + figure(reordered) +
                                              " out of order)");
  }
}

int main(int argc, char** argv) {
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--credits" && i + 1 < argc) {
      credits = static_cast<unsigned>(std::stoul(argv[++i]));
    } else {
      std::fprintf(stderr, "usage: crossbar_tests [--credits N]\n");
      return 2;
    }
  }
  std::printf("crossbar_tests: queues of %u entries with as many credits\n", credits);
  try {
    test_one_stream();
    test_lock_step();
    test_contention();
    test_paired_alone();
    test_paired_contention();
  } catch (const std::exception& error) {
    std::printf("  FAIL unexpected exception: %s\n", error.what());
    ++failed;
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
