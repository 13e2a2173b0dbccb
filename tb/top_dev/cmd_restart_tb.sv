// Command pair across core resets, lane resets and lane clock restarts

`timescale 1ns / 1ps

module cmd_restart_tb;

    // Clocks in the 2:3 ratio of core and lane clock
    localparam int CORE_PERIOD   = 12;
    localparam int LANE_PERIOD   = 8;
    localparam int SLOT_CYCLES   = 20;
    localparam int FRAME_CYCLES  = 30;
    localparam int SLOT_NS       = SLOT_CYCLES * CORE_PERIOD;
    localparam int SYNC_CROSSING = 2048;
    localparam int CMD_LEAD      = 40;
    localparam int MAX_EDGES     = 1 << 19;
    localparam int MAX_WRITES    = 4096;

    // Lane cycles from the end of a lane reset to the first nibble of the
    // next frame: the next toggle, its synchronizer and half a frame fit in
    // two frames.
    localparam int RESUME_LIMIT = 2 * FRAME_CYCLES;

    // The reset sequencer's drain of 64 system cycles (512 ns) holds stop
    // for at least 61 lane cycles with the clock running, and its START step
    // runs the clock about 16 lane cycles before the release. A frame and
    // the two-cycle pad delay take 32.
    localparam int DRAIN_LANE_CYCLES = 61;
    localparam int START_LANE_CYCLES = 16;
    localparam int SHORT_DRAIN       = 20;

    logic core_clk = 1'b0;
    logic sclk = 1'b0;
    always #6 core_clk = !core_clk;
    always #4 sclk = !sclk;

    // The lane clock stops during a clock restart. The gate changes only
    // while sclk is low.
    logic lane_clock_on = 1'b1;
    logic lane_clk;
    assign lane_clk = sclk && lane_clock_on;

    logic        config_rst = 1'b1;
    logic        core_rst = 1'b1;
    logic        lane_stop = 1'b1;
    logic        phy_rst;
    logic        slot_rst;
    logic        busy = 1'b0;
    logic        reg_write = 1'b0;
    logic [1:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [31:0] reg_rdata;
    logic [31:0] bx_count;
    logic [4:0]  slot_phase;
    logic [3:0]  epoch;
    logic [51:0] scrambled;
    logic [51:0] scrambled_mask = '0;
    logic        frame_toggle;
    logic [3:0]  tx_bits;
    bit          plant_slots = 0;

    // The slots plant restarts the encoder's slots at every core release
    assign slot_rst = config_rst || (plant_slots && core_rst);

    bx_counter time_base (.clk(core_clk), .rst(core_rst), .bx_count, .slot_phase, .epoch);

    cmd_encoder encoder (
        .core_clk, .core_rst, .slot_rst, .bx_count(bx_count[15:0]), .busy,
        .reg_write, .reg_addr, .reg_wdata, .reg_rdata, .scrambled, .frame_toggle
    );

`ifdef OLD_SERIALIZER
    // Serializer without stop, which takes the lane reset on rst and shares
    // it with the pad
    cmd_serializer serializer (
        .sclk(lane_clk), .rst(lane_stop), .scrambled(scrambled ^ scrambled_mask),
        .frame_toggle, .tx_bits
    );

    assign phy_rst = lane_stop;
`else
    cmd_serializer serializer (
        .sclk(lane_clk), .stop(lane_stop), .scrambled(scrambled ^ scrambled_mask),
        .frame_toggle, .tx_bits, .phy_rst
    );
`endif

    // Error kinds
    localparam int E_CONTENT   = 0;
    localparam int E_FIRST     = 1;
    localparam int E_STEP      = 2;
    localparam int E_CUT       = 3;
    localparam int E_ZERO      = 4;
    localparam int E_NOT_SENT  = 5;
    localparam int E_MOVED     = 6;
    localparam int E_NO_HEADER = 7;
    localparam int E_LANE_LINE = 8;
    localparam int E_IN_RESET  = 9;
    localparam int E_SWEEP     = 10;
    localparam int E_OTHER     = 11;
    localparam int E_SYNC_OVER = 12;
    localparam int E_CMD_LOST  = 13;
    localparam int E_HYBRID    = 14;
    localparam int E_RESUME    = 15;
    localparam int E_READBACK  = 16;
    localparam int E_MODEL     = 17;
    localparam int E_PHY_EARLY = 18;
    localparam int E_PHY       = 19;
    localparam int E_PHY_CLOCK = 20;
    localparam int KINDS       = 21;

    string kind_names [KINDS] = '{
        "content the encoder did not build", "first frame crossing outside 0 to 9",
        "crossing step", "frame cut short or damaged on the line", "zero frame outside a reset's slots",
        "frame built before a core reset not sent", "frame boundary moved",
        "no header at the frame boundary", "line not low after the frame in progress at a lane reset",
        "header frame in a slot left without a frame", "sweep incomplete", "other",
        "automatic BX sync after a FAST_CMD write following the release",
        "FAST_CMD written after the release missing from a frame",
        "good frame with a payload the encoder did not build lately", "no frame after the end of a lane reset",
        "FAST_CMD written after the release reads back wrong", "frame model disagrees with the specification",
        "phy_rst asserted while a nibble of the frame in progress may still be in the ODDRX2F",
        "phy_rst not asserted from two lane cycles after the frame in progress to two after the release",
        "lane clock stopped with phy_rst low"};
    int    kind_count [KINDS];
    int    errors = 0;
    string plant;
    bit    quick = 0;

    // Stimulus sections
    localparam int S_START   = 0;
    localparam int S_SWEEP   = 1;
    localparam int S_RUN     = 2;
    localparam int S_SIXTHS  = 3;
    localparam int S_LANE    = 4;
    localparam int S_LONG    = 5;
    localparam int S_WRITE   = 6;
    localparam int S_STOPS   = 7;
    localparam int S_SLOW    = 8;
    localparam int S_FAST    = 9;
    localparam int S_BACK    = 10;
    localparam int S_EMPTY   = 11;
    localparam int S_BOTH    = 12;
    localparam int S_RESTART = 13;
    localparam int S_HELD    = 14;
    localparam int SECTIONS  = 15;
    int section = S_START;

    string section_names [SECTIONS] = '{"start-up", "sweep", "run", "sixths", "lane sweep", "long epoch",
                                        "write after release", "long lane resets", "slow word",
                                        "fast command pending", "back to back", "empty slots",
                                        "with a core reset", "clock restart", "written command epoch"};

    // Reset context for the messages
    string  last_reset = "start-up";
    longint last_assert_ns = 0;
    longint last_release_ns = 0;

    // Line frame model
    //
    // This follows the frame format of the specification rather than the
    // RTL's package: bit j of codeword k at frame bit 60 (k / 4) + 4 j +
    // k mod 4, message in bits 14 to 8, header bit i as the message MSB of
    // codeword 4 + i, and a bounded-distance decoder that corrects every
    // pattern of up to two errors.
    localparam logic [8:0] GENERATOR_POLY = 9'b1_1101_0001;
    localparam logic [3:0] HEADER_NIBBLE  = 4'b1010;

    typedef struct packed {
        logic        zero;
        logic        correctable;
        logic [3:0]  header;
        logic [51:0] scrambled;
        logic [3:0]  corrected;
        logic [4:0]  flips;
        logic [3:0]  nonzero_syndromes;
    } window_t;

    logic [14:0] fix_pattern [256];
    bit          fix_valid [256];

    function automatic logic [14:0] codeword_at(input logic [119:0] frame, input int k);
        logic [14:0] word;
        for (int j = 0; j < 15; j++)
            word[j] = frame[60 * (k / 4) + 4 * j + k % 4];
        return word;
    endfunction

    function automatic logic [7:0] syndrome_of(input logic [14:0] word);
        logic [14:0] rest;
        rest = word;
        for (int d = 14; d >= 8; d--)
            if (rest[d])
                rest = rest ^ (15'(GENERATOR_POLY) << (d - 8));
        return rest[7:0];
    endfunction

    function automatic window_t decode_window(input logic [119:0] frame);
        window_t     result;
        logic [14:0] word;
        logic [7:0]  syndrome;
        logic [55:0] messages;
        logic [3:0]  header;
        logic [51:0] scrambled;
        result             = '0;
        result.zero        = frame == '0;
        result.correctable = 1'b1;
        for (int k = 0; k < 8; k++) begin
            word     = codeword_at(frame, k);
            syndrome = syndrome_of(word);
            if (syndrome != 8'h00)
                result.nonzero_syndromes++;
            if (!fix_valid[syndrome]) begin
                result.correctable = 1'b0;
            end else if (fix_pattern[syndrome] != '0) begin
                result.corrected++;
                result.flips += 5'($countones(fix_pattern[syndrome]));
                word = word ^ fix_pattern[syndrome];
            end
            messages[7*k +: 7] = word[14:8];
        end
        for (int k = 0; k < 4; k++) begin
            header[k]                = messages[7*(k + 4) + 6];
            scrambled[6*k +: 6]      = messages[7*(k + 4) +: 6];
            scrambled[24 + 7*k +: 7] = messages[7*k +: 7];
        end
        result.header    = header;
        result.scrambled = scrambled;
        return result;
    endfunction

    // Serial bit n = 13t + i of a block is bit i of frame t
    function automatic logic [51:0] descramble(input logic [51:0] current, input logic [51:0] previous);
        logic [25:0] serial;
        logic [51:0] payload;
        for (int b = 0; b < 4; b++) begin
            serial = {current[13*b +: 13], previous[13*b +: 13]};
            for (int i = 0; i < 13; i++)
                payload[13*b + i] = serial[13 + i] ^ serial[5 + i] ^ serial[2 + i] ^ serial[1 + i] ^ serial[i];
        end
        return payload;
    endfunction

    // Correction table and model checks
    //
    // The model must decode the specification's example frame (zero payload,
    // zero state) and agree with the frame package on random frames, with up
    // to two errors in every codeword.
    int model_checks = 0;

    task automatic model_error(input string what);
        kind_count[E_MODEL]++;
        errors++;
        $display("ERROR in the frame model: %s", what);
    endtask

    initial begin
        logic [14:0] pattern;
        logic [7:0]  syndrome;
        logic [51:0] value;
        logic [51:0] state;
        logic [119:0] frame;
        window_t     result;
        int          entries;
        int          model_seed;

        // Patterns of weight 0, 1 and 2, one per correctable syndrome
        entries = 0;
        for (int a = -1; a < 15; a++)
            for (int b = a; b < 15; b++) begin
                if (a < 0 && b >= 0)
                    continue;
                pattern = '0;
                if (a >= 0)
                    pattern[a] = 1'b1;
                if (b > a)
                    pattern[b] = 1'b1;
                syndrome = syndrome_of(pattern);
                if (fix_valid[syndrome])
                    model_error($sformatf("patterns %b and %b share syndrome %h", fix_pattern[syndrome], pattern, syndrome));
                fix_valid[syndrome]   = 1;
                fix_pattern[syndrome] = pattern;
                entries++;
            end
        if (entries != 121)
            model_error($sformatf("%0d correctable syndromes, 121 expected", entries));

        result = decode_window({60'hA00_0000_AAA0_A000, 60'h0});
        if (!result.correctable || result.corrected != 0 || result.header != HEADER_NIBBLE || result.scrambled != '0)
            model_error("the example frame of a zero payload does not decode");

        model_seed = 97;
        for (int n = 0; n < 200; n++) begin
            value = {$random(model_seed), $random(model_seed)};
            state = {$random(model_seed), $random(model_seed)};
            frame = frame_pkg::build_frame(value);
            for (int k = 0; k < 8; k++) begin
                int first;
                int second;
                first  = $unsigned($random(model_seed)) % 15;
                second = $unsigned($random(model_seed)) % 15;
                if (n % 3 != 0)
                    frame[60 * (k / 4) + 4 * first + k % 4] ^= 1'b1;
                if (n % 3 == 2 && second != first)
                    frame[60 * (k / 4) + 4 * second + k % 4] ^= 1'b1;
            end
            result = decode_window(frame);
            if (!result.correctable || result.header != HEADER_NIBBLE || result.scrambled != value)
                model_error($sformatf("frame %0d with up to two errors a codeword does not decode", n));
            if (descramble(value, state) != frame_pkg::descramble_payload(value, state))
                model_error($sformatf("descrambler differs from the frame package on frame %0d", n));
            model_checks++;
        end
    end

    // Core side
    //
    // One entry for every core edge after the configuration reset, holding
    // what the encoder sees at that edge. Slot k starts at edge 20k, because
    // the slots restart only with the configuration reset.
    bit          rst_at   [MAX_EDGES];
    bit          busy_at  [MAX_EDGES];
    logic [15:0] bx_at    [MAX_EDGES];
    int          epoch_at [MAX_EDGES];
    int          fast_at  [MAX_EDGES];
    int          slow_at  [MAX_EDGES];
    int          edge_index = -1;
    longint      first_edge_ns = 0;
    int          releases = 0;
    int          release_edge = 0;
    bit          rst_before = 1'b1;

    int          write_edge   [MAX_WRITES];
    int          write_epoch  [MAX_WRITES];
    int          write_offset [MAX_WRITES];
    int          write_first  [MAX_WRITES];
    logic [31:0] write_data   [MAX_WRITES];
    int          writes = 0;
    int          last_fast = -1;
    int          last_slow = -1;
    bit          write_hidden = 0;

    // Payloads the encoder announced most recently
    localparam int BUILT_KEPT = 64;
    logic [51:0] built_payload [BUILT_KEPT];
    logic        toggle_before = 1'b0;
    int          built_frames = 0;

    function automatic bit recently_built(input logic [51:0] payload);
        for (int i = 0; i < BUILT_KEPT && i < built_frames; i++)
            if (built_payload[(built_frames - 1 - i) % BUILT_KEPT] == payload)
                return 1;
        return 0;
    endfunction

    // FAST_CMD writes 0 to 21 cycles after a release, by offset and by the
    // distance from the release to the epoch's first slot start
    localparam int RELEASE_SPAN = 22;
    int release_landed [RELEASE_SPAN][SLOT_CYCLES];
    int release_frames [RELEASE_SPAN][SLOT_CYCLES];
    int readbacks = 0;

    // The state and tail plants act at one reset of the sweep, the tail
    // plant blanking the line for the frame built before it. The tail plant
    // also blanks the frame before reset PLANT_TAIL, which is asserted one
    // cycle after its slot start.
    localparam int PLANT_RESET = 43;
    localparam int PLANT_TAIL  = 56;
    longint        tail_start_ns = -1;

    // Core reset landings
    int core_resets = 0;
    int assert_edge = 0;
    int assert_section = 0;
    int sweep_landed [41][SLOT_CYCLES];
    int sixth_landed [SECTIONS][6];
    int run_pulses = 0;
    int short_resets = 0;

    // Line frame slot
    bit     offset_known = 0;
    longint offset_ns = 0;

    function automatic int sixth_of(input int at_edge);
        longint phase;
        phase = (longint'(CORE_PERIOD) * at_edge - offset_ns) % SLOT_NS;
        if (phase < 0)
            phase += SLOT_NS;
        return int'(phase / (SLOT_NS / 6));
    endfunction

    always @(posedge core_clk) begin
        if (!config_rst) begin
            edge_index++;
            if (edge_index == 0)
                first_edge_ns = $time;
            if (edge_index >= MAX_EDGES - 64)
                $fatal(1, "core edge record full");

            if (frame_toggle !== toggle_before) begin
                built_payload[built_frames % BUILT_KEPT] = descramble(scrambled, '0);
                built_frames++;
            end
            toggle_before = frame_toggle;

            if (!rst_before && core_rst) begin
                if (plant == "tail" && section == S_SWEEP
                    && (core_resets == PLANT_RESET || core_resets == PLANT_TAIL))
                    tail_start_ns = first_edge_ns + offset_ns
                                    + longint'(SLOT_NS) * (edge_index / SLOT_CYCLES);
                assert_edge    = edge_index;
                assert_section = section;
                core_resets++;
                last_reset      = $sformatf("core reset %0d (%s, slot phase %0d, sixth %0d)",
                                            core_resets, section_names[section], edge_index % SLOT_CYCLES,
                                            sixth_of(edge_index));
                last_assert_ns  = $time;
                last_release_ns = -1;
            end
            if (rst_before && !core_rst) begin
                releases++;
                release_edge = edge_index;
                if (releases > 1) begin
                    int length;
                    int phase;
                    length          = edge_index - assert_edge;
                    phase           = assert_edge % SLOT_CYCLES;
                    last_reset      = $sformatf("core reset %0d (%s, %0d cycles, slot phase %0d, sixth %0d)",
                                                core_resets, section_names[assert_section], length, phase,
                                                sixth_of(assert_edge));
                    last_release_ns = $time;
                    sixth_landed[assert_section][sixth_of(assert_edge)]++;
                    if (assert_section == S_SWEEP && length <= 40)
                        sweep_landed[length][phase]++;
                    if (assert_section == S_RUN && length >= 12 && length <= 16)
                        run_pulses++;
                    if (assert_section == S_SIXTHS && length >= 12 && length <= 16)
                        short_resets++;
                end
            end
            rst_before = core_rst;

            rst_at[edge_index]   = core_rst;
            busy_at[edge_index]  = busy;
            bx_at[edge_index]    = bx_count[15:0];
            epoch_at[edge_index] = releases;
            fast_at[edge_index]  = last_fast;
            slow_at[edge_index]  = last_slow;

            if (reg_write && !core_rst && reg_addr <= 2'd1 && !write_hidden) begin
                if (writes >= MAX_WRITES)
                    $fatal(1, "register write record full");
                write_edge[writes]   = edge_index;
                write_epoch[writes]  = releases;
                write_offset[writes] = edge_index - release_edge;
                write_first[writes]  = (SLOT_CYCLES - release_edge % SLOT_CYCLES) % SLOT_CYCLES;
                write_data[writes]   = reg_wdata;
                if (reg_addr == 2'd0)
                    last_fast = writes;
                else
                    last_slow = writes;
                if (reg_addr == 2'd0 && section == S_WRITE && write_offset[writes] < RELEASE_SPAN)
                    release_landed[write_offset[writes]][write_first[writes]]++;
                writes++;
            end
        end
    end

    // Expected frame of a slot
    bit          exp_built;
    bit          exp_tail;
    bit          exp_first;
    bit          exp_busy_either;
    bit          exp_fast_either;
    logic        exp_busy;
    logic        exp_fast;
    logic [3:0]  exp_code;
    logic [15:0] exp_target;
    logic [15:0] exp_crossing;
    logic [3:0]  exp_slow;
    int          exp_epoch;

    task automatic expect_slot(input int slot);
        int          n;
        int          w;
        int          nibble;
        logic [15:0] lead;

        n = SLOT_CYCLES * slot;
        exp_built   = !rst_at[n];
        exp_tail    = exp_built && rst_at[n + 1];
        exp_epoch   = epoch_at[n];
        exp_first   = slot == 0 || epoch_at[n - SLOT_CYCLES] != exp_epoch;

        // Busy, either value within two cycles of a change
        exp_busy        = busy_at[n];
        exp_busy_either = 0;
        for (int e = n - 1; e <= n + 2; e++)
            if (e > 0 && busy_at[e] != busy_at[e - 1])
                exp_busy_either = 1;

        exp_crossing = bx_at[n];

        // Fast command, the epoch's BX sync until a write replaces it
        w               = fast_at[n];
        exp_fast_either = 0;
        if (w >= 0 && write_epoch[w] == exp_epoch) begin
            exp_code   = write_data[w][19:16];
            exp_target = write_data[w][15:0];
        end else begin
            exp_code        = 4'd1;
            exp_target      = 16'(SYNC_CROSSING);
            exp_fast_either = exp_first;
        end
        lead     = exp_target - exp_crossing;
        exp_fast = exp_code != 4'd0 && !lead[15] && lead > 16'(CMD_LEAD);
        if (exp_code != 4'd0 && (lead == 16'(CMD_LEAD) || lead == 16'(CMD_LEAD + 1)))
            exp_fast_either = 1;

        // Slow word, one nibble a slot from the slot after the write
        w        = slow_at[n];
        exp_slow = 4'd0;
        if (w >= 0 && write_epoch[w] == exp_epoch) begin
            nibble = (n - (write_edge[w] / SLOT_CYCLES + 1) * SLOT_CYCLES) / SLOT_CYCLES;
            if (nibble < 8)
                exp_slow = write_data[w][28 - 4 * nibble +: 4];
        end
    endtask

    // Messages
    //
    // choose() takes an if, because Icarus returns an empty string from a
    // ternary of strings.
    function automatic string choose(input bit condition, input string when_true, input string when_false);
        if (condition)
            return when_true;
        return when_false;
    endfunction

    task automatic report(input int kind, input string what, input longint start_ns, input int slot,
                          input bit decoded, input logic [3:0] header, input bit parity_ok,
                          input logic [51:0] payload, input bit expected);
        string codewords;
        string busy_either;
        string fast_either;
        string first_slot;
        codewords   = "bad";
        busy_either = "";
        fast_either = "";
        first_slot  = "";
        if (parity_ok)
            codewords = "valid";
        if (exp_busy_either)
            busy_either = " or not";
        if (exp_fast_either)
            fast_either = " or not";
        if (exp_first)
            first_slot = ", first slot of the epoch";

        kind_count[kind]++;
        errors++;
        $display("ERROR after %s: %s", last_reset, what);
        if (start_ns >= 0)
            $display("      frame of slot %0d starting at %0d ns, %0d ns after the assertion, %0d ns after the release",
                     slot, start_ns, start_ns - last_assert_ns,
                     last_release_ns < 0 ? -1 : start_ns - last_release_ns);
        if (decoded)
            $display("      decoded header %b, codewords %s, busy %b, fast %b code %0d target %0d, crossing %0d, slow %h, reserved %h",
                     header, codewords, payload[47], payload[46], payload[45:42], payload[41:26],
                     payload[15:0], payload[51:48], payload[25:16]);
        if (expected)
            $display("      built busy %b%s, fast %b%s code %0d target %0d, crossing %0d, slow %h, epoch %0d%s",
                     exp_busy, busy_either, exp_fast, fast_either, exp_code, exp_target, exp_crossing,
                     exp_slow, exp_epoch, first_slot);
    endtask

    // Line receiver
    //
    // Like a hybrid, the receiver follows the frame grid, zero frames
    // included. It places the grid afresh at the first nonzero nibble after
    // the line has gone low for a lane reset, and searches for a header and
    // eight valid codewords after a frame without a header. Every frame on
    // the grid must be a whole frame or a zero frame, and is decoded against
    // the 120 bits before it on the line.
    logic [239:0] history = '0;
    longint       lane_cycle = -1;
    bit           locked = 0;
    longint       grid = 0;
    bit           relearn_pending = 1;
    bit           relearn = 0;
    longint       old_grid = -1;
    longint       old_grid_until = -1;
    bit           lane_zone = 0;
    longint       lane_zone_start = 0;
    int           steady_frames = 0;
    bit           unknown_reported = 0;

    int frames = 0;
    int zero_frames = 0;
    int reset_zero_frames = 0;
    int lane_zero_frames = 0;
    int dropped = 0;
    int header_frames = 0;
    int unchecked_frames = 0;
    int first_frames = 0;
    int lane_first_frames = 0;
    int busy_either_frames = 0;
    int fast_frames = 0;
    int sync_frames = 0;
    int slow_frames = 0;
    int grid_moves = 0;
    int long_write_sync_frames = 0;
    int long_write_frames = 0;

    int          last_epoch = 0;
    int          last_slot = -1;
    bit          have_crossing = 0;
    logic [15:0] last_crossing = '0;

    // Lane reset being checked
    //
    // onset is the first lane edge that samples stop, stop_release the first
    // that samples its release. The frame holding the nibble after the onset
    // goes out whole, and the line is low from the nibble after that frame,
    // or from the second nibble after the onset on a line already low, until
    // the release. The configuration counts as a stop from before the first
    // edge, whose first nibble may still be unknown.
    int     lane_resets = 0;
    bit     stop_before = 1'b1;
    longint onset = -1;
    longint stop_release = -1;
    int     onset_phase = -1;
    bit     onset_in_frame = 0;
    longint frame_end = -1;
    longint low_from = 1;
    bit     low_reported = 0;
    int     low_checked = 0;
    bit     check_resume = 0;
    bit     awaiting_resume = 0;
    longint resume_from = 0;
    int     resume_min = 1 << 30;
    int     resume_max = 0;
    int     resumes = 0;
    int     frames_in_progress = 0;
    int     frames_finished = 0;
    int     low_onsets = 0;
    int     lane_landed [61][FRAME_CYCLES];
    int     section_stops [SECTIONS];
    int     section_in_frame [SECTIONS];

    // Pad reset expected
    //
    // The serializer's own reset is set by the edge that presents the last
    // nibble of the frame in progress (frame_end - 1), or by the onset on a
    // low line, and cleared by the first edge from frame_end that samples
    // stop low. phy_rst follows it two lane cycles later, so it is sampled
    // high from frame_end + 2 to the later of frame_end and the release,
    // plus 2. A stop that comes before the last window has closed keeps that
    // window as well. Configuration is a window from the first edge.
    longint phy_from = 0;
    longint phy_last_from = -1;
    longint phy_last_until = -1;
    bit     phy_reported = 0;
    logic   phy_before = 1'b1;
    longint phy_high_since = 0;
    longint phy_last_expected = -1;
    int     phy_high_checked = 0;
    int     phy_low_checked = 0;
    int     phy_windows = 0;
    int     phy_joined = 0;
    int     phy_shortest = 1 << 30;
    int     clock_stops = 0;
    int     clock_stop_checked = 0;
    bit     clock_stop_reported = 0;
    int     restart_first_frames = 0;
    int     restart_margin = 1 << 30;

    // Hybrid's decode of the windows on the grid and on a grid just left
    int hybrid_windows = 0;
    int hybrid_old_windows = 0;
    int hybrid_zero = 0;
    int hybrid_marked = 0;
    int hybrid_good = 0;
    int hybrid_after_zero = 0;
    int hybrid_corrected = 0;
    int hybrid_near_reset = 0;

    function automatic bit exact_frame(input logic [119:0] frame);
        window_t result;
        result = decode_window(frame);
        return result.correctable && result.corrected == 0 && result.header == HEADER_NIBBLE;
    endfunction

    function automatic int trailing_zero_nibbles(input logic [119:0] frame);
        int count;
        count = 0;
        while (count < FRAME_CYCLES && frame[4 * count +: 4] == 4'd0)
            count++;
        return count;
    endfunction

    task automatic check_frame(input logic [119:0] frame, input logic [119:0] preceding,
                               input longint start_ns, input longint start_cycle);
        window_t      current;
        window_t      earlier;
        logic [51:0]  state;
        logic [51:0]  payload;
        logic [3:0]   header;
        logic [15:0]  crossing;
        longint       relative;
        int           slot;
        int           n;
        bit           parity_ok;
        bit           first;
        string        fields;
        string        which;
        int           w;
        bit           release_write;
        logic [20:0]  command;
        string        landing;

        frames++;
        if ($isunknown(frame)) begin
            report(E_OTHER, "unknown bits on the line", start_ns, -1, 0, 0, 0, 0, 0);
            return;
        end

        current   = decode_window(frame);
        earlier   = decode_window(preceding);
        parity_ok = current.correctable && current.corrected == 0;
        header    = frame[119:116];
        state     = preceding == '0 ? '0 : earlier.scrambled;
        payload  = descramble(current.scrambled, state);
        crossing = payload[15:0];

        // Frame slot, learnt from the first frame's crossing
        if (!offset_known) begin
            if (header != HEADER_NIBBLE || !parity_ok || preceding != '0) begin
                report(E_OTHER, "first frame on the line is not a frame after a zero frame", start_ns,
                       -1, 1, header, parity_ok, payload, 0);
                locked = 0;
                return;
            end
            for (int k = 0; SLOT_CYCLES * k <= edge_index && !offset_known; k++)
                if (bx_at[SLOT_CYCLES * k] == crossing && epoch_at[SLOT_CYCLES * k] == 1) begin
                    offset_ns    = start_ns - first_edge_ns - longint'(SLOT_NS) * k;
                    offset_known = 1;
                end
            if (!offset_known)
                $fatal(1, "first frame carries crossing %0d, which no slot started with", crossing);
            $display("frame slots start on the line %0d ns after the encoder's", offset_ns);
        end
        relative = start_ns - first_edge_ns - offset_ns;
        if (relative % SLOT_NS != 0) begin
            // Placed afresh after a lane reset, moved otherwise
            slot = int'((relative + SLOT_NS / 2) / SLOT_NS);
            if (!relearn)
                report(E_MOVED, $sformatf("frame boundary moved by %0d ns", relative - longint'(SLOT_NS) * slot),
                       start_ns, slot, 1, header, parity_ok, payload, 0);
            offset_ns = start_ns - first_edge_ns - longint'(SLOT_NS) * slot;
        end
        relearn = 0;
        slot    = int'((start_ns - first_edge_ns - offset_ns) / SLOT_NS);
        n       = SLOT_CYCLES * slot;
        // A moved frame can map to a slot whose start is not yet recorded
        while (n + 2 > edge_index) begin
            slot--;
            n = SLOT_CYCLES * slot;
        end
        if (n < 0)
            $fatal(1, "frame at %0d ns maps to slot %0d, before the configuration reset", start_ns, slot);
        expect_slot(slot);

        // Zero frame
        if (frame == '0) begin
            zero_frames++;
            if (lane_zone && start_cycle >= lane_zone_start) begin
                lane_zero_frames++;
            end else if (!exp_built) begin
                reset_zero_frames++;
            end else if (onset >= 0 && onset + 1 >= start_cycle && onset + 1 < start_cycle + FRAME_CYCLES) begin
                report(E_CUT, "frame in progress at the lane reset's onset replaced by zeros", start_ns, slot,
                       0, 0, 0, 0, 1);
            end else if (exp_tail) begin
                dropped++;
                report(E_NOT_SENT, "frame built before the core reset did not go out", start_ns, slot,
                       0, 0, 0, 0, 1);
            end else begin
                bit reset_after;
                reset_after = 0;
                for (int e = n + 1; e <= edge_index; e++)
                    if (rst_at[e])
                        reset_after = 1;
                if (reset_after)
                    report(E_NOT_SENT, "frame built before the core reset did not go out", start_ns, slot,
                           0, 0, 0, 0, 1);
                else
                    report(E_ZERO, "zero frame outside a reset's slots", start_ns, slot, 0, 0, 0, 0, 1);
            end
            return;
        end

        if (header != HEADER_NIBBLE) begin
            report(E_NO_HEADER, "nonzero frame without a header at the frame boundary", start_ns, slot,
                   1, header, parity_ok, payload, 1);
            locked = 0;
            return;
        end
        if (!parity_ok) begin
            report(E_CUT, $sformatf("frame cut short or damaged: %0d of 8 codewords with a nonzero syndrome, last %0d nibbles zero, %s by a hybrid",
                                    current.nonzero_syndromes, trailing_zero_nibbles(frame),
                                    choose(current.correctable, "decodable", "marked")),
                   start_ns, slot, 1, header, parity_ok, payload, 1);
            have_crossing = 0;
            last_slot     = slot;
            return;
        end
        header_frames++;
        steady_frames++;
        if (lane_zone) begin
            lane_zone = 0;
            lane_first_frames++;
            if (section == S_RESTART)
                restart_first_frames++;
        end

        // Only a frame after a whole frame or a zero frame must decode
        if (preceding != '0 && !exact_frame(preceding)) begin
            unchecked_frames++;
            have_crossing = 0;
            last_slot     = slot;
            last_epoch    = exp_epoch;
            return;
        end

        if (!exp_built)
            report(E_IN_RESET, "frame with a header in a slot that the core reset left without a frame",
                   start_ns, slot, 1, header, parity_ok, payload, 1);

        // FAST_CMD written after the release, in every frame built after the write
        w             = fast_at[n];
        release_write = exp_built && w >= 0 && write_epoch[w] == exp_epoch && write_offset[w] < RELEASE_SPAN;
        if (release_write) begin
            release_frames[write_offset[w]][write_first[w]]++;
            command = exp_fast ? {1'b1, exp_code, exp_target} : 21'd0;
            if (write_offset[w] < write_first[w])
                landing = $sformatf("%0d cycles before the epoch's first slot start",
                                    write_first[w] - write_offset[w]);
            else if (write_offset[w] == write_first[w])
                landing = "at the epoch's first slot start";
            else
                landing = $sformatf("%0d cycles after the epoch's first slot start",
                                    write_offset[w] - write_first[w]);
            if (payload[46:26] != command && !(exp_fast_either && payload[46:26] == '0)) begin
                if (payload[46] && payload[45:42] == 4'd1 && payload[41:26] == 16'(SYNC_CROSSING))
                    report(E_SYNC_OVER, $sformatf("automatic BX sync sent after FAST_CMD code %0d written %0d cycles after the release, %s",
                                                  exp_code, write_offset[w], landing),
                           start_ns, slot, 1, header, parity_ok, payload, 1);
                else
                    report(E_CMD_LOST, $sformatf("FAST_CMD code %0d written %0d cycles after the release, %s, missing from the frame",
                                                 exp_code, write_offset[w], landing),
                           start_ns, slot, 1, header, parity_ok, payload, 1);
            end
        end

        first = exp_epoch != last_epoch;
        fields = "";
        if (payload[47] != exp_busy && !exp_busy_either)
            fields = {fields, " busy"};
        if (exp_busy_either)
            busy_either_frames++;
        if (!release_write
            && ((payload[46] != exp_fast && !exp_fast_either)
                || (payload[46] && (payload[45:42] != exp_code || payload[41:26] != exp_target)
                    && !(exp_fast_either && payload[45:42] == 4'd1 && payload[41:26] == 16'(SYNC_CROSSING)))))
            fields = {fields, " fast"};
        if (crossing != exp_crossing)
            fields = {fields, " crossing"};
        if (payload[51:48] != exp_slow)
            fields = {fields, " slow"};
        if (payload[25:16] != '0)
            fields = {fields, " reserved"};
        which = "frame";
        if (first)
            which = "first frame after the release";
        if (fields != "")
            report(E_CONTENT, $sformatf("%s decodes to content the encoder did not build (%s )", which, fields),
                   start_ns, slot, 1, header, parity_ok, payload, 1);

        if (first) begin
            first_frames++;
            if (crossing > 16'd9)
                report(E_FIRST, $sformatf("first frame after the release carries crossing %0d, outside 0 to 9",
                                          crossing), start_ns, slot, 1, header, parity_ok, payload, 1);
        end else if (have_crossing && crossing != last_crossing + 16'(10 * (slot - last_slot))) begin
            report(E_STEP, $sformatf("crossing %0d does not step by 10 a slot from %0d, %0d slots before",
                                     crossing, last_crossing, slot - last_slot),
                   start_ns, slot, 1, header, parity_ok, payload, 1);
        end

        if (payload[46] && payload[45:42] == 4'd1 && payload[41:26] == 16'(SYNC_CROSSING))
            sync_frames++;
        else if (payload[46])
            fast_frames++;
        if (payload[51:48] != 4'd0)
            slow_frames++;
        if (section == S_HELD) begin
            long_write_frames++;
            if (payload[46] && payload[45:42] == 4'd1)
                long_write_sync_frames++;
        end

        last_epoch    = exp_epoch;
        last_slot     = slot;
        last_crossing = crossing;
        have_crossing = 1;
    endtask

    // A hybrid takes a frame as good when every codeword is within two
    // errors of a codeword, the corrected header is 1010 and the frame
    // before it was such a frame or a zero frame. Every good frame must
    // descramble to one of the last 64 payloads the encoder built.
    task automatic hybrid_check(input bit on_old_grid);
        window_t     current;
        window_t     preceding;
        logic [51:0] payload;
        longint      start;

        current   = decode_window(history[119:0]);
        preceding = decode_window(history[239:120]);
        start     = lane_cycle - (FRAME_CYCLES - 1);
        hybrid_windows++;
        if (on_old_grid)
            hybrid_old_windows++;
        if (onset >= 0 && start - onset < 6 * FRAME_CYCLES)
            hybrid_near_reset++;
        if (current.zero) begin
            hybrid_zero++;
            return;
        end
        if (!current.correctable || current.header != HEADER_NIBBLE
            || !(preceding.zero || (preceding.correctable && preceding.header == HEADER_NIBBLE))) begin
            hybrid_marked++;
            return;
        end
        hybrid_good++;
        if (preceding.zero)
            hybrid_after_zero++;
        if (current.corrected != 0)
            hybrid_corrected++;
        payload = descramble(current.scrambled, preceding.zero ? '0 : preceding.scrambled);
        if (!recently_built(payload)) begin
            kind_count[E_HYBRID]++;
            errors++;
            $display("ERROR after %s: good frame decodes to a payload the encoder did not build lately",
                     last_reset);
            $display("      window on the %s grid from lane cycle %0d (%0d ns), %0d lane cycles from the last lane reset's onset, frame before it %s",
                     choose(on_old_grid, "old", "frame"), start, $time - 29 * LANE_PERIOD, start - onset,
                     choose(preceding.zero, "zero", "good"));
            $display("      %0d codewords corrected (%0d bits), last %0d nibbles zero, busy %b, fast %b code %0d target %0d, crossing %0d, slow %h, reserved %h",
                     current.corrected, current.flips, trailing_zero_nibbles(history[119:0]),
                     payload[47], payload[46], payload[45:42], payload[41:26], payload[15:0],
                     payload[51:48], payload[25:16]);
        end
    endtask

    // Planted line fault
    localparam int PLANT_LANE = 3;

    always @(posedge sclk) begin
        logic [3:0] bits;
        bit         stop_now;
        longint     frame_start;
        longint     low_until;
        longint     phy_until;
        bit         phy_expected;

        bits = tx_bits;
        if (tail_start_ns >= 0 && $time >= tail_start_ns && $time < tail_start_ns + SLOT_NS)
            bits = 4'd0;
        lane_cycle++;
        if (plant == "lane" && lane_resets == PLANT_LANE + 1 && lane_cycle == low_from)
            bits = bits | HEADER_NIBBLE;
        history  = {history[235:0], bits};
        stop_now = lane_stop;

        // The serializer's reset starts set, so its first edge clears the
        // output, and phy_rst covers the nibble before it.
        if ($isunknown(bits) && lane_cycle > 0 && !unknown_reported) begin
            report(E_OTHER, $sformatf("unknown bits on the line at lane cycle %0d", lane_cycle),
                   -1, -1, 0, 0, 0, 0, 0);
            unknown_reported = 1;
        end

        // Frame grid, placed afresh by the first nibble after a lane reset
        if (relearn_pending && bits != 4'd0) begin
            if (locked && (lane_cycle - grid) % FRAME_CYCLES != 0) begin
                old_grid       = grid;
                old_grid_until = lane_cycle + 4 * FRAME_CYCLES;
                grid_moves++;
            end
            locked          = 1;
            grid            = lane_cycle;
            relearn_pending = 0;
            relearn         = 1;
        end
        if (locked) begin
            if ((lane_cycle - grid) % FRAME_CYCLES == FRAME_CYCLES - 1)
                check_frame(history[119:0], history[239:120], $time - 29 * LANE_PERIOD, lane_cycle - 29);
        end else if (!relearn_pending && history[119:116] == HEADER_NIBBLE && exact_frame(history[119:0])) begin
            locked = 1;
            grid   = lane_cycle - (FRAME_CYCLES - 1);
            check_frame(history[119:0], history[239:120], $time - 29 * LANE_PERIOD, lane_cycle - 29);
        end

        // Line low from the end of that frame until the release
        if (low_from >= 0 && lane_cycle >= low_from) begin
            low_until = stop_release < 0 ? lane_cycle : (stop_release + 1 > low_from ? stop_release + 1 : low_from);
            if (lane_cycle == low_from) begin
                if (!lane_zone) begin
                    lane_zone       = 1;
                    lane_zone_start = low_from;
                end
                relearn_pending = 1;
            end
            if (lane_cycle <= low_until) begin
                low_checked++;
                if (bits !== 4'd0 && !low_reported) begin
                    if (lane_resets == 0)
                        report(E_LANE_LINE, $sformatf("line not low from configuration to the release of stop, nibble %b at lane cycle %0d, release %s",
                                                      bits, lane_cycle,
                                                      choose(stop_release < 0, "not yet",
                                                             $sformatf("at lane cycle %0d", stop_release))),
                               -1, -1, 0, 0, 0, 0, 0);
                    else
                        report(E_LANE_LINE, $sformatf("line not low after the frame in progress at a lane reset, nibble %b %0d lane cycles after the onset, %0d after the frame's end, release %s",
                                                      bits, lane_cycle - onset, lane_cycle - frame_end,
                                                      choose(stop_release < 0, "not yet",
                                                             $sformatf("%0d lane cycles after the onset", stop_release - onset))),
                               -1, -1, 0, 0, 0, 0, 0);
                    low_reported = 1;
                end
            end
            if (stop_release >= 0 && lane_cycle == low_until) begin
                awaiting_resume = check_resume;
                resume_from     = lane_cycle;
            end
        end

        // Frame in progress at the onset, known once the nibble after it is out
        if (onset >= 0 && lane_cycle == onset + 1) begin
            frame_start    = lane_cycle;
            onset_phase    = -1;
            onset_in_frame = 0;
            if (locked) begin
                onset_phase    = int'((lane_cycle - grid) % FRAME_CYCLES);
                frame_start    = lane_cycle - onset_phase;
                onset_in_frame = history[4 * int'(lane_cycle - frame_start) +: 4] != 4'd0;
            end
            frame_end = onset_in_frame ? frame_start + FRAME_CYCLES - 1 : lane_cycle;
            low_from  = frame_end + 1;
            phy_from  = frame_end + 2;
            if (onset_in_frame) begin
                frames_in_progress++;
                section_in_frame[section]++;
            end else begin
                low_onsets++;
            end
            last_reset = $sformatf("lane reset %0d (%s, frame phase %0d, %s)", lane_resets,
                                   section_names[section], onset_phase,
                                   choose(onset_in_frame, "frame in progress", "line low"));
        end
        if (onset_in_frame && lane_cycle == frame_end && lane_cycle > onset && exact_frame(history[119:0]))
            frames_finished++;

        // Lane reset edges, as the serializer samples them
        if (stop_now && !stop_before) begin
            if (phy_from >= 0 && stop_release >= 0) begin
                phy_last_from  = phy_from;
                phy_last_until = (frame_end > stop_release ? frame_end : stop_release) + 2;
                if (lane_cycle <= phy_last_until)
                    phy_joined++;
            end
            phy_from        = -1;
            phy_reported    = 0;
            lane_resets++;
            onset           = lane_cycle;
            stop_release    = -1;
            low_from        = -1;
            low_reported    = 0;
            awaiting_resume = 0;
            steady_frames   = 0;
            section_stops[section]++;
            last_reset      = $sformatf("lane reset %0d (%s)", lane_resets, section_names[section]);
            last_assert_ns  = $time;
            last_release_ns = -1;
        end
        if (!stop_now && stop_before && lane_resets == 0)
            stop_release = lane_cycle;
        if (!stop_now && stop_before && lane_resets > 0) begin
            int length;
            stop_release    = lane_cycle;
            length          = int'(lane_cycle - onset);
            last_reset      = $sformatf("lane reset %0d (%s, %0d lane cycles, frame phase %0d, %s)",
                                        lane_resets, section_names[section], length, onset_phase,
                                        choose(onset_in_frame, "frame in progress", "line low"));
            last_release_ns = $time;
            if (section == S_LANE && length <= 60 && onset_in_frame && onset_phase >= 0)
                lane_landed[length][onset_phase]++;
        end
        stop_before = stop_now;

        // Pad reset against the serializer's own reset, two cycles later
        phy_until    = stop_release < 0 ? lane_cycle : (frame_end > stop_release ? frame_end : stop_release) + 2;
        phy_expected = (phy_from >= 0 && lane_cycle >= phy_from && lane_cycle <= phy_until)
                       || (lane_cycle >= phy_last_from && lane_cycle <= phy_last_until);
        if (phy_expected)
            phy_high_checked++;
        else
            phy_low_checked++;
        if (phy_from >= 0 && stop_release >= 0 && lane_cycle == phy_until) begin
            phy_windows++;
            if (phy_until - phy_from + 1 < phy_shortest)
                phy_shortest = int'(phy_until - phy_from + 1);
        end
        if (phy_rst === 1'b1 && phy_before !== 1'b1)
            phy_high_since = lane_cycle;
        if (phy_rst !== phy_expected && !phy_reported) begin
            phy_reported = 1;
            if (phy_rst === 1'b1 && phy_last_expected >= 0 && phy_high_since <= phy_last_expected)
                report(E_PHY, $sformatf("phy_rst still high at lane cycle %0d, %0d lane cycles after its release was due, stop %s",
                                        lane_cycle, lane_cycle - phy_last_expected,
                                        choose(stop_release < 0, "asserted again",
                                               $sformatf("released %0d lane cycles before", lane_cycle - stop_release))),
                       -1, -1, 0, 0, 0, 0, 0);
            else if (phy_rst === 1'b1 && lane_resets > 0 && onset >= 0 && (phy_from < 0 || lane_cycle < phy_from))
                report(E_PHY_EARLY, $sformatf("phy_rst asserted %0d lane cycles after the onset, %s",
                                              lane_cycle - onset,
                                              choose(phy_from < 0, "before the frame in progress is known",
                                                     choose(!onset_in_frame, "on a low line, three expected",
                                                            choose(lane_cycle <= frame_end,
                                                                   $sformatf("%0d before the last nibble of the frame in progress",
                                                                             frame_end - lane_cycle),
                                                                   $sformatf("%0d after the last nibble of the frame in progress, two expected",
                                                                             lane_cycle - frame_end))))),
                       -1, -1, 0, 0, 0, 0, 0);
            else if (phy_rst === 1'b1)
                report(E_PHY_EARLY, $sformatf("phy_rst asserted at lane cycle %0d outside a lane reset", lane_cycle),
                       -1, -1, 0, 0, 0, 0, 0);
            else
                report(E_PHY, $sformatf("phy_rst %b at lane cycle %0d, %s, stop %s",
                                        phy_rst, lane_cycle,
                                        choose(lane_resets == 0, "configuration",
                                               $sformatf("%0d lane cycles after the frame in progress ended", lane_cycle - frame_end)),
                                        choose(stop_release < 0, "asserted",
                                               $sformatf("released %0d lane cycles before", lane_cycle - stop_release))),
                       -1, -1, 0, 0, 0, 0, 0);
        end
        if (phy_expected)
            phy_last_expected = lane_cycle;
        phy_before = phy_rst;

        // The lane clock stops only with the pad in reset
        if (!lane_clock_on) begin
            clock_stop_checked++;
            if (phy_rst !== 1'b1 && !clock_stop_reported) begin
                report(E_PHY_CLOCK, $sformatf("lane clock stopped with phy_rst %b, %0d lane cycles after the onset, %s",
                                              phy_rst, lane_cycle - onset,
                                              choose(lane_cycle <= frame_end,
                                                     $sformatf("%0d before the frame in progress ends", frame_end - lane_cycle),
                                                     $sformatf("%0d after the frame in progress ended", lane_cycle - frame_end))),
                       -1, -1, 0, 0, 0, 0, 0);
                clock_stop_reported = 1;
            end
        end

        // Next frame after the end of the lane reset
        if (awaiting_resume && lane_cycle > resume_from) begin
            if (bits != 4'd0) begin
                resumes++;
                if (lane_cycle - resume_from < resume_min)
                    resume_min = int'(lane_cycle - resume_from);
                if (lane_cycle - resume_from > resume_max)
                    resume_max = int'(lane_cycle - resume_from);
                awaiting_resume = 0;
            end else if (lane_cycle - resume_from > RESUME_LIMIT) begin
                report(E_RESUME, $sformatf("no frame within %0d lane cycles after the end of a lane reset",
                                           RESUME_LIMIT), -1, -1, 0, 0, 0, 0, 0);
                awaiting_resume = 0;
            end
        end

        // Hybrid decode on the grid and on a grid just left
        if (locked && lane_cycle >= 2 * FRAME_CYCLES && (lane_cycle - grid) % FRAME_CYCLES == FRAME_CYCLES - 1)
            hybrid_check(0);
        if (old_grid >= 0 && lane_cycle <= old_grid_until && (lane_cycle - old_grid) % FRAME_CYCLES == FRAME_CYCLES - 1
            && (!locked || (lane_cycle - grid) % FRAME_CYCLES != FRAME_CYCLES - 1))
            hybrid_check(1);
    end

    // Stimulus
    //
    // Inputs change on the falling edges, so every rising edge samples them
    // cleanly. A reset set after core edge e is first seen at edge e + 1.
    int seed = 20260;

    task automatic wait_slots(input int slots, input int spread);
        repeat (SLOT_CYCLES * slots + (spread > 0 ? $unsigned($random(seed)) % spread : 0))
            @(negedge core_clk);
    endtask

    task automatic core_reset(input int length, input int phase);
        do @(negedge core_clk); while ((edge_index + 1) % SLOT_CYCLES != phase);
        core_rst = 1'b1;
        repeat (length) @(negedge core_clk);
        core_rst = 1'b0;
    endtask

    // Two whole frames on the line since the last lane reset
    localparam int STEADY_LIMIT = 200 * FRAME_CYCLES;

    task automatic wait_steady();
        int waited;
        waited = 0;
        while (lane_zone || steady_frames < 2 || !locked || relearn_pending) begin
            @(negedge sclk);
            if (++waited > STEADY_LIMIT)
                $fatal(1, "no two whole frames on the line %0d lane cycles after %s", STEADY_LIMIT, last_reset);
        end
    endtask

    // Lane reset whose onset edge samples stop with the given nibble of the
    // frame next on the line
    task automatic lane_reset(input int length, input int phase);
        do @(negedge sclk); while (!locked || (lane_cycle + 2 - grid) % FRAME_CYCLES != phase);
        lane_stop = 1'b1;
        repeat (length) @(negedge sclk);
        lane_stop = 1'b0;
    endtask

    // Register writes land in the middle of a slot
    task automatic write_register(input logic [1:0] address, input logic [31:0] value);
        do @(negedge core_clk); while ((edge_index + 1) % SLOT_CYCLES != SLOT_CYCLES / 2);
        reg_write = 1'b1;
        reg_addr  = address;
        reg_wdata = value;
        @(negedge core_clk);
        reg_write = 1'b0;
    endtask

    int command_choice = 0;

    // FAST_CMD with its strobe at one given core edge
    task automatic write_fast_at(input int at_edge, input logic [31:0] value, input bit hidden);
        while (edge_index + 1 < at_edge)
            @(negedge core_clk);
        if (edge_index + 1 != at_edge)
            $fatal(1, "FAST_CMD write planned for core edge %0d, now past it", at_edge);
        write_hidden = hidden;
        reg_write    = 1'b1;
        reg_addr     = 2'd0;
        reg_wdata    = value;
        @(negedge core_clk);
        reg_write    = 1'b0;
        write_hidden = 1'b0;
    endtask

    // The sync plant adds an unrecorded write of BX sync for crossing 2,048
    // at the first slot start after one early write. The pair then sends
    // what an encoder that arms the sync over the written command would.
    localparam int PLANT_WRITE = 5;
    int release_zero_codes = 0;

    task automatic write_commands();
        logic [15:0] now;
        now = bx_count[15:0];
        case (command_choice % 5)
            0: write_register(2'd0, {12'd0, 4'd3, now + 16'd150});
            1: write_register(2'd0, {12'd0, 4'd2, now + 16'd65});
            2: write_register(2'd0, {12'd0, 4'd0, 16'd0});
            3: write_register(2'd0, {12'd0, 4'd1, now + 16'd900});
            default: write_register(2'd0, {12'd0, 4'd3, now + 16'd30});
        endcase
        command_choice++;
        write_register(2'd1, $random(seed));
    endtask

    // Clock restart as the reset sequencer makes it: stop and the core
    // reset for the drain with the lane clock running, the lane clock stopped
    // for gap_ns, then running again with stop held, and the release. The
    // drain plant stops the clock SHORT_DRAIN lane cycles after the onset.
    task automatic clock_restart(input int phase, input int drain, input int gap_ns, input int start);
        do @(negedge sclk); while (!locked || (lane_cycle + 2 - grid) % FRAME_CYCLES != phase);
        lane_stop = 1'b1;
        core_rst  = 1'b1;
        repeat (plant == "drain" ? SHORT_DRAIN : drain) @(negedge sclk);
        clock_stops++;
        clock_stop_reported = 0;
        if (phy_from >= 0 && lane_cycle - phy_from + 1 < restart_margin)
            restart_margin = int'(lane_cycle - phy_from + 1);
        lane_clock_on       = 1'b0;
        repeat (gap_ns / LANE_PERIOD) @(negedge sclk);
        lane_clock_on = 1'b1;
        repeat (start) @(negedge sclk);
        lane_stop = 1'b0;
        @(negedge core_clk);
        core_rst = 1'b0;
    endtask

    // Busy changes now and then
    initial begin
        int busy_seed;
        busy_seed = 4711;
        wait (!config_rst);
        forever begin
            repeat (30 + $unsigned($random(busy_seed)) % 400) @(negedge core_clk);
            busy = !busy;
        end
    end

    initial begin
        int sweep_resets;
        int lane_sweep;
        int phase;
        int chosen;
        int swept;
        int release_resets;
        int sixth_total [6];
        int release_before;
        int release_at_start;
        int release_after;
        int release_checked;
        int lane_swept;
        bit full;

        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        quick       = $test$plusargs("quick");
        full        = plant == "" && !quick;
        plant_slots = plant == "slots";
        foreach (kind_count[k])
            kind_count[k] = 0;
        sweep_resets = full ? 800 : (quick ? 20 : 60);
        lane_sweep   = full ? 60 * FRAME_CYCLES : (quick ? FRAME_CYCLES : (plant == "cut" ? 150 : (plant == "phy" ? 30 : PLANT_LANE + 2)));

        // Start-up, with stop asserted from configuration, and one lane
        // reset before the first frame
        repeat (7) @(negedge sclk);
        lane_stop = 1'b0;
        repeat (3) @(negedge sclk);
        lane_stop = 1'b1;
        repeat (12) @(negedge sclk);
        lane_stop = 1'b0;
        repeat (10) @(negedge core_clk);
        core_rst   = 1'b0;
        config_rst = 1'b0;
        wait_slots(8, 0);
        if (!offset_known)
            $fatal(1, "no frame after the start-up");

        // Every length at every slot phase, lengths 1 to 40 cycles
        if (full || quick || plant == "state" || plant == "slots" || plant == "tail") begin
            section = S_SWEEP;
            for (int i = 0; i < sweep_resets; i++) begin
                int length;
                length = i / SLOT_CYCLES + 1;
                phase  = (7 * (i % SLOT_CYCLES) + 3 * length) % SLOT_CYCLES;
                if (plant == "state" && i == PLANT_RESET) begin
                    core_reset(3, 11);
                    do @(negedge core_clk); while (edge_index % SLOT_CYCLES != 0);
                    scrambled_mask = 52'h0_8000_0000_0003;
                    repeat (SLOT_CYCLES - 1) @(negedge core_clk);
                    scrambled_mask = '0;
                end else begin
                    core_reset(length, phase);
                end
                if (i % 50 == 49) begin
                    wait_slots(2, 0);
                    write_commands();
                    wait_slots(25, 20);
                end else if (i % 10 == 4) begin
                    wait_slots(2, 0);
                    write_commands();
                    wait_slots(3, 20);
                end else begin
                    wait_slots(3, 20);
                end
            end
        end

        if (full) begin
            // A run of pulses such as CONTROL = 0x3 then 0x1 makes
            section = S_RUN;
            for (int i = 0; i < 17; i++) begin
                core_reset(13 + i % 3, (5 + 7 * i) % SLOT_CYCLES);
                wait_slots(2, 0);
            end
            wait_slots(4, 0);

            // Two short resets in each sixth of the line's frame slot
            section = S_SIXTHS;
            for (int s = 0; s < 6; s++) begin
                chosen = 0;
                for (int p = 0; p < SLOT_CYCLES && chosen < 2; p++)
                    if (sixth_of(p) == s) begin
                        core_reset(13 + chosen, p);
                        wait_slots(4, 10);
                        chosen++;
                    end
            end
        end

        // Lane resets of 1 to 60 lane cycles at every nibble of the frame in
        // progress, each length once at every phase
        if (full || quick || plant == "lane" || plant == "cut" || plant == "phy") begin
            section      = S_LANE;
            check_resume = 1;
            for (int i = 0; i < lane_sweep; i++) begin
                int length;
                length = quick ? 1 + (13 * i) % 60 : i / FRAME_CYCLES + 1;
                phase  = (7 * (i % FRAME_CYCLES) + 11 * length) % FRAME_CYCLES;
                if (quick)
                    phase = i;
                wait_steady();
                wait_slots(0, 20);
                lane_reset(length, phase);
                if (i % 50 == 25 && !quick) begin
                    wait_steady();
                    write_commands();
                end
            end
            wait_steady();
        end

        if (full || quick) begin
            // Lane resets of 2 to 8 us
            section = S_STOPS;
            for (int i = 0; i < (quick ? 1 : 7); i++) begin
                wait_steady();
                lane_reset(250 + 125 * i, (5 * i + 2) % FRAME_CYCLES);
            end

            // In the middle of a slow word
            section = S_SLOW;
            for (int i = 0; i < (quick ? 1 : 6); i++) begin
                wait_steady();
                write_register(2'd1, $random(seed));
                wait_slots(2 + i % 3, 0);
                lane_reset(3 + 23 * i, (13 * i + 4) % FRAME_CYCLES);
            end

            // With a fast command pending across the reset
            section = S_FAST;
            for (int i = 0; i < (quick ? 1 : 6); i++) begin
                wait_steady();
                write_register(2'd0, {12'd0, 4'd3 - 4'(i % 3), bx_count[15:0] + 16'd600});
                wait_slots(1 + i % 2, 0);
                lane_reset(7 + 31 * i, (17 * i + 9) % FRAME_CYCLES);
            end
            wait_steady();
            write_register(2'd0, {12'd0, 4'd0, 16'd0});

            // A second lane reset 1 to 45 lane cycles after the first one
            // ends, before and after the next frame starts
            section      = S_BACK;
            check_resume = 0;
            for (int i = 0; i < (quick ? 3 : 45); i++) begin
                int delay;
                delay = quick ? 10 + 15 * i : i + 1;
                wait_steady();
                lane_reset(40, (7 * i) % FRAME_CYCLES);
                repeat (delay) @(negedge sclk);
                lane_stop = 1'b1;
                repeat (1 + i % 8) @(negedge sclk);
                lane_stop = 1'b0;
            end

            // On a line low for a core reset
            section = S_EMPTY;
            for (int i = 0; i < (quick ? 2 : 10); i++) begin
                wait_steady();
                do @(negedge core_clk); while ((edge_index + 1) % SLOT_CYCLES != (3 * i) % SLOT_CYCLES);
                core_rst = 1'b1;
                repeat (60 + 4 * i) @(negedge sclk);
                lane_stop = 1'b1;
                repeat (3 + 4 * i) @(negedge sclk);
                lane_stop = 1'b0;
                repeat (30) @(negedge core_clk);
                core_rst = 1'b0;
            end

            // Together with a core reset, as CONTROL = 0x6 makes them
            section = S_BOTH;
            for (int i = 0; i < (quick ? 1 : 6); i++) begin
                wait_steady();
                do @(negedge sclk); while ((lane_cycle + 2 - grid) % FRAME_CYCLES != (11 * i + 3) % FRAME_CYCLES);
                lane_stop = 1'b1;
                core_rst  = 1'b1;
                repeat (12 + 15 * i) @(negedge sclk);
                lane_stop = 1'b0;
                repeat (i % 3) @(negedge core_clk);
                core_rst = 1'b0;
            end
        end

        // Lane clock restarts of 1 to 3 us, the first with the whole frame
        // still to go at the onset
        if (full || quick || plant == "phy" || plant == "drain") begin
            wait_steady();
            section      = S_RESTART;
            check_resume = 0;
            for (int i = 0; i < (full ? 8 : 2); i++) begin
                wait_steady();
                clock_restart(quick ? 17 * i : (4 * i) % FRAME_CYCLES, DRAIN_LANE_CYCLES + (i % 4 == 3 ? 3 : 0),
                              1000 + (2000 * i) / 7, START_LANE_CYCLES + i % 4);
            end
            wait_steady();
        end

        // FAST_CMD 0 to 21 cycles after a release, with the epoch's first slot
        // start 0 to 19 cycles after it
        if (full || quick || plant == "sync") begin
            section = S_WRITE;
            for (int i = 0; i < (full ? RELEASE_SPAN * SLOT_CYCLES : (quick ? 20 : 2 * SLOT_CYCLES)); i++) begin
                int          offset;
                int          first;
                int          length;
                int          release_at;
                int          read_at;
                logic [3:0]  code;
                logic [15:0] target;
                logic [31:0] expected;

                offset = i / SLOT_CYCLES;
                first  = (7 * i) % SLOT_CYCLES;
                length = 1 + i % 9;
                code   = 4'd3 - 4'(i % 4);
                target = 16'd200 + 16'($unsigned($random(seed)) % 30000);
                if (code == 4'd1 && target == 16'(SYNC_CROSSING))
                    target++;
                if (code == 4'd0)
                    release_zero_codes++;

                core_reset(length, (2 * SLOT_CYCLES - first - length) % SLOT_CYCLES);
                release_at = edge_index + 1;
                write_fast_at(release_at + offset, {12'd0, code, target}, 0);
                if (plant == "sync" && i == PLANT_WRITE)
                    write_fast_at(release_at + first, {12'd0, 4'd1, 16'(SYNC_CROSSING)}, 1);

                // Read back after the write and the epoch's first slot start
                read_at = release_at + (offset > first ? offset : first) + 2;
                while (edge_index < read_at)
                    @(negedge core_clk);
                reg_addr = 2'd0;
                #1;
                expected = {code != 4'd0, 11'd0, code, target};
                readbacks++;
                if (reg_rdata !== expected) begin
                    kind_count[E_READBACK]++;
                    errors++;
                    $display("ERROR after %s: FAST_CMD written %0d cycles after the release reads back %h, %h written (first slot start %0d cycles after the release)",
                             last_reset, offset, reg_rdata, expected, first);
                end
                wait_slots(2, 0);
            end
        end

        // One epoch long enough for the BX sync to fall due, and one in which
        // a write before the first slot start holds it off
        if (full) begin
            section = S_LONG;
            core_reset(9, 4);
            wait_slots(215, 0);

            section = S_HELD;
            core_reset(9, 4);
            write_fast_at(edge_index + 3, {12'd0, 4'd3, 16'd100}, 0);
            wait_slots(215, 0);
            section = S_LONG;
        end
        wait_slots(6, 0);

        // Sweep coverage
        if (full) begin
            for (int length = 1; length <= 40; length++)
                for (int p = 0; p < SLOT_CYCLES; p++)
                    if (sweep_landed[length][p] != 1)
                        report(E_SWEEP, $sformatf("%0d core resets of %0d cycles landed at slot phase %0d, 1 planned",
                                                  sweep_landed[length][p], length, p), -1, -1, 0, 0, 0, 0, 0);
            if (run_pulses != 17)
                report(E_SWEEP, $sformatf("%0d pulses in the run, 17 planned", run_pulses), -1, -1, 0, 0, 0, 0, 0);
            for (int s = 0; s < 6; s++) begin
                if (sixth_landed[S_SIXTHS][s] != 2)
                    report(E_SWEEP, $sformatf("%0d short resets landed in sixth %0d, 2 planned",
                                              sixth_landed[S_SIXTHS][s], s), -1, -1, 0, 0, 0, 0, 0);
                if (sixth_landed[S_SWEEP][s] == 0)
                    report(E_SWEEP, $sformatf("no sweep reset landed in sixth %0d", s), -1, -1, 0, 0, 0, 0, 0);
            end
            if (short_resets != 12)
                report(E_SWEEP, $sformatf("%0d short resets by sixth, 12 planned", short_resets), -1, -1, 0, 0, 0, 0, 0);
            for (int length = 1; length <= 60; length++)
                for (int p = 0; p < FRAME_CYCLES; p++)
                    if (lane_landed[length][p] != 1)
                        report(E_SWEEP, $sformatf("%0d lane resets of %0d lane cycles at frame phase %0d with a frame in progress, 1 planned",
                                                  lane_landed[length][p], length, p), -1, -1, 0, 0, 0, 0, 0);
            if (section_in_frame[S_EMPTY] != 0 || section_stops[S_EMPTY] != 10)
                report(E_SWEEP, $sformatf("%0d of %0d lane resets during a core reset found a frame in progress, 10 on a low line planned",
                                          section_in_frame[S_EMPTY], section_stops[S_EMPTY]), -1, -1, 0, 0, 0, 0, 0);
            if (section_stops[S_BACK] != 90 || section_in_frame[S_BACK] <= 45 || section_in_frame[S_BACK] >= 90)
                report(E_SWEEP, $sformatf("%0d back-to-back lane resets, %0d with a frame in progress, 90 planned, both kinds among the second ones",
                                          section_stops[S_BACK], section_in_frame[S_BACK]), -1, -1, 0, 0, 0, 0, 0);
            if (section_stops[S_RESTART] != 8 || section_in_frame[S_RESTART] != 8 || clock_stops != 8
                || restart_first_frames != 8)
                report(E_SWEEP, $sformatf("%0d clock restarts, %0d with a frame in progress, %0d clock stops, %0d first frames after them, 8 planned",
                                          section_stops[S_RESTART], section_in_frame[S_RESTART], clock_stops,
                                          restart_first_frames), -1, -1, 0, 0, 0, 0, 0);
            if (phy_windows + phy_joined != lane_resets + 1 || clock_stop_checked < 8 * 125)
                report(E_SWEEP, $sformatf("%0d phy_rst windows closed and %0d joined by the next lane reset after configuration and %0d lane resets, %0d lane cycles checked with the clock stopped",
                                          phy_windows, phy_joined, lane_resets, clock_stop_checked), -1, -1, 0, 0, 0, 0, 0);
            if (frames_finished != frames_in_progress)
                report(E_SWEEP, $sformatf("%0d of %0d frames in progress at a lane reset went out whole",
                                          frames_finished, frames_in_progress), -1, -1, 0, 0, 0, 0, 0);
            if (first_frames != releases)
                report(E_SWEEP, $sformatf("%0d first frames after %0d core releases", first_frames, releases),
                       -1, -1, 0, 0, 0, 0, 0);
            for (int k = 0; k < RELEASE_SPAN; k++)
                for (int f = 0; f < SLOT_CYCLES; f++)
                    if (release_landed[k][f] != 1)
                        report(E_SWEEP, $sformatf("%0d FAST_CMD writes %0d cycles after a release whose first slot start is %0d cycles after it, 1 planned",
                                                  release_landed[k][f], k, f), -1, -1, 0, 0, 0, 0, 0);
                    else if (release_frames[k][f] == 0)
                        report(E_SWEEP, $sformatf("no frame checked after the FAST_CMD write %0d cycles after a release whose first slot start is %0d cycles after it",
                                                  k, f), -1, -1, 0, 0, 0, 0, 0);
            if (long_write_frames < 200 || long_write_sync_frames != 0)
                report(E_SWEEP, $sformatf("%0d frames in the epoch whose FAST_CMD write came before its first slot, %0d of them with BX sync",
                                          long_write_frames, long_write_sync_frames), -1, -1, 0, 0, 0, 0, 0);
            if (fast_frames == 0 || sync_frames == 0 || slow_frames == 0 || busy_either_frames == 0)
                report(E_SWEEP, "frames without a written command, BX sync, slow word or busy change",
                       -1, -1, 0, 0, 0, 0, 0);
            if (hybrid_good < frames / 2 || hybrid_after_zero == 0)
                report(E_SWEEP, $sformatf("%0d good frames decoded by the hybrid's rule, %0d after a zero frame",
                                          hybrid_good, hybrid_after_zero), -1, -1, 0, 0, 0, 0, 0);
            if (model_checks != 200)
                report(E_SWEEP, $sformatf("%0d frame model checks, 200 planned", model_checks), -1, -1, 0, 0, 0, 0, 0);
        end else if (quick) begin
            $display("short run: coverage of the sweeps not checked");
        end else begin
            $display("sweep cut short for the planted %s fault", plant);
        end

        swept = 0;
        foreach (sweep_landed[length, p])
            swept += sweep_landed[length][p];
        lane_swept = 0;
        foreach (lane_landed[length, p])
            lane_swept += lane_landed[length][p];
        release_resets = 0;
        for (int s = 0; s < 6; s++)
            release_resets += sixth_landed[S_WRITE][s];
        $display("%0d core resets (%0d in the sweep of 40 lengths at 20 phases, %0d in the run, %0d by sixth, %0d before a FAST_CMD write)",
                 core_resets, swept, run_pulses, short_resets, release_resets);
        foreach (sixth_total[s]) begin
            sixth_total[s] = 0;
            for (int section_index = 0; section_index < SECTIONS; section_index++)
                sixth_total[s] += sixth_landed[section_index][s];
        end
        $display("core resets landing %0d %0d %0d %0d %0d %0d times in the sixths of the line's frame slot",
                 sixth_total[0], sixth_total[1], sixth_total[2], sixth_total[3], sixth_total[4], sixth_total[5]);
        $display("%0d lane resets: %0d in the sweep of 60 lengths at 30 frame phases, %0d of 2 to 8 us, %0d in a slow word, %0d with a fast command pending, %0d back to back, %0d during a core reset, %0d with a core reset, %0d with a clock restart",
                 lane_resets, lane_swept, section_stops[S_STOPS], section_stops[S_SLOW], section_stops[S_FAST],
                 section_stops[S_BACK], section_stops[S_EMPTY], section_stops[S_BOTH], section_stops[S_RESTART]);
        $display("lane resets: %0d with a frame in progress, %0d of those frames out whole, %0d on a low line; %0d lane cycles checked low up to the releases",
                 frames_in_progress, frames_finished, low_onsets, low_checked);
        $display("first nibble after the end of a lane reset: %0d to %0d lane cycles after it, %0d checked",
                 resumes > 0 ? resume_min : 0, resume_max, resumes);
        $display("phy_rst: %0d lane cycles checked high and %0d low, %0d windows closed and %0d joined by the next lane reset, the shortest %0d lane cycles; %0d clock stops with %0d lane cycles checked and phy_rst high for %0d lane cycles at least before them, %0d first frames after a clock restart",
                 phy_high_checked, phy_low_checked, phy_windows, phy_joined, phy_windows > 0 ? phy_shortest : 0, clock_stops,
                 clock_stop_checked, clock_stops > 0 ? restart_margin : 0, restart_first_frames);
        release_before = 0;
        release_at_start = 0;
        release_after = 0;
        release_checked = 0;
        foreach (release_landed[k, f]) begin
            if (k < f)
                release_before += release_landed[k][f];
            else if (k == f)
                release_at_start += release_landed[k][f];
            else
                release_after += release_landed[k][f];
            release_checked += release_frames[k][f];
        end
        $display("%0d FAST_CMD writes 0 to 21 cycles after a release (%0d before the epoch's first slot start, %0d at it, %0d after it, %0d with code 0), %0d read back, %0d frames built after them",
                 release_before + release_at_start + release_after, release_before, release_at_start, release_after,
                 release_zero_codes, readbacks, release_checked);
        $display("%0d frames in the epoch with FAST_CMD written before its first slot, %0d with BX sync",
                 long_write_frames, long_write_sync_frames);
        $display("%0d frames on the grid: %0d with a header, %0d zero; %0d payloads built",
                 frames, header_frames, zero_frames, built_frames);
        $display("zero frames: %0d in core reset slots, %0d around lane resets, %0d from slots starting one cycle before an assertion",
                 reset_zero_frames, lane_zero_frames, dropped);
        $display("%0d first frames after %0d core releases, %0d after the start-up and lane resets, %0d after a damaged frame not checked, %0d grid moves",
                 first_frames, releases, lane_first_frames, unchecked_frames, grid_moves);
        $display("hybrid decode of %0d windows (%0d on a grid just left, %0d within six frames of a lane reset): %0d good, %0d of them after a zero frame, %0d with corrections, %0d zero, %0d marked",
                 hybrid_windows, hybrid_old_windows, hybrid_near_reset, hybrid_good, hybrid_after_zero,
                 hybrid_corrected, hybrid_zero, hybrid_marked);
        $display("%0d frames with a written command, %0d with the BX sync, %0d with slow bits, %0d within two cycles of a busy change, %0d writes",
                 fast_frames, sync_frames, slow_frames, busy_either_frames, writes);
        $display("not tested: the ODDRX2F of cmd_phy and its own latency; stop asserted asynchronously to the lane clock; clock restarts with the core clock stopped; windows off the frame grid, which carries only whole frames and zeros");
        for (int k = 0; k < KINDS; k++)
            if (kind_count[k] != 0)
                $display("%0d errors: %s", kind_count[k], kind_names[k]);
        $display("%0d errors", errors);
        if (errors != 0)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule
