module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];

  // planted faults, present from +sram_fault_ns on: bit 0 of the word at +sram64_stuck stuck at 1, and a
  // write that raises bit 0 of the aggressor word (+sram64_coupling, high byte) setting bit 0 of the victim
  // word (low byte)
  real    fault_ns = 0.0;
  integer stuck = -1;
  integer coupling = -1;

  initial begin
    void'($value$plusargs("sram_fault_ns=%f", fault_ns));
    void'($value$plusargs("sram64_stuck=%h", stuck));
    void'($value$plusargs("sram64_coupling=%h", coupling));
  end

  // port select
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // a read with a write returns the written word
  always @(posedge clock) begin
    reg        faulty;
    reg [63:0] word;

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
      A_DOUT <= word | {63'd0, faulty && stuck == address};
    end
  end

  // A memory enable comes only with a read or a write enable, on the port that A_BIST_EN selects. The clock
  // gates of the read-data banks open in the cycle after each enable, so an idle enable costs power unseen.
  always @(posedge clock) begin
    if (sram_watch::armed && enable === 1'b1 && read === 1'b0 && write === 1'b0) begin
      $error("memory enable with neither a read nor a write enable at %0.1f ns", $realtime);
    end
  end

  // March C- reads and writes every word five times for each of its two backgrounds, and its last element
  // (up r0) ends at word 0xFF. A memory test that made all 2560 writes and whose port then reached that word ran
  // to its end and must have made 2560 reads. One that an abort or a reset ended sooner is not judged. The
  // address is taken in every cycle of the test, enabled or not, so that a skipped last read is still caught.
  integer   bist_reads = 0;
  integer   bist_writes = 0;
  reg [7:0] bist_address = 8'd0;
  reg       bist_active = 1'b0;

  always @(posedge clock) begin
    if (A_BIST_EN === 1'b1) begin
      if (!bist_active) begin
        bist_reads = 0;
        bist_writes = 0;
      end
      if (A_BIST_MEN && A_BIST_WEN) bist_writes = bist_writes + 1;
      if (A_BIST_MEN && A_BIST_REN) bist_reads = bist_reads + 1;
      bist_address = A_BIST_ADDR;
    end else if (bist_active && bist_writes == 2560 && bist_address == 8'hFF && bist_reads != 2560) begin
      $error("memory test of %m made %0d reads with its 2560 writes, not the 2560 of March C-", bist_reads);
    end
    bist_active = (A_BIST_EN === 1'b1);
  end

endmodule
