// Behavioural RGMII DDR cells of one Ethernet port

module rgmii_phy (
    input  logic       sys_clk,
    input  logic       sys_clk_90,
    input  logic       tx_rst,
    input  logic [7:0] tx_data,
    input  logic       tx_en,
    input  logic       tx_err,
    output logic       txc_pad,
    output logic [3:0] txd_pad,
    output logic       tx_ctl_pad,

    input  logic       rxc_pad,
    input  logic [3:0] rxd_pad,
    input  logic       rx_ctl_pad,
    output logic       rx_clk,
    input  logic       rx_rst,
    output logic [7:0] rx_data,
    output logic       rx_dv,
    output logic       rx_err
);

  // Transmit, low nibble and enable in the high half of sys_clk
  logic [3:0] tx_low, tx_high;
  logic       tx_ctl_high, tx_ctl_low;

  always @(posedge sys_clk) begin
    tx_low      <= tx_rst ? 4'd0 : tx_data[3:0];
    tx_high     <= tx_rst ? 4'd0 : tx_data[7:4];
    tx_ctl_high <= tx_rst ? 1'b0 : tx_en;
    tx_ctl_low  <= tx_rst ? 1'b0 : tx_en ^ tx_err;
  end

  assign txd_pad    = sys_clk ? tx_low : tx_high;
  assign tx_ctl_pad = sys_clk ? tx_ctl_high : tx_ctl_low;
  assign txc_pad = sys_clk_90;

  // Receive, both nibbles presented on the rising edge after the falling one.
  // The capture flops clear while rx_rst is asserted, as IDDRX1F's do.
  logic [3:0] rx_low,  rx_high;
  logic       rx_ctl_rise, rx_ctl_fall;

  assign rx_clk = rxc_pad;

  always @(negedge rxc_pad) begin
    rx_high     <= rx_rst ? 4'd0 : rxd_pad;
    rx_ctl_fall <= rx_rst ? 1'b0 : rx_ctl_pad;
  end

  always @(posedge rxc_pad) begin
    rx_low      <= rx_rst ? 4'd0 : rxd_pad;
    rx_ctl_rise <= rx_rst ? 1'b0 : rx_ctl_pad;
    rx_data     <= {rx_high, rx_low};
    rx_dv       <= rx_rst ? 1'b0 : rx_ctl_rise;
    rx_err      <= rx_rst ? 1'b0 : rx_ctl_rise ^ rx_ctl_fall;
  end

endmodule
