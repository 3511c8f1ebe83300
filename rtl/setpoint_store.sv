module setpoint_store #(
  parameter int LANES = 16,
  localparam int TILE_BITS = (LANES == 16) ? 8 : 9
) (
  input  logic                   clk,
  input  logic                   walk_clk,
  input  logic                   rst_n,
  input  logic                   quiet_n,
  input  logic                   scan_en,
  input  logic                   tile_done,
  input  logic                   write_frame,
  input  logic [LANES-1:0][15:0] setpoint,
  input  logic                   read_request,
  input  logic                   read_frame,
  input  logic [7:0]             read_row,
  output logic                   read_grant,
  output logic [255:0]           read_data,
  output logic                   read_valid,
  output logic                   walk_done
);

  // tile results leave the lanes six cycles after their last slot reaches them
  localparam int LANE_STAGES = 6;

  logic [LANE_STAGES:1] write_pending;
  logic                 write_valid;

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      write_pending <= {write_pending[LANE_STAGES-1:1], tile_done};
    end
  end

  assign write_valid = write_pending[LANE_STAGES];

  // tiles are written in walk order, so a count gives the row
  logic [TILE_BITS-1:0] write_tile;
  logic [7:0]           write_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tile <= '0;
      walk_done <= 1'b0;
    end else begin
      if (write_valid) begin
        write_tile <= write_tile + 1'b1;
      end
      walk_done <= write_valid & (write_tile == '1);
    end
  end

  if (LANES == 16) begin : g_row_16
    assign write_row = write_tile;
  end else begin : g_row_8
    assign write_row = 8'(write_tile >> 1);
  end

  // a write wins over a read
  assign read_grant = read_request & ~write_valid;

  logic [3:0][63:0] memory_data;

  // buffer k holds set points 4k to 4k+3, coil row k of each block
  for (genvar k = 0; k < 4; k++) begin : u_setpoint_buffer
    logic        write_hit;
    logic [63:0] row_data;

    if (LANES == 16) begin : g_write_16
      assign write_hit = write_valid;
      assign row_data = {setpoint[4 * k + 3], setpoint[4 * k + 2], setpoint[4 * k + 1], setpoint[4 * k]};
    end else begin : g_write_8
      assign write_hit = write_valid & (write_tile[0] == k[1]);
      assign row_data = {setpoint[4 * k[0] + 3], setpoint[4 * k[0] + 2], setpoint[4 * k[0] + 1], setpoint[4 * k[0]]};
    end

    sram_512x64 u_sram (
      .clk        (clk),
      .quiet_n    (quiet_n),
      .scan_en    (scan_en),
      .enable     (write_hit | read_grant),
      .write      (write_hit),
      .address    (write_valid ? {write_frame, write_row} : {read_frame, read_row}),
      .write_data (row_data),
      .read_data  (memory_data[k])
    );
  end

  // read register at the pins
  logic read_address;
  logic read_memory;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 1'b0;
      read_memory <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_address <= read_grant;
      read_memory <= read_address;
      read_valid <= read_memory;
    end
  end

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_memory),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= memory_data;
  end

endmodule
