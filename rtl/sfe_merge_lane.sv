// One result lane: input queue, overflow buffer control and output skid buffer.
module sfe_merge_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // words of the bound partition
  input  logic         bound,
  output logic         room,          // the bound partition may send
  input  logic         arrive,
  input  logic         arrive_last,
  input  logic [127:0] arrive_data,

  // overflow buffer
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  // result lane
  input  logic         res_ready,
  output logic         lane_valid_next,
  output logic         lane_valid,
  output logic         lane_last,
  output logic [127:0] lane_data
);

  localparam int INPUT_DEPTH = 4;
  localparam int ENDS_DEPTH  = 16;   // packet ends held in the buffer

  // INPUT QUEUE
  logic [127:0] input_data [INPUT_DEPTH];
  logic         input_last [INPUT_DEPTH];
  logic [1:0]   input_write;
  logic [1:0]   input_read;
  logic [2:0]   input_count;
  logic [127:0] input_head;
  logic         input_head_last;
  logic         input_pop;

  // OVERFLOW BUFFER
  logic [7:0]   buffer_write;
  logic [7:0]   buffer_read;
  logic [8:0]   buffer_count;
  logic         buffer_empty;      // registered, so the read choice needs no count compare
  logic         buffer_full;
  logic         read_now;
  logic         write_now;
  logic         read_pending;
  logic         read_pending_last;
  logic         read_last;

  // PACKET ENDS IN THE BUFFER
  logic [7:0]   first_end;         // address of the oldest packet end
  logic         first_end_valid;
  logic [7:0]   ends_addr [ENDS_DEPTH];
  logic [3:0]   ends_write;
  logic [3:0]   ends_read;
  logic [4:0]   ends_count;
  logic         ends_full;
  logic         ends_push;
  logic         ends_pop;

  // PREFETCH QUEUE
  logic [1:0][127:0] prefetch_data;  // packed, so it stays two registers
  logic [1:0]        prefetch_last;
  logic         prefetch_write;
  logic         prefetch_read;
  logic [1:0]   prefetch_count;
  logic         prefetch_push;
  logic         prefetch_pop;
  logic [127:0] push_data;
  logic         push_last;
  logic         bypass;

  // SKID BUFFER
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         output_free;

  // ROOM FOR WORDS IN FLIGHT
  // A grant reaches the partition one cycle later and its word arrives one
  // cycle after that, so two grants are always outstanding.
  logic         granted;
  logic         granted_q1;
  logic         granted_q2;

  assign room    = (input_count + 3'(granted_q1) + 3'(granted_q2)) <= 3'd3;
  assign granted = bound & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q1 <= 1'b0;
      granted_q2 <= 1'b0;
    end else begin
      granted_q1 <= granted;
      granted_q2 <= granted_q1;
    end
  end

  // CHOICE OF PATH
  assign input_head      = input_data[input_read];
  assign input_head_last = input_last[input_read];
  assign buffer_full     = buffer_count[8];
  assign ends_full       = ends_count[4];
  assign prefetch_pop    = (prefetch_count != 2'd0) & ~skid_valid;

  // The buffer is read first, so it drains while the input waits.
  assign read_now  = ~buffer_empty
                   & ((3'(prefetch_count) + 3'(read_pending)) <= (3'd1 + 3'(prefetch_pop)));
  assign bypass    = (input_count != 3'd0) & buffer_empty & ~read_pending
                   & (prefetch_count <= (2'd1 + 2'(prefetch_pop)));
  assign write_now = (input_count != 3'd0) & ~bypass & ~read_now & ~buffer_full
                   & ~(input_head_last & ends_full);
  assign input_pop = bypass | write_now;

  assign read_last = first_end_valid & (first_end == buffer_read);
  assign ends_push = write_now & input_head_last;
  assign ends_pop  = read_now & read_last;

  assign ram_ce    = read_now | write_now;
  assign ram_we    = write_now;
  assign ram_addr  = write_now ? buffer_write : buffer_read;
  assign ram_wdata = input_head;

  assign prefetch_push = bypass | read_pending;
  assign push_data     = read_pending ? ram_rdata : input_head;
  assign push_last     = read_pending ? read_pending_last : input_head_last;

  // INPUT QUEUE
  always_ff @(posedge clk) begin
    if (arrive) begin
      input_data[input_write] <= arrive_data;
      input_last[input_write] <= arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= '0;
      input_read  <= '0;
      input_count <= '0;
    end else begin
      if (arrive) begin
        input_write <= input_write + 2'd1;
      end
      if (input_pop) begin
        input_read <= input_read + 2'd1;
      end
      input_count <= input_count + 3'(arrive) - 3'(input_pop);
    end
  end

  // OVERFLOW BUFFER POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write      <= '0;
      buffer_read       <= '0;
      buffer_count      <= '0;
      buffer_empty      <= 1'b1;
      read_pending      <= 1'b0;
      read_pending_last <= 1'b0;
    end else begin
      if (write_now) begin
        buffer_write <= buffer_write + 8'd1;
      end
      if (read_now) begin
        buffer_read <= buffer_read + 8'd1;
      end
      buffer_count      <= buffer_count + 9'(write_now) - 9'(read_now);
      read_pending      <= read_now;
      read_pending_last <= read_last;
      if (write_now) begin
        buffer_empty <= 1'b0;
      end else if (read_now) begin
        buffer_empty <= (buffer_count == 9'd1);
      end
    end
  end

  // PACKET ENDS
  // The oldest end sits in a register of its own, so that the read side
  // compares two registers. The others wait in a small queue behind it. A
  // push and a pop never meet, because the buffer is single-port.
  logic body_push;
  logic body_pop;

  assign body_push = ends_push & first_end_valid;
  assign body_pop  = ends_pop & (ends_count != 5'd0);

  always_ff @(posedge clk) begin
    if (body_push) begin
      ends_addr[ends_write] <= buffer_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_end_valid <= 1'b0;
      first_end       <= '0;
      ends_write      <= '0;
      ends_read       <= '0;
      ends_count      <= '0;
    end else begin
      if (body_pop) begin
        first_end <= ends_addr[ends_read];
      end else if (ends_push && !first_end_valid) begin
        first_end <= buffer_write;
      end
      if (ends_pop && !body_pop) begin
        first_end_valid <= 1'b0;
      end else if (ends_push) begin
        first_end_valid <= 1'b1;
      end
      if (body_push) begin
        ends_write <= ends_write + 4'd1;
      end
      if (body_pop) begin
        ends_read <= ends_read + 4'd1;
      end
      ends_count <= ends_count + 5'(body_push) - 5'(body_pop);
    end
  end

  // PREFETCH QUEUE
  // Each entry has a clock gate, so that the push does not fan out to the
  // enables of 129 flops.
  for (genvar entry = 0; entry < 2; entry++) begin : g_prefetch
    logic gated_clk;

    sfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (prefetch_push & (prefetch_write == 1'(entry))),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      prefetch_data[entry] <= push_data;
      prefetch_last[entry] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write <= 1'b0;
      prefetch_read  <= 1'b0;
      prefetch_count <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_write <= ~prefetch_write;
      end
      if (prefetch_pop) begin
        prefetch_read <= ~prefetch_read;
      end
      prefetch_count <= prefetch_count + 2'(prefetch_push) - 2'(prefetch_pop);
    end
  end

  // SKID BUFFER AND LANE REGISTER
  // Only this stage sees res_ready; everything before it works from the
  // registered skid state. res_ready drives the clock gate of the lane's
  // data register rather than the enables of its 128 flops.
  logic output_clk;

  assign output_free     = ~lane_valid | res_ready;
  assign lane_valid_next = output_free ? (skid_valid | prefetch_pop) : 1'b1;

  sfe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_free),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk) begin
    if (prefetch_pop) begin
      skid_data <= prefetch_data[prefetch_read];
      skid_last <= prefetch_last[prefetch_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      lane_valid <= 1'b0;
      lane_last  <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
      if (output_free) begin
        skid_valid <= 1'b0;
        lane_last  <= skid_valid ? skid_last : (prefetch_pop & prefetch_last[prefetch_read]);
      end else begin
        skid_valid <= skid_valid | prefetch_pop;
      end
    end
  end

  always_ff @(posedge output_clk) begin
    lane_data <= skid_valid ? skid_data : prefetch_data[prefetch_read];
  end

endmodule
