// Page manager

module rsq_page_manager
  import rsq_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        half_tick,
  input  logic        quarter_tick,
  input  logic        scan_en,

  // reservations from the lanes (quarter timing)
  input  logic [7:0]  reserve_request,
  input  logic [47:0] reserve_pages,
  output logic [7:0]  reserve_done,
  output logic [7:0]  reserve_granted,

  // lane writer (half timing)
  input  logic        writer_event_valid,
  input  logic        writer_event_refill,
  input  logic        writer_event_end,
  input  logic        writer_event_good,
  input  logic [2:0]  writer_event_lane,
  input  logic [7:0]  writer_event_head,
  input  logic [7:0]  writer_event_tail,
  input  logic [5:0]  writer_event_pages,
  output logic        refill_valid,
  output logic [2:0]  refill_lane,
  output logic [7:0]  refill_page,
  input  logic        link_write_valid,
  input  logic [7:0]  link_write_page,
  input  logic [31:0] link_write_data,

  // frames entering and leaving the resequencer's windows
  input  logic        frame_held,
  input  logic        frame_unheld,

  // chain frees
  input  logic        drop_free_valid,
  output logic        drop_free_ready,
  input  logic [7:0]  drop_free_head,
  input  logic [7:0]  drop_free_tail,
  input  logic [5:0]  drop_free_pages,
  input  logic        egress_free_valid,
  output logic        egress_free_ready,
  input  logic [7:0]  egress_free_head,
  input  logic [7:0]  egress_free_tail,
  input  logic [5:0]  egress_free_pages,

  // link memory port 0
  output logic        link_port0_enable,
  output logic        link_port0_write,
  output logic [7:0]  link_port0_addr,
  output logic [31:0] link_port0_write_data,
  input  logic [31:0] link_port0_read_data,

  // status
  output logic [8:0]  free_pages,
  output logic [7:0]  entries_used
);

  localparam int END_DEPTH = 8;
  localparam int END_BITS = 32;
  localparam logic [8:0] INITIAL_FREE = 9'(PAGES - LANES);

  // launch edges toward the slow domains
  // Registers read by half (quarter) registers change only on the core edge
  // right after a half (quarter) edge, because zero-delay simulation of the
  // netlist lets a divided register sample a core register that changed on
  // its own edge. half_launch is high in the cycle that ends at E0+2n+1 and
  // quarter_launch in the cycle that ends at E0+4n+1.
  logic half_launch;
  logic quarter_launch;

  assign half_launch = !half_tick;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      quarter_launch <= 1'b0;
    end else begin
      quarter_launch <= quarter_tick;
    end
  end

  // hold off the slow inputs until the slow domains are known
  // A four-state simulation from power-up gives the divided clocks their
  // first known edge after E0, so the writer's outputs stay unknown up to
  // E0+4 and the lanes' up to E0+8. A count from the reset, which is known
  // in every cycle, opens the inputs after E0+12, before any frame can have
  // reached the writer.
  logic [3:0] open_count;
  logic       inputs_open;

  assign inputs_open = open_count == 4'd12;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_count <= 4'd0;
    end else if (!inputs_open) begin
      open_count <= open_count + 4'd1;
    end
  end

  // reservation requests, sampled on quarter_tick
  logic [LANES-1:0] request_pending;
  logic [5:0]       request_pages [LANES];
  logic [6:0]       pair_pages [LANES/2];
  logic [LANES-1:0] answered;
  logic [LANES-1:0] answered_granted;

  // per-lane reservations of the open frame and the one after it
  logic [LANES-1:0] reserve_open;
  logic [5:0]       reserve_current [LANES];
  logic [LANES-1:0] reserve_next_valid;
  logic [5:0]       reserve_next [LANES];

  // free list and counters
  logic [8:0] watermark;
  logic       list_empty;
  logic       list_single;
  logic [7:0] free_head;
  logic [7:0] free_tail;
  logic [8:0] available;
  logic       pop_stage1;
  logic       pop_stage2;
  logic       list_busy;

  assign list_busy = pop_stage1 || pop_stage2;

  // A non-empty list holds one page when its head is its tail.
  assign list_single = free_head == free_tail;

  // writer inputs, sampled at the first core edge after their half edge
  logic        event_sampled;
  logic        event_refill;
  logic        event_end;
  logic        event_good;
  logic [2:0]  event_lane;
  logic [7:0]  event_head;
  logic [7:0]  event_tail;
  logic [5:0]  event_pages;
  logic        link_pending;
  logic [7:0]  link_page;
  logic [31:0] link_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_sampled <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      event_sampled <= inputs_open && half_launch && writer_event_valid;
      link_pending <= inputs_open && half_launch && link_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_launch && writer_event_valid) begin
      event_refill <= writer_event_refill;
      event_end <= writer_event_end;
      event_good <= writer_event_good;
      event_lane <= writer_event_lane;
      event_head <= writer_event_head;
      event_tail <= writer_event_tail;
      event_pages <= writer_event_pages;
    end
  end

  always_ff @(posedge clk) begin
    if (half_launch && link_write_valid) begin
      link_page <= link_write_page;
      link_data <= link_write_data;
    end
  end

  // Decide the requests of lanes 2k and 2k + 1 in slot k of the quarter cycle, so that every
  // request sampled at a quarter edge is decided by the next one and answered on the edge after
  // it. The operands of each slot are selected into registers one cycle ahead, from the page
  // counts copied at quarter edges and their pair sums, which follow the copies a cycle later.
  // Slot 0 therefore takes the copies of the quarter edge before the one that samples the
  // requests, and so does slot 1 for its pair sum. Those copies equal the lanes' counts, because
  // a lane loads its count at least one quarter edge before it raises the request and holds it
  // until the answer.
  logic [1:0]       slot;
  logic [2:0]       first_lane;
  logic [2:0]       second_lane;
  logic [LANES-1:0] new_request;
  logic             first_pending;
  logic             second_pending;
  logic [5:0]       first_pages;
  logic [5:0]       second_pages;
  logic [6:0]       both_pages;
  logic [8:0]       first_difference;
  logic [8:0]       second_difference;
  logic [8:0]       pair_difference;
  logic             room_one;
  logic             room_two;
  logic             decide;
  logic             first_grant;
  logic             second_grant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_request[lane] = inputs_open && reserve_request[lane] && !reserve_done[lane]
                          && !request_pending[lane] && !answered[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || quarter_tick) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
    end else if (quarter_tick) begin
      first_pending <= new_request[0];
      second_pending <= new_request[1];
    end else begin
      first_pending <= request_pending[{slot + 2'd1, 1'b0}];
      second_pending <= request_pending[{slot + 2'd1, 1'b1}];
    end
  end

  always_ff @(posedge clk) begin
    first_pages <= request_pages[{slot + 2'd1, 1'b0}];
    second_pages <= request_pages[{slot + 2'd1, 1'b1}];
    both_pages <= pair_pages[slot + 2'd1];
  end

  assign first_lane = {slot, 1'b0};
  assign second_lane = {slot, 1'b1};
  assign first_difference = available - {3'b000, first_pages};
  assign second_difference = available - {3'b000, second_pages};
  assign pair_difference = available - {2'b00, both_pages};
  assign room_one = entries_used < 8'(QUEUE_DEPTH);
  assign room_two = entries_used < 8'(QUEUE_DEPTH - 1);

  // The upper bits of the count decide alone, because a page count has 6 bits and a pair sum 7.
  logic first_fits;
  logic second_fits;
  logic pair_fits;

  assign first_fits = (|available[8:6]) || available[5:0] >= first_pages;
  assign second_fits = (|available[8:6]) || available[5:0] >= second_pages;
  assign pair_fits = (|available[8:7]) || available[6:0] >= both_pages;

  assign decide = first_pending || second_pending;
  assign first_grant = first_pending && first_fits && room_one;
  assign second_grant = second_pending && (first_grant ? (pair_fits && room_two) : (second_fits && room_one));

  // end event FIFO
  logic [2:0]          end_write_pointer;
  logic [2:0]          end_read_pointer;
  logic [3:0]          end_count;
  logic                end_push;
  logic                end_pop;
  logic [5:0]          end_release_in;
  logic [END_BITS-1:0] end_in;
  logic [END_DEPTH-1:0][END_BITS-1:0] end_entry;
  logic                end_valid;
  logic                end_step;
  logic [END_BITS-1:0] end_out;
  logic [2:0]          end_lane;
  logic                end_good;
  logic [7:0]          end_head;
  logic [7:0]          end_tail;
  logic [5:0]          end_pages;
  logic [5:0]          end_release;

  assign end_push = event_sampled && event_end;
  assign end_release_in = reserve_current[event_lane] - (event_good ? event_pages : 6'd0);
  assign end_in = {event_lane, event_good, event_head, event_tail, event_pages, end_release_in};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_write_pointer <= 3'd0;
      end_read_pointer <= 3'd0;
      end_count <= 4'd0;
    end else begin
      if (end_push) begin
        end_write_pointer <= end_write_pointer + 3'd1;
      end
      if (end_pop) begin
        end_read_pointer <= end_read_pointer + 3'd1;
      end
      if (end_push && !end_pop) begin
        end_count <= end_count + 4'd1;
      end else if (end_pop && !end_push) begin
        end_count <= end_count - 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < END_DEPTH; entry++) begin : g_end
    logic entry_clk;

    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (end_push && end_write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [END_BITS-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= end_in;
    end

    assign end_entry[entry] = value;
  end

  // Move the oldest event into a register, so that the step choice starts from a flop.
  assign end_pop = end_count != 4'd0 && (!end_valid || end_step);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_valid <= 1'b0;
    end else if (!end_valid || end_step) begin
      end_valid <= end_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pop) begin
      end_out <= end_entry[end_read_pointer];
    end
  end

  assign {end_lane, end_good, end_head, end_tail, end_pages, end_release} = end_out;

  // pick one accounting step per cycle
  logic       append_possible;
  logic       egress_step;
  logic       drop_step;
  logic       append;
  logic [7:0] append_head;
  logic [7:0] append_tail;
  logic [5:0] append_pages;
  logic       append_write;

  // An append to a list that stays non-empty only writes the tail's link, so it can go ahead
  // while a list allocation waits for its read data. An append to an empty list loads the head
  // and must wait for that read.
  assign append_possible = list_empty ? !list_busy : !link_pending;
  assign end_step = !decide && end_valid && (end_good || append_possible);
  assign egress_step = !decide && !end_step && egress_free_valid && append_possible;
  assign drop_step = !decide && !end_step && !egress_step && drop_free_valid && append_possible;
  assign egress_free_ready = egress_step && !core_reset;
  assign drop_free_ready = drop_step && !core_reset;

  assign append = (end_step && !end_good) || egress_step || drop_step;

  always_comb begin
    if (end_step) begin
      append_head = end_head;
      append_tail = end_tail;
      append_pages = end_pages;
    end else if (egress_step) begin
      append_head = egress_free_head;
      append_tail = egress_free_tail;
      append_pages = egress_free_pages;
    end else begin
      append_head = drop_free_head;
      append_tail = drop_free_tail;
      append_pages = drop_free_pages;
    end
  end

  assign append_write = append && !list_empty;

  // allocate a page for the lowest pending refill
  logic [LANES-1:0] refill_pending;
  logic             alloc_valid;
  logic [2:0]       alloc_lane;
  logic [7:0]       alloc_page;
  logic [2:0]       refill_select;
  logic             from_watermark;
  logic             from_list;
  logic             allocate;

  always_comb begin
    refill_select = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (refill_pending[lane]) begin
        refill_select = 3'(lane);
      end
    end
  end

  assign from_watermark = !alloc_valid && (|refill_pending) && !watermark[8];
  assign from_list = !alloc_valid && (|refill_pending) && watermark[8] && !list_empty
                     && !list_busy && !link_pending && !append;
  assign allocate = from_watermark || from_list;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_pending <= '0;
      alloc_valid <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (allocate && refill_select == 3'(lane)) begin
          refill_pending[lane] <= 1'b0;
        end
        if (event_sampled && event_refill && event_lane == 3'(lane)) begin
          refill_pending[lane] <= 1'b1;
        end
      end
      if (allocate) begin
        alloc_valid <= 1'b1;
      end else if (half_launch) begin
        alloc_valid <= 1'b0;
      end
      if (half_launch) begin
        refill_valid <= alloc_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      alloc_lane <= refill_select;
      alloc_page <= from_watermark ? watermark[7:0] : free_head;
    end
  end

  always_ff @(posedge clk) begin
    if (half_launch && alloc_valid) begin
      refill_lane <= alloc_lane;
      refill_page <= alloc_page;
    end
  end

  // link memory port 0: writer links first, then appends, then list pops
  always_comb begin
    link_port0_enable = link_pending || append_write || from_list;
    link_port0_write = link_pending || append_write;
    if (link_pending) begin
      link_port0_addr = link_page;
      link_port0_write_data = link_data;
    end else if (append_write) begin
      link_port0_addr = free_tail;
      link_port0_write_data = {24'd0, append_head};
    end else begin
      link_port0_addr = free_head;
      link_port0_write_data = '0;
    end
  end

  // free list pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pop_stage1 <= 1'b0;
      pop_stage2 <= 1'b0;
    end else begin
      pop_stage1 <= from_list;
      pop_stage2 <= pop_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_stage2) begin
      free_head <= link_port0_read_data[LINK_NEXT_LSB +: 8];
    end else if (append && list_empty) begin
      free_head <= append_head;
    end
    if (append) begin
      free_tail <= append_tail;
    end
  end

  // counters
  logic [8:0] append_amount;
  logic [8:0] available_amount;

  assign append_amount = append ? {3'b000, append_pages} : 9'd0;
  assign available_amount = end_step ? {3'b000, end_release} : append_amount;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      watermark <= 9'(LANES);
      list_empty <= 1'b1;
      free_pages <= INITIAL_FREE;
      available <= INITIAL_FREE;
      entries_used <= 8'd0;
    end else begin
      if (from_watermark) begin
        watermark <= watermark + 9'd1;
      end
      if (append) begin
        list_empty <= 1'b0;
      end else if (from_list && list_single) begin
        list_empty <= 1'b1;
      end
      free_pages <= free_pages + append_amount + {9{allocate}};
      if (first_grant && second_grant) begin
        available <= pair_difference;
      end else if (first_grant) begin
        available <= first_difference;
      end else if (second_grant) begin
        available <= second_difference;
      end else begin
        available <= available + available_amount;
      end
      entries_used <= entries_used + {7'd0, first_grant} + {7'd0, second_grant} - {7'd0, append}
                    - {7'd0, frame_held} + {7'd0, frame_unheld};
    end
  end

  // decisions per lane
  logic [LANES-1:0] decide_now;
  logic [LANES-1:0] grant_now;

  always_comb begin
    decide_now = '0;
    grant_now = '0;
    decide_now[first_lane] = first_pending;
    decide_now[second_lane] = second_pending;
    grant_now[first_lane] = first_grant;
    grant_now[second_lane] = second_grant;
  end

  // reservation bookkeeping per lane
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserve_open <= '0;
      reserve_next_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant_now[lane]) begin
          if (reserve_open[lane]) begin
            reserve_next_valid[lane] <= 1'b1;
          end else begin
            reserve_open[lane] <= 1'b1;
          end
        end
        if (end_step && end_lane == 3'(lane)) begin
          reserve_open[lane] <= reserve_next_valid[lane];
          reserve_next_valid[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_now[lane]) begin
        if (reserve_open[lane]) begin
          reserve_next[lane] <= request_pages[lane];
        end else begin
          reserve_current[lane] <= request_pages[lane];
        end
      end
      if (end_step && end_lane == 3'(lane)) begin
        reserve_current[lane] <= reserve_next[lane];
      end
    end
  end

  // reservation requests and answers

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_pending <= '0;
      answered <= '0;
      answered_granted <= '0;
      reserve_done <= '0;
      reserve_granted <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (quarter_launch) begin
          reserve_done[lane] <= answered[lane];
          reserve_granted[lane] <= answered[lane] && answered_granted[lane];
          answered[lane] <= decide_now[lane];
        end else if (decide_now[lane]) begin
          answered[lane] <= 1'b1;
        end
        if (decide_now[lane]) begin
          answered_granted[lane] <= grant_now[lane];
        end
        if (quarter_tick && new_request[lane]) begin
          request_pending[lane] <= 1'b1;
        end
        if (decide_now[lane]) begin
          request_pending[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_tick) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request_pages[lane] <= reserve_pages[6*lane +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < LANES / 2; pair++) begin
      pair_pages[pair] <= {1'b0, request_pages[2*pair]} + {1'b0, request_pages[2*pair+1]};
    end
  end

  // Checks start after the first reset, because the registers are random before it.
  logic checks_on;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  // check queue bounds and page accounting
  always_ff @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (!(end_push && end_count == 4'(END_DEPTH) && !end_pop));
      assert (!(allocate && free_pages == 9'd0));
      assert ((grant_now & reserve_open & reserve_next_valid) == '0);
      assert ((request_pending & ~decide_now) == '0 || !quarter_tick);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(quarter_tick && new_request[lane])
                || request_pages[lane] == reserve_pages[6*lane +: 6]);
      end
      assert (!(end_push && end_step && end_lane == event_lane));
      assert (list_empty == (free_pages == 9'(PAGES) - watermark));
      assert (available <= free_pages);
    end
  end

  // check that no output toward a slow domain changes on a divided edge
  logic             quarter_edge_before;
  logic             half_edge_before;
  logic [LANES-1:0] reserve_done_before;
  logic [LANES-1:0] reserve_granted_before;
  logic             refill_valid_before;
  logic [10:0]      refill_before;

  always_ff @(posedge clk) begin
    quarter_edge_before <= quarter_tick;
    half_edge_before <= half_tick;
    reserve_done_before <= reserve_done;
    reserve_granted_before <= reserve_granted;
    refill_valid_before <= refill_valid;
    refill_before <= {refill_lane, refill_page};
  end

  always_ff @(posedge clk) begin
    if (checks_on && !core_reset && quarter_edge_before) begin
      assert (reserve_done == reserve_done_before && reserve_granted == reserve_granted_before);
    end
    if (checks_on && !core_reset && half_edge_before) begin
      assert (refill_valid == refill_valid_before);
      assert (!refill_valid || {refill_lane, refill_page} == refill_before);
    end
  end

endmodule
