// Event FIFO under unrelated clocks, random commits and one-sided resets
`timescale 1ps / 1ps

module event_fifo_tb #(
  parameter int DEPTH = 2048,
  parameter int BANK  = 512
);

  localparam int AW = $clog2(DEPTH);
  localparam logic [31:0] BOUNDARY = 32'hFFFF_FFFF;

  // Run settings
  int unsigned wr_period = 12500;
  int unsigned rd_period = 8000;
  int unsigned seed      = 1;
  int unsigned entries   = 200000;
  int unsigned errors    = 0;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;

  logic          wr_en = 1'b0;
  logic [35:0]   wr_data = '0;
  logic          wr_commit = 1'b0;
  logic [AW:0]   wr_free;
  logic [AW:0]   rd_avail;
  logic          rd_ready;
  logic          rd_en = 1'b0;
  logic [35:0]   rd_data;
  logic          rd_writer_reset;

  event_fifo #(.DEPTH(DEPTH), .BANK(BANK)) dut (.*);

  initial begin
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("entries=%d", entries));
    void'($urandom(seed));
  end

  always #(wr_period / 2) wr_clk = !wr_clk;
  always #(rd_period / 2) rd_clk = !rd_clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Expected stream: committed ids in order, BOUNDARY where the writer was reset
  logic [31:0] expected[$];
  logic [31:0] uncommitted[$];

  // ------------------------------------------------------------ write side

  logic [31:0] next_id = 0;
  int unsigned wr_cycle = 0;
  int unsigned wr_reset_left = 0;
  bit          wr_reset_first = 1'b1;
  bit          traffic_on = 1'b1;
  int unsigned write_percent = 70;
  bit          reset_next;
  bit          first_after_reset;

  // The DUT samples the values driven at the previous edge, so the model
  // updates first from those and then drives the next cycle.
  always @(posedge wr_clk) begin
    wr_cycle++;

    if (wr_rst) begin
      if (uncommitted.size() != 0)
        uncommitted.delete();
      if (wr_reset_first)
        expected.push_back(BOUNDARY);
      wr_reset_first = 1'b0;
    end else begin
      if (wr_en && wr_free != 0)
        uncommitted.push_back(wr_data[31:0]);
      if (wr_commit) begin
        foreach (uncommitted[i])
          expected.push_back(uncommitted[i]);
        uncommitted.delete();
      end
    end

    // Reset of the write side alone, now and then, in mid-traffic
    reset_next = wr_rst;
    if (wr_reset_left != 0) begin
      wr_reset_left--;
      reset_next = wr_reset_left != 0;
    end else if (wr_cycle > 40 && traffic_on && $urandom_range(0, 3999) == 0) begin
      wr_reset_left  = $urandom_range(1, 12);
      wr_reset_first = 1'b1;
      reset_next     = 1'b1;
    end else if (wr_cycle == 20) begin
      reset_next = 1'b0;
    end
    first_after_reset = wr_rst && !reset_next;
    wr_rst <= reset_next;

    if ($urandom_range(0, 999) == 0)
      write_percent = $urandom_range(5, 100);

    // Writes in reset carry poison, which must never reach the reader. The
    // first cycle after a reset always tries a write.
    if (reset_next) begin
      wr_en     <= $urandom_range(0, 1);
      wr_data   <= {4'h8, 32'hDEAD_0000 | 32'($urandom_range(0, 255))};
      wr_commit <= $urandom_range(0, 1);
    end else if (traffic_on && (first_after_reset || $urandom_range(1, 100) <= write_percent)) begin
      wr_en     <= 1'b1;
      wr_data   <= {4'h0, next_id};
      wr_commit <= $urandom_range(0, 15) == 0;
      next_id   = next_id + 1;
    end else begin
      wr_en     <= 1'b0;
      wr_commit <= traffic_on ? $urandom_range(0, 31) == 0 : 1'b1;
    end
  end

  // ------------------------------------------------------------- read side

  int unsigned rd_cycle = 0;
  int unsigned rd_reset_left = 0;
  bit          check_next = 1'b0;
  bit          skipping = 1'b1;
  bit          previous_rst = 1'b1;
  int unsigned pulses_here = 0;
  int unsigned read_count = 0;
  int unsigned read_percent = 60;
  int unsigned boundaries_seen = 0;
  logic [35:0] data_in_reset;

  function automatic int find(input logic [31:0] value);
    foreach (expected[i])
      if (expected[i] == value)
        return i;
    return -1;
  endfunction

  always @(posedge rd_clk) begin
    int position;
    rd_cycle++;

    if (check_next) begin
      if (rd_data[35:32] != 4'h0) begin
        fail($sformatf("poison %h read", rd_data));
      end else if (skipping) begin
        position = find(rd_data[31:0]);
        if (position < 0)
          fail($sformatf("id %0d after a read reset is not waiting", rd_data[31:0]));
        else begin
          repeat (position + 1) void'(expected.pop_front());
        end
        skipping = 1'b0;
      end else begin
        while (expected.size() != 0 && expected[0] == BOUNDARY && pulses_here != 0)
          void'(expected.pop_front());
        if (expected.size() == 0)
          fail($sformatf("id %0d read but nothing is committed", rd_data[31:0]));
        else if (expected[0] == BOUNDARY)
          fail($sformatf("id %0d read before the writer reset was reported", rd_data[31:0]));
        else if (expected[0] != rd_data[31:0])
          fail($sformatf("id %0d read, %0d expected", rd_data[31:0], expected[0]));
        else
          void'(expected.pop_front());
      end
      pulses_here = 0;
      read_count++;
    end

    if (rd_writer_reset) begin
      boundaries_seen++;
      if (skipping) begin
        position = find(BOUNDARY);
        if (position < 0)
          fail("writer reset reported after a read reset with none waiting");
        else
          repeat (position + 1) void'(expected.pop_front());
      end else if (expected.size() != 0 && expected[0] == BOUNDARY) begin
        void'(expected.pop_front());
        pulses_here++;
      end else if (pulses_here == 0) begin
        fail("writer reset reported away from the point where it happened");
      end
    end

    if (rd_rst) begin
      skipping = 1'b1;
      if (rd_avail != 0)
        fail("rd_avail not zero in reset");
      if (previous_rst && rd_data !== data_in_reset && rd_cycle > 2)
        fail("rd_data moved in reset");
    end
    data_in_reset = rd_data;
    previous_rst  = rd_rst;

    if (rd_ready != (rd_avail != 0))
      fail("rd_ready differs from rd_avail not zero");
    check_next = rd_en && rd_avail != 0 && !rd_rst;

    // Reset of the read side alone, now and then
    if (rd_reset_left != 0) begin
      rd_reset_left--;
      if (rd_reset_left == 0) begin
        rd_rst <= 1'b0;
      end
    end else if (rd_cycle > 40 && traffic_on && $urandom_range(0, 9999) == 0) begin
      rd_reset_left = $urandom_range(1, 12);
      rd_rst <= 1'b1;
    end else if (rd_cycle == 30) begin
      rd_rst <= 1'b0;
    end

    if ($urandom_range(0, 1999) == 0)
      read_percent = $urandom_range(0, 100);

    // A read is tried in every first cycle after a reset
    rd_en <= rd_rst || $urandom_range(1, 100) <= read_percent || !traffic_on;
  end

  // ------------------------------------------------------------- control

  initial begin
    wait (next_id >= entries);
    traffic_on = 1'b0;
    repeat (4 * DEPTH + 200) @(posedge rd_clk);
    while (expected.size() != 0 && expected[0] == BOUNDARY && pulses_here != 0)
      void'(expected.pop_front());
    if (expected.size() != 0)
      fail($sformatf("%0d committed entries never read, first %0d", expected.size(), expected[0]));
    $display("event_fifo_tb: wr %0d ps, rd %0d ps, seed %0d: %0d written, %0d read, %0d writer resets reported",
             wr_period, rd_period, seed, next_id, read_count, boundaries_seen);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
