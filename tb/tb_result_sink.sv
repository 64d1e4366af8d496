// Result stream sink: drives res_ready in a chosen pattern and checks every packet.
module tb_result_sink (
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic [255:0] res_data,
  input  logic         res_valid,
  input  logic [1:0]   res_lane_valid,
  input  logic [1:0]   res_last,
  output logic         res_ready
);

  import tb_bench_pkg::*;

  logic [127:0] lane_words [2][$];
  int           reset_low_cycles;
  int           pattern_count;
  longint       packet_start [2];

  initial begin
    res_ready = 1'b0;
    reset_low_cycles = 0;
    pattern_count = 0;
  end

  function automatic bit next_ready();
    pattern_count++;
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_BURSTS: begin
        if (pattern_count >= burst_on + burst_off) pattern_count = 0;
        return pattern_count < burst_on;
      end
      READY_TOGGLE: return pattern_count[0];
      default: return 1'b0;
    endcase
  endfunction

  realtime trace_from;
  realtime trace_to;

  initial begin
    if (!$value$plusargs("trace_sink_from=%f", trace_from)) trace_from = -1.0;
    if (!$value$plusargs("trace_sink_to=%f", trace_to)) trace_to = -1.0;
  end

  always @(posedge ctrl_clk) begin
    bit ready_now;
    ready_now = res_ready;
    if ($realtime >= trace_from * 1ns && $realtime <= trace_to * 1ns) begin
      $display("sink trace %0t: ready %b valid %b lane_valid %b last %b lane1 %h lane0 %h", $realtime, ready_now, res_valid,
               res_lane_valid, res_last, res_data[255:128], res_data[127:0]);
    end

    // The core sees rst_n some cycles after the pin, so outputs are judged
    // only once the reset has surely acted. Packets cut by it are dropped.
    if (rst_n === 1'b0) reset_low_cycles++;
    else reset_low_cycles = 0;
    if (reset_low_cycles >= 8) begin
      lane_words[0].delete();
      lane_words[1].delete();
      if (check_outputs && {res_valid, res_lane_valid, res_last} !== 5'b00000) begin
        tb_ref_pkg::fail($sformatf("sink at %0t: res_valid %b res_lane_valid %b res_last %b while rst_n is low", $realtime,
                                   res_valid, res_lane_valid, res_last));
      end
    end

    if (check_outputs) begin
      if ($isunknown({res_valid, res_lane_valid, res_last})) begin
        tb_ref_pkg::fail($sformatf("sink at %0t: res_valid %b res_lane_valid %b res_last %b unknown", $realtime, res_valid,
                                   res_lane_valid, res_last));
      end else begin
        if (res_valid !== |res_lane_valid) begin
          tb_ref_pkg::fail($sformatf("sink at %0t: res_valid %b is not the OR of res_lane_valid %b", $realtime, res_valid, res_lane_valid));
        end
        if (res_valid && ready_now) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (res_lane_valid[lane]) begin
              if ($isunknown(res_last[lane])) tb_ref_pkg::fail($sformatf("sink at %0t: res_last[%0d] unknown", $realtime, lane));
              lane_words[lane].push_back(res_data[128*lane +: 128]);
              result_words[lane]++;
              if (lane_words[lane].size() == 1) packet_start[lane] = bench_cycle;
              if (res_last[lane] && rate_on) begin
                int cycles;
                cycles = int'(bench_cycle - packet_start[lane]) + 1;
                rate_words[lane] += lane_words[lane].size();
                rate_cycles[lane] += cycles;
                rate_packets[lane]++;
                if (cycles > rate_slowest[lane]) rate_slowest[lane] = cycles;
                $display("bench: lane %0d packet of %0d words in %0d cycles, cycle %0d", lane, lane_words[lane].size(), cycles,
                         bench_cycle);
              end
              if (res_last[lane]) begin
                if (lane_words[lane].size() < 2) begin
                  tb_ref_pkg::fail($sformatf("sink lane %0d at %0t: packet of one word", lane, $realtime));
                end else begin
                  tb_ref_pkg::check_packet(lane_words[lane], lane, $realtime);
                end
                lane_words[lane].delete();
              end
            end
          end
        end
        for (int lane = 0; lane < 2; lane++) if (res_lane_valid[lane] === 1'b1) lane_busy_cycles[lane]++;
      end
    end

    sink_partial[0] = lane_words[0].size();
    sink_partial[1] = lane_words[1].size();
    res_ready <= next_ready();
  end

endmodule
