// Lane receiver testbench: hybrid line, sampling input model and decoder feedback
#include "Vlane_tb.h"
#include "mda_model.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr double BIT_PS        = 1e6 / 480.0;
constexpr double TAP_PS        = 25.0;
constexpr double EDGE_PS       = 150.0;
constexpr int    TAPS          = 128;
constexpr int    FRAME_BITS    = 120;
constexpr int    DECODE_CYCLES = 12;
constexpr int    RESET_CYCLES  = 16;
constexpr int    HOME_TAP      = 42;
constexpr int    STATE_JUMP    = 3;
constexpr int    LOSS_FRAMES   = 4;
constexpr unsigned long long NO_FRAME = ~0ull;
constexpr double CYCLES_PER_US = 120.0;

// Default of PROBE_INTERVAL, in frames
constexpr unsigned PROBE_DEFAULT = 8000;

// Probe interval for a drift rate in ps/us: two intervals, one probe of each
// side, may drift 200 ps, a third of the probe reach
unsigned interval_for(double ps_per_us)
{
    return unsigned(std::max(1.0, std::floor(400.0 / ps_per_us)));
}

int failures = 0;
bool verbose = false;

void fail(const char *format, ...) __attribute__((format(printf, 1, 2)));

void fail(const char *format, ...)
{
    va_list args;
    va_start(args, format);
    std::printf("FAIL  ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    failures++;
}

int modulo(long long value, int base)
{
    int result = int(value % base);
    return result < 0 ? result + base : result;
}

unsigned long long scrambled_of(unsigned long long cw_hi, unsigned long long cw_lo,
                                unsigned *header, unsigned *bits, int *uncorrectable)
{
    unsigned long long scrambled;
    unsigned corrected;
    *uncorrectable = mda_frame_decode(cw_hi, cw_lo, &scrambled, header, bits, &corrected);
    return scrambled;
}

// Line bits of one hybrid, frame[119] first, with zero bits before the
// first frame and wherever a rotation is inserted
class Line {
public:
    Line(int lane, unsigned long long seed) : hybrid_(mda_hybrid_new(lane, seed)) {}
    ~Line() { mda_hybrid_free(hybrid_); }

    int bit(long long index)
    {
        if (index < 0)
            return 0;
        while (index >= (long long)bits_.size())
            extend();
        return bits_[index];
    }

    void rotate(int bits) { pending_zeros_ += bits; }
    void restart(unsigned dead, unsigned idle) { mda_hybrid_restart(hybrid_, dead, idle); }
    void drop(bool dropped) { mda_hybrid_drop(hybrid_, dropped); }
    void stuck_idle(unsigned dead, unsigned frames)
    {
        dead_frames_ = dead;
        stuck_frames_ = frames;
    }
    void break_header(bool broken) { break_header_ = broken; }
    void set_errors(unsigned per_million, unsigned max_weight) { mda_hybrid_set_errors(hybrid_, per_million, max_weight); }
    void watch_candidates() { lock_ = mda_lock_new(); most_candidates_ = 0; }

    int frame_phase() const { return frame_phase_; }
    int most_candidates() const { return most_candidates_; }
    long long first_live_bit() const { return first_live_bit_; }
    void mark_return() { first_live_bit_ = -1; waiting_return_ = true; }

    // Scrambled payload of every frame sent, NO_FRAME for a dead line
    std::vector<unsigned long long> sent;

    // Codewords and data word of every frame sent, zero for a dead line
    struct Frame {
        unsigned long long cw_hi, cw_lo, word;
    };
    std::vector<Frame> frames;

private:
    void extend()
    {
        for (; pending_zeros_ > 0; pending_zeros_--)
            bits_.push_back(0);

        unsigned long long line_hi, line_lo;
        bool live;
        bool own = dead_frames_ > 0 || stuck_frames_ > 0;
        if (dead_frames_ > 0) {
            line_hi = line_lo = 0;
            dead_frames_--;
            live = false;
        } else if (stuck_frames_ > 0) {
            unsigned long long state = 0;
            mda_frame_encode(0, 0, &state, &line_hi, &line_lo);
            stuck_frames_--;
            live = true;
        } else {
            if (break_header_)
                mda_hybrid_flip(hybrid_, 1ull << 55, 0);
            live = mda_hybrid_frame(hybrid_, crossing_, 0, &line_hi, &line_lo) != MDA_WORD_DEAD;
        }
        crossing_ += 10;

        if (live) {
            unsigned long long word = 0, clean_hi = line_hi, clean_lo = line_lo, error_hi, error_lo;
            unsigned slow_control;
            if (!own)
                mda_hybrid_last(hybrid_, &word, &slow_control, &clean_hi, &clean_lo, &error_hi, &error_lo);
            unsigned long long cw_hi, cw_lo;
            unsigned header, bits;
            int uncorrectable;
            mda_deinterleave(clean_hi, clean_lo, &cw_hi, &cw_lo);
            sent.push_back(scrambled_of(cw_hi, cw_lo, &header, &bits, &uncorrectable));
            frames.push_back({cw_hi, cw_lo, word});
            if (waiting_return_) {
                first_live_bit_ = (long long)bits_.size();
                waiting_return_ = false;
            }
        } else {
            sent.push_back(NO_FRAME);
            frames.push_back({0, 0, 0});
        }

        frame_phase_ = modulo((long long)bits_.size(), FRAME_BITS);
        for (int b = FRAME_BITS - 1; b >= 0; b--) {
            int value = b >= 64 ? int((line_hi >> (b - 64)) & 1) : int((line_lo >> b) & 1);
            bits_.push_back(uint8_t(value));
            if (lock_ >= 0)
                mda_lock_bit(lock_, value);
        }
        if (lock_ >= 0 && mda_lock_candidates(lock_) > most_candidates_)
            most_candidates_ = mda_lock_candidates(lock_);
    }

    int hybrid_;
    unsigned crossing_ = 0;
    int pending_zeros_ = 0;
    unsigned dead_frames_ = 0;
    unsigned stuck_frames_ = 0;
    bool break_header_ = false;
    int lock_ = -1;
    int most_candidates_ = 0;
    int frame_phase_ = 0;
    long long first_live_bit_ = -1;
    bool waiting_return_ = false;
    std::vector<uint8_t> bits_;
};

// DELAYF and IDDRX2F. A bit is taken correctly when the sampling instant is
// more than 150 ps from either edge of the bit, otherwise at random. With
// jitter_ps set the line is clean instead, apart from edges that move
// uniformly within jitter_ps peak to peak, and a sample taken past an edge
// holds the bit on the other side of it.
class InputModel {
public:
    InputModel(Line &line, bool invert, unsigned long long seed) : line_(line), invert_(invert), random_(seed) {}

    double phase_ps = 0.0;
    double drift_ps_per_cycle = 0.0;
    double jitter_ps = -1.0;
    int tap = 0;

    unsigned sample(long long cycle)
    {
        unsigned value = 0;
        for (int i = 0; i < 4; i++) {
            double at = double(4 * cycle + i) * BIT_PS - tap * TAP_PS - phase_ps;
            long long index = (long long)std::floor(at / BIT_PS);
            double within = at - double(index) * BIT_PS;
            int bit;
            if (jitter_ps < 0.0) {
                bit = line_.bit(index);
                if (within <= EDGE_PS || within >= BIT_PS - EDGE_PS)
                    bit = int(random_() & 1);
            } else {
                double edge = 0.0;
                if (within < jitter_ps / 2 || within > BIT_PS - jitter_ps / 2)
                    edge = (double(random_() >> 11) * 0x1p-53 - 0.5) * jitter_ps;
                if (within < edge)
                    index--;
                else if (within - BIT_PS >= edge)
                    index++;
                bit = line_.bit(index);
            }
            value |= unsigned(bit ^ int(invert_)) << (3 - i);
        }
        phase_ps += drift_ps_per_cycle;
        return value;
    }

    // DELAYF steps on the falling edge of MOVE in the direction that
    // DIRECTION holds there, and ignores a step past either end. The
    // controls are seen once a cycle after the edge that set them, so a fall
    // shows as a high MOVE followed by a low one, and DIRECTION must not have
    // changed at that edge.
    void control(bool load, bool move, bool down)
    {
        if (load) {
            tap = 0;
            moved_down_ = false;
        } else if (move_before_ && !move) {
            if (down != down_before_)
                fail("DIRECTION changed at the falling edge of MOVE");
            moved_down_ = down;
            if (!down && tap < TAPS - 1)
                tap++;
            else if (down && tap > 0)
                tap--;
        }
        move_before_ = move;
        down_before_ = down;
    }

    bool cflag() const { return (tap == TAPS - 1 && !moved_down_) || (tap == 0 && moved_down_); }

    // Bit n of the capture holds line bit n + shift()
    long long shift() const { return (long long)std::floor((-tap * TAP_PS - phase_ps) / BIT_PS); }

    // Line position (mod 120) at which frame[119] is sampled
    int header_position() const { return modulo(line_.frame_phase() - shift(), FRAME_BITS); }

    // Place the middle of the eye at this tap
    void centre_at(double tap_position) { phase_ps = BIT_PS / 2 - tap_position * TAP_PS; }

    // Sample at this fraction of the bit from its start, at the present tap
    void place(double fraction) { phase_ps = -tap * TAP_PS - fraction * BIT_PS; }

private:
    Line &line_;
    bool invert_;
    std::mt19937_64 random_;
    bool move_before_ = false;
    bool down_before_ = false;
    bool moved_down_ = false;
};

struct Feedback {
    long long due;
    unsigned bits;
    bool bad;
};

// Offset of the receiver against the line. The receiver counts beats from
// the end of its reset, so four times that cycle is added back before the
// offset is compared between locks.
int offset_constant = -1;

class Bench {
public:
    Bench(Line &line, InputModel &input) : line_(line), input_(input), top_(new Vlane_tb) {}

    ~Bench()
    {
        if (top_->store_overrun)
            fail("a bank of the frame store was written within 54 lane cycles of its toggle");
        if (top_->early_mismatch)
            fail("a decision of the receiver taken a cycle ahead differs from its direct term");
    }

    double now_us() const { return double(unit_) * BIT_PS * 1e-6; }
    double lock_time_us() const { return lock_time_us_; }
    int locks() const { return locks_; }
    int losses() const { return losses_; }
    int jumps_up() const { return jumps_up_; }
    int jumps_down() const { return jumps_down_; }
    bool locked() const { return top_->locked; }
    unsigned release_phase() const { return (top_->slot_status >> 10) & 0x1F; }
    bool slot_decided() const { return (top_->slot_status >> 15) & 1; }
    int offset() const { return top_->status & 0x7F; }

    long long good = 0, unchecked = 0, lane_marked = 0, decoder_marked = 0, unflagged_bad = 0, corrected_frames = 0;
    unsigned probe_interval = PROBE_DEFAULT;

    // On a line without errors every frame after a lock that the lane does
    // not flag must arrive exactly as sent, and the first one marked first.
    // The check pauses from expect_loss() until the next lock, because the
    // lane delivers up to LOSS_FRAMES wrong frames before it drops lock.
    bool exact_frames = false;
    long long inexact_frames = 0, accepted_inexact = 0, unmarked_first = 0;
    void expect_loss() { frames_since_lock_ = -1; }

    // Word check against the line, in place of the sequence check. Every
    // frame delivered after the first unflagged one found once among those
    // sent must follow the line one to one, and every unflagged frame must
    // equal the frame sent, codeword for codeword. corrupt_at adds a
    // codeword to codeword 0 of the unflagged frame with that count before
    // it is compared, which leaves a frame that the decoder accepts with a
    // wrong word.
    bool word_check = false;
    long long delivered = 0, compared = 0, wrong_frames = 0, wrong_accepted = 0, corrupt_at = -1;

    // Probes whose sampling point reached a neighbouring bit of the line
    int edge_crossings = 0;

    // Core reset of at least this many cycles, ending so that slot_phase
    // restarts shifted by this many cycles from before. Frames held in the
    // core are lost, so the sequence check starts again.
    void hold_core_reset(int cycles, int shift)
    {
        long long end = core_cycle_ + cycles;
        end += modulo(RESET_CYCLES + shift - end, 20);
        core_reset_until_ = end;
        synced_ = false;
    }
    void hold_lane_reset(int cycles) { lane_reset_until_ = lane_cycle_ + cycles; }

    void run_us(double us) { run_until([] { return false; }, us); }

    bool run_until(const std::function<bool()> &done, double us)
    {
        double end = now_us() + us;
        while (now_us() < end) {
            tick();
            if (done())
                return true;
        }
        return false;
    }

    bool wait_lock(double us) { return run_until([this] { return top_->locked != 0; }, us); }
    bool wait_loss(double us) { return run_until([this] { return top_->locked == 0; }, us); }

private:
    void tick()
    {
        bool lane_rise = unit_ % 4 == 0, lane_fall = unit_ % 4 == 2;
        bool core_rise = unit_ % 6 == 0, core_fall = unit_ % 6 == 3;
        unit_++;
        if (!(lane_rise || lane_fall || core_rise || core_fall))
            return;
        if (lane_rise)
            before_lane_edge();
        if (core_rise)
            before_core_edge();
        top_->lane_clk = lane_rise ? 1 : lane_fall ? 0 : top_->lane_clk;
        top_->core_clk = core_rise ? 1 : core_fall ? 0 : top_->core_clk;
        top_->eval();
        if (lane_rise)
            after_lane_edge();
        if (core_rise)
            after_core_edge();
    }

    void before_lane_edge()
    {
        input_.control(top_->delay_load, top_->delay_move, top_->delay_dir);
        top_->rx_bits = input_.sample(lane_cycle_);
        top_->delay_cflag = input_.cflag();
        top_->lane_rst = lane_cycle_ < RESET_CYCLES || lane_cycle_ < lane_reset_until_;
        if (top_->lane_rst)
            lane_release_ = lane_cycle_ + 1;
        top_->enable = 1;
        lane_cycle_++;
    }

    void after_lane_edge()
    {
        bool locked = top_->locked;
        int state = (top_->status >> 16) & 7;
        if (lock_seen_)
            on_lock();
        lock_seen_ = locked && !was_locked_;
        if (lock_seen_) {
            frames_since_lock_ = 0;
            locks_++;
            lock_time_us_ = now_us();
        }
        if (!locked && was_locked_ && lane_cycle_ > lane_reset_until_ + 1)
            losses_++;
        if (verbose && state != last_state_)
            std::printf("%9.2f us  state %d tap %d offset %d\n", now_us(), state, input_.tap, int(top_->status & 0x7F));
        if (state == STATE_JUMP && last_state_ != STATE_JUMP)
            jump_from_ = input_.tap;
        if (state != STATE_JUMP && last_state_ == STATE_JUMP)
            (input_.tap > jump_from_ ? jumps_up_ : jumps_down_)++;
        was_locked_ = locked;
        last_state_ = state;

        long long shift = input_.shift();
        if (!top_->probing) {
            centre_shift_ = shift;
            crossed_ = false;
        } else if (shift != centre_shift_ && !crossed_) {
            crossed_ = true;
            edge_crossings++;
        }
    }

    // Status is registered, so the offset is read a cycle after the lock
    void on_lock()
    {
        int offset = top_->status & 0x7F;
        int constant = modulo(offset - input_.header_position() + 4 * lane_release_, FRAME_BITS);
        if (offset_constant < 0)
            offset_constant = constant;
        else if (constant != offset_constant)
            fail("lock at offset %d, the header is at offset %d", offset,
                 modulo(input_.header_position() + offset_constant, FRAME_BITS));
    }

    void before_core_edge()
    {
        top_->core_rst = core_cycle_ < RESET_CYCLES || core_cycle_ < core_reset_until_;
        top_->slot_rst = core_cycle_ < RESET_CYCLES;
        top_->fb_valid = 0;
        write_interval();
        if (!feedback_.empty() && feedback_.front().due <= core_cycle_) {
            top_->fb_valid = 1;
            top_->fb_bits = feedback_.front().bits;
            top_->fb_bad = feedback_.front().bad;
            feedback_.erase(feedback_.begin());
        }
        core_cycle_++;
    }

    void after_core_edge()
    {
        if (top_->reg_ack) {
            interval_pending_ = false;
            interval_written_ = top_->probe_interval;
        }
        if (top_->frame_valid)
            check_frame();
    }

    // PROBE_INTERVAL is written over the core bus whenever the scenario
    // changes it. A write that a core reset cuts short is repeated.
    void write_interval()
    {
        top_->reg_req = 0;
        if (top_->core_rst) {
            interval_pending_ = false;
            return;
        }
        if (interval_pending_ || interval_written_ == probe_interval)
            return;
        top_->probe_interval = probe_interval;
        top_->reg_req = 1;
        interval_pending_ = true;
    }

    // A frame the decoder would accept must be the next frame sent. Frames
    // flagged by the lane or failing the decoder's own checks are skipped,
    // and those not flagged are counted, because the lane delivers up to
    // LOSS_FRAMES of them while it decides that lock is lost. The check
    // starts again on the first frame whose content was sent only once.
    void check_frame()
    {
        const auto &word = top_->frame_cw;
        unsigned long long cw_lo = word[0] | ((unsigned long long)word[1] << 32);
        unsigned long long cw_hi = word[2] | ((unsigned long long)(word[3] & 0xFFFFFF) << 32);
        unsigned header, bits;
        int uncorrectable;
        unsigned long long scrambled = scrambled_of(cw_hi, cw_lo, &header, &bits, &uncorrectable);
        feedback_.push_back({core_cycle_ + DECODE_CYCLES, bits, uncorrectable > 0});
        if (bits > 0)
            corrected_frames++;
        if (verbose && (bits > 0 || uncorrectable > 0 || top_->frame_damaged))
            std::printf("%9.2f us  frame bits %u uncorrectable %d damaged %d tap %d\n", now_us(), bits,
                        uncorrectable, int(top_->frame_damaged), input_.tap);

        if (word_check) {
            compare_sent(cw_hi, cw_lo);
            return;
        }

        if (exact_frames && frames_since_lock_ >= 0 && top_->locked)
            check_exact(bits, uncorrectable, header);

        if (top_->frame_first)
            synced_ = false;
        bool flagged = top_->frame_damaged;
        bool rejected = uncorrectable > 0 || header != MDA_HEADER;
        if (flagged || rejected) {
            (flagged ? lane_marked : decoder_marked)++;
            if (rejected && !flagged && !top_->frame_first)
                unflagged_bad++;
            next_sent_++;
            return;
        }

        if (!synced_) {
            size_t first = line_.sent.size() > 400 ? line_.sent.size() - 400 : 0, matches = 0;
            for (size_t i = first; i < line_.sent.size(); i++) {
                if (line_.sent[i] == scrambled) {
                    next_sent_ = i;
                    matches++;
                }
            }
            if (matches == 0)
                fail("at %.2f us a frame matches nothing sent", now_us());
            if (matches != 1) {
                unchecked++;
                return;
            }
            synced_ = true;
        }
        if (next_sent_ >= line_.sent.size() || line_.sent[next_sent_] != scrambled) {
            fail("at %.2f us frame %zu arrived out of sequence or corrupted", now_us(), next_sent_);
            synced_ = false;
            return;
        }
        next_sent_++;
        good++;
    }

    // A frame accepted by the decoder with wrong bits also corrupts the
    // descrambler state of the next frame, which is then delivered unmarked
    void check_exact(unsigned bits, int uncorrectable, unsigned header)
    {
        bool first = frames_since_lock_++ == 0;
        if (first && !top_->frame_first) {
            unmarked_first++;
            fail("at %.2f us the first frame after the lock at offset %d is not marked first", now_us(), offset());
        }
        if (top_->frame_damaged || (bits == 0 && uncorrectable == 0 && header == MDA_HEADER))
            return;
        bool accepted = uncorrectable == 0 && header == MDA_HEADER;
        inexact_frames++;
        if (accepted)
            accepted_inexact++;
        fail("at %.2f us frame %lld after the lock at offset %d arrived unflagged with %u corrected bits, "
             "%d uncorrectable codewords, header %X%s", now_us(), frames_since_lock_, offset(), bits, uncorrectable,
             header, accepted ? ", accepted by the decoder" : "");
    }

    void compare_sent(unsigned long long cw_hi, unsigned long long cw_lo)
    {
        const auto &sent = line_.frames;
        bool flagged = top_->frame_damaged;
        bool corrupted = !flagged && compared == corrupt_at;
        if (corrupted)
            cw_lo ^= mda_bch_encode(1);

        if (!word_synced_) {
            if (flagged)
                return;
            size_t first = sent.size() > 400 ? sent.size() - 400 : 0, matches = 0;
            for (size_t i = first; i < sent.size(); i++) {
                if (sent[i].cw_hi == cw_hi && sent[i].cw_lo == cw_lo) {
                    next_sent_ = i;
                    matches++;
                }
            }
            if (matches == 0)
                fail("at %.2f us a frame matches nothing sent", now_us());
            if (matches != 1)
                return;
            word_synced_ = true;
        }

        delivered++;
        if (next_sent_ >= sent.size()) {
            fail("at %.2f us frame %zu arrived before it was sent", now_us(), next_sent_);
            word_synced_ = false;
            return;
        }
        size_t index = next_sent_++;
        if (flagged) {
            lane_marked++;
            return;
        }
        compared++;
        if (sent[index].cw_hi == cw_hi && sent[index].cw_lo == cw_lo) {
            good++;
            return;
        }

        for (size_t i = index > 4 ? index - 4 : 0; i <= index + 4 && i < sent.size(); i++) {
            if (sent[i].cw_hi == cw_hi && sent[i].cw_lo == cw_lo) {
                fail("at %.2f us frame %zu arrived in place of frame %zu", now_us(), i, index);
                next_sent_ = i + 1;
                return;
            }
        }

        unsigned header, bits;
        int uncorrectable;
        unsigned long long scrambled = scrambled_of(cw_hi, cw_lo, &header, &bits, &uncorrectable);
        bool accepted = uncorrectable == 0 && header == MDA_HEADER;
        wrong_frames++;
        if (accepted)
            wrong_accepted++;
        if (wrong_frames > 10 && !corrupted)
            return;

        // The word as the decoder takes it, descrambled against the frame
        // sent before, and each half of the line frame against the line
        unsigned long long previous = index > 0 ? line_.sent[index - 1] : 0;
        unsigned long long word = mda_descramble(scrambled, previous) & 0xFFFFFFFFFFFFull;
        unsigned long long line_hi, line_lo;
        mda_interleave(cw_hi, cw_lo, &line_hi, &line_lo);
        std::string differ;
        for (int k = 0; k < 8; k++) {
            if (codeword(cw_hi, cw_lo, k) != codeword(sent[index].cw_hi, sent[index].cw_lo, k))
                differ += (differ.empty() ? "" : ",") + std::to_string(k);
        }
        fail("at %.2f us frame %zu arrived unflagged as %014llx%016llx, sent %014llx%016llx: codewords %s "
             "differ, upper half %s, lower half %s; %s by the decoder (%u bits corrected), word %012llx, "
             "sent %012llx%s", now_us(), index, cw_hi, cw_lo, sent[index].cw_hi, sent[index].cw_lo, differ.c_str(),
             half_shape(index, line_hi, line_lo, 60).c_str(), half_shape(index, line_hi, line_lo, 0).c_str(),
             accepted ? "accepted" : "rejected", bits, word, sent[index].word,
             corrupted ? " (corrupted by the testbench)" : "");
    }

    static unsigned codeword(unsigned long long hi, unsigned long long lo, int k)
    {
        int at = 15 * k;
        unsigned long long value = at >= 64 ? hi >> (at - 64) : at > 49 ? lo >> at | hi << (64 - at) : lo >> at;
        return unsigned(value & 0x7FFF);
    }

    // Line bit b of sent frame index, reaching into the frames either side
    int sent_line_bit(size_t index, int b)
    {
        if (b >= FRAME_BITS) {
            if (index == 0)
                return -1;
            index--;
            b -= FRAME_BITS;
        } else if (b < 0) {
            if (index + 1 >= line_.frames.size())
                return -1;
            index++;
            b += FRAME_BITS;
        }
        const auto &frame = line_.frames[index];
        unsigned long long line_hi, line_lo;
        mda_interleave(frame.cw_hi, frame.cw_lo, &line_hi, &line_lo);
        return b >= 64 ? int((line_hi >> (b - 64)) & 1) : int((line_lo >> b) & 1);
    }

    // Half frame [low + 59 : low] of a delivered line frame against the
    // line: as sent, one bit late or early, either of them from or up to a
    // bit of the half (counted in line order from 0), or other
    std::string half_shape(size_t index, unsigned long long line_hi, unsigned long long line_lo, int low)
    {
        auto agree = [&](int shift, bool from_top) {
            int count = 0;
            for (; count < 60; count++) {
                int b = from_top ? low + 59 - count : low + count;
                int bit = b >= 64 ? int((line_hi >> (b - 64)) & 1) : int((line_lo >> b) & 1);
                if (bit != sent_line_bit(index, b + shift))
                    break;
            }
            return count;
        };
        if (agree(0, true) == 60)
            return "as sent";
        for (int shift : {1, -1}) {
            std::string name = shift > 0 ? "one bit late" : "one bit early";
            int shifted_top = agree(shift, true), shifted_bottom = agree(shift, false);
            if (shifted_top == 60)
                return name;
            if (agree(0, true) + shifted_bottom >= 60)
                return name + " from bit " + std::to_string(60 - shifted_bottom);
            if (shifted_top + agree(0, false) >= 60)
                return name + " up to bit " + std::to_string(shifted_top - 1);
        }
        return "other";
    }

    Line &line_;
    InputModel &input_;
    std::unique_ptr<Vlane_tb> top_;
    long long unit_ = 0, lane_cycle_ = 0, core_cycle_ = 0;
    long long core_reset_until_ = 0, lane_reset_until_ = 0, lane_release_ = 0;
    std::vector<Feedback> feedback_;
    unsigned interval_written_ = PROBE_DEFAULT;
    bool interval_pending_ = false;
    bool synced_ = false;
    size_t next_sent_ = 0;
    bool was_locked_ = false;
    bool lock_seen_ = false;
    int last_state_ = 0;
    int jump_from_ = 0;
    int locks_ = 0, losses_ = 0, jumps_up_ = 0, jumps_down_ = 0;
    long long frames_since_lock_ = -1;
    double lock_time_us_ = 0.0;
    bool word_synced_ = false;
    long long centre_shift_ = 0;
    bool crossed_ = false;
};

struct Options {
    std::string scenario;
    bool invert = false;
    bool bad = false;
    unsigned long long seed = 1;
    double rate = 0.0;
    long long frames = 400000;
    unsigned errors = 0;
    long interval = -1;
    double max_loss = -1.0;
    double jitter = 0.0;
};

// Lock from reset at every rotation of the frame against the capture
void rotations(const Options &options)
{
    int slowest_lock = 0;
    double slowest_us = 0.0;
    for (int rotation = 0; rotation < FRAME_BITS; rotation++) {
        Line line(rotation % 28, options.seed + rotation);
        line.rotate(rotation);
        line.break_header(options.bad);
        InputModel input(line, options.invert, options.seed + 1000 + rotation);
        input.centre_at(HOME_TAP + (rotation % 9) * 4 - 16);
        Bench bench(line, input);

        if (!bench.wait_lock(60.0)) {
            fail("rotation %d: no lock within 60 us", rotation);
            continue;
        }
        if (bench.lock_time_us() > slowest_us) {
            slowest_us = bench.lock_time_us();
            slowest_lock = rotation;
        }
        bench.run_us(15.0);
        if (bench.good < 50 || bench.unflagged_bad > 0 || bench.losses() > 0)
            fail("rotation %d: %lld good frames, %lld rejected unflagged, %d losses", rotation,
                 bench.good, bench.unflagged_bad, bench.losses());
    }
    std::printf("rotations: slowest lock %.2f us at rotation %d\n", slowest_us, slowest_lock);
}

// Hybrid restart with the frame boundary moved by every rotation. The first
// idle words repeat one frame exactly, as a hybrid sends before its tag
// counter runs, so several offsets qualify until the watermark moves.
void restarts(const Options &options)
{
    int most_candidates = 0;
    double slowest_us = 0.0;
    for (int rotation = 0; rotation < FRAME_BITS; rotation++) {
        Line line(rotation % 28, options.seed + rotation);
        InputModel input(line, options.invert, options.seed + 2000 + rotation);
        input.centre_at(HOME_TAP);
        Bench bench(line, input);
        if (!bench.wait_lock(60.0)) {
            fail("rotation %d: no first lock", rotation);
            continue;
        }
        bench.run_us(5.0);

        line.rotate(rotation);
        line.watch_candidates();
        line.mark_return();
        line.stuck_idle(8, options.bad ? 800 : 60);
        line.restart(0, 600);
        if (!bench.wait_loss(10.0)) {
            fail("rotation %d: lock kept through the restart", rotation);
            continue;
        }
        bench.run_until([&] { return line.first_live_bit() >= 0; }, 10.0);
        double back_us = double(line.first_live_bit()) * BIT_PS * 1e-6;
        bool relocked = bench.wait_lock(120.0);
        most_candidates = std::max(most_candidates, line.most_candidates());
        if (!relocked || bench.lock_time_us() - back_us > 100.0) {
            fail("rotation %d: no relock within 100 us of the idle stream", rotation);
            continue;
        }
        slowest_us = std::max(slowest_us, bench.lock_time_us() - back_us);
        if (verbose)
            std::printf("rotation %d: relock %.2f us after the line returned\n", rotation, bench.lock_time_us() - back_us);
        bench.run_us(10.0);
        if (bench.unflagged_bad > LOSS_FRAMES || bench.locks() != 2)
            fail("rotation %d: %lld rejected unflagged, %d locks", rotation, bench.unflagged_bad, bench.locks());
    }
    std::printf("restarts: slowest relock %.2f us, up to %d offsets qualified in the idle stream\n",
                slowest_us, most_candidates);
    if (most_candidates < 2)
        fail("the idle stream never qualified a second offset, so the test shows nothing");
}

// Lane loss and return at assorted phases, lane and core resets, and the
// frame slot kept through all of them
void relocks(const Options &options)
{
    Line line(3, options.seed);
    InputModel input(line, options.invert, options.seed + 3000);
    input.centre_at(HOME_TAP);
    Bench bench(line, input);
    if (!bench.wait_lock(60.0)) {
        fail("no first lock");
        return;
    }
    bench.run_us(40.0);
    unsigned slot = bench.release_phase();

    // Sampling points on the bit edge and inside the 150 ps either side of it
    // make the receiver hunt for the eye
    const double phases[] = {0.0, 0.5, 0.97, 0.03, 0.25, 0.06, 0.95, 0.75};
    double slowest_us = 0.0;
    for (double fraction : phases) {
        line.drop(true);
        if (!bench.wait_loss(5.0)) {
            fail("lock kept with the line dropped");
            return;
        }
        bench.run_us(20.0);
        input.place(fraction);
        if (!options.bad)
            line.drop(false);
        double back_us = bench.now_us();
        if (!bench.wait_lock(150.0) || bench.lock_time_us() - back_us > 100.0) {
            fail("no relock within 100 us, phase step %.2f bit", fraction);
            return;
        }
        slowest_us = std::max(slowest_us, bench.lock_time_us() - back_us);
        if (verbose)
            std::printf("relock after %.2f us at sampling point %.2f\n", bench.lock_time_us() - back_us, fraction);
        bench.run_us(30.0);
        if (bench.release_phase() != slot)
            fail("release phase moved from %u to %u after a relock", slot, bench.release_phase());
    }

    bench.hold_lane_reset(50);
    bench.run_us(1.0);
    if (!bench.wait_lock(100.0))
        fail("no relock after a lane reset");
    bench.run_us(20.0);
    if (bench.release_phase() != slot)
        fail("release phase moved after a lane reset");

    // A core reset that restarts the slot grid where it was keeps the
    // decision, one that shifts it by seven cycles forces a new one
    bench.hold_core_reset(200, 0);
    bench.run_us(20.0);
    if (bench.release_phase() != slot)
        fail("release phase moved after a core reset that kept the slot grid");
    bench.hold_core_reset(200, 7);
    bench.run_us(20.0);
    if (bench.release_phase() == slot || !bench.slot_decided())
        fail("release phase kept after the arrival phase moved by 7 cycles");

    long long before = bench.good;
    bench.run_us(20.0);
    if (bench.good - before < 70 || bench.unflagged_bad > LOSS_FRAMES * bench.losses() || !bench.locked())
        fail("after the resets: %lld good frames in 20 us, %lld rejected unflagged", bench.good - before,
             bench.unflagged_bad);
    std::printf("relocks: slowest relock %.2f us, %lld good frames, %lld flagged, %lld rejected\n",
                slowest_us, bench.good, bench.lane_marked, bench.decoder_marked);
}

// Relock at a new offset after a lock at beat 2 (offsets 8 to 11), whose
// capture beat falls on the cycle after the new lock. The line is dropped
// until lock is lost and returns moved by the difference of the offsets. The
// new offsets have another shift and a beat from 3 to 15, so a first frame
// gathered partly before the relock would hold bits of the old shift.
void realign(const Options &options)
{
    Line line(9, options.seed);
    InputModel input(line, options.invert, options.seed + 7000);
    input.centre_at(HOME_TAP);
    Bench bench(line, input);
    bench.exact_frames = true;
    if (!bench.wait_lock(60.0)) {
        fail("no first lock");
        return;
    }
    bench.run_us(5.0);

    int relocks = 0;
    auto move_to = [&](int target) {
        if (bench.offset() == target)
            return true;
        int rotation = modulo(target - bench.offset(), FRAME_BITS);
        bench.expect_loss();
        line.drop(true);
        bool lost = bench.wait_loss(5.0);
        line.rotate(rotation);
        line.drop(false);
        if (!lost || !bench.wait_lock(60.0)) {
            fail("no relock at offset %d", target);
            return false;
        }
        bench.run_us(1.0);
        if (bench.offset() != target) {
            fail("relock at offset %d instead of %d", bench.offset(), target);
            return false;
        }
        relocks++;
        bench.run_us(5.0);
        return true;
    };

    for (int shift = 0; shift < 4; shift++) {
        for (int beat = 3; beat <= 15; beat++) {
            if (!move_to(8 + shift) || !move_to(4 * beat + (shift + 1 + beat % 3) % 4))
                return;
        }
    }

    std::printf("realign: %d relocks, %lld good frames, %lld flagged, %lld inexact (%lld accepted by the decoder), "
                "%lld first frames unmarked\n", relocks, bench.good, bench.lane_marked, bench.inexact_frames,
                bench.accepted_inexact, bench.unmarked_first);
    if (bench.unflagged_bad > LOSS_FRAMES * bench.losses())
        fail("%lld frames rejected unflagged over %d losses", bench.unflagged_bad, bench.losses());
}

// Phase drifting across the end of the delay line in both directions
void drift(const Options &options)
{
    Line line(7, options.seed);
    InputModel input(line, options.invert, options.seed + 4000);
    input.centre_at(HOME_TAP - 12);
    Bench bench(line, input);
    bench.probe_interval = interval_for(2.5);
    if (!bench.wait_lock(60.0)) {
        fail("no first lock");
        return;
    }
    bench.run_us(60.0);

    // Picoseconds per lane cycle, 2.5 ps/us or 300 ps/us, which no
    // tracking at one nudge a probe can follow
    double rate = (options.bad ? 300.0 : 2.5) / CYCLES_PER_US;
    input.drift_ps_per_cycle = rate;
    bench.run_until([&] { return bench.jumps_up() > 0; }, 400.0);
    bench.run_us(30.0);
    input.drift_ps_per_cycle = -rate;
    bench.run_until([&] { return bench.jumps_down() > 0; }, 1200.0);
    bench.run_us(30.0);

    std::printf("drift: %d jumps up, %d down, %d losses, %lld good, %lld flagged, %lld rejected, "
                "%lld frames corrected\n", bench.jumps_up(), bench.jumps_down(), bench.losses(), bench.good,
                bench.lane_marked, bench.decoder_marked, bench.corrected_frames);
    if (bench.jumps_up() == 0 || bench.jumps_down() == 0)
        fail("the delay line end was not crossed in both directions");
    if (bench.losses() > 0 || bench.unflagged_bad > 0)
        fail("%d lock losses and %lld frames rejected without a flag", bench.losses(), bench.unflagged_bad);
    if (bench.lane_marked > 40)
        fail("%lld frames flagged, more than 20 a jump", bench.lane_marked);
}

}

// Probes at the edge of the eye: 30 ps/us of drift each way, so probes fail
// every few microseconds, and correctable line errors. No frame may pass
// unflagged with a wrong or uncorrectable codeword, which a probe that
// strays into the edge would cause if its frames went unchecked.
void probes(const Options &options)
{
    Line line(11, options.seed);
    InputModel input(line, options.invert, options.seed + 5000);
    input.centre_at(HOME_TAP);
    Bench bench(line, input);
    bench.probe_interval = interval_for(30.0);
    if (!bench.wait_lock(60.0)) {
        fail("no first lock");
        return;
    }
    bench.run_us(20.0);
    line.set_errors(1000, 2);

    const double rate = 30.0 / CYCLES_PER_US;
    long long before = bench.good;
    double start_us = bench.now_us();
    input.drift_ps_per_cycle = rate;
    bench.run_us(150.0);
    input.drift_ps_per_cycle = -rate;
    bench.run_us(150.0);
    input.drift_ps_per_cycle = 0.0;
    long long frames = (long long)((bench.now_us() - start_us) * 4.0);

    std::printf("probes: %d jumps up, %d down, %d losses, %lld good of %lld frames, %lld flagged, %lld rejected\n",
                bench.jumps_up(), bench.jumps_down(), bench.losses(), bench.good - before, frames, bench.lane_marked,
                bench.decoder_marked);
    if (bench.losses() > 0 || bench.unflagged_bad > 0)
        fail("%d lock losses and %lld frames rejected without a flag", bench.losses(), bench.unflagged_bad);
    if (bench.lane_marked < 20)
        fail("only %lld frames flagged, so few probes failed and the test shows nothing", bench.lane_marked);
    if (bench.jumps_up() == 0 || bench.jumps_down() == 0)
        fail("the delay line end was not crossed in both directions");
    if (10 * (bench.good - before) < 8 * frames)
        fail("%lld good frames of %lld, fewer than 80%%", bench.good - before, frames);
}

// Frames lost to tracking over a long run at one drift rate, after the
// centre has settled. A frame is lost when the lane flags it. Every frame
// counts, those of the jumps at the ends of the delay line included.
void tracking(const Options &options)
{
    Line line(13, options.seed);
    InputModel input(line, options.invert, options.seed + 6000);
    input.centre_at(HOME_TAP);
    Bench bench(line, input);
    bench.probe_interval = options.interval >= 0 ? unsigned(options.interval) : PROBE_DEFAULT;
    if (!bench.wait_lock(60.0)) {
        fail("no first lock");
        return;
    }
    bench.run_us(200.0);
    if (options.errors > 0)
        line.set_errors(options.errors, 2);

    long long good = bench.good, flagged = bench.lane_marked, rejected = bench.decoder_marked;
    int jumps = bench.jumps_up() + bench.jumps_down();
    input.drift_ps_per_cycle = options.rate / CYCLES_PER_US;
    bench.run_us(double(options.frames) / 4.0);
    good = bench.good - good;
    flagged = bench.lane_marked - flagged;
    rejected = bench.decoder_marked - rejected;
    jumps = bench.jumps_up() + bench.jumps_down() - jumps;

    double loss = double(flagged) / double(options.frames);
    std::printf("tracking: %.3f ps/us, interval %u frames, %u errors per million codewords: %lld frames, "
                "%lld good, %lld flagged (%.2e), %lld rejected, %d jumps, %d losses\n",
                options.rate, bench.probe_interval, options.errors, options.frames, good, flagged, loss, rejected,
                jumps, bench.losses());
    if (bench.losses() > 0 || bench.unflagged_bad > 0)
        fail("%d lock losses and %lld frames rejected without a flag", bench.losses(), bench.unflagged_bad);
    // A drift of a whole frame's bits delivers one frame fewer or more
    long long drifted = jumps / FRAME_BITS + 1;
    if (good + flagged + rejected + 2 + drifted < options.frames)
        fail("%lld frames missing from the count", options.frames - good - flagged - rejected);
    if (options.max_loss >= 0.0 && loss > options.max_loss)
        fail("%.2e of the frames lost to tracking, more than %.2e", loss, options.max_loss);
}

// The line model must hand over the bit on the far side of an edge once the
// sampling point has passed it, as the input cells do. Each tap added takes
// the sample 25 ps earlier on the line, from 31% into the bit.
bool line_model_shifts(unsigned long long seed)
{
    Line line(0, seed);
    InputModel input(line, false, seed);
    input.jitter_ps = 0.0;
    const double start = 0.31 * BIT_PS;
    int wrong = 0, telling = 0;
    for (int tap = 0; tap < TAPS; tap++) {
        input.tap = 0;
        input.place(0.31);
        input.tap = tap;
        int back = 0;
        for (double edge = start; edge < tap * TAP_PS; edge += BIT_PS)
            back++;
        for (long long cycle = 100; cycle < 132; cycle++) {
            unsigned value = input.sample(cycle);
            for (int i = 0; i < 4; i++) {
                long long index = 4 * cycle + i;
                int bit = int(value >> (3 - i) & 1);
                wrong += bit != line.bit(index - back);
                telling += back > 0 && line.bit(index) != line.bit(index - back);
            }
        }
    }
    if (wrong > 0)
        fail("the line model took %d bits from the wrong side of an edge", wrong);
    if (telling == 0)
        fail("the line model check met no edge between unequal bits");
    return wrong == 0 && telling > 0;
}

// Probes across the edge of the eye on a clean line, or with edge jitter.
// The eye drifts at the given rate, one way for half the frames and back
// for the other half, so the lane makes one-bit jumps and its probes cross
// each edge in turn. A probe that crosses at a half boundary samples the
// later half one bit late, which can leave every codeword valid.
void edge(const Options &options)
{
    if (!line_model_shifts(options.seed))
        return;

    Line line(17, options.seed);
    InputModel input(line, options.invert, options.seed + 8000);
    input.jitter_ps = options.jitter;
    input.centre_at(HOME_TAP);
    Bench bench(line, input);
    bench.word_check = true;
    bench.probe_interval = options.interval >= 0 ? unsigned(options.interval) : interval_for(options.rate);
    if (!bench.wait_lock(60.0)) {
        fail("no first lock");
        return;
    }
    bench.run_us(20.0);

    long long delivered = bench.delivered, good = bench.good, flagged = bench.lane_marked;
    int crossings = bench.edge_crossings;
    if (options.bad)
        bench.corrupt_at = bench.compared + 1000;
    input.drift_ps_per_cycle = options.rate / CYCLES_PER_US;
    bench.run_us(double(options.frames) / 8.0);
    input.drift_ps_per_cycle = -options.rate / CYCLES_PER_US;
    bench.run_us(double(options.frames) / 8.0);
    delivered = bench.delivered - delivered;
    good = bench.good - good;
    flagged = bench.lane_marked - flagged;
    crossings = bench.edge_crossings - crossings;

    std::printf("edge: %.1f ps/us, interval %u frames, %.0f ps jitter: %lld frames, %lld delivered, %lld good, "
                "%lld flagged (%.2e lost), %lld wrong unflagged (%lld accepted by the decoder), %d jumps up, "
                "%d down, %d probes across the edge, %d losses\n",
                options.rate, bench.probe_interval, options.jitter, options.frames, delivered, good, flagged,
                double(flagged) / double(std::max(delivered, 1ll)), bench.wrong_frames, bench.wrong_accepted,
                bench.jumps_up(), bench.jumps_down(), crossings, bench.losses());
    if (bench.wrong_frames > 0)
        fail("%lld unflagged frames differ from those sent, %lld of them accepted by the decoder",
             bench.wrong_frames, bench.wrong_accepted);
    if (bench.losses() > 0)
        fail("%d lock losses", bench.losses());
    if (delivered + 2 < options.frames)
        fail("%lld frames delivered of %lld", delivered, options.frames);
    if (bench.jumps_up() == 0 || bench.jumps_down() == 0)
        fail("the delay line end was not crossed in both directions");
    if (crossings < 10)
        fail("only %d probes crossed the edge of the eye, so the test shows nothing", crossings);
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--bad"))
            options.bad = true;
        else if (!std::strcmp(argv[i], "--verbose"))
            verbose = true;
        else if (!std::strcmp(argv[i], "--invert"))
            options.invert = true;
        else if (!std::strncmp(argv[i], "--seed=", 7))
            options.seed = std::strtoull(argv[i] + 7, nullptr, 0);
        else if (!std::strncmp(argv[i], "--rate=", 7))
            options.rate = std::strtod(argv[i] + 7, nullptr);
        else if (!std::strncmp(argv[i], "--frames=", 9))
            options.frames = std::strtoll(argv[i] + 9, nullptr, 0);
        else if (!std::strncmp(argv[i], "--errors=", 9))
            options.errors = unsigned(std::strtoul(argv[i] + 9, nullptr, 0));
        else if (!std::strncmp(argv[i], "--interval=", 11))
            options.interval = std::strtol(argv[i] + 11, nullptr, 0);
        else if (!std::strncmp(argv[i], "--max-loss=", 11))
            options.max_loss = std::strtod(argv[i] + 11, nullptr);
        else if (!std::strncmp(argv[i], "--jitter=", 9))
            options.jitter = std::strtod(argv[i] + 9, nullptr);
        else if (argv[i][0] != '+')
            options.scenario = argv[i];
    }

    if (options.scenario == "rotations")
        rotations(options);
    else if (options.scenario == "restarts")
        restarts(options);
    else if (options.scenario == "relocks")
        relocks(options);
    else if (options.scenario == "drift")
        drift(options);
    else if (options.scenario == "realign")
        realign(options);
    else if (options.scenario == "probes")
        probes(options);
    else if (options.scenario == "tracking")
        tracking(options);
    else if (options.scenario == "edge")
        edge(options);
    else {
        std::fprintf(stderr, "usage: lane_tb rotations|restarts|relocks|drift|realign|probes|tracking|edge [--invert] [--bad] [--seed=N]\n"
                     "       tracking: [--rate=PS_PER_US] [--frames=N] [--errors=PPM] [--interval=FRAMES] [--max-loss=X]\n"
                     "       edge: [--rate=PS_PER_US] [--frames=N] [--interval=FRAMES] [--jitter=PS]\n");
        return 2;
    }

    std::printf("%s%s%s: %s\n", options.scenario.c_str(), options.invert ? " inverted" : "",
                options.bad ? " with a planted fault" : "", failures ? "failed" : "passed");
    return failures ? 1 : 0;
}
