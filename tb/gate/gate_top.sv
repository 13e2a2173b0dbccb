// Top-level testbench around the synthesized netlist, with the probes on its nets

module gate_top;

  tb_top      bench ();
  gate_probes probes ();

  // Planted fault: bit 0 of port 0's transmit data stuck at zero. The
  // net is the one the MAC's register drives into the RGMII cells. After
  // the netlist passes through JSON for the block RAM output register
  // step, that net carries the top level's name and the MAC's name is
  // only an alias, which a force would not reach.
  initial
    if ($test$plusargs("plant_stuck"))
      force bench.dut.tx_data0[0] = 1'b0;

  // Event datagrams per port, counted at the pins by UDP destination port
  localparam int DEST_PORT_BYTE = 8 + 14 + 20 + 2;

  int datagrams [2];
  int position [2];
  logic [3:0] low [2];
  logic [15:0] dest_port [2];

  initial begin
    datagrams = '{0, 0};
    position  = '{0, 0};
  end

  task automatic tx_byte(input int port, input logic enable, input logic [7:0] value);
    if (!enable) begin
      if (position[port] > DEST_PORT_BYTE + 1 && dest_port[port] == 16'd50000)
        datagrams[port]++;
      position[port] = 0;
    end else begin
      if (position[port] == DEST_PORT_BYTE)
        dest_port[port][15:8] = value;
      if (position[port] == DEST_PORT_BYTE + 1)
        dest_port[port][7:0] = value;
      position[port]++;
    end
  endtask

  always @(posedge bench.rgmii0_txc) low[0] = bench.rgmii0_txd;
  always @(posedge bench.rgmii1_txc) low[1] = bench.rgmii1_txd;
  always @(negedge bench.rgmii0_txc) tx_byte(0, bench.tx0_enable, {bench.rgmii0_txd, low[0]});
  always @(negedge bench.rgmii1_txc) tx_byte(1, bench.tx1_enable, {bench.rgmii1_txd, low[1]});

  final
    $display("event datagrams at the pins: port 0 %0d, port 1 %0d", datagrams[0], datagrams[1]);

endmodule
