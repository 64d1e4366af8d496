// Self-checking top-level testbench of the scan-and-filter engine.
module sfe_tb;

  import tb_phy_pkg::*;
  import tb_ref_pkg::*;
  import tb_bench_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] EVENTS      = 12'h008;
  localparam logic [11:0] ECC_CORR    = 12'h00C;
  localparam logic [11:0] ECC_UNCORR  = 12'h010;
  localparam logic [11:0] ROWS_READ   = 12'h014;
  localparam logic [11:0] T_RCD       = 12'h020;
  localparam logic [11:0] T_RP        = 12'h024;
  localparam logic [11:0] T_RAS       = 12'h028;
  localparam logic [11:0] T_RRD_S     = 12'h030;
  localparam logic [11:0] T_RTP       = 12'h044;
  localparam logic [11:0] T_RL        = 12'h048;
  localparam logic [11:0] T_GRANT     = 12'h04C;
  localparam logic [11:0] DESC_BANKS  = 12'h060;
  localparam logic [11:0] DESC_ROW    = 12'h064;
  localparam logic [11:0] DESC_COUNT  = 12'h068;
  localparam logic [11:0] DESC_PUSH   = 12'h06C;
  localparam logic [11:0] WINDOW      = 12'h800;

  localparam int TIMING_REGS = 12;
  localparam int TIMING_RESET [TIMING_REGS] = '{23, 23, 45, 68, 4, 7, 16, 4, 7, 11, 23, 413};

  // STATUS FIELDS
  localparam int BUSY        = 0;
  localparam int OWNER       = 1;
  localparam int QUEUE_FULL  = 2;
  localparam int RECOVERY    = 6;

  typedef struct packed {
    logic [3:0][4:0] banks;
    logic [1:0]      bank_count_m1;
    logic [1:0]      mask;
    logic [15:0]     first_row;
    logic [15:0]     count;
    logic [7:0]      desc_id;
  } descriptor_t;

  // PORTS
  logic         ck_ref;
  logic         pclk;
  logic         scan_clk;
  logic         rst_n;
  logic         presetn;
  wire          mc_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [65:0]  scan_in;
  wire  [65:0]  scan_out;
  wire          ctrl_clk;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [13:0]  mc_dfi_address_a_p0;
  wire  [13:0]  mc_dfi_address_a_p1;
  wire  [13:0]  mc_dfi_address_b_p0;
  wire  [13:0]  mc_dfi_address_b_p1;
  wire          mc_dfi_cs_n_a_p0;
  wire          mc_dfi_cs_n_a_p1;
  wire          mc_dfi_cs_n_b_p0;
  wire          mc_dfi_cs_n_b_p1;
  wire  [79:0]  mc_dfi_wrdata_a_p0;
  wire  [79:0]  mc_dfi_wrdata_a_p1;
  wire  [79:0]  mc_dfi_wrdata_b_p0;
  wire  [79:0]  mc_dfi_wrdata_b_p1;
  wire          mc_dfi_wrdata_en_a_p0;
  wire          mc_dfi_wrdata_en_a_p1;
  wire          mc_dfi_wrdata_en_b_p0;
  wire          mc_dfi_wrdata_en_b_p1;
  wire          mc_dfi_reset_n;
  wire          mc_scan_gnt;
  wire  [79:0]  mc_dfi_rddata_a_p0;
  wire  [79:0]  mc_dfi_rddata_a_p1;
  wire  [79:0]  mc_dfi_rddata_b_p0;
  wire  [79:0]  mc_dfi_rddata_b_p1;
  wire          mc_dfi_rddata_valid_a_p0;
  wire          mc_dfi_rddata_valid_a_p1;
  wire          mc_dfi_rddata_valid_b_p0;
  wire          mc_dfi_rddata_valid_b_p1;
  wire          mc_scan_req;
  wire  [255:0] res_data;
  wire          res_valid;
  wire  [1:0]   res_lane_valid;
  wire  [1:0]   res_last;
  wire          res_ready;

  // BENCH STATE
  string   test_name;
  int      seed;
  int      lanes;
  realtime ck_period;
  realtime pclk_period;
  int      next_image;
  int      next_desc_id;
  int      current_image_id;
  longint  presetn_low_edges;
  longint  presetn_high_edges;
  int      watchdog_cycles;
  image_t  engine_image;       // program words as the engine holds them

  // DESIGN
  sfe_top dut (
    .ck_ref                   (ck_ref),
    .pclk                     (pclk),
    .scan_clk                 (scan_clk),
    .rst_n                    (rst_n),
    .presetn                  (presetn),
    .mc_rst_n                 (mc_rst_n),
    .test_mode                (test_mode),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .ctrl_clk                 (ctrl_clk),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr),
    .mc_dfi_address_a_p0      (mc_dfi_address_a_p0),
    .mc_dfi_address_a_p1      (mc_dfi_address_a_p1),
    .mc_dfi_address_b_p0      (mc_dfi_address_b_p0),
    .mc_dfi_address_b_p1      (mc_dfi_address_b_p1),
    .mc_dfi_cs_n_a_p0         (mc_dfi_cs_n_a_p0),
    .mc_dfi_cs_n_a_p1         (mc_dfi_cs_n_a_p1),
    .mc_dfi_cs_n_b_p0         (mc_dfi_cs_n_b_p0),
    .mc_dfi_cs_n_b_p1         (mc_dfi_cs_n_b_p1),
    .mc_dfi_wrdata_a_p0       (mc_dfi_wrdata_a_p0),
    .mc_dfi_wrdata_a_p1       (mc_dfi_wrdata_a_p1),
    .mc_dfi_wrdata_b_p0       (mc_dfi_wrdata_b_p0),
    .mc_dfi_wrdata_b_p1       (mc_dfi_wrdata_b_p1),
    .mc_dfi_wrdata_en_a_p0    (mc_dfi_wrdata_en_a_p0),
    .mc_dfi_wrdata_en_a_p1    (mc_dfi_wrdata_en_a_p1),
    .mc_dfi_wrdata_en_b_p0    (mc_dfi_wrdata_en_b_p0),
    .mc_dfi_wrdata_en_b_p1    (mc_dfi_wrdata_en_b_p1),
    .mc_dfi_reset_n           (mc_dfi_reset_n),
    .mc_scan_gnt              (mc_scan_gnt),
    .mc_dfi_rddata_a_p0       (mc_dfi_rddata_a_p0),
    .mc_dfi_rddata_a_p1       (mc_dfi_rddata_a_p1),
    .mc_dfi_rddata_b_p0       (mc_dfi_rddata_b_p0),
    .mc_dfi_rddata_b_p1       (mc_dfi_rddata_b_p1),
    .mc_dfi_rddata_valid_a_p0 (mc_dfi_rddata_valid_a_p0),
    .mc_dfi_rddata_valid_a_p1 (mc_dfi_rddata_valid_a_p1),
    .mc_dfi_rddata_valid_b_p0 (mc_dfi_rddata_valid_b_p0),
    .mc_dfi_rddata_valid_b_p1 (mc_dfi_rddata_valid_b_p1),
    .mc_scan_req              (mc_scan_req),
    .res_data                 (res_data),
    .res_valid                (res_valid),
    .res_lane_valid           (res_lane_valid),
    .res_last                 (res_last),
    .res_ready                (res_ready)
  );

  tb_controller u_controller (.*);

  tb_result_sink u_sink (.*);

  // CLOCKS
  initial begin
    realtime high;
    // The reference clock always runs at its 0.357 ns. A +period_ns plusarg
    // names the first clock of whichever level is judged (ck_ref at the top,
    // the partition's clk_core below it), so it is not read here.
    ck_period = 0.357;
    // Half periods of whole picoseconds that add up to the period exactly.
    high = $floor(ck_period * 500.0) / 1000.0;
    ck_ref = 1'b0;
    forever begin
      #((ck_period - high) * 1ns);
      ck_ref = 1'b1;
      #(high * 1ns);
      ck_ref = 1'b0;
    end
  end

  // The APB clock runs at 4.987 ns, within 1% of its 5 ns, so its phase against
  // clk_core drifts by about 11 ps a cycle and every crossing phase occurs.
  initial begin
    realtime start;
    pclk_period = 4.987;
    pclk = 1'b0;
    start = 0.05 + 0.1 * ($urandom_range(40) + 0.37);
    #(start * 1ns);
    forever begin
      pclk = 1'b1;
      #(2.493 * 1ns);
      pclk = 1'b0;
      #(2.494 * 1ns);
    end
  end

  // SCAN CLOCK AND MODE SWITCH
  // scan_clk counts ck_ref rising edges, 14 to each half period (9.996 ns), and
  // runs only in the run that turns it on. test_mode and scan_en change at the
  // ck_ref rising edge that takes clk_core low, while scan_clk and pclk are
  // low, so that neither clock mux makes a short pulse. Only this process
  // writes these pins, and only a clock edge wakes it: a clock tree input
  // written after a delay makes the simulator evaluate every clock gate at
  // each of its time steps.
  bit      scan_clock_on = 1'b0;
  bit      shift_request = 1'b0;
  bit      core_phase = 1'b0;      // the PHY's clk_core
  int      scan_count = 0;
  realtime scan_edge_at = 0.0;     // last edge of scan_clk
  realtime scan_rise_at = 0.0;

  initial scan_clk = 1'b0;

  always @(posedge ck_ref) begin
    logic scan_next;
    scan_next = scan_clk;
    if (scan_clock_on) begin
      scan_count = (scan_count == 13) ? 0 : scan_count + 1;
      if (scan_count == 0) begin
        scan_next = ~scan_clk;
        scan_edge_at = $realtime;
        if (scan_next) scan_rise_at = $realtime;
      end
    end
    if (core_phase && test_mode !== shift_request && scan_clk === 1'b0 && scan_next === 1'b0 && pclk === 1'b0) begin
      test_mode <= shift_request;
      scan_en <= shift_request;
      tb_phy_pkg::shift_mode <= shift_request;
      // On a netlist the pass-through registers still hold chain data after
      // shift, so the PHY model judges no command until the resets have acted.
      if (!shift_request) tb_phy_pkg::checks_on <= 1'b0;
    end
    scan_clk <= scan_next;
    core_phase <= ~core_phase;
  end

  // APB MONITOR
  // The reset reaches the APB registers through the synchronizer's two
  // assertion stages, so the outputs are judged from the fourth pclk edge
  // after presetn falls. Held low from power-on, presetn may show the
  // synchronizer no fall, and its first stages then clear only at the first
  // pclk edge, so the count starts after that edge.
  bit presetn_fell;

  always @(negedge presetn) if ($realtime > 0) presetn_fell = 1'b1;

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      if (presetn_fell) presetn_low_edges++;
      presetn_fell = 1'b1;
      presetn_high_edges = 0;
    end else begin
      presetn_fell = 1'b0;
      presetn_high_edges++;
      presetn_low_edges = 0;
    end
    if (check_outputs) begin
      if (presetn_low_edges >= 4 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
        fail($sformatf("APB at %0t: pready %b pslverr %b while presetn is low", $realtime, apb_pready, apb_pslverr));
      end
      if ((presetn_low_edges >= 3 || presetn_high_edges >= 3) && $isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("APB at %0t: pready %b pslverr %b unknown", $realtime, apb_pready, apb_pslverr));
      end
    end
  end

  // APB MASTER
  bit apb_aborted;   // the last access was cut by presetn
  bit trace_apb;
  int apb_waits;     // wait states of the last access

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, input bit start_now = 1'b0);
    apb_aborted = 1'b0;
    apb_waits = 0;
    if (!start_now) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      apb_waits++;
      if (apb_waits > 400) begin
        fail($sformatf("APB at %0t: access to %h never ends", $realtime, address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (write && error === 1'b0 && !apb_aborted && address[11] && int'(address[10:2]) < IMAGE_WORDS) begin
      engine_image[address[10:2]] = wdata;
    end
    if (trace_apb) begin
      $display("APB trace %0t: %s %h data %h pslverr %b waits %0d%s", $realtime, write ? "write" : "read", address,
               write ? wdata : rdata, error, apb_waits, apb_aborted ? " aborted" : "");
    end
    if ($isunknown(rdata) && !write && !apb_aborted) fail($sformatf("APB at %0t: read of %h returns unknown bits %h", $realtime, address, rdata));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("APB at %0t: write %h to %h gives pslverr %b, expected %b", $realtime, data, address, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("APB at %0t: read of %h gives pslverr", $realtime, address));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB at %0t: register %h reads %h, expected %h under mask %h", $realtime, address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(STATUS, status);
  endtask

  // RESETS
  // Each pulse lasts exactly its stated minimum: rst_n 32 clk_core cycles (which
  // also covers 4 pclk cycles), presetn 4 pclk cycles, mc_rst_n 72 cycles.
  task automatic core_cycles(int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  task automatic engine_reset_pulse(input int cycles = 32, input real phase = 0.3);
    @(posedge ctrl_clk);
    #(phase * ck_period * 2.0 * 1ns);
    engine_reads_expected = engine_reads;
    rst_n = 1'b0;
    core_cycles(cycles);
    #(phase * ck_period * 2.0 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real phase = 0.3);
    @(posedge pclk);
    #(phase * pclk_period * 1ns);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(phase * pclk_period * 1ns);
    presetn = 1'b1;
  endtask

  task automatic controller_reset_pulse(input int cycles = 72);
    engine_reads_expected = engine_reads;
    reset_cycles = cycles;
    @(posedge ctrl_clk);
    while (reset_cycles != 0 || reset_active) @(posedge ctrl_clk);
  endtask

  // The engine reset clears the program and loses the rows in flight. Words
  // of reads sent before it took effect may still leave the PHY up to T_RL
  // cycles after it ends, and they complete no row.
  longint engine_reset_end;   // PHY cycle from which completed rows count again

  always @(negedge rst_n) begin
    engine_image = '0;
    engine_reset_end = 64'h7FFF_FFFF_FFFF_FFFF;
    release_all();
  end

  always @(posedge rst_n) engine_reset_end = tb_phy_pkg::cycle + t_rl + 8;

  // A controller reset keeps the rows that the engine had read in full.
  always @(negedge mc_rst_n) begin
    if (check_outputs) keep_completed_rows(tb_phy_pkg::cycle, engine_reset_end);
  end

  // Every reset at its minimum together, from whatever state the design is in.
  task automatic power_on();
    bit skip;
    // The X check's own test leaves the resets out and must then fail.
    skip = $test$plusargs("skip_resets");
    rst_n = skip;
    presetn = skip;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    if (!skip) reset_cycles = 72;
    core_cycles(12);
    // outputs are judged from here on: the reset has acted everywhere
    checks_on = 1'b1;
    check_outputs = 1'b1;
    core_cycles(20);
    #(0.4 * ck_period * 2.0 * 1ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // First access in the first pclk cycle after the resets end: held in wait
  // states until the core is out of reset, then answered.
  task automatic first_access_after_reset(string which);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, ID, 32'h0, data, error, 1'b1);
    if (error !== 1'b0 || data[31:8] !== 24'h5FE000) begin
      fail($sformatf("APB at %0t: first access after %s reads ID %h with pslverr %b", $realtime, which, data, error));
    end
  endtask

  // PROGRAM
  // Writes the words that the program uses where they differ from what the
  // engine holds, and the control word last. Words of columns past the count
  // are left as they are. A load that must be refused writes every word.
  task automatic load_program(image_t image, input bit expect_error = 1'b0);
    int count;
    count = int'(image[8'h90][8:4]);
    if (!program_valid(image)) fail("bench: program is not valid");
    for (int c = 0; c < count; c++) begin
      for (int k = 0; k < 5; k++) begin
        if (expect_error || image[8*c+k] !== engine_image[8*c+k]) write_reg(WINDOW | 12'((8 * c + k) << 2), image[8*c+k], expect_error);
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (expect_error || image[8'h80 + t] !== engine_image[8'h80 + t]) write_reg(WINDOW | 12'((8'h80 + t) << 2), image[8'h80 + t], expect_error);
    end
    write_reg(WINDOW | 12'(8'h90 << 2), image[8'h90], expect_error);
    if (!expect_error) begin
      next_image++;
      images[next_image] = image;
      current_image_id = next_image;
    end
  endtask

  function automatic void copy_constants(ref image_t image, input image_t from);
    for (int c = 0; c < 16; c++) begin
      for (int k = 1; k < 5; k++) image[8*c+k] = from[8*c+k];
    end
  endfunction

  // DESCRIPTORS
  function automatic descriptor_t make_descriptor(int bank0, int bank1, int bank2, int bank3, int bank_count, int first_row,
                                                  int count, int mask);
    descriptor_t d;
    d.banks[0] = 5'(bank0);
    d.banks[1] = 5'(bank1);
    d.banks[2] = 5'(bank2);
    d.banks[3] = 5'(bank3);
    d.bank_count_m1 = 2'(bank_count - 1);
    d.first_row = 16'(first_row);
    d.count = 16'(count);
    d.mask = 2'(mask);
    d.desc_id = '0;
    return d;
  endfunction

  function automatic int descriptor_rows(descriptor_t d);
    return $countones(d.mask) * (int'(d.bank_count_m1) + 1) * int'(d.count);
  endfunction

  function automatic void expect_descriptor(descriptor_t d, int image);
    for (int sub = 0; sub < 2; sub++) begin
      if (!d.mask[sub]) continue;
      for (int b = 0; b <= int'(d.bank_count_m1); b++) begin
        for (int i = 0; i < int'(d.count); i++) expect_row(image, d.desc_id, sub, d.banks[b], int'(d.first_row) + i);
      end
    end
  endfunction

  function automatic void forget_descriptor(descriptor_t d);
    for (int sub = 0; sub < 2; sub++) begin
      if (!d.mask[sub]) continue;
      for (int b = 0; b <= int'(d.bank_count_m1); b++) begin
        for (int i = 0; i < int'(d.count); i++) rows.delete(row_key(d.desc_id, sub, d.banks[b], int'(d.first_row) + i));
      end
    end
  endfunction

  task automatic push_descriptor(inout descriptor_t d, input bit expect_error = 1'b0, input int fixed_id = -1);
    logic [31:0] rdata;
    bit error;
    next_desc_id = (next_desc_id + 1) % 256;
    d.desc_id = (fixed_id >= 0) ? 8'(fixed_id) : 8'(next_desc_id);
    write_reg(DESC_BANKS, {6'd0, d.mask, 2'd0, d.bank_count_m1, d.banks[3], d.banks[2], d.banks[1], d.banks[0]});
    write_reg(DESC_ROW, {16'd0, d.first_row});
    write_reg(DESC_COUNT, {8'd0, d.desc_id, d.count});
    apb_access(1'b1, DESC_PUSH, 32'h0, rdata, error);
    if (error !== expect_error) fail($sformatf("APB at %0t: push of descriptor %0h gives pslverr %b, expected %b", $realtime, d.desc_id, error, expect_error));
    if (!error) begin
      expect_descriptor(d, current_image_id);
      engine_reads_expected += 64 * descriptor_rows(d);
    end
  endtask

  // Waits until every expected packet is in, the DFI is back and BUSY is 0.
  task automatic wait_scan_done(input int max_cycles = 60000);
    logic [31:0] status;
    int cycles;
    cycles = 0;
    while ((outstanding() > 0 || mc_scan_req !== 1'b0) && cycles < max_cycles) begin
      @(posedge ctrl_clk);
      cycles++;
    end
    if (cycles >= max_cycles) begin
      fail($sformatf("bench at %0t: scan not done after %0d cycles, %0d rows outstanding, mc_scan_req %b", $realtime, cycles,
                     outstanding(), mc_scan_req));
      return;
    end
    for (int tries = 0; tries < 40; tries++) begin
      read_status(status);
      if (!status[BUSY]) break;
    end
    if (status[BUSY]) fail($sformatf("bench at %0t: STATUS %h still BUSY after the last packet", $realtime, status));
    if (status[OWNER]) fail($sformatf("bench at %0t: STATUS %h still shows OWNER with mc_scan_req low", $realtime, status));
  endtask

  // Waits for the engine to give the DFI back after a reset, however long that takes.
  task automatic wait_released(input int max_cycles = 4000);
    int cycles;
    cycles = 0;
    while (mc_scan_req !== 1'b0 && cycles < max_cycles) begin
      @(posedge ctrl_clk);
      cycles++;
    end
    if (cycles >= max_cycles) fail($sformatf("bench at %0t: mc_scan_req still high %0d cycles after a reset", $realtime, cycles));
  endtask

  task automatic set_grant_delay(int cycles);
    write_reg(T_GRANT, cycles);
  endtask

  // A DRAM timing that the PHY model and the engine share.
  task automatic set_timing(logic [11:0] address, int value);
    write_reg(address, value);
    case (address)
      T_RCD: t_rcd = value;
      T_RP: t_rp = value;
      T_RAS: t_ras = value;
      T_RTP: t_rtp = value;
      T_RL: t_rl = value;
      default: fail($sformatf("bench: no model value for timing register %h", address));
    endcase
  endtask

  // Waits for a count that the controller or the PHY model raises at a clock
  // edge, and returns just after that same edge.
  task automatic wait_grant_edge(longint count);
    int cycles;
    cycles = 0;
    while (grants < count && cycles < 20000) begin
      @(posedge ctrl_clk);
      #(0.001ns);
      cycles++;
    end
    if (grants < count) fail($sformatf("bench at %0t: no grant %0d", $realtime, count));
  endtask

  task automatic wait_read_edge(longint count);
    int cycles;
    cycles = 0;
    while (engine_reads < count && cycles < 20000) begin
      @(posedge ctrl_clk);
      #(0.001ns);
      cycles++;
    end
    if (engine_reads < count) fail($sformatf("bench at %0t: engine issued only %0d of %0d reads", $realtime, engine_reads, count));
  endtask

  // Waits until BUSY is 0 and the result lanes have been quiet for a while.
  task automatic wait_idle(input int max_reads = 60);
    logic [31:0] status;
    int quiet;
    for (int tries = 0; tries < max_reads; tries++) begin
      read_status(status);
      if (!status[BUSY] && mc_scan_req === 1'b0) break;
    end
    if (status[BUSY] || mc_scan_req !== 1'b0) fail($sformatf("bench at %0t: STATUS %h, mc_scan_req %b, still busy", $realtime, status, mc_scan_req));
    quiet = 0;
    for (int cycles = 0; cycles < 4000 && quiet < 40; cycles++) begin
      @(posedge ctrl_clk);
      quiet = (res_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  // Every row that the engine activated since the log was cleared came back
  // as one packet, aborted or complete.
  task automatic check_acted_rows(string when);
    int missing;
    missing = 0;
    foreach (engine_act_log[i]) begin
      if (!row_has_packet(engine_act_log[i])) begin
        missing++;
        if (missing <= 4) begin
          fail($sformatf("bench at %0t: %s: row %0h bank %0d subchannel %0d was activated and never came back as a packet",
                         $realtime, when, engine_act_log[i][15:0], engine_act_log[i][20:16], engine_act_log[i][21]));
        end
      end
    end
    engine_act_log.delete();
  endtask

  // TEST MODE
  bit     shift_checks;
  longint scan_rises;
  longint ctrl_rises;

  always @(posedge scan_clk) if (shift_checks) scan_rises++;

  always @(ctrl_clk) begin
    if (shift_checks) begin
      if (ctrl_clk !== scan_clk || $realtime - scan_edge_at > 0.5) begin
        fail($sformatf("bench at %0t: ctrl_clk %b does not follow scan_clk %b in test mode", $realtime, ctrl_clk, scan_clk));
      end
      if (ctrl_clk === 1'b1) ctrl_rises++;
    end
  end

  // The APB logic runs on scan_clk, so its outputs change only at its rising edges.
  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (shift_checks && $realtime - scan_rise_at > 0.5) begin
      fail($sformatf("APB at %0t: pready %b pslverr %b prdata %h change %0.3f ns after a scan_clk rising edge", $realtime,
                     apb_pready, apb_pslverr, apb_prdata, $realtime - scan_rise_at));
    end
  end

  // Drives an access on scan_clk for a few cycles. Shift mode defines no
  // register function, so only the timing of the outputs is judged.
  task automatic apb_access_scan(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    @(posedge scan_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge scan_clk);
    apb_penable <= 1'b1;
    repeat (8) @(posedge scan_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // In shift every register may hold chain data, so outputs other than the
  // clocks, the DFI gating and the APB timing are not judged.
  task automatic enter_test_mode();
    check_outputs = 1'b0;
    shift_request = 1'b1;
    while (test_mode !== 1'b1) @(posedge ctrl_clk);
    @(posedge scan_clk);
    scan_rises = 0;
    ctrl_rises = 0;
    shift_checks = 1'b1;
  endtask

  task automatic leave_test_mode();
    shift_checks = 1'b0;
    shift_request = 1'b0;
    while (test_mode !== 1'b0) @(posedge ctrl_clk);
  endtask

  // Common start of every run.
  task automatic start_run();
    logic [31:0] id;
    clear_counters();
    engine_reads_expected = 0;
    power_on();
    first_access_after_reset("power-on reset");
    controller_reset_wait();
    read_reg(ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'h5FE000 || lanes < 6 || lanes > 14) fail($sformatf("bench: ID reads %h", id));
    $display("bench: ID %h, LANES %0d, test %s, seed %0d", id, lanes, test_name, seed);
    whole_rows = 1'b1;
  endtask

  task automatic controller_reset_wait();
    while (reset_cycles != 0 || reset_active) @(posedge ctrl_clk);
    core_cycles(4);
  endtask

  // Standard program: records of 64 bits, 25% pass, 16 bits projected.
  function automatic image_t light_program();
    image_t image;
    image = make_image(2, 64, 4'b0001);
    set_column(image, 0, 0, 32, 2, 1'b0, 64'h4000_0000);
    set_column(image, 1, 32, 16, 3, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    return image;
  endfunction

  // Random valid program of 1 to 3 columns.
  function automatic image_t random_program();
    image_t image;
    int length;
    int count;
    int column_end;
    length = 8 * $urandom_range(4, 64);
    count = $urandom_range(1, 3);
    image = make_image(count, length, 4'($urandom_range(1, 15)));
    column_end = 0;
    for (int c = 0; c < count; c++) begin
      int width;
      int limit;
      limit = column_end + 1 + $urandom_range(length - column_end - count + c);
      width = $urandom_range(1, limit < 64 ? limit : 64);
      column_end = limit;
      set_column(image, c, limit - width, width, $urandom_range(7), 1'($urandom_range(1)),
                 {$urandom(), $urandom()} >> $urandom_range(63), {$urandom(), $urandom()});
      for (int t = 0; t < 4; t++) set_literal(image, t, c, $urandom_range(3));
    end
    if (!program_valid(image)) image = light_program();
    return image;
  endfunction

  // A few literals of every kind in each term, and every column in some term as true or complement.
  function automatic void spread_literals(ref image_t image, input int count);
    for (int c = 0; c < count; c++) begin
      bit used;
      used = 1'b0;
      for (int t = 0; t < 4; t++) begin
        int pick;
        pick = $urandom_range(19);
        if (pick < 3) begin
          set_literal(image, t, c, $urandom_range(1, 2));
          used = 1'b1;
        end else if (pick < 5) begin
          set_literal(image, t, c, 3);
        end
      end
      if (!used) set_literal(image, $urandom_range(3), c, $urandom_range(1, 2));
    end
  endfunction

  // Sixteen narrow columns, so that more fields end in a word than there are
  // lanes, each with its own operation, constants and projection bit.
  function automatic image_t dense_program(int length, int widest = 32);
    image_t image;
    int column_end;
    int stride;
    image = make_image(16, length, 4'b1111);
    stride = length / 16;
    for (int c = 0; c < 16; c++) begin
      int width;
      int op;
      logic [63:0] a;
      logic [63:0] b;
      column_end = stride * (c + 1) - $urandom_range(stride - 1);
      if (widest <= 8 || $urandom_range(1)) width = $urandom_range(1, column_end < 6 ? column_end : 6);
      else width = $urandom_range(column_end < 17 ? column_end : 17, column_end < widest ? column_end : widest);
      op = $urandom_range(5);
      a = 64'($urandom()) & ((64'd1 << width) - 1);
      if ($urandom_range(1)) a[1] = 1'b0;
      b = a + (64'($urandom()) & ((64'd1 << width) - 1));
      set_column(image, c, column_end - width, width, op, 1'($urandom_range(1)), a, b);
    end
    spread_literals(image, 16);
    return image;
  endfunction

  // Sixteen wide columns whose comparisons are decided by the constants' high halves.
  function automatic image_t wide_program(int length);
    image_t image;
    int stride;
    image = make_image(16, length, 4'b1111);
    stride = length / 16;
    for (int c = 0; c < 16; c++) begin
      int width;
      logic [63:0] a;
      logic [63:0] b;
      width = $urandom_range(33, stride < 64 ? stride : 64);
      a = {$urandom(), $urandom()} >> (64 - width);
      b = {$urandom(), $urandom()} >> (64 - width);
      if (a > b) {a, b} = {b, a};
      set_column(image, c, stride * (c + 1) - width, width, $urandom_range(2, 5), 1'($urandom_range(1)), a, b);
    end
    spread_literals(image, 16);
    return image;
  endfunction

  // Range tests on fields of 26 bits and less, with bit 25 of B set, four terms of four columns.
  function automatic image_t range_program();
    image_t image;
    image = make_image(16, 128, 4'b1111);
    for (int c = 0; c < 16; c++) begin
      int width;
      logic [63:0] b;
      width = (8 * c + 8 < 26) ? 8 * c + 8 : 26;
      b = (64'd1 << (width - 1)) | (64'($urandom()) & ((64'd1 << (width - 1)) - 1));
      set_column(image, c, 8 * c + 8 - width, width, 4 + $urandom_range(1), 1'($urandom_range(1)), 64'($urandom_range(255)), b);
      set_literal(image, c % 4, c, (column_op(image, c) == 4) ? 1 : 2);
    end
    return image;
  endfunction

  // Records of 160 bits whose sixteen field ends fall so that, with 8 lanes,
  // a quarter of the records bind column 9 to lane 0, 13 to lane 3, 6 to
  // lane 6 and 14 to lane 7. Each of columns 9, 11, 13 and 14 decides a term
  // alone and is true for a quarter of the records, so a wrong constant bit,
  // literal or column select in those lanes changes pass bits. Column 6 is
  // 48 bits wide and projected, so its upper half shows in the payload.
  function automatic image_t binding_program();
    image_t image;
    int ends [16] = '{9, 62, 69, 71, 78, 89, 90, 99, 107, 120, 122, 132, 139, 143, 147, 160};
    image = make_image(16, 160, 4'b1111);
    for (int c = 0; c < 16; c++) set_column(image, c, ends[c] - 8, 8, 6, 1'b0, 64'h0);
    set_column(image, 6, 42, 48, 6, 1'b1, 64'h0);
    set_column(image, 9, 108, 12, 2, 1'b0, 64'h400);
    set_column(image, 11, 112, 20, 4, 1'b0, 64'h0, 64'h3_FFFF);
    set_column(image, 13, 113, 30, 2, 1'b0, 64'h1000_0000);
    set_column(image, 14, 123, 24, 3, 1'b0, 64'hC0_0000);
    set_literal(image, 0, 14, 1);
    set_literal(image, 1, 13, 1);
    set_literal(image, 2, 11, 1);
    set_literal(image, 3, 9, 1);
    return image;
  endfunction

  // Corrected bits written into staging per cycle of engine ownership, from
  // the first ACT to the last staging write, which is 6 cycles after the PHY
  // returned the last word.
  function automatic real scan_figure();
    longint words;
    words = engine_words[0] + engine_words[1];
    return (owner_cycles_to_return > 0) ? real'(words) * 128.0 / real'(owner_cycles_to_return) : 0.0;
  endfunction

  function automatic void print_figure();
    $display("bench: %0d words returned, %0d owner cycles from the first ACT to the last staging write, %0d take-backs",
             engine_words[0] + engine_words[1], owner_cycles_to_return, takebacks);
    $display("FIGURE scan_bits_per_cycle %0.1f", scan_figure());
  endfunction

  // Result checks at the end of a run.
  task automatic finish_run();
    core_cycles(20);
    if (sink_partial[0] != 0 || sink_partial[1] != 0) begin
      fail($sformatf("bench: packets left incomplete on the lanes, %0d and %0d words", sink_partial[0], sink_partial[1]));
    end
    if (outstanding() != 0) fail($sformatf("bench: %0d rows never arrived", outstanding()));
    $display("bench: %0d packets checked, %0d aborted, %0d complete rows kept over aborts, lanes %0d/%0d packets, %0d PHY violations, %0d errors, %0d cycles",
             packets_checked, packets_aborted, rows_kept, lane_packets[0], lane_packets[1], violations, errors, bench_cycle);
    $display("bench: pass-through %0d commands and %0d read words compared, %0d controller reads and %0d writes",
             passthrough_commands, passthrough_returns, controller_reads, controller_writes);
    $display("bench: %0d grants, %0d take-backs, %0d at a release, %0d refreshes, result words %0d and %0d in %0d and %0d valid cycles",
             grants, takebacks, collisions, controller_refreshes, result_words[0], result_words[1], lane_busy_cycles[0],
             lane_busy_cycles[1]);
  endtask

  // RUNS
  `include "tb/sfe_tb_runs.svh"

  // WATCHDOG
  // Counted in ctrl_clk edges, and in time as well, so that a stopped clock ends the run too.
  initial begin
    longint start;
    realtime limit;
    limit = 0.0;
    forever begin
      start = bench_cycle;
      #(1000.0 * 1ns);
      limit = limit + 1000.0 / (2.0 * ck_period);
      if (bench_cycle == start || limit > watchdog_cycles) begin
        fail($sformatf("bench: watchdog after %0d cycles of run %s", watchdog_cycles, test_name));
        if (test_name == "workload" || test_name == "scan_select") print_figure();
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  // TOP SEQUENCE
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    next_image = 0;
    next_desc_id = 0;
    engine_image = '0;
    engine_reset_end = 0;
    presetn_low_edges = 0;
    presetn_high_edges = 0;
    presetn_fell = 1'b0;
    clear_scoreboard();
    clear_bench_counters();
    clear_counters();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_apb = $test$plusargs("trace_apb");
    shift_checks = 1'b0;
    scan_rises = 0;
    ctrl_rises = 0;
    void'($urandom(seed));
    watchdog_cycles = 60000;
    run_test();
    if (errors == 0 && violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d PHY violations", test_name, errors, violations);
    end
    $finish;
  end

endmodule
