// Receive frame FIFO, receive clock to system clock
//
// A frame becomes visible only when the MAC ends it as good, and a bad or
// refused frame is dropped by rewinding the write pointer to the commit. Each
// side publishes its pointer through a holding register and a toggle, so a
// pointer that jumps by a whole frame is never sampled half-way. These
// registers survive a reset of either side, as in the event FIFO: a write
// reset drops only the frame in progress, a read reset the unread frames.
//
// Crossings
//   commit_value  wr -> rd  data, stable while its toggle crosses
//   commit_toggle wr -> rd  two-flop synchronizer
//   commit_seen   rd -> wr  two-flop synchronizer (acknowledge)
//   read_value    rd -> wr  data, stable while its toggle crosses
//   read_toggle   rd -> wr  two-flop synchronizer
//   read_seen     wr -> rd  two-flop synchronizer (acknowledge)
//   wr_rst/rd_rst both      two-flop synchronizer, pauses the far side
//   memory        wr -> rd  read only below the published commit
// Each value path needs a routed delay under one capturing period (8 ns).
module rx_fifo #(
    parameter int ADDR_BITS = 11
) (
    input  logic       wr_clk,
    input  logic       wr_rst,
    input  logic [7:0] wr_data,
    input  logic       wr_valid,
    input  logic       wr_last,
    input  logic       wr_good,
    output logic       wr_drop_toggle,

    input  logic       rd_clk,
    input  logic       rd_rst,
    output logic [7:0] rd_data,
    output logic       rd_valid,
    output logic       rd_last,
    input  logic       rd_ready
);

    localparam int DEPTH = 1 << ADDR_BITS;

    typedef logic [ADDR_BITS:0] pointer_t;

    logic [8:0] memory [DEPTH];

    // Crossing registers are never reset and start from their power-up
    // values, so a reset of one side cannot disturb the other.
    /* verilator lint_off PROCASSINIT */
    pointer_t commit_value = '0, read_value = '0;
    logic     commit_toggle = 1'b0, commit_seen = 1'b0;
    logic     read_toggle = 1'b0, read_seen = 1'b0;
    pointer_t wr_commit = '0, wr_read_view = '0, rd_commit_view = '0;
    logic [1:0] wr_commit_seen_sync = '0, wr_read_toggle_sync = '0, wr_peer_rst_sync = '0;
    logic [1:0] rd_commit_toggle_sync = '0, rd_read_seen_sync = '0, rd_peer_rst_sync = '0;

    // write side
    pointer_t wr_ptr = '0;
    logic     wr_frame_bad = 1'b0;
    logic     drop_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic     wr_room, wr_accept;

    assign wr_drop_toggle = drop_toggle;
    assign wr_room   = (wr_ptr - wr_read_view) < pointer_t'(DEPTH);
    assign wr_accept = wr_valid && !wr_rst && !wr_peer_rst_sync[1] && wr_room && !wr_frame_bad;

    always_ff @(posedge wr_clk) begin
        if (wr_accept)
            memory[wr_ptr[ADDR_BITS-1:0]] <= {wr_last, wr_data};
    end

    always_ff @(posedge wr_clk) begin
        wr_commit_seen_sync <= {wr_commit_seen_sync[0], commit_seen};
        wr_read_toggle_sync <= {wr_read_toggle_sync[0], read_toggle};
        wr_peer_rst_sync    <= {wr_peer_rst_sync[0], rd_rst};

        // frame bytes
        if (wr_accept)
            wr_ptr <= wr_ptr + 1'b1;
        if (wr_valid && wr_last) begin
            if (wr_accept && wr_good)
                wr_commit <= wr_ptr + 1'b1;
            else
                wr_ptr <= wr_commit;
            if (wr_good && !wr_accept)
                drop_toggle <= !drop_toggle;
            wr_frame_bad <= 1'b0;
        end else if (wr_valid && !wr_accept) begin
            wr_frame_bad <= 1'b1;
        end

        // publish the commit
        if (wr_commit_seen_sync[1] == commit_toggle && commit_value != wr_commit) begin
            commit_value  <= wr_commit;
            commit_toggle <= !commit_toggle;
        end

        // take the read pointer
        if (wr_read_toggle_sync[1] != read_seen) begin
            wr_read_view <= read_value;
            read_seen    <= wr_read_toggle_sync[1];
        end

        if (wr_rst) begin
            wr_ptr       <= wr_commit;
            wr_frame_bad <= 1'b0;
        end
    end

    // read side
    /* verilator lint_off PROCASSINIT */
    pointer_t   rd_ptr = '0;
    logic       rd_more = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [8:0] ram_q, stage_q;
    logic       ram_q_valid, stage_valid, output_valid, rd_full;
    logic       rd_take, stage_take, rd_fetch, rd_pop, commit_take;

    // The output is gated with the reset, so nothing is offered even in the
    // first cycle of a read side reset.
    assign rd_valid = output_valid && !rd_rst;

    // The RAM output passes a fabric stage before the output register. The
    // RAM's clock-to-output (4.26 ns) leaves little of the cycle, and the
    // block can be placed far from the reader, so we give that hop a cycle
    // of its own.
    //
    // The RAM's read enable (rd_fetch) and the stage enable, which becomes
    // the RAM's output register enable after synthesis, are one LUT of flops
    // and rd_ready each. rd_more and rd_full are decided a cycle ahead for
    // that. The read reset is left out of both, because every register they
    // steer is reset or ignored while it is high.
    assign rd_pop      = rd_valid && rd_ready;
    assign rd_take     = stage_valid && (!output_valid || rd_pop);
    assign stage_take  = ram_q_valid && (!stage_valid || !output_valid || rd_ready);
    assign rd_fetch    = rd_more && !rd_peer_rst_sync[1] && (!rd_full || rd_ready);
    assign commit_take = rd_commit_toggle_sync[1] != commit_seen;

    always_ff @(posedge rd_clk) begin
        if (rd_fetch)
            ram_q <= memory[rd_ptr[ADDR_BITS-1:0]];
    end

    always_ff @(posedge rd_clk) begin
        rd_commit_toggle_sync <= {rd_commit_toggle_sync[0], commit_toggle};
        rd_read_seen_sync     <= {rd_read_seen_sync[0], read_seen};
        rd_peer_rst_sync      <= {rd_peer_rst_sync[0], wr_rst};

        // output stage
        if (rd_fetch)
            rd_ptr <= rd_ptr + 1'b1;
        if (rd_fetch)
            ram_q_valid <= 1'b1;
        else if (stage_take)
            ram_q_valid <= 1'b0;
        if (stage_take) begin
            stage_valid <= 1'b1;
            stage_q     <= ram_q;
        end else if (rd_take) begin
            stage_valid <= 1'b0;
        end
        if (rd_take) begin
            output_valid <= 1'b1;
            rd_data  <= stage_q[7:0];
            rd_last  <= stage_q[8];
        end else if (rd_pop) begin
            output_valid <= 1'b0;
        end
        rd_full <= (rd_fetch || ram_q_valid && !stage_take) &&
                   (stage_take || stage_valid && !rd_take) &&
                   (rd_take || output_valid && !rd_pop);

        // A commit taken from the writer always lies ahead of the read
        // pointer, even one just reset, because the writer publishes only a
        // new value and stays within DEPTH of the read pointer it has seen.
        if (commit_take)
            rd_more <= 1'b1;
        else if (rd_rst)
            rd_more <= 1'b0;
        else if (rd_fetch)
            rd_more <= rd_ptr + 1'b1 != rd_commit_view;

        // take the commit
        if (commit_take) begin
            rd_commit_view <= commit_value;
            commit_seen    <= rd_commit_toggle_sync[1];
        end

        // publish the read pointer
        if (rd_read_seen_sync[1] == read_toggle && read_value != rd_ptr) begin
            read_value  <= rd_ptr;
            read_toggle <= !read_toggle;
        end

        if (rd_rst) begin
            rd_ptr       <= rd_commit_view;
            ram_q_valid  <= 1'b0;
            stage_valid  <= 1'b0;
            output_valid <= 1'b0;
            rd_full      <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // The flags decided ahead must match the pointers and slots they stand for
    always @(posedge rd_clk) begin
        if (rd_more !== (rd_ptr != rd_commit_view))
            $error("rx_fifo: rd_more differs from the pointer compare");
        if (!rd_rst && rd_full !== (ram_q_valid && stage_valid && output_valid))
            $error("rx_fifo: rd_full differs from the slot flags");
    end
`endif

endmodule
