// Scenarios, plusargs and the closing line
#include "bench.h"
#include "lanes.h"

#include <cmath>
#include <cstdarg>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace bench {

namespace {

Tally counts;
uint64_t current_ps = 0;
bool reference_running = true;

// Register map
constexpr uint16_t REG_ID = 0x0000;
constexpr uint16_t REG_CONTROL = 0x0003;
constexpr uint16_t REG_DEST_MAC_HI = 0x0008;
constexpr uint16_t REG_DEST_MAC_LO = 0x0009;
constexpr uint16_t REG_DEST_IP = 0x000A;
constexpr uint16_t REG_DEST_PORT = 0x000B;
constexpr uint16_t REG_BX_COUNT = 0x1000;
constexpr uint16_t REG_CORE_CONTROL = 0x1001;
constexpr uint16_t REG_LANE_UP = 0x1004;
constexpr uint16_t REG_EVENTS = 0x1007;
constexpr uint16_t REG_STALL_TIMEOUTS = 0x1009;
constexpr uint16_t REG_STALL_LIMIT = 0x100A;
constexpr uint16_t REG_FIFO_FREE = 0x100B;
constexpr uint16_t REG_BUSY_COUNT = 0x100D;
constexpr uint16_t REG_PROBE_INTERVAL = 0x100E;
constexpr uint32_t PROBE_INTERVAL_DEFAULT = 8000;
constexpr uint32_t STALL_LIMIT_DEFAULT = 80000;
constexpr uint32_t CONTROL_ENABLE = 1;
constexpr uint32_t CONTROL_CORE_RESET = 2;
constexpr uint32_t ALL_LANES = 0x0FFFFFFF;
constexpr uint32_t EPOCH_SYNC_CROSSING = 2048;
constexpr double COUNTER_LAG_US = 4;

// The bridge refuses until its synchronized view of the core reset clears,
// so the earliest access reaches the core some cycles after the reset ends
constexpr int BRIDGE_FIRST_LIMIT = 16;

// 20 us of crossings
constexpr uint32_t PROGRESS_CROSSINGS = 800;

uint16_t fast_command_address(int pair) { return uint16_t(0x1100 + 0x10 * pair); }
uint16_t lane_address(int lane, int offset) { return uint16_t(0x2000 + 32 * lane + offset); }

struct Step {
    std::string name;
    std::function<bool()> run;
    uint64_t limit_ps;
};

std::vector<Step> steps;
size_t current = 0;
uint64_t step_start = 0;
bool step_begun = false;
bool finished = false;
bool timed_out = false;
uint64_t run_limit_ps = 0;

uint64_t us(double value) { return uint64_t(value * PS_PER_US); }
uint64_t elapsed() { return now_ps() - step_start; }

void add(const std::string &name, uint64_t limit, std::function<bool()> run)
{
    steps.push_back(Step{name, run, limit});
}

void wait_for(double microseconds)
{
    uint64_t span = us(microseconds);
    add("wait " + std::to_string(int(microseconds)) + " us", span + us(1), [span] { return elapsed() >= span; });
}

void act(const std::string &name, std::function<void()> action)
{
    add(name, us(1), [action] {
        action();
        return true;
    });
}

// A request step finishes when its reply has been handled. With retry_us
// set, an unanswered request is given up and sent again, which only the
// first request needs, because the system side may still be in reset.
void request(const std::string &name, int port, std::function<std::vector<RegisterOp>()> build,
             std::function<bool(const std::vector<RegisterResult> &)> handler, double limit_us = 200,
             double retry_us = 0)
{
    auto state = std::make_shared<int>(0);
    auto sent = std::make_shared<uint64_t>(0);
    auto sequence = std::make_shared<uint16_t>(0);
    add(name, us(limit_us), [=] {
        if (*state == 3 && now_ps() - *sent >= us(2))
            *state = 0;
        if (*state == 1 && retry_us > 0 && now_ps() - *sent >= us(retry_us)) {
            register_forget(*sequence);
            *state = 0;
        }
        if (*state == 0) {
            *state = 1;
            *sent = now_ps();
            *sequence = register_request(port, build(), [=](const std::vector<RegisterResult> &results) {
                *state = handler(results) ? 2 : 3;
            });
        }
        if (*state == 2) {
            *state = 0;
            return true;
        }
        return false;
    });
}

bool all_done(const std::vector<RegisterResult> &results)
{
    for (const RegisterResult &r : results)
        if (r.status != 0)
            return false;
    return true;
}

std::vector<RegisterOp> ops(std::initializer_list<RegisterOp> list) { return std::vector<RegisterOp>(list); }

uint32_t bx_read = 0;
int bridge_first_cycles = -1;

void configure()
{
    request("identity", 0, [] { return ops({{1, REG_ID, 0}}); },
            [](const std::vector<RegisterResult> &r) {
                if (r.empty() || r[0].status != 0)
                    return false;
                check(r[0].data == 0x4D444151, "ID register reads 0x4D444151 (0x%08X)", r[0].data);
                return true;
            },
            200, 10);
    request("destination", 1,
            [] {
                return ops({{2, REG_DEST_MAC_HI, 0x0200}, {2, REG_DEST_MAC_LO, 0x00000100},
                            {2, REG_DEST_IP, 0x0A000001}, {2, REG_DEST_PORT, 50000},
                            {2, REG_CONTROL, CONTROL_ENABLE}});
            },
            [](const std::vector<RegisterResult> &r) { return check(all_done(r), "destination written"); });
}

// The probe interval suits the fastest drift of the run: two intervals, one
// probe of each side, may drift 200 ps
uint32_t probe_interval()
{
    double drift = double(option_number("drift_max", 30));
    return drift > 0 ? uint32_t(std::max(1.0, std::floor(400.0 / drift))) : PROBE_INTERVAL_DEFAULT;
}

void core_setup(const std::string &when)
{
    request("core setup " + when, 0,
            [] {
                return ops({{2, REG_CORE_CONTROL, 0}, {2, REG_STALL_LIMIT, STALL_LIMIT_DEFAULT},
                            {2, REG_PROBE_INTERVAL, probe_interval()}});
            },
            [](const std::vector<RegisterResult> &r) { return all_done(r); });
}

// The merger is held off until every lane is up. A lane that comes up a
// few cycles after an event closes is missing from it, and the builder,
// which closes events only when their records arrive, cannot follow that race.
void merger_on(const std::string &when)
{
    request("merger on " + when, 0, [] { return ops({{2, REG_CORE_CONTROL, 1}}); },
            [](const std::vector<RegisterResult> &r) { return check(all_done(r), "merger enabled"); });
}

void wait_lanes_up(const std::string &when, double limit_us)
{
    request("lanes up " + when, 0, [] { return ops({{1, REG_LANE_UP, 0}}); },
            [](const std::vector<RegisterResult> &r) {
                return !r.empty() && r[0].status == 0 && (r[0].data & ALL_LANES) == ALL_LANES;
            },
            limit_us);
}

// Sync counts are taken before a sync is scheduled and must all have moved
using SyncCounts = std::shared_ptr<std::vector<int>>;

SyncCounts count_syncs(const std::string &when)
{
    auto before = std::make_shared<std::vector<int>>();
    act("count syncs " + when, [before] {
        before->clear();
        for (int lane = 0; lane < LANES; lane++)
            before->push_back(lane_syncs(lane));
    });
    return before;
}

void wait_synchronized(const std::string &when, SyncCounts before)
{
    add("hybrids synchronized " + when, us(80), [before] {
        for (int lane = 0; lane < LANES; lane++)
            if (lane_syncs(lane) == (*before)[size_t(lane)])
                return false;
        return true;
    });
}

void bx_sync(const std::string &when)
{
    SyncCounts before = count_syncs(when);
    request("read BX count " + when, 0, [] { return ops({{1, REG_BX_COUNT, 0}}); },
            [](const std::vector<RegisterResult> &r) {
                if (r.empty() || r[0].status != 0)
                    return false;
                bx_read = r[0].data;
                return true;
            });
    request("schedule BX sync " + when, 0,
            [] {
                std::vector<RegisterOp> list;
                uint32_t target = (bx_read + 400) & 0xFFFF;
                for (int pair = 0; pair < PAIRS; pair++)
                    list.push_back({2, fast_command_address(pair), (1u << 16) | target});
                return list;
            },
            [](const std::vector<RegisterResult> &r) { return check(all_done(r), "BX sync scheduled"); });
    wait_synchronized(when, before);
}

// The core schedules BX sync for crossing 2,048 by itself at the start of
// every epoch, and every hybrid must take it
void epoch_synchronized(const std::string &when, SyncCounts before)
{
    wait_synchronized(when, before);
    act("epoch sync target " + when, [] {
        for (int lane = 0; lane < LANES; lane++)
            check(lane_sync_target(lane) == EPOCH_SYNC_CROSSING, "lane %d took BX sync for crossing %u (%u)", lane,
                  EPOCH_SYNC_CROSSING, lane_sync_target(lane));
    });
}

// Core reset with register requests inside it and in the first cycles after it
void core_reset_with_requests()
{
    request("core reset", 1, [] { return ops({{2, REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET}}); },
            [](const std::vector<RegisterResult> &r) { return check(all_done(r), "core reset written"); });
    wait_for(3);
    request("requests during core reset", 0,
            [] { return ops({{2, REG_STALL_LIMIT, 1234}, {1, REG_STALL_LIMIT, 0}, {1, REG_ID, 0}}); },
            [](const std::vector<RegisterResult> &r) {
                check(r.size() == 3 && r[0].status == 2 && r[1].status == 2,
                      "core register write and read are refused during core reset");
                check(r.size() == 3 && r[2].status == 0 && r[2].data == 0x4D444151,
                      "system register read works during core reset");
                return true;
            });
    request("release and read at once", 0,
            [] {
                bridge_first_cycles = -1;
                std::vector<RegisterOp> list{{2, REG_CONTROL, CONTROL_ENABLE}};
                for (int i = 0; i < 24; i++)
                    list.push_back({1, REG_STALL_LIMIT, 0});
                return list;
            },
            [](const std::vector<RegisterResult> &r) {
                bool seen_done = false, ordered = true, values = true;
                int refused = 0;
                for (size_t i = 1; i < r.size(); i++) {
                    if (r[i].status == 0) {
                        seen_done = true;
                        values &= r[i].data == STALL_LIMIT_DEFAULT;
                    } else {
                        refused++;
                        ordered &= !seen_done && r[i].status == 2;
                    }
                }
                check(!r.empty() && r[0].status == 0, "core reset released");
                note("%d reads refused after the release", refused);
                check(bridge_first_cycles >= 0 && bridge_first_cycles <= BRIDGE_FIRST_LIMIT,
                      "a read reaches the core within %d core cycles of the reset's end (%d)", BRIDGE_FIRST_LIMIT,
                      bridge_first_cycles);
                check(ordered, "reads after the release are refused, then done, never otherwise");
                check(values, "reads after the release return the default stall limit, not the refused write");
                check(seen_done, "a read within 24 operations of the release is done");
                return true;
            });
}

// Core registers come back empty after a core reset, and the lanes join
// the epoch once its first words are taken at crossing 2,304
void new_epoch(const std::string &when)
{
    core_setup(when);
    SyncCounts before = count_syncs(when);
    wait_lanes_up(when, 200);
    merger_on(when);
    epoch_synchronized(when, before);
}

void reference_loss(double microseconds)
{
    act("reference stops", [] { reference_running = false; });
    wait_for(microseconds);
    act("reference returns", [] { reference_running = true; });
}

// The counter bank may lag a count by one scan round (2.9 us)
void readback()
{
    auto sent = std::make_shared<uint64_t>(0);
    request("read counters", 0,
            [sent] {
                *sent = now_ps();
                std::vector<RegisterOp> list{{1, REG_EVENTS, 0}};
                for (int lane = 0; lane < LANES; lane++) {
                    list.push_back({1, lane_address(lane, 3), 0});
                    list.push_back({1, lane_address(lane, 5), 0});
                }
                return list;
            },
            [sent](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 1 + 2 * LANES && all_done(r), "counter read-back done"))
                    return true;
                check(r[0].data == events_in_epoch(), "EVENTS register %u against %llu events of this epoch",
                      r[0].data, (unsigned long long)events_in_epoch());
                for (int lane = 0; lane < LANES; lane++) {
                    uint32_t corrected = r[1 + 2 * lane].data;
                    uint32_t marked = r[2 + 2 * lane].data;
                    CounterBounds b = counter_bounds(lane, *sent - us(COUNTER_LAG_US), now_ps());
                    check(corrected >= b.corrected_low && corrected <= b.corrected_high,
                          "lane %d corrected codewords %u within %llu .. %llu", lane, corrected,
                          (unsigned long long)b.corrected_low, (unsigned long long)b.corrected_high);
                    check(marked >= b.marked_low && marked <= b.marked_high,
                          "lane %d marked frames %u within %llu .. %llu", lane, marked,
                          (unsigned long long)b.marked_low, (unsigned long long)b.marked_high);
                }
                return true;
            });
}

// The merger keeps closing tags during design traffic
void progress(const std::string &when)
{
    act("merger progress " + when, [when] {
        uint32_t bx = core_crossing(now_ps());
        uint32_t closed = merger_last_closed();
        if (check(closed + PROGRESS_CROSSINGS >= bx, "merger closed tag %u %s, within %u of crossing %u", closed,
                  when.c_str(), PROGRESS_CROSSINGS, bx))
            return;
        for (int lane = 0; lane < LANES; lane++) {
            uint32_t watermark = lane_watermark(lane);
            if (watermark + PROGRESS_CROSSINGS < bx || watermark > bx)
                note("  lane %d watermark %u", lane, watermark);
        }
    });
}

// Errors per million codewords up to weight 3, drift up to +drift_max ps/us either way
void design_with_errors_and_drift()
{
    lanes_design(50, 125, 3);
    unsigned errors = unsigned(option_number("error_ppm", 300));
    double drift = double(option_number("drift_max", 30));
    std::mt19937_64 rng(option_number("seed", 1) + 7);
    for (int lane = 0; lane < LANES; lane++) {
        lanes_errors(lane, errors, 3);
        double rate = std::uniform_real_distribution<double>(drift / 4, drift)(rng);
        lanes_drift(lane, (rng() & 1) ? rate : -rate);
    }
}

void short_scenario()
{
    configure();
    core_setup("at start");
    wait_lanes_up("at start", 400);
    merger_on("at start");
    bx_sync("at start");

    act("design traffic with errors and drift", [] { design_with_errors_and_drift(); });
    wait_for(60);
    progress("before lane 9 drops");

    act("lane 9 drops", [] { lane_drop(9, true); });
    wait_for(15);
    act("lane 9 returns", [] { lane_drop(9, false); });
    wait_lanes_up("after lane 9 returns", 100);
    wait_for(20);
    progress("after lane 9 returns");

    core_reset_with_requests();
    new_epoch("after core reset");
    wait_for(40);
    progress("after core reset");

    reference_loss(15);
    new_epoch("after reference loss");
    act("traffic after reference loss", [] { lanes_design(50, 125, 3); });
    wait_for(40);
    progress("after reference loss");

    act("traffic stops", [] { lanes_design(0, 0, 0); });
    wait_for(60);
    readback();
}

// Release figures, read over the register protocol at the end of a run
void figures(const std::string &name)
{
    request("figures", 0,
            [] {
                std::vector<RegisterOp> list{{1, REG_EVENTS, 0}, {1, REG_STALL_TIMEOUTS, 0}, {1, REG_BUSY_COUNT, 0},
                                             {1, REG_FIFO_FREE, 0}};
                for (int lane = 0; lane < LANES; lane++) {
                    list.push_back({1, lane_address(lane, 8), 0});
                    list.push_back({1, lane_address(lane, 12), 0});
                }
                return list;
            },
            [name](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 4 + 2 * LANES && all_done(r), "figures read"))
                    return true;
                uint64_t overflow = 0;
                uint32_t highest = 0;
                int highest_lane = 0;
                for (int lane = 0; lane < LANES; lane++) {
                    overflow += r[4 + 2 * lane].data;
                    if (r[5 + 2 * lane].data > highest) {
                        highest = r[5 + 2 * lane].data;
                        highest_lane = lane;
                    }
                }
                note("figures %s: events %u, stall time-outs %u, busy assertions %u, event FIFO free %u, "
                     "overflow words %llu, highest buffer level %u words (lane %d), oldest header %u crossings, "
                     "datagrams %llu, hybrid frames under busy %llu",
                     name.c_str(), r[0].data, r[1].data, r[2].data, r[3].data, (unsigned long long)overflow, highest,
                     highest_lane, oldest_header(), (unsigned long long)datagrams_received(),
                     (unsigned long long)busy_frames_seen());
                check(overflow == 0, "no overflow words (%llu)", (unsigned long long)overflow);
                return true;
            });
}

// Rates and buffers of the specification, in bytes a microsecond
constexpr double PORTS_BYTES_PER_US = 237.3;
constexpr double WORD_BYTES = 6;
constexpr double EVENT_HEADER_BYTES = 12;
constexpr double CROSSINGS_PER_US = 40;
constexpr double FULL_WORDS_PER_US = 4;
constexpr double FIFO_BYTES = 65536;
constexpr double BUSY_WORDS = 1480;
constexpr double STALL_LIMIT_US = 1000;
constexpr unsigned BURST_CROSSINGS = 20000;
constexpr unsigned STALL_BURST_CROSSINGS = 60000;

// Design traffic (50, 125, 3): events on 5% of crossings, a lane in 12.5%
// of them with 1 to 7 words. Crossings where no lane sends build no event,
// so the headers come to 2.4% less than the specification's 24 MB/s.
constexpr double DESIGN_EVENT_SHARE = 0.05;
constexpr double DESIGN_LANE_SHARE = 0.125;
constexpr double DESIGN_FRAGMENT_WORDS = 4;
constexpr double DESIGN_FRAGMENT_WORDS_SQUARED = 20;

double design_bytes_per_us()
{
    double events = CROSSINGS_PER_US * DESIGN_EVENT_SHARE * (1 - std::pow(1 - DESIGN_LANE_SHARE, LANES));
    double words = CROSSINGS_PER_US * DESIGN_EVENT_SHARE * DESIGN_LANE_SHARE * DESIGN_FRAGMENT_WORDS * LANES;
    return events * EVENT_HEADER_BYTES + words * WORD_BYTES;
}

// Variance of the design traffic's bytes in one crossing, 12 + 6 S bytes
// with probability 0.05, where S is the words of all lanes
double design_bytes_variance()
{
    double lane_mean = DESIGN_LANE_SHARE * DESIGN_FRAGMENT_WORDS;
    double lane_variance = DESIGN_LANE_SHARE * DESIGN_FRAGMENT_WORDS_SQUARED - lane_mean * lane_mean;
    double words = LANES * lane_mean, words_variance = LANES * lane_variance;
    double event_square = EVENT_HEADER_BYTES * EVENT_HEADER_BYTES + 2 * EVENT_HEADER_BYTES * WORD_BYTES * words +
                          WORD_BYTES * WORD_BYTES * (words_variance + words * words);
    double mean = DESIGN_EVENT_SHARE * (EVENT_HEADER_BYTES + WORD_BYTES * words);
    return DESIGN_EVENT_SHARE * event_square - mean * mean;
}

// Slack of the deterministic cases, the sum of one fragment of every lane
// (7 us of overload excess), one datagram in the event FIFO (15 us) and the
// busy loop (6 us)
constexpr double DETERMINISTIC_SLACK_US = 30;

// Times of a burst's first and last crossing
uint64_t burst_first_ps = 0;
uint64_t burst_last_ps = 0;
uint64_t busy_before_burst = 0;

// A burst of full occupancy on every lane over this many crossings, then
// design traffic unless told otherwise
void burst(unsigned tenths, unsigned crossings, bool design_after)
{
    act("burst", [tenths, crossings, design_after] {
        uint64_t start = side_crossings(0) + 400;
        check(lane_burst(unsigned(start), unsigned(start + crossings - 1), tenths, 1) == 0, "burst shape accepted");
        lanes_design(design_after ? 50 : 0, design_after ? 125 : 0, design_after ? 3 : 0);
        burst_first_ps = now_ps() + 400 * 25000ull;
        burst_last_ps = burst_first_ps + (crossings - 1) * 25000ull;
        busy_before_burst = busy_frames_seen();
    });
}

void wait_until(const std::string &name, std::function<uint64_t()> at, double limit_us)
{
    add(name, us(limit_us), [at] { return now_ps() >= at(); });
}

// The burst's words reach the buffers two frames after their crossing, so
// busy raised more than 1 us after the last crossing belongs to the
// traffic after the burst
void burst_busy_check(const std::string &name)
{
    wait_until("end of the burst", [] { return burst_last_ps + us(1); }, 700);
    act("busy stayed off through the burst", [name] {
        uint64_t frames = busy_frames_seen() - busy_before_burst;
        note("figures %s: hybrid frames under busy in the burst %llu", name.c_str(), (unsigned long long)frames);
        check(frames == 0, "no hybrid saw busy in the burst (%llu frames)", (unsigned long long)frames);
    });
}

// Catch-up after a burst. The backlog at the burst's end is what the lanes
// received less what the ports took in 500 us (28 x 1,588 words of 10.29
// bytes, 457 KB, at w = 2.8). Only the ports' capacity beyond the design
// traffic drains it (237.3 - 191.4 = 45.9 MB/s). The merger runs ahead of
// the ports by a full event FIFO, so it is within 800 crossings (20 us) of
// bx_count once all but 64 KB are shipped: 8.5 ms after the burst at
// w = 2.8, 7.0 ms at 4 and 4.4 ms at 14. The window is three standard
// deviations of the design traffic's bytes over that time, about 0.9 ms.
void catch_up(const std::string &name, unsigned tenths, unsigned crossings)
{
    double burst_us = crossings / CROSSINGS_PER_US;
    double words_per_event = tenths / 10.0;
    double burst_bytes = LANES * FULL_WORDS_PER_US * burst_us * (WORD_BYTES + EVENT_HEADER_BYTES / words_per_event);
    double backlog = burst_bytes - PORTS_BYTES_PER_US * burst_us;
    double spare = PORTS_BYTES_PER_US - design_bytes_per_us();
    double expected_us = (backlog - FIFO_BYTES) / spare;
    double deviation_us = std::sqrt(expected_us * CROSSINGS_PER_US * design_bytes_variance()) / spare;
    double low_us = expected_us - 3 * deviation_us;
    double high_us = expected_us + 3 * deviation_us + PROGRESS_CROSSINGS / CROSSINGS_PER_US;
    act("catch-up expected", [=] {
        note("figures %s: backlog %.0f KB at the end of the burst, spare %.1f MB/s, catch-up expected %.0f us "
             "after it (%.0f to %.0f us)",
             name.c_str(), backlog / 1000, spare, expected_us, low_us, high_us);
    });
    add("merger catches up", us(2 * high_us), [=] {
        uint32_t bx = core_crossing(now_ps());
        if (merger_last_closed() + PROGRESS_CROSSINGS < bx)
            return false;
        double taken_us = double(now_ps() - burst_last_ps) / PS_PER_US;
        note("figures %s: merger within %u crossings of bx_count %.0f us after the burst", name.c_str(),
             PROGRESS_CROSSINGS, taken_us);
        check(taken_us >= low_us && taken_us <= high_us, "catch-up after %.0f us lies in %.0f .. %.0f us", taken_us,
              low_us, high_us);
        return true;
    });
}

// Traffic has stopped. The backlog is gone when every hybrid has sent its
// queue (its watermark has reached bx_count) and every closed tag has
// reached the host, for 20 us on end. With expected_us set the time from
// `from` must match it. Watermarks are compared with bx_count in 16 bits,
// because packets held longer than 65,536 crossings leave a lane's 32-bit
// watermark a multiple of 65,536 below bx_count.
void drained(const std::string &name, std::function<uint64_t()> from, double expected_us, double limit_us)
{
    auto since = std::make_shared<uint64_t>(0);
    auto shown = std::make_shared<uint64_t>(now_ps());
    add("backlog drained", us(limit_us), [=] {
        uint32_t bx = core_crossing(now_ps());
        bool empty = shipped_all();
        int behind = -1;
        for (int lane = 0; lane < LANES; lane++)
            if (!lane_stalled(lane) && ((bx - lane_watermark(lane)) & 0xFFFF) >= PROGRESS_CROSSINGS)
                behind = lane;
        if (!empty || behind >= 0) {
            *since = 0;
            if (now_ps() - *shown >= us(500)) {
                *shown = now_ps();
                note("  closed tag %u, last shipped %s, bx_count %u, lane %d watermark %u", merger_last_closed(),
                     empty ? "the same" : "lower", bx, behind, behind >= 0 ? lane_watermark(behind) : 0);
            }
            return false;
        }
        if (*since == 0)
            *since = now_ps();
        if (now_ps() - *since < us(20))
            return false;
        double taken_us = double(*since - from()) / PS_PER_US;
        uint32_t lag = 0;
        for (int lane = 0; lane < LANES; lane++)
            if (!lane_stalled(lane))
                lag = std::max(lag, (bx - lane_watermark(lane)) >> 16);
        note("figures %s: backlog drained %.0f us after %s, watermarks up to %u x 65,536 below bx_count",
             name.c_str(), taken_us, expected_us > 0 ? "the reference point" : "traffic stopped", lag);
        if (expected_us > 0)
            check(std::fabs(taken_us - expected_us) <= DETERMINISTIC_SLACK_US,
                  "drained after %.0f us, expected %.0f +- %.0f us", taken_us, expected_us, DETERMINISTIC_SLACK_US);
        return true;
    });
}

uint64_t traffic_stop_ps = 0;

void traffic_stops()
{
    act("traffic stops", [] {
        lanes_design(0, 0, 0);
        traffic_stop_ps = now_ps();
    });
}

void burst_scenario(const std::string &name)
{
    unsigned tenths = unsigned(option_number("words_tenths", 28));
    burst(tenths, BURST_CROSSINGS, true);

    // Relock drops lane 9 in mid-burst, while the merger is far behind
    if (name == "relock") {
        wait_for(300);
        act("lane 9 drops", [] { lane_drop(9, true); });
        wait_for(20);
        act("lane 9 returns", [] { lane_drop(9, false); });
        wait_lanes_up("after lane 9 returns", 100);
    }
    burst_busy_check(name);
    figures(name + " at the end of the burst");
    catch_up(name, tenths, BURST_CROSSINGS);
    traffic_stops();
    drained(name, [] { return traffic_stop_ps; }, 0, 1000);
    if (name == "relock")
        act("relock marking", [name] {
            missing_report(name, 9);
            check(missing_events(9) > 0, "lane 9 is missing from the events of its outage");
        });
}

// The specification's overload: single-hit fragments at 25% occupancy with
// no shared crossings, one fragment a lane every 80 crossings, 14 M events/s
// of 24 bytes (336 MB/s) against the ports' 237.3. The 98.7 MB/s excess
// fills the event FIFO and then the lane buffers at 12 bytes a word, so busy
// rises when (65,536 + 28 x 1,480 x 12) bytes are held, 5.70 ms after the
// first fragment. Busy then holds the hybrids to 70.6%, their packets age by
// 0.294 us every microsecond and are older than 819 us (32,768 crossings,
// half the tag range) 2.79 ms later. The run goes on 1 ms beyond that and
// the backlog then drains at the ports' rate.
constexpr unsigned OVERLOAD_PERIOD = 80;
constexpr double OVERLOAD_EVENT_BYTES = EVENT_HEADER_BYTES + 2 * WORD_BYTES;

uint64_t overload_first_ps = 0;

void overload_scenario()
{
    double inflow = LANES * CROSSINGS_PER_US / OVERLOAD_PERIOD * OVERLOAD_EVENT_BYTES;
    double excess = inflow - PORTS_BYTES_PER_US;
    double held_bytes = FIFO_BYTES + LANES * BUSY_WORDS * OVERLOAD_EVENT_BYTES / 2;
    double busy_us = held_bytes / excess;
    double held_share = excess / inflow;
    double half_range_us = 32768 / CROSSINGS_PER_US;
    double run_us = double(option_number("run_us", uint64_t(busy_us + half_range_us / held_share + 1000)));
    double age_us = held_share * (run_us - busy_us);
    double drain_us = excess * run_us / PORTS_BYTES_PER_US;
    act("overload traffic", [=] {
        note("figures overload: inflow %.1f MB/s, busy expected %.0f us after the first fragment, run %.0f us, "
             "oldest header expected %.0f us, drain expected %.0f us",
             inflow, busy_us, run_us, age_us, drain_us);
        lanes_design(0, 0, 0);
        uint64_t start = side_crossings(0) + 400;
        lane_pattern(unsigned(start), unsigned(start + run_us * CROSSINGS_PER_US) - 1, OVERLOAD_PERIOD, 1);
        overload_first_ps = now_ps() + 400 * 25000ull;
    });
    add("busy rises", us(busy_us + 1000), [=] {
        if (busy_frames_seen() == 0)
            return false;
        double taken_us = double(now_ps() - overload_first_ps) / PS_PER_US;
        note("figures overload: busy %.0f us after the first fragment", taken_us);
        check(std::fabs(taken_us - busy_us) <= DETERMINISTIC_SLACK_US, "busy after %.0f us, expected %.0f +- %.0f us",
              taken_us, busy_us, DETERMINISTIC_SLACK_US);
        return true;
    });
    figures("overload when busy rises");
    wait_until("end of the overload", [run_us] { return overload_first_ps + us(run_us); }, run_us + 10);
    act("tag ages", [age_us, half_range_us] {
        double oldest_us = oldest_header() / CROSSINGS_PER_US;
        note("figures overload: oldest header %.0f us (%u crossings), expected %.0f us", oldest_us, oldest_header(),
             age_us);
        check(oldest_us > half_range_us, "headers older than half the tag range arrived (%.0f us)", oldest_us);
    });
    traffic_stops();
    drained("overload", [] { return traffic_stop_ps; }, drain_us, drain_us + 1000);
}

// Lane 9 stops moving its watermark while the others run at full
// occupancy. Busy rises after about 370 us and the stall timer must still
// expire 1 ms after the stall for the merger to go on. Nothing ships before
// the time-out, and the traffic stops after the burst, so the ports then
// drain 27 lanes x 6,000 words of 6 bytes and 60,000 headers, 1,692 KB, in
// 7.13 ms.
uint64_t stall_ps = 0;
uint64_t timeout_ps = 0;

void stall_scenario()
{
    double burst_us = STALL_BURST_CROSSINGS / CROSSINGS_PER_US;
    double bytes = (LANES - 1) * FULL_WORDS_PER_US * burst_us * WORD_BYTES + STALL_BURST_CROSSINGS * EVENT_HEADER_BYTES;
    double drain_us = bytes / PORTS_BYTES_PER_US;
    burst(28, STALL_BURST_CROSSINGS, false);
    act("lane 9 stalls", [] {
        lane_stall(9);
        stall_ps = now_ps();
    });
    add("lane 9 times out", us(STALL_LIMIT_US + 500), [] {
        if (stall_timeouts(false) == 0)
            return false;
        timeout_ps = now_ps();
        return true;
    });
    act("time-out under busy", [] {
        double after_us = double(timeout_ps - stall_ps) / PS_PER_US;
        double limit_us = double(burst_first_ps - stall_ps) / PS_PER_US + STALL_LIMIT_US + 5;
        note("figures stall: lane 9 timed out %.1f us after its stall", after_us);
        check(after_us >= STALL_LIMIT_US && after_us <= limit_us, "time-out %.1f us after the stall lies in %.0f .. %.0f us",
              after_us, STALL_LIMIT_US, limit_us);
        check(stall_timeouts(true) > 0, "lane 9 timed out while busy was asserted");
        check(busy_frames_seen() > 0, "hybrids saw busy before the time-out (%llu frames)",
              (unsigned long long)busy_frames_seen());
    });
    act("drain expected", [bytes, drain_us] {
        note("figures stall: %.0f KB to ship after the time-out, drain expected %.0f us", bytes / 1000, drain_us);
    });
    drained("stall", [] { return timeout_ps; }, drain_us, drain_us + 1000);
}

void full_scenario(const std::string &name)
{
    configure();
    core_setup("at start");
    wait_lanes_up("at start", 400);
    merger_on("at start");
    bx_sync("at start");
    if (name == "sustained") {
        act("design traffic", [] { lanes_design(50, 125, 3); });
        wait_for(double(option_number("run_us", 3000)));
        progress("at the end of the design traffic");
        traffic_stops();
        drained(name, [] { return traffic_stop_ps; }, 0, 1000);
    } else if (name == "burst" || name == "relock") {
        burst_scenario(name);
    } else if (name == "overload") {
        overload_scenario();
    } else if (name == "stall") {
        stall_scenario();
    } else {
        check(false, "unknown scenario %s", name.c_str());
    }
    readback();
    figures(name);
}

// Lane path alone: hybrids start without a command link
void lanes_scenario()
{
    act("design traffic with errors and drift", [] { design_with_errors_and_drift(); });
    wait_for(double(option_number("run_us", 150)));
    act("lane 9 drops", [] { lane_drop(9, true); });
    wait_for(15);
    act("lane 9 returns", [] { lane_drop(9, false); });
    wait_for(double(option_number("run_us", 150)));
}

bool lane_path_only = false;

void finish_run()
{
    lanes_report();
    if (lane_path_only) {
        reference_finish(false);
        return;
    }
    host_finish();
    reference_finish(!timed_out);
    check(events_checked() > 0, "events were compared (%llu)", (unsigned long long)events_checked());
}

} // namespace

Tally &tally() { return counts; }
uint64_t now_ps() { return current_ps; }
void set_now(uint64_t ps)
{
    if (ps > current_ps)
        current_ps = ps;
}

void note(const char *format, ...)
{
    std::va_list args;
    va_start(args, format);
    std::printf("[%10.3f us] ", double(current_ps) / PS_PER_US);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
}

bool check(bool condition, const char *format, ...)
{
    if (condition) {
        counts.passed++;
        return true;
    }
    counts.failed++;
    if (counts.printed++ < 200) {
        std::va_list args;
        va_start(args, format);
        std::printf("[%10.3f us] FAILED: ", double(current_ps) / PS_PER_US);
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }
    return false;
}

std::string option(const std::string &name, const std::string &fallback)
{
    const char *value = Verilated::commandArgsPlusMatch((name + "=").c_str());
    if (!value || !*value)
        return fallback;
    const char *equals = std::strchr(value, '=');
    return equals ? std::string(equals + 1) : fallback;
}

bool flag(const std::string &name)
{
    const char *value = Verilated::commandArgsPlusMatch(name.c_str());
    return value && *value;
}

uint64_t option_number(const std::string &name, uint64_t fallback)
{
    std::string value = option(name, "");
    return value.empty() ? fallback : std::strtoull(value.c_str(), nullptr, 0);
}

} // namespace bench

using namespace bench;

extern "C" void tb_start()
{
    uint64_t seed = option_number("seed", 1);
    lanes_setup(seed);
    host_setup();
    reference_setup();
    std::string scenario = option("scenario", "short");
    note("scenario %s, seed %llu", scenario.c_str(), (unsigned long long)seed);
    lane_path_only = scenario == "lanes";
    if (scenario == "short")
        short_scenario();
    else if (lane_path_only)
        lanes_scenario();
    else
        full_scenario(scenario);
    run_limit_ps = us(double(option_number("limit_us", 20000)));
}

extern "C" void tb_bridge_first_request(long long at, int cycles)
{
    set_now(uint64_t(at));
    bridge_first_cycles = cycles;
    note("first core register access %d core cycles after the core reset ended", cycles);
}

extern "C" int tb_ref_running() { return reference_running ? 1 : 0; }

// Returns 1 when the run is over
extern "C" int tb_tick(long long at)
{
    set_now(uint64_t(at));
    registers_outstanding();
    reference_tick();
    if (finished)
        return 1;
    static bool stop_after_fail = flag("stop_after_fail");
    if (stop_after_fail && tally().failed > 0) {
        note("stopping after the first failure");
        timed_out = true;
        finished = true;
        return 1;
    }
    if (now_ps() > run_limit_ps) {
        check(false, "run ends within %.0f us", double(run_limit_ps) / PS_PER_US);
        timed_out = true;
        finished = true;
        return 1;
    }
    while (current < steps.size()) {
        Step &step = steps[current];
        if (!step_begun) {
            step_begun = true;
            step_start = now_ps();
            note("step: %s", step.name.c_str());
        }
        bool done = step.run();
        if (done) {
            current++;
            step_begun = false;
            continue;
        }
        if (elapsed() > step.limit_ps) {
            check(false, "step '%s' finishes within %.0f us", step.name.c_str(), double(step.limit_ps) / PS_PER_US);
            timed_out = true;
            finished = true;
            return 1;
        }
        return 0;
    }
    finished = true;
    return 1;
}

extern "C" int tb_finish()
{
    finish_run();

    // Written here because a failing run ends in $fatal, which skips it
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(Verilated::threadContextp()->coverageFilename());
#endif
    const Tally &t = tally();
    std::printf("%llu passed, %llu failed\n", (unsigned long long)t.passed, (unsigned long long)t.failed);
    std::printf("%s\n", t.failed == 0 ? "PASS" : "FAIL");
    std::fflush(stdout);
    return t.failed == 0 ? 0 : 1;
}
