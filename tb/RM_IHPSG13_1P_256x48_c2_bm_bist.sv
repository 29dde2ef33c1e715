module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output reg  [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  reg [47:0] memory [0:255];

  // planted faults, present from +sram_fault_ns on: bit 0 of the word at +sram48_stuck stuck at 1, and a
  // write that raises bit 0 of the aggressor word (+sram48_coupling, high byte) setting bit 0 of the victim
  // word (low byte)
  real    fault_ns = 0.0;
  integer stuck = -1;
  integer coupling = -1;

  initial begin
    void'($value$plusargs("sram_fault_ns=%f", fault_ns));
    void'($value$plusargs("sram48_stuck=%h", stuck));
    void'($value$plusargs("sram48_coupling=%h", coupling));
  end

  // port select
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // a read with a write returns the written word
  always @(posedge clock) begin
    reg        faulty;
    reg [47:0] word;

    faulty = $realtime >= fault_ns;
    word = memory[address];
    if (enable && write) begin
      word = (word & ~mask) | (data & mask);
      memory[address] <= word;
      if (faulty && coupling >= 0 && coupling[15:8] == address && coupling[7:0] != address
          && !memory[address][0] && word[0]) begin
        memory[coupling[7:0]][0] <= 1'b1;
      end
    end
    if (enable && read) begin
      A_DOUT <= word | {47'd0, faulty && stuck == address};
    end
  end

endmodule
