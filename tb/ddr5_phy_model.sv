// Simulation model of the DDR5 PHY macro and the two DRAM subchannels behind it.
module ddr5_phy (
  input  wire        ck_ref,
  input  wire        dfi_clk,
  input  wire [13:0] dfi_address_a_p0,
  input  wire [13:0] dfi_address_a_p1,
  input  wire [13:0] dfi_address_b_p0,
  input  wire [13:0] dfi_address_b_p1,
  input  wire        dfi_cs_n_a_p0,
  input  wire        dfi_cs_n_a_p1,
  input  wire        dfi_cs_n_b_p0,
  input  wire        dfi_cs_n_b_p1,
  input  wire [79:0] dfi_wrdata_a_p0,
  input  wire [79:0] dfi_wrdata_a_p1,
  input  wire [79:0] dfi_wrdata_b_p0,
  input  wire [79:0] dfi_wrdata_b_p1,
  input  wire        dfi_wrdata_en_a_p0,
  input  wire        dfi_wrdata_en_a_p1,
  input  wire        dfi_wrdata_en_b_p0,
  input  wire        dfi_wrdata_en_b_p1,
  input  wire        dfi_reset_n,
  output logic       clk_core,
  output logic [79:0] dfi_rddata_a_p0,
  output logic [79:0] dfi_rddata_a_p1,
  output logic [79:0] dfi_rddata_b_p0,
  output logic [79:0] dfi_rddata_b_p1,
  output logic       dfi_rddata_valid_a_p0,
  output logic       dfi_rddata_valid_a_p1,
  output logic       dfi_rddata_valid_b_p0,
  output logic       dfi_rddata_valid_b_p1,
  input  wire        VDD,
  input  wire        VSS
);

  import tb_phy_pkg::*;

  localparam longint NEVER = -64'sd1000000;

  typedef struct {
    longint due;
    int     bg;
    int     ba;
    int     row;
    int     word;
    bit     controller;
  } return_t;

  // BANK STATE, PER SUBCHANNEL
  bit          is_open  [2][32];
  bit          engine_row [2][32];
  int          open_row [2][32];
  logic [63:0] bursts   [2][32];
  longint      act_at   [2][32];
  longint      pre_at   [2][32];
  longint      read_at  [2][32];
  longint      write_at [2][32];
  longint      act_bg_at [2][8];
  longint      col_bg_at [2][8];
  longint      act_any_at [2];
  longint      col_any_at [2];
  longint      ref_at [2];
  longint      faw [2][4];
  longint      return_busy_until [2];
  return_t     returns [2][$];
  longint      now;

  // CORE CLOCK
  initial clk_core = 1'b0;

  always @(posedge ck_ref) begin
    clk_core <= ~clk_core;
  end

  initial begin
    dfi_rddata_valid_a_p0 = 1'b0;
    dfi_rddata_valid_a_p1 = 1'b0;
    dfi_rddata_valid_b_p0 = 1'b0;
    dfi_rddata_valid_b_p1 = 1'b0;
    now = 0;
    clear_state();
  end

  function automatic void clear_state();
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 32; b++) begin
        is_open[s][b] = 1'b0;
        open_row[s][b] = 0;
        bursts[s][b] = '0;
        act_at[s][b] = NEVER;
        pre_at[s][b] = NEVER;
        read_at[s][b] = NEVER;
        write_at[s][b] = NEVER;
      end
      for (int g = 0; g < 8; g++) begin
        act_bg_at[s][g] = NEVER;
        col_bg_at[s][g] = NEVER;
      end
      for (int f = 0; f < 4; f++) faw[s][f] = NEVER;
      act_any_at[s] = NEVER;
      col_any_at[s] = NEVER;
      ref_at[s] = NEVER;
      return_busy_until[s] = NEVER;
      returns[s].delete();
      open_banks[s] = 0;
    end
  endfunction

  function automatic string where(int sub);
    return $sformatf("subchannel %s cycle %0d (%0t)", sub ? "b" : "a", now, $realtime);
  endfunction

  function automatic void close_bank(int sub, int bank);
    if (whole_rows && engine_row[sub][bank] && bursts[sub][bank] != '0 && bursts[sub][bank] != '1) begin
      violation($sformatf("%s: bank %0d row %0h closed after %0d of 64 bursts", where(sub), bank,
                          open_row[sub][bank], $countones(bursts[sub][bank])));
    end
    if (now - act_at[sub][bank] < t_ras) violation($sformatf("%s: tRAS, PRE of bank %0d", where(sub), bank));
    if (now - read_at[sub][bank] < t_rtp) violation($sformatf("%s: tRTP, PRE of bank %0d", where(sub), bank));
    if (now - write_at[sub][bank] < t_wr) violation($sformatf("%s: tWR, PRE of bank %0d", where(sub), bank));
    is_open[sub][bank] = 1'b0;
    bursts[sub][bank] = '0;
    open_banks[sub]--;
  endfunction

  function automatic void activate(int sub, int bg, int ba, int row);
    int bank;
    bank = 4 * bg + ba;
    if (is_open[sub][bank]) violation($sformatf("%s: ACT to open bank %0d", where(sub), bank));
    if (now - pre_at[sub][bank] < t_rp) violation($sformatf("%s: tRP, ACT of bank %0d", where(sub), bank));
    if (now - act_at[sub][bank] < t_rc) violation($sformatf("%s: tRC, ACT of bank %0d", where(sub), bank));
    if (now - act_bg_at[sub][bg] < t_rrd_l) violation($sformatf("%s: tRRD_L, ACT of bank %0d", where(sub), bank));
    if (now - act_any_at[sub] < t_rrd_s) violation($sformatf("%s: tRRD_S, ACT of bank %0d", where(sub), bank));
    if (now - faw[sub][3] < t_faw) violation($sformatf("%s: tFAW, ACT of bank %0d", where(sub), bank));
    if (now - ref_at[sub] < t_rfc) violation($sformatf("%s: tRFC, ACT of bank %0d", where(sub), bank));
    if (!is_open[sub][bank]) open_banks[sub]++;
    is_open[sub][bank] = 1'b1;
    open_row[sub][bank] = row;
    engine_row[sub][bank] = !mc_owner;
    bursts[sub][bank] = '0;
    act_at[sub][bank] = now;
    act_bg_at[sub][bg] = now;
    act_any_at[sub] = now;
    for (int f = 3; f > 0; f--) faw[sub][f] = faw[sub][f-1];
    faw[sub][0] = now;
    if (!mc_owner) begin
      engine_acts++;
      last_engine_act_cycle = now;
      engine_act_log.push_back({sub[0], bank[4:0], row[15:0]});
      engine_row_words[{sub[0], bank[4:0], row[15:0]}] = 0;
      engine_row_done.delete({sub[0], bank[4:0], row[15:0]});
      if (first_engine_act < 0) begin
        first_engine_act = now;
      end
    end
  endfunction

  function automatic void column_access(int sub, int bg, int ba, int column, bit write);
    int bank;
    int burst;
    bank = 4 * bg + ba;
    burst = column >> 4;
    if (!is_open[sub][bank]) begin
      violation($sformatf("%s: %s to closed bank %0d", where(sub), write ? "WR" : "RD", bank));
      return;
    end
    if (now - act_at[sub][bank] < t_rcd) violation($sformatf("%s: tRCD, bank %0d", where(sub), bank));
    if (now - col_bg_at[sub][bg] < t_ccd_l) violation($sformatf("%s: tCCD_L, bank %0d", where(sub), bank));
    if (now - col_any_at[sub] < t_ccd_s) violation($sformatf("%s: tCCD_S, bank %0d", where(sub), bank));
    col_bg_at[sub][bg] = now;
    col_any_at[sub] = now;
    if (write) begin
      if (!mc_owner) violation($sformatf("%s: WR to bank %0d while the engine owns the DFI", where(sub), bank));
      write_at[sub][bank] = now;
      controller_writes++;
      return;
    end
    if (whole_rows && engine_row[sub][bank] && bursts[sub][bank][burst]) begin
      violation($sformatf("%s: burst %0d of bank %0d row %0h read twice", where(sub), burst, bank, open_row[sub][bank]));
    end
    bursts[sub][bank][burst] = 1'b1;
    read_at[sub][bank] = now;
    last_read_cycle[sub] = now;
    if (mc_owner) controller_reads++;
    else engine_reads++;
    if (now + t_rl <= return_busy_until[sub]) violation($sformatf("%s: read data of two bursts overlap", where(sub)));
    return_busy_until[sub] = now + t_rl + 3;
    for (int j = 0; j < 4; j++) begin
      return_t entry;
      entry.due = now + t_rl + j;
      entry.bg = bg;
      entry.ba = ba;
      entry.row = open_row[sub][bank];
      entry.word = 4 * burst + j;
      entry.controller = mc_owner;
      returns[sub].push_back(entry);
    end
  endfunction

  function automatic void command(int sub, logic [13:0] ca0, logic [13:0] ca1, logic cs0, logic cs1);
    if ($isunknown({cs0, cs1})) begin
      violation($sformatf("%s: chip select unknown", where(sub)));
      return;
    end
    if (!cs1) violation($sformatf("%s: chip select low in phase 1", where(sub)));
    if (cs0) return;
    if ($isunknown(ca0) || $isunknown(ca1)) begin
      violation($sformatf("%s: CA unknown with chip select low", where(sub)));
      return;
    end
    if (ca0[1:0] == 2'b00) begin
      if (ca0[13:11] != 3'b000 || ca1[13:12] != 2'b00) violation($sformatf("%s: ACT with reserved CA bits set", where(sub)));
      activate(sub, ca0[10:8], ca0[7:6], {ca1[11:0], ca0[5:2]});
    end else if (ca0[4:0] == 5'b11101 || ca0[4:0] == 5'b01101) begin
      if (!ca0[5] || ca0[13:11] != 3'b000 || ca1[10:9] != 2'b11 || ca1[13:11] != 3'b000 || ca1[1:0] != 2'b00) begin
        violation($sformatf("%s: RD or WR with a bad CA %h %h", where(sub), ca0, ca1));
      end
      column_access(sub, ca0[10:8], ca0[7:6], {ca1[8:0], 2'b00}, !ca0[4]);
    end else if (ca0[4:0] == 5'b11011) begin
      if (ca0[5] || ca0[13:11] != 3'b000) violation($sformatf("%s: PREpb with a bad CA %h", where(sub), ca0));
      if (is_open[sub][ca0[10:6]]) close_bank(sub, ca0[10:6]);
      pre_at[sub][ca0[10:6]] = now;
      last_precharge_cycle[sub] = now;
    end else if (ca0[4:0] == 5'b01011) begin
      if (ca0[13:5] != '0) violation($sformatf("%s: PREab with a bad CA %h", where(sub), ca0));
      for (int b = 0; b < 32; b++) begin
        if (is_open[sub][b]) close_bank(sub, b);
        pre_at[sub][b] = now;
      end
      all_bank_precharges[sub]++;
      last_precharge_cycle[sub] = now;
    end else if (ca0[4:0] == 5'b10011) begin
      if (ca0[13:5] != '0) violation($sformatf("%s: REFab with a bad CA %h", where(sub), ca0));
      for (int b = 0; b < 32; b++) begin
        if (is_open[sub][b]) violation($sformatf("%s: REFab with bank %0d open", where(sub), b));
        if (now - pre_at[sub][b] < t_rp) violation($sformatf("%s: tRP, REFab after PRE of bank %0d", where(sub), b));
      end
      if (now - ref_at[sub] < t_rfc) violation($sformatf("%s: tRFC, REFab", where(sub)));
      ref_at[sub] = now;
      refreshes[sub]++;
    end else begin
      violation($sformatf("%s: illegal command, CA %h %h", where(sub), ca0, ca1));
    end
  endfunction

  function automatic logic [79:0] garbage();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // Two 80-bit phases of one row word as the DRAM returns it.
  function automatic logic [159:0] word_pins(int sub, return_t entry);
    logic [159:0] pins;
    for (int beat = 0; beat < 4; beat++) begin
      pins[40*beat +: 40] = code_word(sub, entry.bg, entry.ba, entry.row, 4 * entry.word + beat);
    end
    return pins;
  endfunction

  // ECC events of one launched engine word, for the counter checks
  function automatic void count_errors(logic [159:0] pins);
    for (int beat = 0; beat < 4; beat++) begin
      logic [31:0] data;
      int status;
      ecc_decode(pins[40*beat +: 40], data, status);
      if (status == ECC_CORRECTED) corrected_log[now] = (corrected_log.exists(now) ? corrected_log[now] : 0) + 1;
      if (status == ECC_UNCORRECTABLE) uncorrectable_log[now] = (uncorrectable_log.exists(now) ? uncorrectable_log[now] : 0) + 1;
    end
  endfunction

  // SAMPLE AND LAUNCH
  always @(posedge dfi_clk) begin
    command_pins_t sampled;
    return_pins_t  launched;
    pin_entry_t    entry;
    now = now + 1;
    cycle = now;
    sampled.address = {dfi_address_b_p1, dfi_address_b_p0, dfi_address_a_p1, dfi_address_a_p0};
    sampled.cs_n = {dfi_cs_n_b_p1, dfi_cs_n_b_p0, dfi_cs_n_a_p1, dfi_cs_n_a_p0};
    sampled.wrdata = {dfi_wrdata_b_p1, dfi_wrdata_b_p0, dfi_wrdata_a_p1, dfi_wrdata_a_p0};
    sampled.wrdata_en = {dfi_wrdata_en_b_p1, dfi_wrdata_en_b_p0, dfi_wrdata_en_a_p1, dfi_wrdata_en_a_p0};
    sampled.reset_n = dfi_reset_n;

    if (!checks_on) begin
      clear_state();
    end else if (shift_mode) begin
      if (sampled.cs_n !== 4'b1111 || sampled.wrdata_en !== 4'b0000 || sampled.reset_n !== 1'b1) begin
        violation($sformatf("cycle %0d (%0t): chip select %b, write data enable %b, DRAM reset %b at the PHY in test mode", now,
                            $realtime, sampled.cs_n, sampled.wrdata_en, sampled.reset_n));
      end
    end else begin
      command(0, dfi_address_a_p0, dfi_address_a_p1, dfi_cs_n_a_p0, dfi_cs_n_a_p1);
      command(1, dfi_address_b_p0, dfi_address_b_p1, dfi_cs_n_b_p0, dfi_cs_n_b_p1);
    end

    launched.controller_read = '0;
    for (int s = 0; s < 2; s++) begin
      logic [159:0] pins;
      pins = {garbage(), garbage()};
      launched.rddata_valid[2*s +: 2] = 2'b00;
      while (returns[s].size() > 0 && returns[s][0].due < now) void'(returns[s].pop_front());
      if (returns[s].size() > 0 && returns[s][0].due == now) begin
        return_t head;
        head = returns[s].pop_front();
        pins = word_pins(s, head);
        launched.rddata_valid[2*s +: 2] = 2'b11;
        launched.controller_read[s] = head.controller;
        if (!head.controller) begin
          engine_words[s]++;
          begin
            int unsigned place;
            place = {s[0], 3'(head.bg), 2'(head.ba), 16'(head.row)};
            if (engine_row_words.exists(place)) begin
              engine_row_words[place]++;
              if (engine_row_words[place] == 256) engine_row_done[place] = now;
            end
          end
          last_engine_return = now;
          if (error_mask.size() > 0) count_errors(pins);
        end
      end
      launched.rddata[2*s] = pins[79:0];
      launched.rddata[2*s+1] = pins[159:80];
    end

    dfi_rddata_a_p0 <= launched.rddata[0];
    dfi_rddata_a_p1 <= launched.rddata[1];
    dfi_rddata_b_p0 <= launched.rddata[2];
    dfi_rddata_b_p1 <= launched.rddata[3];
    dfi_rddata_valid_a_p0 <= launched.rddata_valid[0];
    dfi_rddata_valid_a_p1 <= launched.rddata_valid[1];
    dfi_rddata_valid_b_p0 <= launched.rddata_valid[2];
    dfi_rddata_valid_b_p1 <= launched.rddata_valid[3];

    if (log_pins) begin
      entry.at = $realtime;
      entry.sampled = sampled;
      entry.launched = launched;
      pin_log.push_back(entry);
      if (pin_log.size() > 64) void'(pin_log.pop_front());
    end
  end

endmodule
