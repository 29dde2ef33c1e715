module report_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        error,
  input  logic [31:0] peak0,
  input  logic [31:0] peak1,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  output logic        done
);

  localparam logic [31:0] ERROR_WORD = 32'h1000_0000;

  logic       ready_q;
  logic [1:0] pending;
  logic       error_q;
  logic       send;
  logic [31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rpt_ready;
    end
  end

  // rank 0 first, then rank 1, each held until the credit allows it
  assign send = ready_q & (pending != 2'd0);

  always_comb begin
    if (error_q) begin
      word = ERROR_WORD;
    end else if (pending == 2'd2) begin
      word = peak0;
    end else begin
      word = peak1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 2'd0;
      error_q   <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_data  <= 32'd0;
      done      <= 1'b0;
    end else begin
      rpt_valid <= send & ~clear;
      rpt_data  <= (send & ~clear) ? word : 32'd0;
      done      <= send & ~clear & (pending == 2'd1);
      if (clear) begin
        pending <= 2'd0;
      end else if (start) begin
        pending <= error ? 2'd1 : 2'd2;
        error_q <= error;
      end else if (send) begin
        pending <= pending - 2'd1;
      end
    end
  end

endmodule
