// Reference check: decoder words against the hybrids, records against the model's event builder
#include "bench.h"
#include "lanes.h"
#include "records.h"

#include <algorithm>

namespace bench {

namespace {

constexpr uint64_t LOSS_PS = 1500000;
constexpr uint64_t COUNT_HISTORY_PS = 100000000;
constexpr unsigned EPOCH_OPEN_CROSSING = 2304;
constexpr uint64_t ALIGN_EARLIEST_PS = 6000000;
constexpr uint64_t ALIGN_LATEST_PS = 100000;

struct Input {
    enum Kind { Word, First } kind;
    uint64_t at;
    uint64_t word;
    unsigned slow_control;
    bool marked;
};

struct Probe {
    int lane = -1;
    std::deque<Input> held;
    std::deque<std::pair<unsigned, bool>> pattern;
    int candidate = -1;
    int sightings = 0;
};

struct CountPoint {
    uint64_t at = 0;
    uint64_t corrected_low = 0;
    uint64_t corrected_high = 0;
    uint64_t marked = 0;
};

struct LaneCheck {
    bool up = false;
    uint64_t last_word_ps = 0;
    bool aligned = false;
    int64_t next = 0;
    uint64_t words = 0;
    uint64_t good = 0;
    uint64_t marked = 0;
    uint64_t extra_marks = 0;
    uint64_t unaligned = 0;
    bool reset_word_due = false;
    uint64_t reset_words_unmarked = 0;

    // Counter register bounds since the last core reset, with their history
    CountPoint since_reset;
    std::deque<CountPoint> history;
};

struct Expectation {
    unsigned tag, flags, length, missing;
    std::vector<uint64_t> words;
};

std::vector<Probe> probes;
LaneCheck checks[LANES];
int builder = -1;
int bound = 0;
bool in_reset = false;
int timeouts = 0;
int timeouts_under_busy = 0;
unsigned oldest_header_crossings = 0;
bool splitters_in_reset = false;
int resets = 0;
int aborts = 0;
int abandoned = 0;
std::deque<Expectation> before_reset;
bool epoch_known = false;
int epoch_offset = 0;
int dut_epoch = -1;
uint64_t compared = 0;
uint64_t lost_at_reset = 0;
uint64_t dut_events_epoch = 0;
unsigned last_dut_tag = 0;
bool have_last_tag = false;
bool system_reset_skip = false;
uint64_t lost_at_system_reset = 0;

// Events each lane is missing from, with the first and last such tag
struct MissingSpan {
    uint64_t events = 0;
    unsigned first = 0;
    unsigned last = 0;
};
MissingSpan missing_spans[LANES];

// Gap records the splitters have written in this epoch, as (A, B]. Records
// of an older epoch that arrive after a core reset are not checked here.
std::vector<std::pair<unsigned, unsigned>> written_gaps[LANES];
unsigned gaps_seen[LANES];
bool gap_check_armed = true;
uint64_t gap_marks_checked = 0;

Expectation pop_builder_event()
{
    Expectation e;
    mda_builder_event(builder, &e.tag, &e.flags, &e.length, &e.missing);
    for (unsigned i = 0; i < e.length; i++) {
        unsigned long long word = 0;
        mda_builder_event_word(builder, i, &word);
        e.words.push_back(word);
    }
    mda_builder_event_pop(builder);
    return e;
}

bool builder_has_event()
{
    unsigned tag, flags, length, missing;
    return mda_builder_event(builder, &tag, &flags, &length, &missing) == 1;
}

void count(LaneCheck &c, uint64_t at, uint64_t corrected_low, uint64_t corrected_high, uint64_t marked)
{
    CountPoint &p = c.since_reset;
    p.at = at;
    p.corrected_low += corrected_low;
    p.corrected_high += corrected_high;
    p.marked += marked;
    c.history.push_back(p);
    while (c.history.size() > 1 && c.history.front().at + COUNT_HISTORY_PS < at)
        c.history.pop_front();
}

// A marked or unaligned frame may hold up to eight corrected codewords
void word_check(int lane, const Input &in)
{
    LaneCheck &c = checks[lane];
    Lane &state = lane_state(lane);
    c.words++;
    if (in.marked) {
        c.marked++;
        count(c, in.at, 0, 8, 0);
    }

    if (!c.aligned) {
        if (in.marked) {
            c.unaligned++;
            return;
        }
        int64_t found = -1;
        int candidates = 0;
        for (size_t k = 0; k < state.history.size(); k++) {
            const Expected &e = state.history[k];
            if (e.sent_ps + ALIGN_EARLIEST_PS < in.at || e.sent_ps + ALIGN_LATEST_PS > in.at)
                continue;
            // A planted entry still aligns on the word really sent, so the
            // check below is the one that sees the plant
            uint64_t sent = e.planted ? e.word ^ 1 : e.word;
            if (e.marks == 0 && sent == in.word && e.slow_control == in.slow_control) {
                if (found < 0)
                    found = state.history_base + int64_t(k);
                candidates++;
            }
        }
        if (!check(found >= 0, "lane %d: good word %012llx sc %x at %.3f us was sent by the hybrid", lane,
                   (unsigned long long)in.word, in.slow_control, double(in.at) / PS_PER_US)) {
            c.unaligned++;
            count(c, in.at, 0, 8, 0);
            return;
        }
        if (candidates > 1)
            note("lane %d: %d equal frames to align on, took the oldest", lane, candidates);
        c.aligned = true;
        c.next = found;
    }

    int64_t index = c.next - state.history_base;
    if (!check(index >= 0 && index < int64_t(state.history.size()),
               "lane %d: decoded frame %lld lies in the hybrid's history", lane, (long long)c.next)) {
        c.aligned = false;
        return;
    }
    const Expected &e = state.history[size_t(index)];
    c.next++;
    if (in.marked) {
        if (e.marks == 0)
            c.extra_marks++;
        return;
    }
    c.good++;
    check(e.marks == 0, "lane %d: frame %lld passed unmarked, the model marks it 0x%x", lane,
          (long long)(c.next - 1), e.marks);
    bool same = check(e.word == in.word && e.slow_control == in.slow_control,
                      "lane %d: frame %lld decoded %012llx/%x, sent %012llx/%x", lane, (long long)(c.next - 1),
                      (unsigned long long)in.word, in.slow_control, (unsigned long long)e.word, e.slow_control);
    if (e.planted && !same)
        note("planted fault caught: lane %d frame %lld", lane, (long long)(c.next - 1));
    count(c, in.at, e.corrected, e.corrected, 0);
}

// Decoder output against the hybrid's frames; the builder is fed from the
// splitter probes instead
void lane_input(int lane, const Input &in)
{
    LaneCheck &c = checks[lane];
    if (in.kind == Input::First || !c.up) {
        c.up = true;
        c.aligned = false;
        if (in.kind == Input::First)
            return;
    }
    c.last_word_ps = in.at;

    // The decoder leaves the first frame after a core reset unmarked though
    // its descrambler state is unknown. The splitter's epoch gate keeps it
    // out of the buffers, so the check skips it and tb_splitter_word makes
    // sure no word that early is taken.
    if (c.reset_word_due) {
        c.reset_word_due = false;
        if (!in.marked) {
            c.reset_words_unmarked++;
            return;
        }
    }
    word_check(lane, in);
}

// Binding: the hybrids send 0xF, lane[2:0], 8 + lane[4:3] and 0xE on
// alternate frames as slow-control bits
void try_bind(int handle)
{
    Probe &probe = probes[size_t(handle)];
    auto &p = probe.pattern;
    if (p.size() < 7)
        return;
    size_t n = p.size();
    const auto &a = p[n - 7], &b = p[n - 5], &c = p[n - 3], &d = p[n - 1];
    if (a.second || b.second || c.second || d.second)
        return;
    if (a.first != 0xF || b.first >= 8 || c.first < 8 || c.first > 11 || d.first != 0xE)
        return;
    int lane = int(b.first + 8 * (c.first - 8));
    if (lane >= LANES)
        return;
    if (lane != probe.candidate) {
        probe.candidate = lane;
        probe.sightings = 1;
        return;
    }
    if (++probe.sightings < 2)
        return;
    for (const Probe &other : probes)
        if (!check(other.lane != lane, "decoder probe %d and another both carry lane %d", handle, lane))
            return;
    probe.lane = lane;
    bound++;
    for (const Input &in : probe.held)
        lane_input(lane, in);
    probe.held.clear();
}

void probe_input(int handle, const Input &in)
{
    if (handle < 0 || handle >= int(probes.size()) || in_reset)
        return;
    Probe &probe = probes[size_t(handle)];
    if (probe.lane >= 0) {
        lane_input(probe.lane, in);
        return;
    }
    probe.held.push_back(in);
    if (probe.held.size() > 20000)
        probe.held.pop_front();
    if (in.kind == Input::Word) {
        probe.pattern.emplace_back(in.slow_control, in.marked);
        if (probe.pattern.size() > 16)
            probe.pattern.pop_front();
        try_bind(handle);
    }
}

void take_gap(int lane)
{
    unsigned written = mda_builder_counter(builder, lane, MDA_COUNT_GAP_RECORDS);
    if (written == gaps_seen[lane])
        return;
    gaps_seen[lane] = written;
    unsigned start = 0, end = 0;
    if (mda_builder_last_gap(builder, lane, &start, &end) == 1)
        written_gaps[lane].emplace_back(start, end);
}

// A lane is missing from every event with a tag inside (A, B] of any of its
// gap records, whatever order the merger took them in
void check_gap_marks(const Record &r)
{
    static bool plant = planted("gap");
    for (int lane = 0; lane < LANES; lane++) {
        auto &gaps = written_gaps[lane];
        for (const auto &gap : gaps) {
            if (!(int32_t(gap.first - r.tag) < 0 && int32_t(r.tag - gap.second) <= 0))
                continue;
            unsigned missing = r.missing;
            bool planted = plant;
            if (planted) {
                plant = false;
                missing &= ~(1u << lane);
                note("planted: lane %d's missing bit cleared in event %u", lane, r.tag);
            }
            gap_marks_checked++;
            if (!check((missing >> lane) & 1, "event %u marks lane %d missing inside its gap record (%u, %u]", r.tag,
                       lane, gap.first, gap.second) && planted)
                note("planted fault caught: gap record (%u, %u] of lane %d", gap.first, gap.second, lane);
        }
        auto spent = [&](const std::pair<unsigned, unsigned> &gap) { return int32_t(r.tag - gap.second) >= 0; };
        gaps.erase(std::remove_if(gaps.begin(), gaps.end(), spent), gaps.end());
    }
}

void compare(Expectation e, const Record &r)
{
    static bool plant = option("plant", "") == "event";
    bool planted = plant && compared == 20;
    if (planted) {
        plant = false;
        if (e.words.empty())
            e.missing ^= 1;
        else
            e.words[0] ^= 1;
        note("planted: expected event %u altered", e.tag);
    }
    bool same = e.tag == r.tag && ((e.flags & 0xF) == (r.flags & 0xF)) && e.length == r.length &&
                e.missing == r.missing && e.words == r.words;
    compared++;
    if (check(same, "event %u (datagram %u) matches the reference", r.tag, r.sequence))
        return;
    if (planted)
        note("planted fault caught: event %u", r.tag);
    note("  received flags %02x length %u missing %07x, expected tag %u flags %02x length %u missing %07x",
         r.flags, r.length, r.missing, e.tag, e.flags, e.length, e.missing);
    for (int lane = 0; lane < LANES; lane++) {
        if (((e.missing ^ r.missing) >> lane & 1) == 0)
            continue;
        int is_gap = 0;
        unsigned tag = 0, gap_end = 0, hits = 0;
        unsigned long long header = 0;
        int head = mda_builder_head(builder, lane, &is_gap, &tag, &gap_end, &header, &hits);
        note("  lane %d now: up %d, timed out %d, watermark %u, head %s %u..%u", lane, mda_builder_lane_up(builder, lane),
             mda_builder_timed_out(builder, lane), mda_builder_watermark(builder, lane),
             head != 1 ? "none" : is_gap ? "gap" : "fragment", tag, gap_end);
    }
    size_t n = std::max(e.words.size(), r.words.size());
    for (size_t i = 0; i < n && i < 12; i++)
        note("  word %zu: received %012llx expected %012llx", i,
             i < r.words.size() ? (unsigned long long)r.words[i] : 0ULL,
             i < e.words.size() ? (unsigned long long)e.words[i] : 0ULL);
}

} // namespace

void reference_setup()
{
    builder = mda_builder_new();
}

void reference_tick()
{
    for (int lane = 0; lane < LANES; lane++) {
        LaneCheck &c = checks[lane];
        if (c.up && now_ps() - c.last_word_ps > LOSS_PS) {
            c.up = false;
            c.aligned = false;
        }
    }
}

uint64_t events_checked() { return compared; }
uint32_t merger_last_closed() { return mda_builder_last_closed(builder); }
uint32_t lane_watermark(int lane) { return mda_builder_watermark(builder, lane); }
int stall_timeouts(bool under_busy) { return under_busy ? timeouts_under_busy : timeouts; }
unsigned oldest_header() { return oldest_header_crossings; }

// Every tag the merger has closed has reached the host
bool shipped_all() { return have_last_tag && last_dut_tag == mda_builder_last_closed(builder); }

void missing_report(const std::string &name, int lane)
{
    const MissingSpan &span = missing_spans[lane];
    note("figures %s: lane %d missing from %llu events, tags %u to %u", name.c_str(), lane,
         (unsigned long long)span.events, span.first, span.last);
}

uint64_t missing_events(int lane) { return missing_spans[lane].events; }

void reference_record(const Record &r)
{
    record_seen(r);
    if (r.flags & MDA_EVENT_ABORT) {
        aborts++;
        check(r.flags == ((r.flags & 0xF0) | MDA_EVENT_ABORT | MDA_EVENT_INCOMPLETE) && r.length == 0 &&
              r.missing == 0x0FFFFFFF, "abort record fields (flags %02x length %u mask %08x)",
              r.flags, r.length, r.missing);
        check(aborts <= resets, "abort record %d follows a core reset (%d seen)", aborts, resets);
        return;
    }

    int epoch = int(r.flags >> 4);
    if (dut_epoch >= 0 && epoch != dut_epoch) {
        check(!before_reset.empty() || resets > 0, "event epoch changes from %d to %d only after a core reset",
              dut_epoch, epoch);
        lost_at_reset += before_reset.size();
        before_reset.clear();
        have_last_tag = false;
        dut_events_epoch = 0;
        gap_check_armed = true;
    }
    dut_epoch = epoch;
    dut_events_epoch++;

    if (have_last_tag)
        check(r.tag > last_dut_tag, "event tags increase (%u after %u)", r.tag, last_dut_tag);
    last_dut_tag = r.tag;
    have_last_tag = true;

    for (int lane = 0; lane < LANES; lane++) {
        if (((r.missing >> lane) & 1) == 0)
            continue;
        MissingSpan &span = missing_spans[lane];
        if (span.events++ == 0)
            span.first = r.tag;
        span.last = r.tag;
    }

    if (gap_check_armed)
        check_gap_marks(r);

    // Events closed before the last core reset come from the saved list
    if (!before_reset.empty()) {
        Expectation e = before_reset.front();
        before_reset.pop_front();
        compare(e, r);
        return;
    }

    static int traced = int(option_number("trace_lane", 99));
    if (traced < LANES) {
        int is_gap = 0;
        unsigned tag = 0, gap_end = 0, hits = 0;
        unsigned long long header = 0;
        int head = mda_builder_head(builder, traced, &is_gap, &tag, &gap_end, &header, &hits);
        note("record %u: lane %d head %s %u..%u before the close", r.tag, traced,
             head != 1 ? "none" : is_gap ? "gap" : "fragment", tag, gap_end);
    }
    mda_builder_close(builder, r.tag);
    while (builder_has_event()) {
        Expectation e = pop_builder_event();
        if (e.tag < r.tag && system_reset_skip) {
            lost_at_system_reset++;
            continue;
        }
        if (e.tag < r.tag) {
            check(false, "reference event %u (flags %02x, %u words) was shipped", e.tag, e.flags, e.length);
            continue;
        }
        system_reset_skip = false;
        if (!epoch_known) {
            epoch_known = true;
            epoch_offset = int(e.flags >> 4) - epoch;
        }
        e.flags = (e.flags & 0x0F) | unsigned(((int(e.flags >> 4) - epoch_offset) & 0xF) << 4);
        compare(e, r);
        return;
    }
    check(false, "event %u (flags %02x, %u words, datagram %u) has a reference event", r.tag, r.flags, r.length,
          r.sequence);
}

void reference_system_reset() { system_reset_skip = true; }
uint64_t events_lost_at_system_reset() { return lost_at_system_reset; }

void reference_abandoned(uint32_t sequence)
{
    abandoned++;
    note("record abandoned by restart datagram %u", sequence);
}

void reference_finish(bool drained)
{
    if (drained) {
        mda_builder_close_ready(builder);
        int left = 0;
        while (builder_has_event()) {
            Expectation e = pop_builder_event();
            if (left++ < 10)
                check(false, "reference event %u (%u words) was shipped before the end", e.tag, e.length);
        }
        check(left == 0, "%d reference events left unshipped", left);
    }
    for (int lane = 0; lane < LANES; lane++) {
        const LaneCheck &c = checks[lane];
        note("lane %2d: %llu words, %llu good, %llu marked (%llu beyond the model), %llu unaligned", lane,
             (unsigned long long)c.words, (unsigned long long)c.good, (unsigned long long)c.marked,
             (unsigned long long)c.extra_marks, (unsigned long long)c.unaligned);
    }
    for (int lane = 0; lane < LANES; lane++)
        check(checks[lane].good >= 100, "lane %d delivered good frames (%llu)", lane,
              (unsigned long long)checks[lane].good);
    check(bound == LANES, "every lane decoder probe found its lane (%d of %d, %zu probes)", bound, LANES,
          probes.size());
    uint64_t reset_words = 0;
    for (const LaneCheck &c : checks)
        reset_words += c.reset_words_unmarked;
    note("first decoder words after a core reset left unmarked and skipped: %llu", (unsigned long long)reset_words);
    note("events compared %llu, lost at core resets %llu, lost at system resets %llu, aborts %d, core resets %d",
         (unsigned long long)compared, (unsigned long long)lost_at_reset, (unsigned long long)lost_at_system_reset,
         aborts, resets);
    note("missing marks required by gap records and checked: %llu", (unsigned long long)gap_marks_checked);
}

// Counter read-back at the end, against what the testbench saw
CounterBounds counter_bounds(int lane, uint64_t from, uint64_t to)
{
    CounterBounds bounds;
    for (const CountPoint &p : checks[lane].history) {
        if (p.at <= from) {
            bounds.corrected_low = p.corrected_low;
            bounds.marked_low = p.marked;
        }
        if (p.at <= to) {
            bounds.corrected_high = p.corrected_high;
            bounds.marked_high = p.marked;
        }
    }
    return bounds;
}
uint64_t events_in_epoch() { return dut_events_epoch; }

} // namespace bench

using namespace bench;

extern "C" int tb_probe_register()
{
    probes.emplace_back();
    return int(probes.size()) - 1;
}

extern "C" void tb_decoder_word(int handle, long long at, unsigned long long word, int slow_control, int marked)
{
    set_now(uint64_t(at));
    Input in{Input::Word, uint64_t(at), word, unsigned(slow_control), marked != 0};
    probe_input(handle, in);
}

extern "C" void tb_decoder_first(int handle, long long at)
{
    set_now(uint64_t(at));
    Input in{Input::First, uint64_t(at), 0, 0, false};
    probe_input(handle, in);
}

extern "C" void tb_decoder_reset(int handle, long long at, int asserted)
{
    (void)handle;
    set_now(uint64_t(at));
    if (asserted && !in_reset) {
        in_reset = true;
        for (LaneCheck &c : checks) {
            c.up = false;
            c.aligned = false;
            c.since_reset = CountPoint();
            c.history.clear();
            c.reset_word_due = true;
        }
    } else if (!asserted && in_reset) {
        in_reset = false;
    }
}

// Splitter inputs: every lane reports a core reset, the first one acts
extern "C" void tb_splitter_reset(int lane, long long at, int asserted)
{
    (void)lane;
    set_now(uint64_t(at));
    if (asserted && !splitters_in_reset) {
        splitters_in_reset = true;
        resets++;
        while (builder_has_event()) {
            Expectation e = pop_builder_event();
            if (epoch_known)
                e.flags = (e.flags & 0x0F) | unsigned(((int(e.flags >> 4) - epoch_offset) & 0xF) << 4);
            before_reset.push_back(e);
        }
        mda_builder_core_reset(builder);
        for (int lane = 0; lane < LANES; lane++)
            written_gaps[lane].clear();
        gap_check_armed = false;
        note("core reset at %.3f us, %zu reference events closed before it", double(at) / PS_PER_US,
             before_reset.size());
    } else if (!asserted && splitters_in_reset) {
        splitters_in_reset = false;
    }
}

// The builder closes what the merger closes when it closes it, so lanes that
// are down or gaps still in the buffers are seen as the merger saw them
extern "C" void tb_merger_close(long long at, unsigned tag)
{
    set_now(uint64_t(at));
    if (!splitters_in_reset && tag != 0)
        mda_builder_close(builder, tag);
}

extern "C" void tb_merger_timeout(long long at, int lane, int timed_out, unsigned tag)
{
    set_now(uint64_t(at));
    if (splitters_in_reset || lane < 0 || lane >= LANES)
        return;
    bool busy = false;
    for (int pair = 0; pair < PAIRS; pair++)
        busy |= pair_busy(pair);
    if (timed_out) {
        timeouts++;
        timeouts_under_busy += busy ? 1 : 0;
    }
    note("lane %d %s at closed tag %u, busy %s", lane, timed_out ? "timed out" : "rejoins", tag, busy ? "on" : "off");

    // The builder answers -1 when it has closed nothing, which is also
    // where the merger is when last_tag reads 0
    int result = timed_out ? mda_builder_timeout(builder, lane, tag) : mda_builder_rejoin(builder, lane, tag);
    check(result == 0 || (tag == 0 && mda_builder_last_closed(builder) == 0), "reference builder follows lane %d's %s at tag %u", lane, timed_out ? "time-out" : "rejoin",
          tag);
}

extern "C" void tb_splitter_lock(int lane, long long at, unsigned bx, int locked)
{
    set_now(uint64_t(at));
    if (lane < 0 || lane >= LANES || splitters_in_reset)
        return;
    if (lane == int(option_number("trace_lane", 99)))
        note("lane %d splitter lock %d at bx %u", lane, locked, bx);
    mda_builder_lock(builder, lane, locked);
    take_gap(lane);
}

// The marked frame counter counts what the splitter takes
extern "C" void tb_splitter_word(int lane, long long at, unsigned bx, unsigned long long word, int marked)
{
    set_now(uint64_t(at));
    if (lane < 0 || lane >= LANES || splitters_in_reset)
        return;
    check(bx > EPOCH_OPEN_CROSSING, "lane %d: splitter takes words only after crossing %u (%u)", lane,
          EPOCH_OPEN_CROSSING, bx);
    static int traced = int(option_number("trace_lane", 99));
    if (lane == traced)
        note("lane %d splitter word %012llx%s at bx %u, builder watermark %u", lane, word, marked ? " marked" : "",
             bx, mda_builder_watermark(builder, lane));
    if (!marked && (word >> 46) == MDA_WORD_HEADER)
        oldest_header_crossings = std::max(oldest_header_crossings, (bx - unsigned(word >> 30)) & 0xFFFF);
    mda_builder_word(builder, lane, bx, word, marked);
    take_gap(lane);
    if (marked)
        count(checks[lane], uint64_t(at), 0, 0, 1);
}
