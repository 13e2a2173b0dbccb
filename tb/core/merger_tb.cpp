// Merger testbench: 28 scripted lane ports, an event FIFO model and a record
// checker. Each scenario builds its lanes and the events it expects.
#include "Vmerger.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int kLanes = 28;

struct Item {
  bool gap = false;
  uint32_t tag = 0;       // fragment tag, or A for a gap record
  uint32_t gap_end = 0;   // B
  uint64_t word = 0;
  std::vector<uint64_t> hits;
  uint64_t visible_at = 0;
};

struct Lane {
  std::deque<Item> items;
  bool head_valid = false;
  Item head;
  std::deque<uint64_t> hits;
  int load_wait = 0;
  int refresh_latency = 2;
  double hit_stall = 0.0;
  bool stream_shown = false;
  bool out_valid = false;
  uint64_t out_word = 0;
  uint32_t watermark = 0;
  bool up = true;
  std::map<uint64_t, uint32_t> watermark_at;
  std::map<uint64_t, bool> up_at;
  std::vector<std::pair<uint32_t, uint32_t>> gaps;
};

uint64_t header_word(uint32_t tag, int hits, int lane, int flags, int status) {
  return (uint64_t(1) << 46) | (uint64_t(tag & 0xFFFF) << 30) | (uint64_t(hits & 0xFF) << 22) |
         (uint64_t(lane & 0x1F) << 17) | (uint64_t(flags & 0x1F) << 12) | uint64_t(status & 0xFFF);
}

uint64_t hit_word(uint64_t content) { return (uint64_t(2) << 46) | (content & ((uint64_t(1) << 46) - 1)); }

struct Event {
  uint8_t flags = 0;
  uint32_t tag = 0;
  uint32_t mask = 0;
  std::vector<uint64_t> words;
};

struct Entry {
  uint64_t data;
  bool commit;
  uint64_t cycle;
};

void set_bits(uint32_t* wide, int position, int width, uint64_t value) {
  for (int b = 0; b < width; b++) {
    int bit = position + b;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> b) & 1)
      wide[bit / 32] |= mask;
    else
      wide[bit / 32] &= ~mask;
  }
}

class Bench {
 public:
  Bench() : rng(1) {}

  Vmerger dut;
  Lane lanes[kLanes];
  std::mt19937_64 rng;
  uint64_t cycle = 0;
  std::vector<Entry> entries;
  int fifo_capacity = 16384;
  int fifo_used = 0;
  double drain_rate = 1.0;
  bool drain_stopped = false;
  double drain_credit = 0.0;
  uint32_t stall_limit = 80000;
  bool clear_missing = false;
  std::vector<uint64_t> taken_hits;
  uint64_t last_ready[kLanes] = {};
  uint64_t closest_repop = UINT64_MAX;
  std::vector<std::string> errors;
  FILE* trace = nullptr;

  void error(const std::string& text) {
    if (errors.size() < 20)
      fprintf(stderr, "ERROR %s\n", text.c_str());
    errors.push_back(text);
  }

  void drive() {
    uint32_t* tags = dut.head_tag.data();
    uint32_t* ends = dut.head_gap_end.data();
    uint32_t* words = dut.head_word.data();
    uint32_t* hit_words = dut.hit_word.data();
    uint32_t* marks = dut.watermark.data();
    uint32_t valid = 0, gap = 0, hit_valid = 0, up = 0, drained = 0;
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    for (int i = 0; i < kLanes; i++) {
      Lane& lane = lanes[i];
      if (lane.head_valid) {
        valid |= 1u << i;
        if (lane.head.gap)
          gap |= 1u << i;
        set_bits(tags, 32 * i, 32, lane.head.tag);
        set_bits(ends, 32 * i, 32, lane.head.gap_end);
        set_bits(words, 48 * i, 48, lane.head.word);
      }
      // The stream's front hit moves into the output register when that
      // is empty or taken, and only the register shows to the merger
      lane.stream_shown = !lane.hits.empty() && uniform(rng) >= lane.hit_stall;
      if (lane.out_valid) {
        hit_valid |= 1u << i;
        set_bits(hit_words, 48 * i, 48, lane.out_word);
      }
      set_bits(marks, 32 * i, 32, lane.watermark);
      if (lane.up)
        up |= 1u << i;
      bool waiting = !lane.items.empty() && lane.items.front().visible_at <= cycle;
      if (!waiting && lane.hits.empty())
        drained |= 1u << i;
    }
    dut.head_valid = valid;
    dut.head_is_gap = gap;
    dut.hit_valid = hit_valid;
    dut.lane_up = up;
    dut.drained = drained;
    dut.stall_limit = stall_limit;
    int free_entries = fifo_capacity - fifo_used;
    dut.evf_wr_free = free_entries > 32767 ? 32767 : free_entries;
  }

  // Lane and FIFO state as sampled at the rising edge
  void sample() {
    uint32_t pop = dut.head_pop;
    uint32_t ready = dut.hit_ready;
    if (trace)
      fprintf(trace, "%llu %07x %07x %d %09llx %d %07x %08x %08x %08x %08x %d\n",
              (unsigned long long)cycle, pop, ready, dut.evf_wr_en, (unsigned long long)dut.evf_wr_data,
              dut.evf_wr_commit, dut.timed_out, dut.last_tag, dut.events, dut.late_drops,
              dut.stall_timeouts, dut.fifo_short);
    for (int i = 0; i < kLanes; i++) {
      Lane& lane = lanes[i];
      bool ready_bit = (ready >> i) & 1;
      bool room = !lane.out_valid || ready_bit;
      if (ready_bit && lane.out_valid)
        taken_hits.push_back(lane.out_word);
      if (ready_bit) {
        lane.out_valid = false;
        last_ready[i] = cycle;
      }
      if (room && lane.stream_shown) {
        lane.out_word = lane.hits.front();
        lane.hits.pop_front();
        lane.out_valid = true;
      }
      if (((pop >> i) & 1)) {
        if (!lane.head_valid)
          error("pop of lane " + std::to_string(i) + " without a head at cycle " + std::to_string(cycle));
        // A gap record may be taken in while the last hit of the fragment
        // before it still waits in the output register, so only fragment
        // pops are checked
        if (lane.head_valid && !lane.head.gap && (!lane.hits.empty() || lane.out_valid))
          error("lane " + std::to_string(i) + " popped again at cycle " + std::to_string(cycle) +
                " with hits of its last pop not taken");
        if (last_ready[i] != 0)
          closest_repop = std::min(closest_repop, cycle - last_ready[i]);
        if (lane.head_valid && !lane.head.gap)
          lane.hits.assign(lane.head.hits.begin(), lane.head.hits.end());
        lane.head_valid = false;
        lane.load_wait = lane.refresh_latency;
      }
    }
    if (dut.evf_wr_en) {
      if (fifo_used >= fifo_capacity)
        error("write into a full event FIFO");
      entries.push_back({dut.evf_wr_data, static_cast<bool>(dut.evf_wr_commit), cycle});
      fifo_used++;
    } else if (dut.evf_wr_commit) {
      error("commit without a write");
    }
  }

  void advance() {
    cycle++;
    for (int i = 0; i < kLanes; i++) {
      Lane& lane = lanes[i];
      auto w = lane.watermark_at.find(cycle);
      if (w != lane.watermark_at.end())
        lane.watermark = w->second;
      auto u = lane.up_at.find(cycle);
      if (u != lane.up_at.end())
        lane.up = u->second;
      if (lane.head_valid || !lane.hits.empty())
        continue;
      if (lane.load_wait > 0) {
        lane.load_wait--;
        continue;
      }
      if (!lane.items.empty() && lane.items.front().visible_at <= cycle) {
        lane.head = lane.items.front();
        lane.items.pop_front();
        lane.head_valid = true;
        if (lane.head.gap)
          lane.gaps.emplace_back(lane.head.tag, lane.head.gap_end);
      }
    }
    if (!drain_stopped) {
      drain_credit += drain_rate;
      while (drain_credit >= 1.0 && fifo_used > 0) {
        fifo_used--;
        drain_credit -= 1.0;
      }
      if (fifo_used == 0 && drain_credit > 1.0)
        drain_credit = 1.0;
    }
  }

  void reset() {
    dut.rst = 1;
    dut.enable = 1;
    dut.epoch = 3;
    dut.counters_clear = 0;
    for (int c = 0; c < 4; c++)
      step();
    dut.rst = 0;
  }

  void step() {
    drive();
    dut.clk = 0;
    dut.eval();
    sample();
    dut.clk = 1;
    dut.eval();
    advance();
  }

  void run(uint64_t cycles) {
    for (uint64_t c = 0; c < cycles; c++)
      step();
  }

  // Runs until every item is consumed and the packer has flushed
  void run_to_end(uint64_t limit) {
    uint64_t quiet = 0;
    size_t seen = 0;
    while (cycle < limit) {
      step();
      bool busy = false;
      for (auto& lane : lanes)
        busy |= lane.head_valid || !lane.items.empty() || !lane.hits.empty() || lane.out_valid;
      if (entries.size() != seen || busy) {
        seen = entries.size();
        quiet = 0;
      } else if (++quiet > 200) {
        return;
      }
    }
    error("run did not finish by cycle " + std::to_string(limit));
  }
};

// Record stream
struct Parsed {
  Event event;
  uint64_t end_entry;   // entry holding the last byte
  uint64_t end_byte;    // stream offset after the record
  uint64_t first_cycle;
  uint64_t last_cycle;
};

std::vector<Parsed> parse(Bench& bench, int corrupt_entry, bool final = true) {
  std::vector<Parsed> records;
  std::vector<uint8_t> bytes;
  std::vector<int> start_flags;
  for (size_t e = 0; e < bench.entries.size(); e++) {
    uint64_t d = bench.entries[e].data;
    if (corrupt_entry >= 0 && e == size_t(corrupt_entry))
      d ^= 0x00010000;
    if ((d >> 34) != 0)
      bench.error("entry " + std::to_string(e) + " has bits 35:34 set");
    for (int b = 3; b >= 0; b--)
      bytes.push_back(uint8_t(d >> (8 * b)));
    start_flags.push_back(int((d >> 32) & 3));
  }

  size_t position = 0;
  std::vector<int> starts_found(bench.entries.size(), 0);
  while (position + 1 < bytes.size()) {
    if (bytes[position] == 0 && bytes[position + 1] == 0) {
      if (position % 4 != 2)
        bench.error("filler at byte " + std::to_string(position) + " is not in the second half of an entry");
      position += 2;
      continue;
    }
    if (bytes[position] != 0xE5) {
      bench.error("no marker at byte " + std::to_string(position));
      break;
    }
    if (position + 12 > bytes.size()) {
      bench.error("record header cut off");
      break;
    }
    starts_found[position / 4] = position % 4 == 0 ? 1 : 3;
    Parsed record;
    record.event.flags = bytes[position + 1];
    uint32_t length = (bytes[position + 2] << 8) | bytes[position + 3];
    for (int b = 0; b < 4; b++) {
      record.event.tag = (record.event.tag << 8) | bytes[position + 4 + b];
      record.event.mask = (record.event.mask << 8) | bytes[position + 8 + b];
    }
    size_t end = position + 12 + 6 * size_t(length);
    if (end > bytes.size()) {
      bench.error("record at byte " + std::to_string(position) + " runs past the stream");
      break;
    }
    for (uint32_t w = 0; w < length; w++) {
      uint64_t word = 0;
      for (int b = 0; b < 6; b++)
        word = (word << 8) | bytes[position + 12 + 6 * w + b];
      record.event.words.push_back(word);
    }
    record.end_byte = end;
    record.end_entry = (end - 1) / 4;
    record.first_cycle = bench.entries[position / 4].cycle;
    record.last_cycle = bench.entries[record.end_entry].cycle;
    records.push_back(record);
    position = end;
  }
  for (size_t e = 0; e < start_flags.size(); e++)
    if (start_flags[e] != starts_found[e])
      bench.error("entry " + std::to_string(e) + " start bits " + std::to_string(start_flags[e]) +
                  ", records start there as " + std::to_string(starts_found[e]));

  // Commits: every record end and at most 365 entries apart
  size_t since = 0;
  for (size_t e = 0; e < bench.entries.size(); e++) {
    since++;
    if (bench.entries[e].commit)
      since = 0;
    if (since > 365)
      bench.error("more than 365 entries without a commit at entry " + std::to_string(e));
  }
  if (final && !bench.entries.empty() && !bench.entries.back().commit)
    bench.error("last entry is not committed");
  for (auto& r : records) {
    uint64_t whole = r.end_byte / 4;
    if (whole == 0 || !bench.entries[whole - 1].commit)
      bench.error("record ending at byte " + std::to_string(r.end_byte) + " is not committed at its end");
  }
  return records;
}

std::string describe(const Event& e) {
  char text[128];
  snprintf(text, sizeof text, "tag %u flags %02x mask %07x words %zu", e.tag, e.flags, e.mask, e.words.size());
  return text;
}

bool same(const Event& a, const Event& b) {
  return a.flags == b.flags && a.tag == b.tag && a.mask == b.mask && a.words == b.words;
}

// Every event with a tag in (A, B] of any gap record that a lane has shown
// must mark the lane missing, whatever order the records were taken in
void check_gap_marks(Bench& bench, const std::vector<Parsed>& got) {
  for (auto& record : got) {
    const Event& e = record.event;
    for (int i = 0; i < kLanes; i++) {
      for (auto& gap : bench.lanes[i].gaps) {
        bool inside = int32_t(gap.first - e.tag) < 0 && int32_t(e.tag - gap.second) <= 0;
        if (inside && !((e.mask >> i) & 1))
          bench.error("gap record (" + std::to_string(gap.first) + ", " + std::to_string(gap.second) +
                      "] of lane " + std::to_string(i) + " not marked in event " + describe(e));
      }
    }
  }
}

void compare(Bench& bench, std::vector<Parsed> got, const std::vector<Event>& expected) {
  if (bench.clear_missing)
    for (auto& record : got)
      record.event.mask = 0;
  check_gap_marks(bench, got);
  size_t n = std::max(got.size(), expected.size());
  for (size_t i = 0; i < n; i++) {
    if (i >= got.size()) {
      bench.error("missing event " + describe(expected[i]));
      continue;
    }
    if (i >= expected.size()) {
      bench.error("extra event " + describe(got[i].event));
      continue;
    }
    if (!same(got[i].event, expected[i]))
      bench.error("event " + std::to_string(i) + ": got " + describe(got[i].event) + ", expected " +
                  describe(expected[i]));
  }
}

// Reference events for lanes whose whole content is in place from the start
struct Plan {
  std::vector<Item> items[kLanes];
  uint32_t watermark[kLanes] = {};
  bool up[kLanes] = {};
};

std::vector<Event> reference(const Plan& plan, int epoch) {
  std::map<uint32_t, int> tags;
  for (int i = 0; i < kLanes; i++)
    for (auto& item : plan.items[i])
      if (!item.gap)
        tags[item.tag] = 1;
  std::vector<Event> events;
  for (auto& entry : tags) {
    uint32_t c = entry.first;
    Event e;
    e.tag = c;
    bool damaged = false;
    for (int i = 0; i < kLanes; i++) {
      bool missing = !plan.up[i] && c > plan.watermark[i];
      for (auto& item : plan.items[i]) {
        if (item.gap && item.tag < c && c <= item.gap_end)
          missing = true;
        if (!item.gap && item.tag == c) {
          e.words.push_back(item.word);
          e.words.insert(e.words.end(), item.hits.begin(), item.hits.end());
          damaged |= ((item.word >> 12) & 7) != 0;
        }
      }
      if (missing)
        e.mask |= 1u << i;
    }
    e.flags = uint8_t((epoch << 4) | (events.empty() ? 4 : 0) | (damaged ? 2 : 0) | (e.mask ? 1 : 0));
    events.push_back(e);
  }
  return events;
}

void load(Bench& bench, const Plan& plan) {
  for (int i = 0; i < kLanes; i++) {
    bench.lanes[i].items.assign(plan.items[i].begin(), plan.items[i].end());
    bench.lanes[i].watermark = plan.watermark[i];
    bench.lanes[i].up = plan.up[i];
  }
}

Item fragment(std::mt19937_64& rng, int lane, uint32_t tag, int hits, int flags = 0) {
  Item item;
  item.tag = tag;
  item.word = header_word(tag, hits, lane, flags, int(rng() & 0xFFF));
  for (int h = 0; h < hits; h++)
    item.hits.push_back(hit_word(rng()));
  return item;
}

Item gap_record(uint32_t a, uint32_t b) {
  Item item;
  item.gap = true;
  item.tag = a;
  item.gap_end = b;
  item.word = (uint64_t(3) << 46) | (uint64_t(2) << 44) | b;
  return item;
}

// Scenarios
using Scenario = std::function<void(Bench&, int)>;

void order(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  uint32_t base = 0xFFFFF000u;   // crosses the 32-bit wrap
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    uint32_t tag = base + uint32_t(rng() % 8);
    for (int f = 0; f < 40; f++) {
      tag += 1 + uint32_t(rng() % 12);
      plan.items[i].push_back(fragment(rng, i, tag, int(rng() % 4), (rng() % 23 == 0) ? 2 : 0));
    }
    plan.watermark[i] = tag + 5;
    bench.lanes[i].refresh_latency = int(rng() % 4);
    bench.lanes[i].hit_stall = 0.2;
  }
  uint32_t top = 0;
  for (int i = 0; i < kLanes; i++)
    top = std::max(top, plan.watermark[i] - base);
  for (int i = 0; i < kLanes; i++)
    plan.watermark[i] = base + top;
  load(bench, plan);
  bench.run_to_end(200000);
  auto got = parse(bench, corrupt);
  // Tags past the wrap sort below: reorder the reference modulo 2^32
  auto expected = reference(plan, 3);
  std::stable_sort(expected.begin(), expected.end(),
                   [&](const Event& a, const Event& b) { return a.tag - base < b.tag - base; });
  for (size_t k = 0; k < expected.size(); k++)
    expected[k].flags = uint8_t((expected[k].flags & ~4) | (k == 0 ? 4 : 0));
  compare(bench, got, expected);
  printf("order: %zu events\n", got.size());
}

void gaps_and_down(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  // Tags far from zero, so that the upper bits of A and B are exercised
  const uint32_t base = 0x5A5A0000u;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    uint32_t tag = base + 1000;
    for (int f = 0; f < 30; f++) {
      tag += 1 + uint32_t(rng() % 6);
      if (i % 5 == 2 && f % 10 == 5) {
        uint32_t a = tag;
        uint32_t b = tag + 3 + uint32_t(rng() % 20);
        plan.items[i].push_back(gap_record(a, b));
        tag = b;
        continue;
      }
      plan.items[i].push_back(fragment(rng, i, tag, int(rng() % 3)));
    }
    plan.watermark[i] = base + 1300;
  }
  // Down lanes keep their last watermark and drain what closed before it
  for (int i : {4, 19}) {
    plan.up[i] = false;
    plan.watermark[i] = base + 1060;
    auto& items = plan.items[i];
    items.erase(std::remove_if(items.begin(), items.end(),
                               [&](const Item& it) { return it.tag > base + 1060; }),
                items.end());
  }
  load(bench, plan);
  bench.run_to_end(100000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  printf("gaps_and_down: %zu events\n", got.size());
}

// A lane whose watermark lags holds the merger until it moves, then the
// stall timer times it out; it rejoins once its watermark passes the last
// closed tag.
void stall(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  bench.stall_limit = 5000;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 500;
  }
  for (uint32_t t = 101; t <= 140; t++)
    plan.items[(t * 7) % kLanes].push_back(fragment(rng, int((t * 7) % kLanes), t, 1));
  plan.watermark[9] = 110;
  load(bench, plan);
  bench.lanes[9].watermark_at[2000] = 120;
  bench.run(1000);
  // Events up to 110 only
  auto early = parse(bench, -1, false);
  for (auto& r : early)
    if (r.event.tag > 110)
      bench.error("tag " + std::to_string(r.event.tag) + " closed while lane 9 was at 110");
  bench.run(1500);
  // The FIFO has no room for a datagram for 3000 cycles: the timer pauses
  uint64_t pause_start = bench.cycle;
  uint64_t waiting_since = bench.entries.empty() ? 2000 : bench.entries.back().cycle;
  bench.drain_stopped = true;
  bench.fifo_used = bench.fifo_capacity - 300;
  bench.run(3000);
  if (bench.dut.timed_out != 0)
    bench.error("a lane timed out while the event FIFO was short");
  bench.fifo_used = 0;
  bench.drain_stopped = false;
  uint64_t paused_until = bench.cycle;
  while (bench.dut.timed_out == 0 && bench.cycle < paused_until + 10000)
    bench.step();
  uint64_t waited = (bench.cycle - paused_until) + (pause_start - waiting_since);
  // 256 ticks of ceil(5000/256) = 20 cycles, minus the tick phase
  if (bench.dut.timed_out != (1u << 9) || waited < 4980 - 40 || waited > 5120 + 40)
    bench.error("lane 9 timed out after " + std::to_string(waited) + " running cycles, mask " +
                std::to_string(bench.dut.timed_out));
  bench.run(300);
  // Rejoin once the watermark passes the last closed tag
  bench.lanes[9].watermark = 200;
  bench.run(50);
  if (bench.dut.timed_out != 0)
    bench.error("lane 9 did not rejoin");
  if (bench.dut.stall_timeouts != 1)
    bench.error("stall time-outs " + std::to_string(bench.dut.stall_timeouts));
  bench.run_to_end(100000);
  auto got = parse(bench, corrupt);
  std::vector<Event> expected;
  for (uint32_t t = 101; t <= 140; t++) {
    Event e;
    e.tag = t;
    for (auto& item : plan.items[(t * 7) % kLanes])
      if (item.tag == t) {
        e.words.push_back(item.word);
        e.words.push_back(item.hits[0]);
      }
    e.mask = (t > 120) ? (1u << 9) : 0;
    e.flags = uint8_t(0x30 | (t == 101 ? 4 : 0) | (e.mask ? 1 : 0));
    expected.push_back(e);
  }
  compare(bench, got, expected);
  printf("stall: %zu events, timed out after %llu cycles\n", got.size(), (unsigned long long)waited);
}

// A down lane delivers a fragment for a tag already shipped: it is dropped
// with its hits and counted.
void late(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 400;
  }
  plan.up[6] = false;
  plan.watermark[6] = 150;
  for (uint32_t t = 201; t <= 230; t++)
    plan.items[t % 5].push_back(fragment(rng, int(t % 5), t, 2));
  load(bench, plan);
  Item stale = fragment(rng, 6, 210, 3);
  stale.visible_at = 1500;
  Item fresh = fragment(rng, 6, 240, 1);
  fresh.visible_at = 1500;
  bench.lanes[6].items = {stale, fresh};
  bench.lanes[6].watermark_at[1500] = 240;
  bench.run(1400);
  bench.run_to_end(100000);
  if (bench.dut.late_drops != 1)
    bench.error("late drops " + std::to_string(bench.dut.late_drops));
  auto got = parse(bench, corrupt);
  std::vector<Event> expected;
  for (uint32_t t = 201; t <= 230; t++) {
    Event e;
    e.tag = t;
    auto& item = *std::find_if(plan.items[t % 5].begin(), plan.items[t % 5].end(),
                               [&](const Item& it) { return it.tag == t; });
    e.words.push_back(item.word);
    e.words.insert(e.words.end(), item.hits.begin(), item.hits.end());
    e.mask = 1u << 6;
    e.flags = uint8_t(0x31 | (t == 201 ? 4 : 0));
    expected.push_back(e);
  }
  Event last;
  last.tag = 240;
  last.words = {fresh.word, fresh.hits[0]};
  last.mask = 0;
  last.flags = 0x30;
  expected.push_back(last);
  compare(bench, got, expected);
  printf("late: %zu events\n", got.size());
}

// 28 lanes of 255 hits on one tag, a 43 KB record, through a slow FIFO
void long_record(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 90;
    plan.items[i].push_back(fragment(rng, i, 77, 255));
    plan.items[i].push_back(fragment(rng, i, 80 + uint32_t(i % 3), int(rng() % 3)));
    bench.lanes[i].hit_stall = 0.1;
  }
  bench.fifo_capacity = 4096;
  bench.drain_rate = 0.4;
  load(bench, plan);
  bench.run_to_end(400000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  printf("long_record: %zu events, %zu entries\n", got.size(), bench.entries.size());
}

// Draining one lane of long fragments, and single-hit events back to back
void rate(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 100000;
  }
  for (uint32_t t = 1; t <= 20; t++)
    plan.items[3].push_back(fragment(rng, 3, t, 255));
  for (uint32_t t = 1001; t <= 1400; t++)
    plan.items[(t * 11) % kLanes].push_back(fragment(rng, int((t * 11) % kLanes), t, 1));
  load(bench, plan);
  bench.run_to_end(200000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  // Words of the long fragments per cycle, from the first to the last entry
  double long_cycles = double(got[19].last_cycle - got[0].first_cycle);
  double long_words = 20.0 * (256 + 2);
  double short_cycles = double(got.back().last_cycle - got[20].first_cycle);
  double short_events = double(got.size() - 21);
  printf("rate: %.3f words a cycle draining one lane, %.2f cycles an event of one hit\n",
         long_words / long_cycles, short_cycles / short_events);
  if (long_words / long_cycles < 0.65)
    bench.error("drain rate below 0.65 words a cycle");
  if (short_cycles / short_events > 9.0)
    bench.error("single-hit events slower than 9 cycles each");
}

// A record ending in mid-entry is padded after 64 quiet cycles, and one
// that follows sooner starts at byte 2
void filler(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 20;
  }
  plan.items[0].push_back(fragment(rng, 0, 10, 0));
  plan.watermark[0] = 10;
  load(bench, plan);
  Item second = fragment(rng, 0, 12, 0);
  second.visible_at = 300;
  Item third = fragment(rng, 0, 13, 0);
  third.visible_at = 330;
  Item first = plan.items[0][0];
  bench.lanes[0].items = {first, second, third};
  bench.lanes[0].watermark_at[300] = 12;
  bench.lanes[0].watermark_at[330] = 20;
  bench.run_to_end(10000);
  auto got = parse(bench, corrupt);
  plan.items[0] = {first, second, third};
  compare(bench, got, reference(plan, 3));
  // 18-byte records: 4.5 entries each
  if (bench.entries.size() != 14)
    bench.error("expected 14 entries, got " + std::to_string(bench.entries.size()));
  else {
    uint64_t gap = bench.entries[4].cycle - bench.entries[3].cycle;
    if ((bench.entries[4].data & 0xFFFF) != 0 || !bench.entries[4].commit || gap < 64 || gap > 70)
      bench.error("filler entry after " + std::to_string(gap) + " cycles");
    if (((bench.entries[9].data >> 32) & 3) != 3)
      bench.error("third record should continue the second's half entry");
  }
  printf("filler: %zu events, %zu entries\n", got.size(), bench.entries.size());
}

// A lane with a gap record is taken in while a timed-out lane still holds
// back a fragment below the gap's start; that event must not mark the gap.
void gap_corner(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  bench.stall_limit = 2560;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 100;
  }
  plan.items[0].push_back(fragment(rng, 0, 65, 1));
  plan.items[2].push_back(gap_record(50, 60));
  plan.items[2].push_back(fragment(rng, 2, 70, 2));
  plan.watermark[5] = 40;
  load(bench, plan);
  while (!(bench.dut.head_pop & (1u << 2)) && bench.cycle < 20000)
    bench.step();
  if (bench.dut.timed_out != (1u << 5))
    bench.error("lane 5 should be timed out when the gap is taken in");
  Item stale = fragment(rng, 5, 45, 1);
  stale.visible_at = bench.cycle;
  bench.lanes[5].items.push_back(stale);
  bench.lanes[5].watermark = 45;
  bench.run_to_end(40000);
  auto got = parse(bench, corrupt);
  std::vector<Event> expected;
  struct Row { uint32_t tag; const Item* item; };
  for (Row row : {Row{45, &stale}, Row{65, &plan.items[0][0]}, Row{70, &plan.items[2][1]}}) {
    Event e;
    e.tag = row.tag;
    e.words.push_back(row.item->word);
    e.words.insert(e.words.end(), row.item->hits.begin(), row.item->hits.end());
    e.mask = 1u << 5;
    e.flags = uint8_t(0x31 | (row.tag == 45 ? 4 : 0));
    expected.push_back(e);
  }
  compare(bench, got, expected);
  printf("gap_corner: %zu events\n", got.size());
}

// A lane read last by the issue stage of a wide event already has its next
// fragment, with hits, at the next tag. That tag closes as soon as the
// lane's header register is freed, and the close must carry the new
// header's hit count, not the old one's.
void stale_count(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 5000;
    bench.lanes[i].refresh_latency = 0;
  }
  for (uint32_t round = 0; round < 8; round++) {
    uint32_t tag = 100 + 50 * round;
    int last = kLanes - 1 - int(round % 4);
    for (int i = 0; i <= last; i += 1 + int(round % 2))
      plan.items[i].push_back(fragment(rng, i, tag, 0));
    if (plan.items[last].empty() || plan.items[last].back().tag != tag)
      plan.items[last].push_back(fragment(rng, last, tag, 0));
    plan.items[last].push_back(fragment(rng, last, tag + 1, 1 + int(round % 4)));
  }
  load(bench, plan);
  bench.run_to_end(100000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  printf("stale_count: %zu events\n", got.size());
}

// Two gap records follow each other on one lane, and a fragment inside the
// first gap reaches the head of another lane just after a close. The
// candidate is then a few cycles old and above the second gap's start, but
// the second record must not replace the first before that fragment's tag
// has closed with the lane missing.
void stale_gap(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 5000;
  }
  for (uint32_t round = 0; round < 8; round++) {
    uint32_t base = 100 + 100 * round;
    int gap_lane = 20 + int(round % 4);
    int early_lane = 1 + int(round);
    int other_lane = 10 + int(round % 3);
    bench.lanes[early_lane].refresh_latency = int(round % 4);
    plan.items[gap_lane].push_back(gap_record(base, base + 20));
    plan.items[gap_lane].push_back(gap_record(base + 20, base + 40));
    plan.items[gap_lane].push_back(fragment(rng, gap_lane, base + 50, 1));
    plan.items[early_lane].push_back(fragment(rng, early_lane, base + 5, 0));
    plan.items[early_lane].push_back(fragment(rng, early_lane, base + 15, 1));
    plan.items[other_lane].push_back(fragment(rng, other_lane, base + 30, 0));
  }
  load(bench, plan);
  bench.run_to_end(100000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  printf("stale_gap: %zu events\n", got.size());
}

// A gap record comes up behind a fragment of a 28-lane event, on the lane
// whose header word the issue stage reads last. The record must not be
// taken in before that header has been read.
void gap_behind_wide(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 5000;
    bench.lanes[i].refresh_latency = 0;
  }
  for (uint32_t round = 0; round < 4; round++) {
    uint32_t base = 100 + 100 * round;
    for (int i = 0; i < kLanes; i++)
      plan.items[i].push_back(fragment(rng, i, base, int(round % 3)));
    plan.items[27].push_back(gap_record(base, base + 30));
    plan.items[27].push_back(fragment(rng, 27, base + 40, 1));
    for (int i = 1; i <= 5; i++)
      plan.items[i].push_back(fragment(rng, i, base + 10 + uint32_t(i), 1));
  }
  load(bench, plan);
  bench.run_to_end(100000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  printf("gap_behind_wide: %zu events\n", got.size());
}

// The 500 us burst at 2.8 words an event stays under busy only if the
// merger writes at least 3.74 bytes a cycle
void burst_rate(Bench& bench, const Plan& plan, int corrupt) {
  load(bench, plan);
  bench.run_to_end(400000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  double bytes = double(got.back().end_byte - got[0].end_byte);
  double cycles = double(got.back().last_cycle - got[0].last_cycle);
  printf("burst: %zu events, %.2f cycles an event, %.2f bytes a cycle\n", got.size(),
         cycles / double(got.size() - 1), bytes / cycles);
  if (bytes / cycles < 3.74)
    bench.error("burst-shaped events below 3.74 bytes a cycle");
}

// Events at 3,000 tags, each on `wide` lanes in `wide_in_five` of five and
// on `narrow` lanes otherwise
Plan burst_plan(std::mt19937_64& rng, int wide, int narrow, int wide_in_five, int hits) {
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 100000;
  }
  for (uint32_t t = 1; t <= 3000; t++) {
    int lanes = (int(rng() % 5) < wide_in_five) ? wide : narrow;
    uint32_t taken = 0;
    while (__builtin_popcount(taken) < lanes) {
      int lane = int(rng() % kLanes);
      if (taken & (1u << lane))
        continue;
      taken |= 1u << lane;
      plan.items[lane].push_back(fragment(rng, lane, t, hits));
    }
  }
  return plan;
}

// Back-to-back events in the shape of the 2.8-word burst: every tag has 2.8
// header-only fragments on average, each lane in every tenth tag. Prints
// the record bytes written a cycle.
void burst(Bench& bench, int corrupt) {
  burst_rate(bench, burst_plan(bench.rng, 3, 2, 4, 0), corrupt);
}

// The same 2.8 words an event as single-hit fragments
void burst_single_hit(Bench& bench, int corrupt) {
  burst_rate(bench, burst_plan(bench.rng, 2, 1, 2, 1), corrupt);
}

// Hits that a lane gave before a hit that goes ahead of them in the
// records. The merger must hold each of these back until the earlier hit
// has arrived.
int taken_out_of_order(const Bench& bench, const std::vector<Parsed>& got) {
  std::map<uint64_t, size_t> position;
  for (auto& record : got)
    for (uint64_t word : record.event.words)
      if ((word >> 46) == 2)
        position.emplace(word, position.size());
  int count = 0;
  size_t last = 0;
  bool first = true;
  for (uint64_t word : bench.taken_hits) {
    auto found = position.find(word);
    if (found == position.end())
      continue;
    if (!first && found->second < last)
      count++;
    last = found->second;
    first = false;
  }
  return count;
}

// One-hit fragments on eight lanes of both sides, each event taking two to
// five of them, so that most lanes are popped again as soon as the merger
// allows. The lanes show their next head at once. Even lanes often bring
// their hit late, so the lane behind is asked first and its hit must wait.
// Every sixth fragment has two hits.
void one_hit_ahead(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  const int pool[8] = {0, 1, 6, 13, 14, 15, 20, 27};
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 100000;
    bench.lanes[i].refresh_latency = 0;
    bench.lanes[i].hit_stall = i % 2 == 0 ? 0.75 : 0.0;
  }
  for (uint32_t t = 1; t <= 2000; t++) {
    int lanes = 2 + int(rng() % 4);
    uint32_t taken = 0;
    while (__builtin_popcount(taken) < lanes) {
      int side = __builtin_popcount(taken) % 2;
      int lane = pool[4 * side + int(rng() % 4)];
      if (taken & (1u << lane))
        continue;
      taken |= 1u << lane;
      plan.items[lane].push_back(fragment(rng, lane, t, rng() % 6 == 0 ? 2 : 1));
    }
  }
  load(bench, plan);
  bench.run_to_end(400000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  int held_back = taken_out_of_order(bench, got);
  printf("one_hit_ahead: %zu events, %zu hits, %d taken before an earlier hit, "
         "closest pop %llu cycles after a request\n", got.size(), bench.taken_hits.size(), held_back,
         (unsigned long long)bench.closest_repop);
  if (held_back < 200)
    bench.error("only " + std::to_string(held_back) + " hits taken before an earlier one");
}

// Events of one-hit and longer fragments while the event FIFO drains at a
// third of the merger's rate, so the hit FIFO stays full and every request
// waits for its credit
void hit_backlog(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 100000;
    bench.lanes[i].refresh_latency = int(rng() % 2);
    bench.lanes[i].hit_stall = i % 3 == 0 ? 0.5 : 0.05;
  }
  for (uint32_t t = 1; t <= 600; t++) {
    int lanes = 2 + int(rng() % 6);
    uint32_t taken = 0;
    while (__builtin_popcount(taken) < lanes) {
      int lane = int(rng() % kLanes);
      if (taken & (1u << lane))
        continue;
      taken |= 1u << lane;
      plan.items[lane].push_back(fragment(rng, lane, t, rng() % 3 == 0 ? 2 + int(rng() % 12) : 1));
    }
  }
  bench.fifo_capacity = 2048;
  bench.drain_rate = 0.3;
  load(bench, plan);
  bench.run_to_end(400000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  printf("hit_backlog: %zu events, %d hits taken before an earlier hit\n", got.size(),
         taken_out_of_order(bench, got));
}

// One-hit events as in one_hit_ahead, while two down lanes, one on each
// side, keep bringing short fragments at the last closed tag. Each of these
// must be dropped and counted with its hits thrown away, while the lanes
// around it are served ahead of it or behind it.
void late_one_hit(Bench& bench, int corrupt) {
  std::mt19937_64& rng = bench.rng;
  const int pool[8] = {0, 1, 6, 13, 15, 20, 21, 27};
  const int late_lanes[2] = {5, 14};
  Plan plan;
  for (int i = 0; i < kLanes; i++) {
    plan.up[i] = true;
    plan.watermark[i] = 100000;
    bench.lanes[i].refresh_latency = 0;
    bench.lanes[i].hit_stall = i % 2 == 0 ? 0.75 : 0.0;
  }
  for (int lane : late_lanes) {
    plan.up[lane] = false;
    plan.watermark[lane] = 0;
  }
  bench.lanes[5].hit_stall = 0.75;
  bench.fifo_capacity = 2048;
  bench.drain_rate = 0.5;
  const uint32_t last = 1500;
  for (uint32_t t = 1; t <= last; t++) {
    int lanes = 1 + int(rng() % 4);
    uint32_t taken = 0;
    while (__builtin_popcount(taken) < lanes) {
      int lane = pool[int(rng() % 8)];
      if (taken & (1u << lane))
        continue;
      taken |= 1u << lane;
      plan.items[lane].push_back(fragment(rng, lane, t, rng() % 6 == 0 ? 2 : 1));
    }
  }
  load(bench, plan);

  uint32_t late_tag = 0;
  int late_count = 0;
  while (bench.cycle < 300000 && bench.dut.last_tag < last) {
    bench.step();
    uint32_t closed = bench.dut.last_tag;
    if (bench.dut.events == 0 || closed < late_tag + 3 || closed + 10 > last)
      continue;
    // Every third time lane 5 brings two and lane 14 one at the tag of lane
    // 5's second a little later, so that lane 14 can be dropped while lane
    // 5 shows that tag with its first hit not yet taken
    std::vector<Item> late;
    if (rng() % 3 == 0) {
      late.push_back(fragment(rng, 5, closed - 1, 1));
      late.push_back(fragment(rng, 5, closed, rng() % 4 == 0 ? 2 : 1));
      late.push_back(fragment(rng, 14, closed, rng() % 4 == 0 ? 2 : 1));
      late.back().visible_at = bench.cycle + 12;
    } else {
      int lane = late_lanes[rng() % 2];
      late.push_back(fragment(rng, lane, closed, rng() % 4 == 0 ? 2 : 1));
    }
    for (Item& item : late) {
      item.visible_at = std::max(item.visible_at, bench.cycle);
      bench.lanes[(item.word >> 17) & 0x1F].items.push_back(item);
      late_count++;
    }
    late_tag = closed;
  }
  bench.run_to_end(400000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  if (bench.dut.late_drops != uint32_t(late_count))
    bench.error("late drops " + std::to_string(bench.dut.late_drops) + ", expected " +
                std::to_string(late_count));
  printf("late_one_hit: %zu events, %d late fragments, %d hits taken before an earlier hit\n", got.size(),
         late_count, taken_out_of_order(bench, got));
  if (late_count < 200)
    bench.error("only " + std::to_string(late_count) + " late fragments");
}

// Lanes and items read from a case file, one statement a line:
//   up LANE|all WATERMARK        down LANE WATERMARK      refresh LANE CYCLES
//   fragment LANE TAG HITS [at CYCLE]    gap LANE A B [at CYCLE]
//   watermark LANE VALUE at CYCLE        stall_limit CYCLES
// The expected events come from the whole plan, so a case must not depend
// on when an item becomes visible.
bool read_case(Bench& bench, const std::string& path, Plan& plan) {
  std::ifstream file(path);
  if (!file) {
    fprintf(stderr, "cannot read case %s\n", path.c_str());
    return false;
  }
  std::string text;
  int number = 0;
  auto bad = [&](const std::string& why) {
    fprintf(stderr, "%s:%d: %s: %s\n", path.c_str(), number, why.c_str(), text.c_str());
    return false;
  };
  auto lane_ok = [](long lane) { return lane >= 0 && lane < kLanes; };
  while (std::getline(file, text)) {
    number++;
    std::istringstream line(text.substr(0, text.find('#')));
    std::vector<std::string> field;
    for (std::string word; line >> word;)
      field.push_back(word);
    if (field.empty())
      continue;
    std::vector<long long> value;
    for (size_t k = 1; k < field.size(); k++) {
      if (field[k] == "at" || (k == 1 && field[k] == "all")) {
        value.push_back(-1);
        continue;
      }
      char* end = nullptr;
      value.push_back(strtoll(field[k].c_str(), &end, 0));
      if (*end != 0)
        return bad("not a number: " + field[k]);
    }
    const std::string& verb = field[0];
    size_t n = value.size();
    uint64_t at = 0;
    bool timed = n >= 2 && field[n - 1] == "at";
    if (timed) {
      at = uint64_t(value[n - 1]);
      n -= 2;
    }
    if (verb == "stall_limit" && n == 1) {
      bench.stall_limit = uint32_t(value[0]);
    } else if ((verb == "up" || verb == "down") && n == 2 && !timed) {
      for (int i = 0; i < kLanes; i++) {
        if (field[1] != "all" && i != value[0])
          continue;
        plan.up[i] = verb == "up";
        plan.watermark[i] = uint32_t(value[1]);
      }
      if (field[1] != "all" && !lane_ok(value[0]))
        return bad("no such lane");
    } else if (verb == "refresh" && n == 2 && !timed && lane_ok(value[0])) {
      bench.lanes[value[0]].refresh_latency = int(value[1]);
    } else if (verb == "fragment" && n == 3 && lane_ok(value[0]) && value[2] >= 0 && value[2] < 256) {
      Item item = fragment(bench.rng, int(value[0]), uint32_t(value[1]), int(value[2]));
      item.visible_at = at;
      plan.items[value[0]].push_back(item);
    } else if (verb == "gap" && n == 3 && lane_ok(value[0])) {
      Item item = gap_record(uint32_t(value[1]), uint32_t(value[2]));
      item.visible_at = at;
      plan.items[value[0]].push_back(item);
    } else if (verb == "watermark" && n == 2 && timed && lane_ok(value[0])) {
      bench.lanes[value[0]].watermark_at[at] = uint32_t(value[1]);
    } else {
      return bad("not understood");
    }
  }
  return true;
}

bool run_case(Bench& bench, const std::string& path, int corrupt) {
  Plan plan;
  if (!read_case(bench, path, plan))
    return false;
  load(bench, plan);
  bench.run_to_end(400000);
  auto got = parse(bench, corrupt);
  compare(bench, got, reference(plan, 3));
  printf("%s: %zu events\n", path.c_str(), got.size());
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::map<std::string, Scenario> scenarios = {
      {"order", order}, {"gaps_and_down", gaps_and_down}, {"stall", stall},
      {"late", late},   {"long_record", long_record},     {"rate", rate},
      {"filler", filler}, {"gap_corner", gap_corner},
      {"stale_count", stale_count}, {"stale_gap", stale_gap},
      {"gap_behind_wide", gap_behind_wide},
      {"burst", burst}, {"burst_single_hit", burst_single_hit},
      {"one_hit_ahead", one_hit_ahead}, {"hit_backlog", hit_backlog},
      {"late_one_hit", late_one_hit}};
  std::string name = argc > 1 ? argv[1] : "";
  Bench bench;
  // Every port the merger drives, cycle by cycle, to compare two versions
  if (const char* path = getenv("MERGER_TRACE"))
    bench.trace = fopen(path, "w");
  if (name == "case" && argc > 2) {
    std::string path = argv[2];
    name = path.substr(path.find_last_of('/') + 1);
    name = name.substr(0, name.find('.'));
    bench.clear_missing = argc > 3 && std::string(argv[3]) == "clear-missing";
    bench.reset();
    if (!run_case(bench, path, -1))
      return 2;
  } else {
    int corrupt = argc > 2 ? atoi(argv[2]) : -1;
    auto found = scenarios.find(name);
    if (found == scenarios.end()) {
      fprintf(stderr, "usage: %s scenario [corrupt-entry] | %s case FILE [clear-missing]\n", argv[0], argv[0]);
      return 2;
    }
    bench.reset();
    found->second(bench, corrupt);
  }
  if (!bench.errors.empty()) {
    printf("FAIL %s: %zu errors\n", name.c_str(), bench.errors.size());
    return 1;
  }
  printf("PASS %s\n", name.c_str());
  return 0;
}
