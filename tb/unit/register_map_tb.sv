// Register blocks against the vectors that scripts/register_map.py makes from the map
module register_map_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  // System block
  logic        access_valid = 1'b0, access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_wdata = '0;
  logic        access_done;
  logic [2:0]  access_status;
  logic [31:0] access_rdata;
  logic        mdc, mdio_out, mdio_oe;

  /* verilator lint_off PINCONNECTEMPTY */
  sys_regs system (
    .clk, .rst,
    .access_valid, .access_write, .access_address, .access_wdata,
    .access_done, .access_status, .access_rdata,
    .bridge_valid(), .bridge_write(), .bridge_address(), .bridge_wdata(),
    .bridge_done(1'b0), .bridge_status(3'd0), .bridge_rdata(32'd0),
    .readout_enable(), .soft_core_reset(), .soft_lane_reset(), .counters_clear(),
    .dest_mac(), .dest_ip(), .dest_port(), .flush_us(), .src_mac(), .src_ip(), .reg_port(),
    .ref_present(1'b0), .ref_locked(1'b0), .sys_locked(1'b0), .core_in_reset(1'b0),
    .lanes_in_reset(1'b0), .busy(1'b0), .ref_losses(32'd0), .ref_freq(32'd0),
    .sequence_number(32'd0), .aborts(32'd0), .datagrams_sent(64'd0), .frames_sent(64'd0),
    .rx_frame_toggle(2'b00), .rx_fcs_error_toggle(2'b00), .rx_length_drop_toggle(2'b00),
    .rx_fifo_drop_toggle(2'b00), .arp_reply(2'b00), .echo_reply(2'b00),
    .register_request(2'b00),
    .phy_reset_n(), .phy_int_n(2'b11), .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1)
  );

  // Core block, command encoders and the lane read stage

  logic        req = 1'b0, we = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack, err;
  logic [31:0] rdata;
  logic [31:0] bx_count;
  logic [4:0]  slot_phase;
  logic [3:0]  epoch;
  logic [3:0]  cmd_write;
  logic [1:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic [4*32-1:0] cmd_rdata;
  logic [27:0] lane_enable;
  logic [2*32-1:0] side_word;

  bx_counter crossings (.clk, .rst, .bx_count, .slot_phase, .epoch);

  core_regs core (
    .clk, .rst, .req, .we, .addr, .wdata, .ack, .err, .rdata,
    .bx_count, .epoch, .busy(1'b0), .fifo_short(1'b0), .fifo_free(15'd0),
    .lane_busy(28'd0), .lane_up(28'd0), .lane_timed_out(28'd0),
    .last_tag(32'd0), .events(32'd0), .late_drops(32'd0), .stall_timeouts(32'd0),
    .merger_enable(), .counters_clear(), .stall_limit(),
    .cmd_write, .cmd_addr, .cmd_wdata, .cmd_rdata,
    .lane_enable, .side_word,
    .counter_address(), .counter_data(32'd0)
  );

  for (genvar c = 0; c < 4; c++) begin : g_command
    cmd_encoder encoder (
      .core_clk(clk), .core_rst(rst), .slot_rst(rst), .bx_count(bx_count[15:0]), .busy(1'b0),
      .reg_write(cmd_write[c]), .reg_addr(cmd_addr), .reg_wdata(cmd_wdata),
      .reg_rdata(cmd_rdata[32*c +: 32]), .scrambled(), .frame_toggle()
    );
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    side_read #(.LANES(14), .FIRST_LANE(5'(14 * s))) read (
      .clk, .req, .lane(addr[9:5]), .offset(addr[3:0]), .lane_enable(lane_enable[14*s +: 14]),
      .lane_status('0), .lane_timed_out('0), .lane_busy('0), .lane_up('0),
      .watermark('0), .words_held('0), .most_words_held('0), .slot_status('0),
      .word(side_word[32*s +: 32])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // One access, answered with a status and data
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output int status, output logic [31:0] result);
    int waited;
    waited = 0;
    status = -1;
    result = '0;
    if (address < 16'h1000) begin
      access_valid   <= 1'b1;
      access_write   <= write;
      access_address <= address;
      access_wdata   <= data;
      do begin
        @(posedge clk);
        waited++;
      end while (!access_done && waited < 32);
      access_valid <= 1'b0;
      if (access_done) begin
        status = access_status;
        result = access_rdata;
      end
    end else begin
      req   <= 1'b1;
      we    <= write;
      addr  <= address;
      wdata <= data;
      @(posedge clk);
      req <= 1'b0;
      do begin
        @(posedge clk);
        waited++;
      end while (!ack && !err && waited < 32);
      if (ack || err) begin
        status = err ? 1 : 0;
        result = rdata;
      end
    end
    @(posedge clk);
  endtask

  // Vectors
  initial begin
    string       path, operation;
    int          file, fields, expect_status, status, failures, count;
    logic [15:0] address;
    logic [31:0] data, expect_data, mask, result;

    failures = 0;
    count    = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no vectors given");
      $finish(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish(1);
    end

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (24) @(posedge clk);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %h %h %d %h %h\n", operation, address, data, expect_status,
                       expect_data, mask);
      if (fields != 6) begin
        if (fields > 0) begin
          $display("FAIL unparsed vector line after %0d vectors", count);
          failures++;
        end
        break;
      end
      count++;
      access(operation == "W", address, data, status, result);
      if (status != expect_status || (result & mask) != (expect_data & mask)) begin
        failures++;
        if (failures <= 20)
          $display("MISMATCH %s 0x%04h: status %0d data 0x%08h, map says status %0d data 0x%08h",
                   operation, address, status, result & mask, expect_status, expect_data & mask);
      end
    end
    $fclose(file);

    if (count == 0 || failures != 0)
      $display("FAIL %0d of %0d vectors", failures, count);
    else
      $display("PASS %0d vectors", count);
    $finish(failures != 0 || count == 0);
  end

endmodule
