// Row port register, staging writes and the word reader of the ping-pong buffers.
module sfe_stage (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  logic                 row_valid,
  input  logic                 row_buf,
  input  logic [7:0]           row_addr,
  input  logic                 row_last,
  input  logic [127:0]         row_data,

  // staging memories
  output logic [1:0]           mem_ce,
  output logic [1:0]           mem_we,
  output logic [1:0][7:0]      mem_addr,
  output logic [127:0]         mem_wdata,
  input  logic [1:0][127:0]    mem_rdata,

  // rows ready to filter, in the order of their last word
  output logic                 row_ready,
  output logic                 row_ready_buf,
  input  logic                 row_take,
  input  logic                 row_stop,

  // words of the row being filtered
  output logic                 word_valid,
  output logic [127:0]         word_data,
  input  logic                 word_pop
);

  // PORT REGISTER
  logic         row_valid_q;
  logic         row_buf_q;
  logic [7:0]   row_addr_q;
  logic         row_last_q;
  logic [127:0] row_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
    end
  end

  sfe_part_register #(.WIDTH(138)) u_row_port (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (row_valid),
    .d       ({row_buf, row_addr, row_last, row_data}),
    .q       ({row_buf_q, row_addr_q, row_last_q, row_data_q})
  );

  // READY ROWS
  logic [1:0] queue_count;
  logic [1:0] queue_buf;
  logic       queue_push;

  assign queue_push    = row_valid_q && row_last_q;
  assign row_ready     = queue_count != 2'd0;
  assign row_ready_buf = queue_buf[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(row_take);
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      queue_buf[0] <= queue_buf[1];
    end
    if (queue_push) begin
      queue_buf[1'(queue_count - 2'(row_take))] <= row_buf_q;
    end
  end

  // READER
  logic       read_active;
  logic       read_buf;
  logic [8:0] read_addr;
  logic       read_pending;
  logic       read_issue;
  logic [1:0] fetch_count;
  logic [1:0] fetch_head;
  logic [1:0] fetch_tail;
  logic [2:0] fetch_sum;
  logic       fetch_write;

  assign read_issue = read_active && !read_addr[8] && !row_stop
                   && ({1'b0, fetch_count} + 3'(read_pending) < 3'd3)
                   && !(row_valid_q && row_buf_q == read_buf);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (row_take) begin
        read_active <= 1'b1;
      end else if (row_stop) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      read_buf  <= row_ready_buf;
      read_addr <= '0;
    end else if (read_issue) begin
      read_addr <= read_addr + 9'd1;
    end
  end

  // PREFETCH QUEUE
  logic [2:0][127:0] fetch_data;

  assign fetch_write = read_pending && !row_stop;
  assign fetch_sum   = {1'b0, fetch_head} + {1'b0, fetch_count};
  assign fetch_tail  = (fetch_sum >= 3'd3) ? 2'(fetch_sum - 3'd3) : fetch_sum[1:0];

  for (genvar e = 0; e < 3; e++) begin : g_fetch
    sfe_part_register #(.WIDTH(128)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (fetch_write && fetch_tail == 2'(e)),
      .d       (mem_rdata[read_buf]),
      .q       (fetch_data[e])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || row_stop) begin
      fetch_count <= '0;
      fetch_head  <= '0;
    end else begin
      fetch_count <= fetch_count + 2'(fetch_write) - 2'(word_pop);
      if (word_pop) begin
        fetch_head <= (fetch_head == 2'd2) ? 2'd0 : fetch_head + 2'd1;
      end
    end
  end

  assign word_valid = fetch_count != 2'd0;

  always_comb begin
    word_data = '0;
    for (int e = 0; e < 3; e++) begin
      if (fetch_head == 2'(e)) begin
        word_data = fetch_data[e];
      end
    end
  end

  // STAGING MEMORIES
  // Scan shift must never write a staging memory, so test_mode holds ce low.
  assign mem_wdata = row_data_q;

  for (genvar b = 0; b < 2; b++) begin : g_memory
    logic write;
    logic read;

    assign write       = row_valid_q && row_buf_q == 1'(b);
    assign read        = read_issue && read_buf == 1'(b);
    assign mem_ce[b]   = (write || read) && !test_mode;
    assign mem_we[b]   = write;
    assign mem_addr[b] = write ? row_addr_q : read_addr[7:0];
  end

endmodule
