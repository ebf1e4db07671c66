// Clocks and resets

module rsq_clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_core_root,
  output logic clk_half_root,
  output logic clk_quarter_root,
  output logic clk_ring_root,
  output logic core_reset,
  output logic half_reset,
  output logic quarter_reset,
  output logic half_tick,
  output logic quarter_tick,
  output logic ring_reset_n,
  output logic core_reset_in_ring,
  output logic ring_reset_in_core
);

  // core root
  rsq_clock_mux u_core_mux (
    .clk_functional (clk_core),
    .clk_test       (clk_scan),
    .select_test    (scan_mode),
    .clk_out        (clk_core_root)
  );

  // core reset register
  always_ff @(posedge clk_core_root) begin
    core_reset <= !rst_core_n;
  end

  logic core_reset_held;

  always_ff @(posedge clk_core_root) begin
    core_reset_held <= core_reset;
  end

  // E0 is the edge after the first edge that samples rst_core_n high
  // The release is taken from registers, because rst_core_n may reach only
  // registers of the core tree. The divider flops sit at the tree's root, and
  // a port path into them would miss the port budget and the port skew.
  logic release_edge;

  assign release_edge = core_reset_held && !core_reset;

  // dividers
  // These two flops drive only the half and quarter clock muxes. They have no
  // reset and keep toggling while rst_core_n is low, so that the divided
  // domains see their own reset edges, and release_edge aligns the phase.
  logic half_divider;
  logic quarter_divider;

  always_ff @(posedge clk_core_root) begin
    if (release_edge) begin
      half_divider <= 1'b1;
      quarter_divider <= 1'b1;
    end else begin
      half_divider <= !half_divider;
      if (!half_divider) begin
        quarter_divider <= !quarter_divider;
      end
    end
  end

  // phase copies for the ticks
  // These duplicate the dividers so that the divided clock nets reach clock
  // pins only. The flow must keep them apart from half_divider and
  // quarter_divider.
  logic half_phase;
  logic quarter_phase;
  logic half_phase_next;
  logic quarter_phase_next;

  always_comb begin
    if (release_edge) begin
      half_phase_next = 1'b1;
      quarter_phase_next = 1'b1;
    end else begin
      half_phase_next = !half_phase;
      quarter_phase_next = half_phase ? quarter_phase : !quarter_phase;
    end
  end

  always_ff @(posedge clk_core_root) begin
    half_phase <= half_phase_next;
    quarter_phase <= quarter_phase_next;
  end

  // ticks mark the core cycle that ends at a divided rising edge
  // The core reset clears them, which is the value that the phase copies'
  // load at E0 gives, so that every reader (the lane-counting arm, the page
  // manager's slot and the quarter launch enable) samples a known tick on E0
  // itself. Their sequence from E0 on is the same as without the clear.
  always_ff @(posedge clk_core_root) begin
    if (core_reset) begin
      half_tick <= 1'b0;
      quarter_tick <= 1'b0;
    end else begin
      half_tick <= !half_phase_next;
      quarter_tick <= !half_phase_next && !quarter_phase_next;
    end
  end

  // divided roots
  rsq_clock_mux u_half_mux (
    .clk_functional (half_divider),
    .clk_test       (clk_scan),
    .select_test    (scan_mode),
    .clk_out        (clk_half_root)
  );

  rsq_clock_mux u_quarter_mux (
    .clk_functional (quarter_divider),
    .clk_test       (clk_scan),
    .select_test    (scan_mode),
    .clk_out        (clk_quarter_root)
  );

  // stretch the reset four edges past E0
  // The divided domains must see their reset on two of their own edges after
  // E0 as well, because in a four-state simulation from power-up the dividers
  // are unknown until they load at E0, and so is every divided register.
  logic [3:0] reset_tail;

  always_ff @(posedge clk_core_root) begin
    reset_tail <= {reset_tail[2:0], core_reset_held};
  end

  // reset source for the divided and ring domains
  // This copy changes only on core edges where neither divided clock rises,
  // so a half or quarter register never samples it on the edge that changes
  // it. Zero-delay simulation of the netlist updates the divider in the same
  // step as every core register, and only such a launch gives the same
  // result there as in silicon. The release falls on E0+5.
  // Before the first E0 the ticks need not match the dividers, and they are
  // unknown in a four-state simulation, because the phase copies load only
  // at E0. A reset held for a second edge therefore also loads the copy.
  // After an earlier E0 this load only repeats what the tick path did.
  logic core_reset_delayed;

  always_ff @(posedge clk_core_root) begin
    if (!half_tick || (core_reset && core_reset_held)) begin
      core_reset_delayed <= reset_tail[3];
    end
  end

  // half and quarter resets, held two of their own edges after E0+4
  // The second stage also takes the source directly, so that it is known on
  // the first divided edge after E0 that loads anything known.
  logic half_reset_first;
  logic quarter_reset_first;

  always_ff @(posedge clk_half_root) begin
    half_reset_first <= core_reset_delayed;
    half_reset <= half_reset_first || core_reset_delayed;
  end

  always_ff @(posedge clk_quarter_root) begin
    quarter_reset_first <= core_reset_delayed;
    quarter_reset <= quarter_reset_first || core_reset_delayed;
  end

  // ring root
  rsq_clock_mux u_ring_mux (
    .clk_functional (clk_ring),
    .clk_test       (clk_scan),
    .select_test    (scan_mode),
    .clk_out        (clk_ring_root)
  );

  // ring reset, asserted at once and released on a ring edge
  // scan_mode holds the synchronizer and its output inactive during shift.
  logic ring_pin_reset_n;
  logic ring_reset_released;

  assign ring_pin_reset_n = rst_ring_n || scan_mode;

  rsq_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_reset_sync (
    .clk      (clk_ring_root),
    .reset_n  (ring_pin_reset_n),
    .async_in (1'b1),
    .sync_out (ring_reset_released)
  );

  assign ring_reset_n = ring_reset_released || scan_mode;

  // core reset into the ring domain
  rsq_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk_ring_root),
    .reset_n  (ring_reset_n),
    .async_in (core_reset_delayed),
    .sync_out (core_reset_in_ring)
  );

  // ring reset flag, set at once and cleared on the first ring edge after release
  logic ring_reset_flag;

  always_ff @(posedge clk_ring_root or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_reset_flag <= 1'b1;
    end else begin
      ring_reset_flag <= 1'b0;
    end
  end

  // ring reset into the core domain
  rsq_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_reset_core_sync (
    .clk      (clk_core_root),
    .reset_n  (1'b1),
    .async_in (ring_reset_flag),
    .sync_out (ring_reset_in_core)
  );

endmodule
