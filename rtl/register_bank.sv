module register_bank #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        core_active,
  output logic        ctrl_enable,
  input  logic        status_walk_running,
  input  logic        status_load_open,
  input  logic [1:0]  status_frame_busy,
  input  logic        event_update_accepted,
  input  logic        event_strobe_refused,
  input  logic        event_packet_discarded,
  input  logic [15:0] walk_latency
);

  localparam logic [7:0] INFO_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] UPDATES_ADDRESS = 8'h0C;
  localparam logic [7:0] REFUSED_ADDRESS = 8'h10;
  localparam logic [7:0] DISCARDED_ADDRESS = 8'h14;
  localparam logic [7:0] LATENCY_ADDRESS = 8'h18;

  localparam int COUNTERS = 3;
  localparam logic [15:0] COUNTER_MAX = 16'hFFFF;
  localparam logic [7:0] MOVERS = 8'd32;
  localparam logic [4:0] SETTLE_CYCLES = 5'd31;

  logic                         req_sync;
  logic [4:0]                   settle_count;
  logic                         sync_valid;
  logic                         settled;
  logic                         stale;
  logic                         start;
  logic                         known;
  logic                         writable;
  logic                         access_error;
  logic                         write_strobe;
  logic [31:0]                  read_value;
  logic [COUNTERS-1:0]          counter_event;
  logic [COUNTERS-1:0]          counter_clear;
  logic [COUNTERS-1:0][15:0]    counter;

  // request from the ring domain

  synchronizer u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  // a request already up when the reset ends is answered with an error, because the reset has cleared
  // the registers. The answer waits 31 cycles, so that an answer given just before the reset is taken by
  // the ring side, and req dropped, before new answer data could change while the ring side samples it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      stale <= 1'b1;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      if (sync_valid && !req_sync) begin
        stale <= 1'b0;
      end
    end
  end

  // the synchronizer reads 0 until it has sampled req twice
  assign sync_valid = (settle_count >= 5'd2);
  assign settled = (settle_count == SETTLE_CYCLES);

  // address decode

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (req_addr)
      INFO_ADDRESS: begin
        read_value[7:0] = 8'(LANES);
        read_value[15:8] = MOVERS;
      end
      CONTROL_ADDRESS: begin
        writable = 1'b1;
        read_value[0] = ctrl_enable;
      end
      STATUS_ADDRESS: begin
        read_value[0] = status_walk_running;
        read_value[1] = status_load_open;
        read_value[3:2] = status_frame_busy;
      end
      UPDATES_ADDRESS: begin
        writable = 1'b1;
        read_value[15:0] = counter[0];
      end
      REFUSED_ADDRESS: begin
        writable = 1'b1;
        read_value[15:0] = counter[1];
      end
      DISCARDED_ADDRESS: begin
        writable = 1'b1;
        read_value[15:0] = counter[2];
      end
      LATENCY_ADDRESS: begin
        read_value[15:0] = walk_latency;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign start = settled & req_sync & ~ack;
  assign access_error = stale | ~known | (req_write & ~writable);
  assign write_strobe = start & req_write & ~access_error;

  // four-phase handshake

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (start) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // the answer has no reset, so a core reset never moves it while the ring side samples it
  always_ff @(posedge clk) begin
    if (start) begin
      ack_error <= access_error;
      ack_rdata <= (req_write || access_error) ? req_wdata : read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // control

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_strobe && req_addr == CONTROL_ADDRESS) begin
      ctrl_enable <= req_wdata[0];
    end
  end

  // event counters

  assign counter_event = {event_packet_discarded, event_strobe_refused, event_update_accepted};
  assign counter_clear[0] = write_strobe & (req_addr == UPDATES_ADDRESS);
  assign counter_clear[1] = write_strobe & (req_addr == REFUSED_ADDRESS);
  assign counter_clear[2] = write_strobe & (req_addr == DISCARDED_ADDRESS);

  // an event in the cycle of a clearing write is kept, so the counter then reads 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= {15'd0, counter_event[i]};
        end else if (counter_event[i] && counter[i] != COUNTER_MAX) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

endmodule
