// A block RAM between two registers, for the post-route scripts
module ram_top (
    input  wire       sys_clk,
    input  wire [3:0] data_pad,
    output wire [3:0] led
);

    (* syn_ramstyle = "block_ram" *)
    reg [3:0] memory [0:1023];

    reg [9:0] address = 10'd0;
    reg [3:0] written, read;

    always @(posedge sys_clk) begin
        address <= address + 10'd1;
        written <= data_pad;
        memory[address] <= written;
        read <= memory[~address];
    end

    assign led = read;

endmodule
