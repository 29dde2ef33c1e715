module code_jump (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [9:0] chip,
  output logic       busy,
  output logic       last_step,
  output logic       done,
  output logic [9:0] g1,
  output logic [9:0] g2
);

  // stage k in bit k - 1
  localparam logic [9:0] G1_TAPS = 10'b10_0000_0100;
  localparam logic [9:0] G2_TAPS = 10'b11_1010_0110;

  // column j of power p is where a lone one in bit j lands after 2^p steps
  function automatic logic [999:0] jump_table(logic [9:0] taps);
    logic [999:0] columns;
    logic [9:0]   state;
    columns = '0;
    for (int power = 0; power < 10; power++) begin
      for (int column = 0; column < 10; column++) begin
        state = 10'd1 << column;
        for (int count = 0; count < (1 << power); count++) begin
          state = {state[8:0], ^(state & taps)};
        end
        columns[(power * 10 + column) * 10 +: 10] = state;
      end
    end
    return columns;
  endfunction

  localparam logic [999:0] G1_JUMPS = jump_table(G1_TAPS);
  localparam logic [999:0] G2_JUMPS = jump_table(G2_TAPS);

  function automatic logic [9:0] jump(logic [999:0] columns, int power, logic [9:0] state);
    logic [9:0] result;
    result = '0;
    for (int column = 0; column < 10; column++) begin
      if (state[column]) begin
        result ^= columns[(power * 10 + column) * 10 +: 10];
      end
    end
    return result;
  endfunction

  logic [3:0] step;
  logic [9:0] remaining;
  logic [9:0] g1_jumped;
  logic [9:0] g2_jumped;

  always_comb begin
    g1_jumped = g1;
    g2_jumped = g2;
    for (int power = 0; power < 10; power++) begin
      if (step == 4'(power)) begin
        g1_jumped = jump(G1_JUMPS, power, g1);
        g2_jumped = jump(G2_JUMPS, power, g2);
      end
    end
  end

  assign last_step = busy && step == 4'd9;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= last_step;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 4'd9;
        step <= step + 4'd1;
      end
    end
  end

  // one power-of-two step a cycle from the all-ones state of chip 0
  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= chip;
      g1        <= '1;
      g2        <= '1;
    end else if (busy) begin
      remaining <= remaining >> 1;
      if (remaining[0]) begin
        g1 <= g1_jumped;
        g2 <= g2_jumped;
      end
    end
  end

endmodule
