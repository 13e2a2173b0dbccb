// Fourteen lanes at once on the shared engine against per-lane splitters
module tb_side_core;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;

  localparam int LANES = 14;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [LANES-1:0]    word_valid = '0;
  logic [48*LANES-1:0] word = '0;
  logic [LANES-1:0]    word_marked = '0;
  logic [LANES-1:0]    locked = '0;
  logic [31:0]         bx_count = 32'h0002_FF00;
  logic                bx_phase = 1'b0;
  logic                counters_clear = 1'b0;
  logic [LANES-1:0]    head_pop [2];
  logic [LANES-1:0]    hit_ready [2];

  always_ff @(posedge clk) begin
    bx_phase <= !bx_phase;
    if (bx_phase)
      bx_count <= bx_count + 32'd1;
  end

  // Side 0 is the engine, side 1 the per-lane splitters, each with its own
  // fourteen buffers
  logic [LANES-1:0]    request_valid [2];
  logic [LANES-1:0]    request_ready [2];
  logic [2*LANES-1:0]  request_op [2];
  logic [48*LANES-1:0] request_word [2];
  logic [11*LANES-1:0] words_held [2];
  logic [LANES-1:0]    head_counted [2];
  logic [11*LANES-1:0] reference_queued;
  logic [32*LANES-1:0] watermark [2];
  logic [LANES-1:0]    lane_up [2];
  logic [LANES-1:0]    busy [2];
  logic [6*LANES-1:0]  counts [2];
  logic [11*LANES-1:0] most_words_held [2];
  logic [LANES-1:0]    head_valid [2];
  logic [LANES-1:0]    head_is_gap [2];
  logic [32*LANES-1:0] head_tag [2];
  logic [32*LANES-1:0] head_gap_end [2];
  logic [48*LANES-1:0] head_word [2];
  logic [LANES-1:0]    hit_valid [2];
  logic [48*LANES-1:0] hit_word [2];
  logic [LANES-1:0]    drained [2];

  side_splitter #(.LANES(LANES)) engine (
    .clk, .rst, .word_valid, .word, .word_marked, .locked, .bx_count, .epoch_open(1'b1),
    .request_valid(request_valid[0]), .request_op(request_op[0]), .request_word(request_word[0]),
    .request_ready(request_ready[0]), .words_held(words_held[0]), .head_counted(head_counted[0]),
    .watermark(watermark[0]),
    .lane_up(lane_up[0]), .busy(busy[0]), .counts(counts[0]), .counters_clear,
    .most_words_held(most_words_held[0])
  );

  for (genvar i = 0; i < LANES; i++) begin : g_reference
    assign reference_queued[11*i +: 11] = words_held[1][11*i +: 11] - 11'(head_counted[1][i]);

    ref_lane_splitter #(.LANE(5'(i))) splitter (
      .clk, .rst, .word_valid(word_valid[i]), .word(word[48*i +: 48]), .word_marked(word_marked[i]),
      .locked(locked[i]), .bx_count, .epoch_open(1'b1),
      .request_valid(request_valid[1][i]), .request_op(request_op[1][2*i +: 2]),
      .request_word(request_word[1][48*i +: 48]), .request_ready(request_ready[1][i]),
      .words_held(words_held[1][11*i +: 11]), .words_queued(reference_queued[11*i +: 11]),
      .watermark(watermark[1][32*i +: 32]),
      .lane_up(lane_up[1][i]), .busy(busy[1][i]), .counts(counts[1][6*i +: 6]), .counters_clear,
      .most_words_held(most_words_held[1][11*i +: 11])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar i = 0; i < LANES; i++) begin : g_buffer
      /* verilator lint_off PINCONNECTEMPTY */
      frag_buffer buffer (
        .clk, .rst,
        .request_valid(request_valid[s][i]), .request_op(request_op[s][2*i +: 2]),
        .request_word(request_word[s][48*i +: 48]), .request_ready(request_ready[s][i]),
        .words_held(words_held[s][11*i +: 11]), .head_counted(head_counted[s][i]),
        .head_valid(head_valid[s][i]), .head_is_gap(head_is_gap[s][i]), .head_tag(head_tag[s][32*i +: 32]),
        .head_gap_end(head_gap_end[s][32*i +: 32]), .head_word(head_word[s][48*i +: 48]),
        .head_hits(), .head_pop(head_pop[s][i]),
        .hit_valid(hit_valid[s][i]), .hit_word(hit_word[s][48*i +: 48]), .hit_ready(hit_ready[s][i]),
        .drained(drained[s][i])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end

  int errors = 0;
  int plant = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t: %s", $time, message);
  endtask

  // Merger sides: every item and hit read goes to the lane's stream, and
  // the two streams of a lane must agree word for word
  typedef logic [114:0] entry_t;
  int     pulses [2][LANES][6];
  int     compared = 0;
  logic   merger_run = 1'b1;
  logic   check_now = 1'b0;
  int     lanes_checked = 0;

  for (genvar s = 0; s < 2; s++) begin : g_merger
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      int     hits_left = 0;
      entry_t items [$];

      always_ff @(posedge clk) begin
        hit_ready[s][i] <= merger_run && $urandom_range(99, 0) < 70;
        head_pop[s][i] <= 1'b0;
        if (!rst && merger_run && head_valid[s][i] && !head_pop[s][i] && hits_left == 0 &&
            $urandom_range(3, 0) == 0) begin
          head_pop[s][i] <= 1'b1;
          hits_left <= head_is_gap[s][i] ? 0 : int'(head_word[s][48*i + 22 +: 8]);
          items.push_back({1'b1, head_is_gap[s][i], head_tag[s][32*i +: 32],
                                  head_is_gap[s][i] ? head_gap_end[s][32*i +: 32] : 32'd0,
                                  head_is_gap[s][i] ? 48'd0 : head_word[s][48*i +: 48]});
        end
        if (hit_valid[s][i] && hit_ready[s][i]) begin
          hits_left <= hits_left - 1;
          items.push_back({67'd0, hit_word[s][48*i +: 48]});
        end
        for (int k = 0; k < 6; k++)
          if (counts[s][6*i + k])
            pulses[s][i][k] <= pulses[s][i][k] + 1;
      end
    end
  end

  // Deepest level of every buffer. A head counts until its pop, and the
  // two sides' mergers pop at random, so each side's most_words_held is
  // checked against its own buffers rather than against the other side.
  logic [10:0] deepest [2][LANES];

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < LANES; i++)
        if (rst)
          deepest[s][i] <= '0;
        else if (words_held[s][11*i +: 11] > deepest[s][i])
          deepest[s][i] <= words_held[s][11*i +: 11];

  for (genvar i = 0; i < LANES; i++) begin : g_compare
    initial begin
      wait (check_now);
      if (g_merger[0].g_lane[i].items.size() != g_merger[1].g_lane[i].items.size())
        fail($sformatf("lane %0d: %0d words read, per-lane %0d", i, g_merger[0].g_lane[i].items.size(),
                       g_merger[1].g_lane[i].items.size()));
      foreach (g_merger[1].g_lane[i].items[n]) begin
        entry_t expected;
        expected = g_merger[1].g_lane[i].items[n];
        if (plant == 1 && i == 9 && n == 50)
          expected[12] = !expected[12];
        if (n < g_merger[0].g_lane[i].items.size() && g_merger[0].g_lane[i].items[n] !== expected)
          fail($sformatf("lane %0d word %0d: engine read %h, per-lane splitter %h", i, n,
                         g_merger[0].g_lane[i].items[n], expected));
      end
      compared += g_merger[1].g_lane[i].items.size();
      lanes_checked++;
    end
  end

  // Engine invariants: a word caught over one not yet taken is lost, a
  // lane is never taken while its last event is still in the five-stage
  // pipeline, so no event reads a state that is about to be written, and
  // a watermark never covers a fragment whose publish is still on its way
  int     wait_most = 0;
  int     waited [LANES];
  longint cycle = 0;
  longint last_take [LANES];

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  for (genvar i = 0; i < LANES; i++) begin : g_invariant
    always_ff @(posedge clk)
      if (!rst) begin
        if (engine.g_lane[i].lane.new_word && engine.word_full[i] && !engine.g_lane[i].lane.take_word)
          fail($sformatf("lane %0d: word caught over a word not yet taken", i));
        // requests reach the buffer two cycles late, and the watermark
        // must still move only after the lane's last request has reached it
        if (engine.status_load[i] && (request_valid[0][i] || engine.staged_valid[i]))
          fail($sformatf("lane %0d: watermark loaded with a request still in the request stage", i));
        if (engine.take && engine.pick == 4'(i)) begin
          if (last_take[i] != 0 && cycle - last_take[i] < 6)
            fail($sformatf("lane %0d: taken again %0d cycles after the last take", i, cycle - last_take[i]));
          last_take[i] <= cycle;
        end
        waited[i] <= engine.word_full[i] ? waited[i] + 1 : 0;
        if (waited[i] > wait_most)
          wait_most <= waited[i];
      end
  end

  // Status copy
  //
  // The port loads a lane's watermark and lane_up from a registered copy of
  // its status RAM row, a cycle after the read. Each load must carry exactly
  // what the lane's last write-back decided, and must come before the
  // lane's next write-back.
  logic [32:0] decided [LANES];
  logic [LANES-1:0] loading_status = '0;

  for (genvar i = 0; i < LANES; i++) begin : g_status
    always_ff @(posedge clk) begin
      loading_status[i] <= !rst && engine.status_load[i];
      if (engine.s5_valid && engine.s5_lane == 4'(i))
        decided[i] <= {engine.s5_up, engine.s5_watermark};
      if (loading_status[i] && {lane_up[0][i], watermark[0][32*i +: 32]} !== decided[i])
        fail($sformatf("lane %0d: status loaded as up %b watermark %h, decided up %b watermark %h", i,
                       lane_up[0][i], watermark[0][32*i +: 32], decided[i][32], decided[i][31:0]));
    end
  end

  // A lane keeps only the low bits of its word's crossing, and the crossing
  // that the engine rebuilds at the take must be the one of the arrival
  logic [31:0] arrival [LANES];
  logic [31:0] taken_arrival;
  logic        taken_word = 1'b0;
  int          takes = 0;
  int          taken_index;

  for (genvar i = 0; i < LANES; i++) begin : g_arrival
    always_ff @(posedge clk)
      if (engine.g_lane[i].lane.new_word)
        arrival[i] <= bx_count;
  end

  always_ff @(posedge clk) begin
    taken_word    <= !rst && engine.take && !engine.take_lock;
    taken_arrival <= arrival[engine.pick] ^ 32'(plant == 2 && takes == 500);
    taken_index   <= takes;
    if (!rst && engine.take && !engine.take_lock)
      takes <= takes + 1;
    if (taken_word && engine.s1_bx !== taken_arrival)
      fail($sformatf("take %0d: arrival crossing %h rebuilt as %h", taken_index, taken_arrival, engine.s1_bx));
  end

  // Hybrids, tags a few crossings late
  function automatic logic [47:0] idle_word(input logic [15:0] mark);
    return {KIND_IDLE, 30'd0, mark};
  endfunction

  function automatic logic [47:0] header_word(input logic [15:0] tag, input int hits);
    return {KIND_HEADER, tag, 8'(hits), 10'd0, 12'($urandom)};
  endfunction

  function automatic logic [47:0] random_hit();
    return {KIND_HIT, 14'($urandom), $urandom};
  endfunction

  int lanes_done = 0;

  for (genvar i = 0; i < LANES; i++) begin : g_hybrid
    logic [15:0] last_tag = '0;

    task automatic send(input logic [47:0] value, input logic marked);
      @(posedge clk);
      word_valid[i]        <= 1'b1;
      word[48*i +: 48]     <= value;
      word_marked[i]       <= marked;
      @(posedge clk);
      word_valid[i] <= 1'b0;
      repeat (18) @(posedge clk);
    endtask

    task automatic set_lock(input logic value);
      @(posedge clk);
      locked[i] <= value;
      repeat (19) @(posedge clk);
    endtask

    task automatic packet(input int hits, input logic marked_inside, input int stop_after);
      logic [15:0] tag;
      tag = bx_count[15:0] - 16'd8;
      if (tag == last_tag) tag = tag + 16'd1;
      last_tag = tag;
      send(header_word(tag, hits), 1'b0);
      for (int n = 0; n < hits; n++) begin
        if (n == stop_after) return;
        if ($urandom_range(9, 0) == 0)
          send(idle_word(tag - 16'd1), 1'b0);
        send(random_hit(), marked_inside && n == hits / 2);
      end
    endtask

    initial begin
      // every lane starts on the same frame slot, as the image's shared slot
      // phase has them, so all 14 wait for the engine at once
      @(negedge rst);
      repeat (3) @(posedge clk);
      set_lock(1'b1);
      send(idle_word(bx_count[15:0] - 16'd20), 1'b0);
      for (int n = 0; n < 250; n++) begin
        int choice;
        choice = $urandom_range(99, 0);
        if (choice < 50)
          packet($urandom_range(6, 0), 1'b0, -1);
        else if (choice < 62)
          send(idle_word(bx_count[15:0] - 16'd12), 1'b0);
        else if (choice < 67)
          packet($urandom_range(6, 2), 1'b1, -1);
        else if (choice < 72)
          packet($urandom_range(6, 3), 1'b0, 1);
        else if (choice < 75)
          send({KIND_RESERVED, 46'($urandom)}, 1'b0);
        else if (choice < 78)
          send(random_hit(), 1'b0);
        else if (choice < 81)
          send(header_word(bx_count[15:0] - 16'd3000, 2), 1'b0);
        else if (choice < 84) begin
          set_lock(1'b0);
          repeat ($urandom_range(2, 0)) send(random_hit(), 1'b1);
          repeat ($urandom_range(30, 1)) @(posedge clk);
          set_lock(1'b1);
          send(idle_word(bx_count[15:0] - 16'd30), 1'b1);
        end else if (choice < 86) begin
          packet(4, 1'b0, 2);
          set_lock(1'b0);
          set_lock(1'b1);
          send(random_hit(), 1'b1);
        end else if (choice < 89)
          send(random_hit(), 1'b1);
        else if (choice < 91)
          send($urandom_range(1, 0) == 0 ? idle_word(bx_count[15:0] + 16'd500) : header_word(bx_count[15:0] + 16'd200, 2),
               1'b0);
        else
          packet($urandom_range(40, 10), 1'b0, -1);
      end
      send(idle_word(bx_count[15:0] - 16'd12), 1'b0);
      lanes_done++;
    end
  end

  initial begin
    void'($value$plusargs("plant=%d", plant));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (lanes_done == LANES);
    repeat (3000) @(posedge clk);
    check_now = 1'b1;
    wait (lanes_checked == LANES);
    for (int i = 0; i < LANES; i++) begin
      if (watermark[0][32*i +: 32] !== watermark[1][32*i +: 32] || lane_up[0][i] !== lane_up[1][i] ||
          busy[0][i] !== busy[1][i])
        fail($sformatf("lane %0d: watermark %h up %b, per-lane %h up %b", i, watermark[0][32*i +: 32],
                       lane_up[0][i], watermark[1][32*i +: 32], lane_up[1][i]));
      for (int s = 0; s < 2; s++)
        if (most_words_held[s][11*i +: 11] !== deepest[s][i])
          fail($sformatf("lane %0d side %0d: most_words_held %0d, deepest level %0d", i, s,
                         most_words_held[s][11*i +: 11], deepest[s][i]));
      for (int k = 0; k < 6; k++)
        if (pulses[0][i][k] != pulses[1][i][k])
          fail($sformatf("lane %0d: %0d pulses of kind %0d, per-lane %0d", i, pulses[0][i][k], k + 2,
                         pulses[1][i][k]));
    end
    if (errors == 0)
      $display("PASS side_core: %0d words compared on %0d lanes, most cycles a word waited %0d",
               compared, LANES, wait_most);
    else
      $fatal(1, "FAIL side_core: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL side_core: time-out");
  end
endmodule
