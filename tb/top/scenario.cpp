// Scenarios, plusargs and the closing line
#include "bench.h"
#include "lanes.h"
#include "records.h"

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
uint64_t reference_returned_ps = 0;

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

void wait_synchronized(const std::string &when, SyncCounts before, double limit_us = 80)
{
    add("hybrids synchronized " + when, us(limit_us), [before] {
        for (int lane = 0; lane < LANES; lane++)
            if (lane_syncs(lane) == (*before)[size_t(lane)])
                return false;
        return true;
    });
}

// In design traffic a register request can wait behind event datagrams for
// several microseconds, so the target then lies further ahead
void bx_sync(const std::string &when, uint32_t ahead = 400, double limit_us = 80)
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
            [ahead] {
                std::vector<RegisterOp> list;
                uint32_t target = (bx_read + ahead) & 0xFFFF;
                for (int pair = 0; pair < PAIRS; pair++)
                    list.push_back({2, fast_command_address(pair), (1u << 16) | target});
                return list;
            },
            [](const std::vector<RegisterResult> &r) { return check(all_done(r), "BX sync scheduled"); });
    wait_synchronized(when, before, limit_us);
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
    act("reference returns", [] {
        reference_running = true;
        reference_returned_ps = now_ps();
    });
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

constexpr int BUSY_LEVEL_WORDS = 1480;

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
                     "overflow words %llu, highest buffer level %u words (lane %d) against busy at %d, oldest header "
                     "%u crossings, datagrams %llu, hybrid frames under busy %llu",
                     name.c_str(), r[0].data, r[1].data, r[2].data, r[3].data, (unsigned long long)overflow, highest,
                     highest_lane, BUSY_LEVEL_WORDS, oldest_header(), (unsigned long long)datagrams_received(),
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

// Sustained rates. Over the window the hybrids' words give the inflow, and
// the event datagrams at the pins give each port's outflow, on the wire
// (preamble, Ethernet, IPv4, UDP and datagram headers, FCS and gap) and as
// record bytes. The design traffic's inflow is the specification's 1.344
// Gb/s. Its records come to 191.4 MB/s, which full datagrams of 1,460 bytes
// carry as 201.7 MB/s or 1.613 Gb/s on the wire. The band is three standard
// deviations of the design traffic over the window. The wire figure may
// also rise by one datagram's 78 bytes of framing for each datagram that
// leaves part full, which is at most one a flush time (20 us).
constexpr double WIRE_BYTES_PER_RECORD_BYTE = 1538.0 / 1460;
constexpr double DATAGRAM_FRAMING_BYTES = 78;
constexpr double FLUSH_US = 20;
constexpr double LINE_BYTES_PER_US = 125;
constexpr double SPEC_INFLOW_GBPS = 1.344;
constexpr double RATE_WARMUP_US = 200;
constexpr uint32_t FIFO_ENTRIES = 16384;

struct RateMark {
    uint64_t at = 0;
    uint64_t words = 0;
    PortTraffic ports[PORTS];
};

RateMark rate_mark()
{
    RateMark mark;
    mark.at = now_ps();
    mark.words = data_words_sent();
    for (int port = 0; port < PORTS; port++)
        mark.ports[port] = port_traffic(port);
    return mark;
}

double gbps(double bytes, double microseconds) { return bytes * 8 / microseconds / 1000; }

void rate_report(const RateMark &start, const RateMark &end)
{
    double window_us = double(end.at - start.at) / PS_PER_US;
    double crossings = window_us * CROSSINGS_PER_US;
    double deviation = std::sqrt(crossings * design_bytes_variance());
    double expected_records = design_bytes_per_us() * window_us;
    double words = double(end.words - start.words);
    double words_expected = LANES * CROSSINGS_PER_US * DESIGN_EVENT_SHARE * DESIGN_LANE_SHARE *
                            DESIGN_FRAGMENT_WORDS * window_us;
    double words_deviation = deviation / WORD_BYTES;

    double wire[PORTS + 1] = {}, records[PORTS + 1] = {};
    uint64_t datagrams = 0;
    for (int port = 0; port < PORTS; port++) {
        wire[port] = double(end.ports[port].wire_bytes - start.ports[port].wire_bytes);
        records[port] = double(end.ports[port].record_bytes - start.ports[port].record_bytes);
        datagrams += end.ports[port].datagrams - start.ports[port].datagrams;
        wire[PORTS] += wire[port];
        records[PORTS] += records[port];
    }

    // The planted fault takes the window a tenth short, so every measured rate is high
    double measured_us = planted("rates") ? window_us * 0.9 : window_us;
    double inflow = gbps(words * WORD_BYTES, measured_us);
    double inflow_low = gbps((words_expected - 3 * words_deviation) * WORD_BYTES, window_us);
    double inflow_high = gbps((words_expected + 3 * words_deviation) * WORD_BYTES, window_us);
    double records_low = expected_records - 3 * deviation;
    double records_high = expected_records + 3 * deviation;
    double wire_low = gbps(records_low * WIRE_BYTES_PER_RECORD_BYTE, window_us);
    double wire_high = gbps(records_high * WIRE_BYTES_PER_RECORD_BYTE +
                                DATAGRAM_FRAMING_BYTES * window_us / FLUSH_US, window_us);
    double line = gbps(LINE_BYTES_PER_US * window_us, window_us);

    note("figures sustained: window %.0f us from %.0f us, %.0f hit words, %llu event datagrams", window_us,
         double(start.at) / PS_PER_US, words, (unsigned long long)datagrams);
    note("figures sustained: inflow of hit data %.3f Gb/s against the specification's %.3f (%.3f to %.3f)", inflow,
         SPEC_INFLOW_GBPS, inflow_low, inflow_high);
    for (int port = 0; port <= PORTS; port++)
        note("figures sustained: %s outflow %.3f Gb/s on the wire, records %.1f MB/s",
             port == 0 ? "port 0" : port == 1 ? "port 1" : "both ports", gbps(wire[port], measured_us),
             records[port] / measured_us);
    note("figures sustained: both ports against %.3f to %.3f Gb/s, records %.1f to %.1f MB/s, each port at most "
         "%.3f and at least the rest",
         wire_low, wire_high, records_low / window_us, records_high / window_us, line);

    double both = gbps(wire[PORTS], measured_us);
    int missed = 0;
    missed += !check(inflow >= inflow_low && inflow <= inflow_high, "inflow %.3f Gb/s lies in %.3f .. %.3f", inflow,
                     inflow_low, inflow_high);
    missed += !check(both >= wire_low && both <= wire_high, "outflow of both ports %.3f Gb/s lies in %.3f .. %.3f",
                     both, wire_low, wire_high);
    missed += !check(records[PORTS] / measured_us >= records_low / window_us &&
                         records[PORTS] / measured_us <= records_high / window_us,
                     "records shipped %.1f MB/s lie in %.1f .. %.1f", records[PORTS] / measured_us,
                     records_low / window_us, records_high / window_us);
    if (missed == 3 && planted("rates"))
        note("planted fault caught: rates");
    for (int port = 0; port < PORTS; port++) {
        double rate = gbps(wire[port], measured_us);
        check(rate <= line && rate >= both - line,
              "port %d outflow %.3f Gb/s lies between the rest of both ports' and the line rate", port, rate);
    }
}

// Buffer levels at both ends of the window: the words the lanes hold and
// the event FIFO's used entries. A steady FIFO holds at most a flush time
// of records (957 entries at 191.4 MB/s) and a full datagram for each port.
constexpr double STEADY_FIFO_ENTRIES = FLUSH_US * 191.4 / 4 + 2 * 365;

void buffer_levels(const std::string &when)
{
    request("buffer levels " + when, 0,
            [] {
                std::vector<RegisterOp> list{{1, REG_FIFO_FREE, 0}};
                for (int lane = 0; lane < LANES; lane++)
                    list.push_back({1, lane_address(lane, 11), 0});
                return list;
            },
            [when](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 1 + LANES && all_done(r), "buffer levels read"))
                    return true;
                uint32_t held = 0, most = 0;
                for (int lane = 0; lane < LANES; lane++) {
                    held += r[size_t(1 + lane)].data;
                    most = std::max(most, r[size_t(1 + lane)].data);
                }
                uint32_t used = FIFO_ENTRIES - r[0].data;
                note("figures sustained: %s the lanes hold %u words (at most %u in a lane), the event FIFO %u entries",
                     when.c_str(), held, most, used);
                double bound = planted("rates-level") ? 0 : STEADY_FIFO_ENTRIES;
                caught(check(used <= bound, "event FIFO holds %u entries %s, at most %.0f", used, when.c_str(), bound),
                       "rates-level");
                return true;
            });
}

void sustained_rates(double run_us)
{
    auto start = std::make_shared<RateMark>();
    auto busy_start = std::make_shared<uint64_t>(0);
    wait_for(RATE_WARMUP_US);
    act("rate window opens", [start, busy_start] {
        *start = rate_mark();
        *busy_start = busy_frames_seen();
    });
    buffer_levels("as the window opens");
    wait_until("end of the rate window", [start, run_us] { return start->at + us(run_us - RATE_WARMUP_US); },
               run_us);
    act("rate window closes", [start, busy_start] {
        RateMark end = rate_mark();
        rate_report(*start, end);
        uint64_t busy = busy_frames_seen() - *busy_start;
        check(busy == 0, "no hybrid saw busy in the rate window (%llu frames)", (unsigned long long)busy);
    });
    buffer_levels("as the window closes");
}

// Every reset alone in design traffic. A lane side, a receive port and the
// system domain are reset by tb_top's forces; both lane sides together by
// CONTROL bit 2, as a host would.
constexpr uint16_t REG_SEQUENCE = 0x000D;
constexpr uint16_t REG_SCRATCH = 0x0002;
constexpr uint32_t CONTROL_LANE_RESET = 4;
constexpr uint32_t LEFT_LANES = 0x00003FFF;
constexpr uint32_t RIGHT_LANES = 0x0FFFC000;
constexpr double RELOCK_LIMIT_US = 100;

// Missing marks are checked from a frame after the reset starts to two
// frames before the last poll that found the lane down
constexpr uint32_t OUTAGE_MARGIN = 40;
constexpr uint32_t RETURN_CROSSINGS = 800;

int forced = 0;

struct SeenRecord {
    unsigned tag;
    unsigned missing;
    unsigned fragments;
};

std::vector<SeenRecord> seen_records;

struct LaneOutage {
    std::string name;
    uint32_t lanes = 0;
    uint32_t expected = 0;
    uint32_t start_bx = 0;
    uint64_t asserted_ps = 0;
    uint64_t released_ps = 0;
    uint64_t down_until_ps[LANES] = {};
    uint64_t up_ps = 0;
    uint32_t slots[LANES] = {};
};

void read_slots(std::shared_ptr<LaneOutage> outage, bool after)
{
    request(std::string("slot status ") + (after ? "after " : "before ") + outage->name, 0,
            [] {
                std::vector<RegisterOp> list;
                for (int lane = 0; lane < LANES; lane++)
                    list.push_back({1, lane_address(lane, 14), 0});
                return list;
            },
            [outage, after](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == LANES && all_done(r), "slot status read"))
                    return true;
                for (int lane = 0; lane < LANES; lane++) {
                    if (!after) {
                        outage->slots[lane] = r[size_t(lane)].data;
                        continue;
                    }
                    // Decided bit, release and decided phases; the arrival phase may move
                    uint32_t kept = 0xFFE0;
                    uint32_t before = outage->slots[lane] ^ (planted("lane-status") && lane == 0 ? 0x20 : 0);
                    caught(check((r[size_t(lane)].data & kept) == (before & kept),
                                 "%s: lane %d keeps its slot (%04x, before %04x)", outage->name.c_str(), lane,
                                 r[size_t(lane)].data, before),
                           "lane-status");
                }
                return true;
            });
}

// LANE_UP in the middle of the reset: exactly the reset lanes are down
void lanes_down_check(std::shared_ptr<LaneOutage> outage)
{
    request("lanes down in " + outage->name, 0, [] { return ops({{1, REG_LANE_UP, 0}}); },
            [outage](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 1 && all_done(r), "LANE_UP read in %s", outage->name.c_str()))
                    return true;
                uint32_t up = r[0].data & ALL_LANES;
                uint32_t expected = ALL_LANES & ~outage->lanes & ~(planted("lane-status") ? 1u << 27 : 0);
                caught(check(up == expected, "%s: LANE_UP %07x in the reset, the other lanes up (%07x)",
                             outage->name.c_str(), up, expected),
                       "lane-status");
                return true;
            });
}

// Lock of every reset lane, from the receivers, then LANE_UP once all are
// locked again
uint32_t locked_lanes = 0;
uint64_t lock_lost_ps[LANES] = {};
uint64_t lock_gained_ps[LANES] = {};

void relock_wait(std::shared_ptr<LaneOutage> outage)
{
    add("relock after " + outage->name, us(RELOCK_LIMIT_US), [outage] {
        if ((locked_lanes & outage->lanes) != outage->lanes)
            return false;
        double latest = 0;
        for (int lane = 0; lane < LANES; lane++) {
            if (!(outage->lanes >> lane & 1))
                continue;
            uint64_t after = outage->released_ps + (planted("lane-status") ? us(RELOCK_LIMIT_US) : 0);
            caught(check(lock_lost_ps[lane] >= outage->asserted_ps && lock_gained_ps[lane] > after,
                         "%s: lane %d lost lock in the reset and locked again after it", outage->name.c_str(), lane),
                   "lane-status");
            outage->down_until_ps[lane] = lock_gained_ps[lane];
            latest = std::max(latest, double(lock_gained_ps[lane] - outage->released_ps) / PS_PER_US);
        }
        note("figures %s: every lane locked again within %.1f us of the release", outage->name.c_str(), latest);
        return true;
    });
    wait_for(5);
    request("lanes up after " + outage->name, 0, [] { return ops({{1, REG_LANE_UP, 0}}); },
            [outage](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 1 && all_done(r), "LANE_UP read after %s", outage->name.c_str()))
                    return true;
                outage->up_ps = now_ps();
                check((r[0].data & ALL_LANES) == ALL_LANES, "%s: every lane up again (%07x)", outage->name.c_str(),
                      r[0].data & ALL_LANES);
                return true;
            });
}

// Events in the outage lack the reset lanes and mark them missing, and each
// lane is back in an event within 800 crossings of LANE_UP showing it up
void outage_marks(std::shared_ptr<LaneOutage> outage)
{
    act("missing marks of " + outage->name, [outage] {
        uint32_t lanes = outage->expected;
        unsigned inside = 0, wrong = 0;
        uint64_t down_until = UINT64_MAX;
        for (int lane = 0; lane < LANES; lane++)
            if (outage->lanes >> lane & 1)
                down_until = std::min(down_until, outage->down_until_ps[lane]);
        uint32_t from = outage->start_bx + OUTAGE_MARGIN;
        uint32_t to = core_crossing(down_until) - 2 * OUTAGE_MARGIN;
        note("figures %s: outage checked over tags %u to %u", outage->name.c_str(), from, to);
        uint32_t up = core_crossing(outage->up_ps);
        for (int lane = 0; lane < LANES; lane++) {
            if (!(lanes >> lane & 1))
                continue;
            bool back = false;
            for (const SeenRecord &r : seen_records) {
                if (r.tag >= from && r.tag <= to) {
                    inside++;
                    if ((!(r.missing >> lane & 1) || (r.fragments >> lane & 1)) && wrong++ < 5)
                        check(false, "%s: event %u inside the outage has lane %d unmarked (mask %07x)",
                              outage->name.c_str(), r.tag, lane, r.missing);
                }
                if (r.tag > up && r.tag <= up + RETURN_CROSSINGS && !(r.missing >> lane & 1))
                    back = true;
            }
            if (outage->lanes >> lane & 1)
                check(back, "%s: lane %d is back in an event within %u crossings of LANE_UP", outage->name.c_str(),
                      lane, RETURN_CROSSINGS);
        }
        note("figures %s: %u lane-event pairs inside the outage, %u without the missing mark", outage->name.c_str(),
             inside, wrong);
        caught(check(wrong == 0, "%s: every reset lane is marked missing from the events of its outage",
                     outage->name.c_str()),
               "lane-reset");
    });
}

// One lane reset alone: by CONTROL bit 2 when both sides go, else forced
void lane_reset(const std::string &name, uint32_t lanes, int force, double hold_us)
{
    auto outage = std::make_shared<LaneOutage>();
    outage->name = name;
    outage->lanes = lanes;
    outage->expected = lanes;
    if (force == FORCE_LANES_LEFT && planted("lane-reset"))
        outage->expected |= 1u << 14;
    read_slots(outage, false);
    if (force == 0) {
        request(name + " asserted", 1, [] { return ops({{2, REG_CONTROL, CONTROL_ENABLE | CONTROL_LANE_RESET}}); },
                [outage](const std::vector<RegisterResult> &r) {
                    outage->start_bx = core_crossing(now_ps());
                    return check(all_done(r), "lane reset written");
                });
    } else {
        act(name + " asserted", [outage, force] {
            outage->start_bx = core_crossing(now_ps());
            outage->asserted_ps = now_ps();
            force_resets(forced | force);
        });
    }
    wait_for(hold_us / 2);
    lanes_down_check(outage);
    wait_for(hold_us / 2);

    // The release carries a core access behind it in the same request
    if (force == 0) {
        request(name + " released", 1,
                [outage] {
                    outage->released_ps = now_ps();
                    return ops({{2, REG_CONTROL, CONTROL_ENABLE}, {1, REG_LANE_UP, 0}, {1, REG_BX_COUNT, 0}});
                },
                [](const std::vector<RegisterResult> &r) {
                    return check(all_done(r), "lane reset released, core read behind it");
                });
    } else {
        act(name + " released", [outage, force] {
            outage->released_ps = now_ps();
            force_resets(forced & ~force);
        });
    }
    relock_wait(outage);
    read_slots(outage, true);
    bx_sync("after " + name, 2400, 150);
    wait_for(30);
    outage_marks(outage);
    progress("after " + name);
}

// Receive reset of one port: the frame in progress is lost, a frame on the
// other port is answered, and a frame that starts in the first receive
// cycle after the reset is answered
void receive_reset(int port)
{
    std::string name = "receive reset " + std::to_string(port);
    int force = port == 0 ? FORCE_RECEIVE_0 : FORCE_RECEIVE_1;
    struct Requests {
        uint16_t cut = 0, first = 0, other = 0;
        bool cut_answered = false, first_answered = false, other_answered = false;
    };
    auto state = std::make_shared<Requests>();
    bool early = planted("receive-reset");

    // The planted faults assert the reset after that frame has ended, and send
    // the other port's request to the port in reset
    act(name + ": request in progress", [state, port] {
        state->cut = register_request(port, ops({{1, REG_ID, 0}}),
                                      [state](const std::vector<RegisterResult> &) { state->cut_answered = true; });
    });
    wait_for(planted("receive-cut") ? 1.0 : 0.3);
    act(name + " asserted", [state, port, force, early] {
        force_resets(forced | force);
        arm_next_frame(port, ResetWatch::Port, early);
        state->first = register_request(port, ops({{1, REG_ID, 0}, {2, REG_SCRATCH, 0x5A5A0000u + unsigned(port)},
                                                   {1, REG_SCRATCH, 0}}),
                                        [state, port](const std::vector<RegisterResult> &r) {
                                            state->first_answered = true;
                                            check(r.size() == 3 && all_done(r) && r[0].data == 0x4D444151 &&
                                                      r[2].data == 0x5A5A0000u + unsigned(port),
                                                  "port %d: request after the receive reset done", port);
                                        });
        state->other = register_request(planted("receive-other") ? port : 1 - port, ops({{1, REG_ID, 0}}),
                                        [state](const std::vector<RegisterResult> &) { state->other_answered = true; });
    });
    wait_for(1);
    act(name + " released", [force] { force_resets(forced & ~force); });
    wait_for(60);
    act(name + " outcome", [state, port, name] {
        check(armed_frame_sent(port), "port %d: the frame after the reset went out", port);
        caught(check(!state->cut_answered, "%s: the frame in progress is lost", name.c_str()), "receive-cut");
        caught(check(state->other_answered, "%s: the other port answers during it", name.c_str()), "receive-other");
        caught(check(state->first_answered, "%s: a frame from the first receive cycle after it is answered",
                     name.c_str()),
               "receive-reset");
        register_forget(state->cut);
        register_forget(state->first);
        register_forget(state->other);
    });

    // A frame that starts inside the reset and ends after it is lost too. The
    // planted fault sends it after the release instead.
    auto straddle = std::make_shared<std::pair<uint16_t, bool>>(0, false);
    bool late = planted("receive-straddle");
    act(name + " asserted again", [force] { force_resets(forced | force); });
    wait_for(0.7);
    if (late) {
        act(name + " released early", [force] { force_resets(forced & ~force); });
        wait_for(1);
    }
    act(name + ": request across the release", [straddle, port] {
        straddle->first = register_request(port, ops({{1, REG_ID, 0}}),
                                           [straddle](const std::vector<RegisterResult> &) { straddle->second = true; });
    });
    wait_for(0.3);
    act(name + " released again", [force] { force_resets(forced & ~force); });
    wait_for(60);
    act(name + " frame across the release", [straddle, name] {
        caught(check(!straddle->second, "%s: a frame that starts inside it and ends after it is lost", name.c_str()),
               "receive-straddle");
        register_forget(straddle->first);
    });
}

// System reset alone: the registers, packetizer and MACs restart while the
// core goes on. A request in the reset is lost, one from the first receive
// cycle after it finds the registers at their defaults and the core's kept,
// the datagram sequence restarts at zero once readout is enabled again, and
// the event FIFO's write side ends with every entry free.
void system_reset()
{
    struct Requests {
        uint16_t lost = 0, first = 0;
        bool lost_answered = false, first_answered = false;
    };
    auto state = std::make_shared<Requests>();
    bool early = planted("system-reset-access");

    act("system reset asserted", [] {
        system_reset_begin();
        force_resets(forced | FORCE_SYSTEM);
    });
    wait_for(0.5);
    // The planted fault sends this request after the release instead
    bool lost_late = planted("system-lost");
    auto send_lost = [state](int port) {
        state->lost = register_request(port, ops({{1, REG_ID, 0}}),
                                       [state](const std::vector<RegisterResult> &) { state->lost_answered = true; });
    };
    if (!lost_late)
        act("request in the system reset", [send_lost] { send_lost(0); });
    act("request armed for the first cycle after it", [state, early] {
        arm_next_frame(0, ResetWatch::System, early);
        state->first = register_request(
            0,
            ops({{1, REG_ID, 0}, {1, REG_SEQUENCE, 0}, {1, REG_DEST_IP, 0}, {1, REG_CONTROL, 0}, {1, REG_STALL_LIMIT, 0}}),
            [state](const std::vector<RegisterResult> &r) {
                state->first_answered = true;
                if (!check(r.size() == 5 && all_done(r), "request after the system reset done"))
                    return;
                check(r[0].data == 0x4D444151, "ID after the system reset (%08x)", r[0].data);
                uint32_t sequence = planted("system-registers") ? 1 : 0;
                caught(check(r[1].data == sequence, "SEQUENCE reads %u after the system reset (%u)", sequence, r[1].data),
                       "system-registers");
                check(r[2].data == 0xFFFFFFFF, "DEST_IP is back to broadcast (%08x)", r[2].data);
                check(r[3].data == 0, "CONTROL is back to 0, readout off (%08x)", r[3].data);
                check(r[4].data == STALL_LIMIT_DEFAULT, "the core kept STALL_LIMIT (%u)", r[4].data);
            });
    });
    wait_for(2);
    act("system reset released", [] {
        force_resets(forced & ~FORCE_SYSTEM);
        system_reset_end();
    });
    if (lost_late) {
        wait_for(2);
        act("request after the system reset", [send_lost] { send_lost(1); });
    }
    wait_for(60);
    act("system reset outcome", [state] {
        caught(check(!state->lost_answered, "a request inside the system reset is lost"), "system-lost");
        caught(check(state->first_answered, "a request from the first receive cycle after the system reset is answered"),
               "system-reset-access");
        register_forget(state->lost);
        register_forget(state->first);
    });
    request("destination after the system reset", 1,
            [] {
                return ops({{2, REG_DEST_MAC_HI, 0x0200}, {2, REG_DEST_MAC_LO, 0x00000100}, {2, REG_DEST_IP, 0x0A000001},
                            {2, REG_DEST_PORT, 50000}, {2, REG_CONTROL, CONTROL_ENABLE}});
            },
            [](const std::vector<RegisterResult> &r) { return check(all_done(r), "destination written again"); });
    wait_for(40);
    progress("after the system reset");
}

// Event FIFO write side after the system reset: once drained, every entry
// is free again
void fifo_reload_check()
{
    request("event FIFO free", 0, [] { return ops({{1, REG_FIFO_FREE, 0}, {1, REG_SEQUENCE, 0}}); },
            [](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 2 && all_done(r), "FIFO_FREE read"))
                    return true;
                uint32_t expected = planted("fifo-reload") ? FIFO_ENTRIES - 1 : FIFO_ENTRIES;
                caught(check(r[0].data == expected, "event FIFO has %u entries free after the drain (%u)", expected,
                             r[0].data),
                       "fifo-reload");
                note("figures resets: lost at the system reset %llu events, SEQUENCE %u at the end",
                     (unsigned long long)events_lost_at_system_reset(), r[1].data);
                return true;
            });
}

// ARP and ICMP echo on both ports, and an ARP for another address ignored
void arp_and_echo()
{
    auto before = std::make_shared<std::vector<uint64_t>>();
    act("ARP and echo requests", [before] {
        before->clear();
        for (int port = 0; port < PORTS; port++) {
            before->push_back(arp_answers(port));
            before->push_back(echo_answers(port));
            arp_send(port, port_ip(port));
            arp_send(port, port_ip(1 - port));
            echo_send(port, uint16_t(0x4D00 + port), 1, 56);
            echo_send(port, uint16_t(0x4D00 + port), 2, size_t(option_number("echo_big", 1472)));
        }
    });
    wait_for(150);
    act("ARP and echo answers", [before] {
        for (int port = 0; port < PORTS; port++) {
            uint64_t arp = arp_answers(port) - (*before)[size_t(2 * port)];
            uint64_t echo = echo_answers(port) - (*before)[size_t(2 * port + 1)];
            check(arp == 1, "port %d: one ARP reply, for its own address only (%llu)", port, (unsigned long long)arp);
            check(echo == 2, "port %d: both echo requests answered, 1,500 IP bytes included (%llu)", port,
                  (unsigned long long)echo);
        }
    });
}

void resets_scenario()
{
    bool long_form = flag("long_resets");
    double between_us = long_form ? 200 : 30;

    configure();
    core_setup("at start");
    wait_lanes_up("at start", 400);
    merger_on("at start");
    bx_sync("at start");
    act("design traffic", [long_form] {
        if (long_form)
            design_with_errors_and_drift();
        else
            lanes_design(50, 125, 3);
    });
    wait_for(between_us);
    arp_and_echo();

    // +resets picks and orders the resets, all by default
    std::string list = option("resets", "left,right,receive,system,both");
    size_t at = 0;
    while (at <= list.size()) {
        size_t end = list.find(',', at);
        std::string reset = list.substr(at, end == std::string::npos ? std::string::npos : end - at);
        at = end == std::string::npos ? list.size() + 1 : end + 1;
        if (reset == "left")
            lane_reset("left lane reset", LEFT_LANES, FORCE_LANES_LEFT, 6);
        else if (reset == "right")
            lane_reset("right lane reset", RIGHT_LANES, FORCE_LANES_RIGHT, 6);
        else if (reset == "both")
            lane_reset("lane reset of both sides", ALL_LANES, 0, 6);
        else if (reset == "receive") {
            receive_reset(0);
            receive_reset(1);
        } else if (reset == "system")
            system_reset();
        else
            check(false, "unknown reset %s", reset.c_str());
        wait_for(between_us);
    }
    arp_and_echo();

    traffic_stops();
    drained("resets", [] { return traffic_stop_ps; }, 0, 1000);
    fifo_reload_check();
    figures("resets");
}

// Oscillator stop and return. The system PLL's outputs stop with the
// oscillator, so the system side sees no clock at all until it returns. The
// image must then start as at power-on: PHY resets low, system registers at
// their defaults, the core restarted into a new epoch and every lane trained
// again. The planted fault keeps the oscillator running.
constexpr uint16_t REG_EPOCH = 0x100C;
constexpr double OSCILLATOR_STOP_US = 20;
constexpr double OSCILLATOR_RESET_LIMIT_US = 10;
constexpr uint64_t OSCILLATOR_PERIOD_PS = 40001;
constexpr uint64_t OSCILLATOR_LOW_PS = 20001;
constexpr uint32_t SCRATCH_WRITTEN = 0xA5A5A5A5;
constexpr uint32_t DEST_PORT_WRITTEN = 50123;
constexpr uint32_t DEST_PORT_DEFAULT = 50000;

bool oscillator_stop_pending = false;
uint64_t oscillator_phase_ps = 0;
uint64_t oscillator_stopped_ps = 0;
uint64_t oscillator_returned_ps = 0;
uint32_t epoch_before_stop = 0;
int phy_reset_level = 0;
uint64_t phy_reset_fall_ps[PORTS] = {};
uint64_t phy_reset_rise_ps[PORTS] = {};

void kept_caught(bool passed, const char *what)
{
    if (!passed && planted("oscillator-kept"))
        note("planted fault caught: oscillator-kept by the %s check", what);
}

void oscillator_loss()
{
    request("system registers written", 0,
            [] {
                return ops({{2, REG_SCRATCH, SCRATCH_WRITTEN}, {2, REG_DEST_PORT, DEST_PORT_WRITTEN},
                            {1, REG_SCRATCH, 0}, {1, REG_DEST_PORT, 0}, {1, REG_EPOCH, 0}});
            },
            [](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 5 && all_done(r), "SCRATCH and DEST_PORT written"))
                    return true;
                check(r[2].data == SCRATCH_WRITTEN && r[3].data == DEST_PORT_WRITTEN,
                      "SCRATCH and DEST_PORT read back as written (%08x, %u)", r[2].data, r[3].data);
                epoch_before_stop = r[4].data;
                return true;
            });

    // The stop starts at the end of the cycle in progress, and the
    // oscillator returns at a phase unrelated to its old edges
    act("oscillator stops", [] {
        std::mt19937_64 rng(option_number("seed", 1) + 11);
        oscillator_phase_ps = rng() % OSCILLATOR_PERIOD_PS;
        system_reset_begin();
        if (planted("oscillator-kept")) {
            oscillator_stopped_ps = now_ps();
            oscillator_returned_ps = now_ps() + us(OSCILLATOR_STOP_US) + oscillator_phase_ps;
        } else {
            oscillator_stop_pending = true;
        }
    });
    add("oscillator returns", us(OSCILLATOR_STOP_US + 1),
        [] { return oscillator_returned_ps != 0 && now_ps() >= oscillator_returned_ps; });
    act("oscillator back", [] {
        note("oscillator %s from %.3f us to %.3f us", planted("oscillator-kept") ? "kept running" : "low",
             double(oscillator_stopped_ps) / PS_PER_US, double(oscillator_returned_ps) / PS_PER_US);
    });

    // PHY resets low for the system reset, which must follow within a few
    // microseconds. They hold their level while the oscillator is missing.
    wait_until("system reset after the return", [] { return oscillator_returned_ps + us(OSCILLATOR_RESET_LIMIT_US); },
               OSCILLATOR_RESET_LIMIT_US + 1);
    act("PHY resets after the return", [] {
        for (int port = 0; port < PORTS; port++) {
            uint64_t fall = phy_reset_fall_ps[port];
            bool low = fall >= oscillator_returned_ps && fall <= oscillator_returned_ps + us(OSCILLATOR_RESET_LIMIT_US);
            kept_caught(check(low, "port %d: phy_reset_n falls within %.0f us of the oscillator's return at %.3f us "
                                   "(last fall at %.3f us)",
                              port, OSCILLATOR_RESET_LIMIT_US, double(oscillator_returned_ps) / PS_PER_US,
                              double(fall) / PS_PER_US),
                        "PHY reset");
            if (!low)
                continue;
            uint64_t rise = phy_reset_rise_ps[port];
            check(rise > fall && (phy_reset_level >> port & 1), "port %d: phy_reset_n high again after the system reset",
                  port);
            note("figures oscillator: port %d phy_reset_n low from %.3f to %.3f us after the return", port,
                 double(fall - oscillator_returned_ps) / PS_PER_US, double(rise - oscillator_returned_ps) / PS_PER_US);
        }
        system_reset_end();
    });

    // System registers back at their defaults, readout off
    request("system registers after the return", 0,
            [] { return ops({{1, REG_ID, 0}, {1, REG_SCRATCH, 0}, {1, REG_DEST_PORT, 0}, {1, REG_CONTROL, 0}}); },
            [](const std::vector<RegisterResult> &r) {
                if (r.empty() || r[0].status != 0)
                    return false;
                if (!check(r.size() == 4 && all_done(r), "system registers read after the return"))
                    return true;
                check(r[0].data == 0x4D444151, "ID after the return (%08x)", r[0].data);
                kept_caught(check(r[1].data == 0, "SCRATCH is back to 0 (%08x)", r[1].data), "register");
                kept_caught(check(r[2].data == DEST_PORT_DEFAULT, "DEST_PORT is back to %u (%u)", DEST_PORT_DEFAULT,
                                  r[2].data),
                            "register");
                kept_caught(check(r[3].data == 0, "CONTROL is back to 0, readout off (%08x)", r[3].data), "register");
                return true;
            },
            200, 10);
    request("destination after the return", 1,
            [] {
                return ops({{2, REG_DEST_MAC_HI, 0x0200}, {2, REG_DEST_MAC_LO, 0x00000100}, {2, REG_DEST_IP, 0x0A000001},
                            {2, REG_DEST_PORT, DEST_PORT_DEFAULT}, {2, REG_CONTROL, CONTROL_ENABLE}});
            },
            [](const std::vector<RegisterResult> &r) { return check(all_done(r), "destination written again"); });

    // Core and lanes restarted: one more core reset release, every lane
    // lost lock after the return and locked again, and the hybrids take the
    // new epoch's BX sync
    core_setup("after the return");
    SyncCounts before = count_syncs("after the return");
    wait_lanes_up("after the return", 200);
    request("epoch after the return", 0, [] { return ops({{1, REG_EPOCH, 0}}); },
            [](const std::vector<RegisterResult> &r) {
                if (!check(r.size() == 1 && all_done(r), "EPOCH read after the return"))
                    return true;
                uint32_t expected = (epoch_before_stop + 1) & 0xF;
                kept_caught(check(r[0].data == expected, "EPOCH moves from %u to %u, one core reset (%u)",
                                  epoch_before_stop, expected, r[0].data),
                            "core reset");
                return true;
            });
    act("lanes relocked after the return", [] {
        double latest = 0;
        uint32_t relocked = 0;
        for (int lane = 0; lane < LANES; lane++) {
            if (lock_lost_ps[lane] < oscillator_returned_ps || lock_gained_ps[lane] <= lock_lost_ps[lane])
                continue;
            relocked |= 1u << lane;
            latest = std::max(latest, double(lock_gained_ps[lane] - oscillator_returned_ps) / PS_PER_US);
        }
        kept_caught(check(relocked == ALL_LANES, "every lane lost lock after the return and locked again (%07x)",
                          relocked),
                    "lane lock");
        if (relocked == ALL_LANES)
            note("figures oscillator: every lane locked again by %.1f us after the return", latest);
    });
    merger_on("after the return");
    epoch_synchronized("after the return", before);
}

void oscillator_scenario()
{
    configure();
    core_setup("at start");
    wait_lanes_up("at start", 400);
    merger_on("at start");
    bx_sync("at start");

    oscillator_loss();

    act("design traffic", [] { lanes_design(50, 125, 3); });
    wait_for(40);
    progress("after the return");
    traffic_stops();
    drained("oscillator", [] { return traffic_stop_ps; }, 0, 1000);
    figures("oscillator");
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
        sustained_rates(double(option_number("run_us", 3000)));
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

// Lock LED. led[1] must show whether every enabled lane is locked, within
// LED_SETTLE_US of each change of the receivers' lock. The bench never clears
// LANE_CONTROL bit 0, so every lane stays enabled, and an empty set would
// count as all locked.
constexpr double LED_SETTLE_US = 2;
constexpr double LED_QUIET_US = 25;
constexpr uint32_t ENABLED_LANES = ALL_LANES;

struct LedWindow {
    int expected = -1;
    uint64_t start_ps = 0;
    uint64_t wrong_ps = 0;
    int wrong_level = 0;
    bool wrong = false;
};

LedWindow led_window;
int led_pin = -1;
uint64_t led_accounted_ps = 0;
uint64_t led_compared[2] = {};
uint64_t led_mismatches = 0;
bool clock_was_missing = false;
bool lanes_reset_seen = true;

// The LEDs hold their levels while a clock is missing, and the lock view
// goes stale with the lane clocks until the lanes come out of reset. So
// nothing is compared from the loss of the reference or oscillator until
// LED_QUIET_US after its return and until every lane has been seen unlocked.
bool clocks_quiet(uint64_t at)
{
    bool missing = !reference_running || oscillator_stop_pending ||
                   (oscillator_stopped_ps != 0 && at >= oscillator_stopped_ps && at < oscillator_returned_ps);
    if (missing && !clock_was_missing)
        lanes_reset_seen = false;
    clock_was_missing = missing;
    if (locked_lanes == 0)
        lanes_reset_seen = true;

    uint64_t returned = std::max(reference_returned_ps, oscillator_returned_ps);
    return missing || at < returned + us(LED_QUIET_US) || !lanes_reset_seen;
}

int led_expected(uint64_t at)
{
    if (clocks_quiet(at))
        return -1;
    return (locked_lanes & ENABLED_LANES) == ENABLED_LANES ? 1 : 0;
}

// The planted fault leaves lane 9 out of the LED, as if its lock were not wired
int led_seen()
{
    if (planted("led") && (locked_lanes | 1u << 9) == ALL_LANES)
        return 1;
    return led_pin;
}

void led_close(uint64_t at)
{
    LedWindow &w = led_window;
    if (w.expected < 0 || at <= w.start_ps + us(LED_SETTLE_US))
        return;
    led_compared[w.expected]++;
    note("led[1] compared at %d from %.3f us to %.3f us", w.expected, double(w.start_ps + us(LED_SETTLE_US)) / PS_PER_US,
         double(at) / PS_PER_US);
    if (w.wrong)
        led_mismatches++;
    caught(check(!w.wrong, "led[1] is %d at %.3f us in the window from %.3f us to %.3f us, where the lanes give %d",
                 w.wrong_level, double(w.wrong_ps) / PS_PER_US, double(w.start_ps) / PS_PER_US,
                 double(at) / PS_PER_US, w.expected),
           "led");
}

// Called before and after every change of the LED, the lock view or the
// clocks: the level held since the last call is compared, then the window
// is renewed if the expected level has moved
void led_update(uint64_t at)
{
    LedWindow &w = led_window;
    uint64_t from = std::max(led_accounted_ps, w.start_ps + us(LED_SETTLE_US));
    int level = led_seen();
    if (w.expected >= 0 && at > from && level != w.expected && !w.wrong) {
        w.wrong = true;
        w.wrong_ps = from;
        w.wrong_level = level;
    }
    led_accounted_ps = at;

    int expected = led_expected(at);
    if (expected != w.expected) {
        led_close(at);
        led_window = LedWindow{expected, at};
    }
}

void led_finish()
{
    led_update(now_ps());
    led_close(now_ps());
    note("led[1] check: %llu windows at 1 and %llu at 0 compared, %llu mismatches",
         (unsigned long long)led_compared[1], (unsigned long long)led_compared[0],
         (unsigned long long)led_mismatches);
    check(led_compared[1] > 0 && led_compared[0] > 0, "led[1] was compared in windows at both levels");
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
    led_finish();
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

void caught(bool passed, const std::string &name)
{
    if (!passed && planted(name))
        note("planted fault caught: %s", name.c_str());
}

bool planted(const std::string &name)
{
    static const std::string list = "," + option("plant", "") + ",";
    return list.find("," + name + ",") != std::string::npos;
}

void force_resets(int mask)
{
    note("forced resets %02x", unsigned(mask));
    forced = mask;
}

void record_seen(const Record &record)
{
    if (record.flags & MDA_EVENT_ABORT)
        return;
    unsigned fragments = 0;
    for (uint64_t word : record.words)
        if ((word >> 46) == MDA_WORD_HEADER)
            fragments |= 1u << ((word >> 17) & 31);
    seen_records.push_back(SeenRecord{record.tag, record.missing, fragments});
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
    else if (scenario == "resets")
        resets_scenario();
    else if (scenario == "oscillator")
        oscillator_scenario();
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

// Called as the oscillator pad has been low for half a cycle; returns how
// much longer to hold it low
extern "C" long long tb_osc_hold(long long at)
{
    set_now(uint64_t(at));
    if (!oscillator_stop_pending)
        return 0;
    oscillator_stop_pending = false;
    oscillator_stopped_ps = uint64_t(at) - OSCILLATOR_LOW_PS;
    oscillator_returned_ps = oscillator_stopped_ps + us(OSCILLATOR_STOP_US) + oscillator_phase_ps;
    return (long long)(oscillator_returned_ps - uint64_t(at));
}

extern "C" void tb_phy_reset(long long at, int level)
{
    set_now(uint64_t(at));
    for (int port = 0; port < PORTS; port++) {
        bool was = phy_reset_level >> port & 1, is = level >> port & 1;
        if (was && !is)
            phy_reset_fall_ps[port] = uint64_t(at);
        if (!was && is)
            phy_reset_rise_ps[port] = uint64_t(at);
    }
    phy_reset_level = level;
}

extern "C" int tb_reset_request() { return forced; }

extern "C" void tb_lane_locked(long long at, int locked)
{
    set_now(uint64_t(at));
    uint32_t now_locked = uint32_t(locked) & ALL_LANES;
    for (int lane = 0; lane < LANES; lane++) {
        if ((locked_lanes >> lane & 1) && !(now_locked >> lane & 1))
            lock_lost_ps[lane] = uint64_t(at);
        if (!(locked_lanes >> lane & 1) && (now_locked >> lane & 1))
            lock_gained_ps[lane] = uint64_t(at);
    }
    led_update(uint64_t(at));
    locked_lanes = now_locked;
    led_update(uint64_t(at));
}

extern "C" void tb_led_locked(long long at, int level)
{
    set_now(uint64_t(at));
    led_update(uint64_t(at));
    led_pin = level;
    led_update(uint64_t(at));
}

// Returns 1 when the run is over
extern "C" int tb_tick(long long at)
{
    set_now(uint64_t(at));
    registers_outstanding();
    reference_tick();
    if (!lane_path_only)
        led_update(uint64_t(at));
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
