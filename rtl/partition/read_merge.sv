module read_merge #(
  parameter int COUNT = 1
) (
  input  logic                   clk,
  input  logic [COUNT-1:0]       select,
  input  logic [COUNT-1:0][63:0] data,
  output logic [63:0]            word
);

  logic [63:0] merged;

  // selects are one-hot or zero, so an unselected stage passes zeros
  always_comb begin
    merged = 64'd0;
    for (int k = 0; k < COUNT; k++) begin
      merged = merged | (data[k] & {64{select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    word <= merged;
  end

endmodule
