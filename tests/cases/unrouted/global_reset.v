// A synchronous reset driven through a DCCA onto a global, in a design with
// eight other clocks. nextpnr 0.11.1 takes globals 0 to 7 for the clocks,
// finds no global left that may drive the flip-flops' LSR pins, and leaves
// the reset net without wires. With ONE_CLOCK defined, only c[0] clocks
// anything and the reset is routed on a global.
module global_reset (
    input  wire [7:0]  c,
    input  wire        rst_in,
    input  wire [63:0] d,
    output wire [7:0]  o,
    output reg  [63:0] q
);
`ifdef ONE_CLOCK
    assign o = 8'd0;
`else
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_clock
            reg [7:0] count;
            always @(posedge c[i]) count <= count + d[8*i +: 8];
            assign o[i] = ^count;
        end
    endgenerate
`endif
    reg meta, sync;
    always @(posedge c[0]) begin
        meta <= rst_in;
        sync <= meta;
    end
    wire rst_global;
    DCCA reset_buffer (.CLKI(sync), .CE(1'b1), .CLKO(rst_global));
    always @(posedge c[0])
        if (rst_global) q <= 64'd0;
        else            q <= q ^ d;
endmodule
