// Garrya-HSU testbench

`timescale 1ns/1ps

module garrya_hsu_tb;

  import hsu_pkg::*;
  import hsu_ref_pkg::*;

  localparam real PERIOD_APB = 20.0;

  // run options
  string test = "workload";
  string cases_dir = "tests/cases/";
  int seed = 1;
  real period_pix = 13.333;
  real watchdog_us = 30000.0;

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
  logic cap_ready = 1'b0;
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

  // values for the reset and APB pins
  logic set_rst_pix_n = 1'b0;
  logic set_rst_apb_n = 1'b0;
  logic set_psel = 1'b0;
  logic set_penable = 1'b0;
  logic set_pwrite = 1'b0;
  logic [11:0] set_paddr = '0;
  logic [31:0] set_pwdata = '0;
  event pins_set;

  // Keep every write to a DUT input out of the bench class. The simulator does
  // not see writes made inside class methods when it orders the combinational
  // logic behind an input, so the DUT would act on such a change one clock late.
  // The class sets the values above and triggers pins_set instead.
  always @(pins_set) begin
    rst_pix_n = set_rst_pix_n;
    rst_apb_n = set_rst_apb_n;
    apb_psel = set_psel;
    apb_penable = set_penable;
    apb_pwrite = set_pwrite;
    apb_paddr = set_paddr;
    apb_pwdata = set_pwdata;
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_pix));
    t_pix = period_pix;
    t_apb = PERIOD_APB;
    forever #(period_pix / 2.0) clk_pix = ~clk_pix;
  end

  // Start clk_apb at an odd offset so that its edges sweep across the pixel clock.
  initial begin
    #3.217;
    forever #(PERIOD_APB / 2.0) clk_apb = ~clk_apb;
  end

  // ---------------------------------------------------------------------------
  // state shared by the monitors and the tests

  // errors and progress
  int errors = 0;
  bit stopping = 0;

  // model copies
  hsu_world worlds [$];

  // pixel driver
  int fidx = -1;
  int cur_line = -1;
  int cur_t = -1;
  int case_line = -1;
  bit junk = 0;

  typedef struct {
    bit de;
    bit hs;
    bit vs;
    logic [159:0] data;
    int line;
    int t;
    bit new_frame;
    int cline;
  } drv_t;

  drv_t drv_q [$];
  int drv_n = 0;
  bit cea_vs = 0;

  // image
  logic [159:0] img [0:1151][0:543];

  // raster
  int act = 32;
  int lines = 64;
  int hblank = 48;
  int vs_len = 8;
  int back = 40;
  int front = 1000;
  int len_of [0:1151];
  int extra_lines = 0;
  bit vs_early = 0;
  int early_at = 0;

  // pixel monitor
  typedef enum logic [1:0] {TAG_NORMAL, TAG_ZERO, TAG_EITHER} tag_t;

  longint pclk = 0;
  longint last_rst_clk = 0;
  bit pix_rst_seen = 1;
  int since_release = 99;
  tag_t tag_ring [16];
  int pos_f [16];
  int pos_y [16];
  int pos_t [16];
  int pos_case [16];

  bit cap_pending = 0;
  logic [31:0] cap_prev = '0;
  logic [31:0] beats_seen [$];
  int ready_mode = 0;
  int ready_period = 30;
  int ready_percent = 50;
  int ready_hold = 0;
  int ready_stop = 0;

  // stream ends seen at the port
  bit last_taken = 0;
  bit stream_open = 0;
  int streams_ended = 0;
  int streams_cut = 0;

  // figures
  longint in_de_count = 0;
  longint out_de_count = 0;
  longint de_rise_in [$];
  int latency_seen = -1;
  int update_clocks_max = -1;
  int last_upd_seen = -1;
  bit count_figures = 0;
  bit in_de_q = 0;
  bit out_de_q = 0;

  // replayed case
  logic [163:0] case_expect [$];
  int case_errors = 0;

  // APB master
  bit apb_lock = 0;
  bit apb_rst_seen = 1;
  int apb_since_release = 99;
  int apb_edges = 0;

  // background polling of STATUS and CTRL
  bit polling = 0;


  function automatic void fail(string msg);
    errors++;
    if (errors <= 12) $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, msg);
    if (errors >= 12) stopping = 1;
  endfunction

  function automatic void note(string msg);
    $display("[%9.3f us] %s", $realtime / 1000.0, msg);
  endfunction

  // keep the copies that passed a check, and report when none did
  function automatic void judge(bit ok [$], string what);
    hsu_world keep [$];
    foreach (worlds[i]) if (ok[i]) keep.push_back(worlds[i]);
    if (keep.size() == 0) fail($sformatf("%s: %s", what, worlds[0].why));
    else if (keep.size() < worlds.size()) worlds = keep;
  endfunction

  function automatic void merge_worlds();
    hsu_world keep [$];
    foreach (worlds[i]) begin
      bit dup = 0;
      foreach (keep[k]) if (keep[k].same(worlds[i])) dup = 1;
      if (!dup) keep.push_back(worlds[i]);
    end
    worlds = keep;
    if (worlds.size() > 8) begin
      fail("more than eight open outcomes; the stimulus leaves too much undecided");
      worlds = worlds[0:7];
    end
  endfunction

  function automatic string pix_diff(pix_t e, pix_t o, int idx);
    string s = $sformatf("frame %0d line %0d clock %0d:", pos_f[idx], pos_y[idx], pos_t[idx]);
    if ({e.de, e.hs, e.vs} != {o.de, o.hs, o.vs})
      s = {s, $sformatf(" de/hs/vs %b%b%b, expected %b%b%b", o.de, o.hs, o.vs, e.de, e.hs, e.vs)};
    for (int k = 0; k < 4; k++)
      if (e.data[40 * k +: 40] != o.data[40 * k +: 40])
        s = {s, $sformatf(" x %0d gain %0d rgb %h, expected gain %0d rgb %h;", 4 * pos_t[idx] + k,
                          o.data[40 * k + 30 +: 10], o.data[40 * k +: 30],
                          e.data[40 * k + 30 +: 10], e.data[40 * k +: 30])};
    return s;
  endfunction

  // step every copy of the model, splitting one where an outcome is open
  function automatic void step_worlds(real t);
    hsu_world next [$];
    if (worlds.size() == 1 && worlds[0].choices(pix_in_de, pix_in_vs, t, pclk) == 0) begin
      worlds[0].step(pix_in_de, pix_in_hs, pix_in_vs, pix_in_data, pclk, t, 0);
      return;
    end
    foreach (worlds[i]) begin
      int m = worlds[i].choices(pix_in_de, pix_in_vs, t, pclk);
      hsu_world ws [$];
      int cs [$];
      for (int c = 0; c < 4; c++)
        if ((c & ~m) == 0) begin
          cs.push_back(c);
          ws.push_back((c == 0) ? worlds[i] : worlds[i].copy());
        end
      foreach (ws[k]) begin
        ws[k].step(pix_in_de, pix_in_hs, pix_in_vs, pix_in_data, pclk, t, cs[k]);
        next.push_back(ws[k]);
      end
    end
    worlds = next;
    if (worlds.size() > 1) merge_worlds();
  endfunction

  function automatic void monitor_pix();
    real t = $realtime;
    bit rst_now = pix_rst_seen || !rst_pix_n;
    int idx = int'(pclk & 15);
    int oidx = int'((pclk - 9) & 15);
    pix_t o;

    // sample at this edge
    tag_ring[idx] = rst_now ? TAG_ZERO : (since_release < 3 ? TAG_EITHER : TAG_NORMAL);
    pos_f[idx] = fidx;
    pos_y[idx] = cur_line;
    pos_t[idx] = cur_t;
    pos_case[idx] = case_line;
    if (since_release < 99) since_release++;

    step_worlds(t);

    // output of the input nine clocks ago
    o.de = pix_out_de;
    o.hs = pix_out_hs;
    o.vs = pix_out_vs;
    o.data = pix_out_data;
    if (rst_now) last_rst_clk = pclk;

    // Judge nothing before the reset has acted on the first clock edges.
    if (pclk < 2) begin
    end else if (rst_now) begin
      if (o != '0) fail($sformatf("pix_out not 0 in pixel reset: %b%b%b", o.de, o.hs, o.vs));
    end else if (pclk >= 9) begin
      // a reset after the input was taken clears it from the pipeline
      tag_t tg = (last_rst_clk > pclk - 9) ? TAG_ZERO : tag_ring[oidx];
      if (tg == TAG_ZERO) begin
        if (o != '0) fail($sformatf("pix_out not 0 for an input taken in reset (%s)", pix_diff('0, o, oidx)));
      end else if (worlds.size() == 1 && worlds[0].ring[oidx] == o) begin
      end else if (!(tg == TAG_EITHER && o == '0)) begin
        bit ok [$];
        bit any = 0;
        foreach (worlds[i]) begin
          ok.push_back(worlds[i].ring[oidx] == o);
          if (!ok[i]) worlds[i].why = pix_diff(worlds[i].ring[oidx], o, oidx);
          else any = 1;
        end
        if (!any || worlds.size() > 1) judge(ok, "pixel");
      end
      if (pos_case[oidx] >= 0 && pos_case[oidx] < case_expect.size())
        if ({1'b0, o} != case_expect[pos_case[oidx]]) begin
          case_errors++;
          if (case_errors <= 4)
            fail($sformatf("case line %0d: pix_out %h, file expects %h", pos_case[oidx], {1'b0, o},
                           case_expect[pos_case[oidx]]));
        end
    end

    // cap port
    if (pclk < 2) begin
      cap_pending = 0;
    end else if (rst_now) begin
      if (cap_valid) fail("cap_valid high in pixel reset");
      cap_pending = 0;
      last_taken = 0;
      stream_open = 0;
    end else begin
      if (cap_pending && (!cap_valid || cap_data != cap_prev))
        fail($sformatf("cap beat 0x%08h withdrawn or changed before its transfer", cap_prev));
      if (cap_valid && !cap_pending) begin
        bit ok [$];

        // only zone 0 of a new stream may follow a beat with the last-beat flag
        if (last_taken && !cap_data[31])
          fail($sformatf("cap beat 0x%08h follows the last beat of a stream but is not zone 0", cap_data));
        if (cap_data[31] && stream_open) streams_cut++;
        stream_open = !cap_data[30];
        last_taken = 0;
        foreach (worlds[i]) ok.push_back(worlds[i].cap_beat(cap_data, pclk));
        judge(ok, "cap stream");
        if (worlds[0].last_update_clocks != last_upd_seen) begin
          last_upd_seen = worlds[0].last_update_clocks;
          if (last_upd_seen > update_clocks_max) update_clocks_max = last_upd_seen;
        end
      end
      if (cap_valid && cap_ready) begin
        beats_seen.push_back(cap_data);
        if (cap_data[30]) begin
          last_taken = 1;
          streams_ended++;
        end
      end
      cap_pending = cap_valid && !cap_ready;
      cap_prev = cap_data;
    end
    if (worlds.size() == 1) begin
      if (!worlds[0].tick(pclk)) fail($sformatf("update: %s", worlds[0].why));
    end else begin
      bit ok [$];
      bit all = 1;
      foreach (worlds[i]) begin
        ok.push_back(worlds[i].tick(pclk));
        all &= ok[i];
      end
      if (!all) judge(ok, "update");
    end

    // figures
    if (count_figures && !rst_now) begin
      if (pix_in_de) in_de_count++;
      if (pix_out_de) out_de_count++;
      if (pix_in_de && !in_de_q) de_rise_in.push_back(pclk);
      if (pix_out_de && !out_de_q && de_rise_in.size() > 0) begin
        int lat = int'(pclk - de_rise_in.pop_front());
        if (latency_seen < 0) latency_seen = lat;
        else if (lat != latency_seen) fail($sformatf("latency %0d clocks, earlier %0d", lat, latency_seen));
      end
    end
    in_de_q = pix_in_de;
    out_de_q = pix_out_de;

    pix_rst_seen = !rst_pix_n;
    pclk++;
  endfunction

  always @(posedge clk_pix) monitor_pix();

  // apply the queued stimulus, idle when it runs dry
  always @(negedge clk_pix) begin
    drv_t d;
    if (drv_n > 0) begin
      d = drv_q.pop_front();
      drv_n--;
      cur_line = d.line;
      cur_t = d.t;
      case_line = d.cline;
      if (d.new_frame) fidx++;
      pix_in_de = d.de;
      pix_in_hs = d.hs;
      pix_in_vs = d.vs;
      pix_in_data = d.data;
    end else begin
      cur_line = -1;
      cur_t = -1;
      case_line = -1;
      pix_in_de = 0;
      pix_in_hs = 0;
      pix_in_vs = 0;
      pix_in_data = '0;
    end
  end

  // cap_ready patterns: 0 always, 1 one slot in ready_period clocks, 2 random, 3 held low,
  // 4 high until ready_stop beats have been taken
  always @(negedge clk_pix) begin
    case (ready_mode)
      0: cap_ready = 1'b1;
      1: cap_ready = (pclk % ready_period == 0) && ($urandom % 100 < ready_percent);
      2: begin
        if (ready_hold > 0) begin
          ready_hold--;
          cap_ready = 1'b0;
        end else begin
          cap_ready = ($urandom % 100 < ready_percent);
          if ($urandom % 400 == 0) ready_hold = 20 + $urandom % 180;
        end
      end
      4: cap_ready = (beats_seen.size() < ready_stop);
      default: cap_ready = 1'b0;
    endcase
  end

  // apb_pready stays low for six cycles after the release: two of synchronizer, four to load the held set
  always @(posedge clk_apb) begin
    if (apb_edges < 2) apb_edges++;
    else if (apb_rst_seen || !rst_apb_n) begin
      if (apb_pready) fail("apb_pready high in APB reset");
    end else if (apb_since_release < 6) begin
      if (apb_pready) fail($sformatf("apb_pready high %0d cycles after the APB reset", apb_since_release + 1));
    end else if (!apb_pready) fail("apb_pready low out of APB reset");
    if (apb_since_release < 99) apb_since_release++;
    apb_rst_seen = !rst_apb_n;
  end

  // ---------------------------------------------------------------------------
  // stimulus and tests

  class bench;

    function automatic logic [159:0] rand160();
      return {$urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    // Queue one clock of stimulus. The thread runs ahead of the pins by up to a
    // thousand clocks and sleeps in long steps, because a wait on every clock would
    // cost more than the DUT.
    task automatic drive(bit de, bit hs, bit vs, logic [159:0] data, int line = -1, int t = -1,
                         bit new_frame = 0, int cline = -1);
      while (drv_n >= 1024) #(256.0 * period_pix);
      drv_q.push_back('{de, hs, vs, data, line, t, new_frame, cline});
      drv_n++;
    endtask

    // wait until the queued stimulus has reached the pins
    task automatic sync();
      wait (drv_n == 0);
      @(posedge clk_pix);
    endtask

    task automatic blank(int n, bit vs = 0);
      for (int i = 0; i < n; i++) drive(0, 0, vs, junk ? rand160() : '0);
    endtask

    task automatic pix_wait(int n);
      repeat (n) @(posedge clk_pix);
    endtask

    function automatic void clear_image(int h, int w);
      for (int y = 0; y < h; y++)
        for (int t = 0; t < w; t++) img[y][t] = '0;
    endfunction

    function automatic bit [31:0] hash(int a, int b, int c);
      bit [31:0] h = 32'(a) * 32'd374761393 + 32'(b) * 32'd668265263 + 32'(c) * 32'd1274126177;
      h = (h ^ (h >> 13)) * 32'd1103515245;
      return h ^ (h >> 16);
    endfunction

    function automatic void set_px(int x, int y, int gain, int r, int g, int b);
      if (x < 0 || y < 0 || x >= 2176 || y >= 1152) return;
      img[y][x >> 2][40 * (x & 3) +: 40] = {10'(gain), 10'(r), 10'(g), 10'(b)};
    endfunction

    function automatic logic [39:0] get_px(int x, int y);
      return img[y][x >> 2][40 * (x & 3) +: 40];
    endfunction

    // raise a pixel to a brightness, keeping its gain; tint picks the brightest channel
    function automatic void light(int x, int y, int lvl, int tint = 0);
      logic [39:0] p;
      int c [3];
      if (x < 0 || y < 0 || x >= 2176 || y >= 1152) return;
      p = get_px(x, y);
      if (lvl > 1023) lvl = 1023;
      if (lvl < 0) lvl = 0;
      if (brightness(p) >= lvl) return;
      c[0] = lvl * 7 / 8;
      c[1] = lvl * 3 / 4;
      c[2] = lvl * 5 / 8;
      c[tint % 3] = lvl;
      set_px(x, y, int'(p[39:30]), c[0], c[1], c[2]);
    endfunction

    // force a pixel, dark or bright
    function automatic void paint(int x, int y, int lvl);
      logic [39:0] p = get_px(x, y);
      set_px(x, y, int'(p[39:30]), lvl, lvl * 3 / 4, lvl / 2);
    endfunction

    function automatic void set_gain(int x, int y, int gain);
      logic [39:0] p = get_px(x, y);
      set_px(x, y, gain, int'(p[29:20]), int'(p[19:10]), int'(p[9:0]));
    endfunction

    // dark gradient with noise, random gains
    function automatic void background(int w, int h, int base, int span, int noise, int gain_lo, int gain_hi, int s);
      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++) begin
          bit [31:0] r = hash(x, y, s);
          int v = base + (span * x) / w + (span * y) / (2 * h) + ((noise > 0) ? int'(r % noise) : 0);
          int g = gain_lo + int'((r >> 8) % (gain_hi - gain_lo + 1));
          set_px(x, y, g, v, v * 7 / 8, v * 3 / 4);
        end
    endfunction

    function automatic void star(int cx, int cy, int lvl, int tint = 0);
      light(cx, cy, lvl, tint);
      light(cx - 1, cy, lvl * 5 / 8, tint);
      light(cx + 1, cy, lvl * 5 / 8, tint);
      light(cx, cy - 1, lvl * 5 / 8, tint);
      light(cx, cy + 1, lvl * 5 / 8, tint);
      light(cx - 1, cy - 1, lvl * 3 / 8, tint);
      light(cx + 1, cy - 1, lvl * 3 / 8, tint);
      light(cx - 1, cy + 1, lvl * 3 / 8, tint);
      light(cx + 1, cy + 1, lvl * 3 / 8, tint);
    endfunction

    function automatic void disc(int cx, int cy, int rad, int lvl, int tint = 1);
      for (int y = cy - rad; y <= cy + rad; y++)
        for (int x = cx - rad; x <= cx + rad; x++)
          if ((x - cx) * (x - cx) + (y - cy) * (y - cy) <= rad * rad)
            light(x, y, lvl - 8 * ((x - cx) * (x - cx) + (y - cy) * (y - cy)) / (rad * rad + 1), tint);
    endfunction

    function automatic void rect(int x0, int y0, int w, int h, int lvl, int noise = 0, int s = 0);
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++)
          light(x, y, lvl - ((noise > 0) ? int'(hash(x, y, s) % noise) : 0), 2);
    endfunction

    function automatic void black(int x0, int y0, int w, int h);
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++) paint(x, y, 0);
    endfunction

    // a random field of stars and small shapes
    function automatic void sky(int w, int h, int n, int s);
      for (int i = 0; i < n; i++) begin
        bit [31:0] r = hash(i, s, 77);
        int lvl;
        case (r % 6)
          0: lvl = 1023;
          1: lvl = 950;
          2: lvl = 820;
          3: lvl = 700;
          4: lvl = 600;
          default: lvl = 450;
        endcase
        if ((r >> 4) % 5 == 0) disc(int'((r >> 8) % w), int'((r >> 20) % h), 2 + int'((r >> 3) % 3), lvl, int'(r % 3));
        else star(int'((r >> 8) % w), int'((r >> 20) % h), lvl, int'(r % 3));
      end
    endfunction

    function automatic void raster(int w, int h, int vblank);
      act = w / 4;
      lines = h;
      front = vblank - hblank - vs_len - back;
      if (front < 0) front = 0;
      foreach (len_of[i]) len_of[i] = 0;
      extra_lines = 0;
      vs_early = 0;
    endfunction

    function automatic int vblank_for(hsu_config_t s);
      return update_limit(s) + 160;
    endfunction

    task automatic drive_line(int y, int len, bit first = 0);
      for (int t = 0; t < len; t++) drive(1, 0, 0, img[y][t], y, t, first && t == 0);
      for (int t = 0; t < hblank; t++) drive(0, (t >= 8 && t < 16), 0, junk ? rand160() : 160'd0, y);
    endtask

    // VS pulse, back porch, lines, front porch
    task automatic frame(bit pulse = 1);
      int n = lines + extra_lines;
      if (pulse) blank(vs_len, 1);
      blank(back);
      for (int y = 0; y < n; y++) begin
        if (vs_early && y == early_at) break;
        drive_line(y, (len_of[y] != 0) ? len_of[y] : act, y == 0);
      end
      blank(front);
      sync();
    endtask

    // A frame whose next VS pulse rises `at` clocks after the last pixel of its
    // last line (0 is that pixel). Send the next frame with frame(0).
    task automatic frame_vs_at(int at);
      int y = lines - 1;
      blank(vs_len, 1);
      blank(back);
      for (int k = 0; k < y; k++) drive_line(k, act, k == 0);
      for (int t = 0; t < act + hblank + front; t++) begin
        bit de = t < act;
        bit hs = t >= act + 8 && t < act + 16;
        bit vs = t >= act - 1 + at && t < act - 1 + at + vs_len;
        drive(de, hs, vs, de ? img[y][t] : (junk ? rand160() : '0), y, de ? t : -1);
      end
      sync();
    endtask

    task automatic apb(bit wr, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                       input bit at_edge = 0);
      bit err;
      real t;
      wait (!apb_lock);
      apb_lock = 1;
      if (!at_edge) @(negedge clk_apb);

      // drive the setup phase
      set_psel = 1;
      set_penable = 0;
      set_pwrite = wr;
      set_paddr = addr;
      set_pwdata = wr ? wdata : $urandom;
      -> pins_set;

      // enter the access phase
      @(negedge clk_apb);
      set_penable = 1;
      -> pins_set;
      do @(posedge clk_apb); while (apb_pready !== 1'b1);
      rdata = apb_prdata;
      err = apb_pslverr;
      t = $realtime;
      if (err != !is_mapped(addr))
        fail($sformatf("apb_pslverr %0d for address 0x%03h", err, addr));
      if (wr) begin
        foreach (worlds[i]) worlds[i].apb_write(addr, wdata, t);
        if (worlds[0].ambiguous_write) begin
          fail("stimulus: a settings write landed while a remembered set was being captured");
          foreach (worlds[i]) worlds[i].ambiguous_write = 0;
        end
      end else begin
        bit ok [$];
        foreach (worlds[i]) ok.push_back(worlds[i].read_ok(addr, rdata, t));
        judge(ok, "APB read");
      end
      @(negedge clk_apb);
      set_psel = 0;
      set_penable = 0;
      -> pins_set;
      apb_lock = 0;
    endtask

    task automatic wr(logic [11:0] addr, logic [31:0] d, bit at_edge = 0);
      logic [31:0] r;
      apb(1, addr, d, r, at_edge);
    endtask

    task automatic rd(logic [11:0] addr, bit at_edge = 0);
      logic [31:0] r;
      apb(0, addr, '0, r, at_edge);
    endtask

    task automatic rd_value(logic [11:0] addr, output logic [31:0] r);
      apb(0, addr, '0, r);
    endtask

    task automatic write_set(hsu_config_t s);
      wr(12'h008, reg_word(s, 12'h008));
      for (logic [11:0] a = 12'h00c; a <= 12'h028; a += 4) wr(a, reg_word(s, a));
      for (int n = 0; n < 16; n++) wr(12'h040 + 12'(4 * n), reg_word(s, 12'h040 + 12'(4 * n)));
      for (int n = 0; n < 16; n++) wr(12'h080 + 12'(4 * n), reg_word(s, 12'h080 + 12'(4 * n)));
    endtask

    task automatic commit(bit enable = 1);
      wr(12'h000, {30'd0, 2'b10} | 32'(enable));
    endtask

    task automatic clear_status();
      wr(12'h004, 32'hf);
    endtask

    task automatic read_all();
      rd(12'h000);
      rd(12'h004);
      for (logic [11:0] a = 12'h008; a <= 12'h03c; a += 4) rd(a);
      for (int n = 0; n < 32; n++) rd(12'h040 + 12'(4 * n));
      rd(12'h0c0);
      rd(12'hffc);
      rd(12'h02e);
      wr(12'h030, $urandom);
      wr(12'h800, $urandom);
    endtask

    task automatic poller(int gap_ns);
      while (!stopping) begin
        if (polling) begin
          rd(12'h004);
          rd(12'h000);
        end
        #(gap_ns);
      end
    endtask

    // ---------------------------------------------------------------------------
    // resets

    task automatic pixel_reset(int cycles = 4, real frac = 0.3);
      @(posedge clk_pix);
      #(0.05 + frac * 0.9 * period_pix);
      set_rst_pix_n = 0;
      -> pins_set;
      pix_rst_seen = 1;
      foreach (worlds[i]) worlds[i].pixel_reset_assert($realtime);
      repeat (cycles) @(posedge clk_pix);
      @(negedge clk_pix);
      set_rst_pix_n = 1;
      -> pins_set;
      since_release = 0;
      foreach (worlds[i]) worlds[i].pixel_reset_release($realtime);
    endtask

    task automatic apb_reset(int cycles = 4, real frac = 0.3);
      @(posedge clk_apb);
      #(0.05 + frac * 0.9 * PERIOD_APB);
      set_rst_apb_n = 0;
      -> pins_set;
      apb_rst_seen = 1;
      foreach (worlds[i]) worlds[i].apb_reset_assert($realtime);
      repeat (cycles) @(posedge clk_apb);
      @(negedge clk_apb);
      set_rst_apb_n = 1;
      -> pins_set;
      apb_since_release = 0;
      foreach (worlds[i]) worlds[i].apb_reset_release($realtime);
    endtask

    // assert both together, release the APB side first
    task automatic reset_both(int cycles = 6);
      set_rst_pix_n = 0;
      set_rst_apb_n = 0;
      -> pins_set;
      pix_rst_seen = 1;
      apb_rst_seen = 1;
      foreach (worlds[i]) begin
        worlds[i].pixel_reset_assert($realtime);
        worlds[i].apb_reset_assert($realtime);
      end
      repeat (cycles) @(posedge clk_apb);
      @(negedge clk_apb);
      set_rst_apb_n = 1;
      -> pins_set;
      apb_since_release = 0;
      foreach (worlds[i]) worlds[i].apb_reset_release($realtime);
      repeat (2) @(posedge clk_pix);
      @(negedge clk_pix);
      set_rst_pix_n = 1;
      -> pins_set;
      since_release = 0;
      foreach (worlds[i]) worlds[i].pixel_reset_release($realtime);
    endtask

    // ---------------------------------------------------------------------------
    // settings sets

    // zone grids for a frame: zone_w, zone_h, cols, rows
    function automatic hsu_config_t with_grid(hsu_config_t s, int zw, int zh, int zc, int zr);
      s.zone_w = 11'(zw);
      s.zone_h = 11'(zh);
      s.zone_cols = 6'(zc);
      s.zone_rows = 5'(zr);
      s.recip_w = 16'((65536 + zw / 2) / zw);
      s.recip_h = 16'((65536 + zh / 2) / zh);
      return s;
    endfunction

    function automatic hsu_config_t base_set(int w, int h);
      hsu_config_t s = CONFIG_RESET;
      s.width_cells = 7'(w / 16);
      s.height_units = 8'(h / 8);
      s.bright = 600;
      s.dark = 100;
      s.seed = 600;
      s.object = 500;
      for (int n = 0; n < 16; n++) s.lift_limit[n] = 14'(12288);
      return with_grid(s, 32, 32, (w + 31) / 32, (h + 31) / 32);
    endfunction

    // random thresholds, weights, curves and grid, distinct cap values
    function automatic hsu_config_t random_set(int w, int h);
      hsu_config_t s = base_set(w, h);
      int grid = $urandom % 4;
      int used [$];
      s.bright = 10'(350 + $urandom % 500);
      s.dark = 10'(60 + $urandom % 140);
      s.seed = 10'(int'(s.bright) - int'($urandom % 200));
      s.object = 10'(300 + $urandom % 500);
      s.weight_a = 4'(1 + $urandom % 4);
      s.weight_b = 4'(int'(s.weight_a) + int'($urandom % 3));
      case (grid)
        0: s = with_grid(s, 32, 32, (w + 31) / 32, (h + 31) / 32);
        1: s = with_grid(s, 16, 16, w / 16 < 8 ? w / 16 : 8, h / 16 < 4 ? h / 16 : 4);
        2: s = with_grid(s, 40, 24, (w + 39) / 40, (h + 23) / 24);
        default: s = with_grid(s, 24, 20, (w + 23) / 24 < 6 ? (w + 23) / 24 : 6, 2);
      endcase
      for (int n = 0; n < 16; n++) begin
        int v;
        do v = 64 + $urandom % 960; while (v inside {used});
        used.push_back(v);
        s.cap_curve[n] = 10'(v);
        s.lift_limit[n] = 14'(4096 + $urandom % 12288);
      end
      return s;
    endfunction

    // Bring the block up with a set. The first frame start takes the reset values
    // (a one-line frame), so the set committed after the resets follows at the next.
    task automatic bring_up(hsu_config_t s);
      reset_both();
      write_set(s);
      commit(s.enable);
      blank(vs_len, 1);
      blank(back);
      drive_line(0, act, 1);
      blank(300);
      sync();
    endtask

    // ---------------------------------------------------------------------------
    // end of a run

    task automatic settle(int clocks = 200);
      sync();
      pix_wait(clocks);
      note($sformatf("longest update %0d clocks, %0d cap beats, %0d streams ended, %0d cut", update_clocks_max,
                     beats_seen.size(), streams_ended, streams_cut));
      foreach (worlds[i]) begin
        if (worlds[i].stream.size() > 0)
          fail($sformatf("%0d cap beats still expected at the end", worlds[i].stream.size()));
        if (worlds[i].upd_busy) fail("an update was still running at the end");
        break;
      end
      rd(12'h004);
      rd(12'h000);
    endtask

    function automatic void expect_count(string what, int got, int want);
      if (got != want) fail($sformatf("%s: %0d, expected %0d (test plan)", what, got, want));
    endfunction

    // ---------------------------------------------------------------------------
    // workload: two 1080p120 frames, CEA-861 timing at four pixels a clock

    function automatic void workload_image(int n);
      background(1920, 1080, 14, 70, 16, 240, 900, n);
      rect(1300, 620, 320, 200, 900, 40, n);
      rect(200, 860, 90, 60, 760, 30, n);
      for (int i = 0; i < 14; i++) begin
        bit [31:0] r = hash(i, 5, 9);
        disc(int'(r % 1800) + 60 + n, int'((r >> 12) % 1000) + 40, 3 + int'(r % 5), 780 + int'((r >> 4) % 240), i);
      end
      for (int i = 0; i < 60; i++) begin
        bit [31:0] r = hash(i, 6, 1);
        int lvl = (i % 4 == 0) ? 1023 : (i % 4 == 1) ? 900 : (i % 4 == 2) ? 700 : 560;
        star(int'(r % 1910) + 4 + (n & i & 1), int'((r >> 12) % 1070) + 4, lvl, i);
      end
    endfunction

    task automatic cea_line(int y, bit active, int vs_rise, int vs_fall);
      for (int t = 0; t < 550; t++) begin
        bit de = active && t < 480;
        bit hs = (t >= 502 && t < 513);
        if (t == 502 && vs_rise) cea_vs = 1;
        if (t == 502 && vs_fall) cea_vs = 0;
        drive(de, hs, cea_vs, de ? img[y][t] : '0, active ? y : -1, de ? t : -1, active && y == 0 && t == 0);
      end
    endtask

    // 45 blanking lines: front porch 4, sync 5, back porch 36
    task automatic cea_blanking();
      for (int l = 1080; l < 1125; l++) cea_line(0, 0, l == 1083, l == 1088);
      sync();
    endtask

    task automatic test_workload();
      watchdog_us = 25000.0;
      ready_mode = 0;
      reset_both();
      note("workload: reset values, 1920 x 1080, 32 x 18 zones");
      workload_image(0);
      count_figures = 1;
      fork
        begin
          cea_blanking();
          for (int f = 0; f < 2; f++) begin
            note($sformatf("frame %0d", f));
            for (int y = 0; y < 1080; y++) cea_line(y, 1, 0, 0);
            if (f == 0) workload_image(1);
            cea_blanking();
          end
        end
        begin
          polling = 1;
          poller(40000);
        end
      join_any
      polling = 0;
      pix_wait(20);
      count_figures = 0;
      settle(20);
      rd(12'h008);
      expect_count("updates", worlds[0].n_updates, 2);
      expect_count("frames that used a map", worlds[0].n_frames_used, 1);
      if (worlds[0].last_map != null)
        note($sformatf("object cells in the last map: %0d, cap beats %0d", worlds[0].last_map.objects_cells,
                       beats_seen.size()));
      $display("FIGURE pixels_per_active_clock %0.3f", 4.0 * real'(out_de_count) / real'(in_de_count));
      $display("FIGURE latency_clocks %0d", latency_seen);
      $display("FIGURE update_clocks %0d", update_clocks_max);
    endtask

    // ---------------------------------------------------------------------------
    // committed model cases

    function automatic void load_hex(string fn, ref logic [163:0] q [$]);
      int fd;
      string line;
      logic [163:0] v;
      q.delete();
      fd = $fopen(fn, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", fn));
        return;
      end
      while ($fgets(line, fd)) begin
        if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h", v) == 1) q.push_back(v);
      end
      $fclose(fd);
    endfunction

    task automatic run_case(string name);
      logic [163:0] stim [$];
      logic [163:0] caps [$];
      logic [163:0] status [$];
      int regs_addr [$];
      int regs_data [$];
      int fd;
      string line;
      logic [31:0] st;
      load_hex({cases_dir, name, ".stim"}, stim);
      load_hex({cases_dir, name, ".expect"}, case_expect);
      load_hex({cases_dir, name, ".caps"}, caps);
      load_hex({cases_dir, name, ".status"}, status);
      fd = $fopen({cases_dir, name, ".apb"}, "r");
      if (fd == 0) begin
        fail({"cannot open the APB file of case ", name});
        return;
      end
      while ($fgets(line, fd)) begin
        int a, d;
        if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h %h", a, d) == 2) begin
          regs_addr.push_back(a);
          regs_data.push_back(d);
        end
      end
      $fclose(fd);
      if (stim.size() != case_expect.size() || stim.size() == 0) begin
        fail($sformatf("case %s: %0d stimulus lines and %0d expected lines", name, stim.size(), case_expect.size()));
        return;
      end
      note($sformatf("case %s: %0d writes, %0d clocks, %0d beats", name, regs_addr.size(), stim.size(), caps.size()));

      reset_both();
      foreach (regs_addr[i]) wr(12'(regs_addr[i]), regs_data[i]);
      beats_seen.delete();
      case_errors = 0;
      polling = 1;
      foreach (stim[i]) begin
        drive(stim[i][162], stim[i][161], stim[i][160], stim[i][159:0], -1, -1, 0, i);
      end
      sync();
      polling = 0;
      blank(12);
      pix_wait(40);

      foreach (caps[i])
        if (i >= beats_seen.size() || beats_seen[i] != caps[i][31:0]) begin
          fail($sformatf("case %s: beat %0d is 0x%08h, file expects 0x%08h", name, i,
                         i < beats_seen.size() ? beats_seen[i] : 32'hx, caps[i][31:0]));
          break;
        end
      if (beats_seen.size() != caps.size())
        fail($sformatf("case %s: %0d beats, file expects %0d", name, beats_seen.size(), caps.size()));
      rd_value(12'h004, st);
      if (status.size() > 0 && st != status[0][31:0])
        fail($sformatf("case %s: STATUS 0x%08h, file expects 0x%08h", name, st, status[0][31:0]));
      if (case_errors > 0) fail($sformatf("case %s: %0d output clocks differ from the file", name, case_errors));
      note($sformatf("case %s done: STATUS 0x%08h, %0d beats", name, st, beats_seen.size()));
      case_expect.delete();
    endtask

    task automatic test_cases();
      string names [$];
    names = {"basic", "stars", "zone_edge", "extremes", "sequence"};
      watchdog_us = 4000.0;
      ready_mode = 0;
      fork
        poller(20000);
      join_none
      foreach (names[i]) run_case(names[i]);
    endtask

    // ---------------------------------------------------------------------------
    // stars of 1023, 600 and 450 under one cap curve

    function automatic void stars_image(int n);
      background(256, 128, 8, 24, 12, 150, 1000, 40 + n);
      // one star alone in each zone of the top row
      star(30, 28, 1023, 0);
      star(95, 36, 600, 1);
      star(160, 20, 450, 2);
      // all three in one zone of the bottom row
      star(20 + n, 80, 1023, 0);
      star(52, 100, 600, 2);
      star(36, 118, 450, 1);
      // 600 and 450 together
      star(200, 84, 600, 0);
      star(236, 116, 450, 0);
      // a 1023 star on a zone edge
      star(128, 64, 1023, 1);
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 256; x++)
          if (brightness(get_px(x, y)) > 300) set_gain(x, y, 100 + int'(hash(x, y, n) % 900));
    endfunction

    function automatic void note_lifts();
      hsu_map m = worlds[0].lane;
      if (m == null) fail("the frame did not use a map");
      else note($sformatf("lifts of the top zones: %0d %0d %0d %0d (1.0 is %0d)", m.lift[0][0], m.lift[0][1],
                          m.lift[0][2], m.lift[0][3], ONE));
    endfunction

    task automatic test_stars();
      hsu_config_t s = base_set(256, 128);
      int f0;
      watchdog_us = 3000.0;
      ready_mode = 0;
      s.bright = 400;
      s.seed = 400;
      s.object = 400;
      s.dark = 100;
      s = with_grid(s, 64, 64, 4, 2);
      for (int n = 0; n < 16; n++) begin
        s.cap_curve[n] = 10'(512 + 32 * n);
        s.lift_limit[n] = 14'h3fff;
      end
      raster(256, 128, vblank_for(s));
      bring_up(s);
      note("stars: cap curve 512 + 32n, lift limit 4.0");
      for (int f = 0; f < 3; f++) begin
        stars_image(f);
        frame();
        if (f > 0) note_lifts();
      end

      // a flat curve of 300 caps all three
      for (int n = 0; n < 16; n++) s.cap_curve[n] = 10'(300);
      f0 = fidx;
      fork
        begin
          stars_image(3);
          frame();
          stars_image(4);
          frame();
          frame();
        end
        begin
          wait (fidx == f0 + 1 && cur_line == 20);
          write_set(s);
          commit();
          note("stars: flat cap curve of 300 committed");
        end
      join
      note_lifts();
      settle();
      expect_count("frames that used a map", worlds[0].n_frames_used, 5);
    endtask

    // ---------------------------------------------------------------------------
    // commits in every phase of a frame

    task automatic test_commit();
      hsu_config_t s [$];
      hsu_config_t big;
      int vb;
      int f0;
      watchdog_us = 6000.0;
      ready_mode = 2;
      ready_percent = 70;
      for (int i = 0; i < 20; i++) s.push_back(random_set(128, 64));
      big = with_grid(s[0], 16, 16, 8, 4);
      vb = vblank_for(big);
      raster(128, 64, vb);
      bring_up(s[0]);
      background(128, 64, 6, 40, 16, 200, 900, 3);
      sky(128, 64, 14, 3);
      clear_status();
      f0 = fidx;

      fork
        begin
          for (int f = 0; f < 24; f++) begin
            if (f % 3 == 0) begin
              background(128, 64, 6, 40, 16, 200, 900, 3 + f);
              sky(128, 64, 14, 3 + f / 6);
            end
            frame();
          end
        end
        begin
          // during active lines
          wait (fidx == f0 + 1 && cur_line == 20);
          write_set(s[1]);
          commit(s[1].enable);
          note("commit during active lines");
          // in horizontal blanking
          wait (fidx == f0 + 2 && cur_line == 30 && cur_t == -1);
          write_set(s[2]);
          commit(s[2].enable);
          note("commit in horizontal blanking");
          // during the update
          wait (fidx == f0 + 3 && cur_line == 63 && cur_t == -1);
          write_set(s[3]);
          commit(s[3].enable);
          note("commit during the update");
          // in vertical blanking after the update
          write_set(with_grid(s[4], 16, 16, 8, 4));
          wait (fidx == f0 + 4 && cur_line == 63);
          wait (cur_line == -1);
          pix_wait(vb - 300);
          commit(s[4].enable);
          note("commit late in vertical blanking, with an 8 x 4 grid");
          // during the VS pulse
          wait (fidx == f0 + 5 && cur_line == 60);
          write_set(s[5]);
          wait (pix_in_vs == 1);
          commit(s[5].enable);
          note("commit during VS");
          // around the frame start, in steps through the take
          for (int k = 0; k < 8; k++) begin
            int off = 40 - 6 * k;
            wait (fidx == f0 + 6 + k && cur_line == 50);
            write_set(s[6 + k]);
            wait (pix_in_vs == 1);
            wait (pix_in_vs == 0);
            pix_wait(back - off);
            commit(s[6 + k].enable);
            note($sformatf("commit %0d clocks before the frame start", off));
          end
          // a second commit while the first is open, then three that count as one
          wait (fidx == f0 + 15 && cur_line == 10);
          write_set(s[14]);
          commit(s[14].enable);
          rd(12'h000);
          wait (fidx == f0 + 15 && cur_line == 30);
          write_set(with_grid(s[15], 64, 64, 2, 1));
          commit(s[15].enable);
          rd(12'h000);
          commit(s[15].enable);
          commit(s[15].enable);
          note("second commit while one is open");
          wait (fidx == f0 + 16 && cur_line == 20);
          rd(12'h000);
          wait (fidx == f0 + 17 && cur_line == 20);
          rd(12'h000);
          // a commit right after a frame start took a set
          write_set(s[16]);
          wait (fidx == f0 + 17 && cur_line == 62);
          commit(s[16].enable);
          wait (fidx == f0 + 18 && cur_line == 0);
          commit(s[16].enable);
          note("commit while the taken set is acknowledged");
          wait (fidx == f0 + 19 && cur_line == 5);
          read_all();
          write_set(s[17]);
          commit(s[17].enable);
          rd(12'h000);
          wait (fidx == f0 + 21);
          read_all();
        end
        begin
          polling = 1;
          poller(1500);
        end
      join_any
      polling = 0;
      settle(vb);
      note($sformatf("frames built %0d, used a map %0d, updates %0d", worlds[0].n_frames_built,
                     worlds[0].n_frames_used, worlds[0].n_updates));
    endtask

    // ---------------------------------------------------------------------------
    // resets at their minimum length across configuration and status transfers

    task automatic small_frame_until(int stop_line);
      blank(vs_len, 1);
      blank(back);
      for (int y = 0; y < stop_line; y++) drive_line(y, act, y == 0);
      sync();
    endtask

    task automatic test_resets();
      hsu_config_t cur, nxt;
      int vb;
      int f;
      watchdog_us = 6000.0;
      ready_mode = 2;
      ready_percent = 60;
      cur = random_set(64, 32);
      cur = with_grid(cur, 32, 16, 2, 2);
      vb = vblank_for(with_grid(cur, 16, 16, 4, 2));
      raster(64, 32, vb);
      background(64, 32, 6, 30, 12, 200, 900, 11);
      sky(64, 32, 6, 11);
      bring_up(cur);
      clear_status();

      // Sweep a pixel reset across a configuration transfer. The commit lands just
      // before a frame start, the reset follows k clocks later, and the frame after
      // the next VS must be built with the committed set.
      note("pixel reset across a configuration transfer");
      for (int k = 0; k < 30; k++) begin
        nxt = random_set(64, 32);
        if (k % 2) nxt = with_grid(nxt, 16, 16, 4, 2);
        ready_percent = 30 + 10 * (k % 7);
        f = fidx;
        fork
          begin
            frame();
            if (k > 0 && worlds[0].last_built != cur)
              fail($sformatf("iteration %0d: the frame after the pixel reset was not built with the last committed set", k - 1));
            background(64, 32, 6, 30, 12, 200, 900, 100 + k);
            sky(64, 32, 6, 100 + k);
            blank(vs_len, 1);
            blank(back);
            for (int y = 0; y < 2; y++) drive_line(y, act, y == 0);
            blank(vs_len + 60);
            sync();
          end
          begin
            wait (fidx == f + 1 && cur_line == 25);
            write_set(nxt);
            wait (pix_in_vs == 1);
            wait (pix_in_vs == 0);
            pix_wait(back - 12);
            commit(nxt.enable);
            pix_wait(k);
            pixel_reset(4, real'(k % 7) / 7.0);
            rd((k % 2) ? 12'h000 : 12'h004);
          end
        join
        cur = nxt;
        if (k % 10 == 9) note($sformatf("iteration %0d, %0d outcomes open", k, worlds.size()));
      end
      frame();
      if (worlds[0].last_built != cur) fail("the frame after the last pixel reset was not built with the committed set");
      frame();
      expect_count("copies left", worlds.size(), 1);

      // Sweep an APB reset across a configuration transfer. The frame at the commit
      // is built with one whole set, and the next one takes the reset values. A write
      // right after the reset must not reach them: with the small geometry a full
      // frame would complete and send caps.
      note("APB reset across a configuration transfer");
      for (int k = 0; k < 20; k++) begin
        nxt = random_set(64, 32);
        nxt = with_grid(nxt, 32, 16, 2, 2);
        f = fidx;
        fork
          begin
            frame();
            frame();
            if (k % 2) frame();
            else begin
              small_frame_until(2);
              blank(700);
              sync();
            end
          end
          begin
            wait (fidx == f + 1 && cur_line == 25);
            write_set(nxt);
            wait (pix_in_vs == 1);
            wait (pix_in_vs == 0);
            pix_wait(back - 10);
            commit(nxt.enable);
            repeat (k) @(posedge clk_apb);
            apb_reset(4, real'(k % 5) / 5.0);
            if (k % 2) wr(12'h008, reg_word(cur, 12'h008), 1);
            else rd(12'h000, 1);
            rd(12'h008);
            wait (fidx == f + 3 && cur_line == 1);
            rd(12'h000);
            write_set(cur);
            commit(cur.enable);
          end
        join
        if (k % 5 == 4) note($sformatf("iteration %0d, %0d outcomes open", k, worlds.size()));
        clear_status();
      end

      // pixel reset across status transfers, STATUS polled throughout
      note("pixel reset across status transfers");
      for (int k = 0; k < 16; k++) begin
        fork
          begin
            small_frame_until(3);
            drive_line(3, act / 2);
            blank(300);
            sync();
          end
          begin
            wait (cur_line == 3 && cur_t == -1);
            pix_wait(k);
            pixel_reset(4, 0.5);
          end
          begin
            wait (cur_line == 2);
            repeat (12) rd(12'h004);
          end
        join
      end

      // APB reset across status transfers
      note("APB reset across status transfers");
      for (int k = 0; k < 16; k++) begin
        fork
          begin
            small_frame_until(3);
            drive_line(3, act / 2);
            blank(300);
            sync();
          end
          begin
            wait (cur_line == 3 && cur_t == -1);
            repeat (k) @(posedge clk_apb);
            apb_reset(4, 0.7);
            rd(12'h004, 1);
            repeat (8) rd(12'h004);
          end
        join
      end

      // back to normal frames
      write_set(cur);
      commit(cur.enable);
      frame();
      frame();
      frame();
      settle(vb);
      expect_count("copies left", worlds.size(), 1);
    endtask

    // ---------------------------------------------------------------------------
    // a slow cap stream across the next frame and into the next update

    task automatic wait_update_start();
      while (!worlds[0].upd_busy) @(posedge clk_pix);
    endtask

    // two frames on a new zone grid, each followed by its whole stream
    task automatic stream_grid(hsu_config_t s, int zw, int zh, int cols, int rows);
      hsu_config_t g = with_grid(s, zw, zh, cols, rows);
      write_set(g);
      commit();
      raster(128, 64, vblank_for(g));
      note($sformatf("stream: ZONE_COLS %0d, ZONE_ROWS %0d, %0d x %0d zones", cols, rows, grid_cols(g),
                     grid_rows(g)));
      frame();
      frame();
    endtask

    task automatic test_stream();
      hsu_config_t s = base_set(128, 64);
      hsu_config_t g;
      int vb;
      int ended;
      int cut;
      logic [31:0] st;
      watchdog_us = 6000.0;
      s = with_grid(s, 16, 16, 32, 18);
      s.bright = 500;
      s.seed = 500;
      vb = vblank_for(s);
      raster(128, 64, vb);
      background(128, 64, 6, 40, 16, 200, 900, 21);
      sky(128, 64, 16, 21);
      ready_mode = 0;
      bring_up(s);
      clear_status();

      // one slot in 30 clocks, half of them taken
      ready_mode = 1;
      ready_period = 30;
      ready_percent = 50;
      note("stream: 576 zones, cap_ready one beat in 30 clocks with random stalls");
      frame();
      frame();
      note($sformatf("restarts so far %0d", worlds[0].n_restart));
      expect_count("stream restarts", worlds[0].n_restart, 1);
      fork
        begin
          ready_mode = 2;
          ready_percent = 40;
          frame();
        end
        begin
          pix_wait(act * 2);
          rd(12'h004);
          clear_status();
        end
      join

      // a long hold inside a stream, then a stream that ends before the next update
      fork
        frame();
        begin
          wait (cap_valid == 1);
          ready_mode = 3;
          pix_wait(2000);
          ready_mode = 2;
          ready_percent = 90;
        end
      join
      frame();
      rd(12'h004);
      settle(vb);
      expect_count("stream restarts", worlds[0].n_restart, 1);

      // last-beat flag on odd and clamped grids
      ready_mode = 0;
      ended = streams_ended;
      cut = streams_cut;
      stream_grid(s, 20, 16, 7, 5);
      stream_grid(s, 16, 16, 0, 0);
      stream_grid(s, 16, 16, 63, 3);
      stream_grid(s, 24, 16, 5, 31);
      stream_grid(s, 16, 16, 33, 19);
      expect_count("streams ended with the last-beat flag", streams_ended - ended, 10);
      expect_count("streams cut", streams_cut - cut, 0);
      clear_status();

      // Hold zone 33 of a 7 x 5 stream, then the flagged zone 34, across the next
      // update. Release cap_ready 200 clocks after it starts, well past the cut.
      g = with_grid(s, 20, 16, 7, 5);
      write_set(g);
      commit();
      raster(128, 64, vblank_for(g));
      frame();
      for (int taken = 33; taken <= 34; taken++) begin
        ended = streams_ended;
        cut = streams_cut;
        ready_stop = beats_seen.size() + taken;
        ready_mode = 4;
        frame();
        note($sformatf("stream: zone %0d of 35 held on the port", taken));
        fork
          frame();
          begin
            wait_update_start();
            pix_wait(200);
            ready_mode = 0;
          end
        join
        rd_value(12'h004, st);
        if (st[2] != (taken == 33))
          fail($sformatf("STREAM_RESTART %0d after holding zone %0d across the update", st[2], taken));
        expect_count("streams ended with the last-beat flag", streams_ended - ended, (taken == 33) ? 1 : 2);
        expect_count("streams cut", streams_cut - cut, (taken == 33) ? 1 : 0);
        clear_status();
      end
      settle(vb);
      expect_count("stream restarts", worlds[0].n_restart, 2);
    endtask

    // ---------------------------------------------------------------------------
    // blanking too short for the update, and empty frames

    task automatic test_blanking();
      hsu_config_t s = base_set(128, 64);
      int vb;
      int n_used, n_updates;
      watchdog_us = 4000.0;
      junk = 1;
      ready_mode = 2;
      ready_percent = 80;
      s = with_grid(s, 32, 32, 4, 2);
      vb = vblank_for(s);
      raster(128, 64, vb);
      background(128, 64, 6, 40, 16, 200, 900, 31);
      sky(128, 64, 14, 31);
      bring_up(s);
      frame();
      clear_status();

      // short blanking: the update of this frame is abandoned
      front = 0;
      back = 20;
      frame();
      back = 40;
      raster(128, 64, vb);
      frame();
      expect_count("late updates", worlds[0].n_late, 1);
      note("short vertical blanking gave LATE");
      rd(12'h004);
      frame();
      frame();

      // an empty frame invalidates the ready map
      blank(vs_len, 1);
      blank(200);
      frame();
      expect_count("empty frames", worlds[0].n_empty, 1);
      rd(12'h004);
      frame();

      // several empty frames and blanking that ends inside the update
      for (int i = 0; i < 3; i++) begin
        blank(vs_len, 1);
        blank(100);
      end
      front = update_floor(s);
      frame();
      raster(128, 64, vb);
      frame();
      frame();
      rd(12'h004);
      clear_status();
      frame();

      // send VS pulses of one and two clocks and a line that starts as VS falls
      n_used = worlds[0].n_frames_used;
      vs_len = 1;
      frame();
      frame();
      vs_len = 2;
      back = 0;
      frame();
      back = 40;
      vs_len = 8;
      frame();
      expect_count("frames that used a map after short VS pulses", worlds[0].n_frames_used - n_used, 4);
      note("VS pulses of one and two clocks");

      // cut a frame with VS on its last pixel, keep one with VS a clock later
      n_updates = worlds[0].n_updates;
      frame_vs_at(0);
      frame(0);
      expect_count("updates of the cut frame and the one after it", worlds[0].n_updates - n_updates, 1);
      frame_vs_at(1);
      frame(0);
      expect_count("updates of the next two frames as well", worlds[0].n_updates - n_updates, 3);
      note("VS rising on the last pixel and one clock after it");
      rd(12'h004);
      settle(vb);
      note($sformatf("late %0d, empty %0d, used a map %0d", worlds[0].n_late, worlds[0].n_empty,
                     worlds[0].n_frames_used));
    endtask

    // ---------------------------------------------------------------------------
    // frame starts late in the update

    // Two stars at the left end in odd images, at the right end in even ones.
    // Even images also light line 0 at the left, away from the last cell row,
    // so that lanes left with the last line's values would show it.
    function automatic void late_image(int n);
      background(128, 80, 6, 30, 12, 200, 900, 90 + n);
      star((n % 2) ? 8 : 120, 10 + n % 3, 1023, 0);
      star((n % 2) ? 24 : 100, 22, 700, 1);
      if (n % 2 == 0) star(20, 0, 900, 2);
    endfunction

    task automatic test_late();
      hsu_config_t s = base_set(128, 80);
      int vb;
      int last_cell;
      int n_late, n_used;
      int update_clocks, work;
      int after [5] = '{0, 1, 32, 64, 65};
      string outcome;
      watchdog_us = 4000.0;
      ready_mode = 0;
      s = with_grid(s, 32, 40, 4, 2);
      for (int i = 0; i < 16; i++) s.cap_curve[i] = 10'(300 + 40 * i);
      vb = vblank_for(s);
      raster(128, 80, vb);
      late_image(0);
      bring_up(s);
      frame();
      clear_status();

      // Start the next frame on the clock where the dilation writes the last cell
      // of the flush, 16C + 104 clocks after the last line, and two clocks either
      // side. A cell still in flight there must be dropped, or it reaches the next
      // frame's distance pass.
      last_cell = 4 * (4 * int'(s.width_cells) + 16) + 40;
      n_late = worlds[0].n_late;
      for (int k = -2; k <= 2; k++) begin
        late_image(1);
        front = last_cell + k - hblank - vs_len - back;
        frame();
        late_image(2);
        raster(128, 80, vb);
        frame();
      end
      expect_count("late updates across the end of the flush", worlds[0].n_late - n_late, 5);
      note("frame starts across the last cell of the flush");
      rd(12'h004);

      // Time two identical updates. Their work ends PREPARE + 1 + STREAM_START
      // clocks before their first beat.
      late_image(2);
      frame();
      update_clocks = worlds[0].last_update_clocks;
      frame();
      expect_count("clocks of a second identical update", worlds[0].last_update_clocks, update_clocks);
      work = update_clocks - PREPARE - 1 - STREAM_START;
      note($sformatf("identical updates take %0d clocks to the first beat, their work %0d", update_clocks, work));

      // Start the next frame on the last clock of the work and 1, 32, 64 and 65
      // clocks after it. Only the last start is after the preparation.
      foreach (after[i]) begin
        n_late = worlds[0].n_late;
        n_used = worlds[0].n_frames_used;
        clear_status();
        foreach (worlds[w]) worlds[w].work_clocks = work;
        front = work + after[i] - hblank - vs_len - back;
        frame();
        raster(128, 80, vb);
        frame();
        rd(12'h004);
        expect_count($sformatf("late updates with a frame start %0d clocks after the work", after[i]),
                     worlds[0].n_late - n_late, (after[i] <= PREPARE) ? 1 : 0);
        expect_count($sformatf("maps used with a frame start %0d clocks after the work", after[i]),
                     worlds[0].n_frames_used - n_used, (after[i] <= PREPARE) ? 1 : 2);
        outcome = (worlds[0].n_late > n_late) ? "late" : "map used";
        note($sformatf("frame start %0d clocks after the work: %s", after[i], outcome));
      end
      frame();
      settle(vb);
    endtask

    // ---------------------------------------------------------------------------
    // resets in mid-traffic

    task automatic test_midreset();
      hsu_config_t s = base_set(128, 64);
      int vb;
      watchdog_us = 6000.0;
      ready_mode = 2;
      ready_percent = 30;
      s = with_grid(s, 32, 32, 4, 2);
      vb = vblank_for(s);
      raster(128, 64, vb);
      background(128, 64, 6, 40, 16, 200, 900, 41);
      sky(128, 64, 14, 41);
      bring_up(s);
      frame();
      frame();

      // pixel reset alone, mid-frame
      fork
        frame();
        begin
          wait (cur_line == 20);
          pixel_reset(9, 0.4);
          note("pixel reset in mid-frame");
        end
      join
      frame();
      frame();
      expect_count("frames built since the pixel reset", worlds[0].frame_count, 2);
      frame();

      // pixel reset while the cap stream runs
      ready_mode = 1;
      ready_period = 20;
      ready_percent = 100;
      fork
        frame();
        begin
          wait (cap_valid == 1);
          pix_wait(100);
          pixel_reset(5, 0.8);
          note("pixel reset during the cap stream");
        end
      join
      ready_mode = 2;
      ready_percent = 50;
      frame();
      frame();

      // APB reset alone, frames go on with their set and map
      fork
        frame();
        begin
          wait (cur_line == 10);
          apb_reset(6, 0.2);
          note("APB reset in mid-frame");
          rd(12'h000, 1);
          read_all();
        end
      join
      frame();
      fork
        frame();
        begin
          wait (cur_line == 5);
          write_set(s);
          commit();
        end
      join
      frame();
      frame();

      // both resets together
      fork
        frame();
        begin
          wait (cur_line == 40);
          fork
            pixel_reset(4, 0.1);
            apb_reset(4, 0.6);
          join
          note("both resets in mid-frame");
          write_set(s);
          commit();
        end
      join
      frame();
      frame();
      frame();

      // pixel reset released in mid-frame: nothing is built before the next VS
      fork
        frame();
        begin
          wait (cur_line == 5);
          pixel_reset(4, 0.0);
          note("pixel reset released in mid-frame");
        end
      join
      frame();
      frame();

      // pixel reset over the VS pulse: that pulse is not complete
      fork
        frame();
        begin
          wait (pix_in_vs == 1);
          pixel_reset(12, 0.5);
          note("pixel reset across a VS pulse");
        end
      join
      frame();
      frame();
      settle(vb);
      note($sformatf("frames built %0d, used a map %0d, updates %0d", worlds[0].n_frames_built,
                     worlds[0].n_frames_used, worlds[0].n_updates));
    endtask

    // ---------------------------------------------------------------------------
    // geometry at and beyond its limits

    // content whose objects touch the right and bottom edges of the frame
    function automatic void edge_image(int w, int h, int s);
      background(w + 64, h + 16, 6, 30, 12, 200, 900, s);
      sky(w, h, (w * h) / 800 + 2, s);
      star(w - 2, h - 2, 1000, 0);
      star(w - 2, 5, 900, 1);
      star(3, h - 3, 950, 2);
      // bright pixels beyond the frame
      for (int y = 0; y < h + 16; y++)
        for (int x = w; x < w + 64; x++) if ((x + y) % 5 == 0) light(x, y, 1000);
      for (int y = h; y < h + 16; y++)
        for (int x = 0; x < w; x++) if ((x + 2 * y) % 7 == 0) light(x, y, 1000);
    endfunction

    task automatic geometry_case(int w, int h, int zw, int zh, int zc, int zr, int frames, string what);
      hsu_config_t s = base_set(w, h);
      s = with_grid(s, zw, zh, zc, zr);
      s.bright = 500;
      s.seed = 500;
      s.object = 500;
      write_set(s);
      commit();
      // dark frame at the old geometry, so that no map spans the change
      background(act * 4, lines, 6, 20, 8, 200, 900, 1);
      frame();
      raster(w, h, vblank_for(s));
      edge_image(w, h, w + h);
      note($sformatf("geometry %0d x %0d: %s", w, h, what));
      repeat (frames) frame();
      rd(12'h004);
      clear_status();
    endtask

    task automatic test_geometry();
      hsu_config_t s = base_set(128, 64);
      int vb;
      watchdog_us = 8000.0;
      junk = 1;
      ready_mode = 2;
      ready_percent = 80;
      s.bright = 500;
      s.seed = 500;
      s.object = 500;
      vb = vblank_for(s);
      raster(128, 64, vb);
      edge_image(128, 64, 51);
      bring_up(s);
      frame();
      clear_status();

      // short line
      len_of[10] = 20;
      frame();
      len_of[10] = 0;
      frame();
      note("short line");
      rd(12'h004);
      clear_status();
      frame();

      // long lines, the frame stays complete
      len_of[5] = act + 8;
      frame();
      for (int y = 0; y < 64; y++) len_of[y] = act + 4 + (y % 3);
      frame();
      note("long lines");
      rd(12'h004);
      raster(128, 64, vb);
      frame();
      clear_status();

      // too few lines, then too many
      vs_early = 1;
      early_at = 50;
      frame();
      vs_early = 0;
      frame();
      extra_lines = 8;
      frame();
      frame();
      note("too few and too many lines");
      extra_lines = 0;
      rd(12'h004);
      clear_status();
      frame();

      geometry_case(16, 32, 16, 16, 1, 2, 3, "one cell column");
      geometry_case(16, 8, 16, 16, 1, 1, 3, "one cell");
      geometry_case(128, 72, 32, 24, 4, 3, 3, "an 8-line last cell row");
      geometry_case(1920, 8, 60, 16, 32, 1, 3, "full width, one half cell row");
      geometry_case(64, 40, 16, 16, 4, 3, 3, "odd height again");
      settle(vb);
    endtask

    // ---------------------------------------------------------------------------
    // settings at their extremes

    function automatic hsu_config_t extreme_set(int n);
      hsu_config_t s = base_set(128, 64);
      s = with_grid(s, 32, 32, 4, 2);
      case (n)
        0: begin
          // every cell flagged and a seed, every pixel an object, zero caps
          s.bright = 0; s.dark = 1023; s.seed = 0; s.object = 0;
          for (int i = 0; i < 16; i++) begin s.cap_curve[i] = 0; s.lift_limit[i] = 14'h3fff; end
        end
        1: begin
          s.bright = 1023; s.seed = 1023; s.object = 1023; s.weight_a = 15; s.weight_b = 15;
        end
        2: begin
          s.bright = 600; s.seed = 600; s.weight_a = 0; s.weight_b = 0; s.object = 300;
        end
        3: begin
          s.dark = 0; s.bright = 400; s.seed = 400; s.object = 400;
          for (int i = 0; i < 16; i++) s.cap_curve[i] = 1;
        end
        4: begin
          s.bright = 400; s.seed = 400; s.object = 400;
          for (int i = 0; i < 16; i++) begin s.cap_curve[i] = 100; s.lift_limit[i] = 0; end
        end
        5: begin
          s.bright = 400; s.seed = 400; s.object = 400;
          for (int i = 0; i < 16; i++) s.cap_curve[i] = 1023;
        end
        6: begin
          s.bright = 400; s.seed = 400; s.object = 400; s.enable = 0;
        end
        7: begin
          s.bright = 400; s.seed = 400; s.object = 400; s.recip_w = 0; s.recip_h = 0;
          for (int i = 0; i < 16; i++) begin s.cap_curve[i] = 10'(64 * i); s.lift_limit[i] = 14'h3fff; end
        end
        8: begin
          s.bright = 400; s.seed = 400; s.object = 400; s.recip_w = 16'hffff; s.recip_h = 16'hffff;
          for (int i = 0; i < 16; i++) s.cap_curve[i] = 10'(40 * i);
        end
        9: begin
          s = with_grid(s, 2047, 2047, 1, 1);
          s.bright = 400; s.seed = 400; s.object = 400;
        end
        10: begin
          s.bright = 900; s.seed = 900; s.object = 0; s.weight_a = 4; s.weight_b = 5;
          for (int i = 0; i < 16; i++) s.cap_curve[i] = 10'(1023 - 60 * i);
        end
        11: begin
          s = with_grid(s, 16, 16, 32, 18);
          s.bright = 500; s.seed = 500; s.object = 500;
          for (int i = 0; i < 16; i++) s.cap_curve[i] = 10'(1000 - 50 * i);
        end
        default: begin
          s.bright = 400; s.seed = 400; s.object = 400; s.weight_a = 1; s.weight_b = 1;
          for (int i = 0; i < 16; i++) begin s.cap_curve[i] = 10'(i); s.lift_limit[i] = 14'h3fff; end
        end
      endcase
      return s;
    endfunction

    function automatic void extreme_image(int n);
      background(128, 64, 0, 20, 10, 0, 1023, 60 + n);
      // a fully saturated cell, black cells and a black zone
      rect(16, 16, 16, 16, 1023);
      for (int y = 16; y < 32; y++)
        for (int x = 16; x < 32; x++) set_px(x, y, 1023, 1023, 1023, 1023);
      black(64, 0, 32, 32);
      black(0, 48, 16, 16);
      star(70, 12, 1023, 0);
      star(110, 50, 1023, 1);
      star(5, 56, 600, 2);
      star(100, 20, 450, 0);
      star(127, 63, 1023, 2);
      for (int y = 0; y < 64; y += 3) set_gain(y, y, 1023);
      for (int y = 1; y < 64; y += 3) set_gain(127 - y, y, 0);
    endfunction

    task automatic test_extremes();
      hsu_config_t s;
      watchdog_us = 6000.0;
      ready_mode = 0;
      s = extreme_set(0);
      raster(128, 64, vblank_for(s));
      extreme_image(0);
      bring_up(s);
      for (int n = 1; n <= 13; n++) begin
        raster(128, 64, vblank_for(extreme_set(n - 1)));
        fork
          frame();
          begin
            wait (cur_line == 20);
            if (n <= 12) begin
              write_set(extreme_set(n));
              commit(extreme_set(n).enable);
            end
          end
        join
        if (worlds[0].last_map != null)
          note($sformatf("extreme set %0d built, seeds %0d, object cells %0d", n - 1, worlds[0].last_map.seeds,
                         worlds[0].last_map.objects_cells));
        extreme_image(n);
      end
      frame();
      settle(200);
      expect_count("frames that used a map", worlds[0].n_frames_used, 13);
    endtask

    // ---------------------------------------------------------------------------
    // stars at zone edges and corners next to black zones

    function automatic void zone_image(int n);
      background(256, 128, 20, 40, 20, 200, 900, 70 + n);
      black(0, 0, 80, 48);
      black(160, 72, 96, 56);
      black(200, 0, 56, 24);
      // on vertical and horizontal zone edges
      star(40, 30, 1023, 0);
      star(80, 20, 900, 1);
      star(120, 47, 700, 2);
      // on zone corners
      star(80, 48, 1000, 0);
      star(160, 72, 950, 1);
      star(200 + n, 24, 800, 2);
      // frame corners
      star(0, 0, 1023, 0);
      star(255, 127, 1023, 1);
      star(255, 0, 800, 2);
      star(0, 127, 700, 0);
      // a disc that overlaps two zones
      disc(119, 96, 3, 980, 1);
    endfunction

    task automatic test_zone_edge();
      hsu_config_t s = base_set(256, 128);
      int vb;
      watchdog_us = 4000.0;
      ready_mode = 2;
      ready_percent = 70;
      s = with_grid(s, 40, 24, 6, 4);
      s.bright = 600;
      s.seed = 600;
      s.object = 500;
      s.dark = 60;
      for (int i = 0; i < 16; i++) begin
        s.cap_curve[i] = 10'(300 + 40 * i);
        s.lift_limit[i] = 14'h3fff;
      end
      vb = vblank_for(with_grid(s, 32, 16, 8, 8));
      raster(256, 128, vb);
      zone_image(0);
      bring_up(s);
      note("zone edges: 40 x 24 zones, 6 x 4 grid");
      for (int f = 0; f < 3; f++) begin
        zone_image(f);
        frame();
      end
      fork
        frame();
        begin
          wait (cur_line == 10);
          write_set(with_grid(s, 32, 16, 8, 8));
          commit();
        end
      join
      note("zone edges: 32 x 16 zones, 8 x 8 grid");
      zone_image(5);
      frame();
      frame();
      frame();
      settle(vb);
    endtask

    // ---------------------------------------------------------------------------
    // VS rising inside a line that runs through an object

    // dark ground and a 16 x 16 star of red 900 in cell (2, 2)
    function automatic void vs_line_image();
      background(128, 128, 4, 16, 8, 200, 499, 80);
      for (int y = 32; y < 48; y++)
        for (int x = 32; x < 48; x++) begin
          bit [31:0] r = hash(x, y, 81);
          set_px(x, y, 300 + int'(r % 400), 900, 100 + int'((r >> 10) % 100), 100 + int'((r >> 20) % 100));
        end
    endfunction

    // Check that every pixel of clocks t0 to t1 in lines y0 to y1 of frame f
    // leaves with twice its gain, at most 1023, and its colour unchanged.
    task automatic check_lifted(int f, int y0, int y1, int t0, int t1);
      logic [159:0] data_in [$];
      logic [159:0] data_out [$];
      bit de_out [$];
      int line_in [$];
      int clock_in [$];
      int left = -1;
      int checked = 0;

      // record the pins until nine clocks after the last pixel
      wait (fidx == f);
      while (left != 0) begin
        @(posedge clk_pix);
        data_in.push_back(pix_in_data);
        line_in.push_back(pix_in_de ? cur_line : -1);
        clock_in.push_back(cur_t);
        data_out.push_back(pix_out_data);
        de_out.push_back(pix_out_de);
        if (left > 0) left--;
        else if (pix_in_de && cur_line == y1 && cur_t == t1) left = 10;
      end

      // compare each clock with its output nine clocks later
      foreach (data_in[k]) begin
        string bad = "";
        if (line_in[k] < y0 || line_in[k] > y1 || clock_in[k] < t0 || clock_in[k] > t1) continue;
        if (!de_out[k + 9]) bad = " pix_out_de low;";
        for (int p = 0; p < 4; p++) begin
          logic [39:0] px_in = data_in[k][40 * p +: 40];
          logic [39:0] px_out = data_out[k + 9][40 * p +: 40];
          int want = imin(1023, 2 * int'(px_in[39:30]));
          if (px_out[39:30] != 10'(want))
            bad = {bad, $sformatf(" x %0d gain %0d in, %0d out, %0d due;", 4 * clock_in[k] + p, px_in[39:30],
                                  px_out[39:30], want)};
          if (px_out[29:0] != px_in[29:0])
            bad = {bad, $sformatf(" x %0d rgb %h in, %h out;", 4 * clock_in[k] + p, px_in[29:0], px_out[29:0])};
          checked++;
        end
        if (bad != "") fail($sformatf("vs_line: frame %0d line %0d clock %0d:%s", f, line_in[k], clock_in[k], bad));
      end
      expect_count("star pixels checked for twice their gain", checked, 4 * (y1 - y0 + 1) * (t1 - t0 + 1));
      note($sformatf("vs_line: %0d star pixels of lines %0d to %0d checked for twice their gain", checked, y0, y1));
    endtask

    task automatic test_vs_line();
      hsu_config_t s = base_set(128, 128);
      hsu_map m;
      int vb;
      int f;
      watchdog_us = 2000.0;
      ready_mode = 0;
      s.bright = 700;
      s.dark = 100;
      s.seed = 700;
      s.object = 700;
      s.weight_a = 2;
      s.weight_b = 3;
      s = with_grid(s, 32, 32, 4, 4);
      for (int n = 0; n < 16; n++) begin
        s.cap_curve[n] = 10'(450);
        s.lift_limit[n] = 14'h3fff;
      end
      vs_len = 4;
      back = 8;
      vb = vblank_for(s);
      raster(128, 128, vb);
      vs_line_image();
      bring_up(s);

      // build two maps
      frame();
      frame();
      note($sformatf("vs_line: %0d updates, frame 2 used a map %0d", worlds[0].n_updates, worlds[0].map_used));

      // cut line 40 of the next frame with VS on its clock 9
      f = fidx + 1;
      fork
        check_lifted(f, 32, 40, 8, 11);
        begin
          blank(vs_len, 1);
          blank(back);
          for (int y = 0; y < 40; y++) drive_line(y, act, y == 0);
          for (int t = 0; t < act; t++) drive(1, 0, t >= 9, img[40][t], 40, t);
          blank(4, 1);
          blank(hblank);
          sync();
        end
      join
      m = worlds[0].lane;
      if (m == null) fail("vs_line: the frame cut by VS did not use a map");
      else begin
        expect_count("lift of the star's zone", m.lift[1][1], 2 * ONE);
        note($sformatf("vs_line: VS rose on clock 9 of line 40, star zone lift %0d (1.0 is %0d)", m.lift[1][1], ONE));
      end

      // send one whole frame after the cut
      frame(0);
      settle(vb);
      expect_count("frames that used a map", worlds[0].n_frames_used, 2);
      expect_count("updates", worlds[0].n_updates, 3);
    endtask

    // ---------------------------------------------------------------------------
    // run

    task automatic run_test();
      case (test)
        "workload": test_workload();
        "cases": test_cases();
        "stars": test_stars();
        "commit": test_commit();
        "resets": test_resets();
        "stream": test_stream();
        "blanking": test_blanking();
        "late": test_late();
        "midreset": test_midreset();
        "geometry": test_geometry();
        "extremes": test_extremes();
        "zone_edge": test_zone_edge();
        "vs_line": test_vs_line();
        default: fail({"unknown test ", test});
      endcase
    endtask
  endclass

  initial begin
    hsu_world w = new;
    bench b = new;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($urandom(seed));
    b.clear_image(1152, 544);
    w.pixel_reset_assert(0.0);
    w.apb_reset_assert(0.0);
    worlds.push_back(w);
    note($sformatf("test %s, seed %0d, clk_pix %0.3f ns", test, seed, period_pix));
    fork
      b.run_test();
      begin
        #1;
        while ($realtime < watchdog_us * 1000.0 && !stopping) #(1000.0);
        if (!stopping) fail($sformatf("watchdog: no end after %0.0f us", watchdog_us));
      end
    join_any
    if (errors == 0) begin
      note($sformatf("%0d pixel clocks, %0d cap beats", pclk, beats_seen.size()));
      $display("BENCH PASS");
    end else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
