// Descriptor intake and DSID match

module rsq_resequencer_intake #(
  parameter int CONTEXTS = 40
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   half_tick,

  // descriptors from the descriptor queue, taken between half edges
  input  logic                   descriptor_valid,
  output logic                   descriptor_take,
  input  logic [7:0]             descriptor_head,
  input  logic [7:0]             descriptor_tail,
  input  logic [5:0]             descriptor_pages,
  input  logic [19:0]            descriptor_dsid,
  input  logic [15:0]            descriptor_sequence,
  input  logic                   descriptor_change_count,
  input  logic                   descriptor_has_sequence,

  // match table
  input  logic [CONTEXTS-1:0]    table_enable,
  input  logic [CONTEXTS*20-1:0] table_dsid,
  input  logic                   table_write,

  // oldest descriptor
  output logic                   entry_valid,
  input  logic                   entry_pop,
  output logic [7:0]             entry_head,
  output logic [7:0]             entry_tail,
  output logic [5:0]             entry_pages,
  output logic [15:0]            entry_sequence,
  output logic                   entry_change_count,
  output logic                   entry_has_sequence,
  output logic                   entry_matched,
  output logic [5:0]             entry_context
);

  localparam int ENTRY_BITS = 60;

  logic [ENTRY_BITS-1:0] entries [2];
  logic [1:0]            occupied;
  logic [1:0]            resolved;
  logic [1:0]            matched;
  logic [5:0]            contexts [2];
  logic                  read_pointer;
  logic                  write_pointer;
  logic                  push;
  logic [1:0]            count;

  // take a descriptor between half-clock edges
  // The intake takes a descriptor only on the core edge after a half edge,
  // where the queue in front of it decides too, and tells the queue in the
  // same cycle.
  logic space;
  logic [2:0] settle_count;
  logic inputs_open;

  // hold off descriptors until the lane writer has been reset
  // A four-state simulation gives the divided clocks their first edge at E0,
  // so the writer's outputs stay unknown for a few core cycles after it. The
  // writer is held in reset up to E0+4, so nothing is lost.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= '0;
    end else if (!inputs_open) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign inputs_open = settle_count == 3'd6;

  logic load;

  assign count = {1'b0, occupied[0]} + {1'b0, occupied[1]};
  assign space = (count < 2'd2) | entry_pop;
  assign load = inputs_open & ~half_tick & space;
  assign push = load & descriptor_valid;

  // The free entry loads on every take edge, valid or not, so that the half-clock valid reaches
  // only the pointers and the take, and not the enables of the entry registers.
  always_ff @(posedge clk) begin
    if (load) begin
      entries[write_pointer] <= {descriptor_head, descriptor_tail, descriptor_pages, descriptor_dsid,
                                 descriptor_sequence, descriptor_change_count,
                                 descriptor_has_sequence};
    end
  end

  assign descriptor_take = push;

  // matcher, compare stage
  logic        compare_busy;
  logic        compare_target;
  logic [19:0] compare_dsid;
  logic        target_found;
  logic        target;
  logic [CONTEXTS-1:0] hit;
  logic        encode_busy;
  logic        encode_target;
  logic        encode_cancel;

  always_comb begin
    target_found = 1'b0;
    target = read_pointer;
    if (occupied[read_pointer] && !resolved[read_pointer]) begin
      target_found = 1'b1;
    end else if (occupied[!read_pointer] && !resolved[!read_pointer]) begin
      target_found = 1'b1;
      target = !read_pointer;
    end
  end

  assign compare_busy = target_found & ~encode_busy;
  assign compare_dsid = entries[target][37:18];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      hit[entry] <= table_enable[entry] & (table_dsid[20*entry +: 20] == compare_dsid);
    end
    compare_target <= target;
  end

  // matcher, encode stage
  logic [5:0] lowest_hit;
  logic       any_hit;

  always_comb begin
    lowest_hit = '0;
    for (int entry = CONTEXTS - 1; entry >= 0; entry--) begin
      if (hit[entry]) begin
        lowest_hit = entry[5:0];
      end
    end
  end

  assign any_hit = |hit;

  // A table write during the compare cycle makes the hit vector stale, so the result is dropped
  // and the entry is matched again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      encode_busy <= 1'b0;
      encode_cancel <= 1'b0;
    end else begin
      encode_busy <= compare_busy;
      encode_cancel <= table_write;
    end
  end

  assign encode_target = compare_target;

  // queue state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupied <= '0;
      resolved <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (encode_busy && !encode_cancel) begin
        resolved[encode_target] <= 1'b1;
      end
      if (table_write) begin
        resolved <= '0;
      end
      if (entry_pop) begin
        occupied[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (push) begin
        occupied[write_pointer] <= 1'b1;
        resolved[write_pointer] <= 1'b0;
        write_pointer <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (encode_busy) begin
      matched[encode_target] <= any_hit;
      contexts[encode_target] <= lowest_hit;
    end
  end

  // oldest entry
  assign entry_valid = occupied[read_pointer] & resolved[read_pointer];
  // the DSID has served the match and is left out
  assign {entry_head, entry_tail, entry_pages} = entries[read_pointer][59:38];
  assign {entry_sequence, entry_change_count, entry_has_sequence} = entries[read_pointer][17:0];
  assign entry_matched = matched[read_pointer];
  assign entry_context = contexts[read_pointer];

  pop_only_resolved: assert property (@(posedge clk) disable iff (core_reset)
    entry_pop |-> entry_valid);

endmodule
