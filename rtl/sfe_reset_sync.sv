// Reset synchronizer with a synchronous assertion stage behind it.
module sfe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,  // raw reset pin
  input  logic test_mode,
  output logic rst_n         // synchronous reset for the domain
);

  logic stage1;
  logic stage2;
  logic selected;
  logic pipe1;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign selected = test_mode ? rst_async_n : stage2;

  // The two plain stages make assertion synchronous as well, so every
  // register sees the reset on the same edge and no command is cut in half.
  always_ff @(posedge clk) begin
    pipe1 <= selected;
    rst_n <= pipe1;
  end

endmodule
