// Spine registers between the read path, the four partitions and the merge.
module sfe_spine (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [1:0]             part_rst_n,   // one a pair, lower pair first

  // corrected words with their tags, R1, subchannel a for the lower pair
  input  logic [127:0]           data_a,
  input  logic [127:0]           data_b,
  input  sfe_top_pkg::word_tag_t tag_a,
  input  sfe_top_pkg::word_tag_t tag_b,

  // row ports of the partitions
  output logic [3:0]             row_valid,
  output logic [3:0]             row_buf,
  output logic [3:0][7:0]        row_addr,
  output logic [3:0]             row_last,
  output logic [3:0][127:0]      row_data,

  // program writes
  input  logic                   cfg_valid,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [1:0]             pair_cfg_valid,
  output logic [1:0][9:0]        pair_cfg_addr,
  output logic [1:0][31:0]       pair_cfg_wdata,

  // result ports of the partitions
  input  logic [3:0]             part_out_valid,
  input  logic [3:0]             part_out_last,
  input  logic [3:0][127:0]      part_out_data,
  output logic [3:0]             part_out_ready,
  input  logic [3:0][1:0]        part_row_free,

  // towards the merge and the sequencer
  output logic [3:0]             out_pending,  // a word is offered
  output logic [3:0]             out_valid,    // a word was taken
  output logic [3:0]             out_last,
  output logic [3:0][127:0]      out_data,
  input  logic [3:0]             out_enable,   // the merge takes this partition's packet
  output logic [3:0][1:0]        row_free
);

  // R2 AT THE FOOT
  // Subchannel a feeds the lower pair and subchannel b the upper one. The
  // slot is decoded here, so that each R3 enable comes straight from a
  // register across the long wires up the spine.
  logic [1:0][127:0] foot_data;
  logic [1:0][9:0]   foot_word;
  logic [1:0][1:0]   foot_hit;
  logic [1:0][127:0] words;
  sfe_top_pkg::word_tag_t [1:0] tags;

  assign words = {data_b, data_a};
  assign tags  = {tag_b, tag_a};

  for (genvar pair = 0; pair < 2; pair++) begin : g_foot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        foot_hit[pair] <= '0;
      end else begin
        foot_hit[pair] <= {tags[pair].valid & tags[pair].slot, tags[pair].valid & ~tags[pair].slot};
      end
    end

    always_ff @(posedge clk) begin
      if (tags[pair].valid) begin
        foot_word[pair] <= {tags[pair].buffer, tags[pair].addr, tags[pair].last};
        foot_data[pair] <= words[pair];
      end
    end
  end

  // REGISTERS AT EACH PAIR
  sfe_spine_pair u_pair0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_rst_n     (part_rst_n[0]),
    .foot_hit       (foot_hit[0]),
    .foot_word      (foot_word[0]),
    .foot_data      (foot_data[0]),
    .row_valid      (row_valid[1:0]),
    .row_buf        (row_buf[1:0]),
    .row_addr       (row_addr[1:0]),
    .row_last       (row_last[1:0]),
    .row_data       (row_data[1:0]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .pair_cfg_valid (pair_cfg_valid[0]),
    .pair_cfg_addr  (pair_cfg_addr[0]),
    .pair_cfg_wdata (pair_cfg_wdata[0]),
    .part_out_valid (part_out_valid[1:0]),
    .part_out_last  (part_out_last[1:0]),
    .part_out_data  (part_out_data[1:0]),
    .part_out_ready (part_out_ready[1:0]),
    .part_row_free  (part_row_free[1:0]),
    .out_pending    (out_pending[1:0]),
    .out_valid      (out_valid[1:0]),
    .out_last       (out_last[1:0]),
    .out_data       (out_data[1:0]),
    .out_enable     (out_enable[1:0]),
    .row_free       (row_free[1:0])
  );

  sfe_spine_pair u_pair1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_rst_n     (part_rst_n[1]),
    .foot_hit       (foot_hit[1]),
    .foot_word      (foot_word[1]),
    .foot_data      (foot_data[1]),
    .row_valid      (row_valid[3:2]),
    .row_buf        (row_buf[3:2]),
    .row_addr       (row_addr[3:2]),
    .row_last       (row_last[3:2]),
    .row_data       (row_data[3:2]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .pair_cfg_valid (pair_cfg_valid[1]),
    .pair_cfg_addr  (pair_cfg_addr[1]),
    .pair_cfg_wdata (pair_cfg_wdata[1]),
    .part_out_valid (part_out_valid[3:2]),
    .part_out_last  (part_out_last[3:2]),
    .part_out_data  (part_out_data[3:2]),
    .part_out_ready (part_out_ready[3:2]),
    .part_row_free  (part_row_free[3:2]),
    .out_pending    (out_pending[3:2]),
    .out_valid      (out_valid[3:2]),
    .out_last       (out_last[3:2]),
    .out_data       (out_data[3:2]),
    .out_enable     (out_enable[3:2]),
    .row_free       (row_free[3:2])
  );

endmodule
