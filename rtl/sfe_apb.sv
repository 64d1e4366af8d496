// APB3 slave with the core registers behind a request and acknowledge crossing.
module sfe_apb (
  // APB side
  input  logic                       clk_apb,
  input  logic                       apb_rst_n,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // core side
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // status and events
  input  logic                       busy,
  input  logic                       owner,
  input  logic                       queue_full,
  input  logic [2:0]                 queue_count,
  input  logic                       recovery,
  input  logic                       abort_event,
  input  logic [3:0]                 corrected,
  input  logic [3:0]                 uncorrectable,
  input  logic [1:0]                 rows_done,

  // timing registers
  output sfe_top_pkg::timing_t       timing,

  // descriptor push
  output logic                       push,
  output sfe_top_pkg::descriptor_t   push_descriptor,

  // program writes
  output logic                       cfg_valid,
  output logic [9:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata
);

  import sfe_pkg::*;
  import sfe_top_pkg::*;

  localparam logic [31:0] ID_VALUE = {24'h5FE000, 8'(sfe_pkg::LANES)};

  // ---------------------------------------------------------------------
  // APB SIDE
  // ---------------------------------------------------------------------

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic [11:2] held_addr;   // stable while the request is high
  logic [31:0] held_wdata;
  logic        held_write;
  logic        request;
  logic        acknowledge;
  logic        ack_seen;
  logic        core_alive;
  logic        core_ready;
  logic        core_ready_seen;
  logic        core_down;
  logic [31:0] core_rdata;
  logic        core_error;

  sfe_sync u_ack_sync (
    .clk (clk_apb),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  sfe_sync u_alive_sync (
    .clk (clk_apb),
    .d   (rst_n),
    .q   (core_alive)
  );

  sfe_sync u_ready_sync (
    .clk (clk_apb),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  assign core_down = ~core_alive;

  always_ff @(posedge clk_apb) begin
    if (apb_state == APB_IDLE && apb_psel) begin
      held_addr  <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  // An access already in its access phase when the reset ends is taken like
  // a new one, so the first access after presetn may start at once. An
  // access that finds the core in reset waits out the synchronizer before it
  // fails, so that one starting just after rst_n rises is served instead.
  localparam logic [1:0] DOWN_LIMIT = 2'd2;

  logic [1:0] down_count;

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      down_count  <= '0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      unique case (apb_state)
        APB_IDLE: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
          down_count  <= '0;
          if (apb_psel) begin
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (core_down && down_count == DOWN_LIMIT) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_DONE;
          end else if (core_down) begin
            down_count <= down_count + 2'd1;
          end else if (core_ready_seen && !ack_seen) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (core_down) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_DONE;
          end else if (ack_seen) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata  <= core_error ? 32'h0 : core_rdata;
            apb_state   <= APB_DONE;
          end
        end
        APB_DONE: begin
          // The response holds until the access phase has taken it.
          if (apb_penable || !apb_psel) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
            apb_state   <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // CORE SIDE
  // ---------------------------------------------------------------------

  logic        request_seen;
  logic        armed;
  logic        start;
  logic        access;        // an access captured from the APB side
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        is_program;
  logic        write_access;

  sfe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // After its own reset the core side waits for the request to be low, so
  // that it never takes half of a handshake that began before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign core_ready   = armed;
  assign start        = armed & request_seen & ~acknowledge & ~access;
  assign is_program   = access_addr[11];
  assign write_access = access & access_write;

  // The held address and data are copied first, so that only flop-to-flop
  // paths cross from the APB clock.
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
      access_write <= held_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= start;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // REGISTER SELECT
  logic        select_events;
  logic        select_corrected;
  logic        select_failed;
  logic        select_rows;
  logic [11:0] select_timing;
  logic        select_banks;
  logic        select_row;
  logic        select_count;
  logic        select_push;

  always_comb begin
    select_events    = ~is_program & (access_addr[10:2] == REG_EVENTS[10:2]);
    select_corrected = ~is_program & (access_addr[10:2] == REG_ECC_CORR[10:2]);
    select_failed    = ~is_program & (access_addr[10:2] == REG_ECC_UNCORR[10:2]);
    select_rows      = ~is_program & (access_addr[10:2] == REG_ROWS_READ[10:2]);
    select_banks     = ~is_program & (access_addr[10:2] == REG_DESC_BANKS[10:2]);
    select_row       = ~is_program & (access_addr[10:2] == REG_DESC_ROW[10:2]);
    select_count     = ~is_program & (access_addr[10:2] == REG_DESC_COUNT[10:2]);
    select_push      = ~is_program & (access_addr[10:2] == REG_DESC_PUSH[10:2]);
    for (int index = 0; index < 12; index++) begin
      select_timing[index] = ~is_program
                           & (access_addr[10:2] == 9'(REG_T_RCD[10:2] + 9'(index)));
    end
  end

  // TIMING REGISTERS
  logic [11:0][9:0] timing_value;
  logic [11:0][9:0] timing_reset;
  logic [11:0]      timing_load;
  logic             timing_refused;

  assign timing_reset = {DEF_T_GRANT, DEF_T_RL, DEF_T_RTP, DEF_T_CCD_L, DEF_T_CCD_S,
                         DEF_T_FAW, DEF_T_RRD_L, DEF_T_RRD_S, DEF_T_RC, DEF_T_RAS,
                         DEF_T_RP, DEF_T_RCD};
  assign timing_refused = busy & (|select_timing);
  assign timing_load    = select_timing & {12{write_access & ~busy}};

  // T_RL keeps its six bits only.
  for (genvar index = 0; index < 12; index++) begin : g_timing
    localparam int WIDTH = (index == 10) ? 6 : 10;

    logic             gated_clk;
    logic [WIDTH-1:0] value;

    sfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (timing_load[index] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= timing_reset[index][WIDTH-1:0];
      end else begin
        value <= access_wdata[WIDTH-1:0];
      end
    end

    assign timing_value[index] = 10'(value);
  end

  assign timing.rcd   = timing_value[0];
  assign timing.rp    = timing_value[1];
  assign timing.ras   = timing_value[2];
  assign timing.rc    = timing_value[3];
  assign timing.rrd_s = timing_value[4];
  assign timing.rrd_l = timing_value[5];
  assign timing.faw   = timing_value[6];
  assign timing.ccd_s = timing_value[7];
  assign timing.ccd_l = timing_value[8];
  assign timing.rtp   = timing_value[9];
  assign timing.rl    = timing_value[10][5:0];
  assign timing.grant = timing_value[11];

  // DESCRIPTOR STAGING
  logic [23:0] desc_banks;     // mask, bank count minus 1, banks
  logic [15:0] desc_row;
  logic [23:0] desc_count;
  logic [2:0]  desc_load;
  logic [2:0]  desc_clk;

  assign desc_load = {select_count, select_row, select_banks} & {3{write_access}};

  for (genvar index = 0; index < 3; index++) begin : g_desc_gate
    sfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (desc_load[index] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (desc_clk[index])
    );
  end

  always_ff @(posedge desc_clk[0]) begin
    if (!rst_n) begin
      desc_banks <= '0;
    end else begin
      desc_banks <= {access_wdata[25:24], access_wdata[21:0]};
    end
  end

  always_ff @(posedge desc_clk[1]) begin
    if (!rst_n) begin
      desc_row <= '0;
    end else begin
      desc_row <= access_wdata[15:0];
    end
  end

  always_ff @(posedge desc_clk[2]) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else begin
      desc_count <= access_wdata[23:0];
    end
  end

  // PUSH CHECKS
  logic [3:0][4:0] listed;
  logic [1:0]      last_bank;
  logic            banks_repeat;
  logic            push_refused;

  assign listed    = desc_banks[19:0];
  assign last_bank = desc_banks[21:20];

  always_comb begin
    banks_repeat = 1'b0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (2'(second) <= last_bank && listed[first] == listed[second]) begin
          banks_repeat = 1'b1;
        end
      end
    end
  end

  assign push_refused = queue_full | (desc_count[15:0] == 16'd0)
                      | (desc_banks[23:22] == 2'b00) | banks_repeat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= write_access & select_push & ~push_refused;
    end
  end

  assign push_descriptor.id        = desc_count[23:16];
  assign push_descriptor.count     = desc_count[15:0];
  assign push_descriptor.row       = desc_row;
  assign push_descriptor.mask      = desc_banks[23:22];
  assign push_descriptor.last_bank = desc_banks[21:20];
  assign push_descriptor.banks     = desc_banks[19:0];

  // PROGRAM WRITES
  logic program_refused;

  assign program_refused = busy & is_program;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_access & is_program & ~busy;
    end
  end

  always_ff @(posedge clk) begin
    if (write_access && is_program) begin
      cfg_addr  <= {1'b0, access_addr[10:2]};
      cfg_wdata <= access_wdata;
    end
  end

  // EVENTS
  logic [1:0] events;
  logic [1:0] events_set;
  logic [1:0] events_clear;

  // Clearing writes take effect a cycle after the access, long before the
  // APB side can see the acknowledge.
  logic [1:0] clear_events;
  logic       clear_corrected;
  logic       clear_failed;
  logic       clear_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_events    <= '0;
      clear_corrected <= 1'b0;
      clear_failed    <= 1'b0;
      clear_rows      <= 1'b0;
    end else begin
      clear_events    <= access_wdata[1:0] & {2{write_access & select_events}};
      clear_corrected <= write_access & select_corrected;
      clear_failed    <= write_access & select_failed;
      clear_rows      <= write_access & select_rows;
    end
  end

  assign events_set   = {uncorrectable != 4'd0, abort_event};
  assign events_clear = clear_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | events_set;
    end
  end

  // COUNTERS
  // Each counter adds an increment a cycle after it arrives. The carry out
  // of its low four bits is worked out a cycle ahead, and the upper bits
  // count in two halves with a registered all-ones flag each, so that no
  // carry chain longer than 14 bits lies on a counter's path. A clearing
  // write loads the increment waiting to be added, so no count is lost.
  logic [1:0]       rows_increment;
  logic [2:0][3:0]  increment;
  logic [2:0]       clear_count;
  logic [2:0][31:0] total;
  logic [31:0]      corrected_total;
  logic [31:0]      failed_total;
  logic [31:0]      rows_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_increment <= '0;
    end else begin
      rows_increment <= 2'(rows_done[0]) + 2'(rows_done[1]);
    end
  end

  assign increment   = {4'(rows_increment), uncorrectable, corrected};
  assign clear_count = {clear_rows, clear_failed, clear_corrected};

  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic [3:0]  pending;    // added at the next edge
    logic        carry;      // the low bits carry at the next edge
    logic [3:0]  low;
    logic [13:0] middle;
    logic [13:0] high;
    logic        middle_full;
    logic        high_full;
    logic [3:0]  low_sum;
    logic [3:0]  low_next;
    logic [4:0]  carry_sum;
    logic        saturate;

    assign low_sum   = low + pending;
    assign saturate  = carry & middle_full & high_full;
    assign low_next  = clear_count[index] ? pending : (saturate ? 4'hF : low_sum);
    assign carry_sum = {1'b0, low_next} + {1'b0, increment[index]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending     <= '0;
        carry       <= 1'b0;
        low         <= '0;
        middle      <= '0;
        high        <= '0;
        middle_full <= 1'b0;
        high_full   <= 1'b0;
      end else begin
        pending <= increment[index];
        carry   <= carry_sum[4];
        low     <= low_next;
        if (clear_count[index]) begin
          middle      <= '0;
          high        <= '0;
          middle_full <= 1'b0;
          high_full   <= 1'b0;
        end else if (carry && !saturate) begin
          middle      <= middle + 14'd1;
          middle_full <= (middle == 14'h3FFE);
          if (middle_full) begin
            high      <= high + 14'd1;
            high_full <= (high == 14'h3FFE);
          end
        end
      end
    end

    assign total[index] = {high, middle, low};
  end

  assign corrected_total = total[0];
  assign failed_total    = total[1];
  assign rows_total      = total[2];

  // READ DATA AND RESPONSE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!is_program) begin
      unique case (access_addr[10:2])
        REG_ID[10:2]:          read_value = ID_VALUE;
        REG_STATUS[10:2]:      read_value = {25'd0, recovery, queue_count, queue_full, owner, busy};
        REG_EVENTS[10:2]:      read_value = {30'd0, events};
        REG_ECC_CORR[10:2]:    read_value = corrected_total;
        REG_ECC_UNCORR[10:2]:  read_value = failed_total;
        REG_ROWS_READ[10:2]:   read_value = rows_total;
        REG_DESC_BANKS[10:2]:  read_value = {6'd0, desc_banks[23:22], 2'd0, desc_banks[21:0]};
        REG_DESC_ROW[10:2]:    read_value = {16'd0, desc_row};
        REG_DESC_COUNT[10:2]:  read_value = {8'd0, desc_count};
        default: begin
          for (int index = 0; index < 12; index++) begin
            if (select_timing[index]) begin
              read_value = {22'd0, timing_value[index]};
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= access_write ? 32'h0 : read_value;
      core_error <= access_write & (timing_refused | program_refused
                                  | (select_push & push_refused));
    end
  end

endmodule
