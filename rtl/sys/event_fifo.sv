// Event FIFO from the core clock to the system clock.
//
// The writer publishes its committed pointer through a holding register and a
// toggle, and the reader returns its read pointer the same way, so a pointer
// never crosses as a multi-bit Gray jump. The holding registers, toggles and
// the committed pointer survive a reset of either side. A writer reset drops
// what was not committed and sends a restart notice, and the reader raises
// rd_writer_reset once every entry committed before it has been read. A
// reader reset drops every entry it has not read.
//
// Clock crossings, all launched and captured by flops:
//
//   signal               from     to       synchronizer        routed-delay bound
//   publish_toggle       wr_clk   rd_clk   two flops           none (toggle)
//   publish_value/restart wr_clk  rd_clk   held, captured      8 ns (one rd_clk
//                                          after the toggle    period at 125 MHz)
//   publish_seen         rd_clk   wr_clk   two flops           none (toggle)
//   read_toggle          rd_clk   wr_clk   two flops           none (toggle)
//   read_value           rd_clk   wr_clk   held, captured      12.5 ns (one wr_clk
//                                          after the toggle    period at 80 MHz)
//   read_seen            wr_clk   rd_clk   two flops           none (toggle)
//   block RAM contents   wr_clk   rd_clk   write precedes the  none, an entry is read
//                                          publish             at least four rd_clk
//                                                              cycles after its write
//
// A held value is launched on the same edge as its toggle and does not change
// until the toggle has come back, so it must only settle within the bound
// above before the far side captures it two synchronizer stages later.
module event_fifo #(
  parameter int DEPTH = 16384,
  parameter int BANK  = 2048
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [35:0]           wr_data,
  input  logic                  wr_commit,
  output logic [$clog2(DEPTH):0] wr_free,  // zero in reset and until restarted

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic [$clog2(DEPTH):0] rd_avail, // zero in reset
  output logic                  rd_ready, // rd_avail is not zero
  input  logic                  rd_en,
  output logic [35:0]           rd_data,
  output logic                  rd_writer_reset
);

  localparam int AW    = $clog2(DEPTH);
  localparam int BW    = $clog2(BANK);
  localparam int BANKS = DEPTH / BANK;
  localparam int SW    = BANKS > 1 ? $clog2(BANKS) : 1;
  localparam int QUEUE = 6;

  // Crossing registers. They are never reset: each holds a genuine pointer
  // from power-up on, which is what lets one side restart from the other's
  // view. The power-up value is the flop's configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [AW:0] commit_ptr      = '0;
  logic [AW:0] publish_value   = '0;
  logic        publish_restart = 1'b0;
  logic        publish_toggle  = 1'b0;
  logic [1:0]  publish_ack     = '0;
  logic [AW:0] read_view       = '0;
  logic        read_seen       = 1'b0;
  logic [1:0]  read_arrive     = '0;
  logic        write_valid     = 1'b0;

  logic [AW:0] avail_ptr       = '0;
  logic        publish_seen    = 1'b0;
  logic [1:0]  publish_arrive  = '0;
  logic [AW:0] read_value      = '0;
  logic        read_toggle     = 1'b0;
  logic [1:0]  read_ack        = '0;
  /* verilator lint_on PROCASSINIT */

  // ---------------------------------------------------------------- write side

  logic [AW:0]   write_ptr;
  logic [AW:0]   restart_ptr;
  logic          restart_pending;
  logic [AW-1:0] write_addr;
  logic [35:0]   write_data;

  logic        write_room;
  logic        write_accept;
  logic [AW:0] write_next;
  logic        publish_now;

  assign write_accept = wr_en && !wr_rst && !restart_pending && write_room;
  assign write_next   = write_ptr + {{AW{1'b0}}, write_accept};
  assign publish_now  = !wr_rst && publish_ack[1] == publish_toggle &&
                        (restart_pending || commit_ptr != publish_value);

  // Pointers and restart
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_ptr       <= commit_ptr;
      restart_ptr     <= commit_ptr;
      restart_pending <= 1'b1;
    end else begin
      write_ptr <= write_next;
      if (wr_commit)
        commit_ptr <= write_next;
      if (publish_now)
        restart_pending <= 1'b0;
    end
  end

  // The restart notice carries only what was committed before the reset, so
  // the reader places the abort record right behind it.
  always_ff @(posedge wr_clk) begin
    if (publish_now) begin
      publish_toggle  <= !publish_toggle;
      publish_restart <= restart_pending;
      publish_value   <= restart_pending ? restart_ptr : commit_ptr;
    end
    publish_ack <= {publish_ack[0], publish_seen};
  end

  // Read pointer from the read side
  always_ff @(posedge wr_clk) begin
    read_arrive <= {read_arrive[0], read_toggle};
    if (read_arrive[1] != read_seen) begin
      read_seen <= read_arrive[1];
      read_view <= read_value;
    end
  end

  // No entry is taken until the restart notice has gone, so a second reset
  // before that finds nothing new and both resets share one notice. A write
  // is taken exactly when wr_free is not zero.
  logic [AW:0] free_next;

  assign free_next = (AW+1)'(DEPTH) - ((wr_rst ? commit_ptr : write_next) - read_view);

  logic [AW:0] free_count;

  always_ff @(posedge wr_clk) begin
    free_count <= free_next;
    write_room <= free_next != '0;
  end

  assign wr_free = wr_rst || restart_pending ? '0 : free_count;

  // Registered write. It completes even when a reset follows the write,
  // because the entry may already be committed.
  always_ff @(posedge wr_clk) begin
    write_valid <= write_accept;
    write_addr  <= write_ptr[AW-1:0];
    write_data  <= wr_data;
  end

  // ----------------------------------------------------------------- memory

  // Banks are selected in groups of four, each group through a register of
  // its own, so no bank output crosses the whole FIFO in one cycle.
  localparam int GROUP_BANKS = BANKS < 4 ? BANKS : 4;
  localparam int GROUPS      = BANKS / GROUP_BANKS;

  logic [AW:0]                fetch_ptr;
  logic                       fetch;
  logic [BANKS-1:0]           bank_fetch;
  logic [BANKS-1:0][BW-1:0]   bank_address;
  logic [BANKS-1:0][35:0]     bank_data;
  logic [GROUPS-1:0][35:0]    group_data;
  logic [SW-1:0]              stage1_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [35:0] ram [BANK];
    logic [35:0] ram_q;
    logic [35:0] held;

    always_ff @(posedge wr_clk)
      if (write_valid && (write_addr >> BW) == b)
        ram[write_addr[BW-1:0]] <= write_data;

    // Each bank reads a cycle after the fetch decision, from its own copy of
    // the enable and the address, so those nets and the reset stay off the
    // RAM pins.
    (* keep *) always_ff @(posedge rd_clk) begin
      bank_fetch[b]   <= fetch;
      bank_address[b] <= fetch_ptr[BW-1:0];
    end

    // The flop after each bank keeps the block RAM output delay out of the
    // group multiplexer's path.
    always_ff @(posedge rd_clk) begin
      if (bank_fetch[b])
        ram_q <= ram[bank_address[b]];
      held <= ram_q;
    end

    assign bank_data[b] = held;
  end

  // Each 9-bit slice of a group, one block RAM wide, takes its select from
  // a flop of its own.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_slice
      logic [SW-1:0]                 member;
      logic [GROUP_BANKS-1:0][8:0]   slice;

      (* keep *) always_ff @(posedge rd_clk) member <= stage1_bank;

      for (genvar m = 0; m < GROUP_BANKS; m++) begin : g_member
        assign slice[m] = bank_data[g * GROUP_BANKS + m][9*k +: 9];
      end

      always_ff @(posedge rd_clk)
        group_data[g][9*k +: 9] <= slice[int'(member) % GROUP_BANKS];
    end
  end

  // ----------------------------------------------------------------- read side

  // The read pointer is published to the crossing registers from the
  // first clock edge on, before the reset has reached it, so it starts
  // from its configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [AW:0]            read_ptr = '0;
  /* verilator lint_on PROCASSINIT */
  logic [AW:0]            read_step;
  logic [AW:0]            fetch_step;
  logic                   fetch_more;
  logic                   readable;
  logic                   boundary_pending;
  logic                   read_valid, stage1_valid, stage2_valid, stage3_valid;
  logic [SW-1:0]          read_bank, stage2_bank, stage3_bank;
  logic [QUEUE-1:0][35:0] queue;
  logic [2:0]             queue_head, queue_tail;
  logic [2:0]             queue_count;
  logic [2:0]             occupancy;
  logic [AW:0]            avail_count;

  logic        pop;
  logic        boundary_reached;
  logic        publish_take;
  logic [AW:0] avail_next;
  logic [AW:0] unread_stay, unread_pop;
  logic [2:0]  queue_stay;

  // The queue holds at most QUEUE entries with those in the pipeline, which
  // is one more than the pipeline depth, so back-to-back reads never starve.
  // Fetch ignores rd_en, and rd_avail and the read pointer are built from
  // candidates for either value of rd_en, which keeps the consumer's rd_en
  // off long paths.
  assign rd_avail         = rd_rst ? '0 : avail_count;
  assign rd_ready         = readable && !rd_rst;
  assign pop              = rd_en && readable && !rd_rst;
  assign fetch            = !rd_rst && fetch_more && occupancy < 3'(QUEUE);
  assign boundary_reached = boundary_pending && read_ptr == avail_ptr;
  assign publish_take     = publish_arrive[1] != publish_seen && !boundary_pending;
  assign avail_next       = publish_take ? publish_value : avail_ptr;
  assign unread_stay      = avail_next - read_ptr;
  assign unread_pop       = avail_next + ~read_ptr;
  assign queue_stay       = queue_count + {2'b0, stage3_valid};

  // The fetch pointer is behind the published pointer. Each way the two can
  // move has its own compare of flops, so publish_take only drives the last
  // multiplexer.
  logic fetch_more_next;

  always_comb
    case ({publish_take, fetch})
      2'b00:   fetch_more_next = fetch_more;
      2'b01:   fetch_more_next = avail_ptr != fetch_step;
      2'b10:   fetch_more_next = publish_value != fetch_ptr;
      default: fetch_more_next = publish_value != fetch_step;
    endcase

  // Committed pointer from the write side. A restart notice stops further
  // captures until the reader has passed the point where the writer was cut.
  always_ff @(posedge rd_clk) begin
    publish_arrive <= {publish_arrive[0], publish_toggle};
    if (publish_take) begin
      publish_seen <= publish_arrive[1];
      avail_ptr    <= publish_value;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      boundary_pending <= 1'b0;
      rd_writer_reset  <= 1'b0;
    end else begin
      rd_writer_reset <= boundary_reached;
      if (boundary_reached)
        boundary_pending <= 1'b0;
      else if (publish_take && publish_restart)
        boundary_pending <= 1'b1;
    end
  end

  // Prefetch pipeline: bank copies, block RAM, bank flop, group flop, queue
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_ptr     <= avail_next;
      read_step    <= avail_next + 1'b1;
      fetch_ptr    <= avail_next;
      fetch_step   <= avail_next + 1'b1;
      fetch_more   <= 1'b0;
      readable     <= 1'b0;
      read_valid   <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      occupancy    <= '0;
      avail_count  <= '0;
    end else begin
      if (pop) begin
        read_ptr  <= read_step;
        read_step <= read_step + 1'b1;
      end
      if (fetch) begin
        fetch_ptr  <= fetch_step;
        fetch_step <= fetch_step + 1'b1;
      end
      fetch_more   <= fetch_more_next;
      read_valid   <= fetch;
      stage1_valid <= read_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      queue_count  <= queue_stay - {2'b0, pop};
      occupancy    <= occupancy + {2'b0, fetch} - {2'b0, pop};
      if (stage3_valid)
        queue_tail <= queue_tail == 3'(QUEUE - 1) ? 3'd0 : queue_tail + 3'd1;
      if (pop)
        queue_head <= queue_head == 3'(QUEUE - 1) ? 3'd0 : queue_head + 3'd1;
      readable <= pop ? queue_stay != 3'd1 : queue_stay != 3'd0;
      if (pop)
        avail_count <= queue_stay == 3'd1 ? '0 : unread_pop;
      else
        avail_count <= queue_stay == 3'd0 ? '0 : unread_stay;
    end
  end

  always_ff @(posedge rd_clk) begin
    read_bank   <= SW'(fetch_ptr[AW-1:0] >> BW);
    stage1_bank <= read_bank;
    stage2_bank <= stage1_bank;
    stage3_bank <= stage2_bank;
    if (stage3_valid)
      queue[queue_tail] <= group_data[int'(stage3_bank) / GROUP_BANKS];
    if (pop)
      rd_data <= queue[queue_head];
  end

`ifndef SYNTHESIS
  // Every bank reads what the fetch of the cycle before chose, and the queue
  // never takes more entries than it holds
  logic          fetch_last;
  logic [BW-1:0] address_last;

  always @(posedge rd_clk) begin
    fetch_last     <= fetch;
    address_last   <= fetch_ptr[BW-1:0];
    if (!rd_rst) begin
      if (bank_fetch != {BANKS{fetch_last}} || bank_address != {BANKS{address_last}})
        $error("event_fifo: a bank's read copy differs from the fetch a cycle before");
      if (stage3_valid && !pop && queue_count == 3'(QUEUE))
        $error("event_fifo: entry into a full read queue");
    end
  end
`endif

  // Read pointer back to the write side
  always_ff @(posedge rd_clk) begin
    read_ack <= {read_ack[0], read_seen};
    if (read_ack[1] == read_toggle && read_value != read_ptr) begin
      read_value  <= read_ptr;
      read_toggle <= !read_toggle;
    end
  end

endmodule
