diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -23,7 +23,7 @@
 East   ``pix_out_vs``     out  1      ``pix_in_vs`` delayed 9 clocks
 East   ``pix_out_data``   out  160    four pixels, gain lifted on object pixels
 North  ``cap_valid``      out  1      cap beat valid
-North  ``cap_data``       out  32     zone cap beat
+North  ``cap_data``       out  32     zone cap beat, bit 30 on the last zone
 North  ``cap_ready``      in   1      backlight driver accepts the beat
 South  ``clk_apb``        in   1      APB clock, 20 ns, asynchronous
 South  ``rst_apb_n``      in   1      APB-domain reset, active low
@@ -93,9 +93,10 @@
 =======  ==============  ======  ======================================  ========
 
 Bits not listed read 0 and ignore writes. Values outside the stated ranges
-are stored but give results that this page does not define, except that zone
-indices are always clamped to the grid, so no setting reaches an unwritten
-memory word. Zero chamfer weights and a zero seed threshold are allowed.
+are stored but give results that this page does not define, except that the
+zone grid is clamped to 1 to 32 columns and 1 to 18 rows and zone indices are
+always clamped to the grid, so no setting reaches an unwritten memory word.
+Zero chamfer weights and a zero seed threshold are allowed.
 
 
 Where requests meet
@@ -129,8 +130,9 @@
 
 Cap stream across the next update
   The beat on the port completes. The rest of the old stream is dropped and
-  ``STREAM_RESTART`` is set. The stream starts at zone 0 when the new update
-  succeeds, and is not sent if it is abandoned.
+  ``STREAM_RESTART`` is set. The dropped part holds the last beat, so the old
+  stream never shows bit 30 of ``cap_data``. The stream starts at zone 0 when
+  the new update succeeds, and is not sent if it is abandoned.
 
 Commit and frame start in the same cycle
   Whether a set that arrives in the clock of a frame start is taken by that
diff -ruN a/doc/microarchitecture.rst b/doc/microarchitecture.rst
--- a/doc/microarchitecture.rst
+++ b/doc/microarchitecture.rst
@@ -210,7 +210,9 @@
 ``u_caps`` (``hsu_cap_stream``) starts the stream at ``prepare_done`` (wired
 to its ``update_done`` port), stops it after the beat on the port at
 ``update_start`` (raising ``ev_restart`` when beats were left), and drives
-``cap_valid`` and ``cap_data``.
+``cap_valid`` and ``cap_data``. It latches the clamped grid at the start of
+the stream. ``grid_end``, the last column of the last row, sets bit 30 of the
+beat it loads and also ends the stream.
 
 ``u_line`` (``hsu_lift_line``) copies the lane set from ``config_set`` at
 ``update_done``, and before each line reads the 15 distance words of its cell
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -170,7 +170,11 @@
 ~~~~~
 
 The zone grid has ``ZONE_COLS`` x ``ZONE_ROWS`` zones (up to 32 x 18) of
-``ZONE_W`` x ``ZONE_H`` pixels (each at least 16). An in-frame pixel
+``ZONE_W`` x ``ZONE_H`` pixels (each at least 16). The grid is clamped to
+that size: a ``ZONE_COLS`` of 0 is taken as 1 and one above 32 as 32, and a
+``ZONE_ROWS`` of 0 is taken as 1 and one above 18 as 18. Everywhere else in
+this specification ``ZONE_COLS`` and ``ZONE_ROWS`` are the clamped values.
+An in-frame pixel
 ``(x, y)`` lies in zone column ``min(x / ZONE_W, ZONE_COLS - 1)`` and zone row
 ``min(y / ZONE_H, ZONE_ROWS - 1)`` (integer division). A cell *overlaps* every
 zone that holds one of its in-frame pixels, so a cell overlaps at most two
@@ -254,15 +258,20 @@
 After each successful update the block sends one beat for each zone of the
 grid, in zone order ``z = 0, 1, ...``, on ``cap_valid`` and ``cap_data``:
 
-=========  ==============================
+=========  ==================================================
 Bits       Field
-=========  ==============================
+=========  ==================================================
 31         1 for zone 0, else 0
-30:26      0
+30         1 for zone ``ZONE_COLS * ZONE_ROWS - 1``, else 0
+29:26      0
 25:16      zone number ``z``
 15:10      0
 9:0        cap
-=========  ==============================
+=========  ==================================================
+
+Bit 30 marks the last beat of a stream, so you can find the end of a set of
+caps without reading the grid registers. On a grid of one zone, bits 31 and
+30 are both 1 on its single beat.
 
 A beat is transferred on a rising edge where ``cap_valid`` and ``cap_ready``
 are both high. Once ``cap_valid`` is high it stays high, with ``cap_data``
@@ -274,6 +283,10 @@
 least one beat, the sticky ``STREAM_RESTART`` bit is set. If the new update succeeds, its stream starts
 again at zone 0.
 
+A stream that is cut in this way never sends its beat with bit 30 set. When
+you see bit 31 on a beat that does not follow a beat with bit 30, the set of
+caps before it is incomplete.
+
 Blanking schedule
 ~~~~~~~~~~~~~~~~~
 
diff -ruN a/model/hsu_model.py b/model/hsu_model.py
--- a/model/hsu_model.py
+++ b/model/hsu_model.py
@@ -9,6 +9,8 @@
 LATENCY = 9
 DISTANCE_MAX = 15
 PREPARE_CLOCKS = 64
+ZONE_COLS_MAX = 32
+ZONE_ROWS_MAX = 18
 STATUS_BITS = {"GEOMETRY": 0, "LATE": 1, "STREAM_RESTART": 2, "EMPTY_FRAME": 3}
 MAP_USED_BIT = 4
 LINE_END, VS_RISE, VS_FALL, LINE_START = range(4)
@@ -84,6 +86,11 @@
             lift_limit=tuple(int(v) & 0x3FFF for v in self.lift_limit),
         )
 
+    def clamped(self):
+        """Return the set with its zone grid clamped to 1..32 columns and 1..18 rows."""
+        return replace(self, zone_cols=min(max(self.zone_cols, 1), ZONE_COLS_MAX),
+                       zone_rows=min(max(self.zone_rows, 1), ZONE_ROWS_MAX))
+
     def register_writes(self, commit=True):
         """Return the APB writes (address, data) that program this set."""
         s = self.stored()
@@ -270,8 +277,8 @@
     return cap, lift
 
 
-def cap_beat(zone, cap):
-    return (1 << 31 if zone == 0 else 0) | zone << 16 | cap
+def cap_beat(zone, cap, last=False):
+    return (1 << 31 if zone == 0 else 0) | (1 << 30 if last else 0) | zone << 16 | cap
 
 
 @dataclass
@@ -295,7 +302,8 @@
     @property
     def caps(self):
         flat = self.zone_cap.reshape(-1).tolist()
-        return [cap_beat(z, cap) for z, cap in enumerate(flat)]
+        last = self.settings.zone_cols * self.settings.zone_rows - 1
+        return [cap_beat(z, cap, z == last) for z, cap in enumerate(flat)]
 
     def lift_at(self, y, x):
         """Interpolated lift L at pixels (y, x), both integer arrays."""
@@ -323,7 +331,7 @@
 
 def build_map(bright_image, settings, frac_bits=GAIN_FRAC_BITS):
     """Run the map pipeline on the in-frame brightness (height x width) of a built frame."""
-    s = settings
+    s = settings.clamped()
     height = s.height
     cell_max, cell_sum, mean = cell_statistics(bright_image, height)
     level = detect(cell_max, mean, s.bright, s.dark)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -222,7 +222,7 @@
     image[5, 2] = m.pack_pixels(1000, 600, 0, 0)
     result, data = play([image, image], s, frac_bits=10)
     assert result.frame_count == 2 and result.map_used == 1
-    assert result.caps == [0x8000_0000 | 512, 1 << 16 | 1023] * 2
+    assert result.caps == [0x8000_0000 | 512, 0x4000_0000 | 1 << 16 | 1023] * 2
     assert result.updates[0].map.zone_lift[0].tolist() == [1200, 1024]
 
     # tx and ty are negative here, so L is the lift of zone 0
@@ -282,7 +282,7 @@
     image = ground(64, 128)
     image[1:3, 1:3] = m.pack_pixels(500, 1000, 20, 20)
     result, data = play([image, image], s)
-    assert result.caps == [0x8000_0000 | 1023, 1 << 16 | 1023] * 2
+    assert result.caps == [0x8000_0000 | 1023, 0x4000_0000 | 1 << 16 | 1023] * 2
     assert (result.data == data).all()
 
 
@@ -489,6 +489,83 @@
     assert result.caps[3] == 0x8000_0000 | 1023 and result.caps[2] == 2 << 16 | 1023
 
 
+def beat_fields(beat):
+    return beat >> 31, beat >> 30 & 1, beat >> 16 & 0x3FF, beat & 0x3FF
+
+
+def check_stream(beats, cols, rows):
+    """Check one whole stream of a cols x rows grid, zone order and both flags."""
+    zones = cols * rows
+    assert len(beats) == zones, f"{len(beats)} beats for {cols} x {rows}"
+    for z, beat in enumerate(beats):
+        first, last, zone, _ = beat_fields(beat)
+        assert zone == z and first == (z == 0) and last == (z == zones - 1), f"zone {z}: {beat:08x}"
+        assert beat & 0x3C00_FC00 == 0, f"zone {z}: {beat:08x}"
+
+
+def grid_settings(cols, rows):
+    return star_settings(zone_cols=cols, zone_rows=rows, zone_w=16, zone_h=16,
+                         recip_w=4096, recip_h=4096)
+
+
+@test
+def last_beat_flag():
+    image = ground(64, 128)
+    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
+    for cols, rows in [(1, 1), (7, 5), (32, 18), (1, 18), (32, 1)]:
+        result, _ = play([image, image], grid_settings(cols, rows))
+        zones = cols * rows
+        print(f"    {cols} x {rows}: {len(result.caps)} beats, flagged "
+              f"{[n for n, b in enumerate(result.caps) if b >> 30 & 1]}")
+        check_stream(result.caps[:zones], cols, rows)
+        check_stream(result.caps[zones:], cols, rows)
+
+    # one zone carries both flags
+    result, _ = play([image], grid_settings(1, 1))
+    assert result.caps == [0xC000_0000 | 512]
+
+
+@test
+def last_beat_flag_clamped_grid():
+    image = ground(64, 128)
+    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
+    for cols, rows, used in [(0, 0, (1, 1)), (0, 5, (1, 5)), (7, 0, (7, 1)), (33, 18, (32, 18)),
+                             (63, 31, (32, 18)), (40, 19, (32, 18)), (64, 2, (1, 2))]:
+        result, _ = play([image, image], grid_settings(cols, rows))
+        reference, _ = play([image, image], grid_settings(*used))
+        print(f"    {cols} x {rows} as {used[0]} x {used[1]}: {len(result.caps)} beats")
+        zones = used[0] * used[1]
+        check_stream(result.caps[:zones], *used)
+        check_stream(result.caps[zones:], *used)
+        assert result.caps == reference.caps and (result.data == reference.data).all()
+
+
+@test
+def last_beat_never_sent_from_a_cut_stream():
+    s = grid_settings(7, 5)
+    image = ground(64, 128)
+    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
+
+    # find the clock of the second update relative to the first stream
+    whole, _ = play([image] * 2, s)
+    gap = whole.updates[1].start - whole.updates[0].ready
+    check_stream(whole.caps[:35], 7, 5)
+
+    # beat n transfers at ready + n * spacing, so 34 sent needs ceil(gap / spacing) = 33
+    for sent, spacing in [(34, -(-gap // 33)), (3, -(-gap // 2)), (2, gap)]:
+        assert -(-gap // spacing) + 1 == sent
+        result, _ = play([image] * 2, s, beat_clocks=spacing)
+        print(f"    spacing {spacing}: {sent} of 35 beats before the next update")
+        assert result.sticky() == {"STREAM_RESTART"}
+        assert result.caps[:sent] == whole.caps[:sent]
+        assert not any(b >> 30 & 1 for b in result.caps[:sent])
+        check_stream(result.caps[sent:], 7, 5)
+
+    # the flagged beat on the port when the next update starts completes
+    result, _ = play([image] * 2, s, beat_clocks=-(-gap // 34))
+    assert result.sticky() == set() and result.caps == whole.caps
+
+
 @test
 def geometry_from_reset_values():
     s = star_settings()
diff -ruN a/rtl/hsu_cap_stream.sv b/rtl/hsu_cap_stream.sv
--- a/rtl/hsu_cap_stream.sv
+++ b/rtl/hsu_cap_stream.sv
@@ -62,11 +62,13 @@
   // next-state logic; as a kept net it only enables the registers.
   (* keep *) logic load;
   logic        row_end;
+  logic        grid_end;
   logic        word_end;
   logic [9:0]  cap;
 
   assign load = active & word_valid & (~cap_valid | cap_ready) & ~update_start;
   assign row_end = (col == grid_last_col);
+  assign grid_end = row_end & (row == grid_last_row);
   assign word_end = row_end | (field == 2'd2);
 
   always_comb begin
@@ -113,7 +115,7 @@
         word_valid <= 1'b0;
       end else if (update_start) begin
         active <= 1'b0;
-      end else if (load & row_end & (row == grid_last_row)) begin
+      end else if (load & grid_end) begin
         active <= 1'b0;
       end
 
@@ -143,7 +145,7 @@
       word <= caps_rdata[29:0];
     end
     if (load) begin
-      cap_data <= {(zone == 10'd0), 5'b00000, zone, 6'b000000, cap};
+      cap_data <= {(zone == 10'd0), grid_end, 4'b0000, zone, 6'b000000, cap};
     end
   end
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,9 +69,12 @@
              configuration transfer (30 pixel and 20 APB positions) and of a
              status transfer (16 each); an APB access in the first cycle after
              each release; a settings write just after an APB reset
-stream       576 beats with ``cap_ready`` in one slot of 30 clocks, half of           108,000
+stream       576 beats with ``cap_ready`` in one slot of 30 clocks, half of           264,000
              them taken, across the next frame and into the next update; a hold
-             of 2,000 clocks; a stream that ends before the next update
+             of 2,000 clocks; a stream that ends before the next update; a
+             7 x 5 grid and grids set to 0 x 0, 63 x 3, 5 x 31 and 33 x 19;
+             zone 33 and then the last zone of a 7 x 5 stream held on the port
+             across the next update
 blanking     vertical blanking shorter than the flush (LATE), empty frames,           122,000
              blanking that ends inside the update, random data in the blanking,
              VS pulses of one and two clocks, a line that starts as VS falls,
@@ -120,7 +123,10 @@
                        before a reset that has since been asserted
 ``cap_valid``,         each beat against the model's stream, a beat held with
 ``cap_data``           its data until taken, 0 in a pixel reset, no beat that
-                       the model does not expect, none left at the end
+                       the model does not expect, none left at the end; bit 30
+                       exactly on zone ``ZONE_COLS * ZONE_ROWS - 1`` of the
+                       clamped grid, bits 29:26 and 15:10 at 0, and only zone 0
+                       after a beat with bit 30
 ``apb_prdata``,        every read against the register file of the model;
 ``apb_pslverr``        ``apb_pslverr`` high exactly for unmapped addresses,
                        which read 0
diff -ruN a/tb/garrya_hsu_tb.sv b/tb/garrya_hsu_tb.sv
--- a/tb/garrya_hsu_tb.sv
+++ b/tb/garrya_hsu_tb.sv
@@ -11,6 +11,7 @@
 
   // run options
   string test = "workload";
+  string cases_dir = "tests/cases/";
   int seed = 1;
   real period_pix = 13.333;
   real watchdog_us = 30000.0;
@@ -158,6 +159,13 @@
   int ready_period = 30;
   int ready_percent = 50;
   int ready_hold = 0;
+  int ready_stop = 0;
+
+  // stream ends seen at the port
+  bit last_taken = 0;
+  bit stream_open = 0;
+  int streams_ended = 0;
+  int streams_cut = 0;
 
   // figures
   longint in_de_count = 0;
@@ -312,11 +320,20 @@
     end else if (rst_now) begin
       if (cap_valid) fail("cap_valid high in pixel reset");
       cap_pending = 0;
+      last_taken = 0;
+      stream_open = 0;
     end else begin
       if (cap_pending && (!cap_valid || cap_data != cap_prev))
         fail($sformatf("cap beat 0x%08h withdrawn or changed before its transfer", cap_prev));
       if (cap_valid && !cap_pending) begin
         bit ok [$];
+
+        // only zone 0 of a new stream may follow a beat with the last-beat flag
+        if (last_taken && !cap_data[31])
+          fail($sformatf("cap beat 0x%08h follows the last beat of a stream but is not zone 0", cap_data));
+        if (cap_data[31] && stream_open) streams_cut++;
+        stream_open = !cap_data[30];
+        last_taken = 0;
         foreach (worlds[i]) ok.push_back(worlds[i].cap_beat(cap_data, pclk));
         judge(ok, "cap stream");
         if (worlds[0].last_update_clocks != last_upd_seen) begin
@@ -324,7 +341,13 @@
           if (last_upd_seen > update_clocks_max) update_clocks_max = last_upd_seen;
         end
       end
-      if (cap_valid && cap_ready) beats_seen.push_back(cap_data);
+      if (cap_valid && cap_ready) begin
+        beats_seen.push_back(cap_data);
+        if (cap_data[30]) begin
+          last_taken = 1;
+          streams_ended++;
+        end
+      end
       cap_pending = cap_valid && !cap_ready;
       cap_prev = cap_data;
     end
@@ -385,7 +408,8 @@
     end
   end
 
-  // cap_ready patterns: 0 always, 1 one slot in ready_period clocks, 2 random, 3 held low
+  // cap_ready patterns: 0 always, 1 one slot in ready_period clocks, 2 random, 3 held low,
+  // 4 high until ready_stop beats have been taken
   always @(negedge clk_pix) begin
     case (ready_mode)
       0: cap_ready = 1'b1;
@@ -399,6 +423,7 @@
           if ($urandom % 400 == 0) ready_hold = 20 + $urandom % 180;
         end
       end
+      4: cap_ready = (beats_seen.size() < ready_stop);
       default: cap_ready = 1'b0;
     endcase
   end
@@ -827,7 +852,8 @@
     task automatic settle(int clocks = 200);
       sync();
       pix_wait(clocks);
-      note($sformatf("longest update %0d clocks, %0d cap beats", update_clocks_max, beats_seen.size()));
+      note($sformatf("longest update %0d clocks, %0d cap beats, %0d streams ended, %0d cut", update_clocks_max,
+                     beats_seen.size(), streams_ended, streams_cut));
       foreach (worlds[i]) begin
         if (worlds[i].stream.size() > 0)
           fail($sformatf("%0d cap beats still expected at the end", worlds[i].stream.size()));
@@ -942,11 +968,11 @@
       int fd;
       string line;
       logic [31:0] st;
-      load_hex({"tests/cases/", name, ".stim"}, stim);
-      load_hex({"tests/cases/", name, ".expect"}, case_expect);
-      load_hex({"tests/cases/", name, ".caps"}, caps);
-      load_hex({"tests/cases/", name, ".status"}, status);
-      fd = $fopen({"tests/cases/", name, ".apb"}, "r");
+      load_hex({cases_dir, name, ".stim"}, stim);
+      load_hex({cases_dir, name, ".expect"}, case_expect);
+      load_hex({cases_dir, name, ".caps"}, caps);
+      load_hex({cases_dir, name, ".status"}, status);
+      fd = $fopen({cases_dir, name, ".apb"}, "r");
       if (fd == 0) begin
         fail({"cannot open the APB file of case ", name});
         return;
@@ -1360,9 +1386,29 @@
     // ---------------------------------------------------------------------------
     // a slow cap stream across the next frame and into the next update
 
+    task automatic wait_update_start();
+      while (!worlds[0].upd_busy) @(posedge clk_pix);
+    endtask
+
+    // two frames on a new zone grid, each followed by its whole stream
+    task automatic stream_grid(hsu_config_t s, int zw, int zh, int cols, int rows);
+      hsu_config_t g = with_grid(s, zw, zh, cols, rows);
+      write_set(g);
+      commit();
+      raster(128, 64, vblank_for(g));
+      note($sformatf("stream: ZONE_COLS %0d, ZONE_ROWS %0d, %0d x %0d zones", cols, rows, grid_cols(g),
+                     grid_rows(g)));
+      frame();
+      frame();
+    endtask
+
     task automatic test_stream();
       hsu_config_t s = base_set(128, 64);
+      hsu_config_t g;
       int vb;
+      int ended;
+      int cut;
+      logic [31:0] st;
       watchdog_us = 6000.0;
       s = with_grid(s, 16, 16, 32, 18);
       s.bright = 500;
@@ -1412,6 +1458,51 @@
       rd(12'h004);
       settle(vb);
       expect_count("stream restarts", worlds[0].n_restart, 1);
+
+      // last-beat flag on odd and clamped grids
+      ready_mode = 0;
+      ended = streams_ended;
+      cut = streams_cut;
+      stream_grid(s, 20, 16, 7, 5);
+      stream_grid(s, 16, 16, 0, 0);
+      stream_grid(s, 16, 16, 63, 3);
+      stream_grid(s, 24, 16, 5, 31);
+      stream_grid(s, 16, 16, 33, 19);
+      expect_count("streams ended with the last-beat flag", streams_ended - ended, 10);
+      expect_count("streams cut", streams_cut - cut, 0);
+      clear_status();
+
+      // Hold zone 33 of a 7 x 5 stream, then the flagged zone 34, across the next
+      // update. Release cap_ready 200 clocks after it starts, well past the cut.
+      g = with_grid(s, 20, 16, 7, 5);
+      write_set(g);
+      commit();
+      raster(128, 64, vblank_for(g));
+      frame();
+      for (int taken = 33; taken <= 34; taken++) begin
+        ended = streams_ended;
+        cut = streams_cut;
+        ready_stop = beats_seen.size() + taken;
+        ready_mode = 4;
+        frame();
+        note($sformatf("stream: zone %0d of 35 held on the port", taken));
+        fork
+          frame();
+          begin
+            wait_update_start();
+            pix_wait(200);
+            ready_mode = 0;
+          end
+        join
+        rd_value(12'h004, st);
+        if (st[2] != (taken == 33))
+          fail($sformatf("STREAM_RESTART %0d after holding zone %0d across the update", st[2], taken));
+        expect_count("streams ended with the last-beat flag", streams_ended - ended, (taken == 33) ? 1 : 2);
+        expect_count("streams cut", streams_cut - cut, (taken == 33) ? 1 : 0);
+        clear_status();
+      end
+      settle(vb);
+      expect_count("stream restarts", worlds[0].n_restart, 2);
     endtask
 
     // ---------------------------------------------------------------------------
@@ -1998,6 +2089,7 @@
     bench b = new;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases_dir));
     void'($urandom(seed));
     b.clear_image(1152, 544);
     w.pixel_reset_assert(0.0);
diff -ruN a/tb/hsu_ref_pkg.sv b/tb/hsu_ref_pkg.sv
--- a/tb/hsu_ref_pkg.sv
+++ b/tb/hsu_ref_pkg.sv
@@ -10,6 +10,8 @@
   localparam int MAX_COLS = 128;
   localparam int MAX_ZR = 32;
   localparam int MAX_ZC = 64;
+  localparam int ZONE_COLS_MAX = 32;
+  localparam int ZONE_ROWS_MAX = 18;
   localparam real NEVER = 1.0e30;
 
   // clock periods, set by the testbench
@@ -79,6 +81,15 @@
     return (int'(c.height_units) + 1) / 2;
   endfunction
 
+  // zone grid as the block uses it, ZONE_COLS and ZONE_ROWS clamped
+  function automatic int grid_cols(hsu_config_t c);
+    return imin(ZONE_COLS_MAX, imax(1, int'(c.zone_cols)));
+  endfunction
+
+  function automatic int grid_rows(hsu_config_t c);
+    return imin(ZONE_ROWS_MAX, imax(1, int'(c.zone_rows)));
+  endfunction
+
   // Shortest update the flush allows, halved so that a faster update is still
   // accepted, and the preparation.
   function automatic int update_floor(hsu_config_t c);
@@ -90,7 +101,7 @@
   function automatic int update_limit(hsu_config_t c);
     int cols = frame_cols(c);
     int rows = frame_rows(c);
-    int zones = imax(1, int'(c.zone_cols)) * imax(1, int'(c.zone_rows));
+    int zones = grid_cols(c) * grid_rows(c);
     return imin(13500, 2 * (4 * (4 * cols + 16) + rows * (cols + 8)) + 40 * zones + PREPARE + 301);
   endfunction
 
@@ -192,8 +203,8 @@
       width = 16 * cols;
       height = 8 * int'(c.height_units);
       half = c.height_units[0];
-      zcols = imax(1, int'(c.zone_cols));
-      zrows = imax(1, int'(c.zone_rows));
+      zcols = grid_cols(c);
+      zrows = grid_rows(c);
       zw = imax(1, int'(c.zone_w));
       zh = imax(1, int'(c.zone_h));
       a = int'(c.weight_a);
@@ -298,7 +309,7 @@
             else if (capped == 0) lift[j][i] = lim;
             else lift[j][i] = imin((lvl << F) / capped, lim);
           end
-          beats.push_back({(z == 0), 5'd0, 10'(z), 6'd0, 10'(cap[j][i])});
+          beats.push_back({(z == 0), (z == zcols * zrows - 1), 4'd0, 10'(z), 6'd0, 10'(cap[j][i])});
           sig = sig * 31 + cap[j][i] * 7 + lift[j][i] + (dark[j][i] ? 5 : 0);
         end
       for (int r = 0; r < rows; r++)
@@ -426,6 +437,7 @@
     int work_clocks;
     int upd_limit;
     logic [31:0] stream [$];
+    int stream_zones;
     logic [31:0] grace [$];
     longint grace_until;
     bit stream_due;
@@ -469,6 +481,7 @@
       upd_limit = 0;
       grace_until = 0;
       due_clk = 0;
+      stream_zones = 0;
       foreach (ring[i]) ring[i] = '0;
       regs = CONFIG_RESET;
       held = CONFIG_RESET;
@@ -532,6 +545,7 @@
       w.work_clocks = work_clocks;
       w.upd_limit = upd_limit;
       w.stream = stream;
+      w.stream_zones = stream_zones;
       w.grace = grace;
       w.grace_until = grace_until;
       w.stream_due = stream_due;
@@ -793,6 +807,7 @@
       ready_map = upd_map;
       upd_busy = 0;
       stream = upd_map.beats;
+      stream_zones = upd_map.zcols * upd_map.zrows;
       n_updates++;
     endfunction
 
@@ -960,6 +975,23 @@
       ring[clk & 15] = o;
     endfunction
 
+    // The flags of a beat against the grid of its stream. Bit 30 is set on zone
+    // ZONE_COLS * ZONE_ROWS - 1 of the clamped grid and nowhere else.
+    function bit beat_flags_ok(logic [31:0] beat);
+      int zone = int'(beat[25:16]);
+      bit last = (zone == stream_zones - 1);
+      if (beat[30] != last) begin
+        why = $sformatf("cap beat 0x%08h: last-beat flag (bit 30) %0d on zone %0d of a %0d-zone grid",
+                        beat, beat[30], zone, stream_zones);
+        return 0;
+      end
+      if (beat[29:26] != 4'd0 || beat[15:10] != 6'd0) begin
+        why = $sformatf("cap beat 0x%08h: bits 29:26 or 15:10 not 0", beat);
+        return 0;
+      end
+      return 1;
+    endfunction
+
     // a new beat on the cap port
     function bit cap_beat(logic [31:0] beat, longint clk);
       logic [31:0] e;
@@ -980,6 +1012,7 @@
       e = stream.pop_front();
       stream_due = 0;
       n_beats++;
+      if (!beat_flags_ok(beat)) return 0;
       why = $sformatf("cap beat 0x%08h, expected 0x%08h", beat, e);
       return beat == e;
     endfunction
diff -ruN a/tests/cases/basic.caps b/tests/cases/basic.caps
--- a/tests/cases/basic.caps
+++ b/tests/cases/basic.caps
@@ -6,16 +6,16 @@
 00020190
 00030190
 00040190
-00050190
+40050190
 80000190
 00010190
 00020190
 00030190
 00040190
-00050190
+40050190
 80000190
 00010190
 00020280
 00030190
 00040190
-00050280
+40050280
diff -ruN a/tests/cases/extremes.caps b/tests/cases/extremes.caps
--- a/tests/cases/extremes.caps
+++ b/tests/cases/extremes.caps
@@ -11,7 +11,7 @@
 00050000
 00060000
 00070000
-00080000
+40080000
 80000000
 00010000
 00020000
@@ -20,7 +20,7 @@
 00050000
 00060000
 00070000
-00080000
+40080000
 80000000
 00010000
 00020000
@@ -29,7 +29,7 @@
 00050000
 00060000
 00070000
-00080000
+40080000
 80000000
 00010000
 00020000
@@ -38,4 +38,4 @@
 00050000
 00060000
 00070000
-00080000
+40080000
diff -ruN a/tests/cases/sequence.caps b/tests/cases/sequence.caps
--- a/tests/cases/sequence.caps
+++ b/tests/cases/sequence.caps
@@ -5,20 +5,20 @@
 80000200
 00010200
 00020200
-00030200
+40030200
 80000200
 00010200
 00020200
-00030200
+40030200
 80000200
 00010200
 00020200
-00030200
+40030200
 80000200
 00010200
 00020200
-00030200
+40030200
 80000200
 00010200
 00020200
-00030200
+40030200
diff -ruN a/tests/cases/stars.caps b/tests/cases/stars.caps
--- a/tests/cases/stars.caps
+++ b/tests/cases/stars.caps
@@ -8,7 +8,7 @@
 00040200
 00050200
 00060200
-00070240
+40070240
 80000200
 00010200
 00020200
@@ -16,7 +16,7 @@
 00040200
 00050200
 00060200
-00070240
+40070240
 80000200
 00010200
 00020200
@@ -24,4 +24,4 @@
 00040200
 00050200
 00060200
-00070240
+40070240
diff -ruN a/tests/cases/zone_edge.caps b/tests/cases/zone_edge.caps
--- a/tests/cases/zone_edge.caps
+++ b/tests/cases/zone_edge.caps
@@ -9,7 +9,7 @@
 000401f4
 000501f4
 000601f4
-000701f4
+400701f4
 800001f4
 000101f4
 000201f4
@@ -17,7 +17,7 @@
 000401f4
 000501f4
 000601f4
-000701f4
+400701f4
 800001f4
 000101f4
 000201f4
@@ -25,4 +25,4 @@
 000401f4
 000501f4
 000601f4
-000701f4
+400701f4
Binary files a/tests/scan/__pycache__/break_chain.cpython-311.pyc and b/tests/scan/__pycache__/break_chain.cpython-311.pyc differ
Binary files a/tests/scan/__pycache__/chains.cpython-311.pyc and b/tests/scan/__pycache__/chains.cpython-311.pyc differ
