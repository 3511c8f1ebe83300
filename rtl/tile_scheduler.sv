module tile_scheduler #(
  parameter int LANES = 16,
  localparam int Y_BITS = (LANES == 16) ? 4 : 5,
  localparam int TILE_BITS = (LANES == 16) ? 8 : 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      record_set,
  input  logic [4:0]                record_mover,
  input  logic                      footprint_write,
  input  logic [3:0]                footprint_x_low,
  input  logic [3:0]                footprint_x_high,
  input  logic [Y_BITS-1:0]         footprint_y_low,
  input  logic [Y_BITS-1:0]         footprint_y_high,
  input  logic                      valid_set,
  input  logic                      valid_clear,
  input  logic                      clear_all,
  input  logic                      walk_start,
  input  logic                      start_set,
  output logic                      slot_valid,
  output logic                      slot_empty,
  output logic                      slot_first,
  output logic                      slot_last,
  output logic [4:0]                slot_mover,
  output logic [TILE_BITS-1:0]      slot_tile,
  output logic                      slot_half
);

  // footprint sets, one clock gate for each set and mover
  logic [1:0][31:0]             valid;
  logic [1:0][31:0][3:0]        x_low;
  logic [1:0][31:0][3:0]        x_high;
  logic [1:0][31:0][Y_BITS-1:0] y_low;
  logic [1:0][31:0][Y_BITS-1:0] y_high;

  for (genvar s = 0; s < 2; s++) begin : u_set
    for (genvar m = 0; m < 32; m++) begin : u_mover
      logic              load;
      logic              footprint_clk;
      logic [3:0]        x_low_q;
      logic [3:0]        x_high_q;
      logic [Y_BITS-1:0] y_low_q;
      logic [Y_BITS-1:0] y_high_q;

      assign load = footprint_write & (record_set == s[0]) & (record_mover == 5'(m));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (footprint_clk)
      );

      always_ff @(posedge footprint_clk) begin
        x_low_q <= footprint_x_low;
        x_high_q <= footprint_x_high;
        y_low_q <= footprint_y_low;
        y_high_q <= footprint_y_high;
      end

      assign x_low[s][m] = x_low_q;
      assign x_high[s][m] = x_high_q;
      assign y_low[s][m] = y_low_q;
      assign y_high[s][m] = y_high_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid[s][m] <= 1'b0;
        end else if (clear_all && record_set == s[0]) begin
          valid[s][m] <= 1'b0;
        end else if (record_set == s[0] && record_mover == 5'(m)) begin
          if (valid_clear) begin
            valid[s][m] <= 1'b0;
          end else if (valid_set) begin
            valid[s][m] <= 1'b1;
          end
        end
      end
    end
  end

  // tile coordinates: 8 lanes take the lower half of a block, then its upper half
  function automatic logic [31:0] overlap(input logic set, input logic [TILE_BITS-1:0] tile);
    logic [3:0]        x;
    logic [Y_BITS-1:0] y;
    if (LANES == 16) begin
      x = tile[3:0];
      y = Y_BITS'(tile >> 4);
    end else begin
      x = 4'(tile >> 1);
      y = Y_BITS'({tile >> 5, tile[0]});
    end
    for (int m = 0; m < 32; m++) begin
      overlap[m] = valid[set][m]
                   & (x_low[set][m] <= x) & (x <= x_high[set][m])
                   & (y_low[set][m] <= y) & (y <= y_high[set][m]);
    end
  endfunction

  // walk state: current tile, its remaining movers and the next tile's movers
  logic                 picking;
  logic                 walk_set;
  logic                 first_pending;
  logic [TILE_BITS-1:0] tile;
  logic [TILE_BITS-1:0] tile_ahead;
  logic [31:0]          remaining;
  logic [31:0]          upcoming;

  logic [31:0]          lowest;
  logic [31:0]          rest;
  logic                 tile_done;
  logic [4:0]           lowest_index;

  assign lowest = remaining & (~remaining + 32'd1);
  assign rest = remaining & ~lowest;
  assign tile_done = (rest == 32'd0);

  always_comb begin
    lowest_index = 5'd0;
    for (int m = 0; m < 32; m++) begin
      if (lowest[m]) begin
        lowest_index = lowest_index | 5'(m);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picking <= 1'b0;
      walk_set <= 1'b0;
      first_pending <= 1'b0;
      tile <= '0;
      tile_ahead <= '0;
      remaining <= '0;
      upcoming <= '0;
    end else if (walk_start) begin
      picking <= 1'b1;
      walk_set <= start_set;
      first_pending <= 1'b1;
      tile <= '0;
      tile_ahead <= TILE_BITS'(2);
      remaining <= overlap(start_set, TILE_BITS'(0));
      upcoming <= overlap(start_set, TILE_BITS'(1));
    end else if (picking) begin
      if (tile_done) begin
        picking <= (tile != '1);
        first_pending <= 1'b1;
        tile <= tile + 1'b1;
        tile_ahead <= tile_ahead + 1'b1;
        remaining <= upcoming;
        upcoming <= overlap(walk_set, tile_ahead);
      end else begin
        first_pending <= 1'b0;
        remaining <= rest;
      end
    end
  end

  // pick register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_empty <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_mover <= '0;
      slot_tile <= '0;
      slot_half <= 1'b0;
    end else begin
      slot_valid <= picking;
      slot_empty <= (remaining == 32'd0);
      slot_first <= first_pending;
      slot_last <= tile_done;
      slot_mover <= lowest_index;
      slot_tile <= tile;
      slot_half <= walk_set;
    end
  end

endmodule
