module reset_synchronizer #(
  parameter bit SYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic quiet_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  if (SYNC_ASSERT) begin : g_sync_assert

    // the raw reset is sampled as data, so both edges reach the domain on clock edges
    logic third_stage;

    always_ff @(posedge clk) begin
      first_stage <= rst_in_n;
      second_stage <= first_stage;
      third_stage <= second_stage;
    end

    assign quiet_n = test_mode ? rst_in_n : second_stage;
    assign rst_out_n = test_mode ? rst_in_n : third_stage;

  end else begin : g_async_assert

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

    assign rst_out_n = test_mode ? rst_in_n : second_stage;
    assign quiet_n = rst_out_n;

  end

endmodule
