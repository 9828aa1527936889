Spare cells and the last-beat flag
==================================

This record covers the first build of the base layers with spare cells
(signoff 9), the metal-only change that makes the cap stream's last-beat
flag from those spares, its trials, the fixes of 28 December, and the
release build of release 1.2 (signoff 10), which signed off all four
configurations.

Signoff 10: release 1.2
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran from start to end in a fresh
clone of commit cf2d45b beside the locked limits, 05:17:37 to 08:54:55 UTC
on 28 December 2026, nothing run by hand (other runs, listed below, shared
the machine during its first two hours). It built both base layers,
signed them off, made the change on each, signed off both changed
revisions while the own checks ran on all four layouts, compared the
changed revisions' pins and built their hand-off views::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_cap_last: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow_cap_last: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: signoff_full exit 0
    signoff: signoff_narrow exit 0
    signoff: eco exit 0
    signoff: signoff_cap_last exit 0
    signoff: signoff_narrow_cap_last exit 0
    signoff: own_checks exit 0
    signoff: compare_pins exit 0
    signoff: handoff exit 0

``runs/signoff.csv`` is the file that this run's ``--record`` wrote (rows
of all four configurations). Both ``5_3_fillcell.odb`` files of the run
are byte-identical to signoff 9's, and the repair stage's clock moves and
closing edits equal the rehearsal's below.

The change, as ``eco/cap_last/choose.py`` printed it: compare group
``g3_1`` (122 um from the row registers on average), port group ``n0``,
buffer chain ``g3_1 g4_1 g4_2 g4_3 m3 n0``; the column compare from net
``_24633_`` (the base logic's ``row_end``, equal on all 2^20 values of the
grid registers); the five row compares from their registers, with
``grid_last_row[4]``, ``grid_last_row[3]`` (through ``or2`` gates),
``grid_last_row[1]`` and ``row[2]`` (through ``and2`` gates) buffered; 24
spare cells, 40 connections, the same in both revisions (``cmp`` of the
applied lists). Cells: ``g3_1``'s ``and2_0``, ``and2_1``, ``buf_0``,
``nand2_0`` to ``nand2_2``, ``nor2_0``, ``nor2_1``, ``or2_0``, ``or2_1``,
``xnor2_0`` to ``xnor2_5``; ``buf_0`` of ``g4_1``, ``g4_2``, ``g4_3`` and
``m3``; ``n0``'s ``buf_0``, ``dfxtp_0``, ``mux2_0`` and ``nand2_0`` (the
former tie of ``cap_data[30]``). Nets routed: 44 on the base (43 and the
held net ``_29666_``, in a violation in the first try) and 45 on the
narrow revision (with ``u_caps.zone[8]`` and
``clknet_leaf_322_clk_pix_trunk_017066_regs``).

.. image:: pictures/signoff10_base_cap_last_small.png
   :alt: Signoff 10's changed base revision: spare groups in orange, the cells in use and the change's nets in blue

.. image:: pictures/signoff10_base_route_small.png
   :alt: Signoff 10's routed base layers of the base revision

The pictures were drawn by ``flow/picture_spares.py`` from the run's
databases (it counts 23 cells in use: the NAND input that only keeps the
former tie cell connected is not drawn as in use) and from the final
report's routing picture scaled by ImageMagick as ``make pictures`` does.

=====================================  ===================  ===================  ===================
Figure                                 Signoff 8            Signoff 10, base     Signoff 10, changed
                                                            layers               revisions
=====================================  ===================  ===================  ===================
Setup at ss, base / narrow             +0.314 / +0.330 ns   +0.295 / +0.468 ns   +0.295 / +0.464 ns
Hold at ff, base / narrow              +0.089 / +0.021 ns   +0.066 / +0.063 ns   +0.068 / +0.063 ns
Port skew at ss, base / narrow         0.127 / 0.177 ns     0.262 / 0.279 ns     0.264 / 0.279 ns
Own clock report worst, ss             -0.245 / +0.227 ns   +0.258 / +0.251 ns   +0.261 / +0.251 ns
Clock pin slew at tt, base / narrow    108.51 / 122.05 ps   141.44 / 113.69 ps   141.44 / 113.69 ps
SRAM pins at ss, base / narrow (own)   0.281 / 0.293 ns     0.229 / 0.229 ns     0.229 / 0.229 ns
Cell area, base / narrow               519,929 / 525,365    529,565 / 532,917    529,565 / 532,917
                                       um²                  um²                  um²
Power, base / narrow                   92.47 / 94.05 mW     93.13 / 93.72 mW     93.14 / 93.73 mW
Spare cells                            none                 924, 10,116 um²      924, 24 in use
Pin comparison                         463 pins, 141        (not run on these)   463 pins, 141
                                       shapes                                    shapes
=====================================  ===================  ===================  ===================

Own checks: every check passed on all four layouts (floorplan with and
without spares 41.87% / 42.05% and 47.85% / 48.05%, clock report at ss and
ff, SRAM pins, scan shift and its bad cases, four-state reset). ``make
handoff`` passed its model check on both changed revisions (26 figures
each within tolerance) and the pin comparison of the final databases and
of the abstracts.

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

Fixes of 28 December and their trials
-------------------------------------

Three causes were traced on signoff 9's layouts and mended in commit
cf2d45b, and each fix was tried before the whole build.

**Narrow port skew.** ``u_caps.field[0]`` hangs on
``clknet_leaf_351_clk_pix_trunk_017066_regs``, behind ``clkclone_4``, a
copy that the clock-tree step made for the far half of a slow net's loads:
at ss it drives 0.328 pF with 0.505 ns of slew and takes 0.778 ns, against
0.3 to 0.6 ns for its neighbours, so the register's clock arrives at 6.45
ns (late). Leaves of the same tree 16 to 67 um away arrive 0.2 to 0.4 ns
earlier, but each would land the register at +0.19 to +0.21 ns, outside the
repair stage's keep of 0.20 ns, and two of them lie beyond its 60 um reach
(probe on signoff 9's narrow layout and sign-off parasitics). The clock
search now takes, for a port register that neither a near leaf nor a
branch has brought within the keep, the best leaf within 120 um that lands
it within the target of 0.27 ns (``ECO_CLOCK_FAR_REACH``). On a copy of
signoff 9's narrow ``5_3_fillcell.odb`` it moved ``u_caps.field[0]``
(+0.628 to +0.210 ns estimated), ``row[3]`` (+0.364 to +0.195) and
``active`` (+0.356 to +0.194) in round 1, and nothing was left over the
target. On the base it moved three east output registers that way in
round 1, which the earlier trial moved in round 2.

**Repair diodes.** On the narrow revision the closing round split a net,
and its diode took round 1's first name, so ``dbInst_create`` returned
NULL and the stage stopped. Diodes are now named by round.

**The change's taps.** Trial 2 compared all twenty grid registers in spare
XNOR gates, and each register's one-drive scan flop drove a branch to the
compare group. Three more trials ran on signoff 9's layouts (``make -j2
eco`` in the development checkout, then ``signoff run --only`` with the
checks below):

=============================  =====================  =====================  =====================
Item                           Trial 3                Trial 4                Trial 5 (cf2d45b)
=============================  =====================  =====================  =====================
Column compare                 ``_24633_``, the base  the same               the same
                               logic's ``row_end``
Row compares                   five XNORs from the    three nets of the      five XNORs from the
                               registers              base logic (one        registers, the four
                                                      ``nand3_1``, two       worst register taps
                                                      ``xor2_1``)            through a spare OR or
                                                                             AND used as buffer
Spare cells, connections       19, 33                 14, 21                 24, 40
Nets routed, base / narrow     39 / 39                27 / 27                44 / 44
Slew pins of the change over   9, worst               8, worst 0.812 ns      none
0.75 ns at ss, base            ``u_caps.row[2]``      (``xor2_1``)
                               0.772 ns
The same, narrow               none                   9, worst 1.028 ns      none
                                                      (``xor2_1``)
=============================  =====================  =====================  =====================

In every trial ``equiv`` and ``frozen`` passed on both revisions; the
other misses were those of signoff 9's base layers (base hold -0.056 ns at
ff and the two 0.772 ns pins; narrow port skew). ``choose.py`` now finds
the nets of the base logic that equal a product of bit compares by
evaluating the cone of the twenty registers on all 2^20 of their values
with the library's cell functions, estimates each tap's slew at ss from
the driver's transition table, its routed wire and the new branch, and
takes the cover whose worst estimate is least. Against trials 3 and 4 on
the base, the estimates ran 10 to 45% above the measured slews (for
``u_caps.row[2]`` 0.869 against 0.772 ns, for the ``xor2_1`` taps 1.18
against 0.81 ns); they put the same two registers (``row[2]``, ``row[3]``)
and the ``xor2_1`` taps at the top as the measurements, and the order of
the rest differs in places. The four register taps with the worst
estimates then drive a spare ``or2_2`` (other input on the tie net, 1.4
fF) or ``and2_2`` (both inputs on the register, 2.8 fF) in place of an
XNOR input (8.7 fF); at the base's ``u_caps.row[2]`` that is about 12 ps
a fF.

Rehearsal on copies of signoff 9's layouts
------------------------------------------

No flow input of the stages before the repair stage has changed since
commit 6004df8, and the flow repeats exactly at its fixed thread counts,
so the repair stage of commit cf2d45b on copies of signoff 9's
``5_3_fillcell.odb`` gives the base layers that a clean build of cf2d45b
makes. The stage ran with the flow's own make rule (``make -f
flow/flow.mk -o 5_3_fillcell.odb .../6_final.gds``, 7 threads), except that
the base's stage and the narrow revision's first rounds ran with the
diodes' former names (no diode name met another on the base), and the
narrow closing round, stopped by the name clash, was run again with the
mended script. Then the sign-off of both base layers, the change (``make
-j2 eco``, 4 threads each), a partial sign-off of both changed revisions,
the own checks of all four layouts, the pin comparison and the hand-off
views ran on the results.

Repair stage: on the base, round 1 split 9 nets, made 4 drivers stronger,
moved 16 port registers (3 from farther) and delayed 7 leaves; round 2
delayed one leaf; round 3 found nothing; the closing round put delay cells
on 6 register inputs. On the narrow revision, round 1 split 14 nets, made 4
drivers stronger, put one delay cell and made the three clock moves above;
round 2 found nothing; the closing round split one net (0.700 ns).

Sign-off of the base layers (``signoff run`` in full, 4 threads, no
``--record``)::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Base setup +0.295 ns at ss, hold +0.066 ns at ff, port skew 0.262 ns,
power 93.13 mW. The narrow run was killed by the machine's out-of-memory
killer during ``drc``, with five other runs on the machine; every check up
to it had passed (``electrical``, ``slack``, ``clocks`` among them), and
``drc`` passed when run again alone (``--only lock,design,drc``). The
change on these layouts chose the same 24 cells and 40 connections as
trial 5, and routed 44 nets on the base (``_29666_`` in a violation in the
first try) and 45 on the narrow revision (``u_caps.zone[8]`` and the leaf
``clknet_leaf_322_clk_pix_trunk_017066_regs``, onto which the clock search
had moved two registers); these are the ``nets_rerouted`` goals of the two
configurations. ``signoff run --only
lock,design,equiv,frozen,antenna,parasitics,corners,slack,clocks,electrical,goals``
on both changed revisions passed every check but ``goals``, which failed
only on the figures of checks left out (the bench's and the die area); its
five change goals passed (no cell added, removed, resized or moved;
``nets_rerouted`` 44 and 45). Setup +0.295 / +0.464 ns, hold +0.068 /
+0.063 ns, port skew 0.264 / 0.279 ns (base / narrow). The own checks
passed on all four layouts (narrow ``north_in`` worst +0.240 ns at ss,
against +0.633 ns in signoff 9; the flag register within 300 ps on both
changed revisions; SRAM pins 0.229 ns on both base layers), and the pin
comparison of the two changed revisions and ``make handoff`` on them
passed.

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

Not run on signoff 9's layouts: the pin comparison and the hand-off views
of the changed revisions and the own checks on trial 2's layouts; signoff
10 (above) ran all of them on its own layouts.
