// Spine registers between the read path, the four partitions and the merge.
module sfe_spine (
  input  logic                   clk,
  input  logic                   rst_n,

  // corrected words with their tags, R1
  input  logic [127:0]           data_a,
  input  logic [127:0]           data_b,
  input  sfe_top_pkg::word_tag_t tag_a,
  input  sfe_top_pkg::word_tag_t tag_b,

  // row ports of the partitions, R3
  output logic [3:0]             row_valid,
  output logic [3:0]             row_buf,
  output logic [3:0][7:0]        row_addr,
  output logic [3:0]             row_last,
  output logic [3:0][127:0]      row_data,

  // program writes, one register set a pair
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
  // The partition selects are decoded here, so that each R3 mux is driven
  // straight from a register across the long wires up the spine.
  logic [127:0] foot_data_a;
  logic [127:0] foot_data_b;
  logic [9:0]   foot_word_a;   // buffer, address and last
  logic [9:0]   foot_word_b;
  logic [3:0]   foot_hit_a;
  logic [3:0]   foot_hit_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      foot_hit_a <= '0;
      foot_hit_b <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        foot_hit_a[part] <= tag_a.valid & (tag_a.part == 2'(part));
        foot_hit_b[part] <= tag_b.valid & (tag_b.part == 2'(part));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_a.valid) begin
      foot_word_a <= {tag_a.buffer, tag_a.addr, tag_a.last};
      foot_data_a <= data_a;
    end
    if (tag_b.valid) begin
      foot_word_b <= {tag_b.buffer, tag_b.addr, tag_b.last};
      foot_data_b <= data_b;
    end
  end

  // R3 PAIR SELECT
  for (genvar part = 0; part < 4; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid[part] <= 1'b0;
      end else begin
        row_valid[part] <= foot_hit_a[part] | foot_hit_b[part];
      end
    end

    always_ff @(posedge clk) begin
      if (foot_hit_a[part]) begin
        {row_buf[part], row_addr[part], row_last[part]} <= foot_word_a;
        row_data[part]                                  <= foot_data_a;
      end else if (foot_hit_b[part]) begin
        {row_buf[part], row_addr[part], row_last[part]} <= foot_word_b;
        row_data[part]                                  <= foot_data_b;
      end
    end
  end

  // PROGRAM BROADCAST
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_cfg_valid[pair] <= 1'b0;
      end else begin
        pair_cfg_valid[pair] <= cfg_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_valid) begin
        pair_cfg_addr[pair]  <= cfg_addr;
        pair_cfg_wdata[pair] <= cfg_wdata;
      end
    end
  end

  // RESULT PORTS
  // The ready register at each pair drops by itself after a packet's last
  // word, because the merge learns of that word only two cycles later. The
  // flag is set even if the merge has just withdrawn its enable for room,
  // and it clears only once the enable is low.
  for (genvar part = 0; part < 4; part++) begin : g_result
    logic taken;
    logic done_q;
    logic done_next;

    assign taken     = part_out_ready[part] & part_out_valid[part];
    assign done_next = (taken & part_out_last[part]) | (done_q & out_enable[part]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q               <= 1'b0;
        part_out_ready[part] <= 1'b0;
        out_valid[part]      <= 1'b0;
        out_pending[part]    <= 1'b0;
        row_free[part]       <= '0;
      end else begin
        done_q               <= done_next;
        part_out_ready[part] <= out_enable[part] & ~done_next;
        out_valid[part]      <= taken;
        out_pending[part]    <= part_out_valid[part];
        row_free[part]       <= part_row_free[part];
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        out_last[part] <= part_out_last[part];
        out_data[part] <= part_out_data[part];
      end
    end
  end

endmodule
