module mbist_group #(
  parameter int WIDTH = 64,
  parameter int COUNT = 2,
  parameter int FIRST = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        active,
  input  logic                        do_read,
  input  logic                        do_write,
  input  logic [7:0]                  address,
  input  logic                        value,
  input  logic [2:0]                  fault,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic                        bist_en,
  output logic                        bist_men,
  output logic                        bist_wen,
  output logic                        bist_ren,
  output logic [7:0]                  bist_addr,
  output logic                        bist_value,
  output logic [COUNT-1:0]            fail
);

  logic [1:0] read_p;
  logic [1:0] expect_p;

  // port registers beside the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 8'd0;
      bist_value <= 1'b0;
      read_p     <= 2'd0;
      expect_p   <= 2'd0;
    end else begin
      bist_en    <= active;
      bist_men   <= do_read | do_write;
      bist_wen   <= do_write;
      bist_ren   <= do_read;
      bist_addr  <= address;
      bist_value <= value;
      read_p     <= {read_p[0], bist_ren};
      expect_p   <= {expect_p[0], bist_value};
    end
  end

  // compare the read word two cycles after its read
  for (genvar k = 0; k < COUNT; k++) begin : g_compare
    logic [WIDTH-1:0] expected;

    assign expected = {{(WIDTH-1){expect_p[1]}}, expect_p[1] ^ (fault == 3'(FIRST + k + 1))};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[k] <= 1'b0;
      end else if (start) begin
        fail[k] <= 1'b0;
      end else if (read_p[1] & (data[k] != expected)) begin
        fail[k] <= 1'b1;
      end
    end
  end

endmodule
