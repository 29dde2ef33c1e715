module trk_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             trk_valid,
  input  logic [63:0]      trk_data,
  output logic             trk_ready,

  input  logic             epoch_strobe,
  input  logic             strobe_seen,
  input  logic             commit_pending,
  input  logic             commit,
  input  logic             gap,
  output logic             busy,

  output logic [7:0]       shadow_enable,
  output logic [7:0][4:0]  shadow_prn,
  output logic [7:0][7:0]  shadow_amplitude,
  output logic [7:0][23:0] shadow_frequency,
  output logic [7:0][7:0]  shadow_phase,
  output logic [7:0][3:0]  shadow_subchip,
  output logic [7:0][9:0]  shadow_g1,
  output logic [7:0][9:0]  shadow_g2,
  output logic [7:0][2:0]  shadow_order
);

  logic jump_busy;
  logic jump_last_step;
  logic jump_done;
  logic gated_clk;
  logic accept;
  logic accepted;

  assign accept = trk_valid && trk_ready;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (trk_valid || epoch_strobe || strobe_seen || commit_pending || accepted || jump_busy || jump_done || !trk_ready),
    .test_enable(test_mode),
    .gclk       (gated_clk)
  );

  // port register, written into the shadow state a cycle later
  logic [63:0] update;
  logic [2:0]  channel;
  logic [13:0] code_phase;
  logic [9:0]  chip;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_ready <= 1'b0;
      accepted  <= 1'b0;
    end else begin
      trk_ready <= !(accept || accepted || epoch_strobe || strobe_seen || (jump_busy && !jump_last_step) || (commit_pending && !commit && !gap));
      accepted  <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    update <= trk_data;
  end

  assign channel = update[63:61];
  assign code_phase = update[46:33];

  // 16368 and above fold back by one code period
  assign chip = code_phase[13:4] == 10'h3FF ? 10'd0 : code_phase[13:4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable    <= '0;
      shadow_amplitude <= '0;
    end else if (accepted) begin
      shadow_enable[channel]    <= update[60];
      shadow_amplitude[channel] <= update[54:47];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accepted) begin
      shadow_prn[channel]       <= update[59:55];
      shadow_frequency[channel] <= update[32:9];
      shadow_phase[channel]     <= update[8:1];
      shadow_subchip[channel]   <= code_phase[3:0];
    end
  end

  // code generator state of the new code phase
  logic [2:0] jump_channel;
  logic [9:0] jump_g1;
  logic [9:0] jump_g2;

  code_jump u_code_jump (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (accepted),
    .chip     (chip),
    .busy     (jump_busy),
    .last_step(jump_last_step),
    .done     (jump_done),
    .g1       (jump_g1),
    .g2       (jump_g2)
  );

  always_ff @(posedge gated_clk) begin
    if (accepted) begin
      jump_channel <= channel;
    end
    if (jump_done) begin
      shadow_g1[jump_channel] <= jump_g1;
      shadow_g2[jump_channel] <= jump_g2;
    end
  end

  assign busy = accepted || jump_busy || jump_done;

  channel_sort u_channel_sort (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .enable   (shadow_enable),
    .amplitude(shadow_amplitude),
    .order    (shadow_order)
  );

endmodule
