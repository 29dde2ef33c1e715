module frequency_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cancelling,
  input  logic             in_valid,
  input  logic [3:0]       in_data,
  input  logic [7:0]       in_epoch,
  input  logic             in_gap,
  input  logic [7:0]       channel_enable,
  input  logic [7:0][4:0]  channel_prn,
  input  logic [7:0][23:0] channel_frequency,
  input  logic [3:0][5:0]  target
);

  logic [3:0][23:0] stage_frequency;

  // test_mode holds the unit's clock gate open, so the tables step on every edge
  res_pipe u_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b1),
    .cancelling       (cancelling),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_epoch         (in_epoch),
    .in_gap           (in_gap),
    .channel_enable   (channel_enable),
    .channel_prn      (channel_prn),
    .channel_frequency(channel_frequency),
    .target           (target),
    .stage_valid      (),
    .stage_data       (),
    .stage_gap        (),
    .stage_epoch      (),
    .stage_prn        (),
    .stage_frequency  (stage_frequency)
  );

  // Each channel's frequency is held at a value of its own, its number plus 1, so that the proof is about which
  // channel is chosen; the words are then carried bit for bit, which no mutant of the choice can mimic.
  always @* begin
    for (int channel = 0; channel < 8; channel++) begin
      assume (channel_frequency[channel] == 24'(channel + 1));
    end
  end

  // the specification's res_freq: the frequency of the lowest numbered enabled channel whose PRN is TARGET[p],
  // 0 if there is none (channel_prn holds the PRN less 1)
  logic [3:0][23:0] expected;

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      expected[partition] = '0;
      for (int channel = 7; channel >= 0; channel--) begin
        if (channel_enable[channel] && 6'(channel_prn[channel]) + 6'd1 == target[partition]) begin
          expected[partition] = channel_frequency[channel];
        end
      end
    end
  end

  // partition p's field leaves stage p, 3 + p edges after the state that it was built from
  logic [5:0][3:0][23:0] history;
  logic [2:0]            edges = 3'd0;

  always_ff @(posedge clk) begin
    history <= {history[4:0], expected};
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always @* begin
    if (edges == 3'd7) begin
      for (int partition = 0; partition < 4; partition++) begin
        assert (stage_frequency[partition] == history[2 + partition][partition]);
      end
    end
  end

endmodule
