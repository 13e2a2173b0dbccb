// System registers (0x0000-0x0FFF) and the route to the core bridge
//
// An access is held on access_valid until access_done. Addresses from 0x1000
// up are passed to the bridge unchanged. Local registers answer in three cycles,
// and a write to a read-only or missing register answers status 1. Counters
// are 32 bits and saturate. Receive events arrive as toggles from the
// receive clocks.
//
// Crossings
//   rx_*_toggle   rx_clk0/1 -> sys  two-flop synchronizer, one event per
//                                   toggle, events at least 64 cycles apart
//   status levels async -> sys      two-flop synchronizer in sys_top
//   phy_int_n     pins -> sys       two-flop synchronizer
module sys_regs #(
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    input  logic        clk,
    input  logic        rst,

    // access from the register protocol
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [15:0] access_address,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [2:0]  access_status,
    output logic [31:0] access_rdata,

    // core registers through the bridge
    output logic        bridge_valid,
    output logic        bridge_write,
    output logic [15:0] bridge_address,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_done,
    input  logic [2:0]  bridge_status,
    input  logic [31:0] bridge_rdata,

    // control
    output logic        readout_enable,
    output logic        soft_core_reset,
    output logic        soft_lane_reset,
    output logic        counters_clear,
    output logic [47:0] dest_mac,
    output logic [31:0] dest_ip,
    output logic [15:0] dest_port,
    output logic [15:0] flush_us,
    output logic [95:0] src_mac,
    output logic [63:0] src_ip,
    output logic [31:0] reg_port,

    // status, already synchronized
    input  logic        ref_present,
    input  logic        ref_locked,
    input  logic        sys_locked,
    input  logic        core_in_reset,
    input  logic        lanes_in_reset,
    input  logic        busy,
    input  logic [31:0] ref_losses,
    input  logic [31:0] ref_freq,
    input  logic [31:0] sequence_number,
    input  logic [31:0] aborts,

    // transmit counters, port p in bits [32p+31:32p]
    input  logic [63:0] datagrams_sent,
    input  logic [63:0] frames_sent,

    // per-port events, port p in bit p
    input  logic [1:0]  rx_frame_toggle,
    input  logic [1:0]  rx_fcs_error_toggle,
    input  logic [1:0]  rx_length_drop_toggle,
    input  logic [1:0]  rx_fifo_drop_toggle,
    input  logic [1:0]  arp_reply,
    input  logic [1:0]  echo_reply,
    input  logic [1:0]  register_request,

    // PHY management
    output logic [1:0]  phy_reset_n,
    input  logic [1:0]  phy_int_n,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);

    localparam logic [2:0] STATUS_DONE = 3'd0, STATUS_BAD_ADDRESS = 3'd1;

    // receive event toggles
    logic [7:0] toggle_in, toggle_sync_0, toggle_sync_1, toggle_last;
    logic [7:0] rx_event;

    assign toggle_in = {rx_fifo_drop_toggle, rx_length_drop_toggle,
                        rx_fcs_error_toggle, rx_frame_toggle};

    always_ff @(posedge clk) begin
        toggle_sync_0 <= toggle_in;
        toggle_sync_1 <= toggle_sync_0;
        toggle_last   <= toggle_sync_1;
    end

    assign rx_event = (toggle_sync_1 ^ toggle_last) & {8{!rst}};

    // Port counters live in a small memory, index 8p + (register offset - 6).
    // Events wait as 2-bit pending counts. Each cycle the lowest slot with a
    // pending count is picked, a cycle later its counter is read, and a
    // cycle after that its count is added in, so one adder serves all
    // counters. Events of one counter come at least 64 cycles apart, so a
    // pending count never saturates.
    //
    // Slots 6, 7, 14 and 15 have no counter, so their pending counts stay
    // zero and they are left out of the pick.
    //
    // The slot being read is left out of the pick. Its sum is written at the
    // end of the next cycle, so a second pick of the same slot must not read
    // the memory before then.
    localparam logic [15:0] SLOTS_USED = 16'h3F3F;

    logic [31:0] counter_memory [16];
    logic [1:0]  counter_step [16];
    logic [1:0]  pending [16];
    logic [15:0] eligible, serve_hot, read_hot;
    logic        pick_valid [16];
    logic [3:0]  pick_slot [16];
    logic [1:0]  pick_amount [16];
    logic [3:0]  serve_slot, clear_slot;
    logic [1:0]  serve_amount;
    logic        clearing;
    logic        read_valid, add_valid;
    logic [3:0]  read_slot, add_slot;
    logic [1:0]  read_amount, add_amount;
    logic [31:0] add_value, counter_read;
    logic [32:0] add_sum;

    always_comb begin
        for (int i = 0; i < 16; i++)
            counter_step[i] = 2'd0;
        for (int p = 0; p < 2; p++) begin
            counter_step[8*p + 0] = {1'b0, rx_event[p]};
            counter_step[8*p + 1] = {1'b0, rx_event[2 + p]};
            counter_step[8*p + 2] = {1'b0, rx_event[4 + p]} + {1'b0, rx_event[6 + p]};
            counter_step[8*p + 3] = {1'b0, arp_reply[p]};
            counter_step[8*p + 4] = {1'b0, echo_reply[p]};
            counter_step[8*p + 5] = {1'b0, register_request[p]};
        end

        // lowest eligible slot as a one-hot, for the pending counts
        for (int i = 0; i < 16; i++)
            eligible[i] = SLOTS_USED[i] && pending[i] != 2'd0 && !read_hot[i];
        serve_hot = eligible & (~eligible + 16'd1);

        // Its number and count
        // They are picked by a tree of pairs, each keeping its lower half
        // when that has an eligible slot. This keeps the carry chain of
        // serve_hot and the wide OR behind it off read_slot and read_amount.
        for (int i = 0; i < 16; i++) begin
            pick_valid[i]  = eligible[i];
            pick_slot[i]   = eligible[i] ? 4'(i) : 4'd0;
            pick_amount[i] = eligible[i] ? pending[i] : 2'd0;
        end
        for (int span = 1; span < 16; span *= 2)
            for (int i = 0; i < 16; i += 2 * span)
                if (!pick_valid[i]) begin
                    pick_valid[i]  = pick_valid[i + span];
                    pick_slot[i]   = pick_slot[i + span];
                    pick_amount[i] = pick_amount[i + span];
                end
        serve_slot   = pick_slot[0];
        serve_amount = pick_amount[0];
    end

`ifndef SYNTHESIS
    logic [3:0] hot_slot;
    logic [1:0] hot_amount;

    always_comb begin
        hot_slot   = 4'd0;
        hot_amount = 2'd0;
        for (int i = 0; i < 16; i++) begin
            hot_slot   = hot_slot | (4'(i) & {4{serve_hot[i]}});
            hot_amount = hot_amount | (pending[i] & {2{serve_hot[i]}});
        end
    end

    always @(posedge clk)
        if (!rst) begin
            if ({serve_slot, serve_amount} !== {hot_slot, hot_amount})
                $error("sys_regs: serve pick differs from the one-hot pick");
            for (int i = 0; i < 16; i++)
                if (!SLOTS_USED[i] && pending[i] != 2'd0)
                    $error("sys_regs: pending count in unused slot %0d", i);
        end
`endif

    assign add_sum = {1'b0, add_value} + {31'd0, add_amount};

    always_ff @(posedge clk) begin
        add_value <= counter_memory[read_slot];
        if (clearing)
            counter_memory[clear_slot] <= '0;
        else if (add_valid)
            counter_memory[add_slot] <= add_sum[32] ? '1 : add_sum[31:0];
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            if (serve_hot[i] && !clearing)
                pending[i] <= counter_step[i];
            else if ({1'b0, pending[i]} + {1'b0, counter_step[i]} > 3'd3)
                pending[i] <= 2'd3;
            else
                pending[i] <= pending[i] + counter_step[i];
        end

        read_hot    <= clearing ? '0 : serve_hot;
        read_valid  <= eligible != '0 && !clearing;
        read_slot   <= serve_slot;
        read_amount <= serve_amount;
        add_valid   <= read_valid && !clearing;
        add_slot    <= read_slot;
        add_amount  <= read_amount;

        // clear sweep over every slot
        if (clearing)
            clear_slot <= clear_slot + 1'b1;
        if (clearing && clear_slot == 4'd15)
            clearing <= 1'b0;
        if (rst || counters_clear) begin
            clearing   <= 1'b1;
            clear_slot <= 4'd0;
            read_hot   <= '0;
            read_valid <= 1'b0;
            add_valid  <= 1'b0;
            for (int i = 0; i < 16; i++)
                pending[i] <= 2'd0;
        end
    end

    // MDIO master, shared by both ports' windows
    logic        mdio_start, mdio_busy;
    logic [26:0] mdio_command;
    logic [15:0] mdio_rdata;

    mdio_master mdio (
        .clk(clk), .rst(rst),
        .start(mdio_start), .read(mdio_command[26]), .phy(mdio_command[25:21]),
        .register(mdio_command[20:16]), .wdata(mdio_command[15:0]),
        .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
    );

    // register access
    logic        local_active, is_core, read_only, known;
    logic [31:0] read_value;
    logic [2:0]  control;
    logic [31:0] scratch;
    logic [1:0]  phy_reset;

    // The bridge's crossing registers take bridge_valid from the first
    // clock edge on, before the reset has reached it, so it starts from its
    // configuration value.
    /* verilator lint_off PROCASSINIT */
    initial bridge_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */

    assign is_core = access_address[15:12] != 4'h0;

    // Access taken for a local register
    // The address, data and write decode are registered as the access is
    // taken, and the register is written or read a cycle later from those
    // flops, so each register's clock enable comes straight from its own
    // strobe flop. The read picks its word over two cycles, so the answer
    // leaves in the third cycle.
    logic        local_write, local_bad, local_system, local_half, local_counter;
    logic [3:0]  counter_address;
    logic [31:0] write_data;

    logic        write_scratch, write_control, write_dest_mac_high, write_dest_mac_low,
                 write_dest_ip, write_dest_port, write_flush, write_mdio;
    logic [1:0]  write_src_mac_high, write_src_mac_low, write_src_ip, write_reg_port,
                 write_phy_reset;

    // PHY interrupt pins
    logic [1:0] interrupt_meta, interrupt_sync;

    always_ff @(posedge clk) begin
        interrupt_meta <= phy_int_n;
        interrupt_sync <= interrupt_meta;
    end

    // read views, one 16-word page for the system block and one per port
    localparam logic [15:0] SYSTEM_KNOWN     = 16'h7F7F;
    localparam logic [15:0] SYSTEM_READ_ONLY = 16'h6073;
    localparam logic [15:0] PORT_KNOWN       = 16'h7FFF;
    localparam logic [15:0] PORT_READ_ONLY   = 16'h2FF0;

    logic [31:0] system_view [16];
    logic [31:0] port_view [2][16];

    always_comb begin
        for (int i = 0; i < 16; i++)
            system_view[i] = '0;
        system_view[0]  = 32'h4D44_4151;
        system_view[1]  = VERSION;
        system_view[2]  = scratch;
        system_view[3]  = {29'd0, control};
        system_view[4]  = {26'd0, busy, lanes_in_reset, core_in_reset,
                           sys_locked, ref_locked, ref_present};
        system_view[5]  = ref_losses;
        system_view[6]  = ref_freq;
        system_view[8]  = {16'd0, dest_mac[47:32]};
        system_view[9]  = dest_mac[31:0];
        system_view[10] = dest_ip;
        system_view[11] = {16'd0, dest_port};
        system_view[12] = {16'd0, flush_us};
        system_view[13] = sequence_number;
        system_view[14] = aborts;

        for (int p = 0; p < 2; p++) begin
            for (int i = 0; i < 16; i++)
                port_view[p][i] = '0;
            port_view[p][0]  = {16'd0, src_mac[48*p + 32 +: 16]};
            port_view[p][1]  = src_mac[48*p +: 32];
            port_view[p][2]  = src_ip[32*p +: 32];
            port_view[p][3]  = {16'd0, reg_port[16*p +: 16]};
            port_view[p][4]  = datagrams_sent[32*p +: 32];
            port_view[p][5]  = frames_sent[32*p +: 32];
            port_view[p][12] = {mdio_busy, 4'd0, mdio_command};
            port_view[p][13] = {mdio_busy, 15'd0, mdio_rdata};
            port_view[p][14] = {23'd0, !interrupt_sync[p], 7'd0, phy_reset[p]};
        end
    end

    // decode of the offered access
    logic       is_system, is_port, in_page, writable;
    logic       access_port;
    logic [1:0] port_hot;
    logic [3:0] access_word;

    assign access_port = access_address[9];
    assign port_hot    = access_port ? 2'b10 : 2'b01;
    assign access_word = access_address[3:0];
    assign is_system   = access_address[15:8] == 8'h00;
    assign is_port     = access_address[15:8] == 8'h01 || access_address[15:8] == 8'h02;
    assign in_page     = access_address[7:4] == 4'h0;
    assign known       = in_page && (is_system ? SYSTEM_KNOWN[access_word]
                                               : is_port && PORT_KNOWN[access_word]);
    assign read_only   = is_system ? SYSTEM_READ_ONLY[access_word] : PORT_READ_ONLY[access_word];
    assign writable    = access_write && known && !read_only;

    // Read of the taken access, over two cycles: each page's half picked by
    // the low word bits, then the half, page or counter
    logic [31:0] system_half [2], port_half [2], counter_value;
    logic        local_finish;

    logic taking_access, taking_local;

    assign taking_access = access_valid && !access_done && !local_active && !local_finish
                        && !bridge_valid;
    assign taking_local  = taking_access && !is_core;

    // Selects of the first read stage, one copy for each half
    // The copies are kept so that each drives a quarter of the multiplexers,
    // which are spread over the system and port views.
    logic [1:0][2:0] system_select, port_select;
    logic [1:0]      port_page;

    for (genvar h = 0; h < 2; h++) begin : select_copy
        (* keep *)
        always_ff @(posedge clk)
            if (taking_local)
                system_select[h] <= access_word[2:0];

        (* keep *)
        always_ff @(posedge clk)
            if (taking_local) begin
                port_select[h] <= access_word[2:0];
                port_page[h]   <= access_port;
            end
    end

    assign counter_read = counter_memory[counter_address];
    assign read_value   = local_counter ? counter_value
                        : local_system ? system_half[local_half]
                        : port_half[local_half];

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            system_half[h] <= system_view[{1'(h), system_select[h]}];
            port_half[h]   <= port_view[port_page[h]][{1'(h), port_select[h]}];
        end
        counter_value <= counter_read;
    end

    always_ff @(posedge clk) begin
        access_done    <= 1'b0;
        counters_clear <= 1'b0;
        mdio_start     <= 1'b0;

        // Strobes last one cycle. They are not set in a reset cycle, so
        // they need no reset of their own.
        write_scratch       <= 1'b0;
        write_control       <= 1'b0;
        write_dest_mac_high <= 1'b0;
        write_dest_mac_low  <= 1'b0;
        write_dest_ip       <= 1'b0;
        write_dest_port     <= 1'b0;
        write_flush         <= 1'b0;
        write_mdio          <= 1'b0;
        write_src_mac_high  <= 2'b00;
        write_src_mac_low   <= 2'b00;
        write_src_ip        <= 2'b00;
        write_reg_port      <= 2'b00;
        write_phy_reset     <= 2'b00;

        if (taking_access) begin
            if (is_core) begin
                bridge_valid   <= 1'b1;
                bridge_write   <= access_write;
                bridge_address <= access_address;
                bridge_wdata   <= access_wdata;
            end else begin
                local_active    <= 1'b1;
                local_write     <= access_write;
                local_bad       <= !known || (access_write && read_only);
                local_system    <= is_system;
                local_half      <= access_word[3];
                local_counter   <= !is_system && access_word >= 4'd6 && access_word <= 4'd11;
                counter_address <= {access_port, 3'(access_word - 4'd6)};
                write_data      <= access_wdata;

                if (writable && is_system && !rst) begin
                    write_scratch       <= access_word == 4'h2;
                    write_control       <= access_word == 4'h3;
                    write_dest_mac_high <= access_word == 4'h8;
                    write_dest_mac_low  <= access_word == 4'h9;
                    write_dest_ip       <= access_word == 4'hA;
                    write_dest_port     <= access_word == 4'hB;
                    write_flush         <= access_word == 4'hC;
                end
                if (writable && !is_system && !rst) begin
                    write_src_mac_high <= port_hot & {2{access_word == 4'd0}};
                    write_src_mac_low  <= port_hot & {2{access_word == 4'd1}};
                    write_src_ip       <= port_hot & {2{access_word == 4'd2}};
                    write_reg_port     <= port_hot & {2{access_word == 4'd3}};
                    write_mdio         <= access_word == 4'd12;
                    write_phy_reset    <= port_hot & {2{access_word == 4'd14}};
                end
            end
        end

        // local access answer
        local_finish <= local_active;
        if (local_active)
            local_active <= 1'b0;
        if (local_finish) begin
            access_done   <= 1'b1;
            access_rdata  <= local_write ? write_data : read_value;
            access_status <= local_bad ? STATUS_BAD_ADDRESS : STATUS_DONE;
        end

        if (write_scratch)
            scratch <= write_data;
        if (write_control) begin
            control        <= write_data[2:0];
            counters_clear <= write_data[3];
        end
        if (write_dest_mac_high)
            dest_mac[47:32] <= write_data[15:0];
        if (write_dest_mac_low)
            dest_mac[31:0] <= write_data;
        if (write_dest_ip)
            dest_ip <= write_data;
        if (write_dest_port)
            dest_port <= write_data[15:0];
        if (write_flush)
            flush_us <= write_data[15:0];

        for (int p = 0; p < 2; p++) begin
            if (write_src_mac_high[p])
                src_mac[48*p + 32 +: 16] <= write_data[15:0];
            if (write_src_mac_low[p])
                src_mac[48*p +: 32] <= write_data;
            if (write_src_ip[p])
                src_ip[32*p +: 32] <= write_data;
            if (write_reg_port[p])
                reg_port[16*p +: 16] <= write_data[15:0];
            if (write_phy_reset[p])
                phy_reset[p] <= write_data[0];
        end

        // A command written while the master is busy is dropped, and the
        // host polls bit 31 first.
        if (write_mdio && !mdio_busy) begin
            mdio_command <= write_data[26:0];
            mdio_start   <= 1'b1;
        end

        // bridge access
        if (bridge_valid && bridge_done) begin
            bridge_valid  <= 1'b0;
            access_done   <= 1'b1;
            access_status <= bridge_status;
            access_rdata  <= bridge_write ? bridge_wdata : bridge_rdata;
        end

        phy_reset_n <= ~phy_reset;

        if (rst) begin
            access_done         <= 1'b0;
            local_active        <= 1'b0;
            local_finish        <= 1'b0;
            bridge_valid        <= 1'b0;
            counters_clear      <= 1'b0;
            mdio_start          <= 1'b0;
            mdio_command        <= '0;
            scratch             <= '0;
            control             <= '0;
            dest_mac            <= 48'hFFFF_FFFF_FFFF;
            dest_ip             <= 32'hFFFF_FFFF;
            dest_port           <= 16'd50000;
            flush_us            <= 16'd20;
            src_mac             <= {48'h02_00_00_00_00_01, 48'h02_00_00_00_00_00};
            src_ip              <= {32'h0A_00_00_11, 32'h0A_00_00_10};
            reg_port            <= {16'd50001, 16'd50001};
            phy_reset           <= 2'b00;
            phy_reset_n         <= 2'b00;
        end
    end

    assign readout_enable  = control[0];
    assign soft_core_reset = control[1];
    assign soft_lane_reset = control[2];

endmodule
