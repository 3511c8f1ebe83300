`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 4.0;
  localparam real RING_HALF_NS = 25.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 3;
  localparam int CORE_RESET_LATENCY = 3;
  localparam int IDLE_CYCLES = 2400;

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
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

  // clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // judging
  // the ring outputs are judged as soon as ring_rst_n falls, and the core outputs from the
  // third clk edge after rst_n falls, when the synchronized reset has reached the core
  bit judge_core = 1'b0;
  bit judge_ring = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_count [string];

  task automatic judge(string name, bit unknown);
    if (unknown) begin
      unknowns++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $error("%s is unknown at %t", name, $realtime);
      end
      unknown_count[name]++;
    end
  endtask

  task automatic judge_core_outputs();
    core_samples++;
    judge("mover_ready", $isunknown(mover_ready));
    judge("setpoint_valid", $isunknown(setpoint_valid));
    judge("setpoint_last", $isunknown(setpoint_last));
    if (setpoint_valid === 1'b1) begin
      judge("setpoint_data", $isunknown(setpoint_data));
    end
    judge("scan_out", $isunknown(scan_out));
  endtask

  task automatic judge_ring_outputs();
    ring_samples++;
    judge("ring_out_valid", $isunknown(ring_out_valid));
    judge("ring_out_data", $isunknown(ring_out_data));
  endtask

  always @(negedge clk) begin
    if (judge_core) begin
      judge_core_outputs();
    end
  end

  always @(negedge ring_clk) begin
    if (judge_ring) begin
      judge_ring_outputs();
    end
  end

  // power-up, both resets at their minimum lengths, then idle
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (5) @(posedge clk);

    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_LATENCY) @(posedge clk);
        @(negedge clk);
        $display("xcheck: core outputs judged from %t", $realtime);
        judge_core = 1'b1;
        repeat (CORE_RESET_CYCLES - CORE_RESET_LATENCY) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        #1;
        $display("xcheck: ring outputs judged from %t", $realtime);
        judge_ring_outputs();
        judge_ring = 1'b1;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // both values of setpoint_ready are legal while nothing is sent
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    setpoint_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown in %0d samples", name, unknown_count[name]);
    end
    $display("xcheck: %0d core samples, %0d ring samples after reset, %0d unknown", core_samples,
      ring_samples, unknowns);
    if (unknowns != 0 || core_samples < IDLE_CYCLES || ring_samples < 300) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
