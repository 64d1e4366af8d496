// Compaction of passing records into result words, and the partition's result output.
module sfe_compact
  import sfe_part_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  // S7 from the terms
  input  logic                    in_valid,
  input  logic [1:0]              in_kind,
  input  logic                    in_buf,
  input  logic                    in_decide,        // the record open before this pass ends in it
  input  logic                    in_decide_pass,   // and passes
  input  logic [3:0]              in_open_lane,     // first lane of a record still open at the end
  input  logic [LANES-1:0]        in_active,
  input  logic [LANES-1:0]        in_first,
  input  logic [LANES-1:0]        in_done,          // active and the record's last lane
  input  logic [LANES-1:0]        in_closed,        // active and its record ends in the pass
  input  logic [LANES-1:0]        in_pass,
  input  logic [LANES-1:0]        in_proj,
  input  logic [LANES-1:0][6:0]   in_length,
  input  logic [LANES-1:0][63:0]  in_field,

  // S2 to S7 keep their values
  output logic                    hold,
  output logic [1:0]              row_free,

  // result overflow memory
  output logic                    result_ce,
  output logic                    result_we,
  output logic [7:0]              result_addr,
  output logic [127:0]            result_wdata,
  input  logic [127:0]            result_rdata,

  output logic                    out_valid,
  output logic                    out_last,
  output logic [127:0]            out_data,
  input  logic                    out_ready
);

  localparam int LEVELS    = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DEPTH     = RESULT_DEPTH;
  localparam int CREDITS   = RESULT_DEPTH - 1;
  localparam int GROUP     = (LANES > 12) ? 4 : 3;   // lanes summed together in S7
  localparam int GROUPS    = (LANES + GROUP - 1) / GROUP;
  localparam int ENTRIES   = 15;                     // lanes of a record ahead of its deciding pass
  localparam int ROWS      = (ENTRIES + LANES - 1) / LANES;
  localparam int ROW_BITS  = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int SPAN      = $clog2(128 + 65 * LANES + 1);   // offsets of a pass led by a full prefix

  logic                   s8_valid;
  logic [1:0]             s8_kind;
  logic                   s8_buf;
  logic [4:0]             s8_records;
  logic [4:0]             s8_passed;
  logic [LANES-1:0][SPAN-1:0] s8_offset;
  logic [SPAN-1:0]        s8_total;
  logic [LANES-1:0]       s8_first;
  logic [LANES-1:0]       s8_pass_bit;
  logic [LANES-1:0]       s8_kept;
  logic [LANES-1:0][63:0] s8_field;
  logic [LANES-1:0]       s8_open;          // the lane's record is still open
  logic [LANES-1:0][7:0]  s8_open_offset;   // in the prefix, 128 when past its end
  logic                   s8_prefix;        // the open record's prefix leads the pass
  logic                   s8_decide;
  logic                   s8_over;    // bits are left after the current sub-pass
  logic                   s8_sub;     // a sub-pass after the first
  logic [SPAN-1:0]        s8_taken;   // bits of the pass already sent
  logic                   s8_busy;    // S8 keeps its token
  logic                   credit_ok;

  // S7 HOLD
  // A record that passes with more than 128 stored bits, its pass bit
  // included, sends the store's rows to S8 while its deciding pass waits in
  // S7. A shorter one has its prefix lead the deciding pass, and the rows
  // are not sent. The hold and the row select are formed from registers
  // alone, since the hold reaches every stage back to S2 and the row select
  // enters S7's sums.
  logic                   is_pass7;
  logic                   row_select;     // S7's sums take a row of the store
  logic                   drain;
  logic                   lead;           // lane 0 carries the decided record's pass bit
  logic [3:0]             entry_count;
  logic                   entry_fields;   // a stored lane is projected
  logic [ROW_BITS-1:0]    drain_row;
  logic                   drain_done;     // the last row has entered S8
  logic [7:0]             prefix_fill;    // bits in the open record's prefix
  logic                   prefix_over;    // its stored bits passed 128
  logic                   prefix_lead;    // the prefix leads the deciding pass

  assign is_pass7    = in_valid && in_kind == TOKEN_PASS;
  assign s8_busy     = s8_valid && (!credit_ok || (s8_kind == TOKEN_PASS && s8_over));
  assign prefix_lead = in_decide_pass && entry_fields && !prefix_over;
  assign row_select  = in_decide_pass && entry_fields && prefix_over && !drain_done;
  assign drain       = in_valid && row_select;
  assign hold        = s8_busy || drain;
  assign lead        = in_valid && in_decide && !(in_decide_pass && entry_fields);

  // OPEN RECORD STORE
  // Entry e lies in bank e % LANES of row e / LANES. The open lanes reach the
  // banks through one rotator, so every entry of a bank has the same source.
  // A write loads every entry from the base on for one row's width, and those
  // past the new count stay stale.
  logic [LANES-1:0]                  open_mask;
  logic [3:0]                        open_count;
  logic [3:0]                        entry_base;
  logic [LEVELS-1:0]                 rotation;
  logic [LEVELS:0][LANES-1:0][70:0]  rotate;       // {kept length, field}
  logic                              entry_write;
  logic [ROWS-1:0][LANES-1:0][70:0]  entry_data;   // {kept length, field}

  // bank b takes lane (b + rotation) % LANES
  function automatic logic [LEVELS-1:0] lane_rotation(input logic [3:0] lane, input logic [3:0] base);
    lane_rotation = '0;
    for (int l = 0; l <= LANES; l++) begin
      for (int e = 0; e < 16; e++) begin
        if (lane == 4'(l) && base == 4'(e)) begin
          lane_rotation = LEVELS'((l - e + 3 * LANES) % LANES);
        end
      end
    end
  endfunction

  assign entry_write = is_pass7 && !hold && |open_mask;
  assign entry_base  = in_decide ? 4'd0 : entry_count;
  assign rotation    = lane_rotation(in_open_lane, entry_base);

  always_comb begin
    open_count = '0;
    for (int p = 0; p < LANES; p++) begin
      open_mask[p] = in_active[p] && !in_closed[p];
      open_count   = open_count + 4'(open_mask[p]);
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_rotate_in
    assign rotate[0][p] = {in_length[p], in_proj[p] ? in_field[p] : 64'd0};
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_rotate
    for (genvar p = 0; p < LANES; p++) begin : g_bank
      assign rotate[k+1][p] = rotation[k] ? rotate[k][(p + (1 << k)) % LANES] : rotate[k][p];
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar b = 0; b < LANES; b++) begin : g_bank
      localparam int E = r * LANES + b;

      if (E < ENTRIES) begin : g_entry
        logic in_reach;
        logic write;

        if (E < LANES) begin : g_low
          assign in_reach = entry_base <= 4'(E);
        end else begin : g_high
          assign in_reach = entry_base <= 4'(E) && entry_base > 4'(E - LANES);
        end
        assign write = entry_write && in_reach;

        sfe_part_register #(.WIDTH(71)) u_entry (
          .clk     (clk),
          .rst_n   (rst_n),
          .scan_en (scan_en),
          .enable  (write),
          .d       (rotate[LEVELS][b]),
          .q       (entry_data[r][b])
        );
      end else begin : g_none
        assign entry_data[r][b] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count  <= '0;
      entry_fields <= 1'b0;
    end else if (in_valid && !hold && in_kind == TOKEN_HEAD) begin
      entry_count  <= '0;
      entry_fields <= 1'b0;
    end else if (is_pass7 && !hold) begin
      entry_count  <= entry_base + open_count;
      entry_fields <= (entry_fields && !in_decide) || |(open_mask & in_proj);
    end
  end

  // PREFIX OFFSETS
  // Open lanes are placed behind the bits that the record's earlier passes
  // left in the prefix, or from bit 0 for a record that opens in the pass
  // that decides the one before.
  logic [LANES-1:0][6:0]      open_length;
  logic [LANES-1:0][8:0]      open_local;
  logic [GROUPS-1:0][8:0]     open_group;
  logic [LANES-1:0][SPAN-1:0] open_offset;
  logic [SPAN-1:0]            open_base;
  logic [SPAN-1:0]            open_total;

  assign open_base = in_decide ? '0 : SPAN'(prefix_fill);

  always_comb begin
    open_group = '0;
    for (int p = 0; p < LANES; p++) begin
      open_length[p] = open_mask[p] ? in_length[p] : 7'd0;
      open_local[p]  = '0;
      for (int q = (p / GROUP) * GROUP; q < p; q++) begin
        open_local[p] = open_local[p] + 9'(open_length[q]);
      end
      open_group[p / GROUP] = open_group[p / GROUP] + 9'(open_length[p]);
    end
    for (int p = 0; p < LANES; p++) begin
      open_offset[p] = open_base + SPAN'(open_local[p]);
      for (int g = 0; g < p / GROUP; g++) begin
        open_offset[p] = open_offset[p] + SPAN'(open_group[g]);
      end
    end
    open_total = open_base;
    for (int g = 0; g < GROUPS; g++) begin
      open_total = open_total + SPAN'(open_group[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_fill <= '0;
      prefix_over <= 1'b0;
    end else if (in_valid && !hold && in_kind == TOKEN_HEAD) begin
      prefix_fill <= '0;
      prefix_over <= 1'b0;
    end else if (is_pass7 && !hold) begin
      prefix_fill <= 8'(open_total);
      prefix_over <= (prefix_over && !in_decide) || open_total > SPAN'(128);
    end
  end

  // STORE DRAIN
  logic                   drain_last;   // no entry lies past the row that S8 takes
  logic [LANES-1:0][6:0]  row_length;
  logic [LANES-1:0][63:0] row_field;
  logic [LANES-1:0]       row_kept;

  always_comb begin
    drain_last = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (drain_row == ROW_BITS'(r)) begin
        drain_last = {1'b0, entry_count} <= 5'((r + 1) * LANES);
      end
    end
    for (int b = 0; b < LANES; b++) begin
      row_kept[b]   = 1'b0;
      row_length[b] = '0;
      row_field[b]  = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (drain_row == ROW_BITS'(r)) begin
          row_kept[b]   = row_select && {1'b0, entry_count} > 5'(r * LANES + b);
          row_length[b] = row_kept[b] ? entry_data[r][b][70:64] : 7'd0;
          row_field[b]  = entry_data[r][b][63:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_row  <= '0;
      drain_done <= 1'b0;
    end else if (!s8_busy) begin
      drain_row  <= drain ? drain_row + ROW_BITS'(1) : '0;
      drain_done <= drain && drain_last;
    end
  end

  // S7 RECORD DECISIONS
  // Each lane learns the pass of its own record if that record ends in this
  // pass. Lanes of a record that stays open add nothing to the pass.
  logic [LEVELS-1:0][LANES-1:0] find_done;
  logic [LEVELS:0][LANES-1:0]   find_pass;
  logic [LANES-1:0][7:0]      length;
  logic [LANES-1:0]           pass_bit;
  logic [LANES-1:0]           field_kept;
  logic [LANES-1:0]           closed;         // the lane's record ends in this pass
  logic [LANES-1:0]           lane_closed;
  logic [LANES-1:0][6:0]      pass_length;
  logic [LANES-1:0][6:0]      fail_length;
  logic [4:0]                 records;
  logic [4:0]                 passed;
  logic [LANES-1:0][8:0]      local_offset;   // within the lane's group
  logic [GROUPS-1:0][8:0]     group_total;
  logic [LANES-1:0][SPAN-1:0] lane_offset;    // from the pass's first bit
  logic [SPAN-1:0]            kept_total;

  for (genvar p = 0; p < LANES; p++) begin : g_find_in
    assign find_done[0][p] = in_done[p];
    assign find_pass[0][p] = in_pass[p];
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_find
    for (genvar p = 0; p < LANES; p++) begin : g_lane
      if (p + (1 << k) < LANES) begin : g_join
        assign find_pass[k+1][p] = find_done[k][p] ? find_pass[k][p] : find_pass[k][p + (1 << k)];
      end else begin : g_pass
        assign find_pass[k+1][p] = find_pass[k][p];
      end
      if (k + 1 < LEVELS && p + (1 << k) < LANES) begin : g_done_join
        assign find_done[k+1][p] = find_done[k][p] | find_done[k][p + (1 << k)];
      end else if (k + 1 < LEVELS) begin : g_done_pass
        assign find_done[k+1][p] = find_done[k][p];
      end
    end
  end

  // Every source of a lane's length but its record's pass comes from
  // registers, so the late pass only selects between ready lengths. The row
  // select leaves out in_valid, which gates every load of S8, so that the
  // wide S8 muxes hang on drain and not on this path.
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      closed[p]      = in_closed[p];
      lane_closed[p] = closed[p] && !row_select;
      if (p == 0) begin
        pass_length[p] = lead ? in_length[0] + 7'd1 : in_length[0];
        fail_length[p] = 7'(in_first[0] || lead);
      end else begin
        pass_length[p] = in_length[p];
        fail_length[p] = 7'(in_first[p]);
      end
    end
  end

  // A leading prefix counts in lane 0's term of the sums. Its record is
  // known from registers to pass, so the term needs no late select.
  logic [7:0] lead_length;

  assign lead_length = {1'b0, in_length[0]} + prefix_fill;

  // A row of the store enters the same sums as a pass.
  always_comb begin
    records     = '0;
    passed      = '0;
    group_total = '0;
    for (int p = 0; p < LANES; p++) begin
      pass_bit[p]   = closed[p] && find_pass[LEVELS][p];
      field_kept[p] = pass_bit[p] && in_proj[p];
      if (p == 0 && prefix_lead) begin
        length[p] = lead_length;
      end else if (!lane_closed[p]) begin
        length[p] = {1'b0, row_length[p]};
      end else if (find_pass[LEVELS][p]) begin
        length[p] = {1'b0, pass_length[p]};
      end else begin
        length[p] = {1'b0, fail_length[p]};
      end
      records = records + 5'(in_done[p]);
      passed  = passed + 5'(in_done[p] && in_pass[p]);
    end
    for (int p = 0; p < LANES; p++) begin
      local_offset[p] = '0;
      for (int q = (p / GROUP) * GROUP; q < p; q++) begin
        local_offset[p] = local_offset[p] + 9'(length[q]);
      end
      group_total[p / GROUP] = group_total[p / GROUP] + 9'(length[p]);
    end
    for (int p = 0; p < LANES; p++) begin
      lane_offset[p] = SPAN'(local_offset[p]);
      for (int g = 0; g < p / GROUP; g++) begin
        lane_offset[p] = lane_offset[p] + SPAN'(group_total[g]);
      end
    end
    kept_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      kept_total = kept_total + SPAN'(group_total[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else if (!s8_busy) begin
      s8_valid <= in_valid;
    end
  end

  // A row of the store has no record counts, and its row 0 carries the pass
  // bit in front of entry 0, whose kept length already counts it. Open lanes
  // go to the prefix as if their record passed.
  always_ff @(posedge clk) begin
    if (in_valid && !s8_busy) begin
      s8_kind     <= in_kind;
      s8_buf      <= in_buf;
      s8_records  <= drain ? 5'd0 : records;
      s8_passed   <= drain ? 5'd0 : passed;
      s8_offset   <= lane_offset;
      s8_total    <= kept_total;
      s8_first    <= drain ? LANES'(drain_row == '0) : (in_active & in_first) | LANES'(lead);
      s8_pass_bit <= drain ? LANES'(1) : pass_bit | open_mask;
      s8_kept     <= drain ? row_kept : field_kept | (open_mask & in_proj);
      s8_open     <= (is_pass7 && !drain) ? open_mask : '0;
      s8_prefix   <= prefix_lead;
      s8_decide   <= is_pass7 && in_decide && !drain;
      if (prefix_lead) begin
        s8_offset[0] <= SPAN'(prefix_fill);
      end
      for (int p = 0; p < LANES; p++) begin
        s8_open_offset[p] <= (open_offset[p] > SPAN'(127)) ? 8'd128 : 8'(open_offset[p]);
      end
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_s8_field
    sfe_part_register #(.WIDTH(64)) u_field (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (!s8_busy && (drain || (is_pass7 && in_active[p] && in_proj[p]))),
      .d       (drain ? row_field[p] : in_field[p]),
      .q       (s8_field[p])
    );
  end

  // S8 OFFSETS AND SUB-PASSES
  // A pass whose kept bits exceed 128 leaves as sub-passes, each the longest
  // run of whole lanes that fits, and S2 to S7 hold meanwhile. Every token
  // that leaves takes a credit of the result queue. The low three bits of
  // an offset are applied here and the byte rotation in S9.
  logic                   is_pass8;
  logic                   emit;
  logic [SPAN-1:0]        pass_total;
  logic [LANES-1:0][SPAN-1:0] offset;
  logic [LANES-1:0][SPAN-1:0] lane_end;
  logic [SPAN-1:0]        sub_limit;
  logic [SPAN-1:0]        sub_end;
  logic [SPAN-1:0]        rest;
  logic [7:0]             sub_total;
  logic [LANES-1:0]       take;
  logic [LANES-1:0][3:0]  byte_offset;
  logic [LANES-1:0][71:0] fine;

  assign is_pass8 = s8_valid && s8_kind == TOKEN_PASS;
  assign emit     = s8_valid && credit_ok;

  always_comb begin
    pass_total = s8_total;
    offset     = s8_offset;
    for (int p = 0; p < LANES; p++) begin
      lane_end[p] = (p == LANES - 1) ? pass_total : offset[(p + 1) % LANES];
    end

    // Ends rise with the lane, so the last one within the limit closes the
    // sub-pass. A leading prefix always goes in the first.
    sub_limit = s8_taken + SPAN'(128);
    sub_end   = (s8_prefix && !s8_sub) ? offset[0] : s8_taken;
    for (int p = 0; p < LANES; p++) begin
      if (lane_end[p] <= sub_limit) begin
        sub_end = lane_end[p];
      end
    end
    sub_total = 8'(sub_end - s8_taken);
    rest      = pass_total - sub_end;

    for (int p = 0; p < LANES; p++) begin
      logic [6:0]  relative;
      logic [63:0] kept_field;
      logic [64:0] segment;

      if (s8_open[p]) begin
        relative = s8_open_offset[p][6:0];
        take[p]  = !s8_sub && !s8_open_offset[p][7];
      end else begin
        relative = 7'(offset[p] - s8_taken);
        take[p]  = offset[p] >= s8_taken && lane_end[p] <= sub_limit;
      end
      byte_offset[p] = relative[6:3];
      kept_field     = s8_kept[p] ? s8_field[p] : 64'd0;
      segment        = s8_first[p] ? {kept_field, s8_pass_bit[p]} : {1'b0, kept_field};
      fine[p]        = take[p] ? {7'd0, segment} << relative[2:0] : 72'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!s8_busy) begin
      s8_over  <= is_pass7 && kept_total > SPAN'(128);
      s8_sub   <= 1'b0;
      s8_taken <= '0;
    end else if (emit) begin
      s8_over  <= rest > SPAN'(128);
      s8_sub   <= 1'b1;
      s8_taken <= sub_end;
    end
  end

  logic                   s9_valid;
  logic [1:0]             s9_kind;
  logic                   s9_buf;
  logic [4:0]             s9_records;
  logic [4:0]             s9_passed;
  logic [7:0]             s9_total;
  logic [LANES-1:0][3:0]  s9_byte;
  logic [LANES-1:0][71:0] s9_fine;
  logic [LANES-1:0]       s9_open;
  logic                   s9_first;   // the pass's first sub-pass
  logic                   s9_prefix;
  logic                   s9_decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= emit;
    end
  end

  // The first sub-pass carries the pass's record counts.
  always_ff @(posedge clk) begin
    if (emit) begin
      s9_kind    <= s8_kind;
      s9_buf     <= s8_buf;
      s9_records <= s8_sub ? 5'd0 : s8_records;
      s9_passed  <= s8_sub ? 5'd0 : s8_passed;
      s9_total   <= sub_total;
    end
    if (is_pass8 && emit) begin
      s9_byte   <= byte_offset;
      s9_open   <= s8_open;
      s9_first  <= !s8_sub;
      s9_prefix <= s8_prefix && !s8_sub;
      s9_decide <= s8_decide;
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_s9_fine
    sfe_part_register #(.WIDTH(72)) u_fine (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (is_pass8 && emit),
      .d       (fine[p]),
      .q       (s9_fine[p])
    );
  end

  // S9 CROSSBAR
  // A sub-pass adds at most 128 bits, so the segments never overlap. Open
  // lanes go to the prefix, and a leading prefix fills the chunk's low bits.
  logic [127:0] chunk;
  logic [127:0] chunk_open;
  logic [127:0] prefix;
  logic         prefix_write;

  always_comb begin
    chunk      = s9_prefix ? prefix : '0;
    chunk_open = '0;
    for (int p = 0; p < LANES; p++) begin
      logic [127:0] placed;
      placed = 128'({56'd0, s9_fine[p]} << {s9_byte[p], 3'd0});
      if (s9_open[p]) begin
        chunk_open = chunk_open | placed;
      end else begin
        chunk = chunk | placed;
      end
    end
  end

  // OPEN RECORD PREFIX
  // Emptied by a row's header and by the first sub-pass of a deciding pass,
  // which reads it in the same cycle.
  assign prefix_write = s9_valid && (s9_kind == TOKEN_HEAD || (s9_kind == TOKEN_PASS && s9_first));

  sfe_part_register #(.WIDTH(128)) u_prefix (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (prefix_write),
    .d       (s9_kind == TOKEN_HEAD ? '0 : s9_decide ? chunk_open : prefix | chunk_open),
    .q       (prefix)
  );

  // S9 FILL LEVEL
  logic       is_pass9;
  logic [6:0] fill9;
  logic [7:0] end9;

  assign is_pass9 = s9_valid && s9_kind == TOKEN_PASS;
  assign end9     = {1'b0, fill9} + s9_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill9 <= '0;
    end else if (s9_valid) begin
      fill9 <= is_pass9 ? end9[6:0] : 7'd0;
    end
  end

  logic         s10_valid;
  logic [1:0]   s10_kind;
  logic         s10_buf;
  logic [4:0]   s10_records;
  logic [4:0]   s10_passed;
  logic [7:0]   s10_total;
  logic [6:0]   s10_base;
  logic [7:0]   s10_end;
  logic [127:0] s10_chunk;
  logic         is_pass10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid) begin
      s10_kind    <= s9_kind;
      s10_buf     <= s9_buf;
      s10_records <= s9_records;
      s10_passed  <= s9_passed;
      s10_total   <= s9_total;
      s10_base    <= fill9;
      s10_end     <= end9;
    end
  end

  sfe_part_register #(.WIDTH(128)) u_chunk (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (s9_valid && s9_kind == TOKEN_PASS),
    .d       (chunk),
    .q       (s10_chunk)
  );

  // S10 ALIGNMENT
  // The chunk is rotated to the packer's fill level, which S9 worked out.
  logic [127:0] aligned;

  assign is_pass10 = s10_valid && s10_kind == TOKEN_PASS;
  assign aligned   = (s10_chunk << s10_base) | (s10_chunk >> (8'd128 - {1'b0, s10_base}));

  logic         s11_valid;
  logic [1:0]   s11_kind;
  logic         s11_buf;
  logic [4:0]   s11_records;
  logic [4:0]   s11_passed;
  logic [7:0]   s11_total;
  logic [6:0]   s11_base;
  logic [7:0]   s11_end;
  logic [127:0] s11_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= s10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s10_valid) begin
      s11_kind    <= s10_kind;
      s11_buf     <= s10_buf;
      s11_records <= s10_records;
      s11_passed  <= s10_passed;
      s11_total   <= s10_total;
      s11_base    <= s10_base;
      s11_end     <= s10_end;
    end
  end

  sfe_part_register #(.WIDTH(128)) u_aligned (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (is_pass10),
    .d       (aligned),
    .q       (s11_chunk)
  );

  // S11 PACKER
  logic [127:0] acc;
  logic         acc_used;   // the accumulator holds payload bits
  logic [23:0]  stream_len;
  logic [15:0]  record_count;
  logic [15:0]  pass_count;

  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic [DEPTH-1:0][127:0] queue_data;
  logic [DEPTH-1:0]        queue_last;
  logic                    queue_readable;
  logic [127:0]            queue_word;
  logic                    queue_word_last;
  logic                    queue_pop;

  logic         is_pass;
  logic         is_head;
  logic         is_flush;
  logic         is_tail;
  logic [127:0] low_mask;
  logic [127:0] word_low;
  logic [127:0] word_high;
  logic         pass_push;

  assign is_pass  = s11_valid && s11_kind == TOKEN_PASS;
  assign is_head  = s11_valid && s11_kind == TOKEN_HEAD;
  assign is_flush = s11_valid && s11_kind == TOKEN_FLUSH;
  assign is_tail  = s11_valid && s11_kind == TOKEN_TAIL;

  assign low_mask  = {128{1'b1}} << s11_base;
  assign word_low  = acc | (s11_chunk & low_mask);
  assign word_high = s11_chunk & ~low_mask;
  assign pass_push = s11_end[7];

  function automatic logic [3:0] queue_next(input logic [3:0] index);
    return (index == 4'(DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // PUSH INTO THE RESULT QUEUE
  logic         push;
  logic [127:0] push_data;
  logic         push_last;

  always_comb begin
    push      = 1'b0;
    push_data = word_low;
    push_last = 1'b0;
    if (is_pass) begin
      push = pass_push;
    end else if (is_head) begin
      push      = 1'b1;
      push_data = {127'd0, s11_buf};
    end else if (is_flush) begin
      push      = acc_used;
      push_data = acc;
    end else if (is_tail) begin
      push      = 1'b1;
      push_data = {72'd0, stream_len, pass_count, record_count};
      push_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_next(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= queue_next(queue_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_pass) begin
      acc          <= pass_push ? word_high : word_low;
      acc_used     <= s11_end[6:0] != 7'd0;
      stream_len   <= stream_len + {16'd0, s11_total};
      record_count <= record_count + {11'd0, s11_records};
      pass_count   <= pass_count + {11'd0, s11_passed};
    end else if (is_head || is_flush) begin
      acc      <= '0;
      acc_used <= 1'b0;
      if (is_head) begin
        stream_len   <= '0;
        record_count <= '0;
        pass_count   <= '0;
      end
    end
  end

  // RESULT QUEUE

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic write;

    assign write = push && queue_tail == 4'(e);

    sfe_part_register #(.WIDTH(128)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write),
      .d       (push_data),
      .q       (queue_data[e])
    );

    always_ff @(posedge clk) begin
      if (write) begin
        queue_last[e] <= push_last;
      end
    end
  end

  assign queue_readable = queue_head != queue_tail;

  always_comb begin
    queue_word      = '0;
    queue_word_last = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (queue_head == 4'(e)) begin
        queue_word      = queue_data[e];
        queue_word_last = queue_last[e];
      end
    end
  end

  // CREDITS AND ROW RELEASE
  // A pass that completes no word gives its credit back as soon as S10 knows.
  logic [4:0] credit;
  logic [4:0] credit_return;

  assign credit_ok = credit != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= 5'(CREDITS);
      credit_return <= '0;
      row_free      <= '0;
    end else begin
      credit        <= credit - 5'(emit) + credit_return;
      credit_return <= 5'(queue_pop) + 5'(is_pass10 && !s10_end[7])
                     + 5'(s11_valid && s11_kind != TOKEN_PASS && !push);
      row_free      <= is_tail ? (s11_buf ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // OVERFLOW MEMORY
  // Words go straight to the output queue while the memory is empty. Once it
  // holds data it is read first, and writes wait, so order is kept.
  logic [7:0] store_write;
  logic [7:0] store_read;
  logic [8:0] store_count;
  logic       read_pending;
  logic       read_pending_last;
  logic       read_issue;
  logic       write_issue;
  logic       direct;
  logic [1:0] output_count;

  logic [TRAILER_SLOTS-1:0][7:0] trailer_addr;
  logic [1:0]                    trailer_head;
  logic [2:0]                    trailer_count;
  logic                          trailer_full;
  logic                          read_is_last;

  assign trailer_full = trailer_count == 3'(TRAILER_SLOTS);
  assign read_issue   = store_count != 9'd0 && ({1'b0, output_count} + 3'(read_pending) < 3'(OUTPUT_DEPTH));
  assign direct       = queue_readable && store_count == 9'd0 && !read_pending && output_count < 2'(OUTPUT_DEPTH);
  assign write_issue  = queue_readable && !direct && !read_issue && !store_count[8]
                     && !(queue_word_last && trailer_full);
  assign queue_pop    = direct || write_issue;
  assign read_is_last = trailer_count != 3'd0 && trailer_addr[trailer_head] == store_read;

  assign result_ce    = (read_issue || write_issue) && !test_mode;
  assign result_we    = write_issue;
  assign result_addr  = read_issue ? store_read : store_write;
  assign result_wdata = queue_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write   <= '0;
      store_read    <= '0;
      store_count   <= '0;
      read_pending  <= 1'b0;
      trailer_head  <= '0;
      trailer_count <= '0;
    end else begin
      read_pending  <= read_issue;
      store_count   <= store_count + 9'(write_issue) - 9'(read_issue);
      trailer_count <= trailer_count + 3'(write_issue && queue_word_last) - 3'(read_issue && read_is_last);
      if (write_issue) begin
        store_write <= store_write + 8'd1;
      end
      if (read_issue) begin
        store_read <= store_read + 8'd1;
        if (read_is_last) begin
          trailer_head <= trailer_head + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pending_last <= read_is_last;
    end
    if (write_issue && queue_word_last) begin
      trailer_addr[2'(trailer_head + 2'(trailer_count))] <= store_write;
    end
  end

  // OUTPUT QUEUE
  // out_ready only shifts this queue; every other decision uses its count.
  logic [OUTPUT_DEPTH-1:0][127:0] output_data;
  logic [OUTPUT_DEPTH-1:0]        output_last;
  logic [OUTPUT_DEPTH-1:0]        output_valid;
  logic                           output_pop;
  logic                           output_push;
  logic [127:0]                   output_in;
  logic                           output_in_last;
  logic [1:0]                     output_slot;

  assign output_count   = 2'(output_valid[0]) + 2'(output_valid[1]) + 2'(output_valid[2]);
  assign output_pop     = output_valid[0] && out_ready;
  assign output_push    = read_pending || direct;
  assign output_in      = read_pending ? result_rdata : queue_word;
  assign output_in_last = read_pending ? read_pending_last : queue_word_last;
  assign output_slot    = output_count - 2'(output_pop);

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_output
    logic take_new;
    logic take_next;

    assign take_new  = output_push && output_slot == 2'(i);
    if (i < OUTPUT_DEPTH - 1) begin : g_shift
      assign take_next = output_pop && output_valid[i+1];
    end else begin : g_end
      assign take_next = 1'b0;
    end

    sfe_part_register #(.WIDTH(128)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (take_new || take_next),
      .d       (take_new ? output_in : output_data[(i + 1) % OUTPUT_DEPTH]),
      .q       (output_data[i])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_valid[i] <= 1'b0;
        output_last[i]  <= 1'b0;
      end else if (take_new) begin
        output_valid[i] <= 1'b1;
        output_last[i]  <= output_in_last;
      end else if (output_pop) begin
        output_valid[i] <= (i < OUTPUT_DEPTH - 1) ? output_valid[(i + 1) % OUTPUT_DEPTH] : 1'b0;
        output_last[i]  <= (i < OUTPUT_DEPTH - 1) ? output_last[(i + 1) % OUTPUT_DEPTH] : 1'b0;
      end
    end
  end

  assign out_valid = output_valid[0];
  assign out_last  = output_last[0];
  assign out_data  = output_data[0];

endmodule
