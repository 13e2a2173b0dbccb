// Tag-ordered merger and event builder
//
// A pipelined tree finds the lowest head C of the 28 lanes, a gap record
// counting as just above its start A, and every lane then compares its head
// and watermark with C, while the gap registers are checked one lane a
// cycle. A gap record at C is taken in once every lane is ready for A. When
// every lane is ready for a fragment's tag the tag is closed,
// all lanes holding a fragment at C are popped at once, and an issue stage
// reads their header words one a cycle to build the event header. The hits
// are fetched lane by lane in event order and the record goes to the packer
// as 6-byte units. Everything per lane and wide sits in two merger_side
// stages, one for each die side, so only lane flags and a few registered
// buses reach this level.
module merger #(
  parameter int FREE_BITS = 15
) (
  input  logic                 clk,
  input  logic                 rst,

  // Lane ports
  input  logic [27:0]          head_valid,
  input  logic [27:0]          head_is_gap,
  input  logic [28*32-1:0]     head_tag,
  input  logic [28*32-1:0]     head_gap_end,
  input  logic [28*48-1:0]     head_word,
  output logic [27:0]          head_pop,
  input  logic [27:0]          hit_valid,
  input  logic [28*48-1:0]     hit_word,
  output logic [27:0]          hit_ready,
  input  logic [28*32-1:0]     watermark,
  input  logic [27:0]          lane_up,
  input  logic [27:0]          drained,

  // Event FIFO
  output logic                 evf_wr_en,
  output logic [35:0]          evf_wr_data,
  output logic                 evf_wr_commit,
  input  logic [FREE_BITS-1:0] evf_wr_free,

  // Control and status
  input  logic                 enable,
  input  logic [31:0]          stall_limit,
  input  logic [3:0]           epoch,
  input  logic                 counters_clear,
  output logic [31:0]          last_tag,
  output logic [31:0]          events,
  output logic [31:0]          late_drops,
  output logic [31:0]          stall_timeouts,
  output logic [27:0]          timed_out,
  output logic                 fifo_short
);

  localparam int LANES      = 28;
  localparam int SIDE       = 14;
  localparam int DATAGRAM   = 365;
  localparam int FRAG_DEPTH = 128;
  localparam int HIT_DEPTH  = 8;

  // Tags are compared modulo 2^32, because the unwrapped tags wrap after
  // 107 s of running. Only the sign of the difference is used.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  // A key is {tag, gap record}, so the flag orders a gap record at A after
  // a fragment at A and before one at A + 1
  function automatic logic key_precedes(input logic [32:0] a, input logic [32:0] b);
    logic [32:0] difference;
    difference = a - b;
    return difference[32];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [33:0] lower_of(input logic [33:0] a, input logic [33:0] b);
    if (!a[33])
      return b;
    if (!b[33])
      return a;
    return key_precedes(a[32:0], b[32:0]) ? a : b;
  endfunction

  function automatic logic [27:0] lowest(input logic [27:0] mask);
    return mask & (~mask + 28'd1);
  endfunction

  function automatic logic [13:0] lowest_side(input logic [13:0] mask);
    return mask & (~mask + 14'd1);
  endfunction

  function automatic logic [4:0] index_of(input logic [27:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < LANES; i++)
      if (onehot[i])
        index = index | 5'(i);
    return index;
  endfunction

  // Side stage outputs
  logic [1:0][33:0] side_q;
  logic [27:0]      in_up;
  logic [27:0]      watermark_moved;
  logic [27:0]      match;
  logic [1:0]       lower_any;
  logic [27:0]      gap_blocked;
  logic [27:0]      watermark_reached;
  logic [27:0]      past_last;
  logic [27:0]      seen_hits;
  logic [27:0]      seen_single;
  logic [27:0]      seen_known;
  logic [1:0][3:0]  side_first_lane;
  logic [1:0]       side_first_any;
  logic [1:0]       side_first_single;
  logic [1:0][6:0]  side_gap_end;
  logic [1:0][24:0] stage1_word;
  logic [1:0]       side_hit;
  logic [1:0][45:0] side_word;

  // Lane state
  logic [27:0] refresh_next;
  logic        forcing_next;
  logic [27:0] word_held;
  logic [27:0] pending;
  logic [27:0] gap_valid;
  logic [31:0] closed_next;
  logic        do_close;
  logic        do_drop;
  logic        do_gap;
  logic [27:0] gap_lane;
  logic        closed_any;
  logic [27:0] stage0_pick;
  logic [27:0] hit_ask;

  // Candidate tree
  //
  // Two levels of pairwise compares a cycle take 14 heads to 4 and 4 to 1 in
  // each side stage, and one more here takes the two sides, so the candidate
  // is three cycles behind the input registers. Each side stage registers
  // its own copy of it a cycle later, and the lanes are compared with that
  // copy. A lane is left out while a pop is still on its way through them.
  logic [33:0] candidate_q;
  logic [33:0] lowest_head;
  logic        forcing;
  logic [27:0] taking;
  logic        rejoin_check;
  logic        rejoin_check_next;

  assign lowest_head = lower_of(side_q[0], side_q[1]);

  always_ff @(posedge clk) begin
    candidate_q  <= lowest_head;
    rejoin_check <= rejoin_check_next;
  end

  // Side stages
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [SIDE*25-1:0] header_fields;
    logic [SIDE*7-1:0]  gap_end_bits;
    logic [SIDE*46-1:0] hit_fields;

    // Only the bits in use cross into the stage. Every streamed word is a
    // hit, so its kind bits are put back at the end.
    always_comb
      for (int i = 0; i < SIDE; i++) begin
        header_fields[25*i +: 25] = {head_word[48*(SIDE*s + i) + 22 +: 8], head_word[48*(SIDE*s + i) +: 17]};
        gap_end_bits[7*i +: 7]    = {head_gap_end[32*(SIDE*s + i) + 30 +: 2],
                                     head_gap_end[32*(SIDE*s + i) + 17 +: 5]};
        hit_fields[46*i +: 46]    = hit_word[48*(SIDE*s + i) +: 46];
      end

    merger_side lanes (
      .clk, .rst,
      .head_valid(head_valid[SIDE*s +: SIDE]), .head_is_gap(head_is_gap[SIDE*s +: SIDE]),
      .head_tag(head_tag[32*SIDE*s +: 32*SIDE]), .gap_end_bits, .header_fields,
      .watermark(watermark[32*SIDE*s +: 32*SIDE]), .lane_up(lane_up[SIDE*s +: SIDE]),
      .drained(drained[SIDE*s +: SIDE]), .hit_valid(hit_valid[SIDE*s +: SIDE]),
      .hit_word(hit_fields), .hit_ask(hit_ask[SIDE*s +: SIDE]), .hit_ready(hit_ready[SIDE*s +: SIDE]),
      .refresh_next(refresh_next[SIDE*s +: SIDE]), .word_held(word_held[SIDE*s +: SIDE]),
      .forcing_next, .candidate(candidate_q[32:0]), .rejoin_check, .closed_next,
      .closed_any, .do_close, .gap_lane(gap_lane[SIDE*s +: SIDE]),
      .stage0_pick(stage0_pick[SIDE*s +: SIDE]),
      .side_q(side_q[s]), .in_up(in_up[SIDE*s +: SIDE]),
      .watermark_moved(watermark_moved[SIDE*s +: SIDE]), .match(match[SIDE*s +: SIDE]),
      .lower_any(lower_any[s]), .gap_blocked(gap_blocked[SIDE*s +: SIDE]),
      .watermark_reached(watermark_reached[SIDE*s +: SIDE]), .past_last(past_last[SIDE*s +: SIDE]),
      .seen_hits(seen_hits[SIDE*s +: SIDE]), .seen_single(seen_single[SIDE*s +: SIDE]),
      .seen_known(seen_known[SIDE*s +: SIDE]),
      .first_lane(side_first_lane[s]), .first_any(side_first_any[s]),
      .first_single(side_first_single[s]),
      .gap_end_pick(side_gap_end[s]), .stage1_word(stage1_word[s]),
      .side_hit(side_hit[s]), .side_word(side_word[s])
    );
  end

  // Candidate checks
  //
  // A candidate may be a few cycles old. It is only acted on when no lane
  // shows a head below it, which makes it the true lowest head. While a
  // lane is timed out, every fourth cycle borrows the side stages' watermark
  // compare for the rejoin check, and watermark_reached keeps a value that
  // belongs to the previous candidate, so a decision is held back for a
  // cycle when the candidate has just changed. candidate_compared and
  // hold_compared match the side stages' copies.
  logic [33:0] candidate_compared;
  logic        hold_compared;
  logic        watermark_stale;
  logic [31:0] seen_candidate;
  logic        seen_candidate_valid;
  logic        seen_late;

  (* keep *)
  always_ff @(posedge clk) begin
    candidate_compared <= candidate_q;
    hold_compared      <= rejoin_check;
  end

  always_ff @(posedge clk) begin
    watermark_stale      <= hold_compared &&
                            candidate_compared[33:1] != {seen_candidate_valid, seen_candidate};
    seen_candidate       <= candidate_compared[32:1];
    seen_candidate_valid <= candidate_compared[33];
    seen_late            <= closed_any && !candidate_compared[0] &&
                            precedes(candidate_compared[32:1], closed_next);
  end

  // Gap registers
  //
  // The gap registers are rows of two distributed RAMs, compared with the
  // candidate one lane a cycle. A scan starts over whenever the candidate or
  // a register changes, and a tag is only closed once the scan has covered
  // every lane with a gap for the candidate in hand. Gaps are rare, so the
  // extra cycles only matter while one is in force.
  (* ram_style = "distributed" *) logic [31:0] gap_start_ram [32];
  (* ram_style = "distributed" *) logic [31:0] gap_end_ram [32];
  logic [31:0] gap_start_row;
  logic [31:0] gap_end_row;
  logic [6:0]  gap_end_top;
  logic [2:0]  take_stage;
  logic [3:0]  gap_hold;
  logic        gap_write;
  logic [27:0] gap_valid_next;
  logic [27:0] scan_left;
  logic [27:0] scan_pick;
  logic [4:0]  scan_address;
  logic        scan_reading;
  logic [31:0] scan_candidate;
  logic        scan_restart;
  logic        gaps_ready;
  logic [27:0] inside_gap;
  logic [27:0] gap_passed;
  logic [27:0] chosen_gap_passed;
  logic [6:0]  gap_end_pick;

  // Of B, bits [29:22] and [16:0] are in the lane's header word register and
  // are read through the issue stage. The other seven are registered from
  // the port in the side stages' groups in the cycle of the decision, while
  // the record is still at head, and arrive here a cycle later.
  assign gap_end_pick = side_gap_end[0] | side_gap_end[1];

  always_ff @(posedge clk)
    if (forcing)
      gap_end_top <= gap_end_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      forcing    <= 1'b0;
      take_stage <= '0;
      gap_hold   <= '0;
    end else begin
      forcing    <= do_gap;
      take_stage <= {take_stage[1:0], forcing};
      gap_hold   <= do_gap ? 4'd6 : gap_hold - 4'(gap_hold != '0);
    end
    if (do_gap)
      taking <= gap_lane;
  end

  // The side stages' groups keep their own forcing, taking and refresh,
  // loaded from these
  assign forcing_next = !rst && do_gap;

  // The forced leaf reaches candidate_q three cycles after forcing
  assign gap_write = take_stage[2];

  // A record taken in while the lane still holds one that no close has
  // passed keeps the held start, so the register covers both. Only a lane
  // that is down or timed out can later bring a tag between the two.
  always_ff @(posedge clk)
    if (gap_write && (gap_valid & taking) == '0)
      gap_start_ram[index_of(taking)] <= candidate_q[32:1];

  // A lane is picked in one cycle, its rows are read into registers in the
  // next and compared in the cycle after, so the compare starts at a
  // flip-flop instead of behind the RAM read
  logic [4:0] compare_address;
  logic       scan_comparing;

  assign scan_pick = lowest(scan_left);

  always_ff @(posedge clk) begin
    gap_start_row <= gap_start_ram[scan_address];
    gap_end_row   <= gap_end_ram[scan_address];
  end

  assign gap_valid_next = (gap_valid & ~({28{do_close}} & chosen_gap_passed)) |
                          ({28{gap_write}} & taking);
  assign scan_restart   = gap_write || do_close || scan_candidate != seen_candidate;
  assign gaps_ready     = gap_valid == '0 ||
                          (!scan_reading && !scan_comparing &&
                           scan_left == '0 && scan_candidate == seen_candidate);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_valid      <= '0;
      scan_left      <= '0;
      scan_reading   <= 1'b0;
      scan_comparing <= 1'b0;
    end else begin
      gap_valid      <= gap_valid_next;
      scan_left      <= scan_restart ? gap_valid_next : scan_left & ~scan_pick;
      scan_reading   <= !scan_restart && scan_left != '0;
      scan_comparing <= !scan_restart && scan_reading;
    end
    scan_address    <= index_of(scan_pick);
    compare_address <= scan_address;
    if (scan_restart)
      scan_candidate <= seen_candidate;
    for (int i = 0; i < LANES; i++)
      if (scan_comparing && compare_address == 5'(i)) begin
        gap_passed[i] <= precedes(gap_end_row, scan_candidate);
        inside_gap[i] <= precedes(gap_start_row, scan_candidate) &&
                         !precedes(gap_end_row, scan_candidate);
      end
  end

`ifndef SYNTHESIS
  // Once a scan is complete, outside a take-in, the flags of every lane in
  // a gap must match its rows as they are now
  always @(posedge clk)
    if (!rst && gaps_ready && gap_hold == '0)
      for (int i = 0; i < LANES; i++)
        if (gap_valid[i] &&
            (gap_passed[i] != precedes(gap_end_ram[i], scan_candidate) ||
             inside_gap[i] != (precedes(gap_start_ram[i], scan_candidate) &&
                               !precedes(gap_end_ram[i], scan_candidate))))
          $error("merger: gap flags of lane %0d do not match its rows", i);
`endif

  // Decision
  //
  // The lane flags are reduced to one flag for each kind of action in one
  // cycle, and the action is chosen in the next. Actions stop for two cycles
  // after each action and after a lane rejoins, because the flags in flight
  // still show the lanes before it.
  logic        room;
  logic        queues_ready;
  logic [2:0]  serve_level;
  logic        quiet_next;
  logic        hush;
  logic [27:0] rejoin;
  logic [27:0] lane_ready;
  logic [27:0] drop_ready;
  logic [27:0] chosen_match;
  logic [27:0] chosen_missing;
  logic [27:0] chosen_hits;
  logic [27:0] chosen_first;
  logic        close_hits;
  logic        first_single;
  logic        drop_single;
  logic        drop_hits;
  logic [1:0]  drop_side_single;
  logic [1:0]  drop_side_hits;
  logic        drop_low;
  logic [27:0] chosen_single;
  logic        close_ready;
  logic        gap_ready;
  logic        drop_waiting;
  logic [31:0] chosen_candidate;
  logic        allowed;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      lane_ready[i]  = seen_known[i] &&
                       (!in_up[i] || timed_out[i] || watermark_reached[i]) &&
                       !((pending[i] || word_held[i]) && match[i]);
      drop_ready[i]  = match[i] && !pending[i] && !word_held[i];
    end

  // Each kind of action is fully qualified here, so that the decision
  // only adds the permission to act. A gap record waits while its lane's
  // header word register still holds the previous fragment's header,
  // because B is read from that register.
  logic [27:0] drop_lane_next;
  logic [27:0] drop_pick;

  assign drop_lane_next = {lowest_side(drop_ready[LANES-1:SIDE]) & {SIDE{drop_ready[SIDE-1:0] == '0}},
                           lowest_side(drop_ready[SIDE-1:0])};

  always_ff @(posedge clk) begin
    close_ready  <= seen_candidate_valid && !seen_late && &lane_ready && gap_blocked == '0 &&
                    lower_any == '0 && match != '0 && gaps_ready && !watermark_stale;
    gap_ready    <= seen_candidate_valid && !seen_late && &lane_ready && lower_any == '0 &&
                    gap_blocked != '0 && (gap_blocked & word_held) == '0 && !watermark_stale;
    drop_waiting <= seen_candidate_valid && seen_late && drop_ready != '0;
    drop_pick    <= {28{seen_candidate_valid && seen_late}} & drop_lane_next;
    gap_lane     <= {lowest_side(gap_blocked[LANES-1:SIDE]) & {SIDE{gap_blocked[SIDE-1:0] == '0}},
                     lowest_side(gap_blocked[SIDE-1:0])};
    chosen_match      <= match;
    chosen_missing    <= ~in_up & ~watermark_reached | gap_valid & inside_gap;
    chosen_gap_passed <= gap_valid & gap_passed;
    chosen_hits       <= seen_hits;
    drop_low          <= drop_ready[SIDE-1:0] != '0;
    drop_side_single  <= {(lowest_side(drop_ready[LANES-1:SIDE]) & seen_single[LANES-1:SIDE]) != '0,
                          (lowest_side(drop_ready[SIDE-1:0]) & seen_single[SIDE-1:0]) != '0};
    drop_side_hits    <= {(lowest_side(drop_ready[LANES-1:SIDE]) & seen_hits[LANES-1:SIDE]) != '0,
                          (lowest_side(drop_ready[SIDE-1:0]) & seen_hits[SIDE-1:0]) != '0};
    chosen_single     <= seen_single;
    chosen_candidate  <= seen_candidate;
    allowed           <= enable && queues_ready && quiet_next;
  end

  // The dropped lane's flags are registered for each side, and the side is
  // picked after the registers, as drop_lane_next picks it: side 1 only when
  // side 0 has no lane ready to drop.
  assign drop_single = drop_low ? drop_side_single[0] : drop_side_single[1];
  assign drop_hits   = drop_low ? drop_side_hits[0] : drop_side_hits[1];

  // The first lane with hits comes from the side stages' registers, which
  // load in the same cycle as the decision registers. A lane number of side
  // 1 is taken only when side 0 has none, and without any the value is
  // never used.
  always_comb
    for (int i = 0; i < SIDE; i++) begin
      chosen_first[i]        = side_first_any[0] && side_first_lane[0] == 4'(i);
      chosen_first[SIDE + i] = !side_first_any[0] && side_first_lane[1] == 4'(i);
    end

  assign first_single = side_first_any[0] ? side_first_single[0] : side_first_single[1];
  assign close_hits   = side_first_any != '0;

`ifndef SYNTHESIS
  // The side stages' first lane against the search over all 28 lanes
  logic [27:0] first_reference;
  logic        single_reference;

  always @(posedge clk) begin
    first_reference  <= lowest(match & seen_hits);
    single_reference <= (lowest(match & seen_hits) & seen_single) != '0;
    if (!rst && (close_hits != (first_reference != '0) ||
                 close_hits && (chosen_first != first_reference || first_single != single_reference)))
      $error("merger: first lane with hits %07x, one-hit %0d, from the sides, %07x, %0d from the match",
             chosen_first, first_single, first_reference, single_reference);
  end
`endif

  assign do_close = allowed && close_ready;
  assign do_gap   = allowed && gap_ready;
  assign do_drop  = allowed && drop_waiting;

  // Actions
  logic [27:0] popped;
  logic [27:0] gap_pop;

  assign popped = ({28{do_close}} & chosen_match) | ({28{do_drop}} & drop_pick) |
                  ({28{do_gap}} & gap_lane);

  // A close or a drop pops its lanes in the cycle of the decision, one LUT
  // after the decision registers, so that the hits come a cycle sooner. A
  // gap record is popped a cycle later, because its lane's header word
  // register is not frozen and must still hold B when the issue stage reads
  // it. The path runs on into every lane buffer, so only the full design
  // times it, not the merger out of context.
  assign head_pop = ({28{allowed}} & (({28{close_ready}} & chosen_match) | drop_pick)) | gap_pop;

  // A lane leaves the tree leaves for the cycle after its pop
  assign refresh_next = {28{!rst}} & (popped | head_pop);

`ifndef SYNTHESIS
  // Group copies against the central registers that they replace
  logic [27:0] refresh;

  always_ff @(posedge clk)
    if (rst)
      refresh <= '0;
    else
      refresh <= popped | head_pop;

  for (genvar s = 0; s < 2; s++) begin : g_copy_check
    for (genvar k = 0; k < 4; k++) begin : g_group_check
      localparam int FIRST = SIDE*s + 4*k;
      localparam int LAST  = k < 3 ? FIRST + 3 : SIDE*s + SIDE - 1;

      always @(posedge clk)
        if (!rst) begin
          if (g_side[s].lanes.g_group[k].refresh_copy != refresh[LAST:FIRST])
            $error("merger: refresh copy of lanes %0d to %0d differs", FIRST, LAST);
          if (g_side[s].lanes.g_group[k].forcing_copy != forcing)
            $error("merger: forcing copy of lanes %0d to %0d differs", FIRST, LAST);
          if (forcing && g_side[s].lanes.g_group[k].taking_copy != taking[LAST:FIRST])
            $error("merger: taking copy of lanes %0d to %0d differs", FIRST, LAST);
        end
    end
  end
`endif

  logic [27:0] issue_read;
  logic [27:0] request_done;

  // The candidate and flag pipelines hold no reset, so nothing is decided
  // until they have filled after reset
  logic [3:0] settle;

  assign quiet_next = !hush && !(do_close || do_drop || do_gap || rejoin != '0) &&
                      gap_hold == '0 && settle <= 4'd1;

  always_ff @(posedge clk)
    if (rst)
      settle <= '1;
    else if (settle != '0)
      settle <= settle - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_pop      <= '0;
      word_held    <= '0;
      pending      <= '0;
      closed_any   <= 1'b0;
      closed_next  <= 32'd1;
      last_tag     <= '0;
      hush         <= 1'b1;
    end else begin
      gap_pop      <= {28{do_gap}} & gap_lane;
      word_held    <= (word_held & ~issue_read) | (popped & ~({28{do_gap}} & gap_lane));
      pending      <= (pending & ~request_done) |
                      (popped & chosen_hits & ~({28{do_gap}} & gap_lane));
      hush         <= do_close || do_drop || do_gap || rejoin != '0;

      if (do_close) begin
        closed_next <= chosen_candidate + 32'd1;
        last_tag    <= chosen_candidate;
        closed_any  <= 1'b1;
      end
    end
  end

  // Stall timers
  //
  // The timers count ticks of limit/256 core cycles, rounded up, in an
  // 8-bit XNOR shift register each, which steps from zero through 255
  // states and reaches 80h last. A lane times out on the tick that finds
  // 80h, its 255th, within 0.4% of the limit.
  localparam logic [7:0] LAST_TICK = 8'h80;

  logic [23:0] tick_reload;
  logic [23:0] tick_count;
  logic        tick;
  logic [27:0] stall_run;
  logic [27:0] stall_restart;
  logic [LANES-1:0][7:0] stall_count;
  logic [27:0] expired;
  logic [27:0] expire_take;
  logic [27:0] moved_since;

  // A limit below 256 cycles ticks every cycle
  assign tick_reload = stall_limit[31:8] == '0 ? '0 :
                       stall_limit[31:8] - {23'd0, stall_limit[7:0] == 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick       <= tick_count == '0;
      tick_count <= tick_count == '0 ? tick_reload : tick_count - 24'd1;
    end
  end

  always_comb
    for (int i = 0; i < LANES; i++) begin
      stall_run[i]     = enable && room && seen_candidate_valid && in_up[i] &&
                         !timed_out[i] && !watermark_reached[i];
      stall_restart[i] = !in_up[i] || watermark_moved[i];
    end

  // Consecutive watermarks of a locked lane differ by less than 65,536, so
  // the low half shows every move, and a relock passes through lane_up low.
  // A timed-out lane rejoins only after its watermark has moved, or a lane
  // stuck between the last closed tag and C would rejoin at once and time
  // out again forever.
  logic [1:0] rejoin_phase;
  logic       closed_last;

  // The side stages clear past_last a cycle after a close, so it may still
  // belong to the previous closed_next in the cycle after one
  assign expire_take       = lowest(expired);
  assign rejoin            = timed_out & past_last & moved_since & {28{!closed_last}};
  assign rejoin_check_next = timed_out != '0 && rejoin_phase == '0;

  always_ff @(posedge clk) begin
    rejoin_phase <= rst ? 2'd0 : rejoin_phase + 2'd1;
    closed_last  <= !rst && do_close;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expired     <= '0;
      timed_out   <= '0;
      moved_since <= '0;
      for (int i = 0; i < LANES; i++)
        stall_count[i] <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (stall_restart[i] || timed_out[i])
          stall_count[i] <= '0;
        else if (tick && stall_run[i])
          stall_count[i] <= {stall_count[i][6:0], !(stall_count[i][7] ^ stall_count[i][5] ^
                                                    stall_count[i][4] ^ stall_count[i][3])};
        if (tick && stall_run[i] && !stall_restart[i] && stall_count[i] == LAST_TICK)
          expired[i] <= 1'b1;
        else if (expire_take[i] || timed_out[i])
          expired[i] <= 1'b0;
        if (expire_take[i])
          timed_out[i] <= 1'b1;
        else if (rejoin[i])
          timed_out[i] <= 1'b0;
        if (expire_take[i])
          moved_since[i] <= 1'b0;
        else if (stall_restart[i])
          moved_since[i] <= 1'b1;
      end
    end
  end

  // Issue stage
  //
  // Popped lanes are read one a cycle through a registered 14-to-1 header
  // multiplexer on each side and a final 2-to-1, to keep every path inside
  // half the die. Actions wait in a queue, so the next tag can close while
  // the lanes of the last one are still being read. A lane whose header has
  // not been read yet is not popped again.
  localparam int ACTION_BITS = 1 + 28;
  localparam int TAG_BITS    = 32 + 28 + 1 + 1 + 4;

  logic                   action_push;
  logic                   action_pop;
  logic [ACTION_BITS-1:0] action_front;
  logic                   action_waiting;
  logic [2:0]             action_level;
  logic                   header_pop;
  logic [2:0]             header_level;
  logic [27:0]            close_missing;
  logic [TAG_BITS-1:0]    tag_front;
  logic                   event_pop;

  assign action_push   = do_close || do_drop;
  assign close_missing = chosen_missing | timed_out;

  merger_queue #(.WIDTH(ACTION_BITS), .DEPTH(4)) action_queue (
    .clk, .rst, .push(action_push), .push_data({do_drop, do_close ? chosen_match : drop_pick}),
    .pop(action_pop), .front(action_front), .front_valid(action_waiting), .count(action_level)
  );

  // Actions whose last header word is not through the issue stage yet
  always_ff @(posedge clk)
    if (rst)
      header_level <= '0;
    else
      header_level <= header_level + 3'(action_push) - 3'(header_pop);

  // The tag, missing mask and flags of a close wait here until its record
  // is assembled. The event queue behind the issue stage keeps only what
  // the issue stage adds, and both queues hold the closes in the same
  // order. At most four actions are open and eight events queued, so 16
  // entries are enough.
  /* verilator lint_off PINCONNECTEMPTY */
  merger_queue #(.WIDTH(TAG_BITS), .DEPTH(16)) tag_queue (
    .clk, .rst, .push(do_close),
    .push_data({chosen_candidate, close_missing, close_missing != '0, !closed_any, epoch}),
    .pop(event_pop), .front(tag_front), .front_valid(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [27:0] issue_mask;
  logic [27:0] issue_source;
  logic        issue_discard;
  logic [27:0] issue_pick;
  logic        issue_go;
  logic        stage0_valid;
  logic        stage0_last;
  logic        stage0_right;
  logic        stage0_discard;
  logic        stage1_valid;
  logic        stage1_last;
  logic        stage1_right;
  logic        stage1_discard;
  logic [4:0]  stage1_lane;
  logic        stage2_valid;
  logic        stage2_last;
  logic        stage2_discard;
  logic [24:0] stage2_word;
  logic [4:0]  stage2_lane;
  logic [12:0] issue_length;
  logic        issue_damaged;
  logic [4:0]  issue_count;

  logic [7:0]  issue_hits;

  // The issue stage skips a cycle while a gap record is taken in, and reads
  // that lane's header word register for B instead
  assign action_pop   = issue_mask == '0 && action_waiting && !forcing;
  assign issue_source = issue_mask != '0 ? issue_mask : action_front[27:0];
  assign issue_go     = (issue_mask != '0 || action_waiting) && !forcing;
  assign issue_pick   = issue_go ? lowest(issue_source) : '0;
  assign issue_read   = issue_pick;

  // The hit count goes to the requester as soon as it is through the side
  // multiplexer
  assign issue_hits = stage1_word[stage1_right][24:17];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_mask    <= '0;
      issue_discard <= 1'b0;
      stage0_valid  <= 1'b0;
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
    end else begin
      if (issue_go)
        issue_mask <= issue_source & ~issue_pick;
      if (action_pop)
        issue_discard <= action_front[28];
      stage0_valid <= issue_go;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_last    <= (issue_source & ~issue_pick) == '0;
    stage0_right   <= forcing ? taking[SIDE-1:0] == '0 : issue_source[SIDE-1:0] == '0;
    stage0_discard <= action_pop ? action_front[28] : issue_discard;
    stage0_pick    <= forcing ? taking : issue_pick;
    stage1_last    <= stage0_last;
    stage1_right   <= stage0_right;
    stage1_discard <= stage0_discard;
    stage2_last    <= stage1_last;
    stage2_discard <= stage1_discard;
    stage2_word    <= stage1_word[stage1_right];
    stage1_lane    <= index_of(stage0_pick);
    stage2_lane    <= stage1_lane;
  end

  logic [31:0] gap_end_write;

  assign gap_end_write = {gap_end_top[6:5], stage1_word[stage1_right][24:17],
                          gap_end_top[4:0], stage1_word[stage1_right][16:0]};

  always_ff @(posedge clk)
    if (take_stage[1])
      gap_end_ram[index_of(taking)] <= gap_end_write;

`ifndef SYNTHESIS
  // B as the port showed it at the decision, against the row written
  logic [31:0] gap_end_seen;

  always @(posedge clk) begin
    if (do_gap)
      gap_end_seen <= head_gap_end[32*index_of(gap_lane) +: 32];
    if (!rst && take_stage[1] && gap_end_write != gap_end_seen)
      $error("merger: gap end %08x written for lane %0d, %08x at the decision",
             gap_end_write, index_of(taking), gap_end_seen);
  end
`endif

  // Event header fields, summed over the header words. An event holds at
  // most 28 fragments of 256 words, so its length fits in 13 bits.
  logic [7:0]  stage2_hits;
  logic [12:0] event_length;
  logic        event_damaged;
  logic [4:0]  event_count;

  assign stage2_hits   = stage2_word[24:17];
  assign event_length  = issue_length + 13'd1 + 13'(stage2_hits);
  assign event_damaged = issue_damaged || stage2_word[14:12] != 3'd0;
  assign event_count   = issue_count + 5'd1;

  always_ff @(posedge clk)
    if (rst || (stage2_valid && stage2_last)) begin
      issue_length  <= '0;
      issue_damaged <= 1'b0;
      issue_count   <= '0;
    end else if (stage2_valid) begin
      issue_length  <= event_length;
      issue_damaged <= event_damaged;
      issue_count   <= event_count;
    end

  // Queues towards the requester and the assembler
  localparam int EVENT_BITS = 13 + 1 + 5;
  localparam int FRAG_BITS  = 1 + 5 + 25;
  localparam int REQ_BITS   = 8;

  logic                   event_push;
  logic [EVENT_BITS-1:0]  event_in;
  logic [EVENT_BITS-1:0]  event_front;
  logic                   event_ready;
  logic [3:0]             event_level;
  logic                   frag_pop;
  logic [FRAG_BITS-1:0]   frag_front;
  logic                   frag_ready;
  logic [7:0]             frag_level;
  logic                   request_push;
  logic                   request_pop;
  logic [REQ_BITS-1:0]    request_front;
  logic                   request_waiting;

  assign header_pop   = stage2_valid && stage2_last;
  assign event_push   = header_pop && !stage2_discard;
  assign event_in     = {event_length, event_damaged, event_count};
  // A lane with one hit needs no count
  assign request_push = stage1_valid && issue_hits > 8'd1;
  // At most three actions are in the issue stage and its queue, 84 lanes
  assign queues_ready = action_level <= 3'd1 && header_level <= 3'd1 && event_level <= 4'd4 &&
                        serve_level <= 3'd2 && frag_level <= 8'(FRAG_DEPTH - 88);

  merger_queue #(.WIDTH(EVENT_BITS), .DEPTH(8)) event_queue (
    .clk, .rst, .push(event_push), .push_data(event_in), .pop(event_pop),
    .front(event_front), .front_valid(event_ready), .count(event_level)
  );

  merger_queue #(.WIDTH(FRAG_BITS), .DEPTH(FRAG_DEPTH), .BLOCK(1'b1)) frag_queue (
    .clk, .rst, .push(stage2_valid && !stage2_discard),
    .push_data({stage2_hits == 8'd0, stage2_lane, stage2_word}),
    .pop(frag_pop),
    .front(frag_front), .front_valid(frag_ready), .count(frag_level)
  );

  // A count is queued only for a lane that is pending, and its lane is not
  // popped again until the count has left and its hits are taken, so the
  // queue never holds more than 28 counts and needs no room check
  /* verilator lint_off PINCONNECTEMPTY */
  merger_queue #(.WIDTH(REQ_BITS), .DEPTH(32)) request_queue (
    .clk, .rst, .push(request_push), .push_data(issue_hits), .pop(request_pop),
    .front(request_front), .front_valid(request_waiting), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Hit requests
  //
  // The lanes of each action with hits are served in lane order from the
  // serve queue. hit_ready stays high on the lane being served, whether
  // hits remain or not, which is safe because a lane's hit stream holds only
  // the hits of its last pop and the lane is not popped again before they
  // are all taken. A lane is finished once its count is known and matches
  // the transfers seen at the side registers.
  //
  // A request crosses the die in two registers, hit_ask here and hit_ready
  // in the side stage's group beside the lane's buffer, so a transfer shows
  // at the side register three cycles after the request. Each stage keeps a
  // flag of the lane it went to, and a hit is counted in the hit FIFO a
  // cycle after the transfer shows, which the credit check covers.
  //
  // A lane with one hit is marked as such by the decision, so while its
  // request is out the next lane is asked already (ahead), and the two
  // streams overlap. When the one hit was not there, the lane is asked
  // again and a word from the lane ahead is parked until the hit arrives,
  // to keep the hits in event order.
  logic        serve_push;
  logic [85:0] serve_in;
  logic [27:0] serve_lanes;
  logic        serve_pop;
  logic [85:0] serve_front;
  logic        serve_waiting;
  logic [27:0] serve_mask;
  logic [27:0] mask_single;
  logic        mask_discard;
  logic [27:0] mask_first;
  logic        mask_any;
  logic        next_available;
  logic [27:0] next_source;
  logic [27:0] next_lane;
  logic        next_single;
  logic        next_discard;
  logic        next_take;
  logic [27:0] rest;
  logic [27:0] rest_first;
  logic        moving;

  logic        serving;
  logic [27:0] serve_pick;
  logic        serve_single;
  logic        serve_discard;
  logic [7:0]  taken;
  logic        count_known;
  logic [7:0]  count;
  logic        lane_done;

  logic        ahead;
  logic [27:0] ahead_pick;
  logic        ahead_single;
  logic        ahead_discard;
  logic        ahead_taken;
  logic        go_ahead;

  logic [27:0] ask;
  logic        hit_current;
  logic        hit_ahead;
  logic        sent_current;
  logic        sent_ahead;
  logic        asked_current;
  logic        asked_ahead;
  logic        took;
  logic        took_current;
  logic        took_ahead;
  logic        parked_valid;
  logic [45:0] parked_word;
  logic        unpark;
  logic        hit_push;
  logic [45:0] hit_in;
  logic        asking;
  logic        asked_before;
  logic        asked_earlier;
  logic        credit;
  logic        credit_next;
  logic [4:0]  credit_held;
  logic        asking_next;
  logic        parked_next;
  logic        hit_pop;
  logic [45:0] hit_front;
  logic        hit_waiting;
  logic [3:0]  hit_level;

  assign serve_lanes = popped & chosen_hits & ~({28{do_gap}} & gap_lane);
  assign serve_in    = {do_close ? first_single : drop_single, serve_lanes & (chosen_first | {28{do_drop}}),
                        do_drop, serve_lanes & chosen_single, serve_lanes};
  assign serve_push  = do_close && close_hits || do_drop && drop_hits;

  // The hits of a late fragment are taken and thrown away here
  merger_queue #(.WIDTH(86), .DEPTH(4)) serve_queue (
    .clk, .rst, .push(serve_push), .push_data(serve_in), .pop(serve_pop),
    .front(serve_front), .front_valid(serve_waiting), .count(serve_level)
  );

  // Next lane to serve. Every action waits a cycle in the serve queue, so
  // the request never depends on the decision of the same cycle. The
  // lowest lane of the queue front and of the mask are found a cycle ahead,
  // at the push and at the mask load, to keep the search out of the
  // request's path. mask_any follows serve_mask != 0.
  assign next_available = mask_any || serve_waiting;
  assign next_source    = mask_any ? serve_mask : serve_front[27:0];
  assign next_lane      = mask_any ? mask_first : serve_front[84:57];
  assign next_single    = mask_any ? (mask_first & mask_single) != '0 : serve_front[85];
  assign next_discard   = mask_any ? mask_discard : serve_front[56];
  assign rest           = next_source & ~next_lane;
  assign rest_first     = lowest(rest);

  // Transfers, told apart by the lane of their request. Each side's flag
  // is registered here, beside the requester, rather than in the side
  // stage, so its hop from the side ends at a flip-flop.
  logic [1:0] side_valid;
  logic       done_before;
  logic       single_asked;

  always_ff @(posedge clk)
    if (rst)
      side_valid <= '0;
    else
      side_valid <= side_hit;

  assign took         = side_valid[0] || side_valid[1];
  assign took_current = took && asked_current;
  assign took_ahead   = took && ahead && asked_ahead;

  // A transfer in this cycle can only finish a one-hit lane, so took is
  // kept out of everything but the last term. The rest (done_before) is
  // decided a cycle ahead from the next taken, count and lane, because its
  // count compare started the path into the serve mask enables.
  logic [7:0] taken_next;
  logic       done_next;

  assign taken_next = taken + 8'(took_current);
  assign done_next  = moving ? ahead && ahead_single && ahead_taken :
                      serve_single ? taken_next != '0 :
                      count_known ? taken_next == count : request_pop && taken_next == request_front;

  assign single_asked = serving && serve_single && asked_current;
  assign lane_done    = done_before || (single_asked && took);
  assign moving      = lane_done || !serving;
  assign request_pop = serving && !serve_single && !count_known && request_waiting;
  assign go_ahead    = serving && serve_single && !lane_done && !ahead &&
                       hit_current && next_available && credit;
  assign next_take   = go_ahead || (moving && !ahead && next_available);
  assign serve_pop   = next_take && !mask_any && serve_waiting;

  always_comb begin
    if (moving)
      ask = ahead ? ahead_pick : next_lane & {28{next_available}};
    else if (go_ahead)
      ask = next_lane;
    else
      ask = serve_pick;
    ask = ask & {28{credit}};
  end

  always_comb
    for (int i = 0; i < LANES; i++)
      request_done[i] = lane_done && serve_pick[i];

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_mask    <= '0;
      mask_any      <= 1'b0;
      serving       <= 1'b0;
      ahead         <= 1'b0;
      asking        <= 1'b0;
      asked_before  <= 1'b0;
      asked_earlier <= 1'b0;
      hit_current   <= 1'b0;
      hit_ahead     <= 1'b0;
      sent_current  <= 1'b0;
      sent_ahead    <= 1'b0;
      asked_current <= 1'b0;
      asked_ahead   <= 1'b0;
      hit_ask       <= '0;
      credit        <= 1'b1;
      done_before   <= 1'b0;
    end else begin
      if (next_take) begin
        serve_mask <= rest;
        mask_first <= rest_first;
        mask_any   <= rest != '0;
      end

      // Loaded while the mask is empty, so only the values of the action
      // that fills it are ever used
      if (!mask_any) begin
        mask_single  <= serve_front[55:28];
        mask_discard <= serve_front[56];
      end

      if (moving) begin
        serving       <= ahead || next_available;
        serve_pick    <= ahead ? ahead_pick : next_lane;
        serve_single  <= ahead ? ahead_single : next_single;
        serve_discard <= ahead ? ahead_discard : next_discard;
        taken         <= 8'(ahead && ahead_taken);
        count_known   <= 1'b0;
        ahead         <= 1'b0;
      end else begin
        taken <= taken + 8'(took_current);
        if (request_pop) begin
          count       <= request_front[7:0];
          count_known <= 1'b1;
        end
        if (go_ahead) begin
          ahead         <= 1'b1;
          ahead_pick    <= next_lane;
          ahead_single  <= next_single;
          ahead_discard <= next_discard;
        end
      end

      // Which of the two lanes each request in flight belongs to. When the
      // lane ahead becomes the current one, its requests count as current,
      // and those to the finished lane are dropped.
      hit_current   <= credit && (moving ? ahead || next_available : !go_ahead);
      hit_ahead     <= credit && !moving && go_ahead;
      sent_current  <= moving ? ahead && hit_ahead : hit_current;
      sent_ahead    <= !moving && hit_ahead;
      asked_current <= moving ? ahead && sent_ahead : sent_current;
      asked_ahead   <= !moving && sent_ahead;

      asking        <= asking_next;
      credit        <= credit_next;
      done_before   <= done_next;
      asked_before  <= asking;
      asked_earlier <= asked_before;
      hit_ask       <= ask;
    end
  end

  // ahead_taken is read only as the lane ahead becomes current, and go_ahead
  // clears it before the next lane ahead, so it needs neither moving nor
  // the reset
  always_ff @(posedge clk)
    if (go_ahead)
      ahead_taken <= 1'b0;
    else if (took_ahead)
      ahead_taken <= 1'b1;

  // Parked word of the lane ahead. A word of the lane ahead never comes
  // in the cycle the current lane finishes, because the one-hit lane's
  // request before it was to the current lane, so every such word is
  // parked.
  assign unpark   = parked_valid && !ahead;
  assign hit_push = unpark || took_current && !serve_discard;
  assign hit_in   = unpark ? parked_word : (side_valid[1] ? side_word[1] : side_word[0]);

  always_ff @(posedge clk) begin
    if (rst)
      parked_valid <= 1'b0;
    else
      parked_valid <= parked_next;
    if (took_ahead)
      parked_word <= side_valid[1] ? side_word[1] : side_word[0];
  end

  merger_queue #(.WIDTH(46), .DEPTH(HIT_DEPTH)) hit_queue (
    .clk, .rst, .push(hit_push), .push_data(hit_in), .pop(hit_pop),
    .front(hit_front), .front_valid(hit_waiting), .count(hit_level)
  );

  // Hit FIFO credit
  //
  // The hits in the FIFO, the three requests in flight and the parked word
  // must leave room for one more. The sum is formed from the next values
  // and registered, because credit starts the request's path into the
  // serve mask enables. The newest request, which comes last, only picks
  // one of two compares.
  assign asking_next = credit && (!moving || ahead || next_available);
  assign parked_next = (parked_valid && !unpark) || (took_ahead && !ahead_discard);
  assign credit_held = 5'(hit_level) + 5'(hit_push) - 5'(hit_pop) + 5'(asking) + 5'(asked_before) +
                       5'(parked_next);
  assign credit_next = asking_next ? credit_held <= 5'(HIT_DEPTH - 3) : credit_held <= 5'(HIT_DEPTH - 2);

`ifndef SYNTHESIS
  // Registers decided a cycle ahead against their expressions
  always @(posedge clk)
    if (!rst) begin
      if (credit != (5'(hit_level) + 5'(asking) + 5'(asked_before) + 5'(asked_earlier) +
                     5'(parked_valid) <= 5'(HIT_DEPTH - 2)))
        $error("merger: credit register %0d differs from its sum", credit);
      if (done_before != (serving && (serve_single ? taken != '0 : count_known && taken == count)))
        $error("merger: done_before register %0d differs from the count compare", done_before);
    end
`endif

  // Record assembly
  typedef enum logic [2:0] {
    IDLE, HEAD_LOW, FRAGMENT, HITS
  } assembly_t;

  assembly_t   assembly;
  logic [4:0]  frags_left;
  logic [7:0]  hits_left;
  logic        unit_valid;
  logic [47:0] unit_data;
  logic        unit_start;
  logic        unit_last;
  logic        unit_ready;
  logic        unit_take;

  logic [31:0] front_tag;
  logic [27:0] front_missing;
  logic        front_missing_any;
  logic        front_resync;
  logic [3:0]  front_epoch;
  logic [12:0] front_length;
  logic        front_damaged;
  logic [7:0]  front_flags;
  logic [4:0]  front_count;
  logic        frag_empty;
  logic [4:0]  frag_lane;
  logic [24:0] frag_fields;
  logic [47:0] frag_word;

  assign {front_tag, front_missing, front_missing_any, front_resync, front_epoch} = tag_front;
  assign {front_length, front_damaged, front_count} = event_front;
  assign front_flags = {front_epoch, 1'b0, front_resync, front_damaged, front_missing_any};
  // The assembly needs to know at once whether a fragment has hits, so the
  // queue carries that as a bit of its own.
  assign {frag_empty, frag_lane, frag_fields} = frag_front;
  assign frag_word = {2'b01, front_tag[15:0], frag_fields[24:17], frag_lane, frag_fields[16:0]};
  assign unit_take = unit_valid && unit_ready;

  always_comb begin
    unit_valid = 1'b0;
    unit_data  = '0;
    unit_start = 1'b0;
    unit_last  = 1'b0;
    event_pop  = 1'b0;
    frag_pop   = 1'b0;
    hit_pop    = 1'b0;
    case (assembly)
      IDLE: begin
        if (event_ready) begin
          unit_valid = 1'b1;
          unit_start = 1'b1;
          unit_data  = {8'hE5, front_flags, 3'b000, front_length, front_tag[31:16]};
        end
      end
      HEAD_LOW: begin
        unit_valid = 1'b1;
        unit_data  = {front_tag[15:0], 4'h0, front_missing};
      end
      FRAGMENT: begin
        unit_valid = frag_ready;
        unit_data  = frag_word;
        unit_last  = frags_left == 5'd1 && frag_empty;
        frag_pop   = unit_take;
        event_pop  = unit_take && unit_last;
      end
      HITS: begin
        unit_valid = hit_waiting;
        unit_data  = {2'b10, hit_front};
        unit_last  = frags_left == 5'd0 && hits_left == 8'd1;
        hit_pop    = unit_take;
        event_pop  = unit_take && unit_last;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly   <= IDLE;
      frags_left <= '0;
      hits_left  <= '0;
    end else begin
      case (assembly)
        IDLE: begin
          if (unit_take)
            assembly <= HEAD_LOW;
        end
        HEAD_LOW: begin
          if (unit_take) begin
            frags_left <= front_count;
            assembly   <= FRAGMENT;
          end
        end
        FRAGMENT: begin
          if (unit_take) begin
            frags_left <= frags_left - 5'd1;
            hits_left  <= frag_word[29:22];
            if (!frag_empty)
              assembly <= HITS;
            else if (frags_left == 5'd1)
              assembly <= IDLE;
          end
        end
        HITS: begin
          if (unit_take) begin
            hits_left <= hits_left - 8'd1;
            if (hits_left == 8'd1)
              assembly <= frags_left == 5'd0 ? IDLE : FRAGMENT;
          end
        end
        default: assembly <= IDLE;
      endcase
    end
  end

  // Unit queue between the assembly and the packer, to keep the queue
  // reads, the assembly state and the packer state in separate cycles
  logic [2:0]  unit_level;
  logic [49:0] packed_front;
  logic        packed_valid;
  logic        packed_ready;

  assign unit_ready = unit_level <= 3'd2;

  merger_queue #(.WIDTH(50), .DEPTH(4)) unit_queue (
    .clk, .rst, .push(unit_take), .push_data({unit_start, unit_last, unit_data}),
    .pop(packed_valid && packed_ready),
    .front(packed_front), .front_valid(packed_valid), .count(unit_level)
  );

  event_packer #(.FREE_BITS(FREE_BITS)) packer (
    .clk, .rst,
    .unit_valid(packed_valid), .unit_data(packed_front[47:0]), .unit_start(packed_front[49]),
    .unit_last(packed_front[48]), .unit_ready(packed_ready),
    .wr_en(evf_wr_en), .wr_data(evf_wr_data), .wr_commit(evf_wr_commit),
    .wr_free(evf_wr_free)
  );

  // Room for a datagram, beyond the packer's own margin
  always_ff @(posedge clk)
    room <= evf_wr_free >= FREE_BITS'(DATAGRAM + 4);

  assign fifo_short = !room;

  // Counters
  //
  // Each saturates on the carry out of its increment, which takes the place
  // of a compare with all ones
  logic        timeout_seen;
  logic [32:0] events_next;
  logic [32:0] late_drops_next;
  logic [32:0] stall_timeouts_next;

  always_ff @(posedge clk)
    timeout_seen <= !rst && expire_take != '0;

  assign events_next         = {1'b0, events} + 33'd1;
  assign late_drops_next     = {1'b0, late_drops} + 33'd1;
  assign stall_timeouts_next = {1'b0, stall_timeouts} + 33'd1;

  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      events         <= '0;
      late_drops     <= '0;
      stall_timeouts <= '0;
    end else begin
      if (event_push && !events_next[32])
        events <= events_next[31:0];
      if (do_drop && !late_drops_next[32])
        late_drops <= late_drops_next[31:0];
      if (timeout_seen && !stall_timeouts_next[32])
        stall_timeouts <= stall_timeouts_next[31:0];
    end
  end

endmodule
