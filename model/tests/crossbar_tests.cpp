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
static unsigned registered_credits = 8;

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

// Bound the wait of an entry on a bank shared by five streams at eight
// rounds of the four streams of one phase.
constexpr unsigned WAIT_BOUND = 64;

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

static CrossbarParams registered(CrossbarParams params) {
  params.paired = true;
  params.registered = true;
  CycleParams engine = CrossbarParams::registered_engine(registered_credits);
  engine.literal_load = params.engine.literal_load;
  params.engine = engine;
  return params;
}

// first and last presentation of every entry, and its result
struct EntryLife {
  unsigned first = 0;
  unsigned last = 0;
  bool second = false;
  bool result = false;
  unsigned result_cycle = 0;
  bool result_second = false;
};

static std::map<unsigned, std::map<uint64_t, EntryLife>> entry_lives(const std::vector<CrossbarEvent>& events) {
  std::map<unsigned, std::map<uint64_t, EntryLife>> lives;
  for (const CrossbarEvent& event : events) {
    uint64_t key = (uint64_t(event.epoch) << 16) | event.position;
    auto& stream = lives[event.stream];
    auto found = stream.find(key);
    if (!event.result) {
      if (found == stream.end()) {
        EntryLife life;
        life.first = event.cycle;
        stream[key] = life;
        found = stream.find(key);
      }
      found->second.last = event.cycle;
      found->second.second = event.second;
    } else if (found != stream.end() && !found->second.result) {
      found->second.result = true;
      found->second.result_cycle = event.cycle;
      found->second.result_second = event.second;
    }
  }
  return lives;
}

static void test_registered_alone() {
  group("request register, one stream, no other load");
  std::vector<Bytes> pages = {make_page("random", 11, 0), make_page("text", 11, 1), make_page("pointer", 11, 2),
                              make_page("zero", 11, 3)};
  std::vector<std::vector<const uint8_t*>> lists(1);
  for (const Bytes& page : pages) lists[0].push_back(page.data());
  std::vector<CrossbarEvent> events;
  CrossbarParams params = registered(quiet(1));
  params.events = &events;
  CrossbarRun run = run_crossbar(lists, params);
  check(run.pages.size() == pages.size(), "every page is recorded");
  // A lone stream meets only its own inserts, which are booked in its own
  // phase, so it is refused rarely and waits for a credit only after that.
  uint64_t refused = run.totals.refusals + run.totals.discarded;
  unsigned stalls = 0;
  for (const CrossbarPage& page : run.pages) stalls += page.stats.credit_stalls;
  check(refused <= 0.02 * run.totals.lookup_grants, "under 2% of its lookups are refused or discarded (" +
                                                        std::to_string(refused) + " of " +
                                                        std::to_string(run.totals.lookup_grants) + ")");
  check(stalls <= 2 * refused, "issue waits for a credit with " + figure(registered_credits) +
                                   " credits at most two cycles a refusal (" + figure(stalls) + " cycles)");

  // Text and pointer pages issue a position nearly every cycle, so a lookup
  // is queued in nearly every cycle and nearly each of them is granted.
  unsigned grants = run.pages[1].lookup_grants + run.pages[2].lookup_grants;
  unsigned queued = run.pages[1].lookup_head_cycles + run.pages[2].lookup_head_cycles;
  unsigned active = run.pages[1].stats.cycles + run.pages[2].stats.cycles;
  check(grants >= 0.97 * queued && queued >= 0.9 * active,
        "one position issued and granted a cycle on text and pointer pages (" + figure(grants) + " grants in " +
            figure(queued) + " cycles with a lookup queued, " + figure(active) + " cycles)");
  check(run.totals.store_peak <= registered_credits + 2,
        "the store of issued positions holds at most " + figure(registered_credits + 2) + " (peak " +
            figure(run.totals.store_peak) + ")");

  // A head is granted the cycle after its last presentation, and its second
  // reaches the engine a cycle later.
  unsigned early = 0;
  unsigned late = 0;
  for (const auto& stream : entry_lives(events))
    for (const auto& entry : stream.second) {
      const EntryLife& life = entry.second;
      if (!life.result) continue;
      unsigned expected = life.last + (life.result_second ? 2 : 1);
      early += life.result_cycle < expected;
      late += life.result_cycle > expected;
    }
  check(early == 0 && late == 0, "a pair presented in cycle P is granted in P + 1 (" + figure(early) + " early, " +
                                     figure(late) + " late)");
}

static void test_registered_phases() {
  group("request register, random pages on streams 0, 2, 4 and 6 and text on stream 7, all on one bank");
  std::vector<Bytes> pages;
  for (unsigned i = 0; i < 64; ++i) pages.push_back(make_page(i % 8 == 7 ? "text" : "random", 14, i));
  std::vector<std::vector<const uint8_t*>> lists(8);
  for (unsigned i = 0; i < pages.size(); ++i) lists[i % 8].push_back(pages[i].data());
  std::vector<CrossbarEvent> events;
  CrossbarParams params = registered(quiet(8));
  params.shared_bank_streams = 0xD5;
  params.shared_bank = 0;
  params.hand_back = true;
  params.skip_drop = true;
  params.cycle_limit = 400000;
  params.events = &events;
  CrossbarRun run = run_crossbar(lists, params);
  check(run.finished && run.pages.size() == pages.size(),
        "every page finishes (" + figure(static_cast<unsigned>(run.pages.size())) + " of " +
            figure(static_cast<unsigned>(pages.size())) + " in " + figure(run.totals.cycles) + " cycles)");

  std::map<unsigned, unsigned> grants;
  std::map<unsigned, unsigned> longest;
  for (const CrossbarEvent& event : events)
    if (event.result && !event.zero) ++grants[event.stream];
  for (const auto& stream : entry_lives(events))
    for (const auto& entry : stream.second)
      longest[stream.first] = std::max(longest[stream.first], entry.second.last + 1 - entry.second.first);
  std::string counts;
  std::string waits;
  bool every = true;
  unsigned worst = 0;
  for (unsigned s : {0u, 2u, 4u, 6u, 7u}) {
    every = every && grants[s] > 0;
    worst = std::max(worst, longest[s]);
    counts += (counts.empty() ? "" : ", ") + figure(grants[s]);
    waits += (waits.empty() ? "" : ", ") + figure(longest[s]);
  }
  check(every && worst <= WAIT_BOUND, "every stream on the bank is granted and no entry waits longer than " +
                                         figure(WAIT_BOUND) + " cycles (grants " + counts + ", longest waits " +
                                         waits + ")");
}

static void test_registered_named() {
  group("request register, named insert decisions, eight streams on different pages");
  std::vector<CorpusPage> corpus = make_mix("hammer", 13, 32);
  std::vector<std::vector<const uint8_t*>> lists(8);
  for (size_t i = 0; i < corpus.size(); ++i) lists[i % 8].push_back(corpus[i].bytes.data());
  for (bool hand_back : {false, true}) {
    std::vector<CrossbarEvent> events;
    CrossbarParams params;
    params.hand_back = hand_back;
    params.skip_drop = hand_back;
    params.seed = 13;
    params = registered(params);
    params.events = &events;
    CrossbarRun run = run_crossbar(lists, params);
    const CrossbarTotals& t = run.totals;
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
    check(t.discarded > 0, mode + ": seconds are granted while their heads are refused (" +
                               std::to_string(t.discarded) + ")");
    check(t.misnamed_keeps == 0, mode + ": a keep never lands on another position's booking (" +
                                     std::to_string(t.misnamed_keeps) + " of " + std::to_string(t.kept_decisions) +
                                     ")");
    check(t.lost_keeps == 0, mode + ": every keep finds the booking of its own kind (" +
                                 std::to_string(t.lost_keeps) + " lost)");
    check(t.same_row_pairs > 0 && t.double_writes == 0,
          mode + ": a head and its second on one row write once (" + std::to_string(t.same_row_pairs) +
              " pairs, " + std::to_string(t.suppressed_writes) + " head writes suppressed, " +
              std::to_string(t.double_writes) + " written twice)");
    check(t.store_peak <= registered_credits + 2, mode + ": the store of issued positions holds at most " +
                                                       figure(registered_credits + 2) + " (peak " +
                                                       figure(t.store_peak) + ")");

    // every result comes the cycle after its last presentation, a second's a cycle later
    unsigned off = 0;
    for (const auto& stream : entry_lives(events))
      for (const auto& entry : stream.second) {
        const EntryLife& life = entry.second;
        if (life.result && life.result_cycle != life.last + (life.result_second ? 2 : 1)) ++off;
      }
    check(off == 0, mode + ": every grant follows its presentation by one cycle (" + figure(off) + " off)");
  }
}

// Zero pages on one stream leave the table all but idle. A slot then spends
// 19 cycles a row, or 26 when it holds a clean row to its erase cycle, and a
// pass ends 5 cycles after the last row is taken, as in the hash bench.
static void test_registered_sweep() {
  group("request register, sweep passes over an idle table");
  std::vector<Bytes> pages(60, Bytes(4096, 0));
  std::vector<std::vector<const uint8_t*>> lists(1);
  for (const Bytes& page : pages) lists[0].push_back(page.data());
  for (bool hold : {false, true}) {
    CrossbarParams params = registered(quiet(1));
    params.sweep = true;
    params.sweep_hold = hold;
    params.cycle_limit = 40000;
    CrossbarRun run = run_crossbar(lists, params);
    unsigned expected = 512 * (hold ? 26 : 19) + 5;
    check(run.totals.passes >= 2 && run.totals.shortest_pass == expected,
          std::string(hold ? "holding clean rows" : "freeing clean rows") + ": the shortest pass takes " +
              figure(run.totals.shortest_pass) + " cycles (" + figure(expected) + " expected, " +
              figure(run.totals.passes) + " passes)");
  }
}

int main(int argc, char** argv) {
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--credits" && i + 1 < argc) {
      credits = registered_credits = static_cast<unsigned>(std::stoul(argv[++i]));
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
    std::printf("crossbar_tests: request register, queues of %u entries with as many credits\n", registered_credits);
    test_registered_alone();
    test_registered_phases();
    test_registered_named();
    test_registered_sweep();
  } catch (const std::exception& error) {
    std::printf("  FAIL unexpected exception: %s\n", error.what());
    ++failed;
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
