// Core register testbench: every lane register on both sides, the core
// block, command pass-through, writes and bad addresses. +corrupt changes one
// lane source after the expected values are fixed, and the run must then fail.
module core_regs_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic config_rst = 1'b1;
  always #5 clk = !clk;

  logic              req = 1'b0, we = 1'b0;
  logic [15:0]       addr = '0;
  logic [31:0]       wdata = '0;
  logic              ack, err;
  logic [31:0]       rdata;

  logic [27:0]       lane_busy, lane_up, lane_timed_out;
  logic              merger_enable, counters_clear;
  logic [31:0]       stall_limit;
  logic [3:0]        cmd_write;
  logic [1:0]        cmd_addr;
  logic [31:0]       cmd_wdata;
  logic [4*32-1:0]   cmd_rdata;
  logic [27:0]       lane_enable;
  logic              probe_toggle;
  logic [28*32-1:0]  lane_status, watermark;
  logic [28*11-1:0]  words_held, most_words_held;
  logic [28*16-1:0]  slot_status;
  logic [2*32-1:0]   side_word;
  logic [7:0]        counter_address;
  logic [31:0]       counter_data;
  logic [31:0]       counter_next;

  core_regs dut (
    .clk, .rst, .config_rst, .req, .we, .addr, .wdata, .ack, .err, .rdata,
    .bx_count(32'h0BAD_F00D), .epoch(4'd9), .busy(1'b1), .fifo_short(1'b0),
    .fifo_free(15'd12345), .lane_busy, .lane_up, .lane_timed_out,
    .last_tag(32'd77), .events(32'd1000), .late_drops(32'd3), .stall_timeouts(32'd2),
    .merger_enable, .counters_clear, .stall_limit,
    .cmd_write, .cmd_addr, .cmd_wdata, .cmd_rdata,
    .lane_enable, .probe_toggle, .side_word,
    .counter_address, .counter_data
  );

  // Side stages wired as in core_top
  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int FIRST = 14 * s;

    side_read #(.LANES(14), .FIRST_LANE(5'(FIRST))) read (
      .clk, .req, .lane(addr[9:5]), .offset(addr[3:0]),
      .lane_enable(lane_enable[FIRST +: 14]),
      .lane_status(lane_status[32*FIRST +: 32*14]),
      .lane_timed_out(lane_timed_out[FIRST +: 14]),
      .lane_busy(lane_busy[FIRST +: 14]),
      .lane_up(lane_up[FIRST +: 14]),
      .watermark(watermark[32*FIRST +: 32*14]),
      .words_held(words_held[11*FIRST +: 11*14]),
      .most_words_held(most_words_held[11*FIRST +: 11*14]),
      .slot_status(slot_status[16*FIRST +: 16*14]),
      .word(side_word[32*s +: 32])
    );
  end

  // Counter bank stand-in: the counter at the address two cycles earlier
  function automatic int kind_register(input logic [2:0] kind);
    return kind == 3'd7 ? 13 : 3 + int'(kind);
  endfunction

  logic corrupt_counter = 1'b0;

  always_ff @(posedge clk) begin
    counter_next <= pattern(int'(counter_address[7:3]), kind_register(counter_address[2:0])) ^
                    (corrupt_counter && counter_address == {5'd17, 3'd0} ? 32'h1 : 32'h0);
    counter_data <= counter_next;
  end

  // Command encoder stand-in: the register at reg_addr, without a flop
  always_comb
    for (int c = 0; c < 4; c++)
      cmd_rdata[32*c +: 32] = {16'hC0DE, 8'(c), 6'd0, cmd_addr};

  function automatic logic [31:0] pattern(input int lane, input int register);
    return {8'(lane), 8'(register), 16'h5A00 + 16'(lane * 16 + register)};
  endfunction

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  int errors = 0;

  // A read in the lane block answers a cycle later than the rest
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic got_ack, output logic got_err, output logic [31:0] got);
    int answer;
    answer = !write && address[15:10] == 6'b001000 ? 3 : 2;
    @(negedge clk);
    req   = 1'b1;
    we    = write;
    addr  = address;
    wdata = data;
    @(negedge clk);
    req = 1'b0;
    got_ack = 1'b0;
    got_err = 1'b0;
    for (int c = 0; c < 8 && !got_ack && !got_err; c++) begin
      @(posedge clk);
      #1;
      got_ack = ack;
      got_err = err;
      got     = rdata;
      if ((ack || err) && c != answer) begin
        $display("ERROR access %h answered %0d cycles after the request cycle", address, c + 2);
        errors++;
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic a, e;
    logic [31:0] value;
    access(1'b0, address, '0, a, e, value);
    if (!a || e || value !== expected) begin
      $display("ERROR read %h: ack %b err %b value %h, expected %h", address, a, e, value, expected);
      errors++;
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address);
    logic a, e;
    logic [31:0] value;
    access(write, address, 32'hFFFF_FFFF, a, e, value);
    if (a || !e) begin
      $display("ERROR access %h to no register: ack %b err %b", address, a, e);
      errors++;
    end
  endtask

  // Core cycles between the second and third flips of the probe toggle
  task automatic expect_probe_period(input int frames);
    int cycles;
    logic start;
    cycles = 0;
    for (int flip = 0; flip < 3; flip++) begin
      start = probe_toggle;
      cycles = 0;
      while (probe_toggle == start && cycles < 20 * 70000) begin
        @(posedge clk);
        #1;
        cycles++;
      end
    end
    if (cycles != 20 * frames) begin
      $display("ERROR probe toggle period %0d cycles, expected %0d", cycles, 20 * frames);
      errors++;
    end
  endtask

  initial begin
    logic a, e;
    logic [31:0] value;

    for (int i = 0; i < 28; i++) begin
      lane_status[32*i +: 32]     = {to_gray(8'(i + 1)), 5'd0, 3'(i % 5), 1'(i % 2), 7'(i + 40), 1'(i % 3 == 0), 7'(i + 3)};
      watermark[32*i +: 32]       = pattern(i, 10);
      words_held[11*i +: 11]      = 11'(i * 50 + 1);
      most_words_held[11*i +: 11] = 11'(i * 50 + 7);
      slot_status[16*i +: 16]     = 16'(16'h8000 | i * 33);
    end
    lane_busy      = 28'h0000_005;
    lane_up        = 28'h0F0_F0F0;
    lane_timed_out = 28'h800_0001;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    config_rst = 1'b0;

    if ($test$plusargs("corrupt"))
      corrupt_counter = 1'b1;

    // Core block
    expect_read(16'h1000, 32'h0BAD_F00D);
    expect_read(16'h1001, 32'h1);
    expect_read(16'h1002, 32'h1);
    expect_read(16'h1003, 32'h0000_005);
    expect_read(16'h1004, 32'h0F0_F0F0);
    expect_read(16'h1005, 32'h800_0001);
    expect_read(16'h1006, 32'd77);
    expect_read(16'h1007, 32'd1000);
    expect_read(16'h1008, 32'd3);
    expect_read(16'h1009, 32'd2);
    expect_read(16'h100A, 32'd80000);
    expect_read(16'h100B, 32'd12345);
    expect_read(16'h100C, 32'd9);
    expect_read(16'h100D, 32'd0);
    expect_read(16'h100E, 32'd8000);

    // Writes
    access(1'b1, 16'h100A, 32'd40000, a, e, value);
    expect_read(16'h100A, 32'd40000);
    access(1'b1, 16'h1001, 32'h2, a, e, value);
    if (merger_enable !== 1'b0) begin
      $display("ERROR merger enable still set");
      errors++;
    end
    access(1'b1, 16'h2000 + 16'(32 * 21), 32'h0, a, e, value);
    if (lane_enable !== ~(28'd1 << 21)) begin
      $display("ERROR lane enable %h", lane_enable);
      errors++;
    end
    access(1'b1, 16'h1121, 32'hDEAD_BEEF, a, e, value);

    // Probe interval, kept through a core reset
    access(1'b1, 16'h100E, 32'hFFFF_0003, a, e, value);
    expect_read(16'h100E, 32'd3);
    expect_probe_period(3);
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expect_read(16'h100E, 32'd3);
    expect_probe_period(3);
    access(1'b1, 16'h100E, 32'd0, a, e, value);
    expect_probe_period(1);
    access(1'b1, 16'h100A, 32'd40000, a, e, value);
    access(1'b1, 16'h2000 + 16'(32 * 21), 32'h0, a, e, value);

    // Every lane register
    for (int i = 0; i < 28; i++) begin
      logic [15:0] base;
      base = 16'h2000 + 16'(32 * i);
      expect_read(base + 0, {31'd0, i != 21});
      expect_read(base + 1, {5'd0, 3'(i % 5), 1'(i % 2), 7'(i + 40), 1'b0, 7'(i + 3),
                             4'd0, lane_timed_out[i], lane_busy[i], lane_up[i], 1'(i % 3 == 0)});
      expect_read(base + 2, 32'(i + 1));
      for (int r = 3; r <= 10; r++)
        expect_read(base + 16'(r), pattern(i, r));
      expect_read(base + 11, 32'(i * 50 + 1));
      expect_read(base + 12, 32'(i * 50 + 7));
      expect_read(base + 13, pattern(i, 13));
      expect_read(base + 14, 32'(16'h8000 | i * 33));
    end

    // Command pairs
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        expect_read(16'h1100 + 16'(16 * c + r), {16'hC0DE, 8'(c), 6'd0, 2'(r)});

    // No register here
    expect_error(1'b0, 16'h100F);
    expect_error(1'b1, 16'h100F);
    expect_error(1'b0, 16'h1104);
    expect_error(1'b0, 16'h1140);
    expect_error(1'b0, 16'h200F);
    expect_error(1'b0, 16'h2000 + 16'(32 * 28));
    expect_error(1'b0, 16'h0000);
    expect_error(1'b0, 16'h3000);

    if (errors == 0)
      $display("PASS core_regs");
    else
      $display("FAIL core_regs: %0d errors", errors);
    $finish;
  end

  // Command writes reach exactly one pair
  always @(posedge clk)
    if (cmd_write != '0 && (cmd_write != 4'b0100 || cmd_addr != 2'd1 || cmd_wdata != 32'hDEAD_BEEF)) begin
      $display("ERROR command write %b addr %0d data %h", cmd_write, cmd_addr, cmd_wdata);
      errors++;
    end

endmodule
