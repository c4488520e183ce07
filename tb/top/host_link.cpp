// Host link model and completion checker
#include "host_link.hpp"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>

#include "reach_lzo/decoder.hpp"
#include "reach_lzo/model.hpp"

namespace tb {

Report report;

double to_us(Time t) { return double(t) / double(US); }

void Report::fail(Time now, const std::string& message) {
  ++failed;
  std::printf("FAIL t=%.3f us: %s\n", to_us(now), message.c_str());
  std::fflush(stdout);
  if (failed >= 20) {
    std::printf("stopping after %u failures\n%u passed, %u failed\n", failed, passed, failed);
    std::exit(1);
  }
}

namespace {

constexpr uint64_t NIBBLE_REPEAT = 0x1111111111ull;

uint8_t word_byte(uint64_t word, unsigned index) { return uint8_t(word >> (8 * index)); }
uint8_t word_code(uint64_t word) { return uint8_t(word >> 32); }
uint32_t word_payload(uint64_t word) { return uint32_t(word >> 8) & 0xFFFFFF; }

bool is_training(uint64_t word) { return word == (word & 0xF) * NIBBLE_REPEAT; }

std::string hex_bytes(const std::vector<uint8_t>& bytes, size_t from, size_t count) {
  std::string text;
  char buffer[4];
  for (size_t i = from; i < bytes.size() && i < from + count; ++i) {
    std::snprintf(buffer, sizeof buffer, "%02x", bytes[i]);
    text += buffer;
  }
  return text;
}

}  // namespace

HostLink::HostLink(uint64_t seed)
    : random_(seed), next_id_(uint32_t(0x10000 + (seed & 0xFF) * 0x1000)), lane_history_(10, 0) {}

// ---------------------------------------------------------------- pages

uint32_t HostLink::queue_page(const std::vector<uint8_t>& bytes, const std::string& kind,
                              Corruption corruption) {
  Page page;
  page.id = next_id_++;
  page.kind = kind;
  page.bytes = bytes;
  page.corruption = corruption;
  if (corruption == Corruption::header_crc || corruption == Corruption::start_word ||
      corruption == Corruption::start_type)
    page.may_lose = true;
  if (corruption == Corruption::end_code) page.may_cut = true;
  pages_[page.id] = page;
  send_queue_.push_back(page.id);
  return page.id;
}

unsigned HostLink::outstanding() const {
  unsigned count = 0;
  for (const auto& entry : pages_)
    if (entry.second.state == Page::State::sending || entry.second.state == Page::State::outstanding)
      ++count;
  return count;
}

uint64_t HostLink::payload_bytes() const {
  uint64_t bytes = 0;
  for (const auto& entry : totals_) bytes += entry.second.bytes_out;
  return bytes;
}

const Page* HostLink::find_page(uint32_t id) const {
  auto found = pages_.find(id);
  return found == pages_.end() ? nullptr : &found->second;
}

unsigned HostLink::raw_completions() const {
  unsigned count = 0;
  for (const auto& entry : totals_) count += entry.second.raw;
  return count;
}

void HostLink::threshold_write(Time start, Time settled, unsigned before, unsigned after) {
  threshold_writes_.push_back({start, settled, before, after});
  threshold_ = after;
}

std::vector<unsigned> HostLink::thresholds_for(const Page& page) const {
  Time header = page.header_time >= 0 ? page.header_time : page.start_time;
  std::vector<unsigned> values{reach_lzo::THRESHOLD_RESET};
  for (const auto& write : threshold_writes_) {
    if (header >= write.settled) {
      values = {write.after};
    } else if (header >= write.start) {
      values = {write.before, write.after};
      break;
    } else {
      break;
    }
  }
  return values;
}

void HostLink::allow_cut(Time from) {
  for (auto& entry : pages_) {
    Page& page = entry.second;
    if (page.state == Page::State::sending ||
        (page.state == Page::State::outstanding && page.last_byte_time >= from))
      page.may_cut = true;
  }
}

void HostLink::allow_loss_of_outstanding() {
  for (auto& entry : pages_) {
    Page& page = entry.second;
    if (page.state == Page::State::sending || page.state == Page::State::outstanding) {
      page.may_cut = true;
      page.may_lose = true;
    }
  }
}

void HostLink::host_clock_stopped(Time now) { allow_cut(now - 300 * NS); }

// ---------------------------------------------------------------- transmit

uint64_t HostLink::training_word(bool locked) {
  uint64_t nibble = (locked ? 8u : 0u) | (training_sequence_ & 7u);
  ++training_sequence_;
  return nibble * NIBBLE_REPEAT;
}

bool HostLink::may_send(Time now) const {
  if (paused_ || send_queue_.empty() || !counts_valid_) return false;
  if (now < next_start_) return false;
  unsigned available = (credit_count_ - sent_count_) & 0xFFF;
  if (available == 0 || available > 16) return false;
  if (credit_hold_ > 0 && now - credit_seen_ < credit_hold_) return false;
  return true;
}

void HostLink::start_frame(Time now) {
  uint32_t id = send_queue_.front();
  send_queue_.pop_front();
  Page& page = pages_[id];
  frame_ = reach_lzo::request_frame(id, page.bytes.data());
  frame_position_ = 0;
  frame_page_ = id;

  // apply the planned fault
  switch (page.corruption) {
    case Corruption::header_crc:
      frame_[3] ^= 1ull << 32;
      break;
    case Corruption::payload:
      frame_[1 + (16 + 100) / 5] ^= 1ull << (8 * ((16 + 100) % 5));
      page.bytes[100] ^= 1;
      break;
    case Corruption::start_word:
      frame_[0] ^= 1ull << 36;
      break;
    case Corruption::end_code:
      frame_.back() = (frame_.back() & 0xFFFFFFFFull) | (uint64_t(0xE5) << 32);
      break;
    case Corruption::start_type:
      frame_[0] = reach_lzo::control_word(reach_lzo::CODE_START, reach_lzo::FRAME_COMPLETION);
      break;
    case Corruption::opcode: {
      // header bytes 0 to 15 fill words 1 to 4, five bytes a word
      std::vector<uint8_t> header(16);
      for (unsigned index = 0; index < 16; ++index) header[index] = word_byte(frame_[1 + index / 5], index % 5);
      header[4] = 0x07;
      uint16_t crc = reach_lzo::crc16_ccitt(header.data(), 14);
      header[14] = uint8_t(crc);
      header[15] = uint8_t(crc >> 8);
      for (unsigned index = 0; index < 16; ++index) {
        uint64_t& word = frame_[1 + index / 5];
        unsigned shift = 8 * (index % 5);
        word = (word & ~(0xFFull << shift)) | (uint64_t(header[index]) << shift);
      }
      break;
    }
    case Corruption::buffer_parity:
    case Corruption::none:
      break;
  }

  page.state = Page::State::sending;
  page.start_time = now;
  sent_count_ = (sent_count_ + 1) & 0xFFF;
  ++sent_total_;
  ++totals_[page.kind].sent;
  if (pacing_ > 0) next_start_ = (next_start_ == 0 ? now : next_start_) + pacing_;
}

uint64_t HostLink::next_word(Time now) {
  if (state_ == State::training) {
    // Scenarios can hold the locked bit at 0, or drop it for the last word of
    // every period, while the sequence runs on.
    bool locked = rx_trained_ && !hold_unlocked_;
    if (unlocked_period_ > 0 && training_sequence_ % unlocked_period_ == unlocked_period_ - 1) locked = false;
    uint64_t word = training_word(locked);
    if (locked) ++locked_words_sent_;
    else locked_words_sent_ = 0;

    // Keep sending locked training words for a while after both ends are
    // trained, so the device sees the lock before the words stop.
    if (rx_trained_ && device_locked_ && locked_words_sent_ >= 32) state_ = State::wait_linkup;
    return word;
  }

  if (frame_position_ < frame_.size()) {
    uint64_t word = frame_[frame_position_++];
    Page& page = pages_[frame_page_];
    if (frame_position_ == 5) page.header_time = now;
    if (frame_position_ == frame_.size() - 1) page.last_byte_time = now;
    if (frame_position_ == frame_.size()) page.state = Page::State::outstanding;
    return word;
  }

  // an XON change goes out in an idle word before the next frame
  if (state_ == State::up && xon_sent_ == xon_ && may_send(now)) {
    start_frame(now);
    return next_word(now);
  }
  if (xon_sent_ && !xon_) xoff_since_ = now;
  xon_sent_ = xon_;
  uint64_t idle = reach_lzo::control_word(reach_lzo::CODE_IDLE, xon_ ? 1u : 0u);
  if (state_ == State::up && bad_idle_words_ > 0) {
    --bad_idle_words_;
    return idle ^ 1u;
  }
  return idle;
}

// ---------------------------------------------------------------- receive

void HostLink::receive_bits(unsigned lane_bits, Time now) {
  for (unsigned lane = 0; lane < 10; ++lane)
    lane_history_[lane] = (lane_history_[lane] << 1) | ((lane_bits >> lane) & 1u);
  uint64_t index = bit_index_++;

  // find the nibble boundary from training words
  if (phase_ < 0) {
    if (index < 32) return;
    uint32_t history = lane_history_[0];
    for (unsigned lane = 1; lane < 10; ++lane)
      if (lane_history_[lane] != history) return;
    int previous = -1;
    unsigned lock_bit = 2;
    for (int nibble_index = 7; nibble_index >= 0; --nibble_index) {
      uint32_t bits = (history >> (4 * nibble_index)) & 0xF;
      unsigned nibble = ((bits >> 3) & 1) | ((bits >> 1) & 2) | ((bits << 1) & 4) | ((bits << 3) & 8);
      if (lock_bit == 2) lock_bit = nibble >> 3;
      if (nibble >> 3 != lock_bit) return;
      if (previous >= 0 && (nibble & 7) != ((unsigned(previous) + 1) & 7)) return;
      previous = int(nibble & 7);
    }
    phase_ = int(index & 3);
    std::printf("t=%.3f us host: transmit lanes aligned at bit phase %d\n", to_us(now), phase_);
    return;
  }
  if (int(index & 3) != phase_) return;

  // assemble the word, bit 4i of lane i first in time
  uint64_t word = 0;
  for (unsigned lane = 0; lane < 10; ++lane) {
    uint32_t bits = lane_history_[lane] & 0xF;
    uint64_t nibble = ((bits >> 3) & 1) | ((bits >> 1) & 2) | ((bits << 1) & 4) | ((bits << 3) & 8);
    word |= nibble << (4 * lane);
  }
  receive_word(word, now);
}

void HostLink::link_event(Time now, const char* why) {
  std::printf("t=%.3f us host: link event, %s\n", to_us(now), why);
  if (frame_position_ < frame_.size()) {
    pages_[frame_page_].may_cut = true;
    frame_.clear();
    frame_position_ = 0;
  }

  // The device saw the event up to a microsecond earlier than the host does.
  allow_cut(now - 1 * US);
  state_ = State::training;
  rx_trained_ = false;
  good_training_ = 0;
  locked_words_sent_ = 0;
  counts_valid_ = false;
  rx_frame_ = RxFrame::none;
}

void HostLink::receive_word(uint64_t word, Time now) {
  // completion frame body
  if (rx_frame_ == RxFrame::completion) {
    if (rx_expected_bytes_ == 0 || rx_bytes_.size() < rx_expected_bytes_) {
      for (unsigned index = 0; index < 5; ++index) rx_bytes_.push_back(word_byte(word, index));
      if (rx_expected_bytes_ == 0 && rx_bytes_.size() >= 16) {
        unsigned length = rx_bytes_[6] | (unsigned(rx_bytes_[7]) << 8);
        if (length > 4096) {
          rx_frame_ = RxFrame::none;
          if (!is_training(word)) {
            report.fail(now, "completion header length " + std::to_string(length) + " above 4096");
            return;
          }
          std::printf("t=%.3f us host: completion frame cut by training words\n", to_us(now));
        } else {
          rx_expected_bytes_ = 16 + length;
          return;
        }
      } else {
        return;
      }
    } else {
      rx_frame_ = RxFrame::none;
      if (!is_training(word)) {
        end_word_ = word;
        finish_completion(now);
        return;
      }
      std::printf("t=%.3f us host: completion frame cut by training words\n", to_us(now));
    }
  }

  // resync frame body
  if (rx_frame_ == RxFrame::resync) {
    uint8_t code = word_code(word);
    if (code == reach_lzo::CODE_ENTRY) {
      resync_ids_.push_back(uint32_t(word));
      for (unsigned index = 0; index < 5; ++index) resync_bytes_.push_back(word_byte(word, index));
      return;
    }
    if (code == reach_lzo::CODE_END_OK || code == reach_lzo::CODE_END_ERROR) {
      end_word_ = word;
      finish_resync(now);
      rx_frame_ = RxFrame::none;
      return;
    }
    rx_frame_ = RxFrame::none;
    if (!is_training(word)) {
      report.fail(now, "word " + std::to_string(word) + " inside a resync frame");
      return;
    }
    std::printf("t=%.3f us host: resync frame cut by training words\n", to_us(now));
  }

  // training words, recognized only outside frames
  if (is_training(word)) {
    illegal_words_ = 0;
    unsigned nibble = unsigned(word & 0xF);
    if (state_ == State::up || state_ == State::wait_resync) link_event(now, "device sends training words");
    if (state_ == State::wait_linkup && !(nibble & 8)) state_ = State::training;
    int sequence = int(nibble & 7);
    if (last_sequence_ >= 0 && sequence == ((last_sequence_ + 1) & 7)) {
      ++good_training_;
      sequence_breaks_ = 0;
    } else {
      good_training_ = 1;
      if (last_sequence_ >= 0 && ++sequence_breaks_ >= 4) {
        // A transmit reset can move the nibble boundary, which leaves the
        // words looking like training words that never count up.
        std::printf("t=%.3f us host: training words out of sequence, realigning\n", to_us(now));
        phase_ = -1;
        sequence_breaks_ = 0;
        last_sequence_ = -1;
        return;
      }
    }
    last_sequence_ = sequence;
    if (good_training_ >= 16 && !rx_trained_) {
      rx_trained_ = true;
      std::printf("t=%.3f us host: receiver trained\n", to_us(now));
    }
    device_locked_ = (nibble & 8) != 0;
    return;
  }
  last_sequence_ = -1;

  // control words outside frames
  if (!reach_lzo::control_word_ok(word)) {
    if (now < disturbance_until_) {
      if (++illegal_words_ >= 4) {
        phase_ = -1;
        illegal_words_ = 0;
        if (state_ != State::training) link_event(now, "transmit lanes lost alignment");
      }
      return;
    }
    char text[96];
    std::snprintf(text, sizeof text, "illegal word %010" PRIx64 " from the device outside a frame", word);
    report.fail(now, text);
    return;
  }
  illegal_words_ = 0;
  uint8_t code = word_code(word);
  uint32_t payload = word_payload(word);
  switch (code) {
    case reach_lzo::CODE_IDLE: {
      if (!counts_valid_) return;
      unsigned credit = payload & 0xFFF;
      if (credit != credit_count_) credit_seen_ = now;
      credit_count_ = credit;
      unsigned available = (credit_count_ - sent_count_) & 0xFFF;
      if (available > 16) {
        report.fail(now, "credit count " + std::to_string(credit_count_) + " is " +
                             std::to_string(available) + " ahead of pages sent, above 16 slots");
        counts_valid_ = false;
      }
      return;
    }
    case reach_lzo::CODE_LINKUP: {
      credit_count_ = payload & 0xFFF;
      sent_count_ = (payload >> 12) & 0xFFF;
      counts_valid_ = true;
      credit_seen_ = now;
      state_ = State::wait_resync;
      std::printf("t=%.3f us host: LINKUP credits %u accepted headers %u\n", to_us(now),
                  credit_count_, sent_count_);
      return;
    }
    case reach_lzo::CODE_START: {
      unsigned type = payload & 0xFF;
      if (type == reach_lzo::FRAME_COMPLETION) {
        if (state_ != State::up) report.fail(now, "completion frame before the resync frame");
        if (!xon_sent_ && now - xoff_since_ > 1 * US) report.fail(now, "completion frame started under XOFF");
        rx_frame_ = RxFrame::completion;
        rx_bytes_.clear();
        rx_expected_bytes_ = 0;
        return;
      }
      if (type == reach_lzo::FRAME_RESYNC) {
        if (state_ != State::wait_resync) report.fail(now, "resync frame without LINKUP");
        rx_frame_ = RxFrame::resync;
        resync_ids_.clear();
        resync_bytes_.clear();
        return;
      }
      report.fail(now, "START word with frame type " + std::to_string(type) + " from the device");
      return;
    }
    default: {
      char text[80];
      std::snprintf(text, sizeof text, "unexpected control code 0x%02x from the device", code);
      report.fail(now, text);
    }
  }
}

void HostLink::finish_resync(Time now) {
  uint32_t crc = reach_lzo::crc32(resync_bytes_.data(), resync_bytes_.size());
  if (word_code(end_word_) != reach_lzo::CODE_END_OK || uint32_t(end_word_) != crc) {
    char text[128];
    std::snprintf(text, sizeof text, "resync end word %010" PRIx64 ", expected code e0 and CRC-32 %08x",
                  end_word_, crc);
    report.fail(now, text);
  }
  std::set<uint32_t> listed(resync_ids_.begin(), resync_ids_.end());
  for (uint32_t id : listed) {
    auto found = pages_.find(id);
    if (found == pages_.end() || (found->second.state != Page::State::sending &&
                                  found->second.state != Page::State::outstanding)) {
      report.fail(now, "resync lists page " + std::to_string(id) + ", which is not outstanding");
      continue;
    }
    if (found->second.corruption == Corruption::header_crc ||
        found->second.corruption == Corruption::start_word ||
        found->second.corruption == Corruption::start_type)
      report.fail(now, "resync lists page " + std::to_string(id) + ", whose request was malformed");
  }
  unsigned dropped = 0;
  for (auto& entry : pages_) {
    Page& page = entry.second;
    if (page.state != Page::State::sending && page.state != Page::State::outstanding) continue;
    if (listed.count(page.id)) continue;
    if (page.may_lose || page.may_cut) {
      page.state = Page::State::failed;
      page.done_time = now;
      ++failed_count_;
      ++totals_[page.kind].failed;
      ++dropped;
      report.pass();
    } else {
      page.state = Page::State::failed;
      report.fail(now, "resync dropped page " + std::to_string(page.id) + " (" + page.kind +
                           "), which was fully sent before the link event");
    }
  }
  if (frame_position_ < frame_.size()) {
    frame_.clear();
    frame_position_ = 0;
  }
  state_ = State::up;
  ++link_ups_;
  last_link_up_ = now;
  std::printf("t=%.3f us host: resync lists %zu pages, %u failed by the host, link up\n", to_us(now),
              listed.size(), dropped);
}

void HostLink::finish_completion(Time now) {
  std::vector<uint8_t> header(rx_bytes_.begin(), rx_bytes_.begin() + 16);
  std::vector<uint8_t> payload(rx_bytes_.begin() + 16, rx_bytes_.begin() + rx_expected_bytes_);
  for (size_t index = rx_expected_bytes_; index < rx_bytes_.size(); ++index)
    if (rx_bytes_[index] != 0) {
      report.fail(now, "nonzero padding after a completion payload");
      break;
    }

  // corrupt one byte and mend the end word, so only the content checks can see it
  if (++completion_frames_ == corrupt_completion && !payload.empty()) {
    payload[payload.size() / 2] ^= 0x40;
    end_word_ = (end_word_ & ~0xFFFFFFFFull) | reach_lzo::crc32(payload.data(), payload.size());
    std::printf("t=%.3f us host: payload byte %zu of completion %u corrupted on purpose\n", to_us(now),
                payload.size() / 2, completion_frames_);
  }

  // frame checks
  uint16_t header_crc = reach_lzo::crc16_ccitt(header.data(), 14);
  if ((header[14] | (header[15] << 8)) != header_crc) {
    report.fail(now, "completion header CRC-16 mismatch, header " + hex_bytes(header, 0, 16));
    return;
  }
  uint32_t payload_crc = reach_lzo::crc32(payload.data(), payload.size());
  bool end_good = word_code(end_word_) == reach_lzo::CODE_END_OK;
  if (!end_good && word_code(end_word_) != reach_lzo::CODE_END_ERROR) {
    report.fail(now, "completion end word code is not e0 or e1");
    return;
  }
  if (uint32_t(end_word_) != payload_crc) {
    report.fail(now, "completion end word CRC-32 mismatch for page " +
                         std::to_string(header[0] | header[1] << 8 | header[2] << 16 | uint32_t(header[3]) << 24));
    return;
  }

  // find the page
  uint32_t id = header[0] | (header[1] << 8) | (header[2] << 16) | (uint32_t(header[3]) << 24);
  auto found = pages_.find(id);
  if (found == pages_.end()) {
    report.fail(now, "completion for unknown page " + std::to_string(id));
    return;
  }
  Page& page = found->second;
  if (page.state == Page::State::completed) {
    report.fail(now, "duplicate completion for page " + std::to_string(id));
    return;
  }
  if (page.state == Page::State::failed) {
    report.fail(now, "completion for page " + std::to_string(id) +
                         (page.timed_out ? " after its time-out" : " that the resync dropped"));
    return;
  }
  if (page.state == Page::State::queued) {
    report.fail(now, "completion for page " + std::to_string(id) + " that was never sent");
    return;
  }
  check_completion(page, header, payload, end_good, now);
}

void HostLink::check_completion(Page& page, const std::vector<uint8_t>& header,
                                const std::vector<uint8_t>& payload, bool end_good, Time now) {
  std::string name = "page " + std::to_string(page.id) + " (" + page.kind + ")";
  page.state = Page::State::completed;
  page.done_time = now;
  ++completed_count_;
  unsigned engine = header[5];
  uint8_t status = header[4];
  page.engine = int(engine);
  page.status = status;
  page.length = payload.size();

  if (engine > 7) {
    report.fail(now, name + ": engine number " + std::to_string(engine));
    return;
  }
  if (!end_good) {
    report.fail(now, name + ": end code e1 (error found while the payload was sent)");
    return;
  }

  // status against what the scenario allows
  bool status_ok = false;
  if (status == reach_lzo::STATUS_COMPRESSED || status == reach_lzo::STATUS_RAW)
    status_ok = page.corruption == Corruption::none;
  else if (status == reach_lzo::STATUS_PARITY)
    status_ok = page.corruption == Corruption::buffer_parity;
  else if (status == reach_lzo::STATUS_BAD_OPCODE)
    status_ok = page.corruption == Corruption::opcode;
  else if (status == reach_lzo::STATUS_LINK_CRC)
    status_ok = page.corruption == Corruption::payload || page.may_cut;
  else if (status == reach_lzo::STATUS_LINK_LOST)
    status_ok = page.may_cut;
  if (!status_ok) {
    char text[64];
    std::snprintf(text, sizeof text, ": unexpected status 0x%02x", status);
    report.fail(now, name + text);
    return;
  }

  // header and payload against the model
  if (status == reach_lzo::STATUS_LINK_LOST) {
    uint32_t crc = header[8] | (header[9] << 8) | (header[10] << 16) | (uint32_t(header[11]) << 24);
    auto expected = reach_lzo::completion_header(page.id, status, uint8_t(engine), 0, crc);
    if (!payload.empty() || !std::equal(expected.begin(), expected.end(), header.begin())) {
      report.fail(now, name + ": malformed 0x12 completion, header " + hex_bytes(header, 0, 16));
      return;
    }
  } else {
    uint8_t receive_status = status >= 0x10 ? status : 0;
    bool matched = false;
    std::string detail;
    std::vector<unsigned> thresholds = thresholds_for(page);
    if (thresholds.size() > 1) ++two_threshold_pages_;
    for (unsigned threshold : thresholds) {
      auto expected = reach_lzo::complete_page(page.id, page.bytes.data(), threshold, uint8_t(engine),
                                               receive_status);
      bool same_header = std::equal(expected.header.begin(), expected.header.end(), header.begin());
      if (same_header && expected.payload == payload) {
        matched = true;
        break;
      }
      size_t first = 0;
      while (first < payload.size() && first < expected.payload.size() &&
             payload[first] == expected.payload[first])
        ++first;
      char text[200];
      std::snprintf(text, sizeof text,
                    " [threshold %u: expected status 0x%02x length %u, got 0x%02x length %zu, "
                    "header %s, first payload difference at byte %zu]",
                    threshold, expected.status, expected.length, status, payload.size(),
                    same_header ? "same" : "differs", first);
      detail += text;
    }
    if (!matched) {
      report.fail(now, name + ": completion differs from the model" + detail + " header " +
                           hex_bytes(header, 0, 16));
      return;
    }
  }

  // decode compressed payloads independently
  if (status == reach_lzo::STATUS_COMPRESSED) {
    std::vector<uint8_t> page_out(4096);
    auto result = reach_lzo::decode(payload.data(), payload.size(), page_out.data(), page_out.size());
    if (!result.ok() || result.output_length != 4096 || page_out != page.bytes) {
      report.fail(now, name + ": decoder round trip failed: " + result.message);
      return;
    }
  }
  report.pass();

  // statistics
  ClassTotals& totals = totals_[page.kind];
  ++totals.completed;
  engines_[page.kind].insert(int(engine));
  if (status == reach_lzo::STATUS_RAW) ++totals.raw;
  totals.bytes_out += payload.size();
  if (page.last_byte_time >= 0) {
    double latency = to_us(now - page.last_byte_time);
    totals.latency_sum_us += latency;
    if (latency > totals.latency_max_us) {
      totals.latency_max_us = latency;
      totals.slowest_id = page.id;
    }
    Time busy_from = std::max(engine_free_.count(int(engine)) ? engine_free_[int(engine)] : 0,
                              page.last_byte_time);
    totals.service_sum_cycles += to_us(now - busy_from) * 75.0;
    ++totals.service_pages;
  }
  engine_free_[int(engine)] = now;
  if (first_completion_ < 0) first_completion_ = now;
  last_completion_ = now;
}

double HostLink::completion_rate() const {
  if (completed_count_ < 2 || last_completion_ <= first_completion_) return 0.0;
  return double(completed_count_ - 1) / (to_us(last_completion_ - first_completion_) * 1e-6);
}

// ---------------------------------------------------------------- reports

void HostLink::check_timeouts(Time now, Time limit) {
  for (auto& entry : pages_) {
    Page& page = entry.second;
    if (page.state != Page::State::sending && page.state != Page::State::outstanding) continue;
    Time since = page.last_byte_time >= 0 ? page.last_byte_time : page.start_time;
    if (since >= 0 && now - since > limit) {
      page.state = Page::State::failed;
      report.fail(now, "time-out: no completion for page " + std::to_string(page.id) + " (" +
                           page.kind + ") after " + std::to_string(to_us(now - since)) + " us");
    }
  }
}

void HostLink::print_progress(Time now) const {
  static const char* names[] = {"training", "wait-linkup", "wait-resync", "up"};
  std::printf("t=%.1f us link=%s sent=%u completed=%u failed=%u queued=%zu |", to_us(now),
              names[int(state_)], sent_total_, completed_count_, failed_count_, send_queue_.size());
  for (const auto& entry : totals_)
    std::printf(" %s %u/%u", entry.first.c_str(), entry.second.completed, entry.second.sent);
  std::printf("\n");
  std::fflush(stdout);
}

void HostLink::print_summary(Time now, double core_mhz) const {
  std::printf("summary at t=%.1f us: %u pages sent, %u completed, %u failed by resync\n", to_us(now),
              sent_total_, completed_count_, failed_count_);
  if (two_threshold_pages_)
    std::printf("%u pages had their header sent while a threshold write settled and were checked "
                "against both values\n", two_threshold_pages_);
  std::printf("latency runs from the last request byte to the completion's end word; bytes/cyc is 4096\n"
              "over the core cycles between an engine's completions, counted from the later page's\n"
              "last byte, so it includes waits for the link and understates the engine's own rate\n");
  std::printf("%-10s %6s %9s %5s %6s %9s %9s %10s %11s\n", "class", "sent", "completed", "raw",
              "ratio", "mean(us)", "max(us)", "slowest", "bytes/cyc");
  for (const auto& entry : totals_) {
    const ClassTotals& totals = entry.second;
    double ratio = totals.completed ? double(totals.bytes_out) / (4096.0 * totals.completed) : 0.0;
    double mean = totals.service_pages ? totals.latency_sum_us / totals.service_pages : 0.0;
    double cycles = totals.service_pages ? totals.service_sum_cycles / totals.service_pages : 0.0;
    double bytes_per_cycle = cycles > 0 ? 4096.0 / cycles * (core_mhz / 75.0) : 0.0;
    std::printf("%-10s %6u %9u %5u %6.3f %9.2f %9.2f %10u %11.3f\n", entry.first.c_str(), totals.sent,
                totals.completed, totals.raw, ratio, mean, totals.latency_max_us, totals.slowest_id,
                bytes_per_cycle);
  }
}

}  // namespace tb
