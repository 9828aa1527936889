Garrya-HSU interface
====================

This page lists what is seen at the ports and in the registers of
Garrya-HSU. The behaviour behind them is given in the Garrya-HSU
specification.


Ports
-----

=====  =================  ===  =====  ==========================================
Edge   Port               Dir  Width  Description
=====  =================  ===  =====  ==========================================
West   ``clk_pix``        in   1      pixel clock, 13.333 ns
West   ``rst_pix_n``      in   1      pixel-domain reset, active low
West   ``pix_in_de``      in   1      data enable
West   ``pix_in_hs``      in   1      horizontal sync, carried only
West   ``pix_in_vs``      in   1      vertical sync
West   ``pix_in_data``    in   160    four pixels, gain/red/green/blue each
East   ``pix_out_de``     out  1      ``pix_in_de`` delayed 9 clocks
East   ``pix_out_hs``     out  1      ``pix_in_hs`` delayed 9 clocks
East   ``pix_out_vs``     out  1      ``pix_in_vs`` delayed 9 clocks
East   ``pix_out_data``   out  160    four pixels, gain lifted on object pixels
North  ``cap_valid``      out  1      cap beat valid
North  ``cap_data``       out  32     zone cap beat, bit 30 on the last zone
North  ``cap_ready``      in   1      backlight driver accepts the beat
South  ``clk_apb``        in   1      APB clock, 20 ns, asynchronous
South  ``rst_apb_n``      in   1      APB-domain reset, active low
South  ``apb_psel``       in   1      AMBA APB select
South  ``apb_penable``    in   1      AMBA APB enable
South  ``apb_pwrite``     in   1      AMBA APB write
South  ``apb_paddr``      in   12     byte address, bits 1:0 ignored
South  ``apb_pwdata``     in   32     write data
South  ``apb_prdata``     out  32     read data
South  ``apb_pready``     out  1      high once the APB domain is out of reset
South  ``apb_pslverr``    out  1      high for an unmapped address
South  ``scan_en``        in   1      scan shift enable, 0 in functional mode
South  ``test_mode``      in   1      bypasses the reset synchronizers, 0 in functional mode
South  ``scan_in``        in   8      scan chain inputs
South  ``scan_out``       out  8      scan chain outputs (0 in the RTL)
=====  =================  ===  =====  ==========================================

The APB slave has no wait states. A transfer completes in its access phase
when ``apb_pready`` is high. After ``rst_apb_n`` is released, ``apb_pready``
stays low for the two cycles of the reset synchronizer and four more cycles,
in which the reset values are loaded into the held set for the automatic
commit, so a write that waits across the reset never mixes into that set. An access to an address that is not in the table
below completes with ``apb_pslverr`` high, reads 0 and writes nothing.


Registers
---------

All settings registers are read/write and read back what was last written to
them. They reach the design only through a commit (``CTRL.COMMIT``).

=======  ==============  ======  ======================================  ========
Offset   Register        Bits    Field                                   Reset
=======  ==============  ======  ======================================  ========
0x000    ``CTRL``        0       ``ENABLE``: suppression on              1
                         1       ``COMMIT``: write 1 to commit. Reads 1  0
                                 while a commit is open or remembered.
                                 The resend after a pixel reset does
                                 not show in it
0x004    ``STATUS``      0       ``GEOMETRY``, sticky, write 1 to clear  0
                         1       ``LATE``, sticky, write 1 to clear      0
                         2       ``STREAM_RESTART``, sticky, w1c         0
                         3       ``EMPTY_FRAME``, sticky, w1c            0
                         4       ``MAP_USED``: the last frame started    0
                                 used a map (read only)
                         31:16   ``FRAME_COUNT`` (read only)             0
0x008    ``GEOMETRY``    6:0     ``WIDTH_CELLS``, width / 16, 1 to 120   120
                         23:16   ``HEIGHT_UNITS``, height / 8, 1 to 135  135
0x00C    ``BRIGHT``      9:0     bright-cell threshold on cell max       800
0x010    ``DARK``        9:0     dark threshold on cell mean and         128
                                 zone level
0x014    ``SEED``        9:0     seed threshold on dilated level         800
0x018    ``OBJECT``      9:0     object-pixel brightness threshold       700
0x01C    ``WEIGHTS``     3:0     ``A``, orthogonal chamfer weight        2
                         11:8    ``B``, diagonal chamfer weight          3
0x020    ``ZONE_SIZE``   10:0    ``ZONE_W`` in pixels, 16 or more        60
                         26:16   ``ZONE_H`` in pixels, 16 or more        60
0x024    ``ZONE_COUNT``  5:0     ``ZONE_COLS``, 1 to 32                  32
                         20:16   ``ZONE_ROWS``, 1 to 18                  18
0x028    ``ZONE_RECIP``  15:0    ``RECIP_W``, about 2^16 / ZONE_W        1092
                         31:16   ``RECIP_H``, about 2^16 / ZONE_H        1092
0x040    ``CAP_CURVE``   9:0     ``CAP_CURVE[n]`` at 0x040 + 4n,         512 +
 -0x07C                          cap for zone distance n                 64n,
                                                                         at most
                                                                         1023
0x080    ``LIFT_LIMIT``  13:0    ``LIFT_LIMIT[n]`` at 0x080 + 4n,        8192
 -0x0BC                          largest lift for zone distance n,       (2.0)
                                 unsigned, 12 fraction bits
=======  ==============  ======  ======================================  ========

Bits not listed read 0 and ignore writes. Values outside the stated ranges
are stored but give results that this page does not define, except that the
zone grid is clamped to 1 to 32 columns and 1 to 18 rows and zone indices are
always clamped to the grid, so no setting reaches an unwritten memory word.
Zero chamfer weights and a zero seed threshold are allowed.


Where requests meet
-------------------

Zone memory
  The gain lanes, the cap stream and the update share the single port. The
  update writes only between the end of a frame and the end of its update,
  when neither the lanes nor the stream read. In the horizontal blanking the
  lanes are served first and the stream waits, so a beat may be delayed by
  up to 40 clocks but is never lost or repeated. Otherwise, while
  ``cap_ready`` is high, each beat follows the one before within four
  clocks.

Commit during an open transfer
  The second commit is remembered, not lost. The registers as they stand
  when the open transfer is taken are sent next. ``CTRL.COMMIT`` reads 1
  until that set is taken. Several commits during one open transfer count
  as one.

Settings written during an open transfer
  Writes go to the registers only. The set in flight does not change.

APB access while the pixel domain is in reset
  Accesses complete normally. ``STATUS`` keeps the last values delivered.
  Within 16 ``clk_apb`` plus 16 ``clk_pix`` cycles after ``rst_pix_n`` is
  released, ``MAP_USED`` reads 0 and ``FRAME_COUNT`` reads the number of
  frame starts since the release. A commit stays open and is taken after the
  pixel domain has left reset, as given under settings in the Garrya-HSU
  specification.

Pixel traffic while the APB domain is in reset
  Frames continue with the set already taken. The reset values committed at
  the end of the APB reset are taken at the next frame start after they
  arrive.

Cap stream across the next update
  The beat on the port completes. The rest of the old stream is dropped and
  ``STREAM_RESTART`` is set. The dropped part holds the last beat, so the old
  stream never shows bit 30 of ``cap_data``. The stream starts at zone 0 when
  the new update succeeds, and is not sent if it is abandoned.

Commit and frame start in the same cycle
  Whether a set that arrives in the clock of a frame start is taken by that
  frame or by the next is free. In either case it is taken whole.
