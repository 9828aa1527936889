// Garrya-HSU reference model

package hsu_ref_pkg;

  import hsu_pkg::*;

  localparam int F = GAIN_FRAC_BITS;
  localparam int ONE = 1 << F;
  localparam int MAX_ROWS = 128;
  localparam int MAX_COLS = 128;
  localparam int MAX_ZR = 32;
  localparam int MAX_ZC = 64;
  localparam int ZONE_COLS_MAX = 32;
  localparam int ZONE_ROWS_MAX = 18;
  localparam real NEVER = 1.0e30;

  // clock periods, set by the testbench
  real t_pix = 13.333;
  real t_apb = 20.0;

  // crossing bounds in ns
  function automatic real arrive_max();
    return 4.0 * t_apb + 6.0 * t_pix;
  endfunction

  function automatic real cross_max();
    return 16.0 * t_apb + 16.0 * t_pix;
  endfunction

  function automatic real status_max();
    return 16.0 * t_apb + 20.0 * t_pix;
  endfunction

  // clocks between a stream becoming due and its first beat
  localparam int STREAM_DUE = 100;

  // clocks in which the lanes prepare line 0, the last part of an update
  localparam int PREPARE = 64;

  // Clocks from the end of the preparation to the first cap_valid, with the port
  // and the zone memory idle. The ports do not show where an update's work ends,
  // so a directed test places it PREPARE + 1 + STREAM_START clocks before the
  // first beat of an identical update. This is the block's own start-up time,
  // which the specification does not give.
  localparam int STREAM_START = 6;

  typedef struct packed {
    logic         de;
    logic         hs;
    logic         vs;
    logic [159:0] data;
  } pix_t;

  function automatic int brightness(logic [39:0] px);
    int r = int'(px[29:20]);
    int g = int'(px[19:10]);
    int b = int'(px[9:0]);
    int m = r;
    if (g > m) m = g;
    if (b > m) m = b;
    return m;
  endfunction

  function automatic int sat15(int v);
    return (v > 15) ? 15 : v;
  endfunction

  function automatic int imin(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int imax(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int frame_cols(hsu_config_t c);
    return int'(c.width_cells);
  endfunction

  function automatic int frame_rows(hsu_config_t c);
    return (int'(c.height_units) + 1) / 2;
  endfunction

  // zone grid as the block uses it, ZONE_COLS and ZONE_ROWS clamped
  function automatic int grid_cols(hsu_config_t c);
    return imin(ZONE_COLS_MAX, imax(1, int'(c.zone_cols)));
  endfunction

  function automatic int grid_rows(hsu_config_t c);
    return imin(ZONE_ROWS_MAX, imax(1, int'(c.zone_rows)));
  endfunction

  // Shortest update the flush allows, halved so that a faster update is still
  // accepted, and the preparation.
  function automatic int update_floor(hsu_config_t c);
    return 2 * (4 * frame_cols(c) + 16) + PREPARE + 1;
  endfunction

  // Longest update accepted before an unfinished one is an error. The full-size bound
  // of 13,500 clocks also caps every smaller frame.
  function automatic int update_limit(hsu_config_t c);
    int cols = frame_cols(c);
    int rows = frame_rows(c);
    int zones = grid_cols(c) * grid_rows(c);
    return imin(13500, 2 * (4 * (4 * cols + 16) + rows * (cols + 8)) + 40 * zones + PREPARE + 301);
  endfunction

  // register word of a settings set
  function automatic logic [31:0] reg_word(hsu_config_t c, logic [11:0] addr);
    logic [11:0] a = {addr[11:2], 2'b00};
    if (a >= 12'h040 && a <= 12'h07c) return 32'(c.cap_curve[(a - 12'h040) >> 2]);
    if (a >= 12'h080 && a <= 12'h0bc) return 32'(c.lift_limit[(a - 12'h080) >> 2]);
    case (a)
      12'h008: return {8'd0, c.height_units, 9'd0, c.width_cells};
      12'h00c: return 32'(c.bright);
      12'h010: return 32'(c.dark);
      12'h014: return 32'(c.seed);
      12'h018: return 32'(c.object);
      12'h01c: return {20'd0, c.weight_b, 4'd0, c.weight_a};
      12'h020: return {5'd0, c.zone_h, 5'd0, c.zone_w};
      12'h024: return {11'd0, c.zone_rows, 10'd0, c.zone_cols};
      12'h028: return {c.recip_h, c.recip_w};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    logic [11:0] a = {addr[11:2], 2'b00};
    return (a <= 12'h028) || (a >= 12'h040 && a <= 12'h0bc);
  endfunction

  // apply a write to a settings register
  function automatic hsu_config_t write_reg(hsu_config_t c, logic [11:0] addr, logic [31:0] d);
    logic [11:0] a = {addr[11:2], 2'b00};
    if (a >= 12'h040 && a <= 12'h07c) c.cap_curve[(a - 12'h040) >> 2] = d[9:0];
    else if (a >= 12'h080 && a <= 12'h0bc) c.lift_limit[(a - 12'h080) >> 2] = d[13:0];
    else
      case (a)
        12'h000: c.enable = d[0];
        12'h008: begin c.width_cells = d[6:0]; c.height_units = d[23:16]; end
        12'h00c: c.bright = d[9:0];
        12'h010: c.dark = d[9:0];
        12'h014: c.seed = d[9:0];
        12'h018: c.object = d[9:0];
        12'h01c: begin c.weight_a = d[3:0]; c.weight_b = d[11:8]; end
        12'h020: begin c.zone_w = d[10:0]; c.zone_h = d[26:16]; end
        12'h024: begin c.zone_cols = d[5:0]; c.zone_rows = d[20:16]; end
        12'h028: begin c.recip_w = d[15:0]; c.recip_h = d[31:16]; end
        default: ;
      endcase
    return c;
  endfunction

  // cell statistics of one frame, row-major with MAX_COLS cells a row
  class hsu_stats;
    int cmax [];
    int csum [];

    function new();
      cmax = new[MAX_ROWS * MAX_COLS];
      csum = new[MAX_ROWS * MAX_COLS];
    endfunction

    function void clear();
      int n = MAX_ROWS * MAX_COLS;
      for (int i = 0; i < n; i++) begin
        cmax[i] = 0;
        csum[i] = 0;
      end
    endfunction

    function hsu_stats copy();
      hsu_stats s = new;
      s.cmax = cmax;
      s.csum = csum;
      return s;
    endfunction
  endclass

  // distance map, caps and lifts of one update
  class hsu_map;
    hsu_config_t cfg;
    int width, height, cols, rows, zcols, zrows;
    byte unsigned dmap [MAX_ROWS][MAX_COLS];
    int level [MAX_ROWS][MAX_COLS];
    int zlevel [MAX_ZR][MAX_ZC];
    int zdmin [MAX_ZR][MAX_ZC];
    int cap [MAX_ZR][MAX_ZC];
    int lift [MAX_ZR][MAX_ZC];
    bit dark [MAX_ZR][MAX_ZC];
    logic [31:0] beats [$];
    int sig;
    int seeds, objects_cells;

    function new(hsu_config_t c, hsu_stats s);
      int mean [MAX_ROWS][MAX_COLS];
      int hmax [MAX_ROWS][MAX_COLS];
      int f [MAX_ROWS][MAX_COLS];
      int a, b, v, half, zw, zh;
      cfg = c;
      cols = frame_cols(c);
      rows = frame_rows(c);
      width = 16 * cols;
      height = 8 * int'(c.height_units);
      half = c.height_units[0];
      zcols = grid_cols(c);
      zrows = grid_rows(c);
      zw = imax(1, int'(c.zone_w));
      zh = imax(1, int'(c.zone_h));
      a = int'(c.weight_a);
      b = int'(c.weight_b);

      // means
      for (int r = 0; r < rows; r++)
        for (int q = 0; q < cols; q++)
          mean[r][q] = (half && r == rows - 1) ? (s.csum[r * MAX_COLS + q] >> 7) : (s.csum[r * MAX_COLS + q] >> 8);

      // detector
      for (int r = 0; r < rows; r++)
        for (int q = 0; q < cols; q++) begin
          bit flag = (s.cmax[r * MAX_COLS + q] >= int'(c.bright));
          for (int dr = -1; dr <= 1; dr++)
            for (int dc = -1; dc <= 1; dc++)
              if ((dr != 0 || dc != 0) && r + dr >= 0 && r + dr < rows && q + dc >= 0 && q + dc < cols)
                if (mean[r + dr][q + dc] > int'(c.dark)) flag = 0;
          level[r][q] = flag ? s.cmax[r * MAX_COLS + q] : 0;
        end

      // dilation, horizontal then vertical
      for (int r = 0; r < rows; r++)
        for (int q = 0; q < cols; q++) begin
          v = 0;
          for (int k = q - 3; k <= q + 3; k++)
            if (k >= 0 && k < cols && level[r][k] > v) v = level[r][k];
          hmax[r][q] = v;
        end
      seeds = 0;
      for (int r = 0; r < rows; r++)
        for (int q = 0; q < cols; q++) begin
          v = 0;
          for (int k = r - 3; k <= r + 3; k++)
            if (k >= 0 && k < rows && hmax[k][q] > v) v = hmax[k][q];
          f[r][q] = (v >= int'(c.seed)) ? 0 : 15;
          if (f[r][q] == 0) seeds++;
        end

      // forward pass
      for (int r = 0; r < rows; r++)
        for (int q = 0; q < cols; q++) begin
          v = f[r][q];
          if (q > 0) v = imin(v, sat15(f[r][q - 1] + a));
          if (r > 0 && q > 0) v = imin(v, sat15(f[r - 1][q - 1] + b));
          if (r > 0) v = imin(v, sat15(f[r - 1][q] + a));
          if (r > 0 && q < cols - 1) v = imin(v, sat15(f[r - 1][q + 1] + b));
          f[r][q] = v;
        end

      // backward pass
      for (int r = rows - 1; r >= 0; r--)
        for (int q = cols - 1; q >= 0; q--) begin
          v = f[r][q];
          if (q < cols - 1) v = imin(v, sat15(int'(dmap[r][q + 1]) + a));
          if (r < rows - 1 && q < cols - 1) v = imin(v, sat15(int'(dmap[r + 1][q + 1]) + b));
          if (r < rows - 1) v = imin(v, sat15(int'(dmap[r + 1][q]) + a));
          if (r < rows - 1 && q > 0) v = imin(v, sat15(int'(dmap[r + 1][q - 1]) + b));
          dmap[r][q] = byte'(v);
        end

      // zone level and distance
      for (int j = 0; j < zrows; j++)
        for (int i = 0; i < zcols; i++) begin
          zlevel[j][i] = 0;
          zdmin[j][i] = 15;
        end
      objects_cells = 0;
      for (int r = 0; r < rows; r++)
        for (int q = 0; q < cols; q++) begin
          int y0 = 16 * r;
          int y1 = imin(16 * r + 15, height - 1);
          int i0 = imin((16 * q) / zw, zcols - 1);
          int i1 = imin((16 * q + 15) / zw, zcols - 1);
          int j0 = imin(y0 / zh, zrows - 1);
          int j1 = imin(y1 / zh, zrows - 1);
          if (dmap[r][q] == 0) objects_cells++;
          for (int j = j0; j <= j1; j++)
            for (int i = i0; i <= i1; i++) begin
              if (s.cmax[r * MAX_COLS + q] > zlevel[j][i]) zlevel[j][i] = s.cmax[r * MAX_COLS + q];
              if (int'(dmap[r][q]) < zdmin[j][i]) zdmin[j][i] = int'(dmap[r][q]);
            end
        end

      // caps, lifts and beats
      sig = 0;
      for (int j = 0; j < zrows; j++)
        for (int i = 0; i < zcols; i++) begin
          int lvl = zlevel[j][i];
          int dm = zdmin[j][i];
          int lim = imax(ONE, int'(c.lift_limit[dm]) >> (12 - F));
          int z = j * zcols + i;
          dark[j][i] = (lvl <= int'(c.dark));
          if (!c.enable) begin
            cap[j][i] = 1023;
            lift[j][i] = ONE;
          end else begin
            int capped;
            cap[j][i] = int'(c.cap_curve[dm]);
            capped = imin(lvl, cap[j][i]);
            if (lvl == 0) lift[j][i] = ONE;
            else if (capped == 0) lift[j][i] = lim;
            else lift[j][i] = imin((lvl << F) / capped, lim);
          end
          beats.push_back({(z == 0), (z == zcols * zrows - 1), 4'd0, 10'(z), 6'd0, 10'(cap[j][i])});
          sig = sig * 31 + cap[j][i] * 7 + lift[j][i] + (dark[j][i] ? 5 : 0);
        end
      for (int r = 0; r < rows; r++)
        for (int q = 0; q < cols; q++)
          sig = sig * 3 + int'(dmap[r][q] == 0);
    endfunction

    // interpolated lift at a pixel
    function int lift_at(int x, int y);
      longint tx, ty, fx, fy, p, q, u, v, mx, left, right;
      int i0, i1, j0, j1;
      tx = longint'(2 * x + 1 - int'(cfg.zone_w)) * longint'(cfg.recip_w);
      if (tx < 0) begin
        i0 = 0;
        fx = 0;
      end else begin
        i0 = int'((tx >> 17) > longint'(zcols - 1) ? longint'(zcols - 1) : (tx >> 17));
        fx = (tx >> (17 - F)) & longint'(ONE - 1);
      end
      ty = longint'(2 * y + 1 - int'(cfg.zone_h)) * longint'(cfg.recip_h);
      if (ty < 0) begin
        j0 = 0;
        fy = 0;
      end else begin
        j0 = int'((ty >> 17) > longint'(zrows - 1) ? longint'(zrows - 1) : (ty >> 17));
        fy = (ty >> (17 - F)) & longint'(ONE - 1);
      end
      i1 = imin(i0 + 1, zcols - 1);
      j1 = imin(j0 + 1, zrows - 1);
      p = lift[j0][i0];
      q = lift[j0][i1];
      u = lift[j1][i0];
      v = lift[j1][i1];

      // dark corners take the largest lift
      mx = p;
      if (q > mx) mx = q;
      if (u > mx) mx = u;
      if (v > mx) mx = v;
      if (dark[j0][i0]) p = mx;
      if (dark[j0][i1]) q = mx;
      if (dark[j1][i0]) u = mx;
      if (dark[j1][i1]) v = mx;

      left = p + ((fy * (u - p)) >>> F);
      right = q + ((fy * (v - q)) >>> F);
      return int'(left + ((fx * (right - left)) >>> F));
    endfunction

    // one pixel through the gain lane
    function logic [39:0] lane(int x, int y, logic [39:0] px);
      longint g;
      if (x >= width || y >= height) return px;
      if (dmap[y >> 4][x >> 4] != 0) return px;
      if (brightness(px) < int'(cfg.object)) return px;
      g = (longint'(px[39:30]) * longint'(lift_at(x, y))) >> F;
      if (g > 1023) g = 1023;
      return {10'(g), px[29:0]};
    endfunction
  endclass

  typedef struct {
    hsu_config_t set;
    real s_lo;
    real s_hi;
    real cancel;
    bit  shown;
  } offer_t;

  typedef struct {
    int  bitn;
    real lo;
    real hi;
    bit  sure;
  } sticky_t;

  typedef struct {
    real t0;
    real t1;
    int  count;
    bit  used;
  } snap_t;

  // One consistent history of the block. Where the specification leaves a choice
  // (a set arriving with a frame start, an update ending with one), the testbench
  // keeps one copy of the model for each outcome and drops those the DUT contradicts.
  class hsu_world;
    string why;

    // APB side
    hsu_config_t regs;
    hsu_config_t held;
    offer_t offers [$];
    bit remembered;
    real seen_by;
    real capture_until;
    real clear_t [4];
    sticky_t sticky [$];
    snap_t snaps [$];
    real apb_rst_lo, apb_rst_hi;
    bit apb_in_reset;
    bit ambiguous_write;

    // pixel side
    bit in_reset;
    int hold;
    bit cfg_valid;
    hsu_config_t cfg;
    bit vs_q, de_q, vs_rise_seen, vs_ended, line_since, armed;
    bit in_frame, built, uses, complete, done;
    hsu_config_t fset;
    int width4, height;
    int lines_done, line_y, line_t;
    bit line_of_frame;
    real line_t0, extra_t0;
    hsu_stats stats;
    hsu_map lane;
    hsu_map ready_map;
    bit map_ready;
    bit upd_busy;
    hsu_map upd_map;
    longint upd_clk;
    // end of the running update's work and length of the next one, where a test knows them
    longint work_end;
    int work_clocks;
    int upd_limit;
    logic [31:0] stream [$];
    int stream_zones;
    logic [31:0] grace [$];
    longint grace_until;
    bit stream_due;
    longint due_clk;
    int frame_count;
    bit map_used;
    pix_t ring [16];

    // counters read by the tests
    int n_updates, n_late, n_frames_built, n_frames_used, n_beats, n_restart, n_empty;
    int last_update_clocks;
    hsu_config_t last_built;
    hsu_map last_map;

    function new();
      stats = new;
      why = "";
      n_updates = 0;
      n_late = 0;
      n_frames_built = 0;
      n_frames_used = 0;
      n_beats = 0;
      n_restart = 0;
      n_empty = 0;
      last_update_clocks = -1;
      last_built = '0;
      ambiguous_write = 0;
      apb_in_reset = 0;
      remembered = 0;
      cfg = '0;
      fset = '0;
      width4 = 0;
      height = 0;
      lines_done = 0;
      line_y = 0;
      line_t = 0;
      line_of_frame = 0;
      line_t0 = 0.0;
      extra_t0 = 0.0;
      upd_clk = 0;
      upd_limit = 0;
      grace_until = 0;
      due_clk = 0;
      stream_zones = 0;
      foreach (ring[i]) ring[i] = '0;
      regs = CONFIG_RESET;
      held = CONFIG_RESET;
      for (int b = 0; b < 4; b++) clear_t[b] = 0.0;
      apb_rst_lo = 0.0;
      apb_rst_hi = 0.0;
      snaps.push_back('{0.0, NEVER, 0, 0});
      seen_by = 0.0;
      capture_until = 0.0;
      pix_reset_state();
    endfunction

    function hsu_world copy();
      hsu_world w = new;
      w.why = why;
      w.regs = regs;
      w.held = held;
      w.offers = offers;
      w.remembered = remembered;
      w.seen_by = seen_by;
      w.capture_until = capture_until;
      w.clear_t = clear_t;
      w.sticky = sticky;
      w.snaps = snaps;
      w.apb_rst_lo = apb_rst_lo;
      w.apb_rst_hi = apb_rst_hi;
      w.apb_in_reset = apb_in_reset;
      w.ambiguous_write = ambiguous_write;
      w.in_reset = in_reset;
      w.hold = hold;
      w.cfg_valid = cfg_valid;
      w.cfg = cfg;
      w.vs_q = vs_q;
      w.de_q = de_q;
      w.vs_rise_seen = vs_rise_seen;
      w.vs_ended = vs_ended;
      w.line_since = line_since;
      w.armed = armed;
      w.in_frame = in_frame;
      w.built = built;
      w.uses = uses;
      w.complete = complete;
      w.done = done;
      w.fset = fset;
      w.width4 = width4;
      w.height = height;
      w.lines_done = lines_done;
      w.line_y = line_y;
      w.line_t = line_t;
      w.line_of_frame = line_of_frame;
      w.line_t0 = line_t0;
      w.extra_t0 = extra_t0;
      w.stats = stats.copy();
      w.lane = lane;
      w.ready_map = ready_map;
      w.map_ready = map_ready;
      w.upd_busy = upd_busy;
      w.upd_map = upd_map;
      w.upd_clk = upd_clk;
      w.work_end = work_end;
      w.work_clocks = work_clocks;
      w.upd_limit = upd_limit;
      w.stream = stream;
      w.stream_zones = stream_zones;
      w.grace = grace;
      w.grace_until = grace_until;
      w.stream_due = stream_due;
      w.due_clk = due_clk;
      w.frame_count = frame_count;
      w.map_used = map_used;
      w.ring = ring;
      w.n_updates = n_updates;
      w.n_late = n_late;
      w.n_frames_built = n_frames_built;
      w.n_frames_used = n_frames_used;
      w.n_beats = n_beats;
      w.n_restart = n_restart;
      w.n_empty = n_empty;
      w.last_update_clocks = last_update_clocks;
      w.last_built = last_built;
      w.last_map = last_map;
      return w;
    endfunction

    // key state, to merge copies that have become equal
    function bit same(hsu_world o);
      if (cfg_valid != o.cfg_valid || (cfg_valid && cfg != o.cfg)) return 0;
      if (built != o.built || uses != o.uses || map_ready != o.map_ready) return 0;
      if (upd_busy != o.upd_busy || remembered != o.remembered) return 0;
      if (offers.size() != o.offers.size()) return 0;
      foreach (offers[i]) if (offers[i].set != o.offers[i].set || offers[i].shown != o.offers[i].shown) return 0;
      if (uses && lane.sig != o.lane.sig) return 0;
      if (map_ready && ready_map.sig != o.ready_map.sig) return 0;
      if (upd_busy && upd_map.sig != o.upd_map.sig) return 0;
      if (stream != o.stream || stream_due != o.stream_due) return 0;
      if (frame_count != o.frame_count) return 0;
      return 1;
    endfunction

    // status events
    function void post(int bitn, real lo, real hi, bit sure);
      real l = status_max();
      if (hi + l > apb_rst_lo && lo < apb_rst_hi + l) sure = 0;
      if (apb_in_reset) sure = 0;
      sticky.push_back('{bitn, lo, hi, sure});
      if (sticky.size() > 64) sticky.pop_front();
    endfunction

    function void snapshot(real t);
      snaps[snaps.size() - 1].t1 = t;
      snaps.push_back('{t, NEVER, frame_count, map_used});
      while (snaps.size() > 2 && snaps[0].t1 < t - 4.0 * status_max()) snaps.pop_front();
    endfunction

    function void pix_reset_state();
      in_reset = 1;
      hold = 0;
      cfg_valid = 0;
      vs_q = 0;
      de_q = 0;
      vs_rise_seen = 0;
      vs_ended = 0;
      line_since = 0;
      armed = 0;
      in_frame = 0;
      built = 0;
      uses = 0;
      complete = 0;
      done = 0;
      lane = null;
      ready_map = null;
      map_ready = 0;
      upd_busy = 0;
      upd_map = null;
      work_end = -1;
      work_clocks = -1;
      stream.delete();
      grace.delete();
      stream_due = 0;
      frame_count = 0;
      map_used = 0;
    endfunction

    // resets
    function void pixel_reset_assert(real t);
      real l = status_max();
      pix_reset_state();
      foreach (sticky[i]) if (sticky[i].hi + l > t) sticky[i].sure = 0;
      foreach (snaps[i]) if (snaps[i].t1 >= t - l) snaps[i].t1 = NEVER;
      snaps.push_back('{t, NEVER, 0, 0});
    endfunction

    function void pixel_reset_release(real t);
      bit live = 0;
      in_reset = 0;
      hold = 2;
      foreach (snaps[i]) if (snaps[i].t1 == NEVER && i != snaps.size() - 1) snaps[i].t1 = t;
      foreach (offers[i]) if (offers[i].cancel == NEVER) begin
        live = 1;
        if (offers[i].s_hi < t + cross_max()) offers[i].s_hi = t + cross_max();
      end
      if (!live && !apb_in_reset) offers.push_back('{held, t, t + cross_max(), NEVER, 0});
    endfunction

    function void apb_reset_assert(real t);
      real l = status_max();
      apb_in_reset = 1;
      regs = CONFIG_RESET;
      held = CONFIG_RESET;
      remembered = 0;
      seen_by = 0.0;
      capture_until = 0.0;
      foreach (offers[i]) if (offers[i].cancel == NEVER) offers[i].cancel = t;
      for (int b = 0; b < 4; b++) clear_t[b] = t;
      foreach (sticky[i]) if (sticky[i].hi + l > t) sticky[i].sure = 0;
      apb_rst_lo = t;
      apb_rst_hi = NEVER;
    endfunction

    function void apb_reset_release(real t);
      offer_t keep [$];
      apb_in_reset = 0;
      apb_rst_hi = t;
      foreach (offers[i]) if (offers[i].cancel != NEVER || offers[i].shown) keep.push_back(offers[i]);
      offers = keep;
      offers.push_back('{CONFIG_RESET, t, t + cross_max(), NEVER, 1});
    endfunction

    // APB writes
    function bit live_offer(real t);
      foreach (offers[i]) if (offers[i].cancel == NEVER) return 1;
      return 0;
    endfunction

    function void commit(real t);
      if (live_offer(t)) remembered = 1;
      else begin
        real hi = (t < seen_by) ? seen_by : t;
        if (t < seen_by) capture_until = seen_by;
        offers.push_back('{regs, t, hi, NEVER, 1});
        held = regs;
      end
    endfunction

    function void apb_write(logic [11:0] addr, logic [31:0] d, real t);
      logic [11:0] a = {addr[11:2], 2'b00};
      hsu_config_t prev = regs;
      if (!is_mapped(a)) return;
      if (a == 12'h004) begin
        for (int b = 0; b < 4; b++) if (d[b]) clear_t[b] = t;
        return;
      end
      regs = write_reg(regs, a, d);
      if (t < capture_until && regs != prev) ambiguous_write = 1;
      if (a == 12'h000 && d[1]) commit(t);
    endfunction

    // APB reads
    function bit sticky_ok(int b, bit v, real t);
      real l = status_max();
      bit must = 0, may = 0;
      foreach (sticky[i]) if (sticky[i].bitn == b) begin
        if (sticky[i].hi + l > clear_t[b] && sticky[i].lo <= t) may = 1;
        if (sticky[i].sure && sticky[i].lo > clear_t[b] && sticky[i].hi + l <= t) must = 1;
      end
      return v ? may : !must;
    endfunction

    function bit snap_ok(int count, bit used, real t);
      real l = status_max();
      if (t >= apb_rst_lo && t <= apb_rst_hi + l && count == 0 && !used) return 1;
      foreach (snaps[i])
        if (snaps[i].t0 <= t && snaps[i].t1 + l >= t && snaps[i].count == count && snaps[i].used == used)
          return 1;
      return 0;
    endfunction

    function bit read_ok(logic [11:0] addr, logic [31:0] d, real t);
      logic [11:0] a = {addr[11:2], 2'b00};
      if (!is_mapped(a)) begin
        why = $sformatf("read of unmapped 0x%03h gave 0x%08h, not 0", a, d);
        return d == 0;
      end
      if (a == 12'h000) begin
        bit must = remembered, any = remembered;
        string want = "0";
        foreach (offers[i]) if (offers[i].cancel == NEVER) begin
          any = 1;
          if (offers[i].shown) must = 1;
        end
        if (t <= seen_by) any = 1;
        if (must) want = "1";
        else if (any) want = "0 or 1";
        why = $sformatf("CTRL read 0x%08h, expected ENABLE %0d and COMMIT %s", d, regs.enable, want);
        if (d[31:2] != 0 || d[0] != regs.enable) return 0;
        return d[1] ? any : !must;
      end
      if (a == 12'h004) begin
        if (d[15:5] != 0) begin
          why = $sformatf("STATUS 0x%08h has reserved bits set", d);
          return 0;
        end
        for (int b = 0; b < 4; b++)
          if (!sticky_ok(b, d[b], t)) begin
            why = $sformatf("STATUS 0x%08h: bit %0d should not read %0d", d, b, d[b]);
            return 0;
          end
        if (!snap_ok(int'(d[31:16]), d[4], t)) begin
          why = $sformatf("STATUS 0x%08h: FRAME_COUNT %0d with MAP_USED %0d was never the state (now %0d, %0d)",
                          d, d[31:16], d[4], frame_count, map_used);
          return 0;
        end
        return 1;
      end
      why = $sformatf("register 0x%03h read 0x%08h, expected 0x%08h", a, d, reg_word(regs, a));
      return d == reg_word(regs, a);
    endfunction

    // set transfer at a frame start
    function int first_offer(real t);
      foreach (offers[i]) if (offers[i].cancel + 4.0 * t_pix > t) return i;
      return -1;
    endfunction

    // 0 not taken, 1 taken, 2 either
    function int offer_state(int i, real t);
      if (i < 0) return 0;
      if (offers[i].s_lo >= t - t_pix || offers[i].cancel + 4.0 * t_pix <= t) return 0;
      if (offers[i].s_hi + arrive_max() <= t && offers[i].cancel >= t + t_pix) return 1;
      return 2;
    endfunction

    function bit frame_start_now(logic de, logic vs);
      bit arm = armed || (!vs && vs_q && vs_rise_seen);
      return !in_reset && hold == 0 && de && !de_q && arm && !(vs && !vs_q);
    endfunction

    // which outcomes of this clock are open: bit 0 set transfer, bit 1 update end
    function int choices(logic de, logic vs, real t, longint clk);
      int m = 0;
      if (!frame_start_now(de, vs)) return 0;
      if (offer_state(first_offer(t), t) == 2) m |= 1;
      if (upd_busy && work_end < 0 && clk - upd_clk >= update_floor(fset)) m |= 2;
      return m;
    endfunction

    function void take(int i, real t);
      offer_t o = offers[i];
      offers.delete(i);
      cfg = o.set;
      cfg_valid = 1;
      seen_by = t + cross_max();
      if (remembered && o.cancel == NEVER) begin
        offers.push_back('{regs, t, t + cross_max(), NEVER, 1});
        held = regs;
        remembered = 0;
        capture_until = t + cross_max();
      end
    endfunction

    function void update_done();
      map_ready = 1;
      ready_map = upd_map;
      upd_busy = 0;
      stream = upd_map.beats;
      stream_zones = upd_map.zcols * upd_map.zrows;
      n_updates++;
    endfunction

    function void frame_start(real t, longint clk, int choice);
      int i;
      armed = 0;
      in_frame = 1;
      lines_done = 0;
      done = 0;
      complete = 1;

      // take a pending set
      while (offers.size() > 0 && offers[0].cancel + 4.0 * t_pix <= t) offers.pop_front();
      i = first_offer(t);
      case (offer_state(i, t))
        1: take(i, t);
        2: if (choice[0]) take(i, t);
        default: ;
      endcase
      built = cfg_valid;
      fset = cfg;
      width4 = 4 * int'(fset.width_cells);
      height = 8 * int'(fset.height_units);
      if (built) begin
        stats.clear();
        n_frames_built++;
        last_built = fset;
      end

      // An update still running has ended here or is abandoned. Its preparation
      // counts as part of it.
      if (upd_busy) begin
        if ((work_end >= 0) ? (clk - work_end > PREPARE) : choice[1]) begin
          update_done();
          stream_due = 1;
          due_clk = (work_end >= 0) ? work_end + PREPARE + 1 + STREAM_START : clk + STREAM_DUE;
        end else begin
          upd_busy = 0;
          upd_map = null;
          n_late++;
          post(1, t, t + 4.0 * t_pix, 1);
        end
      end

      // map use
      uses = map_ready;
      lane = uses ? ready_map : null;
      map_ready = 0;
      if (uses) n_frames_used++;
      frame_count = (frame_count + 1) & 16'hffff;
      map_used = uses;
      snapshot(t);
    endfunction

    function void update_start(real t, longint clk);
      hsu_map m = new(fset, stats);
      if (stream.size() > 0) begin
        int n = stream.size();
        n_restart++;
        post(2, t, t + 4.0 * t_pix, n >= 4);
        grace.delete();
        for (int k = 0; k < n && k < 3; k++) grace.push_back(stream[k]);
        grace_until = clk + 4;
        stream.delete();
      end
      stream_due = 0;
      upd_busy = 1;
      upd_map = m;
      upd_clk = clk;
      work_end = (work_clocks >= 0) ? clk + work_clocks : -1;
      work_clocks = -1;
      upd_limit = update_limit(fset);
      last_map = m;
    endfunction

    function void line_end(real t, longint clk);
      if (!in_frame) begin
        post(0, line_t0, t + 4.0 * t_pix, 0);
        return;
      end
      if (!built) begin
        post(0, line_t0, t + 4.0 * t_pix, 0);
        return;
      end
      if (!line_of_frame) begin
        post(0, line_t0, t + 4.0 * t_pix, 1);
        return;
      end
      if (line_t < width4) begin
        post(0, t, t + 4.0 * t_pix, 1);
        complete = 0;
      end else if (line_t > width4) post(0, extra_t0, t + 4.0 * t_pix, 1);
      lines_done++;
      if (lines_done == height) begin
        done = 1;
        if (complete) update_start(t, clk);
      end
    endfunction

    function void vs_rise(real t);
      if (vs_ended && !line_since) begin
        post(3, t, t + 4.0 * t_pix, 1);
        map_ready = 0;
        n_empty++;
      end
      if (in_frame && built && !done) post(0, t, t + 4.0 * t_pix, 1);
      if (in_frame && !built) post(0, t, t + 4.0 * t_pix, 0);
      in_frame = 0;
      armed = 0;
      vs_rise_seen = 1;
    endfunction

    // one input clock; returns the expected output nine clocks later
    function void step(logic de, logic hs, logic vs, logic [159:0] data, longint clk, real t, int choice);
      pix_t o;
      o.de = de;
      o.hs = hs;
      o.vs = vs;
      o.data = data;
      if (in_reset || hold > 0) begin
        if (hold > 0) hold--;
        ring[clk & 15] = o;
        return;
      end

      if (!de && de_q) line_end(t, clk);
      if (vs && !vs_q) vs_rise(t);
      if (!vs && vs_q && vs_rise_seen) begin
        vs_ended = 1;
        line_since = 0;
        armed = 1;
      end
      if (de && !de_q) begin
        line_since = 1;
        if (armed) frame_start(t, clk, choice);
        line_t = 0;
        line_t0 = t;
        line_y = lines_done;
        line_of_frame = in_frame && built && (line_y < height);
      end

      if (de) begin
        if (line_of_frame) begin
          if (line_t < width4) begin
            int r = line_y >> 4;
            int c = line_t >> 2;
            int s = 0, m = 0;
            for (int k = 0; k < 4; k++) begin
              int b = brightness(data[40 * k +: 40]);
              s += b;
              if (b > m) m = b;
            end
            stats.csum[r * MAX_COLS + c] += s;
            if (m > stats.cmax[r * MAX_COLS + c]) stats.cmax[r * MAX_COLS + c] = m;
            if (uses)
              for (int k = 0; k < 4; k++)
                o.data[40 * k +: 40] = lane.lane(4 * line_t + k, line_y, data[40 * k +: 40]);
          end else if (line_t == width4) extra_t0 = t;
        end
        line_t++;
      end

      vs_q = vs;
      de_q = de;
      ring[clk & 15] = o;
    endfunction

    // The flags of a beat against the grid of its stream. Bit 30 is set on zone
    // ZONE_COLS * ZONE_ROWS - 1 of the clamped grid and nowhere else.
    function bit beat_flags_ok(logic [31:0] beat);
      int zone = int'(beat[25:16]);
      bit last = (zone == stream_zones - 1);
      if (beat[30] != last) begin
        why = $sformatf("cap beat 0x%08h: last-beat flag (bit 30) %0d on zone %0d of a %0d-zone grid",
                        beat, beat[30], zone, stream_zones);
        return 0;
      end
      if (beat[29:26] != 4'd0 || beat[15:10] != 6'd0) begin
        why = $sformatf("cap beat 0x%08h: bits 29:26 or 15:10 not 0", beat);
        return 0;
      end
      return 1;
    endfunction

    // a new beat on the cap port
    function bit cap_beat(logic [31:0] beat, longint clk);
      logic [31:0] e;
      if (grace.size() > 0 && clk <= grace_until && beat == grace[0]) begin
        grace.pop_front();
        n_beats++;
        return 1;
      end
      grace.delete();
      if (stream.size() == 0 && upd_busy) begin
        last_update_clocks = int'(clk - upd_clk);
        update_done();
      end
      if (stream.size() == 0) begin
        why = $sformatf("unexpected cap beat 0x%08h", beat);
        return 0;
      end
      e = stream.pop_front();
      stream_due = 0;
      n_beats++;
      if (!beat_flags_ok(beat)) return 0;
      why = $sformatf("cap beat 0x%08h, expected 0x%08h", beat, e);
      return beat == e;
    endfunction

    // deadlines, once a clock
    function bit tick(longint clk);
      if (stream_due && clk > due_clk) begin
        why = "the update ended with the frame start but its stream never came";
        return 0;
      end
      if (upd_busy && clk - upd_clk == longint'(upd_limit + STREAM_DUE)) begin
        why = $sformatf("update not finished %0d clocks after its start", clk - upd_clk);
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
