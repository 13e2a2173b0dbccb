// Read ports for flow/bram_outreg.py: two that it must convert and three it must keep
module rams (
    input  wire        clk,
    input  wire        other_clk,
    input  wire        we,
    input  wire        enable,
    input  wire        clear,
    input  wire [9:0]  write_address,
    input  wire [9:0]  read_address,
    input  wire [17:0] data,
    output reg  [17:0] plain_q,
    output reg  [17:0] enabled_q,
    output reg  [17:0] shared_q,
    output wire        shared_any,
    output reg  [17:0] cleared_q,
    output reg  [17:0] crossing_q
);

    (* no_rw_check *) reg [17:0] plain [0:1023];
    (* no_rw_check *) reg [17:0] enabled [0:1023];
    (* no_rw_check *) reg [17:0] shared [0:1023];
    (* no_rw_check *) reg [17:0] cleared [0:1023];
    (* no_rw_check *) reg [17:0] crossing [0:1023];
    reg [17:0] plain_read, enabled_read, shared_read, cleared_read, crossing_read;

    always @(posedge clk)
        if (we) begin
            plain[write_address]    <= data;
            enabled[write_address]  <= data ^ 18'h15555;
            shared[write_address]   <= data ^ 18'h0f0f0;
            cleared[write_address]  <= data ^ 18'h33333;
            crossing[write_address] <= data ^ 18'h3c3c3;
        end

    always @(posedge clk) begin
        plain_read    <= plain[read_address];
        enabled_read  <= enabled[read_address];
        shared_read   <= shared[read_address];
        cleared_read  <= cleared[read_address];
        crossing_read <= crossing[read_address];
    end

    // Converted: a plain stage and a stage with an enable
    always @(posedge clk) begin
        plain_q <= plain_read;
        if (enable)
            enabled_q <= enabled_read;
    end

    // Kept: the read data also feeds logic, the stage has a reset, or the
    // stage is on another clock
    assign shared_any = |shared_read;

    always @(posedge clk) begin
        shared_q <= shared_read;
        if (clear)
            cleared_q <= 18'd0;
        else
            cleared_q <= cleared_read;
    end

    always @(posedge other_clk)
        crossing_q <= crossing_read;

endmodule
