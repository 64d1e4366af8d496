// Predicate program registers and the tables that the scheduler derives from them.
module sfe_columns #(
  parameter int LANES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cfg_valid,
  input  logic [9:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,

  // program
  output logic [15:0][5:0]        col_wm1,         // width minus 1
  output logic [15:0][2:0]        col_op,
  output logic [15:0]             col_proj,
  output logic [15:0][63:0]       col_a,
  output logic [15:0][63:0]       col_b,
  output logic [3:0][31:0]        term_lit,
  output logic [3:0]              term_en,

  // derived tables
  output logic [4:0]              col_count,       // N, 1 to 16
  output logic [15:0][12:0]       col_end,         // offset plus width
  output logic [16:0]             record_limit,    // last record start that fits the row
  output logic [3:0]              stride_col,
  output logic [16:0]             stride_len,
  output logic [16:0]             stride_len_wrap,
  output logic [LANES-1:0][3:0]   seed_col,
  output logic [LANES-1:0][16:0]  seed_start,
  output logic                    ready
);

  // PORT REGISTER
  logic        cfg_valid_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  // Address and data are taken in every cycle. A clock gate here would take
  // its enable straight from the pin, ahead of its registers' clock.
  always_ff @(posedge clk) begin
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // PROGRAM REGISTERS
  logic [15:0][21:0] column_word;
  logic [20:0]       control_word;

  for (genvar c = 0; c < 16; c++) begin : g_column
    logic [4:0] write;

    for (genvar k = 0; k < 5; k++) begin : g_decode
      assign write[k] = cfg_valid_q && (cfg_addr_q == 10'(8 * c + k));
    end

    sfe_part_register #(.WIDTH(22), .CLEAR(1'b1)) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write[0]),
      .d       (cfg_wdata_q[21:0]),
      .q       (column_word[c])
    );

    sfe_part_register #(.WIDTH(32), .CLEAR(1'b1)) u_a_low (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write[1]),
      .d       (cfg_wdata_q),
      .q       (col_a[c][31:0])
    );

    sfe_part_register #(.WIDTH(32), .CLEAR(1'b1)) u_a_high (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write[2]),
      .d       (cfg_wdata_q),
      .q       (col_a[c][63:32])
    );

    sfe_part_register #(.WIDTH(32), .CLEAR(1'b1)) u_b_low (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write[3]),
      .d       (cfg_wdata_q),
      .q       (col_b[c][31:0])
    );

    sfe_part_register #(.WIDTH(32), .CLEAR(1'b1)) u_b_high (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write[4]),
      .d       (cfg_wdata_q),
      .q       (col_b[c][63:32])
    );

    assign col_wm1[c]  = column_word[c][17:12];
    assign col_op[c]   = column_word[c][20:18];
    assign col_proj[c] = column_word[c][21];
  end

  for (genvar t = 0; t < 4; t++) begin : g_term
    sfe_part_register #(.WIDTH(32), .CLEAR(1'b1)) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (cfg_valid_q && (cfg_addr_q == 10'(128 + t))),
      .d       (cfg_wdata_q),
      .q       (term_lit[t])
    );
  end

  sfe_part_register #(.WIDTH(21), .CLEAR(1'b1)) u_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (cfg_valid_q && (cfg_addr_q == 10'h090)),
    .d       (cfg_wdata_q[20:0]),
    .q       (control_word)
  );

  assign term_en = control_word[3:0];

  // DERIVED PER COLUMN
  // A count of 0 or above 16 is not a valid program; it is taken as 16 so
  // that the scheduler still ends every row.
  logic [12:0]       record_len;

  always_ff @(posedge clk) begin
    col_count    <= (control_word[8:4] == 5'd0 || control_word[8:4] > 5'd16) ? 5'd16 : control_word[8:4];
    record_len   <= {1'b0, control_word[20:9]} + 13'd1;
    record_limit <= 17'd32768 - {4'd0, record_len};
    for (int c = 0; c < 16; c++) begin
      col_end[c] <= {1'b0, column_word[c][11:0]} + {7'd0, column_word[c][17:12]} + 13'd1;
    end
  end

  // INSTANCE WALK
  // The walker steps through the instances of record 0 onward. It fills the
  // seed of every slot, and the instance after the last seed gives the
  // stride.
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_SEED,
    WALK_STRIDE
  } walk_state_t;

  walk_state_t walk_state;
  logic [1:0]  kick;
  logic [4:0]  walk_count;
  logic [3:0]  lead_col;
  logic [16:0] lead_start;
  logic        lead_wrap;
  logic [3:0]  lead_next_col;

  assign lead_wrap     = ({1'b0, lead_col} + 5'd1) >= col_count;
  assign lead_next_col = lead_wrap ? 4'd0 : lead_col + 4'd1;

  // The walk starts two cycles after a write, once the derived tables hold it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kick <= 2'b11;
    end else begin
      kick <= {kick[0], cfg_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      ready      <= 1'b0;
    end else if (kick[1]) begin
      walk_state <= WALK_SEED;
      ready      <= 1'b0;
    end else if (walk_state == WALK_SEED && walk_count == 5'(LANES - 1)) begin
      walk_state <= WALK_STRIDE;
    end else if (walk_state == WALK_STRIDE) begin
      walk_state <= WALK_IDLE;
      ready      <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (kick[1]) begin
      walk_count <= '0;
      lead_col   <= '0;
      lead_start <= '0;
    end else if (walk_state != WALK_IDLE) begin
      walk_count <= (walk_state == WALK_SEED && walk_count == 5'(LANES - 1)) ? 5'd0 : walk_count + 5'd1;
      lead_col   <= lead_next_col;
      lead_start <= lead_wrap ? lead_start + {4'd0, record_len} : lead_start;
    end
  end

  // TABLES
  always_ff @(posedge clk) begin
    if (walk_state == WALK_SEED) begin
      for (int m = 0; m < LANES; m++) begin
        if (walk_count == 5'(m)) begin
          seed_col[m]   <= lead_col;
          seed_start[m] <= lead_start;
        end
      end
    end
    if (walk_state == WALK_STRIDE) begin
      stride_col      <= lead_col;
      stride_len      <= lead_start;
      stride_len_wrap <= lead_start + {4'd0, record_len};
    end
  end

endmodule
