// Bad input for the four-state check: cap_valid from a register without reset

module garrya_hsu (
  input  wire         clk_pix,
  input  wire         rst_pix_n,
  input  wire         pix_in_de,
  input  wire         pix_in_hs,
  input  wire         pix_in_vs,
  input  wire [159:0] pix_in_data,
  output reg          pix_out_de,
  output reg          pix_out_hs,
  output reg          pix_out_vs,
  output reg  [159:0] pix_out_data,
  output reg          cap_valid,
  output wire [31:0]  cap_data,
  input  wire         cap_ready,
  input  wire         clk_apb,
  input  wire         rst_apb_n,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // register the pixel stream
  always @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_out_de <= 1'b0;
      pix_out_hs <= 1'b0;
      pix_out_vs <= 1'b0;
      pix_out_data <= 160'd0;
    end else begin
      pix_out_de <= pix_in_de;
      pix_out_hs <= pix_in_hs;
      pix_out_vs <= pix_in_vs;
      pix_out_data <= pix_in_data;
    end
  end

  // hold cap_valid, missing its reset
  always @(posedge clk_pix) begin
    cap_valid <= cap_valid | pix_in_de;
  end

  assign cap_data = 32'd0;
  assign apb_prdata = 32'd0;
  assign apb_pready = rst_apb_n;
  assign apb_pslverr = 1'b0;
  assign scan_out = 8'd0;

endmodule
