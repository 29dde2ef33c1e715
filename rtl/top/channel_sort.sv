module channel_sort (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      enable,
  input  logic [7:0][7:0] amplitude,
  output logic [7:0][2:0] order
);

  // one bit for each pair c < d
  function automatic int pair(int first, int second);
    return first * (15 - first) / 2 + second - first - 1;
  endfunction

  logic [27:0] ahead;
  logic [7:0][2:0] rank;
  logic [7:0][2:0] position;

  // first stage: strongest first, the lower channel on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '1;
    end else begin
      for (int first = 0; first < 8; first++) begin
        for (int second = first + 1; second < 8; second++) begin
          ahead[pair(first, second)] <= {enable[first], amplitude[first]} >= {enable[second], amplitude[second]};
        end
      end
    end
  end

  // second stage: rank of each channel, then its inverse
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      rank[channel] = '0;
      for (int other = 0; other < 8; other++) begin
        if (other < channel && ahead[pair(other, channel)]) begin
          rank[channel] = rank[channel] + 3'd1;
        end
        if (other > channel && !ahead[pair(channel, other)]) begin
          rank[channel] = rank[channel] + 3'd1;
        end
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      position[slot] = '0;
      for (int channel = 0; channel < 8; channel++) begin
        if (rank[channel] == 3'(slot)) begin
          position[slot] = position[slot] | 3'(channel);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        order[slot] <= 3'(slot);
      end
    end else begin
      order <= position;
    end
  end

endmodule
