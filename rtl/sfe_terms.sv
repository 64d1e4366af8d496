// Product terms and the pass decision of every record that ends in a pass.
module sfe_terms
  import sfe_pkg::LIT_TRUE, sfe_pkg::LIT_COMPLEMENT, sfe_part_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,         // every stage keeps its value
  input  logic [3:0]              term_en,

  // S3 token, delayed here to meet the lanes
  input  logic                    token_valid,
  input  logic [1:0]              token_kind,
  input  logic                    token_buf,

  // S6 lane results
  input  logic [LANES-1:0]        lane_active,
  input  logic [LANES-1:0]        lane_first,
  input  logic [LANES-1:0]        lane_last,
  input  logic [LANES-1:0]        lane_proj,
  input  logic [LANES-1:0][5:0]   lane_wm1,
  input  logic [LANES-1:0]        lane_result,
  input  logic [LANES-1:0][7:0]   lane_lit,
  input  logic [LANES-1:0][63:0]  lane_field,

  // S7
  output logic                    out_valid,
  output logic [1:0]              out_kind,
  output logic                    out_buf,
  output logic                    out_decide,       // the record open before this pass ends in it
  output logic                    out_decide_pass,  // and passes
  output logic [3:0]              out_open_lane,    // first lane of a record still open at the end
  output logic [LANES-1:0]        out_active,
  output logic [LANES-1:0]        out_first,
  output logic [LANES-1:0]        out_done,     // active and the record's last lane
  output logic [LANES-1:0]        out_closed,   // active and its record ends in the pass
  output logic [LANES-1:0]        out_pass,     // record pass, at its last column
  output logic [LANES-1:0]        out_proj,
  output logic [LANES-1:0][6:0]   out_length,   // bits the lane adds if its record passes
  output logic [LANES-1:0][63:0]  out_field
);

  localparam int LEVELS = (LANES > 1) ? $clog2(LANES) : 1;

  // TOKEN DELAY S3 TO S6
  logic [2:0]      delay_valid;
  logic [2:0][2:0] delay_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (!hold) begin
      delay_valid <= {delay_valid[1:0], token_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      delay_info <= {delay_info[1:0], token_kind, token_buf};
    end
  end

  logic       valid;
  logic [1:0] kind;
  logic       row_buf;
  logic       is_pass;

  assign valid   = delay_valid[2];
  assign {kind, row_buf} = delay_info[2];
  assign is_pass = valid && kind == TOKEN_PASS;

  // LITERALS
  logic [LANES-1:0][3:0] literal_ok;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int t = 0; t < 4; t++) begin
        case (lane_lit[p][2*t +: 2])
          LIT_TRUE:       literal_ok[p][t] = lane_result[p];
          LIT_COMPLEMENT: literal_ok[p][t] = !lane_result[p];
          default:        literal_ok[p][t] = 1'b1;
        endcase
      end
    end
  end

  // SEGMENTED AND OVER EACH RECORD
  // A record's lanes are contiguous and start at its first column; the
  // record left open by the previous pass enters through open_terms.
  logic                  open;
  logic [3:0]            open_terms;
  logic [LEVELS:0][LANES-1:0]      scan_head;
  logic [LEVELS:0][LANES-1:0][3:0] scan_terms;
  logic [LANES-1:0][3:0] record_terms;
  logic [LANES-1:0]      record_pass;
  logic [LANES-1:0]      final_lane;
  logic                  open_next;
  logic [3:0]            open_terms_next;
  logic                  decide;
  logic                  decide_pass;
  logic [3:0]            open_lane;

  for (genvar p = 0; p < LANES; p++) begin : g_scan_in
    assign scan_head[0][p]  = lane_active[p] && lane_first[p];
    assign scan_terms[0][p] = lane_active[p] ? literal_ok[p] : 4'hF;
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_scan
    for (genvar p = 0; p < LANES; p++) begin : g_lane
      if (p >= (1 << k)) begin : g_join
        assign scan_head[k+1][p]  = scan_head[k][p] | scan_head[k][p - (1 << k)];
        assign scan_terms[k+1][p] = scan_head[k][p] ? scan_terms[k][p] : (scan_terms[k][p] & scan_terms[k][p - (1 << k)]);
      end else begin : g_pass
        assign scan_head[k+1][p]  = scan_head[k][p];
        assign scan_terms[k+1][p] = scan_terms[k][p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      record_terms[p] = scan_head[LEVELS][p] ? scan_terms[LEVELS][p] : (scan_terms[LEVELS][p] & (open ? open_terms : 4'hF));
      record_pass[p]  = lane_active[p] && lane_last[p] && |(record_terms[p] & term_en);
      final_lane[p]   = lane_active[p] && (p == LANES - 1 || !lane_active[(p + 1) % LANES]);
    end
    open_next       = 1'b0;
    open_terms_next = '0;
    for (int p = 0; p < LANES; p++) begin
      if (final_lane[p]) begin
        open_next       = open_next | !lane_last[p];
        open_terms_next = open_terms_next | record_terms[p];
      end
    end
  end

  // OPEN RECORD DECISION
  // Lanes ahead of the pass's first head belong to the record left open by
  // the previous pass, so that record ends at the one last lane among them.
  always_comb begin
    decide      = 1'b0;
    decide_pass = 1'b0;
    open_lane   = '0;
    for (int p = 0; p < LANES; p++) begin
      if (lane_active[p] && lane_last[p]) begin
        decide    = decide | !scan_head[LEVELS][p];
        open_lane = 4'(p + 1);
      end
      decide_pass = decide_pass | (record_pass[p] && !scan_head[LEVELS][p]);
    end
    decide      = decide && open;
    decide_pass = decide_pass && open;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (valid && kind == TOKEN_HEAD && !hold) begin
      open <= 1'b0;
    end else if (is_pass && !hold) begin
      open <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (is_pass && !hold) begin
      open_terms <= open_terms_next;
    end
  end

  // S7 REGISTER
  // Each lane's done and closed flags are registered here rather than
  // formed in S7, whose sums select on them and have no time to spare.
  logic [LANES-1:0] lane_closed;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_closed[p] = lane_active[p] && 4'(p) < open_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_active <= '0;
      out_done   <= '0;
      out_closed <= '0;
    end else if (!hold) begin
      out_valid  <= valid;
      out_active <= is_pass ? lane_active : '0;
      out_done   <= is_pass ? lane_active & lane_last : '0;
      out_closed <= is_pass ? lane_closed : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && !hold) begin
      out_kind        <= kind;
      out_buf         <= row_buf;
      out_decide      <= is_pass && decide;
      out_decide_pass <= is_pass && decide_pass;
    end
    if (is_pass && !hold) begin
      out_open_lane <= open_lane;
      out_first     <= lane_first;
      out_pass      <= record_pass;
      out_proj      <= lane_proj;
      for (int p = 0; p < LANES; p++) begin
        out_length[p] <= 7'(lane_first[p]) + (lane_proj[p] ? {1'b0, lane_wm1[p]} + 7'd1 : 7'd0);
      end
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_field
    sfe_part_register #(.WIDTH(64)) u_field (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (is_pass && lane_active[p] && !hold),
      .d       (lane_field[p]),
      .q       (out_field[p])
    );
  end

endmodule
