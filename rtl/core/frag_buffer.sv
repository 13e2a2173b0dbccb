// Fragment buffer
//
// The lane's word stream is kept in four 2048 x 9 block RAMs, one for each
// 9-bit write group, which together form 512 rows of four 36-bit entries.
// A row holds three 48-bit words, bits [35:0] of word p in entry p and bits
// [47:36] of all three in entry 3. The splitter appends words, rewrites the
// open header at close and publishes, and published words are fetched into
// a short word FIFO, from whose front the head and the hit stream are read.
module frag_buffer
  import frame_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Splitter requests
  input  logic        request_valid,
  input  logic [1:0]  request_op,
  input  logic [47:0] request_word,
  output logic        request_ready,
  output logic [10:0] words_held,
  output logic        head_counted,

  // Merger side
  output logic        head_valid,
  output logic        head_is_gap,
  output logic [31:0] head_tag,
  output logic [31:0] head_gap_end,
  output logic [47:0] head_word,
  output logic [7:0]  head_hits,
  input  logic        head_pop,
  output logic        hit_valid,
  output logic [47:0] hit_word,
  input  logic        hit_ready,
  output logic        drained
);

  localparam int FIFO_DEPTH = 4;

  // Requests
  //
  // Every request is taken at once outside reset, and an append or rewrite
  // is written at the end of its own cycle.
  logic       append;
  logic       rewrite;
  logic       publish;
  logic [8:0] write_row;
  logic [1:0] write_position;
  logic [8:0] header_row;
  logic [1:0] header_position;
  logic [5:0] previous_high;

  assign request_ready = !rst;
  assign append        = request_valid && (request_op == BUFFER_APPEND || request_op == BUFFER_APPEND_HEADER);
  assign rewrite       = request_valid && request_op == BUFFER_REWRITE;
  assign publish       = request_valid && request_op == BUFFER_PUBLISH;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row       <= '0;
      write_position  <= '0;
      header_row      <= '0;
      header_position <= '0;
    end else if (append) begin
      if (request_op == BUFFER_APPEND_HEADER) begin
        header_row      <= write_row;
        header_position <= write_position;
      end
      if (write_position == 2'd2) begin
        write_row      <= write_row + 9'd1;
        write_position <= 2'd0;
      end else begin
        write_position <= write_position + 2'd1;
      end
    end
    if (append)
      previous_high <= request_word[47:42];
  end

  // Entry writes on port A
  //
  // An append writes all four groups of its word's entry, the close rewrite
  // groups 1 to 3 (bits [35:9]) of the header's entry.
  logic [10:0] entry_address;
  logic [3:0]  entry_groups;

  assign entry_address = rewrite ? {header_row, header_position} : {write_row, write_position};
  assign entry_groups  = append ? 4'b1111 : rewrite ? 4'b1110 : 4'b0000;

  // Top bits on port B
  //
  // An append also writes its bits [47:36] into entry 3 of its row, at
  // [12p+11:12p] for position p. Entry 3 shares group 1 between positions 0
  // and 1 and group 2 between positions 1 and 2, so the older word's bits in
  // that group are written again from previous_high. An append at position 0
  // or 1 also writes part of the next position's old word, which has been
  // read by then, because the splitter appends only with at most 1,534 words
  // queued.
  logic [35:0] high_data;
  logic [3:0]  high_groups;

  assign high_data[35:24] = request_word[47:36];
  assign high_data[23:12] = {write_position == 2'd2 ? previous_high : request_word[47:42], request_word[41:36]};
  assign high_data[11:0]  = {write_position == 2'd1 ? previous_high[5:3] : request_word[47:45], request_word[44:36]};

  assign high_groups = append ? 4'b0011 << write_position : 4'b0000;

  // Publish and fetch pointers
  //
  // A word needs its own entry and entry 3 of its row. Entry 3 is kept in
  // high once read, with the number of the row's positions published at that
  // time, and is read again only for a later position, because the top bits
  // of a published word never change. It is read without waiting for FIFO
  // room, so behind the writer the extra read a row mostly falls in a cycle
  // that would wait anyway.
  //
  // Port A writes only the entry at the write pointer or the open header,
  // and neither has been published, since the splitter publishes only after
  // a close or a gap record. Port B reads only published entries or entry 3,
  // which port A never writes, and makes no read while it writes, so no read
  // meets a write of its entry.
  logic [8:0]  published_row;
  logic [1:0]  published_position;
  logic [8:0]  fetch_row;
  logic [1:0]  fetch_position;
  logic [1:0]  high_count;
  logic [1:0]  published_count;
  logic        unfetched;
  logic        need_high;
  logic        fetch_room;
  logic        read_enable;
  logic [10:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      published_row      <= '0;
      published_position <= '0;
    end else if (publish) begin
      published_row      <= write_row;
      published_position <= write_position;
    end
  end

  assign unfetched       = {fetch_row, fetch_position} != {published_row, published_position};
  assign need_high       = fetch_position >= high_count;
  assign published_count = published_row == fetch_row ? published_position : 2'd3;
  assign read_enable     = unfetched && (need_high || fetch_room) && !append;
  assign read_address    = {fetch_row, need_high ? 2'd3 : fetch_position};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_row      <= '0;
      fetch_position <= '0;
      high_count     <= '0;
    end else if (read_enable) begin
      if (need_high) begin
        high_count <= published_count;
      end else if (fetch_position == 2'd2) begin
        fetch_row      <= fetch_row + 9'd1;
        fetch_position <= 2'd0;
        high_count     <= '0;
      end else begin
        fetch_position <= fetch_position + 2'd1;
      end
    end
  end

  // Block RAMs, 2048 x 9 each, one for every write group
  //
  // Port B reads every cycle. Only the data of a cycle with read_enable is
  // used, so its clock enable stays off the request path.
  logic [10:0]     port_address;
  logic [3:0][8:0] read_data;

  assign port_address = append ? {write_row, 2'd3} : read_address;

  for (genvar g = 0; g < 4; g++) begin : group
    (* no_rw_check *)
    logic [8:0] memory [2048];

    always_ff @(posedge clk)
      if (entry_groups[g])
        memory[entry_address] <= request_word[9*g +: 9];

    always_ff @(posedge clk) begin
      if (high_groups[g])
        memory[port_address] <= high_data[9*g +: 9];
      read_data[g] <= memory[port_address];
    end
  end

  // Word assembly
  logic        stage_valid;
  logic        high_load;
  logic [1:0]  stage_position;
  logic [35:0] high;
  logic [11:0] stage_high;
  logic [47:0] assembled;

  always_ff @(posedge clk) begin
    stage_valid    <= read_enable && !need_high && !rst;
    high_load      <= read_enable && need_high;
    stage_position <= fetch_position;
    if (high_load)
      high <= read_data;
  end

  assign stage_high = stage_position == 2'd0 ? high[11:0]  :
                      stage_position == 2'd1 ? high[23:12] :
                                               high[35:24];

  assign assembled = {stage_high, read_data};

  // Word FIFO in distributed RAM
  //
  // Room is counted over the FIFO and the word in the read stage, and a
  // fetch is made only with room for it.
  logic [47:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_level;
  logic        release_word;
  logic [47:0] front;
  logic        front_valid;

  assign fifo_level  = fifo_write - fifo_read;
  assign fetch_room  = fifo_level + 3'(stage_valid) < 3'(FIFO_DEPTH);
  assign front       = fifo_word[fifo_read[1:0]];
  assign front_valid = fifo_level != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      if (stage_valid)
        fifo_write <= fifo_write + 3'd1;
      if (release_word)
        fifo_read <= fifo_read + 3'd1;
    end
    if (stage_valid)
      fifo_word[fifo_write[1:0]] <= assembled;
  end

  // Front kind for the reader's own logic
  //
  // The reader decodes the front word's kind and sub-kind from a copy of
  // the FIFO's top four bits, read through a pointer of its own. The head
  // ports go to the merger's side stage in another region, and with one
  // shared decode the local enables waited for that route. kind_read always
  // equals fifo_read[1:0], and keep guards it against being merged back.
  logic [3:0] fifo_kind [FIFO_DEPTH];
  logic [1:0] kind_read;
  logic [3:0] front_top;

  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      kind_read <= '0;
    else if (release_word)
      kind_read <= kind_read + 2'd1;

  always_ff @(posedge clk)
    if (stage_valid)
      fifo_kind[fifo_write[1:0]] <= assembled[47:44];

  assign front_top = fifo_kind[kind_read];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && kind_read != fifo_read[1:0])
      $error("frag_buffer: kind pointer %0d apart from read pointer %0d", kind_read, fifo_read[1:0]);
`endif

  // Head and hit stream
  //
  // A fragment header or the end of a gap record stays at the front while it
  // is the head, and leaves the FIFO when it is popped. The close rewrite
  // makes a header's hit count equal to the hits stored behind it, so the
  // stream can end at the first word that is not a hit. Each hit passes
  // through an output register, which takes it without waiting for the
  // merger's request, so the next head can load while the merger's request
  // for the last hit is still crossing the die.
  logic [15:0] tag_upper;
  logic [31:0] gap_start;
  logic        streaming;
  logic        stream_end;
  logic        head_free;
  logic [1:0]  front_kind;
  logic [1:0]  front_control;
  logic        front_head;
  logic        load_head;
  logic        pop;
  logic        stream_hit;
  logic        hit_room;

  assign front_kind    = front_top[3:2];
  assign front_control = front_top[1:0];
  assign front_head    = front_kind == KIND_HEADER || front_kind == KIND_CONTROL && front_control == CONTROL_GAP_END;
  assign stream_end    = front_valid && front_kind != KIND_HIT;
  assign head_free     = !head_valid && (!streaming || stream_end);
  assign load_head     = front_valid && head_free && front_head;
  assign pop           = head_valid && head_pop;
  assign stream_hit    = front_valid && front_kind == KIND_HIT && streaming;
  assign hit_room      = !hit_valid || hit_ready;
  assign head_word     = front;
  assign head_is_gap   = front[47:46] == KIND_CONTROL;
  assign head_tag      = head_is_gap ? gap_start : {tag_upper, front[45:30]};
  assign head_gap_end  = front[31:0];
  assign head_hits     = head_is_gap ? 8'd0 : front[29:22];

  // Control words other than a gap end are taken at once. A hit with no
  // fragment to stream, or an idle word, is never stored and would be
  // dropped rather than block the reader.
  always_comb begin
    release_word = 1'b0;
    if (front_valid) begin
      case (front_kind)
        KIND_HIT:     release_word = head_free || stream_hit && hit_room;
        KIND_HEADER:  release_word = pop;
        KIND_CONTROL: release_word = front_control != CONTROL_GAP_END || pop;
        default:      release_word = 1'b1;
      endcase
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      streaming  <= 1'b0;
      tag_upper  <= '0;
    end else begin
      if (pop) begin
        head_valid <= 1'b0;
        streaming  <= front_kind != KIND_CONTROL;
      end else begin
        if (load_head)
          head_valid <= 1'b1;
        if (stream_end)
          streaming <= 1'b0;
      end

      if (front_valid && front_kind == KIND_CONTROL && front_control == CONTROL_TAG_BASE)
        tag_upper <= front[31:16];
    end
  end

  always_ff @(posedge clk)
    if (front_valid && front_kind == KIND_CONTROL && front_control == CONTROL_GAP_START)
      gap_start <= front[31:0];

  // Hit output register
  always_ff @(posedge clk) begin
    if (rst)
      hit_valid <= 1'b0;
    else if (stream_hit && hit_room)
      hit_valid <= 1'b1;
    else if (hit_ready)
      hit_valid <= 1'b0;
    if (stream_hit && hit_room)
      hit_word <= front;
  end

  // Word accounting
  //
  // words_held counts a word until it leaves the FIFO, so the head is
  // counted until its pop. head_counted marks a loaded head that is still
  // counted. Its entry has already been read from the block RAM, so the
  // splitter's room checks leave it out, and so does drained.
  //
  // A release is counted a cycle late, because it follows the merger's pop
  // from across the die. The count is then a word high for a cycle, which
  // only holds a word back.
  logic released;
  logic released_head;

  always_ff @(posedge clk)
    if (rst) begin
      released      <= 1'b0;
      released_head <= 1'b0;
      words_held    <= '0;
      head_counted  <= 1'b0;
    end else begin
      released      <= release_word;
      released_head <= release_word && front_head;
      if (append != released)
        words_held <= words_held + {{10{!append}}, 1'b1};
      if (load_head != released_head)
        head_counted <= load_head;
    end

  assign drained = !unfetched && !stage_valid && fifo_level == {2'd0, head_valid};

endmodule
