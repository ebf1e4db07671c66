// Skew timer

module rsq_skew_timer #(
  parameter int         CONTEXTS = 40,
  parameter logic [7:0] DEFAULT_TIMEOUT = 8'd100
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [1:0]  phase,
  input  logic [8:0]  free_pages,
  input  logic [8:0]  low_water,
  input  logic        hold_under_pressure,
  input  logic        euro_tick,

  // timeout write from the register port
  input  logic        timeout_write_request,
  input  logic [5:0]  timeout_write_context,
  input  logic [7:0]  timeout_write_value,
  output logic        timeout_write_done,

  // visit of one context per slot
  output logic [5:0]  visit_context,
  input  logic        visit_held,
  input  logic        visit_walk_active,
  input  logic        visit_progress,
  input  logic        visit_guard_active,
  input  logic        visit_word_valid,
  input  logic        visit_age_valid,
  input  logic [31:0] word_read_data,
  output logic [31:0] word_write_data,
  output logic        skip_set,
  output logic        progress_clear,
  output logic        guard_clear,
  output logic        word_valid_set
);

  import rsq_pkg::*;

  // 100 us tick
  // With the EuroDOCSIS select set, a tick restarts the count at
  // TICK_LONG_START instead of 0, so it wraps through 16,383 and the next
  // tick comes TICK_LONG_CYCLES later. The restart value is or'ed onto the
  // count's next state, which is 0 whenever tick is set, so the change moves
  // only the D pins of the bits set in TICK_LONG_START.
  logic [13:0] tick_count;
  logic [13:0] tick_count_next;
  logic        tick;
  logic        tick_long;

  assign tick = tick_count == 14'(TICK_CYCLES - 1);
  assign tick_long = tick && euro_tick && !core_reset;

  always_comb begin
    if (core_reset || tick) begin
      tick_count_next = '0;
    end else begin
      tick_count_next = tick_count + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    tick_count <= tick_count_next | (tick_long ? TICK_LONG_START : 14'd0);
  end

  // choose the next visit in phase 3
  logic [5:0] sweep_context;
  logic       tick_pending;
  logic       sweep_aging;
  logic       visit_aging;
  logic       visit_redirect;
  logic       choose;
  logic       redirect_next;

  assign choose = phase == 2'd3;
  assign redirect_next = timeout_write_request & ~visit_redirect;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_context <= '0;
      tick_pending <= 1'b0;
      sweep_aging <= 1'b0;
      visit_context <= '0;
      visit_aging <= 1'b0;
      visit_redirect <= 1'b0;
    end else begin
      if (tick) begin
        tick_pending <= 1'b1;
      end
      if (choose) begin
        visit_redirect <= redirect_next;
        if (redirect_next) begin
          visit_context <= timeout_write_context;
          visit_aging <= 1'b0;
        end else begin
          visit_context <= sweep_context;
          if (sweep_context == 6'd0) begin
            sweep_aging <= tick_pending | tick;
            visit_aging <= tick_pending | tick;
            tick_pending <= 1'b0;
          end else begin
            visit_aging <= sweep_aging;
          end
          if (sweep_context == 6'(CONTEXTS - 1)) begin
            sweep_context <= '0;
          end else begin
            sweep_context <= sweep_context + 6'd1;
          end
        end
      end
    end
  end

  // sample the context's flags in phase 1
  logic held;
  logic walk_active;
  logic progress;
  logic guard_active;
  logic word_valid;
  logic age_valid;
  logic pressure;

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      held <= visit_held;
      walk_active <= visit_walk_active;
      progress <= visit_progress;
      guard_active <= visit_guard_active;
      word_valid <= visit_word_valid;
      age_valid <= visit_age_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pressure <= 1'b0;
    end else begin
      pressure <= free_pages < low_water && !hold_under_pressure;
    end
  end

  // age the context in phase 2
  logic       compute;
  logic [7:0] timeout;
  logic [7:0] wait_age;
  logic [7:0] guard_age;
  logic       was_waiting;
  logic       guard_seen;
  logic       waiting;
  logic [7:0] wait_age_next;
  logic [7:0] guard_age_next;
  logic       wait_lapsed;
  logic       guard_lapsed;

  assign compute = phase == 2'd2;

  always_comb begin
    timeout = word_valid ? word_read_data[7:0] : DEFAULT_TIMEOUT;
    if (word_valid && age_valid) begin
      wait_age = word_read_data[15:8];
      guard_age = word_read_data[23:16];
      was_waiting = word_read_data[24];
      guard_seen = word_read_data[25];
    end else begin
      wait_age = '0;
      guard_age = '0;
      was_waiting = 1'b0;
      guard_seen = 1'b0;
    end
    if (visit_redirect) begin
      timeout = timeout_write_value;
    end
  end

  assign waiting = held & ~walk_active;
  assign wait_lapsed = visit_aging & (wait_age >= timeout);
  assign guard_lapsed = visit_aging & (guard_age >= timeout);

  always_comb begin
    wait_age_next = wait_age;
    if (!waiting || !was_waiting || progress) begin
      wait_age_next = '0;
    end else if (visit_aging && wait_age != 8'hff) begin
      wait_age_next = wait_age + 8'd1;
    end
  end

  // A guard cannot start again while it runs, because frames with another count are dropped then,
  // so a guard that was not seen at the last visit has just started.
  always_comb begin
    guard_age_next = guard_age;
    if (!guard_seen) begin
      guard_age_next = '0;
    end else if (guard_active && visit_aging && guard_age != 8'hff) begin
      guard_age_next = guard_age + 8'd1;
    end
  end

  assign guard_clear = compute & guard_active & guard_seen & guard_lapsed;

  always_ff @(posedge clk) begin
    if (compute) begin
      word_write_data <= {6'd0, guard_active & ~guard_clear, waiting, guard_age_next, wait_age_next,
                          timeout};
    end
  end

  // phase 2 flag updates
  assign skip_set = compute & waiting & ~progress & (pressure | (was_waiting & wait_lapsed));
  assign progress_clear = compute & progress;

  // the word is written in phase 3
  assign word_valid_set = phase == 2'd3;
  assign timeout_write_done = (phase == 2'd3) & visit_redirect;

endmodule
