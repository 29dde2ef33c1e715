module sram_256x48 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  input  logic [1:0]  lane,
  output logic [47:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din,
  input  logic [47:0] bist_bm
);

  // a write carries one 16-bit lane of the word, which is repeated and masked here, beside the macro's pins, so
  // that 18 lines instead of 96 leave power_rmw through the mouth of the map SRAMs' channel
  logic [47:0] word;
  logic [47:0] bm;

  assign word = {3{din}};
  assign bm   = {{16{lane == 2'd2}}, {16{lane == 2'd1}}, {16{lane == 2'd0}}};

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (word),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (bm),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (bist_bm)
  );

endmodule
