module peak_search (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             start,
  input  logic [6:0]       excl_delay,
  input  logic [3:0]       excl_doppler,
  output logic [1:0]       men,
  output logic [7:0]       addr,
  input  logic [1:0][47:0] map_data,
  output logic             result_valid,
  output logic [1:0]       result_index,
  output logic [31:0]      result_word
);

  logic        scanning;
  logic [3:0]  bin;
  logic [6:0]  delay;
  logic [4:0]  word;
  logic [1:0]  lane;

  logic [2:0]  valid_p;
  logic [2:0]  last_p;
  logic [3:0]  bin_p1;
  logic [3:0]  bin_p2;
  logic [3:0]  bin_p3;
  logic [6:0]  delay_p1;
  logic [6:0]  delay_p2;
  logic [6:0]  delay_p3;
  logic [1:0]  lane_p1;
  logic [1:0]  lane_p2;
  logic [1:0]  lane_p3;
  logic        excluded_p3;
  logic [6:0]  delay_distance;
  logic [3:0]  bin_distance;

  logic        cell_valid;
  logic        cell_last;
  logic        cell_excluded;
  logic [15:0] cell_power;
  logic [15:0] lane_word;
  logic [3:0]  cell_bin;
  logic [6:0]  cell_delay;

  logic [15:0] best_power;
  logic [3:0]  best_bin;
  logic [6:0]  best_delay;
  logic [15:0] second_power;
  logic [3:0]  second_bin;
  logic [6:0]  second_delay;
  logic [31:0] sum;
  logic        finish;

  // cells in map order, three lanes a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      bin      <= 4'd0;
      delay    <= 7'd0;
      word     <= 5'd0;
      lane     <= 2'd0;
      men      <= 2'd0;
      addr     <= 8'd0;
      valid_p  <= 3'd0;
      last_p   <= 3'd0;
    end else begin
      men     <= 2'd0;
      addr    <= 8'd0;
      valid_p <= {valid_p[1:0], scanning & ~clear};
      last_p  <= {last_p[1:0], (bin == 4'd15) & (delay == 7'd95)};
      if (clear) begin
        scanning <= 1'b0;
      end else if (start) begin
        scanning <= 1'b1;
        bin      <= 4'd0;
        delay    <= 7'd0;
        word     <= 5'd0;
        lane     <= 2'd0;
      end else if (scanning) begin
        if (lane == 2'd0) begin
          men  <= 2'd1 << bin[3];
          addr <= {bin[2:0], word};
        end
        lane  <= (lane == 2'd2) ? 2'd0 : lane + 2'd1;
        word  <= (lane == 2'd2) ? word + 5'd1 : word;
        delay <= (delay == 7'd95) ? 7'd0 : delay + 7'd1;
        bin   <= (delay == 7'd95) ? bin + 4'd1 : bin;
        if ((bin == 4'd15) & (delay == 7'd95)) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  // cell coordinates follow the read data
  assign delay_distance = (delay_p2 >= 7'd16) ? delay_p2 - 7'd16 : 7'd16 - delay_p2;
  assign bin_distance   = (bin_p2 >= 4'd8) ? bin_p2 - 4'd8 : 4'd8 - bin_p2;

  always_ff @(posedge clk) begin
    bin_p1      <= bin;
    delay_p1    <= delay;
    lane_p1     <= lane;
    bin_p2      <= bin_p1;
    delay_p2    <= delay_p1;
    lane_p2     <= lane_p1;
    bin_p3      <= bin_p2;
    delay_p3    <= delay_p2;
    lane_p3     <= lane_p2;
    excluded_p3 <= (delay_distance <= excl_delay) & (bin_distance <= excl_doppler);
  end

  // lane select
  always_comb begin
    case (lane_p3)
      2'd0:    lane_word = map_data[bin_p3[3]][15:0];
      2'd1:    lane_word = map_data[bin_p3[3]][31:16];
      default: lane_word = map_data[bin_p3[3]][47:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= valid_p[2] & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    cell_last     <= last_p[2];
    cell_excluded <= excluded_p3;
    cell_power    <= lane_word;
    cell_bin      <= bin_p3;
    cell_delay    <= delay_p3;
  end

  // best and second, strictly greater
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power   <= 16'd0;
      best_bin     <= 4'd0;
      best_delay   <= 7'd0;
      second_power <= 16'd0;
      second_bin   <= 4'd0;
      second_delay <= 7'd0;
      sum          <= 32'd0;
      finish       <= 1'b0;
    end else begin
      finish <= cell_valid & cell_last;
      if (start) begin
        best_power   <= 16'd0;
        best_bin     <= 4'd0;
        best_delay   <= 7'd0;
        second_power <= 16'd0;
        second_bin   <= 4'd0;
        second_delay <= 7'd0;
        sum          <= 32'd0;
      end else if (cell_valid) begin
        sum <= sum + 32'(cell_power);
        if (~cell_excluded & (cell_power > best_power)) begin
          best_power   <= cell_power;
          best_bin     <= cell_bin;
          best_delay   <= cell_delay;
          second_power <= best_power;
          second_bin   <= best_bin;
          second_delay <= best_delay;
        end else if (~cell_excluded & (cell_power > second_power)) begin
          second_power <= cell_power;
          second_bin   <= cell_bin;
          second_delay <= cell_delay;
        end
      end
    end
  end

  // results go north one word a cycle: rank 0, rank 1, then the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_index <= 2'd0;
    end else begin
      if (finish & ~clear) begin
        result_valid <= 1'b1;
        result_index <= 2'd0;
      end else if (result_valid & (result_index != 2'd2)) begin
        result_index <= result_index + 2'd1;
      end else begin
        result_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    case (result_index)
      2'd0:    result_word = {5'd0, best_bin, best_delay, best_power};
      2'd1:    result_word = {4'd0, 1'b1, second_bin, second_delay, second_power};
      default: result_word = sum;
    endcase
  end

endmodule
