// Column lane that unpacks one field from the window and compares it with its constants.
module sfe_lane
  import sfe_pkg::OP_EQ, sfe_pkg::OP_NE, sfe_pkg::OP_LT, sfe_pkg::OP_GE;
  import sfe_pkg::OP_RANGE, sfe_pkg::OP_NOT_RANGE, sfe_part_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   hold,         // every stage keeps its value

  // S3 binding
  input  logic                   in_active,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [7:0]             in_shift,     // field start in the window
  input  logic [3:0]             in_col,
  input  logic [WINDOW_BITS-1:0] window,

  // program
  input  logic [15:0][5:0]       col_wm1,
  input  logic [15:0][2:0]       col_op,
  input  logic [15:0]            col_proj,
  input  logic [15:0][63:0]      col_a,
  input  logic [15:0][63:0]      col_b,
  input  logic [3:0][31:0]       term_lit,

  // S6 result
  output logic                   out_active,
  output logic                   out_first,
  output logic                   out_last,
  output logic                   out_proj,
  output logic [5:0]             out_wm1,
  output logic                   out_result,
  output logic [7:0]             out_lit,      // two bits per term
  output logic [63:0]            out_field
);

  // S3 COARSE SHIFT
  logic [70:0] coarse;

  always_comb begin
    logic [255:0] padded;

    padded = {{(256 - WINDOW_BITS){1'b0}}, window};
    coarse = 71'(padded >> {in_shift[7:3], 3'd0});
  end

  logic        s4_active;
  logic        s4_first;
  logic        s4_last;
  // The shift and the column select are kept twice, each copy driving half
  // of the field and constant bits, to halve their fan-out.
  logic [1:0][2:0]  s4_fine;
  logic [1:0][15:0] s4_col;    // one-hot
  logic [5:0]       s4_wm1;
  logic [70:0]      s4_coarse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_active <= 1'b0;
    end else if (!hold) begin
      s4_active <= in_active;
    end
  end

  always_ff @(posedge clk) begin
    if (in_active && !hold) begin
      s4_first <= in_first;
      s4_last  <= in_last;
      s4_fine  <= {2{in_shift[2:0]}};
      s4_col   <= {2{16'd1 << in_col}};
      s4_wm1   <= col_wm1[in_col];
    end
  end

  sfe_part_register #(.WIDTH(71)) u_s4_coarse (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (in_active && !hold),
    .d       (coarse),
    .q       (s4_coarse)
  );

  // S4 FINE SHIFT, WIDTH MASK AND DIGIT COMPARE
  logic [5:0]  wm1;
  logic [2:0]  op;
  logic        proj;
  logic [63:0] field;
  logic [63:0] const_a;
  logic [63:0] const_b;
  logic [15:0] a_less;       // per 4-bit digit
  logic [15:0] a_equal;
  logic [15:0] b_greater;
  logic [15:0] b_equal;
  logic [7:0]  lit;

  // The column select is one-hot, so the constants pass a single AND-OR level.
  always_comb begin
    logic [63:0] shifted;
    logic [63:0] mask;

    wm1     = s4_wm1;
    op      = '0;
    proj    = 1'b0;
    const_a = '0;
    const_b = '0;
    lit     = '0;
    for (int c = 0; c < 16; c++) begin
      if (s4_col[0][c]) begin
        op              = op | col_op[c];
        proj            = proj | col_proj[c];
        const_a[31:0]   = const_a[31:0] | col_a[c][31:0];
        const_b[31:0]   = const_b[31:0] | col_b[c][31:0];
        for (int t = 0; t < 4; t++) begin
          lit[2*t +: 2] = lit[2*t +: 2] | term_lit[t][2*c +: 2];
        end
      end
      if (s4_col[1][c]) begin
        const_a[63:32]  = const_a[63:32] | col_a[c][63:32];
        const_b[63:32]  = const_b[63:32] | col_b[c][63:32];
      end
    end
    shifted[31:0]  = 32'(s4_coarse >> s4_fine[0]);
    shifted[63:32] = 32'((s4_coarse >> s4_fine[1]) >> 32);
    mask    = {64{1'b1}} >> (6'd63 - wm1);
    field   = shifted & mask;
    for (int k = 0; k < 16; k++) begin
      a_less[k]    = field[4*k +: 4] < const_a[4*k +: 4];
      a_equal[k]   = field[4*k +: 4] == const_a[4*k +: 4];
      b_greater[k] = field[4*k +: 4] > const_b[4*k +: 4];
      b_equal[k]   = field[4*k +: 4] == const_b[4*k +: 4];
    end
  end

  logic        s5_active;
  logic        s5_first;
  logic        s5_last;
  logic        s5_proj;
  logic [2:0]  s5_op;
  logic [5:0]  s5_wm1;
  logic [7:0]  s5_lit;
  logic [15:0] s5_a_less;
  logic [15:0] s5_a_equal;
  logic [15:0] s5_b_greater;
  logic [15:0] s5_b_equal;
  logic [63:0] s5_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_active <= 1'b0;
    end else if (!hold) begin
      s5_active <= s4_active;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_active && !hold) begin
      s5_first     <= s4_first;
      s5_last      <= s4_last;
      s5_proj      <= proj;
      s5_op        <= op;
      s5_wm1       <= wm1;
      s5_lit       <= lit;
      s5_a_less    <= a_less;
      s5_a_equal   <= a_equal;
      s5_b_greater <= b_greater;
      s5_b_equal   <= b_equal;
    end
  end

  sfe_part_register #(.WIDTH(64)) u_s5_field (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (s4_active && !hold),
    .d       (field),
    .q       (s5_field)
  );

  // S5 COMPARE
  logic less;
  logic equal;
  logic greater;
  logic result;

  always_comb begin
    less    = 1'b0;
    greater = 1'b0;
    for (int k = 0; k < 16; k++) begin
      less    = s5_a_less[k] | (s5_a_equal[k] & less);
      greater = s5_b_greater[k] | (s5_b_equal[k] & greater);
    end
    equal = &s5_a_equal;
    case (s5_op)
      OP_EQ:        result = equal;
      OP_NE:        result = !equal;
      OP_LT:        result = less;
      OP_GE:        result = !less;
      OP_RANGE:     result = !less && !greater;
      OP_NOT_RANGE: result = less || greater;
      default:      result = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
    end else if (!hold) begin
      out_active <= s5_active;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_active && !hold) begin
      out_first  <= s5_first;
      out_last   <= s5_last;
      out_proj   <= s5_proj;
      out_wm1    <= s5_wm1;
      out_result <= result;
      out_lit    <= s5_lit;
    end
  end

  sfe_part_register #(.WIDTH(64)) u_s6_field (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (s5_active && !hold),
    .d       (s5_field),
    .q       (out_field)
  );

endmodule
