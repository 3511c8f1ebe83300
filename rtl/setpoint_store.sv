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

  // 8 lanes hold the lower half of a block and write the whole block with its upper half,
  // so that a walk takes 256 write cycles from the stream at either lane count
  logic                 write_block;
  logic [7:0]           write_row;
  logic [3:0][63:0]     block_data;

  if (LANES == 16) begin : g_block_16
    assign write_block = write_valid;
    assign write_row = write_tile;
    assign block_data = setpoint;
  end else begin : g_block_8
    logic         lower_clk;
    logic [127:0] lower_half;

    clock_gate u_lower_clock_gate (
      .clk         (clk),
      .enable      (write_valid & ~write_tile[0]),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower_half <= setpoint;
    end

    assign write_block = write_valid & write_tile[0];
    assign write_row = 8'(write_tile >> 1);
    assign block_data = {setpoint, lower_half};
  end

  // a write wins over a read
  assign read_grant = read_request & ~write_block;

  logic [3:0][63:0] memory_data;

  // buffer k holds set points 4k to 4k+3, coil row k of each block
  for (genvar k = 0; k < 4; k++) begin : u_setpoint_buffer
    sram_512x64 u_sram (
      .clk        (clk),
      .quiet_n    (quiet_n),
      .scan_en    (scan_en),
      .enable     (write_block | read_grant),
      .write      (write_block),
      .address    (write_block ? {write_frame, write_row} : {read_frame, read_row}),
      .write_data (block_data[k]),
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
