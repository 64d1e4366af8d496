// Types and constants used only by the units of the top level.
package sfe_top_pkg;

  // READ RETURN
  localparam int TAG_DEPTH    = 18;  // bursts in flight at T_RL 63, one every 4 cycles
  localparam int RETURN_DELAY = 6;   // PHY pins to staging write

  // DESCRIPTOR AS QUEUED
  typedef struct packed {
    logic [7:0]  id;
    logic [15:0] count;      // rows in each bank
    logic [15:0] row;        // first row
    logic [1:0]  mask;       // bit 0 subchannel a, bit 1 subchannel b
    logic [1:0]  last_bank;  // bank count minus 1
    logic [19:0] banks;      // four {BG, BA} codes, bank 0 lowest
  } descriptor_t;

  // READ TAG, ONE A BURST
  typedef struct packed {
    logic       slot;        // partition within the subchannel's pair
    logic       buffer;
    logic [5:0] burst;
    logic       last;        // last burst of the row
  } tag_t;

  // WORD TAG ON THE RETURN PATH
  typedef struct packed {
    logic       valid;
    logic       slot;        // partition within the subchannel's pair
    logic       buffer;
    logic [7:0] addr;
    logic       last;
  } word_tag_t;

  // ROW IDENTITY FOR THE PACKET HEADER
  typedef struct packed {
    logic        aborted;
    logic [7:0]  id;
    logic        subchannel;
    logic [4:0]  bank;
    logic [15:0] row;
  } row_record_t;

  // TIMING REGISTERS
  typedef struct packed {
    logic [9:0] rcd;
    logic [9:0] rp;
    logic [9:0] ras;
    logic [9:0] rc;
    logic [9:0] rrd_s;
    logic [9:0] rrd_l;
    logic [9:0] faw;
    logic [9:0] ccd_s;
    logic [9:0] ccd_l;
    logic [9:0] rtp;
    logic [5:0] rl;
    logic [9:0] grant;
  } timing_t;

  // COMMAND SPACINGS AS LOADED INTO THE SEQUENCER'S TIMERS
  // A timer loaded with n lets the next command go n + 2 cycles after the
  // one that loaded it.
  typedef struct packed {
    logic [9:0] rcd;
    logic [9:0] rp;
    logic [9:0] ras;
    logic [9:0] rc;
    logic [9:0] rrd_s;
    logic [9:0] rrd_l;
    logic [9:0] faw;
    logic [9:0] ccd_s;
    logic [9:0] ccd_l;
    logic [9:0] rtp;
    logic [9:0] returns;    // last RD to the release
    logic [9:0] settle;     // last PRE to the release
  } waits_t;

  // DDR5 COMMAND OPCODES IN CA[4:0]
  localparam logic [4:0] CA_RD    = 5'b11101;
  localparam logic [4:0] CA_PREPB = 5'b11011;
  localparam logic [4:0] CA_PREAB = 5'b01011;

endpackage
