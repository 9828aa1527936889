Clock pin slew of signoff 10's base
===================================

Sign-off holds every register clock pin of Garrya-HSU to 150 ps at tt. In
the release build "signoff 10" (commit cf2d45b) the base revision's ``clocks``
check passed with 8.6 ps to spare, against 41.5 ps in "signoff 8"::

    PASS slew/func/tt_025C_1v80: 141.44 ps (at most 150), u_mem_dist3.rdata[30]$_DFFE_PP_/CLK; 0 of 7661 pins over

Signoff 8's worst pin was 108.51 ps. Its databases are gone, and its
records give that figure without the pin, so this record traces the pin
through signoff 10's own databases, from placement to the final layout.

Cause
-----

The pin belongs to a capture register of the middle macro row.
``flow/channels.tcl`` places ``u_mem_dist3.rdata[30]`` below the macro's
``dout0[30]`` pin at (963, 826) um, and its neighbour ``rdata[31]`` stands 2 um away. The tree
builder put ``rdata[31]`` on ``clknet_leaf_38_clk_pix_south17868_regs``,
whose ``clkbuf_16`` stands 40 um away and drives 15 pins at 75 ps. It put
``rdata[30]`` on ``clknet_leaf_37_clk_pix_south17868_regs`` together with
three capture registers of ``u_mem_zone`` (``rdata[0]``, ``[1]`` and ``[3]``,
at x 1,319 to 1,349 um), and placed that leaf's ``clkbuf_16``
(``clkbuf_leaf_37_clk_pix_south17868_regs``) at (1244.3, 826.9) um, near
the mean of the four registers and 281 um from ``rdata[30]``. The builder
reports clusters of at most 30 sinks within 50 um for this tree
(CTS-0206), but this leaf spans 386 um. It also hung a dummy load on the
light leaf (``clkload88``, an ``inv_8`` of 17 to 18.5 fF), and
``flow/clock_post.tcl`` then hung ``u_mem_zone``'s macro clock buffer
(``clkmacro17753``, a ``clkbuf_8``) on it as the leaf nearest that macro.

Routing made the long branch real. The detailed router took it on met3,
280 um at y 828.5 um from the leaf to ``rdata[30]``, and that branch
carries 68.3 fF of the net's 97.2 fF of wire at tt (46.9 fF of it coupling).
The placement estimate had given the whole net 74.6 fF of wire. With
127 fF on its output the leaf's edge is 141 ps, and all four registers on
it read 141.3 to 141.4 ps. The leaf's slow input edge (189 ps, from
``clkbuf_5_10_0_clk_pix_south17868_regs`` 370 um away) matters little,
because at this load the ``clkbuf_16`` table moves the output edge by
1.4 ps between input edges of 122 and 282 ps.

So the rise was made at the clock tree step and brought out by routing.
None of the other candidates acted on this net:

* The repair stage (``flow/eco.sh``) changed the pin by +0.04 ps (141.40 ps
  on ``5_3_fillcell.odb``, 141.44 ps on ``5_4_eco.odb``). Its clock moves,
  leaf delays and closing round never name this leaf, and the net keeps its
  six loads and its 440.4 um of wire through the stage.
* No spare group stands beside the leaf. ``flow/spares.tcl`` places the
  groups on its 450 um grid and at the kept edges, and the nearest spare
  cell (``spare_g2_1_inv_1``) lies 185 um from the leaf's buffer.
* Routing took the branch straight (280.1 um of met3 for 281 um between
  the cells), so it added no detour. It only showed the capacitance that
  the placement estimate had missed.

Signoff 9's base read the same 141.44 ps, and its ``5_3_fillcell.odb`` is
byte-identical to signoff 10's (Spare cells and the last-beat flag,
section "Signoff 10: release 1.2"). The leaf was therefore already there in
signoff 9. Between commit 2938394 (signoff 8)
and 6004df8 (signoff 9), the only change to the flow ahead of the repair
stage is commit 294fdc4. It added the spare groups after global placement
and cut the SRAM address and mask pin slew of the run-time Liberty to
0.25 ns. The tree step's scripts and ``flow/config.mk`` did not change.
Both changes move cells before the tree is built, so the builder clustered
a changed placement, but which of the two made this leaf was not
separated.

No step after the tree looks at clock pin slew. ``flow/clock_post.tcl``
splits register clock pins over 0.19 ns at ss on the placement estimate,
and this pin reads 183.19 ps that way on the tree database. On the repair
stage's own ss extraction of the routed layout (``flow/eco/base/clock_1.spef``
of the build) it reads 227.41 ps. The repair stage that commit fe9bb2e replaced split
clock pins over 0.21 ns at that point, but the present stage splits none.

Figures by step
---------------

``runs/scripts/clock_pin_trace.sh`` reads each base database of signoff 10
in OpenSTA at tt (sky130_fd_sc_hd tt_025C_1v80, the kit's typical SRAM
views, ``constraints/func.sdc`` in functional mode, propagated clocks). It
uses the placement estimate with the platform's layer values where there is
no routing. On routed databases it uses an OpenRCX extraction with the
kit's nominal rules (without the sign-off's cut resistances), and on the
final layout the sign-off's own tt SPEF. Slews are the worst of rise and
fall, in ps.

==========================  ======================  =====  =========================  ===============  =========  =========
Step (database)             Parasitics              Loads  Wire of the leaf           Net capacitance  Leaf       Pin slew
                                                                                      (wire, total)    input
==========================  ======================  =====  =========================  ===============  =========  =========
Placement (3_place)         estimate                -      no tree, the pin is on     -                -          -
                                                           ``clk_pix``
Clock tree (4_cts)          estimate                6      not routed, pins span      74.6, 101.9 to   191.74     121.69
                                                           421.8 x 5.7 um             104.7 fF
Global route (5_1_grt)      estimate                6      26 guides (met3 1)         the same         193.39     121.71
Detailed route (5_2_route)  extracted               6      440.4 um (met1 145.1,      97.2, 124.5 to   189.90     141.40
                                                           met2 15.1, met3 280.1)     127.2 fF
Filler (5_3_fillcell)       extracted               6      the same                   the same         189.90     141.40
Repair stage (5_4_eco)      extracted               6      the same                   the same         188.91     141.44
Final (6_final)             sign-off SPEF, tt       6      the same                   97.2, 124.5 to   189.08     141.44
                                                                                      127.3 fF
==========================  ======================  =====  =========================  ===============  =========  =========

``5_4_eco.odb`` and ``6_final.odb`` have the same checksum. The extraction
of the final layout gives 141.44 ps like the sign-off SPEF, so the rows
above compare like with like from routing on. At ss the pin reads 183.19
ps on the tree database (estimate) and 227.41 ps on ``5_3_fillcell.odb``.

``runs/scripts/spef_net.py`` splits the leaf's sign-off capacitance by
node. Two nodes of the met3 run to ``rdata[30]`` carry 10.67 and 57.56 fF
(with 0.03 fF on the pin), and the rest of the net holds 29.0 fF. By the
``clkbuf_16`` rise table at tt (0.19 ns input edge), the leaf without that
branch would drive about 57 fF at about 79 ps. That figure is read from the
Liberty table, not from a timing run.

One net or general
------------------

The ten worst register clock pins of the final layout at tt (sign-off
SPEF), each driven by a ``clkbuf_16``:

====  ========================================  ============================================  =========
Rank  Clock pin                                 Net                                           Slew (ps)
====  ========================================  ============================================  =========
1     ``u_mem_dist3.rdata[30]$_DFFE_PP_/CLK``   ``clknet_leaf_37_clk_pix_south17868_regs``    141.44
2     ``u_mem_zone.rdata[3]$_DFFE_PP_/CLK``     ``clknet_leaf_37_clk_pix_south17868_regs``    141.35
3     ``u_mem_zone.rdata[1]$_DFFE_PP_/CLK``     ``clknet_leaf_37_clk_pix_south17868_regs``    141.31
4     ``u_mem_zone.rdata[0]$_DFFE_PP_/CLK``     ``clknet_leaf_37_clk_pix_south17868_regs``    141.28
5     ``u_rst_pix.meta_q$_DFF_PN0_/CLK``        ``clknet_leaf_248_clk_pix_south17868_regs``   127.99
6     ``u_mem_dil1.rdata[27]$_DFFE_PP_/CLK``    ``clknet_leaf_248_clk_pix_south17868_regs``   127.95
7     ``u_mem_dil0.rdata[6]$_DFFE_PP_/CLK``     ``clknet_leaf_248_clk_pix_south17868_regs``   125.34
8     ``u_mem_dil0.rdata[5]$_DFFE_PP_/CLK``     ``clknet_leaf_248_clk_pix_south17868_regs``   125.33
9     ``u_mem_dil0.rdata[4]$_DFFE_PP_/CLK``     ``clknet_leaf_248_clk_pix_south17868_regs``   125.31
10    ``u_mem_dil0.rdata[3]$_DFFE_PP_/CLK``     ``clknet_leaf_248_clk_pix_south17868_regs``   125.30
====  ========================================  ============================================  =========

The worst figure is one net, 13.5 ps above the next. It is not the only
slow leaf, though. On the final layout 48 pins on six leaves exceed signoff
8's 108.51 ps, and 37 pins on five of them did so before the repair stage.
Five of the six are leaves of the same kind, made by the tree builder,
whose pins span 260 to 420 um:

============================================  =====  ==================  ========  ============  ===========  =========  ===========
Leaf net (driver)                             Loads  Pins span (um)      Routed    Nearest       Tree         Before     Final
                                                                         (um)      spare (um)    (estimate)   repair
============================================  =====  ==================  ========  ============  ===========  =========  ===========
``clknet_leaf_37_clk_pix_south17868_regs``    6      421.8 x 5.7         440.4     185           121.69       141.40     141.44
``clknet_leaf_248_clk_pix_south17868_regs``   12     407.6 x 13.5        444.9     289           121.27       127.99     127.99
``clknet_leaf_76_clk_pix_south17868_regs``    7      261.8 x 154.9       460.4     96            121.15       122.13     121.89
``clknet_leaf_27_clk_pix_north17867``         9, 12  207.0 x 13.5, then  240.9,    104           91.37        92.14      120.47
(``clkdelay_port17784``)                             215.7 x 97.9        379.2
``clknet_leaf_253_clk_pix_south17868_regs``   15     318.8 x 68.4        429.5     63            121.42       119.31     119.31
``clknet_leaf_2_u_link.take_clk``             6      355.6 x 18.9        384.5     63            115.22       118.17     118.15
============================================  =====  ==================  ========  ============  ===========  =========  ===========

``clknet_leaf_248_clk_pix_south17868_regs`` mixes ``u_mem_dil0``'s capture
registers with two registers about 380 um east, and it carries that macro's clock
buffer (``clkmacro17747``) and a ``clkbuf_16`` dummy load (``clkload101``).
Routing added an antenna diode, so it has 12 loads there against 11 on the
tree database. The north leaf is the only one that the repair stage made
slower. Its round 1 moved three east output registers
(``u_pixout.pix_out_data[151]``, ``[155]`` and ``[158]``) onto it from 90
to 99 um away under ``ECO_CLOCK_FAR_REACH``, which added 138 um of wire and
took its pins from 92.14 to 120.47 ps.

Fix
---

Nothing was changed. Moving ``u_mem_dist3.rdata[30]`` onto
``clknet_leaf_38_clk_pix_south17868_regs`` would take the leaf back to
about 79 ps by the table above, and add one pin a few um from that leaf's
other loads. A general fix has two parts. After
the tree, ``flow/clock_post.tcl`` would move every register whose leaf
buffer lies more than about 100 um away onto the nearest leaf of the same
tree. The repair stage would check clock pin slew again on its own
extraction. Either fix needs a whole build and sign-off to be judged. The
right-sized tree planned for release 2.0 gives leaves more sinks each, and
it will start from only 8.6 ps of margin on this figure.

Not checked
-----------

* Signoff 8's worst pin and its leaves could not be compared, because its
  databases are gone. Whether it had wide leaves below 108.51 ps is not
  known.
* The spare groups and the 0.25 ns SRAM pin limit of commit 294fdc4 were
  not separated. That would take two placements and trees built without
  one of them each.
* Global routing was judged on the placement estimate, not on parasitics
  from its guides.
* The repair stage rewrites ``5_4_eco.odb`` in place, so its rounds were
  judged by their move lists and the database at the end, not round by
  round.
* The narrow revision (113.69 ps in signoff 10) was not traced.
* The OpenROAD and ORFS versions of signoff 8 and signoff 9 were not
  compared.

Running the trace
-----------------

From the project's root, pass signoff 10's build folder and an output
folder::

    runs/scripts/clock_pin_trace.sh <build folder> build/clock_pin_trace

It runs ``runs/scripts/clock_pin_trace.tcl`` on each database, three at a
time with one thread each, in about 12 minutes, then
``runs/scripts/clock_leaf_spares.tcl`` on the tree database and
``runs/scripts/spef_net.py`` on the sign-off SPEF. Each run writes a log
named after its step (``cts.log``, ``final_signoff.log`` and so on) with the
traced pin, the six leaves, the capture clock path and the 100 worst
clock pins. It stops with an error on a missing database, pin or net.
