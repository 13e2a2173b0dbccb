// System side: event FIFO, packetizer, both MACs, responder, registers, bridge
//
// Everything here runs on sys_clk except the write side of the event FIFO and
// the core half of the bridge (core_clk) and the receive front end of each
// port (its rx_clk). The crossings are listed in event_fifo, rx_fifo,
// reg_bridge and sys_regs, and the status synchronizers are below.
module sys_top (
    input  logic        sys_clk,
    input  logic        sys_rst,
    input  logic        core_clk,
    input  logic        core_rst,

    // status and control
    input  logic        ref_present,
    input  logic        ref_locked,
    input  logic        sys_locked,
    input  logic        core_in_reset,
    input  logic        lanes_in_reset,
    input  logic [31:0] ref_freq,
    input  logic [31:0] ref_losses,
    output logic        soft_core_reset,
    output logic        soft_lane_reset,
    input  logic        busy,

    // event FIFO write side, core clock
    input  logic        fifo_wr_en,
    input  logic [35:0] fifo_wr_data,
    input  logic        fifo_wr_commit,
    output logic [14:0] fifo_wr_free,

    // core register bus, core clock
    output logic        core_req,
    output logic        core_we,
    output logic [15:0] core_addr,
    output logic [31:0] core_wdata,
    input  logic        core_ack,
    input  logic        core_err,
    input  logic [31:0] core_rdata,

    // port 0
    output logic [7:0]  tx_data0,
    output logic        tx_en0,
    output logic        tx_err0,
    input  logic        rx_clk0,
    input  logic        rx_rst0,
    input  logic [7:0]  rx_data0,
    input  logic        rx_dv0,
    input  logic        rx_err0,

    // port 1
    output logic [7:0]  tx_data1,
    output logic        tx_en1,
    output logic        tx_err1,
    input  logic        rx_clk1,
    input  logic        rx_rst1,
    input  logic [7:0]  rx_data1,
    input  logic        rx_dv1,
    input  logic        rx_err1,

    // PHY management
    output logic        phy_mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in,
    output logic [1:0]  phy_reset_n,
    input  logic [1:0]  phy_int_n,
    output logic        link_activity
);

    // Reset copies
    // Every unit takes the system reset from a flop of its own near its
    // loads, so the reset leaves the sequencer with a few loads and a whole
    // cycle. The blocks carry keep because Yosys merges flops of the same
    // input otherwise. Each copy starts asserted from configuration, like the
    // synchronizer that feeds it.
    /* verilator lint_off PROCASSINIT */
    logic registers_rst = 1'b1, bridge_rst = 1'b1, events_rst = 1'b1;
    logic datagrams_rst = 1'b1, responder_rst = 1'b1, activity_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge sys_clk) registers_rst <= sys_rst;
    (* keep *) always_ff @(posedge sys_clk) bridge_rst    <= sys_rst;
    (* keep *) always_ff @(posedge sys_clk) events_rst    <= sys_rst;
    (* keep *) always_ff @(posedge sys_clk) datagrams_rst <= sys_rst;
    (* keep *) always_ff @(posedge sys_clk) responder_rst <= sys_rst;
    (* keep *) always_ff @(posedge sys_clk) activity_rst  <= sys_rst;

    // status synchronizers, quasi-static levels
    logic [1:0] ref_locked_sync, sys_locked_sync, busy_sync;

    always_ff @(posedge sys_clk) begin
        ref_locked_sync <= {ref_locked_sync[0], ref_locked};
        sys_locked_sync <= {sys_locked_sync[0], sys_locked};
        busy_sync       <= {busy_sync[0], busy};
    end

    // registers
    logic        readout_enable, counters_clear;
    logic [47:0] dest_mac;
    logic [31:0] dest_ip;
    logic [15:0] dest_port, flush_us;
    logic [95:0] src_mac;
    logic [63:0] src_ip;
    logic [31:0] reg_port;
    logic [31:0] next_sequence, aborts;
    logic [63:0] datagrams_sent, frames_sent;
    logic [1:0]  rx_frame_toggle, rx_fcs_error_toggle, rx_length_drop_toggle, rx_fifo_drop_toggle;
    logic [1:0]  arp_reply, echo_reply, register_request;

    logic        access_valid, access_write, access_done;
    logic [15:0] access_address;
    logic [31:0] access_wdata, access_rdata;
    logic [2:0]  access_status;
    logic        bridge_valid, bridge_write, bridge_done;
    logic [15:0] bridge_address;
    logic [31:0] bridge_wdata, bridge_rdata;
    logic [2:0]  bridge_status;

    sys_regs registers (
        .clk(sys_clk), .rst(registers_rst),
        .access_valid, .access_write, .access_address, .access_wdata,
        .access_done, .access_status, .access_rdata,
        .bridge_valid, .bridge_write, .bridge_address, .bridge_wdata,
        .bridge_done, .bridge_status, .bridge_rdata,
        .readout_enable, .soft_core_reset, .soft_lane_reset, .counters_clear,
        .dest_mac, .dest_ip, .dest_port, .flush_us, .src_mac, .src_ip, .reg_port,
        .ref_present, .ref_locked(ref_locked_sync[1]), .sys_locked(sys_locked_sync[1]),
        .core_in_reset, .lanes_in_reset, .busy(busy_sync[1]),
        .ref_losses, .ref_freq, .sequence_number(next_sequence), .aborts,
        .datagrams_sent, .frames_sent,
        .rx_frame_toggle, .rx_fcs_error_toggle, .rx_length_drop_toggle, .rx_fifo_drop_toggle,
        .arp_reply, .echo_reply, .register_request,
        .phy_reset_n, .phy_int_n,
        .mdc(phy_mdc), .mdio_out, .mdio_oe, .mdio_in
    );

    reg_bridge bridge (
        .sys_clk, .sys_rst(bridge_rst), .core_held(core_in_reset),
        .access_valid(bridge_valid), .access_write(bridge_write),
        .access_address(bridge_address), .access_wdata(bridge_wdata),
        .access_done(bridge_done), .access_status(bridge_status), .access_rdata(bridge_rdata),
        .core_clk, .core_rst,
        .req(core_req), .we(core_we), .addr(core_addr), .wdata(core_wdata),
        .ack(core_ack), .err(core_err), .rdata(core_rdata)
    );

    // event path
    logic        rd_ready, rd_en, rd_writer_reset;
    logic [35:0] rd_data;
    logic [1:0]  port_room, payload_we, datagram_valid;
    logic [8:0]  payload_addr;
    logic [31:0] payload_data, datagram_sequence;
    logic [10:0] datagram_length;
    logic [15:0] datagram_offset;
    logic        datagram_restart;

    // The packetizer only needs to know that an entry is ready
    /* verilator lint_off PINCONNECTEMPTY */
    event_fifo events (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_en(fifo_wr_en), .wr_data(fifo_wr_data), .wr_commit(fifo_wr_commit),
        .wr_free(fifo_wr_free),
        .rd_clk(sys_clk), .rd_rst(events_rst),
        .rd_avail(), .rd_ready, .rd_en, .rd_data, .rd_writer_reset
    );
    /* verilator lint_on PINCONNECTEMPTY */

    packetizer datagrams (
        .clk(sys_clk), .rst(datagrams_rst),
        .rd_ready, .rd_en, .rd_data, .rd_writer_reset,
        .readout_enable, .flush_us,
        .port_room, .payload_we, .payload_addr, .payload_data,
        .datagram_valid, .datagram_length, .datagram_offset,
        .datagram_restart, .datagram_sequence,
        .counters_clear, .next_sequence, .aborts
    );

    // receive front ends
    logic [15:0] fifo_data;
    logic [1:0]  fifo_valid, fifo_last, fifo_ready;

    for (genvar p = 0; p < 2; p++) begin : g_receive
        logic       rx_clk, rx_rst, rx_dv, rx_err;
        logic [7:0] rx_data;
        logic       mac_valid, mac_last, mac_good;
        logic [7:0] mac_data;
        /* verilator lint_off PROCASSINIT */
        logic       read_rst = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge sys_clk) read_rst <= sys_rst;

        assign rx_clk  = p == 0 ? rx_clk0 : rx_clk1;
        assign rx_rst  = p == 0 ? rx_rst0 : rx_rst1;
        assign rx_data = p == 0 ? rx_data0 : rx_data1;
        assign rx_dv   = p == 0 ? rx_dv0 : rx_dv1;
        assign rx_err  = p == 0 ? rx_err0 : rx_err1;

        mac_rx mac (
            .clk(rx_clk), .rst(rx_rst),
            .rx_data, .rx_dv, .rx_err,
            .own_mac(src_mac[48*p +: 48]),
            .out_data(mac_data), .out_valid(mac_valid), .out_last(mac_last), .out_good(mac_good),
            .frame_toggle(rx_frame_toggle[p]), .fcs_error_toggle(rx_fcs_error_toggle[p]),
            .drop_toggle(rx_length_drop_toggle[p])
        );

        rx_fifo fifo (
            .wr_clk(rx_clk), .wr_rst(rx_rst),
            .wr_data(mac_data), .wr_valid(mac_valid), .wr_last(mac_last), .wr_good(mac_good),
            .wr_drop_toggle(rx_fifo_drop_toggle[p]),
            .rd_clk(sys_clk), .rd_rst(read_rst),
            .rd_data(fifo_data[8*p +: 8]), .rd_valid(fifo_valid[p]), .rd_last(fifo_last[p]),
            .rd_ready(fifo_ready[p])
        );
    end

    // responder
    logic [1:0] reply_valid, reply_ready;
    logic [7:0] reply_data;
    logic       reply_last;

    net_responder responder (
        .clk(sys_clk), .rst(responder_rst),
        .rx_data(fifo_data), .rx_valid(fifo_valid), .rx_last(fifo_last), .rx_ready(fifo_ready),
        .reply_valid, .reply_data, .reply_last, .reply_ready,
        .src_mac, .src_ip, .reg_port,
        .access_valid, .access_write, .access_address, .access_wdata,
        .access_done, .access_status, .access_rdata,
        .arp_reply, .echo_reply, .register_request
    );

    // transmit MACs
    logic [7:0] tx_data [2];
    logic [1:0] tx_en;

    for (genvar p = 0; p < 2; p++) begin : g_transmit
        /* verilator lint_off PROCASSINIT */
        logic rst = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge sys_clk) rst <= sys_rst;

        mac_tx #(.PORT(4'(p))) mac (
            .clk(sys_clk), .rst,
            .src_mac(src_mac[48*p +: 48]), .src_ip(src_ip[32*p +: 32]),
            .dst_mac(dest_mac), .dst_ip(dest_ip), .dst_port(dest_port),
            .payload_we(payload_we[p]), .payload_addr, .payload_data,
            .datagram_valid(datagram_valid[p]), .datagram_length, .datagram_offset,
            .datagram_restart, .datagram_sequence, .datagram_room(port_room[p]),
            .reply_valid(reply_valid[p]), .reply_data, .reply_last, .reply_ready(reply_ready[p]),
            .tx_data(tx_data[p]), .tx_en(tx_en[p]),
            .counters_clear,
            .datagrams_sent(datagrams_sent[32*p +: 32]), .frames_sent(frames_sent[32*p +: 32])
        );
    end

    assign tx_data0 = tx_data[0];
    assign tx_data1 = tx_data[1];
    assign tx_en0   = tx_en[0];
    assign tx_en1   = tx_en[1];
    assign tx_err0  = 1'b0;
    assign tx_err1  = 1'b0;

    // Activity light, stretched to about 30 ms
    // activity_on follows activity_timer != 0 from a flop, decided a cycle
    // ahead, so the zero compare no longer drives the timer's enable.
    logic [21:0] activity_timer;
    logic [1:0]  frame_seen_last;
    logic        activity_on;

    always_ff @(posedge sys_clk) begin
        frame_seen_last <= fifo_valid & fifo_last & fifo_ready;
        if (tx_en != 2'b00 || frame_seen_last != 2'b00) begin
            activity_timer <= '1;
            activity_on    <= 1'b1;
        end else if (activity_on) begin
            activity_timer <= activity_timer - 1'b1;
            activity_on    <= activity_timer != 22'd1;
        end
        if (activity_rst) begin
            activity_timer <= '0;
            activity_on    <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge sys_clk)
        if (!activity_rst && activity_on !== (activity_timer != '0))
            $error("sys_top: activity_on differs from the activity timer");
`endif

    assign link_activity = activity_on;

endmodule
