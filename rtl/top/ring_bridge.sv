module ring_bridge (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        rst_ring_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        access_req,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        access_busy
);

  localparam logic [7:0] NODE = 8'h4A;

  typedef enum logic [2:0] {
    ROUTE_DIRECT,
    ROUTE_BUFFER,
    ROUTE_TRIAL,
    ROUTE_TAKE,
    ROUTE_DROP
  } route_t;

  typedef enum logic [1:0] {
    SOURCE_DIRECT,
    SOURCE_BUFFER,
    SOURCE_ANSWER
  } source_t;

  // node and handshake resets
  logic ring_rst_n;
  logic node_rst_n;
  logic core_side_rst_n;

  rst_sync u_ring_reset (
    .clk      (clk_ring),
    .rst_in_n (rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  // The node leaves reset two ring cycles after its input framing, which by then knows whether a frame is
  // under way. Such a frame is dropped whole, and one that starts later passes whole.
  rst_sync u_node_reset (
    .clk      (clk_ring),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(node_rst_n)
  );

  // Each end is reset by its own domain's reset alone and learns of the other end's reset from that end's
  // up flag, so that no register changes between its readers' clock edges.
  rst_sync u_core_side_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_side_rst_n)
  );

  // handshake, ring side
  logic        request_toggle;
  logic        answer_synced;
  logic        answer_late;
  logic        answer_seen;
  logic        answer_event;
  logic        ring_up;
  logic        core_up;
  logic        core_up_synced;
  logic        answer_toggle;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] core_answer_data;
  logic        core_answer_error;

  sync_bit u_answer_sync (
    .clk  (clk_ring),
    .rst_n(ring_rst_n),
    .d    (answer_toggle),
    .q    (answer_synced)
  );

  sync_bit u_core_up_sync (
    .clk  (clk_ring),
    .rst_n(ring_rst_n),
    .d    (core_up),
    .q    (core_up_synced)
  );

  // input framing
  logic       in_frame_last;
  logic [2:0] in_last_index;
  logic [2:0] in_index;
  logic       first_byte;

  assign first_byte = ring_in_frame && !in_frame_last;
  assign in_index = first_byte ? 3'd0 : in_last_index + 3'd1;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame_last <= 1'b0;
      in_last_index <= '0;
    end else begin
      in_frame_last <= ring_in_frame;
      if (ring_in_frame) begin
        in_last_index <= in_index;
      end
    end
  end

  // pass buffer with a tentative tail for a frame that may be a request
  logic [8:0] pass_buffer [16];
  logic [4:0] write_pointer;
  logic [4:0] commit_pointer;
  logic [4:0] read_pointer;
  logic       buffer_empty;
  logic       buffer_readable;
  logic       buffer_full;
  logic [8:0] buffer_head;

  assign buffer_empty = write_pointer == read_pointer;
  assign buffer_readable = commit_pointer != read_pointer;
  assign buffer_full = write_pointer == {~read_pointer[4], read_pointer[3:0]};
  assign buffer_head = pass_buffer[read_pointer[3:0]];

  // route of each byte
  logic    pending;
  logic    waiting;
  logic    answer_ready;
  logic    answer_error;
  logic    toward_node;
  logic    reply_busy;
  logic    reply;
  logic    start_answer;
  logic    direct_free;
  route_t  route;
  route_t  byte_route;
  logic [7:0] pass_byte;

  assign start_answer = answer_ready && !ring_out_frame && buffer_empty;
  assign direct_free = !ring_out_frame && buffer_empty && !start_answer;

  always_comb begin
    byte_route = route;
    if (first_byte) begin
      if (ring_in_data == NODE && !pending && core_up_synced) begin
        byte_route = ROUTE_TRIAL;
      end else if (direct_free) begin
        byte_route = ROUTE_DIRECT;
      end else begin
        byte_route = ROUTE_BUFFER;
      end
    end else if (route == ROUTE_TRIAL) begin
      byte_route = ring_in_data[7] ? ROUTE_BUFFER : ROUTE_TAKE;
    end
  end

  // a request that cannot be served passes in place as an error answer
  always_comb begin
    pass_byte = ring_in_data;
    if (in_index == 3'd1 && toward_node && !ring_in_data[7]) begin
      pass_byte = {1'b1, 1'b1, reply_busy, 4'd0, ring_in_data[0]};
    end
    if (in_index >= 3'd4 && reply) begin
      pass_byte = '0;
    end
  end

  always_ff @(posedge clk_ring or negedge node_rst_n) begin
    if (!node_rst_n) begin
      route       <= ROUTE_DROP;
      toward_node <= 1'b0;
      reply_busy  <= 1'b0;
      reply       <= 1'b0;
    end else if (!ring_in_frame) begin
      route <= ROUTE_DROP;
    end else begin
      route <= byte_route;
      if (first_byte) begin
        toward_node <= ring_in_data == NODE && byte_route != ROUTE_TRIAL;
        reply_busy  <= pending;
        reply       <= 1'b0;
      end
      if (in_index == 3'd1) begin
        reply <= toward_node && !ring_in_data[7];
      end
    end
  end

  logic buffer_write;

  assign buffer_write = ring_in_frame && (byte_route == ROUTE_BUFFER || byte_route == ROUTE_TRIAL) && !buffer_full;

  always_ff @(posedge clk_ring) begin
    if (buffer_write) begin
      pass_buffer[write_pointer[3:0]] <= {in_index == 3'd0, pass_byte};
    end
  end

  // take a request for this node
  logic take_last;

  assign take_last = ring_in_frame && byte_route == ROUTE_TAKE && in_index == 3'd7;

  always_ff @(posedge clk_ring) begin
    if (ring_in_frame && byte_route == ROUTE_TAKE) begin
      case (in_index)
        3'd1:    request_we <= ring_in_data[0];
        3'd2:    request_addr[15:8] <= ring_in_data;
        3'd3:    request_addr[7:0] <= ring_in_data;
        3'd4:    request_wdata[31:24] <= ring_in_data;
        3'd5:    request_wdata[23:16] <= ring_in_data;
        3'd6:    request_wdata[15:8] <= ring_in_data;
        3'd7:    request_wdata[7:0] <= ring_in_data;
        default: begin
        end
      endcase
    end
  end

  // A core reset clears core_up and may flip answer_toggle at the same moment. The answer crosses one stage
  // later than core_up, so the node sees the core down no later than such a flip.
  assign answer_event = answer_late != answer_seen;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up        <= 1'b0;
      request_toggle <= 1'b0;
      answer_late    <= 1'b0;
      answer_seen    <= 1'b0;
    end else begin
      ring_up     <= core_up_synced;
      answer_late <= answer_synced;
      answer_seen <= answer_late;
      if (!core_up_synced) begin
        request_toggle <= 1'b0;
      end else if (take_last) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // output sequencing
  source_t    source;
  logic [2:0] out_index;
  logic [31:0] answer_data;
  logic       answer_last;
  logic [7:0] answer_byte;

  always_comb begin
    case (out_index)
      3'd0:    answer_byte = {1'b1, answer_error, 5'd0, request_we};
      3'd1:    answer_byte = request_addr[15:8];
      3'd2:    answer_byte = request_addr[7:0];
      3'd3:    answer_byte = answer_data[31:24];
      3'd4:    answer_byte = answer_data[23:16];
      3'd5:    answer_byte = answer_data[15:8];
      default: answer_byte = answer_data[7:0];
    endcase
  end

  assign answer_last = ring_out_frame && source == SOURCE_ANSWER && out_index == 3'd6;

  always_ff @(posedge clk_ring or negedge node_rst_n) begin
    if (!node_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
      out_index      <= '0;
      source         <= SOURCE_DIRECT;
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_pointer   <= '0;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
      out_index      <= out_index + 3'd1;

      if (ring_out_frame && out_index != 3'd7) begin
        case (source)
          SOURCE_DIRECT: begin
            if (ring_in_frame && byte_route == ROUTE_DIRECT) begin
              ring_out_frame <= 1'b1;
              ring_out_data  <= pass_byte;
            end
          end
          SOURCE_BUFFER: begin
            if (buffer_readable && !buffer_head[8]) begin
              ring_out_frame <= 1'b1;
              ring_out_data  <= buffer_head[7:0];
              read_pointer   <= read_pointer + 5'd1;
            end
          end
          default: begin
            ring_out_frame <= 1'b1;
            ring_out_data  <= answer_byte;
          end
        endcase
      end else if (!ring_out_frame) begin
        out_index <= '0;
        if (start_answer) begin
          ring_out_frame <= 1'b1;
          ring_out_data  <= NODE;
          source         <= SOURCE_ANSWER;
        end else if (buffer_readable && buffer_head[8]) begin
          ring_out_frame <= 1'b1;
          ring_out_data  <= buffer_head[7:0];
          source         <= SOURCE_BUFFER;
          read_pointer   <= read_pointer + 5'd1;
        end else if (ring_in_frame && byte_route == ROUTE_DIRECT) begin
          ring_out_frame <= 1'b1;
          ring_out_data  <= pass_byte;
          source         <= SOURCE_DIRECT;
        end
      end

      if (buffer_write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (buffer_write && byte_route == ROUTE_BUFFER) begin
        commit_pointer <= write_pointer + 5'd1;
      end
      if (ring_in_frame && byte_route == ROUTE_TAKE && route == ROUTE_TRIAL) begin
        write_pointer <= commit_pointer;
      end
      if (!ring_in_frame && route == ROUTE_TRIAL) begin
        write_pointer <= commit_pointer;
      end
    end
  end

  // pending request and its answer
  always_ff @(posedge clk_ring or negedge node_rst_n) begin
    if (!node_rst_n) begin
      pending      <= 1'b0;
      waiting      <= 1'b0;
      answer_ready <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      if (take_last) begin
        pending <= 1'b1;
        waiting <= core_up_synced;
        if (!core_up_synced) begin
          answer_ready <= 1'b1;
          answer_error <= 1'b1;
        end
      end else if (waiting && !core_up_synced) begin
        waiting      <= 1'b0;
        answer_ready <= 1'b1;
        answer_error <= 1'b1;
      end else if (waiting && answer_event) begin
        waiting      <= 1'b0;
        answer_ready <= 1'b1;
        answer_error <= core_answer_error;
      end else if (answer_last) begin
        pending      <= 1'b0;
        answer_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (take_last) begin
      answer_data <= '0;
    end else if (waiting && !core_up_synced) begin
      answer_data <= '0;
    end else if (waiting && answer_event) begin
      answer_data <= core_answer_error ? 32'd0 : core_answer_data;
    end
  end

  // handshake, core side
  logic request_synced;
  logic request_late;
  logic ring_up_synced;
  logic request_seen;
  logic serving;
  logic discard;
  logic take;

  sync_bit u_request_sync (
    .clk  (clk_core),
    .rst_n(core_side_rst_n),
    .d    (request_toggle),
    .q    (request_synced)
  );

  // ring_up is synchronized without a reset, so that after a core reset the core side waits for the ring side to
  // show that it has seen the core down, however short the reset was
  sync_bit_no_reset u_ring_up_sync (
    .clk(clk_core),
    .d  (ring_up),
    .q  (ring_up_synced)
  );

  assign take = core_up && ring_up_synced && request_late != request_seen && !serving && !access_busy;

  // The ring reset clears ring_up and request_toggle together, and the request crosses one stage later, so the
  // core side sees the ring down first. An access that is in service then completes, and its answer is dropped.
  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_up       <= 1'b0;
      request_late  <= 1'b0;
      request_seen  <= 1'b0;
      serving       <= 1'b0;
      discard       <= 1'b0;
      access_req    <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      request_late <= request_synced;
      access_req   <= take;
      if (!ring_up_synced) begin
        core_up <= 1'b1;
      end
      if (!ring_up_synced) begin
        request_seen <= 1'b0;
      end else if (take) begin
        request_seen <= request_late;
      end
      if (take) begin
        serving <= 1'b1;
      end else if (serving && access_ack) begin
        serving <= 1'b0;
        discard <= 1'b0;
        if (ring_up_synced && !discard) begin
          answer_toggle <= ~answer_toggle;
        end
      end else if (serving && !ring_up_synced) begin
        discard <= 1'b1;
      end
    end
  end

  // request words are held on the ring side until the answer returns
  always_ff @(posedge clk_core) begin
    if (take) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
    if (serving && access_ack) begin
      core_answer_error <= access_error;
      if (access_error) begin
        core_answer_data <= '0;
      end else if (access_we) begin
        core_answer_data <= access_wdata;
      end else begin
        core_answer_data <= access_rdata;
      end
    end
  end

endmodule
