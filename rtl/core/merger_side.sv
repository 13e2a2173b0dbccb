// Merger lane stage for one die side
//
// This holds everything of the merger that is per lane and wide, so that it
// can be placed beside its 14 fragment buffers: the input registers, the
// first two levels of the candidate tree, the lane comparisons against the
// side's copy of the candidate, and the one-hot selects of the header words
// and the hit words. Only registered lane flags and a few registered buses
// go on to the central merger. The gap end bits are the one exception and
// leave unregistered, as they are taken from the port in the cycle of the
// decision.
module merger_side #(
  localparam int LANES = 14
) (
  input  logic                  clk,
  input  logic                  rst,

  // Lane ports
  input  logic [LANES-1:0]      head_valid,
  input  logic [LANES-1:0]      head_is_gap,
  input  logic [LANES*32-1:0]   head_tag,
  input  logic [LANES*7-1:0]    gap_end_bits,
  input  logic [LANES*25-1:0]   header_fields,
  input  logic [LANES*32-1:0]   watermark,
  input  logic [LANES-1:0]      lane_up,
  input  logic [LANES-1:0]      drained,
  input  logic [LANES-1:0]      hit_valid,
  input  logic [LANES*46-1:0]   hit_word,
  input  logic [LANES-1:0]      hit_ready,

  // From the central merger
  input  logic [LANES-1:0]      refresh,
  input  logic [LANES-1:0]      word_held,
  input  logic                  forcing,
  input  logic [LANES-1:0]      taking,
  input  logic [31:0]           candidate,
  input  logic                  rejoin_check,
  input  logic [31:0]           closed_next,
  input  logic                  closed_any,
  input  logic                  do_close,
  input  logic [LANES-1:0]      gap_lane,
  input  logic [LANES-1:0]      stage0_pick,

  // To the central merger
  output logic [32:0]           side_q,
  output logic [LANES-1:0]      in_up,
  output logic [LANES-1:0]      watermark_moved,
  output logic [LANES-1:0]      match,
  output logic                  lower_any,
  output logic [LANES-1:0]      gap_blocked,
  output logic [LANES-1:0]      watermark_reached,
  output logic [LANES-1:0]      past_last,
  output logic [LANES-1:0]      seen_hits,
  output logic [LANES-1:0]      seen_known,
  output logic [6:0]            gap_end_pick,
  output logic [24:0]           stage1_word,
  output logic                  side_valid,
  output logic [45:0]           side_word
);

  // Modulo 2^32, as in the merger
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [32:0] lower_of(input logic [32:0] a, input logic [32:0] b);
    if (!a[32])
      return b;
    if (!b[32])
      return a;
    return precedes(a[31:0], b[31:0]) ? a : b;
  endfunction

  function automatic logic [32:0] lowest_of_four(input logic [32:0] a, input logic [32:0] b,
                                                 input logic [32:0] c, input logic [32:0] d);
    return lower_of(lower_of(a, b), lower_of(c, d));
  endfunction

  // Input registers
  //
  // The header word register is frozen from the pop until the issue stage
  // has read it, so it serves as the capture of a popped header. It keeps
  // only the hit count, flags and hybrid status. The kind, tag and lane
  // fields of a matched header are the word kind, C[15:0] and the lane
  // number, and are put back when the record is written. The decision
  // takes its has-hits flag from in_hits, which follows the head with the
  // tag, because the frozen word can still show the previous header for two
  // cycles after the issue stage frees it.
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0]       in_gap;
  logic [LANES-1:0]       in_drained;
  logic [LANES-1:0][31:0] in_tag;
  logic [LANES-1:0][31:0] in_watermark;
  logic [LANES-1:0][24:0] in_word;
  logic [LANES-1:0]       in_hits;

  always_ff @(posedge clk) begin
    in_valid   <= head_valid;
    in_gap     <= head_is_gap;
    in_up      <= lane_up;
    in_drained <= drained;
    for (int i = 0; i < LANES; i++) begin
      in_tag[i]          <= head_tag[32*i +: 32];
      in_watermark[i]    <= watermark[32*i +: 32];
      watermark_moved[i] <= watermark[32*i +: 16] != in_watermark[i][15:0];
      in_hits[i]         <= header_fields[25*i+17 +: 8] != 8'd0;
      if (!word_held[i])
        in_word[i] <= header_fields[25*i +: 25];
    end
  end

  // Candidate tree, first two levels
  logic [LANES-1:0][32:0] leaf;
  logic [3:0][32:0]       group_q;

  // While a gap record is taken in, only its lane is let into the tree for
  // one cycle, so that the tree delivers A three cycles later
  always_comb
    for (int i = 0; i < LANES; i++)
      leaf[i] = {forcing ? taking[i] : in_valid[i] && !in_gap[i] && !refresh[i], in_tag[i]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      group_q[k] <= lowest_of_four(leaf[4*k], leaf[4*k + 1], leaf[4*k + 2], leaf[4*k + 3]);
    group_q[3] <= lower_of(leaf[12], leaf[13]);
    side_q     <= lowest_of_four(group_q[0], group_q[1], group_q[2], group_q[3]);
  end

  // Lane comparisons
  //
  // Each side keeps its own copy of the candidate, to halve the fan-out into
  // the comparisons, and one subtraction a lane gives both the sign and the
  // zero flag. While a lane is timed out the watermark compare is borrowed
  // for the rejoin check and watermark_reached keeps its value.
  (* keep *) logic [31:0] candidate_copy;
  logic [31:0]            watermark_operand;
  logic [LANES-1:0][31:0] tag_offset;
  logic [LANES-1:0]       watermark_above;
  logic [LANES-1:0]       fragment_head;
  logic [LANES-1:0]       gap_head;
  logic [LANES-1:0]       lower;

  always_ff @(posedge clk)
    candidate_copy <= candidate;

  assign watermark_operand = rejoin_check ? closed_next : candidate_copy;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      tag_offset[i]      = in_tag[i] - candidate_copy;
      watermark_above[i] = !precedes(in_watermark[i], watermark_operand);
      fragment_head[i]   = in_valid[i] && !in_gap[i] && !refresh[i];
      gap_head[i]        = in_valid[i] && in_gap[i] && !refresh[i];
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      match[i]       <= fragment_head[i] && tag_offset[i] == '0;
      lower[i]       <= fragment_head[i] && tag_offset[i][31];
      gap_blocked[i] <= gap_head[i] && tag_offset[i][31];
      if (!rejoin_check)
        watermark_reached[i] <= watermark_above[i];
      if (rst || do_close)
        past_last[i] <= 1'b0;
      else if (rejoin_check)
        past_last[i] <= closed_any && watermark_above[i];
      seen_hits[i] <= in_hits[i];
    end
    seen_known <= (in_valid | in_drained) & ~refresh;
  end

  assign lower_any = lower != '0;

  // Gap end bits of the lane taking a gap record in
  always_comb begin
    gap_end_pick = '0;
    for (int i = 0; i < LANES; i++)
      gap_end_pick = gap_end_pick | (gap_end_bits[7*i +: 7] & {7{gap_lane[i]}});
  end

  // Header word select
  //
  // An AND-OR on the registered one-hot pick, which synthesis maps far
  // smaller than a 14-to-1 on an index.
  logic [24:0] stage0_choice;

  always_comb begin
    stage0_choice = '0;
    for (int i = 0; i < LANES; i++)
      stage0_choice = stage0_choice | (in_word[i] & {25{stage0_pick[i]}});
  end

  always_ff @(posedge clk)
    stage1_word <= stage0_choice;

  // Hit word select
  //
  // The one-hot hit_ready selects the word, so that no select line drives
  // more than one lane's 46 inputs.
  logic [45:0] side_pick;

  always_comb begin
    side_pick = '0;
    for (int i = 0; i < LANES; i++)
      side_pick = side_pick | (hit_word[46*i +: 46] & {46{hit_ready[i]}});
  end

  always_ff @(posedge clk) begin
    if (rst)
      side_valid <= 1'b0;
    else
      side_valid <= |(hit_valid & hit_ready);
    side_word <= side_pick;
  end

endmodule
