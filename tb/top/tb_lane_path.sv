// Lane path alone: PHY models, lane receivers, hand-over and decoders, for testbench bring-up

module tb_lane_path (
    input  logic [27:0] lane_pad,
    output logic [1:0]  fwd_clk_pad,
    input  logic        ref_clk_pad,
    input  logic        osc_clk_pad
);

  logic eclk_left, eclk_right, lane_clk_left, lane_clk_right, core_clk, bx_clk;
  logic ref_locked, ref_heartbeat, sys_clk, sys_clk_90, sys_locked;

  daq_clocking clocks (
    .ref_clk_pad, .osc_clk_pad,
    .ref_pll_reset   (1'b0),
    .eclk_stop_left  (1'b0),
    .eclk_stop_right (1'b0),
    .div_reset_left  (!ref_locked),
    .div_reset_right (!ref_locked),
    .eclk_left, .eclk_right, .lane_clk_left, .lane_clk_right, .core_clk, .bx_clk,
    .ref_locked, .ref_heartbeat, .sys_clk, .sys_clk_90, .sys_locked
  );

  fwd_clk_phy forward_left  (.pad(fwd_clk_pad[0]), .bx_clk);
  fwd_clk_phy forward_right (.pad(fwd_clk_pad[1]), .bx_clk);

  // Resets held for 64 cycles after the clocks start
  logic [6:0] lane_count_left = '0, lane_count_right = '0, core_count = '0;
  logic       lane_rst_left, lane_rst_right, core_rst;

  always @(posedge lane_clk_left)  if (!lane_count_left[6])  lane_count_left  <= lane_count_left + 7'd1;
  always @(posedge lane_clk_right) if (!lane_count_right[6]) lane_count_right <= lane_count_right + 7'd1;
  always @(posedge core_clk)       if (!core_count[6])       core_count       <= core_count + 7'd1;

  assign lane_rst_left  = !lane_count_left[6];
  assign lane_rst_right = !lane_count_right[6];
  assign core_rst       = !core_count[6];

  logic [31:0] bx_count;
  logic [4:0]  slot_phase;
  logic [3:0]  epoch;

  bx_counter counter (.clk(core_clk), .rst(core_rst), .bx_count, .slot_phase, .epoch);

  // Probes on every frame, the most the receivers make
  logic probe_toggle = 1'b0;

  always @(posedge core_clk) if (slot_phase == 5'd0) probe_toggle <= !probe_toggle;

  logic [28*2-1:0]  frame_bank;
  logic [27:0]      frame_valid, frame_first, frame_damaged;
  logic [27:0]      fb_valid, fb_bad;
  logic [28*5-1:0]  fb_bits;
  logic [28*4-1:0]  read_address;
  logic [28*30-1:0] read_codewords;

  for (genvar i = 0; i < 28; i++) begin : g_lane
    localparam bit LEFT = i < 14;
    localparam bit INVERT = i == 5 || i == 18 || i == 27;

    logic         eclk, sclk, rst;
    logic         delay_load, delay_move, delay_dir, delay_cflag;
    logic [3:0]   rx_bits;
    logic [1:0]   lane_frame_bank;
    logic         lane_frame_toggle, lane_frame_first, lane_frame_damaged, locked;
    logic         lane_fb_toggle, lane_fb_bad;
    logic [4:0]   lane_fb_bits;
    logic [31:0]  status;
    logic [15:0]  slot_status;

    assign eclk = LEFT ? eclk_left : eclk_right;
    assign sclk = LEFT ? lane_clk_left : lane_clk_right;
    assign rst  = LEFT ? lane_rst_left : lane_rst_right;

    lane_phy phy (
      .pad(lane_pad[i]), .eclk, .sclk, .rst,
      .delay_load, .delay_move, .delay_dir, .delay_cflag, .rx_bits
    );

    lane_rx #(.INVERT(INVERT)) receiver (
      .clk(sclk), .rst, .rx_bits,
      .delay_load, .delay_move, .delay_dir, .delay_cflag,
      .read_address(read_address[4*i +: 4]), .read_codewords(read_codewords[30*i +: 30]),
      .frame_bank(lane_frame_bank), .frame_toggle(lane_frame_toggle), .frame_first(lane_frame_first),
      .frame_damaged(lane_frame_damaged), .locked,
      .fb_toggle(lane_fb_toggle), .fb_bits(lane_fb_bits), .fb_bad(lane_fb_bad),
      .enable(1'b1), .probe_toggle, .status
    );

    lane_handover handover (
      .clk(core_clk), .rst(core_rst), .slot_rst(core_rst), .slot_phase,
      .lane_frame_bank, .lane_frame_toggle, .lane_frame_first, .lane_frame_damaged,
      .lane_fb_toggle, .lane_fb_bits, .lane_fb_bad,
      .frame_valid(frame_valid[i]), .frame_bank(frame_bank[2*i +: 2]),
      .frame_first(frame_first[i]), .frame_damaged(frame_damaged[i]),
      .fb_valid(fb_valid[i]), .fb_bits(fb_bits[5*i +: 5]), .fb_bad(fb_bad[i]), .slot_status
    );
  end

  // Decoders as the core places them, a pair on each table
  for (genvar p = 0; p < 14; p++) begin : g_pair
    logic [7:0] syndrome;
    logic [9:0] entry;

    /* verilator lint_off PINCONNECTEMPTY */
    decoder_pair decoder (
      .clk(core_clk), .rst(core_rst),
      .frame_valid(frame_valid[2*p +: 2]), .frame_bank(frame_bank[4*p +: 4]),
      .frame_first(frame_first[2*p +: 2]), .frame_damaged(frame_damaged[2*p +: 2]),
      .read_address(read_address[8*p +: 8]), .read_codewords(read_codewords[60*p +: 60]),
      .word_valid(), .word(), .word_sc(), .word_marked(),
      .fb_valid(fb_valid[2*p +: 2]), .fb_bits(fb_bits[10*p +: 10]), .fb_bad(fb_bad[2*p +: 2]),
      .count_corrected(), .count_uncorrectable(),
      .table_syndrome(syndrome), .table_entry(entry)
    );

    syndrome_table lookup (
      .clk(core_clk), .syndrome_a(syndrome), .syndrome_b(8'd0), .entry_a(entry), .entry_b()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
