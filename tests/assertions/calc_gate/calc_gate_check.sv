module calc_gate_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic replay_start,
  input logic idle,
  input logic calc_enable
);

  longint starts = 0;

  // Each map start is sampled on the partition's clock ahead of u_calc_gate. power_calc takes the start only on
  // an edge of its own clock, so the gate must be closed in that cycle.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && replay_start === 1'b1 && idle === 1'b0) begin
      starts = starts + 1;
      if (calc_enable !== 1'b0 || test_mode !== 1'b0) begin
        $error("CALC GATE FAIL %m: map start at %0.1f ns with calc_enable %b and test_mode %b", $realtime,
               calc_enable, test_mode);
      end
    end
  end

  final begin
    $display("CALC GATE %m: %0d map starts", starts);
  end

endmodule

bind vsm_partition calc_gate_check u_calc_gate_check (
  .clk         (clk_gated),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .replay_start(replay_start),
  .idle        (idle),
  .calc_enable (calc_enable)
);
