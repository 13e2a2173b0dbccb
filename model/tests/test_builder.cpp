// Reference event builder on small directed cases
#include "mda_model.h"
#include "check.hpp"

#include <cstdint>
#include <vector>

namespace {

struct Event {
    unsigned tag = 0, flags = 0, length = 0, missing = 0;
    std::vector<unsigned long long> words;
};

struct Run {
    int builder = mda_builder_new();
    unsigned bx = 0;

    // bx_count runs a little ahead of every value a case sends, because a
    // value above it is a format error
    explicit Run(unsigned start)
    {
        bx = start + 200;
        for (int lane = 0; lane < MDA_LANES; lane++)
            mda_builder_lock(builder, lane, 1);
    }
    ~Run()
    {
        mda_builder_free(builder);
    }

    void word(int lane, unsigned long long value, int marked = 0)
    {
        mda_builder_word(builder, lane, bx, value, marked);
    }
    void idle(int lane, unsigned watermark)
    {
        word(lane, watermark & 0xFFFF);
    }
    void idle_all(unsigned watermark, int except = -1)
    {
        for (int lane = 0; lane < MDA_LANES; lane++) {
            if (lane != except)
                idle(lane, watermark);
        }
    }
    void fragment(int lane, unsigned tag, unsigned hits, unsigned sent)
    {
        word(lane, (1ull << 46) | (uint64_t(tag & 0xFFFF) << 30) | (uint64_t(hits) << 22) | 0x5A5);
        for (unsigned i = 0; i < sent; i++)
            hit(lane, i);
    }
    void hit(int lane, unsigned index)
    {
        word(lane, (2ull << 46) | (uint64_t(lane) << 8) | index);
    }
    std::vector<Event> events()
    {
        mda_builder_close_ready(builder);
        std::vector<Event> list;
        Event event;
        while (mda_builder_event(builder, &event.tag, &event.flags, &event.length, &event.missing) == 1) {
            event.words.resize(event.length);
            for (unsigned i = 0; i < event.length; i++)
                mda_builder_event_word(builder, i, &event.words[i]);
            mda_builder_event_pop(builder);
            list.push_back(event);
        }
        return list;
    }
};

unsigned lane_of(unsigned long long header)
{
    return unsigned(header >> 17) & 0x1F;
}

unsigned flags_of(unsigned long long header)
{
    return unsigned(header >> 12) & 0x1F;
}

unsigned hits_of(unsigned long long header)
{
    return unsigned(header >> 22) & 0xFF;
}

void basic_order_and_record()
{
    Run run(1000);
    run.idle_all(1000);
    run.fragment(2, 1005, 2, 2);
    run.fragment(7, 1003, 1, 1);
    run.idle_all(1010);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "basic: two events");
    if (events.size() != 2)
        return;
    check::expect(events[0].tag == 1003 && events[1].tag == 1005, "basic: tag order");
    check::expect(events[0].flags == MDA_EVENT_RESYNC && events[1].flags == 0, "basic: flags");
    check::expect(events[0].missing == 0 && events[1].missing == 0, "basic: complete");
    check::expect(events[1].length == 3 && lane_of(events[1].words[0]) == 2 &&
                  hits_of(events[1].words[0]) == 2, "basic: header word");

    // Record bytes of the first event
    const unsigned char expected[] = {0xE5, 0x04, 0x00, 0x02, 0x00, 0x00, 0x03, 0xEB, 0, 0, 0, 0};
    bool same = true;
    for (unsigned char byte : expected)
        same &= mda_builder_byte(run.builder) == byte;
    unsigned long long header = 0;
    for (int i = 0; i < 6; i++)
        header = (header << 8) | unsigned(mda_builder_byte(run.builder));
    check::expect(same, "basic: record header bytes");
    check::expect(header == ((1ull << 46) | (1003ull << 30) | (1ull << 22) | (7ull << 17) | 0x5A5),
                  "basic: record word bytes");
}

void relock_gap()
{
    Run run(2000);
    run.idle_all(2000);
    run.fragment(3, 2002, 0, 0);
    mda_builder_lock(run.builder, 3, 0);
    run.fragment(0, 2005, 0, 0);
    run.fragment(0, 2020, 0, 0);
    run.idle_all(2030, 3);

    run.bx = 2245;
    mda_builder_lock(run.builder, 3, 1);
    run.word(3, 0, 1);
    run.idle(3, 2040);
    run.fragment(0, 2035, 0, 0);
    run.fragment(0, 2040, 0, 0);
    run.fragment(0, 2041, 0, 0);
    run.fragment(3, 2041, 0, 0);
    run.idle_all(2050);

    std::vector<Event> events = run.events();
    const unsigned tags[] = {2002, 2005, 2020, 2035, 2040, 2041};
    const unsigned missing[] = {0, 1u << 3, 1u << 3, 1u << 3, 1u << 3, 0};
    check::expect(events.size() == 6, "relock: six events");
    for (size_t i = 0; i < events.size() && i < 6; i++) {
        check::expect(events[i].tag == tags[i], "relock: tags");
        check::expect(events[i].missing == missing[i], "relock: missing lane over (A, B]");
    }
    if (events.size() == 6)
        check::expect(events[5].length == 2, "relock: lane back at 2041");
    check::expect(mda_builder_counter(run.builder, 3, MDA_COUNT_GAP_RECORDS) == 1, "relock: one gap record");
}

void marked_inside_fragment()
{
    Run run(3000);
    run.idle_all(3000);
    run.fragment(1, 3003, 0, 0);
    run.fragment(5, 3003, 4, 2);
    run.word(5, 0x123, 1);
    run.idle(5, 3010);
    run.fragment(1, 3008, 0, 0);
    run.idle_all(3010);

    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "marked: two events");
    if (events.size() != 2)
        return;
    check::expect(events[0].tag == 3003 && events[0].missing == 0 && events[0].length == 4, "marked: event 3003");
    check::expect((events[0].flags & MDA_EVENT_DAMAGED) != 0, "marked: damaged flag");
    check::expect(flags_of(events[0].words[1]) == (MDA_FLAG_CORRUPTED | MDA_FLAG_TRUNCATED) &&
                  hits_of(events[0].words[1]) == 2, "marked: fragment flags and stored count");
    check::expect(events[1].tag == 3008 && events[1].missing == (1u << 5), "marked: lane 5 missing after");
}

void late_fragment()
{
    Run run(4000);
    run.idle_all(3990);
    run.fragment(0, 3999, 0, 0);
    run.idle_all(4000);
    run.fragment(0, 4001, 0, 0);
    run.idle_all(4050, 9);
    check::expect(run.events().size() == 1, "late: lane 9 holds tag 4001");
    check::expect(mda_builder_timeout(run.builder, 9, 3999) == 0, "late: time-out at 3999");

    std::vector<Event> events = run.events();
    check::expect(events.size() == 1 && events[0].tag == 4001 && events[0].missing == (1u << 9),
                  "late: 4001 closed without lane 9");

    run.fragment(9, 4001, 1, 1);
    run.idle(9, 4060);
    check::expect(mda_builder_rejoin(run.builder, 9, 4001) == 0, "late: rejoin at 4001");
    run.fragment(9, 4060, 0, 0);
    run.fragment(0, 4055, 0, 0);
    run.idle_all(4060);
    events = run.events();
    check::expect(events.size() == 1 && events[0].tag == 4055 && events[0].missing == 0,
                  "late: next event complete");
    check::expect(mda_builder_counter(run.builder, 9, MDA_COUNT_LATE_DROPS) == 2,
                  "late: merger and splitter drops counted");
}

void truncated_fragment()
{
    Run run(5000);
    run.idle_all(5000);
    run.fragment(4, 5001, 5, 2);
    run.fragment(4, 5002, 1, 1);
    run.idle_all(5010);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "truncated: two events");
    if (events.size() != 2)
        return;
    check::expect(events[0].length == 3 && hits_of(events[0].words[0]) == 2 &&
                  flags_of(events[0].words[0]) == MDA_FLAG_TRUNCATED, "truncated: stored count and flag");
    check::expect((events[0].flags & MDA_EVENT_DAMAGED) && !(events[1].flags & MDA_EVENT_DAMAGED),
                  "truncated: damaged flag");
    check::expect(hits_of(events[1].words[0]) == 1 && flags_of(events[1].words[0]) == 0, "truncated: next intact");
}

void tag_wrap()
{
    Run run(65535);
    run.idle_all(65530);
    run.fragment(0, 65534, 0, 0);
    run.fragment(0, 65535, 0, 0);
    run.fragment(0, 0, 0, 0);
    run.fragment(1, 1, 0, 0);
    run.idle_all(3);
    std::vector<Event> events = run.events();
    const unsigned tags[] = {65534, 65535, 65536, 65537};
    check::expect(events.size() == 4, "wrap: four events");
    for (size_t i = 0; i < events.size() && i < 4; i++)
        check::expect(events[i].tag == tags[i] && events[i].missing == 0, "wrap: unwrapped tags in order");
}

// Two gap records in a row with no event between them
void successive_gaps()
{
    Run run(7000);
    run.idle_all(7000);
    run.word(6, 0, 1);
    run.idle(6, 7010);
    run.word(6, 0, 1);
    run.idle(6, 7020);
    run.fragment(0, 7015, 0, 0);
    run.fragment(0, 7025, 0, 0);
    run.idle_all(7030);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "gaps: both events close");
    if (events.size() == 2)
        check::expect(events[0].missing == (1u << 6) && events[1].missing == 0, "gaps: missing mask");
}

// A stale tag near a 65,536 wrap lands below the watermark and is dropped
void stale_tag()
{
    Run run(65600);
    run.idle_all(65530);
    run.fragment(0, 65539, 1, 1);
    run.idle(0, 65530);
    run.fragment(0, 65532, 2, 2);
    run.fragment(0, 65545, 1, 1);
    run.idle_all(65550);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "stale: two events");
    if (events.size() == 2)
        check::expect(events[0].tag == 65539 && events[1].tag == 65545 && events[1].length == 2,
                      "stale: stale fragment gone, next one intact");
    check::expect(mda_builder_counter(run.builder, 0, MDA_COUNT_LATE_DROPS) == 1, "stale: one late drop");
    check::expect(mda_builder_counter(run.builder, 0, MDA_COUNT_FORMAT_ERRORS) == 0, "stale: its hits dropped with it");
    check::expect(mda_builder_watermark(run.builder, 0) == 65550, "stale: watermark never moved down");
}

// Idle words below the fragment's tag pause it, one at or above it closes it
void idle_pause()
{
    Run run(6100);
    run.idle_all(6000);
    run.fragment(4, 6003, 4, 2);
    run.idle(4, 6002);
    run.idle(4, 6002);
    run.hit(4, 2);
    run.hit(4, 3);

    run.fragment(4, 6001, 2, 1);
    run.idle(4, 6000);
    run.hit(4, 1);

    run.fragment(4, 6005, 3, 1);
    run.idle(4, 6005);
    run.hit(4, 1);
    run.hit(4, 2);
    run.idle_all(6010);

    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "pause: two events");
    if (events.size() != 2)
        return;
    check::expect(events[0].tag == 6003 && events[0].length == 5 && hits_of(events[0].words[0]) == 4 &&
                  flags_of(events[0].words[0]) == 0 && events[0].words[4] == ((2ull << 46) | (4u << 8) | 3),
                  "pause: fragment 6003 whole across the pause");
    check::expect(events[1].tag == 6005 && events[1].length == 2 && hits_of(events[1].words[0]) == 1 &&
                  flags_of(events[1].words[0]) == MDA_FLAG_TRUNCATED, "pause: idle at the tag truncates");
    check::expect(mda_builder_counter(run.builder, 4, MDA_COUNT_LATE_DROPS) == 1, "pause: late fragment dropped");
    check::expect(mda_builder_counter(run.builder, 4, MDA_COUNT_FORMAT_ERRORS) == 2,
                  "pause: hits after the truncation are format errors, a dropped fragment's are not");
}

// A tag or watermark above bx_count is a miscorrected word and is dropped
void future_value()
{
    Run run(3000);
    run.idle_all(3100);
    run.idle(2, 3300);
    run.fragment(2, 3250, 0, 0);
    run.fragment(0, 3150, 0, 0);
    run.idle_all(3160);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 1 && events[0].tag == 3150 && events[0].missing == 0,
                  "future: event 3150 complete");
    check::expect(mda_builder_counter(run.builder, 2, MDA_COUNT_FORMAT_ERRORS) == 2,
                  "future: both values counted as format errors");
    check::expect(mda_builder_watermark(run.builder, 2) == 3160, "future: watermark not moved by them");
}

// Near the start of an epoch a miscorrected value can unwrap below zero. It
// must compare below the watermark, so the lane goes on.
void epoch_start()
{
    Run run(2808);
    run.idle_all(2972);
    run.idle(21, 0xEBA6);
    run.fragment(21, 0xEBA6, 0, 0);
    run.fragment(0, 2990, 0, 0);
    run.idle_all(3000);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 1 && events[0].tag == 2990 && events[0].missing == 0,
                  "epoch start: event 2990 complete");
    check::expect(mda_builder_watermark(run.builder, 21) == 3000, "epoch start: watermark follows the lane");
    check::expect(mda_builder_counter(run.builder, 21, MDA_COUNT_LATE_DROPS) == 1 &&
                  mda_builder_counter(run.builder, 21, MDA_COUNT_FORMAT_ERRORS) == 0,
                  "epoch start: header below zero dropped as late");
}

// A fragment hidden behind one lane's gap records lies inside the first of
// two gaps of a higher lane. The higher lane's second record must wait until
// that fragment has closed with the lane missing.
void hidden_fragment()
{
    Run run(3000);
    run.idle_all(3000);
    run.word(3, 0, 1);
    run.idle(3, 3002);
    run.word(3, 0, 1);
    run.idle(3, 3004);
    run.fragment(3, 3006, 0, 0);
    run.word(27, 0, 1);
    run.idle(27, 3010);
    run.word(27, 0, 1);
    run.idle(27, 3020);
    run.fragment(0, 3030, 0, 0);
    run.idle_all(3040);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "hidden: two events");
    if (events.size() == 2) {
        check::expect(events[0].tag == 3006 && events[0].missing == (1u << 27), "hidden: 3006 without lane 27");
        check::expect(events[1].tag == 3030 && events[1].missing == 0, "hidden: 3030 complete");
    }
}

// The same with the two gaps on the lower lane. The merger can take both of
// its records in before the hidden fragment shows, and the event must still
// mark the lane missing.
void hidden_fragment_lower()
{
    Run run(3000);
    run.idle_all(3000);
    run.word(3, 0, 1);
    run.idle(3, 3010);
    run.word(3, 0, 1);
    run.idle(3, 3020);
    run.word(27, 0, 1);
    run.idle(27, 3002);
    run.fragment(27, 3006, 0, 0);
    run.fragment(0, 3030, 0, 0);
    run.idle_all(3040);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "hidden lower: two events");
    if (events.size() == 2) {
        check::expect(events[0].tag == 3006 && events[0].missing == (1u << 3), "hidden lower: 3006 without lane 3");
        check::expect(events[1].tag == 3030 && events[1].missing == 0, "hidden lower: 3030 complete");
    }
    unsigned start = 0, end = 0;
    check::expect(mda_builder_last_gap(run.builder, 3, &start, &end) == 1 && start == 3010 && end == 3020,
                  "hidden lower: newest gap record of lane 3");
    check::expect(mda_builder_last_gap(run.builder, 5, &start, &end) == 0, "hidden lower: no gap record on lane 5");
}

// A lane that is down lets lane 3 take both of its gap records in before
// the down lane comes back with a fragment inside the first one. Taken in
// key order, the records could hide a fragment only this way.
void hidden_fragment_down()
{
    Run run(3000);
    run.idle_all(3000);
    mda_builder_lock(run.builder, 9, 0);
    run.word(3, 0, 1);
    run.idle(3, 3010);
    run.word(3, 0, 1);
    run.idle(3, 3020);
    run.fragment(0, 3030, 0, 0);
    run.idle_all(3040, 9);
    mda_builder_close(run.builder, 3005);

    mda_builder_lock(run.builder, 9, 1);
    run.fragment(9, 3006, 0, 0);
    run.idle_all(3040);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "hidden down: two events");
    if (events.size() == 2) {
        check::expect(events[0].tag == 3006 && events[0].missing == (1u << 3), "hidden down: 3006 without lane 3");
        check::expect(events[1].tag == 3030 && events[1].missing == 0, "hidden down: 3030 complete");
    }
}

// A lane reset of both sides leaves a gap record at the head of every lane,
// with no fragment at any head until the records are taken in. Lane 2 comes
// back last, so the fragment of lane 7 lies inside its gap.
void every_lane_gap()
{
    Run run(9000);
    run.idle_all(9000);
    run.fragment(5, 9002, 0, 0);
    run.idle_all(9004);
    for (int lane = 0; lane < MDA_LANES; lane++)
        mda_builder_lock(run.builder, lane, 0);

    run.bx = 9245;
    for (int lane = 0; lane < MDA_LANES; lane++) {
        mda_builder_lock(run.builder, lane, 1);
        run.idle(lane, lane == 2 ? 9025 : 9010 + unsigned(lane % 3));
    }
    run.fragment(7, 9020, 0, 0);
    run.idle_all(9030);

    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "every lane gap: both events close");
    if (events.size() == 2) {
        check::expect(events[0].tag == 9002 && events[0].missing == 0, "every lane gap: 9002 complete");
        check::expect(events[1].tag == 9020 && events[1].missing == (1u << 2), "every lane gap: 9020 without lane 2");
    }
    check::expect(mda_builder_counter(run.builder, -1, MDA_COUNT_GAP_RECORDS) == MDA_LANES,
                  "every lane gap: one gap record a lane");
}

void core_reset_and_abort()
{
    Run run(8000);
    run.idle_all(8000);
    run.fragment(0, 8001, 0, 0);
    run.idle_all(8002);
    run.events();
    mda_builder_abort(run.builder, 8003);
    mda_builder_core_reset(run.builder);
    run.bx = 8105;
    run.idle_all(8100);
    run.fragment(2, 8101, 0, 0);
    run.idle_all(8102);
    std::vector<Event> events = run.events();
    check::expect(events.size() == 2, "reset: abort and one event");
    if (events.size() != 2)
        return;
    check::expect(events[0].flags == (MDA_EVENT_ABORT | MDA_EVENT_INCOMPLETE) &&
                  events[0].missing == 0x0FFFFFFF && events[0].length == 0, "reset: abort record");
    check::expect(events[1].flags == (0x10 | MDA_EVENT_RESYNC) && events[1].tag == 8101, "reset: new epoch");
}

}

int main()
{
    check::name = "model-builder";
    basic_order_and_record();
    relock_gap();
    marked_inside_fragment();
    late_fragment();
    truncated_fragment();
    tag_wrap();
    successive_gaps();
    stale_tag();
    idle_pause();
    future_value();
    epoch_start();
    hidden_fragment();
    hidden_fragment_lower();
    hidden_fragment_down();
    every_lane_gap();
    core_reset_and_abort();
    return check::finish();
}
