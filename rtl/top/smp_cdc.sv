module smp_cdc (
  input  logic       clk_adc,
  input  logic       clk_core,
  input  logic       rst_adc_n,
  input  logic       rst_core_n,
  input  logic       test_mode,

  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  input  logic       epoch_strobe,

  output logic       head_valid,
  output logic [3:0] head_i,
  output logic [3:0] head_q,
  output logic       head_mark,
  input  logic       pop,
  input  logic       cancelling,
  input  logic       commit,

  output logic       strobe_seen,
  output logic       commit_pending,
  output logic       gap
);

  logic write_rst_n;
  logic read_rst_n;

  // Each end is reset by its own domain's reset alone and learns of the other end's reset from that end's up
  // flag, so that no register changes between its readers' clock edges.
  rst_sync u_write_reset (
    .clk      (clk_adc),
    .rst_in_n (rst_adc_n),
    .test_mode(test_mode),
    .rst_out_n(write_rst_n)
  );

  rst_sync u_read_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(read_rst_n)
  );

  logic [8:0] memory [8];
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_gray_late;
  logic [3:0] write_gray_synced;
  logic [3:0] write_gray_late;
  logic       write_up;
  logic       write_up_synced;
  logic       read_up;
  logic       read_up_synced;
  logic       overflow_toggle;
  logic       overflow_synced;
  logic       overflow_seen;
  logic       strobe_toggle;
  logic       strobe_synced;
  logic       strobe_last;

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit u_read_pointer (
      .clk  (clk_adc),
      .rst_n(write_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_synced[bit_index])
    );

    sync_bit u_write_pointer (
      .clk  (clk_core),
      .rst_n(read_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_synced[bit_index])
    );
  end

  sync_bit u_read_up (
    .clk  (clk_adc),
    .rst_n(write_rst_n),
    .d    (read_up),
    .q    (read_up_synced)
  );

  sync_bit u_strobe (
    .clk  (clk_adc),
    .rst_n(write_rst_n),
    .d    (strobe_toggle),
    .q    (strobe_synced)
  );

  sync_bit u_overflow (
    .clk  (clk_core),
    .rst_n(read_rst_n),
    .d    (overflow_toggle),
    .q    (overflow_synced)
  );

  // write side
  logic       write_live;
  logic       full;
  logic       mark;
  logic [3:0] write_binary_next;

  // A reset of one end clears its up flag and its pointer at the same moment. Pointers cross one stage later
  // than the up flags, so each end sees the other end down before it sees such a pointer.
  assign write_live = read_up_synced && write_up;
  assign full = write_gray == {~read_gray_late[3:2], read_gray_late[1:0]};
  assign mark = strobe_synced ^ strobe_last;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_adc or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_up        <= 1'b0;
      strobe_last     <= 1'b0;
      read_gray_late  <= '0;
      write_binary    <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      write_up       <= read_up_synced;
      strobe_last    <= strobe_synced;
      read_gray_late <= read_gray_synced;
      if (!read_up_synced) begin
        write_binary <= '0;
        write_gray   <= '0;
      end else if (write_live && !full) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
      if (write_live && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  always_ff @(posedge clk_adc) begin
    if (write_live && !full) begin
      memory[write_binary[2:0]] <= {mark, smp_q, smp_i};
    end
  end

  // read side
  logic       read_live;
  logic       restart;
  logic       drain;
  logic       advance;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray_next;

  // write_up is synchronized without a reset, so that after a core reset the read side waits for the write side
  // to show that it has seen the read side down, however short the reset was
  sync_bit_no_reset u_write_up (
    .clk(clk_core),
    .d  (write_up),
    .q  (write_up_synced)
  );

  assign read_live = read_up && write_up_synced;

  // a marked word waits for the commit while cancellation is stopped
  assign drain = !cancelling && head_valid && !(head_mark && commit_pending);
  assign advance = pop || drain;
  assign read_binary_next = read_binary + {3'b0, advance};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  assign {head_mark, head_q, head_i} = memory[read_binary[2:0]];

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_up         <= 1'b0;
      restart         <= 1'b1;
      write_gray_late <= '0;
      read_binary     <= '0;
      read_gray       <= '0;
      head_valid      <= 1'b0;
      overflow_seen   <= 1'b0;
      gap             <= 1'b0;
    end else begin
      if (!write_up_synced) begin
        read_up <= 1'b1;
      end
      restart         <= !read_live;
      write_gray_late <= write_gray_synced;
      overflow_seen   <= overflow_synced;
      gap             <= read_live && (restart || overflow_synced != overflow_seen);
      if (!read_live) begin
        read_binary <= '0;
        read_gray   <= '0;
        head_valid  <= 1'b0;
      end else begin
        read_binary <= read_binary_next;
        read_gray   <= read_gray_next;
        head_valid  <= read_gray_next != write_gray_late;
      end
    end
  end

  // epoch strobe and commit
  logic commit_clear;

  assign commit_clear = commit || gap;

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      strobe_seen    <= 1'b0;
      strobe_toggle  <= 1'b0;
      commit_pending <= 1'b0;
    end else if (!read_live) begin
      strobe_seen    <= 1'b0;
      strobe_toggle  <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      strobe_seen <= epoch_strobe;
      if (strobe_seen && (!commit_pending || commit_clear)) begin
        strobe_toggle <= ~strobe_toggle;
      end
      commit_pending <= strobe_seen || (commit_pending && !commit_clear);
    end
  end

endmodule
