// Model command-line front end
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <fstream>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/crossbar.hpp"
#include "reach_lzo/cycles.hpp"
#include "reach_lzo/model.hpp"

using namespace reach_lzo;

static int usage() {
  std::fprintf(stderr,
               "usage: lzo_model compress [--page K] IN OUT\n"
               "       lzo_model commands [--page K] IN\n"
               "       lzo_model completion --id N --threshold N [--engine E] [--status S] [--page K] IN OUT\n"
               "       lzo_model report [--threshold N]... [--grant G]... [--decision D]... [--result-latency R]\n"
               "                        [--squash-all] [--literal-load L] [--seed S] [--revision TEXT] CORPUS.bin...\n"
               "       lzo_model cycles [--threshold N] [--no-abort] [--grant G] [--decision D] [--literal-load L]\n"
               "                        [--steps] [--seed S] CORPUS.bin\n"
               "       lzo_model eight [--restart R] [--hand-back] [--skip-drop] [--no-sweep] [--paired] [--registered]\n"
               "                       [--interval N] [--depth N] [--insert-delay K] [--streams N] [--pages N] [--threshold N] [--seed S]\n"
               "                       [--dispatch] [--frame N] [--sweep-slots N] [--sweep-hold] [--sweep-pairs] [--sweep-overlap] [--sweep-quick]\n"
               "                       [--flush] [--tags N] [--worst N] CORPUS.bin\n"
               "       lzo_model eight-report [--pages N] [--threshold N] [--seed S] [--revision TEXT] CORPUS.bin...\n");
  return 2;
}

static std::vector<uint8_t> read_page(const std::string& path, long index) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw std::runtime_error("cannot read " + path);
  std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
  if (index < 0 && bytes.size() != PAGE_BYTES)
    throw std::runtime_error(path + " holds " + std::to_string(bytes.size()) +
                             " bytes, not one 4096-byte page (use --page K for a corpus)");
  size_t start = static_cast<size_t>(std::max(index, 0L)) * PAGE_BYTES;
  if (start + PAGE_BYTES > bytes.size()) throw std::runtime_error(path + " has no page " + std::to_string(index));
  return std::vector<uint8_t>(bytes.begin() + start, bytes.begin() + start + PAGE_BYTES);
}

static void write_file(const std::string& path, const std::vector<uint8_t>& bytes) {
  std::ofstream out(path, std::ios::binary);
  out.write(reinterpret_cast<const char*>(bytes.data()), static_cast<std::streamsize>(bytes.size()));
  if (!out) throw std::runtime_error("cannot write " + path);
}

struct Options {
  std::vector<std::string> files;
  std::vector<unsigned> thresholds;
  std::vector<double> grants;
  std::vector<unsigned> decisions;
  unsigned result_latency = 3;
  bool squash_all = false;
  bool no_abort = false;
  bool steps = false;
  unsigned restart = 3;
  bool hand_back = false;
  bool skip_drop = false;
  bool no_sweep = false;
  bool paired = false;
  bool registered = false;
  unsigned interval = 0;
  unsigned depth = 0;
  unsigned streams = 8;
  long pages = -1;
  unsigned insert_delay = 0;
  bool dispatch = false;
  unsigned frame = 500;
  unsigned sweep_slots = 2;
  bool sweep_pairs = false;
  bool sweep_hold = false;
  bool sweep_overlap = false;
  bool sweep_quick = false;
  bool flush = false;
  bool pair_order = false;
  unsigned tags = 0;
  unsigned worst = 0;
  double literal_load = 0.15;
  long page = -1;
  long id = -1;
  unsigned engine = 0;
  unsigned status = 0;
  uint64_t seed = 1;
  std::string revision = "not given";
  std::string command;
};

static Options parse_options(int argc, char** argv) {
  Options options;
  options.command = "lzo_model";
  for (int i = 1; i < argc; ++i) {
    if (std::string(argv[i]) == "--revision") {
      ++i;
      continue;
    }
    options.command += std::string(" ") + argv[i];
  }
  for (int i = 2; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::invalid_argument(arg + " needs a value");
      return argv[++i];
    };
    if (arg == "--threshold") options.thresholds.push_back(static_cast<unsigned>(std::stoul(value())));
    else if (arg == "--grant") options.grants.push_back(std::stod(value()));
    else if (arg == "--decision") options.decisions.push_back(static_cast<unsigned>(std::stoul(value())));
    else if (arg == "--page") options.page = std::stol(value());
    else if (arg == "--id") options.id = std::stol(value());
    else if (arg == "--engine") options.engine = static_cast<unsigned>(std::stoul(value(), nullptr, 0));
    else if (arg == "--status") options.status = static_cast<unsigned>(std::stoul(value(), nullptr, 0));
    else if (arg == "--result-latency") options.result_latency = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--squash-all") options.squash_all = true;
    else if (arg == "--no-abort") options.no_abort = true;
    else if (arg == "--steps") options.steps = true;
    else if (arg == "--restart") options.restart = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--hand-back") options.hand_back = true;
    else if (arg == "--skip-drop") options.skip_drop = true;
    else if (arg == "--no-sweep") options.no_sweep = true;
    else if (arg == "--paired") options.paired = true;
    else if (arg == "--registered") options.paired = options.registered = true;
    else if (arg == "--interval") options.interval = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--depth") options.depth = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--streams") options.streams = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--pages") options.pages = std::stol(value());
    else if (arg == "--insert-delay") options.insert_delay = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--literal-load") options.literal_load = std::stod(value());
    else if (arg == "--dispatch") options.dispatch = true;
    else if (arg == "--frame") options.frame = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--sweep-slots") options.sweep_slots = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--sweep-pairs") options.sweep_pairs = true;
    else if (arg == "--sweep-hold") options.sweep_hold = true;
    else if (arg == "--sweep-overlap") options.sweep_overlap = true;
    else if (arg == "--sweep-quick") options.sweep_quick = true;
    else if (arg == "--flush") options.flush = true;
    else if (arg == "--pair-order") options.pair_order = true;
    else if (arg == "--tags") options.tags = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--worst") options.worst = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--seed") options.seed = std::stoull(value());
    else if (arg == "--revision") options.revision = value();
    else if (!arg.empty() && arg[0] == '-') throw std::invalid_argument("unknown option " + arg);
    else options.files.push_back(arg);
  }
  return options;
}

// Report

struct ClassTotals {
  unsigned pages = 0;
  uint64_t input = 0;
  uint64_t stream = 0;
  uint64_t sent = 0;
  unsigned raw = 0;
};

struct CycleTotals {
  unsigned pages = 0;
  uint64_t cycles = 0;
  unsigned worst = 0;
  std::string worst_page;
  unsigned over_cap = 0;
  unsigned over_budget = 0;
  CycleStats sum;
};

static void add(CycleStats& sum, const CycleStats& s) {
  sum.issued += s.issued;
  sum.kept += s.kept;
  sum.squashed += s.squashed;
  sum.lookups += s.lookups;
  sum.inserts += s.inserts;
  sum.matches += s.matches;
  sum.zero_runs += s.zero_runs;
  sum.restarts += s.restarts;
  sum.grant_stalls += s.grant_stalls;
  sum.literal_bytes += s.literal_bytes;
  sum.literal_reads += s.literal_reads;
  sum.extension_reads += s.extension_reads;
  sum.copy_a_reads += s.copy_a_reads;
}

static std::string fixed(double value, int digits) {
  char text[64];
  std::snprintf(text, sizeof text, "%.*f", digits, value);
  return text;
}

static std::string grouped(uint64_t value) {
  std::string digits = std::to_string(value);
  for (int at = static_cast<int>(digits.size()) - 3; at > 0; at -= 3) digits.insert(at, ",");
  return digits;
}

static std::string base_name(const std::string& path) {
  size_t slash = path.find_last_of('/');
  return slash == std::string::npos ? path : path.substr(slash + 1);
}

static int report(const Options& options) {
  std::vector<unsigned> thresholds = options.thresholds;
  if (thresholds.empty()) thresholds.push_back(THRESHOLD_RESET);
  std::vector<double> grants = options.grants;
  if (grants.empty()) grants = {1.0, 0.91, 0.86};
  std::vector<unsigned> decisions = options.decisions;
  if (decisions.empty()) decisions = {6, 8};
  if (options.files.empty()) throw std::invalid_argument("report needs at least one corpus");

  // load the corpora
  struct Page {
    std::string page_class;
    std::string label;
    const std::vector<uint8_t>* bytes;
  };
  std::vector<std::vector<CorpusPage>> corpora;
  std::vector<std::string> comments;
  for (const std::string& path : options.files) {
    corpora.push_back(read_corpus(path));
    std::ifstream classes(classes_path(path));
    std::string line;
    if (std::getline(classes, line) && line.rfind("# generated by ", 0) == 0)
      comments.push_back(line.substr(15, line.find(", do not edit") - 15));
    std::fprintf(stderr, "report: read %zu pages from %s\n", corpora.back().size(), path.c_str());
  }
  std::vector<Page> pages;
  std::vector<std::string> class_order;
  for (size_t c = 0; c < corpora.size(); ++c)
    for (size_t i = 0; i < corpora[c].size(); ++i) {
      const CorpusPage& page = corpora[c][i];
      std::string label = base_name(options.files[c]) + " page " + std::to_string(i);
      if (!page.name.empty()) label += " (" + page.name + ")";
      pages.push_back({page.page_class, label, &page.bytes});
      if (std::find(class_order.begin(), class_order.end(), page.page_class) == class_order.end())
        class_order.push_back(page.page_class);
    }

  // compress every page once
  std::vector<unsigned> stream_lengths;
  for (const Page& page : pages) stream_lengths.push_back(static_cast<unsigned>(compress_page(page.bytes->data()).size()));
  std::fprintf(stderr, "report: compressed %zu pages\n", pages.size());

  std::printf("# Model report\n\n");
  std::printf("This run record holds the compression ratio, raw fallback share and engine cycle "
              "estimate that the bit-exact model gives over generated corpora. The cycle estimate "
              "is described in the model's README, section Cycle estimate.\n\n");
  std::printf("Revision: %s\n\n", options.revision.c_str());
  std::printf("The corpora and the tables were made with these commands, run from the repository "
              "root with the tools in `build/model/` (`make model-report` runs them all):\n\n");
  for (const std::string& comment : comments) std::printf("    %s\n", comment.c_str());
  std::printf("    %s\n\n", options.command.c_str());

  // tabulate compression per threshold
  std::printf("## Compression\n\n");
  std::printf("Stream ratio is input bytes over LZO1X stream bytes. Sent ratio is input bytes over "
              "payload bytes after the raw fallback, so it never falls below 1.\n\n");
  for (unsigned threshold : thresholds) {
    std::map<std::string, ClassTotals> totals;
    ClassTotals overall;
    for (size_t i = 0; i < pages.size(); ++i) {
      bool raw = stream_lengths[i] > std::min(threshold, PAGE_BYTES);
      for (ClassTotals* t : {&totals[pages[i].page_class], &overall}) {
        ++t->pages;
        t->input += PAGE_BYTES;
        t->stream += stream_lengths[i];
        t->sent += raw ? PAGE_BYTES : stream_lengths[i];
        t->raw += raw;
      }
    }
    std::printf("### Threshold %s\n\n", grouped(threshold).c_str());
    std::printf("| Class | Pages | Stream bytes | Sent bytes | Stream ratio | Sent ratio | Raw pages | Raw share |\n");
    std::printf("|---|---:|---:|---:|---:|---:|---:|---:|\n");
    auto row = [](const std::string& name, const ClassTotals& t) {
      std::printf("| %s | %s | %s | %s | %s | %s | %s | %s%% |\n", name.c_str(), grouped(t.pages).c_str(),
                  grouped(t.stream).c_str(), grouped(t.sent).c_str(),
                  fixed(double(t.input) / double(t.stream), 3).c_str(),
                  fixed(double(t.input) / double(t.sent), 3).c_str(), grouped(t.raw).c_str(),
                  fixed(100.0 * t.raw / t.pages, 1).c_str());
    };
    for (const std::string& name : class_order) row(name, totals[name]);
    row("all", overall);
    std::printf("\n");
  }

  // estimate cycles for every setting
  unsigned cycle_threshold = thresholds.front();
  std::printf("## Cycle estimate\n\n");
  std::printf("Cycles are `core_clk` cycles of one engine per page at threshold %s, with grant "
              "probability g and decision latency D. The budget is 5,000 cycles a page and the "
              "per-page cap of the latency bound is 4,700. A raw page ends at its abort, and its "
              "512-cycle raw copy is taken as overlapped with the next page.\n\n",
              grouped(cycle_threshold).c_str());
  std::printf("| Class | g | D | Mean | Worst | Bytes per cycle | Over 4,700 | Over 5,000 | Worst page |\n");
  std::printf("|---|---:|---:|---:|---:|---:|---:|---:|---|\n");
  std::map<std::string, CycleTotals> reference;
  std::vector<std::string> findings;
  for (double grant : grants)
    for (unsigned decision : decisions) {
      CycleParams params;
      params.grant = grant;
      params.decision = decision;
      params.threshold = cycle_threshold;
      params.result_latency = options.result_latency;
      params.squash_all = options.squash_all;
      params.literal_load = options.literal_load;
      std::map<std::string, CycleTotals> totals;
      for (size_t i = 0; i < pages.size(); ++i) {
        CycleStats s = estimate_cycles(pages[i].bytes->data(), params, mix_seed(options.seed, i));
        CycleTotals& t = totals[pages[i].page_class];
        ++t.pages;
        t.cycles += s.cycles;
        if (s.cycles > t.worst) {
          t.worst = s.cycles;
          t.worst_page = pages[i].label;
        }
        t.over_cap += s.cycles > 4700;
        t.over_budget += s.cycles > 5000;
        add(t.sum, s);
      }
      for (const std::string& name : class_order) {
        const CycleTotals& t = totals[name];
        double mean = double(t.cycles) / t.pages;
        std::printf("| %s | %s | %u | %s | %s | %s | %s | %s | %s |\n", name.c_str(), fixed(grant, 2).c_str(),
                    decision, grouped(static_cast<uint64_t>(mean + 0.5)).c_str(), grouped(t.worst).c_str(),
                    fixed(PAGE_BYTES / mean, 2).c_str(), grouped(t.over_cap).c_str(),
                    grouped(t.over_budget).c_str(), t.worst_page.c_str());
        if (mean > 5000)
          findings.push_back(name + " pages average " + grouped(static_cast<uint64_t>(mean + 0.5)) +
                             " cycles at g = " + fixed(grant, 2) + " and D = " + std::to_string(decision) +
                             ", above the 5,000-cycle budget.");
        else if (t.over_cap)
          findings.push_back(grouped(t.over_cap) + " of " + grouped(t.pages) + " " + name +
                             " pages exceed the 4,700-cycle cap at g = " + fixed(grant, 2) +
                             " and D = " + std::to_string(decision) + " (worst " + grouped(t.worst) + ").");
      }
      if (grant == grants.front() && decision == decisions.front()) reference = totals;
      std::fprintf(stderr, "report: cycle estimate done for g = %.2f, D = %u\n", grant, decision);
    }
  std::printf("\n");

  // tabulate work per page
  std::printf("### Work per page\n\n");
  std::printf("Mean counts per page at g = %s and D = %u. Issued positions are kept or squashed. "
              "Extension reads count both page copies, and copy A reads are the scan, literal, "
              "zero-run and current-side extension reads.\n\n",
              fixed(grants.front(), 2).c_str(), decisions.front());
  std::printf("| Class | Issued | Kept | Squashed | Inserts | Matches | Zero runs | Restarts | Literal bytes | Literal reads | Extension reads | Copy A reads |\n");
  std::printf("|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|\n");
  for (const std::string& name : class_order) {
    const CycleTotals& t = reference[name];
    auto mean = [&](unsigned value) { return fixed(double(value) / t.pages, 0); };
    std::printf("| %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s |\n", name.c_str(),
                mean(t.sum.issued).c_str(), mean(t.sum.kept).c_str(), mean(t.sum.squashed).c_str(),
                mean(t.sum.inserts).c_str(), mean(t.sum.matches).c_str(), mean(t.sum.zero_runs).c_str(),
                mean(t.sum.restarts).c_str(), mean(t.sum.literal_bytes).c_str(),
                mean(t.sum.literal_reads).c_str(), mean(t.sum.extension_reads).c_str(),
                mean(t.sum.copy_a_reads).c_str());
  }
  std::printf("\n## Findings\n\n");
  if (findings.empty())
    std::printf("Every class stays within the 4,700-cycle cap at every grant probability and decision latency.\n");
  for (const std::string& finding : findings) std::printf("- %s\n", finding.c_str());
  return 0;
}

// Per-page cycle estimate, one line a page
static int cycles(const Options& options) {
  if (options.files.size() != 1) throw std::invalid_argument("cycles needs one corpus");
  std::vector<CorpusPage> pages = read_corpus(options.files[0]);
  CycleParams params;
  params.grant = options.grants.empty() ? 1.0 : options.grants.front();
  params.decision = options.decisions.empty() ? 6 : options.decisions.front();
  params.threshold = options.thresholds.empty() ? THRESHOLD_RESET : options.thresholds.front();
  params.abort = !options.no_abort;
  params.result_latency = options.result_latency;
  params.insert_delay = options.insert_delay;
  params.squash_all = options.squash_all;
  params.literal_load = options.literal_load;
  std::printf("page\tclass\tcycles\tissued\tlookups\tkept\tgrant_stalls\trestarts\tposition\tsource\tblind"
              "\tafter_extension\tshort\tliteral\textension\tscan_reads\textension_reads\traw\n");
  static const char* const event_names[] = {"literal", "short", "probe", "probe-restart", "streamed"};
  static const char* const retry_names[] = {"-", "position", "source", "blind", "after-extension"};
  if (options.steps) std::printf("step\tpage\tposition\tgrant\tzero\tevent\tretry\n");
  for (size_t i = 0; i < pages.size(); ++i) {
    std::vector<StepTiming> timings;
    CycleStats s = estimate_cycles(pages[i].bytes.data(), params, mix_seed(options.seed, i),
                                   options.steps ? &timings : nullptr);
    for (const StepTiming& t : timings)
      std::printf("step\t%zu\t%u\t%u\t%d\t%s\t%s\n", i, t.position, t.grant, t.zero ? 1 : 0,
                  event_names[static_cast<int>(t.event)], retry_names[static_cast<int>(t.retry)]);
    std::printf("%zu\t%s\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%u\t%d\n", i,
                pages[i].page_class.c_str(), s.cycles, s.issued, s.lookups, s.kept, s.grant_stalls, s.restarts,
                s.restart_position, s.restart_source, s.restart_blind, s.restart_after_extension, s.restart_short,
                s.restart_literal, s.restart_extension, s.scan_reads, s.extension_reads, s.raw ? 1 : 0);
  }
  return 0;
}

// Eight streams on the registered crossbar

// (200 us - 9 frames of 839 tx_clk cycles at 125 MHz) / 2 at 75 MHz, rounded down
constexpr unsigned PAGE_CAP = 5234;
constexpr unsigned FULL_RATE_INTERVAL = 625;
constexpr unsigned MEAN_AIM = 4700;
constexpr unsigned MEAN_LIMIT = 4995;

struct EightClass {
  unsigned pages = 0;
  uint64_t period = 0;
  unsigned period_worst = 0;
  size_t worst_page = 0;
  uint64_t active = 0;
  unsigned active_worst = 0;
  uint64_t lookup_heads = 0;
  uint64_t lookup_requests = 0;
  uint64_t lookup_grants = 0;
  uint64_t discarded = 0;
  uint64_t credit_stalls = 0;
  uint64_t restarts = 0;
  uint64_t stale_grants = 0;
  uint64_t skip_dropped = 0;
  uint64_t table_wait = 0;
  double mean() const { return pages ? double(period) / pages : 0.0; }
};

struct EightFigures {
  std::map<std::string, EightClass> classes;
  CrossbarTotals totals;
  std::vector<CrossbarPage> slowest;
  std::vector<size_t> slowest_index;
  unsigned over_cap = 0;
  unsigned waited = 0;
  unsigned longest_wait = 0;
};

static const std::vector<std::string> eight_classes = {"zero", "text", "pointer", "random"};

static EightFigures run_eight(const std::vector<CorpusPage>& corpus, long count, const CrossbarParams& params,
                              bool dispatch = false, unsigned frame = 500, unsigned worst = 0) {
  size_t used = count < 0 ? corpus.size() : std::min(corpus.size(), static_cast<size_t>(count));
  if (used < params.streams) throw std::invalid_argument("eight needs at least one page a stream");
  std::vector<std::vector<const uint8_t*>> lists(params.streams);
  std::vector<std::vector<size_t>> where(params.streams);
  std::vector<const uint8_t*> arriving;
  for (size_t i = 0; i < used; ++i) {
    lists[i % params.streams].push_back(corpus[i].bytes.data());
    where[i % params.streams].push_back(i);
    arriving.push_back(corpus[i].bytes.data());
  }
  CrossbarRun run = dispatch ? run_crossbar_dispatched(arriving, params, frame) : run_crossbar(lists, params);
  EightFigures figures;
  figures.totals = run.totals;
  std::vector<std::pair<unsigned, size_t>> order;
  for (size_t k = 0; k < run.pages.size(); ++k) {
    const CrossbarPage& page = run.pages[k];
    unsigned period = page.end + 1 - page.ready;
    order.push_back({period, k});
    if (period > PAGE_CAP) ++figures.over_cap;
    if (page.table_wait) ++figures.waited;
    figures.longest_wait = std::max(figures.longest_wait, page.table_wait);
  }
  std::sort(order.rbegin(), order.rend());
  for (size_t k = 0; k < order.size() && k < worst; ++k) {
    const CrossbarPage& page = run.pages[order[k].second];
    figures.slowest.push_back(page);
    figures.slowest_index.push_back(dispatch ? page.page : where[page.stream][page.page]);
  }
  for (const CrossbarPage& page : run.pages) {
    size_t index = dispatch ? page.page : where[page.stream][page.page];
    EightClass& c = figures.classes[corpus[index].page_class];
    unsigned period = page.end + 1 - page.ready;
    ++c.pages;
    c.period += period;
    if (period > c.period_worst) {
      c.period_worst = period;
      c.worst_page = index;
    }
    c.active += page.stats.cycles;
    c.active_worst = std::max(c.active_worst, page.stats.cycles);
    c.lookup_heads += page.lookup_head_cycles;
    c.lookup_requests += page.lookup_requests;
    c.lookup_grants += page.lookup_grants;
    c.discarded += page.discarded_grants;
    c.credit_stalls += page.stats.credit_stalls;
    c.restarts += page.stats.restarts;
    c.stale_grants += page.stale_grants;
    c.skip_dropped += page.skip_dropped;
    c.table_wait += page.table_wait;
  }
  size_t recorded = 0;
  for (const auto& entry : figures.classes) recorded += entry.second.pages;
  if (recorded != used) throw std::logic_error("eight: a page of the corpus was not recorded");
  return figures;
}

static CrossbarParams eight_params(const Options& options, unsigned restart, bool hand_back, bool skip_drop,
                                   bool paired = false, unsigned depth = 6, bool registered = false) {
  CrossbarParams params;
  params.paired = paired;
  params.registered = registered;
  if (paired) params.engine = CrossbarParams::paired_engine(depth);
  if (registered) params.engine = CrossbarParams::registered_engine(depth);
  params.engine.restart_latency = restart;
  params.engine.threshold = options.thresholds.empty() ? THRESHOLD_RESET : options.thresholds.front();
  params.engine.literal_load = options.literal_load;
  params.hand_back = hand_back;
  params.skip_drop = skip_drop;
  params.sweep = !options.no_sweep;
  params.seed = options.seed;
  params.heads_first = !options.pair_order;
  return params;
}

// Judge the page cap on every class and the mean on text and pointer pages
static bool eight_gate(const EightFigures& figures, bool aim, bool from_start = false) {
  for (const auto& entry : figures.classes) {
    const EightClass& c = entry.second;
    if ((from_start ? c.active_worst : c.period_worst) > PAGE_CAP) return false;
    double mean = from_start ? double(c.active) / c.pages : c.mean();
    bool judged = entry.first == "text" || entry.first == "pointer";
    if (judged && mean > (aim ? MEAN_AIM : MEAN_LIMIT)) return false;
  }
  return true;
}

static void eight_rows(const std::string& label, const EightFigures& figures) {
  for (const std::string& name : eight_classes) {
    auto found = figures.classes.find(name);
    if (found == figures.classes.end()) continue;
    const EightClass& c = found->second;
    double mean = c.mean();
    std::printf("| %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s |\n", label.c_str(), name.c_str(),
                grouped(c.pages).c_str(), grouped(static_cast<uint64_t>(mean + 0.5)).c_str(),
                grouped(c.period_worst).c_str(),
                grouped(static_cast<uint64_t>(double(c.active) / c.pages + 0.5)).c_str(),
                grouped(c.active_worst).c_str(), fixed(double(c.table_wait) / c.pages, 1).c_str(),
                fixed(c.lookup_requests ? 100.0 * c.lookup_grants / c.lookup_requests : 100.0, 1).c_str(),
                fixed(PAGE_BYTES / mean, 3).c_str(), fixed(double(c.restarts) / c.pages, 1).c_str());
  }
}

// Grant loop detail: requests, grants a cycle, discarded seconds and credit stalls
static const char* const loop_header =
    "| Step | Class | Lookup requests a page | Grant rate % | Grants a cycle with a lookup queued | "
    "Discarded grants a page | Credit stalls a page | Bytes per cycle |\n";
static const char* const loop_rule = "|---|---|---:|---:|---:|---:|---:|---:|\n";

static void loop_rows(const std::string& label, const EightFigures& figures, const std::string& corpus = "") {
  for (const std::string& name : eight_classes) {
    auto found = figures.classes.find(name);
    if (found == figures.classes.end()) continue;
    const EightClass& c = found->second;
    std::printf("|%s %s | %s | %s | %s | %s | %s | %s | %s |\n", corpus.empty() ? "" : (" `" + corpus + "` |").c_str(),
                label.c_str(), name.c_str(),
                grouped(static_cast<uint64_t>(double(c.lookup_requests) / c.pages + 0.5)).c_str(),
                fixed(c.lookup_requests ? 100.0 * c.lookup_grants / c.lookup_requests : 100.0, 1).c_str(),
                fixed(c.lookup_heads ? double(c.lookup_grants) / c.lookup_heads : 1.0, 3).c_str(),
                fixed(double(c.discarded) / c.pages, 1).c_str(), fixed(double(c.credit_stalls) / c.pages, 1).c_str(),
                fixed(PAGE_BYTES / c.mean(), 3).c_str());
  }
}

static const char* const eight_header =
    "| Step | Class | Pages | Mean | Slowest | Mean from start | Slowest from start | Table wait a page | "
    "Grant rate % | Bytes per cycle | Restarts a page |\n"
    "|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|\n";

static int eight(const Options& options) {
  if (options.files.size() != 1) throw std::invalid_argument("eight needs one corpus");
  if (options.restart != 3 && options.restart != 4) throw std::invalid_argument("--restart is 3 or 4");
  std::vector<CorpusPage> corpus = read_corpus(options.files[0]);
  unsigned depth = options.depth ? options.depth : options.registered ? 8 : 6;
  CrossbarParams params = eight_params(options, options.restart, options.hand_back, options.skip_drop,
                                       options.paired, depth, options.registered);
  if (options.depth) params.engine.credits = options.depth;
  if (options.registered && options.depth) params.engine.store = options.depth + 2;
  params.page_interval = options.interval;
  if (options.insert_delay) params.engine.insert_delay = options.insert_delay;
  params.streams = options.streams;
  params.sweep_slots = options.sweep_slots;
  params.sweep_pairs = options.sweep_pairs;
  params.sweep_hold = options.sweep_hold;
  params.sweep_overlap = options.sweep_overlap;
  params.sweep_quick = options.sweep_quick;
  params.flush = options.flush;
  params.tags = options.tags;
  EightFigures figures = run_eight(corpus, options.pages, params, options.dispatch, options.frame, options.worst);
  std::printf("%s", eight_header);
  std::string label = std::string(options.registered ? "request register, " : options.paired ? "two-cycle loop, " : "") +
                      "R = " + std::to_string(options.restart);
  eight_rows(label, figures);
  std::printf("\n%s%s", loop_header, loop_rule);
  loop_rows(label, figures);
  const CrossbarTotals& t = figures.totals;
  std::printf("\ncycles %u, lookup grants %llu, zero grants %llu, refusals %llu, discarded %llu, inserts %llu, "
              "idle bookings %llu, "
              "handed back %llu (used %llu), sweep reads %llu, erases %llu, reserved ports %llu, passes %u, "
              "longest pass %u\n",
              t.cycles, (unsigned long long)t.lookup_grants, (unsigned long long)t.zero_grants,
              (unsigned long long)t.refusals, (unsigned long long)t.discarded, (unsigned long long)t.inserts,
              (unsigned long long)t.idle_bookings,
              (unsigned long long)t.handed_back, (unsigned long long)t.handed_back_used,
              (unsigned long long)t.sweep_reads, (unsigned long long)t.erases,
              (unsigned long long)t.reserved_ports, t.passes, t.longest_pass);
  if (options.registered)
    std::printf("kept decisions %llu, misnamed %llu, lost %llu, same-row pairs %llu, suppressed writes %llu, "
                "store peak %u\n",
                (unsigned long long)t.kept_decisions, (unsigned long long)t.misnamed_keeps,
                (unsigned long long)t.lost_keeps, (unsigned long long)t.same_row_pairs,
                (unsigned long long)t.suppressed_writes, t.store_peak);
  if (options.registered && t.passes)
    std::printf("sweep passes %u, mean %.0f, shortest %u, longest %u cycles; a bank's pass mean %.0f, longest %u; "
                "flushes %u, %llu cycles without grants\n",
                t.passes, double(t.pass_cycles) / t.passes, t.shortest_pass, t.longest_pass,
                t.bank_passes ? double(t.bank_pass_cycles) / t.bank_passes : 0.0, t.longest_bank_pass, t.flushes,
                (unsigned long long)t.flush_stall);
  std::printf("pages over the %u-cycle cap %u, pages that waited for table_ready %u, longest wait %u\n", PAGE_CAP,
              figures.over_cap, figures.waited, figures.longest_wait);
  for (size_t k = 0; k < figures.slowest.size(); ++k) {
    const CrossbarPage& page = figures.slowest[k];
    std::printf("page %zu (%s) on stream %u: %u cycles, %u from its start, %u waiting for table_ready\n",
                figures.slowest_index[k], corpus[figures.slowest_index[k]].page_class.c_str(), page.stream,
                page.end + 1 - page.ready, page.stats.cycles, page.table_wait);
  }
  std::printf("gate: %s (aim %s)\n", eight_gate(figures, false) ? "met" : "missed",
              eight_gate(figures, true) ? "met" : "missed");
  return 0;
}

struct EightStep {
  const char* name;
  unsigned restart;
  bool hand_back;
  bool skip_drop;
  bool paired;
  unsigned depth;
  bool registered = false;
  unsigned interval = 0;
};

static int eight_report(const Options& options) {
  if (options.files.empty()) throw std::invalid_argument("eight-report needs a corpus");
  static const EightStep steps[] = {
      {"a, baseline", 3, false, false, false, 6},
      {"b, hand-back", 3, true, false, false, 6},
      {"c, skip drops", 3, false, true, false, 6},
      {"b and c", 3, true, true, false, 6},
      {"a, baseline", 4, false, false, false, 6},
      {"b, hand-back", 4, true, false, false, 6},
      {"c, skip drops", 4, false, true, false, 6},
      {"b and c", 4, true, true, false, 6},
      {"two-cycle loop, b and c", 3, true, true, true, 6},
      {"two-cycle loop, depth 8, b and c", 3, true, true, true, 8},
      {"request register, b and c", 3, true, true, true, 8, true},
      {"request register, full rate, b and c", 3, true, true, true, 8, true, FULL_RATE_INTERVAL},
  };
  std::printf("<!-- Generated by lzo_model eight-report through make model-cycles-eight. Do not edit. -->\n");
  std::printf("# Eight-stream crossbar cycle model\n\n");
  std::printf("Revision: %s\n\nCommand: `%s`\n\n", options.revision.c_str(), options.command.c_str());
  std::printf("Eight engines run their own pages back to back against the sixteen hash banks behind the "
              "registered crossbar: queues of 6 with credits, result at the engine 4 cycles and decision "
              "7 cycles after the grant, inserts booked 10 cycles after the grant. Page i of a corpus goes "
              "to stream i mod 8. A page's cycles run from the end of the stream's previous page to its own "
              "`page_end`, so the wait before its start is included, and \"Mean from start\" leaves that wait "
              "out. The grant rate is lookup grants over cycles with a lookup at the queue head. The gate is "
              "a slowest page within %s cycles in every class, which is 200 us less nine completion frames "
              "of 839 `tx_clk` cycles at 125 MHz, halved and counted at 75 MHz, and a mean within %s (aim) "
              "and never above %s for text and pointer pages.\n\n",
              grouped(PAGE_CAP).c_str(), grouped(MEAN_AIM).c_str(), grouped(MEAN_LIMIT).c_str());
  std::printf("The two-cycle loop rows pair the requests. Even streams present in even cycles and odd streams "
              "in odd cycles, each its queue head and the entry behind it, and a queue takes its grants and "
              "returns their credits a cycle later. The second of a pair reaches its engine a cycle after the "
              "head, so inserts are booked 11 cycles after the grant. A second granted while its head is "
              "refused is discarded. In these rows the grant rate is lookup grants over lookup requests, and a "
              "discarded second counts as refused.\n\n");
  std::printf("The request register rows put a register between the queues and the bank arbiters. A pair "
              "presented in cycle P is granted in P + 1, the queue learns its grants in P + 2, and credits are "
              "back at the engine 3 cycles after the grant. Queues and credits are 8 deep, each bank keeps one "
              "round-robin order per phase, every insert is booked 11 cycles after its grant, a booking is "
              "written only with the keep decision named for its own position, and the sweep decides from the "
              "registered requests. The full-rate row starts page i of a corpus no earlier than cycle %s x i "
              "(120,000 pages a second at 75 MHz), so a page is counted from its arrival, or from the end of "
              "the stream's previous page when it was already waiting.\n\n",
              grouped(FULL_RATE_INTERVAL).c_str());
  std::vector<std::string> verdicts;
  struct LoopRun {
    std::string corpus;
    std::string label;
    EightFigures figures;
  };
  std::vector<LoopRun> loops;
  for (const std::string& file : options.files) {
    std::vector<CorpusPage> corpus = read_corpus(file);
    size_t used = options.pages < 0 ? corpus.size() : std::min(corpus.size(), static_cast<size_t>(options.pages));
    std::string name = file;
    std::printf("## `%s`, %s pages\n\n%s", name.c_str(), grouped(used).c_str(), eight_header);
    std::vector<std::string> totals_rows;
    for (const EightStep& step : steps) {
      unsigned restart = step.restart;
      CrossbarParams params =
          eight_params(options, restart, step.hand_back, step.skip_drop, step.paired, step.depth, step.registered);
      params.page_interval = step.interval;
      EightFigures figures = run_eight(corpus, options.pages, params);
      std::string label = std::string(step.name) + ", R = " + std::to_string(restart);
      eight_rows(label, figures);
      if (step.paired || (step.hand_back && step.skip_drop && restart == 3))
        loops.push_back({name, label, figures});
      const CrossbarTotals& t = figures.totals;
      double per_stream = double(used) * PAGE_BYTES / (double(t.cycles) * params.streams);
      char row[512];
      std::snprintf(row, sizeof row, "| %s | %s | %s | %s | %s | %s | %s | %s | %s |\n", label.c_str(),
                    grouped(t.cycles).c_str(), fixed(per_stream, 3).c_str(), grouped(t.refusals).c_str(),
                    grouped(t.idle_bookings).c_str(), grouped(t.handed_back_used).c_str(),
                    grouped(t.erases).c_str(), grouped(t.reserved_ports).c_str(), grouped(t.longest_pass).c_str());
      totals_rows.push_back(row);
      bool met = eight_gate(figures, false);
      bool aim = eight_gate(figures, true);
      bool met_start = eight_gate(figures, false, true);
      bool aim_start = eight_gate(figures, true, true);
      unsigned worst = 0;
      unsigned worst_start = 0;
      double text = 0, pointer = 0;
      for (const auto& entry : figures.classes) {
        worst = std::max(worst, entry.second.period_worst);
        worst_start = std::max(worst_start, entry.second.active_worst);
      }
      if (figures.classes.count("text")) text = figures.classes["text"].mean();
      if (figures.classes.count("pointer")) pointer = figures.classes["pointer"].mean();
      char verdict[512];
      std::snprintf(verdict, sizeof verdict, "| `%s` | %s | %s | %s | %s | %s | %s | %s |\n", name.c_str(),
                    label.c_str(), grouped(worst).c_str(),
                    text > 0 ? grouped(static_cast<uint64_t>(text + 0.5)).c_str() : "-",
                    pointer > 0 ? grouped(static_cast<uint64_t>(pointer + 0.5)).c_str() : "-",
                    met ? (aim ? "met, aim met" : "met, aim missed") : "missed", grouped(worst_start).c_str(),
                    met_start ? (aim_start ? "met, aim met" : "met, aim missed") : "missed");
      verdicts.push_back(verdict);
      std::fprintf(stderr, "eight-report: %s, %s done\n", name.c_str(), label.c_str());
    }
    std::printf("\n| Step | Cycles | Bytes per cycle a stream | Refusals | Idle bookings | Handed back and used | "
                "Sweep erases | Reserved port cycles | Longest pass |\n");
    std::printf("|---|---:|---:|---:|---:|---:|---:|---:|---:|\n");
    for (const std::string& row : totals_rows) std::printf("%s", row.c_str());
    std::printf("\n");
  }
  // compare with the single-stream estimate at the old and the new latencies
  {
    std::vector<CorpusPage> corpus = read_corpus(options.files.back());
    size_t used = options.pages < 0 ? corpus.size() : std::min(corpus.size(), static_cast<size_t>(options.pages));
    std::printf("## Single-stream estimate\n\n");
    std::printf("The single-stream estimate draws every grant with probability g and has no queue or hop. "
                "The old timing is a decision 6 cycles and an insert 8 cycles after the grant, the new one "
                "7 and 10 with the candidate read a cycle later. Pages are the first %s of the last corpus "
                "above.\n\n",
                grouped(used).c_str());
    std::printf("| Timing | g | Class | Mean | Slowest |\n|---|---:|---|---:|---:|\n");
    for (bool fresh : {false, true})
      for (double grant : {1.0, 0.9}) {
        CycleParams params;
        params.grant = grant;
        params.threshold = options.thresholds.empty() ? THRESHOLD_RESET : options.thresholds.front();
        params.literal_load = options.literal_load;
        if (fresh) {
          params.decision = 7;
          params.result_latency = 4;
          params.insert_delay = 10;
        }
        std::map<std::string, std::pair<uint64_t, unsigned>> sums;
        std::map<std::string, unsigned> counts;
        for (size_t i = 0; i < used; ++i) {
          CycleStats stats = estimate_cycles(corpus[i].bytes.data(), params, mix_seed(options.seed, i));
          auto& sum = sums[corpus[i].page_class];
          sum.first += stats.cycles;
          sum.second = std::max(sum.second, stats.cycles);
          ++counts[corpus[i].page_class];
        }
        for (const std::string& name : eight_classes)
          if (counts[name])
            std::printf("| %s | %s | %s | %s | %s |\n", fresh ? "new (7, 10)" : "old (6, 8)", fixed(grant, 2).c_str(),
                        name.c_str(), grouped(static_cast<uint64_t>(double(sums[name].first) / counts[name] + 0.5)).c_str(),
                        grouped(sums[name].second).c_str());
      }
    std::printf("\n");
  }

  std::printf("## Gate\n\nThe gate is judged on the cycles from the previous page's end, and again on the cycles "
              "from the page's own start, which leave out the wait for `table_ready`. The means in this table "
              "are from the previous page's end.\n\n");
  std::printf("| Corpus | Step | Slowest page | Text mean | Pointer mean | Gate | Slowest from start | Gate from start |\n");
  std::printf("|---|---|---:|---:|---:|---|---:|---|\n");
  for (const std::string& verdict : verdicts) std::printf("%s", verdict.c_str());

  // set the two-cycle loop beside the current one
  std::printf("\n## Two-cycle grant loop\n\n");
  std::printf("The current loop is step b and c at R = 3. Grants a cycle are lookup grants over the cycles "
              "with a lookup at the queue head, and credit stalls are the cycles in which the engine could "
              "issue but had no credit.\n\n");
  std::printf("| Corpus %s|---%s", loop_header, loop_rule);
  for (const LoopRun& loop : loops) loop_rows(loop.label, loop.figures, loop.corpus);
  return 0;
}


int main(int argc, char** argv) {
  if (argc < 2) return usage();
  std::string verb = argv[1];
  try {
    Options options = parse_options(argc, argv);

    if (verb == "compress" && options.files.size() == 2) {
      std::vector<uint8_t> page = read_page(options.files[0], options.page);
      std::vector<uint8_t> stream = compress_page(page.data());
      write_file(options.files[1], stream);
      std::printf("lzo_model: %s: %zu stream bytes\n", options.files[1].c_str(), stream.size());
      return 0;
    }

    if (verb == "commands" && options.files.size() == 1) {
      std::vector<uint8_t> page = read_page(options.files[0], options.page);
      for (const Command& c : parse_page(page.data()))
        std::printf("%4u %4u %4u %4u%s\n", c.literal_start, c.literal_length, c.match_length,
                    c.match_distance, c.last ? " last" : "");
      return 0;
    }

    if (verb == "completion" && options.files.size() == 2 && options.id >= 0 &&
        !options.thresholds.empty()) {
      std::vector<uint8_t> page = read_page(options.files[0], options.page);
      Completion done = complete_page(static_cast<uint32_t>(options.id), page.data(),
                                      options.thresholds.front(), static_cast<uint8_t>(options.engine),
                                      static_cast<uint8_t>(options.status));
      std::vector<uint8_t> bytes(done.header.begin(), done.header.end());
      bytes.insert(bytes.end(), done.payload.begin(), done.payload.end());
      write_file(options.files[1], bytes);
      std::printf("lzo_model: %s: status 0x%02X, %u payload bytes\n", options.files[1].c_str(),
                  done.status, done.length);
      return 0;
    }

    if (verb == "report") return report(options);
    if (verb == "cycles") return cycles(options);
    if (verb == "eight") return eight(options);
    if (verb == "eight-report") return eight_report(options);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "lzo_model: %s\n", error.what());
    return 1;
  }
  return usage();
}
