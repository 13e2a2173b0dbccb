// Clause 22 management master shared by both PHYs
//
// A command shifts out a 64-bit frame (32-bit preamble, start, opcode, PHY
// and register addresses, turnaround, 16 data bits) MSB first on MDC at the
// system clock divided by 2 * HALF_PERIOD. Our bit changes after the falling
// edge, and read data is sampled at the end of the low phase, the latest
// point before the rising edge that follows the PHY's output.
module mdio_master #(
    parameter int HALF_PERIOD = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        read,
    input  logic [4:0]  phy,
    input  logic [4:0]  register,
    input  logic [15:0] wdata,
    output logic        busy,
    output logic [15:0] rdata,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);

    localparam int DIVIDER_BITS = $clog2(2 * HALF_PERIOD);

    logic [DIVIDER_BITS-1:0] divider;
    logic [63:0] shift;
    logic [6:0]  bit_count;
    logic        reading;
    logic [1:0]  mdio_sync;

    // bit_step marks the cycles with divider at 0 while busy, decided a
    // cycle ahead, so the divider compare stays off the shift enable
    logic        bit_step;

    always_ff @(posedge clk) begin
        mdio_sync <= {mdio_sync[0], mdio_in};

        bit_step <= busy ? divider == '1 : start;

        if (!busy) begin
            divider <= '0;
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                reading   <= read;
                bit_count <= '0;
                shift     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                              2'b10, read ? 16'h0000 : wdata};
            end
        end else begin
            divider <= divider + 1'b1;

            // falling edge, next bit out
            if (bit_step) begin
                mdc       <= 1'b0;
                mdio_out  <= shift[63];
                mdio_oe   <= !(reading && bit_count >= 7'd46);
                shift     <= {shift[62:0], 1'b0};
                bit_count <= bit_count + 1'b1;
                if (bit_count == 7'd64) begin
                    busy    <= 1'b0;
                    mdio_oe <= 1'b0;
                end
            end

            // read sample at the end of the low phase
            if (divider == DIVIDER_BITS'(HALF_PERIOD - 1) && reading && bit_count > 7'd48)
                rdata <= {rdata[14:0], mdio_sync[1]};

            if (divider == DIVIDER_BITS'(HALF_PERIOD))
                mdc <= 1'b1;
        end

        if (rst) begin
            busy      <= 1'b0;
            bit_step  <= 1'b0;
            mdc       <= 1'b0;
            mdio_oe   <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_sync <= 2'b11;
            rdata     <= '0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && bit_step !== (busy && divider == '0))
            $error("mdio_master: bit_step differs from the divider");
`endif

endmodule
