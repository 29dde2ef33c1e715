module pipelined_multiplier #(
  parameter int WIDTH = 20
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     a,
  input  logic [WIDTH-1:0]     b,
  output logic [2*WIDTH-1:0]   product
);

  localparam int SLICE = WIDTH / 4;

  logic [3:0][WIDTH+SLICE-1:0] partial;
  logic [1:0][WIDTH+2*SLICE-1:0] pair;

  // four slices of b
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= (WIDTH+SLICE)'(a) * (WIDTH+SLICE)'(b[k*SLICE +: SLICE]);
    end
  end

  // pairs of slices
  always_ff @(posedge clk) begin
    pair[0] <= (WIDTH+2*SLICE)'(partial[0]) + ((WIDTH+2*SLICE)'(partial[1]) << SLICE);
    pair[1] <= (WIDTH+2*SLICE)'(partial[2]) + ((WIDTH+2*SLICE)'(partial[3]) << SLICE);
  end

  always_ff @(posedge clk) begin
    product <= (2*WIDTH)'(pair[0]) + ((2*WIDTH)'(pair[1]) << (2*SLICE));
  end

endmodule
