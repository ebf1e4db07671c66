// Data bank wrapper

module rsq_sram_32x512 (
  input  logic        write_clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] dout_port0;
  logic [31:0] dout_port1;
  logic        read_pending;
  logic        write_macro_clk;
  logic        read_macro_clk;

  // clock each port only in the cycles that its chip select enables
  // The gate's enable is the chip select's own signal, so the port sees
  // the same edges as before in every enabled cycle. The read data
  // register stays on the free clock, since it samples the cycle after.
  rsq_clock_gate u_port0_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_macro_clk)
  );

  rsq_clock_gate u_port1_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_macro_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_macro_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (dout_port0),
    .clk1   (read_macro_clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (dout_port1)
  );

  // register the read data next to the macro
  always_ff @(posedge read_clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= dout_port1;
    end
  end

endmodule
