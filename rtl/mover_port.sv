module mover_port #(
  parameter int LANES = 16,
  localparam int Y_BITS = (LANES == 16) ? 4 : 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mover_valid,
  output logic              mover_ready,
  input  logic              mover_last,
  input  logic [63:0]       mover_data,
  input  logic              update_strobe,
  input  logic              ctrl_enable,
  input  logic              walk_done,
  input  logic [1:0]        frame_busy,
  output logic              record_set,
  output logic [4:0]        record_mover,
  output logic              footprint_write,
  output logic [3:0]        footprint_x_low,
  output logic [3:0]        footprint_x_high,
  output logic [Y_BITS-1:0] footprint_y_low,
  output logic [Y_BITS-1:0] footprint_y_high,
  output logic              valid_set,
  output logic              valid_clear,
  output logic              clear_all,
  output logic              walk_start,
  output logic              start_set,
  output logic              walk_running,
  output logic              walk_frame,
  output logic [15:0]       walk_latency,
  output logic              record_write,
  output logic [1:0]        record_buffer,
  output logic [5:0]        record_row,
  output logic              table_write,
  output logic [3:0]        table_bank,
  output logic [8:0]        table_address,
  output logic [63:0]       write_data,
  output logic              load_open,
  output logic              event_update_accepted,
  output logic              event_strobe_refused,
  output logic              event_packet_discarded
);

  typedef enum logic [2:0] {
    FLUSH,
    IDLE,
    RECORD,
    LOAD,
    DISCARD
  } port_state_t;

  // port registers
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mover_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      strobe <= 1'b0;
    end else begin
      mover_ready <= 1'b1;
      beat_valid <= mover_valid & mover_ready;
      beat_last <= mover_last;
      strobe <= update_strobe;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= mover_data;
  end

  // header check
  logic [3:0]  kind;
  logic [13:0] load_count;
  logic [12:0] load_first;
  logic [14:0] load_end;
  logic        marker_good;
  logic        record_good;
  logic        load_good;
  logic        load_allowed;

  assign kind = beat_data[63:60];
  assign load_count = beat_data[29:16];
  assign load_first = beat_data[12:0];
  assign load_end = 15'(load_first) + 15'(load_count);
  assign marker_good = (kind == 4'd0) & (beat_data[59:0] == '0);
  assign record_good = (kind == 4'd1) & (beat_data[59:5] == '0);
  assign load_good = (kind == 4'd2)
                     & (beat_data[59:30] == '0)
                     & (beat_data[15:13] == '0)
                     & (load_count != '0)
                     & (load_end <= 15'd8192);
  assign load_allowed = ~ctrl_enable & ~walk_running;

  // update strobe
  logic write_set;
  logic accept;
  logic cut;

  port_state_t state;

  assign load_open = (state == LOAD);
  assign accept = strobe & ctrl_enable & ~walk_running & ~frame_busy[~walk_frame] & ~load_open;
  assign cut = strobe & (state == RECORD);

  // packet decoding
  port_state_t state_next;
  logic [1:0]  payload_count;
  logic [4:0]  current_mover;
  logic [12:0] load_entry;
  logic [13:0] load_remaining;
  logic        record_beat;
  logic        table_beat;
  logic        load_start;
  logic        discard;

  always_comb begin
    state_next = state;
    record_beat = 1'b0;
    table_beat = 1'b0;
    load_start = 1'b0;
    discard = 1'b0;
    valid_set = 1'b0;
    valid_clear = 1'b0;
    if (cut) begin
      discard = 1'b1;
      state_next = (beat_valid & beat_last) ? IDLE : DISCARD;
    end else if (beat_valid) begin
      case (state)
        IDLE: begin
          if (record_good) begin
            valid_clear = 1'b1;
            discard = beat_last;
            state_next = beat_last ? IDLE : RECORD;
          end else if (load_good & load_allowed & ~beat_last) begin
            load_start = 1'b1;
            state_next = LOAD;
          end else if (~(marker_good & beat_last)) begin
            discard = 1'b1;
            state_next = beat_last ? IDLE : DISCARD;
          end
        end
        RECORD: begin
          record_beat = 1'b1;
          if (payload_count == 2'd3) begin
            valid_set = beat_last;
            discard = ~beat_last;
            state_next = beat_last ? IDLE : DISCARD;
          end else if (beat_last) begin
            discard = 1'b1;
            state_next = IDLE;
          end
        end
        LOAD: begin
          if (load_remaining == 14'd1) begin
            table_beat = 1'b1;
            discard = ~beat_last;
            state_next = beat_last ? IDLE : DISCARD;
          end else if (beat_last) begin
            discard = 1'b1;
            state_next = IDLE;
          end else begin
            table_beat = 1'b1;
          end
        end
        default: begin
          state_next = beat_last ? IDLE : state;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FLUSH;
      payload_count <= '0;
      current_mover <= '0;
      load_entry <= '0;
      load_remaining <= '0;
    end else begin
      state <= state_next;
      if (valid_clear) begin
        payload_count <= '0;
        current_mover <= beat_data[4:0];
      end else if (record_beat) begin
        payload_count <= payload_count + 1'b1;
      end
      if (load_start) begin
        load_entry <= load_first;
        load_remaining <= load_count;
      end else if (table_beat) begin
        load_entry <= load_entry + 1'b1;
        load_remaining <= load_remaining - 1'b1;
      end
    end
  end

  // footprint of a record, in tiles, from its position at beat 1
  function automatic logic [5:0] tile_low(input logic [9:0] position, input int shift);
    logic [9:0] offset;
    offset = position - 10'd48;
    return (position < 10'd48) ? 6'd0 : 6'(offset >> shift);
  endfunction

  function automatic logic [5:0] tile_high(input logic [9:0] position, input int shift, input logic [5:0] limit);
    logic [10:0] reach;
    logic [5:0]  tile;
    reach = 11'(position) + 11'd63;
    tile = 6'(reach >> shift);
    return (tile > limit) ? limit : tile;
  endfunction

  localparam int Y_SHIFT = (LANES == 16) ? 6 : 5;
  localparam logic [5:0] Y_LIMIT = (LANES == 16) ? 6'd15 : 6'd31;

  assign record_set = write_set ^ accept;
  assign record_mover = (state == RECORD) ? current_mover : beat_data[4:0];
  assign footprint_write = record_beat & (payload_count == 2'd0);
  assign footprint_x_low = 4'(tile_low(beat_data[9:0], 6));
  assign footprint_x_high = 4'(tile_high(beat_data[9:0], 6, 6'd15));
  assign footprint_y_low = Y_BITS'(tile_low(beat_data[25:16], Y_SHIFT));
  assign footprint_y_high = Y_BITS'(tile_high(beat_data[25:16], Y_SHIFT, Y_LIMIT));
  assign clear_all = strobe;

  // walk control
  logic [15:0] latency_count;

  assign walk_start = accept;
  assign start_set = write_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_set <= 1'b0;
      walk_running <= 1'b0;
      walk_frame <= 1'b1;
      latency_count <= '0;
      walk_latency <= '0;
    end else begin
      write_set <= record_set;
      walk_frame <= walk_frame ^ accept;
      if (accept) begin
        walk_running <= 1'b1;
      end else if (walk_done) begin
        walk_running <= 1'b0;
      end
      if (accept) begin
        latency_count <= 16'd2;
      end else if (walk_running) begin
        latency_count <= latency_count + 1'b1;
      end
      if (walk_done) begin
        walk_latency <= latency_count;
      end
    end
  end

  // distribution register toward the record buffers and the table banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      table_write <= 1'b0;
    end else begin
      record_write <= record_beat;
      table_write <= table_beat;
    end
  end

  always_ff @(posedge clk) begin
    record_buffer <= {record_set, payload_count[0]};
    record_row <= {current_mover, payload_count[1]};
    table_bank <= {load_entry[11:10], load_entry[5:4]};
    table_address <= {load_entry[12], load_entry[9:6], load_entry[3:0]};
    write_data <= beat_data;
  end

  assign event_update_accepted = accept;
  assign event_strobe_refused = strobe & ~accept;
  assign event_packet_discarded = discard;

endmodule
