Garrya-HSU specification
========================

Garrya-HSU is the halo suppressor of a 1080p120 local-dimming LCD controller.
It receives four pixels per clock from the light-spread model, finds small
bright objects on dark ground, builds a distance map around them, limits the
backlight of each of the 576 zones by its distance to the nearest object, and
lifts the gain of the object's own pixels so that they keep their luminance
under the capped backlight. The caps leave on a valid/ready stream to the
backlight driver. Software sets thresholds, weights and curves over APB.

The block is closed flat in the sky130 high-density library at 75 MHz with
eight SRAM macros. This document is the specification. The ports and
registers are listed in the interface description (Garrya-HSU interface),
and the findings on the plan and on the landed design are in the design
review record.


Frame and pixel format
----------------------

A frame is a raster of active lines. The input is qualified by ``pix_in_de``
and all syncs are active high. Four pixels arrive on every clock in which
``pix_in_de`` is high. Pixel ``k`` of a clock (``k`` = 0 is the leftmost)
occupies bits ``40k+39`` to ``40k`` of ``pix_in_data``:

=========  ====================
Bits       Field
=========  ====================
39:30      gain
29:20      red
19:10      green
9:0        blue
=========  ====================

The brightness of a pixel is ``b = max(red, green, blue)``.

A *line* is a run of consecutive clocks with ``pix_in_de`` high. Clock ``t``
of a line (``t`` = 0 for the first) carries pixels ``x = 4t`` to ``4t+3``. A
*VS pulse* is a rising edge of ``pix_in_vs`` followed by its falling edge.
``pix_in_hs`` is carried to the output and is not otherwise used.

The product raster is CEA-861 1080p120 at four pixels per clock: 550 clocks per
line (480 active), 1125 lines per frame (1080 active), and 45 lines (24,750
clocks) of vertical blanking.

Geometry
~~~~~~~~

The active width ``W`` and height ``H`` are programmed, ``W = 16 * WIDTH_CELLS``
(16 to 1920) and ``H = 8 * HEIGHT_UNITS`` (8 to 1080). The frame is divided
into cells of 16 x 16 pixels, ``C = W / 16`` columns and ``R = ceil(H / 16)``
rows. When ``H`` is an odd multiple of 8 the last cell row is 8 lines tall. A
cell column spans four clocks of a line.

A pixel is *in frame* when its line index ``y < H`` and its clock index
``t < W / 4``. Pixels that are not in frame pass unchanged and set the sticky
``GEOMETRY`` status bit, as described under frame sequencing.

Horizontal blanking (``pix_in_de`` low between two lines of a frame) must be
at least 48 clocks. Vertical blanking must be long enough for the update,
as given under the blanking schedule.

Frame sequencing
~~~~~~~~~~~~~~~~

After a pixel-domain reset the block waits for a complete VS pulse. Lines seen
before the end of that pulse pass unchanged and are not counted.

The first line that starts after the end of a VS pulse is line 0 of a frame
(the *frame start*). Lines are then counted in order. Once ``H`` lines have
ended the frame is *complete*, and its update starts on the clock after the
last pixel of line ``H-1``. Further lines before the next VS pulse pass
unchanged and set ``GEOMETRY``.

The following set ``GEOMETRY`` and make the frame *incomplete*:

* a line of a frame shorter than ``W / 4`` clocks,
* a rising edge of ``pix_in_vs`` before ``H`` lines have ended.

A line longer than ``W / 4`` clocks sets ``GEOMETRY``. Its extra clocks pass
unchanged, and the frame stays complete. An incomplete frame starts no update.

A VS pulse whose rising edge comes after the end of an earlier VS pulse with
no line between them is an *empty frame*. It sets the sticky ``EMPTY_FRAME``
bit and invalidates the map.

A line that starts while ``pix_in_vs`` is high belongs to no frame. It passes
unchanged, is not counted and sets no status bit. A line that is running when
``pix_in_vs`` rises stays in the frame that it started in, and that frame is
incomplete. Only lines 0 to ``H-1`` can make a frame incomplete. Later lines
only set ``GEOMETRY``. After reset ``pix_in_vs`` is taken as having been low,
so a high level on the first clock is a rising edge.

A frame that starts while no settings set has been received is counted, but
it is not built, its lines are not checked against the geometry, and it starts
no update.

The frame counter (``STATUS.FRAME_COUNT``) counts frame starts since the
pixel-domain reset, modulo 65,536.

Maps and their use
~~~~~~~~~~~~~~~~~~

A frame is *built* when a valid settings set is present at its frame start
(see settings). The statistics, detector, dilation and distance units work on
every built frame, and a built, complete frame starts an update in the
blanking after it. A successful update ends with the map *ready*.

At a frame start the map is *used* by that frame if it is ready, and it stops
being ready at that moment. A map is therefore used by exactly the frame that
follows its update. If the frame start arrives while an update is still
running, the update is abandoned, the sticky ``LATE`` bit is set, no caps are
sent for it, and the frame passes unchanged. An update runs until the lanes
have prepared line 0 of the next frame, as given under the blanking schedule.
A pixel-domain reset and an empty frame also clear the ready map. An update
that is still running when an empty frame occurs makes its map ready when it
ends.

Each frame therefore uses the map of the frame before it. A frame that does
not use a map passes every pixel unchanged.


Map pipeline
------------

All quantities below are unsigned integers unless stated. ``S(v)`` means
``min(v, 15)``. Cells, zones and neighbours outside the frame are ignored,
not treated as zero, unless stated.

Statistics
~~~~~~~~~~

For every cell ``(r, c)`` of a built frame, the statistics unit forms the
largest brightness ``max(r, c)`` and the sum of the brightness of its in-frame
pixels. Its mean is ``mean(r, c) = sum >> 8``, or ``sum >> 7`` for an 8-line
last row (floor division by the pixel count).

Detector
~~~~~~~~

A cell is *flagged* when ``max(r, c) >= BRIGHT`` and every one of its eight
neighbours that lies in the frame has ``mean <= DARK``. The level of a cell is
``level(r, c) = max(r, c)`` if it is flagged and 0 otherwise.

Dilation
~~~~~~~~

``dil(r, c)`` is the largest ``level`` over the cells ``(r', c')`` in the frame
with ``|r' - r| <= 3`` and ``|c' - c| <= 3``. It is computed as a horizontal
7-maximum followed by a vertical 7-maximum, which gives the same result.

Distance
~~~~~~~~

A cell is a *seed* when ``dil(r, c) >= SEED``. The forward pass visits the
cells in raster order (rows top to bottom, columns left to right):

``f(r, c) = min(init, S(f(r, c-1) + A), S(f(r-1, c-1) + B), S(f(r-1, c) + A), S(f(r-1, c+1) + B))``

where ``init`` is 0 for a seed and 15 otherwise, ``A`` and ``B`` are the
chamfer weights, and terms whose cell lies outside the frame are left out.
The backward pass visits the cells in reverse raster order:

``d(r, c) = min(f(r, c), S(d(r, c+1) + A), S(d(r+1, c+1) + B), S(d(r+1, c) + A), S(d(r+1, c-1) + B))``

``d`` is the distance map, four bits per cell.

Zones
~~~~~

The zone grid has ``ZONE_COLS`` x ``ZONE_ROWS`` zones (up to 32 x 18) of
``ZONE_W`` x ``ZONE_H`` pixels (each at least 16). The grid is clamped to
that size: a ``ZONE_COLS`` of 0 is taken as 1 and one above 32 as 32, and a
``ZONE_ROWS`` of 0 is taken as 1 and one above 18 as 18. Everywhere else in
this specification ``ZONE_COLS`` and ``ZONE_ROWS`` are the clamped values.
An in-frame pixel
``(x, y)`` lies in zone column ``min(x / ZONE_W, ZONE_COLS - 1)`` and zone row
``min(y / ZONE_H, ZONE_ROWS - 1)`` (integer division). A cell *overlaps* every
zone that holds one of its in-frame pixels, so a cell overlaps at most two
zone columns and two zone rows. Zones are numbered ``z = row * ZONE_COLS +
col``.

For each zone of the grid:

* ``level`` is the largest ``max(r, c)`` of the cells that overlap it, or 0,
* ``dmin`` is the smallest ``d(r, c)`` of the cells that overlap it, or 15,
* the zone is *dark* when ``level <= DARK``.

Cap and lift
~~~~~~~~~~~~

Let ``F`` be ``GAIN_FRAC_BITS`` (8 in this design, see sizing). A lift is an
unsigned fixed-point number with two integer bits and ``F`` fraction bits, so
1.0 is ``2^F``. The lift limit of a zone is
``lim = max(2^F, LIFT_LIMIT[dmin] >> (12 - F))``.

If ``CTRL.ENABLE`` is 0 in the set that builds the map, every zone gets
``cap = 1023`` and ``lift = 2^F``. Otherwise:

* ``cap = CAP_CURVE[dmin]``
* ``capped = min(level, cap)``
* ``lift = 2^F`` if ``level = 0``; else ``lim`` if ``capped = 0``; else
  ``min(floor(level * 2^F / capped), lim)``.

A zone at or under its cap therefore keeps a lift of 1.0. A star of level 600
under a cap of 512 gets ``floor(600 * 256 / 512) = 300``, or 1.17.

Gain lanes
~~~~~~~~~~

In a frame that uses a map, a pixel at ``(x, y)`` is an *object pixel* when it
is in frame, lies in the geometry of the settings set that built the map, its
cell
``(y / 16, x / 16)`` has distance 0 in that map, and ``b >= OBJECT``. An
object pixel leaves with

``gain' = min(1023, (gain * L) >> F)``

and with red, green and blue unchanged. Every other pixel leaves unchanged.

The lift ``L`` is interpolated bilinearly between zone centres. With the
reciprocal registers ``RECIP_W`` and ``RECIP_H`` (about ``2^16 / ZONE_W`` and
``2^16 / ZONE_H``, programmed by software):

* ``tx = (2x + 1 - ZONE_W) * RECIP_W`` (signed). If ``tx < 0`` then ``i0 = 0``
  and ``fx = 0``. Otherwise ``i0 = min(tx >> 17, ZONE_COLS - 1)`` and
  ``fx = (tx >> (17 - F)) mod 2^F``.
* ``ty``, ``j0`` and ``fy`` follow in the same way from ``y``, ``ZONE_H``,
  ``RECIP_H`` and ``ZONE_ROWS``.
* ``i1 = min(i0 + 1, ZONE_COLS - 1)`` and ``j1 = min(j0 + 1, ZONE_ROWS - 1)``.

The four corner lifts are ``P = lift(j0, i0)``, ``Q = lift(j0, i1)``,
``U = lift(j1, i0)`` and ``V = lift(j1, i1)``. A dark corner takes the largest
of the four lifts instead of its own, so that a black zone next to a capped
object does not dilute the object's lift (a black zone gave no light before
capping either). Then, with ``>>>`` an arithmetic shift (floor):

* ``left = P + ((fy * (U - P)) >>> F)``
* ``right = Q + ((fy * (V - Q)) >>> F)``
* ``L = left + ((fx * (right - left)) >>> F)``

``L`` lies between the smallest and the largest corner, so it is at least 1.0.

Latency
~~~~~~~

Every output lags its input by exactly 9 clocks: a value present at
``pix_in_*`` before rising edge ``n`` is present at ``pix_out_*`` after rising
edge ``n + 8``. ``pix_out_de``, ``pix_out_hs`` and ``pix_out_vs`` are the
inputs delayed by the same 9 clocks. Every ``pix_out_*`` is 0 while the pixel
domain is in reset, and stays 0 until the first input clock after the reset
has passed through the nine stages. The first input clock taken after
``rst_pix_n`` rises is the one sampled at the third rising edge of
``clk_pix``.

Cap stream
~~~~~~~~~~

After each successful update the block sends one beat for each zone of the
grid, in zone order ``z = 0, 1, ...``, on ``cap_valid`` and ``cap_data``:

=========  ==================================================
Bits       Field
=========  ==================================================
31         1 for zone 0, else 0
30         1 for zone ``ZONE_COLS * ZONE_ROWS - 1``, else 0
29:26      0
25:16      zone number ``z``
15:10      0
9:0        cap
=========  ==================================================

Bit 30 marks the last beat of a stream, so you can find the end of a set of
caps without reading the grid registers. On a grid of one zone, bits 31 and
30 are both 1 on its single beat.

A beat is transferred on a rising edge where ``cap_valid`` and ``cap_ready``
are both high. Once ``cap_valid`` is high it stays high, with ``cap_data``
stable, until the beat is transferred. No caps are sent after a pixel-domain
reset until the first successful update has ended.

When an update starts while a stream is still sending, the beat on the port
is completed and the rest of the old stream is dropped. At the ports, the old
stream can still show a new beat in the first three clocks after the last
pixel of line ``H-1``, and none later. If at least one beat is dropped, the
sticky ``STREAM_RESTART`` bit is set. If the new update succeeds, its stream
starts again at zone 0.

A stream that is cut in this way never sends its beat with bit 30 set. When
you see bit 31 on a beat that does not follow a beat with bit 30, the set of
caps before it is incomplete.

Blanking schedule
~~~~~~~~~~~~~~~~~

The update of a frame runs in the vertical blanking that follows it:

1. Flush. The detector and dilation lag the statistics by four cell rows,
   which are processed at one cell per four clocks. From the first clock
   with ``pix_in_de`` low after line ``H-1`` to the start of the backward
   pass this takes at most ``16C + 115`` clocks (2,035 at full width).
2. Backward pass at one cell per clock over each row rounded up to words of
   eight cells, with a few clocks at each row turn: at most
   ``R * (8 * ceil(C / 8) + 9) + 8`` clocks (8,780 at full size). The zone
   minima become final as the pass leaves each zone row.
3. Zone rows. The caps and lifts of each zone row are written to the zone
   memory behind the pass, one row at a time, in at most
   ``20 + 3 * ZONE_COLS`` clocks per row and 8 more for each zone whose level
   is above its cap. The pass waits at a row turn while the row before is
   still being written, and the last row is written after the pass, so this
   step adds at most the sum over the grid (2,088 clocks for 32 x 18 zones,
   6,696 if every zone is above its cap). On a small raster most of the rows
   are written while the pass waits.
4. Preparation. The lanes read the lifts and distance words of line 0 of the
   next frame and set up their interpolation, which takes 64 clocks. The map
   becomes ready and the stream starts on the clock after them, and
   ``cap_valid`` first goes high 70 clocks after the last clock of step 3.

At 1920 x 1080 with the reset grid (32 x 18 zones of 60 x 60 pixels) only
the last zone row adds to the pass, and the update takes about 11,000
clocks. The figure ``update_clocks`` is measured at the ports, from the first
clock with ``pix_in_de`` low after the last line of a built frame to the
first clock with ``cap_valid`` high for that update. At every size and grid
the sum of the four steps is at least ``update_clocks``, so a vertical
blanking of that sum is long enough. With the reset grid the block accepts
any vertical blanking of at least 13,500 clocks (24.5 lines of 550 clocks)
at full size. With blanking shorter than the update, the update is
abandoned as described above.

The 64 preparation clocks are part of the update and follow the last clock
of step 3. A frame that starts on that last clock or 1 to 64 clocks after it
therefore starts during the update, which is abandoned as described under
maps and their use. A frame that starts 65 or more clocks after it uses the
map. At the ports, the update ends six clocks before the first clock with
``cap_valid`` high. A frame whose line 0 starts on ``pix_in`` six or fewer
clocks before that clock uses the map, and one that starts seven or more
clocks before it is late.


Settings and status
-------------------

The settings registers (thresholds, weights, geometry, zone grid, curves and
``CTRL.ENABLE``) are written over APB. They take effect only through a
*commit*. Writing 1 to ``CTRL.COMMIT`` copies the whole set into a held
register and sends it to the pixel domain in one request and acknowledge
handshake. A write of ``CTRL`` that sets ``COMMIT`` commits the ``ENABLE``
that it writes. The pixel domain takes a pending set at the next frame start,
and the set then applies to that whole frame: its geometry, its map and its
update. ``CTRL.COMMIT`` reads 1 from the write until the set has been taken.

A commit written while an earlier one is still open is remembered. When the
open one has been taken, the registers as they are at that moment are sent as
a new set, and ``CTRL.COMMIT`` stays 1 until that set has been taken too.

A committed set is taken by the first frame start that comes 16 ``clk_apb``
plus 16 ``clk_pix`` cycles or more after the commit write or, while another
set is in flight, after that set was taken. The resend after a pixel reset is
taken in the same way, counted from the release of ``rst_pix_n``.

The gain lanes use the set that built the map that they read. It is copied
when that map's update ends, so caps, lifts, the zone grid and the object
threshold always agree with the map.

A set in flight is held in registers with no reset, which are loaded only
while no transfer is open, so a reset of either domain never delivers a
mixture of two sets. A transfer cut by a reset is sent again in full.

Status
~~~~~~

Events of the pixel domain (``GEOMETRY``, ``LATE``, ``STREAM_RESTART``,
``EMPTY_FRAME``), the frame count and ``MAP_USED`` reach ``STATUS`` through a
second handshake, which runs continuously. Events are sticky in ``STATUS``
until software writes 1 to the bit. An event reaches ``STATUS`` within 16
``clk_apb`` cycles plus 16 ``clk_pix`` cycles. Events that occur while the
APB domain is in reset reach ``STATUS`` after it. Events not yet delivered
when ``rst_pix_n`` is asserted are lost.


Resets
------

=============  ==================  ======================================
Reset          Minimum length      Clears
=============  ==================  ======================================
``rst_pix_n``  4 ``clk_pix``       Pixel path, map pipeline, update, cap
               cycles              stream, ready map, pixel-side set
``rst_apb_n``  4 ``clk_apb``       APB registers (to their reset values),
               cycles              sticky status
=============  ==================  ======================================

Each reset is asserted asynchronously and released synchronously to its own
clock, which must run during the reset. The memories are not cleared.

A pixel-domain reset alone:

* sets every ``pix_out_*`` and ``cap_valid`` to 0 until the reset is released,
* discards the map, so frames pass unchanged until a new map is ready,
* discards the pixel-side settings, and the APB domain then sends the last
  committed set again without software action (no frame is built until it has
  arrived),
* waits for a complete VS pulse before the next frame start.

An APB-domain reset alone:

* holds ``apb_pready`` low until six ``clk_apb`` cycles after its release, so
  no APB transfer completes before the reset values have been committed,
* returns every register to its reset value and clears ``STATUS``,
* commits the reset values automatically: ``CTRL.COMMIT`` reads 1 until the
  pixel domain has taken them at a frame start,
* does not disturb frames in progress or their map.

After both resets the reset values are taken by the first frame start that
comes 16 ``clk_apb`` plus 16 ``clk_pix`` cycles or more after the later
release. The frame that takes them is built with them, and the next frame
uses its map. A frame that starts before they are taken is counted but not
built.


Clocks and modes
----------------

========  ===========  ===========  ==========================
Mode      clk_pix      clk_apb      Case analysis
========  ===========  ===========  ==========================
func      13.333 ns    20 ns        scan_en 0, test_mode 0
shift     40 ns        40 ns        scan_en 1, test_mode 1
========  ===========  ===========  ==========================

``clk_pix`` runs at 74.25 MHz in the product and is closed at 75 MHz.
``clk_apb`` is asynchronous to it. Timing is signed off at ss_100C_1v60
(setup and hold) and ff_n40C_1v95 (hold), with 5% on-chip variation, 400 ps
of setup uncertainty and 50 ps of hold uncertainty. Every crossing and
asynchronous input is bounded by a maximum delay of one pixel clock period.

Clock gates (the library's scan-enabled latch gate behind a wrapper) stop the
detector, dilation, distance, zone and register units while they are idle.
They are forced open by ``scan_en``. The memory wrappers' registers run on
the ungated pixel clock, because the gain lanes read the distance and zone
memories while those units are idle. Each macro's ``clk0`` is gated by its
wrapper's ``cs``, so the macro sees a clock edge only on an access. Its read
data leaves after the falling edge of that gated clock and is captured on
the ungated clock, so the gate's delay (about 0.35 ns at ss) comes out of
the half cycle that the read has. The lift entries and zero-flag groups of
the gain line and each lane's position register ``tx_q`` are gated by the
enables that load them. The pixel stages and every port register stay on
the ungated clock, because they load on every clock and the port budgets
count from the register mean.

The block must draw at most 80.0 mW at tt on the testbench's workload run,
with 5 mW counted for each macro besides its Liberty power.

Each reset has its own two-stage synchronizer, bypassed by ``test_mode`` so
that scan controls the reset pins directly.


Memories
--------

Every memory is a kit macro behind a wrapper whose flop captures the read
data on the rising edge after the macro's falling-edge output, so each read
has half a cycle and a read returns data two clocks after its request. Only
port 0 is used. Port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` low).
The macros have a typical-corner Liberty view only, which the SDC derates by
10%, so every SRAM timing figure is an estimate from that view.

=================  ==================================  ==============================================
Instance           Macro                               Contents
=================  ==================================  ==============================================
``u_mem_acc``      sky130_sram_1kbyte_1rw1r_32x256_8   words 0-119: running max (bits 27:18) and sum
                                                       (bits 17:0) of the current cell row; words
                                                       128-247: detector column data (bits 29:20
                                                       ``mean(r-2)``, 19:10 ``max(r-1)``, 9:0
                                                       ``mean(r-1)``)
``u_mem_dil0``     sky130_sram_1kbyte_1rw1r_32x256_8   words 0-119: horizontal maxima of rows
                                                       ``k-1``, ``k-2``, ``k-3`` (bits 29:20, 19:10,
                                                       9:0); words 128-226: levels of even zone rows
``u_mem_dil1``     sky130_sram_1kbyte_1rw1r_32x256_8   words 0-119: rows ``k-4``, ``k-5``, ``k-6``;
                                                       words 128-226: levels of odd zone rows
``u_mem_dist0-3``  sky130_sram_2kbyte_1rw1r_32x512_8   distance map, eight cells per word (cell ``c``
                                                       in bits ``4(c mod 8)+3`` to ``4(c mod 8)``),
                                                       15 words per cell row at word ``15r + c/8``;
                                                       bank 0 is dist0 (words 0-511) and dist1
                                                       (512-1019), bank 1 is dist2 and dist3
``u_mem_zone``     sky130_sram_2kbyte_1rw1r_32x512_8   words 0-197: caps, three per word, zone row
                                                       ``j`` column ``i`` at word ``11j + i/3``
                                                       bits ``10(i mod 3)+9`` to ``10(i mod 3)``;
                                                       words 200-487: lifts, two per word, at word
                                                       ``200 + 16j + i/2``, bits ``16(i mod 2)+13``
                                                       to ``16(i mod 2)``, with the dark flag in bit
                                                       ``16(i mod 2)+15``
=================  ==================================  ==============================================

Zone levels use the same layout as caps in the dilation memories: zone row
``j`` is in ``u_mem_dil(j mod 2)`` at word ``128 + 11 * (j / 2) + i/3``.

The distance banks alternate. The forward and backward passes of a frame
write one bank while the gain lanes read the other, and the banks swap when
an update succeeds. The zone memory has a single buffer: the update writes it
only during the update, the gain lanes read lifts in the horizontal blanking
before each line, and the cap stream reads caps whenever it has a beat to
send. The lanes are served first and the stream waits.

Port use is at most three accesses in four clocks (the accumulator memory on
the last line of a cell row: accumulator read, detector word read and write)
and three in eight in the backward pass (forward row read, lower row read,
final row write).


Sizing
------

``GAIN_FRAC_BITS`` sets the fraction width of the lift and of the
interpolation weights. It moves the size of the lanes most. It is a constant
of the RTL package, set once at the first synthesis (the accepted range is 8
to 12) to bring the cell count nearest 36,000, and throughput does not depend
on it.

The requirements estimate the block at 36,000 cells. No accepted width
reaches that, so ``GAIN_FRAC_BITS`` is 8, the smallest. Synthesis at 8 gives
39,709 cells in run synthesis 2 and 39,732 in run signoff 2. The RTL with the
preparation clocks counted as part of the update gives 39,773 cells
(synthesis in the build of commit 2e92024).


Floorplan
---------

The block is a rectangle about 1.6 times as wide as it is tall, with the
pixel input on the west edge and the output on the east edge, because both
neighbours abut there. A square keep-out for the input receiver's PLL sits at
the south-west corner. Its side is one fifth of the die height, and no cell,
macro, signal wire or block power strap enters it.

Outline
~~~~~~~

Utilization is the standard-cell area of the scan-inserted netlist plus the
macro area, over the core area less the keep-out. For a core of width ``w``
and height ``h = w / 1.6`` it is

``u = (A_cells + A_macros) / (w * h - (h / 5)^2)``

The eight macros take ``3 * 479.78 * 397.5 + 5 * 683.1 * 416.54 = 1,994,830``
um². With the planned 0.38 mm² of cells, 42% gives a core of about
3,050 x 1,905 um for the base revision. The narrow revision keeps the height
and the keep-out and moves the east edge in until the same netlist reaches
48%, about 2,675 um wide. Both outlines are fixed at RTL freeze from the
measured netlist (403,233 um² of cells): 3,081.54 x 1,938.48 um for the
base and 2,708.48 x 1,938.48 um for the narrow revision, as the integration
notes give them.

Macro placement
~~~~~~~~~~~~~~~

Eight unrotated macros do not fit in two edge rows of the narrow outline,
since their widths and the keep-out add up to 5,231 um against
2 x 2,675 um. Both revisions therefore use one three-row placement:

==========  =================================================  =================
Row         Macros                                             Position
==========  =================================================  =================
North       ``u_mem_dist0``, ``u_mem_dist1``, ``u_mem_dist2``  flush with the
                                                               north edge
Middle      ``u_mem_dist3``, ``u_mem_zone``                    in the corridor
South       ``u_mem_acc``, ``u_mem_dil0``, ``u_mem_dil1``      flush with the
                                                               south edge, east
                                                               of the keep-out
==========  =================================================  =================

Macros are placed R0, MX, MY or R180, never turned by 90 degrees. Turned,
their met4 supply rails would run parallel to the met5 straps that the chip
shares and could be reached only by extra straps off the chip's pitch. Every
macro and every north and south pin lies west of the narrow revision's east
edge, so the late change moves only standard cells and east pins.

Regions and pins
~~~~~~~~~~~~~~~~

=======================================  ==========================================
Region                                   Logic
=======================================  ==========================================
West end, above the keep-out             input register, statistics, pixel reset
Channel above the south row              detector and dilation
Channels around the middle row           distance unit, zone limiter
North edge, east of the north row        cap stream output register
East of the macros                       gain lanes, line prefetch, output register
South, east of the south row             APB registers, settings link, scan ports
=======================================  ==========================================

``clk_pix``, ``rst_pix_n`` and ``pix_in_*`` are on the west edge above the
keep-out, ``clk_pix`` nearest to it. ``pix_out_*`` are on the east edge in the
same order and spacing as the inputs, and move with the edge. ``cap_*`` are on
the north edge, and the APB, reset, clock and scan ports of the APB side on
the south edge.

Spare cells
~~~~~~~~~~~

Both revisions carry groups of spare cells in their base layers, so that a
late change of function can be made in metal only. Each group holds the
cells below, all inputs tied low to the group's tie cell and all outputs
open. The groups are placed after global placement, so synthesis, the scan
netlist and the checks that compare them with the RTL never see them.

=================  =====  ===================================================
Cell               Count  Use
=================  =====  ===================================================
``dfxtp_2``        2      register without reset
``dfrtp_2``        1      register with reset
``xnor2_2``        8      bit compares
``nand2_2``        5      reduction of compares, general logic
``nor2_2``         3      reduction of compares, general logic
``and2_2``         2      general logic
``or2_2``          2      general logic
``inv_2``          2      inversion, a mux used as XNOR
``mux2_2``         1      hold or select
``buf_4``          1      repeater toward the next group
``conb_1``         1      tie low for every input
=================  =====  ===================================================

One group can compare a counter with a register of up to ten bits (eight
XNOR gates, the mux with an inverter and an AND-NOR-OR for the last two)
and reduce the result to one net, which is the usual form of a late fix in
a streaming block.

The group pitch follows from the wire that a spare output can drive at ss
within the 0.75 ns slew limit. With an input slew of 0.3 ns, the _2 gates
and flops of the group drive 91 to 95 fF at ss_100C_1v60. Routed signal wire
on met1 to met4 has about 0.19 fF/um at the slow corner's extraction, so a
spare output reaches about 450 um beyond its loads' pins. On a square grid
of pitch ``P`` no point lies further than ``P`` (along the wires) from a
group, so the pitch is 450 um. The XNOR and NOR gates drive less (36 and
42 fF, about 190 um), and are meant for the gates of their own group, and
the ``buf_4`` (173 fF, about 900 um) carries a result to the next group.

The grid starts half a pitch from the core's south-west corner and covers
the width that the two outlines share. A grid point that falls on a macro
or the keep-out moves to the nearest free side. Two columns follow the east
edge, one beside it and one halfway from the last grid column. One group
stands beside the west pins at each of three heights, one at the north pins
of the cap stream and one at the south pins east of the south macro row.
The grid and these edge groups have the same names and places in both
revisions, and the east columns have the same names. Each revision
therefore carries 33 groups of 28 cells, 924 cells and 10,116 um². That is
2.5% of the scan netlist's 403,511 um² of standard cells, and 1.9% of the
base's routed standard-cell area in signoff 9 (519,373 um² without the
spares).

Spare cells are named ``spare_<group>_<cell>_<n>``, with the tie cell
``spare_<group>_tie`` and its net ``spare_<group>_low``. The gates, tie
cells and tie nets are dont_touch, so that repair never sizes or removes
them. The flops are left free, because the clock tree builder stops on a
dont_touch flop, and they stay off the clock tree since their clock pins
are tied. The floorplan check reports utilization with and without the
spare cells, against 42% and 48%.

Power grid
~~~~~~~~~~

Cells use met1 rails. The grid has met4 vertical straps and met5 horizontal
straps, with met5 at the pitch of the chip's own straps, and no block strap
over the keep-out. The macros connect from met5 to their met4 rails. Signals
use met1 to met4 only. The static drop must stay within 3% on each rail, with
5 mW counted for every macro.

Clock tree
~~~~~~~~~~

``clk_pix`` enters on the west edge just north of the keep-out and feeds a
trunk to the centre of the corridor, with leaf clusters built by the tree
builder. The macros' clock pins hang on the register tree, so their read data
is captured on the same tree. The port registers on the west and east edges
must lie within 300 ps of the mean clock arrival, because the port budgets
are counted from it.

Scan
~~~~

Eight chains are stitched by location after placement. A chain never crosses
a clock domain and never ends on a synchronizer's first stage. The
scan-inserted netlist is written once, before any buffering, and both
revisions are built from that file.

The spare cells (instance names starting with ``spare_``) are placed after
the chains are stitched and must stay free for metal-only changes, so they
are left out of the chains, and the floorplan check and the scan shift check
leave them out by name. Every other flop is on a chain, the cap stream's
last-beat flag register among them.
