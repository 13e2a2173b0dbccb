// Command encoder and serializer against frame_pkg, with a planted line fault on +plant

`timescale 1ns / 1ps

module cmd_path_tb;
    import frame_pkg::*;

    // Clocks in the 2:3 ratio of core and lane clock
    logic core_clk = 1'b0;
    logic sclk = 1'b0;
    always #6.0 core_clk = !core_clk;
    always #4.0 sclk = !sclk;

    logic core_rst = 1'b1;
    logic slot_rst = 1'b1;
    logic lane_rst = 1'b1;
    logic [31:0] bx_count = '0;
    logic [4:0]  slot_phase = '0;
    logic        busy = 1'b0;
    logic        reg_write = 1'b0;
    logic [1:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [31:0] reg_rdata;
    logic [51:0]  scrambled;
    logic         frame_toggle;
    logic [3:0]   tx_bits;

    cmd_encoder encoder (
        .core_clk, .core_rst, .slot_rst, .bx_count(bx_count[15:0]), .busy,
        .reg_write, .reg_addr, .reg_wdata, .reg_rdata, .scrambled, .frame_toggle
    );

    cmd_serializer serializer (
        .sclk, .stop(lane_rst), .scrambled, .frame_toggle, .tx_bits, .phy_rst()
    );

    // Core time base
    logic half;
    always @(posedge core_clk) begin
        if (core_rst) begin
            half       <= 1'b0;
            slot_phase <= '0;
        end else begin
            half       <= !half;
            slot_phase <= slot_phase == 5'd19 ? 5'd0 : slot_phase + 5'd1;
            if (half)
                bx_count <= bx_count + 32'd1;
        end
    end

    // Line receiver
    localparam logic [15:0] FAST_TARGET = 16'd400;
    bit plant;
    bit sweeping = 0;
    int busy_slots = 0;
    int busy_frames = 0;
    int busy_edges = 0;
    bit last_busy = 0;
    int errors = 0;
    int frames = 0;
    int stream_bits = 0;
    logic [119:0] line_shift;
    int offset = -1;
    bit planted = 0;
    logic [51:0] previous_scrambled = '0;
    bit have_previous = 0;
    int fast_frames = 0;
    int sync_frames = 0;
    int fast_late = 0;
    logic [31:0] slow_received;
    int slow_nibbles = 0;
    int zero_frames = 0;
    logic [15:0] last_stamp = '0;
    bit have_stamp = 0;

    task automatic check_frame(input logic [119:0] line_frame);
        logic [119:0] frame_cw;
        logic [55:0]  messages;
        logic [51:0]  scrambled;
        logic [51:0]  payload;
        logic [47:0]  data;
        logic [15:0]  lead;
        logic [15:0]  stamp_step;
        frames++;
        if (line_frame == '0) begin
            zero_frames++;
            have_previous = 0;
            return;
        end
        frame_cw = deinterleave(line_frame);
        for (int k = 0; k < 8; k++) begin
            messages[7*k +: 7] = frame_cw[15*k + 8 +: 7];
            if (bch_remainder(frame_cw[15*k +: 15]) != 8'h00) begin
                $display("ERROR frame %0d codeword %0d parity", frames, k);
                errors++;
            end
        end
        if (unmap_header(messages) != HEADER) begin
            $display("ERROR frame %0d header %b", frames, unmap_header(messages));
            errors++;
        end
        scrambled = unmap_scrambled(messages);
        if (have_previous) begin
            payload = descramble_payload(scrambled, previous_scrambled);
            data = payload[47:0];
            if (data[47])
                busy_frames++;
            if (data[47] != last_busy)
                busy_edges++;
            last_busy = data[47];
            if (data[25:16] != '0) begin
                $display("ERROR frame %0d reserved bits %h", frames, data[25:16]);
                errors++;
            end
            stamp_step = data[15:0] - last_stamp;
            if (have_stamp && stamp_step != 16'd10) begin
                $display("ERROR frame %0d crossing stamp %0d after %0d", frames, data[15:0], last_stamp);
                errors++;
            end
            last_stamp = data[15:0];
            have_stamp = 1;
            if (data[46]) begin
                lead = data[41:26] - bx_count[15:0];
                if (lead[15] || lead < 16'd20)
                    fast_late++;
                if (data[45:42] == 4'd1 && data[41:26] == FAST_TARGET)
                    fast_frames++;
                else if (data[45:42] == 4'd1 && data[41:26] == 16'd2048)
                    sync_frames++;
                else begin
                    $display("ERROR frame %0d fast command %h", frames, data[45:26]);
                    errors++;
                end
            end
            if (payload[51:48] != 4'd0 || (slow_nibbles > 0 && slow_nibbles < 8)) begin
                slow_received = {slow_received[27:0], payload[51:48]};
                slow_nibbles++;
            end
        end
        previous_scrambled = scrambled;
        have_previous = 1;
    endtask

    always @(posedge sclk) begin
        logic [3:0] bits;
        bits = tx_bits;
        if (sweeping)
            offset = -1;
        if (plant && frames == 20 && !planted) begin
            bits[2] = !bits[2];
            planted = 1;
        end
        for (int i = 3; i >= 0; i--) begin
            line_shift = {line_shift[118:0], bits[i]};
            stream_bits++;
            if (offset < 0 && line_shift[119:116] == 4'b1010 && stream_bits >= 120
                && line_shift[115:0] != '0 && !sweeping) begin
                offset = stream_bits % 120;
                check_frame(line_shift);
            end else if (offset >= 0 && stream_bits % 120 == offset && !sweeping) begin
                check_frame(line_shift);
            end
        end
    end

    // Sampling margin of the frame crossing
    //
    // The serializer samples the payload at a boundary with a frame pending.
    // It must have settled well before and must not change soon after.
    localparam realtime SETTLED = 40.0;
    localparam realtime HELD    = 20.0;
    realtime frame_changed = 0.0;
    realtime sampled_at = -1.0;
    int      samples = 0;
    int      margin_errors = 0;
    realtime least_before = 1.0e9;
    realtime least_after = 1.0e9;

    always @(scrambled) begin
        if (sampled_at >= 0.0) begin
            if ($realtime - sampled_at < least_after)
                least_after = $realtime - sampled_at;
            if ($realtime - sampled_at < HELD) begin
                $display("ERROR sample at %0.1f ns, payload changed %0.1f ns later", sampled_at,
                         $realtime - sampled_at);
                margin_errors++;
            end
            sampled_at = -1.0;
        end
        frame_changed = $realtime;
    end

    always @(posedge sclk)
        if (!lane_rst && serializer.boundary && serializer.pending) begin
            samples++;
            if ($realtime - frame_changed < least_before)
                least_before = $realtime - frame_changed;
            if ($realtime - frame_changed < SETTLED) begin
                $display("ERROR sample at %0.1f ns, %0.1f ns after payload changed", $realtime,
                         $realtime - frame_changed);
                margin_errors++;
            end
            sampled_at = $realtime;
        end

    // Position copies of the codewords
    //
    // Every codeword's own copy must equal the position bits it stands for,
    // pick_upper positions 29 and 0 to 5 and pick_lower positions 14 to 20.
    for (genvar i = 0; i < 4; i++) begin : g_copy
        always @(posedge sclk)
            if (!lane_rst && (serializer.g_codeword[i].pick_upper
                              !== {serializer.position[5:0], serializer.position[29]}
                              || serializer.g_codeword[i].pick_lower !== serializer.position[20:14]))
                $error("position copy of codeword %0d differs from the position", i);
    end

    // Slots that the encoder built with busy set
    always @(posedge core_clk)
        if (!core_rst && slot_phase == 5'd0 && busy)
            busy_slots++;

    // Stimulus
    task automatic write_register(input logic [1:0] address, input logic [31:0] value);
        @(posedge core_clk);
        reg_write <= 1'b1;
        reg_addr  <= address;
        reg_wdata <= value;
        @(posedge core_clk);
        reg_write <= 1'b0;
    endtask

    initial begin
        plant = $test$plusargs("plant");
        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        slot_rst <= 1'b0;
        repeat (7) @(posedge sclk);
        lane_rst <= 1'b0;

        repeat (200) @(posedge core_clk);
        write_register(2'd1, 32'hC0FFEE42);
        write_register(2'd0, {12'd0, 4'd1, FAST_TARGET});
        repeat (300) @(posedge core_clk);
        busy <= 1'b1;
        repeat (300) @(posedge core_clk);
        busy <= 1'b0;
        repeat (1400) @(posedge core_clk);

        if (busy_frames != busy_slots || busy_edges != 2) begin
            $display("ERROR busy in %0d frames of %0d slots, %0d edges", busy_frames, busy_slots, busy_edges);
            errors++;
        end
        if (slow_nibbles != 8 || slow_received != 32'hC0FFEE42) begin
            $display("ERROR slow word %h after %0d nibbles", slow_received, slow_nibbles);
            errors++;
        end
        if (fast_frames == 0 || sync_frames == 0 || fast_late != 0) begin
            $display("ERROR fast command in %0d frames, BX sync after reset in %0d, %0d late",
                     fast_frames, sync_frames, fast_late);
            errors++;
        end
        if (zero_frames != 0) begin
            $display("ERROR %0d empty frames after start", zero_frames);
            errors++;
        end
        // The encoder's slots restarted at every lane phase, so the toggle
        // arrives at every position of the serializer's frame. Only the
        // configuration reset moves them in the design.
        sweeping = 1;
        for (int phase = 0; phase < 60; phase++) begin
            core_rst <= 1'b1;
            slot_rst <= 1'b1;
            repeat (25) @(posedge core_clk);
            repeat (phase) @(posedge sclk);
            @(posedge core_clk);
            core_rst <= 1'b0;
            slot_rst <= 1'b0;
            repeat (120) @(posedge core_clk);
        end
        if (margin_errors != 0)
            errors++;
        $display("%0d frames sampled, at least %0.1f ns after a change and %0.1f ns before the next",
                 samples, least_before, least_after);
        $display("%0d frames, %0d with the fast command, %0d with the BX sync after reset, %0d errors",
                 frames, fast_frames, sync_frames, errors);
        if (errors != 0 || frames < 100)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule
