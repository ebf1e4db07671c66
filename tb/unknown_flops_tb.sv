// Unknown flops after reset

`timescale 1ns/1ps

module unknown_flops_tb;

  localparam real CORE_PERIOD_NS = 11.659;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  // the quarter edge that samples quarter_reset high for the last time
  localparam int LIST_EDGE = 12;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [31:0] egress_tdata;
  logic [3:0]  egress_tkeep;
  logic        egress_tlast;
  logic [22:0] egress_tuser;
  logic        egress_tvalid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  scan_out;

  crochet_rsq dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lane_data      (64'd0),
    .lane_valid     (8'd0),
    .lane_start     (8'd0),
    .lane_end       (8'd0),
    .lane_error     (8'd0),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_start  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .clk_scan       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // State of every sequential cell, written by the generated probe module
  flop_probe probe ();

  // clocks, the ring out of phase with the core
  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2) clk_ring = !clk_ring;
  end

  // Hold the ring reset for its minimum length
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #(DRIVE_DELAY_NS);
    rst_ring_n = 1'b1;
    $display("%0.1f ns: rst_ring_n released after %0d ring edges", $realtime, RING_RESET_CYCLES);
  end

  initial begin
    string path;
    int handle;

    if (!$value$plusargs("dump=%s", path)) begin
      $display("FLOPS FAIL: no +dump= file given");
      $finish;
    end
    handle = $fopen(path, "w");
    if (handle == 0) begin
      $display("FLOPS FAIL: cannot write %s", path);
      $finish;
    end

    // Hold the core reset for its minimum length
    // E0 is the second edge after the release, which the 17th edge samples.
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
    $display("%0.1f ns: rst_core_n released after %0d core edges", $realtime, CORE_RESET_CYCLES);
    repeat (2) @(posedge clk_core);
    $display("%0.1f ns: E0", $realtime);

    // Dump once in the cycle before the list edge and once after it
    // The first dump lets the comparison see quarter_reset high while the
    // quarter registers sample it on the list edge.
    repeat (LIST_EDGE - 1) @(posedge clk_core);
    #(CORE_PERIOD_NS / 2);
    $fdisplay(handle, "dump before E0+%0d at %0.3f ns", LIST_EDGE, $realtime);
    probe.write(handle);
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 2);
    $fdisplay(handle, "dump after E0+%0d at %0.3f ns", LIST_EDGE, $realtime);
    probe.write(handle);
    $fdisplay(handle, "end");
    $fclose(handle);
    $display("%0.1f ns: flop states written to %s, half a core cycle after E0+%0d", $realtime, path, LIST_EDGE);
    $display("FLOPS DUMPED");
    $finish;
  end

endmodule
