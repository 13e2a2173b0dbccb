// Command frame serializer of one command pair
//
// The encoder's payload, scrambled from a zero state, is sampled at the
// frame boundary that follows its toggle, completed with the previous line
// frame's share of the scrambler and sent four bits a lane cycle in the
// interleaved order, one bit of each of four codewords. The message bits come
// from the scrambled payload and the header, and four serial BCH encoders
// append each codeword's parity. The boundary is placed half a frame after
// the first toggle following reset and then runs freely, because the core
// and lane clocks share one PLL. A slot without a new frame is sent as zeros.
// A lane reset (stop) lets the frame in progress finish and then holds the
// line low until it is released, because a frame cut short by zeros can
// still decode as a good frame.

module cmd_serializer
    import frame_pkg::*;
(
    input  logic        sclk,
    input  logic        stop,
    input  logic [51:0] scrambled,
    input  logic        frame_toggle,
    output logic [3:0]  tx_bits,
    output logic        phy_rst
);

    localparam int CYCLES = 30;
    localparam int LAST   = CYCLES - 1;
    localparam int CENTRE = CYCLES / 2 - 1;
    localparam int GUARD  = 4;
    localparam int EARLY  = 8;

    // Toggle synchronizer
    logic [2:0] toggle_sync;
    logic       arrived;
    logic       arriving;

    always_ff @(posedge sclk)
        toggle_sync <= {toggle_sync[1:0], frame_toggle};

    assign arrived  = toggle_sync[2] ^ toggle_sync[1];
    assign arriving = toggle_sync[1] ^ toggle_sync[0];

    // Lane reset at the end of the frame
    //
    // stop is taken at the next boundary, or at once while the line is low,
    // and a stop shorter than the rest of the frame is kept until then. The
    // reset starts set from configuration, because stop does too and nothing
    // else would set it before the first frame.
    /* verilator lint_off PROCASSINIT */
    logic reset    = 1'b1;
    logic blank    = 1'b1;
    logic stopping = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic boundary;

    always_ff @(posedge sclk) begin
        if (reset) begin
            stopping <= 1'b0;
            reset    <= stop;
        end else begin
            stopping <= stopping || stop;
            reset    <= (stopping || stop) && (boundary || blank);
        end
    end

    // Pad reset, two cycles behind, so the frame's last nibble has left the
    // ODDRX2F. It is held through a clock restart, because the sequencer
    // stops the lane clocks only after every pair has ended its frame.
    /* verilator lint_off PROCASSINIT */
    logic [1:0] phy_hold = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge sclk)
        phy_hold <= {phy_hold[0], reset};

    assign phy_rst = phy_hold[1];

    // Frame position
    //
    // The position in the frame is one-hot, so the nibble to send is picked
    // by an AND-OR, which maps to fewer LUTs than a shift register with a
    // load. Cycles 0 to 14 send bits 14 to 0 of codewords 4 to 7 (tx_bits[i]
    // carrying codeword 4 + i), cycles 15 to 29 those of codewords 0 to 3.
    // Bits 14 to 8 are the message and bits 7 to 0 the parity.
    //
    // The payload is sampled at the boundary, not on arrival, so the boundary
    // must stay clear of the next change of payload. A toggle seen less than
    // EARLY cycles after the boundary, or GUARD cycles before it, places the
    // boundary afresh, half a frame away. In steady state the toggle arrives
    // 13 cycles after the boundary, which leaves at least 58 ns between the
    // toggle and the sample and 37 ns before the encoder's next slot.
    logic [CYCLES-1:0] position;
    logic              aligned;
    logic              replace;
    logic              pending;

    // A reset or a new boundary sets the position to CENTRE through the
    // flops' own set and reset, and it rotates otherwise.
    (* keep *)
    always_ff @(posedge sclk)
        if (reset || replace)
            position <= CYCLES'(1) << CENTRE;
        else
            position <= {position[CYCLES-2:0], position[CYCLES-1]};

    // New boundary, decided a cycle ahead
    //
    // replace restarts the position, its copy and the four encoders, so it
    // leaves a flop. It is taken from the toggle one stage earlier and from
    // the guard window moved back by one position, which is where the
    // rotation puts it. After a reset or a new boundary the position is
    // CENTRE, outside the window.
    always_ff @(posedge sclk)
        replace <= arriving && (reset || !replace && (!aligned || position[CYCLES-1]
                   || position[CYCLES-2 -: GUARD + 1] != '0 || position[EARLY-2:0] != '0));

`ifndef SYNTHESIS
    // The decision taken ahead must equal the one from the position itself
    always @(posedge sclk)
        if (!reset && replace !== (arrived && (!aligned || position[CYCLES-1 -: GUARD + 1] != '0
                                                     || position[EARLY-1:0] != '0)))
            $error("cmd_serializer: boundary decided ahead differs from the position");
`endif

    // boundary is set in the cycle that the position is LAST
    always_ff @(posedge sclk) begin
        if (reset) begin
            aligned  <= 1'b0;
            boundary <= 1'b0;
            pending  <= 1'b0;
        end else begin
            boundary <= aligned && !replace && position[LAST-1];
            if (replace)
                aligned <= 1'b1;
            if (arrived)
                pending <= 1'b1;
            else if (boundary)
                pending <= 1'b0;
        end
    end

    // Payload being sent, or zeros when no frame came for this slot
    //
    // A hybrid descrambles each frame against the one before it on the line,
    // which is a zero frame after a reset or an empty slot. The encoder
    // cannot see either, so the line state's share is added here. It is
    // registered during the slot, and at the boundary only an XOR is left.
    logic [51:0] sending;
    logic [51:0] line_share;

    always_ff @(posedge sclk)
        line_share <= blank ? '0 : scramble_payload('0, sending);

    always_ff @(posedge sclk)
        if (boundary && pending)
            sending <= scrambled ^ line_share;

    always_ff @(posedge sclk) begin
        if (reset)
            blank <= 1'b1;
        else if (boundary)
            blank <= !pending;
    end

    // Parity cycles, 7 to 13 and 22 to 29. Cycle 14 is left out because a
    // new boundary restarts the position there.
    logic parity_phase;

    always_ff @(posedge sclk)
        if (reset || replace)
            parity_phase <= 1'b0;
        else
            parity_phase <= position[6] || position[21] ||
                            (parity_phase && !position[13] && !position[29]);

    // Serial BCH encoders
    //
    // Each divides its codeword's message by the generator as the message
    // bits go out and then shifts the remainder out, which leaves it at
    // zero for the next codeword. A new boundary clears it. Parity bit 0 of
    // codewords 4 to 7 is taken from the payload instead, so that cycle 14
    // right after a new boundary still sends the frame's own bit.
    logic [3:0] pick;

    for (genvar i = 0; i < 4; i++) begin : g_codeword
        logic [7:0] remainder;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [7:0] payload_parity;
        /* verilator lint_on UNUSEDSIGNAL */
        logic       message_bit;
        logic       feedback;

        assign payload_parity = bch_remainder({HEADER[i], sending[6*i +: 6], 8'h00});

        // Own copy of the position
        //
        // Each codeword reads its own copy of the 14 position bits it uses,
        // so no copy flop has sinks in more than one codeword and the ring
        // and boundary logic keep short nets. pick_upper copies positions 29
        // and 0 to 5 and pick_lower positions 14 to 20. Yosys merges the
        // copies with each other and with the ring unless they carry keep.
        logic [6:0] pick_upper;
        logic [6:0] pick_lower;

        (* keep *)
        always_ff @(posedge sclk)
            if (reset || replace) begin
                pick_upper <= '0;
                pick_lower <= 7'd1;
            end else begin
                pick_upper <= {position[4:0], position[CYCLES-1 -: 2]};
                pick_lower <= position[19:13];
            end

        // Message bit, picked a cycle ahead
        //
        // The bit for the next position is picked from the current one, so
        // the wide AND-OR has a cycle of its own ahead of the encoder. This
        // holds because sending is loaded only as the position moves to 0,
        // whose bit is the header, and a new boundary moves the position to
        // CENTRE, which carries no message bit.
        always_ff @(posedge sclk) begin
            logic next_bit;
            next_bit = pick_upper[0] && HEADER[i];
            for (int n = 1; n < 7; n++)
                next_bit = next_bit || (pick_upper[n] && sending[6*i + 6 - n]);
            for (int n = 15; n < 22; n++)
                next_bit = next_bit || (pick_lower[n-15] && sending[24 + 7*i + 21 - n]);
            message_bit <= !(reset || replace) && next_bit;
        end

`ifndef SYNTHESIS
        // The bit picked ahead must equal the pick from the position itself
        always @(posedge sclk) begin
            logic direct;
            direct = position[0] && HEADER[i];
            for (int n = 1; n < 7; n++)
                direct = direct || (position[n] && sending[6*i + 6 - n]);
            for (int n = 15; n < 22; n++)
                direct = direct || (position[n] && sending[24 + 7*i + 21 - n]);
            if (!reset && direct !== message_bit)
                $error("cmd_serializer: message bit %0d picked ahead differs from the position", i);
        end
`endif

        assign pick[i]  = message_bit || (parity_phase && remainder[7]) ||
                          (pick_lower[0] && payload_parity[0]);
        assign feedback = (message_bit ^ remainder[7]) && !parity_phase && !pick_lower[0];

        always_ff @(posedge sclk)
            if (reset || replace)
                remainder <= '0;
            else
                remainder <= {remainder[6:0], 1'b0} ^ (feedback ? GENERATOR[7:0] : 8'h00);
    end

    // Output, one cycle behind the position
    always_ff @(posedge sclk)
        if (reset || blank)
            tx_bits <= '0;
        else
            tx_bits <= pick;

endmodule
