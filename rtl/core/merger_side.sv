// Merger lane stage for one die side
//
// This holds everything of the merger that is per lane and wide, so that it
// can be placed beside its 14 fragment buffers: the input registers, the
// first two levels of the candidate tree, the lane comparisons against the
// candidate, the first matched lane with hits, the one-hot selects of the
// header words and the hit words, and the second register of the hit
// requests.
// Each tree group of lanes (0-3, 4-7, 8-11, 12-13) has its own block
// g_group[k], so that its part can be placed by name next to that group's
// block RAM row. Its lanes compare against the stage's registered copies of
// the candidate, the watermark operand and the rejoin state, which sit at
// the top with the side-wide ORs and the tree's last level, and each group
// keeps its own copies of the central pop and take-in state. Only lane flags
// and a few buses go on to the central merger, all from registers except
// the hit transfer flag, which the centre registers beside its requester.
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
  output logic [LANES-1:0]      hit_ready,

  // From the central merger
  input  logic [LANES-1:0]      refresh_next,
  input  logic [LANES-1:0]      word_held,
  input  logic                  forcing_next,
  input  logic [32:0]           candidate,
  input  logic                  rejoin_check,
  input  logic [31:0]           closed_next,
  input  logic                  closed_any,
  input  logic                  do_close,
  input  logic [LANES-1:0]      gap_lane,
  input  logic [LANES-1:0]      stage0_pick,
  input  logic [LANES-1:0]      hit_ask,

  // To the central merger
  output logic [33:0]           side_q,
  output logic [LANES-1:0]      in_up,
  output logic [LANES-1:0]      watermark_moved,
  output logic [LANES-1:0]      match,
  output logic                  lower_any,
  output logic [LANES-1:0]      gap_blocked,
  output logic [LANES-1:0]      watermark_reached,
  output logic [LANES-1:0]      past_last,
  output logic [LANES-1:0]      seen_hits,
  output logic [LANES-1:0]      seen_single,
  output logic [LANES-1:0]      seen_known,
  output logic [3:0]            first_lane,
  output logic                  first_any,
  output logic                  first_single,
  output logic [6:0]            gap_end_pick,
  output logic [24:0]           stage1_word,
  output logic                  side_hit,
  output logic [45:0]           side_word
);

  // Modulo 2^32, as in the merger
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic logic key_precedes(input logic [32:0] a, input logic [32:0] b);
    logic [32:0] difference;
    difference = a - b;
    return difference[32];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // a_precedes is strict, so equal keys give b
  function automatic logic [33:0] lower_by(input logic [33:0] a, input logic [33:0] b,
                                           input logic a_precedes);
    if (!a[33])
      return b;
    if (!b[33])
      return a;
    return a_precedes ? a : b;
  endfunction

  function automatic logic [33:0] lower_of(input logic [33:0] a, input logic [33:0] b);
    return lower_by(a, b, key_precedes(a[32:0], b[32:0]));
  endfunction

  function automatic logic [33:0] lowest_of_four(input logic [33:0] a, input logic [33:0] b,
                                                 input logic [33:0] c, input logic [33:0] d);
    return lower_of(lower_of(a, b), lower_of(c, d));
  endfunction

  // Operand copies
  //
  // The stage registers its own copy of the shared operands a cycle after
  // candidate_q, so that no compare input crosses from the centre in the
  // cycle of the compare. The copies carry keep on the flip-flops, because
  // Yosys merges them with the other side's copies unless the cell itself is
  // kept. The rejoin check is dropped when a close came in the cycle before,
  // as the operand then holds the previous closed_next.
  logic [32:0] candidate_copy;
  logic [31:0] operand_copy;
  logic        hold_copy;
  logic        close_copy;
  logic        check;

  (* keep *)
  always_ff @(posedge clk)
    candidate_copy <= candidate;

  (* keep *)
  always_ff @(posedge clk)
    operand_copy <= rejoin_check ? closed_next : candidate[32:1];

  (* keep *)
  always_ff @(posedge clk) begin
    hold_copy  <= rejoin_check;
    close_copy <= do_close;
  end

  assign check = hold_copy && !close_copy;

  // Per-group lane stage
  //
  // The group's registers take the names of the ports they drive, so that
  // every one of them sits under g_group[k] after synthesis. The ports are
  // gathered from the groups below.
  //
  // The header word register is frozen from the pop until the issue stage
  // has read it, so it serves as the capture of a popped header. It keeps
  // only the hit count, flags and hybrid status. The kind, tag and lane
  // fields of a matched header are the word kind, C[15:0] and the lane
  // number, and are put back when the record is written. The decision
  // takes its has-hits and one-hit flags from in_hits and in_single, which
  // follow the head with the tag, because the frozen word can still show the previous header for two
  // cycles after the issue stage frees it.
  //
  // While a lane is timed out the watermark compare is borrowed for the
  // rejoin check and watermark_reached keeps its value.
  for (genvar k = 0; k < 4; k++) begin : g_group
    localparam int FIRST = 4*k;
    localparam int LAST  = k < 3 ? 4*k + 3 : LANES - 1;

    // Input registers
    logic [LAST:FIRST]       in_valid;
    logic [LAST:FIRST]       in_gap;
    logic [LAST:FIRST]       in_drained;
    logic [LAST:FIRST][31:0] in_tag;
    logic [LAST:FIRST][31:0] in_watermark;
    logic [LAST:FIRST][24:0] in_word;
    logic [LAST:FIRST]       in_hits;
    logic [LAST:FIRST]       in_single;
    /* verilator lint_off VARHIDDEN */
    logic [LAST:FIRST]       in_up;
    logic [LAST:FIRST]       watermark_moved;
    /* verilator lint_on VARHIDDEN */

    always_ff @(posedge clk) begin
      in_valid   <= head_valid[LAST:FIRST];
      in_gap     <= head_is_gap[LAST:FIRST];
      in_up      <= lane_up[LAST:FIRST];
      in_drained <= drained[LAST:FIRST];
      for (int i = FIRST; i <= LAST; i++) begin
        in_tag[i]          <= head_tag[32*i +: 32];
        in_watermark[i]    <= watermark[32*i +: 32];
        watermark_moved[i] <= watermark[32*i +: 16] != in_watermark[i][15:0];
        in_hits[i]         <= header_fields[25*i+17 +: 8] != 8'd0;
        in_single[i]       <= header_fields[25*i+17 +: 8] == 8'd1;
        if (!word_held[i])
          in_word[i] <= header_fields[25*i +: 25];
      end
    end

    // Pop and take-in state
    //
    // Each group registers refresh, forcing and taking itself, from the
    // values that the central merger loads into its own registers, so the
    // leaves and lane compares read them inside the band. Fed from the
    // central flops, these nets crossed to all four bands in the cycle of
    // group_q. keep stops Yosys from merging the eight forcing copies.
    logic [LAST:FIRST] refresh_copy;
    logic              forcing_copy;
    logic [LAST:FIRST] taking_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      refresh_copy <= refresh_next[LAST:FIRST];
      forcing_copy <= forcing_next;
      if (forcing_next)
        taking_copy <= gap_lane[LAST:FIRST];
    end

    // Candidate tree, first level
    //
    // Gap records enter the tree as well, with the key {A, 1}, so that a
    // record is taken in after every fragment at A and before every one
    // above it. While a record is taken in, only its lane is let into the
    // tree for one cycle, so that the tree delivers A three cycles later.
    //
    // Each pair of leaves is compared a cycle early on the lane ports and
    // the result registered beside in_tag, which loads from the same ports
    // every cycle. The pair select then needs only that bit and the valid
    // bits, which keeps one subtraction off the path into group_q.
    localparam int PAIRS = (LAST - FIRST + 1) / 2;

    logic [LAST:FIRST][32:0] head_key;
    logic [PAIRS-1:0]        pair_precedes;
    logic [LAST:FIRST][33:0] leaf;
    logic [33:0]             group_q;

    always_comb
      for (int i = FIRST; i <= LAST; i++)
        head_key[i] = {head_tag[32*i +: 32], head_is_gap[i]};

    always_ff @(posedge clk)
      for (int p = 0; p < PAIRS; p++)
        pair_precedes[p] <= key_precedes(head_key[FIRST + 2*p], head_key[FIRST + 2*p + 1]);

    always_comb
      for (int i = FIRST; i <= LAST; i++)
        leaf[i] = {forcing_copy ? taking_copy[i] : in_valid[i] && !refresh_copy[i], in_tag[i], in_gap[i]};

    if (LAST - FIRST == 3) begin : g_four
      always_ff @(posedge clk)
        group_q <= lower_of(lower_by(leaf[FIRST], leaf[FIRST + 1], pair_precedes[0]),
                            lower_by(leaf[FIRST + 2], leaf[FIRST + 3], pair_precedes[1]));
    end else begin : g_two
      always_ff @(posedge clk)
        group_q <= lower_by(leaf[FIRST], leaf[FIRST + 1], pair_precedes[0]);
    end

`ifndef SYNTHESIS
    // Pair bits against the registered keys, from the second cycle
    /* verilator lint_off PROCASSINIT */ logic pair_loaded = 1'b0; /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
      pair_loaded <= 1'b1;
      for (int p = 0; p < PAIRS; p++)
        if (pair_loaded && pair_precedes[p] !=
            key_precedes(leaf[FIRST + 2*p][32:0], leaf[FIRST + 2*p + 1][32:0]))
          $error("merger_side: pair_precedes[%0d] differs from the keys of lanes %0d and %0d",
                 p, FIRST + 2*p, FIRST + 2*p + 1);
    end
`endif

    // Lane comparisons
    //
    // One subtraction a lane on the keys gives both the sign and the zero
    // flag. A head below the candidate, fragment or gap record, means the
    // candidate is stale. A gap record equal to it is the one to take in.
    logic [LAST:FIRST][32:0] key_offset;
    logic [LAST:FIRST]       watermark_above;
    logic [LAST:FIRST]       fragment_head;
    logic [LAST:FIRST]       gap_head;
    logic [LAST:FIRST]       lower;
    /* verilator lint_off VARHIDDEN */
    logic [LAST:FIRST]       match;
    logic [LAST:FIRST]       gap_blocked;
    logic [LAST:FIRST]       watermark_reached;
    logic [LAST:FIRST]       past_last;
    logic [LAST:FIRST]       seen_hits;
    logic [LAST:FIRST]       seen_single;
    logic [LAST:FIRST]       seen_known;
    /* verilator lint_on VARHIDDEN */

    always_comb
      for (int i = FIRST; i <= LAST; i++) begin
        key_offset[i]      = {in_tag[i], in_gap[i]} - candidate_copy;
        watermark_above[i] = !precedes(in_watermark[i], operand_copy);
        fragment_head[i]   = in_valid[i] && !in_gap[i] && !refresh_copy[i];
        gap_head[i]        = in_valid[i] && in_gap[i] && !refresh_copy[i];
      end

    always_ff @(posedge clk) begin
      for (int i = FIRST; i <= LAST; i++) begin
        match[i]       <= fragment_head[i] && key_offset[i] == '0;
        lower[i]       <= (fragment_head[i] || gap_head[i]) && key_offset[i][32];
        gap_blocked[i] <= gap_head[i] && key_offset[i] == '0;
        if (!hold_copy)
          watermark_reached[i] <= watermark_above[i];
        if (rst || close_copy)
          past_last[i] <= 1'b0;
        else if (check)
          past_last[i] <= closed_any && watermark_above[i];
        seen_hits[i]   <= in_hits[i];
        seen_single[i] <= in_single[i];
      end
      seen_known <= (in_valid | in_drained) & ~refresh_copy;
    end

    // Hit requests, second register
    //
    // The merger's request is registered again here, beside the group's
    // buffers, so that its trip across the die has a cycle of its own.
    /* verilator lint_off VARHIDDEN */
    logic [LAST:FIRST] hit_ready;
    /* verilator lint_on VARHIDDEN */

    always_ff @(posedge clk)
      if (rst)
        hit_ready <= '0;
      else
        hit_ready <= hit_ask[LAST:FIRST];

    // Partial selects
    //
    // AND-ORs on the one-hot picks, which synthesis maps far smaller than a
    // 14-to-1 on an index. The hit word is selected by hit_ready, so that no
    // select line drives more than one lane's 46 inputs.
    logic        lower_part;
    logic [6:0]  gap_end_choice;
    (* keep *) logic [24:0] header_part;
    (* keep *) logic [45:0] hit_part;

    always_comb begin
      lower_part     = lower != '0;
      gap_end_choice = '0;
      header_part    = '0;
      hit_part       = '0;
      for (int i = FIRST; i <= LAST; i++) begin
        gap_end_choice = gap_end_choice | (gap_end_bits[7*i +: 7] & {7{gap_lane[i]}});
        header_part    = header_part | (in_word[i] & {25{stage0_pick[i]}});
        hit_part       = hit_part | (hit_word[46*i +: 46] & {46{hit_ready[i]}});
      end
    end

    // The gap end bits of gap_lane are registered beside the buffers, and
    // the central merger takes them a cycle after the decision
    logic [6:0] gap_end_part;

    always_ff @(posedge clk)
      gap_end_part <= gap_end_choice;
  end

  // Candidate tree, second level
  always_ff @(posedge clk)
    side_q <= lowest_of_four(g_group[0].group_q, g_group[1].group_q, g_group[2].group_q,
                             g_group[3].group_q);

  // Lane flags out
  assign in_up             = {g_group[3].in_up, g_group[2].in_up, g_group[1].in_up,
                              g_group[0].in_up};
  assign watermark_moved   = {g_group[3].watermark_moved, g_group[2].watermark_moved,
                              g_group[1].watermark_moved, g_group[0].watermark_moved};
  assign match             = {g_group[3].match, g_group[2].match, g_group[1].match,
                              g_group[0].match};
  assign gap_blocked       = {g_group[3].gap_blocked, g_group[2].gap_blocked,
                              g_group[1].gap_blocked, g_group[0].gap_blocked};
  assign watermark_reached = {g_group[3].watermark_reached, g_group[2].watermark_reached,
                              g_group[1].watermark_reached, g_group[0].watermark_reached};
  assign past_last         = {g_group[3].past_last, g_group[2].past_last,
                              g_group[1].past_last, g_group[0].past_last};
  assign seen_hits         = {g_group[3].seen_hits, g_group[2].seen_hits,
                              g_group[1].seen_hits, g_group[0].seen_hits};
  assign seen_single       = {g_group[3].seen_single, g_group[2].seen_single,
                              g_group[1].seen_single, g_group[0].seen_single};
  assign seen_known        = {g_group[3].seen_known, g_group[2].seen_known,
                              g_group[1].seen_known, g_group[0].seen_known};
  assign hit_ready         = {g_group[3].hit_ready, g_group[2].hit_ready,
                              g_group[1].hit_ready, g_group[0].hit_ready};

  // Side-wide selects
  logic [24:0] stage0_choice;
  logic [45:0] side_pick;

  assign lower_any     = g_group[0].lower_part || g_group[1].lower_part ||
                         g_group[2].lower_part || g_group[3].lower_part;
  assign gap_end_pick  = g_group[0].gap_end_part | g_group[1].gap_end_part |
                         g_group[2].gap_end_part | g_group[3].gap_end_part;
  assign stage0_choice = g_group[0].header_part | g_group[1].header_part |
                         g_group[2].header_part | g_group[3].header_part;
  assign side_pick     = g_group[0].hit_part | g_group[1].hit_part |
                         g_group[2].hit_part | g_group[3].hit_part;

  always_ff @(posedge clk)
    stage1_word <= stage0_choice;

  // First lane with hits
  //
  // The lowest matched lane with hits and its one-hit flag are registered
  // here, a cycle after the flags, and leave as a lane number. The centre
  // decodes them in the cycle of the close, where it used to search all 28
  // match bits after their trip from the bands.
  logic [LANES-1:0] hit_match;
  logic [LANES-1:0] hit_first;
  logic [3:0]       hit_first_lane;

  assign hit_match = match & seen_hits;
  assign hit_first = hit_match & (~hit_match + 14'd1);

  always_comb begin
    hit_first_lane = '0;
    for (int i = 0; i < LANES; i++)
      if (hit_first[i])
        hit_first_lane = hit_first_lane | 4'(i);
  end

  always_ff @(posedge clk) begin
    first_lane   <= hit_first_lane;
    first_any    <= hit_match != '0;
    first_single <= (hit_first & seen_single) != '0;
  end

  // The transfer flag is registered in the central merger, beside the
  // requester that it drives
  assign side_hit = |(hit_valid & hit_ready);

  always_ff @(posedge clk)
    side_word <= side_pick;

endmodule
