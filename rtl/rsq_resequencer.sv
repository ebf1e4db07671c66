// Resequencer

module rsq_resequencer #(
  parameter int CONTEXTS = 40
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        half_tick,
  input  logic        scan_en,

  // descriptors from the lane writer
  input  logic        descriptor_valid,
  output logic        descriptor_take,
  input  logic [7:0]  descriptor_head,
  input  logic [7:0]  descriptor_tail,
  input  logic [5:0]  descriptor_pages,
  input  logic [19:0] descriptor_dsid,
  input  logic [15:0] descriptor_sequence,
  input  logic        descriptor_change_count,
  input  logic [2:0]  descriptor_priority,
  input  logic        descriptor_has_sequence,

  // context registers
  input  logic        register_valid,
  input  logic        register_write,
  input  logic [8:0]  register_addr,
  input  logic [31:0] register_write_data,
  output logic        register_ready,
  output logic [31:0] register_read_data,

  // page pressure
  input  logic [8:0]  free_pages,
  input  logic [8:0]  low_water,
  input  logic        hold_under_pressure,
  input  logic        euro_tick,

  // release queue
  output logic        release_valid,
  input  logic        release_ready,
  output logic [7:0]  release_head,
  output logic        frame_held,
  output logic        frame_unheld,

  // dropped chains
  output logic        drop_free_valid,
  input  logic        drop_free_ready,
  output logic [7:0]  drop_free_head,
  output logic [7:0]  drop_free_tail,
  output logic [5:0]  drop_free_pages,
  output logic        event_unmatched,

  // context memory
  output logic        context_port0_enable,
  output logic        context_port0_write,
  output logic [7:0]  context_port0_addr,
  output logic [31:0] context_port0_write_data,
  input  logic [31:0] context_port0_read_data,
  output logic        context_port1_enable,
  output logic [7:0]  context_port1_addr,
  input  logic [31:0] context_port1_read_data,

  // window memories
  output logic [1:0]  window_port0_enable,
  output logic [1:0]  window_port0_write,
  output logic [19:0] window_port0_addr,
  output logic [15:0] window_port0_write_data,
  input  logic [15:0] window_port0_read_data,
  output logic [1:0]  window_port1_enable,
  output logic [19:0] window_port1_addr,
  input  logic [15:0] window_port1_read_data
);

  import rsq_pkg::*;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_INSERT,
    OP_SEEK,
    OP_RUN
  } operation_t;

  typedef enum logic [3:0] {
    ACTION_NONE,
    ACTION_PLAIN,
    ACTION_UNMATCHED,
    ACTION_RESTART,
    ACTION_DIRECT,
    ACTION_JOIN,
    ACTION_HOLD,
    ACTION_DUPLICATE,
    ACTION_LATE,
    ACTION_FLUSH,
    ACTION_SEEK,
    ACTION_RUN
  } action_t;

  localparam int RELEASE_DEPTH = 4;
  localparam int DROP_DEPTH = 2;

  // The walk step reaches the entries from one register copy for each group of entries, so that
  // no net of the pick spans the whole table.
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (CONTEXTS + GROUP_SIZE - 1) / GROUP_SIZE;

  // Software may enable a context before it writes the timeout, and the SRAM holds no defined
  // value then, so the timer uses this value until the first write.
  localparam logic [7:0] DEFAULT_TIMEOUT = 8'd100;

  // slot phase
  logic [1:0] phase;
  logic       phase0;
  logic       phase1;
  logic       phase2;
  logic       phase3;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign phase0 = phase == 2'd0;
  assign phase1 = phase == 2'd1;
  assign phase2 = phase == 2'd2;
  assign phase3 = phase == 2'd3;

  // match table
  logic                   table_write;
  logic [CONTEXTS-1:0]    table_write_entry;
  logic                   table_write_enable;
  logic [19:0]            table_write_dsid;
  logic [CONTEXTS-1:0]    table_enable;
  logic [CONTEXTS*20-1:0] table_dsid;

  rsq_resequencer_table #(
    .CONTEXTS (CONTEXTS)
  ) u_table (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .write_entry   (table_write_entry),
    .write_enable  (table_write_enable),
    .write_dsid    (table_write_dsid),
    .table_enable  (table_enable),
    .table_dsid    (table_dsid)
  );

  // descriptor intake
  logic        entry_valid;
  logic        entry_pop;
  logic [7:0]  entry_head;
  logic [7:0]  entry_tail;
  logic [5:0]  entry_pages;
  logic [15:0] entry_sequence;
  logic        entry_change_count;
  logic        entry_has_sequence;
  logic        entry_matched;
  logic [5:0]  entry_context;

  rsq_resequencer_intake #(
    .CONTEXTS (CONTEXTS)
  ) u_intake (
    .clk                     (clk),
    .core_reset              (core_reset),
    .half_tick               (half_tick),
    .descriptor_valid        (descriptor_valid),
    .descriptor_take         (descriptor_take),
    .descriptor_head         (descriptor_head),
    .descriptor_tail         (descriptor_tail),
    .descriptor_pages        (descriptor_pages),
    .descriptor_dsid         (descriptor_dsid),
    .descriptor_sequence     (descriptor_sequence),
    .descriptor_change_count (descriptor_change_count),
    .descriptor_has_sequence (descriptor_has_sequence),
    .table_enable            (table_enable),
    .table_dsid              (table_dsid),
    .table_write             (table_write),
    .entry_valid             (entry_valid),
    .entry_pop               (entry_pop),
    .entry_head              (entry_head),
    .entry_tail              (entry_tail),
    .entry_pages             (entry_pages),
    .entry_sequence          (entry_sequence),
    .entry_change_count      (entry_change_count),
    .entry_has_sequence      (entry_has_sequence),
    .entry_matched           (entry_matched),
    .entry_context           (entry_context)
  );

  // one-hot context selects
  logic [CONTEXTS-1:0] result_select;
  logic [CONTEXTS-1:0] visit_select;
  logic [CONTEXTS-1:0] register_select;
  logic [CONTEXTS-1:0] walk_pick;
  logic [5:0]          result_context;
  logic [5:0]          visit_context;
  logic [5:0]          register_index;
  logic [5:0]          walk_index;
  logic [5:0]          walk_grant_index;
  logic [5:0]          operation_context;
  logic [5:0]          register_index_next;
  logic                walk_step;

  assign visit_select = CONTEXTS'(1) << visit_context;

  // context flags
  logic [CONTEXTS-1:0] fresh;
  logic [CONTEXTS-1:0] drain_pending;
  logic [CONTEXTS-1:0] rewrite_pending;
  logic [CONTEXTS-1:0] skip_request;
  logic [CONTEXTS-1:0] progress;
  logic [CONTEXTS-1:0] guard_active;
  logic [CONTEXTS-1:0] timer_word_valid;
  logic [CONTEXTS-1:0] age_valid;

  // walk state: start slot, end slot, and a flag for a walk over the whole window
  logic [4:0]          walk_start [CONTEXTS];
  logic [4:0]          walk_end [CONTEXTS];
  logic [CONTEXTS-1:0] walk_full;
  logic [CONTEXTS-1:0] walk_active;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_active
    assign walk_active[entry] = ((walk_start[entry] != walk_end[entry]) | walk_full[entry])
                              & ~fresh[entry];
  end

  // One multiplexer reads the state of one context per phase: the walk's context in phase 0,
  // the timer's in phase 1, the context lane's in phase 2 and the register port's in phase 3.
  logic [5:0] view_context;
  logic [4:0] view_start;
  logic [4:0] view_end;
  logic       view_full;
  logic       view_active;
  logic       view_fresh;
  logic       view_drain;
  logic       view_rewrite;
  logic       view_skip;
  logic       view_progress;
  logic       view_guard;
  logic       view_word_valid;
  logic       view_age_valid;

  // match entry of the register port's context
  logic [5:0]  table_view_context;
  logic [19:0] view_dsid;
  logic        view_enable;

  // bitmap row of the operation's result in phase 0, then of the timer's, the walk's and the
  // operation's context
  logic [5:0]  bitmap_select;

  // Load each select with the context of the next phase, from the values that the context
  // registers take at the same edge, so that no multiplexer starts behind a phase decode.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      view_context <= '0;
      table_view_context <= '0;
      bitmap_select <= '0;
    end else begin
      case (phase)
        2'd3: begin
          view_context <= walk_grant_index;
          table_view_context <= register_index_next;
          bitmap_select <= operation_context;
        end
        2'd0: begin
          view_context <= visit_context;
          table_view_context <= register_index_next;
          bitmap_select <= visit_context;
        end
        2'd1: begin
          view_context <= operation_context;
          table_view_context <= register_index_next;
          bitmap_select <= walk_index;
        end
        default: begin
          view_context <= register_index_next;
          table_view_context <= register_index_next;
          bitmap_select <= operation_context;
        end
      endcase
    end
  end

  // Both views have 64 entries, so an index past the last context reads zero.
  logic [19:0] context_state [64];
  logic [20:0] table_entry [64];

  for (genvar entry = 0; entry < 64; entry++) begin : g_view
    if (entry < CONTEXTS) begin : g_used
      assign context_state[entry] = {walk_start[entry], walk_end[entry], walk_full[entry],
                                     walk_active[entry], fresh[entry], drain_pending[entry],
                                     rewrite_pending[entry], skip_request[entry], progress[entry],
                                     guard_active[entry], timer_word_valid[entry],
                                     age_valid[entry]};
      assign table_entry[entry] = {table_enable[entry], table_dsid[20*entry +: 20]};
    end else begin : g_unused
      assign context_state[entry] = '0;
      assign table_entry[entry] = '0;
    end
  end

  assign {view_start, view_end, view_full, view_active, view_fresh, view_drain, view_rewrite,
          view_skip, view_progress, view_guard, view_word_valid,
          view_age_valid} = context_state[view_context];

  assign {view_enable, view_dsid} = table_entry[table_view_context];

  // occupancy bitmaps
  logic [31:0]         bitmap_row;
  logic [CONTEXTS-1:0] bitmap_load;
  logic                bitmap_set;
  logic [4:0]          bitmap_slot;

  rsq_resequencer_bitmaps #(
    .CONTEXTS (CONTEXTS)
  ) u_bitmaps (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .select_context (bitmap_select),
    .row            (bitmap_row),
    .load           (bitmap_load),
    .set            (bitmap_set),
    .slot           (bitmap_slot)
  );

  // queue credits
  logic [2:0] release_used;
  logic [2:0] release_used_next;
  logic [1:0] drop_used;
  logic       release_room;
  logic       drop_room;

  assign release_room = release_used < 3'(RELEASE_DEPTH);
  assign drop_room = drop_used < 2'(DROP_DEPTH);

  // skew timer
  logic        timeout_write_request;
  logic [7:0]  timeout_write_value;
  logic        timeout_write_done;
  logic [31:0] timer_word;
  logic        timer_skip_set;
  logic        timer_progress_clear;
  logic        timer_guard_clear;
  logic        timer_word_valid_set;

  rsq_skew_timer #(
    .CONTEXTS        (CONTEXTS),
    .DEFAULT_TIMEOUT (DEFAULT_TIMEOUT)
  ) u_skew_timer (
    .clk                   (clk),
    .core_reset            (core_reset),
    .phase                 (phase),
    .free_pages            (free_pages),
    .low_water             (low_water),
    .hold_under_pressure   (hold_under_pressure),
    .euro_tick             (euro_tick),
    .timeout_write_request (timeout_write_request),
    .timeout_write_context (register_index),
    .timeout_write_value   (timeout_write_value),
    .timeout_write_done    (timeout_write_done),
    .visit_context         (visit_context),
    .visit_held            (|bitmap_row),
    .visit_walk_active     (view_active),
    .visit_progress        (view_progress),
    .visit_guard_active    (view_guard),
    .visit_word_valid      (view_word_valid),
    .visit_age_valid       (view_age_valid),
    .word_read_data        (context_port0_read_data),
    .word_write_data       (timer_word),
    .skip_set              (timer_skip_set),
    .progress_clear        (timer_progress_clear),
    .guard_clear           (timer_guard_clear),
    .word_valid_set        (timer_word_valid_set)
  );

  // ---------------------------------------------------------------------------------------------
  // context lane
  // ---------------------------------------------------------------------------------------------

  // pick the next seek
  logic [CONTEXTS-1:0] seek_eligible;
  logic                seek_candidate_valid;
  logic [5:0]          seek_candidate;
  logic [5:0]          seek_lowest;

  assign seek_eligible = (drain_pending | skip_request) & ~walk_active;

  always_comb begin
    seek_lowest = '0;
    for (int entry = CONTEXTS - 1; entry >= 0; entry--) begin
      if (seek_eligible[entry]) begin
        seek_lowest = entry[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      seek_candidate_valid <= 1'b0;
    end else begin
      seek_candidate_valid <= |seek_eligible;
    end
    seek_candidate <= seek_lowest;
  end

  // choose the operation of the slot in phase 0
  operation_t operation;
  logic       operation_read;
  operation_t select_operation;
  logic [5:0] select_context;
  logic       select_read;
  logic       prefer_insert;
  logic       run_follows;

  always_comb begin
    select_operation = OP_NONE;
    select_context = operation_context;
    if (run_follows) begin
      select_operation = OP_RUN;
    end else if (seek_candidate_valid && (!entry_valid || !prefer_insert)) begin
      select_operation = OP_SEEK;
      select_context = seek_candidate;
    end else if (entry_valid) begin
      select_operation = OP_INSERT;
      select_context = entry_context;
    end
  end

  assign select_read = (select_operation == OP_SEEK) | (select_operation == OP_RUN)
                     | ((select_operation == OP_INSERT) & entry_has_sequence & entry_matched);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operation <= OP_NONE;
      operation_context <= '0;
      operation_read <= 1'b0;
      prefer_insert <= 1'b0;
    end else if (phase0) begin
      operation <= select_operation;
      operation_context <= select_context;
      operation_read <= select_read;
      if (select_operation == OP_SEEK) begin
        prefer_insert <= 1'b1;
      end else if (select_operation == OP_INSERT) begin
        prefer_insert <= 1'b0;
      end
    end
  end

  // word 2 and word 3 of the previous operation, for the bypass and the write-back
  action_t     result_action;
  logic        w2_write;
  logic [15:0] w2_walk_end;
  logic        w2_count;
  logic        w2_flush;
  logic        w2_restart;
  logic        w3_write;
  logic [31:0] w3_value;

  // phase 2: classify against the walk end
  logic [18:0] w2_word;
  logic [15:0] walk_end_number;
  logic [15:0] ahead;
  logic [15:0] behind;
  logic [5:0]  walk_length;
  logic [4:0]  length_generate;
  logic [4:0]  length_pass;
  logic [4:0]  length_borrow;
  logic        walk_here;

  assign w2_word = (w2_write && result_context == operation_context)
                 ? {w2_restart, w2_flush, w2_count, w2_walk_end}
                 : context_port1_read_data[18:0];
  assign walk_end_number = w2_word[15:0];
  assign ahead = entry_sequence - walk_end_number;
  assign behind = walk_end_number - entry_sequence;

  // The length is written with its borrows looked ahead, because it follows the state
  // multiplexer and synthesis would otherwise build a ripple of full adders.
  assign length_generate = ~view_end & view_start;
  assign length_pass = ~(view_end ^ view_start);
  assign length_borrow[0] = 1'b0;
  assign length_borrow[1] = length_generate[0];
  assign length_borrow[2] = length_generate[1] | (length_pass[1] & length_generate[0]);
  assign length_borrow[3] = length_generate[2] | (length_pass[2] & length_generate[1])
                          | (length_pass[2] & length_pass[1] & length_generate[0]);
  assign length_borrow[4] = length_generate[3] | (length_pass[3] & length_generate[2])
                          | (length_pass[3] & length_pass[2] & length_generate[1])
                          | (length_pass[3] & length_pass[2] & length_pass[1] & length_generate[0]);
  assign walk_length = view_full ? 6'd32 : {1'b0, view_end ^ view_start ^ length_borrow};
  assign walk_here = walk_step & (walk_index == operation_context);

  logic [15:0] class_ahead;
  logic [15:0] class_behind;
  logic [5:0]  class_length;
  logic [4:0]  class_start;
  logic [15:0] class_walk_end;
  logic        class_count;
  logic        class_count_differs;
  logic        class_flush;
  logic        class_restart;
  logic        class_fresh;
  logic        class_busy;
  logic        class_guard;
  logic        class_skip;
  logic        class_drain;

  always_ff @(posedge clk) begin
    if (phase2) begin
      class_ahead <= ahead;
      class_behind <= behind;
      class_length <= walk_length;
      class_start <= view_start + {4'd0, walk_here};
      class_walk_end <= walk_end_number;
      class_count <= w2_word[16];
      class_count_differs <= entry_change_count != w2_word[16];
      class_flush <= w2_word[17];
      class_restart <= w2_word[18];
      class_fresh <= view_fresh;
      class_busy <= view_rewrite | view_drain;
      class_guard <= view_guard;
      class_skip <= view_skip;
      class_drain <= view_drain;
    end
  end

  // phase 3: decide
  action_t    decision_base;
  action_t    decision;
  logic       in_window;
  logic       in_order;
  logic [5:0] reach;
  logic       collides;
  logic       behind_in_walk;
  logic       window_path;
  logic       slot_held;
  logic       seek_found;

  assign in_window = class_ahead[15:5] == 11'd0;
  assign in_order = class_ahead == 16'd0;
  assign reach = {1'b0, class_ahead[4:0]} + class_length;
  assign collides = reach[5] | class_length[5];
  assign behind_in_walk = (class_behind[15:6] == 10'd0) & (class_behind[5:0] <= class_length);

  // The slot bit arrives late through the bitmap multiplexer, so only the last choice between a
  // duplicate and a new frame depends on it, and every frame on that path needs both queues.
  always_comb begin
    decision_base = ACTION_NONE;
    window_path = 1'b0;
    case (operation)
      OP_INSERT: begin
        if (!entry_has_sequence) begin
          decision_base = release_room ? ACTION_PLAIN : ACTION_NONE;
        end else if (!entry_matched) begin
          decision_base = drop_room ? ACTION_UNMATCHED : ACTION_NONE;
        end else if (class_busy) begin
          decision_base = ACTION_NONE;
        end else if (class_fresh || class_restart) begin
          decision_base = release_room ? ACTION_RESTART : ACTION_NONE;
        end else if (class_count_differs) begin
          if (class_guard) begin
            decision_base = drop_room ? ACTION_LATE : ACTION_NONE;
          end else begin
            decision_base = ACTION_FLUSH;
          end
        end else if (in_window) begin
          if (collides || !release_room || !drop_room) begin
            decision_base = ACTION_NONE;
          end else begin
            window_path = 1'b1;
            if (!in_order) begin
              decision_base = ACTION_HOLD;
            end else if (class_length == 6'd0) begin
              decision_base = ACTION_DIRECT;
            end else begin
              decision_base = ACTION_JOIN;
            end
          end
        end else if (!class_ahead[15]) begin
          decision_base = ACTION_FLUSH;
        end else if (behind_in_walk) begin
          decision_base = drop_room ? ACTION_DUPLICATE : ACTION_NONE;
        end else begin
          decision_base = drop_room ? ACTION_LATE : ACTION_NONE;
        end
      end
      OP_SEEK: begin
        if ((class_drain || class_skip) && class_length == 6'd0) begin
          decision_base = ACTION_SEEK;
        end
      end
      OP_RUN: begin
        if (seek_found) begin
          decision_base = ACTION_RUN;
        end
      end
      default: begin
        decision_base = ACTION_NONE;
      end
    endcase
  end

  assign slot_held = bitmap_row[entry_sequence[4:0]];
  assign decision = (window_path && slot_held) ? ACTION_DUPLICATE : decision_base;

  assign entry_pop = phase3
                   & (operation == OP_INSERT)
                   & (decision_base != ACTION_NONE)
                   & (decision_base != ACTION_FLUSH);

  // phase 3: release check, first cycle
  logic [31:0] end_slot;
  logic [31:0] at_or_after;
  logic [31:0] search_vector;

  assign end_slot = 32'd1 << class_walk_end[4:0];
  assign at_or_after = 32'hffff_ffff << class_walk_end[4:0];

  // A seek searches for a held slot and every other check for a free one, with the bit of W set.
  // Only a seek operation can decide a seek, so the operation picks the polarity here.
  assign search_vector = (operation == OP_SEEK) ? bitmap_row : ~(bitmap_row | end_slot);

  logic [31:0] result_vector;
  logic        result_found;
  logic [31:0] result_at_or_after;
  logic [4:0]  result_start;
  logic [4:0]  result_end;
  logic [15:0] result_walk_end;
  logic        result_count;
  logic        result_flush;
  logic        result_fresh;
  logic        result_skip;
  logic [15:0] result_sequence;
  logic        result_change_count;
  logic [7:0]  result_head;
  logic [7:0]  result_tail;
  logic [5:0]  result_pages;
  logic [31:0] result_counters;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_action <= ACTION_NONE;
      result_context <= '0;
    end else if (phase3) begin
      result_action <= decision;
      result_context <= operation_context;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_select <= CONTEXTS'(1);
    end else if (phase3) begin
      result_select <= CONTEXTS'(1) << operation_context;
    end
  end

  // phase 0 strobes of the decision
  // Each is loaded with the decision in phase 3 and cleared in phase 0, so that the write-back
  // starts from a register. They have no copies per entry group: the decision has the least
  // time of the slot, while a strobe reaches its gate enables in a buffer tree and one gate.
  logic              walk_end_write;
  logic              walk_start_write;
  logic              hold_write;
  logic              apply_restart;
  logic              apply_check;
  logic              apply_extend;
  logic              lane_restart;
  logic              lane_guard;
  logic              lane_flush;
  logic              lane_drained;
  logic              lane_advance;
  logic              decided_end_write;
  logic              decided_start_write;
  logic              decided_found;

  assign decided_found = |search_vector;
  assign decided_end_write = (decision == ACTION_RESTART) | (decision == ACTION_DIRECT)
                           | (decision == ACTION_JOIN) | (decision == ACTION_RUN)
                           | ((decision == ACTION_SEEK) & decided_found);
  assign decided_start_write = (decision == ACTION_RESTART) | (decision == ACTION_DIRECT)
                             | ((decision == ACTION_SEEK) & decided_found);

  always_ff @(posedge clk) begin
    if (core_reset || !phase3) begin
      walk_end_write <= 1'b0;
      walk_start_write <= 1'b0;
      hold_write <= 1'b0;
      apply_restart <= 1'b0;
      apply_check <= 1'b0;
      apply_extend <= 1'b0;
      lane_restart <= 1'b0;
      lane_guard <= 1'b0;
      lane_flush <= 1'b0;
      lane_drained <= 1'b0;
      lane_advance <= 1'b0;
    end else begin
      walk_end_write <= decided_end_write;
      walk_start_write <= decided_start_write;
      hold_write <= (decision == ACTION_HOLD) | (decision == ACTION_JOIN);
      apply_restart <= decision == ACTION_RESTART;
      apply_check <= (decision == ACTION_DIRECT) | (decision == ACTION_JOIN)
                   | (decision == ACTION_RUN);
      apply_extend <= (decision == ACTION_JOIN) | (decision == ACTION_RUN);
      lane_restart <= decision == ACTION_RESTART;
      // A fresh context's first frame starts the late guard too, so that a delayed frame of the
      // previous count from a slower channel is dropped as late instead of counting as a change.
      lane_guard <= (decision == ACTION_RESTART) & (class_fresh | class_count_differs);
      lane_flush <= decision == ACTION_FLUSH;
      lane_drained <= (decision == ACTION_SEEK) & ~decided_found;
      lane_advance <= (decision == ACTION_RESTART) | (decision == ACTION_DIRECT)
                    | (decision == ACTION_JOIN) | (decision == ACTION_SEEK);
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      result_vector <= search_vector;
      result_found <= decided_found;
      result_at_or_after <= at_or_after;
      result_start <= class_start;
      result_end <= class_walk_end[4:0];
      result_walk_end <= class_walk_end;
      result_count <= class_count;
      result_flush <= class_flush;
      result_fresh <= class_fresh;
      result_skip <= (operation == OP_SEEK) ? (class_skip & ~class_drain)
                   : (operation == OP_RUN) & result_skip;
      result_sequence <= entry_sequence;
      result_change_count <= entry_change_count;
      result_head <= entry_head;
      result_tail <= entry_tail;
      result_pages <= entry_pages;
      result_counters <= (w3_write && result_context == operation_context)
                       ? w3_value
                       : context_port1_read_data;
    end
  end

  // a seek that finds a held slot is followed by a release check in the next slot
  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_follows <= 1'b0;
    end else if (phase3) begin
      run_follows <= decision == ACTION_SEEK;
    end else if (phase0) begin
      run_follows <= 1'b0;
    end
  end

  // phase 0: release check, second cycle
  logic       search_found;
  logic [4:0] search_position;
  logic [4:0] walk_end_next;
  logic [4:0] walk_start_next;
  logic       walk_full_next;

  rsq_resequencer_search u_search (
    .vector      (result_vector),
    .at_or_after (result_at_or_after),
    .found       (search_found),
    .position    (search_position)
  );

  assign walk_end_next = apply_restart ? result_sequence[4:0] + 5'd1
                       : (apply_check & ~result_found) ? result_start
                       : search_position;
  assign walk_start_next = apply_restart ? result_sequence[4:0] + 5'd1
                         : apply_check ? result_end + 5'd1
                         : search_position;
  assign walk_full_next = apply_extend & ~result_found;

  // keep the seek result for the following release check
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seek_found <= 1'b0;
    end else if (phase0) begin
      seek_found <= (result_action == ACTION_SEEK) & result_found;
    end
  end

  // phase 0: counters
  // Frames accepted wrap; skips, late drops and duplicate drops stop at 255.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      w3_write <= 1'b0;
    end else if (phase0) begin
      case (result_action)
        ACTION_RESTART, ACTION_DIRECT, ACTION_JOIN, ACTION_HOLD, ACTION_DUPLICATE, ACTION_LATE: begin
          w3_write <= 1'b1;
        end
        ACTION_RUN: begin
          w3_write <= result_skip;
        end
        default: begin
          w3_write <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase0) begin
      w3_value <= result_counters;
      case (result_action)
        ACTION_RESTART: begin
          if (result_fresh) begin
            w3_value <= 32'd1;
          end else begin
            w3_value[7:0] <= result_counters[7:0] + 8'd1;
          end
        end
        ACTION_DIRECT, ACTION_JOIN, ACTION_HOLD: begin
          w3_value[7:0] <= result_counters[7:0] + 8'd1;
        end
        ACTION_RUN: begin
          if (result_counters[15:8] != 8'hff) begin
            w3_value[15:8] <= result_counters[15:8] + 8'd1;
          end
        end
        ACTION_LATE: begin
          if (result_counters[23:16] != 8'hff) begin
            w3_value[23:16] <= result_counters[23:16] + 8'd1;
          end
        end
        ACTION_DUPLICATE: begin
          if (result_counters[31:24] != 8'hff) begin
            w3_value[31:24] <= result_counters[31:24] + 8'd1;
          end
        end
        default: begin
          w3_value <= result_counters;
        end
      endcase
    end
  end

  // phase 1: word 2
  logic [4:0] walk_end_slot;
  logic       w2_pending;
  action_t    w2_action;
  logic       w2_found;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      w2_pending <= 1'b0;
    end else if (phase0) begin
      case (result_action)
        ACTION_RESTART, ACTION_DIRECT, ACTION_JOIN, ACTION_RUN, ACTION_SEEK, ACTION_FLUSH: begin
          w2_pending <= 1'b1;
        end
        default: begin
          w2_pending <= 1'b0;
        end
      endcase
    end
    if (phase0) begin
      walk_end_slot <= walk_end_next;
      w2_action <= result_action;
      w2_found <= result_found;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      w2_write <= 1'b0;
    end else if (phase1) begin
      w2_write <= w2_pending;
    end
  end

  // The new end slot is at or below the old one exactly when the walk end passed a multiple
  // of 32, because every release check and seek moves it forward by 1 to 32.
  always_ff @(posedge clk) begin
    if (phase1) begin
      w2_walk_end <= {result_walk_end[15:5] + {10'd0, walk_end_slot <= result_end}, walk_end_slot};
      w2_count <= result_count;
      w2_flush <= result_flush;
      w2_restart <= 1'b0;
      case (w2_action)
        ACTION_RESTART: begin
          w2_walk_end <= result_sequence + 16'd1;
          w2_count <= result_change_count;
          w2_flush <= 1'b0;
        end
        ACTION_FLUSH: begin
          w2_walk_end <= result_walk_end;
          w2_flush <= 1'b1;
        end
        ACTION_SEEK: begin
          if (!w2_found) begin
            w2_walk_end <= result_walk_end;
            w2_flush <= 1'b0;
            w2_restart <= result_flush;
          end
        end
        default: begin
          w2_restart <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // release walk
  // ---------------------------------------------------------------------------------------------

  logic [CONTEXTS-1:0] walk_grant;
  logic                walk_pick_valid;
  logic [4:0]          walk_slot;
  logic                walk_read;
  logic                walk_memory;

  rsq_resequencer_arbiter #(
    .WIDTH (CONTEXTS)
  ) u_walk_arbiter (
    .clk         (clk),
    .core_reset  (core_reset),
    .request     (walk_active),
    .grant       (walk_grant),
    .grant_index (walk_grant_index),
    .advance     (walk_step),
    .granted     (walk_pick)
  );

  // phase 3: pick a walking context, one-hot for the entries and as an index for the reads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_pick_valid <= 1'b0;
      walk_pick <= '0;
      walk_index <= '0;
    end else if (phase3) begin
      walk_pick_valid <= |walk_active;
      walk_pick <= walk_grant;
      walk_index <= walk_grant_index;
    end
  end

  // phase 0: read its first slot
  always_ff @(posedge clk) begin
    if (phase0) begin
      walk_slot <= view_start;
    end
  end

  // phase 2: read the head page of the first slot and clear its bit
  // The step is decided in phase 1 on the release credits that phase 2 will see.
  logic              walk_step_next;
  logic [GROUPS-1:0] walk_step_group;

  assign walk_step_next = phase1 & walk_pick_valid & (release_used_next < 3'(RELEASE_DEPTH));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_step <= 1'b0;
      walk_step_group <= '0;
    end else begin
      walk_step <= walk_step_next;
      walk_step_group <= {GROUPS{walk_step_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_read <= 1'b0;
    end else if (walk_step) begin
      walk_read <= 1'b1;
    end else if (phase1) begin
      walk_read <= 1'b0;
    end
    if (walk_step) begin
      walk_memory <= walk_slot[0];
    end
  end

  assign window_port1_enable = walk_step ? (walk_slot[0] ? 2'b10 : 2'b01) : 2'b00;
  assign window_port1_addr = {2{walk_index, walk_slot[4:1]}};

  // walk state write-back from the context lane in phase 0 and from the walk in phase 2
  logic [4:0] start_bus;
  logic       full_bus;

  assign start_bus = walk_step ? walk_slot + 5'd1 : walk_start_next;
  assign full_bus = walk_full_next;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_walk_state
    logic end_load;
    logic start_load;
    logic walk_here_entry;

    assign walk_here_entry = walk_step_group[entry / GROUP_SIZE] & walk_pick[entry];
    assign end_load = walk_end_write & result_select[entry];
    assign start_load = (walk_start_write & result_select[entry]) | walk_here_entry;

    always_ff @(posedge clk) begin
      if (end_load) begin
        walk_end[entry] <= walk_end_next;
      end
      if (start_load) begin
        walk_start[entry] <= start_bus;
      end
      if (end_load || walk_here_entry) begin
        walk_full[entry] <= full_bus;
      end
    end
  end

  // bitmap writes: set in phase 0 for a held frame, clear in phase 2 by the walk
  assign bitmap_set = hold_write;
  assign bitmap_slot = hold_write ? result_sequence[4:0] : walk_slot;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_bitmap_load
    assign bitmap_load[entry] = (hold_write & result_select[entry])
                              | (walk_step_group[entry / GROUP_SIZE] & walk_pick[entry]);
  end

  // head page of a held frame
  assign window_port0_enable = hold_write ? (result_sequence[0] ? 2'b10 : 2'b01) : 2'b00;
  assign window_port0_write = window_port0_enable;
  assign window_port0_addr = {2{result_context, result_sequence[4:1]}};
  assign window_port0_write_data = {2{result_head}};

  // ---------------------------------------------------------------------------------------------
  // release and drop queues
  // ---------------------------------------------------------------------------------------------

  logic        release_push;
  logic [7:0]  release_entry;
  logic        lane_release;
  logic        lane_drop;

  assign lane_release = (result_action == ACTION_PLAIN)
                      | (result_action == ACTION_RESTART)
                      | (result_action == ACTION_DIRECT);
  assign lane_drop = (result_action == ACTION_UNMATCHED)
                   | (result_action == ACTION_DUPLICATE)
                   | (result_action == ACTION_LATE);
  assign release_push = (phase0 & lane_release) | (phase1 & walk_read);

  // A frame set in a window gives its release-queue entry back, and takes one again when the
  // walk releases it, so that held frames never refuse admission.
  assign frame_held = hold_write;
  assign frame_unheld = phase1 & walk_read;
  assign release_entry = phase0 ? result_head : window_port1_read_data[8*walk_memory +: 8];

  rsq_resequencer_queue #(
    .WIDTH (8),
    .DEPTH (RELEASE_DEPTH)
  ) u_release_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (release_push),
    .push_data  (release_entry),
    .out_valid  (release_valid),
    .out_ready  (release_ready),
    .out_data   (release_head)
  );

  rsq_resequencer_queue #(
    .WIDTH (22),
    .DEPTH (DROP_DEPTH)
  ) u_drop_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (phase0 & lane_drop),
    .push_data  ({result_head, result_tail, result_pages}),
    .out_valid  (drop_free_valid),
    .out_ready  (drop_free_ready),
    .out_data   ({drop_free_head, drop_free_tail, drop_free_pages})
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_unmatched <= 1'b0;
    end else begin
      event_unmatched <= phase0 & (result_action == ACTION_UNMATCHED);
    end
  end

  // Space is reserved by the walk when it reads a head page (phase 2) and by the context lane one
  // cycle after its decision (phase 0); the decision itself checked the room in phase 3.
  logic release_reserve;
  logic drop_reserve;

  assign release_reserve = walk_step | (phase0 & lane_release);
  assign drop_reserve = phase0 & lane_drop;

  assign release_used_next = release_used + {2'd0, release_reserve}
                           - {2'd0, release_valid & release_ready};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_used <= '0;
      drop_used <= '0;
    end else begin
      release_used <= release_used_next;
      drop_used <= drop_used + {1'b0, drop_reserve} - {1'b0, drop_free_valid & drop_free_ready};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // register access
  // ---------------------------------------------------------------------------------------------

  typedef enum logic [3:0] {
    REGISTER_IDLE,
    REGISTER_RESPOND,
    REGISTER_ENTRY,
    REGISTER_TABLE,
    REGISTER_TIMEOUT,
    REGISTER_READ,
    REGISTER_WAIT,
    REGISTER_DATA,
    REGISTER_RESULT
  } register_state_t;

  register_state_t register_state;
  logic [6:0]      register_context;
  logic [1:0]      register_word;
  logic [31:0]     register_data;
  logic            register_read_issue;
  logic            register_table_ready;
  logic            register_rewrite_start;
  logic            register_accept;
  logic            lane_on_register;

  assign register_accept = register_valid & ~register_ready & (register_state == REGISTER_IDLE);
  assign register_index = register_context[5:0];

  // Word 1 is read in phase 2 and words 2 and 3 in phase 3, the phases in which no write to that
  // word is under way.
  assign register_read_issue = (register_state == REGISTER_READ)
                             & (register_word == 2'd1 ? phase2 : phase3);


  assign table_write = register_table_ready;
  assign table_write_enable = register_data[31];
  assign table_write_dsid = register_data[19:0];

  assign timeout_write_request = register_state == REGISTER_TIMEOUT;
  assign timeout_write_value = register_data[7:0];

  // snapshot of the flop state, taken in phase 3 with the word's read
  logic        snapshot_full;
  logic [4:0]  snapshot_start;
  logic        snapshot_fresh;
  logic        snapshot_guard;
  logic        snapshot_word_valid;
  logic        snapshot_age_valid;
  logic [5:0]  read_length;
  logic        read_behind;

  always_ff @(posedge clk) begin
    if (phase3 && (register_state == REGISTER_READ || register_state == REGISTER_WAIT)) begin
      snapshot_start <= view_start;
      snapshot_full <= view_full;
      snapshot_fresh <= view_fresh;
      snapshot_guard <= view_guard;
      snapshot_word_valid <= view_word_valid;
      snapshot_age_valid <= view_age_valid;
    end
  end

  assign read_length = snapshot_full
                     ? 6'd32
                     : {1'b0, context_port1_read_data[4:0] - snapshot_start};
  assign read_behind = snapshot_full | (snapshot_start > context_port1_read_data[4:0]);

  // word copy with the length and borrow of word 2
  // The operation's phase 0 read can reload the port 1 data register right after this cycle, so
  // everything that needs the word is taken here, and the borrow is applied to the copy.
  logic [31:0] read_value;
  logic        read_borrow;

  always_ff @(posedge clk) begin
    if (register_state == REGISTER_DATA) begin
      case (register_word)
        2'd1: begin
          read_value <= snapshot_word_valid
                      ? {6'd0, snapshot_age_valid ? context_port1_read_data[25:8] : 18'd0,
                         context_port1_read_data[7:0]}
                      : {24'd0, DEFAULT_TIMEOUT};
        end
        2'd2: begin
          read_value <= snapshot_fresh
                      ? 32'd0
                      : {8'd0, snapshot_guard, context_port1_read_data[16], read_length,
                         context_port1_read_data[15:5], snapshot_start};
        end
        default: begin
          read_value <= snapshot_fresh ? 32'd0 : context_port1_read_data;
        end
      endcase
      read_borrow <= (register_word == 2'd2) & ~snapshot_fresh & read_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      register_state <= REGISTER_IDLE;
      register_ready <= 1'b0;
    end else begin
      register_ready <= 1'b0;
      case (register_state)
        REGISTER_IDLE: begin
          if (register_accept) begin
            if (register_addr[8:2] >= 7'(CONTEXTS)) begin
              register_state <= REGISTER_RESPOND;
            end else if (register_addr[1:0] == 2'd0) begin
              register_state <= register_write ? REGISTER_TABLE : REGISTER_ENTRY;
            end else if (register_write) begin
              register_state <= (register_addr[1:0] == 2'd1) ? REGISTER_TIMEOUT : REGISTER_RESPOND;
            end else begin
              register_state <= REGISTER_READ;
            end
          end
        end
        REGISTER_ENTRY: begin
          if (phase3) begin
            register_ready <= 1'b1;
            register_state <= REGISTER_IDLE;
          end
        end
        REGISTER_TABLE: begin
          if (register_table_ready) begin
            register_ready <= 1'b1;
            register_state <= REGISTER_IDLE;
          end
        end
        REGISTER_TIMEOUT: begin
          if (timeout_write_done) begin
            register_ready <= 1'b1;
            register_state <= REGISTER_IDLE;
          end
        end
        REGISTER_READ: begin
          if (register_read_issue) begin
            register_state <= REGISTER_WAIT;
          end
        end
        REGISTER_WAIT: begin
          register_state <= REGISTER_DATA;
        end
        REGISTER_DATA: begin
          register_state <= REGISTER_RESULT;
        end
        default: begin
          register_ready <= 1'b1;
          register_state <= REGISTER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (register_accept) begin
      register_context <= register_addr[8:2];
      register_word <= register_addr[1:0];
      register_data <= register_write_data;
    end
  end

  // compose the read data
  always_ff @(posedge clk) begin
    case (register_state)
      REGISTER_ENTRY: begin
        register_read_data <= {view_enable, view_fresh, 10'd0, view_dsid};
      end
      REGISTER_RESULT: begin
        register_read_data <= {read_value[31:16], read_value[15:5] - {10'd0, read_borrow},
                               read_value[4:0]};
      end
      REGISTER_IDLE: begin
        register_read_data <= register_read_data;
      end
      default: begin
        register_read_data <= '0;
      end
    endcase
  end

  // the register port's context after the next edge, for the registered selects
  assign register_index_next = register_accept ? register_addr[7:2] : register_index;

  // match table write, decided in phase 2
  // The port's context is kept one-hot as well, clear until the first access after a core reset.
  // Its fresh, rewrite and drain flags do not change at the end of phase 2, so the table write
  // and the start of a rewrite in phase 3 are decided from them a cycle early, and the table
  // gates and the flags start from registers.
  logic [CONTEXTS-1:0] register_select_next;
  logic                table_state_next;
  logic                port_fresh;
  logic                port_rewrite;
  logic                port_drain;
  logic                table_ready_next;
  logic                rewrite_start_next;

  assign register_select_next = register_accept ? CONTEXTS'(1) << register_addr[7:2]
                                                : register_select;
  assign table_state_next = (register_state == REGISTER_TABLE)
                          | (register_accept & register_write & (register_addr[1:0] == 2'd0)
                             & (register_addr[8:2] < 7'(CONTEXTS)));
  assign port_fresh = |(fresh & register_select_next);
  assign port_rewrite = |(rewrite_pending & register_select_next);
  assign port_drain = |(drain_pending & register_select_next);

  // An operation on the context decides in the same phase 3, so the write waits for a slot
  // without one that can change the context, and the operation's flag updates cannot undo it.
  // An insert held back by a pending rewrite or drain decides nothing, and one without a
  // sequence number or a match never touches the context, so neither holds the write off. The
  // held-back insert stays at the head of the intake and would otherwise take every slot once the
  // drain has ended. The write and the start of a rewrite are registered in phase 2.
  logic lane_changes_context;

  assign lane_changes_context = (operation == OP_SEEK) | (operation == OP_RUN)
                              | ((operation == OP_INSERT) & entry_has_sequence & entry_matched
                                 & ~port_rewrite & ~port_drain);
  assign lane_on_register = lane_changes_context & (operation_context == register_index_next);
  assign table_ready_next = phase2 & table_state_next & ~lane_on_register
                          & (port_fresh | (port_rewrite & ~port_drain));
  assign rewrite_start_next = phase2 & table_state_next & ~port_fresh & ~port_rewrite;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      register_select <= '0;
      register_table_ready <= 1'b0;
      register_rewrite_start <= 1'b0;
    end else begin
      register_select <= register_select_next;
      register_table_ready <= table_ready_next;
      register_rewrite_start <= rewrite_start_next;
    end
  end

  assign table_write_entry = register_table_ready ? register_select : '0;

  // ---------------------------------------------------------------------------------------------
  // context memory ports
  // ---------------------------------------------------------------------------------------------

  always_comb begin
    context_port0_enable = 1'b0;
    context_port0_write = 1'b0;
    context_port0_addr = {visit_context, 2'd1};
    context_port0_write_data = timer_word;
    case (phase)
      2'd0: begin
        context_port0_enable = 1'b1;
      end
      2'd1: begin
        context_port0_enable = w3_write;
        context_port0_write = 1'b1;
        context_port0_addr = {result_context, 2'd3};
        context_port0_write_data = w3_value;
      end
      2'd2: begin
        context_port0_enable = w2_write;
        context_port0_write = 1'b1;
        context_port0_addr = {result_context, 2'd2};
        context_port0_write_data = {13'd0, w2_restart, w2_flush, w2_count, w2_walk_end};
      end
      default: begin
        context_port0_enable = 1'b1;
        context_port0_write = 1'b1;
      end
    endcase
  end

  always_comb begin
    context_port1_enable = 1'b0;
    context_port1_addr = {operation_context, 2'd3};
    case (phase)
      2'd0: begin
        context_port1_enable = select_read;
        context_port1_addr = {select_context, 2'd2};
      end
      2'd1: begin
        context_port1_enable = operation_read;
      end
      default: begin
        context_port1_enable = register_read_issue;
        context_port1_addr = {register_index, register_word};
      end
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // context flags: context lane in phase 0, timer in phases 2 and 3, register port in phase 3
  // ---------------------------------------------------------------------------------------------

  logic [CONTEXTS-1:0] table_select;
  logic [CONTEXTS-1:0] rewrite_select;

  assign table_select = table_write ? register_select : '0;
  assign rewrite_select = register_rewrite_start ? register_select : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fresh <= '1;
      drain_pending <= '0;
      rewrite_pending <= '0;
      skip_request <= '0;
      progress <= '0;
      guard_active <= '0;
      timer_word_valid <= '0;
      age_valid <= '0;
    end else begin
      fresh <= (fresh & ~(lane_restart ? result_select : '0)) | table_select;
      drain_pending <= ((drain_pending | (lane_flush ? result_select : '0) | rewrite_select)
                       & ~(lane_drained ? result_select : '0))
                     & ~table_select;
      rewrite_pending <= (rewrite_pending | rewrite_select) & ~table_select;
      skip_request <= (skip_request | (timer_skip_set ? visit_select : '0))
                    & ~(lane_advance ? result_select : '0)
                    & ~table_select;
      progress <= ((progress & ~(timer_progress_clear ? visit_select : '0))
                   | (lane_advance ? result_select : '0))
                & ~table_select;
      guard_active <= ((guard_active & ~(timer_guard_clear ? visit_select : '0))
                       | (lane_guard ? result_select : '0))
                    & ~table_select;
      timer_word_valid <= timer_word_valid | (timer_word_valid_set ? visit_select : '0);
      // A write of word 0 leaves the ages of the old flow in word 1, and the next visit must not
      // continue them, so the write marks them stale until that visit has written new ones.
      age_valid <= (age_valid | (timer_word_valid_set ? visit_select : '0)) & ~table_select;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // assertions
  // ---------------------------------------------------------------------------------------------

  // The release check selects the bitmap in phase 3 and writes the walk end in the next cycle.
  release_check_two_cycles: assert property (@(posedge clk) disable iff (core_reset)
    (phase3 && (decision == ACTION_JOIN || decision == ACTION_DIRECT || decision == ACTION_RUN))
    |=> (walk_end_write && result_context == $past(operation_context)));

  walk_reads_walking_context: assert property (@(posedge clk) disable iff (core_reset)
    walk_step |-> walk_active[walk_index]);

  walk_index_encodes_pick: assert property (@(posedge clk) disable iff (core_reset)
    walk_pick_valid |-> walk_pick == CONTEXTS'(1) << walk_index);

  release_credit_bound: assert property (@(posedge clk) disable iff (core_reset)
    release_used <= 3'(RELEASE_DEPTH));

  // The registered selects show the context that each phase names.
  selects_follow_phase: assert property (@(posedge clk) disable iff (core_reset)
    (!phase0 || (view_context == walk_index && bitmap_select == result_context))
    && (!phase1 || (view_context == visit_context && bitmap_select == visit_context))
    && (!phase2 || (view_context == operation_context && bitmap_select == walk_index))
    && (!phase3 || bitmap_select == operation_context));

  selects_follow_register_port: assert property (@(posedge clk) disable iff (core_reset)
    (register_state != REGISTER_IDLE)
    |-> table_view_context == register_index
        && (!phase3 || view_context == register_index));

  // The registered strobes and selects equal the decodes of the result that they replace.
  result_select_decoded: assert property (@(posedge clk) disable iff (core_reset)
    (walk_end_write || walk_start_write || lane_restart || lane_flush || lane_drained
     || lane_advance)
    |-> result_select == CONTEXTS'(1) << result_context);

  // The result and walk state registers carry no reset, so a four-state run leaves them unknown
  // until they are first loaded, and the two checks below skip those cycles.
  strobes_decoded: assert property (@(posedge clk)
    disable iff (core_reset || $isunknown({search_found, result_found, result_action, class_fresh,
                                           class_count_differs}))
    (phase0 || (!walk_end_write && !lane_restart && !lane_advance))
    && (!phase0 || (search_found == result_found
                    && lane_restart == (result_action == ACTION_RESTART)
                    && lane_flush == (result_action == ACTION_FLUSH)
                    && lane_drained == (result_action == ACTION_SEEK && !search_found)
                    && lane_guard == (lane_restart && $past(class_fresh || class_count_differs))
                    && apply_extend == (result_action == ACTION_JOIN
                                        || result_action == ACTION_RUN))));

  hold_decoded: assert property (@(posedge clk) disable iff (core_reset)
    hold_write == (phase0 && (result_action == ACTION_HOLD || result_action == ACTION_JOIN)));

  // The port's table write and rewrite start equal their phase 3 conditions on the state view.
  table_write_decided_early: assert property (@(posedge clk) disable iff (core_reset)
    register_table_ready == (phase3 && register_state == REGISTER_TABLE
                             && !(operation_context == register_index
                                  && (operation == OP_SEEK || operation == OP_RUN
                                      || (operation == OP_INSERT && entry_has_sequence
                                          && entry_matched && !view_rewrite && !view_drain)))
                             && (view_fresh || (view_rewrite && !view_drain)))
    && register_rewrite_start == (phase3 && register_state == REGISTER_TABLE
                                  && !view_fresh && !view_rewrite)
    && (!(register_table_ready || register_rewrite_start)
        || register_select == CONTEXTS'(1) << register_index));

  length_difference: assert property (@(posedge clk)
    disable iff (core_reset || $isunknown({view_full, view_start, view_end}))
    view_full || walk_length == {1'b0, view_end - view_start});

  walk_step_in_phase_two: assert property (@(posedge clk) disable iff (core_reset)
    walk_step == (phase2 && walk_pick_valid && release_room));

endmodule
