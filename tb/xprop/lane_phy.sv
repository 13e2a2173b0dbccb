// Four-state lane input for Icarus: IDDRX2F capture of the pad and a DELAYF tap count

module lane_phy #(
    parameter int DELAY_START = 0
) (
    input  logic       pad,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       rst,
    input  logic       delay_load,
    input  logic       delay_move,
    input  logic       delay_dir,
    output logic       delay_cflag,
    output logic [3:0] rx_bits
);

  localparam int TAPS = 128;

  // Delay line
  //
  // The tap is counted as in the behavioural model, but an unknown LOADN,
  // MOVE or DIRECTION makes it unknown until the next load, because the
  // device would step to an unknown tap. Icarus 13 gets $isunknown of a
  // concatenation wrong, so the test is a reduction instead.
  int   tap;
  logic tap_known;
  logic moved_down;
  logic move_before;

  initial begin
    tap        = DELAY_START;
    tap_known  = 1'b1;
    moved_down = 1'b0;
  end

  always @(posedge sclk)
    move_before <= delay_move;

  always @(negedge sclk) begin
    if (delay_load === 1'b1) begin
      tap        = DELAY_START;
      tap_known  = 1'b1;
      moved_down = 1'b0;
    end else if ((^{delay_load, delay_move, move_before}) === 1'bx ||
                 (move_before && !delay_move && delay_dir === 1'bx)) begin
      tap_known = 1'b0;
    end else if (move_before && !delay_move) begin
      moved_down = delay_dir;
      if (!delay_dir && tap < TAPS - 1)
        tap = tap + 1;
      else if (delay_dir && tap > 0)
        tap = tap - 1;
    end
  end

  assign delay_cflag = !tap_known ? 1'bx : (tap == TAPS - 1 && !moved_down) || (tap == 0 && moved_down);

  // Capture on both edge clock edges, Q0 the earliest bit
  logic [3:0] line;

  always @(posedge eclk or negedge eclk)
    line = {line[2:0], pad};

  always @(posedge sclk)
    rx_bits <= rst ? 4'd0 : line;

  logic unused;
  assign unused = delay_dir;

endmodule
