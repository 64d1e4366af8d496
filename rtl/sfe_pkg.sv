// Shared sizes, register map and packet fields of the scan-and-filter engine.
package sfe_pkg;

  // SIZES
  localparam int ROW_WORDS      = 256;   // 128-bit words in a subchannel row
  localparam int WORD_BITS      = 128;
  localparam int COLUMNS        = 16;
  localparam int TERMS          = 4;
  localparam int LANES          = 8;     // column lanes in a partition, set from synthesis
  localparam int PARTITIONS     = 4;
  localparam int PART_CHAINS    = 14;    // scan chains in a partition
  localparam int TOP_CHAINS     = 66;    // scan chains at the top ports, 56 through the partitions
  localparam int QUEUE_DEPTH    = 4;     // descriptor queue entries

  // DFI
  localparam int CA_BITS        = 14;
  localparam int PHASE_BITS     = 80;    // two beats of 40 bits
  localparam int BEAT_BITS      = 40;

  // COLUMN OPERATIONS
  localparam logic [2:0] OP_EQ        = 3'd0;
  localparam logic [2:0] OP_NE        = 3'd1;
  localparam logic [2:0] OP_LT        = 3'd2;
  localparam logic [2:0] OP_GE        = 3'd3;
  localparam logic [2:0] OP_RANGE     = 3'd4;
  localparam logic [2:0] OP_NOT_RANGE = 3'd5;

  // TERM LITERALS
  localparam logic [1:0] LIT_IGNORE     = 2'd0;
  localparam logic [1:0] LIT_TRUE       = 2'd1;
  localparam logic [1:0] LIT_COMPLEMENT = 2'd2;

  // PROGRAM WORD ADDRESSES (cfg_addr)
  localparam logic [9:0] CFG_COLUMN_BASE = 10'h000;  // column c word k at 8*c + k
  localparam logic [9:0] CFG_TERM_BASE   = 10'h080;  // term t at 0x080 + t
  localparam logic [9:0] CFG_CONTROL     = 10'h090;

  // APB REGISTER ADDRESSES
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_EVENTS      = 12'h008;
  localparam logic [11:0] REG_ECC_CORR    = 12'h00C;
  localparam logic [11:0] REG_ECC_UNCORR  = 12'h010;
  localparam logic [11:0] REG_ROWS_READ   = 12'h014;
  localparam logic [11:0] REG_T_RCD       = 12'h020;
  localparam logic [11:0] REG_T_RP        = 12'h024;
  localparam logic [11:0] REG_T_RAS       = 12'h028;
  localparam logic [11:0] REG_T_RC        = 12'h02C;
  localparam logic [11:0] REG_T_RRD_S     = 12'h030;
  localparam logic [11:0] REG_T_RRD_L     = 12'h034;
  localparam logic [11:0] REG_T_FAW       = 12'h038;
  localparam logic [11:0] REG_T_CCD_S     = 12'h03C;
  localparam logic [11:0] REG_T_CCD_L     = 12'h040;
  localparam logic [11:0] REG_T_RTP       = 12'h044;
  localparam logic [11:0] REG_T_RL        = 12'h048;
  localparam logic [11:0] REG_T_GRANT     = 12'h04C;
  localparam logic [11:0] REG_DESC_BANKS  = 12'h060;
  localparam logic [11:0] REG_DESC_ROW    = 12'h064;
  localparam logic [11:0] REG_DESC_COUNT  = 12'h068;
  localparam logic [11:0] REG_DESC_PUSH   = 12'h06C;
  localparam logic [11:0] PROGRAM_WINDOW  = 12'h800;  // paddr[11] set

  // DDR5-5600 DEFAULTS IN CORE CYCLES
  localparam logic [9:0] DEF_T_RCD   = 10'd23;
  localparam logic [9:0] DEF_T_RP    = 10'd23;
  localparam logic [9:0] DEF_T_RAS   = 10'd45;
  localparam logic [9:0] DEF_T_RC    = 10'd68;
  localparam logic [9:0] DEF_T_RRD_S = 10'd4;
  localparam logic [9:0] DEF_T_RRD_L = 10'd7;
  localparam logic [9:0] DEF_T_FAW   = 10'd16;
  localparam logic [9:0] DEF_T_CCD_S = 10'd4;
  localparam logic [9:0] DEF_T_CCD_L = 10'd7;
  localparam logic [9:0] DEF_T_RTP   = 10'd11;
  localparam logic [9:0] DEF_T_RL    = 10'd23;
  localparam logic [9:0] DEF_T_GRANT = 10'd413;

  // (40,32) SEC-DED CHECK MATRIX: syndrome of each data bit
  localparam logic [7:0] ECC_COLUMN [32] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62
  };

endpackage
