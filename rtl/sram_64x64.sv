module sram_64x64 (
  input  logic        clk,
  input  logic        quiet_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // pin registers, without reset so that a reset never moves a pin between edges
  logic        enable_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q <= enable & quiet_n;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q & ~scan_en),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
