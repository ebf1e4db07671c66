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

  // Skew timer count as the specification gives it, followed from the core
  // reset. The core reset register holds at each edge the sample of
  // rst_core_n taken at the edge before. tick_long is CONTROL bit 30 as the
  // bench last wrote it, and the cases write it far from a tick.
  localparam int TICK_COUNT_WRAP = 16384;
  int     tick_count = 0;
  bit     tick_long = 1'b0;
  longint tick_edges [$];

  function automatic void tick_follow();
    if (!reset_sampled_high) begin
      tick_count = 0;
      tick_long = 1'b0;
      tick_edges.delete();
    end else if (tick_count == TICK_CYCLES - 1) begin
      tick_edges.push_back(core_edge);
      tick_count = tick_long ? TICK_LONG_START : 0;
    end else begin
      tick_count = (tick_count + 1) % TICK_COUNT_WRAP;
    end
  endfunction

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
    tick_follow();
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

    // follow the tick length
    if (answered && frame[63:56] == 8'd0 && frame[55] && frame[47:32] == REG_CONTROL &&
        reply[49:48] == RING_DONE) begin
      tick_long = frame[30];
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
    if (data[8:0] != IDLE_FREE_PAGES || data[23:16] != 0) begin
      fail($sformatf("%s: STATUS shows %0d free pages and %0d release-queue entries in use, expected %0d and 0",
                     when, data[8:0], data[23:16], IDLE_FREE_PAGES));
    end else begin
      note($sformatf("%s: %0d free pages, no release-queue entry in use", when, data[8:0]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Directed cases from the reference model

  // Case files of revision 3's copy, written by its own model; the bench runs
  // from the project's root
  localparam string CASES = "build/eco/rev3/tests/cases";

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

  // Enter a core reset while the lanes, the resequencer, egress and the ring
  // are busy, and void every frame sent before it. The read of ID that the
  // reset meets on its way through the bridge may be answered either done or
  // not ready, but it must be answered.
  //
  // Every stored frame that has ended since the case's last check must still
  // hold its pages. The open frames of the busy lanes and the frames released
  // behind the stalled egress take release-queue entries, and the rest of
  // those stored frames are held in windows, which take none.
  int case_check_mark = 0;

  task automatic reset_in_traffic(int cycles, string case_name);
    logic [31:0] status_word;
    logic [31:0] data;
    logic [63:0] reply;
    bit answered;
    int busy_lanes;
    int waiting;
    int waiting_pages;
    int released;

    // let the lanes run into their frames
    wait_core(cycles);

    // check that the reset meets traffic
    ring_read(REG_STATUS, status_word);
    busy_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > 0) busy_lanes++;
    end
    if (busy_lanes < 2) begin
      fail($sformatf("%s: %0d lanes still carry a frame at the reset, expected 2 or more", case_name,
                     busy_lanes));
    end
    if (egress_tvalid !== 1'b1) begin
      fail($sformatf("%s: egress offers no frame at the reset", case_name));
    end

    // count the stored frames that wait behind egress or in windows
    waiting = 0;
    waiting_pages = 0;
    for (int index = case_check_mark; index < frames.size(); index++) begin
      if (frames[index].stored() && frames[index].end_edge >= 0 && frames[index].delivered == 0) begin
        waiting++;
        waiting_pages += pages_for(frames[index].pdu_length);
      end
    end
    released = int'(status_word[23:16]) - busy_lanes;
    if (int'(status_word[8:0]) > IDLE_FREE_PAGES - waiting_pages) begin
      fail($sformatf("%s: %0d free pages at the reset, but %0d stored frames that have not left egress hold %0d pages",
                     case_name, status_word[8:0], waiting, waiting_pages));
    end
    if (released < 1 || released >= waiting) begin
      fail($sformatf("%s: %0d release-queue entries in use with %0d lanes busy and %0d stored frames waiting, expected some of them released and some held",
                     case_name, status_word[23:16], busy_lanes, waiting));
    end
    note($sformatf("%s: core reset with %0d lanes busy, %0d release-queue entries in use, %0d frames released and %0d held, %0d free pages and a ring read open",
                   case_name, busy_lanes, status_word[23:16], released, waiting - released,
                   status_word[8:0]));

    // reset across a ring read
    fork
      ring_exchange(ring_frame(8'd0, 1'b0, REG_ID, 32'h0), reply, answered, 400);
      begin
        repeat (10) @(posedge clk_ring);
        flush_lanes();
        core_reset(16);
      end
    join
    if (!answered) begin
      fail($sformatf("%s: the read of ID open at the reset was never answered", case_name));
    end else if (reply[49:48] == RING_DONE && reply[31:0] != ID_VALUE) begin
      fail($sformatf("%s: the read of ID open at the reset answered %016h", case_name, reply));
    end else if (!(reply[49:48] inside {RING_DONE, RING_NOT_READY})) begin
      fail($sformatf("%s: the read of ID open at the reset answered status %b", case_name,
                     reply[49:48]));
    end
    void_frames();
    expected.delete();
    case_frame.delete();

    // read ID once the ring node sees the core again
    ring_read_ready(REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("%s: ID reads %08h after the reset, expected %08h", case_name, data, ID_VALUE));
    end
    while (core_edge < e0_edge + 16) @(posedge clk_core);
    note($sformatf("%s: the open read was answered %b, ID reads %08h after the reset", case_name,
                   reply[49:48], data));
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
          case_check_mark = frames.size();
          cases++;
          note($sformatf("case %s", case_name));
        end
        "reset": begin
          flush_lanes();
          core_reset(16);
          case_frame.delete();
        end
        "reset_in_traffic": begin
          count = $sscanf(line, "%s %d", keyword, value);
          reset_in_traffic(value, case_name);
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
          wait_core_ring_held(value * (tick_long ? TICK_LONG_CYCLES : TICK_CYCLES));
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
          case_check_mark = frames.size();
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

  // Poll the status register until every frame has been freed. Held frames
  // take no release-queue entry, so only the free pages show them.
  task automatic wait_drained(longint limit_cycles);
    logic [31:0] data;
    longint start;
    start = core_edge;
    wait_lanes_idle();
    forever begin
      wait_egress_idle(200, limit_cycles);
      ring_read(REG_STATUS, data);
      if (data[23:16] == 0 && data[8:0] == IDLE_FREE_PAGES) break;
      if (core_edge - start > limit_cycles) begin
        fail($sformatf("%0d release-queue entries in use and %0d free pages after %0d cycles",
                       data[23:16], data[8:0], limit_cycles));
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
    if (status[23:16] != QUEUE_ENTRIES ||
        status[8:0] != IDLE_FREE_PAGES - QUEUE_ENTRIES * pages_for(PDU_BYTES)) begin
      fail($sformatf("release-queue limit: STATUS shows %0d free pages and %0d release-queue entries in use, expected %0d and %0d",
                     status[8:0], status[23:16],
                     IDLE_FREE_PAGES - QUEUE_ENTRIES * pages_for(PDU_BYTES), QUEUE_ENTRIES));
    end
    note($sformatf("release-queue limit: %0d admission drops, %0d free pages, %0d release-queue entries in use",
                   (admission_after - admission_before) & 16'hffff, status[8:0], status[23:16]));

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

  // Frames held in windows take their pages and no release-queue entry. With
  // nothing else stored, STATUS shows no entry in use and the held pages
  // taken, and none of the frames has left egress.
  task automatic check_held(string when, int held, int held_pages);
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    if (status[23:16] != 0 || status[8:0] != IDLE_FREE_PAGES - held_pages || arrived.size() != 0) begin
      fail($sformatf("%s: %0d release-queue entries in use, %0d free pages and %0d frames at egress, expected %0d held frames to take no entry and %0d pages",
                     when, status[23:16], status[8:0], arrived.size(), held, held_pages));
    end else begin
      note($sformatf("%s: %0d free pages and no release-queue entry in use with %0d frames held",
                     when, status[8:0], held));
    end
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
    check_held("16 single frames", 16, 16 * pages_for(PDU_MIN_BYTES));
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
    check_held("full window", WINDOW_SLOTS - 1, (WINDOW_SLOTS - 1) * pages_for(PDU_MIN_BYTES));
    read_lane_counters(good_before, admission_before);
    ring_read(REG_CONTEXT_BASE + 16'(4 * FLUSH_CONTEXT + 3), counters_before);
    ring_read(REG_UNMATCHED, unmatched_before);

    // start the other lanes eight quarter cycles after the frame that flushes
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

  // Held link writes in lane 0's turns
  // Eight frames start together, one on each lane, and the seven short ones
  // close while word 7 of lane 0's head page waits. Their held head-page link
  // writes fall in the half cycles in which lane 0 is next in turn. A writer
  // that moves its pointer past the refused lane leaves that word waiting 27
  // half cycles, and the first byte of word 11 overwrites its word FIFO entry
  // after 26. scripts/held_link_turns.py models the turns of these frames.
  localparam frame_kind_e TURNS_KIND [LANES] = '{KIND_SHORT, KIND_NONE, KIND_NONE, KIND_SHORT,
                                                 KIND_SHORT, KIND_NONE, KIND_SHORT, KIND_SHORT};
  localparam int TURNS_PDU [LANES] = '{212, 49, 35, 38, 39, 41, 42, 38};
  localparam int TURNS_LEAD [LANES] = '{0, 0, 4, 0, 5, 4, 0, 0};

  task automatic check_held_link_turns();
    int ids [LANES];
    note("held head-page link writes in the turns of lane 0's word 7");

    // start one frame on each lane
    align_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      ids[lane] = new_frame(lane, TURNS_KIND[lane], 20'h2e000 + 20'(lane), 16'h0, 1'b0,
                            3'(7 - lane), TURNS_PDU[lane]);
      frames[ids[lane]].expect_delivery = 1'b1;
      send_gap(lane, TURNS_LEAD[lane]);
      send_frame(ids[lane], lane);
    end
    wait_drained(20000);

    // check that each frame left egress once
    foreach (ids[lane]) begin
      if (frames[ids[lane]].delivered != 1) begin
        fail($sformatf("held link turns: frame %0d on lane %0d left egress %0d times", ids[lane],
                       lane, frames[ids[lane]].delivered));
      end
    end
    check_delivery_accounting("held link turns");
  endtask

  task automatic run_flush_line_rate();
    flow_order_check = 1'b1;
    check_flush_line_rate();
    check_held_link_turns();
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
  // Hold under pressure (revision 2)

  // A sweep visits each of the 50 contexts in a slot of four cycles.
  localparam int SWEEP_CYCLES = 200;

  // Bits 31 and 30 of CONTROL read back as written, bits 29:9 read 0, and a
  // core reset clears both with the mark, while a ring reset alone leaves
  // them.
  task automatic run_control_register();
    logic [31:0] data;
    logic [63:0] reply;
    bit answered;
    note("CONTROL: read-back of bits 31 and 30 and their resets");
    ring_write(REG_CONTROL, 32'hfffffeab);
    ring_check(REG_CONTROL, CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0ab, 32'hffffffff,
               "CONTROL after writing fffffeab");
    ring_write(REG_CONTROL, 32'h7ffffe55);
    ring_check(REG_CONTROL, CONTROL_EURO_TICK | 32'h055, 32'hffffffff, "CONTROL after writing 7ffffe55");
    ring_write(REG_CONTROL, 32'hbffffe3c);
    ring_check(REG_CONTROL, CONTROL_HOLD | 32'h03c, 32'hffffffff, "CONTROL after writing bffffe3c");

    ring_write(REG_CONTROL, CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0cd);
    ring_reset_pulse(4, 13.0, 1'b1, ring_frame(8'd0, 1'b0, REG_CONTROL, 32'h0));
    ring_wait_reply(reply, answered, 200);
    if (!answered || reply[49:48] != RING_DONE ||
        reply[31:0] != (CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0cd)) begin
      fail($sformatf("CONTROL after a ring reset: answered %0d, reply %016h, expected data %08h",
                     answered, reply, CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0cd));
    end

    core_reset(16);
    ring_read_ready(REG_CONTROL, data);
    if (data != 32'(CONTROL_RESET_LOW_WATER)) begin
      fail($sformatf("CONTROL after a core reset reads %08h, expected %08h", data,
                     32'(CONTROL_RESET_LOW_WATER)));
    end else begin
      note($sformatf("CONTROL reads %08h after a core reset", data));
    end
  endtask

  // Two flows with a timeout of two ticks. With bit 31 clear, a held flow is
  // skipped once a frame of the other flow takes the free pages below the
  // mark. With bit 31 set, neither is skipped below the mark, and clearing
  // the bit skips both at once.
  localparam int PRESSURE_TIMEOUT = 2;
  localparam int PRESSURE_MARK = 240;
  // the visit, the seek and run, and the way through egress
  localparam int PRESSURE_SOON = 2 * SWEEP_CYCLES + 200;
  localparam int PRESSURE_HOLD_CYCLES = 2000;

  int          pressure_index [2] = '{20, 21};
  logic [19:0] pressure_dsid [2] = '{20'h3d020, 20'h3d021};
  int          pressure_length [2] = '{64, 512};

  function automatic int pressure_frame(int flow, int sequence_number, int length);
    int id;
    id = new_frame(flow, KIND_DS, pressure_dsid[flow], 16'(sequence_number), 1'b0, 3'(flow), length);
    frames[id].expect_delivery = 1'b1;
    send_frame(id, flow);
    return id;
  endfunction

  task automatic pressure_wait(int ids [2], longint since, string reference, string when);
    longint start;
    longint offset;
    string side;
    start = core_edge;
    while ((frames[ids[0]].delivered == 0 || frames[ids[1]].delivered == 0) &&
           core_edge - start < 4 * PRESSURE_SOON) begin
      @(posedge clk_core);
    end
    foreach (ids[flow]) begin
      if (frames[ids[flow]].delivered == 0) begin
        fail($sformatf("%s: the held frame of context %0d was not skipped", when, pressure_index[flow]));
      end else begin
        offset = frames[ids[flow]].first_word_edge - since;
        if (offset > PRESSURE_SOON) begin
          fail($sformatf("%s: the held frame of context %0d left egress %0d cycles after %s, more than %0d",
                         when, pressure_index[flow], offset, reference, PRESSURE_SOON));
        end else begin
          side = "after";
          if (offset < 0) side = "before";
          note($sformatf("%s: the held frame of context %0d left egress %0d cycles %s %s", when,
                         pressure_index[flow], (offset < 0) ? -offset : offset, side, reference));
        end
      end
    end
  endtask

  task automatic run_pressure_mark();
    int ids [2];
    int held_pages;
    logic [31:0] data;
    longint cleared;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;

    note("hold under pressure clear: skips below the low-water mark");
    foreach (ids[flow]) program_context(pressure_index[flow], pressure_dsid[flow], PRESSURE_TIMEOUT);
    ring_write(REG_CONTROL, 32'(PRESSURE_MARK));
    foreach (ids[flow]) ids[flow] = pressure_frame(flow, 100, PDU_MIN_BYTES);
    foreach (ids[flow]) wait_delivered(ids[flow], 4000);

    // hold two pages, which leaves 246 free pages, not below the mark
    ids[0] = pressure_frame(0, 102, pressure_length[0]);
    wait_lanes_idle();
    wait_core(3 * SWEEP_CYCLES);
    if (frames[ids[0]].delivered != 0) begin
      fail("a held frame was skipped with the free pages at or above the mark");
    end

    // hold 16 pages more, which leaves 230
    ids[1] = pressure_frame(1, 102, pressure_length[1]);
    wait_lanes_idle();
    pressure_wait(ids, frames[ids[1]].end_edge, "the end of the frame that took them below",
                  "below the mark with bit 31 clear");

    note("hold under pressure set: no skip below the mark until the bit is cleared");
    ring_write(REG_CONTROL, CONTROL_HOLD | 32'(PRESSURE_MARK));
    foreach (ids[flow]) ids[flow] = pressure_frame(flow, 104, pressure_length[flow]);
    wait_lanes_idle();
    wait_core(PRESSURE_HOLD_CYCLES);
    ring_read(REG_STATUS, data);
    foreach (ids[flow]) begin
      if (frames[ids[flow]].delivered != 0) begin
        fail($sformatf("context %0d was skipped below the mark with hold under pressure set, %0d cycles after its frame ended",
                       pressure_index[flow], frames[ids[flow]].first_word_edge - frames[ids[flow]].end_edge));
      end
    end
    held_pages = pages_for(pressure_length[0]) + pages_for(pressure_length[1]);
    if (data[23:16] != 0 || data[8:0] != IDLE_FREE_PAGES - held_pages) begin
      fail($sformatf("two held frames: STATUS shows %0d free pages and %0d release-queue entries in use, expected %0d and 0",
                     data[8:0], data[23:16], IDLE_FREE_PAGES - held_pages));
    end
    note($sformatf("%0d free pages, %0d release-queue entries in use, %0d cycles after the last frame",
                   data[8:0], data[23:16], PRESSURE_HOLD_CYCLES));
    ring_write(REG_CONTROL, 32'(PRESSURE_MARK));
    cleared = core_edge;
    pressure_wait(ids, cleared, "the write that cleared it", "bit 31 cleared below the mark");

    // one skip in each phase
    ring_write(REG_CONTROL, 32'(CONTROL_RESET_LOW_WATER));
    wait_egress_idle(200, 20000);
    foreach (ids[flow]) begin
      ring_check(REG_CONTEXT_BASE + 16'(4 * pressure_index[flow] + 3), 32'h00000203, 32'hffffffff,
                 $sformatf("word 3 of context %0d", pressure_index[flow]));
      ring_check(REG_CONTEXT_BASE + 16'(4 * pressure_index[flow] + 2), 32'd105, 32'h003fffff,
                 $sformatf("word 2 of context %0d", pressure_index[flow]));
    end
    check_no_leak("after the skips below the mark");
  endtask

  // One flow on each lane, programmed with a timeout of one tick on lanes 0
  // to 3 and of two ticks on lanes 4 to 7, holds four frames behind a gap
  // with bit 31 set and the mark above every free page count. The 32 held
  // frames take all 248 free pages and no release-queue entry, so the
  // missing frame that follows on each lane is dropped at admission. Each
  // flow is then skipped by its own timeout, between the timeout less one
  // sweep and one tick and one sweep more after its first held frame ended,
  // plus its way through egress behind the other held frames.
  localparam int FILL_CONTEXT = 30;
  localparam logic [19:0] FILL_DSID = 20'h3d100;
  localparam int FILL_HELD = 4;
  localparam int FILL_FIRST = 500;

  int fill_length [FILL_HELD] = '{256, 256, 256, 224};

  function automatic int fill_timeout(int lane);
    return (lane < LANES / 2) ? 1 : 2;
  endfunction

  task automatic run_hold_fill();
    int first [LANES];
    int held [LANES][FILL_HELD];
    int missing [LANES];
    int good_before [LANES];
    int admission_before [LANES];
    int good_after [LANES];
    int admission_after [LANES];
    int held_pages;
    int margin;
    int wait_limit;
    longint waited;
    longint start;
    bit done;
    string early;
    string late;
    string counts;
    logic [31:0] data;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;

    note("hold under pressure set: held flows fill the buffer and wait for their timeouts");
    ring_write(REG_CONTROL, CONTROL_HOLD | 32'h100);
    for (int lane = 0; lane < LANES; lane++) begin
      program_context(FILL_CONTEXT + lane, FILL_DSID + 20'(lane), fill_timeout(lane));
      first[lane] = new_frame(lane, KIND_DS, FILL_DSID + 20'(lane), 16'(FILL_FIRST), 1'b0,
                              3'(lane), PDU_MIN_BYTES);
      frames[first[lane]].expect_delivery = 1'b1;
      send_frame(first[lane], lane);
    end
    for (int lane = 0; lane < LANES; lane++) wait_delivered(first[lane], 4000);
    wait_egress_idle(100, 20000);
    read_lane_counters(good_before, admission_before);

    // held frames from FILL_FIRST + 2, then the missing FILL_FIRST + 1
    held_pages = 0;
    margin = 24;
    align_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < FILL_HELD; frame++) begin
        held[lane][frame] = new_frame(lane, KIND_DS, FILL_DSID + 20'(lane),
                                      16'(FILL_FIRST + 2 + frame), 1'b0, 3'(lane),
                                      fill_length[frame]);
        frames[held[lane][frame]].expect_delivery = 1'b1;
        send_frame(held[lane][frame], lane);
        held_pages += pages_for(fill_length[frame]);
        margin += (fill_length[frame] + 3) / 4;
      end
      missing[lane] = new_frame(lane, KIND_DS, FILL_DSID + 20'(lane), 16'(FILL_FIRST + 1), 1'b0,
                                3'(lane), PDU_MIN_BYTES);
      frames[missing[lane]].deliberate_drop = 1'b1;
      send_frame(missing[lane], lane);
    end
    wait_lanes_idle();
    wait_core(100);
    ring_read(REG_STATUS, data);
    early = "";
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < FILL_HELD; frame++) begin
        if (frames[held[lane][frame]].delivered != 0) early = {early, $sformatf(" %0d", held[lane][frame])};
      end
    end
    if (data[23:16] != 0 || data[8:0] != IDLE_FREE_PAGES - held_pages || early != "") begin
      fail($sformatf("held flows: STATUS shows %0d free pages and %0d release-queue entries in use, expected %0d and 0 with all %0d frames held; left egress:%s",
                     data[8:0], data[23:16], IDLE_FREE_PAGES - held_pages, LANES * FILL_HELD, early));
    end else begin
      note($sformatf("held flows: %0d free pages and no release-queue entry in use with %0d frames held",
                     data[8:0], LANES * FILL_HELD));
    end

    // every flow leaves by its own timeout
    start = core_edge;
    wait_limit = 3 * TICK_CYCLES + SWEEP_CYCLES + margin;
    done = 1'b0;
    while (!done && core_edge - start < wait_limit) begin
      @(posedge clk_core);
      done = 1'b1;
      foreach (held[lane]) if (frames[held[lane][FILL_HELD - 1]].delivered == 0) done = 1'b0;
    end
    early = "";
    late = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (frames[held[lane][0]].delivered == 0) begin
        late = {late, $sformatf(" %0d (still held)", lane)};
        continue;
      end
      waited = frames[held[lane][0]].first_word_edge - frames[held[lane][0]].end_edge;
      if (waited < fill_timeout(lane) * TICK_CYCLES - SWEEP_CYCLES) begin
        early = {early, $sformatf(" %0d (%0d cycles)", lane, waited)};
      end else if (waited > (fill_timeout(lane) + 1) * TICK_CYCLES + SWEEP_CYCLES + margin) begin
        late = {late, $sformatf(" %0d (%0d cycles)", lane, waited)};
      end else begin
        note($sformatf("lane %0d: timeout of %0d ticks, first held frame left egress %0d cycles after it ended",
                       lane, fill_timeout(lane), waited));
      end
    end
    if (early != "") begin
      fail($sformatf("held flows skipped before their timeouts, on lanes%s", early));
    end
    if (late != "") begin
      fail($sformatf("held flows not skipped within their timeouts, a tick, a sweep and %0d cycles of egress, on lanes%s",
                     margin, late));
    end

    // the missing frames were dropped at admission, and each flow skipped once
    wait_egress_idle(200, 20000);
    read_lane_counters(good_after, admission_after);
    counts = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (((good_after[lane] - good_before[lane]) & 16'hffff) != FILL_HELD ||
          ((admission_after[lane] - admission_before[lane]) & 16'hffff) != 1) begin
        counts = {counts, $sformatf(" lane %0d: %0d good, %0d admission drops;", lane,
                                    (good_after[lane] - good_before[lane]) & 16'hffff,
                                    (admission_after[lane] - admission_before[lane]) & 16'hffff)};
      end
    end
    if (counts != "") begin
      fail($sformatf("held flows: expected %0d good frames and one admission drop on each lane, counted%s",
                     FILL_HELD, counts));
    end
    counts = "";
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(REG_CONTEXT_BASE + 16'(4 * (FILL_CONTEXT + lane) + 3), data);
      if (data != 32'(FILL_HELD + 1) + 32'h100) begin
        counts = {counts, $sformatf(" %0d: %08h", FILL_CONTEXT + lane, data)};
      end
    end
    if (counts != "") begin
      fail($sformatf("held flows: word 3 should read %08h (one skip and %0d frames accepted), contexts%s",
                     32'(FILL_HELD + 1) + 32'h100, FILL_HELD + 1, counts));
    end
    ring_write(REG_CONTROL, 32'(CONTROL_RESET_LOW_WATER));
    check_no_leak("after the held flows");
  endtask

  // ---------------------------------------------------------------------
  // EuroDOCSIS tick (revision 3)

  // Two flows on contexts 2 and 3 with a timeout of one tick. A held frame is
  // skipped by the aging sweep of the second tick after its hold began, so
  // its first word at egress dates that tick within one sweep and the way
  // through egress. Every hold begins at least a sweep from a tick, so the
  // first tick after it is certain.
  localparam int EURO_CONTEXT = 2;
  localparam logic [19:0] EURO_DSID = 20'h3d200;
  localparam int EURO_FIRST = 600;
  localparam int EURO_LATENCY = 200;
  // counts at which the bit is set mid-tick, a hold begins early in a long
  // tick, and the bit is cleared with the count above 8,576
  localparam int EURO_SET_COUNT = 4000;
  localparam int EURO_HOLD_COUNT = TICK_LONG_START + 1000;
  localparam int EURO_CLEAR_COUNT = TICK_LONG_START + 700;

  int euro_next [2];

  function automatic int euro_send(int flow, int ahead);
    int id;
    id = new_frame(flow, KIND_DS, EURO_DSID + 20'(flow), 16'(euro_next[flow] + ahead), 1'b0,
                   3'(flow), PDU_MIN_BYTES);
    frames[id].expect_delivery = 1'b1;
    send_frame(id, flow);
    return id;
  endfunction

  // Hold the flow's next frame but one; the skip passes the missing number.
  function automatic int euro_hold(int flow);
    int id;
    id = euro_send(flow, 1);
    euro_next[flow] += 2;
    return id;
  endfunction

  task automatic wait_tick_count(int count);
    while (tick_count != count) @(posedge clk_core);
  endtask

  // The n-th tick edge after the given edge, or -1 before it comes
  function automatic longint tick_after(longint since, int n);
    foreach (tick_edges[index]) begin
      if (tick_edges[index] > since) begin
        if (index + n - 1 < tick_edges.size()) return tick_edges[index + n - 1];
        return -1;
      end
    end
    return -1;
  endfunction

  // Wait for the skip of a held frame and date it from the second tick after
  // the hold.
  task automatic euro_skip(int id, string when);
    longint hold;
    longint first;
    longint lapse;
    longint offset;
    hold = frames[id].end_edge;
    lapse = -1;
    while (lapse < 0 || (frames[id].delivered == 0 &&
                         core_edge <= lapse + SWEEP_CYCLES + EURO_LATENCY)) begin
      @(posedge clk_core);
      lapse = tick_after(hold, 2);
    end
    first = tick_after(hold, 1);
    if (frames[id].delivered == 0) begin
      fail($sformatf("%s: the held frame of context %0d was not skipped within %0d cycles of the tick at edge %0d",
                     when, EURO_CONTEXT + frames[id].lane, SWEEP_CYCLES + EURO_LATENCY, lapse));
      return;
    end
    offset = frames[id].first_word_edge - lapse;
    if (offset < 0) begin
      fail($sformatf("%s: the held frame of context %0d left egress %0d cycles before the tick at edge %0d, which ends a tick of %0d cycles",
                     when, EURO_CONTEXT + frames[id].lane, -offset, lapse, lapse - first));
    end else begin
      note($sformatf("%s: hold %0d cycles before a tick, skip left egress %0d cycles after the next, which ends a tick of %0d cycles",
                     when, first - hold, offset, lapse - first));
    end
  endtask

  // Bit 30 set mid-tick ends the present tick after 8,577 cycles and gives
  // 11,123 from then on. Cleared with the count above 8,576, it lets the
  // present tick run to 11,123 cycles, and the next one has 8,577.
  task automatic run_euro_tick();
    int ids [2];
    logic [31:0] data;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;

    // start the count at a core reset
    note("EuroDOCSIS tick: skips of a one-tick timeout dated from the ticks");
    core_reset(16);
    ring_read_ready(REG_ID, data);
    foreach (ids[flow]) begin
      program_context(EURO_CONTEXT + flow, EURO_DSID + 20'(flow), 1);
      euro_next[flow] = EURO_FIRST;
      ids[flow] = euro_send(flow, 0);
      euro_next[flow]++;
    end
    foreach (ids[flow]) wait_delivered(ids[flow], 4000);

    // set the bit mid-tick and hold both flows, a long tick apart
    wait_tick_count(EURO_SET_COUNT);
    ring_write(REG_CONTROL, CONTROL_EURO_TICK | 32'(CONTROL_RESET_LOW_WATER));
    ids[0] = euro_hold(0);
    wait_tick_count(EURO_HOLD_COUNT);
    ids[1] = euro_hold(1);
    euro_skip(ids[0], "bit 30 set mid-tick");

    // clear the bit early in a long tick, then hold the first flow again
    wait_tick_count(EURO_CLEAR_COUNT);
    ring_write(REG_CONTROL, 32'(CONTROL_RESET_LOW_WATER));
    ids[0] = euro_hold(0);
    euro_skip(ids[1], "bit 30 set, cleared with the count above 8,576");
    euro_skip(ids[0], "bit 30 cleared");

    wait_egress_idle(200, 20000);
    check_no_leak("after the EuroDOCSIS tick");
  endtask

  // ---------------------------------------------------------------------
  // Test: rewrite_wait

  // A write of context word 0 to a context that is not fresh drains the
  // context first, and a frame of that context that meets the drain waits
  // until the write has been made. Each input sweeps the spacing between the
  // write and such a frame. Input (a) sends the in-order frame 101 with the
  // write's byte 0 on ring_in some core cycles before the edge that samples
  // the frame's last byte. Input (b) disables a context that holds 15 single
  // frames and sends the missing frame W + 1 during the drain. Input (c)
  // flushes those 15 frames by W + 100 and rewrites the context after it.
  localparam int REWRITE_CONTEXT = 5;
  localparam logic [15:0] REWRITE_WORD0 = REG_CONTEXT_BASE + 16'(4 * REWRITE_CONTEXT);
  localparam int REWRITE_LANE = 2;
  localparam int REWRITE_PDU = 20;
  localparam int REWRITE_GAP = 8;
  localparam int REWRITE_HELD = 15;
  localparam int OTHER_CONTEXT = 9;
  localparam logic [19:0] OTHER_DSID = 20'h09999;
  localparam int OTHER_LANE = 6;
  localparam int UNSEQUENCED_LANE = 5;
  // A drain takes up to about 70 slots, and the table write follows within
  // two more.
  localparam int DRAIN_SLOTS = 70;
  localparam int TABLE_SLOTS = 2;
  localparam int TRAFFIC_LIMIT = 1000;

  int other_next;
  logic [31:0] rewrite_unmatched;
  real rewrite_answer_ns;
  real rewrite_answer_worst;
  real rewrite_spacings_a [$];

  function automatic real ring_edge_ns(longint edge_number);
    return real'(ring_rise_ps) / 1000.0 + real'(edge_number - ring_edge) * ring_period_ns;
  endfunction

  function automatic real core_edge_ns(longint edge_number);
    return real'(core_rise_ps) / 1000.0 + real'(edge_number - core_edge) * core_period_ns;
  endfunction

  // Longest time from the ring edge that samples byte 7 of a write of word 0
  // to the first byte of its answer on ring_out. The request, the core's
  // synchronizer, its copy and the register port take 16 core cycles, the
  // drain and the table write DRAIN_SLOTS + TABLE_SLOTS slots, and the
  // acknowledge's synchronizer and the answer's registers six ring cycles.
  function automatic real rewrite_answer_limit_ns();
    return 6.0 * ring_period_ns + real'(16 + 4 * (DRAIN_SLOTS + TABLE_SLOTS)) * core_period_ns;
  endfunction

  // Choose the gap before a frame, from REWRITE_GAP quarter cycles on, and
  // the ring edge that samples byte 0 of a write, so that byte 0 comes as
  // close as they allow to the given number of core cycles after the
  // frame's last byte. Ten gaps step through a whole ring period at either
  // core clock.
  function automatic void rewrite_place(longint quarter, int bytes, int offset, output int gap,
                                        output longint byte0_edge);
    real best;
    real error;
    real wanted;
    longint edge_number;
    best = -1.0;
    for (int extra = 0; extra < 10; extra++) begin
      wanted = core_edge_ns(quarter + 4 * (REWRITE_GAP + extra + bytes)) +
               real'(offset) * core_period_ns;
      edge_number = ring_edge + longint'($floor((wanted - real'(ring_rise_ps) / 1000.0) /
                                                ring_period_ns + 0.5));
      error = ring_edge_ns(edge_number) - wanted;
      if (error < 0.0) error = -error;
      if (best < 0.0 || error < best) begin
        best = error;
        gap = REWRITE_GAP + extra;
        byte0_edge = edge_number;
      end
    end
  endfunction

  function automatic int rewrite_frame(int lane, logic [19:0] dsid, int sequence_number);
    int id;
    id = new_frame(lane, KIND_DS, dsid, 16'(sequence_number), 1'b0, 3'd3, REWRITE_PDU);
    frames[id].expect_delivery = 1'b1;
    return id;
  endfunction

  // Wait for the answer of the write whose byte 0 was sampled at the given
  // ring edge. An answer after the limit fails, and one that has not come
  // 400 ring cycles after it is taken as lost.
  task automatic rewrite_answer(longint byte0_edge, logic [15:0] address, logic [31:0] data,
                                string what, output bit answered);
    logic [63:0] reply;
    real limit_ns;
    real answer_ns;
    longint limit_edge;
    limit_ns = rewrite_answer_limit_ns();
    limit_edge = byte0_edge + 7 + longint'($ceil(limit_ns / ring_period_ns));
    answered = 1'b0;
    while (ring_rx.size() == 0 && ring_edge < limit_edge + 400) begin
      @(posedge clk_ring);
    end
    if (ring_rx.size() == 0) begin
      fail($sformatf("%s: the write of word 0 was not answered within %0.0f ns, nor in 400 ring cycles more",
                     what, limit_ns));
      return;
    end
    answered = 1'b1;
    answer_ns = real'(ring_rx_start_edge[0] - byte0_edge - 7) * ring_period_ns;
    rewrite_answer_ns = answer_ns;
    reply = ring_take_reply();
    if (answer_ns > rewrite_answer_worst) rewrite_answer_worst = answer_ns;
    if (reply != {8'd0, 1'b1, 5'd0, RING_DONE, address, data}) begin
      fail($sformatf("%s: the write of word 0 was answered %016h", what, reply));
    end
    if (answer_ns > limit_ns) begin
      fail($sformatf("%s: the write of word 0 was answered %0.0f ns after its byte 7, more than %0.0f ns",
                     what, answer_ns, limit_ns));
    end
  endtask

  // Start the flow of the other context, which each spacing continues.
  task automatic rewrite_setup();
    int id;
    program_context(OTHER_CONTEXT, OTHER_DSID, 100);
    other_next = 300;
    id = rewrite_frame(OTHER_LANE, OTHER_DSID, other_next);
    send_frame(id, OTHER_LANE);
    other_next++;
    wait_delivered(id, TRAFFIC_LIMIT);
  endtask

  // A frame without a sequence number on another lane and the next frame of
  // the other context must both leave egress.
  task automatic rewrite_traffic(string what);
    int unsequenced;
    int in_order;
    longint start;
    string first_fate;
    string second_fate;
    unsequenced = new_frame(UNSEQUENCED_LANE, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, REWRITE_PDU);
    frames[unsequenced].expect_delivery = 1'b1;
    send_frame(unsequenced, UNSEQUENCED_LANE);
    in_order = rewrite_frame(OTHER_LANE, OTHER_DSID, other_next);
    send_frame(in_order, OTHER_LANE);
    other_next++;
    start = core_edge;
    while ((frames[unsequenced].delivered == 0 || frames[in_order].delivered == 0) &&
           core_edge - start < TRAFFIC_LIMIT) begin
      @(posedge clk_core);
    end
    if (frames[unsequenced].delivered == 0 || frames[in_order].delivered == 0) begin
      first_fate = "did not leave egress";
      second_fate = "did not leave egress";
      if (frames[unsequenced].delivered) first_fate = "left egress";
      if (frames[in_order].delivered) second_fate = "left egress";
      fail($sformatf("%s: traffic stopped; within %0d cycles the frame without a sequence number on lane %0d %s and frame %0d of DSID %05h on lane %0d %s",
                     what, TRAFFIC_LIMIT, UNSEQUENCED_LANE, first_fate, other_next - 1, OTHER_DSID,
                     OTHER_LANE, second_fate));
    end
  endtask

  // A write that is never answered leaves the resequencer stuck, and only a
  // core reset recovers it. The write is then abandoned and answered not
  // ready.
  task automatic rewrite_recover(string what);
    logic [63:0] reply;
    logic [31:0] data;
    bit answered;
    note($sformatf("%s: core reset to recover", what));
    flush_lanes();
    core_reset(16);
    ring_wait_reply(reply, answered, 100);
    if (answered && reply[49:48] != RING_NOT_READY) begin
      fail($sformatf("%s: the write cut by the core reset was answered %016h", what, reply));
    end
    ring_rx.delete();
    ring_rx_start_edge.delete();
    void_frames();
    rewrite_unmatched = 0;
    ring_read_ready(REG_ID, data);
    while (core_edge < e0_edge + 16) @(posedge clk_core);
    rewrite_setup();
  endtask

  // The waiting frame was decided against the old entry (it left egress) or
  // the new one (dropped as unmatched), exactly once.
  task automatic rewrite_outcome(int id, string what, output string outcome);
    logic [31:0] count;
    logic [31:0] unmatched;
    ring_read(REG_UNMATCHED, count);
    unmatched = count - rewrite_unmatched;
    rewrite_unmatched = count;
    if (frames[id].delivered == 1 && unmatched == 0) begin
      outcome = "old entry, left egress";
    end else if (frames[id].delivered == 0 && unmatched == 1) begin
      outcome = "new entry, unmatched";
      frames[id].expect_delivery = 1'b0;
      frames[id].deliberate_drop = 1'b1;
    end else begin
      outcome = "none";
      fail($sformatf("%s: frame %0d (sequence %0d) left egress %0d times and %0d unmatched drops were counted, expected exactly one of them",
                     what, id, frames[id].sequence_number, frames[id].delivered, unmatched));
    end
  endtask

  // Input (a): frame 101 on the lanes and the write of word 0 on the ring
  task automatic rewrite_spacing_a(int target);
    int first;
    int id;
    int gap;
    longint quarter;
    longint last_edge;
    longint byte0_edge;
    real last_ns;
    real spacing;
    bit answered;
    string what;
    string outcome;

    // restart the context at 100
    ring_write(REWRITE_WORD0, 32'h80001111);
    flow_last_sequence.delete(int'(20'h01111));
    first = rewrite_frame(REWRITE_LANE, 20'h01111, 100);
    send_frame(first, REWRITE_LANE);
    wait_delivered(first, TRAFFIC_LIMIT);
    if (frames[first].delivered == 0) begin
      fail($sformatf("input (a), spacing %0d: the first frame of the context did not leave egress", target));
    end

    // frame 101 behind a gap, then byte 0 of the write at the spacing
    @(posedge clk_core);
    while (!quarter_edge_now) @(posedge clk_core);
    quarter = core_edge;
    id = rewrite_frame(REWRITE_LANE, 20'h01111, 101);
    rewrite_place(quarter, frames[id].lane_bytes(), -target, gap, byte0_edge);
    send_gap(REWRITE_LANE, gap);
    send_frame(id, REWRITE_LANE);
    last_edge = quarter + 4 * (gap + frames[id].lane_bytes());
    last_ns = core_edge_ns(last_edge);
    while (ring_edge < byte0_edge - 1) @(posedge clk_ring);
    ring_send(ring_frame(8'd0, 1'b1, REWRITE_WORD0, 32'h80002222));
    spacing = (last_ns - ring_edge_ns(byte0_edge)) / core_period_ns;
    rewrite_spacings_a.push_back(spacing);
    what = $sformatf("input (a), spacing %0.1f cycles", spacing);

    rewrite_answer(byte0_edge, REWRITE_WORD0, 32'h80002222, what, answered);
    wait_lanes_idle();
    if (frames[id].end_edge != last_edge) begin
      fail($sformatf("%s: frame 101's last byte was sampled at edge %0d, placed for %0d", what,
                     frames[id].end_edge, last_edge));
    end
    if (!answered) begin
      rewrite_traffic(what);
      rewrite_recover(what);
      return;
    end
    wait_delivered(id, 100);
    rewrite_outcome(id, what, outcome);
    rewrite_traffic(what);
    note($sformatf("%s: answered in %0.0f ns, frame 101 %s", what, rewrite_answer_ns, outcome));
  endtask

  // Input (b) and (c): the context restarted at W - 1 with 15 single frames
  // held at W + 2 to W + 30.
  task automatic rewrite_hold(logic [19:0] dsid, logic [31:0] word0, int window, string what,
                              output int held [REWRITE_HELD]);
    int first;
    ring_write(REWRITE_WORD0, word0);
    first = rewrite_frame(REWRITE_LANE, dsid, window - 1);
    send_frame(first, REWRITE_LANE);
    wait_delivered(first, TRAFFIC_LIMIT);
    if (frames[first].delivered == 0) begin
      fail($sformatf("%s: the first frame of the context did not leave egress", what));
    end
    arrived.delete();
    align_lanes();
    for (int index = 0; index < REWRITE_HELD; index++) begin
      held[index] = rewrite_frame(index % LANES, dsid, window + 2 + 2 * index);
      send_frame(held[index], index % LANES);
    end
    wait_lanes_idle();
    wait_core(100);
    check_held(what, REWRITE_HELD, REWRITE_HELD * pages_for(REWRITE_PDU));
  endtask

  // The held frames, and the given frames after them, leave in order.
  task automatic rewrite_order(int held [REWRITE_HELD], int leading, int trailing,
                               logic [19:0] dsid, string what);
    int want [$];
    int got [$];
    longint start;
    bit done;
    if (leading >= 0) want.push_back(leading);
    foreach (held[index]) want.push_back(held[index]);
    if (trailing >= 0) want.push_back(trailing);
    start = core_edge;
    done = 1'b0;
    while (!done && core_edge - start < TRAFFIC_LIMIT) begin
      @(posedge clk_core);
      done = 1'b1;
      foreach (want[index]) if (frames[want[index]].delivered == 0) done = 1'b0;
    end
    foreach (arrived[index]) if (frames[arrived[index]].dsid == dsid) got.push_back(arrived[index]);
    if (got != want) begin
      fail($sformatf("%s: DSID %05h left egress as %p, expected %p", what, dsid, got, want));
    end
  endtask

  // Input (b): the disable write, then W + 1 during the drain
  task automatic rewrite_spacing_b(int index, int target);
    int held [REWRITE_HELD];
    int window;
    int id;
    longint byte0_edge;
    longint last_edge;
    real byte0_ns;
    real spacing;
    bit answered;
    string what;
    string outcome;

    window = 1000 + 100 * index;
    what = $sformatf("input (b), spacing %0d", target);
    rewrite_hold(20'h07171, 32'h80007171, window, what, held);

    // byte 0 of the write, then the last byte of W + 1 on a quarter edge near the spacing
    @(posedge clk_ring);
    byte0_edge = ring_edge + 1;
    ring_send(ring_frame(8'd0, 1'b1, REWRITE_WORD0, 32'h00007171));
    byte0_ns = ring_edge_ns(byte0_edge);
    last_edge = core_edge + longint'($floor((byte0_ns + real'(target) * core_period_ns -
                                             real'(core_rise_ps) / 1000.0) / core_period_ns + 0.5));
    last_edge = e0_edge + 4 * ((last_edge - e0_edge + 2) / 4);
    id = rewrite_frame(REWRITE_LANE, 20'h07171, window + 1);
    while (core_edge < last_edge - 4 * frames[id].lane_bytes()) @(posedge clk_core);
    send_frame(id, REWRITE_LANE);
    spacing = (core_edge_ns(last_edge) - byte0_ns) / core_period_ns;
    what = $sformatf("input (b), spacing %0.1f cycles", spacing);

    rewrite_answer(byte0_edge, REWRITE_WORD0, 32'h00007171, what, answered);
    wait_lanes_idle();
    if (frames[id].end_edge != last_edge) begin
      fail($sformatf("%s: frame W + 1's last byte was sampled at edge %0d, placed for %0d", what,
                     frames[id].end_edge, last_edge));
    end
    if (!answered) begin
      rewrite_traffic(what);
      rewrite_recover(what);
      return;
    end
    wait_delivered(id, 100);
    rewrite_order(held, frames[id].delivered ? id : -1, -1, 20'h07171, what);
    rewrite_outcome(id, what, outcome);
    rewrite_traffic(what);
    note($sformatf("%s: answered in %0.0f ns, W + 1 %s", what, rewrite_answer_ns, outcome));
  endtask

  // Input (c): W + 100 flushes the held frames, then the write of word 0
  task automatic rewrite_spacing_c(int index, int target);
    int held [REWRITE_HELD];
    int window;
    int id;
    int gap;
    longint quarter;
    longint last_edge;
    longint byte0_edge;
    real last_ns;
    real spacing;
    bit answered;
    string what;
    logic [31:0] unmatched;
    logic [31:0] word0;
    logic [31:0] word2;
    logic [31:0] word3;

    window = 1000 + 200 * index;
    what = $sformatf("input (c), spacing %0d", target);
    rewrite_hold(20'h04141, 32'h80004141, window, what, held);

    // W + 100 behind a gap, then byte 0 of the write at the spacing after its last byte
    @(posedge clk_core);
    while (!quarter_edge_now) @(posedge clk_core);
    quarter = core_edge;
    id = rewrite_frame(REWRITE_LANE, 20'h04141, window + 100);
    rewrite_place(quarter, frames[id].lane_bytes(), target, gap, byte0_edge);
    send_gap(REWRITE_LANE, gap);
    send_frame(id, REWRITE_LANE);
    last_edge = quarter + 4 * (gap + frames[id].lane_bytes());
    last_ns = core_edge_ns(last_edge);
    while (ring_edge < byte0_edge - 1) @(posedge clk_ring);
    ring_send(ring_frame(8'd0, 1'b1, REWRITE_WORD0, 32'h80004141));
    spacing = (ring_edge_ns(byte0_edge) - last_ns) / core_period_ns;
    what = $sformatf("input (c), spacing %0.1f cycles", spacing);

    rewrite_answer(byte0_edge, REWRITE_WORD0, 32'h80004141, what, answered);
    if (!answered) begin
      rewrite_traffic(what);
      rewrite_recover(what);
      return;
    end
    rewrite_order(held, -1, id, 20'h04141, what);
    ring_read(REG_UNMATCHED, unmatched);
    if (unmatched != rewrite_unmatched) begin
      fail($sformatf("%s: %0d unmatched drops counted, none expected", what,
                     unmatched - rewrite_unmatched));
      rewrite_unmatched = unmatched;
    end

    // The write made the context fresh after the frame restarted it, or the
    // frame was the first one of the fresh context.
    ring_read(REWRITE_WORD0, word0);
    ring_read(REWRITE_WORD0 + 16'd2, word2);
    ring_read(REWRITE_WORD0 + 16'd3, word3);
    if (word0 == 32'hc0004141 && word2 == 0 && word3 == 0) begin
      note($sformatf("%s: answered in %0.0f ns, W + 100 restarted the old entry, then the write made it fresh",
                     what, rewrite_answer_ns));
    end else if (word0 == 32'h80004141 && word2[21:0] == 22'(16'(window + 101)) && word3 == 32'h1) begin
      note($sformatf("%s: answered in %0.0f ns, W + 100 was the first frame of the new entry", what,
                     rewrite_answer_ns));
    end else begin
      fail($sformatf("%s: context words 0, 2 and 3 read %08h %08h %08h, neither the old entry's restart nor the new entry's first frame",
                     what, word0, word2, word3));
    end
    rewrite_traffic(what);
  endtask

  task automatic run_rewrite_wait();
    real plain_ns;
    real plain_limit_ns;
    real sorted [$];
    real widest;
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;
    rewrite_answer_worst = 0.0;
    rewrite_setup();
    ring_read(REG_UNMATCHED, rewrite_unmatched);

    // a write of word 0 to a fresh context waits for no drain
    plain_limit_ns = 6.0 * ring_period_ns + 16.0 * core_period_ns;
    ring_write(REWRITE_WORD0, 32'h80001111);
    plain_ns = real'(ring_reply_after_last - 1) * ring_period_ns;
    if (plain_ns > plain_limit_ns) begin
      fail($sformatf("a write of word 0 to a fresh context was answered %0.0f ns after its byte 7, more than %0.0f ns",
                     plain_ns, plain_limit_ns));
    end
    note($sformatf("a write of word 0 to a fresh context was answered %0.0f ns after its byte 7, within %0.0f ns",
                   plain_ns, plain_limit_ns));

    // every cycle from 63 to 16 cycles, every fourth one outside
    note($sformatf("input (a): frame 101 and a write of word 0 to context %0d, byte 0 from 120 to -16 core cycles before its last byte",
                   REWRITE_CONTEXT));
    for (int target = 120; target >= -16; target -= (target > 64 || target <= 16) ? 4 : 1) begin
      rewrite_spacing_a(target);
    end

    // the sweep must cover 20 to 60 cycles at least every two cycles
    sorted = rewrite_spacings_a;
    sorted.sort();
    widest = 0.0;
    foreach (sorted[index]) begin
      if (index > 0 && sorted[index] > 20.0 && sorted[index - 1] < 60.0 &&
          sorted[index] - sorted[index - 1] > widest) begin
        widest = sorted[index] - sorted[index - 1];
      end
    end
    if (sorted[0] > 20.0 || sorted[$] < 60.0 || widest > 2.0) begin
      fail($sformatf("input (a): spacings from %0.1f to %0.1f cycles with a gap of %0.1f between 20 and 60",
                     sorted[0], sorted[$], widest));
    end
    note($sformatf("input (a): %0d spacings from %0.1f to %0.1f cycles, widest gap %0.1f between 20 and 60",
                   sorted.size(), sorted[0], sorted[$], widest));

    note("input (b): disable of a context that holds 15 frames, W + 1 132 to 288 cycles after the write");
    for (int index = 0; index < 16; index++) rewrite_spacing_b(index, 132 + (156 * index + 7) / 15);

    note("input (c): a flush of 15 held frames, then a write of word 0 0 to 228 cycles after it");
    for (int index = 0; index < 26; index++) rewrite_spacing_c(index, (228 * index + 12) / 25);

    note($sformatf("slowest answer of a write of word 0: %0.0f ns after its byte 7, limit %0.0f ns",
                   rewrite_answer_worst, rewrite_answer_limit_ns()));
    wait_egress_idle(200, 20000);
    check_delivery_accounting("rewrite_wait");
    check_no_leak("after the rewrites");
  endtask

  // ---------------------------------------------------------------------
  // Test: rewrite_wait, the late guard after a rewrite

  // The first frame into a fresh context starts a late guard that must last
  // one timeout, whatever guard the context ran before a write of word 0.
  // The old flow's guard is polled until the timer has seen it at the
  // timeout's age. The rewrite then comes just before a visit of the context
  // that no tick ages, so that the new flow's first frame is decided before
  // the next visit. The case restarts the core to follow the visits from E0:
  // phase 0 is the cycle that starts at E0 - 1, each phase 3 chooses the next
  // visit, a sweep takes CONTEXTS slots, and each write of word 1 takes one
  // slot out of the sweep.
  localparam int GUARD_CONTEXT = 7;
  localparam int GUARD_CONTEXTS = 50;
  localparam logic [15:0] GUARD_WORD0 = REG_CONTEXT_BASE + 16'(4 * GUARD_CONTEXT);
  localparam logic [19:0] GUARD_DSID = 20'h6a6a0;
  localparam logic [31:0] GUARD_ENTRY = {1'b1, 11'd0, GUARD_DSID};
  localparam int GUARD_TIMEOUT = 3;
  localparam int GUARD_LANE = 2;
  localparam int GUARD_PDU = 20;
  localparam int GUARD_POLL = 400;
  // a ring read takes up to about 100 core cycles at 111.232 MHz
  localparam int GUARD_READ_CYCLES = 150;
  localparam int GUARD_SWEEP_CYCLES = 4 * GUARD_CONTEXTS;
  // the visit comes this many core cycles after byte 0 of the rewrite
  localparam int GUARD_VISIT_AFTER = 10;
  // no tick this close to the visits around the rewrite, so that none of them ages
  localparam int GUARD_TICK_CLEAR = 500;
  // the first frame's last byte after byte 0 of the rewrite
  localparam int GUARD_SPACING_LOW = 64;
  localparam int GUARD_SPACING_HIGH = 92;
  localparam int GUARD_OLD_FIRST = 100;
  localparam int GUARD_NEW_FIRST = 5000;
  localparam int GUARD_ORDINARY_FIRST = 4000;
  // 1.5 ticks
  localparam int GUARD_CHANGE_AFTER = 12865;
  localparam int GUARD_NEXT_AFTER = 400;
  // a frame of the other count this long before the timeout ends
  localparam int GUARD_END_MARGIN = 400;
  // the guard has ended by then: its first visit within a sweep of the
  // decision, and its last aging visit within a tick and a sweep of the timeout
  localparam int GUARD_END_LIMIT = (GUARD_TIMEOUT + 1) * TICK_CYCLES + 3 * GUARD_SWEEP_CYCLES;

  int guard_redirects;
  longint guard_first_end;
  int guard_first_number;
  real guard_spacings [$];

  function automatic logic [31:0] guard_word1(bit active, int age);
    return {6'd0, active, 1'b0, 8'(age), 8'd0, 8'(GUARD_TIMEOUT)};
  endfunction

  function automatic logic [31:0] guard_word2(bit active, bit count, int next_sequence);
    return {8'd0, active, count, 6'd0, 16'(next_sequence)};
  endfunction

  function automatic logic [31:0] guard_word3(int accepted, int late);
    return {8'd0, 8'(late), 8'd0, 8'(accepted)};
  endfunction

  // Edge at which the timer samples the context's flags in its first visit
  // at or after the given edge. Visit m is chosen at E0 + 4m + 3 and samples
  // the flags at E0 + 4m + 5.
  function automatic longint guard_visit(longint edge_number);
    longint choice;
    choice = (edge_number - e0_edge - 2) / 4;
    if (choice < guard_redirects) choice = guard_redirects;
    while ((choice - guard_redirects) % GUARD_CONTEXTS != GUARD_CONTEXT) choice++;
    return e0_edge + 4 * choice + 5;
  endfunction

  function automatic longint guard_last_tick();
    return (tick_edges.size() > 0) ? tick_edges[$] : e0_edge;
  endfunction

  // CONTROL bit 30 stays 0 in this case
  function automatic longint guard_next_tick();
    return core_edge + longint'(TICK_CYCLES - 1 - tick_count);
  endfunction

  function automatic int guard_ticks(longint from_edge, longint to_edge);
    int count;
    count = 0;
    foreach (tick_edges[index]) begin
      if (tick_edges[index] > from_edge && tick_edges[index] <= to_edge) count++;
    end
    return count;
  endfunction

  function automatic int guard_frame(int sequence_number, logic change_count, bit released);
    int id;
    id = new_frame(GUARD_LANE, KIND_DS, GUARD_DSID, 16'(sequence_number), change_count, 3'd5,
                   GUARD_PDU);
    frames[id].expect_delivery = released;
    frames[id].deliberate_drop = !released;
    return id;
  endfunction

  task automatic guard_wait(longint edge_number);
    if (edge_number > core_edge) wait_core_ring_held(int'(edge_number - core_edge));
  endtask

  // Queue a frame whose last byte the lane samples on the quarter edge
  // nearest the given edge, and return that edge. With hold set the ring
  // clock stops while the bench waits.
  task automatic guard_send(int id, longint last_edge, bit hold, output longint placed);
    longint start;
    placed = e0_edge + 4 * ((last_edge - e0_edge + 2) / 4);
    start = placed - 4 * frames[id].lane_bytes();
    if (hold) guard_wait(start - 1);
    while (core_edge < start) @(posedge clk_core);
    send_frame(id, GUARD_LANE);
  endtask

  // The frame's last byte was sampled where it was placed, and it left
  // egress or was dropped as the bench expects.
  task automatic guard_fate(int id, longint placed, string what);
    string fate;
    if (frames[id].end_edge != placed) begin
      fail($sformatf("%s: the last byte of frame %0d was sampled at edge %0d, placed for %0d", what,
                     frames[id].sequence_number, frames[id].end_edge, placed));
    end
    fate = frames[id].delivered ? "left egress" : "did not leave egress";
    if (frames[id].delivered != frames[id].expect_delivery) begin
      fail($sformatf("%s: frame %0d (count %0d) %s %0d cycles after frame %0d's last byte", what,
                     frames[id].sequence_number, frames[id].change_count, fate,
                     placed - guard_first_end, guard_first_number));
    end
  endtask

  task automatic guard_check_words(logic [31:0] word2, logic [31:0] word3, string what);
    logic [31:0] data;
    ring_read(GUARD_WORD0 + 16'd2, data);
    if (data != word2) begin
      fail($sformatf("%s: word 2 reads %08h, expected %08h", what, data, word2));
    end
    ring_read(GUARD_WORD0 + 16'd3, data);
    if (data != word3) begin
      fail($sformatf("%s: word 3 reads %08h, expected %08h", what, data, word3));
    end
  endtask

  // Poll word 1 until the given edge has nearly come, or until the timer has
  // seen the guard at the timeout's age when at_timeout is set. The age
  // starts at 0 at the first visit after the guard starts and grows by one at
  // most between polls, and the guard ends only after the timer has seen it
  // at the timeout's age.
  task automatic guard_poll(string what, longint until_edge, bit at_timeout, inout int age,
                            output bit ok);
    logic [31:0] word1;
    int seen;
    bit ended;
    ok = 1'b0;
    while (core_edge + GUARD_POLL + GUARD_READ_CYCLES < until_edge) begin
      wait_core_ring_held(GUARD_POLL);
      ring_read(GUARD_WORD0 + 16'd1, word1);
      seen = int'(word1[23:16]);
      ended = age >= GUARD_TIMEOUT && (word1 == guard_word1(1'b0, GUARD_TIMEOUT + 1) ||
                                       word1 == guard_word1(1'b0, 0));
      if (ended) begin
        age = GUARD_TIMEOUT + 1;
      end else if (age < 0 && word1 == guard_word1(1'b0, 0)) begin
        continue;
      end else if (word1 != guard_word1(1'b1, seen) || seen > age + 1 || seen < age) begin
        fail($sformatf("%s: word 1 reads %08h %0d cycles after frame %0d, after a guard age of %0d",
                       what, word1, core_edge - guard_first_end, guard_first_number, age));
        return;
      end else begin
        age = seen;
      end
      if (at_timeout && age == GUARD_TIMEOUT) begin
        ok = 1'b1;
        return;
      end
    end
    ok = !at_timeout;
    if (at_timeout) begin
      fail($sformatf("%s: word 1 never showed the guard at age %0d in %0d cycles", what,
                     GUARD_TIMEOUT, core_edge - guard_first_end));
    end
  endtask

  // Restart the context with frame 100 of count 0, whose guard the poll
  // follows. The frame waits two sweeps after the write, so that the timer
  // has visited the fresh context and no guard of the last case runs on.
  task automatic guard_start(string what, output bit ok);
    int first;
    ok = 1'b0;
    ring_write(GUARD_WORD0, GUARD_ENTRY);
    wait_core_ring_held(2 * GUARD_SWEEP_CYCLES);
    flow_last_sequence.delete(int'(GUARD_DSID));
    first = guard_frame(GUARD_OLD_FIRST, 1'b0, 1'b1);
    send_frame(first, GUARD_LANE);
    wait_delivered(first, TRAFFIC_LIMIT);
    guard_first_end = frames[first].end_edge;
    guard_first_number = GUARD_OLD_FIRST;
    if (frames[first].delivered == 0) begin
      fail($sformatf("%s: frame %0d, the first of the context, did not leave egress", what,
                     GUARD_OLD_FIRST));
      return;
    end
    ok = 1'b1;
  endtask

  // The guard of the first frame after reset: a frame of the other count is
  // dropped until the timeout, and after the guard has ended it changes the
  // count.
  task automatic guard_ordinary();
    string what;
    bit ok;
    int age;
    int late;
    int change;
    longint placed;
    logic [31:0] word1;
    logic [31:0] data;

    what = "ordinary late guard";
    guard_start(what, ok);
    if (!ok) return;
    age = -1;
    late = guard_frame(GUARD_ORDINARY_FIRST, 1'b1, 1'b0);
    guard_poll(what, guard_first_end + GUARD_TIMEOUT * TICK_CYCLES - GUARD_END_MARGIN -
               4 * frames[late].lane_bytes(), 1'b0, age, ok);
    if (!ok) return;
    guard_send(late, guard_first_end + GUARD_TIMEOUT * TICK_CYCLES - GUARD_END_MARGIN, 1'b1, placed);
    guard_wait(placed + 200);
    guard_fate(late, placed, what);
    guard_check_words(guard_word2(1'b1, 1'b0, GUARD_OLD_FIRST + 1), guard_word3(1, 1),
                      $sformatf("%s, %0d cycles after the first frame", what, placed - guard_first_end));

    guard_poll(what, guard_first_end + GUARD_END_LIMIT, 1'b0, age, ok);
    if (!ok) return;
    guard_wait(guard_first_end + GUARD_END_LIMIT);
    ring_read(GUARD_WORD0 + 16'd1, word1);
    ring_read(GUARD_WORD0 + 16'd2, data);
    if (age < GUARD_TIMEOUT || word1[25] || data[23]) begin
      fail($sformatf("%s: %0d cycles after the first frame words 1 and 2 read %08h %08h, after a guard age of %0d",
                     what, core_edge - guard_first_end, word1, data, age));
    end
    change = guard_frame(GUARD_ORDINARY_FIRST + 1, 1'b1, 1'b1);
    guard_send(change, core_edge + 200, 1'b0, placed);
    guard_wait(placed + 200);
    guard_fate(change, placed, what);
    guard_check_words(guard_word2(1'b1, 1'b1, GUARD_ORDINARY_FIRST + 2), guard_word3(2, 1),
                      $sformatf("%s, count changed %0d cycles after the first frame", what,
                                placed - guard_first_end));
    note($sformatf("%s: a frame of the other count %0d cycles after the first was dropped, the guard had ended %0d cycles after it",
                   what, GUARD_TIMEOUT * TICK_CYCLES - GUARD_END_MARGIN, GUARD_END_LIMIT));
  endtask

  // The rewrite, and frame 5000 of count 1 with its last byte the given
  // number of cycles after byte 0 of the write
  task automatic guard_spacing(int target);
    string what;
    bit ok;
    bit answered;
    int age;
    int first;
    int change;
    int next;
    int late;
    int after_late;
    int ticks;
    longint visit;
    longint byte0_edge;
    longint placed;
    longint change_placed;
    real byte0_ns;
    real spacing;
    int errors_before;
    longint stale_margin;
    logic [31:0] stale;
    logic [31:0] word1;
    logic [31:0] data;

    what = $sformatf("late guard, spacing %0d", target);
    errors_before = error_count;
    guard_start(what, ok);
    if (!ok) return;
    age = -1;
    guard_poll(what, guard_first_end + (GUARD_TIMEOUT + 1) * TICK_CYCLES, 1'b1, age, ok);
    if (!ok) return;

    // a visit that no tick ages, and byte 0 of the rewrite just before it
    @(posedge clk_ring);
    visit = guard_visit(core_edge + 200);
    if (visit - GUARD_TICK_CLEAR < guard_last_tick()) begin
      visit = guard_visit(guard_last_tick() + GUARD_TICK_CLEAR);
    end
    if (visit + GUARD_SWEEP_CYCLES + GUARD_TICK_CLEAR > guard_next_tick()) begin
      fail($sformatf("%s: no visit of context %0d clear of the ticks before the old guard ends",
                     what, GUARD_CONTEXT));
      return;
    end
    byte0_ns = core_edge_ns(visit) - real'(GUARD_VISIT_AFTER) * core_period_ns;
    byte0_edge = ring_edge + longint'($floor((byte0_ns - real'(ring_rise_ps) / 1000.0) /
                                             ring_period_ns + 0.5));
    byte0_ns = ring_edge_ns(byte0_edge);

    // the quarter edge nearest the spacing, kept within 64 to 92 cycles
    placed = core_edge + longint'($floor((byte0_ns + real'(target) * core_period_ns -
                                          real'(core_rise_ps) / 1000.0) / core_period_ns + 0.5));
    placed = e0_edge + 4 * ((placed - e0_edge + 2) / 4);
    if (core_edge_ns(placed) - byte0_ns < real'(GUARD_SPACING_LOW) * core_period_ns) placed += 4;
    if (core_edge_ns(placed) - byte0_ns > real'(GUARD_SPACING_HIGH) * core_period_ns) placed -= 4;
    first = guard_frame(GUARD_NEW_FIRST, 1'b1, 1'b1);
    guard_send(first, placed, 1'b0, placed);
    spacing = (core_edge_ns(placed) - byte0_ns) / core_period_ns;
    if (ring_edge >= byte0_edge - 1) begin
      fail($sformatf("%s: byte 0 of the rewrite could not be placed", what));
      return;
    end
    while (ring_edge < byte0_edge - 1) @(posedge clk_ring);
    ring_send(ring_frame(8'd0, 1'b1, GUARD_WORD0, GUARD_ENTRY));
    guard_spacings.push_back(spacing);
    what = $sformatf("late guard, spacing %0.1f cycles", spacing);
    rewrite_answer(byte0_edge, GUARD_WORD0, GUARD_ENTRY, what, answered);
    if (!answered) return;

    // No age of the old flow is left after the rewrite. An answer that comes
    // after the next visit may show the new guard instead.
    ring_read(GUARD_WORD0 + 16'd1, stale);
    if (stale != guard_word1(1'b0, 0) && !(core_edge > visit + GUARD_SWEEP_CYCLES &&
                                           stale == guard_word1(1'b1, 0))) begin
      fail($sformatf("%s: word 1 reads %08h after the rewrite, before the timer's next visit, expected %08h",
                     what, stale, guard_word1(1'b0, 0)));
    end
    stale_margin = visit + GUARD_SWEEP_CYCLES - core_edge;
    wait_delivered(first, TRAFFIC_LIMIT);
    guard_first_end = placed;
    guard_first_number = GUARD_NEW_FIRST;
    guard_fate(first, placed, what);

    // the new guard starts at age 0
    guard_wait(visit + GUARD_SWEEP_CYCLES + 20);
    ring_read(GUARD_WORD0 + 16'd1, word1);
    if (word1 != guard_word1(1'b1, 0)) begin
      fail($sformatf("%s: word 1 reads %08h one sweep after the rewrite, expected %08h",
                     what, word1, guard_word1(1'b1, 0)));
    end

    // frame 101 of the old count 1.5 ticks later, then 5001
    change = guard_frame(GUARD_OLD_FIRST + 1, 1'b0, 1'b0);
    next = guard_frame(GUARD_NEW_FIRST + 1, 1'b1, 1'b1);
    guard_send(change, guard_first_end + GUARD_CHANGE_AFTER, 1'b1, change_placed);
    guard_send(next, change_placed + GUARD_NEXT_AFTER, 1'b1, placed);
    guard_wait(placed + 200);
    guard_fate(change, change_placed, what);
    guard_fate(next, placed, what);
    ring_read(GUARD_WORD0 + 16'd1, word1);
    ticks = guard_ticks(visit + GUARD_SWEEP_CYCLES, core_edge);
    if (!word1[25] || int'(word1[23:16]) > ticks || int'(word1[23:16]) < ticks - 1) begin
      fail($sformatf("%s: word 1 reads %08h %0d ticks after the new guard's first visit", what,
                     word1, ticks));
    end
    guard_check_words(guard_word2(1'b1, 1'b1, GUARD_NEW_FIRST + 2), guard_word3(2, 1),
                      $sformatf("%s, after frames %0d and %0d", what, GUARD_OLD_FIRST + 1,
                                GUARD_NEW_FIRST + 1));

    // the guard holds until the timeout, and then ends
    late = guard_frame(GUARD_OLD_FIRST + 2, 1'b0, 1'b0);
    after_late = guard_frame(GUARD_NEW_FIRST + 2, 1'b1, 1'b1);
    guard_send(late, guard_first_end + GUARD_TIMEOUT * TICK_CYCLES - GUARD_END_MARGIN, 1'b1,
               change_placed);
    guard_send(after_late, change_placed + GUARD_NEXT_AFTER, 1'b1, placed);
    guard_wait(placed + 200);
    guard_fate(late, change_placed, what);
    guard_fate(after_late, placed, what);
    guard_check_words(guard_word2(1'b1, 1'b1, GUARD_NEW_FIRST + 3), guard_word3(3, 2),
                      $sformatf("%s, %0d cycles after frame %0d", what, change_placed - guard_first_end,
                                GUARD_NEW_FIRST));
    guard_wait(guard_first_end + GUARD_END_LIMIT);
    ring_read(GUARD_WORD0 + 16'd1, word1);
    ring_read(GUARD_WORD0 + 16'd2, data);
    if (word1[25] || data[23]) begin
      fail($sformatf("%s: the guard was still active %0d cycles after frame %0d (words 1 and 2 read %08h %08h)",
                     what, core_edge - guard_first_end, GUARD_NEW_FIRST, word1, data));
    end
    if (error_count > errors_before) return;
    note($sformatf("%s: answered in %0.0f ns, word 1 read %08h %0d cycles before the next visit, frames %0d and %0d dropped %0d and %0d cycles after frame %0d, guard ended by %0d",
                   what, rewrite_answer_ns, stale, stale_margin, GUARD_OLD_FIRST + 1,
                   GUARD_OLD_FIRST + 2, GUARD_CHANGE_AFTER,
                   GUARD_TIMEOUT * TICK_CYCLES - GUARD_END_MARGIN, GUARD_NEW_FIRST, GUARD_END_LIMIT));
  endtask

  task automatic run_rewrite_guard();
    logic [1:0] status;
    logic [31:0] data;
    real sorted [$];
    real widest;

    // The case takes about 37 ticks.
    watchdog_cycles = core_edge + 50 * TICK_CYCLES;
    note("late guard: core reset, so that the bench follows the timer's visits from E0");
    flush_lanes();
    core_reset(16);
    ring_rx.delete();
    ring_rx_start_edge.delete();
    void_frames();
    ring_read_ready(REG_ID, data);
    while (core_edge < e0_edge + 16) @(posedge clk_core);
    flow_order_check = 1'b1;
    ready_mode = READY_HIGH;

    // the sweep's length: words of the last context answer 01, those beyond it 11
    ring_access(1'b0, REG_CONTEXT_BASE + 16'(4 * (GUARD_CONTEXTS - 1)), 32'h0, status, data);
    if (status != RING_DONE) fail($sformatf("context %0d is not there", GUARD_CONTEXTS - 1));
    ring_access(1'b0, REG_CONTEXT_BASE + 16'(4 * GUARD_CONTEXTS), 32'h0, status, data);
    if (status != RING_BAD_ADDRESS) fail($sformatf("context %0d is there", GUARD_CONTEXTS));
    ring_write(GUARD_WORD0 + 16'd1, 32'(GUARD_TIMEOUT));
    guard_redirects = 1;

    guard_ordinary();
    note("late guard: rewrites of word 0 with the first frame's last byte 64 to 92 cycles after byte 0");
    for (int index = 0; index < 5; index++) begin
      guard_spacing(GUARD_SPACING_LOW + (GUARD_SPACING_HIGH - GUARD_SPACING_LOW) * index / 4);
    end

    // Each spacing lies within a quarter cycle of its target, so the five
    // leave no gap over three quarter cycles.
    sorted = guard_spacings;
    sorted.sort();
    widest = 0.0;
    foreach (sorted[index]) begin
      if (index > 0 && sorted[index] - sorted[index - 1] > widest) widest = sorted[index] - sorted[index - 1];
    end
    if (sorted.size() < 5 || sorted[0] < real'(GUARD_SPACING_LOW) ||
        sorted[0] > real'(GUARD_SPACING_LOW + 4) || sorted[$] > real'(GUARD_SPACING_HIGH) ||
        sorted[$] < real'(GUARD_SPACING_HIGH - 4) || widest > 12.0) begin
      fail($sformatf("late guard: %0d spacings from %0.1f to %0.1f cycles, widest gap %0.1f", sorted.size(),
                     (sorted.size() > 0) ? sorted[0] : 0.0, (sorted.size() > 0) ? sorted[$] : 0.0,
                     widest));
    end
    note($sformatf("late guard: %0d spacings from %0.1f to %0.1f cycles, widest gap %0.1f",
                   sorted.size(), sorted[0], sorted[$], widest));
    wait_egress_idle(200, 20000);
    check_no_leak("after the late guard cases");
  endtask

  // ---------------------------------------------------------------------
  // Test: held_admission

  // Frames held in a window take their pages but no release-queue entry, so
  // frames held behind a late one never refuse that frame. STATUS bits 23:16
  // count the frames admitted and not held, and a frame is admitted while
  // that count is below 32 and its pages can be reserved.
  localparam int ADMISSION_CONTEXT = 11;
  localparam logic [19:0] ADMISSION_DSID = 20'h0057b;
  localparam int ADMISSION_TIMEOUT = 3;
  localparam int ADMISSION_FIRST = 999;
  localparam int ADMISSION_HELD = 24;
  localparam int ADMISSION_SPREAD = 150;
  localparam int ADMISSION_LANE = 3;
  localparam int QUEUE_LIMIT = 32;

  // Send frames of one flow in a shuffled order, each starting up to the
  // given number of core cycles after the one before, on the lane that is
  // free first.
  function automatic void send_spread(int ids [$], int spread_cycles);
    int order [$];
    int start;
    int lane;
    order = ids;
    order.shuffle();
    start = 0;
    foreach (lane_queue[index]) if (lane_queue[index].size() > start) start = lane_queue[index].size();
    foreach (order[index]) begin
      start += $urandom_range(spread_cycles / 4);
      lane = 0;
      for (int other = 1; other < LANES; other++) begin
        if (lane_queue[other].size() < lane_queue[lane].size()) lane = other;
      end
      if (lane_queue[lane].size() < start) send_gap(lane, start - lane_queue[lane].size());
      start = lane_queue[lane].size();
      frames[order[index]].lane = lane;
      send_frame(order[index], lane);
    end
  endfunction

  task automatic read_status(output int entries, output int free_pages);
    logic [31:0] data;
    ring_read(REG_STATUS, data);
    entries = data[23:16];
    free_pages = data[8:0];
  endtask

  // Frame 1000 comes after 1001 to 1024 are held and eight frames without a
  // sequence number wait for egress.
  task automatic admission_late_frame(logic [31:0] control);
    int first;
    int late;
    int held [$];
    int others [LANES];
    int good_before [LANES];
    int admission_before [LANES];
    int good_after [LANES];
    int admission_after [LANES];
    int entries;
    int free_pages;
    int want [$];
    int got [$];
    longint start;
    bit done;
    string what;
    logic [31:0] counters;

    what = $sformatf("CONTROL %08h", control);
    note($sformatf("%s: frame %0d arrives after %0d held frames and eight frames waiting for egress",
                   what, ADMISSION_FIRST + 1, ADMISSION_HELD));
    ring_write(REG_CONTROL, control);
    program_context(ADMISSION_CONTEXT, ADMISSION_DSID, ADMISSION_TIMEOUT);
    flow_last_sequence.delete(int'(ADMISSION_DSID));
    ready_mode = READY_HIGH;
    first = new_frame(0, KIND_DS, ADMISSION_DSID, 16'(ADMISSION_FIRST), 1'b0, 3'd2, 20);
    frames[first].expect_delivery = 1'b1;
    send_frame(first, 0);
    wait_delivered(first, 4000);
    wait_egress_idle(100, 20000);
    read_lane_counters(good_before, admission_before);
    arrived.delete();

    // 1001 to 1024 on several lanes
    for (int index = 0; index < ADMISSION_HELD; index++) begin
      held.push_back(new_frame(0, KIND_DS, ADMISSION_DSID, 16'(ADMISSION_FIRST + 2 + index), 1'b0,
                               3'd2, 20));
      frames[held[index]].expect_delivery = 1'b1;
    end
    send_spread(held, ADMISSION_SPREAD);
    start = core_edge;
    wait_lanes_idle();
    note($sformatf("%s: %0d frames held over %0d cycles", what, ADMISSION_HELD, core_edge - start));
    wait_core(100);
    check_held($sformatf("%s, %0d frames held", what, ADMISSION_HELD), ADMISSION_HELD,
               ADMISSION_HELD * pages_for(20));

    // eight frames without a sequence number wait for egress
    ready_mode = READY_LOW;
    align_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      others[lane] = new_frame(lane, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 40);
      frames[others[lane]].expect_delivery = 1'b1;
      send_frame(others[lane], lane);
    end
    wait_lanes_idle();
    wait_core(100);
    read_status(entries, free_pages);
    if (entries != LANES || free_pages != IDLE_FREE_PAGES - ADMISSION_HELD - LANES * pages_for(40)) begin
      fail($sformatf("%s: STATUS shows %0d free pages and %0d release-queue entries in use, expected %0d and %0d",
                     what, free_pages, entries,
                     IDLE_FREE_PAGES - ADMISSION_HELD - LANES * pages_for(40), LANES));
    end else begin
      note($sformatf("%s: %0d free pages and %0d release-queue entries in use with egress stalled",
                     what, free_pages, entries));
    end

    // the late frame, long before its timeout
    late = new_frame(ADMISSION_LANE, KIND_DS, ADMISSION_DSID, 16'(ADMISSION_FIRST + 1), 1'b0, 3'd2, 20);
    frames[late].expect_delivery = 1'b1;
    send_frame(late, ADMISSION_LANE);
    wait_lanes_idle();
    wait_core(100);
    read_status(entries, free_pages);
    note($sformatf("%s: frame %0d sent %0d cycles after the first held frame ended; %0d release-queue entries in use",
                   what, ADMISSION_FIRST + 1, frames[late].end_edge - frames[held[0]].end_edge, entries));
    ready_mode = READY_HIGH;

    // every frame leaves, the flow in order from the late frame
    want.push_back(late);
    foreach (held[index]) want.push_back(held[index]);
    start = core_edge;
    done = 1'b0;
    while (!done && core_edge - start < 4000) begin
      @(posedge clk_core);
      done = 1'b1;
      foreach (want[index]) if (frames[want[index]].delivered == 0) done = 1'b0;
      foreach (others[lane]) if (frames[others[lane]].delivered == 0) done = 1'b0;
    end
    foreach (arrived[index]) if (frames[arrived[index]].dsid == ADMISSION_DSID) got.push_back(arrived[index]);
    if (got.size() == 0 || got[0] != late) begin
      fail($sformatf("%s: frame %0d was not the first of DSID %05h to leave egress", what,
                     ADMISSION_FIRST + 1, ADMISSION_DSID));
    end
    if (got != want) begin
      fail($sformatf("%s: DSID %05h left egress as %p, expected %p", what, ADMISSION_DSID, got, want));
    end
    foreach (others[lane]) begin
      if (frames[others[lane]].delivered != 1) begin
        fail($sformatf("%s: the frame without a sequence number on lane %0d did not leave egress", what, lane));
      end
    end

    // no admission drop, and no skip
    wait_egress_idle(100, 20000);
    read_lane_counters(good_after, admission_after);
    for (int lane = 0; lane < LANES; lane++) begin
      if (admission_after[lane] != admission_before[lane]) begin
        fail($sformatf("%s: lane %0d counted %0d admission drops", what, lane,
                       (admission_after[lane] - admission_before[lane]) & 16'hffff));
      end
    end
    ring_read(REG_CONTEXT_BASE + 16'(4 * ADMISSION_CONTEXT + 3), counters);
    if (counters != 32'(ADMISSION_HELD + 2)) begin
      fail($sformatf("%s: word 3 reads %08h (accepted %0d, skips %0d), expected %0d frames accepted and no skip",
                     what, counters, counters[7:0], counters[15:8], ADMISSION_HELD + 2));
    end
    note($sformatf("%s: %0d frames of DSID %05h and %0d without a sequence number left egress, word 3 reads %08h",
                   what, got.size(), ADMISSION_DSID, LANES, counters));
    check_no_leak(what);
  endtask

  // Send one frame without a sequence number while egress is stalled, and
  // check that it is admitted exactly when fewer than 32 entries are in use.
  int probe_lane = 0;

  task automatic admission_probe(int entries, int free_pages, output bit admitted);
    int id;
    int value_before;
    int value_after;
    int entries_after;
    int free_after;
    bit expected;
    string fate;
    read_lane_counter(probe_lane, LANE_ADMISSION, value_before);
    id = new_frame(probe_lane, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, 20);
    send_frame(id, probe_lane);
    wait_lanes_idle();
    wait_core(40);
    read_lane_counter(probe_lane, LANE_ADMISSION, value_after);
    read_status(entries_after, free_after);
    admitted = (value_after == value_before);
    expected = entries < QUEUE_LIMIT && free_pages >= pages_for(20);
    frames[id].expect_delivery = admitted;
    frames[id].deliberate_drop = !admitted;
    fate = "dropped at admission";
    if (admitted) fate = "admitted";
    if (admitted != expected) begin
      fail($sformatf("full release path: a frame on lane %0d was %s with %0d release-queue entries in use and %0d free pages",
                     probe_lane, fate, entries, free_pages));
    end
    if (entries_after != entries + (admitted ? 1 : 0)) begin
      fail($sformatf("full release path: %0d release-queue entries in use after a frame was %s, %0d before",
                     entries_after, fate, entries));
    end
    note($sformatf("full release path: a frame on lane %0d %s with %0d entries in use and %0d free pages",
                   probe_lane, fate, entries, free_pages));
    probe_lane = (probe_lane + 1) % LANES;
  endtask

  // Several flows hold frames behind a missing one. The missing frames come
  // with egress stalled, so the walks move more than 32 frames out of the
  // windows. Egress then lets one frame go at a time.
  localparam int FILL_FLOWS = 4;
  localparam int FILL_FLOW_HELD = 12;
  localparam int RELEASE_CONTEXT = 12;
  localparam logic [19:0] RELEASE_DSID = 20'h0a100;

  task automatic admission_full_release();
    int first [FILL_FLOWS];
    int missing [FILL_FLOWS];
    int held [FILL_FLOWS][$];
    int ids [$];
    int admission_before;
    int admission_after;
    int dropped;
    int entries;
    int free_pages;
    int most;
    int steps;
    int want [$];
    int got [$];
    bit admitted;
    bit probed [int];
    longint count;
    longint start;
    longint step_start;

    note("full release path: held frames of four flows released at once with egress stalled");
    ready_mode = READY_HIGH;
    for (int flow = 0; flow < FILL_FLOWS; flow++) begin
      program_context(RELEASE_CONTEXT + flow, RELEASE_DSID + 20'(flow), 100);
      first[flow] = new_frame(flow, KIND_DS, RELEASE_DSID + 20'(flow), 16'(2000), 1'b0, 3'd4, 20);
      frames[first[flow]].expect_delivery = 1'b1;
      send_frame(first[flow], flow);
    end
    foreach (first[flow]) wait_delivered(first[flow], 4000);
    wait_egress_idle(100, 20000);
    lane_counter_sum(LANE_ADMISSION, admission_before);
    arrived.delete();

    // 48 frames held behind 2001 of each flow
    for (int flow = 0; flow < FILL_FLOWS; flow++) begin
      for (int index = 0; index < FILL_FLOW_HELD; index++) begin
        held[flow].push_back(new_frame(0, KIND_DS, RELEASE_DSID + 20'(flow), 16'(2002 + index),
                                       1'b0, 3'd4, 20));
        frames[held[flow][index]].expect_delivery = 1'b1;
        ids.push_back(held[flow][index]);
      end
    end
    send_spread(ids, 40);
    wait_lanes_idle();
    wait_core(100);
    check_held("full release path", FILL_FLOWS * FILL_FLOW_HELD, FILL_FLOWS * FILL_FLOW_HELD * pages_for(20));

    // stall egress; a frame is still admitted
    ready_mode = READY_LOW;
    read_status(entries, free_pages);
    admission_probe(entries, free_pages, admitted);
    dropped = admitted ? 0 : 1;

    // the missing frames release every flow at once
    align_lanes();
    for (int flow = 0; flow < FILL_FLOWS; flow++) begin
      missing[flow] = new_frame(flow, KIND_DS, RELEASE_DSID + 20'(flow), 16'(2001), 1'b0, 3'd4, 20);
      frames[missing[flow]].expect_delivery = 1'b1;
      send_frame(missing[flow], flow);
    end
    wait_lanes_idle();
    wait_core(400);
    read_status(entries, free_pages);
    most = entries;
    note($sformatf("full release path: %0d release-queue entries in use and %0d free pages with egress stalled",
                   entries, free_pages));
    if (entries <= QUEUE_LIMIT) begin
      fail($sformatf("full release path: only %0d frames are outside the windows, expected more than %0d",
                     entries, QUEUE_LIMIT));
    end

    // let one frame go at a time, and probe admission around the limit
    steps = 0;
    start = core_edge;
    while (entries > 0 && core_edge - start < 100000) begin
      if (entries > most) most = entries;
      if (!probed.exists(entries) && (entries == most || entries inside {[QUEUE_LIMIT - 2 : QUEUE_LIMIT + 1]})) begin
        probed[entries] = 1'b1;
        admission_probe(entries, free_pages, admitted);
        if (!admitted) dropped++;
        read_status(entries, free_pages);
        continue;
      end
      count = delivered_frames;
      step_start = core_edge;
      ready_mode = READY_HIGH;
      while (delivered_frames == count && core_edge - step_start < 1000) @(posedge clk_core);
      ready_mode = READY_LOW;
      if (delivered_frames == count) begin
        fail($sformatf("full release path: no frame left egress in 1000 cycles with %0d entries in use",
                       entries));
        break;
      end
      wait_core(40);
      steps++;
      read_status(entries, free_pages);
    end
    ready_mode = READY_HIGH;
    note($sformatf("full release path: %0d frames let go one at a time, at most %0d entries in use, %0d probes",
                   steps, most, probed.size() + 1));
    if (!probed.exists(QUEUE_LIMIT) || !probed.exists(QUEUE_LIMIT - 1)) begin
      fail("full release path: admission was not probed at 32 and 31 entries in use");
    end

    // every frame left once, each flow in order
    wait_egress_idle(200, 20000);
    for (int flow = 0; flow < FILL_FLOWS; flow++) begin
      want.delete();
      got.delete();
      want.push_back(missing[flow]);
      foreach (held[flow][index]) want.push_back(held[flow][index]);
      foreach (arrived[index]) begin
        if (frames[arrived[index]].dsid == RELEASE_DSID + 20'(flow)) got.push_back(arrived[index]);
      end
      if (got != want) begin
        fail($sformatf("full release path: DSID %05h left egress as %p, expected %p",
                       RELEASE_DSID + 20'(flow), got, want));
      end
    end
    lane_counter_sum(LANE_ADMISSION, admission_after);
    if (((admission_after - admission_before) & 16'hffff) != dropped) begin
      fail($sformatf("full release path: %0d admission drops counted, %0d probes were dropped",
                     (admission_after - admission_before) & 16'hffff, dropped));
    end
    check_delivery_accounting("full release path");
    check_no_leak("after the full release path");
  endtask

  // A context holds 15 single frames, and 32 frames without a sequence
  // number fill the admission count behind a stalled egress. A write of word
  // 0 to the context must be answered within the drain of 70 slots, the table
  // write and the ring transfer while egress_tready stays low, and every
  // frame must leave once egress moves again, the drained ones with the DSID
  // they were admitted with.
  localparam int STALL_CONTEXT = 20;
  localparam logic [15:0] STALL_WORD0 = REG_CONTEXT_BASE + 16'(4 * STALL_CONTEXT);
  localparam logic [19:0] STALL_DSID = 20'h3d3d0;
  localparam int STALL_FIRST = 700;
  localparam int STALL_HELD = 15;
  localparam int STALL_WAITING = 32;
  localparam int STALL_PDU = 20;
  localparam int STALL_CYCLES = 6000;

  // Core cycles from the ring edge that samples byte 0 of the write to the
  // first byte of its answer: bytes 1 to 7, then the limit of rewrite_wait
  function automatic real stall_answer_limit();
    return (7.0 * ring_period_ns + rewrite_answer_limit_ns()) / core_period_ns;
  endfunction

  task automatic admission_stalled_rewrite(logic [31:0] word0);
    string what;
    int first;
    int held [STALL_HELD];
    int waiting [STALL_WAITING];
    int id;
    int want [$];
    int got [$];
    bit answered;
    bit done;
    longint byte0_edge;
    longint start;
    real byte0_ns;
    real answer_cycles;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] entry;
    logic [31:0] unmatched_before;
    logic [31:0] unmatched_after;
    logic [63:0] reply;

    what = $sformatf("stalled egress, word 0 written %08h", word0);
    note($sformatf("%s: %0d frames held and %0d frames without a sequence number waiting for egress",
                   what, STALL_HELD, STALL_WAITING));
    ready_mode = READY_HIGH;
    ring_write(STALL_WORD0, {1'b1, 11'd0, STALL_DSID});
    flow_last_sequence.delete(int'(STALL_DSID));
    first = new_frame(0, KIND_DS, STALL_DSID, 16'(STALL_FIRST), 1'b0, 3'd6, STALL_PDU);
    frames[first].expect_delivery = 1'b1;
    send_frame(first, 0);
    wait_delivered(first, 4000);
    wait_egress_idle(100, 20000);
    arrived.delete();

    // 702 to 730 in every other slot
    align_lanes();
    for (int index = 0; index < STALL_HELD; index++) begin
      held[index] = new_frame(index % LANES, KIND_DS, STALL_DSID, 16'(STALL_FIRST + 2 + 2 * index),
                              1'b0, 3'd6, STALL_PDU);
      frames[held[index]].expect_delivery = 1'b1;
      send_frame(held[index], index % LANES);
    end
    wait_lanes_idle();
    wait_core(100);
    check_held(what, STALL_HELD, STALL_HELD * pages_for(STALL_PDU));

    // 32 frames without a sequence number behind a stalled egress
    ready_mode = READY_LOW;
    align_lanes();
    for (int index = 0; index < STALL_WAITING; index++) begin
      waiting[index] = new_frame(index % LANES, KIND_NONE, 20'h0, 16'h0, 1'b0, 3'd0, STALL_PDU);
      frames[waiting[index]].expect_delivery = 1'b1;
      send_frame(waiting[index], index % LANES);
    end
    wait_lanes_idle();
    wait_core(100);
    expected = {8'd0, 8'(STALL_WAITING), 7'd0,
                9'(IDLE_FREE_PAGES - (STALL_HELD + STALL_WAITING) * pages_for(STALL_PDU))};
    ring_read(REG_STATUS, status);
    if (status != expected) begin
      fail($sformatf("%s: STATUS reads %08h before the write, expected %08h", what, status, expected));
    end

    // the write, answered while egress stays stalled
    @(posedge clk_ring);
    byte0_edge = ring_edge + 1;
    ring_send(ring_frame(8'd0, 1'b1, STALL_WORD0, word0));
    byte0_ns = ring_edge_ns(byte0_edge);
    answered = 1'b0;
    while (!answered && real'(core_rise_ps) / 1000.0 - byte0_ns < real'(STALL_CYCLES) * core_period_ns) begin
      @(posedge clk_core);
      answered = ring_rx.size() > 0;
    end
    if (answered) begin
      answer_cycles = (ring_edge_ns(ring_rx_start_edge[0]) - byte0_ns) / core_period_ns;
      reply = ring_take_reply();
      if (reply != {8'd0, 1'b1, 5'd0, RING_DONE, STALL_WORD0, word0}) begin
        fail($sformatf("%s: the write was answered %016h", what, reply));
      end
      if (answer_cycles > stall_answer_limit()) begin
        fail($sformatf("%s: the write was answered %0.1f core cycles after its byte 0, more than %0.1f",
                       what, answer_cycles, stall_answer_limit()));
      end
      note($sformatf("%s: the write was answered %0.1f core cycles after its byte 0 with egress_tready low, limit %0.1f",
                     what, answer_cycles, stall_answer_limit()));

      // the drained frames wait behind the others
      expected[23:16] = 8'(STALL_WAITING + STALL_HELD);
      ring_read(REG_STATUS, status);
      if (status != expected) begin
        fail($sformatf("%s: STATUS reads %08h after the write, expected %08h", what, status,
                       expected));
      end
    end else begin
      fail($sformatf("%s: the write was not answered in %0d core cycles with egress_tready low",
                     what, STALL_CYCLES));
    end
    while (real'(core_rise_ps) / 1000.0 - byte0_ns < real'(STALL_CYCLES) * core_period_ns) begin
      @(posedge clk_core);
    end
    ready_mode = READY_HIGH;
    if (!answered) begin
      start = core_edge;
      while (ring_rx.size() == 0 && core_edge - start < 4000) @(posedge clk_core);
      if (ring_rx.size() > 0) begin
        note($sformatf("%s: the write was answered %0d core cycles after egress_tready rose", what,
                       core_edge - start));
        reply = ring_take_reply();
      end else begin
        fail($sformatf("%s: the write was not answered in 4000 core cycles after egress_tready rose",
                       what));
        return;
      end
    end

    // every frame leaves, the held ones in order with their own DSID
    foreach (held[index]) want.push_back(held[index]);
    start = core_edge;
    done = 1'b0;
    while (!done && core_edge - start < 4000) begin
      @(posedge clk_core);
      done = 1'b1;
      foreach (want[index]) if (frames[want[index]].delivered == 0) done = 1'b0;
      foreach (waiting[index]) if (frames[waiting[index]].delivered == 0) done = 1'b0;
    end
    foreach (arrived[index]) if (frames[arrived[index]].dsid == STALL_DSID) got.push_back(arrived[index]);
    if (got != want) begin
      fail($sformatf("%s: DSID %05h left egress as %p, expected %p", what, STALL_DSID, got, want));
    end
    foreach (waiting[index]) begin
      if (frames[waiting[index]].delivered != 1) begin
        fail($sformatf("%s: frame %0d without a sequence number on lane %0d left egress %0d times",
                       what, waiting[index], frames[waiting[index]].lane,
                       frames[waiting[index]].delivered));
      end
    end

    // the new entry decides the next frame
    ring_read(REG_UNMATCHED, unmatched_before);
    if (word0[31]) begin
      id = new_frame(0, KIND_DS, word0[19:0], 16'd40, 1'b0, 3'd6, STALL_PDU);
      frames[id].expect_delivery = 1'b1;
    end else begin
      id = new_frame(0, KIND_DS, STALL_DSID, 16'(STALL_FIRST + 31), 1'b0, 3'd6, STALL_PDU);
      frames[id].deliberate_drop = 1'b1;
    end
    send_frame(id, 0);
    wait_lanes_idle();
    wait_delivered(id, 400);
    ring_read(REG_UNMATCHED, unmatched_after);
    ring_read(STALL_WORD0, entry);
    // a disabled context stays fresh
    if (frames[id].delivered != (word0[31] ? 1 : 0) ||
        unmatched_after - unmatched_before != (word0[31] ? 0 : 1) ||
        entry != (word0[31] ? word0 : word0 | 32'h40000000)) begin
      fail($sformatf("%s: a frame of DSID %05h left egress %0d times with %0d unmatched drops, and word 0 reads %08h",
                     what, frames[id].dsid, frames[id].delivered, unmatched_after - unmatched_before,
                     entry));
    end
    wait_egress_idle(100, 20000);
    check_no_leak(what);
  endtask

  // Five flows release 155 frames at once into a stalled egress, so that
  // STATUS bits 23:16 must count past 127.
  localparam int WIDE_FLOWS = 5;
  localparam int WIDE_FLOW_HELD = 30;
  localparam int WIDE_CONTEXT = 21;
  localparam logic [19:0] WIDE_DSID = 20'h0b100;
  localparam int WIDE_FIRST = 3000;

  task automatic admission_wide_count();
    int first [WIDE_FLOWS];
    int missing [WIDE_FLOWS];
    int held [WIDE_FLOWS * WIDE_FLOW_HELD];
    int want [$];
    int got [$];
    int id;
    int lane;
    int entries;
    int free_pages;
    int admission_before;
    int admission_after;
    int expected_entries;
    bit admitted;
    logic [31:0] counters;

    note("wide count: five flows release 155 frames at once with egress stalled");
    ready_mode = READY_HIGH;
    for (int flow = 0; flow < WIDE_FLOWS; flow++) begin
      program_context(WIDE_CONTEXT + flow, WIDE_DSID + 20'(flow), 100);
      flow_last_sequence.delete(int'(WIDE_DSID + 20'(flow)));
      first[flow] = new_frame(flow, KIND_DS, WIDE_DSID + 20'(flow), 16'(WIDE_FIRST), 1'b0, 3'd1, 20);
      frames[first[flow]].expect_delivery = 1'b1;
      send_frame(first[flow], flow);
    end
    foreach (first[flow]) wait_delivered(first[flow], 4000);
    wait_egress_idle(100, 20000);
    lane_counter_sum(LANE_ADMISSION, admission_before);
    arrived.delete();

    // 150 frames held behind 3001 of each flow, flow f's frame k at f * 30 + k
    align_lanes();
    lane = 0;
    for (int index = 0; index < WIDE_FLOW_HELD; index++) begin
      for (int flow = 0; flow < WIDE_FLOWS; flow++) begin
        id = new_frame(lane, KIND_DS, WIDE_DSID + 20'(flow), 16'(WIDE_FIRST + 2 + index), 1'b0, 3'd1, 20);
        frames[id].expect_delivery = 1'b1;
        send_frame(id, lane);
        held[flow * WIDE_FLOW_HELD + index] = id;
        lane = (lane + 1) % LANES;
      end
    end
    wait_lanes_idle();
    wait_core(100);
    check_held("wide count", WIDE_FLOWS * WIDE_FLOW_HELD, WIDE_FLOWS * WIDE_FLOW_HELD * pages_for(20));

    // the missing frames with egress stalled
    ready_mode = READY_LOW;
    align_lanes();
    for (int flow = 0; flow < WIDE_FLOWS; flow++) begin
      missing[flow] = new_frame(flow, KIND_DS, WIDE_DSID + 20'(flow), 16'(WIDE_FIRST + 1), 1'b0, 3'd1, 20);
      frames[missing[flow]].expect_delivery = 1'b1;
      send_frame(missing[flow], flow);
    end
    wait_lanes_idle();
    wait_core(1000);
    expected_entries = WIDE_FLOWS * (WIDE_FLOW_HELD + 1);
    read_status(entries, free_pages);
    if (entries != expected_entries || free_pages != IDLE_FREE_PAGES - expected_entries * pages_for(20)) begin
      fail($sformatf("wide count: STATUS shows %0d frames outside the windows and %0d free pages, expected %0d and %0d",
                     entries, free_pages, expected_entries, IDLE_FREE_PAGES - expected_entries * pages_for(20)));
    end else begin
      note($sformatf("wide count: STATUS shows %0d frames outside the windows and %0d free pages with egress stalled",
                     entries, free_pages));
    end
    admission_probe(entries, free_pages, admitted);

    // every frame leaves, each flow in order
    ready_mode = READY_HIGH;
    wait_egress_idle(200, 20000);
    for (int flow = 0; flow < WIDE_FLOWS; flow++) begin
      want.delete();
      got.delete();
      want.push_back(missing[flow]);
      for (int index = 0; index < WIDE_FLOW_HELD; index++) want.push_back(held[flow * WIDE_FLOW_HELD + index]);
      foreach (arrived[index]) begin
        if (frames[arrived[index]].dsid == WIDE_DSID + 20'(flow)) got.push_back(arrived[index]);
      end
      if (got != want) begin
        fail($sformatf("wide count: DSID %05h left egress as %p, expected %p", WIDE_DSID + 20'(flow),
                       got, want));
      end
      ring_read(REG_CONTEXT_BASE + 16'(4 * (WIDE_CONTEXT + flow) + 3), counters);
      if (counters != 32'(WIDE_FLOW_HELD + 2)) begin
        fail($sformatf("wide count: word 3 of DSID %05h reads %08h, expected %0d frames accepted and no drop",
                       WIDE_DSID + 20'(flow), counters, WIDE_FLOW_HELD + 2));
      end
    end
    lane_counter_sum(LANE_ADMISSION, admission_after);
    if (((admission_after - admission_before) & 16'hffff) != (admitted ? 0 : 1)) begin
      fail($sformatf("wide count: %0d admission drops counted, %0d expected",
                     (admission_after - admission_before) & 16'hffff, admitted ? 0 : 1));
    end
    check_delivery_accounting("wide count");
    check_no_leak("after the wide count");
  endtask

  task automatic run_held_admission();
    flow_order_check = 1'b1;
    admission_late_frame(32'h00000010);
    admission_late_frame(32'h80000010);
    ring_write(REG_CONTROL, 32'(CONTROL_RESET_LOW_WATER));
    admission_full_release();
    admission_stalled_rewrite(32'h0003d3d0);
    admission_stalled_rewrite(32'h8003d3d5);
    admission_wide_count();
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
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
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
      "flush_line_rate": run_flush_line_rate();
      "ordering": run_case_file({CASES, "/ordering.txt"});
      "registers": begin
        run_case_file({CASES, "/registers.txt"});
        run_control_register();
        run_scan_ring();
      end
      "timeouts": begin
        run_case_file({CASES, "/timeouts.txt"});
        run_pressure_mark();
        run_hold_fill();
        run_euro_tick();
      end
      "counter_limits": run_counter_limits();
      "rewrite_wait": begin
        run_ring_reset_rewrite();
        run_rewrite_wait();
        run_rewrite_guard();
      end
      "held_admission": run_held_admission();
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
