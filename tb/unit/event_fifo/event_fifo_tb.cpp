// event_fifo under unrelated clocks, chunked commits and one-sided resets
#include "Vevent_fifo.h"
#include "verilated.h"
#include "../bench_random.hpp"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <unordered_map>
#include <vector>

namespace {

struct Setup {
    const char *name;
    uint64_t write_period;  // ps
    uint64_t read_period;
    uint64_t read_phase;
};

// Unrelated ratios: nominal, slow reader, equal with an offset, a slow
// drift of one against the other, and a fast reader
const Setup SETUPS[] = {
    {"80 MHz to 125 MHz", 12500, 8000, 3100},
    {"80 MHz to 33 MHz", 12500, 30300, 7000},
    {"141 MHz to 141 MHz, offset", 7100, 7100, 3300},
    {"80 MHz to 80.2 MHz", 12500, 12469, 0},
    {"25 MHz to 125 MHz", 40000, 8000, 1700},
};

using bench::chance;
using bench::next_random;

unsigned long long failures = 0;

void fail(uint64_t time, const char *what)
{
    if (failures++ < 12)
        std::printf("  %.3f us: %s\n", time / 1e6, what);
}

// A place in the committed stream where the writer was reset. The pulse
// must come after entry position - 1 and before entry position. A reader
// reset that drops past the boundary makes its pulse optional.
struct Boundary {
    uint64_t position;
    unsigned resets;
    unsigned pulses;
    bool optional;
};

constexpr uint64_t ENTRY_MASK = (uint64_t(1) << 36) - 1;

struct Bench {
    Vevent_fifo *dut;
    uint64_t depth;

    // writer
    uint64_t serial = 1;
    std::vector<uint64_t> uncommitted;
    unsigned chunk_left = 1;
    unsigned write_per_thousand = 900;
    unsigned write_reset_left = 0;

    // committed stream, by position
    std::vector<uint64_t> committed;
    std::unordered_map<uint64_t, uint64_t> position_of;
    std::deque<Boundary> boundaries;

    // reader
    uint64_t next_position = 0;
    uint64_t drop_limit = 0;
    bool after_read_reset = false;
    bool pulse_after_read_reset = false;
    unsigned read_per_thousand = 900;
    unsigned read_reset_left = 0;
    bool popped = false;
    uint64_t last_data = 0;

    // statistics
    unsigned write_resets = 0, read_resets = 0, pulses = 0, full_cycles = 0;
    unsigned first_writes = 0, first_writes_taken = 0, first_reads = 0, first_reads_taken = 0;
    uint64_t dropped = 0;

    Bench(Vevent_fifo *top, uint64_t entries) : dut(top), depth(entries)
    {
        pick_chunk();
    }

    // Single entries, short records, a whole datagram (365 entries) and
    // long runs, none longer than the FIFO, which could never commit it
    void pick_chunk()
    {
        const uint64_t sizes[] = {1, 2, 3, 7, 30, depth / 4, depth - 1, 365, 1000};
        do {
            chunk_left = unsigned(sizes[next_random() % 9]);
            if (chance(300))
                chunk_left = 1 + unsigned(next_random() % 400);
        } while (chunk_left >= depth);
    }

    // Inputs for the coming write clock edge, and what the edge will do
    void write_edge(uint64_t time)
    {
        bool in_reset = dut->wr_rst;
        if (in_reset && dut->wr_free != 0)
            fail(time, "wr_free not zero in reset");

        bool starts = write_reset_left == 0 && !in_reset && chance(1);
        if (starts) {
            write_reset_left = 1 + unsigned(next_random() % 6);
            write_resets++;
        }

        bool reset = write_reset_left > 0;
        bool first = !reset && in_reset;
        if (reset)
            write_reset_left--;

        bool enable = chance(write_per_thousand) || first;
        dut->wr_rst = reset;
        dut->wr_en = enable;
        dut->wr_data = serial & ENTRY_MASK;

        // A transfer is taken exactly when wr_free is not zero. wr_free is
        // read after wr_rst has been set for this edge.
        dut->eval();
        bool taken = enable && !reset && dut->wr_free != 0;
        bool commit = first || chance(3);
        if (taken && --chunk_left == 0) {
            commit = true;
            pick_chunk();
        }
        dut->wr_commit = commit;
        if (enable && reset && dut->wr_free != 0)
            fail(time, "wr_free not zero while wr_rst is asserted");
        if (first) {
            first_writes++;
            first_writes_taken += taken;
        }
        if (!reset && dut->wr_free == 0)
            full_cycles++;

        if (taken)
            uncommitted.push_back(serial);
        serial++;

        if (reset)
            uncommitted.clear();
        if (starts) {
            uint64_t position = committed.size();
            if (!boundaries.empty() && boundaries.back().position == position)
                boundaries.back().resets++;
            else
                boundaries.push_back({position, 1, 0, false});
        } else if (commit) {
            commit_all();
        }
    }

    void commit_all()
    {
        for (uint64_t value : uncommitted) {
            position_of[value] = committed.size();
            committed.push_back(value);
        }
        uncommitted.clear();
    }

    // Inputs for the coming read clock edge
    void read_edge(uint64_t time)
    {
        bool in_reset = dut->rd_rst;
        if (in_reset && dut->rd_avail != 0)
            fail(time, "rd_avail not zero in reset");

        if (read_reset_left == 0 && !in_reset && chance(1)) {
            read_reset_left = 1 + unsigned(next_random() % 6);
            read_resets++;
        }
        bool reset = read_reset_left > 0;
        bool first = !reset && in_reset;
        if (reset)
            read_reset_left--;

        // Entries committed by now are the most a reader reset can drop
        if (first) {
            after_read_reset = true;
            pulse_after_read_reset = false;
            drop_limit = committed.size();
        }

        bool enable = chance(read_per_thousand) || first;
        dut->rd_rst = reset;
        dut->rd_en = enable;
        dut->eval();

        if (bool(dut->rd_ready) != (dut->rd_avail != 0))
            fail(time, "rd_ready differs from rd_avail not zero");

        uint64_t unread = committed.size() - next_position;
        if (!reset && !after_read_reset && dut->rd_avail > unread)
        {
            char text[160];
            std::snprintf(text, sizeof text, "rd_avail %u above the %llu committed entries not read",
                          unsigned(dut->rd_avail), (unsigned long long)unread);
            fail(time, text);
        }
        popped = enable && !reset && dut->rd_avail != 0;
        if (first) {
            first_reads++;
            first_reads_taken += popped;
        }
        last_data = dut->rd_data;
    }

    // Outputs after a read clock edge
    void after_read(uint64_t time)
    {
        if (!popped) {
            if (dut->rd_data != last_data)
                fail(time, "rd_data changed without a read");
        } else {
            deliver(time, dut->rd_data);
        }
        if (dut->rd_writer_reset) {
            if (dut->rd_avail != 0)
                fail(time, "rd_avail not zero in the cycle of rd_writer_reset");
            pulse(time);
        }
    }

    void deliver(uint64_t time, uint64_t data)
    {
        auto found = position_of.find(data);
        if (found == position_of.end()) {
            fail(time, "entry that was never committed (lost commit, stale lap or written in reset)");
            return;
        }
        uint64_t position = found->second;
        if (after_read_reset) {
            // The reader drops what it had received, and nothing committed later
            if (position < next_position || position > drop_limit)
                fail(time, "first entry after a reader reset outside the dropped range");
            if (pulse_after_read_reset) {
                bool at_boundary = false;
                for (const Boundary &boundary : boundaries)
                    at_boundary |= boundary.position == position;
                if (!at_boundary)
                    fail(time, "first entry after a reader reset and a pulse is not at a writer reset");
            }
            pulse_after_read_reset = false;
            dropped += position - next_position;
            for (Boundary &boundary : boundaries) {
                if (boundary.position <= position)
                    boundary.optional = true;
            }
            after_read_reset = false;
        } else if (position != next_position) {
            char text[120];
            std::snprintf(text, sizeof text, "entry %llu delivered where %llu was due (%s)",
                          (unsigned long long)position, (unsigned long long)next_position,
                          position < next_position ? "repeated" : "lost");
            fail(time, text);
        }
        next_position = position + 1;

        // Every writer reset at or before this entry must have pulsed
        while (!boundaries.empty() && boundaries.front().position <= position) {
            if (boundaries.front().pulses == 0 && !boundaries.front().optional)
                fail(time, "entry delivered past a writer reset without rd_writer_reset");
            boundaries.pop_front();
        }
    }

    void pulse(uint64_t time)
    {
        pulses++;

        // After a reader reset and before the next entry, the reader sits
        // at one of the writer resets it may have dropped to. Which one is
        // settled by the next entry.
        if (after_read_reset) {
            bool possible = false;
            for (const Boundary &boundary : boundaries)
                possible |= boundary.position >= next_position && boundary.position <= drop_limit;
            if (!possible)
                fail(time, "rd_writer_reset after a reader reset where no writer reset cut the stream");
            pulse_after_read_reset = true;
            return;
        }

        while (!boundaries.empty() && boundaries.front().optional &&
               boundaries.front().position < next_position)
            boundaries.pop_front();
        if (boundaries.empty() || boundaries.front().position != next_position ||
            boundaries.front().pulses >= boundaries.front().resets) {
            fail(time, "rd_writer_reset where no writer reset cut the stream");
            return;
        }
        boundaries.front().pulses++;
    }
};

bool run(const Setup &setup, uint64_t depth)
{
    Vevent_fifo *dut = new Vevent_fifo;
    Bench bench(dut, depth);
    unsigned long long before = failures;

    dut->wr_rst = 1;
    dut->rd_rst = 1;
    dut->wr_en = 0;
    dut->rd_en = 0;
    dut->wr_commit = 0;
    dut->wr_clk = 0;
    dut->rd_clk = 0;
    dut->eval();

    // Each phase is long enough to fill the FIFO twice over
    uint64_t phase_length = 2 * depth * setup.write_period;
    if (phase_length < 40000000)
        phase_length = 40000000;
    const uint64_t start = 200000;
    const uint64_t traffic_end = start + 12 * phase_length;

    // The power-up reset is a writer reset at position 0 as well
    bench.boundaries.push_back({0, 1, 0, false});
    const uint64_t limit = traffic_end + 4 * depth * setup.read_period + 20000000;

    uint64_t next_write = setup.write_period;
    uint64_t next_read = setup.read_period + setup.read_phase;
    uint64_t time = 0;
    bool drained = false;
    while (time < limit && !drained) {
        time = next_write < next_read ? next_write : next_read;
        bool write = next_write == time;
        bool read = next_read == time;
        bool quiet = time >= traffic_end;

        // Phases: both busy, a stalled reader (the FIFO fills), a stalled
        // writer. At the end no resets and no writes, and the reader drains.
        uint64_t phase = (time / phase_length) % 3;
        bench.write_per_thousand = phase == 2 ? 30 : 900;
        bench.read_per_thousand = phase == 1 ? 10 : 800;

        if (write)
            dut->wr_clk = 0;
        if (read)
            dut->rd_clk = 0;
        dut->eval();

        if (time < start) {
            dut->wr_rst = 1;
            dut->rd_rst = 1;
        } else {
            if (write && quiet && bench.write_reset_left == 0) {
                dut->wr_rst = 0;
                dut->wr_en = 0;
                dut->wr_commit = 1;
                bench.commit_all();
            } else if (write) {
                bench.write_edge(time);
            }

            if (read && quiet && bench.read_reset_left == 0 && !dut->rd_rst) {
                dut->rd_en = 1;
                dut->eval();
                bench.popped = dut->rd_avail != 0;
                bench.last_data = dut->rd_data;
            } else if (read) {
                bench.read_edge(time);
            }
        }
        dut->eval();

        if (write)
            dut->wr_clk = 1;
        if (read)
            dut->rd_clk = 1;
        dut->eval();
        if (read && time >= start)
            bench.after_read(time);

        if (write)
            next_write += setup.write_period;
        if (read)
            next_read += setup.read_period;
        drained = quiet && bench.next_position == bench.committed.size();
    }

    // Everything committed must have come out once the writer stopped. A
    // reader reset with nothing read after it may have dropped up to its
    // limit.
    bool complete = bench.next_position == bench.committed.size() ||
                    (bench.after_read_reset && bench.committed.size() <= bench.drop_limit);
    if (!complete)
        fail(time, "committed entries not delivered by the end");
    for (const Boundary &boundary : bench.boundaries) {
        if (boundary.position < bench.next_position && boundary.pulses == 0 && !boundary.optional)
            fail(time, "writer reset without rd_writer_reset");
    }

    // A run that moved almost nothing proves nothing, so a stuck FIFO fails
    // here rather than passing with no mismatches.
    if (bench.committed.size() < 1000 || bench.next_position < 1000)
        fail(time, "fewer than 1,000 entries committed and delivered");
    if (bench.write_resets > 0 && bench.pulses == 0)
        fail(time, "writer resets without any rd_writer_reset");

    bool good = failures == before;
    std::printf("%-27s %7zu entries, resets %3u writer %3u reader, %3u pulses, %6u cycles full, "
                "%5llu dropped by reader resets, first cycle after reset %u/%u writes %u/%u reads taken: %s\n",
                setup.name, bench.committed.size(), bench.write_resets, bench.read_resets, bench.pulses,
                bench.full_cycles, (unsigned long long)bench.dropped, bench.first_writes_taken,
                bench.first_writes, bench.first_reads_taken, bench.first_reads, good ? "ok" : "FAILED");
    delete dut;
    return good;
}
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t depth = argc > 1 ? std::strtoull(argv[1], nullptr, 10) : 0;
    if (depth == 0) {
        std::printf("usage: %s DEPTH\nFAIL event_fifo\n", argv[0]);
        return 2;
    }
    bool good = true;
    unsigned runs = 0;
    for (const Setup &setup : SETUPS) {
        good &= run(setup, depth);
        runs++;
    }
    std::printf("%s event_fifo, depth %llu (%u clock ratios, %llu mismatches)\n", good && runs ? "PASS" : "FAIL",
                (unsigned long long)depth, runs, failures);
    return good && runs ? 0 : 1;
}
