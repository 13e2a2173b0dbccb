// Shared state of the top-level testbench's C++ side
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "mda_model.h"

namespace bench {

constexpr int LANES = MDA_LANES;
constexpr int PAIRS = 4;
constexpr int PORTS = 2;
constexpr double PS_PER_US = 1e6;

// Checks and messages

struct Tally {
    uint64_t passed = 0;
    uint64_t failed = 0;
    int printed = 0;
};

Tally &tally();
uint64_t now_ps();
void set_now(uint64_t ps);

void note(const char *format, ...) __attribute__((format(printf, 1, 2)));
bool check(bool condition, const char *format, ...) __attribute__((format(printf, 2, 3)));

// Options from plusargs, +name=value
std::string option(const std::string &name, const std::string &fallback);
uint64_t option_number(const std::string &name, uint64_t fallback);
bool flag(const std::string &name);

// Lanes and hybrids

void lanes_setup(uint64_t seed);
void lanes_design(unsigned events, unsigned share, unsigned hits);
void lanes_errors(int lane, unsigned per_million, unsigned max_weight);
void lanes_drift(int lane, double ps_per_us);
void lane_drop(int lane, bool dropped);
void lane_stall(int lane);
int  lane_burst(unsigned first_bx, unsigned last_bx, unsigned words_tenths, unsigned fragment_words);
void lane_pattern(unsigned first_bx, unsigned last_bx, unsigned period, unsigned hits);
bool lane_stalled(int lane);
int lane_syncs(int lane);
unsigned lane_sync_target(int lane);
uint64_t side_crossings(int side);
uint64_t data_words_sent();
uint32_t core_crossing(uint64_t at);
bool pair_busy(int pair);
uint64_t busy_frames_seen();
void lanes_report();

// Ethernet and register client

struct RegisterOp {
    int operation;      // 1 read, 2 write
    uint16_t address;
    uint32_t data;
};

struct RegisterResult {
    int operation = 0;
    int status = -1;
    uint16_t address = 0;
    uint32_t data = 0;
};

using ReplyHandler = std::function<void(const std::vector<RegisterResult> &)>;

void host_setup();
uint16_t register_request(int port, const std::vector<RegisterOp> &ops, ReplyHandler handler);
void register_forget(uint16_t sequence);
int  registers_outstanding();
uint64_t datagrams_received();
void host_finish();

// Domain resets forced alone by the testbench, bits of tb_reset_request
constexpr int FORCE_LANES_LEFT = 1;
constexpr int FORCE_LANES_RIGHT = 2;
constexpr int FORCE_SYSTEM = 4;
constexpr int FORCE_RECEIVE_0 = 8;
constexpr int FORCE_RECEIVE_1 = 16;
void force_resets(int mask);

// The next frame sent on a port waits for the end of a reset and starts in
// the first receive cycle after it, or at once inside the reset when early
enum class ResetWatch { Port, System };
void arm_next_frame(int port, ResetWatch watch, bool early);
bool armed_frame_sent(int port);

// ARP and ICMP echo, answered and checked on the port they went to
uint32_t port_ip(int port);
void arp_send(int port, uint32_t target_ip);
uint64_t arp_answers(int port);
void echo_send(int port, uint16_t identifier, uint16_t sequence, size_t data_bytes);
uint64_t echo_answers(int port);

// System reset on the host side: frames cut on the wire are counted, and the
// first datagram after the reset must restart the sequence numbers
void system_reset_begin();
void system_reset_end();

// Event datagram traffic seen at one port's pins
struct PortTraffic {
    uint64_t wire_bytes = 0;
    uint64_t record_bytes = 0;
    uint64_t datagrams = 0;
};
PortTraffic port_traffic(int port);

// Planted faults named in +plant, a comma-separated list, and the note of
// one caught by a failing check
bool planted(const std::string &name);
void caught(bool passed, const std::string &name);

// Reference and event check

void reference_setup();
void reference_tick();
void reference_finish(bool drained);
uint64_t events_checked();
uint64_t events_in_epoch();
uint32_t merger_last_closed();
uint32_t lane_watermark(int lane);
int stall_timeouts(bool under_busy);
unsigned oldest_header();
bool shipped_all();
void missing_report(const std::string &name, int lane);
uint64_t missing_events(int lane);

// Counter register values possible for a read made between two times
struct CounterBounds {
    uint64_t corrected_low = 0;
    uint64_t corrected_high = 0;
    uint64_t marked_low = 0;
    uint64_t marked_high = 0;
};

CounterBounds counter_bounds(int lane, uint64_t from, uint64_t to);

// Records as they are parsed, for the reset checks; the reference lets the
// events closed before a system reset go unshipped up to the next record
struct Record;
void record_seen(const Record &record);
void reference_system_reset();
uint64_t events_lost_at_system_reset();

} // namespace bench
