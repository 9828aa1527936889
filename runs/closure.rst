Closure of the base and the narrow revision
===========================================

This record follows the four checks that failed in signoff 2 (commit
74d242f) and the build that was to sign both revisions off, "signoff 3".
It ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the
project with the locked limits beside it, and built synthesis, the scan
stage, placement and the clock tree of both revisions at commits 2e92024
to 812e4eb (later commits changed only routing hooks and documents). Global
routing stalled twice in antenna repair (below), and there was no time left
in the session for a whole build, so the route stage of commit 033aa9a
(antenna repair off) was run by hand on both clock-tree databases with
ORFS's ``do-route``, then ``do-finish`` and ``do-gds``. The sign-off command
then ran on both final layouts with ``--only``, not in full. Each class was
counted in the reports, traced to its cause and fixed where it arose.

Register pairing (``rtl``)
--------------------------

The check paired 46 registers wrongly, all in the zone unit. Yosys had
widened the two 32-word ring buffers into two 160-bit words, so their flops
were named ``ring_a[0][0..159]`` and ``ring_a[1][0..159]`` against the RTL's
``ring_a[k][b]``. ``memory -nowiden`` in the canonicalize hook
(``flow/synth_memory.tcl``) keeps one memory word per RTL word. The same
check on the synthesized netlist of the release RTL then passed 7 of 7
items::

    PASS  rtl          7 of 7 items passed, 362 s
        note: not a full proof: 2 of 23743 compare points rest on 20000 random cycles

Slew and capacitance (``electrical``)
-------------------------------------

Of the 1,410 slew pins at ss that lie on a net, 1,222 sat on nets with
three or more antenna diodes, 82 on SRAM pins and 31 on other long nets.
The worst nets were 1 to 2 mm long behind one ``buf_4``, which placement's
repair had judged on estimated wires, and routing's antenna repair had hung
up to 27 diodes on them.

=====================================  ===========================================
Cause                                  Fix
=====================================  ===========================================
long nets behind one weak buffer       ``repair_design -max_wire_length 600`` after
                                       the tree, slew and capacitance repaired 20%
                                       inside the limits at every stage
diodes added after the last repair     a repair stage on the routed layout
                                       (``flow/eco.tcl``) that extracts both
                                       corners, repairs, routes again and repeats
                                       antenna, slew and timing repair
SRAM address and mask pins             0.30 ns on these pins in the flow's SRAM
                                       view, so repair drives them from beside the
                                       macro
=====================================  ===========================================

Clock pin slew (``clocks``)
---------------------------

Five pins behind the ``take_clk`` gate reached 150.66 ps at tt. The routed
pins reach 1.55 times their tt slew at ss, and the tree now splits a pin
off onto its own ``clkbuf_8`` over 0.19 ns at ss on the placement estimate
and over 0.21 ns on the extracted layout, which aims at 135 ps at tt.

Off-grid supply pins (``drc``)
------------------------------

The met5 supply pins copied the straps' off-grid ends beside the keep-out
(56 vertices at x = 389.296 um). ``flow/route_pre.tcl`` snaps the pin
shapes with the straps. ``drc`` passed every rule on the base of signoff 3
in 1,510 s; its only failed item was the pending row, which the command
asked to remove::

    FAIL  drc          3 of 4 items passed, 1510 s
            fail pending/rule/m5_OFFGRID: nothing fails under the pending row garrya_hsu:drc:rule/m5_OFFGRID: remove the row

Routing
-------

Global routing of the release build left 49 (base) and 71 (narrow)
overflows after 100 rounds, all in the cells along the top edge of the
middle macro row, where the macros leave one track or none. The rest is
left to the detailed router. The stock step's incremental reroutes stopped
on that overflow (GRT-0232, GRT-0116), so a wrapper in ``route_pre.tcl``
gives every call congestion allowed and incremental calls 5 rounds. The
antenna repair's reroutes still had not ended after 15 minutes.

The repair stage first routed only the nets whose pins it had changed. The
detailed router then refused some of its own wires read back from the
database as non-orthogonal (DRT-1010), more at every attempt (over 200 nets
on the routed base). The stage now drops every signal wire before routing
and routes from the global-route guides.

The repair stage itself is off by default (``HSU_ECO=1`` runs it), because
it adds a full detailed route and no release build has been through it.

State of signoff 3
------------------

==========================================  ================================  ================================
Step                                        Base                              Narrow
==========================================  ================================  ================================
Synthesis (shared)                          39,773 cells, 7,661 flops         same netlist
Floorplan check, own                        all passed, 41.87%                all passed, 47.85%, macros and
                                                                              north and south pins as the base
Setup / hold after the tree (estimated)     +0.283 / +0.150 ns                +0.614 / +0.150 ns
Pin comparison, tree databases              pass, 463 signal pins and 141     the same comparison
                                            supply shapes
``frozen`` against the base, tree           (the reference)                   pass, 3 of 3
Global routing, overflow after 100 rounds   49 (met2 32, met3 10, met4 7)     71 (met1 4, met2 57, met3 10)
Antenna repair at global route              1,333 diodes, then its reroute    1,544 diodes, then its reroute
                                            had not ended after 30 minutes    had not ended after 30 minutes
==========================================  ================================  ================================

Every overflow lies in the gcells along the top edge of the middle macro
row (u_mem_dist3 and the west end of u_mem_zone), where the gcell row
1,248.9 to 1,255.8 um lies inside the macros and has no track left, and
the row above holds the macros' top 0.8 um. Signoff 2 routed the same
macros with no overflow after 100 rounds.

Two probes of global routing alone on the base tree database of signoff 3
(3 threads, 100 rounds, congestion allowed) tested one suspected cause, the
62 buffers that now drive one SRAM address or mask pin each from beside the
macros:

==========================================  =========
Probe                                       Overflow
==========================================  =========
Tree database as built                      19
The 62 SRAM pin buffers removed             28
==========================================  =========

Removing them did not help, so they are not the cause. The overflow also
depends on the thread count (49 with 7 threads in the build, 19 with 3).
The cause is not found yet. Other changes since signoff 2 that move cells
near those macros are the long-net buffers after the tree, the 20% slew and
capacitance margins and the RTL change.

Clock tree, before and after
----------------------------

``flow/clock_report.tcl`` at both corners, on routed layouts with the
final report's parasitics: the base of signoff 2 before, and both final
layouts of signoff 3 after.

==============================  ===============  ===============  ================
clk_pix at the registers        signoff 2 base   signoff 3 base   signoff 3 narrow
==============================  ===============  ===============  ================
Mean arrival, ss                7.57 ns          6.09 ns          5.26 ns
Trunk, ss                       2.04 ns          2.03 ns          1.59 ns
Tree below the trunk, ss        5.53 ns          4.06 ns          3.67 ns
Levels below the trunk          20.3             11.5             10.9
Spread over all registers, ss   0.715 ns         1.177 ns         0.824 ns
Worst port register, ss         -0.286 ns        +0.750 ns FAIL   +0.426 ns FAIL
Worst port register, ff         +0.137 ns        +0.329 ns FAIL   within 300 ps
Mean arrival, ff                3.00 ns          2.44 ns          2.10 ns
==============================  ===============  ===============  ================

The 200 um spacing cut the insertion delay by 1.5 ns at ss, but the routed
spread grew. On the base's tree database the worst port register lay
+0.218 ns from the mean (estimated parasitics), and +0.750 ns on the routed
layout: the port leaves' delay buffers were sized on estimates that the
200 um tree's longer routed wires no longer match. The own clock report
fails on both revisions at the slow corner (limit 300 ps), and the command's
``clocks`` check fails the base (0.701 ns against 0.5 ns). The next step is
to judge the port leaves on the routed layout, in the repair stage.

The narrow trunk has six buffers, since the corridor's centre is nearer the
west pin.

Routed results of signoff 3
---------------------------

Detailed routing ended with no violation in both revisions. The sign-off
command judged the final layouts with ``--only electrical,clocks,slack,drc,
antenna,routing`` (base) and ``--only electrical,clocks,slack,frozen,
antenna,routing`` (narrow)::

    base:   PASS slack 42 of 42, PASS routing 6 of 6
            electrical: slew/func/ss_100C_1v60: 66 pins over; worst u_mem_zone.u_macro/web0 2.196 ns
            electrical: capacitance/func/ss_100C_1v60: 2 pins over; worst u_mem_dil0.u_macro/dout0[19] 77.97 fF (at most 27.56)
            clocks: port_skew/func/ss_100C_1v60/clk_pix: 0.7012 ns (at most 0.5), u_caps.caps_addr[2] at 6.889, mean 6.187; 57 of 396 port registers over
            clocks: nothing fails under the pending row garrya_hsu:clocks:slew/*
            antenna: 635 nets break an antenna rule
    narrow: PASS slack 42 of 42, PASS frozen 3 of 3, PASS routing 6 of 6
            electrical: slew/func/ss_100C_1v60: 40 pins over; worst clkbuf_0_u_zone.gclk/A 0.939 ns
            electrical: capacitance: 2 pins over; worst u_mem_dil0.u_macro/dout0[8] 106.1 fF (at most 27.56)
            clocks: slew/func/tt_025C_1v80: 190.39 ps, u_zone.u_divider.quotient[7]; 6 of 7661 pins over
            antenna: 689 nets break an antenna rule

==========================================  ================  ================  ================
Figure                                      signoff 2, base   signoff 3, base   signoff 3, narrow
==========================================  ================  ================  ================
Setup slack, worst (ss)                     +0.693 ns         +0.390 ns         +0.597 ns
Hold slack, worst (ff)                      +0.087 ns         +0.006 ns         +0.070 ns
Slew pins over 0.75 ns, ss / tt / ff        1,414 / 82 / 14   66 / 1 / 1        40 / 0 / 0
Capacitance pins over, ss                   1                 2 (SRAM dout0)    2 (SRAM dout0)
Clock pins over 150 ps at tt                5                 0                 6
Port registers over the skew limit, ss      0                 57 (0.701 ns)     0 (0.425 ns)
Nets breaking an antenna rule               0                 635               689
Detailed route violations                   0                 0                 0
DRC markers                                 56                0                 not run
==========================================  ================  ================  ================

The base's slacks are read from the command's timing tables of that run
(``timing/*/*/sta.tsv``), since the run's report is written only at its
end. The base's hold margin at ff is 6 ps.

The slew misses fell from 1,414 to 66 with the long nets buffered after the
tree and 20% margins, before any repair on the routed layout. The worst
left are a few SRAM write-enable pins and the zone unit's gated clock root.
The antenna check fails because antenna repair was off; the diodes that it
adds were the cause of most of signoff 2's slew misses, so the repair stage
(``HSU_ECO=1``) is the next step once global routing is clean. The base's
port skew miss is new: the cap stream's registers sit 0.70 ns after the mean
at ss on the routed base, against +0.22 ns on its tree database, so the
routed wires of the 200 um tree added skew that the placement estimate did
not show. The narrow revision passes it at 0.425 ns.

Own checks of signoff 3
-----------------------

``flow/own_checks.sh`` on both final layouts:

======================  ==============================  ==============================
Check                   Base                            Narrow
======================  ==============================  ==============================
floorplan, selftest     pass, 17 of 17 cases            pass (with the base as reference)
clock report, ss        FAIL, port registers to +0.750  FAIL, +0.426 ns (west inputs)
clock report, ff        FAIL, +0.329 ns                 pass
clock_late (bad case)   fails as it must                fails as it must
sram_pins, 0.30 ns      FAIL, 4 of 170 over, worst      FAIL, 3 of 170 over, worst
                        0.331 ns (u_mem_zone addr0[6])  0.412 ns (u_mem_dil1 addr0[3])
sram_pins_bad           fails as it must                fails as it must
scan shift, bad cases   pass, bad cases fail            pass, bad cases fail
four-state reset        pass, bad case fails            pass
======================  ==============================  ==============================

Why these few SRAM pins still exceed 0.30 ns was not traced. On the layout
of signoff 2 the same check failed on 53 pins (worst 0.885 ns).

Global-route overflow: the cause
--------------------------------

The signoff 3 base tree database held 189 cells in the standard-cell rows
between the middle macros' top edge (1,256.60 um) and the next global-route
cell line (1,262.70 um): 30 ``clkbuf_16`` of the tree, 92 repair and
long-net buffers, 22 scan flops and some logic. That global-route cell
(1,255.8 to 1,262.7 um) contains the macros' top 0.8 um, so none of its
vertical tracks is free, and a cell placed in it has no way out. The
overflow report named exactly those cells' nets. Two runs of global routing
alone on that database (7 threads, the flow's layer adjustments, 100 rounds,
congestion allowed):

==============================================================  =================================
Probe                                                           Overflow
==============================================================  =================================
Database as built                                               24 after 100 rounds
Hard blockage from each macro edge to the global-route cell     0 after 15 rounds
line beyond it, cells moved out by the detailed placer
==============================================================  =================================

The flow now cuts the rows within 6.2 um (``row_halo_y`` in
``flow/plan.tcl``: one global-route cell less the 0.8 um offset, plus
0.1 um) of every macro's top and bottom edge at tap insertion, and the
capture flops start beyond that. On the next placement of both revisions
(development build, same scan netlist as signoff 3), global routing ended
with no overflow after 14 (base) and 13 (narrow) rounds, the stage took
10 minutes instead of 28, and antenna repair at global route ended in about
a minute (11 and 7 diodes). The floorplan check and its 17 selftest cases
passed on that placement. Antenna repair is on again in the route stage.

Clock tree slew
---------------

Of the 66 slew misses of the signoff 3 base, 60 were tree pins: the inputs
of leaf buffers at 0.77 to 0.92 ns at ss, on nets where one ``clkbuf_16``
of the tree's last level drives 6 to 26 leaf buffers. The builder had moved
some of these drivers off a macro to its far side (``clkbuf_5_4__f`` sat at
the middle macros' top edge, 700 um from its leaf buffers below them). The
placement estimate put these nets at up to 0.71 ns; routed, they detoured
round the macros. The other misses were the ``clk_apb`` pin driving its
root 450 um away (0.84 ns), the zone unit's ``sdlclkp_1`` gate driving its
root 250 um away (0.91 ns), and a few signal nets.

Tree trials on the signoff 3 base placement (tree stage only, 3 threads,
placement estimate at ss, after ``clock_post.tcl``):

==================================================  =============  ==============  ==========
Trial                                               Worst tree     clk_pix at the  Spread
                                                    net (ns)       registers (ns)  (ns)
==================================================  =============  ==============  ==========
As in signoff 3 (200 um)                            0.711          6.255 - 6.776   0.52
Characterization ``-max_slew 0.35``                 0.711          6.255 - 6.776   0.52
``-max_slew 0.35 -max_cap 0.20`` (no clustering)    0.433          6.335 - 7.104   0.77
Copies of the driver at the far half's centre       0.483          6.062 - 7.345   1.28
Copies of the driver beside it                      0.416          6.062 - 6.663   0.60
150 um, copies at the far half's centre             0.721 before   6.578 - 7.775   1.20
100 um, copies at the far half's centre             0.713 before   7.742 - 8.788   1.05
==================================================  =============  ==============  ==========

The spacing does not change the last level: at 100, 150 and 200 um, 25 or
26 tree nets were over 0.40 ns before any copy. With copies beside the
driver, the clock report passed on that placement (worst port register
+0.212 ns). ``clock_post.tcl`` now gives a net over 0.40 ns a copy of its
driver beside it, which takes the half of the loads further away (up to six
passes), the clock gates become ``sdlclkp_4`` and ``clk_apb`` gets a
``buf_16`` at its pin.

On the new placement (rows cut at the macro edges) the narrow revision's
tree was worse: level-5 buffers west of the middle row drove leaf buffers
1.4 mm away, at up to 0.87 ns, and the copies piled up on the level above
(89 nets over 0.40 ns after six passes, worst 0.63 ns). Trials on that
placement (same conditions; clock report at ss, worst port register from
the mean, limit 300 ps):

=======================================  =============  =============  ===============================
Trial                                    Base: worst    Narrow: worst  Clock report, worst port
                                         tree net (ns)  tree net (ns)  register (base / narrow)
=======================================  =============  =============  ===============================
Copies beside the driver                 0.397          0.630          +0.333 / +0.546
Far buffers moved midway, then copies    0.397          0.548          +0.303 / +0.593
... and repeaters on wires over 200 um   0.397          0.532          +1.280 / +1.061
... and late port leaves one level up    0.397          0.548          +0.443 / +0.485
=======================================  =============  =============  ===============================

The flow takes the second row (commit bdc9d59). The port registers of the
narrow revision's pixel paths stay up to 0.59 ns late on the estimate, and
the base's about 0.30 ns; neither added step helped, so both stay open.

Repair stage on the routed layout: trial
----------------------------------------

``flow/eco.tcl`` ran on the routed base of signoff 3 (``5_3_fillcell.odb``,
commit bdc9d59, 4 threads). Its first round extracted both corners, split
no register clock pin (none over 0.21 ns), resized 98 cells and inserted 19
buffers on 51 nets (``repair_design``, 141 slew and 3 capacitance misses
found at its margins), found no setup or hold miss, and routed the whole
layout again from the guides: no violation after 43 minutes. Its own tally
on the extracted result::

    eco: routed: 71 slew and 2 capacitance misses, worst setup 0.273 ns, worst hold 0.060 ns
    eco: round2: 81 slew and 2 capacitance misses, worst setup 0.264 ns, worst hold 0.057 ns

Of the 81, 55 are clock tree pins, which ``repair_design`` leaves alone.
The buffers that it added drove their routed nets at up to 1.46 ns, and
four SRAM address pins that had been at 0.35 ns came to 1.6 to 1.9 ns
(``u_mem_zone.u_macro/addr0[2]``: 72.7 fF behind the new ``wire19374``).
``repair_design`` sizes its new buffers on estimated wires, and the routed
wires of these nets were longer. The trial was stopped in its second round.
The stage stays in the flow, off by default (``HSU_ECO=1``).

Signoff 4: the release build
----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
908a2a8 beside the locked limits, with the pending list emptied as in
commit 782c5f8 (only ``signoff/pending`` differs), so that every check is
judged. It built synthesis, the scan stage, placement, the clock tree and
global routing of both revisions, and routed the narrow revision through
detailed routing, antenna repair and fill. The base stopped twice in its
route stage, and each stop was fixed in the flow and the stage run again by
hand in the same clone:

#. After the stock antenna repair at global route (five rounds, no margin),
   ``estimate_parasitics -global_routing`` stopped the step (EST-0005: run
   global_route first). The repair had left no global routes. Commit
   72e3363 turns the stock repair off (``MAX_REPAIR_ANTENNAS_ITER_GRT``
   empty); the stage was run again with that setting on the command line.
#. Then ``route_antenna.tcl`` (five rounds, 30% margin, 4,373 diodes) left
   no global routes, and detailed routing stopped at once ("Global routing
   failed"). Commit 16dc9cb routes globally again when that happens; the
   stage was run again with that hook.

The narrow revision's route stage ran with the stock repair and the old
hook, and lost no routes. A build of commit 4720bc7, started beside it with
a 50% slew margin, stopped earlier: ``repair_design`` crashed after global
placement (signal 11), and the margin went back to 20% (commit 72e3363).

The base's route stage was then finished by hand, and the rest of the
recipe of ``make signoff`` ran as separate commands in the same clone
(``make final``, both ``signoff run`` in full with ``--record`` side by
side, ``make own-checks``, the pin comparison with its self-test, ``make
handoff``; the narrow revision's own checks by hand, since ``make
own-checks`` stopped after the base's failed, fixed in commit a36f2f8).
``runs/signoff.csv`` and the pictures in ``runs/pictures`` are this run's.

Verdicts of the command::

    SIGNOFF FAIL garrya_hsu (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL garrya_hsu_narrow (not signed off): 27 passed; failed: antenna, clocks, electrical; not applicable: rebuilt, levels, faults, record

The failing lines::

    base   electrical: slew/func/ss_100C_1v60: 191 pins over; worst wire17715/A 2.095 ns (at most 0.75), place15816/A 1.581 ns
           electrical: capacitance/func/ss_100C_1v60: 1 pins over; worst u_mem_dist3.rdata[26]$_DFFE_PP_/Q 375.1 fF (at most 350.7)
           electrical: slew/func/tt_025C_1v80: 19 pins over; slew/func/ff_n40C_1v95: 1 pins over (the same in mode shift)
    narrow electrical: slew/func/ss_100C_1v60: 121 pins over; worst ANTENNA_1330/DIODE 0.8111 ns (at most 0.75)
           antenna: nets: 1 nets break an antenna rule: net15294 on met1 at place15169/A (ratio 839.27, at most 400.00)
           clocks: slew/func/tt_025C_1v80: 202.67 ps (at most 150), u_zone.gather_col[2]$_DFFE_PP_/CLK; 5 of 7661 pins over

==========================================  ================  ================  ================
Figure                                      signoff 3, base   signoff 4, base   signoff 4, narrow
==========================================  ================  ================  ================
Setup slack, worst (ss)                     +0.390 ns         +0.509 ns         +0.361 ns
Hold slack, worst (ff)                      +0.006 ns         +0.054 ns         +0.032 ns
Global-route overflow                       49                0                 0
Slew pins over 0.75 ns, ss / tt / ff        66 / 1 / 1        191 / 19 / 1      121 / 0 / 0
... of them antenna diode pins, ss          0 (repair off)    159               97
... of them clock tree pins, ss             60                0                 0
Capacitance pins over, ss                   2 (SRAM dout0)    1 (a flop)        0
Clock pins over 150 ps at tt                0                 0                 5
Port skew, clk_pix, ss (limit 0.5 ns)       0.701 ns          0.488 ns          0.390 ns
Nets breaking an antenna rule               635 (repair off)  0                 1
DRC, LVS, IR drop (limit 3%)                DRC clean         clean, clean,     clean, clean,
                                                              0.035%            0.035%
rtl, equiv, gatesim, crossings              rtl only, on the  pass              pass
                                            synth netlist
Power (signoff's default corner)            not run           94.19 mW          93.90 mW
==========================================  ================  ================  ================

Every other check of both runs passed, among them ``frozen`` on the narrow
revision (3 of 3), ``mutants``, ``coverage``, ``bench``, ``goals`` and
``placement``. The global-route and clock tree fixes closed what they
aimed at: no overflow, antennas repaired (one net left on the narrow
revision), no tree pin among the slew misses, the SRAM ``dout0`` pins within
their limit, and port skew within 0.5 ns. What is left of slew sits on
antenna diodes: the repair at global route with its 30% margin placed about
4,000 diodes on the base, most on long nets, and the detailed route after
its routes were lost and made again went round the macros on some nets
(``wire17715`` at 2.10 ns).

Own checks of signoff 4:

======================  ================================  ================================
Check                   Base                              Narrow
======================  ================================  ================================
floorplan, selftest     pass, 17 of 17 cases              pass (with the base as reference)
clock report, ss        FAIL: west inputs +0.477 ns,      FAIL: west inputs +0.390 ns
                        east outputs -0.352, caps +0.331
clock report, ff        pass                              pass
clock_late (bad case)   fails as it must                  fails as it must
sram_pins, 0.30 ns      FAIL, 7 of 170 over, worst        FAIL, 5 of 170 over, worst
                        0.450 ns (u_mem_zone addr0[6])    0.395 ns (u_mem_dil1 addr0[2])
sram_pins_bad           fails as it must                  fails as it must
scan shift, bad cases   pass, bad cases fail              pass, bad cases fail
four-state reset        pass, bad case fails              pass
======================  ================================  ================================

The pin comparison of the two final databases passed (463 signal pins and
141 supply shapes), and its self-test failed each bad copy as it must.
``make handoff`` wrote every view of both revisions, with 26 model figures
of each within tolerance of flat timing.

clk_pix at ss on the routed layouts: base mean 6.04 ns (trunk of seven
buffers 2.05 ns, 12.8 levels below it, spread 1.19 ns), narrow 5.41 ns
(trunk of six 1.78 ns, 11.2 levels, spread 0.61 ns).

Slew at antenna diodes: the cause
---------------------------------

The 191 slew pins of signoff 4's base lie on 19 nets: most of the pins are
diodes on the same few nets (``net19074``: one ``buf_2`` input and 15
diodes). Read from the final database and signoff's extraction at ss
(``max_slew.rpt``, the nets' pins, and for two nets their routes and the
guides of ``5_1_grt.odb``):

=====================================  =====  ==============================================
Kind                                   Nets   Example
=====================================  =====  ==============================================
across the middle macro row            8      ``net19074``: ``buf_16`` at (1130, 1219) to a
                                              ``buf_2`` at (830, 753); guides before the
                                              antenna repair crossed the channel between
                                              ``u_mem_dist3`` and ``u_mem_zone`` on met3 and
                                              met4 (about 770 um); the final guides went
                                              round the west end of ``u_mem_dist3`` with
                                              1,297 um of met1 and 586 of met2; extracted
                                              3,140 ohm and 317 fF, 1.11 ns at ss.
                                              ``net14541``'s final guides also go round the
                                              west end; the other six were not read
``buf_2`` on 200 to 420 um with up     9      ``u_lane1.data1_q[20]``: 0.78 ns; one of the
to 16 diodes                                  nine drives an SRAM data pin
``o21ai_2`` into an SRAM data pin      1      ``acc_wdata[13]``: 0.91 ns
a flop output into the channel         1      ``u_mem_dist3.rdata[26]``: 2.10 ns, 375 fF
                                              (the capacitance pin)
=====================================  =====  ==============================================

The hook's antenna repair at global route (five rounds, 4,373 diodes) had
lost the global routes, and the routes were made again in full with the
diodes in place. Nothing repaired slew after that: the stock repair at
global route runs before the hook. On that database the estimate from the
global routes already showed 483 slew pins over 0.75 ns (``place11203/A``
0.666 ns against signoff's 1.110, ``wire17715/A`` 1.607 against 2.095).

Fix (commits 1f0b958, b81d8b4, a7ffff1): ``route_pre.tcl`` routes globally
once and repairs antennas (three rounds, 30% margin) before the step's own
route, so that the step's full route places the diodes with every other
net and the stock slew repair after it sees them; ``route_antenna.tcl``
repairs what that route left, then repairs slew and capacitance again on the
global-route estimate. The first trial of the second repair stopped the
step (EST-0104, inconsistent parasitics state): the estimate from global
routes left the nets that the diodes had changed marked as stale, and
``repair_design`` refuses to start on such marks. An estimate from placement
just before it clears them. The repair is in a ``catch``, and the step goes
on, saying so, if it cannot start.

Trials and the release build, at global route (estimate from the global
routes, slew pins over 0.75 ns at ss, as the flow counts them):

============================================  ==========  ==========  ==========
Run                                           stock       after the   after the
                                              repair      hook's      hook's
                                              found       antennas    repair
============================================  ==========  ==========  ==========
signoff 4, base (old hooks)                   (before     483         none
                                              diodes)
trial, base, signoff 4's tree, 1f0b958        472         75          stopped
                                                                      (EST-0104)
trial, narrow, signoff 4's placement,         451         45          7
a7ffff1 and the split by location
signoff 5, base                               462         78          7
signoff 5, narrow                             451         45          7
============================================  ==========  ==========  ==========

The diodes are more than before: 5,654 on signoff 5's base (4,655 before the
step's route, 999 after), against 4,373.

Clock pin slew: the five narrow pins of signoff 4
--------------------------------------------------

All five pins at tt (worst 202.67 ps at ``u_zone.gather_col[2]``) sat on
one net, ``clksplit17510``: the split in ``clock_post.tcl`` had put one
``clkbuf_8`` at the centre of its five loads, four of them within 15 um of
each other and the fifth 440 um away. The split now groups a net's slow
pins within 100 um of each other and gives each group its own buffer
(commit fac64d1). On signoff 4's narrow placement it split 6 pins on 2 nets
with 3 buffers, and ``gather_col[2]`` got its ``clkbuf_8`` 3 um from it.

Signoff 5: the release build
----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from start to end in a fresh
clone of commit a7ffff1 beside the locked limits, with nothing run by hand
(the pending list was empty in that commit, so that every check is judged).
It took from 19:36 to 23:22 (UTC, 26 December 2026); the two sign-off runs
ran one after the other, since the recipe's background operator bound only
to each ``echo`` (fixed in commit c9f329e). ``runs/signoff.csv`` and the
pictures in ``runs/pictures`` are this run's.

Verdicts of the command::

    SIGNOFF FAIL garrya_hsu (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL garrya_hsu_narrow (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The failing lines::

    base   slack: hold/func/tt_025C_1v80: -0.059321 ns (at least 0), pix_in_data[109] to u_pixin.p0_data[109]$_DFF_PN0_/D; 8 of 18589 endpoints miss
           slack: hold/func/ff_n40C_1v95: -0.044155 ns, pix_in_vs to u_pixin.p0_vs$_DFF_PN0_/D; 8 of 18589 endpoints miss (the same in mode shift)
           clocks: port_skew/func/ss_100C_1v60/clk_pix: 0.79632 ns (at most 0.5), u_pixin.p0_data[120]$_DFF_PN0_/CLK at 6.992, mean 6.196; 81 of 397 port registers over
           electrical: slew/func/ss_100C_1v60: 5 pins over; worst wire17938/A 0.7831 ns (at most 0.75) (the same in mode shift)
    narrow electrical: slew/func/ss_100C_1v60: 40 pins over; worst ANTENNA_5894/DIODE 0.8226 ns (at most 0.75) (the same in mode shift)

==========================================  ================  ================  ================  ================
Figure                                      signoff 4, base   signoff 4,        signoff 5, base   signoff 5,
                                                              narrow                              narrow
==========================================  ================  ================  ================  ================
Setup slack, worst (ss)                     +0.509 ns         +0.361 ns         +0.634 ns         +0.322 ns
Hold slack, worst                           +0.054 ns (ff)    +0.032 ns (ff)    -0.059 ns (tt),   +0.037 ns (ff)
                                                                                8 endpoints
Slew pins over 0.75 ns, ss (nets)           191 (19)          121               5 (2)             40 (6)
Capacitance pins over, ss                   1                 0                 0                 0
Clock pins over 150 ps at tt (worst)        0                 5 (202.67 ps)     0 (115.05 ps)     0 (127.59 ps)
Port skew, clk_pix, ss (limit 0.5 ns)       0.488 ns          0.390 ns          0.796 ns          0.335 ns
Nets breaking an antenna rule               0                 1                 0                 0
DRC, LVS                                    clean             clean             clean             clean
IR drop (limit 3%)                          0.035%            0.035%            0.035%            0.035%
Power (signoff's default corner)            94.19 mW          93.90 mW          94.38 mW          94.04 mW
Checks passed / failed                      28 / 1            27 / 3            26 / 3            29 / 1
==========================================  ================  ================  ================  ================

Every other check of both runs passed, among them ``frozen`` on the narrow
revision (3 of 3), ``rtl``, ``equiv``, ``gatesim``, ``crossings``,
``mutants``, ``coverage``, ``bench``, ``goals`` and ``placement``.

What changed against signoff 4, read from the two final databases and
their extractions at ss:

* Slew: the repair after antenna repair works. The base's misses fell from
  191 pins on 19 nets to 5 pins on 2 nets (``net17842`` behind a
  ``buf_16``, 0.783 ns, and ``net14513`` behind a ``buf_4``, 0.780 ns),
  the narrow revision's from 121 to 40 pins on 6 nets (the
  ``u_distance.near_next`` and ``f_next`` inputs, two flops on each net,
  up to 0.823 ns). No capacitance pin is over in either revision. The
  estimate from global routes read these nets at 0.49 to 0.60 ns (base)
  and 0.52 to 0.58 ns (narrow), 1.3 to 1.6 times below the extraction, so
  a repair that aims 20% inside the limit on that estimate leaves them.
* Clocks and hold on the base: one tree net across the middle macro row,
  ``clknet_1_0_1_clk_pix_trunk_017869_regs`` (a ``clkbuf_16`` at (1356,
  1268) to one at (1339, 830), above ``u_mem_zone``), was routed over the
  macro on met4 and met3 in signoff 4 (433 and 345 um, 0.179 pF) and
  through met3, met2 and met1 in signoff 5 (973, 437 and 77 um, 0.304 pF).
  Its stage and the next now take 1.048 ns at ss against 0.759, and the 81
  port registers below it (the pixel input registers ``u_pixin.p0_*``)
  arrive up to 0.80 ns after the mean: port skew fails, and eight input
  paths to them miss hold at tt and ff by up to 0.059 ns. The other stages
  of the clock path to ``u_pixin.p0_data[120]`` add 0.045 ns between them
  against signoff 4.
  The narrow revision's tree passes (its clocks check and hold pass).
* Clock pin slew on the narrow revision: the five pins of signoff 4 are on
  their own buffers, and ``clocks`` passes.
* Antenna: both revisions pass (signoff 4: one net on the narrow revision).

Own checks of signoff 5 (``make own-checks`` in the same recipe):

======================  ================================  ================================
Check                   Base                              Narrow
======================  ================================  ================================
floorplan, selftest     pass, 17 of 17 cases              pass (with the base as reference)
clock report, ss        FAIL: west inputs +0.761 ns,      FAIL: west inputs +0.332 ns
                        east outputs -0.384, north
                        inputs +0.565, north outputs
                        +0.471
clock report, ff        FAIL: west inputs +0.367 ns       pass
clock_late (bad case)   fails as it must                  fails as it must
sram_pins, 0.30 ns      FAIL, 2 of 170 over, worst        FAIL, 2 of 170 over, worst
                        0.326 ns (u_mem_dil1 addr0[4])    0.344 ns (u_mem_dil1 addr0[6])
sram_pins_bad           fails as it must                  fails as it must
scan shift, bad cases   pass, bad cases fail              pass, bad cases fail
four-state reset        pass, bad case fails              pass
======================  ================================  ================================

The pin comparison of the two final databases passed (463 signal pins and
141 supply shapes, east edge moved by -373.060 um), and its self-test failed
each bad copy as it must. ``make handoff`` wrote every view of both
revisions, with 26 model figures of each within tolerance of flat timing.

clk_pix at ss on the routed layouts (own clock report): base trunk of seven
buffers 2.053 ns and 4.043 ns below it to the register mean (12.8 levels),
6.10 ns in all; narrow trunk of six 1.768 ns and 3.621 ns below it (11.2
levels), 5.39 ns. The base's port registers are the late branch described
above.

Trial after signoff 5: the repair after antenna repair aimed 40% inside the
limit (40 in place of 20; the knob ``HSU_GRT_SLEW_MARGIN`` in
``flow/config.mk`` now sets it, and the trial, run before the knob existed,
used a hand-edited copy of ``route_antenna.tcl`` with the same setting),
on signoff 5's narrow clock-tree database, 4 threads, through the route and
finishing stages and ``signoff run --only electrical,clocks,antenna``. A
second, concurrent copy of the same route stage was started in the same
folder by mistake; it wrote the global-route database again a minute after
the first and then stopped, and the detailed route had read the first.
The repair found 3,279 slew pins at its target, resized cells and inserted
309 buffers on 321 nets (642 s), and left 9 over 0.75 ns on the estimate.
Sign-off: ``antenna`` and ``clocks`` pass, ``electrical`` 10 pins over at ss
on 1 net (``u_distance.near_next[10]`` and ``f_next[10]`` with 8 diodes,
worst 0.781 ns), against 40 pins on 6 nets at 20%. Setup and hold were not
judged. The same setting on signoff 5's base tree was stopped after its
global route (2,932 cells resized, 294 buffers, 13 pins over 0.75 ns on the
estimate against 7 at 20%) to leave the cores to the release run. The
release setting stays 20 until a whole build judges 40.

Next steps that these runs point to, not tried here: keep the tree nets
and the long data nets across the middle macro row on met4 over the macros
(as ``clknet_1_0_1`` ran in signoff 4), where global routing uses 2.5% of
met4 against 21.6% of met1 on the base; and aim the repair after antenna
repair further inside the limit on nets across the row, whose estimate
reads 1.3 to 1.6 times low.

