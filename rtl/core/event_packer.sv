// Event record packer
//
// Record bytes arrive as 6-byte units and leave as 4-byte event FIFO
// entries, so two units make three entries and a record may start at byte 0
// or byte 2 of an entry. The FIFO is committed at every record end and every
// 365 entries, always on whole entries. The two tail bytes of a record that
// ends in mid-entry wait for the next record and are padded with a 0x0000
// filler when none comes within 64 cycles.
module event_packer #(
  parameter int FREE_BITS = 15
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 unit_valid,
  input  logic [47:0]          unit_data,
  input  logic                 unit_start,
  input  logic                 unit_last,
  output logic                 unit_ready,

  output logic                 wr_en,
  output logic [35:0]          wr_data,
  output logic                 wr_commit,
  input  logic [FREE_BITS-1:0] wr_free
);

  localparam int CHUNK_ENTRIES = 365;
  localparam int FILL_CYCLES   = 64;

  // Room for a write is registered, because the event FIFO forces wr_free
  // to zero under the core reset and that net crossed the die into the
  // write decision. wr_free counts every write up to the previous cycle, so
  // a cycle ahead it must also leave room for the write in flight (wr_en).
  // Entries freed in between are seen a cycle late.
  logic can_write;

  always_ff @(posedge clk)
    can_write <= wr_free[FREE_BITS-1:2] != '0 || (wr_free[1] && (wr_free[0] || !wr_en));

  logic        half;
  logic        full;
  logic [31:0] residue;
  logic        tail_waiting;
  logic        end_after_full;
  logic [5:0]  idle_cycles;
  logic [8:0]  since_commit;

  logic        take;
  logic        fill;
  logic        emit;
  logic [35:0] entry;
  logic        record_end;

  assign unit_ready = can_write && !full;
  assign take       = unit_valid && unit_ready;
  assign fill       = !full && !take && half && tail_waiting && can_write &&
                      idle_cycles == 6'(FILL_CYCLES - 1);
  assign emit       = (full && can_write) || take || fill;

  always_comb begin
    entry      = '0;
    record_end = 1'b0;
    if (full) begin
      entry[31:0] = residue;
      record_end  = end_after_full;
    end else if (take && !half) begin
      entry      = {3'b000, unit_start, unit_data[47:16]};
      record_end = unit_last;
    end else if (take) begin
      entry = {2'b00, unit_start, unit_start, residue[15:0], unit_data[47:32]};
    end else begin
      entry = {4'b0000, residue[15:0], 16'h0000};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half           <= 1'b0;
      full           <= 1'b0;
      tail_waiting   <= 1'b0;
      end_after_full <= 1'b0;
      idle_cycles    <= '0;
      since_commit   <= '0;
      wr_en          <= 1'b0;
      wr_commit      <= 1'b0;
    end else begin
      wr_en     <= emit;
      wr_commit <= emit && (record_end || fill ||
                            since_commit == 9'(CHUNK_ENTRIES - 1));

      if (emit)
        since_commit <= (record_end || fill || since_commit == 9'(CHUNK_ENTRIES - 1)) ?
                        '0 : since_commit + 9'd1;

      if (full) begin
        full <= !can_write;
      end else if (take && !half) begin
        half         <= 1'b1;
        residue      <= {16'h0000, unit_data[15:0]};
        tail_waiting <= unit_last;
      end else if (take) begin
        half           <= 1'b0;
        full           <= 1'b1;
        residue        <= unit_data[31:0];
        end_after_full <= unit_last;
        tail_waiting   <= 1'b0;
      end else if (fill) begin
        half         <= 1'b0;
        tail_waiting <= 1'b0;
      end

      if (take || !tail_waiting)
        idle_cycles <= '0;
      else if (idle_cycles != 6'(FILL_CYCLES - 1))
        idle_cycles <= idle_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk)
    wr_data <= entry;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && emit && wr_free < FREE_BITS'(2))
      $error("event_packer: write emitted with wr_free %0d", wr_free);
`endif

endmodule
