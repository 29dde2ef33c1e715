module alarm (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       report_valid,
  input  logic [3:0][31:0] report_data,
  output logic [3:0]       report_pop,

  input  logic [15:0]      alarm_thresh,
  input  logic [3:0]       persistence,
  input  logic             forward,
  input  logic             error_alarm,
  output logic             alarm_sent,

  output logic             rpt_valid,
  output logic [31:0]      rpt_data,
  input  logic             rpt_ready
);

  logic            gated_clk;
  logic            held_valid;
  logic            filtered_valid;
  logic [31:0]     filtered_word;
  logic [1:0]      behind_count;
  logic [2:0]      queued;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (|report_valid || held_valid || filtered_valid || rpt_valid || behind_count != 2'd0
                 || alarm_sent),
    .test_enable(test_mode),
    .gclk       (gated_clk)
  );

  // round robin from the partition after the last one granted
  logic [1:0]  last_grant;
  logic [1:0]  grant;
  logic [3:0]  select;
  logic [1:0]  first;
  logic [1:0]  candidate;
  logic        granted;
  logic        room;
  logic [1:0]  held_partition;
  logic [31:0] held_word;

  // a word in flight keeps a queue entry free for itself
  assign queued = {2'b0, rpt_valid} + {1'b0, behind_count} + {2'b0, held_valid} + {2'b0, filtered_valid};
  assign room = queued < 3'd4;

  // The grant is one-hot, with the candidates' places taken from the registered last grant, so that no encoded
  // partition number lies between the ports' valid flags and the word's mux.
  always_comb begin
    first  = last_grant + 2'd1;
    select = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = first + offset[1:0];
      if (report_valid[candidate]) begin
        select = 4'd1 << candidate;
      end
    end
    grant      = {select[3] | select[2], select[3] | select[1]};
    granted    = (report_valid != 4'd0) & room;
    report_pop = select & {4{room}};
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
      held_word      <= ({32{select[0]}} & report_data[0]) | ({32{select[1]}} & report_data[1])
                        | ({32{select[2]}} & report_data[2]) | ({32{select[3]}} & report_data[3]);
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

  assign alarm_bit = (count_next >= needed && (!rank || high_power)) || (error_alarm && error);
  assign send = held_valid && (forward || alarm_bit || error);
  assign sent_word = {held_partition, alarm_bit, held_word[28:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      persistence_count <= '0;
      alarm_sent        <= 1'b0;
      filtered_valid    <= 1'b0;
    end else begin
      alarm_sent     <= send && alarm_bit;
      filtered_valid <= send;
      if (held_valid) begin
        persistence_count[held_partition] <= count_next;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    filtered_word <= sent_word;
  end

  // output queue behind the port register
  logic              pop;
  logic              head_free;
  logic [31:0]       behind [3];
  logic [31:0]       behind_head;
  logic [1:0]        behind_read;
  logic [1:0]        behind_write;
  logic              behind_take;
  logic              behind_put;
  logic              head_next_valid;
  logic [31:0]       head_next_data;

  assign behind_head = behind_read == 2'd0 ? behind[0] : behind_read == 2'd1 ? behind[1] : behind[2];
  assign pop = rpt_valid && rpt_ready;
  assign head_free = !rpt_valid || pop;
  assign behind_take = head_free && behind_count != 2'd0;

  // a new word goes straight to the port register when nothing waits ahead of it
  assign behind_put = filtered_valid && !(head_free && behind_count == 2'd0);
  assign head_next_valid = behind_count != 2'd0 || filtered_valid;
  assign head_next_data = behind_count != 2'd0 ? behind_head : filtered_valid ? filtered_word : 32'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid    <= 1'b0;
      rpt_data     <= '0;
      behind_read  <= '0;
      behind_write <= '0;
      behind_count <= '0;
    end else begin
      if (head_free) begin
        rpt_valid <= head_next_valid;
        rpt_data  <= head_next_data;
      end

      if (behind_take) begin
        behind_read <= behind_read == 2'd2 ? 2'd0 : behind_read + 2'd1;
      end
      if (behind_put) begin
        behind_write <= behind_write == 2'd2 ? 2'd0 : behind_write + 2'd1;
      end
      behind_count <= behind_count + {1'b0, behind_put} - {1'b0, behind_take};
    end
  end

  // A new word comes only while at most two entries wait, so the entry at the write pointer is free. The word
  // is written there whether or not it stays, which keeps rpt_ready off the write enables.
  always_ff @(posedge gated_clk) begin
    if (filtered_valid) begin
      behind[behind_write] <= filtered_word;
    end
  end

endmodule
