module pwr_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        pwr_good,
  output logic        pwr_down_req,

  input  logic        command_down,
  input  logic        command_up,
  input  logic [15:0] pwr_timeout,
  input  logic [7:0]  pwr_filter,
  input  logic        partitions_quiet,
  output logic [2:0]  state,
  output logic [2:0]  status_flags,

  output logic        power_on,
  output logic        aborting,
  output logic        clamp_pass,
  output logic        input_hold,
  output logic        partition_clock_enable,
  output logic        partition_reset_n
);

  localparam logic [2:0] OFF       = 3'd0;
  localparam logic [2:0] UP_WAIT   = 3'd1;
  localparam logic [2:0] ON        = 3'd2;
  localparam logic [2:0] ABORT     = 3'd3;
  localparam logic [2:0] CLAMP     = 3'd4;
  localparam logic [2:0] DOWN_WAIT = 3'd5;

  // supply good, synchronized then filtered
  logic       good_synced;
  logic       good_seen;
  logic [7:0] filter_count;

  sync_bit u_pwr_good (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pwr_good),
    .q    (good_synced)
  );

  // a supply loss in ON or ABORT is taken from the synchronized pin at once, and the filtered view follows it, so
  // that a power-up request right after the loss waits for pwr_good to be seen high again
  logic supply_lost;

  assign supply_lost = (state == ON || state == ABORT) && !good_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_seen    <= 1'b0;
      filter_count <= '0;
    end else if (supply_lost) begin
      good_seen    <= 1'b0;
      filter_count <= '0;
    end else if (good_synced == good_seen) begin
      filter_count <= '0;
    end else if (filter_count + 8'd1 >= pwr_filter) begin
      good_seen    <= good_synced;
      filter_count <= '0;
    end else begin
      filter_count <= filter_count + 8'd1;
    end
  end

  // wait time in units of 64 cycles
  logic [5:0]  tick;
  logic [15:0] elapsed;
  logic        timed_out;
  logic        restart_timer;

  assign timed_out = elapsed >= pwr_timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick    <= '0;
      elapsed <= '0;
    end else if (restart_timer) begin
      tick    <= '0;
      elapsed <= '0;
    end else begin
      tick <= tick + 6'd1;
      if (tick == 6'd63 && !timed_out) begin
        elapsed <= elapsed + 16'd1;
      end
    end
  end

  // sequencing, one step every 4 cycles
  logic [3:0] step_count;
  logic       clamp_open;
  logic       reset_released;
  logic       clock_running;
  logic       down_request;
  logic [2:0] state_next;

  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (command_up) begin
          state_next = UP_WAIT;
        end
      end
      UP_WAIT: begin
        if (clock_running && step_count == 4'd7) begin
          state_next = ON;
        end else if (!clock_running && !good_seen && timed_out) begin
          state_next = OFF;
        end
      end
      ON: begin
        if (command_down) begin
          state_next = ABORT;
        end
      end
      ABORT: begin
        if (partitions_quiet || timed_out) begin
          state_next = CLAMP;
        end
      end
      CLAMP: begin
        if (step_count == 4'd11) begin
          state_next = DOWN_WAIT;
        end
      end
      DOWN_WAIT: begin
        if (!good_seen || timed_out) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase

    // an unrequested supply loss ends ON or ABORT at once
    if (supply_lost) begin
      state_next = OFF;
    end
  end

  assign restart_timer = state_next != state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= UP_WAIT;
      status_flags   <= '0;
      step_count     <= '0;
      clamp_open     <= 1'b0;
      reset_released <= 1'b0;
      clock_running  <= 1'b0;
      down_request   <= 1'b0;
    end else begin
      state <= state_next;

      if (state_next != state || (state == UP_WAIT && !clock_running)) begin
        step_count <= '0;
      end else begin
        step_count <= step_count + 4'd1;
      end

      case (state)
        OFF: begin
          if (command_up) begin
            status_flags <= '0;
            down_request <= 1'b0;
          end
        end
        UP_WAIT: begin
          if (!clock_running) begin
            if (good_seen) begin
              clock_running <= 1'b1;
            end else if (timed_out) begin
              status_flags[1] <= 1'b1;
              down_request    <= 1'b1;
            end
          end else begin
            if (step_count == 4'd3) begin
              reset_released <= 1'b1;
            end
            if (step_count == 4'd7) begin
              clamp_open <= 1'b1;
            end
          end
        end
        ON: begin
          if (command_down && good_synced) begin
            status_flags <= '0;
          end
        end
        ABORT: begin
          if (state_next == CLAMP) begin
            clamp_open <= 1'b0;
          end
        end
        CLAMP: begin
          if (step_count == 4'd3) begin
            reset_released <= 1'b0;
          end
          if (step_count == 4'd7) begin
            clock_running <= 1'b0;
          end
          if (step_count == 4'd11) begin
            down_request <= 1'b1;
          end
        end
        DOWN_WAIT: begin
          if (good_seen && timed_out) begin
            status_flags[0] <= 1'b1;
          end
        end
        default: begin
          clamp_open     <= 1'b0;
          reset_released <= 1'b0;
          clock_running  <= 1'b0;
          down_request   <= 1'b1;
        end
      endcase

      // unrequested supply loss
      if (supply_lost) begin
        status_flags[2] <= 1'b1;
        clamp_open      <= 1'b0;
        reset_released  <= 1'b0;
        clock_running   <= 1'b0;
        down_request    <= 1'b1;
      end
    end
  end

  assign power_on = state == ON;
  assign aborting = state == ABORT;

  // test mode overrides
  assign clamp_pass = clamp_open || test_mode;
  assign input_hold = !clamp_open && !test_mode;
  assign partition_clock_enable = clock_running;
  assign partition_reset_n = test_mode ? rst_core_n : reset_released;
  assign pwr_down_req = down_request && !test_mode;

endmodule
