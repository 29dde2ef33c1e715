`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam real SHIFT_PERIOD = 40.0;

  // the tester shifts every chain at 25 MHz on all three clock ports, resets released
  logic        clock = 1'b0;
  logic [22:0] scan_in;
  logic [22:0] scan_out;
  logic        trk_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        pwr_down_req;

  jamuna_vsm dut (
    .clk_core      (clock),
    .clk_adc       (clock),
    .clk_ring      (clock),
    .rst_core_n    (1'b1),
    .rst_adc_n     (1'b1),
    .rst_ring_n    (1'b1),
    .smp_i         (4'd0),
    .smp_q         (4'd0),
    .trk_valid     (1'b0),
    .trk_data      (64'd0),
    .trk_ready     (trk_ready),
    .epoch_strobe  (1'b0),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b0),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .pwr_down_req  (pwr_down_req),
    .pwr_good      (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  scan_check #(.CHAINS(23), .LOW_NAME("pwr_down_req")) u_check (
    .clock   (clock),
    .scan_out(scan_out),
    .scan_in (scan_in),
    .low     (pwr_down_req)
  );

  always #(SHIFT_PERIOD / 2) clock = !clock;

endmodule
