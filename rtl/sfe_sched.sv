// Field scheduler that binds the instances ending in the current word to lanes.
module sfe_sched
  import sfe_part_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // program tables
  input  logic [15:0][5:0]        col_wm1,
  input  logic [4:0]              col_count,
  input  logic [15:0][12:0]       col_end,
  input  logic [16:0]             record_limit,
  input  logic [3:0]              stride_col,
  input  logic [16:0]             stride_len,
  input  logic [16:0]             stride_len_wrap,
  input  logic [LANES-1:0][3:0]   seed_col,
  input  logic [LANES-1:0][16:0]  seed_start,
  input  logic                    program_ready,

  // staging
  input  logic                    row_ready,
  input  logic                    row_ready_buf,
  output logic                    row_take,
  output logic                    row_stop,
  input  logic                    word_valid,
  input  logic [127:0]            word_data,
  output logic                    word_pop,

  // the compaction holds the pipeline
  input  logic                    hold,

  // S3 token
  output logic                    token_valid,
  output logic [1:0]              token_kind,
  output logic                    token_buf,
  output logic [LANES-1:0]        lane_active,
  output logic [LANES-1:0]        lane_first,
  output logic [LANES-1:0]        lane_last,
  output logic [LANES-1:0][7:0]   lane_shift,
  output logic [LANES-1:0][3:0]   lane_col,
  output logic [WINDOW_BITS-1:0]  window
);

  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    ROW_IDLE,
    ROW_LOAD,
    ROW_PRIME,
    ROW_PRIME2,
    ROW_RUN,
    ROW_FLUSH,
    ROW_TAIL
  } row_state_t;

  row_state_t   state;
  logic         row_buf_q;
  logic         have_word;
  logic [7:0]   word_index;
  logic [127:0] word_cur;
  logic [62:0]  word_prev;
  logic [LANES-1:0] head;

  // SLOTS
  // Slot m holds the pending instance n with n mod LANES = m, so a pass
  // takes a run of slots that starts at the head and wraps around. Each slot
  // also holds instance n + LANES ready, and the walk state of n + 2 LANES.
  logic [LANES-1:0][3:0]  gen_col;
  logic [LANES-1:0][16:0] gen_start;
  logic [LANES-1:0][12:0] gen_end;      // end of the column, looked up a step ahead
  logic [LANES-1:0][5:0]  gen_wm1;
  logic [LANES-1:0][9:0]  cur_word;
  logic [LANES-1:0][7:0]  cur_shift;
  logic [LANES-1:0][3:0]  cur_col;
  logic [LANES-1:0]       cur_valid;
  logic [LANES-1:0]       cur_first;
  logic [LANES-1:0]       cur_last;
  logic [LANES-1:0][9:0]  nxt_word;
  logic [LANES-1:0][7:0]  nxt_shift;
  logic [LANES-1:0][3:0]  nxt_col;
  logic [LANES-1:0]       nxt_valid;
  logic [LANES-1:0]       nxt_first;
  logic [LANES-1:0]       nxt_last;

  logic [LANES-1:0][9:0]  new_word;
  logic [LANES-1:0][7:0]  new_shift;
  logic [LANES-1:0]       new_valid;
  logic [LANES-1:0]       new_first;
  logic [LANES-1:0]       new_last;
  logic [LANES-1:0][3:0]  step_col;
  logic [LANES-1:0][16:0] step_start;
  logic [LANES-1:0][12:0] step_end;
  logic [LANES-1:0][5:0]  step_wm1;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      logic [16:0] last_bit;
      logic [4:0]  col_sum;
      logic        wrap;
      logic [16:0] start_plain;
      logic [16:0] start_wrap;

      last_bit     = gen_start[m] + {4'd0, gen_end[m]} - 17'd1;
      new_word[m]  = last_bit[16:7];
      new_shift[m] = {1'b0, last_bit[6:0]} + 8'd63 - {2'd0, gen_wm1[m]};
      new_valid[m] = gen_start[m] <= record_limit;
      new_first[m] = gen_col[m] == 4'd0;
      new_last[m]  = {1'b0, gen_col[m]} == col_count - 5'd1;

      col_sum       = {1'b0, gen_col[m]} + {1'b0, stride_col};
      wrap          = col_sum >= col_count;
      start_plain   = gen_start[m] + stride_len;
      start_wrap    = gen_start[m] + stride_len_wrap;
      step_col[m]   = wrap ? 4'(col_sum - col_count) : col_sum[3:0];
      step_start[m] = wrap ? start_wrap : start_plain;
      step_end[m]   = col_end[step_col[m]];
      step_wm1[m]   = col_wm1[step_col[m]];
    end
  end

  // BINDING
  logic             running;
  logic [LANES-1:0] in_word;
  logic [LANES-1:0] bound;
  logic             any_bound;
  logic             all_bound;
  logic [9:0]       next_word;
  logic             next_valid;
  logic             advance;
  logic             more_valid;
  logic             finish;

  assign running = state == ROW_RUN && have_word && !hold;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      in_word[m] = cur_valid[m] && cur_word[m] <= {2'd0, word_index};
      bound[m]   = running && in_word[m];
    end
  end

  assign any_bound = |bound;
  assign all_bound = &bound;

  always_comb begin
    next_word  = '0;
    next_valid = 1'b0;
    for (int m = 0; m < LANES; m++) begin
      if (head[m]) begin
        next_word  = next_word | nxt_word[m];
        next_valid = next_valid | nxt_valid[m];
      end
    end
  end

  // Once every slot is bound, the instance after them is the head slot's
  // next one; it decides whether the word needs another pass.
  assign advance    = all_bound ? !(next_valid && next_word <= {2'd0, word_index}) : !(|(in_word & ~bound));
  assign more_valid = all_bound ? next_valid : |(cur_valid & ~bound);
  assign finish     = running && advance && (word_index == 8'd255 || !more_valid);

  // HEAD
  logic [LANES-1:0] run_end;
  logic [LANES-1:0] head_next;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      run_end[m] = bound[(m + LANES - 1) % LANES] && !bound[m];
    end
    head_next = run_end & (~run_end + LANES'(1));
  end

  // ROW SEQUENCE
  logic start;
  logic issue_pass;
  logic issue_other;
  logic issue;

  assign start       = state == ROW_IDLE && row_ready && program_ready && !hold;
  assign issue_pass  = any_bound;
  assign issue_other = start || ((state == ROW_FLUSH || state == ROW_TAIL) && !hold);
  assign issue       = issue_pass || issue_other;

  assign row_take = start;
  assign row_stop = state == ROW_FLUSH;
  assign word_pop = state == ROW_RUN && word_valid && !hold && (!have_word || (advance && !finish));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ROW_IDLE;
      have_word <= 1'b0;
    end else begin
      case (state)
        ROW_IDLE:  if (start) state <= ROW_LOAD;
        ROW_LOAD:  state <= ROW_PRIME;
        ROW_PRIME: state <= ROW_PRIME2;
        ROW_PRIME2: begin
          state     <= ROW_RUN;
          have_word <= 1'b0;
        end
        ROW_RUN: begin
          if (word_pop) begin
            have_word <= 1'b1;
          end
          if (finish) begin
            state <= ROW_FLUSH;
          end
        end
        ROW_FLUSH: if (!hold) state <= ROW_TAIL;
        ROW_TAIL:  if (!hold) state <= ROW_IDLE;
        default:   state <= ROW_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_buf_q <= row_ready_buf;
      head      <= LANES'(1);
    end else if (any_bound && !all_bound) begin
      head <= head_next;
    end
  end

  // CURRENT WORD
  always_ff @(posedge clk) begin
    if (word_pop) begin
      word_cur   <= word_data;
      word_prev  <= have_word ? word_cur[127:65] : '0;
      word_index <= have_word ? word_index + 8'd1 : 8'd0;
    end
  end

  // SLOT UPDATE
  for (genvar m = 0; m < LANES; m++) begin : g_slot
    always_ff @(posedge clk) begin
      if (start) begin
        gen_col[m]   <= seed_col[m];
        gen_start[m] <= seed_start[m];
        gen_end[m]   <= col_end[seed_col[m]];
        gen_wm1[m]   <= col_wm1[seed_col[m]];
      end else if (state == ROW_PRIME || state == ROW_PRIME2 || bound[m]) begin
        gen_col[m]   <= step_col[m];
        gen_start[m] <= step_start[m];
        gen_end[m]   <= step_end[m];
        gen_wm1[m]   <= step_wm1[m];
        nxt_word[m]  <= new_word[m];
        nxt_shift[m] <= new_shift[m];
        nxt_col[m]   <= gen_col[m];
        nxt_valid[m] <= new_valid[m];
        nxt_first[m] <= new_first[m];
        nxt_last[m]  <= new_last[m];
        cur_word[m]  <= nxt_word[m];
        cur_shift[m] <= nxt_shift[m];
        cur_col[m]   <= nxt_col[m];
        cur_valid[m] <= nxt_valid[m];
        cur_first[m] <= nxt_first[m];
        cur_last[m]  <= nxt_last[m];
      end
    end
  end

  // LANE ORDER
  // The slots are rotated so that lane 0 gets the head instance.
  localparam int INFO = 15;

  logic [LW-1:0] head_index;
  logic [LW:0][LANES-1:0][INFO-1:0] rotate;

  always_comb begin
    head_index = '0;
    for (int m = 0; m < LANES; m++) begin
      if (head[m]) begin
        head_index = head_index | LW'(m);
      end
    end
  end

  for (genvar m = 0; m < LANES; m++) begin : g_rotate_in
    assign rotate[0][m] = {bound[m], cur_first[m], cur_last[m], cur_col[m], cur_shift[m]};
  end

  for (genvar k = 0; k < LW; k++) begin : g_rotate
    for (genvar p = 0; p < LANES; p++) begin : g_lane
      assign rotate[k+1][p] = head_index[k] ? rotate[k][(p + (1 << k)) % LANES] : rotate[k][p];
    end
  end

  // S3 TOKEN REGISTER
  // Under the hold the token stays for the lanes, which hold as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      lane_active <= '0;
    end else if (!hold) begin
      token_valid <= issue;
      for (int p = 0; p < LANES; p++) begin
        lane_active[p] <= issue_pass && rotate[LW][p][INFO-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      token_kind <= issue_pass ? TOKEN_PASS
                  : start ? TOKEN_HEAD
                  : (state == ROW_FLUSH) ? TOKEN_FLUSH
                  : TOKEN_TAIL;
      token_buf  <= start ? row_ready_buf : row_buf_q;
    end
    if (issue_pass) begin
      for (int p = 0; p < LANES; p++) begin
        {lane_first[p], lane_last[p], lane_col[p], lane_shift[p]} <= rotate[LW][p][INFO-2:0];
      end
    end
  end

  sfe_part_register #(.WIDTH(WINDOW_BITS)) u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (issue_pass),
    .d       ({word_cur, word_prev}),
    .q       (window)
  );

endmodule
