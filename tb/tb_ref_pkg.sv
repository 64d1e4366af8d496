package tb_ref_pkg;

  import tb_phy_pkg::*;

  localparam int ROW_BITS    = 32768;
  localparam int IMAGE_WORDS = 146;     // program words 0x000 to 0x091

  typedef logic [IMAGE_WORDS-1:0][31:0] image_t;
  typedef logic [ROW_BITS+63:0] row_bits_t;   // 64 spare zero bits above the row

  // ROW STATE IN THE SCOREBOARD
  localparam int ROW_EXPECTED = 1;   // must arrive once, complete
  localparam int ROW_OPTIONAL = 2;   // may arrive once, aborted or complete
  localparam int ROW_SEEN     = 3;
  localparam int ROW_COMPLETE = 4;   // read in full before an abort: must arrive once, complete

  typedef struct packed {
    int image;
    int state;
    int since;     // PHY cycle in which the row was expected
  } row_entry_t;

  image_t     images [int];
  row_entry_t rows [int unsigned];
  int         errors;
  int         packets_checked;
  int         packets_aborted;
  int         rows_kept;        // rows released for an abort, then found complete
  int         lane_packets [2];
  int         partition_packets [4];

  function automatic void clear_scoreboard();
    errors = 0;
    packets_checked = 0;
    packets_aborted = 0;
    rows_kept = 0;
    lane_packets[0] = 0;
    lane_packets[1] = 0;
    foreach (partition_packets[p]) partition_packets[p] = 0;
    rows.delete();
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // PROGRAM IMAGES
  function automatic image_t make_image(int count, int length, logic [3:0] enables);
    image_t image;
    image = '0;
    image[8'h90] = {11'd0, 12'(length - 1), 5'(count), enables};
    return image;
  endfunction

  function automatic void set_column(ref image_t image, input int c, input int offset, input int width, input int op,
                                     input bit projected, input logic [63:0] a, input logic [63:0] b = '0);
    image[8*c] = {10'd0, projected, 3'(op), 6'(width - 1), 12'(offset)};
    image[8*c+1] = a[31:0];
    image[8*c+2] = a[63:32];
    image[8*c+3] = b[31:0];
    image[8*c+4] = b[63:32];
  endfunction

  function automatic void set_literal(ref image_t image, input int term, input int c, input int literal);
    image[8'h80 + term][2*c +: 2] = 2'(literal);
  endfunction

  // PROGRAM FIELDS
  function automatic int column_offset(image_t image, int c);
    return int'(image[8*c][11:0]);
  endfunction

  function automatic int column_width(image_t image, int c);
    return int'(image[8*c][17:12]) + 1;
  endfunction

  function automatic int column_op(image_t image, int c);
    return int'(image[8*c][20:18]);
  endfunction

  function automatic bit column_projected(image_t image, int c);
    return image[8*c][21];
  endfunction

  function automatic logic [63:0] constant_a(image_t image, int c);
    return {image[8*c+2], image[8*c+1]};
  endfunction

  function automatic logic [63:0] constant_b(image_t image, int c);
    return {image[8*c+4], image[8*c+3]};
  endfunction

  function automatic int column_count(image_t image);
    return int'(image[8'h90][8:4]);
  endfunction

  function automatic int record_length(image_t image);
    return int'(image[8'h90][20:9]) + 1;
  endfunction

  function automatic bit program_valid(image_t image);
    int previous_end;
    int length;
    length = record_length(image);
    if (length % 8 != 0 || length < 8 || length > 4096) return 1'b0;
    if (column_count(image) < 1 || column_count(image) > 16) return 1'b0;
    previous_end = 0;
    for (int c = 0; c < column_count(image); c++) begin
      int column_end;
      column_end = column_offset(image, c) + column_width(image, c);
      if (column_end > length || column_end <= previous_end) return 1'b0;
      previous_end = column_end;
    end
    return 1'b1;
  endfunction

  // Largest number of field instances that end in one row word.
  function automatic int fields_per_word(image_t image);
    int counts [256];
    int records;
    int most;
    foreach (counts[w]) counts[w] = 0;
    records = ROW_BITS / record_length(image);
    for (int k = 0; k < records; k++) begin
      for (int c = 0; c < column_count(image); c++) begin
        int last_bit;
        last_bit = k * record_length(image) + column_offset(image, c) + column_width(image, c) - 1;
        counts[last_bit / 128]++;
      end
    end
    most = 0;
    foreach (counts[w]) if (counts[w] > most) most = counts[w];
    return most;
  endfunction

  // CORRECTED ROW
  function automatic row_bits_t row_bits(int sub, int bg, int ba, int row, output int corrected, output int uncorrectable);
    row_bits_t bits;
    bits = '0;
    corrected = 0;
    uncorrectable = 0;
    for (int column = 0; column < 1024; column++) begin
      logic [31:0] data;
      int status;
      ecc_decode(code_word(sub, bg, ba, row, column), data, status);
      bits[32*column +: 32] = data;
      if (status == ECC_CORRECTED) corrected++;
      if (status == ECC_UNCORRECTABLE) uncorrectable++;
    end
    return bits;
  endfunction

  function automatic bit compare(int op, logic [63:0] field, logic [63:0] a, logic [63:0] b);
    case (op)
      0: return field == a;
      1: return field != a;
      2: return field < a;
      3: return field >= a;
      4: return field >= a && field <= b;
      5: return !(field >= a && field <= b);
      default: return 1'b0;
    endcase
  endfunction

  // PAYLOAD BIT STREAM
  typedef struct {
    logic [127:0] current;
    int           fill;
    int           length;
  } stream_t;

  function automatic void append(ref stream_t stream, ref logic [127:0] words [$], input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      stream.current[stream.fill] = value[i];
      stream.fill++;
      stream.length++;
      if (stream.fill == 128) begin
        words.push_back(stream.current);
        stream.current = '0;
        stream.fill = 0;
      end
    end
  endfunction

  // Packet that a partition sends for one row of corrected bits. Its header
  // holds only the staging buffer, which the caller fills in.
  function automatic void filter_row(image_t image, row_bits_t bits, output logic [127:0] words [$]);
    stream_t stream;
    int records;
    int passed;
    int count;
    int length;
    logic [127:0] payload [$];
    logic [127:0] trailer;
    length = record_length(image);
    count = column_count(image);
    records = ROW_BITS / length;
    passed = 0;
    stream.current = '0;
    stream.fill = 0;
    stream.length = 0;
    for (int k = 0; k < records; k++) begin
      logic [63:0] fields [16];
      bit results [16];
      bit pass;
      for (int c = 0; c < count; c++) begin
        int width;
        logic [63:0] mask;
        width = column_width(image, c);
        mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
        fields[c] = bits[k * length + column_offset(image, c) +: 64] & mask;
        results[c] = compare(column_op(image, c), fields[c], constant_a(image, c), constant_b(image, c));
      end
      pass = 1'b0;
      for (int t = 0; t < 4; t++) begin
        bit term;
        if (!image[8'h90][t]) continue;
        term = 1'b1;
        for (int c = 0; c < count; c++) begin
          logic [1:0] literal;
          literal = image[8'h80 + t][2*c +: 2];
          if (literal == 2'd1 && !results[c]) term = 1'b0;
          if (literal == 2'd2 && results[c]) term = 1'b0;
        end
        if (term) pass = 1'b1;
      end
      append(stream, payload, 64'(pass), 1);
      if (pass) begin
        passed++;
        for (int c = 0; c < count; c++) begin
          if (column_projected(image, c)) append(stream, payload, fields[c], column_width(image, c));
        end
      end
    end
    if (stream.fill > 0) payload.push_back(stream.current);
    trailer = '0;
    trailer[15:0] = 16'(records);
    trailer[31:16] = 16'(passed);
    trailer[55:32] = 24'(stream.length);
    words.delete();
    words.push_back('0);
    foreach (payload[i]) words.push_back(payload[i]);
    words.push_back(trailer);
  endfunction

  // Expected packet of one row, with the header's buffer and partition bits at 0.
  function automatic void expected_packet(image_t image, int desc_id, int sub, int bg, int ba, int row,
                                          output logic [127:0] words [$], output int corrected, output int uncorrectable);
    row_bits_t bits;
    logic [127:0] header;
    bits = row_bits(sub, bg, ba, row, corrected, uncorrectable);
    filter_row(image, bits, words);
    header = '0;
    header[11:4] = 8'(desc_id);
    header[12] = sub[0];
    header[17:13] = {bg[2:0], ba[1:0]};
    header[33:18] = 16'(row);
    words[0] = header;
  endfunction

  // SCOREBOARD
  function automatic int unsigned row_key(int desc_id, int sub, int bank, int row);
    return {2'b00, desc_id[7:0], sub[0], bank[4:0], row[15:0]};
  endfunction

  function automatic void expect_row(int image, int desc_id, int sub, int bank, int row);
    int unsigned key;
    key = row_key(desc_id, sub, bank, row);
    // Nested, because a read of a missing entry would create it.
    if (rows.exists(key)) begin
      if (rows[key].state != ROW_SEEN) fail($sformatf("bench: row %h expected twice", key));
    end
    rows[key] = '{image: image, state: ROW_EXPECTED, since: int'(cycle)};
  endfunction

  // After an abort or an engine reset every outstanding row may come or not,
  // but for the complete rows that a controller reset keeps.
  function automatic void release_outstanding();
    foreach (rows[key]) begin
      if (rows[key].state == ROW_EXPECTED) rows[key].state = ROW_OPTIONAL;
    end
  endfunction

  // The controller's reset aborts the scan, but a row whose last word had
  // reached the engine is complete and must still arrive as a whole packet.
  // Its last word must have left the PHY at least four cycles before
  // mc_rst_n fell, which gives the return registers time to pop its tag,
  // and after the last engine reset.
  function automatic void keep_completed_rows(longint reset_cycle, longint engine_reset_cycle);
    foreach (rows[key]) begin
      int unsigned place;
      place = {10'd0, key[21:0]};
      if (rows[key].state != ROW_SEEN && engine_row_done.exists(place)) begin
        longint done;
        done = engine_row_done[place];
        if (done <= reset_cycle - 4 && done > engine_reset_cycle && done > rows[key].since && rows[key].state != ROW_COMPLETE) begin
          rows_kept++;
          rows[key].state = ROW_COMPLETE;
        end
      end
    end
  endfunction

  // The engine reset loses every row in flight, complete or not.
  function automatic void release_all();
    foreach (rows[key]) begin
      if (rows[key].state == ROW_EXPECTED || rows[key].state == ROW_COMPLETE) rows[key].state = ROW_OPTIONAL;
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (rows[key]) if (rows[key].state == ROW_EXPECTED || rows[key].state == ROW_COMPLETE) count++;
    return count;
  endfunction

  function automatic void forget_rows();
    rows.delete();
  endfunction

  // A packet has arrived for this row, from any descriptor.
  function automatic bit row_has_packet(int unsigned place);
    foreach (rows[key]) begin
      if (key[21:0] == place[21:0] && rows[key].state == ROW_SEEN) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string show_words(logic [127:0] words [$], int from, int count);
    string text;
    text = "";
    for (int i = from; i < from + count && i < words.size(); i++) text = {text, $sformatf("\n    word %0d: %032h", i, words[i])};
    return text;
  endfunction

  function automatic void check_packet(logic [127:0] words [$], int lane, realtime at);
    logic [127:0] header;
    logic [127:0] want [$];
    int unsigned key;
    int corrected;
    int uncorrectable;
    int desc_id;
    int sub;
    int bank;
    int row;
    bit aborted;
    row_entry_t entry;
    header = words[0];
    desc_id = int'(header[11:4]);
    sub = int'(header[12]);
    bank = int'(header[17:13]);
    row = int'(header[33:18]);
    aborted = header[1];
    key = row_key(desc_id, sub, bank, row);
    lane_packets[lane]++;
    partition_packets[header[3:2]]++;
    if (header[127:34] != '0) fail($sformatf("sink lane %0d at %0t: header %032h has reserved bits set", lane, at, header));
    if (!rows.exists(key)) begin
      fail($sformatf("sink lane %0d at %0t: packet for a row that no descriptor asked for, header %032h", lane, at, header));
      return;
    end
    entry = rows[key];
    if (entry.state == ROW_SEEN) begin
      fail($sformatf("sink lane %0d at %0t: second packet for row %0h bank %0d subchannel %0d descriptor %0h",
                     lane, at, row, bank, sub, desc_id));
      return;
    end
    if (aborted) begin
      packets_aborted++;
      if (entry.state != ROW_OPTIONAL) fail($sformatf("sink lane %0d at %0t: unexpected aborted packet, header %032h", lane, at, header));
      rows[key].state = ROW_SEEN;
      if (words.size() < 2) fail($sformatf("sink lane %0d at %0t: aborted packet of %0d words", lane, at, words.size()));
      return;
    end
    rows[key].state = ROW_SEEN;
    packets_checked++;
    expected_packet(images[entry.image], desc_id, sub, bank >> 2, bank & 3, row, want, corrected, uncorrectable);
    want[0][0] = header[0];
    want[0][3:2] = header[3:2];
    if (words.size() != want.size()) begin
      fail($sformatf("sink lane %0d at %0t: row %0h bank %0d subchannel %0d descriptor %0h has %0d words, expected %0d%s\n  expected trailer %032h",
                     lane, at, row, bank, sub, desc_id, words.size(), want.size(), show_words(words, words.size() - 1, 1),
                     want[want.size()-1]));
      return;
    end
    foreach (want[i]) begin
      if (words[i] !== want[i]) begin
        fail($sformatf("sink lane %0d at %0t: row %0h bank %0d subchannel %0d descriptor %0h word %0d of %0d\n    got      %032h\n    expected %032h",
                       lane, at, row, bank, sub, desc_id, i, want.size(), words[i], want[i]));
        return;
      end
    end
  endfunction

endpackage
