// Power-on reset, edge clock start-up and the reset of every clock domain
//
// The sequencer runs on the system clock. It holds the lane and core domains
// in reset until the reference is present and its PLL has locked, then starts
// the edge clocks in the order of the ECP5 high-speed I/O interface guide
// (divider held in reset through PLL lock, edge clock stopped, divider
// released, edge clock restarted) and releases the lane and core resets. When
// the reference is lost it returns to the start and repeats the sequence.
// It first holds the core and lane resets for DRAIN_CYCLES with the lane
// clocks still running, so that every command pair ends its frame before the
// clocks stop.
//
// What a reset of one domain alone does:
//   sys_rst   only at power-on or when the system PLL loses lock. It restarts
//             the register bus, the MACs and the system side of every crossing.
//   core_rst  reference missing, sequence not finished, or CONTROL bit 1. The
//             merger, decoders, splitters and the core side of every crossing
//             start empty. The system side drops partial data and writes an
//             abort record for an open event. The command encoders stop,
//             then scramble their first frame from zero and schedule a BX sync.
//   lane_rst  reference missing, sequence not finished, or CONTROL bit 2. Every
//             lane of that side loses lock and trains again. The command
//             serializers end the frame on the line and then send nothing
//             until the next frame from the core after the release.
//   rx_rst    follows sys_rst. The receive front end of that port drops the
//             frame in progress.

module reset_sequencer #(
    parameter int POR_CYCLES  = 256,
    parameter int LOCK_CYCLES = 1024,
    parameter int STEP_CYCLES = 16,
    parameter int DRAIN_CYCLES = 64
) (
    input  logic sys_clk,
    input  logic sys_locked,
    input  logic ref_locked,
    input  logic ref_present,
    input  logic soft_core_reset,
    input  logic soft_lane_reset,

    output logic sys_rst,
    output logic ref_pll_reset,
    output logic eclk_stop_left,
    output logic eclk_stop_right,
    output logic div_reset_left,
    output logic div_reset_right,
    output logic core_in_reset,
    output logic lanes_in_reset,

    input  logic core_clk,
    output logic core_rst,
    input  logic lane_clk_left,
    output logic [1:0] lane_rst_left,
    input  logic lane_clk_right,
    output logic [1:0] lane_rst_right,
    input  logic rx_clk0,
    output logic rx_rst0,
    input  logic rx_clk1,
    output logic rx_rst1
);

    // Power-on reset
    // The configuration values are the reset values, so configuration and a
    // loss of lock start the count alike.
    /* verilator lint_off PROCASSINIT */
    logic [$clog2(POR_CYCLES+1)-1:0] por_count = '0;
    logic [1:0] sys_locked_sync = 2'b00;
    logic       por_pending = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // Loss of lock clears the synchronizer and sets the request at once,
    // because the system clock can stop with the oscillator, and then no
    // edge would see the loss. On the first edge after the release only the
    // first synchronizer flop can change, and the second one covers its
    // metastability, so the release has no recovery time to meet.
    always_ff @(posedge sys_clk or negedge sys_locked) begin
        if (!sys_locked) begin
            sys_locked_sync <= 2'b00;
            por_count       <= '0;
            por_pending     <= 1'b1;
        end else begin
            sys_locked_sync <= {sys_locked_sync[0], 1'b1};
            if (!sys_locked_sync[1]) begin
                por_count   <= '0;
                por_pending <= 1'b1;
            end else if (por_count != POR_CYCLES[$bits(por_count)-1:0]) begin
                por_count   <= por_count + 1'b1;
            end else begin
                por_pending <= 1'b0;
            end
        end
    end

    reset_sync sys_sync (.clk(sys_clk), .request(por_pending), .rst(sys_rst));

    // Edge clock start-up
    typedef enum logic [2:0] {
        HOLD,
        WAIT_LOCK,
        STOP,
        RELEASE_DIVIDER,
        START,
        RUN,
        DRAIN
    } state_t;

    // The state, requests and held clocks start from configuration, so
    // nothing runs out of reset before the system clock starts.
    /* verilator lint_off PROCASSINIT */
    state_t state = HOLD;
    logic core_request = 1'b1;
    logic lane_request = 1'b1;
    initial begin
        ref_pll_reset   = 1'b1;
        div_reset_left  = 1'b1;
        div_reset_right = 1'b1;
        eclk_stop_left  = 1'b0;
        eclk_stop_right = 1'b0;
        core_in_reset   = 1'b1;
        lanes_in_reset  = 1'b1;
    end
    /* verilator lint_on PROCASSINIT */
    logic [1:0] ref_locked_sync;
    logic [$clog2(LOCK_CYCLES+1)-1:0] wait_count;
    logic step_done;
    logic lock_done;
    logic drain_done;
    logic leaving;

    assign step_done = wait_count == STEP_CYCLES[$bits(wait_count)-1:0];
    assign lock_done = wait_count == LOCK_CYCLES[$bits(wait_count)-1:0];
    assign drain_done = wait_count == DRAIN_CYCLES[$bits(wait_count)-1:0] - 1'b1;
    assign leaving = sys_rst || !ref_present || !ref_locked_sync[1];

    always_ff @(posedge sys_clk)
        ref_locked_sync <= {ref_locked_sync[0], ref_locked};

    always_ff @(posedge sys_clk) begin
        if (state == RUN && leaving) begin
            state      <= DRAIN;
            wait_count <= '0;
        end else if (state == DRAIN) begin
            wait_count <= wait_count + 1'b1;
            if (drain_done) begin
                state      <= HOLD;
                wait_count <= '0;
            end
        end else if (sys_rst) begin
            state      <= HOLD;
            wait_count <= '0;
        end else if (!ref_present || (state != HOLD && state != WAIT_LOCK && !ref_locked_sync[1])) begin
            state      <= HOLD;
            wait_count <= '0;
        end else begin
            wait_count <= wait_count + 1'b1;
            case (state)
                HOLD: begin
                    state      <= WAIT_LOCK;
                    wait_count <= '0;
                end
                WAIT_LOCK: begin
                    if (!ref_locked_sync[1])
                        wait_count <= '0;
                    else if (lock_done) begin
                        state      <= STOP;
                        wait_count <= '0;
                    end
                end
                STOP: if (step_done) begin
                    state      <= RELEASE_DIVIDER;
                    wait_count <= '0;
                end
                RELEASE_DIVIDER: if (step_done) begin
                    state      <= START;
                    wait_count <= '0;
                end
                START: if (step_done) begin
                    state      <= RUN;
                    wait_count <= '0;
                end
                default: wait_count <= '0;
            endcase
        end
    end

    always_ff @(posedge sys_clk) begin
        ref_pll_reset    <= (sys_rst || !ref_present) && state != RUN && state != DRAIN;
        eclk_stop_left   <= state == STOP || state == RELEASE_DIVIDER;
        eclk_stop_right  <= state == STOP || state == RELEASE_DIVIDER;
        div_reset_left   <= state == HOLD || state == WAIT_LOCK || state == STOP;
        div_reset_right  <= state == HOLD || state == WAIT_LOCK || state == STOP;
        core_request     <= state != RUN || soft_core_reset;
        lane_request     <= state != RUN || soft_lane_reset;
        core_in_reset    <= state != RUN || soft_core_reset;
        lanes_in_reset   <= state != RUN || soft_lane_reset;
    end

    // Domain resets
    // The requests are separate flops from the status copies, because they
    // assert the synchronizers asynchronously.
    reset_sync core_sync  (.clk(core_clk),       .request(core_request),   .rst(core_rst));
    reset_sync #(.COPIES(2)) left_sync  (.clk(lane_clk_left),  .request(lane_request), .rst(lane_rst_left));
    reset_sync #(.COPIES(2)) right_sync (.clk(lane_clk_right), .request(lane_request), .rst(lane_rst_right));
    reset_sync rx0_sync   (.clk(rx_clk0),        .request(por_pending),    .rst(rx_rst0));
    reset_sync rx1_sync   (.clk(rx_clk1),        .request(por_pending),    .rst(rx_rst1));

endmodule
