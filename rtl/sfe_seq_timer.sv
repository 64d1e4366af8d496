// Countdown timer with a registered flag for a count of zero.
module sfe_seq_timer (
  input  logic       clk,
  input  logic       clear,
  input  logic       load,
  input  logic [9:0] value,
  output logic       done
);

  logic [9:0] left;

  always_ff @(posedge clk) begin
    if (clear) begin
      left <= '0;
      done <= 1'b1;
    end else if (load) begin
      left <= value;
      done <= (value == 10'd0);
    end else begin
      left <= (left == 10'd0) ? 10'd0 : left - 10'd1;
      done <= (left[9:1] == 9'd0);
    end
  end

endmodule
