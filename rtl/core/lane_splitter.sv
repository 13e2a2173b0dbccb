// Lane splitter and its shared engine
//
// Each lane keeps only a catch register for its decoded words and lock
// changes and a short script of buffer requests. One engine for each die
// side takes one lane a cycle, decides the whole event in a five-stage
// pipeline against the lane's tag state in distributed RAM, and loads the
// lane's script. The script issues one request a cycle and moves the lane's
// watermark and lane_up last. The words it writes and the watermark it
// leaves come from ports that the engine shares between its even or its odd
// lanes, so a lane holds little more than its caught word.

// Per-lane part
module lane_splitter
  import frame_pkg::*;
#(
  // Only the testbench's input probe uses the lane number here
  /* verilator lint_off UNUSEDPARAM */
  parameter logic [4:0] LANE = 5'd0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int CROSSING_BITS = 6
) (
  input  logic        clk,
  input  logic        rst,

  // Decoder and lane status
  input  logic        word_valid,
  input  logic [47:0] word,
  input  logic        word_marked,
  input  logic        locked,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bx_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        epoch_open,

  // Catch register towards the engine
  output logic                     word_full,
  output logic [47:0]              caught_word,
  output logic                     caught_marked,
  output logic [CROSSING_BITS-1:0] caught_crossing,
  output logic                     lock_full,
  output logic                     lock_state,
  output logic                     lock_first,
  input  logic                     take_word,
  input  logic                     take_lock,

  // Script from the engine
  input  logic        load,
  input  logic [9:0]  load_first,
  input  logic [9:1]  load_rest,
  input  logic [4:0]  load_pulses,
  output logic        script_idle,

  // Request port
  output logic [5:0]  port_steps,
  input  logic        port_grant,
  output logic        port_keep,

  // Status port
  output logic        status_step,
  input  logic        status_grant,
  input  logic        status_load,
  input  logic [31:0] status_watermark,
  input  logic        status_up,

  // Fragment buffer, whose request word comes from the port
  output logic        request_valid,
  output logic [1:0]  request_op,
  input  logic        request_ready,
  input  logic [10:0] words_held,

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

  // Script steps, issued lowest first
  localparam int STEP_CLOSE      = 0;
  localparam int STEP_CLOSE_PUB  = 1;
  localparam int STEP_GAP_START  = 2;
  localparam int STEP_GAP_END    = 3;
  localparam int STEP_TAG_BASE   = 5;
  localparam int STEP_APPEND     = 6;
  localparam int STEP_LAST_CLOSE = 7;
  localparam int STEP_LAST_PUB   = 8;
  localparam int STEP_STATUS     = 9;

  // Steps that write a word and so need the port
  localparam logic [9:0] PORT_STEPS = 10'b00_1110_1101;

  // Catch register
  //
  // A lock change is caught one cycle after a word of the same cycle, and
  // the engine takes the older of a word and a lock change first. The word
  // keeps the low bits of its crossing, from which the engine rebuilds the
  // crossing of its arrival for the unwrap.
  logic new_word;
  logic new_lock;

  assign new_word = word_valid && epoch_open;
  assign new_lock = !new_word && locked != lock_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_full  <= 1'b0;
      lock_full  <= 1'b0;
      lock_state <= 1'b0;
    end else begin
      if (new_word)
        word_full <= 1'b1;
      else if (take_word)
        word_full <= 1'b0;

      if (new_lock) begin
        lock_full  <= 1'b1;
        lock_state <= locked;
        lock_first <= !word_full || take_word;
      end else if (take_lock) begin
        lock_full <= 1'b0;
      end else if (take_word) begin
        lock_first <= 1'b1;
      end
    end

    if (new_word) begin
      caught_word     <= word;
      caught_marked   <= word_marked;
      caught_crossing <= bx_count[CROSSING_BITS-1:0];
    end
  end

  // Script
  //
  // The current step is held one-hot in a register, because the port's
  // selects then come straight from flip-flops. A step that writes a word
  // waits for the port, a publish goes out at once. Word steps follow each
  // other only from the gap start, from the tag base and from an append
  // with a last close behind it.
  logic [9:0]  step;
  logic [9:1]  remaining;
  logic [9:0]  next;
  logic        port_step;
  logic        back_to_back;
  logic        header;
  logic        advance;

  assign next         = {remaining & ~(remaining - 9'd1), 1'b0};
  assign port_step    = (step & PORT_STEPS) != '0;
  assign back_to_back = step[STEP_GAP_START] || step[STEP_TAG_BASE] ||
                        step[STEP_APPEND] && remaining[STEP_LAST_CLOSE];
  assign port_steps   = {step[STEP_LAST_CLOSE], step[STEP_APPEND], step[STEP_TAG_BASE], step[STEP_GAP_END],
                         step[STEP_GAP_START], step[STEP_CLOSE]};
  assign port_keep    = port_grant && port_step && (!request_ready || back_to_back);
  assign advance      = step[STEP_STATUS] && status_grant || request_valid && request_ready;
  assign script_idle  = step == '0;
  assign status_step  = step[STEP_STATUS];

  always_ff @(posedge clk)
    if (take_word)
      header <= caught_word[47:46] == KIND_HEADER;

  always_ff @(posedge clk) begin
    if (rst) begin
      step      <= '0;
      remaining <= '0;
      watermark <= '0;
      lane_up   <= 1'b0;
    end else begin
      if (load) begin
        step      <= load_first;
        remaining <= load_rest;
      end else if (advance) begin
        step      <= next;
        remaining <= remaining & ~next[9:1];
      end
      if (status_load) begin
        watermark <= status_watermark;
        lane_up   <= status_up;
      end
    end
  end

  // Requests
  assign request_valid = step[8:0] != '0 && (!port_step || port_grant);
  assign request_op    = step[STEP_CLOSE] || step[STEP_LAST_CLOSE] ? BUFFER_REWRITE :
                         step[STEP_APPEND] && header ? BUFFER_APPEND_HEADER :
                         port_step ? BUFFER_APPEND : BUFFER_PUBLISH;

  // Counter pulses, a fragment at each close publish
  assign counts[4:0] = load ? load_pulses : 5'd0;
  assign counts[5]   = (step[STEP_CLOSE_PUB] || step[STEP_LAST_PUB]) && request_ready;

  // Busy level and the deepest level
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (words_held >= BUSY_SET)
      busy <= 1'b1;
    else if (words_held <= BUSY_CLEAR)
      busy <= 1'b0;

    if (rst || counters_clear)
      most_words_held <= '0;
    else if (words_held > most_words_held)
      most_words_held <= words_held;
  end

endmodule

// Shared engine of one die side. It lives in this file with its lanes,
// because the fragment buffer's unit test compiles this file alone.
/* verilator lint_off DECLFILENAME */
module side_splitter
  import frame_pkg::*;
#(
  parameter int         LANES      = 14,
  parameter logic [4:0] FIRST_LANE = 5'd0
) (
  input  logic                clk,
  input  logic                rst,

  // Decoders and lane status
  input  logic [LANES-1:0]    word_valid,
  input  logic [48*LANES-1:0] word,
  input  logic [LANES-1:0]    word_marked,
  input  logic [LANES-1:0]    locked,
  input  logic [31:0]         bx_count,
  input  logic                epoch_open,

  // Fragment buffers
  output logic [LANES-1:0]    request_valid,
  output logic [2*LANES-1:0]  request_op,
  output logic [48*LANES-1:0] request_word,
  input  logic [LANES-1:0]    request_ready,
  input  logic [11*LANES-1:0] words_held,
  input  logic [LANES-1:0]    head_counted,

  // Merger
  output logic [32*LANES-1:0] watermark,
  output logic [LANES-1:0]    lane_up,
  output logic [LANES-1:0]    busy,

  // Counter bank pulses and lane registers
  output logic [6*LANES-1:0]  counts,
  input  logic                counters_clear,
  output logic [11*LANES-1:0] most_words_held
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  // Tags start near zero in every epoch and wrap after 107 s, so two tags
  // are ordered by the sign of their 32-bit difference, as in the merger.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Space checks against 1,536 words, on the words held less a loaded head
  // that is still counted. A word written at group position 0 or 1 also
  // needs the next old word read, so one word needs two free, and three
  // more are kept back for a gap record.
  localparam logic [10:0] ROOM_GAP    = 11'd1533;
  localparam logic [10:0] ROOM_WORD   = 11'd1532;
  localparam logic [10:0] ROOM_HEADER = 11'd1531;

  // Words queued are the words held less a loaded head
  function automatic logic queued_within(input logic [10:0] held, input logic head, input logic [10:0] bound);
    return head ? held <= bound + 11'd1 : held <= bound;
  endfunction

  localparam logic [1:0] EVENT_WORD   = 2'd0;
  localparam logic [1:0] EVENT_MARKED = 2'd1;
  localparam logic [1:0] EVENT_LOCKED = 2'd2;
  localparam logic [1:0] EVENT_LOST   = 2'd3;

  // Script steps, issued lowest first
  localparam int STEP_CLOSE        = 0;
  localparam int STEP_CLOSE_PUB    = 1;
  localparam int STEP_GAP_START    = 2;
  localparam int STEP_GAP_END      = 3;
  localparam int STEP_GAP_PUB      = 4;
  localparam int STEP_TAG_BASE     = 5;
  localparam int STEP_APPEND       = 6;
  localparam int STEP_LAST_CLOSE   = 7;
  localparam int STEP_LAST_PUB     = 8;
  localparam int STEP_STATUS       = 9;
  localparam int STEPS             = 10;

  localparam logic [STEPS-1:0] PORT_STEPS = 10'b00_1110_1101;

  // A word is taken well within 64 crossings of its arrival, so a lane
  // keeps only the low bits of its crossing
  localparam int CROSSING_BITS = 6;

  // Catch registers and pick
  logic [LANES-1:0]               word_full;
  logic [48*LANES-1:0]            caught_word;
  logic [LANES-1:0]               caught_marked;
  logic [CROSSING_BITS*LANES-1:0] caught_crossing;
  logic [LANES-1:0]               lock_full;
  logic [LANES-1:0]               lock_state;
  logic [LANES-1:0]               lock_first;
  logic [LANES-1:0]               in_flight;
  logic [LANES-1:0]               script_idle;
  logic [LANES-1:0]               state_valid;

  logic [LANE_BITS-1:0] pick;
  logic                 take;
  logic                 take_lock;
  logic [1:0]           take_event;
  logic [LANES-1:0]     ready;
  logic [LANES-1:0]     above;
  logic [LANES-1:0]     masked;
  logic [LANES-1:0]     chosen;
  logic [LANE_BITS-1:0] chosen_lane;
  logic [LANES-1:0]     grant;
  logic [LANES-1:0]     priority_mask;

  // Round-robin pick among the lanes with an event, starting above a
  // recent one taken. A lane waits for its write-back and its script, so
  // its buffer words are all counted when it is decided. The ready lanes,
  // the pick and the round-robin mask are each registered to keep the pick
  // to one carry chain a cycle, and the lane picked in the cycle before is
  // left out because its ready bit is then a cycle old. pick is reset with
  // the rest, because without a reset Yosys moved part of the lane encoder
  // onto the flops' LSR, a route of its own after the pick logic.
  logic [LANES-1:0] candidates;

  always_ff @(posedge clk)
    if (rst)
      ready <= '0;
    else
      ready <= (word_full | lock_full) & ~in_flight & script_idle;

  assign candidates = ready & ~grant;
  assign masked     = candidates & priority_mask;
  assign chosen     = masked != '0 ? masked & (~masked + 1'b1) : candidates & (~candidates + 1'b1);
  assign above      = ~((grant << 1) - 1'b1);

  always @* begin
    chosen_lane = '0;
    for (int i = 0; i < LANES; i++)
      if (chosen[i])
        chosen_lane = chosen_lane | LANE_BITS'(i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take          <= 1'b0;
      grant         <= '0;
      priority_mask <= '1;
      pick          <= '0;
    end else begin
      take  <= candidates != '0;
      grant <= chosen;
      if (grant != '0)
        priority_mask <= above;
      pick <= chosen_lane;
    end
  end

  // A taken lane's own catch flags tell whether it gives up its lock
  // change or its word. The lane is the one set in grant, so each lane
  // decides from grant and its own flags, and pick stays off those paths.
  logic [LANES-1:0] lane_takes_lock;

  assign lane_takes_lock = lock_full & (~word_full | lock_first);
  assign take_lock       = lock_full[pick] && (!word_full[pick] || lock_first[pick]);
  assign take_event = take_lock ? (lock_state[pick] ? EVENT_LOCKED : EVENT_LOST)
                                : (caught_marked[pick] ? EVENT_MARKED : EVENT_WORD);

  // Lane state in distributed RAM
  //
  // A lane is taken again only after its write-back, so the pipeline never
  // reads a state that is still being decided.
  localparam int FLAG_BITS = 9;
  localparam int LOCKED_F = 0, SYNCED_F = 1, EVER_UP_F = 2, GAP_PENDING_F = 3, UP_F = 4,
                 UPPER_VALID_F = 5, OPEN_F = 6, DROPPING_F = 7, DROP_OVERFLOW_F = 8;

  logic [FLAG_BITS-1:0] flags_ram     [LANES];
  logic [31:0]          watermark_ram [LANES];
  logic [31:0]          tag_ram       [LANES];

  // The tag base and the open fragment's fields are read only by the
  // later stages, so they sit in block RAM whose read register is stage 1
  (* ram_style = "block", no_rw_check *)
  logic [50:0]          fragment_ram  [LANES];

  logic                 write_state;
  logic [LANE_BITS-1:0] write_lane;
  logic [FLAG_BITS-1:0] write_flags;
  logic [31:0]          write_watermark;
  logic [31:0]          write_tag;
  logic [15:0]          write_upper;
  logic [34:0]          write_fragment;

  always_ff @(posedge clk)
    if (write_state) begin
      flags_ram[write_lane]     <= write_flags;
      watermark_ram[write_lane] <= write_watermark;
      tag_ram[write_lane]       <= write_tag;
      fragment_ram[write_lane]  <= {write_upper, write_fragment};
    end

  // Stage 1: event and state
  //
  // The lane, its event and its state travel down the pipeline together in
  // one bundle, and each stage adds what it has worked out.
  localparam int UPPER_AT     = 35;
  localparam int TAG_AT       = 51;
  localparam int WATERMARK_AT = 83;
  localparam int FLAGS_AT     = 115;
  localparam int STATUS_AT    = FLAGS_AT + FLAG_BITS;
  localparam int HITS_AT      = STATUS_AT + 6;
  localparam int KIND_AT      = HITS_AT + 8;
  localparam int BUNDLE_BITS  = KIND_AT + 2 + 2 + LANE_BITS;

  logic                   s1_valid;
  logic [BUNDLE_BITS-1:0] s1_bundle;
  logic [LANE_BITS-1:0]   s1_lane;
  logic [1:0]             s1_event;
  logic [47:0]            s1_word;
  logic [STATUS_AT-1:TAG_AT] s1_state;
  logic [TAG_AT-1:0]      s1_fragment;
  logic [15:0]            s1_header_tag;
  logic [15:0]            s1_idle_value;
  logic [10:0]            s1_held;
  logic                   s1_head;
  logic [31:0]            s1_bx;
  logic [FLAG_BITS-1:0]   s1_flags;
  logic [31:0]            s1_watermark;
  logic [31:0]            s1_tag;
  logic [7:0]             s1_announced;
  logic [7:0]             s1_received;

  // The upper bits of the arrival crossing are the present ones, less one
  // when the kept low bits are above the present low bits. Both choices
  // are formed ahead of the compare, so the decrement stays out of the
  // picked lane's path. The compare is written out bit by bit, because
  // Yosys maps a subtraction to a carry chain with three LUTs behind it.
  logic [CROSSING_BITS-1:0] pick_crossing;
  logic [31:CROSSING_BITS]  crossing_before;
  (* keep *)
  logic                     crossing_wrapped;
  logic [31:0]              arrival;

  // Relock reference: the lane's watermark age added to the arrival
  // crossing with its low six bits taken as zero, so the adder needs only
  // the upper bits and both choices can be formed ahead of the compare
  logic [31:0]              age_ram [LANES];
  logic [31:0]              pick_age;
  logic [31:0]              reference_now;
  logic [31:0]              reference_before;
  logic                     reference_fresh;
  logic [31:0]              s1_reference;

  // Both choices of the reference are kept as wires of their own, so that
  // only a 2-to-1 on crossing_wrapped follows the compare
  (* keep *)
  logic [31:0]              reference_wrapped;
  (* keep *)
  logic [31:0]              reference_present;

  assign pick_crossing    = caught_crossing[CROSSING_BITS*pick +: CROSSING_BITS];
  assign crossing_before  = bx_count[31:CROSSING_BITS] - 1'b1;
  assign arrival          = {crossing_wrapped ? crossing_before : bx_count[31:CROSSING_BITS], pick_crossing};
  assign pick_age         = age_ram[pick];
  assign reference_now    = {bx_count[31:CROSSING_BITS] + pick_age[31:CROSSING_BITS], pick_age[CROSSING_BITS-1:0]};
  assign reference_before = {crossing_before + pick_age[31:CROSSING_BITS], pick_age[CROSSING_BITS-1:0]};

  always_comb begin
    crossing_wrapped = 1'b0;
    for (int b = 0; b < CROSSING_BITS; b++)
      crossing_wrapped = pick_crossing[b] && !bx_count[b] ||
                         pick_crossing[b] == bx_count[b] && crossing_wrapped;
  end

  assign reference_fresh   = !state_valid[pick] || !flags_ram[pick][EVER_UP_F];
  assign reference_wrapped = reference_fresh ? {crossing_before, pick_crossing} : reference_before;
  assign reference_present = reference_fresh ? {bx_count[31:CROSSING_BITS], pick_crossing} : reference_now;

  // The whole caught word is registered once, for the decision and for the
  // port's word RAM
  always_ff @(posedge clk) begin
    s1_valid     <= take && !rst;
    s1_held      <= words_held[11*pick +: 11];
    s1_head      <= head_counted[pick];
    s1_bx        <= arrival;
    s1_reference <= crossing_wrapped ? reference_wrapped : reference_present;
    s1_lane      <= pick;
    s1_event     <= take_event;
    s1_word      <= caught_word[48*pick +: 48];
    s1_state     <= {state_valid[pick] ? flags_ram[pick] : FLAG_BITS'(0),
                     state_valid[pick] ? watermark_ram[pick] : 32'd0,
                     tag_ram[pick]};
    s1_fragment  <= fragment_ram[pick];
  end

  assign s1_header_tag = s1_word[45:30];
  assign s1_idle_value = s1_word[15:0];
  assign s1_bundle     = {s1_lane, s1_event, s1_word[47:46], s1_word[29:22], s1_word[11:6], s1_state, s1_fragment};

  assign s1_flags     = s1_bundle[FLAGS_AT +: FLAG_BITS];
  assign s1_watermark = s1_bundle[WATERMARK_AT +: 32];
  assign s1_tag       = s1_bundle[TAG_AT +: 32];
  assign s1_announced = s1_bundle[21 +: 8];
  assign s1_received  = s1_bundle[13 +: 8];

  // Unwrapping
  //
  // While locked, a value is placed within -32,768 to +32,767 of the
  // watermark. After a relock the first value is placed the same way around
  // the watermark that the lane had at its last word before the loss, moved
  // on by the crossings since (counted in steps of 64), so it keeps the age
  // the lane's data had then, however old that was. Only the first value
  // after the first lock of an epoch is placed at or below bx_count. Each
  // adds a sign-extended 16-bit offset to the base, and since the low half
  // of the sum is the line value itself, only the upper half is added, with
  // the borrow of the offset and its sign.
  logic        s1_header;
  logic        s1_nearest;
  logic [15:0] line_value;
  logic [31:0] unwrap_base;
  logic [16:0] unwrap_difference;
  logic        negative;
  logic [31:0] unwrapped;

  assign s1_header         = s1_bundle[KIND_AT +: 2] == KIND_HEADER;
  assign s1_nearest        = s1_flags[SYNCED_F] || s1_flags[EVER_UP_F];
  assign line_value        = s1_header ? s1_header_tag : s1_idle_value;
  assign unwrap_base       = s1_flags[SYNCED_F] ? s1_watermark : s1_reference;
  assign unwrap_difference = {1'b0, line_value} - {1'b0, unwrap_base[15:0]};
  assign negative          = s1_nearest ? unwrap_difference[15] : unwrap_difference[15:0] != 16'd0;
  assign unwrapped         = {unwrap_base[31:16] + {{15{negative && !unwrap_difference[16]}},
                                                    negative != unwrap_difference[16]},
                              line_value};

  // Age of the watermark at each word while locked, as its offset from the
  // word's arrival
  always_ff @(posedge clk)
    if (s1_valid && !s1_event[1] && s1_flags[SYNCED_F])
      age_ram[s1_lane] <= s1_watermark - s1_bx;

  // Stage 2: value and room, with the room checks as {over a word, gap
  // fits, header fits with and without a tag base, the same after a gap}
  logic                   s2_valid;
  logic [BUNDLE_BITS-1:0] s2_bundle;
  logic [31:0]            value;
  logic [14:0]            s2_room;
  logic [FLAG_BITS-1:0]   s2_flags;
  logic [31:0]            s2_tag;
  logic [15:0]            last_upper;
  logic                   s2_is_header;
  logic [31:0]            s2_bx;

  always_ff @(posedge clk) begin
    s2_valid  <= s1_valid && !rst;
    s2_bundle <= s1_bundle;
    s2_bx     <= s1_bx;
    value     <= unwrapped;
    s2_room   <= {!queued_within(s1_held, s1_head, ROOM_WORD), queued_within(s1_held, s1_head, ROOM_GAP),
                  queued_within(s1_held, s1_head, ROOM_WORD - 11'd2),
                  queued_within(s1_held, s1_head, ROOM_HEADER - 11'd2),
                  queued_within(s1_held, s1_head, ROOM_WORD), queued_within(s1_held, s1_head, ROOM_HEADER),
                  precedes(s1_watermark, s1_tag), s1_announced - s1_received};
  end

  assign s2_is_header = s2_bundle[KIND_AT +: 2] == KIND_HEADER;
  assign s2_flags     = s2_bundle[FLAGS_AT +: FLAG_BITS];
  assign s2_tag       = s2_bundle[TAG_AT +: 32];
  assign last_upper   = s2_bundle[UPPER_AT +: 16];

  // Stage 3: header's T - 1, pause and future compares and tag base
  logic                   s3_valid;
  logic [BUNDLE_BITS-1:0] s3_bundle;
  logic [31:0]            s3_value;
  logic [14:0]            s3_room;
  logic [31:0]            candidate;
  logic [2:0]             s3_value_checks;
  logic                   need_tag_base;
  logic [31:0]            s3_watermark;
  logic [31:0]            s3_tag;

  assign need_tag_base = !s2_flags[UPPER_VALID_F] || last_upper != value[31:16];

  always_ff @(posedge clk) begin
    s3_valid        <= s2_valid && !rst;
    s3_bundle       <= s2_bundle;
    s3_value        <= value;
    s3_room         <= s2_room;
    candidate       <= s2_is_header ? value - 32'd1 : value;
    s3_value_checks <= {precedes(value, s2_tag), precedes(s2_bx, value), need_tag_base};
  end

  assign s3_watermark = s3_bundle[WATERMARK_AT +: 32];
  assign s3_tag       = s3_bundle[TAG_AT +: 32];

  // Stage 4: watermark compares, then the decision
  logic                   s4_valid;
  logic [BUNDLE_BITS-1:0] s4_bundle;
  logic [31:0]            s4_value;
  logic [31:0]            s4_candidate;
  logic [14:0]            s4_room;
  logic [2:0]             s4_value_checks;
  logic [1:0]             s4_above;
  logic [1:0]             s4_equal;

  always_ff @(posedge clk) begin
    s4_valid        <= s3_valid && !rst;
    s4_bundle       <= s3_bundle;
    s4_value        <= s3_value;
    s4_candidate    <= candidate;
    s4_room         <= s3_room;
    s4_value_checks <= s3_value_checks;
    s4_above        <= {precedes(s3_tag, candidate), precedes(s3_watermark, candidate)};
    s4_equal        <= {candidate == s3_tag, candidate == s3_watermark};
  end

  logic [LANE_BITS-1:0] s4_lane;
  logic [1:0]           s4_event;
  logic [1:0]           kind;
  logic [7:0]           hits;
  logic [FLAG_BITS-1:0] s4_flags;
  logic [31:0]          s4_watermark;
  logic [31:0]          s4_tag;
  logic [15:0]          s4_upper;
  logic [5:0]           s4_line_status;
  logic [34:0]          s4_fragment;
  logic                 s4_over_word;
  logic                 s4_fits_gap;
  logic [3:0]           s4_fits_header;
  logic                 s4_tag_above;
  logic [7:0]           s4_unreceived;
  logic                 s4_below_tag;
  logic                 s4_future;
  logic                 s4_need_tag_base;

  assign {s4_lane, s4_event, kind, hits, s4_line_status, s4_flags, s4_watermark, s4_tag, s4_upper,
          s4_fragment} = s4_bundle;
  assign {s4_over_word, s4_fits_gap, s4_fits_header, s4_tag_above, s4_unreceived} = s4_room;
  assign {s4_below_tag, s4_future, s4_need_tag_base} = s4_value_checks;

  // Decision
  //
  // This follows the per-event rules step for step: close of the open
  // fragment, value check with its gap record, header check, append and
  // close at the last hit. Every watermark move is a raise to a closed
  // fragment's tag or to the value in hand (T - 1 for a header), and a
  // header is late when its T - 1 is below the watermark.
  logic        header;
  logic [7:0]  announced;
  logic [7:0]  received;
  logic [4:0]  fragment_flags;
  logic [7:0]  drop_remaining;
  logic [5:0]  status;
  logic        pause;
  logic        after_close;
  logic        raise;
  logic        level;

  assign header         = kind == KIND_HEADER;
  assign announced      = s4_fragment[28:21];
  assign received       = s4_fragment[20:13];
  assign fragment_flags = s4_fragment[12:8];
  assign drop_remaining = s4_fragment[7:0];
  assign status         = s4_fragment[34:29];
  assign pause          = kind == KIND_IDLE && (s4_flags[OPEN_F] || s4_flags[DROPPING_F]) && s4_below_tag;

  // Against the watermark left by a close of the open fragment
  assign after_close = s4_flags[OPEN_F] && s4_tag_above;
  assign raise       = after_close ? s4_above[1] : s4_above[0];
  assign level       = after_close ? s4_equal[1] : s4_equal[0];

  logic [FLAG_BITS-1:0] next_flags;
  logic [31:0]          next_watermark;
  logic [1:0]           watermark_source;
  logic [31:0]          next_tag;
  logic [15:0]          next_upper;
  logic [7:0]           next_announced;
  logic [7:0]           next_received;
  logic [4:0]           next_fragment_flags;
  logic [7:0]           next_drop_remaining;
  logic [5:0]           next_status;
  logic [STEPS-1:0]     steps;
  logic [12:0]          close_fields;
  logic [4:0]           pulses;
  logic                 close_flags_only;
  logic                 gap_done;
  logic                 take_header;
  logic [4:0]           closed_flags;

  localparam logic [1:0] KEEP_WATERMARK = 2'd0, FROM_TAG = 2'd1, FROM_CANDIDATE = 2'd2, FROM_VALUE = 2'd3;

  always @* begin
    next_flags          = s4_flags;
    watermark_source    = KEEP_WATERMARK;
    next_tag            = s4_tag;
    next_upper          = s4_upper;
    next_announced      = announced;
    next_received       = received;
    next_fragment_flags = fragment_flags;
    next_drop_remaining = drop_remaining;
    next_status         = status;
    steps               = '0;
    steps[STEP_STATUS]  = 1'b1;
    pulses              = '0;
    close_flags_only    = 1'b0;
    gap_done            = 1'b0;
    take_header         = 1'b0;
    closed_flags        = fragment_flags;

    // A marked frame counts whatever the lane's lock, because the frames
    // still in the handover and the decoder at a loss arrive after it
    pulses[0]           = s4_event == EVENT_MARKED;

    if (s4_event == EVENT_LOCKED) begin
      next_flags[LOCKED_F] = 1'b1;
    end else if (s4_event == EVENT_LOST || s4_flags[LOCKED_F]) begin
      if (s4_event == EVENT_LOST || s4_event == EVENT_MARKED) begin
        // Outage: the gap starts at the watermark left by the close
        next_flags[DROPPING_F] = 1'b0;
        if (s4_flags[OPEN_F]) begin
          next_fragment_flags[FLAG_TRUNCATED] = 1'b1;
          next_fragment_flags[FLAG_LOCK_LOST] = s4_event == EVENT_LOST;
          next_fragment_flags[FLAG_CORRUPTED] = s4_event == EVENT_MARKED;
          close_flags_only                    = 1'b1;
        end
        if (s4_event == EVENT_LOST) begin
          next_flags[LOCKED_F] = 1'b0;
          next_flags[UP_F]     = 1'b0;
          next_flags[SYNCED_F] = 1'b0;
        end
        if (s4_flags[EVER_UP_F])
          next_flags[GAP_PENDING_F] = 1'b1;
      end else begin
        case (kind)
          KIND_RESERVED:
            pulses[1] = 1'b1;

          KIND_HIT:
            if (s4_flags[DROPPING_F]) begin
              pulses[3]              = s4_flags[DROP_OVERFLOW_F];
              next_drop_remaining    = drop_remaining - 8'd1;
              next_flags[DROPPING_F] = drop_remaining != 8'd1;
            end else if (!s4_flags[OPEN_F]) begin
              pulses[1] = 1'b1;
            end else if (s4_over_word) begin
              // the fragment ends at the first hit that does not fit
              pulses[3]                           = 1'b1;
              next_drop_remaining                 = s4_unreceived - 8'd1;
              next_flags[DROPPING_F]              = s4_unreceived != 8'd1;
              next_flags[DROP_OVERFLOW_F]         = 1'b1;
              next_fragment_flags[FLAG_TRUNCATED] = 1'b1;
              next_fragment_flags[FLAG_OVERFLOW]  = 1'b1;
              close_flags_only                    = 1'b1;
            end else begin
              next_received       = received + 8'd1;
              steps[STEP_APPEND]  = 1'b1;
              if (s4_unreceived == 8'd1) begin
                steps[STEP_LAST_CLOSE] = 1'b1;
                steps[STEP_LAST_PUB]   = 1'b1;
                next_flags[OPEN_F]     = 1'b0;
                if (s4_tag_above)
                  watermark_source = FROM_TAG;
              end
            end

          // A synchronized hybrid cannot send a value above the crossing
          // of its arrival, so such a value is a miscorrected word. It is
          // dropped before it can close a fragment or move the watermark.
          default:
            if (s4_future) begin
              pulses[1] = 1'b1;
            end else if (!pause) begin
              gap_done    = 1'b0;
              take_header = 1'b0;
              next_flags[DROPPING_F] = 1'b0;
              if (s4_flags[OPEN_F]) begin
                next_fragment_flags[FLAG_TRUNCATED] = 1'b1;
                close_flags_only                    = 1'b1;
              end
              closed_flags = next_fragment_flags;

              // First good value after lock or after an outage, with its
              // gap record. When the gap, or a header behind it, does not
              // fit, the outage goes on and the watermark stays at its
              // start.
              if (!s4_flags[UP_F] || s4_flags[GAP_PENDING_F]) begin
                if (s4_flags[GAP_PENDING_F] && raise) begin
                  if (header ? (s4_need_tag_base ? s4_fits_header[2] : s4_fits_header[3]) : s4_fits_gap) begin
                    steps[STEP_GAP_START] = 1'b1;
                    steps[STEP_GAP_END]   = 1'b1;
                    steps[STEP_GAP_PUB]   = 1'b1;
                    gap_done              = 1'b1;
                  end else begin
                    pulses[3]                   = header;
                    next_flags[DROPPING_F]      = header && hits != 8'd0;
                    next_flags[DROP_OVERFLOW_F] = 1'b1;
                    next_drop_remaining         = hits;
                    next_tag                    = s4_value;
                  end
                end else begin
                  gap_done = 1'b1;
                end
                if (gap_done) begin
                  next_flags[GAP_PENDING_F] = 1'b0;
                  next_flags[UP_F]          = 1'b1;
                  next_flags[EVER_UP_F]     = 1'b1;
                  next_flags[SYNCED_F]      = 1'b1;
                  take_header               = header;
                end
              end else begin
                gap_done    = 1'b1;
                take_header = header;
              end

              if (after_close)
                watermark_source = FROM_TAG;
              if (gap_done && raise)
                watermark_source = FROM_CANDIDATE;

              // A header that does not fit is dropped and starts an outage
              // at T - 1, so the lane is missing from its event.
              if (take_header) begin
                if (!raise && !level) begin
                  pulses[4]                   = 1'b1;
                  next_flags[DROPPING_F]      = hits != 8'd0;
                  next_flags[DROP_OVERFLOW_F] = 1'b0;
                  next_drop_remaining         = hits;
                  next_tag                    = s4_value;
                end else if (!steps[STEP_GAP_START] &&
                             !(s4_need_tag_base ? s4_fits_header[0] : s4_fits_header[1])) begin
                  pulses[3]                   = 1'b1;
                  next_flags[DROPPING_F]      = hits != 8'd0;
                  next_flags[DROP_OVERFLOW_F] = 1'b1;
                  next_drop_remaining         = hits;
                  next_tag                    = s4_value;
                  watermark_source            = FROM_CANDIDATE;
                  next_flags[GAP_PENDING_F]   = 1'b1;
                end else begin
                  if (s4_need_tag_base) begin
                    steps[STEP_TAG_BASE]      = 1'b1;
                    next_upper                = s4_value[31:16];
                    next_flags[UPPER_VALID_F] = 1'b1;
                  end
                  steps[STEP_APPEND]  = 1'b1;
                  next_flags[OPEN_F]  = 1'b1;
                  next_tag            = s4_value;
                  next_announced      = hits;
                  next_status         = s4_line_status;
                  next_received       = '0;
                  next_fragment_flags = '0;
                  watermark_source    = FROM_CANDIDATE;
                  if (hits == 8'd0) begin
                    steps[STEP_LAST_CLOSE] = 1'b1;
                    steps[STEP_LAST_PUB]   = 1'b1;
                    next_flags[OPEN_F]     = 1'b0;
                    watermark_source       = FROM_VALUE;
                  end
                end
              end
            end
        endcase
      end
    end

    // A close of the open fragment before anything else is always truncated
    if (close_flags_only) begin
      steps[STEP_CLOSE]     = 1'b1;
      steps[STEP_CLOSE_PUB] = 1'b1;
      pulses[2]             = 1'b1;
      if (!steps[STEP_APPEND])
        next_flags[OPEN_F] = 1'b0;
      if (s4_event != EVENT_WORD || kind == KIND_HIT)
        if (s4_tag_above)
          watermark_source = FROM_TAG;
    end

    if (kind != KIND_IDLE && kind != KIND_HEADER || s4_event != EVENT_WORD)
      closed_flags = next_fragment_flags;
    close_fields = close_flags_only ? {received, closed_flags} : {next_received, next_fragment_flags};
  end

  // The decision picks only where the watermark comes from. Its choices
  // settle late, and written as assignments inside the decision they
  // became four LUT levels on every bit after them.
  always_comb
    case (watermark_source)
      FROM_TAG:       next_watermark = s4_tag;
      FROM_CANDIDATE: next_watermark = s4_candidate;
      FROM_VALUE:     next_watermark = s4_value;
      default:        next_watermark = s4_watermark;
    endcase

  // Stage 5: write-back and script load
  logic                 s5_valid;
  logic [LANE_BITS-1:0] s5_lane;
  logic [STEPS-1:0]     s5_steps;
  logic [STEPS-1:0]     s5_first;
  logic [31:0]          s5_watermark;
  logic                 s5_up;
  logic [4:0]           s5_pulses;

  always_ff @(posedge clk) begin
    s5_valid        <= s4_valid && !rst;
    s5_lane         <= s4_lane;
    s5_steps        <= steps;
    s5_watermark    <= next_watermark;
    s5_up           <= next_flags[UP_F];
    s5_pulses       <= pulses;
    write_lane      <= s4_lane;
    write_flags     <= next_flags;
    write_watermark <= next_watermark;
    write_tag       <= next_tag;
    write_upper     <= next_upper;
    write_fragment  <= {next_status, next_announced, next_received, next_fragment_flags, next_drop_remaining};
  end

  assign write_state = s5_valid;
  assign s5_first    = s5_steps & ~(s5_steps - 1'b1);

  always_ff @(posedge clk)
    if (rst)
      state_valid <= '0;
    else if (write_state)
      state_valid[write_lane] <= 1'b1;

  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++)
      if (rst)
        in_flight[i] <= 1'b0;
      else if (chosen[i])
        in_flight[i] <= 1'b1;
      else if (s5_valid && s5_lane == LANE_BITS'(i))
        in_flight[i] <= 1'b0;

  // Request ports
  //
  // The words a script writes come from a port shared by the even or the
  // odd lanes. Its distributed RAM takes the caught word at the take and the
  // gap values, tag base and close fields at the decision. A port serves one
  // lane at a time and lets it keep the port across back-to-back word steps.
  // The next owner is picked round robin from registers only, among the
  // lanes waiting at a word step and the lane being loaded, so a lane loaded
  // onto a free port issues in its first script cycle.
  localparam int PORTS = LANES > 1 ? 2 : 1;

  function automatic logic [LANES-1:0] lanes_of(input int port);
    for (int i = 0; i < LANES; i++)
      lanes_of[i] = i % PORTS == port;
  endfunction

  logic [6*LANES-1:0]     port_steps;
  logic [LANES-1:0]       port_keep;
  logic [LANES-1:0]       waiting;
  logic [LANES-1:0]       loading;
  logic [PORTS*LANES-1:0] owners;
  logic [PORTS*LANES-1:0] status_winners;
  logic [PORTS*LANES-1:0] status_owners;
  logic [LANES-1:0]       port_grant;
  logic [LANES-1:0]       status_step;
  logic [LANES-1:0]       status_grant;
  logic [LANES-1:0]       status_load;
  logic [33*PORTS-1:0]    status_word;
  logic [48*PORTS-1:0]    port_word;

  assign loading = LANES'(s5_valid && (s5_steps & PORT_STEPS) != '0) << s5_lane;

  always @* begin
    port_grant   = '0;
    status_grant = '0;
    status_load  = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_grant   = port_grant | owners[LANES*p +: LANES];
      status_grant = status_grant | status_winners[LANES*p +: LANES];
      status_load  = status_load | status_owners[LANES*p +: LANES];
    end
    for (int i = 0; i < LANES; i++)
      waiting[i] = port_steps[6*i +: 6] != '0;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam logic [LANES-1:0] MEMBERS = lanes_of(p);

    // Owner
    //
    // A waiting lane goes before the lane being loaded, and the round-robin
    // mask follows the owner a cycle late, which keeps one carry chain in
    // the pick.
    logic [LANES-1:0]     owner;
    logic [LANE_BITS-1:0] owner_lane;
    logic [LANES-1:0]     next_priority;
    logic [LANES-1:0]     contenders;
    logic [LANES-1:0]     contenders_above;
    logic [LANES-1:0]     winner;
    logic [LANE_BITS-1:0] winner_lane;
    logic                 keep;

    assign keep             = (owner & port_keep) != '0;
    assign contenders       = waiting & ~owner & MEMBERS;
    assign contenders_above = contenders & next_priority;
    assign winner           = contenders == '0 ? loading & MEMBERS :
                              contenders_above != '0 ? contenders_above & (~contenders_above + 1'b1)
                                                     : contenders & (~contenders + 1'b1);

    always @* begin
      winner_lane = '0;
      for (int i = 0; i < LANES; i++)
        if (winner[i])
          winner_lane = winner_lane | LANE_BITS'(i);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        owner         <= '0;
        next_priority <= '1;
      end else begin
        if (!keep)
          owner <= winner;
        if (owner != '0)
          next_priority <= ~((owner << 1) - 1'b1);
      end
      if (!keep)
        owner_lane <= winner_lane;
    end

    assign owners[LANES*p +: LANES] = owner;

    // Status
    //
    // The lowest lane at its status step leaves it, its row of the port's
    // block RAM, written when its script was loaded, is read in the next
    // cycle, copied into a register beside the RAM in the cycle after, and
    // its watermark and lane_up are loaded from the copy. The copy keeps the
    // RAM's slow output on one near load instead of the watermark flops of
    // seven lanes, at the cost of one cycle before the load.
    logic [LANES-1:0]     status_waiting;
    logic [LANES-1:0]     status_winner;
    logic [LANE_BITS-1:0] status_winner_lane;
    logic [LANES-1:0]     status_reading;
    logic [LANES-1:0]     status_fetched;
    logic [LANES-1:0]     status_owner;
    logic [LANE_BITS-1:0] status_lane;
    logic [32:0]          status_data;
    (* keep *)
    logic [32:0]          status_copy;
    (* ram_style = "block", no_rw_check *)
    logic [32:0]          status_ram [LANES];

    assign status_waiting = status_step & MEMBERS;
    assign status_winner  = status_waiting & (~status_waiting + 1'b1);

    always @* begin
      status_winner_lane = '0;
      for (int i = 0; i < LANES; i++)
        if (status_winner[i])
          status_winner_lane = status_winner_lane | LANE_BITS'(i);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        status_reading <= '0;
        status_fetched <= '0;
        status_owner   <= '0;
      end else begin
        status_reading <= status_winner;
        status_fetched <= status_reading;
        status_owner   <= status_fetched;
      end
      status_lane <= status_winner_lane;
      if (s5_valid && MEMBERS[s5_lane])
        status_ram[s5_lane] <= {s5_up, s5_watermark};
      status_data <= status_ram[status_lane];
      status_copy <= status_data;
    end

    assign status_word[33*p +: 33]         = status_copy;
    assign status_winners[LANES*p +: LANES] = status_winner;
    assign status_owners[LANES*p +: LANES]  = status_owner;

    // Script words in block RAM
    //
    // The owner's row is read in each cycle of its word step, and the word
    // is built in the next from the row and the step's registered selects.
    // A row is written at stage 1 or 4 of its lane, while no script of that
    // lane runs, so a read never needs a row in the cycle it is written.
    localparam int FIELD_BITS = 32 + 32 + 16 + 6 + 13 + 6;

    (* ram_style = "block", no_rw_check *)
    logic [47:0]           word_ram  [LANES];
    (* ram_style = "block", no_rw_check *)
    logic [FIELD_BITS-1:0] field_ram [LANES];
    logic [47:0]           entry_word;
    logic [FIELD_BITS-1:0] fields;

    always_ff @(posedge clk) begin
      if (s1_valid && !s1_event[1] && MEMBERS[s1_lane])
        word_ram[s1_lane] <= s1_word;
      if (s4_valid && MEMBERS[s4_lane])
        field_ram[s4_lane] <= {s4_watermark, s4_candidate, s4_value[31:16], s4_tag[5:0], close_fields, status};
      entry_word <= word_ram[owner_lane];
      fields     <= field_ram[owner_lane];
    end

    // Word for the owner's step
    //
    // A close rewrite writes only the groups that hold header bits [35:6],
    // and the last close of a header taken in the same script closes that
    // header with no hits and no flags.
    logic [31:0]           gap_start;
    logic [31:0]           gap_end;
    logic [15:0]           tag_upper;
    logic [5:0]            rewrite_tag;
    logic [12:0]           rewrite_fields;
    logic [5:0]            rewrite_status;
    logic [5:0]            selects;
    logic [5:0]            step_selects;
    logic [LANE_BITS-1:0]  step_lane;
    logic                  entry_header;
    logic                  select_rewrite;
    logic                  select_gap_start;
    logic                  select_gap_end;
    logic                  select_tag_base;
    logic                  select_append;
    logic                  from_entry;
    logic [4:0]            lane_number;
    logic [47:0]           rewrite_word;

    always @* begin
      selects = '0;
      for (int i = 0; i < LANES; i++)
        selects = selects | port_steps[6*i +: 6] & {6{owner[i]}};
    end

    always_ff @(posedge clk) begin
      step_selects <= selects;
      step_lane    <= owner_lane;
    end

    assign {gap_start, gap_end, tag_upper, rewrite_tag, rewrite_fields, rewrite_status} = fields;

    assign entry_header     = entry_word[47:46] == KIND_HEADER;
    assign select_rewrite   = step_selects[0] || step_selects[5];
    assign select_gap_start = step_selects[1];
    assign select_gap_end   = step_selects[2];
    assign select_tag_base  = step_selects[3];
    assign select_append    = step_selects[4];
    assign from_entry       = step_selects[5] && entry_header;
    assign lane_number      = FIRST_LANE + 5'(step_lane);

    assign rewrite_word = {12'd0, from_entry ? entry_word[35:30] : rewrite_tag,
                           rewrite_fields[12:5] & {8{!from_entry}}, lane_number,
                           rewrite_fields[4:0] & {5{!from_entry}},
                           from_entry ? entry_word[11:6] : rewrite_status, 6'd0};

    logic [47:0] built_word;
    logic [47:0] stage_word;

    assign built_word =
      entry_word & {48{select_append}} | rewrite_word & {48{select_rewrite}} |
      {KIND_CONTROL, CONTROL_GAP_START, 12'd0, gap_start} & {48{select_gap_start}} |
      {KIND_CONTROL, CONTROL_GAP_END, 12'd0, gap_end} & {48{select_gap_end}} |
      {KIND_CONTROL, CONTROL_TAG_BASE, 12'd0, tag_upper, entry_word[45:30]} & {48{select_tag_base}};

    // The word is registered here, once for the port's seven buffers, so
    // the port RAM read and the word build stay off the block RAM inputs
    always_ff @(posedge clk)
      stage_word <= built_word;

    assign port_word[48*p +: 48] = stage_word;
  end

  // Request stages
  //
  // Requests reach the buffers two cycles after the script issues them, in
  // step with the port's registered word. The buffer takes every request
  // outside reset, so the stages never hold one back. A lane's watermark
  // and lane_up are loaded at least four cycles after its last request is
  // issued (its status step, the status port's read, its RAM's read
  // register and the copy), so they still change only after that request
  // has reached the buffer.
  logic [LANES-1:0]   issue_valid;
  logic [2*LANES-1:0] issue_op;
  logic [LANES-1:0]   staged_valid;
  logic [2*LANES-1:0] staged_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid  <= '0;
      request_valid <= '0;
    end else begin
      staged_valid  <= issue_valid & request_ready;
      request_valid <= staged_valid;
    end
    staged_op  <= issue_op;
    request_op <= staged_op;
  end

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int PORT = i % PORTS;

    // Every lane of a port sees the port's word, and its buffer takes it
    // only with the lane's own request_valid
    assign request_word[48*i +: 48] = port_word[48*PORT +: 48];

    lane_splitter #(.LANE(FIRST_LANE + 5'(i)), .CROSSING_BITS(CROSSING_BITS)) lane (
      .clk, .rst,
      .word_valid(word_valid[i]), .word(word[48*i +: 48]), .word_marked(word_marked[i]),
      .locked(locked[i]), .bx_count, .epoch_open,
      .word_full(word_full[i]), .caught_word(caught_word[48*i +: 48]), .caught_marked(caught_marked[i]),
      .caught_crossing(caught_crossing[CROSSING_BITS*i +: CROSSING_BITS]), .lock_full(lock_full[i]),
      .lock_state(lock_state[i]), .lock_first(lock_first[i]),
      .take_word(grant[i] && !lane_takes_lock[i]), .take_lock(grant[i] && lane_takes_lock[i]),
      .load(s5_valid && s5_lane == LANE_BITS'(i)), .load_first(s5_first),
      .load_rest(s5_steps[STEPS-1:1] & ~s5_first[STEPS-1:1]),
      .load_pulses(s5_pulses),
      .script_idle(script_idle[i]),
      .port_steps(port_steps[6*i +: 6]), .port_grant(port_grant[i]), .port_keep(port_keep[i]),
      .status_step(status_step[i]), .status_grant(status_grant[i]), .status_load(status_load[i]),
      .status_watermark(status_word[33*PORT +: 32]), .status_up(status_word[33*PORT + 32]),
      .request_valid(issue_valid[i]), .request_op(issue_op[2*i +: 2]), .request_ready(request_ready[i]),
      .words_held(words_held[11*i +: 11]),
      .watermark(watermark[32*i +: 32]), .lane_up(lane_up[i]), .busy(busy[i]),
      .counts(counts[6*i +: 6]), .counters_clear, .most_words_held(most_words_held[11*i +: 11])
    );
  end

endmodule
/* verilator lint_on DECLFILENAME */
