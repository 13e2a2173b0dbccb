// Hybrid emulators: line sampling for lane_phy, command frame reception
#include "bench.h"
#include "lanes.h"

#include <cmath>

namespace bench {

namespace {

constexpr double TAP_PS = 25.0;
constexpr double EDGE_PS = 150.0;
constexpr uint64_t CLOCK_GAP_PS = 100000;
constexpr int INVERTED_LANES[] = {5, 18, 27};

struct Side {
    uint64_t crossings = 0;
    uint64_t last_edge = 0;
    double period = 25000.0;
    bool running = false;
    int starts = 0;
};

struct CommandRx {
    int side = 0;
    int lock = -1;
    uint64_t lock_base = 0;
    bool locked = false;
    int offset = 0;
    uint64_t position = 0;
    int fill = 0;
    u64 hi = 0, lo = 0;
    u64 state = 0;
    int good_frames = 0;
    int bad_headers = 0;
    bool busy = false;
    bool sync_pending = false;
    unsigned sync_target = 0;
    uint64_t frames = 0;
    uint64_t marked = 0;
};

Side sides[2];
uint64_t core_report_ps = 0;
uint32_t core_report_bx = 0;
CommandRx pairs[PAIRS];
Lane lanes[LANES];
std::vector<int> command_handles;   // handle -> pair
uint64_t run_seed = 1;
unsigned design_events = 0, design_share = 0, design_hits = 0;
uint64_t busy_frames = 0;
uint64_t data_words = 0;
int plant_frames = 0;
bool free_hybrids = false;

int pair_of_lane(int lane) { return lane / 7; }
int side_of_pair(int pair) { return pair / 2; }

uint64_t frame_bit(const LineFrame &frame, int bit)
{
    return bit >= 64 ? (frame.hi >> (bit - 64)) & 1 : (frame.lo >> bit) & 1;
}

// Slow-control pattern: lane number on even frames, frame count on odd ones
unsigned slow_control_pattern(int lane, uint64_t frame)
{
    if (frame & 1)
        return (frame >> 1) & 0xF;
    switch ((frame >> 1) & 3) {
    case 0: return 0xF;
    case 1: return lane & 7;
    case 2: return 8 | (lane >> 3);
    default: return 0xE;
    }
}

void new_hybrid(Lane &lane)
{
    if (lane.hybrid >= 0)
        mda_hybrid_free(lane.hybrid);
    lane.hybrid = mda_hybrid_new(lane.index, run_seed);
    mda_hybrid_set_design(lane.hybrid, 0, 0, 0);
    mda_hybrid_set_errors(lane.hybrid, lane.errors_per_million, lane.error_weight);
    mda_hybrid_drop(lane.hybrid, 1);
    lane.mode = Lane::Dead;
}

// Hybrid starts once its command pair delivers frames, with its tag
// counter at zero, so its tags stay below the core's crossing count
void start_hybrid(Lane &lane, uint64_t crossing)
{
    mda_hybrid_set_tag_offset(lane.hybrid, unsigned((65536 - crossing % 65536) % 65536));
    mda_hybrid_restart(lane.hybrid, 0, 0);
    mda_hybrid_drop(lane.hybrid, lane.dropped ? 1 : 0);
    lane.mode = Lane::Unsynced;
}

void apply_design(Lane &lane)
{
    if (lane.mode == Lane::Synced)
        mda_hybrid_set_design(lane.hybrid, design_events, design_share, design_hits);
}

LineFrame make_frame(Lane &lane, int64_t index)
{
    Side &side = sides[lane.side];
    const CommandRx &pair = pairs[pair_of_lane(lane.index)];
    uint64_t crossing = lane.origin_crossing + 10 * uint64_t(index);
    LineFrame frame;

    unsigned slow_control = slow_control_pattern(lane.index, lane.frames_sent);
    if (lane.stalled) {
        mda_frame_encode(slow_control, u64(lane.stall_watermark), &lane.stall_state, &frame.hi, &frame.lo);
        lane.last_kind = MDA_WORD_IDLE;
    } else {
        mda_hybrid_set_slow_control(lane.hybrid, slow_control);
        lane.last_kind = mda_hybrid_frame(lane.hybrid, unsigned(crossing), pair.busy ? 1 : 0, &frame.hi, &frame.lo);
        if (lane.last_kind == MDA_WORD_HEADER || lane.last_kind == MDA_WORD_HIT)
            data_words++;
    }
    lane.frames_sent++;
    if (pair.busy)
        busy_frames++;

    // Expected decode of the frame as sent, errors included
    Expected expected;
    u64 cw_hi, cw_lo;
    unsigned bits_corrected;
    int bad;
    mda_deinterleave(frame.hi, frame.lo, &cw_hi, &cw_lo);
    expected.marks = mda_decoder_frame(lane.decoder, cw_hi, cw_lo, 0, &expected.word,
                                       &expected.slow_control, &bits_corrected, &bad);
    u64 scrambled;
    unsigned header, bits, corrected;
    mda_frame_decode(cw_hi, cw_lo, &scrambled, &header, &bits, &corrected);
    expected.corrected = corrected;
    expected.sent_ps = uint64_t(double(lane.origin_ps) + double(index) * 120.0 * side.period / 12.0);
    expected.dead = lane.last_kind == MDA_WORD_DEAD;

    // Planted fault: the check believes 64 good frames of lane 3 carried other words
    if (plant_frames > 0 && lane.index == 3 && lane.mode == Lane::Synced &&
        lane.frames_sent > lane.frames_at_sync + 400 && expected.marks == 0) {
        if (plant_frames-- == 64)
            note("planted: lane 3 expected words altered from frame %lld on",
                 (long long)(lane.history_base + int64_t(lane.history.size())));
        expected.word ^= 1;
        expected.planted = true;
    }
    lane.history.push_back(expected);
    while (lane.history.size() > 4096) {
        lane.history.pop_front();
        lane.history_base++;
    }
    return frame;
}

int line_bit(Lane &lane, int64_t n)
{
    if (n < 0)
        return 0;
    int64_t index = n / 120;
    while (lane.frames_made <= index) {
        lane.window.push_back(make_frame(lane, lane.frames_made));
        lane.frames_made++;
        if (lane.window.size() > 8) {
            lane.window.pop_front();
            lane.window_base++;
        }
    }
    if (index < lane.window_base)
        return 0;
    return int(frame_bit(lane.window[size_t(index - lane.window_base)], 119 - int(n % 120)));
}

void restart_lane_timing(Lane &lane, uint64_t at)
{
    lane.origin_ps = at;
    lane.origin_crossing = sides[lane.side].crossings;
    lane.frames_made = 0;
    lane.window.clear();
    lane.window_base = 0;
    lane.drift_from = at;
    lane.timed = true;
}

// The hybrid's command receiver follows the lane lock rule
void command_unlock(CommandRx &pair)
{
    if (pair.lock >= 0)
        mda_lock_free(pair.lock);
    pair.lock = mda_lock_new();
    pair.lock_base = pair.position;
    pair.locked = false;
    pair.good_frames = 0;
    pair.busy = false;
    pair.sync_pending = false;
}

void pair_frame_done(int index)
{
    CommandRx &pair = pairs[index];
    uint32_t header = uint32_t(pair.hi >> 52) & 0xF;
    if (header != MDA_HEADER) {
        if (++pair.bad_headers >= 4)
            command_unlock(pair);
        return;
    }
    pair.bad_headers = 0;
    pair.frames++;

    unsigned busy, code, target, slow_control;
    int marks = mda_command_decode(pair.hi, pair.lo, &pair.state, &busy, &code, &target, &slow_control);
    if (pair.good_frames == 0) {
        // Descrambler state is not known yet
        pair.good_frames = 1;
        return;
    }
    if (marks) {
        pair.marked++;
        return;
    }
    pair.good_frames++;
    pair.busy = busy != 0;

    // BX sync acts in the slot of the last frame that carries it
    if (code == 1) {
        if (pair.sync_pending && pair.sync_target != target)
            note("command pair %d: BX sync target changed from %u to %u", index, pair.sync_target, target);
        pair.sync_pending = true;
        pair.sync_target = target;
    } else if (pair.sync_pending) {
        // The hybrid is taken to know its link latency, so it loads the
        // target exactly at that crossing of the core's count
        pair.sync_pending = false;
        const Side &side = sides[pair.side];
        unsigned tag = pair.sync_target;
        int ahead = int(int16_t(uint16_t(tag - core_crossing(side.last_edge))));
        uint64_t crossing = uint64_t(int64_t(side.crossings) + ahead);
        for (int i = 7 * index; i < 7 * index + 7; i++) {
            Lane &lane = lanes[i];
            if (lane.mode == Lane::Dead)
                continue;
            mda_hybrid_bx_sync(lane.hybrid, unsigned(crossing), tag);
            lane.sync_bx = crossing;
            lane.sync_tag = tag;
            lane.syncs++;
            lane.frames_at_sync = lane.frames_sent;
            lane.mode = Lane::Synced;
            apply_design(lane);
        }
    }

    // Hybrids come up once their command link carries good frames
    if (pair.good_frames == 3)
        for (int i = 7 * index; i < 7 * index + 7; i++)
            if (lanes[i].mode == Lane::Dead && lanes[i].timed)
                start_hybrid(lanes[i], sides[pair.side].crossings);
}

void pair_bit(int index, int bit)
{
    CommandRx &pair = pairs[index];
    uint64_t position = pair.position++;
    if (!pair.locked) {
        if (mda_lock_bit(pair.lock, bit)) {
            pair.locked = true;
            pair.offset = mda_lock_offset(pair.lock);
            pair.fill = -1;
            pair.good_frames = 0;
            pair.bad_headers = 0;
        }
        return;
    }
    if (pair.fill < 0) {
        if (int64_t((position - pair.lock_base) % 120) != pair.offset)
            return;
        pair.fill = 0;
    }
    if (pair.fill < 56)
        pair.hi = (pair.hi << 1 | uint64_t(bit)) & ((1ULL << 56) - 1);
    else
        pair.lo = pair.lo << 1 | uint64_t(bit);
    if (++pair.fill == 120) {
        pair.fill = 0;
        pair_frame_done(index);
    }
}

} // namespace

Lane &lane_state(int index) { return lanes[index]; }

void lanes_setup(uint64_t seed)
{
    run_seed = seed;
    plant_frames = option("plant", "") == "hybrid" ? 64 : 0;
    free_hybrids = flag("free_hybrids");
    for (int p = 0; p < PAIRS; p++) {
        pairs[p] = CommandRx();
        pairs[p].side = side_of_pair(p);
        command_unlock(pairs[p]);
    }
    std::mt19937_64 rng(seed);
    for (int i = 0; i < LANES; i++) {
        Lane &lane = lanes[i];
        lane.index = i;
        lane.side = i / 14;
        lane.rng.seed(seed * 1000 + uint64_t(i));
        lane.invert = false;
        for (int inverted : INVERTED_LANES)
            lane.invert |= inverted == i;
        lane.phase_ps = std::uniform_real_distribution<double>(0.0, 2083.0)(rng);
        lane.decoder = mda_decoder_new();
        new_hybrid(lane);
    }
}

void lanes_design(unsigned events, unsigned share, unsigned hits)
{
    design_events = events;
    design_share = share;
    design_hits = hits;
    for (Lane &lane : lanes)
        apply_design(lane);
}

void lanes_errors(int index, unsigned per_million, unsigned max_weight)
{
    Lane &lane = lanes[index];
    lane.errors_per_million = int(per_million);
    lane.error_weight = int(max_weight);
    mda_hybrid_set_errors(lane.hybrid, per_million, max_weight);
}

void lanes_drift(int index, double ps_per_us)
{
    Lane &lane = lanes[index];
    lane.phase_ps = lane_phase(lane, now_ps());
    lane.drift_from = now_ps();
    lane.drift_ps_per_us = ps_per_us;
}

void lane_drop(int index, bool dropped)
{
    lanes[index].dropped = dropped;
    if (lanes[index].mode != Lane::Dead)
        mda_hybrid_drop(lanes[index].hybrid, dropped ? 1 : 0);
}

// The scrambler goes on from the hybrid's last frame, so the stall starts
// without a marked frame
void lane_stall(int index)
{
    Lane &lane = lanes[index];
    u64 word, clean_hi, clean_lo, error_hi, error_lo, cw_hi, cw_lo, scrambled;
    unsigned slow_control, header, bits, corrected;
    mda_hybrid_last(lane.hybrid, &word, &slow_control, &clean_hi, &clean_lo, &error_hi, &error_lo);
    mda_deinterleave(clean_hi, clean_lo, &cw_hi, &cw_lo);
    mda_frame_decode(cw_hi, cw_lo, &scrambled, &header, &bits, &corrected);
    lane.stall_state = scrambled;
    lane.stall_watermark = mda_hybrid_watermark(lane.hybrid);
    lane.stalled = true;
    note("lane %d stalls at watermark %u", index, lane.stall_watermark);
}

int lane_burst(unsigned first_bx, unsigned last_bx, unsigned words_tenths, unsigned fragment_words)
{
    int result = 0;
    for (Lane &lane : lanes)
        result |= mda_hybrid_burst(lane.hybrid, first_bx, last_bx, words_tenths, fragment_words);
    return result;
}

// One fragment a lane every period crossings, the lanes spread evenly over
// the period so that no two share a crossing
void lane_pattern(unsigned first_bx, unsigned last_bx, unsigned period, unsigned hits)
{
    for (Lane &lane : lanes) {
        unsigned phase = unsigned(lane.index) * period / LANES;
        for (unsigned x = first_bx + phase; x <= last_bx; x += period)
            mda_hybrid_add_fragment(lane.hybrid, x, hits);
    }
}

bool lane_stalled(int index) { return lanes[index].stalled; }

int lane_syncs(int index) { return lanes[index].syncs; }
unsigned lane_sync_target(int index) { return lanes[index].sync_tag; }

uint64_t side_crossings(int side) { return sides[side].crossings; }
uint64_t data_words_sent() { return data_words; }

// Core bx_count at a time, from the last report at a slot start
uint32_t core_crossing(uint64_t at)
{
    int64_t since = int64_t(at) - int64_t(core_report_ps);
    return core_report_bx + uint32_t(since / 25000);
}
bool pair_busy(int pair) { return pairs[pair].busy; }
uint64_t busy_frames_seen() { return busy_frames; }

double lane_phase(const Lane &lane, uint64_t at)
{
    return lane.phase_ps + lane.drift_ps_per_us * (double(at) - double(lane.drift_from)) / PS_PER_US;
}

void lanes_report()
{
    for (int p = 0; p < PAIRS; p++)
        note("command pair %d: %llu frames, %llu marked, busy frames seen by hybrids %llu", p,
             (unsigned long long)pairs[p].frames, (unsigned long long)pairs[p].marked,
             (unsigned long long)busy_frames);
    std::map<long long, int> offsets;
    for (const Lane &lane : lanes)
        if (lane.syncs)
            offsets[(long long)lane.sync_tag - (long long)(lane.sync_bx % 65536)]++;
    check(offsets.size() <= 1, "every hybrid took the same BX sync crossing (%zu distinct)", offsets.size());
}

} // namespace bench

using namespace bench;

// DPI entry points

extern "C" int tb_lane_sample(int index, long long at, int tap)
{
    set_now(uint64_t(at));
    if (index < 0 || index >= LANES)
        return 0;
    Lane &lane = lanes[index];
    const Side &side = sides[lane.side];
    if (!lane.timed || !side.running)
        return int(lane.rng() & 0xF);

    // The delay line holds the line back, so a larger tap samples an earlier
    // part of it at the same clock edge
    double bit_ps = side.period / 12.0;
    int bits = 0;
    for (int k = 0; k < 4; k++) {
        double instant = double(at) - 4.0 * bit_ps + double(k) * bit_ps - double(tap) * TAP_PS;
        double x = (instant - double(lane.origin_ps) - lane_phase(lane, uint64_t(at))) / bit_ps;
        int64_t n = int64_t(std::floor(x));
        double into = (x - double(n)) * bit_ps;
        int value;
        if (into < EDGE_PS)
            value = line_bit(lane, (lane.rng() & 1) ? n - 1 : n);
        else if (into > bit_ps - EDGE_PS)
            value = line_bit(lane, (lane.rng() & 1) ? n + 1 : n);
        else
            value = line_bit(lane, n);
        if (lane.invert)
            value ^= 1;
        bits = bits << 1 | value;
    }
    return bits;
}

extern "C" void tb_core_bx(long long at, unsigned bx, int in_reset)
{
    set_now(uint64_t(at));
    core_report_ps = uint64_t(at);
    core_report_bx = in_reset ? 0 : bx;
}

extern "C" int tb_cmd_register()
{
    command_handles.push_back(-1);
    return int(command_handles.size()) - 1;
}

extern "C" void tb_cmd_bind(int pad, int handle)
{
    if (handle < 0 || handle >= int(command_handles.size())) {
        check(false, "command pad %d shows handle %d, which no cmd_phy took", pad, handle);
        return;
    }
    command_handles[size_t(handle)] = pad;
}

extern "C" void tb_cmd_capture(int handle, long long at, int bits)
{
    set_now(uint64_t(at));
    if (handle < 0 || handle >= int(command_handles.size()) || command_handles[size_t(handle)] < 0)
        return;
    int pair = command_handles[size_t(handle)];
    for (int k = 3; k >= 0; k--)
        pair_bit(pair, (bits >> k) & 1);
}

extern "C" void tb_fwd_edge(int index, long long at)
{
    set_now(uint64_t(at));
    Side &side = sides[index];
    uint64_t gap = uint64_t(at) - side.last_edge;
    bool restart = !side.running || gap > CLOCK_GAP_PS;
    if (!restart && std::fabs(double(gap) - 25000.0) < 250.0)
        side.period = double(gap);
    side.last_edge = uint64_t(at);
    side.crossings++;
    if (!restart)
        return;

    // Clock (re)start: the hybrids of this side start over
    side.running = true;
    side.starts++;
    for (int i = 14 * index; i < 14 * index + 14; i++) {
        if (side.starts > 1)
            new_hybrid(lanes[i]);
        restart_lane_timing(lanes[i], uint64_t(at));
        if (free_hybrids) {
            start_hybrid(lanes[i], side.crossings);
            lanes[i].mode = Lane::Synced;
            apply_design(lanes[i]);
        }
    }
    for (int p = 2 * index; p < 2 * index + 2; p++)
        command_unlock(pairs[p]);
}

// The side's clock counts as stopped once no edge came for a while
extern "C" void tb_fwd_watch(long long at)
{
    for (Side &side : sides)
        if (side.running && uint64_t(at) - side.last_edge > CLOCK_GAP_PS)
            side.running = false;
}
