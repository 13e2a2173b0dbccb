// Launch registers on a clock delayed through LUTs, captured on its source
module hold_top #(
    parameter STAGES = 8
) (
    input  wire       clk_pad,
    input  wire [3:0] data_pad,
    output wire [3:0] led
);

    wire [STAGES:0] chain;

    assign chain[0] = clk_pad;

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : g_delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1])
            );
        end
    endgenerate

    reg [3:0] launch, capture;

    always @(posedge chain[STAGES])
        launch <= data_pad;

    always @(posedge clk_pad)
        capture <= launch;

    assign led = capture;

endmodule
