// Sequential page parser and LZO1X encoder
#include "reach_lzo/model.hpp"
#include "trace.hpp"

#include <stdexcept>
#include <string>

namespace reach_lzo {

bool operator==(const Command& a, const Command& b) {
  return a.literal_start == b.literal_start && a.literal_length == b.literal_length &&
         a.match_length == b.match_length && a.match_distance == b.match_distance &&
         a.last == b.last;
}

uint32_t page_hash(const uint8_t* page, unsigned position) {
  uint32_t v = static_cast<uint32_t>(page[position]) |
               static_cast<uint32_t>(page[position + 1]) << 8 |
               static_cast<uint32_t>(page[position + 2]) << 16 |
               static_cast<uint32_t>(page[position + 3]) << 24;
  return (v ^ (v >> 11) ^ (v >> 21)) & (TABLE_ENTRIES - 1);
}

bool zero_window(const uint8_t* page, unsigned p) {
  if (p < 1) return false;
  for (unsigned i = p - 1; i <= p + 3; ++i)
    if (page[i] != 0) return false;
  return true;
}

std::vector<Command> trace_page(const uint8_t* page, PageStats* stats, std::vector<Step>* steps) {
  std::vector<Command> commands;
  PageStats local;
  std::vector<int> table(TABLE_ENTRIES, -1);
  unsigned literal_start = 0;
  unsigned p = 0;

  auto emit = [&](unsigned match_position, unsigned length, unsigned distance) {
    Command command;
    command.literal_start = static_cast<uint16_t>(literal_start);
    command.literal_length = static_cast<uint16_t>(match_position - literal_start);
    command.match_length = static_cast<uint16_t>(length);
    command.match_distance = static_cast<uint16_t>(distance);
    if (command.literal_length > 0) {
      ++local.literal_runs;
      local.literal_bytes += command.literal_length;
    }
    commands.push_back(command);
  };

  while (p <= LAST_POSITION) {
    // take zero runs without a lookup
    if (zero_window(page, p)) {
      unsigned length = 0;
      while (p + length < PAGE_BYTES && page[p + length] == 0) ++length;
      if (steps) steps->push_back({p, literal_start, StepKind::zero, length, unsigned(commands.size())});
      emit(p, length, 1);
      ++local.zero_runs;
      local.zero_bytes += length;
      p += length;
      literal_start = p;
      continue;
    }

    // look up and insert
    unsigned h = page_hash(page, p);
    int candidate = table[h];
    table[h] = static_cast<int>(p);
    ++local.lookups;
    ++local.inserts;

    bool hit = candidate >= 0;
    for (unsigned i = 0; hit && i < MIN_MATCH; ++i)
      hit = page[candidate + i] == page[p + i];
    if (hit) {
      unsigned length = MIN_MATCH;
      while (p + length < PAGE_BYTES && page[candidate + length] == page[p + length]) ++length;
      if (steps) steps->push_back({p, literal_start, StepKind::match, length, unsigned(commands.size())});
      emit(p, length, p - static_cast<unsigned>(candidate));
      ++local.matches;
      local.match_bytes += length;
      p += length;
      literal_start = p;
    } else {
      if (steps) steps->push_back({p, literal_start, StepKind::miss, 0, unsigned(commands.size())});
      p += 1 + ((p - literal_start) >> 5);
    }
  }

  // emit the final literal run
  emit(PAGE_BYTES, 0, 0);
  commands.back().last = true;
  if (stats) *stats = local;
  return commands;
}

std::vector<Command> parse_page(const uint8_t* page, PageStats* stats) {
  return trace_page(page, stats, nullptr);
}

static void fail(const std::string& what) {
  throw std::invalid_argument("encode_commands: " + what);
}

std::vector<uint8_t> encode_commands(const uint8_t* page, const std::vector<Command>& commands) {
  std::vector<uint8_t> out;
  out.reserve(PAGE_BYTES + 32);
  unsigned position = 0;

  for (size_t index = 0; index < commands.size(); ++index) {
    const Command& command = commands[index];
    unsigned t = command.literal_length;
    if (command.literal_start != position) fail("literal run does not follow the previous match");
    if (index == 0 && t == 0) fail("the first command has no literals");
    if (command.last != (index + 1 == commands.size())) fail("last must mark the final command only");
    if (position + t > PAGE_BYTES) fail("literal run passes the page end");
    if (command.last && (command.match_length || command.match_distance)) fail("final command with a match");

    // write the literal length code
    if (t > 0) {
      if (index == 0 && t <= 238) {
        out.push_back(static_cast<uint8_t>(17 + t));
      } else if (t <= 3) {
        out[out.size() - 2] |= static_cast<uint8_t>(t);
      } else if (t <= 18) {
        out.push_back(static_cast<uint8_t>(t - 3));
      } else {
        out.push_back(0);
        unsigned rest = t - 18;
        for (; rest > 255; rest -= 255) out.push_back(0);
        out.push_back(static_cast<uint8_t>(rest));
      }
      out.insert(out.end(), page + position, page + position + t);
      position += t;
    }
    if (command.last) break;

    // write the match token
    unsigned length = command.match_length;
    unsigned distance = command.match_distance;
    if (length < MIN_MATCH) fail("match shorter than 4");
    if (distance < 1 || distance > MAX_DISTANCE || distance > position) fail("bad match distance");
    if (position + length > PAGE_BYTES) fail("match passes the page end");
    unsigned d1 = distance - 1;
    if (length <= 8 && distance <= 2048) {
      out.push_back(static_cast<uint8_t>(((length - 1) << 5) | ((d1 & 7) << 2)));
      out.push_back(static_cast<uint8_t>(d1 >> 3));
    } else {
      if (length <= 33) {
        out.push_back(static_cast<uint8_t>(32 | (length - 2)));
      } else {
        out.push_back(32);
        unsigned rest = length - 33;
        for (; rest > 255; rest -= 255) out.push_back(0);
        out.push_back(static_cast<uint8_t>(rest));
      }
      out.push_back(static_cast<uint8_t>((d1 & 63) << 2));
      out.push_back(static_cast<uint8_t>(d1 >> 6));
    }
    position += length;
  }

  if (commands.empty() || !commands.back().last) fail("no final command");
  if (position != PAGE_BYTES) fail("commands do not cover the page");

  // append the end marker
  out.push_back(17);
  out.push_back(0);
  out.push_back(0);
  return out;
}

std::vector<uint8_t> compress_page(const uint8_t* page, PageStats* stats) {
  PageStats local;
  std::vector<uint8_t> stream = encode_commands(page, parse_page(page, &local));
  local.stream_length = static_cast<unsigned>(stream.size());
  if (stats) *stats = local;
  return stream;
}

}  // namespace reach_lzo
