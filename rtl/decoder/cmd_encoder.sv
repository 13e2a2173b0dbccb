// Command frame encoder of one command pair
//
// At the start of every frame slot the encoder takes busy, the pending fast
// command and the next slow-control nibble and scrambles the payload from a
// zero state. A toggle one cycle later tells the serializer in the lane
// clock that a new payload stands. The serializer adds the previous line
// frame's share of the scrambler, the header and the BCH parity as it sends.
// The slots are counted here and kept through core resets, so a reset never
// moves the frames on the line. A fast command is repeated in every frame
// until its target crossing is less than CMD_LEAD crossings ahead. The first slot after
// a core reset schedules a BX sync for crossing SYNC_CROSSING, so the hybrids
// follow the new epoch's bx_count without the host.

module cmd_encoder
    import frame_pkg::*;
#(
    parameter int CMD_LEAD      = 40,
    parameter int SYNC_CROSSING = 2048
) (
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         slot_rst,
    input  logic [15:0]  bx_count,
    input  logic         busy,

    input  logic         reg_write,
    input  logic [1:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,

    output logic [51:0]  scrambled,
    output logic         frame_toggle
);

    localparam logic [1:0] REG_FAST_CMD     = 2'd0;
    localparam logic [1:0] REG_SLOW_WORD    = 2'd1;
    localparam logic [1:0] REG_SLOW_PENDING = 2'd2;
    localparam logic [3:0] CODE_BX_SYNC     = 4'd1;

    // Registers
    logic        sync_armed;
    logic        fast_pending;
    logic [3:0]  fast_code;
    logic [15:0] fast_target;
    logic        slow_pending;
    logic [31:0] slow_word;
    logic [2:0]  slow_nibble;
    logic [31:0] frames_sent;

    // Fast command window
    // The target is compared as a signed 16-bit distance from bx_count. The
    // compare with CMD_LEAD is split at bit 6, which holds for CMD_LEAD below
    // 64, so that it maps to LUTs rather than a second carry chain.
    logic [15:0] lead;
    logic        in_window;

    assign lead      = fast_target - bx_count;
    assign in_window = !lead[15] && (lead[14:6] != '0 || lead[5:0] > 6'(CMD_LEAD));

    // Frame slots
    //
    // The slot count is cleared by the configuration reset only. Were it to
    // restart with the core, a reset shorter than a slot would change the
    // payload before the serializer had sampled it, and a new slot grid
    // makes the serializer place its boundary afresh, which cuts the frame
    // on the line. The first frame after a release therefore carries a
    // crossing from 0 to 9.
    logic [4:0] slot_count;
    logic       slot_start;

    always_ff @(posedge core_clk)
        if (slot_rst)
            slot_count <= '0;
        else
            slot_count <= slot_count == 5'd19 ? 5'd0 : slot_count + 5'd1;

    assign slot_start = slot_count == 5'd0;

    // Frame contents
    logic [47:0] data_field;
    logic [3:0]  slow_bits;

    assign slow_bits  = slow_pending ? slow_word[4*(7 - slow_nibble) +: 4] : 4'd0;
    // The frame's own crossing fills the low bits, so that an idle command
    // stream still changes every frame around the header and a receiver sees
    // the header at one offset only.
    assign data_field = {busy, fast_pending && in_window,
                         fast_pending && in_window ? {fast_code, fast_target} : 20'd0,
                         10'd0, bx_count};

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            sync_armed   <= 1'b1;
            fast_pending <= 1'b0;
            fast_code    <= '0;
            fast_target  <= '0;
            slow_pending <= 1'b0;
            slow_word    <= '0;
            slow_nibble  <= '0;
        end else begin
            if (slot_start) begin
                sync_armed <= 1'b0;
                if (sync_armed) begin
                    fast_pending <= 1'b1;
                    fast_code    <= CODE_BX_SYNC;
                    fast_target  <= 16'(SYNC_CROSSING);
                end else if (fast_pending && !in_window) begin
                    fast_pending <= 1'b0;
                end
                if (slow_pending) begin
                    slow_nibble <= slow_nibble + 3'd1;
                    if (slow_nibble == 3'd7)
                        slow_pending <= 1'b0;
                end
            end

            // A write in a slot start cycle wins, and its frame follows in the
            // next slot. A write before the epoch's first slot replaces the
            // BX sync that the slot would arm.
            if (reg_write && reg_addr == REG_FAST_CMD) begin
                sync_armed   <= 1'b0;
                fast_pending <= reg_wdata[19:16] != 4'd0;
                fast_code    <= reg_wdata[19:16];
                fast_target  <= reg_wdata[15:0];
            end
            if (reg_write && reg_addr == REG_SLOW_WORD) begin
                slow_pending <= 1'b1;
                slow_word    <= reg_wdata;
                slow_nibble  <= '0;
            end
        end
    end

    // Scrambler
    //
    // Only the serializer knows which frame the line carried last, so the
    // payload is scrambled here from a zero state and the serializer adds the
    // share of the previous frame's bits. The output holds still from one
    // cycle before the toggle until the next slot starts, so the serializer
    // samples it without a copy of its own. It and the toggle are never
    // reset, because the serializer is not reached by the core reset.
    // Clearing the output could change a frame still to be sampled, and
    // clearing the toggle could announce one, so the reset only stops both.
    /* verilator lint_off PROCASSINIT */
    logic scrambled_valid;

    initial begin
        scrambled       = '0;
        frame_toggle    = 1'b0;
        scrambled_valid = 1'b0;
    end
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk)
        if (!core_rst && slot_start)
            scrambled <= scramble_payload({slow_bits, data_field}, '0);

    // A frame built in the cycle before a reset is still announced
    always_ff @(posedge core_clk)
        scrambled_valid <= !core_rst && slot_start;

    always_ff @(posedge core_clk)
        if (scrambled_valid)
            frame_toggle <= !frame_toggle;

    // The frame count saturates on the carry out of its increment
    logic [32:0] frames_next;

    assign frames_next = {1'b0, frames_sent} + 33'd1;

    always_ff @(posedge core_clk)
        if (core_rst)
            frames_sent <= '0;
        else if (scrambled_valid && !frames_next[32])
            frames_sent <= frames_next[31:0];

    // Register read
    always_comb begin
        case (reg_addr)
            REG_FAST_CMD:     reg_rdata = {fast_pending, 11'd0, fast_code, fast_target};
            REG_SLOW_WORD:    reg_rdata = slow_word;
            REG_SLOW_PENDING: reg_rdata = {31'd0, slow_pending};
            default:          reg_rdata = frames_sent;
        endcase
    end

endmodule
