`timescale 1ns/1ps

// partition outputs float while VDD_MON is off
`define FLOAT(part) \
  force dut.part.reg_ack = 1'bx; \
  force dut.part.reg_rdata = 'x; \
  force dut.part.rpt_valid = 1'bx; \
  force dut.part.rpt_data = 'x; \
  force dut.part.idle = 1'bx; \
  force dut.part.scan_out = 'x;

`define DRIVE(part) \
  release dut.part.reg_ack; \
  release dut.part.reg_rdata; \
  release dut.part.rpt_valid; \
  release dut.part.rpt_data; \
  release dut.part.idle; \
  release dut.part.scan_out;

module fourstate_tb;

  localparam real CORE_PERIOD = 6.451;
  localparam real ADC_PERIOD = 61.09;
  localparam real RING_PERIOD = 50.0;

  logic        clk_core = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_adc_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [3:0]  smp_i = 4'd0;
  logic [3:0]  smp_q = 4'd0;
  logic        trk_valid = 1'b0;
  logic [63:0] trk_data = 64'd0;
  logic        trk_ready;
  logic        epoch_strobe = 1'b0;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        pwr_down_req;
  logic        pwr_good = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  jamuna_vsm dut (
    .clk_core      (clk_core),
    .clk_adc       (clk_adc),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .rst_ring_n    (rst_ring_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_data      (trk_data),
    .epoch_strobe  (epoch_strobe),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .pwr_down_req  (pwr_down_req),
    .pwr_good      (pwr_good),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(ADC_PERIOD / 2) clk_adc = !clk_adc;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  // output checks, away from the edges
  bit         checking = 1'b0;
  logic       down_expected = 1'b0;
  int         errors = 0;
  int         core_checks = 0;
  int         ring_checks = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({rpt_valid, rpt_data, trk_ready, pwr_down_req, scan_out})) begin
        errors++;
        $error("unknown output at %0.3f ns: rpt_valid %b rpt_data %h trk_ready %b pwr_down_req %b scan_out %h",
               $realtime, rpt_valid, rpt_data, trk_ready, pwr_down_req, scan_out);
      end
      if (scan_out !== 20'd0) begin
        errors++;
        $error("scan_out %h with test_mode low at %0.3f ns", scan_out, $realtime);
      end
      if (rpt_valid !== 1'b0) begin
        errors++;
        $error("report word with no work at %0.3f ns", $realtime);
      end
      if (pwr_down_req !== down_expected) begin
        errors++;
        $error("pwr_down_req %b, expected %b at %0.3f ns", pwr_down_req, down_expected, $realtime);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown({ring_out_data, ring_out_frame})) begin
        errors++;
        $error("unknown ring output at %0.3f ns: ring_out_data %h ring_out_frame %b",
               $realtime, ring_out_data, ring_out_frame);
      end
    end
  end

  task automatic supply_off();
    `FLOAT(u_part0)
    `FLOAT(u_part1)
    `FLOAT(u_part2)
    `FLOAT(u_part3)
  endtask

  task automatic supply_on();
    `DRIVE(u_part0)
    `DRIVE(u_part1)
    `DRIVE(u_part2)
    `DRIVE(u_part3)
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  string loss = "warned";

  initial begin
    void'($value$plusargs("loss=%s", loss));
    if (loss != "warned" && loss != "sudden") begin
      $fatal(1, "+loss=%s is neither warned nor sudden", loss);
    end
    supply_off();

    // resets, with every clock running
    #1;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_adc);
    checking = 1'b1;
    repeat (2) @(posedge clk_adc);
    rst_adc_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    core_cycles(5);
    rst_core_n = 1'b1;

    // VDD_MON off: pwr_good low, clamps closed
    core_cycles(300);

    // VDD_MON on: pwr_good high for the filter and the power-up steps
    supply_on();
    core_cycles(20);
    pwr_good = 1'b1;
    core_cycles(400);

    // supply loss while on: clamps close and pwr_down_req rises at once. A warned loss takes the partitions'
    // supply once the clamps are closed, a sudden one together with pwr_good, so their outputs are unknown
    // for the synchronizer's cycles while the clamps are still open.
    pwr_good = 1'b0;
    if (loss == "sudden") begin
      supply_off();
    end
    fork
      begin
        wait (pwr_down_req === 1'b1);
        down_expected = 1'b1;
      end
      core_cycles(10);
    join_any
    disable fork;
    if (!down_expected) begin
      errors++;
      $error("pwr_down_req stayed low 10 cycles after pwr_good fell");
    end
    supply_off();
    core_cycles(200);

    checking = 1'b0;
    if (errors == 0 && core_checks > 0 && ring_checks > 0) begin
      $display("FOURSTATE PASS: %s loss, %0d core and %0d ring cycles with no unknown output", loss, core_checks,
               ring_checks);
    end else begin
      $display("FOURSTATE FAIL: %s loss, %0d errors in %0d core and %0d ring cycles", loss, errors, core_checks,
               ring_checks);
    end
    $finish;
  end

endmodule
