module coil_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_valid,
  input  logic               slot_first,
  input  logic               slot_last,
  input  logic               slot_mask,
  input  logic signed [23:0] cfx,
  input  logic signed [23:0] cfy,
  input  logic signed [23:0] cfz_row,
  input  logic signed [23:0] dz,
  input  logic signed [19:0] ct,
  input  logic [63:0]        entry,
  output logic [15:0]        setpoint
);

  // slot control through the lane
  logic [5:1] valid;
  logic [4:1] first;
  logic [5:1] last;
  logic [3:1] mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[3:1], slot_first};
    last <= {last[4:1], slot_last};
    mask <= {mask[2:1], slot_mask};
  end

  // coefficients of this coil
  logic [3:0][23:0] coefficient;
  logic [63:0]      entry_q;

  always_ff @(posedge clk) begin
    coefficient[0] <= cfx;
    coefficient[1] <= cfy;
    coefficient[2] <= cfz_row - dz;
    coefficient[3] <= 24'(ct);
    entry_q <= entry;
  end

  // products by byte of each term: low bytes unsigned, high bytes signed
  logic [3:0][31:0] low_product;
  logic [3:0][31:0] high_product;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      low_product[t] <= 32'($signed(coefficient[t]) * $signed({1'b0, entry_q[16 * t +: 8]}));
      high_product[t] <= 32'($signed(coefficient[t]) * $signed(entry_q[16 * t + 8 +: 8]));
    end
  end

  logic signed [33:0] low_sum;
  logic signed [33:0] high_sum;

  always_ff @(posedge clk) begin
    low_sum <= 34'($signed(low_product[0])) + 34'($signed(low_product[1]))
               + 34'($signed(low_product[2])) + 34'($signed(low_product[3]));
    high_sum <= 34'($signed(high_product[0])) + 34'($signed(high_product[1]))
                + 34'($signed(high_product[2])) + 34'($signed(high_product[3]));
  end

  // sum of the four products, zero outside the footprint
  logic signed [41:0] product_sum;

  always_ff @(posedge clk) begin
    if (mask[3]) begin
      product_sum <= (42'(high_sum) <<< 8) + 42'(low_sum);
    end else begin
      product_sum <= '0;
    end
  end

  // sum over the tile's movers, started at 2^18 to round half up
  logic signed [47:0] accumulator;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      if (first[4]) begin
        accumulator <= 48'sd262144 + 48'(product_sum);
      end else begin
        accumulator <= accumulator + 48'(product_sum);
      end
    end
  end

  // scale by 2^-19 and saturate
  logic signed [28:0] scaled;

  assign scaled = accumulator[47:19];

  always_ff @(posedge clk) begin
    if (valid[5] && last[5]) begin
      if (scaled > 29'sd32767) begin
        setpoint <= 16'h7fff;
      end else if (scaled < -29'sd32768) begin
        setpoint <= 16'h8000;
      end else begin
        setpoint <= scaled[15:0];
      end
    end
  end

endmodule
