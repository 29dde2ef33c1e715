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

  logic [9:0] g1;
  logic [9:0] g2;
  logic [15:0] g2_stages;
  logic [3:0] tap_a;
  logic [3:0] tap_b;
  logic [2:0] prime_q;
  logic       advance;
  logic       chip;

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
      {tap_a, tap_b} <= select_taps(prn);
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

  // G2 output stages of each PRN, counted from 0
  function automatic logic [7:0] select_taps(input logic [5:0] number);
    case (number)
      6'd1:       select_taps = {4'd1, 4'd5};
      6'd2:       select_taps = {4'd2, 4'd6};
      6'd3:       select_taps = {4'd3, 4'd7};
      6'd4:       select_taps = {4'd4, 4'd8};
      6'd5:       select_taps = {4'd0, 4'd8};
      6'd6:       select_taps = {4'd1, 4'd9};
      6'd7:       select_taps = {4'd0, 4'd7};
      6'd8:       select_taps = {4'd1, 4'd8};
      6'd9:       select_taps = {4'd2, 4'd9};
      6'd10:      select_taps = {4'd1, 4'd2};
      6'd11:      select_taps = {4'd2, 4'd3};
      6'd12:      select_taps = {4'd4, 4'd5};
      6'd13:      select_taps = {4'd5, 4'd6};
      6'd14:      select_taps = {4'd6, 4'd7};
      6'd15:      select_taps = {4'd7, 4'd8};
      6'd16:      select_taps = {4'd8, 4'd9};
      6'd17:      select_taps = {4'd0, 4'd3};
      6'd18:      select_taps = {4'd1, 4'd4};
      6'd19:      select_taps = {4'd2, 4'd5};
      6'd20:      select_taps = {4'd3, 4'd6};
      6'd21:      select_taps = {4'd4, 4'd7};
      6'd22:      select_taps = {4'd5, 4'd8};
      6'd23:      select_taps = {4'd0, 4'd2};
      6'd24:      select_taps = {4'd3, 4'd5};
      6'd25:      select_taps = {4'd4, 4'd6};
      6'd26:      select_taps = {4'd5, 4'd7};
      6'd27:      select_taps = {4'd6, 4'd8};
      6'd28:      select_taps = {4'd7, 4'd9};
      6'd29:      select_taps = {4'd0, 4'd5};
      6'd30:      select_taps = {4'd1, 4'd6};
      6'd31:      select_taps = {4'd2, 4'd7};
      6'd32:      select_taps = {4'd3, 4'd8};
      default: select_taps = 8'd0;
    endcase
  endfunction

endmodule
