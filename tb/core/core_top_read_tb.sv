// Lane status registers of all 28 lanes read through core_top, so the side
// stages are checked as wired there
module core_top_read_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic              req = 1'b0, we = 1'b0;
  logic [15:0]       addr = '0;
  logic [31:0]       wdata = '0;
  logic              ack, err;
  logic [31:0]       rdata;
  logic [28*32-1:0]  lane_status;

  /* verilator lint_off PINCONNECTEMPTY */
  core_top dut (
    .core_clk(clk), .core_rst(rst),
    .lane_frame_bank('0), .lane_frame_toggle('0), .lane_frame_first('0), .lane_frame_damaged('0),
    .lane_read_address(), .lane_read_codewords('0),
    .lane_locked('0), .lane_status, .lane_enable(),
    .lane_fb_toggle(), .lane_fb_bits(), .lane_fb_bad(),
    .cmd_frame(), .cmd_toggle(), .busy(),
    .fifo_wr_en(), .fifo_wr_data(), .fifo_wr_commit(), .fifo_wr_free(15'h7FFF),
    .req, .we, .addr, .wdata, .ack, .err, .rdata
  );
  /* verilator lint_on PINCONNECTEMPTY */

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  int errors = 0;

  // One read, answered five cycles after the req cycle
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    int cycles;
    @(negedge clk);
    req  = 1'b1;
    addr = address;
    @(negedge clk);
    req    = 1'b0;
    cycles = 1;
    while (!ack && !err && cycles < 16) begin
      @(negedge clk);
      cycles++;
    end
    if (!ack || err || cycles != 5 || rdata !== expected) begin
      $display("ERROR read %h: ack %b err %b after %0d cycles, value %h, expected %h",
               address, ack, err, cycles, rdata, expected);
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i < 28; i++)
      lane_status[32*i +: 32] = {to_gray(8'(i + 1)), 5'd0, 3'(i % 5), 1'(i % 2), 7'(i + 40),
                                 1'(i % 3 == 0), 7'(i + 3)};
    repeat (8) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // Status and lock losses; the lanes are down, so their flags read zero
    for (int i = 0; i < 28; i++) begin
      logic [15:0] base;
      base = 16'h2000 + 16'(32 * i);
      expect_read(base + 1, {5'd0, 3'(i % 5), 1'(i % 2), 7'(i + 40), 1'b0, 7'(i + 3),
                             4'd0, 3'd0, 1'(i % 3 == 0)});
      expect_read(base + 2, 32'(i + 1));
    end

    if (errors == 0)
      $display("PASS core_top_read");
    else
      $display("FAIL core_top_read: %0d errors", errors);
    $finish;
  end

endmodule
