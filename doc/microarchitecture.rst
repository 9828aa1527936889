Garrya-HSU micro-architecture
=============================

This page divides the RTL into modules and fixes the signals between them.
It is written for the RTL's maintainers. The behaviour at the ports is in the
Garrya-HSU specification and interface pages.

Every module is in its own file ``rtl/<module>.sv``. All pixel-domain modules
take ``clk`` (the free-running ``clk_pix``), ``rst_n`` (the synchronized
pixel reset, asynchronous assert) and, where they gate their own clock,
``scan_en``. Settings arrive as one packed struct on the port ``config_set`` (``config``
is a keyword of SystemVerilog).


Package
-------

``rtl/hsu_pkg.sv`` holds:

* ``localparam int GAIN_FRAC_BITS = 8;`` and ``localparam int LIFT_BITS =
  GAIN_FRAC_BITS + 2;``
* ``typedef struct packed {...} hsu_config_t;`` with, in this order from the
  most significant field: ``enable`` (1), ``width_cells`` (7),
  ``height_units`` (8), ``bright`` (10), ``dark`` (10), ``seed`` (10),
  ``object`` (10), ``weight_a`` (4), ``weight_b`` (4), ``zone_w`` (11),
  ``zone_h`` (11), ``zone_cols`` (6), ``zone_rows`` (5), ``recip_w`` (16),
  ``recip_h`` (16), ``cap_curve`` (``logic [15:0][9:0]``), ``lift_limit``
  (``logic [15:0][13:0]``).
* ``localparam hsu_config_t CONFIG_RESET`` with the reset values of the
  interface page.


Pixel path stages
-----------------

The pixel path has nine register stages, so the latency is nine clocks:

=======  ==========================  ==========================================
Stage    Module                      Content
=======  ==========================  ==========================================
P0       ``u_pixin``                 input register at the west pins
T1, T2   ``u_pixin``                 transport stages across the upper channel
L1-L5    ``u_lane0``-``u_lane3``      gain lanes, one 40-bit pixel each
O        ``u_pixout``                output register at the east pins
=======  ==========================  ==========================================

``de``, ``hs`` and ``vs`` travel beside the data through the same nine
stages. ``u_pixin`` exposes the P0 outputs (``p0_de``, ``p0_hs``, ``p0_vs``,
``p0_data``) to ``u_frame`` and ``u_stats``, and the T2 outputs to the lanes.


Frame control (``u_frame``, ``hsu_frame_ctrl``)
------------------------------------------------

``u_frame`` watches ``p0_de`` and ``p0_vs`` and implements the frame
sequencing of the specification. All its outputs are registered and describe
the pixel that is at stage T1 in the same cycle (one clock after P0).

====================  ===  =====================================================
Signal                Dir  Meaning
====================  ===  =====================================================
``config_set``        in   ``hsu_config_t`` of the set being built with
``config_valid``      in   a set has been received since the pixel reset
``config_pending``    in   from ``u_link``: a set is waiting to be taken
``update_busy``       in   from ``u_zone``: an update is running
``update_done``       in   from ``u_zone``: pulse, the update ended successfully
``frame_take``        out  pulse one clock ahead of ``frame_start``, to ``u_link``
``frame_start``       out  pulse on the first clock of line 0 of a frame
``frame_built``       out  the current frame is built (level, from frame start
                           until the next frame start or reset)
``frame_uses_map``    out  the current frame uses the map (level, as above)
``pix_active``        out  T1 carries a clock of a line (``de``)
``pix_in_frame``      out  T1 carries an in-frame clock of a built frame
``pix_t``             out  clock index in the line (9 bits)
``pix_y``             out  line index in the frame (11 bits)
``line_end``          out  pulse on the first clock after a line of the frame
``line_end_y``        out  index of the line that just ended
``update_start``      out  pulse on the clock after the last line of a built,
                           complete frame
``update_abandon``    out  pulse with ``frame_take`` while ``update_busy`` or
                           ``update_done`` is high or ``prepare_count`` is not 0
``prepare_done``      out  pulse that ends the update, 65 clocks after
                           ``update_done`` unless a frame was taken
``ev_geometry``       out  pulse, ``GEOMETRY`` event
``ev_late``           out  pulse, ``LATE`` event
``ev_empty``          out  pulse, ``EMPTY_FRAME`` event
``frame_count``       out  16 bits, frame starts since reset
``map_used``          out  the last frame started used a map
====================  ===  =====================================================

``u_frame`` also drives ``frame_take`` to ``u_link``, a pulse one clock ahead
of ``frame_start`` (the P0 clock of the first line), so that a pending set
is in ``config_set`` from the frame start on. ``u_stats``, ``u_detect`` and
``u_dilate`` also take ``frame_take`` and drop any column still in flight, so
no beat of a cut update appears after the frame start. ``u_link`` gives ``config_pending``
(a set is waiting to be taken), and the frame is built when
``config_valid | config_pending`` at ``frame_take``.

``u_frame`` keeps the ready map flag: set by ``prepare_done``, cleared at a
frame start (after sampling it into ``frame_uses_map``), by an empty frame and
by reset.

The update ends only after ``u_line`` has prepared line 0. ``u_frame`` loads
``prepare_count`` with 64 at ``update_done`` and counts it down to 0, and
``prepare_done`` follows on the clock after the count reaches 1. A frame take
in the ``update_done`` clock or while the count runs abandons the update like
a take while ``update_busy``.

``u_frame`` also sequences the *passes* of the map pipeline. A pass is one
sweep over the ``C`` cell columns at one column per four clocks. Pass ``p``
(0 to ``R-1``) runs during the last line of cell row ``p``. After
``update_start``, ``u_frame`` runs four flush passes ``p = R`` to ``R+3`` with
a 16-clock gap between them. The pass signals go to ``u_stats`` only:
``pass_strobe`` (one per column), ``pass_row`` (7 bits), ``pass_col``
(7 bits), ``pass_flush`` (1 during the flush passes). ``u_frame`` stops the
flush at ``update_abandon``.


Map pipeline streams
--------------------

The units are joined by column streams. A stream has ``valid`` and carries at
most one column every four clocks, with ``row`` (7 bits) and ``col``
(7 bits). Rows outside the frame carry zeros and are marked invalid.

``u_stats`` to ``u_detect`` and ``u_zone``, one per column of every pass:

=====================  ===============================================
Signal                 Meaning
=====================  ===============================================
``col_valid``          column strobe
``col_row``            pass number ``p``
``col_index``          column ``c``
``col_mean_above``     ``mean(p-2, c)``
``col_max_mid``        ``max(p-1, c)``
``col_mean_mid``       ``mean(p-1, c)``
``col_mean_below``     ``mean(p, c)``
``col_max_below``      ``max(p, c)``
``col_above_ok``       row ``p-2`` is in the frame
``col_mid_ok``         row ``p-1`` is in the frame
``col_below_ok``       row ``p`` is in the frame
=====================  ===============================================

``u_detect`` to ``u_dilate``: ``lvl_valid``, ``lvl_row`` (``p-1``),
``lvl_col``, ``lvl_level`` (10 bits), for every column of passes 1 to
``R+3``, with level 0 for rows outside the frame.

``u_dilate`` to ``u_distance``: ``dil_valid``, ``dil_row`` (``p-4``),
``dil_col``, ``dil_level`` (10 bits), for rows 0 to ``R-1`` only.

``u_distance`` to ``u_zone`` during the backward pass: ``bwd_valid``,
``bwd_row``, ``bwd_col``, ``bwd_dist`` (4 bits), one cell per clock at most,
in reverse raster order, and ``bwd_last`` with the final cell (0, 0).
``u_zone`` holds the pass with ``bwd_stall`` while it cannot take a cell.


Memory wrappers
---------------

``hsu_sram_256x32`` (``addr`` 8 bits) and ``hsu_sram_512x32`` (``addr`` 9
bits) have ``clk``, ``scan_en``, ``cs``, ``we``, ``wmask`` (4), ``addr``,
``wdata`` (32) and ``rdata`` (32). The macro registers its inputs on the
rising edge. A read requested in cycle ``n`` (``cs`` high, ``we`` low)
returns its word on ``rdata`` in cycle ``n+2`` and holds it until the next
read returns. The macro is instance ``u_macro`` and the capture register
``rdata_q``. The macro has a typical-corner Liberty view only, which the SDC
derates by 10%, so its timing figures are estimates.

From release 2.0 the macro's ``clk0`` is gated by ``cs`` through the
wrapper's clock gate ``u_clock_gate``, because the macro draws the same clock
power on every edge whether it is selected or not. The read flag ``read_q``
and the capture register ``rdata_q`` stay on the free clock.

Memory ports belong to one unit each. Other users reach them through that
unit:

=====================  ==============  ==============================================
Memory                 Owner           Other users
=====================  ==============  ==============================================
``u_mem_acc``          ``u_stats``     none
``u_mem_dil0/1``       ``u_dilate``    ``u_zone`` stores and reads zone levels on a
                                       side port: ``lvl_req``, ``lvl_we``,
                                       ``lvl_bank`` (1), ``lvl_addr`` (8),
                                       ``lvl_wdata`` (32), ``lvl_gnt`` (request
                                       taken in this cycle), ``lvl_rvalid`` and
                                       ``lvl_rdata`` (two cycles after the grant).
                                       The dilation has priority.
``u_mem_dist0-3``      ``u_distance``  ``u_line`` reads the map bank:
                                       ``map_req``, ``map_addr`` (10, word 0-1019
                                       of the map bank), ``map_rvalid`` and
                                       ``map_rdata`` two cycles later. Always
                                       granted, because the passes use the other
                                       bank.
``u_mem_zone``         ``u_zone``      ``u_line`` reads lifts (``line_req``,
                                       ``line_addr`` (9), always granted,
                                       ``line_rvalid``/``line_rdata`` two cycles
                                       later). ``u_caps`` reads caps (``caps_req``,
                                       ``caps_addr`` (9), ``caps_gnt``,
                                       ``caps_rvalid``/``caps_rdata``). The line
                                       port has priority.
=====================  ==============  ==============================================

``u_distance`` keeps ``map_bank`` and swaps it on ``update_done``.


Update, caps and lanes
----------------------

``u_zone`` gathers zone levels from the ``col_*`` stream during the frame,
folds ``dmin`` from the backward pass, computes caps and lifts (with a
sequential divider), writes the zone memory, and raises ``update_done``.
``update_busy`` is high from ``update_start`` until ``update_done`` or
``update_abandon``.

``u_caps`` (``hsu_cap_stream``) starts the stream at ``prepare_done`` (wired
to its ``update_done`` port), stops it after the beat on the port at
``update_start`` (raising ``ev_restart`` when beats were left), and drives
``cap_valid`` and ``cap_data``. It latches the clamped grid at the start of
the stream. ``grid_end``, the last column of the last row, sets bit 30 of the
beat it loads and also ends the stream.

``u_line`` (``hsu_lift_line``) copies the lane set from ``config_set`` at
``update_done``, and before each line reads the 15 distance words of its cell
row and the 32 lift words of its two zone rows. It gives the lanes the
120 distance-zero flags of the row and, for each zone column ``i``, the
interpolated ``left`` and ``right`` values of the interval from ``i`` to
``i1``, with the dark-corner rule applied. It fetches line 0 after
``update_done`` and line ``y+1`` after ``line_end`` of line ``y``.

The lanes (``hsu_lane``, parameter ``LANE`` 0 to 3) compute ``x``, ``i0`` and
``fx`` incrementally, select the interval, interpolate, and multiply.


Clock gates
-----------

``hsu_clock_gate`` instantiates ``sky130_fd_sc_hd__sdlclkp_1`` (``GATE`` =
``enable``, ``SCE`` = ``scan_en``). ``u_detect``, ``u_dilate``,
``u_distance`` and ``u_zone`` each run their state on one gate (``u_gate``)
that is open while the unit has work. ``u_regs`` gates its register file and
held set, and ``u_link`` its ``config_set``.

From release 2.0 the register banks below load on every edge of their own
gated clock, and the enable that used to hold them is the gate's enable.
``tx_q`` keeps its asynchronous reset.

=====================================  ===================================  ======================================
Gate                                   Enable                               Registers
=====================================  ===================================  ======================================
``u_line.g_entry[e].u_gate``, e 0-31   ``entry_write[e]``                   ``left_q[e]``, ``delta_q[e]`` (21 bits)
``u_line.g_flags[w].u_gate``, w 0-14   ``map_take & (map_recv_q == w)``     ``zero_flags_q[8w+7:8w]``
``u_lane0-3.u_tx_gate``                ``pix_active``                       ``tx_q`` (29 bits)
``u_mem_*.u_clock_gate``               ``cs``                               the macro's ``clk0``
=====================================  ===================================  ======================================

The pixel stages P0 to T2, the lanes' data stages L1 to L5 and every
register at a port stay on the free clock. They load on every clock, and a
gate in front of a port register would move its clock arrival. The
accumulators of ``u_stats`` also stay on the free clock, because they load
on every clock and have no enable to move to a gate.


APB domain and crossings
------------------------

``u_regs`` (``hsu_apb_regs``) runs on ``clk_apb`` with ``rst_apb_n``
synchronized by ``u_rst_apb``. It holds the registers, the held set and the
commit state, and the APB side of both handshakes. ``u_link``
(``hsu_config_link``) is the pixel side: it takes the held set at
``frame_take`` into ``config_set`` and raises ``config_valid``, and it sends
status.

=========================  ======================================================
Crossing                   Scheme
=========================  ======================================================
``cfg_req``                APB to pixel, level, ``hsu_sync``
``cfg_ack``                pixel to APB, level, ``hsu_sync``
``cfg_need``               pixel to APB, level, ``hsu_sync``: set by the pixel
                           reset, cleared when a set is taken
held set                   APB to pixel, held stable while ``cfg_req`` or the
                           synchronized ``cfg_ack`` is high, no reset
``status_req``             pixel to APB, level, ``hsu_sync``
``status_ack``             APB to pixel, level, ``hsu_sync``
held status                pixel to APB, held stable while a status transfer
                           is open, no reset
=========================  ======================================================

Both handshakes are four-phase. After ``rst_apb_n`` is released ``u_regs``
waits four cycles, so that its synchronized view of ``cfg_ack`` is current,
before it loads the held set and opens the automatic commit of the reset
values.

``hsu_sync`` holds ``meta_q`` then ``sync_q``. ``hsu_reset_sync`` has the same
two registers, asynchronous assert, and ``test_mode`` selecting the raw reset.
