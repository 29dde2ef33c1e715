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

  logic       gated_clk;
  logic       input_valid;
  logic       input_gap;
  logic [3:0] input_data;
  logic [7:0] input_epoch;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (cancelling || in_valid || in_gap || input_valid || input_gap || |stage_valid || |stage_gap),
    .test_enable(test_mode),
    .gclk       (gated_clk)
  );

  // The tables are built in two registered steps from the active state, and
  // samples wait as long at the input, so a sample that leaves scu in the
  // cycle of a commit still meets the state it was made with.
  logic [3:0][4:0]  target_index;
  logic [3:0]       target_valid;
  logic [3:0][7:0]  channel_match;
  logic [3:0][7:0]  channel_first;
  logic [7:0][23:0] frequency_held;
  logic [3:0][5:0]  target_held;
  logic [3:0][7:0]  match;
  logic [3:0][23:0] match_frequency;
  logic [3:0][5:0]  match_prn;

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      target_index[partition] = 5'(target[partition] - 6'd1);
      target_valid[partition] = target[partition] != 6'd0 && target[partition] <= 6'd32;
    end
  end

  // The lowest numbered matching channel gives the frequency. It is marked one-hot in the first step, so that
  // the second is an AND-OR of the held frequencies with no priority chain in front of it.
  logic [3:0][7:0]  matching;
  logic [3:0][7:0]  first;
  logic [3:0][23:0] first_frequency;

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      for (int channel = 0; channel < 8; channel++) begin
        matching[partition][channel] = channel_enable[channel] && target_valid[partition]
                                       && channel_prn[channel] == target_index[partition];
      end
      for (int channel = 0; channel < 8; channel++) begin
        first[partition][channel] = matching[partition][channel]
                                    && (matching[partition] & ((8'd1 << channel) - 8'd1)) == 8'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    frequency_held <= channel_frequency;
    target_held    <= target;
    channel_match  <= matching;
    channel_first  <= first;
  end

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      first_frequency[partition] = '0;
      for (int channel = 0; channel < 8; channel++) begin
        first_frequency[partition] = first_frequency[partition]
                                     | ({24{channel_first[partition][channel]}} & frequency_held[channel]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    match           <= channel_match;
    match_prn       <= target_held;
    match_frequency <= first_frequency;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_gap   <= 1'b0;
      input_epoch <= '0;
    end else begin
      input_valid <= in_valid;
      input_gap   <= in_gap;
      input_epoch <= in_epoch;
    end
  end

  always_ff @(posedge gated_clk) begin
    input_data <= in_data;
  end

  // stage p carries the fields of partitions p to 3, entry 0 being partition p
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    logic                   valid;
    logic                   gap;
    logic [3:0]             data;
    logic [3-stage:0]       epoch;
    logic [3-stage:0][5:0]  prn;
    logic [3-stage:0][23:0] frequency;

    if (stage == 0) begin : g_first
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          gap   <= 1'b0;
          epoch <= '0;
        end else begin
          valid <= input_valid;
          gap   <= input_gap;
          for (int partition = 0; partition < 4; partition++) begin
            epoch[partition] <= input_valid && |(input_epoch & match[partition]);
          end
        end
      end

      always_ff @(posedge gated_clk) begin
        data      <= input_data;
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
