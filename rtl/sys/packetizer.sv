// Packetizer: cuts the event FIFO stream into datagram payloads.
//
// Entries are read one a cycle into the staging slot of a port with room and
// the datagram is handed over when it holds 365 entries, or when its oldest
// entry has waited FLUSH_US and nothing more is waiting. A parser follows the
// record lengths so that, when the writer reports a reset with a record open,
// the datagram in progress is closed and an abort record opens a new one with
// the restart flag. Tag bytes that were never committed read as zero in the
// abort record. After its own reset the packetizer skips to the first
// record that starts at an entry boundary.
module packetizer
  import eth_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   rd_ready,
  output logic                   rd_en,
  // Entry bits 35:34 are zero by format and not looked at
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]            rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   rd_writer_reset,

  input  logic                   readout_enable,
  input  logic [15:0]            flush_us,

  input  logic [1:0]             port_room,
  output logic [1:0]             payload_we,
  output logic [8:0]             payload_addr,
  output logic [31:0]            payload_data,
  output logic [1:0]             datagram_valid,
  output logic [10:0]            datagram_length,
  output logic [15:0]            datagram_offset,
  output logic                   datagram_restart,
  output logic [31:0]            datagram_sequence,

  input  logic                   counters_clear,
  output logic [31:0]            next_sequence,
  output logic [31:0]            aborts
);

  localparam int CYCLES_PER_US = 125;  // sys_clk

  logic arriving;
  logic hunting;
  logic restart_next;

  // Datagram under construction
  logic        open;
  logic        port;
  logic        last_port;
  logic [8:0]  count;
  logic        offset_found;
  logic [15:0] offset;
  logic        restart;

  // Record parser, lengths in 16-bit units
  logic [17:0] remaining;
  logic        need_length;
  logic [1:0]  header_index;
  logic        start_half;
  logic [3:0]  record_epoch;
  logic [31:0] record_tag;

  // Abort record
  logic        abort_pending;
  logic [1:0]  abort_step;

  // Flush timer
  logic [6:0]  prescale;
  logic [15:0] age;
  logic        age_clear;

  logic        record_open;
  logic        count_full, count_last, count_step;
  logic [8:0]  count_next;
  logic        word_in;
  logic        start_here;
  logic        start_second;
  logic        below_limit, below_limit_next;
  logic [1:0]  room;
  logic        any_room;
  logic        choose_port;
  logic        expired;
  logic        close;
  logic        abort_ready;
  logic        abort_write;
  logic [31:0] abort_word;

  assign start_here   = rd_data[32];
  assign start_second = rd_data[33];
  assign word_in      = arriving && !(hunting && !(start_here && !start_second));
  // The entry limit is kept in flops for both values of word_in, so the
  // entry just read only drives the last multiplexer before rd_en.
  assign below_limit      = !count_full;
  assign below_limit_next = !count_full && !count_last;
  // Room is taken from flops, so the ports' resets and slot flags stay off
  // rd_en. A port's room is only lost by a hand-over to it, so the port
  // handed over is masked until its own flag has followed.
  assign any_room     = room != 2'b00 && datagram_valid == 2'b00;
  assign choose_port  = room == 2'b11 ? !last_port : room[1];

  // Abort handling waits until the last entry read has been parsed
  assign abort_ready  = abort_pending && !arriving && abort_step == 2'd0;
  assign abort_write  = abort_step != 2'd0;

  assign close = open && !arriving && !abort_write &&
                 (count_full ||
                  (expired && (!rd_ready || !readout_enable)) ||
                  (abort_ready && record_open));

  // close is left out of rd_en. With an entry ready and no abort under way
  // it can only rise on a full datagram, which below_limit already stops.
  // The packetizer's own terms are decided a cycle ahead into two flops,
  // one for each value of word_in, so only the ready flags, the entry just
  // read and inputs from flops are left in front of the FIFO's enables.
  logic permit_word, permit_idle;

  assign rd_en = !rst && rd_ready && readout_enable && !rd_writer_reset &&
                 (word_in ? permit_word : permit_idle);

  always_comb
    case (abort_step)
      2'd1:    abort_word = {EVENT_MARKER, record_epoch, 4'b1001, 16'h0000};
      2'd2:    abort_word = record_tag;
      default: abort_word = 32'h0FFF_FFFF;
    endcase

  // count_full and count_last stand for count at the entry limit and one
  // below. They step along with count rather than compare count_next.
  assign count_step = word_in || abort_write;
  assign count_next = close ? 9'd0 : count + 9'(count_step);

  always_ff @(posedge clk)
    room <= rst ? 2'b00 : port_room & ~datagram_valid;

  // Read terms for the next cycle
  logic abort_pending_next, abort_write_next, open_next, full_next, last_next, any_room_next;

  assign abort_pending_next = (abort_pending || rd_writer_reset) && !(abort_ready && !record_open) &&
                              !(abort_write && abort_step == 2'd3);
  assign abort_write_next   = (abort_ready && record_open && !open && any_room) ||
                              (abort_write && abort_step != 2'd3);
  assign open_next          = !close && (open || count_step);
  assign full_next          = !close && (count_step ? count_last : count_full);
  assign last_next          = !close && (count_step ? count == 9'(MAX_PAYLOAD_ENTRIES - 2) : count_last);
  assign any_room_next      = !close && (port_room & ~datagram_valid) != 2'b00;

  always_ff @(posedge clk)
    if (rst) begin
      permit_word <= 1'b1;
      permit_idle <= 1'b0;
    end else begin
      permit_word <= !abort_pending_next && !abort_write_next && !full_next && !last_next;
      permit_idle <= !abort_pending_next && !abort_write_next &&
                     (open_next ? !full_next : any_room_next);
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (permit_word !== (!abort_pending && !abort_write && below_limit_next))
        $error("packetizer: permit_word differs from the read terms");
      if (permit_idle !== (!abort_pending && !abort_write && (open ? below_limit : any_room)))
        $error("packetizer: permit_idle differs from the read terms");
    end
`endif

  // Entry reads and datagram fill
  always_ff @(posedge clk) begin
    if (rst) begin
      arriving       <= 1'b0;
      hunting        <= 1'b1;
      restart_next   <= 1'b1;
      open           <= 1'b0;
      count          <= '0;
      count_full     <= 1'b0;
      count_last     <= 1'b0;
      last_port      <= 1'b1;
      abort_pending  <= 1'b0;
      abort_step     <= '0;
      payload_we     <= '0;
      datagram_valid <= '0;
    end else begin
      arriving       <= rd_en;
      payload_we     <= '0;
      datagram_valid <= '0;
      count          <= count_next;
      count_full     <= !close && (count_step ? count_last : count_full);
      count_last     <= !close && (count_step ? count == 9'(MAX_PAYLOAD_ENTRIES - 2) : count_last);

      if (rd_writer_reset)
        abort_pending <= 1'b1;

      if (word_in || abort_write) begin
        if (!open) begin
          port      <= choose_port;
          last_port <= choose_port;
          restart   <= restart_next || abort_write;
        end
        payload_we[open ? port : choose_port] <= 1'b1;
        open         <= 1'b1;
        restart_next <= 1'b0;
        if (word_in)
          hunting <= 1'b0;
      end

      if (abort_ready) begin
        if (!record_open)
          abort_pending <= 1'b0;
        else if (!open && any_room)
          abort_step <= 2'd1;
      end else if (abort_write) begin
        abort_step <= abort_step + 2'd1;
        if (abort_step == 2'd3) begin
          abort_step    <= 2'd0;
          abort_pending <= 1'b0;
        end
      end

      if (close) begin
        datagram_valid[port] <= 1'b1;
        open                 <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // A payload word only goes to a port that still has its slot free
  always @(posedge clk)
    if (!rst && (payload_we & ~port_room) != 2'b00)
      $error("packetizer: payload written to a port without room");
`endif

  // Offset of the first record start, and the descriptor
  always_ff @(posedge clk) begin
    payload_addr <= count;
    payload_data <= abort_write ? abort_word : rd_data[31:0];

    if (!open) begin
      offset_found <= 1'b0;
      offset       <= NO_RECORD_OFFSET;
    end
    if (abort_write && !open) begin
      offset_found <= 1'b1;
      offset       <= 16'd0;
    end else if (word_in && start_here && !(open && offset_found)) begin
      offset_found <= 1'b1;
      offset       <= {5'd0, count, start_second, 1'b0};
    end

    if (close) begin
      datagram_length   <= {count, 2'b00};
      datagram_offset   <= offset;
      datagram_restart  <= restart;
      datagram_sequence <= next_sequence;
    end
  end

  // Sequence number and abort count
  always_ff @(posedge clk) begin
    if (rst)
      next_sequence <= '0;
    else if (close)
      next_sequence <= next_sequence + 32'd1;

    if (rst || counters_clear)
      aborts <= '0;
    else if (abort_step == 2'd3 && aborts != '1)
      aborts <= aborts + 32'd1;
  end

  // Record parser. record_open is need_length || remaining != 0, kept in a
  // flop because it decides close.
  logic [15:0] length_low, length_high;

  assign length_low  = rd_data[15:0];
  assign length_high = rd_data[31:16];

  always_ff @(posedge clk) begin
    if (rst || abort_write) begin
      remaining   <= '0;
      need_length <= 1'b0;
      record_open <= 1'b0;
    end else if (word_in) begin
      record_open <= 1'b1;
      if (start_here && start_second) begin
        need_length  <= 1'b1;
        remaining    <= '0;
        header_index <= 2'd1;
        start_half   <= 1'b1;
        record_epoch <= rd_data[7:4];
        record_tag   <= '0;
      end else if (start_here) begin
        need_length  <= 1'b0;
        remaining    <= 18'(length_low) + {1'b0, length_low, 1'b0} + 18'd4;
        header_index <= 2'd1;
        start_half   <= 1'b0;
        record_epoch <= rd_data[23:20];
        record_tag   <= '0;
      end else begin
        if (need_length) begin
          need_length <= 1'b0;
          remaining   <= 18'(length_high) + {1'b0, length_high, 1'b0} + 18'd3;
        end else begin
          remaining   <= remaining > 18'd2 ? remaining - 18'd2 : 18'd0;
          record_open <= remaining > 18'd2;
        end
        if (header_index == 2'd1 && !start_half)
          record_tag <= rd_data[31:0];
        if (header_index == 2'd1 && start_half)
          record_tag[31:16] <= rd_data[15:0];
        if (header_index == 2'd2 && start_half)
          record_tag[15:0] <= rd_data[31:16];
        if (header_index != 2'd3)
          header_index <= header_index + 2'd1;
      end
    end
  end

  // Flush timer in microseconds, restarted by each hand-over. The restart
  // is registered, which keeps close and rd_ready off the reset of the age
  // flops, so the timer starts a cycle after the hand-over or the first
  // read. The compare is registered too. The expiry is stale for two cycles
  // after a hand-over, which is harmless because the next datagram opens
  // three cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale  <= '0;
      age       <= '0;
      age_clear <= 1'b0;
      expired   <= 1'b0;
    end else begin
      expired   <= age > flush_us;
      age_clear <= close || (!open && !rd_ready);
      prescale  <= prescale == 7'(CYCLES_PER_US - 1) ? 7'd0 : prescale + 7'd1;
      if (age_clear)
        age <= '0;
      else if (prescale == '0 && age != '1)
        age <= age + 16'd1;
    end
  end

endmodule
