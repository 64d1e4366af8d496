package tb_bench_pkg;

  // CONTROLLER REQUESTS
  localparam int GRANT_SETTLED = 0;   // grant after tRP and tRFC of its own last command
  localparam int GRANT_AT_ONCE = 1;   // grant in the cycle after its last command

  bit     traffic          = 1'b0;  // random legal traffic while the controller owns the DFI
  bit     garbage          = 1'b1;  // drive commands and write data while the engine owns it
  bit     grant_enable     = 1'b1;
  int     grant_policy     = GRANT_SETTLED;
  bit     refresh_enable   = 1'b0;
  int     refresh_interval = 5460;
  bit     takeback         = 1'b0;  // drop mc_scan_gnt now, cleared by the controller
  longint takeback_at      = -1;    // drop mc_scan_gnt at this bench cycle
  bit     refresh_on_takeback = 1'b1;
  int     reset_cycles     = 0;     // mc_rst_n pulse length, cleared by the controller
  bit     reset_active     = 1'b0;
  longint engine_reads_expected;    // engine RDs that the pushed descriptors still need
  bit     tight_grant      = 1'b0;  // grant in the first cycle after the last read data
  bit     refresh_before_grant = 1'b0;  // REFab just before each grant
  longint read_reset_target = -1;   // mc_rst_n once the PHY has seen this many engine RDs
  int     read_reset_delay  = 1;    // first sampled low this many edges after that RD
  int     read_reset_length = 72;
  bit     reset_after_write = 1'b0; // the next mc_rst_n starts in the cycle after write data
  longint cycle_reset_at    = -1;   // mc_rst_n from just after this PHY cycle, first sampled at the next edge

  // CONTROLLER STATE
  longint bench_cycle;              // ctrl_clk edges since time 0
  bit     controller_owns  = 1'b1;
  bit     gnt_driven       = 1'b0;
  longint owner_cycles;             // cycles with the DFI granted to the engine
  longint owner_cycles_to_return;   // the same, up to 6 cycles after the last engine word
  bit     count_owner      = 1'b0;
  longint grants;
  longint takebacks;
  longint releases;
  longint controller_refreshes;
  longint passthrough_commands;     // controller commands compared at the PHY
  longint passthrough_returns;      // controller read words compared at mc_dfi_rddata
  longint release_cycle;            // bench cycle of the last mc_scan_req fall
  longint collisions;               // releases in the cycle in which mc_scan_gnt fell
  longint tight_grants;             // grants in the first cycle after the controller's last data
  longint refresh_grants;           // grants one cycle after a REFab
  longint read_resets;              // resets started by read_reset_target
  longint read_reset_cycle;         // PHY cycle of the RD that started the last one
  longint shift_commands;           // commands driven while test_mode is 1
  longint resets_after_write;       // mc_rst_n pulses that followed write data at once

  // RESULT SINK
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_LOW    = 4;

  int     ready_mode    = READY_ALWAYS;
  int     ready_percent = 50;
  int     burst_on      = 200;
  int     burst_off     = 600;
  longint result_words [2];
  longint lane_busy_cycles [2];
  int     sink_partial [2];         // words of packets not yet complete

  // RESULT RATE
  // Cycles from each packet's first word to its last, counted while rate_on is set.
  bit     rate_on       = 1'b0;
  longint rate_words [2];
  longint rate_cycles [2];
  int     rate_packets [2];
  int     rate_slowest [2];         // most cycles that one packet took

  // RESET STATE SEEN BY THE BENCH
  bit     check_outputs   = 1'b0;   // outputs are judged once every reset has acted

  // Every counter starts at zero, also where the simulator fills variables at random.
  function automatic void clear_bench_counters();
    owner_cycles = 0;
    owner_cycles_to_return = 0;
    grants = 0;
    takebacks = 0;
    releases = 0;
    collisions = 0;
    tight_grants = 0;
    refresh_grants = 0;
    read_resets = 0;
    read_reset_cycle = -1;
    shift_commands = 0;
    resets_after_write = 0;
    read_reset_target = -1;
    cycle_reset_at = -1;
    controller_refreshes = 0;
    passthrough_commands = 0;
    passthrough_returns = 0;
    release_cycle = 0;
    engine_reads_expected = 0;
    takeback = 1'b0;
    takeback_at = -1;
    reset_cycles = 0;
    result_words[0] = 0;
    result_words[1] = 0;
    lane_busy_cycles[0] = 0;
    lane_busy_cycles[1] = 0;
    sink_partial[0] = 0;
    sink_partial[1] = 0;
    clear_rate();
  endfunction

  function automatic void clear_rate();
    for (int lane = 0; lane < 2; lane++) begin
      rate_words[lane] = 0;
      rate_cycles[lane] = 0;
      rate_packets[lane] = 0;
      rate_slowest[lane] = 0;
    end
  endfunction

endpackage
