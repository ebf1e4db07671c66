// Window memory wrapper

module rsq_sram_8x1024 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [9:0]  port0_addr,
  input  logic [7:0]  port0_write_data,
  output logic [7:0]  port0_read_data,
  input  logic        port1_enable,
  input  logic [9:0]  port1_addr,
  output logic [7:0]  port1_read_data
);

  logic [7:0]  dout_port0;
  logic [7:0]  dout_port1;
  logic        port0_read_pending;
  logic        port1_read_pending;
  logic        port0_clk;
  logic        port1_clk;

  // clock each port only in the cycles that its chip select enables
  // The gate's enable is the chip select's own signal, so the port sees
  // the same edges as before in every enabled cycle. The read data
  // registers stay on the free clock, since they sample the cycle after.
  rsq_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  rsq_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_enable),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (1'b1),
    .addr0  (port0_addr),
    .din0   (port0_write_data),
    .dout0  (dout_port0),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (dout_port1)
  );

  // register the read data next to the macro
  always_ff @(posedge clk) begin
    port0_read_pending <= port0_enable & ~port0_write;
    port1_read_pending <= port1_enable;
  end

  always_ff @(posedge clk) begin
    if (port0_read_pending) begin
      port0_read_data <= dout_port0;
    end
  end

  always_ff @(posedge clk) begin
    if (port1_read_pending) begin
      port1_read_data <= dout_port1;
    end
  end

endmodule
