module code_gen #(
  parameter int GROUPS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [5:0]             prn,
  input  logic                   load,
  input  logic                   step,
  output logic [GROUPS-1:0][6:0] history
);

  // generator state at chip 1018, five steps before the all-ones state of chip 0
  localparam logic [9:0] G1_CHIP_1018 = 10'h01F;
  localparam logic [9:0] G2_CHIP_1018 = 10'h0DF;

  // G2 output stages of PRN 1 to 32, counted from 0
  localparam logic [7:0] G2_TAPS [32] = '{
    8'h15, 8'h26, 8'h37, 8'h48, 8'h08, 8'h19, 8'h07, 8'h18,
    8'h29, 8'h12, 8'h23, 8'h45, 8'h56, 8'h67, 8'h78, 8'h89,
    8'h03, 8'h14, 8'h25, 8'h36, 8'h47, 8'h58, 8'h02, 8'h35,
    8'h46, 8'h57, 8'h68, 8'h79, 8'h05, 8'h16, 8'h27, 8'h38
  };

  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [15:0] g2_stages;
  logic [3:0]  tap_a;
  logic [3:0]  tap_b;
  logic [2:0]  prime_q;
  logic        advance;
  logic        chip;

  assign advance   = step | (prime_q != 3'd0);
  assign g2_stages = {6'd0, g2};
  assign chip      = g1[9] ^ g2_stages[tap_a] ^ g2_stages[tap_b];

  // priming fills the history with chips 1018 to 1022, 0 and 1 for word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_q <= 3'd0;
    end else if (load) begin
      prime_q <= 3'd7;
    end else if (prime_q != 3'd0) begin
      prime_q <= prime_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      g1             <= G1_CHIP_1018;
      g2             <= G2_CHIP_1018;
      {tap_a, tap_b} <= G2_TAPS[5'(prn - 6'd1)];
    end else if (advance) begin
      g1 <= {g1[8:0], g1[2] ^ g1[9]};
      g2 <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end
  end

  // one history copy per group of four taps
  for (genvar group = 0; group < GROUPS; group++) begin : g_history
    always_ff @(posedge clk) begin
      if (advance & ~load) begin
        history[group] <= {history[group][5:0], chip};
      end
    end
  end

endmodule
