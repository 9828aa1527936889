// Garrya-HSU bench: STATUS across an APB reset while the pixel domain is in reset
//
// A directed bench at the ports of garrya_hsu, beside the main testbench. It
// builds maps on a 64 x 32 raster until STATUS reads MAP_USED 1, holds the
// pixel domain in reset, and then resets the APB domain. No status transfer
// can run while the pixel domain is in reset, so every STATUS read from the
// end of the APB reset to the release of rst_pix_n shows the reset values of
// the interface's register table, and a register that kept its value through
// the APB reset shows. The main testbench resets the APB domain only while
// the pixel domain runs, and its first STATUS read after that reset always
// follows a status transfer, which overwrites any such register.
//
// Checks, each a BENCH FAIL line when it fails:
//   1. STATUS reads 0 after both resets.
//   2. Frames are counted, and a frame that follows a completed update sets
//      MAP_USED within six frames.
//   3. While rst_pix_n is held low, STATUS keeps the last values delivered.
//   4. After an APB reset with rst_pix_n still low, STATUS reads 0, nine
//      times over about 60 clk_apb cycles.
//   5. Within 16 clk_apb plus 16 clk_pix cycles of the release of rst_pix_n,
//      with no frame start since, STATUS reads 0.

`timescale 1ns/1ps

module hsu_status_reset_tb;

  localparam real PERIOD_APB = 20.0;

  // raster: 64 x 32 pixels, four pixels per clock
  localparam int ACT = 16;
  localparam int LINES = 32;
  localparam int HBLANK = 48;
  localparam int VS_LEN = 8;
  localparam int BACK = 40;
  localparam int FRONT = 3000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  real period_pix = 13.333;
  int errors = 0;

  // DUT ports
  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic pix_in_de = 1'b0;
  logic pix_in_hs = 1'b0;
  logic pix_in_vs = 1'b0;
  logic [159:0] pix_in_data = '0;
  logic pix_out_de, pix_out_hs, pix_out_vs;
  logic [159:0] pix_out_data;
  logic cap_valid;
  logic [31:0] cap_data;
  logic cap_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // clocks; clk_apb starts at an odd offset to the pixel clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_pix));
    forever #(period_pix / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #3.217;
    forever #(PERIOD_APB / 2.0) clk_apb = ~clk_apb;
  end

  // watchdog: the whole run takes about 0.4 ms
  initial begin
    #(3.0e6);
    $display("BENCH FAIL at %0.3f us: watchdog", $realtime / 1000.0);
    $finish;
  end

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, msg);
  endfunction

  function automatic string status_text(logic [31:0] d);
    return $sformatf("0x%08h (FRAME_COUNT %0d, MAP_USED %0b, sticky %04b)", d, d[31:16], d[4], d[3:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // APB master: setup phase at a falling edge of clk_apb, access phase at the
  // next, completed on the rising edge with apb_pready high

  task automatic apb(bit wr, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = wr;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) fail($sformatf("apb_pready stayed low for 64 cycles at address 0x%03h", addr));
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr at address 0x%03h", addr));
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wr(logic [11:0] addr, logic [31:0] d);
    logic [31:0] r;
    apb(1'b1, addr, d, r);
  endtask

  task automatic rd(logic [11:0] addr, output logic [31:0] r);
    apb(1'b0, addr, '0, r);
  endtask

  // read STATUS and compare it with a whole word
  task automatic expect_status(logic [31:0] want, string what);
    logic [31:0] r;
    rd(STATUS, r);
    if (r !== want) fail($sformatf("%s: STATUS read %s, expected %s", what, status_text(r), status_text(want)));
  endtask

  // ---------------------------------------------------------------------------
  // pixel driver, at falling edges of clk_pix

  task automatic drive(bit de, bit hs, bit vs, logic [159:0] data);
    @(negedge clk_pix);
    pix_in_de = de;
    pix_in_hs = hs;
    pix_in_vs = vs;
    pix_in_data = data;
  endtask

  // a black frame with one bright pixel on line 10
  task automatic frame();
    for (int t = 0; t < VS_LEN; t++) drive(0, 0, 1, '0);
    for (int t = 0; t < BACK; t++) drive(0, 0, 0, '0);
    for (int y = 0; y < LINES; y++) begin
      for (int t = 0; t < ACT; t++)
        drive(1, 0, 0, (y == 10 && t == 5) ? {120'd0, 10'd512, 10'd1023, 10'd1000, 10'd900} : 160'd0);
      for (int t = 0; t < HBLANK; t++) drive(0, (t >= 8 && t < 16), 0, '0);
    end
    for (int t = 0; t < FRONT; t++) drive(0, 0, 0, '0);
  endtask

  // ---------------------------------------------------------------------------
  // the run

  initial begin
    logic [31:0] r;
    logic [31:0] held;
    int frames = 0;
    bit map_seen = 0;

    // 1. both resets, the APB side released first
    repeat (8) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    repeat (2) @(posedge clk_pix);
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    expect_status(32'h0, "after both resets");

    // 2. a 64 x 32 frame, 2 x 2 zones of 32 x 16, committed
    wr(12'h008, {8'd0, 8'd4, 9'd0, 7'd4});
    wr(12'h020, {5'd0, 11'd16, 5'd0, 11'd32});
    wr(12'h024, {11'd0, 5'd2, 10'd0, 6'd2});
    wr(12'h028, {16'd4096, 16'd2048});
    wr(CTRL, 32'h3);
    while (frames < 6 && !map_seen) begin
      frame();
      frames++;
      rd(STATUS, r);
      if (r[31:16] != 16'(frames))
        fail($sformatf("after frame %0d: STATUS read %s, expected FRAME_COUNT %0d", frames, status_text(r), frames));
      map_seen = r[4];
    end
    if (!map_seen) fail($sformatf("no frame used a map in %0d frames", frames));
    $display("[%0.3f us] frame %0d used a map", $realtime / 1000.0, frames);

    // 3. clear the events, hold the pixel domain in reset, read STATUS again
    wr(STATUS, 32'hf);
    held = {16'(frames), 11'd0, 1'b1, 4'd0};
    expect_status(held, "with the pixel domain running");
    @(posedge clk_pix);
    #(0.3 * period_pix);
    rst_pix_n = 1'b0;
    repeat (64) @(posedge clk_apb);
    expect_status(held, "with rst_pix_n held low");

    // 4. reset the APB domain for 4 cycles, rst_pix_n still low
    @(posedge clk_apb);
    #(0.3 * PERIOD_APB);
    rst_apb_n = 1'b0;
    repeat (4) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    $display("[%0.3f us] APB reset released with rst_pix_n low", $realtime / 1000.0);
    expect_status(32'h0, "first read after the APB reset, rst_pix_n low");
    for (int i = 0; i < 8; i++) begin
      repeat (3) @(posedge clk_apb);
      expect_status(32'h0, $sformatf("read %0d after the APB reset, rst_pix_n low", i + 2));
    end

    // 5. release the pixel domain; no frame start follows
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (16) @(posedge clk_apb);
    repeat (16) @(posedge clk_pix);
    expect_status(32'h0, "after the release of rst_pix_n, no frame start since");

    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
