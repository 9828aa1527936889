// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  reg clk_pix = 1'b0;
  reg clk_apb = 1'b0;
  reg rst_pix_n = 1'b0;
  reg rst_apb_n = 1'b0;
  reg pix_in_de = 1'b0;
  reg pix_in_hs = 1'b0;
  reg pix_in_vs = 1'b0;
  reg [159:0] pix_in_data = 160'd0;
  reg cap_ready = 1'b1;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire pix_out_de;
  wire pix_out_hs;
  wire pix_out_vs;
  wire [159:0] pix_out_data;
  wire cap_valid;
  wire [31:0] cap_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  integer checks = 0;
  integer unknown = 0;
  reg checking = 1'b0;

  garrya_hsu dut (
    .clk_pix(clk_pix), .rst_pix_n(rst_pix_n),
    .pix_in_de(pix_in_de), .pix_in_hs(pix_in_hs), .pix_in_vs(pix_in_vs), .pix_in_data(pix_in_data),
    .pix_out_de(pix_out_de), .pix_out_hs(pix_out_hs), .pix_out_vs(pix_out_vs), .pix_out_data(pix_out_data),
    .cap_valid(cap_valid), .cap_data(cap_data), .cap_ready(cap_ready),
    .clk_apb(clk_apb), .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // clocks
  always #6.6665 clk_pix = ~clk_pix;
  always #10 clk_apb = ~clk_apb;

  // check pixel-side controls
  always @(negedge clk_pix) begin
    if (checking) begin
      checks = checks + 1;
      if (^{pix_out_de, pix_out_hs, pix_out_vs, cap_valid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("fourstate: unknown pixel control at %0t ns: de=%b hs=%b vs=%b cap_valid=%b",
                   $time, pix_out_de, pix_out_hs, pix_out_vs, cap_valid);
      end
    end
  end

  // check APB-side controls
  always @(negedge clk_apb) begin
    if (checking) begin
      checks = checks + 1;
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("fourstate: unknown APB control at %0t ns: pready=%b pslverr=%b",
                   $time, apb_pready, apb_pslverr);
      end
    end
  end

  initial begin
    $display("fourstate: resets asserted");
    repeat (3) @(posedge clk_apb);
    checking = 1'b1;
    repeat (8) @(posedge clk_apb);

    // release resets
    @(posedge clk_pix);
    rst_pix_n = 1'b1;
    @(posedge clk_apb);
    rst_apb_n = 1'b1;
    $display("fourstate: resets released");

    // read CTRL once the APB side is out of reset
    repeat (4) @(posedge clk_apb);
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge clk_apb);
    apb_penable = 1'b1;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1) @(posedge clk_apb);
    $display("fourstate: CTRL reads %h", apb_prdata);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // idle with a VS pulse and one short line
    repeat (20) @(posedge clk_pix);
    pix_in_vs = 1'b1;
    repeat (5) @(posedge clk_pix);
    pix_in_vs = 1'b0;
    repeat (20) @(posedge clk_pix);
    pix_in_de = 1'b1;
    repeat (16) @(posedge clk_pix);
    pix_in_de = 1'b0;
    repeat (200) @(posedge clk_pix);

    $display("fourstate: %0d checks, %0d with an unknown control output", checks, unknown);
    if (checks > 0 && unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
