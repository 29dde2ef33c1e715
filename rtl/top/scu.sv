module scu (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             head_valid,
  input  logic [3:0]       head_i,
  input  logic [3:0]       head_q,
  input  logic             head_mark,
  output logic             pop,

  input  logic             commit_pending,
  input  logic             intake_busy,
  input  logic             gap,
  input  logic             partition_busy,
  input  logic [8:0]       res_thresh,
  output logic             commit,
  output logic             cancelling,

  input  logic [7:0]       shadow_enable,
  input  logic [7:0][4:0]  shadow_prn,
  input  logic [7:0][7:0]  shadow_amplitude,
  input  logic [7:0][23:0] shadow_frequency,
  input  logic [7:0][7:0]  shadow_phase,
  input  logic [7:0][3:0]  shadow_subchip,
  input  logic [7:0][9:0]  shadow_g1,
  input  logic [7:0][9:0]  shadow_g2,
  input  logic [7:0][2:0]  shadow_order,

  output logic [7:0]       channel_enable,
  output logic [7:0][4:0]  channel_prn,
  output logic [7:0][23:0] channel_frequency,

  output logic             out_valid,
  output logic [3:0]       out_data,
  output logic [7:0]       out_epoch,
  output logic             out_gap
);

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_LOAD,
    OP_SUBTRACT
  } op_t;

  function automatic logic signed [4:0] cos16(logic [3:0] sector);
    case (sector)
      4'd0:    return 5'sd8;
      4'd1:    return 5'sd7;
      4'd2:    return 5'sd4;
      4'd3:    return 5'sd2;
      4'd4:    return -5'sd2;
      4'd5:    return -5'sd4;
      4'd6:    return -5'sd7;
      4'd7:    return -5'sd8;
      4'd8:    return -5'sd8;
      4'd9:    return -5'sd7;
      4'd10:   return -5'sd4;
      4'd11:   return -5'sd2;
      4'd12:   return 5'sd2;
      4'd13:   return 5'sd4;
      4'd14:   return 5'sd7;
      default: return 5'sd8;
    endcase
  endfunction

  function automatic logic signed [4:0] sin16(logic [3:0] sector);
    case (sector)
      4'd0:    return 5'sd2;
      4'd1:    return 5'sd4;
      4'd2:    return 5'sd7;
      4'd3:    return 5'sd8;
      4'd4:    return 5'sd8;
      4'd5:    return 5'sd7;
      4'd6:    return 5'sd4;
      4'd7:    return 5'sd2;
      4'd8:    return -5'sd2;
      4'd9:    return -5'sd4;
      4'd10:   return -5'sd7;
      4'd11:   return -5'sd8;
      4'd12:   return -5'sd8;
      4'd13:   return -5'sd7;
      4'd14:   return -5'sd4;
      default: return -5'sd2;
    endcase
  endfunction

  // amplitude times the table magnitude, 2, 4, 7 or 8
  function automatic logic [10:0] scale(logic [7:0] amplitude, logic signed [4:0] weight);
    logic [3:0] magnitude;
    magnitude = weight < 0 ? 4'(-weight) : 4'(weight);
    case (magnitude)
      4'd2:    return {2'b0, amplitude, 1'b0};
      4'd4:    return {1'b0, amplitude, 2'b0};
      4'd7:    return {amplitude, 3'b0} - {3'b0, amplitude};
      default: return {amplitude, 3'b0};
    endcase
  endfunction

  // floor of a negative product rounds the magnitude up
  function automatic logic [7:0] shift_floor(logic [10:0] product, logic negative);
    return 8'((product + (negative ? 11'd7 : 11'd0)) >> 3);
  endfunction

  function automatic logic signed [9:0] sat10(logic signed [10:0] value);
    if (value > 11'sd511) begin
      return 10'sd511;
    end
    if (value < -11'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  function automatic logic [1:0] requantize(logic signed [9:0] residual, logic [8:0] threshold);
    logic [9:0] magnitude;
    magnitude = residual[9] ? 10'(-residual) : 10'(residual);
    return {residual[9], magnitude >= {1'b0, threshold}};
  endfunction

  // sequencing
  logic gated_clk;
  logic running;
  logic have_residual;
  op_t  pick_op;
  op_t  product_op;
  op_t  value_op;
  logic head_commit;
  logic at_load;
  logic keep_going;
  logic commit_now;
  logic load_now;
  logic stop_now;
  logic advance;
  logic emit;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (running || gap || out_valid || out_gap || head_commit),
    .test_enable(test_mode),
    .gclk       (gated_clk)
  );

  assign head_commit = head_valid && head_mark && commit_pending;
  assign at_load = value_op == OP_LOAD;
  assign keep_going = partition_busy || commit_pending;
  assign commit_now = !gap && head_commit && !intake_busy && (!running || at_load);
  assign load_now = !gap && running && at_load && keep_going && head_valid && !head_commit;
  assign stop_now = !gap && running && at_load && !keep_going;
  assign advance = !gap && running && (!at_load || load_now);
  assign emit = !gap && running && at_load && have_residual;

  assign pop = commit_now || load_now;
  assign commit = commit_now;
  assign cancelling = running;

  // slot 0 is the load, slots 1 to 8 the channels in committed order
  logic [3:0]      slot;
  logic [3:0]      next_slot;
  logic [2:0]      slot_channel;
  logic [2:0]      next_channel;
  logic [7:0]      slot_select;
  logic [7:0][2:0] order;

  assign next_slot = slot == 4'd8 ? 4'd0 : slot + 4'd1;
  assign next_channel = order[3'(next_slot - 4'd1)];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      have_residual <= 1'b0;
      pick_op       <= OP_IDLE;
      product_op    <= OP_IDLE;
      value_op      <= OP_IDLE;
      slot          <= '0;
    end else begin
      if (gap || stop_now) begin
        running <= 1'b0;
      end else if (commit_now) begin
        running <= 1'b1;
      end

      if (gap || stop_now || emit) begin
        have_residual <= 1'b0;
      end else if (advance && value_op == OP_SUBTRACT) begin
        have_residual <= 1'b1;
      end

      if (gap || commit_now) begin
        pick_op    <= OP_IDLE;
        product_op <= OP_IDLE;
        value_op   <= OP_IDLE;
      end else if (advance) begin
        pick_op    <= slot == 4'd0 ? OP_LOAD : OP_SUBTRACT;
        product_op <= pick_op;
        value_op   <= product_op;
      end

      if (commit_now) begin
        slot <= 4'd1;
      end else if (advance) begin
        slot <= next_slot;
      end
    end
  end

  // slot_select holds slot_channel one-hot, decoded ahead of the register, so that the pick stage and the channel
  // steps select with one register bit a channel and no 3-bit decode fans out to all eight channels
  always_ff @(posedge gated_clk) begin
    if (commit_now) begin
      order        <= shadow_order;
      slot_channel <= shadow_order[0];
      slot_select  <= 8'd1 << shadow_order[0];
    end else if (advance) begin
      slot_channel <= next_channel;
      slot_select  <= 8'd1 << next_channel;
    end
  end

  // Each channel steps in the cycle after its slot, from a register of its own, so that the stall terms of
  // advance reach eight flops and not every channel's state. The channel's next slot is nine advances later.
  logic [7:0] channel_step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_step <= '0;
    end else begin
      channel_step <= {8{advance && slot != 4'd0}} & slot_select;
    end
  end

  // channel state
  logic [7:0]      channel_chip;
  logic [7:0][3:0] channel_sector;
  logic [7:0][7:0] channel_amplitude;
  logic [7:0]      channel_epoch;

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    regen_channel u_channel (
      .clk             (gated_clk),
      .rst_n           (rst_n),
      .load            (commit_now),
      .step            (channel_step[channel]),
      .shadow_enable   (shadow_enable[channel]),
      .shadow_prn      (shadow_prn[channel]),
      .shadow_amplitude(shadow_amplitude[channel]),
      .shadow_frequency(shadow_frequency[channel]),
      .shadow_phase    (shadow_phase[channel]),
      .shadow_subchip  (shadow_subchip[channel]),
      .shadow_g1       (shadow_g1[channel]),
      .shadow_g2       (shadow_g2[channel]),
      .enable          (channel_enable[channel]),
      .prn             (channel_prn[channel]),
      .amplitude       (channel_amplitude[channel]),
      .frequency       (channel_frequency[channel]),
      .chip            (channel_chip[channel]),
      .sector          (channel_sector[channel]),
      .epoch           (channel_epoch[channel])
    );
  end

  // regeneration pipeline, three cycles ahead of the loop
  logic [2:0]         pick_channel;
  logic               pick_chip;
  logic [3:0]         pick_sector;
  logic [7:0]         pick_amplitude;
  logic               pick_enable;
  logic               pick_epoch;
  logic [2:0]         product_channel;
  logic               product_epoch;
  logic               product_chip;
  logic [10:0]        product_i;
  logic [10:0]        product_q;
  logic               product_i_negative;
  logic               product_q_negative;
  logic [2:0]         value_channel;
  logic               value_epoch;
  logic signed [10:0] value_i;
  logic signed [10:0] value_q;
  logic               value_i_carry;
  logic               value_q_carry;
  logic signed [4:0]  weight_i;
  logic signed [4:0]  weight_q;
  logic [7:0]         magnitude_i;
  logic [7:0]         magnitude_q;
  logic               subtract_i;
  logic               subtract_q;

  // the slot's channel, selected by AND-OR
  logic       select_chip;
  logic [3:0] select_sector;
  logic [7:0] select_amplitude;
  logic       select_enable;
  logic       select_epoch;

  always_comb begin
    select_chip      = 1'b0;
    select_sector    = '0;
    select_amplitude = '0;
    select_enable    = 1'b0;
    select_epoch     = 1'b0;
    for (int channel = 0; channel < 8; channel++) begin
      select_chip      = select_chip | (slot_select[channel] & channel_chip[channel]);
      select_sector    = select_sector | ({4{slot_select[channel]}} & channel_sector[channel]);
      select_amplitude = select_amplitude | ({8{slot_select[channel]}} & channel_amplitude[channel]);
      select_enable    = select_enable | (slot_select[channel] & channel_enable[channel]);
      select_epoch     = select_epoch | (slot_select[channel] & channel_epoch[channel] & channel_enable[channel]);
    end
  end

  assign weight_i = cos16(pick_sector);
  assign weight_q = sin16(pick_sector);
  assign magnitude_i = shift_floor(product_i, product_i_negative);
  assign magnitude_q = shift_floor(product_q, product_q_negative);

  // loop operand and carry for r - v
  assign subtract_i = !(product_i_negative ^ product_chip);
  assign subtract_q = !(product_q_negative ^ product_chip);

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      pick_channel   <= slot_channel;
      pick_chip      <= select_chip;
      pick_sector    <= select_sector;
      pick_amplitude <= select_amplitude;
      pick_enable    <= select_enable;
      pick_epoch     <= select_epoch;

      product_channel    <= pick_channel;
      product_epoch      <= pick_epoch;
      product_chip       <= pick_enable && pick_chip;
      product_i          <= pick_enable ? scale(pick_amplitude, weight_i) : 11'd0;
      product_q          <= pick_enable ? scale(pick_amplitude, weight_q) : 11'd0;
      product_i_negative <= pick_enable && weight_i < 0;
      product_q_negative <= pick_enable && weight_q < 0;

      value_channel <= product_channel;
      value_epoch   <= product_epoch;
      value_i       <= subtract_i ? ~{3'b0, magnitude_i} : {3'b0, magnitude_i};
      value_q       <= subtract_q ? ~{3'b0, magnitude_q} : {3'b0, magnitude_q};
      value_i_carry <= subtract_i;
      value_q_carry <= subtract_q;
    end
  end

  // the cancellation loop: load or subtract in one cycle
  logic signed [9:0] residual_i;
  logic signed [9:0] residual_q;
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;

  assign sum_i = 11'(residual_i) + value_i + 11'(value_i_carry);
  assign sum_q = 11'(residual_q) + value_q + 11'(value_q_carry);

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      residual_i <= {{2{head_i[3]}}, head_i, 4'b0};
      residual_q <= {{2{head_q[3]}}, head_q, 4'b0};
    end else if (advance && value_op == OP_SUBTRACT) begin
      residual_i <= sat10(sum_i);
      residual_q <= sat10(sum_q);
    end
  end

  // epoch marks of the sample in the loop
  logic [7:0] epoch_collect;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_collect <= '0;
    end else if (gap || emit) begin
      epoch_collect <= '0;
    end else if (advance && value_op == OP_SUBTRACT && value_epoch) begin
      epoch_collect[value_channel] <= 1'b1;
    end
  end

  // residual n leaves as sample n + 1 loads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_gap   <= 1'b0;
      out_data  <= '0;
      out_epoch <= '0;
    end else begin
      out_valid <= emit;
      out_gap   <= gap;
      if (emit) begin
        out_data  <= {requantize(residual_q, res_thresh), requantize(residual_i, res_thresh)};
        out_epoch <= epoch_collect;
      end
    end
  end

endmodule
