// Read sequencer: descriptor queue, DFI hand-over and both subchannels' schedulers.
module sfe_seq (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                mc_rst_n,
  input  logic                                scan_en,
  input  sfe_top_pkg::timing_t                timing,

  // descriptor queue
  input  logic                                push,
  input  sfe_top_pkg::descriptor_t            push_descriptor,
  output logic                                queue_full,
  output logic [2:0]                          queue_count,
  output logic                                busy,
  output logic                                abort_event,

  // DFI ownership
  input  logic                                owner,
  input  logic                                grant,
  input  logic                                may_request,
  input  logic                                recovery,
  output logic                                request,
  output logic [1:0]                          cmd_cs_n,
  output logic [1:0][13:0]                    cmd_ca_p0,
  output logic [1:0][13:0]                    cmd_ca_p1,

  // returns
  input  logic [1:0]                          raw_valid,
  output logic [1:0]                          accept,
  output sfe_top_pkg::word_tag_t              tag_a,
  output sfe_top_pkg::word_tag_t              tag_b,
  output logic [1:0]                          rows_done,

  // partition buffers
  input  logic [3:0][1:0]                     row_free,
  input  logic [3:0][1:0]                     header_seen,
  output sfe_top_pkg::row_record_t [3:0][1:0] records
);

  import sfe_pkg::*;
  import sfe_top_pkg::*;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_REQUEST,
    SEQ_GRANT_WAIT,
    SEQ_RUN,
    SEQ_DRAIN,
    SEQ_RELEASE
  } seq_state_t;

  seq_state_t  state;
  logic [9:0]  grant_left;
  logic        abort;
  logic        mc_low_q;
  logic        mc_low_prev;
  logic        running;
  logic        work;

  logic        descriptor_valid;
  descriptor_t descriptor;
  logic        take;
  logic        taken;       // the descriptor register loads
  logic        load;        // the schedulers load
  logic        retire;

  logic [1:0]  rows_left;
  logic [1:0]  rows_held;
  logic [1:0]  quiet;
  logic [1:0]  settled;
  logic [1:0]  holding;
  logic        activate_enable;
  logic        read_enable;
  logic        drain;
  waits_t      waits;

  // ---------------------------------------------------------------------
  // COMMAND SPACINGS
  // ---------------------------------------------------------------------

  // The timers load a cycle after the command is chosen, so each spacing is
  // two less than the figure it keeps.
  function automatic logic [9:0] less_two(logic [9:0] value);
    return (value < 10'd2) ? 10'd0 : value - 10'd2;
  endfunction

  // A burst holds the data bus for four cycles whatever tCCD is set to.
  function automatic logic [9:0] burst_spacing(logic [9:0] value);
    return (value < 10'd4) ? 10'd2 : value - 10'd2;
  endfunction

  // The timing registers change only while the engine is not busy, so the
  // spacings are loaded only then.
  logic waits_clk;
  logic waits_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waits_enable <= 1'b1;
    end else begin
      waits_enable <= ~busy;
    end
  end

  sfe_clock_gate u_waits_gate (
    .clk     (clk),
    .enable  (waits_enable),
    .scan_en (scan_en),
    .gclk    (waits_clk)
  );

  always_ff @(posedge waits_clk) begin
    waits.rcd     <= less_two(timing.rcd);
    waits.rp      <= less_two(timing.rp);
    waits.ras     <= less_two(timing.ras);
    waits.rc      <= less_two(timing.rc);
    waits.rrd_s   <= less_two(timing.rrd_s);
    waits.rrd_l   <= less_two(timing.rrd_l);
    waits.faw     <= less_two(timing.faw);
    waits.ccd_s   <= burst_spacing(timing.ccd_s);
    waits.ccd_l   <= burst_spacing(timing.ccd_l);
    waits.rtp     <= less_two(timing.rtp);
    waits.returns <= 10'(timing.rl) + 10'(RETURN_DELAY);
    waits.settle  <= timing.rp;
  end

  // ---------------------------------------------------------------------
  // ABORT ON THE CONTROLLER'S RESET
  // ---------------------------------------------------------------------

  assign running = (state != SEQ_IDLE) | descriptor_valid | (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_low_q    <= 1'b0;
      mc_low_prev <= 1'b0;
    end else begin
      mc_low_q    <= ~mc_rst_n;
      mc_low_prev <= mc_low_q;
    end
  end

  // The abort clears most of the sequencer's state, so each subchannel
  // registers its own copy from abort_next and this one serves the queue
  // and the hand-over alone.
  logic abort_next;

  assign abort_next = mc_low_q & ~mc_low_prev & running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort       <= 1'b0;
      abort_event <= 1'b0;
    end else begin
      abort       <= abort_next;
      abort_event <= abort;
    end
  end

  // ---------------------------------------------------------------------
  // DESCRIPTOR QUEUE
  // ---------------------------------------------------------------------

  descriptor_t entries [QUEUE_DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic        gated_clk;
    descriptor_t entry;

    sfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (tail == 2'(index))),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= push_descriptor;
    end

    assign entries[index] = entry;
  end

  // A descriptor retires once its last row has had its first RD. The next
  // one starts at once if it lists the same banks, because the bank state
  // carries over; otherwise it waits until every bank is closed and settled.
  logic continues;   // registered, and held off for a cycle after a push
  logic seen_one;    // a descriptor has been taken since reset

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      continues <= 1'b0;
    end else begin
      continues <= seen_one & ~push & (queue_count != 3'd0)
                 & (entries[head].banks == descriptor.banks)
                 & (entries[head].last_bank == descriptor.last_bank);
    end
  end

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign take       = ~descriptor_valid & (queue_count != 3'd0) & ((&quiet) | continues) & ~abort;
  assign retire     = descriptor_valid & ~taken & ~load & ~(|rows_left);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (take) begin
        head <= head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(take);
    end
  end

  // The descriptor register takes the head a cycle after the take, and the
  // schedulers load it a cycle after that.
  logic [1:0] taken_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_head <= '0;
    end else begin
      taken_head <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      descriptor_valid <= 1'b0;
      taken            <= 1'b0;
      load             <= 1'b0;
      seen_one         <= 1'b0;
    end else begin
      taken <= take;
      load  <= taken;
      if (take) begin
        seen_one         <= 1'b1;
        descriptor_valid <= 1'b1;
      end else if (retire) begin
        descriptor_valid <= 1'b0;
      end
    end
  end

  logic descriptor_clk;

  sfe_clock_gate u_descriptor_gate (
    .clk     (clk),
    .enable  (taken),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= entries[taken_head];
  end

  // ---------------------------------------------------------------------
  // HAND-OVER
  // ---------------------------------------------------------------------

  assign work = (queue_count != 3'd0) | taken | load | (|rows_held)
              | (descriptor_valid & (|rows_left));

  seq_state_t state_next;
  logic       request_next;

  always_comb begin
    state_next   = state;
    request_next = request;
    unique case (state)
      SEQ_IDLE: begin
        if (work && may_request) begin
          request_next = 1'b1;
          state_next   = SEQ_REQUEST;
        end
      end
      SEQ_REQUEST: begin
        if (owner) begin
          state_next = SEQ_GRANT_WAIT;
        end
      end
      SEQ_GRANT_WAIT: begin
        // A grant taken back before T_GRANT has run out is released at once.
        if (!grant) begin
          request_next = 1'b0;
          state_next   = SEQ_RELEASE;
        end else if (grant_left == 10'd0) begin
          state_next = SEQ_RUN;
        end
      end
      SEQ_RUN: begin
        if (!grant || !work) begin
          state_next = SEQ_DRAIN;
        end
      end
      SEQ_DRAIN: begin
        if (&settled) begin
          request_next = 1'b0;
          state_next   = SEQ_RELEASE;
        end
      end
      SEQ_RELEASE: begin
        if (!owner) begin
          state_next = SEQ_IDLE;
        end
      end
      default: begin
        state_next = SEQ_IDLE;
      end
    endcase
  end

  // The schedulers' modes come from registers decoded from the next state.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state           <= SEQ_IDLE;
      request         <= 1'b0;
      activate_enable <= 1'b0;
      read_enable     <= 1'b0;
      drain           <= 1'b0;
    end else begin
      state           <= state_next;
      request         <= request_next;
      activate_enable <= (state_next == SEQ_RUN);
      read_enable     <= (state_next == SEQ_RUN) | (state_next == SEQ_DRAIN);
      drain           <= (state_next == SEQ_DRAIN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_left <= '0;
    end else if (state == SEQ_REQUEST) begin
      grant_left <= timing.grant;
    end else if (grant_left != 10'd0) begin
      grant_left <= grant_left - 10'd1;
    end
  end

  assign busy = (queue_count != 3'd0) | descriptor_valid | (state != SEQ_IDLE)
              | (|holding) | recovery;

  // ---------------------------------------------------------------------
  // SUBCHANNELS
  // ---------------------------------------------------------------------

  word_tag_t [1:0]              tags;
  row_record_t [1:0][1:0][1:0]  channel_records;

  for (genvar sub = 0; sub < 2; sub++) begin : g_channel
    sfe_seq_channel #(
      .SUBCHANNEL (sub)
    ) u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .abort_next      (abort_next),
      .waits           (waits),
      .descriptor      (descriptor),
      .load            (load),
      .activate_enable (activate_enable),
      .read_enable     (read_enable),
      .drain           (drain),
      .rows_left       (rows_left[sub]),
      .rows_held       (rows_held[sub]),
      .quiet           (quiet[sub]),
      .settled         (settled[sub]),
      .holding         (holding[sub]),
      .cmd_cs_n        (cmd_cs_n[sub]),
      .cmd_ca_p0       (cmd_ca_p0[sub]),
      .cmd_ca_p1       (cmd_ca_p1[sub]),
      .raw_valid       (raw_valid[sub]),
      .accept          (accept[sub]),
      .tag             (tags[sub]),
      .row_done        (rows_done[sub]),
      .row_free        (row_free[2*sub +: 2]),
      .header_seen     (header_seen[2*sub +: 2]),
      .records         (channel_records[sub])
    );
  end

  assign tag_a   = tags[0];
  assign tag_b   = tags[1];
  assign records = channel_records;

endmodule
