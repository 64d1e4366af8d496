package tb_phy_pkg;

  // DDR5 TIMING IN CORE CYCLES
  int t_rcd   = 23;
  int t_rp    = 23;
  int t_ras   = 45;
  int t_rc    = 68;
  int t_rrd_s = 4;
  int t_rrd_l = 7;
  int t_faw   = 16;
  int t_ccd_s = 4;
  int t_ccd_l = 7;
  int t_rtp   = 11;
  int t_rl    = 23;
  int t_wr    = 42;     // write recovery, controller traffic only
  int t_rfc   = 413;
  int t_refi  = 5460;

  // MODEL CONTROL
  bit checks_on      = 1'b0;  // judge commands; bank state is cleared while low
  bit mc_owner       = 1'b1;  // tag for reads sampled now
  bit whole_rows     = 1'b0;  // a precharged row must be read completely or not at all
  bit shift_mode     = 1'b0;  // test_mode is 1: no command may reach the DRAM

  // COUNTERS
  int      violations;
  longint  cycle;                 // dfi_clk edges seen by the model
  longint  engine_acts;
  longint  engine_reads;
  longint  engine_words [2];      // returned words of engine reads, per subchannel
  longint  controller_reads;
  longint  controller_writes;
  longint  refreshes [2];
  longint  all_bank_precharges [2];
  longint  first_engine_act;      // cycle, -1 before the first
  longint  last_engine_return;    // cycle of the last launched engine word
  longint  last_read_cycle [2];
  longint  last_precharge_cycle [2];
  int      open_banks [2];
  longint  last_engine_act_cycle;
  int unsigned engine_act_log [$];   // {subchannel, bank, row} of every engine ACT
  int      engine_row_words [int unsigned];  // words launched for the row last opened by the engine, same key
  longint  engine_row_done [int unsigned];   // cycle in which its last word was launched
  int      corrected_log [longint];  // corrected beats of engine words launched in a cycle
  int      uncorrectable_log [longint];

  // PIN LOG
  // One entry per dfi_clk edge: what the model sampled and what it launched.
  typedef struct packed {
    logic [3:0][13:0] address;    // a_p0, a_p1, b_p0, b_p1
    logic [3:0]       cs_n;
    logic [3:0][79:0] wrdata;
    logic [3:0]       wrdata_en;
    logic             reset_n;
  } command_pins_t;

  typedef struct packed {
    logic [3:0][79:0] rddata;     // launched at this edge
    logic [3:0]       rddata_valid;
    logic [1:0]       controller_read;  // the launched word answers a controller RD
  } return_pins_t;

  typedef struct {
    realtime       at;
    command_pins_t sampled;
    return_pins_t  launched;
  } pin_entry_t;

  pin_entry_t pin_log [$];
  bit         log_pins = 1'b1;

  // ERROR INJECTION
  // Key as in content(), value XORed onto the 40-bit code word.
  logic [39:0] error_mask [int unsigned];

  // CHECK MATRIX
  localparam logic [7:0] ECC_COLUMN [32] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62
  };

  localparam int ECC_CLEAN         = 0;
  localparam int ECC_CORRECTED     = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  function automatic void clear_counters();
    violations = 0;
    engine_acts = 0;
    engine_reads = 0;
    engine_words[0] = 0;
    engine_words[1] = 0;
    controller_reads = 0;
    controller_writes = 0;
    refreshes[0] = 0;
    refreshes[1] = 0;
    all_bank_precharges[0] = 0;
    all_bank_precharges[1] = 0;
    first_engine_act = -1;
    last_engine_return = -1;
    last_engine_act_cycle = -1000000;
    engine_act_log.delete();
    engine_row_words.delete();
    engine_row_done.delete();
    corrected_log.delete();
    uncorrectable_log.delete();
    for (int s = 0; s < 2; s++) begin
      last_read_cycle[s] = -1000000;
      last_precharge_cycle[s] = -1000000;
    end
  endfunction

  function automatic int unsigned content_key(int sub, int bg, int ba, int row, int column);
    return {sub[0], bg[2:0], ba[1:0], row[15:0], column[9:0]};
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // DRAM CONTENT
  function automatic logic [31:0] content(int sub, int bg, int ba, int row, int column);
    return mix32(content_key(sub, bg, ba, row, column) ^ 32'h5FE0A5C3);
  endfunction

  function automatic logic [7:0] ecc_encode(logic [31:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 32; j++) begin
      if (data[j]) check ^= ECC_COLUMN[j];
    end
    return check;
  endfunction

  function automatic logic [7:0] code_column(int bit_index);
    if (bit_index < 32) return ECC_COLUMN[bit_index];
    return 8'(1 << (bit_index - 32));
  endfunction

  function automatic void ecc_decode(input logic [39:0] code, output logic [31:0] data, output int status);
    logic [7:0] syndrome;
    syndrome = code[39:32] ^ ecc_encode(code[31:0]);
    data = code[31:0];
    status = ECC_CLEAN;
    if (syndrome != 8'h00) begin
      status = ECC_UNCORRECTABLE;
      for (int b = 0; b < 40; b++) begin
        if (code_column(b) == syndrome) begin
          status = ECC_CORRECTED;
          if (b < 32) data[b] = ~data[b];
        end
      end
    end
  endfunction

  // Beat as the PHY returns it, with any injected error.
  function automatic logic [39:0] code_word(int sub, int bg, int ba, int row, int column);
    logic [31:0] data;
    logic [39:0] code;
    int unsigned key;
    data = content(sub, bg, ba, row, column);
    code = {ecc_encode(data), data};
    key = content_key(sub, bg, ba, row, column);
    if (error_mask.exists(key)) code ^= error_mask[key];
    return code;
  endfunction

  function automatic void inject(int sub, int bg, int ba, int row, int column, logic [39:0] mask);
    error_mask[content_key(sub, bg, ba, row, column)] = mask;
  endfunction

  // Any report from the model or the bench that fails the run.
  function automatic void violation(string message);
    violations++;
    $error("PHY model: %s", message);
  endfunction

endpackage
