// Four-state command output for Icarus: ODDRX2F, four bits a lane clock, MSB first

module cmd_phy (
    output logic       pad,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       rst,
    input  logic [3:0] tx_bits
);

  logic [3:0] word;
  logic [1:0] slot;
  logic       sclk_seen;
  logic       line;

  // The output register starts low, as after configuration
  initial begin
    word      = '0;
    slot      = '0;
    sclk_seen = 1'b0;
    line      = 1'b0;
  end

  always @(posedge eclk or negedge eclk) begin
    if (eclk && sclk && !sclk_seen) begin
      word = rst ? 4'd0 : tx_bits;
      slot = 2'd0;
    end
    sclk_seen = sclk;
    line      = word[3 - slot];
    slot      = slot + 2'd1;
  end

  assign pad = line;

endmodule
