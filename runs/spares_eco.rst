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
checks were run on its layouts afterwards with the scripts of commit
4984edd (``flow/own_checks.sh``, unchanged since 6004df8 but for comments).

::

    SIGNOFF FAIL garrya_hsu (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL garrya_hsu_narrow (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The misses, as printed::

    garrya_hsu  slack       fail hold/func/ff_n40C_1v95: -0.056975 ns (at least 0), u_lane2.l5_data[28]$_DFF_PN0_/Q to u_pixout.pix_out_data[108]$_DFF_PN0_/D; 2 of 18589 endpoints miss, by 0.112 ns in all
    garrya_hsu  electrical  fail slew/func/ss_100C_1v60: 2 pins over; worst place11948/A 0.7722 ns (at most 0.75), _62360_/Y 0.7722 ns (at most 0.75)
    garrya_hsu_narrow  clocks  fail port_skew/func/ss_100C_1v60/clk_pix: 0.65293 ns (at most 0.5), u_caps.field[0]$_SDFFE_PP0P_/CLK at 6.141, mean 5.489; 1 of 397 port registers over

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
  missed only after those moves; the stage's own search on the routed
  layout before them found none under +0.05 ns.
* Base slew. The repair stage found the slew pins on the layout before its
  first round and never again; the two pins at 0.772 ns appeared with that
  round's new routes.
* Narrow port skew. Three cap stream registers (``u_caps.field[0]`` +0.628
  ns, ``u_caps.row[3]`` +0.364 ns, ``u_caps.active`` +0.356 ns from the
  mean on the repair stage's extraction) had no earlier leaf within the
  stage's 60 um reach, so its clock search left them. The compare group
  ``g3_1`` stands among these registers. Whether it moved their leaf was
  not traced.

Own checks on signoff 9's layouts (commit 4984edd's scripts):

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

The change on signoff 9's layouts (trial)
-----------------------------------------

``make -j2 eco`` ran in the development checkout on copies of signoff 9's
base layers with the scripts of commit 5785e0b, 4 threads for each
revision. ``choose.py`` picked the compare group ``g3_1`` (136 um from the
twenty grid registers on average), the port group ``n0`` (44 um from
``cap_data[30]``) and a buffer chain ``g3_1 g3_2 g4_3 m3 n0``: 29 spare
cells and 55 connections. Both revisions applied the same list.

==============================  ==============  ==============
Step                            Base            Narrow
==============================  ==============  ==============
Nets listed by ``apply.py``     56              56
Held nets in violations         1 (``_29666_``) 1 (``u_caps.zone[8]``)
Nets routed (second try)        57, clean       57, clean
New wiring                      7,651 um        7,170 um
Detailed route, second try      93 s            88 s
==============================  ==============  ==============

The first try left a met1 spacing violation against one held net in each
revision, which routing cannot mend; that net joined the second try.

Sign-off of the changed revisions, with the configurations of commit
5785e0b: CAP_LAST_SUMMARY

What passed shows the change itself to be sound: ``frozen`` (ports, base
layers, pins, pin order, outline, no cell added, removed, resized or
moved, via4 and met5 unchanged), ``equiv`` against the patched synthesis,
``rtl`` and ``bench`` on the patched copy, ``antenna``, ``drc`` and ``lvs``
of the spliced wiring. The chain failed ``electrical``: the hop from
``g3_1`` to ``g3_2`` crosses the middle macro row, about 600 um apart and
about 1,200 um routed, and left 0.91 ns at the next buffer's input (16
pins over on the chain). ``choose.py`` now measures each hop round the
macros (commit 68106a8) and takes the channel east of the row instead
(``g3_1 g4_1 g4_2 g4_3 m3 n0``, hops of 450, 450, 350, 610 and 410 um
routed); that chain has not been routed yet. The other misses of the
changed revisions are those of their base layers.

Repair-stage trials on signoff 9's routed layouts
--------------------------------------------------

The repair stage now also puts a delay cell in front of any register input
under +0.05 ns of hold at ff on its own extraction, and ends with a closing
round that measures slew and hold again on its result (commit 4984edd). A
short net over its limit gets a ``buf_4`` driver in place of a repair buffer
or delay cell (commit REPAIR_COMMIT). Both were run on copies of signoff 9's
``5_3_fillcell.odb`` with 4 threads; neither layout was finished or signed
off.

REPAIR_RESULTS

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

Not run: the own checks' clock reports and floorplan checks of the changed
revisions are in the table above only where named; the pin comparison and
the hand-off views of the changed revisions; a whole ``make signoff`` with
the repair-stage changes.
