`timescale 1ns/1ps

module scan_flush_tb;

  localparam real SHIFT_HALF_NS = 20.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic update_strobe = 1'b0;
  logic mover_valid = 1'b0;
  logic mover_last = 1'b0;
  logic [63:0] mover_data = '0;
  logic mover_ready;
  logic setpoint_ready = 1'b0;
  logic setpoint_valid;
  logic setpoint_last;
  logic [255:0] setpoint_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  commutation_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .update_strobe(update_strobe),
    .mover_valid(mover_valid),
    .mover_ready(mover_ready),
    .mover_last(mover_last),
    .mover_data(mover_data),
    .setpoint_valid(setpoint_valid),
    .setpoint_ready(setpoint_ready),
    .setpoint_last(setpoint_last),
    .setpoint_data(setpoint_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and memory enables of the netlist under test
  `include "scan_chains.svh"

  localparam int PATTERN_BITS = LONGEST_CHAIN + 32;
  localparam int SHIFTS = LONGEST_CHAIN + PATTERN_BITS;

  // a lone 1 among zeros, then alternating bits
  function automatic logic pattern(int index);
    if (index < 16) begin
      return index == 8;
    end
    return index[0];
  endfunction

  // both domains shift on one tester clock
  always #(SHIFT_HALF_NS) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // memories, 1 ns after every clock edge
  int enable_checks = 0;
  int enable_errors = 0;

  always @(clk) begin
    #1;
    enable_checks++;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory_enable[memory] !== 1'b0) begin
        enable_errors++;
        if (enable_errors <= 10) begin
          $error("A_MEN of %s is %b during shift at %t", MEMORY_NAME[memory], memory_enable[memory],
            $realtime);
        end
      end
    end
  end

  // shift and compare
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(0);
    end

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = shift - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(index) ^ CHAIN_INVERTED[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("scan_out[%0d] is %b after %0d shifts, bit %0d of the pattern is %b", chain,
                scan_out[chain], shift, index, pattern(index));
            end
          end
        end
        scan_in[chain] = shift < PATTERN_BITS ? pattern(shift) : 1'b0;
      end
    end

    #(SHIFT_HALF_NS / 2);
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d, %0d flip-flops, %0d bits compared, %0d wrong", chain,
        CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (compared[chain] != PATTERN_BITS || mismatches[chain] != 0) begin
        failed_chains++;
      end
    end
    $display("scan_flush: %0d memories, A_MEN checked %0d times, %0d times enabled", MEMORIES,
      enable_checks, enable_errors);
    if (failed_chains != 0 || enable_errors != 0 || enable_checks < 2 * SHIFTS) begin
      $error("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
