// Lane counter bank
//
// Every lane counter event arrives as a one-cycle pulse. Each side of the die
// has its own half for its 14 lanes, where a scanner visits one counter a
// cycle, 112 in a round, and adds what came since its last visit to the
// 32-bit saturating count kept in block RAM. Decoder and fragment pulses are
// counted in small pre-counters that the visit empties. The other splitter
// kinds come from the side's engine, one lane a cycle, so they are counted in
// distributed RAM, and the visit takes the difference from its last value.
// Register reads come from a second copy of the counts, so they never hold up
// the scanners.
module counter_bank (
  input  logic          clk,
  input  logic          rst,
  input  logic          clear,

  input  logic [28*8-1:0] lane_counts,

  input  logic [7:0]    read_address,
  output logic [31:0]   read_data
);

  localparam int SIDE  = 14;
  localparam int KINDS = 8;
  localparam int WIDE  = 6;

  // Decoder kinds take up to 56 pulses a round and the fragment kind up to
  // 18, in pre-counters. Kinds 2 to 6 take up to 9 and count in RAM.
  localparam int LFSR_KINDS = 3;
  localparam int RAM_KINDS  = 5;
  localparam int FIRST_RAM  = 2;
  localparam int RAM_BITS   = 4;

  function automatic int lfsr_kind(input int index);
    return index < 2 ? index : KINDS - 1;
  endfunction

  function automatic int kind_bits(input int kind);
    return kind < 2 ? WIDE : 5;
  endfunction

  // Pre-counters are maximal-length LFSRs (x^6 + x^5 + 1 and x^5 + x^3 + 1)
  // rather than binary counters. A step with a load then fits one LUT4 a
  // bit, against a carry chain and a load multiplexer, and the scanner turns
  // the state back into a count once for the whole side.
  function automatic logic [WIDE-1:0] lfsr_step(input logic [WIDE-1:0] state, input int bits);
    if (bits == WIDE)
      return {state[4:0], state[5] ^ state[4]};
    return {1'b0, state[3:0], state[4] ^ state[2]};
  endfunction

  function automatic logic [WIDE-1:0] lfsr_count(input logic [WIDE-1:0] state, input int bits);
    logic [WIDE-1:0] walk;
    logic [WIDE-1:0] count;
    walk  = WIDE'(1);
    count = '0;
    for (int n = 0; n < (1 << bits) - 1; n++) begin
      if (state == walk)
        count = WIDE'(n);
      walk = lfsr_step(walk, bits);
    end
    return count;
  endfunction

  // Register read address within a side
  logic       read_right;
  logic [6:0] read_entry;

  assign read_right = read_address[7:3] >= 5'(SIDE);
  assign read_entry = {read_right ? 4'(read_address[7:3] - 5'(SIDE)) : read_address[6:3], read_address[2:0]};

  logic [31:0] side_read [2];

  for (genvar s = 0; s < 2; s++) begin : half

    // Flush of the pre-counters and counts
    //
    // A reset or clear reaches the half through a flop of its own, placed
    // with the half, so the central reset and the clear strobe get a whole
    // cycle to reach it and no longer drive every pre-counter directly. The
    // half therefore acts on them one cycle late, and a pulse in the cycle
    // of a clear counts before it. Keep stops Yosys from merging the two
    // halves' flops.
    logic flush;

    (* keep *)
    always_ff @(posedge clk)
      flush <= rst || clear;

    // Scan position
    logic [3:0]      scan_lane;
    logic [2:0]      scan_kind;
    logic [SIDE-1:0] scan_select;
    logic [6:0]      clear_left;
    logic            clearing;

    always_ff @(posedge clk) begin
      if (rst) begin
        scan_lane   <= '0;
        scan_kind   <= '0;
        scan_select <= SIDE'(1);
      end else begin
        scan_kind <= scan_kind + 3'd1;
        if (scan_kind == 3'(KINDS - 1)) begin
          scan_lane   <= scan_lane == 4'(SIDE - 1) ? 4'd0 : scan_lane + 4'd1;
          scan_select <= {scan_select[SIDE-2:0], scan_select[SIDE-1]};
        end
      end
    end

    // A clear or reset makes the next round start every count from zero
    always_ff @(posedge clk) begin
      if (flush) begin
        clearing   <= 1'b1;
        clear_left <= 7'(SIDE * KINDS - 1);
      end else if (clearing) begin
        clear_left <= clear_left - 7'd1;
        clearing   <= clear_left != '0;
      end
    end

    // Scanned kind, one-hot
    logic [KINDS-1:0] kind_select;

    always_ff @(posedge clk)
      if (rst)
        kind_select <= KINDS'(1);
      else
        kind_select <= {kind_select[KINDS-2:0], kind_select[KINDS-1]};

    // Pre-counters, and each lane's pre-counter of the scanned kind
    //
    // The kind and then the lane are picked by an AND-OR on the one-hot scan
    // position, which maps to fewer LUTs than a multiplexer on the binary one.
    logic [WIDE-1:0] lane_pick [SIDE];
    logic [WIDE-1:0] lane_taken [SIDE];

    for (genvar i = 0; i < SIDE; i++) begin : lane
      logic [WIDE-1:0] pending [LFSR_KINDS];

      for (genvar j = 0; j < LFSR_KINDS; j++) begin : kind
        localparam int K    = lfsr_kind(j);
        localparam int BITS = kind_bits(K);
        localparam logic [BITS-1:0] ZERO = BITS'(1);
        localparam logic [BITS-1:0] ONE  = BITS'(lfsr_step(WIDE'(1), BITS));

        logic [BITS-1:0] count;
        logic            pulse;
        logic            take;

        assign pulse = lane_counts[KINDS*(SIDE*s + i) + K];
        assign take  = scan_select[i] && kind_select[K];

        // A flush empties the pre-counter as a visit does, and a pulse in
        // that cycle counts after it
        always_ff @(posedge clk) begin
          if (take || flush)
            count <= pulse ? ONE : ZERO;
          else if (pulse)
            count <= BITS'(lfsr_step(WIDE'(count), BITS));
        end

        assign pending[j] = WIDE'(count);
      end

      always_comb begin
        lane_pick[i] = '0;
        for (int j = 0; j < LFSR_KINDS; j++)
          lane_pick[i] = lane_pick[i] | (pending[j] & {WIDE{kind_select[lfsr_kind(j)]}});
      end

      always_ff @(posedge clk)
        lane_taken[i] <= lane_pick[i];
    end

    logic [SIDE-1:0] select_one;
    logic [WIDE-1:0] lane_chosen;

    always_ff @(posedge clk)
      select_one <= scan_select;

    always_comb begin
      lane_chosen = '0;
      for (int i = 0; i < SIDE; i++)
        lane_chosen = lane_chosen | (lane_taken[i] & {WIDE{select_one[i]}});
    end

    // Engine events of kinds 2 to 6, at most one lane a cycle
    logic [SIDE-1:0]      event_lanes;
    logic [RAM_KINDS-1:0] event_kinds;
    logic [3:0]           event_code;
    logic                 event_valid;
    logic [3:0]           event_lane;
    logic [RAM_KINDS-1:0] event_pulses;

    always_comb begin
      event_kinds = '0;
      event_code  = '0;
      for (int i = 0; i < SIDE; i++) begin
        event_lanes[i] = lane_counts[KINDS*(SIDE*s + i) + FIRST_RAM +: RAM_KINDS] != '0;
        event_kinds    = event_kinds | lane_counts[KINDS*(SIDE*s + i) + FIRST_RAM +: RAM_KINDS];
        event_code     = event_code | (event_lanes[i] ? 4'(i) : 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      event_valid  <= event_lanes != '0;
      event_lane   <= event_code;
      event_pulses <= event_kinds;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
      if (!rst && $countones(event_lanes) > 1)
        $error("counter_bank: kinds 2 to 6 from %0d lanes of side %0d in one cycle",
               $countones(event_lanes), s);
`endif

    // Kinds 2 to 6 in distributed RAM
    //
    // Each lane's five 4-bit counts wrap and are never emptied. One copy is
    // read for the event's update and one by the scanner, and a third keeps
    // the value each counter had at its last visit. A flush marks every
    // lane fresh. A fresh lane reads as zero, and its counts restart from
    // zero at its next event, so that a pulse in the cycle of the flush
    // counts after it.
    localparam int RAM_WIDTH = RAM_KINDS * RAM_BITS;

    logic [RAM_WIDTH-1:0] counted_event [16];
    logic [RAM_WIDTH-1:0] counted_scan [16];
    logic [RAM_BITS-1:0]  visited [RAM_KINDS];
    logic [SIDE-1:0]      fresh;
    logic                 event_fresh;
    logic [RAM_WIDTH-1:0] counted_before;
    logic [RAM_WIDTH-1:0] counted_after;

    assign event_fresh    = fresh[event_lane];
    assign counted_before = event_fresh ? '0 : counted_event[event_lane];

    always_comb
      for (int k = 0; k < RAM_KINDS; k++)
        counted_after[RAM_BITS*k +: RAM_BITS] = counted_before[RAM_BITS*k +: RAM_BITS] +
                                                RAM_BITS'(event_pulses[k]);

    always_ff @(posedge clk)
      if (event_valid) begin
        counted_event[event_lane] <= counted_after;
        counted_scan[event_lane]  <= counted_after;
      end

    always_ff @(posedge clk)
      for (int i = 0; i < SIDE; i++)
        fresh[i] <= flush || fresh[i] && !(event_valid && event_lane == 4'(i));

    // Visit of a RAM kind: the pulses since the last visit, and the value
    // kept as the next visit's base. In the round after a clear the base is
    // zero.
    logic                 scan_fresh;
    logic [RAM_WIDTH-1:0] scan_counts;
    logic [RAM_KINDS-1:0] ram_select;
    logic [RAM_BITS-1:0]  scan_value;
    logic [RAM_BITS-1:0]  scan_base;

    assign scan_fresh  = (fresh & scan_select) != '0;
    assign scan_counts = counted_scan[scan_lane];
    assign ram_select  = kind_select[FIRST_RAM +: RAM_KINDS];

    always_comb begin
      scan_value = '0;
      scan_base  = '0;
      for (int k = 0; k < RAM_KINDS; k++) begin
        scan_value = scan_value | (scan_counts[RAM_BITS*k +: RAM_BITS] & {RAM_BITS{ram_select[k]}});
        scan_base  = scan_base | (visited[k] & {RAM_BITS{ram_select[k]}});
      end
      if (scan_fresh)
        scan_value = '0;
      if (scan_fresh || clearing)
        scan_base = '0;
    end

    for (genvar k = 0; k < RAM_KINDS; k++) begin : base
      logic [RAM_BITS-1:0] value [16];

      always_ff @(posedge clk)
        if (ram_select[k])
          value[scan_lane] <= scan_value;

      assign visited[k] = value[scan_lane];
    end

    // Conversion, then the block RAM read in step with it
    logic [3:0]          lane_one;
    logic [2:0]          kind_one;
    logic                clearing_one;
    logic [RAM_BITS-1:0] ram_one;
    logic [WIDE-1:0]     lane_two;
    logic [RAM_BITS-1:0] ram_two;
    logic [2:0]          kind_two;
    logic                clearing_two;
    logic [6:0]          address_two;
    logic [WIDE-1:0]     taken;
    logic                clearing_three;
    logic [6:0]          address_three;
    logic [6:0]          address_four;

    always_ff @(posedge clk) begin
      lane_one       <= scan_lane;
      kind_one       <= scan_kind;
      clearing_one   <= clearing;
      ram_one        <= scan_value - scan_base;
      lane_two       <= lane_chosen;
      ram_two        <= ram_one;
      kind_two       <= kind_one;
      clearing_two   <= clearing_one;
      address_two    <= {lane_one, kind_one};
      if (kind_two < 3'd2)
        taken <= lfsr_count(lane_two, kind_bits(0));
      else if (kind_two == 3'(KINDS - 1))
        taken <= lfsr_count(lane_two, kind_bits(KINDS - 1));
      else
        taken <= WIDE'(ram_two);
      clearing_three <= clearing_two;
      address_three  <= address_two;
      address_four   <= address_three;
    end

    // Read, add and saturate, write back
    logic [31:0] counts [128];
    logic [31:0] copy [128];
    logic [31:0] stored;
    logic [32:0] sum;
    logic [31:0] update;

    always_ff @(posedge clk)
      stored <= counts[address_two];

    assign sum = {1'b0, clearing_three ? 32'd0 : stored} + {26'd0, taken};

    always_ff @(posedge clk)
      update <= sum[32] ? '1 : sum[31:0];

    always_ff @(posedge clk) begin
      counts[address_four] <= update;
      copy[address_four]   <= update;
    end

    // Register read
    //
    // A read of the entry being written returns undefined data on the
    // device, so that read takes the value written instead.
    logic [31:0] read_raw;
    logic [31:0] written;
    logic        collision;

    always_ff @(posedge clk) begin
      read_raw  <= copy[read_entry];
      written   <= update;
      collision <= read_entry == address_four;
    end

    assign side_read[s] = collision ? written : read_raw;
  end

  logic right_one;

  always_ff @(posedge clk) begin
    right_one <= read_right;
    read_data <= right_one ? side_read[1] : side_read[0];
  end

endmodule
