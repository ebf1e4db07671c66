// Crochet-RSQ top-level testbench

`timescale 1ns/1ps

module crochet_rsq_tb;

  import rsq_bench_pkg::*;

  // run settings
  real core_period_ns;
  real ring_period_ns;
  string test_name;
  int unsigned seed;
  longint watchdog_cycles;
  bit settings_ready = 1'b0;

  // pins
  logic        clk_core;
  logic        rst_core_n;
  logic [63:0] lane_data;
  logic [7:0]  lane_valid;
  logic [7:0]  lane_start;
  logic [7:0]  lane_end;
  logic [7:0]  lane_error;
  logic [31:0] egress_tdata;
  logic [3:0]  egress_tkeep;
  logic        egress_tlast;
  logic [22:0] egress_tuser;
  logic        egress_tvalid;
  logic        egress_tready;
  logic        clk_ring;
  logic        rst_ring_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_start;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic        clk_scan;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // Errors and progress

  int error_count = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%t, core edge %0d] %s", $realtime, core_edge, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------
  // Core clock, reset and the demodulator's byte clock

  longint core_edge = 0;
  longint core_rise_ps = 0;
  longint e0_edge = 0;
  longint reset_low_edge = -1;
  bit     reset_sampled_high = 1'b0;
  bit     first_reset_done = 1'b0;
  bit     quarter_edge_now = 1'b0;
  int     core_reset_countdown = 16;

  typedef struct packed {
    int          frame;
    logic        valid;
    logic        start;
    logic        last;
    logic        error;
    logic [7:0]  data;
  } lane_slot_t;

  lane_slot_t lane_queue [LANES][$];
  lane_slot_t lane_presented [LANES];

  // Random lane activity during a core reset. The slots sampled at E0 + 8
  // and E0 + 12 are start bytes, which the lanes must still ignore: the
  // first quarter edge on which a lane takes a byte is E0 + 16.
  bit lane_garbage = 1'b0;
  bit lane_garbage_saw_reset = 1'b0;

  function automatic lane_slot_t garbage_slot(bit force_start);
    lane_slot_t slot;
    slot.frame = -1;
    slot.valid = force_start | ($urandom_range(3) != 0);
    slot.start = force_start | ($urandom_range(7) == 0);
    slot.last = !force_start && ($urandom_range(7) == 0);
    slot.error = !force_start && ($urandom_range(15) == 0);
    slot.data = force_start ? 8'h01 : 8'($urandom_range(255));
    return slot;
  endfunction

  function automatic lane_slot_t idle_slot();
    lane_slot_t slot;
    slot.frame = -1;
    slot.valid = 1'b0;
    slot.start = 1'b0;
    slot.last = 1'b0;
    slot.error = 1'b0;
    slot.data = 8'h00;
    return slot;
  endfunction

  // Inputs change on the falling edge, in the time step that the clock
  // already takes, so that no step of its own is spent on them. The clock is
  // high for 1 ns only, so that the falling edge also shares the step in
  // which the SRAM models set their outputs to x, 1 ns after the rising edge.
  // Every register of the RTL takes the rising edge, and the SRAM read data
  // follows the falling edge by 3 ns, long before the next rising edge.
  localparam real CORE_HIGH_NS = 1.0;

  initial begin
    clk_core = 1'b0;
    wait (settings_ready);
    forever begin
      #(core_period_ns - CORE_HIGH_NS);
      core_sample();
      core_rise_ps = longint'($realtime * 1000.0);
      clk_core = 1'b1;
      #(CORE_HIGH_NS);
      clk_core = 1'b0;
      core_drive();
    end
  end

  // Capture everything that the coming edge samples, before the edge.
  function automatic void core_sample();
    core_edge++;
    if (rst_core_n === 1'b1 && !reset_sampled_high) begin
      e0_edge = core_edge + 1;
      if (!first_reset_done && reset_low_edge >= 0) begin
        first_reset_done = 1'b1;
      end
    end
    if (rst_core_n !== 1'b1 && (reset_sampled_high || reset_low_edge < 0)) begin
      reset_low_edge = core_edge;
    end
    reset_sampled_high = (rst_core_n === 1'b1);
    if (!reset_sampled_high) lane_garbage_saw_reset = 1'b1;
    quarter_edge_now = (((core_edge - e0_edge) % 4) + 4) % 4 == 0;

    // lane bytes taken at this quarter edge
    if (quarter_edge_now) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_presented[lane].valid && lane_presented[lane].frame >= 0) begin
          if (lane_presented[lane].start) begin
            frames[lane_presented[lane].frame].start_edge = core_edge;
          end
          if (lane_presented[lane].last) begin
            frames[lane_presented[lane].frame].end_edge = core_edge;
          end
        end
      end
    end

    egress_sample();
  endfunction

  function automatic void core_drive();
    if (core_reset_countdown > 0) begin
      rst_core_n = 1'b0;
      core_reset_countdown--;
    end else begin
      rst_core_n = 1'b1;
    end

    egress_tready = next_ready();

    if (quarter_edge_now) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_garbage && lane_garbage_saw_reset && reset_sampled_high &&
            core_edge >= e0_edge + 12) begin
          lane_garbage = 1'b0;
        end
        if (lane_garbage) begin
          lane_presented[lane] = garbage_slot(lane_garbage_saw_reset &&
                                              (core_edge == e0_edge + 4 || core_edge == e0_edge + 8));
        end else if (lane_queue[lane].size() > 0) begin
          lane_presented[lane] = lane_queue[lane].pop_front();
        end else begin
          lane_presented[lane] = idle_slot();
        end
        lane_data[8*lane +: 8] = lane_presented[lane].data;
        lane_valid[lane] = lane_presented[lane].valid;
        lane_start[lane] = lane_presented[lane].start;
        lane_end[lane] = lane_presented[lane].last;
        lane_error[lane] = lane_presented[lane].error;
      end
    end
  endfunction

  // Drive rst_core_n low for the given number of core edges.
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    core_reset_countdown = cycles;
    wait (core_reset_countdown == 0);
    @(posedge clk_core);
    while (!reset_sampled_high) @(posedge clk_core);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------
  // Egress ready

  // READY_RANDOM holds egress_tready low in ready_low_permille of the cycles,
  // in stalls of one cycle (three in four) or of 2 to 13 cycles, 2.625 on
  // average. READY_DROPS lowers it for single cycles only.
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_DROPS} ready_mode_e;
  ready_mode_e ready_mode = READY_HIGH;
  int ready_low_permille = 0;
  int ready_burst = 0;
  longint ready_cycles = 0;
  longint ready_low_cycles = 0;

  function automatic logic next_ready();
    logic ready;
    real share;
    int start_permille;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_DROPS: ready = !egress_tready || $urandom_range(999) >= ready_low_permille;
      default: begin
        // a stall starts in a ready cycle with the chance that gives the share
        share = real'(ready_low_permille) / 1000.0;
        start_permille = int'(1000.0 * share / (2.625 * (1.0 - share) + share));
        if (ready_burst > 0) begin
          ready_burst--;
          ready = 1'b0;
        end else if ($urandom_range(999) < start_permille) begin
          ready_burst = ($urandom_range(3) == 0) ? $urandom_range(13, 2) - 1 : 0;
          ready = 1'b0;
        end else begin
          ready = 1'b1;
        end
      end
    endcase
    ready_cycles++;
    if (!ready) ready_low_cycles++;
    return ready;
  endfunction

  function automatic void ready_share_start();
    ready_cycles = 0;
    ready_low_cycles = 0;
  endfunction

  function automatic string ready_share();
    return $sformatf("egress_tready low in %0.1f%% of %0d cycles",
                     100.0 * real'(ready_low_cycles) / real'(ready_cycles), ready_cycles);
  endfunction

  // ---------------------------------------------------------------------
  // Frames and the scoreboard

  frame_record frames[$];
  int arrived[$];
  int expected[$];
  bit flow_order_check = 1'b0;
  longint flow_last_sequence [int];
  longint lane_last_unsequenced [LANES];
  longint delivered_frames = 0;
  int max_latency = 0;
  int latency_samples = 0;

  function automatic int new_frame(int lane, frame_kind_e kind, logic [19:0] dsid,
                                   logic [15:0] sequence_number, logic change_count,
                                   logic [2:0] frame_priority, int pdu_length);
    frame_record record;
    record = new(frames.size());
    record.lane = lane;
    record.kind = kind;
    record.dsid = dsid;
    record.sequence_number = sequence_number;
    record.change_count = change_count;
    record.frame_priority = frame_priority;
    record.pdu_length = pdu_length;
    record.build();
    frames.push_back(record);
    return record.id;
  endfunction

  // Idle quarter cycles inside frames, per thousand bytes
  int lane_gap_permille = 0;

  // Queue a frame's bytes on a lane, after what is already queued there.
  function automatic void send_frame(int id, int lane);
    frame_record record;
    lane_slot_t slot;
    int error_byte;
    record = frames[id];
    record.copies_sent++;
    error_byte = record.error_byte();
    foreach (record.pin_bytes[i]) begin
      slot.frame = id;
      slot.valid = 1'b1;
      slot.start = (i == 0);
      slot.last = (i == record.pin_bytes.size() - 1);
      slot.error = (i == error_byte);
      slot.data = record.pin_bytes[i];
      lane_queue[lane].push_back(slot);
      if (i < record.pin_bytes.size() - 1 && lane_gap_permille > 0 &&
          $urandom_range(999) < lane_gap_permille) begin
        send_gap(lane, $urandom_range(3, 1));
      end
    end
  endfunction

  function automatic void send_gap(int lane, int quarters);
    repeat (quarters) lane_queue[lane].push_back(idle_slot());
  endfunction

  // Pad every lane to the longest queue so that the next frames start together.
  function automatic void align_lanes();
    int longest;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > longest) longest = lane_queue[lane].size();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      send_gap(lane, longest - lane_queue[lane].size());
    end
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > 0 || lane_presented[lane].valid) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void flush_lanes();
    for (int lane = 0; lane < LANES; lane++) lane_queue[lane].delete();
  endfunction

  task automatic wait_lanes_idle();
    while (!lanes_idle()) @(posedge clk_core);
  endtask

  // Judge one frame taken from egress.
  function automatic void egress_frame_done(byte unsigned bytes[$], logic [22:0] user,
                                            longint first_edge);
    int id;
    frame_record record;
    int distance;

    if (bytes.size() < 4 || bytes[0] != ID_MAGIC) begin
      fail($sformatf("egress frame of %0d bytes carries no frame identifier", bytes.size()));
      return;
    end
    id = {bytes[1], bytes[2], bytes[3]};
    if (id >= frames.size()) begin
      fail($sformatf("egress frame names unknown frame %0d", id));
      return;
    end
    record = frames[id];
    delivered_frames++;

    // data
    if (bytes.size() != record.pdu.size()) begin
      fail($sformatf("frame %0d: %0d bytes at egress, %0d sent", id, bytes.size(),
                     record.pdu.size()));
    end else begin
      foreach (bytes[i]) begin
        if (bytes[i] != record.pdu[i]) begin
          fail($sformatf("frame %0d: byte %0d is %02h, sent %02h", id, i, bytes[i],
                         record.pdu[i]));
          break;
        end
      end
    end

    // sideband
    if (user[19:0] != record.egress_dsid()) begin
      fail($sformatf("frame %0d: DSID %05h at egress, sent %05h", id, user[19:0],
                     record.egress_dsid()));
    end
    if (user[22:20] != record.egress_priority()) begin
      fail($sformatf("frame %0d: frame_priority %0d at egress, sent %0d", id, user[22:20],
                     record.egress_priority()));
    end

    // outcome
    record.delivered++;
    if (record.delivered > 1) begin
      fail($sformatf("frame %0d left egress %0d times", id, record.delivered));
    end
    if (!record.stored()) begin
      fail($sformatf("frame %0d of a discarded kind left egress", id));
    end
    if (record.voided) begin
      fail($sformatf("frame %0d was sent before a core reset and left egress after it", id));
    end
    if (record.deliberate_drop) begin
      fail($sformatf("frame %0d (DSID %05h sequence_number %0d) should have been dropped",
                     id, record.dsid, record.sequence_number));
    end

    // order within the flow
    if (flow_order_check && record.has_sequence()) begin
      if (flow_last_sequence.exists(int'(record.dsid))) begin
        distance = (int'(record.sequence_number) - int'(flow_last_sequence[int'(record.dsid)])) & 16'hffff;
        if (distance == 0 || distance >= 32768) begin
          fail($sformatf("DSID %05h: sequence_number %0d left after %0d", record.dsid,
                         record.sequence_number, flow_last_sequence[int'(record.dsid)]));
        end
      end
      flow_last_sequence[int'(record.dsid)] = record.sequence_number;
    end

    // frames without a sequence number leave in the order of their lane
    if (!record.has_sequence()) begin
      if (record.start_edge < lane_last_unsequenced[record.lane]) begin
        fail($sformatf("frame %0d without a sequence number overtook an earlier frame of lane %0d",
                       id, record.lane));
      end
      lane_last_unsequenced[record.lane] = record.start_edge;
    end

    // latency from the last lane byte to the first egress word
    record.first_word_edge = first_edge;
    if (record.track_latency) begin
      if (record.end_edge < 0) begin
        fail($sformatf("frame %0d left egress before its last byte was sent", id));
      end else begin
        latency_samples++;
        if (int'(first_edge - record.end_edge) > max_latency) begin
          max_latency = int'(first_edge - record.end_edge);
        end
      end
    end

    arrived.push_back(id);
  endfunction

  // ---------------------------------------------------------------------
  // Egress monitor: AXI4-Stream rules, checked at every core edge

  bit          last_valid = 1'b0;
  bit          last_ready = 1'b0;
  logic [31:0] last_data;
  logic [3:0]  last_keep;
  logic        last_last;
  logic [22:0] last_user;
  bit          frame_open = 1'b0;
  byte unsigned frame_bytes[$];
  logic [22:0] frame_user;
  longint      frame_first_edge = 0;
  longint      last_transfer_edge = 0;
  int          ready_high_run = 0;
  longint      transfer_count = 0;

  // egress figure window
  bit          egress_window_armed = 1'b0;
  int          egress_window_frames = 0;
  int          egress_window_target = 0;
  longint      egress_window_first_edge = 0;
  longint      egress_window_last_edge = 0;
  longint      egress_window_words = 0;
  int          egress_window_bubbles = 0;

  function automatic void egress_sample();
    bit in_reset;
    bit transfer;

    in_reset = !reset_sampled_high;

    // valid must be known once the first reset has acted
    if (first_reset_done || (reset_low_edge >= 0 && core_edge > reset_low_edge)) begin
      if ($isunknown(egress_tvalid)) begin
        fail("egress_tvalid is unknown");
      end
    end

    // valid stays low from the first edge that samples the reset
    if (reset_low_edge >= 0 && core_edge > reset_low_edge &&
        (core_edge <= e0_edge || e0_edge < reset_low_edge)) begin
      if (egress_tvalid !== 1'b0) begin
        fail("egress_tvalid is not low during a core reset");
      end
    end

    if (in_reset) begin
      // the DMA shares the reset and drops a frame in transfer
      if (frame_open) begin
        note($sformatf("core reset cut an egress frame after %0d bytes", frame_bytes.size()));
      end
      frame_open = 1'b0;
      frame_bytes.delete();
      last_valid = 1'b0;
      last_ready = 1'b0;
      ready_high_run = 0;
      return;
    end

    // a word that was offered and not taken must stay
    if (last_valid && !last_ready) begin
      if (egress_tvalid !== 1'b1) begin
        fail("egress_tvalid fell before the word was taken");
      end else if (egress_tdata !== last_data || egress_tkeep !== last_keep ||
                   egress_tlast !== last_last || egress_tuser !== last_user) begin
        fail("egress word changed while egress_tvalid was high and egress_tready low");
      end
    end

    // bubbles inside a frame with ready held high
    if (frame_open && egress_tvalid !== 1'b1 && egress_tready && ready_high_run >= 4) begin
      fail("egress paused inside a frame while egress_tready stayed high");
    end

    transfer = (egress_tvalid === 1'b1) && (egress_tready === 1'b1);
    if (egress_tvalid === 1'b1) begin
      if ($isunknown({egress_tdata, egress_tkeep, egress_tlast, egress_tuser})) begin
        fail("egress word has unknown bits while egress_tvalid is high");
      end
    end

    if (transfer) begin
      transfer_count++;
      if (!(egress_tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("egress_tkeep %b is not contiguous from bit 0", egress_tkeep));
      end
      if (!egress_tlast && egress_tkeep != 4'b1111) begin
        fail($sformatf("egress_tkeep %b on a word that is not the last", egress_tkeep));
      end
      if (!frame_open) begin
        frame_open = 1'b1;
        frame_user = egress_tuser;
        frame_first_edge = core_edge;
        frame_bytes.delete();
      end else if (egress_tuser !== frame_user) begin
        fail("egress_tuser changed within a frame");
      end
      for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
        if (egress_tkeep[lane_byte]) frame_bytes.push_back(egress_tdata[8*lane_byte +: 8]);
      end
      if (frame_bytes.size() > PDU_MAX_BYTES + 4) begin
        fail("egress frame runs past the longest PDU without egress_tlast");
        frame_open = 1'b0;
      end

      // egress figure window
      if (egress_window_armed) begin
        if (egress_window_words == 0) egress_window_first_edge = core_edge;
        if (egress_window_words > 0 && core_edge != last_transfer_edge + 1) begin
          egress_window_bubbles += int'(core_edge - last_transfer_edge - 1);
        end
        egress_window_words++;
        egress_window_last_edge = core_edge;
      end
      last_transfer_edge = core_edge;

      if (egress_tlast) begin
        frame_open = 1'b0;
        egress_frame_done(frame_bytes, frame_user, frame_first_edge);
        if (egress_window_armed) begin
          egress_window_frames++;
          if (egress_window_frames >= egress_window_target) egress_window_armed = 1'b0;
        end
      end
    end

    if (egress_window_armed && egress_window_words > 0 && !transfer) begin
      egress_window_idle.push_back(core_edge);
    end

    ready_high_run = (egress_tready === 1'b1) ? ready_high_run + 1 : 0;
    last_valid = (egress_tvalid === 1'b1);
    last_ready = (egress_tready === 1'b1);
    last_data = egress_tdata;
    last_keep = egress_tkeep;
    last_last = egress_tlast;
    last_user = egress_tuser;
  endfunction

  // Wait until a frame has left egress.
  task automatic wait_delivered(int id, int limit_cycles);
    longint start;
    start = core_edge;
    while (frames[id].delivered == 0 && core_edge - start < limit_cycles) @(posedge clk_core);
  endtask

  // Wait until egress has been idle for the given number of cycles.
  task automatic wait_egress_idle(int quiet_cycles, longint limit_cycles);
    longint start;
    start = core_edge;
    while (!lanes_idle() || core_edge - last_transfer_edge < quiet_cycles ||
           egress_tvalid === 1'b1) begin
      @(posedge clk_core);
      if (core_edge - start > limit_cycles) begin
        fail($sformatf("egress still busy after %0d cycles", limit_cycles));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Ring clock and ring master

  typedef struct packed {
    logic       valid;
    logic       start;
    logic [7:0] data;
  } ring_slot_t;

  ring_slot_t ring_tx[$];
  logic [63:0] ring_rx[$];
  longint ring_rx_start_edge[$];

  // Ring edges are counted at the sample before each edge. A byte driven
  // after edge n is sampled by edge n + 1.
  longint ring_reply_start = 0;
  longint ring_first_byte_edge = 0;
  longint ring_last_byte_edge = 0;
  longint ring_reply_after_first = 0;
  longint ring_reply_after_last = 0;
  byte unsigned ring_rx_bytes[$];
  bit ring_rx_open = 1'b0;
  longint ring_edge = 0;
  longint ring_rise_ps = 0;
  bit ring_reset_sampled_high = 1'b0;
  bit ring_first_reset_done = 1'b0;

  // In scan mode the bench runs clk_scan as a copy of clk_ring, so that the
  // ring master serves the node on either clock.
  bit scan_clock_on = 1'b0;

  always @(clk_ring) clk_scan = scan_clock_on && clk_ring;

  // The case runner stops the ring clock while it only waits, with no access
  // open, because every ring edge costs a pass over the design.
  bit ring_clock_held = 1'b0;

  initial begin
    clk_ring = 1'b0;
    wait (settings_ready);
    // start out of phase with the core clock
    #(3.3);
    forever begin
      #(ring_period_ns / 2.0);
      ring_sample();
      ring_rise_ps = longint'($realtime * 1000.0);
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      ring_drive();
      wait (!ring_clock_held);
    end
  end

  function automatic void ring_sample();
    ring_edge++;
    if (rst_ring_n === 1'b1 && !ring_reset_sampled_high) begin
      ring_first_reset_done = 1'b1;
    end
    ring_reset_sampled_high = (rst_ring_n === 1'b1);
    if (ring_first_reset_done && rst_ring_n === 1'b1) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end
    end
    if (rst_ring_n !== 1'b1) begin
      if (ring_out_valid === 1'b1 && !scan_mode) begin
        fail($sformatf("ring_out byte %02h at ring edge %0d during a ring reset", ring_out_data,
                       ring_edge));
      end
      ring_rx_open = 1'b0;
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_out_start === 1'b1) begin
        if (ring_rx_open) begin
          fail($sformatf("ring frame cut after %0d bytes by a new start at ring edge %0d",
                         ring_rx_bytes.size(), ring_edge));
        end
        ring_rx_bytes.delete();
        ring_rx_open = 1'b1;
        ring_reply_start = ring_edge;
      end
      if (ring_rx_open) begin
        ring_rx_bytes.push_back(ring_out_data);
        if (ring_rx_bytes.size() == 8) begin
          ring_rx.push_back({ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2],
                             ring_rx_bytes[3], ring_rx_bytes[4], ring_rx_bytes[5],
                             ring_rx_bytes[6], ring_rx_bytes[7]});
          ring_rx_start_edge.push_back(ring_reply_start);
          ring_rx_open = 1'b0;
        end
      end else begin
        fail($sformatf("ring_out byte %02h at ring edge %0d belongs to no frame", ring_out_data,
                       ring_edge));
      end
    end
  endfunction

  bit ring_release_request = 1'b0;

  function automatic void ring_drive();
    ring_slot_t slot;
    if (ring_release_request) begin
      rst_ring_n = 1'b1;
      ring_release_request = 1'b0;
    end
    if (rst_ring_n !== 1'b1) begin
      slot = '0;
    end else if (ring_tx.size() > 0) begin
      slot = ring_tx.pop_front();
    end else begin
      slot = '0;
    end
    ring_in_valid = slot.valid;
    ring_in_start = slot.start;
    ring_in_data = slot.data;
    if (slot.valid && slot.start) ring_first_byte_edge = ring_edge;
    if (slot.valid) ring_last_byte_edge = ring_edge;
  endfunction

  // Take the oldest ring answer and its timing from the frame sent last.
  function automatic logic [63:0] ring_take_reply();
    longint start_edge;
    start_edge = ring_rx_start_edge.pop_front();
    ring_reply_after_first = start_edge - ring_first_byte_edge;
    ring_reply_after_last = start_edge - ring_last_byte_edge;
    return ring_rx.pop_front();
  endfunction

  function automatic void ring_send(logic [63:0] frame);
    ring_slot_t slot;
    for (int index = 0; index < 8; index++) begin
      slot.valid = 1'b1;
      slot.start = (index == 0);
      slot.data = frame[63 - 8*index -: 8];
      ring_tx.push_back(slot);
    end
  endfunction

  function automatic logic [63:0] ring_frame(logic [7:0] hop, logic write, logic [15:0] address,
                                             logic [31:0] data);
    return {hop, write, 7'b0, address, data};
  endfunction

  // Send one frame and wait for the frame that comes back.
  task automatic ring_exchange(input logic [63:0] frame, output logic [63:0] reply,
                               output bit answered, input int limit_cycles);
    longint start;
    if (ring_rx.size() > 0) begin
      fail($sformatf("unsolicited ring frame %016h", ring_rx[0]));
      ring_rx.delete();
      ring_rx_start_edge.delete();
    end
    @(posedge clk_ring);
    ring_send(frame);
    start = ring_edge;
    answered = 1'b0;
    reply = '0;
    while (ring_edge - start < limit_cycles) begin
      @(posedge clk_ring);
      if (ring_rx.size() > 0) begin
        reply = ring_take_reply();
        answered = 1'b1;
        break;
      end
    end
  endtask

  // Access a register of this node; returns the status.
  task automatic ring_access(input logic write, input logic [15:0] address,
                             input logic [31:0] data, output logic [1:0] status,
                             output logic [31:0] read_data);
    logic [63:0] reply;
    bit answered;
    ring_exchange(ring_frame(8'd0, write, address, data), reply, answered, 400);
    status = 2'b00;
    read_data = 32'h0;
    if (!answered) begin
      fail($sformatf("ring access to %04h was never answered", address));
      return;
    end
    status = reply[49:48];
    read_data = reply[31:0];
    if (reply[63:56] != 8'd0 || reply[55] != write || reply[47:32] != address) begin
      fail($sformatf("ring reply %016h does not match its request %016h", reply,
                     ring_frame(8'd0, write, address, data)));
    end
    if (write && reply[31:0] != data && status == RING_DONE) begin
      fail($sformatf("ring write reply to %04h changed the data to %08h", address, reply[31:0]));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status != RING_DONE) begin
      fail($sformatf("ring write %04h = %08h: status %b", address, data, status));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(1'b0, address, 32'h0, status, data);
    if (status != RING_DONE) begin
      fail($sformatf("ring read %04h: status %b", address, status));
    end
  endtask

  task automatic ring_check(input logic [15:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", what, address,
                     data & mask, value & mask, mask));
    end
  endtask

  // ---------------------------------------------------------------------
  // Register helpers

  task automatic program_context(int index, logic [19:0] dsid, int timeout_ticks);
    ring_write(REG_CONTEXT_BASE + 16'(4 * index + 1), 32'(timeout_ticks));
    ring_write(REG_CONTEXT_BASE + 16'(4 * index), {1'b1, 11'b0, dsid});
  endtask

  task automatic read_lane_counter(int lane, int counter, output int value);
    logic [31:0] data;
    ring_read(REG_LANE_BASE + 16'(8 * lane + counter), data);
    value = data[15:0];
  endtask

  task automatic lane_counter_sum(int counter, output int total);
    int value;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, counter, value);
      total += value;
    end
  endtask

  // After a drain every page must be back on the free list.
  task automatic check_no_leak(string when);
    logic [31:0] data;
    ring_read(REG_STATUS, data);
    if (data[8:0] != IDLE_FREE_PAGES || data[21:16] != 0) begin
      fail($sformatf("%s: STATUS shows %0d free pages and %0d frames in flight, expected %0d and 0",
                     when, data[8:0], data[21:16], IDLE_FREE_PAGES));
    end else begin
      note($sformatf("%s: %0d free pages, no frame in flight", when, data[8:0]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Directed cases from the reference model

  // Case files written by the reference model; the bench runs from the
  // project's root
  localparam string CASES = "tests/cases";

  int case_frame [int];

  task automatic check_arrivals(int limit_cycles, string case_name);
    longint start;
    int expected_dsid [$];
    int arrived_dsid [$];
    bit found;
    bit checked_dsid [int];

    start = core_edge;
    while (arrived.size() < expected.size() && core_edge - start < limit_cycles) begin
      @(posedge clk_core);
    end
    // leave time for a frame that should not come
    wait_core(300);

    foreach (expected[i]) begin
      found = 1'b0;
      foreach (arrived[j]) if (arrived[j] == expected[i]) found = 1'b1;
      if (!found) begin
        fail($sformatf("%s: frame %0d (DSID %05h sequence_number %0d) did not leave egress",
                       case_name, expected[i], frames[expected[i]].dsid,
                       frames[expected[i]].sequence_number));
      end
    end
    foreach (arrived[j]) begin
      found = 1'b0;
      foreach (expected[i]) if (arrived[j] == expected[i]) found = 1'b1;
      if (!found) begin
        fail($sformatf("%s: frame %0d (DSID %05h sequence_number %0d) left egress unexpectedly",
                       case_name, arrived[j], frames[arrived[j]].dsid,
                       frames[arrived[j]].sequence_number));
      end
    end

    // order within each DSID, for frames with a sequence number
    foreach (expected[i]) begin
      int dsid;
      int want [$];
      int got [$];
      if (!frames[expected[i]].has_sequence()) continue;
      dsid = int'(frames[expected[i]].egress_dsid());
      if (checked_dsid.exists(dsid)) continue;
      checked_dsid[dsid] = 1'b1;
      foreach (expected[k]) begin
        if (frames[expected[k]].has_sequence() && int'(frames[expected[k]].egress_dsid()) == dsid) begin
          want.push_back(expected[k]);
        end
      end
      foreach (arrived[k]) begin
        if (frames[arrived[k]].has_sequence() && int'(frames[arrived[k]].egress_dsid()) == dsid) begin
          got.push_back(arrived[k]);
        end
      end
      if (want.size() == got.size()) begin
        foreach (want[k]) begin
          if (want[k] != got[k]) begin
            fail($sformatf("%s: DSID %05h left in the wrong order (position %0d has sequence %0d, expected %0d)",
                           case_name, dsid, k, frames[got[k]].sequence_number,
                           frames[want[k]].sequence_number));
            break;
          end
        end
      end
    end
    expected.delete();
    arrived.delete();
  endtask

  task automatic wait_core_ring_held(int cycles);
    if (ring_tx.size() > 0 || ring_rx_open) begin
      fail("ring clock held while a ring frame was open");
    end
    ring_clock_held = 1'b1;
    wait_core(cycles);
    ring_clock_held = 1'b0;
  endtask

  task automatic run_case_file(string path);
    int file;
    string line;
    string keyword;
    string kind_name;
    string case_name;
    string ready_name;
    int count;
    int id;
    int lane;
    int sequence_number;
    int change_count;
    int frame_priority;
    int length;
    int value;
    int hop;
    int write;
    int status;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] dsid;
    logic [63:0] reply;
    bit answered;
    int cases;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    cases = 0;
    case_name = "";
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%s", keyword);
      if (count < 1) continue;
      case (keyword)
        "case": begin
          count = $sscanf(line, "%s %s", keyword, case_name);
          cases++;
          note($sformatf("case %s", case_name));
        end
        "reset": begin
          flush_lanes();
          core_reset(16);
          case_frame.delete();
        end
        "write": begin
          count = $sscanf(line, "%s %h %h", keyword, address, data);
          ring_write(address[15:0], data);
        end
        "read": begin
          count = $sscanf(line, "%s %h %h %h", keyword, address, data, mask);
          ring_check(address[15:0], data, mask, $sformatf("%s: register", case_name));
        end
        "access": begin
          // hop, write, address, data, expected status, expected data, mask
          count = $sscanf(line, "%s %d %d %h %h %d %h %h", keyword, hop, write, address,
                          data, status, value, mask);
          ring_exchange(ring_frame(8'(hop), 1'(write), address[15:0], data), reply,
                        answered, 400);
          if (!answered) begin
            fail($sformatf("%s: ring frame with hop count %0d did not come back", case_name, hop));
          end else begin
            if (reply[63:56] != 8'(hop > 0 ? hop - 1 : 0) || reply[49:48] != 2'(status)) begin
              fail($sformatf("%s: ring frame came back as %016h (hop %0d, status %b), expected hop %0d status %b",
                             case_name, reply, reply[63:56], reply[49:48], hop > 0 ? hop - 1 : 0,
                             2'(status)));
            end
            if ((reply[31:0] & mask) != (32'(value) & mask)) begin
              fail($sformatf("%s: ring frame came back with data %08h, expected %08h",
                             case_name, reply[31:0], value));
            end
            if (hop > 0 && ring_reply_after_first != 3) begin
              fail($sformatf("%s: frame for another node left %0d ring cycles after it arrived, expected 2",
                             case_name, ring_reply_after_first - 1));
            end
          end
        end
        "frame": begin
          count = $sscanf(line, "%s %d %d %s %h %d %d %d %d", keyword, id, lane, kind_name,
                          dsid, sequence_number, change_count, frame_priority, length);
          if (count != 9 || !kind_known(kind_name)) begin
            fail($sformatf("bad case line: %s", line));
          end else begin
            case_frame[id] = new_frame(lane, kind_from_name(kind_name), dsid[19:0],
                                       16'(sequence_number), 1'(change_count), 3'(frame_priority), length);
            send_frame(case_frame[id], lane);
          end
        end
        "resend": begin
          count = $sscanf(line, "%s %d %d", keyword, id, lane);
          send_frame(case_frame[id], lane);
        end
        "gap": begin
          count = $sscanf(line, "%s %d %d", keyword, lane, value);
          send_gap(lane, value);
        end
        "align": align_lanes();
        "settle": begin
          count = $sscanf(line, "%s %d", keyword, value);
          wait_lanes_idle();
          wait_core_ring_held(value);
        end
        "ticks": begin
          count = $sscanf(line, "%s %d", keyword, value);
          wait_lanes_idle();
          wait_core_ring_held(value * TICK_CYCLES);
        end
        "ready": begin
          count = $sscanf(line, "%s %s", keyword, ready_name);
          ready_mode = (ready_name == "low") ? READY_LOW : READY_HIGH;
        end
        "expect": begin
          count = $sscanf(line, "%s %d", keyword, id);
          if (!case_frame.exists(id)) begin
            fail($sformatf("case expects unknown frame %0d", id));
          end else begin
            expected.push_back(case_frame[id]);
          end
        end
        "check": begin
          wait_lanes_idle();
          check_arrivals(20000, case_name);
        end
        "end": break;
        default: fail($sformatf("unknown case command: %s", line));
      endcase
    end
    $fclose(file);
    note($sformatf("%0d cases from %s", cases, path));
  endtask

  // ---------------------------------------------------------------------
  // Test: workload

  typedef struct {
    logic [19:0] dsid;
    int          next_sequence;
    int          first_sequence;
    int          context_index;
    bit          lanes [LANES];
  } flow_t;

  flow_t flows[$];

  task automatic setup_flows(int count, int timeout_ticks, int lanes_per_flow);
    flow_t flow;
    flows.delete();
    for (int index = 0; index < count; index++) begin
      flow.dsid = 20'h1a000 + 20'(index * 37);
      flow.first_sequence = (index == 0) ? 16'hffd0 : int'($urandom_range(65535));
      flow.next_sequence = flow.first_sequence;
      flow.context_index = index * 5 % 40;
      for (int lane = 0; lane < LANES; lane++) begin
        flow.lanes[lane] = ((lane - index * 2 + LANES) % LANES) < lanes_per_flow;
      end
      flows.push_back(flow);
      program_context(flow.context_index, flow.dsid, timeout_ticks);
    end
  endtask

  function automatic int pick_flow(int lane);
    int candidates [$];
    foreach (flows[index]) if (flows[index].lanes[lane]) candidates.push_back(index);
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // Send each flow's first frame alone, so that it sets the expected number.
  task automatic prime_flows();
    int id;
    int lane;
    foreach (flows[index]) begin
      for (lane = 0; lane < LANES && !flows[index].lanes[lane]; lane++) ;
      id = new_frame(lane, KIND_DS, flows[index].dsid, 16'(flows[index].first_sequence), 1'b0,
                     3'd0, 64);
      frames[id].expect_delivery = 1'b1;
      send_frame(id, lane);
      flows[index].next_sequence = (flows[index].first_sequence + 1) & 16'hffff;
      wait_delivered(id, 4000);
    end
  endtask

  function automatic int header_bytes(frame_kind_e kind);
    case (kind)
      KIND_SHORT: return 10;
      KIND_NONE: return 6;
      default: return 12;
    endcase
  endfunction

  int duplicates_sent = 0;
  int late_sent = 0;

  // Fill every lane back to back for exactly the given number of quarter
  // cycles. Frames take sequence numbers in the order in which they start,
  // so shorter frames on other lanes overtake longer ones.
  function automatic void fill_line_rate(int quarters, int min_pdu, int max_pdu,
                                         frame_kind_e kind, int duplicate_permille,
                                         int late_permille, bit mark_window);
    int base [LANES];
    int history [$][$];
    int lane;
    int flow;
    int pdu;
    int remaining;
    int id;
    int header;
    int pick;
    header = header_bytes(kind);
    for (int index = 0; index < flows.size(); index++) history.push_back('{});
    for (int index = 0; index < LANES; index++) base[index] = lane_queue[index].size();
    forever begin
      // lane whose queue ends first
      lane = -1;
      for (int index = 0; index < LANES; index++) begin
        if (lane_queue[index].size() - base[index] < quarters &&
            (lane < 0 || lane_queue[index].size() < lane_queue[lane].size())) begin
          lane = index;
        end
      end
      if (lane < 0) break;
      remaining = quarters - (lane_queue[lane].size() - base[lane]);
      if (remaining < min_pdu + header) begin
        send_gap(lane, remaining);
        continue;
      end
      flow = pick_flow(lane);

      // a copy of an earlier frame of the flow
      if (kind == KIND_DS && history[flow].size() > 8 &&
          $urandom_range(999) < duplicate_permille) begin
        pick = history[flow][history[flow].size() - 1 - $urandom_range(6, 1)];
        if (frames[pick].lane_bytes() <= remaining - (min_pdu + header) ||
            frames[pick].lane_bytes() == remaining) begin
          send_frame(pick, lane);
          frames[pick].in_window = mark_window;
          duplicates_sent++;
          continue;
        end
      end

      // choose a length that leaves room for one more whole frame, or ends exactly
      if (remaining <= max_pdu + header) begin
        pdu = remaining - header;
      end else if (remaining - (max_pdu + header) < min_pdu + header) begin
        pdu = remaining - (min_pdu + header) - header;
        if (pdu > max_pdu) pdu = max_pdu;
      end else begin
        pdu = $urandom_range(max_pdu, min_pdu);
      end

      // a frame from well behind the flow's start
      if (kind == KIND_DS && history[flow].size() > 4 && $urandom_range(999) < late_permille) begin
        id = new_frame(lane, KIND_DS, flows[flow].dsid,
                       16'(flows[flow].first_sequence - 40 - late_sent), 1'b0, 3'd6, pdu);
        frames[id].deliberate_drop = 1'b1;
        frames[id].in_window = mark_window;
        send_frame(id, lane);
        late_sent++;
        continue;
      end

      id = new_frame(lane, kind, flows[flow].dsid, 16'(flows[flow].next_sequence), 1'b0,
                     3'(flows[flow].next_sequence % 8), pdu);
      if (kind == KIND_DS) begin
        flows[flow].next_sequence = (flows[flow].next_sequence + 1) & 16'hffff;
        history[flow].push_back(id);
      end
      frames[id].in_window = mark_window;
      frames[id].expect_delivery = 1'b1;
      send_frame(id, lane);
    end
  endfunction

  // Poll the status register until every frame has been freed.
  task automatic wait_drained(longint limit_cycles);
    logic [31:0] data;
    longint start;
    start = core_edge;
    wait_lanes_idle();
    forever begin
      wait_egress_idle(200, limit_cycles);
      ring_read(REG_STATUS, data);
      if (data[21:16] == 0) break;
      if (core_edge - start > limit_cycles) begin
        fail($sformatf("%0d frames still in flight after %0d cycles", data[21:16], limit_cycles));
        break;
      end
      wait_core(2000);
    end
  endtask

  // Sum of the drop counters of every flow's context.
  task automatic flow_drop_counts(output int late, output int duplicates);
    logic [31:0] counters;
    late = 0;
    duplicates = 0;
    foreach (flows[index]) begin
      ring_read(REG_CONTEXT_BASE + 16'(4 * flows[index].context_index + 3), counters);
      late += counters[23:16];
      duplicates += counters[31:24];
    end
  endtask

  // Cycles in the egress window without a transfer while some frame that
  // later left egress had ended at the lanes at least 24 cycles before and
  // had not started yet. Other idle cycles had nothing to send.
  longint egress_window_idle [$];

  function automatic int egress_idle_with_work();
    int count;
    count = 0;
    foreach (egress_window_idle[i]) begin
      foreach (frames[index]) begin
        if (frames[index].delivered == 1 && frames[index].end_edge >= 0 &&
            frames[index].end_edge + 24 <= egress_window_idle[i] &&
            frames[index].first_word_edge > egress_window_idle[i]) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  task automatic run_workload();
    longint window_bytes;
    longint window_cycles;
    int window_quarters;
    int missing;
    int admission;
    int late;
    int duplicates;
    int stored_frames;
    int idle_with_work;
    longint span;
    real ingress_figure;
    real egress_figure;

    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;
    setup_flows(6, 3, 5);
    prime_flows();

    // line rate on every lane, reordered across lanes, with copies and late frames
    window_quarters = 6000;
    @(posedge clk_core);
    while (!quarter_edge_now) @(posedge clk_core);
    align_lanes();
    duplicates_sent = 0;
    late_sent = 0;
    fill_line_rate(window_quarters, 64, 512, KIND_DS, 80, 20, 1'b1);
    note($sformatf("line-rate phase: %0d frames, %0d copies and %0d late frames on 8 lanes over %0d quarter cycles",
                   frames.size(), duplicates_sent, late_sent, window_quarters));
    wait_drained(200000);

    // count the lane bytes of every frame that was carried as the rules say
    window_bytes = 0;
    missing = 0;
    foreach (frames[index]) begin
      if (frames[index].in_window) begin
        if (frames[index].deliberate_drop ? frames[index].delivered == 0 : frames[index].delivered == 1) begin
          window_bytes += frames[index].lane_bytes() * frames[index].copies_sent;
        end else begin
          missing++;
        end
      end
    end
    lane_counter_sum(LANE_ADMISSION, admission);
    flow_drop_counts(late, duplicates);
    if (late + duplicates != late_sent + duplicates_sent) begin
      fail($sformatf("%0d late and %0d duplicate drops counted, %0d late frames and %0d copies sent",
                     late, duplicates, late_sent, duplicates_sent));
    end
    if (missing != admission) begin
      fail($sformatf("%0d line-rate frames missing at egress, %0d admission drops counted",
                     missing, admission));
      report_missing("line-rate phase");
    end
    window_cycles = longint'(window_quarters) * 4;
    ingress_figure = real'(window_bytes) * 1000.0 / real'(window_cycles);
    note($sformatf("line-rate phase carried %0d lane bytes in %0d core cycles, %0d frames lost",
                   window_bytes, window_cycles, missing));
    $display("FIGURE ingress_bytes_per_kcycle %0.1f", ingress_figure);
    if (window_bytes < 2 * window_cycles) begin
      fail($sformatf("line-rate phase carried %0d lane bytes in %0d core cycles, below two bytes a cycle",
                     window_bytes, window_cycles));
    end
    check_no_leak("after the line-rate phase");

    // store a backlog with egress stalled
    ready_mode = READY_LOW;
    stored_frames = 0;
    for (int round = 0; round < 3; round++) begin
      align_lanes();
      for (int lane = 0; lane < LANES; lane++) begin
        int flow;
        int id;
        flow = pick_flow(lane);
        id = new_frame(lane, KIND_DS, flows[flow].dsid, 16'(flows[flow].next_sequence), 1'b0,
                       3'd5, 256);
        flows[flow].next_sequence = (flows[flow].next_sequence + 1) & 16'hffff;
        frames[id].expect_delivery = 1'b1;
        send_frame(id, lane);
        stored_frames++;
      end
    end
    wait_lanes_idle();
    wait_core(400);
    note($sformatf("backlog of %0d frames stored with egress stalled", stored_frames));

    // drain it while the lanes run at line rate with frames without sequence numbers
    egress_window_target = 64;
    egress_window_frames = 0;
    egress_window_words = 0;
    egress_window_bubbles = 0;
    egress_window_idle.delete();
    egress_window_armed = 1'b1;
    @(posedge clk_core);
    while (!quarter_edge_now) @(posedge clk_core);
    ready_mode = READY_HIGH;
    fill_line_rate(2400, 64, 96, KIND_SHORT, 0, 0, 1'b0);
    wait_drained(200000);
    if (egress_window_armed || egress_window_frames < egress_window_target) begin
      fail($sformatf("backlog drain gave only %0d frames", egress_window_frames));
      egress_window_armed = 1'b0;
    end else begin
      span = egress_window_last_edge - egress_window_first_edge + 1;
      idle_with_work = egress_idle_with_work();
      egress_figure = real'(egress_window_words) * 1000.0 /
                      real'(egress_window_words + idle_with_work);
      note($sformatf("backlog drain: %0d words in %0d cycles over %0d frames; %0d idle cycles, %0d of them with a frame waiting",
                     egress_window_words, span, egress_window_frames, egress_window_bubbles,
                     idle_with_work));
      note($sformatf("backlog drain over all its cycles: %0.1f words per 1000 cycles",
                     real'(egress_window_words) * 1000.0 / real'(span)));
      $display("FIGURE egress_words_per_kcycle %0.1f", egress_figure);
      if (idle_with_work > 0) begin
        fail($sformatf("egress stayed idle for %0d cycles with egress_tready high while a frame was waiting",
                       idle_with_work));
      end
    end

    check_delivery_accounting("workload");
    check_no_leak("after the backlog drain");
  endtask

  // A core reset loses every frame that has not left egress.
  function automatic void void_frames();
    foreach (frames[index]) begin
      frames[index].voided = 1'b1;
      frames[index].expect_delivery = 1'b0;
    end
    flow_last_sequence.delete();
    foreach (lane_last_unsequenced[lane]) lane_last_unsequenced[lane] = -1;
    delivered_frames = 0;
    arrived.delete();
  endfunction

  // List frames that did not leave egress, and the flows' counters.
  task automatic report_missing(string when);
    int shown;
    logic [31:0] state;
    logic [31:0] counters;
    shown = 0;
    foreach (frames[index]) begin
      if (frames[index].stored() && frames[index].copies_sent > 0 && !frames[index].voided &&
          !frames[index].deliberate_drop && frames[index].delivered == 0 && shown < 8) begin
        note($sformatf("%s: frame %0d (lane %0d, DSID %05h, sequence %0d, %0d bytes, ended at edge %0d) is missing",
                       when, index, frames[index].lane, frames[index].dsid,
                       frames[index].sequence_number, frames[index].pdu_length,
                       frames[index].end_edge));
        if (frames[index].end_edge >= 0) begin
          note($sformatf("%s: last delivered sequence of DSID %05h: %0d", when, frames[index].dsid,
                         flow_last_sequence.exists(int'(frames[index].dsid)) ?
                         flow_last_sequence[int'(frames[index].dsid)] : -1));
        end
        shown++;
      end
    end
    if (shown == 0) return;
    foreach (flows[index]) begin
      ring_read(REG_CONTEXT_BASE + 16'(4 * flows[index].context_index + 2), state);
      ring_read(REG_CONTEXT_BASE + 16'(4 * flows[index].context_index + 3), counters);
      note($sformatf("%s: DSID %05h next %0d, accepted %0d, skips %0d, late %0d, duplicates %0d",
                     when, flows[index].dsid, state[15:0], counters[7:0], counters[15:8],
                     counters[23:16], counters[31:24]));
    end
  endtask

  // Every copy of a stored frame left egress once or was counted as dropped.
  task automatic check_delivery_accounting(string when);
    int sent;
    int missing;
    int admission;
    int good;
    int late;
    int duplicates;
    logic [31:0] unmatched;
    logic [31:0] data;
    sent = 0;
    missing = 0;
    foreach (frames[index]) begin
      if (frames[index].stored() && !frames[index].voided) begin
        sent += frames[index].copies_sent;
        if (frames[index].copies_sent > 0 && frames[index].delivered == 0 &&
            !frames[index].deliberate_drop) begin
          missing++;
        end
      end
    end
    lane_counter_sum(LANE_ADMISSION, admission);
    lane_counter_sum(LANE_GOOD, good);
    flow_drop_counts(late, duplicates);
    ring_read(REG_UNMATCHED, unmatched);
    if (sent != delivered_frames + admission + late + duplicates + int'(unmatched)) begin
      fail($sformatf("%s: %0d frame copies sent, %0d delivered, %0d admission, %0d late, %0d duplicate and %0d unmatched drops",
                     when, sent, delivered_frames, admission, late, duplicates, unmatched));
      report_missing(when);
    end
    if (good != delivered_frames + late + duplicates + int'(unmatched)) begin
      fail($sformatf("%s: %0d good frames counted, %0d delivered and %0d dropped after the lanes",
                     when, good, delivered_frames, late + duplicates + int'(unmatched)));
    end
    ring_read(REG_EGRESS_FRAMES, data);
    if (data != 32'(delivered_frames)) begin
      fail($sformatf("%s: egress frame counter reads %0d, %0d frames seen", when, data,
                     delivered_frames));
    end
    note($sformatf("%s: %0d copies sent, %0d delivered, %0d missing; %0d admission, %0d late, %0d duplicate drops",
                   when, sent, delivered_frames, missing, admission, late, duplicates));
  endtask

  // ---------------------------------------------------------------------
  // Test: latency

  // Eight frames that end in the same quarter cycle are written in turn, so
  // they leave egress in lane order, wrapping after lane 7. A frame on one
  // lane alone before each burst is the last one written, so the turn of the
  // burst begins at the next lane.
  task automatic check_writer_turns();
    int ids [LANES];
    int order [LANES];
    int lead_id;
    longint best;
    bit taken [LANES];
    for (int lead = 0; lead < LANES; lead++) begin
      lead_id = new_frame(lead, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 40);
      frames[lead_id].expect_delivery = 1'b1;
      send_frame(lead_id, lead);
      wait_delivered(lead_id, 20000);
      wait_egress_idle(60, 20000);

      // send the burst
      for (int lane = 0; lane < LANES; lane++) begin
        ids[lane] = new_frame(lane, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 96);
        frames[ids[lane]].expect_delivery = 1'b1;
        send_frame(ids[lane], lane);
      end
      for (int lane = 0; lane < LANES; lane++) wait_delivered(ids[lane], 20000);
      wait_egress_idle(60, 20000);

      // order the lanes by their first egress word
      foreach (taken[lane]) taken[lane] = 1'b0;
      for (int position = 0; position < LANES; position++) begin
        order[position] = -1;
        best = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!taken[lane] && frames[ids[lane]].delivered == 1 &&
              (order[position] < 0 || frames[ids[lane]].first_word_edge < best)) begin
            order[position] = lane;
            best = frames[ids[lane]].first_word_edge;
          end
        end
        if (order[position] < 0) begin
          fail($sformatf("burst after lane %0d: only %0d of eight frames left egress", lead, position));
          break;
        end
        taken[order[position]] = 1'b1;
      end
      if (order[LANES - 1] < 0) continue;
      if (order[0] != (lead + 1) % LANES) begin
        fail($sformatf("burst after lane %0d: lane %0d was served first, not lane %0d", lead, order[0],
                       (lead + 1) % LANES));
      end
      for (int position = 1; position < LANES; position++) begin
        if (order[position] != (order[0] + position) % LANES) begin
          fail($sformatf("burst after lane %0d: lanes left egress as %0d %0d %0d %0d %0d %0d %0d %0d, not in turn",
                         lead, order[0], order[1], order[2], order[3], order[4], order[5],
                         order[6], order[7]));
          break;
        end
      end
      note($sformatf("burst after lane %0d left egress from lane %0d on", lead, order[0]));
    end
  endtask

  task automatic run_latency();
    int lengths [] = '{64, 65, 66, 67, 18, 95, 96, 97, 128, 512, 1522};
    int count;
    int id;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;
    for (int lane = 0; lane < LANES; lane++) begin
      program_context(lane, 20'h2b000 + 20'(lane), 10);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      // the long PDUs on the outer lanes only, to keep the run short
      count = (lane == 0 || lane == LANES - 1) ? lengths.size() : lengths.size() - 2;
      for (int index = 0; index < count; index++) begin
        id = new_frame(lane, KIND_DS, 20'h2b000 + 20'(lane), 16'(100 + index), 1'b0,
                       3'(lane % 8), lengths[index]);
        frames[id].track_latency = 1'b1;
        frames[id].expect_delivery = 1'b1;
        send_frame(id, lane);
        wait_delivered(id, 20000);
        wait_egress_idle(60, 20000);
        if (frames[id].delivered != 1) begin
          fail($sformatf("in-order frame %0d on lane %0d did not leave egress", id, lane));
        end
      end
    end
    // a frame without a sequence_number number takes the same path
    for (int lane = 0; lane < LANES; lane++) begin
      id = new_frame(lane, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 64 + lane);
      frames[id].track_latency = 1'b1;
      frames[id].expect_delivery = 1'b1;
      send_frame(id, lane);
      wait_delivered(id, 20000);
      wait_egress_idle(60, 20000);
    end
    check_writer_turns();
    note($sformatf("%0d in-order frames measured", latency_samples));
    $display("FIGURE max_latency_cycles %0d", max_latency);
    if (latency_samples == 0) begin
      fail("no in-order frame was measured");
    end else if (max_latency > 24) begin
      fail($sformatf("largest latency %0d cycles is over the 24-cycle requirement", max_latency));
    end
    check_delivery_accounting("latency");
    check_no_leak("after the latency frames");
  endtask

  // ---------------------------------------------------------------------
  // Test: backpressure

  // Forty frames with egress stalled, more than the 32 release-queue entries.
  // Each lane starts one quarter cycle after the one below it, so no two
  // headers end together and the first 32 headers to end take the entries.
  task automatic check_queue_limit();
    localparam int SENT = 40;
    localparam int QUEUE_ENTRIES = 32;
    localparam int PDU_BYTES = 64;
    int ids [$];
    int flow_of [$];
    int flow;
    int id;
    int admission_before;
    int admission_after;
    int good_before;
    int good_after;
    int first_arrival;
    int want [$];
    int got [$];
    logic [31:0] status;

    note("release-queue limit: 40 frames of 64 bytes with egress_tready low");
    lane_counter_sum(LANE_ADMISSION, admission_before);
    lane_counter_sum(LANE_GOOD, good_before);
    ready_mode = READY_LOW;

    // stagger the lanes by one quarter cycle
    align_lanes();
    for (int lane = 0; lane < LANES; lane++) send_gap(lane, lane);

    // number the frames in the order in which their headers end
    for (int round = 0; round < SENT / LANES; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        flow = pick_flow(lane);
        id = new_frame(lane, KIND_DS, flows[flow].dsid, 16'(flows[flow].next_sequence), 1'b0,
                       3'd2, PDU_BYTES);
        flows[flow].next_sequence = (flows[flow].next_sequence + 1) & 16'hffff;
        frames[id].expect_delivery = ids.size() < QUEUE_ENTRIES;
        send_frame(id, lane);
        ids.push_back(id);
        flow_of.push_back(flow);
      end
    end
    wait_lanes_idle();
    wait_core(200);

    // check the counters and STATUS while stalled
    lane_counter_sum(LANE_ADMISSION, admission_after);
    lane_counter_sum(LANE_GOOD, good_after);
    if (((admission_after - admission_before) & 16'hffff) != SENT - QUEUE_ENTRIES) begin
      fail($sformatf("release-queue limit: %0d admission drops counted, expected %0d",
                     (admission_after - admission_before) & 16'hffff, SENT - QUEUE_ENTRIES));
    end
    if (((good_after - good_before) & 16'hffff) != QUEUE_ENTRIES) begin
      fail($sformatf("release-queue limit: %0d good frames counted, expected %0d",
                     (good_after - good_before) & 16'hffff, QUEUE_ENTRIES));
    end
    ring_read(REG_STATUS, status);
    if (status[21:16] != QUEUE_ENTRIES ||
        status[8:0] != IDLE_FREE_PAGES - QUEUE_ENTRIES * pages_for(PDU_BYTES)) begin
      fail($sformatf("release-queue limit: STATUS shows %0d free pages and %0d frames in flight, expected %0d and %0d",
                     status[8:0], status[21:16],
                     IDLE_FREE_PAGES - QUEUE_ENTRIES * pages_for(PDU_BYTES), QUEUE_ENTRIES));
    end
    note($sformatf("release-queue limit: %0d admission drops, %0d free pages, %0d frames in flight",
                   (admission_after - admission_before) & 16'hffff, status[8:0], status[21:16]));

    // drain and compare each flow with its admitted frames
    first_arrival = arrived.size();
    ready_mode = READY_HIGH;
    wait_drained(20000);
    foreach (flows[index]) begin
      want.delete();
      got.delete();
      for (int position = 0; position < QUEUE_ENTRIES; position++) begin
        if (flow_of[position] == index) want.push_back(ids[position]);
      end
      for (int position = first_arrival; position < arrived.size(); position++) begin
        if (frames[arrived[position]].dsid == flows[index].dsid) got.push_back(arrived[position]);
      end
      if (got != want) begin
        fail($sformatf("release-queue limit: DSID %05h left egress as %p, expected %p",
                       flows[index].dsid, got, want));
      end
    end
    if (arrived.size() - first_arrival != QUEUE_ENTRIES) begin
      fail($sformatf("release-queue limit: %0d frames left egress, expected %0d",
                     arrived.size() - first_arrival, QUEUE_ENTRIES));
    end
    note($sformatf("release-queue limit: %0d frames left egress", arrived.size() - first_arrival));
    check_delivery_accounting("release-queue limit");
    check_no_leak("after the release-queue limit");
  endtask

  task automatic run_backpressure();
    flow_order_check = 1'b1;
    setup_flows(4, 3, 4);
    prime_flows();
    ready_mode = READY_RANDOM;

    // half the lanes at line rate, so that egress keeps up on average
    ready_low_permille = 300;
    ready_share_start();
    for (int lane = 4; lane < LANES; lane++) send_gap(lane, 2500);
    fill_line_rate(2500, 64, 256, KIND_DS, 0, 0, 1'b0);
    wait_lanes_idle();
    note($sformatf("%0d frames through egress, %s", delivered_frames, ready_share()));
    ready_low_permille = 500;
    ready_share_start();
    for (int lane = 0; lane < 4; lane++) send_gap(lane, 1500);
    fill_line_rate(1500, 18, 200, KIND_DS, 0, 0, 1'b0);
    wait_lanes_idle();
    note($sformatf("%0d frames through egress, %s", delivered_frames, ready_share()));

    // single-cycle drops only, and idle quarter cycles inside lane frames
    ready_mode = READY_DROPS;
    ready_low_permille = 100;
    ready_share_start();
    lane_gap_permille = 10;
    fill_line_rate(1200, 18, 100, KIND_DS, 0, 0, 1'b0);
    wait_lanes_idle();
    lane_gap_permille = 0;
    note($sformatf("%0d frames through egress with single-cycle drops, %s", delivered_frames,
                   ready_share()));
    ready_mode = READY_HIGH;
    wait_drained(100000);
    check_delivery_accounting("backpressure");
    check_no_leak("after the backpressure traffic");

    check_queue_limit();
  endtask

  // ---------------------------------------------------------------------
  // Test: flush_line_rate

  localparam int FLUSH_CONTEXT = 44;
  localparam logic [19:0] FLUSH_DSID = 20'h2d000;
  localparam int FLUSH_LANE = 3;
  localparam int FLUSH_QUARTERS = 720;

  int flush_sent [LANES];
  int flush_late [LANES];
  int flush_want [$];
  int flush_must [$];
  int flush_phase [$];

  function automatic int flush_frame(int lane, frame_kind_e kind, int sequence_number,
                                     bit change_count);
    int id;
    if (kind == KIND_NONE) begin
      id = new_frame(lane, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, PDU_MIN_BYTES);
    end else begin
      id = new_frame(lane, kind, FLUSH_DSID, 16'(sequence_number), change_count,
                     3'(sequence_number % 8), PDU_MIN_BYTES);
    end
    frames[id].expect_delivery = 1'b1;
    send_frame(id, lane);
    flush_sent[lane]++;
    flush_phase.push_back(id);
    return id;
  endfunction

  // Fill every lane back to back with 18-byte PDUs for FLUSH_QUARTERS quarter
  // cycles from start. The context's lane continues its flow in order from the
  // given number, and the other lanes send frames without a sequence number.
  function automatic void flush_fill(int start, int next_sequence, bit change_count);
    int frame_quarters;
    int id;
    for (int lane = 0; lane < LANES; lane++) begin
      frame_quarters = (lane == FLUSH_LANE) ? 30 : 24;
      while (lane_queue[lane].size() - start + frame_quarters <= FLUSH_QUARTERS) begin
        if (lane == FLUSH_LANE) begin
          id = flush_frame(lane, KIND_DS, next_sequence, change_count);
          flush_want.push_back(id);
          next_sequence++;
        end else begin
          id = flush_frame(lane, KIND_NONE, 0, 1'b0);
        end
      end
    end
  endfunction

  task automatic read_lane_counters(output int good [LANES], output int admission [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, LANE_GOOD, good[lane]);
      read_lane_counter(lane, LANE_ADMISSION, admission[lane]);
    end
  endtask

  // Judge one flush against the rules: the held frames and the frame that
  // flushed leave in order, followed by the later frames of the context, and
  // every other frame leaves or ends in its lane's counters.
  task automatic check_flush(string when, int flush_id, int good_before [LANES],
                             int admission_before [LANES], logic [31:0] counters_before,
                             logic [31:0] unmatched_before);
    int good_after [LANES];
    int admission_after [LANES];
    int delivered [LANES];
    int good;
    int admission;
    int late_total;
    int got [$];
    int want [$];
    int last_byte_edge;
    logic [31:0] counters;
    logic [31:0] unmatched;

    wait_drained(100000);
    read_lane_counters(good_after, admission_after);
    ring_read(REG_CONTEXT_BASE + 16'(4 * FLUSH_CONTEXT + 3), counters);
    ring_read(REG_UNMATCHED, unmatched);

    // every frame of the phase left egress once or ended in a counter
    foreach (delivered[lane]) delivered[lane] = 0;
    last_byte_edge = 0;
    foreach (flush_phase[index]) begin
      frame_record record;
      record = frames[flush_phase[index]];
      delivered[record.lane] += record.delivered;
      if (int'(record.end_edge) > last_byte_edge) last_byte_edge = int'(record.end_edge);
    end
    late_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      good = (good_after[lane] - good_before[lane]) & 16'hffff;
      admission = (admission_after[lane] - admission_before[lane]) & 16'hffff;
      if (good + admission != flush_sent[lane]) begin
        fail($sformatf("%s: lane %0d sent %0d frames and counted %0d good and %0d admission drops",
                       when, lane, flush_sent[lane], good, admission));
      end
      if (good < delivered[lane] || good - delivered[lane] > flush_late[lane]) begin
        fail($sformatf("%s: lane %0d counted %0d good frames, %0d left egress and %0d were sent late",
                       when, lane, good, delivered[lane], flush_late[lane]));
      end
      late_total += good - delivered[lane];
      if (admission > 0) begin
        note($sformatf("%s: lane %0d: %0d of %0d frames dropped at admission", when, lane,
                       admission, flush_sent[lane]));
      end
    end
    if (((counters[23:16] - counters_before[23:16]) & 8'hff) != late_total) begin
      fail($sformatf("%s: %0d late drops counted, %0d late frames were admitted", when,
                     (counters[23:16] - counters_before[23:16]) & 8'hff, late_total));
    end
    if (counters[31:24] != counters_before[31:24] || unmatched != unmatched_before) begin
      fail($sformatf("%s: %0d duplicate and %0d unmatched drops counted, none sent", when,
                     (counters[31:24] - counters_before[31:24]) & 8'hff, unmatched - unmatched_before));
    end

    // the frames that were stored before the flush, and the frame that flushed, must leave
    foreach (flush_must[index]) begin
      if (frames[flush_must[index]].delivered != 1) begin
        fail($sformatf("%s: frame %0d (sequence_number %0d) was admitted and did not leave egress",
                       when, flush_must[index], frames[flush_must[index]].sequence_number));
      end
    end

    // the context left in the order of the rules, less the frames dropped at admission
    foreach (flush_want[index]) begin
      if (frames[flush_want[index]].delivered == 1) want.push_back(flush_want[index]);
    end
    foreach (arrived[index]) begin
      if (frames[arrived[index]].egress_dsid() == FLUSH_DSID) got.push_back(arrived[index]);
    end
    if (got != want) begin
      fail($sformatf("%s: DSID %05h left egress as %p, expected %p", when, FLUSH_DSID, got, want));
    end

    // the lanes ran at line rate through the whole drain
    if (frames[flush_id].delivered == 1) begin
      note($sformatf("%s: the frame that flushed left egress %0d cycles after its last byte, and the lanes ran at line rate %0d cycles longer",
                     when, frames[flush_id].first_word_edge - frames[flush_id].end_edge,
                     last_byte_edge - frames[flush_id].first_word_edge));
      if (frames[flush_id].first_word_edge + 256 > last_byte_edge) begin
        fail($sformatf("%s: the line-rate phase ended before the drain had passed", when));
      end
    end
    note($sformatf("%s: %0d frames of 18-byte PDUs sent, %0d of the context left egress, %0d late drops",
                   when, flush_phase.size(), got.size(), late_total));
    check_delivery_accounting(when);
    check_no_leak(when);
    arrived.delete();
  endtask

  // Flush a context that holds single frames in every other slot of its
  // window by a frame beyond the window, then one that holds a full run by a
  // change of the sequence change count, each while every lane sends 18-byte
  // PDUs at line rate for longer than the drain.
  task automatic check_flush_line_rate();
    flow_t flow;
    int good_before [LANES];
    int admission_before [LANES];
    logic [31:0] counters_before;
    logic [31:0] unmatched_before;
    logic [31:0] status;
    logic [31:0] state;
    longint first_edge;
    int base;
    int start;
    int id;
    int flush_id;

    // the context joins the flows for the drop counts, and no lane picks it
    program_context(FLUSH_CONTEXT, FLUSH_DSID, 1);
    flow.dsid = FLUSH_DSID;
    flow.first_sequence = 0;
    flow.next_sequence = 0;
    flow.context_index = FLUSH_CONTEXT;
    foreach (flow.lanes[lane]) flow.lanes[lane] = 1'b0;
    flows.push_back(flow);
    ready_mode = READY_HIGH;
    arrived.delete();

    // first frame
    base = 2000;
    id = new_frame(0, KIND_DS, FLUSH_DSID, 16'(base), 1'b0, 3'd0, PDU_MIN_BYTES);
    frames[id].expect_delivery = 1'b1;
    send_frame(id, 0);
    wait_delivered(id, 4000);
    first_edge = core_edge;
    arrived.delete();

    note("flush beyond the window of 16 single held frames at line rate");
    flush_want.delete();
    flush_must.delete();
    flush_phase.delete();
    foreach (flush_sent[lane]) flush_sent[lane] = 0;
    foreach (flush_late[lane]) flush_late[lane] = 0;
    align_lanes();
    for (int slot = 0; slot < 16; slot++) begin
      id = new_frame(slot % LANES, KIND_DS, FLUSH_DSID, 16'(base + 2 + 2 * slot), 1'b0,
                     3'(slot % 8), PDU_MIN_BYTES);
      frames[id].expect_delivery = 1'b1;
      send_frame(id, slot % LANES);
      flush_want.push_back(id);
      flush_must.push_back(id);
    end
    wait_lanes_idle();
    wait_core(200);
    ring_read(REG_STATUS, status);
    if (status[21:16] != 16 || arrived.size() != 0) begin
      fail($sformatf("16 single frames: %0d frames in flight and %0d left egress, expected 16 held",
                     status[21:16], arrived.size()));
    end
    read_lane_counters(good_before, admission_before);
    ring_read(REG_CONTEXT_BASE + 16'(4 * FLUSH_CONTEXT + 3), counters_before);
    ring_read(REG_UNMATCHED, unmatched_before);

    // The frame beyond the window follows two frames on its lane, so that every
    // lane already runs at line rate, and a late copy of a held number follows it.
    @(posedge clk_core);
    while (!quarter_edge_now) @(posedge clk_core);
    align_lanes();
    start = lane_queue[0].size();
    repeat (2) void'(flush_frame(FLUSH_LANE, KIND_NONE, 0, 1'b0));
    flush_id = flush_frame(FLUSH_LANE, KIND_DS, base + 41, 1'b0);
    flush_want.push_back(flush_id);
    flush_must.push_back(flush_id);
    id = flush_frame(FLUSH_LANE, KIND_DS, base + 20, 1'b0);
    frames[id].deliberate_drop = 1'b1;
    frames[id].expect_delivery = 1'b0;
    flush_late[FLUSH_LANE]++;
    flush_fill(start, base + 42, 1'b0);
    note($sformatf("line rate from core edge %0d: frames %0d to %0d, frame %0d on lane %0d flushes with sequence_number %0d",
                   core_edge, flush_phase[0], flush_phase[$], flush_id, FLUSH_LANE, base + 41));
    check_flush("flush beyond the window", flush_id, good_before, admission_before,
                counters_before, unmatched_before);

    // wait for the late guard of the first frame to end, one timeout and at most a tick more
    while (core_edge < first_edge + 2 * TICK_CYCLES + 1000) @(posedge clk_core);
    ring_read(REG_CONTEXT_BASE + 16'(4 * FLUSH_CONTEXT + 2), state);
    if (state[23] || state[21:16] != 0) begin
      fail($sformatf("context word 2 reads %08h two ticks after the first frame, expected no guard and no walk",
                     state));
    end
    base = int'(state[15:0]);

    note("flush by a count change of a full window at line rate");
    flush_want.delete();
    flush_must.delete();
    flush_phase.delete();
    foreach (flush_sent[lane]) flush_sent[lane] = 0;
    foreach (flush_late[lane]) flush_late[lane] = 0;
    align_lanes();
    for (int slot = 1; slot < WINDOW_SLOTS; slot++) begin
      id = new_frame(slot % LANES, KIND_DS, FLUSH_DSID, 16'(base + slot), 1'b0, 3'(slot % 8),
                     PDU_MIN_BYTES);
      frames[id].expect_delivery = 1'b1;
      send_frame(id, slot % LANES);
      flush_want.push_back(id);
      flush_must.push_back(id);
    end
    wait_lanes_idle();
    wait_core(200);
    ring_read(REG_STATUS, status);
    if (status[21:16] != WINDOW_SLOTS - 1 || arrived.size() != 0) begin
      fail($sformatf("full window: %0d frames in flight and %0d left egress, expected %0d held",
                     status[21:16], arrived.size(), WINDOW_SLOTS - 1));
    end
    read_lane_counters(good_before, admission_before);
    ring_read(REG_CONTEXT_BASE + 16'(4 * FLUSH_CONTEXT + 3), counters_before);
    ring_read(REG_UNMATCHED, unmatched_before);

    // The frame that flushes takes the last free release-queue entry, so the
    // other lanes start eight quarter cycles after it and its header ends first.
    @(posedge clk_core);
    while (!quarter_edge_now) @(posedge clk_core);
    align_lanes();
    start = lane_queue[0].size();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != FLUSH_LANE) send_gap(lane, 8);
    end
    flush_id = flush_frame(FLUSH_LANE, KIND_DS, base + 1000, 1'b1);
    flush_want.push_back(flush_id);
    flush_must.push_back(flush_id);
    id = flush_frame(FLUSH_LANE, KIND_DS, base + 5, 1'b0);
    frames[id].deliberate_drop = 1'b1;
    frames[id].expect_delivery = 1'b0;
    flush_late[FLUSH_LANE]++;
    flush_fill(start, base + 1001, 1'b1);
    note($sformatf("line rate from core edge %0d: frames %0d to %0d, frame %0d on lane %0d flushes with count 1",
                   core_edge, flush_phase[0], flush_phase[$], flush_id, FLUSH_LANE));
    check_flush("flush by a count change", flush_id, good_before, admission_before,
                counters_before, unmatched_before);
  endtask

  // This run is kept out of the regular list because the lane FIFOs overflow
  // during the drain at the current RTL.
  task automatic run_flush_line_rate();
    flow_order_check = 1'b1;
    check_flush_line_rate();
  endtask

  // ---------------------------------------------------------------------
  // Test: jumbo

  task automatic run_jumbo();
    int ids [3][LANES];
    int admission;
    int holes;
    int skips;
    logic [31:0] counters;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;
    for (int lane = 0; lane < LANES; lane++) begin
      program_context(lane, 20'h3c000 + 20'(lane), 1);
    end
    for (int round = 0; round < 3; round++) begin
      align_lanes();
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < 4) begin
          ids[round][lane] = new_frame(lane, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 1518);
        end else begin
          ids[round][lane] = new_frame(lane, KIND_DS, 20'h3c000 + 20'(lane), 16'(round), 1'b0,
                                       3'd7, 1518);
        end
        frames[ids[round][lane]].expect_delivery = 1'b1;
        send_frame(ids[round][lane], lane);
      end
      note($sformatf("round %0d: eight 1518-byte PDUs aligned", round));
    end
    wait_lanes_idle();

    // A frame held behind a dropped one is skipped between one and two ticks
    // (the timeout of 1) after it arrived, plus a sweep, and then drains.
    wait_drained(2 * TICK_CYCLES + 6000);
    lane_counter_sum(LANE_ADMISSION, admission);
    if (admission == 0) begin
      fail("eight aligned 1518-byte PDUs caused no admission drop");
    end

    // a flow has a hole where a dropped frame follows a delivered one and precedes another
    holes = 0;
    for (int lane = 4; lane < LANES; lane++) begin
      ring_read(REG_CONTEXT_BASE + 16'(4 * lane + 3), counters);
      skips = (frames[ids[0][lane]].delivered == 1 && frames[ids[1][lane]].delivered == 0 &&
               frames[ids[2][lane]].delivered == 1) ? 1 : 0;
      holes += skips;
      if (counters[15:8] != skips) begin
        fail($sformatf("lane %0d: frames delivered %0d%0d%0d by round, %0d skips counted, expected %0d",
                       lane, frames[ids[0][lane]].delivered, frames[ids[1][lane]].delivered,
                       frames[ids[2][lane]].delivered, counters[15:8], skips));
      end
    end
    if (holes == 0) begin
      fail("no flow lost a frame between two delivered ones, so no hole was skipped");
    end
    note($sformatf("%0d admission drops, %0d holes skipped", admission, holes));
    check_delivery_accounting("jumbo");
    check_no_leak("after the jumbo drain");
  endtask

  // ---------------------------------------------------------------------
  // Test: resets

  // Send a frame that is already queued and wait for its answer.
  task automatic ring_wait_reply(output logic [63:0] reply, output bit answered,
                                 input int limit_cycles);
    longint start;
    start = ring_edge;
    answered = 1'b0;
    reply = '0;
    while (ring_edge - start < limit_cycles) begin
      @(posedge clk_ring);
      if (ring_rx.size() > 0) begin
        reply = ring_take_reply();
        answered = 1'b1;
        break;
      end
    end
  endtask

  // Read a register, retrying while the core side is still in reset.
  task automatic ring_read_ready(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, address, 32'h0, status, data);
      if (status == RING_DONE) return;
      if (status != RING_NOT_READY) begin
        fail($sformatf("read %04h after a core reset answered %b", address, status));
        return;
      end
    end
    fail($sformatf("read %04h still not ready after 40 attempts", address));
  endtask

  // Number of the n-th ring edge after the given core edge, from the periods.
  function automatic longint ring_edge_after(longint core_edge_number, int n);
    longint core_ps;
    longint next;
    core_ps = core_rise_ps + (core_edge_number - core_edge) * longint'(core_period_ns * 1000.0);
    next = ring_edge + 1;
    while (ring_rise_ps + (next - ring_edge) * longint'(ring_period_ns * 1000.0) <= core_ps) begin
      next++;
    end
    return next + n - 1;
  endfunction

  // Read ID with the last byte of the frame on the second ring edge after
  // core edge E0 + 5, the first after which the node is sure to see the core
  // reset end, or as soon as the ring is free when that edge has passed.
  task automatic access_after_core_reset(longint e0);
    longint last_byte_edge;
    logic [63:0] reply;
    bit answered;
    @(posedge clk_ring);
    last_byte_edge = ring_edge_after(e0 + 5, 2);
    if (last_byte_edge < ring_edge + 8) last_byte_edge = ring_edge + 8;
    while (ring_edge < last_byte_edge - 8) @(posedge clk_ring);
    ring_send(ring_frame(8'd0, 1'b0, REG_ID, 32'h0));
    ring_wait_reply(reply, answered, 100);
    if (e0_edge != e0) begin
      fail($sformatf("access placed for E0 at core edge %0d, but E0 came at %0d", e0, e0_edge));
    end
    if (!answered) begin
      fail($sformatf("read of ID with its last byte on ring edge %0d after the core reset was never answered",
                     last_byte_edge));
    end else if (reply[49:48] != RING_DONE || reply[31:0] != ID_VALUE) begin
      fail($sformatf("read of ID with its last byte on ring edge %0d after the core reset answered %016h",
                     last_byte_edge, reply));
    end
  endtask

  // Core reset with lane garbage; a clean unsequenced frame starts on every
  // lane at the first quarter edge that may take a byte, and a read of ID
  // follows in the first ring cycle allowed, unless the caller places its own.
  task automatic core_reset_clean_start(int cycles, int pdu_length, output int first_ids [LANES],
                                        input bit placed_access = 1'b1);
    flush_lanes();
    lane_garbage = 1'b1;
    lane_garbage_saw_reset = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_ids[lane] = new_frame(lane, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, pdu_length + lane);
      frames[first_ids[lane]].expect_delivery = 1'b1;
      send_frame(first_ids[lane], lane);
    end

    // the reset starts on the next core edge, and E0 follows it by cycles + 2
    fork
      core_reset(cycles);
      if (placed_access) begin
        @(posedge clk_core);
        access_after_core_reset(core_edge + cycles + 2);
      end
    join
    void_frames();
    for (int lane = 0; lane < LANES; lane++) begin
      frames[first_ids[lane]].voided = 1'b0;
      frames[first_ids[lane]].expect_delivery = 1'b1;
    end
  endtask

  task automatic check_clean_start(int first_ids [LANES], string when, bit read_counters = 1'b1);
    int value;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_delivered(first_ids[lane], 4000);
      if (frames[first_ids[lane]].start_edge != e0_edge + 16) begin
        fail($sformatf("%s: lane %0d frame started at E0 + %0d, expected E0 + 16", when, lane,
                       frames[first_ids[lane]].start_edge - e0_edge));
      end
      if (frames[first_ids[lane]].delivered != 1) begin
        fail($sformatf("%s: the first frame on lane %0d after the reset did not leave egress",
                       when, lane));
      end
    end
    wait_egress_idle(100, 20000);
    if (!read_counters) return;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter < 6; counter++) begin
        read_lane_counter(lane, counter, value);
        if (value != (counter == LANE_GOOD ? 1 : 0)) begin
          fail($sformatf("%s: lane %0d counter %0d reads %0d after the first frame", when, lane,
                         counter, value));
        end
      end
    end
  endtask

  // Ring reset of the given length in ring cycles, asserted between edges.
  // A frame given here starts on the third ring edge after the release, the
  // first one that the node takes.
  task automatic ring_reset_pulse(int cycles, real offset_ns, bit with_frame = 1'b0,
                                  logic [63:0] frame = '0);
    #(offset_ns);
    rst_ring_n = 1'b0;
    ring_tx.delete();
    if (with_frame) begin
      repeat (2) ring_tx.push_back('0);
      ring_send(frame);
    end
    repeat (cycles) @(posedge clk_ring);
    ring_release_request = 1'b1;
    @(posedge clk_ring);
  endtask

  task automatic run_resets();
    int first_ids [LANES];
    int id;
    logic [31:0] data;
    logic [63:0] reply;
    logic [1:0] status;
    bit answered;
    logic [31:0] read_back;
    bit answered_next;
    int first_cycle_misses;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;

    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;

    // core reset alone in mid-traffic
    ring_write(REG_CONTROL, 32'd77);
    setup_flows(4, 3, 4);
    align_lanes();
    fill_line_rate(1200, 64, 256, KIND_DS, 0, 0, 1'b0);
    wait_core(2500);
    note("core reset in mid-traffic");
    core_reset_clean_start(16, 64, first_ids);
    check_clean_start(first_ids, "core reset in mid-traffic");
    ring_check(REG_CONTROL, 32'd16, 32'hffffffff, "CONTROL after a core reset");
    ring_check(REG_CONTEXT_BASE + 16'd1, 32'd100, 32'hff, "timeout after a core reset");
    check_no_leak("after the core reset in mid-traffic");

    // a core reset during an egress frame with egress_tready low
    note("core reset inside an egress frame held by egress_tready");
    id = new_frame(0, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 512);
    send_frame(id, 0);
    while (transfer_count == 0 || !frame_open) @(posedge clk_core);
    wait_core(20);
    ready_mode = READY_LOW;
    wait_core(30);
    if (egress_tvalid !== 1'b1) fail("egress_tvalid is not high before the reset");
    core_reset_clean_start(16, 100, first_ids);
    ready_mode = READY_HIGH;
    check_clean_start(first_ids, "core reset inside an egress frame");
    check_no_leak("after the core reset inside an egress frame");

    // the ring node answers not-ready during a core reset
    note("ring access during a long core reset");
    fork
      core_reset_clean_start(400, 90, first_ids);
      begin
        wait_core(60);
        ring_access(1'b0, REG_ID, 32'h0, status, data);
        if (status != RING_NOT_READY) begin
          fail($sformatf("read during a core reset answered %b, expected not ready", status));
        end
        // the answer leaves two ring edges after byte 7 was sampled
        if (ring_reply_after_last != 4) begin
          fail($sformatf("not-ready answer left %0d ring edges after byte 7 was sampled, expected 2",
                         ring_reply_after_last - 2));
        end
      end
    join
    check_clean_start(first_ids, "long core reset", 1'b0);

    // ring reset alone in mid-traffic
    note("ring reset in mid-traffic");
    ring_write(REG_CONTROL, 32'd51);
    setup_flows(4, 3, 4);
    align_lanes();
    fill_line_rate(1500, 64, 256, KIND_DS, 0, 0, 1'b0);
    wait_core(1500);
    ring_reset_pulse(4, 13.0, 1'b1, ring_frame(8'd0, 1'b0, REG_CONTROL, 32'h0));
    ring_wait_reply(reply, answered, 200);
    if (!answered || reply[49:48] != RING_DONE || reply[31:0] != 32'd51) begin
      fail($sformatf("first access after a ring reset: answered %0d, reply %016h", answered, reply));
    end
    wait_lanes_idle();
    wait_egress_idle(2000, 100000);
    check_delivery_accounting("ring reset in mid-traffic");
    check_no_leak("after the ring reset in mid-traffic");

    // both resets together at their minimum lengths
    note("core and ring resets together");
    // the ring reset ends later, so its first access is the first allowed
    fork
      core_reset_clean_start(16, 70, first_ids, 1'b0);
      ring_reset_pulse(4, 3.0, 1'b1, ring_frame(8'd0, 1'b0, REG_CONTROL, 32'h0));
    join
    ring_wait_reply(reply, answered, 200);
    if (!answered || reply[49:48] != RING_DONE || reply[31:0] != 32'd16) begin
      fail($sformatf("first access after both resets: answered %0d, reply %016h", answered, reply));
    end
    check_clean_start(first_ids, "both resets");

    // a ring reset in each cycle of a bridge transfer
    note("ring reset across a bridge transfer");
    first_cycle_misses = 0;
    for (int offset = 0; offset < 30; offset++) begin
      for (int variant = 0; variant < 3; variant++) begin
        if (variant != 0 && offset % 3 != variant - 1) continue;
        address = (variant == 2) ? REG_CONTEXT_BASE + 16'd5 : REG_CONTROL;
        old_value = (variant == 2) ? 32'(offset + 1) : 32'h40 + 32'(offset);
        new_value = (variant == 2) ? 32'(offset + 100) : 32'h100 + 32'(offset);
        ring_write(address, old_value);

        // start the access, then cut it
        @(posedge clk_ring);
        if (variant == 1) begin
          ring_send(ring_frame(8'd0, 1'b0, REG_ID, 32'h0));
        end else begin
          ring_send(ring_frame(8'd0, 1'b1, address, new_value));
        end
        repeat (offset + 1) @(posedge clk_ring);
        answered = ring_rx.size() > 0;
        if (answered) reply = ring_take_reply();
        ring_reset_pulse(4, 3.0 + 5.0 * (offset % 7), 1'b1, ring_frame(8'd0, 1'b0, address, 32'h0));
        if (answered && (reply[49:48] != RING_DONE ||
                         (variant == 1 && reply[31:0] != ID_VALUE))) begin
          fail($sformatf("ring reset at cycle %0d: the access was answered %016h", offset, reply));
        end

        // the access queued during the reset starts on the first ring edge that may take it
        ring_wait_reply(reply, answered_next, 100);
        status = reply[49:48];
        read_back = reply[31:0];
        if (!answered_next) begin
          // count the miss, then read the register again to judge the cut access
          first_cycle_misses++;
          ring_access(1'b0, address, 32'h0, status, read_back);
        end
        if (status != RING_DONE) begin
          fail($sformatf("ring reset at cycle %0d: the access right after it answered %b", offset, status));
        end else if (variant != 1 && read_back != old_value && read_back != new_value) begin
          fail($sformatf("ring reset at cycle %0d: register %04h reads %08h, neither %08h nor %08h",
                         offset, address, read_back, old_value, new_value));
        end else if (variant != 1 && answered && read_back != new_value) begin
          fail($sformatf("ring reset at cycle %0d: write answered done but not performed", offset));
        end else if (variant == 1 && read_back != old_value) begin
          fail($sformatf("ring reset at cycle %0d: read after a cut read returned %08h", offset,
                         read_back));
        end
        ring_rx.delete();
        ring_rx_start_edge.delete();
      end
    end
    if (first_cycle_misses > 0) begin
      fail($sformatf("%0d accesses started on the third ring edge after a ring reset were not answered",
                     first_cycle_misses));
    end
    ring_write(REG_CONTROL, 32'd16);

    // A write of context word 1 waits for the timer's visit, so a ring reset
    // can cut it while the core still runs it. The read queued behind the
    // reset must get its own answer.
    note("ring reset across a context access that waits for the timer");
    for (int offset = 9; offset < 24; offset++) begin
      address = REG_CONTEXT_BASE + 16'd9;
      old_value = 32'(offset);
      new_value = 32'(offset + 100);
      ring_write(address, old_value);
      @(posedge clk_ring);
      ring_send(ring_frame(8'd0, 1'b1, address, new_value));
      repeat (offset + 1) @(posedge clk_ring);
      answered = ring_rx.size() > 0;
      if (answered) reply = ring_take_reply();
      ring_reset_pulse(4, 3.0 + 5.0 * (offset % 7), 1'b1, ring_frame(8'd0, 1'b0, REG_ID, 32'h0));
      if (answered && reply[49:48] != RING_DONE) begin
        fail($sformatf("ring reset at cycle %0d: the context write was answered %016h", offset, reply));
      end
      ring_wait_reply(reply, answered_next, 300);
      if (!answered_next) begin
        fail($sformatf("ring reset at cycle %0d of a context write: the read of ID after it was never answered",
                       offset));
      end else if (reply[49:48] != RING_DONE || reply[31:0] != ID_VALUE) begin
        fail($sformatf("ring reset at cycle %0d of a context write: the read of ID after it answered %016h",
                       offset, reply));
      end
      ring_rx.delete();
      ring_rx_start_edge.delete();
      ring_read(address, read_back);
      if (read_back[7:0] != old_value[7:0] && read_back[7:0] != new_value[7:0]) begin
        fail($sformatf("ring reset at cycle %0d: timeout reads %0d, neither %0d nor %0d", offset,
                       read_back[7:0], old_value[7:0], new_value[7:0]));
      end else if (answered && read_back[7:0] != new_value[7:0]) begin
        fail($sformatf("ring reset at cycle %0d: context write answered done but not performed", offset));
      end
    end

    // a core reset in each cycle of a bridge transfer, from before the node
    // has the whole frame to after it has answered
    note("core reset across a bridge transfer");
    for (int offset = 4; offset < 30; offset++) begin
      ring_write(REG_CONTROL, 32'h80 + 32'(offset));
      fork
        ring_exchange(ring_frame(8'd0, 1'b1, REG_CONTROL, 32'h1c0), reply, answered, 300);
        begin
          @(posedge clk_ring);
          repeat (offset) @(posedge clk_ring);
          #(7.0 * (offset % 5));
          core_reset_clean_start(16, 40 + offset, first_ids, 1'b0);
        end
      join
      access_after_core_reset(e0_edge);
      ring_read_ready(REG_CONTROL, data);
      if (!answered) begin
        fail($sformatf("core reset at ring cycle %0d: the access was never answered", offset));
      end else if (reply[49:48] == RING_NOT_READY && data != 32'd16) begin
        fail($sformatf("core reset at ring cycle %0d: write answered not ready, CONTROL reads %08h",
                       offset, data));
      end else if (reply[49:48] == RING_DONE && data != 32'd16 && data != 32'h1c0) begin
        fail($sformatf("core reset at ring cycle %0d: CONTROL reads %08h", offset, data));
      end else if (!(reply[49:48] inside {RING_DONE, RING_NOT_READY})) begin
        fail($sformatf("core reset at ring cycle %0d: answer with status %b", offset, reply[49:48]));
      end
      check_clean_start(first_ids, $sformatf("core reset at ring cycle %0d", offset), offset == 4);
    end

    // a core reset in each cycle of a frame's way from the lane into the core
    note("core reset across the lane-to-core transfer");
    for (int offset = 0; offset < 24; offset++) begin
      id = new_frame(3, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 64);
      send_frame(id, 3);
      while (frames[id].end_edge < 0) @(posedge clk_core);
      wait_core(offset);
      core_reset_clean_start(16, 40 + offset, first_ids);
      check_clean_start(first_ids, $sformatf("core reset %0d cycles after a last byte", offset),
                        offset % 8 == 0);
      check_no_leak($sformatf("core reset %0d cycles after a last byte", offset));
    end
  endtask

  // A ring reset that cuts a context rewrite, and a read right after it.
  // This run is kept out of the regular list because the bridge stops
  // answering after it at the current RTL.
  task automatic run_ring_reset_rewrite();
    int id;
    logic [15:0] address;
    logic [63:0] reply;
    bit answered;
    bit answered_next;
    logic [31:0] read_back;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;

    // A write of word 0 to a context that holds frames waits until they have
    // been released, so a ring reset can cut it for longer still.
    note("ring reset across a context rewrite that releases held frames");
    for (int offset = 10; offset < 22; offset += 2) begin
      address = REG_CONTEXT_BASE + 16'd12;
      program_context(3, 20'h2c300, 100);
      id = new_frame(0, KIND_DS, 20'h2c300, 16'(1000 * offset), 1'b0, 3'd1, 64);
      frames[id].expect_delivery = 1'b1;
      send_frame(id, 0);
      wait_delivered(id, 4000);
      for (int ahead = 2; ahead < 26; ahead++) begin
        id = new_frame(ahead % LANES, KIND_DS, 20'h2c300, 16'(1000 * offset + ahead), 1'b0, 3'd1, 64);
        frames[id].expect_delivery = 1'b1;
        send_frame(id, ahead % LANES);
      end
      wait_lanes_idle();
      wait_core(200);
      @(posedge clk_ring);
      ring_send(ring_frame(8'd0, 1'b1, address, {1'b1, 11'b0, 20'h2c301}));
      repeat (offset + 1) @(posedge clk_ring);
      answered = ring_rx.size() > 0;
      if (answered) reply = ring_take_reply();
      ring_reset_pulse(4, 3.0 + 5.0 * (offset % 7), 1'b1, ring_frame(8'd0, 1'b0, REG_ID, 32'h0));
      ring_wait_reply(reply, answered_next, 300);
      if (!answered_next) begin
        fail($sformatf("ring reset at cycle %0d of a context rewrite: the read of ID after it was never answered",
                       offset));
      end else if (reply[49:48] != RING_DONE || reply[31:0] != ID_VALUE) begin
        fail($sformatf("ring reset at cycle %0d of a context rewrite: the read of ID after it answered %016h",
                       offset, reply));
      end
      ring_rx.delete();
      ring_rx_start_edge.delete();
      wait_egress_idle(200, 20000);
      ring_read(address, read_back);
      note($sformatf("ring reset at cycle %0d of a context rewrite: answered %0d, word 0 reads %08h",
                     offset, answered, read_back));
      ring_write(address, 32'h0);
    end
    wait_drained(20000);
    check_delivery_accounting("after the context rewrites");
    check_no_leak("after the context rewrites");
  endtask

  // ---------------------------------------------------------------------
  // Ring node on the scan clock

  // Select the scan clock while every clock is low, so that no tree sees an
  // extra edge, and serve a ring access and a frame for another node.
  // clk_scan follows clk_ring here, so the ring clock first slows to the scan
  // clock's 50 ns.
  task automatic run_scan_ring();
    logic [63:0] reply;
    logic [31:0] data;
    logic [1:0] status;
    bit answered;
    longint forward_cycles;
    note("scan_mode high with scan_en low: every register on clk_scan");
    @(negedge clk_ring);
    ring_period_ns = 50.0;
    @(negedge clk_ring);
    if (clk_core) @(negedge clk_core);
    scan_clock_on = 1'b1;
    scan_mode = 1'b1;
    repeat (4) @(posedge clk_ring);

    ring_exchange(ring_frame(8'd2, 1'b1, REG_CONTROL, 32'h0000c0de), reply, answered, 100);
    forward_cycles = ring_reply_after_first - 1;
    if (!answered) begin
      fail("scan mode: a frame for another node did not come back");
    end else begin
      if (reply != ring_frame(8'd1, 1'b1, REG_CONTROL, 32'h0000c0de)) begin
        fail($sformatf("scan mode: a frame for another node came back as %016h", reply));
      end
      if (ring_reply_after_first != 3) begin
        fail($sformatf("scan mode: a frame for another node left %0d clk_scan cycles after it arrived, expected 2",
                       ring_reply_after_first - 1));
      end
    end
    ring_access(1'b0, REG_ID, 32'h0, status, data);
    if (status != RING_DONE || data != ID_VALUE) begin
      fail($sformatf("scan mode: read of ID answered %b with %08h", status, data));
    end
    note($sformatf("scan mode: ID reads %08h, forwarding takes %0d cycles", data, forward_cycles));
  endtask

  // ---------------------------------------------------------------------
  // Test: counter_limits (revision 1)

  // Context word 3 of revision 1: frames accepted (bits 7:0) wraps from 255
  // to 0, while skips (15:8), late drops (23:16) and duplicate drops (31:24)
  // stop at 255 and keep it. Three contexts each take one stopping count
  // through 254, 255 and 255 while their other counts go on counting. The
  // first then takes its other stopping counts to 255 and frames accepted
  // from 255 to 0, while all three stay at 255.
  //
  // Skips come from page pressure: with the low-water mark above the free
  // pages, a held flow is skipped at the timer's visit, so a frame held after
  // a gap gives one skip. The visit after a skip finds that the walk end has
  // moved and only clears that mark, so each skip takes two visits. Sweeps
  // visit a context every CONTEXTS slots, and a rewrite of word 1 with the
  // same timeout brings its next visit forward (see Skew timer). Late drops
  // are frames far behind the walk end, and duplicate drops are copies of a
  // held frame, sent with the mark at its reset value so that nothing is
  // skipped under them. The expected counts follow the rules above and are
  // read through the ring only at the points that matter.

  localparam int LIMIT_CONTEXTS = 3;
  localparam int LIMIT_SKIPS = 0;       // the context that stops its skips, then wraps
  localparam int LIMIT_LATE = 1;        // the context that stops its late drops
  localparam int LIMIT_DUPLICATES = 2;  // the context that stops its duplicate drops
  localparam int LIMIT_TIMEOUT = 100;   // ticks, so that no wait lapses in the run
  localparam logic [31:0] LIMIT_PRESSURE = 32'h100;  // above every free page count
  localparam int LIMIT_HELD = 14;       // held frames at most, each within 29 of W

  int          limit_index [LIMIT_CONTEXTS] = '{9, 27, 44};
  logic [19:0] limit_dsid [LIMIT_CONTEXTS] = '{20'h3c009, 20'h3c027, 20'h3c044};
  int          limit_first [LIMIT_CONTEXTS] = '{65500, 1000, 40000};
  int          limit_last [LIMIT_CONTEXTS];        // last number sent in order or held
  int          limit_late_id [LIMIT_CONTEXTS];     // frame far behind, sent again for each late drop
  int          limit_accepted [LIMIT_CONTEXTS];    // expected counts of word 3
  int          limit_skips [LIMIT_CONTEXTS];
  int          limit_late [LIMIT_CONTEXTS];
  int          limit_duplicates [LIMIT_CONTEXTS];

  // one more event of a count that stops at 255
  function automatic int limit_stop(int count);
    return (count < 255) ? count + 1 : 255;
  endfunction

  function automatic logic [31:0] limit_word(int index);
    return {8'(limit_duplicates[index]), 8'(limit_late[index]), 8'(limit_skips[index]),
            8'(limit_accepted[index])};
  endfunction

  function automatic logic [15:0] limit_address(int index, int word);
    return REG_CONTEXT_BASE + 16'(4 * limit_index[index] + word);
  endfunction

  // First frame of the fresh context: released, and word 3 reads one frame
  // accepted and no other event.
  function automatic int limit_start(int index, int lane);
    int id;
    id = new_frame(lane, KIND_DS, limit_dsid[index], 16'(limit_first[index]), 1'b0,
                   3'(index), PDU_MIN_BYTES);
    frames[id].expect_delivery = 1'b1;
    send_frame(id, lane);
    limit_last[index] = limit_first[index];
    limit_accepted[index] = 1;
    limit_skips[index] = 0;
    limit_late[index] = 0;
    limit_duplicates[index] = 0;
    limit_late_id[index] = new_frame(lane, KIND_DS, limit_dsid[index],
                                     16'(limit_first[index] - 2000), 1'b0, 3'(index),
                                     PDU_MIN_BYTES);
    frames[limit_late_id[index]].deliberate_drop = 1'b1;
    return id;
  endfunction

  // The next number in order: frames accepted, whether it is released at
  // once, joins the walk or waits for a frame on another lane.
  function automatic int limit_in_order(int index, int lane);
    int id;
    limit_last[index] = (limit_last[index] + 1) & 16'hffff;
    id = new_frame(lane, KIND_DS, limit_dsid[index], 16'(limit_last[index]), 1'b0,
                   3'(index), PDU_MIN_BYTES);
    frames[id].expect_delivery = 1'b1;
    send_frame(id, lane);
    limit_accepted[index] = (limit_accepted[index] + 1) % 256;
    return id;
  endfunction

  // A frame after a gap: held (frames accepted), and skipped once the mark
  // is above the free pages (skips). Nothing fills the gaps.
  function automatic int limit_hold(int index, int lane);
    int id;
    limit_last[index] = (limit_last[index] + 2) & 16'hffff;
    id = new_frame(lane, KIND_DS, limit_dsid[index], 16'(limit_last[index]), 1'b0,
                   3'(index), PDU_MIN_BYTES);
    frames[id].expect_delivery = 1'b1;
    send_frame(id, lane);
    limit_accepted[index] = (limit_accepted[index] + 1) % 256;
    limit_skips[index] = limit_stop(limit_skips[index]);
    return id;
  endfunction

  // A copy of a held frame: a duplicate drop. Whichever copy comes first is
  // the one held, so copies may run on any lane.
  function automatic void limit_copy(int index, int id, int lane);
    send_frame(id, lane);
    limit_duplicates[index] = limit_stop(limit_duplicates[index]);
  endfunction

  function automatic void limit_behind(int index, int lane);
    send_frame(limit_late_id[index], lane);
    limit_late[index] = limit_stop(limit_late[index]);
  endfunction

  task automatic limit_mark(bit pressure);
    ring_write(REG_CONTROL, pressure ? LIMIT_PRESSURE : 32'(CONTROL_RESET_LOW_WATER));
  endtask

  function automatic bit limit_delivered(int ids [$]);
    foreach (ids[i]) if (frames[ids[i]].delivered == 0) return 1'b0;
    return 1'b1;
  endfunction

  // With the mark above the free pages, rewrite word 1 of the chosen
  // contexts in turn until every listed frame has left egress.
  task automatic limit_visit(int ids [$], bit chosen [LIMIT_CONTEXTS], string when);
    longint start;
    int turn;
    start = core_edge;
    turn = 0;
    while (!limit_delivered(ids)) begin
      if (core_edge - start > 40000) begin
        fail($sformatf("%s: held frames were not skipped within 40000 cycles", when));
        return;
      end
      if (chosen[turn]) begin
        ring_write(limit_address(turn, 1), LIMIT_TIMEOUT);
      end else begin
        @(posedge clk_core);
      end
      turn = (turn + 1) % LIMIT_CONTEXTS;
    end
  endtask

  // Hold the given number of frames after gaps on one lane under page
  // pressure, at most LIMIT_HELD at a time, while the context's word 1 is
  // rewritten for earlier visits. Every frame is one skip.
  task automatic limit_skip_run(int index, int count, int lane, int others [$]);
    int held [$];
    int last;
    bit running;
    bit chosen [LIMIT_CONTEXTS];
    longint stalled;
    foreach (chosen[other]) chosen[other] = (other == index);
    running = 1'b1;
    last = -1;
    fork
      begin
        for (int frame = 0; frame < count && running; frame++) begin
          stalled = core_edge;
          while (held.size() >= LIMIT_HELD && running) begin
            @(posedge clk_core);
            while (held.size() > 0 && frames[held[0]].delivered > 0) void'(held.pop_front());
            if (core_edge - stalled > 40000) begin
              fail($sformatf("skip run: held frame %0d not skipped within 40000 cycles", held[0]));
              running = 1'b0;
            end
          end
          last = limit_hold(index, lane);
          held.push_back(last);
        end
        // the frames held before the run are skipped at the sweeps' visits
        others.push_back(last);
        stalled = core_edge;
        while (running && !limit_delivered(others)) begin
          @(posedge clk_core);
          if (core_edge - stalled > 40000) begin
            fail("skip run: held frames not skipped within 40000 cycles");
            running = 1'b0;
          end
        end
        running = 1'b0;
      end
      begin
        while (running) begin
          ring_write(limit_address(index, 1), LIMIT_TIMEOUT);
        end
      end
    join
  endtask

  // One event of every count in each chosen context: with the mark at its
  // reset value a frame held after a gap (frames accepted), a copy of it
  // (duplicate) and a frame far behind (late), then with the mark above the
  // free pages the skip of the held frame.
  task automatic limit_step(bit chosen [LIMIT_CONTEXTS]);
    int ids [$];
    int id;
    for (int index = 0; index < LIMIT_CONTEXTS; index++) begin
      if (!chosen[index]) continue;
      id = limit_hold(index, index);
      limit_copy(index, id, index);
      limit_behind(index, index);
      ids.push_back(id);
    end
    wait_lanes_idle();
    wait_core(100);
    limit_mark(1'b1);
    limit_visit(ids, chosen, "step");
    limit_mark(1'b0);
  endtask

  // Compare word 3, and word 2's next number and walk length, with the rules.
  task automatic limit_check(int index, string when);
    logic [31:0] data;
    logic [31:0] walk;
    logic [31:0] want;
    want = limit_word(index);
    ring_read(limit_address(index, 3), data);
    if (data != want) begin
      fail($sformatf("%s: context %0d word 3 reads %08h (accepted %0d, skips %0d, late %0d, duplicates %0d), expected %08h (accepted %0d, skips %0d, late %0d, duplicates %0d)",
                     when, limit_index[index], data, data[7:0], data[15:8], data[23:16], data[31:24],
                     want, want[7:0], want[15:8], want[23:16], want[31:24]));
    end
    ring_read(limit_address(index, 2), walk);
    if (walk[21:0] != {6'd0, 16'(limit_last[index] + 1)}) begin
      fail($sformatf("%s: context %0d word 2 reads %08h, expected next number %0d and no walk",
                     when, limit_index[index], walk, 16'(limit_last[index] + 1)));
    end
    if (data == want) begin
      note($sformatf("%s: context %0d word 3 reads %08h (accepted %0d, skips %0d, late %0d, duplicates %0d)",
                     when, limit_index[index], data, data[7:0], data[15:8], data[23:16], data[31:24]));
    end
  endtask

  task automatic run_counter_limits();
    int ids [$];
    int id;
    int lane;
    int count;
    bit every [LIMIT_CONTEXTS];
    bit first_only [LIMIT_CONTEXTS];
    string when;
    logic [31:0] data;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;
    foreach (every[index]) begin
      every[index] = 1'b1;
      first_only[index] = (index == LIMIT_SKIPS);
    end

    ring_check(REG_ID, ID_VALUE, 32'hffffffff, "identification");
    for (int index = 0; index < LIMIT_CONTEXTS; index++) begin
      program_context(limit_index[index], limit_dsid[index], LIMIT_TIMEOUT);
      ids.push_back(limit_start(index, index));
    end
    wait_lanes_idle();
    foreach (ids[index]) wait_delivered(ids[index], 4000);
    ids.delete();

    // Mark at its reset value: duplicate drops in bulk for the contexts that
    // stop them (to 253) and that later wrap (to 251), with copies on every lane.
    align_lanes();
    foreach (first_only[index]) begin
      if (index == LIMIT_LATE) continue;
      id = limit_hold(index, index);
      ids.push_back(id);
      count = ((index == LIMIT_DUPLICATES) ? 253 : 251) - limit_duplicates[index];
      for (int copy = 0; copy < count; copy++) begin
        limit_copy(index, id, (index + 1 + copy) % LANES);
      end
    end
    wait_lanes_idle();
    wait_core(200);
    note($sformatf("duplicates in bulk: %0d and %0d", limit_duplicates[LIMIT_SKIPS],
                   limit_duplicates[LIMIT_DUPLICATES]));

    // Mark above the free pages: skips in bulk to 253 on lane 0, while late
    // drops go to 253 (context LIMIT_LATE) and 251 (LIMIT_SKIPS) on the other lanes.
    limit_mark(1'b1);
    lane = 1;
    while (limit_late[LIMIT_LATE] < 253 || limit_late[LIMIT_SKIPS] < 251) begin
      for (int index = LIMIT_SKIPS; index <= LIMIT_LATE; index++) begin
        if (limit_late[index] < ((index == LIMIT_LATE) ? 253 : 251)) begin
          limit_behind(index, lane);
          lane = (lane == LANES - 1) ? 1 : lane + 1;
        end
      end
    end
    limit_skip_run(LIMIT_SKIPS, 253 - limit_skips[LIMIT_SKIPS], 0, ids);
    ids.delete();
    wait_lanes_idle();
    wait_core(200);
    limit_mark(1'b0);

    // every count of every context once more, three times
    for (int step = 0; step < 3; step++) begin
      limit_step(every);
      when = $sformatf("step %0d", step + 1);
      limit_check(LIMIT_SKIPS, when);
      limit_check(LIMIT_LATE, when);
      limit_check(LIMIT_DUPLICATES, when);
    end

    // frames accepted of the first context to 254 with frames in order on
    // every lane, then two more steps: 255 with every count at 255, and 0
    align_lanes();
    count = (254 - limit_accepted[LIMIT_SKIPS] + 256) % 256;
    for (int frame = 0; frame < count; frame++) begin
      id = limit_in_order(LIMIT_SKIPS, frame % LANES);
    end
    wait_lanes_idle();
    wait_delivered(id, 20000);
    for (int step = 3; step < 5; step++) begin
      limit_step(first_only);
      limit_check(LIMIT_SKIPS, $sformatf("step %0d", step + 1));
    end

    ring_check(REG_ID, ID_VALUE, 32'hffffffff, "identification");
    wait_egress_idle(200, 20000);
    check_no_leak("after the counter limits");
  endtask

  // ---------------------------------------------------------------------
  // Run control

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 11.659;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 40.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    error_limit = 20;
    core_edge = 0;
    e0_edge = 0;
    reset_low_edge = -1;
    last_transfer_edge = 0;
    watchdog_cycles = 400000;

    // quiet pins
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_countdown = 16;
    lane_data = '0;
    lane_valid = '0;
    lane_start = '0;
    lane_end = '0;
    lane_error = '0;
    egress_tready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_presented[lane] = idle_slot();
      lane_last_unsequenced[lane] = -1;
    end
    ready_mode = READY_HIGH;
    settings_ready = 1'b1;

    note($sformatf("core period %0.3f ns, ring period %0.3f ns, seed %0d", core_period_ns,
                   ring_period_ns, seed));

    // both resets at their minimum length, together
    #(1.0);
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    wait (core_reset_countdown == 0);
    while (!reset_sampled_high) @(posedge clk_core);
    wait_core(20);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "jumbo": run_jumbo();
      "resets": run_resets();
      "ring_reset_rewrite": run_ring_reset_rewrite();
      "flush_line_rate": run_flush_line_rate();
      "ordering": run_case_file({CASES, "/ordering.txt"});
      "registers": run_case_file({CASES, "/registers.txt"});
      "scan_ring": run_scan_ring();
      "timeouts": run_case_file({CASES, "/timeouts.txt"});
      "counter_limits": run_counter_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (settings_ready);
    wait (core_edge > watchdog_cycles);
    fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
