// Sizes inside the filter partition.
package sfe_part_pkg;

  localparam int WINDOW_BITS  = 191;  // current word and the top 63 bits of the previous one
  localparam int RESULT_DEPTH = 14;   // packed words between the packer and the output
  localparam int OUTPUT_DEPTH = 3;    // output queue, out_data is its first entry
  localparam int TRAILER_SLOTS = 4;   // trailers held in the overflow memory at once

  // PIPELINE TOKENS
  localparam logic [1:0] TOKEN_PASS  = 2'd0;
  localparam logic [1:0] TOKEN_HEAD  = 2'd1;
  localparam logic [1:0] TOKEN_FLUSH = 2'd2;
  localparam logic [1:0] TOKEN_TAIL  = 2'd3;

endpackage
