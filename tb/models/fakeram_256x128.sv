// Behavioral model of the kit's 256x128 single-port SRAM for the project's simulations.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // The array powers up holding ones and zeros, as silicon does, so a row
  // that an abort leaves half written reads as stale data and not as X.
  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // A write cycle registers the old word, as a read does. A cycle with ce_in
  // low leaves the output unknown, so logic that uses it anyway shows X.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
