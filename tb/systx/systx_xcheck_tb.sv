// Four-state run: no unknown control output after reset
`timescale 1ns / 1ps

module systx_xcheck_tb;

  logic core_clk = 1'b0;
  logic sys_clk  = 1'b0;
  logic core_rst = 1'b1;
  logic sys_rst  = 1'b1;
  int   errors   = 0;

  always #6.25 core_clk = !core_clk;
  always #4    sys_clk  = !sys_clk;

  logic [14:0] wr_free, rd_avail;
  logic        rd_ready;
  logic        rd_en, rd_writer_reset;
  logic [35:0] rd_data;
  logic [1:0]  port_room, payload_we, datagram_valid;
  logic [8:0]  payload_addr;
  logic [31:0] payload_data, datagram_sequence, next_sequence, aborts;
  logic [10:0] datagram_length;
  logic [15:0] datagram_offset;
  logic        datagram_restart;
  logic [1:0]  reply_ready, tx_en;
  logic [7:0]  tx_data0, tx_data1;
  logic [31:0] datagrams_sent0, datagrams_sent1, frames_sent0, frames_sent1;

  event_fifo fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(1'b0), .wr_data(36'd0), .wr_commit(1'b0),
    .wr_free, .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_avail, .rd_ready, .rd_en, .rd_data,
    .rd_writer_reset);

  packetizer packer (
    .clk(sys_clk), .rst(sys_rst), .rd_ready, .rd_en, .rd_data, .rd_writer_reset,
    .readout_enable(1'b1), .flush_us(16'd20), .port_room, .payload_we, .payload_addr,
    .payload_data, .datagram_valid, .datagram_length, .datagram_offset, .datagram_restart,
    .datagram_sequence, .counters_clear(1'b0), .next_sequence, .aborts);

  mac_tx #(.PORT(4'd0)) mac0 (
    .clk(sys_clk), .rst(sys_rst), .src_mac(48'h1), .src_ip(32'h2), .dst_mac(48'h3),
    .dst_ip(32'h4), .dst_port(16'd5), .payload_we(payload_we[0]), .payload_addr,
    .payload_data, .datagram_valid(datagram_valid[0]), .datagram_length, .datagram_offset,
    .datagram_restart, .datagram_sequence, .datagram_room(port_room[0]),
    .reply_valid(1'b0), .reply_data(8'd0), .reply_last(1'b0), .reply_ready(reply_ready[0]),
    .tx_data(tx_data0), .tx_en(tx_en[0]), .counters_clear(1'b0),
    .datagrams_sent(datagrams_sent0), .frames_sent(frames_sent0));

  mac_tx #(.PORT(4'd1)) mac1 (
    .clk(sys_clk), .rst(sys_rst), .src_mac(48'h1), .src_ip(32'h2), .dst_mac(48'h3),
    .dst_ip(32'h4), .dst_port(16'd5), .payload_we(payload_we[1]), .payload_addr,
    .payload_data, .datagram_valid(datagram_valid[1]), .datagram_length, .datagram_offset,
    .datagram_restart, .datagram_sequence, .datagram_room(port_room[1]),
    .reply_valid(1'b0), .reply_data(8'd0), .reply_last(1'b0), .reply_ready(reply_ready[1]),
    .tx_data(tx_data1), .tx_en(tx_en[1]), .counters_clear(1'b0),
    .datagrams_sent(datagrams_sent1), .frames_sent(frames_sent1));

  initial begin
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    sys_rst  <= 1'b0;
    repeat (300) begin
      @(posedge sys_clk);
      // A reduction XOR is unknown exactly when some bit is; Icarus 13 reports
      // $isunknown of a long concatenation wrongly.
      if ((^{wr_free, rd_avail, rd_ready, rd_en, rd_writer_reset, port_room, payload_we,
             datagram_valid, reply_ready, tx_en, next_sequence, aborts,
             datagrams_sent0, datagrams_sent1, frames_sent0, frames_sent1}) === 1'bx) begin
        if (errors < 5)
          $display("ERROR at %0t: unknown control output", $time);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d cycles with unknowns)", errors);
    $finish;
  end

endmodule
