module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_active
);

  localparam int PACKET_BYTES = 7;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_ACK,
    SEND
  } node_state_t;

  node_state_t state;

  logic [6:0][7:0] packet;
  logic            armed;
  logic [3:0]      byte_count;
  logic            dropping;
  logic [2:0]      send_count;

  logic ack_sync;
  logic core_active_sync;

  logic busy;
  logic take_byte;
  logic receive_shift;
  logic send_shift;
  logic complete;
  logic done;
  logic forward;
  logic reserved_set;
  logic refuse;
  logic hop_update;
  logic refuse_answer;
  logic ack_answer;
  logic request_start;

  // handshake inputs from the core domain

  synchronizer u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack),
    .q(ack_sync)
  );

  synchronizer u_core_active_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_active),
    .q(core_active_sync)
  );

  // packet reception

  assign busy = (state != IDLE);
  assign take_byte = armed & ring_in_valid;
  assign receive_shift = take_byte & ~busy & (byte_count < 4'(PACKET_BYTES));
  assign complete = armed & ~ring_in_valid & ~dropping & (byte_count == 4'(PACKET_BYTES));

  // a packet cut by the reset must not be taken, so bytes count only after ring_in_valid was seen low
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      byte_count <= '0;
      dropping <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        armed <= 1'b1;
      end

      if (take_byte && byte_count <= 4'(PACKET_BYTES)) begin
        byte_count <= byte_count + 4'd1;
      end else if (!ring_in_valid) begin
        byte_count <= '0;
      end

      if (take_byte && byte_count == '0) begin
        dropping <= busy;
      end
    end
  end

  // decision on a whole packet

  assign done = packet[1][7];
  assign forward = done | (packet[0] != 8'h00);
  assign reserved_set = (packet[1][5:1] != 5'b00000);
  assign refuse = reserved_set | ~core_active_sync;

  assign hop_update = complete & ~done & (packet[0] != 8'h00);
  assign request_start = (state == WAIT_CLEAR) & core_active_sync & ~ack_sync;
  assign ack_answer = (state == WAIT_ACK) & ack_sync;

  always_comb begin
    case (state)
      IDLE:       refuse_answer = complete & ~forward & refuse;
      WAIT_CLEAR: refuse_answer = ~core_active_sync;
      WAIT_ACK:   refuse_answer = ~ack_sync & ~core_active_sync;
      default:    refuse_answer = 1'b0;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      send_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (complete && (forward || refuse)) begin
            state <= SEND;
          end else if (complete) begin
            state <= WAIT_CLEAR;
          end
        end

        WAIT_CLEAR: begin
          if (!core_active_sync) begin
            state <= SEND;
          end else if (!ack_sync) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end

        // a core reset ends the wait, so a core held in reset cannot hold the ring
        WAIT_ACK: begin
          if (ack_sync || !core_active_sync) begin
            state <= SEND;
            req <= 1'b0;
          end
        end

        SEND: begin
          if (send_count == 3'(PACKET_BYTES - 1)) begin
            state <= IDLE;
            send_count <= '0;
          end else begin
            send_count <= send_count + 3'd1;
          end
        end
      endcase
    end
  end

  // packet buffer

  assign send_shift = (state == SEND);

  always_ff @(posedge ring_clk) begin
    if (receive_shift || send_shift) begin
      packet <= {ring_in_data, packet[6:1]};
    end

    if (hop_update) begin
      packet[0] <= packet[0] - 8'd1;
    end

    if (refuse_answer) begin
      packet[1][7:6] <= 2'b11;
    end

    // read data and error are held by the core while ack is up
    if (ack_answer) begin
      packet[1][7:6] <= {1'b1, ack_error};
      packet[6:3] <= ack_rdata;
    end
  end

  // request registers, held while req is up

  always_ff @(posedge ring_clk) begin
    if (request_start) begin
      req_write <= packet[1][0];
      req_addr <= packet[2];
      req_wdata <= packet[6:3];
    end
  end

  // ring output

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= send_shift;
      ring_out_data <= send_shift ? packet[0] : 8'h00;
    end
  end

endmodule
