// First stages of the lane register read, placed beside one side's lanes
//
// The register fields of the side's lanes are AND-ORed on a one-hot lane
// select and registered, then the register offset picks one 32-bit value
// of that lane, registered again, so only 32 bits travel on to core_regs.
// The result is zero when the lane is on the other side.
module side_read #(
  parameter  int         LANES      = 14,
  parameter  logic [4:0] FIRST_LANE = 5'd0,
  localparam int         FIELD_BITS = 1 + 22 + 8 + 32 + 11 + 11 + 16
) (
  input  logic                  clk,
  input  logic                  req,
  input  logic [4:0]            lane,
  input  logic [3:0]            offset,
  input  logic [LANES-1:0]      lane_enable,
  input  logic [LANES*32-1:0]   lane_status,
  input  logic [LANES-1:0]      lane_timed_out,
  input  logic [LANES-1:0]      lane_busy,
  input  logic [LANES-1:0]      lane_up,
  input  logic [LANES*32-1:0]   watermark,
  input  logic [LANES*11-1:0]   words_held,
  input  logic [LANES*11-1:0]   most_words_held,
  input  logic [LANES*16-1:0]   slot_status,
  output logic [31:0]           word
);

  // Lane select
  //
  // Each side decodes its own select from the bus address in the cycle of
  // req, as core_regs decodes its other selects. A central select had to
  // cross the die into every AND-OR of the side, while the address holds
  // from req to the answer, so the long route now ends at these flops.
  (* keep *)
  logic [LANES-1:0] lane_hot;

  // The register offset's one-hot select, decoded from the bus address in
  // the same cycle; the offsets of the lane block's fields are 0, 1, 2, 10,
  // 11, 12 and 14 (doc/interface.rst), and any other offset gives zero
  logic [6:0] field_hot;

  always_ff @(posedge clk)
    if (req) begin
      for (int i = 0; i < LANES; i++)
        lane_hot[i] <= lane == FIRST_LANE + 5'(i);
      field_hot <= {offset == 4'd14, offset == 4'd12, offset == 4'd11, offset == 4'd10,
                    offset == 4'd2, offset == 4'd1, offset == 4'd0};
    end

  // Field packing, unpacked again in core_regs
  logic [LANES-1:0][FIELD_BITS-1:0] lane_fields;
  logic [FIELD_BITS-1:0]            choice;

  always_comb
    for (int i = 0; i < LANES; i++)
      lane_fields[i] = {lane_enable[i],
                        lane_status[32*i+15 +: 4], lane_status[32*i+8 +: 7],
                        lane_status[32*i +: 7], lane_timed_out[i], lane_busy[i], lane_up[i],
                        lane_status[32*i+7],
                        lane_status[32*i+24 +: 8], watermark[32*i +: 32],
                        words_held[11*i +: 11], most_words_held[11*i +: 11],
                        slot_status[16*i +: 16]};

  always_comb begin
    choice = '0;
    for (int i = 0; i < LANES; i++)
      choice = choice | (lane_fields[i] & {FIELD_BITS{lane_hot[i]}});
  end

  logic [FIELD_BITS-1:0] chosen;

  always_ff @(posedge clk)
    chosen <= choice;

  // Register offset
  logic                  enable_bit;
  logic [3:0]            status_high;
  logic [6:0]            status_middle;
  logic [6:0]            status_low;
  logic [3:0]            status_flags;
  logic [7:0]            lock_losses;
  logic [31:0]           watermark_one;
  logic [10:0]           held_one;
  logic [10:0]           most_held_one;
  logic [15:0]           slot_one;

  assign {enable_bit, status_high, status_middle, status_low, status_flags, lock_losses,
          watermark_one, held_one, most_held_one, slot_one} = chosen;

  function automatic logic [7:0] from_gray(input logic [7:0] code);
    logic [7:0] binary;
    binary = code;
    for (int b = 6; b >= 0; b--)
      binary[b] = binary[b+1] ^ code[b];
    return binary;
  endfunction

  logic [6:0][31:0] lane_source;
  logic [31:0]      field_choice;

  assign lane_source = {{16'd0, slot_one}, {21'd0, most_held_one}, {21'd0, held_one},
                        watermark_one, {24'd0, from_gray(lock_losses)},
                        {5'd0, status_high[3:1], status_high[0], status_middle, 1'b0,
                         status_low, 4'd0, status_flags},
                        {31'd0, enable_bit}};

  always_comb begin
    field_choice = '0;
    for (int f = 0; f < 7; f++)
      field_choice = field_choice | (lane_source[f] & {32{field_hot[f]}});
  end

  always_ff @(posedge clk)
    word <= field_choice;

endmodule
