module alarm (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic [3:0]       report_valid,
  input  logic [3:0][31:0] report_data,
  output logic [3:0]       report_pop,

  input  logic [15:0]      alarm_thresh,
  input  logic [3:0]       persistence,
  input  logic             forward,
  output logic             alarm_sent,

  output logic             rpt_valid,
  output logic [31:0]      rpt_data,
  input  logic             rpt_ready
);

  logic            gated_clk;
  logic            held_valid;
  logic [3:0]      queue_valid;
  logic [3:0][31:0] queue;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (|report_valid || held_valid || queue_valid[0]),
    .test_enable(test_mode),
    .gclk       (gated_clk)
  );

  // round robin from the partition after the last one granted
  logic [1:0]  last_grant;
  logic [1:0]  grant;
  logic        granted;
  logic        room;
  logic [1:0]  held_partition;
  logic [31:0] held_word;

  // a word in flight keeps a queue entry free for itself
  assign room = held_valid ? !queue_valid[2] : !queue_valid[3];

  always_comb begin
    grant   = last_grant;
    granted = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (report_valid[2'(last_grant + 2'(offset))]) begin
        grant   = 2'(last_grant + 2'(offset));
        granted = room;
      end
    end
    report_pop = '0;
    report_pop[grant] = granted;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      held_valid <= 1'b0;
    end else begin
      held_valid <= granted;
      if (granted) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (granted) begin
      held_partition <= grant;
      held_word      <= report_data[grant];
    end
  end

  // persistence filter
  logic [3:0][3:0] persistence_count;
  logic [3:0]      count;
  logic [3:0]      count_next;
  logic [3:0]      needed;
  logic            rank;
  logic            error;
  logic            high_power;
  logic            alarm_bit;
  logic            send;
  logic [31:0]     sent_word;

  assign rank = held_word[27];
  assign error = held_word[28];
  assign high_power = held_word[15:0] >= alarm_thresh;
  assign count = persistence_count[held_partition];
  assign needed = persistence == 4'd0 ? 4'd1 : persistence;

  always_comb begin
    count_next = count;
    if (!rank) begin
      if (error || !high_power) begin
        count_next = 4'd0;
      end else if (count != 4'd15) begin
        count_next = count + 4'd1;
      end
    end
  end

  assign alarm_bit = count_next >= needed && (!rank || high_power);
  assign send = held_valid && (forward || alarm_bit || error);
  assign sent_word = {held_partition, alarm_bit, held_word[28:0]};
  assign alarm_sent = send && alarm_bit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      persistence_count <= '0;
    end else if (held_valid) begin
      persistence_count[held_partition] <= count_next;
    end
  end

  // output queue, its head drives the report port
  logic              pop;
  logic [3:0]        valid_next;
  logic [3:0][31:0]  queue_next;
  logic              slot_taken;

  assign pop = queue_valid[0] && rpt_ready;

  always_comb begin
    valid_next = queue_valid;
    queue_next = queue;
    if (pop) begin
      valid_next = {1'b0, queue_valid[3:1]};
      queue_next = {32'd0, queue[3:1]};
    end
    slot_taken = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (send && !valid_next[entry] && !slot_taken) begin
        valid_next[entry] = 1'b1;
        queue_next[entry] = sent_word;
        slot_taken        = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue       <= '0;
    end else begin
      queue_valid <= valid_next;
      queue       <= queue_next;
    end
  end

  assign rpt_valid = queue_valid[0];
  assign rpt_data = queue[0];

endmodule
