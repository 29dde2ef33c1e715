module port_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rst_core_n,
  input  logic        pwr_good,
  input  logic        command_down,
  input  logic        command_up,
  input  logic [15:0] pwr_timeout,
  input  logic [7:0]  pwr_filter,
  input  logic        partitions_quiet,
  input  logic        res_valid,
  input  logic [3:0]  res_data,
  input  logic        res_epoch,
  input  logic        res_gap,
  input  logic [5:0]  res_prn,
  input  logic [23:0] res_frequency,
  input  logic        access_req,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic        report_pop,
  input  logic [3:0]  scan_in,
  input  logic        scan_en,
  input  logic        part_reg_ack,
  input  logic [31:0] part_reg_rdata,
  input  logic        part_idle,
  input  logic [3:0]  part_scan_out,

  input  logic        ctrl_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        sample_valid,
  input  logic        sample_epoch,
  input  logic        sample_gap,
  input  logic [5:0]  sample_prn,
  input  logic        capture_done,
  input  logic        first_read,
  input  logic        replay_done,
  input  logic        map_done,
  input  logic        search_done,
  input  logic        bist_done,
  input  logic [5:0]  bist_fail,
  input  logic [5:0]  map_prn,
  input  logic [31:0] map_sum,
  input  logic [31:0] peak0,
  input  logic [31:0] peak1
);

  logic        part_clk;
  logic        power_on;
  logic        aborting;
  logic        clamp_pass;
  logic        input_hold;
  logic        partition_clock_enable;
  logic        partition_reset_n;

  pwr_ctrl u_pwr_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rst_core_n            (rst_core_n),
    .test_mode             (test_mode),
    .pwr_good              (pwr_good),
    .pwr_down_req          (),
    .command_down          (command_down),
    .command_up            (command_up),
    .pwr_timeout           (pwr_timeout),
    .pwr_filter            (pwr_filter),
    .partitions_quiet      (partitions_quiet),
    .state                 (),
    .status_flags          (),
    .power_on              (power_on),
    .aborting              (aborting),
    .clamp_pass            (clamp_pass),
    .input_hold            (input_hold),
    .partition_clock_enable(partition_clock_enable),
    .partition_reset_n     (partition_reset_n)
  );
  logic        gate_enable;
  logic        clk_gated;
  logic        idle;
  logic        report_start;
  logic        report_error;
  logic        report_done;
  logic        rpt_valid;
  logic [31:0] rpt_data;

  logic ready_a, ready_b;
  logic [1:0]  valid_a, valid_b;
  logic [31:0] data_a, data_b;
  logic [135:0] rest_a, rest_b;
  logic [31:0] unused_rdata;
  logic        unused_ack;

  // partition report path: part_ctrl and report_out behind the partition's root gate
  clock_gate u_root_gate (
    .clk        (part_clk),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gclk       (clk_gated)
  );

  part_ctrl u_ctrl (
    .clk_free    (part_clk),
    .clk         (clk_gated),
    .rst_n       (ctrl_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (unused_ack),
    .reg_rdata   (unused_rdata),
    .sample_valid(sample_valid),
    .sample_epoch(sample_epoch),
    .sample_gap  (sample_gap),
    .sample_prn  (sample_prn),
    .gate_enable (gate_enable),
    .idle        (idle),
    .armed       (),
    .capturing   (),
    .replay_start(),
    .search_start(),
    .report_start(report_start),
    .report_error(report_error),
    .bist_start  (),
    .capture_done(capture_done),
    .first_read  (first_read),
    .replay_done (replay_done),
    .map_done    (map_done),
    .search_done (search_done),
    .report_done (report_done),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .map_prn     (map_prn),
    .map_sum     (map_sum),
    .peak0       (peak0),
    .peak1       (peak1),
    .doppler_step(),
    .excl_delay  (),
    .excl_doppler(),
    .power_shift (),
    .fresh       (),
    .fault       ()
  );

  report_out u_report (
    .clk      (clk_gated),
    .rst_n    (ctrl_rst_n),
    .clear    (idle),
    .start    (report_start),
    .error    (report_error),
    .peak0    (peak0),
    .peak1    (peak1),
    .rpt_ready(ready_a),
    .rpt_valid(rpt_valid),
    .rpt_data (rpt_data),
    .done     (report_done)
  );


  part_port u_a (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .power_on(power_on), .aborting(aborting),
    .clamp_pass(clamp_pass), .input_hold(input_hold), .partition_clock_enable(partition_clock_enable),
    .partition_reset_n(partition_reset_n), .quiet(rest_a[0]), .busy(rest_a[1]),
    .res_valid(res_valid), .res_data(res_data), .res_epoch(res_epoch), .res_gap(res_gap), .res_prn(res_prn),
    .res_frequency(res_frequency), .access_req(access_req), .access_we(access_we), .access_addr(access_addr),
    .access_wdata(access_wdata), .answer_valid(rest_a[2]), .answer_data(rest_a[34:3]), .answer_error(rest_a[35]),
    .report_valid(valid_a[0]), .report_data(data_a), .report_pop(report_pop),
    .scan_in(scan_in), .scan_en(scan_en), .scan_out(rest_a[39:36]),
    .part_clk(part_clk), .part_rst_n(rest_a[40]), .part_res_valid(rest_a[41]), .part_res_data(rest_a[45:42]),
    .part_res_epoch(rest_a[46]), .part_res_gap(rest_a[47]), .part_res_prn(rest_a[53:48]),
    .part_res_freq(rest_a[77:54]), .part_reg_req(rest_a[78]), .part_reg_we(rest_a[79]),
    .part_reg_addr(rest_a[87:80]), .part_reg_wdata(rest_a[119:88]), .part_reg_ack(part_reg_ack),
    .part_reg_rdata(part_reg_rdata), .part_rpt_valid(rpt_valid), .part_rpt_data(rpt_data),
    .part_rpt_ready(ready_a), .part_idle(part_idle), .part_scan_in(rest_a[123:120]),
    .part_scan_en(rest_a[124]), .part_test_mode(rest_a[125]), .part_scan_out(part_scan_out)
  );

  logic part_clk_b;

  part_port_mutant u_b (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .power_on(power_on), .aborting(aborting),
    .clamp_pass(clamp_pass), .input_hold(input_hold), .partition_clock_enable(partition_clock_enable),
    .partition_reset_n(partition_reset_n), .quiet(rest_b[0]), .busy(rest_b[1]),
    .res_valid(res_valid), .res_data(res_data), .res_epoch(res_epoch), .res_gap(res_gap), .res_prn(res_prn),
    .res_frequency(res_frequency), .access_req(access_req), .access_we(access_we), .access_addr(access_addr),
    .access_wdata(access_wdata), .answer_valid(rest_b[2]), .answer_data(rest_b[34:3]), .answer_error(rest_b[35]),
    .report_valid(valid_b[0]), .report_data(data_b), .report_pop(report_pop),
    .scan_in(scan_in), .scan_en(scan_en), .scan_out(rest_b[39:36]),
    .part_clk(part_clk_b), .part_rst_n(rest_b[40]), .part_res_valid(rest_b[41]), .part_res_data(rest_b[45:42]),
    .part_res_epoch(rest_b[46]), .part_res_gap(rest_b[47]), .part_res_prn(rest_b[53:48]),
    .part_res_freq(rest_b[77:54]), .part_reg_req(rest_b[78]), .part_reg_we(rest_b[79]),
    .part_reg_addr(rest_b[87:80]), .part_reg_wdata(rest_b[119:88]), .part_reg_ack(part_reg_ack),
    .part_reg_rdata(part_reg_rdata), .part_rpt_valid(rpt_valid), .part_rpt_data(rpt_data),
    .part_rpt_ready(ready_b), .part_idle(part_idle), .part_scan_in(rest_b[123:120]),
    .part_scan_en(rest_b[124]), .part_test_mode(rest_b[125]), .part_scan_out(part_scan_out)
  );

  assign valid_a[1] = 1'b0;
  assign valid_b[1] = 1'b0;
  assign rest_a[135:126] = '0;
  assign rest_b[135:126] = '0;

  // both ports and the partition start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n && !ctrl_rst_n && u_a.rpt_stage_data == u_b.rpt_stage_data);
  end

  always @* begin
    assert (!u_a.buffer_valid[2]);
    assert (valid_a == valid_b && data_a == data_b && ready_a == ready_b);
  end

endmodule
