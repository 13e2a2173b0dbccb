// First stage of the lane register read, placed beside one side's lanes
//
// The register fields of the side's lanes are AND-ORed on a one-hot lane
// select and registered, so only one lane's fields travel on to core_regs.
// The result is zero when the lane is on the other side.
module side_read #(
  parameter  int         LANES      = 14,
  parameter  logic [4:0] FIRST_LANE = 5'd0,
  localparam int         FIELD_BITS = 1 + 22 + 8 + 32 + 11 + 11 + 16
) (
  input  logic                  clk,
  input  logic                  req,
  input  logic [4:0]            lane,
  input  logic [LANES-1:0]      lane_enable,
  input  logic [LANES*32-1:0]   lane_status,
  input  logic [LANES-1:0]      lane_timed_out,
  input  logic [LANES-1:0]      lane_busy,
  input  logic [LANES-1:0]      lane_up,
  input  logic [LANES*32-1:0]   watermark,
  input  logic [LANES*11-1:0]   words_held,
  input  logic [LANES*11-1:0]   most_words_held,
  input  logic [LANES*16-1:0]   slot_status,
  output logic [FIELD_BITS-1:0] chosen
);

  // Lane select
  //
  // Each side decodes its own select from the bus address in the cycle of
  // req, as core_regs decodes its other selects. A central select had to
  // cross the die into every AND-OR of the side, while the address holds
  // from req to the answer, so the long route now ends at these flops.
  (* keep *)
  logic [LANES-1:0] lane_hot;

  always_ff @(posedge clk)
    if (req)
      for (int i = 0; i < LANES; i++)
        lane_hot[i] <= lane == FIRST_LANE + 5'(i);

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

  always_ff @(posedge clk)
    chosen <= choice;

endmodule
