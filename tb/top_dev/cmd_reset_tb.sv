// Command pair across core resets at every phase of the frame slot

`timescale 1ns / 1ps

module cmd_reset_tb;
    import frame_pkg::*;

    // Clocks in the 2:3 ratio of core and lane clock
    localparam realtime SCLK_PERIOD = 8.0;
    localparam realtime SLOT        = 30 * SCLK_PERIOD;

    logic core_clk = 1'b0;
    logic sclk = 1'b0;
    always #6.0 core_clk = !core_clk;
    always #4.0 sclk = !sclk;

    logic        core_rst = 1'b1;
    logic        slot_rst = 1'b1;
    logic        lane_rst = 1'b1;
    logic [31:0] bx_count;
    logic [4:0]  slot_phase;
    logic [3:0]  epoch;
    logic [31:0] reg_rdata;
    logic [51:0] scrambled;
    logic        frame_toggle;
    logic [3:0]  tx_bits;

    bx_counter time_base (.clk(core_clk), .rst(core_rst), .bx_count, .slot_phase, .epoch);

    cmd_encoder encoder (
        .core_clk, .core_rst, .slot_rst, .bx_count(bx_count[15:0]), .busy(1'b0),
        .reg_write(1'b0), .reg_addr(2'd0), .reg_wdata(32'd0), .reg_rdata, .scrambled, .frame_toggle
    );

    logic [51:0] first_mask = '0;

    cmd_serializer serializer (
        .sclk, .stop(lane_rst), .scrambled(scrambled ^ first_mask), .frame_toggle, .tx_bits, .phy_rst()
    );

    // Sweep
    //
    // Reset i lands at phase i mod 20 of the encoder's slots, in both toggle
    // states over the sweep, and is released at phase 7i mod 20. The slots
    // restart only with slot_rst, so these phases hold through the resets.
    // The first frame of an epoch carries bx_count at the start of its slot,
    // which is 0 to 9, and either no fast command or the BX sync for
    // SYNC_CROSSING. Every later frame carries the sync because no epoch
    // lasts long enough to reach it.
    localparam int RESETS        = 40;
    localparam int SYNC_CROSSING = 2048;
    localparam int PLANT_RESET   = 5;

    int          reset_index = -1;
    bit          in_window = 0;
    realtime     asserted_at = 0.0;
    realtime     released_at = -1.0;
    logic [15:0] bx_at_assert = '0;
    int          landings[6];
    int          errors = 0;
    int          window_frames = 0;
    int          resets_hit = 0;
    bit          reset_hit = 0;
    int          tail_frames = 0;
    int          first_frames = 0;
    string       plant;

    // Encoder slots and the crossing at the first slot after a release
    logic [4:0]  encoder_phase = '0;
    logic [15:0] first_crossing = '0;
    bit          first_slot_seen = 0;

    always @(posedge core_clk)
        if (slot_rst)
            encoder_phase <= '0;
        else
            encoder_phase <= encoder_phase == 5'd19 ? 5'd0 : encoder_phase + 5'd1;

    always @(posedge core_clk)
        if (core_rst) begin
            first_slot_seen <= 0;
        end else if (!slot_rst && encoder_phase == 5'd0 && !first_slot_seen) begin
            first_crossing  <= bx_count[15:0];
            first_slot_seen <= 1;
        end

    // Line receiver
    //
    // Frames are taken every 30 cycles while the line carries them. After a
    // zero frame the receiver waits for the next nonzero nibble and takes the
    // frame that starts there, so a frame at any offset is decoded.
    logic [119:0] line = '0;
    bit           locked = 0;
    int           position = 0;
    int           frames = 0;
    bit           have_previous = 0;
    logic [51:0]  previous_scrambled = '0;
    logic [15:0]  last_stamp = '0;
    realtime      last_start = 0.0;

    task automatic report(input string what, input realtime start, input logic [3:0] header,
                          input bit parity_ok, input logic [51:0] payload);
        string preceding;
        if (have_previous)
            preceding = $sformatf("crossing %0d", last_stamp);
        else
            preceding = "a zero frame";
        $display("ERROR reset %0d: %s, starting %0.1f ns after the assertion, header %b, parity %s,",
                 reset_index, what, start - asserted_at, header, parity_ok ? "valid" : "bad");
        $display("      data %h (busy %b, fast %b code %0d target %0d, crossing %0d) after %s",
                 payload[47:0], payload[47], payload[46], payload[45:42], payload[41:26],
                 payload[15:0], preceding);
        errors++;
    endtask

    task automatic check_frame(input logic [119:0] frame, input realtime start);
        logic [119:0] codewords;
        logic [55:0]  messages;
        logic [51:0]  frame_scrambled;
        logic [51:0]  payload;
        logic [3:0]   header;
        logic [15:0]  stamp;
        bit           parity_ok;
        bit           well_formed;
        bit           first_form;
        bit           follows;

        frames++;
        last_start = start;

        if ($isunknown(frame)) begin
            $display("ERROR reset %0d: unknown bits in a frame %0.1f ns after the assertion",
                     reset_index, start - asserted_at);
            errors++;
            return;
        end

        // Zero frame
        if (frame == '0) begin
            if (!in_window || start < asserted_at) begin
                $display("ERROR reset %0d: zero frame outside a core reset, %0.1f ns after the assertion",
                         reset_index, start - asserted_at);
                errors++;
            end
            previous_scrambled = '0;
            have_previous = 0;
            locked = 0;
            return;
        end

        // Decode against the frame before, zero after a zero frame
        codewords = deinterleave(frame);
        parity_ok = 1;
        for (int k = 0; k < 8; k++) begin
            messages[7*k +: 7] = codewords[15*k + 8 +: 7];
            if (bch_remainder(codewords[15*k +: 15]) != 8'h00)
                parity_ok = 0;
        end
        header          = unmap_header(messages);
        frame_scrambled = unmap_scrambled(messages);
        payload         = descramble_payload(frame_scrambled, previous_scrambled);
        stamp           = payload[15:0];
        well_formed     = parity_ok && header == HEADER && payload[51:16]
                          == {4'd0, 1'b0, 1'b1, 4'd1, 16'(SYNC_CROSSING), 10'd0};
        first_form      = parity_ok && header == HEADER && stamp <= 16'd9 && first_slot_seen
                          && stamp == first_crossing && (well_formed || payload[51:16] == '0);
        follows         = have_previous && stamp == last_stamp + 16'd10;

        if (!in_window || start < asserted_at) begin
            if (!well_formed || !follows)
                report("frame out of sequence", start, header, parity_ok, payload);
        end else if (well_formed && follows && stamp <= bx_at_assert && released_at < 0.0) begin
            // Built in a slot that began before the assertion
            tail_frames++;
        end else if (released_at >= 0.0 && start >= released_at && !have_previous) begin
            if (!first_form)
                report("first frame after the release is not the encoder's first frame", start,
                       header, parity_ok, payload);
            first_frames++;
            in_window = 0;
        end else begin
            report(header == HEADER ? "frame with a header during the core reset"
                                    : "nonzero frame during the core reset",
                   start, header, parity_ok, payload);
            window_frames++;
            if (!reset_hit)
                resets_hit++;
            reset_hit = 1;
        end

        previous_scrambled = frame_scrambled;
        last_stamp         = stamp;
        have_previous      = 1;
    endtask

    // Planted faults
    //
    // window places a frame with a cleared payload on the line 1 us into one
    // reset. first scrambles the first frame after that reset's release from
    // a wrong state, by a mask on the payload through the encoder's first
    // slot after the release.
    logic [119:0] planted_frame = '0;
    int           planted_nibbles = 0;
    bit           planted = 0;

    always @(posedge sclk) begin
        logic [3:0] bits;
        bit         take;

        bits = tx_bits;
        if (plant == "window" && !planted && reset_index == PLANT_RESET && in_window
            && $realtime >= asserted_at + 1000.0) begin
            planted_frame   = build_frame('0);
            planted_nibbles = 30;
            planted         = 1;
        end
        if (planted_nibbles > 0) begin
            bits            = bits | planted_frame[119:116];
            planted_frame   = planted_frame << 4;
            planted_nibbles--;
        end

        line = {line[115:0], bits};
        take = 0;
        if (locked) begin
            position++;
            take = position == 30;
        end else begin
            take = line[119:116] != 4'd0;
        end
        if (take) begin
            position = 0;
            locked   = 1;
            check_frame(line, $realtime - 29 * SCLK_PERIOD);
        end
    end

    // Stimulus
    initial begin
        int phase;
        int release_phase;
        int hold;
        int offset;

        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        foreach (landings[s])
            landings[s] = 0;

        // Start-up, checked as the release of a reset
        in_window = 1;
        repeat (7) @(posedge sclk);
        lane_rst <= 1'b0;
        repeat (10) @(posedge core_clk);
        core_rst    <= 1'b0;
        slot_rst    <= 1'b0;
        released_at = $realtime;
        repeat (170) @(posedge core_clk);

        for (int i = 0; i < RESETS; i++) begin
            phase         = i % 20;
            release_phase = (7 * i) % 20;
            hold          = 420 + 20 * (i % 10) + (release_phase - phase + 20) % 20;

            // Toggle state at the landing alternates between the halves of the sweep
            repeat (20 * ((i / 20) % 2)) @(posedge core_clk);
            do @(posedge core_clk); while (encoder_phase != 5'(phase));

            if (in_window) begin
                $display("ERROR reset %0d: no frame after the release", reset_index);
                errors++;
            end
            core_rst     <= 1'b1;
            reset_index  = i;
            reset_hit    = 0;
            asserted_at  = $realtime;
            released_at  = -1.0;
            bx_at_assert = bx_count[15:0];
            in_window    = 1;
            offset       = int'((asserted_at - last_start) * 1000.0) % int'(SLOT * 1000.0);
            landings[offset * 6 / int'(SLOT * 1000.0)]++;

            repeat (hold) @(posedge core_clk);
            core_rst    <= 1'b0;
            released_at = $realtime;
            if (plant == "first" && i == PLANT_RESET) begin
                wait (first_slot_seen);
                first_mask <= scramble_payload('0, 52'h5_a5a5_a5a5_a5a5);
                repeat (19) @(negedge core_clk);
                first_mask <= '0;
            end
            repeat (170) @(posedge core_clk);
        end
        if (in_window) begin
            $display("ERROR reset %0d: no frame after the release", reset_index);
            errors++;
        end

        // Landings in each sixth of the line's frame slot
        for (int s = 0; s < 6; s++)
            if (landings[s] < 2) begin
                $display("ERROR %0d resets landed in sixth %0d of the frame slot", landings[s], s);
                errors++;
            end

        $display("%0d resets landing %0d %0d %0d %0d %0d %0d times in the sixths of the frame slot",
                 RESETS, landings[0], landings[1], landings[2], landings[3], landings[4], landings[5]);
        $display("%0d frames, %0d sent from slots before a reset, %0d first frames of an epoch",
                 frames, tail_frames, first_frames);
        $display("%0d frames during a reset in %0d of %0d resets, %0d errors",
                 window_frames, resets_hit, RESETS, errors);
        if (errors != 0 || first_frames != RESETS + 1)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule
