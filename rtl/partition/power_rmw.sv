module power_rmw #(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  map_start,
  input  logic                  snapshot_ready,
  input  logic [TAPS-1:0][19:0] snapshot_i,
  input  logic [TAPS-1:0][19:0] snapshot_q,
  input  logic [5:0]            shift,
  input  logic                  fresh,
  output logic [1:0]            men,
  output logic                  wen,
  output logic                  ren,
  output logic [7:0]            addr,
  output logic [47:0]           din,
  output logic [47:0]           bm,
  input  logic [1:0][47:0]      map_data,
  output logic                  done
);

  localparam int GROUP_COUNT = 96 / TAPS;

  logic [3:0]  bin_count;
  logic [4:0]  group_count;
  logic [3:0]  pass_bin;
  logic        pass_last;

  logic        feeding;
  logic [4:0]  tap_index;
  logic [1:0]  phase;

  logic        valid_a;
  logic        is_q_a;
  logic [19:0] operand_a;
  logic [31:0][19:0] padded_i;
  logic [31:0][19:0] padded_q;
  logic        valid_b;
  logic        is_q_b;
  logic [19:0] magnitude_b;
  logic [2:0]  valid_m;
  logic [2:0]  is_q_m;
  logic [39:0] product;
  logic [39:0] square_i;
  logic [40:0] energy;
  logic        energy_valid;
  logic [40:0] shifted;
  logic [15:0] power;
  logic [15:0] power_held;

  logic        rmw_read;
  logic        rmw_wait;
  logic        rmw_data;
  logic [4:0]  cell_word;
  logic [1:0]  cell_lane;
  logic [1:0]  lane;
  logic [4:0]  write_index;
  logic [15:0] old_value;
  logic [16:0] total;
  logic [15:0] new_value;

  // pass bookkeeping, one update run per tap snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count   <= 4'd0;
      group_count <= 5'd0;
      pass_bin    <= 4'd0;
      pass_last   <= 1'b0;
      feeding     <= 1'b0;
      tap_index   <= 5'd0;
      phase       <= 2'd0;
    end else if (clear) begin
      feeding <= 1'b0;
    end else if (map_start) begin
      bin_count   <= 4'd0;
      group_count <= 5'd0;
    end else if (snapshot_ready) begin
      pass_bin    <= bin_count;
      pass_last   <= (bin_count == 4'd15) & (group_count == 5'(GROUP_COUNT - 1));
      feeding     <= 1'b1;
      tap_index   <= 5'd0;
      phase       <= 2'd0;
      if (group_count == 5'(GROUP_COUNT - 1)) begin
        group_count <= 5'd0;
        bin_count   <= bin_count + 4'd1;
      end else begin
        group_count <= group_count + 5'd1;
      end
    end else if (feeding) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        tap_index <= tap_index + 5'd1;
        feeding   <= tap_index != 5'(TAPS - 1);
      end
    end
  end

  // one tap every four cycles, I then Q through the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a      <= 1'b0;
      valid_b      <= 1'b0;
      valid_m      <= 3'd0;
      energy_valid <= 1'b0;
    end else begin
      valid_a      <= feeding & ~clear & ~phase[1];
      valid_b      <= valid_a & ~clear;
      valid_m      <= {valid_m[1:0], valid_b & ~clear};
      energy_valid <= valid_m[2] & is_q_m[2] & ~clear;
    end
  end

  assign padded_i = {{(32 - TAPS){20'd0}}, snapshot_i};
  assign padded_q = {{(32 - TAPS){20'd0}}, snapshot_q};

  always_ff @(posedge clk) begin
    is_q_a      <= phase[0];
    operand_a   <= phase[0] ? padded_q[tap_index] : padded_i[tap_index];
    is_q_b      <= is_q_a;
    magnitude_b <= operand_a[19] ? 20'(-operand_a) : operand_a;
    is_q_m      <= {is_q_m[1:0], is_q_b};
    if (valid_m[2] & ~is_q_m[2]) begin
      square_i <= product;
    end
    if (valid_m[2] & is_q_m[2]) begin
      energy <= 41'(square_i) + 41'(product);
    end
  end

  pipelined_multiplier #(
    .WIDTH(20)
  ) u_square (
    .clk    (clk),
    .a      (magnitude_b),
    .b      (magnitude_b),
    .product(product)
  );

  // scale and saturate
  assign shifted = energy >> shift;
  assign power   = (shifted[40:16] != 25'd0) ? 16'hFFFF : shifted[15:0];

  // read, wait, merge and write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_read    <= 1'b0;
      rmw_wait    <= 1'b0;
      rmw_data    <= 1'b0;
      men         <= 2'd0;
      wen         <= 1'b0;
      ren         <= 1'b0;
      addr        <= 8'd0;
      cell_word   <= 5'd0;
      cell_lane   <= 2'd0;
      write_index <= 5'd0;
      done        <= 1'b0;
    end else begin
      rmw_read <= energy_valid;
      rmw_wait <= rmw_read & ~clear;
      rmw_data <= rmw_wait & ~clear;
      men      <= 2'd0;
      wen      <= 1'b0;
      ren      <= 1'b0;
      addr     <= 8'd0;
      done     <= 1'b0;
      if (snapshot_ready & (group_count == 5'd0)) begin
        cell_word <= 5'd0;
        cell_lane <= 2'd0;
      end
      if (snapshot_ready) begin
        write_index <= 5'd0;
      end
      if (energy_valid) begin
        men  <= 2'd1 << pass_bin[3];
        ren  <= 1'b1;
        addr <= {pass_bin[2:0], cell_word};
      end
      if (rmw_data) begin
        men         <= 2'd1 << pass_bin[3];
        wen         <= 1'b1;
        addr        <= {pass_bin[2:0], cell_word};
        cell_lane   <= (cell_lane == 2'd2) ? 2'd0 : cell_lane + 2'd1;
        cell_word   <= (cell_lane == 2'd2) ? cell_word + 5'd1 : cell_word;
        write_index <= write_index + 5'd1;
        done        <= pass_last & (write_index == 5'(TAPS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      lane       <= cell_lane;
      power_held <= power;
    end
  end

  always_comb begin
    case (lane)
      2'd0:    old_value = map_data[pass_bin[3]][15:0];
      2'd1:    old_value = map_data[pass_bin[3]][31:16];
      default: old_value = map_data[pass_bin[3]][47:32];
    endcase
  end

  assign total     = {1'b0, old_value} + {1'b0, power_held};
  assign new_value = fresh ? power_held : (total[16] ? 16'hFFFF : total[15:0]);

  always_ff @(posedge clk) begin
    if (rmw_data) begin
      din <= {3{new_value}};
      bm  <= {{16{lane == 2'd2}}, {16{lane == 2'd1}}, {16{lane == 2'd0}}};
    end
  end

endmodule
