module search_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        result_valid,
  input  logic        result_last,
  input  logic [31:0] result_word,
  output logic        done,
  output logic [31:0] peak0,
  output logic [31:0] peak1,
  output logic [31:0] map_sum
);

  logic [1:0][31:0] staged;

  // the first two words wait here, so that all three registers change together with the last
  always_ff @(posedge clk) begin
    if (result_valid & ~result_last) begin
      staged <= {result_word, staged[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak0   <= 32'd0;
      peak1   <= 32'd0;
      map_sum <= 32'd0;
      done    <= 1'b0;
    end else begin
      done <= result_valid & result_last & ~clear;
      if (result_valid & result_last & ~clear) begin
        peak0   <= staged[0];
        peak1   <= staged[1];
        map_sum <= result_word;
      end
    end
  end

endmodule
