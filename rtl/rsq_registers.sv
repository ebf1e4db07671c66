// Configuration and counter registers

module rsq_registers #(
  parameter int CONTEXTS = 40
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        quarter_tick,
  input  logic        scan_en,
  input  logic        ring_reset_in_core,

  // bridge from the ring node
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [15:0] bridge_addr,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,
  output logic [1:0]  bridge_status,

  // events
  input  logic [7:0]  lane_event_good,
  input  logic [7:0]  lane_event_hcs_error,
  input  logic [7:0]  lane_event_crc_error,
  input  logic [7:0]  lane_event_length_error,
  input  logic [7:0]  lane_event_type_drop,
  input  logic [7:0]  lane_event_admission_drop,
  input  logic        event_unmatched,
  input  logic        event_egress_frame,

  // status and configuration
  input  logic [8:0]  free_pages,
  input  logic [7:0]  entries_used,
  output logic [8:0]  low_water,
  output logic        hold_under_pressure,
  output logic        euro_tick,

  // context window in the resequencer
  output logic        register_valid,
  output logic        register_write,
  output logic [8:0]  register_addr,
  output logic [31:0] register_write_data,
  input  logic        register_ready,
  input  logic [31:0] register_read_data
);

  import rsq_pkg::*;

  localparam logic [31:0] DEVICE_ID = 32'h52535133;
  localparam logic [8:0] LOW_WATER_RESET = 9'd16;
  localparam logic [8:0] WINDOW_WORDS = 9'(4 * CONTEXTS);

  typedef enum logic [2:0] {
    ACCESS_WAIT_LOW,
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SELECT,
    ACCESS_RESULT,
    ACCESS_WINDOW,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  // request synchronizer
  logic request_seen;

  rsq_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (bridge_request),
    .sync_out (request_seen)
  );

  // lane counting starts two quarter ticks after reset
  // The lanes leave their own reset on the second quarter edge after the
  // release, and their event outputs are unknown before it.
  logic [1:0] count_armed;
  logic       lane_count_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_armed <= 2'b00;
    end else if (quarter_tick) begin
      count_armed <= {count_armed[0], 1'b1};
    end
  end

  assign lane_count_enable = quarter_tick && count_armed[1];

  // lane counter banks
  logic [95:0] lane_counts [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rsq_registers_lane_counters u_counters (
      .clk          (clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .count_enable (lane_count_enable),
      .events       ({lane_event_admission_drop[lane],
                      lane_event_type_drop[lane],
                      lane_event_length_error[lane],
                      lane_event_crc_error[lane],
                      lane_event_hcs_error[lane],
                      lane_event_good[lane]}),
      .counts       (lane_counts[lane])
    );
  end

  // global counter bank
  logic        global_enable;
  logic        global_clk;
  logic [31:0] unmatched_count;
  logic [31:0] egress_count;

  assign global_enable = core_reset || event_unmatched || event_egress_frame;

  rsq_clock_gate u_global_gate (
    .clk         (clk),
    .enable      (global_enable),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (core_reset) begin
      unmatched_count <= 32'd0;
      egress_count <= 32'd0;
    end else begin
      if (event_unmatched) begin
        unmatched_count <= unmatched_count + 32'd1;
      end
      if (event_egress_frame) begin
        egress_count <= egress_count + 32'd1;
      end
    end
  end

  // access copy
  // The held bridge signals are sampled once, on the edge after the
  // synchronized request is seen, so the access no longer depends on them.
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;
  logic        access_cancelled;

  assign register_write = access_write;
  assign register_addr = {1'b0, access_addr[7:0]};
  assign register_write_data = access_data;

  always_ff @(posedge clk) begin
    if (state == ACCESS_IDLE && request_seen) begin
      access_write <= bridge_write;
      access_addr <= bridge_addr;
      access_data <= bridge_write_data;
    end
  end

  // address decode
  logic       decode_id;
  logic       decode_control;
  logic       decode_status;
  logic       decode_lane;
  logic       decode_global;
  logic       decode_window;
  logic [2:0] lane_row;

  assign lane_row = access_addr[5:3] - 3'd2;

  always_ff @(posedge clk) begin
    if (state == ACCESS_DECODE) begin
      decode_id <= access_addr == 16'h0000;
      decode_control <= access_addr == 16'h0001;
      decode_status <= access_addr == 16'h0002;
      decode_lane <= access_addr[15:7] == 9'd0 && access_addr[6:3] >= 4'd2 && access_addr[6:3] <= 4'd9
                     && access_addr[2:0] <= 3'd5;
      decode_global <= access_addr[15:1] == 15'h0040;
      decode_window <= access_addr[15:8] == 8'h01 && {1'b0, access_addr[7:0]} < WINDOW_WORDS;
    end
  end

  // counter select
  logic [95:0] row_counts;
  logic [15:0] row_value;
  logic [15:0] lane_value;
  logic [31:0] global_value;

  assign row_counts = lane_counts[lane_row];

  always_comb begin
    case (access_addr[2:0])
      3'd0: row_value = row_counts[15:0];
      3'd1: row_value = row_counts[31:16];
      3'd2: row_value = row_counts[47:32];
      3'd3: row_value = row_counts[63:48];
      3'd4: row_value = row_counts[79:64];
      default: row_value = row_counts[95:80];
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS_SELECT) begin
      lane_value <= row_value;
      global_value <= access_addr[0] ? egress_count : unmatched_count;
    end
  end

  // read result
  logic        decode_valid;
  logic [31:0] local_read_data;

  assign decode_valid = decode_id || decode_control || decode_status || decode_lane || decode_global;

  always_comb begin
    local_read_data = 32'd0;
    if (decode_id) begin
      local_read_data = DEVICE_ID;
    end
    if (decode_control) begin
      local_read_data = {hold_under_pressure, euro_tick, 21'd0, low_water};
    end
    if (decode_status) begin
      local_read_data = {8'd0, entries_used, 7'd0, free_pages};
    end
    if (decode_lane) begin
      local_read_data = {16'd0, lane_value};
    end
    if (decode_global) begin
      local_read_data = global_value;
    end
  end

  // answer registers
  // They carry no reset and change only when an access ends, so the ring node
  // still reads a finished access correctly if a core reset follows it. Both
  // answers of the core end in 1 (01 done, 11 bad address).
  logic bad_address;

  assign bridge_status = {bad_address, 1'b1};

  always_ff @(posedge clk) begin
    if (state == ACCESS_RESULT) begin
      bridge_read_data <= local_read_data;
      bad_address <= !decode_valid;
    end
    if (state == ACCESS_WINDOW && register_ready) begin
      bridge_read_data <= register_read_data;
      bad_address <= 1'b0;
    end
  end

  // low-water mark
  always_ff @(posedge clk) begin
    if (core_reset) begin
      low_water <= LOW_WATER_RESET;
    end else if (state == ACCESS_RESULT && decode_control && access_write) begin
      low_water <= access_data[8:0];
    end
  end

  // hold under pressure
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_under_pressure <= 1'b0;
    end else if (state == ACCESS_RESULT && decode_control && access_write) begin
      hold_under_pressure <= access_data[31];
    end
  end

  // EuroDOCSIS tick select
  always_ff @(posedge clk) begin
    if (core_reset) begin
      euro_tick <= 1'b0;
    end else if (state == ACCESS_RESULT && decode_control && access_write) begin
      euro_tick <= access_data[30];
    end
  end

  // access sequence
  // A ring reset seen during an access lets it finish whole and then drops
  // the acknowledge, and a new access starts only after the request was seen
  // low outside a ring reset.
  // The request may already be high again for the node's next frame when a
  // long access ends, so a low seen at any time after the access began is
  // enough. The ring reset itself holds the request low for several core
  // cycles, so a cut access always leaves that mark.
  logic access_ending;
  logic request_dropped;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_dropped <= 1'b0;
    end else if (state == ACCESS_IDLE && request_seen && !ring_reset_in_core) begin
      request_dropped <= 1'b0;
    end else if (!request_seen) begin
      request_dropped <= 1'b1;
    end
  end

  assign access_ending = state == ACCESS_RESULT || (state == ACCESS_WINDOW && register_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= ACCESS_WAIT_LOW;
      bridge_acknowledge <= 1'b0;
      register_valid <= 1'b0;
      access_cancelled <= 1'b0;
    end else begin
      if (ring_reset_in_core) begin
        access_cancelled <= 1'b1;
      end

      case (state)
        ACCESS_WAIT_LOW: begin
          if ((!request_seen || request_dropped) && !ring_reset_in_core) begin
            state <= ACCESS_IDLE;
          end
        end

        ACCESS_IDLE: begin
          access_cancelled <= 1'b0;
          if (ring_reset_in_core) begin
            state <= ACCESS_WAIT_LOW;
          end else if (request_seen) begin
            state <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          state <= ACCESS_SELECT;
        end

        ACCESS_SELECT: begin
          if (decode_window) begin
            register_valid <= 1'b1;
            state <= ACCESS_WINDOW;
          end else begin
            state <= ACCESS_RESULT;
          end
        end

        ACCESS_ACKNOWLEDGE: begin
          if (!request_seen || ring_reset_in_core) begin
            bridge_acknowledge <= 1'b0;
            state <= ACCESS_WAIT_LOW;
          end
        end

        default: begin
          if (access_ending) begin
            register_valid <= 1'b0;
            if (access_cancelled || ring_reset_in_core) begin
              state <= ACCESS_WAIT_LOW;
            end else begin
              bridge_acknowledge <= 1'b1;
              state <= ACCESS_ACKNOWLEDGE;
            end
          end
        end
      endcase
    end
  end

endmodule
