// Splitter and fragment buffer testbench with a reference of the lane rules
module tb_lane_core;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;

  localparam logic [4:0] LANE = 5'd19;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // Design under test
  logic        word_valid = 1'b0;
  logic [47:0] word = '0;
  logic        word_marked = 1'b0;
  logic        locked = 1'b0;
  logic [31:0] bx_count;
  logic        request_valid, request_ready;
  logic [1:0]  request_op;
  logic [47:0] request_word;
  logic [10:0] words_held;
  logic        head_counted;
  logic [10:0] words_queued;

  assign words_queued = words_held - 11'(head_counted);
  logic [31:0] watermark;
  logic        lane_up, busy;
  logic        counters_clear = 1'b0;
  logic        epoch_open = 1'b0;
  logic [5:0]  counts;
  logic [10:0] most_words_held;
  logic        head_valid, head_is_gap, head_pop, hit_valid, hit_ready, drained;
  logic [31:0] head_tag, head_gap_end;
  logic [47:0] head_word, hit_word;
  logic [7:0]  head_hits;

  side_splitter #(.LANES(1), .FIRST_LANE(LANE)) splitter (.*);
  frag_buffer buffer (.*);

  int errors = 0;
  int plant = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t: %s", $time, message);
  endtask

  // Counter bank: this lane's pulses at lane LANE, and lane 2 driven with
  // decoder pulses at their highest rate, up to eight in every 20 cycles
  logic [28*8-1:0] lane_counts;
  logic [7:0]      read_address = '0;
  logic [31:0]     read_data;
  int              stress_pulses [2];
  int              stress_phase = 0;
  logic [1:0]      stress_lane;

  always_comb begin
    lane_counts = '0;
    lane_counts[8*LANE + 2 +: 6] = counts;
    lane_counts[8*2 +: 2] = stress_lane;
    // +plant=2 copies the engine's pulses onto lane 15 of the same side,
    // which the bank must report
    if (plant == 2)
      lane_counts[8*15 + 2 +: 5] = counts[4:0];
  end

  // A pulse in the cycle after a reset or clear counts after it, as in the
  // bank, which registers both
  logic stress_flush;

  always_ff @(posedge clk) begin
    stress_phase <= stress_phase == 19 ? 0 : stress_phase + 1;
    stress_lane  <= stress_phase < 8 ? 2'b11 : 2'd0;
    stress_flush <= rst || counters_clear;
    if (stress_flush) begin
      stress_pulses[0] <= int'(stress_lane[0]);
      stress_pulses[1] <= int'(stress_lane[1]);
    end else begin
      stress_pulses[0] <= stress_pulses[0] + int'(stress_lane[0]);
      stress_pulses[1] <= stress_pulses[1] + int'(stress_lane[1]);
    end
  end

  counter_bank bank (.clk, .rst, .clear(counters_clear), .lane_counts, .read_address, .read_data);

  task automatic read_counter(input int lane, input int kind, output logic [31:0] value);
    @(posedge clk);
    read_address <= 8'(lane * 8 + kind);
    repeat (3) @(posedge clk);
    value = read_data;
  endtask

  // Pulses a pre-counter holds at its visit, at most 62 for a decoder kind
  int bank_most = 0;
  int since_visit = 0;

  always_ff @(posedge clk)
    if (!rst) begin
      if (bank.half[0].lane[2].kind[0].take) begin
        since_visit <= int'(stress_lane[0]);
        if (since_visit > bank_most)
          bank_most <= since_visit;
      end else begin
        since_visit <= since_visit + int'(stress_lane[0]);
      end
      if (bank.half[0].lane[2].kind[0].count == 6'd0 || bank.half[0].lane[2].kind[1].count == 6'd0)
        fail("decoder pre-counter in the LFSR lock-up state");
    end

  // Crossing counter, two core cycles a crossing. It starts just after the
  // epoch opens, so early values can unwrap below zero, and jumps to just
  // below a change of the upper tag half while the lane is unlocked.
  logic [31:0] bx_start = 32'd2400;
  logic        bx_phase = 1'b0;
  logic        bx_jump = 1'b0;
  logic        bx_skip = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      bx_count <= bx_start;
      bx_phase <= 1'b0;
    end else if (bx_jump) begin
      bx_count <= 32'h0001_F000;
    end else if (bx_skip) begin
      bx_count <= bx_count + 32'd70000;
    end else begin
      bx_phase <= !bx_phase;
      if (bx_phase)
        bx_count <= bx_count + 32'd1;
    end
  end

  // Reference of the lane rules
  typedef struct {
    logic        is_gap;
    logic [31:0] tag;
    logic [31:0] gap_end;
    logic [47:0] header;
    int          hits;
    int          first_hit;
  } item_t;

  item_t       expected [$];
  logic [47:0] expected_hits [$];
  logic [47:0] open_hits [$];

  logic [31:0] r_watermark = '0;
  logic        r_synced = 1'b0;
  logic [31:0] r_reference = '0;
  logic [31:0] r_age = '0;
  logic        r_up = 1'b0;
  logic        r_ever_up = 1'b0;
  logic        r_gap_pending = 1'b0;
  logic [31:0] r_gap_start = '0;
  logic        r_open = 1'b0;
  logic [47:0] r_header;
  logic [31:0] r_tag;
  int          r_announced, r_received;
  logic [4:0]  r_flags;
  int          r_dropping = 0;
  logic        r_locked = 1'b0;
  logic [31:0] r_drop_tag = '0;
  int          r_format = 0, r_truncated = 0, r_late = 0, r_fragments = 0, r_marked = 0;

  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  function automatic logic [31:0] r_unwrap(input logic [15:0] line, input logic [31:0] bx);
    logic [31:0] base;
    if (r_synced)
      return r_watermark + 32'($signed(16'(line - r_watermark[15:0])));
    if (!r_ever_up)
      return bx - 32'(16'(bx[15:0] - line));
    base = {bx[31:6], 6'd0} + r_age;
    return base + 32'($signed(16'(line - base[15:0])));
  endfunction

  task automatic r_good_watermark(input logic [31:0] candidate);
    if (r_gap_pending && precedes(r_gap_start, candidate)) begin
      item_t item;
      item.is_gap = 1'b1;
      item.tag = r_gap_start;
      item.gap_end = candidate;
      item.hits = 0;
      item.header = '0;
      item.first_hit = 0;
      expected.push_back(item);
    end
    r_gap_pending = 1'b0;
    r_up = 1'b1;
    r_ever_up = 1'b1;
    r_synced = 1'b1;
    if (precedes(r_watermark, candidate)) r_watermark = candidate;
  endtask

  task automatic r_close(input logic [4:0] extra);
    item_t item;
    r_flags |= extra;
    item.is_gap = 1'b0;
    item.tag = r_tag;
    item.header = {r_header[47:30], 8'(open_hits.size()), LANE, r_flags, r_header[11:0]};
    item.hits = open_hits.size();
    item.first_hit = expected_hits.size();
    item.gap_end = 0;
    foreach (open_hits[i]) expected_hits.push_back(open_hits[i]);
    open_hits.delete();
    expected.push_back(item);
    r_open = 1'b0;
    r_fragments++;
    if (r_flags[FLAG_TRUNCATED]) r_truncated++;
    if (precedes(r_watermark, r_tag)) r_watermark = r_tag;
  endtask

  task automatic r_outage(input logic lost);
    r_dropping = 0;
    if (r_open)
      r_close(lost ? 5'b01001 : 5'b00101);
    if (r_ever_up && !r_gap_pending) begin
      r_gap_pending = 1'b1;
      r_gap_start = r_watermark;
    end
    if (lost) begin
      r_locked = 1'b0;
      r_up = 1'b0;
      r_synced = 1'b0;
    end
  endtask

  task automatic r_word(input logic [47:0] value, input logic marked, input logic [31:0] bx);
    logic [31:0] unwrapped;
    logic        header;
    if (marked) r_marked++;
    if (!r_locked) return;
    if (r_synced) r_age = r_watermark - bx;
    if (marked) begin
      r_outage(1'b0);
      return;
    end
    case (value[47:46])
      KIND_HIT: begin
        if (r_dropping > 0) r_dropping--;
        else if (!r_open) r_format++;
        else begin
          open_hits.push_back(value);
          r_received++;
          if (r_received == r_announced) r_close(5'd0);
        end
        return;
      end
      KIND_RESERVED: begin
        r_format++;
        return;
      end
      default: ;
    endcase
    header = value[47:46] == KIND_HEADER;
    unwrapped = r_unwrap(header ? value[45:30] : value[15:0], bx);
    if (precedes(bx, unwrapped)) begin
      r_format++;
      return;
    end
    if (!header && (r_open || r_dropping > 0) && precedes(unwrapped, r_open ? r_tag : r_drop_tag))
      return;
    r_dropping = 0;
    if (r_open) r_close(5'b00001);
    if (!header) begin
      if (!r_up || r_gap_pending) r_good_watermark(unwrapped);
      else if (precedes(r_watermark, unwrapped)) r_watermark = unwrapped;
      return;
    end
    if (!r_up || r_gap_pending) r_good_watermark(unwrapped - 1);
    if (!precedes(r_watermark, unwrapped)) begin
      r_late++;
      r_dropping = int'(value[29:22]);
      r_drop_tag = unwrapped;
    end else begin
      r_open = 1'b1;
      r_header = value;
      r_tag = unwrapped;
      r_announced = int'(value[29:22]);
      r_received = 0;
      r_flags = 5'd0;
      r_watermark = unwrapped - 1;
      if (r_announced == 0) r_close(5'd0);
    end
  endtask

  // Frame slots
  task automatic send_word(input logic [47:0] value, input logic marked);
    r_word(value, marked, bx_count);
    @(posedge clk);
    word_valid  <= 1'b1;
    word        <= value;
    word_marked <= marked;
    @(posedge clk);
    word_valid <= 1'b0;
    repeat (18) @(posedge clk);
  endtask

  task automatic set_lock(input logic value);
    if (!value && r_locked) r_outage(1'b1);
    else if (value) r_locked = 1'b1;
    @(posedge clk);
    locked <= value;
    repeat (19) @(posedge clk);
  endtask

  // Hybrid: tags follow bx_count[15:0] a few crossings late
  logic [15:0] last_sent_tag = '0;
  int          packets_sent = 0;
  logic        pauses = 1'b1;

  function automatic logic [47:0] idle_word(input logic [15:0] mark);
    return {KIND_IDLE, 30'd0, mark};
  endfunction

  function automatic logic [47:0] header_word(input logic [15:0] tag, input int hits);
    return {KIND_HEADER, tag, 8'(hits), 10'd0, 12'($urandom)};
  endfunction

  function automatic logic [47:0] hit_word_random();
    return {KIND_HIT, 14'($urandom), $urandom};
  endfunction

  task automatic send_packet(input int hits, input logic marked_inside, input int stop_after);
    logic [15:0] tag;
    tag = bx_count[15:0] - 16'd8;
    if (tag == last_sent_tag) tag = tag + 16'd1;
    last_sent_tag = tag;
    packets_sent++;
    send_word(header_word(tag, hits), 1'b0);
    for (int i = 0; i < hits; i++) begin
      if (i == stop_after) return;
      // a hybrid held back by busy pauses between hits with idle words
      if (pauses && $urandom_range(9, 0) == 0)
        send_word(idle_word(tag - 16'd1), 1'b0);
      send_word(hit_word_random(), marked_inside && i == hits / 2);
    end
  endtask

  // Merger side
  longint      cycle = 0;
  longint      long_start = 0;
  longint      long_end = 0;
  int          popped = 0;
  int          wait_most = 0;
  int          hit_index = 0;
  int          hits_left = 0;
  int          hits_streamed = 0;
  logic        merger_run = 1'b1;
  logic        compare = 1'b1;
  int          ready_percent = 70;
  logic        planted = 1'b0;
  int          hidden_reported = -1;

  assign hit_ready = merger_run && ($urandom_range(99, 0) < ready_percent);

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    head_pop <= 1'b0;
    if (head_valid && !head_is_gap && head_hits == 8'd255 && !head_pop)
      long_start <= cycle;
    if (hit_valid && hit_ready && hits_left == 1)
      long_end <= cycle;
    if (!rst && merger_run && head_valid && !head_pop && hits_left == 0 && $urandom_range(3, 0) == 0) begin
      head_pop <= 1'b1;
      if (!compare) begin
        hits_left <= head_is_gap ? 0 : int'(head_hits);
      end else if (expected.size() <= popped) begin
        fail("head with nothing expected");
      end else begin
        item_t item;
        item = expected[popped];
        if (plant == 1 && popped >= 5 && !planted && !item.is_gap) begin
          item.header[12] = !item.header[12];
          planted = 1'b1;
        end
        if (head_is_gap !== item.is_gap || head_tag !== item.tag ||
            (item.is_gap && head_gap_end !== item.gap_end) ||
            (!item.is_gap && (head_word !== item.header || head_hits !== 8'(item.hits))))
          fail($sformatf("item %0d: gap %b tag %h end %h word %h hits %0d, expected gap %b tag %h end %h word %h hits %0d",
                         popped, head_is_gap, head_tag, head_gap_end, head_word, head_hits,
                         item.is_gap, item.tag, item.gap_end, item.header, item.hits));
        hits_left <= item.is_gap ? 0 : item.hits;
        hit_index <= item.first_hit;
      end
      popped <= popped + 1;
    end
    if (hit_valid && hit_ready) begin
      if (hits_left == 0)
        fail("hit outside a fragment");
      else if (compare && hit_word !== expected_hits[hit_index])
        fail($sformatf("hit %0d: %h, expected %h", hit_index, hit_word, expected_hits[hit_index]));
      hit_index <= hit_index + 1;
      hits_left <= hits_left - 1;
      hits_streamed++;
    end
  end

  // Cycles the caught word has waited, and the cycle of the last take
  longint last_take = 0;
  int     wait_cycles = 0;
  always_ff @(posedge clk)
    wait_cycles <= splitter.word_full[0] ? wait_cycles + 1 : 0;

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      // a read of an entry being written is undefined on the device, and
      // port B's read address gives way to its write
      if (buffer.entry_groups != '0 && buffer.read_enable && buffer.read_address == buffer.entry_address)
        fail("write and read of one entry in one cycle");
      if (buffer.high_groups != '0 && buffer.read_enable)
        fail("read kept while port B writes");

      // the watermark never passes a fragment that the merger cannot see
      if (compare && popped < expected.size() && !expected[popped].is_gap && popped != hidden_reported &&
          !precedes(watermark, expected[popped].tag) && !head_valid && drained && hits_left == 0) begin
        fail($sformatf("watermark %h passed hidden fragment %h", watermark, expected[popped].tag));
        hidden_reported <= popped;
      end

      // a word caught over one not yet taken is lost
      if (splitter.g_lane[0].lane.new_word && splitter.word_full[0] && !splitter.g_lane[0].lane.take_word)
        fail("word caught over a word not yet taken");
      // no event reads a state that is still in the five-stage pipeline
      if (splitter.take) begin
        if (last_take != 0 && cycle - last_take < 6)
          fail($sformatf("lane taken again %0d cycles after the last take", cycle - last_take));
        last_take <= cycle;
      end
      if (wait_cycles > wait_most)
        wait_most <= wait_cycles;
      if (busy && words_held < 11'd1400 || !busy && words_held >= 11'd1481)
        fail($sformatf("busy %b at %0d words held", busy, words_held));
      // a word written at group position 0 or 1 also overwrites part of the
      // next old word, which must have been read
      if (buffer.append && words_queued > 11'd1534)
        fail($sformatf("append with %0d words queued", words_queued));
    end
  end

  task automatic wait_drained();
    int timeout = 0;
    while (!(drained && !head_valid && hits_left == 0 && splitter.script_idle[0] && !splitter.in_flight[0] &&
             !splitter.word_full[0] && !splitter.lock_full[0]) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000) fail("lane did not drain");
    repeat (10) @(posedge clk);
  endtask

  task automatic check_counters(input string phase);
    logic [31:0] value [8];
    logic [31:0] stress_value [2];
    int          stress_expected [2];
    // the bank lags by up to one round and its pipeline
    repeat (240) @(posedge clk);
    stress_expected = stress_pulses;
    for (int k = 2; k < 8; k++)
      read_counter(int'(LANE), k, value[k]);
    for (int k = 0; k < 2; k++)
      read_counter(2, k, stress_value[k]);
    if (value[3] !== 32'(r_format) || value[4] !== 32'(r_truncated) ||
        value[6] !== 32'(r_late) || value[7] !== 32'(r_fragments) ||
        value[2] !== 32'(r_marked) || watermark !== r_watermark || lane_up !== r_up)
      fail($sformatf("%s: counters %0d %0d %0d %0d %0d wm %h up %b, expected %0d %0d %0d %0d %0d wm %h up %b",
                     phase, value[3], value[4], value[6], value[7], value[2],
                     watermark, lane_up, r_format, r_truncated, r_late, r_fragments, r_marked,
                     r_watermark, r_up));
    // lane 2 goes on pulsing, so its counts lie between the pulses sent
    // one round before the reads started and those sent by the end
    if (int'(stress_value[0]) < stress_expected[0] - 64 || int'(stress_value[0]) > stress_pulses[0] ||
        int'(stress_value[1]) < stress_expected[1] - 64 || int'(stress_value[1]) > stress_pulses[1])
      fail($sformatf("%s: lane 2 bank counts %0d %0d, pulses %0d %0d to %0d %0d", phase, stress_value[0],
                     stress_value[1], stress_expected[0], stress_expected[1], stress_pulses[0], stress_pulses[1]));
    if (popped != expected.size())
      fail($sformatf("%s: %0d items popped, %0d expected", phase, popped, expected.size()));
  endtask

  task automatic read_overflow(output int value);
    logic [31:0] raw;
    repeat (240) @(posedge clk);
    read_counter(int'(LANE), 5, raw);
    value = int'(raw);
  endtask

  initial begin
    int fill_words;
    int rate_cycles;
    void'($value$plusargs("plant=%d", plant));

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Words before the epoch opens are dropped, lock is followed
    set_lock(1'b1);
    @(posedge clk);
    word_valid <= 1'b1;
    word       <= header_word(bx_count[15:0] - 16'd8, 0);
    @(posedge clk);
    word_valid <= 1'b0;
    repeat (30) @(posedge clk);
    if (splitter.flags_ram[0][0] !== 1'b1 || lane_up || watermark != 0 || splitter.word_full[0])
      fail("a word was taken before the epoch opened, or the lock was not followed");
    epoch_open <= 1'b1;

    // First frame marked, then a first value
    send_word(idle_word(16'h1234), 1'b1);
    send_word(idle_word(bx_count[15:0] - 16'd20), 1'b0);

    // Miscorrected values early in the epoch. An idle word and a header
    // 8,000 crossings below the watermark unwrap below zero and are dropped
    // as stale, the header as late with its hit. Values above bx_count are
    // format errors, also inside an open fragment, which then goes on.
    begin
      logic [31:0] start_watermark;
      logic [15:0] tag;
      int          format_before;
      int          late_before;
      int          truncated_before;
      wait_drained();
      start_watermark  = watermark;
      format_before    = r_format;
      late_before      = r_late;
      truncated_before = r_truncated;

      send_word(idle_word(watermark[15:0] - 16'd8182), 1'b0);
      send_word(header_word(watermark[15:0] - 16'd8000, 1), 1'b0);
      send_word(hit_word_random(), 1'b0);

      send_word(idle_word(bx_count[15:0] + 16'd2000), 1'b0);
      send_word(header_word(bx_count[15:0] + 16'd1000, 2), 1'b0);
      send_word(hit_word_random(), 1'b0);
      send_word(hit_word_random(), 1'b0);

      tag = bx_count[15:0] - 16'd8;
      send_word(header_word(tag, 3), 1'b0);
      send_word(hit_word_random(), 1'b0);
      send_word(idle_word(bx_count[15:0] + 16'd300), 1'b0);
      send_word(hit_word_random(), 1'b0);
      send_word(hit_word_random(), 1'b0);
      last_sent_tag = tag;
      send_packet(2, 1'b0, -1);
      wait_drained();

      if (r_format != format_before + 5 || r_late != late_before + 1 || r_truncated != truncated_before)
        fail($sformatf("epoch start: reference counted %0d format, %0d late, %0d truncated",
                       r_format - format_before, r_late - late_before, r_truncated - truncated_before));
      if (precedes(watermark, start_watermark) || precedes(bx_count, watermark))
        fail($sformatf("epoch start: watermark %h from %h at crossing %h", watermark, start_watermark, bx_count));
      check_counters("epoch start");
    end

    // Frames still on their way at a loss arrive marked after it and are
    // counted
    set_lock(1'b0);
    send_word(hit_word_random(), 1'b1);
    send_word(idle_word(16'h0), 1'b1);
    wait_drained();
    check_counters("marked after a loss");

    // The random traffic passes crossing 0x20000 after a relock
    bx_jump <= 1'b1;
    @(posedge clk);
    bx_jump <= 1'b0;
    set_lock(1'b1);
    send_word(idle_word(bx_count[15:0] - 16'd20), 1'b0);

    // Random traffic with every kind of event
    for (int n = 0; n < 400; n++) begin
      int choice;
      choice = $urandom_range(99, 0);
      if (choice < 45)
        send_packet($urandom_range(6, 0), 1'b0, -1);
      else if (choice < 60)
        send_word(idle_word(bx_count[15:0] - 16'd12), 1'b0);
      else if (choice < 65)
        send_packet($urandom_range(6, 2), 1'b1, -1);
      else if (choice < 70)
        send_packet($urandom_range(6, 3), 1'b0, 1);
      else if (choice < 73)
        send_word({KIND_RESERVED, 46'($urandom)}, 1'b0);
      else if (choice < 76)
        send_word(hit_word_random(), 1'b0);
      else if (choice < 79)
        send_word(header_word(bx_count[15:0] - 16'd3000, 2), 1'b0);
      else if (choice < 82) begin
        set_lock(1'b0);
        repeat ($urandom_range(2, 0)) send_word(hit_word_random(), 1'b1);
        repeat ($urandom_range(30, 1)) @(posedge clk);
        set_lock(1'b1);
        send_word(idle_word(16'h0), 1'b1);
      end else if (choice < 84) begin
        send_packet(4, 1'b0, 2);
        set_lock(1'b0);
        set_lock(1'b1);
        send_word(hit_word_random(), 1'b1);
      end else if (choice < 87)
        send_word(hit_word_random(), 1'b1);
      else
        send_packet($urandom_range(40, 10), 1'b0, -1);
    end
    wait_drained();
    check_counters("random traffic");
    $display("random traffic: %0d packets, %0d items, %0d fragments, %0d late, %0d format, %0d truncated, %0d marked",
             packets_sent, expected.size(), r_fragments, r_late, r_format, r_truncated, r_marked);

    // Data held back for more than a lap of tags: bx_count moves on 70,000
    // crossings while the lane stays locked, the lane relocks, and its first
    // value must keep the age that its data had. Placed at or below
    // bx_count it would be 65,536 too high. The data then catches up in
    // steps of under half a lap.
    begin
      logic [15:0] held;
      wait_drained();
      held = bx_count[15:0] - 16'd12;
      send_word(idle_word(held), 1'b0);
      bx_skip <= 1'b1;
      @(posedge clk);
      bx_skip <= 1'b0;
      send_word(header_word(held + 16'd5, 2), 1'b0);
      send_word(hit_word_random(), 1'b0);
      send_word(hit_word_random(), 1'b0);
      send_word(idle_word(held + 16'd6), 1'b0);
      set_lock(1'b0);
      set_lock(1'b1);
      send_word(header_word(held + 16'd10, 1), 1'b0);
      send_word(hit_word_random(), 1'b0);
      send_word(idle_word(held + 16'd11), 1'b0);
      wait_drained();
      if (watermark[15:0] != held + 16'd11 || !precedes(watermark + 32'd65536, bx_count))
        fail($sformatf("relock with old data: watermark %h at crossing %h", watermark, bx_count));
      check_counters("relock with old data");
      send_word(idle_word(held + 16'd30000), 1'b0);
      send_word(idle_word(held + 16'd60000), 1'b0);
      send_word(idle_word(bx_count[15:0] - 16'd12), 1'b0);
      wait_drained();
      check_counters("old data caught up");
    end

    // Hit stream rate with the merger always ready
    ready_percent = 100;
    send_packet(255, 1'b0, -1);
    send_word(idle_word(bx_count[15:0] - 16'd12), 1'b0);
    wait_drained();
    rate_cycles = long_end - long_start;
    if (long_start == 0 || rate_cycles * 3 > 255 * 4 + 12)
      fail($sformatf("255 hits in %0d cycles", rate_cycles));
    wait_drained();
    check_counters("rate");

    // Fill with the merger stopped: busy, then overflow of hits and headers
    merger_run = 1'b0;
    compare = 1'b0;
    ready_percent = 70;
    while (!busy) send_packet(200, 1'b0, -1);
    fill_words = words_held;
    begin
      int overflow_before;
      int overflow_after;
      read_overflow(overflow_before);
      while (words_held < 11'd1531) send_packet(200, 1'b0, -1);
      for (int i = 0; i < 3; i++) send_packet(10, 1'b0, -1);
      read_overflow(overflow_after);
      if (overflow_after == overflow_before)
        fail("no overflow counted with a full buffer");
    end
    // The reference does not model a full buffer, so from here on the
    // contents are checked by count only.
    merger_run = 1'b1;
    wait_drained();

    // Clear, after which the counts restart
    counters_clear <= 1'b1;
    @(posedge clk);
    counters_clear <= 1'b0;
    begin
      logic [31:0] value;
      logic [31:0] stress_value;
      repeat (240) @(posedge clk);
      read_counter(int'(LANE), 7, value);
      if (value != 0 || most_words_held != 0)
        fail($sformatf("fragments %0d and most held %0d after a clear", value, most_words_held));
      for (int k = 2; k < 7; k++) begin
        read_counter(int'(LANE), k, value);
        if (value != 0)
          fail($sformatf("counter %0d reads %0d after a clear", k, value));
      end
      read_counter(2, 0, stress_value);
      if (int'(stress_value) > stress_pulses[0] || int'(stress_value) < stress_pulses[0] - 64)
        fail($sformatf("lane 2 count %0d after a clear, %0d pulses since", stress_value, stress_pulses[0]));
    end

    if (errors == 0)
      $display("PASS lane_core: %0d items, %0d hits, 255 hits in %0d cycles, held %0d when busy was seen, most held %0d, most cycles a word waited %0d, most pulses between bank visits %0d",
               popped, hits_streamed, rate_cycles, fill_words, most_words_held, wait_most, bank_most);
    else
      $fatal(1, "FAIL lane_core: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL lane_core: time-out");
  end
endmodule
