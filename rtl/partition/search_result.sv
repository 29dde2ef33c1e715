module search_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        result_valid,
  input  logic [1:0]  result_index,
  input  logic [31:0] result_word,
  output logic        done,
  output logic [31:0] peak0,
  output logic [31:0] peak1,
  output logic [31:0] map_sum
);

  // a sequence once started is taken whole, and only its end waits for clear low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak0   <= 32'd0;
      peak1   <= 32'd0;
      map_sum <= 32'd0;
      done    <= 1'b0;
    end else begin
      done <= result_valid & (result_index == 2'd2) & ~clear;
      if (result_valid) begin
        case (result_index)
          2'd0:    peak0 <= result_word;
          2'd1:    peak1 <= result_word;
          default: map_sum <= result_word;
        endcase
      end
    end
  end

endmodule
