module rotation #(
  parameter int LANES = 16,
  localparam int ROWS = LANES / 4
) (
  input  logic                    clk,
  input  logic [15:0][63:0]       bank_data,
  input  logic [1:0]              rotate_y,
  input  logic [1:0]              rotate_x,
  output logic [LANES-1:0][63:0]  lane_entry
);

  // stage 1 picks the bank row of each lane row among banks 4 x .. 4 x + 3
  logic [3:0][ROWS-1:0][63:0] column_entry;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      for (int j = 0; j < ROWS; j++) begin
        column_entry[x][j] <= bank_data[4 * x + int'(2'(rotate_y + 2'(j)))];
      end
    end
  end

  // stage 2 picks the bank column of each lane column
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < ROWS; j++) begin
        lane_entry[i + 4 * j] <= column_entry[int'(2'(rotate_x + 2'(i)))][j];
      end
    end
  end

endmodule
