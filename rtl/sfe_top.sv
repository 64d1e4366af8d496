// Scan-and-filter engine with its PHY, DFI pass-through and four filter partitions.
module sfe_top (
  input  logic         ck_ref,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         mc_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [65:0]  scan_in,
  output logic [65:0]  scan_out,
  output logic         ctrl_clk,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // DFI from the memory controller
  input  logic [13:0]  mc_dfi_address_a_p0,
  input  logic [13:0]  mc_dfi_address_a_p1,
  input  logic [13:0]  mc_dfi_address_b_p0,
  input  logic [13:0]  mc_dfi_address_b_p1,
  input  logic         mc_dfi_cs_n_a_p0,
  input  logic         mc_dfi_cs_n_a_p1,
  input  logic         mc_dfi_cs_n_b_p0,
  input  logic         mc_dfi_cs_n_b_p1,
  input  logic [79:0]  mc_dfi_wrdata_a_p0,
  input  logic [79:0]  mc_dfi_wrdata_a_p1,
  input  logic [79:0]  mc_dfi_wrdata_b_p0,
  input  logic [79:0]  mc_dfi_wrdata_b_p1,
  input  logic         mc_dfi_wrdata_en_a_p0,
  input  logic         mc_dfi_wrdata_en_a_p1,
  input  logic         mc_dfi_wrdata_en_b_p0,
  input  logic         mc_dfi_wrdata_en_b_p1,
  input  logic         mc_dfi_reset_n,
  input  logic         mc_scan_gnt,
  output logic [79:0]  mc_dfi_rddata_a_p0,
  output logic [79:0]  mc_dfi_rddata_a_p1,
  output logic [79:0]  mc_dfi_rddata_b_p0,
  output logic [79:0]  mc_dfi_rddata_b_p1,
  output logic         mc_dfi_rddata_valid_a_p0,
  output logic         mc_dfi_rddata_valid_a_p1,
  output logic         mc_dfi_rddata_valid_b_p0,
  output logic         mc_dfi_rddata_valid_b_p1,
  output logic         mc_scan_req,

  // result stream
  output logic [255:0] res_data,
  output logic         res_valid,
  output logic [1:0]   res_lane_valid,
  output logic [1:0]   res_last,
  input  logic         res_ready
);

  import sfe_top_pkg::*;

  // ---------------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------------

  logic phy_clk_core;
  logic clk_core;
  logic clk_apb;
  logic core_rst_n;
  logic apb_rst_n;

  sfe_clock_mux u_core_clock_mux (
    .clk_func  (phy_clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  sfe_clock_mux u_apb_clock_mux (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_apb)
  );

  assign ctrl_clk = clk_core;

  sfe_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  sfe_reset_sync u_apb_reset_sync (
    .clk         (clk_apb),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // ---------------------------------------------------------------------
  // PHY
  // ---------------------------------------------------------------------

  logic [3:0][13:0] phy_address;
  logic [3:0]       phy_cs_n;
  logic [3:0][79:0] phy_wrdata;
  logic [3:0]       phy_wrdata_en;
  logic             phy_reset_n;
  logic [3:0][79:0] phy_rddata;
  logic [3:0]       phy_rddata_valid;

  ddr5_phy u_phy (
    .ck_ref                (ck_ref),
    .dfi_clk               (clk_core),
    .dfi_address_a_p0      (phy_address[0]),
    .dfi_address_a_p1      (phy_address[1]),
    .dfi_address_b_p0      (phy_address[2]),
    .dfi_address_b_p1      (phy_address[3]),
    .dfi_cs_n_a_p0         (phy_cs_n[0]),
    .dfi_cs_n_a_p1         (phy_cs_n[1]),
    .dfi_cs_n_b_p0         (phy_cs_n[2]),
    .dfi_cs_n_b_p1         (phy_cs_n[3]),
    .dfi_wrdata_a_p0       (phy_wrdata[0]),
    .dfi_wrdata_a_p1       (phy_wrdata[1]),
    .dfi_wrdata_b_p0       (phy_wrdata[2]),
    .dfi_wrdata_b_p1       (phy_wrdata[3]),
    .dfi_wrdata_en_a_p0    (phy_wrdata_en[0]),
    .dfi_wrdata_en_a_p1    (phy_wrdata_en[1]),
    .dfi_wrdata_en_b_p0    (phy_wrdata_en[2]),
    .dfi_wrdata_en_b_p1    (phy_wrdata_en[3]),
    .dfi_reset_n           (phy_reset_n),
    .clk_core              (phy_clk_core),
    .dfi_rddata_a_p0       (phy_rddata[0]),
    .dfi_rddata_a_p1       (phy_rddata[1]),
    .dfi_rddata_b_p0       (phy_rddata[2]),
    .dfi_rddata_b_p1       (phy_rddata[3]),
    .dfi_rddata_valid_a_p0 (phy_rddata_valid[0]),
    .dfi_rddata_valid_a_p1 (phy_rddata_valid[1]),
    .dfi_rddata_valid_b_p0 (phy_rddata_valid[2]),
    .dfi_rddata_valid_b_p1 (phy_rddata_valid[3])
  );

  // ---------------------------------------------------------------------
  // DFI PASS-THROUGH AND OWNERSHIP
  // ---------------------------------------------------------------------

  logic [3:0][13:0] mc_address;
  logic [3:0]       mc_cs_n;
  logic [3:0][79:0] mc_wrdata;
  logic [3:0]       mc_wrdata_en;
  logic [3:0][79:0] mc_rddata;
  logic [3:0]       mc_rddata_valid;

  assign mc_address   = {mc_dfi_address_b_p1, mc_dfi_address_b_p0,
                         mc_dfi_address_a_p1, mc_dfi_address_a_p0};
  assign mc_cs_n      = {mc_dfi_cs_n_b_p1, mc_dfi_cs_n_b_p0,
                         mc_dfi_cs_n_a_p1, mc_dfi_cs_n_a_p0};
  assign mc_wrdata    = {mc_dfi_wrdata_b_p1, mc_dfi_wrdata_b_p0,
                         mc_dfi_wrdata_a_p1, mc_dfi_wrdata_a_p0};
  assign mc_wrdata_en = {mc_dfi_wrdata_en_b_p1, mc_dfi_wrdata_en_b_p0,
                         mc_dfi_wrdata_en_a_p1, mc_dfi_wrdata_en_a_p0};

  assign mc_dfi_rddata_a_p0       = mc_rddata[0];
  assign mc_dfi_rddata_a_p1       = mc_rddata[1];
  assign mc_dfi_rddata_b_p0       = mc_rddata[2];
  assign mc_dfi_rddata_b_p1       = mc_rddata[3];
  assign mc_dfi_rddata_valid_a_p0 = mc_rddata_valid[0];
  assign mc_dfi_rddata_valid_a_p1 = mc_rddata_valid[1];
  assign mc_dfi_rddata_valid_b_p0 = mc_rddata_valid[2];
  assign mc_dfi_rddata_valid_b_p1 = mc_rddata_valid[3];

  timing_t          timing;
  logic             seq_request;
  logic [1:0]       seq_cs_n;
  logic [1:0][13:0] seq_ca_p0;
  logic [1:0][13:0] seq_ca_p1;
  logic             owner;
  logic             grant;
  logic             may_request;
  logic             recovery;
  logic [159:0]     raw_a;
  logic [159:0]     raw_b;
  logic [1:0]       raw_valid;

  sfe_dfi_mux u_dfi_mux (
    .clk              (clk_core),
    .mc_rst_n         (mc_rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .mc_address       (mc_address),
    .mc_cs_n          (mc_cs_n),
    .mc_wrdata        (mc_wrdata),
    .mc_wrdata_en     (mc_wrdata_en),
    .mc_reset_n       (mc_dfi_reset_n),
    .mc_scan_gnt      (mc_scan_gnt),
    .mc_rddata        (mc_rddata),
    .mc_rddata_valid  (mc_rddata_valid),
    .mc_scan_req      (mc_scan_req),
    .phy_address      (phy_address),
    .phy_cs_n         (phy_cs_n),
    .phy_wrdata       (phy_wrdata),
    .phy_wrdata_en    (phy_wrdata_en),
    .phy_reset_n      (phy_reset_n),
    .phy_rddata       (phy_rddata),
    .phy_rddata_valid (phy_rddata_valid),
    .seq_request      (seq_request),
    .seq_cs_n         (seq_cs_n),
    .seq_ca_p0        (seq_ca_p0),
    .seq_ca_p1        (seq_ca_p1),
    .owner            (owner),
    .grant            (grant),
    .may_request      (may_request),
    .recovery         (recovery),
    .t_ras            (timing.ras),
    .t_rtp            (timing.rtp),
    .t_rp             (timing.rp),
    .t_rl             (timing.rl),
    .raw_a            (raw_a),
    .raw_b            (raw_b),
    .raw_valid        (raw_valid)
  );

  // ---------------------------------------------------------------------
  // REGISTERS
  // ---------------------------------------------------------------------

  logic        push;
  descriptor_t push_descriptor;
  logic        cfg_valid;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        busy;
  logic        queue_full;
  logic [2:0]  queue_count;
  logic        abort_event;
  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;
  logic [1:0]  rows_done;

  sfe_apb u_apb (
    .clk_apb         (clk_apb),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .owner           (owner),
    .queue_full      (queue_full),
    .queue_count     (queue_count),
    .recovery        (recovery),
    .abort_event     (abort_event),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable),
    .rows_done       (rows_done),
    .timing          (timing),
    .push            (push),
    .push_descriptor (push_descriptor),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata)
  );

  // ---------------------------------------------------------------------
  // SEQUENCER
  // ---------------------------------------------------------------------

  logic [1:0]                accept;
  word_tag_t                 tag_a;
  word_tag_t                 tag_b;
  logic [3:0][1:0]           row_free;
  logic [3:0][1:0]           header_seen;
  row_record_t [3:0][1:0]    records;

  sfe_seq u_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .mc_rst_n        (mc_rst_n),
    .scan_en         (scan_en),
    .timing          (timing),
    .push            (push),
    .push_descriptor (push_descriptor),
    .queue_full      (queue_full),
    .queue_count     (queue_count),
    .busy            (busy),
    .abort_event     (abort_event),
    .owner           (owner),
    .grant           (grant),
    .may_request     (may_request),
    .recovery        (recovery),
    .request         (seq_request),
    .cmd_cs_n        (seq_cs_n),
    .cmd_ca_p0       (seq_ca_p0),
    .cmd_ca_p1       (seq_ca_p1),
    .raw_valid       (raw_valid),
    .accept          (accept),
    .tag_a           (tag_a),
    .tag_b           (tag_b),
    .rows_done       (rows_done),
    .row_free        (row_free),
    .header_seen     (header_seen),
    .records         (records)
  );

  // ---------------------------------------------------------------------
  // READ PATH
  // ---------------------------------------------------------------------

  logic [127:0] data_a;
  logic [127:0] data_b;

  sfe_ecc u_ecc (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .raw_a         (raw_a),
    .raw_b         (raw_b),
    .accept        (accept),
    .data_a        (data_a),
    .data_b        (data_b),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  logic [3:0]         row_valid;
  logic [3:0]         row_buf;
  logic [3:0][7:0]    row_addr;
  logic [3:0]         row_last;
  logic [3:0][127:0]  row_data;
  logic [1:0]         pair_cfg_valid;
  logic [1:0][9:0]    pair_cfg_addr;
  logic [1:0][31:0]   pair_cfg_wdata;
  logic [3:0]         part_out_valid;
  logic [3:0]         part_out_last;
  logic [3:0][127:0]  part_out_data;
  logic [3:0]         part_out_ready;
  logic [3:0][1:0]    part_row_free;
  logic [3:0]         result_pending;
  logic [3:0]         result_valid;
  logic [3:0]         result_last;
  logic [3:0][127:0]  result_data;
  logic [3:0]         result_enable;
  logic [1:0]         part_rst_n;

  sfe_spine u_spine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .part_rst_n     (part_rst_n),
    .data_a         (data_a),
    .data_b         (data_b),
    .tag_a          (tag_a),
    .tag_b          (tag_b),
    .row_valid      (row_valid),
    .row_buf        (row_buf),
    .row_addr       (row_addr),
    .row_last       (row_last),
    .row_data       (row_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .pair_cfg_valid (pair_cfg_valid),
    .pair_cfg_addr  (pair_cfg_addr),
    .pair_cfg_wdata (pair_cfg_wdata),
    .part_out_valid (part_out_valid),
    .part_out_last  (part_out_last),
    .part_out_data  (part_out_data),
    .part_out_ready (part_out_ready),
    .part_row_free  (part_row_free),
    .out_pending    (result_pending),
    .out_valid      (result_valid),
    .out_last       (result_last),
    .out_data       (result_data),
    .out_enable     (result_enable),
    .row_free       (row_free)
  );

  // ---------------------------------------------------------------------
  // RESULT STREAM
  // ---------------------------------------------------------------------

  sfe_merge u_merge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_pending     (result_pending),
    .in_valid       (result_valid),
    .in_last        (result_last),
    .in_data        (result_data),
    .enable         (result_enable),
    .records        (records),
    .header_seen    (header_seen),
    .res_ready      (res_ready),
    .res_valid      (res_valid),
    .res_lane_valid (res_lane_valid),
    .res_last       (res_last),
    .res_data       (res_data)
  );

  // ---------------------------------------------------------------------
  // PARTITIONS
  // ---------------------------------------------------------------------

  // Lower pair u_part0 and u_part1, upper pair u_part2 and u_part3. Each
  // pair's reset is a register of u_spine at the pair's pins.
  sfe_part u_part0 (
    .clk       (clk_core),
    .rst_n     (part_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:0]),
    .scan_out  (scan_out[13:0]),
    .row_valid (row_valid[0]),
    .row_buf   (row_buf[0]),
    .row_addr  (row_addr[0]),
    .row_last  (row_last[0]),
    .row_data  (row_data[0]),
    .row_free  (part_row_free[0]),
    .cfg_valid (pair_cfg_valid[0]),
    .cfg_addr  (pair_cfg_addr[0]),
    .cfg_wdata (pair_cfg_wdata[0]),
    .out_valid (part_out_valid[0]),
    .out_last  (part_out_last[0]),
    .out_data  (part_out_data[0]),
    .out_ready (part_out_ready[0])
  );

  sfe_part u_part1 (
    .clk       (clk_core),
    .rst_n     (part_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[27:14]),
    .scan_out  (scan_out[27:14]),
    .row_valid (row_valid[1]),
    .row_buf   (row_buf[1]),
    .row_addr  (row_addr[1]),
    .row_last  (row_last[1]),
    .row_data  (row_data[1]),
    .row_free  (part_row_free[1]),
    .cfg_valid (pair_cfg_valid[0]),
    .cfg_addr  (pair_cfg_addr[0]),
    .cfg_wdata (pair_cfg_wdata[0]),
    .out_valid (part_out_valid[1]),
    .out_last  (part_out_last[1]),
    .out_data  (part_out_data[1]),
    .out_ready (part_out_ready[1])
  );

  sfe_part u_part2 (
    .clk       (clk_core),
    .rst_n     (part_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[41:28]),
    .scan_out  (scan_out[41:28]),
    .row_valid (row_valid[2]),
    .row_buf   (row_buf[2]),
    .row_addr  (row_addr[2]),
    .row_last  (row_last[2]),
    .row_data  (row_data[2]),
    .row_free  (part_row_free[2]),
    .cfg_valid (pair_cfg_valid[1]),
    .cfg_addr  (pair_cfg_addr[1]),
    .cfg_wdata (pair_cfg_wdata[1]),
    .out_valid (part_out_valid[2]),
    .out_last  (part_out_last[2]),
    .out_data  (part_out_data[2]),
    .out_ready (part_out_ready[2])
  );

  sfe_part u_part3 (
    .clk       (clk_core),
    .rst_n     (part_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[55:42]),
    .scan_out  (scan_out[55:42]),
    .row_valid (row_valid[3]),
    .row_buf   (row_buf[3]),
    .row_addr  (row_addr[3]),
    .row_last  (row_last[3]),
    .row_data  (row_data[3]),
    .row_free  (part_row_free[3]),
    .cfg_valid (pair_cfg_valid[1]),
    .cfg_addr  (pair_cfg_addr[1]),
    .cfg_wdata (pair_cfg_wdata[1]),
    .out_valid (part_out_valid[3]),
    .out_last  (part_out_last[3]),
    .out_data  (part_out_data[3]),
    .out_ready (part_out_ready[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[65:56] = '0;

endmodule
