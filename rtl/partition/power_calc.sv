module power_calc #(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  snapshot_ready,
  input  logic [TAPS-1:0][19:0] snapshot_i,
  input  logic [TAPS-1:0][19:0] snapshot_q,
  input  logic [5:0]            shift,
  output logic                  power_valid,
  output logic [15:0]           power,
  output logic                  active
);

  logic        feeding;
  logic [4:0]  tap_index;
  logic [1:0]  phase;

  logic        valid_a;
  logic        is_q_a;
  logic [19:0] operand_a;
  logic [31:0][19:0] padded_i;
  logic [31:0][19:0] padded_q;
  logic        valid_b;
  logic        is_q_b;
  logic [19:0] magnitude_b;
  logic [19:0] multiplier_b;
  logic [2:0]  valid_m;
  logic [2:0]  is_q_m;
  logic [39:0] product;
  logic [39:0] square_i;
  logic [40:0] energy;
  logic [5:0]  energy_shift;
  logic        energy_valid;
  logic [40:0] shifted;

  // work in flight, for the unit's clock gate
  assign active = feeding | valid_a | valid_b | (valid_m != 3'd0) | energy_valid | power_valid;

  // one feed run per tap snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding   <= 1'b0;
      tap_index <= 5'd0;
      phase     <= 2'd0;
    end else if (clear) begin
      feeding <= 1'b0;
    end else if (snapshot_ready) begin
      feeding   <= 1'b1;
      tap_index <= 5'd0;
      phase     <= 2'd0;
    end else if (feeding) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        tap_index <= tap_index + 5'd1;
        feeding   <= tap_index != 5'(TAPS - 1);
      end
    end
  end

  // one tap every four cycles, I then Q through the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a      <= 1'b0;
      valid_b      <= 1'b0;
      valid_m      <= 3'd0;
      energy_valid <= 1'b0;
      power_valid  <= 1'b0;
    end else begin
      valid_a      <= feeding & ~clear & ~phase[1];
      valid_b      <= valid_a & ~clear;
      valid_m      <= {valid_m[1:0], valid_b & ~clear};
      energy_valid <= valid_m[2] & is_q_m[2] & ~clear;
      power_valid  <= energy_valid;
    end
  end

  assign padded_i = {{(32 - TAPS){20'd0}}, snapshot_i};
  assign padded_q = {{(32 - TAPS){20'd0}}, snapshot_q};

  always_ff @(posedge clk) begin
    is_q_a       <= phase[0];
    operand_a    <= phase[0] ? padded_q[tap_index] : padded_i[tap_index];
    is_q_b       <= is_q_a;
    magnitude_b  <= operand_a[19] ? 20'(-operand_a) : operand_a;
    multiplier_b <= operand_a[19] ? 20'(-operand_a) : operand_a;
    is_q_m       <= {is_q_m[1:0], is_q_b};
    if (valid_m[2] & ~is_q_m[2]) begin
      square_i <= product;
    end
    if (valid_m[2] & is_q_m[2]) begin
      energy       <= 41'(square_i) + 41'(product);
      energy_shift <= shift;
    end
  end

  // The squarer takes its two operands from two registers of the same value, each of which drives half the
  // partial products; one register drove all of them through a deep buffer tree.
  pipelined_multiplier #(
    .WIDTH(20)
  ) u_square (
    .clk    (clk),
    .a      (magnitude_b),
    .b      (multiplier_b),
    .product(product)
  );

  // Scale and saturate, registered here so that one 16-bit result goes south to the map memories. SHIFT is the
  // copy taken at arming, which lies in part_ctrl; it is taken again beside the shifter with each energy, so
  // that its long wire ends at six flops and not at every stage of the shifter.
  assign shifted = energy >> energy_shift;

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      power <= (shifted[40:16] != 25'd0) ? 16'hFFFF : shifted[15:0];
    end
  end

endmodule
