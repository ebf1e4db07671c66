// Lane writer

module rsq_lane_writer
  import rsq_pkg::*;
(
  input  logic        clk_half,
  input  logic        half_reset,
  input  logic        scan_en,

  // lane word and info FIFOs
  input  logic [7:0]   word_valid,
  input  logic [255:0] word_data,
  input  logic [23:0]  word_bytes,
  input  logic [7:0]   word_last,
  output logic [7:0]   word_pop,
  input  logic [7:0]   info_valid,
  input  logic [7:0]   info_good,
  input  logic [159:0] info_dsid,
  input  logic [127:0] info_sequence,
  input  logic [7:0]   info_change_count,
  input  logic [23:0]  info_priority,
  input  logic [7:0]   info_has_sequence,
  output logic [7:0]   info_pop,

  // bank write port
  output logic        bank_write_enable,
  output logic [10:0] bank_write_addr,
  output logic [31:0] bank_write_data,

  // page manager
  output logic        event_valid,
  output logic        event_refill,
  output logic        event_end,
  output logic        event_good,
  output logic [2:0]  event_lane,
  output logic [7:0]  event_head,
  output logic [7:0]  event_tail,
  output logic [5:0]  event_pages,
  input  logic        refill_valid,
  input  logic [2:0]  refill_lane,
  input  logic [7:0]  refill_page,
  output logic        link_write_valid,
  output logic [7:0]  link_write_page,
  output logic [31:0] link_write_data,

  // descriptors to the resequencer
  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output logic [7:0]  descriptor_head,
  output logic [7:0]  descriptor_tail,
  output logic [5:0]  descriptor_pages,
  output logic [19:0] descriptor_dsid,
  output logic [15:0] descriptor_sequence,
  output logic        descriptor_change_count,
  output logic [2:0]  descriptor_priority,
  output logic        descriptor_has_sequence
);

  localparam int DESCRIPTOR_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DESCRIPTOR_DEPTH);
  localparam int DESCRIPTOR_BITS = 63;

  // per-lane page state
  logic       in_frame       [LANES];
  logic [7:0] current_page   [LANES];
  logic [2:0] word_index     [LANES];
  logic [7:0] head_page      [LANES];
  logic [5:0] pages_used     [LANES];
  logic [7:0] prefetch_page  [LANES];
  logic       prefetch_valid [LANES];
  logic       head_pending   [LANES];
  logic [7:0] head_next      [LANES];

  logic [2:0] round_robin;
  logic [POINTER_BITS:0] descriptor_count;
  logic       descriptor_full;

  // classify each lane's next word
  logic [LANES-1:0] takes_prefetch;
  logic [LANES-1:0] writes_link;
  logic [LANES-1:0] leaves_page;
  logic [LANES-1:0] holds_head;
  logic [LANES-1:0] head_ready;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] eligible;
  logic             head_write_now;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      takes_prefetch[lane] = !in_frame[lane] || (word_index[lane] == 3'd7 && !word_last[lane]);
      writes_link[lane] = word_last[lane] || (in_frame[lane] && word_index[lane] == 3'd7);
      leaves_page[lane] = in_frame[lane] && word_index[lane] == 3'd7 && !word_last[lane];
      holds_head[lane] = leaves_page[lane] && pages_used[lane] == 6'd1 && !info_valid[lane];
      head_ready[lane] = head_pending[lane] && info_valid[lane];
    end
  end

  assign head_write_now = |head_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ready[lane] = word_valid[lane]
                    && !half_reset
                    && (!takes_prefetch[lane] || prefetch_valid[lane])
                    && (!word_last[lane] || (info_valid[lane] && !head_pending[lane] && !descriptor_full));
      eligible[lane] = ready[lane] && (!writes_link[lane] || !head_write_now);
    end
  end

  // pick a lane, round robin from the pointer
  // The grant is one-hot, and every lane updates its own state from its grant bit, so that no
  // lane number is decoded between the choice and the registers.
  logic [LANES-1:0] upper_mask;
  logic [LANES-1:0] eligible_upper;
  logic [LANES-1:0] grant_upper;
  logic [LANES-1:0] grant_lower;
  logic [LANES-1:0] grant;
  logic             selected;
  logic [2:0]       select_lane;
  logic [LANES-1:0] ready_upper;
  logic [LANES-1:0] first_ready;
  logic             hold_pointer;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      upper_mask[lane] = (3'(lane) >= round_robin);
    end
  end

  assign eligible_upper = eligible & upper_mask;
  assign selected = |eligible;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant_upper[lane] = eligible_upper[lane] && (eligible_upper & ((LANES)'(1) << lane) - 1'b1) == '0;
      grant_lower[lane] = eligible[lane] && (eligible & ((LANES)'(1) << lane) - 1'b1) == '0;
    end
  end

  assign grant = (|eligible_upper) ? grant_upper : grant_lower;

  // hold the pointer while a held link write refuses the first ready lane
  // Otherwise the grant passes that lane, and the held writes of other lanes can refuse it again
  // on its next turns until its word FIFO entry is written again.
  assign ready_upper = ready & upper_mask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (|ready_upper) begin
        first_ready[lane] = ready_upper[lane] && (ready_upper & ((LANES)'(1) << lane) - 1'b1) == '0;
      end else begin
        first_ready[lane] = ready[lane] && (ready & ((LANES)'(1) << lane) - 1'b1) == '0;
      end
    end
  end

  assign hold_pointer = |(first_ready & ~eligible);

  always_comb begin
    select_lane = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      select_lane = select_lane | (grant[lane] ? 3'(lane) : 3'd0);
    end
  end

  // pick a held head-page link write, lowest lane first
  logic [LANES-1:0] head_grant;
  logic [2:0]       head_lane;

  always_comb begin
    head_lane = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_grant[lane] = head_ready[lane] && (head_ready & ((LANES)'(1) << lane) - 1'b1) == '0;
      head_lane = head_lane | (head_grant[lane] ? 3'(lane) : 3'd0);
    end
  end

  // each lane's view of its next word
  logic [7:0] lane_page     [LANES];
  logic [7:0] lane_head     [LANES];
  logic [5:0] lane_pages    [LANES];
  logic [2:0] lane_index    [LANES];
  logic [2:0] lane_priority [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_page[lane] = in_frame[lane] ? current_page[lane] : prefetch_page[lane];
      lane_head[lane] = in_frame[lane] ? head_page[lane] : prefetch_page[lane];
      lane_pages[lane] = in_frame[lane] ? pages_used[lane] : 6'd1;
      lane_index[lane] = in_frame[lane] ? word_index[lane] : 3'd0;
      lane_priority[lane] = info_valid[lane] ? info_priority[3*lane +: 3] : 3'd0;
    end
  end

  // granted word and its lane state
  logic [31:0] select_data;
  logic [2:0]  select_bytes;
  logic        select_last;
  logic        select_good;
  logic [19:0] select_dsid;
  logic [15:0] select_sequence;
  logic        select_change_count;
  logic [2:0]  select_priority;
  logic        select_has_sequence;
  logic        select_refill;
  logic        select_own_link;
  logic [2:0]  select_index;
  logic [7:0]  select_page;
  logic [7:0]  select_head;
  logic [5:0]  select_pages;
  logic [7:0]  select_prefetch;

  always_comb begin
    select_data = '0;
    select_bytes = '0;
    select_last = 1'b0;
    select_good = 1'b0;
    select_dsid = '0;
    select_sequence = '0;
    select_change_count = 1'b0;
    select_priority = '0;
    select_has_sequence = 1'b0;
    select_refill = 1'b0;
    select_own_link = 1'b0;
    select_index = '0;
    select_page = '0;
    select_head = '0;
    select_pages = '0;
    select_prefetch = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        select_data = select_data | word_data[32*lane +: 32];
        select_bytes = select_bytes | word_bytes[3*lane +: 3];
        select_last = select_last | word_last[lane];
        select_good = select_good | info_good[lane];
        select_dsid = select_dsid | info_dsid[20*lane +: 20];
        select_sequence = select_sequence | info_sequence[16*lane +: 16];
        select_change_count = select_change_count | info_change_count[lane];
        select_priority = select_priority | lane_priority[lane];
        select_has_sequence = select_has_sequence | info_has_sequence[lane];
        select_refill = select_refill | takes_prefetch[lane];
        select_own_link = select_own_link | (word_last[lane] || (leaves_page[lane] && !holds_head[lane]));
        select_index = select_index | lane_index[lane];
        select_page = select_page | lane_page[lane];
        select_head = select_head | lane_head[lane];
        select_pages = select_pages | lane_pages[lane];
        select_prefetch = select_prefetch | prefetch_page[lane];
      end
    end
  end

  // word FIFO and info FIFO pops
  assign word_pop = grant;
  assign info_pop = grant & word_last;

  // update lane state
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      round_robin <= 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        in_frame[lane] <= 1'b0;
        prefetch_page[lane] <= 8'(lane);
        prefetch_valid[lane] <= 1'b1;
        head_pending[lane] <= 1'b0;
      end
    end else begin
      if (selected && !hold_pointer) begin
        round_robin <= select_lane + 3'd1;
      end

      if (refill_valid) begin
        prefetch_page[refill_lane] <= refill_page;
        prefetch_valid[refill_lane] <= 1'b1;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (head_grant[lane]) begin
          head_pending[lane] <= 1'b0;
        end
        if (grant[lane]) begin
          if (takes_prefetch[lane]) begin
            prefetch_valid[lane] <= 1'b0;
          end
          if (word_last[lane]) begin
            in_frame[lane] <= 1'b0;
          end else if (!in_frame[lane]) begin
            in_frame[lane] <= 1'b1;
          end
          if (holds_head[lane]) begin
            head_pending[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // lane page registers without reset
  always_ff @(posedge clk_half) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        if (!in_frame[lane]) begin
          current_page[lane] <= prefetch_page[lane];
          head_page[lane] <= prefetch_page[lane];
          pages_used[lane] <= 6'd1;
          word_index[lane] <= 3'd1;
        end else if (leaves_page[lane]) begin
          current_page[lane] <= prefetch_page[lane];
          pages_used[lane] <= pages_used[lane] + 6'd1;
          word_index[lane] <= 3'd0;
        end else begin
          word_index[lane] <= word_index[lane] + 3'd1;
        end
        if (holds_head[lane]) begin
          head_next[lane] <= prefetch_page[lane];
        end
      end
    end
  end

  // bank write
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      bank_write_enable <= 1'b0;
    end else begin
      bank_write_enable <= selected;
    end
  end

  always_ff @(posedge clk_half) begin
    if (selected) begin
      bank_write_addr <= {select_page, select_index};
      bank_write_data <= select_data;
    end
  end

  // link choice and the granted lane's link fields
  // The link word is formed in the next half cycle from these registers. A held head-page link
  // reads its lane's head page, next page and priority in that half cycle. They hold until its
  // end, because the lane's last word is granted in that half cycle at the earliest.
  logic       link_word_pending;
  logic       link_head_pending;
  logic       link_last;
  logic [7:0] link_page;
  logic [7:0] link_next;
  logic [2:0] link_index;
  logic [2:0] link_bytes;
  logic [2:0] link_priority;
  logic       link_head;
  logic [19:0] link_dsid;
  logic [2:0] link_head_lane;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      link_word_pending <= 1'b0;
      link_head_pending <= 1'b0;
    end else begin
      link_word_pending <= selected && select_own_link;
      link_head_pending <= head_write_now;
    end
  end

  always_ff @(posedge clk_half) begin
    if (selected) begin
      link_last <= select_last;
      link_page <= select_page;
      link_next <= select_prefetch;
      link_index <= select_index;
      link_bytes <= select_bytes;
      link_priority <= select_priority;
      link_head <= select_pages == 6'd1;
      link_dsid <= select_dsid;
    end
    if (head_write_now) begin
      link_head_lane <= head_lane;
    end
  end

  // link write: the word's own link, else a held head-page link
  logic        link_next_valid;
  logic [7:0]  link_next_page;
  logic [31:0] link_next_data;

  always_comb begin
    link_next_valid = 1'b0;
    link_next_page = link_page;
    link_next_data = '0;
    if (link_word_pending && link_last) begin
      link_next_valid = 1'b1;
      link_next_data[LINK_LAST_BIT] = 1'b1;
      link_next_data[LINK_BYTES_LSB +: 6] = {link_index, 2'b00} + {3'b000, link_bytes};
      link_next_data[LINK_PRIORITY_LSB +: 3] = link_priority;
      if (link_head) begin
        link_next_data[LINK_DSID_LAST_LSB +: 6] = link_dsid[19:14];
        link_next_data[LINK_DSID_LOW_LSB +: 14] = link_dsid[13:0];
      end
    end else if (link_word_pending) begin
      link_next_valid = 1'b1;
      link_next_data[LINK_NEXT_LSB +: 8] = link_next;
      link_next_data[LINK_BYTES_LSB +: 6] = link_head ? link_dsid[19:14] : 6'd32;
      link_next_data[LINK_PRIORITY_LSB +: 3] = link_priority;
      if (link_head) begin
        link_next_data[LINK_DSID_LOW_LSB +: 14] = link_dsid[13:0];
      end
    end else if (link_head_pending) begin
      link_next_valid = 1'b1;
      link_next_page = head_page[link_head_lane];
      link_next_data[LINK_NEXT_LSB +: 8] = head_next[link_head_lane];
      link_next_data[LINK_BYTES_LSB +: 6] = info_dsid[20*link_head_lane + 14 +: 6];
      link_next_data[LINK_PRIORITY_LSB +: 3] = info_priority[3*link_head_lane +: 3];
      link_next_data[LINK_DSID_LOW_LSB +: 14] = info_dsid[20*link_head_lane +: 14];
    end
  end

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      link_write_valid <= 1'b0;
    end else begin
      link_write_valid <= link_next_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (link_next_valid) begin
      link_write_page <= link_next_page;
      link_write_data <= link_next_data;
    end
  end

  // events to the page manager
  logic event_next_valid;

  assign event_next_valid = selected && (select_refill || select_last);

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_next_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (event_next_valid) begin
      event_refill <= select_refill;
      event_end <= select_last;
      event_good <= select_good;
      event_lane <= select_lane;
      event_head <= select_head;
      event_tail <= select_page;
      event_pages <= select_pages;
    end
  end

  // descriptor FIFO
  logic [POINTER_BITS-1:0]    descriptor_write_pointer;
  logic [POINTER_BITS-1:0]    descriptor_read_pointer;
  logic                       descriptor_push;
  logic                       descriptor_pop;
  logic [DESCRIPTOR_BITS-1:0] descriptor_in;
  logic [DESCRIPTOR_DEPTH-1:0][DESCRIPTOR_BITS-1:0] descriptor_entry;
  logic [DESCRIPTOR_BITS-1:0] descriptor_out;

  logic [POINTER_BITS:0]      descriptor_count_next;

  assign descriptor_push = selected && select_last && select_good;
  assign descriptor_pop = descriptor_valid && descriptor_ready;
  assign descriptor_full = descriptor_count == (POINTER_BITS+1)'(DESCRIPTOR_DEPTH);

  assign descriptor_in = {select_head, select_page, select_pages, select_dsid, select_sequence,
                          select_change_count, select_priority, select_has_sequence};

  always_comb begin
    descriptor_count_next = descriptor_count;
    if (descriptor_push && !descriptor_pop) begin
      descriptor_count_next = descriptor_count + 1'b1;
    end else if (descriptor_pop && !descriptor_push) begin
      descriptor_count_next = descriptor_count - 1'b1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      descriptor_write_pointer <= '0;
      descriptor_read_pointer <= '0;
      descriptor_count <= '0;
      descriptor_valid <= 1'b0;
    end else begin
      if (descriptor_push) begin
        descriptor_write_pointer <= descriptor_write_pointer + 1'b1;
      end
      if (descriptor_pop) begin
        descriptor_read_pointer <= descriptor_read_pointer + 1'b1;
      end
      descriptor_count <= descriptor_count_next;
      descriptor_valid <= descriptor_push
                          || descriptor_count > (POINTER_BITS+1)'(1)
                          || (descriptor_count == (POINTER_BITS+1)'(1) && !descriptor_pop);
    end
  end

  for (genvar entry = 0; entry < DESCRIPTOR_DEPTH; entry++) begin : g_descriptor
    logic entry_clk;

    rsq_clock_gate u_gate (
      .clk         (clk_half),
      .enable      (descriptor_push && descriptor_write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [DESCRIPTOR_BITS-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= descriptor_in;
    end

    assign descriptor_entry[entry] = value;
  end

  // oldest descriptor in a register
  // The core clock samples the descriptor within one core period of the half edge, so the
  // entry mux sits ahead of this register and only the register reaches the core side. It
  // loads the entry after the oldest on a pop, and the pushed descriptor when that is the
  // only one left.
  logic [DESCRIPTOR_BITS-1:0] descriptor_following;

  assign descriptor_following = descriptor_entry[descriptor_read_pointer + 1'b1];

  always_ff @(posedge clk_half) begin
    if (descriptor_pop) begin
      descriptor_out <= (descriptor_count == (POINTER_BITS+1)'(1)) ? descriptor_in
                                                                   : descriptor_following;
    end else if (!descriptor_valid) begin
      descriptor_out <= descriptor_in;
    end
  end

  assign {descriptor_head, descriptor_tail, descriptor_pages, descriptor_dsid, descriptor_sequence,
          descriptor_change_count, descriptor_priority, descriptor_has_sequence} = descriptor_out;

  // Checks start after the first reset, because the registers are random before it.
  logic checks_on;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      checks_on <= 1'b1;
    end
  end

  // refills only come back for a taken prefetch
  always_ff @(posedge clk_half) begin
    if (checks_on && !half_reset && refill_valid) begin
      assert (!prefetch_valid[refill_lane]);
    end
  end

  // a ready word is taken within 16 half cycles
  logic [4:0] ready_wait [LANES];

  always_ff @(posedge clk_half) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (half_reset || !ready[lane] || grant[lane]) begin
        ready_wait[lane] <= 5'd0;
      end else if (ready_wait[lane] != 5'd31) begin
        ready_wait[lane] <= ready_wait[lane] + 5'd1;
      end
      if (checks_on && !half_reset) begin
        assert (ready_wait[lane] < 5'd16);
      end
    end
  end

  // the oldest-descriptor register matches the entry at the read pointer
  always_ff @(posedge clk_half) begin
    if (checks_on && !half_reset && descriptor_valid) begin
      assert (descriptor_out == descriptor_entry[descriptor_read_pointer]);
    end
  end

endmodule
