module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             start,
  input  logic [2:0]       fault,
  input  logic [3:0][63:0] epoch_data,
  input  logic [1:0][47:0] map_data,
  output logic [5:0]       bist_en,
  output logic [5:0]       bist_men,
  output logic [5:0]       bist_wen,
  output logic [5:0]       bist_ren,
  output logic [5:0][7:0]  bist_addr,
  output logic [5:0]       bist_value,
  output logic             done,
  output logic [5:0]       fail
);

  logic       running;
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [2:0] drain;
  logic       down;
  logic       last_address;
  logic       do_read;
  logic       do_write;
  logic       value;
  logic [2:0] fault_q;

  // march C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign do_read      = running & (element != 3'd0) & ~second_op;
  assign do_write     = running & (element != 3'd5) & ((element == 3'd0) | second_op);
  assign value        = background ^ (do_write ? element[0] : ~element[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b0;
      element    <= 3'd0;
      address    <= 8'd0;
      second_op  <= 1'b0;
      drain      <= 3'd0;
      done       <= 1'b0;
      fault_q    <= 3'd0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        running <= 1'b0;
        drain   <= 3'd0;
      end else if (start) begin
        running    <= 1'b1;
        background <= 1'b0;
        element    <= 3'd0;
        address    <= 8'd0;
        second_op  <= 1'b0;
        fault_q    <= fault;
      end else if (running) begin
        if ((element != 3'd0) & (element != 3'd5) & ~second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (last_address) begin
            if (element == 3'd5) begin
              if (background) begin
                running <= 1'b0;
                drain   <= 3'd5;
              end else begin
                background <= 1'b1;
                element    <= 3'd0;
                address    <= 8'd0;
              end
            end else begin
              element <= element + 3'd1;
              if ((element != 3'd2) & (element != 3'd4)) begin
                address <= down ? address - 8'd1 : address + 8'd1;
              end
            end
          end else begin
            address <= down ? address - 8'd1 : address + 8'd1;
          end
        end
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
        done  <= drain == 3'd1;
      end
    end
  end

  // one group of port registers and compares for the memories that share a channel
  mbist_group #(
    .WIDTH(64),
    .COUNT(2),
    .FIRST(0)
  ) u_group_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (running),
    .do_read   (do_read),
    .do_write  (do_write),
    .address   (address),
    .value     (value),
    .fault     (fault_q),
    .data      (epoch_data[1:0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[0]),
    .bist_value(bist_value[0]),
    .fail      (fail[1:0])
  );

  mbist_group #(
    .WIDTH(64),
    .COUNT(2),
    .FIRST(2)
  ) u_group_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (running),
    .do_read   (do_read),
    .do_write  (do_write),
    .address   (address),
    .value     (value),
    .fault     (fault_q),
    .data      (epoch_data[3:2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[2]),
    .bist_value(bist_value[2]),
    .fail      (fail[3:2])
  );

  mbist_group #(
    .WIDTH(48),
    .COUNT(2),
    .FIRST(4)
  ) u_group_c (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (running),
    .do_read   (do_read),
    .do_write  (do_write),
    .address   (address),
    .value     (value),
    .fault     (fault_q),
    .data      (map_data),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[4]),
    .bist_value(bist_value[4]),
    .fail      (fail[5:4])
  );

  // both memories of a group share its port registers
  for (genvar k = 1; k < 6; k += 2) begin : g_shared
    assign bist_en[k]    = bist_en[k-1];
    assign bist_men[k]   = bist_men[k-1];
    assign bist_wen[k]   = bist_wen[k-1];
    assign bist_ren[k]   = bist_ren[k-1];
    assign bist_addr[k]  = bist_addr[k-1];
    assign bist_value[k] = bist_value[k-1];
  end

endmodule
