// Reference splitters and merger: fragments, gap records and event records
#include "mda_model.h"
#include "frame.hpp"
#include "handles.hpp"

#include <algorithm>
#include <deque>
#include <utility>
#include <vector>

namespace mda {

namespace {

constexpr unsigned COUNTERS = 10;

struct Item {
    bool gap = false;
    uint32_t tag = 0;        // fragment tag, or A for a gap record
    uint32_t gap_end = 0;    // B
    uint64_t header = 0;
    std::vector<uint64_t> hits;
    unsigned words = 0;
};

struct Lane {
    // splitter
    bool locked = false;
    bool up = false;
    bool reference = false;
    bool was_up = false;
    bool outage = false;
    uint32_t outage_start = 0;
    uint32_t watermark = 0;
    uint32_t age = 0;        // watermark less the crossing, at the last word while referenced
    bool full = false;

    bool open = false;
    Item current;
    unsigned announced = 0;
    unsigned received = 0;
    unsigned flags = 0;
    unsigned discard = 0;
    bool discard_overflow = false;
    uint32_t discard_tag = 0;

    bool previous_header = false;
    uint32_t previous_tag = 0;

    std::deque<Item> buffer;
    unsigned held = 0;
    unsigned counters[COUNTERS] = {};

    // Every gap record written since the last core reset whose B is not
    // yet closed, as (A, B]
    std::vector<std::pair<uint32_t, uint32_t>> gaps;
    bool gap_written = false;
    std::pair<uint32_t, uint32_t> last_gap;

    // merger
    bool timed_out = false;
#if defined(MDA_FAULT_GAP_TAKE) || defined(MDA_FAULT_GAP_LAST)
    bool taken = false;
    uint32_t taken_start = 0;
    uint32_t taken_end = 0;
#endif
};

struct Event {
    uint32_t tag = 0;
    unsigned flags = 0;
    uint32_t missing = 0;
    std::vector<uint64_t> words;
};

struct Builder {
    Lane lanes[MDA_LANES];
    bool closed = false;
    uint32_t last_closed = 0;
    unsigned epoch = 0;
    bool resync = true;
    unsigned events_built = 0;
    std::deque<Event> events;
    std::deque<unsigned char> stream;
};

HandleTable<Builder> builders;

Lane *lane_of(Builder *builder, int lane)
{
    if (!builder || lane < 0 || lane >= MDA_LANES)
        return nullptr;
    return &builder->lanes[lane];
}

// Tags and watermarks wrap after 2^32 crossings and start near zero in every
// epoch, so they are ordered by the sign of their 32-bit difference, as in
// the splitter and the merger
bool before(uint32_t a, uint32_t b)
{
#ifdef MDA_FAULT_UNSIGNED
    return a < b;
#else
    return int32_t(a - b) < 0;
#endif
}

void count(Lane &lane, unsigned counter, unsigned amount = 1)
{
    unsigned sum = lane.counters[counter] + amount;
    lane.counters[counter] = sum < lane.counters[counter] ? 0xFFFFFFFFu : sum;
}

void hold(Lane &lane, unsigned words)
{
    lane.held += words;
    if (lane.held > lane.counters[MDA_COUNT_MOST_HELD])
        lane.counters[MDA_COUNT_MOST_HELD] = lane.held;
}

// Splitter

uint32_t unwrap(const Lane &lane, unsigned value, uint32_t bx)
{
#ifdef MDA_FAULT_UNWRAP
    (void)lane;
    (void)bx;
    return value;
#else
    // After a relock the first value keeps the age of the lane's data at
    // its last word before the loss, counted from the crossing in steps of 64
    if (!lane.reference && lane.was_up) {
        uint32_t base = (bx & ~63u) + lane.age;
        return base + uint32_t(int32_t(int16_t(uint16_t(value - base))));
    }
    if (!lane.reference)
        return bx - ((bx - value) & 0xFFFF);
#ifdef MDA_FAULT_FORWARD_UNWRAP
    return lane.watermark + ((value - lane.watermark) & 0xFFFF);
#else
    // Nearest to the watermark, so a stale value lands below it
    int16_t offset = int16_t(uint16_t(value - lane.watermark));
    return lane.watermark + uint32_t(int32_t(offset));
#endif
#endif
}

void close_fragment(Lane &lane, int lane_number, unsigned flags)
{
    lane.flags |= flags;
    Item &item = lane.current;
    unsigned stored = unsigned(item.hits.size());
#ifdef MDA_FAULT_STORED_COUNT
    stored = lane.announced;
#endif
    item.header &= ~((uint64_t(0xFF) << 22) | (uint64_t(0x3FF) << 12));
    item.header |= uint64_t(stored) << 22;
    item.header |= uint64_t(lane_number) << 17;
    item.header |= uint64_t(lane.flags) << 12;
    if (lane.flags & MDA_FLAG_TRUNCATED)
        count(lane, MDA_COUNT_TRUNCATED);
    count(lane, MDA_COUNT_FRAGMENTS);

    lane.buffer.push_back(item);
    lane.open = false;
    if (before(lane.watermark, item.tag))
        lane.watermark = item.tag;
}

void start_outage(Lane &lane)
{
    if (!lane.outage && lane.was_up) {
        lane.outage = true;
        lane.outage_start = lane.watermark;
    }
}

// The first good watermark after lock or after an outage
void good_watermark(Lane &lane, uint32_t value)
{
    // An outage that ends at or below its start leaves nothing to mark
    if (lane.outage && before(lane.outage_start, value)) {
        Item gap;
        gap.gap = true;
        gap.tag = lane.outage_start;
        gap.gap_end = value;
        gap.words = 2;
        lane.buffer.push_back(gap);
        lane.last_gap = {gap.tag, gap.gap_end};
        lane.gaps.push_back(lane.last_gap);
        lane.gap_written = true;
        hold(lane, 2);
        count(lane, MDA_COUNT_GAP_RECORDS);
    }
    lane.outage = false;
    lane.up = true;
    lane.was_up = true;
    lane.reference = true;
    if (before(lane.watermark, value))
        lane.watermark = value;
}

void open_fragment(Lane &lane, uint64_t word, uint32_t tag)
{
    lane.current = Item();
    lane.current.tag = tag;
    lane.current.header = word;
    lane.current.words = 1;
    if (!lane.previous_header || (lane.previous_tag >> 16) != (tag >> 16))
        lane.current.words++;
    lane.previous_header = true;
    lane.previous_tag = tag;
    hold(lane, lane.current.words);

    lane.open = true;
    lane.announced = unsigned(word >> 22) & 0xFF;
    lane.received = 0;
    lane.flags = 0;
    lane.watermark = tag - 1;
}

void take_hit(Lane &lane, int lane_number, uint64_t word)
{
    if (lane.discard > 0) {
        lane.discard--;
        if (lane.discard_overflow)
            count(lane, MDA_COUNT_OVERFLOW_WORDS);
        return;
    }
    if (!lane.open) {
        count(lane, MDA_COUNT_FORMAT_ERRORS);
        return;
    }
    if (lane.full) {
        count(lane, MDA_COUNT_OVERFLOW_WORDS);
        lane.discard = lane.announced - lane.received - 1;
        lane.discard_overflow = true;
        lane.discard_tag = lane.current.tag;
        close_fragment(lane, lane_number, MDA_FLAG_OVERFLOW | MDA_FLAG_TRUNCATED);
        return;
    }
    lane.current.hits.push_back(word);
    lane.current.words++;
    hold(lane, 1);
    if (++lane.received == lane.announced)
        close_fragment(lane, lane_number, 0);
}

void take_word(Lane &lane, int lane_number, uint32_t bx, uint64_t word, int marked)
{
    if (!lane.locked)
        return;
    if (lane.reference)
        lane.age = lane.watermark - bx;

    if (marked) {
        count(lane, MDA_COUNT_MARKED);
        lane.discard = 0;
        if (lane.open)
            close_fragment(lane, lane_number, MDA_FLAG_CORRUPTED | MDA_FLAG_TRUNCATED);
        start_outage(lane);
        return;
    }

    unsigned kind = unsigned(word >> 46) & 3;
    if (kind == MDA_WORD_RESERVED) {
        count(lane, MDA_COUNT_FORMAT_ERRORS);
        return;
    }
    if (kind == MDA_WORD_HIT) {
        take_hit(lane, lane_number, word);
        return;
    }

    bool header = kind == MDA_WORD_HEADER;
    uint32_t value = unwrap(lane, unsigned(header ? word >> 30 : word) & 0xFFFF, bx);

    // A synchronized hybrid cannot send a tag from the future, so such a
    // value is a miscorrected word
#ifndef MDA_FAULT_FUTURE
    if (before(bx, value)) {
        count(lane, MDA_COUNT_FORMAT_ERRORS);
        return;
    }
#endif

    // A hybrid held back by busy may stop between two hits and send idle
    // words below the fragment's tag. The fragment, kept or dropped, goes on.
    bool inside = lane.open || lane.discard > 0;
    uint32_t inside_tag = lane.open ? lane.current.tag : lane.discard_tag;
#ifdef MDA_FAULT_IDLE_CLOSE
    inside = false;
#endif
    if (!header && inside && before(value, inside_tag))
        return;

    lane.discard = 0;
    if (lane.open)
        close_fragment(lane, lane_number, MDA_FLAG_TRUNCATED);

    if (!header) {
        if (!lane.up || lane.outage)
            good_watermark(lane, value);
        else if (before(lane.watermark, value))
            lane.watermark = value;
        return;
    }

    if (!lane.up || lane.outage)
        good_watermark(lane, value - 1);

    unsigned hits = unsigned(word >> 22) & 0xFF;
    if (!before(lane.watermark, value)) {
        count(lane, MDA_COUNT_LATE_DROPS);
        lane.discard = hits;
        lane.discard_overflow = false;
        lane.discard_tag = value;
        return;
    }
    if (lane.full) {
        count(lane, MDA_COUNT_OVERFLOW_WORDS);
        lane.discard = hits;
        lane.discard_overflow = true;
        lane.discard_tag = value;
        lane.watermark = value - 1;
        start_outage(lane);
        return;
    }
    open_fragment(lane, word, value);
    if (hits == 0)
        close_fragment(lane, lane_number, 0);
}

void lose_lock(Lane &lane, int lane_number)
{
    lane.discard = 0;
    if (lane.open)
        close_fragment(lane, lane_number, MDA_FLAG_LOCK_LOST | MDA_FLAG_TRUNCATED);
    start_outage(lane);
    lane.locked = false;
    lane.up = false;
    lane.reference = false;
}

// Merger

void pop_head(Lane &lane)
{
    lane.held -= lane.buffer.front().words;
    lane.buffer.pop_front();
}

bool head_fragment(const Lane &lane)
{
    return !lane.buffer.empty() && !lane.buffer.front().gap;
}

bool inside_gap(uint32_t start, uint32_t end, uint32_t candidate)
{
#ifdef MDA_FAULT_GAP_END
    return before(start, candidate) && before(candidate, end);
#else
    return before(start, candidate) && !before(end, candidate);
#endif
}

// A gap record marks its lane missing from every event in (A, B], whatever
// the order in which the merger takes the lanes' records in
bool missing(const Lane &lane, uint32_t candidate)
{
    if (!lane.up && before(lane.watermark, candidate))
        return true;
    if (lane.timed_out)
        return true;
#ifdef MDA_FAULT_GAP_LAST
    return lane.taken && inside_gap(lane.taken_start, lane.taken_end, candidate);
#else
    for (const auto &gap : lane.gaps) {
        if (inside_gap(gap.first, gap.second, candidate))
            return true;
#ifdef MDA_FAULT_GAP_FIRST
        break;
#endif
    }
    return false;
#endif
}

bool gap_blocks(const Lane &lane, uint32_t candidate)
{
    return !lane.buffer.empty() && lane.buffer.front().gap && before(lane.buffer.front().tag, candidate);
}

// Rule 3 without its gap term, which is what the merger asks of every lane
// before it takes a gap record in
bool watermark_ready(const Lane &lane, uint32_t candidate)
{
    if (!lane.up || lane.timed_out)
        return true;
    return !before(lane.watermark, candidate);
}

bool ready(const Lane &lane, uint32_t candidate)
{
    return !gap_blocks(lane, candidate) && watermark_ready(lane, candidate);
}

void put32(std::deque<unsigned char> &stream, uint32_t value)
{
    for (int shift = 24; shift >= 0; shift -= 8)
        stream.push_back((unsigned char)(value >> shift));
}

void emit(Builder &builder, const Event &event)
{
    builder.stream.push_back(MDA_RECORD_MARKER);
    builder.stream.push_back((unsigned char)event.flags);
    builder.stream.push_back((unsigned char)(event.words.size() >> 8));
    builder.stream.push_back((unsigned char)event.words.size());
    put32(builder.stream, event.tag);
    put32(builder.stream, event.missing);
    for (uint64_t word : event.words) {
        for (int shift = 40; shift >= 0; shift -= 8)
            builder.stream.push_back((unsigned char)(word >> shift));
    }
    builder.events.push_back(event);
}

void build_event(Builder &builder, uint32_t candidate)
{
    Event event;
    event.tag = candidate;
    bool damaged = false;
    for (int i = 0; i < MDA_LANES; i++) {
        Lane &lane = builder.lanes[i];
        if (missing(lane, candidate))
            event.missing |= 1u << i;
        if (!head_fragment(lane) || lane.buffer.front().tag != candidate)
            continue;
        const Item &item = lane.buffer.front();
        unsigned flags = unsigned(item.header >> 12) & 0x1F;
        damaged |= (flags & (MDA_FLAG_TRUNCATED | MDA_FLAG_OVERFLOW | MDA_FLAG_CORRUPTED)) != 0;
        event.words.push_back(item.header);
        event.words.insert(event.words.end(), item.hits.begin(), item.hits.end());
        pop_head(lane);
    }

    event.flags = (builder.epoch & 0xF) << 4;
    if (event.missing)
        event.flags |= MDA_EVENT_INCOMPLETE;
    if (damaged)
        event.flags |= MDA_EVENT_DAMAGED;
    if (builder.resync)
        event.flags |= MDA_EVENT_RESYNC;
    builder.resync = false;
    builder.closed = true;
    builder.last_closed = candidate;

    // Records that end at or below the closed tag can mark no later event
    for (Lane &lane : builder.lanes) {
        auto spent = [&](const std::pair<uint32_t, uint32_t> &gap) { return !before(candidate, gap.second); };
        lane.gaps.erase(std::remove_if(lane.gaps.begin(), lane.gaps.end(), spent), lane.gaps.end());
    }
    builder.events_built++;
    emit(builder, event);
}

int close_events(Builder &builder, bool limited, uint32_t limit)
{
    int closed = 0;
    for (;;) {
        bool changed = false;

        // Late fragments
        for (Lane &lane : builder.lanes) {
            while (builder.closed && head_fragment(lane) && !before(builder.last_closed, lane.buffer.front().tag)) {
#ifdef MDA_FAULT_LATE
                break;
#endif
                pop_head(lane);
                count(lane, MDA_COUNT_LATE_DROPS);
            }
        }

        // Lowest head, a gap record counting as just above its start A, so
        // that it is taken in after every fragment at A and before any above
        bool found = false;
        bool gap_lowest = false;
        uint32_t candidate = 0;
        for (const Lane &lane : builder.lanes) {
            if (lane.buffer.empty())
                continue;
            const Item &head = lane.buffer.front();
            if (!found || before(head.tag, candidate) || (head.tag == candidate && gap_lowest && !head.gap)) {
                candidate = head.tag;
                gap_lowest = head.gap;
                found = true;
            }
        }

        // A gap record leaves the head once every lane's watermark is at its
        // A, one record at a time. The missing masks come from the records
        // written, so the order taken here only decides when tags can close.
        // The candidate must count gap records too, or lanes that all hold
        // one at once, as after a lane reset of both sides, never close again.
        if (found && gap_lowest) {
            for (const Lane &lane : builder.lanes) {
                if (!watermark_ready(lane, candidate))
                    return closed;
            }
            for (Lane &lane : builder.lanes) {
                if (lane.buffer.empty() || !lane.buffer.front().gap || lane.buffer.front().tag != candidate)
                    continue;
#ifdef MDA_FAULT_GAP_TAKE
                if (lane.taken && !(builder.closed && !before(builder.last_closed, lane.taken_end)))
                    continue;
#endif
#if defined(MDA_FAULT_GAP_TAKE) || defined(MDA_FAULT_GAP_LAST)
                lane.taken = true;
                lane.taken_start = lane.buffer.front().tag;
                lane.taken_end = lane.buffer.front().gap_end;
#endif
                pop_head(lane);
                changed = true;
                break;
            }
            if (!changed)
                return closed;
            continue;
        }

        if (!found || (limited && before(limit, candidate)))
            break;
        for (const Lane &lane : builder.lanes) {
            if (!ready(lane, candidate))
                return closed;
        }
        build_event(builder, candidate);
        closed++;
    }
    return closed;
}

int apply_state(int handle, int lane_number, unsigned closed_tag, bool timed_out)
{
    Builder *builder = builders.get(handle);
    Lane *lane = lane_of(builder, lane_number);
    if (!lane)
        return -1;
    close_events(*builder, true, closed_tag);
    lane->timed_out = timed_out;
    return builder->closed && builder->last_closed == closed_tag ? 0 : -1;
}

}

}

using namespace mda;

extern "C" {

int mda_builder_new(void)
{
    return builders.add();
}

void mda_builder_free(int builder)
{
    builders.remove(builder);
}

void mda_builder_lock(int builder, int lane, int locked)
{
    Lane *state = lane_of(builders.get(builder), lane);
    if (!state)
        return;
    if (locked)
        state->locked = true;
    else if (state->locked)
        lose_lock(*state, lane);
}

void mda_builder_word(int builder, int lane, unsigned int bx,
                      unsigned long long word, int marked)
{
    if (Lane *state = lane_of(builders.get(builder), lane))
        take_word(*state, lane, bx, word & 0xFFFFFFFFFFFFull, marked);
}

void mda_builder_full(int builder, int lane, int full)
{
    if (Lane *state = lane_of(builders.get(builder), lane))
        state->full = full != 0;
}

int mda_builder_timeout(int builder, int lane, unsigned int closed_tag)
{
    return apply_state(builder, lane, closed_tag, true);
}

int mda_builder_rejoin(int builder, int lane, unsigned int closed_tag)
{
    return apply_state(builder, lane, closed_tag, false);
}

int mda_builder_close(int builder, unsigned int through_tag)
{
    Builder *state = builders.get(builder);
    return state ? close_events(*state, true, through_tag) : -1;
}

int mda_builder_close_ready(int builder)
{
    Builder *state = builders.get(builder);
    return state ? close_events(*state, false, 0) : -1;
}

void mda_builder_core_reset(int builder)
{
    Builder *state = builders.get(builder);
    if (!state)
        return;
    for (Lane &lane : state->lanes) {
        bool locked = lane.locked;
        unsigned counters[COUNTERS];
        std::copy(lane.counters, lane.counters + COUNTERS, counters);
        lane = Lane();
        lane.locked = locked;
        std::copy(counters, counters + COUNTERS, lane.counters);
    }
    state->closed = false;
    state->last_closed = 0;
    state->epoch = (state->epoch + 1) & 0xF;
    state->resync = true;
}

void mda_builder_set_epoch(int builder, unsigned int epoch)
{
    if (Builder *state = builders.get(builder))
        state->epoch = epoch & 0xF;
}

void mda_builder_abort(int builder, unsigned int tag)
{
    Builder *state = builders.get(builder);
    if (!state)
        return;
    Event event;
    event.tag = tag;
    event.flags = ((state->epoch & 0xF) << 4) | MDA_EVENT_ABORT | MDA_EVENT_INCOMPLETE;
    event.missing = 0x0FFFFFFF;
    emit(*state, event);
}

int mda_builder_event(int builder, unsigned int *tag, unsigned int *flags,
                      unsigned int *length, unsigned int *missing)
{
    Builder *state = builders.get(builder);
    if (!state)
        return -1;
    if (state->events.empty())
        return 0;
    const Event &event = state->events.front();
    *tag = event.tag;
    *flags = event.flags;
    *length = unsigned(event.words.size());
    *missing = event.missing;
    return 1;
}

int mda_builder_event_word(int builder, unsigned int index, unsigned long long *word)
{
    Builder *state = builders.get(builder);
    if (!state || state->events.empty() || index >= state->events.front().words.size())
        return -1;
    *word = state->events.front().words[index];
    return 0;
}

void mda_builder_event_pop(int builder)
{
    Builder *state = builders.get(builder);
    if (state && !state->events.empty())
        state->events.pop_front();
}

int mda_builder_byte(int builder)
{
    Builder *state = builders.get(builder);
    if (!state || state->stream.empty())
        return -1;
    int value = state->stream.front();
    state->stream.pop_front();
    return value;
}

unsigned int mda_builder_counter(int builder, int lane, int counter)
{
    Builder *state = builders.get(builder);
    if (!state || counter < 0 || counter >= int(COUNTERS))
        return 0;
    if (counter == MDA_COUNT_EVENTS)
        return lane < 0 ? state->events_built : 0;
    if (lane >= 0) {
        Lane *one = lane_of(state, lane);
        if (!one)
            return 0;
        return counter == MDA_COUNT_WORDS_HELD ? one->held : one->counters[counter];
    }
    unsigned total = 0;
    for (int i = 0; i < MDA_LANES; i++)
        total += mda_builder_counter(builder, i, counter);
    return total;
}

int mda_builder_head(int builder, int lane, int *is_gap, unsigned int *tag,
                     unsigned int *gap_end, unsigned long long *header, unsigned int *hits)
{
    Lane *state = lane_of(builders.get(builder), lane);
    if (!state)
        return -1;
    if (state->buffer.empty())
        return 0;
    const Item &item = state->buffer.front();
    *is_gap = item.gap;
    *tag = item.tag;
    *gap_end = item.gap_end;
    *header = item.header;
    *hits = unsigned(item.hits.size());
    return 1;
}

int mda_builder_head_hit(int builder, int lane, unsigned int index, unsigned long long *word)
{
    Lane *state = lane_of(builders.get(builder), lane);
    if (!state || state->buffer.empty() || index >= state->buffer.front().hits.size())
        return -1;
    *word = state->buffer.front().hits[index];
    return 0;
}

void mda_builder_head_pop(int builder, int lane)
{
    Lane *state = lane_of(builders.get(builder), lane);
    if (state && !state->buffer.empty())
        pop_head(*state);
}

int mda_builder_last_gap(int builder, int lane, unsigned int *start, unsigned int *end)
{
    Lane *state = lane_of(builders.get(builder), lane);
    if (!state || !state->gap_written)
        return 0;
    *start = state->last_gap.first;
    *end = state->last_gap.second;
    return 1;
}

unsigned int mda_builder_watermark(int builder, int lane)
{
    Lane *state = lane_of(builders.get(builder), lane);
    return state ? state->watermark : 0;
}

unsigned int mda_builder_last_closed(int builder)
{
    Builder *state = builders.get(builder);
    return state ? state->last_closed : 0;
}

int mda_builder_lane_up(int builder, int lane)
{
    Lane *state = lane_of(builders.get(builder), lane);
    return state ? int(state->up) : -1;
}

int mda_builder_timed_out(int builder, int lane)
{
    Lane *state = lane_of(builders.get(builder), lane);
    return state ? int(state->timed_out) : -1;
}

}
