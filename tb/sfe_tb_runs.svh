  // WAITS ON THE MODELS
  task automatic wait_engine_reads(longint count, int max_cycles = 20000);
    int cycles;
    cycles = 0;
    while (engine_reads < count && cycles < max_cycles) begin
      @(posedge ctrl_clk);
      cycles++;
    end
    if (cycles >= max_cycles) fail($sformatf("bench at %0t: engine issued only %0d of %0d reads", $realtime, engine_reads, count));
  endtask

  task automatic wait_grants(longint count, int max_cycles = 20000);
    int cycles;
    cycles = 0;
    while (grants < count && cycles < max_cycles) begin
      @(posedge ctrl_clk);
      cycles++;
    end
    if (cycles >= max_cycles) fail($sformatf("bench at %0t: no grant %0d", $realtime, count));
  endtask

  task automatic check_banks_closed(string when);
    if (open_banks[0] != 0 || open_banks[1] != 0) begin
      fail($sformatf("bench at %0t: %0d and %0d banks open %s", $realtime, open_banks[0], open_banks[1], when));
    end
  endtask

  // WORKLOAD
  // Four banks in four bank groups on each subchannel, refresh every tREFI.
  task automatic run_workload();
    descriptor_t first;
    descriptor_t second;
    int rows_per_bank;
    longint words;
    logic [31:0] data;
    if (!$value$plusargs("rows=%d", rows_per_bank)) rows_per_bank = 10;
    watchdog_cycles = 20000 + 1100 * rows_per_bank;
    start_run();
    set_grant_delay(8);
    load_program(light_program());
    refresh_enable = 1'b1;
    refresh_interval = t_refi;
    grant_policy = GRANT_SETTLED;
    count_owner = 1'b1;
    first = make_descriptor(5'b00000, 5'b00101, 5'b01010, 5'b01111, 4, 16'h2000, rows_per_bank / 2, 3);
    second = make_descriptor(5'b00000, 5'b00101, 5'b01010, 5'b01111, 4, 16'h2000 + rows_per_bank / 2, rows_per_bank - rows_per_bank / 2, 3);
    push_descriptor(first);
    push_descriptor(second);
    wait_scan_done(watchdog_cycles);
    count_owner = 1'b0;
    refresh_enable = 1'b0;

    print_figure();
    words = engine_words[0] + engine_words[1];
    if (words != 256 * 8 * rows_per_bank) fail($sformatf("bench: %0d words read, expected %0d", words, 256 * 8 * rows_per_bank));
    check_reg(ROWS_READ, 8 * rows_per_bank);
    check_reg(ECC_CORR, 0);
    check_reg(ECC_UNCORR, 0);
    check_reg(EVENTS, 0);
    check_banks_closed("after the workload");
    if (bench_cycle > 2 * t_refi && takebacks == 0) fail("bench: no refresh hand-over during the workload");
  endtask

  // SELECTIVE SCAN
  // The workload's shape with about one record in 16 passing and three wide
  // columns projected. A record that fails adds only its pass bit, so the
  // filters keep up with the reads and the scan must reach the figure's goal.
  localparam real SCAN_GOAL = 230.0;

  task automatic run_scan_select();
    image_t image;
    descriptor_t first;
    descriptor_t second;
    int rows_per_bank;
    longint words;
    real figure;
    // Six rows a bank take longer than tREFI, so the figure counts a refresh hand-over.
    if (!$value$plusargs("rows=%d", rows_per_bank)) rows_per_bank = 6;
    watchdog_cycles = 20000 + 1600 * rows_per_bank;
    start_run();
    set_grant_delay(8);
    image = make_image(4, 64, 4'b0001);
    set_column(image, 0, 0, 16, 2, 1'b0, 64'h1000);
    set_column(image, 1, 0, 62, 6, 1'b1, 64'h0);
    set_column(image, 2, 0, 63, 6, 1'b1, 64'h0);
    set_column(image, 3, 0, 64, 6, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    load_program(image);
    refresh_enable = 1'b1;
    refresh_interval = t_refi;
    grant_policy = GRANT_SETTLED;
    count_owner = 1'b1;
    first = make_descriptor(5'b00000, 5'b00101, 5'b01010, 5'b01111, 4, 16'h2400, rows_per_bank / 2, 3);
    second = make_descriptor(5'b00000, 5'b00101, 5'b01010, 5'b01111, 4, 16'h2400 + rows_per_bank / 2, rows_per_bank - rows_per_bank / 2, 3);
    push_descriptor(first);
    push_descriptor(second);
    wait_scan_done(watchdog_cycles);
    count_owner = 1'b0;
    refresh_enable = 1'b0;

    print_figure();
    figure = scan_figure();
    if (figure < SCAN_GOAL) fail($sformatf("bench: scan figure %0.1f bits a cycle, goal %0.1f", figure, SCAN_GOAL));
    words = engine_words[0] + engine_words[1];
    if (words != 256 * 8 * rows_per_bank) fail($sformatf("bench: %0d words read, expected %0d", words, 256 * 8 * rows_per_bank));
    check_reg(ROWS_READ, 8 * rows_per_bank);
    check_banks_closed("after the selective scan");
    if (takebacks == 0) fail("bench: no refresh hand-over during the selective scan");
  endtask

  // FULL SELECTIVITY
  // Every record passes with all 64 bits projected, 262 words a row.
  task automatic run_full_select();
    image_t image;
    descriptor_t d;
    int words;
    int cycles;
    int phase_start [2];
    longint start;
    watchdog_cycles = 30000;
    start_run();
    set_grant_delay(8);
    image = make_image(1, 64, 4'b0001);
    set_column(image, 0, 0, 64, 3, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    load_program(image);

    // Result rate with res_ready high throughout: four packets of 262 words
    // meet two lanes, so two of them wait in u_result and drain from it.
    ready_mode = READY_ALWAYS;
    clear_rate();
    rate_on = 1'b1;
    d = make_descriptor(5'b00000, 5'b00101, 5'b01010, 5'b01111, 4, 16'h0300, 1, 3);
    push_descriptor(d);
    start = bench_cycle;
    wait_scan_done(12000);
    rate_on = 1'b0;
    $display("bench: 8 rows of full selectivity done %0d cycles after the push", bench_cycle - start);
    words = 0;
    cycles = 0;
    for (int lane = 0; lane < 2; lane++) begin
      words += int'(rate_words[lane]);
      cycles += int'(rate_cycles[lane]);
      $display("bench: lane %0d, %0d packets, %0d words in %0d cycles from first to last word, slowest packet %0d cycles",
               lane, rate_packets[lane], rate_words[lane], rate_cycles[lane], rate_slowest[lane]);
    end
    $display("FIGURE result_bits_per_lane_cycle %0.1f", (cycles > 0) ? 128.0 * real'(words) / real'(cycles) : 0.0);

    // every partition, u_result and both u_rbuf fill while res_ready stays low
    phase_start[0] = lane_packets[0];
    phase_start[1] = lane_packets[1];
    ready_mode = READY_LOW;
    d = make_descriptor(5'b00000, 5'b00101, 5'b01010, 5'b01111, 4, 16'h0301, 1, 3);
    push_descriptor(d);
    core_cycles(3000);
    if (lane_packets[0] + lane_packets[1] != phase_start[0] + phase_start[1]) fail("bench: packets complete while res_ready was low");
    burst_on = 300;
    burst_off = 100;
    ready_mode = READY_BURSTS;
    wait_scan_done(25000);
    if (lane_packets[0] == phase_start[0] || lane_packets[1] == phase_start[1]) begin
      fail($sformatf("bench: full selectivity used one lane only, %0d and %0d packets", lane_packets[0] - phase_start[0],
                     lane_packets[1] - phase_start[1]));
    end
    ready_mode = READY_ALWAYS;
    check_reg(ROWS_READ, 16);
  endtask

  // ECC
  task automatic run_ecc();
    image_t image;
    descriptor_t d;
    int bank;
    int row;
    watchdog_cycles = 12000;
    start_run();
    set_grant_delay(8);
    image = make_image(1, 32, 4'b0001);
    set_column(image, 0, 0, 32, 3, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    load_program(image);
    bank = 5'b10110;
    row = 16'h0ABC;
    // single errors on subchannel a, in data and check bits
    inject(0, bank >> 2, bank & 3, row, 0, 40'h00_0000_0001);
    inject(0, bank >> 2, bank & 3, row, 1, 40'h00_8000_0000);
    inject(0, bank >> 2, bank & 3, row, 100, 40'h00_0002_0000);
    inject(0, bank >> 2, bank & 3, row, 513, 40'h01_0000_0000);
    inject(0, bank >> 2, bank & 3, row, 1023, 40'h80_0000_0000);
    inject(0, bank >> 2, bank & 3, row, 700, 40'h00_0000_0020);
    // double errors and two single errors on subchannel b
    inject(1, bank >> 2, bank & 3, row, 3, 40'h00_0000_0003);
    inject(1, bank >> 2, bank & 3, row, 400, 40'h08_0000_0080);
    inject(1, bank >> 2, bank & 3, row, 900, 40'h42_0000_0000);
    inject(1, bank >> 2, bank & 3, row, 4, 40'h00_0000_0200);
    inject(1, bank >> 2, bank & 3, row, 1000, 40'h00_4000_0000);
    d = make_descriptor(bank, 0, 0, 0, 1, row, 1, 3);
    push_descriptor(d);
    wait_scan_done(8000);
    check_reg(ECC_CORR, 8);
    check_reg(ECC_UNCORR, 3);
    check_reg(EVENTS, 32'h2);
    check_reg(ROWS_READ, 2);
    // the same words in the program window read 0 and leave the registers alone
    for (logic [11:0] address = EVENTS; address <= ROWS_READ; address += 4) begin
      check_reg(WINDOW | address, 0);
      write_reg(WINDOW | address, 32'hFFFF_FFFF);
      check_reg(WINDOW | address, 0);
    end
    check_reg(ECC_CORR, 8);
    check_reg(ECC_UNCORR, 3);
    check_reg(EVENTS, 32'h2);
    check_reg(ROWS_READ, 2);
    load_program(image);
    // W1C and write-clear
    write_reg(EVENTS, 32'h1);
    check_reg(EVENTS, 32'h2);
    write_reg(EVENTS, 32'h2);
    check_reg(EVENTS, 32'h0);
    write_reg(ECC_CORR, 32'h0);
    write_reg(ECC_UNCORR, 32'hFFFF_FFFF);
    check_reg(ECC_CORR, 0);
    check_reg(ECC_UNCORR, 0);
    // a second scan counts again from zero
    d = make_descriptor(bank, 0, 0, 0, 1, row, 1, 2);
    push_descriptor(d);
    wait_scan_done(8000);
    check_reg(ECC_CORR, 2);
    check_reg(ECC_UNCORR, 3);
    check_reg(EVENTS, 32'h2);
    clear_while_counting();
  endtask

  // Clears of the counters and EVENTS while the engine counts in every cycle:
  // each counter must end at the count of the cycles from some cycle of its
  // last clear on, and EVENTS must keep the events after it.
  task automatic clear_while_counting();
    descriptor_t d;
    longint base;
    longint window_start [3];
    longint window_end [3];
    logic [11:0] targets [3] = '{ECC_CORR, ECC_UNCORR, EVENTS};
    logic [31:0] clears [3] = '{32'h0, 32'h0, 32'h2};
    logic [31:0] data;
    int bank;
    int row;
    int which;
    bank = 5'b01101;
    row = 16'h3C3C;
    error_mask.delete();
    for (int column = 0; column < 1024; column++) begin
      inject(0, bank >> 2, bank & 3, row, column, 40'h1 << (column % 40));
      inject(1, bank >> 2, bank & 3, row, column, 40'h3 << (column % 39));
    end
    write_reg(EVENTS, 32'h3);
    write_reg(ECC_CORR, 0);
    write_reg(ECC_UNCORR, 0);
    corrected_log.delete();
    uncorrectable_log.delete();
    d = make_descriptor(bank, 0, 0, 0, 1, row, 1, 3);
    base = engine_words[0] + engine_words[1];
    push_descriptor(d);
    while (engine_words[0] + engine_words[1] < base + 60) @(posedge ctrl_clk);
    which = 0;
    while (engine_words[0] + engine_words[1] < base + 420) begin
      window_start[which] = bench_cycle;
      write_reg(targets[which], clears[which]);
      window_end[which] = bench_cycle;
      which = (which + 1) % 3;
    end
    wait_scan_done(8000);
    for (int k = 0; k < 2; k++) begin
      bit found;
      longint total;
      read_reg(targets[k], data);
      // counts reach the counter some cycles after the PHY launched the word
      found = 1'b0;
      for (longint c = window_start[k] - 16; c <= window_end[k] + 1; c++) begin
        total = 0;
        if (k == 0) begin
          foreach (corrected_log[at]) if (at >= c) total += corrected_log[at];
        end else begin
          foreach (uncorrectable_log[at]) if (at >= c) total += uncorrectable_log[at];
        end
        if (total == data) found = 1'b1;
      end
      if (!found) fail($sformatf("bench: %s reads %0d, which no cycle of its last clear gives", k ? "ECC_UNCORR" : "ECC_CORR", data));
    end
    check_reg(EVENTS, 32'h2);
    error_mask.delete();
  endtask

  // FIELDS
  // Programs and expected packets from the Python model in tests/cases.
  logic [127:0] case_words [0:2047];

  task automatic run_fields();
    image_t image;
    descriptor_t d;
    int words;
    int packets;
    int index;
    int most;
    string path;
    logic [127:0] vectors [0:63];
    int first_packets [4];
    int program_lengths [5] = '{128, 160, 1024, 1040, 128};
    watchdog_cycles = 80000;
    start_run();
    set_grant_delay(8);

    // content and code words against the Python model
    $readmemh("tests/cases/dram_vectors.hex", vectors);
    foreach (vectors[i]) begin
      int unsigned key;
      key = vectors[i][95:64];
      if (code_word(key[31], key[30:28], key[27:26], key[25:10], key[9:0]) !== vectors[i][39:0]) begin
        fail($sformatf("bench: code word %0d of dram_vectors.hex differs from the bench's content", i));
      end
    end

    for (int n = 0; n < 5; n++) begin
      path = $sformatf("tests/cases/fields_%0d.hex", n);
      foreach (case_words[i]) case_words[i] = '0;
      $readmemh(path, case_words);
      if (case_words[0][127:96] !== 32'h5FE0CA5E) begin
        fail($sformatf("bench: %s cannot be read", path));
        continue;
      end
      words = int'(case_words[0][95:64]);
      packets = int'(case_words[0][63:32]);
      most = int'(case_words[0][31:0]);
      image = '0;
      for (int i = 1; i <= words; i++) image[case_words[i][41:32]] = case_words[i][31:0];
      index = words + 1;
      if (!program_valid(image)) fail($sformatf("bench: %s holds a program that is not valid", path));
      if (fields_per_word(image) != most) fail($sformatf("bench: %s: models disagree on fields a word", path));
      if (n == 1 && most <= lanes) fail($sformatf("bench: %s has %0d fields a word, not more than LANES %0d", path, most, lanes));
      d.banks = case_words[index][115:96];
      d.bank_count_m1 = case_words[index][117:116];
      d.mask = case_words[index][121:120];
      d.first_row = case_words[index][79:64];
      d.count = case_words[index][47:32];
      d.desc_id = case_words[index][55:48];
      index++;

      // the bench's model must give the Python model's packets
      for (int p = 0; p < packets; p++) begin
        int count;
        int unsigned key;
        logic [127:0] want [$];
        int corrected;
        int uncorrectable;
        count = int'(case_words[index][127:96]);
        key = case_words[index][95:64];
        index++;
        expected_packet(image, key[29:22], key[21], key[20:18], key[17:16], key[15:0], want, corrected, uncorrectable);
        if (want.size() != count) fail($sformatf("bench: %s packet %0d: models give %0d and %0d words", path, p, want.size(), count));
        for (int i = 0; i < count && i < want.size(); i++) begin
          if (want[i] !== case_words[index + i]) begin
            fail($sformatf("bench: %s packet %0d word %0d: models disagree", path, p, i));
            break;
          end
        end
        index += count;
      end
      if (case_words[index][127:96] !== 32'hE0F0E0F0) fail($sformatf("bench: %s does not end where expected", path));

      load_program(image);
      push_descriptor(d, 1'b0, int'(d.desc_id));
      wait_scan_done(10000);
    end

    // sixteen columns, narrow and wide, on rows of both subchannels and two bank groups
    foreach (partition_packets[p]) first_packets[p] = partition_packets[p];
    for (int n = 0; n < 5; n++) begin
      image_t previous;
      previous = image;
      image = (n == 0) ? dense_program(program_lengths[n]) : (n == 1) ? binding_program()
            : (n < 4) ? wide_program(program_lengths[n]) : range_program();
      if (n == 3) copy_constants(image, previous);
      load_program(image);
      d = make_descriptor(n, 16 + n, 0, 0, 2, 16'h1100 + 16 * n, 1, 3);
      push_descriptor(d);
      wait_scan_done(10000);
      $display("bench: program %0d of %0d bits, packets by partition %0d %0d %0d %0d", n, program_lengths[n],
               partition_packets[0] - first_packets[0], partition_packets[1] - first_packets[1],
               partition_packets[2] - first_packets[2], partition_packets[3] - first_packets[3]);
    end
    // the shortest records, 4096 in a row
    image = make_image(2, 8, 4'b0011);
    set_column(image, 0, 0, 3, 2, 1'b1, 64'd5);
    set_column(image, 1, 3, 5, 4, 1'b0, 64'd3, 64'd20);
    set_literal(image, 0, 0, 1);
    set_literal(image, 1, 1, 2);
    load_program(image);
    d = make_descriptor(5'b00111, 0, 0, 0, 1, 16'h1180, 1, 3);
    push_descriptor(d);
    wait_scan_done(10000);

    foreach (partition_packets[p]) begin
      if (partition_packets[p] == first_packets[p]) fail($sformatf("bench: coverage, partition %0d filtered none of the sixteen-column rows", p));
    end
  endtask

  // CONSTANTS
  // Sixteen overlapping 64-bit columns, each a range test, whose constants
  // are cut from two record templates: B from the upper and A from the lower,
  // whose set bits are a subset of the upper's. A record whose set bits
  // include the lower template's and lie within the upper's has every field
  // inside its range and passes, so a bit that a lane drops from B or adds to
  // A fails some of these records. Records equal to the upper template sit on
  // every B and records equal to the lower on every A. Records that follow the
  // upper template above a random bit and the lower one below it equal B in
  // the digits above some digit.
  typedef bit [15:0][13:0] lane_map_t;     // [column][lane] bound in some record
  typedef logic [255:0] record_t;

  typedef struct {
    int length;
    int ends [16];
  } layout_t;

  function automatic record_t random_record();
    record_t bits;
    for (int i = 0; i < 8; i++) bits[32*i +: 32] = $urandom();
    return bits;
  endfunction

  // Field ends from bit 64 on, so that every column is 64 bits wide, spread
  // over the record or packed into a shorter span. Packed ends let up to 16
  // fields end in one word, which the highest lanes need.
  function automatic layout_t random_layout();
    layout_t layout;
    int first;
    int span;
    int picks [$];
    layout.length = 8 * $urandom_range(16, 26);
    if ($urandom_range(1)) begin
      first = 64;
      span = layout.length - 63;
    end else begin
      span = $urandom_range(16, layout.length - 63);
      first = $urandom_range(64, layout.length - span + 1);
    end
    for (int e = first; e < first + span; e++) picks.push_back(e);
    picks.shuffle();
    picks = picks[0:15];
    picks.sort();
    foreach (layout.ends[c]) layout.ends[c] = picks[c];
    return layout;
  endfunction

  // The scheduler binds the fields that end in a word to lanes in bit order,
  // LANES at a time, and field ends never repeat, so they can be walked in
  // record and column order.
  function automatic lane_map_t bound_lanes(layout_t layout);
    lane_map_t seen;
    int word;
    int index;
    seen = '0;
    word = -1;
    index = 0;
    for (int k = 0; k < ROW_BITS / layout.length; k++) begin
      for (int c = 0; c < 16; c++) begin
        int last_bit;
        last_bit = k * layout.length + layout.ends[c] - 1;
        if (last_bit / 128 != word) begin
          word = last_bit / 128;
          index = 0;
        end
        seen[c][index % lanes] = 1'b1;
        index++;
      end
    end
    return seen;
  endfunction

  // Layouts picked from random ones until every column has met every lane.
  function automatic void choose_layouts(ref layout_t chosen [$]);
    layout_t candidates [$];
    lane_map_t maps [$];
    lane_map_t wanted;
    lane_map_t covered;
    wanted = '0;
    for (int c = 0; c < 16; c++) begin
      for (int l = 0; l < lanes; l++) wanted[c][l] = 1'b1;
    end
    for (int i = 0; i < 300; i++) begin
      candidates.push_back(random_layout());
      maps.push_back(bound_lanes(candidates[i]));
    end

    covered = '0;
    chosen.delete();
    while (covered != wanted && chosen.size() < 8) begin
      int best;
      int best_gain;
      best = 0;
      best_gain = -1;
      foreach (maps[i]) begin
        if ($countones(maps[i] & ~covered) > best_gain) begin
          best = i;
          best_gain = $countones(maps[i] & ~covered);
        end
      end
      chosen.push_back(candidates[best]);
      covered |= maps[best];
    end
    $display("bench: %0d layouts bind %0d of the %0d pairs of column and lane", chosen.size(), $countones(covered), 16 * lanes);
    if (covered != wanted) fail("bench: coverage, some column never meets some lane");
  endfunction

  // The upper template has bit 25 and at least one bit in every digit of 4 set
  // in each field, and the lower one keeps some of the upper's bits in the
  // high half of each field.
  function automatic void make_templates(layout_t layout, output record_t upper, output record_t lower);
    upper = random_record() | random_record();
    for (int c = 0; c < 16; c++) begin
      int offset;
      offset = layout.ends[c] - 64;
      upper[offset + 25] = 1'b1;
      for (int d = 0; d < 16; d++) begin
        if (upper[offset + 4 * d +: 4] == 4'h0) upper[offset + 4 * d + $urandom_range(3)] = 1'b1;
      end
    end

    lower = upper & random_record() & random_record();
    for (int c = 0; c < 16; c++) begin
      int offset;
      offset = layout.ends[c] - 64;
      while (lower[offset + 32 +: 32] == 32'h0) begin
        int j;
        j = offset + 32 + $urandom_range(31);
        lower[j] = upper[j];
      end
    end
  endfunction

  // Ranges and their complements, all in term 0. Column 15 is projected.
  function automatic image_t constants_program(layout_t layout, record_t upper, record_t lower);
    image_t image;
    image = make_image(16, layout.length, 4'b0001);
    for (int c = 0; c < 16; c++) begin
      int offset;
      int op;
      offset = layout.ends[c] - 64;
      op = 4 + $urandom_range(1);
      set_column(image, c, offset, 64, op, c == 15, lower[offset +: 64], upper[offset +: 64]);
      set_literal(image, 0, c, (op == 4) ? 1 : 2);
    end
    return image;
  endfunction

  // Rewrites the records of a DRAM row. Each beat that changes gets a mask
  // that carries its own check bits, so the PHY returns a clean code word of
  // the new data. Every fifth record keeps the row's own content, which almost
  // never lies in all sixteen ranges. Returns the records built to pass.
  function automatic int write_records(int sub, int bank, int row, layout_t layout, record_t upper, record_t lower);
    row_bits_t bits;
    int corrected;
    int uncorrectable;
    int built;
    bits = row_bits(sub, bank >> 2, bank & 3, row, corrected, uncorrectable);
    built = 0;
    for (int k = 0; k < ROW_BITS / layout.length; k++) begin
      record_t record;
      record_t below;
      case (k % 5)
        0: record = upper;
        1: record = lower;
        2: record = lower | (upper & random_record());
        3: continue;
        default: begin
          below = (record_t'(1) << $urandom_range(layout.length - 1)) - 1;
          record = (upper & ~below) | (lower & below);
        end
      endcase
      for (int i = 0; i < layout.length; i++) bits[k * layout.length + i] = record[i];
      built++;
    end

    for (int column = 0; column < 1024; column++) begin
      logic [31:0] change;
      change = bits[32 * column +: 32] ^ content(sub, bank >> 2, bank & 3, row, column);
      if (change != 32'h0) inject(sub, bank >> 2, bank & 3, row, column, {ecc_encode(change), change});
    end
    return built;
  endfunction

  task automatic run_constants();
    layout_t layouts [$];
    int banks [4] = '{5'b00000, 5'b00101, 5'b01010, 5'b01111};
    watchdog_cycles = 80000;
    start_run();
    set_grant_delay(8);
    error_mask.delete();
    choose_layouts(layouts);

    foreach (layouts[p]) begin
      record_t upper;
      record_t lower;
      image_t image;
      descriptor_t d;
      int first_packets [4];
      int records;
      int built;
      int passed;
      string ends;

      make_templates(layouts[p], upper, lower);
      image = constants_program(layouts[p], upper, lower);
      ends = "";
      foreach (layouts[p].ends[c]) ends = {ends, $sformatf(" %0d", layouts[p].ends[c])};

      // rows of both subchannels, checked against the reference first
      records = 0;
      built = 0;
      passed = 0;
      for (int sub = 0; sub < 2; sub++) begin
        foreach (banks[b]) begin
          row_bits_t bits;
          logic [127:0] words [$];
          int corrected;
          int uncorrectable;
          built += write_records(sub, banks[b], 16'h7100 + p, layouts[p], upper, lower);
          bits = row_bits(sub, banks[b] >> 2, banks[b] & 3, 16'h7100 + p, corrected, uncorrectable);
          if (corrected != 0 || uncorrectable != 0) fail("bench: rewritten row reads with ECC errors");
          filter_row(image, bits, words);
          records += int'(words[words.size()-1][15:0]);
          passed += int'(words[words.size()-1][31:16]);
        end
      end
      if (passed < built) fail($sformatf("bench: %0d records built inside every range, %0d pass in the reference", built, passed));

      load_program(image);
      foreach (first_packets[q]) first_packets[q] = partition_packets[q];
      d = make_descriptor(banks[0], banks[1], banks[2], banks[3], 4, 16'h7100 + p, 1, 3);
      push_descriptor(d);
      wait_scan_done(10000);
      $display("bench: layout %0d, records of %0d bits, field ends%s, %0d of %0d records pass, packets by partition %0d %0d %0d %0d",
               p, layouts[p].length, ends, passed, records, partition_packets[0] - first_packets[0],
               partition_packets[1] - first_packets[1], partition_packets[2] - first_packets[2],
               partition_packets[3] - first_packets[3]);
      foreach (first_packets[q]) begin
        if (partition_packets[q] == first_packets[q]) fail($sformatf("bench: coverage, partition %0d filtered no row of layout %0d", q, p));
      end
    end

    check_reg(ECC_CORR, 0);
    check_reg(ECC_UNCORR, 0);
    check_reg(EVENTS, 0);
    error_mask.delete();
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    image_t image;
    descriptor_t d;
    int phase;
    watchdog_cycles = 60000;
    start_run();
    set_grant_delay(8);
    image = make_image(3, 128, 4'b0011);
    set_column(image, 0, 0, 64, 2, 1'b1, 64'h8000_0000_0000_0000);
    set_column(image, 1, 64, 32, 3, 1'b1, 64'h0);
    set_column(image, 2, 100, 28, 4, 1'b0, 64'h100_0000, 64'h700_0000);
    set_literal(image, 0, 0, 1);
    set_literal(image, 1, 2, 2);
    set_literal(image, 1, 0, 2);
    load_program(image);
    ready_percent = 30;
    ready_mode = READY_RANDOM;
    d = make_descriptor(5'b00011, 5'b11100, 0, 0, 2, 16'h5555, 2, 3);
    push_descriptor(d);
    phase = 0;
    while (outstanding() > 0 && phase < 12) begin
      for (int c = 0; c < 800 && outstanding() > 0; c++) @(posedge ctrl_clk);
      phase++;
      case (phase % 4)
        0: ready_mode = READY_RANDOM;
        1: ready_mode = READY_TOGGLE;
        2: begin
          burst_on = 5;
          burst_off = 60;
          ready_mode = READY_BURSTS;
        end
        default: ready_mode = READY_LOW;
      endcase
    end
    ready_mode = READY_ALWAYS;
    wait_scan_done(10000);
    check_reg(ROWS_READ, 8);

    // Slow filters and short DRAM latencies: every staging buffer is given a new
    // row as soon as it is freed, and its first words arrive soon after.
    set_timing(T_RCD, 10);
    set_timing(T_RL, 12);
    load_program(dense_program(64, 4));
    ready_percent = 70;
    ready_mode = READY_RANDOM;
    d = make_descriptor(5'b00001, 5'b01010, 5'b10011, 5'b11100, 4, 16'h6000, 2, 3);
    push_descriptor(d);
    wait_scan_done(16000);

    // the same with every field projected, so that the filters stall on the result path
    image = make_image(16, 64, 4'b0001);
    for (int c = 0; c < 16; c++) set_column(image, c, 4 * c, 4, 3, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    load_program(image);
    burst_on = 60;
    burst_off = 90;
    ready_mode = READY_BURSTS;
    d = make_descriptor(5'b00010, 5'b01011, 5'b10100, 0, 3, 16'h6100, 2, 3);
    push_descriptor(d);
    wait_scan_done(20000);
    ready_mode = READY_ALWAYS;
    set_timing(T_RCD, 23);
    set_timing(T_RL, 23);
    check_reg(ROWS_READ, 36);
  endtask

  // PASS-THROUGH
  task automatic run_passthrough();
    descriptor_t d;
    watchdog_cycles = 16000;
    start_run();
    traffic = 1'b1;
    grant_policy = GRANT_SETTLED;
    core_cycles(1500);

    // engine and APB resets alone never touch the controller's traffic
    engine_reset_pulse(32, 0.37);
    core_cycles(300);
    apb_reset_pulse(0.61);
    first_access_after_reset("presetn");
    core_cycles(200);

    // a scan in the middle of the traffic, with dropped commands while the engine owns the DFI
    set_grant_delay(8);
    load_program(light_program());
    d = make_descriptor(5'b01001, 0, 0, 0, 1, 16'h0077, 1, 3);
    push_descriptor(d);
    wait_scan_done(8000);
    core_cycles(500);

    // controller reset: deselect at the PHY, then its first command passes
    controller_reset_pulse(72);
    core_cycles(300);

    // The reset starts in the cycle after write data, which still reaches the PHY.
    reset_after_write = 1'b1;
    controller_reset_pulse(72);
    reset_after_write = 1'b0;
    core_cycles(200);
    traffic = 1'b0;
    core_cycles(200);
    run_test_mode();
    if (passthrough_commands < 1000) fail($sformatf("bench: only %0d pass-through cycles compared", passthrough_commands));
    if (passthrough_returns < 40) fail($sformatf("bench: only %0d controller read words compared", passthrough_returns));
    if (controller_writes < 4) fail($sformatf("bench: only %0d controller writes", controller_writes));
    if (resets_after_write != 1) fail($sformatf("bench: %0d controller resets right after write data", resets_after_write));
    if (grants < 1 || releases < 1) fail("bench: no hand-over during the pass-through run");
  endtask

  // Shift mode: the core, ctrl_clk and the APB logic run on scan_clk, and the
  // controller's commands, write strobes and DRAM resets never reach the PHY.
  // Every reset follows, and the pass-through works again after it.
  task automatic run_test_mode();
    longint commands;
    scan_clock_on = 1'b1;
    enter_test_mode();
    traffic = 1'b1;
    apb_access_scan(1'b0, ID, 32'h0);
    apb_access_scan(1'b1, T_RRD_S, 32'd5);
    apb_access_scan(1'b0, T_RRD_S, 32'h0);
    commands = shift_commands;
    repeat (80) @(posedge scan_clk);
    traffic = 1'b0;
    repeat (20) @(posedge scan_clk);
    if (shift_commands == commands) fail("bench: the controller drove no command in test mode");
    if (ctrl_rises != scan_rises || scan_rises < 80) fail($sformatf("bench: %0d ctrl_clk and %0d scan_clk rising edges in test mode", ctrl_rises, scan_rises));
    $display("bench: test mode, %0d scan_clk cycles, %0d commands held off the DRAM", scan_rises, shift_commands);
    leave_test_mode();

    power_on();
    first_access_after_reset("test mode");
    controller_reset_wait();
    commands = passthrough_commands;
    traffic = 1'b1;
    core_cycles(200);
    traffic = 1'b0;
    if (passthrough_commands - commands < 150) fail($sformatf("bench: only %0d pass-through cycles compared after test mode", passthrough_commands - commands));
  endtask

  // HAND-OVER
  // The controller grants right after its REFab, so T_GRANT at its reset value covers tRFC.
  task automatic run_handover();
    descriptor_t d;
    longint release_offset;
    longint reads;
    longint granted;
    watchdog_cycles = 60000;
    start_run();
    load_program(light_program());
    grant_policy = GRANT_AT_ONCE;
    refresh_on_takeback = 1'b1;
    d = make_descriptor(5'b00001, 5'b00110, 5'b01011, 5'b10000, 4, 16'h0400, 2, 3);
    push_descriptor(d);

    // during the grant delay
    wait_grants(1);
    core_cycles(3);
    takeback = 1'b1;
    // between the first ACT and its RD
    wait_grants(2);
    while (engine_acts == 0) @(posedge ctrl_clk);
    takeback = 1'b1;
    // in the middle of rows
    wait_grants(3);
    wait_engine_reads(engine_reads + 40);
    takeback = 1'b1;
    wait_grants(4);
    wait_engine_reads(engine_reads + 150);
    takeback = 1'b1;
    wait_scan_done(20000);
    if (takebacks < 4) fail($sformatf("bench: %0d take-backs, expected 4", takebacks));

    // take the DFI back in the cycles around the engine's own release
    grant_policy = GRANT_SETTLED;
    set_grant_delay(8);
    d = make_descriptor(5'b11000, 0, 0, 0, 1, 16'h0500, 1, 1);
    push_descriptor(d);
    reads = engine_reads + 64;
    wait_scan_done(4000);
    release_offset = release_cycle - last_read_cycle[0];
    for (int k = -1; k <= 1; k++) begin
      d = make_descriptor(5'b11000, 0, 0, 0, 1, 16'h0501 + k, 1, 1);
      push_descriptor(d);
      reads = engine_reads + 64;
      wait_engine_reads(reads);
      takeback_at = last_read_cycle[0] + release_offset + k;
      wait_scan_done(4000);
      takeback_at = -1;
    end
    check_banks_closed("after the hand-overs");
    if (collisions == 0) fail("bench: mc_scan_gnt never fell in the cycle of a release");

    // The controller grants in the first cycle after its last read data, and
    // every word of its reads still reaches it.
    $display("bench: grants after controller reads from cycle %0d", bench_cycle);
    // T_GRANT covers tRP of its last PRE, and no refresh is near.
    refresh_on_takeback = 1'b0;
    set_grant_delay(30);
    core_cycles(450);
    traffic = 1'b1;
    tight_grant = 1'b1;
    grant_policy = GRANT_AT_ONCE;
    for (int i = 0; i < 8 && tight_grants == 0; i++) begin
      core_cycles($urandom_range(20, 120));
      d = make_descriptor(5'b00010 + 5'(i), 0, 0, 0, 1, 16'h0600 + i, 1, 1);
      push_descriptor(d);
      wait_scan_done(4000);
    end
    traffic = 1'b0;
    tight_grant = 1'b0;
    refresh_on_takeback = 1'b1;
    if (tight_grants == 0) fail("bench: coverage, no grant came right after the controller's last read data");

    $display("bench: read latency 63 from cycle %0d, %0d grants right after read data", bench_cycle, tight_grants);
    // Read latency 63: the tag FIFO fills with RDs at tCCD, and the grant falls mid-scan.
    core_cycles(100);
    grant_policy = GRANT_SETTLED;
    set_timing(T_RL, 63);
    d = make_descriptor(5'b00011, 5'b01000, 5'b10001, 5'b11010, 4, 16'h0700, 1, 3);
    granted = grants;
    push_descriptor(d);
    wait_grants(granted + 1);
    wait_engine_reads(engine_reads + 70);
    takeback = 1'b1;
    wait_scan_done(20000);
    check_banks_closed("after the hand-overs at read latency 63");
    set_timing(T_RL, 23);
  endtask

  // APB
  task automatic run_apb();
    descriptor_t d;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int accepted;
    int total_rows;
    longint words_before;
    bit owner_seen;
    logic [31:0] other_control;
    logic [11:0] reserved [7] = '{12'h018, 12'h01C, 12'h050, 12'h05C, 12'h070, 12'h100, 12'h7FC};
    logic [11:0] window [4] = '{12'h800, 12'h840, 12'hA40, 12'hFFC};
    watchdog_cycles = 40000;
    start_run();

    // reset values
    check_reg(STATUS, 0);
    check_reg(EVENTS, 0);
    check_reg(ECC_CORR, 0);
    check_reg(ECC_UNCORR, 0);
    check_reg(ROWS_READ, 0);
    for (int i = 0; i < TIMING_REGS; i++) check_reg(T_RCD + 12'(4 * i), TIMING_RESET[i], (i == 10) ? 32'h3F : 32'h3FF);
    check_reg(DESC_BANKS, 0);
    check_reg(DESC_ROW, 0);
    check_reg(DESC_COUNT, 0);

    // field widths
    for (int i = 0; i < TIMING_REGS; i++) begin
      write_reg(T_RCD + 12'(4 * i), 32'hFFFF_FFFF);
      check_reg(T_RCD + 12'(4 * i), (i == 10) ? 32'h3F : 32'h3FF, (i == 10) ? 32'h3F : 32'h3FF);
      write_reg(T_RCD + 12'(4 * i), TIMING_RESET[i]);
    end
    write_reg(DESC_BANKS, 32'hFFFF_FFFF);
    check_reg(DESC_BANKS, 32'h033F_FFFF, 32'h033F_FFFF);
    write_reg(DESC_ROW, 32'hFFFF_FFFF);
    check_reg(DESC_ROW, 32'h0000_FFFF, 32'h0000_FFFF);
    write_reg(DESC_COUNT, 32'hFFFF_FFFF);
    check_reg(DESC_COUNT, 32'h00FF_FFFF, 32'h00FF_FFFF);

    // reserved addresses and the program window read 0 without an error
    foreach (reserved[i]) begin
      write_reg(reserved[i], 32'hFFFF_FFFF);
      check_reg(reserved[i], 0);
    end
    foreach (window[i]) check_reg(window[i], 0);
    write_reg(ID, 32'h0);
    write_reg(STATUS, 32'hFFFF_FFFF);
    check_reg(ID, {24'h5FE000, 8'(lanes)});
    check_reg(STATUS, 0);

    // refused pushes
    set_grant_delay(8);
    load_program(light_program());
    grant_enable = 1'b0;
    d = make_descriptor(5'b00001, 5'b00010, 0, 0, 2, 16'h0010, 0, 1);
    push_descriptor(d, 1'b1);
    d = make_descriptor(5'b00001, 5'b00010, 0, 0, 2, 16'h0010, 1, 0);
    push_descriptor(d, 1'b1);
    d = make_descriptor(5'b00001, 5'b00010, 5'b00001, 5'b00011, 4, 16'h0010, 1, 1);
    push_descriptor(d, 1'b1);
    check_reg(STATUS, 0);

    // queue full while the grant is withheld; an unlisted fourth bank may repeat one
    accepted = 0;
    total_rows = 0;
    for (int i = 0; i < 6; i++) begin
      d = make_descriptor(5'b00100 + i, 5'b01000, 5'b01100, 5'b00100 + i, (i == 0) ? 3 : 1, 16'h0020 + i, 1, 1);
      write_reg(DESC_BANKS, {6'd0, d.mask, 2'd0, d.bank_count_m1, d.banks[3], d.banks[2], d.banks[1], d.banks[0]});
      write_reg(DESC_ROW, {16'd0, d.first_row});
      next_desc_id++;
      d.desc_id = 8'(next_desc_id);
      write_reg(DESC_COUNT, {8'd0, d.desc_id, d.count});
      apb_access(1'b1, DESC_PUSH, 32'h0, data, error);
      if (error) break;
      expect_descriptor(d, current_image_id);
      engine_reads_expected += 64 * descriptor_rows(d);
      accepted++;
      total_rows += descriptor_rows(d);
    end
    read_status(status);
    if (!error || accepted < 4 || accepted > 5) fail($sformatf("bench: %0d pushes accepted before the queue refused one", accepted));
    if (!status[BUSY] || !status[QUEUE_FULL] || status[5:3] != 3'd4 || status[OWNER]) begin
      fail($sformatf("bench: STATUS %h with the queue full and no grant", status));
    end

    // program and timing writes are refused while a descriptor is queued
    write_reg(WINDOW | 12'(8'h01 << 2), 32'hFFFF_FFFF, 1'b1);
    write_reg(WINDOW | 12'(8'h90 << 2), 32'h0000_0000, 1'b1);
    write_reg(T_RCD, 32'd40, 1'b1);
    write_reg(T_GRANT, 32'd100, 1'b1);
    check_reg(T_RCD, 23);
    check_reg(T_GRANT, 8);

    // ... and while rows are read, and the scan keeps the old program
    words_before = engine_words[0] + engine_words[1];
    grant_enable = 1'b1;
    owner_seen = 1'b0;
    while (engine_words[0] + engine_words[1] < words_before + 256 * total_rows - 64) begin
      write_reg(WINDOW | 12'(8'h01 << 2), 32'hFFFF_FFFF, 1'b1);
      read_status(status);
      if (status[OWNER] && status[BUSY]) owner_seen = 1'b1;
    end
    if (!owner_seen) fail("bench: STATUS never showed BUSY and OWNER during a scan");
    wait_scan_done(20000);
    check_reg(ROWS_READ, total_rows);

    // every register word mirrored in the program window reads 0 and changes no register
    write_reg(DESC_BANKS, 32'h0100_0043);
    write_reg(DESC_ROW, 32'h0000_0123);
    write_reg(DESC_COUNT, 32'h0077_0001);
    for (logic [11:0] address = ID; address <= DESC_PUSH; address += 4) begin
      check_reg(WINDOW | address, 0);
      write_reg(WINDOW | address, (address == EVENTS) ? 32'hFFFF_FFFF : 32'h0000_0000);
      check_reg(WINDOW | address, 0);
    end
    check_reg(ROWS_READ, total_rows);
    check_reg(STATUS, 0);
    check_reg(EVENTS, 0);
    for (int i = 0; i < TIMING_REGS; i++) check_reg(T_RCD + 12'(4 * i), (i == 11) ? 8 : TIMING_RESET[i], (i == 10) ? 32'h3F : 32'h3FF);
    check_reg(DESC_BANKS, 32'h0100_0043);
    check_reg(DESC_ROW, 32'h0000_0123);
    check_reg(DESC_COUNT, 32'h0077_0001);
    write_reg(ROWS_READ, 32'h0);
    check_reg(ROWS_READ, 0);
    write_reg(EVENTS, 32'hFFFF_FFFF);
    check_reg(EVENTS, 0);

    // idle again: writes are taken
    load_program(light_program());
    write_reg(T_RCD, 32'd23);

    // Accesses that share the control word's low address bits, with another
    // control word on pwdata, leave the program alone, idle or busy.
    other_control = {11'd0, 12'd31, 5'd1, 4'b0001};
    write_reg(12'h240, other_control);
    apb_access(1'b0, WINDOW | 12'(8'h90 << 2), other_control, data, error);
    if (error !== 1'b0 || data !== 32'h0) fail($sformatf("APB at %0t: program window read gives %h pslverr %b", $realtime, data, error));
    apb_access(1'b0, 12'h240, other_control, data, error);
    if (error !== 1'b0 || data !== 32'h0) fail($sformatf("APB at %0t: reserved word 240 reads %h pslverr %b", $realtime, data, error));
    grant_enable = 1'b0;
    d = make_descriptor(5'b10101, 0, 0, 0, 1, 16'h0040, 1, 3);
    push_descriptor(d);
    write_reg(WINDOW | 12'(8'h90 << 2), other_control, 1'b1);
    write_reg(12'h240, other_control);
    apb_access(1'b0, 12'h240, other_control, data, error);
    grant_enable = 1'b1;
    wait_scan_done(8000);

    // pushes while the sequencer takes heads, retried while the queue is full
    write_reg(DESC_BANKS, {6'd0, 2'b01, 2'd0, 2'd0, 20'h00003});
    write_reg(DESC_COUNT, {8'd0, 8'hC5, 16'd1});
    for (int i = 0; i < 14; i++) begin
      d = make_descriptor(5'b00011, 0, 0, 0, 1, 16'h0080 + i, 1, 1);
      d.desc_id = 8'hC5;
      write_reg(DESC_ROW, {16'd0, d.first_row});
      error = 1'b1;
      for (int tries = 0; tries < 40 && error; tries++) begin
        apb_access(1'b1, DESC_PUSH, 32'h0, data, error);
        if (!error) begin
          expect_descriptor(d, current_image_id);
          engine_reads_expected += 64;
        end else begin
          core_cycles(30);
        end
      end
      if (error) fail("bench: the queue never took a push");
      core_cycles($urandom_range(0, 40));
    end
    wait_scan_done(20000);
    check_reg(STATUS, 0);
  endtask

  // ENGINE RESET
  task automatic run_reset_engine();
    descriptor_t d;
    logic [31:0] data;
    bit error;
    longint precharges [2];
    longint refreshes_before;
    longint phy_refreshes_before;
    watchdog_cycles = 40000;
    start_run();
    // recoveries and aborts close rows that were read in part
    whole_rows = 1'b0;
    traffic = 1'b1;
    core_cycles(400);

    // alone during the controller's traffic, with an APB access while it is low
    fork
      engine_reset_pulse(32, 0.21);
      begin
        wait (rst_n === 1'b0);
        repeat (2) @(posedge pclk);
        apb_access(1'b0, ID, 32'h0, data, error);
        // The APB side learns of the core reset through a synchronizer, so "at once"
        // is taken as a few wait states and never a wait for the core.
        if (error !== 1'b1 || data !== 32'h0 || apb_waits > 4) begin
          fail($sformatf("APB at %0t: access during rst_n gives pslverr %b data %h after %0d wait states",
                         $realtime, error, data, apb_waits));
        end
      end
    join
    first_access_after_reset("rst_n");
    core_cycles(300);
    traffic = 1'b0;
    core_cycles(100);

    // asserted while the engine presents a RD, at several points of the command cycle
    for (int j = 0; j < 4; j++) begin
      set_grant_delay(8);
      load_program(light_program());
      d = make_descriptor(5'b00100 + j, 5'b10001, 0, 0, 2, 16'h0600 + 4 * j, 2, 3);
      push_descriptor(d);
      wait_engine_reads(engine_reads + 6 + 5 * j);
      precharges[0] = all_bank_precharges[0];
      precharges[1] = all_bank_precharges[1];
      repeat (j % 2) @(posedge ctrl_clk);
      release_outstanding();
      engine_reset_pulse(32, 0.15 + 0.2 * j);
      wait_released();
      check_banks_closed("after the recovery");
      if (all_bank_precharges[0] == precharges[0] || all_bank_precharges[1] == precharges[1]) begin
        fail("bench: the recovery sent no PREab on one subchannel");
      end
      core_cycles(30);
    end

    // held low for long in a scan: the DFI comes back and refresh goes on
    set_grant_delay(8);
    load_program(light_program());
    d = make_descriptor(5'b01100, 5'b10101, 0, 0, 2, 16'h0700, 1, 3);
    push_descriptor(d);
    wait_engine_reads(engine_reads + 10);
    release_outstanding();
    @(posedge ctrl_clk);
    #(0.43 * ck_period * 2.0 * 1ns);
    engine_reads_expected = engine_reads;
    rst_n = 1'b0;
    wait_released();
    check_banks_closed("after the recovery under a long reset");
    refreshes_before = controller_refreshes;
    phy_refreshes_before = refreshes[0] + refreshes[1];
    refresh_interval = 200;
    refresh_enable = 1'b1;
    traffic = 1'b1;
    core_cycles(700);
    refresh_enable = 1'b0;
    traffic = 1'b0;
    if (controller_refreshes == refreshes_before || refreshes[0] + refreshes[1] == phy_refreshes_before) begin
      fail("bench: no refresh while rst_n was held low");
    end
    core_cycles(100);
    #(0.43 * ck_period * 2.0 * 1ns);
    rst_n = 1'b1;
    first_access_after_reset("a long rst_n");

    // asserted in each pclk cycle of a register write crossing to the core
    for (int k = 0; k < 8; k++) begin
      fork
        apb_access(1'b1, T_RCD, 32'd30 + k, data, error);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #((0.11 + 0.1 * k) * pclk_period * 1ns);
          engine_reads_expected = engine_reads;
          rst_n = 1'b0;
        end
      join
      core_cycles(32);
      #(0.2 * ck_period * 2.0 * 1ns);
      rst_n = 1'b1;
      apb_access(1'b0, T_RCD, 32'h0, data, error, 1'b1);
      if (error !== 1'b0 || data[9:0] !== 10'd23) fail($sformatf("APB at %0t: T_RCD reads %h pslverr %b after rst_n", $realtime, data, error));
    end

    recovery_after_read();
    reset_inside_refresh();
    reset_in_drain();

    // scans work afterwards
    set_grant_delay(8);
    load_program(light_program());
    d = make_descriptor(5'b00111, 0, 0, 0, 1, 16'h0800, 1, 3);
    push_descriptor(d);
    wait_scan_done(6000);
  endtask

  // rst_n one to a few cycles after a RD deep in a row, read latency 63: the
  // recovery's PREab waits T_RL + 6 after that RD, and the DFI comes back T_RP
  // later. The last pass lengthens T_RP so that STATUS shows the recovery.
  task automatic recovery_after_read();
    descriptor_t d;
    logic [31:0] status;
    longint read;
    longint act;
    longint precharges;
    longint precharge;
    longint due;
    int recovery_rp;
    bit recovery_seen;
    for (int k = 1; k <= 3; k++) begin
      recovery_rp = (k == 3) ? 300 : 23;
      set_grant_delay(8);
      set_timing(T_RL, 63);
      write_reg(T_RP, recovery_rp);
      load_program(light_program());
      d = make_descriptor(5'b01001 + k, 0, 0, 0, 1, 16'h0C00 + 2 * k, 2, 1);
      push_descriptor(d);
      wait_read_edge(engine_reads + 20 + 3 * k);
      read = last_read_cycle[0];
      act = last_engine_act_cycle;
      precharges = all_bank_precharges[0];
      repeat (k - 1) @(posedge ctrl_clk);
      #(0.3 * ck_period * 2.0 * 1ns);
      release_outstanding();
      engine_reads_expected = engine_reads;
      rst_n = 1'b0;
      core_cycles(32);
      #(0.3 * ck_period * 2.0 * 1ns);
      rst_n = 1'b1;
      recovery_seen = 1'b0;
      while (mc_scan_req === 1'b1) begin
        read_status(status);
        if (status[RECOVERY] && mc_scan_req === 1'b1) begin
          recovery_seen = 1'b1;
          if (!status[BUSY]) fail($sformatf("bench at %0t: STATUS %h shows RECOVERY without BUSY", $realtime, status));
        end
      end
      wait_released();
      read_status(status);
      if (status[RECOVERY] || status[BUSY]) fail($sformatf("bench at %0t: STATUS %h after the recovery", $realtime, status));
      if (k == 3 && !recovery_seen) fail("bench: STATUS never showed RECOVERY during a recovery of 300 cycles");
      if (all_bank_precharges[0] == precharges) begin
        fail("bench: the recovery sent no PREab");
      end else begin
        precharge = last_precharge_cycle[0];
        due = read + t_rl + 6;
        if (act + t_ras > due) due = act + t_ras;
        if (precharge < due - 1 || precharge > due + 10) begin
          fail($sformatf("bench: recovery PREab %0d cycles after the last RD and %0d after the last ACT, expected %0d after the RD",
                         precharge - read, precharge - act, due - read));
        end
        if (release_cycle - precharge < recovery_rp - 1 || release_cycle - precharge > recovery_rp + 10) begin
          fail($sformatf("bench: mc_scan_req fell %0d cycles after the recovery's PREab, T_RP is %0d", release_cycle - precharge, recovery_rp));
        end
        $display("bench: recovery after a RD, PREab %0d cycles after the RD (%0d due), mc_scan_req fell %0d cycles later (T_RP %0d)",
                 precharge - read, due - read, release_cycle - precharge, recovery_rp);
      end
      check_banks_closed("after a recovery timed by a RD");
      core_cycles(30);
    end
    t_rl = 23;
    write_reg(T_RL, 23);
  endtask

  // The controller refreshes and grants in the next cycle, and rst_n comes
  // during T_GRANT: the engine has sent no ACT, so the recovery sends nothing.
  task automatic reset_inside_refresh();
    descriptor_t d;
    int delays [4] = '{0, 2, 6, 10};
    longint acts;
    longint precharges;
    longint start;
    longint granted;
    grant_policy = GRANT_AT_ONCE;
    refresh_before_grant = 1'b1;
    foreach (delays[i]) begin
      load_program(light_program());
      write_reg(T_GRANT, 413);
      granted = grants;
      d = make_descriptor(5'b00101, 0, 0, 0, 1, 16'h0D00 + i, 1, 1);
      push_descriptor(d);
      wait_grant_edge(granted + 1);
      repeat (delays[i]) @(posedge ctrl_clk);
      #(0.2 * ck_period * 2.0 * 1ns);
      acts = engine_acts;
      precharges = all_bank_precharges[0] + all_bank_precharges[1];
      start = bench_cycle;
      release_outstanding();
      engine_reads_expected = engine_reads;
      rst_n = 1'b0;
      while (mc_scan_req === 1'b1 && bench_cycle < start + 40) @(posedge ctrl_clk);
      $display("bench: rst_n %0d cycles after a grant that followed REFab, mc_scan_req fell %0d cycles later", delays[i],
               bench_cycle - start);
      if (mc_scan_req !== 1'b0 || bench_cycle - start > 8) begin
        fail($sformatf("bench at %0t: mc_scan_req %b %0d cycles after rst_n in the T_GRANT wait", $realtime, mc_scan_req, bench_cycle - start));
      end
      core_cycles(32);
      #(0.2 * ck_period * 2.0 * 1ns);
      rst_n = 1'b1;
      core_cycles(20);
      if (engine_acts != acts || all_bank_precharges[0] + all_bank_precharges[1] != precharges) begin
        fail($sformatf("bench at %0t: the engine sent a command after rst_n in the T_GRANT wait", $realtime));
      end
    end
    if (refresh_grants < 4) fail($sformatf("bench: coverage, %0d grants right after a REFab", refresh_grants));
    refresh_before_grant = 1'b0;
    grant_policy = GRANT_SETTLED;
  endtask

  // rst_n while the engine drains after the grant fell, and after the release.
  task automatic reset_in_drain();
    descriptor_t d;
    longint precharges;
    set_grant_delay(8);
    load_program(light_program());
    d = make_descriptor(5'b01110, 5'b10111, 0, 0, 2, 16'h0E00, 1, 3);
    push_descriptor(d);
    wait_engine_reads(engine_reads + 30);
    refresh_on_takeback = 1'b0;
    takeback = 1'b1;
    core_cycles(4);
    release_outstanding();
    engine_reset_pulse(32, 0.4);
    wait_released();
    check_banks_closed("after rst_n in the drain");
    core_cycles(20);
    precharges = all_bank_precharges[0] + all_bank_precharges[1];
    engine_reset_pulse(32, 0.6);
    core_cycles(40);
    if (mc_scan_req !== 1'b0 || all_bank_precharges[0] + all_bank_precharges[1] != precharges) begin
      fail("bench: rst_n after the release sent a command or raised mc_scan_req");
    end
    refresh_on_takeback = 1'b1;
  endtask

  // APB RESET
  task automatic run_reset_apb();
    descriptor_t d;
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    watchdog_cycles = 30000;
    start_run();
    // recoveries and aborts close rows that were read in part
    whole_rows = 1'b0;
    set_grant_delay(8);
    load_program(light_program());
    write_reg(T_RP, 24);

    // alone during a scan: the scan goes on
    d = make_descriptor(5'b00010, 5'b10011, 0, 0, 2, 16'h0900, 2, 3);
    push_descriptor(d);
    wait_engine_reads(engine_reads + 20);
    apb_reset_pulse(0.4);
    first_access_after_reset("presetn");
    wait_scan_done(8000);
    check_reg(T_RP, 24);
    check_reg(T_GRANT, 8);

    // asserted in each pclk cycle of a write crossing to the core
    previous = 23;
    for (int k = 0; k < 8; k++) begin
      fork
        apb_access(1'b1, T_RCD, 32'd40 + k, data, error);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #((0.17 + 0.09 * k) * pclk_period * 1ns);
          presetn = 1'b0;
        end
      join
      repeat (4) @(posedge pclk);
      #((0.17 + 0.09 * k) * pclk_period * 1ns);
      presetn = 1'b1;
      apb_access(1'b0, T_RCD, 32'h0, data, error, 1'b1);
      if (error !== 1'b0 || (data[9:0] !== previous[9:0] && data[9:0] !== 10'(40 + k))) begin
        fail($sformatf("APB at %0t: T_RCD reads %h pslverr %b after presetn in cycle %0d of a write", $realtime, data, error, k));
      end
      previous = data;
      check_reg(T_RP, 24);
      write_reg(T_RTP, 12 + k);
      check_reg(T_RTP, 12 + k, 32'h3FF);
    end
    write_reg(T_RTP, 11);

    // an access driven while presetn is low is never taken, once the reset has acted
    @(posedge pclk);
    #(0.3 * pclk_period * 1ns);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= T_RP;
    apb_pwdata <= 32'd99;
    @(posedge pclk);
    apb_penable <= 1'b1;
    repeat (3) @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    #(0.3 * pclk_period * 1ns);
    presetn = 1'b1;
    first_access_after_reset("presetn with a driven access");
    check_reg(T_RP, 24);

    // together with rst_n, both at their minimum
    d = make_descriptor(5'b00110, 0, 0, 0, 1, 16'h0A00, 2, 3);
    push_descriptor(d);
    wait_engine_reads(engine_reads + 12);
    release_outstanding();
    fork
      apb_reset_pulse(0.5);
      engine_reset_pulse(32, 0.5);
    join
    first_access_after_reset("presetn and rst_n");
    wait_released();
    check_reg(T_RP, 23);
    check_reg(T_GRANT, 413);
    set_grant_delay(8);
    load_program(light_program());
    d = make_descriptor(5'b01110, 0, 0, 0, 1, 16'h0B00, 1, 3);
    push_descriptor(d);
    wait_scan_done(6000);
  endtask

  // CONTROLLER RESET
  task automatic run_reset_mc();
    descriptor_t first;
    descriptor_t queued;
    descriptor_t d;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    watchdog_cycles = 100000;
    start_run();
    // recoveries and aborts close rows that were read in part
    whole_rows = 1'b0;
    set_grant_delay(8);
    load_program(light_program());
    write_reg(T_RP, 24);
    traffic = 1'b1;
    core_cycles(300);

    // alone with no scan: core state stays
    controller_reset_pulse(72);
    core_cycles(300);
    traffic = 1'b0;
    check_reg(T_RP, 24);
    check_reg(T_GRANT, 8);
    check_reg(EVENTS, 0);

    // alone during a scan: abort, flagged packets, the queue dropped
    first = make_descriptor(5'b00000, 5'b00101, 5'b01010, 5'b01111, 4, 16'h0C00, 2, 3);
    push_descriptor(first);
    queued = make_descriptor(5'b10100, 0, 0, 0, 1, 16'h0D00, 1, 1);
    push_descriptor(queued);
    while (engine_words[0] + engine_words[1] < 700) @(posedge ctrl_clk);
    release_outstanding();
    forget_descriptor(queued);
    controller_reset_pulse(72);
    for (int tries = 0; tries < 40; tries++) begin
      read_status(status);
      if (!status[BUSY]) break;
    end
    if (status[BUSY] || status[5:3] != 3'd0) fail($sformatf("bench: STATUS %h after the abort", status));
    check_reg(EVENTS, 32'h1);
    core_cycles(200);
    if (packets_aborted == 0) fail("bench: no packet flagged aborted after mc_rst_n in a scan");
    write_reg(EVENTS, 32'h1);
    check_reg(EVENTS, 0);

    // later scans work with the kept program
    d = make_descriptor(5'b11011, 0, 0, 0, 1, 16'h0E00, 1, 3);
    push_descriptor(d);
    wait_scan_done(6000);

    // asserted in each pclk cycle of a register read: APB never notices
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          apb_access(1'b0, T_RP, 32'h0, data, error);
          if (error !== 1'b0 || data[9:0] !== 10'd24) fail($sformatf("APB at %0t: T_RP reads %h pslverr %b across mc_rst_n", $realtime, data, error));
        end
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #((0.2 + 0.13 * k) * pclk_period * 1ns);
          controller_reset_pulse(72);
        end
      join
    end
    d = make_descriptor(5'b11100, 0, 0, 0, 1, 16'h0F00, 1, 3);
    push_descriptor(d);
    wait_scan_done(6000);

    $display("bench: aborts after engine RDs from cycle %0d", bench_cycle);
    abort_after_read();
    abort_at_row_end();
    abort_with_rows_held();
    abort_at_freed_buffer();
    abort_in_grant_and_recovery();
  endtask

  // Arms a controller reset of 72 cycles, first sampled 'delay' edges after the
  // PHY takes the engine's RD number 'reads'.
  task automatic abort_at_read(longint reads, int delay);
    longint resets_before;
    int waited;
    int after;
    resets_before = read_resets;
    read_reset_cycle = -1;
    read_reset_delay = delay;
    read_reset_length = 72;
    read_reset_target = reads;
    waited = 0;
    after = 0;
    while (read_resets == resets_before && waited < 20000 && after <= delay + 8) begin
      @(posedge ctrl_clk);
      waited++;
      if (engine_reads >= reads) after++;
      else if (engine_reads_expected <= engine_reads) break;
    end
    if (read_resets == resets_before) fail($sformatf("bench at %0t: the scan ended before RD %0d", $realtime, reads));
    read_reset_target = -1;
    release_outstanding();
    controller_reset_wait();
  endtask

  // Read latency 63 and mc_rst_n from the cycle after a RD: no return in flight
  // reaches the controller or a buffer, and the next grant's first RD lands in its own buffer.
  task automatic abort_after_read();
    descriptor_t d;
    engine_act_log.delete();
    set_timing(T_RL, 63);
    d = make_descriptor(5'b00110, 5'b01011, 0, 0, 2, 16'h2000, 1, 1);
    push_descriptor(d);
    abort_at_read(engine_reads + 10, 1);
    wait_idle();
    check_acted_rows("abort after a RD");
    check_reg(EVENTS, 32'h1);
    write_reg(EVENTS, 32'h1);
    d = make_descriptor(5'b00110, 5'b01011, 0, 0, 2, 16'h2010, 1, 1);
    push_descriptor(d);
    wait_scan_done(6000);
    set_timing(T_RL, 23);
  endtask

  // mc_rst_n from 1 to T_RL + 2 cycles after the last RD of a row, in each of
  // the six cycles after its data reaches the first return register, and
  // twice once the row is complete but before its packet has left, which
  // must then arrive whole.
  task automatic abort_at_row_end();
    descriptor_t d;
    int delays [12] = '{1, 8, 16, 24, 25, 26, 27, 28, 29, 30, 34, 40};
    foreach (delays[i]) begin
      engine_act_log.delete();
      d = make_descriptor(5'(4 * (i % 8) + 1), 0, 0, 0, 1, 16'h2100 + i, 1, 2);
      push_descriptor(d);
      abort_at_read(engine_reads + 64, delays[i]);
      wait_idle();
      check_acted_rows($sformatf("abort %0d cycles after the last RD of a row", delays[i]));
    end
    write_reg(EVENTS, 32'h1);
  endtask

  // Aborts with rows given and partly filled, rows held by a second buffer with
  // no data yet, scans on one subchannel only, and filters held by res_ready.
  task automatic abort_with_rows_held();
    descriptor_t d;
    longint granted;
    engine_act_log.delete();
    d = make_descriptor(5'b00000, 5'b01001, 5'b10010, 5'b11011, 4, 16'h2200, 2, 3);
    push_descriptor(d);
    abort_at_read(engine_reads + 1, 1);
    wait_idle();
    check_acted_rows("abort after the first RD");
    for (int sub = 0; sub < 2; sub++) begin
      engine_act_log.delete();
      d = make_descriptor(5'b00100, 5'b01101, 0, 0, 2, 16'h2300 + 16 * sub, 3, 1 << sub);
      push_descriptor(d);
      abort_at_read(engine_reads + 150, 3);
      wait_idle();
      check_acted_rows($sformatf("abort on subchannel %0d alone", sub));
    end

    // two aborts at the minimum spacing while the filters hold their rows
    engine_act_log.delete();
    ready_mode = READY_LOW;
    d = make_descriptor(5'b00001, 5'b01010, 5'b10011, 5'b11100, 4, 16'h2400, 1, 3);
    push_descriptor(d);
    abort_at_read(engine_reads + 200, 2);
    d = make_descriptor(5'b00010, 5'b01011, 0, 0, 2, 16'h2410, 1, 3);
    granted = grants;
    push_descriptor(d);
    wait_grants(granted + 1);
    core_cycles(12);
    release_outstanding();
    controller_reset_pulse(72);
    d = make_descriptor(5'b00011, 5'b01100, 0, 0, 2, 16'h2420, 1, 3);
    push_descriptor(d);
    core_cycles(800);
    ready_mode = READY_ALWAYS;
    wait_scan_done(12000);
    wait_idle();
    check_acted_rows("two aborts while res_ready is low");
    write_reg(EVENTS, 32'h1);
  endtask

  // Waits until the engine has sent ACTs and then neither ACT nor RD for a
  // while with reads still due, which means it waits for a free buffer.
  task automatic wait_stalled(longint acts_before);
    longint acts;
    longint reads;
    int quiet;
    int waited;
    acts = engine_acts;
    reads = engine_reads;
    quiet = 0;
    waited = 0;
    while (quiet < 200 && waited < 20000) begin
      @(posedge ctrl_clk);
      waited++;
      if (engine_acts != acts || engine_reads != reads) begin
        quiet = 0;
        acts = engine_acts;
        reads = engine_reads;
      end else if (engine_acts > acts_before) begin
        quiet++;
      end
    end
    if (quiet < 200 || engine_reads >= engine_reads_expected) begin
      fail($sformatf("bench at %0t: the scan did not stall with res_ready low (%0d of %0d reads)", $realtime, engine_reads,
                     engine_reads_expected));
    end
  endtask

  // mc_rst_n's abort in the cycle of an ACT into a buffer that a row_free has
  // just freed. With every record passing and res_ready low, the filters stop
  // in their rows and the sequencer waits for a buffer, so the next ACT follows
  // the rise of res_ready by a fixed count. A first scan measures it at the
  // PHY, and the resets then start 1 cycle after and 2 to 5 cycles before
  // that ACT. Each reset must either come after the ACT at the measured cycle
  // or drop it, and the sweep must hold both kinds, so it brackets the ACT's
  // own cycle. Four banks in four bank groups fill the buffers at the full
  // read rate.
  task automatic abort_at_freed_buffer();
    image_t image;
    descriptor_t d;
    longint acts;
    longint rise;
    longint latency;
    bit dropped;
    bit kept;
    image = make_image(1, 64, 4'b0001);
    set_column(image, 0, 0, 64, 3, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    load_program(image);
    latency = -1;
    dropped = 1'b0;
    kept = 1'b0;
    // The first scan measures. In the RTL the abort meets the sequencer's
    // choice of the ACT when the reset starts 4 cycles ahead of it, and the
    // sweep reaches a cycle past that on each side, however another model of
    // the design moves its pipeline delays.
    for (int step = 0; step <= 5; step++) begin
      int lead;
      lead = (step == 0) ? 0 : (step == 1) ? -1 : step;
      engine_act_log.delete();
      ready_mode = READY_LOW;
      acts = engine_acts;
      d = make_descriptor(5'b00101, 5'b01101, 5'b10101, 5'b11101, 4, 16'h2600 + 16 * lead, 3, 1);
      push_descriptor(d);
      wait_stalled(acts);

      // res_ready on a known edge, and the reset on a PHY cycle
      @(posedge ctrl_clk);
      #(0.001ns);
      acts = engine_acts;
      rise = tb_phy_pkg::cycle;
      ready_mode = READY_ALWAYS;
      if (lead != 0) cycle_reset_at = rise + latency - lead;
      while (engine_acts == acts && !reset_active && tb_phy_pkg::cycle - rise < 4000) @(posedge ctrl_clk);
      if (lead == 0) begin
        if (engine_acts == acts) fail($sformatf("bench at %0t: no ACT after res_ready rose", $realtime));
        latency = last_engine_act_cycle - rise;
        $display("bench: ACT into a freed buffer %0d cycles after res_ready rose", latency);
        wait_scan_done(20000);
      end else begin
        while (reset_active && engine_acts == acts) @(posedge ctrl_clk);
        $display("bench: mc_rst_n from %0d cycles before the ACT into a freed buffer, ACT %s", lead,
                 engine_acts == acts ? "dropped" : "sent");
        if (engine_acts == acts) begin
          dropped = 1'b1;
        end else if (last_engine_act_cycle - rise == latency) begin
          kept = 1'b1;
        end else begin
          fail($sformatf("bench at %0t: ACT %0d cycles after res_ready rose, measured %0d", $realtime,
                         last_engine_act_cycle - rise, latency));
        end
        while (cycle_reset_at >= 0) @(posedge ctrl_clk);
        release_outstanding();
        controller_reset_wait();
        wait_scan_done(6000);
        wait_idle();
        check_acted_rows($sformatf("abort %0d cycles before an ACT into a freed buffer", lead));
        write_reg(EVENTS, 32'h1);
      end
    end
    if (!dropped || !kept) fail("bench: the resets do not bracket the ACT into a freed buffer");
    load_program(light_program());
  endtask

  // mc_rst_n in the T_GRANT wait, and during a recovery after rst_n.
  task automatic abort_in_grant_and_recovery();
    descriptor_t d;
    longint acts;
    longint granted;
    set_grant_delay(300);
    granted = grants;
    d = make_descriptor(5'b10001, 0, 0, 0, 1, 16'h2500, 1, 3);
    push_descriptor(d);
    wait_grants(granted + 1);
    core_cycles(20);
    acts = engine_acts;
    release_outstanding();
    controller_reset_pulse(72);
    wait_idle();
    if (engine_acts != acts) fail("bench: the engine sent an ACT after mc_rst_n in the T_GRANT wait");

    set_grant_delay(8);
    d = make_descriptor(5'b10010, 0, 0, 0, 1, 16'h2510, 1, 3);
    push_descriptor(d);
    wait_engine_reads(engine_reads + 12);
    release_outstanding();
    fork
      engine_reset_pulse(32, 0.5);
      begin
        core_cycles(12);
        controller_reset_pulse(72);
      end
    join
    first_access_after_reset("rst_n and mc_rst_n in its recovery");
    wait_released();
    check_banks_closed("after mc_rst_n in a recovery");
    set_grant_delay(8);
    load_program(light_program());
    write_reg(T_RP, 24);
    d = make_descriptor(5'b10011, 0, 0, 0, 1, 16'h2520, 1, 3);
    push_descriptor(d);
    wait_scan_done(6000);
  endtask

  // RANDOM RESETS
  // Random traffic, then any set of the three resets at their minimum, together or staggered.
  task automatic run_reset_random();
    descriptor_t d;
    logic [31:0] data;
    int which;
    bit engine_reset;
    watchdog_cycles = 40000;
    start_run();
    // recoveries and aborts close rows that were read in part
    whole_rows = 1'b0;
    engine_reset = 1'b1;
    for (int iteration = 0; iteration < 4; iteration++) begin
      if (engine_reset) set_grant_delay(8);
      load_program(random_program());
      traffic = $urandom_range(1);
      ready_mode = $urandom_range(1) ? READY_RANDOM : READY_ALWAYS;
      d = make_descriptor($urandom_range(31), 0, 0, 0, 1, $urandom_range(16'hFFFF), 1, $urandom_range(1, 3));
      push_descriptor(d);
      core_cycles($urandom_range(50, 900));

      which = $urandom_range(1, 7);
      engine_reset = which[0];
      if (which[0] || which[2]) release_outstanding();
      $display("bench: iteration %0d resets %03b (mc_rst_n, presetn, rst_n) at %0t", iteration, which[2:0], $realtime);
      fork
        if (which[0]) begin
          core_cycles($urandom_range(0, 20));
          engine_reset_pulse(32, 0.05 + 0.9 * $urandom_range(99) / 100.0);
        end
        if (which[1]) begin
          core_cycles($urandom_range(0, 20));
          apb_reset_pulse(0.05 + 0.9 * $urandom_range(99) / 100.0);
        end
        if (which[2]) begin
          core_cycles($urandom_range(0, 20));
          controller_reset_pulse(72);
        end
      join
      first_access_after_reset("random resets");
      wait_released();
      ready_mode = READY_ALWAYS;
      wait_scan_done(8000);
      read_reg(T_GRANT, data);
      if (data[9:0] !== (engine_reset ? 10'd413 : 10'd8)) fail($sformatf("bench: T_GRANT %0d after resets %b", data, which));
    end
    traffic = 1'b0;
    if (engine_reset) set_grant_delay(8);
    load_program(light_program());
    d = make_descriptor(5'b10010, 0, 0, 0, 1, 16'h1000, 1, 3);
    push_descriptor(d);
    wait_scan_done(6000);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "scan_select": run_scan_select();
      "full_select": run_full_select();
      "ecc": run_ecc();
      "fields": run_fields();
      "constants": run_constants();
      "backpressure": run_backpressure();
      "passthrough": run_passthrough();
      "handover": run_handover();
      "apb": run_apb();
      "reset_engine": run_reset_engine();
      "reset_apb": run_reset_apb();
      "reset_mc": run_reset_mc();
      "reset_random": run_reset_random();
      default: fail($sformatf("bench: no run named %s", test_name));
    endcase
    finish_run();
  endtask
