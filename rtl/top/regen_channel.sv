module regen_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        step,

  input  logic        shadow_enable,
  input  logic [4:0]  shadow_prn,
  input  logic [7:0]  shadow_amplitude,
  input  logic [23:0] shadow_frequency,
  input  logic [7:0]  shadow_phase,
  input  logic [3:0]  shadow_subchip,
  input  logic [9:0]  shadow_g1,
  input  logic [9:0]  shadow_g2,

  output logic        enable,
  output logic [4:0]  prn,
  output logic [7:0]  amplitude,
  output logic [23:0] frequency,
  output logic        chip,
  output logic [3:0]  sector,
  output logic        epoch
);

  function automatic logic [9:0] tap_pair(int first, int second);
    return (10'd1 << (first - 1)) | (10'd1 << (second - 1));
  endfunction

  // G2 output taps of the GPS signal specification, PRN 1 to 32
  function automatic logic [9:0] g2_taps(logic [4:0] prn_index);
    case (prn_index)
      5'd0:    return tap_pair(2, 6);
      5'd1:    return tap_pair(3, 7);
      5'd2:    return tap_pair(4, 8);
      5'd3:    return tap_pair(5, 9);
      5'd4:    return tap_pair(1, 9);
      5'd5:    return tap_pair(2, 10);
      5'd6:    return tap_pair(1, 8);
      5'd7:    return tap_pair(2, 9);
      5'd8:    return tap_pair(3, 10);
      5'd9:    return tap_pair(2, 3);
      5'd10:   return tap_pair(3, 4);
      5'd11:   return tap_pair(5, 6);
      5'd12:   return tap_pair(6, 7);
      5'd13:   return tap_pair(7, 8);
      5'd14:   return tap_pair(8, 9);
      5'd15:   return tap_pair(9, 10);
      5'd16:   return tap_pair(1, 4);
      5'd17:   return tap_pair(2, 5);
      5'd18:   return tap_pair(3, 6);
      5'd19:   return tap_pair(4, 7);
      5'd20:   return tap_pair(5, 8);
      5'd21:   return tap_pair(6, 9);
      5'd22:   return tap_pair(1, 3);
      5'd23:   return tap_pair(4, 6);
      5'd24:   return tap_pair(5, 7);
      5'd25:   return tap_pair(6, 8);
      5'd26:   return tap_pair(7, 9);
      5'd27:   return tap_pair(8, 10);
      5'd28:   return tap_pair(1, 6);
      5'd29:   return tap_pair(2, 7);
      5'd30:   return tap_pair(3, 8);
      default: return tap_pair(4, 9);
    endcase
  endfunction

  logic [11:0] phase_low;
  logic [11:0] phase_high;
  logic        phase_carry;
  logic [12:0] low_sum;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [3:0]  subchip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (load) begin
      enable <= shadow_enable;
    end
  end

  assign low_sum = {1'b0, phase_low} + {1'b0, frequency[11:0]};

  // The carry out of the low half reaches the high half one cycle after the
  // step, well before the channel's next slot nine cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_carry <= 1'b0;
    end else begin
      phase_carry <= step && !load && low_sum[12];
    end
  end

  // load at a commit, advance after the channel's slot
  always_ff @(posedge clk) begin
    if (load) begin
      prn        <= shadow_prn;
      amplitude  <= shadow_amplitude;
      frequency  <= shadow_frequency;
      phase_low  <= '0;
      phase_high <= {shadow_phase, 4'd0};
      subchip    <= shadow_subchip;
      g1         <= shadow_g1;
      g2         <= shadow_g2;
    end else if (step) begin
      phase_low  <= low_sum[11:0];
      phase_high <= phase_high + frequency[23:12];
      subchip    <= subchip + 4'd1;
      if (subchip == 4'd15) begin
        g1 <= {g1[8:0], g1[2] ^ g1[9]};
        g2 <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      end
    end else if (phase_carry) begin
      phase_high <= phase_high + 12'd1;
    end
  end

  assign chip = g1[9] ^ (^(g2 & g2_taps(prn)));
  assign sector = phase_high[11:8];

  // G1 is all ones only at chip 0
  assign epoch = g1 == 10'h3FF && subchip == 4'd0;

endmodule
