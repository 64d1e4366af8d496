// Register bank clocked through its own gate only in the cycles it loads.
module sfe_part_register #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0   // cleared by reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gate_enable;
  logic gclk;

  assign gate_enable = CLEAR ? (enable | ~rst_n) : enable;

  sfe_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  if (CLEAR) begin : g_clear
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_hold
    always_ff @(posedge gclk) begin
      q <= d;
    end
  end

endmodule
