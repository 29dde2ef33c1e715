module replay #(
  parameter int TAPS = 8,
  localparam int GROUPS = (TAPS + 3) / 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         start,
  input  logic [31:0]                  freq,
  input  logic [31:0]                  step,
  output logic [3:0]                   rd_men,
  output logic [7:0]                   rd_addr,
  output logic [3:0]                   read_select,
  input  logic [1:0][63:0]             read_word,
  output logic                         first_read,
  output logic                         done,
  output logic                         code_load,
  output logic                         code_step,
  output logic [GROUPS-1:0][15:0][3:0] wiped_i,
  output logic [GROUPS-1:0][15:0][3:0] wiped_q,
  output logic [GROUPS-1:0]            word_valid,
  output logic [GROUPS-1:0]            word_first,
  output logic [GROUPS-1:0]            word_last,
  output logic [GROUPS-1:0][6:0]       group_base,
  output logic                         snapshot_ready
);

  localparam int PASSES = 1536 / TAPS;
  localparam logic [6:0] LAST_BASE = 7'(96 - TAPS);

  logic [3:0]  prime_q;
  logic        reading;
  logic [9:0]  word;
  logic [8:0]  pass;
  logic [6:0]  base;

  logic        valid0;
  logic        first0;
  logic        last0;
  logic        map_first0;
  logic        bin_last0;
  logic [6:0]  base0;
  logic [1:0]  select0;

  logic        valid1;
  logic        first1;
  logic        last1;
  logic        map_first1;
  logic        bin_last1;
  logic [6:0]  base1;
  logic [1:0]  select1;

  logic        valid2;
  logic        first2;
  logic        last2;
  logic        map_first2;
  logic        bin_last2;
  logic [6:0]  base2;

  logic        valid3;
  logic        first3;
  logic        last3;
  logic        map_first3;
  logic [6:0]  base3;

  logic        valid4;
  logic        first4;
  logic        last4;
  logic [63:0] word4;
  logic [15:0][2:0] sector4;

  logic        last5;
  logic        last6;
  logic        last7;

  logic [31:0] bin_freq;
  logic [31:0] freq1;
  logic [31:0] freq3;
  logic [31:0] freq5;
  logic [31:0] freq7;
  logic [31:0] phase_low;
  logic [31:0] phase_high;
  logic [7:0][31:0] offset;

  // read sequence, one word a cycle and one idle cycle per pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_q    <= 4'd0;
      reading    <= 1'b0;
      word       <= 10'd0;
      pass       <= 9'd0;
      base       <= 7'd0;
      rd_men     <= 4'd0;
      rd_addr    <= 8'd0;
      first_read <= 1'b0;
      done       <= 1'b0;
    end else begin
      rd_men     <= 4'd0;
      rd_addr    <= 8'd0;
      first_read <= 1'b0;
      done       <= 1'b0;
      if (clear) begin
        prime_q <= 4'd0;
        reading <= 1'b0;
      end else if (start) begin
        prime_q <= 4'd8;
        reading <= 1'b0;
        word    <= 10'd0;
        pass    <= 9'd0;
        base    <= 7'd0;
      end else if (prime_q != 4'd0) begin
        prime_q <= prime_q - 4'd1;
        reading <= prime_q == 4'd1;
      end else if (reading) begin
        if (word != 10'd1023) begin
          rd_men  <= 4'd1 << word[9:8];
          rd_addr <= word[7:0];
        end
        first_read <= (word == 10'd0) & (pass == 9'd0);
        word       <= word + 10'd1;
        if ((word == 10'd1022) & (pass == 9'(PASSES - 1))) begin
          reading <= 1'b0;
          done    <= 1'b1;
        end
        if (word == 10'd1023) begin
          pass <= pass + 9'd1;
          base <= (base == LAST_BASE) ? 7'd0 : base + 7'(TAPS);
        end
      end
    end
  end

  // word flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0         <= 1'b0;
      valid1         <= 1'b0;
      valid2         <= 1'b0;
      valid3         <= 1'b0;
      valid4         <= 1'b0;
      last5          <= 1'b0;
      last6          <= 1'b0;
      last7          <= 1'b0;
      snapshot_ready <= 1'b0;
      read_select    <= 4'd0;
    end else begin
      valid0         <= ~clear & ~start & (prime_q == 4'd0) & reading & (word != 10'd1023);
      valid1         <= valid0;
      valid2         <= valid1;
      valid3         <= valid2;
      valid4         <= valid3;
      last5          <= valid4 & last4;
      last6          <= last5;
      last7          <= last6;
      snapshot_ready <= last7;
      read_select    <= 4'd1 << select1;
    end
  end

  always_ff @(posedge clk) begin
    first0     <= word == 10'd0;
    last0      <= word == 10'd1022;
    map_first0 <= (word == 10'd0) & (pass == 9'd0);
    bin_last0  <= base == LAST_BASE;
    base0      <= base;
    select0    <= word[9:8];

    first1     <= first0;
    last1      <= last0;
    map_first1 <= map_first0;
    bin_last1  <= bin_last0;
    base1      <= base0;
    select1    <= select0;

    first2     <= first1;
    last2      <= last1;
    map_first2 <= map_first1;
    bin_last2  <= bin_last1;
    base2      <= base1;

    first3     <= first2;
    last3      <= last2;
    map_first3 <= map_first2;
    base3      <= base2;

    first4     <= first3;
    last4      <= last3;
  end

  assign code_load = start;
  assign code_step = valid3 & ~map_first3;

  // carrier phase of sample j, word base plus j times the bin frequency
  always_ff @(posedge clk) begin
    if (start) begin
      bin_freq <= freq - (step << 3);
    end else if (valid2 & first2 & bin_last2) begin
      bin_freq <= bin_freq + step;
    end

    if (valid2 & first2) begin
      freq1      <= bin_freq;
      freq3      <= bin_freq + (bin_freq << 1);
      freq5      <= bin_freq + (bin_freq << 2);
      freq7      <= (bin_freq << 3) - bin_freq;
      phase_low  <= 32'd0;
      phase_high <= bin_freq << 3;
    end else if (valid2) begin
      phase_low  <= phase_low + (freq1 << 4);
      phase_high <= phase_high + (freq1 << 4);
    end
  end

  assign offset[0] = 32'd0;
  assign offset[1] = freq1;
  assign offset[2] = freq1 << 1;
  assign offset[3] = freq3;
  assign offset[4] = freq1 << 2;
  assign offset[5] = freq5;
  assign offset[6] = freq3 << 1;
  assign offset[7] = freq7;

  // the word arrives from the read-select stages already selected, u_epoch0's and the rest's apart
  always_ff @(posedge clk) begin
    word4 <= read_word[0] | read_word[1];
    for (int j = 0; j < 8; j++) begin
      sector4[j]     <= 3'((phase_low + offset[j]) >> 29);
      sector4[j + 8] <= 3'((phase_high + offset[j]) >> 29);
    end
  end

  // wipe-off, one register copy per group of four taps. Wiped values are odd, so each
  // travels as (v - 1) / 2 in four bits, which is v without its low bit.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      for (int j = 0; j < 16; j++) begin
        wiped_i[group][j] <= 4'(wipe_i(word4[4*j +: 4], sector4[j]) >>> 1);
        wiped_q[group][j] <= 4'(wipe_q(word4[4*j +: 4], sector4[j]) >>> 1);
      end
      word_first[group] <= first4;
      word_last[group]  <= last4;
      group_base[group] <= base3;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[group] <= 1'b0;
      end else begin
        word_valid[group] <= valid4;
      end
    end
  end

  // magnitude bit low, sign bit high
  function automatic logic signed [4:0] level(input logic [1:0] bits);
    level = bits[0] ? 5'sd3 : 5'sd1;
    if (bits[1]) begin
      level = -level;
    end
  endfunction

  function automatic logic signed [4:0] cosine(input logic [2:0] sector);
    case (sector)
      3'd0, 3'd7: cosine = 5'sd2;
      3'd1, 3'd6: cosine = 5'sd1;
      3'd2, 3'd5: cosine = -5'sd1;
      default:    cosine = -5'sd2;
    endcase
  endfunction

  function automatic logic signed [4:0] sine(input logic [2:0] sector);
    case (sector)
      3'd0, 3'd3: sine = 5'sd1;
      3'd1, 3'd2: sine = 5'sd2;
      3'd4, 3'd7: sine = -5'sd1;
      default:    sine = -5'sd2;
    endcase
  endfunction

  function automatic logic signed [4:0] wipe_i(input logic [3:0] sample, input logic [2:0] sector);
    wipe_i = level(sample[1:0]) * cosine(sector) + level(sample[3:2]) * sine(sector);
  endfunction

  function automatic logic signed [4:0] wipe_q(input logic [3:0] sample, input logic [2:0] sector);
    wipe_q = level(sample[3:2]) * cosine(sector) - level(sample[1:0]) * sine(sector);
  endfunction

endmodule
