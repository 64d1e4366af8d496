// Self-checking testbench of one filter partition at its own ports.
module sfe_part_tb;

  // The build of the widest partition defines PART_LANES. Netlists and the
  // mutated design have no parameters, so every other build instantiates
  // the partition without one.
`ifdef PART_LANES
  localparam int LANES = `PART_LANES;
`else
  localparam int LANES = sfe_pkg::LANES;
`endif

  import tb_ref_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [13:0]  scan_in;
  wire  [13:0]  scan_out;
  logic         row_valid;
  logic         row_buf;
  logic [7:0]   row_addr;
  logic         row_last;
  logic [127:0] row_data;
  wire  [1:0]   row_free;
  logic         cfg_valid;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          out_valid;
  wire          out_last;
  wire  [127:0] out_data;
  logic         out_ready;

  // DESIGN
`ifdef PART_LANES
  sfe_part #(.LANES(LANES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .row_valid (row_valid),
    .row_buf   (row_buf),
    .row_addr  (row_addr),
    .row_last  (row_last),
    .row_data  (row_data),
    .row_free  (row_free),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready)
  );
`else
  sfe_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .row_valid (row_valid),
    .row_buf   (row_buf),
    .row_addr  (row_addr),
    .row_last  (row_last),
    .row_data  (row_data),
    .row_free  (row_free),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready)
  );
`endif

  // BENCH STATE
  string   test_name;
  int      seed;
  realtime period;
  longint  cycle;
  longint  watchdog_cycles;
  bit      checks_on;
  image_t  program_image;     // program as the partition holds it
  int      next_row;          // source of row contents

  // Each buffer as the bench has written it. A word keeps its value through
  // resets and test mode, as the memory does.
  row_bits_t buffer_bits [2];
  bit        buffer_free [2];

  // Filter order: buffers whose row_free is due, and the expected packets.
  int           free_due [$];
  int           packet_length [$];
  logic [127:0] packet_words [$];
  logic [127:0] received [$];

  int      rows_queued;
  int      records_seen;
  int      records_passed;
  int      least_cycles [$];   // the throughput rule's fewest cycles for each row
  int      rows_freed;
  longint  free_cycles [$];    // cycle of each row_free pulse
  int      packets_seen;
  longint  words_out;
  longint  last_event;        // cycle of the last row_free or word taken

  // CLOCK
  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.714;
    // Half periods of whole picoseconds that add up to the period exactly.
    high = $floor(period * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #((period - high) * 1ns);
      clk = 1'b1;
      #(high * 1ns);
      clk = 1'b0;
    end
  end

  // ROW PORT
  // One entry a cycle: {valid, buffer, address, last, data}.
  logic [138:0] port_queue [$];

  always @(negedge clk) begin
    if (port_queue.size() > 0) begin
      {row_valid, row_buf, row_addr, row_last, row_data} = port_queue.pop_front();
    end else begin
      row_valid = 1'b0;
    end
  end

  // RESULT PORT
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  int ready_mode;
  int ready_percent;
  int burst_on;
  int burst_off;
  int burst_count;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_RANDOM: out_ready = $urandom_range(99) < ready_percent;
      READY_BURSTS: begin
        burst_count = (burst_count + 1) % (burst_on + burst_off);
        out_ready = burst_count < burst_on;
      end
      default: out_ready = 1'b0;
    endcase
  end

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (checks_on) begin
      if ($isunknown({out_valid, row_free})) begin
        fail($sformatf("bench at %0t: out_valid %b row_free %b unknown", $realtime, out_valid, row_free));
      end else begin
        if (row_free != 2'b00) take_row_free();
        if (out_valid && out_ready === 1'b1) begin
          if ($isunknown(out_last)) fail($sformatf("bench at %0t: out_last unknown", $realtime));
          received.push_back(out_data);
          words_out++;
          last_event = cycle;
          if (out_last) take_packet();
        end
      end
    end
  end

  function automatic void take_row_free();
    int buffer;
    last_event = cycle;
    buffer = row_free[1] ? 1 : 0;
    if (row_free == 2'b11) begin
      fail($sformatf("bench at %0t: row_free %b names both buffers", $realtime, row_free));
    end else if (free_due.size() == 0) begin
      fail($sformatf("bench at %0t: row_free[%0d] with no row in the filter", $realtime, buffer));
    end else if (free_due[0] != buffer) begin
      fail($sformatf("bench at %0t: row_free[%0d], the row of buffer %0d is first", $realtime, buffer, free_due[0]));
    end else begin
      void'(free_due.pop_front());
      buffer_free[buffer] = 1'b1;
      rows_freed++;
      free_cycles.push_back(cycle);
    end
  endfunction

  function automatic void take_packet();
    int length;
    packets_seen++;
    if (packet_length.size() == 0) begin
      fail($sformatf("bench at %0t: packet of %0d words with no row sent", $realtime, received.size()));
      received.delete();
      return;
    end
    length = packet_length.pop_front();
    if (received.size() != length) begin
      fail($sformatf("bench at %0t: packet %0d has %0d words, expected %0d", $realtime, packets_seen, received.size(), length));
    end else begin
      foreach (received[i]) begin
        if (received[i] !== packet_words[i]) begin
          fail($sformatf("bench at %0t: packet %0d word %0d of %0d\n    got      %032h\n    expected %032h", $realtime,
                         packets_seen, i, length, received[i], packet_words[i]));
          break;
        end
      end
    end
    repeat (length) void'(packet_words.pop_front());
    received.delete();
  endfunction

  // RESET
  // Held for 32 cycles, as the top's core reset. Rows and packets in flight
  // are lost, both buffers are free and the program is cleared.
  task automatic reset_partition();
    @(negedge clk);
    rst_n = 1'b0;
    checks_on = 1'b0;
    port_queue.delete();
    cfg_valid = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    free_due.delete();
    packet_length.delete();
    packet_words.delete();
    received.delete();
    buffer_free[0] = 1'b1;
    buffer_free[1] = 1'b1;
    program_image = '0;
    repeat (2) @(negedge clk);
    checks_on = 1'b1;
  endtask

  // PROGRAM
  // Written only while no row is in the partition, with the control word last.
  task automatic load_program(image_t image);
    int count;
    if (!program_valid(image)) fail("bench: program is not valid");
    count = column_count(image);
    for (int c = 0; c < count; c++) begin
      for (int k = 0; k < 5; k++) write_word(10'(8 * c + k), image[8*c+k]);
    end
    for (int t = 0; t < 4; t++) write_word(10'(8'h80 + t), image[8'h80 + t]);
    write_word(10'h090, image[8'h90]);
    @(negedge clk);
    cfg_valid = 1'b0;
    program_image = image;
  endtask

  task automatic write_word(logic [9:0] address, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  // Few records and a narrow projection: packets of three to five words.
  function automatic image_t short_program();
    image_t image;
    image = make_image(2, 4096, 4'b0001);
    set_column(image, 0, 8 * $urandom_range(100), 16, 2, 1'b1, 64'h8000);
    set_column(image, 1, 2000 + $urandom_range(1000), 40, 3, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    return image;
  endfunction

  // Half of 64 records pass with a 32-bit field: about eleven words.
  function automatic image_t middle_program();
    image_t image;
    image = make_image(1, 512, 4'b0001);
    set_column(image, 0, $urandom_range(400), 32, 2, 1'b1, 64'h8000_0000);
    set_literal(image, 0, 0, 1);
    return image;
  endfunction

  // Every record passes with all of its 64 bits: 262 words.
  function automatic image_t full_program();
    image_t image;
    image = make_image(1, 64, 4'b0001);
    set_column(image, 0, 0, 64, 3, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    return image;
  endfunction

  // Two or three columns of random place, width and operation.
  function automatic image_t random_program();
    image_t image;
    int length;
    int count;
    int column_end;
    length = 8 * $urandom_range(8, 256);
    count = $urandom_range(2, 3);
    image = make_image(count, length, 4'($urandom_range(1, 15)));
    column_end = 0;
    for (int c = 0; c < count; c++) begin
      int width;
      int limit;
      limit = column_end + 1 + $urandom_range(length - column_end - count + c);
      width = $urandom_range(1, limit - column_end < 64 ? limit - column_end : 64);
      column_end = limit;
      set_column(image, c, limit - width, width, $urandom_range(5), 1'($urandom_range(1)),
                 {$urandom(), $urandom()} >> (64 - width + 1), {$urandom(), $urandom()} >> (64 - width));
      for (int t = 0; t < 4; t++) set_literal(image, t, c, $urandom_range(3));
    end
    if (!program_valid(image)) image = middle_program();
    return image;
  endfunction

  // ROWS
  function automatic row_bits_t new_row();
    int corrected;
    int uncorrectable;
    next_row++;
    return row_bits(next_row % 2, next_row % 8, next_row % 4, 16'h3000 + next_row, corrected, uncorrectable);
  endfunction

  // Words of a row in random order with the row_last word last. Words that
  // are left out keep the buffer's earlier content.
  function automatic void row_words(int buffer, row_bits_t bits, int words, int gap_percent, ref logic [138:0] entries [$]);
    int order [$];
    for (int w = 0; w < 256; w++) order.push_back(w);
    order.shuffle();
    entries.delete();
    for (int i = 0; i < words; i++) begin
      while ($urandom_range(99) < gap_percent) entries.push_back('0);
      entries.push_back({1'b1, 1'(buffer), 8'(order[i]), i == words - 1, bits[128*order[i] +: 128]});
      buffer_bits[buffer][128*order[i] +: 128] = bits[128*order[i] +: 128];
    end
  endfunction

  function automatic void expect_row(int buffer);
    logic [127:0] words [$];
    filter_row(program_image, buffer_bits[buffer], words);
    words[0][0] = 1'(buffer);
    free_due.push_back(buffer);
    packet_length.push_back(words.size());
    foreach (words[i]) packet_words.push_back(words[i]);
    rows_queued++;
    records_seen += int'(words[words.size()-1][15:0]);
    records_passed += int'(words[words.size()-1][31:16]);
    least_cycles.push_back(least_row_cycles(program_image, words));
    note_open_records(program_image, words);
  endfunction

  // Queues one row for a free buffer, or two rows whose words interleave when
  // both buffers are free.
  function automatic int queue_rows(int most, int gap_percent, int words = 256);
    logic [138:0] first [$];
    logic [138:0] second [$];
    if (buffer_free[0] && buffer_free[1] && most > 1 && $urandom_range(1)) begin
      buffer_free[0] = 1'b0;
      buffer_free[1] = 1'b0;
      row_words(0, new_row(), words, gap_percent, first);
      row_words(1, new_row(), words, gap_percent, second);
      while (first.size() > 0 || second.size() > 0) begin
        if (second.size() == 0 || (first.size() > 0 && $urandom_range(1))) begin
          if (first.size() == 1) expect_row(0);
          port_queue.push_back(first.pop_front());
        end else begin
          if (second.size() == 1) expect_row(1);
          port_queue.push_back(second.pop_front());
        end
      end
      return 2;
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (buffer_free[buffer]) begin
        buffer_free[buffer] = 1'b0;
        row_words(buffer, new_row(), words, gap_percent, first);
        foreach (first[i]) port_queue.push_back(first[i]);
        expect_row(buffer);
        return 1;
      end
    end
    return 0;
  endfunction

  // Sends rows as buffers come free.
  task automatic feed(int rows, int gap_percent);
    int sent;
    sent = 0;
    while (sent < rows) begin
      while (!buffer_free[0] && !buffer_free[1]) @(posedge clk);
      sent += queue_rows(rows - sent, gap_percent);
    end
  endtask

  // WAITS
  task automatic wait_quiet(int cycles);
    while (port_queue.size() > 0 || cycle - last_event < cycles) @(posedge clk);
  endtask

  task automatic wait_drained();
    while (port_queue.size() > 0 || free_due.size() > 0 || packet_length.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // RUNS
  // out_ready held low while rows keep coming: the partition fills its
  // overflow buffer and stalls, and every packet leaves whole and in order
  // once out_ready rises. From an empty output it must complete as many of
  // the next rows as fit into 256 words of packets, up to five.
  bit feeding;

  // rows freed while out_ready was low
  function automatic void check_freed_low(int number, int freed_before);
    int bound;
    int total;
    bound = 0;
    total = 0;
    while (bound < 5 && bound < packet_length.size() && total + packet_length[bound] <= 256) begin
      total += packet_length[bound];
      bound++;
    end
    $display("bench: program %0d, %0d rows freed with out_ready low, at least %0d due (%0d words)", number,
             rows_freed - freed_before, bound, total);
    if (rows_freed - freed_before < bound) begin
      fail($sformatf("bench: %0d rows freed with out_ready low, expected at least %0d", rows_freed - freed_before, bound));
    end
  endfunction

  task automatic run_overflow();
    image_t programs [4];
    int rows [4] = '{14, 10, 5, 14};
    programs[0] = short_program();
    programs[1] = middle_program();
    programs[2] = full_program();
    programs[3] = short_program();
    foreach (programs[p]) begin
      int freed_before;
      load_program(programs[p]);
      ready_mode = READY_LOW;
      freed_before = rows_freed;
      last_event = cycle;
      feeding = 1'b1;
      fork
        begin
          feed(rows[p], (p == 3) ? 40 : 5);
          feeding = 1'b0;
        end
      join_none
      wait_quiet(1500);
      check_freed_low(p, freed_before);

      // long stalls while the rest arrives
      burst_on = 1 + $urandom_range(60);
      burst_off = 200 + $urandom_range(400);
      burst_count = 0;
      ready_mode = READY_BURSTS;
      while (feeding) @(posedge clk);
      wait_drained();
      ready_mode = READY_ALWAYS;
    end
  endtask

  // Random stalls of every length, rows that interleave and arrive with gaps,
  // and random programs.
  task automatic run_stalls();
    for (int p = 0; p < 6; p++) begin
      load_program((p == 0) ? full_program() : random_program());
      case (p % 3)
        0: begin
          ready_percent = 20 + $urandom_range(60);
          ready_mode = READY_RANDOM;
        end
        1: begin
          burst_on = 1 + $urandom_range(20);
          burst_off = 1 + $urandom_range(80);
          burst_count = 0;
          ready_mode = READY_BURSTS;
        end
        default: ready_mode = READY_ALWAYS;
      endcase
      feed(3 + $urandom_range(3), $urandom_range(50));
      wait_drained();
      ready_mode = READY_ALWAYS;
    end
  endtask

  // Shift mode with the row port toggling: the staging memories must keep
  // their words, which rows that write only a few words then show.
  task automatic run_test_mode();
    load_program(middle_program());
    ready_mode = READY_ALWAYS;
    feed(2, 0);
    wait_drained();

    // shift, with every port toggling
    @(negedge clk);
    checks_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    ready_percent = 50;
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 600; i++) begin
      port_queue.push_back({1'b1, 1'($urandom_range(1)), 8'($urandom_range(255)), 1'b0, {$urandom(), $urandom(), $urandom(), $urandom()}});
    end
    while (port_queue.size() > 0) begin
      @(negedge clk);
      cfg_valid = 1'($urandom_range(1));
      cfg_addr = 10'($urandom());
      cfg_wdata = $urandom();
      scan_in = 14'($urandom());
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ready_mode = READY_ALWAYS;
    reset_partition();

    // rows that write a few words over each buffer's content from before the shift
    load_program(middle_program());
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic [138:0] entries [$];
      buffer_free[buffer] = 1'b0;
      row_words(buffer, new_row(), 1 + 2 * buffer, 10, entries);
      foreach (entries[i]) port_queue.push_back(entries[i]);
      expect_row(buffer);
    end
    wait_drained();

    // and whole rows again
    load_program(random_program());
    feed(3, 10);
    wait_drained();
  endtask

  // FILTER RATE
  // Each word of these programs holds at most LANES field ends and adds at
  // most 128 payload bits, so it is filtered in one cycle, and a row whose
  // last record ends in word 255 takes at most 256 cycles and 8 more.
  localparam int ROW_CYCLES = 256 + 8;

  // Rows to buffers 0 and 1 in turn, each written as soon as its buffer is
  // free, one word a cycle up to word 255. The first two are whole rows, and
  // later rows write only their last 16 words over the buffer's earlier
  // content, so that each is complete well before the filter needs it. Whole
  // rows would add the partition's latency from row_last to row_free to every
  // second interval, and nothing bounds that latency.
  localparam int SHORT_WORDS = 16;

  task automatic feed_in_turn(int rows);
    for (int r = 0; r < rows; r++) begin
      int buffer;
      int first;
      row_bits_t bits;
      buffer = r % 2;
      first = (r < 2) ? 0 : 256 - SHORT_WORDS;
      wait (buffer_free[buffer]);
      buffer_free[buffer] = 1'b0;
      bits = new_row();
      for (int w = first; w < 256; w++) begin
        port_queue.push_back({1'b1, 1'(buffer), 8'(w), w == 255, bits[128*w +: 128]});
        buffer_bits[buffer][128*w +: 128] = bits[128*w +: 128];
      end
      expect_row(buffer);
    end
  endtask

  // Programs whose words may take more than one cycle are timed with
  // one_cycle at 0 and judged by the caller from slowest_row.
  longint slowest_row;

  task automatic time_rows(image_t image, int rows, bit one_cycle = 1'b1);
    longint most;
    string intervals;
    if (one_cycle && fields_per_word(image) > LANES) begin
      fail($sformatf("bench: %0d fields end in a word, more than LANES %0d", fields_per_word(image), LANES));
    end
    load_program(image);
    ready_mode = READY_ALWAYS;
    free_cycles.delete();
    repeat (20) @(negedge clk);
    feed_in_turn(rows);
    wait_drained();

    // intervals from the first row_free on
    most = 0;
    intervals = "";
    for (int i = 1; i < free_cycles.size(); i++) begin
      longint interval;
      interval = free_cycles[i] - free_cycles[i-1];
      if (interval > most) most = interval;
      intervals = {intervals, $sformatf(" %0d", interval)};
    end
    slowest_row = most;
    $display("bench: LANES %0d, %0d columns of record length %0d, row_free intervals%s", LANES, column_count(image),
             record_length(image), intervals);
    if (free_cycles.size() != rows) begin
      fail($sformatf("bench: %0d row_free pulses for %0d rows", free_cycles.size(), rows));
    end else if (one_cycle && most > ROW_CYCLES) begin
      fail($sformatf("bench: rows freed up to %0d cycles apart, at most %0d allowed", most, ROW_CYCLES));
    end
  endtask

  // Rows that never pass, each record with one 64-bit projected column: four
  // field ends and two payload bits a word.
  task automatic run_filter_rate();
    image_t image;
    image = make_image(2, 64, 4'b0001);
    set_column(image, 0, 0, 1, 6, 1'b0, 64'h0);
    set_column(image, 1, 0, 64, 1, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    time_rows(image, 6);
  endtask

  // One record of 128 bits a word with LANES projected 64-bit columns, none
  // passing: LANES field ends and one payload bit a word.
  task automatic run_filter_lanes();
    image_t image;
    image = make_image(LANES, 128, 4'b0001);
    for (int c = 0; c < LANES; c++) set_column(image, c, 51 + c, 64, 6, 1'b1, 64'h0);
    set_literal(image, 0, 0, 1);
    time_rows(image, 6);
  endtask

  // LONG RECORDS
  // Records of 256 bits, so that record k lies in words 2k and 2k+1. Columns 0
  // to 7 are projected 64-bit fields that end in the first word, and column 8
  // decides the record in the second.
  function automatic image_t long_program(int decider_offset, int decider_width, int op, logic [63:0] a,
                                          logic [63:0] b = '0);
    image_t image;
    image = make_image(9, 256, 4'b0001);
    for (int c = 0; c < 8; c++) set_column(image, c, 8 * c, 64, 0, 1'b1, {$urandom(), $urandom()});
    set_column(image, 8, decider_offset, decider_width, op, 1'b0, a, b);
    set_literal(image, 0, 8, 1);
    return image;
  endfunction

  // Fourteen projected fields end in the first word, one pass at LANES 14
  // and two at 8. Column 14 passes about half the records.
  function automatic image_t wide_long_program();
    image_t image;
    image = make_image(15, 256, 4'b0001);
    for (int c = 0; c < 14; c++) set_column(image, c, c, 64, $urandom_range(7), 1'b1, {$urandom(), $urandom()});
    set_column(image, 14, 128 + $urandom_range(112), 16, 2, 1'b0, 64'h8000);
    set_literal(image, 0, 14, 1);
    return image;
  endfunction

  int slowest_word;   // most cycles the rule gives one word, since last cleared

  // Fewest cycles that the throughput rule gives a row, from its expected
  // packet. A record adds its pass bit and, if it passes, every projected
  // field in the word where its last column ends, wherever the fields ended.
  // Every word up to the end of the last record takes at least one cycle.
  function automatic int least_row_cycles(image_t image, logic [127:0] words [$]);
    int length;
    int last;
    int kept;
    int position;
    int end_word;
    int total;
    int fields [256];
    int bits [256];

    length = record_length(image);
    last = column_count(image) - 1;
    kept = 0;
    for (int c = 0; c <= last; c++) if (column_projected(image, c)) kept += column_width(image, c);
    foreach (fields[w]) begin
      fields[w] = 0;
      bits[w] = 0;
    end

    position = 0;
    for (int k = 0; k < ROW_BITS / length; k++) begin
      int decide_word;
      bit pass;
      for (int c = 0; c <= last; c++) fields[(k * length + column_offset(image, c) + column_width(image, c) - 1) / 128]++;
      decide_word = (k * length + column_offset(image, last) + column_width(image, last) - 1) / 128;
      pass = words[1 + position / 128][position % 128];
      bits[decide_word] += pass ? 1 + kept : 1;
      position += pass ? 1 + kept : 1;
    end

    end_word = (ROW_BITS / length * length - 1) / 128;
    total = 0;
    foreach (fields[w]) begin
      int cycles;
      cycles = (fields[w] + LANES - 1) / LANES;
      if (w <= end_word && cycles == 0) cycles = 1;
      if ((bits[w] + 127) / 128 > cycles) cycles = (bits[w] + 127) / 128;
      if (cycles > slowest_word) slowest_word = cycles;
      total += cycles;
    end
    return total;
  endfunction

  function automatic void check_mixed(string what, int seen_before, int passed_before);
    int seen;
    int passed;
    seen = records_seen - seen_before;
    passed = records_passed - passed_before;
    $display("bench: %s, %0d of %0d records passed", what, passed, seen);
    if (passed == 0 || passed == seen) fail($sformatf("bench: %s, %0d of %0d records passed, expected some of each", what, passed, seen));
  endfunction

  // The rule gives passing records only a lower bound, so their rows are held
  // to twice the rule's fewest cycles and 8 more.
  task automatic time_long_rows(string what, image_t image, int rows, bit every_record = 1'b0);
    int seen_before;
    int passed_before;
    int least;
    seen_before = records_seen;
    passed_before = records_passed;
    least_cycles.delete();
    time_rows(image, rows, 1'b0);
    least = 0;
    foreach (least_cycles[i]) if (least_cycles[i] > least) least = least_cycles[i];
    $display("bench: %s, rows freed up to %0d cycles apart, the rule's fewest %0d", what, slowest_row, least);
    if (slowest_row > 2 * least + 8) begin
      fail($sformatf("bench: %s, rows freed up to %0d cycles apart, at most %0d allowed", what, slowest_row, 2 * least + 8));
    end
    if (every_record) check_passed(what, seen_before, passed_before, 1'b1);
    else check_mixed(what, seen_before, passed_before);
  endtask

  // out_ready low until the filter stops on a full result path, then random.
  task automatic stall_long_rows(string what, int number, image_t image, int rows);
    int seen_before;
    int passed_before;
    int freed_before;
    seen_before = records_seen;
    passed_before = records_passed;
    load_program(image);
    feeding = 1'b1;
    fork
      begin
        feed(rows, $urandom_range(20));
        feeding = 1'b0;
      end
    join_none

    freed_before = rows_freed;
    ready_mode = READY_LOW;
    last_event = cycle;
    wait_quiet(1500);
    check_freed_low(number, freed_before);
    if (free_due.size() == 0) fail($sformatf("bench: %s, out_ready low never stopped the filter", what));

    ready_percent = 20 + $urandom_range(60);
    ready_mode = READY_RANDOM;
    while (feeding) @(posedge clk);
    ready_mode = READY_ALWAYS;
    wait_drained();
    check_mixed(what, seen_before, passed_before);
  endtask

  task automatic run_long_records();
    watchdog_cycles = 150000;

    // No record passes. Each adds one bit in its second word, so every word
    // takes one cycle.
    time_rows(long_program(128, 1, 6, 64'h0), 6);
    $display("FIGURE long_record_fail_row_cycles %0d", slowest_row);

    // About half pass, decided by one bit or by a 16-bit range.
    time_long_rows("one-bit decision", long_program(128 + $urandom_range(127), 1, 0, 64'h0), 5);
    stall_long_rows("range decision, out_ready low", 2, long_program(128 + $urandom_range(112), 16, 4, 64'h0, 64'h7FFF), 5);

    // fourteen field ends in the first word
    time_long_rows("fourteen columns", wide_long_program(), 4);
    stall_long_rows("fourteen columns, out_ready low", 4, wide_long_program(), 4);
  endtask

  // OPEN RECORDS
  // Fifteen projected columns end in one to three clusters of at most 128
  // bits, and column 15 decides the record in its last word. The record is
  // open until then, with 959 kept bits behind its placeholder. One column
  // is 62 bits wide, so that a passing record of 1,023 bits leaves the next
  // placeholder one bit lower and placeholders reach the top of a word.
  function automatic image_t open_program(int length, int clusters, logic [63:0] limit, bit decider_projected);
    image_t image;
    int sizes [$];
    int cluster_words [$];
    int narrow;
    int column;
    int last_bit;

    image = make_image(16, length, 4'b0001);
    narrow = $urandom_range(14);

    // cluster sizes and words, all at least two words before the record's last
    for (int i = 0; i < clusters; i++) sizes.push_back(1);
    for (int i = clusters; i < 15; i++) sizes[$urandom_range(clusters - 1)]++;
    for (int w = 0; w <= length / 128 - 3; w++) cluster_words.push_back(w);
    cluster_words.shuffle();
    cluster_words = cluster_words[0:clusters-1];
    cluster_words.sort();

    column = 0;
    last_bit = 62;    // the first field ends at bit 63 or later
    foreach (sizes[i]) begin
      int first;
      int candidates [$];
      first = (last_bit + 1 > 128 * cluster_words[i]) ? last_bit + 1 : 128 * cluster_words[i];
      for (int b = first; b < 128 * cluster_words[i] + 128; b++) candidates.push_back(b);
      candidates.shuffle();
      candidates = candidates[0:sizes[i]-1];
      candidates.sort();
      foreach (candidates[j]) begin
        int width;
        width = (column == narrow) ? 62 : 64;
        set_column(image, column, candidates[j] + 1 - width, width, $urandom_range(7), 1'b1, {$urandom(), $urandom()});
        column++;
      end
      last_bit = candidates[$];
    end

    // the deciding column: field < limit
    last_bit = length - 1 - $urandom_range(55);
    set_column(image, 15, last_bit - 63, 64, 2, decider_projected, limit);
    set_literal(image, 0, 15, 1);
    return image;
  endfunction

  // What the rows exercised, worked out from their expected packets. A record
  // is open when its column 0 ends in an earlier word than its column 15.
  int open_passed;
  int open_failed;
  int failed_high;         // open, failing, placeholder at bit 64 or above, after a passing record
  int most_open_words;     // result words from the placeholder to the last bit kept while open
  int most_word_bits;      // kept bits of the fields and pass bits that end in one row word

  function automatic void note_open_records(image_t image, logic [127:0] words [$]);
    int length;
    int last;
    int position;
    int word_bits [256];
    bit previous_pass;

    length = record_length(image);
    last = column_count(image) - 1;
    position = 0;
    previous_pass = 1'b0;
    foreach (word_bits[w]) word_bits[w] = 0;
    for (int k = 0; k < ROW_BITS / length; k++) begin
      int decide_word;
      int first_word;
      int open_bits;
      int kept_bits;
      bit pass;

      pass = words[1 + position / 128][position % 128];
      first_word = (k * length + column_offset(image, 0) + column_width(image, 0) - 1) / 128;
      decide_word = (k * length + column_offset(image, last) + column_width(image, last) - 1) / 128;
      word_bits[first_word]++;
      open_bits = 1;
      kept_bits = 0;
      for (int c = 0; c <= last; c++) begin
        int end_word;
        end_word = (k * length + column_offset(image, c) + column_width(image, c) - 1) / 128;
        if (column_projected(image, c)) begin
          if (pass || end_word < decide_word) word_bits[end_word] += column_width(image, c);
          if (end_word < decide_word) open_bits += column_width(image, c);
          kept_bits += column_width(image, c);
        end
      end

      if (first_word < decide_word) begin
        if (pass) open_passed++;
        else open_failed++;
        if (!pass && previous_pass && position % 128 >= 64) failed_high++;
        if ((position % 128 + open_bits - 1) / 128 + 1 > most_open_words) most_open_words = (position % 128 + open_bits - 1) / 128 + 1;
      end
      position += pass ? 1 + kept_bits : 1;
      previous_pass = pass;
    end
    foreach (word_bits[w]) if (word_bits[w] > most_word_bits) most_word_bits = word_bits[w];
  endfunction

  // Records pass when a random 64-bit field is below a limit between
  // quarters * 2^62 and one quarter more.
  function automatic logic [63:0] pass_limit(int quarters);
    return {2'(quarters), 30'($urandom()), $urandom()};
  endfunction

  // Two programs fill u_result with out_ready low and then see random
  // stalls, one of records of 4,096 bits sees bursts, and one has every
  // record fail, so its rows complete only if dropped words return their
  // credits.
  task automatic run_open_records();
    image_t programs [4];
    int rows [4] = '{7, 5, 5, 4};
    open_passed = 0;
    open_failed = 0;
    failed_high = 0;
    most_open_words = 0;
    most_word_bits = 0;
    programs[0] = open_program(8 * $urandom_range(136, 200), 2, pass_limit(2), 1'b1);
    programs[1] = open_program(4096, 1, pass_limit($urandom_range(1, 2)), 1'($urandom_range(1)));
    programs[2] = open_program(8 * $urandom_range(130, 511), 3, 64'h0, 1'b1);
    programs[3] = open_program(1024, 2, pass_limit(2), 1'b1);

    foreach (programs[p]) begin
      load_program(programs[p]);
      feeding = 1'b1;
      fork
        begin
          feed(rows[p], $urandom_range(20));
          feeding = 1'b0;
        end
      join_none

      // out_ready pattern
      if (p == 0 || p == 3) begin
        int freed_before;
        freed_before = rows_freed;
        ready_mode = READY_LOW;
        last_event = cycle;
        wait_quiet(1500);
        check_freed_low(p, freed_before);

        // Fewer than five rows stop the partition only when u_result is full.
        if (rows_freed - freed_before >= 5) fail($sformatf("bench: program %0d stopped on five rows, not on a full u_result", p));
        ready_percent = 20 + $urandom_range(60);
        ready_mode = READY_RANDOM;
      end else if (p == 1) begin
        burst_on = 1 + $urandom_range(40);
        burst_off = 1 + $urandom_range(200);
        burst_count = 0;
        ready_mode = READY_BURSTS;
      end else begin
        ready_percent = 20 + $urandom_range(60);
        ready_mode = READY_RANDOM;
      end
      while (feeding) @(posedge clk);
      ready_mode = READY_ALWAYS;
      wait_drained();
    end

    $display("bench: open records %0d passed, %0d failed, %0d failed at bit 64 or above after a passing record", open_passed,
             open_failed, failed_high);
    $display("bench: up to %0d result words held open, up to %0d kept bits ending in a row word", most_open_words,
             most_word_bits);
    if (open_passed == 0 || open_failed == 0 || failed_high == 0 || most_open_words < 8 || most_word_bits <= 256) begin
      fail("bench: the rows left a case of open records unexercised");
    end
  endtask

  // LONG PASSING RECORDS
  // Columns 0 to projected-1 start at bits 0, 1, 2 and so on of the record
  // and end in its first word. The last column starts at bit 128, is never
  // true and is not projected. Term 0 is empty, so every record passes, or
  // holds the last column, so none does.
  function automatic image_t spanning_program(int length, int projected, int width, int decider_width, bit passing);
    image_t image;
    image = make_image(projected + 1, length, 4'b0001);
    for (int c = 0; c < projected; c++) set_column(image, c, c, width, 0, 1'b1, {$urandom(), $urandom()});
    set_column(image, projected, 128, decider_width, 6, 1'b0, 64'h0);
    if (!passing) set_literal(image, 0, projected, 1);
    return image;
  endfunction

  function automatic void check_passed(string what, int seen_before, int passed_before, bit passing);
    int seen;
    int passed;
    seen = records_seen - seen_before;
    passed = records_passed - passed_before;
    if (passed != (passing ? seen : 0)) begin
      fail($sformatf("bench: %s, %0d of %0d records passed, expected %0s", what, passed, seen, passing ? "all" : "none"));
    end
  endfunction

  // Every record passes, then none. Each word takes one cycle either way.
  task automatic time_spanning(string name, int length, int projected, int width, int decider_width);
    int seen_before;
    int passed_before;
    for (int passing = 1; passing >= 0; passing--) begin
      seen_before = records_seen;
      passed_before = records_passed;
      time_rows(spanning_program(length, projected, width, decider_width, 1'(passing)), 6);
      check_passed(passing ? name : {name, " control"}, seen_before, passed_before, 1'(passing));
      if (passing) $display("FIGURE long_passing_%s_row_cycles %0d", name, slowest_row);
    end
  endtask

  // Projected fields of stored bits in all end at random in the words
  // before the record's last, and a 64-bit column in the last word passes
  // about half the records.
  function automatic image_t stored_program(int length, int stored);
    image_t image;
    int widths [$];
    int ends [$];
    int count;
    int left;
    int last_word;

    count = (stored + 63) / 64 + $urandom_range(3);
    for (int i = 0; i < count; i++) widths.push_back(1);
    left = stored - count;
    while (left > 0) begin
      int i;
      i = $urandom_range(count - 1);
      if (widths[i] < 64) begin
        widths[i]++;
        left--;
      end
    end

    // Every end is at bit 63 or later, so that every field fits below it.
    last_word = length / 128 - 1;
    for (int b = 63; b < 128 * last_word; b++) ends.push_back(b);
    ends.shuffle();
    ends = ends[0:count-1];
    ends.sort();

    image = make_image(count + 1, length, 4'b0001);
    foreach (ends[i]) set_column(image, i, ends[i] + 1 - widths[i], widths[i], $urandom_range(7), 1'b1, {$urandom(), $urandom()});
    set_column(image, count, 128 * last_word + $urandom_range(64), 64, 2, 1'b0, pass_limit(2));
    set_literal(image, 0, count, 1);
    return image;
  endfunction

  // Records of 120 bits, each column projected. Column 0 takes bits 0 to
  // 63, column 1 ends at bit 111 and column 2 decides in bits 112 to 119.
  // A record that starts at bit 16 of a word ends its first two columns
  // there, up to 128 bits, and is decided in the next word, where the next
  // record lies whole. When both pass, that word gets up to 274 bits.
  function automatic image_t crowded_program();
    image_t image;
    int width;
    width = $urandom_range(62, 64);
    image = make_image(3, 120, 4'b0001);
    set_column(image, 0, 0, 64, 0, 1'b1, {$urandom(), $urandom()});
    set_column(image, 1, 112 - width, width, 0, 1'b1, {$urandom(), $urandom()});
    set_column(image, 2, 112, 8, 2, 1'b1, 64'h80);
    set_literal(image, 0, 2, 1);
    return image;
  endfunction

  // Records of 320 bits, so every other record starts in the middle of a
  // word. Its columns 0 and 1 end in that word, where the record before is
  // decided with 127 projected bits from its first word.
  function automatic image_t neighbor_program();
    image_t image;
    image = make_image(4, 320, 4'b0001);
    set_column(image, 0, 0, 32, 0, 1'b1, {$urandom(), $urandom()});
    set_column(image, 1, 32, 32, 0, 1'b1, {$urandom(), $urandom()});
    set_column(image, 2, 64, 63, 0, 1'b1, {$urandom(), $urandom()});
    set_column(image, 3, 256, 64, 2, 1'b0, pass_limit(2));
    set_literal(image, 0, 3, 1);
    return image;
  endfunction

  // Columns 0 and 1 keep 127 bits that end in the record's first word, so a
  // passing record's prefix holds exactly 128 with its pass bit. Column 1
  // overlaps column 0 and ends two bits after it. The next columns are
  // 64-bit projected fields that end at record bits 200 and up, in the
  // second word, and the last of them decides. With fourteen of them the
  // deciding pass keeps 1,024 bits (128 + 14 x 64).
  function automatic image_t full_prefix_program(int length, int deciding, bit every_record);
    image_t image;
    int last;
    last = 1 + deciding;
    image = make_image(last + 1, length, 4'b0001);
    set_column(image, 0, 0, 63, $urandom_range(7), 1'b1, {$urandom(), $urandom()});
    set_column(image, 1, 1, 64, $urandom_range(7), 1'b1, {$urandom(), $urandom()});
    for (int c = 2; c < last; c++) set_column(image, c, 137 + c - 2, 64, $urandom_range(7), 1'b1, {$urandom(), $urandom()});
    set_column(image, last, 137 + last - 2, 64, 2, 1'b1, pass_limit(2));
    if (!every_record) set_literal(image, 0, last, 1);
    return image;
  endfunction

  // Timed against the loose bound with out_ready high, every record passing
  // and then about half, and the second program again with out_ready low
  // and random. The rule must give the deciding word the cycles of its kept
  // bits, so that the rows carry the pass that was meant.
  task automatic run_full_prefix(string what, int length, int deciding, int number);
    image_t image;
    int word_cycles;
    word_cycles = (128 + 64 * deciding + 127) / 128;
    for (int every_record = 1; every_record >= 0; every_record--) begin
      string name;
      name = every_record ? {what, ", every record passing"} : what;
      image = full_prefix_program(length, deciding, 1'(every_record));
      slowest_word = 0;
      time_long_rows(name, image, 6, 1'(every_record));
      if (slowest_word != word_cycles) begin
        fail($sformatf("bench: %s, the rule gives a word up to %0d cycles, expected %0d", name, slowest_word, word_cycles));
      end
      if (every_record) $display("FIGURE long_passing_full_prefix_%0d_row_cycles %0d", deciding, slowest_row);
    end
    stall_long_rows({what, ", out_ready low"}, number, image, 6);
  endtask

  // Held to 256 + 8 cycles a row where the rule gives every word one cycle,
  // and to the loose bound of time_long_rows elsewhere. The program must
  // give its words the cycles that the caller expects of it.
  task automatic time_mixed(string what, image_t image, bit one_cycle);
    slowest_word = 0;
    if (one_cycle) begin
      int seen_before;
      int passed_before;
      seen_before = records_seen;
      passed_before = records_passed;
      time_rows(image, 6);
      check_mixed(what, seen_before, passed_before);
    end else begin
      time_long_rows(what, image, 6);
    end
    if (one_cycle != (slowest_word == 1)) begin
      fail($sformatf("bench: %s, the rule gives a word up to %0d cycles, which the run did not intend", what, slowest_word));
    end
  endtask

  task automatic run_long_passing();
    image_t image;
    int number;
    watchdog_cycles = 300000;

    // one 64-bit field, one byte, LANES - 1 bytes
    time_spanning("two_word", 256, 1, 64, 1);
    time_spanning("byte", 136, 1, 8, 8);
    time_spanning("lanes", 256, LANES - 1, 8, 1);

    // 127, 128 and 129 bits with the pass bit, out_ready high, then low and random
    number = 0;
    for (int total = 127; total <= 129; total++) begin
      for (int length = 256; length <= 384; length += 128) begin
        string what;
        what = $sformatf("%0d stored bits in records of %0d", total - 1, length);
        image = stored_program(length, total - 1);
        time_mixed(what, image, total <= 128);
        stall_long_rows({what, ", out_ready low"}, number, image, 9);
        number++;
      end
    end

    // the deciding word over 128 bits with the next record's fields
    image = crowded_program();
    time_mixed("records of 120 bits", image, 1'b0);
    stall_long_rows("records of 120 bits, out_ready low", number, image, 6);
    number++;

    // the next record's first columns in the deciding word
    image = neighbor_program();
    time_mixed("records of 320 bits", image, 1'b1);
    stall_long_rows("records of 320 bits, out_ready low", number, image, 9);
    number++;

    // a full prefix ahead of one deciding field, then ahead of fourteen
    run_full_prefix("full prefix and one field", 256, 1, number);
    number++;
    run_full_prefix("full prefix and fourteen fields", 1024, 14, number);
  endtask

  // WATCHDOG
  initial begin
    longint start;
    forever begin
      start = cycle;
      #(1000.0 * 1ns);
      if (cycle == start || cycle > watchdog_cycles) begin
        fail($sformatf("bench: watchdog after %0d cycles of run %s, %0d rows freed, %0d packets", cycle, test_name,
                       rows_freed, packets_seen));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  // TOP SEQUENCE
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    checks_on = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    burst_on = 1;
    burst_off = 1;
    burst_count = 0;
    cycle = 0;
    next_row = 0;
    rows_queued = 0;
    records_seen = 0;
    records_passed = 0;
    rows_freed = 0;
    packets_seen = 0;
    words_out = 0;
    last_event = 0;
    clear_scoreboard();
    if (!$value$plusargs("test=%s", test_name)) test_name = "overflow";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    watchdog_cycles = 60000;
    reset_partition();
    case (test_name)
      "overflow": run_overflow();
      "stalls": run_stalls();
      "test_mode": run_test_mode();
      "filter_rate": run_filter_rate();
      "filter_lanes": run_filter_lanes();
      "open_records": run_open_records();
      "long_records": run_long_records();
      "long_passing": run_long_passing();
      default: fail($sformatf("bench: no run named %s", test_name));
    endcase
    if (free_due.size() != 0 || packet_length.size() != 0) begin
      fail($sformatf("bench: %0d rows not freed and %0d packets not seen", free_due.size(), packet_length.size()));
    end
    $display("bench: %0d rows, %0d freed, %0d packets, %0d words out, %0d cycles", rows_queued, rows_freed, packets_seen,
             words_out, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
