// Four-state run of daq_top: no control pin unknown once its reset has ended

module xprop_tb;

  localparam int  LANES      = 28;
  localparam time BIT        = 2083;
  localparam int  REQUEST_US = 10;

  logic [LANES-1:0] lane_pad;
  wire  [3:0]  cmd_pad;
  wire  [1:0]  fwd_clk_pad;
  logic        ref_clk_pad;
  logic        osc_clk_pad;

  wire         rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
  wire  [3:0]  rgmii0_txd, rgmii1_txd;
  logic [1:0]  rxc, rx_ctl;
  logic [3:0]  rxd [2];

  wire         phy_mdc;
  wire         phy_mdio;
  wire  [1:0]  phy_reset_n;
  wire  [3:0]  led;

  // Board pull-up on the management data line
  pullup (phy_mdio);

  daq_top dut (
    .lane_pad      (lane_pad),
    .cmd_pad       (cmd_pad),
    .fwd_clk_pad   (fwd_clk_pad),
    .ref_clk_pad   (ref_clk_pad),
    .osc_clk_pad   (osc_clk_pad),
    .rgmii0_txc    (rgmii0_txc),
    .rgmii0_txd    (rgmii0_txd),
    .rgmii0_tx_ctl (rgmii0_tx_ctl),
    .rgmii0_rxc    (rxc[0]),
    .rgmii0_rxd    (rxd[0]),
    .rgmii0_rx_ctl (rx_ctl[0]),
    .rgmii1_txc    (rgmii1_txc),
    .rgmii1_txd    (rgmii1_txd),
    .rgmii1_tx_ctl (rgmii1_tx_ctl),
    .rgmii1_rxc    (rxc[1]),
    .rgmii1_rxd    (rxd[1]),
    .rgmii1_rx_ctl (rx_ctl[1]),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n),
    .phy_int_n     (2'b11),
    .led           (led)
  );

  // Clocks at unrelated rates, as in the top-level testbench
  initial begin
    ref_clk_pad = 1'b0;
    #10_000;
    forever begin
      ref_clk_pad = 1'b1;
      #12_500;
      ref_clk_pad = 1'b0;
      #12_500;
    end
  end

  initial begin
    osc_clk_pad = 1'b0;
    #10_000;
    forever begin
      osc_clk_pad = 1'b1;
      #20_000;
      osc_clk_pad = 1'b0;
      #20_001;
    end
  end

  // Lane lines: a 31-bit LFSR stream per lane at 480 Mb/s
  logic [30:0] lfsr [LANES];

  initial begin
    for (int i = 0; i < LANES; i++)
      lfsr[i] = 31'h1234_5678 ^ (31'(i) << 9) ^ 31'(i + 1);
    lane_pad = '0;
    forever begin
      #BIT;
      for (int i = 0; i < LANES; i++) begin
        lfsr[i]     = {lfsr[i][29:0], lfsr[i][30] ^ lfsr[i][27]};
        lane_pad[i] = lfsr[i][0];
      end
    end
  end

  // Register requests
  //
  // 10 us after the last reset ends, a read of the ID register on port 0
  // and an MDIO read of PHY 1 register 2 through port 1's window, so that
  // a reply frame crosses the transmit pins of both ports, MDC runs and
  // MDIO turns around.
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_0100;
  localparam logic [31:0] HOST_IP  = 32'h0A00_0001;

  logic [7:0] rx_bytes [2][0:255];
  int         rx_length [2];

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  task automatic build_request(input int port, input logic [7:0] operation, input logic [15:0] address,
                               input logic [31:0] data);
    logic [7:0]  f [0:127];
    int          n;
    logic [31:0] sum;
    logic [31:0] crc;

    for (int i = 0; i < 128; i++)
      f[i] = 8'd0;
    for (int i = 0; i < 6; i++) begin
      f[i]     = 8'(48'h0200_0000_0000 + port >> (40 - 8 * i));
      f[6 + i] = 8'(HOST_MAC >> (40 - 8 * i));
    end
    {f[12], f[13]} = 16'h0800;

    // IPv4 header, with 22 bytes of UDP header and payload behind it
    {f[14], f[15], f[16], f[17]} = {8'h45, 8'h00, 16'd42};
    {f[18], f[19], f[20], f[21]} = {16'h0000, 16'h4000};
    {f[22], f[23]} = {8'd64, 8'd17};
    {f[26], f[27], f[28], f[29]} = HOST_IP;
    {f[30], f[31], f[32], f[33]} = 32'h0A00_0010 + port;
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += {f[i], f[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    {f[24], f[25]} = ~sum[15:0];

    // UDP to the register port: magic, sequence and one operation
    {f[34], f[35], f[36], f[37]} = {16'd40000, 16'd50001};
    {f[38], f[39], f[40], f[41]} = {16'd22, 16'h0000};
    {f[42], f[43], f[44], f[45]} = {16'h4D52, 16'(address) ^ 16'(port)};
    {f[46], f[47]} = {8'd1, 8'd0};
    {f[48], f[49], f[50], f[51]} = {operation, 8'd0, address};
    {f[52], f[53], f[54], f[55]} = data;
    n = 60;

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < n; i++)
      crc = crc_step(crc, f[i]);
    crc = ~crc;

    for (int i = 0; i < 7; i++)
      rx_bytes[port][i] = 8'h55;
    rx_bytes[port][7] = 8'hD5;
    for (int i = 0; i < n; i++)
      rx_bytes[port][8 + i] = f[i];
    for (int i = 0; i < 4; i++)
      rx_bytes[port][8 + n + i] = 8'(crc >> (8 * i));
    rx_length[port] = 8 + n + 4;
  endtask

  // RGMII receive pins, data a quarter period ahead of each RXC edge
  task automatic drive_rx(input int port, input time period);
    int   position;
    logic valid;
    logic [7:0] value;
    position = 0;
    forever begin
      valid = position < rx_length[port];
      value = valid ? rx_bytes[port][position] : 8'h00;
      if (valid)
        position++;
      else begin
        position = 0;
        rx_length[port] = 0;
      end
      rxd[port]    = value[3:0];
      rx_ctl[port] = valid;
      #(period / 4);
      rxc[port] = 1'b1;
      #(period / 4);
      rxd[port]    = value[7:4];
      rx_ctl[port] = valid;
      #(period / 4);
      rxc[port] = 1'b0;
      #(period - 3 * (period / 4));
    end
  endtask

  initial begin
    rx_length[0] = 0;
    rxc[0] = 1'b0;
    rx_ctl[0] = 1'b0;
    rxd[0] = '0;
    #10_000;
    drive_rx(0, 7_999);
  end

  initial begin
    rx_length[1] = 0;
    rxc[1] = 1'b0;
    rx_ctl[1] = 1'b0;
    rxd[1] = '0;
    #10_000;
    drive_rx(1, 8_001);
  end

  // Pins and the resets they wait for
  //
  // A pin is checked from the end of every reset that reaches it: the
  // RGMII transmit pins, MDC, MDIO and the PHY resets from the end of the
  // system reset, each command pad from the end of its side's lane reset, the
  // forwarded clocks from the end of the core reset, and the LEDs, which show
  // lane lock and busy, from the end of the last reset. Every change of an
  // armed pin is checked, and so is every rising edge of the system clock.
  localparam int PINS = 26;

  wire [PINS-1:0] pins = {rgmii0_txc, rgmii0_txd, rgmii0_tx_ctl, rgmii1_txc, rgmii1_txd, rgmii1_tx_ctl,
                          phy_mdc, phy_mdio, phy_reset_n, led, cmd_pad, fwd_clk_pad};

  string pin_names [PINS];
  logic [PINS-1:0] armed;
  int   unknown_count [PINS];
  time  first_unknown [PINS];
  time  last_unknown [PINS];
  time  armed_at [PINS];
  int   errors;
  longint sys_cycles, pin_changes;

  localparam logic [PINS-1:0] SYS_PINS   = {16'hFFFF, 10'd0};
  localparam logic [PINS-1:0] LED_PINS   = 26'hF << 6;
  localparam logic [PINS-1:0] RIGHT_PINS = 26'h3 << 4;
  localparam logic [PINS-1:0] LEFT_PINS  = 26'h3 << 2;
  localparam logic [PINS-1:0] FWD_PINS   = 26'h3;

  initial begin
    pin_names = '{"rgmii0_txc", "rgmii0_txd[3]", "rgmii0_txd[2]", "rgmii0_txd[1]", "rgmii0_txd[0]", "rgmii0_tx_ctl",
                  "rgmii1_txc", "rgmii1_txd[3]", "rgmii1_txd[2]", "rgmii1_txd[1]", "rgmii1_txd[0]", "rgmii1_tx_ctl",
                  "phy_mdc", "phy_mdio", "phy_reset_n[1]", "phy_reset_n[0]",
                  "led[3]", "led[2]", "led[1]", "led[0]",
                  "cmd_pad[3]", "cmd_pad[2]", "cmd_pad[1]", "cmd_pad[0]", "fwd_clk_pad[1]", "fwd_clk_pad[0]"};
    armed       = '0;
    errors      = 0;
    sys_cycles  = 0;
    pin_changes = 0;
    for (int i = 0; i < PINS; i++)
      unknown_count[i] = 0;
  end

  function automatic string pin_name(input int bit_index);
    return pin_names[PINS - 1 - bit_index];
  endfunction

  task automatic check_pins();
    for (int i = 0; i < PINS; i++)
      if (armed[i] && $isunknown(pins[i])) begin
        errors++;
        if (unknown_count[i] == 0)
          first_unknown[i] = $time;
        unknown_count[i]++;
        last_unknown[i] = $time;
        if (errors <= 10)
          $display("ERROR %0t ps: %s is %b", $time, pin_name(i), pins[i]);
      end
  endtask

  task automatic arm(input logic [PINS-1:0] group, input string reset);
    $display("%s ends at %0t ps", reset, $time);
    for (int i = 0; i < PINS; i++)
      if (group[i])
        armed_at[i] = $time;
    armed = armed | group;
    check_pins();
  endtask

  // Arming on the first falling edge of each reset
  logic [3:0] released;

  initial
    released = '0;

  task automatic reset_ended(input int index, input logic [PINS-1:0] group, input string name);
    if (!released[index]) begin
      released[index] = 1'b1;
      arm(group, name);
    end
  endtask

  always @(negedge dut.sys_rst)        reset_ended(0, SYS_PINS, "system reset");
  always @(negedge (|dut.lane_rst_left))  reset_ended(1, LEFT_PINS, "left lane reset");
  always @(negedge (|dut.lane_rst_right)) reset_ended(2, RIGHT_PINS, "right lane reset");
  always @(negedge dut.core_rst)       reset_ended(3, FWD_PINS, "core reset");

  always @(released)
    if (released == 4'b1111)
      arm(LED_PINS, "last reset");

  always @(pins)
    if (armed != '0) begin
      pin_changes++;
      check_pins();
    end

  always @(posedge dut.sys_clk)
    if (armed != '0) begin
      sys_cycles++;
      check_pins();
    end

  // Activity seen at the pins
  int tx_frames [2];
  int fwd_edges, cmd_edges, mdc_edges;
  logic [1:0] tx_ctl_seen;

  initial begin
    tx_frames[0] = 0;
    tx_frames[1] = 0;
    tx_ctl_seen  = '0;
    fwd_edges = 0;
    cmd_edges = 0;
    mdc_edges = 0;
  end

  always @(posedge rgmii0_txc) begin
    if (rgmii0_tx_ctl === 1'b1 && tx_ctl_seen[0] !== 1'b1)
      tx_frames[0]++;
    tx_ctl_seen[0] <= rgmii0_tx_ctl;
  end

  always @(posedge rgmii1_txc) begin
    if (rgmii1_tx_ctl === 1'b1 && tx_ctl_seen[1] !== 1'b1)
      tx_frames[1]++;
    tx_ctl_seen[1] <= rgmii1_tx_ctl;
  end

  always @(posedge fwd_clk_pad[0]) fwd_edges++;
  always @(posedge cmd_pad[0])     cmd_edges++;
  always @(posedge phy_mdc)        mdc_edges++;

  // Scenario
  initial begin
    wait (released == 4'b1111);
    #(REQUEST_US * 1_000_000);
    build_request(0, 8'd1, 16'h0000, 32'd0);
    build_request(1, 8'd2, 16'h020C, 32'h0422_0000);
    $display("register requests sent at %0t ps", $time);
  end

  int run_us;

  initial begin
    if (!$value$plusargs("run_us=%d", run_us))
      run_us = 150;
    wait (released == 4'b1111);
    #(run_us * 1_000_000);
    $display("checked %0d us after the last reset ended: %0d system clock cycles, %0d pin changes",
             run_us, sys_cycles, pin_changes);
    $display("reply frames: port 0 %0d, port 1 %0d; forwarded clock edges %0d, command pad 0 rising edges %0d, MDC edges %0d",
             tx_frames[0], tx_frames[1], fwd_edges, cmd_edges, mdc_edges);
    for (int i = PINS - 1; i >= 0; i--)
      if (unknown_count[i] != 0)
        $display("ERROR %s unknown %0d times, first %0d ns after its reset ended, last at %0t ps", pin_name(i),
                 unknown_count[i], (first_unknown[i] - armed_at[i]) / 1000, last_unknown[i]);
    if (tx_frames[0] == 0 || tx_frames[1] == 0) begin
      $display("ERROR a reply frame is missing");
      errors++;
    end
    if (mdc_edges < 64) begin
      $display("ERROR the MDIO read did not run");
      errors++;
    end
    if (fwd_edges == 0 || cmd_edges == 0) begin
      $display("ERROR forwarded clock or command pad did not toggle");
      errors++;
    end
    $display("%0d unknown pin values", errors);
    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Time-out, in case a reset never ends
  initial begin
    #1;
    #((run_us + 200) * 1_000_000);
    $display("ERROR time-out: resets ended %b (core, right, left, system)", released);
    $display("FAIL");
    $finish;
  end

endmodule
