// Fragment buffer level of one lane, read over core_top's register bus
module words_held_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;

  localparam int LANE = 19;
  localparam int HOLD = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  int cycle = 0;
  always_ff @(posedge clk)
    cycle <= cycle + 1;

  // Lane frames
  //
  // Lanes LANE and HOLD send a frame every 20 cycles into a four-frame store
  // and flip their toggle. LANE sends the queued words and idle words between
  // them, HOLD only idle words, whose mark can hold the merger back. Tags and
  // marks trail bx_count by a few crossings.
  logic [28*2-1:0]  lane_frame_bank = '0;
  logic [27:0]      lane_frame_toggle = '0;
  logic [28*4-1:0]  lane_read_address;
  logic [28*30-1:0] lane_read_codewords;
  logic [27:0]      lane_locked = '0;
  logic [119:0]     store [2][4];
  logic [51:0]      tx_state [2];
  logic [1:0]       tx_bank [2];

  function automatic int lane_of(input int n);
    return n == 0 ? LANE : HOLD;
  endfunction

  // Queue entries: a header announcing n >= 0 hits, or HIT
  localparam int HIT = -1;

  int          queue [$];
  logic [31:0] sent_tags [$];
  logic        hold_frozen = 1'b0;
  logic [15:0] hold_mark = '0;

  function automatic logic [47:0] next_word(input int n);
    logic [15:0] crossing;
    crossing = dut.bx_count[15:0];
    if (n == 1)
      return {KIND_IDLE, 30'd0, hold_frozen ? hold_mark : crossing - 16'd12};
    if (queue.size() == 0)
      return {KIND_IDLE, 30'd0, crossing - 16'd12};
    begin
      int entry;
      entry = queue.pop_front();
      if (entry == HIT)
        return {KIND_HIT, 14'($urandom), $urandom};
      sent_tags.push_back({16'd0, crossing - 16'd8});
      return {KIND_HEADER, crossing - 16'd8, 8'(entry), 10'd0, 12'($urandom)};
    end
  endfunction

  initial
    for (int n = 0; n < 2; n++) begin
      tx_state[n] = '0;
      tx_bank[n]  = '0;
      for (int b = 0; b < 4; b++)
        store[n][b] = '0;
    end

  always @(posedge clk)
    for (int n = 0; n < 2; n++)
      if (cycle % 20 == 7 * n) begin
        logic [1:0]  bank;
        logic [51:0] scrambled;
        bank      = tx_bank[n] + 2'd1;
        scrambled = scramble_payload({4'd0, next_word(n)}, tx_state[n]);
        tx_state[n] <= scrambled;
        tx_bank[n]  <= bank;
        store[n][bank] <= encode_codewords(map_messages(scrambled, HEADER));
        lane_frame_bank[2*lane_of(n) +: 2] <= bank;
        lane_frame_toggle[lane_of(n)]      <= !lane_frame_toggle[lane_of(n)];
      end

  always_comb begin
    lane_read_codewords = '0;
    for (int n = 0; n < 2; n++) begin
      logic [3:0] address;
      address = lane_read_address[4*lane_of(n) +: 4];
      lane_read_codewords[30*lane_of(n) +: 30] = {store[n][{1'b1, address[3]}][15*address[2:0] +: 15],
                                                  store[n][{1'b0, address[3]}][15*address[2:0] +: 15]};
    end
  end

  // Design under test
  logic        req = 1'b0, we = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack, err;
  logic [31:0] rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  core_top dut (
    .core_clk(clk), .core_rst(rst),
    .lane_frame_bank, .lane_frame_toggle, .lane_frame_first('0), .lane_frame_damaged('0),
    .lane_read_address, .lane_read_codewords,
    .lane_locked, .lane_status('0), .lane_enable(), .probe_toggle(),
    .lane_fb_toggle(), .lane_fb_bits(), .lane_fb_bad(),
    .cmd_frame(), .cmd_toggle(), .busy(),
    .fifo_wr_en(), .fifo_wr_data(), .fifo_wr_commit(), .fifo_wr_free(15'h7FFF),
    .req, .we, .addr, .wdata, .ack, .err, .rdata
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register bus
  localparam logic [15:0] CORE_CONTROL    = 16'h1001;
  localparam logic [15:0] LANE_BUSY       = 16'h1003;
  localparam logic [15:0] LANE_UP         = 16'h1004;
  localparam logic [15:0] LANE_TIMED_OUT  = 16'h1005;
  localparam logic [15:0] EVENTS          = 16'h1007;
  localparam logic [15:0] LANE_BLOCK      = 16'h2000 + 16'(32 * LANE);
  localparam logic [15:0] OVERFLOW_WORDS  = LANE_BLOCK + 16'd8;
  localparam logic [15:0] STALE_FRAGMENTS = LANE_BLOCK + 16'd9;
  localparam logic [15:0] FORMAT_ERRORS   = LANE_BLOCK + 16'd6;
  localparam logic [15:0] WORDS_HELD      = LANE_BLOCK + 16'd11;
  localparam logic [15:0] MOST_WORDS_HELD = LANE_BLOCK + 16'd12;

  int errors = 0;
  int plant = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %s", message);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] result);
    int cycles;
    @(negedge clk);
    req   = 1'b1;
    we    = write;
    addr  = address;
    wdata = value;
    @(negedge clk);
    req    = 1'b0;
    cycles = 1;
    while (!ack && !err && cycles < 16) begin
      @(negedge clk);
      cycles++;
    end
    if (!ack || err)
      fail($sformatf("access to %h: ack %b err %b after %0d cycles", address, ack, err, cycles));
    result = rdata;
    we     = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, address, value, ignored);
  endtask

  // Hybrid side
  task automatic send_fragment(input int hits);
    queue.push_back(hits);
    repeat (hits) queue.push_back(HIT);
  endtask

  task automatic wait_sent();
    while (queue.size() != 0)
      @(posedge clk);
    repeat (160) @(posedge clk);
  endtask

  task automatic wait_held(input int words);
    logic [31:0] held;
    int          polls;
    polls = 0;
    read(WORDS_HELD, held);
    while (held != 32'(words) && polls < 200) begin
      repeat (20) @(posedge clk);
      read(WORDS_HELD, held);
      polls++;
    end
    if (polls == 200)
      fail($sformatf("WORDS_HELD stays at %0d, expected %0d", held, words));
  endtask

  // EVENTS reaching a count, then time for the last event's hits to leave
  // the buffer
  task automatic wait_events(input int count);
    logic [31:0] built;
    int          polls;
    polls = 0;
    read(EVENTS, built);
    while (built != 32'(count) && polls < 200) begin
      repeat (20) @(posedge clk);
      read(EVENTS, built);
      polls++;
    end
    if (polls == 200)
      fail($sformatf("EVENTS stays at %0d, expected %0d", built, count));
    repeat (200) @(posedge clk);
  endtask

  // Busy level of the specification: raised at 1,480 words, released at 1,400
  int   most = 0;
  logic busy_expected = 1'b0;

  task automatic check_held(input int words);
    logic [31:0] held, deepest, busy;
    int          expected;
    if (words >= 1480)
      busy_expected = 1'b1;
    else if (words <= 1400)
      busy_expected = 1'b0;
    if (words > most)
      most = words;
    expected = words;
    // +plant=1 expects 100 words too many at the fourth one-word fragment
    if (plant == 1 && words == 4)
      expected += 100;

    read(WORDS_HELD, held);
    read(MOST_WORDS_HELD, deepest);
    read(LANE_BUSY, busy);
    $display("- %0d words held: WORDS_HELD %0d, MOST_WORDS_HELD %0d, LANE_BUSY bit %0d %b",
             words, held, deepest, LANE, busy[LANE]);
    if (held != 32'(expected))
      fail($sformatf("WORDS_HELD reads %0d with %0d words held", held, expected));
    if (deepest != 32'(most))
      fail($sformatf("MOST_WORDS_HELD reads %0d after at most %0d words held", deepest, most));
    if (busy[LANE] != busy_expected)
      fail($sformatf("LANE_BUSY bit %0d reads %b with %0d words held", LANE, busy[LANE], words));
  endtask

  initial begin
    int held;
    void'($value$plusargs("plant=%d", plant));

    repeat (8) @(posedge clk);
    rst               = 1'b0;
    lane_locked[LANE] = 1'b1;
    lane_locked[HOLD] = 1'b1;

    // Both lanes up after the epoch opens, and a first fragment taken by the
    // merger, so that its tag base word is gone
    begin
      logic [31:0] up;
      int          polls;
      polls = 0;
      read(LANE_UP, up);
      while (!(up[LANE] && up[HOLD]) && polls < 1000) begin
        repeat (20) @(posedge clk);
        read(LANE_UP, up);
        polls++;
      end
      if (polls == 1000)
        fail($sformatf("lanes %0d and %0d not up: LANE_UP %h", LANE, HOLD, up));
    end
    send_fragment(2);
    wait_sent();
    wait_events(1);
    wait_held(0);

    // Merger stopped and the counters cleared
    write(CORE_CONTROL, 32'h2);
    repeat (4) @(posedge clk);

    // One-word fragments one at a time
    for (int n = 1; n <= 7; n++) begin
      send_fragment(0);
      wait_sent();
      check_held(n);
    end

    // Merger on to empty the buffer. HOLD's mark then stays below every
    // later tag until the release.
    write(CORE_CONTROL, 32'h1);
    wait_events(7);
    wait_held(0);
    hold_mark   = dut.bx_count[15:0] - 16'd12;
    hold_frozen = 1'b1;
    repeat (100) @(posedge clk);
    write(CORE_CONTROL, 32'h0);
    repeat (4) @(posedge clk);
    sent_tags.delete();

    // 294 fragments of a header and four hits, with a one-word fragment
    // after the 16th, so that the merger can leave 1,401 and then 1,400
    // words held
    for (int n = 0; n < 295; n++)
      send_fragment(n == 16 ? 0 : 4);
    wait_sent();
    held = 294 * 5 + 1;
    check_held(held);

    // One-word fragments up to 1,481 words
    while (held < 1481) begin
      send_fragment(0);
      wait_sent();
      held++;
      check_held(held);
    end
    if (sent_tags.size() != 305)
      fail($sformatf("%0d fragments sent, expected 305", sent_tags.size()));

    // Release: HOLD's mark lets the merger take the first 16 fragments,
    // then the one-word fragment behind them
    hold_mark = sent_tags[15][15:0] + 16'd1;
    repeat (100) @(posedge clk);
    write(CORE_CONTROL, 32'h1);
    wait_events(7 + 16);
    held -= 16 * 5;
    check_held(held);
    hold_mark = sent_tags[16][15:0] + 16'd1;
    wait_events(7 + 17);
    held -= 1;
    check_held(held);

    // The rest, with HOLD's mark moved in steps that its unwrap follows. The
    // stimulus itself must have made no time-out, format error, stale
    // fragment or overflow.
    hold_mark = sent_tags[$][15:0] + 16'd1;
    wait_events(7 + 305);
    wait_held(0);
    hold_frozen = 1'b0;
    repeat (400) @(posedge clk);
    begin
      logic [31:0] timed_out, format, stale, overflow;
      read(LANE_TIMED_OUT, timed_out);
      read(FORMAT_ERRORS, format);
      read(STALE_FRAGMENTS, stale);
      read(OVERFLOW_WORDS, overflow);
      if (timed_out != 0 || format != 0 || stale != 0 || overflow != 0)
        fail($sformatf("stimulus: LANE_TIMED_OUT %h, FORMAT_ERRORS %0d, STALE_FRAGMENTS %0d, OVERFLOW_WORDS %0d",
                       timed_out, format, stale, overflow));
    end

    if (errors == 0)
      $display("PASS words_held: 1 to 7 one-word fragments, busy from 1,480 words, released at 1,400");
    else
      $display("FAIL words_held: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL words_held: time-out");
    $finish;
  end

endmodule
