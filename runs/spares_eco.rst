Spare cells and the last-beat flag
==================================

This record covers the first build of the base layers with spare cells
(signoff 9), the metal-only change that makes the cap stream's last-beat
flag from those spares, tried on signoff 9's layouts, and the repair-stage
trials that followed. Nothing here is signed off: release 1.1 (signoff 8)
stays the signed-off release.

Signoff 9: base layers with spare cells
---------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
6004df8 beside the locked limits, from 22:11 on 27 December 2026. It built
both revisions with the spare groups of ``flow/spares.tcl`` (33 groups, 924
cells, 10,116 um² in each, the same names and, for the grid and the kept
edges, the same places) and signed off both base layers. The run was
stopped at 00:53 UTC after the two sign-off runs of the base layers, when it
had started the change with scripts that later commits replaced (below), so
its own checks, pin comparison and hand-off views did not run. The own
checks were run on copies of its layouts afterwards; ``flow/own_checks.sh``
and the checks that it calls were then as at 6004df8.

::

    SIGNOFF FAIL garrya_hsu (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL garrya_hsu_narrow (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The misses, as printed::

    garrya_hsu  slack       fail hold/func/ff_n40C_1v95: -0.056975 ns (at least 0), u_lane2.l5_data[28]$_DFF_PN0_/Q to u_pixout.pix_out_data[108]$_DFF_PN0_/D; 2 of 18589 endpoints miss, by 0.112 ns in all
    garrya_hsu  electrical  fail slew/func/ss_100C_1v60: 2 pins over; worst place11948/A 0.7722 ns (at most 0.75), _62360_/Y 0.7722 ns (at most 0.75)
    garrya_hsu_narrow  clocks  fail port_skew/func/ss_100C_1v60/clk_pix: 0.65293 ns (at most 0.5), u_caps.field[0]$_SDFFE_PP0P_/CLK at 6.141, mean 5.489; 1 of 397 port registers over

.. image:: pictures/base_spares_small.png
   :alt: Signoff 9's base: macros in grey, standard cells in green, the 33 spare groups in orange with their names

.. image:: pictures/narrow_spares_small.png
   :alt: Signoff 9's narrow revision with the same spare groups; the east columns follow the moved edge

Everything that the spare cells could have upset passed on both: ``drc``,
``lvs``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``constrained``,
``gatesim``, ``placement``, ``antenna``, and ``frozen`` (logic, ports, pin
order) of the narrow base layers against the base. No check reported a
spare cell, so no setting for them was needed.

Causes. The spare groups move the placement, so the tree and the routes
differ from signoff 8's.

* Base hold. No hold repair ran after the route step's global route, and
  the repair stage on the routed layout moved 13 port registers to other
  leaves and delayed 7 branches in its first round. The two endpoints
  missed only after those moves: in the trials below, the stage's hold
  search on the routed layout before them found none under +0.05 ns.
* Base slew. The repair stage found the slew pins on the layout before its
  first round and never again; the two pins at 0.772 ns appeared with that
  round's new routes.
* Narrow port skew. Three cap stream registers (``u_caps.field[0]`` +0.628
  ns, ``u_caps.row[3]`` +0.364 ns, ``u_caps.active`` +0.356 ns from the
  mean on the repair stage's extraction) had no earlier leaf within the
  stage's 60 um reach, so its clock search left them. The compare group
  ``g3_1`` stands among these registers. Whether it moved their leaf was
  not traced.

Own checks on signoff 9's layouts:

==========================  ===============  ===============  ==========================================
Check                       Base             Narrow           Note
==========================  ===============  ===============  ==========================================
Floorplan                   pass, 41.87% /   pass, 47.85% /   utilization without / with spares; 924
                            42.05%           48.05%           spares (99 flops) left out of the scan
                                                              counts, 7,661 scan flops on the chains
SRAM address and mask pins  pass, 0.261 ns   FAIL, 0.365 ns   narrow: ``u_mem_dist1.u_macro/addr0[0]``
                                                              behind a ``dlymetal6s2s_1`` over 51 um
Clock report at ss          pass             FAIL, +0.633 ns  narrow: ``u_caps.field[0]``
Clock report at ff          pass             pass
Scan shift and bad cases    pass             pass             the spare case: spares pass, a flop off
                                                              its chain fails
==========================  ===============  ===============  ==========================================

The SRAM pins of the base kept their margin (0.261 ns against 0.298 ns in
signoff 8), as finding D1 asked. On the narrow revision a repair buffer
made from a delay cell drives one address pin, and the repair stage left
the net as too short to split.

The change on signoff 9's layouts (two trials)
----------------------------------------------

``make -j2 eco`` ran in the development checkout on copies of signoff 9's
base layers, 4 threads for each revision, then ``signoff run`` on both
changed revisions (without ``--record``, so ``record`` fails for want of a
row in ``runs/signoff.csv``).

============================  ===========================  ===========================
Item                          Trial 1 (5785e0b)            Trial 2 (ef99895)
============================  ===========================  ===========================
Compare group                 ``g3_1``, 136 um from the    the same
                              twenty grid registers
Buffer chain                  ``g3_1 g3_2 g4_3 m3 n0``     ``g3_1 g4_1 g4_2 g4_3 m3
                              (straight-line hops)         n0`` (hops round the
                                                           macros, 350 to 610 um)
Spare cells, connections      29, 55                       31, 57 (the port's former
                                                           tie cell ties a spare)
Nets routed, base / narrow    57 / 57                      60 / 60
Held nets in a violation      ``_29666_`` /                the same two nets
                              ``u_caps.zone[8]``
New wiring, base / narrow     7,651 / 7,170 um             7,347 / 6,826 um
============================  ===========================  ===========================

.. image:: pictures/narrow_cap_last_small.png
   :alt: Trial 2 on the narrow revision: the cells in use in red, the changed nets in blue, from the compare group g3_1 up the channel east of the middle macro row to the port group n0

The first try of each revision left a met1 spacing violation against one
held net, which routing cannot mend; that net joined the second try, which
routed clean in about 90 s. Both revisions applied the same list.

Sign-off of the changed revisions (trial 1's base run stopped without a
verdict, its log ending after ``placement``; every check up to it had
passed)::

    trial 1  SIGNOFF FAIL garrya_hsu_narrow_cap_last (not signed off): 27 passed; failed: clocks, electrical, goals, record
    trial 2  SIGNOFF FAIL garrya_hsu_cap_last (not signed off): 28 passed; failed: record; open: slack, electrical
    trial 2  SIGNOFF FAIL garrya_hsu_narrow_cap_last (not signed off): 28 passed; failed: record; open: clocks, electrical

In trial 2 both revisions gave ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 60, the
length of the printed list, so ``goals`` passed. Setup at ss is +0.298 ns
(base) and +0.477 ns (narrow), against +0.293 and +0.476 ns on their base
layers.

What passed shows the change itself to be sound: ``frozen`` (ports, base
layers, pins, pin order, outline, via4 and met5 unchanged), ``equiv``
against the patched synthesis, ``rtl`` and ``bench`` on the patched copy,
``antenna``, ``drc`` and ``lvs`` of the spliced wiring, and on the base
``clocks`` (trial 2) and the own clock report (trial 1) with the flag
register among the north port registers (23 of them, worst -0.177 ns from
the mean at ss).

Trial 1 failed ``electrical`` on its chain: the hop from ``g3_1`` to
``g3_2`` crossed the middle macro row, about 600 um apart and about 1,200
um routed, and left 0.91 ns at the next buffer's input. ``choose.py`` now
measures hops round the macros (commit 68106a8). Trial 1 also counted the
port's former tie cell as removed once it had no connection left
(``cells_removed`` 1); it now ties a spare input.

Trial 2's chain passed, but the compare group's branches overloaded the
one-drive scan flops of the grid registers: on the base 49 pins over 0.75
ns, worst ``u_caps.col[4]`` at 0.964 ns (its ``sdfxtp_1`` reaches about
250 um at ss, and the group stands about 230 um away), 7 on the narrow
revision. A change that taps ten register pairs 150 to 300 um from the
nearest group needs either a spare driver near the registers or a denser
grid where registers cluster; neither is built yet. The other misses of
the changed revisions are those of their base layers.

Repair-stage trials on signoff 9's routed layouts
--------------------------------------------------

The repair stage now also puts a delay cell in front of any register input
under +0.05 ns of hold at ff on its own extraction, and ends with a closing
round that measures slew and hold again on its result (commit 4984edd). A
short net over its limit gets a ``buf_4`` driver in place of a weaker
buffer or delay cell (commit 0c74288), or a gate's next drive strength
(commit 0846bda). The stage was run on copies of signoff 9's
``5_3_fillcell.odb`` with 4 threads (the closing passes of the base with
6).

Narrow revision (scripts of commit 0c74288). Round 1 split 14 nets, made
three drivers stronger (among them the ``dlymetal6s2s_1`` on
``u_mem_dist1.u_macro/addr0[0]``, 0.368 ns on the stage's extraction) and
put one delay cell on ``u_pixin.p0_data[47]`` (+0.048 ns). The clock
search found nothing to move in rounds 1 and 2 (``u_caps.field[0]``,
``u_caps.row[3]`` and ``u_caps.active`` stay over 0.27 ns). The closing
round found one net over its limit, an SRAM address net at 0.293 ns behind
a ``buf_4``, and no hold under +0.05 ns. The layout was not finished.

Base revision. The first run stopped in its second round: its apply
script was edited while it ran. The second run (commit 4984edd's scripts,
with 0c74288's stronger drivers) moved 13, 3 and 0 port registers in its
three clock rounds; the closing round then found exactly sign-off's hold
miss (-0.057 ns at ``u_pixout.pix_out_data[108]``, setup slack 11.5 ns)
and stopped with signal 11, which commit c92fc62 mends. Run again by hand
on the stage's result with the mended script, the closing round put delay
cells on five register inputs (the two misses and three scan inputs under
+0.05 ns) and found three nets over their limits, all too short to split,
two of them behind ``nor2_1`` gates (the 0.772 ns pins). A second closing
pass with commit 0846bda's scripts gave those gates their next drive.
The layout was then finished (ORFS ``do-finish`` and ``do-gds``, 7
threads) and judged by ``signoff run --only slack,electrical,clocks,antenna``
with the base configuration::

    PASS  antenna      1 of 1 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 223 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  clocks       16 of 16 items passed, 387 s

Hold at ff is +0.074 ns (-0.057 ns in signoff 9), setup at ss +0.295 ns,
port skew 0.261 ns, and the worst SRAM address pin 0.234 ns at ss. The
other checks were not run on this layout. The closing pass was run by hand
in two steps here; ``flow/eco.sh`` runs it once, with the hold delays and
the stronger drivers together, and that has not run on a whole build.

Against signoff 8
-----------------

=====================================  ===================  ===================
Figure                                 Signoff 8            Signoff 9
=====================================  ===================  ===================
Setup at ss, base / narrow             +0.314 / +0.330 ns   +0.293 / +0.476 ns
Hold at ff, base / narrow              +0.089 / +0.021 ns   -0.057 / +0.056 ns
Port skew at ss, base / narrow         0.127 / 0.177 ns     0.261 / 0.653 ns
Clock pin slew at tt, base / narrow    108.51 / 122.05 ps   141.44 / 113.69 ps
SRAM pins at ss, base / narrow (own)   0.281 / 0.293 ns     0.261 / 0.365 ns
Cell area, base / narrow               519,929 / 525,365    529,489 / 532,882
                                       um²                  um²
Power, base / narrow                   92.47 / 94.05 mW     93.12 / 93.72 mW
Spare cells                            none                 924, 10,116 um²
=====================================  ===================  ===================

The own checks also ran on trial 1's changed layouts: every one passed on
the base (the flag register among the north port registers), and the
narrow revision missed the clock report at ss and the SRAM pin, as its
base layers do.

Not run: the pin comparison and the hand-off views of the changed
revisions, the own checks on trial 2's layouts, and a whole ``make
signoff`` with the repair-stage changes and the second chain.
