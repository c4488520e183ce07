// Host link model and completion checker
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace tb {

using Time = int64_t;  // femtoseconds
constexpr Time PS = 1000;
constexpr Time NS = 1000 * PS;
constexpr Time US = 1000 * NS;

double to_us(Time t);

// Checks report here, and the run ends with the totals.
struct Report {
  unsigned passed = 0;
  unsigned failed = 0;
  void pass() { ++passed; }
  void fail(Time now, const std::string& message);
};

extern Report report;

enum class Corruption { none, header_crc, payload, start_word, end_code, start_type, opcode, buffer_parity };

struct Page {
  uint32_t id = 0;
  std::string kind;
  std::vector<uint8_t> bytes;
  Corruption corruption = Corruption::none;

  // what the host saw
  enum class State { queued, sending, outstanding, completed, failed } state = State::queued;
  Time start_time = -1;
  Time header_time = -1;
  Time last_byte_time = -1;
  Time done_time = -1;
  int engine = -1;
  uint8_t status = 0;
  unsigned length = 0;

  // outcomes a scenario allows
  bool may_cut = false;
  bool may_lose = false;
  bool timed_out = false;
};

struct ThresholdWrite {
  Time start;
  Time settled;
  unsigned before;
  unsigned after;
};

struct ClassTotals {
  unsigned sent = 0;
  unsigned completed = 0;
  unsigned raw = 0;
  unsigned failed = 0;
  uint64_t bytes_out = 0;
  double latency_sum_us = 0.0;
  double latency_max_us = 0.0;
  uint32_t slowest_id = 0;
  double service_sum_cycles = 0.0;
  unsigned service_pages = 0;
};

class HostLink {
 public:
  explicit HostLink(uint64_t seed);

  // pages and pacing
  uint32_t queue_page(const std::vector<uint8_t>& bytes, const std::string& kind,
                      Corruption corruption = Corruption::none);
  void set_pacing(Time interval) { pacing_ = interval; }
  void set_paused(bool paused) { paused_ = paused; }
  void set_xon(bool xon) { xon_ = xon; }
  void set_credit_hold(Time hold) { credit_hold_ = hold; }
  void send_bad_idle(unsigned count) { bad_idle_words_ += count; }
  void hold_unlocked(bool hold) { hold_unlocked_ = hold; }
  void set_unlocked_period(unsigned words) { unlocked_period_ = words; }
  unsigned bad_idle_pending() const { return bad_idle_words_; }
  bool xoff_sent() const { return !xon_sent_; }
  size_t frame_position() const { return frame_position_ < frame_.size() ? frame_position_ : 0; }

  // transmit side, one 40-bit word per call
  uint64_t next_word(Time now);

  // receive side, one bit per lane on every forwarded clock edge
  void receive_bits(unsigned lane_bits, Time now);

  // link events seen or caused by the scenario
  void host_clock_stopped(Time now);
  void allow_cut(Time from);
  void allow_loss_of_outstanding();
  void expect_disturbance(Time until) { disturbance_until_ = until; }

  // threshold history for the checker
  void threshold_write(Time start, Time settled, unsigned before, unsigned after);
  unsigned threshold_now() const { return threshold_; }

  // state for scenarios
  bool link_up() const { return state_ == State::up; }
  unsigned queued() const { return unsigned(send_queue_.size()); }
  unsigned outstanding() const;
  unsigned completed() const { return completed_count_; }
  unsigned failed_pages() const { return failed_count_; }
  unsigned link_ups() const { return link_ups_; }
  unsigned sent_pages() const { return sent_total_; }
  Time last_link_up() const { return last_link_up_; }
  void check_timeouts(Time now, Time limit);
  void print_progress(Time now) const;
  void print_summary(Time now, double core_mhz) const;
  const std::map<std::string, ClassTotals>& totals() const { return totals_; }
  const std::map<std::string, std::set<int>>& engines_by_class() const { return engines_; }
  unsigned raw_completions() const;
  uint64_t payload_bytes() const;
  const Page* find_page(uint32_t id) const;
  double completion_rate() const;

  // checker self-test: corrupt one payload byte of this completion
  unsigned corrupt_completion = 0;

 private:
  enum class State { training, wait_linkup, wait_resync, up };

  // transmit
  uint64_t training_word(bool locked);
  void start_frame(Time now);
  bool may_send(Time now) const;

  // receive
  void receive_word(uint64_t word, Time now);
  void link_event(Time now, const char* why);
  void finish_completion(Time now);
  void finish_resync(Time now);
  void check_completion(Page& page, const std::vector<uint8_t>& header,
                        const std::vector<uint8_t>& payload, bool end_good, Time now);
  std::vector<unsigned> thresholds_for(const Page& page) const;

  std::mt19937_64 random_;
  State state_ = State::training;

  // pages
  std::deque<uint32_t> send_queue_;
  std::map<uint32_t, Page> pages_;
  uint32_t next_id_;
  unsigned completed_count_ = 0;
  unsigned failed_count_ = 0;
  unsigned sent_total_ = 0;
  std::map<std::string, ClassTotals> totals_;
  std::map<int, Time> engine_free_;
  std::map<std::string, std::set<int>> engines_;

  // transmit state
  std::vector<uint64_t> frame_;
  size_t frame_position_ = 0;
  uint32_t frame_page_ = 0;
  unsigned training_sequence_ = 0;
  unsigned locked_words_sent_ = 0;
  bool hold_unlocked_ = false;
  unsigned unlocked_period_ = 0;
  bool xon_ = true;
  Time xoff_since_ = -1;
  bool xon_sent_ = true;
  bool paused_ = false;
  Time pacing_ = 0;
  Time next_start_ = 0;
  Time credit_hold_ = 0;
  Time credit_seen_ = -1;
  unsigned bad_idle_words_ = 0;

  // credits
  bool counts_valid_ = false;
  unsigned credit_count_ = 0;
  unsigned sent_count_ = 0;

  // receive alignment
  std::vector<uint32_t> lane_history_;
  uint64_t bit_index_ = 0;
  int phase_ = -1;
  unsigned bad_alignment_words_ = 0;
  bool rx_trained_ = false;
  unsigned good_training_ = 0;
  int last_sequence_ = -1;
  unsigned sequence_breaks_ = 0;
  bool device_locked_ = false;
  Time disturbance_until_ = 0;
  unsigned illegal_words_ = 0;

  // receive framing
  enum class RxFrame { none, completion, resync } rx_frame_ = RxFrame::none;
  std::vector<uint8_t> rx_bytes_;
  size_t rx_expected_bytes_ = 0;
  std::vector<uint32_t> resync_ids_;
  std::vector<uint8_t> resync_bytes_;
  uint64_t end_word_ = 0;
  unsigned completion_frames_ = 0;
  unsigned two_threshold_pages_ = 0;
  Time first_completion_ = -1;
  Time last_completion_ = -1;

  // threshold
  unsigned threshold_ = 3584;
  std::vector<ThresholdWrite> threshold_writes_;

  // link history
  unsigned link_ups_ = 0;
  Time last_link_up_ = -1;
};

}  // namespace tb
