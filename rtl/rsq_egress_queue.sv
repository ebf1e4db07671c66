// Egress release queue

module rsq_egress_queue
  import rsq_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // releases from the resequencer
  input  logic        release_valid,
  output logic        release_ready,
  input  logic [7:0]  release_head,

  // oldest release, taken by the chain walker
  output logic        head_valid,
  output logic [7:0]  head_page,
  input  logic        take
);

  localparam int ENTRY_BITS = 8;
  localparam int POINTER_BITS = $clog2(RELEASE_QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    array_full;
  logic                    array_empty;
  logic [RELEASE_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0]   array_out;

  // head register in front of the array
  logic                  staging_valid;
  logic [ENTRY_BITS-1:0] staging;

  assign array_full = count == (POINTER_BITS + 1)'(RELEASE_QUEUE_DEPTH);
  assign array_empty = count == '0;
  assign release_ready = !array_full && !core_reset;

  // an empty queue passes the release straight to the walker
  assign head_valid = staging_valid || release_valid;
  assign head_page = staging_valid ? staging : release_head;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RELEASE_QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // route each release
  logic accept;
  logic bypass;
  logic staging_free;
  logic push;
  logic pop;

  assign accept = release_valid && release_ready;
  assign bypass = take && !staging_valid;
  assign staging_free = !staging_valid || take;
  assign pop = staging_free && !array_empty;
  assign push = accept && !bypass && !(staging_free && array_empty);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      staging_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (staging_free) begin
        staging_valid <= pop || (accept && !bypass);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      staging <= array_out;
    end else if (staging_free && accept && !bypass) begin
      staging <= release_head;
    end
  end

  // array entries, one clock gate for each group of four
  // A gate for each entry would put 248 gates on the core tree, and the tree that reaches them
  // draws power in every cycle. The entries of a group hold their value through the flop's
  // enable instead. Groups of eight gave each gate 64 registers, and those branches ended the
  // core tree late.
  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS = RELEASE_QUEUE_DEPTH / GROUP_ENTRIES;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clk;

    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_BITS-1:2] == (POINTER_BITS - 2)'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < GROUP_ENTRIES; member++) begin : g_entry
      logic [ENTRY_BITS-1:0] value;

      always_ff @(posedge group_clk) begin
        if (write_pointer[1:0] == 2'(member)) begin
          value <= release_head;
        end
      end

      assign entry[GROUP_ENTRIES * group + member] = value;
    end
  end

  assign array_out = entry[read_pointer];

  // The array holds every frame that the free pages can hold, so a release never waits for it.
  logic checks_on;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !core_reset && release_valid) begin
      assert (!array_full);
    end
  end

endmodule
