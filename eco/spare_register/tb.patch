--- a/design.json
+++ b/design.json
@@ -41,7 +41,7 @@
       "+test=table",
       "+test=backpressure",
       "+test=core_reset +case=workload",
-      "+test=ring_reset +case=workload",
+      "+test=ring_reset,refused_seen +case=workload",
       "+test=resets +case=workload",
       "+test=numbering +case=workload",
       "+test=random_start +case=workload +verilator+rand+reset+2",
--- a/tb/commutation_engine_tb.sv
+++ b/tb/commutation_engine_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] REG_REFUSED = 8'h10;
   localparam logic [7:0] REG_DISCARDED = 8'h14;
   localparam logic [7:0] REG_LATENCY = 8'h18;
+  localparam logic [31:0] REFUSED_SEEN = 32'h0000_0010;
 
   localparam logic [63:0] MARKER = 64'h0;
   localparam logic [63:0] BAD_HEADER = 64'h3000_0000_0000_0000;
@@ -477,6 +478,10 @@
   bit result_error;
   logic [31:0] result_value;
 
+  // STATUS.REFUSED_SEEN as the specification gives it from the bench's own strobes, -1 while a run cannot tell
+  int refused_seen = 0;
+  int refused_seen_checks = 0;
+
   initial begin
     logic [55:0] packet;
     logic [55:0] response;
@@ -519,6 +524,22 @@
           fail($sformatf("register %h reads %h, expected %h under mask %h", request_address, result_value, request_expected, request_mask));
         end
       end
+
+      // REFUSED_SEEN on every STATUS read, and REFUSED against it
+      if (result_outcome == 0 && !result_error && refused_seen >= 0) begin
+        if (!request_write && request_address == REG_STATUS) begin
+          refused_seen_checks++;
+          if (int'(result_value[4]) != refused_seen) begin
+            fail($sformatf("STATUS reads %h: REFUSED_SEEN is %0d, expected %0d", result_value, result_value[4], refused_seen));
+          end
+        end
+        if (!request_write && request_address == REG_REFUSED && int'(result_value[15:0] != 16'd0) != refused_seen) begin
+          fail($sformatf("REFUSED reads %0d where the bench expects REFUSED_SEEN %0d", result_value[15:0], refused_seen));
+        end
+      end
+      if (result_outcome == 0 && !result_error && request_write && request_address == REG_REFUSED) begin
+        refused_seen = 0;
+      end
       request_done = 1'b1;
     end
   end
@@ -534,7 +555,7 @@
     request_command = {7'd0, write} | command_extra;
     request_strict = strict;
     request_expect_error = expect_error;
-    request_mask = mask;
+    request_mask = address == REG_STATUS ? mask & ~REFUSED_SEEN : mask;
     request_expected = expected;
     request_done = 1'b0;
     request_pending = 1'b1;
@@ -784,6 +805,7 @@
     logic [7:0] arg;
     logic [63:0] data;
     logic [31:0] value;
+    logic [31:0] mask;
     bit taken;
     int sent;
     longint beat_strobe_edge;
@@ -818,6 +840,8 @@
           beat_strobe_edge = -1;
           if (flags[0]) begin
             expect_walk(int'(data[15:0]), int'(data[47:32]), int'(data[63:48]), strobe_edge);
+          end else begin
+            refused_seen = 1;
           end
         end
         OP_WAIT_WALK: begin
@@ -834,8 +858,9 @@
         OP_READ_REG: begin
           mover_valid = 1'b0;
           reg_read(arg, flags[1], value);
-          if (!flags[1] && (value & data[63:32]) != data[31:0]) begin
-            fail($sformatf("op %0d: register %h reads %h, expected %h under mask %h", i, arg, value, data[31:0], data[63:32]));
+          mask = arg == REG_STATUS ? data[63:32] & ~REFUSED_SEEN : data[63:32];
+          if (!flags[1] && (value & mask) != (data[31:0] & mask)) begin
+            fail($sformatf("op %0d: register %h reads %h, expected %h under mask %h", i, arg, value, data[31:0], mask));
           end
           @(negedge clk);
         end
@@ -1030,6 +1055,7 @@
     step_off_edges();
     rst_n = 1'b0;
     core_epoch++;
+    refused_seen = 0;
     first_ready_edge = -1;
     #(clk_period * edges);
     rst_n = 1'b1;
@@ -1117,6 +1143,7 @@
     beat(MARKER, 1'b1);
 
     // a strobe with the load header while disabled is refused, the load is taken
+    refused_seen = 1;
     fork
       send_table(1'b1, 0, -1, sent);
       begin
@@ -1300,6 +1327,7 @@
     #(clk_period * 0.2);
     rst_n = 1'b0;
     core_epoch++;
+    refused_seen = 0;
     #1.0;
     if (mover_ready !== 1'b0) begin
       fail("mover_ready stayed high after rst_n fell in test mode");
@@ -1409,6 +1437,7 @@
     reg_write(REG_CONTROL, 32'd0, 1'b0);
     @(negedge clk);
     pulse_strobe();
+    refused_seen = 1;
     beat(BAD_HEADER, 1'b1);
     beat(BAD_HEADER, 1'b1);
     reg_write(REG_CONTROL, 32'd1, 1'b0);
@@ -1564,6 +1593,7 @@
     send_table(1'b0, 0, -1, sent);
     send_update_beats(0, -1, sent);
     pulse_strobe();
+    refused_seen = 1;
     reg_write(REG_CONTROL, 32'd1, 1'b0);
     @(negedge clk);
     pulse_strobe();
@@ -1779,6 +1809,7 @@
         // a marker with a strobe, offered before mover_ready rises
         @(negedge clk);
         send_beat(MARKER, 1'b1, 1'b1, 0, taken);
+        refused_seen = taken;
         if (!taken || beat_edge != first_ready_edge) begin
           fail($sformatf("marker after the first reset taken %0b at edge %0d, mover_ready first high at edge %0d",
                          taken, beat_edge, first_ready_edge));
@@ -1953,9 +1984,290 @@
     wait_idle(20000);
   endtask
 
+  // refused-seen run: STATUS bit 4 as a register of its own against refusals, clearing writes and core resets.
+  // The strobe sweeps start this far after a request's first byte, with the two clocks in the same phase every
+  // time, and their steps reach from before the core performs the access to after it.
+  localparam real REFUSAL_FIRST_NS = 388.0;
+  localparam int REFUSAL_STEPS = 8;
+
+  task automatic refused_strobe();
+    @(negedge clk);
+    pulse_strobe();
+    refused_seen = 1;
+  endtask
+
+  // a ring access with a strobe at the pin in clk cycle step of the sweep
+  task automatic access_with_strobe(input bit write, input logic [7:0] address, input int step, output logic [31:0] value);
+    int outcome;
+    bit error;
+    align_ring_phase();
+    fork
+      ring_access(write, address, 32'h0000_0000, 8'd0, outcome, error, value);
+      begin
+        @(ring_tx_started);
+        #(REFUSAL_FIRST_NS + clk_period * step);
+        @(negedge clk);
+        pulse_strobe();
+      end
+    join
+    if (outcome != 0 || error) begin
+      fail($sformatf("%s of register %h with a strobe in step %0d: outcome %0d, error %0b",
+                     write ? "write" : "read", address, step, outcome, error));
+    end
+  endtask
+
+  // a strobe at one edge of a minimum core reset, position 0 being the first edge that sees rst_n low
+  task automatic strobe_in_core_reset(input int position, output bit counted);
+    longint wanted_edge;
+    string place;
+    int ready_at;
+    bit expected;
+    string outcome;
+    string expectation;
+    logic [31:0] status;
+    logic [31:0] refused;
+    logic [31:0] updates;
+
+    @(negedge clk);
+    fork
+      begin
+        #(clk_period * 0.2);
+        pulse_core_reset(4);
+      end
+      begin
+        repeat (position) begin
+          @(negedge clk);
+        end
+        pulse_strobe();
+      end
+    join
+    @(negedge clk);
+    recover_core(1'b0);
+
+    if (position < 4) begin
+      place = $sformatf("edge %0d with rst_n seen low", position + 1);
+      wanted_edge = reset_fall_edge + position;
+    end else begin
+      place = $sformatf("edge %0d with rst_n seen high", position - 3);
+      wanted_edge = reset_rise_edge + position - 4;
+    end
+    if (strobe_edge != wanted_edge || reset_rise_edge != reset_fall_edge + 4) begin
+      fail($sformatf("strobe meant for the %s came at edge %0d, rst_n seen low from edge %0d to %0d",
+                     place, strobe_edge, reset_fall_edge, reset_rise_edge - 1));
+    end
+    ready_at = int'(first_ready_edge - reset_rise_edge) + 1;
+
+    // the fourth edge that sees rst_n high raises mover_ready and counts the first strobe, refused for ENABLE at 0
+    expected = position >= 7;
+    if (ready_at != 5) begin
+      fail($sformatf("mover_ready first seen high at edge %0d with rst_n seen high, expected 5", ready_at));
+    end
+
+    // what firmware reads afterwards
+    refused_seen = -1;
+    reg_read(REG_STATUS, 1'b0, status);
+    reg_read(REG_REFUSED, 1'b0, refused);
+    reg_read(REG_UPDATES, 1'b0, updates);
+    refused_seen = expected;
+    counted = refused != 0;
+    if (refused != 32'(expected) || updates != 0) begin
+      fail($sformatf("strobe at the %s: REFUSED reads %0d and UPDATES %0d, expected %0d and 0", place, refused, updates, expected));
+    end
+    if (status != (expected ? REFUSED_SEEN : 32'd0)) begin
+      fail($sformatf("strobe at the %s: STATUS reads %h, REFUSED_SEEN expected %0d", place, status, expected));
+    end
+    outcome = counted ? "counted" : "lost";
+    expectation = expected ? "counted" : "lost";
+    $display("strobe at the %s: %s, expected %s, STATUS %h, REFUSED %0d, mover_ready first high at edge %0d with rst_n seen high",
+             place, outcome, expectation, status, refused, ready_at);
+  endtask
+
+  task automatic run_refused_seen();
+    logic [31:0] value;
+    logic [31:0] counted;
+    bit read_sees [REFUSAL_STEPS];
+    bit write_keeps [REFUSAL_STEPS];
+    int last_seen;
+    int first_kept;
+    int changes;
+    bit strobe_counted;
+    int counted_edges;
+
+    // from a core reset, whatever ran before
+    core_reset_here(4);
+    recover_core(1'b0);
+    expect_reset_values();
+
+    // a refusal while disabled, then STATUS alone polled
+    refused_strobe();
+    repeat (4) begin
+      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    end
+    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd1);
+    refused_strobe();
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd2);
+
+    // clearing the other counters leaves it, clearing REFUSED ends it
+    reg_write(REG_UPDATES, 32'd0, 1'b0);
+    reg_write(REG_DISCARDED, 32'hFFFF_FFFF, 1'b0);
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    reg_write(REG_REFUSED, 32'h0000_0001, 1'b0);
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd0);
+
+    // a discarded packet and an accepted strobe count elsewhere; a strobe during the walk is refused
+    @(negedge clk);
+    beat(BAD_HEADER, 1'b1);
+    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, 32'd1);
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    reg_write(REG_CONTROL, 32'd1, 1'b0);
+    @(negedge clk);
+    pulse_strobe();
+    expect_walk(ZERO_FRAME, 256, 512, strobe_edge);
+    wait_idle(20000);
+    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd1);
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    @(negedge clk);
+    pulse_strobe();
+    expect_walk(ZERO_FRAME, 256, 512, strobe_edge);
+    idle_cycles(5);
+    refused_strobe();
+    wait_idle(20000);
+    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd2);
+    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd1);
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    reg_write(REG_CONTROL, 32'd0, 1'b0);
+    @(negedge clk);
+
+    // a refusal stepped through a read of REFUSED and a read of STATUS, which must see it from the same edge
+    for (int step = 0; step < REFUSAL_STEPS; step++) begin
+      reg_write(REG_REFUSED, 32'd0, 1'b0);
+      refused_seen = -1;
+      access_with_strobe(1'b0, REG_REFUSED, step, counted);
+      reg_write(REG_REFUSED, 32'd0, 1'b0);
+      refused_seen = -1;
+      access_with_strobe(1'b0, REG_STATUS, step, value);
+      refused_seen = 1;
+      if (counted > 1 || (value & ~REFUSED_SEEN) != 0) begin
+        fail($sformatf("refusal in step %0d of a read: REFUSED reads %0d, STATUS %h", step, counted, value));
+      end else if (value[4] !== (counted != 0)) begin
+        fail($sformatf("refusal in step %0d of a read: STATUS reads %h, REFUSED_SEEN is %b where REFUSED reads %0d",
+                       step, value, value[4], counted));
+      end
+      read_sees[step] = counted != 0;
+    end
+
+    // a refusal stepped through a write of REFUSED, which clears it only if the refusal came first
+    for (int step = 0; step < REFUSAL_STEPS; step++) begin
+      refused_strobe();
+      refused_strobe();
+      refused_seen = -1;
+      access_with_strobe(1'b1, REG_REFUSED, step, value);
+      refused_seen = -1;
+      reg_read(REG_REFUSED, 1'b0, value);
+      if (value > 1) begin
+        fail($sformatf("refusal in step %0d of a write of REFUSED: REFUSED reads %0d", step, value));
+      end
+      refused_seen = value != 0;
+      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+      write_keeps[step] = value != 0;
+    end
+
+    // A read misses a refusal in its own cycle, which REFUSED counts at the edge after it. The bench takes
+    // the core to perform a read and a write at the same point of a request, so the first refusal that the
+    // read misses is the one in the write's cycle, and the write must leave REFUSED at 1 for exactly it.
+    last_seen = -1;
+    changes = 0;
+    for (int step = 0; step < REFUSAL_STEPS; step++) begin
+      if (read_sees[step]) begin
+        last_seen = step;
+      end
+      if (step > 0 && read_sees[step] != read_sees[step - 1]) begin
+        changes++;
+      end
+    end
+    if (changes != 1 || !read_sees[0]) begin
+      fail($sformatf("refusals through a read: %0d changes of outcome, the first step read %b", changes, read_sees[0]));
+    end
+    first_kept = -1;
+    changes = 0;
+    for (int step = REFUSAL_STEPS - 1; step >= 0; step--) begin
+      if (write_keeps[step]) begin
+        first_kept = step;
+      end
+      if (step > 0 && write_keeps[step] != write_keeps[step - 1]) begin
+        changes++;
+      end
+    end
+    if (changes != 1 || write_keeps[0]) begin
+      fail($sformatf("refusals through a write of REFUSED: %0d changes of outcome, the first step kept %b", changes, write_keeps[0]));
+    end
+    $display("refusal against an access: a read sees it up to step %0d, a clearing write keeps it from step %0d", last_seen, first_kept);
+    if (first_kept != last_seen + 1) begin
+      fail($sformatf("the write of REFUSED in the cycle of the refusal in step %0d left REFUSED at 0", last_seen + 1));
+    end
+
+    // core reset after a refusal
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    core_reset_here(4);
+    recover_core(1'b0);
+    expect_reset_values();
+    refused_strobe();
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+
+    // a minimum core reset from two cycles before a refused strobe to three after it
+    for (int offset = 0; offset < 6; offset++) begin
+      @(negedge clk);
+      fork
+        begin
+          repeat (2) begin
+            @(negedge clk);
+          end
+          pulse_strobe();
+        end
+        begin
+          repeat (offset) begin
+            @(negedge clk);
+          end
+          #(clk_period * 0.2);
+          pulse_core_reset(4);
+        end
+      join
+      @(negedge clk);
+      recover_core(1'b0);
+      reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd0);
+      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
+    end
+
+    // a strobe at each edge of a minimum core reset, from the first that sees rst_n low to the fifth that sees it high
+    counted_edges = 0;
+    for (int position = 0; position < 9; position++) begin
+      strobe_in_core_reset(position, strobe_counted);
+      counted_edges += strobe_counted;
+    end
+    $display("strobes through a core reset: %0d of 9 edges counted", counted_edges);
+
+    $display("REFUSED_SEEN judged on %0d STATUS reads", refused_seen_checks);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "core_reset": run_core_reset();
+      "ring_reset": run_ring_reset();
+      "resets": run_resets();
+      "numbering": run_numbering();
+      "random_start": run_random_start();
+      "crossing": run_crossing();
+      "refused_seen": run_refused_seen();
+      default: run_ops();
+    endcase
+  endtask
+
   // main
   initial begin
     logic [31:0] info;
+    int first;
     void'($value$plusargs("test=%s", test_name));
     case_name = test_name;
     void'($value$plusargs("case=%s", case_name));
@@ -1990,15 +2302,14 @@
     end
     @(negedge clk);
 
-    case (test_name)
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "resets": run_resets();
-      "numbering": run_numbering();
-      "random_start": run_random_start();
-      "crossing": run_crossing();
-      default: run_ops();
-    endcase
+    // tests listed with commas run one after another
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
 
     // a frame that no strobe asked for shows within a walk's length
     idle_cycles(1200);
