// One node of the byte-serial register ring. Frames for other nodes leave one
// cycle after they arrive, with the hop count decremented. We take a frame with
// hop 0 and the answered bit clear, hand it to the core domain through a
// four-phase request and acknowledge handshake, and send it on with the
// answered bit, status and data. The core-side responder performs the access on
// the reg_* bus, or answers status 2 itself while core_busy is high, and only
// the handshake and the ring reset clear it.
module qpc_ring_node
  import qpc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        clk,
  input  logic        core_busy,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  // Ring side

  typedef enum logic [1:0] {
    MODE_PASS,
    MODE_TAKE,
    MODE_LATE,
    MODE_DROP
  } frame_mode_e;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_REQUEST,
    NODE_SEND,
    NODE_RELEASE
  } node_state_e;

  logic [2:0]  in_count;
  frame_mode_e in_mode;
  node_state_e node_state;
  logic [2:0]  send_index;
  logic        ring_req;
  logic        ack_ring;

  logic [6:0]  frame_cmd;
  logic [7:0]  frame_addr;
  logic [31:0] frame_data;
  logic [1:0]  frame_status;

  logic        late_valid;
  logic [7:0]  late_data;

  // Core-side answer, stable while the acknowledge is high
  logic [1:0]  resp_status;
  logic [31:0] resp_data;

  logic in_first;
  logic in_last;
  logic node_free;

  assign in_first  = ring_in_valid && in_count == 3'd0;
  assign in_last   = ring_in_valid && in_count == 3'd7;
  assign node_free = node_state == NODE_IDLE && !late_valid;

  // Byte position within the incoming frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      in_count <= 3'd0;
    else if (!ring_in_valid)
      in_count <= 3'd0;
    else
      in_count <= in_count + 3'd1;
  end

  // Frame handling
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_mode        <= MODE_DROP;
      node_state     <= NODE_IDLE;
      send_index     <= 3'd0;
      ring_req       <= 1'b0;
      frame_cmd      <= '0;
      frame_addr     <= '0;
      frame_data     <= '0;
      frame_status   <= '0;
      late_valid     <= 1'b0;
      late_data      <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      late_valid     <= 1'b0;
      late_data      <= '0;

      // Drain the delay stage of a late frame
      if (late_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= late_data;
      end

      // First byte decides the frame's fate
      if (in_first) begin
        if (!node_free) begin
          in_mode <= MODE_DROP;
        end else if (ring_in_data == 8'd0) begin
          in_mode    <= MODE_TAKE;
          node_state <= NODE_RECEIVE;
        end else begin
          in_mode        <= MODE_PASS;
          ring_out_valid <= 1'b1;
          ring_out_data  <= ring_in_data - 8'd1;
        end
      end else if (ring_in_valid) begin
        case (in_mode)
          MODE_PASS: begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= ring_in_data;
          end

          // An answered frame with hop 0 is only known at its command byte,
          // after its first byte should have left. Such a frame goes on with
          // one extra cycle of delay, its hop count decremented to 0xff.
          MODE_TAKE: begin
            if (in_count == 3'd1 && ring_in_data[7]) begin
              in_mode        <= MODE_LATE;
              node_state     <= NODE_IDLE;
              ring_out_valid <= 1'b1;
              ring_out_data  <= 8'hff;
              late_valid     <= 1'b1;
              late_data      <= ring_in_data;
            end else begin
              case (in_count)
                3'd1:    frame_cmd         <= ring_in_data[6:0];
                3'd2:    frame_addr        <= ring_in_data;
                3'd4:    frame_data[7:0]   <= ring_in_data;
                3'd5:    frame_data[15:8]  <= ring_in_data;
                3'd6:    frame_data[23:16] <= ring_in_data;
                3'd7:    frame_data[31:24] <= ring_in_data;
                default: ;
              endcase
              if (in_last) begin
                node_state <= NODE_REQUEST;
                ring_req   <= 1'b1;
              end
            end
          end

          MODE_LATE: begin
            late_valid <= 1'b1;
            late_data  <= ring_in_data;
          end

          default: ;
        endcase
      end

      // A frame cut short before we hold it whole is abandoned
      if (node_state == NODE_RECEIVE && !ring_in_valid)
        node_state <= NODE_IDLE;

      // Answer taken from the core side
      if (node_state == NODE_REQUEST && ack_ring) begin
        ring_req     <= 1'b0;
        frame_status <= resp_status;
        if (!frame_cmd[0])
          frame_data <= resp_data;
        send_index <= 3'd0;
        node_state <= NODE_SEND;
      end

      // Answered frame out, hop count left at 0
      if (node_state == NODE_SEND) begin
        ring_out_valid <= 1'b1;
        case (send_index)
          3'd0: ring_out_data <= 8'd0;
          3'd1: ring_out_data <= {1'b1, frame_cmd};
          3'd2: ring_out_data <= frame_addr;
          3'd3: ring_out_data <= {6'd0, frame_status};
          3'd4: ring_out_data <= frame_data[7:0];
          3'd5: ring_out_data <= frame_data[15:8];
          3'd6: ring_out_data <= frame_data[23:16];
          3'd7: ring_out_data <= frame_data[31:24];
        endcase
        send_index <= send_index + 3'd1;
        if (send_index == 3'd7)
          node_state <= NODE_RELEASE;
      end

      // The next request waits for the acknowledge to fall
      if (node_state == NODE_RELEASE && !ack_ring)
        node_state <= NODE_IDLE;
    end
  end

  // Crossings

  logic ring_rst_core_n;
  logic core_req;
  logic core_ack;

  qpc_sync u_sync_ring_rst (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_core_n)
  );

  qpc_sync u_sync_req (
    .clk   (clk),
    .rst_n (ring_rst_core_n),
    .d     (ring_req),
    .q     (core_req)
  );

  qpc_sync u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (ack_ring)
  );

  // Core-side responder

  logic core_pending;

  // The request fields are captured from ring-side flops that hold still
  // while the request is up, so they need no synchronizer of their own.
  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      core_pending <= 1'b0;
      core_ack     <= 1'b0;
      reg_write    <= 1'b0;
      reg_addr     <= '0;
      reg_wdata    <= '0;
      resp_status  <= '0;
      resp_data    <= '0;
    end else if (core_ack) begin
      if (!core_req)
        core_ack <= 1'b0;
    end else if (core_pending) begin
      core_pending <= 1'b0;
      core_ack     <= 1'b1;
      if (core_busy) begin
        resp_status <= RING_IN_RESET;
        resp_data   <= '0;
      end else begin
        resp_status <= reg_status;
        resp_data   <= (reg_status == RING_DONE) ? reg_rdata : '0;
      end
    end else if (core_req) begin
      core_pending <= 1'b1;
      reg_write    <= frame_cmd[0];
      reg_addr     <= frame_addr;
      reg_wdata    <= frame_data;
    end
  end

  // core_busy is looked at in the very cycle of the access, so a core reset
  // that starts there turns the access into status 2 and never loses a write
  // that was answered with status 0.
  assign reg_req = core_pending && !core_busy;

endmodule
