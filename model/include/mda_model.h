/* Bit-exact reference model of the concentrator frame, hybrid and event builder */
#ifndef MDA_MODEL_H
#define MDA_MODEL_H

/*
 * Every entry point is plain C so that a testbench can import it through
 * DPI. The argument types are the ones Verilator writes for the matching SV
 * types, so this header and a generated __Dpi.h can meet in one file:
 *
 *   SV                    C
 *   int                   int
 *   int unsigned          unsigned int
 *   longint unsigned      unsigned long long
 *   output/inout X        X *
 *
 * A 120-bit frame travels as two 64-bit halves. "hi" holds frame[119:64] in
 * its bits [55:0] (bits [63:56] are zero) and "lo" holds frame[63:0]. Bit 119
 * is the first bit on the line. The same split is used for the line frame
 * and for the de-interleaved frame_cw = {c_7, ..., c_0}, codeword k in
 * frame_cw[15k+14:15k].
 *
 * Payloads are 52-bit values {slow_control[3:0], data[47:0]} in bits [51:0].
 * Data words are 48-bit values in bits [47:0].
 *
 * Stateful parts (decoder, lock search, hybrid, event builder) are reached
 * through integer handles returned by their _new function. A handle is never
 * negative. Calls with an unknown handle do nothing and return -1 where they
 * return a value. The model is not thread safe.
 */

#ifdef __cplusplus
extern "C" {
#endif

#define MDA_MODEL_API_VERSION 1

#define MDA_LANES        28
#define MDA_FRAME_BITS   120
#define MDA_HEADER       0xA   /* line order 1, 0, 1, 0 */
#define MDA_LOCK_FRAMES  32
#define MDA_UNCORRECTABLE 3    /* mda_bch_decode result */

/* Word kinds, data[47:46] */
#define MDA_WORD_IDLE     0
#define MDA_WORD_HEADER   1
#define MDA_WORD_HIT      2
#define MDA_WORD_RESERVED 3
#define MDA_WORD_DEAD     4    /* mda_hybrid_frame: line held at zero */

/* Fragment flags, header word bits [16:12] */
#define MDA_FLAG_TRUNCATED 0x01
#define MDA_FLAG_OVERFLOW  0x02
#define MDA_FLAG_CORRUPTED 0x04
#define MDA_FLAG_LOCK_LOST 0x08

/* Event record flags, byte 1 (epoch in bits 7:4) */
#define MDA_EVENT_INCOMPLETE 0x01
#define MDA_EVENT_DAMAGED    0x02
#define MDA_EVENT_RESYNC     0x04
#define MDA_EVENT_ABORT      0x08
#define MDA_RECORD_MARKER    0xE5

/* Decoder marking reasons, any bit set means the frame is marked */
#define MDA_MARK_FIRST         0x1
#define MDA_MARK_UNCORRECTABLE 0x2
#define MDA_MARK_AFTER_BAD     0x4
#define MDA_MARK_HEADER        0x8
#define MDA_MARK_DAMAGED       0x10

/* Builder counters, per lane or (lane -1) summed over the merger */
#define MDA_COUNT_FRAGMENTS      0
#define MDA_COUNT_LATE_DROPS     1
#define MDA_COUNT_FORMAT_ERRORS  2
#define MDA_COUNT_TRUNCATED      3
#define MDA_COUNT_OVERFLOW_WORDS 4
#define MDA_COUNT_MARKED         5
#define MDA_COUNT_GAP_RECORDS    6
#define MDA_COUNT_EVENTS         7   /* lane -1 only */
#define MDA_COUNT_WORDS_HELD     8   /* current value, control words included */
#define MDA_COUNT_MOST_HELD      9

int mda_model_version(void);

/* ---------------------------------------------------------------------- */
/* Codeword                                                                */

/* 7-bit message to 15-bit systematic codeword, c[14:8] = message */
unsigned int mda_bch_encode(unsigned int message);

/* Remainder of word(x) mod g(x), 8 bits, zero for a codeword */
unsigned int mda_bch_syndrome(unsigned int word);

/* Bounded-distance decode of a 15-bit word. Returns the number of bits
   corrected (0, 1, 2) or MDA_UNCORRECTABLE, in which case *corrected is the
   received word unchanged. */
int mda_bch_decode(unsigned int word, unsigned int *corrected);

/* ---------------------------------------------------------------------- */
/* Scrambler, per frame. "previous" is the previous frame's scrambled
   payload (zero after a hybrid restart). Both return 52 bits. */

unsigned long long mda_scramble(unsigned long long payload, unsigned long long previous);
unsigned long long mda_descramble(unsigned long long scrambled, unsigned long long previous);

/* ---------------------------------------------------------------------- */
/* Frame assembly                                                          */

/* Scrambled payload and 4-bit header (MDA_HEADER normally) to frame_cw */
void mda_frame_cw_build(unsigned long long scrambled, unsigned int header,
                        unsigned long long *cw_hi, unsigned long long *cw_lo);

void mda_interleave(unsigned long long cw_hi, unsigned long long cw_lo,
                    unsigned long long *line_hi, unsigned long long *line_lo);
void mda_deinterleave(unsigned long long line_hi, unsigned long long line_lo,
                      unsigned long long *cw_hi, unsigned long long *cw_lo);

/* Payload to line frame. *state is the previous scrambled payload on entry
   and this frame's on return. */
void mda_frame_encode(unsigned int slow_control, unsigned long long data,
                      unsigned long long *state,
                      unsigned long long *line_hi, unsigned long long *line_lo);

/* Stateless decode of frame_cw. Returns the number of uncorrectable
   codewords (0 to 8). *scrambled is the 52-bit scrambled payload after
   correction, *header the message MSBs of codewords 7..4 (bit i from
   codeword 4+i), *bits_corrected 0 to 16, *corrected the number of corrected
   codewords. */
int mda_frame_decode(unsigned long long cw_hi, unsigned long long cw_lo,
                     unsigned long long *scrambled, unsigned int *header,
                     unsigned int *bits_corrected, unsigned int *corrected);

/* ---------------------------------------------------------------------- */
/* Lane decoder, same behaviour as lane_decoder                            */

int  mda_decoder_new(void);
void mda_decoder_free(int decoder);

/* Descrambler state and feedback to zero, counters kept */
void mda_decoder_reset(int decoder);

/* One frame. Bit 0 of first is frame_first and bit 1 is frame_damaged (taken
   during a delay-line jump). A damaged frame, an uncorrectable one and one
   with a wrong header after correction all mark the next frame
   (MDA_MARK_AFTER_BAD). The descrambler always uses the previous frame's corrected
   scrambled payload (zero after reset), marked or not, so even marked words
   are bit exact. Returns the marking reasons (MDA_MARK_*), 0 for a good
   frame. *bits_corrected and *bad are the fb_bits and fb_bad feedback. */
int mda_decoder_frame(int decoder, unsigned long long cw_hi, unsigned long long cw_lo,
                      int first, unsigned long long *word, unsigned int *slow_control,
                      unsigned int *bits_corrected, int *bad);

/* Saturating 32-bit codeword counters */
void mda_decoder_counters(int decoder, unsigned int *corrected, unsigned int *uncorrectable);
void mda_decoder_clear(int decoder);

/* ---------------------------------------------------------------------- */
/* Header search and lock rule                                             */

int  mda_lock_new(void);
void mda_lock_free(int lock);

/* Push one line bit. Every offset counts consecutive frames that start with
   1010, and the search locks once exactly one offset has reached
   MDA_LOCK_FRAMES, decided once after every 120 bits pushed. Returns 1
   once locked (lock is kept, there is no loss
   rule in the model). */
int mda_lock_bit(int lock, int bit);

/* Stream position, modulo 120, of frame[119] at the locked offset, counted
   from the first bit pushed. -1 when not locked. */
int mda_lock_offset(int lock);

/* Offsets that have reached MDA_LOCK_FRAMES consecutive headers */
int mda_lock_candidates(int lock);

/* ---------------------------------------------------------------------- */
/* Command frames. Same line frame and scrambler, data field
   {busy, valid, code[3:0], target[15:0], 26'b0}. fast_code 0 sends no
   command (valid 0). */

void mda_command_encode(unsigned int busy, unsigned int fast_code, unsigned int target,
                        unsigned int slow_control, unsigned long long *state,
                        unsigned long long *line_hi, unsigned long long *line_lo);

/* Returns the marking reasons as for the decoder, without MDA_MARK_FIRST and
   MDA_MARK_AFTER_BAD, which the caller tracks. fast_code is 0 when valid
   is 0. */
int mda_command_decode(unsigned long long line_hi, unsigned long long line_lo,
                       unsigned long long *state, unsigned int *busy,
                       unsigned int *fast_code, unsigned int *target,
                       unsigned int *slow_control);

/* ---------------------------------------------------------------------- */
/* Hybrid traffic generator, one per lane                                   */

/* Lanes of one run should share the seed, because event crossings are drawn
   from the seed and the crossing alone, and each lane then draws its own
   share and content. A new hybrid sends design traffic, has its tag counter
   synchronized (tag = bx mod 65536), reacts to busy after 16 frames and
   injects no errors. */
int  mda_hybrid_new(int lane, unsigned long long seed);
void mda_hybrid_free(int hybrid);

/* Design traffic. Events on event_per_mille of the crossings, this lane in
   share_per_mille of them, hits per fragment uniform in 0 .. 2*mean_hits.
   Defaults 50, 125, 3. Zero rates turn random traffic off. */
void mda_hybrid_set_design(int hybrid, unsigned int event_per_mille,
                           unsigned int share_per_mille, unsigned int mean_hits);

/* Full-occupancy burst over crossings first_bx .. last_bx (inclusive,
   concentrator crossings), replacing design traffic there. Every lane sends
   one fragment of fragment_words words (a header and fragment_words-1 hits)
   every 10*fragment_words crossings, so the line carries one word a frame,
   and events average words_tenths/10 words. Returns 0, or -1 when
   280*fragment_words/words_tenths is not a whole number of lane phases from
   1 to min(28, 10*fragment_words). Example: 28, 40 and 140 tenths with one
   word per fragment. */
int mda_hybrid_burst(int hybrid, unsigned int first_bx, unsigned int last_bx,
                     unsigned int words_tenths, unsigned int fragment_words);

/* A directed fragment at concentrator crossing bx with the given hit count
   (0 to 255). It replaces any random fragment of this lane at that crossing. */
void mda_hybrid_add_fragment(int hybrid, unsigned int bx, unsigned int hits);

/* Frames between a change of the busy bit seen and the reaction (16 = 4 us) */
void mda_hybrid_set_busy_delay(int hybrid, unsigned int frames);

/* Busy holds words back at the next word boundary (0, the default), or
   only after the fragment being sent is complete (1) */
void mda_hybrid_set_busy_whole_fragments(int hybrid, int whole);

/* Random errors. Every codeword is hit with probability per_million/1e6,
   with a weight drawn uniformly from 1 to max_weight (at most 3). */
void mda_hybrid_set_errors(int hybrid, unsigned int per_million, unsigned int max_weight);

/* XOR a mask into the next line frame (line bit order) */
void mda_hybrid_flip(int hybrid, unsigned long long mask_hi, unsigned long long mask_lo);

/* Tag counter = (bx + offset) mod 65536 */
void mda_hybrid_set_tag_offset(int hybrid, unsigned int offset);

/* BX sync: the tag counter holds target at concentrator crossing bx */
void mda_hybrid_bx_sync(int hybrid, unsigned int bx, unsigned int target);

/* Slow-control bits sent with every following frame */
void mda_hybrid_set_slow_control(int hybrid, unsigned int slow_control);

/* Restart from the next frame on: dead_frames frames of a zero line, then
   idle_frames idle words from a zero scrambler state, then traffic again.
   Words not yet sent are lost and fragments of the idle period are not
   generated. The tag counter keeps running. */
void mda_hybrid_restart(int hybrid, unsigned int dead_frames, unsigned int idle_frames);

/* Lane loss. While dropped the line is held at zero and the hybrid keeps
   running, so frames sent in the meantime are lost. */
void mda_hybrid_drop(int hybrid, int dropped);

/* Next line frame. bx is the concentrator crossing at the start of this
   frame slot and should advance by 10 from call to call. Fragments of
   crossings below bx can be sent in this frame. busy is the level the
   hybrid sees now. Returns the word kind sent (MDA_WORD_*), or
   MDA_WORD_DEAD while the line is dead or dropped. */
int mda_hybrid_frame(int hybrid, unsigned int bx, int busy,
                     unsigned long long *line_hi, unsigned long long *line_lo);

/* Bit-serial form of mda_hybrid_frame. Returns the next line bit and starts
   a new frame with this bx and busy when the previous one is out. */
int mda_hybrid_bit(int hybrid, unsigned int bx, int busy);

/* The last frame's word and slow-control bits, its line frame before errors
   and drop, and the errors applied (line bit order) */
void mda_hybrid_last(int hybrid, unsigned long long *word, unsigned int *slow_control,
                     unsigned long long *clean_hi, unsigned long long *clean_lo,
                     unsigned long long *error_hi, unsigned long long *error_lo);

/* Newest tag (16 bits) for which every fragment has been sent */
unsigned int mda_hybrid_watermark(int hybrid);

/* ---------------------------------------------------------------------- */
/* Reference event builder: splitters and merger of all 28 lanes           */

int  mda_builder_new(void);
void mda_builder_free(int builder);

/* Lock as seen by the lane's splitter. Losing lock closes an open fragment
   with lock_lost and truncated, and the lane stops being up. After the first
   lock of an epoch the first good value is unwrapped against bx_count, after
   a relock to the value nearest bx_count (its low six bits taken as zero)
   plus the watermark's offset from the crossing at the lane's last word
   before the loss. */
void mda_builder_lock(int builder, int lane, int locked);

/* A decoded word as it reaches the splitter. bx is bx_count at that time,
   used for the first good value after lock, the lane's age and the check
   for values from the future. marked is the decoder's
   word_marked. While locked, tags and watermarks unwrap to the value nearest
   the lane's watermark, which never moves down. An idle word below the tag
   of the open (or dropped) fragment is a pause and leaves it open. */
void mda_builder_word(int builder, int lane, unsigned int bx,
                      unsigned long long word, int marked);

/* Lane buffer full. While full, every word that would be stored is dropped
   and counted; dropped hits set the open fragment's overflow flag. */
void mda_builder_full(int builder, int lane, int full);

/* Timing-dependent merger events, applied after closing every event with a
   tag up to closed_tag. Return 0, or -1 when the model's last closed tag is
   then not closed_tag. */
int mda_builder_timeout(int builder, int lane, unsigned int closed_tag);
int mda_builder_rejoin(int builder, int lane, unsigned int closed_tag);

/* Close, in order, every event the merger rules allow with a tag up to
   through_tag (mda_builder_close_ready: any tag). Returns the number of
   events closed. */
int mda_builder_close(int builder, unsigned int through_tag);
int mda_builder_close_ready(int builder);

/* Core reset: buffers, gaps and the last closed tag are cleared, every lane
   waits for its first good value again and the epoch advances, so the next
   event has the resync flag. */
void mda_builder_core_reset(int builder);

/* Epoch of the next events (the core's epoch counter, 0 for a new builder) */
void mda_builder_set_epoch(int builder, unsigned int epoch);

/* Append an abort record for the event with this tag, current epoch */
void mda_builder_abort(int builder, unsigned int tag);

/* Oldest closed event not yet popped. Returns 1 and fills the record header
   fields (flags is byte 1 with the epoch, length in 6-byte words, missing
   lane mask), or 0 when none is waiting. */
int mda_builder_event(int builder, unsigned int *tag, unsigned int *flags,
                      unsigned int *length, unsigned int *missing);

/* Word index (0 .. length-1) of that event, as stored with lane and flags */
int  mda_builder_event_word(int builder, unsigned int index, unsigned long long *word);
void mda_builder_event_pop(int builder);

/* The record byte stream, one byte per call in order, independent of the
   event queue above. Returns -1 when no byte is waiting. */
int mda_builder_byte(int builder);

/* Splitter output of one lane, for a fragment buffer testbench that plays
   the merger itself (mixing these with mda_builder_close* mixes two
   readers of one buffer). mda_builder_head returns 1 and describes the
   oldest closed fragment or gap record of the lane (is_gap, tag or A,
   gap_end B, header word as stored with lane and flags, stored hit count),
   or 0 when nothing closed is waiting. mda_builder_head_hit reads hit
   index of that fragment. mda_builder_head_pop removes it. */
int  mda_builder_head(int builder, int lane, int *is_gap, unsigned int *tag,
                      unsigned int *gap_end, unsigned long long *header, unsigned int *hits);
int  mda_builder_head_hit(int builder, int lane, unsigned int index, unsigned long long *word);
void mda_builder_head_pop(int builder, int lane);

/* Newest gap record (A, B] the lane's splitter has written since the last
   core reset: returns 1 and fills start and end, or 0 when there is none.
   MDA_COUNT_GAP_RECORDS tells when a new one has been written. */
int mda_builder_last_gap(int builder, int lane, unsigned int *start, unsigned int *end);

unsigned int mda_builder_counter(int builder, int lane, int counter);
unsigned int mda_builder_watermark(int builder, int lane);
/* Zero before the first event after a reset */
unsigned int mda_builder_last_closed(int builder);
int mda_builder_lane_up(int builder, int lane);
int mda_builder_timed_out(int builder, int lane);

#ifdef __cplusplus
}
#endif

#endif
