// read by the SRAM models, which check each memory enable while armed is set
package sram_watch;
  bit armed = 1'b0;
endpackage

module jamuna_vsm_tb;

  localparam real ADC_PERIOD = 61.09;
  localparam real RING_PERIOD = 50.0;
  localparam real ANSWER_LIMIT = 30000.0;
  localparam real COMMIT_LIMIT = 100.0;
  localparam logic [7:0] NODE = 8'h4A;
  localparam int EPOCH_SAMPLES = 16368;
  localparam int VECTOR_DEPTH = 32768;
  // with TIMEOUT 451 the error word is in the alarm filter in the cycle of the write 60 ring cycles after its start
  localparam int SWEEP_FRAMES = 60;
  localparam int SWEEP_TIMEOUT = 448;
  localparam int SWEEP_STEPS = 6;
  // March C-'s last element (up r0 of the all-one background) holds cycles 4,864 to 5,119 of a memory test
  localparam int BIST_CUT_CYCLES = 4900;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] PWR_CMD = 16'h0001;
  localparam logic [15:0] PWR_STATUS = 16'h0002;
  localparam logic [15:0] PWR_TIMEOUT = 16'h0003;
  localparam logic [15:0] PWR_FILTER = 16'h0004;
  localparam logic [15:0] RES_THRESH = 16'h0005;
  localparam logic [15:0] TARGET = 16'h0006;
  localparam logic [15:0] ALARM_THRESH = 16'h0007;
  localparam logic [15:0] ALARM_CTRL = 16'h0008;
  localparam logic [15:0] ALARM_COUNT = 16'h0009;
  localparam logic [15:0] SCU_STATUS = 16'h000A;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] DOPPLER_STEP = 8'h02;
  localparam logic [7:0] EXCL = 8'h03;
  localparam logic [7:0] SHIFT = 8'h04;
  localparam logic [7:0] MAP_SUM = 8'h05;
  localparam logic [7:0] PEAK0 = 8'h06;
  localparam logic [7:0] PEAK1 = 8'h07;
  localparam logic [7:0] PART_ID = 8'h08;
  localparam logic [7:0] TIMEOUT = 8'h09;
  localparam logic [7:0] MAP_CYCLES = 8'h0A;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_CAPTURE = 2;
  localparam int STATE_REPLAY = 3;
  localparam int STATE_BIST = 7;

  localparam int POWER_OFF = 0;
  localparam int POWER_UP_WAIT = 1;
  localparam int POWER_ON = 2;
  localparam int POWER_DOWN_WAIT = 5;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  logic        clk_core = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [3:0]  smp_i = 4'd0;
  logic [3:0]  smp_q = 4'd0;
  logic        trk_valid = 1'b0;
  logic [63:0] trk_data = 64'd0;
  logic        trk_ready;
  logic        epoch_strobe = 1'b0;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready = 1'b0;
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
    .trk_data      (trk_data),
    .trk_ready     (trk_ready),
    .epoch_strobe  (epoch_strobe),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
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

  string test_name = "workload";
  real   core_period = 6.451;
  real   watchdog_ns = 1000000.0;
  int    misses = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // case files
  logic [7:0]  samples [0:VECTOR_DEPTH-1];
  logic [63:0] tracking [0:7];
  logic [63:0] overload_tracking [0:7];
  logic [47:0] register_writes [0:63];
  logic [31:0] expected [0:31];
  logic [31:0] second_map [0:47];
  logic [31:0] prn_change [0:31];
  logic [63:0] strong_tracking [0:0];
  logic [47:0] strong_writes [0:7];
  logic [31:0] strong_expected [0:4];
  int          sample_count = 1;

  // monitor state
  longint      core_cycles = 0;
  longint      adc_edges = 0;
  longint      ring_cycles = 0;
  real         last_core_edge = 0.0;
  real         last_adc_edge = 0.0;
  bit          output_checks = 1'b0;
  bit          power_cycling = 1'b0;
  bit          test_mode_watch = 1'b0;
  bit          scan_toggling = 1'b0;
  bit          scan_shifting = 1'b0;
  bit          partitions_on = 1'b0;
  longint      test_mode_cycles = 0;
  longint      test_mode_high = 0;
  bit          unexpected_reports = 1'b1;
  longint      vector_start = 0;

  longint      accept_cycle = 0;
  bit          ready_after_accept = 1'b0;
  int          accepted_updates = 0;
  logic [63:0] last_accepted = 64'd0;
  real         last_accept_time = 0.0;

  bit          commit_watch = 1'b0;
  longint      strobe_edge = 0;
  real         mark_time = 0.0;
  bit          commit_seen = 1'b0;

  logic [31:0] reports [$];
  bit          report_held = 1'b0;
  logic [31:0] report_held_data = 32'd0;
  int          ready_mode = READY_HIGH;
  int          ready_percent = 50;

  logic [63:0] pass_queue [$];
  longint      pass_arrival [$];
  bit          pass_strict [$];
  logic [63:0] out_frame = 64'd0;
  int          out_count = 0;
  bit          answer_wanted = 1'b0;
  bit          answer_seen = 1'b0;
  bit          answer_dropped = 1'b0;
  logic [63:0] answer_frame = 64'd0;
  real         request_end_time = 0.0;
  real         answer_time = 0.0;
  bit          ring_lock = 1'b0;

  bit          supply_follow = 1'b1;
  real         supply_delay = 300.0;
  bit          supply_request = 1'b0;
  real         supply_changed = 0.0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #4.7;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // The SRAM models' enable check starts once pwr_ctrl first reads ON. Before that a partition's units behind
  // their gates can still hold their start values, since they reset only on clock edges in reset. It is off while
  // a run shifts the scan chains, because shifting scrambles a netlist's state, and every run resets the core
  // before it ends a shift.
  initial begin
    wait (partitions_on);
    forever begin
      sram_watch::armed = !scan_shifting;
      @(scan_shifting);
    end
  end

  // supply of the partitions: follows pwr_down_req unless a run drives pwr_good itself
  initial begin
    forever begin
      #10;
      if (supply_follow) begin
        if ((pwr_down_req === 1'b1) != supply_request) begin
          supply_request = (pwr_down_req === 1'b1);
          supply_changed = $realtime;
        end
        if ($realtime - supply_changed >= supply_delay) begin
          pwr_good = !supply_request;
        end
      end
    end
  end

  // adc samples, changed on the falling edge
  always @(posedge clk_adc) begin
    adc_edges = adc_edges + 1;
    last_adc_edge = $realtime;
  end

  always @(negedge clk_adc) begin
    longint index;
    index = (adc_edges + 1 - vector_start) % sample_count;
    if (index < 0) begin
      index = index + sample_count;
    end
    smp_i = samples[index][3:0];
    smp_q = samples[index][7:4];
  end

  // report ready
  always @(posedge clk_core) begin
    #1;
    case (ready_mode)
      READY_LOW: rpt_ready = 1'b0;
      READY_RANDOM: rpt_ready = (next_random() % 100) < ready_percent;
      default: rpt_ready = 1'b1;
    endcase
  end

  // core side checks
  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    last_core_edge = $realtime;

    if (output_checks) begin
      if ($isunknown({trk_ready, rpt_valid, rpt_data, pwr_down_req, scan_out})) begin
        miss($sformatf("unknown value on a core output: trk_ready %b rpt_valid %b rpt_data %h pwr_down_req %b",
                       trk_ready, rpt_valid, rpt_data, pwr_down_req));
      end
      if (test_mode === 1'b0 && scan_out[19:4] !== 16'd0) begin
        miss($sformatf("partition scan_out %h is not 0 with test_mode low", scan_out[19:4]));
      end
      if (test_mode === 1'b0 && scan_out[22:20] !== 3'd0) begin
        miss($sformatf("top scan_out[22:20] %b is not 0 with test_mode low", scan_out[22:20]));
      end
      if (!power_cycling && pwr_down_req !== 1'b0) begin
        miss("pwr_down_req high with no power-down commanded");
      end
    end

    if (rst_core_n !== 1'b1) begin
      if (output_checks && (trk_ready !== 1'b0 || rpt_valid !== 1'b0 || rpt_data !== 32'd0)) begin
        miss("trk_ready, rpt_valid or rpt_data not 0 during the core reset");
      end
      ready_after_accept = 1'b0;
      report_held = 1'b0;
    end else if (!scan_shifting) begin
      if (commit_watch && core_cycles > strobe_edge) begin
        if ($realtime <= mark_time) begin
          if (trk_ready !== 1'b0) begin
            miss("trk_ready high between the strobe and the marked sample");
          end
        end else if (trk_ready === 1'b1) begin
          commit_seen = 1'b1;
          commit_watch = 1'b0;
        end else if ($realtime > mark_time + COMMIT_LIMIT) begin
          miss($sformatf("trk_ready still low %0.1f ns after the marked sample", COMMIT_LIMIT));
          commit_watch = 1'b0;
        end
      end

      if (trk_valid === 1'b1 && trk_ready === 1'b1) begin
        accepted_updates = accepted_updates + 1;
        last_accepted = trk_data;
        last_accept_time = $realtime;
        accept_cycle = core_cycles;
        ready_after_accept = 1'b1;
      end else if (ready_after_accept) begin
        if (trk_ready === 1'b1) begin
          ready_after_accept = 1'b0;
        end else if (core_cycles - accept_cycle > 13 && !commit_watch) begin
          miss("trk_ready low for more than 12 cycles after an update");
          ready_after_accept = 1'b0;
        end
      end

      begin
        if (report_held && (rpt_valid !== 1'b1 || rpt_data !== report_held_data)) begin
          miss($sformatf("report word %h withdrawn before it was accepted", report_held_data));
        end
        if (rpt_valid === 1'b0 && rpt_data !== 32'd0) begin
          miss($sformatf("rpt_data %h while rpt_valid is low", rpt_data));
        end
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
          reports.push_back(rpt_data);
          if (unexpected_reports) begin
            miss($sformatf("unexpected report word %h", rpt_data));
          end
        end
        report_held = (rpt_valid === 1'b1 && rpt_ready !== 1'b1);
        report_held_data = rpt_data;
      end
    end
  end

  // Scan inputs change on the falling core edge. A netlist's scan flops shift whenever scan_en is high, which
  // scrambles its state, so the port checks of the core and ring sides pause while a run shifts.
  always @(negedge clk_core) begin
    logic [31:0] draw;
    if (scan_toggling) begin
      scan_in = 20'(next_random());
      draw = next_random();
      scan_en = scan_shifting && draw[1:0] != 2'd0;
    end
  end

  // pwr_down_req with test_mode high, at every core edge and at every change
  always @(posedge clk_core) begin
    if (test_mode_watch) begin
      test_mode_cycles = test_mode_cycles + 1;
      if (pwr_down_req !== 1'b0) begin
        test_mode_rise();
      end
    end
  end

  always @(pwr_down_req) begin
    if (test_mode_watch && pwr_down_req !== 1'b0) begin
      test_mode_rise();
    end
  end

  function automatic void test_mode_rise();
    test_mode_high = test_mode_high + 1;
    if (test_mode_high == 1) begin
      miss($sformatf("pwr_down_req %b with test_mode high", pwr_down_req));
    end
  endfunction

  // ring output
  always @(posedge clk_ring) begin
    ring_cycles = ring_cycles + 1;

    if (output_checks && $isunknown({ring_out_frame, ring_out_data})) begin
      miss("unknown value on the ring output");
    end

    if (scan_shifting) begin
      out_count = 0;
    end else if (rst_ring_n !== 1'b1) begin
      if (output_checks && (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)) begin
        miss("ring_out_frame or ring_out_data not 0 during the ring reset");
      end
      out_count = 0;
      if (answer_wanted) begin
        answer_dropped = 1'b1;
      end
      pass_queue.delete();
      pass_arrival.delete();
      pass_strict.delete();
    end else if (ring_out_frame === 1'b1) begin
      out_frame = {out_frame[55:0], ring_out_data};
      out_count = out_count + 1;
      if (out_count == 8) begin
        ring_frame_out(out_frame, ring_cycles - 7);
        out_count = 0;
      end
    end else begin
      if (output_checks && ring_out_data !== 8'd0) begin
        miss($sformatf("ring_out_data %h while ring_out_frame is low", ring_out_data));
      end
      if (out_count != 0) begin
        miss($sformatf("ring output frame cut after %0d bytes (last bytes %h)", out_count, out_frame));
        out_count = 0;
      end
    end
  end

  function automatic void ring_frame_out(input logic [63:0] frame, input longint first_cycle);
    if (pass_queue.size() > 0 && frame === pass_queue[0]) begin
      if (pass_strict[0] && first_cycle - pass_arrival[0] != 1) begin
        miss($sformatf("frame %h left %0d cycles after it arrived", frame, first_cycle - pass_arrival[0]));
      end
      void'(pass_queue.pop_front());
      void'(pass_arrival.pop_front());
      void'(pass_strict.pop_front());
    end else if (answer_wanted && !answer_seen && frame[63:56] == NODE && frame[55]) begin
      answer_frame = frame;
      answer_seen = 1'b1;
      answer_time = $realtime;
    end else begin
      miss($sformatf("unexpected frame %h on the ring output", frame));
    end
  endfunction

  // watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $error("watchdog");
        $finish;
      end
    end
  end

  // utilities

  function automatic void miss(input string text);
    misses = misses + 1;
    $display("MISS %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [15:0] part_address(input int partition, input logic [7:0] offset);
    return {4'd0, 4'(partition + 1), offset};
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic finish_run();
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses in run %s", misses, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // ring master

  // called 5 ns after a ring edge: eight bytes from now on, then one idle cycle
  task automatic ring_drive(input logic [63:0] frame);
    for (int index = 0; index < 8; index++) begin
      if (index > 0) begin
        @(posedge clk_ring);
        #5;
      end
      ring_in_frame = 1'b1;
      ring_in_data = frame[63 - 8 * index -: 8];
    end
    @(posedge clk_ring);
    #5;
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    request_end_time = $realtime;
  endtask

  task automatic ring_send(input logic [63:0] frame, input bit passes, input logic [63:0] leaves_as,
                           input bit strict = 1'b0);
    while (ring_lock) begin
      @(posedge clk_ring);
    end
    ring_lock = 1'b1;
    @(posedge clk_ring);
    #5;
    if (passes) begin
      pass_queue.push_back(leaves_as);
      pass_arrival.push_back(ring_cycles + 1);
      pass_strict.push_back(strict);
    end
    ring_drive(frame);
    ring_lock = 1'b0;
  endtask

  task automatic ring_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    answer_seen = 1'b0;
    answer_dropped = 1'b0;
    answer_wanted = 1'b1;
    ring_send({NODE, 7'd0, write, address, data}, 1'b0, 64'd0);
  endtask

  task automatic ring_answer(output logic [63:0] answer, output bit answered, input real limit);
    real start;
    start = $realtime;
    while (!answer_seen && !answer_dropped && $realtime - start < limit) begin
      @(posedge clk_ring);
    end
    answered = answer_seen;
    answer = answer_frame;
    answer_wanted = 1'b0;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [63:0] answer, output bit answered);
    ring_request(write, address, data);
    ring_answer(answer, answered, ANSWER_LIMIT);
  endtask

  function automatic bit answer_fields(input logic [63:0] answer, input bit write, input logic [15:0] address,
                                       input logic [7:0] flags, input string text);
    if (answer[63:56] !== NODE || answer[55:48] !== (flags | {7'd0, write}) || answer[47:32] !== address) begin
      miss($sformatf("%s: answer %h, expected node %h, flags %h, address %h", text, answer, NODE,
                     flags | {7'd0, write}, address));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] answer;
    bit answered;
    ring_access(1'b0, address, 32'd0, answer, answered);
    data = answer[31:0];
    if (!answered) begin
      miss($sformatf("no answer to the read of %h", address));
      data = 32'hDEAD_BEEF;
    end else if (!answer_fields(answer, 1'b0, address, 8'h80, $sformatf("read of %h", address))) begin
      data = 32'hDEAD_BEEF;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] answer;
    bit answered;
    ring_access(1'b1, address, data, answer, answered);
    if (!answered) begin
      miss($sformatf("no answer to the write of %h", address));
    end else if (answer_fields(answer, 1'b1, address, 8'h80, $sformatf("write of %h", address))) begin
      if (answer[31:0] !== data) begin
        miss($sformatf("write of %h answered with data %h, not %h", address, answer[31:0], data));
      end
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string text);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      miss($sformatf("%s: register %h reads %h, expected %h under mask %h", text, address, data, value, mask));
    end
  endtask

  task automatic access_refused(input bit write, input logic [15:0] address, input string text);
    logic [63:0] answer;
    bit answered;
    ring_access(write, address, 32'hA5A5_5A5A, answer, answered);
    if (!answered) begin
      miss($sformatf("%s: no answer", text));
    end else if (answer_fields(answer, write, address, 8'hC0, text)) begin
      if (answer[31:0] !== 32'd0) begin
        miss($sformatf("%s: error answer carries data %h", text, answer[31:0]));
      end
    end
  endtask

  task automatic pass_frame(input logic [63:0] frame, input bit strict = 1'b0);
    ring_send(frame, 1'b1, frame, strict);
  endtask

  task automatic partition_state(input int partition, output logic [31:0] status);
    reg_read(part_address(partition, STATUS), status);
  endtask

  task automatic wait_partition_idle(input int partition, input real limit, output logic [31:0] status);
    real start;
    start = $realtime;
    forever begin
      partition_state(partition, status);
      if (status[3:0] == STATE_IDLE) begin
        break;
      end
      if ($realtime - start > limit) begin
        miss($sformatf("partition %0d still in state %0d", partition, status[3:0]));
        break;
      end
    end
  endtask

  task automatic wait_power_state(input int state, input real limit);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      reg_read(PWR_STATUS, status);
      if (status[2:0] == POWER_ON) begin
        partitions_on = 1'b1;
      end
      if (status[2:0] == state) begin
        break;
      end
      if ($realtime - start > limit) begin
        miss($sformatf("pwr_ctrl in state %0d, not %0d", status[2:0], state));
        break;
      end
    end
  endtask

  task automatic wait_reports(input int count, input real limit);
    real start;
    start = $realtime;
    while (reports.size() < count && $realtime - start < limit) begin
      @(posedge clk_core);
    end
    if (reports.size() < count) begin
      miss($sformatf("%0d report words of %0d arrived", reports.size(), count));
    end
  endtask

  // tracking port

  function automatic logic [63:0] update_word(input int channel, input bit enable, input int prn,
                                              input int amplitude, input int code_phase,
                                              input logic [23:0] frequency, input logic [7:0] phase);
    return {3'(channel), enable, 5'(prn - 1), 8'(amplitude), 14'(code_phase), frequency, phase, 1'b0};
  endfunction

  function automatic int epoch_after(input int samples_after_mark);
    return (EPOCH_SAMPLES - samples_after_mark) % EPOCH_SAMPLES;
  endfunction

  task automatic send_update(input logic [63:0] word);
    @(posedge clk_core);
    #1;
    trk_valid = 1'b1;
    trk_data = word;
    do begin
      @(posedge clk_core);
    end while (trk_ready !== 1'b1);
    #1;
    trk_valid = 1'b0;
    trk_data = 64'd0;
  endtask

  // a strobe set now is registered at the next edge (T0) and toggles the crossing at the one after (T1),
  // which must come at least 10 ns before a clk_adc edge; 2 ns are kept as margin
  function automatic bit strobe_phase_ok();
    real t1;
    real next_adc;
    t1 = last_core_edge + 2.0 * core_period;
    next_adc = last_adc_edge + ADC_PERIOD;
    while (next_adc <= t1) begin
      next_adc = next_adc + ADC_PERIOD;
    end
    return next_adc - t1 >= 12.0;
  endfunction

  // called just after a core edge at which strobe_phase_ok() holds; samples[vector_index] becomes the
  // marked sample, the one captured by the third clk_adc edge after T1
  task automatic strobe_pulse(input int vector_index, input bit watch);
    real t1;
    real next_adc;
    longint edges_ahead;
    t1 = last_core_edge + 2.0 * core_period;
    next_adc = last_adc_edge + ADC_PERIOD;
    edges_ahead = 1;
    while (next_adc <= t1) begin
      next_adc = next_adc + ADC_PERIOD;
      edges_ahead = edges_ahead + 1;
    end
    vector_start = adc_edges + edges_ahead + 2 - vector_index;
    mark_time = next_adc + 2.0 * ADC_PERIOD;
    strobe_edge = core_cycles + 1;
    commit_seen = 1'b0;
    commit_watch = watch;
    epoch_strobe = 1'b1;
    @(posedge clk_core);
    #1;
    epoch_strobe = 1'b0;
  endtask

  task automatic strobe_marking(input int vector_index);
    do begin
      @(posedge clk_core);
      #1;
    end while (!strobe_phase_ok());
    strobe_pulse(vector_index, 1'b1);
  endtask

  task automatic wait_commit();
    wait_until(mark_time + 2.0 * COMMIT_LIMIT);
    if (!commit_seen) begin
      miss("no commit seen after the strobe");
    end
  endtask

  // bring-up

  task automatic bring_up(input bit clear_gap = 1'b1);
    #100.3;
    rst_adc_n = 1'b1;
    #23.1;
    rst_ring_n = 1'b1;
    #17.7;
    rst_core_n = 1'b1;
    #50;
    output_checks = 1'b1;
    #1000;
    wait_power_state(POWER_ON, 20000.0);
    if (clear_gap) begin
      reg_write(SCU_STATUS, 32'h4);
    end
  endtask

  task automatic read_taps(output int taps);
    logic [31:0] part_id;
    taps = 0;
    for (int partition = 0; partition < 4; partition++) begin
      reg_read(part_address(partition, PART_ID), part_id);
      if (part_id[31:8] !== 24'h565300 || !(part_id[7:0] inside {8'd4, 8'd6, 8'd8, 8'd12, 8'd16})) begin
        miss($sformatf("PART_ID of partition %0d reads %h", partition, part_id));
      end else if (partition == 0) begin
        taps = part_id[7:0];
      end else if (part_id[7:0] != taps) begin
        miss($sformatf("partition %0d has %0d taps, partition 0 %0d", partition, part_id[7:0], taps));
      end
    end
    if (taps == 0) begin
      taps = 12;
    end
  endtask

  task automatic load_cases();
    for (int index = 0; index < 64; index++) begin
      register_writes[index] = '1;
    end
    $readmemh("tests/cases/workload_samples.hex", samples);
    $readmemh("tests/cases/workload_tracking.hex", tracking);
    $readmemh("tests/cases/workload_registers.hex", register_writes);
    $readmemh("tests/cases/workload_expect.hex", expected);
    $readmemh("tests/cases/prn32_tracking.hex", overload_tracking);
    $readmemh("tests/cases/prn32_expect.hex", second_map);
    $readmemh("tests/cases/prn_change_expect.hex", prn_change);
    for (int index = 0; index < 8; index++) begin
      strong_writes[index] = '1;
    end
    $readmemh("tests/cases/strong_tracking.hex", strong_tracking);
    $readmemh("tests/cases/strong_registers.hex", strong_writes);
    $readmemh("tests/cases/strong_expect.hex", strong_expected);
    sample_count = expected[25];
    if (sample_count < EPOCH_SAMPLES || sample_count > VECTOR_DEPTH) begin
      miss($sformatf("sample count %0d in the expected results", sample_count));
      sample_count = 1;
    end
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] value;
    int taps;
    int passes;
    int first_epoch [4];
    int earliest;
    int latest;
    real sweep_start;
    real sweep_end;
    real idle_start;
    real idle_end;
    logic [31:0] map_cycles [4];
    int words [4];
    int count;

    watchdog_ns = 9000000.0;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    unexpected_reports = 1'b0;
    bring_up();
    reg_expect(ID, 32'hFFFF_FFFF, 32'h4A56_0001, "ID");
    read_taps(taps);
    passes = 1536 / taps;

    for (int index = 0; index < 64 && register_writes[index] !== '1; index++) begin
      reg_write(register_writes[index][47:32], register_writes[index][31:0]);
    end
    for (int channel = 0; channel < 8; channel++) begin
      send_update(tracking[channel]);
    end
    strobe_marking(0);
    wait_commit();

    earliest = EPOCH_SAMPLES;
    latest = 0;
    for (int partition = 0; partition < 4; partition++) begin
      first_epoch[partition] = expected[6 * partition];
      if (first_epoch[partition] < earliest) earliest = first_epoch[partition];
      if (first_epoch[partition] > latest) latest = first_epoch[partition];
    end

    // all four capture
    wait_until(mark_time + (latest + EPOCH_SAMPLES / 2) * ADC_PERIOD);
    reg_expect(SCU_STATUS, 32'h7, 32'h1, "cancelling during the captures");
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, STATUS), 32'hF, STATE_CAPTURE, $sformatf("partition %0d capturing", partition));
    end

    // sustained sweep
    wait_until(mark_time + (latest + EPOCH_SAMPLES) * ADC_PERIOD + 2000.0);
    reg_expect(SCU_STATUS, 32'h1, 32'h1, "cancelling at the start of the sweep");
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, STATUS), 32'hF, STATE_REPLAY, $sformatf("partition %0d replaying", partition));
    end
    sweep_start = $realtime;
    wait_until(mark_time + (earliest + EPOCH_SAMPLES) * ADC_PERIOD + passes * 1024 * core_period - 30000.0);
    sweep_end = $realtime;
    reg_expect(SCU_STATUS, 32'h1, 32'h1, "cancelling at the end of the sweep");
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, STATUS), 32'hF, STATE_REPLAY,
                 $sformatf("partition %0d replaying at the end of the sweep", partition));
    end

    // reports
    wait_reports(8, 60000.0 + (latest - earliest) * ADC_PERIOD + passes * 40 * core_period);
    #5000;
    for (int partition = 0; partition < 4; partition++) begin
      words[partition] = 0;
    end
    foreach (reports[index]) begin
      int partition;
      partition = reports[index][31:30];
      if (words[partition] < 2 && reports[index] === expected[6 * partition + 4 + words[partition]]) begin
        words[partition] = words[partition] + 1;
      end else begin
        miss($sformatf("report word %h from partition %0d, expected %h", reports[index], partition,
                       words[partition] < 2 ? expected[6 * partition + 4 + words[partition]] : 32'd0));
        words[partition] = 2;
      end
    end
    if (reports.size() != 8) begin
      miss($sformatf("%0d report words, expected 8", reports.size()));
    end

    // results over the ring
    for (int partition = 0; partition < 4; partition++) begin
      wait_partition_idle(partition, 50000.0, value);
      if (value !== 32'h0001_0040) begin
        miss($sformatf("partition %0d STATUS %h after its map, expected 00010040", partition, value));
      end
      reg_expect(part_address(partition, PEAK0), '1, expected[6 * partition + 1], $sformatf("partition %0d PEAK0", partition));
      reg_expect(part_address(partition, PEAK1), '1, expected[6 * partition + 2], $sformatf("partition %0d PEAK1", partition));
      reg_expect(part_address(partition, MAP_SUM), '1, expected[6 * partition + 3], $sformatf("partition %0d MAP_SUM", partition));
      reg_read(part_address(partition, MAP_CYCLES), map_cycles[partition]);
      if (map_cycles[partition] < passes * 1024 - 1 || map_cycles[partition] > passes * 1030) begin
        miss($sformatf("partition %0d MAP_CYCLES %0d for %0d passes", partition, map_cycles[partition], passes));
      end
    end
    reg_expect(ALARM_COUNT, '1, expected[24], "ALARM_COUNT");
    reg_expect(SCU_STATUS, 32'h7, 32'h0, "cancellation stopped after the maps");

    // idle: all domains on, nothing scheduled
    count = reports.size();
    idle_start = $realtime;
    #20000;
    idle_end = $realtime;
    if (reports.size() != count) begin
      miss("report words in the idle window");
    end

    $display("FIGURE sweep_start_ns %0d", longint'(sweep_start));
    $display("FIGURE sweep_end_ns %0d", longint'(sweep_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("FIGURE map_cycles %0d", map_cycles[0]);
    $display("FIGURE taps %0d", taps);
  endtask

  task automatic run_strobe();
    logic [63:0] enable_word;
    logic [63:0] disable_word;
    logic [63:0] filler;
    int accepted_before;
    real second_strobe;

    watchdog_ns = 400000.0;
    bring_up();
    reg_write(TARGET, 32'd32);
    reg_write(part_address(0, TIMEOUT), 32'd200000);
    reg_write(part_address(0, CTRL), 32'h1);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_ARMED, "partition 0 armed");

    // PRN 31 on channel 0 is replaced by PRN 32 in the strobe cycle
    send_update(update_word(0, 1'b1, 31, 30, epoch_after(40), 24'h400000, 8'h10));
    enable_word = update_word(0, 1'b1, 32, 30, epoch_after(40), 24'h4004B0, 8'h10);
    disable_word = update_word(0, 1'b0, 32, 30, epoch_after(40), 24'h4004B0, 8'h10);

    // updates offered in every cycle around the strobe
    @(posedge clk_core);
    #1;
    trk_valid = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      if (cycle >= 24 && trk_ready === 1'b1 && strobe_phase_ok()) begin
        break;
      end
      filler = update_word(1 + cycle % 7, 1'b1, 1 + cycle % 7, 20 + cycle % 16, next_random() % EPOCH_SAMPLES,
                           24'h400000 + next_random() % 4096, 8'(cycle));
      trk_data = filler;
      @(posedge clk_core);
      #1;
    end
    trk_data = enable_word;
    accepted_before = accepted_updates;
    strobe_pulse(0, 1'b1);
    if (accepted_updates != accepted_before + 1 || last_accepted !== enable_word) begin
      miss("the update offered with the strobe was not accepted in the strobe cycle");
    end
    trk_data = disable_word;
    accepted_before = accepted_updates;

    // a second strobe while the commit is pending is merged into it
    second_strobe = mark_time - ADC_PERIOD + 5.0;
    wait_until(second_strobe);
    @(posedge clk_core);
    #1;
    epoch_strobe = 1'b1;
    @(posedge clk_core);
    #1;
    epoch_strobe = 1'b0;

    while (accepted_updates == accepted_before && $realtime < mark_time + 2000.0) begin
      @(posedge clk_core);
      #1;
    end
    trk_valid = 1'b0;
    trk_data = 64'd0;
    if (!commit_seen) begin
      miss("no commit after the strobe");
    end
    if (accepted_updates == accepted_before) begin
      miss("no update accepted after the commit");
    end else if (last_accept_time <= mark_time) begin
      miss("an update offered after the strobe was accepted before the commit");
    end

    // the committed state holds PRN 32 on channel 0: partition 0 captures from 40 samples after the mark
    wait_until(mark_time + 3000.0);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_CAPTURE, "partition 0 capturing PRN 32");
    reg_expect(SCU_STATUS, 32'h7, 32'h1, "cancelling, no commit pending");
    reg_write(part_address(0, CTRL), 32'h2);
    reg_expect(part_address(0, STATUS), 32'hFFFF_FFFF, 32'h0, "partition 0 after the abort");
    #2000;
    reg_expect(SCU_STATUS, 32'h7, 32'h0, "cancellation stopped after the abort");
    if (reports.size() != 0) begin
      miss("report word after an abort");
    end
  endtask

  task automatic run_reset_core();
    logic [63:0] answer;
    bit answered;
    real release_time;
    int accepted_before;

    watchdog_ns = 300000.0;
    bring_up();
    reg_write(RES_THRESH, 32'd40);
    reg_write(TARGET, 32'd7);
    reg_write(part_address(0, TIMEOUT), 32'd100000);
    reg_write(part_address(0, CTRL), 32'h1);
    send_update(update_word(0, 1'b1, 7, 40, epoch_after(5000), 24'h3FF800, 8'h40));
    strobe_marking(0);
    wait_commit();

    // a read in flight when the core reset hits
    ring_request(1'b0, ID, 32'd0);
    #300.7;
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #1;
    trk_valid = 1'b1;
    trk_data = update_word(1, 1'b1, 9, 20, 0, 24'h400000, 8'h00);
    ring_answer(answer, answered, ANSWER_LIMIT);
    if (!answered) begin
      miss("no answer to the read in flight at the core reset");
    end else if (answer[55:48] == 8'h80) begin
      void'(answer_fields(answer, 1'b0, ID, 8'h80, "read in flight at the core reset"));
      if (answer[31:0] !== 32'h4A56_0001) begin
        miss($sformatf("read in flight at the core reset returned %h", answer[31:0]));
      end
    end else if (answer_fields(answer, 1'b0, ID, 8'hC0, "read in flight at the core reset")) begin
      if (answer[31:0] !== 32'd0) begin
        miss("error answer with data");
      end
    end
    access_refused(1'b0, RES_THRESH, "read during the core reset");

    // release mid-cycle; the update is already offered and a ring frame starts at the next ring edge
    wait_until(last_core_edge + core_period + 2.1);
    accepted_before = accepted_updates;
    rst_core_n = 1'b1;
    release_time = $realtime;
    fork
      begin
        while (accepted_updates == accepted_before && $realtime < release_time + 2000.0) begin
          @(posedge clk_core);
          #1;
        end
        trk_valid = 1'b0;
        trk_data = 64'd0;
      end
      begin
        ring_access(1'b0, RES_THRESH, 32'd0, answer, answered);
      end
    join
    if (accepted_updates == accepted_before) begin
      miss("update offered from the first cycle after the core reset not accepted within 2 us");
    end else if (last_accept_time < release_time + 2.0 * core_period) begin
      miss("update accepted while the core synchronizer still held reset");
    end
    if (!answered) begin
      miss("no answer to the read sent right after the core reset");
    end else if (answer[55:48] == 8'hC0) begin
      $display("note: the read sent right after the core reset was answered with an error");
      if (answer[31:0] !== 32'd0) miss("error answer with data");
    end else if (answer_fields(answer, 1'b0, RES_THRESH, 8'h80, "read right after the core reset")
                 && answer[31:0] !== 32'd32) begin
      miss($sformatf("RES_THRESH reads %h right after the core reset", answer[31:0]));
    end
    reg_expect(RES_THRESH, '1, 32'd32, "RES_THRESH after the core reset");

    wait_power_state(POWER_ON, 20000.0);
    reg_expect(TARGET, '1, 32'd0, "TARGET after the core reset");
    reg_expect(part_address(0, TIMEOUT), '1, 32'd310000, "partition TIMEOUT after the core reset");
    reg_expect(part_address(0, STATUS), '1, 32'd0, "partition STATUS after the core reset");
    reg_expect(SCU_STATUS, 32'h7, 32'h4, "gap seen, cancellation stopped after the core reset");

    // test mode alone resets nothing, in the top or in a partition
    reg_write(part_address(0, DOPPLER_STEP), 32'h1357_9BDF);
    test_mode = 1'b1;
    repeat (20) @(posedge clk_core);
    #1;
    test_mode = 1'b0;
    reg_expect(part_address(0, DOPPLER_STEP), '1, 32'h1357_9BDF, "partition register after test mode");
    reg_expect(RES_THRESH, '1, 32'd32, "RES_THRESH after test mode");

    // In test mode the reset bypasses its synchronizer, so a pulse between two edges resets the core with no
    // edge inside it. An update accepted at the edge before the pulse must be gone after it.
    test_mode = 1'b1;
    repeat (4) @(posedge clk_core);
    #1;
    accepted_before = accepted_updates;
    trk_valid = 1'b1;
    trk_data = update_word(2, 1'b1, 11, 40, epoch_after(40), 24'h400123, 8'h20);
    do begin
      @(posedge clk_core);
    end while (trk_ready !== 1'b1);
    #1.5;
    rst_core_n = 1'b0;
    #1.5;
    rst_core_n = 1'b1;
    trk_valid = 1'b0;
    trk_data = 64'd0;

    // Test mode stays on until power sequencing has released the partition resets again, so that only the
    // pulse through the block's pin can have reset the partitions.
    #5000;
    test_mode = 1'b0;
    if (accepted_updates != accepted_before + 1) begin
      miss("update before the test mode reset not accepted");
    end
    reg_expect(PWR_STATUS, 32'h7, POWER_ON, "power sequencing back on before test mode ends");
    reg_expect(part_address(0, DOPPLER_STEP), '1, 32'h0002_0080, "partition register after the test mode reset");

    // the ring side answers with an error until it sees the core side up again
    #2000;
    wait_power_state(POWER_ON, 20000.0);
    reg_write(SCU_STATUS, 32'h4);
    reg_write(TARGET, 32'd11);
    reg_write(part_address(0, TIMEOUT), 32'd3000);
    reg_write(part_address(0, CTRL), 32'h1);
    unexpected_reports = 1'b0;
    reports.delete();
    strobe_marking(0);
    wait_commit();
    wait_until(mark_time + 25000.0);
    reg_expect(part_address(0, STATUS), 32'h3F, 32'h10, "partition 0 timed out after the test mode reset");
    if (reports.size() != 1 || reports[0] !== 32'h1000_0000) begin
      miss($sformatf("%0d report words after the test mode reset, expected the error word alone", reports.size()));
    end

    // a read whose last byte the core reset follows before the core side has taken it: an error answer, data 0
    ring_request(1'b0, ID, 32'd0);
    rst_core_n = 1'b0;
    ring_answer(answer, answered, ANSWER_LIMIT);
    if (!answered) begin
      miss("no answer to the read pending at the core reset");
    end else if (answer_fields(answer, 1'b0, ID, 8'hC0, "read pending at the core reset")
                 && answer[31:0] !== 32'd0) begin
      miss("error answer with data to the read pending at the core reset");
    end
    repeat (10) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    #2000;
    wait_power_state(POWER_ON, 20000.0);
    reg_expect(ID, '1, 32'h4A56_0001, "ID after the core reset at a pending read");
  endtask

  task automatic run_reset_adc();
    logic [31:0] value;
    real release_time;
    int accepted_before;

    watchdog_ns = 400000.0;
    unexpected_reports = 1'b0;
    bring_up();
    reg_write(RES_THRESH, 32'd40);
    reg_write(TARGET, 32'd7);
    reg_write(part_address(0, TIMEOUT), 32'd100000);
    reg_write(part_address(0, CTRL), 32'h1);
    send_update(update_word(0, 1'b1, 7, 40, epoch_after(30), 24'h3FF800, 8'h40));
    strobe_marking(0);
    wait_commit();
    wait_until(mark_time + 3000.0);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_CAPTURE, "partition 0 capturing");

    // adc reset in mid-capture, then an update in the first core cycle after it
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    #300;
    @(posedge clk_core);
    #2.1;
    rst_adc_n = 1'b1;
    release_time = $realtime;
    accepted_before = accepted_updates;
    trk_valid = 1'b1;
    trk_data = update_word(1, 1'b0, 3, 10, 0, 24'h0, 8'h0);
    @(posedge clk_core);
    #1;
    trk_valid = 1'b0;
    trk_data = 64'd0;
    if (accepted_updates != accepted_before + 1) begin
      miss("update in the first core cycle after the adc reset was not accepted");
    end

    wait_reports(1, 20000.0);
    if (reports.size() > 0 && reports[0] !== 32'h1000_0000) begin
      miss($sformatf("report %h after the gap, expected the error word 10000000", reports[0]));
    end
    reports.delete();
    reg_expect(part_address(0, STATUS), 32'hFFFF, 32'h0020, "partition 0 ended by the gap");
    reg_expect(SCU_STATUS, 32'h7, 32'h4, "gap seen, cancellation stopped");
    reg_write(SCU_STATUS, 32'h4);
    reg_expect(SCU_STATUS, 32'h7, 32'h0, "gap cleared");
    reg_expect(RES_THRESH, '1, 32'd40, "RES_THRESH kept through the adc reset");
    reg_expect(TARGET, '1, 32'd7, "TARGET kept through the adc reset");

    // gap while the commit is pending: the commit is dropped and trk_ready rises
    reg_write(part_address(0, CTRL), 32'h1);
    do begin
      @(posedge clk_core);
      #1;
    end while (!strobe_phase_ok());
    strobe_pulse(0, 1'b0);
    wait_until(mark_time - 2.0 * ADC_PERIOD + 20.0);
    rst_adc_n = 1'b0;
    #200;
    rst_adc_n = 1'b1;
    release_time = $realtime;
    while (trk_ready !== 1'b1 && $realtime < release_time + 2000.0) begin
      @(posedge clk_core);
    end
    if (trk_ready !== 1'b1) begin
      miss("trk_ready still low 2 us after a gap dropped the pending commit");
    end
    wait_reports(1, 20000.0);
    if (reports.size() > 0 && reports[0] !== 32'h1000_0000) begin
      miss($sformatf("report %h after the gap in ARMED, expected the error word 10000000", reports[0]));
    end
    reports.delete();
    reg_expect(SCU_STATUS, 32'h7, 32'h4, "commit dropped, cancellation stopped");
    reg_write(SCU_STATUS, 32'h4);

    // the shadow state was kept: a new commit marks PRN 7's epoch 30 samples later again
    reg_write(part_address(0, CTRL), 32'h1);
    strobe_marking(0);
    wait_commit();
    wait_until(mark_time + 3000.0);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_CAPTURE, "partition 0 capturing after the next commit");
    reg_write(part_address(0, CTRL), 32'h2);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_IDLE, "partition 0 aborted");
    #2000;
    if (reports.size() != 0) begin
      miss("report word after an abort");
    end
  endtask

  task automatic run_reset_ring();
    logic [63:0] answer;
    bit answered;
    logic [63:0] frame;
    real reset_time;

    watchdog_ns = 300000.0;
    bring_up();
    reg_write(RES_THRESH, 32'd44);
    reg_write(ALARM_THRESH, 32'h1234);

    // a write passed to the core, then the ring reset hits, usually while its answer is on the way
    ring_request(1'b1, ALARM_THRESH, 32'h5678);
    frame = {NODE, 8'h01, ALARM_THRESH, 32'h9999};
    while (ring_lock) @(posedge clk_ring);
    ring_lock = 1'b1;
    for (int index = 0; index < 8; index++) begin
      @(posedge clk_ring);
      #5;
      ring_in_frame = 1'b1;
      ring_in_data = frame[63 - 8 * index -: 8];
      if (index == 3) begin
        #7.3;
        rst_ring_n = 1'b0;
        reset_time = $realtime;
      end
    end
    @(posedge clk_ring);
    #5;
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    ring_answer(answer, answered, 100.0);
    if (answered && answer_time > reset_time) begin
      miss("answer on the ring output after the ring reset");
    end else if (answered) begin
      $display("note: the write was answered %0.0f ns after its last byte, before the ring reset",
               answer_time - request_end_time);
    end
    repeat (3) @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;

    // a frame from the first ring cycle after the reset: either answered in full or ignored
    answer_seen = 1'b0;
    answer_dropped = 1'b0;
    answer_wanted = 1'b1;
    #3;
    ring_drive({NODE, 8'h01, ALARM_THRESH, 32'h4321});
    ring_lock = 1'b0;
    ring_answer(answer, answered, 10000.0);
    if (answered) begin
      void'(answer_fields(answer, 1'b1, ALARM_THRESH, 8'h80, "write right after the ring reset"));
      reg_expect(ALARM_THRESH, '1, 32'h4321, "write right after the ring reset took effect");
    end else begin
      $display("note: the frame started in the first ring cycle after the reset was ignored");
      reg_expect(ALARM_THRESH, '1, 32'h5678, "write passed to the core before the ring reset");
    end
    #3000;
    reg_expect(RES_THRESH, '1, 32'd44, "RES_THRESH kept through the ring reset");
    reg_expect(ID, '1, 32'h4A56_0001, "ID after the ring reset");

    // a partition read in service in the core when the ring reset hits: it completes there, its answer is
    // dropped, and the core side serves the next request
    ring_request(1'b0, part_address(0, PART_ID), 32'd0);
    #30;
    rst_ring_n = 1'b0;
    reset_time = $realtime;
    ring_answer(answer, answered, 150.0);
    if (answered) begin
      miss("answer on the ring output to a read in service at the ring reset");
    end
    repeat (3) @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;
    repeat (10) @(posedge clk_ring);
    reg_expect(part_address(0, PART_ID), 32'hFFFF_FF00, 32'h5653_0000, "PART_ID after a ring reset during its read");
    reg_expect(RES_THRESH, '1, 32'd44, "RES_THRESH after a ring reset during a partition read");
  endtask

  task automatic run_power();
    watchdog_ns = 600000.0;
    bring_up();
    reg_write(PWR_FILTER, 32'd8);
    reg_write(PWR_TIMEOUT, 32'h20);
    reg_write(part_address(0, DOPPLER_STEP), 32'h1234_5678);
    reg_write(part_address(1, CTRL), 32'h1);
    reg_expect(part_address(1, STATUS), 32'hF, STATE_ARMED, "partition 1 armed before the power-down");
    supply_follow = 1'b0;
    pwr_good = 1'b1;
    power_cycling = 1'b1;

    // power-down, pwr_good falling late
    reg_write(PWR_CMD, 32'h1);
    access_refused(1'b0, part_address(0, DOPPLER_STEP), "partition read during the power-down");
    reg_expect(PWR_STATUS, 32'h3F, POWER_DOWN_WAIT, "DOWN_WAIT with pwr_good still high");
    if (pwr_down_req !== 1'b1) miss("pwr_down_req low in DOWN_WAIT");
    access_refused(1'b1, part_address(0, DOPPLER_STEP), "partition write in DOWN_WAIT");
    pwr_good = 1'b0;
    wait_power_state(POWER_OFF, 5000.0);
    reg_expect(PWR_STATUS, 32'h3F, POWER_OFF, "OFF after a late pwr_good, no status bit");
    if (pwr_down_req !== 1'b1) miss("pwr_down_req low in OFF");
    access_refused(1'b0, part_address(1, STATUS), "partition read in OFF");
    if (rpt_valid !== 1'b0) miss("report word while the partitions are off");

    // power-up, pwr_good missing
    reg_write(PWR_CMD, 32'h2);
    #200;
    if (pwr_down_req !== 1'b0) miss("pwr_down_req high in UP_WAIT");
    reg_expect(PWR_STATUS, 32'h3F, POWER_UP_WAIT, "UP_WAIT without pwr_good");
    access_refused(1'b0, part_address(2, STATUS), "partition read in UP_WAIT");
    #15000;
    reg_expect(PWR_STATUS, 32'h3F, 32'h10 | POWER_OFF, "OFF with the up time-out bit");
    if (pwr_down_req !== 1'b1) miss("pwr_down_req low in OFF after the up time-out");

    // power-up, pwr_good glitching and then late
    reg_write(PWR_CMD, 32'h2);
    fork
      begin
        repeat (30) begin
          #137;
          pwr_good = 1'b1;
          #25;
          pwr_good = 1'b0;
        end
      end
      begin
        #500;
        reg_expect(PWR_STATUS, 32'h3F, POWER_UP_WAIT, "UP_WAIT with pwr_good glitching, bits cleared");
      end
    join
    pwr_good = 1'b1;
    wait_power_state(POWER_ON, 5000.0);
    reg_expect(PWR_STATUS, 32'h3F, POWER_ON, "ON after a steady pwr_good");
    reg_expect(part_address(0, DOPPLER_STEP), '1, 32'h0002_0080, "partition register reset by the power cycle");
    reg_expect(part_address(1, STATUS), 32'hF, STATE_IDLE, "partition idle after the power cycle");

    // power-down, pwr_good never falls
    reg_write(PWR_CMD, 32'h1);
    #16000;
    reg_expect(PWR_STATUS, 32'h3F, 32'h08 | POWER_OFF, "OFF with the down time-out bit");
    access_refused(1'b0, part_address(3, PART_ID), "partition read after the down time-out");

    // a command not taken in its state leaves the bits
    reg_write(PWR_CMD, 32'h1);
    reg_expect(PWR_STATUS, 32'h3F, 32'h08 | POWER_OFF, "power-down command ignored in OFF");

    // power-up with pwr_good already high
    reg_write(PWR_CMD, 32'h2);
    wait_power_state(POWER_ON, 5000.0);
    reg_expect(PWR_STATUS, 32'h3F, POWER_ON, "ON, down time-out bit cleared by the command");
    reg_expect(part_address(3, PART_ID), 32'hFFFF_FF00, 32'h5653_0000, "partition read after the power-up");

    // unrequested supply loss while on
    #1000;
    pwr_good = 1'b0;
    #100;
    pwr_good = 1'b1;
    #200;
    if (pwr_down_req !== 1'b1) miss("pwr_down_req low after a supply loss");
    reg_expect(PWR_STATUS, 32'h3F, 32'h20 | POWER_OFF, "OFF with the supply-loss bit");
    access_refused(1'b0, part_address(0, STATUS), "partition read after the supply loss");
    reg_write(PWR_CMD, 32'h2);
    wait_power_state(POWER_ON, 5000.0);
    reg_expect(PWR_STATUS, 32'h3F, POWER_ON, "ON again, supply-loss bit cleared");
    reg_expect(part_address(0, STATUS), '1, 32'h0, "partition read after the power-up");

    power_test_mode();
  endtask

  // Power-down, power-up and a supply loss with test_mode high, where pwr_down_req must stay low in every
  // cycle. scan_in toggles throughout and scan_en once pwr_ctrl sits in OFF after the last register access,
  // because shifting scrambles a netlist's state. Every reset is applied before test mode ends.
  task automatic power_test_mode();
    @(posedge clk_core);
    #1;
    test_mode = 1'b1;
    test_mode_watch = 1'b1;
    scan_toggling = 1'b1;

    // power-down with pwr_good kept high: DOWN_WAIT, then OFF at the time-out
    reg_write(PWR_CMD, 32'h1);
    reg_expect(PWR_STATUS, 32'h3F, POWER_DOWN_WAIT, "DOWN_WAIT in test mode");
    wait_power_state(POWER_OFF, 30000.0);
    reg_expect(PWR_STATUS, 32'h3F, 32'h08 | POWER_OFF, "OFF with the down time-out bit in test mode");

    // power-up, then a supply loss
    reg_write(PWR_CMD, 32'h2);
    wait_power_state(POWER_ON, 5000.0);
    pwr_good = 1'b0;
    #100;
    pwr_good = 1'b1;
    #200;
    reg_expect(PWR_STATUS, 32'h3F, 32'h20 | POWER_OFF, "OFF with the supply-loss bit in test mode");

    // in OFF only test_mode holds pwr_down_req low
    test_mode_watch = 1'b0;
    test_mode = 1'b0;
    @(posedge clk_core);
    if (pwr_down_req !== 1'b1) begin
      miss("pwr_down_req low in OFF once test_mode fell");
    end
    #1;
    test_mode = 1'b1;
    test_mode_watch = 1'b1;

    // shift
    scan_shifting = 1'b1;
    repeat (600) @(posedge clk_core);
    scan_toggling = 1'b0;
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_in = 20'd0;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    #100;
    scan_shifting = 1'b0;
    test_mode_watch = 1'b0;
    test_mode = 1'b0;
    if (test_mode_high > 1) begin
      miss($sformatf("pwr_down_req not 0 at %0d checks in %0d core cycles with test_mode high", test_mode_high,
                     test_mode_cycles));
    end
    $display("note: pwr_down_req watched in %0d core cycles with test_mode high", test_mode_cycles);

    // power sequencing again from the resets
    power_cycling = 1'b0;
    #100.3;
    rst_adc_n = 1'b1;
    #23.1;
    rst_ring_n = 1'b1;
    #17.7;
    rst_core_n = 1'b1;
    #1000;
    wait_power_state(POWER_ON, 20000.0);
    reg_expect(PWR_STATUS, 32'h3F, POWER_ON, "ON after the resets that ended test mode");
    reg_expect(part_address(2, PART_ID), 32'hFFFF_FF00, 32'h5653_0000, "partition read after test mode");
  endtask

  task automatic run_untracked();
    logic [31:0] value;
    int count;

    watchdog_ns = 600000.0;
    unexpected_reports = 1'b0;
    bring_up();
    reg_write(TARGET, {8'd9, 8'd6, 8'd4, 8'd3});
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, TIMEOUT), 32'd600 + 100 * partition);
    end
    send_update(update_word(0, 1'b1, 1, 30, 100, 24'h400000, 8'h00));
    send_update(update_word(1, 1'b1, 2, 30, 900, 24'h400400, 8'h80));
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, CTRL), 32'h1);
    end
    strobe_marking(0);
    wait_commit();

    // one epoch time-out error word from each partition
    wait_reports(4, 20000.0);
    #2000;
    for (int partition = 0; partition < 4; partition++) begin
      count = 0;
      foreach (reports[index]) begin
        if (reports[index] === (32'h1000_0000 | (32'(partition) << 30))) count++;
      end
      if (count != 1) begin
        miss($sformatf("%0d error words from partition %0d, expected 1", count, partition));
      end
      reg_expect(part_address(partition, STATUS), 32'h3F, 32'h10, $sformatf("partition %0d epoch time-out", partition));
    end
    if (reports.size() != 4) miss($sformatf("%0d report words, expected 4", reports.size()));
    reports.delete();

    // continuous re-arming with rpt_ready held low
    ready_mode = READY_LOW;
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, CTRL), 32'h5);
    end
    #60000;
    if (reports.size() != 0) miss("report word accepted while rpt_ready was low");

    // power-down with rpt_ready held low
    power_cycling = 1'b1;
    reg_write(PWR_CMD, 32'h1);
    wait_power_state(POWER_OFF, 30000.0);
    ready_mode = READY_HIGH;
    #3000;
    if (reports.size() != 4) begin
      miss($sformatf("%0d words left after the power-down, expected the 4 of the alarm FIFO", reports.size()));
    end
    foreach (reports[index]) begin
      if ((reports[index] & 32'h3FFF_FFFF) !== 32'h1000_0000) begin
        miss($sformatf("word %h kept through the power-down is not an error word", reports[index]));
      end
    end
    reports.delete();
    reg_write(PWR_CMD, 32'h2);
    wait_power_state(POWER_ON, 5000.0);
    #5000;
    if (reports.size() != 0) miss("stale report word after the power-up");
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, STATUS), '1, 32'h0, $sformatf("partition %0d after the power-up", partition));
    end
  endtask

  // every start that a partition takes gives exactly one error word, so the words that come out must match
  // the starts taken, however long rpt_ready is held low
  task automatic start_rounds(input real end_time, inout int taken [4]);
    logic [31:0] status;
    int partition;
    partition = 0;
    while ($realtime < end_time) begin
      reg_write(part_address(partition, CTRL), 32'h1);
      partition_state(partition, status);
      if (status[3:0] == STATE_ARMED) begin
        taken[partition]++;
      end
      partition = (partition + 1) % 4;
    end
  endtask

  task automatic count_words(input int taken [4], input string text);
    int count;
    for (int partition = 0; partition < 4; partition++) begin
      count = 0;
      foreach (reports[index]) begin
        if (reports[index] === (32'h1000_0000 | (32'(partition) << 30))) count++;
      end
      if (count != taken[partition]) begin
        miss($sformatf("%s: %0d error words from partition %0d for %0d starts taken", text, count, partition,
                       taken[partition]));
      end
    end
    foreach (reports[index]) begin
      if ((reports[index] & 32'h3FFF_FFFF) !== 32'h1000_0000) begin
        miss($sformatf("%s: word %h is not an error word", text, reports[index]));
      end
    end
  endtask

  task automatic run_backpressure();
    int taken [4];

    watchdog_ns = 600000.0;
    unexpected_reports = 1'b0;
    bring_up();
    reg_write(TARGET, {8'd13, 8'd11, 8'd10, 8'd8});
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, TIMEOUT), 32'd1000);
      taken[partition] = 0;
    end

    // long hold
    ready_mode = READY_LOW;
    start_rounds($realtime + 100000.0, taken);
    #10000;
    if (reports.size() != 0) miss("report word accepted while rpt_ready was low");
    $display("note: starts taken while rpt_ready was low: %0d %0d %0d %0d", taken[0], taken[1], taken[2], taken[3]);
    ready_mode = READY_HIGH;
    #3000;
    count_words(taken, "after the long hold");

    // random back-pressure
    reports.delete();
    for (int partition = 0; partition < 4; partition++) begin
      taken[partition] = 0;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    start_rounds($realtime + 60000.0, taken);
    #10000;
    ready_mode = READY_HIGH;
    #3000;
    count_words(taken, "under random back-pressure");
  endtask

  task automatic run_bist();
    logic [31:0] value;
    int fault [4];
    real planted_ns;
    int planted;
    logic [5:0] failing;

    watchdog_ns = 900000.0;
    planted_ns = 0.0;
    void'($value$plusargs("sram_fault_ns=%f", planted_ns));
    failing = '0;
    if ($value$plusargs("sram64_stuck=%h", planted) || $value$plusargs("sram64_coupling=%h", planted)) begin
      failing[3:0] = '1;
    end
    if ($value$plusargs("sram48_stuck=%h", planted) || $value$plusargs("sram48_coupling=%h", planted)) begin
      failing[5:4] = '1;
    end
    if (failing == '0 || planted_ns == 0.0) begin
      miss("no planted SRAM faults given (+sram_fault_ns with +sram64_ or +sram48_ faults)");
    end
    bring_up();
    for (int round = 0; round < 7; round++) begin
      for (int partition = 0; partition < 4; partition++) begin
        fault[partition] = (round + partition) % 7;
        reg_write(part_address(partition, CTRL), 32'h10 | (32'(fault[partition]) << 5));
      end
      reg_expect(part_address(0, STATUS), 32'hF, STATE_BIST, "partition 0 running BIST");
      for (int partition = 0; partition < 4; partition++) begin
        wait_partition_idle(partition, 100000.0, value);
        if (value[13:7] !== {(fault[partition] == 0 ? 6'd0 : 6'(1 << (fault[partition] - 1))), 1'b1}) begin
          miss($sformatf("partition %0d BIST with fault %0d: STATUS %h", partition, fault[partition], value));
        end
        if (value[6]) begin
          miss($sformatf("partition %0d map valid after BIST", partition));
        end
      end
    end

    // planted faults, found by every partition
    if ($realtime >= planted_ns) begin
      miss($sformatf("clean rounds still running at %0.0f ns, when the planted faults appear", planted_ns));
    end
    wait_until(planted_ns + 1000.0);
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, CTRL), 32'h10);
    end
    for (int partition = 0; partition < 4; partition++) begin
      wait_partition_idle(partition, 100000.0, value);
      if (value[13:7] !== {failing, 1'b1}) begin
        miss($sformatf("partition %0d BIST with planted SRAM faults: STATUS %h, expected fail bits %h %s", partition,
                       value, failing, "(the bench's SRAM models must stand in for the macros)"));
      end
    end
    if (reports.size() != 0) miss("report word from BIST");
  endtask

  // A memory test cut in its last element, after all of its writes, by an abort or by the core reset. The
  // partition's next memory test runs to its end and must pass.
  task automatic bist_cut(input bit by_reset);
    logic [31:0] value;
    real start_end;
    int reports_before;

    reports_before = reports.size();
    reg_write(part_address(0, CTRL), 32'h10);
    start_end = request_end_time;

    if (by_reset) begin
      // a write reaches the memory test about 10 cycles after its frame ends, so the reset comes that much later
      wait_until(start_end + (BIST_CUT_CYCLES + 10) * core_period);
      rst_core_n = 1'b0;
      $display("note: core reset %0.0f cycles after the BIST start's frame ends",
               ($realtime - start_end) / core_period);
      repeat (10) @(posedge clk_core);
      #2.3;
      rst_core_n = 1'b1;
      #1000;
      wait_power_state(POWER_ON, 20000.0);
      reg_expect(ID, '1, 32'h4A56_0001, "ID after the core reset in BIST");
      reg_expect(part_address(0, STATUS), '1, 32'h0, "partition 0 STATUS after the core reset in BIST");
      reg_expect(part_address(0, TIMEOUT), '1, 32'd310000, "partition 0 TIMEOUT after the core reset in BIST");
    end else begin
      // the abort's frame ends within half a ring cycle of BIST_CUT_CYCLES after the start's
      wait_until(start_end + BIST_CUT_CYCLES * core_period - 8.6 * RING_PERIOD);
      reg_write(part_address(0, CTRL), 32'h2);
      $display("note: abort's frame ends %0.0f cycles after the BIST start's",
               (request_end_time - start_end) / core_period);
      reg_expect(part_address(0, STATUS), 32'hFFFF, 32'h0, "partition 0 idle after the abort in BIST, not done");
    end

    reg_write(part_address(0, CTRL), 32'h10);
    wait_partition_idle(0, 100000.0, value);
    if (value[15:0] !== 16'h80) begin
      miss($sformatf("partition 0 STATUS %h after the memory test that followed, expected 0080 in bits 15:0", value));
    end
    if (reports.size() != reports_before) miss("report word from BIST");
  endtask

  task automatic run_ring();
    logic [63:0] answer;
    bit answered;
    logic [63:0] frame;
    logic [7:0] unmapped_pages [7] = '{8'h05, 8'h06, 8'h07, 8'h08, 8'h10, 8'h44, 8'hFF};

    watchdog_ns = 400000.0;
    bring_up(1'b0);
    reg_expect(SCU_STATUS, '1, 32'h4, "SCU_STATUS shows the gap on leaving reset");
    reg_write(SCU_STATUS, 32'h4);

    // top registers: values after reset, widths, read-only and unlisted addresses
    reg_expect(ID, '1, 32'h4A56_0001, "ID");
    reg_expect(PWR_STATUS, '1, POWER_ON, "PWR_STATUS");
    reg_expect(PWR_TIMEOUT, '1, 32'hFFFF, "PWR_TIMEOUT reset value");
    reg_expect(PWR_FILTER, '1, 32'hFF, "PWR_FILTER reset value");
    reg_expect(RES_THRESH, '1, 32'd32, "RES_THRESH reset value");
    reg_expect(TARGET, '1, 32'd0, "TARGET reset value");
    reg_expect(ALARM_THRESH, '1, 32'h1000, "ALARM_THRESH reset value");
    reg_expect(ALARM_CTRL, '1, 32'h2, "ALARM_CTRL reset value");
    reg_expect(ALARM_COUNT, '1, 32'h0, "ALARM_COUNT reset value");
    reg_expect(SCU_STATUS, '1, 32'h0, "SCU_STATUS after the gap was cleared");
    reg_write(RES_THRESH, '1);
    reg_expect(RES_THRESH, '1, 32'h1FF, "RES_THRESH width");
    reg_write(TARGET, '1);
    reg_expect(TARGET, '1, 32'h3F3F_3F3F, "TARGET fields");
    reg_write(TARGET, 32'd0);
    reg_write(ALARM_CTRL, '1);
    reg_expect(ALARM_CTRL, '1, 32'h3F, "ALARM_CTRL fields");
    reg_write(ALARM_COUNT, '1);
    reg_expect(ALARM_COUNT, '1, 32'hFFFF, "ALARM_COUNT width");
    reg_write(ALARM_THRESH, '1);
    reg_expect(ALARM_THRESH, '1, 32'hFFFF, "ALARM_THRESH width");
    reg_write(ID, 32'h0);
    reg_expect(ID, '1, 32'h4A56_0001, "ID ignores writes");
    reg_write(16'h000B, '1);
    reg_expect(16'h000B, '1, 32'h0, "unlisted address 000B");
    reg_expect(16'h00FF, '1, 32'h0, "unlisted address 00FF");
    reg_expect(16'h0500, '1, 32'h0, "unlisted address 0500");

    // partition registers
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, CTRL), '1, 32'h0, "CTRL reset value");
      reg_expect(part_address(partition, STATUS), '1, 32'h0, "STATUS reset value");
      reg_expect(part_address(partition, DOPPLER_STEP), '1, 32'h0002_0080, "DOPPLER_STEP reset value");
      reg_expect(part_address(partition, EXCL), '1, 32'h108, "EXCL reset value");
      reg_expect(part_address(partition, SHIFT), '1, 32'd12, "SHIFT reset value");
      reg_expect(part_address(partition, MAP_SUM), '1, 32'h0, "MAP_SUM reset value");
      reg_expect(part_address(partition, PEAK0), '1, 32'h0, "PEAK0 reset value");
      reg_expect(part_address(partition, PEAK1), '1, 32'h0, "PEAK1 reset value");
      reg_expect(part_address(partition, TIMEOUT), '1, 32'd310000, "TIMEOUT reset value");
      reg_expect(part_address(partition, MAP_CYCLES), '1, 32'h0, "MAP_CYCLES reset value");
      reg_expect(part_address(partition, 8'h0B), '1, 32'h0, "unlisted partition offset");
    end
    reg_write(part_address(2, EXCL), '1);
    reg_expect(part_address(2, EXCL), '1, 32'hF7F, "EXCL fields");
    reg_write(part_address(2, SHIFT), '1);
    reg_expect(part_address(2, SHIFT), '1, 32'h3F, "SHIFT width");
    reg_write(part_address(2, TIMEOUT), '1);
    reg_expect(part_address(2, TIMEOUT), '1, 32'hF_FFFF, "TIMEOUT width");
    reg_write(part_address(2, CTRL), 32'hEC);
    reg_expect(part_address(2, CTRL), '1, 32'hEC, "CTRL read-write bits");
    reg_expect(part_address(2, STATUS), '1, 32'h0, "STATUS unchanged by CTRL settings");
    reg_write(part_address(2, CTRL), 32'h0);

    // distinct values in every partition, then accesses to pages that reach none
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, DOPPLER_STEP), 32'h0004_0000 + 32'h111 * partition);
      reg_write(part_address(partition, TIMEOUT), 32'd1000 + partition);
      reg_write(part_address(partition, SHIFT), 32'd20 + partition);
    end
    reg_write(PWR_FILTER, 32'h3C);
    foreach (unmapped_pages[index]) begin
      for (int offset = 2; offset <= 9; offset++) begin
        reg_expect({unmapped_pages[index], 8'(offset)}, '1, 32'h0, "unlisted address");
      end
      reg_write({unmapped_pages[index], DOPPLER_STEP}, 32'hDEAD_0000 | 32'(unmapped_pages[index]));
      reg_write({unmapped_pages[index], SHIFT}, 32'h11);
    end
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, DOPPLER_STEP), '1, 32'h0004_0000 + 32'h111 * partition,
                 $sformatf("partition %0d DOPPLER_STEP after writes to unlisted pages", partition));
      reg_expect(part_address(partition, TIMEOUT), '1, 32'd1000 + partition,
                 $sformatf("partition %0d TIMEOUT", partition));
      reg_expect(part_address(partition, SHIFT), '1, 32'd20 + partition,
                 $sformatf("partition %0d SHIFT after writes to unlisted pages", partition));
    end
    reg_expect(PWR_FILTER, '1, 32'h3C, "PWR_FILTER after writes to unlisted pages");

    // frames for other nodes leave one cycle later, and answers for this node pass, all unchanged
    pass_frame(64'h10_00_0001_1122_3344, 1'b1);
    pass_frame(64'h4B_01_00A0_5566_7788, 1'b1);
    pass_frame(64'h49_80_1234_0000_0000, 1'b1);
    pass_frame({NODE, 8'hA1, 16'h0005, 32'h0000_0020});
    repeat (20) @(posedge clk_ring);
    if (pass_queue.size() != 0) miss("passing frames missing on the ring output");

    // a second request while one is pending comes back in place as a busy answer
    ring_request(1'b0, ID, 32'd0);
    frame = {NODE, 8'h01, ALARM_THRESH, 32'h0000_0777};
    ring_send(frame, 1'b1, {NODE, 8'hE1, ALARM_THRESH, 32'd0});
    ring_answer(answer, answered, ANSWER_LIMIT);
    if (!answered) begin
      miss("no answer to the pending request");
    end else if (answer_fields(answer, 1'b0, ID, 8'h80, "pending request") && answer[31:0] !== 32'h4A56_0001) begin
      miss($sformatf("pending read of ID returned %h", answer[31:0]));
    end
    $display("note: register read answered %0.0f ns after the last request byte", answer_time - request_end_time);
    reg_expect(ALARM_THRESH, '1, 32'hFFFF, "busy request not carried out");

    // passing frames at the full ring rate while an answer is inserted
    ring_request(1'b0, part_address(1, PART_ID), 32'd0);
    for (int index = 0; index < 12; index++) begin
      pass_frame({8'h20 + 8'(index), 8'h00, 16'(index), next_random()});
    end
    ring_answer(answer, answered, ANSWER_LIMIT);
    if (!answered) begin
      miss("no answer among passing frames");
    end else if (answer_fields(answer, 1'b0, part_address(1, PART_ID), 8'h80, "answer among passing frames")
                 && answer[31:8] !== 24'h565300) begin
      miss($sformatf("PART_ID read among passing frames returned %h", answer[31:0]));
    end
    repeat (40) @(posedge clk_ring);
    if (pass_queue.size() != 0) miss($sformatf("%0d passing frames lost", pass_queue.size()));
  endtask

  // PRN 32 on partition 3, continuous and accumulating: a fresh map, then one added to it at the first
  // epoch after the re-arm, which depends on TAPS. Beside them partition 0 maps one PRN and then another with
  // accumulate set, which must start fresh.
  task automatic run_prn32();
    logic [31:0] value;
    int taps;
    int passes;
    int base;
    int change_base;
    real first_end;
    real second_end;
    real change_end;

    watchdog_ns = 9000000.0;
    unexpected_reports = 1'b0;
    bring_up();

    // error alarm on through both maps, whose block words and ALARM_COUNT must still be the model's
    reg_expect(ALARM_CTRL, '1, 32'h2, "ALARM_CTRL reset value");
    reg_write(ALARM_CTRL, 32'h22);
    reg_expect(ALARM_CTRL, '1, 32'h22, "ALARM_CTRL with the error alarm");

    read_taps(taps);
    passes = 1536 / taps;
    first_end = (second_map[1] + EPOCH_SAMPLES) * ADC_PERIOD + passes * 1024 * core_period;
    base = -1;
    for (int candidate = 0; candidate < 3; candidate++) begin
      if (base < 0 && second_map[16 * candidate + 2] * ADC_PERIOD > first_end + 20000.0) begin
        base = 16 * candidate;
      end
    end
    if (base < 0) begin
      miss($sformatf("no expected second map for %0d taps", taps));
      base = 0;
    end
    second_end = (second_map[base + 2] + EPOCH_SAMPLES) * ADC_PERIOD + passes * 1024 * core_period;

    reg_write(TARGET, (32'd32 << 24) | prn_change[0]);
    reg_write(part_address(3, SHIFT), 32'd14);
    reg_write(part_address(3, CTRL), 32'hD);
    reg_write(part_address(0, SHIFT), prn_change[2]);
    reg_write(part_address(0, CTRL), prn_change[3] | 32'h1);
    for (int channel = 0; channel < 8; channel++) begin
      send_update(overload_tracking[channel]);
    end
    strobe_marking(0);
    wait_commit();

    // first map: fresh, words dropped below the default persistence of 2
    wait_until(mark_time + first_end + 20000.0);
    partition_state(3, value);
    if (value[31:16] != 1 || value[6] != 1'b1 || value[3:0] != STATE_ARMED) begin
      miss($sformatf("partition 3 STATUS %h after its first map, expected armed, map valid, one map", value));
    end
    reg_expect(part_address(3, PEAK0), '1, second_map[base + 3], "first map PEAK0");
    reg_expect(part_address(3, PEAK1), '1, second_map[base + 4], "first map PEAK1");
    reg_expect(part_address(3, MAP_SUM), '1, second_map[base + 5], "first map MAP_SUM");
    reg_expect(SCU_STATUS, 32'h7, 32'h1, "cancelling between the maps");
    if (reports.size() != 0) miss("report word of the first map passed the persistence filter");
    prn_change_first(passes, change_base, change_end);

    // second map: accumulated on the first
    wait_until(mark_time + second_end + 20000.0);
    for (int poll = 0; poll < 20; poll++) begin
      partition_state(3, value);
      if (value[31:16] == 2) break;
    end
    if (value[31:16] != 2 || value[6] != 1'b1) begin
      miss($sformatf("partition 3 STATUS %h after its second map", value));
    end
    reg_expect(part_address(3, PEAK0), '1, second_map[base + 6], "second map PEAK0");
    reg_expect(part_address(3, PEAK1), '1, second_map[base + 7], "second map PEAK1");
    reg_expect(part_address(3, MAP_SUM), '1, second_map[base + 8], "second map MAP_SUM");
    reg_write(part_address(3, CTRL), 32'h2);
    reg_expect(part_address(3, STATUS), 32'hFF, 32'h0, "partition 3 idle, map invalid after the abort");
    prn_change_second(change_base, change_end);
    #3000;
    if (reports.size() != second_map[base + 9]) begin
      miss($sformatf("%0d block words, expected %0d", reports.size(), second_map[base + 9]));
    end
    foreach (reports[index]) begin
      if (index < 4 && reports[index] !== second_map[base + 10 + index]) begin
        miss($sformatf("block word %0d is %h, expected %h", index, reports[index], second_map[base + 10 + index]));
      end
    end
    reg_expect(ALARM_COUNT, '1, second_map[base + 14], "ALARM_COUNT");

    run_error_alarm();
  endtask

  // partition 0 in the PRN 32 run: once its first map is checked, TARGET names another PRN and a start with
  // accumulate set is written; the epoch that the second map takes depends on TAPS
  task automatic prn_change_first(input int passes, output int base, output real second_end);
    logic [31:0] value;
    real first_end;

    first_end = (prn_change[4] + EPOCH_SAMPLES) * ADC_PERIOD + passes * 1024 * core_period;
    wait_until(mark_time + first_end + 20000.0);
    wait_partition_idle(0, 50000.0, value);
    if (value !== 32'h0001_0040) begin
      miss($sformatf("partition 0 STATUS %h after its map of PRN %0d, expected 00010040", value, prn_change[0]));
    end
    reg_expect(part_address(0, PEAK0), '1, prn_change[5], "partition 0 first map PEAK0");
    reg_expect(part_address(0, PEAK1), '1, prn_change[6], "partition 0 first map PEAK1");
    reg_expect(part_address(0, MAP_SUM), '1, prn_change[7], "partition 0 first map MAP_SUM");

    // the first candidate epoch that leaves time for the writes, after the one before it has passed
    base = -1;
    for (int candidate = 0; candidate < 3; candidate++) begin
      if (base < 0 && mark_time + prn_change[8 * candidate + 9] * ADC_PERIOD > $realtime + 30000.0) begin
        base = 8 * candidate + 8;
      end
    end
    if (base < 0) begin
      miss($sformatf("no expected map of PRN %0d for %0d passes", prn_change[1], passes));
      base = 8;
    end
    wait_until(mark_time + (prn_change[base + 1] - EPOCH_SAMPLES) * ADC_PERIOD + 5000.0);
    reg_write(TARGET, (32'd32 << 24) | prn_change[1]);
    reg_write(part_address(0, CTRL), prn_change[3] | 32'h1);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_ARMED, "partition 0 armed for the other PRN");
    second_end = (prn_change[base + 1] + EPOCH_SAMPLES) * ADC_PERIOD + passes * 1024 * core_period;
  endtask

  task automatic prn_change_second(input int base, input real second_end);
    logic [31:0] value;

    wait_until(mark_time + second_end + 20000.0);
    wait_partition_idle(0, 50000.0, value);
    if (value !== 32'h0002_0040) begin
      miss($sformatf("partition 0 STATUS %h after its map of PRN %0d, expected 00020040", value, prn_change[1]));
    end
    reg_read(part_address(0, MAP_SUM), value);
    if (value === prn_change[base + 5]) begin
      miss($sformatf("partition 0 MAP_SUM %h: the map of PRN %0d was added to the map of PRN %0d (fresh: %h)",
                     value, prn_change[1], prn_change[0], prn_change[base + 4]));
    end else if (value !== prn_change[base + 4]) begin
      miss($sformatf("partition 0 MAP_SUM %h after the PRN change, expected %h", value, prn_change[base + 4]));
    end
    reg_expect(part_address(0, PEAK0), '1, prn_change[base + 2], "partition 0 PEAK0 after the PRN change");
    reg_expect(part_address(0, PEAK1), '1, prn_change[base + 3], "partition 0 PEAK1 after the PRN change");
  endtask

  // error alarm (ALARM_CTRL bit 5), after the maps of the PRN 32 run

  function automatic logic [31:0] error_word(input int partition, input bit alarm);
    return {2'(partition), alarm, 29'h1000_0000};
  endfunction

  task automatic start_partitions(input logic [31:0] ctrl);
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, CTRL), ctrl);
    end
  endtask

  task automatic check_error_words(input bit alarm, input string text, input int each = -1);
    int count [4];
    int wrong;
    count = '{0, 0, 0, 0};
    wrong = 0;
    foreach (reports[index]) begin
      if ((reports[index] & 32'h3FFF_FFFF) !== error_word(0, alarm)) begin
        if (wrong == 0) begin
          miss($sformatf("%s: word %h, expected an error word with alarm bit %0d", text, reports[index], alarm));
        end
        wrong++;
      end
      count[reports[index][31:30]]++;
    end
    if (wrong > 1) begin
      miss($sformatf("%s: %0d of %0d words wrong", text, wrong, reports.size()));
    end
    for (int partition = 0; partition < 4 && each >= 0; partition++) begin
      if (count[partition] != each) begin
        miss($sformatf("%s: %0d error words from partition %0d, expected %0d", text, count[partition], partition,
                       each));
      end
    end
  endtask

  // repeats an access for as long as it is refused, as it is until the core side and the partitions are up
  task automatic access_once_up(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] result, input string text);
    logic [63:0] answer;
    bit answered;
    int refused;
    refused = 0;
    result = 32'hDEAD_BEEF;
    forever begin
      ring_access(write, address, data, answer, answered);
      if (!answered) begin
        miss($sformatf("%s: no answer", text));
        break;
      end
      if (answer[55:48] !== (8'hC0 | {7'd0, write})) begin
        if (answer_fields(answer, write, address, 8'h80, text)) begin
          result = answer[31:0];
        end
        if (refused > 0) begin
          $display("note: %s answered after %0d refusals", text, refused);
        end
        break;
      end
      if (answer[31:0] !== 32'd0) begin
        miss($sformatf("%s: error answer carries data %h", text, answer[31:0]));
      end
      refused++;
      if (refused == 50) begin
        miss($sformatf("%s: still refused after %0d tries", text, refused));
        break;
      end
    end
  endtask

  // A start of partition 1, then a write SWEEP_FRAMES ring cycles later. The start frame leaves at a ring edge
  // that lies 1.0 to 2.7 ns after a core edge. Four ring cycles are 31 core cycles to within 20 ps, so one such
  // edge comes in every four, and every trial has the same number of core cycles between the two frames.
  task automatic timed_write(input int timeout, input logic [15:0] address, input logic [31:0] data,
                             inout longint frame_cycles);
    logic [63:0] answer;
    bit answered;
    real start;
    longint first_cycle;
    longint cycles;

    reg_write(part_address(1, TIMEOUT), timeout);
    while (ring_lock) begin
      @(posedge clk_ring);
    end
    ring_lock = 1'b1;
    do begin
      @(posedge clk_ring);
    end while ($realtime - last_core_edge < 1.0 || $realtime - last_core_edge > 2.7);
    start = $realtime;
    #5;
    answer_seen = 1'b0;
    answer_dropped = 1'b0;
    answer_wanted = 1'b1;
    ring_drive({NODE, 8'h01, part_address(1, CTRL), 32'h1});
    first_cycle = core_cycles - longint'(last_core_edge > request_end_time - 5.0);
    ring_answer(answer, answered, ANSWER_LIMIT);
    if (!answered) begin
      miss("no answer to the timed start");
    end else begin
      void'(answer_fields(answer, 1'b1, part_address(1, CTRL), 8'h80, "timed start"));
    end
    if ($realtime > start + SWEEP_FRAMES * RING_PERIOD) begin
      miss($sformatf("timed start answered %0.0f ns after its first byte", $realtime - start));
    end

    wait_until(start + SWEEP_FRAMES * RING_PERIOD + 5.0);
    answer_seen = 1'b0;
    answer_dropped = 1'b0;
    answer_wanted = 1'b1;
    ring_drive({NODE, 8'h01, address, data});
    cycles = core_cycles - longint'(last_core_edge > request_end_time - 5.0) - first_cycle;
    ring_lock = 1'b0;
    ring_answer(answer, answered, ANSWER_LIMIT);
    if (!answered) begin
      miss($sformatf("no answer to the timed write of %h", address));
    end else if (answer_fields(answer, 1'b1, address, 8'h80, "timed write") && answer[31:0] !== data) begin
      miss($sformatf("timed write of %h answered with data %h", address, answer[31:0]));
    end
    if (frame_cycles == 0) begin
      frame_cycles = cycles;
    end else if (cycles != frame_cycles) begin
      miss($sformatf("timed write %0d core cycles after the start, not %0d as before", cycles, frame_cycles));
    end
  endtask

  // One error word per trial, one core cycle later in each. An ALARM_COUNT write gives the written value plus 1
  // once the count comes in its cycle or later, an ALARM_CTRL write an alarm once the word reaches the filter
  // in the cycle after it.
  task automatic write_sweep(input bit ctrl_write, output int switch_step, inout longint frame_cycles);
    logic [31:0] value;
    logic [31:0] written;
    bit late;
    string name;

    name = ctrl_write ? "ALARM_CTRL" : "ALARM_COUNT";
    switch_step = -1;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      reports.delete();
      if (ctrl_write) begin
        reg_write(ALARM_CTRL, 32'h02);
        reg_write(ALARM_COUNT, 32'h100);
        timed_write(SWEEP_TIMEOUT + step, ALARM_CTRL, 32'h22, frame_cycles);
      end else begin
        written = 32'h4000 + 32'h10 * step;
        timed_write(SWEEP_TIMEOUT + step, ALARM_COUNT, written, frame_cycles);
      end
      wait_reports(1, 10000.0);
      #500;
      reg_read(ALARM_COUNT, value);
      if (reports.size() != 1) begin
        miss($sformatf("%s sweep, TIMEOUT %0d: %0d report words, expected 1", name, SWEEP_TIMEOUT + step,
                       reports.size()));
        continue;
      end
      if (ctrl_write) begin
        late = reports[0][29];
        if (value !== 32'h100 + 32'(late)) begin
          miss($sformatf("ALARM_CTRL sweep, TIMEOUT %0d: ALARM_COUNT %h after the word %h", SWEEP_TIMEOUT + step,
                         value, reports[0]));
        end
      end else begin
        late = value === written + 1;
        if (!late && value !== written) begin
          miss($sformatf("ALARM_COUNT sweep, TIMEOUT %0d: ALARM_COUNT %h after writing %h", SWEEP_TIMEOUT + step,
                         value, written));
        end
      end
      if (reports[0] !== error_word(1, ctrl_write ? late : 1'b1)) begin
        miss($sformatf("%s sweep, TIMEOUT %0d: word %h", name, SWEEP_TIMEOUT + step, reports[0]));
      end
      if (late && switch_step < 0) begin
        switch_step = step;
      end else if (!late && switch_step >= 0) begin
        miss($sformatf("%s sweep: TIMEOUT %0d takes the old value after %0d took the new one", name,
                       SWEEP_TIMEOUT + step, SWEEP_TIMEOUT + switch_step));
      end
    end
    if (switch_step <= 0) begin
      miss($sformatf("%s sweep: no switch inside TIMEOUT %0d to %0d", name, SWEEP_TIMEOUT + 1,
                     SWEEP_TIMEOUT + SWEEP_STEPS - 1));
    end
    reports.delete();
  endtask

  task automatic run_error_alarm();
    logic [31:0] settings [4] = '{32'h02, 32'h22, 32'h12, 32'h32};
    logic [31:0] value;
    int count_switch;
    int ctrl_switch;
    int seen;
    longint frame_cycles;
    real release_time;
    real word_time;

    reports.delete();

    // fields
    reg_expect(ALARM_CTRL, '1, 32'h22, "ALARM_CTRL after the maps");
    reg_write(ALARM_CTRL, '1);
    reg_expect(ALARM_CTRL, '1, 32'h3F, "ALARM_CTRL fields with the error alarm");
    reg_write(ALARM_CTRL, 32'h20);
    reg_expect(ALARM_CTRL, '1, 32'h20, "ALARM_CTRL error alarm alone");

    // one error word from each partition under each setting, forward every word off and on
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, TIMEOUT), 32'd100);
    end
    foreach (settings[index]) begin
      reg_write(ALARM_CTRL, settings[index]);
      reg_write(ALARM_COUNT, 32'h100);
      start_partitions(32'h1);
      wait_reports(4, 5000.0);
      #500;
      check_error_words(settings[index][5], $sformatf("ALARM_CTRL %h", settings[index]), 1);
      reg_expect(ALARM_COUNT, '1, 32'h100 + 4 * settings[index][5],
                 $sformatf("ALARM_COUNT after four error words with ALARM_CTRL %h", settings[index]));
      reports.delete();
    end

    // wrap
    reg_write(ALARM_COUNT, 32'hFFFF);
    reg_write(part_address(2, CTRL), 32'h1);
    wait_reports(1, 5000.0);
    #500;
    check_error_words(1'b1, "error alarm at ALARM_COUNT FFFF");
    reg_expect(ALARM_COUNT, '1, 32'h0, "ALARM_COUNT wrapped by an error alarm");
    reports.delete();

    // a write in the cycle in which the error word is in the filter
    reg_write(ALARM_CTRL, 32'h22);
    frame_cycles = 0;
    write_sweep(1'b0, count_switch, frame_cycles);
    write_sweep(1'b1, ctrl_switch, frame_cycles);
    if (count_switch > 0 && ctrl_switch > 0) begin
      $display("note: a write %0d core cycles after the start: ALARM_COUNT from TIMEOUT %0d, ALARM_CTRL from %0d",
               frame_cycles, SWEEP_TIMEOUT + count_switch, SWEEP_TIMEOUT + ctrl_switch);
      if (ctrl_switch != count_switch + 2) begin
        miss($sformatf("ALARM_CTRL takes effect from TIMEOUT %0d, ALARM_COUNT from %0d: expected 2 cycles apart",
                       SWEEP_TIMEOUT + ctrl_switch, SWEEP_TIMEOUT + count_switch));
      end
    end

    // ring and adc resets in mid-traffic
    reg_write(ALARM_CTRL, 32'h22);
    reg_write(ALARM_COUNT, 32'h0);
    reg_write(part_address(1, TIMEOUT), 32'd100);
    start_partitions(32'h5);
    #2000;
    seen = reports.size();
    rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;
    repeat (6) @(posedge clk_ring);
    reg_expect(ALARM_CTRL, '1, 32'h22, "error alarm after the ring reset");
    if (reports.size() <= seen) miss("no error words across the ring reset");
    seen = reports.size();
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    #300;
    rst_adc_n = 1'b1;
    #2000;
    reg_expect(ALARM_CTRL, '1, 32'h22, "error alarm after the adc reset");
    if (reports.size() <= seen) miss("no error words across the adc reset");
    start_partitions(32'h2);
    #3000;
    check_error_words(1'b1, "error words across the ring and adc resets");
    reg_expect(ALARM_COUNT, '1, reports.size(), "ALARM_COUNT against the error words across the ring and adc resets");
    reports.delete();

    // core reset in mid-traffic, then the earliest error word: a start needs the partitions powered up again
    start_partitions(32'h5);
    #2000;
    @(posedge clk_core);
    #2.1;
    rst_core_n = 1'b0;
    access_refused(1'b0, ALARM_CTRL, "read of ALARM_CTRL during the core reset");
    check_error_words(1'b1, "error words before the core reset");
    wait_until(last_core_edge + core_period + 2.1);
    rst_core_n = 1'b1;
    release_time = $realtime;
    reports.delete();
    word_time = 0.0;
    fork
      begin
        while (rpt_valid !== 1'b1) begin
          @(posedge clk_core);
        end
        word_time = $realtime;
      end
    join_none
    access_once_up(1'b1, part_address(0, TIMEOUT), 32'd1, value, "first TIMEOUT write after the core reset");
    reg_write(part_address(0, CTRL), 32'h1);
    wait_reports(1, 5000.0);
    $display("note: first error word after the core reset %0.0f ns after its end", word_time - release_time);
    #500;
    check_error_words(1'b0, "first error word after the core reset");
    reg_expect(ALARM_CTRL, '1, 32'h2, "ALARM_CTRL after the core reset");
    reg_expect(ALARM_COUNT, '1, 32'h0, "ALARM_COUNT after the core reset");
    reports.delete();
    reg_write(ALARM_CTRL, 32'h22);
    reg_write(part_address(0, CTRL), 32'h1);
    wait_reports(1, 5000.0);
    #500;
    check_error_words(1'b1, "error word with the error alarm set again");
    reg_expect(ALARM_COUNT, '1, 32'h1, "ALARM_COUNT after the error alarm");
    reports.delete();

    early_ctrl_writes();
  endtask

  // A write of ALARM_CTRL whose first byte reaches the ring input at the given ring edge after the end of a core
  // reset, with the error alarm set before the reset. The write must be refused, leaving the reset value, or be
  // taken in full, and once one is taken every later one must be.
  task automatic early_ctrl_writes();
    logic [63:0] answer;
    bit answered;
    logic [31:0] value;
    bit taken;
    int first_taken;
    string text;

    first_taken = 0;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      text = $sformatf("write of ALARM_CTRL from ring edge %0d after the core reset", edge_count);
      reg_write(ALARM_CTRL, 32'h22);
      @(posedge clk_core);
      #2.1;
      rst_core_n = 1'b0;
      #200;
      while (ring_lock) begin
        @(posedge clk_ring);
      end
      ring_lock = 1'b1;
      @(posedge clk_ring);
      #5;
      rst_core_n = 1'b1;
      repeat (edge_count - 1) begin
        @(posedge clk_ring);
        #5;
      end
      answer_seen = 1'b0;
      answer_dropped = 1'b0;
      answer_wanted = 1'b1;
      ring_drive({NODE, 8'h01, ALARM_CTRL, 32'h23});
      ring_lock = 1'b0;
      ring_answer(answer, answered, ANSWER_LIMIT);
      taken = 1'b0;
      if (!answered) begin
        miss($sformatf("%s: no answer", text));
      end else if (answer[55:48] === 8'hC1) begin
        if (answer[31:0] !== 32'd0) miss($sformatf("%s: error answer carries data %h", text, answer[31:0]));
      end else if (answer_fields(answer, 1'b1, ALARM_CTRL, 8'h80, text)) begin
        taken = 1'b1;
      end
      access_once_up(1'b0, ALARM_CTRL, 32'd0, value, $sformatf("read after the %s", text));
      if (taken && value !== 32'h23) begin
        miss($sformatf("%s, taken: ALARM_CTRL reads %h", text, value));
      end else if (!taken && value !== 32'h2) begin
        miss($sformatf("%s, refused: ALARM_CTRL reads %h", text, value));
      end
      if (taken && first_taken == 0) begin
        first_taken = edge_count;
      end else if (!taken && first_taken != 0) begin
        miss($sformatf("%s refused, but the one from edge %0d was taken", text, first_taken));
      end
    end
    if (first_taken == 0) begin
      miss("no write of ALARM_CTRL taken within 6 ring edges after the core reset");
    end
    $display("note: writes of ALARM_CTRL after a core reset are taken from ring edge %0d on", first_taken);
  endtask

  // Partitions restarted after they went idle: after epoch time-outs, and after an abort early in a replay,
  // whose read sequence must not run on into the next capture. The map after the restart takes a clean
  // signal whose correlation sums exceed 2^16.
  task automatic run_restart();
    logic [31:0] value;
    logic [31:0] map_cycles;
    int taps;
    int passes;
    real capture_end;

    watchdog_ns = 6000000.0;
    unexpected_reports = 1'b0;
    $readmemh("tests/cases/strong_samples.hex", samples);
    sample_count = strong_expected[4];
    if (sample_count < EPOCH_SAMPLES || sample_count > VECTOR_DEPTH) begin
      miss($sformatf("sample count %0d in the strong case", sample_count));
      sample_count = 1;
    end
    bring_up();
    read_taps(taps);
    passes = 1536 / taps;

    // time-outs, then register access and a start
    #10000;
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, DOPPLER_STEP), 32'h0003_0000 + partition);
      reg_expect(part_address(partition, DOPPLER_STEP), '1, 32'h0003_0000 + partition, "write to an idle partition");
    end
    reg_write(TARGET, {8'd20, 8'd21, 8'd22, 8'd23});
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(part_address(partition, TIMEOUT), 32'd200);
      reg_write(part_address(partition, CTRL), 32'h1);
    end
    wait_reports(4, 20000.0);
    #10000;
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(part_address(partition, STATUS), 32'h3F, 32'h10, "STATUS of a partition idle after its time-out");
      reg_write(part_address(partition, TIMEOUT), 32'd100000);
      reg_write(part_address(partition, CTRL), 32'h1);
      reg_expect(part_address(partition, STATUS), 32'hF, STATE_ARMED, "start of a partition after it went idle");
      reg_write(part_address(partition, CTRL), 32'h2);
    end
    if (reports.size() != 4) miss($sformatf("%0d report words, expected 4", reports.size()));

    // strong signal on partition 0; partition 3, armed with no satellite, keeps the cancellation running
    for (int index = 0; index < 8 && strong_writes[index] !== '1; index++) begin
      reg_write(strong_writes[index][47:32], strong_writes[index][31:0]);
    end
    reg_write(part_address(0, TIMEOUT), 32'd310000);
    reg_write(part_address(3, TIMEOUT), 32'hF_FFFF);
    reg_write(part_address(3, CTRL), 32'h1);
    reg_write(part_address(0, CTRL), 32'h1);
    send_update(strong_tracking[0]);
    strobe_marking(0);
    wait_commit();

    // abort a few passes into the replay, and start again at once
    capture_end = mark_time + (strong_expected[0] + EPOCH_SAMPLES) * ADC_PERIOD;
    wait_until(capture_end + 1000.0);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_REPLAY, "partition 0 replaying its first capture");
    reg_write(part_address(0, CTRL), 32'h2);
    reg_expect(part_address(0, STATUS), 32'h7F, 32'h0, "partition 0 idle, map invalid after the abort in replay");
    reg_write(part_address(0, CTRL), 32'h1);
    reg_expect(part_address(0, STATUS), 32'hF, STATE_ARMED, "partition 0 armed again");

    // the map of the epoch two after the first
    wait_until(capture_end + 2 * EPOCH_SAMPLES * ADC_PERIOD + passes * 1024 * core_period + 20000.0);
    wait_partition_idle(0, 50000.0, value);
    if (value !== 32'h0001_0040) begin
      miss($sformatf("partition 0 STATUS %h after the map that followed the abort, expected 00010040", value));
    end
    reg_expect(part_address(0, PEAK0), '1, strong_expected[1], "strong map PEAK0");
    reg_expect(part_address(0, PEAK1), '1, strong_expected[2], "strong map PEAK1");
    reg_expect(part_address(0, MAP_SUM), '1, strong_expected[3], "strong map MAP_SUM");
    reg_read(part_address(0, MAP_CYCLES), map_cycles);
    if (map_cycles < passes * 1024 - 1 || map_cycles > passes * 1030) begin
      miss($sformatf("partition 0 MAP_CYCLES %0d for %0d passes", map_cycles, passes));
    end
    reg_write(part_address(3, CTRL), 32'h2);
    reg_expect(part_address(3, STATUS), 32'h3F, 32'h0, "partition 3 idle after its abort");
    #3000;
    if (reports.size() != 4) begin
      miss($sformatf("%0d report words, expected the 4 error words alone (persistence 2)", reports.size()));
    end

    // memory tests of partition 0 cut in their last element, by an abort and then by the core reset
    bist_cut(1'b0);
    bist_cut(1'b1);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 32'h1234_5678;
    load_cases();
    case (test_name)
      "workload": run_workload();
      "strobe": run_strobe();
      "reset_core": run_reset_core();
      "reset_adc": run_reset_adc();
      "reset_ring": run_reset_ring();
      "power": run_power();
      "untracked": run_untracked();
      "backpressure": run_backpressure();
      "bist": run_bist();
      "ring": run_ring();
      "restart": run_restart();
      "prn32": run_prn32();
      default: miss($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
