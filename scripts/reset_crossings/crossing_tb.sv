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

module crossing_tb;

  // half periods in whole picoseconds, so that a delay from one edge reaches 1 ps before the next exactly
  localparam real CORE_HALF = 3.226;
  localparam real ADC_HALF = 30.545;
  localparam real RING_HALF = 25.0;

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

  always #(CORE_HALF) clk_core = !clk_core;
  always #(ADC_HALF) clk_adc = !clk_adc;
  always #(RING_HALF) clk_ring = !clk_ring;

  // the flip-flops that each reset port clears asynchronously in another domain, made unknown by the generated
  // tasks unknown_core_in_ring, unknown_ring_in_core and unknown_adc_in_core and let go by known_*
  `include "unknown.svh"

  localparam logic [7:0]  NODE = 8'h4A;
  localparam logic [15:0] PWR_STATUS = 16'h0002;
  localparam logic [15:0] ALARM_THRESH = 16'h0007;
  localparam logic [15:0] PART0_ID = 16'h0108;
  localparam logic [5:0]  ON = 6'h02;
  localparam int          FILTER = 255;

  int          errors = 0;
  int          output_errors = 0;
  int          core_checks = 0;
  int          ring_checks = 0;
  int          cases = 0;
  bit          checking = 1'b0;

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

  // outputs, away from the edges
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({rpt_valid, rpt_data, trk_ready, pwr_down_req, scan_out})) begin
        fault($sformatf("unknown output at %0.3f ns: rpt_valid %b rpt_data %h trk_ready %b pwr_down_req %b",
                        $realtime, rpt_valid, rpt_data, trk_ready, pwr_down_req));
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown({ring_out_data, ring_out_frame})) begin
        fault($sformatf("unknown ring output at %0.3f ns: ring_out_data %h ring_out_frame %b", $realtime,
                        ring_out_data, ring_out_frame));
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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // request bytes change at the falling edge, so the node samples the last one at the next rising edge
  task automatic send_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [63:0] request;

    request = {NODE, 7'd0, write, address, data};
    @(negedge clk_ring);
    for (int index = 0; index < 8; index++) begin
      ring_in_frame = 1'b1;
      ring_in_data = request[63 - 8 * index -: 8];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic await_answer(input int earlier, output logic [63:0] frame, output bit answered);
    for (int count = 0; answers == earlier && count < 200; count++) begin
      @(negedge clk_ring);
    end
    answered = answers != earlier;
    frame = answer;
  endtask

  // a register access that must be served
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, input string when);
    logic [63:0] frame;
    bit          answered;
    int          earlier;

    earlier = answers;
    send_request(write, address, data);
    await_answer(earlier, frame, answered);
    read_data = frame[31:0];
    if (!answered) begin
      miss($sformatf("no answer to %s at %0.3f ns", when, $realtime));
      read_data = 'x;
    end else if (frame[55:32] !== {8'h80 | {7'd0, write}, address}) begin
      miss($sformatf("answer %h to %s at %0.3f ns", frame, when, $realtime));
      read_data = 'x;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    ring_access(1'b0, address, 32'd0, value, when);
    if (value !== expected) begin
      miss($sformatf("%s read %h, expected %h at %0.3f ns", when, value, expected, $realtime));
    end
  endtask

  task automatic power_up();
    `DRIVE(u_part0)
    `DRIVE(u_part1)
    `DRIVE(u_part2)
    `DRIVE(u_part3)
    #1 pwr_good = 1'b1;
    core_cycles(FILTER + 100);
    expect_read(PWR_STATUS, {26'd0, ON}, "PWR_STATUS after the power-up");
  endtask

  // Called at a falling edge of the other domain's clock, so that the assertion lands at its next rising edge.
  // With late set, the registers that the reset clears there are unknown at the edge and the reset follows 1 ps
  // after it; otherwise it comes 1 ps before the edge, so that the first stage of each synchronizer takes the
  // new value.
  task automatic assert_at(input real half, input bit late, input int which);
    #(half - 0.001);
    if (late) begin
      case (which)
        0: unknown_core_in_ring();
        1: unknown_ring_in_core();
        default: unknown_adc_in_core();
      endcase
      #0.002;
    end
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_ring_n = 1'b0;
      default: rst_adc_n = 1'b0;
    endcase
    if (late) begin
      #0.001;
      case (which)
        0: known_core_in_ring();
        1: known_ring_in_core();
        default: known_adc_in_core();
      endcase
    end
  endtask

  // a read of ALARM_THRESH pending at the node when rst_core_n falls at the next ring edge after its last byte
  task automatic core_case(input bit late);
    logic [63:0] frame;
    logic [31:0] value;
    bit          answered;
    int          earlier;
    string       when;

    when = late ? "after the ring edge" : "before the ring edge";
    earlier = answers;
    send_request(1'b0, ALARM_THRESH, 32'd0);
    assert_at(RING_HALF, late, 0);
    core_cycles(40);
    #1 rst_core_n = 1'b1;

    await_answer(earlier, frame, answered);
    if (!answered) begin
      miss($sformatf("no answer to the read pending at a core reset %s", when));
    end else if (frame[55:32] === {8'hC0, ALARM_THRESH}) begin
      if (frame[31:0] !== 32'd0) begin
        miss($sformatf("error answer with data %h to the read pending at a core reset %s", frame[31:0], when));
      end
    end else if (frame[55:32] !== {8'h80, ALARM_THRESH} || frame[31:0] !== 32'h0000_1000) begin
      miss($sformatf("answer %h to the read pending at a core reset %s", frame, when));
    end

    // the core's registers are back at their reset values, and the node takes the next request
    ring_cycles(20);
    expect_read(ALARM_THRESH, 32'h0000_1000, $sformatf("ALARM_THRESH after a core reset %s", when));
    power_up();
    cases++;
  endtask

  // rst_ring_n falls at the clk_core edge that samples access_req of a read of PART_ID or a write of
  // ALARM_THRESH
  task automatic ring_case(input bit late, input bit write);
    logic [31:0] value;
    bit          seen;
    string       when;
    logic [31:0] previous;

    when = $sformatf("%s %s", write ? "write of ALARM_THRESH" : "read of PART_ID",
                     late ? "after the core edge" : "before the core edge");
    ring_access(1'b0, ALARM_THRESH, 32'd0, previous, "ALARM_THRESH ahead of a ring reset");
    seen = 1'b0;
    fork
      send_request(write, write ? ALARM_THRESH : PART0_ID, write ? previous + 32'd1 : 32'd0);
      begin
        fork
          begin
            @(negedge clk_core iff dut.u_ring_bridge.access_req === 1'b1);
            seen = 1'b1;
          end
          ring_cycles(40);
        join_any
        disable fork;
        if (seen) begin
          assert_at(CORE_HALF, late, 1);
        end
      end
    join
    if (!seen) begin
      miss($sformatf("no access for the %s", when));
      return;
    end
    ring_cycles(3);
    #1 rst_ring_n = 1'b1;
    ring_cycles(10);

    // the access either completed or never reached the core, and the core side serves the next request
    ring_access(1'b0, ALARM_THRESH, 32'd0, value, $sformatf("ALARM_THRESH after a ring reset at the %s", when));
    if (write ? (value !== previous && value !== previous + 32'd1) : value !== previous) begin
      miss($sformatf("ALARM_THRESH %h after a ring reset at the %s, %h before", value, when, previous));
    end
    expect_read(PART0_ID, 32'h5653_0008, $sformatf("PART_ID after a ring reset at the %s", when));
    ring_access(1'b1, ALARM_THRESH, 32'h0000_1000, value, $sformatf("a write after a ring reset at the %s", when));
    cases++;
  endtask

  // rst_adc_n falls at a clk_core edge while a commit is pending
  task automatic adc_case(input bit late);
    bit    seen;
    string when;
    bit    accepted;

    when = late ? "after the core edge" : "before the core edge";
    @(negedge clk_core);
    epoch_strobe = 1'b1;
    @(negedge clk_core);
    epoch_strobe = 1'b0;
    seen = 1'b0;
    fork
      begin
        @(negedge clk_core iff dut.u_smp_cdc.commit_pending === 1'b1);
        seen = 1'b1;
      end
      core_cycles(20);
    join_any
    disable fork;
    if (!seen) begin
      miss($sformatf("no pending commit ahead of an adc reset %s", when));
      return;
    end
    assert_at(CORE_HALF, late, 2);
    repeat (3) @(posedge clk_adc);
    #1 rst_adc_n = 1'b1;

    // trk_ready comes back and an update is taken, then a strobe commits again
    repeat (20) @(posedge clk_adc);
    if (trk_ready !== 1'b1) begin
      miss($sformatf("trk_ready %b 20 adc cycles after an adc reset %s", trk_ready, when));
    end
    @(negedge clk_core);
    trk_valid = 1'b1;
    trk_data = {40'd0, 8'h40, 16'h0};
    accepted = 1'b0;
    for (int count = 0; count < 20 && !accepted; count++) begin
      @(posedge clk_core);
      accepted = trk_ready === 1'b1;
      @(negedge clk_core);
    end
    trk_valid = 1'b0;
    trk_data = 64'd0;
    if (!accepted) begin
      miss($sformatf("no update taken after an adc reset %s", when));
    end
    core_cycles(40);
    @(negedge clk_core);
    epoch_strobe = 1'b1;
    @(negedge clk_core);
    epoch_strobe = 1'b0;
    repeat (10) @(posedge clk_adc);
    if (dut.u_smp_cdc.commit_pending !== 1'b0 || trk_ready !== 1'b1) begin
      miss($sformatf("no commit of the strobe after an adc reset %s", when));
    end
    cases++;
  endtask

  string only = "";
  int    expected;

  initial begin
    void'($value$plusargs("case=%s", only));
    if (only != "" && only != "core" && only != "ring_read" && only != "ring_write" && only != "adc") begin
      $fatal(1, "+case=%s is none of core, ring_read, ring_write and adc", only);
    end
    expected = only == "" ? 8 : 2;
    `FLOAT(u_part0)
    `FLOAT(u_part1)
    `FLOAT(u_part2)
    `FLOAT(u_part3)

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
    ring_cycles(10);
    power_up();

    for (int late = 1; late >= 0; late--) begin
      if (only == "" || only == "core") begin
        core_case(late);
      end
      if (only == "" || only == "ring_read") begin
        ring_case(late, 1'b0);
      end
      if (only == "" || only == "ring_write") begin
        ring_case(late, 1'b1);
      end
      if (only == "" || only == "adc") begin
        adc_case(late);
      end
    end
    ring_cycles(10);

    checking = 1'b0;
    if (errors == 0 && cases == expected) begin
      $display("RESET CROSSINGS PASS: %0d cases, %0d core and %0d ring cycles with no unknown output, %0d flip-flops made unknown",
               cases, core_checks, ring_checks, UNKNOWN_PINS);
    end else begin
      $display("RESET CROSSINGS FAIL: %0d errors, %0d of %0d cases run, %0d flip-flops made unknown", errors, cases,
               expected, UNKNOWN_PINS);
    end
    $finish;
  end

endmodule
