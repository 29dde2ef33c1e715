`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_PERIOD = 6.451;
  localparam real ADC_PERIOD = 61.09;
  localparam real RING_PERIOD = 50.0;
  localparam real SUPPLY_DELAY = 300.0;
  localparam real ANSWER_LIMIT = 30000.0;
  localparam real BIST_LIMIT = 200000.0;
  localparam logic [7:0] NODE = 8'h4A;
  localparam logic [15:0] PWR_STATUS = 16'h0002;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam int STATE_IDLE = 0;
  localparam int STATE_BIST = 7;
  localparam int POWER_ON = 2;
  localparam int ROUNDS = 7;

  logic        clk_core = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        trk_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        pwr_down_req;
  logic        pwr_good = 1'b0;
  logic [22:0] scan_out;

  jamuna_vsm dut (
    .clk_core      (clk_core),
    .clk_adc       (clk_adc),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .rst_ring_n    (rst_ring_n),
    .smp_i         (4'd0),
    .smp_q         (4'd0),
    .trk_valid     (1'b0),
    .trk_data      (64'd0),
    .trk_ready     (trk_ready),
    .epoch_strobe  (1'b0),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b1),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .pwr_down_req  (pwr_down_req),
    .pwr_good      (pwr_good),
    .scan_in       (23'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(ADC_PERIOD / 2) clk_adc = !clk_adc;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  int misses = 0;
  bit checking = 1'b0;

  function automatic void miss(input string text);
    misses++;
    $display("BIST MISS %0.1f ns: %s", $realtime, text);
  endfunction

  // the supply of the partitions follows pwr_down_req
  always @(pwr_down_req) begin
    #(SUPPLY_DELAY);
    pwr_good = pwr_down_req !== 1'b1;
  end

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({trk_ready, rpt_valid, rpt_data, pwr_down_req})) begin
        miss($sformatf("unknown core output: trk_ready %b rpt_valid %b rpt_data %h pwr_down_req %b", trk_ready,
                       rpt_valid, rpt_data, pwr_down_req));
      end

      // scan_out[3:0] come from the top's last chain flops, which carry functional values outside shift mode
      if (scan_out[19:4] !== 16'd0) begin
        miss($sformatf("partition scan_out %h with test_mode low", scan_out[19:4]));
      end
      if (rpt_valid === 1'b1) begin
        miss($sformatf("report word %h during BIST", rpt_data));
      end
    end
  end

  // ring output: the answer to the one outstanding request
  logic [63:0] out_frame = 64'd0;
  int out_count = 0;
  logic [63:0] answer = 64'd0;
  bit answered = 1'b0;

  always @(posedge clk_ring) begin
    if (checking && $isunknown({ring_out_frame, ring_out_data})) begin
      miss("unknown value on the ring output");
    end
    if (ring_out_frame === 1'b1) begin
      out_frame = {out_frame[55:0], ring_out_data};
      out_count++;
      if (out_count == 8) begin
        if (out_frame[63:56] == NODE && out_frame[55] && !answered) begin
          answer = out_frame;
          answered = 1'b1;
        end else begin
          miss($sformatf("unexpected frame %h on the ring output", out_frame));
        end
        out_count = 0;
      end
    end else if (out_count != 0) begin
      miss($sformatf("ring output frame cut after %0d bytes", out_count));
      out_count = 0;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    logic [63:0] frame;
    real start;
    frame = {NODE, 7'd0, write, address, data};
    answered = 1'b0;
    for (int index = 0; index < 8; index++) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b1;
      ring_in_data = frame[63 - 8 * index -: 8];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    start = $realtime;
    while (!answered && $realtime - start < ANSWER_LIMIT) begin
      @(posedge clk_ring);
    end
    read_data = 32'hDEAD_BEEF;
    if (!answered) begin
      miss($sformatf("no answer to the access of %h", address));
    end else if (answer[55:48] !== {1'b1, 6'd0, write} || answer[47:32] !== address) begin
      miss($sformatf("access of %h answered with %h", address, answer));
    end else begin
      read_data = answer[31:0];
    end
    @(negedge clk_ring);
  endtask

  function automatic logic [15:0] part_address(input int partition, input logic [7:0] offset);
    return {4'd0, 4'(partition + 1), offset};
  endfunction

  // each partition takes every fault value once over the rounds, a different one in each partition
  int fault [4];
  logic [31:0] status;

  initial begin
    real start;
    #100.3;
    rst_adc_n = 1'b1;
    #23.1;
    rst_ring_n = 1'b1;
    #17.7;
    rst_core_n = 1'b1;
    #50;
    checking = 1'b1;

    // the ring node drops a frame that starts within four ring cycles of its reset's release
    #1000;

    start = $realtime;
    do begin
      access(1'b0, PWR_STATUS, 32'd0, status);
    end while (status[2:0] !== POWER_ON && $realtime - start < 20000.0);
    if (status[2:0] !== POWER_ON) begin
      miss($sformatf("power state %0d, not ON", status[2:0]));
    end

    for (int round = 0; round < ROUNDS; round++) begin
      for (int partition = 0; partition < 4; partition++) begin
        fault[partition] = (round + partition) % 7;
        access(1'b1, part_address(partition, CTRL), 32'h10 | (32'(fault[partition]) << 5), status);
        access(1'b0, part_address(partition, STATUS), 32'd0, status);
        if (status[3:0] !== STATE_BIST) begin
          miss($sformatf("partition %0d in state %0d after the BIST start", partition, status[3:0]));
        end
      end
      for (int partition = 0; partition < 4; partition++) begin
        logic [6:0] expected;
        start = $realtime;
        do begin
          access(1'b0, part_address(partition, STATUS), 32'd0, status);
        end while (status[3:0] !== STATE_IDLE && $realtime - start < BIST_LIMIT);
        expected = {(fault[partition] == 0 ? 6'd0 : 6'(1 << (fault[partition] - 1))), 1'b1};
        if (status[3:0] !== STATE_IDLE || status[13:7] !== expected || status[6] !== 1'b0) begin
          miss($sformatf("partition %0d, fault %0d: STATUS %h, expected done and fail bits %b", partition,
                         fault[partition], status, expected));
        end else begin
          $display("BIST partition %0d fault %0d: %s, fail bits %b", partition, fault[partition],
                   fault[partition] == 0 ? "pass" : "fail as planted", status[13:8]);
        end
      end
    end

    if (misses == 0) begin
      $display("BIST PASS %0d rounds on 4 partitions, %0.0f ns", ROUNDS, $realtime);
    end else begin
      $display("BIST FAIL %0d misses", misses);
      $error("memory BIST failed");
    end
    $finish;
  end

endmodule
