// Core registers
//
// Every access answers four cycles after req, and a read in the lane block
// five. A lane read selects the lane and then the register offset in
// side_read beside each side, on selects of its own, then between the two
// sides and the block (core, command, lane or counter bank) here, each
// stage registered. The eight counting lane registers are read from the counter
// bank, which answers two cycles after its address. An address outside the
// map answers err.
module core_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              config_rst,

  // Core bus
  input  logic              req,
  input  logic              we,
  input  logic [15:0]       addr,
  input  logic [31:0]       wdata,
  output logic              ack,
  output logic              err,
  output logic [31:0]       rdata,

  // Core block
  input  logic [31:0]       bx_count,
  input  logic [3:0]        epoch,
  input  logic              busy,
  input  logic              fifo_short,
  input  logic [14:0]       fifo_free,
  input  logic [27:0]       lane_busy,
  input  logic [27:0]       lane_up,
  input  logic [27:0]       lane_timed_out,
  input  logic [31:0]       last_tag,
  input  logic [31:0]       events,
  input  logic [31:0]       late_drops,
  input  logic [31:0]       stall_timeouts,
  output logic              merger_enable,
  output logic              counters_clear,
  output logic [31:0]       stall_limit,

  // Command pairs
  output logic [3:0]        cmd_write,
  output logic [1:0]        cmd_addr,
  output logic [31:0]       cmd_wdata,
  input  logic [4*32-1:0]   cmd_rdata,

  // Lanes
  output logic [27:0]       lane_enable,
  output logic              probe_toggle,
  input  logic [2*32-1:0]   side_word,

  // Counter bank
  output logic [7:0]        counter_address,
  input  logic [31:0]       counter_data
);

  localparam int LANES = 28;

  localparam logic [31:0] STALL_DEFAULT = 32'd80000;
  localparam logic [15:0] PROBE_DEFAULT = 16'd8000;

  // Request
  //
  // addr, we and wdata hold from req until the answer, so they are used as
  // they stand. The read multiplexers are AND-ORs on one-hot selects decoded
  // into flops (the lane select in side_read), which synthesis maps at about
  // half the size of a multiplexer on the binary address.
  logic        access;
  logic [14:0] core_hot;
  logic [3:0]  pair_hot;
  logic        lane_read;

  always_ff @(posedge clk) begin
    access <= req && !rst;
    if (req) begin
      for (int r = 0; r < 15; r++)
        core_hot[r] <= addr[15:4] == 12'h100 && addr[3:0] == 4'(r);
      for (int c = 0; c < 4; c++)
        pair_hot[c] <= addr[15:6] == 10'b0001_0001_00 && addr[5:4] == 2'(c);
      lane_read <= addr[15:10] == 6'b001000;
    end
  end

  // Decode
  logic       in_core;
  logic       in_command;
  logic       in_lanes;
  logic [1:0] pair;
  logic [4:0] lane;
  logic [3:0] offset;
  logic       known;

  assign in_core    = addr[15:4] == 12'h100 && addr[3:0] <= 4'hE;
  assign in_command = addr[15:6] == 10'b0001_0001_00 && addr[3:2] == 2'b00;
  assign in_lanes   = addr[15:10] == 6'b001000 && addr[9:5] < 5'(LANES) && addr[4:0] < 5'd15;
  assign pair       = addr[5:4];
  assign lane       = addr[9:5];
  assign offset     = addr[3:0];
  assign known      = in_core || in_command || in_lanes;

  // Counter bank kinds of lane registers +3 to +9 and +13
  logic       counting;
  logic [2:0] kind;

  always_comb begin
    counting = in_lanes;
    case (offset)
      4'd3:    kind = 3'd0;
      4'd4:    kind = 3'd1;
      4'd5:    kind = 3'd2;
      4'd6:    kind = 3'd3;
      4'd7:    kind = 3'd4;
      4'd8:    kind = 3'd5;
      4'd9:    kind = 3'd6;
      4'd13:   kind = 3'd7;
      default: begin
        kind     = 3'd0;
        counting = 1'b0;
      end
    endcase
  end

  assign counter_address = {lane, kind};

  // Writable registers
  logic [31:0] busy_count;
  logic        busy_before;
  logic [15:0] probe_interval;

  always_ff @(posedge clk) begin
    counters_clear <= 1'b0;
    if (rst) begin
      merger_enable <= 1'b1;
      stall_limit   <= STALL_DEFAULT;
      lane_enable   <= '1;
    end else if (access && we) begin
      if (in_core && offset == 4'h1) begin
        merger_enable  <= wdata[0];
        counters_clear <= wdata[1];
      end
      if (in_core && offset == 4'hA)
        stall_limit <= wdata;
      if (in_lanes && offset == 4'h0)
        lane_enable[lane] <= wdata[0];
    end
  end

  // The lanes track their eyes through a core reset, so the probe interval
  // and its timer are cleared only after configuration.
  always_ff @(posedge clk) begin
    if (config_rst)
      probe_interval <= PROBE_DEFAULT;
    else if (access && we && in_core && offset == 4'hE)
      probe_interval <= wdata[15:0];
  end

  // Probe interval timer, in frames of 20 core cycles
  //
  // The compare is an inequality so that a shorter interval written
  // mid-count acts at the next frame, and 0 acts as 1.
  logic [4:0]  probe_cycle;
  logic [15:0] probe_frames;

  always_ff @(posedge clk) begin
    if (config_rst) begin
      probe_cycle  <= '0;
      probe_frames <= '0;
      probe_toggle <= 1'b0;
    end else begin
      probe_cycle <= (probe_cycle == 5'd19) ? 5'd0 : probe_cycle + 5'd1;
      if (probe_cycle == 5'd19) begin
        if (17'(probe_frames) + 17'd1 >= 17'(probe_interval)) begin
          probe_frames <= '0;
          probe_toggle <= !probe_toggle;
        end else begin
          probe_frames <= probe_frames + 16'd1;
        end
      end
    end
  end

  always_comb
    for (int c = 0; c < 4; c++)
      cmd_write[c] = access && we && in_command && pair == 2'(c);

  assign cmd_addr  = offset[1:0];
  assign cmd_wdata = wdata;

  // The busy count saturates on the carry out of its increment
  logic [32:0] busy_next;

  assign busy_next = {1'b0, busy_count} + 33'd1;

  always_ff @(posedge clk) begin
    busy_before <= busy;
    if (rst || counters_clear)
      busy_count <= '0;
    else if (busy && !busy_before && !busy_next[32])
      busy_count <= busy_next[31:0];
  end

  // Core block and command pair read
  logic [14:0][31:0] core_source;
  logic [31:0]       block_choice;
  logic [31:0]       block_read;

  assign core_source = {{16'd0, probe_interval}, busy_count, {28'd0, epoch}, {17'd0, fifo_free},
                        stall_limit, stall_timeouts, late_drops, events, last_tag,
                        {4'd0, lane_timed_out}, {4'd0, lane_up}, {4'd0, lane_busy},
                        {30'd0, fifo_short, busy}, {31'd0, merger_enable}, bx_count};

  always_comb begin
    block_choice = '0;
    for (int r = 0; r < 15; r++)
      block_choice = block_choice | (core_source[r] & {32{core_hot[r]}});
    for (int c = 0; c < 4; c++)
      block_choice = block_choice | (cmd_rdata[32*c +: 32] & {32{pair_hot[c]}});
  end

  always_ff @(posedge clk)
    block_read <= block_choice;

  // Lane read
  //
  // Each side_read chooses the lane among its own side's lanes and then the
  // register offset, so only the two sides' 32-bit values come here, and
  // the side that does not hold the lane gives zero.
  logic [31:0] choice;
  logic [31:0] picked;

  always_comb
    choice = lane_read ? side_word[0 +: 32] | side_word[32 +: 32] : block_read;

  always_ff @(posedge clk)
    picked <= choice;

  // Answer, a cycle later for a lane read because of the side stage
  logic access_one;
  logic access_two;
  logic access_three;
  logic answer;

  assign answer = lane_read && !we ? access_three : access_two;

  always_ff @(posedge clk) begin
    access_one   <= access && !rst;
    access_two   <= access_one && !rst;
    access_three <= access_two && !rst;
    ack          <= answer && known && !rst;
    err          <= answer && !known && !rst;
    rdata        <= counting ? counter_data : picked;
  end

endmodule
