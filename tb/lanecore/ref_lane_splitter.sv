// Per-lane splitter, the reference for the shared engine
//
// Decoded words and lock changes go through a short queue and are handled
// one at a time by a small sequencer, which turns each into buffer requests
// (append, header rewrite at close, publish) and updates the lane's tag
// state. The rules follow the reference model's splitter step for step. A
// word arrives every 20 cycles and the longest sequence, a close, a gap
// record, a tag base and a header, takes about 20, so the queue only has to
// cover back-to-back long sequences.
module ref_lane_splitter
  import frame_pkg::*;
#(
  parameter logic [4:0] LANE = 5'd0
) (
  input  logic        clk,
  input  logic        rst,

  // Decoder and lane status
  input  logic        word_valid,
  input  logic [47:0] word,
  input  logic        word_marked,
  input  logic        locked,
  input  logic [31:0] bx_count,
  input  logic        epoch_open,

  // Fragment buffer
  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [47:0] request_word,
  input  logic        request_ready,
  input  logic [10:0] words_held,
  input  logic [10:0] words_queued,

  // Merger
  output logic [31:0] watermark,
  output logic        lane_up,
  output logic        busy,

  // Counter bank pulses and lane registers
  output logic [5:0]  counts,
  input  logic        counters_clear,
  output logic [10:0] most_words_held
);

  localparam logic [10:0] BUSY_SET   = 11'd1480;
  localparam logic [10:0] BUSY_CLEAR = 11'd1400;

  // Space checks against 1,536 words, made on the buffer's words_queued.
  // A word written at group position 0 or 1 also needs the next old word
  // read, so one word needs two free, and three more are kept back for a
  // gap record.
  localparam logic [10:0] ROOM_GAP    = 11'd1533;
  localparam logic [10:0] ROOM_WORD   = 11'd1532;
  localparam logic [10:0] ROOM_HEADER = 11'd1531;

  // Event queue
  //
  // A lock change is queued like a word, one cycle after any word of the
  // same cycle, so words received before a loss are handled before it. A
  // word keeps the crossing of its arrival for the unwrap and the future
  // check, as in the engine.
  localparam logic [1:0] EVENT_WORD   = 2'd0;
  localparam logic [1:0] EVENT_MARKED = 2'd1;
  localparam logic [1:0] EVENT_LOCKED = 2'd2;
  localparam logic [1:0] EVENT_LOST   = 2'd3;
  localparam int QUEUE_DEPTH = 4;

  logic [81:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [81:0] queue_entry;
  logic        locked_seen;
  logic        lock_event;

  logic        word_taken;

  assign word_taken  = word_valid && epoch_open;
  assign lock_event  = !word_taken && locked != locked_seen;
  assign queue_push  = word_taken || lock_event;
  assign queue_entry = word_taken ? {word_marked ? EVENT_MARKED : EVENT_WORD, bx_count, word}
                                  : {locked ? EVENT_LOCKED : EVENT_LOST, 80'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      locked_seen <= 1'b0;
    end else begin
      if (lock_event)
        locked_seen <= locked;
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
    if (queue_push)
      queue[queue_write] <= queue_entry;
  end

  // Sequencer states
  typedef enum logic [3:0] {
    IDLE,
    DISPATCH,
    PAUSE_CHECK,
    CLOSE_REWRITE,
    CLOSE_PUBLISH,
    CLOSE_DONE,
    OUTAGE,
    VALUE_CHECK,
    GAP_START,
    GAP_END,
    GAP_PUBLISH,
    GAP_DONE,
    HEADER_CHECK,
    TAG_BASE,
    HEADER_APPEND,
    HIT_APPEND
  } state_t;

  state_t      state;
  state_t      after_close;
  logic [1:0]  event_kind;
  logic [47:0] current;
  logic [31:0] current_bx;
  logic        lane_locked;

  // Lane tag state
  logic        synced;
  logic [31:0] age;
  logic [31:0] value;
  logic        ever_up;
  logic        gap_pending;
  logic [15:0] last_upper;
  logic        last_upper_valid;

  // Open fragment and dropped fragment, which never coexist and share
  // fragment_tag
  logic        open;
  logic [31:0] fragment_tag;
  logic [5:0]  open_tag_low;
  logic [5:0]  open_status_high;
  logic [7:0]  announced;
  logic [7:0]  received;
  logic [4:0]  flags;
  logic        dropping;
  logic        dropping_overflow;
  logic [7:0]  drop_remaining;

  logic [1:0]  current_kind;
  logic        is_header;
  logic [7:0]  current_hits;

  assign current_kind = current[47:46];
  assign is_header    = current_kind == KIND_HEADER;
  assign current_hits = current[29:22];

  // Unwrapping
  //
  // The first value after lock is placed at or below bx_count, every later
  // one within -32,768 to +32,767 of the watermark. Both add a sign-extended
  // 16-bit offset to the base, and since the low half of the sum is the line
  // value itself, only the upper half is added, with the borrow of the
  // offset and its sign.
  logic [15:0] line_value;
  logic [31:0] unwrap_base;
  logic [16:0] unwrap_difference;
  logic        negative;
  logic [31:0] unwrapped;

  assign line_value        = is_header ? current[45:30] : current[15:0];
  assign unwrap_base       = synced ? watermark : ever_up ? {current_bx[31:6], 6'd0} + age : current_bx;
  assign unwrap_difference = {1'b0, line_value} - {1'b0, unwrap_base[15:0]};
  assign negative          = synced || ever_up ? unwrap_difference[15] : unwrap_difference[15:0] != 16'd0;
  assign unwrapped         = {unwrap_base[31:16] + {{15{negative && !unwrap_difference[16]}},
                                                    negative != unwrap_difference[16]},
                              line_value};

  // Tags are ordered by the sign of their 32-bit difference
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // An idle word below the tag of the open or dropped fragment is a pause,
  // and a value above the crossing of its arrival a miscorrected word
  logic pause;
  logic future;

  assign pause  = current_kind == KIND_IDLE && (open || dropping) && precedes(value, fragment_tag);
  assign future = precedes(current_bx, value);

  // Values that a step needs
  logic [31:0] candidate;
  logic        need_tag_base;
  logic        late;
  logic        room_header;

  assign need_tag_base = !last_upper_valid || last_upper != value[31:16];
  assign room_header   = words_queued <= (need_tag_base ? ROOM_HEADER : ROOM_WORD);

  // Every watermark move is a raise to a fragment's tag at its close, or to
  // the value of the word in hand (T - 1 for a header, which is also B of
  // its gap record). While a gap is pending the watermark stays at its
  // start A, so the same compare decides whether B is above A, and a header
  // is late when T - 1 is below the watermark.
  logic [31:0] raise_value;
  logic        raise;

  assign raise_value = state == CLOSE_DONE ? fragment_tag : candidate;
  assign raise       = precedes(watermark, raise_value);
  assign late        = !raise && candidate != watermark;

  // Buffer requests
  //
  // A close rewrite writes only the groups that hold header bits [35:6], so
  // the other bits of its word are left as they come.
  logic [47:0] rewrite_word;

  assign rewrite_word = {current[47:36], open_tag_low, received, LANE, flags, open_status_high, current[5:0]};

  always_comb begin
    request_valid = 1'b0;
    request_op    = BUFFER_APPEND;
    request_word  = current;
    case (state)
      CLOSE_REWRITE: begin
        request_valid = 1'b1;
        request_op    = BUFFER_REWRITE;
        request_word  = rewrite_word;
      end
      CLOSE_PUBLISH, GAP_PUBLISH: begin
        request_valid = 1'b1;
        request_op    = BUFFER_PUBLISH;
      end
      GAP_START: begin
        request_valid = 1'b1;
        request_word  = {KIND_CONTROL, CONTROL_GAP_START, 12'd0, watermark};
      end
      GAP_END: begin
        request_valid = 1'b1;
        request_word  = {KIND_CONTROL, CONTROL_GAP_END, 12'd0, candidate};
      end
      TAG_BASE: begin
        request_valid = 1'b1;
        request_word  = {KIND_CONTROL, CONTROL_TAG_BASE, 12'd0, value};
      end
      HEADER_APPEND: begin
        request_valid = 1'b1;
        request_op    = BUFFER_APPEND_HEADER;
      end
      HIT_APPEND: request_valid = 1'b1;
      default: ;
    endcase
  end

  // Counter increments
  logic count_format;
  logic count_truncated;
  logic count_overflow;
  logic count_late;
  logic count_fragment;
  logic count_marked;

  assign queue_pop = state == IDLE && queue_count != '0;

  // Sequencer
  always_ff @(posedge clk) begin
    count_format    <= 1'b0;
    count_truncated <= 1'b0;
    count_overflow  <= 1'b0;
    count_late      <= 1'b0;
    count_fragment  <= 1'b0;
    count_marked    <= 1'b0;

    if (rst) begin
      state            <= IDLE;
      lane_locked      <= 1'b0;
      watermark        <= '0;
      lane_up          <= 1'b0;
      ever_up          <= 1'b0;
      synced           <= 1'b0;
      gap_pending      <= 1'b0;
      last_upper_valid <= 1'b0;
      open             <= 1'b0;
      dropping         <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (queue_pop) begin
            {event_kind, current_bx, current} <= queue[queue_read];
            state <= DISPATCH;
          end

        DISPATCH: begin
          after_close  <= IDLE;
          state        <= IDLE;
          count_marked <= event_kind == EVENT_MARKED;
          if (!event_kind[1] && synced)
            age <= watermark - current_bx;
          if (event_kind == EVENT_LOCKED) begin
            lane_locked <= 1'b1;
          end else if (event_kind == EVENT_LOST || lane_locked) begin
            case (event_kind)
              EVENT_LOST, EVENT_MARKED: begin
                dropping    <= 1'b0;
                after_close <= OUTAGE;
                state       <= OUTAGE;
                if (open) begin
                  flags[FLAG_TRUNCATED] <= 1'b1;
                  flags[FLAG_LOCK_LOST] <= event_kind == EVENT_LOST;
                  flags[FLAG_CORRUPTED] <= event_kind == EVENT_MARKED;
                  state <= CLOSE_REWRITE;
                end
              end

              default:
                case (current_kind)
                  KIND_RESERVED:
                    count_format <= 1'b1;

                  KIND_HIT:
                    if (dropping) begin
                      count_overflow <= dropping_overflow;
                      drop_remaining <= drop_remaining - 8'd1;
                      dropping       <= drop_remaining != 8'd1;
                    end else if (!open) begin
                      count_format <= 1'b1;
                    end else if (words_queued > ROOM_WORD) begin
                      // the fragment ends at the first hit that does not fit
                      count_overflow        <= 1'b1;
                      drop_remaining        <= announced - received - 8'd1;
                      dropping              <= announced - received != 8'd1;
                      dropping_overflow     <= 1'b1;
                      flags[FLAG_TRUNCATED] <= 1'b1;
                      flags[FLAG_OVERFLOW]  <= 1'b1;
                      state                 <= CLOSE_REWRITE;
                    end else begin
                      received <= received + 8'd1;
                      state    <= HIT_APPEND;
                    end

                  default: begin
                    value <= unwrapped;
                    state <= PAUSE_CHECK;
                  end
                endcase
            endcase
          end
        end

        // The header's T - 1 is registered here to keep the subtract and the
        // watermark compare in separate cycles.
        PAUSE_CHECK: begin
          candidate   <= is_header ? value - 32'd1 : value;
          after_close <= VALUE_CHECK;
          state       <= IDLE;
          if (future) begin
            count_format <= 1'b1;
          end else if (!pause) begin
            dropping <= 1'b0;
            state    <= VALUE_CHECK;
            if (open) begin
              flags[FLAG_TRUNCATED] <= 1'b1;
              state <= CLOSE_REWRITE;
            end
          end
        end

        HIT_APPEND:
          if (request_ready)
            if (received == announced)
              state <= CLOSE_REWRITE;
            else
              state <= IDLE;

        CLOSE_REWRITE:
          if (request_ready)
            state <= CLOSE_PUBLISH;

        CLOSE_PUBLISH:
          if (request_ready)
            state <= CLOSE_DONE;

        // One cycle after the publish, so drained has fallen before the
        // watermark passes the fragment's tag
        CLOSE_DONE: begin
          open            <= 1'b0;
          count_fragment  <= 1'b1;
          count_truncated <= flags[FLAG_TRUNCATED];
          if (raise)
            watermark <= raise_value;
          state <= after_close;
        end

        // Lock loss or marked frame. The gap starts at the watermark left by
        // closing the open fragment, which is its tag. Before the first
        // value since reset there is nothing to mark.
        OUTAGE: begin
          if (event_kind == EVENT_LOST) begin
            lane_locked <= 1'b0;
            lane_up     <= 1'b0;
            synced      <= 1'b0;
          end
          if (ever_up)
            gap_pending <= 1'b1;
          state <= IDLE;
        end

        // First good value after lock or after an outage, with its gap
        // record. When the gap, or a header behind it, does not fit, the
        // outage goes on and the watermark stays at its start, so a run of
        // dropped headers ends up in one gap record.
        VALUE_CHECK:
          if (!lane_up || gap_pending) begin
            if (gap_pending && raise) begin
              if (is_header ? words_queued <= (need_tag_base ? ROOM_HEADER : ROOM_WORD) - 11'd2
                            : words_queued <= ROOM_GAP) begin
                state <= GAP_START;
              end else begin
                count_overflow    <= is_header;
                dropping          <= is_header && current_hits != 8'd0;
                dropping_overflow <= 1'b1;
                drop_remaining    <= current_hits;
                fragment_tag      <= value;
                state             <= IDLE;
              end
            end else begin
              state <= GAP_DONE;
            end
          end else begin
            if (raise)
              watermark <= raise_value;
            if (is_header)
              state <= HEADER_CHECK;
            else
              state <= IDLE;
          end

        GAP_START:
          if (request_ready)
            state <= GAP_END;

        GAP_END:
          if (request_ready)
            state <= GAP_PUBLISH;

        GAP_PUBLISH:
          if (request_ready)
            state <= GAP_DONE;

        GAP_DONE: begin
          gap_pending <= 1'b0;
          lane_up     <= 1'b1;
          ever_up     <= 1'b1;
          synced      <= 1'b1;
          if (raise)
            watermark <= raise_value;
          if (is_header)
            state <= HEADER_CHECK;
          else
            state <= IDLE;
        end

        // A header that does not fit is dropped and starts an outage at
        // T - 1, so the lane is missing from its event.
        HEADER_CHECK: begin
          state <= IDLE;
          if (late) begin
            count_late        <= 1'b1;
            dropping          <= current_hits != 8'd0;
            dropping_overflow <= 1'b0;
            drop_remaining    <= current_hits;
            fragment_tag      <= value;
          end else if (!room_header) begin
            count_overflow    <= 1'b1;
            dropping          <= current_hits != 8'd0;
            dropping_overflow <= 1'b1;
            drop_remaining    <= current_hits;
            fragment_tag      <= value;
            watermark         <= candidate;
            gap_pending       <= 1'b1;
          end else begin
            if (need_tag_base)
              state <= TAG_BASE;
            else
              state <= HEADER_APPEND;
          end
        end

        TAG_BASE:
          if (request_ready) begin
            last_upper       <= value[31:16];
            last_upper_valid <= 1'b1;
            state            <= HEADER_APPEND;
          end

        HEADER_APPEND:
          if (request_ready) begin
            open           <= 1'b1;
            fragment_tag   <= value;
            open_tag_low     <= current[35:30];
            open_status_high <= current[11:6];
            announced      <= current_hits;
            received       <= '0;
            flags          <= '0;
            after_close    <= IDLE;
            watermark      <= candidate;
            if (current_hits == 8'd0)
              state <= CLOSE_REWRITE;
            else
              state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  // Busy level
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (words_held >= BUSY_SET)
      busy <= 1'b1;
    else if (words_held <= BUSY_CLEAR)
      busy <= 1'b0;
  end

  // Counter pulses and the deepest level
  assign counts = {count_fragment, count_late, count_overflow, count_truncated, count_format, count_marked};

  always_ff @(posedge clk) begin
    if (rst || counters_clear)
      most_words_held <= '0;
    else if (words_held > most_words_held)
      most_words_held <= words_held;
  end

endmodule
