// SRAM wrapper, 512 x 32

module hsu_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_clk;
  logic        read_q;
  logic [31:0] dout;
  logic [31:0] rdata_q;
  logic [31:0] unused_dout1;

  // Clock the macro only on an access
  // The macro draws its clock power on every edge, selected or not. The
  // read and capture registers below stay on the free clock.
  hsu_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (cs),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  // use port 0 only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  (unused_dout1)
  );

  // remember a read for the next edge
  always_ff @(posedge clk) begin
    read_q <= cs & ~we;
  end

  // Capture the falling-edge output only after a read. Between reads the
  // macro drives X after each rising edge, so the last word is held here.
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= dout;
    end
  end

  assign rdata = rdata_q;

endmodule
