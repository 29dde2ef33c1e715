module res_pipe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             cancelling,
  input  logic             in_valid,
  input  logic [3:0]       in_data,
  input  logic [7:0]       in_epoch,
  input  logic             in_gap,

  input  logic [7:0]       channel_enable,
  input  logic [7:0][4:0]  channel_prn,
  input  logic [7:0][23:0] channel_frequency,
  input  logic [3:0][5:0]  target,

  output logic [3:0]       stage_valid,
  output logic [3:0][3:0]  stage_data,
  output logic [3:0]       stage_gap,
  output logic [3:0]       stage_epoch,
  output logic [3:0][5:0]  stage_prn,
  output logic [3:0][23:0] stage_frequency
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (cancelling || in_valid || in_gap || |stage_valid || |stage_gap),
    .test_enable(test_mode),
    .gclk       (gated_clk)
  );

  // Channel matches are registered from the active state, so a sample that
  // leaves scu in the cycle of a commit still meets the state it was made with.
  logic [3:0][7:0]  match;
  logic [3:0][23:0] match_frequency;
  logic [3:0][5:0]  match_prn;

  always_ff @(posedge gated_clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      match_prn[partition] <= target[partition];
      match_frequency[partition] <= '0;
      for (int channel = 7; channel >= 0; channel--) begin
        match[partition][channel] <= channel_enable[channel] && {1'b0, channel_prn[channel]} + 6'd1 == target[partition];
        if (channel_enable[channel] && {1'b0, channel_prn[channel]} + 6'd1 == target[partition]) begin
          match_frequency[partition] <= channel_frequency[channel];
        end
      end
    end
  end

  // stage p carries the fields of partitions p to 3, entry 0 being partition p
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    logic                  valid;
    logic                  gap;
    logic [3:0]            data;
    logic [3-stage:0]      epoch;
    logic [3-stage:0][5:0] prn;
    logic [3-stage:0][23:0] frequency;

    if (stage == 0) begin : g_first
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          gap   <= 1'b0;
          epoch <= '0;
        end else begin
          valid <= in_valid;
          gap   <= in_gap;
          for (int partition = 0; partition < 4; partition++) begin
            epoch[partition] <= in_valid && |(in_epoch & match[partition]);
          end
        end
      end

      always_ff @(posedge gated_clk) begin
        data      <= in_data;
        prn       <= match_prn;
        frequency <= match_frequency;
      end
    end else begin : g_next
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          gap   <= 1'b0;
          epoch <= '0;
        end else begin
          valid <= g_stage[stage - 1].valid;
          gap   <= g_stage[stage - 1].gap;
          epoch <= g_stage[stage - 1].epoch[4 - stage:1];
        end
      end

      always_ff @(posedge gated_clk) begin
        data      <= g_stage[stage - 1].data;
        prn       <= g_stage[stage - 1].prn[4 - stage:1];
        frequency <= g_stage[stage - 1].frequency[4 - stage:1];
      end
    end

    assign stage_valid[stage]     = valid;
    assign stage_gap[stage]       = gap;
    assign stage_data[stage]      = data;
    assign stage_epoch[stage]     = epoch[0];
    assign stage_prn[stage]       = prn[0];
    assign stage_frequency[stage] = frequency[0];
  end

endmodule
