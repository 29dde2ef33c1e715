`timescale 1ns/1ps

module scan_shift_partition_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic        clock = 1'b0;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        idle;

  vsm_partition dut (
    .clk_core  (clock),
    .rst_core_n(1'b1),
    .res_valid (1'b0),
    .res_data  (4'd0),
    .res_epoch (1'b0),
    .res_gap   (1'b0),
    .res_prn   (6'd0),
    .res_freq  (24'd0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (1'b0),
    .idle      (idle),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );

  scan_check #(.CHAINS(4)) u_check (
    .clock   (clock),
    .scan_out(scan_out),
    .scan_in (scan_in),
    .low     (1'b0)
  );

  always #(SHIFT_PERIOD / 2) clock = !clock;

endmodule
