// One lane's splitter and fragment buffer, as core_top connects them
module frag_unit
  import frame_pkg::*;
#(
  parameter logic [4:0] LANE = 5'd5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic [47:0] word,
  input  logic        word_marked,
  input  logic        locked,
  input  logic [31:0] bx_count,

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
  output logic        drained,

  output logic [31:0] watermark,
  output logic        lane_up,
  output logic        busy,
  output logic [10:0] words_held,
  output logic        close_write,

  input  logic        counters_clear,
  output logic [31:0] format_errors,
  output logic [31:0] truncated_fragments,
  output logic [31:0] overflow_words,
  output logic [31:0] late_drops,
  output logic [31:0] fragments,
  output logic [31:0] marked_frames,
  output logic [10:0] most_words_held
);

  logic        epoch_open;
  logic [5:0]  counts;
  logic        request_valid;
  logic [1:0]  request_op;
  logic [47:0] request_word;
  logic        request_ready;
  logic        head_counted;

  // Coverage only: the cycle a close rewrite is taken
  assign close_write = request_valid && request_ready && request_op == BUFFER_REWRITE;

  // The unit test starts its tags below crossing 2,304, so it opens the
  // epoch at once
  assign epoch_open = 1'b1;

  side_splitter #(.LANES(1), .FIRST_LANE(LANE)) splitter (.*);

  frag_buffer buffer (.*);

  // In the image these pulses go to the counter bank. Here they are counted
  // in plain 32-bit counters.
  logic [31:0] totals [6];
  logic [32:0] steps [6];

  always_comb
    for (int k = 0; k < 6; k++)
      steps[k] = counter_step(totals[k]);

  always_ff @(posedge clk)
    for (int k = 0; k < 6; k++)
      if (rst || counters_clear)
        totals[k] <= '0;
      else if (counts[k] && !steps[k][32])
        totals[k] <= steps[k][31:0];

  assign marked_frames       = totals[0];
  assign format_errors       = totals[1];
  assign truncated_fragments = totals[2];
  assign overflow_words      = totals[3];
  assign late_drops          = totals[4];
  assign fragments           = totals[5];

endmodule
