// Top-level testbench around daq_top

module tb_top;

  import "DPI-C" function void tb_start();
  import "DPI-C" function int  tb_tick(input longint at);
  import "DPI-C" function int  tb_finish();
  import "DPI-C" function int  tb_ref_running();
  import "DPI-C" function longint tb_osc_hold(input longint at);
  import "DPI-C" function void tb_fwd_edge(input int side, input longint at);
  import "DPI-C" function void tb_fwd_watch(input longint at);
  import "DPI-C" function void tb_cmd_bind(input int pad, input int handle);
  import "DPI-C" function void tb_eth_tx(input int port, input int data, input int enable, input int error);
  import "DPI-C" function int  tb_eth_rx(input int port, input int port_reset, input int system_reset);
  import "DPI-C" function int  tb_reset_request();

  logic [27:0] lane_pad;
  wire  [3:0]  cmd_pad;
  wire  [1:0]  fwd_clk_pad;
  logic        ref_clk_pad;
  logic        osc_clk_pad;

  wire         rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
  wire  [3:0]  rgmii0_txd, rgmii1_txd;
  logic        rgmii0_rxc, rgmii0_rx_ctl, rgmii1_rxc, rgmii1_rx_ctl;
  logic [3:0]  rgmii0_rxd, rgmii1_rxd;

  wire         phy_mdc;
  wire         phy_mdio;
  wire  [1:0]  phy_reset_n;
  wire  [3:0]  led;

  pullup (phy_mdio);

`ifdef TB_LANE_PATH
  assign cmd_pad = 4'b1111;
  assign {rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl} = '0;
  assign {rgmii0_txd, rgmii1_txd} = '0;

  tb_lane_path dut (
    .lane_pad    (lane_pad),
    .fwd_clk_pad (fwd_clk_pad),
    .ref_clk_pad (ref_clk_pad),
    .osc_clk_pad (osc_clk_pad)
  );
`else
  daq_top dut (
    .lane_pad      (lane_pad),
    .cmd_pad       (cmd_pad),
    .fwd_clk_pad   (fwd_clk_pad),
    .ref_clk_pad   (ref_clk_pad),
    .osc_clk_pad   (osc_clk_pad),
    .rgmii0_txc    (rgmii0_txc),
    .rgmii0_txd    (rgmii0_txd),
    .rgmii0_tx_ctl (rgmii0_tx_ctl),
    .rgmii0_rxc    (rgmii0_rxc),
    .rgmii0_rxd    (rgmii0_rxd),
    .rgmii0_rx_ctl (rgmii0_rx_ctl),
    .rgmii1_txc    (rgmii1_txc),
    .rgmii1_txd    (rgmii1_txd),
    .rgmii1_tx_ctl (rgmii1_tx_ctl),
    .rgmii1_rxc    (rgmii1_rxc),
    .rgmii1_rxd    (rgmii1_rxd),
    .rgmii1_rx_ctl (rgmii1_rx_ctl),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n),
    .phy_int_n     (2'b11),
    .led           (led)
  );
`endif

  // Pin naming: lane numbers out on the lane pads, cmd_phy handles back
  // on the command pads, 1 ns a bit from 1 ns on
  initial begin
    lane_pad = '0;
    tb_start();
    for (int b = 0; b < 6; b++) begin
      #1000;
      for (int i = 0; i < 28; i++)
        lane_pad[i] = b < 5 ? 1'((i >> b) & 1) : 1'b1;
    end
    #1000;
    lane_pad = '0;
  end

`ifndef TB_LANE_PATH
  initial begin
    int handle [4];
    for (int c = 0; c < 4; c++)
      handle[c] = 0;
    #1500;
    for (int b = 0; b < 6; b++) begin
      for (int c = 0; c < 4; c++)
        if (b < 5)
          handle[c] = handle[c] | (int'(cmd_pad[c]) << b);
        else if (cmd_pad[c] !== 1'b1)
          $fatal(1, "command pad %0d shows no cmd_phy handle", c);
      #1000;
    end
    for (int c = 0; c < 4; c++)
      tb_cmd_bind(c, handle[c]);
  end
`endif

  // Clocks at unrelated rates: reference 25.000 ns, oscillator 40.001 ns,
  // PHY receive clocks 7.999 ns and 8.001 ns
  initial begin
    ref_clk_pad = 1'b0;
    #10_000;
    forever begin
      if (tb_ref_running() != 0) begin
        ref_clk_pad = 1'b1;
        #12_500;
        ref_clk_pad = 1'b0;
        #12_500;
      end else begin
        #25_000;
      end
    end
  end

  // The scenario may hold the oscillator low for a while after a cycle
  initial begin
    longint hold;
    osc_clk_pad = 1'b0;
    #10_000;
    forever begin
      hold = tb_osc_hold(longint'($time));
      if (hold > 0)
        #(hold);
      osc_clk_pad = 1'b1;
      #20_000;
      osc_clk_pad = 1'b0;
      #20_001;
    end
  end

`ifndef TB_LANE_PATH
  // Lane lock as the receivers give it, for the reset checks
  import "DPI-C" function void tb_lane_locked(input longint at, input int locked);

  always @(dut.lane_locked) tb_lane_locked(longint'($time), int'(dut.lane_locked));

  // PHY resets at the pins, for the oscillator check
  import "DPI-C" function void tb_phy_reset(input longint at, input int level);

  always @(phy_reset_n) tb_phy_reset(longint'($time), int'(phy_reset_n));

  // Lock LED, for its check against the lane lock above
  import "DPI-C" function void tb_led_locked(input longint at, input int level);

  initial #1 tb_led_locked(longint'($time), int'(led[1]));

  always @(led[1]) tb_led_locked(longint'($time), int'(led[1]));
`endif

  // Forwarded clocks drive the hybrids
  always @(posedge fwd_clk_pad[0]) tb_fwd_edge(0, longint'($time));
  always @(posedge fwd_clk_pad[1]) tb_fwd_edge(1, longint'($time));

`ifdef TB_TRACE
  initial begin
    longint from_us;
    if ($test$plusargs("trace")) begin
      if (!$value$plusargs("trace_from_us=%d", from_us))
        from_us = 0;
      #(from_us * 1_000_000);
      $dumpfile("tb_top.vcd");
      $dumpvars(1, tb_top);
      $dumpvars(1, tb_top.dut);
      $dumpvars(0, tb_top.dut.sequencer);
      $dumpvars(1, tb_top.dut.system);
      $dumpvars(1, tb_top.dut.core);
      $dumpvars(1, tb_top.dut.core.merge);
    end
  end
`endif

`ifndef TB_LANE_PATH
  // Domain resets asserted alone. The daq_top controls reach only both lane
  // sides at once, and the sequencer follows the system reset with every
  // other one, so the testbench forces the synchronizer request of a lane
  // side or receive port, or the system domain's reset inputs. Requests are
  // taken on the system clock and the system reset is released just after
  // an edge, as its synchronizer would.
  int reset_forced;

  initial reset_forced = 0;

  always @(posedge dut.sys_clk) begin
    int request;
    request = tb_reset_request();
    if (request != reset_forced) begin
      #1;
      if (request[0]) force dut.sequencer.left_sync.request = 1'b1;
      else            release dut.sequencer.left_sync.request;
      if (request[1]) force dut.sequencer.right_sync.request = 1'b1;
      else            release dut.sequencer.right_sync.request;
      if (request[2]) begin
        force dut.system.sys_rst = 1'b1;
        force dut.port0.tx_rst = 1'b1;
        force dut.port1.tx_rst = 1'b1;
      end else begin
        release dut.system.sys_rst;
        release dut.port0.tx_rst;
        release dut.port1.tx_rst;
      end
      if (request[3]) force dut.sequencer.rx0_sync.request = 1'b1;
      else            release dut.sequencer.rx0_sync.request;
      if (request[4]) force dut.sequencer.rx1_sync.request = 1'b1;
      else            release dut.sequencer.rx1_sync.request;
      reset_forced = request;
    end
  end
`endif

  // Scenario
  initial begin
    forever begin
      #100_000;
      tb_fwd_watch(longint'($time));
      if (tb_tick(longint'($time)) != 0) begin
        if (tb_finish() != 0)
          $fatal(1, "FAIL");
        $finish;
      end
    end
  end

  // RGMII transmit pins, sampled on both edges of TXC
  logic [3:0] tx0_low, tx1_low;
  logic       tx0_enable, tx1_enable;

  always @(posedge rgmii0_txc) begin
    tx0_low    = rgmii0_txd;
    tx0_enable = rgmii0_tx_ctl;
  end

  always @(negedge rgmii0_txc)
    tb_eth_tx(0, int'({rgmii0_txd, tx0_low}), int'(tx0_enable), int'(tx0_enable ^ rgmii0_tx_ctl));

  always @(posedge rgmii1_txc) begin
    tx1_low    = rgmii1_txd;
    tx1_enable = rgmii1_tx_ctl;
  end

  always @(negedge rgmii1_txc)
    tb_eth_tx(1, int'({rgmii1_txd, tx1_low}), int'(tx1_enable), int'(tx1_enable ^ rgmii1_tx_ctl));

  // RGMII receive pins, data a quarter period ahead of each RXC edge
  task automatic drive_rx(input int port, input int period);
    int value;
    int quarter;
    quarter = period / 4;
    forever begin
`ifdef TB_LANE_PATH
      value = tb_eth_rx(port, 0, 0);
`else
      value = tb_eth_rx(port, int'(port == 0 ? dut.rx_rst0 : dut.rx_rst1), int'(dut.system.sys_rst));
`endif
      if (port == 0) begin
        rgmii0_rxd    = 4'(value);
        rgmii0_rx_ctl = value[8];
      end else begin
        rgmii1_rxd    = 4'(value);
        rgmii1_rx_ctl = value[8];
      end
      #(quarter);
      if (port == 0) rgmii0_rxc = 1'b1; else rgmii1_rxc = 1'b1;
      #(quarter);
      if (port == 0) begin
        rgmii0_rxd    = 4'(value >> 4);
        rgmii0_rx_ctl = value[8] ^ value[9];
      end else begin
        rgmii1_rxd    = 4'(value >> 4);
        rgmii1_rx_ctl = value[8] ^ value[9];
      end
      #(quarter);
      if (port == 0) rgmii0_rxc = 1'b0; else rgmii1_rxc = 1'b0;
      #(period - 3 * quarter);
    end
  endtask

  initial begin
    {rgmii0_rxc, rgmii0_rx_ctl, rgmii0_rxd} = '0;
    #10_000;
    drive_rx(0, 7_999);
  end

  initial begin
    {rgmii1_rxc, rgmii1_rx_ctl, rgmii1_rxd} = '0;
    #10_000;
    drive_rx(1, 8_001);
  end

endmodule
