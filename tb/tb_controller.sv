// Memory controller model beside the engine: DFI traffic, refresh and the ownership handshake.
module tb_controller (
  input  logic        ctrl_clk,
  output logic        mc_rst_n,
  output logic [13:0] mc_dfi_address_a_p0,
  output logic [13:0] mc_dfi_address_a_p1,
  output logic [13:0] mc_dfi_address_b_p0,
  output logic [13:0] mc_dfi_address_b_p1,
  output logic        mc_dfi_cs_n_a_p0,
  output logic        mc_dfi_cs_n_a_p1,
  output logic        mc_dfi_cs_n_b_p0,
  output logic        mc_dfi_cs_n_b_p1,
  output logic [79:0] mc_dfi_wrdata_a_p0,
  output logic [79:0] mc_dfi_wrdata_a_p1,
  output logic [79:0] mc_dfi_wrdata_b_p0,
  output logic [79:0] mc_dfi_wrdata_b_p1,
  output logic        mc_dfi_wrdata_en_a_p0,
  output logic        mc_dfi_wrdata_en_a_p1,
  output logic        mc_dfi_wrdata_en_b_p0,
  output logic        mc_dfi_wrdata_en_b_p1,
  output logic        mc_dfi_reset_n,
  output logic        mc_scan_gnt,
  input  logic [79:0] mc_dfi_rddata_a_p0,
  input  logic [79:0] mc_dfi_rddata_a_p1,
  input  logic [79:0] mc_dfi_rddata_b_p0,
  input  logic [79:0] mc_dfi_rddata_b_p1,
  input  logic        mc_dfi_rddata_valid_a_p0,
  input  logic        mc_dfi_rddata_valid_a_p1,
  input  logic        mc_dfi_rddata_valid_b_p0,
  input  logic        mc_dfi_rddata_valid_b_p1,
  input  logic        mc_scan_req
);

  import tb_phy_pkg::*;
  import tb_bench_pkg::*;

  localparam longint NEVER = -64'sd1000000;

  // HANDSHAKE STATES
  localparam int OWN         = 0;
  localparam int WIND_DOWN   = 1;
  localparam int GRANTED     = 2;
  localparam int TAKING_BACK = 3;

  // TRAFFIC STATES, PER SUBCHANNEL
  localparam int BANK_IDLE   = 0;
  localparam int BANK_ACTIVE = 1;

  typedef struct {
    realtime       at;
    command_pins_t pins;
    bit            owner;
    bit            in_reset;
    bit            gnt;
  } drive_t;

  drive_t     drives [longint];
  pin_entry_t phy_entries [longint];
  realtime    edge_time [longint];

  int     state;
  int     bank_state [2];
  int     bank [2];
  int     bursts_left [2];
  longint act_cycle [2];
  longint column_cycle [2];
  longint read_cycle [2];
  longint write_cycle [2];
  longint pre_cycle [2];
  longint ref_cycle;
  longint last_read_any;
  longint refresh_base;     // cycle of the last REFab or restart
  longint grant_cycle;
  longint takeback_cycle;
  int     reset_left;
  bit     refresh_pending;
  bit     precharge_after_reset;
  bit     request_seen;
  bit     gnt_prev;
  bit     gnt_prev2;
  realtime period;
  int     write_pending [2];
  longint cycle;
  bit     driving_reset;
  bit     wrote_last;       // the last drive carried write data

  initial begin
    mc_rst_n = $test$plusargs("skip_resets") ? 1'b1 : 1'b0;
    mc_scan_gnt = 1'b0;
    mc_dfi_reset_n = 1'b1;
    {mc_dfi_cs_n_a_p0, mc_dfi_cs_n_a_p1, mc_dfi_cs_n_b_p0, mc_dfi_cs_n_b_p1} = 4'b1111;
    {mc_dfi_wrdata_en_a_p0, mc_dfi_wrdata_en_a_p1, mc_dfi_wrdata_en_b_p0, mc_dfi_wrdata_en_b_p1} = 4'b0000;
    mc_dfi_address_a_p0 = '0;
    mc_dfi_address_a_p1 = '0;
    mc_dfi_address_b_p0 = '0;
    mc_dfi_address_b_p1 = '0;
    mc_dfi_wrdata_a_p0 = '0;
    mc_dfi_wrdata_a_p1 = '0;
    mc_dfi_wrdata_b_p0 = '0;
    mc_dfi_wrdata_b_p1 = '0;
    cycle = 0;
    period = 0.714;
    grant_cycle = 0;
    takeback_cycle = 0;
    gnt_prev = 1'b0;
    gnt_prev2 = 1'b0;
    request_seen = 1'b0;
    wrote_last = 1'b0;
    restart();
    reset_left = 0;
  end

  function automatic void restart();
    state = OWN;
    controller_owns = 1'b1;
    gnt_driven = 1'b0;
    tb_phy_pkg::mc_owner = 1'b1;
    for (int s = 0; s < 2; s++) begin
      bank_state[s] = BANK_IDLE;
      act_cycle[s] = NEVER;
      column_cycle[s] = NEVER;
      read_cycle[s] = NEVER;
      write_cycle[s] = NEVER;
      pre_cycle[s] = NEVER;
      write_pending[s] = 0;
    end
    ref_cycle = NEVER;
    last_read_any = NEVER;
    refresh_base = cycle;
    refresh_pending = 1'b0;
    request_seen = 1'b0;
    precharge_after_reset = 1'b1;
  endfunction

  // Due counts from the last REFab, so a shorter interval takes effect at once.
  function automatic bit refresh_due();
    return cycle >= refresh_base + refresh_interval;
  endfunction

  function automatic string where();
    return $sformatf("controller cycle %0d (%0t)", cycle, $realtime);
  endfunction

  // COMMAND ENCODING
  function automatic logic [27:0] encode_act(int bg, int ba, int row);
    logic [13:0] p0;
    logic [13:0] p1;
    p0 = '0;
    p0[5:2] = row[3:0];
    p0[7:6] = ba[1:0];
    p0[10:8] = bg[2:0];
    p1 = '0;
    p1[11:0] = row[15:4];
    return {p1, p0};
  endfunction

  function automatic logic [27:0] encode_column(int bg, int ba, int column, bit write);
    logic [13:0] p0;
    logic [13:0] p1;
    p0 = '0;
    p0[4:0] = write ? 5'b01101 : 5'b11101;
    p0[5] = 1'b1;
    p0[7:6] = ba[1:0];
    p0[10:8] = bg[2:0];
    p1 = '0;
    p1[8:0] = 9'(column >> 2);
    p1[10:9] = 2'b11;
    return {p1, p0};
  endfunction

  function automatic logic [27:0] encode_simple(logic [4:0] code, int bank);
    logic [13:0] p0;
    p0 = '0;
    p0[4:0] = code;
    if (code == 5'b11011) p0[10:6] = bank[4:0];
    return {14'($urandom()), p0};
  endfunction

  // Idle subchannel: deselect with random CA, which the pass-through must carry too.
  function automatic void idle_pins(ref command_pins_t pins, input int sub);
    pins.address[2*sub] = 14'($urandom());
    pins.address[2*sub+1] = 14'($urandom());
    pins.cs_n[2*sub +: 2] = 2'b11;
  endfunction

  function automatic void command_pins(ref command_pins_t pins, input int sub, input logic [27:0] ca);
    pins.address[2*sub] = ca[13:0];
    pins.address[2*sub+1] = ca[27:14];
    pins.cs_n[2*sub +: 2] = 2'b10;
  endfunction

  function automatic bit bank_settled(int sub);
    return bank_state[sub] == BANK_IDLE && cycle - pre_cycle[sub] >= t_rp + 1;
  endfunction

  function automatic bit reads_returned();
    if (tight_grant) return cycle - last_read_any >= t_rl + 7;
    return cycle - last_read_any > t_rl + 8;
  endfunction

  // OWN TRAFFIC
  // One bank at a time on each subchannel, so tRRD, tFAW and tCCD hold by construction.
  function automatic void traffic_step(ref command_pins_t pins, input int sub, input bit may_start);
    case (bank_state[sub])
      BANK_IDLE: begin
        if (may_start && cycle - pre_cycle[sub] > t_rp + 1 && cycle - ref_cycle > t_rfc + 1 && $urandom_range(3) == 0) begin
          bank[sub] = $urandom_range(31);
          command_pins(pins, sub, encode_act(bank[sub] >> 2, bank[sub] & 3, $urandom_range(16'hFFFF)));
          bank_state[sub] = BANK_ACTIVE;
          act_cycle[sub] = cycle;
          bursts_left[sub] = $urandom_range(1, 4);
        end
      end
      BANK_ACTIVE: begin
        if (bursts_left[sub] > 0) begin
          if (cycle - act_cycle[sub] > t_rcd && cycle - column_cycle[sub] > t_ccd_l + 1 && $urandom_range(1) == 0) begin
            bit write;
            write = $urandom_range(3) == 0;
            command_pins(pins, sub, encode_column(bank[sub] >> 2, bank[sub] & 3, 16 * $urandom_range(63), write));
            column_cycle[sub] = cycle;
            if (write) begin
              write_cycle[sub] = cycle;
              write_pending[sub] = 3;
            end else begin
              read_cycle[sub] = cycle;
              last_read_any = cycle;
            end
            bursts_left[sub]--;
          end
        end else if (cycle - act_cycle[sub] > t_ras + 1 && cycle - read_cycle[sub] > t_rtp + 1 && cycle - write_cycle[sub] > t_wr + 1) begin
          command_pins(pins, sub, encode_simple(5'b11011, bank[sub]));
          bank_state[sub] = BANK_IDLE;
          pre_cycle[sub] = cycle;
        end
      end
      default: ;
    endcase
  endfunction

  // PASS-THROUGH CHECKS
  // A controller input driven after edge k reaches the PHY at edge k + 2, and a
  // PHY output launched at edge k is seen at mc_dfi_rddata at edge k + 2.
  function automatic void collect_phy_entries(realtime now);
    while (pin_log.size() > 0 && pin_log[0].at < now - period / 4.0) begin
      pin_entry_t entry;
      bit placed;
      entry = pin_log.pop_front();
      placed = 1'b0;
      for (longint c = cycle - 1; c >= cycle - 4 && c >= 0; c--) begin
        if (edge_time.exists(c) && edge_time[c] - entry.at < period / 4.0 && entry.at - edge_time[c] < period / 4.0) begin
          phy_entries[c] = entry;
          placed = 1'b1;
        end
      end
      if (!placed && check_outputs) tb_ref_pkg::fail($sformatf("%s: PHY edge at %0t matches no ctrl_clk edge", where(), entry.at));
    end
  endfunction

  function automatic string pins_text(command_pins_t pins);
    return $sformatf("cs_n %b CA a %h/%h b %h/%h wrdata_en %b reset_n %b", pins.cs_n, pins.address[0], pins.address[1],
                     pins.address[2], pins.address[3], pins.wrdata_en, pins.reset_n);
  endfunction

  function automatic void check_commands();
    longint sample;
    longint drive;
    sample = cycle - 1;
    drive = cycle - 3;
    if (!check_outputs || !phy_entries.exists(sample) || !drives.exists(drive)) return;
    // in test mode the PHY model itself checks that chip select stays high
    if (tb_phy_pkg::shift_mode) return;
    if (drives[drive].in_reset) begin
      if (phy_entries[sample].sampled.cs_n !== 4'b1111 || phy_entries[sample].sampled.wrdata_en !== 4'b0000) begin
        tb_ref_pkg::fail($sformatf("%s: PHY command pins not deselected during mc_rst_n: %s", where(), pins_text(phy_entries[sample].sampled)));
      end
    end else if (drives[drive].owner) begin
      passthrough_commands++;
      if (phy_entries[sample].sampled !== drives[drive].pins) begin
        tb_ref_pkg::fail($sformatf("%s: pass-through to the PHY is not one cycle\n    driven  %s\n    at PHY  %s", where(),
                                   pins_text(drives[drive].pins), pins_text(phy_entries[sample].sampled)));
      end
    end else if (phy_entries[sample].sampled.wrdata_en !== 4'b0000) begin
      tb_ref_pkg::fail($sformatf("%s: wrdata_en %b at the PHY from a drive made while the engine owned the DFI", where(),
                                 phy_entries[sample].sampled.wrdata_en));
    end
  endfunction

  function automatic void check_returns(logic [3:0][79:0] rddata, logic [3:0] valid, logic req);
    longint launch;
    logic [3:0] want_valid;
    return_pins_t launched;
    launch = cycle - 2;
    if (!check_outputs || tb_phy_pkg::shift_mode || !drives.exists(launch) || !phy_entries.exists(launch)) return;
    launched = phy_entries[launch].launched;
    if (drives[launch].in_reset) begin
      if (valid !== 4'b0000) tb_ref_pkg::fail($sformatf("%s: mc_dfi_rddata_valid %b during mc_rst_n", where(), valid));
      if (req !== 1'b0) tb_ref_pkg::fail($sformatf("%s: mc_scan_req high during mc_rst_n", where()));
      return;
    end
    want_valid = launched.rddata_valid & {{2{launched.controller_read[1]}}, {2{launched.controller_read[0]}}};
    if (valid !== want_valid) begin
      tb_ref_pkg::fail($sformatf("%s: mc_dfi_rddata_valid %b, expected %b one cycle after the PHY's %b", where(), valid,
                                 want_valid, launched.rddata_valid));
    end
    if (drives[launch].owner && controller_owns) begin
      if (want_valid != 4'b0000) passthrough_returns++;
      if (rddata !== launched.rddata) begin
        tb_ref_pkg::fail($sformatf("%s: mc_dfi_rddata differs from the PHY's output one cycle earlier\n    got      %h\n    expected %h",
                                   where(), rddata, launched.rddata));
      end
    end
  endfunction

  // The engine waits T_RP after its last PRE and T_RL + 6 after its last RD
  // before it drops mc_scan_req, counted from command launch to request launch.
  function automatic void check_release();
    longint precharge;
    longint read;
    precharge = last_precharge_cycle[0] > last_precharge_cycle[1] ? last_precharge_cycle[0] : last_precharge_cycle[1];
    read = last_read_cycle[0] > last_read_cycle[1] ? last_read_cycle[0] : last_read_cycle[1];
    if (cycle - precharge < t_rp) tb_ref_pkg::fail($sformatf("%s: mc_scan_req fell %0d cycles after the last PRE", where(), cycle - precharge));
    if (cycle - read < t_rl + 6) tb_ref_pkg::fail($sformatf("%s: mc_scan_req fell %0d cycles after the last RD", where(), cycle - read));
    if (state == TAKING_BACK && cycle == takeback_cycle + 1) collisions++;
  endfunction

  // CONTROLLER CYCLE
  always @(posedge ctrl_clk) begin
    command_pins_t pins;
    logic req;
    logic [3:0][79:0] rddata;
    logic [3:0] valid;
    realtime now;
    bit may_start;

    now = $realtime;
    if (edge_time.exists(cycle)) period = now - edge_time[cycle];
    cycle = cycle + 1;
    bench_cycle = cycle;
    driving_reset = 1'b0;
    edge_time[cycle] = now;
    // In shift, and until the resets after it have acted, the request can
    // carry chain data, so the controller keeps the DFI.
    req = (tb_phy_pkg::shift_mode || !check_outputs) ? 1'b0 : mc_scan_req;
    rddata = {mc_dfi_rddata_b_p1, mc_dfi_rddata_b_p0, mc_dfi_rddata_a_p1, mc_dfi_rddata_a_p0};
    valid = {mc_dfi_rddata_valid_b_p1, mc_dfi_rddata_valid_b_p0, mc_dfi_rddata_valid_a_p1, mc_dfi_rddata_valid_a_p0};

    collect_phy_entries(now);
    check_commands();
    check_returns(rddata, valid, req);

    if (check_outputs && !reset_active && $isunknown(req)) tb_ref_pkg::fail($sformatf("%s: mc_scan_req unknown", where()));
    if (check_outputs && !reset_active && req === 1'b1 && !request_seen) begin
      if (gnt_prev2) tb_ref_pkg::fail($sformatf("%s: mc_scan_req raised before mc_scan_gnt fell", where()));
    end
    if (request_seen && req === 1'b0) begin
      release_cycle = cycle;
      if (!controller_owns && !reset_active) check_release();
    end
    request_seen = req === 1'b1;
    if (check_outputs && (tb_phy_pkg::cycle > cycle || tb_phy_pkg::cycle < cycle - 1)) begin
      tb_ref_pkg::fail($sformatf("%s: the PHY counts %0d dfi_clk edges, the bench %0d ctrl_clk edges", where(), tb_phy_pkg::cycle, cycle));
    end

    // owner cycles of the engine for the throughput figure
    if (((state == GRANTED && cycle > grant_cycle + 1) || state == TAKING_BACK) && req === 1'b1 && count_owner && first_engine_act >= 0) begin
      owner_cycles++;
    end
    if (last_engine_return >= 0 && tb_phy_pkg::cycle - last_engine_return <= 6) owner_cycles_to_return = owner_cycles;

    for (int s = 0; s < 4; s++) pins.address[s] = '0;
    pins.cs_n = 4'b1111;
    pins.wrdata = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                   $urandom(), $urandom()};
    pins.wrdata_en = 4'b0000;
    pins.reset_n = 1'b1;
    idle_pins(pins, 0);
    idle_pins(pins, 1);

    // CONTROLLER RESET
    if (reset_cycles > 0 && reset_left == 0 && (!reset_after_write || wrote_last)) begin
      reset_left = reset_cycles;
      reset_cycles = 0;
      if (reset_after_write) resets_after_write++;
    end
    if (reset_left > 0) begin
      reset_left--;
      reset_active = 1'b1;
      restart();
      // the pass-through must hold these off the PHY
      command_pins(pins, 0, encode_column($urandom_range(7), $urandom_range(3), 0, 1'b1));
      command_pins(pins, 1, encode_column($urandom_range(7), $urandom_range(3), 0, 1'b1));
      pins.wrdata_en = 4'b1111;
      driving_reset = 1'b1;
      mc_rst_n <= 1'b0;
    end else begin
      mc_rst_n <= 1'b1;
      reset_active = 1'b0;

      // OWNERSHIP HANDSHAKE
      case (state)
        OWN: begin
          if (req === 1'b1 && grant_enable) begin
            state = WIND_DOWN;
            if (refresh_before_grant) refresh_pending = 1'b1;
          end
        end
        WIND_DOWN: begin
          if (req !== 1'b1) begin
            state = OWN;
          end else if (!refresh_pending && !precharge_after_reset && bank_state[0] == BANK_IDLE && bank_state[1] == BANK_IDLE
                       && reads_returned() && write_pending[0] == 0 && write_pending[1] == 0) begin
            if (grant_policy == GRANT_AT_ONCE || (bank_settled(0) && bank_settled(1) && cycle - ref_cycle > t_rfc + 1)) begin
              state = GRANTED;
              controller_owns = 1'b0;
              gnt_driven = 1'b1;
              grant_cycle = cycle;
              grants++;
              // a RD driven after edge c returns its last word to the controller at edge c + T_RL + 7
              if (cycle - last_read_any == t_rl + 7) tight_grants++;
              if (cycle - ref_cycle == 1) refresh_grants++;
            end
          end
        end
        GRANTED: begin
          if (cycle == grant_cycle + 2) tb_phy_pkg::mc_owner = 1'b0;
          if (req !== 1'b1) begin
            state = OWN;
            releases++;
          end else if (takeback || cycle == takeback_at || (refresh_enable && refresh_due())) begin
            takeback = 1'b0;
            state = TAKING_BACK;
            gnt_driven = 1'b0;
            takeback_cycle = cycle;
            takebacks++;
          end
        end
        TAKING_BACK: begin
          if (req !== 1'b1) begin
            state = OWN;
            if (refresh_on_takeback || (refresh_enable && refresh_due())) refresh_pending = 1'b1;
          end
        end
        default: state = OWN;
      endcase
      if (state == OWN && !controller_owns) begin
        controller_owns = 1'b1;
        gnt_driven = 1'b0;
        tb_phy_pkg::mc_owner = 1'b1;
      end
      if (takeback && state != GRANTED) takeback = 1'b0;
      if (refresh_enable && refresh_due() && controller_owns) refresh_pending = 1'b1;

      // OWN COMMANDS
      if (controller_owns) begin
        may_start = traffic && state == OWN && !refresh_pending && !precharge_after_reset;
        if (precharge_after_reset) begin
          // the engine or this controller may have left banks open
          command_pins(pins, 0, encode_simple(5'b01011, 0));
          command_pins(pins, 1, encode_simple(5'b01011, 0));
          pre_cycle[0] = cycle;
          pre_cycle[1] = cycle;
          precharge_after_reset = 1'b0;
        end else if (refresh_pending && bank_state[0] == BANK_IDLE && bank_state[1] == BANK_IDLE) begin
          if (cycle - pre_cycle[0] > t_rp && cycle - pre_cycle[1] > t_rp && cycle - ref_cycle > t_rfc + 1 && write_pending[0] == 0
              && write_pending[1] == 0) begin
            command_pins(pins, 0, encode_simple(5'b10011, 0));
            command_pins(pins, 1, encode_simple(5'b10011, 0));
            ref_cycle = cycle;
            refresh_base = cycle;
            refresh_pending = 1'b0;
            controller_refreshes++;
          end
        end else begin
          traffic_step(pins, 0, may_start);
          traffic_step(pins, 1, may_start);
        end
        for (int s = 0; s < 2; s++) begin
          if (write_pending[s] > 0) begin
            write_pending[s]--;
            if (write_pending[s] == 0) pins.wrdata_en[2*s +: 2] = 2'b11;
          end
        end
        if (traffic && $urandom_range(63) == 0) pins.reset_n = 1'b0;
      end else if (garbage && state == GRANTED && cycle >= grant_cycle + 2 && engine_reads_expected - engine_reads > 2) begin
        // The pass-through must drop these while the engine owns the DFI. They stop
        // while a release may come, because the cycle of the release is the controller's.
        for (int s = 0; s < 2; s++) begin
          if ($urandom_range(1) == 0) command_pins(pins, s, encode_column($urandom_range(7), $urandom_range(3), 16 * $urandom_range(63), 1'b1));
        end
        pins.wrdata_en = 4'b1111;
      end
    end

    if (tb_phy_pkg::shift_mode && pins.cs_n != 4'b1111) shift_commands++;

    // DRIVE
    mc_scan_gnt <= gnt_driven;
    mc_dfi_address_a_p0 <= pins.address[0];
    mc_dfi_address_a_p1 <= pins.address[1];
    mc_dfi_address_b_p0 <= pins.address[2];
    mc_dfi_address_b_p1 <= pins.address[3];
    mc_dfi_cs_n_a_p0 <= pins.cs_n[0];
    mc_dfi_cs_n_a_p1 <= pins.cs_n[1];
    mc_dfi_cs_n_b_p0 <= pins.cs_n[2];
    mc_dfi_cs_n_b_p1 <= pins.cs_n[3];
    mc_dfi_wrdata_a_p0 <= pins.wrdata[0];
    mc_dfi_wrdata_a_p1 <= pins.wrdata[1];
    mc_dfi_wrdata_b_p0 <= pins.wrdata[2];
    mc_dfi_wrdata_b_p1 <= pins.wrdata[3];
    mc_dfi_wrdata_en_a_p0 <= pins.wrdata_en[0];
    mc_dfi_wrdata_en_a_p1 <= pins.wrdata_en[1];
    mc_dfi_wrdata_en_b_p0 <= pins.wrdata_en[2];
    mc_dfi_wrdata_en_b_p1 <= pins.wrdata_en[3];
    mc_dfi_reset_n <= pins.reset_n;

    drives[cycle] = '{at: now, pins: pins, owner: controller_owns, in_reset: driving_reset, gnt: gnt_driven};
    wrote_last = pins.wrdata_en != 4'b0000 && controller_owns && !driving_reset;
    gnt_prev2 = gnt_prev;
    gnt_prev = gnt_driven;
    if (drives.exists(cycle - 8)) drives.delete(cycle - 8);
    if (phy_entries.exists(cycle - 8)) phy_entries.delete(cycle - 8);
    if (edge_time.exists(cycle - 8)) edge_time.delete(cycle - 8);
  end

  // RESET AFTER AN ENGINE RD, OR AT A PHY CYCLE
  // Runs at the falling edge after each rising one, once the PHY model has
  // taken that edge's RD, so that mc_rst_n can be sampled low as early as the
  // edge after the RD. The falling edge is a time step that the simulator
  // spends anyway, where a short delay would add one.
  always @(posedge ctrl_clk) begin
    if (read_reset_target >= 0 || cycle_reset_at >= 0) @(negedge ctrl_clk);
    if (read_reset_target >= 0 && engine_reads >= read_reset_target && reset_left == 0) begin
      if (read_reset_cycle < 0) read_reset_cycle = tb_phy_pkg::cycle;
      if (tb_phy_pkg::cycle - read_reset_cycle + 1 >= read_reset_delay) begin
        read_reset_target = -1;
        read_resets++;
        engine_reads_expected = engine_reads;
        reset_left = read_reset_length - 1;
        reset_active = 1'b1;
        mc_rst_n = 1'b0;
      end
    end
    if (cycle_reset_at >= 0 && tb_phy_pkg::cycle >= cycle_reset_at && reset_left == 0) begin
      cycle_reset_at = -1;
      engine_reads_expected = engine_reads;
      reset_left = 71;
      reset_active = 1'b1;
      mc_rst_n = 1'b0;
    end
  end

endmodule
