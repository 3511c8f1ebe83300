module record_buffer (
  input  logic         clk,
  input  logic         walk_clk,
  input  logic         quiet_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [1:0]   write_buffer,
  input  logic [5:0]   write_row,
  input  logic [63:0]  write_data,
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [4:0]   read_mover,
  output logic [127:0] record_word
);

  logic [3:0][63:0] read_data;
  logic [3:0][63:0] read_data_q;
  logic             half_address;
  logic             half_memory;
  logic             half_word;

  // buffers 0 and 1 hold one half, 2 and 3 the other
  for (genvar k = 0; k < 4; k++) begin : u_record_buffer
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid & (write_buffer == 2'(k));
    assign read_hit = read_valid & (read_half == k[1]);

    sram_64x64 u_sram (
      .clk        (clk),
      .quiet_n    (quiet_n),
      .scan_en    (scan_en),
      .enable     (write_hit | read_hit),
      .write      (write_hit),
      .address    (write_hit ? write_row : {read_mover, 1'b0}),
      .write_data (write_data),
      .read_data  (read_data[k])
    );
  end

  // half select follows the read through the macro
  always_ff @(posedge walk_clk) begin
    half_address <= read_half;
    half_memory <= half_address;
    half_word <= half_memory;
  end

  // read registers at the pins of each macro; a select in front of them
  // overloaded the outputs of the far half
  always_ff @(posedge walk_clk) begin
    read_data_q <= read_data;
  end

  assign record_word = half_word ? {read_data_q[3], read_data_q[2]} : {read_data_q[1], read_data_q[0]};

endmodule
