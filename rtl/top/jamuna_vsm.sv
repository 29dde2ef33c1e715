module jamuna_vsm (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_ring_n,

  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,

  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [63:0] trk_data,
  input  logic        epoch_strobe,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        pwr_down_req,
  input  logic        pwr_good,

  input  logic [22:0] scan_in,
  output logic [22:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic core_rst_n;

  rst_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // sample crossing and epoch strobe
  logic       head_valid;
  logic [3:0] head_i;
  logic [3:0] head_q;
  logic       head_mark;
  logic       pop;
  logic       cancelling;
  logic       commit;
  logic       strobe_seen;
  logic       commit_pending;
  logic       gap;

  smp_cdc u_smp_cdc (
    .clk_adc       (clk_adc),
    .clk_core      (clk_core),
    .rst_adc_n     (rst_adc_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .epoch_strobe  (epoch_strobe),
    .head_valid    (head_valid),
    .head_i        (head_i),
    .head_q        (head_q),
    .head_mark     (head_mark),
    .pop           (pop),
    .cancelling    (cancelling),
    .commit        (commit),
    .strobe_seen   (strobe_seen),
    .commit_pending(commit_pending),
    .gap           (gap)
  );

  // tracking updates
  logic             intake_busy;
  logic [7:0]       shadow_enable;
  logic [7:0][4:0]  shadow_prn;
  logic [7:0][7:0]  shadow_amplitude;
  logic [7:0][23:0] shadow_frequency;
  logic [7:0][7:0]  shadow_phase;
  logic [7:0][3:0]  shadow_subchip;
  logic [7:0][9:0]  shadow_g1;
  logic [7:0][9:0]  shadow_g2;
  logic [7:0][2:0]  shadow_order;

  trk_intake u_trk_intake (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .trk_valid       (trk_valid),
    .trk_data        (trk_data),
    .trk_ready       (trk_ready),
    .epoch_strobe    (epoch_strobe),
    .strobe_seen     (strobe_seen),
    .commit_pending  (commit_pending),
    .commit          (commit),
    .gap             (gap),
    .busy            (intake_busy),
    .shadow_enable   (shadow_enable),
    .shadow_prn      (shadow_prn),
    .shadow_amplitude(shadow_amplitude),
    .shadow_frequency(shadow_frequency),
    .shadow_phase    (shadow_phase),
    .shadow_subchip  (shadow_subchip),
    .shadow_g1       (shadow_g1),
    .shadow_g2       (shadow_g2),
    .shadow_order    (shadow_order)
  );

  // cancellation
  logic [3:0]       partition_busy;
  logic [8:0]       res_thresh;
  logic [7:0]       channel_enable;
  logic [7:0][4:0]  channel_prn;
  logic [7:0][23:0] channel_frequency;
  logic             residual_valid;
  logic [3:0]       residual_data;
  logic [7:0]       residual_epoch;
  logic             residual_gap;

  scu u_scu (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .head_valid       (head_valid),
    .head_i           (head_i),
    .head_q           (head_q),
    .head_mark        (head_mark),
    .pop              (pop),
    .commit_pending   (commit_pending),
    .intake_busy      (intake_busy),
    .gap              (gap),
    .partition_busy   (|partition_busy),
    .res_thresh       (res_thresh),
    .commit           (commit),
    .cancelling       (cancelling),
    .shadow_enable    (shadow_enable),
    .shadow_prn       (shadow_prn),
    .shadow_amplitude (shadow_amplitude),
    .shadow_frequency (shadow_frequency),
    .shadow_phase     (shadow_phase),
    .shadow_subchip   (shadow_subchip),
    .shadow_g1        (shadow_g1),
    .shadow_g2        (shadow_g2),
    .shadow_order     (shadow_order),
    .channel_enable   (channel_enable),
    .channel_prn      (channel_prn),
    .channel_frequency(channel_frequency),
    .out_valid        (residual_valid),
    .out_data         (residual_data),
    .out_epoch        (residual_epoch),
    .out_gap          (residual_gap)
  );

  // residual to the partitions, west to east
  logic [3:0][5:0]  target;
  logic [3:0]       stage_valid;
  logic [3:0][3:0]  stage_data;
  logic [3:0]       stage_gap;
  logic [3:0]       stage_epoch;
  logic [3:0][5:0]  stage_prn;
  logic [3:0][23:0] stage_frequency;

  res_pipe u_res_pipe (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cancelling       (cancelling),
    .in_valid         (residual_valid),
    .in_data          (residual_data),
    .in_epoch         (residual_epoch),
    .in_gap           (residual_gap),
    .channel_enable   (channel_enable),
    .channel_prn      (channel_prn),
    .channel_frequency(channel_frequency),
    .target           (target),
    .stage_valid      (stage_valid),
    .stage_data       (stage_data),
    .stage_gap        (stage_gap),
    .stage_epoch      (stage_epoch),
    .stage_prn        (stage_prn),
    .stage_frequency  (stage_frequency)
  );

  // control ring and registers
  logic        access_req;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        access_busy;

  ring_bridge u_ring_bridge (
    .clk_ring      (clk_ring),
    .clk_core      (clk_core),
    .rst_ring_n    (rst_ring_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .access_req    (access_req),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .access_busy   (access_busy)
  );

  logic [3:0]       part_req;
  logic             part_we;
  logic [7:0]       part_addr;
  logic [31:0]      part_wdata;
  logic [3:0]       answer_valid;
  logic [3:0][31:0] answer_data;
  logic [3:0]       answer_error;
  logic             command_down;
  logic             command_up;
  logic [2:0]       pwr_state;
  logic [2:0]       pwr_flags;
  logic [15:0]      pwr_timeout;
  logic [7:0]       pwr_filter;
  logic [15:0]      alarm_thresh;
  logic [3:0]       persistence;
  logic             forward;
  logic             error_alarm;
  logic             alarm_sent;

  reg_decode u_reg_decode (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .access_req       (access_req),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .access_busy      (access_busy),
    .part_req         (part_req),
    .part_we          (part_we),
    .part_addr        (part_addr),
    .part_wdata       (part_wdata),
    .part_answer_valid(answer_valid),
    .part_answer_data (answer_data),
    .part_answer_error(answer_error),
    .command_down     (command_down),
    .command_up       (command_up),
    .pwr_state        (pwr_state),
    .pwr_flags        (pwr_flags),
    .pwr_timeout      (pwr_timeout),
    .pwr_filter       (pwr_filter),
    .res_thresh       (res_thresh),
    .target           (target),
    .cancelling       (cancelling),
    .commit_pending   (commit_pending),
    .gap              (gap),
    .alarm_thresh     (alarm_thresh),
    .persistence      (persistence),
    .forward          (forward),
    .error_alarm      (error_alarm),
    .alarm_sent       (alarm_sent)
  );

  // power sequencing of the partitions
  logic [3:0] partition_quiet;
  logic       power_on;
  logic       aborting;
  logic       clamp_pass;
  logic       input_hold;
  logic       partition_clock_enable;
  logic       partition_reset_n;

  pwr_ctrl u_pwr_ctrl (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .rst_core_n            (rst_core_n),
    .test_mode             (test_mode),
    .pwr_good              (pwr_good),
    .pwr_down_req          (pwr_down_req),
    .command_down          (command_down),
    .command_up            (command_up),
    .pwr_timeout           (pwr_timeout),
    .pwr_filter            (pwr_filter),
    .partitions_quiet      (&partition_quiet),
    .state                 (pwr_state),
    .status_flags          (pwr_flags),
    .power_on              (power_on),
    .aborting              (aborting),
    .clamp_pass            (clamp_pass),
    .input_hold            (input_hold),
    .partition_clock_enable(partition_clock_enable),
    .partition_reset_n     (partition_reset_n)
  );

  // partitions and their ports
  logic [3:0]       report_valid;
  logic [3:0][31:0] report_data;
  logic [3:0]       report_pop;

  logic [3:0]       part_clk;
  logic [3:0]       part_rst_n;
  logic [3:0]       part_res_valid;
  logic [3:0][3:0]  part_res_data;
  logic [3:0]       part_res_epoch;
  logic [3:0]       part_res_gap;
  logic [3:0][5:0]  part_res_prn;
  logic [3:0][23:0] part_res_freq;
  logic [3:0]       part_reg_req;
  logic [3:0]       part_reg_we;
  logic [3:0][7:0]  part_reg_addr;
  logic [3:0][31:0] part_reg_wdata;
  logic [3:0]       part_reg_ack;
  logic [3:0][31:0] part_reg_rdata;
  logic [3:0]       part_rpt_valid;
  logic [3:0][31:0] part_rpt_data;
  logic [3:0]       part_rpt_ready;
  logic [3:0]       part_idle;
  logic [3:0][3:0]  part_scan_in;
  logic [3:0]       part_scan_en;
  logic [3:0]       part_test_mode;
  logic [3:0][3:0]  part_scan_out;

  part_port u_port0 (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .power_on              (power_on),
    .aborting              (aborting),
    .clamp_pass            (clamp_pass),
    .input_hold            (input_hold),
    .partition_clock_enable(partition_clock_enable),
    .partition_reset_n     (partition_reset_n),
    .quiet                 (partition_quiet[0]),
    .busy                  (partition_busy[0]),
    .res_valid             (stage_valid[0]),
    .res_data              (stage_data[0]),
    .res_epoch             (stage_epoch[0]),
    .res_gap               (stage_gap[0]),
    .res_prn               (stage_prn[0]),
    .res_frequency         (stage_frequency[0]),
    .access_req            (part_req[0]),
    .access_we             (part_we),
    .access_addr           (part_addr),
    .access_wdata          (part_wdata),
    .answer_valid          (answer_valid[0]),
    .answer_data           (answer_data[0]),
    .answer_error          (answer_error[0]),
    .report_valid          (report_valid[0]),
    .report_data           (report_data[0]),
    .report_pop            (report_pop[0]),
    .scan_in               (scan_in[7:4]),
    .scan_en               (scan_en),
    .scan_out              (scan_out[7:4]),
    .part_clk              (part_clk[0]),
    .part_rst_n            (part_rst_n[0]),
    .part_res_valid        (part_res_valid[0]),
    .part_res_data         (part_res_data[0]),
    .part_res_epoch        (part_res_epoch[0]),
    .part_res_gap          (part_res_gap[0]),
    .part_res_prn          (part_res_prn[0]),
    .part_res_freq         (part_res_freq[0]),
    .part_reg_req          (part_reg_req[0]),
    .part_reg_we           (part_reg_we[0]),
    .part_reg_addr         (part_reg_addr[0]),
    .part_reg_wdata        (part_reg_wdata[0]),
    .part_reg_ack          (part_reg_ack[0]),
    .part_reg_rdata        (part_reg_rdata[0]),
    .part_rpt_valid        (part_rpt_valid[0]),
    .part_rpt_data         (part_rpt_data[0]),
    .part_rpt_ready        (part_rpt_ready[0]),
    .part_idle             (part_idle[0]),
    .part_scan_in          (part_scan_in[0]),
    .part_scan_en          (part_scan_en[0]),
    .part_test_mode        (part_test_mode[0]),
    .part_scan_out         (part_scan_out[0])
  );


  part_port u_port1 (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .power_on              (power_on),
    .aborting              (aborting),
    .clamp_pass            (clamp_pass),
    .input_hold            (input_hold),
    .partition_clock_enable(partition_clock_enable),
    .partition_reset_n     (partition_reset_n),
    .quiet                 (partition_quiet[1]),
    .busy                  (partition_busy[1]),
    .res_valid             (stage_valid[1]),
    .res_data              (stage_data[1]),
    .res_epoch             (stage_epoch[1]),
    .res_gap               (stage_gap[1]),
    .res_prn               (stage_prn[1]),
    .res_frequency         (stage_frequency[1]),
    .access_req            (part_req[1]),
    .access_we             (part_we),
    .access_addr           (part_addr),
    .access_wdata          (part_wdata),
    .answer_valid          (answer_valid[1]),
    .answer_data           (answer_data[1]),
    .answer_error          (answer_error[1]),
    .report_valid          (report_valid[1]),
    .report_data           (report_data[1]),
    .report_pop            (report_pop[1]),
    .scan_in               (scan_in[11:8]),
    .scan_en               (scan_en),
    .scan_out              (scan_out[11:8]),
    .part_clk              (part_clk[1]),
    .part_rst_n            (part_rst_n[1]),
    .part_res_valid        (part_res_valid[1]),
    .part_res_data         (part_res_data[1]),
    .part_res_epoch        (part_res_epoch[1]),
    .part_res_gap          (part_res_gap[1]),
    .part_res_prn          (part_res_prn[1]),
    .part_res_freq         (part_res_freq[1]),
    .part_reg_req          (part_reg_req[1]),
    .part_reg_we           (part_reg_we[1]),
    .part_reg_addr         (part_reg_addr[1]),
    .part_reg_wdata        (part_reg_wdata[1]),
    .part_reg_ack          (part_reg_ack[1]),
    .part_reg_rdata        (part_reg_rdata[1]),
    .part_rpt_valid        (part_rpt_valid[1]),
    .part_rpt_data         (part_rpt_data[1]),
    .part_rpt_ready        (part_rpt_ready[1]),
    .part_idle             (part_idle[1]),
    .part_scan_in          (part_scan_in[1]),
    .part_scan_en          (part_scan_en[1]),
    .part_test_mode        (part_test_mode[1]),
    .part_scan_out         (part_scan_out[1])
  );


  part_port u_port2 (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .power_on              (power_on),
    .aborting              (aborting),
    .clamp_pass            (clamp_pass),
    .input_hold            (input_hold),
    .partition_clock_enable(partition_clock_enable),
    .partition_reset_n     (partition_reset_n),
    .quiet                 (partition_quiet[2]),
    .busy                  (partition_busy[2]),
    .res_valid             (stage_valid[2]),
    .res_data              (stage_data[2]),
    .res_epoch             (stage_epoch[2]),
    .res_gap               (stage_gap[2]),
    .res_prn               (stage_prn[2]),
    .res_frequency         (stage_frequency[2]),
    .access_req            (part_req[2]),
    .access_we             (part_we),
    .access_addr           (part_addr),
    .access_wdata          (part_wdata),
    .answer_valid          (answer_valid[2]),
    .answer_data           (answer_data[2]),
    .answer_error          (answer_error[2]),
    .report_valid          (report_valid[2]),
    .report_data           (report_data[2]),
    .report_pop            (report_pop[2]),
    .scan_in               (scan_in[15:12]),
    .scan_en               (scan_en),
    .scan_out              (scan_out[15:12]),
    .part_clk              (part_clk[2]),
    .part_rst_n            (part_rst_n[2]),
    .part_res_valid        (part_res_valid[2]),
    .part_res_data         (part_res_data[2]),
    .part_res_epoch        (part_res_epoch[2]),
    .part_res_gap          (part_res_gap[2]),
    .part_res_prn          (part_res_prn[2]),
    .part_res_freq         (part_res_freq[2]),
    .part_reg_req          (part_reg_req[2]),
    .part_reg_we           (part_reg_we[2]),
    .part_reg_addr         (part_reg_addr[2]),
    .part_reg_wdata        (part_reg_wdata[2]),
    .part_reg_ack          (part_reg_ack[2]),
    .part_reg_rdata        (part_reg_rdata[2]),
    .part_rpt_valid        (part_rpt_valid[2]),
    .part_rpt_data         (part_rpt_data[2]),
    .part_rpt_ready        (part_rpt_ready[2]),
    .part_idle             (part_idle[2]),
    .part_scan_in          (part_scan_in[2]),
    .part_scan_en          (part_scan_en[2]),
    .part_test_mode        (part_test_mode[2]),
    .part_scan_out         (part_scan_out[2])
  );


  part_port u_port3 (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .power_on              (power_on),
    .aborting              (aborting),
    .clamp_pass            (clamp_pass),
    .input_hold            (input_hold),
    .partition_clock_enable(partition_clock_enable),
    .partition_reset_n     (partition_reset_n),
    .quiet                 (partition_quiet[3]),
    .busy                  (partition_busy[3]),
    .res_valid             (stage_valid[3]),
    .res_data              (stage_data[3]),
    .res_epoch             (stage_epoch[3]),
    .res_gap               (stage_gap[3]),
    .res_prn               (stage_prn[3]),
    .res_frequency         (stage_frequency[3]),
    .access_req            (part_req[3]),
    .access_we             (part_we),
    .access_addr           (part_addr),
    .access_wdata          (part_wdata),
    .answer_valid          (answer_valid[3]),
    .answer_data           (answer_data[3]),
    .answer_error          (answer_error[3]),
    .report_valid          (report_valid[3]),
    .report_data           (report_data[3]),
    .report_pop            (report_pop[3]),
    .scan_in               (scan_in[19:16]),
    .scan_en               (scan_en),
    .scan_out              (scan_out[19:16]),
    .part_clk              (part_clk[3]),
    .part_rst_n            (part_rst_n[3]),
    .part_res_valid        (part_res_valid[3]),
    .part_res_data         (part_res_data[3]),
    .part_res_epoch        (part_res_epoch[3]),
    .part_res_gap          (part_res_gap[3]),
    .part_res_prn          (part_res_prn[3]),
    .part_res_freq         (part_res_freq[3]),
    .part_reg_req          (part_reg_req[3]),
    .part_reg_we           (part_reg_we[3]),
    .part_reg_addr         (part_reg_addr[3]),
    .part_reg_wdata        (part_reg_wdata[3]),
    .part_reg_ack          (part_reg_ack[3]),
    .part_reg_rdata        (part_reg_rdata[3]),
    .part_rpt_valid        (part_rpt_valid[3]),
    .part_rpt_data         (part_rpt_data[3]),
    .part_rpt_ready        (part_rpt_ready[3]),
    .part_idle             (part_idle[3]),
    .part_scan_in          (part_scan_in[3]),
    .part_scan_en          (part_scan_en[3]),
    .part_test_mode        (part_test_mode[3]),
    .part_scan_out         (part_scan_out[3])
  );


  vsm_partition u_part0 (
    .clk_core  (part_clk[0]),
    .rst_core_n(part_rst_n[0]),
    .res_valid (part_res_valid[0]),
    .res_data  (part_res_data[0]),
    .res_epoch (part_res_epoch[0]),
    .res_gap   (part_res_gap[0]),
    .res_prn   (part_res_prn[0]),
    .res_freq  (part_res_freq[0]),
    .reg_req   (part_reg_req[0]),
    .reg_we    (part_reg_we[0]),
    .reg_addr  (part_reg_addr[0]),
    .reg_wdata (part_reg_wdata[0]),
    .reg_ack   (part_reg_ack[0]),
    .reg_rdata (part_reg_rdata[0]),
    .rpt_valid (part_rpt_valid[0]),
    .rpt_data  (part_rpt_data[0]),
    .rpt_ready (part_rpt_ready[0]),
    .idle      (part_idle[0]),
    .scan_in   (part_scan_in[0]),
    .scan_en   (part_scan_en[0]),
    .test_mode (part_test_mode[0]),
    .scan_out  (part_scan_out[0])
  );

  vsm_partition u_part1 (
    .clk_core  (part_clk[1]),
    .rst_core_n(part_rst_n[1]),
    .res_valid (part_res_valid[1]),
    .res_data  (part_res_data[1]),
    .res_epoch (part_res_epoch[1]),
    .res_gap   (part_res_gap[1]),
    .res_prn   (part_res_prn[1]),
    .res_freq  (part_res_freq[1]),
    .reg_req   (part_reg_req[1]),
    .reg_we    (part_reg_we[1]),
    .reg_addr  (part_reg_addr[1]),
    .reg_wdata (part_reg_wdata[1]),
    .reg_ack   (part_reg_ack[1]),
    .reg_rdata (part_reg_rdata[1]),
    .rpt_valid (part_rpt_valid[1]),
    .rpt_data  (part_rpt_data[1]),
    .rpt_ready (part_rpt_ready[1]),
    .idle      (part_idle[1]),
    .scan_in   (part_scan_in[1]),
    .scan_en   (part_scan_en[1]),
    .test_mode (part_test_mode[1]),
    .scan_out  (part_scan_out[1])
  );

  vsm_partition u_part2 (
    .clk_core  (part_clk[2]),
    .rst_core_n(part_rst_n[2]),
    .res_valid (part_res_valid[2]),
    .res_data  (part_res_data[2]),
    .res_epoch (part_res_epoch[2]),
    .res_gap   (part_res_gap[2]),
    .res_prn   (part_res_prn[2]),
    .res_freq  (part_res_freq[2]),
    .reg_req   (part_reg_req[2]),
    .reg_we    (part_reg_we[2]),
    .reg_addr  (part_reg_addr[2]),
    .reg_wdata (part_reg_wdata[2]),
    .reg_ack   (part_reg_ack[2]),
    .reg_rdata (part_reg_rdata[2]),
    .rpt_valid (part_rpt_valid[2]),
    .rpt_data  (part_rpt_data[2]),
    .rpt_ready (part_rpt_ready[2]),
    .idle      (part_idle[2]),
    .scan_in   (part_scan_in[2]),
    .scan_en   (part_scan_en[2]),
    .test_mode (part_test_mode[2]),
    .scan_out  (part_scan_out[2])
  );

  vsm_partition u_part3 (
    .clk_core  (part_clk[3]),
    .rst_core_n(part_rst_n[3]),
    .res_valid (part_res_valid[3]),
    .res_data  (part_res_data[3]),
    .res_epoch (part_res_epoch[3]),
    .res_gap   (part_res_gap[3]),
    .res_prn   (part_res_prn[3]),
    .res_freq  (part_res_freq[3]),
    .reg_req   (part_reg_req[3]),
    .reg_we    (part_reg_we[3]),
    .reg_addr  (part_reg_addr[3]),
    .reg_wdata (part_reg_wdata[3]),
    .reg_ack   (part_reg_ack[3]),
    .reg_rdata (part_reg_rdata[3]),
    .rpt_valid (part_rpt_valid[3]),
    .rpt_data  (part_rpt_data[3]),
    .rpt_ready (part_rpt_ready[3]),
    .idle      (part_idle[3]),
    .scan_in   (part_scan_in[3]),
    .scan_en   (part_scan_en[3]),
    .test_mode (part_test_mode[3]),
    .scan_out  (part_scan_out[3])
  );

  // report filter
  alarm u_alarm (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_pop  (report_pop),
    .alarm_thresh(alarm_thresh),
    .persistence (persistence),
    .forward     (forward),
    .error_alarm (error_alarm),
    .alarm_sent  (alarm_sent),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;
  assign scan_out[22:20] = 3'd0;

endmodule
