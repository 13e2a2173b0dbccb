// Show-ahead queue for the merger, in distributed RAM or in a block RAM
module merger_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter bit BLOCK = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         front,
  output logic                     front_valid,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int AW = $clog2(DEPTH);

  logic [AW-1:0] write_ptr;
  logic [AW-1:0] read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + AW'(1);
      count <= count + (AW+1)'(push) - (AW+1)'(pop);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && push && !pop && count == (AW+1)'(DEPTH))
      $error("merger_queue: push into a full queue of %0d entries", DEPTH);
`endif

  if (!BLOCK) begin : distributed
    // Kept in LUTs, because a block RAM's clock-to-output alone takes half
    // a cycle at 107 MHz
    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge clk)
      if (rst)
        read_ptr <= '0;
      else if (pop)
        read_ptr <= read_ptr + AW'(1);

    always_ff @(posedge clk)
      if (push)
        store[write_ptr] <= push_data;

    assign front       = store[read_ptr];
    assign front_valid = count != '0;

  end else begin : block
    // The block RAM's output register is the front of the queue, and it
    // loads only when the front is empty or taken. An entry shows two
    // cycles after its push.
    (* ram_style = "block" *)
    logic [WIDTH-1:0] store [DEPTH];
    logic [WIDTH-1:0] fetched;
    logic             fetched_valid;
    logic [AW:0]      stored;
    logic             fetch;

    assign fetch = stored != '0 && (!fetched_valid || pop);

    always_ff @(posedge clk) begin
      if (push)
        store[write_ptr] <= push_data;
      if (fetch)
        fetched <= store[read_ptr];
    end

    always_ff @(posedge clk)
      if (rst) begin
        read_ptr      <= '0;
        stored        <= '0;
        fetched_valid <= 1'b0;
      end else begin
        if (fetch)
          read_ptr <= read_ptr + AW'(1);
        stored        <= stored + (AW+1)'(push) - (AW+1)'(fetch);
        fetched_valid <= fetch || (fetched_valid && !pop);
      end

    assign front       = fetched;
    assign front_valid = fetched_valid;
  end

endmodule
