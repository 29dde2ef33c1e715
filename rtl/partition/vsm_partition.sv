module vsm_partition #(
  parameter int TAPS = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        res_valid,
  input  logic [3:0]  res_data,
  input  logic        res_epoch,
  input  logic        res_gap,
  input  logic [5:0]  res_prn,
  input  logic [23:0] res_freq,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,
  output logic        idle,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int GROUPS = (TAPS + 3) / 4;

  logic rst_n;
  logic clk_gated;
  logic gate_enable;

  logic capture_clk;
  logic correlator_clk;
  logic read_clk;
  logic calc_clk;
  logic rmw_clk;
  logic search_clk;
  logic report_clk;
  logic bist_clk;
  logic [3:0] epoch_clk;
  logic [1:0] map_clk;

  logic capture_enable;
  logic calc_enable;
  logic rmw_enable;
  logic calc_active;
  logic rmw_active;
  logic [3:0] epoch_read;
  logic [1:0] map_read;

  logic        sample_valid;
  logic        sample_epoch;
  logic        sample_gap;
  logic [3:0]  sample_data;
  logic [5:0]  sample_prn;
  logic [23:0] sample_freq;

  logic        armed;
  logic        capturing;
  logic        mapping;
  logic        searching;
  logic        reporting;
  logic        testing;
  logic        replay_start;
  logic        search_start;
  logic        report_start;
  logic        report_error;
  logic        bist_start;
  logic        capture_done;
  logic        first_read;
  logic        replay_done;
  logic        map_done;
  logic        search_done;
  logic        report_done;
  logic        bist_done;
  logic [5:0]  bist_fail;

  logic [31:0] doppler_step;
  logic [6:0]  excl_delay;
  logic [3:0]  excl_doppler;
  logic [5:0]  power_shift;
  logic        fresh;
  logic [2:0]  fault;

  logic [5:0]  map_prn;
  logic [23:0] map_freq;
  logic [31:0] map_sum;
  logic [31:0] peak0;
  logic [31:0] peak1;

  logic [3:0]           capture_men;
  logic [7:0]           capture_addr;
  logic [3:0]           capture_nibble;
  logic [3:0]           capture_sample;
  logic [3:0]           replay_men;
  logic [7:0]           replay_addr;
  logic [3:0][63:0]     epoch_dout;
  logic [3:0][63:0]     epoch_data;
  logic [3:0]           read_select;
  logic [1:0][63:0]     read_word;

  logic [1:0]           power_men;
  logic                 power_wen;
  logic                 power_ren;
  logic [7:0]           power_addr;
  logic [15:0]          power_din;
  logic [1:0]           power_lane;
  logic                 power_valid;
  logic [15:0]          power;
  logic [1:0]           search_men;
  logic [7:0]           search_addr;
  logic [1:0][47:0]     map_dout;
  logic [1:0][47:0]     map_data;

  logic [5:0]           bist_en;
  logic [5:0]           bist_men;
  logic [5:0]           bist_wen;
  logic [5:0]           bist_ren;
  logic [5:0][7:0]      bist_addr;
  logic [5:0]           bist_value;

  logic                 result_valid;
  logic [1:0]           result_index;
  logic [31:0]          result_word;

  logic [GROUPS-1:0][15:0][3:0] wiped_i;
  logic [GROUPS-1:0][15:0][3:0] wiped_q;
  logic [GROUPS-1:0]            word_valid;
  logic [GROUPS-1:0]            word_first;
  logic [GROUPS-1:0]            word_last;
  logic [GROUPS-1:0][6:0]       group_base;
  logic [GROUPS-1:0][6:0]       history;
  logic                         code_load;
  logic                         code_step;
  logic                         snapshot_ready;
  logic [TAPS-1:0][19:0]        snapshot_i;
  logic [TAPS-1:0][19:0]        snapshot_q;

  assign scan_out = 4'b0000;

  // reset and root clock gate
  rst_sync u_rst_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  clock_gate u_root_gate (
    .clk        (clk_core),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gclk       (clk_gated)
  );

  // residual pin registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_epoch <= 1'b0;
      sample_gap   <= 1'b0;
    end else begin
      sample_valid <= res_valid;
      sample_epoch <= res_epoch;
      sample_gap   <= res_gap;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_data <= res_data;
    sample_prn  <= res_prn;
    sample_freq <= res_freq;
  end

  // unit clock gates below the root gate. Each is open in its unit's states and while the partition is idle,
  // so that clear still reaches the unit; the units' in-flight flags keep a gate open until their pulses end.
  assign capture_enable = armed | capturing | idle | (capture_men != 4'd0) | capture_done;
  assign calc_enable    = calc_active | snapshot_ready | idle;
  assign rmw_enable     = rmw_active | power_valid | snapshot_ready | replay_start | idle;

  clock_gate u_capture_gate (
    .clk        (clk_gated),
    .enable     (capture_enable),
    .test_enable(test_mode),
    .gclk       (capture_clk)
  );

  clock_gate u_correlator_gate (
    .clk        (clk_gated),
    .enable     (mapping | idle),
    .test_enable(test_mode),
    .gclk       (correlator_clk)
  );

  // the read select stages sit in the epoch channels, away from the tap region, so they have a gate of their own
  // with the correlator's enable; hung from the correlator's tree they would take branches across the srams.
  clock_gate u_read_gate (
    .clk        (clk_gated),
    .enable     (mapping | idle),
    .test_enable(test_mode),
    .gclk       (read_clk)
  );

  clock_gate u_calc_gate (
    .clk        (clk_gated),
    .enable     (calc_enable),
    .test_enable(test_mode),
    .gclk       (calc_clk)
  );

  clock_gate u_rmw_gate (
    .clk        (clk_gated),
    .enable     (rmw_enable),
    .test_enable(test_mode),
    .gclk       (rmw_clk)
  );

  clock_gate u_search_gate (
    .clk        (clk_gated),
    .enable     (searching | idle),
    .test_enable(test_mode),
    .gclk       (search_clk)
  );

  clock_gate u_report_gate (
    .clk        (clk_gated),
    .enable     (reporting | idle),
    .test_enable(test_mode),
    .gclk       (report_clk)
  );

  clock_gate u_bist_gate (
    .clk        (clk_gated),
    .enable     (testing | idle),
    .test_enable(test_mode),
    .gclk       (bist_clk)
  );

  // sram read data at the macro pins, loaded in the cycle after a read or throughout BIST. power_rmw's men is
  // also set for a write-back, which leaves the map SRAM's output as it was, so only its read opens the bank.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      epoch_read <= 4'd0;
      map_read   <= 2'd0;
    end else begin
      epoch_read <= replay_men | bist_en[3:0];
      map_read   <= (power_men & {2{power_ren}}) | search_men | bist_en[5:4];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_epoch_data
    clock_gate u_data_gate (
      .clk        (clk_gated),
      .enable     (epoch_read[k]),
      .test_enable(test_mode),
      .gclk       (epoch_clk[k])
    );

    logic [63:0] data;

    always_ff @(posedge epoch_clk[k]) begin
      data <= epoch_dout[k];
    end

    assign epoch_data[k] = data;
  end

  for (genvar k = 0; k < 2; k++) begin : g_map_data
    clock_gate u_data_gate (
      .clk        (clk_gated),
      .enable     (map_read[k]),
      .test_enable(test_mode),
      .gclk       (map_clk[k])
    );

    logic [47:0] data;

    always_ff @(posedge map_clk[k]) begin
      data <= map_dout[k];
    end

    assign map_data[k] = data;
  end

  part_ctrl #(
    .TAPS(TAPS)
  ) u_ctrl (
    .clk_free    (clk_core),
    .clk         (clk_gated),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .sample_valid(sample_valid),
    .sample_epoch(sample_epoch),
    .sample_gap  (sample_gap),
    .sample_prn  (sample_prn),
    .gate_enable (gate_enable),
    .idle        (idle),
    .armed       (armed),
    .capturing   (capturing),
    .mapping     (mapping),
    .searching   (searching),
    .reporting   (reporting),
    .testing     (testing),
    .replay_start(replay_start),
    .search_start(search_start),
    .report_start(report_start),
    .report_error(report_error),
    .bist_start  (bist_start),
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
    .doppler_step(doppler_step),
    .excl_delay  (excl_delay),
    .excl_doppler(excl_doppler),
    .power_shift (power_shift),
    .fresh       (fresh),
    .fault       (fault)
  );

  capture u_capture (
    .clk         (capture_clk),
    .rst_n       (rst_n),
    .armed       (armed),
    .capturing   (capturing),
    .sample_valid(sample_valid),
    .sample_epoch(sample_epoch),
    .sample_data (sample_data),
    .sample_prn  (sample_prn),
    .sample_freq (sample_freq),
    .map_prn     (map_prn),
    .map_freq    (map_freq),
    .wr_men      (capture_men),
    .wr_addr     (capture_addr),
    .wr_nibble   (capture_nibble),
    .wr_sample   (capture_sample),
    .done        (capture_done)
  );

  replay #(
    .TAPS(TAPS)
  ) u_replay (
    .clk         (correlator_clk),
    .rst_n       (rst_n),
    .clear       (idle),
    .start       (replay_start),
    .freq        ({map_freq, 8'd0}),
    .step        (doppler_step),
    .rd_men      (replay_men),
    .rd_addr     (replay_addr),
    .read_select (read_select),
    .read_word   (read_word),
    .first_read  (first_read),
    .done        (replay_done),
    .code_load   (code_load),
    .code_step   (code_step),
    .wiped_i     (wiped_i),
    .wiped_q     (wiped_q),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_last   (word_last),
    .group_base  (group_base),
    .snapshot_ready  (snapshot_ready)
  );

  // read select by channel: u_epoch0 and u_epoch1 in channel A, u_epoch2 and u_epoch3 in channel B
  read_merge #(
    .COUNT(2)
  ) u_read_a (
    .clk   (read_clk),
    .select(read_select[1:0]),
    .data  (epoch_data[1:0]),
    .word  (read_word[0])
  );

  read_merge #(
    .COUNT(2)
  ) u_read_b (
    .clk   (read_clk),
    .select(read_select[3:2]),
    .data  (epoch_data[3:2]),
    .word  (read_word[1])
  );

  code_gen #(
    .GROUPS(GROUPS)
  ) u_code (
    .clk    (correlator_clk),
    .rst_n  (rst_n),
    .prn    (map_prn),
    .load   (code_load),
    .step   (code_step),
    .history(history)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    tap #(
      .INDEX(i)
    ) u_tap (
      .clk    (correlator_clk),
      .rst_n  (rst_n),
      .test_mode(test_mode),
      .wiped_i(wiped_i[i/4]),
      .wiped_q(wiped_q[i/4]),
      .valid  (word_valid[i/4]),
      .first  (word_first[i/4]),
      .last   (word_last[i/4]),
      .history(history[i/4]),
      .base   (group_base[i/4]),
      .snapshot_i (snapshot_i[i]),
      .snapshot_q (snapshot_q[i])
    );
  end

  power_calc #(
    .TAPS(TAPS)
  ) u_power_calc (
    .clk           (calc_clk),
    .rst_n         (rst_n),
    .clear         (idle),
    .snapshot_ready(snapshot_ready),
    .snapshot_i    (snapshot_i),
    .snapshot_q    (snapshot_q),
    .shift         (power_shift),
    .power_valid   (power_valid),
    .power         (power),
    .active        (calc_active)
  );

  // map side, east of the map memories
  power_rmw #(
    .TAPS(TAPS)
  ) u_power (
    .clk           (rmw_clk),
    .rst_n         (rst_n),
    .clear         (idle),
    .map_start     (replay_start),
    .snapshot_ready(snapshot_ready),
    .power_valid   (power_valid),
    .power         (power),
    .fresh         (fresh),
    .men           (power_men),
    .wen           (power_wen),
    .ren           (power_ren),
    .addr          (power_addr),
    .din           (power_din),
    .din_lane      (power_lane),
    .map_data      (map_data),
    .done          (map_done),
    .active        (rmw_active)
  );

  peak_search u_search (
    .clk         (search_clk),
    .rst_n       (rst_n),
    .clear       (idle),
    .start       (search_start),
    .excl_delay  (excl_delay),
    .excl_doppler(excl_doppler),
    .men         (search_men),
    .addr        (search_addr),
    .map_data    (map_data),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_word (result_word)
  );

  search_result u_result (
    .clk         (search_clk),
    .rst_n       (rst_n),
    .clear       (idle),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_word (result_word),
    .done        (search_done),
    .peak0       (peak0),
    .peak1       (peak1),
    .map_sum     (map_sum)
  );

  report_out u_report (
    .clk      (report_clk),
    .rst_n    (rst_n),
    .clear    (idle),
    .start    (report_start),
    .error    (report_error),
    .peak0    (peak0),
    .peak1    (peak1),
    .rpt_ready(rpt_ready),
    .rpt_valid(rpt_valid),
    .rpt_data (rpt_data),
    .done     (report_done)
  );

  mbist u_mbist (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .clear     (idle),
    .start     (bist_start),
    .fault     (fault),
    .epoch_data(epoch_data),
    .map_data  (map_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_value(bist_value),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // epoch memories
  sram_256x64 u_epoch0 (
    .clk      (clk_gated),
    .men      (capture_men[0] | replay_men[0]),
    .wen      (capture_men[0]),
    .ren      (replay_men[0]),
    .addr     (capture_addr | replay_addr),
    .din      ({16{capture_sample}}),
    .nibble   (capture_nibble),
    .dout     (epoch_dout[0]),
    .bist_en  (bist_en[0]),
    .bist_men (bist_men[0]),
    .bist_wen (bist_wen[0]),
    .bist_ren (bist_ren[0]),
    .bist_addr(bist_addr[0]),
    .bist_din ({64{bist_value[0]}}),
    .bist_bm  ({64{1'b1}})
  );

  sram_256x64 u_epoch1 (
    .clk      (clk_gated),
    .men      (capture_men[1] | replay_men[1]),
    .wen      (capture_men[1]),
    .ren      (replay_men[1]),
    .addr     (capture_addr | replay_addr),
    .din      ({16{capture_sample}}),
    .nibble   (capture_nibble),
    .dout     (epoch_dout[1]),
    .bist_en  (bist_en[1]),
    .bist_men (bist_men[1]),
    .bist_wen (bist_wen[1]),
    .bist_ren (bist_ren[1]),
    .bist_addr(bist_addr[1]),
    .bist_din ({64{bist_value[1]}}),
    .bist_bm  ({64{1'b1}})
  );

  sram_256x64 u_epoch2 (
    .clk      (clk_gated),
    .men      (capture_men[2] | replay_men[2]),
    .wen      (capture_men[2]),
    .ren      (replay_men[2]),
    .addr     (capture_addr | replay_addr),
    .din      ({16{capture_sample}}),
    .nibble   (capture_nibble),
    .dout     (epoch_dout[2]),
    .bist_en  (bist_en[2]),
    .bist_men (bist_men[2]),
    .bist_wen (bist_wen[2]),
    .bist_ren (bist_ren[2]),
    .bist_addr(bist_addr[2]),
    .bist_din ({64{bist_value[2]}}),
    .bist_bm  ({64{1'b1}})
  );

  sram_256x64 u_epoch3 (
    .clk      (clk_gated),
    .men      (capture_men[3] | replay_men[3]),
    .wen      (capture_men[3]),
    .ren      (replay_men[3]),
    .addr     (capture_addr | replay_addr),
    .din      ({16{capture_sample}}),
    .nibble   (capture_nibble),
    .dout     (epoch_dout[3]),
    .bist_en  (bist_en[3]),
    .bist_men (bist_men[3]),
    .bist_wen (bist_wen[3]),
    .bist_ren (bist_ren[3]),
    .bist_addr(bist_addr[3]),
    .bist_din ({64{bist_value[3]}}),
    .bist_bm  ({64{1'b1}})
  );

  // map memories
  sram_256x48 u_map0 (
    .clk      (clk_gated),
    .men      (power_men[0] | search_men[0]),
    .wen      (power_wen),
    .ren      (power_ren | search_men[0]),
    .addr     (power_addr | search_addr),
    .din      (power_din),
    .lane     (power_lane),
    .dout     (map_dout[0]),
    .bist_en  (bist_en[4]),
    .bist_men (bist_men[4]),
    .bist_wen (bist_wen[4]),
    .bist_ren (bist_ren[4]),
    .bist_addr(bist_addr[4]),
    .bist_din ({48{bist_value[4]}}),
    .bist_bm  ({48{1'b1}})
  );

  sram_256x48 u_map1 (
    .clk      (clk_gated),
    .men      (power_men[1] | search_men[1]),
    .wen      (power_wen),
    .ren      (power_ren | search_men[1]),
    .addr     (power_addr | search_addr),
    .din      (power_din),
    .lane     (power_lane),
    .dout     (map_dout[1]),
    .bist_en  (bist_en[5]),
    .bist_men (bist_men[5]),
    .bist_wen (bist_wen[5]),
    .bist_ren (bist_ren[5]),
    .bist_addr(bist_addr[5]),
    .bist_din ({48{bist_value[5]}}),
    .bist_bm  ({48{1'b1}})
  );

endmodule
