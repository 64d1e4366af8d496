// Filter partition: row staging, field lanes, predicate terms and result packing.
module sfe_part
  import sfe_part_pkg::*;
#(
  parameter int LANES = sfe_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,

  input  logic         row_valid,
  input  logic         row_buf,
  input  logic [7:0]   row_addr,
  input  logic         row_last,
  input  logic [127:0] row_data,
  output logic [1:0]   row_free,

  input  logic         cfg_valid,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PROGRAM
  logic [15:0][5:0]       col_wm1;
  logic [15:0][2:0]       col_op;
  logic [15:0]            col_proj;
  logic [15:0][63:0]      col_a;
  logic [15:0][63:0]      col_b;
  logic [3:0][31:0]       term_lit;
  logic [3:0]             term_en;
  logic [4:0]             col_count;
  logic [15:0][12:0]      col_end;
  logic [16:0]            record_limit;
  logic [3:0]             stride_col;
  logic [16:0]            stride_len;
  logic [16:0]            stride_len_wrap;
  logic [LANES-1:0][3:0]  seed_col;
  logic [LANES-1:0][16:0] seed_start;
  logic                   program_ready;

  sfe_columns #(.LANES(LANES)) u_columns (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .col_wm1         (col_wm1),
    .col_op          (col_op),
    .col_proj        (col_proj),
    .col_a           (col_a),
    .col_b           (col_b),
    .term_lit        (term_lit),
    .term_en         (term_en),
    .col_count       (col_count),
    .col_end         (col_end),
    .record_limit    (record_limit),
    .stride_col      (stride_col),
    .stride_len      (stride_len),
    .stride_len_wrap (stride_len_wrap),
    .seed_col        (seed_col),
    .seed_start      (seed_start),
    .ready           (program_ready)
  );

  // S0 AND S1 STAGING
  logic [1:0]        stage_ce;
  logic [1:0]        stage_we;
  logic [1:0][7:0]   stage_addr;
  logic [127:0]      stage_wdata;
  logic [1:0][127:0] stage_rdata;
  logic              row_ready;
  logic              row_ready_buf;
  logic              row_take;
  logic              row_stop;
  logic              word_valid;
  logic [127:0]      word_data;
  logic              word_pop;

  sfe_stage u_staging (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .row_valid     (row_valid),
    .row_buf       (row_buf),
    .row_addr      (row_addr),
    .row_last      (row_last),
    .row_data      (row_data),
    .mem_ce        (stage_ce),
    .mem_we        (stage_we),
    .mem_addr      (stage_addr),
    .mem_wdata     (stage_wdata),
    .mem_rdata     (stage_rdata),
    .row_ready     (row_ready),
    .row_ready_buf (row_ready_buf),
    .row_take      (row_take),
    .row_stop      (row_stop),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_pop      (word_pop)
  );

  sfe_sram u_stage0 (
    .clk   (clk),
    .ce    (stage_ce[0]),
    .we    (stage_we[0]),
    .addr  (stage_addr[0]),
    .wdata (stage_wdata),
    .rdata (stage_rdata[0])
  );

  sfe_sram u_stage1 (
    .clk   (clk),
    .ce    (stage_ce[1]),
    .we    (stage_we[1]),
    .addr  (stage_addr[1]),
    .wdata (stage_wdata),
    .rdata (stage_rdata[1])
  );

  // S2 SCHEDULER
  // The compaction holds S2 to S7 while a pass leaves it in parts, while the
  // open record's store drains ahead of the deciding pass of a record that
  // passes with more than 128 stored bits, or while it waits for room in the
  // result queue.
  logic                   hold;
  logic                   token_valid;
  logic [1:0]             token_kind;
  logic                   token_buf;
  logic [LANES-1:0]       bind_active;
  logic [LANES-1:0]       bind_first;
  logic [LANES-1:0]       bind_last;
  logic [LANES-1:0][7:0]  bind_shift;
  logic [LANES-1:0][3:0]  bind_col;
  logic [WINDOW_BITS-1:0] window;

  sfe_sched #(.LANES(LANES)) u_sched (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .col_wm1         (col_wm1),
    .col_count       (col_count),
    .col_end         (col_end),
    .record_limit    (record_limit),
    .stride_col      (stride_col),
    .stride_len      (stride_len),
    .stride_len_wrap (stride_len_wrap),
    .seed_col        (seed_col),
    .seed_start      (seed_start),
    .program_ready   (program_ready),
    .row_ready       (row_ready),
    .row_ready_buf   (row_ready_buf),
    .row_take        (row_take),
    .row_stop        (row_stop),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_pop        (word_pop),
    .hold            (hold),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_buf       (token_buf),
    .lane_active     (bind_active),
    .lane_first      (bind_first),
    .lane_last       (bind_last),
    .lane_shift      (bind_shift),
    .lane_col        (bind_col),
    .window          (window)
  );

  // S3 TO S5 LANES
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_proj;
  logic [LANES-1:0][5:0]  lane_wm1;
  logic [LANES-1:0]       lane_result;
  logic [LANES-1:0][7:0]  lane_lit;
  logic [LANES-1:0][63:0] lane_field;

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    sfe_lane u_lane (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .hold       (hold),
      .in_active  (bind_active[i]),
      .in_first   (bind_first[i]),
      .in_last    (bind_last[i]),
      .in_shift   (bind_shift[i]),
      .in_col     (bind_col[i]),
      .window     (window),
      .col_wm1    (col_wm1),
      .col_op     (col_op),
      .col_proj   (col_proj),
      .col_a      (col_a),
      .col_b      (col_b),
      .term_lit   (term_lit),
      .out_active (lane_active[i]),
      .out_first  (lane_first[i]),
      .out_last   (lane_last[i]),
      .out_proj   (lane_proj[i]),
      .out_wm1    (lane_wm1[i]),
      .out_result (lane_result[i]),
      .out_lit    (lane_lit[i]),
      .out_field  (lane_field[i])
    );
  end

  // S6 TERMS
  logic                   decide_valid;
  logic [1:0]             decide_kind;
  logic                   decide_buf;
  logic                   decide_record;
  logic                   decide_record_pass;
  logic [3:0]             decide_open_lane;
  logic [LANES-1:0]       decide_active;
  logic [LANES-1:0]       decide_first;
  logic [LANES-1:0]       decide_done;
  logic [LANES-1:0]       decide_closed;
  logic [LANES-1:0]       decide_pass;
  logic [LANES-1:0]       decide_proj;
  logic [LANES-1:0][6:0]  decide_length;
  logic [LANES-1:0][63:0] decide_field;

  sfe_terms #(.LANES(LANES)) u_terms (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .term_en         (term_en),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_buf       (token_buf),
    .lane_active     (lane_active),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_proj       (lane_proj),
    .lane_wm1        (lane_wm1),
    .lane_result     (lane_result),
    .lane_lit        (lane_lit),
    .lane_field      (lane_field),
    .out_valid       (decide_valid),
    .out_kind        (decide_kind),
    .out_buf         (decide_buf),
    .out_decide      (decide_record),
    .out_decide_pass (decide_record_pass),
    .out_open_lane   (decide_open_lane),
    .out_active      (decide_active),
    .out_first       (decide_first),
    .out_done        (decide_done),
    .out_closed      (decide_closed),
    .out_pass        (decide_pass),
    .out_proj        (decide_proj),
    .out_length      (decide_length),
    .out_field       (decide_field)
  );

  // S7 TO S10 COMPACTION AND OUTPUT
  logic         result_ce;
  logic         result_we;
  logic [7:0]   result_addr;
  logic [127:0] result_wdata;
  logic [127:0] result_rdata;

  sfe_compact #(.LANES(LANES)) u_compact (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .in_valid       (decide_valid),
    .in_kind        (decide_kind),
    .in_buf         (decide_buf),
    .in_decide      (decide_record),
    .in_decide_pass (decide_record_pass),
    .in_open_lane   (decide_open_lane),
    .in_active      (decide_active),
    .in_first       (decide_first),
    .in_done        (decide_done),
    .in_closed      (decide_closed),
    .in_pass        (decide_pass),
    .in_proj        (decide_proj),
    .in_length      (decide_length),
    .in_field       (decide_field),
    .hold           (hold),
    .row_free       (row_free),
    .result_ce      (result_ce),
    .result_we      (result_we),
    .result_addr    (result_addr),
    .result_wdata   (result_wdata),
    .result_rdata   (result_rdata),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

  sfe_sram u_result (
    .clk   (clk),
    .ce    (result_ce),
    .we    (result_we),
    .addr  (result_addr),
    .wdata (result_wdata),
    .rdata (result_rdata)
  );

endmodule
