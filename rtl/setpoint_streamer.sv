module setpoint_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         walk_done,
  input  logic         walk_frame,
  output logic [1:0]   frame_busy,
  output logic         read_request,
  output logic         read_frame,
  output logic [7:0]   read_row,
  input  logic         read_grant,
  input  logic [255:0] read_data,
  input  logic         read_valid,
  output logic         setpoint_valid,
  input  logic         setpoint_ready,
  output logic         setpoint_last,
  output logic [255:0] setpoint_data
);

  localparam int DEPTH = 4;

  // frames stream in the order their walks finished
  logic       stream_frame;
  logic       issued_all;
  logic [2:0] reserved;
  logic       transfer;
  logic       frame_end;

  assign transfer = setpoint_valid & setpoint_ready;
  assign frame_end = transfer & setpoint_last;
  assign read_frame = stream_frame;
  assign read_request = frame_busy[stream_frame] & ~issued_all & (reserved < 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy <= '0;
      stream_frame <= 1'b0;
      issued_all <= 1'b0;
      read_row <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (walk_done && walk_frame == f[0]) begin
          frame_busy[f] <= 1'b1;
        end else if (frame_end && stream_frame == f[0]) begin
          frame_busy[f] <= 1'b0;
        end
      end
      if (frame_end) begin
        stream_frame <= ~stream_frame;
        issued_all <= 1'b0;
      end else if (read_grant && read_row == 8'd255) begin
        issued_all <= 1'b1;
      end
      if (read_grant) begin
        read_row <= read_row + 1'b1;
      end
    end
  end

  // the last beat's mark follows its read
  logic [2:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[1:0], read_grant & (read_row == 8'd255)};
    end
  end

  // output queue
  logic [DEPTH-1:0][255:0] queue_data;
  logic [DEPTH-1:0]        queue_last;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic                    port_load;
  logic                    move;
  logic                    bypass;
  logic                    queue_write;
  logic                    queue_read;

  assign port_load = ~setpoint_valid | setpoint_ready;
  assign move = port_load & ((count != 3'd0) | read_valid);
  assign bypass = read_valid & (count == 3'd0);
  assign queue_write = read_valid & ~(bypass & port_load);
  assign queue_read = move & ~bypass;

  for (genvar e = 0; e < DEPTH; e++) begin : u_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic         last_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (queue_write & (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= read_data;
      last_q <= last_delay[2];
    end

    assign queue_data[e] = data_q;
    assign queue_last[e] = last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(queue_write) - 3'(queue_read);
      reserved <= reserved + 3'(read_grant) - 3'(move);
    end
  end

  // port registers
  logic port_clk;

  clock_gate u_port_clock_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint_valid <= 1'b0;
    end else if (port_load) begin
      setpoint_valid <= move;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint_last <= 1'b0;
      setpoint_data <= '0;
    end else if (bypass) begin
      setpoint_last <= last_delay[2];
      setpoint_data <= read_data;
    end else begin
      setpoint_last <= queue_last[read_pointer];
      setpoint_data <= queue_data[read_pointer];
    end
  end

endmodule
