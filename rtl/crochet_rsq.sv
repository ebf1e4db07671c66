// Crochet-RSQ bonding resequencer

module crochet_rsq #(
  parameter int CONTEXTS = 50
) (
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // lanes
  input  logic [63:0] lane_data,
  input  logic [7:0]  lane_valid,
  input  logic [7:0]  lane_start,
  input  logic [7:0]  lane_end,
  input  logic [7:0]  lane_error,

  // egress stream
  output logic [31:0] egress_tdata,
  output logic [3:0]  egress_tkeep,
  output logic        egress_tlast,
  output logic [22:0] egress_tuser,
  output logic        egress_tvalid,
  input  logic        egress_tready,

  // register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,

  // scan
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import rsq_pkg::*;

  // clocks and resets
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

  rsq_clock_reset u_clock_reset (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .clk_scan           (clk_scan),
    .scan_mode          (scan_mode),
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

  // lanes
  logic [LANES-1:0]    reserve_request;
  logic [LANES*6-1:0]  reserve_pages;
  logic [LANES-1:0]    reserve_done;
  logic [LANES-1:0]    reserve_granted;
  logic [LANES-1:0]    word_valid;
  logic [LANES*32-1:0] word_data;
  logic [LANES*3-1:0]  word_bytes;
  logic [LANES-1:0]    word_last;
  logic [LANES-1:0]    word_pop;
  logic [LANES-1:0]    info_valid;
  logic [LANES-1:0]    info_good;
  logic [LANES*20-1:0] info_dsid;
  logic [LANES*16-1:0] info_sequence;
  logic [LANES-1:0]    info_change_count;
  logic [LANES*3-1:0]  info_priority;
  logic [LANES-1:0]    info_has_sequence;
  logic [LANES-1:0]    info_pop;
  logic [LANES-1:0]    lane_event_good;
  logic [LANES-1:0]    lane_event_hcs_error;
  logic [LANES-1:0]    lane_event_crc_error;
  logic [LANES-1:0]    lane_event_length_error;
  logic [LANES-1:0]    lane_event_type_drop;
  logic [LANES-1:0]    lane_event_admission_drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rsq_lane u_lane (
      .clk_quarter          (clk_quarter_root),
      .quarter_reset        (quarter_reset),
      .clk_half             (clk_half_root),
      .half_reset           (half_reset),
      .scan_en              (scan_en),
      .pin_data             (lane_data[8*lane +: 8]),
      .pin_valid            (lane_valid[lane]),
      .pin_start            (lane_start[lane]),
      .pin_end              (lane_end[lane]),
      .pin_error            (lane_error[lane]),
      .reserve_request      (reserve_request[lane]),
      .reserve_pages        (reserve_pages[6*lane +: 6]),
      .reserve_done         (reserve_done[lane]),
      .reserve_granted      (reserve_granted[lane]),
      .word_valid           (word_valid[lane]),
      .word_data            (word_data[32*lane +: 32]),
      .word_bytes           (word_bytes[3*lane +: 3]),
      .word_last            (word_last[lane]),
      .word_pop             (word_pop[lane]),
      .info_valid           (info_valid[lane]),
      .info_good            (info_good[lane]),
      .info_dsid            (info_dsid[20*lane +: 20]),
      .info_sequence        (info_sequence[16*lane +: 16]),
      .info_change_count    (info_change_count[lane]),
      .info_priority        (info_priority[3*lane +: 3]),
      .info_has_sequence    (info_has_sequence[lane]),
      .info_pop             (info_pop[lane]),
      .event_good           (lane_event_good[lane]),
      .event_hcs_error      (lane_event_hcs_error[lane]),
      .event_crc_error      (lane_event_crc_error[lane]),
      .event_length_error   (lane_event_length_error[lane]),
      .event_type_drop      (lane_event_type_drop[lane]),
      .event_admission_drop (lane_event_admission_drop[lane])
    );
  end

  // lane writer
  logic        bank_write_enable;
  logic [10:0] bank_write_addr;
  logic [31:0] bank_write_data;
  logic        writer_event_valid;
  logic        writer_event_refill;
  logic        writer_event_end;
  logic        writer_event_good;
  logic [2:0]  writer_event_lane;
  logic [7:0]  writer_event_head;
  logic [7:0]  writer_event_tail;
  logic [5:0]  writer_event_pages;
  logic        refill_valid;
  logic [2:0]  refill_lane;
  logic [7:0]  refill_page;
  logic        link_write_valid;
  logic [7:0]  link_write_page;
  logic [31:0] link_write_data;
  logic        writer_descriptor_valid;
  logic        writer_descriptor_ready;
  logic [7:0]  writer_descriptor_head;
  logic [7:0]  writer_descriptor_tail;
  logic [5:0]  writer_descriptor_pages;
  logic [19:0] writer_descriptor_dsid;
  logic [15:0] writer_descriptor_sequence;
  logic        writer_descriptor_change_count;
  logic [2:0]  writer_descriptor_priority;
  logic        writer_descriptor_has_sequence;

  rsq_lane_writer u_lane_writer (
    .clk_half            (clk_half_root),
    .half_reset          (half_reset),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_bytes          (word_bytes),
    .word_last           (word_last),
    .word_pop            (word_pop),
    .info_valid          (info_valid),
    .info_good           (info_good),
    .info_dsid           (info_dsid),
    .info_sequence       (info_sequence),
    .info_change_count   (info_change_count),
    .info_priority       (info_priority),
    .info_has_sequence   (info_has_sequence),
    .info_pop            (info_pop),
    .bank_write_enable   (bank_write_enable),
    .bank_write_addr     (bank_write_addr),
    .bank_write_data     (bank_write_data),
    .event_valid         (writer_event_valid),
    .event_refill        (writer_event_refill),
    .event_end           (writer_event_end),
    .event_good          (writer_event_good),
    .event_lane          (writer_event_lane),
    .event_head          (writer_event_head),
    .event_tail          (writer_event_tail),
    .event_pages         (writer_event_pages),
    .refill_valid        (refill_valid),
    .refill_lane         (refill_lane),
    .refill_page         (refill_page),
    .link_write_valid    (link_write_valid),
    .link_write_page     (link_write_page),
    .link_write_data     (link_write_data),
    .descriptor_valid    (writer_descriptor_valid),
    .descriptor_ready    (writer_descriptor_ready),
    .descriptor_head     (writer_descriptor_head),
    .descriptor_tail     (writer_descriptor_tail),
    .descriptor_pages    (writer_descriptor_pages),
    .descriptor_dsid     (writer_descriptor_dsid),
    .descriptor_sequence (writer_descriptor_sequence),
    .descriptor_change_count (writer_descriptor_change_count),
    .descriptor_priority (writer_descriptor_priority),
    .descriptor_has_sequence (writer_descriptor_has_sequence)
  );

  // descriptor queue on the core clock
  // It holds the descriptors that arrive while the resequencer drains a
  // context, up to 24 at line rate with the shortest frames.
  logic        descriptor_valid;
  logic        descriptor_take;
  logic [7:0]  descriptor_head;
  logic [7:0]  descriptor_tail;
  logic [5:0]  descriptor_pages;
  logic [19:0] descriptor_dsid;
  logic [15:0] descriptor_sequence;
  logic        descriptor_change_count;
  logic [2:0]  descriptor_priority;
  logic        descriptor_has_sequence;

  rsq_descriptor_queue u_descriptor_queue (
    .clk               (clk_core_root),
    .core_reset        (core_reset),
    .half_tick         (half_tick),
    .scan_en           (scan_en),
    .writer_valid      (writer_descriptor_valid),
    .writer_ready      (writer_descriptor_ready),
    .writer_descriptor ({writer_descriptor_head, writer_descriptor_tail, writer_descriptor_pages,
                         writer_descriptor_dsid, writer_descriptor_sequence, writer_descriptor_change_count,
                         writer_descriptor_priority, writer_descriptor_has_sequence}),
    .queue_valid       (descriptor_valid),
    .queue_take        (descriptor_take),
    .queue_descriptor  ({descriptor_head, descriptor_tail, descriptor_pages, descriptor_dsid,
                         descriptor_sequence, descriptor_change_count, descriptor_priority,
                         descriptor_has_sequence})
  );

  // data banks
  logic [3:0]  bank_read_enable;
  logic [8:0]  bank_read_addr;
  logic [127:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rsq_sram_32x512 u_bank (
      .write_clk    (clk_half_root),
      .scan_en      (scan_en),
      .write_enable (bank_write_enable && bank_write_addr[10:9] == bank),
      .write_addr   (bank_write_addr[8:0]),
      .write_data   (bank_write_data),
      .read_clk     (clk_core_root),
      .read_enable  (bank_read_enable[bank]),
      .read_addr    (bank_read_addr),
      .read_data    (bank_read_data[32*bank +: 32])
    );
  end

  // page manager and link memory
  logic        link_port0_enable;
  logic        link_port0_write;
  logic [7:0]  link_port0_addr;
  logic [31:0] link_port0_write_data;
  logic [31:0] link_port0_read_data;
  logic        link_port1_enable;
  logic [7:0]  link_port1_addr;
  logic [31:0] link_port1_read_data;
  logic        drop_free_valid;
  logic        drop_free_ready;
  logic [7:0]  drop_free_head;
  logic [7:0]  drop_free_tail;
  logic [5:0]  drop_free_pages;
  logic        egress_free_valid;
  logic        egress_free_ready;
  logic [7:0]  egress_free_head;
  logic [7:0]  egress_free_tail;
  logic [5:0]  egress_free_pages;
  logic [8:0]  free_pages;
  logic [7:0]  entries_used;
  logic        frame_held;
  logic        frame_unheld;

  rsq_page_manager u_page_manager (
    .clk                   (clk_core_root),
    .core_reset            (core_reset),
    .half_tick             (half_tick),
    .quarter_tick          (quarter_tick),
    .scan_en               (scan_en),
    .reserve_request       (reserve_request),
    .reserve_pages         (reserve_pages),
    .reserve_done          (reserve_done),
    .reserve_granted       (reserve_granted),
    .writer_event_valid    (writer_event_valid),
    .writer_event_refill   (writer_event_refill),
    .writer_event_end      (writer_event_end),
    .writer_event_good     (writer_event_good),
    .writer_event_lane     (writer_event_lane),
    .writer_event_head     (writer_event_head),
    .writer_event_tail     (writer_event_tail),
    .writer_event_pages    (writer_event_pages),
    .refill_valid          (refill_valid),
    .refill_lane           (refill_lane),
    .refill_page           (refill_page),
    .link_write_valid      (link_write_valid),
    .link_write_page       (link_write_page),
    .link_write_data       (link_write_data),
    .frame_held            (frame_held),
    .frame_unheld          (frame_unheld),
    .drop_free_valid       (drop_free_valid),
    .drop_free_ready       (drop_free_ready),
    .drop_free_head        (drop_free_head),
    .drop_free_tail        (drop_free_tail),
    .drop_free_pages       (drop_free_pages),
    .egress_free_valid     (egress_free_valid),
    .egress_free_ready     (egress_free_ready),
    .egress_free_head      (egress_free_head),
    .egress_free_tail      (egress_free_tail),
    .egress_free_pages     (egress_free_pages),
    .link_port0_enable     (link_port0_enable),
    .link_port0_write      (link_port0_write),
    .link_port0_addr       (link_port0_addr),
    .link_port0_write_data (link_port0_write_data),
    .link_port0_read_data  (link_port0_read_data),
    .free_pages            (free_pages),
    .entries_used          (entries_used)
  );

  rsq_sram_32x256 u_link_memory (
    .clk              (clk_core_root),
    .scan_en          (scan_en),
    .port0_enable     (link_port0_enable),
    .port0_write      (link_port0_write),
    .port0_addr       (link_port0_addr),
    .port0_write_data (link_port0_write_data),
    .port0_read_data  (link_port0_read_data),
    .port1_enable     (link_port1_enable),
    .port1_addr       (link_port1_addr),
    .port1_read_data  (link_port1_read_data)
  );

  // resequencer, skew timer and their memories
  logic        register_valid;
  logic        register_write;
  logic [8:0]  register_addr;
  logic [31:0] register_write_data;
  logic        register_ready;
  logic [31:0] register_read_data;
  logic [8:0]  low_water;
  logic        hold_under_pressure;
  logic        euro_tick;
  logic        release_valid;
  logic        release_ready;
  logic [7:0]  release_head;
  logic        event_unmatched;
  logic        context_port0_enable;
  logic        context_port0_write;
  logic [7:0]  context_port0_addr;
  logic [31:0] context_port0_write_data;
  logic [31:0] context_port0_read_data;
  logic        context_port1_enable;
  logic [7:0]  context_port1_addr;
  logic [31:0] context_port1_read_data;
  logic [1:0]  window_port0_enable;
  logic [1:0]  window_port0_write;
  logic [19:0] window_port0_addr;
  logic [15:0] window_port0_write_data;
  logic [15:0] window_port0_read_data;
  logic [1:0]  window_port1_enable;
  logic [19:0] window_port1_addr;
  logic [15:0] window_port1_read_data;

  rsq_resequencer #(
    .CONTEXTS (CONTEXTS)
  ) u_resequencer (
    .clk                      (clk_core_root),
    .core_reset               (core_reset),
    .half_tick                (half_tick),
    .scan_en                  (scan_en),
    .descriptor_valid         (descriptor_valid),
    .descriptor_take          (descriptor_take),
    .descriptor_head          (descriptor_head),
    .descriptor_tail          (descriptor_tail),
    .descriptor_pages         (descriptor_pages),
    .descriptor_dsid          (descriptor_dsid),
    .descriptor_sequence      (descriptor_sequence),
    .descriptor_change_count  (descriptor_change_count),
    .descriptor_priority      (descriptor_priority),
    .descriptor_has_sequence  (descriptor_has_sequence),
    .register_valid           (register_valid),
    .register_write           (register_write),
    .register_addr            (register_addr),
    .register_write_data      (register_write_data),
    .register_ready           (register_ready),
    .register_read_data       (register_read_data),
    .free_pages               (free_pages),
    .low_water                (low_water),
    .hold_under_pressure      (hold_under_pressure),
    .euro_tick                (euro_tick),
    .release_valid            (release_valid),
    .release_ready            (release_ready),
    .release_head             (release_head),
    .frame_held               (frame_held),
    .frame_unheld             (frame_unheld),
    .drop_free_valid          (drop_free_valid),
    .drop_free_ready          (drop_free_ready),
    .drop_free_head           (drop_free_head),
    .drop_free_tail           (drop_free_tail),
    .drop_free_pages          (drop_free_pages),
    .event_unmatched          (event_unmatched),
    .context_port0_enable     (context_port0_enable),
    .context_port0_write      (context_port0_write),
    .context_port0_addr       (context_port0_addr),
    .context_port0_write_data (context_port0_write_data),
    .context_port0_read_data  (context_port0_read_data),
    .context_port1_enable     (context_port1_enable),
    .context_port1_addr       (context_port1_addr),
    .context_port1_read_data  (context_port1_read_data),
    .window_port0_enable      (window_port0_enable),
    .window_port0_write       (window_port0_write),
    .window_port0_addr        (window_port0_addr),
    .window_port0_write_data  (window_port0_write_data),
    .window_port0_read_data   (window_port0_read_data),
    .window_port1_enable      (window_port1_enable),
    .window_port1_addr        (window_port1_addr),
    .window_port1_read_data   (window_port1_read_data)
  );

  rsq_sram_32x256 u_context_memory (
    .clk              (clk_core_root),
    .scan_en          (scan_en),
    .port0_enable     (context_port0_enable),
    .port0_write      (context_port0_write),
    .port0_addr       (context_port0_addr),
    .port0_write_data (context_port0_write_data),
    .port0_read_data  (context_port0_read_data),
    .port1_enable     (context_port1_enable),
    .port1_addr       (context_port1_addr),
    .port1_read_data  (context_port1_read_data)
  );

  for (genvar window = 0; window < 2; window++) begin : g_window
    rsq_sram_8x1024 u_window_memory (
      .clk              (clk_core_root),
      .scan_en          (scan_en),
      .port0_enable     (window_port0_enable[window]),
      .port0_write      (window_port0_write[window]),
      .port0_addr       (window_port0_addr[10*window +: 10]),
      .port0_write_data (window_port0_write_data[8*window +: 8]),
      .port0_read_data  (window_port0_read_data[8*window +: 8]),
      .port1_enable     (window_port1_enable[window]),
      .port1_addr       (window_port1_addr[10*window +: 10]),
      .port1_read_data  (window_port1_read_data[8*window +: 8])
    );
  end

  // egress
  logic event_egress_frame;

  rsq_egress u_egress (
    .clk                 (clk_core_root),
    .core_reset          (core_reset),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_head        (release_head),
    .link_read_enable    (link_port1_enable),
    .link_read_addr      (link_port1_addr),
    .link_read_data      (link_port1_read_data),
    .bank_read_enable    (bank_read_enable),
    .bank_read_addr      (bank_read_addr),
    .bank_read_data      (bank_read_data),
    .free_valid          (egress_free_valid),
    .free_ready          (egress_free_ready),
    .free_head           (egress_free_head),
    .free_tail           (egress_free_tail),
    .free_pages          (egress_free_pages),
    .egress_tdata        (egress_tdata),
    .egress_tkeep        (egress_tkeep),
    .egress_tlast        (egress_tlast),
    .egress_tuser        (egress_tuser),
    .egress_tvalid       (egress_tvalid),
    .egress_tready       (egress_tready),
    .event_frame         (event_egress_frame)
  );

  // registers and ring bridge
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic [1:0]  bridge_status;

  rsq_registers #(
    .CONTEXTS (CONTEXTS)
  ) u_registers (
    .clk                       (clk_core_root),
    .core_reset                (core_reset),
    .quarter_tick              (quarter_tick),
    .scan_en                   (scan_en),
    .ring_reset_in_core        (ring_reset_in_core),
    .bridge_request            (bridge_request),
    .bridge_write              (bridge_write),
    .bridge_addr               (bridge_addr),
    .bridge_write_data         (bridge_write_data),
    .bridge_acknowledge        (bridge_acknowledge),
    .bridge_read_data          (bridge_read_data),
    .bridge_status             (bridge_status),
    .lane_event_good           (lane_event_good),
    .lane_event_hcs_error      (lane_event_hcs_error),
    .lane_event_crc_error      (lane_event_crc_error),
    .lane_event_length_error   (lane_event_length_error),
    .lane_event_type_drop      (lane_event_type_drop),
    .lane_event_admission_drop (lane_event_admission_drop),
    .event_unmatched           (event_unmatched),
    .event_egress_frame        (event_egress_frame),
    .free_pages                (free_pages),
    .entries_used              (entries_used),
    .low_water                 (low_water),
    .hold_under_pressure       (hold_under_pressure),
    .euro_tick                 (euro_tick),
    .register_valid            (register_valid),
    .register_write            (register_write),
    .register_addr             (register_addr),
    .register_write_data       (register_write_data),
    .register_ready            (register_ready),
    .register_read_data        (register_read_data)
  );

  rsq_ring_node u_ring_node (
    .clk                (clk_ring_root),
    .ring_reset_n       (ring_reset_n),
    .core_reset_in_ring (core_reset_in_ring),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_start      (ring_in_start),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_start     (ring_out_start),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_addr        (bridge_addr),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_status      (bridge_status)
  );

  // scan chain ends, stitched after placement
  assign scan_out = 8'h00;

endmodule
