// Lane receiver
//
// Four line bits arrive every lane cycle, so a frame spans 30 beats. We test
// the header at all 120 offsets at once, keeping a consecutive-header count
// per offset in distributed RAM addressed by the beat, and lock when exactly
// one offset has seen 32 headers in a row and no other is close behind. Once
// locked, frames are gathered in a shift register, written a codeword a
// cycle into a four-frame store in distributed RAM that the decoder reads in
// the core clock, and announced with a toggle. The sampling point is kept in
// the eye by probing either side of it, once a probe interval that the core
// sets, and back to back after a failed probe. Every half frame sampled
// during a probe is checked codeword by codeword here, and by the header
// that starts or follows it. A bad codeword or header fails the probe and
// sends its frame to the decoder flagged as damaged.
module lane_rx
  import frame_pkg::HEADER, frame_pkg::GENERATOR;
#(
  parameter bit INVERT        = 1'b0,
  parameter int TAP_START     = 0,
  parameter int TAP_HOME      = 42,
  parameter int HUNT_TAPS     = 42,
  parameter int BIT_TAPS      = 83,
  parameter int REACH_MAX     = 24,
  parameter int NUDGE_TAPS    = 12,
  parameter int JUMP_MARGIN   = 12,
  parameter int SEARCH_FRAMES = 24,
  parameter int GAP_FRAMES    = 1,
  parameter int LOSS_FRAMES   = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   rx_bits,
  output logic         delay_load,
  output logic         delay_move,
  output logic         delay_dir,
  input  logic         delay_cflag,

  input  logic [3:0]   read_address,
  output logic [29:0]  read_codewords,
  output logic [1:0]   frame_bank,
  output logic         frame_toggle,
  output logic         frame_first,
  output logic         frame_damaged,
  output logic         locked,

  // The decoder feedback stays on the port list of the hand-over, but the
  // receiver judges its probes by its own codeword check, which is exact and
  // arrives a frame sooner than the feedback, whose frames cannot be told
  // apart from those sampled at the centre.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         fb_toggle,
  input  logic [4:0]   fb_bits,
  input  logic         fb_bad,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         enable,
  input  logic         probe_toggle,
  output logic [31:0]  status
);

  localparam int TAPS       = 128;
  localparam int HALF_BEATS = 15;

  // A beat is coded as {half, beat within the half}, so that the beat half a
  // frame away differs only in the top bit
  localparam logic [4:0] LAST_BEAT = {1'b1, 4'(HALF_BEATS - 1)};

  function automatic logic [4:0] beat_after(input logic [4:0] value);
    if (value[3:0] == 4'(HALF_BEATS - 1))
      return {!value[4], 4'd0};
    return {value[4], value[3:0] + 4'd1};
  endfunction

  function automatic logic [4:0] beat_before(input logic [4:0] value);
    if (value[3:0] == 4'd0)
      return {!value[4], 4'(HALF_BEATS - 1)};
    return {value[4], value[3:0] - 4'd1};
  endfunction

  // Reset copy
  //
  // Each receiver registers its box's copy of the lane reset once more, so
  // the reset's spread over the box's seven receivers has a cycle of its
  // own. keep stops Yosys from merging the copies back into one. The copy
  // is synchronous, so after the lane clock stops and returns the receiver
  // enters reset one edge after its box. The clock stops only with the
  // reference, and the core is then in reset as well.
  logic reset;

  (* keep *)
  always_ff @(posedge clk)
    reset <= rst;

  // Enable
  logic enable_meta;
  logic enable_sync;

  always_ff @(posedge clk) begin
    enable_meta <= enable;
    enable_sync <= enable_meta;
  end

  logic idle;
  assign idle = reset || !enable_sync;

  // Probe interval
  //
  // The core flips probe_toggle once every probe interval, in its own clock.
  // Each change seen after the synchronizer leaves one probe due.
  logic [2:0] probe_toggle_sync;

  always_ff @(posedge clk)
    probe_toggle_sync <= {probe_toggle_sync[1:0], probe_toggle};

  // Input window, oldest bit in window[7]
  logic [3:0] bits_now;
  logic [3:0] bits_last;
  logic [7:0] window;

  always_ff @(posedge clk) begin
    bits_now  <= rx_bits ^ {4{INVERT}};
    bits_last <= bits_now;
  end

  assign window = {bits_last, bits_now};

  // Beat within the frame, counted a cycle ahead so that the compares with
  // it start from flops
  logic [4:0] beat;
  logic [4:0] beat_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat      <= '0;
      beat_next <= 5'd1;
    end else begin
      beat      <= beat_next;
      beat_next <= beat_after(beat_next);
    end
  end

  // Header at the four offsets that start in this window
  logic [3:0] hit;

  always_comb begin
    for (int q = 0; q < 4; q++)
      hit[q] = window[7 - q -: 4] == HEADER;
  end

  // Consecutive-header runs, four 5-bit counts per beat
  //
  // The read is issued a beat ahead and registered, and the write goes back
  // to the current beat, so the two ports never meet on one address. Runs
  // read as zero for the first sweep after idle because the memory has no
  // reset. The counts and thresholds are written as plain logic, because a
  // carry chain for every 5-bit step costs more slices than it saves.
  logic [19:0]     run_memory [32];   // rows 15 and 31 unused
  logic [19:0]     run_read;
  logic [19:0]     run_write;
  logic            runs_valid;
  logic [19:0]     run;
  logic [3:0]      qualify;
  logic [3:0]      rival;
  logic [3:0]      candidate;

  function automatic logic [4:0] run_step(input logic seen, input logic [4:0] count);
    logic [4:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < 5; i++)
      carry[i] = carry[i - 1] && count[i - 1];
    if (!seen)
      return 5'd0;
    return (&count) ? count : count ^ carry;
  endfunction

  // The read register is cleared in the same cycle that clears runs_valid, so
  // it already holds zeros while the runs are invalid
  logic runs_valid_next;

  assign runs_valid_next = !idle && (runs_valid || beat == LAST_BEAT);

  always_ff @(posedge clk) begin
    run_read <= runs_valid_next ? run_memory[beat_next] : '0;
    run_memory[beat] <= run_write;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      run[5*q +: 5]       = run_read[5*q +: 5];
      qualify[q]          = hit[q] && (&run[5*q +: 5]);
      rival[q]            = hit[q] && (run[5*q + 4] || (&run[5*q +: 4]));
      candidate[q]        = |run[5*q + 3 +: 2];
      run_write[5*q +: 5] = run_step(hit[q], run[5*q +: 5]);
    end
  end

  always_ff @(posedge clk)
    runs_valid <= runs_valid_next;

  // Sweep over one frame. We count the offsets that qualify (32 headers in a
  // row) and the rivals (16 or more), saturating at 2, and note whether any
  // offset has a run of 8. Lock needs one qualifying offset and no other
  // rival, because offsets that qualify a frame later would otherwise fall
  // into the next sweep and go unseen. The totals are registered and the
  // decision is taken on the second beat of the next sweep.
  //
  // The four offsets of a beat are reduced to one and several and registered
  // before they are added to the totals, so the header compare and the run
  // read never reach the totals' flops in the same cycle. Without that stage
  // Yosys put the whole tally onto the synchronous reset of `sweep_rivals`,
  // which missed the lane clock inside the receivers' pad boxes.
  //
  // The offset of the first qualifying position is encoded behind its
  // register, from the registered qualify bits. Encoded ahead of it, Yosys
  // turned the priority into synchronous clears that took qualify through a
  // long net to the flops' LSR pins.
  logic       beat_first;
  logic       beat_qualified_any;
  logic       beat_qualified_several;
  logic       beat_rival_any;
  logic       beat_rival_several;
  logic       beat_candidate;
  logic [6:0] beat_offset;
  logic [4:0] offset_beat;
  logic [2:0] offset_qualify;
  logic       beat_last_valid;

  function automatic logic several(input logic [3:0] seen);
    return (seen[0] && seen[1]) || (seen[0] && seen[2]) || (seen[0] && seen[3])
        || (seen[1] && seen[2]) || (seen[1] && seen[3]) || (seen[2] && seen[3]);
  endfunction

  always_ff @(posedge clk) begin
    beat_first             <= beat == 5'd0;
    beat_qualified_any     <= |qualify;
    beat_qualified_several <= several(qualify);
    beat_rival_any         <= |rival;
    beat_rival_several     <= several(rival);
    beat_candidate         <= |candidate;
    offset_beat            <= beat;
    offset_qualify         <= qualify[2:0];
    beat_last_valid        <= runs_valid && beat == LAST_BEAT;
  end

  assign beat_offset[6:2] = offset_beat;
  assign beat_offset[1:0] = offset_qualify[0] ? 2'd0
                          : offset_qualify[1] ? 2'd1
                          : offset_qualify[2] ? 2'd2 : 2'd3;

  logic [1:0] sweep_qualified;
  logic [1:0] sweep_rivals;
  logic [6:0] sweep_offset;
  logic       sweep_candidate;
  logic       sweep_done;

  function automatic logic [1:0] tally(input logic [1:0] earlier, input logic any, input logic many);
    if (earlier == 2'd2 || many || (earlier == 2'd1 && any))
      return 2'd2;
    return (earlier == 2'd1 || any) ? 2'd1 : 2'd0;
  endfunction

  always_ff @(posedge clk) begin
    sweep_qualified <= tally(beat_first ? 2'd0 : sweep_qualified, beat_qualified_any, beat_qualified_several);
    sweep_rivals    <= tally(beat_first ? 2'd0 : sweep_rivals, beat_rival_any, beat_rival_several);
    sweep_candidate <= (!beat_first && sweep_candidate) || beat_candidate;
    if (beat_first || sweep_qualified == 2'd0)
      sweep_offset <= beat_offset;
    sweep_done <= beat_last_valid;
  end

  // Gearbox at the locked offset
  logic [4:0]   lock_beat;
  logic [1:0]   lock_shift;
  logic [3:0]   aligned;
  logic [119:0] gather;
  logic         lock_held;
  logic         capture;
  logic         header_good;

  assign aligned = window[7 - lock_shift -: 4];

  always_ff @(posedge clk)
    gather <= {gather[115:0], aligned};

  // The beat compares are registered a cycle ahead, off the paths into the
  // control state. They lag a change of lock_beat by a cycle, which happens
  // only at lock, when the first capture is skipped anyway, and at a slip,
  // half a frame away from both beats.
  logic at_lock_beat;
  logic at_slip_beat;

  always_ff @(posedge clk)
    at_lock_beat <= beat_next == lock_beat;

  assign capture     = lock_held && at_lock_beat;
  assign header_good = gather[119:116] == HEADER;

  // Delay line steps
  //
  // MOVE is pulsed every other cycle. DIRECTION changes only together with
  // the rising edge of a pulse, so it is stable for a full cycle before the
  // falling edge of MOVE, where the cell samples it. A new request may
  // arrive during the last pulse of the previous one, which turns the delay
  // round after two or more cycles at the far tap.
  //
  // move_idle (no request and no step left) is registered from the next
  // values of step_request and steps_left, because every control event
  // waits for it. A pulse held back by step_hold is still owed, so it keeps
  // move_idle low.
  logic [6:0] tap;
  logic [6:0] steps_left;
  logic       step_up;
  logic       step_request;
  logic       step_request_next;
  logic [6:0] step_count;
  logic       step_request_up;
  logic       move_idle;
  logic       pulse;
  logic       pulse_up;
  logic       step_hold;

  logic [6:0] steps_now;

  assign steps_now = step_request ? step_count : steps_left;
  assign pulse     = !delay_move && !step_hold && steps_now != 7'd0;
  assign pulse_up  = step_request ? step_request_up : step_up;

  always_ff @(posedge clk) begin
    delay_load <= idle;
    move_idle  <= !step_request_next
                  && (idle || steps_now == 7'd0 || (steps_now == 7'd1 && !delay_move) && !step_hold);
    if (idle) begin
      tap        <= 7'(TAP_START);
      steps_left <= '0;
      step_up    <= 1'b0;
      delay_move <= 1'b0;
      delay_dir  <= 1'b0;
    end else begin
      delay_move <= pulse;
      steps_left <= steps_now - 7'(pulse);
      step_up    <= pulse_up;
      if (pulse) begin
        delay_dir <= !pulse_up;
        tap       <= tap + {{6{!pulse_up}}, 1'b1};
      end
    end
  end

  // search_count steps through a shift register sequence instead of
  // counting, because it is only compared with its last value
  function automatic logic [4:0] search_step(input logic [4:0] value);
    return {value[3:0], !(value[4] ^ value[2])};
  endfunction

  function automatic logic [4:0] search_state(input int steps);
    logic [4:0] value = '0;
    for (int i = 0; i < steps; i++)
      value = search_step(value);
    return value;
  endfunction

  localparam logic [4:0] SEARCH_LAST = search_state(SEARCH_FRAMES - 1);

  // Lock, tracking and jump control
  typedef enum logic [1:0] {
    SEARCH,
    TRACK,
    JUMP
  } lane_state_t;

  typedef enum logic [1:0] {
    PROBE_GAP,
    PROBE_OUT,
    PROBE_BACK,
    PROBE_WAIT
  } probe_state_t;

  lane_state_t  state;
  probe_state_t probe_state;
  logic         homing;
  logic         skip;
  logic         first_pending;
  logic         damage_hold;
  logic         damage_tail;
  logic [1:0]   miss_count;
  logic [4:0]   search_count;
  logic [4:0]   verified_up;
  logic [4:0]   verified_down;
  logic         probe_up;
  logic [4:0]   probe_span;
  logic [4:0]   probe_steps;
  logic         nudge_far;
  logic         probe_fail;
  logic         probe_result;
  logic [1:0]   gap_count;
  logic         gap_over;
  logic         probe_due;
  logic [1:0]   probe_passes;
  logic         settled;
  logic         jump_up;
  logic         near_bottom;
  logic         near_top;
  logic [4:0]   lock_beat_last;
  logic [4:0]   slip_beat;
  logic         header_counted;

  // The lane is locked in TRACK and JUMP, and frames are damaged in JUMP.
  // The receiver reads both from the state, so the locked flop drives only
  // its long net to the core.
  assign lock_held   = state != SEARCH;
  assign damage_hold = state == JUMP;

  // With a gap of one frame gap_count stays at zero, and gap_over is made
  // constant so that synthesis can drop the count
  assign gap_over       = GAP_FRAMES == 1 || gap_count == 2'(GAP_FRAMES - 1);
  assign header_counted = capture && !skip && !damage_hold && !damage_tail;
  assign settled        = probe_passes[1];
  assign probe_result   = probe_fail;

  // Codeword check of each half frame
  //
  // The four bits of `aligned` belong to four different codewords of the
  // half that is arriving, so four serial dividers by g(x) see every
  // codeword MSB first and hold a zero remainder after a clean half. The
  // upper half starts on the capture beat and the lower half 15 beats
  // later, and each result is read on the first beat of the next half.
  //
  // Each codeword's zero test is registered from the divider's inputs, so
  // that half_clean leaves flops next to the dividers. The next remainder
  // is zero when the shifted remainder equals the generator term that the
  // step adds.
  logic [31:0] remainder;
  logic [3:0]  codeword_clean;
  logic        half_start;
  logic        half_clean;

  function automatic logic [7:0] divide_step(input logic [7:0] partial, input logic bit_in);
    return {partial[6:0], bit_in} ^ (partial[7] ? GENERATOR[7:0] : 8'h00);
  endfunction

  assign half_start = at_lock_beat || at_slip_beat;
  assign half_clean = &codeword_clean;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      remainder[8*i +: 8] <= divide_step(half_start ? 8'h00 : remainder[8*i +: 8], aligned[i]);
      codeword_clean[i]   <= half_start ? !aligned[i]
                             : {remainder[8*i +: 7], aligned[i]} == (remainder[8*i + 7] ? GENERATOR[7:0] : 8'h00);
    end
  end

  // Halves sampled off the centre tap
  //
  // A half counts as probed when a probe was under way within the eight
  // cycles before any of its bits reached `aligned`. That covers the cycles
  // from the MOVE pulse to the new tap and the IDDRX2F and input registers
  // with room to spare. A probed half with a bad codeword damages its frame.
  // The decoder would correct most of these errors, but a probe that
  // strays into the edge of the eye can put three or more wrong bits into
  // one codeword, which the decoder may turn into a wrong word unmarked.
  //
  // Past the edge the bits arrive one place early or late. A half taken
  // wholly one place off still holds valid codewords, because the bits of
  // its four codewords lie side by side and the code is cyclic. The header
  // on the lock beat then sits one place off, so it fails the upper half
  // after it, held in header_wrong until the slip beat, and the lower half
  // before it, which a shift reaching past the frame's end leaves off too.
  logic       away;
  logic [7:0] away_history;
  logic       half_away;
  logic       half_failed;
  logic       upper_failed;
  logic       header_missing;
  logic       header_wrong;

  assign away           = state == TRACK && (probe_state == PROBE_OUT || probe_state == PROBE_BACK);
  assign header_missing = at_lock_beat && aligned != HEADER;
  assign half_failed    = half_away && (!half_clean || header_wrong || header_missing);

  always_ff @(posedge clk) begin
    away_history <= {away_history[6:0], away};
    half_away    <= (!half_start && half_away) || (|away_history);
    if (at_slip_beat)
      upper_failed <= half_failed;
    if (at_lock_beat)
      header_wrong <= header_missing;
    else if (at_slip_beat)
      header_wrong <= 1'b0;
  end

  // Slow-moving terms, registered off the control paths. Outside a probe the
  // tap is the centre of the eye. A slip is applied half a frame away from
  // the capture beat, so captures stay 29 to 31 cycles apart and the toggle
  // never flips twice in quick succession. A failed probe moves the centre
  // away by NUDGE_TAPS when the other side's last probe passed at least that
  // far, because the eye is known to hold every tap up to there, and by one
  // tap otherwise, so two failing sides cannot hold the centre while the eye
  // drifts over it. NUDGE_TAPS must not exceed JUMP_MARGIN, so the move
  // cannot run off the end of the delay line.
  logic [6:0] room;
  logic [4:0] verified_other;

  // Yosys maps a compare wider than four bits onto a carry chain, which
  // costs three slices here where two LUTs do
  function automatic logic at_least(input logic [6:0] value, input logic [6:0] bound);
    return value[6:4] > bound[6:4] || (value[6:4] == bound[6:4] && value[3:0] >= bound[3:0]);
  endfunction

  assign room           = probe_up ? ~tap : tap;   // 127 - tap
  assign slip_beat      = {!lock_beat_last[4], lock_beat_last[3:0]};
  assign verified_other = probe_up ? verified_down : verified_up;

  always_ff @(posedge clk) begin
    probe_span  <= (room < 7'(REACH_MAX)) ? 5'(room) : 5'(REACH_MAX);
    nudge_far   <= verified_other >= 5'(NUDGE_TAPS);
    near_bottom <= !at_least(tap, 7'(JUMP_MARGIN + 1));
    near_top    <= at_least(tap, 7'(TAPS - 1 - JUMP_MARGIN));
    lock_beat_last <= lock_beat;
    at_slip_beat   <= beat_next == slip_beat;
  end

  // Control events, each true for one cycle
  logic search_tick;
  logic lock_now;
  logic hunt_now;
  logic gap_tick;
  logic jump_now;
  logic probe_now;
  logic back_now;
  logic wait_now;
  logic verdict_now;
  logic nudge_now;
  logic slip_now;
  logic loss_now;

  always_comb begin
    search_tick = state == SEARCH && sweep_done && move_idle && !homing;
    lock_now    = search_tick && sweep_qualified == 2'd1 && sweep_rivals == 2'd1;
    hunt_now    = search_tick && !sweep_candidate && search_count == SEARCH_LAST;
    gap_tick    = state == TRACK && probe_state == PROBE_GAP && sweep_done && move_idle;
    jump_now    = gap_tick && gap_over && (near_bottom || near_top);
    probe_now   = gap_tick && gap_over && !(near_bottom || near_top)
                  && (probe_due || !settled);
    back_now    = state == TRACK && probe_state == PROBE_OUT && move_idle;
    wait_now    = state == TRACK && probe_state == PROBE_BACK && move_idle;
    verdict_now = state == TRACK && probe_state == PROBE_WAIT && !half_away;
    nudge_now   = verdict_now && probe_result;
    slip_now    = state == JUMP && move_idle && at_slip_beat;
    loss_now    = header_counted && !header_good && miss_count == 2'(LOSS_FRAMES - 1);
  end

  // Probe steps kept clear of the mid-frame boundary
  //
  // A shift that starts at the slip beat behind a correct upper half and
  // ends on the frame's last beat passes every check. So we hold back the
  // outward steps of a probe from the third beat after the lock beat up to
  // the slip beat. A step reaches `aligned` 3 to 9 cycles after its pulse
  // is decided, so a probe then crosses the edge at least four beats from
  // the slip beat, and the half that mixes the two taps passes with a wrong
  // word at a chance of about 2^-16 at most. Two cases remain, and each
  // passes only if the shift also ends on the frame's last beat. On a
  // jittered edge the lower half passes one place off only if every sample
  // of the tap held over the slip beat took its own bit before it and the
  // neighbour after it, at most 4^-n for n samples each side whose
  // neighbours differ. And drift can carry the edge across the held tap,
  // at 7.5 ps/us in about one hold of 30 that falls on the edge tap.
  //
  // Steps back towards the centre, and any step at the frame start, need no
  // hold, because a shift that ends anywhere or starts at the frame start
  // leaves a wrong header or a mixed half in the frame concerned. Once a
  // header taken on the way out is missing the probe is past the edge, and
  // the rest of its steps go unheld, so a failing probe stays past the edge
  // for at most one hold longer. The state terms lag by a cycle, which
  // delays only the first step of a return.
  logic [1:0] lock_beat_since;
  logic       beat_window;
  logic       beat_window_next;
  logic       probe_past;

  assign beat_window_next = !at_slip_beat && (beat_window || lock_beat_since[1]);

  always_ff @(posedge clk) begin
    lock_beat_since <= {lock_beat_since[0], at_lock_beat};
    beat_window     <= beat_window_next;
    if (probe_state != PROBE_OUT)
      probe_past <= 1'b0;
    else if (header_missing)
      probe_past <= 1'b1;
    step_hold <= beat_window_next
                 && (probe_now || state == TRACK && probe_state == PROBE_OUT && !probe_past);
  end

  // Delay requests
  //
  // Each state makes only one kind of request, so its size and direction are
  // decoded from the state alone, and only step_request waits for the event.
  // They are read only while step_request is set.
  assign step_request_next = !idle && (homing || hunt_now || jump_now || probe_now || back_now || nudge_now);

  always_ff @(posedge clk) begin
    step_request <= step_request_next;
    if (homing) begin
      step_count      <= 7'(TAP_HOME - TAP_START);
      step_request_up <= 1'b1;
    end else if (state == SEARCH) begin
      step_count      <= 7'(HUNT_TAPS);
      step_request_up <= !tap[6];
    end else if (probe_state == PROBE_GAP && (near_bottom || near_top)) begin
      step_count      <= 7'(BIT_TAPS);
      step_request_up <= near_bottom;
    end else if (probe_state == PROBE_GAP) begin
      step_count      <= 7'(probe_span);
      step_request_up <= probe_up;
    end else begin
      step_count      <= probe_state == PROBE_OUT ? 7'(probe_steps) : nudge_far ? 7'(NUDGE_TAPS) : 7'd1;
      step_request_up <= !probe_up;
    end
    if (probe_now)
      probe_steps <= probe_span;
  end

  // Lane state
  always_ff @(posedge clk) begin
    if (idle) begin
      state       <= SEARCH;
      probe_state <= PROBE_GAP;
      locked      <= 1'b0;
      homing      <= 1'b1;
    end else begin
      homing <= 1'b0;
      if (loss_now) begin
        state       <= SEARCH;
        probe_state <= PROBE_GAP;
        locked      <= 1'b0;
      end else if (lock_now) begin
        state       <= TRACK;
        probe_state <= PROBE_GAP;
        locked      <= 1'b1;
      end else if (jump_now) begin
        state <= JUMP;
      end else if (slip_now) begin
        state       <= TRACK;
        probe_state <= PROBE_GAP;
      end else if (probe_now) begin
        probe_state <= PROBE_OUT;
      end else if (back_now) begin
        probe_state <= PROBE_BACK;
      end else if (wait_now) begin
        probe_state <= PROBE_WAIT;
      end else if (verdict_now) begin
        probe_state <= PROBE_GAP;
      end
    end
  end

  // Search and probe counters
  //
  // A qualifying offset is also a candidate, so the sweep that locks clears
  // search_count, which then stays at zero until the lane searches again.
  // A passing side is verified as far as it reached. A failing side pushes
  // the centre towards the other side, whose verified reach is then spent.
  //
  // The probe counters are held at their start values while the lane is out
  // of TRACK, which keeps the lock and slip decisions off their resets. They
  // are read only in TRACK, and every way into TRACK passes through SEARCH
  // or JUMP, so each TRACK spell starts from those values.
  always_ff @(posedge clk) begin
    if (idle || search_tick && (sweep_candidate || search_count == SEARCH_LAST))
      search_count <= '0;
    else if (search_tick)
      search_count <= search_step(search_count);

    if (idle || state != TRACK || verdict_now)
      gap_count <= '0;
    else if (gap_tick && !gap_over)
      gap_count <= gap_count + 2'd1;

    // Probes follow each other without a pause until both sides have
    // passed since the last lock, slip or nudge, and then once a probe
    // interval. A drifting eye is found by the slow probes, and the fast
    // ones centre it again.
    probe_due <= !idle && (probe_toggle_sync[2] != probe_toggle_sync[1] || (probe_due && !probe_now));

    if (idle || state != TRACK || nudge_now)
      probe_passes <= '0;
    else if (verdict_now && !settled)
      probe_passes <= probe_passes + 2'd1;

    if (probe_now)
      probe_fail <= 1'b0;
    else if (state == TRACK && probe_state != PROBE_GAP && half_start && half_failed)
      probe_fail <= 1'b1;

    if (idle || state == SEARCH)
      probe_up <= 1'b1;
    else if (verdict_now)
      probe_up <= !probe_up;

    if (idle || state != TRACK) begin
      verified_up   <= '0;
      verified_down <= '0;
    end else if (nudge_now) begin
      if (probe_up)
        verified_down <= '0;
      else
        verified_up <= '0;
    end else if (verdict_now) begin
      if (probe_up)
        verified_up <= probe_steps;
      else
        verified_down <= probe_steps;
    end

    if (jump_now)
      jump_up <= near_bottom;
  end

  // Frame offset, with the slip that follows a jump
  //
  // The offset is cleared while the lane is unlocked. lock_now always falls
  // on beat 1 and at_lock_beat lags lock_beat by a cycle, so an old offset at
  // beat 2 would count the cycle after a relock as a capture and spend the
  // skip on it, and the first frame would then be gathered partly under the
  // old shift.
  always_ff @(posedge clk) begin
    if (idle || !lock_held && !lock_now) begin
      lock_beat  <= '0;
      lock_shift <= '0;
    end else if (lock_now) begin
      lock_beat  <= sweep_offset[6:2];
      lock_shift <= sweep_offset[1:0];
    end else if (slip_now) begin
      lock_shift <= jump_up ? lock_shift + 2'd1 : lock_shift - 2'd1;
      if (jump_up && lock_shift == 2'd3)
        lock_beat <= beat_after(lock_beat);
      else if (!jump_up && lock_shift == 2'd0)
        lock_beat <= beat_before(lock_beat);
    end
  end

  // Frame marks and loss of lock, after LOSS_FRAMES captured frames in a row
  // without the header. Frames taken around a jump are not counted.
  //
  // Like the probe counters, skip and first_pending are held set in SEARCH
  // rather than set by lock_now, since nothing reads them before a capture.
  // damage_tail and miss_count need no clear at lock, because every way
  // into SEARCH (idle, or a loss on a capture) leaves them at zero and
  // SEARCH has no capture and no slip.
  always_ff @(posedge clk) begin
    if (idle || state == SEARCH) begin
      skip          <= 1'b1;
      first_pending <= 1'b1;
    end else if (capture) begin
      skip <= 1'b0;
      if (!skip)
        first_pending <= 1'b0;
    end

    if (idle)
      damage_tail <= 1'b0;
    else if (slip_now)
      damage_tail <= 1'b1;
    else if (capture)
      damage_tail <= 1'b0;

    if (idle || loss_now || header_counted && header_good)
      miss_count <= '0;
    else if (header_counted)
      miss_count <= miss_count + 2'd1;
  end

  // Lock losses, kept across idle and shown Gray coded
  logic [7:0] loss_count;
  logic       lock_lost;

  assign lock_lost = !idle && loss_now;

  always_ff @(posedge clk) begin
    if (reset)
      loss_count <= '0;
    else if (lock_lost)
      loss_count <= loss_count + 8'd1;
  end

  // Frame store
  //
  // The four codewords of a half are written on the four cycles after the
  // half is complete, while it shifts on through the gather register, so
  // codeword c of either half is read from the taps 4j + 5c + 4. The store
  // holds four frames, banks 0 and 1 in store_low and banks 2 and 3 in
  // store_high, each addressed {bank[0], codeword}. The decoder reads both
  // asynchronously in the core clock and picks by bank[1] itself. A frame's
  // bank is rewritten four frames later, long after the decoder has read it.
  logic        write_on;
  logic        write_upper;
  logic [1:0]  write_column;
  logic [1:0]  write_bank;
  logic [14:0] write_codeword;
  logic        lower_written;
  logic [14:0] store_low [16];
  logic [14:0] store_high [16];

  initial
    for (int i = 0; i < 16; i++) begin
      store_low[i]  = '0;
      store_high[i] = '0;
    end

  // Write data
  //
  // A four-way multiplexer maps to three LUTs a bit, so the choice is split
  // over two cycles at one LUT each. write_pick is loaded a cycle ahead with
  // the tap of column 0 or 1, one beat back, or with the low column bit for
  // columns 2 and 3, which then picks one of their two taps. column_ahead
  // runs a cycle before write_column for that.
  logic [1:0]  column_ahead;
  logic        half_start_next;
  logic [14:0] write_pick;

  assign half_start_next = beat_next == lock_beat || beat_next == slip_beat;

  always_ff @(posedge clk) begin
    column_ahead <= half_start_next ? 2'd0 : column_ahead + 2'd1;
    for (int j = 0; j < 15; j++)
      write_pick[j] <= column_ahead[1] ? column_ahead[0]
                     : column_ahead[0] ? gather[4*j + 5] : gather[4*j];
  end

  always_comb begin
    for (int j = 0; j < 15; j++)
      write_codeword[j] = !write_column[1] ? write_pick[j]
                        : write_pick[j] ? gather[4*j + 19] : gather[4*j + 14];
  end

  always_ff @(posedge clk) begin
    write_on     <= !reset && (half_start || (write_on && write_column != 2'd3));
    write_column <= column_ahead;
    if (half_start)
      write_upper <= at_slip_beat;
  end

  always_ff @(posedge clk)
    if (write_on && !write_bank[1])
      store_low[{write_bank[0], write_upper, write_column}] <= write_codeword;

  always_ff @(posedge clk)
    if (write_on && write_bank[1])
      store_high[{write_bank[0], write_upper, write_column}] <= write_codeword;

  assign read_codewords = {store_high[read_address], store_low[read_address]};
  assign lower_written = write_on && !write_upper && write_column == 2'd3;

  // Frame hand-over, toggle once the lower half is written
  logic announce;

  always_ff @(posedge clk) begin
    if (idle) begin
      announce      <= 1'b0;
      write_bank    <= '0;
      frame_bank    <= '0;
      frame_toggle  <= 1'b0;
      frame_first   <= 1'b0;
      frame_damaged <= 1'b1;
    end else if (capture && !skip) begin
      announce      <= 1'b1;
      frame_bank    <= write_bank;
      frame_first   <= first_pending;
      frame_damaged <= damage_hold || damage_tail || upper_failed || half_failed;
    end else if (announce && lower_written) begin
      announce     <= 1'b0;
      write_bank   <= write_bank + 2'd1;
      frame_toggle <= !frame_toggle;
    end
  end

  // Status: [6:0] offset, [7] locked, [14:8] tap, [15] delay at an end,
  // [18:16] state, [31:24] lock losses (Gray). A verified reach never
  // exceeds REACH_MAX, and the compare for at least REACH_MAX is the smaller.
  logic [2:0] state_code;
  logic [4:0] lock_number;

  // {half, beat} less half is 15 x half + beat
  assign lock_number = lock_beat - 5'(lock_beat[4]);

  always_comb begin
    if (!enable_sync)
      state_code = 3'd4;
    else if (state == JUMP)
      state_code = 3'd3;
    else if (state == TRACK && verified_up >= 5'(REACH_MAX) && verified_down >= 5'(REACH_MAX))
      state_code = 3'd2;
    else if (state == TRACK)
      state_code = 3'd1;
    else
      state_code = 3'd0;
  end

  always_ff @(posedge clk) begin
    status <= {loss_count ^ (loss_count >> 1), 5'd0, state_code, delay_cflag, tap, lock_held,
               lock_held ? {lock_number, lock_shift} : 7'd0};
  end

endmodule
