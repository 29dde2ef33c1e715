module mbist_group #(
  parameter int WIDTH = 64,
  parameter int COUNT = 2,
  parameter int FIRST = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      start,
  input  logic [2:0]                fault,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic                      bist_en,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [7:0]                bist_addr,
  output logic                      bist_value,
  output logic                      done,
  output logic [COUNT-1:0]          fail
);

  logic             running;
  logic             background;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             second_op;
  logic [2:0]       drain;
  logic             down;
  logic             last_address;
  logic             do_read;
  logic             do_write;
  logic             value;
  logic [COUNT-1:0] flip;
  logic [1:0]       read_p;
  logic [1:0]       expect_p;

  // every group runs its own copy of the march from the shared start, so that only start, clear, the fault
  // selection and the results cross the corridor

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
      flip       <= '0;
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
        for (int k = 0; k < COUNT; k++) begin
          flip[k] <= fault == 3'(FIRST + k + 1);
        end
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

  // port registers beside the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 8'd0;
      bist_value <= 1'b0;
      read_p     <= 2'd0;
      expect_p   <= 2'd0;
    end else begin
      bist_en    <= running;
      bist_men   <= do_read | do_write;
      bist_wen   <= do_write;
      bist_ren   <= do_read;
      bist_addr  <= address;
      bist_value <= value;
      read_p     <= {read_p[0], bist_ren};
      expect_p   <= {expect_p[0], bist_value};
    end
  end

  // compare the read word two cycles after its read
  for (genvar k = 0; k < COUNT; k++) begin : g_compare
    logic [WIDTH-1:0] expected;

    assign expected = {{(WIDTH-1){expect_p[1]}}, expect_p[1] ^ flip[k]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[k] <= 1'b0;
      end else if (start) begin
        fail[k] <= 1'b0;
      end else if (read_p[1] & (data[k] != expected)) begin
        fail[k] <= 1'b1;
      end
    end
  end

endmodule
