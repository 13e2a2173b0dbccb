// Reference presence, frequency and loss count in the system clock
//
// The reference heartbeat (the raw reference divided by 8, 5 MHz) is
// synchronized and its rising edges are counted. The reference is declared
// missing when no edge arrives for GAP_LIMIT system cycles, and present again
// after RETURN_EDGES edges without such a gap. REF_FREQ is the edge count of
// every 1 ms window times 8.

module clock_monitor #(
    parameter int WINDOW      = 125_000,
    parameter int GAP_LIMIT   = 128,
    parameter int RETURN_EDGES = 64
) (
    input  logic        sys_clk,
    input  logic        sys_rst,
    input  logic        ref_heartbeat,

    output logic        ref_present,
    output logic [31:0] ref_freq,
    output logic [31:0] ref_losses
);

    // Heartbeat edge
    logic [2:0] heartbeat_sync;
    logic       edge_seen;

    always_ff @(posedge sys_clk)
        heartbeat_sync <= {heartbeat_sync[1:0], ref_heartbeat};

    assign edge_seen = heartbeat_sync[1] & ~heartbeat_sync[2];

    // Presence with hysteresis
    logic [$clog2(GAP_LIMIT+1)-1:0]    gap;
    logic [$clog2(RETURN_EDGES+1)-1:0] good_edges;

    always_ff @(posedge sys_clk) begin
        if (sys_rst) begin
            gap         <= '0;
            good_edges  <= '0;
            ref_present <= 1'b0;
            ref_losses  <= '0;
        end else begin
            if (edge_seen)
                gap <= '0;
            else if (gap != GAP_LIMIT[$bits(gap)-1:0])
                gap <= gap + 1'b1;

            if (gap == GAP_LIMIT[$bits(gap)-1:0]) begin
                good_edges <= '0;
                if (ref_present && ref_losses != '1)
                    ref_losses <= ref_losses + 32'd1;
                ref_present <= 1'b0;
            end else if (edge_seen && !ref_present) begin
                if (good_edges == RETURN_EDGES[$bits(good_edges)-1:0] - 1'b1)
                    ref_present <= 1'b1;
                good_edges <= good_edges + 1'b1;
            end
        end
    end

    // Frequency over 1 ms
    // The window's last cycle is flagged a cycle ahead, so the count compare
    // drives one flop instead of the clears and the ref_freq enable.
    localparam int COUNT_BITS = $clog2(WINDOW);
    localparam logic [COUNT_BITS-1:0] LAST_COUNT   = COUNT_BITS'(WINDOW - 1);
    localparam logic [COUNT_BITS-1:0] NEXT_TO_LAST = COUNT_BITS'(WINDOW - 2);

    logic [COUNT_BITS-1:0]     window_count;
    logic [28:0]               edges;
    logic                      window_last;

    always_ff @(posedge sys_clk) begin
        if (sys_rst) begin
            window_count <= '0;
            window_last  <= 1'b0;
            edges        <= '0;
            ref_freq     <= '0;
        end else if (window_last) begin
            window_count <= '0;
            window_last  <= 1'b0;
            edges        <= {28'd0, edge_seen};
            ref_freq     <= {edges, 3'b000};
        end else begin
            window_count <= window_count + 1'b1;
            window_last  <= window_count == NEXT_TO_LAST;
            edges        <= edges + {28'd0, edge_seen};
        end
    end

`ifndef SYNTHESIS
    always @(posedge sys_clk)
        if (!sys_rst && window_last !== (window_count == LAST_COUNT))
            $error("clock_monitor: window_last differs from the window count");
`endif

endmodule
