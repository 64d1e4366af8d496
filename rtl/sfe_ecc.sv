// SEC-DED correction of both subchannels' read words, four beats each.
module sfe_ecc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] raw_a,          // R0, {p1, p0} of subchannel a
  input  logic [159:0] raw_b,
  input  logic [1:0]   accept,         // word taken by the engine, bit 1 for b
  output logic [127:0] data_a,         // R1
  output logic [127:0] data_b,
  output logic [3:0]   corrected,      // beats corrected, two cycles after R1
  output logic [3:0]   uncorrectable
);

  import sfe_pkg::*;

  localparam int BEATS = 8;

  logic [BEATS*BEAT_BITS-1:0] raw;
  logic [BEATS*32-1:0]        fixed;
  logic [BEATS-1:0][7:0]      syndromes;
  logic [BEATS-1:0][7:0]      syndromes_q;
  logic [BEATS-1:0]           taken_q;
  logic [BEATS-1:0]           beat_corrected;
  logic [BEATS-1:0]           beat_failed;
  logic [BEATS-1:0]           corrected_q;
  logic [BEATS-1:0]           failed_q;

  assign raw = {raw_b, raw_a};

  // DECODERS
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic [31:0] data;
    logic [7:0]  check;
    logic [7:0]  syndrome;
    logic [31:0] flip;

    assign data  = raw[beat*BEAT_BITS +: 32];
    assign check = raw[beat*BEAT_BITS + 32 +: 8];

    always_comb begin
      syndrome = check;
      for (int j = 0; j < 32; j++) begin
        if (data[j]) begin
          syndrome = syndrome ^ ECC_COLUMN[j];
        end
      end
    end

    always_comb begin
      for (int j = 0; j < 32; j++) begin
        flip[j] = (syndrome == ECC_COLUMN[j]);
      end
    end

    assign fixed[beat*32 +: 32] = data ^ flip;
    assign syndromes[beat]      = syndrome;
  end

  // R1
  always_ff @(posedge clk) begin
    if (accept[0]) begin
      data_a <= fixed[127:0];
    end
    if (accept[1]) begin
      data_b <= fixed[255:128];
    end
  end

  // The flags are worked out from the registered syndromes, a cycle after
  // the correction, to keep them off the R0 to R1 path.
  always_ff @(posedge clk) begin
    if (accept[0]) begin
      syndromes_q[3:0] <= syndromes[3:0];
    end
    if (accept[1]) begin
      syndromes_q[7:4] <= syndromes[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= {{4{accept[1]}}, {4{accept[0]}}};
    end
  end

  always_comb begin
    for (int beat = 0; beat < BEATS; beat++) begin
      beat_corrected[beat] = 1'b0;
      for (int j = 0; j < 32; j++) begin
        if (syndromes_q[beat] == ECC_COLUMN[j]) begin
          beat_corrected[beat] = 1'b1;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (syndromes_q[beat] == 8'(1 << k)) begin
          beat_corrected[beat] = 1'b1;
        end
      end
      beat_failed[beat] = (syndromes_q[beat] != 8'h00) & ~beat_corrected[beat];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q <= '0;
      failed_q    <= '0;
    end else begin
      corrected_q <= beat_corrected & taken_q;
      failed_q    <= beat_failed & taken_q;
    end
  end

  // COUNTER INCREMENTS
  logic [3:0] corrected_sum;
  logic [3:0] failed_sum;

  always_comb begin
    corrected_sum = '0;
    failed_sum    = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      corrected_sum = corrected_sum + 4'(corrected_q[beat]);
      failed_sum    = failed_sum + 4'(failed_q[beat]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected     <= '0;
      uncorrectable <= '0;
    end else begin
      corrected     <= corrected_sum;
      uncorrectable <= failed_sum;
    end
  end

endmodule
