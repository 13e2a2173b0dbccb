// Concentrator top level

module daq_top
    import pin_pkg::*;
(
    input  logic [27:0] lane_pad,
    output logic [3:0]  cmd_pad,
    output logic [1:0]  fwd_clk_pad,
    input  logic        ref_clk_pad,
    input  logic        osc_clk_pad,

    output logic        rgmii0_txc,
    output logic [3:0]  rgmii0_txd,
    output logic        rgmii0_tx_ctl,
    input  logic        rgmii0_rxc,
    input  logic [3:0]  rgmii0_rxd,
    input  logic        rgmii0_rx_ctl,

    output logic        rgmii1_txc,
    output logic [3:0]  rgmii1_txd,
    output logic        rgmii1_tx_ctl,
    input  logic        rgmii1_rxc,
    input  logic [3:0]  rgmii1_rxd,
    input  logic        rgmii1_rx_ctl,

    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic [1:0]  phy_reset_n,
    input  logic [1:0]  phy_int_n,

    output logic [3:0]  led
);

    // Clocks
    logic eclk_left, eclk_right;
    logic lane_clk_left, lane_clk_right;
    logic core_clk, bx_clk, sys_clk, sys_clk_90;
    logic ref_locked, ref_heartbeat, sys_locked;
    logic ref_pll_reset;
    logic eclk_stop_left, eclk_stop_right;
    logic div_reset_left, div_reset_right;

    daq_clocking clocks (
        .ref_clk_pad, .osc_clk_pad,
        .ref_pll_reset,
        .eclk_stop_left, .eclk_stop_right,
        .div_reset_left, .div_reset_right,
        .eclk_left, .eclk_right,
        .lane_clk_left, .lane_clk_right,
        .core_clk, .bx_clk,
        .ref_locked, .ref_heartbeat,
        .sys_clk, .sys_clk_90, .sys_locked
    );

    // Resets and clock monitor
    logic sys_rst, core_rst;
    logic [1:0] lane_rst_left, lane_rst_right;
    logic rx_clk0, rx_clk1, rx_rst0, rx_rst1;
    logic ref_present;
    logic [31:0] ref_freq, ref_losses;
    logic soft_core_reset, soft_lane_reset;
    logic core_in_reset, lanes_in_reset;

    // System reset copies for the monitor and the transmit DDR cells, each
    // kept as a flop of its own as in sys_top
    /* verilator lint_off PROCASSINIT */
    logic monitor_rst = 1'b1, port0_tx_rst = 1'b1, port1_tx_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge sys_clk) monitor_rst  <= sys_rst;
    (* keep *) always_ff @(posedge sys_clk) port0_tx_rst <= sys_rst;
    (* keep *) always_ff @(posedge sys_clk) port1_tx_rst <= sys_rst;

    clock_monitor monitor (
        .sys_clk, .sys_rst(monitor_rst), .ref_heartbeat,
        .ref_present, .ref_freq, .ref_losses
    );

    reset_sequencer sequencer (
        .sys_clk, .sys_locked, .ref_locked, .ref_present,
        .soft_core_reset, .soft_lane_reset,
        .sys_rst, .ref_pll_reset,
        .eclk_stop_left, .eclk_stop_right,
        .div_reset_left, .div_reset_right,
        .core_in_reset, .lanes_in_reset,
        .core_clk, .core_rst,
        .lane_clk_left, .lane_rst_left,
        .lane_clk_right, .lane_rst_right,
        .rx_clk0, .rx_rst0,
        .rx_clk1, .rx_rst1
    );

    // Lanes
    logic [28*2-1:0]   lane_frame_bank;
    logic [28*4-1:0]   lane_read_address;
    logic [28*30-1:0]  lane_read_codewords;
    logic [27:0]       lane_frame_toggle, lane_frame_first, lane_frame_damaged;
    logic [27:0]       lane_locked, lane_enable;
    logic              probe_toggle;
    logic [28*32-1:0]  lane_status;
    logic [27:0]       lane_fb_toggle, lane_fb_bad;
    logic [28*5-1:0]   lane_fb_bits;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        localparam bit LEFT = i < 14;

        logic       eclk, sclk, rst;
        logic       delay_load, delay_move, delay_dir, delay_cflag;
        logic [3:0] rx_bits;

        assign eclk = LEFT ? eclk_left : eclk_right;
        assign sclk = LEFT ? lane_clk_left : lane_clk_right;
        assign rst  = LEFT ? lane_rst_left[i / 7 % 2] : lane_rst_right[i / 7 % 2];

        lane_phy phy (
            .pad(lane_pad[i]), .eclk, .sclk, .rst,
            .delay_load, .delay_move, .delay_dir, .delay_cflag,
            .rx_bits
        );

        lane_rx #(.INVERT(LANE_INVERT[i])) receiver (
            .clk(sclk), .rst,
            .rx_bits,
            .delay_load, .delay_move, .delay_dir, .delay_cflag,
            .read_address(lane_read_address[4*i +: 4]),
            .read_codewords(lane_read_codewords[30*i +: 30]),
            .frame_bank(lane_frame_bank[2*i +: 2]),
            .frame_toggle(lane_frame_toggle[i]),
            .frame_first(lane_frame_first[i]),
            .frame_damaged(lane_frame_damaged[i]),
            .locked(lane_locked[i]),
            .fb_toggle(lane_fb_toggle[i]),
            .fb_bits(lane_fb_bits[5*i +: 5]),
            .fb_bad(lane_fb_bad[i]),
            .enable(lane_enable[i]),
            .probe_toggle,
            .status(lane_status[32*i +: 32])
        );
    end

    // Command pairs
    logic [4*52-1:0]  cmd_frame;
    logic [3:0]       cmd_toggle;

    for (genvar c = 0; c < 4; c++) begin : g_cmd
        localparam bit LEFT = c < 2;

        logic       eclk, sclk, stop, phy_rst;
        logic [3:0] tx_bits;

        assign eclk = LEFT ? eclk_left : eclk_right;
        assign sclk = LEFT ? lane_clk_left : lane_clk_right;
        assign stop = LEFT ? lane_rst_left[c % 2] : lane_rst_right[c % 2];

        cmd_serializer serializer (
            .sclk, .stop,
            .scrambled(cmd_frame[52*c +: 52]),
            .frame_toggle(cmd_toggle[c]),
            .tx_bits, .phy_rst
        );

        cmd_phy phy (.pad(cmd_pad[c]), .eclk, .sclk, .rst(phy_rst), .tx_bits);
    end

    // Forwarded clocks
    fwd_clk_phy forward_left  (.pad(fwd_clk_pad[0]), .bx_clk);
    fwd_clk_phy forward_right (.pad(fwd_clk_pad[1]), .bx_clk);

    // Core
    logic        busy;
    logic        lanes_locked;
    logic        fifo_wr_en, fifo_wr_commit;
    logic [35:0] fifo_wr_data;
    logic [14:0] fifo_wr_free;
    logic        core_req, core_we, core_ack, core_err;
    logic [15:0] core_addr;
    logic [31:0] core_wdata, core_rdata;

    core_top core (
        .core_clk, .core_rst,
        .lane_frame_bank, .lane_frame_toggle, .lane_frame_first, .lane_frame_damaged,
        .lane_read_address, .lane_read_codewords,
        .lane_locked, .lane_status, .lane_enable, .probe_toggle,
        .lane_fb_toggle, .lane_fb_bits, .lane_fb_bad,
        .cmd_frame, .cmd_toggle,
        .busy, .lanes_locked,
        .fifo_wr_en, .fifo_wr_data, .fifo_wr_commit, .fifo_wr_free,
        .req(core_req), .we(core_we), .addr(core_addr), .wdata(core_wdata),
        .ack(core_ack), .err(core_err), .rdata(core_rdata)
    );

    // System side
    logic [7:0] tx_data0, tx_data1, rx_data0, rx_data1;
    logic       tx_en0, tx_err0, tx_en1, tx_err1;
    logic       rx_dv0, rx_err0, rx_dv1, rx_err1;
    logic       mdio_out, mdio_oe;
    logic       link_activity;

    sys_top system (
        .sys_clk, .sys_rst,
        .core_clk, .core_rst,
        .ref_present, .ref_locked, .sys_locked,
        .core_in_reset, .lanes_in_reset,
        .ref_freq, .ref_losses,
        .soft_core_reset, .soft_lane_reset,
        .busy,
        .fifo_wr_en, .fifo_wr_data, .fifo_wr_commit, .fifo_wr_free,
        .core_req, .core_we, .core_addr, .core_wdata,
        .core_ack, .core_err, .core_rdata,
        .tx_data0, .tx_en0, .tx_err0,
        .rx_clk0, .rx_rst0, .rx_data0, .rx_dv0, .rx_err0,
        .tx_data1, .tx_en1, .tx_err1,
        .rx_clk1, .rx_rst1, .rx_data1, .rx_dv1, .rx_err1,
        .phy_mdc, .mdio_out, .mdio_oe, .mdio_in(phy_mdio),
        .phy_reset_n, .phy_int_n,
        .link_activity
    );

    assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

    rgmii_phy port0 (
        .sys_clk, .sys_clk_90, .tx_rst(port0_tx_rst),
        .tx_data(tx_data0), .tx_en(tx_en0), .tx_err(tx_err0),
        .txc_pad(rgmii0_txc), .txd_pad(rgmii0_txd), .tx_ctl_pad(rgmii0_tx_ctl),
        .rxc_pad(rgmii0_rxc), .rxd_pad(rgmii0_rxd), .rx_ctl_pad(rgmii0_rx_ctl),
        .rx_clk(rx_clk0), .rx_rst(rx_rst0),
        .rx_data(rx_data0), .rx_dv(rx_dv0), .rx_err(rx_err0)
    );

    rgmii_phy port1 (
        .sys_clk, .sys_clk_90, .tx_rst(port1_tx_rst),
        .tx_data(tx_data1), .tx_en(tx_en1), .tx_err(tx_err1),
        .txc_pad(rgmii1_txc), .txd_pad(rgmii1_txd), .tx_ctl_pad(rgmii1_tx_ctl),
        .rxc_pad(rgmii1_rxc), .rxd_pad(rgmii1_rxd), .rx_ctl_pad(rgmii1_rx_ctl),
        .rx_clk(rx_clk1), .rx_rst(rx_rst1),
        .rx_data(rx_data1), .rx_dv(rx_dv1), .rx_err(rx_err1)
    );

    // Status LEDs
    // Lane lock and busy come from single core flops and only drive LEDs, so
    // a two-flop synchronizer is all they need.
    logic [1:0] all_locked_sync, busy_sync;

    always_ff @(posedge sys_clk) begin
        all_locked_sync <= {all_locked_sync[0], lanes_locked};
        busy_sync       <= {busy_sync[0], busy};
        led             <= {busy_sync[1], link_activity, all_locked_sync[1], ref_present};
    end

endmodule
