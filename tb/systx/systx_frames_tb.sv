// Event FIFO, packetizer and two MACs, frames parsed back into records
`timescale 1ps / 1ps

module systx_frames_tb;
  import eth_pkg::*;

  localparam int DEPTH = 4096;
  localparam int AW    = $clog2(DEPTH);

  int unsigned seed          = 1;
  int unsigned record_target = 3000;
  int unsigned writer_resets = 4;
  int unsigned rate_check    = 1;
  int unsigned sys_resets    = 0;
  int unsigned session       = 0;
  int unsigned errors        = 0;

  logic core_clk = 1'b0;
  logic sys_clk  = 1'b0;
  logic core_rst = 1'b1;
  logic sys_rst  = 1'b1;

  always #6250 core_clk = !core_clk;
  always #4000 sys_clk  = !sys_clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------ DUT

  logic          wr_en = 1'b0;
  logic [35:0]   wr_data = '0;
  logic          wr_commit = 1'b0;
  logic [AW:0]   wr_free;
  logic [AW:0]   rd_avail;
  logic          rd_ready;
  logic          rd_en;
  logic [35:0]   rd_data;
  logic          rd_writer_reset;

  logic          readout_enable = 1'b1;
  logic [15:0]   flush_us = 16'd4;
  logic [1:0]    port_room;
  logic [1:0]    payload_we;
  logic [8:0]    payload_addr;
  logic [31:0]   payload_data;
  logic [1:0]    datagram_valid;
  logic [10:0]   datagram_length;
  logic [15:0]   datagram_offset;
  logic          datagram_restart;
  logic [31:0]   datagram_sequence;
  logic [31:0]   next_sequence, aborts;

  logic [1:0]    reply_valid = '0;
  logic [7:0]    reply_data [2];
  logic [1:0]    reply_last = '0;
  logic [1:0]    reply_ready;
  logic [7:0]    tx_data [2];
  logic [1:0]    tx_en;
  logic [31:0]   datagrams_sent [2];
  logic [31:0]   frames_sent [2];

  localparam logic [47:0] DEST_MAC = 48'h0200_0000_00FE;
  localparam logic [31:0] DEST_IP  = 32'h0A00_0001;

  event_fifo #(.DEPTH(DEPTH), .BANK(1024)) fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en, .wr_data, .wr_commit, .wr_free,
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_avail, .rd_ready, .rd_en, .rd_data, .rd_writer_reset);

  packetizer packer (
    .clk(sys_clk), .rst(sys_rst), .rd_ready, .rd_en, .rd_data, .rd_writer_reset,
    .readout_enable, .flush_us, .port_room, .payload_we, .payload_addr, .payload_data,
    .datagram_valid, .datagram_length, .datagram_offset, .datagram_restart,
    .datagram_sequence, .counters_clear(1'b0), .next_sequence, .aborts);

  for (genvar p = 0; p < 2; p++) begin : g_port
    mac_tx #(.PORT(4'(p))) mac (
      .clk(sys_clk), .rst(sys_rst),
      .src_mac(48'h0200_0000_0000 | 48'(p)), .src_ip(32'h0A00_0010 + 32'(p)),
      .dst_mac(DEST_MAC), .dst_ip(DEST_IP), .dst_port(UDP_PORT_EVENT),
      .payload_we(payload_we[p]), .payload_addr, .payload_data,
      .datagram_valid(datagram_valid[p]), .datagram_length, .datagram_offset,
      .datagram_restart, .datagram_sequence, .datagram_room(port_room[p]),
      .reply_valid(reply_valid[p]), .reply_data(reply_data[p]), .reply_last(reply_last[p]),
      .reply_ready(reply_ready[p]), .tx_data(tx_data[p]), .tx_en(tx_en[p]),
      .counters_clear(1'b0), .datagrams_sent(datagrams_sent[p]), .frames_sent(frames_sent[p]));
  end

  // ------------------------------------------------------------ record writer

  // Every generated record, its bytes and where its first and last 16-bit
  // units landed in the entry stream
  typedef struct {
    logic [7:0]  bytes[$];
    int unsigned first_entry;
    bit          first_half;
    int unsigned last_entry;
    logic [31:0] tag;
    logic [3:0]  epoch;
    int          state;  // 0 pending, 1 complete, 2 aborted, 3 discarded
  } record_t;

  record_t     records[$];
  logic [35:0] entries[$];       // generated, not yet written
  bit          commit_after[$];
  int unsigned entries_made = 0; // stream position of the next generated entry
  int unsigned written = 0;      // entries written (stream position)
  int unsigned committed = 0;
  int unsigned since_commit = 0;
  bit          half_open = 1'b0; // an entry has its first half filled
  logic [15:0] half_value;
  bit          half_starts;
  logic [31:0] next_tag = 32'h1000;
  logic [3:0]  epoch = 4'd0;
  bit          resync_epoch = 1'b1;
  int unsigned writer_percent = 100;
  int unsigned full_speed_cycles = 60000;
  bit          generating = 1'b1;
  bit          writer_done = 1'b0;

  task automatic push_entry(input logic [31:0] data, input bit starts, input bit second,
                            input bit commit);
    since_commit++;
    if (since_commit == MAX_PAYLOAD_ENTRIES)
      commit = 1'b1;
    if (commit)
      since_commit = 0;
    entries.push_back({2'b00, second, starts, data});
    commit_after.push_back(commit);
    entries_made++;
  endtask

  // Adds one 16-bit unit to the entry stream
  task automatic push_unit(input logic [15:0] unit, input bit starts, input bit ends_record);
    if (!half_open) begin
      half_value  = unit;
      half_starts = starts;
      half_open   = 1'b1;
    end else begin
      push_entry({half_value, unit}, half_starts || starts, starts && !half_starts,
                 ends_record);
      half_open = 1'b0;
    end
  endtask

  task automatic make_record();
    record_t     r;
    int unsigned words;
    logic [7:0]  flags;
    words = $urandom_range(0, 9) == 0 ? $urandom_range(100, 700) : $urandom_range(0, 30);
    flags = {epoch, 1'b0, resync_epoch, 2'($urandom_range(0, 3))};
    resync_epoch = 1'b0;
    r.bytes = {EVENT_MARKER, flags, 8'(words >> 8), 8'(words)};
    for (int i = 0; i < 4; i++) r.bytes.push_back(next_tag[31-8*i -: 8]);
    for (int i = 0; i < 4; i++) r.bytes.push_back(8'($urandom));
    for (int i = 0; i < 6 * words; i++) r.bytes.push_back(8'($urandom));
    r.tag   = next_tag;
    r.epoch = epoch;
    r.state = 0;
    next_tag += 32'($urandom_range(1, 3));
    r.first_entry = entries_made;
    r.first_half  = half_open;
    for (int i = 0; i < r.bytes.size(); i += 2)
      push_unit({r.bytes[i], r.bytes[i+1]}, i == 0, i + 2 == r.bytes.size());
    r.last_entry = half_open ? entries_made : entries_made - 1;
    records.push_back(r);
    // A half entry is either shared with the next record or closed by a filler
    if (half_open && $urandom_range(0, 1) == 0)
      push_unit(16'h0000, 1'b0, 1'b1);
  endtask

  // Restart after a writer reset: everything not committed is gone, and the
  // record that was cut is replaced by an abort record on the wire.
  task automatic writer_restart();
    foreach (records[i]) begin
      if (records[i].state != 0)
        continue;
      if (records[i].last_entry < committed)
        records[i].state = 1;
      else if (records[i].first_entry < committed) begin
        // Tag bytes past the commit point are unknown to the packetizer
        int unsigned known;
        known = 4 * (committed - records[i].first_entry) - (records[i].first_half ? 2 : 0);
        for (int k = 0; k < 4; k++)
          if (4 + k >= known)
            records[i].tag[31-8*k -: 8] = 8'h00;
        records[i].state = 2;
      end
      else
        records[i].state = 3;
    end
    entries.delete();
    commit_after.delete();
    entries_made = committed;
    written      = committed;
    since_commit = 0;
    half_open    = 1'b0;
    epoch        = epoch + 4'd1;
    resync_epoch = 1'b1;
  endtask

  int unsigned core_cycle = 0;
  int unsigned resets_done = 0;

  always @(posedge core_clk) begin
    core_cycle++;

    // Model update from what the FIFO sampled on this edge. A commit covers
    // every entry written so far, even when its own entry was refused.
    if (!core_rst) begin
      if (wr_en && wr_free != 0) begin
        void'(entries.pop_front());
        void'(commit_after.pop_front());
        written++;
      end
      if (wr_commit)
        committed = written;
    end

    if (core_rst) begin
      wr_en     <= 1'b0;
      wr_commit <= 1'b0;
      if (core_cycle > 100 && $urandom_range(0, 3) == 0) begin
        writer_restart();
        core_rst <= 1'b0;
      end else if (core_cycle == 50) begin
        core_rst <= 1'b0;
      end
    end else if (resets_done < writer_resets && generating &&
                 $urandom_range(0, 9999) < 3 && core_cycle > 2000) begin
      resets_done++;
      core_rst  <= 1'b1;
      wr_en     <= 1'b0;
      wr_commit <= 1'b0;
    end else begin
      while (generating && entries.size() < 800)
        make_record();
      if (records.size() >= record_target)
        generating = 1'b0;
      // Full speed at first, so that the ports run at line rate for a while
      if (core_cycle > full_speed_cycles && $urandom_range(0, 4999) == 0)
        writer_percent = $urandom_range(10, 100);
      // The last half entry is closed with a filler once generation stops
      if (!generating && entries.size() == 0 && half_open)
        push_unit(16'h0000, 1'b0, 1'b1);
      if (!generating && entries.size() == 0 && !half_open)
        writer_done = 1'b1;
      if (entries.size() != 0 && $urandom_range(1, 100) <= writer_percent) begin
        wr_en     <= 1'b1;
        wr_data   <= entries[0];
        wr_commit <= commit_after[0];
      end else begin
        wr_en     <= 1'b0;
        wr_commit <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------- reply frames

  logic [7:0]  reply_frame [2][$];
  int unsigned reply_index [2];
  logic [7:0]  reply_bytes [2][$];
  int unsigned reply_lengths [2][$];

  for (genvar p = 0; p < 2; p++) begin : g_reply
    always @(posedge sys_clk) begin
      if (sys_rst) begin
        // A reply waiting or on the wire is lost with the reset
        reply_valid[p] <= 1'b0;
        reply_bytes[p].delete();
        reply_lengths[p].delete();
      end else if (reply_valid[p] && reply_ready[p]) begin
        reply_index[p]++;
        if (reply_index[p] == reply_frame[p].size()) begin
          reply_valid[p] <= 1'b0;
        end else begin
          reply_data[p] <= reply_frame[p][reply_index[p]];
          reply_last[p] <= reply_index[p] + 1 == reply_frame[p].size();
        end
      end else if (!reply_valid[p] && generating && $urandom_range(0, 19999) == 0) begin
        int unsigned length;
        length = $urandom_range(14, 120);
        reply_frame[p].delete();
        for (int i = 0; i < 6; i++) reply_frame[p].push_back(8'hFF);
        for (int i = 0; i < 6; i++) reply_frame[p].push_back(i == 5 ? 8'(p) : 8'h00);
        reply_frame[p].push_back(8'h08);
        reply_frame[p].push_back(8'h06);
        for (int i = 14; i < length; i++) reply_frame[p].push_back(8'($urandom));
        foreach (reply_frame[p][i]) reply_bytes[p].push_back(reply_frame[p][i]);
        reply_lengths[p].push_back(length);
        reply_index[p] = 0;
        reply_data[p]  <= reply_frame[p][0];
        reply_last[p]  <= 1'b0;
        reply_valid[p] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ flush time

  // A datagram closed on its flush timer goes 2 to 126 cycles more than
  // flush_us microseconds after the timer starts, or later only in the
  // first cycle after an entry was waiting or arriving. The timer starts two
  // cycles after a hand-over or after a cycle with nothing open and nothing
  // waiting, and in the first cycle after a system reset.
  int unsigned sys_cycle = 0;
  int unsigned timer_start = 0;
  bit          flush_held = 1'b0;
  int unsigned flush_closes = 0;
  int unsigned flush_least = '1;
  int unsigned flush_most = 0;

  always @(posedge sys_clk) begin
    sys_cycle++;
    if (!sys_rst && packer.close && !packer.count_full && !packer.abort_ready) begin
      int unsigned waited;
      waited = sys_cycle - timer_start;
      flush_closes++;
      if (waited < flush_least)
        flush_least = waited;
      if (waited > flush_most && !flush_held)
        flush_most = waited;
      if (waited < 125 * flush_us + 2 || (waited > 125 * flush_us + 126 && !flush_held))
        fail($sformatf("flush after %0d cycles of the timer", waited));
    end
    flush_held = rd_ready || packer.arriving || packer.abort_write;
    if (sys_rst)
      timer_start = sys_cycle + 1;
    else if (packer.close || (!packer.open && !rd_ready))
      timer_start = sys_cycle + 2;
  end

  // ------------------------------------------------------------ frame capture

  typedef struct {
    logic [7:0]  payload[$];
    bit          restart;
    logic [15:0] offset;
    bit          seen;
  } datagram_t;

  // Keyed by system reset session and sequence number
  datagram_t   datagrams [longint unsigned];
  int unsigned datagram_count = 0;
  int          last_sequence [int unsigned];

  function automatic longint unsigned key(input int unsigned in_session, input int unsigned number);
    return {32'(in_session), 32'(number)};
  endfunction
  int unsigned reply_count = 0;
  int unsigned saturated_cycles [2];
  int unsigned saturated_busy [2];

  function automatic logic [15:0] word_at(input logic [7:0] frame[$], input int unsigned at);
    return {frame[at], frame[at+1]};
  endfunction

  task automatic check_frame(input int p, input logic [7:0] frame[$]);
    logic [31:0]  crc;
    logic [159:0] ip;
    int unsigned  length;
    logic [31:0]  sequence_number;
    datagram_t    d;

    for (int i = 0; i < 7; i++)
      if (frame[i] != PREAMBLE_BYTE) begin
        fail($sformatf("port %0d: bad preamble", p));
        return;
      end
    if (frame[7] != SFD_BYTE) begin
      fail($sformatf("port %0d: bad SFD", p));
      return;
    end
    for (int i = 0; i < 8; i++) void'(frame.pop_front());

    if (frame.size() < MIN_FRAME_BYTES + FCS_BYTES)
      fail($sformatf("port %0d: runt frame of %0d bytes", p, frame.size()));
    crc = CRC_INIT;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    if (crc != CRC_RESIDUE)
      fail($sformatf("port %0d: FCS wrong", p));

    // Reply frames come back byte for byte
    if (word_at(frame, 12) == ETHERTYPE_ARP) begin
      int unsigned sent;
      reply_count++;
      if (reply_lengths[p].size() == 0) begin
        fail($sformatf("port %0d: reply frame nobody sent", p));
        return;
      end
      sent = reply_lengths[p].pop_front();
      for (int i = 0; i < sent; i++)
        if (frame[i] != reply_bytes[p].pop_front()) begin
          fail($sformatf("port %0d: reply byte %0d differs", p, i));
          return;
        end
      for (int i = sent; i < frame.size() - FCS_BYTES; i++)
        if (frame[i] != 8'h00)
          fail($sformatf("port %0d: padding not zero", p));
      return;
    end

    // Event datagram
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != DEST_MAC ||
        {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != (48'h0200_0000_0000 | 48'(p)) ||
        word_at(frame, 12) != ETHERTYPE_IPV4)
      fail($sformatf("port %0d: Ethernet header wrong", p));
    for (int i = 0; i < 20; i++) ip[159-8*i -: 8] = frame[14+i];
    if (!ipv4_checksum_ok(ip))
      fail($sformatf("port %0d: IPv4 checksum wrong", p));
    if (ip[159:144] != 16'h4500 || ip[87:80] != IP_PROTOCOL_UDP ||
        ip[63:32] != 32'h0A00_0010 + 32'(p) || ip[31:0] != DEST_IP)
      fail($sformatf("port %0d: IPv4 header wrong", p));
    length = word_at(frame, 52);
    if (ip[143:128] != 16'(length + 40) || word_at(frame, 38) != 16'(length + 20) ||
        word_at(frame, 34) != UDP_PORT_EVENT || word_at(frame, 36) != UDP_PORT_EVENT ||
        word_at(frame, 40) != 16'h0000)
      fail($sformatf("port %0d: IPv4 or UDP length or ports wrong", p));
    if (word_at(frame, 42) != DATAGRAM_MAGIC || frame[44] != {DATAGRAM_VERSION, 4'(p)} ||
        frame[45][7:1] != 7'd0)
      fail($sformatf("port %0d: datagram header wrong", p));
    if (length == 0 || length > MAX_PAYLOAD_BYTES || length % 4 != 0 ||
        54 + length + FCS_BYTES != frame.size() && !(54 + length < MIN_FRAME_BYTES))
      fail($sformatf("port %0d: payload length %0d in a frame of %0d bytes", p, length, frame.size()));
    sequence_number = {frame[46], frame[47], frame[48], frame[49]};
    if (datagrams.exists(key(session, sequence_number)))
      fail($sformatf("sequence %0d sent twice", sequence_number));
    if (!last_sequence.exists(session) || int'(sequence_number) > last_sequence[session])
      last_sequence[session] = int'(sequence_number);
    d.restart = frame[45][0];
    d.offset  = word_at(frame, 50);
    for (int i = 0; i < length; i++) d.payload.push_back(frame[54+i]);
    datagrams[key(session, sequence_number)] = d;
    datagram_count++;
  endtask

  for (genvar p = 0; p < 2; p++) begin : g_capture
    logic [7:0]  frame[$];
    int unsigned idle = 100;
    bit          cut = 1'b0;

    always @(posedge sys_clk) begin
      if (sys_rst && frame.size() != 0)
        cut = 1'b1;
      if (tx_en[p]) begin
        if (frame.size() == 0 && idle < INTERFRAME_GAP)
          fail($sformatf("port %0d: gap of %0d cycles", p, idle));
        frame.push_back(tx_data[p]);
        idle = 0;
      end else begin
        if (frame.size() != 0 && !cut)
          check_frame(p, frame);
        frame.delete();
        cut = 1'b0;
        idle++;
      end

      // Wire use while the FIFO holds more than two full datagrams
      if (rd_avail > 2 * MAX_PAYLOAD_ENTRIES && !sys_rst) begin
        saturated_cycles[p]++;
        if (tx_en[p] || idle <= INTERFRAME_GAP)
          saturated_busy[p]++;
      end
    end
  end

  // ------------------------------------------------------------- reassembly

  task automatic reassemble();
    logic [7:0]  expected[$];
    int unsigned expected_start[$];
    int unsigned next_record = 0;
    logic [7:0]  current[$];
    int unsigned needed;
    int unsigned records_parsed = 0;
    int unsigned aborted = 0;
    int unsigned missing = 0;
    bit          resync;

    foreach (records[i]) begin
      if (records[i].state == 0 || records[i].state == 1) begin
        expected_start.push_back(expected.size());
        foreach (records[i].bytes[j]) expected.push_back(records[i].bytes[j]);
      end else if (records[i].state == 2) begin
        aborted++;
        expected_start.push_back(expected.size());
        expected.push_back(EVENT_MARKER);
        expected.push_back({records[i].epoch, 4'b1001});
        expected.push_back(8'h00);
        expected.push_back(8'h00);
        for (int k = 0; k < 4; k++) expected.push_back(records[i].tag[31-8*k -: 8]);
        expected.push_back(8'h0F);
        for (int k = 0; k < 3; k++) expected.push_back(8'hFF);
      end
    end
    expected_start.push_back(expected.size());

    for (int unsigned n = 0; n <= session; n++) begin
      if (!last_sequence.exists(n))
        continue;
      current.delete();
      resync = 1'b0;
      for (int s = 0; s <= last_sequence[n]; s++) begin
        int first_start;
        datagram_t d;

        // A system reset may lose the last datagrams staged or on the wire
        if (!datagrams.exists(key(n, s))) begin
          if (sys_resets == 0 || n == session || s + 4 <= last_sequence[n])
            fail($sformatf("session %0d sequence %0d missing", n, s));
          missing++;
          current.delete();
          resync = 1'b1;
          continue;
        end
        d = datagrams[key(n, s)];
        if (s == 0 && !d.restart)
          fail($sformatf("session %0d starts without the restart flag", n));
        if (d.restart) begin
          if (d.payload[0] != EVENT_MARKER)
            fail($sformatf("restart datagram %0d does not start with a record", s));
          current.delete();
          resync = 1'b0;
        end
        first_start = -1;
        for (int i = 0; i < d.payload.size(); i += 2) begin
          logic [15:0] unit;
          unit = {d.payload[i], d.payload[i+1]};
          if (resync && i != int'(d.offset))
            continue;
          resync = 1'b0;
          if (current.size() == 0) begin
            if (unit == 16'h0000)
              continue;
            if (unit[15:8] != EVENT_MARKER) begin
              fail($sformatf("datagram %0d byte %0d: %h where a record should start", s, i, unit));
              return;
            end
            if (first_start < 0)
              first_start = i;
            needed = 12;
          end
          current.push_back(unit[15:8]);
          current.push_back(unit[7:0]);
          if (current.size() == 4)
            needed = 12 + 6 * {current[2], current[3]};
          if (current.size() == needed) begin
            // Each record must be the next one expected, or, after a system
            // reset dropped entries, a later one
            bit found;
            found = 1'b0;
            while (!found && next_record + 1 < expected_start.size()) begin
              int unsigned from, size;
              from = expected_start[next_record];
              size = expected_start[next_record + 1] - from;
              found = size == current.size();
              foreach (current[k])
                if (found && current[k] != expected[from + k])
                  found = 1'b0;
              next_record++;
              if (!found && sys_resets == 0)
                break;
            end
            if (!found)
              fail($sformatf("record %0d received in datagram %0d is not the next one", records_parsed, s));
            current.delete();
            records_parsed++;
          end
        end
        if (!resync && d.offset != (first_start < 0 ? 16'hFFFF : 16'(first_start)))
          fail($sformatf("datagram %0d offset %0d, first record at %0d", s, d.offset, first_start));
      end
    end

    if (sys_resets == 0 && next_record + 1 != expected_start.size())
      fail($sformatf("%0d records received, %0d expected", records_parsed, expected_start.size() - 1));
    if (sys_resets == 0 && aborts != aborted)
      fail($sformatf("abort counter %0d, %0d records cut", aborts, aborted));
    $display("systx_frames_tb: %0d records (%0d aborted), %0d datagrams (%0d lost to system resets), %0d replies, %0d writer resets, %0d system resets",
             records_parsed, aborted, datagram_count, missing, reply_count, resets_done, session);
  endtask

  // ---------------------------------------------------------------- control

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("records=%d", record_target));
    void'($value$plusargs("resets=%d", writer_resets));
    void'($value$plusargs("rate_check=%d", rate_check));
    void'($value$plusargs("sys_resets=%d", sys_resets));
    void'($urandom(seed));
    repeat (30) @(posedge sys_clk);
    sys_rst <= 1'b0;

    for (int unsigned r = 0; r < sys_resets; r++) begin
      repeat ($urandom_range(20000, 60000)) @(posedge sys_clk);
      sys_rst <= 1'b1;
      session++;
      repeat ($urandom_range(1, 20)) @(posedge sys_clk);
      sys_rst <= 1'b0;
    end

    wait (writer_done);
    repeat (20) @(posedge core_clk);
    wait (rd_avail == 0 && port_room == 2'b11 && tx_en == 2'b00 && reply_valid == 2'b00);
    repeat (2000) @(posedge sys_clk);

    reassemble();
    for (int p = 0; p < 2; p++)
      if (reply_lengths[p].size() != 0)
        fail($sformatf("port %0d: %0d reply frames never sent", p, reply_lengths[p].size()));
    $display("flush: %0d datagrams closed on the timer, %0d to %0d cycles after its start when not held",
             flush_closes, flush_least, flush_most);
    for (int p = 0; p < 2; p++) begin
      $display("port %0d: %0d frames, %0d datagrams, wire busy %0d of %0d saturated cycles",
               p, frames_sent[p], datagrams_sent[p], saturated_busy[p], saturated_cycles[p]);
      if (rate_check != 0 && saturated_cycles[p] < 20000)
        fail($sformatf("port %0d: only %0d saturated cycles, line rate not measured", p, saturated_cycles[p]));
      else if (rate_check != 0 && saturated_busy[p] * 100 < saturated_cycles[p] * 99)
        fail($sformatf("port %0d: below line rate", p));
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("FAIL (time-out)");
    $finish;
  end

endmodule
