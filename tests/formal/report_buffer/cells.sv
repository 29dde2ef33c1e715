module sg13g2_and2_1 (output X, input A, input B);
  assign X = A & B;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg open_q;
  always @* if (!CLK) open_q = GATE | SCE;
  assign GCLK = CLK & open_q;
endmodule
