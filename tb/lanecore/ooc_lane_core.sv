// One side's splitter engine and its fourteen buffers, for timing alone
module ooc_lane_core
  import frame_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [LANES-1:0]    word_valid,
  input  logic [48*LANES-1:0] word,
  input  logic [LANES-1:0]    word_marked,
  input  logic [LANES-1:0]    locked,
  input  logic [31:0]         bx_count,
  input  logic                epoch_open,
  output logic [32*LANES-1:0] watermark,
  output logic [LANES-1:0]    lane_up,
  output logic [LANES-1:0]    busy,
  output logic [6*LANES-1:0]  counts,
  input  logic                counters_clear,
  output logic [11*LANES-1:0] most_words_held,
  output logic [11*LANES-1:0] words_held,
  output logic [LANES-1:0]    head_valid,
  output logic [LANES-1:0]    head_is_gap,
  output logic [32*LANES-1:0] head_tag,
  output logic [32*LANES-1:0] head_gap_end,
  output logic [48*LANES-1:0] head_word,
  output logic [8*LANES-1:0]  head_hits,
  input  logic [LANES-1:0]    head_pop,
  output logic [LANES-1:0]    hit_valid,
  output logic [48*LANES-1:0] hit_word,
  input  logic [LANES-1:0]    hit_ready,
  output logic [LANES-1:0]    drained
);

  logic [LANES-1:0]    request_valid;
  logic [LANES-1:0]    request_ready;
  logic [2*LANES-1:0]  request_op;
  logic [48*LANES-1:0] request_word;
  logic [LANES-1:0]    head_counted;

  side_splitter #(.LANES(LANES)) splitter (.*);

  for (genvar i = 0; i < LANES; i++) begin : g_buffer
    frag_buffer buffer (
      .clk, .rst,
      .request_valid(request_valid[i]), .request_op(request_op[2*i +: 2]),
      .request_word(request_word[48*i +: 48]), .request_ready(request_ready[i]),
      .words_held(words_held[11*i +: 11]), .head_counted(head_counted[i]),
      .head_valid(head_valid[i]), .head_is_gap(head_is_gap[i]), .head_tag(head_tag[32*i +: 32]),
      .head_gap_end(head_gap_end[32*i +: 32]), .head_word(head_word[48*i +: 48]),
      .head_hits(head_hits[8*i +: 8]), .head_pop(head_pop[i]),
      .hit_valid(hit_valid[i]), .hit_word(hit_word[48*i +: 48]), .hit_ready(hit_ready[i]),
      .drained(drained[i])
    );
  end

endmodule
