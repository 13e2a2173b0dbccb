// Lane receiver and hand-over under a C++ line and decoder model
module lane_tb #(
  parameter bit INVERT = 1'b0
) (
  input  logic         lane_clk,
  input  logic         lane_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         slot_rst,
  input  logic         enable,
  input  logic         reg_req,
  input  logic [15:0]  probe_interval,
  output logic         reg_ack,

  input  logic [3:0]   rx_bits,
  output logic         delay_load,
  output logic         delay_move,
  output logic         delay_dir,
  input  logic         delay_cflag,

  output logic         locked,
  output logic [31:0]  status,

  output logic [4:0]   slot_phase,
  output logic         frame_valid,
  output logic [119:0] frame_cw,
  output logic         frame_first,
  output logic         frame_damaged,
  input  logic         fb_valid,
  input  logic [4:0]   fb_bits,
  input  logic         fb_bad,
  output logic [15:0]  slot_status,
  output logic         store_overrun,
  output logic         early_mismatch,
  output logic         probing
);

  logic [3:0]   read_address;
  logic [29:0]  read_codewords;
  logic [1:0]   lane_frame_bank;
  logic         lane_frame_toggle;
  logic         lane_frame_first;
  logic         lane_frame_damaged;
  logic         lane_fb_toggle;
  logic [4:0]   lane_fb_bits;
  logic         lane_fb_bad;

  lane_rx #(
    .INVERT (INVERT)
  ) receiver (
    .clk           (lane_clk),
    .rst           (lane_rst),
    .rx_bits       (rx_bits),
    .delay_load    (delay_load),
    .delay_move    (delay_move),
    .delay_dir     (delay_dir),
    .delay_cflag   (delay_cflag),
    .read_address  (read_address),
    .read_codewords(read_codewords),
    .frame_bank    (lane_frame_bank),
    .frame_toggle  (lane_frame_toggle),
    .frame_first   (lane_frame_first),
    .frame_damaged (lane_frame_damaged),
    .locked        (locked),
    .fb_toggle     (lane_fb_toggle),
    .fb_bits       (lane_fb_bits),
    .fb_bad        (lane_fb_bad),
    .enable        (enable),
    .probe_toggle  (probe_toggle),
    .status        (status)
  );

  // Sampling point off the centre for a probe
  assign probing = receiver.away;

  // Probe interval register and timer of the core, written over its bus
  logic probe_toggle;

  /* verilator lint_off PINCONNECTEMPTY */
  core_regs registers (
    .clk(core_clk), .rst(core_rst), .config_rst(slot_rst),
    .req(reg_req), .we(1'b1), .addr(16'h100E), .wdata({16'd0, probe_interval}),
    .ack(reg_ack), .err(), .rdata(),
    .bx_count('0), .epoch('0), .busy(1'b0), .fifo_short(1'b0), .fifo_free('0),
    .lane_busy('0), .lane_up('0), .lane_timed_out('0), .last_tag('0), .events('0),
    .late_drops('0), .stall_timeouts('0), .merger_enable(), .counters_clear(), .stall_limit(),
    .cmd_write(), .cmd_addr(), .cmd_wdata(), .cmd_rdata('0),
    .lane_enable(), .probe_toggle, .side_word('0),
    .counter_address(), .counter_data('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Frame slots as the core counts them
  always_ff @(posedge core_clk) begin
    if (core_rst)
      slot_phase <= '0;
    else
      slot_phase <= (slot_phase == 5'd19) ? 5'd0 : slot_phase + 5'd1;
  end

  lane_handover handover (
    .clk                (core_clk),
    .rst                (core_rst),
    .slot_rst           (slot_rst),
    .slot_phase         (slot_phase),
    .lane_frame_bank    (lane_frame_bank),
    .lane_frame_toggle  (lane_frame_toggle),
    .lane_frame_first   (lane_frame_first),
    .lane_frame_damaged (lane_frame_damaged),
    .lane_fb_toggle     (lane_fb_toggle),
    .lane_fb_bits       (lane_fb_bits),
    .lane_fb_bad        (lane_fb_bad),
    .frame_valid        (released),
    .frame_bank         (released_bank),
    .frame_first        (released_first),
    .frame_damaged      (released_damaged),
    .fb_valid           (fb_valid),
    .fb_bits            (fb_bits),
    .fb_bad             (fb_bad),
    .slot_status        (slot_status)
  );

  // Read each released frame out of the lane's store as the decoder does,
  // one codeword a cycle, and present it whole
  logic       released;
  logic [1:0] released_bank;
  logic       released_first;
  logic       released_damaged;
  logic [1:0] bank;
  logic [3:0] step;

  assign read_address = {bank[0], step[2:0]};

  always_ff @(posedge core_clk) begin
    frame_valid <= 1'b0;
    if (core_rst) begin
      step <= 4'd8;
    end else if (released) begin
      bank          <= released_bank;
      step          <= '0;
      frame_first   <= released_first;
      frame_damaged <= released_damaged;
    end else if (step != 4'd8) begin
      frame_cw[15*step[2:0] +: 15] <= bank[1] ? read_codewords[29:15] : read_codewords[14:0];
      step        <= step + 4'd1;
      frame_valid <= step == 4'd7;
    end
  end

  // Frame store lifetime
  //
  // A decoder may read a frame up to 450 ns (54 lane cycles) after its
  // toggle, so the receiver must not write into an announced bank sooner.
  logic [6:0] since_toggle [4];

  initial begin
    store_overrun = 1'b0;
    for (int b = 0; b < 4; b++)
      since_toggle[b] = '1;
  end

  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < 4; b++)
      if (since_toggle[b] != '1)
        since_toggle[b] <= since_toggle[b] + 7'd1;
    if (!receiver.idle && receiver.announce && receiver.lower_written)
      since_toggle[receiver.write_bank] <= '0;
    if (receiver.write_on && since_toggle[receiver.write_bank] < 7'd54)
      store_overrun <= 1'b1;
  end

  // Decisions registered ahead
  //
  // Each must equal the term it replaced, from the first cycle after the
  // receiver's first reset. The probe counters must start every TRACK spell
  // from zero. After a lock the probe side must be up, the frame marks set
  // for the skipped first capture and the miss count clear. While the lane
  // is locked, damage_hold must follow the flop it replaced, which was set
  // by a jump and cleared by the slip. The state codes are repeated here
  // because Verilator cannot reach the receiver's enum items through the
  // hierarchy in a parameterized build. The beat offset is encoded behind its
  // register and must equal the offset registered from qualify.
  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] TRACK  = 2'd1;

  logic       reset_seen;
  logic       state_was_track;
  logic       state_was_search;
  logic       jump_damage;
  logic [6:0] offset_direct;
  logic [5:0] early_fault;

  initial begin
    reset_seen     = 1'b0;
    early_mismatch = 1'b0;
  end

  always_comb begin
    early_fault[0] = receiver.move_idle != (!receiver.step_request && receiver.steps_left == 7'd0);
    early_fault[1] = receiver.half_clean != (receiver.remainder == '0);
    early_fault[2] = receiver.lock_held != receiver.locked;
    early_fault[3] = receiver.state == TRACK && !state_was_track
                     && (receiver.verified_up != '0 || receiver.verified_down != '0
                         || receiver.probe_passes != '0 || receiver.gap_count != '0
                         || state_was_search && (!receiver.probe_up || !receiver.skip
                             || !receiver.first_pending || receiver.damage_tail
                             || receiver.miss_count != '0));
    early_fault[4] = receiver.lock_held && receiver.damage_hold != jump_damage;
    early_fault[5] = receiver.beat_offset != offset_direct;
  end

  always_ff @(posedge lane_clk) begin
    reset_seen       <= reset_seen || receiver.reset;
    state_was_track  <= receiver.state == TRACK;
    state_was_search <= receiver.state == SEARCH;
    if (receiver.idle || receiver.lock_now || receiver.slip_now)
      jump_damage <= 1'b0;
    else if (receiver.jump_now)
      jump_damage <= 1'b1;
    if (receiver.qualify[0])
      offset_direct <= {receiver.beat, 2'd0};
    else if (receiver.qualify[1])
      offset_direct <= {receiver.beat, 2'd1};
    else if (receiver.qualify[2])
      offset_direct <= {receiver.beat, 2'd2};
    else
      offset_direct <= {receiver.beat, 2'd3};
    if (reset_seen && early_fault != '0 && !early_mismatch) begin
      $display("FAIL  lane_rx decision taken ahead differs from its direct term (%b)", early_fault);
      early_mismatch <= 1'b1;
    end
  end

endmodule
