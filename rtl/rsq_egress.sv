// Egress chain walker and stream port

module rsq_egress
  import rsq_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // releases from the resequencer
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [7:0]   release_head,

  // link memory port 1
  output logic         link_read_enable,
  output logic [7:0]   link_read_addr,
  input  logic [31:0]  link_read_data,

  // data bank read ports
  output logic [3:0]   bank_read_enable,
  output logic [8:0]   bank_read_addr,
  input  logic [127:0] bank_read_data,

  // chain free to the page manager
  output logic         free_valid,
  input  logic         free_ready,
  output logic [7:0]   free_head,
  output logic [7:0]   free_tail,
  output logic [5:0]   free_pages,

  // stream port
  output logic [31:0]  egress_tdata,
  output logic [3:0]   egress_tkeep,
  output logic         egress_tlast,
  output logic [22:0]  egress_tuser,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic         event_frame
);

  localparam logic [2:0] CREDITS = 3'd4;

  // release queue
  logic        queue_valid;
  logic [7:0]  queue_page;
  logic        start;

  rsq_egress_queue u_queue (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_head  (release_head),
    .head_valid    (queue_valid),
    .head_page     (queue_page),
    .take          (start)
  );

  // walk state of the frame being read
  logic        active;
  logic [7:0]  current_page;
  logic [2:0]  current_word;
  logic        current_known;
  logic        current_last_page;
  logic [2:0]  current_last_word;
  logic [3:0]  current_keep;
  logic [7:0]  current_next;
  logic        next_requested;
  logic        next_known;
  logic        next_last_page;
  logic [2:0]  next_last_word;
  logic [3:0]  next_keep;
  logic [7:0]  next_next;
  logic [7:0]  frame_head;
  logic [5:0]  frame_pages;
  logic [19:0] frame_dsid;
  logic [2:0]  frame_priority;

  // read credit, counted against the registered transfer
  logic [2:0] credits_used;
  logic       transfer;
  logic       credit_ok;

  assign credit_ok = credits_used < CREDITS || transfer;

  // decide the read of this cycle
  logic page_end;
  logic frame_end;
  logic page_switch;
  logic word_ready;
  logic continue_read;
  logic issue;
  logic issue_last;
  logic [7:0] issue_page;
  logic [2:0] issue_word;

  assign page_end = current_known && current_word == current_last_word;
  assign frame_end = page_end && current_last_page;
  assign page_switch = page_end && !current_last_page;

  // A head page holds at least 18 bytes, so words 0 to 3 are read before its link word returns.
  always_comb begin
    if (current_known) begin
      if (!page_end) begin
        word_ready = 1'b1;
      end else if (current_last_page) begin
        word_ready = !free_valid;
      end else begin
        word_ready = next_known;
      end
    end else begin
      word_ready = !current_word[2];
    end
  end

  assign continue_read = active && credit_ok && word_ready;
  assign start = !active && queue_valid && credit_ok;
  assign issue = start || continue_read;
  assign issue_last = continue_read && frame_end;
  assign issue_page = active ? current_page : queue_page;
  assign issue_word = active ? current_word : 3'd0;

  // bank read
  always_comb begin
    bank_read_enable = '0;
    bank_read_enable[issue_page[7:6]] = issue;
  end

  assign bank_read_addr = {issue_page[5:0], issue_word};

  // link read: head page at the start, then one page ahead
  logic read_ahead;

  assign read_ahead = active && current_known && !current_last_page && !next_requested;
  assign link_read_enable = start || read_ahead;
  assign link_read_addr = active ? current_next : queue_page;

  logic head_stage1;
  logic head_stage2;
  logic ahead_stage1;
  logic ahead_stage2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_stage1 <= 1'b0;
      head_stage2 <= 1'b0;
      ahead_stage1 <= 1'b0;
      ahead_stage2 <= 1'b0;
    end else begin
      head_stage1 <= start;
      head_stage2 <= head_stage1;
      ahead_stage1 <= read_ahead;
      ahead_stage2 <= ahead_stage1;
    end
  end

  // decode the returned link word
  logic       link_last_page;
  logic [5:0] link_bytes;
  logic [5:0] link_bytes_less;
  logic [2:0] link_last_word;
  logic [3:0] link_keep;

  logic [19:0] link_dsid;

  assign link_last_page = link_read_data[LINK_LAST_BIT];
  assign link_bytes = link_read_data[LINK_BYTES_LSB +: 6];
  assign link_bytes_less = link_bytes - 6'd1;

  // A page that is not the last holds eight words, and its head page's bytes field holds DSID bits.
  assign link_last_word = link_last_page ? link_bytes_less[4:2] : 3'd7;

  assign link_dsid = {link_last_page ? link_read_data[LINK_DSID_LAST_LSB +: 6]
                                     : link_read_data[LINK_BYTES_LSB +: 6],
                      link_read_data[LINK_DSID_LOW_LSB +: 14]};

  always_comb begin
    case (link_bytes[1:0])
      2'd1:    link_keep = 4'b0001;
      2'd2:    link_keep = 4'b0011;
      2'd3:    link_keep = 4'b0111;
      default: link_keep = 4'b1111;
    endcase
  end

  // walk control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
      current_known <= 1'b0;
      next_requested <= 1'b0;
      next_known <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (free_valid && free_ready) begin
        free_valid <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
        current_known <= 1'b0;
        next_requested <= 1'b0;
        next_known <= 1'b0;
      end else if (continue_read && frame_end) begin
        active <= 1'b0;
        free_valid <= 1'b1;
      end else if (continue_read && page_switch) begin
        next_requested <= 1'b0;
        next_known <= 1'b0;
      end else begin
        if (read_ahead) begin
          next_requested <= 1'b1;
        end
        if (head_stage2) begin
          current_known <= 1'b1;
        end
        if (ahead_stage2) begin
          next_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_page <= queue_page;
      current_word <= 3'd1;
      frame_head <= queue_page;
      frame_pages <= 6'd1;
    end else if (continue_read && page_switch) begin
      current_page <= current_next;
      current_word <= 3'd0;
      current_last_page <= next_last_page;
      current_last_word <= next_last_word;
      current_keep <= next_keep;
      current_next <= next_next;
      frame_pages <= frame_pages + 6'd1;
    end else begin
      if (continue_read) begin
        current_word <= current_word + 3'd1;
      end
      if (head_stage2) begin
        current_last_page <= link_last_page;
        current_last_word <= link_last_word;
        current_keep <= link_keep;
        current_next <= link_read_data[LINK_NEXT_LSB +: 8];
        frame_priority <= link_read_data[LINK_PRIORITY_LSB +: 3];
        frame_dsid <= link_dsid;
      end
      if (ahead_stage2) begin
        next_last_page <= link_last_page;
        next_last_word <= link_last_word;
        next_keep <= link_keep;
        next_next <= link_read_data[LINK_NEXT_LSB +: 8];
      end
    end
  end

  // chain free after the last read
  always_ff @(posedge clk) begin
    if (issue_last) begin
      free_head <= frame_head;
      free_tail <= current_page;
      free_pages <= frame_pages;
    end
  end

  // read tags, aligned with the bank output registers
  logic        tag1_valid;
  logic [1:0]  tag1_bank;
  logic        tag1_last;
  logic [3:0]  tag1_keep;
  logic        tag1_first;
  logic        tag2_valid;
  logic [1:0]  tag2_bank;
  logic        tag2_last;
  logic [3:0]  tag2_keep;
  logic        tag2_first;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag1_bank <= issue_page[7:6];
      tag1_last <= issue_last;
      tag1_keep <= issue_last ? current_keep : 4'b1111;
      tag1_first <= start;
    end
    if (tag1_valid) begin
      tag2_bank <= tag1_bank;
      tag2_last <= tag1_last;
      tag2_keep <= tag1_keep;
      tag2_first <= tag1_first;
    end
  end

  // word 0 arrives with the head link word, which carries the priority and the DSID
  logic [2:0]  arrival_priority;
  logic [19:0] arrival_dsid;
  logic [31:0] arrival_data;

  assign arrival_priority = tag2_first ? link_read_data[LINK_PRIORITY_LSB +: 3] : frame_priority;
  assign arrival_dsid = tag2_first ? link_dsid : frame_dsid;
  assign arrival_data = bank_read_data[32*tag2_bank +: 32];

  rsq_egress_output u_output (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .arrival_valid (tag2_valid),
    .arrival_data  (arrival_data),
    .arrival_keep  (tag2_keep),
    .arrival_last  (tag2_last),
    .arrival_user  ({arrival_priority, arrival_dsid}),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .egress_tuser  (egress_tuser),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .transfer      (transfer),
    .event_frame   (event_frame)
  );

  // credit count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits_used <= 3'd0;
    end else if (issue && !transfer) begin
      credits_used <= credits_used + 3'd1;
    end else if (transfer && !issue) begin
      credits_used <= credits_used - 3'd1;
    end
  end

  // Checks start after the first reset, because the registers are random before it.
  logic checks_on;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  // check that link words return only where they were asked for
  always_ff @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (!(start && ahead_stage2));
      assert (!(head_stage2 && ahead_stage2));
      assert (credits_used <= CREDITS);
    end
  end

endmodule
