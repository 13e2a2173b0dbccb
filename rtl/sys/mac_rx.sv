// Gigabit receive MAC of one port
//
// The MAC strips the preamble and SFD, runs the CRC over the frame and its
// FCS, and passes the frame without its FCS to the receive FIFO. Bytes leave
// five cycles late, which hides the four FCS bytes and lets the last data byte
// carry the verdict: good when the FCS residue is right, no receive error was
// flagged, the destination is the port's own MAC or broadcast and the length
// is legal. Frames, FCS errors and length drops are reported as toggles for
// counters in the system clock.
module mac_rx
    import eth_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic [7:0]  rx_data,
    input  logic        rx_dv,
    input  logic        rx_err,
    // Quasi-static from the system clock. A change while a frame arrives
    // can only misfilter that frame.
    input  logic [47:0] own_mac,

    output logic [7:0]  out_data,
    output logic        out_valid,
    output logic        out_last,
    output logic        out_good,

    output logic        frame_toggle,
    output logic        fcs_error_toggle,
    output logic        drop_toggle
);

    // Counter toggles are never reset, because a reset toggle would count
    // as an event on the far side.
    /* verilator lint_off PROCASSINIT */
    logic frame_event = 1'b0, fcs_error_event = 1'b0, drop_event = 1'b0;

    // The receive FIFO's crossing registers take out_valid from the first
    // clock edge on, before the reset has reached it, so it starts from its
    // configuration value too.
    initial out_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    assign frame_toggle     = frame_event;
    assign fcs_error_toggle = fcs_error_event;
    assign drop_toggle      = drop_event;

    // Length limits with FCS, no VLAN tag
    localparam int MIN_BYTES = MIN_FRAME_BYTES + FCS_BYTES;
    localparam int MAX_BYTES = 1518;

    typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;
    state_t state;

    logic [31:0] crc, crc_next;
    logic        crc_good;
    logic [10:0] count;
    logic        error_seen, own_match, broadcast_match, too_long;
    logic        address_phase;
    logic [7:0]  own_byte;
    logic [7:0]  delay_data [5];
    logic [4:0]  delay_valid;

    logic frame_end, fcs_ok, address_ok, length_ok;
    assign frame_end  = state == FRAME && !rx_dv;
    assign fcs_ok     = crc_good && !error_seen;
    assign crc_next   = crc32_byte(crc, rx_data);
    assign address_ok = own_match || broadcast_match;
    assign length_ok  = count >= 11'(MIN_BYTES) && !too_long;

    always_ff @(posedge clk) begin
        // receive state
        case (state)
            IDLE:
                if (rx_dv && !rx_err && rx_data == SFD_BYTE)
                    state <= FRAME;
                else if (rx_dv && !rx_err && rx_data == PREAMBLE_BYTE)
                    state <= PREAMBLE;
                else if (rx_dv)
                    state <= DISCARD;
            PREAMBLE:
                if (!rx_dv)
                    state <= IDLE;
                else if (rx_err || (rx_data != PREAMBLE_BYTE && rx_data != SFD_BYTE))
                    state <= DISCARD;
                else if (rx_data == SFD_BYTE)
                    state <= FRAME;
            FRAME:
                if (!rx_dv)
                    state <= IDLE;
            DISCARD:
                if (!rx_dv)
                    state <= IDLE;
        endcase

        // frame checks
        if (state != FRAME) begin
            crc             <= CRC_INIT;
            crc_good        <= CRC_INIT == CRC_RESIDUE;
            count           <= '0;
            error_seen      <= 1'b0;
            own_match       <= 1'b1;
            broadcast_match <= 1'b1;
            too_long        <= 1'b0;
            address_phase   <= 1'b1;
            own_byte        <= own_mac[47:40];
        end else if (rx_dv) begin
            // crc_good stands for crc == CRC_RESIDUE, kept in a flop to
            // shorten the path into the frame end decisions
            crc      <= crc_next;
            crc_good <= crc_next == CRC_RESIDUE;
            if (count == 11'(MAX_BYTES))
                too_long <= 1'b1;
            else
                count <= count + 1'b1;
            if (rx_err)
                error_seen <= 1'b1;
            // The own address byte is picked a byte ahead, and address_phase
            // stands for count < 6, to keep both out of the match enables.
            if (address_phase) begin
                if (rx_data != own_byte)
                    own_match <= 1'b0;
                if (rx_data != 8'hFF)
                    broadcast_match <= 1'b0;
            end
            if (count == 11'd5)
                address_phase <= 1'b0;
            case (count[2:0])
                3'd0:    own_byte <= own_mac[39:32];
                3'd1:    own_byte <= own_mac[31:24];
                3'd2:    own_byte <= own_mac[23:16];
                3'd3:    own_byte <= own_mac[15:8];
                3'd4:    own_byte <= own_mac[7:0];
                default: ;
            endcase
        end

        // delay line, hides the FCS
        delay_data[0]  <= rx_data;
        delay_valid[0] <= state == FRAME && rx_dv;
        for (int i = 1; i < 5; i++) begin
            delay_data[i]  <= delay_data[i-1];
            delay_valid[i] <= delay_valid[i-1] && !frame_end;
        end

        out_valid <= delay_valid[4] && (delay_valid[3] || frame_end);
        out_data  <= delay_data[4];
        out_last  <= frame_end && delay_valid[4];
        out_good  <= frame_end && fcs_ok && address_ok && length_ok;

        // counter events
        if (frame_end && fcs_ok && address_ok)
            frame_event <= !frame_event;
        if (frame_end && !fcs_ok)
            fcs_error_event <= !fcs_error_event;
        if (frame_end && fcs_ok && address_ok && !length_ok)
            drop_event <= !drop_event;

        if (rst) begin
            state            <= IDLE;
            delay_valid      <= '0;
            out_valid        <= 1'b0;
        end
    end

endmodule
