// Random stimulus for the test netlists; prints every output each cycle
`timescale 1ns/1ps
module rams_tb;
    reg clk = 0, other_clk = 0, we = 0, enable = 0, clear = 0;
    reg [9:0] write_address = 0, read_address = 0;
    reg [17:0] data = 0;
    wire [17:0] plain_q, enabled_q, shared_q, cleared_q, crossing_q;
    wire shared_any;
    integer cycle;

    rams dut (.clk, .other_clk, .we, .enable, .clear, .write_address, .read_address, .data,
              .plain_q, .enabled_q, .shared_q, .shared_any, .cleared_q, .crossing_q);

    always #5 clk = !clk;
    always #3.5 other_clk = !other_clk;

    initial begin
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            @(negedge clk);
            $display("%0d %h %h %h %b %h %h", cycle, plain_q, enabled_q, shared_q, shared_any, cleared_q, crossing_q);
            we            = $random;
            enable        = $random;
            clear         = ($random & 7) == 0;
            write_address = $random & 10'h03f;
            read_address  = $random & 10'h03f;
            data          = $random;
        end
        $finish;
    end
endmodule
