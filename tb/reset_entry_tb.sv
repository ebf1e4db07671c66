// Core reset entry at each divider phase

`timescale 1ns/1ps

module reset_entry_tb;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_core_root;
  logic clk_half_root;
  logic clk_quarter_root;
  logic clk_ring_root;
  logic core_reset;
  logic half_reset;
  logic quarter_reset;
  logic half_tick;
  logic quarter_tick;
  logic ring_reset_n;
  logic core_reset_in_ring;
  logic ring_reset_in_core;

  rsq_clock_reset dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_ring           (1'b0),
    .rst_ring_n         (1'b1),
    .clk_scan           (1'b0),
    .scan_mode          (1'b0),
    .clk_core_root      (clk_core_root),
    .clk_half_root      (clk_half_root),
    .clk_quarter_root   (clk_quarter_root),
    .clk_ring_root      (clk_ring_root),
    .core_reset         (core_reset),
    .half_reset         (half_reset),
    .quarter_reset      (quarter_reset),
    .half_tick          (half_tick),
    .quarter_tick       (quarter_tick),
    .ring_reset_n       (ring_reset_n),
    .core_reset_in_ring (core_reset_in_ring),
    .ring_reset_in_core (ring_reset_in_core)
  );

  always #5 clk_core = !clk_core;

  // Edges are counted from A, the first core edge that samples rst_core_n low.
  int core_edge = 0;
  int entry_edge = -1000;
  int half_edges [$];
  int quarter_edges [$];

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_half_root) half_edges.push_back(core_edge - entry_edge);
  always @(posedge clk_quarter_root) quarter_edges.push_back(core_edge - entry_edge);

  // Silicon's divided resets take the retimed reset as it was before the edge.
  logic delayed_before = 1'b0;
  logic half_first_silicon = 1'b0;
  logic half_reset_silicon = 1'b0;
  logic quarter_first_silicon = 1'b0;
  logic quarter_reset_silicon = 1'b0;

  always @(negedge clk_core) delayed_before = dut.core_reset_delayed;

  always @(posedge clk_half_root) begin
    half_first_silicon <= delayed_before;
    half_reset_silicon <= half_first_silicon || delayed_before;
  end

  always @(posedge clk_quarter_root) begin
    quarter_first_silicon <= delayed_before;
    quarter_reset_silicon <= quarter_first_silicon || delayed_before;
  end

  // One divided register of each domain with a synchronous reset, in each view
  logic half_register = 1'b1;
  logic half_register_silicon = 1'b1;
  logic quarter_register = 1'b1;
  logic quarter_register_silicon = 1'b1;

  always @(posedge clk_half_root) begin
    half_register <= !half_reset;
    half_register_silicon <= !half_reset_silicon;
  end

  always @(posedge clk_quarter_root) begin
    quarter_register <= !quarter_reset;
    quarter_register_silicon <= !quarter_reset_silicon;
  end

  // first edge after which each signal is seen, relative to A
  typedef struct packed {
    int delayed;
    int half_reset;
    int half_reset_silicon;
    int half_cleared;
    int half_cleared_silicon;
    int quarter_reset;
    int quarter_reset_silicon;
    int quarter_cleared;
    int quarter_cleared_silicon;
  } entry_t;

  entry_t seen;

  function automatic void mark(inout int first, input logic value);
    if (value === 1'b1 && first < 0) first = core_edge - entry_edge;
  endfunction

  always @(negedge clk_core) begin
    if (core_edge >= entry_edge) begin
      mark(seen.delayed, dut.core_reset_delayed);
      mark(seen.half_reset, half_reset);
      mark(seen.half_reset_silicon, half_reset_silicon);
      mark(seen.half_cleared, !half_register);
      mark(seen.half_cleared_silicon, !half_register_silicon);
      mark(seen.quarter_reset, quarter_reset);
      mark(seen.quarter_reset_silicon, quarter_reset_silicon);
      mark(seen.quarter_cleared, !quarter_register);
      mark(seen.quarter_cleared_silicon, !quarter_register_silicon);
    end
  end

  function automatic bit divided_edge(int edges [$], int number);
    foreach (edges[index]) if (edges[index] == number) return 1'b1;
    return 1'b0;
  endfunction

  // expected edges for each phase, as the specification's table gives them
  function automatic entry_t expected(string phase);
    entry_t want;
    want.delayed = 6;
    case (phase)
      "A + 6 a quarter edge": begin
        want.half_reset = 6;    want.half_reset_silicon = 8;
        want.half_cleared = 8;  want.half_cleared_silicon = 10;
        want.quarter_reset = 6;    want.quarter_reset_silicon = 10;
        want.quarter_cleared = 10; want.quarter_cleared_silicon = 14;
      end
      "A + 6 a half edge, A + 8 a quarter edge": begin
        want.half_reset = 6;    want.half_reset_silicon = 8;
        want.half_cleared = 8;  want.half_cleared_silicon = 10;
        want.quarter_reset = 8;    want.quarter_reset_silicon = 8;
        want.quarter_cleared = 12; want.quarter_cleared_silicon = 12;
      end
      "A + 1 a half edge, A + 7 a quarter edge": begin
        want.half_reset = 7;    want.half_reset_silicon = 7;
        want.half_cleared = 9;  want.half_cleared_silicon = 9;
        want.quarter_reset = 7;    want.quarter_reset_silicon = 7;
        want.quarter_cleared = 11; want.quarter_cleared_silicon = 11;
      end
      default: begin
        want.half_reset = 7;    want.half_reset_silicon = 7;
        want.half_cleared = 9;  want.half_cleared_silicon = 9;
        want.quarter_reset = 9;    want.quarter_reset_silicon = 9;
        want.quarter_cleared = 13; want.quarter_cleared_silicon = 13;
      end
    endcase
    return want;
  endfunction

  function automatic string show(entry_t value);
    return $sformatf("delayed A + %0d, half_reset A + %0d / %0d, cleared A + %0d / %0d, quarter_reset A + %0d / %0d, cleared A + %0d / %0d",
                     value.delayed, value.half_reset, value.half_reset_silicon, value.half_cleared,
                     value.half_cleared_silicon, value.quarter_reset, value.quarter_reset_silicon,
                     value.quarter_cleared, value.quarter_cleared_silicon);
  endfunction

  int errors = 0;
  bit phases_seen [string];

  initial begin
    string phase;
    entry_t want;

    // first reset from power-up, then a quiet run
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_core);

    for (int offset = 0; offset < 4; offset++) begin
      // enter the reset for the minimum of 16 core cycles
      repeat (30 + offset) @(negedge clk_core);
      seen = '{default: -1};
      half_edges.delete();
      quarter_edges.delete();
      entry_edge = core_edge + 1;
      rst_core_n = 1'b0;
      repeat (16) @(negedge clk_core);
      rst_core_n = 1'b1;
      repeat (4) @(negedge clk_core);

      // name the phase and compare with the table
      if (divided_edge(quarter_edges, 6)) begin
        phase = "A + 6 a quarter edge";
      end else if (divided_edge(half_edges, 6)) begin
        phase = "A + 6 a half edge, A + 8 a quarter edge";
      end else if (divided_edge(quarter_edges, 7)) begin
        phase = "A + 1 a half edge, A + 7 a quarter edge";
      end else begin
        phase = "A + 1 a quarter edge";
      end
      phases_seen[phase] = 1'b1;
      want = expected(phase);
      $display("%s: %s", phase, show(seen));
      if (seen != want) begin
        $display("ERROR %s: expected %s", phase, show(want));
        errors++;
      end
      if (divided_edge(half_edges, 1) == divided_edge(half_edges, 6)) begin
        $display("ERROR %s: A + 1 and A + 6 are both %s", phase,
                 divided_edge(half_edges, 1) ? "half edges" : "without a half edge");
        errors++;
      end
      repeat (40) @(negedge clk_core);
    end

    if (phases_seen.size() != 4) begin
      $display("ERROR only %0d of the four phases were entered", phases_seen.size());
      errors++;
    end
    $display("ENTRY %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
