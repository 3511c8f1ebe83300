module commutation_engine_tb;

  localparam int MAX_OPS = 32768;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_UPDATES = 64;
  localparam int TABLE_ENTRIES = 8192;
  localparam int FRAME_BEATS = 256;
  localparam int ZERO_FRAME = -1;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_STROBE = 4'd2;
  localparam logic [3:0] OP_WAIT_WALK = 4'd3;
  localparam logic [3:0] OP_WAIT_IDLE = 4'd4;
  localparam logic [3:0] OP_WRITE_REG = 4'd5;
  localparam logic [3:0] OP_READ_REG = 4'd6;
  localparam logic [3:0] OP_IDLE = 4'd7;
  localparam logic [3:0] OP_READY = 4'd8;
  localparam logic [3:0] OP_TABLE = 4'd9;

  localparam logic [7:0] REG_INFO = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_UPDATES = 8'h0C;
  localparam logic [7:0] REG_REFUSED = 8'h10;
  localparam logic [7:0] REG_DISCARDED = 8'h14;
  localparam logic [7:0] REG_LATENCY = 8'h18;

  localparam logic [63:0] MARKER = 64'h0;
  localparam logic [63:0] BAD_HEADER = 64'h3000_0000_0000_0000;
  localparam logic [63:0] FULL_LOAD_HEADER = 64'h2000_0000_2000_0000;

  localparam real RING_HALF_NS = 25.0;
  localparam real RING_PHASE_NS = 13.7;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic ring_rst_n = 1'b0;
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
  real clk_period = 8.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // edge counts and reset edges
  longint cycle = 0;
  longint ring_cycle = 0;

  // rst_n is low from time 0, so the first edge is counted as the edge that sees it fall
  bit edge_rst_n = 1'b1;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = -1;
  int core_epoch = 0;
  int ring_epoch = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n && edge_rst_n) begin
      reset_fall_edge = cycle;
      reset_rise_edge = -1;
    end
    if (rst_n && !edge_rst_n) begin
      reset_rise_edge = cycle;
    end
    edge_rst_n = rst_n;
  end

  // time of the first ring edge after the latest ring reset
  realtime ring_rise_time = 0;
  bit ring_edge_rst_n = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_rst_n && !ring_edge_rst_n) begin
      ring_rise_time = $realtime;
    end
    ring_edge_rst_n = ring_rst_n;
  end

  // results
  int errors = 0;
  int lanes = 0;
  longint total_slots = 0;
  longint total_walk_cycles = 0;
  int walks_measured = 0;
  int max_latency = 0;
  string test_name = "workload";
  string case_name = "";
  string cases_root = "tests/cases";
  int seed = 1;

  task automatic finish_run();
    if (walks_measured > 0) begin
      $display("FIGURE slots_per_cycle %0.4f", real'(total_slots) / real'(total_walk_cycles));
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (lanes != 0) begin
      $display("FIGURE lanes %0d", lanes);
    end
    $display("%0d errors, %0d frames and %0d beats checked, %0d walks measured, %0d cycles", errors, frames_received, beats_received, walks_measured, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
  endtask

  initial begin
    wait (errors >= 20);
    $display("too many errors, stopping");
    finish_run();
  end

  // watchdog
  longint watchdog_cycles = 600000;

  initial begin
    #1;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (cycle < watchdog_cycles) begin
      @(negedge clk);
    end
    fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // case data
  logic [79:0] ops [MAX_OPS];
  logic [63:0] table_entries [TABLE_ENTRIES];
  logic [255:0] frames [MAX_FRAMES * FRAME_BEATS];
  int op_count = 0;
  int frame_count = 0;
  bit have_table = 1'b0;

  function automatic int count_data_lines(input string path);
    int file;
    int lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int lines;
    folder = {cases_root, "/", name};
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i] = '0;
    end
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_entries[i] = '0;
    end
    for (int i = 0; i < MAX_FRAMES * FRAME_BEATS; i++) begin
      frames[i] = '0;
    end

    lines = count_data_lines({folder, "/ops.hex"});
    if (lines <= 0 || lines > MAX_OPS) begin
      fail($sformatf("%s/ops.hex missing, empty or longer than %0d lines", folder, MAX_OPS));
      finish_run();
    end
    op_count = lines;
    $readmemh({folder, "/ops.hex"}, ops, 0, op_count - 1);

    lines = count_data_lines({folder, "/table.hex"});
    if (lines == TABLE_ENTRIES) begin
      $readmemh({folder, "/table.hex"}, table_entries);
      have_table = 1'b1;
    end else if (lines >= 0) begin
      fail($sformatf("%s/table.hex has %0d entries", folder, lines));
    end

    lines = count_data_lines({folder, "/frames.hex"});
    if (lines > 0) begin
      if (lines % FRAME_BEATS != 0 || lines > MAX_FRAMES * FRAME_BEATS) begin
        fail($sformatf("%s/frames.hex has %0d lines", folder, lines));
        finish_run();
      end
      frame_count = lines / FRAME_BEATS;
      $readmemh({folder, "/frames.hex"}, frames, 0, lines - 1);
    end
    $display("case %s: %0d ops, %0d frames, table %0d", folder, op_count, frame_count, have_table);
  endtask

  // set-point port: ready driver and frame monitor
  int ready_mode = 1;
  bit monitor_on = 1'b0;
  int expected_frames [$];
  int beat_index = 0;
  int frames_received = 0;
  int beats_received = 0;
  bit pending_transfer = 1'b0;
  logic [255:0] pending_data;
  logic pending_last;
  bit held_valid = 1'b0;
  logic [255:0] held_data;
  logic held_last;
  int held_epoch = 0;
  longint first_ready_edge = -1;
  int window_errors = 0;

  function automatic logic [255:0] expected_beat(input int frame, input int beat);
    if (frame == ZERO_FRAME) begin
      return '0;
    end
    return frames[frame * FRAME_BEATS + beat];
  endfunction

  task automatic check_beat(input logic [255:0] data, input logic last);
    logic [255:0] expected;
    int frame;
    beats_received++;
    if (expected_frames.size() == 0) begin
      if (beat_index == 0) begin
        fail("a frame arrived that no accepted strobe asked for");
      end
      beat_index = (beat_index + 1) % FRAME_BEATS;
      return;
    end
    frame = expected_frames[0];
    expected = expected_beat(frame, beat_index);
    if (data !== expected) begin
      for (int s = 0; s < 16; s++) begin
        if (data[16 * s +: 16] !== expected[16 * s +: 16]) begin
          fail($sformatf("frame %0d beat %0d set point %0d (coil %0d,%0d): got %0d expected %0d", frame, beat_index, s,
                         4 * (beat_index % 16) + s % 4, 4 * (beat_index / 16) + s / 4,
                         $signed(data[16 * s +: 16]), $signed(expected[16 * s +: 16])));
          break;
        end
      end
    end
    if (last !== (beat_index == FRAME_BEATS - 1)) begin
      fail($sformatf("frame %0d beat %0d: setpoint_last is %0b", frame, beat_index, last));
    end
    beat_index++;
    if (beat_index == FRAME_BEATS) begin
      beat_index = 0;
      frames_received++;
      void'(expected_frames.pop_front());
    end
  endtask

  function automatic bit in_reset_window(input longint edge_number);
    if (test_mode || edge_number < reset_fall_edge + 3) begin
      return 1'b0;
    end
    return reset_rise_edge < 0 || edge_number <= reset_rise_edge + 3;
  endfunction

  always @(negedge clk) begin
    longint next_edge;
    next_edge = cycle + 1;

    // transfer at the edge just passed; the link takes the same reset
    if (pending_transfer && edge_rst_n) begin
      check_beat(pending_data, pending_last);
    end
    pending_transfer = 1'b0;
    if (!edge_rst_n || !rst_n) begin
      expected_frames.delete();
      beat_index = 0;
      held_valid = 1'b0;
    end

    // ready for the coming edge
    case (ready_mode)
      0: setpoint_ready = 1'b0;
      1: setpoint_ready = 1'b1;
      default: setpoint_ready = 1'($urandom_range(0, 1));
    endcase

    // outputs held low around a core reset
    if (in_reset_window(next_edge) && (mover_ready !== 1'b0 || setpoint_valid !== 1'b0)) begin
      window_errors++;
      if (window_errors <= 3) begin
        fail($sformatf("mover_ready %b setpoint_valid %b at edge %0d, core reset fell at edge %0d and rose at edge %0d",
                       mover_ready, setpoint_valid, next_edge, reset_fall_edge, reset_rise_edge));
      end
    end
    if (rst_n && edge_rst_n && reset_rise_edge >= 0 && first_ready_edge < 0 && next_edge > reset_rise_edge && mover_ready === 1'b1) begin
      first_ready_edge = next_edge;
    end

    if (monitor_on && rst_n && edge_rst_n) begin
      if (held_valid && held_epoch == core_epoch) begin
        if (setpoint_valid !== 1'b1) begin
          fail("setpoint_valid fell without a transfer");
        end else if (setpoint_data !== held_data || setpoint_last !== held_last) begin
          fail("set-point beat changed while waiting for setpoint_ready");
        end
      end
      if (setpoint_valid === 1'b1 && setpoint_ready) begin
        pending_transfer = 1'b1;
        pending_data = setpoint_data;
        pending_last = setpoint_last;
      end
      held_valid = setpoint_valid === 1'b1 && !setpoint_ready;
      held_data = setpoint_data;
      held_last = setpoint_last;
      held_epoch = core_epoch;
    end
  end

  // register ring: receiver
  logic [55:0] ring_responses [$];
  realtime ring_response_starts [$];
  realtime rx_start = 0;
  realtime response_start = 0;
  logic [55:0] rx_packet = '0;
  int rx_count = 0;
  bit rx_cut = 1'b0;
  bit ring_rx_on = 1'b0;
  bit ring_stale_ok = 1'b0;

  always @(negedge ring_clk) begin
    if (!ring_rx_on) begin
      rx_count = 0;
    end else if (!ring_rst_n) begin
      rx_count = 0;
      rx_cut = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (rx_count == 0) begin
        rx_start = $realtime;
      end
      if (rx_count < 7) begin
        rx_packet[8 * rx_count +: 8] = ring_out_data;
      end
      rx_count++;
    end else if (rx_count != 0) begin
      if (rx_count == 7) begin
        ring_responses.push_back(rx_packet);
        ring_response_starts.push_back(rx_start);
      end else begin
        fail($sformatf("ring output packet of %0d bytes", rx_count));
      end
      rx_count = 0;
    end
  end

  // register ring: master, one packet in flight
  bit ring_lock = 1'b0;
  event ring_tx_started;
  realtime ring_tx_start = 0;
  bit ring_tx_in_reset = 1'b0;

  task automatic ring_acquire();
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // sends length bytes with valid high, then one idle cycle
  task automatic ring_send(input logic [127:0] bytes, input int length);
    if (ring_responses.size() != 0) begin
      if (!ring_stale_ok) begin
        fail($sformatf("ring packet %h arrived without a request", ring_responses[0]));
      end
      ring_responses.delete();
      ring_response_starts.delete();
    end
    ring_stale_ok = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        ring_tx_start = $realtime;
        ring_tx_in_reset = !ring_rst_n;
        -> ring_tx_started;
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait_response(input int timeout, input int epoch, output bit got, output logic [55:0] response);
    got = 1'b0;
    response = '0;
    for (int i = 0; i < timeout && !got && ring_epoch == epoch; i++) begin
      if (ring_responses.size() != 0) begin
        response = ring_responses.pop_front();
        response_start = ring_response_starts.pop_front();
        got = 1'b1;
      end else begin
        @(negedge ring_clk);
      end
    end
  endtask

  // one server sends every register access and checks its response, so that its code stands once
  bit request_pending = 1'b0;
  bit request_done = 1'b0;
  bit request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic [7:0] request_command;
  bit request_strict;
  bit request_expect_error;
  logic [31:0] request_mask;
  logic [31:0] request_expected;
  int result_outcome;
  bit result_error;
  logic [31:0] result_value;

  initial begin
    logic [55:0] packet;
    logic [55:0] response;
    bit got;
    int epoch;
    string access;
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      epoch = ring_epoch;
      packet = {request_data, request_address, request_command, 8'd0};
      access = $sformatf("%s of register %h", request_write ? "write" : "read", request_address);
      ring_send({72'd0, packet}, 7);
      ring_wait_response(60, epoch, got, response);
      result_error = 1'b0;
      result_value = '0;
      // a packet that begins before the node may take it counts as cut by the reset
      if (ring_epoch != epoch || ring_tx_in_reset || ring_tx_start + RING_HALF_NS < ring_rise_time + 6.0 * RING_HALF_NS) begin
        result_outcome = 2;
        ring_stale_ok = 1'b1;
      end else if (!got) begin
        result_outcome = 1;
      end else begin
        result_outcome = 0;
        result_error = response[14];
        result_value = response[55:24];
        if (response[7:0] != 8'd0 || response[15] != 1'b1 || response[13:8] != request_command[5:0] || response[23:16] != request_address) begin
          fail($sformatf("ring response %h to request %h", response, packet));
        end
        if ((request_write || result_error) && result_value != request_data) begin
          fail($sformatf("%s: response carries %h, not the data sent %h", access, result_value, request_data));
        end
      end
      if (request_strict) begin
        if (result_outcome != 0) begin
          fail($sformatf("no ring response to the %s", access));
        end else if (result_error != request_expect_error) begin
          fail($sformatf("%s: error %0b, expected %0b", access, result_error, request_expect_error));
        end else if ((result_value & request_mask) != (request_expected & request_mask)) begin
          fail($sformatf("register %h reads %h, expected %h under mask %h", request_address, result_value, request_expected, request_mask));
        end
      end
      request_done = 1'b1;
    end
  end

  task automatic ring_request(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input logic [7:0] command_extra, input bit strict, input bit expect_error,
                              input logic [31:0] mask, input logic [31:0] expected,
                              output int outcome, output bit error, output logic [31:0] value);
    ring_acquire();
    request_write = write;
    request_address = address;
    request_data = data;
    request_command = {7'd0, write} | command_extra;
    request_strict = strict;
    request_expect_error = expect_error;
    request_mask = mask;
    request_expected = expected;
    request_done = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    outcome = result_outcome;
    error = result_error;
    value = result_value;
    ring_release();
  endtask

  // outcome 0: answered, 1: no answer, 2: ring reset during the access
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input logic [7:0] command_extra, output int outcome, output bit error,
                             output logic [31:0] value);
    ring_request(write, address, data, command_extra, 1'b0, 1'b0, '0, '0, outcome, error, value);
  endtask

  task automatic reg_read(input logic [7:0] address, input bit expect_error, output logic [31:0] value);
    int outcome;
    bit error;
    ring_request(1'b0, address, 32'd0, 8'd0, 1'b1, expect_error, '0, '0, outcome, error, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    int outcome;
    bit error;
    logic [31:0] value;
    ring_request(1'b1, address, data, 8'd0, 1'b1, expect_error, '0, '0, outcome, error, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    int outcome;
    bit error;
    logic [31:0] value;
    ring_request(1'b0, address, 32'd0, 8'd0, 1'b1, 1'b0, mask, expected, outcome, error, value);
  endtask

  // walks and latency checks
  longint walk_end_edge = 0;
  longint latency_due [$];
  int latency_slots [$];
  int latency_epochs [$];
  bit latency_busy = 1'b0;
  int walks_started = 0;

  task automatic expect_walk(input int frame, input int slots16, input int slots8, input longint strobe_edge);
    int slots;
    slots = lanes == 8 ? slots8 : slots16;
    if (frame != ZERO_FRAME && frame >= frame_count) begin
      fail($sformatf("case names frame %0d, frames.hex holds %0d", frame, frame_count));
    end
    expected_frames.push_back(frame);
    walk_end_edge = strobe_edge + slots + 20;
    latency_due.push_back(walk_end_edge + 2);
    latency_slots.push_back(slots);
    latency_epochs.push_back(core_epoch);
    walks_started++;
  endtask

  initial begin
    logic [31:0] value;
    int outcome;
    bit error;
    int slots;
    int epoch;
    int ring_before;
    forever begin
      @(negedge clk);
      if (latency_due.size() != 0 && cycle >= latency_due[0]) begin
        latency_busy = 1'b1;
        slots = latency_slots.pop_front();
        epoch = latency_epochs.pop_front();
        void'(latency_due.pop_front());
        if (epoch == core_epoch) begin
          ring_before = ring_epoch;
          ring_access(1'b0, REG_LATENCY, 32'd0, 8'd0, outcome, error, value);
          if (epoch != core_epoch || ring_before != ring_epoch || outcome == 2) begin
            // a reset of either side took the walk or the read
          end else if (outcome != 0 || error) begin
            fail("LATENCY read failed");
          end else begin
            if (value != slots + 20) begin
              fail($sformatf("LATENCY reads %0d after a walk of %0d slots, expected %0d", value, slots, slots + 20));
            end
            if (value > 20) begin
              total_slots += slots;
              total_walk_cycles += value - 20;
              walks_measured++;
              if (int'(value) > max_latency) begin
                max_latency = value;
              end
            end
          end
        end
        latency_busy = 1'b0;
      end
    end
  end

  // mover port
  longint beat_edge = 0;
  longint strobe_edge = 0;
  int beats_sent = 0;

  // one server drives every beat; callers and the server meet just after a falling clk edge
  bit beat_pending = 1'b0;
  bit beat_done = 1'b0;
  logic [63:0] beat_data;
  bit beat_last;
  bit beat_with_strobe;
  int beat_gap;
  bit beat_taken;

  initial begin
    int epoch;
    int waited;
    bit ready_now;
    forever begin
      wait (beat_pending);
      beat_pending = 1'b0;
      epoch = core_epoch;
      beat_taken = 1'b0;
      mover_valid = 1'b0;
      update_strobe = 1'b0;
      repeat (beat_gap) begin
        @(negedge clk);
      end
      mover_valid = 1'b1;
      mover_data = beat_data;
      mover_last = beat_last;
      waited = 0;
      forever begin
        ready_now = mover_ready === 1'b1;
        update_strobe = beat_with_strobe && ready_now;
        @(negedge clk);
        if (core_epoch != epoch) begin
          break;
        end
        if (ready_now) begin
          beat_taken = 1'b1;
          beat_edge = cycle;
          beats_sent++;
          if (beat_with_strobe) begin
            strobe_edge = cycle;
          end
          break;
        end
        waited++;
        if (waited > 50000) begin
          fail("mover_ready stayed low for 50000 cycles");
          break;
        end
      end
      mover_valid = 1'b0;
      mover_last = 1'b0;
      update_strobe = 1'b0;
      beat_done = 1'b1;
    end
  end

  task automatic send_beat(input logic [63:0] data, input bit last, input bit with_strobe, input int gap, output bit taken);
    beat_data = data;
    beat_last = last;
    beat_with_strobe = with_strobe;
    beat_gap = gap;
    beat_done = 1'b0;
    beat_pending = 1'b1;
    wait (beat_done);
    taken = beat_taken;
  endtask

  task automatic beat(input logic [63:0] data, input bit last);
    bit taken;
    send_beat(data, last, 1'b0, 0, taken);
    if (!taken) begin
      fail("beat not taken");
    end
  endtask

  task automatic pulse_strobe();
    mover_valid = 1'b0;
    update_strobe = 1'b1;
    @(negedge clk);
    strobe_edge = cycle;
    update_strobe = 1'b0;
  endtask

  task automatic idle_cycles(input longint count);
    mover_valid = 1'b0;
    update_strobe = 1'b0;
    for (longint i = 0; i < count; i++) begin
      @(negedge clk);
    end
  endtask

  // the full table as one load packet; stops early at a core reset or after cut_after entries
  task automatic send_table(input bit with_strobe, input int first, input int cut_after, output int sent);
    bit taken;
    sent = 0;
    if (first == 0) begin
      send_beat(FULL_LOAD_HEADER, 1'b0, with_strobe, 0, taken);
      if (!taken) begin
        return;
      end
    end
    for (int e = first; e < TABLE_ENTRIES; e++) begin
      if (cut_after >= 0 && sent == cut_after) begin
        return;
      end
      send_beat(table_entries[e], e == TABLE_ENTRIES - 1, 1'b0, 0, taken);
      if (!taken) begin
        return;
      end
      sent++;
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    mover_valid = 1'b0;
    while (cycle < walk_end_edge || expected_frames.size() != 0 || beat_index != 0 || latency_due.size() != 0 || latency_busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d frames expected, beat %0d, %0d latency checks open",
                       limit, expected_frames.size(), beat_index, latency_due.size()));
        expected_frames.delete();
        beat_index = 0;
        return;
      end
    end
  endtask

  task automatic wait_walk();
    mover_valid = 1'b0;
    while (cycle < walk_end_edge) begin
      @(negedge clk);
    end
  endtask

  // case operations
  task automatic run_ops();
    logic [79:0] word;
    logic [3:0] op;
    logic [3:0] flags;
    logic [7:0] arg;
    logic [63:0] data;
    logic [31:0] value;
    bit taken;
    int sent;
    longint beat_strobe_edge;
    beat_strobe_edge = -1;
    for (int i = 0; i < op_count; i++) begin
      word = ops[i];
      op = word[79:76];
      flags = word[75:72];
      arg = word[71:64];
      data = word[63:0];
      case (op)
        OP_END: begin
          break;
        end
        OP_BEAT: begin
          send_beat(data, flags[0], flags[1], int'(arg), taken);
          if (!taken) begin
            fail($sformatf("op %0d: beat not taken", i));
          end
          if (flags[1]) begin
            beat_strobe_edge = strobe_edge;
          end
        end
        OP_STROBE: begin
          if (flags[3]) begin
            if (beat_strobe_edge < 0) begin
              fail($sformatf("op %0d: strobe said to come with a beat that carried none", i));
            end
          end else begin
            pulse_strobe();
          end
          beat_strobe_edge = -1;
          if (flags[0]) begin
            expect_walk(int'(data[15:0]), int'(data[47:32]), int'(data[63:48]), strobe_edge);
          end
        end
        OP_WAIT_WALK: begin
          wait_walk();
        end
        OP_WAIT_IDLE: begin
          wait_idle(40000);
        end
        OP_WRITE_REG: begin
          mover_valid = 1'b0;
          reg_write(arg, data[31:0], flags[1]);
          @(negedge clk);
        end
        OP_READ_REG: begin
          mover_valid = 1'b0;
          reg_read(arg, flags[1], value);
          if (!flags[1] && (value & data[63:32]) != data[31:0]) begin
            fail($sformatf("op %0d: register %h reads %h, expected %h under mask %h", i, arg, value, data[31:0], data[63:32]));
          end
          @(negedge clk);
        end
        OP_IDLE: begin
          idle_cycles(longint'(data));
        end
        OP_READY: begin
          ready_mode = int'(data[1:0]);
        end
        OP_TABLE: begin
          if (!have_table) begin
            fail($sformatf("op %0d: TABLE without table.hex", i));
          end
          send_table(1'b0, 0, -1, sent);
          if (sent != TABLE_ENTRIES) begin
            fail($sformatf("op %0d: table load stopped after %0d entries", i, sent));
          end
        end
        default: begin
          fail($sformatf("op %0d: unknown operation %h", i, word));
        end
      endcase
    end
    wait_idle(40000);
  endtask

  // updates of the case, for the runs that replay them
  int update_count = 0;
  int update_first [MAX_UPDATES];
  int update_last [MAX_UPDATES];
  int update_frame [MAX_UPDATES];
  int update_slots16 [MAX_UPDATES];
  int update_slots8 [MAX_UPDATES];

  task automatic find_updates();
    int previous;
    logic [79:0] word;
    previous = 0;
    for (int i = 0; i < op_count && update_count < MAX_UPDATES; i++) begin
      word = ops[i];
      if (word[79:76] == OP_END) begin
        break;
      end
      if (word[79:76] == OP_STROBE) begin
        if (word[72] && !word[75]) begin
          update_first[update_count] = previous;
          update_last[update_count] = i;
          update_frame[update_count] = int'(word[15:0]);
          update_slots16[update_count] = int'(word[47:32]);
          update_slots8[update_count] = int'(word[63:48]);
          update_count++;
        end
        previous = i + 1;
      end
    end
    if (update_count < 6) begin
      fail($sformatf("case %s has %0d plain updates, the run needs 6", case_name, update_count));
      finish_run();
    end
  endtask

  // renumbering the movers of an update leaves its frame and S as they were
  int mover_rotation = 0;

  function automatic logic [63:0] renumbered(input logic [63:0] header);
    if (header[63:60] == 4'd1 && header[7:5] == 3'd0) begin
      header[4:0] = header[4:0] + 5'(mover_rotation);
    end
    return header;
  endfunction

  // record and marker beats of update u, up to stop_after beats (-1: all)
  task automatic send_update_beats(input int u, input int stop_after, output int sent);
    logic [79:0] word;
    bit taken;
    bit at_header;
    sent = 0;
    at_header = 1'b1;
    for (int i = update_first[u]; i < update_last[u]; i++) begin
      word = ops[i];
      if (word[79:76] == OP_BEAT) begin
        if (stop_after >= 0 && sent == stop_after) begin
          return;
        end
        send_beat(at_header ? renumbered(word[63:0]) : word[63:0], word[72], 1'b0, 0, taken);
        if (!taken) begin
          return;
        end
        at_header = word[72];
        sent++;
      end
    end
  endtask

  task automatic run_update(input int u);
    int sent;
    send_update_beats(u, -1, sent);
    pulse_strobe();
    expect_walk(update_frame[u], update_slots16[u], update_slots8[u], strobe_edge);
  endtask

  // index of the beat that ends the header and two payload beats of the n-th record of update u
  function automatic int record_cut_point(input int u, input int n);
    logic [79:0] word;
    int beats;
    int records;
    bit at_header;
    beats = 0;
    records = 0;
    at_header = 1'b1;
    for (int i = update_first[u]; i < update_last[u]; i++) begin
      word = ops[i];
      if (word[79:76] == OP_BEAT) begin
        if (at_header && word[63:60] == 4'd1) begin
          records++;
          if (records == n) begin
            return beats + 3;
          end
        end
        at_header = word[72];
        beats++;
      end
    end
    return -1;
  endfunction

  // data of beat n of update u
  function automatic logic [63:0] update_beat(input int u, input int n);
    int beats;
    beats = 0;
    for (int i = update_first[u]; i < update_last[u]; i++) begin
      if (ops[i][79:76] == OP_BEAT) begin
        if (beats == n) begin
          return ops[i][63:0];
        end
        beats++;
      end
    end
    return '0;
  endfunction

  // table entry that the coil nearest the first mover of update u reads
  function automatic int entry_in_use(input int u);
    logic [79:0] word;
    bit next_is_position;
    int px;
    int py;
    int cx;
    int cy;
    int x;
    int y;
    next_is_position = 1'b0;
    for (int i = update_first[u]; i < update_last[u]; i++) begin
      word = ops[i];
      if (word[79:76] == OP_BEAT) begin
        if (next_is_position) begin
          px = int'(word[9:0]);
          py = int'(word[25:16]);
          cx = px / 16 > 63 ? 63 : px / 16;
          cy = py / 16 > 63 ? 63 : py / 16;
          x = (16 * cx - px) & 63;
          y = (16 * cy - py) & 63;
          return 4096 * ((cx + cy) % 2) + 64 * x + y;
        end
        next_is_position = word[63:60] == 4'd1 && !word[72];
      end
    end
    return 0;
  endfunction

  // resets
  function automatic bit near_edge(input realtime t);
    real phase;
    phase = t - clk_period / 2.0 * $floor(t / (clk_period / 2.0));
    if (phase < 0.3 || phase > clk_period / 2.0 - 0.3) begin
      return 1'b1;
    end
    phase = t - RING_PHASE_NS - RING_HALF_NS * $floor((t - RING_PHASE_NS) / RING_HALF_NS);
    return phase < 0.3 || phase > RING_HALF_NS - 0.3;
  endfunction

  task automatic step_off_edges();
    while (near_edge($realtime)) begin
      #0.4;
    end
  endtask

  // asserts rst_n now (moved off any clock edge) for exactly edges rising edges of clk
  realtime core_reset_end = 0;

  task automatic pulse_core_reset(input int edges);
    step_off_edges();
    rst_n = 1'b0;
    core_epoch++;
    first_ready_edge = -1;
    #(clk_period * edges);
    rst_n = 1'b1;
    core_reset_end = $realtime;
  endtask

  task automatic pulse_ring_reset(input int edges);
    step_off_edges();
    ring_rst_n = 1'b0;
    ring_epoch++;
    #(2.0 * RING_HALF_NS * edges);
    ring_rst_n = 1'b1;
  endtask

  // a core reset from a falling clk edge, back at a falling edge after it
  task automatic core_reset_here(input int edges);
    mover_valid = 1'b0;
    update_strobe = 1'b0;
    #(clk_period * 0.2);
    pulse_core_reset(edges);
    @(negedge clk);
  endtask

  // after a core reset: a marker offered before mover_ready rises ends the discard
  task automatic recover_core(input bit enable);
    bit taken;
    longint offered_at;
    offered_at = cycle;
    send_beat(MARKER, 1'b1, 1'b0, 0, taken);
    if (!taken) begin
      fail("marker not taken after a core reset");
    end else if (reset_rise_edge >= 0 && offered_at < reset_rise_edge + 3 && beat_edge != first_ready_edge) begin
      fail($sformatf("marker taken at edge %0d, mover_ready first high at edge %0d", beat_edge, first_ready_edge));
    end
    if (enable) begin
      reg_write(REG_CONTROL, 32'd1, 1'b0);
      @(negedge clk);
    end
  endtask

  task automatic expect_reset_values();
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_LATENCY, 32'hFFFF_FFFF, 32'd0);
  endtask

  task automatic load_table_and_enable();
    int sent;
    beat(MARKER, 1'b1);
    send_table(1'b0, 0, -1, sent);
    if (sent != TABLE_ENTRIES) begin
      fail("table load cut");
    end
    reg_write(REG_CONTROL, 32'd1, 1'b0);
    @(negedge clk);
  endtask

  // returns just before the falling ring edge at which a packet starts in the same phase against clk
  task automatic align_ring_phase();
    @(posedge ring_clk);
    while (ring_cycle % 4 != 3) begin
      @(posedge ring_clk);
    end
  endtask

  // core reset run
  task automatic run_core_reset();
    int sent;
    int cut;
    int entry;
    logic [63:0] load_header;
    bit taken;
    int answered;
    int refused_answers;
    int outcome;
    bit error;
    logic [31:0] value;
    realtime offset;
    int pending_answers;

    find_updates();
    beat(MARKER, 1'b1);

    // a strobe with the load header while disabled is refused, the load is taken
    fork
      send_table(1'b1, 0, -1, sent);
      begin
        repeat (3000) begin
          @(negedge clk);
        end
        reg_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0002);
      end
    join
    @(negedge clk);
    pulse_strobe();
    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd2);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
    @(negedge clk);

    // inside a table load: the rest of the load is discarded uncounted
    send_table(1'b0, 0, 3001, sent);
    core_reset_here(5);
    send_table(1'b0, 3001, -1, sent);
    expect_reset_values();
    @(negedge clk);

    // during a walk: the table survives and the resent update is exact
    reg_write(REG_CONTROL, 32'd1, 1'b0);
    @(negedge clk);
    run_update(0);
    idle_cycles(100);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001);
    @(negedge clk);
    core_reset_here(4);
    recover_core(1'b0);
    expect_reset_values();
    reg_write(REG_CONTROL, 32'd1, 1'b0);
    @(negedge clk);
    run_update(0);
    wait_idle(20000);

    // during a stream: the next frame starts at beat 0
    run_update(1);
    while (beat_index < 100) begin
      @(negedge clk);
    end
    core_reset_here(4);
    recover_core(1'b1);
    run_update(2);
    wait_idle(20000);

    // inside a record: what follows up to mover_last is discarded, even a load header
    cut = record_cut_point(3, 3);
    if (cut < 0) begin
      fail("update 3 has fewer than 3 records");
    end
    send_update_beats(3, cut, sent);
    core_reset_here(4);
    entry = entry_in_use(3);
    load_header = 64'h2000_0000_0001_0000 | 64'(entry);
    send_beat(load_header, 1'b0, 1'b0, 0, taken);
    send_beat(~table_entries[entry], 1'b1, 1'b0, 0, taken);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, 32'd0);
    reg_write(REG_CONTROL, 32'd1, 1'b0);
    @(negedge clk);
    run_update(3);
    wait_idle(20000);

    // minimum core resets timed against the request, with the two clocks in one phase every time,
    // so that the ring side misses some of them and the core finds the request pending
    reg_write(REG_CONTROL, 32'd0, 1'b0);
    answered = 0;
    refused_answers = 0;
    pending_answers = 0;
    for (int j = 0; j < 56; j++) begin
      offset = 330.0 + 3.1 * j;
      align_ring_phase();
      fork
        begin
          ring_access(1'b1, REG_CONTROL, 32'd1, 8'd0, outcome, error, value);
        end
        begin
          @(ring_tx_started);
          #(offset);
          pulse_core_reset(4);
        end
      join
      if (outcome != 0) begin
        fail($sformatf("no response to a write with a core reset %0.1f ns after its first byte", offset));
      end else if (error) begin
        refused_answers++;
      end

      // an error answer that starts 31 cycles or more after the reset is the core's own, for a pending request
      if (outcome == 0 && error && response_start > core_reset_end + 31.0 * clk_period) begin
        pending_answers++;
      end
      repeat (4) begin
        @(negedge ring_clk);
      end
      reg_read(REG_CONTROL, 1'b0, value);
      if (outcome == 0 && error && value != 0) begin
        fail($sformatf("a write refused across a core reset %0.1f ns after its first byte was performed", offset));
      end
      if (value != 0) begin
        reg_write(REG_CONTROL, 32'd0, 1'b0);
      end
    end
    $display("minimum core reset around a write: %0d of 56 refused, %0d of them by the core after the reset", refused_answers, pending_answers);
    if (refused_answers == 0) begin
      fail("no write was pending across a minimum core reset: the sweep missed the case");
    end
    if (pending_answers == 0) begin
      fail("no error answer came from the core after a minimum reset: a pending write was performed, or the sweep missed the case");
    end

    // a write caught by the core reset is never performed after it: the reset is long enough
    // to cover the request whatever the node's own delay, so CONTROL must read 0 afterwards
    reg_write(REG_CONTROL, 32'd0, 1'b0);
    answered = 0;
    refused_answers = 0;
    for (int j = 0; j < 41; j++) begin
      offset = -200.0 + 7.3 * j;
      fork
        begin
          ring_access(1'b1, REG_CONTROL, 32'd1, 8'd0, outcome, error, value);
        end
        begin
          @(ring_tx_started);
          #(7.0 * 2.0 * RING_HALF_NS + RING_HALF_NS + offset);
          pulse_core_reset(40);
        end
      join
      if (outcome != 0) begin
        fail($sformatf("no response to a write with a core reset %0.1f ns from its end", offset));
      end else begin
        answered++;
        if (error) begin
          refused_answers++;
        end
      end
      repeat (4) begin
        @(negedge ring_clk);
      end
      reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);
    end
    $display("core reset around a write: %0d answered, %0d with an error", answered, refused_answers);
    if (refused_answers == 0) begin
      fail("no write was caught in reset: the sweep missed the pending case");
    end
    @(negedge clk);

    // traffic afterwards
    recover_core(1'b1);
    run_update(4);
    wait_idle(20000);

    // a record whose last beat comes with the strobe was open at the strobe, so the walk finds no mover
    reg_read(REG_DISCARDED, 1'b0, value);
    cut = record_cut_point(5, 1);
    send_update_beats(5, cut + 1, sent);
    send_beat(update_beat(5, cut + 1), 1'b1, 1'b1, 0, taken);
    expect_walk(ZERO_FRAME, 256, 512, strobe_edge);
    wait_idle(20000);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, value + 1);

    // a load that ends early leaves its last beat unwritten
    reg_write(REG_CONTROL, 32'd0, 1'b0);
    @(negedge clk);
    entry = entry_in_use(5);
    load_header = 64'h2000_0000_0002_0000 | 64'(entry);
    beat(load_header, 1'b0);
    beat(~table_entries[entry], 1'b1);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, value + 2);
    reg_write(REG_CONTROL, 32'd1, 1'b0);
    @(negedge clk);
    run_update(5);
    wait_idle(20000);

    // in test mode the reset bypasses its synchronizer both ways
    test_mode = 1'b1;
    idle_cycles(4);
    #(clk_period * 0.2);
    rst_n = 1'b0;
    core_epoch++;
    #1.0;
    if (mover_ready !== 1'b0) begin
      fail("mover_ready stayed high after rst_n fell in test mode");
    end
    @(negedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (mover_ready !== 1'b1) begin
      fail("mover_ready not high two edges after rst_n rose in test mode");
    end
    idle_cycles(4);
    test_mode = 1'b0;
    recover_core(1'b1);
    run_update(0);
    wait_idle(20000);
  endtask

  // ring reset run
  logic [31:0] preset_updates;
  logic [31:0] preset_refused;
  logic [31:0] preset_discarded;
  logic [31:0] preset_latency;

  task automatic ring_protocol_checks();
    logic [55:0] response;
    logic [31:0] value;
    bit got;
    int outcome;
    bit error;

    // registers at reset, unknown and read-only addresses, reserved bits
    expect_reset_values();
    reg_read(8'h1C, 1'b1, value);
    reg_read(8'h05, 1'b1, value);
    reg_write(8'hFF, 32'd1, 1'b1);
    reg_write(REG_INFO, 32'd0, 1'b1);
    reg_write(REG_STATUS, 32'hF, 1'b1);
    reg_write(REG_LATENCY, 32'd5, 1'b1);
    ring_access(1'b1, REG_CONTROL, 32'd1, 8'h02, outcome, error, value);
    if (outcome != 0 || !error) begin
      fail("a write with a reserved command bit was not refused");
    end
    ring_access(1'b0, REG_INFO, 32'd0, 8'h20, outcome, error, value);
    if (outcome != 0 || !error) begin
      fail("a read with a reserved command bit was not refused");
    end
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, 1'b0);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd1);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE, 1'b0);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);

    // packets for other nodes, done packets, wrong lengths, a packet while busy
    ring_acquire();
    for (int hop = 1; hop <= 10; hop++) begin
      logic [7:0] count;
      logic [55:0] packet;
      count = hop == 10 ? 8'd255 : 8'(hop);
      packet = {32'hA5C3_0F01 ^ {4{count}}, REG_CONTROL ^ count, 8'(hop % 2), count};
      ring_send({72'd0, packet}, 7);
      ring_wait_response(60, ring_epoch, got, response);
      if (!got || response != {packet[55:8], count - 8'd1}) begin
        fail($sformatf("packet %h with hop count %0d came back as %h (got %0b)", packet, count, response, got));
      end
      packet[15:8] = hop % 2 ? 8'hC1 : 8'h80;
      ring_send({72'd0, packet}, 7);
      ring_wait_response(60, ring_epoch, got, response);
      if (!got || response != packet) begin
        fail($sformatf("done packet %h came back as %h (got %0b)", packet, response, got));
      end
    end
    ring_send({72'd0, 32'h1234_5678, REG_CONTROL, 8'hC1, 8'd0}, 7);
    ring_wait_response(60, ring_epoch, got, response);
    if (!got || response != {32'h1234_5678, REG_CONTROL, 8'hC1, 8'd0}) begin
      fail($sformatf("done packet came back as %h (got %0b)", response, got));
    end
    ring_send({72'd0, 32'h0000_0001, REG_CONTROL, 8'h01, 8'd0}, 6);
    ring_wait_response(60, ring_epoch, got, response);
    if (got) begin
      fail($sformatf("a 6-byte packet was answered with %h", response));
    end
    ring_send({64'd0, 32'h0000_0001, REG_CONTROL, 8'h01, 8'd0, 8'd0}, 8);
    ring_wait_response(60, ring_epoch, got, response);
    if (got) begin
      fail($sformatf("an 8-byte packet was answered with %h", response));
    end
    ring_send({72'd0, 32'd0, REG_INFO, 8'h00, 8'd0}, 7);
    ring_send({72'd0, 32'h0000_0001, REG_CONTROL, 8'h01, 8'd0}, 7);
    ring_wait_response(60, ring_epoch, got, response);
    if (!got || response[23:16] != REG_INFO) begin
      fail($sformatf("first of two close packets answered with %h (got %0b)", response, got));
    end
    ring_wait_response(60, ring_epoch, got, response);
    if (got) begin
      fail($sformatf("a packet sent while the node was busy was answered with %h", response));
    end
    ring_release();
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);
    @(negedge clk);
  endtask

  // counters and LATENCY to known values other than their reset values
  task automatic preset_counters();
    beat(MARKER, 1'b1);
    reg_write(REG_CONTROL, 32'd0, 1'b0);
    @(negedge clk);
    pulse_strobe();
    beat(BAD_HEADER, 1'b1);
    beat(BAD_HEADER, 1'b1);
    reg_write(REG_CONTROL, 32'd1, 1'b0);
    @(negedge clk);
    pulse_strobe();
    expect_walk(ZERO_FRAME, 256, 512, strobe_edge);
    idle_cycles(5);
    pulse_strobe();
    wait_idle(20000);
    reg_read(REG_UPDATES, 1'b0, preset_updates);
    reg_read(REG_REFUSED, 1'b0, preset_refused);
    reg_read(REG_DISCARDED, 1'b0, preset_discarded);
    reg_read(REG_LATENCY, 1'b0, preset_latency);
    if (preset_updates != 1 || preset_refused != 2 || preset_discarded != 2) begin
      fail($sformatf("counters read UPDATES %0d REFUSED %0d DISCARDED %0d, expected 1, 2, 2",
                     preset_updates, preset_refused, preset_discarded));
    end
    @(negedge clk);
  endtask

  // waits for the ring reset to pass through its synchronizer and one idle cycle to be seen
  task automatic wait_ring_out_of_reset();
    while (!ring_rst_n) begin
      @(posedge ring_clk);
    end
    repeat (3) begin
      @(posedge ring_clk);
    end
  endtask

  // ring reset in ring cycle k of an access; the cut access lands at most once, with its own address and data
  task automatic ring_reset_in_access(input bit write, input int k, inout logic [31:0] control);
    logic [55:0] packet;
    logic [55:0] response;
    logic [31:0] value;
    logic [31:0] wanted;
    bit got;
    int epoch;
    int answers;

    wanted = {31'd0, ~control[0]};
    packet = write ? {wanted, REG_CONTROL, 8'h01, 8'd0} : {32'd0, REG_INFO, 8'h00, 8'd0};
    ring_acquire();
    fork
      ring_send({72'd0, packet}, 7);
      begin
        @(ring_tx_started);
        repeat (k) begin
          @(negedge ring_clk);
        end
        #5.0;
        pulse_ring_reset(3);
      end
    join
    answers = 0;
    epoch = ring_epoch;
    ring_wait_response(40, epoch, got, response);
    while (got) begin
      answers++;
      if (response != (write ? {wanted, REG_CONTROL, 8'h81, 8'd0} : {32'h0000_2000 | 32'(lanes), REG_INFO, 8'h80, 8'd0})) begin
        fail($sformatf("ring reset at cycle %0d of an access: response %h", k, response));
      end
      ring_wait_response(10, epoch, got, response);
    end
    if (answers > 1) begin
      fail($sformatf("ring reset at cycle %0d of an access: %0d responses", k, answers));
    end
    ring_release();

    reg_read(REG_CONTROL, 1'b0, value);
    if (write) begin
      if (value != control && value != wanted) begin
        fail($sformatf("ring reset at cycle %0d of a write: CONTROL reads %h", k, value));
      end
      if (k <= 7 && value != control) begin
        fail($sformatf("ring reset at cycle %0d of a write: the cut packet was performed", k));
      end
    end else if (value != control) begin
      fail($sformatf("ring reset at cycle %0d of a read: CONTROL changed to %h", k, value));
    end
    control = value;
    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, preset_refused);
  endtask

  task automatic run_ring_reset();
    logic [31:0] control;
    logic [55:0] response;
    bit got;
    int sent;

    find_updates();
    ring_protocol_checks();
    preset_counters();

    control = 32'd1;
    for (int k = 0; k < 24; k++) begin
      ring_reset_in_access(1'b1, k, control);
      wait_ring_out_of_reset();
    end
    for (int k = 0; k < 24; k++) begin
      ring_reset_in_access(1'b0, k, control);
    end

    // the access in the first cycle after the reset ends
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      #5.0;
      pulse_ring_reset(3);
      wait_ring_out_of_reset();
      reg_expect(REG_INFO, 32'h0000_FF00, 32'h0000_2000);
    end

    // a packet still arriving when the reset ends is ignored, wherever it begins
    for (int prefix = 0; prefix < 7; prefix++) begin
      logic [127:0] stream;
      stream = 128'({32'h0000_0001 ^ control, REG_CONTROL, 8'h01, 8'd0}) << (8 * prefix);
      for (int b = 0; b < prefix; b++) begin
        stream[8 * b +: 8] = 8'hA5;
      end
      ring_acquire();
      fork
        ring_send(stream, prefix + 7);
        begin
          @(ring_tx_started);
          #5.0;
          pulse_ring_reset(3);
        end
      join
      ring_wait_response(40, ring_epoch, got, response);
      if (got) begin
        fail($sformatf("packet cut by a ring reset, %0d bytes in, was answered with %h", prefix, response));
      end
      ring_release();
      reg_expect(REG_CONTROL, 32'hFFFF_FFFF, control);
    end
    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, preset_updates);
    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, preset_refused);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, preset_discarded);
    reg_expect(REG_LATENCY, 32'hFFFF_FFFF, preset_latency);

    // counters clear on a write of any value
    reg_write(REG_REFUSED, 32'h1234_5678, 1'b0);
    reg_write(REG_DISCARDED, 32'hFFFF_FFFF, 1'b0);
    reg_write(REG_UPDATES, 32'd0, 1'b0);
    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd0);
    @(negedge clk);

    // a refused strobe clears the write set: the next accepted walk finds no movers
    reg_write(REG_CONTROL, 32'd0, 1'b0);
    @(negedge clk);
    send_table(1'b0, 0, -1, sent);
    send_update_beats(0, -1, sent);
    pulse_strobe();
    reg_write(REG_CONTROL, 32'd1, 1'b0);
    @(negedge clk);
    pulse_strobe();
    expect_walk(ZERO_FRAME, 256, 512, strobe_edge);
    wait_idle(20000);
    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd1);
    @(negedge clk);
    run_update(0);
    wait_idle(20000);
  endtask

  // numbering run: an update with a mover on coil (0,0), replayed with its mover indices rotated,
  // so that each index in turn carries that mover into the first tiles of the walk
  function automatic int corner_update();
    logic [79:0] word;
    bit at_header;
    bit next_is_position;
    for (int u = 0; u < update_count; u++) begin
      at_header = 1'b1;
      next_is_position = 1'b0;
      for (int i = update_first[u]; i < update_last[u]; i++) begin
        word = ops[i];
        if (word[79:76] == OP_BEAT) begin
          if (next_is_position && word[9:0] <= 10'd63 && word[25:16] <= 10'd63) begin
            return u;
          end
          next_is_position = at_header && word[63:60] == 4'd1 && !word[72];
          at_header = word[72];
        end
      end
    end
    return -1;
  endfunction

  task automatic run_numbering();
    int u;
    find_updates();
    load_table_and_enable();
    u = corner_update();
    if (u < 0) begin
      fail($sformatf("case %s has no mover on coil (0,0)", case_name));
      return;
    end
    for (int rotation = 0; rotation < 32; rotation++) begin
      mover_rotation = rotation;
      run_update(u);
      wait_idle(20000);
    end
    mover_rotation = 0;
    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd32);
  endtask

  // reset run: both resets at their minimum lengths, alone and together
  bit trial_done = 1'b0;

  task automatic trial_mover_traffic(input int u);
    int epoch;
    int sent;
    epoch = core_epoch;
    send_update_beats(u, -1, sent);
    if (core_epoch != epoch) begin
      return;
    end
    pulse_strobe();
    if (core_epoch != epoch) begin
      return;
    end
    expect_walk(update_frame[u], update_slots16[u], update_slots8[u], strobe_edge);
    while (core_epoch == epoch && (cycle < walk_end_edge || expected_frames.size() != 0 || beat_index != 0)) begin
      @(negedge clk);
    end
  endtask

  task automatic trial_ring_traffic();
    int outcome;
    bit error;
    logic [31:0] value;
    int core_before;
    while (!trial_done) begin
      core_before = core_epoch;
      ring_access(1'b0, REG_INFO, 32'd0, 8'd0, outcome, error, value);
      if (outcome == 1) begin
        fail("a read of INFO was not answered during a reset trial");
      end else if (outcome == 0 && !error && value[15:0] != (16'h2000 | 16'(lanes))) begin
        fail($sformatf("INFO reads %h during a reset trial", value));
      end else if (outcome == 0 && error && core_before == core_epoch && rst_n && $realtime - core_reset_end > 2000.0) begin
        fail("a read of INFO failed with neither reset near it");
      end
      repeat (3) begin
        @(negedge ring_clk);
      end
    end
  endtask

  task automatic run_resets();
    int kind;
    int u;
    longint delay_ps;
    longint skew_ps;
    bit core_hit;
    bit ring_hit;
    int outcome;
    bit error;
    logic [31:0] value;

    find_updates();
    load_table_and_enable();

    // random offsets in mid-traffic
    for (int trial = 0; trial < 12; trial++) begin
      kind = trial % 3;
      u = trial % update_count;
      core_hit = kind != 1;
      ring_hit = kind != 0;
      delay_ps = longint'($urandom_range(0, 1100)) * longint'(clk_period * 1000.0) + longint'($urandom_range(0, 7999));
      skew_ps = longint'($urandom_range(0, 400000)) - 200000;
      trial_done = 1'b0;
      fork
        begin
          trial_mover_traffic(u);
        end
        trial_ring_traffic();
        begin
          #(real'(delay_ps) / 1000.0);
          if (kind == 2 && skew_ps < 0) begin
            fork
              pulse_ring_reset(3);
              begin
                #(real'(-skew_ps) / 1000.0);
                pulse_core_reset(4);
              end
            join
          end else if (kind == 2) begin
            fork
              pulse_core_reset(4);
              begin
                #(real'(skew_ps) / 1000.0);
                pulse_ring_reset(3);
              end
            join
          end else if (core_hit) begin
            pulse_core_reset(4);
          end else begin
            pulse_ring_reset(3);
          end
          #(200.0 * clk_period);
          trial_done = 1'b1;
        end
      join
      @(negedge clk);
      $display("reset trial %0d: kind %0d at %0d ps, skew %0d ps", trial, kind, delay_ps, skew_ps);
      if (core_hit) begin
        recover_core(1'b1);
      end
      wait_idle(20000);
      run_update((u + 1) % update_count);
      wait_idle(20000);
    end

    // both resets together in each ring cycle of a register write
    for (int k = 0; k < 22; k++) begin
      fork
        begin
          ring_access(1'b1, REG_CONTROL, 32'd1, 8'd0, outcome, error, value);
        end
        begin
          @(ring_tx_started);
          repeat (k) begin
            @(negedge ring_clk);
          end
          #(5.0 + 0.9 * k);
          fork
            pulse_ring_reset(3);
            pulse_core_reset(4);
          join
        end
      join
      wait_ring_out_of_reset();
      reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);
      @(negedge clk);
      recover_core(1'b1);
      reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd1);
      @(negedge clk);
    end
    run_update(0);
    wait_idle(20000);
  endtask

  // random start run: the design starts from whatever state the simulator gives it, runs unreset for a few
  // cycles, and then both resets fall together at their minimum lengths. The resets rise from time 0 first
  // because a reset that is low from time 0 never falls in simulation, and a flip-flop with an asynchronous
  // reset on a stopped gated clock would then keep its start value, which the silicon does not.
  task automatic power_up_from_random();
    bit taken;
    int unreset_cycles;

    // no output window before the first reset
    reset_fall_edge = 64'h0000_1000_0000_0000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1.0;
    $display("start state: mover_ready %b, setpoint_valid %b, setpoint_data %h, ring_out_valid %b",
             mover_ready, setpoint_valid, setpoint_data[63:0], ring_out_valid);
    unreset_cycles = $urandom_range(3, 40);
    repeat (unreset_cycles) begin
      @(posedge clk);
    end

    fork
      begin
        pulse_core_reset(4);

        // a marker with a strobe, offered before mover_ready rises
        @(negedge clk);
        send_beat(MARKER, 1'b1, 1'b1, 0, taken);
        if (!taken || beat_edge != first_ready_edge) begin
          fail($sformatf("marker after the first reset taken %0b at edge %0d, mover_ready first high at edge %0d",
                         taken, beat_edge, first_ready_edge));
        end
      end
      pulse_ring_reset(3);
    join
    $display("random start: both resets after %0d unreset cycles, marker and strobe taken at edge %0d, %0d edges after rst_n rose",
             unreset_cycles, beat_edge, beat_edge - reset_rise_edge);
  endtask

  task automatic run_random_start();
    find_updates();

    // the strobe at the first ready edge was refused, since ENABLE is 0 after the reset
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_REFUSED, 32'hFFFF_FFFF, 32'd1);
    reg_expect(REG_DISCARDED, 32'hFFFF_FFFF, 32'd0);
    reg_expect(REG_LATENCY, 32'hFFFF_FFFF, 32'd0);
    @(negedge clk);

    // the table starts random as well, so it is loaded whole
    load_table_and_enable();
    run_update(0);
    wait_idle(20000);
    run_update(1);
    wait_idle(20000);
    reg_expect(REG_UPDATES, 32'hFFFF_FFFF, 32'd2);
  endtask

  // crossing run: a minimum reset starting in each clk cycle from the last byte of a register request to
  // past the end of its answer, with the two clocks in the same phase every time. The last byte is driven
  // 300 ns after the first, and the 94 cycles reach 1046 ns, beyond the answer's usual end near 1000 ns.
  localparam real CROSSING_FIRST_NS = 12.0 * RING_HALF_NS + 2.0;
  localparam int CROSSING_CYCLES = 94;

  int crossing_counts [4][4];

  // kind 0: core reset in a write, 1: core reset in a read, 2: ring reset in a write, 3: both in a write
  task automatic crossing_trial(input int kind, input int step);
    logic [55:0] packet;
    logic [55:0] response;
    logic [31:0] value;
    logic [31:0] info;
    realtime packet_start;
    realtime reset_start;
    bit core_hit;
    bit ring_hit;
    bit write;
    bit got;
    bit refused;
    int answers;
    int epoch;
    string trial;

    write = kind != 1;
    core_hit = kind != 2;
    ring_hit = kind >= 2;
    info = 32'h0000_2000 | 32'(lanes);
    packet = write ? {32'd1, REG_CONTROL, 8'h01, 8'd0} : {32'd0, REG_INFO, 8'h00, 8'd0};
    trial = $sformatf("%s reset %0d cycles into the crossing of a %s", kind == 3 ? "both" : (core_hit ? "core" : "ring"),
                      step, write ? "write" : "read");

    ring_acquire();
    align_ring_phase();
    fork
      ring_send({72'd0, packet}, 7);
      begin
        @(ring_tx_started);
        packet_start = ring_tx_start;
        #(CROSSING_FIRST_NS + clk_period * step);
        reset_start = $realtime;
        fork
          if (core_hit) begin
            pulse_core_reset(4);
          end
          if (ring_hit) begin
            pulse_ring_reset(3);
          end
        join
      end
    join

    // a core reset alone leaves exactly one answer, a ring reset at most one
    answers = 0;
    refused = 1'b0;
    epoch = ring_epoch;
    ring_wait_response(40, epoch, got, response);
    while (got) begin
      answers++;
      if (response[15:14] == 2'b11) begin
        refused = 1'b1;
        crossing_counts[kind][1]++;
        if (response != (packet | 56'h00_0000_0000_C000)) begin
          fail($sformatf("%s: error answer %h", trial, response));
        end
      end else begin
        crossing_counts[kind][0]++;
        if (response != (write ? (packet | 56'h00_0000_0000_8000) : {info, REG_INFO, 8'h80, 8'd0})) begin
          fail($sformatf("%s: answer %h", trial, response));
        end
      end
      ring_wait_response(10, epoch, got, response);
    end
    if (answers == 0) begin
      crossing_counts[kind][2]++;
    end
    if (answers > 1 || (answers == 0 && !ring_hit)) begin
      fail($sformatf("%s: %0d answers", trial, answers));
    end
    ring_release();

    // CONTROL after the write: a core reset clears it, and only a write performed after the reset can set it
    if (ring_hit) begin
      wait_ring_out_of_reset();
    end
    repeat (4) begin
      @(negedge ring_clk);
    end
    if (write) begin
      reg_read(REG_CONTROL, 1'b0, value);
      if (value > 1 || (refused && value != 0)) begin
        fail($sformatf("%s: CONTROL reads %h", trial, value));
      end
      if (value != 0 && kind == 3) begin
        fail($sformatf("%s: the write was performed after both resets", trial));
      end
      if (value != 0 && ring_hit && reset_start < packet_start + 14.0 * RING_HALF_NS) begin
        fail($sformatf("%s: a packet cut by the ring reset was performed", trial));
      end

      // an answer that had begun before a ring reset alone was for a request that the core performed
      if (value == 0 && kind == 2 && rx_start > packet_start && rx_start < reset_start) begin
        fail($sformatf("%s: the write was answered but not performed", trial));
      end
      if (value != 0) begin
        crossing_counts[kind][3]++;
        reg_write(REG_CONTROL, 32'd0, 1'b0);
      end
    end
  endtask

  task automatic run_crossing();
    find_updates();
    foreach (crossing_counts[kind, outcome]) begin
      crossing_counts[kind][outcome] = 0;
    end

    for (int step = 0; step < CROSSING_CYCLES; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        crossing_trial(kind, step);
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      $display("crossing kind %0d: %0d answers without error, %0d with error, %0d trials unanswered, %0d writes found performed",
               kind, crossing_counts[kind][0], crossing_counts[kind][1], crossing_counts[kind][2], crossing_counts[kind][3]);
    end

    // the core reset sweeps reach from before the core takes the request to after it has answered
    for (int kind = 0; kind < 2; kind++) begin
      if (crossing_counts[kind][0] == 0 || crossing_counts[kind][1] == 0) begin
        fail($sformatf("crossing kind %0d: the sweep gave only one outcome", kind));
      end
    end

    // traffic afterwards
    @(negedge clk);
    load_table_and_enable();
    run_update(0);
    wait_idle(20000);
  endtask

  // main
  initial begin
    logic [31:0] info;
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case(case_name);

    // both resets from power-up
    if (test_name == "random_start") begin
      power_up_from_random();
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(300.0);
      ring_rst_n = 1'b1;
      #(5.3);
      rst_n = 1'b1;
    end
    ring_rx_on = 1'b1;
    wait_ring_out_of_reset();
    @(negedge clk);
    monitor_on = 1'b1;

    reg_read(REG_INFO, 1'b0, info);
    lanes = int'(info[7:0]);
    if (info[31:8] != 24'h000020 || (lanes != 8 && lanes != 16)) begin
      fail($sformatf("INFO reads %h", info));
      if (lanes != 8) begin
        lanes = 16;
      end
    end
    @(negedge clk);

    case (test_name)
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      "numbering": run_numbering();
      "random_start": run_random_start();
      "crossing": run_crossing();
      default: run_ops();
    endcase

    // a frame that no strobe asked for shows within a walk's length
    idle_cycles(1200);

    if (walks_started == 0) begin
      $display("no walk in this run");
    end else if (walks_measured == 0) begin
      fail("no walk latency was measured");
    end
    finish_run();
  end

endmodule
