// functional model of the kit's clock-gate cell for simulations outside sign-off,
// because the kit's own model takes its inputs through timing-check nets that Verilator leaves undriven
module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
