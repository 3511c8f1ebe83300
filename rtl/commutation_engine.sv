module commutation_engine #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_strobe,
  input  logic         mover_valid,
  output logic         mover_ready,
  input  logic         mover_last,
  input  logic [63:0]  mover_data,
  output logic         setpoint_valid,
  input  logic         setpoint_ready,
  output logic         setpoint_last,
  output logic [255:0] setpoint_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int ROWS = LANES / 4;
  localparam int Y_BITS = (LANES == 16) ? 4 : 5;
  localparam int TILE_BITS = (LANES == 16) ? 8 : 9;

  // the chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_quiet_n;
  logic core_rst_n;
  logic ring_reset_n;

  reset_synchronizer #(
    .SYNC_ASSERT (1)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .quiet_n   (core_quiet_n),
    .rst_out_n (core_rst_n)
  );

  reset_synchronizer #(
    .SYNC_ASSERT (0)
  ) u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .quiet_n   (),
    .rst_out_n (ring_reset_n)
  );

  // register ring and its crossing
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic        core_active;
  logic        ctrl_enable;
  logic        walk_running;
  logic        load_open;
  logic [1:0]  frame_busy;
  logic        event_update_accepted;
  logic        event_strobe_refused;
  logic        event_packet_discarded;
  logic [15:0] walk_latency;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (request),
    .req_write      (request_write),
    .req_addr       (request_address),
    .req_wdata      (request_data),
    .ack            (acknowledge),
    .ack_rdata      (acknowledge_data),
    .ack_error      (acknowledge_error),
    .core_active    (core_active)
  );

  register_bank #(
    .LANES (LANES)
  ) u_register_bank (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .req                    (request),
    .req_write              (request_write),
    .req_addr               (request_address),
    .req_wdata              (request_data),
    .ack                    (acknowledge),
    .ack_rdata              (acknowledge_data),
    .ack_error              (acknowledge_error),
    .core_active            (core_active),
    .ctrl_enable            (ctrl_enable),
    .status_walk_running    (walk_running),
    .status_load_open       (load_open),
    .status_frame_busy      (frame_busy),
    .event_update_accepted  (event_update_accepted),
    .event_strobe_refused   (event_strobe_refused),
    .event_packet_discarded (event_packet_discarded),
    .walk_latency           (walk_latency)
  );

  // walk pipeline clock, from the record read to the store write
  logic walk_clk;

  clock_gate u_walk_clock_gate (
    .clk         (clk),
    .enable      (walk_running),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  // mover port
  logic              record_set;
  logic [4:0]        record_mover;
  logic              footprint_write;
  logic [3:0]        footprint_x_low;
  logic [3:0]        footprint_x_high;
  logic [Y_BITS-1:0] footprint_y_low;
  logic [Y_BITS-1:0] footprint_y_high;
  logic              valid_set;
  logic              valid_clear;
  logic              clear_all;
  logic              walk_start;
  logic              start_set;
  logic              walk_frame;
  logic              walk_done;
  logic              record_write;
  logic [1:0]        record_buffer;
  logic [5:0]        record_row;
  logic              table_write;
  logic [3:0]        table_bank;
  logic [8:0]        table_address;
  logic [63:0]       write_data;

  mover_port #(
    .LANES (LANES)
  ) u_mover_port (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .mover_valid            (mover_valid),
    .mover_ready            (mover_ready),
    .mover_last             (mover_last),
    .mover_data             (mover_data),
    .update_strobe          (update_strobe),
    .ctrl_enable            (ctrl_enable),
    .walk_done              (walk_done),
    .frame_busy             (frame_busy),
    .record_set             (record_set),
    .record_mover           (record_mover),
    .footprint_write        (footprint_write),
    .footprint_x_low        (footprint_x_low),
    .footprint_x_high       (footprint_x_high),
    .footprint_y_low        (footprint_y_low),
    .footprint_y_high       (footprint_y_high),
    .valid_set              (valid_set),
    .valid_clear            (valid_clear),
    .clear_all              (clear_all),
    .walk_start             (walk_start),
    .start_set              (start_set),
    .walk_running           (walk_running),
    .walk_frame             (walk_frame),
    .walk_latency           (walk_latency),
    .record_write           (record_write),
    .record_buffer          (record_buffer),
    .record_row             (record_row),
    .table_write            (table_write),
    .table_bank             (table_bank),
    .table_address          (table_address),
    .write_data             (write_data),
    .load_open              (load_open),
    .event_update_accepted  (event_update_accepted),
    .event_strobe_refused   (event_strobe_refused),
    .event_packet_discarded (event_packet_discarded)
  );

  // tile scheduler
  logic                 slot_valid;
  logic                 slot_empty;
  logic                 slot_first;
  logic                 slot_last;
  logic [4:0]           slot_mover;
  logic [TILE_BITS-1:0] slot_tile;
  logic                 slot_half;

  tile_scheduler #(
    .LANES (LANES)
  ) u_tile_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .record_set       (record_set),
    .record_mover     (record_mover),
    .footprint_write  (footprint_write),
    .footprint_x_low  (footprint_x_low),
    .footprint_x_high (footprint_x_high),
    .footprint_y_low  (footprint_y_low),
    .footprint_y_high (footprint_y_high),
    .valid_set        (valid_set),
    .valid_clear      (valid_clear),
    .clear_all        (clear_all),
    .walk_start       (walk_start),
    .start_set        (start_set),
    .slot_valid       (slot_valid),
    .slot_empty       (slot_empty),
    .slot_first       (slot_first),
    .slot_last        (slot_last),
    .slot_mover       (slot_mover),
    .slot_tile        (slot_tile),
    .slot_half        (slot_half)
  );

  // record buffer
  logic [127:0] record_word;

  record_buffer u_record_buffer (
    .clk          (clk),
    .walk_clk     (walk_clk),
    .quiet_n      (core_quiet_n),
    .scan_en      (scan_en),
    .write_valid  (record_write),
    .write_buffer (record_buffer),
    .write_row    (record_row),
    .write_data   (write_data),
    .read_valid   (slot_valid & ~slot_empty),
    .read_half    (slot_half),
    .read_mover   (slot_mover),
    .record_word  (record_word)
  );

  // shared-term unit
  logic [15:0]                  bank_read;
  logic [7:0]                   bank_address;
  logic                         bank_parity;
  logic [1:0]                   rotate_y;
  logic [1:0]                   rotate_x;
  logic                         lane_valid;
  logic                         lane_first;
  logic                         lane_last;
  logic [LANES-1:0]             lane_mask;
  logic [ROWS-1:0][23:0]        cfx_row;
  logic [3:0][23:0]             cfy_column;
  logic [ROWS-1:0][23:0]        cfz_row;
  logic [3:0][23:0]             dz_column;
  logic [19:0]                  ct;

  shared_term_unit #(
    .LANES (LANES)
  ) u_shared_term_unit (
    .clk          (walk_clk),
    .rst_n        (core_rst_n),
    .slot_valid   (slot_valid),
    .slot_empty   (slot_empty),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .slot_tile    (slot_tile),
    .record_word  (record_word),
    .bank_read    (bank_read),
    .bank_address (bank_address),
    .bank_parity  (bank_parity),
    .rotate_y     (rotate_y),
    .rotate_x     (rotate_x),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_mask    (lane_mask),
    .cfx_row      (cfx_row),
    .cfy_column   (cfy_column),
    .cfz_row      (cfz_row),
    .dz_column    (dz_column),
    .ct           (ct)
  );

  // field table
  logic [15:0][63:0] bank_data;

  field_table u_field_table (
    .clk          (clk),
    .walk_clk     (walk_clk),
    .quiet_n      (core_quiet_n),
    .scan_en      (scan_en),
    .walk_read    (bank_read),
    .walk_address (bank_address),
    .walk_parity  (bank_parity),
    .load_write   (table_write),
    .load_bank    (table_bank),
    .load_address (table_address),
    .load_data    (write_data),
    .bank_data    (bank_data)
  );

  // rotation
  logic [LANES-1:0][63:0] lane_entry;

  rotation #(
    .LANES (LANES)
  ) u_rotation (
    .clk        (walk_clk),
    .bank_data  (bank_data),
    .rotate_y   (rotate_y),
    .rotate_x   (rotate_x),
    .lane_entry (lane_entry)
  );

  // coil lanes: lane l is coil (l mod 4, l div 4) of the tile
  logic [LANES-1:0][15:0] lane_setpoint;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    coil_lane u_coil_lane (
      .clk        (walk_clk),
      .rst_n      (core_rst_n),
      .slot_valid (lane_valid),
      .slot_first (lane_first),
      .slot_last  (lane_last),
      .slot_mask  (lane_mask[l]),
      .cfx        (cfx_row[l / 4]),
      .cfy        (cfy_column[l % 4]),
      .cfz_row    (cfz_row[l / 4]),
      .dz         (dz_column[l % 4]),
      .ct         (ct),
      .entry      (lane_entry[l]),
      .setpoint   (lane_setpoint[l])
    );
  end

  // set-point store and stream
  logic         read_request;
  logic         read_frame;
  logic [7:0]   read_row;
  logic         read_grant;
  logic [255:0] read_data;
  logic         read_valid;

  setpoint_store #(
    .LANES (LANES)
  ) u_setpoint_store (
    .clk          (clk),
    .walk_clk     (walk_clk),
    .rst_n        (core_rst_n),
    .quiet_n      (core_quiet_n),
    .scan_en      (scan_en),
    .tile_done    (lane_valid & lane_last),
    .write_frame  (walk_frame),
    .setpoint     (lane_setpoint),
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
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
