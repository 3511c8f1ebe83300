module read_path (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              quiet_n,
  input  logic              walk_enable,
  input  logic              tile_done,
  input  logic              write_frame,
  input  logic [7:0][15:0]  setpoint,
  input  logic              walk_frame,
  output logic              walk_done,
  output logic [1:0]        frame_busy,
  output logic              read_request,
  output logic              read_grant,
  output logic [7:0]        read_row,
  output logic              setpoint_valid,
  input  logic              setpoint_ready,
  output logic              setpoint_last,
  output logic [255:0]      setpoint_data
);

  logic         walk_clk;
  logic         read_frame;
  logic [255:0] read_data;
  logic         read_valid;

  clock_gate u_walk_clock_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (1'b0),
    .gated_clk   (walk_clk)
  );

  setpoint_store #(
    .LANES (8)
  ) u_setpoint_store (
    .clk          (clk),
    .walk_clk     (walk_clk),
    .rst_n        (rst_n),
    .quiet_n      (quiet_n),
    .scan_en      (1'b0),
    .tile_done    (tile_done),
    .write_frame  (write_frame),
    .setpoint     (setpoint),
    .read_request (read_request),
    .read_frame   (read_frame),
    .read_row     (read_row),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .walk_done    (walk_done)
  );

  setpoint_streamer u_setpoint_streamer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .walk_done      (walk_done),
    .walk_frame     (walk_frame),
    .frame_busy     (frame_busy),
    .read_request   (read_request),
    .read_frame     (read_frame),
    .read_row       (read_row),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .setpoint_valid (setpoint_valid),
    .setpoint_ready (setpoint_ready),
    .setpoint_last  (setpoint_last),
    .setpoint_data  (setpoint_data)
  );

endmodule
