// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  import rsq_bench_pkg::*;

  localparam real CORE_PERIOD_NS = 11.659;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  // about 10 us in each phase
  localparam int IDLE_CYCLES = 860;
  localparam int FRAME_CYCLES = 860;
  localparam int PDU_BYTES = 64;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [63:0] lane_data = '0;
  logic [7:0]  lane_valid = '0;
  logic [7:0]  lane_start = '0;
  logic [7:0]  lane_end = '0;
  logic [7:0]  lane_error = '0;
  logic [31:0] egress_tdata;
  logic [3:0]  egress_tkeep;
  logic        egress_tlast;
  logic [22:0] egress_tuser;
  logic        egress_tvalid;
  logic        egress_tready = 1'b1;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  scan_out;

  crochet_rsq dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .lane_error     (lane_error),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .clk_scan       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks, the ring out of phase with the core
  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2) clk_ring = !clk_ring;
  end

  int failures = 0;
  int reported = 0;
  string phase = "reset";

  function automatic void fail(string message);
    failures++;
    if (reported < 20) begin
      reported++;
      $display("%0.1f ns: %s: %s", $realtime, phase, message);
    end
  endfunction

  // Check the core outputs in the middle of every core cycle
  bit core_checking = 1'b0;
  longint core_checks = 0;
  int egress_words = 0;
  int egress_frames = 0;
  byte unsigned egress_bytes[$];

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(egress_tvalid)) fail("egress_tvalid is unknown");
      if ($isunknown(egress_tlast)) fail("egress_tlast is unknown");
      if ($isunknown(egress_tkeep)) fail($sformatf("egress_tkeep is %b", egress_tkeep));
      if (egress_tvalid === 1'b1) begin
        if ($isunknown(egress_tuser)) fail($sformatf("egress_tuser is %h with egress_tvalid high", egress_tuser));
        for (int index = 0; index < 4; index++) begin
          if (egress_tkeep[index] === 1'b1) begin
            if ($isunknown(egress_tdata[8*index +: 8])) begin
              fail($sformatf("kept byte %0d of egress_tdata is unknown", index));
            end
            egress_bytes.push_back(egress_tdata[8*index +: 8]);
          end
        end
        egress_words++;
        if (egress_tlast === 1'b1) egress_frames++;
      end
    end
  end

  // Check the ring outputs in the middle of every ring cycle
  bit ring_checking = 1'b0;
  longint ring_checks = 0;
  int ring_bytes = 0;
  int ring_frames = 0;

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if ($isunknown(ring_out_start)) fail("ring_out_start is unknown");
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) fail($sformatf("ring_out_data is %h with ring_out_valid high", ring_out_data));
        if (ring_out_start === 1'b1) ring_frames++;
        ring_bytes++;
      end
    end
  end

  // Hold the ring reset for its minimum length
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #(DRIVE_DELAY_NS);
    rst_ring_n = 1'b1;
    $display("%0.1f ns: rst_ring_n released after %0d ring edges", $realtime, RING_RESET_CYCLES);
    @(posedge clk_ring);
    #(DRIVE_DELAY_NS);
    ring_checking = 1'b1;
  end

  // Send one ring frame, one byte per ring cycle
  task automatic ring_send(logic [63:0] frame);
    for (int index = 0; index < 8; index++) begin
      @(posedge clk_ring);
      #(DRIVE_DELAY_NS);
      ring_in_valid = 1'b1;
      ring_in_start = (index == 0);
      ring_in_data = frame[63 - 8*index -: 8];
    end
    @(posedge clk_ring);
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  // Drive a frame on lane 0, one byte per quarter cycle from a quarter edge
  task automatic lane_send(byte unsigned bytes[$]);
    foreach (bytes[index]) begin
      lane_data[7:0] = bytes[index];
      lane_valid[0] = 1'b1;
      lane_start[0] = (index == 0);
      lane_end[0] = (index == bytes.size() - 1);
      repeat (4) @(posedge clk_core);
      #(DRIVE_DELAY_NS);
    end
    lane_data = '0;
    lane_valid = '0;
    lane_start = '0;
    lane_end = '0;
  endtask

  initial begin
    frame_record frame;
    int mismatches;

    // Hold the core reset for its minimum length
    // E0 is the second edge after the release, which the 17th edge samples.
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
    $display("%0.1f ns: rst_core_n released after %0d core edges", $realtime, CORE_RESET_CYCLES);
    repeat (2) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    core_checking = 1'b1;
    $display("%0.1f ns: E0, checking the control outputs every cycle", $realtime);

    // Stay idle
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    $display("%0.1f ns: idle phase done, %0d core and %0d ring cycles checked", $realtime,
             core_checks, ring_checks);
    if (egress_words != 0 || ring_bytes != 0) begin
      fail($sformatf("%0d egress words and %0d ring bytes while idle", egress_words, ring_bytes));
    end

    // Send one frame and one register read
    // The core edge count since E0 is a multiple of four here, so the lane
    // bytes change right after quarter edges.
    phase = "frame";
    frame = new(1);
    frame.lane = 0;
    frame.kind = KIND_NONE;
    frame.pdu_length = PDU_BYTES;
    frame.build();
    $display("%0.1f ns: sending a %0d-byte frame on lane 0 and reading the identification register",
             $realtime, frame.lane_bytes());
    fork
      lane_send(frame.pin_bytes);
      ring_send({8'd0, 1'b0, 7'd0, REG_ID, 32'd0});
    join
    repeat (FRAME_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY_NS);

    // Read lane 0's good frame counter
    // The arming of lane counting takes quarter_tick on E0, which a
    // four-state simulation of a netlist holds unknown until then.
    $display("%0.1f ns: reading the good frame counter of lane 0", $realtime);
    ring_send({8'd0, 1'b0, 7'd0, REG_LANE_BASE + 16'(LANE_GOOD), 32'd0});
    repeat (200) @(posedge clk_core);
    #(DRIVE_DELAY_NS);

    // Make sure that both outputs carried traffic
    if (egress_frames != 1) begin
      fail($sformatf("%0d frames left egress, not 1", egress_frames));
    end else begin
      mismatches = 0;
      if (egress_bytes.size() != frame.pdu.size()) begin
        fail($sformatf("egress gave %0d bytes, not %0d", egress_bytes.size(), frame.pdu.size()));
      end else begin
        foreach (egress_bytes[index]) begin
          if (egress_bytes[index] !== frame.pdu[index]) mismatches++;
        end
        if (mismatches > 0) fail($sformatf("%0d egress bytes differ from the PDU", mismatches));
      end
    end
    if (ring_frames != 2 || ring_bytes != 16) begin
      fail($sformatf("the ring answered with %0d frames and %0d bytes, not two frames of 8", ring_frames, ring_bytes));
    end
    $display("%0.1f ns: frame phase done, %0d egress words, %0d ring bytes", $realtime, egress_words, ring_bytes);
    $display("checked %0d core and %0d ring cycles after reset", core_checks, ring_checks);

    if (failures == 0) begin
      $display("RESET PASS: no control output unknown after reset");
    end else begin
      $display("RESET FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
