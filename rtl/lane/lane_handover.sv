// Lane frame hand-over into the core clock
//
// Each frame from the lane clock is announced by its toggle and released to
// the decoder when slot_phase reaches the lane's release phase. The frame
// itself stays in the lane's frame store, and only its bank and flags are
// captured here. The release phase is set half a frame after the arrival
// phase measured on the first frame, and kept as long as later arrivals stay
// within a quarter frame of that measurement, so every frame keeps the same
// slot across relocks and core resets. The decoder feedback goes back the
// other way.
//
// Crossings
//
//   lane_frame_toggle  lane to core, two-flop synchronizer (toggle_meta,
//                      toggle_sync), edge against toggle_seen.
//   lane_frame_bank, lane_frame_first, lane_frame_damaged
//                      lane to core, holding register in lane_rx, loaded
//                      four lane cycles (33.3 ns) before the toggle flips and
//                      held for at least 25 lane cycles after it. They are
//                      captured on the cycle after the edge leaves the
//                      synchronizer, at least one core cycle after
//                      toggle_meta sampled the new toggle. Bound: every bit
//                      must reach its hold register within 45 ns of its
//                      launch edge (33.3 ns toggle lead plus one 12.5 ns core
//                      cycle, less setup).
//   lane frame store   lane to core, distributed RAM in lane_rx, whose last
//                      write of a frame shares its edge with the toggle. The
//                      decoder reads the first codeword at least eight core
//                      cycles after toggle_meta sampled the toggle (the
//                      synchronizer, a release latency of at least five and
//                      the engine's issue), and the last at most 450 ns after
//                      the toggle. The bank is not written again until 808 ns
//                      after the toggle. Bound: every write must reach the
//                      decoder's codeword register within 100 ns of its lane
//                      clock edge. A good frame held back for the release
//                      spacing still leaves within 16 cycles of its
//                      arrival. A flagged frame can be released sooner or
//                      later, but its word is marked whatever the decoder
//                      reads.
//   lane_fb_toggle     core to lane, two-flop synchronizer in lane_rx.
//   lane_fb_bits, lane_fb_bad
//                      core to lane, holding register loaded a core cycle
//                      (12.5 ns) before lane_fb_toggle flips and held for at
//                      least 19 core cycles. Bound: every bit must reach its
//                      lane_rx reader within 20 ns of its launch edge.
module lane_handover (
  input  logic         clk,
  input  logic         rst,
  input  logic         slot_rst,
  input  logic [4:0]   slot_phase,

  input  logic [1:0]   lane_frame_bank,
  input  logic         lane_frame_toggle,
  input  logic         lane_frame_first,
  input  logic         lane_frame_damaged,
  output logic         lane_fb_toggle,
  output logic [4:0]   lane_fb_bits,
  output logic         lane_fb_bad,

  output logic         frame_valid,
  output logic [1:0]   frame_bank,
  output logic         frame_first,
  output logic         frame_damaged,
  input  logic         fb_valid,
  input  logic [4:0]   fb_bits,
  input  logic         fb_bad,

  output logic [15:0]  slot_status
);

  localparam int SLOT_CYCLES     = 20;
  localparam int HALF_SLOT       = SLOT_CYCLES / 2;
  localparam int SLOT_WINDOW     = 5;
  localparam int RELEASE_SPACING = 17;

  // Frame toggle
  logic toggle_meta;
  logic toggle_sync;
  logic toggle_seen;
  logic arrival;

  always_ff @(posedge clk) begin
    toggle_meta <= lane_frame_toggle;
    toggle_sync <= toggle_meta;
    toggle_seen <= toggle_sync;
  end

  assign arrival = !rst && (toggle_sync ^ toggle_seen);

  // Capture
  logic [1:0] hold_bank;
  logic       hold_first;
  logic       hold_damaged;

  always_ff @(posedge clk) begin
    if (arrival) begin
      hold_bank    <= lane_frame_bank;
      hold_first   <= lane_frame_first;
      hold_damaged <= lane_frame_damaged;
    end
  end

  // Local phase counter
  //
  // Each lane counts its own copy of slot_phase, with the same reset and
  // wrap. With the shared counter, Yosys merged the identical phase logic
  // of all 28 lanes, and its paths crossed the die twice in one cycle.
  logic [4:0] phase;

  always_ff @(posedge clk)
    if (rst)
      phase <= '0;
    else
      phase <= phase == 5'(SLOT_CYCLES - 1) ? 5'd0 : phase + 5'd1;

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */ logic reset_seen = 1'b0; /* verilator lint_on PROCASSINIT */

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen && phase != slot_phase)
      $error("lane_handover: local phase %0d differs from slot_phase %0d", phase, slot_phase);
`endif

  // Slot decision
  //
  // Arrivals move by a cycle with the synchronizer, and by a cycle or two
  // with bit slips, so a quarter frame of tolerance never re-decides in
  // normal operation. A core reset restarts the phase at an arbitrary point,
  // which the window check catches. Flagged frames take no part, because a
  // lane reset flips the toggle once with a flagged frame at any phase.
  logic       decided;
  logic [4:0] decided_phase;
  logic [4:0] release_phase;
  logic [4:0] arrival_phase;
  logic [5:0] drift;
  logic       moved;

  // The drift modulo the slot is outside the window exactly when the plain
  // difference is, in either direction, so moved is looked up from the
  // difference without the modulo step
  function automatic logic [63:0] moved_table();
    logic [63:0] table_bits = '0;
    for (int difference = -(SLOT_CYCLES - 1); difference < SLOT_CYCLES; difference++) begin
      int size = difference < 0 ? -difference : difference;
      table_bits[(difference + 64) % 64] = size > SLOT_WINDOW && size < SLOT_CYCLES - SLOT_WINDOW;
    end
    return table_bits;
  endfunction

  localparam logic [63:0] MOVED = moved_table();

  always_comb begin
    drift = {1'b0, phase} - {1'b0, decided_phase};
    moved = MOVED[drift];
  end

  always_ff @(posedge clk) begin
    if (slot_rst) begin
      decided       <= 1'b0;
      decided_phase <= '0;
      release_phase <= '0;
    end else if (arrival && !lane_frame_damaged && (!decided || moved)) begin
      decided       <= 1'b1;
      decided_phase <= phase;
      release_phase <= (phase >= 5'(HALF_SLOT)) ? phase - 5'(HALF_SLOT)
                                                : phase + 5'(HALF_SLOT);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_rst)
      arrival_phase <= '0;
    else if (arrival)
      arrival_phase <= phase;
  end

  // Release
  //
  // The decoder pair needs a lane's frames at least RELEASE_SPACING cycles
  // apart. A new decision can move the release phase up to nine cycles
  // earlier, right after a flagged frame left at the old phase (at the
  // first decision, or after a core reset). A frame that reaches its phase
  // too soon after the last release waits, by up to six cycles, and the
  // next ones close up on the new phase three cycles a frame.
  //
  // Before a new decision a frame can also arrive exactly at the release
  // phase. The waiting frame then leaves in that cycle, with its bank and
  // flags taken from the hold registers before the new frame overwrites
  // them, so the decoder still sees every frame.
  //
  // since_release steps through a shift register sequence instead of
  // counting, because it is only compared with RELEASE_SPACING. The
  // sequence starts as many steps before that value as a count would.
  logic       pending;
  logic       due;
  logic       release_now;
  logic [4:0] since_release;

  function automatic logic [4:0] release_step(input logic [4:0] value);
    return {value[3:0], !(value[4] ^ value[2])};
  endfunction

  function automatic logic [4:0] release_start();
    logic [4:0] value = 5'(RELEASE_SPACING);
    for (int i = 1; i < RELEASE_SPACING; i++)
      value = {!(value[0] ^ value[3]), value[4:1]};
    return value;
  endfunction

  localparam logic [4:0] RELEASE_START = release_start();

  assign release_now = pending && (due || phase == release_phase) && since_release == 5'(RELEASE_SPACING);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      due           <= 1'b0;
      frame_valid   <= 1'b0;
      since_release <= 5'(RELEASE_SPACING);
    end else begin
      frame_valid <= release_now;
      if (release_now)
        since_release <= RELEASE_START;
      else if (since_release != 5'(RELEASE_SPACING))
        since_release <= release_step(since_release);

      if (arrival) begin
        pending <= 1'b1;
        due     <= 1'b0;
      end else if (release_now) begin
        pending <= 1'b0;
        due     <= 1'b0;
      end else if (pending && phase == release_phase) begin
        due <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (release_now) begin
      frame_bank    <= hold_bank;
      frame_first   <= hold_first;
      frame_damaged <= hold_damaged;
    end

  // Decoder feedback, toggle one cycle after the data
  //
  // The toggle and the bits it announces are never reset, because the lane
  // side is not reached by the core reset. The reset only stops them.
  /* verilator lint_off PROCASSINIT */
  initial begin
    lane_fb_toggle = 1'b0;
    lane_fb_bits   = '0;
    lane_fb_bad    = 1'b0;
  end
  /* verilator lint_on PROCASSINIT */
  logic fb_due;

  always_ff @(posedge clk)
    if (rst)
      fb_due <= 1'b0;
    else
      fb_due <= fb_valid;

  always_ff @(posedge clk)
    if (!rst && fb_valid) begin
      lane_fb_bits <= fb_bits;
      lane_fb_bad  <= fb_bad;
    end

  always_ff @(posedge clk)
    if (!rst && fb_due)
      lane_fb_toggle <= !lane_fb_toggle;

  // Status: [4:0] last arrival phase, [9:5] decided arrival phase,
  // [14:10] release phase, [15] decided
  assign slot_status = {decided, release_phase, decided_phase, arrival_phase};

endmodule
