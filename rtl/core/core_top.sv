// Core clock domain: 28 lane paths, merger, command encoders and registers
//
// Each lane's frames come over from its lane clock through lane_handover,
// are decoded, split into fragments and buffered, and the merger takes the
// 28 buffers in tag order into the event FIFO. Busy is the OR of the lane
// busy levels and goes out in every command frame.
//
// Crossings from the lane clocks, besides the frame and feedback hand-over
// that lane_handover lists, where the decoders also read the lanes' frame
// stores:
//   lane_locked   two-flop synchronizer, a level
//   lane_status   two-flop synchronizer, quasi-static for register reads;
//                 the lock-loss field is Gray coded in lane_rx
//   lane_enable   register to the lane clocks, quasi-static, synchronized in
//                 lane_rx
//   probe_toggle  flips once a probe interval (at least 250 ns), two-flop
//                 synchronizer in lane_rx
module core_top (
  input  logic              core_clk,
  input  logic              core_rst,

  // Lane receivers
  input  logic [28*2-1:0]   lane_frame_bank,
  input  logic [27:0]       lane_frame_toggle,
  input  logic [27:0]       lane_frame_first,
  input  logic [27:0]       lane_frame_damaged,
  output logic [28*4-1:0]   lane_read_address,
  input  logic [28*30-1:0]  lane_read_codewords,
  input  logic [27:0]       lane_locked,
  input  logic [28*32-1:0]  lane_status,
  output logic [27:0]       lane_enable,
  output logic              probe_toggle,
  output logic [27:0]       lane_fb_toggle,
  output logic [28*5-1:0]   lane_fb_bits,
  output logic [27:0]       lane_fb_bad,

  // Command pairs
  output logic [4*52-1:0]   cmd_frame,
  output logic [3:0]        cmd_toggle,
  output logic              busy,
  output logic              lanes_locked,

  // Event FIFO write side
  output logic              fifo_wr_en,
  output logic [35:0]       fifo_wr_data,
  output logic              fifo_wr_commit,
  input  logic [14:0]       fifo_wr_free,

  // Core register bus
  input  logic              req,
  input  logic              we,
  input  logic [15:0]       addr,
  input  logic [31:0]       wdata,
  output logic              ack,
  output logic              err,
  output logic [31:0]       rdata
);

  localparam int LANES = 28;

  // Slot choice reset
  //
  // The lanes keep their frame slots through core resets, so the slot logic
  // is cleared only in the first cycles after configuration.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_on = '1;
  /* verilator lint_on PROCASSINIT */
  logic       slot_rst;

  always_ff @(posedge core_clk)
    power_on <= {power_on[2:0], 1'b0};

  assign slot_rst = power_on[3];

  // Crossing counter
  logic [31:0] bx_count;
  logic [4:0]  slot_phase;
  logic [3:0]  epoch;

  bx_counter crossings (
    .clk(core_clk), .rst(core_rst), .bx_count, .slot_phase, .epoch
  );

  // Words are taken from crossing 2,305 of each epoch on, after its BX sync
  logic epoch_open;

  always_ff @(posedge core_clk)
    epoch_open <= !core_rst && (epoch_open || bx_count > 32'd2304);

  // Lane state from the lane clocks
  logic [27:0]      locked_meta;
  logic [27:0]      locked;
  logic [28*32-1:0] status_meta;
  logic [28*32-1:0] status;

  always_ff @(posedge core_clk) begin
    locked_meta <= lane_locked;
    locked      <= locked_meta;
    status_meta <= lane_status;
    status      <= status_meta;
  end

  // Lock LED source, one flop for the system side's synchronizer
  always_ff @(posedge core_clk)
    lanes_locked <= &(locked | ~lane_enable);

  // Lane paths
  logic              counters_clear;
  logic [27:0]       head_valid;
  logic [27:0]       head_is_gap;
  logic [28*32-1:0]  head_tag;
  logic [28*32-1:0]  head_gap_end;
  logic [28*48-1:0]  head_word;
  logic [27:0]       head_pop;
  logic [27:0]       hit_valid;
  logic [28*48-1:0]  hit_word;
  logic [27:0]       hit_ready;
  logic [28*32-1:0]  watermark;
  logic [27:0]       lane_up;
  logic [27:0]       drained;
  logic [27:0]       lane_busy;
  logic [28*8-1:0]   lane_counts;
  logic [27:0]       decoder_frame_valid;
  logic [28*2-1:0]   decoder_frame_bank;
  logic [27:0]       decoder_frame_first;
  logic [27:0]       decoder_frame_damaged;
  logic [27:0]       decoder_fb_valid;
  logic [28*5-1:0]   decoder_fb_bits;
  logic [27:0]       decoder_fb_bad;
  logic [14*8-1:0]   table_syndrome;
  logic [14*10-1:0]  table_entry;
  logic [28*11-1:0]  words_held;
  logic [27:0]       head_counted;
  logic [28*11-1:0]  most_words_held;
  logic [28*16-1:0]  slot_status;
  logic [27:0]       lane_word_valid;
  logic [28*48-1:0]  lane_word;
  logic [27:0]       lane_word_marked;
  logic [27:0]       lane_request_valid;
  logic [28*2-1:0]   lane_request_op;
  logic [28*48-1:0]  lane_request_word;
  logic [27:0]       lane_request_ready;
  logic [28*6-1:0]   splitter_counts;
  logic [27:0]       timed_out;
  logic [2*32-1:0]   side_word;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic         frame_valid;
    logic [1:0]   frame_bank;
    logic         frame_first;
    logic         frame_damaged;
    logic         fb_valid;
    logic [4:0]   fb_bits;
    logic         fb_bad;
    logic         request_valid;
    logic [1:0]   request_op;
    logic [47:0]  request_word;
    logic         request_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    lane_handover handover (
      .clk(core_clk), .rst(core_rst), .slot_rst, .slot_phase,
      .lane_frame_bank(lane_frame_bank[2*i +: 2]),
      .lane_frame_toggle(lane_frame_toggle[i]),
      .lane_frame_first(lane_frame_first[i]),
      .lane_frame_damaged(lane_frame_damaged[i]),
      .lane_fb_toggle(lane_fb_toggle[i]),
      .lane_fb_bits(lane_fb_bits[5*i +: 5]),
      .lane_fb_bad(lane_fb_bad[i]),
      .frame_valid, .frame_bank, .frame_first, .frame_damaged,
      .fb_valid, .fb_bits, .fb_bad,
      .slot_status(slot_status[16*i +: 16])
    );

    assign decoder_frame_valid[i]         = frame_valid;
    assign decoder_frame_bank[2*i +: 2]   = frame_bank;
    assign decoder_frame_first[i]         = frame_first;
    assign decoder_frame_damaged[i]       = frame_damaged;
    assign fb_valid                       = decoder_fb_valid[i];
    assign fb_bits                        = decoder_fb_bits[5*i +: 5];
    assign fb_bad                         = decoder_fb_bad[i];
    assign request_valid             = lane_request_valid[i];
    assign request_op                = lane_request_op[2*i +: 2];
    assign request_word              = lane_request_word[48*i +: 48];
    assign lane_request_ready[i]     = request_ready;
    assign lane_counts[8*i+2 +: 6]   = splitter_counts[6*i +: 6];

    // The merger takes the hit count from the header word
    frag_buffer buffer (
      .clk(core_clk), .rst(core_rst),
      .request_valid, .request_op, .request_word, .request_ready,
      .words_held(words_held[11*i +: 11]),
      .head_counted(head_counted[i]),
      .head_valid(head_valid[i]),
      .head_is_gap(head_is_gap[i]),
      .head_tag(head_tag[32*i +: 32]),
      .head_gap_end(head_gap_end[32*i +: 32]),
      .head_word(head_word[48*i +: 48]),
      .head_hits(),
      .head_pop(head_pop[i]),
      .hit_valid(hit_valid[i]),
      .hit_word(hit_word[48*i +: 48]),
      .hit_ready(hit_ready[i]),
      .drained(drained[i])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Splitter engines and the first stage of the lane register read, one of
  // each for the 14 lanes of each side
  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int FIRST = 14 * s;

    // Crossing counter copy
    //
    // The splitter counts crossings with a counter of its own, reset and
    // advanced together with the central one, so that the count does not
    // cross the die from the centre into both engines. keep stops Yosys
    // from merging the two copies.
    logic [31:0] bx_copy;

    (* keep *)
    always_ff @(posedge core_clk)
      if (core_rst)
        bx_copy <= '0;
      else if (slot_phase[0])
        bx_copy <= bx_copy + 32'd1;

`ifndef SYNTHESIS
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
      if (core_rst)
        reset_seen <= 1'b1;
      if (reset_seen && bx_copy != bx_count)
        $error("core_top: side %0d crossing count %0d apart from bx_count %0d", s, bx_copy, bx_count);
    end
`endif

    side_splitter #(.LANES(14), .FIRST_LANE(5'(FIRST))) splitter (
      .clk(core_clk), .rst(core_rst),
      .word_valid(lane_word_valid[FIRST +: 14]),
      .word(lane_word[48*FIRST +: 48*14]),
      .word_marked(lane_word_marked[FIRST +: 14]),
      .locked(locked[FIRST +: 14]), .bx_count(bx_copy), .epoch_open,
      .request_valid(lane_request_valid[FIRST +: 14]),
      .request_op(lane_request_op[2*FIRST +: 2*14]),
      .request_word(lane_request_word[48*FIRST +: 48*14]),
      .request_ready(lane_request_ready[FIRST +: 14]),
      .words_held(words_held[11*FIRST +: 11*14]),
      .head_counted(head_counted[FIRST +: 14]),
      .watermark(watermark[32*FIRST +: 32*14]),
      .lane_up(lane_up[FIRST +: 14]),
      .busy(lane_busy[FIRST +: 14]),
      .counts(splitter_counts[6*FIRST +: 6*14]),
      .counters_clear,
      .most_words_held(most_words_held[11*FIRST +: 11*14])
    );

    side_read #(.LANES(14), .FIRST_LANE(5'(FIRST))) read (
      .clk(core_clk), .req, .lane(addr[9:5]), .offset(addr[3:0]),
      .lane_enable(lane_enable[FIRST +: 14]),
      .lane_status(status[32*FIRST +: 32*14]),
      .lane_timed_out(timed_out[FIRST +: 14]),
      .lane_busy(lane_busy[FIRST +: 14]),
      .lane_up(lane_up[FIRST +: 14]),
      .watermark(watermark[32*FIRST +: 32*14]),
      .words_held(words_held[11*FIRST +: 11*14]),
      .most_words_held(most_words_held[11*FIRST +: 11*14]),
      .slot_status(slot_status[16*FIRST +: 16*14]),
      .word(side_word[32*s +: 32])
    );
  end

  // Decoders, one engine for each lane pair
  //
  // Slow-control bits from the hybrids are not used by this image
  for (genvar p = 0; p < LANES / 2; p++) begin : g_pair
    /* verilator lint_off PINCONNECTEMPTY */
    decoder_pair decoder (
      .clk(core_clk), .rst(core_rst),
      .frame_valid(decoder_frame_valid[2*p +: 2]),
      .frame_bank(decoder_frame_bank[4*p +: 4]),
      .frame_first(decoder_frame_first[2*p +: 2]),
      .frame_damaged(decoder_frame_damaged[2*p +: 2]),
      .read_address(lane_read_address[8*p +: 8]),
      .read_codewords(lane_read_codewords[60*p +: 60]),
      .word_valid(lane_word_valid[2*p +: 2]),
      .word(lane_word[96*p +: 96]),
      .word_sc(),
      .word_marked(lane_word_marked[2*p +: 2]),
      .fb_valid(decoder_fb_valid[2*p +: 2]),
      .fb_bits(decoder_fb_bits[10*p +: 10]),
      .fb_bad(decoder_fb_bad[2*p +: 2]),
      .count_corrected({lane_counts[8*(2*p+1)], lane_counts[8*(2*p)]}),
      .count_uncorrectable({lane_counts[8*(2*p+1)+1], lane_counts[8*(2*p)+1]}),
      .table_syndrome(table_syndrome[8*p +: 8]),
      .table_entry(table_entry[10*p +: 10])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Syndrome tables, one for two pairs on one side and one for the side's
  // seventh pair alone
  for (genvar t = 0; t < 8; t++) begin : g_table
    localparam int FIRST = 7 * (t / 4) + 2 * (t % 4);

    if (t % 4 == 3) begin : single
      /* verilator lint_off PINCONNECTEMPTY */
      syndrome_table table_pair (
        .clk(core_clk),
        .syndrome_a(table_syndrome[8*FIRST +: 8]), .syndrome_b(8'd0),
        .entry_a(table_entry[10*FIRST +: 10]), .entry_b()
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end else begin : double
      syndrome_table table_pair (
        .clk(core_clk),
        .syndrome_a(table_syndrome[8*FIRST +: 8]), .syndrome_b(table_syndrome[8*(FIRST+1) +: 8]),
        .entry_a(table_entry[10*FIRST +: 10]), .entry_b(table_entry[10*(FIRST+1) +: 10])
      );
    end
  end

  // Lane counters
  logic [7:0]  counter_address;
  logic [31:0] counter_data;

  counter_bank counters (
    .clk(core_clk), .rst(core_rst), .clear(counters_clear),
    .lane_counts, .read_address(counter_address), .read_data(counter_data)
  );

  // Busy
  always_ff @(posedge core_clk)
    busy <= !core_rst && lane_busy != '0;

  // Merger
  logic        merger_enable;
  logic [31:0] stall_limit;
  logic [31:0] last_tag;
  logic [31:0] events;
  logic [31:0] late_drops;
  logic [31:0] stall_timeouts;
  logic        fifo_short;

  merger #(.FREE_BITS(15)) merge (
    .clk(core_clk), .rst(core_rst),
    .head_valid, .head_is_gap, .head_tag, .head_gap_end, .head_word, .head_pop,
    .hit_valid, .hit_word, .hit_ready,
    .watermark, .lane_up, .drained,
    .evf_wr_en(fifo_wr_en), .evf_wr_data(fifo_wr_data), .evf_wr_commit(fifo_wr_commit),
    .evf_wr_free(fifo_wr_free),
    .enable(merger_enable), .stall_limit, .epoch, .counters_clear,
    .last_tag, .events, .late_drops, .stall_timeouts, .timed_out, .fifo_short
  );

  // Command encoders
  logic [3:0]     cmd_write;
  logic [1:0]     cmd_addr;
  logic [31:0]    cmd_wdata;
  logic [4*32-1:0] cmd_rdata;

  for (genvar c = 0; c < 4; c++) begin : g_command
    cmd_encoder encoder (
      .core_clk, .core_rst, .slot_rst,
      .bx_count(bx_count[15:0]), .busy,
      .reg_write(cmd_write[c]), .reg_addr(cmd_addr), .reg_wdata(cmd_wdata),
      .reg_rdata(cmd_rdata[32*c +: 32]),
      .scrambled(cmd_frame[52*c +: 52]),
      .frame_toggle(cmd_toggle[c])
    );
  end

  // Registers
  core_regs registers (
    .clk(core_clk), .rst(core_rst), .config_rst(slot_rst),
    .req, .we, .addr, .wdata, .ack, .err, .rdata,
    .bx_count, .epoch, .busy, .fifo_short, .fifo_free(fifo_wr_free),
    .lane_busy, .lane_up, .lane_timed_out(timed_out),
    .last_tag, .events, .late_drops, .stall_timeouts,
    .merger_enable, .counters_clear, .stall_limit,
    .cmd_write, .cmd_addr, .cmd_wdata, .cmd_rdata,
    .lane_enable, .probe_toggle, .side_word,
    .counter_address, .counter_data
  );

endmodule
