// Gigabit MAC transmit for one port, one byte per sys_clk cycle.
//
// The packetizer stages each datagram payload in one of two 512-word slots of
// a block RAM and then hands over its descriptor. A frame starts only at a
// frame boundary, reply frames first: the MAC sends preamble and SFD, then
// either the Ethernet, IPv4, UDP and datagram headers followed by the staged
// payload, or the reply frame as it streams in, then padding, FCS and the
// inter-frame gap. The header is loaded as the frame starts into a ring of
// byte registers that turns once a cycle, and the IPv4 checksum is summed one
// word a cycle during the preamble and written into the ring.
module mac_tx
  import eth_pkg::*;
#(
  parameter logic [3:0] PORT = 4'd0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [47:0] dst_mac,
  input  logic [31:0] dst_ip,
  input  logic [15:0] dst_port,

  input  logic        payload_we,
  input  logic [8:0]  payload_addr,
  input  logic [31:0] payload_data,
  input  logic        datagram_valid,
  input  logic [10:0] datagram_length,
  input  logic [15:0] datagram_offset,
  input  logic        datagram_restart,
  input  logic [31:0] datagram_sequence,
  output logic        datagram_room,

  input  logic        reply_valid,
  input  logic [7:0]  reply_data,
  input  logic        reply_last,
  output logic        reply_ready,

  output logic [7:0]  tx_data,
  output logic        tx_en,

  input  logic        counters_clear,
  output logic [31:0] datagrams_sent,
  output logic [31:0] frames_sent
);

  localparam int HEADER_BYTES = ETH_HEADER_BYTES + IPV4_HEADER_BYTES + UDP_HEADER_BYTES +
                                DATAGRAM_HEADER_BYTES;
  localparam int UDP_BYTES    = UDP_HEADER_BYTES + DATAGRAM_HEADER_BYTES;
  localparam int IP_BYTES     = IPV4_HEADER_BYTES + UDP_BYTES;

  // Constant words of the IPv4 header: version and length, flags with
  // don't fragment, TTL and protocol
  localparam logic [16:0] IP_CONSTANT_SUM = 17'h4500 + 17'h4000 + 17'({IP_TTL, IP_PROTOCOL_UDP});

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, REPLY, PAD, FCS, GAP} phase_t;

  // Payload slots
  (* no_rw_check *)
  logic [31:0] payload_ram [1024];
  logic [31:0] payload_q;
  logic [31:0] payload_stage;
  logic [31:0] payload_word;
  logic        fill_slot, send_slot;
  logic [1:0]  slot_full;
  logic [10:0] slot_length   [2];
  logic [15:0] slot_offset   [2];
  logic        slot_restart  [2];
  logic [31:0] slot_sequence [2];

  phase_t      phase;
  logic        sending_reply;
  logic [5:0]  count;
  logic [10:0] payload_left;
  logic [8:0]  word_index;
  logic [1:0]  byte_lane;
  logic [6:0]  frame_bytes;
  logic [7:0]  header_byte;
  logic [31:0] crc;
  logic [16:0] ip_sum;
  logic        payload_last;
  logic        pad_due;

  logic       payload_read;
  logic       read_due;
  logic       slot_release;
  logic [7:0] byte_out;
  logic       byte_valid;
  logic       byte_in_crc;
  logic       byte_is_fcs;
  logic       frame_done;

  // Output stage
  logic       stage_valid;
  logic       stage_in_crc;
  logic       stage_is_fcs;
  logic       stage_first;
  logic [7:0] stage_byte;

  assign datagram_room = !rst && !slot_full[fill_slot];
  assign reply_ready   = phase == REPLY;

  // Staging RAM. A word is read three cycles before its first byte is
  // needed and passes two fabric flops, so the block RAM's output delay and
  // the hop from its row, which can be far from the port, each have a cycle
  // of their own.
  //
  // The packetizer writes only a free slot and the sequencer reads only a
  // full one, so a read never meets a write to the same word, and the two
  // ports are kept in separate processes to spare the bypass logic.
  always_ff @(posedge clk)
    if (payload_we)
      payload_ram[{fill_slot, payload_addr}] <= payload_data;

  // The read enable is decided a cycle ahead and registered, because the
  // RAM's enable pin is as far from the sequencer as its data. A word is
  // read at the last preamble byte and at the second byte of every payload
  // word, and a payload word that follows byte 0 is always still payload
  // unless the content ends there.
  always_ff @(posedge clk)
    payload_read <= !rst && ((phase == PREAMBLE && count == 6'd6) ||
                             (phase == PAYLOAD && byte_lane == 2'd0 && !payload_last));

  always_ff @(posedge clk) begin
    if (payload_read)
      payload_q <= payload_ram[{send_slot, word_index}];
    payload_stage <= payload_q;
    payload_word  <= payload_stage;
  end

  // Slot hand-over and release
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      slot_full <= '0;
    end else begin
      if (datagram_valid && datagram_room) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot            <= !fill_slot;
      end
      if (slot_release) begin
        slot_full[send_slot] <= 1'b0;
        send_slot            <= !send_slot;
      end
    end
  end

  always_ff @(posedge clk)
    if (datagram_valid && datagram_room) begin
      slot_length[fill_slot]   <= datagram_length;
      slot_offset[fill_slot]   <= datagram_offset;
      slot_restart[fill_slot]  <= datagram_restart;
      slot_sequence[fill_slot] <= datagram_sequence;
    end

  // Byte selection
  always_comb begin
    byte_out     = 8'h00;
    byte_valid   = 1'b1;
    byte_in_crc  = 1'b1;
    byte_is_fcs  = 1'b0;
    read_due     = 1'b0;
    slot_release = 1'b0;
    frame_done   = 1'b0;
    case (phase)
      IDLE: begin
        byte_valid  = 1'b0;
        byte_in_crc = 1'b0;
      end
      PREAMBLE: begin
        byte_out     = count == 6'd7 ? SFD_BYTE : PREAMBLE_BYTE;
        byte_in_crc  = 1'b0;
        read_due     = count == 6'd7;
      end
      HEADER:
        byte_out = header_byte;
      PAYLOAD: begin
        case (byte_lane)
          2'd0:    byte_out = payload_word[31:24];
          2'd1:    byte_out = payload_word[23:16];
          2'd2:    byte_out = payload_word[15:8];
          default: byte_out = payload_word[7:0];
        endcase
        read_due     = byte_lane == 2'd1;
        slot_release = payload_last;
      end
      REPLY:
        byte_out = reply_data;
      PAD:
        byte_out = 8'h00;
      FCS: begin
        byte_out    = {6'd0, count[1:0]};
        byte_in_crc = 1'b0;
        byte_is_fcs = 1'b1;
        frame_done  = count == 6'd3;
      end
      default: begin
        byte_valid  = 1'b0;
        byte_in_crc = 1'b0;
      end
    endcase
  end

  // The content ends either at the last payload byte or at reply_last. A
  // frame shorter than the minimum continues with padding.
  logic content_end;

  assign content_end = (phase == PAYLOAD && payload_last) ||
                       (phase == REPLY && reply_valid && reply_last);

  // Frame sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= IDLE;
      count         <= '0;
      sending_reply <= 1'b0;
    end else begin
      count <= count + 6'd1;
      case (phase)
        IDLE: begin
          count <= '0;
          if (reply_valid) begin
            phase         <= PREAMBLE;
            sending_reply <= 1'b1;
          end else if (slot_full[send_slot]) begin
            phase         <= PREAMBLE;
            sending_reply <= 1'b0;
          end
        end
        PREAMBLE:
          if (count == 6'd7) begin
            if (sending_reply)
              phase <= REPLY;
            else
              phase <= HEADER;
            count <= '0;
          end
        HEADER:
          if (count == 6'(HEADER_BYTES - 1))
            phase <= PAYLOAD;
        PAYLOAD, REPLY:
          if (content_end) begin
            if (pad_due)
              phase <= PAD;
            else
              phase <= FCS;
            count <= '0;
          end
        PAD:
          if (!pad_due) begin
            phase <= FCS;
            count <= '0;
          end
        FCS:
          if (frame_done) begin
            phase <= GAP;
            count <= '0;
          end
        default:
          if (count == 6'(INTERFRAME_GAP - 2))
            phase <= IDLE;
      endcase
    end
  end

  // Descriptor of the slot being sent. A data frame leaves IDLE only once
  // its slot is full, and the descriptor is written at the same edge as the
  // full flag, so it is current when the frame starts.
  logic [10:0] length_next;

  assign length_next = slot_length[send_slot];

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      payload_left <= length_next;
      payload_last <= length_next == 11'd1;
    end else if (phase == PAYLOAD) begin
      payload_left <= payload_left - 11'd1;
      payload_last <= payload_left == 11'd2;
    end
  end

  // Header register
  //
  // The whole header is loaded into a ring of byte slots while the MAC is
  // idle, from the address inputs and the descriptor, and the ring turns one
  // slot a cycle from then on. The preamble has a fixed length, so every
  // byte passes slot 0 exactly when it is due and no byte select is needed.
  // The ring is loaded turned back by PREAMBLE_BYTES, because byte 0 is
  // taken at the SFD. During the preamble the checksum words are read from
  // the slots their bytes sit in at that cycle.
  //
  // A payload of at most 1,460 bytes keeps both lengths within 11 bits.
  localparam int IP_LENGTH_BYTE = ETH_HEADER_BYTES + 2;
  localparam int SEQUENCE_BYTE  = ETH_HEADER_BYTES + 4;
  localparam int CHECKSUM_BYTE  = ETH_HEADER_BYTES + 10;
  localparam int SRC_IP_BYTE    = ETH_HEADER_BYTES + 12;
  localparam int DST_IP_BYTE    = ETH_HEADER_BYTES + 16;

  logic [HEADER_BYTES*8-1:0] header_image;
  logic [HEADER_BYTES*8-1:0] header_load;
  logic [HEADER_BYTES*8-1:0] header_slot;

  // Slot that holds a header byte at a cycle of the frame, counted from the
  // first preamble byte
  function automatic int slot_of(input int index, input int cycle);
    return (index + PREAMBLE_BYTES - cycle + HEADER_BYTES) % HEADER_BYTES;
  endfunction

  function automatic logic [15:0] word_at(input logic [HEADER_BYTES*8-1:0] slots,
                                          input int index, input int cycle);
    return {slots[8*slot_of(index, cycle) +: 8], slots[8*slot_of(index + 1, cycle) +: 8]};
  endfunction

  assign header_image = {dst_mac, src_mac, ETHERTYPE_IPV4,
                         16'h4500, 5'd0, length_next + 11'(IP_BYTES),
                         slot_sequence[send_slot][15:0], 16'h4000,
                         IP_TTL, IP_PROTOCOL_UDP, 16'h0000, src_ip, dst_ip,
                         UDP_PORT_EVENT, dst_port, 5'd0, length_next + 11'(UDP_BYTES), 16'h0000,
                         DATAGRAM_MAGIC, DATAGRAM_VERSION, PORT, 7'd0, slot_restart[send_slot],
                         slot_sequence[send_slot], slot_offset[send_slot], 5'd0, length_next};

  always_comb
    for (int i = 0; i < HEADER_BYTES; i++)
      header_load[8*slot_of(i, 0) +: 8] = header_image[8*(HEADER_BYTES - 1 - i) +: 8];

  // The checksum is final in the cycle of header byte 1. At the end of that
  // cycle it is written into the two slots its bytes hold in the next one.
  localparam int CHECKSUM_CYCLE = PREAMBLE_BYTES + 3;

  always_ff @(posedge clk)
    if (phase == IDLE) begin
      header_slot <= header_load;
    end else begin
      header_slot <= {header_slot[7:0], header_slot[HEADER_BYTES*8-1:8]};
      if (phase == HEADER && count == 6'd1) begin
        header_slot[8*slot_of(CHECKSUM_BYTE, CHECKSUM_CYCLE) +: 8]     <= ~ip_sum[15:8];
        header_slot[8*slot_of(CHECKSUM_BYTE + 1, CHECKSUM_CYCLE) +: 8] <= ~ip_sum[7:0];
      end
    end

  // IPv4 checksum, one word a cycle while the preamble goes out
  //
  // The sum is kept in one's complement as it goes: the carry out of each
  // step is added back in the next, and two steps of the carry alone, at the
  // end of the preamble and at the first header byte, finish it.
  // The word added at preamble byte n is picked at byte n - 1, which keeps
  // the selection out of the adder's path.
  logic [15:0] ip_word;
  logic [10:0] ip_length;

  assign ip_length = 11'(word_at(header_slot, IP_LENGTH_BYTE, 0));

  always_ff @(posedge clk)
    case (count[2:0])
      3'd0:    ip_word <= word_at(header_slot, SEQUENCE_BYTE, 0);
      3'd1:    ip_word <= word_at(header_slot, SRC_IP_BYTE, 1);
      3'd2:    ip_word <= word_at(header_slot, SRC_IP_BYTE + 2, 2);
      3'd3:    ip_word <= word_at(header_slot, DST_IP_BYTE, 3);
      3'd4:    ip_word <= word_at(header_slot, DST_IP_BYTE + 2, 4);
      3'd5:    ip_word <= IP_CONSTANT_SUM[15:0];
      default: ip_word <= 16'h0000;
    endcase

  always_ff @(posedge clk)
    if (phase == PREAMBLE && count == 6'd0)
      ip_sum <= {6'd0, ip_length} + {16'd0, IP_CONSTANT_SUM[16]};
    else if (phase == PREAMBLE || phase == HEADER && count == 6'd0)
      ip_sum <= {1'b0, ip_sum[15:0]} + {1'b0, ip_word} + {16'd0, ip_sum[16]};

  always_ff @(posedge clk)
    header_byte <= header_slot[7:0];

  // Payload bytes, most significant first
  always_ff @(posedge clk) begin
    // Word 0 is read at the end of the preamble and held through the header
    if (phase == PREAMBLE) begin
      word_index <= count == 6'd7 ? 9'd1 : 9'd0;
      byte_lane  <= 2'd0;
    end else if (phase == PAYLOAD) begin
      byte_lane <= byte_lane + 2'd1;
      if (byte_lane == 2'd1)
        word_index <= word_index + 9'd1;
    end
  end

  // Output stage. The FCS bytes are formed here, one cycle behind the
  // sequencer, when the CRC holds every byte before them.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      tx_en       <= 1'b0;
      tx_data     <= 8'h00;
    end else begin
      stage_valid <= byte_valid;
      tx_en       <= stage_valid;
      tx_data     <= stage_is_fcs ? fcs_byte(crc, stage_byte[1:0]) : stage_byte;
    end
    stage_byte   <= byte_out;
    stage_in_crc <= byte_in_crc;
    stage_is_fcs <= byte_is_fcs;
    stage_first  <= phase == PREAMBLE;

    if (stage_first)
      crc <= CRC_INIT;
    else if (stage_in_crc)
      crc <= crc32_byte(crc, stage_byte);

    // pad_due stands for frame_bytes < MIN_FRAME_BYTES - 1, decided as the
    // count steps, so the compare stays out of the sequencer
    if (phase == PREAMBLE) begin
      frame_bytes <= '0;
      pad_due     <= 1'b1;
    end else if (byte_in_crc && frame_bytes != 7'h7F) begin
      frame_bytes <= frame_bytes + 7'd1;
      pad_due     <= pad_due && frame_bytes != 7'(MIN_FRAME_BYTES - 2);
    end
  end

  // Counters
  //
  // Each saturates on the carry out of its own increment, which the carry
  // chain gives for free.
  logic [32:0] frames_next;
  logic [32:0] datagrams_next;

  assign frames_next    = {1'b0, frames_sent} + 33'd1;
  assign datagrams_next = {1'b0, datagrams_sent} + 33'd1;

  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      datagrams_sent <= '0;
      frames_sent    <= '0;
    end else if (frame_done) begin
      if (!frames_next[32])
        frames_sent <= frames_next[31:0];
      if (!sending_reply && !datagrams_next[32])
        datagrams_sent <= datagrams_next[31:0];
    end
  end

`ifndef SYNTHESIS
  // Every decision made ahead must match what it stands for in every cycle
  always @(posedge clk)
    if (!rst) begin
      if (payload_read !== read_due)
        $error("mac_tx: payload read decided ahead differs from the sequencer");
      if (phase != IDLE && payload_last !== (payload_left == 11'd1))
        $error("mac_tx: payload_last differs from the payload count");
      if (phase != IDLE && phase != PREAMBLE &&
          pad_due !== (frame_bytes < 7'(MIN_FRAME_BYTES - 1)))
        $error("mac_tx: pad_due differs from the frame byte count");
    end
`endif

endmodule
