// Two lane hand-overs on one decoder pair, at the first slot decision and
// after a core reset, against two single-lane reference decoders
module tb_handover_pair;
  import frame_pkg::*;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic       rst = 1'b1;
  logic       slot_rst = 1'b1;
  logic [4:0] slot_phase = '0;
  int         cycle = 0;
  int         errors = 0;
  int         plant_word = -1;

  always_ff @(posedge clk) begin
    cycle      <= cycle + 1;
    slot_phase <= (rst || slot_phase == 5'd19) ? 5'd0 : slot_phase + 5'd1;
  end

  // Lane side
  //
  // Each lane writes a frame into its four-frame store, then flips its
  // toggle with the frame's bank and flags, every 20 cycles from next_at.
  logic [119:0] store [2][4];
  logic [1:0]   lane_bank [2];
  logic [1:0]   lane_toggle = '0;
  logic [1:0]   lane_first = '0;
  logic [1:0]   lane_damaged = '0;
  logic [51:0]  tx_state [2];
  int           next_at [2];
  int           damage_next [2];
  bit           first_next [2];
  bit           sending = 1'b0;

  function automatic logic [14:0] random_pattern(input int weight);
    logic [14:0] pattern = '0;
    while ($countones(pattern) < weight)
      pattern[$urandom_range(14, 0)] = 1'b1;
    return pattern;
  endfunction

  function automatic logic [119:0] next_frame(input int n);
    logic [51:0]  scrambled;
    logic [119:0] cw;
    scrambled = scramble_payload(52'({$urandom(), $urandom()}), tx_state[n]);
    tx_state[n] = scrambled;
    cw = encode_codewords(map_messages(scrambled, HEADER));
    for (int k = 0; k < 8; k++)
      case ($urandom_range(9, 0))
        0: cw[15*k +: 15] ^= random_pattern(1);
        1: cw[15*k +: 15] ^= random_pattern(2);
        default: ;
      endcase
    return cw;
  endfunction

  initial
    for (int n = 0; n < 2; n++) begin
      tx_state[n]    = '0;
      lane_bank[n]   = '0;
      next_at[n]     = 0;
      damage_next[n] = 0;
      first_next[n]  = 1'b0;
      for (int b = 0; b < 4; b++)
        store[n][b] = '0;
    end

  always_ff @(posedge clk)
    for (int n = 0; n < 2; n++)
      if (sending && cycle == next_at[n]) begin
        logic [1:0] bank;
        bank = lane_bank[n] + 2'd1;
        store[n][bank]  <= next_frame(n);
        lane_bank[n]    <= bank;
        lane_first[n]   <= first_next[n];
        lane_damaged[n] <= damage_next[n] != 0;
        lane_toggle[n]  <= !lane_toggle[n];
        first_next[n]   <= 1'b0;
        if (damage_next[n] != 0)
          damage_next[n] <= damage_next[n] - 1;
        next_at[n] <= next_at[n] + 20;
      end

  // Hand-overs and the pair
  logic [1:0]  frame_valid, frame_first, frame_damaged;
  logic [3:0]  frame_bank;
  logic [7:0]  read_address;
  logic [59:0] read_codewords;
  logic [1:0]  pair_word_valid, pair_marked, pair_fb_valid, pair_fb_bad;
  logic [1:0]  pair_corrected, pair_uncorrectable;
  logic [95:0] pair_word;
  logic [7:0]  pair_sc;
  logic [9:0]  pair_fb_bits;
  logic [7:0]  pair_syndrome;
  logic [9:0]  pair_entry;

  for (genvar n = 0; n < 2; n++) begin : lane
    logic [3:0] address;

    /* verilator lint_off PINCONNECTEMPTY */
    lane_handover handover (
      .clk, .rst, .slot_rst, .slot_phase,
      .lane_frame_bank(lane_bank[n]), .lane_frame_toggle(lane_toggle[n]),
      .lane_frame_first(lane_first[n]), .lane_frame_damaged(lane_damaged[n]),
      .lane_fb_toggle(), .lane_fb_bits(), .lane_fb_bad(),
      .frame_valid(frame_valid[n]), .frame_bank(frame_bank[2*n +: 2]),
      .frame_first(frame_first[n]), .frame_damaged(frame_damaged[n]),
      .fb_valid(pair_fb_valid[n]), .fb_bits(pair_fb_bits[5*n +: 5]), .fb_bad(pair_fb_bad[n]),
      .slot_status()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign address = read_address[4*n +: 4];
    assign read_codewords[30*n +: 30] = {store[n][{1'b1, address[3]}][15*address[2:0] +: 15],
                                         store[n][{1'b0, address[3]}][15*address[2:0] +: 15]};
  end

  decoder_pair dut (
    .clk, .rst, .frame_valid, .frame_bank, .frame_first, .frame_damaged, .read_address, .read_codewords,
    .word_valid(pair_word_valid), .word(pair_word), .word_sc(pair_sc), .word_marked(pair_marked),
    .fb_valid(pair_fb_valid), .fb_bits(pair_fb_bits), .fb_bad(pair_fb_bad),
    .count_corrected(pair_corrected), .count_uncorrectable(pair_uncorrectable),
    .table_syndrome(pair_syndrome), .table_entry(pair_entry)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  syndrome_table pair_table (
    .clk, .syndrome_a(pair_syndrome), .syndrome_b(8'd0), .entry_a(pair_entry), .entry_b()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // References, each with its own copy of the frame
  logic [1:0]  ref_word_valid, ref_marked;
  logic [47:0] ref_word [2];
  logic [3:0]  ref_sc [2];
  logic [7:0]  ref_syndrome [2];
  logic [9:0]  ref_entry [2];

  syndrome_table ref_table (
    .clk, .syndrome_a(ref_syndrome[0]), .syndrome_b(ref_syndrome[1]),
    .entry_a(ref_entry[0]), .entry_b(ref_entry[1])
  );

  for (genvar n = 0; n < 2; n++) begin : reference
    /* verilator lint_off PINCONNECTEMPTY */
    ref_lane_decoder #(.SHARED_TABLE(1'b1)) decoder (
      .clk, .rst,
      .frame_valid(frame_valid[n]), .frame_cw(store[n][frame_bank[2*n +: 2]]),
      .frame_first(frame_first[n]), .frame_damaged(frame_damaged[n]),
      .word_valid(ref_word_valid[n]), .word(ref_word[n]), .word_sc(ref_sc[n]),
      .word_marked(ref_marked[n]),
      .fb_valid(), .fb_bits(), .fb_bad(), .count_corrected(), .count_uncorrectable(),
      .table_syndrome(ref_syndrome[n]), .table_entry(ref_entry[n]),
      .corrected_count(), .uncorrectable_count(), .counters_clear(1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Findings of the current case kind: 0 first decision, 1 after a core reset
  int kind = 0;
  int wrong_marked [2];
  int lost [2];
  int silent [2];
  int missing [2];
  int close_frames [2];
  int skipped [2];

  initial
    for (int k = 0; k < 2; k++) begin
      wrong_marked[k] = 0;
      lost[k]         = 0;
      silent[k]       = 0;
      missing[k]      = 0;
      close_frames[k] = 0;
      skipped[k]      = 0;
    end

  // A lane's frames must reach the pair at least 17 cycles apart, and every
  // frame announced after a reset must reach it, in bank order
  int   last_valid [2];
  int   closest = 100;
  int   too_close = 0;
  bit   bank_known [2];
  logic [1:0] last_bank [2];
  int   released_at = 0;
  bit   first_sent [2];
  logic [1:0] first_bank [2];

  // The first frame sent well clear of a reset's release must be released,
  // or the one before it
  always @(posedge clk) begin
    if (rst)
      released_at = cycle + 1;
    for (int n = 0; n < 2; n++)
      if (rst)
        first_sent[n] = 1'b0;
      else if (sending && cycle == next_at[n] && cycle >= released_at + 3 && !first_sent[n]) begin
        first_sent[n] = 1'b1;
        first_bank[n] = lane_bank[n] + 2'd1;
      end
  end

  initial
    for (int n = 0; n < 2; n++)
      last_valid[n] = -100;

  always @(posedge clk)
    for (int n = 0; n < 2; n++)
      if (rst) begin
        last_valid[n] = -100;
        bank_known[n] = 1'b0;
      end else if (frame_valid[n]) begin
        if (!bank_known[n] && first_sent[n] && frame_bank[2*n +: 2] != first_bank[n] &&
            frame_bank[2*n +: 2] != first_bank[n] - 2'd1) begin
          skipped[kind]++;
          if (skipped[kind] <= 3)
            $display("lane %0d: first frame after the reset of bank %0d, bank %0d was sent at cycle %0d", n,
                     frame_bank[2*n +: 2], first_bank[n], cycle);
        end
        if (bank_known[n] && frame_bank[2*n +: 2] != last_bank[n] + 2'd1) begin
          skipped[kind]++;
          if (skipped[kind] <= 3)
            $display("lane %0d: frame of bank %0d released after bank %0d at cycle %0d", n, frame_bank[2*n +: 2],
                     last_bank[n], cycle);
        end
        bank_known[n] = 1'b1;
        last_bank[n]  = frame_bank[2*n +: 2];
        if (cycle - last_valid[n] < closest)
          closest = cycle - last_valid[n];
        if (cycle - last_valid[n] < 17) begin
          too_close++;
          close_frames[kind]++;
          if (too_close <= 5)
            $display("lane %0d: frames %0d cycles apart at cycle %0d", n, cycle - last_valid[n], cycle);
        end
        last_valid[n] = cycle;
      end

  // Words in order, at most 9 cycles after the reference's. A marked word
  // with other data bits is harmless. A good word that comes out marked is
  // lost data, and an unmarked word that differs is silent damage.
  typedef struct packed {
    logic [51:0] word;
    logic        marked;
    int          at;
  } result_t;

  result_t expected [2][$];
  int      compared [2];

  initial
    for (int n = 0; n < 2; n++)
      compared[n] = 0;

  always @(posedge clk)
    for (int n = 0; n < 2; n++) begin
      if (rst) begin
        expected[n].delete();
        continue;
      end
      if (ref_word_valid[n])
        expected[n].push_back('{{ref_sc[n], ref_word[n]}, ref_marked[n], cycle});
      if (!ref_word_valid[n] && expected[n].size() != 0 && cycle - expected[n][0].at > 9) begin
        missing[kind]++;
        if (missing[kind] <= 3)
          $display("lane %0d: no word from the pair for the reference's word at cycle %0d", n, expected[n][0].at);
        void'(expected[n].pop_front());
      end
      if (pair_word_valid[n]) begin
        if (expected[n].size() == 0) begin
          errors++;
          $display("lane %0d: word from the pair without a reference word at cycle %0d", n, cycle);
        end else begin
          result_t e;
          e = expected[n].pop_front();
          if (compared[0] + compared[1] == plant_word)
            e.word[7] = !e.word[7];
          if ({pair_sc[4*n +: 4], pair_word[48*n +: 48]} !== e.word || pair_marked[n] !== e.marked) begin
            if (e.marked && pair_marked[n])
              wrong_marked[kind]++;
            else if (pair_marked[n])
              lost[kind]++;
            else
              silent[kind]++;
            if (!(e.marked && pair_marked[n]) && lost[kind] + silent[kind] <= 3)
              $display("lane %0d: word %h marked %b at cycle %0d, expected %h marked %b", n,
                       {pair_sc[4*n +: 4], pair_word[48*n +: 48]}, pair_marked[n], cycle, e.word, e.marked);
          end
          compared[n]++;
        end
      end
    end

  // Cases
  //
  // Lane 0 is the lane under test and lane 1 its partner on the engine, at
  // every phase against lane 0. In the first kind both lanes come up after
  // the slot reset, and lane 0's first frames are flagged (as after a jump
  // right at lock), so they are released before its slot is decided. In the
  // second kind both lanes are decided and running when a core reset
  // restarts slot_phase, and lane 0's first frame after it is flagged (a
  // failed probe), so it leaves at the old release phase and the next one
  // decides again.
  task automatic settle();
    sending = 1'b0;
    repeat (60) @(posedge clk);
  endtask

  task automatic start_lanes(input int lead, input int partner, input int damaged);
    next_at[0]     = cycle + lead;
    next_at[1]     = cycle + lead + partner;
    damage_next[0] = damaged;
    damage_next[1] = 0;
    first_next[0]  = 1'b1;
    first_next[1]  = 1'b1;
    sending = 1'b1;
  endtask

  task automatic first_decision(input int offset, input int partner, input int damaged);
    settle();
    slot_rst <= 1'b1;
    rst      <= 1'b1;
    repeat (4) @(posedge clk);
    slot_rst <= 1'b0;
    rst      <= 1'b0;
    start_lanes(offset + 1, partner, damaged);
    repeat (240) @(posedge clk);
  endtask

  task automatic core_reset(input int offset, input int partner);
    int lead;
    first_decision(0, partner, 0);
    kind = 1;
    lead = next_at[0] - cycle + 19 - offset;
    repeat (lead < 1 ? lead + 20 : lead) @(posedge clk);
    rst <= 1'b1;
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    damage_next[0] = 1;
    repeat (240) @(posedge clk);
  endtask

  int cases = 0;

  always @(posedge clk)
    if (cycle > 2000000)
      $fatal(1, "FAIL handover_pair: no end by cycle %0d", cycle);

  initial begin
    void'($value$plusargs("plant=%d", plant_word));
    @(posedge clk);
    for (int offset = 0; offset < 20; offset++)
      for (int partner = 0; partner < 20; partner++) begin
        kind = 0;
        first_decision(offset, partner, 1 + (offset + partner) % 3);
        core_reset(offset, partner);
        cases += 2;
      end
    settle();

    $display("%0d cases, %0d and %0d words compared, closest frames %0d cycles apart", cases, compared[0],
             compared[1], closest);
    for (int k = 0; k < 2; k++) begin
      string name;
      name = k == 0 ? "first decision" : "after core reset";
      errors += close_frames[k] + skipped[k] + lost[k] + silent[k] + missing[k];
      $display("%s: frames closer than 17 cycles %0d, frames skipped %0d, marked words with other data %0d, good words lost %0d, unmarked wrong words %0d, missing words %0d",
               name, close_frames[k], skipped[k], wrong_marked[k], lost[k],
               silent[k], missing[k]);
    end
    if (compared[0] < 8000 || compared[1] < 8000) begin
      errors++;
      $display("too few words compared");
    end
    if (errors == 0)
      $display("PASS handover_pair");
    else
      $fatal(1, "FAIL handover_pair: %0d errors", errors);
    $finish;
  end

endmodule
