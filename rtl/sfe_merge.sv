// Result merge: partitions' packets onto two lanes with the row identity in each header.
module sfe_merge (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // partitions' result words from the spine
  input  logic [3:0]                          in_pending,
  input  logic [3:0]                          in_valid,
  input  logic [3:0]                          in_last,
  input  logic [3:0][127:0]                   in_data,
  output logic [3:0]                          enable,

  // row identities from the sequencer
  input  sfe_top_pkg::row_record_t [3:0][1:0] records,
  output logic [3:0][1:0]                     header_seen,

  // result stream
  input  logic                                res_ready,
  output logic                                res_valid,
  output logic [1:0]                          res_lane_valid,
  output logic [1:0]                          res_last,
  output logic [255:0]                        res_data
);

  import sfe_top_pkg::*;

  logic [1:0]         bound;
  logic [1:0][1:0]    source;
  logic [1:0]         at_header;
  logic [1:0]         room;
  logic [1:0]         arrive;
  logic [1:0]         arrive_last;
  logic [1:0][127:0]  arrive_data;
  logic [1:0]         lane_free;
  logic [1:0]         lane_valid_next;
  logic [3:0]         busy_part;
  logic [3:0]         eligible;
  logic [1:0]         rotate;
  logic               first_found;
  logic [1:0]         first_pick;
  logic               second_found;
  logic [1:0]         second_pick;

  logic [1:0]         ram_ce;
  logic [1:0]         ram_we;
  logic [1:0][7:0]    ram_addr;
  logic [1:0][127:0]  ram_wdata;
  logic [1:0][127:0]  ram_rdata;

  // ARRIVALS AND HEADER REWRITE
  // Each lane keeps its source as one-hot selects and the source's two row
  // records in registers, so that an arriving word passes an AND-OR mux and
  // one 2:1 choice on its way into the lane. The records of a bound source
  // are stable, because a buffer is reassigned only after its header passed.
  logic [1:0][3:0]    source_select;
  row_record_t [1:0][1:0] source_records;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      source_records[lane] <= records[source[lane]];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_arrive
    logic [127:0] word;
    row_record_t  record;

    always_comb begin
      word = '0;
      for (int part = 0; part < 4; part++) begin
        word = word | (in_data[part] & {128{source_select[lane][part]}});
      end
    end

    assign record = source_records[lane][word[0]];

    assign arrive[lane]      = bound[lane] & (|(in_valid & source_select[lane]));
    assign arrive_last[lane] = |(in_last & source_select[lane]);
    assign lane_free[lane]   = ~bound[lane] | (arrive[lane] & arrive_last[lane]);

    always_comb begin
      arrive_data[lane] = word;
      if (at_header[lane]) begin
        arrive_data[lane][1]     = record.aborted;
        arrive_data[lane][3:2]   = source[lane];
        arrive_data[lane][11:4]  = record.id;
        arrive_data[lane][12]    = record.subchannel;
        arrive_data[lane][17:13] = record.bank;
        arrive_data[lane][33:18] = record.row;
      end
    end
  end

  always_comb begin
    header_seen = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (arrive[lane] & at_header[lane]) begin
        header_seen[source[lane]][arrive_data[lane][0]] = 1'b1;
      end
    end
  end

  // PARTITION ENABLES
  always_comb begin
    enable    = '0;
    busy_part = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (bound[lane]) begin
        busy_part[source[lane]] = 1'b1;
        enable[source[lane]]    = room[lane];
      end
    end
  end

  // LANE ARBITRATION
  // A partition bound in this cycle is passed over, so that its ready
  // register at the pair sees the enable low for a cycle between packets.
  assign eligible = in_pending & ~busy_part;

  always_comb begin
    first_found  = 1'b0;
    first_pick   = '0;
    second_found = 1'b0;
    second_pick  = '0;
    for (int step = 0; step < 4; step++) begin
      if (eligible[2'(rotate + 2'(step))]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_pick  = 2'(rotate + 2'(step));
        end else if (!second_found) begin
          second_found = 1'b1;
          second_pick  = 2'(rotate + 2'(step));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound         <= '0;
      source        <= '0;
      source_select <= '0;
      at_header     <= '0;
      rotate        <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (arrive[lane]) begin
          at_header[lane] <= 1'b0;
        end
      end
      if (lane_free[0]) begin
        bound[0]         <= first_found;
        source[0]        <= first_pick;
        source_select[0] <= first_found ? (4'b0001 << first_pick) : 4'b0000;
        at_header[0]     <= 1'b1;
        if (lane_free[1]) begin
          bound[1]         <= second_found;
          source[1]        <= second_pick;
          source_select[1] <= second_found ? (4'b0001 << second_pick) : 4'b0000;
          at_header[1]     <= 1'b1;
        end
      end else if (lane_free[1]) begin
        bound[1]         <= first_found;
        source[1]        <= first_pick;
        source_select[1] <= first_found ? (4'b0001 << first_pick) : 4'b0000;
        at_header[1]     <= 1'b1;
      end
      if (first_found & (lane_free[0] | lane_free[1])) begin
        rotate <= first_pick + 2'd1;
      end
    end
  end

  // LANES
  sfe_merge_lane u_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bound           (bound[0]),
    .room            (room[0]),
    .arrive          (arrive[0]),
    .arrive_last     (arrive_last[0]),
    .arrive_data     (arrive_data[0]),
    .ram_ce          (ram_ce[0]),
    .ram_we          (ram_we[0]),
    .ram_addr        (ram_addr[0]),
    .ram_wdata       (ram_wdata[0]),
    .ram_rdata       (ram_rdata[0]),
    .res_ready       (res_ready),
    .lane_valid_next (lane_valid_next[0]),
    .lane_valid      (res_lane_valid[0]),
    .lane_last       (res_last[0]),
    .lane_data       (res_data[127:0])
  );

  sfe_merge_lane u_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bound           (bound[1]),
    .room            (room[1]),
    .arrive          (arrive[1]),
    .arrive_last     (arrive_last[1]),
    .arrive_data     (arrive_data[1]),
    .ram_ce          (ram_ce[1]),
    .ram_we          (ram_we[1]),
    .ram_addr        (ram_addr[1]),
    .ram_wdata       (ram_wdata[1]),
    .ram_rdata       (ram_rdata[1]),
    .res_ready       (res_ready),
    .lane_valid_next (lane_valid_next[1]),
    .lane_valid      (res_lane_valid[1]),
    .lane_last       (res_last[1]),
    .lane_data       (res_data[255:128])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= |lane_valid_next;
    end
  end

  // OVERFLOW BUFFERS
  sfe_sram u_rbuf0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  sfe_sram u_rbuf1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

endmodule
