// Spine registers at the pins of one pair of partitions.
module sfe_spine_pair (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   part_rst_n,   // reset of both partitions

  // R2 of the pair's subchannel at the foot
  input  logic [1:0]             foot_hit,     // the word goes to partition 0 or 1 of the pair
  input  logic [9:0]             foot_word,    // buffer, address and last
  input  logic [127:0]           foot_data,

  // row ports, R3
  output logic [1:0]             row_valid,
  output logic [1:0]             row_buf,
  output logic [1:0][7:0]        row_addr,
  output logic [1:0]             row_last,
  output logic [1:0][127:0]      row_data,

  // program writes
  input  logic                   cfg_valid,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   pair_cfg_valid,
  output logic [9:0]             pair_cfg_addr,
  output logic [31:0]            pair_cfg_wdata,

  // result ports
  input  logic [1:0]             part_out_valid,
  input  logic [1:0]             part_out_last,
  input  logic [1:0][127:0]      part_out_data,
  output logic [1:0]             part_out_ready,
  input  logic [1:0][1:0]        part_row_free,

  // towards the merge and the sequencer
  output logic [1:0]             out_pending,
  output logic [1:0]             out_valid,
  output logic [1:0]             out_last,
  output logic [1:0][127:0]      out_data,
  input  logic [1:0]             out_enable,
  output logic [1:0][1:0]        row_free
);

  // PARTITION RESET
  // The partitions' reset takes this register and one more at their pins.
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // R3
  for (genvar part = 0; part < 2; part++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid[part] <= 1'b0;
      end else begin
        row_valid[part] <= foot_hit[part];
      end
    end

    always_ff @(posedge clk) begin
      if (foot_hit[part]) begin
        {row_buf[part], row_addr[part], row_last[part]} <= foot_word;
        row_data[part]                                  <= foot_data;
      end
    end
  end

  // PROGRAM WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_cfg_valid <= 1'b0;
    end else begin
      pair_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pair_cfg_addr  <= cfg_addr;
      pair_cfg_wdata <= cfg_wdata;
    end
  end

  // RESULT PORTS
  // The ready register drops by itself after a packet's last word, because
  // the merge learns of that word only two cycles later. The flag is set
  // even if the merge has just withdrawn its enable for room, and it clears
  // only once the enable is low.
  for (genvar part = 0; part < 2; part++) begin : g_result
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
