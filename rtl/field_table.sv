module field_table (
  input  logic              clk,
  input  logic              walk_clk,
  input  logic              quiet_n,
  input  logic              scan_en,
  input  logic [15:0]       walk_read,
  input  logic [7:0]        walk_address,
  input  logic              walk_parity,
  input  logic              load_write,
  input  logic [3:0]        load_bank,
  input  logic [8:0]        load_address,
  input  logic [63:0]       load_data,
  output logic [15:0][63:0] bank_data
);

  // bank k = 4 x[5:4] + y[5:4]; its orientation bit follows the rotation parity
  for (genvar k = 0; k < 16; k++) begin : u_table_bank
    logic       load_hit;
    logic       orientation;
    logic [8:0] address;
    logic [63:0] read_data;

    assign load_hit = load_write & (load_bank == 4'(k));
    assign orientation = walk_parity ^ k[2] ^ k[0];
    assign address = load_write ? load_address : {orientation, walk_address};

    sram_512x64 u_sram (
      .clk        (clk),
      .quiet_n    (quiet_n),
      .scan_en    (scan_en),
      .enable     (load_hit | walk_read[k]),
      .write      (load_hit),
      .address    (address),
      .write_data (load_data),
      .read_data  (read_data)
    );

    always_ff @(posedge walk_clk) begin
      bank_data[k] <= read_data;
    end
  end

endmodule
