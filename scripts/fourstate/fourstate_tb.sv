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
  logic [22:0] scan_in = 23'd0;
  logic [22:0] scan_out;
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

  // power controller registers, PWR_STATUS values and reset values
  localparam logic [7:0]  NODE = 8'h4A;
  localparam logic [15:0] PWR_CMD = 16'h0001;
  localparam logic [15:0] PWR_STATUS = 16'h0002;
  localparam logic [31:0] POWER_DOWN = 32'h1;
  localparam logic [31:0] POWER_UP = 32'h2;
  localparam logic [5:0]  OFF = 6'h00;
  localparam logic [5:0]  UP_WAIT = 6'h01;
  localparam logic [5:0]  ON = 6'h02;
  localparam logic [5:0]  DOWN_WAIT = 6'h05;
  localparam logic [5:0]  DOWN_TIMEOUT = 6'h08;
  localparam logic [5:0]  UP_TIMEOUT = 6'h10;
  localparam logic [5:0]  SUPPLY_LOSS = 6'h20;
  localparam int          FILTER = 255;
  localparam int          TIMEOUT = 65535 * 64;

  // a late edge of pwr_good comes at 95% of the time-out
  localparam int LATE = 4_000_000;

  // output checks, away from the edges
  bit         checking = 1'b0;
  logic       down_expected = 1'b0;
  int         errors = 0;
  int         core_checks = 0;
  int         ring_checks = 0;
  int         status_reads = 0;

  // every error is counted, but only the first 20 of the output checks are printed
  int         output_errors = 0;

  function automatic void fault(input string text);
    errors++;
    output_errors++;
    if (output_errors <= 20) begin
      $error("%s", text);
    end
  endfunction

  function automatic void miss(input string text);
    errors++;
    $error("%s", text);
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({rpt_valid, rpt_data, trk_ready, pwr_down_req, scan_out})) begin
        fault($sformatf("unknown output at %0.3f ns: rpt_valid %b rpt_data %h trk_ready %b pwr_down_req %b scan_out %h",
                        $realtime, rpt_valid, rpt_data, trk_ready, pwr_down_req, scan_out));
      end
      if (scan_out !== 23'd0) begin
        fault($sformatf("scan_out %h with test_mode low at %0.3f ns", scan_out, $realtime));
      end
      if (rpt_valid !== 1'b0) begin
        fault($sformatf("report word with no work at %0.3f ns", $realtime));
      end
      if (pwr_down_req !== down_expected) begin
        fault($sformatf("pwr_down_req %b, expected %b at %0.3f ns", pwr_down_req, down_expected, $realtime));
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown({ring_out_data, ring_out_frame})) begin
        fault($sformatf("unknown ring output at %0.3f ns: ring_out_data %h ring_out_frame %b",
                        $realtime, ring_out_data, ring_out_frame));
      end
    end
  end

  // answers of this node on the ring output
  logic [63:0] ring_frame = '0;
  int          ring_bytes = 0;
  logic [63:0] answer = '0;
  int          answers = 0;

  always @(negedge clk_ring) begin
    if (ring_out_frame === 1'b1) begin
      ring_frame = {ring_frame[55:0], ring_out_data};
      ring_bytes++;
      if (ring_bytes == 8) begin
        ring_bytes = 0;
        if (ring_frame[63:56] === NODE && ring_frame[55] === 1'b1) begin
          answer = ring_frame;
          answers++;
        end
      end
    end else begin
      ring_bytes = 0;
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

  // pwr_good changes 1 ns after a core edge, so it holds its level for exactly that many edges
  task automatic good_for(input logic level, input int count);
    #1 pwr_good = level;
    core_cycles(count);
  endtask

  // register access over the ring, one request at a time
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [63:0] request;
    int          earlier;

    request = {NODE, 7'd0, write, address, data};
    earlier = answers;
    @(negedge clk_ring);
    for (int index = 0; index < 8; index++) begin
      ring_in_frame = 1'b1;
      ring_in_data = request[63 - 8 * index -: 8];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;

    for (int count = 0; answers == earlier && count < 200; count++) begin
      @(negedge clk_ring);
    end
    read_data = answer[31:0];
    if (answers == earlier) begin
      miss($sformatf("no answer to ring request %h at %0.3f ns", request, $realtime));
      read_data = 'x;
    end else if (answer[55:32] !== {8'h80 | {7'd0, write}, address}) begin
      miss($sformatf("ring answer %h to request %h at %0.3f ns", answer, request, $realtime));
      read_data = 'x;
    end
  endtask

  task automatic command(input logic [31:0] bits);
    logic [31:0] echo;
    ring_access(1'b1, PWR_CMD, bits, echo);
  endtask

  task automatic expect_status(input logic [5:0] expected, input string when);
    logic [31:0] status;
    ring_access(1'b0, PWR_STATUS, 32'd0, status);
    status_reads++;
    if (status !== {26'd0, expected}) begin
      miss($sformatf("PWR_STATUS %h %s, expected %h at %0.3f ns", status, when, expected, $realtime));
    end
  endtask

  // waits for pwr_down_req to reach a level and from then on expects it there
  task automatic await_down(input logic level, input int limit, input string when);
    fork
      wait (pwr_down_req === level);
      core_cycles(limit);
    join_any
    disable fork;
    if (pwr_down_req !== level) begin
      miss($sformatf("pwr_down_req not %b within %0d cycles %s at %0.3f ns", level, limit, when, $realtime));
    end
    down_expected = level;
  endtask

  // a wait of count cycles with a status read halfway through
  task automatic wait_reading(input int count, input logic [5:0] expected, input string when);
    fork
      core_cycles(count);
      begin
        core_cycles(count / 2);
        expect_status(expected, when);
      end
    join
  endtask

  // supply loss while on
  task automatic loss_case(input string loss);
    // VDD_MON off: pwr_good low, clamps closed
    core_cycles(300);

    // VDD_MON on: pwr_good high for the filter and the power-up steps
    supply_on();
    core_cycles(20);
    pwr_good = 1'b1;
    core_cycles(400);

    // clamps close and pwr_down_req rises at once. A warned loss takes the partitions' supply once the clamps
    // are closed, a sudden one together with pwr_good, so their outputs are unknown for the synchronizer's
    // cycles while the clamps are still open.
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
      miss("pwr_down_req stayed low 10 cycles after pwr_good fell");
    end
    supply_off();
    core_cycles(200);
  endtask

  // A supply loss while pwr_ctrl waits in ABORT. pwr_good and the supply fall together as the abort write reaches
  // partition 0, so no partition can answer it and only the loss can end ABORT before its time-out.
  task automatic abort_case();
    core_cycles(300);
    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after the power-up");

    fork
      command(POWER_DOWN);
      begin
        fork
          wait (dut.u_part0.reg_req === 1'b1 && dut.u_part0.reg_wdata === 32'h2);
          core_cycles(2000);
        join_any
        disable fork;
        if (dut.u_part0.reg_req !== 1'b1) begin
          miss("no abort write to partition 0 within 2000 cycles of the power-down request");
        end
        #1 pwr_good = 1'b0;
        supply_off();
        await_down(1'b1, 10, "after a supply loss in ABORT");
      end
    join
    core_cycles(200);
    expect_status(OFF | SUPPLY_LOSS, "after a supply loss in ABORT");

    fork
      command(POWER_UP);
      await_down(1'b0, 2000, "after a power-up request");
    join
    core_cycles(300);
    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after a power-up that follows the loss in ABORT");
    core_cycles(200);
  endtask

  // power-up and power-down with pwr_good late, each just ahead of its time-out. The supply is switched on at
  // the reset and off at the rise of pwr_down_req, and the partition outputs are unknown until pwr_good rises.
  task automatic late_case();
    wait_reading(LATE, UP_WAIT, "while pwr_good is late");
    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after a late rise of pwr_good");

    fork
      command(POWER_DOWN);
      await_down(1'b1, 2000, "after a power-down request");
    join
    supply_off();
    wait_reading(LATE, DOWN_WAIT, "while pwr_good is late to fall");
    good_for(1'b0, FILTER + 100);
    expect_status(OFF, "after a late fall of pwr_good");

    fork
      command(POWER_UP);
      await_down(1'b0, 2000, "after a power-up request");
    join
    wait_reading(LATE, UP_WAIT, "while pwr_good is late after a power-up request");
    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after a late rise of pwr_good from off");
    core_cycles(200);
  endtask

  // pulses shorter than the filter while the supply ramps, a bouncing rise, then a one-cycle dip while on
  task automatic glitch_case();
    int pulses[] = '{3, 20, 100, 200, 250, 1, 250, 120, 250, 60};
    int bounce[] = '{60, 2, 180, 3, 250, 2, 250, 4, 220, 2, 250, 3};

    core_cycles(300);
    fork
      repeat (3) begin
        foreach (pulses[index]) begin
          good_for(1'b1, pulses[index]);
          good_for(1'b0, 2 + 5 * index);
        end
      end
      begin
        core_cycles(1000);
        expect_status(UP_WAIT, "while pwr_good pulses");
      end
    join

    // a runt of 2 ns across one core edge
    #(CORE_PERIOD - 1) pwr_good = 1'b1;
    #2 pwr_good = 1'b0;
    core_cycles(FILTER + 100);
    expect_status(UP_WAIT, "after pulses shorter than the filter");

    fork
      foreach (bounce[index]) begin
        good_for(!index[0], bounce[index]);
      end
      begin
        core_cycles(100);
        expect_status(UP_WAIT, "while pwr_good bounces");
      end
    join
    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after a bouncing rise of pwr_good");

    // A dip of two cycles is seen low for at least one synchronized cycle, which ends ON as a supply loss.
    // The supply is taken once pwr_down_req is high, and pwr_good falls 100 cycles later.
    core_cycles(200);
    fork
      begin
        good_for(1'b0, 2);
        good_for(1'b1, 0);
      end
      await_down(1'b1, 10, "after a dip of pwr_good while on");
    join
    supply_off();
    good_for(1'b1, 100);
    good_for(1'b0, FILTER + 100);
    expect_status(OFF | SUPPLY_LOSS, "after a dip of pwr_good while on");

    fork
      command(POWER_UP);
      await_down(1'b0, 2000, "after a power-up request");
    join
    core_cycles(300);
    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after a power-up that follows the dip");
    core_cycles(200);
  endtask

  // pwr_good never rises after the reset and never falls after a power-down request
  task automatic missing_case();
    wait_reading(TIMEOUT - 256, UP_WAIT, "while pwr_good is missing");
    await_down(1'b1, 512, "at the up time-out");
    core_cycles(100);
    expect_status(OFF | UP_TIMEOUT, "after the up time-out");

    fork
      command(POWER_UP);
      await_down(1'b0, 2000, "after a power-up request");
    join
    core_cycles(300);
    supply_on();
    core_cycles(20);
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after a power-up that follows the up time-out");

    // the switch opens, but pwr_good stays high
    fork
      command(POWER_DOWN);
      await_down(1'b1, 2000, "after a power-down request");
    join
    supply_off();
    wait_reading(TIMEOUT - 2000, DOWN_WAIT, "while pwr_good fails to fall");
    expect_status(DOWN_WAIT, "ahead of the down time-out");
    core_cycles(2000);
    expect_status(OFF | DOWN_TIMEOUT, "after the down time-out");
    core_cycles(200);
  endtask

  // a power-up request right after a supply loss, while pwr_good is still low and the filter has not yet seen
  // it fall; the request must wait in UP_WAIT until pwr_good is seen high again
  task automatic stale_case();
    core_cycles(300);
    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after the first power-up");

    fork
      good_for(1'b0, 0);
      await_down(1'b1, 10, "after a supply loss");
    join
    supply_off();
    fork
      command(POWER_UP);
      await_down(1'b0, 2000, "after a power-up request right after the loss");
    join
    wait_reading(2 * FILTER, UP_WAIT, "while pwr_good stays low after the loss");
    expect_status(UP_WAIT, "after the filter's time with pwr_good low");

    supply_on();
    good_for(1'b1, FILTER + 100);
    expect_status(ON, "after pwr_good rises again");
    core_cycles(200);
  endtask

  string loss = "warned";
  string supply = "";
  string name;
  bit    sequenced;

  initial begin
    void'($value$plusargs("loss=%s", loss));
    void'($value$plusargs("supply=%s", supply));
    if (supply == "") begin
      if (loss != "warned" && loss != "sudden" && loss != "abort") begin
        $fatal(1, "+loss=%s is none of warned, sudden and abort", loss);
      end
      name = loss == "abort" ? "loss in ABORT" : {loss, " loss"};
    end else begin
      if (supply != "late" && supply != "glitch" && supply != "missing" && supply != "stale") begin
        $fatal(1, "+supply=%s is none of late, glitch, missing and stale", supply);
      end
      name = {supply, " pwr_good"};
    end
    sequenced = supply != "" || loss == "abort";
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

    case (supply)
      "late": late_case();
      "glitch": glitch_case();
      "missing": missing_case();
      "stale": stale_case();
      default: begin
        if (loss == "abort") begin
          abort_case();
        end else begin
          loss_case(loss);
        end
      end
    endcase

    checking = 1'b0;
    if (sequenced && status_reads == 0) begin
      miss("no status read");
    end
    if (errors == 0 && core_checks > 0 && ring_checks > 0) begin
      $display("FOURSTATE PASS: %s, %0d core and %0d ring cycles with no unknown output%s", name, core_checks,
               ring_checks, sequenced ? $sformatf(", %0d status reads as specified", status_reads) : "");
    end else begin
      $display("FOURSTATE FAIL: %s, %0d errors in %0d core and %0d ring cycles", name, errors, core_checks,
               ring_checks);
    end
    $finish;
  end

endmodule
