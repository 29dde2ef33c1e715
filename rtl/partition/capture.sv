module capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             armed,
  input  logic             capturing,
  input  logic             sample_valid,
  input  logic             sample_epoch,
  input  logic [3:0]       sample_data,
  input  logic [5:0]       sample_prn,
  input  logic [23:0]      sample_freq,
  output logic [5:0]       map_prn,
  output logic [23:0]      map_freq,
  output logic [3:0]       wr_men,
  output logic [7:0]       wr_addr,
  output logic [3:0]       wr_nibble,
  output logic [3:0]       wr_sample,
  output logic             done
);

  logic        begin_capture;
  logic        take;
  logic [13:0] count;
  logic [13:0] index;

  assign begin_capture = armed & sample_valid & sample_epoch;
  assign take          = begin_capture | (capturing & sample_valid);
  assign index         = begin_capture ? 14'd0 : count;

  // each sample is written into its own nibble of the word under the bit mask, so that only the sample and
  // its nibble index travel to the memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= 14'd0;
      wr_men    <= 4'd0;
      wr_addr   <= 8'd0;
      wr_nibble <= 4'd0;
      done      <= 1'b0;
    end else begin
      wr_men    <= 4'd0;
      wr_addr   <= 8'd0;
      wr_nibble <= 4'd0;
      done      <= 1'b0;
      if (take) begin
        count     <= index + 14'd1;
        wr_men    <= 4'd1 << index[13:12];
        wr_addr   <= index[11:4];
        wr_nibble <= index[3:0];
        done      <= index == 14'h3FEF;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_sample <= sample_data;
  end

  // satellite of this map
  always_ff @(posedge clk) begin
    if (begin_capture) begin
      map_prn  <= sample_prn;
      map_freq <= sample_freq;
    end
  end

endmodule
