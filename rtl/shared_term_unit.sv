module shared_term_unit #(
  parameter int LANES = 16,
  localparam int ROWS = LANES / 4,
  localparam int TILE_BITS = (LANES == 16) ? 8 : 9
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            slot_valid,
  input  logic                            slot_empty,
  input  logic                            slot_first,
  input  logic                            slot_last,
  input  logic [TILE_BITS-1:0]            slot_tile,
  input  logic [127:0]                    record_word,
  output logic [15:0]                     bank_read,
  output logic [7:0]                      bank_address,
  output logic                            bank_parity,
  output logic [1:0]                      rotate_y,
  output logic [1:0]                      rotate_x,
  output logic                            lane_valid,
  output logic                            lane_first,
  output logic                            lane_last,
  output logic [LANES-1:0]                lane_mask,
  output logic [ROWS-1:0][23:0]    cfx_row,
  output logic [3:0][23:0]         cfy_column,
  output logic [ROWS-1:0][23:0]    cfz_row,
  output logic [3:0][23:0]         dz_column,
  output logic signed [19:0]              ct
);

  // slot control across the record read
  logic [3:1]                valid_delay;
  logic [3:1]                empty_delay;
  logic [3:1]                first_delay;
  logic [3:1]                last_delay;
  logic [3:1][TILE_BITS-1:0] tile_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[2:1], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    empty_delay <= {empty_delay[2:1], slot_empty};
    first_delay <= {first_delay[2:1], slot_first};
    last_delay <= {last_delay[2:1], slot_last};
    tile_delay <= {tile_delay[2:1], slot_tile};
  end

  // record fields
  logic [9:0]         px;
  logic [9:0]         py;
  logic signed [15:0] gx;
  logic signed [15:0] gy;
  logic signed [15:0] gz;
  logic signed [15:0] mx;
  logic signed [15:0] my;
  logic signed [15:0] mz;

  assign px = record_word[9:0];
  assign py = record_word[25:16];
  assign gx = record_word[47:32];
  assign gy = record_word[63:48];
  assign gz = record_word[79:64];
  assign mx = record_word[95:80];
  assign my = record_word[111:96];
  assign mz = record_word[127:112];

  // first coil of the tile, in sixteenths of the coil pitch
  logic [10:0] tile_x_position;
  logic [10:0] tile_y_position;

  if (LANES == 16) begin : g_tile_16
    assign tile_x_position = {1'b0, tile_delay[3][3:0], 6'd0};
    assign tile_y_position = {1'b0, tile_delay[3][7:4], 6'd0};
  end else begin : g_tile_8
    assign tile_x_position = {1'b0, tile_delay[3][4:1], 6'd0};
    assign tile_y_position = {1'b0, tile_delay[3][8:5], tile_delay[3][0], 5'd0};
  end

  // stage 1: offset of the first coil from the mover
  logic                     offset_valid;
  logic                     offset_empty;
  logic                     offset_first;
  logic                     offset_last;
  logic signed [10:0]       offset_x;
  logic signed [10:0]       offset_y;
  logic [5:0][15:0]  offset_terms;
  logic [10:0]              difference_x;
  logic [10:0]              difference_y;

  assign difference_x = tile_x_position - 11'(px);
  assign difference_y = tile_y_position - 11'(py);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= valid_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    offset_empty <= empty_delay[3];
    offset_first <= first_delay[3];
    offset_last <= last_delay[3];
    offset_x <= difference_x;
    offset_y <= difference_y;
    offset_terms <= {mz, my, mx, gz, gy, gx};
  end

  // stage 2: lever-arm products, bank address, lane masks
  function automatic logic in_footprint(input logic signed [10:0] offset, input int step);
    logic signed [11:0] coil;
    coil = 12'(offset) + 12'(16 * step);
    return (coil >= -12'sd63) && (coil <= 12'sd63);
  endfunction

  // overlap bounds the offsets to -111..63, so the products take eight bits of them
  logic signed [7:0] short_offset_x;
  logic signed [7:0] short_offset_y;

  assign short_offset_x = offset_x[7:0];
  assign short_offset_y = offset_y[7:0];

  logic                     product_valid;
  logic                     product_first;
  logic                     product_last;
  logic signed [23:0]       mz_offset_y;
  logic signed [23:0]       mz_offset_x;
  logic signed [23:0]       mx_offset_y;
  logic signed [23:0]       my_offset_x;
  logic [5:0][15:0]  product_terms;
  logic [7:0]               product_address;
  logic [1:0]               product_x;
  logic [1:0]               product_y;
  logic [3:0]               product_mask_x;
  logic [3:0]               product_mask_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_mask_x <= '0;
      product_mask_y <= '0;
    end else begin
      product_valid <= offset_valid;
      for (int i = 0; i < 4; i++) begin
        product_mask_x[i] <= offset_valid & ~offset_empty & in_footprint(offset_x, i);
        product_mask_y[i] <= offset_valid & ~offset_empty & in_footprint(offset_y, i);
      end
    end
  end

  always_ff @(posedge clk) begin
    product_first <= offset_first;
    product_last <= offset_last;
    mz_offset_y <= $signed(offset_terms[5]) * short_offset_y;
    mz_offset_x <= $signed(offset_terms[5]) * short_offset_x;
    mx_offset_y <= $signed(offset_terms[3]) * short_offset_y;
    my_offset_x <= $signed(offset_terms[4]) * short_offset_x;
    product_terms <= offset_terms;
    product_address <= {offset_x[3:0], offset_y[3:0]};
    product_x <= offset_x[5:4];
    product_y <= offset_y[5:4];
  end

  // stage 3: coefficients at the first coil, bank read request
  logic                     base_valid;
  logic                     base_first;
  logic                     base_last;
  logic signed [23:0]       base_cfx;
  logic signed [23:0]       base_cfy;
  logic signed [23:0]       base_cfz;
  logic [2:0][15:0]  base_torque;
  logic [1:0]               base_x;
  logic [1:0]               base_y;
  logic [3:0]               base_mask_x;
  logic [3:0]               base_mask_y;
  logic [15:0]              banks_needed;

  // 8 lanes read only the two bank rows that their coil rows fall on
  for (genvar k = 0; k < 16; k++) begin : g_bank_needed
    if (LANES == 16) begin : g_all
      assign banks_needed[k] = 1'b1;
    end else begin : g_half
      assign banks_needed[k] = (2'(k) == product_y) | (2'(k) == product_y + 2'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base_mask_x <= '0;
      base_mask_y <= '0;
      bank_read <= '0;
    end else begin
      base_valid <= product_valid;
      base_mask_x <= product_mask_x;
      base_mask_y <= product_mask_y;
      bank_read <= (|product_mask_x && |product_mask_y) ? banks_needed : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    base_first <= product_first;
    base_last <= product_last;
    base_cfx <= 24'($signed(product_terms[0]) * 16) - mz_offset_y;
    base_cfy <= 24'($signed(product_terms[1]) * 16) + mz_offset_x;
    base_cfz <= 24'($signed(product_terms[2]) * 16) + mx_offset_y - my_offset_x;
    base_torque <= product_terms[5:3];
    base_x <= product_x;
    base_y <= product_y;
    bank_address <= product_address;
    bank_parity <= product_x[0] ^ product_y[0];
  end

  // delay to the rotation and the lanes
  localparam int DELAY = 4;

  logic [DELAY:1]                     delay_valid;
  logic [DELAY:1]                     delay_first;
  logic [DELAY:1]                     delay_last;
  logic [DELAY:1][23:0]        delay_cfx;
  logic [DELAY:1][23:0]        delay_cfy;
  logic [DELAY:1][23:0]        delay_cfz;
  logic [DELAY:1][2:0][15:0]   delay_torque;
  logic [DELAY:1][1:0]                delay_x;
  logic [DELAY:1][1:0]                delay_y;
  logic [DELAY:1][3:0]                delay_mask_x;
  logic [DELAY:1][3:0]                delay_mask_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_mask_x <= '0;
      delay_mask_y <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], base_valid};
      delay_mask_x <= {delay_mask_x[DELAY-1:1], base_mask_x};
      delay_mask_y <= {delay_mask_y[DELAY-1:1], base_mask_y};
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[DELAY-1:1], base_first};
    delay_last <= {delay_last[DELAY-1:1], base_last};
    delay_cfx <= {delay_cfx[DELAY-1:1], base_cfx};
    delay_cfy <= {delay_cfy[DELAY-1:1], base_cfy};
    delay_cfz <= {delay_cfz[DELAY-1:1], base_cfz};
    delay_torque <= {delay_torque[DELAY-1:1], base_torque};
    delay_x <= {delay_x[DELAY-1:1], base_x};
    delay_y <= {delay_y[DELAY-1:1], base_y};
  end

  assign rotate_y = delay_y[DELAY-1];
  assign rotate_x = delay_x[DELAY];

  // stage 4: coefficients of each lane row and column
  logic signed [15:0] last_mx;
  logic signed [15:0] last_my;
  logic signed [15:0] last_mz;

  assign last_mx = $signed(delay_torque[DELAY][0]);
  assign last_my = $signed(delay_torque[DELAY][1]);
  assign last_mz = $signed(delay_torque[DELAY][2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_mask <= '0;
    end else begin
      lane_valid <= delay_valid[DELAY];
      for (int l = 0; l < LANES; l++) begin
        lane_mask[l] <= delay_mask_x[DELAY][l % 4] & delay_mask_y[DELAY][l / 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= delay_first[DELAY];
    lane_last <= delay_last[DELAY];
    for (int j = 0; j < ROWS; j++) begin
      cfx_row[j] <= $signed(delay_cfx[DELAY]) - 24'(last_mz * (16 * j));
      cfz_row[j] <= $signed(delay_cfz[DELAY]) + 24'(last_mx * (16 * j));
    end
    for (int i = 0; i < 4; i++) begin
      cfy_column[i] <= $signed(delay_cfy[DELAY]) + 24'(last_mz * (16 * i));
      dz_column[i] <= 24'(last_my * (16 * i));
    end
    ct <= 20'(last_mz * 16);
  end

endmodule
