module capture_pack (
  input  logic        clk,
  input  logic        shift,
  input  logic [3:0]  sample,
  output logic [63:0] word
);

  always_ff @(posedge clk) begin
    if (shift) begin
      word <= {sample, word[63:4]};
    end
  end

endmodule
