// Command pair across core and lane resets of every length and phase

`timescale 1ns / 1ps

module cmd_restart_tb;
    import frame_pkg::*;

    // Clocks in the 2:3 ratio of core and lane clock
    localparam int CORE_PERIOD   = 12;
    localparam int LANE_PERIOD   = 8;
    localparam int SLOT_CYCLES   = 20;
    localparam int FRAME_CYCLES  = 30;
    localparam int SLOT_NS       = SLOT_CYCLES * CORE_PERIOD;
    localparam int SYNC_CROSSING = 2048;
    localparam int CMD_LEAD      = 40;
    localparam int MAX_EDGES     = 1 << 18;
    localparam int MAX_WRITES    = 1024;

    logic core_clk = 1'b0;
    logic sclk = 1'b0;
    always #6 core_clk = !core_clk;
    always #4 sclk = !sclk;

    logic        config_rst = 1'b1;
    logic        core_rst = 1'b1;
    logic        lane_rst = 1'b1;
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

    cmd_serializer serializer (
        .sclk, .rst(lane_rst), .scrambled(scrambled ^ scrambled_mask), .frame_toggle, .tx_bits
    );

    // Error kinds
    localparam int E_CONTENT   = 0;
    localparam int E_FIRST     = 1;
    localparam int E_STEP      = 2;
    localparam int E_CODEWORDS = 3;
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
    localparam int KINDS       = 14;

    string kind_names [KINDS] = '{
        "content the encoder did not build", "first frame crossing outside 0 to 9",
        "crossing step", "header with bad codewords", "zero frame outside a reset's slots",
        "frame built before a core reset not sent", "frame boundary moved",
        "no header at the frame boundary", "line not low during a lane reset",
        "header frame in a slot left without a frame", "sweep incomplete", "other",
        "automatic BX sync after a FAST_CMD write following the release",
        "FAST_CMD written after the release missing from a frame"};
    int    kind_count [KINDS];
    int    errors = 0;
    string plant;

    // Stimulus sections
    localparam int S_START  = 0;
    localparam int S_SWEEP  = 1;
    localparam int S_RUN    = 2;
    localparam int S_SIXTHS = 3;
    localparam int S_LANE   = 4;
    localparam int S_LONG   = 5;
    localparam int S_WRITE  = 6;
    localparam int SECTIONS = 7;
    int section = S_START;

    string section_names [SECTIONS] = '{"start-up", "sweep", "run", "sixths", "lane sweep", "long epoch",
                                        "write after release"};

    // Reset context for the messages
    string  last_reset = "start-up";
    longint last_assert_ns = 0;
    longint last_release_ns = 0;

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

    // FAST_CMD writes 0 to 21 cycles after a release, by offset and by the
    // distance from the release to the epoch's first slot start
    localparam int RELEASE_SPAN = 22;
    int release_landed [RELEASE_SPAN][SLOT_CYCLES];
    int release_frames [RELEASE_SPAN][SLOT_CYCLES];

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
    // included. It searches afresh only after a lane reset or a frame
    // without a header: a frame starts at the first nonzero nibble after a
    // quiet line, or wherever a header and eight valid codewords are seen.
    // Every frame is decoded against the 120 bits before it on the line.
    logic [239:0] history = '0;
    bit   [59:0]  quiet = '0;
    longint       lane_cycle = -1;
    bit           lane_rst_seen = 1'b1;
    bit           locked = 0;
    longint       grid = 0;
    bit           silent = 1;
    int           zero_run = 0;
    bit           lane_zone = 1;
    bit           relearn = 0;
    bit           loud_reported = 0;

    int frames = 0;
    int zero_frames = 0;
    int reset_zero_frames = 0;
    int lane_zero_frames = 0;
    int dropped = 0;
    int cut_frames = 0;
    int header_frames = 0;
    int unchecked_frames = 0;
    int first_frames = 0;
    int lane_first_frames = 0;
    int busy_either_frames = 0;
    int fast_frames = 0;
    int sync_frames = 0;
    int slow_frames = 0;
    int grid_moves = 0;

    int          last_epoch = 0;
    int          last_slot = -1;
    bit          have_crossing = 0;
    logic [15:0] last_crossing = '0;

    // Lane reset landings
    int     lane_resets = 0;
    longint lane_assert_cycle = 0;
    int     lane_phase = -1;
    int     lane_length_landed [61];
    int     lane_phase_landed [FRAME_CYCLES];

    function automatic bit good_frame(input logic [119:0] frame);
        logic [119:0] codewords;
        logic [55:0]  messages;
        codewords = deinterleave(frame);
        for (int k = 0; k < 8; k++) begin
            messages[7*k +: 7] = codewords[15*k + 8 +: 7];
            if (bch_remainder(codewords[15*k +: 15]) != 8'h00)
                return 0;
        end
        return unmap_header(messages) == HEADER;
    endfunction

    task automatic check_frame(input logic [119:0] frame, input logic [119:0] preceding,
                               input bit [29:0] quiet_frame, input longint start_ns);
        logic [119:0] codewords;
        logic [55:0]  messages;
        logic [51:0]  frame_scrambled;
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

        codewords = deinterleave(frame);
        parity_ok = 1;
        for (int k = 0; k < 8; k++) begin
            messages[7*k +: 7] = codewords[15*k + 8 +: 7];
            if (bch_remainder(codewords[15*k +: 15]) != 8'h00)
                parity_ok = 0;
        end
        header          = unmap_header(messages);
        frame_scrambled = unmap_scrambled(messages);
        if (preceding == '0)
            state = '0;
        else
            state = unmap_scrambled(messages_of(preceding));
        payload  = descramble_payload(frame_scrambled, state);
        crossing = payload[15:0];

        // Frame slot, learnt from the first frame's crossing
        if (!offset_known) begin
            if (header != HEADER || !parity_ok || preceding != '0) begin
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
            grid_moves++;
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
            if (lane_zone || quiet_frame != '0) begin
                lane_zero_frames++;
            end else if (!exp_built) begin
                reset_zero_frames++;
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

        // Frame cut by a lane reset, its nibbles during the reset checked one by one
        if (quiet_frame != '0) begin
            cut_frames++;
            return;
        end

        if (header != HEADER) begin
            report(E_NO_HEADER, "nonzero frame without a header at the frame boundary", start_ns, slot,
                   1, header, parity_ok, payload, 1);
            locked = 0;
            return;
        end
        header_frames++;
        if (lane_zone) begin
            lane_zone = 0;
            lane_first_frames++;
        end
        if (!parity_ok) begin
            report(E_CODEWORDS, "frame with a header and bad codewords", start_ns, slot,
                   1, header, parity_ok, payload, 1);
            have_crossing = 0;
            last_slot     = slot;
            return;
        end

        // Only a frame after a good frame or a zero frame must decode
        if (preceding != '0 && !good_frame(preceding)) begin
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

        last_epoch    = exp_epoch;
        last_slot     = slot;
        last_crossing = crossing;
        have_crossing = 1;
    endtask

    function automatic logic [55:0] messages_of(input logic [119:0] frame);
        logic [119:0] codewords;
        logic [55:0]  messages;
        codewords = deinterleave(frame);
        for (int k = 0; k < 8; k++)
            messages[7*k +: 7] = codewords[15*k + 8 +: 7];
        return messages;
    endfunction

    // Planted line faults
    localparam int PLANT_LANE = 3;

    always @(posedge sclk) begin
        logic [3:0] bits;
        bit         during;

        bits = tx_bits;
        if (tail_start_ns >= 0 && $time >= tail_start_ns && $time < tail_start_ns + SLOT_NS)
            bits = 4'd0;

        lane_cycle++;
        during        = lane_rst_seen;
        lane_rst_seen = lane_rst;
        if (plant == "lane" && during && lane_resets == PLANT_LANE + 1
            && lane_cycle == lane_assert_cycle + 3)
            bits = bits | HEADER;
        history = {history[235:0], bits};
        quiet   = {quiet[58:0], during};

        if (during && bits != 4'd0 && !loud_reported) begin
            report(E_LANE_LINE, $sformatf("line not low during a lane reset, nibble %b %0d cycles into it",
                                          bits, lane_cycle - lane_assert_cycle), -1, -1, 0, 0, 0, 0, 0);
            loud_reported = 1;
        end

        // Lane reset edges, as the serializer samples them
        if (lane_rst && !during) begin
            lane_resets++;
            lane_assert_cycle = lane_cycle;
            lane_phase        = locked ? int'((lane_cycle + 1 - grid) % FRAME_CYCLES) : -1;
            lane_zone         = 1;
            loud_reported     = 0;
            last_reset        = $sformatf("lane reset %0d (%s, frame phase %0d)",
                                          lane_resets, section_names[section], lane_phase);
            last_assert_ns    = $time;
            last_release_ns   = -1;
        end
        if (!lane_rst && during && lane_resets > 0) begin
            int length;
            length          = int'(lane_cycle - lane_assert_cycle);
            last_reset      = $sformatf("lane reset %0d (%s, %0d lane cycles, frame phase %0d)",
                                        lane_resets, section_names[section], length, lane_phase);
            last_release_ns = $time;
            if (section == S_LANE && length <= 60 && lane_phase >= 0) begin
                lane_length_landed[length]++;
                lane_phase_landed[lane_phase]++;
            end
            locked  = 0;
            relearn = 1;
        end

        // Frame grid and search
        if (locked) begin
            if ((lane_cycle - grid) % FRAME_CYCLES == FRAME_CYCLES - 1)
                check_frame(history[119:0], history[239:120], quiet[29:0], $time - 29 * LANE_PERIOD);
        end else if (bits != 4'd0 && !during && (silent || zero_run >= FRAME_CYCLES)) begin
            locked = 1;
            grid   = lane_cycle;
        end else if (history[119:116] == HEADER && good_frame(history[119:0])) begin
            locked = 1;
            grid   = lane_cycle - (FRAME_CYCLES - 1);
            check_frame(history[119:0], history[239:120], quiet[29:0], $time - 29 * LANE_PERIOD);
        end

        if (during)
            silent = 1;
        else if (bits != 4'd0)
            silent = 0;
        zero_run = bits == 4'd0 ? zero_run + 1 : 0;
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

    task automatic lane_reset(input int length, input int phase);
        do @(negedge sclk); while (!locked || (lane_cycle + 2 - grid) % FRAME_CYCLES != phase);
        lane_rst = 1'b1;
        repeat (length) @(negedge sclk);
        lane_rst = 1'b0;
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
        int phase;
        int chosen;
        int swept;
        int release_resets;
        int sixth_total [6];
        int release_before;
        int release_at_start;
        int release_after;
        int release_checked;

        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        plant_slots = plant == "slots";
        foreach (kind_count[k])
            kind_count[k] = 0;
        sweep_resets = plant == "" ? 800 : 60;

        // Start-up
        repeat (7) @(negedge sclk);
        lane_rst = 1'b0;
        repeat (10) @(negedge core_clk);
        core_rst   = 1'b0;
        config_rst = 1'b0;
        wait_slots(8, 0);
        if (!offset_known)
            $fatal(1, "no frame after the start-up");

        // Every length at every slot phase, lengths 1 to 40 cycles
        if (plant != "lane" && plant != "sync") begin
            section = S_SWEEP;
            for (int i = 0; i < sweep_resets; i++) begin
                int length;
                length = i / SLOT_CYCLES + 1;
                phase  = (7 * (i % SLOT_CYCLES) + 3 * length) % SLOT_CYCLES;
                if (plant == "state" && i == PLANT_RESET) begin
                    core_reset(3, 11);
                    do @(negedge core_clk); while (edge_index % SLOT_CYCLES != 0);
                    scrambled_mask = scramble_payload(52'h0_8000_0000_0003, '0);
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

        if (plant == "") begin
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

        // Lane resets of 1 to 60 lane cycles, twice at every phase of the frame
        if (plant == "" || plant == "lane") begin
            section = S_LANE;
            for (int i = 0; i < (plant == "" ? 60 : PLANT_LANE + 2); i++) begin
                lane_reset(i + 1, (11 * i) % FRAME_CYCLES);
                if (i % 10 == 5) begin
                    wait_slots(2, 0);
                    write_commands();
                    wait_slots(4, 20);
                end else begin
                    wait_slots(5, 20);
                end
            end
        end

        // FAST_CMD 0 to 21 cycles after a release, with the epoch's first slot
        // start 0 to 19 cycles after the release
        if (plant == "" || plant == "sync") begin
            section = S_WRITE;
            for (int i = 0; i < (plant == "" ? RELEASE_SPAN * SLOT_CYCLES : 2 * SLOT_CYCLES); i++) begin
                int          offset;
                int          first;
                int          length;
                int          release_at;
                logic [3:0]  code;
                logic [15:0] target;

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
                wait_slots(2, 0);
            end
        end

        // One epoch long enough for the BX sync to fall due
        if (plant == "") begin
            section = S_LONG;
            core_reset(9, 4);
            wait_slots(215, 0);
        end
        wait_slots(6, 0);

        // Sweep coverage
        if (plant == "") begin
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
                if (lane_length_landed[length] != 1)
                    report(E_SWEEP, $sformatf("%0d lane resets of %0d cycles, 1 planned",
                                              lane_length_landed[length], length), -1, -1, 0, 0, 0, 0, 0);
            for (int p = 0; p < FRAME_CYCLES; p++)
                if (lane_phase_landed[p] != 2)
                    report(E_SWEEP, $sformatf("%0d lane resets landed at frame phase %0d, 2 planned",
                                              lane_phase_landed[p], p), -1, -1, 0, 0, 0, 0, 0);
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
            if (fast_frames == 0 || sync_frames == 0 || slow_frames == 0 || busy_either_frames == 0)
                report(E_SWEEP, "frames without a written command, BX sync, slow word or busy change",
                       -1, -1, 0, 0, 0, 0, 0);
        end else begin
            $display("sweep cut short for the planted %s fault", plant);
        end

        swept = 0;
        foreach (sweep_landed[length, p])
            swept += sweep_landed[length][p];
        release_resets = 0;
        for (int s = 0; s < 6; s++)
            release_resets += sixth_landed[S_WRITE][s];
        $display("%0d core resets (%0d in the sweep of 40 lengths at 20 phases, %0d in the run, %0d by sixth, %0d before a FAST_CMD write), %0d lane resets",
                 core_resets, swept, run_pulses, short_resets, release_resets, lane_resets);
        foreach (sixth_total[s]) begin
            sixth_total[s] = 0;
            for (int section_index = 0; section_index < SECTIONS; section_index++)
                sixth_total[s] += sixth_landed[section_index][s];
        end
        $display("core resets landing %0d %0d %0d %0d %0d %0d times in the sixths of the line's frame slot",
                 sixth_total[0], sixth_total[1], sixth_total[2], sixth_total[3], sixth_total[4], sixth_total[5]);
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
        $display("%0d FAST_CMD writes 0 to 21 cycles after a release (%0d before the epoch's first slot start, %0d at it, %0d after it, %0d with code 0), %0d frames built after them",
                 release_before + release_at_start + release_after, release_before, release_at_start, release_after,
                 release_zero_codes, release_checked);
        $display("%0d frames: %0d with a header, %0d zero, %0d cut by a lane reset",
                 frames, header_frames, zero_frames, cut_frames);
        $display("zero frames: %0d in core reset slots, %0d around lane resets, %0d from slots starting one cycle before an assertion",
                 reset_zero_frames, lane_zero_frames, dropped);
        $display("%0d first frames after %0d core releases, %0d after the start-up and %0d lane resets, %0d after a cut frame not checked, %0d grid moves",
                 first_frames, releases, lane_first_frames, lane_resets, unchecked_frames, grid_moves);
        $display("%0d frames with a written command, %0d with the BX sync, %0d with slow bits, %0d within two cycles of a busy change, %0d writes",
                 fast_frames, sync_frames, slow_frames, busy_either_frames, writes);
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
